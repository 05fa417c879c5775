# ============================================================================
# macros.py : tile array, SRAMs and keep-outs of neuron_engine
# ============================================================================

import re
import sys

import odb

# ----------------------------------------------------------------------------
# Plan sizes (um)
# ----------------------------------------------------------------------------

TILE_CHANNEL = 10.0     # plain channel between tile columns
SPINE = 40.0            # between the tile rows
EAST_STRIP = 10.0       # collection and spike queue
SRAM_CHANNEL = 14.0     # logic channel in front of an SRAM's pin edge
MIN_WEST_GAP = 8.0      # from the last state SRAM to the tile array
ROW_HALO = 1.08         # rows cut around every macro (four rows)
SPINE_INSET = 5.4       # spine guide inside each end of the spine region

# Site and track grids of the kit (um)
SITE_X, ROW_Y = 0.054, 0.27
M4_PITCH, M4_OFFSET = 0.048, 0.012


def fail(message):
    sys.exit(f"macros.py: {message}")


in_db, out_db = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, in_db)
block = db.getChip().getBlock()
unit = block.getDbUnitsPerMicron()


def um(value):
    return value / unit


def dbu(value):
    return int(round(value * unit))


core = block.getCoreArea()
core_x0, core_y0 = um(core.xMin()), um(core.yMin())
core_x1, core_y1 = um(core.xMax()), um(core.yMax())

# ----------------------------------------------------------------------------
# Find the macros
# ----------------------------------------------------------------------------

tiles = {}
srams = {}
for inst in block.getInsts():
    name = inst.getName()
    master = inst.getMaster().getName()
    if master == "neuron_tile":
        match = re.fullmatch(r"u_tile(\d)", name)
        if not match:
            fail(f"tile instance {name} is not named u_tileK")
        tiles[int(match.group(1))] = inst
    elif master.startswith("fakeram_"):
        match = re.search(r"(?:^|\W)(u_(?:state|current|row)\d)\W+u_macro$", name)
        if not match:
            fail(f"SRAM instance {name} is not inside an SRAM wrapper")
        srams[match.group(1)] = inst

expected = {f"u_state{i}" for i in range(4)} | {f"u_current{i}" for i in range(2)} | {f"u_row{i}" for i in range(2)}
if sorted(tiles) != list(range(8)):
    fail(f"found tiles {sorted(tiles)}, expected 0 to 7")
if set(srams) != expected:
    fail(f"found SRAMs {sorted(srams)}, expected {sorted(expected)}")

tile_master = tiles[0].getMaster()
tile_w, tile_h = um(tile_master.getWidth()), um(tile_master.getHeight())
sram_w = um(srams["u_state0"].getMaster().getWidth())
sram_h = um(srams["u_state0"].getMaster().getHeight())
fifo_h = um(srams["u_row0"].getMaster().getHeight())

# ----------------------------------------------------------------------------
# Derived sizes
# ----------------------------------------------------------------------------

# The outline comes from the floorplan step (52% at 1.6:1). From west to
# east: the west region takes what the tile array (four columns, three
# channels) and the east strip leave. From south to north: margin, tile
# row, spine, tile row, margin, with the margins taking what is left.

core_w = core_x1 - core_x0
core_h = core_y1 - core_y0
array_w = 4 * tile_w + 3 * TILE_CHANNEL
array_x0 = core_x1 - EAST_STRIP - array_w
west_w = array_x0 - core_x0
margin = (core_h - 2 * tile_h - SPINE) / 2
south_y0 = core_y0 + margin
spine_y0 = south_y0 + tile_h
spine_y1 = spine_y0 + SPINE
north_y0 = spine_y1

state_x = [core_x0,
           core_x0 + sram_w + SRAM_CHANNEL,
           core_x0 + 2 * sram_w + SRAM_CHANNEL,
           core_x0 + 3 * sram_w + 2 * SRAM_CHANNEL]
west_gap = array_x0 - (state_x[3] + sram_w)

print(f"core          {core_w:8.2f} x {core_h:7.2f} um")
print(f"tile          {tile_w:8.2f} x {tile_h:7.2f} um")
print(f"west region   {west_w:8.2f} um")
print(f"tile array    {array_w:8.2f} um from x = {array_x0:.2f}")
print(f"east strip    {EAST_STRIP:8.2f} um")
print(f"margin N/S    {margin:8.2f} um")
print(f"spine         {spine_y0:8.2f} to {spine_y1:.2f} um")
if margin < 0:
    fail(f"two tile rows and the spine do not fit a core {core_h:.2f} um tall")
