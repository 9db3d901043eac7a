#!/usr/bin/env python3
"""Four-state check that no control output of napoli_dsc is unknown after reset, on gate-level netlists."""

import argparse
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "reset" / "tb_reset_x.sv"
MEMORY_MODELS = sorted((ROOT / "tb" / "models").glob("RM_*.sv"))
CELL_MODELS = ["sg13g2_stdcell.v", "sg13g2_udp.v"]
TIMEOUT_S = 1800


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True,
                        help="netlist, repeatable: the top's and the partition's")
    parser.add_argument("--work", required=True, help="folder for the build and the log")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
    sources = [BENCH, *MEMORY_MODELS, *[kit / name for name in CELL_MODELS],
               *[Path(n).resolve() for n in args.netlist]]
    missing = [str(s) for s in sources if not s.is_file()]
    if missing:
        print(f"RESET FAIL: missing {', '.join(missing)}")
        return 2

    # The kit's timing paths are not supported by Icarus and only warned about.
    steps = [("build", ["iverilog", "-g2012", "-o", str(work / "reset.vvp"), "-s", "tb_reset_x",
                        *map(str, sources)]),
             ("run", ["vvp", "-n", str(work / "reset.vvp")])]
    for name, command in steps:
        log = work / f"{name}.log"
        try:
            with open(log, "w") as handle:
                result = subprocess.run(command, cwd=work, stdout=handle, stderr=subprocess.STDOUT,
                                        timeout=TIMEOUT_S)
        except FileNotFoundError:
            print(f"RESET FAIL: {command[0]} is not installed")
            return 2
        except subprocess.TimeoutExpired:
            print(f"RESET FAIL: {name} took over {TIMEOUT_S} s, see {log}")
            return 2
        if result.returncode != 0:
            print(f"RESET FAIL: {name} exits with {result.returncode}, see {log}")
            return 2

    output = (work / "run.log").read_text()
    for line in output.splitlines():
        if line.startswith("RESET"):
            print(line)
    return 0 if "RESET PASS" in output else 1


if __name__ == "__main__":
    sys.exit(main())
