P20 to R9: key and verdict pins on Metal5
=========================================

The detailed routes of R2's database (R3 to R7) all stalled on Metal5 and
Metal4 shorts over the macros on both sides of the channel of connection
bank 0. We traced the traffic in that channel. In R2's database 528 nets
cross its boundary, against 402 to 426 for the other connection banks. The
difference is the key input path. The pin placer had bunched 108 of the 174
west pins between y = 600 and 900 um, in front of that channel, on Metal3,
and the hold repair had put a delay cell on 60 of the key input nets halfway
between the pin and the port buffer. That point lies over the west column,
so every such cell was legalized into the channel, and each took two more
crossings::

    key_data[98]@y797 | hold33820 sg13g2_dlygate4sd3_1 (475,741) | -> input5502 sg13g2_buf_1 (950,790)
    key_data[100]@y863 | hold33828 sg13g2_dlygate4sd3_1 (452,748) | -> input5362 sg13g2_buf_1 (903,858)

Only Metal5 crosses the west column, so the key and verdict pins now go on
Metal5 and are spread along the west edge, each on a free track over a west
column macro, clear of the Metal5 straps, in the order of the cells that it
connects to (``place_west_pins`` in the stage procedures). The clock and
reset pins stay on Metal3 in front of the channel, where their trunks can
be buffered. Before every legalization, the buffers and delay cells in a
single-load chain from a west port are moved onto the chain's first other
cell (``gather_port_cells``), so hold cells on key inputs sit in the logic
field beside the port buffers.

Results
-------

P20 to R8 ran the whole flow from the floorplan on eight threads, with the
same synthesized netlist as P19.

.. list-table::
   :header-rows: 1

   * - Figure
     - P19, C6, R2 (Metal3 pins)
     - P20, C7, R8 (Metal5 pins)
   * - Placed cells, area
     - 45,653, 828,635 um2
     - 45,442, 826,007 um2
   * - Scan chains
     - 933 to 934, one lockup latch
     - 933 to 934, one lockup latch
   * - Clock tree, func setup after repair
     - -0.727 ns
     - +0.001 ns
   * - SRAM clock lead, slow
     - 1.128 to 1.148 ns
     - 1.072 to 1.160 ns
   * - SRAM clock lead, fast
     - 0.478 to 0.499 ns
     - 0.445 to 0.488 ns
   * - Key-input delay cells in the channel of connection bank 0
     - 60
     - 0
   * - Nets across that channel's boundary after the tree
     - 528 (after global route)
     - 390
   * - Global route overflow
     - 4
     - 0
   * - Global route stage, func setup at its start and its end
     - -1.285, -1.219 ns
     - -1.546, -0.324 ns
   * - After the repair stage, func setup (TNS), fast hold
     - -0.101 (-0.148), -0.043 ns
     - -0.061 (-0.061), -0.040 ns
   * - Cells, area after the repair stage
     - 49,679, 971,172 um2
     - 49,231, 961,781 um2

The clock-lead figures are placement estimates from the clock tree stage.
The fastest SRAM clock pin at the fast corner leads by 0.445 ns, 5 ps short of
the 0.45 ns that the plan asks for. Scan shift passed on P20's stitched
database (8 passed, 0 failed, ``scripts/scan_shift.sh``).

R9: detailed route
------------------

R9 ran the detailed-route stage on R8's database (fourteen threads, twelve
iterations, stored access points removed). It converged much further than
R7 on the old floorplan and wrote its database, so the access-point fix
holds on the whole design::

    R7: 59375 24661 22877 3728 2452 2197 2123 2056 2008 1953 1793 1597 1446 1352 (stopped)
    R9: 56369 23642 21353 2478  947  739  638  594  527  499  361  325  283

It took 52 minutes. Of the 283 markers left, 239 are Metal5 and Metal4
shorts, and 135 involve VDD or VSS (signal wires against the Metal5 straps
and the macros' Metal4 supply pins). They are spread over the four
connection-bank channels, about 80 in each column's middle two rows, and no
longer gather at one channel. Since markers remained, the stage inserted no
antenna diodes, and check_antennas finds 787 nets (882 pins) over the
limit. The finish stage then wrote the fill, the final netlist and the GDS.

F1: full sign-off on R9
-----------------------

``signoff run signoff/nunatak_fw.toml -j 10 --record`` on R9's final
database (commit 2f3e9dd, written to ``runs/signoff.csv``) ended in::

    SIGNOFF FAIL nunatak_fw (not signed off): 22 passed; failed: routing, antenna, drc, lvs, slack, clocks, electrical

Passed: design, size, bench, structure, placement, grid, macros, coverage,
equiv, crossings, parasitics, corners, exceptions, constrained, sdc,
gatesim (all runs on the final netlist), power (67.07 mW on the traffic
workload), mutants, rtl, ir (0.28% against 1.6%), goals and faults. The
lock was not compared, since the run stood outside the project's usual
folder. Each failure stands in ``signoff/pending``.

The setup miss (-2.255 ns, 1,428 endpoints) comes from wire capacitance.
On the worst nets the extracted wire capacitance is 1.6 to 2.7 times the
global-route estimate (``g_conn[2].u_bank.u_sram_hi.write_data[18]``
0.117 pF estimated, 0.317 pF extracted). A least-squares fit of the slow
extraction over 22,794 nets longer than 50 um gives 0.191, 0.221, 0.231 and
0.207 fF/um on Metal2 to Metal5, against the platform's 0.169, 0.183, 0.166
and 0.086. The next flow run uses the fitted values. Of the deck's 3,191
markers, 3,181 are TopVia1 width and Metal5 space along the TopMetal1
straps of the supply grid, a grid fault that the earlier checks did not
show. The IR drop was measured on the traffic workload only; the BIST
workload was not run.

The routed picture of that time (``runs/routed.png`` at commit 0dae9f5)
showed R9's final layout, with the Metal5 wires of the key pins across the
west column. The picture in ``runs/`` is now that of A1.

P21 to R10: fitted wire capacitance
-----------------------------------

P21 to R10 ran the whole flow from the floorplan on eight threads with the
fitted wire capacitance of F1 (commit 507e674). The
repair now sees the long buses as the extraction does, and it needs more
cells to meet them.

.. list-table::
   :header-rows: 1

   * - Figure
     - P20 to R8 (platform values)
     - P21 to R10 (fitted values)
   * - Placed cells, area
     - 45,442, 826,007 um2
     - 46,942, 851,821 um2 (60.1%)
   * - Clock tree, func setup after repair
     - +0.001 ns
     - -0.354 ns (TNS -30.5)
   * - Global route, func setup at the start of its stage
     - -1.546 ns
     - -2.885 ns (TNS -1,612)
   * - After the repair stage, func setup (TNS), fast hold
     - -0.061 (-0.061), -0.040 ns
     - -0.308 (-6.948), +0.050 ns
   * - Global route overflow
     - 0
     - 6
   * - Cells, area after the repair stage
     - 49,231, 961,781 um2
     - 52,085, 1,029,246 um2

R8's -0.061 ns became -2.255 ns at sign-off, so R10's -0.308 ns with the
fitted values is the closer estimate. Placement passed the floorplan and
scan check (933 to 934 flops, one lockup latch) and the early sign-off
checks (sdc, constrained, exceptions). The chain report comes from P21's
stitched database. R10's detailed route did not finish (71,431 markers
after its first iteration when it stopped); R11 routed the same database
again (``eco_first.rst``).
