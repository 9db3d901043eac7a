#!/usr/bin/env python3
"""Write the RTL file lists of design.json and designs/dsc_slice.json from rtl/."""
import json
import pathlib

root = pathlib.Path(__file__).resolve().parent.parent


def sources(*folders):
    return [str(path.relative_to(root)) for folder in folders for path in sorted((root / "rtl" / folder).glob("*.sv"))]


def rewrite(path, update):
    design = json.loads(path.read_text())
    update(design)
    path.write_text(json.dumps(design, indent=2) + "\n")


def top(design):
    design["files"] = sources("common", "slice", "lane", "top")


def partition(design):
    # The partition is tested where it stands, by the top-level bench
    design["files"] = sources("common", "slice")
    bench = dict(json.loads((root / "design.json").read_text())["bench"])
    bench["files"] = sources("lane", "top") + bench["files"]
    bench["instance"] = "dut.u_slice0"
    design["bench"] = bench


rewrite(root / "design.json", top)
rewrite(root / "designs" / "dsc_slice.json", partition)
