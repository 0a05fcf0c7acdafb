E10 to F6: the ECO's setup repair on the extraction
===================================================

Starting point: A4's antenna database (record in ``eco_rounds.rst``) and
E9's ECO, whose repair reported -0.052 ns for the block while its routed
result measured -0.455 ns with the worst path unchanged. Every flow run
here used 12 threads; the probes ran outside the flow.

Probes on E9's database: where the repair's figures come from
-------------------------------------------------------------

Two probe sessions (4 threads each) read E9's ``5_4_eco.odb`` with the
ECO's own extraction of it (``5_4_eco_round1``) and ran the ECO's setup
repair (sizing and pin swaps) after setting the resizer's parasitics
source to ``placement`` in one and ``detailed_routing`` in the other.
Setting the source alone changed nothing, and the repair's first row read
the extraction::

    probe spef only: setup -0.455 ns (TNS -13.960), hold 0.134 ns at slow, 0.020 ns at fast
       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -0.455 |      -12.8 |      -14.0 |    360 | u_conn_track.forward_hit\[3\]$_DFF_PN0_/D
       3* |       0 |       0 |        0 |      0 |     3 |    +0.0% |   -0.247 |      -11.9 |      -12.8 |    360 | u_verdict_out.entry\[0\]\[39\]$_DFFE_PP_/D
    probe after repair_timing src placement: setup 0.032 ns (TNS 0.000), hold 0.134 ns at slow, 0.020 ns at fast
    probe after repair, SPEF read again (resized gates keep wires): setup -0.163 ns (TNS -1.393), hold 0.134 ns at slow, 0.020 ns at fast

Both sources gave the same rows. Three pin swaps took the worst path from
-0.455 to -0.247 ns: a swapped net loses its extracted values and takes
the placement estimate, so the gain was in the estimate. The repair's
final +0.032 ns fell to -0.163 ns once the extraction was read again (with
warnings on the swapped nets, whose SPEF pins no longer match).
So the earlier diagnosis in ``eco_rounds.rst`` (every net on the estimate)
was wrong: only the changed nets are estimated, and pin swaps change nets.

A third probe (8 threads) sized only (``-skip_pin_swap``) and read the
extraction again after each of four passes::

    probe pass 1, estimates: setup -0.173 ns (TNS -12.964), hold 0.134 ns at slow, 0.020 ns at fast
    probe pass 1, extraction read again: setup -0.173 ns (TNS -12.964), hold 0.134 ns at slow, 0.020 ns at fast
    probe pass 2 .. 4: setup -0.173 ns (TNS -12.970)

Sizing keeps every net's extraction, so the repair's own figure equals the
extraction's, and a second pass finds nothing more. What sizing leaves is
gates that have no larger size: on the worst path after it,
``_59848_`` (sg13g2_nand4_1, 44 fF, 0.818 ns of slew) and ``_59873_``
(sg13g2_nand3_1, 58 fF, 0.799 ns).

E10: one round with the sizing on the extraction
------------------------------------------------

The round's setup repair now sizes only, reads the extraction again after
each pass and stops when a pass gains nothing; then each gate without a
larger size that drives more than 0.45 ns of slew at slow on a violating
path gets a buffer beside its output. Pin swaps are gone. The electrical
repair's margins went from 5% to 15%, the clock-sink threshold from
0.3 ns to 0.17 ns at slow, and the diode round takes two iterations with
a 10% ratio margin. ``make flow-final`` (12 threads).

The first try stopped in the electrical repair::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place28036/X' and net 'net28036' at grid (1328400, 1868400): found route to 1 pins, expected 4

