Specification
=============

Nunatak-FW is the stateful firewall lookup block of an automotive central
gateway. For every frame the switch's parser sends a 144-bit key
descriptor. The block searches four exact-match rule tables in parallel (a
tuple-space search), probes and updates a d-left connection table in the
same pass, charges a leaky-bucket meter and returns a 24-bit verdict six
cycles later. It accepts one key every two cycles of the 117.5 MHz core
clock, 58.75 M keys/s against 29.8 Mpps of minimum-size frames from ten
1 Gb/s ports and a 10 Gb/s uplink.

The block is built flat in IHP SG13G2 as one sign-off level,
``nunatak_fw``, with sixteen RM_IHPSG13_1P_512x64_c2_bm_bist SRAMs and
about 31,000 cells (an estimate until trial synthesis). What is seen at the
ports and registers, including every format and hash, is specified in the
Interface note. This note covers how the block is built.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value
   * - Rules
     - 4 tables of 512 words, 128 bits each
   * - Connections
     - 2 sub-tables of 512 buckets of 2 ways, 2,048 entries
   * - Meters
     - ``METERS`` = 42 (16 to 48, set by trial synthesis)
   * - SRAMs
     - 16 single-port 512x64, two per bank

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 22 10 46

   * - Unit
     - Module
     - Clock
     - Function
   * - Key input
     - ``fw_key_in``
     - clk
     - Key link, one accept per slot, credit check against the verdict FIFO
   * - Mask and hash
     - ``fw_mask_hash``
     - clk
     - Four field masks and rule indices, canonical tuple, two bucket indices
   * - Rule bank (4)
     - ``fw_rule_bank``
     - clk
     - Two SRAMs of one rule table, read capture, key compare, BIST collar
   * - Connection bank (4)
     - ``fw_conn_bank``
     - clk
     - Two SRAMs of one way of one sub-table, read capture, tuple compare,
       expiry, write data, BIST collar
   * - Compare and merge
     - ``fw_rule_merge``
     - clk
     - Highest-priority hit of the four tables
   * - Connection tracker
     - ``fw_conn_track``
     - clk
     - Hit, refresh, insert, ageing, forwarding, sweep, init sweep
   * - Meter
     - ``fw_meter``
     - clk
     - ``METERS`` leaky buckets in flip-flops, one-cycle read-modify-write
   * - Verdict output
     - ``fw_verdict_out``
     - clk
     - Verdict assembly, 8-entry FIFO, verdict link
   * - Register port
     - ``fw_reg_port``
     - reg_clk
     - Request/acknowledge front end, level handshake into the core
   * - Control registers
     - ``fw_csr``
     - clk
     - Masks, meter settings, timeouts, counters, table staging and commit
   * - Time base
     - ``fw_time_base``
     - clk
     - Tick prescalers and 16-bit time stamp
   * - Memory BIST
     - ``fw_mbist``
     - clk
     - March C- sequencer for all sixteen SRAMs, status
   * - TAP
     - ``fw_tap``
     - tap_tck
     - IEEE 1149.1 controller, IR, IDCODE, BYPASS, test and BIST control
   * - Wrappers
     - ``fw_sram_512x64``, ``fw_clock_gate``, ``fw_sync``,
       ``fw_reset_sync``
     -
     - SRAM macro, clock gate (sg13g2_slgcp_1), two-flop synchronizer,
       reset synchronizer with test bypass

``METERS`` moves only the meter's flip-flops and select logic. Trial
synthesis sets it to come nearest 31,000 cells, and throughput and latency
do not depend on it. We count the standard cells of the synthesized
netlist without the buffers that ABC inserts (the flow removes them before
placement) and without the macros. The flow's synthesis gave 23,329 cells
at 16 meters and 32,631 at 48, about 291 cells a meter, so 42 meters come
nearest at about 30,900. The first synthesis of the complete RTL, at the
planned 32 meters, gave 28,086 cells without those buffers (35,985 with
them).

