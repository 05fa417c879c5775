#!/usr/bin/env python3
# ============================================================================
# run_scan_shift.py : gate-level scan shift through every chain
# ============================================================================

import argparse
import os
import pathlib
import random
import re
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


class Failure(Exception):
    pass


def run_tool(name, command, log, timeout, cwd=None):
    started = time.monotonic()
    try:
        result = subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        raise Failure(f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        raise Failure(f"{name} timed out after {timeout} s")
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

def read_report(path, expected_chains):
    if not path.is_file():
        raise Failure(f"no chain report {path}")
    chains = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if words == ["order"]:
            break
        if len(words) >= 5 and all(word.isdigit() for word in (words[0], words[2], words[3], words[4])):
            chains[int(words[0])] = {"head": words[1], "flops": int(words[2]), "inversions": int(words[3]),
                                     "lockups": int(words[4])}
    if sorted(chains) != list(range(expected_chains)):
        raise Failure(f"{path} lists chains {sorted(chains)}, expected 0 to {expected_chains - 1}")
    return chains


# ----------------------------------------------------------------------------
# Netlists and cell models
# ----------------------------------------------------------------------------

def write_netlist(database, netlist, build, timeout):
    if not database.is_file():
        raise Failure(f"no database {database}")
    script = build / f"{netlist.stem}.write.tcl"
    script.write_text(f"read_db {database}\nwrite_verilog {netlist}\n")
    netlist.unlink(missing_ok=True)
    run_tool("write_verilog", ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "4", str(script)],
             build / f"{netlist.stem}.write.log", timeout)
    if not netlist.is_file():
        raise Failure(f"openroad wrote no netlist {netlist}")
    return netlist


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
    """Master names, and those whose every instance has no pins."""
    masters, with_pins = set(), set()
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)$")
    for line in path.read_text().splitlines():
        match = pattern.match(line)
        if not match or match.group(1) in KEYWORDS:
            continue
        masters.add(match.group(1))
        if not re.match(r"^\s*\)\s*;", match.group(3)):
            with_pins.add(match.group(1))
    return masters, masters - with_pins


def fill_missing(sources, netlists, build):
    """Clock gates get the hand model under their own name, cells that
    only occupy area get an empty module; anything else is an error."""
    defined = set()
    for path in sources:
        defined |= defined_modules(path)
    masters, pinless = set(), set()
    for path in netlists:
        used, empty = instanced_masters(path)
        masters |= used
        pinless |= empty
    template = ICG_MODEL.read_text()
    extra = []
    for master in sorted(masters - defined):
        if re.match(r"^ICGx\d+\w*_ASAP7_75t_(R|L|SL)$", master):
            extra.append(template.replace("ICGx1_ASAP7_75t_R", master))
        elif master in pinless:
            extra.append(f"module {master};\nendmodule\n")
        else:
            raise Failure(f"no simulation model for {master}")
    path = build / "extra_cells.sv"
    path.write_text("\n".join(extra))
    return path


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
    parser.add_argument("--build", type=pathlib.Path, required=True)
    parser.add_argument("--margin", type=int, default=128, help="cycles compared after the longest chain fills")
    parser.add_argument("--seed", type=int, default=1)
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
        netlist = write_netlist(args.db.resolve(), build / f"{level['module']}.v", build, args.timeout)
    else:
        netlist = args.netlist.resolve()
        if not netlist.is_file():
            raise Failure(f"no netlist {netlist}")
    netlists = [netlist]
    models = []
    defines = []
    if args.level == "top":
        models += SRAM_MODELS
        if args.tile_model == "netlist":
            if (args.tile_db is None) == (args.tile_netlist is None):
                raise Failure("the tile netlist model needs exactly one of --tile-db and --tile-netlist")
            if args.tile_db is not None:
                tile_netlist = write_netlist(args.tile_db.resolve(), build / "neuron_tile.v", build, args.timeout)
            else:
                tile_netlist = args.tile_netlist.resolve()
                if not tile_netlist.is_file():
                    raise Failure(f"no tile netlist {tile_netlist}")
            netlists.append(tile_netlist)
        else:
            print("scan shift top: each tile is a stand-in of its two chains (length and inversions from "
                  f"{args.tile_report}), not its netlist")
            models.append(TILE_STAND_IN)
            for chain in (0, 1):
                defines += [f"-DTILE_CHAIN{chain}_LENGTH={tile_chains[chain]['flops']}",
                            f"-DTILE_CHAIN{chain}_INVERTED={tile_chains[chain]['inversions'] % 2}"]
    cells = build_cells(build, args.timeout)
    extra = fill_missing([cells, ICG_MODEL, *models, *netlists], netlists, build)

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
    image = build / f"{args.level}.vvp"
    image.unlink(missing_ok=True)
    sources = [cells, ICG_MODEL, extra, *models, *netlists, BENCH]
    _, build_time = run_tool("iverilog", ["iverilog", "-g2012", *defines, "-o", str(image), "-s", level["bench"],
                                          *map(str, sources)], build / f"{args.level}.build.log", args.timeout)
    result, run_time = run_tool("vvp", ["vvp", "-n", str(image), f"+stimulus={stimulus}", f"+cycles={cycles}"],
                                build / f"{args.level}.run.log", args.timeout, cwd=build)

    samples = {}
    finished = False
    for line in result.stdout.splitlines():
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
    print(f"scan shift {args.level}: {len(results) - failed} of {len(results)} chains pass, "
          f"{cycles} cycles, build {build_time:.0f} s, simulation {run_time:.0f} s, "
          f"total {time.monotonic() - started:.0f} s" + (", FAIL" if failed else ""))
    return failed == 0


if __name__ == "__main__":
    main()
