Integration
===========

Nunatak-FW is delivered to the chip top as one hard block, ``nunatak_fw``,
with three clock domains, three resets, a key and verdict interface to the
switch on its west edge, and its register port, TAP and scan pins on its
south edge. It sits in the chip's core supply and has no power domains of
its own.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents
   * - GDS
     - Final layout with the SRAM macros and fill
   * - LEF
     - Abstract with pins, their antenna gate, diffusion and partial
       metal and cut areas, supply taps and obstructions
   * - Liberty
     - One timing view per mode (func, shift, capture, bist) at the slow,
       typical and fast corners
   * - Netlist
     - Final Verilog netlist with scan chains and lockup latches
   * - SPEF
     - Extracted parasitics at the slow, typical and fast corners
   * - SDC
     - Constraints per mode and corner, plain SDC that sources no other
       file
   * - Test description
     - Scan chains, TAP registers, BIST procedure and the SRAM pin
       pattern, with the chain report of the final database

``make views`` builds them from the final database into the ``views``
folder beside it, and ``make check-views`` reads each one back. The LEF
and the Liberty views are also committed in the repository's ``views``
folder, and sign-off compares them with the ones that the final database
gives. The SPEF of each corner comes from the kit's nominal extraction
rules, with the capacitance taken 1.12 times at the slow corner, 1.0 times
at typical and 0.88 times at the fast corner, as the sign-off command
scales it. Each Liberty view is timed on the SPEF of its own corner, in a
session with only that corner loaded. It leaves out the SDC's input driver and the on-chip
variation derates, which the chip top applies itself.

The port budgets count from the mean clock arrival at the block's
registers. Each hand-off SDC therefore gives its port delays against the
clock pin of the register nearest that mean (``-reference_pin``), which
differs by corner, so there is one SDC per mode and corner. The sign-off
constraints compute the same arrival at run time and are not handed off.

The LEF's gate and diffusion areas are those of the cell pins and diodes
that each port net reaches, on the pin's layer. Every signal pin also
states the block's own wire on its net, as a partial metal area for each
routing layer and a partial cut area for each cut layer that the net uses,
read from the routed database. A chip check adds these to the wire that the
chip connects to the pin. We count the whole port net on each layer, not
only the part between the pin and its first gate, and overlapping shapes
in full, which is conservative for the chip's check. 82 of the south-edge
Metal2 pins climb to Metal3 or Metal4 inside the block before they reach a
gate, and they state partial metal areas on those layers as well.

At the RTL freeze the die is 2,876.64 um by 1,917.72 um (run P19), with
the supply taps listed under Supply.

Ports
-----

Every input is budgeted as driven by sg13g2_buf_4 and every output as
driving 50 fF. Delays are external, counted from the clock edge at the
pin.

.. list-table::
   :header-rows: 1
   :widths: 22 10 14 54

   * - Ports
     - Edge
     - Clock
     - External delay
   * - ``clk``, ``rst_n``
     - west
     -
     - ``rst_n`` asynchronous
   * - key link, verdict link
     - west
     - clk
     - inputs 3.4 ns, outputs 3.8 ns (``verdict_ready`` counts as an
       input, ``key_ready`` as an output)
   * - register port
     - south
     - reg_clk
     - 20 ns in and out, ``reg_rst_n`` asynchronous
   * - TAP
     - south
     - tap_tck
     - 25 ns in. ``tap_tdo`` changes on the falling edge, and its 25 ns
       count back from the next falling edge, where it is strobed.
       ``tap_trst_n`` asynchronous
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - clk or reg_clk
     - half the period (20 ns at the 40 ns shift clock)

The scan pins share their tester with the register port. Outside test
the chip must hold ``scan_en`` at 0, and ``scan_out`` carries no meaning.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Clock
     - Frequency
     - Relation
   * - clk
     - 117.5 MHz
     - Asynchronous to the others. 25 MHz in scan shift.
   * - reg_clk
     - 25 MHz
     - Asynchronous to the others, except in scan shift, where it must come
       from the same waveform as clk.
   * - tap_tck
     - up to 20 MHz
     - Asynchronous to the others

