B6: clean make signoff of the synthesis that keeps the verdict FIFO's names
===========================================================================

B6 is ``make signoff`` from a fresh clone of commit 3b3a0e6 with
``build/`` linked to an empty folder, at fourteen threads on this machine
(15 cores, 47 GB). 3b3a0e6 has the RTL of 7c805c0, which B5 laid out, the
synthesis of 5b1c50c, which maps the verdict FIFO's entries to registers
with their RTL names, and ECO stages that date a result they pass on
unchanged. B6 started at 23:27 beside B5's sign-off run (DRC until 23:47).

The flow stopped with the session during the ECO stage (02:30). ``make
flow-final`` in the same clone, after pulling commits that change no stage
input, went on from the ECO stage at 03:10, which began again from the
antenna stage's database. The closing stage left one router marker, which
the lead stage passed on. Commit faf9251 adds the route mend stage after
the lead stage (below); the clone took it, and ``make flow-final`` ran the
mend and fill stages (05:11 to 05:19) with every earlier stage's stamp
unchanged. The views were written four at a time (``make -j 4
flow-views``) before ``make signoff SIGNOFF_FLAGS=--record``.

Stage times
-----------

================================  ========  ========
Stage                             B6        B5
================================  ========  ========
synthesis                         1:21      1:18
floorplan, scan, power grid       0:17      0:16
global placement                  11:29     10:13
detailed placement                3:08      2:52
scan stitching                    4:04      3:19
clock tree                        6:23      6:04
global route                      43:13     32:10
global route repair               18:43     4:01
detailed route                    48:30     37:23
antenna diodes                    42:07     57:04
ECO                               52:55,    24:15,
                                  2 rounds  1 round
closing ECO                       34:39     21:55
lead stage                        5:31      about 4
route mend                        7:16      (no stage)
fill and GDS                      0:20      about 1
================================  ========  ========

B6's stages to the detailed route shared the machine with B5's sign-off
and DRC runs.

Timing and routing through the stages
-------------------------------------

Setup at the slow corner in the functional mode and hold at the fast
corner, as each stage's log prints them, and the router's markers:

=======================================  ==================  ==================
Point                                    B6                  B5
=======================================  ==================  ==================
clock tree, after repair                 -0.009 ns           +0.003 ns
global route, overflow                   20                  28
global route, before repair              -0.820 ns           -1.055 ns
global route repair, end                 -0.346 ns           -0.026 ns
detailed route                           -0.098 ns, 125      -0.055 ns, 156
antenna stage, round 1                   57 markers          73 markers
antenna stage, round 2                   24 markers          31 markers
antenna stage, end                       -0.059 ns           -0.188 ns
ECO round 1, after its diode passes      -0.017 ns, 24       +0.150 ns, 17
                                         markers             markers
ECO round 2                              +0.120 ns, 23       (not run)
                                         markers
closing ECO, end                         +0.120 ns, 1        +0.152 ns, 0
                                         marker              markers
route mend, end                          +0.120 ns, +0.031   (no stage)
                                         ns, 0 markers
=======================================  ==================  ==================

The ECO stage kept both rounds: the second sized two paths on the
extraction and buffered two weak drivers, which took setup from -0.017 to
+0.120 ns with no slew or capacitance miss (49,342 cells). The closing
ECO routed the 15 nets of those 23 markers anew and ended on one marker,
kept through its two diode passes: net34519 shorted to the VDD strap on
Metal5 at x 352.5 um, y 761.5 to 765.7 um, just inside the north edge of
connection bank 0's upper SRAM. The net runs from a repeater in the
channel below that SRAM (y 748 um) to two buffers in the channel above
connection bank 2's lower SRAM (y 1,164 um), round the column's east end.
Its guides ran on Metal5 over the SRAM in the row of gcells from y 763.2
to 770.4 um, which holds the strap, and the router, with Metal4 under it
taken by the macro, had no way across the strap. Of the 125 markers after
detailed routing, 39 lay in the west column between y 1,100 and 1,300 um.

The lead stage found no root chain that fits its window (the shortest
lead without one was 0.983 ns at slow and 0.427 ns at fast, with the
smallest chain 1.248 ns at slow) and passed the closing ECO's result on,
marker and all.

Probes M1 to M4
---------------

On B6's closing database, each probe reconnected net34519, took its wire
off and ran the incremental global route as the closing stage does
(two threads):

