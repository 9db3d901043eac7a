# Manufacturing grid check of a merged GDS, with the kit's memories as black boxes.
# Usage: klayout -b -r scripts/check_offgrid.py -rd input=IN.gds -rd top=CELL
#        [-rd blackbox=CELL,...] [-rd grid=0.005] [-rd layers=8/2,8/0,...] [-rd texts=check|report]
#        [-rd examples=5]

import os
import sys
import time

import klayout.db as db


def fail(message):
    sys.stdout.flush()
    sys.stderr.write(f"check_offgrid: error: {message}\n")
    sys.stderr.flush()
    sys.exit(1)


def option(name, default=None):
    value = globals().get(name)
    return default if value in (None, "") else value


def say(message):
    print(f"check_offgrid: {message}", flush=True)


def um(value, dbu):
    return f"{value * dbu:.4f}"


def where(point, dbu):
    return f"({um(point.x, dbu)}, {um(point.y, dbu)})"


started = time.time()

# Options
input_path = option("input")
top_name = option("top")
if not input_path:
    fail("give -rd input=FILE.gds")
if not top_name:
    fail("give -rd top=CELL")
if not os.path.isfile(input_path):
    fail(f"input {input_path} not found")
try:
    grid_um = float(option("grid", "0.005"))
    examples = int(option("examples", "5"))
except ValueError:
    fail("grid must be a number in um and examples a whole number")
if grid_um <= 0 or examples < 0:
    fail("grid must be positive and examples not negative")
# Texts go on no mask and the kit's deck does not check them, but a label off
# the grid fails by default all the same. texts=report lists them only.
texts_mode = option("texts", "check")
if texts_mode not in ("check", "report"):
    fail(f"texts must be check or report, not {texts_mode}")
blackbox_names = [name for name in option("blackbox", "").split(",") if name]

layout = db.Layout()
try:
    layout.read(input_path)
except Exception as error:
    fail(f"cannot read {input_path}: {error}")
dbu = layout.dbu

grid = round(grid_um / dbu)
if grid < 1 or abs(grid * dbu - grid_um) > 1e-9:
    fail(f"grid {grid_um} um is not a whole multiple of the database unit {dbu} um")

top = layout.cell(top_name)
if top is None:
    fail(f"top cell {top_name} not found in {input_path}")
under_top = set(top.called_cells()) | {top.cell_index()}

# Black boxes must name cells placed under the top, so that a misspelt name
# fails instead of quietly checking the memory as well.
blackboxes = set()
for name in blackbox_names:
    cell = layout.cell(name)
    if cell is None:
        fail(f"black box {name} not found in {input_path}")
    if cell.cell_index() == top.cell_index():
        fail(f"black box {name} is the top cell")
    if cell.cell_index() not in under_top:
        fail(f"black box {name} is not placed under {top_name}")
    blackboxes.add(cell.cell_index())

# Layers
layer_names = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    layer_names[index] = f"{info.layer}/{info.datatype}"
if option("layers"):
    selected = []
    for text in option("layers").split(","):
        parts = text.split("/")
        if len(parts) != 2 or not all(part.strip().isdigit() for part in parts):
            fail(f"layer {text} must read LAYER/DATATYPE")
        index = layout.find_layer(int(parts[0]), int(parts[1]))
        if index is None:
            fail(f"layer {text} is not in {input_path}")
        selected.append(index)
else:
    selected = list(layout.layer_indexes())

say(f"{top_name} in {input_path}, grid {grid_um:g} um, {len(selected)} layers, "
    f"black boxes {', '.join(blackbox_names) or 'none'}, texts {texts_mode}")


def off(point):
    return point.x % grid != 0 or point.y % grid != 0


def placement_key(trans):
    # Placements that differ by whole grid steps put the same shapes on or
    # off the grid, so each cell is checked once for each such class.
    if trans.is_ortho() and not trans.is_mag():
        return (trans.rot(), trans.disp.x % grid, trans.disp.y % grid)
    return ("complex", str(trans))


# Placements of every cell in the top's coordinates, top down. Each cell
# keeps, for each class, the number of flat placements and one example.
placements = {top.cell_index(): {placement_key(db.ICplxTrans()): [1, db.ICplxTrans()]}}
blackbox_count = {index: 0 for index in blackboxes}
origin_count = 0
origin_cells = {}
origin_examples = []
instance_count = 0

