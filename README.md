# Nunatak-FW

Nunatak-FW is the stateful firewall lookup block of an automotive central
gateway. For every frame the gateway switch's parser sends a 144-bit key
descriptor. The block searches four exact-match rule tables of 512 rules in
parallel, probes and updates a d-left connection table of 2,048 entries,
charges a leaky-bucket meter and returns a 24-bit verdict six cycles later.
It accepts one key every two cycles of its 117.5 MHz core clock (58.75 M
keys/s). It is built flat in IHP SG13G2 as one level, `nunatak_fw`, with
sixteen 512x64 SRAMs, full scan, March C- memory BIST and an IEEE 1149.1 TAP.

![Placed layout: logic field to the west, eight SRAM tiles in two columns to the east](runs/placed.png)

The block is **not signed off**. The committed flow takes it through
detailed placement and placement-ordered scan stitching. The clock tree and
global routing have been run once by their stage scripts, outside the make
flow and on an earlier RTL (runs C4 and R1): global routing overflowed on
Metal4 in the macro field, so detailed routing, GDS and the full sign-off
run have not been done, and no timing, power, IR drop, DRC or LVS figure
below comes from sign-off yet.

## Targets and results

| Target (specification) | Measured | Run |
|---|---|---|
| Throughput at least 500 keys per 1,000 cycles | 500 | `signoff --only bench`, run `workload`, commit 9a91baf |
| Key to verdict at most 8 cycles | 6 | same run |
| About 31,000 cells, `METERS` 16 to 48 | 35,466 logic cells at `METERS` = 42 (buffers and ties aside); trial synthesis gave 23,329 at 16 and 32,631 at 48 | `signoff --only size`, commit 1bc6e6f; trial synthesis in the specification, section Units |
| Sixteen 512x64 SRAMs | 16 macros, 2,401,638 um2 | floorplan stage, run P14 |
| Outline 3:2 at 56% starting utilization | 2882.40 x 1921.50 um die (1.500), 56.0% at the synthesized netlist, 59.5% as placed | run P14 |
| Core clock 117.5 MHz, every mode, both corners | placed, ideal clocks, slow corner: func, capture and bist WNS -0.031 ns (TNS -0.069 ns), shift +2.670 ns; not yet at sign-off | run P14 |
| Hold buffers under 10% of cell area | 1.36% (782 delay cells) after the first clock tree, placement estimates, on an earlier RTL | `scripts/hold_buffers.py`, run C4 |
| SRAM clocks 1.0 to 1.2 ns ahead (slow), at least 0.45 ns (fast) | 1.123 to 1.211 ns slow (11 ps over), 0.582 to 0.623 ns fast, on an earlier RTL | `scripts/sram_clock_offset.py`, run C4 |
| Static IR drop within 2% at 1.25 times the greater power | not measured (needs the routed database) | |
| Eight chains within 2%, lockup latches | 933 to 934 flops (0.11%), one lockup latch | `runs/chain_report.txt`, run P14 |
| Scan shift through every chain | 8 passed, 0 failed on the stitched netlist of run P14; not yet on the final netlist | `scripts/scan_shift.sh`, commit 10d7f51 |
| No control output unknown after reset (four-state) | 0 unknown in 12,900 samples on RTL | `scripts/xcheck.sh`, commit 10d7f51 |
| BIST March C- on all sixteen SRAMs, status over the TAP | passes on RTL and on the synthesized netlist (bench runs `tap_bist`, `bist_trst`, `bist_fault`) | `signoff --only bench,gatesim` |

Sign-off groups that have been run: lock, design, bench, coverage (99.6%
of lines, 99.1% of branches) and mutants (28 of 30 and 18 of 20 in control
logic at the default draw), gatesim on a synthesized netlist, and the early
checks on the placed database (sdc, constrained, exceptions; crossings,
placement, macros, grid and size with `--only`). Timing at sign-off, layout,
power, IR drop, DRC and LVS have not been run, because there is no routed
database in the committed flow yet. The run records in `runs/` give each
figure with its run.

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
| `make runs/chain_report.txt` | the chain report of the stitched database |
| `scripts/scan_shift.sh`, `scripts/xcheck.sh` | scan shift simulation through every chain; four-state check of RTL or a netlist |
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

## Open items

- The clock tree and routing stages into the make flow. The SRAM clock
  branch leads by up to 1.211 ns at the slow corner, 11 ps over the
  specification's 1.2 ns. Global routing overflows by 31,825 on Metal4 in
  the macro field (run R1), which points at the 19.2 um gap between the SRAM
  columns as the only north-south path there.
- Routing, antenna repair, fill, GDS, the final netlist, and the full
  sign-off run in every mode at both corners, with static IR drop and DRC
  and LVS. Every failing check of that run goes into `signoff/pending` with
  its figure.
- Scan shift simulation and the four-state check on the final netlist, and
  a full March C- run on the final netlist reporting every macro over the
  TAP.
- S6 (merge result through the meter's select, add and burst check) has no
  margin at placement: eight endpoints miss by 1 to 31 ps. The reserve stage
  on the merge and meter side is the planned fallback.
- The sweep gets no slot while a key is offered in every slot. An entry
  that no key probes for a whole time-stamp wrap then reads as live again.
  At the gateway's 29.8 Mpps at least half of the slots are idle, so this is
  a limit of the synthetic full-rate stream only. It is not fixed.
- RTL freeze has not been declared. The outline follows the synthesized
  area, so the supply sources in `signoff/nunatak_fw.toml` are refreshed
  from the power grid stage after every RTL change (the floorplan check
  fails otherwise).
- Mutant survivor 3 (`fw_verdict_out`, push stuck at 1 for the FIFO slot
  past the last valid entry) is left as equivalent at the ports: it changes
  `verdict_data` only while `verdict_valid` is low, where the data has no
  meaning.
