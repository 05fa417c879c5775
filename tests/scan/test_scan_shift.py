# ============================================================================
# test_scan_shift.py : scan shift of the stitched netlists, broken chains
# ============================================================================
"""The top runs with a stand-in in each of the eight tiles unless
SCAN_TOP_TILE_MODEL=netlist. The stand-in holds only the tile's two chains,
with length and inversions from the tile chain report, because the top with
the gate-level tile netlist in every tile takes longer than this check is
allowed."""

import os
import pathlib
import random
import re
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
RUNNER = ROOT / "tests/scan/run_scan_shift.py"
sys.path.insert(0, str(RUNNER.parent))

import run_scan_shift  # noqa: E402
SCRATCH = ROOT / "build/scan-sim"
TIMEOUT = 3600


# Databases and reports come from the flow unless set in the environment
# (SCAN_TILE_DB, SCAN_TILE_REPORT, SCAN_TOP_DB, SCAN_TOP_REPORT,
# SCAN_TOP_TILE_DB). A path ending in .v is taken as a netlist written from
# the database.
def setting(name, default):
    path = pathlib.Path(os.environ.get(name, default))
    return path if path.is_absolute() else ROOT / path


def require(*paths):
    missing = [str(path) for path in paths if not path.is_file()]
    if missing:
        pytest.fail(f"scan shift cannot run, missing {', '.join(missing)}", pytrace=False)


def design_arguments(prefix, path):
    return [f"--{prefix}netlist" if path.suffix == ".v" else f"--{prefix}db", str(path)]


def start(*arguments):
    return subprocess.Popen([sys.executable, str(RUNNER), *arguments], cwd=ROOT, stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True)


def finish(process):
    output, _ = process.communicate(timeout=TIMEOUT)
    return process.returncode, output


def chain_lines(output):
    lines = {}
    for line in output.splitlines():
        match = re.match(r"^chain\s+(\d+)\s+(PASS|FAIL)\s", line)
        if match:
            lines[int(match.group(1))] = (match.group(2), line)
    return lines


# ----------------------------------------------------------------------------
# Broken copies of the tile netlist
# ----------------------------------------------------------------------------

def chain_order(report):
    order = {}
    lines = report.read_text().splitlines()
    start_line = lines.index("order") + 1
    for line in lines[start_line:]:
        words = line.split()
        if len(words) == 4 and words[0].isdigit() and words[1].isdigit():
            order[(int(words[0]), int(words[1]))] = words[2]
    return order


def si_span(text, flop):
    """Start and end of the SI net of one flop in the netlist text."""
    name = re.escape(flop if re.fullmatch(r"[A-Za-z_]\w*", flop) else "\\" + flop)
    header = re.search(rf"^ SDFH\w+ {name}\s+\(", text, re.MULTILINE)
    assert header, f"{flop} is not in the netlist"
    end = text.index(";", header.end())
    pin = re.compile(r"\.SI\(([^()]*)\)").search(text, header.end(), end)
    assert pin, f"{flop} has no SI connection"
    return pin.start(1), pin.end(1)


def edit_si(source, target, changes):
    """Writes a copy of the netlist with new SI nets, given per flop."""
    text = source.read_text()
    spans = {flop: si_span(text, flop) for flop in changes}
    nets = {flop: text[start:end] for flop, (start, end) in spans.items()}
    for flop, (start, end) in sorted(spans.items(), key=lambda item: -item[1][0]):
        replacement = changes[flop]
        text = text[:start] + (nets[replacement] if replacement else "") + text[end:]
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text)
    return target


def tile_netlist(design):
    if design.suffix == ".v":
        return design
    build = SCRATCH / "tile-netlist"
    build.mkdir(parents=True, exist_ok=True)
    netlist = build / "neuron_tile.v"
    script = build / "write.tcl"
    script.write_text(f"read_db {design}\nwrite_verilog {netlist}\n")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "4", str(script)],
                            capture_output=True, text=True, timeout=600)
    assert result.returncode == 0 and netlist.is_file(), result.stdout + result.stderr
    return netlist


