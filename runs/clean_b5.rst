B5: clean make signoff of the RTL with the core reset on the TAP's done
=======================================================================

B5 is ``make signoff`` from a fresh clone of commit 7c805c0 with
``build/`` linked to an empty folder, at fourteen threads on this machine
(15 cores, 47 GB). 7c805c0 has the flow of e400320, on which B4 was
restarted, and RTL in which a core reset also clears the TAP's done
synchronizer. The sign-off function checks (two jobs, 19:03 to 19:14)
and a CI clone (19:15 to 19:38, during B5's global route) ran beside it.

The lead stage stopped the flow at 22:18 because no root chain fitted its
window (below). The clone then took commits a8a33fc and 0357044, which
change only the lead stage, and commits of documents, views and bench
tests that no stage reads. ``make`` redid the lead and fill stages at
a8a33fc (22:40 to 22:44) and again at 0357044 (22:48 to 22:52), each
time passing the closing ECO's database on, and wrote the views four at
a time (``make -j 4 flow-views``) before ``make signoff
SIGNOFF_FLAGS=--record``.

Stage times
-----------

================================  ========  ========
Stage                             B5        B4
================================  ========  ========
synthesis                         1:18      0:59
floorplan, scan, power grid       0:16      0:14
global placement                  10:13     7:19
detailed placement                2:52      2:28
scan stitching                    3:19      2:10
clock tree                        6:04      5:34
global route                      32:10     23:24
global route repair               4:01      2:42
detailed route                    37:23     30:20
antenna diodes                    57:04     33:19
ECO, one round                    24:15     32:24
closing ECO                       21:55     (stopped)
lead stage, rerun                 about 4   (not run)
fill and GDS                      about 1   (not run)
================================  ========  ========

B5's stages ran longer than B4's where other work shared the machine.

Timing and routing through the stages
-------------------------------------

Setup at the slow corner in the functional mode and hold at the fast
corner, as each stage's log prints them, and the router's markers:

=======================================  ==================  ==================
Point                                    B5                  B4 (e400320)
=======================================  ==================  ==================
clock tree, after repair                 +0.003 ns           -0.035 ns
global route, overflow                   28                  54
global route, before repair              -1.055 ns           -2.185 ns
global route repair, end                 -0.026 ns           +0.054 ns
detailed route                           -0.055 ns, 156      +0.033 ns, 308
antenna stage, round 1                   73 markers          151 markers
antenna stage, round 2                   31 markers          130 markers
antenna stage, end                       -0.188 ns           -0.056 ns
ECO round 1, detailed route              21 markers          95 markers
ECO round 1, after its diode pass        17 markers          45 markers
ECO stage, end                           +0.150 ns, +0.034   +0.142 ns, +0.011
closing ECO, end                         +0.152 ns, +0.034   (stopped at 13)
                                         ns, 0 markers
=======================================  ==================  ==================

The ECO stage kept its one round with TNS 0, no slew or capacitance miss
and no net over the antenna ratio (49,074 cells, 1,016,191 um2 of standard
cells). The closing ECO routed the 16 nets of those 17 markers anew: the
router reached 0 markers at its 53rd iteration. Its diode pass put 5
diodes on the 2 nets then over the ratio and routed in a session of its
own to 0 markers, and the round was kept (49,081 cells, 1,016,256 um2).
Of B5's 156 markers after detailed routing, 54 lay in the west column
between y 1,100 and 1,300 um, against 201 of B4's 308.

SRAM clock lead
---------------

The lead stage measured the closing ECO's result on the flow's
extraction, which matches the sign-off command's, with the project's
offset script:

=========  =====================  ==================================
Corner     Lead (ns), 16 SRAMs    Specification
=========  =====================  ==================================
slow       0.842 to 1.229         1.0 to 1.2
fast       0.325 to 0.536         at least 0.45
=========  =====================  ==================================

Eight SRAMs lie inside both bounds. Connection bank 2's pair leads by
0.842 ns at slow and 0.325 ns at fast, rule banks 1 and 3 by 1.214 to
1.229 ns at slow. The stage then weighs root chains on placement
estimates of the new nets: without a chain the shortest lead was
1.053 ns at slow with 0.413 ns at fast, and with the smallest chain (one
``D1``) 1.258 ns at slow, so no chain met its window of 1.05 to 1.18 ns
at slow with 0.47 ns at fast, and the choosing session stopped with an
error. Since a8a33fc the stage passes the closing ECO's result unchanged
in that case, as it already did for a lead it could not keep, so B5's
final database is the closing ECO's.

Views and sign-off
------------------

``make -j 4 flow-views`` wrote the 30 views, whose LEF and Liberty views
were committed (fc52704) before ``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=12`` ran from 22:57 to 23:47 (DRC alone 43 minutes, with
the next clean run beside it from 23:27)::

    FAIL  rtl          5 of 6 items passed, 843 s
            fail registers: 48 of 7609 registers' next states differ from the RTL:
            u_verdict_out.entry[1][0], u_verdict_out.entry[1][10], ... and 43 more
            note: 24 registers of the final netlist have no partner:
            u_verdict_out.entry[0][24], u_verdict_out.entry[0][25], ... and 19 more
    PASS  drc          3 of 3 items passed, 2603 s
    SIGNOFF FAIL nunatak_fw (not signed off): 29 passed; failed: rtl;
    not applicable: lock, frozen, levels, record

Synthesis had mapped the verdict FIFO's array ``entry`` (eight words of
24 bits) as a memory, and the memory passes joined its words into two of
four entries, so the netlist's registers are named ``entry[0][0]`` to
``entry[1][95]``, names that no longer follow the RTL's entries, and the
check's register matching failed on them. The equivalence of the final netlist with synthesis
passed, and every bench run passed on both netlists (gatesim). Commit
5b1c50c maps the array to registers at the start of synthesis, one word
per entry, which keeps the RTL's names (``entry[0][0]`` to
``entry[7][23]``). On a database synthesized and floorplanned with it
the rtl check passed::

    PASS  rtl          7 of 7 items passed, 134 s

