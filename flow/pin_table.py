#!/usr/bin/env python3
# ============================================================================
# pin_table.py : pin tables by edge from a block LEF
# ============================================================================

import argparse
import os
import re
import sys
import tempfile
import textwrap

EDGES = ("west", "south", "east", "north")
ALONG = {"west": "from south to north", "east": "from south to north",
         "south": "from west to east", "north": "from west to east"}
SUPPLY = ("POWER", "GROUND")
BIT = re.compile(r"^(.*)\[(\d+)\]$")


class LefError(Exception):
    pass


# ----------------------------------------------------------------------------
# Reading the LEF
# ----------------------------------------------------------------------------


def statements(path):
    """Yield (line, words) for each statement, one line at a time."""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if words:
                yield number, words


def number(word, line):
    try:
        return float(word)
    except ValueError:
        raise LefError(f"line {line}: '{word}' is not a number") from None


def read_macro(path, wanted):
    macro = None
    pins = {}
    pin = None
    layer = None
    skipped = None
    block = []

    for line, words in statements(path):
        head = words[0]

        if block and block[-1] == "skip":
            if head == "END" and len(words) == 2 and words[1] == skipped:
                block.pop()
            continue
        if block and block[-1] == "OBS":
            if head == "END" and len(words) == 1:
                block.pop()
            continue

        if head == "MACRO":
            if len(words) != 2 or block:
                raise LefError(f"line {line}: MACRO out of place")
            if wanted and words[1] != wanted:
                block.append("skip")
                skipped = words[1]
                continue
            if macro is not None:
                raise LefError(f"line {line}: a second MACRO {words[1]}; name one with --macro")
            macro = {"name": words[1], "size": None}
            block.append("MACRO")
        elif not block:
            continue
        elif head == "SIZE" and block == ["MACRO"]:
            if len(words) != 5 or words[2] != "BY" or words[4] != ";":
                raise LefError(f"line {line}: SIZE is not 'SIZE w BY h ;'")
            macro["size"] = (number(words[1], line), number(words[3], line))
        elif head == "ORIGIN" and block == ["MACRO"]:
            if len(words) != 4 or number(words[1], line) or number(words[2], line):
                raise LefError(f"line {line}: only ORIGIN 0 0 is read")
        elif head == "PIN" and block == ["MACRO"]:
            if len(words) != 2:
                raise LefError(f"line {line}: PIN needs one name")
            if words[1] in pins:
                raise LefError(f"line {line}: pin {words[1]} given twice")
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": [], "line": line}
            pins[words[1]] = pin
            block.append("PIN")
        elif head == "OBS" and block == ["MACRO"]:
            block.append("OBS")
        elif head in ("DIRECTION", "USE") and block == ["MACRO", "PIN"]:
            if len(words) != 3 or words[2] != ";":
                raise LefError(f"line {line}: {head} is not '{head} value ;'")
            pin[head.lower()] = words[1]
        elif head == "PORT" and block == ["MACRO", "PIN"]:
            layer = None
            block.append("PORT")
        elif head == "LAYER" and block == ["MACRO", "PIN", "PORT"]:
            if len(words) < 3 or words[-1] != ";":
                raise LefError(f"line {line}: LAYER is not 'LAYER name ;'")
            layer = words[1]
        elif head == "RECT" and block == ["MACRO", "PIN", "PORT"]:
            values = [word for word in words[1:] if word != ";"]
            if len(values) == 6 and values[0] == "MASK":
                values = values[2:]
            if words[-1] != ";" or len(values) != 4:
                raise LefError(f"line {line}: RECT is not 'RECT x1 y1 x2 y2 ;'")
            if layer is None:
                raise LefError(f"line {line}: RECT before any LAYER")
            x1, y1, x2, y2 = (number(value, line) for value in values)
            pin["shapes"].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif head in ("POLYGON", "VIA") and block == ["MACRO", "PIN", "PORT"]:
            raise LefError(f"line {line}: {head} shapes are not read; pins must be RECTs")
        elif head == "END":
            if block == ["MACRO", "PIN", "PORT"] and len(words) == 1:
                block.pop()
            elif block == ["MACRO", "PIN"] and len(words) == 2 and words[1] == pin["name"]:
                block.pop()
                pin = None
            elif block == ["MACRO"] and len(words) == 2 and words[1] == macro["name"]:
                block.pop()
            else:
                raise LefError(f"line {line}: 'END {' '.join(words[1:])}' does not close {block[-1]}")

    if block:
        raise LefError(f"the file ends inside {block[-1]}")
    if macro is None:
        raise LefError(f"no MACRO {wanted}" if wanted else "no MACRO")
    if macro["size"] is None:
        raise LefError(f"MACRO {macro['name']} has no SIZE")
    if not pins:
        raise LefError(f"MACRO {macro['name']} has no PIN")
    for pin in pins.values():
        if not pin["shapes"]:
            raise LefError(f"line {pin['line']}: pin {pin['name']} has no shape")
        if pin["use"] not in SUPPLY and pin["direction"] is None:
            raise LefError(f"line {pin['line']}: pin {pin['name']} has no DIRECTION")
    macro["pins"] = list(pins.values())
    return macro


