# Nunatak-FW

Nunatak-FW is the stateful firewall lookup block of an automotive central
gateway. For every frame the gateway switch's parser sends a 144-bit key
descriptor. The block searches four exact-match rule tables of 512 rules in
parallel, probes and updates a d-left connection table of 2,048 entries,
charges a leaky-bucket meter and returns a 24-bit verdict six cycles later.
It accepts one key every two cycles of its 117.5 MHz core clock (58.75 M
keys/s). It is built flat in IHP SG13G2 as one level, `nunatak_fw`, with
sixteen 512x64 SRAMs, full scan, March C- memory BIST and an IEEE 1149.1 TAP.

![Final layout after fill, clean run B6](runs/routed.png)

The block is signed off by the `signoff` command: clean run B6 ended in
SIGNOFF PASS, with 30 checks passed and lock, frozen, levels and record not
applicable. The sign-off of record is such a run: `make signoff` rebuilds
every stage from an empty build folder, runs the `signoff` command on that
database and then the project's own scripts. Of the own scripts eight of
nine pass; the SRAM clock lead misses the specification (see Open items),
while the SRAM read and write paths meet setup and hold at sign-off.

B6 built commit 3b3a0e6 from an empty build folder at fourteen threads.
Its closing ECO left one router marker, a Metal5 short to a supply strap
just inside an SRAM's edge, which the lead stage passed on; the clone then
took the route mend stage of commit faf9251, which moved that net's guides
into the channel, and the router left no marker (record in
`runs/clean_b6.rst`). The sign-off ran at commit 979216c, which adds B6's
views; from faf9251 on, the flow rebuilds B6's database. The earlier clean
runs B1 to B5 are recorded in `runs/`.

The make flow runs from synthesis to detailed routing, antenna diodes,
an ECO on the routed database, a closing ECO on its result, the SRAM
clock lead set on the extraction, the route mend, fill, GDS and the
hand-off views. Every stage runs with fourteen threads (`FLOW_CORES` in
`flow/flow.mk`, which the command line cannot override), since a run
repeats exactly only at a fixed thread count.

## Targets and results

All figures are from run B6.