Reading the SPEF again had changed the resizer's parasitics source, so
the electrical repair built its trees from global routes, as in E5. The
source is now set to ``placement`` after each reading, and the second
try ran through. Its log::

    ECO round 1, routed, func: setup -0.525 ns (TNS -9.623), hold 0.070 ns at slow, -0.002 ns at fast
    ECO round 1, sizing pass 1 on the extraction: setup -0.117 ns (TNS -0.865), hold 0.070 ns at slow, -0.002 ns at fast
    ECO round 1, sizing pass 2 on the extraction: setup -0.117 ns (TNS -0.865), hold 0.070 ns at slow, -0.002 ns at fast
    ECO: sg13g2_buf_4 on _61329_/Y (1.130 ns at slow) drives _24743_
    ECO: sg13g2_buf_4 on _59848_/Y (0.818 ns at slow) drives _23262_
    ECO: sg13g2_buf_4 on _59873_/Y (0.782 ns at slow) drives _23287_
    ECO: sg13g2_buf_4 on _61350_/Y (0.570 ns at slow) drives _24764_
    ECO round 1, buffered, func (estimates on the changed nets): setup -0.108 ns (TNS -0.650), hold 0.070 ns at slow, -0.002 ns at fast
    ECO: 603 ties moved beside their pins, 1057 ties added
    ECO: 8 clock pins moved to leaf buffers
    [INFO RSZ-0038] Inserted 73 buffers in 117 nets.
    ECO round 1: 1876 new, resized or moved cells, 785 nets rerouted
    ECO round 1 detailed route: 17 markers
    ECO round 1: 23 nets over the antenna ratio
    ECO round 1 after the diodes: 32 markers, 2 nets over the antenna ratio
    ECO round 1: 54518 cells, 1037574 um2 of standard cells
    ECO round 1: setup -0.083 ns, TNS -0.4 ns, 16 slew and 0 capacitance misses
    ECO round 1 is kept

Sizing alone took the input from -0.525 to -0.117 ns (42 gates sized up);
the routed round measured -0.083 ns, TNS -0.43 ns, fast hold +0.022 ns.
The worst path once routed runs through ``_60782_`` (sg13g2_nand4_1) into
100 fF with 1.88 ns of slew, a gate that got no buffer in the round.

F5: full sign-off on E10's database
-----------------------------------

``signoff run signoff/nunatak_fw.toml -D variant=e10 -j 6 --record``
(variant ``e10`` holds copies of the final database, DEF, netlist and GDS
that ``make flow-final`` wrote in E10; the run took 90 minutes, drc 84 of
them)::

    SIGNOFF OPEN nunatak_fw (not signed off): 24 passed; open: routing, antenna, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, record

Every failure now has a row in ``signoff/pending``, so the verdict is OPEN
and not FAIL as in F4, whose antenna failure had no row.

==========  =====================================================  =====================================
Check       F5                                                     F4
==========  =====================================================  =====================================
slack       setup -0.051 ns, 4 endpoints, TNS -0.106 ns;           -0.450 ns, 124 endpoints, TNS -6.84;
            hold +0.018 ns                                         hold +0.014 ns
routing     15 markers, all shorts (5 Metal3, 10 Metal4); 9        16 markers (4 Metal3, 12 Metal4); 9
            shorts extracted                                       shorts
lvs         2 shorts, VDD with two signals and VSS with two        2 shorts
antenna     2 nets, ratios 229.28 (Metal4) and 220.00 (Metal2)     1 net, 207.86
clocks      192.14 ps at typical on 1 pin                          193.45 ps on 2 pins
electrical  16 slew pins at slow (10 on scan-enable nets, worst    24 at slow, 2 at typical, 1
            2.731 ns against 2.507; 6 SRAM inputs, worst A_DIN     capacitance pin
            0.687 ns against 0.595), 2 at typical (A_REN, 0.4772
            against 0.476), no capacitance pin, fast clean
IR drop     0.29% VDD, 0.32% VSS at 81.3 mW (pass)                 0.29% and 0.32% at 81.2 mW
drc         pass                                                   pass
==========  =====================================================  =====================================

The worst path is the one the ECO's own measure named, from
``u_meter.g_bucket[1].burst_q[6]`` to ``u_verdict_out.entry[0][39]``, with
``_60782_`` (sg13g2_nand4_1) driving 104.9 fF at 1.61 ns; the sign-off read
-0.051 ns where the ECO's extraction read -0.083 ns. Excerpts are in
``signoff_f5_excerpts.txt``.

Own checks on E10's database:

- ``scripts/hold_buffers.py``: 315 hold cells, 5,144 um2 of 1,037,574 um2,
  0.50% (limit 10%), pass.
- ``scripts/sram_clock_offset.py --spef`` (the ECO's own extraction of
  round 1): slow lead 0.502 to 0.883 ns, fast 0.223 to 0.381 ns, FAIL on
  both corners.
- ``scripts/scan_shift.sh --database``: ``8 passed, 0 failed``.
- ``scripts/xcheck.sh --netlist``: ``12900 samples, 171 keys accepted, 167
  verdicts, 0 unknown, 0 errors``, PASS.
