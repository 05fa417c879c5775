# ============================================================================
# test_scan_shift.py : scan shift of the stitched netlists, broken chains
# ============================================================================
"""The top's good run here has a stand-in in each of the eight tiles unless
SCAN_TOP_TILE_MODEL=netlist, because CI has no routed top. make scan-shift
runs the top with the tile's own gates in all eight tiles, and the broken
case below does the same on the final databases."""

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
TIMEOUT = 3600
THREADS = os.environ.get("SCAN_THREADS", "4")


# Databases and reports come from the flow unless set in the environment
# (SCAN_TILE_DB, SCAN_TILE_REPORT, SCAN_TOP_DB, SCAN_TOP_REPORT,
# SCAN_TOP_TILE_DB, SCAN_TOP_FINAL_DB, SCAN_TILE_FINAL_DB, SCAN_SCRATCH). A
# path ending in .v is taken as a netlist written from the database.
def setting(name, default):
    path = pathlib.Path(os.environ.get(name, default))
    return path if path.is_absolute() else ROOT / path


SCRATCH = setting("SCAN_SCRATCH", "build/scan-sim")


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
# Broken copies of a netlist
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


def netlist_of(design, build, module):
    if design.suffix == ".v":
        return design
    build.mkdir(parents=True, exist_ok=True)
    netlist = build / f"{module}.v"
    script = build / f"{module}.write.tcl"
    script.write_text(f"read_db {design}\nwrite_verilog {netlist}\n")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", THREADS, str(script)],
                            capture_output=True, text=True, timeout=900)
    assert result.returncode == 0 and netlist.is_file(), result.stdout + result.stderr
    return netlist


def middle_flops(report, chains):
    """The flop halfway along each chain, at the same position in all."""
    order = chain_order(report)
    middle = min(sum(1 for chain, _ in order if chain == wanted) for wanted in chains) // 2
    return [order[(chain, middle)] for chain in chains]


@pytest.fixture(scope="module")
def tile_runs():
    design = setting("SCAN_TILE_DB", "build/neuron_tile/4_1_scan.odb")
    report = setting("SCAN_TILE_REPORT", "build/neuron_tile/reports/scan_chains.txt")
    require(design, report)
    netlist = netlist_of(design, SCRATCH / "tile-netlist", "neuron_tile")

    # Same position in both chains, so that the lengths stay equal
    first, second = middle_flops(report, [0, 1])
    crossed = edit_si(netlist, SCRATCH / "tile-crossed/neuron_tile.v", {first: second, second: first})
    cut = edit_si(netlist, SCRATCH / "tile-cut/neuron_tile.v", {second: None})

    common = ["--level", "tile", "--report", str(report), "--threads", THREADS]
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
                 "--tile-report", str(tile_report), "--tile-model", model, "--threads", THREADS,
                 "--build", str(SCRATCH / "top")]
    required = [design, report, tile_report]
    if model == "netlist":
        tile_design = setting("SCAN_TOP_TILE_DB", "build/neuron_tile/4_1_scan.odb")
        arguments += [*design_arguments("tile-", tile_design), "--simulator", "verilator"]
        required.append(tile_design)
    require(*required)

    code, output = finish(start(*arguments))
    print(output)
    lines = chain_lines(output)
    assert code == 0
    assert sorted(lines) == list(range(16)) and all(state == "PASS" for state, _ in lines.values())


# ----------------------------------------------------------------------------
# Top level with the tile's own gates, broken
# ----------------------------------------------------------------------------

# One build carries three faults, so that the case costs a single Verilator
# run: top chains 2 and 4 crossed halfway, top chain 6 open halfway, and
# tile chain 1 open halfway in the tile netlist that all eight tiles share.
def test_top_netlist_broken_chains_fail():
    design = setting("SCAN_TOP_FINAL_DB", "build/neuron_engine/6_final.odb")
    tile_design = setting("SCAN_TILE_FINAL_DB", "build/neuron_tile/6_final.odb")
    report = setting("SCAN_TOP_REPORT", "build/neuron_engine/reports/scan_chains.txt")
    tile_report = setting("SCAN_TILE_REPORT", "build/neuron_tile/reports/scan_chains.txt")
    if not design.is_file():
        pytest.skip(f"no routed top {design}, so the top's broken chains cannot be shifted with the tile's gates "
                    "(CI does not route the top)")
    require(tile_design, report, tile_report)

    build = SCRATCH / "top-broken"
    top = netlist_of(design, build / "written", "neuron_engine")
    tile = netlist_of(tile_design, build / "written", "neuron_tile")
    crossed_a, crossed_b, opened = middle_flops(report, [2, 4, 6])
    (tile_opened,) = middle_flops(tile_report, [1])
    top = edit_si(top, build / "edited/neuron_engine.v", {crossed_a: crossed_b, crossed_b: crossed_a, opened: None})
    tile = edit_si(tile, build / "edited/neuron_tile.v", {tile_opened: None})

    code, output = finish(start("--level", "top", "--netlist", str(top), "--report", str(report),
                                "--tile-report", str(tile_report), "--tile-model", "netlist",
                                "--tile-netlist", str(tile), "--simulator", "verilator", "--threads", THREADS,
                                "--build", str(build / "run")))
    print(output)
    lines = chain_lines(output)
    assert code == 1
    assert sorted(lines) == list(range(16))
    assert sorted(chain for chain, (state, _) in lines.items() if state == "PASS") == [0, 8, 10, 12, 14]
    # Each crossed chain carries the other's stream; its polarity is the
    # inversion count of the two spliced halves, which the layout's scan
    # buffers and inverters set, so either polarity is the crossing.
    assert re.search(r"output is scan_in\[4\] (inverted )?after", lines[2][1])
    assert re.search(r"output is scan_in\[2\] (inverted )?after", lines[4][1])
    assert "no input stream found" in lines[6][1]
    assert all("no input stream found" in lines[chain][1] for chain in range(1, 16, 2))
    paths = re.findall(r"^path (top|tile)\s+(\d+)\s+(PASS|FAIL)", output, re.MULTILINE)
    assert sorted((level, int(chain)) for level, chain, state in paths if state == "FAIL") == [
        ("tile", 1), ("top", 2), ("top", 4), ("top", 6)]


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


