# ============================================================================
# test_check_floorplan.py : floorplan check on a good and a bad database
# ============================================================================

import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
DATABASE = os.environ.get("FLOORPLAN_DB", os.path.join(ROOT, "build/neuron_tile/4_1_global_place.odb"))
LEVEL = os.environ.get("FLOORPLAN_LEVEL", "tile")
PORT = os.environ.get("FLOORPLAN_PORT", "rec_out_valid")
BAD = os.path.join(ROOT, "build/neuron_engine/floorplan-test", "moved_pin.odb")


def openroad(*args):
    command = ["openroad", "-python", "-no_splash", "-exit", "-threads", "4", *args]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True)


def check(database):
    return openroad("flow/check_floorplan.py", "--level", LEVEL, database)


def test_database_exists():
    assert os.path.isfile(DATABASE), f"no placed database {DATABASE}; run the flow first"


def test_pin_on_wrong_edge_fails():
    assert os.path.isfile(DATABASE), f"no placed database {DATABASE}; run the flow first"
    os.makedirs(os.path.dirname(BAD), exist_ok=True)
    moved = openroad("tests/floorplan/move_pin.py", DATABASE, BAD, PORT)
    assert moved.returncode == 0, moved.stdout + moved.stderr

    good = check(DATABASE)
    bad = check(BAD)
    good_pins = [line for line in good.stdout.splitlines() if "pin sides" in line]
    bad_pins = [line for line in bad.stdout.splitlines() if "pin sides" in line]
    assert good_pins and good_pins[0].startswith("PASS"), good.stdout
    assert bad.returncode == 1, bad.stdout + bad.stderr
    assert bad_pins and bad_pins[0].startswith("FAIL") and PORT in bad_pins[0], bad.stdout


def test_cut_scan_chain_fails():
    assert os.path.isfile(DATABASE), f"no placed database {DATABASE}; run the flow first"
    os.makedirs(os.path.dirname(BAD), exist_ok=True)
    cut = os.path.join(os.path.dirname(BAD), "cut_chain.odb")
    made = openroad("tests/floorplan/cut_chain.py", DATABASE, cut)
    assert made.returncode == 0, made.stdout + made.stderr

    good = check(DATABASE)
    bad = check(cut)
    good_chains = [line for line in good.stdout.splitlines() if "scan chains" in line]
    bad_chains = [line for line in bad.stdout.splitlines() if "scan chains" in line]
    assert good_chains and good_chains[0].startswith("PASS"), good.stdout
    assert bad.returncode == 1, bad.stdout + bad.stderr
    assert bad_chains and bad_chains[0].startswith("FAIL"), bad.stdout


if __name__ == "__main__":
    failed = 0
    for test in (test_database_exists, test_pin_on_wrong_edge_fails, test_cut_scan_chain_fails):
        try:
            test()
            print(f"PASS  {test.__name__}")
        except AssertionError as error:
            failed += 1
            print(f"FAIL  {test.__name__}: {error}")
    sys.exit(1 if failed else 0)
