#!/usr/bin/env python3
import argparse
import os
import re
import sys

try:
    import odb
except ImportError:
    # The database is read through OpenROAD's own Python.
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", os.path.abspath(__file__)] + sys.argv[1:])

CHAINS = 8
LATCH = "sg13g2_dllrq_1"
BUFFERS = ("sg13g2_buf_", "sg13g2_dlygate")
FIRST_STAGE = re.compile(r"sync[^.]*\.meta\$")


def plain(name):
    return name.replace("\\", "")


def source(net, inversions=0):
    """Follows a net back through buffers, delay cells and inverters to the instance or port that drives it."""
    for _ in range(256):
        if net is None:
            return None, inversions
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            ports = [bterm.getName() for bterm in net.getBTerms()]
            return (ports[0] if ports else None), inversions
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if master.startswith(BUFFERS):
            net = inst.findITerm("A").getNet()
        elif master.startswith("sg13g2_inv_"):
            inversions += 1
            net = inst.findITerm("A").getNet()
        else:
            return inst, inversions
    return None, inversions


def clock_domain(net):
    """Follows a clock pin back through the tree and clock gates to its port."""
    inversions = 0
    for _ in range(256):
        if net is None:
            return "none"
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            ports = [bterm.getName() for bterm in net.getBTerms()]
            if not ports:
                return "none"
            return ports[0] + (" falling" if inversions % 2 else "")
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if master.startswith(BUFFERS):
            net = inst.findITerm("A").getNet()
        elif master.startswith("sg13g2_inv_"):
            inversions += 1
            net = inst.findITerm("A").getNet()
        elif "lgcp" in master:
            net = inst.findITerm("CLK").getNet()
        else:
            return "logic " + plain(inst.getName())
    return "none"


def trace(block, index, scan_flops, problems):
    """Walks one chain from its scan output back to its scan input."""
    elements = []
    port = block.findBTerm(f"scan_out[{index}]")
    if port is None or port.getNet() is None:
        problems.append(f"chain {index}: no scan_out[{index}] net")
        return elements, 0
    driver, inversions = source(port.getNet())
    seen = set()
    while driver is not None and not isinstance(driver, str):
        name = driver.getName()
        if name in seen:
            problems.append(f"chain {index}: loops back to {plain(name)}")
            break
        seen.add(name)
        if name in scan_flops:
            elements.append((name, "flop", clock_domain(driver.findITerm("CLK").getNet())))
            driver, inversions = source(driver.findITerm("SCD").getNet(), inversions)
        elif driver.getMaster().getName() == LATCH:
            elements.append((name, "latch", clock_domain(driver.findITerm("GATE_N").getNet())))
            driver, inversions = source(driver.findITerm("D").getNet(), inversions)
        else:
            problems.append(f"chain {index}: {plain(name)} ({driver.getMaster().getName()}) on the scan path")
            break
    if driver != f"scan_in[{index}]":
        reached = plain(driver.getName()) if driver is not None and not isinstance(driver, str) else driver
        problems.append(f"chain {index}: does not lead back to scan_in[{index}] (stops at {reached})")
    elements.reverse()
    return elements, inversions


