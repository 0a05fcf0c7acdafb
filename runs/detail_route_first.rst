R3 to R5: the first detailed routes
===================================

R3 ran the detailed-route stage on R2's repaired database (eight threads,
up to 64 iterations). The first iterations converged and then stalled::

    [INFO DRT-0199]   Number of violations = 59663.
    [INFO DRT-0199]   Number of violations = 24706.
    [INFO DRT-0199]   Number of violations = 22689.
    [INFO DRT-0199]   Number of violations = 3783.
    [INFO DRT-0199]   Number of violations = 2334.
    [INFO DRT-0199]   Number of violations = 2121.
    [INFO DRT-0199]   Number of violations = 2038.
    [INFO DRT-0199]   Number of violations = 1984.
    [INFO DRT-0199]   Number of violations = 1949.
    [INFO DRT-0199]   Number of violations = 1889.

At about 50 fewer markers for each iteration of three to four minutes, it
would not have ended before its 64th iteration, so it was stopped after the
tenth. The report of the fifth iteration holds 1,992 shorts and 129 spacing
markers. 1,435 of the shorts are on Metal5 and 403 on Metal4, and 1,498 of
all markers lie in the west column between y = 600 and 800 um, around the
channel of connection bank 0. Binned by 20 um, they sit in two bands over the
macros just outside that channel, at y = 660 to 680 um (below it) and 760 to
780 um (above it), along its whole length. Their nets are channel wiring
(``conn_entry_bank``, write data), key inputs from the west pins
(``key_data``) and branches of the register clock tree. The Metal5 supply
straps lie at y = 665.28 and 766.08 um, in those bands. The global route had
no overflow there, so its capacity on Metal5 over the macro edges is larger
than the detailed router finds.

R4: to the fifteenth iteration
------------------------------

R4 ran the same stage on the same database with the last iteration set to
15 (``DETAILED_ROUTE_END_ITERATION``, seven threads), so that the rest of
the flow and the full sign-off run could judge a routed database however
many markers remained. Its first ten iterations repeated R3's counts
exactly, and the last five went on down::

    59663 24706 22689 3783 2334 2121 2038 1984 1949 1889 1692 1584 1453 1379 1279 1252

Of the last 1,252 markers, 984 are Metal5 shorts and 213 Metal4 shorts,
and 1,072 lie in the same bands around the channel of connection bank 0.
After ``Complete detail routing`` (2 h 34 min) the router stopped with an
error before the stage wrote its database::

    [ERROR DRT-0300] Preferred access point is not found
    Error: detail_route.tcl, 21 DRT-0300

The routed result was lost. The stage now catches such an error, writes the
database as ``5_2_route_unfinished.odb`` for inspection and still fails.
The cause of DRT-0300 was not found.

R5: to the third iteration
--------------------------

R5 repeated the stage with the last iteration set to 3 on fourteen threads,
to reach a routed database sooner. Its counts matched R3's (59663, 24706,
22689, 3783) and it reached ``Complete detail routing`` after 31 minutes.
It then aborted in Tcl, at 5.3 GB of 47 GB, before the database was
written, and the catch around the router never got control::

    Error: out of memory.Signal 6 received

Neither R4 nor R5 left the maze log that the stage asked for with
``-output_maze``, and both failed at the point where it would be written.
The stage no longer asks for it. R6 then repeated R5 without the maze log:
the same counts, ``Complete detail routing`` after about 45 minutes, and the
same abort. So the maze log was not the cause, and the cause is not known.

R7: stored access points removed
--------------------------------

The global route stage runs ``pin_access`` before routing, with the SRAMs
typed as plain cells, and its repair then moves and adds cells. Those access
points stay in the database. We thinned R2's database to one signal net in
200 and ran the router to its first iteration on eight threads: it ended in
the same DRT-0300 after five minutes. With the 9,350 stored points destroyed
first, the same run wrote its database. The stage now removes them before
routing (9,630 on R2's database).

R7 ran the stage so changed on R2's database, on fourteen threads. Its
counts differ from R3's from the first iteration on, since the router now
finds every access point itself::

    59375 24661 22877 3728 2452 2197 2123 2056 2008 1953 1793 1597 1446 1352

The stage's limit of twelve iterations did not hold, because the platform
exports its own default of 64 for the variable that the stage read, so R7
was stopped in its fifteenth iteration and wrote no database. Whether the
full run now writes its result was therefore not seen on this database. The
stage now keeps its own limit. In its report after the tenth iteration,
1,421 of the 1,793 markers lie in the west column between y = 600 and
800 um, where R4's did, so routing went on from the changed floorplan of R8
(``west_pins_metal5.rst``).
