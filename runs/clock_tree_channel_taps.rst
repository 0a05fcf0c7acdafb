C7 and C8: register trees that cross the tile columns
=====================================================

Clean run B3 (commit fe3f75c) met setup after the clock tree (-0.067 ns,
TNS -0.1 ns on placement estimates), but its global route ended with 103
overflows, 100 of them on Metal4 between y 1,116 and 1,260 um west of
x 835 um, and the stage's first timing on the global routes read -3.447 ns
of setup and -1.357 ns of hold at the fast corner, after the clock tree
stage had repaired hold to +0.050 ns on estimates.

Diagnosis
---------

A session that routed B3's clock-tree database again, with the global
route stage's set-up, showed where the time went. The worst
hold path runs between two neighbouring registers of connection bank 0's
read data in one channel, clocked 2.1 ns apart at the fast corner::

    clkbuf_3_2_0_clk_regs/X   0.306 pF  ...   1.008
    clkbuf_3_2_1_clk_regs/X   0.277 pF  0.400 1.408
    clkbuf_3_2_2_clk_regs/X   0.242 pF  0.345 1.753
    clkbuf_4_4_0_clk_regs/X   0.263 pF  0.338 2.091
    clkbuf_4_4_1_clk_regs/X   0.320 pF  0.365 2.456
    clkbuf_5_9_0_clk_regs/X   0.292 pF  0.544 2.999
    ...
    g_conn[0].u_bank.read_entry[48]$_DFF_P_/CLK             3.539
                                    -1.357   slack (VIOLATED)

Each of these tree nets carries about 0.3 pF, some 1.3 mm of wire, for
one or two loads. Their
buffers stand in different channels of the west column::

    clkbuf_3_2_1_clk_regs at 512 1164    (channel of connection bank 2)
    clkbuf_3_2_2_clk_regs at 399  741    (channel of connection bank 0)
    clkbuf_4_4_0_clk_regs at 437 1157    (connection bank 2)
    clkbuf_4_4_1_clk_regs at 588  741    (connection bank 0)
    clkbuf_5_9_0_clk_regs at 550 1168    (connection bank 2)
    clkbuf_6_21_0_clk_regs at 379 741    drives leaves at y 1,637 to 1,686
                                         (rule bank 2)

The macros block Metal2 and Metal4 over their whole area (the global
route adds the Metal4 blockage, since the macro's own obstruction would
close Metal5 as well), and Metal3 and Metal5 run east and west, so no wire
crosses a tile column north or south. Each step of this branch is routed
out of its channel to the column's end and back, about 1 mm a step. The
tree builder clusters sinks by distance alone and cannot see that. The
same branch fed rule bank 2's read registers (slow-corner clock arrival
7.36 ns against about 3.5 ns elsewhere), which gave the setup path of
-3.447 ns from them into the register read mux, and hold misses of up
to -1.77 ns (scan enable free) on the late registers' scan and read
inputs, which the global route stage and its repair stage buffered to
+0.007 ns at the fast corner. The detours
also load the channel mouths at x 813 to 835 um where the overflow is.

The channels' read registers are 128 per bank, all in the channel between
the bank's two macros.

C7 and C8
---------

Both ran the clock tree stage of commit fe3f75c on B3's stitched database
(one thread each), without the stage's timing repair, then the global
route stage's routing set-up and ``global_route``, and report the clock
arrival at the register clock pins of each channel and of the field, and
timing in the functional mode without repair.

- C7: the stage as committed.
- C8: before the tree builder runs, each channel's register clock pins
  are moved from the core clock to a ``sg13g2_buf_16`` tap placed 20 um
  inside the channel at its field end, whose input stays on the core
  clock. The tree builder takes the eight taps as sinks of the core tree
  beside the clock gates and builds a tree below each tap (CTS-0010,
  128 sinks each).

Clock arrival at the slow corner on the global routes, mean and range of
each group of register clock pins:

=========================  ===========================  ===========================
Group                      C7 (ns)                      C8 (ns)
=========================  ===========================  ===========================
field, 6,536 pins          3.189 (1.809 to 4.084)       3.266 (1.846 to 3.489)
west channel 0             3.085 (2.923 to 3.123)       3.196 (3.185 to 3.210)
west channel 1             5.212 (3.294 to 6.049)       3.141 (3.131 to 3.155)
west channel 2             4.099 (3.112 to 5.361)       3.130 (3.124 to 3.137)
west channel 3             5.356 (3.331 to 6.484)       3.129 (3.120 to 3.138)
east channel 0             3.249 (3.025 to 3.370)       3.154 (3.146 to 3.163)
east channel 1             4.234 (3.969 to 4.491)       3.155 (3.147 to 3.164)
east channel 2             3.991 (3.844 to 4.047)       3.250 (3.243 to 3.257)
east channel 3             4.481 (4.072 to 4.803)       3.160 (3.155 to 3.167)
=========================  ===========================  ===========================

On placement estimates the two trees differed less (C7's west channel 3:
4.363 ns mean, 3.527 to 4.843; C8's channels 3.422 to 3.525 ns with the
field at 3.496 ns), so the tree stage's own figures did not show the
problem.

=====================================  ==================  ==================
Figure, global routes, no repair       C7                  C8
=====================================  ==================  ==================
overflow (total, all layers)           94                  54
setup, func, slow                      -3.887 (TNS -1110)  -3.091 (TNS -399)
hold, func, slow / fast                -1.841 / -1.583     -0.175 / -0.136
=====================================  ==================  ==================

C8's worst setup endpoints are the data inputs of rule bank 1's macros
(long wires into the macro pins, which the global route's repair buffers),
and its worst hold ones the meter's scan inputs (-0.040 ns). B3's own
global route, which came after the clock tree stage's repair, read 103
overflows, -3.447 ns and -1.357 ns.

B3's flow's extraction after detailed routing read +0.186 ns of setup
(TNS 0) and +0.008 ns of hold at fast, after the global route stage's
repair had buffered the detours, so B3 goes on with the committed tree.
The taps are not in the flow: B3 is the sign-off run of record, and the
committed flow must rebuild its database. They are an open item for the
next layout run.
