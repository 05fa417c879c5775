# ============================================================================
# compare_views.py : two sets of tile views compared arc by arc
# ============================================================================

import argparse
import collections
import os
import re
import sys

SAME = 0
MOVED = 1
CANNOT_RUN = 2

IGNORED = {"comment", "date", "revision"}
NUMBER = re.compile(r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?")
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|\n|[^\s(){}:;,"]+')

parser = argparse.ArgumentParser()
parser.add_argument("before", help="folder of the closed views")
parser.add_argument("after", help="folder of the views to compare")
parser.add_argument("--cell", default="neuron_tile")
parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
parser.add_argument("--tolerance", type=float, default=0.01,
                    help="largest difference of a value, in the Liberty's units (ps, fF)")
args = parser.parse_args()


class ViewError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty reader
# ----------------------------------------------------------------------------

# write_timing_model leaves the semicolon off some attributes (area), so a
# simple attribute also ends at the end of its line.
def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def parse(items, position, path, nested=False):
    """Statements up to the closing brace, as (kind, name, arguments or value, children)."""
    statements = []
    while position < len(items):
        item = items[position]
        if item in ("\n", ";"):
            position += 1
            continue
        if item == "}":
            return statements, position + 1
        name = item
        position += 1
        while position < len(items) and items[position] == "\n":
            position += 1
        if position >= len(items):
            raise ViewError(f"{path}: file ends after {name}")
        if items[position] == ":":
            position += 1
            value = []
            while position < len(items) and items[position] not in (";", "\n", "}"):
                value.append(items[position])
                position += 1
            statements.append(("attribute", name, " ".join(value), None))
        elif items[position] == "(":
            position += 1
            arguments = []
            while position < len(items) and items[position] != ")":
                if items[position] not in (",", "\n"):
                    arguments.append(items[position].strip('"'))
                position += 1
            position += 1
            while position < len(items) and items[position] == "\n":
                position += 1
            if position < len(items) and items[position] == "{":
                children, position = parse(items, position + 1, path, nested=True)
                statements.append(("group", name, arguments, children))
            else:
                statements.append(("complex", name, arguments, None))
        else:
            raise ViewError(f"{path}: cannot read the statement at '{name} {items[position]}'")
    if nested:
        raise ViewError(f"{path}: file ends inside a group")
    return statements, position


def read_liberty(path):
    if not os.path.isfile(path):
        raise ViewError(f"no view {path}")
    with open(path) as handle:
        items = tokens(handle.read())
    statements, position = parse(items, 0, path)
    if position < len(items):
        raise ViewError(f"{path}: a closing brace without a group")
    libraries = [entry for entry in statements if entry[0] == "group" and entry[1] == "library"]
    if len(libraries) != 1:
        raise ViewError(f"{path}: {len(libraries)} library groups, one expected")
    return libraries[0]


# ----------------------------------------------------------------------------
# Arcs
# ----------------------------------------------------------------------------

# A timing group has no name of its own, so it goes by its related pin,
# type, sense and condition.
def label(kind, name, arguments, children, seen):
    if kind != "group":
        return name
    if arguments:
        return f"{name}({','.join(arguments)})"
    keys = {child[1]: child[2] for child in children if child[0] == "attribute"}
    identity = " ".join(keys.get(key, "").strip('"') for key in ("related_pin", "timing_type", "timing_sense", "when"))
    text = f"{name}({' '.join(identity.split())})"
    seen[text] += 1
    return text if seen[text] == 1 else f"{text}#{seen[text]}"


def leaves(statement, prefix, result):
    kind, name, value, children = statement
    seen = collections.Counter()
    for child in children:
        child_kind, child_name, child_value, grandchildren = child
        if child_name in IGNORED:
            continue
        key = prefix + (label(child_kind, child_name, child_value, grandchildren or [], seen),)
        if child_kind == "group":
            leaves(child, key, result)
        elif child_kind == "complex":
            result[key] = ", ".join(child_value)
        else:
            result[key] = child_value.strip('"')
    return result


def arc_of(key):
    """The timing group of a leaf, or its pin for a pin's own attributes."""
    for depth, part in enumerate(key):
        if part.startswith("timing("):
            return "/".join(key[:depth + 1])
    for depth, part in enumerate(key):
        if part.startswith(("pin(", "bus(", "bundle(")):
            return "/".join(key[:depth + 1])
    return "/".join(key[:-1]) or key[0]


def item_of(key, arc):
    """A leaf's path below its arc."""
    return "/".join(key[len(arc.split("/")):]) or key[-1]


def difference(before, after):
    """Largest numeric difference, or None where the text differs too."""
    if NUMBER.sub("#", before) != NUMBER.sub("#", after):
        return None
    pairs = zip(NUMBER.findall(before), NUMBER.findall(after))
    return max((abs(float(a) - float(b)) for a, b in pairs), default=0.0)


def compare_liberty(corner):
    name = f"{args.cell}_{corner}.lib"
    before = leaves(read_liberty(os.path.join(args.before, name)), (), {})
    after = leaves(read_liberty(os.path.join(args.after, name)), (), {})
    arcs = {arc_of(key) for key in before} | {arc_of(key) for key in after}
    timing = sum(1 for arc in arcs if "/timing(" in arc)
    if timing == 0:
        raise ViewError(f"{name} holds no timing arc")

    moved = collections.defaultdict(list)
    for key in sorted(set(before) | set(after)):
        arc = arc_of(key)
        item = item_of(key, arc)
        if key not in after:
            moved[arc].append(f"{item} missing")
        elif key not in before:
            moved[arc].append(f"{item} added")
        else:
            change = difference(before[key], after[key])
            if change is None:
                moved[arc].append(f"{item} '{before[key]}' -> '{after[key]}'")
            elif change > args.tolerance:
                moved[arc].append(f"{item} by {change:.4g}")
    print(f"{corner:4s} {timing:5d} timing arcs, {len(arcs) - timing:4d} pins and groups, {len(moved):4d} moved")
    for arc in sorted(moved):
        print(f"MOVED {corner} {arc}: {'; '.join(moved[arc][:4])}")
    return len(moved)


# The register insertion that the top's tree aims at, where it is written
def compare_insertion(corner):
    name = f"{args.cell}_{corner}_insertion.txt"
    paths = [os.path.join(folder, name) for folder in (args.before, args.after)]
    if not os.path.isfile(paths[0]):
        return 0
    if not os.path.isfile(paths[1]):
        print(f"MOVED {corner} insertion: {name} missing")
        return 1
    values = []
    for path in paths:
        with open(path) as handle:
            values.append(dict(line.split()[:2] for line in handle if len(line.split()) >= 2))
    moved = 0
    for key in sorted(set(values[0]) | set(values[1])):
        change = difference(values[0].get(key, ""), values[1].get(key, ""))
        if key not in values[0] or key not in values[1] or change is None or change > args.tolerance:
            print(f"MOVED {corner} insertion {key}: {values[0].get(key)} -> {values[1].get(key)}")
            moved += 1
    if not moved:
        print(f"{corner:4s} insertion {' '.join(sorted(values[0]))} equal")
    return moved


def compare_lef():
    name = f"{args.cell}.lef"
    texts = []
    for folder in (args.before, args.after):
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            raise ViewError(f"no abstract {path}")
        with open(path) as handle:
            texts.append([" ".join(line.split()) for line in handle if line.strip()])
    if not texts[0]:
        raise ViewError(f"{name} is empty")
    for number, (first, second) in enumerate(zip(*texts), 1):
        if first != second:
            print(f"MOVED LEF line {number}: '{first}' -> '{second}'")
            return 1
    if len(texts[0]) != len(texts[1]):
        print(f"MOVED LEF {len(texts[0])} lines -> {len(texts[1])}")
        return 1
    print(f"LEF  {len(texts[0]):5d} lines, equal")
    return 0


# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

try:
    moved = sum(compare_liberty(corner) + compare_insertion(corner) for corner in args.corners) + compare_lef()
except (ViewError, OSError, UnicodeDecodeError, RecursionError) as error:
    print(f"FAIL  views cannot be compared: {error}")
    sys.exit(CANNOT_RUN)

if moved:
    print(f"FAIL  {moved} arcs or abstracts moved beyond {args.tolerance}")
    sys.exit(MOVED)
print(f"PASS  every arc within {args.tolerance} in {' '.join(args.corners)}, abstract equal")
sys.exit(SAME)
