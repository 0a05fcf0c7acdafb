Runs
====

Each placement run went from synthesis to detailed placement on the whole
design and was timed at the slow corner with the functional constraints,
ideal clocks, 5% OCV and setup uncertainty. Hold is the worst of the slow and
fast corners, and only indicative before the clock tree. Overflow marked
probe comes from a global route of the placed database alone, without
timing repair and with the clock nets left out. Area is the placed
standard-cell area, recorded from P6 on.

.. list-table::
   :header-rows: 1

   * - Run
     - Label
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC count
     - Area (um2)
   * - S1
     - scan-swap-master
     - scan replacement, refused
     - 
     - 
     - 
     - not routed
     - not routed
     - 
   * - G1
     - metal5-in-core-grid
     - power grid, PDN-0179
     - 
     - 
     - 
     - not routed
     - not routed
     - 
   * - P1
     - repair-design-only
     - detailed placement
     - -11.402
     - -3794.9
     - -0.072
     - not routed
     - not routed
     - not recorded
   * - P2
     - timing-driven
     - detailed placement
     - -0.225
     - -1.169
     - -0.416
     - not routed
     - not routed
     - not recorded
   * - P3
     - capture-fences
     - global placement
     - 
     - 
     - 
     - not routed
     - not routed
     - 
   * - P4
     - capture-under-pins
     - detailed placement
     - -0.887
     - -3.094
     - -0.341
     - not routed
     - not routed
     - not recorded
   * - P5
     - capture-unbuffered
     - detailed placement
     - -0.887
     - -1.010
     - -0.340
     - not routed
     - not routed
     - not recorded
   * - P6
     - rtl-update
     - detailed placement
     - -0.057
     - -0.179
     - -0.324
     - not routed
     - not routed
     - 827,932
   * - P7
     - second-repair-design
     - detailed placement
     - -0.057
     - -0.294
     - -0.324
     - not routed
     - not routed
     - 830,533
   * - P8
     - grouped-sram-ties
     - detailed placement
     - -0.044
     - -0.145
     - -0.242
     - not routed
     - not routed
     - 814,355
   * - P9
     - single-repair-design
     - detailed placement
     - -0.044
     - -0.145
     - -0.242
     - not routed
     - not routed
     - 814,332
   * - P10
     - later-rtl
     - detailed placement
     - -0.316
     - -5.638
     - -0.278
     - not routed
     - not routed
     - 813,762
   * - P11
     - bank-registers-kept
     - detailed placement
     - -0.058
     - -0.266
     - -0.591
     - not routed
     - not routed
     - 797,652
   * - P12
     - repair-after-legalizing
     - detailed placement
     - -0.058
     - -0.266
     - -0.591
     - not routed
     - not routed
     - 797,717
   * - P13
     - meter-compare-hash-order
     - detailed placement
     - -0.365
     - -0.519
     - -0.298
     - not routed
     - not routed
     - not recorded
   * - P14
     - bist-compare-bytes
     - scan stitching
     - -0.031
     - -0.069
     - -0.477
     - not routed
     - not routed
     - 831,438
   * - C4
     - sram-clock-branch
     - clock tree
     - -1.121
     - -13.87
     - -0.012
     - not routed
     - not routed
     - 939,175
   * - R1
     - first-global-route
     - global route
     - -0.889
     - -21.283
     - -0.286
     - 31,825
     - not routed
     - not recorded
   * - P15
     - channel-middles-blocked
     - detailed placement
     - -1.229
     - -6.005
     - 
     - 19,475 (probe)
     - not routed
     - not recorded
   * - P16
     - split-columns
     - detailed placement
     - -2.004
     - -80.5
     - 
     - 17,757 (probe)
     - not routed
     - not recorded
   * - C5
     - sram-branch-field-middle
     - clock tree
     - -1.899
     - 
     - 
     - not routed
     - not routed
     - 1,068,622
   * - P17
     - density-0.60
     - detailed placement
     - -0.054
     - -0.159
     - -0.323
     - 6,511 (probe)
     - not routed
     - 854,307
   * - P18
     - corridors
     - scan stitching
     - 
     - 
     - 
     - 1,347 (probe)
     - not routed
     - 854,307
   * - P19
     - shared-ties
     - scan stitching
     - 
     - 
     - 
     - 
     - not routed
     - 828,635
   * - C6
     - clock-tree-split-columns
     - clock tree
     - -0.727
     - -2.594
     - 0.050
     - not routed
     - not routed
     - 960,006
   * - R2
     - global-route-split-columns
     - global route and repair
     - -0.101
     - -0.148
     - -0.043
     - 4
     - not routed
     - 971,172
   * - R3
     - detailed-route-first
     - detailed route, stopped at iteration 10
     - 
     - 
     - 
     - 0
     - 1,889
     - 971,172
   * - R4
     - detailed-route-15-iterations
     - detailed route, DRT-0300 after iteration 15
     - 
     - 
     - 
     - 0
     - 1,252
     - 971,172
   * - R5
     - detailed-route-3-iterations
     - detailed route, aborted after iteration 3
     - 
     - 
     - 
     - 0
     - 3,783
     - 971,172
   * - R6
     - detailed-route-3-no-maze-log
     - detailed route, aborted after iteration 3
     - 
     - 
     - 
     - 0
     - 3,783
     - 971,172
   * - R7
     - detailed-route-access-points
     - detailed route, stopped in iteration 14
     - 
     - 
     - 
     - 4
     - 1,352
     - 971,172
   * - P20
     - metal5-west-pins
     - scan stitching
     - 
     - 
     - 
     - 
     - not routed
     - 826,007
   * - C7
     - clock-tree-metal5-pins
     - clock tree
     - 0.001
     - 0.000
     - -0.208
     - not routed
     - not routed
     - 951,965
   * - R8
     - global-route-metal5-pins
     - global route and repair
     - -0.061
     - -0.061
     - -0.040
     - 0
     - not routed
     - 961,781
   * - R9
     - detailed-route-metal5-pins
     - detailed route, fill, GDS, full sign-off (F1)
     - -2.255
     - -630.7
     - -0.005
     - 0
     - 283 (router), 3,191 (deck)
     - 961,781
   * - R10
     - fitted-wire-capacitance
     - global route and repair; detailed route not finished
     - -0.308
     - -6.948
     - 0.050
     - 6
     - not routed
     - 1,029,246
   * - R11
     - detailed-route-fitted-rc
     - detailed route of R10's database
     - -0.458 (extracted)
     - -24.9
     - -0.038
     - 6
     - 416 (router)
     - 1,029,246
   * - E0
     - eco-probe-r9
     - ECO stage on R9's routed database, stopped in the router (DRT-1010), then to 263 markers and stopped in the diode round (DRT-0352)
     - -0.010 (repair estimate)
     - -0.010
     - 0.023
     - 
     - 263 (router)
     - 
   * - E1
     - eco-r11
     - ECO stage on R11's routed database; setup worse after its route (a 927 um detour on an untouched net)
     - -5.257 (extracted)
     - -117.1
     - 0.029
     - 
     - 343 (router)
     - 1,029,872
   * - G2
     - grid-rails-aligned
     - power grid stage only; kit deck probe of TopVia1 and Metal5 tables
     - 
     - 
     - 
     - 
     - 0 (probe; R9's grid: TV1.a, M5.b)
     - 
   * - I1
     - ir-bist
     - power and IR drop on R9's final database with the BIST run: 78.59 mW, 0.318% VDD, 0.317% VSS
     - 
     - 
     - 
     - 
     - 
     - 
   * - P22
     - grid-rails-aligned
     - whole flow with the new grid to the global-route repair
     - -0.536
     - -95.4
     - 0.050
     - 0
     - not routed
     - 1,021,353
   * - R12
     - detailed-route-grid-aligned
     - detailed route of P22's database
     - 
     - 
     - 
     - 0
     - 126 (router)
     - 1,021,353
   * - E2
     - eco-r12
     - ECO stage on R12's routed database (judged again in a session of its own)
     - -0.288 (extracted)
     - -4.8
     - 0.021
     - 
     - 41 (router)
     - 1,021,845
   * - E3
     - eco-estimates
     - ECO stage on R12 with estimates for the changed nets
     - -0.243 (extracted)
     - -17.2
     - 0.021
     - 
     - 56 (router)
     - 1,022,296
   * - A0
     - antenna-six-iterations
     - antenna stage on E3, stopped in its second round
     - 
     - 
     - 
     - 
     - 547 (router, first round)
     - 
   * - A1
     - antenna-macro-blockage
     - antenna stage on E3, Metal4 blocked over the SRAMs
     - -0.228 (extracted)
     - -23.0
     - 0.020
     - 
     - 29 (router), 7 antenna nets
     - 1,029,852
   * - F2
     - signoff-a1
     - full sign-off of A1's final database: FAIL (routing, antenna, lvs, slack, clocks, electrical; drc clean)
     - -0.307
     - -14.96
     - 0.018
     - 
     - 14 (router), 0 (deck)
     - 1,029,852
   * - P23
     - scan-run-inside-chain
     - whole flow from synthesis with the reg_clk run inside chain 7, to the global-route repair
     - -0.267
     - -50.1
     - 0.050
     - 0
     - not routed
     - 1,020,596
   * - K1
     - clock-layers-metal4-metal5
     - global route only on P23's clock tree, clock nets on Metal4 and Metal5 (probe)
     - 
     - 
     - 
     - 24
     - not routed
     - 
   * - R13
     - detailed-route-scan-run
     - detailed route of P23's database (12 threads)
     - -0.475 (extracted)
     - -8.7
     - -0.003
     - 0
     - 121 (router), 720 antenna nets
     - 1,020,596
   * - E4
     - eco-scan-run
     - ECO stage on R13
     - -0.450 (extracted)
     - -104.5
     - 0.021
     - 
     - 66 (router)
     - 1,022,447
   * - A2
     - antenna-scan-run
     - antenna stage on E4, refused by its setup check (-0.499 against -0.450 ns)
     - -0.499 (extracted)
     - -107.2
     - 0.020
     - 
     - 77 (router), 0 antenna nets
     - 1,029,251
   * - F3
     - signoff-a2
     - full sign-off of A2's refused database, finished by hand in variant a2
     - -0.493
     - -83.98
     - 0.011
     - 
     - 34 (router)
     - 1,029,251
   * - E5
     - eco-global-route-estimates
     - ECO on R13 with global routes as the estimate source (probe), RSZ-0074
     - 
     - 
     - 
     - 
     - 
     - 
   * - E6
     - eco-estimate-capacitance
     - ECO on R13 with the estimate's wire capacitance 1.45 times (probe), refused by the stage's check
     - -1.080 (extracted)
     - -364.9
     - 0.011
     - 
     - 
     - 1,023,739
   * - A3
     - antenna-one-round
     - antenna stage on E4 with one round (probe), refused by its check
     - -0.548 (extracted)
     - -107.1
     - 0.020
     - 
     - 43 (router), 25 antenna nets
     - 1,029,071
   * - A4
     - antenna-before-eco
     - antenna stage on R13, ahead of the ECO; kept (tolerance 0.15 ns)
     - -0.525 (extracted)
     - -9.6
     - -0.002
     - 
     - 82 (router), 1 antenna net
     - 1,027,428
   * - E7
     - eco-rounds-first
     - ECO round 1 on A4; a fanout buffer on a net with diodes, 2.88 ns; not kept
     - -1.184 (extracted)
     - -368.8
     - 0.017
     - 
     - 30 (router)
     - 1,038,058
   * - E8
     - eco-rounds-diodes-off
     - ECO round 1 on A4 with the diodes off during the repair; crashed in the diode repair (signal 11)
     - 
     - 
     - 
     - 
     - 16 (router, before the crash)
     - 
   * - E9
     - eco-rounds-sizing
     - ECO round 1 on A4, setup repair by sizing and pin swaps; kept, final database
     - -0.455 (extracted)
     - -14.0
     - 0.020
     - 
     - 33 (router), 1 antenna net
     - 1,035,839
   * - F4
     - signoff-e9
     - full sign-off of E9's final database
     - -0.450
     - -6.84
     - 0.014
     - 
     - 16 (router)
     - 1,035,839
   * - E10
     - eco-size-extraction
     - ECO round 1 on A4, setup repair by sizing on the extraction, buffers after weak drivers; kept, final database
     - -0.083 (extracted)
     - -0.4
     - 0.022
     - 
     - 32 (router), 2 antenna nets
     - 1,037,574
   * - F5
     - signoff-e10
     - full sign-off of E10's final database
     - -0.051
     - -0.106
     - 0.018
     - 
     - 15 (router)
     - 1,037,574
   * - E11
     - eco-two-rounds
     - ECO rounds 1 and 2 on A4, electrical repair with the enables free; both kept, final database
     - -0.041 (extracted)
     - -0.1
     - 0.020
     - 
     - 30 (router), no antenna net
     - 1,038,289
   * - F6
     - signoff-e11
     - full sign-off of E11's final database
     - -0.009
     - -0.012
     - 0.017
     - 
     - 15 (router)
     - 1,038,289
   * - E12
     - eco-close-12
     - closing ECO round on E11's database, router stopped after 12 iterations; stage stopped after the round (script edited during the run), round measured by hand
     - 0.045 (extracted)
     - 0
     - 0.020
     - 
     - 21 (router), no antenna net
     - 1,038,916
   * - E13
     - eco-close-64
     - closing ECO round on E11's database, router up to 64 iterations; kept, final database
     - 0.044 (extracted)
     - 0
     - 0.020
     - 
     - 0 (router), no antenna net
     - 1,038,927
   * - F7
     - signoff-e13-stopped
     - full sign-off of E13's final database, stopped after lvs: only stale pending rows failed
     - 
     - 
     - 
     - 
     - 
     - 1,038,927
   * - F8
     - signoff-e13
     - full sign-off of E13's final database, no pending row: SIGNOFF PASS, 30 checks
     - 0.085
     - 0
     - 0.017
     - 
     - 0 (router)
     - 1,038,927
   * - L1
     - lead-first
     - SRAM clock lead stage on E13's database, first run: lead met (1.092 to 1.162 ns slow, 0.473 to 0.503 ns fast), stopped in the closing stage's repair session
     - -0.324 (extracted, before repair)
     - -0.44
     - 0.013
     - 
     - 0 (router), no antenna net
     - 1,039,210
   * - L2
     - lead
     - SRAM clock lead stage with its own repair session; kept, final database
     - 0.044 (extracted)
     - 0
     - 0.014
     - 
     - 0 (router), no antenna net
     - 1,039,395
   * - F9
     - signoff-l2
     - full sign-off of L2's final database, no pending row: SIGNOFF PASS, 30 checks; SRAM clock lead met by the own check
     - 0.055
     - 0
     - 0.017
     - 
     - 0 (router)
     - 1,039,395
   * - T1
     - shared-steps-round
     - one ECO round with the shared steps on a copy of E11's input (3 threads)
     - -0.096 (extracted)
     - -0.55
     - 0.018
     - 
     - 31 (router)
     - 1,039,530
   * - T2
     - shared-steps-lead
     - lead stage with the shared steps on a copy of L2's input (3 threads); kept, lead met
     - 0.073 (extracted)
     - 0
     - 0.014
     - 
     - 0 (router), no antenna net
     - 1,039,535
   * - T3
     - shared-steps-close
     - closing ECO with the final shared steps on a copy of E13's input (3 threads); kept
     - 0.043 (extracted)
     - 0
     - 0.020
     - 
     - 0 (router), no antenna net
     - 1,038,942
   * - T4
     - shared-steps-close-early
     - closing ECO with an earlier state of the shared steps (3 threads); kept
     - 0.041 (extracted)
     - 0
     - 0.020
     - 
     - 2 (router)
     - 1,038,935
   * - B1
     - clean
     - clean make signoff from an empty build at ten threads: SIGNOFF PASS, 31 checks (also with --release); own scripts 8 of 9, SRAM clock lead missed on the view SPEF (0.408 ns at fast)
     - 0.116
     - 0
     - 0.013
     - 
     - 0 (router)
     - 1,040,508
   * - P24
     - meter-carry-current
     - flow-timing after detailed placement at three threads, RTL of 05840fd
     - -0.477
     - -119.8
     - 
     - not routed
     - not routed
     - 866,156
   * - P25
     - meter-carry-kept-trees
     - as P24 with the burst check's and charged level's carries as kept prefix trees
     - -0.171
     - -0.18
     - 
     - not routed
     - not routed
     - 847,425
   * - P26
     - abc-speed-script
     - as P24 with ABC_AREA = 0
     - 0.001
     - 0
     - 
     - not routed
     - not routed
     - 837,828
   * - B2
     - clean
     - clean make signoff of 05840fd (mended RTL) from an empty build at fourteen threads; ECO stage kept, on the flow's extraction; the closing ECO stopped in its diode repair (DPL-0036), no sign-off
     - -0.239
     - -39.5
     - 0.017
     - 2 (global route)
     - 40 (router)
     - 1,053,894
   * - B3
     - clean
     - clean make signoff of fe3f75c (ABC speed script) from an empty build at fourteen threads; ECO stage kept after one round, on the flow's extraction; stopped by hand in the closing ECO's detailed route (141 markers after 32 iterations), no sign-off
     - 0.099
     - 0
     - 0.010
     - 103 (global route)
     - 700 (router, ECO end)
     - 1,037,657
   * - B4
     - clean
     - clean make signoff of 54d7bbd (a register tree for each channel) from an empty build at fourteen threads, restarted from the antenna stage at e400320 (each diode pass in a session of its own); ECO stage kept after one round; stopped in the closing ECO's detailed route (13 markers at its 58th iteration), no sign-off; RTL without 7c805c0
     - 0.142
     - 0
     - 0.011
     - 54 (global route)
     - 45 (router, ECO end)
     - 1,013,602
   * - B5
     - clean
     - clean make signoff of 7c805c0 (core reset on the TAP's done synchronizer) from an empty build at fourteen threads, lead stage of 0357044 (no root chain fitted, closing ECO's result passed on); SIGNOFF FAIL on rtl alone (29 checks passed; verdict FIFO registers named after merged memory words); own scripts 8 of 9, SRAM clock lead missed (0.325 ns at fast)
     - 0.152
     - 0
     - 0.036
     - 28 (global route)
     - 0 (router)
     - 1,016,256
   * - B6
     - clean
     - clean make signoff of 3b3a0e6 (verdict FIFO entries mapped to registers with their RTL names) from an empty build at fourteen threads, ECO stage resumed after a session stop, two ECO rounds kept, one marker after the closing ECO, no root chain fitted; route mend of faf9251 (one net's guides moved off an SRAM); SIGNOFF PASS (30 checks passed); own scripts 8 of 9, SRAM clock lead missed (0.427 ns at fast)
     - 0.120
     - 0
     - 0.033
     - 20 (global route)
     - 0 (router)
     - 1,025,443
   * - D1
     - router-alone
     - detailed route of B4's antenna-stage database with the ECO's settings (twelve iterations, four threads), nothing changed
     - 
     - 
     - 
     - 
     - 122 (router)
     - 
   * - D2
     - diode-pass-fresh
     - as D1 after one diode pass (12 diodes for 11 nets), in a fresh session
     - 
     - 
     - 
     - 
     - 122 (router)
     - 
   * - D3
     - diode-pass-second-route
     - D1's route, then D2's diode pass and a second route in the same session
     - 
     - 
     - 
     - 
     - 240 (router)
     - 
   * - D4
     - diode-pass-session
     - as D2 through the flow's diode pass in a session of its own (diode_pass.tcl), ECO margin
     - 
     - 
     - 
     - 
     - 122 (router)
     - 
   * - M1
     - reguide-blocked
     - B6's closing database: net34519 reconnected, its wire taken off, Metal5 blocked over the SRAMs typed as core cells, incremental global route (two threads); the net's old guides came back
     - 
     - 
     - 
     - 
     - not routed
     - 
   * - M2
     - reguide-adjusted
     - as M1 with region adjustments of 1.0 on Metal4 and Metal5 over the SRAMs in place of the blockage; the old guides came back
     - 
     - 
     - 
     - 
     - not routed
     - 
   * - M3
     - reguide-blocks
     - as M1 with Metal4 and Metal5 blocked and the SRAMs left blocks; the old guides came back
     - 
     - 
     - 
     - 
     - not routed
     - 
   * - M4
     - reguide-rule
     - B6's lead database: net34519's Metal5 guide over the SRAM moved to Metal3 in the channel by rule, detailed route with 64 iterations (fourteen threads)
     - 
     - 
     - 
     - 
     - 0 (router)
     - 
   * - C7
     - tree-as-b3
     - clock tree stage of fe3f75c without its timing repair on B3's stitched database, then global route alone (one thread); functional timing on the global routes
     - -3.887
     - -1110
     - -1.583
     - 94 (global route)
     - not routed
     - 
   * - C8
     - channel-taps
     - as C7 with each channel's register clock pins on a tap buffer at the channel's field end
     - -3.091
     - -399
     - -0.136
     - 54 (global route)
     - not routed
     - 

Records: S1 in ``scan_replace.rst``, G1 in ``power_grid_metal5.rst``, P1 in
``synthesis_first.rst`` and ``placement_repair.rst``, P2 to P5 in
``placement_repair.rst`` and ``capture_registers.rst``, P6 to P12 in
``placement_current.rst``, P13 and P14 in ``placement_rtl_paths.rst``, C1 to C4 in
``clock_tree_first.rst``, R1 in ``global_route_first.rst``, P15 to P19 and C5 in
``floorplan_split_columns.rst``, C6 in ``clock_tree_split.rst``, R2 in
``global_route_split.rst``, R3 to R7 in ``detail_route_first.rst``, P20 to R10 and the full sign-off F1 in ``west_pins_metal5.rst``, R11, E0, E1 and E2 in ``eco_first.rst`` (E2's figure judged again in ``eco_estimates.rst``), E3, A0, A1 and F2 in ``eco_estimates.rst``, G2, P22 and R12 in ``power_grid_rail_aligned.rst``, P23, K1, R13, E4, A2, F3, E5, E6 and A3 in ``scan_run_inside_chain.rst``, A4, E7, E8, E9 and F4 in ``eco_rounds.rst``, E10, F5, E11 and F6 in ``eco_extraction.rst``, E12, E13, F7 and F8 in ``eco_close.rst``, L1, L2 and F9 in ``eco_lead.rst``, T1 to T4 in ``eco_shared_steps.rst``, B1 in ``eco_shared_steps.rst`` and ``clean_b1.rst``, B2 in ``clean_b2.rst``, B3 in ``clean_b3.rst``, B4 and D1 to D4 in ``clean_b4.rst``, B5 in ``clean_b5.rst``, B6 and M1 to M4 in ``clean_b6.rst``, P24 to P26 in ``meter_carry.rst``, C7 and C8 in ``clock_tree_channel_taps.rst``, I1 in the run table only. C4 and R1 ran
on P12's RTL.