| Target (specification) | Measured | Source |
|---|---|---|
| Throughput at least 500 keys per 1,000 cycles | 500 | `signoff`, check bench |
| Key to verdict at most 8 cycles | 6 | `signoff`, check bench |
| About 31,000 cells, `METERS` 16 to 48 | 31,670 logic cells at `METERS` = 42 without ABC buffers (626,026 um2), 32,377 with tie cells | floorplan stage |
| Sixteen 512x64 SRAMs | 16 macros, 2,401,638 um2 | `scripts/clock_report.py` |
| Die area at most 5,517,000 um2, 3:2 | 2876.64 x 1917.72 um, 5,516,590 um2 (1.500); utilization 63.4% with the macros on the final database | `signoff`, check goals; `scripts/clock_report.py` |
| Core clock 117.5 MHz, every mode, slow and fast corners | setup +0.120 ns at slow in func, capture and bist (worst the merge result's meter select `u_rule_merge.meter_select[13]` to a meter bucket's level `u_meter.g_bucket[8].level_q[10]`), shift +4.800 ns; hold +0.155 ns at slow, +0.033 ns at fast | `signoff`, check slack |
| Slew and capacitance within the limits, with headroom | no pin over; worst slew 0.493 of 0.595 ns (83%, an SRAM data input), worst capacitance 270.8 of 300 fF (90%) at slow | `signoff`, check electrical |
| Hold buffers under 10% of cell area | 0.60% (378 cells, 6,173 um2 of 1,025,443 um2) | `scripts/hold_buffers.py` |
| SRAM clocks 1.0 to 1.2 ns ahead (slow), at least 0.45 ns (fast) | **missed** on the view SPEFs: 0.983 to 1.314 ns at slow and 0.427 to 0.618 ns at fast; 4 of the 16 SRAMs inside both bounds, connection banks 0 and 2 the shortest | `scripts/sram_clock_offset.py` on the view SPEFs |
| Insertion delay and skew per clock (reported) | mean and skew at the registers, slow: clk 3.207 ns, 0.587 ns (7,386 pins); reg_clk 3.344 ns, 0.058 ns; tap_tck 1.149 ns, 0.134 ns; fast: clk 1.412 ns, 0.229 ns; typical in the integration notes | `scripts/clock_report.py` with the view SPEFs |
| Static IR drop within 2% at 1.25 times the greater power | 0.49% on `VSS` and 0.47% on `VDD` (limit 1.6%) at 134.1 mW over March C-, the greater power (sustained stream: 92.6 mW, 0.38%); 0.62% at 1.25 times, leaving 1.38% to the chip | `signoff`, checks power and ir, each window |
| Eight chains within 2%, lockup latches | 934 to 935 flops (0.11%), two lockup latches at the ends of the reg_clk run inside chain 6 | `runs/chain_report.txt` |
| Scan shift through every chain | 8 passed, 0 failed on the final netlist | `scripts/scan_shift.sh` |
| No control output unknown after reset (four-state) | 0 unknown in 12,900 samples on the final netlist | `scripts/xcheck.sh --netlist` |
| BIST March C- on all sixteen SRAMs, status over the TAP | over the TAP on the final netlist all sixteen pass with good SRAMs, and with one fault planted in macro 11 exactly that macro fails (893 TCK and 5,247 clk cycles); every bench run passes on the synthesized and final netlists (gatesim, 22 of 22) | `scripts/bist_netlist.sh`; `signoff`, check gatesim |
| Hand-off views read back | 7 of 7 items pass, and 4 planted faults fail | `scripts/check_views.sh` |

Of the command's checks in run B6, 30 passed (rebuilt, design, size,
bench, structure, placement, antenna, equiv, rtl, crossings, grid, macros,
coverage, parasitics, electrical, slack, corners, exceptions, clocks,
constrained, sdc, power, routing, gatesim, mutants, ir, lvs, drc, goals
and faults). Lock was not applicable because B6 ran in a clone outside the
folder of the locked limits, and `signoff lock` in the main checkout
passes; frozen and levels do not apply, and record wrote the run's
figures to `runs/signoff.csv` (`--record`). The rtl check passed with 9
of its 27,431 compare points (`u_mask_hash.bucket`) resting on 20,000
random cycles rather than a full proof, as its note says. Of the own
scripts all passed but the SRAM clock lead.

## Building and testing

The test command, which CI runs:

    make ci

It runs `signoff run signoff/nunatak_fw.toml --only lock,design,bench,coverage,mutants`,
the flow through detailed placement and scan stitching, `signoff run --early`
on the stitched database, the floorplan and scan check
(`scripts/check_floorplan.py`) and that check once on a planted bad setting,
which must fail. Other targets:

