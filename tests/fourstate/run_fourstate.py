#!/usr/bin/env python3
# ============================================================================
# run_fourstate.py : unknown outputs after reset, top and tile
# ============================================================================

import argparse
import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
BENCH = "tests/fourstate/fourstate_tb.sv"
TIMEOUT = 90

LEVELS = {
    "top": {
        "design": "design.json",
        "bench": "fourstate_top_tb",
        "models": ["tb/models/fakeram_256x128.sv", "tb/models/fakeram_256x64.sv", "tests/models/icg_cell.sv"],
    },
    "tile": {
        "design": "designs/neuron_tile.json",
        "bench": "fourstate_tile_tb",
        "models": ["tests/models/icg_cell.sv"],
    },
}

# Icarus reports these as "sorry" but still builds a faithful model
HARMLESS = ("constant selects in always_* processes", "cannot be synthesized")


def sources(level, substitutes):
    files = json.loads((ROOT / LEVELS[level]["design"]).read_text())["files"]
    listed = [substitutes.get(name, str(ROOT / name)) for name in files]
    return listed + [str(ROOT / name) for name in LEVELS[level]["models"]] + [str(ROOT / BENCH)]


def first_errors(text, count=4):
    lines = [line for line in text.splitlines() if line.strip() and not any(h in line for h in HARMLESS)]
    kept = []
    for line in lines:
        if line not in kept:
            kept.append(line)
    return kept[:count]


def run_level(level, build, substitutes):
    build.mkdir(parents=True, exist_ok=True)
    image = build / f"{level}.vvp"
    image.unlink(missing_ok=True)

    # Build
    command = ["iverilog", "-g2012", "-o", str(image), "-s", LEVELS[level]["bench"], *sources(level, substitutes)]
    try:
        built = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT)
    except FileNotFoundError:
        return False, f"four-state {level}: iverilog not found"
    except subprocess.TimeoutExpired:
        return False, f"four-state {level}: build timed out after {TIMEOUT} s"
    (build / f"{level}.build.log").write_text(built.stdout + built.stderr)
    if built.returncode or not image.exists():
        for line in first_errors(built.stdout + built.stderr):
            print(f"  {line}")
        return False, f"four-state {level}: build failed (iverilog exit {built.returncode})"

    # Run
    try:
        ran = subprocess.run(["vvp", "-n", str(image)], cwd=build, capture_output=True, text=True,
                             timeout=TIMEOUT)
    except FileNotFoundError:
        return False, f"four-state {level}: vvp not found"
    except subprocess.TimeoutExpired:
        return False, f"four-state {level}: simulation timed out after {TIMEOUT} s"
    (build / f"{level}.run.log").write_text(ran.stdout + ran.stderr)
    if ran.returncode:
        for line in first_errors(ran.stdout + ran.stderr):
            print(f"  {line}")
        return False, f"four-state {level}: simulation failed (vvp exit {ran.returncode})"

    # Parse
    fields = {}
    unknown_lines = []
    errors = []
    for line in ran.stdout.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "X":
            unknown_lines.append(line)
        elif words[0] in ("KNOWN", "READY", "READS", "END"):
            fields[words[0]] = words[1:]
        elif words[0] in ("TIMEOUT", "ERROR:", "FATAL:") or "assert" in line.lower():
            errors.append(line)

    for line in unknown_lines + errors:
        print(f"  {line}")
    if "END" not in fields or fields["END"][0] != level:
        return False, f"four-state {level}: the bench did not finish"
    checked, unknowns, cycles = (int(value) for value in fields["END"][1:])
    known = int(fields["KNOWN"][0])
    summary = f"four-state {level}: {cycles} cycles, {checked} checked, {unknowns} unknown outputs, "
    summary += f"control outputs known from cycle {known}" if known <= cycles else "control outputs unknown at the end"
    if level == "top":
        reads, timeouts = fields["READS"]
        summary += f", row_ready from cycle {fields['READY'][0]}, {reads} register reads"
        if int(timeouts):
            summary += f", {timeouts} reads unanswered"
    passed = unknowns == 0 and not unknown_lines and not errors and checked > 0
    return passed, summary + ("" if passed else " FAIL")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/fourstate/check")
    parser.add_argument("--level", choices=["top", "tile", "both"], default="both")
    parser.add_argument("--substitute", action="append", default=[], metavar="LISTED=PATH",
                        help="build PATH in place of the listed RTL file")
    args = parser.parse_args()
    build = (ROOT / args.build).resolve()

    substitutes = {}
    for pair in args.substitute:
        listed, _, path = pair.partition("=")
        if not path or not pathlib.Path(path).is_file():
            sys.exit(f"four-state: no file for --substitute {pair}")
        substitutes[listed] = str(pathlib.Path(path).resolve())

    levels = ["top", "tile"] if args.level == "both" else [args.level]
    results = [run_level(level, build, substitutes) for level in levels]
    for _, summary in results:
        print(summary)
    sys.exit(0 if all(passed for passed, _ in results) else 1)


if __name__ == "__main__":
    main()
