#!/usr/bin/env python3
# ============================================================================
# run_scan_shift.py : gate-level scan shift through every chain
# ============================================================================

import argparse
import os
import pathlib
import random
import re
import signal
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
BENCH = ROOT / "tests/scan/scan_shift_tb.sv"
TILE_STAND_IN = ROOT / "tests/scan/neuron_tile_chains.sv"
ICG_MODEL = ROOT / "tests/models/icg_cell.sv"
SRAM_MODELS = [ROOT / "tb/models/fakeram_256x128.sv", ROOT / "tb/models/fakeram_256x64.sv"]

LEVELS = {
    "tile": {"module": "neuron_tile", "bench": "scan_shift_tile_tb", "chains": 2},
    "top": {"module": "neuron_engine", "bench": "scan_shift_top_tb", "chains": 16},
}

LIBERTY_GROUPS = ["AO_{vt}_SS_nldm_211120.lib.gz", "INVBUF_{vt}_SS_nldm_220122.lib.gz",
                  "OA_{vt}_SS_nldm_211120.lib.gz", "SIMPLE_{vt}_SS_nldm_211120.lib.gz",
                  "SEQ_{vt}_SS_nldm_220123.lib"]

KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}

LOCKUP_NAME = "scan_lockup_{chain}_{position}"


class Failure(Exception):
    pass


def run_tool(name, command, log, timeout, cwd=None):
    started = time.monotonic()

    # Verilator hands the work to verilator_bin and make, so a time-out ends
    # the whole process group and not just the first process.
    try:
        process = subprocess.Popen(command, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True,
                                   start_new_session=True)
    except FileNotFoundError:
        raise Failure(f"{command[0]} not found")
    try:
        stdout, stderr = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.communicate()
        raise Failure(f"{name} timed out after {timeout} s")
    result = subprocess.CompletedProcess(command, process.returncode, stdout, stderr)
    log.write_text(result.stdout + result.stderr)
    if result.returncode:
        lines = [line for line in (result.stdout + result.stderr).splitlines() if line.strip()]
        for line in lines[-6:]:
            print(f"  {line}")
        raise Failure(f"{name} failed (exit {result.returncode}), see {log}")
    return result, time.monotonic() - started


# ----------------------------------------------------------------------------
# Chain report
# ----------------------------------------------------------------------------

SUMMARY_ROW = re.compile(r"^\s*(\d+)\s+(\S+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\S+:\d+(?:\s+\S+:\d+)*)\s*$")
SUMMARY_HEADER = re.compile(r"^\s*chain\s+head\s+flops\s+inversions\s+lockups\s+domains\s*$")
TOTAL_ROW = re.compile(r"^total flops (\d+), lockups (\d+), dangling cells removed \d+$")
FLOP_ROW = re.compile(r"^\s*(\d+)\s+(\d+)\s+(\S+)\s+(\S+)\s*$")
LOCKUP_ROW = re.compile(r"^\s*(\d+)\s+(\d+)\s+lockup on (\S+)\s*$")


