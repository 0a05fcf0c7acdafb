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

The block is **not signed off**. The make flow runs from synthesis to
detailed routing, an ECO on the routed database, antenna diodes, fill and
GDS. The last full sign-off run was made on R9, before the ECO stages and
the present supply grid existed (run F1, `signoff run
signoff/nunatak_fw.toml`, figures in `runs/signoff.csv`). It ends in
SIGNOFF FAIL: 22 checks pass, and routing, antenna, drc, lvs, slack,
clocks and electrical fail. Each failure stands in `signoff/pending` with
its figure. Later runs (R11, R12, E1, E2) have stage figures only.

## Targets and results

| Target (specification) | Measured | Run |
|---|---|---|
| Throughput at least 500 keys per 1,000 cycles | 500 | `signoff --only bench`, run `workload` |
| Key to verdict at most 8 cycles | 6 | same run |
| About 31,000 cells, `METERS` 16 to 48 | 36,123 logic cells at `METERS` = 42 without ABC buffers (627,723 um2), 36,827 with tie cells | floorplan stage, run P19 |
| Sixteen 512x64 SRAMs | 16 macros, 2,401,638 um2 | floorplan stage, run P19 |
| Outline 3:2 at 56% starting utilization | 2876.64 x 1917.72 um die (1.500), 56.0% at the synthesized netlist, 59.7% as placed | run P19 |
| Core clock 117.5 MHz, every mode, both corners | setup -2.255 ns at slow in func, capture and bist (1,428 endpoints); hold -0.005 ns at fast; shift meets (sign-off F1). The stage's own extraction of E2's routed database gives func -0.396 ns at slow | `signoff`, run F1; ECO stage, run E2 |
| Hold buffers under 10% of cell area | 0.51% (320 cells, 5,238 um2 of 1,021,845 um2) on E2's routed database | `scripts/hold_buffers.py`, run E2 |
| SRAM clocks 1.0 to 1.2 ns ahead (slow), at least 0.45 ns (fast) | missed with extracted parasitics: 0.865 to 1.133 ns slow, 0.378 to 0.491 ns fast; the four pins of connection bank 0's two macros are the short ones (SRAM clock 2.113 ns slow against 1.92 elsewhere). Placement estimate of C7: 1.072 to 1.160 and 0.445 to 0.488 ns | `scripts/sram_clock_offset.py --spef`, run E2 |
| Static IR drop within 2% at 1.25 times the greater power | 0.318% on VDD, 0.317% on VSS (limit 1.6%) at 78.59 mW on the BIST run, the greater power (traffic run: 67.07 mW, 0.28%); the BIST run is now the `[power]` workload | `signoff --only power,ir`, run I1 on R9 |
| Eight chains within 2%, lockup latches | 933 to 934 flops (0.11%), one lockup latch | `runs/chain_report.txt`, run P22 |
| Scan shift through every chain | 8 passed, 0 failed on the netlist of E2's routed database (after the ECO; no fill or diodes yet) | `scripts/scan_shift.sh --database`, run E2 |
| No control output unknown after reset (four-state) | 0 unknown in 12,900 samples on the netlist of E2's routed database | `scripts/xcheck.sh --netlist`, run E2 |
| BIST March C- on all sixteen SRAMs, status over the TAP | passes on RTL and in gatesim on the final netlist of R9 (all bench runs, `tap_bist` among them) | `signoff`, run F1 |

Checks that pass in run F1: design, size, bench, coverage (99.6% of lines,
99.1% of branches), mutants (29 of 30, 20 of 20 in control logic),
structure, equiv, rtl, crossings, gatesim, placement, grid, macros,
parasitics, corners, sdc, constrained, exceptions, power, ir, goals and
faults. The lock was not compared in that run; CI compares it.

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
| `make flow-cts`, `flow-grt`, `flow-grt-repair`, `flow-route`, `flow-eco`, `flow-antenna`, `flow-final` | clock tree, global route, timing repair on the global routes, detailed route, the ECO on the routed database (repair on extracted wires, reroute of the changed nets), antenna diodes, fill with the final netlist and GDS; `make` alone runs to `flow-final` |
| `make runs/chain_report.txt` | the chain report of the stitched database |
| `scripts/scan_shift.sh`, `scripts/xcheck.sh` | scan shift simulation through every chain; four-state check of RTL or a netlist |
| `make views` | hand-off views from the final database into `build/flow/results/ihp-sg13g2/nunatak_fw/base/views`: GDS, final netlist, LEF abstract, SPEF per corner, a Liberty view per mode and corner, and the mode SDCs |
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

- Setup at sign-off missed by 2.255 ns in F1 because the platform's wire
  capacitance for Metal5 is less than half of the extraction's. With values
  fitted to the extraction, the routed databases extract at -0.458 ns (R11)
  and -0.283 ns (R12) (`runs/eco_first.rst`).
- The ECO stage leaves setup worse than it found it: -5.257 ns after its
  route on R11 (an untouched net rerouted along a 927 um detour) and
  -0.396 ns on R12 (-0.283 before). The ECO and antenna stages now stop
  when setup ends more than 20 ps worse, so `make` does not reach the GDS
  until this is mended. Why the router took the detour is not found.
- Detailed routing leaves markers where the channels of the connection
  banks meet the pins of both macros of a bank: 416 in R11, 126 in R12
  (the new grid, no global-route overflow), 41 after the ECO's route on
  R12 (E2), 343 after it on R11. The channel width against the pins that
  face it needs a floorplan change.
- The deck's TopVia1 width and Metal5 space markers along the supply grid
  (3,181 of 3,191 in F1) came from a Metal5 strap pitch that drifted across
  the rails. The grid now centres each Metal5 strap on a rail of its own net
  (G2, `runs/power_grid_rail_aligned.rst`); a probe of the kit's deck on the
  grid finds none of them. R11 and its ECO still carry the old grid; P22
  and its route R12 have the new one, but no final database or sign-off
  run of it exists yet.
- Scan shift and the four-state check on a final netlist with fill and
  diodes (both pass on E2's routed netlist).
- The SRAM clock lead of connection bank 0 misses DR-8 with extracted
  parasitics (0.865 ns slow, 0.378 ns fast, run E2); the clock tree stage's
  placement estimate does not show it.
- The hand-off views (`make views`) are tested on a global-routed
  database only.
- The ECO stage's repair leaves new nets to wire-load estimates until they
  are routed (EST-0027); its figures after routing come from a new
  extraction.
- A channel carries fewer horizontal tracks than its bank sends out when
  the supply straps are counted (review finding R3-1). Global routing has
  no overflow after the tie cells were shared, but narrower register read
  and write paths to the banks would leave margin.
- The hold-repair steps of the clock-tree, global-route and repair stages
  repeat each other and belong in one procedure.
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
