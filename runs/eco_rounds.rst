A4 to F4: antenna diodes before the ECO, and the ECO in rounds
===============================================================

Starting point: R13's routed database (P23's placement and tree, run
records in ``scan_run_inside_chain.rst``). In the make flow of F3 the ECO
(E4) came before the antenna stage, whose diodes then cost setup, and the
antenna stage refused its own result (A2). The stages now run in the other
order: antenna diodes on the detailed route, then the ECO on the diodes'
wires. Every run here used 12 threads.

Probe on F3's database: ties and diodes far from their pins
-----------------------------------------------------------

F3's electrical misses were read net by net on A2's final database with
F3's own SPEF files (a probe script outside the flow, 2 threads). The
tied bit-mask pins of ``g_conn[1].u_bank.u_sram_hi`` sit at x = 2546 to
2590 um, and their tie at x = 1324 um::

    g_conn[1].u_bank.u_sram_hi.u_macro/A_BIST_BM[39] net net560
      drv g_conn[1].u_bank.u_sram_hi.u_macro_560/L_HI (sg13g2_tiehi) pins 9
      slew 0.921143
     Wire capacitance: 0.52

and the SRAM data pin with the worst slew at slow shares its net with two
diodes at the west edge of the die::

    g_conn[2].u_bank.u_sram_lo.u_macro/A_DIN[43] net net31312
      drv place31312/X (sg13g2_buf_2) pins 4 slew 1.142551
     ANTENNA_142/A input (sg13g2_antennanp) (40, 958)
     ANTENNA_143/A input (sg13g2_antennanp) (51, 1159)
     g_conn[2].u_bank.u_sram_lo.u_macro/A_DIN[43] input (607, 1149)

Counted over the whole database, by the distance from each tie or diode
to the nearest other pin of its net:

=============  ======  ========  =========  =======
Cells          <20 um  20-100    100-500    >500 um
=============  ======  ========  =========  =======
tiehi          339     98        128        135
antennanp      1175    54        10         11
=============  ======  ========  =========  =======