# ----------------------------------------------------------------------------
# Signal pins by edge
# ----------------------------------------------------------------------------


def edge_of(pin, width, height):
    """Edge that every shape of a signal pin touches, and its place along it."""
    tolerance = 1e-3
    found = set()
    for layer, x1, y1, x2, y2 in pin["shapes"]:
        touches = {"west": x1 <= tolerance, "east": x2 >= width - tolerance,
                   "south": y1 <= tolerance, "north": y2 >= height - tolerance}
        edges = [edge for edge, hit in touches.items() if hit]
        if len(edges) != 1:
            where = "no edge" if not edges else " and ".join(edges)
            raise LefError(f"line {pin['line']}: pin {pin['name']} touches {where}")
        found.add((edges[0], layer))
    if len(found) != 1:
        raise LefError(f"line {pin['line']}: pin {pin['name']} has shapes on more than one edge or layer")
    edge, layer = found.pop()
    _, x1, y1, x2, y2 = pin["shapes"][0]
    place = (y1 + y2) / 2 if edge in ("west", "east") else (x1 + x2) / 2
    return edge, layer, place


def runs(pins):
    """Group pins in edge order into runs of one bus with steady bit order."""
    groups = []
    for pin in pins:
        match = BIT.match(pin["name"])
        base, bit = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        last = groups[-1] if groups else None
        if (last and bit is not None and last["base"] == base and last["bits"][-1] is not None
                and last["layer"] == pin["layer"] and last["direction"] == pin["direction"]):
            step = bit - last["bits"][-1]
            if abs(step) == 1 and last["step"] in (None, step):
                last["bits"].append(bit)
                last["places"].append(pin["place"])
                last["step"] = step
                continue
        groups.append({"base": base, "bits": [bit], "places": [pin["place"]], "step": None,
                       "layer": pin["layer"], "direction": pin["direction"]})
    return groups


def paragraph(text):
    return textwrap.wrap(text, 78, break_on_hyphens=False) + [""]


def microns(value):
    return f"{value:.3f}"


