E12 to F7: the closing ECO on the ECO's result
==============================================

Starting point: E11's final database (record in ``eco_extraction.rst``),
which F6 judged at setup -0.009 ns on 2 endpoints, 6 SRAM inputs over the
slew limit at slow and 2 at typical, one clock pin at 193.46 ps at
typical, and 15 router shorts. The flow gains a stage after the ECO,
``flow/scripts/eco_close.tcl`` (``make flow-close``, database
``5_5_close.odb``), which the fill stage now reads. Every run here used 10
threads.

What E11's database still missed
--------------------------------

Probes on E11's ``5_4_eco.odb`` with the ECO's own extraction of its
second round (8 threads) read, at slow with the functional constraints::

    probe: setup -0.041 ns (TNS -0.134), hold 0.133 ns at slow, 0.020 ns at fast
    probe: 6 pins over the slew limit, 0 over the capacitance limit
     2    0.111    0.575    0.752    3.932 v u_meter.g_bucket[30].level_q[11]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
     1    0.060    1.105    0.943    5.273 v _61447_/Y (sg13g2_nand4_1)

- The SRAM inputs over the limit sit behind sg13g2_nor2_1 gates (write
  data, up to 0.689 ns) and, for both A_REN pins of connection bank 0,
  behind a sg13g2_buf_8 460 um away that drives 0.356 pF of wire
  (0.665 ns). 80 SRAM inputs stood over 0.45 ns, 33 of them over 0.50 ns.
- The clock pin at 0.249 ns at slow (``g_rule[3].u_bank.access_read_data[37]``)
  hangs on the upper tree net ``clknet_6_62_0_clk_regs``, whose four leaf
  buffers each drive eight pins, so the ECO round's move to a leaf buffer
  of the same net found no place for it. A leaf buffer with five loads
  (``clkbuf_leaf_140_clk_regs``) stands 110 um from it.
- The router's shorts lie on 9 nets. Four Metal4 shorts are on nets that
  run over an SRAM's edge, over the via from a Metal5 supply strap to the
  SRAM's Metal4 supply pin (``conn_entry_bank[293]``, a scan net from
  ``read_entry[37]`` to ``read_entry[36]``, which connects to no SRAM). The
  five Metal3 shorts are 0.2 um via pads on the row line under a TopMetal1
  strap, where the supply via stack puts 11.4 um pads on Metal2 to
  Metal4; each net's driver and loads lie on both sides of that row line
  inside the stack's width.

Why the ECO round's SRAM-input step found nothing
-------------------------------------------------

The record of E11 put this down to the diodes taken off the nets. That was
wrong. During the repair the SRAMs' master is typed as a core cell (the
ECO round's macros as cells), so ``isBlock`` is false for every SRAM and
the step, which looks for SRAM pins by ``isBlock``, found no SRAM at all.
The closing stage tells an SRAM by its master's name. The same test in
the ECO round's clock-sink move (which is to skip SRAM clock pins) and in
its local ties (four SRAM pins to a tie, ten micrometres off the macro
edge) does not hold there either; E11's log shows no SRAM clock pin
moved, and the ties' grouping was not checked.

E12: the closing round, first run
---------------------------------

The stage takes the ECO's kept round (its database, extraction, figures
and router report) and runs one round in a session of its own:

- sizing on the extraction, as in the ECO round;
- launching registers of paths within 0.1 ns of failing whose Q has more
  than 0.3 ns of slew take their next size;
- buffers after weak drivers, as in the ECO round;
- a register clock pin over 0.17 ns at slow moves to the nearest leaf
  buffer with fewer than eight pins that hangs, through buffers only,
  from a net above its own (so it keeps its clock and gating), and that
  drives no SRAM clock pin, if it is less than half as far as its driver;
- a sg13g2_buf_4 beside SRAM input pins over 0.50 ns at slow, which
  then hang on its output;
- hold repair in func and shift as in the ECO round;
- the nets of the router's markers lose their wires with the changed nets
  and are routed again; diode passes as in the ECO round.

It is kept only if setup is not more than 5 ps worse, TNS not more than 5%
worse, the slew misses and router markers not more and no net is over the
antenna ratio.

