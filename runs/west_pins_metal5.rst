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
