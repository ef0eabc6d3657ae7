"""Database copy with part of its cells swapped to SLVT"""
import os
import sys

import odb

source, copy, share = sys.argv[1], sys.argv[2], float(sys.argv[3])

db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

# find the SLVT twin of every LVT master
masters = {master.getName(): master for lib in db.getLibs() for master in lib.getMasters()}
cells = [inst for inst in block.getInsts()
         if not inst.getMaster().isBlock() and inst.getMaster().getType() not in ("CORE_SPACER", "CORE_WELLTAP")
         and not inst.getMaster().getName().startswith(("FILLER", "DECAP", "TAPCELL"))]
candidates = [inst for inst in cells if inst.getMaster().getName().endswith("_ASAP7_75t_L")
              and inst.getMaster().getName()[:-1] + "SL" in masters]

# swap cells in name order until the share is reached
wanted = int(share * len(cells)) + 1
if wanted > len(candidates):
    sys.exit(f"swap_to_slvt: only {len(candidates)} cells have an SLVT twin, {wanted} wanted")
for inst in sorted(candidates, key=lambda inst: inst.getName())[:wanted]:
    inst.swapMaster(masters[inst.getMaster().getName()[:-1] + "SL"])

os.makedirs(os.path.dirname(copy), exist_ok=True)
odb.write_db(db, copy)
print(f"swap_to_slvt: {wanted} of {len(cells)} cells swapped to SLVT in {copy}")
