#!/usr/bin/env python3
# ============================================================================
# stamp.py : rerun a flow step when its inputs' content changes
# ============================================================================

import argparse
import hashlib
import os
import subprocess
import sys
import time


def digest(inputs, variables, command):
    total = hashlib.sha256()
    total.update(" ".join(command).encode())
    for name in sorted(variables):
        total.update(f"\0{name}={os.environ.get(name, '')}".encode())
    for path in inputs:
        total.update(f"\0{path}\0".encode())
        with open(path, "rb") as handle:
            total.update(hashlib.sha256(handle.read()).digest())
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--env", nargs="*", default=[])
    parser.add_argument("--log")
    if "--" not in sys.argv:
        parser.error("give the command after --")
    split = sys.argv.index("--")
    args = parser.parse_args(sys.argv[1:split])
    command = sys.argv[split + 1:]
    if not command:
        parser.error("no command given")

    # Missing inputs stop the step
    missing = [path for path in args.inputs if not os.path.isfile(path)]
    if missing:
        sys.exit(f"stamp: missing input {' '.join(missing)}")

    wanted = digest(args.inputs, args.env, command)
    have = ""
    if os.path.isfile(args.stamp):
        with open(args.stamp) as handle:
            have = handle.readline().strip()
    if have == wanted and all(os.path.exists(path) for path in args.outputs):
        print(f"stamp: {args.stamp} is up to date")
        return

    # Run the step
    os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
    if os.path.exists(args.stamp):
        os.remove(args.stamp)
    start = time.monotonic()
    log = open(args.log, "w") if args.log else None
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    for line in process.stdout:
        sys.stdout.write(line)
        if log:
            log.write(line)
    code = process.wait()
    seconds = time.monotonic() - start
    if log:
        log.write(f"stamp: {seconds:.1f} s, exit {code}\n")
        log.close()
    if code != 0:
        sys.exit(f"stamp: {' '.join(command)} failed with exit {code}")
    for path in args.outputs:
        if not os.path.exists(path):
            sys.exit(f"stamp: {path} was not written")

    with open(args.stamp, "w") as handle:
        handle.write(wanted + "\n")
        for path in args.inputs:
            handle.write(f"{path}\n")
    print(f"stamp: {args.stamp} written after {seconds:.1f} s")


if __name__ == "__main__":
    main()
