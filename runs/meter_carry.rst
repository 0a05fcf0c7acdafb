P24 to P26: the meter's burst-check carry at placement
======================================================

Run B2's worst setup path after detailed routing (-0.769 ns) ran from a
meter level register through the charge select, the burst check and
``exceeded`` into the verdict FIFO's action bit, and the meter level
registers followed at -0.56 to -0.62 ns. The mapped path showed the select,
an xnor2 and then a serial chain of nand2 gates before ``exceeded``. Three
placement runs of commit 0c17188 (the RTL and flow of 05840fd) looked for the cause and judged two fixes. Each ran ``make
flow-place`` and ``make flow-timing`` in a copy of the tree with its own
build folder at three threads, so they compare with each other, not with
B2's fourteen-thread placement.

Cause
-----

After Yosys's techmap with the platform's Kogge-Stone carry map, the carry
into bit 21 of the burst check is a tree four AND-OR levels deep. ABC then
rebuilds it as a ripple: in the synthesized netlist each nand2 of the chain
adds one bit to the carry (bits 0 to 7, 0 to 8, and so on to 0 to 19), about
fifteen nand2 gates from the xnor2 to the carry. The flow runs ABC with
``ABC_AREA = 1``, whose script (``strash; dch; map -B 0.9; ...``) is read
from a file without the delay placeholder, so the period that the flow
passes (``-D 8510``) never reaches ``map``. ABC then judges delay at the
typical corner with a wire-load model, sees no critical path in the meter
cone, and recovers area by folding the tree into a ripple. The charged
level's 21-bit add, into the level registers, ripples the same way. Writing
the carry as a plain generate-loop tree in the RTL gave the same ripple (33
levels from a meter register to the action bit, against 32 for the
current RTL).

Runs
----

P24 is the current RTL. P25 writes both carries as trees of nets marked
``(* keep *)``: a 32-leaf tree of five levels for the burst check and a
Sklansky prefix for the charged level, with ports and every register name
unchanged. Yosys's ``equiv_make``, ``equiv_simple -seq 1`` and
``equiv_induct`` proved it equal to the current module at ``METERS`` = 42
(7,325 of 7,325 cells) and 16 (2,931 of 2,931), and two planted faults in
the new module failed the proof. The bench passed 11 of 11 on it, and the
sign-off command's bench, coverage and mutant checks passed. P26 keeps the
current RTL and sets ``ABC_AREA = 0``, ABC's speed script.

=====================================  ==================  ==================  ==================
Figure (placed, slow corner)           P24 current         P25 kept trees      P26 ABC speed
=====================================  ==================  ==================  ==================
func setup WNS / TNS (ns)              -0.477 / -119.8     -0.171 / -0.18      +0.001 / 0
meter level registers, worst (ns)      -0.477 (719 fail)   +0.022              +0.001
verdict FIFO entries, worst (ns)       -0.300 (23 fail)    +0.327              +0.108
register-read endpoints, worst (ns)    +0.137              -0.171              +0.255
shift setup WNS (ns)                   +1.791              +2.234              not read
logic cells, without ABC buffers       35,632              36,064              31,457
synthesized area (um2)                 624,199             627,091             625,680
placed cells, area (um2)               46,900, 866,156     46,561, 847,425     41,499, 837,828
=====================================  ==================  ==================  ==================

P25's two failing endpoints are register reads (``acknowledge_read_data``
and ``meter_level_held``) in logic that did not change: ABC maps the flat
design at once, and the new meter changed how the read multiplexer was
mapped (a nor2 into eight loads at 1.38 ns of slew). The kept nets also
hold only as long as ABC finds reusing them cheapest. P26 meets setup at
placement with 4,175 fewer logic cells, close to the planned 31,000, and
needs no RTL change, but it maps the whole design anew.

Next
----

The next clean run takes ``ABC_AREA = 0`` (P26's setting), since it is the
cause's own remedy and left every path group with slack at placement. P25's
kept trees stay the fallback, and the reserve stage behind them. Nothing
past placement was run for P24 to P26: no clock tree, routing, extraction or
sign-off slack.

First stages of the clean run with the speed script
---------------------------------------------------

Run B3 started ``make signoff`` from an empty build at commit fe3f75c,
which takes ``ABC_AREA = 0`` and the mended diode step, at fourteen
threads. Its first stages, against B2 at the same points (functional mode,
slow corner):

=======================================  ==================  ==================
Point                                    B2 (area script)    B3 (speed script)
=======================================  ==================  ==================
placed cells, area (um2)                 46,900, 866,156     41,499, 837,828
clock tree, after repair: setup, TNS     -0.654, -354.3      -0.067, -0.1
clock tree, after repair: hold slow      -0.077              -0.181
global route overflow                    2 (Metal4)          103 (100 Metal4)
global route, after setup repair         -1.181, -859.0      -1.189, -4.0
global route, hold before its repair     +0.014 / -0.510     -1.405 / -1.357
global route stage, end                  -1.934, -831.7      -2.102, -231.9
=======================================  ==================  ==================

The speed script's netlist meets setup after the clock tree, where B2's
missed by 0.65 ns. At global route it has 103 overflows, 100 of them on
Metal4, where B2 had two. The congestion report puts 169 of its 170
gcells in one band west of x = 835 um, between y = 1,116 and 1,260 um,
where B2's two also lay. Hold there reads -1.4 ns before its repair, which
then costs setup (TNS -4.0 to -231.9 ns). Neither was seen at placement.
The global route repair and later stages had not run when this was
written.
