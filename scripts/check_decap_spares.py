#!/usr/bin/env python3
"""Hold a placed or routed DEF to the decap, spare-cell and tie targets."""

import argparse
import math
import re
import sys
from collections import defaultdict

DECAP_FRACTION = 0.05
DECAP_WINDOW_UM = 100.0
SPARE_FRACTION = 0.02
SPARE_PITCH_UM = 150.0
DECAP_CELLS = ["sg13g2_decap_8", "sg13g2_decap_4"]
TIE_CELLS = ["sg13g2_tielo", "sg13g2_tiehi"]
# Flop clock pins, which the tree drives rather than a tie
CLOCK_PINS = {"CLK"}
# Spare cells are spare_<x>_<y>_<k>_<kind>. A buffer that the top's clock
# tree puts beside a far spare flop's clock pin is named after the flop
# (<flop>_clock_buffer<n>) and belongs to the tree, not to the cluster.
SPARE_NAME = re.compile(r"^spare_(\d+)_(\d+)_(\d+)_(?!\w*_clock_buffer\d*$)(\w+)$")


class InputError(Exception):
    pass


def read_lef(paths):
    """Size, class and pin directions of every macro, and the size of every site."""
    masters, sites = {}, {}
    for path in paths:
        try:
            with open(path) as lef:
                text = lef.read()
        except (OSError, UnicodeDecodeError) as error:
            raise InputError(f"cannot read the LEF file {path}: {error}")
        for match in re.finditer(r"^\s*SITE\s+(\S+)\s*$(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            name, body = match.group(1), match.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            if not size or not kind:
                raise InputError(f"{path}: macro {name} has no SIZE or CLASS")
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\b", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else "INOUT",
                                      use.group(1) if use else "SIGNAL")
            masters[name] = {"size": (float(size.group(1)), float(size.group(2))),
                             "class": " ".join(kind.group(1).split()), "pins": pins}
    if not masters:
        raise InputError("the LEF files hold no macro")
    return masters, sites


def statements(section):
    for chunk in re.split(r"^\s*-\s+", section, flags=re.M)[1:]:
        yield chunk.rsplit(";", 1)[0]


def read_def(path, masters, sites):
    try:
        with open(path) as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"cannot read the DEF file {path}: {error}")
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise InputError(f"{path} has no UNITS")
    scale = float(units.group(1))

    def section(name):
        found = re.search(rf"^\s*{name} (\d+) ;(.*?)^\s*END {name}", text, re.M | re.S)
        if not found:
            raise InputError(f"{path} has no {name} section")
        return int(found.group(1)), found.group(2)

    rows = []
    for row in re.finditer(r"^\s*ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) \d+", text, re.M):
        site = row.group(1)
        if site not in sites:
            raise InputError(f"the LEF files lack site {site}")
        x, y, count, _, step = (int(value) for value in row.groups()[1:])
        rows.append((x / scale, y / scale, (x + count * step) / scale, y / scale + sites[site][1]))
    if not rows:
        raise InputError(f"{path} has no rows")

    count, body = section("COMPONENTS")
    components = {}
    for statement in statements(body):
        fields = statement.split()
        if len(fields) < 2:
            raise InputError(f"{path}: cannot read component '{statement.strip()[:60]}'")
        name, master = fields[0].replace("\\", ""), fields[1]
        if master not in masters:
            raise InputError(f"the LEF files lack {master} (component {name})")
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if not place:
            raise InputError(f"component {name} is not placed")
        width, height = masters[master]["size"]
        x, y = int(place.group(2)) / scale, int(place.group(3)) / scale
        if place.group(4) in ("E", "W", "FE", "FW"):
            width, height = height, width
        components[name] = {"master": master, "box": (x, y, x + width, y + height)}
    if len(components) != count:
        raise InputError(f"{path} lists {len(components)} of {count} components")
    if not components:
        raise InputError(f"{path} holds no component")

    # Hard placement blockages; soft and partial ones still take cells
    blockages = []
    found = re.search(r"^\s*BLOCKAGES (\d+) ;(.*?)^\s*END BLOCKAGES", text, re.M | re.S)
    if found:
        listed = list(statements(found.group(2)))
        if len(listed) != int(found.group(1)):
            raise InputError(f"{path} lists {len(listed)} of {found.group(1)} blockages")
        for statement in listed:
            if not statement.lstrip().startswith("PLACEMENT"):
                continue
            if "POLYGON" in statement:
                raise InputError(f"{path}: polygon placement blockages are not read")
            rects = re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            if not rects:
                raise InputError(f"{path}: cannot read blockage '{statement.strip()[:60]}'")
            if "+ SOFT" in statement or "+ PARTIAL" in statement:
                continue
            for rect in rects:
                x0, y0, x1, y1 = (int(value) / scale for value in rect)
                blockages.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))

    # Connections come before the first '+' of a net, and routing after it
    _, body = section("NETS")
    nets = {}
    for statement in statements(body):
        tokens = statement.split()
        name, connections = tokens[0], []
        index = 1
        while index + 3 < len(tokens) and tokens[index] == "(" and tokens[index + 3] == ")":
            connections.append((tokens[index + 1].replace("\\", ""), tokens[index + 2]))
            index += 4
        nets[name] = connections
    return rows, components, nets, blockages


