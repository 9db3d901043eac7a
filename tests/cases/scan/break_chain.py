#!/usr/bin/env python3
"""Copy a stitched netlist with one scan connection broken, for the shift simulation to catch."""

import argparse
import re
import sys
from pathlib import Path


def read_chain(report, port):
    """Flop names of one chain in shift order, and the flop index after each lockup latch."""
    flops, after_latch, current = [], set(), None
    for line in Path(report).read_text().splitlines():
        words = line.split()
        if words[:1] == ["chain"]:
            current = int(words[1])
        elif current == port and words[:1] == ["flop"]:
            flops.append(words[2].replace("\\", ""))
        elif current == port and words[:1] == ["latch"]:
            after_latch.add(len(flops))
    return flops, after_latch


def find_cell(text, name):
    match = re.search(r"(\\?" + re.escape(name) + r"\s+\()(.*?)\);", text, re.S)
    if not match:
        sys.exit(f"{name} is not in the netlist")
    return match


def pin_net(cell, pin):
    return re.search(r"\." + pin + r"\(([^)]*)\)", cell[2])[1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("report")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=0, help="scan port of the chain")
    parser.add_argument("--fault", choices=["open", "skip", "latch"], default="open",
                        help="open: a flop's SCD tied low; skip: a flop bypassed; "
                             "latch: the first lockup latch bypassed")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    flops, after_latch = read_chain(args.report, args.chain)
    if len(flops) < 3:
        sys.exit(f"chain {args.chain} has fewer than three flops")

    if args.fault == "latch":
        if not after_latch:
            sys.exit(f"chain {args.chain} has no lockup latch")
        index = min(after_latch)
        cell = find_cell(text, flops[index])
        latch_q = pin_net(cell, "SCD")
        latches = [m for m in re.finditer(r"sg13g2_dllrq_\w+\s+\S+\s+\(([^;]*)\);", text)
                   if re.search(r"\.Q\(" + re.escape(latch_q) + r"\)", m[1])]
        if len(latches) != 1:
            sys.exit(f"no lockup latch drives {latch_q}")
        source = re.search(r"\.D\(([^)]*)\)", latches[0][1])[1]
    else:
        index = len(flops) // 2
        cell = find_cell(text, flops[index])
        source = "1'b0" if args.fault == "open" else pin_net(find_cell(text, flops[index - 1]), "SCD")

    body = re.sub(r"\.SCD\([^)]*\)", lambda _: f".SCD({source})", cell[2])
    Path(args.output).write_text(text[:cell.start(2)] + body + text[cell.end(2):])
    print(f"{args.fault}: SCD of {flops[index]} (flop {index + 1} of chain {args.chain}) now on {source}")


if __name__ == "__main__":
    main()
