# Floorplan checks of the napoli_dsc top level, run as: openroad -python -exit check_top_floorplan.py ...

import argparse
import os
import re
import sys

import odb

UTILIZATION_TARGET = 53.0
UTILIZATION_TOLERANCE = 2.0
ASPECT_TARGET = 1.6
ASPECT_TOLERANCE = 0.1
MAX_PARTITION_CHANNEL = 30.0
PARTITION_MASTER = "dsc_slice"
MEMORY_COUNT = 16
TAPS_PER_EDGE = 5

WEST_PORTS = ("clk_", "core_rst_n", "link_", "irq_", "jtag_", "test_", "scan_")
EAST_PORTS = ("pix_",)


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def read_block(path, label):
    if not path or not os.path.isfile(path):
        fail(f"cannot read the {label} database: {path or 'no file given'}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"the {label} database holds no design: {path}")
    return chip.getBlock()


def read_masters(paths):
    """Class and size of every macro in the LEF files."""
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"cannot read the LEF file: {path}")
        name = None
        try:
            lines = open(path).read().splitlines()
        except (OSError, UnicodeDecodeError) as error:
            fail(f"cannot read the LEF file: {path}: {error}")
        for line in lines:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": None}
            elif name and words[:1] == ["CLASS"]:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[:1] == ["SIZE"] and len(words) >= 4:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["END", name]:
                name = None
    return masters


def read_partition(path, masters):
    """Standard-cell area without fill and decap, memory area and count of a placed DEF."""
    if not path or not os.path.isfile(path):
        fail(f"cannot read the partition DEF: {path or 'no file given'}")
    try:
        text = open(path).read()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read the partition DEF: {path}: {error}")
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"no COMPONENTS in the partition DEF: {path}")
    cells = 0.0
    memories = 0.0
    memory_count = 0
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
    if len(components) != int(section.group(1)):
        fail(f"the partition DEF lists {len(components)} of {section.group(1)} components: {path}")
    for _, master_name in components:
        master = masters.get(master_name)
        if master is None or master["size"] is None:
            fail(f"no LEF size for {master_name} of the partition")
        width, height = master["size"]
        if master["class"].startswith("BLOCK"):
            memories += width * height
            memory_count += 1
        elif master["class"].startswith("CORE") and master["class"] != "CORE SPACER":
            cells += width * height
    return cells, memories, memory_count


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_microns(block, box):
    return [microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]


def area(block, master):
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


