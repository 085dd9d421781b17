import fnmatch
import sys

import klayout.db as db

# Pins by edge and layer, as the floorplan note gives them. The first pattern
# that matches a pin binds it.
PIN_RULES = {
    "cfr_subcarrier": [
        ("VDD", "any", "M5"),
        ("VSS", "any", "M5"),
        ("*", "east", "M4"),
    ],
    "jaslo_cfr": [
        ("VDD", "any", "M9"),
        ("VSS", "any", "M9"),
        ("eq_*", "west", "M6"),
        ("clk_core", "west", "M6"),
        ("fec_*", "east", "M6"),
        ("mac_*", "north", "M7"),
        ("*", "south", "M7"),
    ],
}

# Cells that the top's GDS must hold with their layout, and how many times.
CHILDREN = {
    "cfr_subcarrier": {},
    "jaslo_cfr": {"cfr_subcarrier": 8},
}

EDGE_TOLERANCE = 0.5


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def read(path, what):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"{what} {path} does not read: {error}")
    return layout


def top_cell(layout, name, what):
    cell = layout.cell(name)
    if cell is None:
        fail(f"{what} has no cell {name}")
    return cell


def edge_of(box, width, height):
    centre_x = (box.left + box.right) / 2
    centre_y = (box.bottom + box.top) / 2
    edges = []
    if box.left <= EDGE_TOLERANCE:
        edges.append("west")
    if box.right >= width - EDGE_TOLERANCE:
        edges.append("east")
    if box.bottom <= EDGE_TOLERANCE:
        edges.append("south")
    if box.top >= height - EDGE_TOLERANCE:
        edges.append("north")
    if len(edges) != 1:
        return f"inside at ({centre_x:.2f}, {centre_y:.2f})"
    return edges[0]


def check_lef(path, level):
    layout = read(path, "LEF")
    cell = top_cell(layout, level, f"LEF {path}")
    size = cell.dbbox()
    width, height = size.width(), size.height()

    # PINS
    # KLayout keeps each pin's shapes on LAYER.PIN and its name as a text on
    # LAYER.LABEL, placed within a shape.
    labels = {}
    shapes = {}
    for index in layout.layer_indexes():
        layer, _, purpose = layout.get_info(index).name.partition(".")
        for shape in cell.shapes(index).each():
            if purpose == "LABEL" and shape.is_text():
                labels.setdefault(shape.text_string, []).append((layer, shape.dtext.position()))
            elif purpose == "PIN" and not shape.is_text():
                shapes.setdefault(layer, []).append(shape.dbbox())
    if not labels:
        fail(f"LEF {path} has no pins")

    misses = []
    counts = {}
    for name, places in sorted(labels.items()):
        rule = next(rule for rule in PIN_RULES[level] if fnmatch.fnmatchcase(name, rule[0]))
        layers = {layer for layer, _ in places}
        if len(layers) != 1:
            misses.append(f"{name} on {sorted(layers)}")
            continue
        layer, point = places[0]
        boxes = [box for box in shapes.get(layer, []) if box.contains(point)]
        if not boxes:
            misses.append(f"{name} has no {layer} pin shape under its label")
            continue
        edge = "grid" if rule[1] == "any" else edge_of(boxes[0], width, height)
        if layer != rule[2] or (rule[1] != "any" and edge != rule[1]):
            misses.append(f"{name} on {layer} {edge}, expected {rule[2]} {rule[1]}")
            continue
        counts[(edge, layer)] = counts.get((edge, layer), 0) + 1

    for (edge, layer), count in sorted(counts.items()):
        print(f"NOTE  {level} LEF {edge:<6} {layer:<3} {count} pins")
    if misses:
        for miss in misses[:20]:
            print(f"FAIL  {level} pin {miss}")
        fail(f"{level} LEF: {len(misses)} of {len(labels)} pins off their edge or layer")
    print(f"PASS  {level} LEF {path}: {width:g} x {height:g} um, {len(labels)} pins on their edges and layers")
    return width, height


def check_gds(path, level, width, height):
    layout = read(path, "GDS")
    cell = top_cell(layout, level, f"GDS {path}")
    box = cell.dbbox()
    if abs(box.width() - width) > 0.01 or abs(box.height() - height) > 0.01:
        fail(f"{level} GDS is {box.width():g} x {box.height():g} um, the LEF {width:g} x {height:g} um")

    for child, wanted in CHILDREN[level].items():
        instance = layout.cell(child)
        if instance is None:
            fail(f"{level} GDS has no cell {child}")
        shapes = sum(instance.shapes(index).size() for index in layout.layer_indexes())
        if instance.child_cells() == 0 and shapes == 0:
            fail(f"{level} GDS holds {child} without its layout")
        placed = sum(1 for each in cell.each_inst() if each.cell.name == child)
        if placed != wanted:
            fail(f"{level} GDS places {child} {placed} times, expected {wanted}")
        print(f"NOTE  {level} GDS holds {child} {placed} times, {shapes} shapes and {instance.child_cells()} cells each")

    empty = sorted(
        each.name
        for each in layout.each_cell()
        if each.is_leaf() and all(each.shapes(index).is_empty() for index in layout.layer_indexes())
    )
    if empty:
        print(f"NOTE  {level} GDS cells without shapes: {', '.join(empty)}")
    print(f"PASS  {level} GDS {path}: {box.width():g} x {box.height():g} um, {layout.cells()} cells")


def main():
    if len(sys.argv) != 4:
        fail("usage: handoff_layout.py LEVEL GDS LEF")
    level, gds, lef = sys.argv[1:]
    if level not in PIN_RULES:
        fail(f"no pin rules for {level}")
    width, height = check_lef(lef, level)
    check_gds(gds, level, width, height)


if __name__ == "__main__":
    main()
