#!/usr/bin/env python3
# ============================================================================
# view_sdc.py : mode constraints for writing a timing view
# ============================================================================

import argparse
import re
import sys

# write_timing_model adds a driver's delay to every arc of its pin, and it
# times each port from an arrival of its own, so port delays add nothing.
# Those name reference pins of the divided clock, which the view session
# deletes, and OpenSTA crashes some time after such a delay is deleted.
DROPPED = ("set_driving_cell", "set_input_delay", "set_output_delay")

parser = argparse.ArgumentParser()
parser.add_argument("sdc")
parser.add_argument("output")
args = parser.parse_args()

with open(args.sdc) as handle:
    lines = handle.read().splitlines()

# Whole commands, continuation lines joined
commands = []
pending = []
for line in lines:
    pending.append(line)
    if line.rstrip().endswith("\\"):
        continue
    commands.append(pending)
    pending = []
if pending:
    commands.append(pending)

leading = re.compile(r"^\s*(\w+)")
kept = []
dropped = {name: 0 for name in DROPPED}
for command in commands:
    match = leading.match(command[0])
    if match and match.group(1) in DROPPED:
        dropped[match.group(1)] += 1
        continue
    kept.extend(command)

# A command in another form (inside brackets, after a semicolon) is not
# recognised, so the copy is refused rather than passed on.
for line in kept:
    code = line.split("#", 1)[0]
    for name in DROPPED:
        if re.search(rf"\b{name}\b", code):
            sys.exit(f"view_sdc: {args.sdc} has {name} in a form not removed: {line.strip()}")

counts = ", ".join(f"{count} {name}" for name, count in dropped.items())
with open(args.output, "w") as handle:
    handle.write(f"# {args.sdc} without {counts}\n")
    handle.write("\n".join(kept) + "\n")
print(f"view_sdc: {args.output}, removed {counts}")