Every crossing between the domains is inside the block and is
synchronized there, so the chip needs no timing relation between the
clocks in functional operation.

Insertion delay
~~~~~~~~~~~~~~~

The table gives the clock arrival at the registers, from the clock pin, on
the final database of the clean run B6 with the SPEF views of each
corner, as ``scripts/clock_report.py`` measures it.
Each arrival is the mean of its early and late values.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 14 12 12 22

   * - Clock
     - Corner
     - Registers
     - Earliest (ns)
     - Mean (ns)
     - Latest (ns)
     - Skew (ns)
   * - clk
     - slow
     - 7,386
     - 2.914
     - 3.207
     - 3.501
     - 0.587
   * - clk
     - typ
     - 7,386
     - 1.873
     - 2.049
     - 2.230
     - 0.357
   * - clk
     - fast
     - 7,386
     - 1.301
     - 1.412
     - 1.530
     - 0.229
   * - reg_clk
     - slow
     - 91
     - 3.322
     - 3.344
     - 3.380
     - 0.058
   * - reg_clk
     - typ
     - 91
     - 2.081
     - 2.096
     - 2.114
     - 0.033
   * - reg_clk
     - fast
     - 91
     - 1.395
     - 1.407
     - 1.428
     - 0.033
   * - tap_tck
     - slow
     - 64
     - 1.110
     - 1.149
     - 1.244
     - 0.134
   * - tap_tck
     - typ
     - 64
     - 0.706
     - 0.727
     - 0.789
     - 0.083
   * - tap_tck
     - fast
     - 64
     - 0.474
     - 0.489
     - 0.525
     - 0.051

The clk tree is late by design. A delay chain at the root of the register
tree puts the sixteen SRAM clocks ahead of the registers, so that the
SRAMs' read data reach the registers in time (0.983 to 1.314 ns at the
slow corner in run B6, see Known limits).
The registers on the key and verdict ports lie within 0.264 ns of
their mean arrival (run B6, limit 0.5 ns).

The chip's clock tree balances against the mean arrival at the port
registers, not against the clock pin. The port budgets above count from
that mean, and the Liberty views carry it in their clock-to-output and
setup arcs (clock to ``verdict_valid`` 3.99 ns at slow and 1.76 ns at
fast, run B6). A chip register that talks to the key or verdict link sees
the block's pin as a sink with about 3.2 ns of insertion delay at slow,
2.0 ns at typical and 1.4 ns at fast. The chip either delivers ``clk`` to the block that much
earlier than to its own registers, or leaves the difference in the link's
budget.

Resets
------

The three resets are active low and asserted asynchronously. What each
does alone, in mid-traffic and in the first cycle after its release, is
given in the Interface note, section Resets. The chip must meet these
requirements:

- ``tap_tms`` is high when ``tap_trst_n`` is released, as IEEE 1149.1
  requires. The TAP controller and IR are reset directly by the pin, so
  the first rising ``tap_tck`` edge after the release is taken.
- ``rst_n`` and ``reg_rst_n`` are released through synchronizers in the
  block, so their release needs no timing relation to the clocks. A
  domain leaves reset on the second edge of its clock after the release.
- The resets may be asserted and released in any order, and each may be
  asserted alone. A reset of one domain leaves the other two running.
- After ``rst_n`` the block clears its tables for 512 ``clk`` cycles, with
  ``key_ready`` low, before it takes the first key.
- A register access that is unacknowledged when ``reg_rst_n`` is asserted
  may or may not have landed, so the master reissues it after the reset.
- In scan test the tester controls every reset through the pins, since
  test mode bypasses the synchronizers. ``rst_n`` and ``reg_rst_n`` are
  held inactive through capture.

Pins and layers
---------------

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Pins
     - Edge
     - Layer
   * - ``key_*``, ``verdict_*``
     - west
     - Metal5
   * - ``clk``, ``rst_n``
     - west
     - Metal3
   * - register port, TAP, ``scan_*``
     - south
     - Metal2
   * - ``VDD``, ``VSS``
     - north and south
     - TopMetal1

