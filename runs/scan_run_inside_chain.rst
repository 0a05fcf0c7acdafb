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
