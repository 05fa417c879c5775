#!/usr/bin/env python3
# ============================================================================
# integrate.py : a level's hand-off views timed as an integrator would
# ============================================================================

import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys
import tomllib

FLOW = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Values of the test controls in each mode
HELD = {"func": {"scan_en": 0, "test_mode": 0}, "shift": {"scan_en": 1, "test_mode": 1}}

# Ports on the top's divided clock. It rises at every second rising edge of
# clk, so the wrapper times these ports on clk over two cycles.
DIVIDED = {"neuron_engine": [("s_axi_*", "axi_clk", 2)]}

# Asynchronous ports, bounded inside the block and given no budget
ASYNCHRONOUS = {"neuron_engine": ["rst_n", "axi_rst_n"]}

# The views hold one delay per arc and no derates, while the level timed
# flat keeps an early and a late clock arrival even without derates (19 ps
# apart at one tile register at SS). The tolerance is 4% of the period.
TOLERANCE_PS = 50.0

# Derived signed-off slacks against the sign-off's own
SAME_PS = 1.0

MISS = 1
CANNOT_RUN = 2

parser = argparse.ArgumentParser()
parser.add_argument("--handoff", required=True, help="the level's hand-off folder")
parser.add_argument("--design", required=True)
parser.add_argument("--budgets", required=True, help="sign-off configuration with the port budgets")
parser.add_argument("--mode", default="func")
parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
parser.add_argument("--tolerance", type=float, default=TOLERANCE_PS, help="ps")
parser.add_argument("--signoff", default="build/signoff")
parser.add_argument("--work", required=True)
parser.add_argument("--threads", default="4")
args = parser.parse_args()


def stop(text):
    print(f"FAIL  {text}")
    print("handoff-check: FAIL (cannot run)")
    sys.exit(CANNOT_RUN)


def path(name):
    return os.path.join(args.handoff, name)


# ----------------------------------------------------------------------------
# Pins of the three views
# ----------------------------------------------------------------------------


def liberty_pins(file):
    pins = {}
    current = None
    with open(file) as handle:
        for line in handle:
            match = re.match(r'\s*pin\("([^"]+)"\)', line)
            if match:
                current = match.group(1)
                continue
            match = re.match(r"\s*direction\s*:\s*(\w+)", line)
            if match and current:
                pins[current] = match.group(1)
                current = None
    return pins


def lef_pins(file):
    pins, supplies = {}, set()
    name = None
    with open(file) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["PIN"] and len(words) > 1:
                name, pins[words[1]] = words[1], None
            elif name and words[:1] == ["DIRECTION"]:
                pins[name] = words[1].lower()
            elif name and words[:1] == ["USE"] and words[1] in ("POWER", "GROUND"):
                supplies.add(name)
                del pins[name]
                name = None
            elif words[:1] == ["END"] and words[1:2] == [name]:
                name = None
    return pins, supplies


def netlist_pins(file):
    pins = {}
    inside = False
    with open(file) as handle:
        for line in handle:
            if re.match(rf"\s*module\s+{re.escape(args.design)}\b", line):
                inside = True
                continue
            if not inside:
                continue
            if re.match(r"\s*(endmodule|wire|reg|assign)\b", line) or re.match(r"\s*\w+\s+\S+\s*\(", line):
                break
            match = re.match(r"\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*([^;]+);", line)
            if not match:
                continue
            for name in (word.strip() for word in match.group(5).split(",")):
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        pins[f"{name}[{bit}]"] = match.group(1)
                else:
                    pins[name] = match.group(1)
    return pins


def compare_pins(corner):
    # write_timing_model gives the supply pins as plain inputs without arcs
    lef, supplies = lef_pins(path(f"{args.design}.lef"))
    liberty = liberty_pins(path(f"{args.design}_{corner}.lib"))
    views = {
        "Liberty": {pin: direction for pin, direction in liberty.items() if pin not in supplies},
        "LEF": lef,
        "netlist": netlist_pins(path(f"{args.design}.v")),
    }
    faults = [f"supply pin {pin} missing from the Liberty" for pin in sorted(supplies - set(liberty))]
    faults += [f"{name} has no signal pin" for name, pins in views.items() if not pins]
    for pin in sorted(set().union(*views.values())):
        seen = {name: pins.get(pin) for name, pins in views.items()}
        if len(set(seen.values())) != 1:
            faults.append(f"pin {pin}: " + ", ".join(f"{name} {value or 'none'}" for name, value in seen.items()))
    return views["Liberty"], faults