def table(headings, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headings, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headings, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def signal_tables(macro):
    width, height = macro["size"]
    by_edge = {edge: [] for edge in EDGES}
    for pin in macro["pins"]:
        if pin["use"] in SUPPLY:
            continue
        edge, layer, place = edge_of(pin, width, height)
        by_edge[edge].append(dict(pin, layer=layer, place=place))

    lines = []
    for edge in EDGES:
        pins = sorted(by_edge[edge], key=lambda pin: pin["place"])
        if not pins:
            continue
        rows = []
        for group in runs(pins):
            bits = group["bits"]
            name = f"``{group['base']}``"
            span = "" if bits[0] is None else (f"{bits[0]}" if len(bits) == 1 else f"{bits[0]} to {bits[-1]}")
            places = group["places"]
            pitch = min((b - a for a, b in zip(places, places[1:])), default=None)
            rows.append([name, span, group["direction"].lower(), group["layer"], microns(places[0]),
                         microns(places[-1]), "" if pitch is None else microns(pitch)])
        count = len(pins)
        lines += paragraph(f"The {edge} edge holds {count} pin{'s' if count != 1 else ''}, listed "
                           f"{ALONG[edge]} in the following table. Positions are the centres of the pins "
                           "along the edge.")
        lines += table(["Port", "Bits", "Direction", "Layer", "First (um)", "Last (um)", "Pitch (um)"], rows)
        lines.append("")
    return lines


# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------


def supply_table(macro):
    rows = []
    for pin in sorted(macro["pins"], key=lambda pin: (SUPPLY.index(pin["use"]) if pin["use"] in SUPPLY else 0, pin["name"])):
        if pin["use"] not in SUPPLY:
            continue
        for layer in sorted({shape[0] for shape in pin["shapes"]}):
            shapes = [shape for shape in pin["shapes"] if shape[0] == layer]
            vertical = all(y2 - y1 >= x2 - x1 for _, x1, y1, x2, y2 in shapes)
            size = [(x2 - x1) if vertical else (y2 - y1) for _, x1, y1, x2, y2 in shapes]
            centres = sorted(((x1 + x2) / 2) if vertical else ((y1 + y2) / 2) for _, x1, y1, x2, y2 in shapes)
            pitch = min((b - a for a, b in zip(centres, centres[1:])), default=None)
            low = min(y1 if vertical else x1 for _, x1, y1, x2, y2 in shapes)
            high = max(y2 if vertical else x2 for _, x1, y1, x2, y2 in shapes)
            rows.append([pin["name"], pin["use"].lower(), layer, "vertical" if vertical else "horizontal",
                         str(len(shapes)), microns(min(size)), "" if pitch is None else microns(pitch),
                         microns(centres[0]), microns(centres[-1]), f"{microns(low)} to {microns(high)}"])
    if not rows:
        return []
    lines = paragraph("The supply pins are the straps given in the following table. Positions are the "
                      "centres of the first and last strap, across the straps' direction, and the span is their "
                      "extent along it.")
    lines += table(["Net", "Use", "Layer", "Straps", "Count", "Width (um)", "Pitch (um)", "First (um)",
                    "Last (um)", "Span (um)"], rows)
    lines.append("")
    return lines


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Write the pins of a block LEF as reStructuredText tables.")
    parser.add_argument("lef")
    parser.add_argument("output")
    parser.add_argument("--macro", help="macro to read when the LEF holds several")
    args = parser.parse_args()

    try:
        macro = read_macro(args.lef, args.macro)
        body = signal_tables(macro) + supply_table(macro)
    except (LefError, OSError, UnicodeDecodeError) as error:
        print(f"pin_table: {args.lef}: {error}", file=sys.stderr)
        return 1

    width, height = macro["size"]
    name = os.path.basename(args.output)
    banner = "=" * 76
    lines = ["..", f"   {banner}", f"   {name} : pins of {macro['name']} by edge", f"   {banner}", "",
             f"   Generated by flow/pin_table.py from {os.path.basename(args.lef)}; do not edit.", ""]
    lines += paragraph(f"The block ``{macro['name']}`` is {width:g} x {height:g} um, with its origin at the "
                       "south-west corner.")
    lines += body

    # Written whole or not at all, so a failed run leaves the old table
    folder = os.path.dirname(os.path.abspath(args.output))
    with tempfile.NamedTemporaryFile("w", dir=folder, delete=False, suffix=".tmp") as handle:
        handle.write("\n".join(lines).rstrip() + "\n")
    os.replace(handle.name, args.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