The planned size stays 31,000 cells. The measured size at 42 meters is
36,123 logic cells without ABC's buffers (36,827 with the tie cells), at
the floorplan stage of run P19, which is the frozen RTL's synthesis. It
grew after the trial synthesis because the placed critical paths were
fixed in the RTL. In runs P13 and P14 the burst compare became one carry
chain behind a carry-save layer, the level clock gates open on the
registered select, the BIST compare is registered per byte, and both tuple
orders are hashed in parallel. By the sign-off size check the count at
42 meters went from 32,421 (P12) to 35,466 (P14). The floorplan stage
counts the frozen RTL's netlist itself, which gives the 36,123 above. ``METERS`` was not moved
again, because it only sets how many meters the block offers, and lowering
it to meet the estimate would have cut function.

Pipeline
--------

E0 is the clock edge at which ``key_valid`` and ``key_ready`` are both
high, and the key is registered at the port on that edge. Edge En is n
core cycles later.

.. list-table::
   :header-rows: 1
   :widths: 8 14 16 62

   * - Stage
     - Edges
     - Place
     - Work
   * - S1
     - E0 to E1
     - logic field
     - Masks, four rule hashes, canonical tuple, two bucket hashes
   * - S2
     - E1 to E2
     - channels
     - Index registers drive the SRAM addresses, the SRAMs sample at E2
   * - S3
     - E2 to E3
     - banks
     - SRAM access, read data captured at the macro pins at E3
   * - S4
     - E3 to E4
     - banks
     - Key compare, tuple compare and expiry, bank result registers
   * - S5
     - E4 to E5
     - logic field
     - Merge, tracker decision with forwarded state, meter index known
   * - S6
     - E5 to E6
     - logic field
     - Meter read-modify-write, verdict registered at E6
   * - W
     - E6 to E7
     - channels
     - Tracker write-back, sampled by the SRAMs at E7

The latency is six cycles against the limit of eight.

Time is divided into two-cycle slots whose phase is fixed from the release
of the core reset, and a key is accepted only in the first cycle of a slot.
Lookups therefore read the SRAMs on even edges and write-backs use the odd
ones, so one single-port macro serves a read and a write in every slot.
This is what sets the rate at one key every two cycles.

The write edge must stay odd. A stage added between the read and the
write-back would move W by two cycles, and the record below would need one
more entry. The one reserve stage we plan for timing closure therefore goes
on the merge and meter side. The tracker still decides in S5 from its own
data, the registered merge result gates the insert at W, and the verdict
moves to E7 (latency 7).

Connection tracker
------------------

Record and forwarding
~~~~~~~~~~~~~~~~~~~~~

A key accepted at E0 writes its buckets at E7, and by then the next two
keys have already read theirs, at E4 and E6. The tracker
therefore keeps the last (W - 3) / 2 = 2 write-backs in a record, W being
the write edge (7). Each record entry holds the bucket indices of both
sub-tables, the sub-table and way written, the operation, the new state and
time stamp, and a pointer to the inserted tuple. A younger key whose bucket
matches an entry takes the record's contents instead of the SRAM data,
before its decision.

The registered merge result arrives at E5. When it cancels an insert, the
cancellation is applied to the record entry as well as to the write enable
at W, before the next key decides in E6 to E7. This holds with and without
the reserve stage, so a cancelled insert is never forwarded.

Write-back
~~~~~~~~~~

Every lookup writes its two buckets back. A hit refreshes the state and
last-seen time, an insert writes the whole entry, and expired entries are
cleared. An insert goes to the sub-table with fewer live entries in the
probed buckets (sub-table 0 on a tie), in its first free way. When all four
entries are live, the insert fails and is counted.

Every other writer of a bucket uses the same slot discipline. The sweep
engine and register-port connection accesses read on the even edge, are
patched from the record, write at W and enter the record. So keys, sweep
and software reach a bucket one at a time, in slot order.

Sweep
~~~~~

In each idle slot the sweep engine reads one bucket index in both
sub-tables and clears the expired entries, then moves to the next index.
A full pass takes 512 idle slots. With the reset value of ``TICK_DIV`` a
time-stamp tick is 65,536 cycles (0.56 ms), so the 16-bit time stamp wraps
after about 37 s. At the specified traffic about half the slots are idle
(29.8 Mpps against 58.75 M slots/s), so a pass takes well under a
millisecond and every entry is visited long before the wrap.