- ``make views`` in the base variant after E10 (3 jobs of 2 threads), then
  ``scripts/check_views.sh`` and ``scripts/check_views_fails.sh`` run by
  hand on its views (``make check-views`` would have started the ECO stage
  again, whose script had changed meanwhile): 5 of 5 items pass, clock to
  ``verdict_valid`` 1.7084 ns fast against 3.9695 ns slow, and the check
  failed on its planted view as it must.

What F5 leaves, read from its reports and from probes on E10's database:

- The scan-enable net ``net36133`` (sg13g2_buf_1, 0.42 pF, 540 um) was
  not repaired because the electrical repair ran with scan enable held at
  0 by case analysis: a probe ran the repair on E10's database with the
  enables held (the net stayed at 2.75 ns) and then free (0.53 ns).
- The SRAM inputs: the same probe's repair read A_DIN[62] and both A_REN
  pins of connection bank 0 at exactly the limit, 0.5952 ns, after its
  pass, and they stayed over it once routed.
- The routing shorts stand at the same nets as in F4; the ECO reroutes only
  the nets it changes, and its router does not clear them.
- The antenna nets were left by the diode round after one iteration.
- The clock pin ``g_rule[3].u_bank.access_read_data[37]`` hangs on a leaf
  net, which the rehanging of clock sinks does not touch.

E11: two rounds, enables free in the electrical repair
------------------------------------------------------

Changes to the round after E10 and F5:

- the electrical repair runs with scan enable and BIST enable free, as the
  hold repair already did;
- gates without a larger size get a buffer on paths with less than 0.1 ns
  of slack, not only on violating paths, since the route took about that
  much from E10's worst path;
- SRAM inputs with more than 0.50 ns at slow get a stronger driver (a
  buffer one size up, or a sg13g2_buf_4 after any other gate);
- a second diode pass follows while a net is over the antenna ratio;
- new cells carry the round's number in their names;
- the stage runs two rounds, the second from the first one's extraction.

``make flow-final`` (10 threads, while F5 ran beside it). The stage's log::

    ECO input: setup -0.525 ns, TNS -9.6 ns, 73 slew and 4 capacitance misses
    ECO round 1, sizing pass 1 on the extraction: setup -0.117 ns (TNS -0.865), hold 0.070 ns at slow, -0.002 ns at fast
    ECO: 12 buffers after weak drivers on paths with less than 0.1 ns of slack
    ECO: 8 clock pins moved to leaf buffers
    ECO: 0 SRAM input drivers sized up, 0 buffered
    [INFO RSZ-0034] Found 67 slew violations.
    [INFO RSZ-0036] Found 76 capacitance violations.
    [INFO RSZ-0038] Inserted 85 buffers in 134 nets.
    ECO round 1: 1902 new, resized or moved cells, 814 nets rerouted
    ECO round 1 detailed route: 17 markers
    ECO round 1 after diode pass 1: 32 markers, 1 nets over the antenna ratio
    ECO round 1 after diode pass 2: 47 markers, 0 nets over the antenna ratio
    ECO round 1: setup -0.097 ns, TNS -0.5 ns, 6 slew and 0 capacitance misses
    ECO round 1 is kept
    ECO round 2, sizing pass 1 on the extraction: setup -0.075 ns (TNS -0.262), hold 0.137 ns at slow, 0.022 ns at fast
    ECO: sg13g2_buf_8 on _60782_/Y (1.895 ns at slow) drives _24196_
    ECO: 6 buffers after weak drivers on paths with less than 0.1 ns of slack
    ECO round 2, buffered, func (estimates on the changed nets): setup -0.046 ns (TNS -0.129), hold 0.137 ns at slow, 0.022 ns at fast
    [INFO RSZ-0038] Inserted 3 buffers in 38 nets.
    ECO round 2: 66 new, resized or moved cells, 12 nets rerouted
    ECO round 2 detailed route: 15 markers
    ECO round 2 after diode pass 1: 30 markers, 0 nets over the antenna ratio
    ECO round 2: 54561 cells, 1038289 um2 of standard cells
    ECO round 2: setup -0.041 ns, TNS -0.1 ns, 6 slew and 0 capacitance misses
    ECO round 2 is kept

