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

![Final layout of run A1 after fill](runs/routed.png)

The block is **not signed off**. The make flow runs from synthesis to
detailed routing, an ECO on the routed database, antenna diodes, fill,
GDS and the hand-off views. The last full sign-off run (F2, `signoff run
signoff/nunatak_fw.toml`, figures in `runs/signoff.csv`, record in
`runs/eco_estimates.rst`) judged the final database of P22, R12, E3 and
A1. It ends in SIGNOFF FAIL: 23 checks pass; drc failed only on its old
pending row, since the kit's deck found no marker, and the row is removed;
routing, antenna, lvs, slack, clocks and electrical fail. Each failure
stands in `signoff/pending` with its figure.

## Targets and results

| Target (specification) | Measured | Run |
|---|---|---|
| Throughput at least 500 keys per 1,000 cycles | 500 | `signoff --only bench`, run `workload` |
| Key to verdict at most 8 cycles | 6 | same run |
| About 31,000 cells, `METERS` 16 to 48 | 36,123 logic cells at `METERS` = 42 without ABC buffers (627,723 um2), 36,827 with tie cells | floorplan stage, run P19 |
| Sixteen 512x64 SRAMs | 16 macros, 2,401,638 um2 | floorplan stage, run P19 |
| Outline 3:2 at 56% starting utilization | 2876.64 x 1917.72 um die (1.500), 56.0% at the synthesized netlist, 59.7% as placed | run P19 |
| Core clock 117.5 MHz, every mode, both corners | setup -0.307 ns at slow in func, capture and bist (271 of 17,607 endpoints, TNS -14.96 ns), worst on the scan_in[7] crossing bound; hold +0.018 ns; shift meets | `signoff`, run F2 |
| Hold buffers under 10% of cell area | 0.51% (319 cells, 5,229 um2 of 1,029,852 um2) on the final database | `scripts/hold_buffers.py`, run F2's database |
| SRAM clocks 1.0 to 1.2 ns ahead (slow), at least 0.45 ns (fast) | missed with extracted parasitics: 0.885 to 1.150 ns slow, 0.385 to 0.498 ns fast; the short ones are connection bank 0's macros, whose clock trunk is routed along a 1,468 um detour (about 500 um at the other banks) | `scripts/sram_clock_offset.py --spef`, run F2's database |
| Static IR drop within 2% at 1.25 times the greater power | 0.30% on VDD, 0.32% on VSS (limit 1.6%) at 81.28 mW on the BIST run, the greater power (traffic run on R9: 67.07 mW) | `signoff`, run F2; run I1 |
| Eight chains within 2%, lockup latches | 933 to 934 flops (0.11%), one lockup latch | `runs/chain_report.txt`, run P22 |
| Scan shift through every chain | 8 passed, 0 failed on the final database (fill and diodes in) | `scripts/scan_shift.sh --database`, run F2's database |
| No control output unknown after reset (four-state) | 0 unknown in 12,900 samples on the final netlist | `scripts/xcheck.sh --netlist`, run F2's database |
| BIST March C- on all sixteen SRAMs, status over the TAP | passes on RTL and in gatesim on the final netlist (all bench runs, `tap_bist` among them) | `signoff`, run F2 |

Checks that pass in run F2: lock, design, size, bench, coverage, mutants,
structure, equiv, rtl, crossings, gatesim, placement, grid, macros,
parasitics, corners, sdc, constrained, exceptions, power, ir, goals and
faults. The drc check's deck items pass too (density is not checked).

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

- Setup misses by 0.307 ns in F2 (271 endpoints). The worst path is
  `scan_in[7]` into the scan input of the reg_clk flop that heads chain 7.
  The specification's scan port table times a scan port against clk or
  reg_clk, but the constraints time every scan port against clk, so this
  port meets its flop only through the 8.5 ns crossing bound with clk's
  latency already spent. The constraints or the stitch order must change
  (for example the reg_clk run in the middle of its chain with a lockup
  latch at each end), and either needs a new flow from the floorplan. The
  other misses are verdict, meter and connection-tracker paths at about
  -0.24 ns.
- The ECO's repair on the routed database overstates its gain. Changed
  nets now take the placement estimate (they had no wire at all before,
  EST-0027), but on long nets in the crowded field it stays below the
  extraction: on `net33913` 0.191 pF against 0.284 pF, which alone showed
  a -0.24 ns path met (E3). E3 improved the worst slack by 40 ps while TNS
  grew from -9.6 to -17.2 ns. The router also lengthens a few untouched
  nets near its markers in every ECO (E1, E2, E3; a 927 um detour in E1).
  The stage's 20 ps setup check guards only the worst slack.
- Router markers: 14 markers and 11 shorts remain after the ECO and
  antenna routes (F2), on Metal3 against the rails in the logic field and
  on Metal4 against the supply pins at east-column macro edges; they give
  the two LVS shorts. Seven nets stay over the antenna ratio.
- The SRAM clock lead of connection bank 0 misses DR-8 (0.885 ns slow,
  0.385 ns fast on F2's database). The bank's clock trunk
  (`sram_clock_channel1_0_1_clk`) is guided out of the crowded channel to
  the die's west edge and back over the macro, 1,468 um where the same net
  of every other bank is about 500 um. The clock tree stage's placement
  estimate does not show it. The trunk has to be routed ahead of the
  signals in that channel, or the channel needs more capacity.
- Clock-pin slew at typical is 448.55 ps on 7 pins, worst in connection
  bank 0 (F2). Slew at the SRAMs' A_DIN pins (1.068 ns at slow) and the
  tied A_BM and A_BIST_BM pins at typical and fast is over the limit.
- The Metal4 blockage over the macros is written out in four stage
  scripts (global route, its repair, ECO, antenna) and belongs in one
  procedure, with the repeated hold-repair steps below.
- The hand-off views are written from the final database (F2's) but no
  check reads them back.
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
