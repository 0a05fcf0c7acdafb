B2: clean make signoff of the mended RTL
========================================

B2 is ``make signoff`` from a fresh clone of commit 05840fd with
``build/`` linked to an empty folder, at fourteen threads on this machine
(15 cores, 47 GB). 05840fd holds the RTL that mends the port defects (BIST
status on reruns, one default action per key, the register acknowledge
across a core reset, ``CORE_RESET`` after a replayed clear, the TAP's
falling-edge update, ``key_ready`` between BIST runs and after a full
FIFO), so every stage is built anew from synthesis rather than by an ECO
on B1's database. No commit was pulled into the clone while a stage ran.
Helpers' simulations, a CI clone and the power previews below shared the
machine with it at times.

Stage times
-----------

Each time runs from the end of one stage's database to the end of the
next. B1's times were at ten threads.

================================  ========  ========
Stage                             B2        B1
================================  ========  ========
synthesis                         0:45      0:53
floorplan, scan, power grid       0:16      0:19
global placement                  7:05      7:47
detailed placement                9:22      3:59
scan stitching                    2:55      2:58
clock tree                        12:23     11:48
global route                      60:41     45:17
global route repair               11:54     32:07
detailed route                    34:03     79:49
antenna diodes                    53:55     61:04
ECO, two rounds                   64:54     81:50
closing ECO, stopped              25:17     30:42
================================  ========  ========

The global route took 30 extra congestion iterations and ended with an
overflow of 2 on Metal4::

    Total          2913165       1182205           40.58%             0 /  1 /  2

Timing through the stages
-------------------------

Setup at the slow corner in the functional mode, as each stage's log
prints it (placement and global route on estimates, later stages on the
flow's extraction):

=======================================  ===========  ==========
Point                                    WNS (ns)     TNS (ns)
=======================================  ===========  ==========
clock tree, after repair                 -0.654       -354.3
global route, after repair               -1.181       -859.0
global route repair, end                 -0.793       -542.8
detailed route (antenna stage, before)   -0.769       -368.6
antenna stage, end                       -0.757       -372.2
ECO round 1, kept                        -0.468       -217.9
ECO round 2, sizing on the extraction    -0.210       -30.6
ECO stage, end (round 2 kept)            -0.239       -39.5
=======================================  ===========  ==========

The ECO stage kept both rounds and ended with no slew or capacitance miss,
no net over the antenna ratio and 40 router markers, which the closing ECO
routes anew with the router's full schedule. B1's ECO stage had ended at
-0.042 ns.

B1's antenna stage had ended at -0.525 ns, so B2 comes into the ECO
0.23 ns further off. Its worst path after detailed routing runs from a
meter level register through the charge select, the burst check's carry
and ``exceeded`` into the verdict FIFO's action bit::

    Startpoint: u_meter.g_bucket[6].level_q[7]$_DFFE_PN0P_
    Endpoint: u_verdict_out.entry[1][14]$_DFFE_PP_
       0.749    4.103 v u_meter.g_bucket[6].level_q[7]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
       0.796    4.899 ^ _59382_/Y (sg13g2_inv_1)
       ...
       0.411    8.119 ^ _59438_/Y (sg13g2_xnor2_1)
       ...      (eleven nand2 stages of the carry)
       0.071   11.558 ^ _72162_/Y (sg13g2_nand2_2)
                                    -0.769   slack (VIOLATED)

The next 40 endpoints are the other action bits of the FIFO, the deny
counter and meter level registers, all between -0.56 and -0.77 ns. The
verdict stage's change in 05840fd takes the default action out of the
verdict's assembly and leaves ``exceeded`` to action unchanged, so the
path is the meter's S6 path of B1 (+0.116 ns at sign-off, no margin at
placement) laid out a little worse.

Power and IR drop on the routed database
----------------------------------------

The sign-off command's power and IR checks (``--only power,ir -D
stage=5_2_route``) ran on B2's detailed-route database while the antenna
stage ran, once with each window:

==============================  ==========  ===========  =========  =========
Workload and window             Power (mW)  Macros (mW)  VDD drop   VSS drop
==============================  ==========  ===========  =========  =========
tap_bist, March C- (44.9 us)    134.17      98.37        0.541%     0.536%
workload, stream (51.0 us)      92.57       43.24        0.398%     0.391%
==============================  ==========  ===========  =========  =========

March C- is the greater, as the specification expected, and stays the
configured workload. B1 had judged 81.3 mW, the average of the whole BIST
program of 312.8 us. The gate-level check (``--only gatesim -D
stage=5_2_route``) passed 22 of 22 items on the same database.

Closing ECO: stopped by the diode repair
----------------------------------------

The closing ECO's sizing on the extraction took the ECO stage's -0.239 ns
to -0.025 ns (47 cells resized), and its drivers and clock pins to
-0.021 ns on estimates. It routed the marker nets anew, leaving 4 and then
6 markers, and its second diode pass then stopped the stage and with it
``make signoff`` (exit 2)::

    [WARNING GRT-0121] repair_antennas should perform only one iteration when the routing source is detailed routing.
    [INFO GRT-0015] Inserted 19 diodes.
    [INFO GRT-0012] Found 1 antenna violations.
    Total cells:                   54696
    Total Placement Failures:          9
    [INFO DPL-0034] Detailed placement failed on the following 9 instances:
    [INFO DPL-0035]  g_conn\[0\].u_bank.u_sram_lo.u_macro
    [ERROR DPL-0036] Detailed placement failed.
    Error: eco_close.tcl, 223 DPL-0036

The shared diode step ran ``repair_antennas`` with two iterations while
the SRAMs are typed as core cells for the global router. The first
iteration placed its diodes one by one; with one net still over the ratio
the second legalized the whole block, and the detailed placer cannot place
a macro typed as a core cell. In earlier runs the first iteration had
always cleared every net. The step now runs one iteration a pass, as the
tool's warning asks, with a route between passes and up to three passes
(commit following this record). The ECO stage shares the step, so the
next clean run repeats it from there on.

B2 therefore reached no lead stage, views or sign-off. Its figures stop at
the closing ECO's repair session above.
