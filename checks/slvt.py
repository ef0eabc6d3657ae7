"""SLVT share per level"""
import argparse
import os
import sys

import odb

PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}
PHYSICAL_PREFIXES = ("FILLER", "DECAP", "TAPCELL")

parser = argparse.ArgumentParser()
parser.add_argument("--limit", type=float, default=0.32)
parser.add_argument("databases", nargs="+", metavar="LEVEL=DATABASE")
arguments = parser.parse_args()

failures = []
for pair in arguments.databases:
    level, path = pair.split("=", 1)

    # read the level's database
    if not os.path.isfile(path):
        print(f"slvt: {level}: {path} is missing")
        failures.append(level)
        continue
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        print(f"slvt: {level}: {path} holds no block")
        failures.append(level)
        continue

    # count standard cells, leaving out macros and physical-only cells
    cells = 0
    slvt = 0
    skipped = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        if master.getType() in PHYSICAL_TYPES or master.getName().startswith(PHYSICAL_PREFIXES):
            skipped += 1
            continue
        cells += 1
        if "_SL" in master.getName():
            slvt += 1
    if cells == 0:
        print(f"slvt: {level}: {path} holds no standard cells")
        failures.append(level)
        continue

    # compare with the limit
    share = slvt / cells
    passed = share <= arguments.limit
    print(f"slvt: {level}: {path}: {slvt} SLVT of {cells} standard cells ({100 * share:.2f}%), "
          f"{skipped} fill, tap and decap cells left out, limit {100 * arguments.limit:.0f}%: "
          f"{'pass' if passed else 'FAIL'}")
    if not passed:
        failures.append(level)

print(f"slvt: FAIL ({', '.join(failures)})" if failures else "slvt: PASS")
sys.exit(1 if failures else 0)
