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

![Final layout after fill, run E11's database](runs/routed.png)

The block is **not signed off**. The make flow runs from synthesis to
detailed routing, antenna diodes, an ECO on the routed database, fill,
GDS and the hand-off views. In its last run (R13's routed database,
A4's antenna diodes and E11's two ECO rounds; records in
`runs/eco_rounds.rst` and `runs/eco_extraction.rst`) `make flow-final`
wrote the final database. The full sign-off run F6 judged that database
(`signoff run signoff/nunatak_fw.toml -D variant=e11`, a variant holding
copies of E11's final database, DEF, netlist and GDS; figures in
`runs/signoff.csv`). F6 ends in SIGNOFF FAIL: 24 checks pass. The
antenna check found no net over the ratio and failed only on its stale
pending row, which is now removed. Routing, lvs, slack, clocks and
electrical stay open, each a row in `signoff/pending` with its figure.

## Targets and results

| Target (specification) | Measured | Run |
|---|---|---|
| Throughput at least 500 keys per 1,000 cycles | 500 | `signoff --only bench`, run `workload` |
| Key to verdict at most 8 cycles | 6 | same run |
| About 31,000 cells, `METERS` 16 to 48 | 36,123 logic cells at `METERS` = 42 without ABC buffers (627,723 um2), 36,827 with tie cells | floorplan stage, run P19 |
| Sixteen 512x64 SRAMs | 16 macros, 2,401,638 um2 | floorplan stage, run P19 |
| Outline 3:2 at 56% starting utilization | 2876.64 x 1917.72 um die (1.500), 56.0% at the synthesized netlist, 59.7% as placed | run P19 |
| Core clock 117.5 MHz, every mode, both corners | setup -0.009 ns at slow in func, capture and bist (2 of 17,608 endpoints, TNS -0.012 ns), worst from `u_meter.g_bucket[30].level_q[11]` to `u_verdict_out.entry[0][39]`; shift meets; hold +0.017 ns | `signoff`, run F6 |
| Hold buffers under 10% of cell area | 0.50% (315 cells, 5,144 um2 of 1,038,289 um2) on the final database | `scripts/hold_buffers.py`, run E11's database |
| SRAM clocks 1.0 to 1.2 ns ahead (slow), at least 0.45 ns (fast) | missed with extracted parasitics: 0.503 to 0.879 ns slow, 0.223 to 0.380 ns fast (E9: 0.501 to 0.864 and 0.219 to 0.372); shortest at connection bank 0, whose clock trunk is guided along a 1,498 um detour (about 500 um at the other banks) | `scripts/sram_clock_offset.py --spef`, run E11's database with the ECO's own extraction |
| Static IR drop within 2% at 1.25 times the greater power | 0.29% on VDD, 0.32% on VSS (limit 1.6%) at 81.2 mW on the BIST run, the greater power (traffic run on R9: 67.07 mW) | `signoff`, run F6; run I1 |
| Eight chains within 2%, lockup latches | 933 to 934 flops (0.11%), two lockup latches at the ends of the reg_clk run inside chain 7 | `runs/chain_report.txt`, run P23 |
| Scan shift through every chain | 8 passed, 0 failed on the final database (fill and diodes in) | `scripts/scan_shift.sh --database`, run E11's database |
| No control output unknown after reset (four-state) | 0 unknown in 12,900 samples on the final netlist | `scripts/xcheck.sh --netlist`, run E11's database |
| BIST March C- on all sixteen SRAMs, status over the TAP | passes on RTL and in gatesim on the final netlist (all bench runs, `tap_bist` among them) | `signoff`, run F6 |

Checks that pass in run F6: lock, design, size, structure, bench, coverage,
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
| `make flow-cts`, `flow-grt`, `flow-grt-repair`, `flow-route`, `flow-antenna`, `flow-eco`, `flow-final` | clock tree, global route, timing repair on the global routes, detailed route, antenna diodes, the ECO on the routed database (setup repair by sizing on the extraction, buffers after gates that have no larger size, ties and diodes beside their pins, electrical repair, reroute of the changed nets, kept only if it does not leave timing or slew worse), fill with the final netlist and GDS; `make` alone runs to `flow-final`; `make flow-routed-image` draws the final layout |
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

- Setup misses by 0.009 ns in F6 (2 endpoints, TNS -0.012 ns), from the
  meter's level registers to `u_verdict_out.entry[0][39]`, through a
  sg13g2_sdfrbpq_1 output into 111 fF and a sg13g2_nand4_1 into 60 fF
  (F5: -0.051 ns, 4 endpoints).
- The ECO's setup repair sizes on the extraction, which the resizer keeps
  for a net whose cells only change size; nets whose pins change take the
  placement estimate, so the buffers after weak drivers are judged only
  once routed. The stage runs two rounds (E11). Its rule for keeping a
  round (TNS at most twice as large where the worst slack gains 50 ps)
  was written after E9 had been measured.
- The floorplan shares ties in pin and bit order, and the placer leaves
  135 of 700 ties more than 500 um from their nearest pin (A2's database;
  already so after global placement). The ECO moves them beside their pins
  and adds ties; sharing them by distance in the floorplan would spare the
  early stages those wires. Likewise the diode repair puts a diode for an
  SRAM pin at the macro's corner, and the ECO moves it.
- Each diode round puts the router's markers up: 60 to 82 in the antenna
  stage's second round (A4), 17 to 47 in the ECO's first round and 15
  to 30 in its second (E11). F6 finds no net over the ratio.
- Router markers: F6 has 15, all shorts (5 on Metal3 against the rails in
  the logic field, one of them on a tie net, 10 on Metal4 against SRAM
  supply pins at the pin edges), the others at the nets of F4; lvs: 2 shorts, each joining a supply with two
  signal nets. The ECO reroutes only the nets it changes.
- The SRAM clock lead misses DR-8 on every macro: 0.501 to 0.864 ns slow
  and 0.219 to 0.372 ns fast on E9's database, 0.503 to 0.879 ns and
  0.223 to 0.380 ns on E11's (F3: 0.510 to 0.875 ns slow). The register tree arrives about 0.44 ns earlier once extracted
  than the clock tree stage's estimate, which sets the lead. Connection bank 0's trunk (`sram_clock_channel1_0_1_clk`) is
  guided from its tile buffer west to the core edge and back on Metal5,
  1,498 um for a 494 um span, because Metal3 in its channel is full and
  Metal4 is blocked over the macros. A probe with the clock nets on Metal4
  and Metal5 (K1) cured that net but moved the detour to the east column
  and left overflow. Why the other banks' leads fell from F2 to F3 was not
  traced.
- Clock-pin slew at typical is 193.46 ps on 1 pin, on a leaf net (F6;
  F4: 193.45 ps on 2, F3: 417.95 ps on 6). The ECO moves registers that
  hang on upper tree nets to leaf buffers (8 in E10). Register-tree nets such as `clknet_6_3_0_clk_regs` serve
  capture registers in two channels of one column and are guided around
  the macro between them (2,189 um for a 641 um span). A tree branch for
  each channel, as the SRAMs have, was not tried.
- Slew over the limit on 6 SRAM inputs at slow and 2 at typical in F6
  (F5: 16 and 2; the scan-enable nets are repaired since the ECO's
  electrical repair runs with the enables free): data and read-enable
  pins of connection banks 0 and 1, 0.688 ns against 0.595 at slow and
  0.4769 against 0.476 at typical. The ECO's SRAM-input step runs after
  the diodes are taken off their nets, and those nets then take the
  placement estimate, under which the step finds none (E11); moving the
  step ahead of the diodes was not yet run. The fast corner is clean.
- A channel carries fewer horizontal tracks than its bank sends out when
  the supply straps are counted (review finding R3-1). Global routing has
  no overflow after the tie cells were shared, but narrower register read
  and write paths to the banks would leave margin.
- The hold-repair steps of the clock-tree, global-route and repair stages
  repeat each other and belong in one procedure, as do the routing-layer
  settings of the global route, its repair and the ECO round. Moving them
  into the shared stage procedures reruns every stage, so it waits for
  the next change upstream.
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