def read_report(path, expected_chains):
    """Summary and order of every chain. A line of neither form is an error,
    and the order must account for every flop and lockup of the summary."""
    if not path.is_file():
        raise Failure(f"no chain report {path}")
    chains, total, in_order = {}, None, False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        if not in_order:
            row = SUMMARY_ROW.match(line)
            totals = TOTAL_ROW.match(line)
            if line.strip() == "order":
                in_order = True
            elif row:
                chains[int(row.group(1))] = {"head": row.group(2), "flops": int(row.group(3)),
                                             "inversions": int(row.group(4)), "lockups": int(row.group(5)),
                                             "sequence": [], "positions": []}
            elif totals:
                total = (int(totals.group(1)), int(totals.group(2)))
            elif not SUMMARY_HEADER.match(line):
                raise Failure(f"{path}:{number}: unparsed line '{line.strip()}'")
            continue
        lockup = LOCKUP_ROW.match(line)
        flop = FLOP_ROW.match(line)
        if lockup:
            chain, position = int(lockup.group(1)), int(lockup.group(2))
            name = LOCKUP_NAME.format(chain=chain, position=position)
        elif flop:
            chain, position, name = int(flop.group(1)), int(flop.group(2)), flop.group(3)
        else:
            raise Failure(f"{path}:{number}: unparsed line '{line.strip()}'")
        if chain not in chains:
            raise Failure(f"{path}:{number}: chain {chain} is not in the summary")
        chains[chain]["sequence"].append(name)
        if not lockup:
            chains[chain]["positions"].append(position)

    # Summary against order
    if sorted(chains) != list(range(expected_chains)):
        raise Failure(f"{path} lists chains {sorted(chains)}, expected 0 to {expected_chains - 1}")
    if total is None or not in_order:
        raise Failure(f"{path} has no total line or no order")
    for chain, entry in sorted(chains.items()):
        lockups = sum(1 for name in entry["sequence"] if name.startswith("scan_lockup_"))
        if entry["positions"] != list(range(entry["flops"])) or lockups != entry["lockups"]:
            raise Failure(f"{path}: the order of chain {chain} holds {len(entry['positions'])} flops and "
                          f"{lockups} lockups, the summary {entry['flops']} and {entry['lockups']}")
    if total != (sum(c["flops"] for c in chains.values()), sum(c["lockups"] for c in chains.values())):
        raise Failure(f"{path}: the total line does not match the chains")
    return chains


# ----------------------------------------------------------------------------
# Netlists and cell models
# ----------------------------------------------------------------------------

def write_netlist(database, netlist, build, timeout, threads):
    if not database.is_file():
        raise Failure(f"no database {database}")
    script = build / f"{netlist.stem}.write.tcl"
    script.write_text(f"read_db {database}\nwrite_verilog {netlist}\n")
    netlist.unlink(missing_ok=True)
    run_tool("write_verilog", ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(threads), str(script)],
             build / f"{netlist.stem}.write.log", timeout)
    if not netlist.is_file():
        raise Failure(f"openroad wrote no netlist {netlist}")
    return netlist


PINLESS = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(\s*\)\s*;[ \t]*\n", re.MULTILINE)


def simulation_copy(netlist, build):
    """The netlist without its fillers, decaps and tap cells. They have no
    pins, and the top alone holds about 440,000 of them."""
    text = netlist.read_text()
    kept = PINLESS.sub(lambda match: match.group(0) if match.group(1) in KEYWORDS else "", text)
    copy = build / f"{netlist.stem}.sim.v"
    copy.write_text(kept)
    return copy


def build_cells(build, timeout):
    cells = build / "asap7_cells_ss.v"
    if cells.is_file() and cells.stat().st_size > 0:
        return cells
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lib_dir = pathlib.Path(flow_home) / "platforms/asap7/lib/NLDM"
    files = [lib_dir / f"asap7sc7p5t_{group.format(vt=vt)}" for vt in ("RVT", "LVT", "SLVT")
             for group in LIBERTY_GROUPS]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise Failure(f"no Liberty file {missing[0]}")

    # Cells without a function (the clock gates) are left out here and
    # modelled by hand.
    reads = " ".join(f"read_liberty -overwrite -ignore_miss_func {path};" for path in files)
    partial = build / "asap7_cells_ss.partial.v"
    run_tool("yosys read_liberty", ["yosys", "-q", "-p", f"{reads} write_verilog -noattr {partial}"],
             build / "asap7_cells_ss.log", timeout)
    partial.rename(cells)
    return cells


def defined_modules(path):
    return set(re.findall(r"^\s*module\s+([A-Za-z_][\w$]*)", path.read_text(), re.MULTILINE))


def instanced_masters(path):
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", re.MULTILINE)
    return {master for master in pattern.findall(path.read_text()) if master not in KEYWORDS}


