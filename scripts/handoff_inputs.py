#!/usr/bin/env python3
"""Hold hand-off copies to the files that a sign-off run read, by checksum."""

import argparse
import hashlib
import json
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", type=Path, required=True, help="the sign-off run's report.json")
    parser.add_argument("--file", action="append", required=True, metavar="INPUT=COPY",
                        help="an input as the report names it, and the copy to hold to it")
    args = parser.parse_args()

    try:
        report = json.loads(args.report.read_text())
        inputs = report["inputs"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"handoff_inputs: cannot read the inputs of {args.report}: {error}")
        return 2

    failures = 0
    for item in args.file:
        name, separator, copy = item.partition("=")
        if not separator or not name or not copy:
            print(f"handoff_inputs: '{item}' is not INPUT=COPY")
            return 2
        if name not in inputs:
            print(f"handoff_inputs: {args.report} names no input {name}")
            return 2
        try:
            actual = sha256(copy)
        except OSError as error:
            print(f"handoff_inputs: cannot read {copy}: {error}")
            return 2
        if actual == inputs[name]:
            print(f"handoff_inputs: {copy} is the {name} that the sign-off read")
        else:
            print(f"handoff_inputs: MISMATCH {copy} is not the {name} that the sign-off read "
                  f"({actual[:12]} against {inputs[name][:12]})")
            failures += 1
    verdict = report.get("verdict", "none")
    print(f"handoff_inputs: {len(args.file) - failures} of {len(args.file)} match; the run's verdict is {verdict}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
