# ============================================================================
# test_fourstate.py : clean RTL passes, a lost reset is caught
# ============================================================================

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
RUNNER = ROOT / "tests/fourstate/run_fourstate.py"
SCRATCH = ROOT / "build/fourstate"

# Lines removed from a reset branch, so that the register starts and stays X
LOST_RESETS = {
    "top": ("rtl/axi_regs.sv", ["      waiting         <= 1'b0;\n"], "s_axi_arready"),
    "tile": ("rtl/neuron_lane.sv", ["      valid_q     <= '0;\n", "      age_q       <= '0;\n"], "rec_out_valid"),
}


def lose_reset(source, target, lines):
    text = pathlib.Path(source).read_text()
    for line in lines:
        assert text.count(line) == 1, f"{source} no longer holds {line.strip()!r} exactly once"
        text = text.replace(line, "")
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text)
    return target


def run(*arguments):
    return subprocess.run([sys.executable, str(RUNNER), *arguments], cwd=ROOT, capture_output=True, text=True,
                          timeout=300)


def test_current_rtl():
    result = run("--build", "build/fourstate/clean")
    print(result.stdout)
    assert result.returncode == 0
    assert "four-state top:" in result.stdout and "four-state tile:" in result.stdout


def check_lost_reset(level):
    listed, lines, output = LOST_RESETS[level]
    patched = lose_reset(ROOT / listed, SCRATCH / f"lost-{level}" / pathlib.Path(listed).name, lines)
    result = run("--build", f"build/fourstate/lost-{level}", "--level", level,
                 "--substitute", f"{listed}={patched}")
    print(result.stdout)
    assert result.returncode == 1
    assert any(line.split()[:1] == ["X"] and line.split()[2] == output for line in result.stdout.splitlines())
    assert f"four-state {level}:" in result.stdout and "FAIL" in result.stdout


def test_lost_reset_top():
    check_lost_reset("top")


def test_lost_reset_tile():
    check_lost_reset("tile")
