B3: clean make signoff with ABC's speed script
==============================================

B3 is ``make signoff`` from a fresh clone of commit fe3f75c with
``build/`` linked to an empty folder, at fourteen threads on this machine
(15 cores, 47 GB). fe3f75c holds the mended RTL of 05840fd (B2) and
synthesizes with ABC's speed script (``ABC_AREA = 0``), after P24 to P26
had found that the area script folds the meter's carries into ripples.
No commit was pulled into the clone. The work's stop interrupted the
global route repair stage; ``make signoff`` in the same clone then went on
from the content stamps, which redid that stage alone. Probes C7 and C8,
a CI clone and, from 12:41, clean run B4 shared the machine with it.

Stage times
-----------

Each time runs from the end of one stage's database to the end of the
next.

================================  ========  ========
Stage                             B3        B2
================================  ========  ========
synthesis                         0:55      0:45
floorplan, scan, power grid       0:11      0:16
global placement                  7:15      7:05
detailed placement                2:04      9:22
scan stitching                    1:44      2:55
clock tree                        4:27      12:23
global route                      48:22     60:41
global route repair (rerun)       8:55      11:54
detailed route                    28:52     34:03
antenna diodes                    38:22     53:55
ECO, one round                    33:56     64:54
================================  ========  ========

The global route took 30 extra congestion iterations and ended with 103
overflows, 100 of them on Metal4, between y 1,116 and 1,260 um west of
x 835 um (B2: 2)::

    Metal4          568328        174143           30.64%             0 /  2 / 100
    Total          2913165       1131082           38.83%             0 /  4 / 103

Timing through the stages
-------------------------

Setup at the slow corner in the functional mode, as each stage's log
prints it (placement and global route on estimates, later stages on the
flow's extraction):

=======================================  ===========  ==========
Point                                    WNS (ns)     TNS (ns)
=======================================  ===========  ==========
clock tree, after repair                 -0.067       -0.1
global route, before repair              -3.447       -460.1
global route, after repair               -1.189       -4.0
global route stage, end                  -2.102       -231.9
global route repair, end                 -1.161       -86.9
detailed route (antenna stage, before)   +0.186       0
antenna stage, end                       +0.102       0
ECO round 1, kept                        +0.099       0
=======================================  ===========  ==========

Hold at the fast corner went from +0.050 ns after the clock tree to
-1.357 ns on the global routes. Runs C7 and C8
(``clock_tree_channel_taps.rst``) trace both the overflow and the hold to
the register tree, one branch of which stepped between three channels of
the west column six times; the global route stage's hold repair met the
misses with buffers (+0.007 ns at fast after its repair stage). The
estimates on the global routes were far from the extraction: the same
database read -1.161 ns before detailed routing and +0.186 ns after it.

The ECO stage needed one round: setup stood met, and its electrical
repair cleared the 140 slew and 7 capacitance misses.

Router markers
--------------

Detailed routing stops after twelve iterations in every stage before the
closing ECO. Its markers, and how the diode passes raised them:

=====================================  =======
Point                                  Markers
=====================================  =======
detailed route                         487
antenna stage, round 1                 305
antenna stage, round 2                 550
ECO round 1, detailed route            184
ECO round 1, after diode pass 1        361
ECO round 1, after diode pass 2        532
ECO round 1, after diode pass 3        700
=====================================  =======

B2 had 157 after detailed routing and 40 at the end of its ECO stage.
Of the 700 at the end of B3's ECO stage, 691 are shorts and 616 lie in
the box given below. Of
the 550 markers after the antenna stage, 542 are shorts, 325 on Metal5
and 213 on Metal4, and 460 of them lie between x 300 and 800 um and
y 1,100 and 1,300 um, over and between the two macros of connection
bank 2 in the west column, where the global route had overflowed; 217
involve a supply net.

The closing ECO took the ECO's result (+0.099 ns, 700 markers), sized
five drivers, buffered two, moved two clock pins to nearer leaf buffers
and routed the 63 nets of the markers anew with the router's full
schedule of 64 iterations. After 32 iterations the whole design stood at
141 markers, each iteration taking up to five minutes, with three diode
passes of 64 iterations each still to come.

Stopped
-------

B3 was stopped there, at 13:47.
With 141 markers falling by a few an iteration it could not have reached
a routed database clean enough for sign-off within the working time,
and clean run B4 (commit 54d7bbd, the same flow with each channel's
registers on a tap of their own) had by then reached detailed routing
with its global route repair met (+0.054 ns, hold +0.053 ns at fast;
54 overflows). B3 has no lead stage, views or sign-off.
