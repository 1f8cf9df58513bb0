#!/usr/bin/env python3
# ==============================================================================
# views_check_gds.py  Abstract LEF against the hand-off GDS
# ==============================================================================

import argparse
import re
import sys
from collections import defaultdict

import klayout.db as db


def read_layer_map(path):
    """Pin and label layers of each metal, as (layer, datatype)."""
    pins, labels = {}, {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) != 4 or line.startswith("#"):
                continue
            name, kinds, layer, datatype = fields
            if name == "NAME" and kinds.endswith("/PIN"):
                labels[kinds[:-4]] = (int(layer), int(datatype))
            elif kinds == "PIN,LEFPIN":
                pins[name] = (int(layer), int(datatype))
    return pins, labels


def read_abstract(path, design):
    """Size and pins of the macro: {pin: (use, [(layer, box)])}."""
    tokens = re.findall(r"[^\s;]+|;", open(path).read())
    size, pins = None, {}
    index = tokens.index("MACRO")
    if tokens[index + 1] != design:
        raise SystemExit(f"FAIL lef_macro: the LEF holds {tokens[index + 1]}, not {design}")
    pin, use, layer, obstruction = None, "SIGNAL", None, False
    while index < len(tokens):
        word = tokens[index]
        if word == "SIZE":
            size = (float(tokens[index + 1]), float(tokens[index + 3]))
        elif word == "PIN" and not obstruction:
            pin, use = tokens[index + 1], "SIGNAL"
            pins[pin] = [use, []]
        elif word == "USE" and pin:
            pins[pin][0] = tokens[index + 1]
        elif word == "OBS":
            obstruction, pin = True, None
        elif word == "LAYER" and tokens[index + 2] == ";":
            layer = tokens[index + 1]
        elif word == "RECT" and pin and not obstruction:
            corners = [float(value) for value in tokens[index + 1:index + 5]]
            pins[pin][1].append((layer, tuple(corners)))
        elif word == "END" and tokens[index + 1] == pin:
            pin = None
        elif word == "END" and tokens[index + 1] == design:
            break
        index += 1
    return size, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--map", required=True, help="the kit's layer map for stream-out")
    arguments = parser.parse_args()

    failures = 0

    def verdict(name, passed, detail):
        nonlocal failures
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        failures += not passed

    pin_layers, label_layers = read_layer_map(arguments.map)
    size, pins = read_abstract(arguments.lef, arguments.design)

    layout = db.Layout()
    layout.read(arguments.gds)
    unit = layout.dbu
    tops = [cell.name for cell in layout.top_cells()]
    verdict("gds_top", tops == [arguments.design], f"top cells {', '.join(tops)}")
    if arguments.design not in tops:
        return 1
    top = layout.cell(arguments.design)

    # ------------------------------------------------------------------------------
    # Size
    # ------------------------------------------------------------------------------

    box = top.bbox()
    width, height = box.width() * unit, box.height() * unit
    verdict("gds_size", box.left == 0 and box.bottom == 0 and size == (round(width, 3), round(height, 3)),
            f"LEF {size[0]} x {size[1]} um, GDS {width:.3f} x {height:.3f} um from "
            f"({box.left * unit:.3f}, {box.bottom * unit:.3f})")

    # Every cell placed in the block has content of its own, SRAMs included.
    empty = sorted({layout.cell(index).name for index in top.each_child_cell()
                    if layout.cell(index).bbox().empty()})
    verdict("gds_cells", not empty, f"{len(list(top.each_child_cell()))} cells placed, "
            f"{len(empty)} without shapes {' '.join(empty[:5])}")

    # ------------------------------------------------------------------------------
    # Pins: names, layers and places
    # ------------------------------------------------------------------------------

    shapes = defaultdict(set)
    for layer, key in pin_layers.items():
        index = layout.find_layer(*key)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if shape.is_box() or shape.is_polygon():
                shapes[layer].add(tuple(round(value * unit, 3) for value in
                                        (shape.bbox().left, shape.bbox().bottom,
                                         shape.bbox().right, shape.bbox().top)))
    labels = defaultdict(list)
    for layer, key in label_layers.items():
        index = layout.find_layer(*key)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if shape.is_text():
                labels[shape.text.string].append((layer, shape.text.x * unit, shape.text.y * unit))

    names = set(pins)
    verdict("gds_pin_names", names == set(labels),
            f"{len(names)} LEF pins, {len(labels)} GDS labels, LEF only "
            f"{' '.join(sorted(names - set(labels))[:5])}, GDS only {' '.join(sorted(set(labels) - names)[:5])}")

    misplaced = []
    layers = set()
    for name, (use, boxes) in sorted(pins.items()):
        for layer, corners in boxes:
            layers.add(layer)
            if corners not in shapes.get(layer, set()):
                misplaced.append(f"{name} {layer} {corners}")
        # the label lies on one of the pin's shapes, on the same layer
        for layer, x, y in labels.get(name, []):
            if not any(layer == own and corners[0] <= x <= corners[2] and corners[1] <= y <= corners[3]
                       for own, corners in boxes):
                misplaced.append(f"{name} label {layer} ({x:.3f}, {y:.3f})")
    verdict("gds_pin_shapes", not misplaced,
            f"{sum(len(boxes) for _, boxes in pins.values())} LEF pin shapes on {' '.join(sorted(layers))}, "
            f"{len(misplaced)} without the same shape or label in the GDS {'; '.join(misplaced[:3])}")

    extra = sum(len(boxes) for boxes in shapes.values()) - sum(len(boxes) for _, boxes in pins.values())
    verdict("gds_pin_count", extra == 0, f"{sum(len(boxes) for boxes in shapes.values())} GDS pin shapes, "
            f"{extra:+d} against the LEF")

    print(f"GDS CHECK {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