def tiles(rows, pitch):
    """Equal tiles of at most pitch um a side over the extent of the rows."""
    x0, y0 = min(r[0] for r in rows), min(r[1] for r in rows)
    x1, y1 = max(r[2] for r in rows), max(r[3] for r in rows)
    columns = max(1, math.ceil((x1 - x0) / pitch - 1e-6))
    lines = max(1, math.ceil((y1 - y0) / pitch - 1e-6))
    return x0, y0, (x1 - x0) / columns, (y1 - y0) / lines, columns, lines


def spread(grid, box, tally):
    """Add the area of box to every tile it covers, clipped."""
    gx, gy, width, height, columns, lines = grid
    first_column = max(0, int((box[0] - gx) / width))
    last_column = min(columns - 1, int((box[2] - gx) / width))
    first_line = max(0, int((box[1] - gy) / height))
    last_line = min(lines - 1, int((box[3] - gy) / height))
    for column in range(first_column, last_column + 1):
        for line in range(first_line, last_line + 1):
            dx = min(box[2], gx + (column + 1) * width) - max(box[0], gx + column * width)
            dy = min(box[3], gy + (line + 1) * height) - max(box[1], gy + line * height)
            if dx > 1e-9 and dy > 1e-9:
                tally[(column, line)] += dx * dy


def usable_rows(rows, obstacles):
    """Stretches of row outside every obstacle that overlaps the row."""
    stretches = []
    for x0, y0, x1, y1 in rows:
        spans = sorted((box[0], box[2]) for box in obstacles
                       if box[1] < y1 - 1e-6 and box[3] > y0 + 1e-6 and box[0] < x1 and box[2] > x0)
        start = x0
        for left, right in spans:
            if left > start:
                stretches.append((start, y0, left, y1))
            start = max(start, right)
        if start < x1:
            stretches.append((start, y0, x1, y1))
    return stretches


def tiles_of_rows(grid, stretches, min_width):
    """Usable row area by tile. A row belongs to the tile that holds its centre
    line, and a stretch counts where at least min_width of it lies in the tile."""
    gx, gy, width, height, columns, lines = grid
    found = defaultdict(float)
    for x0, y0, x1, y1 in stretches:
        line = min(lines - 1, max(0, int(((y0 + y1) / 2 - gy) / height)))
        first = max(0, int((x0 - gx) / width))
        last = min(columns - 1, int((x1 - gx) / width))
        for column in range(first, last + 1):
            span = min(x1, gx + (column + 1) * width) - max(x0, gx + column * width)
            if span >= min_width - 1e-6:
                found[(column, line)] += span * (y1 - y0)
    return found


def tile_text(grid, tile):
    gx, gy, width, height = grid[:4]
    column, line = tile
    return (f"({column}, {line}) at ({gx + column * width:.1f}, {gy + line * height:.1f}) to "
            f"({gx + (column + 1) * width:.1f}, {gy + (line + 1) * height:.1f}) um")


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


