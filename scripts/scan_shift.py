#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a stitched netlist and compare each scan_out."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "scan" / "tb_scan_shift.sv"
CLOCK_GATE_MODEL = ROOT / "tb" / "models" / "sg13g2_slgcp_1.sv"
MEMORY_MODELS = sorted((ROOT / "tb" / "models").glob("RM_*.sv"))
LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
# Inputs held high in shift mode; every other input, the TAP's reset among
# them, is held low
HELD_HIGH = {"rst_n", "core_rst_n", "link_rst_n", "test_mode", "test_scan_en"}
TIMEOUT_S = 1800


class InputError(Exception):
    pass


def read_chains(argument):
    """Chains of a stitch report, as (port, clock, flops), once for each port offset after @."""
    path, _, offsets = argument.partition("@")
    offsets = [int(o) for o in offsets.split(",")] if offsets else [0]
    chains = []
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(f"cannot read the chain report: {error}")
    for line in lines:
        match = re.match(r"chain (\d+) clock (\S+) flops (\d+) latches (\d+)$", line)
        if match:
            port, clock, flops = int(match[1]), match[2], int(match[3])
            chains += [(port + offset, clock, flops) for offset in offsets]
    if not chains:
        raise InputError(f"{path} lists no chain")
    return chains


def read_ports(netlists, top):
    """Directions and widths of the top module's ports."""
    for netlist in netlists:
        text = Path(netlist).read_text()
        match = re.search(r"^module\s+\\?" + re.escape(top) + r"\s*\((.*?)\);(.*?)^endmodule", text,
                          re.S | re.M)
        if not match:
            continue
        ports = {}
        for direction, msb, lsb, names in re.findall(
                r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\])?\s*([^;]+);", match[2], re.M):
            width = abs(int(msb) - int(lsb)) + 1 if msb else 1
            for name in names.split(","):
                ports[name.strip().lstrip("\\")] = (direction, width)
        return ports
    raise InputError(f"module {top} is in none of the netlists")


def write_wrapper(path, top, ports, chains, function=False):
    """scan_dut: the level in shift mode (or with test_scan_en low in function mode), scanned
    clocks on clk, chains on chain_in and chain_out."""
    held_high = HELD_HIGH - {"test_scan_en"} if function else HELD_HIGH
    clocks = {clock for _, clock, _ in chains}
    for name in sorted(clocks) + ["scan_in", "scan_out", "test_scan_en"]:
        if name not in ports:
            raise InputError(f"{top} has no port {name}")
    scan_width = ports["scan_in"][1]
    by_port = {port: index for index, (port, _, _) in enumerate(chains)}
    if len(by_port) != len(chains) or max(by_port) >= scan_width:
        raise InputError(f"chains on ports {sorted(by_port)} do not fit scan_in[{scan_width - 1}:0] once each")

    lines = ["module scan_dut (", "  input  logic clk,",
             f"  input  logic [{len(chains) - 1}:0] chain_in,",
             f"  output logic [{len(chains) - 1}:0] chain_out", ");", "",
             f"  logic [{scan_width - 1}:0] scan_in;", f"  logic [{scan_width - 1}:0] scan_out;", ""]
    for bit in range(scan_width):
        source = f"chain_in[{by_port[bit]}]" if bit in by_port else "1'b0"
        lines.append(f"  assign scan_in[{bit}] = {source};")
    for port, index in sorted(by_port.items(), key=lambda item: item[1]):
        lines.append(f"  assign chain_out[{index}] = scan_out[{port}];")
    lines += ["", f"  {top} u_level ("]
    connections = []
    for name, (direction, width) in ports.items():
        if name in ("scan_in", "scan_out"):
            value = name
        elif direction != "input":
            value = ""
        elif name in clocks:
            value = "clk"
        else:
            value = f"{width}'b{'1' if name in held_high else '0'}" if width == 1 else \
                    ("'1" if name in held_high else "'0")
        connections.append(f"    .{name} ({value})")
    lines += [",\n".join(connections), "  );", "", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def write_memory_stubs(path):
    """Memories as black boxes with quiet outputs: their models stop the run when shift data
    toggles their BIST_EN next to an access, and no memory output reaches a chain in shift."""
    stubs = []
    for model in MEMORY_MODELS:
        header = re.search(r"^module\s+\w+\s*\((.*?)\);", model.read_text(), re.S | re.M)
        if not header:
            raise InputError(f"no module header in {model}")
        outputs = re.findall(r"output\s+logic\s*(?:\[[^]]*\])?\s*(\w+)", header[1])
        stubs += [header[0], *[f"  assign {name} = '0;" for name in outputs], "endmodule", ""]
    Path(path).write_text("\n".join(stubs))


def write_netlist(odb, work):
    if not odb.is_file():
        raise InputError(f"no database {odb}")
    netlist = work / (odb.stem + ".v")
    script = work / "write_netlist.tcl"
    script.write_text(f"read_db {{{odb}}}\nwrite_verilog {{{netlist}}}\n")
    if run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], work / "netlist.log", work) != 0 \
            or not netlist.is_file():
        raise InputError(f"openroad cannot write the netlist of {odb}, see {work / 'netlist.log'}")
    return netlist