Note that a load that fills every slot for longer than the wrap stops the
sweep, and an entry that no key probes can then wrap back to look live. A
testbench that saturates the key link sees no sweep at all.

Init sweep
~~~~~~~~~~

After a core reset, and on every exit from BIST (done, another instruction
or a TAP reset), an init sweep writes zero to every word of all sixteen
SRAMs in 512 cycles. ``key_ready`` stays low until it ends, and a sticky
status bit tells software that the tables were cleared. The exit from BIST
needs it because a run that is stopped part way can leave all-ones words,
which would read as valid entries and full buckets.

Rule tables
-----------

Each table holds 512 words, and the index ``h_t`` of a masked key is the
only word where its rule can stand. The nine low key bits go into the index
unchanged and the rest is folded in, so keys that differ only in those nine
bits never collide, while unrelated keys collide like random ones. Two
rules of one table whose indices agree cannot both be installed.

For n rules with random indices offered first-come to one table, word w
stays empty with probability (1 - 1/512)^n, so the expected number placed
is

.. math::

   N(n) = 512 \left(1 - \left(1 - \frac{1}{512}\right)^{n}\right)

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Rules offered
     - Expected placed
     - Fraction placed
   * - 256
     - 202
     - 79%
   * - 512
     - 324
     - 63%
   * - 1,024
     - 443
     - 43%

So the usable fill of a table for a random rule set is about 324 of its 512
words, and about 1,300 of the 2,048 for the four tables. Software reads a
word before it commits a rule there, and a rule whose word is taken must go
to another table with a suitable mask, or be merged with the rule in place.
The requirement's single hash per table stays, so there is no hardware
change.

Meters
------

Each meter keeps a rate, a burst and a level in flip-flops. A metered key
selects its meter, adds its frame length to the level if the sum stays
within the burst, and writes the level back in the same cycle (S6), so a
key in the next slot sees the update.

Every bucket computes its drained level each cycle, and a meter tick loads
it. Ticks take effect only in the second cycle of a slot, which has no
meter write, and a tick that arrives in the first cycle is held for one
cycle. Without this rule a drained level computed from the old level would
overwrite the write of the same edge. For example, at level 1,000 a key
adding 64 and a tick draining 100 on one edge would leave 900 instead of
964, and the meter would pass up to three times its rate.

Table access from the register port
-----------------------------------

The register port reaches the SRAMs through the core. Rule writes and reads
use the free second cycle of each slot in the rule banks. A connection
access takes one whole key slot and goes through the tracker like a key,
which holds ``key_ready`` low for that slot. A 128-bit word is staged in four
32-bit writes with a written flag per word and committed by the last, so a
lookup never sees half a rule, and a commit with a flag missing is dropped
and flagged. A core reset between the parts of a write therefore cannot
commit a partly zero word. A read of the first part captures the whole
word in a holding register, so the four parts of one entry always belong
together.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 24 24 24

   * - Clock
     - Port
     - Period
     - Setup uncertainty
     - Domain
   * - clk
     - ``clk``
     - 8.51 ns (40 ns in shift)
     - 0.256 ns (1.2 ns in shift)
     - everything but the two below
   * - reg_clk
     - ``reg_clk``
     - 40 ns
     - 1.2 ns
     - register-port front end
   * - tap_tck
     - ``tap_tck``
     - 50 ns
     - 1.5 ns
     - TAP

Setup uncertainties are 3% of the period, rounded up to the picosecond,
and hold uncertainty is 50 ps everywhere. The three clocks are
asynchronous in every mode but shift, where clk and reg_clk come from one
tester waveform and are timed together. Every crossing goes through a
two-flop synchronizer (``fw_sync``) or a four-phase handshake whose data
is held stable while it is sampled.

