#!/usr/bin/env python3
"""Hold the placed dsc_slice partition and its flow settings to the floorplan and scan targets."""

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

# Targets of the partition floorplan
OUTLINE_UM = (2859.84, 642.6)
UTILIZATION_PCT = (52.0, 64.0)
KEEPOUT_PIN_EDGE_UM = 20.0
KEEPOUT_SIDE_UM = 10.0
MEMORIES = {
    "RM_IHPSG13_2P_512x32_c2_bm_bist": ("u_rate_buffer/u_macro", "west"),
    "RM_IHPSG13_1P_512x64_c2_bm_bist": ("u_line_buffer/u_macro", "east"),
}
MEMORY_ORIENTATION = "N"
WEST_PORTS = [
    "clk_core", "rst_n", "chunk_*", "sched_*", "slice_error", "bist_*",
    "test_mode", "test_scan_en", "scan_in*", "scan_out*",
]
EAST_PORTS = ["dec_*"]
SIGNAL_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_PIN_LAYER = "TopMetal1"
SUPPLY_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
ROUTING_LAYERS = ("Metal2", "Metal5")
SCAN_CHAINS = 4
SCAN_MAX_LENGTH = 2000
SCAN_ENABLE = "test_scan_en"

# Flow settings read through ORFS, as the flow resolves them
SETTINGS = [
    "DIE_AREA", "CORE_AREA", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "SC_LEF",
    "ADDITIONAL_LEFS", "SCAN_CHAINS", "SCAN_MAX_LENGTH", "POST_FLOORPLAN_TCL",
    "POST_GLOBAL_PLACE_TCL", "GPL_TIMING_DRIVEN", "MEMORY_KEEPOUT_PIN_EDGE",
    "MEMORY_KEEPOUT_SIDE",
]


class InputError(Exception):
    pass