# ----------------------------------------------------------------------------
# Budgets and the wrapper
# ----------------------------------------------------------------------------


def budgets():
    with open(args.budgets, "rb") as handle:
        config = tomllib.load(handle)
    ports, clocks = [], []
    for part in ([config["include"]] if "include" in config else []):
        with open(part, "rb") as handle:
            included = tomllib.load(handle).get("timing", {})
        ports += included.get("port", [])
        clocks += included.get("clock", [])
    ports += config.get("timing", {}).get("port", [])
    clocks += config.get("timing", {}).get("clock", [])
    return ports, clocks


def binding(entries, name, key):
    # A named entry wins over the catch-all, the first of each kind binding
    for catch_all in (False, True):
        for entry in entries:
            if args.mode not in entry.get("modes", [args.mode]) or key not in entry:
                continue
            if (entry["name"] == "*") == catch_all and fnmatch.fnmatchcase(name, entry["name"]):
                return entry[key]
    return None


def arrivals(corner):
    found = {}
    with open(path(f"{args.design}_{corner}.clocks")) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                words = line.split()
                found[words[0]] = float(words[1])
    return found


def write_wrapper(pins, file):
    buses = {}
    for pin, direction in pins.items():
        match = re.match(r"(.+)\[(\d+)\]$", pin)
        name, bit = (match.group(1), int(match.group(2))) if match else (pin, None)
        buses.setdefault(name, [direction, []])[1].append(bit)
    lines = [f"module chip ({', '.join(sorted(buses))});"]
    for name, (direction, bits) in sorted(buses.items()):
        width = f"[{max(bits)}:{min(bits)}] " if bits[0] is not None else ""
        lines.append(f"  {direction} {width}{name};")
    connections = ",\n    ".join(f".{name}({name})" for name in sorted(buses))
    lines += [f"  {args.design} u_block (\n    {connections});", "endmodule"]
    with open(file, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def budgeted(pins, entries):
    timed = {}
    for pin, direction in pins.items():
        window = binding(entries, pin, "input_ns" if direction == "input" else "output_ns")
        if window is None or pin == "clk" or pin in ASYNCHRONOUS.get(args.design, []) \
                or pin in HELD[args.mode]:
            continue
        timed[pin] = window
    return timed


def write_constraints(pins, entries, clocks, timed, arrival, file):
    clock = next((entry for entry in clocks if fnmatch.fnmatchcase("clk", entry["name"])
                  and args.mode in entry.get("modes", [args.mode])), None)
    if clock is None:
        stop(f"{args.budgets} gives clk no period in mode {args.mode}")
    hold, setup = clock["uncertainty_ns"]
    lines = [
        f"# {args.design} in a wrapper, mode {args.mode}, times in ps",
        "",
        f"create_clock -name clk -period {clock['period_ns'] * 1000:g} [get_ports clk]",
        f"set_clock_uncertainty -setup {setup * 1000:g} [get_clocks clk]",
        f"set_clock_uncertainty -hold  {hold * 1000:g} [get_clocks clk]",
        "set_propagated_clock [get_clocks clk]",
        "",
    ]
    lines += [f"set_case_analysis {value} [get_ports {port}]" for port, value in HELD[args.mode].items()]
    lines.append("")

    for pin, direction in sorted(pins.items()):
        quoted = "{" + pin + "}"
        driver = binding(entries, pin, "driver")
        load = binding(entries, pin, "load_ff")
        if direction == "input" and driver:
            lines.append(f"set_driving_cell -lib_cell {driver} -pin Y [get_ports {quoted}]")
        if direction == "output" and load is not None:
            lines.append(f"set_load {load:g} [get_ports {quoted}]")
    lines.append("")

    # A budget counts from the mean arrival at the block's registers, that
    # is the arrival at the block's clock pin plus the one inside it.
    reference = "-reference_pin [get_pins u_block/clk]"
    for pin, (low, high) in sorted(timed.items()):
        quoted = "{" + pin + "}"
        name, cycles = "clk", 1
        for pattern, divided, count in DIVIDED.get(args.design, []):
            if fnmatch.fnmatchcase(pin, pattern):
                name, cycles = divided, count
        if name not in arrival:
            stop(f"{path(args.design + '_*.clocks')} gives no arrival for {name}")
        inside = arrival[name]
        if pins[pin] == "input":
            command, values, ends = "set_input_delay", (high * 1000 + inside, low * 1000 + inside), "-from"
        else:
            command, values, ends = "set_output_delay", (high * 1000 - inside, low * 1000 - inside), "-to"
        lines.append(f"{command} -clock clk {reference} -max {values[0]:.2f} [get_ports {quoted}]")
        lines.append(f"{command} -clock clk {reference} -min {values[1]:.2f} [get_ports {quoted}]")
        if cycles > 1:
            lines.append(f"set_multicycle_path -setup {cycles} {ends} [get_ports {quoted}]")
            lines.append(f"set_multicycle_path -hold {cycles - 1} {ends} [get_ports {quoted}]")
    with open(file, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Slacks
# ----------------------------------------------------------------------------


def shown(value):
    return "none" if value is None else f"{value:.2f}"


def read_slacks(file):
    slacks = {}
    with open(file) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                words = line.split()
                slacks[(words[0], words[2])] = float(words[3])
    return slacks


def signoff_outputs(corner):
    # Output ports are endpoints in the sign-off's own list, so its figures
    # can stand beside the derived ones where both come from one database.
    # The views come from the Vt ECO's database, which the ECO's own
    # configuration (LEVEL.vt) signs off. The ECO's run also lists the closed
    # database as its frozen start, so the level's own run is tried first.
    with open(path("MANIFEST.json")) as handle:
        source = json.load(handle)["database"]["sha256"]
    reasons = []
    for folder in (os.path.join(args.signoff, args.design), os.path.join(args.signoff, args.design + ".vt")):
        report = os.path.join(folder, "report.json")
        facts = os.path.join(folder, "timing", args.mode, corner, "sta.tsv")
        if not (os.path.isfile(report) and os.path.isfile(facts)):
            reasons.append(f"no sign-off run in {folder}")
            continue
        with open(report) as handle:
            if source in json.load(handle).get("inputs", {}).values():
                break
        reasons.append(f"the sign-off run in {folder} judged another database")
    else:
        return None, "; ".join(reasons)
    slacks = {}
    with open(facts) as handle:
        for line in handle:
            words = line.rstrip("\n").split("\t")
            if words[0] == "slack" and words[3] == "1":
                slacks[(words[5], "setup" if words[1] == "max" else "hold")] = float(words[4]) * 1000
    return slacks, facts


def wrapper_session(corner, wrapper, constraints):
    slacks = os.path.join(args.work, f"chip_{args.mode}_{corner}.slacks")
    linked = os.path.join(args.work, f"chip_{args.mode}_{corner}.pins")
    log = os.path.join(args.work, f"chip_{args.mode}_{corner}.log")
    for stale in (slacks, linked):
        if os.path.exists(stale):
            os.remove(stale)
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    environment = dict(os.environ, CORNER=corner, FLOW_DIR=FLOW, THREADS=args.threads,
                       PLATFORM_DIR=os.environ.get("PLATFORM_DIR", platform),
                       MACRO_LEF=path(f"{args.design}.lef"), MACRO_LIBERTY=path(f"{args.design}_{corner}.lib"),
                       WRAPPER=wrapper, WRAPPER_TOP="chip", WRAPPER_SDC=constraints, SLACKS=slacks, PINS=linked)
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", args.threads,
               os.path.join(FLOW, "handoff", "integrate.tcl")]
    with open(log, "w") as handle:
        result = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT, timeout=1800)
    if result.returncode != 0 or not os.path.isfile(slacks):
        stop(f"the wrapper session at {corner} stopped with exit {result.returncode}, see {log}")
    with open(log) as handle:
        problems = [line.strip() for line in handle if re.search(r"\[(ERROR|WARNING) (ORD|STA|ODB)-", line)]
    with open(linked) as handle:
        problems += [f"block pin {line.split()[0]} has no Liberty port or no net"
                     for line in handle if "no_liberty" in line or " open" in line]
    return read_slacks(slacks), problems