| Target | What it does |
|---|---|
| `make bench` | every testbench run in Verilator, without sign-off |
| `make model` | the two Murphi models of the connection table (needs rumur; outside CI) |
| `make flow-synth`, `flow-floorplan`, `flow-place`, `place` | flow stages, each saving a database under `build/flow`; `place` ends with the stitched chains |
| `make flow-cts`, `flow-grt`, `flow-grt-repair`, `flow-route`, `flow-antenna`, `flow-eco`, `flow-close`, `flow-lead`, `flow-mend`, `flow-final` | clock tree, global route, timing repair on the global routes, detailed route, antenna diodes, the ECO on the routed database (setup repair by sizing on the extraction, buffers after gates that have no larger size, ties and diodes beside their pins, electrical repair, reroute of the changed nets, kept only if it does not leave timing or slew worse), the closing ECO (one more round on the ECO's result: sizing, buffers beside SRAM inputs, far clock pins onto near leaf buffers, hold, and the nets of the router's markers routed anew with the router's full iteration schedule, kept on the same terms), the SRAM clock lead (delay chains at the register roots and a trim chain for each SRAM's clock, chosen on the extraction, then sizing and hold repair; kept only if the lead is met and setup, slew, routing and antennas are clean, and passing the closing ECO's result on when no root chain fits), the route mend (the nets of router markers still left get each Metal5 guide over an SRAM moved to Metal3 in the channel beside the SRAM's nearer edge and are routed again with the full schedule, kept only if the markers fall, no net is over the antenna ratio and setup, slew and capacitance are no worse; an input without markers passes unchanged), fill with the final netlist and GDS; `make` alone runs to `flow-final`; `make flow-routed-image` draws the final layout |
| `make chain-report` | `runs/chain_report.txt` from the final database: each chain's length and shift order, and each lockup latch with its position and neighbours |
| `make test-final` | the exit simulations on the final netlist: scan shift through every chain, and March C- BIST over the TAP on good SRAMs and with one planted fault (`scripts/bist_netlist.sh`) |
| `scripts/scan_shift.sh`, `scripts/xcheck.sh` | scan shift simulation through every chain; four-state check of RTL or a netlist |
| `scripts/sram_clock_offset.py`, `scripts/clock_report.py`, `scripts/hold_buffers.py` | SRAM clock lead against the launching registers; insertion delay and skew per clock and utilization (fails where a clock has no built tree); hold-buffer share of the cell area |
| `make views` | hand-off views from the final database into `build/flow/results/ihp-sg13g2/nunatak_fw/base/views`: GDS, final netlist, LEF abstract with pin antenna areas, SPEF at the slow, typical and fast corners, a Liberty view and a standalone SDC per mode and corner; the LEF and Liberty views are also committed in `views/` |
| `make check-views` | reads the views back: files, LEF pins, antenna areas and partial metal areas, each Liberty view's pins and arcs, netlist with each SPEF, each SDC in a session that sources nothing; then four planted faults in the views, each of which must fail |
| `make flow-timing` | placed timing of the four modes |
| `make signoff` | the sign-off of record: builds every stage and the views, runs `signoff run` on the base variant's final database and, beside it, the own scripts on that database, its netlist and the views' SPEF (chain report, scan shift, netlist BIST, four-state check, SRAM clock lead, hold-buffer share, clock report, views and their planted failures); prints one line each and fails when any fails. `make signoff SIGNOFF_FLAGS=--record` also renews `runs/signoff.csv` after a change that moves the main figures |

`build/` should be a link to a folder outside the checkout (for example
under `/var/cache`). A stage is redone when the content of its inputs
changes.

