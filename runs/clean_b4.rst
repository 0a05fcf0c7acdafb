B4: clean make signoff with a register tree for each channel
============================================================

B4 is ``make signoff`` from a fresh clone of commit 54d7bbd with
``build/`` linked to an empty folder, at fourteen threads on this machine
(15 cores, 47 GB). 54d7bbd differs from B3's commit fe3f75c in the clock
tree stage alone: each channel's registers hang on a tap buffer at the
channel's field end, with the tree built below each tap (runs C7 and C8,
``clock_tree_channel_taps.rst``). No commit was pulled into the clone.
B3 ran beside it until 13:47, then a CI clone and the router probes D1 to
D4 below (four threads each, one at a time).

This record gives B4 as far as its closing ECO under 54d7bbd and its
restart from the antenna stage under e400320 (last section). The lead
stage, views and sign-off were still to come when it was written.

Stage times
-----------

================================  ========  ========
Stage                             B4        B3
================================  ========  ========
synthesis                         0:59      0:55
floorplan, scan, power grid       0:14      0:11
global placement                  7:19      7:15
detailed placement                2:28      2:04
scan stitching                    2:10      1:44
clock tree                        5:34      4:27
global route                      23:24     48:22
global route repair               2:42      8:55
detailed route                    30:20     28:52
antenna diodes                    33:19     38:22
ECO, one round                    32:24     33:56
================================  ========  ========

Placement is B3's: the stages before the clock tree have the same inputs
and thread count, and both placed 41,499 cells. The global route ended
with 54 overflows (B3: 103), 86 of the 91 congestion reports vertical, in
the channel of connection bank 2 in the west column (x 100 to 800 um,
y 1,100 to 1,250 um)::

    Total          2913165       1115446           38.29%             1 /  2 / 54

Timing through the stages
-------------------------

Setup at the slow corner in the functional mode, as each stage's log
prints it:

=======================================  ===========  ===========
Point                                    B4 (ns)      B3 (ns)
=======================================  ===========  ===========
clock tree, after repair                 -0.035       -0.067
global route, before repair              -2.185       -3.447
global route, after repair               -0.079       -1.189
global route stage, end                  -1.934       -2.102
global route repair, end                 +0.054       -1.161
detailed route (antenna stage, before)   +0.033       +0.186
antenna stage, end                       -0.038       +0.102
ECO round 1, kept                        +0.160       +0.099
=======================================  ===========  ===========

TNS was 0 from the global route repair on, apart from -0.074 ns at the end
of the antenna stage. Hold at the fast corner read +0.005 ns on the global
routes before any repair there (B3: -1.357 ns), +0.053 ns after the repair
stage and +0.012 ns after the ECO. The ECO stage needed one round and left
no slew or capacitance miss and no net over the antenna ratio (49,009
cells, 1,013,511 um2 of standard cells).

Router markers
--------------

=====================================  =======  =======
Point                                  B4       B3
=====================================  =======  =======
detailed route                         308      487
antenna stage, round 1                 151      305
antenna stage, round 2                 278      550
ECO round 1, detailed route            101      184
ECO round 1, after diode pass 1        202      361
ECO round 1, after diode pass 2        298      532
ECO round 1, after diode pass 3        389      700
=====================================  =======  =======

B4's 308 markers after detailed routing are 295 shorts and 13 spacing
markers, 209 on Metal5 and 82 on Metal4; 201 lie west of x 835 um between
y 1,100 and 1,300 um, in and over the channel of connection bank 2 in the
west column. Of the 278 after the antenna stage, 181 lie there, and 160
involve a supply net, 156 of them on Metal4; in those read, a signal wire
on Metal4 runs a few microns over a macro's edge against the SRAM's own
Metal4 supply stripe.

Each diode pass of the ECO adds about a hundred markers, even the third,
which added one diode for one net. Probes D1 to D4 ran the router on B4's
antenna-stage database with the ECO's routing settings (twelve
iterations, four threads):

- D1: the router alone, nothing changed: 127 markers after its first
  iteration, 122 after the twelfth.
- D2: one diode pass as the ECO runs it (``repair_antennas`` with one
  iteration, 12 diodes for 11 nets, no other cell moved, the 11 nets'
  wires removed), then the router: 509 after its first iteration, 122
  after the twelfth.
