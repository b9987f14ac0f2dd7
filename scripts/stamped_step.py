#!/usr/bin/env python3

import argparse
import hashlib
import json
import os
import subprocess
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def still_valid(stamp, inputs, outputs):
    try:
        with open(stamp) as stream:
            recorded = json.load(stream)
    except (OSError, ValueError):
        return False
    if recorded.get("inputs") != inputs or sorted(recorded.get("outputs", {})) != sorted(outputs):
        return False
    return all(os.path.isfile(path) and digest(path) == sha for path, sha in recorded["outputs"].items())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stamp", required=True, help="checksums of the last run, written after it succeeds")
    parser.add_argument("--inputs", nargs="+", required=True)
    parser.add_argument("--outputs", nargs="+", required=True)
    parser.add_argument("command", nargs=argparse.REMAINDER, help="after --, run by bash with pipefail")
    args = parser.parse_args()
    command = " ".join(args.command[1:] if args.command[:1] == ["--"] else args.command)
    name = os.path.basename(args.stamp)

    missing = [path for path in args.inputs if not os.path.isfile(path)]
    if missing:
        sys.exit(f"{name}: missing input {' '.join(missing)}")
    inputs = {path: digest(path) for path in args.inputs}
    if still_valid(args.stamp, inputs, args.outputs):
        print(f"{name}: inputs and outputs unchanged, step not run")
        return

    # The stamp goes first, so that a step that fails or is stopped runs again.
    if os.path.exists(args.stamp):
        os.remove(args.stamp)
    print(f"{name}: running the step", flush=True)
    status = subprocess.run(["bash", "-o", "pipefail", "-c", command]).returncode
    if status:
        sys.exit(status)
    missing = [path for path in args.outputs if not os.path.isfile(path)]
    if missing:
        sys.exit(f"{name}: the step wrote no {' '.join(missing)}")
    with open(args.stamp, "w") as stream:
        json.dump({"inputs": inputs, "outputs": {path: digest(path) for path in args.outputs}}, stream, indent=1)
        stream.write("\n")


if __name__ == "__main__":
    main()
