#!/usr/bin/env python3
import argparse
import os
import statistics
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
SRAM_LIB = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib")
LIBRARIES = {
    "slow": [f"{PLATFORM}/lib/sg13g2_stdcell_slow_1p08V_125C.lib", f"{SRAM_LIB}/{SRAM}_slow_1p08V_125C.lib"],
    "fast": [f"{PLATFORM}/lib/sg13g2_stdcell_fast_1p32V_m40C.lib", f"{SRAM_LIB}/{SRAM}_fast_1p32V_m55C.lib"],
}

# Limits of the specification, section Timing budgets, in ns.
SLOW_LEAD = (1.0, 1.2)
FAST_LEAD = 0.45


def session_script(arguments):
    lines = [f"define_corners {' '.join(LIBRARIES)}"]
    for corner, files in LIBRARIES.items():
        lines += [f"read_liberty -corner {corner} {path}" for path in files]
    lines += [
        f"read_db {arguments.database}",
        "set ::clock_tree_built 1",
        f"read_sdc {os.path.join(ROOT, 'constraints', arguments.mode + '.sdc')}",
        f"source {PLATFORM}/setRC.tcl",
        "set_propagated_clock [all_clocks]",
    ]
    if arguments.spef:
        lines += [f"read_spef -corner {corner} {path}" for corner, path in zip(LIBRARIES, arguments.spef)]
    else:
        lines.append("estimate_parasitics -placement")
    lines += [
        f"source {os.path.join(ROOT, 'scripts', 'sram_clock_offset.tcl')}",
        "foreach row [sram_clock_offsets] { puts \"OFFSET [join $row]\" }",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="SRAM clock lead over the launching registers, at the slow and fast corners.")
    parser.add_argument("database", help="OpenROAD database after the clock tree")
    parser.add_argument("--mode", default="func", help="constraints/MODE.sdc (default func)")
    parser.add_argument("--spef", nargs=2, metavar=("SLOW", "FAST"), help="extracted parasitics; else placement estimates")
    parser.add_argument("--report", help="file for the table of every pin")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.database):
        print(f"FAIL  no database {arguments.database}")
        return 1
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(session_script(arguments))
    result = subprocess.run(["openroad", "-exit", "-no_splash", "-threads", "4", script.name],
                            capture_output=True, text=True)
    os.unlink(script.name)
    rows = []
    for line in result.stdout.splitlines():
        if line.startswith("OFFSET "):
            pin, corner, sram, mean, earliest, latest, count = line.split()[1:]
            rows.append((pin, corner, float(sram), float(mean), float(earliest), float(latest), int(count)))
    if result.returncode != 0 or not rows:
        print(result.stdout[-3000:] + result.stderr[-3000:])
        print("FAIL  the offset measurement did not run")
        return 1

    table = [f"{'pin':46s} {'corner':6s} {'sram':>7s} {'launch':>7s} {'lead':>7s} {'lead_min':>8s} {'lead_max':>8s} {'regs':>5s}"]
    for pin, corner, sram, mean, earliest, latest, count in rows:
        table.append(f"{pin:46s} {corner:6s} {sram:7.3f} {mean:7.3f} {mean - sram:7.3f} {earliest - sram:8.3f} {latest - sram:8.3f} {count:5d}")
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write("\n".join(table) + "\n")
    else:
        print("\n".join(table))

    # Each pin's lead is taken against the mean of its launching registers;
    # the earliest register's lead is reported beside it.
    failures = []
    for corner in LIBRARIES:
        leads = [mean - sram for pin, name, sram, mean, *_ in rows if name == corner]
        firsts = [earliest - sram for pin, name, sram, mean, earliest, *_ in rows if name == corner]
        if len(leads) != 32:
            failures.append(f"{corner}: {len(leads)} SRAM clock pins measured, not 32")
            continue
        print(f"{corner}: lead {min(leads):.3f} to {max(leads):.3f} ns (mean {statistics.mean(leads):.3f}), "
              f"against the earliest register {min(firsts):.3f} ns")
        if corner == "slow" and not SLOW_LEAD[0] <= min(leads) <= max(leads) <= SLOW_LEAD[1]:
            failures.append(f"slow lead {min(leads):.3f} to {max(leads):.3f} ns, outside {SLOW_LEAD[0]} to {SLOW_LEAD[1]} ns")
        if corner == "fast" and min(leads) < FAST_LEAD:
            failures.append(f"fast lead {min(leads):.3f} ns, under {FAST_LEAD} ns")
    for failure in failures:
        print(f"FAIL  {failure}")
    if not failures:
        print("pass  sram_clock_offset")
    return 1 if failures else 0


sys.exit(main())
