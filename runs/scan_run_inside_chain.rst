P23 to F3: the reg_clk run inside its chain, and the whole flow rebuilt
=======================================================================

The build folder was empty at the start of these runs, so every stage ran
again from the committed files, from synthesis on. Two changes went in
before the floorplan:

- The scan stitch puts the reg_clk flops after the first clk flop of the
  chain that hosts them, with a lockup latch at each end (commit d67f0f9).
  In F2 the run headed chain 7, so ``scan_in[7]`` met the reg_clk flop
  ``u_reg_port.reg_rdata[2]`` through the 8.5 ns crossing bound with clk's
  latency already spent (-0.307 ns, F2's worst path). The scan ports are
  timed against clk, and now every chain starts and ends on a clk flop.
- The Metal4 blockage over the SRAMs is one procedure in ``stage.tcl``
  (commit 1922382). It changes no command, but the stage script's content
  changed, so every stage ran again.

Synthesis to detailed placement ran on 8 threads, the clock tree and the
global-route stages on 8, the detailed route on 12.

P23: placement and chains
-------------------------

Placement repeated P22 to the last digit (P22 ran on 4 threads)::

    Placed: 47633 cells, 863103 um2 of standard cells, utilization 60.4%

The chain check of the stitch stage::

    7         933        2  u_csr.g_counter\[5\].value\[30\]$_DFF_PN0_ ...
    Chains hold 7467 of 7467 scan flops, lengths 933 to 934 (spread 0.11%), lockup latches: 2.
    Lockup latch scan_lockup_7_0 on chain 7, GATE_N on clk, after u_csr.g_counter\[5\].value\[30\]$_DFF_PN0_, before u_reg_port.reg_rdata\[30\]$_DFF_PN0_
    Lockup latch scan_lockup_7_1 on chain 7, GATE_N on reg_clk, after u_reg_port.reg_rdata\[16\]$_DFF_PN0_, before u_csr.g_counter\[5\].value\[29\]$_DFF_PN0_

On the stitched database the scan shift simulation passed 8 of 8 chains,
the early sign-off passed (sdc 44 items, constrained 33, exceptions 3) and
so did the floorplan and scan check, which failed on its planted setting as
it must. The function groups (lock, design, bench, coverage, mutants)
passed on the same commit.

P23: clock tree and global route
--------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - P22 (C and R stages)
     - P23
   * - After the clock tree
     - 51,169 cells; SRAM lead at slow 1.147 ns with one delay buffer
     - 51,178 cells, 990,309 um2; SRAM lead 1.147 ns with one delay buffer
   * - Global route overflow
     - 0
     - 0
   * - After the repair stage, func setup (TNS), fast hold
     - -0.536 (-95.4), +0.050 ns
     - -0.267 (-50.1), +0.050 ns
   * - Cells, area after the repair stage
     - 52,127, 1,021,353 um2
     - 52,083, 1,020,596 um2

K1: clock nets on Metal4 and Metal5 (probe)
-------------------------------------------

The SRAM clock trunk of connection bank 0 was guided out of its channel in
P23's global route as in R12. Guide lengths from the global route (sum of the guide boxes)
against the pins' half perimeter::

    sram_clock_channel1_0_1_clk    hpwl  494 guide 1498   x 442-936 y 720
    sram_clock_trunk_1_clk         hpwl  571 guide 1778   x 556-1104 y 739-761

The guide of the first runs on Metal3 west from the tile buffer to the
core's west edge (x 36), climbs Metal4 there, and comes back on Metal5 at
y 770 to the channel mouth (x 929). Metal3 in the channel between x 446 and
921 carries the bank's pin wiring, and Metal4 is blocked over the macros,
so the router found no way up to Metal5 closer to the pins.

A probe on P23's clock tree database ran only the global route of the
stage with the clock nets' layers set to Metal4 and Metal5
(``set_routing_layers -clock Metal4-Metal5``, 4 threads)::

    Total          2913165       1195346           41.03%             3 /  1 / 24

.. list-table::
   :header-rows: 1

   * - Net (guide length, um)
     - P23
     - K1
   * - sram_clock_channel1_0_1_clk (bank 0)
     - 1,498
     - 684
   * - sram_clock_trunk_1_clk
     - 1,778
     - 677
   * - sram_clock_channel0_1_1_clk (east column)
     - 655
     - 1,541
   * - sram_clock_channel3_1_1_clk (east column)
     - 533
     - 1,620
   * - Overflow
     - 0
     - 24

It cures the bank 0 trunk but moves the detour to the east column's channel
runs and leaves overflow, so it was not taken. The register tree shows the
same kind of detour in both routes: ``clknet_6_3_0_clk_regs`` has sinks in
channel 0 and channel 1 of the west column (y 221 to 693) and is guided
over 2,189 um against a half perimeter of 641 um, since no vertical layer
crosses the macros between the two channels. The tree builder clusters
those capture registers across a macro. A branch of its own for each
channel, as the SRAM clocks have, is the likely cure; it was not tried,
since it needs a new clock tree stage.

R13 and E4: detailed route and the ECO
--------------------------------------

R13 is the detailed route of P23 (12 threads, 1 h 0 min)::

    Completing 100% with 33610 violations.   (first iteration)
    ...
    Completing 100% with 121 violations.     (thirteenth)
    Detailed route: 121 markers
    [INFO ANT-0002] Found 720 net violations.

R12 ended at 126 markers and 777 antenna nets.

E4 is the ECO stage on R13 (12 threads, 24 min)::

    ECO, routed, func: setup -0.475 ns (TNS -8.715), hold 0.067 ns at slow, -0.003 ns at fast
    ECO, routed: 80 pins over the slew limit, 3 over the capacitance limit
    ECO, repaired, func: setup -0.185 ns (TNS -18.736), hold 0.067 ns at slow, -0.003 ns at fast
    ECO, repaired, shift: setup 2.925 ns (TNS 0.000), hold 0.138 ns at slow, 0.021 ns at fast
    ECO: 141 new or resized cells, 347 nets rerouted
    ECO detailed route: 66 markers
    ECO, final, func: setup -0.450 ns (TNS -104.468), hold 0.136 ns at slow, 0.021 ns at fast
    ECO, final: 84 pins over the slew limit, 0 over the capacitance limit

The worst endpoint gained 25 ps and hold at the fast corner was mended, so
the stage's 20 ps check passed, but TNS grew twelvefold. Timing runs in
sessions of their own on both databases, with the stage's SPEF files,
count the failing endpoints by register:

.. list-table::
   :header-rows: 1

   * - Endpoints (count, sum of slack in ns)
     - R13
     - E4
   * - ``u_meter.g_bucket[*].level_q[*]``
     - 144, -5.16
     - 615, -99.83
   * - ``u_verdict_out.entry[*][*]``
     - 13, -1.38
     - 15, -2.52
   * - ``u_conn_track.forward_hit[*]``
     - 4, -1.77
     - 4, -1.66
   * - All
     - 164, -8.72
     - 637, -104.47

In E4, 631 of the 637 failing paths start at ``u_rule_merge.meter_select``
and end at the meter's level registers. They share the last stage of
buffers in front of the buckets (``place28152`` to ``rebuffer39850``): the
repair put ``rebuffer40092`` (sg13g2_buf_16) into that tree for another
endpoint, and on the routed wires that stretch costs 0.19 ns more than on
R13 (from ``_62457_/Y`` to ``level_q[2]/D``, 1.396 ns on R13, 1.586 ns on
E4), which every bucket sees. The repair's own estimate showed the change
as a gain. Both databases also carry weak gates on long nets in the meter,
for example ``_60782_`` (sg13g2_nand4_1) driving 0.103 pF with a slew of
1.845 ns on R13, which the repair did not size up.

The stage was kept, since it mends hold at the fast corner and improves the
worst endpoint, which is what sign-off judges; its TNS loss is an open item.
The ECO needs a guard on TNS as well as on the worst slack, and estimates
for the nets it changes that follow the routed lengths.

A2: antenna stage on E4, refused by its setup check
---------------------------------------------------

The antenna stage ran on E4 (12 threads, 1 h 7 min) and stopped at its
own check::

    Antenna round 1: 719 nets over the ratio
    Antenna round 1: 1217 diodes
    Antenna round 1: 43 router markers
    Antenna round 2: 25 nets over the ratio
    Antenna round 2: 33 diodes
    Antenna round 2: 77 router markers
    [INFO ANT-0002] Found 0 net violations.
    Antenna stage: 53404 cells, 1029251 um2 of standard cells
    Antenna stage, func: setup -0.499 ns (TNS -107.224), hold 0.133 ns at slow, 0.020 ns at fast
    Antenna stage: 72 pins over the slew limit, 0 over the capacitance limit
    Error: antenna.tcl, 62 The antenna stage left func setup at -0.499 ns, worse than -0.450 ns before it

Markers after each of the router's iterations::

    round 1: 13060 1648 1299 121 77 74 74 61 61 57 55 55 44 44 44 43 43
    round 2: 1115 189 163 92 86 86 86 86 84 84 84 84 77

Every antenna net is mended by OpenROAD's count, where A1 left seven, but
the second round's 33 diodes cost the router more than the whole first
round did in A1 (29 markers there), and setup lost 49 ps. Which of the two
rounds lost it was not measured, since the stage judges only its end.

The make flow stops here, as it should. To see every class of violation of
this layout at once, the refused database (``5_4_antenna_candidate.odb``)
was copied by hand into a flow variant of its own (``a2``), the finish
stage made its fill, final netlist and GDS there, and sign-off F3 ran on
that variant. F3 therefore judges a database that the flow itself does
not hand on.

F3: full sign-off of A2's database
----------------------------------

``signoff run signoff/nunatak_fw.toml -D variant=a2 -j 9 --record`` on the
variant ``a2`` (flow at commit 1922382; 1 h 17 min). The view script, the own
checks and, for 18 minutes, a rebuild of the variant's early stages that a
make target had started shared the machine. The verdict::

    SIGNOFF FAIL nunatak_fw (not signed off): 24 passed; failed: antenna; open: routing, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, record

The antenna check found no net over the ratio; it failed only on its old
pending row, which is removed. The scan input bound of F2 is gone: no
scan port is on a failing path. Excerpts are in ``signoff_f3_excerpts.txt``.

==========  ==================================================  ===================================
Check       F3                                                  F2
==========  ==================================================  ===================================
routing     34 markers, 21 shorts (24 Metal4 at SRAM supply     14 markers, 11 shorts
            pins, 5 Metal3 at rails, 5 Metal5 signal pairs)
antenna     pass (0 nets)                                       7 nets
lvs         3 shorts, one joining VDD and VSS with a signal     2 shorts
drc         pass (deck items; density not checked)                pass
slack       setup -0.493 ns, 616 endpoints, TNS -83.98 ns;      setup -0.307 ns, 271 endpoints,
            hold +0.011 ns                                      TNS -14.96 ns; hold +0.018 ns
clocks      417.95 ps at typical on 6 pins                      448.55 ps on 7 pins
electrical  65 slew pins at slow, 42 at typical, 94 at fast     64, 57 and 70; 2 capacitance pins
IR drop     0.29% VDD, 0.32% VSS at 81.4 mW (pass)              0.30% and 0.32% at 81.28 mW
==========  ==================================================  ===================================

The worst path starts at ``u_conn_track.compare_tuple[8]``, whose output
and the buffer after it each drive about 0.26 pF, and an sg13g2_xnor2_1
then drives 0.149 pF with a slew of 1.94 ns (1.98 ns of delay). The buffer
is ``place33913``, on the net that E3's repair also underestimated. These
gates stay weak because the slew limit of the cells (2.5 ns) never calls
for them, and the repair judged them on estimates.

Own checks on F3's database (after fill; SPEF files of the antenna stage's
judgement):

