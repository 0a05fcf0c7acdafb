R11, E0, E1 and E2: detailed route with the fitted wire values, and the ECO stages
===================================================================================

R11: detailed route of R10's database
-------------------------------------

R11 ran the detailed route stage on R10's global-route repair database
(P21, fitted wire capacitance, commit 8d58791 for the flow; the stage
scripts are those of cf01b94) on 14 threads. Other runs shared the machine
for most of it, so its time (2 h 26 min) is not comparable with R9's 52
minutes. Markers after each of the 13 iterations::

    51520 33204 31382 5755 2576 1483 1154 837 738 696 533 481 416

R9 ended at 283 from 56,369. The stage's own lines::

    Detailed route: 416 markers
    [INFO ANT-0002] Found 798 net violations.
    [INFO ANT-0001] Found 870 pin violations.

Where the 416 markers lie (``5_2_route_drc.rpt``, counted by type, layer and
whether VDD or VSS is one of the two sources):

=========================  =====  ==========================================
Type and layer             Count  Where
=========================  =====  ==========================================
Short, Metal5, signals     140    channel mouths of connection banks 0 and 3
                                  (x 600 to 800, y 650 to 672; x 2800,
                                  y 1238 to 1246): a Metal5 jog across the
                                  channel's horizontal wires
Short, Metal4, supply      115    the same channel edges, against the
                                  SRAMs' Metal4 supply pins at their edge
Short, Metal2              80     half against VDD or VSS rails; 49 in one
                                  cluster of the logic field (x 1850 to 1900,
                                  y 850)
Short, Metal3, supply      36     channel edges
Metal spacing              40     mostly Metal2 in the logic field
=========================  =====  ==========================================

The markers sit where the channels of the connection banks meet the pins of
both macros of a bank; R9's 283 lay in the same places. They are a
floorplan matter (channel width against the pins that face it), which the
ECO router does not undo: on R9's database the ECO's route ended at 263
markers where the detailed route stage had left 283 (E0).

E0: ECO probe on R9's routed database
-------------------------------------

The ECO stage was first run on R9's routed database (the one that F1 signed
off) to compare its extraction with sign-off's and to find its failure
modes. Extraction in the flow uses the kit's OpenRCX rules, sign-off's cut
resistances and its spread (1.12 at slow, 0.88 at fast):

=============================================  ===========  ==============
Figure on R9's routed database                 ECO stage    sign-off (F1)
=============================================  ===========  ==============
func setup, slow                               -2.251 ns    -2.255 ns
TNS                                            -655.1 ns    -630.7 ns
hold, fast                                     -0.004 ns    -0.005 ns
pins over the slew limit / capacitance limit   789 / 404    771 / 404
=============================================  ===========  ==============

The repair then reached -0.010 ns (TNS -0.010) on the same extraction, with
703 new or resized cells and 1,512 nets rerouted, and fast hold +0.023 ns
in shift.

Two faults came out of E0, each now handled in the stages:

- The detailed router refused 78 nets that the repair had not touched::

      [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2771.075, 1621.49) end=(2772, 1622.04), layer Metal2 on net net3609

  Reading the wires of two such nets before and after showed them reordered
  by connectivity (ITERM and JUNCTION records) though no cell on them had
  changed: the extraction orders every net's wires in the database. It now
  runs in an openroad session of its own (``flow/scripts/extract_spef.tcl``)
  that writes the SPEF files, and the ECO session only reads them. The second
  probe passed the router's first iteration and ended at 263 markers.
- The diode repair in the same session, with the SRAMs as plain cells, gave
  guides that the router refused after its pin access::

      [ERROR DRT-0352] Input route guides are congested.

  On R11's routed database, ``repair_antennas -diode_only -allow_congestion``
  put 1,236 diodes on 798 nets, and the router took the guides and began its
  first iteration (probe, stopped there). The diodes now go in a stage of
  their own (``flow/scripts/antenna.tcl``, 5_4_antenna) with those options,
  so that a failed round does not cost the ECO's route.

E1: ECO on R11
--------------

The ECO stage on R11's routed database, 8 threads (commit 1c51be5 for the
stage scripts)::

    ECO, routed, func: setup -0.458 ns (TNS -24.926), hold 0.046 ns at slow, -0.038 ns at fast
    ECO, routed: 120 pins over the slew limit, 19 over the capacitance limit
    ECO, repaired, func: setup -0.070 ns (TNS -0.070), hold 0.046 ns at slow, -0.038 ns at fast
    ECO, repaired, shift: setup 3.552 ns (TNS 0.000), hold 0.160 ns at slow, 0.028 ns at fast
    ECO: 56 new or resized cells, 96 nets rerouted