Each domain has its own active-low reset (``rst_n``, ``reg_rst_n``,
``tap_trst_n``). ``rst_n`` and ``reg_rst_n`` are asserted asynchronously
and released through ``fw_reset_sync``. The TAP controller and IR are reset
directly by ``tap_trst_n`` without a release synchronizer, so the first TCK
edge after release counts, and IEEE 1149.1 already requires TMS to be high
at that moment. What a reset of each domain alone does to traffic is
specified in the Interface note, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 12 26 36 26

   * - Mode
     - Clocks (ns)
     - Held
     - Purpose
   * - func
     - clk 8.51, reg_clk 40, tap_tck 50
     - scan_en 0, test mode 0, BIST mode 0
     - traffic
   * - shift
     - clk 40, reg_clk 40, tap_tck 50
     - scan_en 1, test mode 1
     - scan load and unload at 25 MHz
   * - capture
     - clk 8.51, reg_clk 40, tap_tck 50
     - scan_en 0, test mode 1
     - at-speed capture
   * - bist
     - clk 8.51, reg_clk 40, tap_tck 50
     - scan_en 0, BIST mode 1
     - March C- through the BIST ports

Test mode is a TAP register output and leaves the TAP through the kit
buffer instance ``u_tap/u_test_mode_buf`` (sg13g2_buf_2), so the mode
constraints set case analysis on a stable pin. The bist mode's case
analysis goes on ``u_mbist/u_bist_en_buf``, which buffers the clk-domain
register that drives every A_BIST_EN.

Test
----

Scan
~~~~

Every flip-flop of the clk and reg_clk domains is a scan flip-flop on one
of eight chains (``scan_in[7:0]`` to ``scan_out[7:0]``). The chains are
stitched by our own script from placement and are equal in length within
2%. A lockup latch (sg13g2_dllrq_1) sits wherever a chain passes from one
clock domain to the other. Its enable is the launching domain's clock, so
it is transparent while that clock is low and holds the launched bit across
the capturing edge. No chain ends on the first stage of a synchronizer.
The reg_clk flip-flops form one run inside a single chain, after that
chain's first clk flip-flop, so every chain starts and ends on a clk
flip-flop and the scan ports are timed against clk alone.

The tap_tck domain stays off the chains. The TAP controller, IR and mode
registers hold test mode during shift, and the remaining TAP flip-flops
would need TCK in the shift waveform. They are tested through the TAP
instructions instead. In test mode the reset synchronizers pass the raw
reset pin, so the tester controls every reset.

Every domain gates its clock through ``fw_clock_gate`` (sg13g2_slgcp_1),
with ``scan_en`` on the test enable, so gated flip-flops shift.

Memory BIST
~~~~~~~~~~~

BIST runs March C- (10N operations, 5,120 per macro) on all sixteen macros
at once at the core clock. ``fw_mbist`` broadcasts operation, address and
data background. Each bank registers them in its collar and drives the
A_BIST pins, and the bank's read capture register feeds a comparator per
macro with a sticky fail flag. A_BIST_CLK shares the macro's clock net,
the bit masks are tied to all ones and A_DLY is tied high, as the macro
datasheet recommends.

The macro forbids any access in the cycle before and after A_BIST_EN
changes. BIST mode arrives from the TAP at any phase of clk, so it is
synchronized first, and the entry goes in order:

1. Hold ``key_ready`` low, and stop the sweep and register-port table
   access.
2. Wait until no key, register access or write-back is in flight.
3. Hold every A_MEN and A_BIST_MEN at 0.
4. Set the clk-domain register that drives every A_BIST_EN.
5. Wait again with every enable at 0, then run March C-.

Each wait lasts eight cycles, where the macro needs one. The collar adds a
register stage between ``fw_mbist`` and the pins, and a read's fail flag is
set five cycles after ``fw_mbist`` issues it (collar, macro, capture, byte
compare, gather), so done is set only after the last flag.

The exit, when BIST mode clears at any point of the entry or the run,
stops the operations and runs the same steps in reverse, then the init
sweep, and then releases ``key_ready``. Done stays until the next run
request or a core reset, and the fail flags until the next run's entry. If
BIST mode is set again before the exit sweep ends, the next entry follows
at once and ``key_ready`` stays low.

TAP
~~~

