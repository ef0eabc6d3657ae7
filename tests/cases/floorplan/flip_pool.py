"""Bad floorplan: pool SRAM B turned to face east"""
import os

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["DATABASE"])
block = db.getChip().getBlock()

# turn the eastern pool SRAM about its own centre
pools = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x128"),
               key=lambda inst: inst.getBBox().xMin())
east = pools[-1]
box = east.getBBox()
east.setPlacementStatus("PLACED")
east.setOrient("MY")
east.setLocation(box.xMin(), box.yMin())
print(f"flip_pool: {east.getName()} now {east.getOrient()}")

odb.write_db(db, os.environ["BAD_DATABASE"])