With the fitted wire values, R11's extracted setup is -0.458 ns where R9's
was -2.251 ns: the flow's estimate (-0.308 ns after the repair stage) is now
within 0.15 ns of the extraction. The repair stopped at -0.070 ns on one
endpoint, the scan input of ``u_reg_port.reg_rdata[9]``, whose buffering
failed (RSZ-0075); 22 buffers went on 61 nets for slew and capacitance, and
27 hold buffers in.

After its route and a new extraction::

    ECO detailed route: 343 markers
    ECO, final, func: setup -5.257 ns (TNS -117.078), hold 0.160 ns at slow, 0.029 ns at fast
    ECO, final: 131 pins over the slew limit, 17 over the capacitance limit
    ECO: 52134 cells, 1029872 um2 of standard cells

The markers fell from 416 to 343, but setup fell from -0.458 to -5.257 ns.
A timing run in a session of its own, on the written database with only
the functional constraints and the new SPEF files, gave the same -5.257 ns,
so the figure is not an effect of the repair's changes to the constraints.
The worst path (``u_csr.access_address[7]`` to ``u_csr.meter_burst_held[10]``)
has a nor4_1 driving 0.209 pF with a 5.35 ns slew on net ``_14006_``. Neither
cell on that net moved or changed, and its pins are the same, but its wire
grew from 59.8 um in R11 to 926.8 um after the ECO's route: the router ripped
up an untouched net near its markers (the Metal2 cluster at x 1850 to 1900)
and rerouted it along a detour. Why the detour was allowed (guides after the
incremental global route with congestion allowed, or the router's own
rip-up) was not found.

The ECO and antenna stages now judge their written database in sessions of
their own (extraction, then timing with only the functional constraints,
``flow/scripts/judge.tcl``) and stop when func setup ends more than 20 ps
worse than it was before them; the database then keeps its candidate name,
so that make does not take it as built. The check was seen to fail once,
run alone on E1's written database against R11's -0.458 ns::

    Guard test, func: setup -5.257 ns (TNS -116.887), hold 0.140 ns at slow, 0.016 ns at fast
    Error: guardtest.tcl, 4 ECO left func setup at -5.257 ns, worse than -0.458 ns before it

The ECO and antenna stages with the check in them have not yet run end to
end. The antenna stage was not run on E1's database.

E2: ECO on R12
--------------

The ECO stage (scripts of 1aeaa26, before the setup check) on R12, P22's
routed database with the new grid, 7 threads::

    ECO, routed, func: setup -0.283 ns (TNS -9.570), hold -0.024 ns at slow, -0.033 ns at fast
    ECO, routed: 59 pins over the slew limit, 7 over the capacitance limit
    ECO, repaired, func: setup 0.025 ns (TNS 0.000), hold -0.024 ns at slow, -0.033 ns at fast
    ECO, repaired, shift: setup 2.839 ns (TNS 0.000), hold 0.135 ns at slow, 0.021 ns at fast
    ECO: 50 new or resized cells, 128 nets rerouted
    ECO detailed route: 41 markers
    ECO, final, func: setup -0.396 ns (TNS -4.897), hold 0.135 ns at slow, 0.021 ns at fast
    ECO, final: 60 pins over the slew limit, 2 over the capacitance limit
    ECO: 52162 cells, 1021845 um2 of standard cells

Markers per iteration of its route::

    1083 289 267 119 114 114 111 102 93 69 60 60 41

The router markers fell from 126 to 41. Setup after the route is -0.396 ns
(TNS -4.9) against -0.283 ns (TNS -9.6) before: the repair's estimate of
+0.025 ns did not hold once the new nets were routed, and the final figure
was taken in the stage's own session, which still held the hold repair's
constraints. Judged in a session of its own with only the functional
constraints, E2's database gives -0.288 ns (TNS -4.8), within the stage's
new setup check (``eco_estimates.rst``). No antenna stage, fill or sign-off
run followed on E2.

Own checks on E2's database, with E2's final SPEF files:

- ``scripts/hold_buffers.py``: 320 hold cells (317 sg13g2_dlygate4sd3_1),
  5,238 um2 of 1,021,845 um2, 0.51% (limit 10%), pass.
- ``scripts/sram_clock_offset.py --spef``: slow lead 0.865 to 1.133 ns (mean
  1.043), fast 0.378 to 0.491 ns (mean 0.456); FAIL on both corners. The
  short leads are the four clock pins of connection bank 0's macros, whose
  clock arrives at 2.113 ns (slow) against about 1.92 ns at the other banks.
- ``scripts/scan_shift.sh --database`` on E2's database, with the chain
  report regenerated from P22's stitched database: ``8 passed, 0 failed``
  (933 and 934 shift cycles as the report gives).
- ``scripts/xcheck.sh --netlist`` on the same netlist: ``12900 samples, 171
  keys accepted, 167 verdicts, 0 unknown, 0 errors``, PASS.