Main figures of the command:

==============================  ============================================
Figure                          B5
==============================  ============================================
setup, slow (func, capture,     +0.152 ns, ``g_conn[1].u_bank.init_write``
bist)                           to connection bank 3's SRAM ``A_REN``
setup, shift                    +3.243 ns
hold, slow / fast               +0.104 ns / +0.036 ns
port register skew              0.320 ns
slew, capacitance               worst 0.505 of 0.595 ns, 271.3 of 300 fF
router, DRC, LVS                0 violations, 0, 0
power, March C- window          131.5 mW (98.4 mW in the macros)
IR drop, March C- window        0.475% on VDD, 0.491% on VSS
placed cells                    49,081, 1,016,256 um2, utilization 63.2%
==============================  ============================================

The sustained stream's window was run on its own (``signoff run
--only power,ir -D workload=test=workload -D power_from=workload_start_ns
-D power_to=workload_end_ns``): 90.0 mW, 0.356% on VDD and 0.363% on VSS.
It and a March C- run of the same kind started at 22:44 on the final
database of the first fill stage, which the fill stage's rerun wrote
again at 22:52; the full sign-off's March C- figures on the rewritten
database are the same (131.475 mW, 0.4906%).

The own scripts, beside the command:

=================  ======  ===================================================
Script             Result  Figures
=================  ======  ===================================================
chain report       pass    8 chains of 934 to 935 flops, 2 lockup latches
scan shift         pass    8 passed, 0 failed
netlist BIST       pass    3 passed (good, one fault in SRAM 11, wait)
four-state check   pass    12,900 samples, 0 unknown
SRAM clock lead    FAIL    0.842 to 1.230 ns at slow, 0.325 to 0.537 ns at fast
hold buffers       pass    763 cells, 1.23% of the cell area
clock report       pass    clk 3.051 ns mean, 0.637 ns skew at slow
views              pass    7 of 7, and the 4 planted faults fail
=================  ======  ===================================================

Not done in B5: a run of the command with ``--release``, and any check of
the current flow's synthesis beyond the rtl check above.
