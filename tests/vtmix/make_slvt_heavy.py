# ============================================================================
# make_slvt_heavy.py : copy of a placed database pushed past the SLVT bound
# ============================================================================

import math
import re
import sys

import odb

in_db, out_db = sys.argv[1:3]
share = float(sys.argv[3]) if len(sys.argv) > 3 else 0.40

db = odb.dbDatabase.create()
odb.read_db(db, in_db)
block = db.getChip().getBlock()

# Logic cells by flavour
flavour = re.compile(r"^(?!TAPCELL|FILLER|DECAP)(.*_ASAP7_75t_)(R|L|SL)$")
cells = []
slvt = 0
for inst in block.getInsts():
    match = flavour.match(inst.getMaster().getName())
    if match is None:
        continue
    cells.append((inst, match))
    slvt += match.group(2) == "SL"

wanted = math.ceil(share * len(cells)) - slvt
if wanted <= 0:
    sys.exit(f"make_slvt_heavy: {in_db} already holds {slvt} of {len(cells)} cells in SLVT")

# Swap to the SLVT twins
swapped = 0
for inst, match in cells:
    if swapped >= wanted:
        break
    if match.group(2) == "SL":
        continue
    twin = db.findMaster(match.group(1) + "SL")
    if twin is not None and inst.swapMaster(twin):
        swapped += 1

if swapped < wanted:
    sys.exit(f"make_slvt_heavy: swapped {swapped} cells, {wanted} were needed")

odb.write_db(db, out_db)
print(f"make_slvt_heavy: {swapped} cells swapped to SLVT, "
      f"{slvt + swapped} of {len(cells)} ({100.0 * (slvt + swapped) / len(cells):.1f}%) in {out_db}")
