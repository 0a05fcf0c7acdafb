# Nunatak-FW

Nunatak-FW is the stateful firewall lookup block of an automotive central
gateway. For every frame the gateway switch's parser sends a 144-bit key
descriptor. The block searches four exact-match rule tables of 512 rules in
parallel, probes and updates a d-left connection table of 2,048 entries,
charges a leaky-bucket meter and returns a 24-bit verdict six cycles later.
It accepts one key every two cycles of its 117.5 MHz core clock (58.75 M
keys/s). It is built flat in IHP SG13G2 as one level, `nunatak_fw`, with
sixteen 512x64 SRAMs, full scan, March C- memory BIST and an IEEE 1149.1 TAP.

![Final layout after fill, clean run B1 (RTL before 05840fd)](runs/routed.png)

The block is not signed off. The sign-off of record is a clean `make
signoff`: it rebuilds every stage from an empty build folder, runs the
`signoff` command on that database and then the project's own scripts.

Run B2 is that run for the current RTL (commit 05840fd, which mends
defects seen at the ports), at fourteen threads (record in
`runs/clean_b2.rst`). Its ECO stage ended at -0.239 ns of setup on the
flow's extraction (TNS -39.5 ns), on the meter's burst check into the
verdict FIFO and the meter levels, 0.20 ns short of where B1 stood at the
same point, and the closing ECO's sizing took it to -0.025 ns. The closing
ECO's diode repair then stopped with DPL-0036, so B2 reached no lead
stage, views or sign-off. The diode step is mended.