A first try (stopped after 11 minutes) showed the SRAM typing above: no
SRAM input found, and a register hung on ``sram_clock_g_rule3_u_bank_u_sram_lo_u_macro_clk``,
an SRAM's own clock branch. The leaf test then excluded nets that drive an
SRAM clock pin. The run::

    Closing ECO input: 5_4_eco.odb (5_4_eco_round2), setup -0.041 ns, TNS -0.1 ns, 6 slew and 0 capacitance misses, 30 router markers
    ECO round 3, sizing pass 1 on the extraction: setup 0.031 ns (TNS 0.000), hold 0.133 ns at slow, 0.020 ns at fast
    Closing ECO: 0 launching registers sized up
    ECO: 7 buffers after weak drivers on paths with less than 0.1 ns of slack
    Closing ECO: g_rule\[3\].u_bank.access_read_data\[37\]$_DFF_P_/CLK moves from clknet_6_62_0_clk_regs (0.249 ns at slow) to clknet_leaf_140_clk_regs, 110 um away
    Closing ECO: g_rule\[1\].u_bank.access_read_data\[103\]$_DFF_P_/CLK moves from clknet_6_43_0_clk_regs (0.195 ns at slow) to clknet_leaf_219_clk_regs, 115 um away
    Closing ECO: 31 buffers beside SRAM inputs
    Closing ECO, repaired: 0 pins over the slew limit, 0 over the capacitance limit
    Closing ECO: 53 new, resized or moved cells, 51 nets rerouted
    Closing ECO detailed route: 7 markers
    Closing ECO after diode pass 1: 14 markers, 1 nets over the antenna ratio
    Closing ECO after diode pass 2: 21 markers, 0 nets over the antenna ratio
    Closing ECO: 54602 cells, 1038916 um2 of standard cells, 0 nets over the antenna ratio

Sizing alone (15 gates up) took the block from -0.041 to +0.031 ns; the
ECO's second round had ended on buffers, and this pass sized the paths
that they changed. The launching register of E11's worst path was sized
by that pass, so the register step found none left.
Three of the four Metal4 shorts went with the new routes; ``net33564``
moved 77 um west along the same SRAM edge and kept its short there; the
five Metal3 shorts came back at the same via stacks. Each diode pass added
seven markers.

The stage stopped after the round had written its database, with
``STA-0161`` reported at line 507 of ``eco_close.tcl``. The script had
been edited (the router's iteration count, for E13) while the round ran,
and that line lies in the edited part; the edit is the likely cause, and
the stage was not run again in E12's form. The round's database was copied aside and
measured by hand with the stage's own scripts (``extract_spef.tcl``, then
``eco_round.tcl`` in its measure role, 4 threads)::

    ECO, 5_5_close_round, func: setup 0.045 ns (TNS 0.000), hold 0.133 ns at slow, 0.020 ns at fast
    ECO, 5_5_close_round: 0 pins over the slew limit, 0 over the capacitance limit

The worst endpoint is ``u_meter.g_bucket[38].level_q[2]`` (+0.045 ns);
E11's worst, ``u_verdict_out.entry[0][39]``, reads +0.06 ns.

E13: the closing round with the router's full iteration schedule
----------------------------------------------------------------

E12's round with the router run on to its default of 64 iterations
(``make flow-close``, 10 threads, 47 minutes with the measure). Everything
up to the route repeated E12's lines to the figure. The router then held
7 markers to its 16th iteration, 2 from its 21st and 1 from its 43rd, and
ended with none after its 54th; each diode pass's route again ended with
none (86 and 50 markers after its first iteration, none after its fourth)::

    Closing ECO detailed route: 0 markers
    Closing ECO, diode pass 1: 3 nets over the antenna ratio
    Closing ECO after diode pass 1: 0 markers, 1 nets over the antenna ratio
    Closing ECO after diode pass 2: 0 markers, 0 nets over the antenna ratio
    Closing ECO: 54604 cells, 1038927 um2 of standard cells, 0 nets over the antenna ratio
    Closing ECO round: setup 0.044 ns, TNS 0.0 ns, 0 slew and 0 capacitance misses, 0 router markers, 0 nets over the antenna ratio
    Closing ECO round is kept

So, with those nets routed anew, the router needed more than twelve
iterations to clear the shorts that had stood since R13; every stage
before this one stops it after twelve. Whether more iterations alone,
without the nets routed anew, would have cleared them was not run. The result is
the stage's ``5_5_close.odb``, which ``make flow-final`` filled and
streamed.

Side effect on the SRAM clock lead
----------------------------------

``scripts/sram_clock_offset.py --spef`` on E13's ``5_5_close.odb`` with
the stage's own extraction reads a slow lead of 0.474 to 0.851 ns and a
fast lead of 0.208 to 0.365 ns (E11: 0.503 to 0.879 and 0.223 to 0.380).
Every SRAM clock pin arrives 0.028 to 0.040 ns later at slow while the
launching registers are unchanged. A probe of the clock path to
``g_conn[0].u_bank.u_sram_lo.u_macro/A_CLK`` on both databases (2
threads each) shows the step at the trunk::

    E11:     1    0.368    0.121    0.208    0.470 ^ sram_clock_trunk_1/X (sg13g2_buf_16)
             1    0.148    0.088    0.466    0.937 ^ sram_clock_trunk_2/X (sg13g2_buf_16)
    E13:     1    0.391    0.090    0.209    0.471 ^ sram_clock_trunk_1/X (sg13g2_buf_16)
             1    0.148    0.090    0.495    0.966 ^ sram_clock_trunk_2/X (sg13g2_buf_16)

In E11's extraction the trunk net ``sram_clock_trunk_1_clk`` (0.352 pF at
slow) had its largest coupling, 0.080 pF, to ``net33564``, one of the
marker nets; in E13's it reads 0.374 pF, with more nodes and its largest
coupling (0.101 pF) to another net. That points to the router's later
iterations having rerouted part of the trunk beside the marker net; the
trunk's wires were not compared shape by shape. The lead misses DR-8 either
way; the trunk should get a non-default rule or a shield from the marker
nets' neighbours, which was not tried.