def read_settings(config):
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    command = ["make", "-s", "--no-print-directory", "-C", flow_home,
               "DESIGN_CONFIG=" + os.path.abspath(config)]
    command += ["print-" + name for name in SETTINGS]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        raise InputError(f"ORFS cannot read {config}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition(": ")
        if name in SETTINGS:
            settings[name] = value.strip()
    missing = [name for name in SETTINGS if not settings.get(name)]
    if missing:
        raise InputError(f"{config} leaves {', '.join(missing)} unset")
    return settings


def read_lef(paths):
    """Size, class and pin directions of every macro, and site sizes, in the LEF files."""
    masters = {}
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for match in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            masters[match.group(1)] = {"size": (float(size.group(1)), float(size.group(2))),
                                       "class": "SITE", "pins": {}}
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            name, body = match.group(1), match.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
            if not size or not kind:
                raise InputError(f"{path}: macro {name} has no SIZE or CLASS")
            masters[name] = {"size": (float(size.group(1)), float(size.group(2))),
                             "class": kind.group(1), "pins": pins}
    if not masters:
        raise InputError("the LEF files hold no macro")
    return masters


def statements(section):
    """DEF statements of a section, each starting with '-' and ending with ';'."""
    for chunk in re.split(r"^\s*-\s+", section, flags=re.M)[1:]:
        yield chunk.rsplit(";", 1)[0]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        raise InputError(f"{path} has no UNITS or DIEAREA")
    scale = float(units.group(1))
    design["die"] = tuple(int(value) / scale for value in die.groups())

    def section(name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        if not found:
            raise InputError(f"{path} has no {name} section")
        return found.group(1)

    design["rows"] = []
    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+",
                           text, re.M):
        x, y, count, step = (int(value) for value in row.groups()[1:])
        design["rows"].append((row.group(1), x / scale, y / scale, (x + count * step) / scale))

    design["components"] = {}
    for statement in statements(section("COMPONENTS")):
        fields = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        design["components"][fields[0]] = {
            "master": fields[1],
            "status": place.group(1) if place else "UNPLACED",
            "origin": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
            "orient": place.group(4) if place else None,
        }

    design["pins"] = {}
    for statement in statements(section("PINS")):
        name = statement.split()[0]
        use = re.search(r"\+ USE (\w+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        layers = re.findall(r"\+ LAYER (\S+)", statement)
        design["pins"][name] = {
            "use": use.group(1) if use else "SIGNAL",
            "at": (int(place.group(1)) / scale, int(place.group(2)) / scale) if place else None,
            "layers": layers,
        }

    design["nets"] = {}
    for statement in statements(section("NETS")):
        name = statement.split()[0]
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", statement)

    design["supply_layers"] = set()
    for statement in statements(section("SPECIALNETS")):
        design["supply_layers"].update(re.findall(r"(?:ROUTED|NEW) (\S+) \d+", statement))
    return design


class Checker:
    def __init__(self, report):
        self.report = report
        self.failures = 0

    def check(self, name, passed, detail):
        self.report.append(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
        if not passed:
            self.failures += 1


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def matches(name, patterns):
    plain = name.replace("\\", "")
    return any(re.fullmatch(re.escape(p).replace(r"\*", ".*"), plain) for p in patterns)


def check_settings(checker, settings):
    die = [float(v) for v in settings["DIE_AREA"].split()]
    outline = (round(die[2] - die[0], 3), round(die[3] - die[1], 3))
    checker.check("outline setting", outline == OUTLINE_UM,
                  f"DIE_AREA gives {outline[0]} x {outline[1]} um, planned {OUTLINE_UM[0]} x {OUTLINE_UM[1]}")
    layers = (settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"])
    checker.check("routing layers setting", layers == ROUTING_LAYERS,
                  f"{layers[0]} to {layers[1]}, planned {ROUTING_LAYERS[0]} to {ROUTING_LAYERS[1]}")
    pin_edge = float(settings["MEMORY_KEEPOUT_PIN_EDGE"])
    side = float(settings["MEMORY_KEEPOUT_SIDE"])
    checker.check("keep-out setting", pin_edge >= KEEPOUT_PIN_EDGE_UM and side >= KEEPOUT_SIDE_UM,
                  f"{pin_edge} um at the pin edge and {side} um beside, planned at least "
                  f"{KEEPOUT_PIN_EDGE_UM} and {KEEPOUT_SIDE_UM}")
    chains = int(settings["SCAN_CHAINS"])
    length = int(settings["SCAN_MAX_LENGTH"])
    checker.check("scan setting", chains == SCAN_CHAINS and length <= SCAN_MAX_LENGTH,
                  f"{chains} chains of at most {length}, planned {SCAN_CHAINS} of at most {SCAN_MAX_LENGTH}")
    hooks = settings["POST_FLOORPLAN_TCL"] + " " + settings["POST_GLOBAL_PLACE_TCL"]
    checker.check("scan hooks", "scan_replace" in settings["POST_FLOORPLAN_TCL"]
                  and os.path.exists(settings["POST_FLOORPLAN_TCL"])
                  and "scan_stitch" in open(settings["POST_GLOBAL_PLACE_TCL"]).read(),
                  f"replacement and stitching in {hooks}")
    checker.check("placer timing weights", settings["GPL_TIMING_DRIVEN"] == "0",
                  f"GPL_TIMING_DRIVEN is {settings['GPL_TIMING_DRIVEN']}, off while scan is stitched after it")
    return [float(v) for v in settings["CORE_AREA"].split()], pin_edge, side


def check_layout(checker, design, masters, core, pin_edge, side, stage):
    die = design["die"]
    outline = (round(die[2] - die[0], 3), round(die[3] - die[1], 3))
    checker.check("outline", outline == OUTLINE_UM, f"die {outline[0]} x {outline[1]} um")

    # Every instance placed, and its master known
    unknown = sorted({c["master"] for c in design["components"].values() if c["master"] not in masters})
    if unknown:
        raise InputError(f"the LEF files lack {', '.join(unknown[:5])}")
    unplaced = [n for n, c in design["components"].items() if c["status"] == "UNPLACED"]
    checker.check("placed", not unplaced, f"{len(unplaced)} of {len(design['components'])} instances unplaced")

    # Utilization: every cell and macro over the core
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = macro_area = 0.0
    for component in design["components"].values():
        width, height = masters[component["master"]]["size"]
        if masters[component["master"]]["class"] == "BLOCK":
            macro_area += width * height
        else:
            cell_area += width * height
    utilization = 100.0 * (cell_area + macro_area) / core_area
    checker.check("utilization", UTILIZATION_PCT[0] <= utilization <= UTILIZATION_PCT[1],
                  f"{utilization:.1f}% ({cell_area:.0f} um2 of cells and {macro_area:.0f} um2 of memory "
                  f"over {core_area:.0f} um2), planned {UTILIZATION_PCT[0]} to {UTILIZATION_PCT[1]}%")

    # Memories: one of each, in its corner, in R0
    memories = {}
    for master, (instance, corner) in MEMORIES.items():
        found = [n for n, c in design["components"].items() if c["master"] == master]
        if len(found) != 1:
            checker.check(f"memory {master}", False, f"{len(found)} instances")
            continue
        name = found[0]
        component = design["components"][name]
        width, height = masters[master]["size"]
        x, y = component["origin"]
        box = (x, y, x + width, y + height)
        memories[name] = (box, corner)
        edge_x = box[0] if corner == "west" else box[2]
        core_x = core[0] if corner == "west" else core[2]
        at_corner = abs(edge_x - core_x) < 1e-3 and abs(box[3] - core[3]) < 1e-3
        checker.check(f"memory {name}", name.replace("\\", "") == instance
                      and component["orient"] == MEMORY_ORIENTATION and component["status"] == "FIXED"
                      and at_corner,
                      f"{master} {component['status']} {component['orient']} at "
                      f"({box[0]:.2f}, {box[1]:.2f}) to ({box[2]:.2f}, {box[3]:.2f}), planned "
                      f"{instance} fixed in {MEMORY_ORIENTATION} at the north-{corner} corner of the core")

    # Keep-outs: no row and no cell below a pin edge or beside a memory
    zones = []
    for box, _ in memories.values():
        zones.append((box[0] - side, box[1] - pin_edge, box[2] + side, box[1]))
        zones.append((box[0] - side, box[1], box[0], box[3]))
        zones.append((box[2], box[1], box[2] + side, box[3]))
    zones = [(max(z[0], core[0]), max(z[1], core[1]), min(z[2], core[2]), min(z[3], core[3]))
             for z in zones]
    zones = [z for z in zones if z[0] < z[2] and z[1] < z[3]]
    intruding_rows = 0
    for site, x0, y, x1 in design["rows"]:
        if site not in masters:
            raise InputError(f"the LEF files lack site {site}")
        height = masters[site]["size"][1]
        if any(overlaps((x0, y, x1, y + height), zone) for zone in zones):
            intruding_rows += 1
    # Global placement spreads cells by density alone, so cells are held to
    # the keep-outs only once they are legal.
    intruding_cells = []
    for name, component in design["components"].items():
        if stage == "global" or masters[component["master"]]["class"] == "BLOCK":
            continue
        width, height = masters[component["master"]]["size"]
        x, y = component["origin"]
        if any(overlaps((x, y, x + width, y + height), zone) for zone in zones):
            intruding_cells.append(name)
    cells = "cells not yet legal" if stage == "global" else f"{len(intruding_cells)} cells"
    checker.check("keep-outs", memories and intruding_rows == 0 and not intruding_cells,
                  f"{intruding_rows} rows and {cells} within {pin_edge} um of a pin edge or "
                  f"{side} um of a memory side" +
                  (f" (first {intruding_cells[0]})" if intruding_cells else ""))

    # Pins: sides, layers, and clear of the memories
    wrong_side, wrong_layer, beside_memory = [], [], []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            if set(pin["layers"]) != {SUPPLY_PIN_LAYER}:
                wrong_layer.append(name)
            continue
        if pin["at"] is None:
            wrong_side.append(name)
            continue
        x, y = pin["at"]
        side_name = "west" if abs(x - die[0]) < 1.0 else "east" if abs(x - die[2]) < 1.0 else "other"
        planned = "west" if matches(name, WEST_PORTS) else "east" if matches(name, EAST_PORTS) else "none"
        if side_name != planned:
            wrong_side.append(name)
        if not pin["layers"] or any(layer not in SIGNAL_LAYERS for layer in pin["layers"]):
            wrong_layer.append(name)
        if any(y > box[1] - pin_edge for box, corner in memories.values() if corner == side_name):
            beside_memory.append(name)
    signal_pins = sum(1 for pin in design["pins"].values() if pin["use"] not in ("POWER", "GROUND"))
    checker.check("pin sides", not wrong_side and signal_pins > 0,
                  f"{signal_pins} signal pins, {len(wrong_side)} off their planned edge"
                  + (f" ({', '.join(wrong_side[:5])})" if wrong_side else ""))
    checker.check("pins below the memories", not beside_memory,
                  f"{len(beside_memory)} pins beside a memory or its keep-out"
                  + (f" ({', '.join(beside_memory[:5])})" if beside_memory else ""))
    checker.check("pin layers", not wrong_layer,
                  f"signal pins on {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}, supply pins on "
                  f"{SUPPLY_PIN_LAYER}; {len(wrong_layer)} elsewhere"
                  + (f" ({', '.join(wrong_layer[:5])})" if wrong_layer else ""))
    stray = sorted(design["supply_layers"] - set(SUPPLY_LAYERS))
    checker.check("grid layers", not stray and SUPPLY_PIN_LAYER in design["supply_layers"],
                  f"grid on {', '.join(sorted(design['supply_layers']))}"
                  + (f"; {', '.join(stray)} is above the partition" if stray else ""))

    check_scan(checker, design, masters)


def check_scan(checker, design, masters):
    components = design["components"]

    def direction(instance, pin):
        return masters[components[instance]["master"]]["pins"].get(pin, "INOUT")

    loads, net_of = defaultdict(list), {}
    for net, terms in design["nets"].items():
        for instance, pin in terms:
            if instance != "PIN" and instance not in components:
                continue
            net_of[(instance, pin)] = net
            if instance == "PIN" or direction(instance, pin) != "OUTPUT":
                loads[net].append((instance, pin))

    def is_buffer(instance):
        pins = masters[components[instance]["master"]]["pins"]
        signal = [p for p in pins if p not in ("VDD", "VSS")]
        return sorted(signal) in (["A", "X"], ["A", "Y"])

    scan_flops = {n for n, c in components.items() if "SCD" in masters[c["master"]]["pins"]}
    plain_flops = [n for n, c in components.items()
                   if masters[c["master"]]["class"] == "CORE" and "CLK" in masters[c["master"]]["pins"]
                   and "Q" in masters[c["master"]]["pins"] and n not in scan_flops
                   and "GCLK" not in masters[c["master"]]["pins"]]
    checker.check("scan flops", scan_flops and not plain_flops,
                  f"{len(scan_flops)} scan flops, {len(plain_flops)} flops without scan"
                  + (f" ({plain_flops[0]})" if plain_flops else ""))

    def sinks(net, pin_name):
        """Instances whose pin_name the net reaches, through buffers and inverters."""
        found, pending = [], [net]
        while pending:
            current = pending.pop()
            for instance, pin in loads.get(current, []):
                if instance == "PIN":
                    found.append(("PIN", pin))
                elif pin == pin_name and instance in scan_flops:
                    found.append((instance, pin))
                elif pin == "D" and "GATE_N" in masters[components[instance]["master"]]["pins"]:
                    # Lockup latch between clock-gate branches
                    if (instance, "Q") in net_of:
                        pending.append(net_of[(instance, "Q")])
                elif is_buffer(instance) and pin == "A":
                    output = "X" if "X" in masters[components[instance]["master"]]["pins"] else "Y"
                    if (instance, output) in net_of:
                        pending.append(net_of[(instance, output)])
        return found

    def buffered(net):
        """The net and every net behind it through buffers, and the loads on them."""
        nets, found, pending = set(), [], [net]
        while pending:
            current = pending.pop()
            if current is None or current in nets:
                continue
            nets.add(current)
            for instance, pin in loads.get(current, []):
                found.append((instance, pin))
                if instance != "PIN" and is_buffer(instance) and pin == "A":
                    output = "X" if "X" in masters[components[instance]["master"]]["pins"] else "Y"
                    pending.append(net_of.get((instance, output)))
        return nets, found

    # Nets of the scan enable, past the port's buffers
    enable_nets = buffered(net_of.get(("PIN", SCAN_ENABLE)))[0]

    def output_gate(net):
        """Net after the AND with the scan enable that the chain's last flop drives, through buffers."""
        for instance, pin in buffered(net)[1]:
            if (instance != "PIN" and pin == "A" and components[instance]["master"].startswith("sg13g2_and2")
                    and net_of.get((instance, "B")) in enable_nets):
                return net_of.get((instance, "X"))
        return None

    # Chains: from scan_in[i] through SCD and Q, then the AND with the scan
    # enable, to scan_out[i]
    chains, seen, broken = [], set(), []
    for index in range(SCAN_CHAINS):
        start = f"scan_in[{index}]"
        net = net_of.get(("PIN", start))
        length, end = 0, None
        while net is not None:
            targets = sinks(net, "SCD")
            flops = [t for t in targets if t[0] != "PIN"]
            ports = [t[1] for t in targets if t[0] == "PIN"]
            if len(flops) == 1:
                flop = flops[0][0]
                if flop in seen:
                    broken.append(f"{start} loops at {flop}")
                    break
                seen.add(flop)
                length += 1
                net = net_of.get((flop, "Q"))
            else:
                gated = output_gate(net) if length and not flops else None
                outs = [t[1] for t in sinks(gated, "SCD") if t[0] == "PIN"] if gated else []
                outs = [port for port in outs if port.startswith("scan_out")]
                end = outs[0] if len(outs) == 1 else None
                if end is None:
                    ungated = [port for port in ports if port.startswith("scan_out")]
                    broken.append(f"{start} reaches {ungated[0]} without the AND on {SCAN_ENABLE}" if ungated
                                  else f"{start} forks or ends after {length} flops")
                break
        chains.append((start, end, length))
        if end is not None and end != f"scan_out[{index}]":
            broken.append(f"{start} ends on {end}")
    lengths = [length for _, _, length in chains]
    unchained = len(scan_flops - seen)
    checker.check("scan chains", not broken and unchained == 0 and len(chains) == SCAN_CHAINS
                  and max(lengths, default=0) <= SCAN_MAX_LENGTH,
                  f"{len(chains)} chains of {', '.join(str(n) for n in lengths)} flops, "
                  f"{unchained} scan flops in no chain" + (f"; {'; '.join(broken[:3])}" if broken else ""))

    enable_net = net_of.get(("PIN", SCAN_ENABLE))
    enabled = {t[0] for t in sinks(enable_net, "SCE")} if enable_net else set()
    checker.check("scan enable", scan_flops and scan_flops <= enabled,
                  f"{len(enabled & scan_flops)} of {len(scan_flops)} scan enables on {SCAN_ENABLE}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", default="build/dsc_slice/results/3_3_place_gp.def",
                        help="placed DEF of the partition (default: the CI's global placement)")
    parser.add_argument("--config", default="flow/dsc_slice/config.mk", help="the partition's ORFS config.mk")
    parser.add_argument("--stage", choices=["global", "detailed"], default="global",
                        help="placement stage of the DEF; cells are held to the keep-outs once detailed")
    parser.add_argument("--report", help="report file")
    args = parser.parse_args()

    lines = [f"Floorplan check of {args.def_file} ({args.stage} placement)"]
    checker = Checker(lines)
    try:
        settings = read_settings(args.config)
        core, pin_edge, side = check_settings(checker, settings)
        masters = read_lef([settings["SC_LEF"]] + settings["ADDITIONAL_LEFS"].split())
        design = read_def(args.def_file)
        check_layout(checker, design, masters, core, pin_edge, side, args.stage)
    except (InputError, OSError) as error:
        lines.append(f"FAIL  inputs: {error}")
        checker.failures += 1
    lines.append(f"{checker.failures} checks failed" if checker.failures else "all checks passed")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as report:
            report.write(text)
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