Round 1 ran as E10's up to the buffers (the same sizing figure at 10
threads as at 12), with 12 buffers in place of 4 for the wider margin.
The slew misses fell from 16 to 6 with the enables free. Round 2 buffered
E10's and E11's worst gate, ``_60782_``, and took the block to -0.041 ns.

The SRAM-input step found nothing in either round, although E10's
database with its extraction has 36 SRAM inputs over 0.50 ns at slow (a
probe on that database while E11 ran, 2 threads; the worst are the A_BIST_EN pins of
rule bank 3 at 0.93 ns). The step runs after the diodes are taken off,
and most SRAM data nets carry diodes: a net that loses its diode loses
its extraction and takes the placement estimate, which reads them under
0.50 ns. The same holds for the electrical repair on those nets. This
was read from the logs and the probe and not yet tested by a run with
the step moved ahead of the diodes.

Correction (record of the closing ECO, ``eco_close.rst``): that
diagnosis was wrong. The step tells an SRAM by ``isBlock``, which is false
during the repair, where the SRAMs' master is typed as a core cell, so the
step saw no SRAM at all.

F6: full sign-off on E11's database
-----------------------------------

``signoff run signoff/nunatak_fw.toml -D variant=e11 -j 6 --record``
(variant ``e11`` holds copies of the final database, DEF, netlist and GDS
that ``make flow-final`` wrote in E11; the run took 91 minutes, drc 79 of
them)::

    SIGNOFF FAIL nunatak_fw (not signed off): 24 passed; failed: antenna; open: routing, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, record

==========  =====================================================  =====================================
Check       F6                                                     F5
==========  =====================================================  =====================================
slack       setup -0.009 ns, 2 endpoints, TNS -0.012 ns;           -0.051 ns, 4 endpoints, TNS -0.106;
            hold +0.017 ns                                         hold +0.018 ns
routing     15 markers, all shorts (5 Metal3, 10 Metal4); 9        15 markers (5 Metal3, 10 Metal4); 9
            shorts extracted                                       shorts
lvs         2 shorts, VDD with two signals and VSS with two        2 shorts
antenna     no net over the ratio; the check fails only on its     2 nets, 229.28 and 220.00
            stale pending row
clocks      193.46 ps at typical on 1 pin                          192.14 ps on 1 pin
electrical  6 slew pins at slow, all SRAM inputs (worst A_DIN      16 at slow, 2 at typical
            0.688 ns against 0.595), 2 at typical (A_REN, 0.4769
            against 0.476); no capacitance pin, fast clean
IR drop     0.29% VDD, 0.32% VSS at 81.2 mW (pass)                 0.29% and 0.32% at 81.3 mW
drc         pass                                                   pass
==========  =====================================================  =====================================

The worst path runs from ``u_meter.g_bucket[30].level_q[11]`` to
``u_verdict_out.entry[0][39]``, the endpoint of F5's worst path, at
-0.009 ns. The antenna check failed because no net breaks the ratio while
``signoff/pending`` still held a row for it; the row is removed. The new
Metal3 short is on the tie net ``net2313`` (a sg13g2_tiehi output against
VDD). Excerpts are in ``signoff_f6_excerpts.txt``.

Own checks on E11's database:

- ``scripts/hold_buffers.py``: 315 hold cells (300 from the earlier stages,
  15 from the ECO's first round), 5,144 um2 of 1,038,289 um2, 0.50% (limit
  10%), pass.
- ``scripts/sram_clock_offset.py --spef`` (the ECO's own extraction of
  round 2): slow lead 0.503 to 0.879 ns, fast 0.223 to 0.380 ns, FAIL on
  both corners.
- ``scripts/scan_shift.sh --database``: ``8 passed, 0 failed``.
- ``scripts/xcheck.sh --netlist``: ``12900 samples, 171 keys accepted, 167
  verdicts, 0 unknown, 0 errors``, PASS.
- ``make views`` (3 jobs of 2 threads) and ``make check-views`` in the
  base variant after E11: 5 of 5 items pass, clock to ``verdict_valid``
  1.7077 ns fast against 3.9675 ns slow, and the check failed on its
  planted view as it must.

Left open after F6: the two setup endpoints; the SRAM inputs, which the
ECO's SRAM-input step does not see (see E11); the clock pin on a leaf net;
the router's shorts at the same nets since R13 (the ECO reroutes only the
nets it changes); and the SRAM clock lead (DR-8), which needs the clock
tree stage.
