# ============================================================================
# check_floorplan.py : placed database against floorplan and scan targets
# ============================================================================

import argparse
import os
import re
import sys

import odb

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# Start utilization is placed instance area over core area, taps left out.
# Scan flops and repair buffers come after the outline was sized and may add
# up to 10 points; an outline more than 2 points too large also fails.
UTILIZATION_BELOW = 0.02
UTILIZATION_ABOVE = 0.10
ASPECT_TOLERANCE = 0.03
CHANNEL_MAX = 12.0
PIN_CHANNEL_REACH = 20.0

TOP_PORTS = {
    "west": ["row_valid", "row_ready", "row_data", "row_last", "step_tick"],
    "east": ["spike_valid", "spike_ready", "spike_data"],
    "south": ["clk", "rst_n", "axi_rst_n", "s_axi_awvalid", "s_axi_awready", "s_axi_awaddr",
              "s_axi_wvalid", "s_axi_wready", "s_axi_wdata", "s_axi_wstrb", "s_axi_bvalid",
              "s_axi_bready", "s_axi_bresp", "s_axi_arvalid", "s_axi_arready", "s_axi_araddr",
              "s_axi_rvalid", "s_axi_rready", "s_axi_rdata", "s_axi_rresp", "axi_phase",
              "scan_en", "test_mode", "scan_in", "scan_out"],
}

TILE_PORTS = {
    "west": ["clk", "rst_n", "rec_in_valid", "rec_in_data", "param_valid", "param_addr", "param_data"],
    "east": ["rec_out_valid", "rec_out_data"],
    "south": ["scan_en", "test_mode", "scan_in", "scan_out"],
}

LEVELS = {
    "tile": {"utilization": 0.58, "aspect": 1.3, "tall": True, "signal_layer": "M6",
             "supply_layer": "M6", "ports": TILE_PORTS},
    "top": {"utilization": 0.52, "aspect": 1.6, "tall": False, "signal_layer": "M7",
            "supply_layer": "M9", "ports": TOP_PORTS},
}

RESET_PORTS = ("rst_n", "axi_rst_n")

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

# OPEN marks a target that the flow has not reached yet, such as unstitched
# scan chains. It fails nothing, and it is never reported as met.
results = []


def record(status, item, detail):
    results.append(status)
    print(f"{status:4s}  {item:22s} {detail}")


def judge(ok, item, detail):
    record("PASS" if ok else "FAIL", item, detail)


# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--level", choices=sorted(LEVELS), required=True)
parser.add_argument("database")
args = parser.parse_args()
target = LEVELS[args.level]

if not os.path.isfile(args.database):
    sys.exit(f"check_floorplan: no database {args.database}")
db = odb.dbDatabase.create()
if odb.read_db(db, args.database) is None or db.getChip() is None:
    sys.exit(f"check_floorplan: cannot read {args.database}")
block = db.getChip().getBlock()
tech = db.getTech()
unit = block.getDbUnitsPerMicron()


def um(value):
    return value / unit


die = block.getDieArea()
core = block.getCoreArea()
insts = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().isBlock()]
physical = re.compile(r"^(TAPCELL|FILLER|DECAP)")

if not any(inst.getPlacementStatus() in ("PLACED", "LOCKED", "FIRM") for inst in insts
           if not inst.getMaster().isBlock() and not physical.match(inst.getMaster().getName())):
    record("FAIL", "database", f"{args.database} holds no placed standard cell")

# ----------------------------------------------------------------------------
# Utilization and outline
# ----------------------------------------------------------------------------

core_area = um(core.dx()) * um(core.dy())
instance_area = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight())
                    for inst in insts if not physical.match(inst.getMaster().getName()))
utilization = instance_area / core_area
low = target["utilization"] - UTILIZATION_BELOW
high = target["utilization"] + UTILIZATION_ABOVE
judge(low <= utilization <= high, "utilization",
      f"{100 * utilization:.1f}% of {core_area:.0f} um2, start {100 * target['utilization']:.0f}%, "
      f"allowed {100 * low:.0f} to {100 * high:.0f}%")

