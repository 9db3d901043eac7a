#!/usr/bin/env python3
"""Flat timing of napoli_dsc over both levels, one sta session for each mode and corner."""

import argparse
import concurrent.futures
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TCL = ROOT / "scripts" / "flat_timing.tcl"

MET, MISS, UNREADABLE = 0, 1, 2

# Short name: kit corner, the check it signs, the SRAM views' corner.
# The SRAM fast view is characterized at -55 C, the cells' at -40 C.
CORNERS = {
    "slow": ("slow_1p08V_125C", "setup", "slow_1p08V_125C"),
    "fast": ("fast_1p32V_m40C", "hold", "fast_1p32V_m55C"),
}
SRAMS = ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist")


def default_liberty(corner):
    kit_corner, _, sram_corner = CORNERS[corner]
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    files = [flow_home / "platforms/ihp-sg13g2/lib" / f"sg13g2_stdcell_{kit_corner}.lib"]
    pdk_root = os.environ.get("PDK_ROOT")
    if pdk_root:
        sram_lib = Path(pdk_root) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
        files += [sram_lib / f"{name}_{sram_corner}.lib" for name in SRAMS]
    else:
        files.append(Path("PDK_ROOT-is-not-set"))
    return files


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    signoff = ROOT / "build" / "signoff"
    parser.add_argument("--top-netlist", type=Path, default=signoff / "napoli_dsc/layout/final.v")
    parser.add_argument("--partition-netlist", type=Path, default=signoff / "dsc_slice/layout/final.v")
    parser.add_argument("--top-spef", default=str(signoff / "napoli_dsc/parasitics/{corner}.spef"),
                        help="path, {corner} is replaced by the kit corner name")
    parser.add_argument("--partition-spef", default=str(signoff / "dsc_slice/parasitics/{corner}.spef"),
                        help="path, {corner} is replaced by the kit corner name")
    # The top's constraints as its sign-off resolved them: the port budgets
    # name the register nearest the mean clock arrival over the top's own
    # registers, the partitions left out. Read from the mode's SDC in a flat
    # session, at_mean_arrival would take the mean over the partitions'
    # registers too (3.136 ns against 3.204 at the fast corner in release
    # 1.0), and so time the ports against a budget that the block never
    # had.
    parser.add_argument("--sdc", default=str(signoff / "napoli_dsc/timing/{mode}/{corner}/effective.sdc"),
                        help="path, {mode} is replaced by the mode name and {corner} by the kit corner name")
    parser.add_argument("--sdc-units", choices=("signoff", "library"), default="signoff",
                        help="signoff: ns, fF and kohm, as the sign-off writes its effective SDC; "
                             "library: the Liberty files' units, as the project's own SDCs are written")
    parser.add_argument("--modes", default="func,shift,mbist")
    parser.add_argument("--corners", default="slow,fast")
    parser.add_argument("--liberty", action="append", default=[], metavar="CORNER=FILE[,FILE...]",
                        help="Liberty of one corner in place of the kit cells and SRAMs")
    parser.add_argument("--top", default="napoli_dsc")
    parser.add_argument("--instances", default="u_slice0,u_slice1,u_slice2,u_slice3")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "flat_timing")
    parser.add_argument("--paths", type=int, default=10, help="paths in each section of a report")
    parser.add_argument("--min-annotated", type=float, default=99.0, help="percent of drivers")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds a session")
    parser.add_argument("--sta", default="sta")
    return parser.parse_args()


def read_results(path):
    results = {}
    if path.exists():
        for line in path.read_text().splitlines():
            key, _, value = line.partition(" ")
            results[key] = value
    return results


