#!/usr/bin/env python3
"""Compares the cell models of liberty_models.py with the kit's own Verilog models in Icarus, on random inputs."""

import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

import liberty_models

KIT_VERILOG = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"


def clock_pins(cell):
    """Pins that clock or open a state element: changed apart from the data pins."""
    names = set()
    for group in cell.children("ff"):
        names |= set(re.findall(r"[A-Za-z_]\w*", group.attributes.get("clocked_on", "")))
    for group in cell.children("latch"):
        names |= set(re.findall(r"[A-Za-z_]\w*", group.attributes.get("enable", "")))
    for pin in cell.children("pin"):
        if pin.attributes.get("clock_gate_clock_pin") == "true":
            names.add(pin.name)
    return names


def bench(cells, vectors, seed):
    generator = random.Random(seed)
    lines = ["`timescale 1ns/10ps", "module check_models;", "  integer mismatches = 0;",
             f"  integer compared [{len(cells)}];", "  initial foreach (compared[i]) compared[i] = 0;"]
    for index, cell in enumerate(cells):
        pins = [pin for pin in cell.children("pin") if pin.attributes.get("direction") in ("input", "output")]
        inputs = [pin.name for pin in pins if pin.attributes["direction"] == "input"]
        outputs = [pin.name for pin in pins if pin.attributes["direction"] == "output"]
        # Active-low pins start inactive, since an edge at time zero can be missed
        for name in inputs:
            lines.append(f"  reg c{index}_{name} = 1'b{int(name.endswith(('_B', '_N')))};")
        for name in outputs:
            lines.append(f"  wire c{index}_{name}_kit, c{index}_{name}_model;")
        for suffix, module in (("kit", cell.name), ("model", "model_" + cell.name)):
            connections = [f".{name}(c{index}_{name})" for name in inputs]
            connections += [f".{name}(c{index}_{name}_{suffix})" for name in outputs]
            lines.append(f"  {module} u{index}_{suffix} ({', '.join(connections)});")

    lines.append("  initial begin")
    for index, cell in enumerate(cells):
        pins = [pin for pin in cell.children("pin") if pin.attributes.get("direction") in ("input", "output")]
        inputs = [pin.name for pin in pins if pin.attributes["direction"] == "input"]
        outputs = [pin.name for pin in pins if pin.attributes["direction"] == "output"]
        if not outputs:
            continue
        clocks = [name for name in inputs if name in clock_pins(cell)]
        data = [name for name in inputs if name not in clocks]
        # A model's state is unknown until its first clock or reset, as the kit's
        compare = " || ".join(f"(c{index}_{name}_kit !== 1'bx && c{index}_{name}_model !== 1'bx "
                              f"&& c{index}_{name}_kit !== c{index}_{name}_model)" for name in outputs)
        known = " && ".join(f"c{index}_{name}_kit !== 1'bx && c{index}_{name}_model !== 1'bx" for name in outputs)
        shown = ", ".join(f"c{index}_{name}_kit, c{index}_{name}_model" for name in outputs)
        check = (f"    #1 if ({compare}) begin mismatches = mismatches + 1; "
                 f"$display(\"MISMATCH {cell.name} at %0t: kit/model {' '.join(['%b/%b'] * len(outputs))}\", "
                 f"$time, {shown}); end\n"
                 f"    if ({known}) compared[{index}] = compared[{index}] + 1;")
        # Reset and set pins are held inactive (high) most of the time so that the state is seen to load
        for step in range(vectors):
            for name in data:
                active_low = name.endswith("_B") and name not in ("TE_B",)
                value = int(generator.random() < 0.9) if active_low else generator.randint(0, 1)
                lines.append(f"    c{index}_{name} = 1'b{value};")
            lines.append(check)
            for name in clocks:
                lines.append(f"    c{index}_{name} = 1'b{generator.randint(0, 1)};")
            lines.append(check)
    for index, cell in enumerate(cells):
        if any(pin.attributes.get("direction") == "output" for pin in cell.children("pin")):
            lines.append(f"    if (compared[{index}] < {vectors}) begin mismatches = mismatches + 1; "
                         f"$display(\"MISMATCH {cell.name}: only %0d defined comparisons\", compared[{index}]); end")
    lines.append('    $display("CHECKED %0d mismatches", mismatches);')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty", type=Path)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--vectors", type=int, default=200)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    library = liberty_models.parse(args.liberty.read_text())
    # Cells with outputs, and the kit model's name; the bus holder has no function to compare
    cells = [cell for cell in library.children("cell")
             if any(pin.attributes.get("direction") == "output" for pin in cell.children("pin"))]
    args.out.mkdir(parents=True, exist_ok=True)
    models = "\n".join(liberty_models.cell_model(cell) for cell in cells)
    models = re.sub(r"^module (\w+)", r"module model_\1", models, flags=re.M)
    (args.out / "models.v").write_text("`timescale 1ns/10ps\n" + models)
    (args.out / "check_models.v").write_text(bench(cells, args.vectors, args.seed))

    build = ["iverilog", "-g2012", "-o", str(args.out / "check_models.vvp"), str(args.out / "check_models.v"),
             str(args.out / "models.v"), str(KIT_VERILOG / "sg13g2_stdcell.v"), str(KIT_VERILOG / "sg13g2_udp.v")]
    compiled = subprocess.run(build, capture_output=True, text=True)
    errors = [line for line in compiled.stderr.splitlines() if "sorry: ifnone" not in line]
    if compiled.returncode != 0:
        print("\n".join(errors[-20:]))
        print("check_models: cannot build")
        return 2
    run = subprocess.run(["vvp", "-n", str(args.out / "check_models.vvp")], capture_output=True, text=True)
    print("\n".join(line for line in run.stdout.splitlines() if line.startswith("MISMATCH"))[:4000])
    verdict = re.search(r"CHECKED (\d+) mismatches", run.stdout)
    if not verdict:
        print(run.stdout[-2000:], run.stderr[-2000:])
        print("check_models: no verdict")
        return 2
    print(f"check_models: {len(cells)} cells, {args.vectors} vectors each, {verdict.group(1)} mismatches")
    return 0 if verdict.group(1) == "0" else 1


if __name__ == "__main__":
    sys.exit(main())