Run B3, of commit fe3f75c, which synthesizes with ABC's speed script for
the meter's carry, met setup after detailed routing (+0.186 ns) and
after its ECO stage (+0.099 ns on the flow's extraction, TNS 0), but its
routing did not clear: its register tree joined channels of one tile
column, its global route overflowed in one channel of the west column,
and its ECO stage ended with 700 router markers, 691 of them shorts and
616 in and over that channel. It
was stopped in the closing ECO (record in `runs/clean_b3.rst`). Run B4,
of commit 54d7bbd, builds a tree for each channel below a tap of its own
(runs C7 and C8); it started from an empty build at fourteen threads,
met setup and hold from its global route repair on (+0.054 ns there,
+0.160 ns and +0.012 ns at fast after its ECO stage, 54 overflows against
B3's 103), but its ECO stage also ended with router markers (389, against
B3's 700). Its closing ECO then routed down to 7 markers before its diode
passes. B4 was restarted from the antenna stage at commit e400320, which
routes each diode pass in a session of its own: its ECO stage then ended
at +0.142 ns with 45 markers, against 389 before. It had not reached its
lead stage, views or sign-off when this was written (record in
`runs/clean_b4.rst`).

Run B1, of the RTL before 05840fd, built every stage from an empty folder
at ten threads with the inputs of commit 5f79c97 (record in
`runs/clean_b1.rst`). On its final database the command ended in
SIGNOFF PASS (31 checks, also with `--release`), and eight of the nine
own scripts passed; the SRAM clock lead script failed on the hand-off SPEF
(0.408 ns at fast against at least 0.45 ns). The figures in the table
below are B1's unless a row names B2. The earlier SIGNOFF PASS of run F9
was judged on an incremental build, whose database was built stage by
stage over many commits.

The make flow runs from synthesis to detailed routing, antenna diodes,
an ECO on the routed database, a closing ECO on its result, the SRAM
clock lead set on the extraction, fill, GDS and the hand-off views. Every
stage runs with fourteen threads (`FLOW_CORES` in `flow/flow.mk`, which the
command line cannot override), since a run repeats exactly only at a fixed
thread count. Run B1 used ten.

## Targets and results

All figures are from run B1 (commit 5f79c97, the RTL before 05840fd)
unless the row names another run.

| Target (specification) | Measured | Run |
|---|---|---|
| Throughput at least 500 keys per 1,000 cycles | 500 | `signoff`, check bench, run B1 |
| Key to verdict at most 8 cycles | 6 | same run |
| About 31,000 cells, `METERS` 16 to 48 | 36,123 logic cells at `METERS` = 42 without ABC buffers (627,723 um2), 36,827 with tie cells | floorplan stage, run P19 (same RTL and synthesis as B1) |
| Sixteen 512x64 SRAMs | 16 macros, 2,401,638 um2 | `scripts/clock_report.py`, run B1 |
| Die area at most 5,517,000 um2, 3:2 | 2876.64 x 1917.72 um, 5,516,590 um2 (1.500); utilization 63.6% with the macros on the final database | `signoff`, check goals; `scripts/clock_report.py`, run B1 |
| Core clock 117.5 MHz, every mode, slow and fast corners | setup +0.116 ns at slow in func, capture and bist (worst `u_rule_merge.meter_select[31]` to `u_meter.g_bucket[38].level_q[2]`), shift +3.056 ns; hold +0.117 ns at slow (shift), +0.013 ns at fast | `signoff`, check slack, run B1 |
| Slew and capacitance within the limits, with headroom | no pin over; worst slew 0.489 of 0.595 ns (82%, an SRAM data input), worst capacitance 255.5 of 300 fF (85%) at slow | `signoff`, check electrical, run B1 |
| Hold buffers under 10% of cell area | 0.51% (326 cells, 5,323 um2 of 1,040,508 um2) | `scripts/hold_buffers.py`, run B1 |
| SRAM clocks 1.0 to 1.2 ns ahead (slow), at least 0.45 ns (fast) | **missed** on the hand-off SPEF and on sign-off's extraction: 1.126 to 1.204 ns slow, 0.408 to 0.434 ns fast. Met on the flow's extraction, which scales resistance too: 1.103 to 1.167 ns and 0.473 to 0.500 ns | `scripts/sram_clock_offset.py`, run B1 |
| Insertion delay and skew per clock (reported) | mean and skew at the registers, slow: clk 3.608 ns, 0.767 ns (7,381 pins); reg_clk 3.948 ns, 0.069 ns; tap_tck 0.939 ns, 0.094 ns; fast: clk 1.593 ns, 0.452 ns; typical in the integration notes | `scripts/clock_report.py` with the view SPEFs, run B1 |
| Static IR drop within 2% at 1.25 times the greater power | 0.54% on VDD and on VSS (limit 1.6%) at 134.2 mW over March C-, the greater power (sustained stream: 92.6 mW, 0.40%); 0.68% at 1.25 times, leaving 1.32% to the chip | `signoff --only power,ir` on run B2's routed database before the antenna stage |
| Eight chains within 2%, lockup latches | 933 to 934 flops (0.11%), two lockup latches at the ends of the reg_clk run inside chain 7 | `runs/chain_report.txt`, run B1 |
| Scan shift through every chain | 8 passed, 0 failed on the final netlist | `scripts/scan_shift.sh`, run B1 |
| No control output unknown after reset (four-state) | 0 unknown in 12,900 samples on the final netlist | `scripts/xcheck.sh --netlist`, run B1 |
| BIST March C- on all sixteen SRAMs, status over the TAP | over the TAP on the final netlist all sixteen pass with good SRAMs, and with one fault planted in macro 11 exactly that macro fails (893 TCK and 5,247 clk cycles); passes in gatesim on the final netlist | `scripts/bist_netlist.sh`; `signoff`, check gatesim, run B1 |
| Hand-off views read back | 7 of 7 items pass, and 4 planted faults fail | `scripts/check_views.sh`, run B1 |

Checks that pass in run B1: all 31 that apply (rebuilt, design, size,
structure, placement, antenna, grid, coverage, equiv, bench, macros,
crossings, parasitics, electrical, slack, corners, routing, power,
exceptions, constrained, clocks, sdc, gatesim, ir, rtl, lvs, mutants, drc,
goals, faults and record). Lock was not applicable because B1 ran in a
clone outside the folder of the locked limits; `signoff lock` in the
main checkout passes. Frozen and levels do not apply.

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
| `make flow-cts`, `flow-grt`, `flow-grt-repair`, `flow-route`, `flow-antenna`, `flow-eco`, `flow-close`, `flow-lead`, `flow-final` | clock tree, global route, timing repair on the global routes, detailed route, antenna diodes, the ECO on the routed database (setup repair by sizing on the extraction, buffers after gates that have no larger size, ties and diodes beside their pins, electrical repair, reroute of the changed nets, kept only if it does not leave timing or slew worse), the closing ECO (one more round on the ECO's result: sizing, buffers beside SRAM inputs, far clock pins onto near leaf buffers, hold, and the nets of the router's markers routed anew with the router's full iteration schedule, kept on the same terms), the SRAM clock lead (delay chains at the register roots and a trim chain for each SRAM's clock, chosen on the extraction, then sizing and hold repair; kept only if the lead is met and setup, slew, routing and antennas are clean), fill with the final netlist and GDS; `make` alone runs to `flow-final`; `make flow-routed-image` draws the final layout |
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
full FIFO. Each has a bench test that fails on the earlier RTL. That RTL is
laid out anew from synthesis by a clean `make signoff`, not by an ECO on
B1's database. Later RTL changes need a reason from a report, a review
finding or a failing test, named in the commit.

## Open items

- The SRAM clock lead (DR-8) misses on run B1's hand-off SPEF and on
  the sign-off command's extraction (0.408 ns at fast against 0.45 ns,
  and up to 1.204 ns at slow against 1.2 ns). The lead stage had closed
  it on the flow's own extraction, whose fast SPEF carried 0.786 times the
  nominal parasitics and whose slow SPEF scaled the resistance, where
  sign-off scales only the capacitance by 1.12 and 0.88. The extraction
  now matches sign-off's (commit 77ee496, the same lead as the view SPEF
  on B1's database), but no stage has yet closed on it: that needs the
  next clean run from the antenna stage on.
- B1 crossed commits: it started at ae0c667 and took newer commits between
  stages. No pull changed the inputs of a stage that had already run, but
  no clean run has yet gone from start to end at one commit.
- The closing ECO left two router shorts on one net in B1, over an SRAM's
  edge, which the lead stage then routed anew with fresh global routes.
  The closing ECO now takes the same step from the shared ECO steps, but
  neither stage has run with the shared version; only its steps alone on
  B1's closing database.
- The closing ECO's launching-register step (Q slew from 0.3 to 0.45 ns
  on paths under 0.1 ns) sized no register in T3, on L2's database or in
  B1, since the weak-driver step takes registers over 0.45 ns. Whether it
  still earns its place is open.
