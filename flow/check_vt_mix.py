# ============================================================================
# check_vt_mix.py : standard cells of a level by Vt flavour
# ============================================================================

import argparse
import collections
import os
import re
import sys
import traceback

import odb

# ----------------------------------------------------------------------------
# Bounds and names
# ----------------------------------------------------------------------------

SLVT_AT_MOST = 35
RVT_AT_LEAST = 30

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")

FILL_TYPES = ("CORE_SPACER", "CORE_WELLTAP")
FILL_NAMES = re.compile(r"^(FILLER|DECAP|TAPCELL)")
PLACED = ("PLACED", "LOCKED", "FIRM", "COVER")
SUPPLY = ("POWER", "GROUND")
ODB_MAGIC = b"EHTABDAN"

MISS = 1
CANNOT_RUN = 2

parser = argparse.ArgumentParser()
parser.add_argument("--level", choices=("tile", "top"), required=True)
parser.add_argument("database")
args = parser.parse_args()


def stop(detail, item="database"):
    print(f"FAIL  {item:12s} {detail}")
    sys.exit(CANNOT_RUN)


# ----------------------------------------------------------------------------
# Sorting the instances
# ----------------------------------------------------------------------------


def kind_of(master):
    kind = master.getType()
    if master.isBlock() or kind == "PAD" or kind.startswith("PAD_"):
        return "macro"
    if kind in FILL_TYPES or kind.startswith("ENDCAP") or FILL_NAMES.match(master.getName()):
        return "fill"
    if not master.isCore():
        return "physical"
    if all(term.getSigType() in SUPPLY for term in master.getMTerms()):
        return "physical"
    return "standard"


def run():
    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        stop(f"{args.database} holds no design")
    block = chip.getBlock()

    counts = collections.Counter()
    left_out = collections.Counter()
    left_out_masters = collections.Counter()
    unknown = collections.Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = kind_of(master)
        if kind != "standard":
            left_out[kind] += 1
            if kind == "fill":
                left_out_masters[master.getName()] += 1
            continue
        if inst.getPlacementStatus() not in PLACED:
            left_out["unplaced"] += 1
            continue
        match = FLAVOUR.search(master.getName())
        if match is None:
            unknown[master.getName()] += 1
            continue
        counts[match.group(1)] += 1

    # Report
    print(f"level {args.level}, database {args.database}")
    fill_detail = ", ".join(f"{name} {count}" for name, count in sorted(left_out_masters.items()))
    print(f"left out  {'fill, decap and tap':24s} {left_out['fill']:8d}  {fill_detail}")
    print(f"left out  {'macros and pads':24s} {left_out['macro']:8d}")
    print(f"left out  {'other physical-only':24s} {left_out['physical']:8d}")
    print(f"left out  {'unplaced standard cells':24s} {left_out['unplaced']:8d}")

    if unknown:
        names = ", ".join(f"{name} {count}" for name, count in unknown.most_common(6))
        stop(f"{sum(unknown.values())} standard cells of no known flavour: {names}", "Vt flavour")
    total = sum(counts.values())
    if total == 0:
        stop(f"{args.database} holds no placed standard cell")

    print(f"{'Vt':6s} {'cells':>8s} {'share':>7s}")
    for suffix, name in FLAVOURS.items():
        print(f"{name:6s} {counts[suffix]:8d} {100.0 * counts[suffix] / total:6.1f}%")
    print(f"{'total':6s} {total:8d}")

    # Bounds, judged on whole counts
    slvt, rvt = counts["SL"], counts["R"]
    slvt_ok = 100 * slvt <= SLVT_AT_MOST * total
    rvt_ok = 100 * rvt >= RVT_AT_LEAST * total
    print(f"{'PASS' if slvt_ok else 'FAIL'}  SLVT share   {100.0 * slvt / total:.2f}%, at most {SLVT_AT_MOST}%")
    print(f"{'PASS' if rvt_ok else 'FAIL'}  RVT share    {100.0 * rvt / total:.2f}%, at least {RVT_AT_LEAST}%")
    return 0 if slvt_ok and rvt_ok else MISS


# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

if not os.path.isfile(args.database):
    stop(f"no database {args.database}")
try:
    with open(args.database, "rb") as handle:
        magic = handle.read(len(ODB_MAGIC))
except OSError as error:
    stop(f"cannot open {args.database}: {error.strerror}")
if magic != ODB_MAGIC:
    stop(f"{args.database} is not an OpenDB database")

# read_db aborts the whole process on a damaged file, and an uncaught Python
# error leaves OpenROAD with exit 1, the code of a miss. The check therefore
# runs in a forked child, and any abnormal end is reported as exit 2.
sys.stdout.flush()
child = os.fork()
if child == 0:
    code = CANNOT_RUN
    try:
        code = run()
    except SystemExit as stopped:
        code = stopped.code if isinstance(stopped.code, int) else CANNOT_RUN
    except BaseException:
        traceback.print_exc()
        print("FAIL  database     the check stopped on an error")
    sys.stdout.flush()
    sys.stderr.flush()
    os._exit(code)

_, status = os.waitpid(child, 0)
if os.WIFSIGNALED(status):
    stop(f"cannot read {args.database}, OpenROAD stopped on signal {os.WTERMSIG(status)}")
code = os.WEXITSTATUS(status)
if code not in (0, MISS, CANNOT_RUN):
    stop(f"cannot read {args.database}, OpenROAD stopped with exit {code}")
sys.exit(code)