The TAP carries ``IDCODE`` (selected after reset), ``BYPASS``,
``SCAN_MODE``, ``MBIST_RUN`` and ``MBIST_STATUS``. The IR, test mode and
BIST mode update on the falling TCK edge in Update-IR and in
Test-Logic-Reset. BIST mode stays set while ``MBIST_RUN`` or
``MBIST_STATUS`` is current, so polling the status does not abort the run.
Every Update-IR of ``MBIST_RUN`` also raises a run request, which crosses
into clk through a synchronizer and is acknowledged back the same way. The
core clears done when it sees the request, sends a March already under way
back to its last entry guard, and raises the acknowledge a cycle later.
Until the acknowledge arrives the status captures 0. Done crosses into
tap_tck through a synchronizer, which a core reset also clears at once,
whatever TCK does, so from a core reset on the status captures 0 until
the next done. The fail flags change only while done is 0, have no reset,
and are captured only while done is seen. Codes and register lengths are given in the Interface note, section
TAP, and the procedure in the Test description.

Floorplan
---------

Outline
~~~~~~~

The outline is a 3:2 rectangle sized for 56% utilization, counting
standard cells and macros over the core at the synthesized netlist. The
sixteen macros take 16 x 784.48 um x 191.34 um = 2.40 mm2. For the logic
we estimate about 5,200 flip-flops (meters 1,800, read capture 1,024,
masks 480, the rest in pipeline, record, FIFO, counters and staging) at
about 64 um2 as scan flip-flops, and about 25,800 other cells at about
9 um2, together about 0.56 mm2. The core is then

.. math::

   A = \frac{2.40 + 0.56}{0.56}\ \mathrm{mm^2} = 5.29\ \mathrm{mm^2},
   \qquad W = \sqrt{1.5\,A} = 2818\ \mathrm{um},
   \qquad H = W / 1.5 = 1878\ \mathrm{um}.

The logic area is an estimate. The outline is fixed at RTL freeze from the
measured area of the synthesized netlist, and joins the sign-off limits as
a goal then.

Tiles and channels
~~~~~~~~~~~~~~~~~~

Each bank is a tile of two macros facing each other across a channel, the
lower one mirrored (MX) and the upper one in R0, so both pin edges (Metal2
pins along the long side) face the channel. Macros are never rotated by 90
degrees.

Eight tiles stand in two columns of four rows. The rule banks of tables 0
and 1 take the south row and tables 2 and 3 the north row. The connection
banks take the two middle rows, nearest the tracker. Banks with an even
index sit in the west column, at the west core edge, and banks with an odd
index in the east column, at the east core edge, so that every channel
opens into the logic field between the columns. A corridor of 40.32 um
separates each column from the core edge. Wires can leave a
channel through either end there and climb to Metal5 over the macros,
since the macros' supply pins leave no usable Metal4 over them.

In a column the eight macros stack to 8 x 191.34 um = 1,531 um. Back-to-back
macros of neighbouring tiles stand two rows apart, and the height that
remains is shared by the four channels, 22 rows (83.16 um) each at the
outline of run P19. A channel holds only the read capture registers, in two
rows along each pin edge (128 per channel). The corridors and the channel middles
are hard placement blockages during global placement, because logic that
the placer spread into the channels joined them across the macros, where
no vertical track is left. They turn soft afterwards, so that port
buffers, repair buffers and clock buffers can be legalized where their
wires run. Compare logic, write data registers and repeaters stand in the
field at the channel mouth.

A channel carries about 320 horizontal tracks on Metal3 and Metal5 after
the global-route layer adjustments, against about 480 nets that leave a
bank. The runs record how the traffic was reduced (shared tie cells) and
what overflow remains. Narrowing the register read and write paths to the
banks is the remaining fix in the RTL.

Logic field
~~~~~~~~~~~

The logic field lies between the two columns over the full height, about
1,200 um wide, and is placed at a density of 0.60 so that the bank logic
stays near the channel mouths. The field has no fences. The key and verdict
pins stay on the west edge, behind the west column, and their wires reach
the field through the corridor and Metal5 over the macros. The register
port, TAP and scan pins lie on the south edge under the field.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Edge
     - Pins
     - Count
   * - west
     - ``clk``, ``rst_n``, key link, verdict link
     - 174
   * - south
     - register port, TAP, scan
     - 107
   * - north, south
     - supply taps, five per rail on each edge (TopMetal1)
     - 20