- The ECO's setup repair sizes on the extraction, which the resizer keeps
  for a net whose cells only change size; nets whose pins change take the
  placement estimate, so the buffers after weak drivers are judged only
  once routed. The ECO runs two rounds (E11) and the closing ECO one more
  (E13). Their rule for keeping a round (TNS at most twice as large where
  the worst slack gains 50 ps) was written after E9 had been measured.
- The floorplan shares ties in pin and bit order, and the placer leaves
  135 of 700 ties more than 500 um from their nearest pin (A2's database;
  already so after global placement). The ECO moves them beside their pins
  and adds ties; sharing them by distance in the floorplan would spare the
  early stages those wires. Likewise the diode repair puts a diode for an
  SRAM pin at the macro's corner, and the ECO moves it.
- Each diode round puts the router's markers up: 60 to 82 in the antenna
  stage's second round (A4), 17 to 47 in the ECO's first round and 15
  to 30 in its second (E11), 7 to 14 to 21 in E12's closing round. With
  the router's full schedule (E13) each diode pass's route still ended
  with none.
- Every stage before the closing ECO stops the router after twelve
  iterations. The shorts that stood from R13 to F6 (Metal3 across the
  supply via stacks under the TopMetal1 straps, Metal4 over the SRAMs'
  supply vias) cleared only when their nets were routed anew with the
  full schedule (E13: 54 iterations).