long_side, short_side = (core.dy(), core.dx()) if target["tall"] else (core.dx(), core.dy())
aspect = long_side / short_side
judge(abs(aspect / target["aspect"] - 1) <= ASPECT_TOLERANCE, "outline aspect",
      f"core {um(core.dx()):.2f} x {um(core.dy()):.2f} um, die {um(die.dx()):.2f} x {um(die.dy()):.2f} um, "
      f"{aspect:.3f}:1 {'tall' if target['tall'] else 'wide'}, target {target['aspect']}:1")

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------


def edge_of(box):
    sides = []
    if box.xMin() <= die.xMin():
        sides.append("west")
    if box.xMax() >= die.xMax():
        sides.append("east")
    if box.yMin() <= die.yMin():
        sides.append("south")
    if box.yMax() >= die.yMax():
        sides.append("north")
    return sides


def base_name(name):
    return re.sub(r"\[\d+\]$", "", name)


wanted = {name: edge for edge, names in target["ports"].items() for name in names}
wrong = []
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    name = term.getName()
    edge = wanted.get(base_name(name))
    pins = list(term.getBPins())
    if edge is None:
        wrong.append(f"{name} (no edge in the plan)")
        continue
    if not pins:
        wrong.append(f"{name} (no pin)")
        continue
    for pin in pins:
        for box in pin.getBoxes():
            sides = edge_of(box)
            if sides != [edge]:
                wrong.append(f"{name} on {'/'.join(sides) or 'no edge'}, wanted {edge}")
count = sum(1 for term in block.getBTerms() if term.getSigType() not in ("POWER", "GROUND"))
judge(not wrong, "pin sides", f"{count} ports" + ("" if not wrong else ": " + "; ".join(wrong[:6])))

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------


def box_um(inst):
    box = inst.getBBox()
    return um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax())


tiles = [inst for inst in macros if inst.getMaster().getName() == "neuron_tile"]
srams = [inst for inst in macros if inst.getMaster().getName().startswith("fakeram")]

if args.level == "tile":
    judge(not macros, "macro orientation", f"{len(macros)} macros in the tile, none planned")
    record("PASS" if not macros else "FAIL", "channels", "the tile holds no macro, so it has no channel")
