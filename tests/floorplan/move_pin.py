# ============================================================================
# move_pin.py : copy of a placed database with one pin on the wrong edge
# ============================================================================

import sys

import odb

in_db, out_db, port = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, in_db)
block = db.getChip().getBlock()
die = block.getDieArea()

term = block.findBTerm(port)
if term is None or not list(term.getBPins()):
    sys.exit(f"move_pin: no placed port {port}")

# Mirror the pin to the opposite vertical edge at the same height.
for pin in term.getBPins():
    for box in list(pin.getBoxes()):
        layer = box.getTechLayer()
        x0, y0, x1, y1 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
        width = x1 - x0
        if x0 <= die.xMin():
            x0, x1 = die.xMax() - width, die.xMax()
        else:
            x0, x1 = die.xMin(), die.xMin() + width
        odb.dbBox_destroy(box)
        odb.dbBox_create(pin, layer, x0, y0, x1, y1)

odb.write_db(db, out_db)
print(f"move_pin: {port} moved to the opposite edge in {out_db}")
