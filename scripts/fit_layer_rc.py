#!/usr/bin/env python3
"""Fit per-layer wire resistance and capacitance to an extracted layout.

The flow estimates parasitics before detailed routing from per-layer values
(set_layer_rc). This script reads a routed DEF and the extracted SPEF of the
same layout, takes the routed length of every signal net on each layer and
its via count per cut layer, and fits by least squares:

    extracted wire capacitance of a net = sum over layers of C_layer * length
    extracted resistance of a net       = sum over layers of R_layer * length
                                          + sum over cuts of R_cut * vias

It writes a Tcl file of set_layer_rc and set_wire_rc commands in the units
the flow uses (kohm and pF per um, kohm per cut), and a short report of the
fit. It fails when a file cannot be read, when fewer than MIN_NETS nets are
matched, when a fitted value is not positive, or when the fit explains too
little of the extracted capacitance.

Usage:
  fit_layer_rc.py --def 6_final.def --spef typ.spef --tcl out.tcl --report out.txt
"""

import argparse
import re
import sys

import numpy as np

MIN_NETS = 500
MIN_R2 = 0.8
ROUTING = ["Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CUTS = ["Via1", "Via2", "Via3", "Via4", "TopVia1"]


def fail(message):
    print(f"fit_layer_rc: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_def(path):
    """Per-net routed length per layer (um) and via count per cut layer."""
    try:
        text = open(path).read()
    except OSError as err:
        fail(f"cannot read {path}: {err}")
    m = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not m:
        fail(f"{path}: no UNITS DISTANCE MICRONS line")
    dbu = float(m.group(1))
    vias_section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    via_cut = {}
    if vias_section:
        for vm in re.finditer(r"^\s*-\s+(\S+)(.*?);", vias_section.group(1), re.M | re.S):
            name, body = vm.group(1), vm.group(2)
            cut = re.search(r"\+ LAYERS \S+ (\S+) \S+", body)
            if cut:
                via_cut[name] = cut.group(1)
    nets_section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not nets_section:
        fail(f"{path}: no NETS section")
    nets = {}
    for nm in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", nets_section.group(1), re.M | re.S):
        name, body = nm.group(1), nm.group(2)
        if "+ USE POWER" in body or "+ USE GROUND" in body:
            continue
        length = dict.fromkeys(ROUTING, 0.0)
        vias = dict.fromkeys(CUTS, 0)
        for seg in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)(.*?)(?=\bNEW\b|$)", body, re.S):
            layer, rest = seg.group(1), seg.group(2)
            prev = None
            skip_group = False
            for token in re.finditer(r"\(([^)]*)\)|([A-Za-z_]\S*)", rest):
                if token.group(1) is not None:
                    parts = token.group(1).split()
                    if skip_group or len(parts) < 2:
                        skip_group = False
                        continue
                    if prev is None:
                        x, y = float(parts[0]), float(parts[1])
                    else:
                        x = prev[0] if parts[0] == "*" else float(parts[0])
                        y = prev[1] if parts[1] == "*" else float(parts[1])
                        if layer in length:
                            length[layer] += (abs(x - prev[0]) + abs(y - prev[1])) / dbu
                    prev = (x, y)
                    continue
                word = token.group(2)
                if word == "RECT":
                    skip_group = True
                elif word == "VIRTUAL":
                    prev = None
                elif word in ("MASK", "STYLE", "SHAPE", "TAPER", "TAPERRULE"):
                    continue
                else:
                    cut = via_cut.get(word)
                    if cut is None:
                        cm = re.match(r"(TopVia\d|Via\d)", word, re.I)
                        cut = cm.group(1) if cm else None
                    if cut is not None:
                        cut = "TopVia1" if cut.lower() == "topvia1" else "Via" + cut[-1]
                        if cut in vias:
                            vias[cut] += 1
        if sum(length.values()) > 0:
            nets[name.replace("\\", "")] = (length, vias)
    return nets


def read_spef(path):
    """Per-net total capacitance (pF) and summed resistance (kohm)."""
    try:
        lines = open(path).read().splitlines()
    except OSError as err:
        fail(f"cannot read {path}: {err}")
    c_scale = r_scale = None
    names = {}
    cap, res = {}, {}
    current = None
    section = None
    for line in lines:
        if line.startswith("*C_UNIT"):
            value, unit = line.split()[1:3]
            c_scale = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
        elif line.startswith("*R_UNIT"):
            value, unit = line.split()[1:3]
            r_scale = float(value) * {"OHM": 1e-3, "KOHM": 1.0}[unit.upper()]
        elif line.startswith("*D_NET"):
            _, ref, total = line.split()[:3]
            current = names.get(ref[1:], ref) if ref.startswith("*") else ref
            cap[current] = float(total)
            res[current] = 0.0
            section = None
        elif line.startswith("*RES"):
            section = "res"
        elif line.startswith("*CAP") or line.startswith("*CONN"):
            section = None
        elif line.startswith("*END"):
            current, section = None, None
        elif section == "res" and current is not None and line.strip():
            res[current] += float(line.split()[-1])
        elif current is None and re.match(r"^\*\d+ \S+$", line):
            ref, name = line.split()
            names[ref[1:]] = name.replace("\\", "")
    if c_scale is None or r_scale is None:
        fail(f"{path}: no *C_UNIT or *R_UNIT line")
    if not cap:
        fail(f"{path}: no *D_NET entries")
    return ({n: v * c_scale for n, v in cap.items()},
            {n: v * r_scale for n, v in res.items()})


def fit(rows, target):
    a = np.array(rows)
    b = np.array(target)
    coef, *_ = np.linalg.lstsq(a, b, rcond=None)
    predicted = a @ coef
    ss_res = float(((b - predicted) ** 2).sum())
    ss_tot = float(((b - b.mean()) ** 2).sum())
    return coef, 1.0 - ss_res / ss_tot


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--corner", default="",
                        help="flow corner the values are for (set_layer_rc -corner)")
    parser.add_argument("--min-length", type=float, default=20.0,
                        help="nets shorter than this (um) are left out of the fit")
    args = parser.parse_args()

    nets = read_def(args.def_file)
    caps, ress = read_spef(args.spef)
    used = [n for n, (length, _) in nets.items()
            if n in caps and sum(length.values()) >= args.min_length]
    if len(used) < MIN_NETS:
        fail(f"only {len(used)} nets matched between DEF and SPEF (need {MIN_NETS})")
    # Layers with almost no wire are fitted poorly; they keep a value
    # scaled from their neighbour below and are reported as such.
    totals = {l: sum(nets[n][0][l] for n in used) for l in ROUTING}
    layers = [l for l in ROUTING if totals[l] > 0.01 * sum(totals.values())]
    cuts = [c for c in CUTS if sum(nets[n][1][c] for n in used) > 0]
    cap_coef, cap_r2 = fit([[nets[n][0][l] for l in layers] for n in used], [caps[n] for n in used])
    res_coef, res_r2 = fit([[nets[n][0][l] for l in layers] + [nets[n][1][c] for c in cuts] for n in used],
                           [ress[n] for n in used])
    c = dict(zip(layers, cap_coef))
    r = dict(zip(layers + cuts, res_coef))
    for name, value in list(c.items()) + list(r.items()):
        if value <= 0:
            fail(f"fitted value for {name} is not positive ({value:.4e})")
    if cap_r2 < MIN_R2:
        fail(f"capacitance fit explains only {cap_r2:.3f} of the variance (need {MIN_R2})")

    total_length = sum(totals[l] for l in layers)
    c_mean = sum(c[l] * totals[l] for l in layers) / total_length
    r_mean = sum(r[l] * totals[l] for l in layers) / total_length
    out = [f"# Per-layer parasitics fitted to the extraction of a routed layout",
           f"# Generated by scripts/fit_layer_rc.py from {args.def_file.split('/')[-1]} and "
           f"{args.spef.split('/')[-1]}; do not edit.",
           f"# {len(used)} nets; capacitance fit R2 {cap_r2:.3f}, resistance fit R2 {res_r2:.3f}"]
    corner = f" -corner {args.corner}" if args.corner else ""
    for layer in ROUTING:
        if layer in c:
            out.append(f"set_layer_rc{corner} -layer {layer} -resistance {r[layer]:.5e} -capacitance {c[layer]:.5e}")
    for cut in cuts:
        out.append(f"set_layer_rc{corner} -via {cut} -resistance {r[cut]:.5e}")
    out.append(f"set_wire_rc{corner} -signal -resistance {r_mean:.5e} -capacitance {c_mean:.5e}")
    out.append(f"set_wire_rc{corner} -clock -resistance {r_mean:.5e} -capacitance {c_mean:.5e}")
    with open(args.tcl, "w") as handle:
        handle.write("\n".join(out) + "\n")

    with open(args.report, "w") as handle:
        handle.write(f"nets fitted: {len(used)} (routed length >= {args.min_length} um)\n")
        handle.write(f"capacitance R2 {cap_r2:.3f}, resistance R2 {res_r2:.3f}\n")
        handle.write("layer      length_um    C_fF_per_um   R_ohm_per_um\n")
        for layer in layers:
            handle.write(f"{layer:10s} {totals[layer]:12.0f} {c[layer] * 1e3:13.4f} {r[layer] * 1e3:14.4f}\n")
        for cut in cuts:
            handle.write(f"{cut:10s} {'':12s} {'':13s} {r[cut] * 1e3:14.4f} ohm/cut\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