====  ========================================================  =============
Run   Setting                                                   Guides
====  ========================================================  =============
M1    Metal5 blocked over the SRAMs, SRAMs typed as core        the old ones
      cells, as the stages do
M2    region adjustments of 1.0 on Metal4 and Metal5 over the   the old ones
      SRAMs, no blockage
M3    Metal4 and Metal5 blocked over the SRAMs, SRAMs left      the old ones
      blocks
M4    guides rewritten by the rule of ``eco_mend.tcl``, then    0 markers
      the detailed route with 64 iterations (fourteen threads)  after two
                                                                iterations
====  ========================================================  =============

In M1 to M3 the net came back on exactly its old guides, the Metal5 row
over the SRAM included, so the blockage of Metal5 over the SRAMs that
the closing and lead stages set for marked nets did not act on this net.
M4 moved the Metal5 guide to Metal3 in the channel rows from y 748.8 to
763.2 um and ran the Metal4 guides at both ends into that channel; the
router's first iteration left 33 markers in the channel and the second
none. Commit faf9251 makes this the route mend stage.

Route mend
----------

The stage measured its input (setup +0.120 ns, TNS 0, no slew or
capacitance miss, one marker), moved the one Metal5 guide and routed:
0 markers, no net over the antenna ratio, setup +0.120 ns and TNS 0 on
its own extraction, so the round was kept (49,349 cells, 1,025,443 um2 of
standard cells).

Views and sign-off
------------------

``make -j 4 flow-views`` wrote the 30 views (05:19 to 05:24), whose LEF
and Liberty views were committed (979216c). The sustained stream's window
ran beside them (``signoff run --only power,ir -j 2 -D
workload=test=workload -D power_from=workload_start_ns -D
power_to=workload_end_ns``). ``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=12`` ran from 05:24 to 06:23 (DRC alone 52 minutes)::

    PASS  rtl          7 of 7 items passed, 1036 s
            note: not a full proof: 9 of 27431 compare points rest on 20000
            random cycles (u_mask_hash.bucket[10], u_mask_hash.bucket[11],
            u_mask_hash.bucket[12] and 6 more)
    PASS  lvs          10 of 10 items passed, 1458 s
    PASS  drc          3 of 3 items passed, 3122 s
    SIGNOFF PASS nunatak_fw: 30 passed; not applicable: lock, frozen,
    levels, record

Lock was not applicable because the run was in a clone outside the folder
of the locked limits; ``signoff lock`` in the main checkout passes.

Main figures of the command:

==============================  ============================================
Figure                          B6
==============================  ============================================
setup, slow (func, capture,     +0.120 ns, ``u_rule_merge.meter_select[13]``
bist)                           to ``u_meter.g_bucket[8].level_q[10]``
setup, shift                    +4.800 ns
hold, slow / fast               +0.155 ns / +0.033 ns
port register skew              0.264 ns at slow (clk, 357 registers)
slew, capacitance               worst 0.493 of 0.595 ns, 270.8 of 300 fF
router, DRC, LVS                0 violations, 0, 0
power, March C- window          134.1 mW (98.4 mW in the macros)
IR drop, March C- window        0.475% on VDD, 0.493% on VSS
power, sustained stream         92.6 mW; IR drop 0.366% on VDD, 0.376% on
                                VSS
placed cells                    49,349, 1,025,443 um2, utilization 63.4%
==============================  ============================================

The own scripts, beside the command:

=================  ======  ===================================================
Script             Result  Figures
=================  ======  ===================================================
chain report       pass    8 chains of 934 to 935 flops, 2 lockup latches
scan shift         pass    8 passed, 0 failed
netlist BIST       pass    3 passed (good, one fault in SRAM 11, wait)
four-state check   pass    12,900 samples, 0 unknown
SRAM clock lead    FAIL    0.983 to 1.314 ns at slow, 0.427 to 0.618 ns at fast
hold buffers       pass    378 cells, 0.60% of the cell area
clock report       pass    clk 3.207 ns mean, 0.587 ns skew at slow
views              pass    7 of 7, and the 4 planted faults fail
=================  ======  ===================================================

Four of the sixteen SRAMs lie inside both bounds of the lead (connection
banks 1 and 3). Connection banks 0 and 2 lead by 0.983 to 0.999 ns at slow
and 0.427 to 0.431 ns at fast, the rule banks by 1.230 to 1.314 ns at
slow.

Not done in B6: a run of the command with ``--release``.
