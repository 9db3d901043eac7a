# Layer density of a finished GDS over the chip and over the kit's 800 um windows

import bisect
import os
import sys
import time

import klayout.db as db


def fail(message):
    sys.stdout.flush()
    sys.stderr.write(f"density_windows: error: {message}\n")
    sys.stderr.flush()
    sys.exit(2)


def option(name, default=None):
    value = globals().get(name)
    return default if value in (None, "") else value


def say(message):
    print(f"density_windows: {message}", flush=True)


class Limit:
    def __init__(self, value, rule):
        self.value = value
        self.rule = rule


class DensityLayer:
    def __init__(self, name, number, added, cut=(), global_limits=(None, None), window_limits=(None, None)):
        self.name = name
        self.number = number
        self.added = added
        self.cut = cut
        self.global_min, self.global_max = global_limits
        self.window_min, self.window_max = window_limits


# Layers and limits of the kit's density deck, density.drc and sg13g2_tech_default.json
# in $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
FILLER = 22
SLIT = 24
WINDOW = 800.0
STEP = 400.0
TILE = 200.0
BOUNDARIES = (("prBoundary", 189, 0), ("EdgeSeal.boundary", 39, 4))

LAYERS = [
    DensityLayer("Activ", 1, (0, FILLER, 20), (),
                 (Limit(0.35, "AFil.g"), Limit(0.55, "AFil.g1")), (Limit(0.25, "AFil.g2"), Limit(0.65, "AFil.g3"))),
    DensityLayer("GatPoly", 5, (0, FILLER), (), (Limit(0.15, "GFil.g"), None)),
]
for level, number in enumerate((8, 10, 30, 50, 67), start=1):
    LAYERS.append(DensityLayer(
        f"Metal{level}", number, (0, FILLER), (SLIT,),
        (Limit(0.35, f"M{level}.j"), Limit(0.60, f"M{level}.k")),
        (Limit(0.25, f"M{level}Fil.h"), Limit(0.75, f"M{level}Fil.k"))))
for level, number in ((1, 126), (2, 134)):
    LAYERS.append(DensityLayer(
        f"TopMetal{level}", number, (0, FILLER), (SLIT,),
        (Limit(0.25, f"TM{level}.c"), Limit(0.70, f"TM{level}.d"))))


def window_spans(low, high, size, step):
    if high - low <= size:
        return [(low, high)]
    starts = list(range(low, high - size + 1, step))
    if starts[-1] + size < high:
        starts.append(high - size)
    return [(start, start + size) for start in starts]


class CellAreas(db.TileOutputReceiver):
    def __init__(self, x_edges, y_edges):
        self.x_edges = x_edges
        self.y_edges = y_edges
        self.areas = [[0] * (len(y_edges) - 1) for _ in range(len(x_edges) - 1)]
        self.tiles = 0

    def put(self, ix, iy, tile, region, dbu, clip):
        self.tiles += 1
        for i in self.overlaps(self.x_edges, tile.left, tile.right):
            for j in self.overlaps(self.y_edges, tile.bottom, tile.top):
                cell = db.Box(self.x_edges[i], self.y_edges[j], self.x_edges[i + 1], self.y_edges[j + 1])
                self.areas[i][j] += region.area(cell & tile)

    @staticmethod
    def overlaps(edges, low, high):
        first = max(bisect.bisect_right(edges, low) - 1, 0)
        last = min(bisect.bisect_left(edges, high), len(edges) - 1)
        return range(first, last)


def percent(value):
    return f"{100.0 * value:.2f}"


def limit_text(limit):
    return "-" if limit is None else percent(limit.value)


def point(x, y):
    return f"({x * dbu:.2f}, {y * dbu:.2f})"


started = time.time()

# Options
input_path = option("input")
top_name = option("top")
output_path = option("output")

# A report left over from an earlier run must not stand in for this one
if output_path:
    if not os.path.isdir(os.path.dirname(os.path.abspath(output_path))):
        fail(f"folder of output {output_path} not found")
    if os.path.exists(output_path):
        os.remove(output_path)

if not input_path:
    fail("give -rd input=FILE.gds")
if not top_name:
    fail("give -rd top=CELL")
if not os.path.isfile(input_path):
    fail(f"input {input_path} not found")
try:
    threads = int(option("threads", "4"))
except ValueError:
    fail(f"threads must be a whole number, not {option('threads')}")
if threads < 1:
    fail("threads must be at least 1")

layout = db.Layout()
try:
    layout.read(input_path)
except Exception as error:
    fail(f"cannot read {input_path}: {error}")
dbu = layout.dbu

top = layout.cell(top_name)
if top is None:
    fail(f"top cell {top_name} not found in {input_path}")
chip = top.bbox()
if chip.empty() or chip.area() == 0:
    fail(f"top cell {top_name} has zero area")
say(f"read {input_path} in {time.time() - started:.1f} s")

# The kit's deck takes its chip from a boundary layer when there is one
notes = []
for name, number, datatype in BOUNDARIES:
    index = layout.find_layer(number, datatype)
    if index is None or top.bbox(index).empty() or top.bbox(index) == chip:
        continue
    box = top.bbox(index)
    notes.append(f"density_windows: warning: {name} ({number}/{datatype}) spans {point(box.left, box.bottom)} "
                 f"to {point(box.right, box.top)} um, the kit's deck would measure over it")

# Datatypes present under the top
inputs = {}
absent = []
for layer in LAYERS:
    found = {}
    for datatype in layer.added + layer.cut:
        index = layout.find_layer(layer.number, datatype)
        if index is not None and not top.bbox(index).empty():
            found[datatype] = index
    if not any(datatype in found for datatype in layer.added):
        names = ", ".join(f"{layer.number}/{datatype}" for datatype in layer.added)
        absent.append(f"{layer.name} ({names})")
    inputs[layer.name] = found
