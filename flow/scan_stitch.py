# ============================================================================
# scan_stitch.py : stitch the scan flops into chains by location in OpenDB
# ============================================================================
#
# Runs after global placement, on a database whose plain flops scan_swap.py
# has replaced with SDFH flops whose SI follows D. Each chain runs from a
# head pin to the output port scan_out[i]:
#
#   head pin -> flop -> flop -> ... -> flop -> scan_out[i]
#
# The head is the input port scan_in[i] in a tile. At the top it is the
# scan_out pin of the tile whose chain the RTL feeds from scan_in[i], so
# every top chain runs through a tile chain first.
#
# SDFH has only QN, and QN holds the inverse of the captured bit, so every
# flop inverts the shifted data. The report gives each chain's length and
# inversion count, which the shift simulation checks against.
#
# A flop's clock domain is the root of its clock net: a clock port, or an
# instance named in DOMAIN_ROOTS (the top's AXI clock gate). Where a chain
# passes from one domain to another, a DLLx1 lockup latch on the launching
# flop's clock is put between the two, so that the capturing flop sees the
# bit half a cycle later.
#
# Environment:
#   ODB_IN, ODB_OUT       databases
#   CHAINS                number of chains
#   HEADS                 head pins, one per chain: "PORT" or "INSTANCE/PIN"
#                         (default: scan_in[i])
#   HEAD_DOMAIN           domain of the head pins (default: the clock port's)
#   DOMAIN_ROOTS          "name=instance ..." whose outputs start a domain
#   DOMAIN_ORDER          domains in chain order, the rest after them
#   BAND_UM               width of the serpentine's columns
#   SCAN_REPORT           summary and chain order

import math
import os
import re
import sys
from collections import Counter

import odb

LOCKUP_MASTER = "DLLx1_ASAP7_75t_R"
SCAN_FLOP = re.compile(r"^SDFHx\d_ASAP7_75t_(R|L|SL)$")
CLOCK_THROUGH = {"ICG": ("CLK", "GCLK"), "BUF": ("A", "Y"), "HB": ("A", "Y")}


def fail(message):
    sys.exit(f"scan_stitch: {message}")


db = odb.dbDatabase.create()
odb.read_db(db, os.environ["ODB_IN"])
block = db.getChip().getBlock()
dbu = block.getDefUnits()

chains = int(os.environ["CHAINS"])
heads = os.environ.get("HEADS", "").split() or [f"scan_in[{i}]" for i in range(chains)]
if len(heads) != chains:
    fail(f"{len(heads)} heads for {chains} chains")
roots = dict(item.split("=", 1) for item in os.environ.get("DOMAIN_ROOTS", "").split())
root_domain = {instance: name for name, instance in roots.items()}
order = os.environ.get("DOMAIN_ORDER", "").split()
band = block.micronsToDbu(float(os.environ.get("BAND_UM", "10")))

lockup_master = db.findMaster(LOCKUP_MASTER)
if lockup_master is None:
    fail(f"no master {LOCKUP_MASTER}")

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------


def driver_of(net):
    """The output ITerm or input BTerm that drives a net."""
    for term in net.getBTerms():
        if term.getIoType() == "INPUT":
            return term
    for term in net.getITerms():
        if term.isOutputSignal():
            return term
    return None


def domain_of_net(net):
    seen = 0
    while net is not None and seen < 64:
        seen += 1
        driver = driver_of(net)
        if driver is None:
            fail(f"clock net {net.getName()} has no driver")
        if isinstance(driver, odb.dbBTerm):
            return driver.getName()
        inst = driver.getInst()
        if inst.getName() in root_domain:
            return root_domain[inst.getName()]
        master = inst.getMaster().getName()
        through = next((pins for prefix, pins in CLOCK_THROUGH.items() if master.startswith(prefix)), None)
        if through is None or driver.getMTerm().getName() != through[1]:
            fail(f"clock net {net.getName()} is driven by {inst.getName()} ({master})")
        net = inst.findITerm(through[0]).getNet()
    fail("clock trace did not end")


def pin_net(inst, pin):
    term = inst.findITerm(pin)
    if term is None:
        fail(f"{inst.getName()} has no pin {pin}")
    return term


# ----------------------------------------------------------------------------
# Flops and their order
# ----------------------------------------------------------------------------

flops = [inst for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName())]
if not flops:
    fail("no scan flops")

domain = {}
for flop in flops:
    clock = pin_net(flop, "CLK").getNet()
    if clock is None:
        fail(f"{flop.getName()} has no clock")
    domain[flop.getName()] = domain_of_net(clock)

clock_ports = sorted({d for d in domain.values() if d not in roots})
if len(clock_ports) != 1:
    fail(f"expected one clock port among the domains, found {clock_ports}")
head_domain = os.environ.get("HEAD_DOMAIN", clock_ports[0])
domains = [d for d in order if d in domain.values()]
domains += sorted(set(domain.values()) - set(domains))

core = block.getCoreArea()


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def serpentine_key(inst):
    x, y = centre(inst)
    column = (x - core.xMin()) // band
    return (column, y if column % 2 == 0 else -y, x)


ordered = []
for name in domains:
    members = [flop for flop in flops if domain[flop.getName()] == name]
    ordered += sorted(members, key=serpentine_key)

# Contiguous pieces of equal length, longer ones first
size, extra = divmod(len(ordered), chains)
pieces, start = [], 0
for index in range(chains):
    length = size + (1 if index < extra else 0)
    pieces.append(ordered[start:start + length])
    start += length

# ----------------------------------------------------------------------------
# Heads and tails
# ----------------------------------------------------------------------------


