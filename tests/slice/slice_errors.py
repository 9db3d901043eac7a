#!/usr/bin/env python3
"""Print the slice_error count that the reference model gives for one slice's item stream."""

import argparse
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from slice_decoder import decode_items, items_from_words  # noqa: E402


def read_items(path):
    words = []
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("//"):
            continue
        value = int(line, 16)
        words.append(((value >> 33) & 3, (value >> 32) & 1, value & 0xFFFFFFFF))
    return items_from_words(words)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("items", type=pathlib.Path)
    arguments = parser.parse_args()
    print(len(decode_items(read_items(arguments.items)).errors))


if __name__ == "__main__":
    main()