def run(command, log, cwd, timeout=TIMEOUT_S):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        raise InputError(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise InputError(f"{command[0]} took over {timeout} s, see {log}")
    return result.returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", default=[], help="stitched netlist, repeatable")
    parser.add_argument("--odb", help="stitched database, written out as a netlist first")
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--chains", action="append", required=True,
                        help="stitch report; REPORT@0,4 adds its chains at port offsets 0 and 4")
    parser.add_argument("--work", required=True, help="folder for the models, the build and the log")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--function", action="store_true",
                        help="hold test_scan_en low instead: every scan_out must stay 0 while the chains' "
                             "inputs carry the same streams")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    try:
        netlists = [Path(n).resolve() for n in args.netlist]
        if args.odb:
            netlists.append(write_netlist(Path(args.odb).resolve(), work))
        if not netlists:
            raise InputError("no netlist and no database given")
        for netlist in netlists:
            if not netlist.is_file():
                raise InputError(f"no netlist {netlist}")
        chains = [chain for report in args.chains for chain in read_chains(report)]
        chains.sort()
        write_wrapper(work / "scan_dut.sv", args.top, read_ports(netlists, args.top), chains, args.function)
        (work / "lengths.hex").write_text("".join(f"{flops:x}\n" for _, _, flops in chains))
        (work / "ports.hex").write_text("".join(f"{port:x}\n" for port, _, _ in chains))

        # Cell models from the kit's Liberty; the clock gate has its own model
        liberty = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / LIBERTY
        if not liberty.is_file():
            raise InputError(f"no Liberty file {liberty}")
        if run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; "
                f"write_verilog -noattr {work / 'cells.v'}"], work / "cells.log", work) != 0:
            raise InputError(f"yosys cannot write the cell models, see {work / 'cells.log'}")

        write_memory_stubs(work / "memories.sv")

        build = work / "obj"
        command = ["verilator", "--binary", "--timing", "-j", str(args.threads), "-O1",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique",
                   f"-GCHAINS={len(chains)}", "--top-module", "tb_scan_shift", "--Mdir", str(build),
                   str(BENCH), str(work / "scan_dut.sv"), str(work / "cells.v"),
                   str(CLOCK_GATE_MODEL), str(work / "memories.sv"), *map(str, netlists)]
        if run(command, work / "build.log", work) != 0:
            raise InputError(f"verilator cannot build the bench, see {work / 'build.log'}")
        status = run([str(build / "Vtb_scan_shift"), "+verilator+seed+7", "+verilator+rand+reset+2",
                      *(["+function"] if args.function else [])], work / "shift.log", work)
    except InputError as error:
        print(f"SCAN FAIL: {error}")
        return 2

    log = (work / "shift.log").read_text()
    for line in log.splitlines():
        if line.startswith("SCAN"):
            print(line)
    if status != 0 or "SCAN PASS" not in log:
        print(f"SCAN FAIL: the bench exits with {status}, see {work / 'shift.log'}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