The pins are placed by a script that finds the ports by query. On the west
edge the 174 pins have about 10 um each.

Layers and power grid
~~~~~~~~~~~~~~~~~~~~~

The macros block Metal1 to Metal4, so wires cross them only east to west on
Metal5, and every north-south wire uses the logic field or a corridor. Signals route on Metal2 to Metal5 (the requirement allows
Metal1 to Metal5, and Metal1 is left to the cells and the followpins).

- Metal1 followpins under the standard-cell rows.
- Metal5 horizontal straps, at least 7% of the area per rail, over the
  logic and across the macros, where they meet the macros' vertical
  Metal4 supply stripes (VDD and VDDARRAY both join VDD).
- TopMetal1 vertical straps, at least 7% per rail, over the whole block.
- TopMetal2 is not used. It belongs to the chip, which feeds each rail at
  five TopMetal1 taps along each of the north and south edges, at the
  centres of five equal segments.

Timing budgets
--------------

The figures below come from the Liberty views of the SRAM macro
(RM_IHPSG13_1P_512x64_c2_bm_bist at the slow corner, 1.08 V and 125 C, and
the fast corner, 1.32 V and -55 C) and of the scan flip-flop
(sg13g2_sdfrbpq_1 at the slow corner, 1.08 V and 125 C, and the fast
corner, 1.32 V and -40 C). Slews are taken up to 0.2 ns. Wire delays are
estimates until placement.

SRAM read path
~~~~~~~~~~~~~~

A_CLK to A_DOUT is 6.42 to 6.73 ns rising (6.31 to 6.59 falling) over the
slow table, and about 6.5 ns at the light load of a capture flip-flop at
the pin, about 6.85 ns with the 5% late derate. The capture flip-flop's
setup is 0.32 to 0.35 ns.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - At the pin load
     - Table worst
   * - Period
     - 8.51
     - 8.51
   * - Setup uncertainty
     - -0.256
     - -0.256
   * - A_CLK to A_DOUT with derate
     - -6.85
     - -7.07
   * - Capture setup
     - -0.35
     - -0.35
   * - Remaining with balanced clocks
     - 1.05
     - 0.83

The margin with balanced clocks is under a nanosecond, so the capture
flip-flop sits at its pin with no logic in between, and compare starts in
S4. The SRAM clock offset below adds 1.0 to 1.2 ns to this path.

SRAM clock offset
~~~~~~~~~~~~~~~~~

The SRAM inputs have long hold times. A_DIN and A_ADDR need up to 1.11 ns
at the slow corner and up to 0.43 ns at the fast one, plus the 50 ps hold
uncertainty. The launching scan flip-flop's clock-to-output is about
0.33 ns at slow after the early derate and about 0.11 ns at fast. With
the SRAM clock pin d earlier than the launching register's clock, the hold
slack is

.. math::

   s = t_{CQ} - t_{hold} - 0.05 + d .

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Corner
     - d
     - Hold slack
     - Result
   * - slow
     - 0.5 ns
     - -0.33 ns
     - fails
   * - slow
     - 1.0 ns
     - +0.17 ns
     - passes
   * - slow
     - 1.2 ns
     - +0.37 ns
     - passes
   * - fast
     - 0.45 ns
     - +0.08 ns
     - passes

The SRAM clock pins are therefore clocked 1.0 to 1.2 ns ahead of the
registers that launch into them at the slow corner, and at least 0.45 ns
ahead at the fast corner. The SRAM clock pins hang on a branch of their
own from the clock pin, one buffer for each SRAM at the end, while the
register trees of clk and reg_clk start behind a delay chain at their
root; the same chain on both keeps them matched for shift mode. The clock
tree stage sets the offset on placement estimates. Once routed, the lead
stage sets it again on the extraction: the chain at the register roots,
and a trim chain ahead of each SRAM's own clock buffer with that buffer's
size. Our SRAM clock offset script measures it at every SRAM clock pin
against its launching registers.

