#!/usr/bin/env python3
"""Insertion delay and skew of each clock at its registers, and utilization.

For clk, reg_clk and tap_tck, at the slow, typical and fast corners: the count of
register clock pins, the earliest, mean and latest arrival (insertion
delay, midway between early and late, as the port budgets take it) and
the skew (latest less earliest). Utilization is the standard-cell area
(fill and decap cells left out) and the macro area over the core area, as
the floorplan sized it. A clock without a built tree fails the report.
"""
import argparse
import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
SRAM_LIB = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib")
LIBRARIES = {
    "slow": [f"{PLATFORM}/lib/sg13g2_stdcell_slow_1p08V_125C.lib", f"{SRAM_LIB}/{SRAM}_slow_1p08V_125C.lib"],
    "typ": [f"{PLATFORM}/lib/sg13g2_stdcell_typ_1p20V_25C.lib", f"{SRAM_LIB}/{SRAM}_typ_1p20V_25C.lib"],
    "fast": [f"{PLATFORM}/lib/sg13g2_stdcell_fast_1p32V_m40C.lib", f"{SRAM_LIB}/{SRAM}_fast_1p32V_m55C.lib"],
}
CLOCKS = ["clk", "reg_clk", "tap_tck"]


def session_script(arguments):
    lines = [f"define_corners {' '.join(LIBRARIES)}"]
    for corner, files in LIBRARIES.items():
        lines += [f"read_liberty -corner {corner} {path}" for path in files]
    lines += [
        f"read_db {arguments.database}",
        # The tree builder names its buffers clkbuf_*. Without them the
        # clocks stay ideal, also while the constraints are read, the
        # measurement returns no pins, and the clocks fail below.
        "set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]",
        f"read_sdc {os.path.join(ROOT, 'constraints', arguments.mode + '.sdc')}",
        f"source {PLATFORM}/setRC.tcl",
    ]
    if arguments.spef:
        lines += [f"read_spef -corner {corner} {path}" for corner, path in zip(LIBRARIES, arguments.spef)]
    else:
        lines.append("estimate_parasitics -placement")
    lines += [
        "if {$::clock_tree_built} { set_propagated_clock [all_clocks] }",
        f"foreach clock {{{' '.join(CLOCKS)}}} {{",
        "  lassign [::clock_arrival::measure $clock] name pins means",
        "  set times {}",
        "  dict for {pin corners} $pins { dict for {corner seconds} $corners { dict lappend times $corner [expr {$seconds * 1e9}] } }",
        "  if {![dict size $times]} { puts \"CLOCK $clock none\" }",
        "  dict for {corner values} $times {",
        "    puts \"CLOCK $clock $corner [llength $values] [tcl::mathfunc::min {*}$values] "
        "[expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]\"",
        "  }",
        "}",
        "set cells 0.0",
        "set macros 0.0",
        "foreach inst [[ord::get_db_block] getInsts] {",
        "  set master [$inst getMaster]",
        "  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]",
        "  if {[$master isBlock]} { set macros [expr {$macros + $area}]; continue }",
        "  if {[regexp {^sg13g2_(fill|decap)_\\d+$} [$master getName]]} continue",
        "  set cells [expr {$cells + $area}]",
        "}",
        "set core [[ord::get_db_block] getCoreArea]",
        "set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]",
        "puts \"AREA $cells $macros $core_area\"",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Insertion delay and skew per clock at the slow, typical and fast corners, and utilization.")
    parser.add_argument("database", help="OpenROAD database after the clock tree")
    parser.add_argument("--mode", default="func", help="constraints/MODE.sdc (default func)")
    parser.add_argument("--spef", nargs=3, metavar=("SLOW", "TYP", "FAST"), help="extracted parasitics; else placement estimates")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.database):
        print(f"FAIL  no database {arguments.database}")
        return 1
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(session_script(arguments))
    result = subprocess.run(["openroad", "-exit", "-no_splash", "-threads", "4", script.name],
                            capture_output=True, text=True)
    os.unlink(script.name)

    clocks = {}
    area = None
    for line in result.stdout.splitlines():
        fields = line.split()
        if fields[:1] == ["CLOCK"] and len(fields) == 3:
            clocks.setdefault(fields[1], {})
        elif fields[:1] == ["CLOCK"] and len(fields) == 7:
            clock, corner, count, earliest, mean, latest = fields[1:]
            clocks.setdefault(clock, {})[corner] = (int(count), float(earliest), float(mean), float(latest))
        elif fields[:1] == ["AREA"] and len(fields) == 4:
            area = tuple(float(value) for value in fields[1:])
    if result.returncode != 0 or area is None or set(clocks) != set(CLOCKS):
        print(result.stdout[-3000:] + result.stderr[-3000:])
        print("FAIL  the clock measurement did not run")
        return 1

    failures = []
    print(f"{'clock':8s} {'corner':6s} {'pins':>5s} {'earliest':>8s} {'mean':>7s} {'latest':>7s} {'skew':>6s}")
    for clock in CLOCKS:
        corners = clocks[clock]
        if set(corners) != set(LIBRARIES):
            failures.append(f"{clock}: no built tree reaches its registers")
            continue
        for corner in LIBRARIES:
            count, earliest, mean, latest = corners[corner]
            print(f"{clock:8s} {corner:6s} {count:5d} {earliest:8.3f} {mean:7.3f} {latest:7.3f} {latest - earliest:6.3f}")
    cells, macros, core = area
    print(f"utilization {100.0 * (cells + macros) / core:.1f}%: {cells:.0f} um2 of standard cells and {macros:.0f} um2 "
          f"of macros in {core:.0f} um2 of core")
    for failure in failures:
        print(f"FAIL  {failure}")
    if not failures:
        print("pass  clock_report")
    return 1 if failures else 0


sys.exit(main())