@pytest.fixture(scope="module")
def tile_runs():
    design = setting("SCAN_TILE_DB", "build/neuron_tile/4_1_scan.odb")
    report = setting("SCAN_TILE_REPORT", "build/neuron_tile/reports/scan_chains.txt")
    require(design, report)
    netlist = tile_netlist(design)

    # Middle of both chains, same position, so that the lengths stay equal
    order = chain_order(report)
    middle = min(sum(1 for chain, _ in order if chain == 0), sum(1 for chain, _ in order if chain == 1)) // 2
    first, second = order[(0, middle)], order[(1, middle)]
    crossed = edit_si(netlist, SCRATCH / "tile-crossed/neuron_tile.v", {first: second, second: first})
    cut = edit_si(netlist, SCRATCH / "tile-cut/neuron_tile.v", {second: None})

    common = ["--level", "tile", "--report", str(report)]
    processes = {
        "good": start(*common, *design_arguments("", design), "--build", str(SCRATCH / "tile")),
        "crossed": start(*common, "--netlist", str(crossed), "--build", str(SCRATCH / "tile-crossed")),
        "cut": start(*common, "--netlist", str(cut), "--build", str(SCRATCH / "tile-cut")),
    }
    return {name: finish(process) for name, process in processes.items()}


# ----------------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------------

def test_tile_chains_shift(tile_runs):
    code, output = tile_runs["good"]
    print(output)
    lines = chain_lines(output)
    assert code == 0
    assert sorted(lines) == [0, 1] and all(state == "PASS" for state, _ in lines.values())


def test_tile_crossed_chains_fail(tile_runs):
    code, output = tile_runs["crossed"]
    print(output)
    lines = chain_lines(output)
    assert code == 1
    assert sorted(lines) == [0, 1] and all(state == "FAIL" for state, _ in lines.values())
    assert "output is scan_in[1]" in lines[0][1] and "output is scan_in[0]" in lines[1][1]


def test_tile_open_scan_input_fails(tile_runs):
    code, output = tile_runs["cut"]
    print(output)
    lines = chain_lines(output)
    assert code == 1
    assert lines[0][0] == "PASS" and lines[1][0] == "FAIL"
    assert re.search(r"unknown [1-9]", lines[1][1])


# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------

def test_top_chains_shift():
    design = setting("SCAN_TOP_DB", "build/neuron_engine/4_1_scan.odb")
    report = setting("SCAN_TOP_REPORT", "build/neuron_engine/reports/scan_chains.txt")
    tile_report = setting("SCAN_TILE_REPORT", "build/neuron_tile/reports/scan_chains.txt")
    model = os.environ.get("SCAN_TOP_TILE_MODEL", "chains")
    arguments = ["--level", "top", *design_arguments("", design), "--report", str(report),
                 "--tile-report", str(tile_report), "--tile-model", model, "--build", str(SCRATCH / "top")]
    required = [design, report, tile_report]
    if model == "netlist":
        tile_design = setting("SCAN_TOP_TILE_DB", "build/neuron_tile/4_1_scan.odb")
        arguments += design_arguments("tile-", tile_design)
        required.append(tile_design)
    require(*required)

    code, output = finish(start(*arguments))
    print(output)
    lines = chain_lines(output)
    assert code == 0
    assert sorted(lines) == list(range(16)) and all(state == "PASS" for state, _ in lines.values())


# ----------------------------------------------------------------------------
# Comparison alone
# ----------------------------------------------------------------------------

def synthetic_samples(streams, cycles, paths):
    """scan_out words for chains given as (source chain, length, inverted)."""
    samples = []
    for cycle in range(cycles + 1):
        word = ""
        for source, length, inverted in reversed(paths):
            word += "x" if cycle < length else str(((streams[source] >> (cycle - length)) & 1) ^ inverted)
        samples.append(word)
    return samples


@pytest.mark.parametrize("paths, verdicts, traced", [
    ([(0, 100, 0), (1, 101, 1)], ["PASS", "PASS"], [None, None]),
    ([(0, 99, 0), (1, 101, 1)], ["FAIL", "PASS"], ["scan_in[0] after 99 cycles", None]),
    ([(0, 140, 0), (1, 101, 1)], ["FAIL", "PASS"], ["scan_in[0] after 140 cycles", None]),
    ([(1, 100, 0), (0, 101, 1)], ["FAIL", "FAIL"], ["scan_in[1] after 100", "scan_in[0] inverted after 101"]),
    ([(0, 100, 1), (1, 101, 1)], ["FAIL", "PASS"], ["scan_in[0] inverted after 100", None]),
])
def test_comparison(paths, verdicts, traced):
    cycles = 260
    generator = random.Random(7)
    streams = [generator.getrandbits(cycles) for _ in paths]
    results = run_scan_shift.check(synthetic_samples(streams, cycles, paths), streams, [(100, 100), (101, 101)],
                                   cycles)
    for (passed, line), verdict, trace in zip(results, verdicts, traced):
        assert passed == (verdict == "PASS"), line
        assert trace is None or trace in line, line
