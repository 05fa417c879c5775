# ============================================================================
# cut_chain.py : copy of a database with one scan input left open
# ============================================================================

import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()

flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]
if len(flops) < 2:
    sys.exit("cut_chain: no scan flops")
flops.sort(key=lambda inst: inst.getName())
flops[len(flops) // 2].findITerm("SI").disconnect()

odb.write_db(database, sys.argv[2])
