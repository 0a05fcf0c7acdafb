G2: Metal5 straps centred on rails of their own net
===================================================

Full sign-off F1 on R9's GDS counted 3,191 deck markers, 3,181 of them from
the supply grid::

    TV1.a  2,471   TopVia1 cut not 0.42 x 0.42 um
    M5.b     717   Metal5 space

Cause
-----

The markers were read back at their coordinates in R9's power grid database
(2_3_power_grid.odb, every special wire within 2 um of the marker):

- TV1.a at (2853.71, 1809.99) to (2854.13, 1811.25), a "cut" 1.26 um tall:
  a VSS Metal5 strap (1808.52 to 1812.72) lies over a VSS rail (1810.40 to
  1810.84) where both cross a VSS TopMetal1 strap. The core grid's stacked
  via from the rail to TopMetal1 (``via5_6_5750_440_1_6``, cuts at y 1809.99
  to 1811.25 after enclosure) and the Metal5 grid's TopVia1 array over the
  strap crossing (``via5_6_5750_4200_4_6_840_840``) overlap, half a cut pitch
  apart, and their cuts merge.
- M5.b at y 19.21 / 19.32 along x 1439.4 to 1450.8: the Metal5 pad of a VSS
  rail's stack (18.59 to 19.21) stands 0.11 um from a VDD Metal5 strap
  (19.32 to 23.52).

Both come from the strap pitch. The rails stand 3.78 um apart and alternate
VDD and VSS; a Metal5 pitch of 50.4 um is 13.33 rails, so the straps drift
across the rails, and each strap either covers a rail of its own net (merged
TopVia1 cuts) or ends just short of one of the other net (Metal5 space).

Fix
---

The Metal5 pitch is 14 rails (52.92 um), and the VDD strap is centred on a
VDD rail, so the VSS strap half a pitch on, seven rails later, is centred on
a VSS rail. The neighbouring rails' via pads then stay 1.37 um clear of each
strap. Under each strap, the rail's own stack keeps its Via1 to Via4 cuts and
loses its TopVia1 cuts: the strap's TopVia1 array joins it to TopMetal1. The
power grid stage stops if any Metal5 strap is not centred on a rail of its
own net.

Run
---

Stage log of P22 (power grid stage only, on the stitched floorplan of the
current flow)::

    TopMetal1 straps 11.50 um at 115.07 um, Metal5 straps 4.20 um at 52.92 um
    VDD: 36 Metal5 straps on VDD rails, TopVia1 of 516 rail stacks under them removed
    VSS: 36 Metal5 straps on VSS rails, TopVia1 of 556 rail stacks under them removed

The kit's deck, tables topvia1 and metaln only, on a GDS streamed from each
power grid database (``run_drc.py --table=topvia1 --table=metaln --no_feol
--no_density``, 36 to 45 s each). This is a probe at the grid stage, not a
sign-off figure:

==============================  =================  ==================
Figure                          R9's grid           P22's grid
==============================  =================  ==================
Metal5 strap pitch              50.4 um             52.92 um
Metal5 per rail                 8.3%                7.9% (plan: 7% at least)
Deck, topvia1 and metaln        TV1.a, M5.b         no marker
==============================  =================  ==================

The supply taps did not move (same TopMetal1 straps).

The stage's own check was seen to fail once: with the strap offset one row
higher (each VDD strap on a VSS rail), the stage stopped::

    Error: power_grid_bad.tcl, 136 VDD: 36 Metal5 straps, not centred on a VDD rail at y = 1666.980 1190.700 ...

P22: the whole flow with the new grid
-------------------------------------

P22 ran from the floorplan with the new grid (placement to the global-route
repair on 4 threads, detailed route on 6; other runs shared the machine).
Against P21 to R10, which differ only in the grid:

.. list-table::
   :header-rows: 1

   * - Figure
     - P21 to R10
     - P22
   * - Placed cells, area, utilization
     - 46,942, 851,821 um2, 60.1%
     - 47,633, 863,103 um2, 60.4%
   * - After the clock tree
     - 
     - 51,169 cells; SRAM lead at slow 1.147 ns with one delay buffer
   * - Global route overflow
     - 6
     - 0
   * - After the repair stage, func setup (TNS), fast hold
     - -0.308 (-6.948), +0.050 ns
     - -0.536 (-95.4), +0.050 ns
   * - Cells, area after the repair stage
     - 52,085, 1,029,246 um2
     - 52,127, 1,021,353 um2
   * - Detailed route (R11, R12), markers after each of 13 iterations
     - 51,520 33,204 31,382 5,755 2,576 1,483 1,154 837 738 696 533 481 416
     - 33,904 20,316 18,486 1,961 719 518 431 407 377 330 214 166 126
   * - Antenna nets after the detailed route
     - 798
     - 777

R12 is P22's detailed route (6 threads, 1 h 23 min)::

    Removing 9637 stored pin access points
    Detailed route: 126 markers
    [INFO ANT-0002] Found 777 net violations.

Of its 126 markers, 78 are Metal5 shorts between signal nets and 45 are
shorts against VDD or VSS on Metal2 to Metal4, around the channel mouths of
the east column (x 2000 to 2600). R11 had 416, with Metal4 shorts against the
macros' supply pins at the bank channels of both columns. The grid is the
only change between the two runs; global routing went from 6 to 0 overflow
with it, which is the likelier cause of the drop than the grid's vias
themselves, but this was not separated by a run.

The floorplan and scan check passed on P22's stitched database (chains of
933 to 934 flops), and so did the early sign-off (sdc, constrained,
exceptions). R11 and its ECO still carry the old grid.