for index in layout.each_cell_top_down():
    if index not in placements or index in blackboxes:
        continue
    parent = layout.cell(index)
    plain = all(example.is_ortho() and not example.is_mag() for _, example in placements[index].values())
    for instance in parent.each_inst():
        child = instance.cell_index
        array = instance.cell_inst
        if plain and array.is_regular_array() and all(
                vector.x % grid == 0 and vector.y % grid == 0 for vector in (array.a, array.b)):
            elements = [(array.cplx_trans, array.na * array.nb)]
        else:
            elements = [(trans, 1) for trans in array.each_cplx_trans()]
        for count, example in placements[index].values():
            for trans, repeat in elements:
                placed = example * trans
                flat = count * repeat
                instance_count += flat
                if child in blackboxes:
                    blackbox_count[child] += flat
                if off(db.Point(placed.disp)):
                    origin_count += flat
                    label = f"{layout.cell_name(child)} in {parent.name}"
                    origin_cells[label] = origin_cells.get(label, 0) + flat
                    if len(origin_examples) < examples:
                        origin_examples.append(f"{label} at {where(db.Point(placed.disp), dbu)}")
                if child in blackboxes:
                    continue
                child_key = placement_key(placed)
                entry = placements.setdefault(child, {}).get(child_key)
                if entry is None:
                    placements[child][child_key] = [flat, placed]
                else:
                    entry[0] += flat

say(f"{len(placements)} cells checked, {instance_count} instances placed, "
    f"placement classes {sum(len(classes) for classes in placements.values())}")
for index in sorted(blackboxes, key=layout.cell_name):
    say(f"black box {layout.cell_name(index)}: {blackbox_count[index]} instances, contents not checked")


def shape_points(shape):
    if shape.is_text():
        return [db.Point(shape.text_trans.disp)]
    if shape.is_box() or shape.is_polygon() or shape.is_simple_polygon() or shape.is_path():
        polygon = shape.polygon
        points = list(polygon.each_point_hull())
        for hole in range(polygon.holes()):
            points.extend(polygon.each_point_hole(hole))
        return points
    if shape.is_edge():
        return [shape.edge.p1, shape.edge.p2]
    if shape.is_point():
        return [shape.point]
    if shape.is_edge_pair():
        pair = shape.edge_pair
        return [pair.first.p1, pair.first.p2, pair.second.p1, pair.second.p2]
    return []


# Shapes of each cell in each placement class. The region's grid check
# clears most cells quickly. Texts, and every shape of a cell with findings,
# are walked one by one for the counts and the locations.
shape_count = {}
text_count = {}
shape_cells = {}
shape_examples = {}

for index, classes in placements.items():
    cell = layout.cell(index)
    for layer in selected:
        shapes = cell.shapes(layer)
        if shapes.is_empty():
            continue
        region = db.Region(shapes)
        region.merged_semantics = False
        texts = db.Texts(shapes).count()
        others = shapes.size() - region.count() - texts
        for count, example in classes.values():
            kinds = db.Shapes.STexts if texts else 0
            if others or not region.transformed(example).grid_check(grid, grid).is_empty():
                kinds = db.Shapes.SAll
            if not kinds:
                continue
            for shape in shapes.each(kinds):
                points = shape_points(shape)
                bad = next((placed for placed in (example * point for point in points) if off(placed)), None)
                if bad is None:
                    continue
                name = layer_names[layer]
                kind = "text" if shape.is_text() else "shape"
                tally = text_count if shape.is_text() else shape_count
                tally[name] = tally.get(name, 0) + count
                cells = shape_cells.setdefault(name, {})
                cells[cell.name] = cells.get(cell.name, 0) + count
                found = shape_examples.setdefault(name, [])
                if len(found) < examples:
                    found.append(f"{kind} in {cell.name} at {where(bad, dbu)}")

# Report
for name in sorted(set(shape_count) | set(text_count),
                   key=lambda text: tuple(int(part) for part in text.split("/"))):
    cells = ", ".join(f"{cell} {count}" for cell, count in
                      sorted(shape_cells[name].items(), key=lambda item: -item[1]))
    say(f"{name}: {shape_count.get(name, 0)} shapes and {text_count.get(name, 0)} texts "
        f"off grid (by cell: {cells})")
    for line in shape_examples[name]:
        say(f"  {name} {line}")
if origin_count:
    cells = ", ".join(f"{label} {count}" for label, count in
                      sorted(origin_cells.items(), key=lambda item: -item[1]))
    say(f"instance origins: {origin_count} off grid ({cells})")
    for line in origin_examples:
        say(f"  instance {line}")

total_shapes = sum(shape_count.values())
total_texts = sum(text_count.values())
elapsed = time.time() - started
counted_texts = total_texts if texts_mode == "check" else 0
if total_shapes or counted_texts or origin_count:
    say(f"FAIL {total_shapes} shapes, {total_texts} texts and {origin_count} instance origins "
        f"off the {grid_um:g} um grid ({elapsed:.0f} s)")
    sys.exit(1)
if total_texts:
    say(f"PASS no shape or instance origin off the {grid_um:g} um grid, "
        f"{total_texts} texts off it reported only ({elapsed:.0f} s)")
else:
    say(f"PASS no shape, text or instance origin off the {grid_um:g} um grid ({elapsed:.0f} s)")
sys.exit(0)