def run_session(args, mode, corner, liberty):
    kit_corner, check, _ = CORNERS[corner]
    stem = args.out / f"{mode}_{corner}"
    result_path = stem.with_suffix(".result")
    result_path.unlink(missing_ok=True)
    env = dict(os.environ)
    env.update({
        "FLAT_TOP": args.top,
        "FLAT_INSTANCES": " ".join(args.instances.split(",")),
        "FLAT_MODE": mode,
        "FLAT_CORNER": kit_corner,
        "FLAT_CHECK": check,
        "FLAT_LIBERTY": " ".join(str(path) for path in liberty),
        "FLAT_NETLISTS": f"{args.partition_netlist} {args.top_netlist}",
        "FLAT_TOP_SPEF": args.top_spef.format(corner=kit_corner),
        "FLAT_PARTITION_SPEF": args.partition_spef.format(corner=kit_corner),
        "FLAT_SDC": args.sdc.format(mode=mode, corner=kit_corner),
        "FLAT_SDC_UNITS": args.sdc_units,
        "FLAT_REPORT": str(stem.with_suffix(".rpt")),
        "FLAT_RESULT": str(result_path),
        "FLAT_MIN_ANNOTATED": str(args.min_annotated),
        "FLAT_PATHS": str(args.paths),
    })
    command = [args.sta, "-no_init", "-no_splash", "-exit", str(TCL)]
    with open(stem.with_suffix(".log"), "w") as log:
        try:
            # The SDCs are read from the project's root, as sign-off reads them
            finished = subprocess.run(command, cwd=ROOT, env=env, stdout=log, stderr=subprocess.STDOUT,
                                      timeout=args.timeout)
            code = finished.returncode
        except subprocess.TimeoutExpired:
            code = None
        except OSError as error:
            log.write(f"cannot start {args.sta}: {error}\n")
            code = None

    results = read_results(result_path)
    status = results.get("status")
    if code is None:
        results["error"] = f"no result within {args.timeout} s"
        verdict = UNREADABLE
    elif status == "met" and code == MET:
        verdict = MET
    elif status == "miss" and code == MISS:
        verdict = MISS
    else:
        # Only the script's own last line and exit code count; a Tcl error
        # or a crash leaves neither
        results.setdefault("error", f"sta ended with code {code}, see {stem.with_suffix('.log')}")
        verdict = UNREADABLE
    return mode, corner, verdict, results


def main():
    args = parse_args()
    modes = [mode for mode in args.modes.split(",") if mode]
    corners = [corner for corner in args.corners.split(",") if corner]
    unknown = [corner for corner in corners if corner not in CORNERS]
    if unknown:
        print(f"flat_timing: unknown corner {unknown[0]}, known: {', '.join(CORNERS)}")
        return UNREADABLE

    liberty = {corner: default_liberty(corner) for corner in corners}
    for item in args.liberty:
        corner, _, files = item.partition("=")
        if corner not in CORNERS or not files:
            print(f"flat_timing: --liberty {item} is not CORNER=FILE[,FILE...]")
            return UNREADABLE
        liberty[corner] = [Path(name) for name in files.split(",")]

    # Inputs
    needed = [args.top_netlist, args.partition_netlist, TCL]
    for corner in corners:
        kit_corner = CORNERS[corner][0]
        needed += liberty[corner]
        needed += [Path(args.top_spef.format(corner=kit_corner)), Path(args.partition_spef.format(corner=kit_corner))]
    needed += [Path(args.sdc.format(mode=mode, corner=CORNERS[corner][0])) for mode in modes for corner in corners]
    missing = [path for path in dict.fromkeys(needed) if not path.is_file() or path.stat().st_size == 0]
    if missing:
        for path in missing:
            print(f"flat_timing: missing or empty input {path}")
        return UNREADABLE

    # Sign-off empties its folder when it starts, so an input that changes
    # while the sessions run spoils the result.
    inputs = list(dict.fromkeys(needed))
    before = {path: (path.stat().st_size, path.stat().st_mtime_ns) for path in inputs}

    args.out.mkdir(parents=True, exist_ok=True)
    sessions = [(mode, corner) for mode in modes for corner in corners]
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, min(args.jobs, 4))) as pool:
        futures = [pool.submit(run_session, args, mode, corner, liberty[corner]) for mode, corner in sessions]
        outcomes = [future.result() for future in futures]

    # Summary table
    header = ("mode", "corner", "check", "annotated", "WNS (ns)", "TNS (ns)", "failing", "boundary (ns)", "status")
    rows = []
    errors = []
    for mode, corner, verdict, results in outcomes:
        status = {MET: "met", MISS: "MISS", UNREADABLE: "NOT RUN"}[verdict]
        annotated = results.get("annotated")
        rows.append((mode, CORNERS[corner][0], CORNERS[corner][1],
                     f"{float(annotated):.2f}%" if annotated else "-",
                     results.get("worst_slack", "-"), results.get("tns", "-"),
                     results.get("failing_endpoints", "-"), results.get("boundary_slack", "-"), status))
        if verdict == UNREADABLE:
            errors.append(f"{mode} {corner}: {results.get('error', 'no result')}")
    changed = [path for path in inputs
               if not path.is_file() or (path.stat().st_size, path.stat().st_mtime_ns) != before[path]]
    errors += [f"input changed during the run: {path}" for path in changed]
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
             for row in [header] + rows]
    lines += errors
    overall = max([verdict for _, _, verdict, _ in outcomes] + [UNREADABLE if changed else MET])
    lines.append(f"flat timing: {['met', 'slack miss', 'incomplete'][overall]} "
                 f"({len(outcomes)} sessions, reports in {args.out})")
    text = "\n".join(lines) + "\n"
    (args.out / "summary.txt").write_text(text)
    print(text, end="")
    return overall


if __name__ == "__main__":
    sys.exit(main())