- ``scripts/hold_buffers.py``: 315 hold cells, 5,144 um2 of 1,029,251 um2,
  0.50% (limit 10%), pass.
- ``scripts/sram_clock_offset.py --spef``: slow lead 0.510 to 0.875 ns,
  fast 0.225 to 0.379 ns, FAIL on both corners. Connection bank 0 is the
  shortest. At the clock tree stage the placement estimate gave 1.147 ns;
  the register tree arrives 0.44 ns earlier once extracted (2.99 against
  3.43 ns at slow), while the SRAM branch does not. F2 had 0.885 to
  1.150 ns on the same tree design; the cause of the drop was not traced.
- ``scripts/scan_shift.sh --database``: ``8 passed, 0 failed``.
- ``scripts/xcheck.sh --netlist``: ``12900 samples, 171 keys accepted, 167
  verdicts, 0 unknown, 0 errors``, PASS.
- ``scripts/check_views.sh`` on the 18 views that the view script wrote
  from this database: 5 of 5 items pass (281 ports in the LEF and every
  Liberty view, clock to ``verdict_valid`` 1.709 ns fast against 3.974 ns
  slow, every loaded net annotated in both SPEF files, the four mode SDCs
  read clean), and ``scripts/check_views_fails.sh`` saw it fail on the
  planted view. The views were written by running the view script for
  each file in the variant, since ``make views`` rebuilds the variant's
  stages first.

