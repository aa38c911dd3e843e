# Shrunk core fault

import sys

import odb

# Read the database
source, target = sys.argv[1], sys.argv[2]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()

# Move the core's north edge down by 40%
core = block.getCoreArea()
height = core.yMax() - core.yMin()
block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMax(), core.yMin() + int(0.6 * height)))

# Write the faulty database
odb.write_db(database, target)
print(f"shrink_core: core height cut from {height} to {int(0.6 * height)} database units, wrote {target}")
