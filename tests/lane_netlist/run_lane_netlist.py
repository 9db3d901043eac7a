#!/usr/bin/env python3
"""Lane latency on the netlists of napoli_dsc and dsc_slice, measured by the top-level bench."""

import argparse
import hashlib
import os
import re
import resource
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent

PASS, MISS, NOT_RUN = 0, 1, 2

MODELS = [ROOT / "tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv",
          ROOT / "tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.sv",
          ROOT / "tb/models/sg13g2_slgcp_1.sv"]
OWN_MODELS = ["sg13g2_slgcp_1"]

# Bench tests beyond the cases of the same name: their case and plusargs
TESTS = {"throttled": ("format_420", ["+seed=3"])}


class CannotRun(Exception):
    pass


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", type=Path, default=ROOT / "build/napoli_dsc/results/6_final.v")
    parser.add_argument("--partition-netlist", type=Path, default=ROOT / "build/dsc_slice/results/6_final.v")
    parser.add_argument("--cases", default="workload,format_422,format_420,throttled")
    parser.add_argument("--latency", type=int, default=2573, help="most lane steps a pixel may take")
    parser.add_argument("--step-net", default="u_lane{lane}.step",
                        help="net of each lane's step in the top netlist, {lane} is the lane number")
    parser.add_argument("--every-clock", action="store_true",
                        help="count every clock as a step, for a stall-free case when the step net is gone")
    parser.add_argument("--partition-instance", default="u_slice{lane}")
    parser.add_argument("--liberty", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
                        / "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
    parser.add_argument("--out", type=Path, default=ROOT / "build/lane_netlist")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds a run")
    return parser.parse_args()


# Netlist probes
def escaped(name):
    """The Verilog form of a net name: plain, a bit of a declared vector, or escaped."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?", name):
        return name
    return "\\" + name + " "


def declared(text, name):
    """Whether the netlist declares name as a wire or a port, alone or as a vector."""
    base = re.sub(r"\[\d+\]$", "", name) if not name.startswith("\\") else name
    if base.startswith("\\"):
        pattern = re.escape(base.rstrip()) + r"(?=\s)"
    else:
        pattern = r"(?<![\w$\\])" + re.escape(base) + r"(?![\w$])"
    return re.search(r"^\s*(wire|input|output|inout)\s+(\[[^\]]*\]\s*)?" + pattern + r"\s*[;,]",
                     text, re.M) is not None


def instance_pin_net(text, instance, pin):
    """The net on one pin of one instance of the top netlist."""
    start = re.search(r"^\s*\w+\s+" + re.escape(instance) + r"\s*\(", text, re.M)
    if not start:
        raise CannotRun(f"instance {instance} is not in the top netlist")
    end = text.find(");", start.end())
    block = text[start.end():end]
    connection = re.search(r"\.\s*" + re.escape(pin) + r"\s*\(\s*(\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)\s*\)", block)
    if not connection:
        raise CannotRun(f"pin {pin} of {instance} has no single net in the top netlist")
    return connection.group(1)


def write_probes(args, path):
    text = args.top_netlist.read_text()
    lines = ["// Written by run_lane_netlist.py from the top netlist"]
    for lane in range(4):
        instance = args.partition_instance.format(lane=lane)
        dec_net = instance_pin_net(text, instance, "dec_valid")
        if not declared(text, dec_net):
            raise CannotRun(f"net {dec_net.strip()} on {instance}.dec_valid is not declared in the top netlist")
        lines.append(f"assign dec_valid[{lane}] = bench.dut.{dec_net};")
        if args.every_clock:
            lines.append(f"assign step[{lane}] = 1'b1;")
        else:
            step_net = escaped(args.step_net.format(lane=lane))
            if not declared(text, step_net):
                raise CannotRun(f"step net {step_net.strip()} is not in the top netlist")
            lines.append(f"assign step[{lane}] = bench.dut.{step_net};")
        lines.append(f"assign pix_valid[{lane}] = bench.pix_valid[{lane}];")
    path.write_text("\n".join(lines) + "\n")
    return lines[1:]


# Build
def build(args, probes):
    cells = args.out / "kit_cells.sv"
    generate = [sys.executable, str(HERE / "liberty_models.py"), str(args.liberty), "--out", str(cells)]
    for name in OWN_MODELS:
        generate += ["--skip", name]
    if subprocess.run(generate).returncode != 0:
        raise CannotRun("the kit cell models could not be written")

    sources = [cells] + MODELS + [args.partition_netlist, args.top_netlist, ROOT / "tb/napoli_tb.sv",
                                  HERE / "tb_lane_netlist.sv"]
    objects = args.out / "obj"
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(args.threads),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "--x-initial", "unique", "--x-assign", "unique", "--output-split", "20000",
               "--output-split-cfuncs", "1000", "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1",
               "--top-module", "tb_lane_netlist", "--Mdir", str(objects), "-I" + str(args.out)]
    command += [str(path) for path in sources]

    # Build again only when a source, the probes or the command changed
    digest = hashlib.sha256(" ".join(command).encode())
    for path in sources + [probes]:
        digest.update(path.read_bytes())
    stamp = objects / "sources.sha256"
    binary = objects / "Vtb_lane_netlist"
    if binary.exists() and stamp.exists() and stamp.read_text() == digest.hexdigest():
        print("lane_netlist: build is up to date")
        return binary

    print(f"lane_netlist: building with Verilator, log in {args.out / 'build.log'}")
    stamp.unlink(missing_ok=True)
    with open(args.out / "build.log", "w") as log:
        finished = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if finished.returncode != 0 or not binary.exists():
        tail = (args.out / "build.log").read_text().splitlines()[-15:]
        raise CannotRun("the Verilator build failed:\n" + "\n".join(tail))
    stamp.write_text(digest.hexdigest())
    return binary


# Runs
def unlimited_stack():
    resource.setrlimit(resource.RLIMIT_STACK, (resource.RLIM_INFINITY, resource.RLIM_INFINITY))


def run_case(args, binary, case):
    log_path = args.out / f"{case}.log"
    command = [str(binary), "+verilator+seed+1", f"+test={case}", f"+latency={args.latency}"]
    command += TESTS.get(case, (case, []))[1]
    with open(log_path, "w") as log:
        try:
            # The bench reads tests/cases from the project's root
            finished = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                      timeout=args.timeout, preexec_fn=unlimited_stack)
            code = finished.returncode
        except subprocess.TimeoutExpired:
            code = None
    text = log_path.read_text()
    figures = dict(re.findall(r"^FIGURE (\S+) (-?\d+)", text, re.M))
    bench = re.search(r"^BENCH (PASS|FAIL)", text, re.M)
    latency = re.search(r"^LATENCY (PASS|FAIL)", text, re.M)
    errors = re.findall(r"^(?:LATENCY error.*|error at .*)$", text, re.M)
    if code is None:
        verdict, note = NOT_RUN, f"no verdict within {args.timeout} s"
    elif not bench or not latency or code != 0:
        verdict, note = NOT_RUN, f"the run ended with code {code} and no verdict, see {log_path}"
    elif bench.group(1) == "PASS" and latency.group(1) == "PASS":
        verdict, note = PASS, ""
    else:
        verdict, note = MISS, "; ".join(errors[:3])
    return {
        "case": case,
        "verdict": verdict,
        "bench": bench.group(1) if bench else "-",
        "latency": latency.group(1) if latency else "-",
        "pixels": "/".join(figures.get(f"lane{lane}_pixels", "-") for lane in range(4)),
        "min": min((int(figures[f"lane{lane}_latency_min"]) for lane in range(4)
                    if f"lane{lane}_latency_min" in figures), default="-"),
        "max": max((int(figures[f"lane{lane}_latency_max"]) for lane in range(4)
                    if f"lane{lane}_latency_max" in figures), default="-"),
        "unequal": figures.get("lane_unequal_clocks", "-"),
        "note": note,
    }


def main():
    args = parse_args()
    args.out = args.out.resolve()
    args.out.mkdir(parents=True, exist_ok=True)
    cases = [case for case in args.cases.split(",") if case]
    try:
        for path in [args.top_netlist, args.partition_netlist, args.liberty] + MODELS:
            if not path.is_file() or path.stat().st_size == 0:
                raise CannotRun(f"missing or empty input {path}")
        for case in cases:
            folder = TESTS.get(case, (case, []))[0]
            if not (ROOT / "tests/cases" / folder / "link.hex").is_file():
                raise CannotRun(f"no case {folder} in tests/cases")
        # Work on copies, since the flow may write the netlists again meanwhile
        copies = args.out / "netlists"
        copies.mkdir(exist_ok=True)
        for name, source in (("top", args.top_netlist), ("partition", args.partition_netlist)):
            copy = copies / f"{name}.v"
            shutil.copyfile(source, copy)
            digest = hashlib.sha256(copy.read_bytes()).hexdigest()
            print(f"lane_netlist: {name} netlist {source} sha256 {digest[:16]}")
        args.top_netlist_source, args.partition_netlist_source = args.top_netlist, args.partition_netlist
        args.top_netlist, args.partition_netlist = copies / "top.v", copies / "partition.v"
        probes = args.out / "lane_probes.svh"
        for line in write_probes(args, probes):
            print(f"lane_netlist: {line}")
        binary = build(args, probes)
    except (CannotRun, OSError) as error:
        print(f"lane_netlist: cannot run: {error}")
        return NOT_RUN

    results = [run_case(args, binary, case) for case in cases]

    step_source = "every clock" if args.every_clock else f"net {args.step_net}"
    header = ("case", "pixels a lane", "min steps", "max steps", "unequal clocks", "bench", "latency", "result")
    rows = [(result["case"], result["pixels"], result["min"], result["max"], result["unequal"], result["bench"],
             result["latency"], ["pass", "MISS", "NOT RUN"][result["verdict"]]) for result in results]
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
             for row in [header] + rows]
    lines += [f"{result['case']}: {result['note']}" for result in results if result["note"]]
    overall = max(result["verdict"] for result in results)
    lines.append(f"lane netlist: {['pass', 'miss', 'not run'][overall]}, limit {args.latency} steps, "
                 f"steps from {step_source}, netlists {args.top_netlist_source} and {args.partition_netlist_source}")
    text = "\n".join(lines) + "\n"
    (args.out / "summary.txt").write_text(text)
    print(text, end="")
    return overall


if __name__ == "__main__":
    sys.exit(main())
