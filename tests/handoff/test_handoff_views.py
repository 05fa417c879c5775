# ============================================================================
# test_handoff_views.py : integrator check on good and damaged views
# ============================================================================

import os
import re
import subprocess
import sys

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
HANDOFF = os.path.join(ROOT, os.environ.get("HANDOFF_OUT", "build/handoff"), "neuron_engine")
DESIGN = "neuron_engine"

# CI has no routed design, so no hand-off folder to check
pytestmark = pytest.mark.skipif(not os.path.isfile(os.path.join(HANDOFF, "MANIFEST.json")),
                                reason=f"no hand-off views in {HANDOFF}; run make handoff first")


def damaged_copy(folder, replace):
    """The hand-off folder as links, with the files in replace written anew."""
    os.makedirs(folder, exist_ok=True)
    for name in os.listdir(HANDOFF):
        source = os.path.join(HANDOFF, name)
        target = os.path.join(folder, name)
        if name in replace:
            with open(source) as handle:
                text = replace[name](handle.read())
            with open(target, "w") as handle:
                handle.write(text)
        else:
            os.symlink(source, target)
    return folder


def check(folder, work, corners=("SS",)):
    command = [sys.executable, os.path.join(ROOT, "flow", "handoff", "integrate.py"),
               "--handoff", folder, "--design", DESIGN, "--budgets", "signoff/neuron_engine.toml",
               "--corners", *corners, "--work", work]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=1800)


def scale_arc(pin, factor):
    """Every delay table of the output pin's clock arc, scaled."""
    def edit(text):
        start = text.index(f'pin("{pin}")')
        end = text.index("\n    }\n", start)
        block = re.sub(r'(cell_rise|cell_fall)\(template_\d+\) \{(.*?)values\("([^"]*)"\)',
                       lambda match: match.group(0).replace(
                           match.group(3), ",".join(f"{float(value) * factor:.5f}"
                                                    for value in match.group(3).split(","))),
                       text[start:end], flags=re.S)
        assert block != text[start:end], f"no delay table found for {pin}"
        return text[:start] + block + text[end:]
    return edit


def drop_lef_pin(pin):
    def edit(text):
        cut = re.sub(rf"\n  PIN {re.escape(pin)}\n.*?\n  END {re.escape(pin)}\n", "\n", text, flags=re.S)
        assert cut != text, f"no PIN {pin} in the LEF"
        return cut
    return edit


def test_views_pass(tmp_path):
    result = check(HANDOFF, str(tmp_path / "work"), corners=("SS", "FF"))
    assert result.returncode == 0, result.stdout + result.stderr
    assert f"handoff-check: {DESIGN} PASS" in result.stdout


def test_scaled_arc_fails(tmp_path):
    folder = damaged_copy(str(tmp_path / "views"), {f"{DESIGN}_SS.lib": scale_arc("spike_valid", 1.25)})
    result = check(folder, str(tmp_path / "work"))
    assert result.returncode == 1, result.stdout + result.stderr
    assert re.search(r"FAIL  SS spike_valid setup: wrapper .* difference -", result.stdout), result.stdout


def test_missing_lef_pin_fails(tmp_path):
    folder = damaged_copy(str(tmp_path / "views"), {f"{DESIGN}.lef": drop_lef_pin("spike_valid")})
    result = check(folder, str(tmp_path / "work"))
    assert result.returncode != 0, result.stdout + result.stderr
    assert "pin spike_valid: Liberty output, LEF none, netlist output" in result.stdout, result.stdout


def test_wrong_corner_fails(tmp_path):
    with open(os.path.join(HANDOFF, f"{DESIGN}_FF.lib")) as handle:
        fast = handle.read()
    folder = damaged_copy(str(tmp_path / "views"), {f"{DESIGN}_SS.lib": lambda text: fast})
    result = check(folder, str(tmp_path / "work"))
    assert result.returncode == 1, result.stdout + result.stderr
    assert re.search(r"PASS  SS pins", result.stdout) and re.search(r"FAIL  SS func: \d+ port checks", result.stdout), \
        result.stdout


def test_missing_view_cannot_run(tmp_path):
    folder = damaged_copy(str(tmp_path / "views"), {})
    os.remove(os.path.join(folder, f"{DESIGN}_SS.clocks"))
    result = check(folder, str(tmp_path / "work"))
    assert result.returncode == 2, result.stdout + result.stderr
    assert "cannot run" in result.stdout