def find_head(spec):
    if "/" in spec:
        inst_name, pin = spec.rsplit("/", 1)
        inst = block.findInst(inst_name)
        if inst is None:
            fail(f"no instance {inst_name}")
        term = inst.findITerm(pin)
        if term is None:
            fail(f"{inst_name} has no pin {pin}")
        box = term.getBBox()
        return term, ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
    term = block.findBTerm(spec)
    if term is None:
        fail(f"no port {spec}")
    box = term.getBBox()
    return term, ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


head_terms = [find_head(spec) for spec in heads]

# Each piece goes to the free head nearest one of its ends, the closest pairs
# first, and is turned so that it starts at that end.
pairs = []
for chain, (_, point) in enumerate(head_terms):
    for index, piece in enumerate(pieces):
        ends = (distance(point, centre(piece[0])), distance(point, centre(piece[-1])))
        pairs.append((min(ends), chain, index, ends[1] < ends[0]))
pairs.sort()
assigned, used = {}, set()
for _, chain, index, reverse in pairs:
    if chain in assigned or index in used:
        continue
    assigned[chain] = list(reversed(pieces[index])) if reverse else pieces[index]
    used.add(index)


def net_of(term, name):
    """The net on a pin or port, made if it has none."""
    net = term.getNet()
    if net is None:
        net = odb.dbNet_create(block, name)
        if net is None:
            fail(f"cannot create net {name}")
        term.connect(net)
    return net


created = Counter()


def lockup(data_net, clock_net, near, label):
    """A lockup latch after data_net on clock_net; returns its output net."""
    name = f"scan_lockup_{label}"
    latch = odb.dbInst_create(block, lockup_master, name)
    latch.setLocation(*near.getLocation())
    latch.setOrient(near.getOrient())
    latch.setPlacementStatus("PLACED")
    latch.findITerm("D").connect(data_net)
    latch.findITerm("CLK").connect(clock_net)
    out = odb.dbNet_create(block, f"{name}_q")
    latch.findITerm("Q").connect(out)
    created["lockup"] += 1
    return out


def remove_dangling(net):
    """Destroys a net that drives nothing, with the buffers and ties that
    drove only it, back to the first net with other loads."""
    if any(t.isInputSignal() for t in net.getITerms()) or net.getBTerms():
        return
    drivers = [t.getInst() for t in net.getITerms() if t.isOutputSignal()]
    odb.dbNet_destroy(net)
    for inst in drivers:
        master = inst.getMaster().getName()
        if not master.startswith(("TIE", "BUF", "INV", "HB")):
            fail(f"tail net was driven by {inst.getName()} ({master})")
        inputs = [t.getNet() for t in inst.getITerms() if t.isInputSignal() and t.getNet()]
        odb.dbInst_destroy(inst)
        created["dangling cell removed"] += 1
        for upstream in inputs:
            remove_dangling(upstream)


def clock_port_net():
    term = block.findBTerm(head_domain)
    if term is None or term.getNet() is None:
        fail(f"no clock port {head_domain}")
    return term.getNet()


# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

summary = []
listing = []
for chain in range(chains):
    head_term, _ = head_terms[chain]
    piece = assigned[chain]
    label = re.sub(r"\W", "_", heads[chain])
    net = net_of(head_term, f"scan_head_{label}")
    previous_domain = head_domain
    previous_clock = clock_port_net()
    previous_inst = piece[0]
    lockups = 0
    for position, flop in enumerate(piece):
        here = domain[flop.getName()]
        if here != previous_domain:
            net = lockup(net, previous_clock, previous_inst, f"{chain}_{position}")
            lockups += 1
            listing.append(f"  {chain:3d} {position:5d}  lockup on {previous_domain}")
        si = pin_net(flop, "SI")
        si.disconnect()
        si.connect(net)
        net = net_of(pin_net(flop, "QN"), f"scan_q_{chain}_{position}")
        previous_domain = here
        previous_clock = pin_net(flop, "CLK").getNet()
        previous_inst = flop
        listing.append(f"  {chain:3d} {position:5d}  {flop.getName().replace(chr(92), '')}  {here}")

    # The tail: the output port, with the tie that held it low removed
    port = block.findBTerm(f"scan_out[{chain}]")
    if port is None:
        fail(f"no port scan_out[{chain}]")
    old = port.getNet()
    if old is not None:
        port.disconnect()
        remove_dangling(old)
    port.connect(net)
    summary.append((chain, heads[chain], len(piece), len(piece), lockups,
                    Counter(domain[f.getName()] for f in piece)))

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

with open(os.environ["SCAN_REPORT"], "w") as report:
    report.write("# Written by flow/scan_stitch.py. Each chain runs from its head to\n")
    report.write("# scan_out[chain]; every SDFH flop inverts, lockup latches do not.\n")
    report.write(f"{'chain':>5s}  {'head':24s} {'flops':>6s} {'inversions':>10s} {'lockups':>7s}  domains\n")
    for chain, head, length, inversions, lockups, counts in summary:
        text = " ".join(f"{name}:{count}" for name, count in sorted(counts.items()))
        report.write(f"{chain:5d}  {head:24s} {length:6d} {inversions:10d} {lockups:7d}  {text}\n")
    report.write(f"total flops {len(ordered)}, lockups {created['lockup']}, "
                 f"dangling cells removed {created['dangling cell removed']}\n\norder\n")
    report.write("\n".join(listing) + "\n")

lengths = [entry[2] for entry in summary]
print(f"scan_stitch: {chains} chains of {min(lengths)} to {max(lengths)} flops, "
      f"{created['lockup']} lockup latches")
odb.write_db(db, os.environ["ODB_OUT"])
