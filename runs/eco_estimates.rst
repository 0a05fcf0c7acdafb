E3, A0, A1 and F2: ECO estimates, antenna rounds and the full sign-off of the new grid
=====================================================================================

E2 judged again
---------------

E2's final figure (-0.396 ns) was taken in the ECO session after the hold
repair had read the shift constraints. A timing run in a session of its own,
on E2's written database with its final SPEF files and only the functional
constraints, gives::

    E2 probe: setup -0.288 ns (TNS -4.790), hold 0.135 ns at slow, 0.021 ns at fast

against -0.283 ns (TNS -9.570) on R12, so E2 did not regress beyond the
stage's 20 ps check. Two things left its repair without effect:

- The worst endpoint is the scan input of ``u_reg_port.reg_rdata[2]``, the
  first flop of chain 7, which is clocked by reg_clk. ``scan_in[7]`` is timed
  against clk, so in func its path is a clk to reg_clk crossing, bounded to
  8.5 ns with the port's 4.255 ns budget and clk's mean latency of 3.085 ns
  already spent. The setup pass resized the delay cell on that path
  (``hold40210``, sg13g2_dlygate4sd3_1 to sg13g2_buf_1), which broke hold in
  shift, and the shift pass then put a new delay cell in
  (``hold40243``), 0.6 ns past the bound again.
- The repair gave every net that it changed no wire at all::

      [WARNING EST-0027] no estimated parasitics. Using wire load models.

  and reported +0.025 ns where the routed nets gave -0.15 ns on the
  verdict and meter paths.

E3: ECO on R12 with estimates for the changed nets
--------------------------------------------------

The ECO stage now sets the placement estimate (``est::set_parasitics_src
placement``) as the source for nets that the repair changes, while every
other net keeps its extraction; the hold cells are dont_touch during the
setup pass; and buffer removal is skipped, since it needs wire trees that
extracted nets lack. Without that option two probes stopped::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
    Signal 11 received ... rsz::Resizer::estimateSlewsAfterBufferRemoval

E3 is the ECO stage with these changes on R12 (commit 9973671, 8 threads)::

    ECO, routed, func: setup -0.283 ns (TNS -9.570), hold -0.024 ns at slow, -0.033 ns at fast
    ECO, repaired, func: setup -0.262 ns (TNS -0.262), hold -0.024 ns at slow, -0.033 ns at fast
    ECO, repaired, shift: setup 2.839 ns (TNS 0.000), hold 0.135 ns at slow, 0.021 ns at fast
    ECO: 67 new or resized cells, 172 nets rerouted
    ECO detailed route: 56 markers
    ECO, final, func: setup -0.243 ns (TNS -17.216), hold 0.135 ns at slow, 0.021 ns at fast
    ECO, final: 58 pins over the slew limit, 2 over the capacitance limit

The worst endpoint gained 40 ps and the stage's check passed, but TNS
grew from -9.6 to -17.2 ns and the repair's estimate of every clk path met
did not hold. On ``u_conn_track.forward_hit[3]`` (-0.243 ns after the
route) the repair changed the pins of net ``net33913``, a 1,012 um net
with six loads, which then took the placement estimate of 0.191 pF in place
of its extracted 0.284 pF. That alone showed the path met at +0.075 ns.
After the route the net is as long as before and the path is back at
-0.243 ns. For long nets in the crowded field the placement estimate stays
below the extraction, so a repair on a routed database with these
estimates overstates its gain.

Nets that the ECO's route lengthened, against R12 (from the database
wires; E2 lengthened the same nets):

================================================  ========  ========
Net                                               R12 (um)  E3 (um)
================================================  ========  ========
``net33655``                                      207.4     329.5
``u_meter.g_bucket[40].burst_q[10]``              75.3      187.8
``net31791``                                      187.3     278.8
``clknet_2_1_0_u_meter.g_bucket[1].burst_clk``    441.2     498.7
================================================  ========  ========

SRAM clock of connection bank 0
-------------------------------

The four SRAM clock pins of connection bank 0 lead their registers by only
0.865 ns slow and 0.378 ns fast in E2. The cause is in the global route of
the bank's clock trunk. ``sram_clock_channel1_0_1_clk`` runs from the
buffer at the channel mouth (x 932) to the tile buffer at the channel
centre (x 443), about 490 um. Its guide leaves the channel on Metal3 to
the west edge of the die (x 0), rises on Metal4 in the corridor to y 770,
and returns east on Metal5 over the upper macro to x 900. Its routed
length is 1,468 um, where the same net of every other bank is 493 to
513 um. The channel of connection bank 0 is the most crowded one (review
finding R3-1), and the global router's overflow iterations moved the
trunk out of it. A fix needs the trunk routed ahead of the signals in that
channel, or more capacity in the channel; neither is in this run.

A0: antenna stage on E3, stopped
--------------------------------

The antenna stage on E3's database found 777 nets over the ratio and put
1,317 diodes on them in its first round. Its router then ended the round's
six iterations at 547 markers, where E3 had left 56::

    18809 2376 1967 643 593 561 547

