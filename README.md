# Nunatak-FW

Nunatak-FW is the stateful firewall lookup block of an automotive central
gateway. For every frame the gateway switch's parser sends a 144-bit key
descriptor. The block searches four exact-match rule tables of 512 rules in
parallel, probes and updates a d-left connection table of 2,048 entries,
charges a leaky-bucket meter and returns a 24-bit verdict six cycles later.
It accepts one key every two cycles of its 117.5 MHz core clock (58.75 M
keys/s). It is built flat in IHP SG13G2 as one level, `nunatak_fw`, with
sixteen 512x64 SRAMs, full scan, March C- memory BIST and an IEEE 1149.1 TAP.

![Placed layout: the logic field between two columns of four SRAM tiles](runs/placed.png)

![Final layout of A2's database after fill](runs/routed.png)

The block is **not signed off**. The make flow runs from synthesis to
detailed routing, an ECO on the routed database, antenna diodes, fill,
GDS and the hand-off views. In the last run of the whole flow (P23, R13, E4,
A2; record in `runs/scan_run_inside_chain.rst`) the antenna stage stopped at
its own check, because its diodes left func setup 49 ps worse than the ECO
had (-0.499 against -0.450 ns). Its refused database was finished by hand in
a flow variant of its own and judged by the full sign-off run F3 (`signoff
run signoff/nunatak_fw.toml -D variant=a2`, figures in `runs/signoff.csv`).
F3 ends in SIGNOFF FAIL: 24 checks pass; antenna failed only on its old
pending row, since no net is over the ratio any more, and the row is
removed; routing, lvs, slack, clocks and electrical are open; drc passes
(the deck's items; density is not checked). Each failure stands in
`signoff/pending` with its figure.

## Targets and results

| Target (specification) | Measured | Run |
|---|---|---|
| Throughput at least 500 keys per 1,000 cycles | 500 | `signoff --only bench`, run `workload` |
| Key to verdict at most 8 cycles | 6 | same run |
| About 31,000 cells, `METERS` 16 to 48 | 36,123 logic cells at `METERS` = 42 without ABC buffers (627,723 um2), 36,827 with tie cells | floorplan stage, run P19 |
| Sixteen 512x64 SRAMs | 16 macros, 2,401,638 um2 | floorplan stage, run P19 |
| Outline 3:2 at 56% starting utilization | 2876.64 x 1917.72 um die (1.500), 56.0% at the synthesized netlist, 59.7% as placed | run P19 |
| Core clock 117.5 MHz, every mode, both corners | setup -0.493 ns at slow in func, capture and bist (616 of 17,608 endpoints, TNS -83.98 ns), worst on `u_conn_track.forward_hit[3]`, most of the rest on the meter's level registers; hold +0.011 ns; shift meets | `signoff`, run F3 |
| Hold buffers under 10% of cell area | 0.50% (315 cells, 5,144 um2 of 1,029,251 um2) on the final database | `scripts/hold_buffers.py`, run F3's database |
| SRAM clocks 1.0 to 1.2 ns ahead (slow), at least 0.45 ns (fast) | missed with extracted parasitics: 0.510 to 0.875 ns slow, 0.225 to 0.379 ns fast (F2: 0.885 to 1.150 and 0.385 to 0.498); shortest at connection bank 0, whose clock trunk is guided along a 1,498 um detour (about 500 um at the other banks) | `scripts/sram_clock_offset.py --spef`, run F3's database |
| Static IR drop within 2% at 1.25 times the greater power | 0.29% on VDD, 0.32% on VSS (limit 1.6%) at 81.4 mW on the BIST run, the greater power (traffic run on R9: 67.07 mW) | `signoff`, run F3; run I1 |
| Eight chains within 2%, lockup latches | 933 to 934 flops (0.11%), two lockup latches at the ends of the reg_clk run inside chain 7 | `runs/chain_report.txt`, run P23 |
| Scan shift through every chain | 8 passed, 0 failed on the final database (fill and diodes in) | `scripts/scan_shift.sh --database`, run F3's database |
| No control output unknown after reset (four-state) | 0 unknown in 12,900 samples on the final netlist | `scripts/xcheck.sh --netlist`, run F3's database |
| BIST March C- on all sixteen SRAMs, status over the TAP | passes on RTL and in gatesim on the final netlist (all bench runs, `tap_bist` among them) | `signoff`, run F3 |

Checks that pass in run F3: lock, design, size, structure, bench, coverage,
mutants, equiv, rtl, crossings, gatesim, placement, grid, macros,
parasitics, corners, sdc, constrained, exceptions, power, ir, drc, goals and
faults.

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
| `make flow-cts`, `flow-grt`, `flow-grt-repair`, `flow-route`, `flow-eco`, `flow-antenna`, `flow-final` | clock tree, global route, timing repair on the global routes, detailed route, the ECO on the routed database (repair on extracted wires, reroute of the changed nets), antenna diodes, fill with the final netlist and GDS; `make` alone runs to `flow-final`; `make flow-routed-image` draws the final layout |
| `make runs/chain_report.txt` | the chain report of the stitched database |
| `scripts/scan_shift.sh`, `scripts/xcheck.sh` | scan shift simulation through every chain; four-state check of RTL or a netlist |
| `make views` | hand-off views from the final database into `build/flow/results/ihp-sg13g2/nunatak_fw/base/views`: GDS, final netlist, LEF abstract, SPEF per corner, a Liberty view per mode and corner, and the mode SDCs |
| `make check-views` | reads the views back: files, LEF pins, each Liberty view's pins and arcs (fast clock-to-output under 0.9 of slow), netlist with each SPEF, each mode SDC; then the same check on a planted bad view, which must fail |
| `make flow-timing` | placed timing of the four modes |
| `make signoff` | the whole sign-off run |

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

The RTL is frozen at commit 3a090de, the RTL of runs P19 to R9. Later RTL
changes need a reason from a report, a review finding or a failing test,
named in the commit.

## Open items

- Setup misses by 0.493 ns in F3 (616 endpoints, TNS -83.98 ns). The
  `scan_in[7]` bound of F2 is gone, since every chain now starts on a clk
  flop. The worst path is `u_conn_track.compare_tuple` to
  `u_conn_track.forward_hit`; 615 of the misses are the meter's level
  registers behind `u_rule_merge.meter_select`.
- The ECO's repair on the routed database overstates its gain, and its
  20 ps check guards only the worst slack. On R13 it took the worst
  endpoint from -0.475 to -0.450 ns but TNS from -8.7 to -104.5 ns (E4):
  a buffer that the repair put into the meter's select tree cost every
  bucket 0.19 ns once routed. The changed nets take the placement
  estimate, which stays below the routed length in the crowded field
  (also E3, `net33913`: 0.191 pF against 0.284 pF). Global routes as the
  estimate source fail in a session on a routed database (RSZ-0074, probe
  E5), and a larger wire capacitance in the estimate made the repair worse
  (-1.080 ns, probe E6).
- The antenna stage stops the make flow after E4: its second round of 33
  diodes took the router from 43 to 77 markers and setup from -0.450 to
  -0.499 ns (A2). Its database reached sign-off only by hand (F3). The
  first round alone leaves -0.548 ns (probe A3), so the diodes on long
  critical nets need a timing repair after them.
- Router markers: F3 has 34 (5 Metal3 shorts against the rails in the logic
  field, 24 Metal4 shorts against SRAM supply pins at the pin edges, 5
  Metal5 shorts between signals) and 21 shorts; lvs: 3 shorts, one of them
  joining VDD and VSS with a signal net.
- The SRAM clock lead misses DR-8 on every macro in F3 (0.510 to 0.875 ns
  slow). Connection bank 0's trunk (`sram_clock_channel1_0_1_clk`) is
  guided from its tile buffer west to the core edge and back on Metal5,
  1,498 um for a 494 um span, because Metal3 in its channel is full and
  Metal4 is blocked over the macros. A probe with the clock nets on Metal4
  and Metal5 (K1) cured that net but moved the detour to the east column
  and left overflow. Why the other banks' leads fell from F2 to F3 was not
  traced.
- Clock-pin slew at typical is 417.95 ps on 6 pins, worst in connection
  bank 0 (F3). Register-tree nets such as `clknet_6_3_0_clk_regs` serve
  capture registers in two channels of one column and are guided around
  the macro between them (2,189 um for a 641 um span). A tree branch for
  each channel, as the SRAMs have, was not tried.
- Slew over the limit at the SRAMs' A_DIN pins (65 pins at slow, worst
  1.143 ns) and at the tied A_BM and A_BIST_BM pins at typical (42) and
  fast (94), F3.
- A channel carries fewer horizontal tracks than its bank sends out when
  the supply straps are counted (review finding R3-1). Global routing has
  no overflow after the tie cells were shared, but narrower register read
  and write paths to the banks would leave margin.
- The hold-repair steps of the clock-tree, global-route and repair stages
  repeat each other and belong in one procedure.
- The views check (`make check-views`) passed on the views of F3's
  database, written by the view script in that variant; `make views` itself
  needs the base variant's final database, which the refused antenna stage
  did not write.
- S6 (merge result through the meter's select, add and burst check) has no
  margin at placement. The reserve stage on the merge and meter side is the
  planned fallback.
- The sweep gets no slot while a key is offered in every slot. An entry
  that no key probes for a whole time-stamp wrap then reads as live again.
  At the gateway's 29.8 Mpps at least half of the slots are idle, so this is
  a limit of the synthetic full-rate stream only. It is not fixed.
- Mutant survivor 3 (`fw_verdict_out`, push stuck at 1 for the FIFO slot
  past the last valid entry) changes `verdict_data` only while
  `verdict_valid` is low. The bench does not yet check `verdict_data` while
  it is not valid, so the mutant stays a listed survivor.
- The cell count is 36,123 against the planned 31,000 (within the limit
  of 62,000).
