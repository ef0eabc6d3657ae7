"""Slice area by cell type"""
# Run with openroad -python -no_splash -exit runs/area-1/utilization.py, with DATABASE
# set to a slice database (final.odb for the floorplan check's figure). It prints the
# floorplan check's utilization, the cell area over 53.5%, the area of the widest cell
# types and the buffers that drive only scan-enable pins.
import collections
import os

import odb

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["DATABASE"])
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()


def area(inst):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight() / units / units


# count cells as the floorplan check does: fill and decap cells aside
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()
         and not inst.getMaster().getName().startswith(("FILLER", "DECAP"))]
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
core = block.getCoreArea()
core_area = core.dx() * core.dy() / units / units
cell_area = sum(area(inst) for inst in cells)
macro_area = sum(area(inst) for inst in macros)
utilization = (cell_area + macro_area) / core_area
print(f"utilization: cells {cell_area:.1f} um2, macros {macro_area:.1f} um2, core {core_area:.1f} um2, "
      f"{100 * utilization:.2f}%, {cell_area + macro_area - 0.535 * core_area:+.1f} um2 against 53.5%")

# sum area by cell type
by_type = collections.Counter()
count = collections.Counter()
for inst in cells:
    kind = inst.getMaster().getName().split("_ASAP7")[0]
    by_type[kind] += area(inst)
    count[kind] += 1
for kind, total in by_type.most_common(12):
    print(f"utilization: {kind:12s} {count[kind]:6d} cells {total:8.1f} um2")

# find the buffers whose logic loads are all scan-enable pins
scan_enable = collections.Counter()
for inst in cells:
    master = inst.getMaster().getName()
    if not master.startswith("BUF"):
        continue
    loads = {iterm.getMTerm().getName() for iterm in inst.findITerm("Y").getNet().getITerms()
             if iterm.isInputSignal() and not iterm.getInst().getMaster().getName().startswith("BUF")}
    if loads == {"SE"}:
        scan_enable[master.split("_ASAP7")[0]] += 1
print(f"utilization: buffers that drive only scan-enable pins: {dict(scan_enable)}")