def main():
    needed = [f"{args.design}.lef", f"{args.design}.v", "MANIFEST.json"]
    for corner in args.corners:
        needed += [f"{args.design}_{corner}.lib", f"{args.design}_{corner}.clocks",
                   f"{args.design}_{args.mode}_{corner}.slacks", f"{args.design}_{args.mode}_{corner}.nominal.slacks"]
    for name in needed:
        if not os.path.isfile(path(name)):
            stop(f"no {path(name)}")
    os.makedirs(args.work, exist_ok=True)
    entries, clocks = budgets()
    failed = False

    for corner in args.corners:
        # Pins
        pins, faults = compare_pins(corner)
        for fault in faults:
            print(f"FAIL  {corner} {fault}")
        print(f"{'FAIL' if faults else 'PASS'}  {corner} pins: {len(pins)} signal pins in the Liberty, "
              f"{len(faults)} differing between Liberty, LEF and netlist")
        failed |= bool(faults)

        # Wrapper
        wrapper = os.path.join(args.work, f"chip_{corner}.v")
        constraints = os.path.join(args.work, f"chip_{args.mode}_{corner}.sdc")
        timed = budgeted(pins, entries)
        write_wrapper(pins, wrapper)
        write_constraints(pins, entries, clocks, timed, arrivals(corner), constraints)
        wrapped, problems = wrapper_session(corner, wrapper, constraints)
        for problem in problems:
            print(f"FAIL  {corner} {problem}")
        failed |= bool(problems)

        # The views carry no derates, so they answer to the level timed
        # without them. The signed-off figures are shown beside.
        nominal = read_slacks(path(f"{args.design}_{args.mode}_{corner}.nominal.slacks"))
        signed = read_slacks(path(f"{args.design}_{args.mode}_{corner}.slacks"))
        keys = sorted(key for key in set(nominal) | set(wrapped) if key[0] in timed)
        outside = 0
        deltas, gaps = [], []
        for key in keys:
            have, want = wrapped.get(key), nominal.get(key)
            if have is None or want is None:
                print(f"FAIL  {corner} {key[0]} {key[1]}: wrapper {shown(have)}, level {shown(want)}")
                outside += 1
                continue
            deltas.append(have - want)
            if key in signed:
                gaps.append(have - signed[key])
            if abs(have - want) > args.tolerance:
                print(f"FAIL  {corner} {key[0]} {key[1]}: wrapper {have:.2f}, level {want:.2f}, "
                      f"difference {have - want:+.2f} ps")
                outside += 1
        largest = max(deltas, key=abs, default=0.0)
        print(f"{'FAIL' if outside else 'PASS'}  {corner} {args.mode}: {len(keys)} port checks against the level "
              f"without derates, largest difference {largest:+.2f} ps, tolerance {args.tolerance:g} ps, "
              f"{outside} outside")
        failed |= bool(outside)
        if gaps:
            print(f"      {corner} against the signed-off figures, with derates: differences "
                  f"{min(gaps):+.2f} to {max(gaps):+.2f} ps")
        # Worst of each check
        for check in ("setup", "hold"):
            column = [key for key in keys if key[1] == check and key in wrapped and key in nominal]
            if column:
                worst = min(column, key=lambda key: wrapped[key])
                print(f"      {corner} worst {check}: wrapper {wrapped[worst]:.2f} ps at {worst[0]}; "
                      f"level {min(nominal[key] for key in column):.2f} ps without derates, "
                      f"{shown(min((signed[key] for key in column if key in signed), default=None))} ps signed off")
        untimed = sorted({key[0] for key in nominal} - set(timed))
        if untimed:
            print(f"      {corner} not compared, no budget: {' '.join(untimed)}")

        # Derived figures against the sign-off's
        reported, source = signoff_outputs(corner)
        if reported is None:
            print(f"note  {corner} sign-off figures not compared: {source}")
        else:
            apart = [abs(reported[key] - signed[key]) for key in reported if key in signed]
            missing = [key for key in reported if key not in signed]
            bad = bool(missing) or max(apart, default=0.0) > SAME_PS
            print(f"{'FAIL' if bad else 'PASS'}  {corner} derived output slacks against {source}: "
                  f"{len(apart)} compared, largest difference {max(apart, default=0.0):.3f} ps, "
                  f"{len(missing)} missing")
            failed |= bad

    print(f"handoff-check: {args.design} {'FAIL' if failed else 'PASS'}")
    return MISS if failed else 0


if __name__ == "__main__":
    sys.exit(main())
