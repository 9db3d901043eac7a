#!/usr/bin/env python3
"""Copy a gate-level netlist with the reset pins of every flop under one instance left open."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--within", default="u_lane0.", help="instance name prefix, as in the netlist")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    cut = 0

    def open_reset(cell):
        nonlocal cut
        if not cell[2].lstrip("\\").startswith(args.within):
            return cell[0]
        cut += 1
        return re.sub(r"\.RESET_B\([^)]*\)", ".RESET_B()", cell[0])

    text = re.sub(r"(sg13g2_\w*df\w*)\s+(\S+)\s+\(([^;]*)\);", open_reset, text)
    if cut == 0:
        sys.exit(f"no flop under {args.within}")
    Path(args.output).write_text(text)
    print(f"reset left open on {cut} flops under {args.within}")


if __name__ == "__main__":
    main()
