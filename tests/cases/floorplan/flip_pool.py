"""Bad floorplan: pool SRAM B turned to face east"""
import os

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["DATABASE"])
block = db.getChip().getBlock()

# Turn the eastern pool SRAM in place. The corner is read into numbers first, because
# the box from getBBox follows the instance.
pools = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x128"),
               key=lambda inst: inst.getBBox().xMin())
east = pools[-1]
corner = (east.getBBox().xMin(), east.getBBox().yMin())
east.setPlacementStatus("PLACED")
east.setOrient("MY")
east.setLocation(*corner)
print(f"flip_pool: {east.getName()} now {east.getOrient()}")

odb.write_db(db, os.environ["BAD_DATABASE"])
