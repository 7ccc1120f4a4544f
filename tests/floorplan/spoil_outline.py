# ============================================================================
# spoil_outline.py : level database with an outline other than the frozen one
# ============================================================================

# openroad -python -exit tests/floorplan/spoil_outline.py SOURCE_ODB TARGET_ODB DX_UM
# Writes TARGET_ODB with the die widened by DX_UM (narrowed if negative),
# as a floorplan that works its outline out from the netlist would leave it.

import sys

import odb

source, target, dx = sys.argv[1], sys.argv[2], float(sys.argv[3])
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
die = block.getDieArea()
grow = int(round(dx * block.getDefUnits()))
block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax() + grow, die.yMax()))
print(f"die widened by {dx} um")
odb.write_db(db, target)
