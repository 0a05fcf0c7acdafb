#!/usr/bin/env python3
import argparse
import os
import re
import sys
import tomllib

try:
    import odb
except ImportError:
    # The database is read through OpenROAD's own Python.
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", os.path.abspath(__file__)] + sys.argv[1:])

SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
WEST_PINS = re.compile(r"^(clk|rst_n|key_valid|key_data\[\d+\]|key_ready|verdict_valid|verdict_data\[\d+\]|verdict_ready)$")
SOUTH_PINS = re.compile(r"^(reg_|tap_|scan_)")
TAP_INSTANCE = re.compile(r"^u_tap\.")
FLOP = re.compile(r"^sg13g2_(s?)dfrbpq?_\d$")
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

failures = []


def check(passed, text):
    print(("pass  " if passed else "FAIL  ") + text)
    if not passed:
        failures.append(text)


def read_settings(paths):
    settings = {}
    for path in paths:
        for line in open(path):
            match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def open_block(path):
    if not os.path.isfile(path):
        sys.exit(f"FAIL  no database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def area(block, inst):
    master = inst.getMaster()
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


def utilization(block):
    core = block.getCoreArea()
    used = sum(area(block, inst) for inst in block.getInsts()
               if inst.getMaster().isBlock() or inst.getMaster().isCore())
    return 100.0 * used / (microns(block, core.dx()) * microns(block, core.dy()))


def driver_chain(net):
    """Follows a net back through buffers to the instance or port that drives it."""
    for _ in range(64):
        if net is None:
            return None
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            ports = [bterm.getName() for bterm in net.getBTerms()]
            return ports[0] if ports else None
        inst = drivers[0].getInst()
        if not inst.getMaster().getName().startswith("sg13g2_buf_"):
            return inst.getName()
        net = inst.findITerm("A").getNet()
    return None


def clock_root(inst):
    """Follows a register's clock back through buffers and clock gates to its port."""
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            ports = [bterm.getName() for bterm in net.getBTerms()]
            return ports[0] if ports else None
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if master.startswith("sg13g2_buf_") or master.startswith("sg13g2_inv_"):
            net = inst.findITerm("A").getNet()
        elif "lgcp" in master:
            net = inst.findITerm("CLK").getNet()
        else:
            return inst.getName()
    return None


def main():
    parser = argparse.ArgumentParser(description="Hold the placed block to its floorplan and scan targets.")
    parser.add_argument("database", help="placed database")
    parser.add_argument("--config", action="append", help="flow settings, later files overriding earlier ones (default: flow/config.mk)")
    parser.add_argument("--signoff", default="signoff/nunatak_fw.toml", help="sign-off configuration whose supply sources must match the taps")
    parser.add_argument("--floorplan", help="floorplan database at the synthesized netlist (default: beside the placed one)")
    args = parser.parse_args()
    settings = read_settings(args.config or ["flow/config.mk"])
    block = open_block(args.database)
    floorplan = args.floorplan or os.path.join(os.path.dirname(args.database), "2_1_floorplan.odb")

    # OUTLINE AND UTILIZATION
    die = block.getDieArea()
    core = block.getCoreArea()
    aspect = die.dx() / die.dy()
    check(abs(aspect - float(settings["DIE_ASPECT"])) <= 0.01, f"die {microns(block, die.dx()):.2f} x {microns(block, die.dy()):.2f} um, width to height {aspect:.3f}")
    target = 100.0 * float(settings["CORE_UTILIZATION_TARGET"])
    synthesized = utilization(open_block(floorplan))
    check(abs(synthesized - target) <= 0.5, f"utilization at the synthesized netlist {synthesized:.1f}% against {target:.0f}%")
    print(f"      utilization as placed {utilization(block):.1f}%")

    # MACROS
    macros = {inst.getName().replace("\\", ""): inst for inst in block.getInsts() if inst.getMaster().getName() == SRAM}
    check(len(macros) == 16, f"{len(macros)} SRAM macros")
    halo_x, halo_y = (float(value) for value in settings["SRAM_HALO"].split())
    boxes = []
    tiles = {}
    for name, inst in sorted(macros.items()):
        box = inst.getBBox()
        boxes.append(box)
        orient = inst.getOrient()
        check(orient in ("R0", "MX"), f"{name} orientation {orient}")
        check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{name} is fixed")
        check(box.xMin() >= core.xMin() and box.xMax() <= core.xMax() and box.yMin() >= core.yMin() and box.yMax() <= core.yMax(), f"{name} inside the core")
        check(box.xMin() % 5 == 0 and box.yMin() % 5 == 0, f"{name} on the manufacturing grid")
        match = re.match(r"^g_(rule|conn)\[(\d)\]\.u_bank\.u_sram_(lo|hi)\.u_macro$", name)
        if match:
            tiles.setdefault((match.group(1), int(match.group(2))), {})[match.group(3)] = inst
    check(all(not (a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax())
              for index, a in enumerate(boxes) for b in boxes[index + 1:]), "macros do not overlap")

    # Each tile faces its pin edges across a channel: lower macro MX, upper R0.
    rows = {}
    for (kind, bank), pair in sorted(tiles.items()):
        low, high = pair.get("lo"), pair.get("hi")
        faced = (low is not None and high is not None and low.getOrient() == "MX" and high.getOrient() == "R0"
                 and low.getBBox().xMin() == high.getBBox().xMin() and low.getBBox().yMax() < high.getBBox().yMin())
        check(faced, f"{kind} bank {bank}: pin edges face across one channel")
        if faced:
            rows.setdefault(low.getBBox().yMin(), []).append((low.getBBox().xMin(), kind, bank))
    order = [sorted(row) for _, row in sorted(rows.items())]
    expected = [[("rule", 0), ("rule", 1)], [("conn", 0), ("conn", 1)], [("conn", 2), ("conn", 3)], [("rule", 2), ("rule", 3)]]
    check([[(kind, bank) for _, kind, bank in row] for row in order] == expected,
          "rule tables 0 and 1 south, connection banks in the middle rows, rule tables 2 and 3 north, bank parity by column")
    centre = (core.xMin() + core.xMax()) // 2
    field_x0 = max([box.xMax() for box in boxes if box.xMax() < centre], default=core.xMin())
    field_x1 = min([box.xMin() for box in boxes if box.xMin() > centre], default=core.xMax())

    # KEEP-OUTS
    grow_x = int(round(halo_x * block.getDbUnitsPerMicron()))
    grow_y = int(round(halo_y * block.getDbUnitsPerMicron()))
    intruders = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        cell = inst.getBBox()
        for box in boxes:
            if (cell.xMin() < box.xMax() + grow_x and cell.xMax() > box.xMin() - grow_x
                    and cell.yMin() < box.yMax() + grow_y and cell.yMax() > box.yMin() - grow_y):
                intruders.append(inst.getName())
                break
    check(not intruders, f"no cell inside a macro halo of {halo_x} x {halo_y} um ({len(intruders)} found{': ' + intruders[0] if intruders else ''})")
    unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
    check(not unplaced, f"every instance placed ({len(unplaced)} not)")

    # PIN SIDES AND LAYERS
    lowest = LAYERS.index(settings["MIN_ROUTING_LAYER"])
    highest = LAYERS.index(settings["MAX_ROUTING_LAYER"])
    check(LAYERS[lowest] == "Metal2" and LAYERS[highest] == "Metal5", f"signal layers {LAYERS[lowest]} to {LAYERS[highest]}")
    misplaced = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = LAYERS.index(box.getTechLayer().getName())
                west = box.xMin() == die.xMin()
                south = box.yMin() == die.yMin() and field_x0 <= box.xMin() and box.xMax() <= field_x1
                side_ok = west if WEST_PINS.match(name) else south if SOUTH_PINS.match(name) else False
                if not side_ok or not lowest <= layer <= highest:
                    misplaced.append(name)
    check(not misplaced, f"key, verdict, clk and rst_n pins on the west edge, register port, TAP and scan pins on the south edge under the logic field, on signal layers ({len(misplaced)} not{': ' + misplaced[0] if misplaced else ''})")

    # SUPPLY TAPS AND STRAPS
    segment = die.dx() / 5.0
    with open(args.signoff, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    for net_name in ("VDD", "VSS"):
        bterm = block.findBTerm(net_name)
        taps = {"north": [], "south": []}
        layers = set()
        for bpin in (bterm.getBPins() if bterm else []):
            for box in bpin.getBoxes():
                layers.add(box.getTechLayer().getName())
                edge = "south" if box.yMin() == die.yMin() else "north" if box.yMax() == die.yMax() else "inside"
                taps.setdefault(edge, []).append((box.xMin() + box.xMax()) / 2.0)
        check(layers == {"TopMetal1"}, f"{net_name} pins only on TopMetal1 ({', '.join(sorted(layers)) or 'none'})")
        for edge in ("north", "south"):
            centres = sorted(taps[edge])
            near = len(centres) == 5 and all(abs(x - (index + 0.5) * segment) <= 20.0 * block.getDbUnitsPerMicron()
                                            for index, x in enumerate(centres))
            check(near, f"{net_name}: five taps on the {edge} edge within 20 um of the segment centres")
        check(not taps.get("inside"), f"{net_name}: no supply pin off the north and south edges")
        centres = sorted((round(microns(block, (box.xMin() + box.xMax()) / 2.0), 2), round(microns(block, (box.yMin() + box.yMax()) / 2.0), 2))
                         for bpin in (bterm.getBPins() if bterm else []) for box in bpin.getBoxes())
        listed = sorted((round(x, 2), round(y, 2)) for layer, x, y in sources.get(net_name, []) if layer == "TopMetal1")
        check(listed == centres and len(listed) == len(sources.get(net_name, [])),
              f"{net_name}: the sign-off supply sources are the {len(centres)} tap centres ({len(listed)} listed on TopMetal1)")

        # Straps that cross the whole block count towards each rail's share.
        width = {"TopMetal1": 0, "Metal5": 0}
        top_metal2 = 0
        for swire in block.findNet(net_name).getSWires():
            for wire in swire.getWires():
                if wire.isVia():
                    continue
                layer = wire.getTechLayer().getName()
                top_metal2 += layer == "TopMetal2"
                if layer == "TopMetal1" and wire.getDY() >= core.dy():
                    width["TopMetal1"] += wire.getDX()
                elif layer == "Metal5" and wire.getDX() >= 0.9 * core.dx():
                    width["Metal5"] += wire.getDY()
        top_share = 100.0 * width["TopMetal1"] / die.dx()
        metal5_share = 100.0 * width["Metal5"] / core.dy()
        check(top_metal2 == 0, f"{net_name}: no TopMetal2 shape ({top_metal2} found)")
        check(top_share >= 7.0 and metal5_share >= 7.0, f"{net_name} straps: TopMetal1 {top_share:.1f}%, Metal5 {metal5_share:.1f}%, at least 7% each")

    # SIGNAL WIRES
    stray = set()
    for net in block.getNets():
        wire = net.getWire()
        if net.getSigType() in ("POWER", "GROUND") or wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
                layer = LAYERS.index(decoder.getLayer().getName())
                if not lowest <= layer <= highest:
                    stray.add(net.getName())
    check(not stray, f"signal wires only on {LAYERS[lowest]} to {LAYERS[highest]} ({len(stray)} nets off them)")

    # SCAN
    flops = [inst for inst in block.getInsts() if FLOP.match(inst.getMaster().getName())]
    plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("sg13g2_sdf") and not TAP_INSTANCE.match(inst.getName())]
    check(not plain, f"every flop outside the TAP is a scan flop ({len(plain)} not{': ' + plain[0] if plain else ''})")
    tap_scan = [inst.getName() for inst in flops if inst.getMaster().getName().startswith("sg13g2_sdf") and TAP_INSTANCE.match(inst.getName())]
    check(not tap_scan, f"the TAP's registers stay off the chains ({len(tap_scan)} scan flops in u_tap)")
    scan_flops = [inst for inst in flops if inst.getMaster().getName().startswith("sg13g2_sdf")]
    enables = [inst.getName() for inst in scan_flops if driver_chain(inst.findITerm("SCE").getNet()) != "scan_en"]
    check(not enables, f"{len(scan_flops)} scan flops, every SCE driven from scan_en ({len(enables)} not)")

    # Chains count as stitched once a flop or lockup latch drives a scan output.
    outputs = {}
    for index in range(8):
        bterm = block.findBTerm(f"scan_out[{index}]")
        outputs[index] = driver_chain(bterm.getNet()) if bterm else None
    stitched = any(name and block.findInst(name) and (FLOP.match(block.findInst(name).getMaster().getName())
                                                     or block.findInst(name).getMaster().getName() == "sg13g2_dllrq_1")
                   for name in outputs.values())
    if not stitched:
        held = [inst.getName() for inst in scan_flops if driver_chain(inst.findITerm("SCD").getNet()) != inst.getName()]
        check(not held, f"chains not stitched yet: every scan flop holds its own Q in shift ({len(held)} do not)")
    else:
        # Walked from scan_out back to scan_in. A change of clock domain
        # between two flops needs a lockup latch between them.
        lengths = []
        for index in range(8):
            length = 0
            bare_changes = 0
            name = outputs[index]
            seen = set()
            later_domain = None
            latch_since = False
            while name and name not in seen and block.findInst(name):
                seen.add(name)
                inst = block.findInst(name)
                if FLOP.match(inst.getMaster().getName()):
                    length += 1
                    domain = clock_root(inst)
                    if later_domain is not None and domain != later_domain and not latch_since:
                        bare_changes += 1
                    later_domain = domain
                    latch_since = False
                    name = driver_chain(inst.findITerm("SCD").getNet())
                elif inst.getMaster().getName() == "sg13g2_dllrq_1":
                    latch_since = True
                    name = driver_chain(inst.findITerm("D").getNet())
                else:
                    break
            check(bare_changes == 0, f"chain {index}: a lockup latch at every change of clock domain ({bare_changes} without)")
            check(name == f"scan_in[{index}]", f"chain {index} runs from scan_in[{index}] to scan_out[{index}] ({length} flops)")
            lengths.append(length)
        check(sum(lengths) == len(scan_flops), f"chains hold all {len(scan_flops)} scan flops ({sum(lengths)})")
        spread = (max(lengths) - min(lengths)) / max(lengths) if max(lengths) else 1.0
        check(spread <= 0.02, f"chain lengths {min(lengths)} to {max(lengths)}, within 2%")

    print(f"{len(failures)} failed" if failures else "floorplan and scan targets met")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