def cell_areas(block):
    """Standard-cell area without fill, memory area and count, and the partitions."""
    cells = 0.0
    memories = 0.0
    memory_count = 0
    partitions = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() == PARTITION_MASTER:
            partitions.append(inst)
        elif master.isBlock():
            memories += area(block, master)
            memory_count += 1
        elif master.isCore() and master.getType() != "CORE_SPACER":
            cells += area(block, master)
    return cells, memories, memory_count, partitions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="placed top-level database")
    parser.add_argument("--partition-def", required=True, help="placed partition DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the partition's cells and memories")
    args = parser.parse_args()

    top = read_block(args.top, "top-level")
    slice_cells, slice_memories, slice_memory_count = read_partition(args.partition_def, read_masters(args.lef))
    results = []

    def check(name, passed, figure):
        results.append((name, passed, figure))

    # Flat utilization
    core = box_microns(top, top.getCoreArea())
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    top_cells, top_memories, top_memory_count, partitions = cell_areas(top)
    if not partitions:
        fail(f"no {PARTITION_MASTER} instance in the top-level database")
    flat = top_cells + top_memories + len(partitions) * (slice_cells + slice_memories)
    utilization = 100.0 * flat / (core_width * core_height)
    memory_count = top_memory_count + len(partitions) * slice_memory_count
    check("memories, all levels", memory_count == MEMORY_COUNT, f"{memory_count}")
    check(f"flat utilization within {UTILIZATION_TARGET:.0f} +- {UTILIZATION_TOLERANCE:.0f} %",
          abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE,
          f"{utilization:.1f} % ({flat / 1e6:.3f} of {core_width * core_height / 1e6:.3f} mm2: "
          f"top cells {top_cells / 1e6:.3f}, {len(partitions)} x partition cells {slice_cells / 1e6:.3f}, "
          f"memories {(top_memories + len(partitions) * slice_memories) / 1e6:.3f})")

    # Outline
    aspect = core_width / core_height
    check(f"core aspect within {ASPECT_TARGET} +- {ASPECT_TOLERANCE}",
          abs(aspect - ASPECT_TARGET) <= ASPECT_TOLERANCE,
          f"{aspect:.3f} ({core_width:.2f} x {core_height:.2f} um)")

    # Partition column
    boxes = sorted((box_microns(top, inst.getBBox()) + [inst.getName()] for inst in partitions),
                   key=lambda b: b[1])
    one_column = len({round(b[0], 3) for b in boxes}) == 1
    check("partitions in one column", one_column, ", ".join(f"{b[4]} x {b[0]:.2f}" for b in boxes))
    channels = [upper[1] - lower[3] for lower, upper in zip(boxes, boxes[1:])]
    check(f"channels between partitions at most {MAX_PARTITION_CHANNEL:.0f} um",
          all(0.0 < c <= MAX_PARTITION_CHANNEL for c in channels),
          ", ".join(f"{c:.2f}" for c in channels))

    # Signal pin sides
    die = box_microns(top, top.getDieArea())
    misplaced = []
    pin_count = 0
    for bterm in top.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        if name.startswith(EAST_PORTS):
            edge = die[2]
            side = 2
        elif name.startswith(WEST_PORTS):
            edge = die[0]
            side = 0
        else:
            misplaced.append(f"{name} (no side)")
            continue
        pins = bterm.getBPins()
        if not pins:
            misplaced.append(f"{name} (not placed)")
            continue
        for pin in pins:
            pin_count += 1
            for box in pin.getBoxes():
                if abs(box_microns(top, box)[side] - edge) > 1e-3:
                    misplaced.append(name)
    check("signal pins on their sides (stream, clocks, JTAG, test west; pixels east)",
          not misplaced, f"{pin_count} pins" + (f", wrong: {' '.join(misplaced[:10])}" if misplaced else ""))

    # Pixel pins beside their lane's band
    outside_band = []
    for bterm in top.getBTerms():
        name = bterm.getName()
        if not name.startswith(EAST_PORTS) or not bterm.getBPins():
            continue
        bit = int(name[name.index("[") + 1:name.index("]")])
        lane = bit // 30 if name.startswith("pix_data") else bit
        band = [box_microns(top, top.findInst(f"u_lane{lane}.{memory}.u_macro").getBBox())
                if top.findInst(f"u_lane{lane}.{memory}.u_macro") else None
                for memory in ("u_chroma_buffer", "u_delay_buffer")]
        if None in band:
            fail(f"no memories of lane {lane} (u_lane{lane}.u_chroma_buffer.u_macro, u_delay_buffer)")
        low = min(b[1] for b in band)
        high = max(b[3] for b in band)
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                b = box_microns(top, box)
                if b[1] < low or b[3] > high:
                    outside_band.append(name)
    check("pixel pins level with their lane's band", not outside_band,
          "all inside" if not outside_band else " ".join(outside_band[:10]))

    # Supply taps
    taps = {}
    for bterm in top.getBTerms():
        if bterm.getSigType() not in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                b = box_microns(top, box)
                edge = "north" if b[1] > (die[1] + die[3]) / 2 else "south"
                key = (bterm.getName(), edge, box.getTechLayer().getName())
                taps[key] = taps.get(key, 0) + 1
    expected = {(net, edge, "TopMetal2"): TAPS_PER_EDGE
                for net in ("VDD", "VSS") for edge in ("north", "south")}
    check(f"{TAPS_PER_EDGE} supply taps a rail on TopMetal2 at each of north and south",
          taps == expected, ", ".join(f"{k[0]} {k[1]} {k[2]} {v}" for k, v in sorted(taps.items())))

    width = max(len(r[0]) for r in results)
    failed = 0
    for name, passed, figure in results:
        print(f"{'PASS' if passed else 'FAIL'}  {name:<{width}}  {figure}")
        failed += 0 if passed else 1
    print(f"{len(results) - failed} of {len(results)} floorplan checks passed")
    sys.exit(1 if failed else 0)


main()
