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
     - Abstract with pins, supply taps and obstructions
   * - Liberty
     - One timing view per mode (func, shift, capture, bist) and corner
   * - Netlist
     - Final Verilog netlist with scan chains and lockup latches
   * - SPEF
     - Extracted parasitics per corner
   * - SDC
     - Constraints per mode, as used at sign-off
   * - Test description
     - Scan chains, TAP instructions, BIST procedure and the SRAM pin
       pattern, with the chain report of the scan stage

The views are built by ``make views`` from the final database, into the
``views`` folder beside it. The SPEF of each corner comes from the kit's
nominal extraction rules, with the capacitance taken 1.12 times at the slow
corner and 0.88 times at the fast corner, as at sign-off. Each Liberty view
is timed on the SPEF of its own corner. It leaves out the SDC's input
driver and the on-chip variation derates, which the chip top applies
itself. The LEF obstructs Metal1 to TopMetal1 over the block, so the chip
routes over it on TopMetal2 only, and gives VDD and VSS as the TopMetal1
taps on the north and south edges. The mode SDCs source the sign-off
command's ``sdc.tcl``, which gives the mean clock arrival that the port
budgets count from. At the RTL freeze the die is 2,876.64 um by 1,917.72 um
(run P19), with the supply taps that the power grid stage lists.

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

The block's registers on clk are clocked about 3.6 ns after the ``clk``
pin at the slow corner (mean of the port registers, sign-off run F9),
since a delay chain at the register tree's root keeps the SRAM clocks 1.0
to 1.2 ns ahead of them. The port budgets above count from that mean
arrival, and the timing views carry it: clock to ``verdict_valid`` is
4.53 ns at slow and 1.95 ns at fast.

Resets
------

The three resets are active low and asserted asynchronously. ``rst_n`` and
``reg_rst_n`` are released through synchronizers in the block, so their
release needs no timing at the chip. ``tap_trst_n`` acts directly on the
TAP controller and must be released while ``tap_tms`` is high. The resets
may be asserted and released in any order. What each does alone is given
in the Interface note, section Resets. After ``rst_n`` the block clears
its tables for 512 cycles before it takes the first key.

Supply
------

The supply pins (``VDD`` and ``VSS``) are TopMetal1 shapes at five taps per
rail along each of the north and south edges, at the centres of five equal
segments. The block's grid uses Metal5 and TopMetal1 over its whole area,
so the chip routes nothing on Metal1 to TopMetal1 over the block.
TopMetal2 belongs to the chip, which feeds each tap from its own TopMetal2
grid. The SRAMs' array supply is joined to ``VDD`` inside the block.

The block meets its IR limit (1.6% of the supply per rail at the power of
its greater workload) measured from the taps. The chip's drop from its
pads to the taps adds to this and is budgeted at the chip level.

Test
----

The TAP is IEEE 1149.1 compatible, with a 4-bit IR that captures ``0001``,
and can stand in the chip's TAP chain. The IDCODE is the parameter
``IDCODE`` of ``nunatak_fw``. Its manufacturer field (bits 11:1) is
assigned by chip integration and must be set before the block is hardened
for release, because a hard block takes no parameter override. The scan
chains, modes and BIST procedure are in the Test description.