The offset costs the SRAM input paths. Their budget is 8.51 - 1.2 - 0.256
ns, less a setup of up to 0.62 ns (A_MEN and A_WEN) and a clock-to-output
of up to 0.47 ns, which leaves about 6.0 ns for the wire from the index
registers. With up to 1.6 mm of repeated wire, the longest input path
keeps an estimated 4.5 ns of setup slack.

Hold-buffer budget
~~~~~~~~~~~~~~~~~~

Hold buffers must stay under 10% of the cell area, about 0.056 mm2 of the
estimated 0.56 mm2, or some 3,400 sg13g2_dlygate4sd3_1 cells (16.3 um2).
Fixing the SRAM input hold with delay cells instead of the clock offset
would put at least one such cell on each of about 1,230 nets (140
functional and 14 BIST nets per bank, and A_BIST_EN), 0.020 mm2 or 3.6% of
the cell area, all of it in the channels. That would leave too
little of the budget for the shift-mode hold fixes at the fast corner,
which are the unknown part of it, so we use the offset.

Merge and tracker decision
~~~~~~~~~~~~~~~~~~~~~~~~~~

S5 carries the bank results over up to 1.6 mm of wire from the tiles,
then the merge and the tracker decision with forwarding. If the placed
design does not close it, the reserve stage goes on the merge and meter
side as described under Pipeline, never between the read and the
write-back.

Meter loop
~~~~~~~~~~

The meter loop is the longest logic: select the level and burst of one of
``METERS`` buckets, add the 16-bit frame length to the 20-bit level,
compare with the burst and write the level back, all in one cycle. The
budget is 8.51 - 0.256 - 0.47 - 0.35 = 7.43 ns. A 32-way select is five
multiplexer levels plus the fan-out of the index, and the add and compare
are about a dozen levels each in a parallel-prefix form. The drained
levels are computed in every bucket ahead of time and loaded on a tick in
the other slot cycle, so the loop holds no subtraction. Synthesis measures
the loop, and ``METERS`` at 48 is its worst case.

Power and IR drop
-----------------

The requirement allows 2% static drop per rail at 1.25 times the greater of
BIST power and sustained-traffic power. Static drop is proportional to
current, so this equals 2% / 1.25 = 1.6% at the measured power itself,
which is the sign-off limit, checked at the slow corner. The power is
averaged over the March C- interval of the BIST run (``bist_start_ns`` to
``bist_end_ns``) and over the sustained stream of the traffic run
(``workload_start_ns`` to ``workload_end_ns``), never over a whole bench
program with its set-up, and the greater of the two is the workload. At 1.08 V the limit is 17.3 mV per rail. It
applies at the block's TopMetal1 taps. The chip's own drop down to the taps
is budgeted at the chip level, since the two add.

In BIST all sixteen macros are accessed every cycle, and traffic accesses
about twelve per cycle on average (four rule reads, eight connection reads
and writes), so we expect BIST to be the greater. The macro datasheet's
typical power for its wc corner at 1.08 V and 125 C (71.4 uW/MHz) gives 16 x 71.4 uW/MHz x 117.5 MHz
= 134 mW, or 124 mA, for the SRAMs alone in BIST. This is an estimate from
a typical-power figure, and the power stage measures both workloads.

A hand estimate of the grid at 7% per rail, with that current spread evenly
and fed only at the ten taps of each rail, gives about 0.3% for the
north-south run on TopMetal1 (sheet resistance 0.021 ohm/sq) and about
0.8% for the spreading from taps about 10 um wide into the Metal5 straps
(0.103 ohm/sq). The total of about 1.1% is under the 1.6% limit but leaves
out the logic's current. The IR stage on the routed grid decides, and the
strap density goes up before anything else if it fails.

On run B6's final database, March C- takes 134.1 mW (98.4 mW of it in the
macros) and the sustained stream 92.6 mW. At the BIST power the drop is
0.47% on ``VDD`` and 0.49% on ``VSS``, 0.62% at 1.25 times, which leaves
1.38% of the 2% to the chip.

Protocol models
---------------

The orderings of the tracker (keys, sweep and register-port accesses on one
bucket, the record, and the cancelled insert) and of the table staging are
model-checked in Murphi before the tracker RTL is written. What the models
cover, what they leave out and what they found is given in the Models note.