class Checker:
    def __init__(self):
        self.lines = []
        self.failures = 0

    def check(self, name, passed, detail):
        self.lines.append(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
        if not passed:
            self.failures += 1


def check(checker, rows, components, nets, blockages, masters, args):
    decap_cells = set(args.decap_cells)
    tie_cells = set(args.tie_cells)
    kinds = {}
    for name, component in components.items():
        master = masters[component["master"]]
        if component["master"] in decap_cells:
            kinds[name] = "decap"
        elif SPARE_NAME.match(name):
            kinds[name] = "spare"
        elif master["class"].startswith("BLOCK") or not master["class"].startswith("CORE"):
            kinds[name] = "macro"
        elif master["class"] == "CORE SPACER":
            kinds[name] = "filler"
        else:
            kinds[name] = "logic"
    logic_total = sum(area(components[n]["box"]) for n, k in kinds.items() if k == "logic")
    if logic_total <= 0.0:
        raise InputError("the design has no standard-cell logic")

    # Usable rows: outside macros and hard placement blockages, with room
    # for the narrowest decap cell
    widths = [masters[cell]["size"][0] for cell in decap_cells if cell in masters]
    if not widths:
        raise InputError(f"the LEF files lack every decap cell ({', '.join(sorted(decap_cells))})")
    min_width = min(widths)
    obstacles = blockages + [components[n]["box"] for n, k in kinds.items() if k == "macro"]
    stretches = usable_rows(rows, obstacles)
    usable = (f"usable rows are stretches at least {min_width:.2f} um wide (the narrowest decap cell) "
              f"outside macros and {len(blockages)} hard placement blockages, in the tile of their centre line")

    # Decap by window
    grid = tiles(rows, args.decap_window)
    logic, decap = defaultdict(float), defaultdict(float)
    for name, kind in kinds.items():
        if kind == "logic":
            spread(grid, components[name]["box"], logic)
        elif kind == "decap":
            spread(grid, components[name]["box"], decap)
    ratios = {tile: decap[tile] / logic[tile] for tile in logic}
    worst = min(ratios, key=ratios.get)
    short = [tile for tile, ratio in ratios.items() if ratio < args.decap_fraction]
    checker.check("decap by window", not short,
                  f"{len(short)} of {len(ratios)} windows with logic below {100 * args.decap_fraction:.1f}%; "
                  f"worst {100 * ratios[worst]:.2f}% ({decap[worst]:.1f} of {logic[worst]:.1f} um2) in window "
                  f"{tile_text(grid, worst)}, windows of {grid[2]:.1f} x {grid[3]:.1f} um")
    of_rows = tiles_of_rows(grid, stretches, min_width)
    bare = sorted((tile for tile in of_rows if decap[tile] <= 0.0), key=lambda tile: (tile[1], tile[0]))
    checker.check("decap presence", of_rows and not bare,
                  f"{len(bare)} of {len(of_rows)} windows with usable rows hold no decap"
                  + (f", first {tile_text(grid, bare[0])}" if bare else "") + f"; {usable}")
    decap_total = sum(area(components[n]["box"]) for n, k in kinds.items() if k == "decap")
    checker.check("decap in all", decap_total >= args.decap_fraction * logic_total,
                  f"{decap_total:.1f} um2 of decap, {100 * decap_total / logic_total:.2f}% of "
                  f"{logic_total:.1f} um2 of logic, at least {100 * args.decap_fraction:.1f}%")

    # Spare clusters
    clusters = defaultdict(list)
    for name, kind in kinds.items():
        if kind == "spare":
            column, line, serial, _ = SPARE_NAME.match(name).groups()
            clusters[(column, line, serial)].append(name)
    gates = [n for n, k in kinds.items() if k == "spare" and components[n]["master"] not in tie_cells]
    spare_area = sum(area(components[n]["box"]) for n in gates)
    checker.check("spare area", spare_area >= args.spare_fraction * logic_total,
                  f"{len(clusters)} clusters, {spare_area:.1f} um2 of gates and flops without ties, "
                  f"{100 * spare_area / logic_total:.2f}% of logic, at least {100 * args.spare_fraction:.1f}%")

    def holds(members, test):
        return any(test(masters[components[n]["master"]]) for n in members)

    incomplete = [key for key, members in clusters.items()
                  if not holds(members, lambda m: "SCD" in m["pins"])
                  or not holds(members, lambda m: "S" in m["pins"] and "A0" in m["pins"])
                  or sum(1 for n in members if components[n]["master"] not in tie_cells) < 5]
    checker.check("spare clusters", clusters and not incomplete,
                  f"{len(clusters) - len(incomplete)} of {len(clusters)} clusters hold a scan flop, a mux "
                  f"and at least three more gates"
                  + (f"; spare_{'_'.join(incomplete[0])} does not" if incomplete else ""))

    squares = tiles(rows, args.spare_pitch)
    row_area = tiles_of_rows(squares, stretches, min_width)
    gx, gy, width, height, columns, lines = squares
    found = {tile: 0 for tile in row_area}
    if not found:
        raise InputError("no square has usable rows")
    for members in clusters.values():
        boxes = [components[n]["box"] for n in members]
        x = sum((b[0] + b[2]) / 2 for b in boxes) / len(boxes)
        y = sum((b[1] + b[3]) / 2 for b in boxes) / len(boxes)
        tile = (min(columns - 1, int((x - gx) / width)), min(lines - 1, int((y - gy) / height)))
        if tile in found:
            found[tile] += 1
    emptiest = min(found, key=lambda tile: (found[tile], row_area[tile]))
    empty = [tile for tile, count in found.items() if count == 0]
    skipped = columns * lines - len(found)
    checker.check("spare coverage", not empty,
                  f"{len(empty)} of {len(found)} squares with usable rows hold no cluster; emptiest "
                  f"{tile_text(squares, emptiest)} with {found[emptiest]}; squares of "
                  f"{width:.1f} x {height:.1f} um, {skipped} without usable rows skipped")

    # Every input of a spare on a net driven by tie cells alone
    net_of = {}
    for net, connections in nets.items():
        for connection in connections:
            net_of[connection] = net

    def drivers(net):
        found = []
        for instance, pin in nets[net]:
            if instance == "PIN":
                found.append(("PIN", pin))
            elif instance in components:
                direction = masters[components[instance]["master"]]["pins"].get(pin, ("INOUT", ""))[0]
                if direction in ("OUTPUT", "INOUT"):
                    found.append((instance, pin))
        return found

    loose = []
    inputs = 0
    for name in gates:
        for pin, (direction, use) in masters[components[name]["master"]]["pins"].items():
            if direction != "INPUT" or use in ("POWER", "GROUND"):
                continue
            inputs += 1
            net = net_of.get((name, pin))
            sources = drivers(net) if net else []
            if pin in CLOCK_PINS:
                # A spare flop's clock is on the clock tree, never on a tie
                if not sources or any(i != "PIN" and components[i]["master"] in tie_cells for i, _ in sources):
                    loose.append(f"{name}/{pin}" + (f" on {net}" if net else " open"))
            elif not sources or any(i == "PIN" or components[i]["master"] not in tie_cells for i, _ in sources):
                loose.append(f"{name}/{pin}" + (f" on {net}" if net else " open"))
    checker.check("spare ties", inputs > 0 and not loose,
                  f"{inputs - len(loose)} of {inputs} spare inputs driven by tie cells alone, clocks by the tree"
                  + (f" ({', '.join(loose[:3])})" if loose else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", action="append", required=True,
                        help="LEF file, repeated: the technology, the cells and the macros")
    parser.add_argument("--decap-fraction", type=float, default=DECAP_FRACTION)
    parser.add_argument("--decap-window", type=float, default=DECAP_WINDOW_UM)
    parser.add_argument("--spare-fraction", type=float, default=SPARE_FRACTION)
    parser.add_argument("--spare-pitch", type=float, default=SPARE_PITCH_UM)
    parser.add_argument("--decap-cells", nargs="+", default=DECAP_CELLS)
    parser.add_argument("--tie-cells", nargs="+", default=TIE_CELLS)
    parser.add_argument("--report", help="report file")
    args = parser.parse_args()

    checker = Checker()
    checker.lines.append(f"Decap and spare check of {args.def_file}")
    try:
        masters, sites = read_lef(args.lef)
        rows, components, nets, blockages = read_def(args.def_file, masters, sites)
        check(checker, rows, components, nets, blockages, masters, args)
    except InputError as error:
        checker.check("inputs", False, str(error))
    checker.lines.append(f"{checker.failures} checks failed" if checker.failures else "all checks passed")
    text = "\n".join(checker.lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as report:
            report.write(text)
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
