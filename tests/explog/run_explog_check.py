#!/usr/bin/env python3
# ============================================================================
# run_explog_check.py : exp/log unit against the model, every exp argument
# ============================================================================

import argparse
import multiprocessing
import pathlib
import random
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import explog  # noqa: E402

SOURCES = ["rtl/explog_constants_pkg.sv", "rtl/clock_gate.sv", "tests/models/icg_cell.sv",
           "rtl/explog_unit.sv", "tests/explog/explog_tb.sv"]
UNIT = "rtl/explog_unit.sv"


def expected(vector):
    log_mode, raw = vector
    value = raw - (1 << 32) if raw >> 31 else raw
    result = explog.log(value) if log_mode else explog.exp(value)
    return result & 0xFFFFFFFF


# ----------------------------------------------------------------------------
# Vectors
# ----------------------------------------------------------------------------

# Every clamped exp argument, every log argument that a draw can give, and a
# random spread of larger and non-positive log arguments.
def vectors():
    table = [(0, a & 0xFFFFFFFF) for a in range(explog.AMIN, explog.AMAX + 1)]
    table += [(0, a & 0xFFFFFFFF) for a in (explog.AMIN - 1, explog.AMAX + 1, -(1 << 31), (1 << 31) - 1)]
    table += [(1, x) for x in range(1, 32769)]
    spread = random.Random(1)
    table += [(1, spread.randint(32769, (1 << 31) - 1)) for _ in range(50000)]
    table += [(1, x & 0xFFFFFFFF) for x in (0, -1, -32768, -(1 << 31), (1 << 31) - 1)]
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/explog-check")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--unit", default=UNIT, help="exp/log unit source to check in place of the RTL's own")
    args = parser.parse_args()
    build = (ROOT / args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    unit = (ROOT / args.unit).resolve()
    if not unit.is_file():
        sys.exit(f"exp/log check: no unit source {unit}")
    sources = [str(unit) if name == UNIT else str(ROOT / name) for name in SOURCES]

    table = vectors()
    with multiprocessing.Pool(args.jobs) as pool:
        wanted = pool.map(expected, table, chunksize=4000)
    (build / "vectors.hex").write_text("".join(f"{(mode << 32) | raw:09x}\n" for mode, raw in table))

    # Build and run
    command = ["verilator", "--binary", "--timing", "-j", str(args.jobs), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "explog_tb", "--Mdir", str(build / "obj"), "-o", "explog_sim",
               *sources]
    built = subprocess.run(command, capture_output=True, text=True)
    if built.returncode:
        print(built.stdout[-2000:], built.stderr[-2000:])
        sys.exit("exp/log check: the bench does not build")
    ran = subprocess.run([str(build / "obj" / "explog_sim"), f"+count={len(table)}"], cwd=build,
                         capture_output=True, text=True)
    if ran.returncode:
        print(ran.stdout[-2000:], ran.stderr[-2000:])
        sys.exit("exp/log check: the simulation failed")

    # Compare
    seen = 0
    wrong = []
    for line in ran.stdout.splitlines():
        if not line.startswith("R "):
            continue
        _, index, value = line.split()
        index = int(index)
        seen += 1
        if int(value, 16) != wanted[index]:
            wrong.append((index, value))
    if seen != len(table):
        sys.exit(f"exp/log check: {seen} results for {len(table)} vectors")
    for index, value in wrong[:10]:
        mode, raw = table[index]
        print(f"{'log' if mode else 'exp'} {raw:08x}: unit {value}, model {wanted[index]:08x}")

    # Mismatches by domain: a lane draws log arguments 1 to 32768 only
    domains = {"exp": 0, "log 1..32768": 0, "log other": 0}
    for index, _ in wrong:
        mode, raw = table[index]
        if not mode:
            domains["exp"] += 1
        elif 1 <= raw <= 32768:
            domains["log 1..32768"] += 1
        else:
            domains["log other"] += 1
    print("exp/log check: mismatches by domain: " + ", ".join(f"{name} {count}" for name, count in domains.items()))
    print(f"exp/log check: {args.unit}, {len(table)} operations, {len(wrong)} mismatches")
    sys.exit(1 if wrong else 0)


if __name__ == "__main__":
    main()