The LEF obstructs Metal1 to TopMetal1 over the whole block apart from the
pins, so the chip reaches each signal pin at the block's edge and routes
over the block on TopMetal2 only. The LEF gives each pin's antenna gate
and diffusion areas. The block has little room left for diodes near its
edge, so the chip should repair antennas on its own side of a pin.

Supply
------

The supply pins are TopMetal1 taps, five per rail on each of the north and
south edges, at the centres of five equal segments of the die's width. The
tap centres are (x in um, on the south edge at y = 5.00 and on the north
edge at y = 1,912.72):

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Rail
     - Tap x (um)
   * - ``VDD``
     - 280.92, 856.26, 1,431.62, 2,006.96, 2,582.32
   * - ``VSS``
     - 294.42, 869.76, 1,445.12, 2,020.46, 2,595.82

The block's grid uses Metal5 and TopMetal1 over its whole area. TopMetal2
belongs to the chip, which feeds each tap from its own TopMetal2 grid. The
SRAMs' array supply is joined to ``VDD`` inside the block.

The specification allows 2% of the supply as static IR drop, from the
chip's pads to the transistors, at 1.25 times the greater of BIST power and
sustained-traffic power. Sign-off holds the block to 1.6% at the measured
power, from its TopMetal1 taps, which is the same limit. The power is
averaged over March C- in the BIST run and over the sustained stream of
the traffic run.

.. list-table::
   :header-rows: 1

   * - Workload
     - Power (mW)
     - Drop on ``VDD``
     - Drop on ``VSS``
   * - March C- (BIST run)
     - 134.1
     - 0.47%
     - 0.49%
   * - Sustained stream (traffic run)
     - 92.6
     - 0.37%
     - 0.38%

BIST is the greater. At 1.25 times its power the block drops 0.59% on
``VDD`` and 0.62% on ``VSS``, which leaves 1.38% of the 2% to the chip's
TopMetal2 grid and pads. These figures are from run B6's final database
at the slow corner (``signoff run --only power,ir`` with each window).

Test
----

The TAP is IEEE 1149.1 compatible, with a 4-bit IR that captures ``0001``,
and can stand in the chip's TAP chain. The IDCODE is the parameter
``IDCODE`` of ``nunatak_fw``. Its manufacturer field (bits 11:1) is
assigned by chip integration and must be set before the block is hardened
for release, because a hard block takes no parameter override. The scan
chains, modes and BIST procedure are in the Test description.

Known limits
------------

- The sweep takes only idle slots. A slot is every second ``clk`` cycle,
  and it is idle when no key enters the connection lookup, no register-port
  connection access is armed, and neither the init sweep nor BIST owns the
  banks. An expired entry that no key probes is cleared only by the sweep,
  and its age is counted modulo 2^16 ticks, so it reads as live again once
  its age wraps. Ageing is guaranteed when every interval of
  (65,535 - T) x (``TICK_DIV`` + 1) cycles holds at least 512 idle slots,
  where T is the larger of ``TIMEOUT_NEW`` and ``TIMEOUT_EST``. At the
  reset values (T = 4,096 ticks, ``TICK_DIV`` = 65,535) the interval is
  about 34 s, so any load that leaves 512 slots idle in 34 s keeps every
  entry aged. A key link that offers a key in every slot for longer than
  that stops the sweep, and an entry that no key probes can then look live
  again.
- The SRAM clock lead of run B6's final database misses the
  specification on the hand-off SPEF: 0.983 to 1.314 ns at slow against
  1.0 to 1.2 ns, and 0.427 to 0.618 ns at fast against at least 0.45 ns.
  Connection banks 0 and 2, in the west column, have the shortest lead,
  and the rule banks the longest. The SRAM read and write paths meet setup
  and hold at sign-off on the sign-off command's extraction (run B6).
- The IDCODE manufacturer field is a parameter of ``nunatak_fw`` and must
  be set before the block is hardened, as given under Test.

