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

# The resizer names every buffer and delay cell of its hold repair holdN.
HOLD_BUFFER = re.compile(r"^hold\d+$")
PHYSICAL_ONLY = re.compile(r"^sg13g2_(fill|decap)_\d+$")


def main():
    parser = argparse.ArgumentParser(description="Hold-buffer area as a share of the standard-cell area.")
    parser.add_argument("database", help="placed or routed OpenROAD database")
    parser.add_argument("--limit", type=float, default=10.0, help="largest share allowed, in percent")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.database):
        print(f"FAIL  no database {arguments.database}")
        return 1
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.database)
    block = database.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()

    cell_area = 0.0
    hold_area = 0.0
    hold_count = 0
    masters = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or PHYSICAL_ONLY.match(master.getName()):
            continue
        area = master.getWidth() * master.getHeight() / unit / unit
        cell_area += area
        if HOLD_BUFFER.match(inst.getName()):
            hold_area += area
            hold_count += 1
            masters[master.getName()] = masters.get(master.getName(), 0) + 1

    if cell_area == 0.0:
        print(f"FAIL  no standard cells in {arguments.database}")
        return 1
    share = 100.0 * hold_area / cell_area
    for name, count in sorted(masters.items()):
        print(f"{name:24s} {count:6d}")
    print(f"hold buffers {hold_count}, {hold_area:.0f} um2 of {cell_area:.0f} um2 of standard cells")
    passed = share <= arguments.limit
    print(f"{'pass' if passed else 'FAIL'}  hold_buffer_area_pct {share:.2f} (limit {arguments.limit:g})")
    return 0 if passed else 1


sys.exit(main())
