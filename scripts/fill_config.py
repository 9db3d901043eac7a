#!/usr/bin/env python3
"""Writes a copy of the platform's density fill rules (FILL_CONFIG) without some layers."""

import argparse
import json
import os
import sys


def fail(message):
    sys.stderr.write(f"fill_config: error: {message}\n")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--input", required=True, help="the platform's fill.json")
    parser.add_argument("--output", required=True)
    parser.add_argument("--drop", required=True, help="comma-separated layers to leave without fill")
    args = parser.parse_args()

    if not os.path.isfile(args.input):
        fail(f"input {args.input} not found")
    try:
        with open(args.input) as handle:
            rules = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {args.input}: {error}")
    layers = rules.get("layers") if isinstance(rules, dict) else None
    if not isinstance(layers, dict) or not layers:
        fail(f"{args.input} has no layers")

    # The key and the layer's name are the same in the kit's file, but the
    # tool goes by the key, so both are matched.
    drop = [name for name in args.drop.split(",") if name]
    keys = {name: [key for key, layer in layers.items() if name in (key, layer.get("name"))] for name in drop}
    missing = [name for name, found in keys.items() if not found]
    if missing:
        fail(f"{', '.join(missing)} not in {args.input} (layers: {', '.join(layers)})")
    for found in keys.values():
        for key in found:
            layers.pop(key, None)
    if not layers:
        fail("no layer would be left to fill")

    # Rewritten only on a change, so that the flow's fill step keeps its date.
    text = json.dumps(rules, indent=4) + "\n"
    if os.path.isfile(args.output):
        with open(args.output) as handle:
            if handle.read() == text:
                print(f"fill_config: {args.output} is up to date")
                return
    try:
        with open(args.output, "w") as handle:
            handle.write(text)
    except OSError as error:
        fail(f"cannot write {args.output}: {error}")
    print(f"fill_config: wrote {args.output}, fill on {', '.join(layers)}, none on {', '.join(drop)}")


if __name__ == "__main__":
    main()
