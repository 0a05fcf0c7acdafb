R1: the first global route
==========================

R1 routed C4's clock-tree database globally on Metal2 to Metal5, with
antenna repair. It finished with congestion, so detailed routing was not
started::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          466408        210384           45.11%             1 /  2 / 1514
    Metal3          657509        367448           55.88%             6 /  2 / 852
    Metal4          582855        202660           34.77%             2 /  6 / 28086
    Metal5         1212682        433870           35.78%             6 /  2 / 1373
    Total          2919454       1214362           41.60%            15 / 12 / 31825
    [INFO GRT-0018] Total wirelength: 10152100 um
    [INFO ANT-0002] Found 512 net violations.
    [INFO ANT-0001] Found 595 pin violations.

Nine tenths of the overflow is on Metal4, the vertical layer that the
macros block together with Metal1 to Metal3. In the macro field every
north-south wire must use the 19.2 um gap between the two SRAM columns or
leave the field through a channel to the west. We read this from the layer
totals and the floorplan. The congestion map was not examined, so the
share of each net group (the SRAM clock branch, the BIST broadcast, the
init sweep, tracker write data, scan chains that jump between channel rows)
is not known.

Timing after global route, with estimated wire parasitics (slow corner for
setup)::

    Global route, func constraints: setup -0.889 ns (TNS -21.283), hold 0.091 ns at slow, -0.286 ns at fast
    Global route, shift constraints: setup 3.288 ns (TNS 0.000), hold 0.117 ns at slow, 0.049 ns at fast

R1 ran on P12's RTL, before the meter change of P13 that takes the burst
check out of the level gates' enables, where C4's worst paths lay.

For the next run:

* widen the gap between the SRAM columns, which the specification reserves
  for north-south wiring, and recompute the outline,
* keep scan chains from jumping between channel rows inside the macro
  field,
* look at the congestion map before changing layer adjustments.

Not done: detailed routing, fill, GDS, the final netlist and the sign-off
run on a routed database.
