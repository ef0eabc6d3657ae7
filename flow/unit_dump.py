"""Instance and net tables for the unit pictures"""
import os
import sys

import odb

database = os.environ["DATABASE"]
tables = os.environ["TABLES"]

# read the final database
if not os.path.isfile(database):
    print(f"unit_dump: {database} is missing")
    sys.exit(1)
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock() if db.getChip() else None
if block is None:
    print(f"unit_dump: {database} holds no block")
    sys.exit(1)
units = block.getDbUnitsPerMicron()
os.makedirs(os.path.dirname(tables) or ".", exist_ok=True)

# write the die and every instance with its box in um
die = block.getDieArea()
with open(f"{tables}.cells.tsv", "w") as handle:
    handle.write(f"# Written by flow/unit_dump.py from {database}\n")
    handle.write("name\tmaster\ttype\tx_min\ty_min\tx_max\ty_max\n")
    handle.write(f"{block.getName()}\t-\tDIE\t{die.xMin() / units:.4f}\t{die.yMin() / units:.4f}\t"
                 f"{die.xMax() / units:.4f}\t{die.yMax() / units:.4f}\n")
    count = 0
    for inst in block.getInsts():
        box = inst.getBBox()
        master = inst.getMaster()
        handle.write(f"{inst.getName()}\t{master.getName()}\t{master.getType()}\t{box.xMin() / units:.4f}\t"
                     f"{box.yMin() / units:.4f}\t{box.xMax() / units:.4f}\t{box.yMax() / units:.4f}\n")
        count += 1

# write each signal net with the instance pins on it
with open(f"{tables}.nets.tsv", "w") as handle:
    handle.write(f"# Written by flow/unit_dump.py from {database}\n")
    handle.write("net\ttype\tpins\n")
    nets = 0
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        pins = [f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms()]
        handle.write(f"{net.getName()}\t{net.getSigType()}\t" + "\t".join(pins) + "\n")
        nets += 1
print(f"unit_dump: {block.getName()}: {count} instances and {nets} signal nets from {database} "
      f"in {tables}.cells.tsv and {tables}.nets.tsv")