def fill_missing(sources, netlists, build):
    """Clock gates get the hand model under their own name; any other cell
    without a model is an error."""
    defined = set()
    for path in sources:
        defined |= defined_modules(path)
    masters = set()
    for path in netlists:
        masters |= instanced_masters(path)
    template = ICG_MODEL.read_text()
    extra = []
    for master in sorted(masters - defined):
        if re.match(r"^ICGx\d+\w*_ASAP7_75t_(R|L|SL)$", master):
            extra.append(template.replace("ICGx1_ASAP7_75t_R", master))
        else:
            raise Failure(f"no simulation model for {master}")
    path = build / "extra_cells.sv"
    path.write_text("\n".join(extra))
    return path


# ----------------------------------------------------------------------------
# Chain paths in the netlist
# ----------------------------------------------------------------------------

STATEMENT = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.DOTALL)
CONNECTION = re.compile(r"\.([A-Za-z_]\w*)\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*$")
PORT = re.compile(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_]\w*)\s*$")

# Cells a chain may pass: the pin it continues from and whether it inverts
PATH_CELLS = [(re.compile(r"^SDFH"), "flop", "SI", True), (re.compile(r"^DLL"), "lockup", "D", False),
              (re.compile(r"^(BUF|HB)"), "buffer", "A", False), (re.compile(r"^INV"), "inverter", "A", True)]


def net_name(text):
    return text.strip().replace("\\", "")


def output_pins(cells):
    """Output pins of every cell model, by module name."""
    outputs = {}
    for match in re.finditer(r"^module\s+(\w+)\s*\(.*?\);(.*?)^endmodule", cells.read_text(),
                             re.MULTILINE | re.DOTALL):
        outputs[match.group(1)] = set(re.findall(r"^\s*output\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", match.group(2),
                                                 re.MULTILINE))
    return outputs