if west_gap < MIN_WEST_GAP:
    fail(f"west region of {west_w:.2f} um leaves {west_gap:.2f} um before the tiles")

# ----------------------------------------------------------------------------
# Placement functions
# ----------------------------------------------------------------------------


def on_grid(value, pitch):
    return round(round(value / pitch) * pitch, 4)


def pin_offsets(inst, layer_name):
    """Pin centres of one layer, relative to the placed origin."""
    points = []
    for mterm in inst.getMaster().getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                if box.getTechLayer() and box.getTechLayer().getName() == layer_name:
                    points.append(((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))
    return points


def place(inst, x, y, orient, direction=0):
    """Put the footprint's lower left corner near (x, y) on the site grid.
    The row is chosen within 2.16 um so that the M4 pins sit on M4 tracks,
    searching only upward (1) or downward (-1) where the edge is flush."""
    inst.setOrient(orient)
    inst.setLocation(0, 0)
    box = inst.getBBox()
    shift_x, shift_y = -box.xMin(), -box.yMin()
    transform = odb.dbTransform(orient, odb.Point(0, 0))
    pins = []
    for px, py in pin_offsets(inst, "M4"):
        point = odb.Point(int(px), int(py))
        transform.apply(point)
        pins.append(um(point.y() + shift_y))

    def misses(low_y):
        count = 0
        for py in pins:
            tracks = (py + low_y - M4_OFFSET) / M4_PITCH
            count += abs(tracks - round(tracks)) > 0.01
        return count

    base = round(y / ROW_Y)
    steps = {1: range(0, 8), -1: range(0, -8, -1), 0: range(-4, 5)}[direction]
    candidates = [round((base + step) * ROW_Y, 4) for step in steps]
    low_y = min(candidates, key=lambda value: (misses(value), abs(value - y)))
    low_x = on_grid(x, 8 * SITE_X)
    inst.setLocation(dbu(low_x) + shift_x, dbu(low_y) + shift_y)
    inst.setPlacementStatus("FIRM")
    final = inst.getBBox()
    print(f"{inst.getName():18s} {orient:3s} ({um(final.xMin()):7.2f}, {um(final.yMin()):7.2f}) "
          f"to ({um(final.xMax()):7.2f}, {um(final.yMax()):7.2f})  M4 pins off track {misses(low_y)}")


# ----------------------------------------------------------------------------
# Tile array
# ----------------------------------------------------------------------------

# Column c holds tiles 2c (north, R0) and 2c+1 (south, MX), so consecutive
# records go to the two tiles of one column, columns from west to east. Every
# beat is broadcast from the dispatch bank in the middle of the spine, and
# every result returns through the result bank there, so each tile is one
# register stage from either bank and gets the same latency in cycles. The
# two tiles of a column mirror each other about the spine, so their wires
# match; the only spread is between the inner and the outer columns, and
# the outer ones are at most two columns from a bank.
for k, inst in sorted(tiles.items()):
    column = k // 2
    x = array_x0 + column * (tile_w + TILE_CHANNEL)
    if k % 2 == 0:
        place(inst, x, north_y0, "R0", 1)
    else:
        place(inst, x, spine_y0 - tile_h, "MX", -1)

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# State SRAMs south of the spine in two facing pairs; each pair's pin
# channel opens north onto the spine's west end.
state_y = spine_y0 - sram_h
for index, orient in enumerate(("MY", "R0", "MY", "R0")):
    place(srams[f"u_state{index}"], state_x[index], state_y, orient, -1)

# Row FIFO at the west edge just north of the spine, beside the row port,
# pins east. The current SRAMs stand on the spine as well: the first faces
# the FIFO across the accumulator channel, the second faces east toward the
# spine's west end.
place(srams["u_row1"], core_x0, spine_y1, "MY", 1)
place(srams["u_row0"], core_x0, um(srams["u_row1"].getBBox().yMax()), "MY", 1)
current_x = core_x0 + sram_w + SRAM_CHANNEL
place(srams["u_current0"], current_x, spine_y1, "R0", 1)
place(srams["u_current1"], current_x + sram_w, spine_y1, "MY", 1)

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------


def box_of(name):
    box = (tiles[int(name[6:])] if name.startswith("u_tile") else srams[name]).getBBox()
    return um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax())


def blockage(x0, y0, x1, y1, soft=False):
    item = odb.dbBlockage_create(block, dbu(x0), dbu(y0), dbu(x1), dbu(y1))
    if soft:
        item.setSoft()
    kind = "soft" if soft else "hard"
    print(f"blockage {kind} ({x0:7.2f}, {y0:7.2f}) to ({x1:7.2f}, {y1:7.2f})")