The same count on base's floorplan, global placement and detailed
placement gives 238, 134 and 135 ties beyond 500 um: the ties are far
from the start, and the placer does not bring them back. The floorplan
shares one tie among eight pins in pin or bit order, and registers in bit
order can lie in both tile columns. The far diodes stand at the corners of
the SRAMs (x = 40, 2031, 2836 um, at the macros' lower edges): the diode
repair places a diode at the instance of the gate it guards, and for an
SRAM pin that is the macro's origin, not the pin.

A4: antenna stage on R13
------------------------

``make flow-antenna`` (the stage now reads ``5_2_route.odb``)::

    Antenna stage, before, func: setup -0.475 ns (TNS -8.715), hold 0.067 ns at slow, -0.002 ns at fast
    Antenna round 1: 720 nets over the ratio
    Antenna round 1: 1217 diodes
    Antenna round 1: 60 router markers
    Antenna round 2: 31 nets over the ratio
    Antenna round 2: 38 diodes
    Antenna round 2: 82 router markers
    Antenna stage: 53338 cells, 1027428 um2 of standard cells
    Antenna stage, func: setup -0.525 ns (TNS -9.623), hold 0.070 ns at slow, -0.002 ns at fast

One net is left over the ratio. The stage now gives up at most 0.15 ns of
setup, since the ECO follows; it kept this result (-50 ps).

E7: first ECO round
-------------------

The round moved 603 ties beside their pins and added 1,061 (at most four
SRAM pins or eight cell pins a tie, within 40 um), moved 74 diodes beside
their gates and hung four registers from upper tree nets onto the nearest
leaf buffer (the worst, ``g_conn[0].u_bank.read_entry[20]``, had 0.549 ns
of clock slew at slow). Then::

    [INFO RSZ-0035] Found 38 fanout violations.
    [INFO RSZ-0038] Inserted 73 buffers in 69 nets.
    ECO round 1, repaired, func: setup -0.287 ns (TNS -59.877), ...
    ECO round 1 detailed route: 15 markers
    ECO round 1 after the diodes: 30 markers, 0 nets over the antenna ratio
    ECO round 1: setup -1.184 ns, TNS -368.8 ns, 28 slew and 8 capacitance misses
    ECO round 1 is not kept

Markers fell from 82 to 30 and slew misses from 73 to 28, but the worst
path now ran through a buffer that the electrical repair had added::

     2    0.42    1.29    0.81    4.36 ^ _37066_/Y (sg13g2_inv_2)
     8    0.67    4.23    2.88    7.24 ^ fanout40147/X (sg13g2_buf_1)

``fanout40147`` drove three diodes and five gates 550 um apart, 0.67 pF
once routed. Timing counts a diode as a load, so the diodes put 38 nets
over the fanout limit of eight, and the repair split them. Fix: the
diodes leave their nets while the repair runs, and each goes back to the
net of the gate it stands beside.

E8: second ECO round 1
----------------------

With the diodes off during the repair the fanout misses were gone
(19 slew, 12 capacitance), and the router left 16 markers. The round also
destroyed five diodes that were on tie nets, and the diode repair that
followed in the same session crashed in ``RepairAntennas::setDiodeLoc``
(``dbInst::getBBox``, signal 11) on 15 nets over the ratio. The repair
with buffers had again read TNS -59.9 ns on estimates against -9.6 ns
before it, the pattern of E4. Fixes: diodes on tie nets stay on the net
that keeps the tie, and the setup repair only sizes gates and swaps pins.

E9: the ECO stage as committed
------------------------------

Round 1 with both fixes::

    ECO: 603 ties moved beside their pins, 1057 ties added
    ECO: 78 diodes moved beside their gates
    ECO: 4 clock pins moved to leaf buffers
    [INFO RSZ-0034] Found 19 slew violations.
    [INFO RSZ-0036] Found 12 capacitance violations.
    [INFO RSZ-0038] Inserted 12 buffers in 30 nets.
    [INFO RSZ-0051] Resized 24 instances: 24 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0043] Swapped pins on 47 instances.
    ECO: 1255 diodes taken off for the repair and put back
    ECO round 1, repaired, func: setup -0.052 ns (TNS -0.052), hold 0.070 ns at slow, -0.002 ns at fast
    [INFO RSZ-0032] Inserted 15 hold buffers.
    ECO round 1: 1790 new, resized or moved cells, 860 nets rerouted
    ECO round 1 detailed route: 17 markers
    ECO round 1: 15 nets over the antenna ratio
    ECO round 1 after the diodes: 33 markers, 1 nets over the antenna ratio
    ECO round 1: 54442 cells, 1035839 um2 of standard cells
    ECO round 1: setup -0.455 ns, TNS -14.0 ns, 24 slew and 0 capacitance misses

The estimate after the repair (-0.052 ns) again stood far above the
extracted figure (-0.455 ns), although the repair only resized gates: the
moved ties and diodes and the electrical repair's buffers changed nets,
and those take the placement estimate. The diode round on the 15 nets
that rerouting put over the ratio took the router from 17 to 33 markers,
as the antenna stage's second round did (60 to 82).

