# ============================================================================
# test_flat_timing.py : flat timing script on good and bad inputs
# ============================================================================

import os
import subprocess

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
OUT = os.path.join(ROOT, "build", "flat-timing-test")
SIGNOFF = os.path.join(ROOT, "build", "signoff")


def run(corner, check, spef_corner, extra_sdc="", tile_spef=None):
    os.makedirs(OUT, exist_ok=True)
    env = dict(os.environ)
    env.update({
        "PLATFORM_DIR": os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"),
        "CORNER": corner,
        "CHECK": check,
        "SDC": os.path.join(ROOT, "constraints", "neuron_engine.func.sdc"),
        "EXTRA_SDC": extra_sdc,
        "TOP_NETLIST": os.path.join(SIGNOFF, "neuron_engine", "layout", "final.v"),
        "TILE_NETLIST": os.path.join(SIGNOFF, "neuron_tile", "layout", "final.v"),
        "TOP_SPEF": os.path.join(SIGNOFF, "neuron_engine", "parasitics", f"{spef_corner}.spef"),
        "TILE_SPEF": tile_spef or os.path.join(SIGNOFF, "neuron_tile", "parasitics", f"{spef_corner}.spef"),
        "REPORT": os.path.join(OUT, f"flat_{corner}_{check}.txt"),
    })
    command = ["sta", "-no_init", "-no_splash", "-exit", "-threads", "4",
               os.path.join(ROOT, "flow", "flat_timing.tcl")]
    return subprocess.run(command, cwd=ROOT, env=env, capture_output=True, text=True, timeout=1800)


def test_inputs_exist():
    for level in ("neuron_engine", "neuron_tile"):
        path = os.path.join(SIGNOFF, level, "layout", "final.v")
        assert os.path.isfile(path), f"no {path}; run make signoff-tile signoff-top first"


def test_missing_parasitics_fail():
    result = run("SS", "max", "SS", tile_spef=os.path.join(OUT, "missing.spef"))
    assert result.returncode != 0, result.stdout
    assert "missing" in result.stdout, result.stdout


def test_tightened_clock_fails():
    extra = os.path.join(OUT, "tight.sdc")
    os.makedirs(OUT, exist_ok=True)
    with open(extra, "w") as handle:
        handle.write("set_clock_uncertainty -setup 600 [get_clocks clk]\n")
    result = run("SS", "max", "SS", extra_sdc=extra)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "violations" in result.stdout and "wns -" in result.stdout, result.stdout
