# ============================================================================
# pins.py : tile pins on their edges in bit order
# ============================================================================

import os
import re
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["ODB_IN"])
block = db.getChip().getBlock()
tech = db.getTech()
die = block.getDieArea()

# ----------------------------------------------------------------------------
# Edges
# ----------------------------------------------------------------------------

# From the spine corner outwards: the south edge faces the spine, so west
# and east pins run south to north, and the spine-side pins west to east.
edges = {
    "west": ["clk", "rst_n", "rec_in_valid", "rec_in_data", "param_valid", "param_addr", "param_data"],
    "east": ["rec_out_valid", "rec_out_data"],
    "south": ["scan_en", "test_mode", "scan_in", "scan_out"],
}
layers = {"west": "M4", "east": "M4", "south": "M5"}

# Pin shapes: minimum width, and a depth that meets the minimum area
depth = block.micronsToDbu(0.3)


def bit_key(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


terms = {term.getName(): term for term in block.getBTerms()}
placed = set()

for edge, groups in edges.items():
    ordered = []
    for group in groups:
        members = [name for name in terms if bit_key(name)[0] == group]
        if not members:
            sys.exit(f"pins: no port {group}")
        ordered += sorted(members, key=lambda name: bit_key(name)[1])

    layer = tech.findLayer(layers[edge])
    width = layer.getWidth()
    horizontal = edge in ("west", "east")
    grid = block.findTrackGrid(layer)
    tracks = list(grid.getGridY() if horizontal else grid.getGridX())

    # Spread over the core span of the edge, one track each
    core = block.getCoreArea()
    low, high = (core.yMin(), core.yMax()) if horizontal else (core.xMin(), core.xMax())
    usable = [t for t in tracks if low <= t <= high]
    if len(usable) < len(ordered):
        sys.exit(f"pins: {len(ordered)} pins do not fit the {edge} edge")
    step = len(usable) / len(ordered)

    for index, name in enumerate(ordered):
        position = usable[int((index + 0.5) * step)]
        term = terms[name]
        for pin in list(term.getBPins()):
            odb.dbBPin_destroy(pin)
        pin = odb.dbBPin_create(term)
        if edge == "west":
            odb.dbBox_create(pin, layer, die.xMin(), position - width // 2, die.xMin() + depth, position + width // 2)
        elif edge == "east":
            odb.dbBox_create(pin, layer, die.xMax() - depth, position - width // 2, die.xMax(), position + width // 2)
        else:
            odb.dbBox_create(pin, layer, position - width // 2, die.yMin(), position + width // 2, die.yMin() + depth)
        pin.setPlacementStatus("FIRM")
        placed.add(name)

unplaced = sorted(set(terms) - placed)
if unplaced:
    sys.exit(f"pins: no edge for {' '.join(unplaced)}")

report = open(os.path.join(os.environ["REPORT_DIR"], "pins.txt"), "w")
for edge, groups in edges.items():
    report.write(f"{edge:6s} {layers[edge]}  {' '.join(groups)}\n")
report.write(f"{len(placed)} pins placed\n")
report.close()

odb.write_db(db, os.environ["ODB_OUT"])
