import sys

import odb

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

# turn the first macro found half round in place
inst = next(inst for inst in block.getInsts() if inst.getMaster().isBlock())
x, y = inst.getBBox().xMin(), inst.getBBox().yMin()
status = inst.getPlacementStatus()
inst.setPlacementStatus("PLACED")
inst.setOrient("R180" if inst.getOrient() != "R180" else "R0")
inst.setLocation(x, y)
inst.setPlacementStatus(status)
print(f"rotated {inst.getName()} to {inst.getOrient()}")
odb.write_db(db, target)