- D3: the router (122 markers), then the same diode pass and the router
  again in the same session. The diode pass now removed the wires of 35
  nets for its 12 diodes, and the second route ended at 240 markers
  (791 after its first iteration).

- D4: D2 through the flow's new diode pass (``diode_passes`` in the ECO
  steps, running ``diode_pass.tcl`` in a session of its own), one pass
  with the ECO's margin: 12 diodes, 122 markers, 2 nets still over the
  ratio, all written beside the database as the stages read them.

A diode pass routed in a session of its own ends where the router alone
does, while one routed after an earlier route in the same session ends
with about twice the markers. The stages route several times in one
session, and each of their later routes adds markers in this way.

The closing ECO took the ECO's result (+0.160 ns, 389 markers) and routed
the 55 nets of its markers anew with the router's full schedule: 7 markers
after 64 iterations. Its first diode pass (6 nets over the ratio), routed
in the same session, started again at 739 markers and stood at 15 after
eleven of its 64 iterations.

Restarted from the antenna stage
--------------------------------

B4 was stopped there at 16:13, with two more diode passes and the lead
stage, each routed in one session with the rest, still ahead, and the
clone was brought to commit e400320, whose antenna, ECO, closing ECO and
lead stages route each diode pass in a session of its own. ``make
signoff`` then redid the antenna stage and goes on from there. The stages
before it have the same inputs at 54d7bbd and e400320, so B4 stands for a
clean run of e400320 as long as the flow repeats exactly at fourteen
threads, as B1 to B3 did. The figures above from the antenna stage on are
those of the first pass, under 54d7bbd.

The redone stages read the same input figures as the first pass (setup
+0.033 ns before the antenna stage, 798 nets over the ratio, 1,688 diodes
and 151 markers after its first round), and from there:

=======================================  =============  =============
Point                                    54d7bbd        e400320
=======================================  =============  =============
antenna stage, round 2                   278 markers    130 markers
antenna stage, end, setup                -0.038 ns      -0.056 ns
ECO round 1, detailed route              101 markers    95 markers
ECO round 1, after diode pass 1          202 markers    45 markers
ECO round 1, after diode pass 2          298 markers    45 markers
ECO round 1, after diode pass 3          389 markers    (not needed)
ECO stage, end, setup                    +0.160 ns      +0.142 ns
=======================================  =============  =============

Under e400320 the ECO stage kept its one round with TNS 0, hold
+0.011 ns at fast, no slew or capacitance miss, no net over the antenna
ratio and 45 markers (49,021 cells, 1,013,602 um2 of standard cells).

Its closing ECO routed the 45 markers' nets anew with the full schedule.
The router's count fell to 28 by its 16th iteration and then stayed
between 11 and 69 (11 from the 43rd to the 53rd, 13 at the 58th), with the
remaining shorts where a net crosses a Metal5 supply strap just inside an
SRAM's edge: on Metal5 across the strap, or on Metal4 over the macro's
own supply stripes (connection banks 0 and 2, rule bank 0). The run was
stopped there at its 59th iteration, when the session ended.

B4 is not continued. Its RTL lacks commit 7c805c0, which has the core
reset clear the TAP's done synchronizer, so a layout of it cannot be
signed off for the current RTL. Clean run B5 lays out that RTL with the
same flow (``clean_b5.rst``).

Channel mouth
-------------

On B4's ECO database, the horizontal wires that cross the line x = 820 um,
a few microns west of the west column's east edge, were counted by band
from the DEF:

====================================  ========  ========  ============
Band (y, um)                          Metal3    Metal5    over SRAMs
====================================  ========  ========  ============
rule bank 0, 204 to 287               130       124
connection bank 0, 677 to 760         143       133       16
connection bank 2, 1,149 to 1,232     152       136       53
rule bank 2, 1,622 to 1,705           136       126
====================================  ========  ========  ============

The wires over the SRAMs are on Metal5, within 30 um of the channel.
An 83 um channel holds 198 tracks on each of Metal3 and Metal5 at
0.42 um, and its three Metal5 supply straps (4.20 um) take about 33 of
the Metal5 ones. Connection bank 2's mouth therefore carries about 288
wires on some 363 tracks, and 53 more pass over its SRAMs' edges. Over an
SRAM, a net can change rows only on Metal4, which the macro's obstruction
and supply stripes fill, so a net on a Metal5 row beyond the first strap
inside the edge can reach the channel only by crossing that strap. This
is where the closing ECO's last shorts stood.