else:
    if len(tiles) != 8 or len(srams) != 8:
        record("FAIL", "macro count", f"{len(tiles)} tiles and {len(srams)} SRAMs, planned 8 and 8")
    middle = sum((box_um(tile)[1] + box_um(tile)[3]) / 2 for tile in tiles) / max(len(tiles), 1)
    bad = []
    for sram in srams:
        if sram.getOrient() not in ("R0", "MY"):
            bad.append(f"{sram.getName()} {sram.getOrient()}")
    for tile in tiles:
        north = (box_um(tile)[1] + box_um(tile)[3]) / 2 > middle
        if tile.getOrient() != ("R0" if north else "MX"):
            bad.append(f"{tile.getName()} {tile.getOrient()} in the {'north' if north else 'south'} row")
    unplaced = [inst.getName() for inst in macros if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER")]
    judge(not bad and not unplaced, "macro orientation",
          f"{len(srams)} SRAMs R0/MY, {len(tiles)} tiles R0 north and MX south"
          + ("" if not bad else ": " + "; ".join(bad)) + ("" if not unplaced else f"; not fixed: {unplaced}"))

    # Plain channels between tile columns
    channels = []
    rows = {}
    for tile in tiles:
        rows.setdefault(round(box_um(tile)[1]), []).append(tile)
    for row in rows.values():
        row.sort(key=lambda inst: box_um(inst)[0])
        for west, east in zip(row, row[1:]):
            channels.append((west, east, box_um(east)[0] - box_um(west)[2]))
    widths = [width for _, _, width in channels]
    judge(len(channels) == 6 and all(0 < width <= CHANNEL_MAX for width in widths), "channels",
          f"{len(channels)} tile channels, {min(widths, default=0):.2f} to {max(widths, default=0):.2f} um, "
          f"at most {CHANNEL_MAX:.0f}")

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------


def covered(area, blockages):
    x0, y0, x1, y1 = area
    for item in blockages:
        box = item.getBBox()
        if um(box.xMin()) <= x0 + 0.01 and um(box.xMax()) >= x1 - 0.01 and \
           um(box.yMin()) <= y0 + 0.01 and um(box.yMax()) >= y1 - 0.01:
            return True
    return False


if args.level == "tile":
    record("PASS", "keep-outs", "the tile holds no macro, so it needs no halo or channel blockage")
else:
    blockages = list(block.getBlockages())
    hard = [item for item in blockages if not item.isSoft() and item.getMaxDensity() in (0, 100)]
    soft = [item for item in blockages if item not in hard]
    missing = []

    # Halos, and no row left under one
    row_boxes = []
    for row in block.getRows():
        x, y = row.getOrigin()
        row_boxes.append((x, y, x + row.getSiteCount() * row.getSpacing(), y + row.getSite().getHeight()))
    for inst in macros:
        halo = inst.getHalo()
        if halo is None:
            missing.append(f"halo of {inst.getName()}")
            continue
        box = inst.getBBox()
        x0, y0 = box.xMin() - halo.xMin(), box.yMin() - halo.yMin()
        x1, y1 = box.xMax() + halo.xMax(), box.yMax() + halo.yMax()
        for rx0, ry0, rx1, ry1 in row_boxes:
            if rx0 < x1 and rx1 > x0 and ry0 < y1 and ry1 > y0:
                missing.append(f"row under the halo of {inst.getName()}")
                break

    # Hard blockage in every tile channel
    for west, east, _ in channels:
        area = (box_um(west)[2], max(box_um(west)[1], box_um(east)[1]),
                box_um(east)[0], min(box_um(west)[3], box_um(east)[3]))
        if not covered(area, hard):
            missing.append(f"hard blockage between {west.getName()} and {east.getName()}")
        x0, y0, x1, y1 = (int(round(value * unit)) for value in area)
        if any(rx0 < x1 and rx1 > x0 and ry0 < y1 and ry1 > y0 for rx0, ry0, rx1, ry1 in row_boxes):
            missing.append(f"rows left between {west.getName()} and {east.getName()}")

    # Soft blockage in front of an SRAM pin edge that faces another macro
    pin_channels = 0
    for sram in srams:
        x0, y0, x1, y1 = box_um(sram)
        facing_east = sram.getOrient() == "MY"
        for other in macros:
            if other == sram:
                continue
            ox0, oy0, ox1, oy1 = box_um(other)
            if oy0 >= y1 or oy1 <= y0:
                continue
            gap = ox0 - x1 if facing_east else x0 - ox1
            if 0 < gap <= PIN_CHANNEL_REACH:
                low_y, high_y = max(y0, oy0), min(y1, oy1)
                area = (x1, low_y, ox0, high_y) if facing_east else (ox1, low_y, x0, high_y)
                pin_channels += 1
                if not covered(area, soft):
                    missing.append(f"soft blockage in front of {sram.getName()}")
    judge(not missing, "keep-outs",
          f"{len(macros)} halos, {len(channels)} channel blockages, {pin_channels} SRAM pin channels"
          + ("" if not missing else ": " + "; ".join(missing[:6])))

    # Mid-spine banks inside the spine region
    spine = block.findRegion("spine")
    boxes = list(spine.getBoundaries()) if spine is not None else []
    members = 0
    outside = 0
    for inst in insts:
        if re.match(r"u_(dispatch|result)_spine", inst.getName()) and inst.getMaster().isSequential():
            members += 1
            box = inst.getBBox()
            if not any(b.xMin() <= box.xMin() and b.xMax() >= box.xMax() and
                       b.yMin() <= box.yMin() and b.yMax() >= box.yMax() for b in boxes):
                outside += 1
    judge(spine is not None and members > 0 and outside == 0, "spine registers",
          f"{members} mid-spine registers, {outside} outside the spine region"
          + ("" if spine is not None else "; no spine region"))

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

signal_top = tech.findLayer(target["signal_layer"]).getRoutingLevel()
max_level = block.getMaxRoutingLayer()
max_name = next((layer.getName() for layer in tech.getLayers() if layer.getRoutingLevel() == max_level
                 and layer.getType() == "ROUTING"), "none")
judge(max_level == signal_top, "signal layers", f"top signal layer {max_name}, planned {target['signal_layer']}")

supply_level = 0
for net in block.getNets():
    if not net.isSpecial():
        continue
    for wire in net.getSWires():
        for box in wire.getWires():
            layer = box.getTechLayer()
            if layer is not None and layer.getType() == "ROUTING":
                supply_level = max(supply_level, layer.getRoutingLevel())
supply_name = next((layer.getName() for layer in tech.getLayers() if layer.getRoutingLevel() == supply_level
                    and layer.getType() == "ROUTING"), "none")
judge(supply_name == target["supply_layer"], "supply layers",
      f"grid ends on {supply_name}, planned {target['supply_layer']}")

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------


# Hold repair can put long runs of buffers on a scan path: in run P16 a
# trace of at most 16 stopped early and left 156 of 4,742 flops off the
# chains that the shift simulation had passed.
def source_of(net, depth=64):
    """Port name or instance that drives the net, through buffers and inverters."""
    for _ in range(depth):
        if net is None:
            return None
        ports = [term.getName() for term in net.getBTerms() if term.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        if not re.match(r"^(BUF|HB|INV)", inst.getMaster().getName()):
            return inst
        inputs = [term for term in inst.getITerms() if term.isInputSignal()]
        net = inputs[0].getNet() if inputs else None
    return None


# The reset synchronisers are the listed exception: their first two stages
# keep the asynchronous reset, which no scan flop of the kit has, and the two
# plain stages behind them stay out of the chains so that no chain starts or
# ends in a synchroniser.
sequential = [inst for inst in insts if not inst.getMaster().isBlock() and inst.getMaster().isSequential()
              and not inst.getMaster().getName().startswith("ICG")]
scan_flops = [inst for inst in sequential if inst.getMaster().getName().startswith("SDF")]
others = [inst for inst in sequential if not inst.getMaster().getName().startswith("SDF")]
excepted = set()
for inst in others:
    reset = inst.findITerm("RESETN") or inst.findITerm("SETN")
    if reset is not None and source_of(reset.getNet()) in RESET_PORTS:
        excepted.add(inst.getName())
for _ in range(2):
    for inst in others:
        data = inst.findITerm("D")
        source = source_of(data.getNet()) if data is not None else None
        if not isinstance(source, str) and source is not None and source.getName() in excepted:
            excepted.add(inst.getName())
# Lockup latches sit in the chains where a chain passes between clock
# branches; flow/scan_stitch.py names them scan_lockup_*.
def lockup(inst):
    return inst.getMaster().getName().startswith("DLL") and inst.getName().startswith("scan_lockup_")


lockups = [inst for inst in others if lockup(inst)]
plain = [inst for inst in others if inst.getName() not in excepted and not lockup(inst)]
judge(not plain and scan_flops, "scan flops",
      f"{len(scan_flops)} scan flops, {len(excepted)} reset synchroniser stages excepted, "
      f"{len(lockups)} lockup latches, {len(plain)} plain"
      + ("" if not plain else ": " + ", ".join(inst.getName() for inst in plain[:5])))

# Each chain is traced back from its scan_out port, through SI pins and
# lockup latches, to a scan_in port or, at the top, a tile's scan output.
# Before stitching a scan_out port is tied low and no flop is reached.
stitched_flops = set()
for port in block.getBTerms():
    if not port.getName().startswith("scan_out"):
        continue
    source = source_of(port.getNet())
    for _ in range(len(scan_flops) + 16):
        if source is None or isinstance(source, str) or source.getMaster().isBlock():
            break
        if lockup(source):
            source = source_of(source.findITerm("D").getNet())
        elif source.getMaster().getName().startswith("SDF") and source.getName() not in stitched_flops:
            stitched_flops.add(source.getName())
            source = source_of(source.findITerm("SI").getNet())
        else:
            break
stitched = len(stitched_flops)
if stitched == 0:
    record("OPEN", "scan chains", f"not yet stitched: SI follows D on all {len(scan_flops)} scan flops")
else:
    judge(stitched == len(scan_flops), "scan chains",
          f"{stitched} of {len(scan_flops)} scan flops on a chain; shift is checked by simulation")

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

failed = results.count("FAIL")
print(f"{args.level}: {len(results)} items, {failed} failed, {results.count('OPEN')} open")
sys.exit(1 if failed else 0)