def read_connections(netlist, outputs, block):
    """Drivers of every net, pins of every instance, assigns and input ports
    of the netlist. Bus pins of a block instance are split into bits."""
    drivers, pins, aliases, inputs = {}, {}, {}, set()
    for statement in netlist.read_text().split(";"):
        assign = ASSIGN.match(statement)
        if assign:
            aliases[net_name(assign.group(1))] = net_name(assign.group(2))
            continue
        port = PORT.match(statement)
        if port:
            if port.group(1) is None:
                inputs.add(port.group(3))
            else:
                low, high = sorted((int(port.group(1)), int(port.group(2))))
                inputs.update(f"{port.group(3)}[{bit}]" for bit in range(low, high + 1))
            continue
        instance = STATEMENT.match(statement)
        if not instance or instance.group(1) in KEYWORDS:
            continue
        master, name = instance.group(1), net_name(instance.group(2))
        connected = {}
        for pin, net in CONNECTION.findall(instance.group(3)):
            if net.startswith("{"):
                bits = [net_name(bit) for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    connected[f"{pin}[{index}]"] = bit
            else:
                connected[pin] = net_name(net)
        pins[name] = (master, connected)
        if master == block:
            for pin, net in connected.items():
                if pin.startswith("scan_out["):
                    drivers[net] = (name, pin)
        for pin in outputs.get(master, ()):
            if connected.get(pin):
                drivers[connected[pin]] = (name, pin)
    return drivers, pins, aliases, inputs


def trace_chain(connections, chain, block):
    """Walks back from scan_out[chain] to the head, naming each flop and
    lockup in shift order."""
    drivers, pins, aliases, inputs = connections
    sequence, buffers, inversions, seen = [], 0, 0, set()
    net = f"scan_out[{chain}]"
    while net not in seen:
        seen.add(net)
        while net in aliases:
            net = aliases[net]
        if net in inputs:
            return {"head": net, "sequence": sequence[::-1], "buffers": buffers, "inversions": inversions}
        if net not in drivers:
            return {"error": f"net {net} has no driver"}
        name, pin = drivers[net]
        master, connected = pins[name]
        if master == block:
            return {"head": f"{name}/{pin}", "sequence": sequence[::-1], "buffers": buffers,
                    "inversions": inversions}
        kind = next(((kind, through, inverts) for pattern, kind, through, inverts in PATH_CELLS
                     if pattern.match(master)), None)
        if kind is None:
            return {"error": f"net {net} is driven by {name} ({master})"}
        kind, through, inverts = kind
        if kind in ("flop", "lockup"):
            sequence.append(name)
        buffers += kind == "buffer"
        inversions += inverts
        if not connected.get(through):
            return {"error": f"{name} ({master}) has no {through} net"}
        net = connected[through]
    return {"error": f"the path loops at net {net}"}


def check_paths(netlist, cells, chains, label, block=None):
    """One line per chain: the path in the netlist against the report."""
    connections = read_connections(netlist, output_pins(cells), block)
    results = []
    for chain, entry in sorted(chains.items()):
        path = trace_chain(connections, chain, block)
        problem = path.get("error")
        if problem is None:
            if path["head"] != entry["head"]:
                problem = f"head {path['head']}, report {entry['head']}"
            elif path["sequence"] != entry["sequence"]:
                found, listed = path["sequence"] + ["(end)"], entry["sequence"] + ["(end)"]
                mismatch = next(index for index, pair in enumerate(zip(found, listed)) if pair[0] != pair[1])
                problem = (f"{len(found) - 1} flops and lockups, report {len(listed) - 1}, first difference at "
                           f"{mismatch}: {found[mismatch]}, report {listed[mismatch]}")
            elif path["inversions"] != entry["inversions"]:
                problem = f"{path['inversions']} inversions, report {entry['inversions']}"
        line = f"path {label:4s} {chain:2d}  {'PASS' if problem is None else 'FAIL'}  "
        if problem is None:
            line += (f"head {path['head']:20s} flops {entry['flops']:5d}  lockups {entry['lockups']}  "
                     f"buffers {path['buffers']}")
        else:
            line += problem
        results.append((problem is None, line))
    return results


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def bits_of(samples, chain):
    """Values and known mask of one chain as integers, bit t = cycle t."""
    value, known = 0, 0
    for cycle, word in enumerate(samples):
        bit = word[-1 - chain]
        if bit in "01":
            known |= 1 << cycle
            if bit == "1":
                value |= 1 << cycle
    return value, known


def measure(output, known, streams, cycles):
    """The source chain, length and polarity that explain the output."""
    span = (1 << (cycles + 1)) - 1
    for length in range(1, cycles - 31):
        window = known & span & ~((1 << length) - 1)
        if bin(window).count("1") < 32:
            break
        for source, stream in enumerate(streams):
            shifted = (stream << length) & span
            for inverted in (0, 1):
                if ((shifted ^ output ^ (span if inverted else 0)) & window) == 0:
                    return source, length, inverted
    return None


def check(samples, streams, expected, cycles):
    results = []
    for chain, (length, inversions) in enumerate(expected):
        output, known = bits_of(samples, chain)
        span = (1 << (cycles + 1)) - 1
        window = span & ~((1 << length) - 1)
        compared = bin(window).count("1")
        unknown = bin(window & ~known).count("1")
        wanted = ((streams[chain] << length) ^ (span if inversions % 2 else 0)) & span
        mismatches = bin((wanted ^ output) & window & known).count("1")
        passed = compared > 0 and unknown == 0 and mismatches == 0
        known_from = (known & -known).bit_length() - 1 if known else "never"
        line = (f"chain {chain:2d}  {'PASS' if passed else 'FAIL'}  length {length:5d}  "
                f"inversions {inversions:5d}  cycles {cycles:5d}  compared {compared:4d}  known from {known_from}")
        if not passed:
            line += f"  unknown {unknown}  mismatched {mismatches}"
            found = measure(output, known, streams, cycles)
            if found is None:
                line += "  (no input stream found on the output)"
            else:
                source, measured, flipped = found
                line += (f"  (output is scan_in[{source}] {'inverted ' if flipped else ''}"
                         f"after {measured} cycles)")
        results.append((passed, line))
    return results


# ----------------------------------------------------------------------------
# Simulators
# ----------------------------------------------------------------------------

def icarus(args, build, level, sources, defines, stimulus, cycles):
    image = build / f"{args.level}.vvp"
    image.unlink(missing_ok=True)
    _, build_time = run_tool("iverilog", ["iverilog", "-g2012", *defines, "-o", str(image), "-s", level["bench"],
                                          *map(str, sources)], build / f"{args.level}.build.log", args.timeout)
    result, run_time = run_tool("vvp", ["vvp", "-n", str(image), f"+stimulus={stimulus}", f"+cycles={cycles}"],
                                build / f"{args.level}.run.log", args.timeout, cwd=build)
    return result.stdout, build_time, run_time


def verilator(args, build, level, sources, defines, stimulus, cycles):
    # Two-state, so the flops start from random values instead of X: a flop
    # that the stream never reaches then shows as a mismatch, not as unknown.
    objects = build / "verilator"
    binary = objects / f"V{level['bench']}"
    binary.unlink(missing_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", str(args.threads), "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--x-assign", "unique", "--x-initial", "unique", *defines,
               "--top-module", level["bench"], "--Mdir", str(objects), *map(str, sources)]
    _, build_time = run_tool("verilator", command, build / f"{args.level}.build.log", args.timeout)
    if not binary.is_file():
        raise Failure(f"verilator wrote no binary {binary}")
    result, run_time = run_tool("simulation", [str(binary), f"+stimulus={stimulus}", f"+cycles={cycles}",
                                               "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"],
                                build / f"{args.level}.run.log", args.timeout, cwd=build)
    return result.stdout, build_time, run_time


SIMULATORS = {"icarus": icarus, "verilator": verilator}


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--db", type=pathlib.Path, help="stitched database, written out as the netlist")
    parser.add_argument("--netlist", type=pathlib.Path, help="netlist written from the stitched database")
    parser.add_argument("--report", type=pathlib.Path, required=True, help="chain report of this level")
    parser.add_argument("--tile-report", type=pathlib.Path, help="chain report of the tile (top only)")
    parser.add_argument("--tile-db", type=pathlib.Path, help="tile database for the top")
    parser.add_argument("--tile-netlist", type=pathlib.Path, help="tile netlist for the top")
    parser.add_argument("--tile-model", choices=["netlist", "chains"], default="chains",
                        help="the top simulates the tile netlist or a stand-in of its two chains")
    parser.add_argument("--simulator", choices=sorted(SIMULATORS), default="icarus")
    parser.add_argument("--build", type=pathlib.Path, required=True)
    parser.add_argument("--margin", type=int, default=128, help="cycles compared after the longest chain fills")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="limit of each tool run in seconds")
    args = parser.parse_args()

    try:
        passed = run(args)
    except Failure as failure:
        print(f"scan shift {args.level}: FAIL, {failure}")
        sys.exit(1)
    sys.exit(0 if passed else 1)