if absent:
    fail(f"no shapes under {top_name} on {'; '.join(absent)}")

# Windows and the cells between their edges
size = round(WINDOW / dbu)
step = round(STEP / dbu)
x_spans = window_spans(chip.left, chip.right, size, step)
y_spans = window_spans(chip.bottom, chip.top, size, step)
x_edges = sorted({edge for span in x_spans for edge in span})
y_edges = sorted({edge for span in y_spans for edge in span})

# Tiled area per cell, one pass for all layers. Each tile is merged flat, so
# overlapping shapes of different cells count once. The kit's deck works in
# deep mode, which can count such overlaps twice and reads a little higher
# (Activ of dsc_slice 36.42 % there against 36.41 % here).
processor = db.TilingProcessor()
processor.threads = threads
processor.dbu = dbu
tile = round(TILE / dbu)
tile_columns = -(-chip.width() // tile)
tile_rows = -(-chip.height() // tile)
processor.tile_size(tile * dbu, tile * dbu)
processor.tile_origin(chip.left * dbu, chip.bottom * dbu)
processor.tiles(tile_columns, tile_rows)
receivers = {}
for number, layer in enumerate(LAYERS):
    found = inputs[layer.name]
    for datatype, index in found.items():
        processor.input(f"in{number}_{datatype}", layout, top.cell_index(), index)
    added = " + ".join(f"in{number}_{datatype}" for datatype in layer.added if datatype in found)
    expression = f"(({added}) & _tile)"
    for datatype in layer.cut:
        if datatype in found:
            expression = f"({expression} - in{number}_{datatype})"
    receivers[layer.name] = CellAreas(x_edges, y_edges)
    processor.output(f"out{number}", receivers[layer.name])
    processor.queue(f"_output(out{number}, {expression}.merged)")
try:
    processor.execute("density windows")
except Exception as error:
    fail(f"tiled area run failed: {error}")
for layer in LAYERS:
    if receivers[layer.name].tiles != tile_columns * tile_rows:
        fail(f"{layer.name}: {receivers[layer.name].tiles} of {tile_columns * tile_rows} tiles measured")


def span_cells(edges, span):
    return range(edges.index(span[0]), edges.index(span[1]))


# Densities and verdicts
chip_area = chip.area()
rows = []
failed = []
for layer in LAYERS:
    areas = receivers[layer.name].areas
    density = sum(map(sum, areas)) / chip_area
    lowest = highest = None
    for x_span in x_spans:
        for y_span in y_spans:
            covered = sum(areas[i][j] for i in span_cells(x_edges, x_span) for j in span_cells(y_edges, y_span))
            window = covered / ((x_span[1] - x_span[0]) * (y_span[1] - y_span[0]))
            if lowest is None or window < lowest[0]:
                lowest = (window, point(x_span[0], y_span[0]))
            if highest is None or window > highest[0]:
                highest = (window, point(x_span[0], y_span[0]))

    # A window exactly on its limit fails, as in the kit's deck, whose
    # with_density takes both ends of its range. The global density may
    # equal its limit.
    broken = []
    if layer.global_min and density < layer.global_min.value:
        broken.append(layer.global_min.rule)
    if layer.global_max and density > layer.global_max.value:
        broken.append(layer.global_max.rule)
    if layer.window_min and lowest[0] <= layer.window_min.value:
        broken.append(layer.window_min.rule)
    if layer.window_max and highest[0] >= layer.window_max.value:
        broken.append(layer.window_max.rule)
    if not any((layer.global_min, layer.global_max, layer.window_min, layer.window_max)):
        verdict = "-"
    elif broken:
        verdict = "FAIL " + ",".join(broken)
        failed.append(layer.name)
    else:
        verdict = "PASS"
    rows.append((layer.name, percent(density), limit_text(layer.global_min), limit_text(layer.global_max),
                 percent(lowest[0]), lowest[1], percent(highest[0]), highest[1],
                 limit_text(layer.window_min), limit_text(layer.window_max), verdict))

# Report
window_count = len(x_spans) * len(y_spans)
lines = [
    f"density_windows: {top_name} in {input_path}",
    f"density_windows: chip {point(chip.left, chip.bottom)} to {point(chip.right, chip.top)} um "
    f"(top cell bounding box), {chip_area * dbu * dbu:.2f} um2",
    f"density_windows: {window_count} windows ({len(x_spans)} x {len(y_spans)}) of {WINDOW:g} um "
    f"stepped by {STEP:g} um, each given by its lower left corner",
    f"density_windows: limits gmin and gmax apply to the global density, wmin and wmax to every window, "
    f"'-' where the kit gives none",
    f"density_windows: {time.time() - started:.1f} s on {threads} threads, {tile_columns * tile_rows} tiles",
] + notes + [""]
header = ("layer", "global%", "gmin%", "gmax%", "window_min%", "at", "window_max%", "at", "wmin%", "wmax%", "verdict")
widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
for row in [header] + rows:
    cells = [row[0].ljust(widths[0])] + [text.rjust(width) for text, width in zip(row[1:-1], widths[1:-1])]
    lines.append("  ".join(cells + [row[-1]]))
lines.append("")
if failed:
    lines.append(f"density_windows: FAIL {len(failed)} layers")
else:
    lines.append("density_windows: PASS")

print("\n".join(lines), flush=True)
if output_path:
    with open(output_path, "w") as report:
        report.write("\n".join(lines) + "\n")
sys.exit(1 if failed else 0)
