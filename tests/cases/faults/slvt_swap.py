# SLVT share fault

import sys

import odb

# Read the database
source, target = sys.argv[1], sys.argv[2]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()

# Swap RVT cells to SLVT past a 40% share
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.getMaster().getName().endswith("_ASAP7_75t_R")]
total = sum(1 for inst in block.getInsts() if not inst.getMaster().isBlock())
swapped = 0
for inst in cells:
    twin = database.findMaster(inst.getMaster().getName()[:-1] + "SL")
    if twin is None:
        continue
    inst.swapMaster(twin)
    swapped += 1
    if swapped > 0.4 * total:
        break

# Write the faulty database
odb.write_db(database, target)
print(f"slvt_swap: {swapped} cells swapped to SLVT, wrote {target}")
