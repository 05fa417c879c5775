# ============================================================================
# scan_swap.py : swap plain flops for scan flops in OpenDB
# ============================================================================

import os
import re
import sys
from collections import Counter

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["ODB_IN"])
block = db.getChip().getBlock()

# The registers of reset_sync stay plain flops, so that no chain can start
# or end on a synchroniser stage.
keep = re.compile(os.environ.get("SCAN_KEEP", r"(^|\.)(meta|stable|hold_first|hold_second)\$"))

enable_term = block.findBTerm(os.environ["SCAN_ENABLE"])
if enable_term is None or enable_term.getNet() is None:
    sys.exit(f"scan_swap: no net on port {os.environ['SCAN_ENABLE']}")
enable = enable_term.getNet()

plain = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$")
swapped = Counter()
kept = []

for inst in list(block.getInsts()):
    master = inst.getMaster()
    match = plain.match(master.getName())
    if not match:
        if master.getName().startswith("ICG"):
            kept.append((inst.getName(), master.getName(), "clock gate"))
        elif master.isSequential():
            kept.append((inst.getName(), master.getName(), "no scan twin"))
        continue
    if keep.search(inst.getName()):
        kept.append((inst.getName(), master.getName(), "reset synchroniser"))
        continue

    # DFFHQN and SDFH both hold the inverse of D on QN, so the data path
    # is unchanged. Shift inverts at every stage, which the chain order
    # must record when it is stitched.
    scan_master = db.findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
    if scan_master is None:
        sys.exit(f"scan_swap: no scan master for {master.getName()}")

    nets = {term.getMTerm().getName(): term.getNet() for term in inst.getITerms()}
    name = inst.getName()
    location = inst.getLocation()
    orient = inst.getOrient()
    status = inst.getPlacementStatus()
    odb.dbInst_destroy(inst)

    scan_inst = odb.dbInst_create(block, scan_master, name)
    scan_inst.setOrient(orient)
    scan_inst.setLocation(*location)
    scan_inst.setPlacementStatus(status)
    for pin in ("D", "CLK", "QN"):
        if nets.get(pin) is not None:
            scan_inst.findITerm(pin).connect(nets[pin])

    # SI follows D until the chains are stitched, so the flop keeps its
    # function whatever scan_en does.
    scan_inst.findITerm("SE").connect(enable)
    if nets.get("D") is not None:
        scan_inst.findITerm("SI").connect(nets["D"])
    swapped[f"{master.getName()} -> {scan_master.getName()}"] += 1

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

report = open(os.environ["SCAN_REPORT"], "w")
report.write("swapped\n")
for change, count in sorted(swapped.items()):
    report.write(f"  {count:6d}  {change}\n")
report.write(f"  {sum(swapped.values()):6d}  total\n\nnot swapped\n")
for name, master, reason in sorted(kept):
    plain_name = name.replace("\\", "")
    report.write(f"  {plain_name:56s} {master:28s} {reason}\n")
report.write(f"  {len(kept):6d}  total\n")
report.close()
print(f"scan_swap: {sum(swapped.values())} flops swapped, {len(kept)} sequential cells kept")

odb.write_db(db, os.environ["ODB_OUT"])