F7: full sign-off on E13's database, stopped after lvs
------------------------------------------------------

``signoff run signoff/nunatak_fw.toml -D variant=e13 -j 6 --record``
(variant ``e13`` holds copies of the final database, DEF, netlist, GDS and
the closing stage's extraction that ``make flow-final`` wrote after E13).
It was stopped after 37 minutes, once lvs had reported, because every
check that had failed in F6 now failed only on its stale pending row::

    FAIL  electrical   37 of 38 items passed, 714 s
            fail pending/*: nothing fails under the pending row nunatak_fw:electrical: remove the row
    FAIL  slack        78 of 79 items passed, 722 s
            fail pending/*: nothing fails under the pending row nunatak_fw:slack: remove the row
    FAIL  routing      6 of 7 items passed, 1196 s
            fail pending/*: nothing fails under the pending row nunatak_fw:routing: remove the row
    FAIL  clocks       44 of 45 items passed, 1537 s
            fail pending/*: nothing fails under the pending row nunatak_fw:clocks: remove the row
    FAIL  lvs          10 of 11 items passed, 2220 s
            fail pending/*: nothing fails under the pending row nunatak_fw:lvs: remove the row

All other checks that had reported passed (lock, design, size, structure,
placement, antenna, grid, coverage, equiv, bench, macros, crossings,
parasitics, corners, power, exceptions, constrained, sdc, gatesim, ir, rtl,
mutants); faults, goals and drc had not reported when it was stopped, and
F7 has no record in ``signoff.csv``. The five pending rows were removed,
which leaves ``signoff/pending`` empty, and F8 ran the whole sign-off
again.

F8: full sign-off on E13's database
-----------------------------------

``signoff run signoff/nunatak_fw.toml -D variant=e13 -j 6 --record`` with
``signoff/pending`` empty; the run took 93 minutes, and drc reported after 82::

    SIGNOFF PASS nunatak_fw: 30 passed; not applicable: frozen, rebuilt, levels, record

==========  =====================================================  =====================================
Check       F8                                                     F6
==========  =====================================================  =====================================
slack       setup +0.085 ns at slow (clk, func, capture, bist),    -0.009 ns, 2 endpoints, TNS -0.012;
            from ``u_rule_merge.meter_select[41]`` to               hold +0.017 ns
            ``u_meter.g_bucket[38].level_q[2]``; hold +0.017 ns
            at fast in every mode
routing     no marker                                              15 shorts
lvs         pass                                                   2 shorts
antenna     no net over a rule                                     no net (stale row)
clocks      clock-pin slew 122.12 ps at typical (at most 150),     193.46 ps on 1 pin
            port skew 0.311 ns at slow for clk (at most 0.5)
electrical  no pin over; worst slew A_DIN[11] of rule bank 3's     6 at slow, 2 at typical
            low SRAM, 0.5057 ns at slow (at most 0.5952); worst
            capacitance 296.5 fF (at most 300) on
            ``g_conn[2].u_bank.read_entry[72]`` Q
IR drop     0.29% VDD, 0.32% VSS at 81.3 mW (pass)                 0.29% and 0.32% at 81.2 mW
drc         pass (862 rules)                                       pass
==========  =====================================================  =====================================

Excerpts are in ``signoff_f8_excerpts.txt``; the 18 figures of the run
are in ``signoff.csv``. The worst capacitance is 1% under its limit, and
the worst SRAM input slew 15% under.

Own checks on E13's database (each run by hand on the copies in variant
``e13``, outputs outside the checkout):

- ``scripts/hold_buffers.py``: 315 hold cells, 5,144 um2 of 1,038,927 um2,
  0.50% (limit 10%), pass.
- ``scripts/sram_clock_offset.py --spef`` (the closing stage's extraction
  of ``5_5_close.odb``): slow lead 0.474 to 0.851 ns, fast 0.208 to
  0.365 ns, FAIL on both corners (DR-8; see the side effect above).
- ``scripts/scan_shift.sh --database``: ``8 passed, 0 failed``.
- ``scripts/xcheck.sh --netlist``: ``12900 samples, 171 keys accepted, 167
  verdicts, 0 unknown, 0 errors``, PASS.
- ``make views`` (3 jobs of 2 threads) after E13, then
  ``scripts/check_views.sh`` and ``scripts/check_views_fails.sh`` by hand:
  5 of 5 items pass, clock to ``verdict_valid`` 1.7077 ns fast against
  3.9676 ns slow, and the check failed on its planted view as it must.
- A fresh clone of the commit that added the stage passed ``make ci``
  with CI=true and an empty HOME.

Left open: the SRAM clock lead (DR-8), which sign-off does not judge and
which needs delays per SRAM branch or the clock tree stage again; the
ECO round's ``isBlock`` tests under the core-cell typing; and the steps
that the closing stage repeats from the ECO round.