The stage, started again with sixteen iterations, went on to 507 at the
twelfth and was stopped. Read by net, 135 of the 510 markers of that report lie on
``net39046``, a 2,344 um net at x 2,450 that crosses the east column of
macros, and 45 on ``net32696``; they are shorts with VDD and VSS on Metal4
and Metal5 over the macros. The diode repair routes the changed nets
globally with the SRAMs as plain cells, like the global route stage, but
unlike that stage it did not block Metal4 over them, so the new guides
ran over the macros' Metal4 supply pins. The stage now blocks Metal4 over
every SRAM while the diodes go in, and routes sixteen iterations.

A1: antenna stage on E3
-----------------------

The antenna stage with Metal4 blocked over the SRAMs and sixteen
iterations a round (commit 91fe3b9, 8 threads, 50 minutes)::

    Antenna round 1: 777 nets over the ratio
    Antenna round 1: 1317 diodes
    Antenna round 1: 15 router markers
    Antenna round 2: 53 nets over the ratio
    Antenna round 2: 71 diodes
    Antenna round 2: 29 router markers
    [INFO ANT-0002] Found 7 net violations.
    Antenna stage: 53561 cells, 1029852 um2 of standard cells
    Antenna stage, func: setup -0.228 ns (TNS -23.046), hold 0.145 ns at slow, 0.020 ns at fast
    Antenna stage: 79 pins over the slew limit, 2 over the capacitance limit

Markers in the first round, by iteration::

    18004 1771 1452 118 78 64 64 38 36 36 29 27 27 ... 15

The 29 markers left are shorts: 12 on Metal4 against VDD or VSS pins at
the pin edges of three east-column macros (x 2,260, 2,366 and 2,691), 16
on Metal3 against the rails in the logic field, and one on Metal5 at
x 462, y 1,234. Seven nets stay over the antenna ratio. Setup stayed
within the stage's check (-0.243 to -0.228 ns), but TNS grew to -23.0 ns
and 79 pins are over the slew limit, where E3 had 58.

F2: full sign-off of A1's final database
----------------------------------------

Fill, the final netlist and the GDS were made from A1's database by the
finish stage, and ``signoff run signoff/nunatak_fw.toml -j 9 --record``
ran on them (commit 46df053 for the flow and constraints; 1 h 20 min).
The verdict::

    SIGNOFF FAIL nunatak_fw (not signed off): 23 passed; failed: drc; open: routing, antenna, lvs, slack, clocks, electrical

drc failed only because its pending row held nothing any more::

    fail pending/*: nothing fails under the pending row nunatak_fw:drc: remove the row

The kit's deck found no marker on the GDS of the new grid, where F1 had
3,191. The row is removed. Excerpts of the worst path, the router markers,
the antenna line and the IR drop are in ``signoff_f2_excerpts.txt``. The other failures, each now a pending row:

==========  ==================================================  ============================
Check       F2                                                  F1 (R9)
==========  ==================================================  ============================
routing     14 markers, 11 shorts (Metal3 at rails, Metal4 at   283 markers
            east-column macro pin edges)
antenna     7 nets                                              787 nets
lvs         2 shorts (VDD and VSS to signal nets)               16 shorts
drc         pass                                                3,191 markers
slack       setup -0.307 ns, 271 endpoints, TNS -14.96 ns;      setup -2.255 ns, 1,428
            hold +0.018 ns                                      endpoints; hold -0.005 ns
clocks      448.55 ps at typical on 7 pins                      245 ps on 11 pins
electrical  64 slew pins at slow, 2 capacitance pins            771 and 404
IR drop     0.30% VDD, 0.32% VSS at 81.28 mW (pass)             0.28% (traffic run)
==========  ==================================================  ============================

The worst setup path is the one that E2 showed, ``scan_in[7]`` to the scan
input of ``u_reg_port.reg_rdata[2]``, with the same slack in func, capture
and bist. The scan port table of the specification times each scan port
against clk or reg_clk. The constraints time every scan port against clk,
while the chain that holds the register port's flops starts on reg_clk, so
this port meets its flop only through the 8.5 ns crossing bound. Either
the constraints or the stitch order must change, and either needs a new
flow from the floorplan. The clock-pin slew at typical is worst on
``g_conn[0].u_bank.read_entry[105]``, again in connection bank 0.

Own checks on the final database (after fill, with A1's SPEF files):

- ``scripts/hold_buffers.py``: 319 hold cells, 5,229 um2 of 1,029,852 um2,
  0.51% (limit 10%), pass.
- ``scripts/sram_clock_offset.py --spef``: slow lead 0.885 to 1.150 ns,
  fast 0.385 to 0.498 ns, FAIL on both corners (connection bank 0, whose
  clock trunk is the detoured net above).
- ``scripts/scan_shift.sh --database`` on ``6_final.odb``: ``8 passed, 0
  failed``.
- ``scripts/xcheck.sh --netlist`` on ``6_final.v``: ``12900 samples, 171
  keys accepted, 167 verdicts, 0 unknown, 0 errors``, PASS.

``make views`` wrote the hand-off views from this final database for the
first time (18 files: GDS, netlist, LEF, SPEF at slow and fast, a Liberty
view for each mode at slow and fast, and the mode SDCs). They were not read
back by any check.