# Plain channels between tile columns carry routing only: the result pins of
# one tile face the record pins of the next across them. Their rows are
# removed as well as blocked, because the tap step would otherwise fill
# them with taps that the legality check then finds inside a blockage.
channels = []
for column in range(3):
    for row in (1, 0):
        west = box_of(f"u_tile{2 * column + row}")
        east = box_of(f"u_tile{2 * column + 2 + row}")
        channels.append((west[2], west[1], east[0], west[3]))
        blockage(west[2], west[1], east[0], west[3])

removed = 0
for row in list(block.getRows()):
    x, y = row.getOrigin()
    spacing = row.getSpacing()
    start, end = x, x + row.getSiteCount() * spacing
    height = row.getSite().getHeight()
    cuts = sorted((dbu(cx0), dbu(cx1)) for cx0, cy0, cx1, cy1 in channels
                  if dbu(cy0) < y + height and dbu(cy1) > y and dbu(cx0) < end and dbu(cx1) > start)
    if not cuts:
        continue
    pieces = []
    left = start
    for cut_start, cut_end in cuts:
        pieces.append((left, start + ((cut_start - start) // spacing) * spacing))
        left = start + -(-(cut_end - start) // spacing) * spacing
    pieces.append((left, end))
    name, site, orient, direction = row.getName(), row.getSite(), row.getOrient(), row.getDirection()
    odb.dbRow_destroy(row)
    removed += 1
    for index, (low, high) in enumerate(pieces):
        if high - low >= spacing:
            odb.dbRow_create(block, f"{name}_{index}", site, low, y, orient, direction,
                             (high - low) // spacing, spacing)
print(f"rows split at the tile channels: {removed}")

# SRAM pin channels are kept free of logic for the pin escapes and the hold
# buffers. The blockage is soft: global placement keeps out, while repair
# and legalisation may still put buffers there. A partial blockage is no
# use here, because the detailed placer treats it as hard and cannot then
# legalise the cells that global placement left inside.
for west_name, east_name in (("u_state0", "u_state1"), ("u_state2", "u_state3"), ("u_row0", "u_current0")):
    west = box_of(west_name)
    east = box_of(east_name)
    blockage(west[2], east[1], east[0], east[3], soft=True)

# Halos keep the placer off the macro edges; the tap step cuts the rows
# under them.
for inst in list(tiles.values()) + list(srams.values()):
    inst.setHalo(dbu(ROW_HALO), dbu(ROW_HALO), dbu(ROW_HALO), dbu(ROW_HALO), False)

# ----------------------------------------------------------------------------
# Spine registers
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# Global placement keeps a group to its region; a region without a group is
# ignored. Only registers join a group (their names keep the module path),
# and the logic between them follows by connectivity.


def region(name, boxes, pattern=None):
    area = odb.dbRegion_create(block, name)
    for x0, y0, x1, y1 in boxes:
        odb.dbBox_create(area, dbu(x0), dbu(y0), dbu(x1), dbu(y1))
    if pattern is None:
        return
    group = odb.dbGroup_create(area, name)
    members = 0
    for inst in block.getInsts():
        if re.match(pattern, inst.getName()) and inst.getMaster().isSequential():
            group.addInst(inst)
            members += 1
    print(f"region {name:11s} {members:5d} registers in " +
          ", ".join(f"({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f})" for x0, y0, x1, y1 in boxes))
    if members == 0:
        fail(f"no register matches {pattern}")


# The mid-spine banks of the dispatch and result buses stay in the spine,
# west of the last tile column, and timing-driven placement chooses where
# along it. Smaller regions made global placement diverge (GPL-0302, then
# GPL-0305 with a negative target density): one over the two inner columns
# only, one for collection and the spike queue at the east end of the spine
# (about 4,000 um2), and one for the register block along the south edge.
# Those blocks are left to the placer.
# Legalization moved 14 of them up to 2.7 um past the region's ends (run
# P7), so the group is placed in a guide 5.4 um shorter at each end, and the
# spine region itself stays as planned for the checks.
array_x1 = array_x0 + array_w
spine_x1 = array_x1 - tile_w - TILE_CHANNEL
region("spine", [(array_x0, spine_y0, spine_x1, spine_y1)])
region("spine_guide", [(array_x0 + SPINE_INSET, spine_y0, spine_x1 - SPINE_INSET, spine_y1)],
       r"u_(dispatch|result)_spine")

odb.write_db(db, out_db)
