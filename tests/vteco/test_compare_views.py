# ============================================================================
# test_compare_views.py : view comparison on equal, moved and damaged views
# ============================================================================

import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
SCRIPT = os.path.join(ROOT, "flow", "compare_views.py")

# A view as write_timing_model writes one, area without its semicolon
VIEW = """library (neuron_tile_%(corner)s) {
  time_unit                      : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1.44000,  2.88000,  5.76000");
  }
  cell ("neuron_tile") {
    area : 6366.379 
    is_macro_cell : true;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 12.7191;
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("%(latency)s");
        }
      }
    }
    pin("rec_in_valid") {
      direction : input;
      capacitance : 0.6694;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("109.70053");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-19.19683");
        }
      }
    }
    pin("rec_out_valid") {
      direction : output;
      capacitance : 10.4256;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.72000,  1.44000,  2.88000");
          values("%(clock_to_output)s");
        }
      }
    }
  }
}
"""

LEF = """MACRO neuron_tile
  CLASS BLOCK ;
  SIZE 92.448 BY 118.8 ;
END neuron_tile
"""

VALUES = {"latency": "295.50140", "clock_to_output": "404.82727,411.97385,422.77109"}


def write_views(folder, changes=None):
    os.makedirs(folder, exist_ok=True)
    for corner in ("SS", "TT", "FF"):
        values = dict(VALUES, corner=corner)
        values.update((changes or {}).get(corner, {}))
        with open(os.path.join(folder, f"neuron_tile_{corner}.lib"), "w") as handle:
            handle.write(VIEW % values)
    with open(os.path.join(folder, "neuron_tile.lef"), "w") as handle:
        handle.write(LEF)
    return str(folder)


def compare(before, after, *extra):
    return subprocess.run([sys.executable, SCRIPT, before, after, *extra],
                          capture_output=True, text=True, timeout=120)


def test_equal_views_pass(tmp_path):
    before = write_views(tmp_path / "before")
    after = write_views(tmp_path / "after")
    result = compare(before, after)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS" in result.stdout
    assert "4 timing arcs" in result.stdout


def test_moved_arc_fails(tmp_path):
    before = write_views(tmp_path / "before")
    after = write_views(tmp_path / "after", {"TT": {"clock_to_output": "404.82727,412.47385,422.77109"}})
    result = compare(before, after)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "MOVED TT cell(neuron_tile)/pin(rec_out_valid)/timing(clk rising_edge)" in result.stdout
    assert "MOVED SS" not in result.stdout and "MOVED FF" not in result.stdout


def test_change_within_tolerance_passes(tmp_path):
    before = write_views(tmp_path / "before")
    after = write_views(tmp_path / "after", {"FF": {"latency": "295.50540"}})
    assert compare(before, after).returncode == 0
    assert compare(before, after, "--tolerance", "0.001").returncode == 1


def test_missing_arc_fails(tmp_path):
    before = write_views(tmp_path / "before")
    after = write_views(tmp_path / "after")
    path = os.path.join(after, "neuron_tile_SS.lib")
    with open(path) as handle:
        text = handle.read()
    cut = text.index("      timing() {\n        related_pin : \"clk\";\n        timing_type : hold_rising;")
    end = text.index("      timing() {", cut + 10)
    with open(path, "w") as handle:
        handle.write(text[:cut] + text[end:])
    result = compare(before, after)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "timing(clk hold_rising)" in result.stdout and "missing" in result.stdout


def test_moved_insertion_fails(tmp_path):
    before = write_views(tmp_path / "before")
    after = write_views(tmp_path / "after")
    for folder, mean in ((before, "166.2"), (after, "171.9")):
        with open(os.path.join(folder, "neuron_tile_SS_insertion.txt"), "w") as handle:
            handle.write(f"registers 3024\nmean {mean}\nmin 150.1\nmax 180.4\n")
    result = compare(before, after)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "MOVED SS insertion mean: 166.2 -> 171.9" in result.stdout


def test_changed_abstract_fails(tmp_path):
    before = write_views(tmp_path / "before")
    after = write_views(tmp_path / "after")
    with open(os.path.join(after, "neuron_tile.lef"), "w") as handle:
        handle.write(LEF.replace("92.448", "92.664"))
    result = compare(before, after)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "MOVED LEF line 3" in result.stdout


def test_damaged_or_missing_view_stops(tmp_path):
    before = write_views(tmp_path / "before")
    after = write_views(tmp_path / "after")
    path = os.path.join(after, "neuron_tile_FF.lib")
    with open(path) as handle:
        text = handle.read()
    with open(path, "w") as handle:
        handle.write(text[: len(text) // 2])
    result = compare(before, after)
    assert result.returncode == 2, result.stdout + result.stderr
    assert "PASS" not in result.stdout

    os.remove(path)
    result = compare(before, after)
    assert result.returncode == 2, result.stdout + result.stderr
    assert "no view" in result.stdout


def test_view_without_arcs_stops(tmp_path):
    before = write_views(tmp_path / "before")
    after = write_views(tmp_path / "after")
    for folder in (before, after):
        with open(os.path.join(folder, "neuron_tile_SS.lib"), "w") as handle:
            handle.write('library (neuron_tile_SS) {\n  cell ("neuron_tile") {\n  }\n}\n')
    result = compare(before, after)
    assert result.returncode == 2, result.stdout + result.stderr
