T1 to T4 and B1: shared ECO steps, and the first clean rebuild
==============================================================

The three ECO stages (round, closing ECO, lead) had each kept their own
legalization, reroute, detailed route and diode passes, and the closing
and lead stages read procedure definitions out of the other scripts. They
now source one file of shared steps, ``flow/scripts/eco_steps.tcl``. Four
defects were read in what had landed and were fixed with the move:

- The ECO round typed the SRAM master as a core cell, so its ``isBlock``
  tests never held. Its SRAM-input step (``drive_sram_inputs``) found no
  SRAM in E10, E11 or L2's inputs and is gone, and the round now puts a
  buffer beside slow SRAM inputs as the closing ECO does. The tie grouping
  took eight pins a tie where the SRAM limit of four was meant, and cells
  for SRAM pins were not put 10 um below the pin. An SRAM is now told by
  its master everywhere.
- Inserted cells were named from 1 in every run, which stopped L1. A new
  cell now takes the first free index of its name.
- The sizing on the extraction works only on endpoints under its 0.03 ns
  margin, and the weak-driver step left buffers and inverters to it. F9's
  worst path (+0.055 ns) therefore kept ``place29789``, an sg13g2_buf_1
  into 162 fF (1.03 ns of slew on L2's extraction), and ``_36092_``, an
  sg13g2_inv_1 at fanout 6. On L2's database 17 endpoints were under
  0.1 ns and none under 0.03 ns. Every buffer, inverter and register over
  0.45 ns of slew on a path under 0.1 ns now takes a stronger size of its
  own function.
- The closing and lead stages had no electrical repair. F9's worst
  capacitance (296.5 of 300 fF on ``conn_entry_bank[328]``, the Q net of
  ``g_conn[2].u_bank.read_entry[72]``) came from the antenna stage's
  reroute, which took its wire from 137.6 to 295.1 fF at slow, and
  repair_design, which builds its trees on placement estimates, left it.
  Each ECO stage now repairs to 90% of the slew and capacitance limits,
  and then takes the pin with the least headroom from the extraction and
  sizes or buffers its driver until every pin keeps the margin.

The launching-register step of the closing ECO had never acted: the
timer's pin names with brackets found no database pin. It is fixed, and
in T3 and on L2's database it sized no register, since the weak-driver
step now takes registers over 0.45 ns.

Runs on copies of L2's inputs
-----------------------------

Each ran one stage at 3 threads on a copy of the input that L2's flow had
used, with the flow's own extraction at slow and the functional
constraints. T1 and T2 ran before the last two edits of the shared steps
(register sizing in the weak-driver step, and the headroom step going on
past a pin it cannot mend), T3 with the final code.

=========================  =============  =======  ===========  =========  ========  =========
Run                        Setup, TNS     Hold     Slew / cap   Worst      Router    Cell area
                           (ns)           slow /   misses       slew /     markers   (um2)
                                          fast                  cap (%)
=========================  =============  =======  ===========  =========  ========  =========
E11 round 1 (before)       -0.097, -0.5   n/a      6 / 0        n/a        47        1,038,025
T1 round 1                 -0.096, -0.55  0.136 /  0 / 0        87.1 /     31        1,039,530
                                          0.018                 92.9
E13 closing (before)       +0.044, 0      0.133 /  0 / 0        85 /       0         1,038,927
                                          0.020                 98.8
T4 closing, earlier code   +0.041, 0      0.133 /  0 / 0        84.0 /     2         1,038,935
                                          0.020                 89.6
T3 closing                 +0.043, 0      0.133 /  0 / 0        84.0 /     0         1,038,942
                                          0.020                 89.6
L2 lead (before)           +0.044, 0      0.134 /  0 / 0        85.0 /     0         1,039,395
                                          0.014                 98.8
T2 lead                    +0.073, 0      0.134 /  0 / 0        85.0 /     0         1,039,535
                                          0.014                 89.6
=========================  =============  =======  ===========  =========  ========  =========

In T2 the weak-driver step took ``place29789`` to sg13g2_buf_4 and
``_36092_`` to sg13g2_inv_2, and F9's path into ``A_MEN`` left the five
worst. The lead stayed 1.092 to 1.162 ns at slow and 0.473 to 0.503 ns at
fast. T4's two markers were Metal5 shorts between ``net33564``, one of the
marker nets routed anew, and VDD. T3, the same stage with the final code,
routed clean. Not run: the whole two-round ECO stage, the lead on a
final-code closing result, a stage twice on its own result (a probe on
L2's database, which holds ``eco_close_sram_1`` to ``_31``, was given
``eco_close_sram_32`` and ``_33``), and any of these at the flow's ten
threads or under the sign-off command.

B1: clean rebuild
-----------------

B1 is ``make signoff`` from a fresh clone with ``build/`` linked to an
empty folder, at ten threads. It was started as ``make flow-antenna`` at
commit ae0c667, since the ECO scripts were still being changed, and went
on as ``make signoff`` at commit 6ef472c once the antenna stage had ended.
No input of the stages up to the antenna stage differs between the two
commits (the flow's content stamps), and the ECO stage's inputs were
final at the first commit that had them, 77ad343. Stage times, from the end of one
stage's database to the end of the next:

================================  ========
Stage                             Time
================================  ========
synthesis                         0:53
floorplan, scan, power grid       0:19
global placement                  7:47
detailed placement                3:59
scan stitching                    2:58
clock tree                        11:48
global route                      45:17
global route repair               32:07
detailed route                    79:49
antenna diodes                    61:04
================================  ========

The detailed route shared the machine with the stage tests above and took
longer than R13's. The clock tree, global route and global route repair
stages printed the same figures as the base variant's last build, for
example ``Global route repair, func constraints: setup -0.267 ns (TNS
-50.128), hold 0.181 ns at slow, 0.050 ns at fast``. The antenna stage
also ended as A4 did::

    Antenna round 2: 82 router markers
    Antenna stage, func: setup -0.525 ns (TNS -9.623), hold 0.070 ns at slow, -0.002 ns at fast
    Antenna stage: 73 pins over the slew limit, 4 over the capacitance limit

The ECO stage, which followed, is the first stage with the new shared
steps. The rest of B1 (ECO, closing ECO, lead, fill, views, the command and
the own scripts) is recorded in ``clean_b1.rst``.
