R2: global route on the split-column floorplan
==============================================

R2 routed C6's clock-tree database globally with the make flow's global
route stage, on Metal2 to Metal5 with the same layer adjustments as R1
(0.3, 0.3, 0.15, 0.15), 30 congestion iterations and Metal4 blocked over
every macro while routing. The SRAMs are routed as plain cells, so that
Metal5 over them stays open::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          461956        231421           50.10%             0 /  0 /  0
    Metal3          665057        374094           56.25%             0 /  0 /  0
    Metal4          568326        222038           39.07%             0 /  1 /  4
    Metal5         1213657        396037           32.63%             0 /  0 /  0
    Total          2908996       1223590           42.06%             0 /  1 /  4
    [INFO GRT-0018] Total wirelength: 10268071 um
    [INFO GRT-0303] Global routing runtime = 00:27:38

R1 had 31,825 on the old floorplan. The four overflowing edges carry one
net each through a gcell with no capacity: a scan-enable net and a key
register input joined across a corner of connection bank 0's lower macro,
and two write-data nets of its upper macro driven from buffers just outside
the channel. A probe of P18's placement with the same settings, before the
tie cells were shared, still had 1,083 (971 on Metal4). Most of that came
from reset ties of capture registers in the channels whose tie cells the
placer had put in the field, some 200 um away across a macro.

Timing, with parasitics estimated from the global routes::

    Global route, func constraints: setup -1.285 ns (TNS -811.894), hold -0.292 ns at slow, -0.464 ns at fast
    Global route, func constraints: setup 0.012 ns (TNS 0.000), hold -0.292 ns at slow, -0.464 ns at fast
    Global route, shift constraints: setup 2.415 ns (TNS 0.000), hold 0.079 ns at slow, -0.137 ns at fast
    Global route, func constraints: setup -1.219 ns (TNS -14.954), hold 0.172 ns at slow, -0.196 ns at fast

The stage met setup, then repaired hold, legalized (maximum displacement
192.8 um) and rerouted the changed nets, and lost 1.2 ns again. The worst
path after that runs from ``g_rule[0].u_bank.init_write`` through twelve
sg13g2_buf_1 repeaters from placement, two of them at 1.4 and 1.6 ns, to
the gates in front of ``A_DIN`` of rule bank 0. A new stage,
``global_route_repair.tcl``, therefore repairs setup on the routed estimates
in two rounds, each followed by legalization and an incremental route, and
then repairs hold::

    Global route repair, func constraints: setup 0.053 ns (TNS 0.000), hold -0.369 ns at slow, -0.505 ns at fast
    Global route repair, shift constraints: setup 2.871 ns (TNS 0.000), hold 0.066 ns at slow, -0.043 ns at fast
    Global route repair, func constraints: setup -0.101 ns (TNS -0.148), hold 0.172 ns at slow, -0.043 ns at fast
    Global route repair: 49679 cells, 971172 um2 of standard cells

Its incremental routes ended without a congestion warning. The hold miss
of 196 ps that the global route stage left is a scan path between
neighbouring capture registers of connection bank 3
(``read_entry[31]`` to ``read_entry[32]/SCD``, RSZ-0064), where two leaves
of the register tree differ by 0.87 ns at the fast corner: the launching
register is clocked at 1.312 ns and the capturing one at 2.184 ns, behind
tree buffers that drive 0.25 and 0.39 pF. The tree builder balanced the
leaves on placement estimates, and the global routes are longer. The
path of the 43 ps that the repair stage leaves was not traced.

Antennas counted on the global routes, before any diode::

    [INFO ANT-0002] Found 853 net violations.
    [INFO ANT-0001] Found 1001 pin violations.

Detailed routing was started from the repaired database, with setup 0.101 ns
short and hold 43 ps short, both left to the routed database.

Not checked here: the congestion map as a picture, and timing with
extracted parasitics.