Probes after F3
---------------

Three probes ran on copies of the base variant's databases in flow
variants of their own, with stage scripts changed outside the repository
(7 threads each, two at a time). None was taken into the flow.

- E5, the ECO stage on R13 with the global routes as the source of
  estimates for changed nets (``est::set_parasitics_src global_routing``)
  in place of the placement estimate. It stopped at the first repair,
  since a session that reads a routed database holds no global routes::

      [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place28036/X' and net 'net28036' at grid (1328400, 1868400): found route to 1 pins, expected 4

- E6, the ECO stage on R13 with the placement estimate's wire capacitance
  raised 1.45 times, the ratio of routed to estimated capacitance on
  ``net33913``. The repair then saw its own changes as slow and worked on
  them, and the route confirmed the loss; the stage's check stopped it::

      ECO, repaired, func: setup -1.222 ns (TNS -676.466), hold 0.067 ns at slow, -0.003 ns at fast
      ECO, final, func: setup -1.080 ns (TNS -364.883), hold 0.140 ns at slow, 0.011 ns at fast

- A3, the antenna stage on E4 with its first round only. It ends with 43
  router markers and 25 antenna nets, and setup at -0.548 ns, worse than
  the two rounds of A2 (-0.499 ns). The first round's 1,217 diodes cost
  the worst path about 0.1 ns, so the diodes on long critical nets need
  timing repair after them, or another cure on those nets, rather than
  fewer rounds.
