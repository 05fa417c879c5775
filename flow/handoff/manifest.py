#!/usr/bin/env python3
# ============================================================================
# manifest.py : hand-off files and their sources
# ============================================================================

import argparse
import datetime
import hashlib
import json
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--folder", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--database", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--macro-liberty", default="")
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--signoff", default="build/signoff")
args = parser.parse_args()


def sha256(path):
    total = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            total.update(block)
    return total.hexdigest()


def source(path):
    return {"path": path, "sha256": sha256(path)}


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()


# ----------------------------------------------------------------------------
# Commit and sign-off run
# ----------------------------------------------------------------------------

commit = os.environ.get("HANDOFF_COMMIT") or git("rev-parse", "HEAD")
status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                        capture_output=True, text=True, check=True).stdout
changed = [line[3:] for line in status.splitlines()]
tree = os.environ.get("HANDOFF_TREE") or ("dirty" if changed else "clean")
database = source(args.database)

# The sign-off run counts only where it judged this very database. The views
# come from the Vt ECO's database, which the ECO's own configuration
# (LEVEL.vt) signs off; that run also lists the closed database as its
# frozen start, so the level's own run is tried first.
signoff = None
for name in (args.design, args.design + ".vt"):
    report = os.path.join(args.signoff, name, "report.json")
    if not os.path.isfile(report):
        continue
    with open(report) as handle:
        judged = json.load(handle)
    found = {"report": report, "verdict": judged.get("verdict"),
             "same_database": database["sha256"] in judged.get("inputs", {}).values()}
    if signoff is None or found["same_database"]:
        signoff = found
    if found["same_database"]:
        break

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

design = re.escape(args.design)
corner = "(" + "|".join(args.corners) + ")"
view_sdc = {mode: os.path.join(args.work, f"{args.design}.{mode}.view.sdc") for mode in ("func", "shift")}

files = []
for name in sorted(os.listdir(args.folder)):
    path = os.path.join(args.folder, name)
    if name == "MANIFEST.json" or not os.path.isfile(path):
        continue
    entry = {"name": name, "sha256": sha256(path), "bytes": os.path.getsize(path)}
    if re.fullmatch(rf"{design}\.gds", name):
        entry.update(kind="layout", made_from=source(args.gds))
    elif re.fullmatch(rf"{design}\.lef", name):
        entry.update(kind="abstract", made_from="database")
    elif re.fullmatch(rf"{design}\.v", name):
        entry.update(kind="netlist", made_from="database", note="fill, decap and tap cells left out")
    elif match := re.fullmatch(rf"{design}_{corner}\.spef", name):
        entry.update(kind="parasitics", corner=match.group(1), made_from="database",
                     note="the kit has one extraction rule set, so every corner holds the same values")
    elif match := re.fullmatch(rf"{design}_(?:(shift)_)?{corner}\.(lib|clocks)", name):
        mode = match.group(1) or "func"
        entry.update(kind="liberty" if match.group(3) == "lib" else "clock arrival",
                     mode=mode, corner=match.group(2), made_from="database",
                     constraints=source(view_sdc[mode]))
        if args.macro_liberty:
            entry["macros"] = [source(file.replace("%CORNER%", match.group(2)))
                               for file in args.macro_liberty.split()]
    elif match := re.fullmatch(rf"{design}\.(func|shift)\.sdc", name):
        entry.update(kind="constraints", mode=match.group(1),
                     made_from=source(os.path.join("constraints", name)))
    elif re.fullmatch(rf"{design}\.vtmix\.txt", name):
        entry.update(kind="Vt mix", made_from="database", check="flow/check_vt_mix.py")
    elif match := re.fullmatch(rf"{design}_(func|shift)_{corner}\.(nominal\.)?slacks", name):
        entry.update(kind="port slacks", mode=match.group(1), corner=match.group(2), made_from="database",
                     derates="none" if match.group(3) else "as in the mode's constraints")
    else:
        sys.exit(f"manifest: {path} is no hand-off file")
    files.append(entry)

manifest = {
    "design": args.design,
    "made": datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%dT%H:%M:%SZ"),
    "commit": commit,
    "tree": tree,
    "changed": changed,
    "database": database,
    "signoff": signoff,
    "files": files,
}
with open(os.path.join(args.folder, "MANIFEST.json"), "w") as handle:
    json.dump(manifest, handle, indent=2)
    handle.write("\n")
print(f"manifest: {len(files)} files of {args.design} from {args.database}, commit {commit[:12]} ({tree})")