Against its input (A4: -0.525 ns, TNS -9.6, 73 slew and 4 capacitance
misses, fast hold -0.002 ns) the round gained 70 ps of worst slack, cut
the slew misses to 24 and the capacitance misses to none and mended fast
hold (+0.020 ns), with TNS 4.4 ns larger. The stage's rule then in force
(TNS at most 5% worse) refused it, and the stage returned A4's database.
The rule now accepts a TNS at most twice as large where the worst slack
gains 50 ps or more (E4's tenfold TNS for 25 ps stays refused); it was
written after this measurement. The stage runs one round; a second was
not tried for lack of time.

With that rule ``make flow-final`` (12 threads) ran the ECO stage again
from A4 and kept round 1. Its ``5_4_eco.odb``, and the final database,
DEF and netlist that the finish stage wrote from it, are identical byte
for byte to those of the first try, which had been finished in a variant
of its own (``e9``, finish stage on 3 threads) so that sign-off could
start while the stage ran again. The two GDS files differ in their bytes;
they were not compared as layouts.

F4: full sign-off on E9's database
----------------------------------

``signoff run signoff/nunatak_fw.toml -D variant=e9 -j 6 --record``
(variant ``e9`` holds the same final database, DEF and netlist as the make
flow's base variant; the run took 85 minutes, drc 73 of them)::

    SIGNOFF FAIL nunatak_fw (not signed off): 24 passed; failed: antenna; open: routing, lvs, slack, clocks, electrical

==========  =====================================================  =====================================
Check       F4                                                     F3
==========  =====================================================  =====================================
slack       setup -0.450 ns, 124 endpoints, TNS -6.84 ns;          -0.493 ns, 616 endpoints, TNS -83.98;
            hold +0.014 ns at fast                                 hold +0.011 ns
routing     16 markers, all shorts (4 Metal3, 12 Metal4); 9        34 markers, 21 shorts
            shorts extracted
lvs         2 shorts, VDD with two signals and VSS with two        3 shorts, one joining VDD and VSS
antenna     1 net, ratio 207.86 against 200 (fail: no row)         0 nets (fail on a stale row)
clocks      193.45 ps at typical on 2 pins                         417.95 ps on 6 pins
electrical  24 slew pins at slow (scan enable, 2.716 ns against    65 at slow, 42 at typical, 94 at fast
            2.507), 2 at typical (A_REN, 0.4771 against 0.476),
            1 capacitance pin (300.9 fF), fast clean
IR drop     0.29% VDD, 0.32% VSS at 81.2 mW (pass)                 0.29% and 0.32% at 81.4 mW
drc         pass                                                   pass
==========  =====================================================  =====================================

The worst path is F3's, gate for gate: ``u_conn_track.compare_tuple[8]``
(sg13g2_sdfrbpq_2, 281 fF), ``place33913`` (sg13g2_buf_2, 255 fF) and
``_58346_`` (sg13g2_xnor2_1, 151 fF, 1.98 ns). The ECO resized none of
them, yet its repair reported -0.052 ns for the whole block. Its report
before the repair matched the extraction (-0.525 ns), so the repair most
likely timed every net on the placement estimate once it began, not only
the nets it changed: the resizer's estimate replaced the SPEF values. This
was read from the reports and not tested; if it holds, the ECO's repair
needs parasitics from the routed wires for the nets it leaves alone.

A probe after F4 tested it and found otherwise (``eco_extraction.rst``):
only the nets that the repair changes take the estimate, and its pin swaps
changed the nets on the worst path.

The four Metal3 shorts stand where F3 had them, from R13's detailed route;
the Metal4 shorts lie at SRAM supply pins on the pin edges as before.

Own checks on E9's final database:

- ``scripts/hold_buffers.py``: 315 hold cells, 5,144 um2 of 1,035,839 um2,
  0.50% (limit 10%), pass.
- ``scripts/sram_clock_offset.py --spef`` (the ECO's own extraction of
  round 1): slow lead 0.501 to 0.864 ns, fast 0.219 to 0.372 ns, FAIL on
  both corners.
- ``scripts/scan_shift.sh --database``: ``8 passed, 0 failed``.
- ``scripts/xcheck.sh --netlist``: ``12900 samples, 171 keys accepted, 167
  verdicts, 0 unknown, 0 errors``, PASS.
- ``make views`` and ``make check-views`` in the base variant: 18 views,
  5 of 5 items pass (clock to ``verdict_valid`` 1.708 ns fast against
  3.968 ns slow), and the check failed on its planted view as it must.