# ----------------------------------------------------------------------------
# Report and path reading alone
# ----------------------------------------------------------------------------

CELLS = """module SDFHx1_ASAP7_75t_R(CLK, D, QN, SE, SI);
  input CLK;
  input D;
  output QN;
  input SE;
  input SI;
endmodule

module BUFx2_ASAP7_75t_R(A, Y);
  input A;
  output Y;
endmodule

module DLLx1_ASAP7_75t_R(CLK, D, Q);
  input CLK;
  input D;
  output Q;
endmodule
"""

NETLIST = """module neuron_tile (clk,
    scan_in,
    scan_out);
 input clk;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire q0;
 wire q1;
 wire q2;
 wire q3;
 wire b1;
 wire l2;

 SDFHx1_ASAP7_75t_R \\f0[0]  (.CLK(clk), .QN(q0), .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R f1 (.CLK(clk), .QN(q1), .SI(q0));
 BUFx2_ASAP7_75t_R hold1 (.A(q1), .Y(b1));
 SDFHx1_ASAP7_75t_R f2 (.CLK(clk), .QN(q2), .SI(scan_in[1]));
 DLLx1_ASAP7_75t_R scan_lockup_1_1 (.CLK(clk), .D(q2), .Q(l2));
 SDFHx1_ASAP7_75t_R f3 (.CLK(clk), .QN(q3), .SI(l2));
 DECAPx1_ASAP7_75t_R FILLER_0_1 ();
 assign scan_out[0] = b1;
 assign scan_out[1] = q3;
endmodule
"""

REPORT = """# chain report
chain  head                      flops inversions lockups  domains
    0  scan_in[0]                    2          2       0  clk:2
    1  scan_in[1]                    2          2       1  clk:1 axi:1
total flops 4, lockups 1, dangling cells removed 0

order
    0     0  f0[0]  clk
    0     1  f1  clk
    1     0  f2  clk
    1     1  lockup on clk
    1     1  f3  axi
"""


def paths_of(tmp_path, netlist, report):
    (tmp_path / "cells.v").write_text(CELLS)
    (tmp_path / "netlist.v").write_text(netlist)
    (tmp_path / "report.txt").write_text(report)
    chains = run_scan_shift.read_report(tmp_path / "report.txt", 2)
    copy = run_scan_shift.simulation_copy(tmp_path / "netlist.v", tmp_path)
    assert "FILLER" not in copy.read_text()
    return run_scan_shift.check_paths(copy, tmp_path / "cells.v", chains, "tile")


def test_paths_match_report(tmp_path):
    results = paths_of(tmp_path, NETLIST, REPORT)
    assert all(passed for passed, _ in results), results
    assert "lockups 1  buffers 0" in results[1][1] and "buffers 1" in results[0][1]


def test_paths_crossed_and_open_fail(tmp_path):
    crossed = NETLIST.replace(".SI(q0)", ".SI(TEMP)").replace(".SI(l2)", ".SI(q0)").replace(".SI(TEMP)", ".SI(l2)")
    assert [passed for passed, _ in paths_of(tmp_path, crossed, REPORT)] == [False, False]
    results = paths_of(tmp_path, NETLIST.replace(".SI(l2)", ".SI()"), REPORT)
    assert [passed for passed, _ in results] == [True, False]
    assert "f3 (SDFHx1_ASAP7_75t_R) has no SI net" in results[1][1]


@pytest.mark.parametrize("change, message", [
    (("lockups 1, dangling", "lockups 2, dangling"), "total line"),
    (("    1     1  f3  axi\n", ""), "order of chain 1"),
    (("\norder\n", "\nsome note\norder\n"), "unparsed line 'some note'"),
    (("    0     1  f1  clk\n", "    0     1  f1  clk  late\n"), "unparsed line"),
])
def test_report_damage_fails(tmp_path, change, message):
    (tmp_path / "report.txt").write_text(REPORT.replace(*change))
    with pytest.raises(run_scan_shift.Failure, match=message):
        run_scan_shift.read_report(tmp_path / "report.txt", 2)
