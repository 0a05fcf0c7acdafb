C6: clock trees on the split-column floorplan
=============================================

C6 built the trees on P19's stitched database (7,467 scan flops in eight
chains of 933 and 934, one lockup latch) with the make flow's clock-tree
stage. The SRAM branch now runs from the clock pin on the west edge through
the channel of connection bank 0 to the middle of the logic field, splits
twice to the four channel rows, and runs along each channel to a tile
buffer and one buffer per macro (50 buffers).

The register tree became faster than the branch on this floorplan, so the
branch led by only 0.935 ns. One delay buffer at the root of the register
tree brought the lead into the window::

    SRAM clock lead at the slow corner: 0.935 ns before delay
    SRAM clock lead at the slow corner: 1.151 ns with 1 delay buffers
    reg_clk arrives 2.121 ns before clk at the slow corner
    reg_clk arrives 0.052 ns before clk with 8 delay cells

After timing repair, with placement estimates::

    After repair, func constraints: setup -0.727 ns (TNS -2.594), hold -0.009 ns at slow, -0.230 ns at fast
    After repair, shift constraints: setup 2.574 ns (TNS 0.000), hold 0.153 ns at slow, 0.050 ns at fast
    Clock tree: 49105 cells, 960006 um2 of standard cells

The func hold figures are read before hold repair, which runs with scan
enable free and then with the shift constraints.

Our own scripts on ``4_1_cts.odb``::

    scripts/sram_clock_offset.py
    slow: lead 1.128 to 1.148 ns (mean 1.135), against the earliest register 0.975 ns
    fast: lead 0.478 to 0.499 ns (mean 0.488), against the earliest register 0.402 ns
    pass  sram_clock_offset

    scripts/hold_buffers.py
    hold buffers 240, 3919 um2 of 960006 um2 of standard cells
    pass  hold_buffer_area_pct 0.41 (limit 10)

The leads meet the Specification's window against the mean launching
register at both corners. Against the earliest register the fast lead is
0.402 ns, under the 0.45 ns that the mean must keep, so the sign-off hold
check at the fast corner remains the judge of the SRAM inputs.

Not checked here: timing with extracted parasitics, and skew and insertion
delay per clock, which the global-route record and sign-off give.
