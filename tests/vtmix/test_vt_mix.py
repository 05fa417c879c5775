# ============================================================================
# test_vt_mix.py : Vt-mix check on good, SLVT-heavy and unreadable databases
# ============================================================================

import os
import subprocess

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
DATABASE = os.environ.get("VTMIX_DB", os.path.join(ROOT, "build/neuron_tile/4_place.odb"))
LEVEL = os.environ.get("VTMIX_LEVEL", "tile")
SCRATCH = os.path.join(ROOT, "build/vtmix")
HEAVY = os.path.join(SCRATCH, "slvt_heavy.odb")


def openroad(*args):
    command = ["openroad", "-python", "-no_splash", "-exit", *args]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=600)


def check(database):
    return openroad("flow/check_vt_mix.py", "--level", LEVEL, database)


def verdicts(result):
    return {line.split()[1]: line.split()[0] for line in result.stdout.splitlines()
            if line.startswith(("PASS", "FAIL"))}


def test_placed_database_passes():
    assert os.path.isfile(DATABASE), f"no placed database {DATABASE}; run the flow or set VTMIX_DB"
    result = check(DATABASE)
    assert result.returncode == 0, result.stdout + result.stderr
    assert verdicts(result) == {"SLVT": "PASS", "RVT": "PASS"}, result.stdout


def test_slvt_heavy_copy_fails():
    assert os.path.isfile(DATABASE), f"no placed database {DATABASE}; run the flow or set VTMIX_DB"
    os.makedirs(SCRATCH, exist_ok=True)
    if os.path.exists(HEAVY):
        os.remove(HEAVY)
    made = openroad("tests/vtmix/make_slvt_heavy.py", DATABASE, HEAVY, "0.40")
    assert made.returncode == 0 and os.path.isfile(HEAVY), made.stdout + made.stderr

    result = check(HEAVY)
    assert result.returncode == 1, result.stdout + result.stderr
    assert verdicts(result) == {"SLVT": "FAIL", "RVT": "PASS"}, result.stdout


def test_unreadable_database_stops():
    os.makedirs(SCRATCH, exist_ok=True)
    missing = os.path.join(SCRATCH, "missing.odb")
    if os.path.exists(missing):
        os.remove(missing)
    text = os.path.join(SCRATCH, "not_a_database.odb")
    with open(text, "w") as handle:
        handle.write("not a database\n")
    cases = [missing, text]

    # Damaged file with a good header, which makes read_db abort
    if os.path.isfile(DATABASE):
        cut = os.path.join(SCRATCH, "truncated.odb")
        with open(DATABASE, "rb") as source, open(cut, "wb") as target:
            target.write(source.read(100000))
        cases.append(cut)

    for database in cases:
        result = check(database)
        assert result.returncode == 2, database + "\n" + result.stdout + result.stderr
        assert "PASS" not in result.stdout, result.stdout