- The SRAM clock lead (DR-8) is set by the lead stage on the extraction
  (L2 and B1 read it inside 1.0 to 1.2 and 0.45 ns, on the flow's
  extraction as it was before 77ee496). The clock tree stage still sets it on
  placement estimates, from which the routed design differs by about
  0.44 ns on the register tree, and the SRAM branch, balanced on
  estimates, spreads over 0.32 ns once routed; the lead stage's trims
  make up for both. Connection bank 0's trunk
  (`sram_clock_channel1_0_1_clk`) is guided from its tile buffer west to
  the core edge and back on Metal5, 1,498 um for a 494 um span, because
  Metal3 in its channel is full and Metal4 is blocked over the macros.
  The lead costs the SRAM input paths their time: F9's worst setup path
  (+0.055 ns) ended at an SRAM input.
- The register tree joins channels of one tile column, and no wire
  crosses a column north or south, so its nets are routed around the
  column's end (2,189 um for a 641 um span in B1). In B3 one branch
  stepped between three channels six times: at global route the read
  registers of three banks were clocked up to 3.3 ns after the field's mean (slow corner),
  which added to the 103 overflows at the channel mouths and gave hold misses of up to
  -1.77 ns that the global route's repair buffered. Taps at each
  channel's field end, with the tree built below each tap, held every
  channel's registers within 0.14 ns of the field's mean on the global
  routes and halved the overflow (C8 against C7,
  `runs/clock_tree_channel_taps.rst`). The clock tree stage builds them
  since commit 54d7bbd; B3 is built without them, and clean run B4 is the
  first with them.
- The SRAM inputs over 0.50 ns at slow get a buffer beside their pins in
  the closing ECO (31 in E13), and the long wire then ends at that
  buffer's input; the long wires themselves stay.
- A channel carries fewer horizontal tracks than its bank sends out when
  the supply straps are counted (review finding R3-1). Global routing has
  no overflow after the tie cells were shared, but narrower register read
  and write paths to the banks would leave margin.
- The routing-layer settings of the global route, its repair, the
  detailed route and the antenna stage are still written out in each
  script, while the ECO stages share theirs.
- Router markers. The channel of connection bank 2 in the west column
  is where B3's and B4's global routes overflowed (vertical, 54 in B4)
  and where most markers stand (201 of B4's 308 after detailed routing,
  mostly shorts on Metal5 and Metal4). Each diode pass of the antenna and
  ECO stages then adds about a hundred markers (B4's ECO: 101, 202, 298,
  389). A diode pass routed in a session of its own ends where the router
  alone does (122 markers), and the same pass routed after an earlier
  route in one session ends at 240 (probes D1 to D3, `runs/clean_b4.rst`).
  The antenna stage's second round and every diode pass of the ECO,
  closing ECO and lead stages now run in a session of their own
  (`flow/scripts/diode_pass.tcl`); on B4's antenna-stage database such a
  pass ended at 122 markers (probe D4). B4 was restarted from the antenna
  stage with it, and its ECO's diode passes then took the markers from 95
  to 45 instead of from 101 to 389. What crowds that one channel is open.
- S6 (merge result through the meter's select, add and burst check) has no
  margin at placement, and it is B1's worst setup path at sign-off
  (+0.116 ns). In B2 it is the worst after detailed routing (-0.769 ns,
  from a meter level register through the burst check and `exceeded` into
  the verdict FIFO's action bit) and after the ECO stage (-0.239 ns). The
  burst check's carry reaches the netlist as a ripple, because ABC's area
  script (`ABC_AREA = 1`) maps without the flow's delay target. At
  placement ABC's speed script met setup (P26: +0.001 ns, 4,175 fewer logic
  cells) and kept prefix trees in the meter reached -0.171 ns (P25),
  against -0.477 ns for B2's RTL and flow (P24; `runs/meter_carry.rst`).
  The clean run B3 takes `ABC_AREA = 0`: it met setup after the clock tree
  (-0.067 ns against B2's -0.654 ns), after detailed routing on the
  flow's extraction (+0.186 ns, TNS 0) and after its ECO stage
  (+0.099 ns). The kept trees and then the
  reserve stage on the merge and meter side are the fallbacks.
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
- The cell count is 36,123 against the planned 31,000 (within the limit
  of 62,000).