def check_chain(index, elements, problems):
    flops = [element for element in elements if element[1] == "flop"]
    for element in elements:
        if element[2] not in ("clk", "reg_clk"):
            problems.append(f"chain {index}: {plain(element[0])} is clocked by {element[2]}")
    for position, element in enumerate(elements):
        if element[1] != "latch":
            continue
        before = elements[position - 1] if position > 0 else None
        after = elements[position + 1] if position + 1 < len(elements) else None
        if before is None or after is None or before[1] != "flop" or after[1] != "flop":
            problems.append(f"chain {index}: lockup latch {plain(element[0])} is not between two flops")
        elif before[2] == after[2]:
            problems.append(f"chain {index}: lockup latch {plain(element[0])} within the {before[2]} domain")
        elif element[2] != before[2]:
            problems.append(f"chain {index}: lockup latch {plain(element[0])} is clocked by {element[2]}, not by the launching {before[2]}")
    for before, after in zip(elements, elements[1:]):
        if before[1] == "flop" and after[1] == "flop" and before[2] != after[2]:
            problems.append(f"chain {index}: {plain(before[0])} ({before[2]}) to {plain(after[0])} ({after[2]}) without a lockup latch")
    if flops and FIRST_STAGE.search(flops[-1][0]):
        problems.append(f"chain {index}: ends on the synchronizer first stage {plain(flops[-1][0])}")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a stitched database and write the chain report.")
    parser.add_argument("database", help="stitched database (3_6_scan_stitch.odb or later, normally 6_final.odb)")
    parser.add_argument("--output", default="runs/chain_report.txt", help="report file")
    args = parser.parse_args()
    if not os.path.isfile(args.database):
        print(f"FAIL  no database {args.database}")
        return 1
    database = odb.dbDatabase.create()
    odb.read_db(database, args.database)
    block = database.getChip().getBlock()

    scan_flops = {inst.getName(): inst for inst in block.getInsts() if inst.findITerm("SCD") is not None}
    problems = []
    chains = []
    for index in range(CHAINS):
        elements, inversions = trace(block, index, scan_flops, problems)
        check_chain(index, elements, problems)
        chains.append((elements, inversions))

    # EVERY SCAN FLOP ONCE
    seen = {}
    for index, (elements, _) in enumerate(chains):
        for name, kind, _ in elements:
            if kind == "flop":
                seen.setdefault(name, []).append(index)
    for name, indices in seen.items():
        if len(indices) > 1:
            problems.append(f"{plain(name)} is on chains {indices}")
    missing = [name for name in scan_flops if name not in seen]
    if missing:
        problems.append(f"{len(missing)} scan flops are on no chain, for example {plain(missing[0])}")
    lengths = [sum(1 for element in elements if element[1] == "flop") for elements, _ in chains]
    spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths) if max(lengths) else 100.0
    if spread > 2.0:
        problems.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by {spread:.2f}%, over 2%")

    # REPORT
    source_name = os.path.join(os.path.basename(os.path.dirname(os.path.abspath(args.database))), os.path.basename(args.database))
    lines = [
        "Scan chains of nunatak_fw",
        f"Generated by scripts/chain_report.py from {source_name}. Do not edit.",
        "",
        "Every chain shifts on the rising edges of clk and reg_clk, which come from one",
        "tester waveform in shift mode. A lockup latch is transparent while its launching",
        "clock is low, so it passes the launched bit in the same cycle and holds it past",
        "the capturing edge. It adds no shift cycle: a bit reaches scan_out one cycle per",
        "flop after it is applied at scan_in.",
        "",
    ]
    header = f"{'Chain':<6}{'Flops':>6}{'Latches':>9}{'Shift cycles':>14}{'Inverted':>10}  {'First element':<52}Last element"
    lines.append(header)
    latch_rows = []
    for index, (elements, inversions) in enumerate(chains):
        latches = [element for element in elements if element[1] == "latch"]
        first = plain(elements[0][0]) if elements else "-"
        last = plain(elements[-1][0]) if elements else "-"
        lines.append(f"{index:<6}{lengths[index]:>6}{len(latches):>9}{lengths[index]:>14}{'yes' if inversions % 2 else 'no':>10}  {first:<52}{last}")
        bit = 0
        for position, (name, kind, domain) in enumerate(elements):
            if kind == "flop":
                bit += 1
            else:
                before = elements[position - 1][0] if position > 0 else "-"
                after = elements[position + 1][0] if position + 1 < len(elements) else "-"
                latch_rows.append((index, position + 1, bit, name, domain, before, after))

    # LATCH PLACEMENT
    placed = {}
    microns = block.getDbUnitsPerMicron()
    for _, _, _, name, _, before, after in latch_rows:
        for instance_name in (name, before, after):
            if instance_name == "-":
                placed[instance_name] = "-"
                continue
            inst = block.findInst(instance_name)
            if inst is None or not inst.isPlaced():
                problems.append(f"{plain(instance_name)} is not placed")
                placed[instance_name] = "-"
                continue
            x, y = inst.getLocation()
            placed[instance_name] = f"{x / microns:.2f} {y / microns:.2f}"
    lines.append("")
    lines.append(f"{sum(lengths)} of {len(scan_flops)} scan flops on {CHAINS} chains, lengths {min(lengths)} to {max(lengths)} "
                 f"(spread {spread:.2f}%), {len(latch_rows)} lockup latch{'' if len(latch_rows) == 1 else 'es'}.")
    lines.append("")
    lines.append("Lockup latches")
    lines.append("")
    lines.append("Positions are the lower-left corners of the placed cells, x and y in um.")
    lines.append("")
    lines.append(f"{'Chain':<6}{'Element':>8}{'After flop':>12}  {'Latch':<18}{'GATE_N':<9}{'Position':<18}"
                 f"{'Launching flop':<44}{'Position':<18}{'Capturing flop':<44}Position")
    for index, position, bit, name, domain, before, after in latch_rows:
        lines.append(f"{index:<6}{position:>8}{bit:>12}  {plain(name):<18}{domain:<9}{placed[name]:<18}"
                     f"{plain(before):<44}{placed[before]:<18}{plain(after):<44}{placed[after]}")
    latch_end = len(lines)
    for index, (elements, _) in enumerate(chains):
        lines.append("")
        lines.append(f"Chain {index}, scan_in[{index}] to scan_out[{index}]")
        lines.append("")
        lines.append(f"{'Element':>7}{'Flop':>6}  {'Kind':<7}{'Domain':<9}Instance")
        bit = 0
        for position, (name, kind, domain) in enumerate(elements):
            bit += kind == "flop"
            lines.append(f"{position + 1:>7}{bit if kind == 'flop' else '-':>6}  {kind:<7}{domain:<9}{plain(name)}")
    lines.append("")
    lines.append("Checks")
    lines.append("")
    lines.append("Each chain was traced back from scan_out through buffers, hold delay cells, inverters,")
    lines.append("scan flops (the instances with an SCD pin) and sg13g2_dllrq_1 lockup latches to its")
    lines.append("scan_in. Checked: every scan flop on exactly one chain, nothing else on the path, a")
    lines.append("lockup latch of the launching clock at every change of clock domain and nowhere else,")
    lines.append("every lockup latch and its neighbours placed, no chain ending on a synchronizer's first")
    lines.append("stage, and lengths within 2%. Shift timing is left to static timing in shift mode, and")
    lines.append("shifting itself to scripts/scan_shift.sh.")
    lines.append("")
    for problem in problems:
        lines.append(f"FAIL  {problem}")
    lines.append("All chains pass." if not problems else f"{len(problems)} problems.")

    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[lines.index(header):latch_end]))
    for problem in problems:
        print(f"FAIL  {problem}")
    print(f"chain report: {'PASS' if not problems else 'FAIL'}, written to {args.output}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
