# ============================================================================
# test_view_limits.py : slew limit written on a timing view's inputs
# ============================================================================

import os
import subprocess

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
LIB_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")

VIEW = """library (block_SS) {
  cell ("block") {
    pin("clk") {
      direction : input;
      clock : true;
    }
    bus("data_in") {
      bus_type : data_in;
      direction : input;
    pin("data_in[0]") {
      direction : input;
    }
    }
    pin("data_out") {
      direction : output;
    }
  }
}
"""


def limit(tmp_path, text, lib_dir=LIB_DIR):
    view = tmp_path / "block_SS.lib"
    view.write_text(text)
    script = tmp_path / "run.tcl"
    script.write_text(f"set lib_dir {{{lib_dir}}}\nset corner SS\n"
                      f"source {{{os.path.join(ROOT, 'flow', 'view_limits.tcl')}}}\n"
                      f"limit_input_slews {{{view}}}\n")
    result = subprocess.run(["tclsh", str(script)], capture_output=True, text=True, timeout=60)
    return result, view.read_text()


def test_every_input_gets_the_library_limit(tmp_path):
    if not os.path.isdir(LIB_DIR):
        pytest.fail(f"no cell library in {LIB_DIR}")
    result, text = limit(tmp_path, VIEW)
    assert result.returncode == 0, result.stderr
    lines = text.splitlines()
    inputs = [i for i, line in enumerate(lines) if "direction : input;" in line]
    assert len(inputs) == 3
    for i in inputs:
        assert lines[i + 1].strip() == "max_transition : 320;"
    output = [i for i, line in enumerate(lines) if "direction : output;" in line][0]
    assert "max_transition" not in lines[output + 1]


def test_a_view_without_inputs_fails(tmp_path):
    result, _ = limit(tmp_path, VIEW.replace("input", "output"))
    assert result.returncode != 0
    assert "no input pin" in result.stderr


def test_a_missing_library_fails(tmp_path):
    result, _ = limit(tmp_path, VIEW, lib_dir=str(tmp_path / "none"))
    assert result.returncode != 0