def run(args):
    level = LEVELS[args.level]
    build = args.build.resolve()
    build.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()

    # Chains
    chains = read_report(args.report, level["chains"])
    expected = [(chains[i]["flops"], chains[i]["inversions"]) for i in range(level["chains"])]
    tile_chains = None
    if args.level == "top":
        if args.tile_report is None:
            raise Failure("the top needs --tile-report")
        tile_chains = read_report(args.tile_report, 2)
        expected = [(length + tile_chains[i % 2]["flops"], inversions + tile_chains[i % 2]["inversions"])
                    for i, (length, inversions) in enumerate(expected)]

    # Netlists
    if (args.db is None) == (args.netlist is None):
        raise Failure("give exactly one of --db and --netlist")
    if args.db is not None:
        netlist = write_netlist(args.db.resolve(), build / f"{level['module']}.v", build, args.timeout, args.threads)
    else:
        netlist = args.netlist.resolve()
        if not netlist.is_file():
            raise Failure(f"no netlist {netlist}")
    netlists = [(netlist, chains, args.level, "neuron_tile" if args.level == "top" else None)]
    models = []
    defines = []
    if args.level == "top":
        models += SRAM_MODELS
        if args.tile_model == "netlist":
            if (args.tile_db is None) == (args.tile_netlist is None):
                raise Failure("the tile netlist model needs exactly one of --tile-db and --tile-netlist")
            if args.tile_db is not None:
                tile_netlist = write_netlist(args.tile_db.resolve(), build / "neuron_tile.v", build, args.timeout,
                                             args.threads)
            else:
                tile_netlist = args.tile_netlist.resolve()
                if not tile_netlist.is_file():
                    raise Failure(f"no tile netlist {tile_netlist}")
            netlists.append((tile_netlist, tile_chains, "tile", None))
            print(f"scan shift top: every tile is the gate netlist {tile_netlist}")
        else:
            print("scan shift top: each tile is a stand-in of its two chains (length and inversions from "
                  f"{args.tile_report}), not its netlist")
            models.append(TILE_STAND_IN)
            for chain in (0, 1):
                defines += [f"-DTILE_CHAIN{chain}_LENGTH={tile_chains[chain]['flops']}",
                            f"-DTILE_CHAIN{chain}_INVERTED={tile_chains[chain]['inversions'] % 2}"]
    missing = [str(path) for path in [BENCH, ICG_MODEL, *models] if not path.is_file()]
    if missing:
        raise Failure(f"no source {missing[0]}")
    copies = [simulation_copy(path, build) for path, *_ in netlists]
    cells = build_cells(build, args.timeout)
    extra = fill_missing([cells, ICG_MODEL, *models, *copies], copies, build)

    # Chain paths against the reports
    paths = []
    for (_, listed, label, block), copy in zip(netlists, copies):
        paths += check_paths(copy, cells, listed, label, block)
    for _, line in paths:
        print(line)

    # Stimulus, a separate stream on every chain
    cycles = max(length for length, _ in expected) + args.margin
    generator = random.Random(args.seed)
    streams = [generator.getrandbits(cycles) for _ in expected]
    digits = (len(expected) + 3) // 4
    words = [sum(((streams[chain] >> cycle) & 1) << chain for chain in range(len(expected)))
             for cycle in range(cycles)]
    stimulus = build / "stimulus.hex"
    stimulus.write_text("".join(f"{word:0{digits}x}\n" for word in words))

    # Build and run
    sources = [cells, ICG_MODEL, extra, *models, *copies, BENCH]
    output, build_time, run_time = SIMULATORS[args.simulator](args, build, level, sources, defines, stimulus,
                                                              cycles)

    samples = {}
    finished = False
    for line in output.splitlines():
        fields = line.split()
        if fields[:1] == ["OUT"] and len(fields) == 3:
            samples[int(fields[1])] = fields[2]
        elif fields[:1] == ["END"]:
            finished = int(fields[1]) == cycles
        elif fields[:1] == ["ERROR:"]:
            raise Failure(line)
    if not finished or sorted(samples) != list(range(cycles + 1)):
        raise Failure("the bench did not finish")
    if any(len(word) != len(expected) for word in samples.values()):
        raise Failure("scan_out samples have the wrong width")

    results = check([samples[cycle] for cycle in range(cycles + 1)], streams, expected, cycles)
    for _, line in results:
        print(line)
    failed = sum(1 for passed, _ in results if not passed)
    broken = sum(1 for passed, _ in paths if not passed)
    print(f"scan shift {args.level}: {len(results) - failed} of {len(results)} chains pass, "
          f"{len(paths) - broken} of {len(paths)} paths match the reports, {cycles} cycles, {args.simulator}, "
          f"build {build_time:.0f} s, simulation {run_time:.0f} s, total {time.monotonic() - started:.0f} s"
          + (", FAIL" if failed or broken else ""))
    return failed == 0 and broken == 0


if __name__ == "__main__":
    main()