Tools the project needs: the `signoff` command (the project's sign-off; only
its SIGNOFF PASS counts as signed off), OpenROAD with OpenROAD-flow-scripts
in `$FLOW_HOME`, Yosys with its slang front end, Verilator, Icarus Verilog,
KLayout, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`. `make model` also
needs rumur and a C compiler.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench, four-state check bench, SRAM fault model |
| `model/` | reference model that writes the bench programs |
| `tests/cases/` | bench programs (generated by `model/nunatak_model.py`) and planted faults |
| `formal/` | Murphi models |
| `constraints/` | SDC for the modes func, shift, capture and bist |
| `flow/` | flow settings and the stage scripts |
| `signoff/` | sign-off configuration and the locked limits |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, design review, models, test description, integration |
| `runs/` | run table and records |

## RTL freeze

The RTL was frozen at commit 3a090de, the RTL of runs P19 to B1. Commit
05840fd changed it to mend defects seen at the ports: the BIST status on a
rerun, the default action of a key that meets a `CONFIG` write, the
register acknowledge across a core reset, `CORE_RESET` after a replayed
clear, the TAP's update edge and `key_ready` between BIST runs and after a
full FIFO. Commit 7c805c0 has a core reset clear the TAP's done
synchronizer, so that `MBIST_STATUS` reads 0 from the reset until the next
done whatever TCK does. Each has a bench test that fails on the earlier
RTL. That RTL is laid out anew from synthesis by a clean `make signoff`
(run B6), not by an ECO on B1's database, so no ECO script or patch
stands beside the flow. Later RTL changes need a reason from a report, a
review finding or a failing test, named in the commit.

## Open items

- The SRAM clock lead (DR-8) is missed. On run B6's view SPEFs it is
  0.983 to 1.314 ns at slow and 0.427 to 0.618 ns at fast
  (`scripts/sram_clock_offset.py`, which `make signoff` runs and which
  fails there), and 4 of the 16 SRAMs (connection banks 1 and 3) lie
  inside both bounds. The west column's connection banks 0 and 2 have the
  shortest lead, 0.983 to 0.999 ns at slow and 0.427 to 0.431 ns at fast,
  because their SRAM clocks arrive at 2.231 to 2.247 ns at slow against
  2.071 to 2.075 ns for connection banks 1 and 3. The rule banks' SRAM
  clocks come at 1.973 to 2.032 ns and their launching registers at 3.261
  to 3.287 ns, so they lead by 1.230 to 1.314 ns. The lead stage weighs
  root chains on placement estimates of the new nets, and none fitted its
  window of 1.05 to 1.18 ns at slow with 0.47 ns at fast (the smallest
  chain took the shortest lead from 0.983 to 1.248 ns at slow), so it
  passed the closing ECO's result unchanged, as in B5. A trim chain can
  shorten an SRAM's lead but not lengthen it, so the west column's
  connection-bank clock branches have to be made shorter in the clock tree
  stage. The SRAM read and write paths meet setup and hold at sign-off on
  the sign-off command's extraction (run B6).
- The closing ECO's launching-register step (Q slew from 0.3 to 0.45 ns
  on paths under 0.1 ns) sized no register in T3, on L2's database, in B1,
  B5 or B6, since the weak-driver step takes registers over 0.45 ns.
  Whether it still earns its place is open.
- The ECO's setup repair sizes on the extraction, which the resizer keeps
  for a net whose cells only change size; nets whose pins change take the
  placement estimate, so the buffers after weak drivers are judged only
  once routed. Its rule for keeping a round (TNS at most twice as large
  where the worst slack gains 50 ps) was written after E9 had been
  measured.
- The floorplan shares ties in pin and bit order, and the placer leaves
  135 of 700 ties more than 500 um from their nearest pin (A2's database;
  already so after global placement). The ECO moves them beside their pins
  and adds ties; sharing them by distance in the floorplan would spare the
  early stages those wires. Likewise the diode repair puts a diode for an
  SRAM pin at the macro's corner, and the ECO moves it.
- Every stage before the closing ECO stops the router after twelve
  iterations. Only the closing ECO, the lead stage and the route mend run
  its full schedule of 64, on the nets of their input's markers.
- The closing ECO and the lead stage give the nets of their input's
  markers fresh global routes with Metal5 blocked over the SRAMs. In
  probes M1 to M3 on B6's closing database (`runs/clean_b6.rst`) the
  incremental global route gave the one marked net exactly its old guides,
  Metal5 over an SRAM included, under a blockage, under region adjustments
  and with the SRAMs left blocks, so those stages' blockage did not act on
  that net; the route mend, which rewrites such a guide by rule, stands in
  for it. The mend's rule moves only Metal5 guides that lie inside an
  SRAM's box, and it has met one net (B6).
- The channel mouths of the west column are the most crowded part of the
  block. An 83 um channel holds about 363 horizontal tracks on Metal3 and
  Metal5 once its supply straps are counted, and on B4's ECO database
  about 288 wires crossed connection bank 2's mouth, with 53 more over the
  edges of its SRAMs (`runs/clean_b4.rst`; review finding R3-1). Over an
  SRAM a net can change rows only on Metal4, which the macro fills, so a
  net on a Metal5 row beyond the first strap inside the macro's edge
  meets the strap on its way back to the channel. B6's detailed route
  left 125 markers, 39 of them in and over that channel; its closing ECO
  left one, a net trapped on Metal5 over an SRAM's edge, which the route
  mend took off. Narrower register read
  and write paths to the banks would leave margin.
- The SRAM inputs over 0.50 ns at slow get a buffer beside their pins in
  the closing ECO (one in B5 and in B6), and the long wire then ends at that
  buffer's input; the long wires themselves stay.
- The routing-layer settings of the global route, its repair, the
  detailed route and the antenna stage are still written out in each
  script, while the ECO stages share theirs.
- S6 (merge result through the meter's select, add and burst check) had
  no margin at placement in B2, where ABC's area script had mapped the
  burst check's carry as a ripple. The flow maps with ABC's speed script
  (`ABC_AREA = 0`, runs P24 to P26). B6's worst setup path at sign-off
  is on S6 (`u_rule_merge.meter_select[13]` to
  `u_meter.g_bucket[8].level_q[10]`, +0.120 ns at slow). The kept prefix trees and then the reserve stage
  on the merge and meter side are the fallbacks.
- The sweep gets no slot while a key is offered in every slot. An entry
  that no key probes for a whole time-stamp wrap then reads as live again.
  The integration notes (Known limits) give the exact condition on the
  offered load under which ageing is guaranteed. At the gateway's 29.8 Mpps
  at least half of the slots are idle, so this is a limit of the synthetic
  full-rate stream only. It is not fixed.
- Mutant survivor 3 (`fw_verdict_out`, push stuck at 1 for the FIFO slot
  past the last valid entry) changes `verdict_data` only while
  `verdict_valid` is low. The bench does not yet check `verdict_data` while
  it is not valid, so the mutant stays a listed survivor.
- The TAP's run request and its acknowledge form a handshake that ends
  within seven TCK cycles while TCK is at most a quarter of clk (the rated
  ratio is 1 to 5.9). A `tap_trst_n` within about one clk cycle of the falling edge
  in Update-IR can cancel the request before the core takes it, and the
  previous result then stays visible.
- The bench's core resets with TCK stopped or slow (the `bist_fault`
  run) all follow a finished run, with `rst_n` low for 4 clk cycles about
  20 cycles after TCK stops. A core reset during a March with TCK stopped
  is not tested, and the slow TCK runs at 167 kHz only, with the reset in
  its low half at three phases. The Run-Test/Idle and Pause-DR cases pass
  on the RTL before 7c805c0 as well, so they guard those states without
  showing the defect.
- Mutant survivors 16 (`u_tap.u_acknowledge_sync.q` stuck at 1) and 100
  (`u_mbist.run_acknowledge` stuck at 1) shorten the TAP's run request to
  one TCK cycle. At the rated clocks (about 5.9 clk cycles a TCK cycle)
  the core still takes every request and clears done, and the TAP's
  synchronized done is 0 from 2.5 TCK cycles after the Update-IR, while the
  first Capture-DR of `MBIST_STATUS` needs a second IR scan and comes at
  least 9.5 TCK cycles later. A probe that reads the status as early as the
  protocol allows passed on both mutants at clk periods of 8.51, 12 and
  100 ns and failed them only at 200 ns against a 20 MHz TCK, outside the
  rated clocks, so no bench test catches them.
- Mutant survivor 99 (`request_level` stuck at 0 where `request_after_reset`
  is set) differs only at a `reg_clk` edge with `reg_req` low and the
  port's request level high, which the register-port protocol excludes (a
  monitor found none in 24,126 edges with the level high over the eleven
  bench runs). A master that withdraws a request before its acknowledge
  and raises a `STATUS` clear in its place after a core reset shows it.
