#!/usr/bin/env python3
# ==============================================================================
# current_density.py  Supply grid currents against the kit's density limits
# ==============================================================================
"""Usage: current_density.py SIGNOFF_DIR

Reads SIGNOFF_DIR/ir/NET.current.csv for every supply net of
SIGNOFF_DIR/layout/final.def and the technology LEF under $PDK_ROOT.
"""

import csv
import math
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

TECH_LEF = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
TILE_UM = 20.0
TOLERANCE_UM = 0.001


class InputError(Exception):
    pass


# ------------------------------------------------------------------------------
# Technology LEF: layer order, minimum widths and limits
# ------------------------------------------------------------------------------

def read_lef(path):
    """Layers in stack order as (name, type, minimum width, limit)."""
    layers = []
    text = re.sub(r"#[^\n]*", "", Path(path).read_text())
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        kind = re.search(r"\bTYPE\s+(\S+)\s*;", body)
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        limit = None
        density = re.search(r"\bDCCURRENTDENSITY\s+AVERAGE\s+([^;]*);", body)
        if density:
            try:
                limit = float(density.group(1))
            except ValueError:
                raise InputError(f"{path}: DCCURRENTDENSITY of {name} is not one value: {density.group(1).strip()}")
        layers.append((name, kind.group(1) if kind else "", float(width.group(1)) if width else None, limit))
    return layers


# ------------------------------------------------------------------------------
# DEF: via definitions and the special nets
# ------------------------------------------------------------------------------

def def_tokens(text, section):
    found = re.search(rf"^{section}\b.*?;(.*?)^END {section}\b", text, re.M | re.S)
    if not found:
        raise InputError(f"the DEF has no {section} section")
    return re.findall(r"[()]|[^\s()]+", found.group(1))


def read_def_vias(text, scale, cut_layers):
    """Via name to its cut count and its metal boxes (um) by layer."""
    vias = {}
    tokens = def_tokens(text, "VIAS") if re.search(r"^VIAS\b", text, re.M) else []
    index = 0
    while index < len(tokens):
        if tokens[index] != "-":
            raise InputError(f"DEF VIAS: unexpected '{tokens[index]}'")
        name = tokens[index + 1]
        end = tokens.index(";", index)
        body = tokens[index + 2:end]
        index = end + 1
        fields = {}
        rects = defaultdict(list)
        position = 0
        while position < len(body):
            if body[position] != "+":
                raise InputError(f"DEF via {name}: unexpected '{body[position]}'")
            keyword = body[position + 1]
            if keyword == "RECT":
                layer = body[position + 2]
                numbers = [int(v) / scale for v in body[position + 3:position + 11] if v not in ("(", ")")]
                rects[layer].append(tuple(numbers))
                position += 11
                continue
            arguments = []
            position += 2
            while position < len(body) and body[position] != "+":
                arguments.append(body[position])
                position += 1
            fields[keyword] = arguments
        if "VIARULE" in fields:
            vias[name] = via_from_rule(name, fields, scale)
        elif rects:
            cuts = [layer for layer in rects if layer in cut_layers]
            if len(cuts) != 1:
                raise InputError(f"DEF via {name}: {len(cuts)} cut layers")
            vias[name] = (len(rects.pop(cuts[0])), dict(rects))
        else:
            raise InputError(f"DEF via {name}: neither a rule nor rectangles")
    return vias


def via_from_rule(name, fields, scale):
    unknown = set(fields) - {"VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL"}
    if unknown:
        raise InputError(f"DEF via {name}: {', '.join(sorted(unknown))} not read")
    cut_x, cut_y = (int(v) / scale for v in fields["CUTSIZE"])
    space_x, space_y = (int(v) / scale for v in fields["CUTSPACING"])
    below_x, below_y, above_x, above_y = (int(v) / scale for v in fields["ENCLOSURE"])
    rows, columns = (int(v) for v in fields.get("ROWCOL", ["1", "1"]))
    bottom, _, top = fields["LAYERS"]
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    return rows * columns, {
        bottom: [(-half_x - below_x, -half_y - below_y, half_x + below_x, half_y + below_y)],
        top: [(-half_x - above_x, -half_y - above_y, half_x + above_x, half_y + above_y)],
    }


def read_special_nets(text, scale, vias, order):
    """Supply nets, their metal boxes per layer, their placed vias and the layers they have wires on."""
    tokens = def_tokens(text, "SPECIALNETS")
    nets = {}
    boxes = defaultdict(list)
    placed = defaultdict(list)
    wired = set()
    index = 0
    while index < len(tokens):
        if tokens[index] != "-":
            raise InputError(f"DEF SPECIALNETS: unexpected '{tokens[index]}'")
        net = tokens[index + 1]
        end = tokens.index(";", index)
        body = tokens[index + 2:end]
        index = end + 1
        use = None
        position = 0
        while position < len(body) and body[position] == "(":
            position = body.index(")", position) + 1
        while position < len(body):
            if body[position] != "+":
                raise InputError(f"DEF net {net}: unexpected '{body[position]}'")
            keyword = body[position + 1]
            position += 2
            if keyword == "USE":
                use = body[position]
                position += 1
            elif keyword in ("ROUTED", "FIXED", "COVER"):
                position = read_wiring(net, body, position, scale, vias, order, boxes, placed, wired)
            elif keyword in ("RECT", "POLYGON", "VIA", "SHIELD"):
                raise InputError(f"DEF net {net}: + {keyword} not read")
            else:
                position += 1
        if use in ("POWER", "GROUND"):
            nets[net] = use
    return nets, boxes, placed, wired


def read_wiring(net, body, position, scale, vias, order, boxes, placed, wired):
    """One ROUTED statement with its NEW parts; returns the position after it."""
    while True:
        layer, width = body[position], int(body[position + 1]) / scale
        position += 2
        while body[position] == "+" and body[position + 1] in ("SHAPE", "MASK", "STYLE"):
            position += 3
        points = []
        while position < len(body) and body[position] not in ("NEW", "+"):
            token = body[position]
            if token == "(":
                close = body.index(")", position)
                values = body[position + 1:close]
                x = points[-1][0] if values[0] == "*" else int(values[0]) / scale
                y = points[-1][1] if values[1] == "*" else int(values[1]) / scale
                points.append((x, y))
                position = close + 1
            elif token in vias and points:
                x, y = points[-1]
                cuts, metals = vias[token]
                reach = 0.0
                for name, via_boxes in metals.items():
                    boxes[(net, name)] += [(x + x0, y + y0, x + x1, y + y1) for x0, y0, x1, y1 in via_boxes]
                    reach = max([reach] + [math.hypot(x1 - x0, y1 - y0) for x0, y0, x1, y1 in via_boxes])
                low, high = sorted(order.index(name) for name in metals)
                placed[(net, order[low + 1])].append((x, y, cuts, reach))
                position += 1
            else:
                raise InputError(f"DEF net {net}: unexpected '{token}' in the wiring")
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            wired.add((net, layer))
            half = width / 2
            boxes[(net, layer)].append((min(x0, x1) - half, min(y0, y1) - half,
                                        max(x0, x1) + half, max(y0, y1) + half))
        if position < len(body) and body[position] == "NEW":
            position += 1
            continue
        return position


# ------------------------------------------------------------------------------
# Shapes that hold a grid node
# ------------------------------------------------------------------------------

class ShapeIndex:
    """Metal boxes of one net and layer, bucketed by tile."""

    def __init__(self, boxes):
        self.tiles = defaultdict(list)
        for box in boxes:
            for tile_x in range(math.floor(box[0] / TILE_UM), math.floor(box[2] / TILE_UM) + 1):
                for tile_y in range(math.floor(box[1] / TILE_UM), math.floor(box[3] / TILE_UM) + 1):
                    self.tiles[(tile_x, tile_y)].append(box)

    def width(self, x0, y0, x1, y1):
        """Widest box holding both ends, across the segment; None if there is none."""
        tile = (math.floor((x0 + x1) / 2 / TILE_UM), math.floor((y0 + y1) / 2 / TILE_UM))
        best = None
        for left, bottom, right, top in self.tiles.get(tile, ()):
            inside = all(left - TOLERANCE_UM <= x <= right + TOLERANCE_UM and
                         bottom - TOLERANCE_UM <= y <= top + TOLERANCE_UM
                         for x, y in ((x0, y0), (x1, y1)))
            if not inside:
                continue
            if y0 == y1:
                across = top - bottom
            elif x0 == x1:
                across = right - left
            else:
                across = min(top - bottom, right - left)
            best = across if best is None else max(best, across)
        return best


class ViaIndex:
    """Placed vias of one net and cut layer, bucketed by tile."""

    def __init__(self, placed):
        self.tiles = defaultdict(list)
        for via in placed:
            self.tiles[(math.floor(via[0] / TILE_UM), math.floor(via[1] / TILE_UM))].append(via)
        self.claimed = set()

    def nearest(self, points):
        """Nearest via to either node within its reach, else None."""
        found = None
        for x, y in points:
            tile_x, tile_y = math.floor(x / TILE_UM), math.floor(y / TILE_UM)
            for dx in (-1, 0, 1):
                for dy in (-1, 0, 1):
                    for via in self.tiles.get((tile_x + dx, tile_y + dy), ()):
                        distance = math.hypot(via[0] - x, via[1] - y)
                        if distance <= via[3] and (found is None or distance < found[0]):
                            found = (distance, via)
        return found and found[1]


def merge_boxes(boxes):
    """Join collinear boxes of one width that touch, such as rails cut at straps."""
    rows = defaultdict(list)
    others = []
    for box in boxes:
        left, bottom, right, top = box
        if right - left >= top - bottom:
            rows[("h", bottom, top)].append((left, right))
        else:
            rows[("v", left, right)].append((bottom, top))
    for (direction, low, high), spans in rows.items():
        spans.sort()
        start, stop = spans[0]
        joined = []
        for begin, end in spans[1:]:
            if begin <= stop + TOLERANCE_UM:
                stop = max(stop, end)
            else:
                joined.append((start, stop))
                start, stop = begin, end
        joined.append((start, stop))
        for begin, end in joined:
            others.append((begin, low, end, high) if direction == "h" else (low, begin, high, end))
    return others


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    folder = Path(sys.argv[1])
    problems = []

    def fail(message):
        print(f"CURRENT DENSITY FAIL: {message}")
        sys.exit(1)

    # Inputs
    if not os.environ.get("PDK_ROOT"):
        fail("PDK_ROOT is not set")
    lef = Path(os.environ["PDK_ROOT"]) / TECH_LEF
    def_path = folder / "layout" / "final.def"
    for path in (lef, def_path):
        if not path.is_file():
            fail(f"missing {path}")

    try:
        layers = read_lef(lef)
        order = [name for name, _, _, _ in layers]
        kinds = {name: kind for name, kind, _, _ in layers}
        text = def_path.read_text()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
        if not units:
            raise InputError(f"{def_path} has no UNITS DISTANCE MICRONS")
        scale = int(units.group(1))
        vias = read_def_vias(text, scale, {name for name in kinds if kinds[name] == "CUT"})
        nets, boxes, placed, wired = read_special_nets(text, scale, vias, order)
    except (InputError, ValueError, IndexError) as error:
        fail(f"{def_path}: {error}")
    if not nets:
        fail(f"{def_path} has no supply net")
    del text

    minimum = {name: width for name, _, width, _ in layers}
    limits = {name: limit for name, _, _, limit in layers if limit is not None}
    shapes = {key: ShapeIndex(merge_boxes(value)) for key, value in boxes.items()}
    via_index = {key: ViaIndex(value) for key, value in placed.items()}

    # Each segment and via against its layer's limit. The files give the
    # end nodes and the current alone, so widths and cut counts come from
    # the special nets of the DEF that the sign-off judged.
    worst = {}
    counts = defaultdict(int)
    judged = defaultdict(int)
    read_nets = []
    for net in sorted(nets):
        path = folder / "ir" / f"{net}.current.csv"
        if not path.is_file():
            problems.append(f"missing {path}")
            continue
        with open(path, newline="") as handle:
            rows = csv.reader(handle)
            header = next(rows, None)
            if header != HEADER:
                problems.append(f"{path}:1: header is not the expected one: {header}")
                continue
            rows = list(rows)
            if not rows:
                problems.append(f"{path}: no data rows")
                continue
            read_nets.append(net)
            for number, row in enumerate(rows, start=2):
                where = f"{path.name}:{number}"
                try:
                    if len(row) != 7:
                        raise ValueError(f"{len(row)} fields")
                    lower, upper = row[0], row[3]
                    x0, y0, x1, y1 = (float(v) for v in (row[1], row[2], row[4], row[5]))
                    amperes = abs(float(row[6]))
                except ValueError as error:
                    problems.append(f"{where}: line not parsed ({error}): {','.join(row)}")
                    continue
                unknown = [name for name in (lower, upper) if kinds.get(name) != "ROUTING"]
                if unknown:
                    problems.append(f"{where}: unknown layer {unknown[0]}")
                    continue
                milliamperes = amperes * 1e3
                if lower == upper:
                    layer = lower
                    width = shapes[(net, layer)].width(x0, y0, x1, y1) if (net, layer) in shapes else None
                    kind = "grid"
                    # Nodes on the cells' and macros' own pins lie on no shape
                    # of the DEF. Such segments are judged at the layer's
                    # minimum width, which can only overstate their density.
                    if width is None:
                        width = minimum[layer]
                        kind = "pins"
                    if not width:
                        problems.append(f"{where}: no width for {layer}")
                        continue
                    density = milliamperes / width
                    basis = f"{width:.2f} um"
                else:
                    low, high = sorted((order.index(lower), order.index(upper)))
                    between = [name for name in order[low + 1:high] if kinds[name] == "CUT"]
                    if len(between) != 1:
                        problems.append(f"{where}: no single cut layer between {lower} and {upper}")
                        continue
                    layer = between[0]

                    # The solver joins a via to the nearest nodes of the shapes
                    # it connects, which can lie off its cut array, so the DEF
                    # via is the nearest one, and each may be taken once.
                    index = via_index.get((net, layer))
                    via = index and index.nearest(((x0, y0), (x1, y1)))
                    if not via:
                        problems.append(f"{where}: no {layer} via of the DEF near either end")
                        continue
                    if via in index.claimed:
                        problems.append(f"{where}: the {layer} via at ({via[0]:.2f}, {via[1]:.2f}) is taken twice")
                        continue
                    index.claimed.add(via)
                    kind = "grid"
                    density = milliamperes / via[2]
                    basis = f"{via[2]} cuts"
                if layer not in limits:
                    problems.append(f"{where}: {layer} has no current density limit in the LEF")
                    continue
                counts[(layer, kind)] += 1
                judged[(net, layer)] += 1
                key = (layer, kind)
                if key not in worst or density > worst[key][0]:
                    worst[key] = (density, net, (x0 + x1) / 2, (y0 + y1) / 2, basis, milliamperes)
                if density > limits[layer]:
                    unit = "mA/um" if kinds[layer] == "ROUTING" else "mA a cut"
                    problems.append(f"{where}: {net} {layer} at ({x0:.2f}, {y0:.2f}) carries "
                                    f"{density:.3f} {unit} over {basis}, limit {limits[layer]:g}")

    # Every wired layer and every via of the DEF's supply nets must have been
    # judged. A net without a readable file has failed already.
    for net in read_nets:
        for layer in order:
            if (net, layer) in wired and not judged[(net, layer)]:
                problems.append(f"{net} has wires on {layer} in the DEF, and {net}.current.csv no segment there")
            index = via_index.get((net, layer))
            if index:
                unnamed = [via for via in placed[(net, layer)] if via not in index.claimed]
                if unnamed:
                    problems.append(f"{len(unnamed)} of {len(placed[(net, layer)])} {layer} vias of {net} "
                                    f"are not in {net}.current.csv, the first at "
                                    f"({unnamed[0][0]:.2f}, {unnamed[0][1]:.2f})")

    # Worst figure per layer
    print(f"Average DC current density of the supply grid against {lef}")
    print("(pins: on cell or macro pins, at the layer's minimum width)")
    print()
    print(f"  {'layer':<10} {'on':<5} {'items':>7} {'net':<4} {'current':>9} {'over':>9} "
          f"{'density':>8} {'limit':>6} {'unit':<7} {'use':>7}  at (um)")
    # A layer of the supply nets with no item holds only the pads of stacked
    # vias, whose cuts are judged on their own layers.
    present = {layer for _, layer in boxes} | {layer for _, layer in placed} | {layer for layer, _ in worst}
    for layer in [name for name in order if name in present]:
        rows = sorted(kind for name, kind in worst if name == layer)
        if not rows:
            pads = "" if any((net, layer) in wired for net in nets) else ", the supply nets hold only via pads here"
            print(f"  {layer:<10} {'-':<5} {0:>7}  no segment in the current files{pads}")
        for kind in rows:
            density, net, x, y, basis, milliamperes = worst[(layer, kind)]
            unit = "mA/um" if kinds[layer] == "ROUTING" else "mA/cut"
            print(f"  {layer:<10} {kind:<5} {counts[(layer, kind)]:>7} {net:<4} {milliamperes:>6.3f} mA "
                  f"{basis:>9} {density:>8.4f} {limits[layer]:>6g} {unit:<7} "
                  f"{100 * density / limits[layer]:>6.2f}%  ({x:.2f}, {y:.2f})")
    print()

    for problem in problems:
        print(f"CURRENT DENSITY FAIL: {problem}")
    if problems:
        sys.exit(1)
    if not worst:
        fail("no segment or via was read")
    layer, kind = max(worst, key=lambda key: worst[key][0] / limits[key[0]])
    print(f"CURRENT DENSITY PASS: worst {100 * worst[(layer, kind)][0] / limits[layer]:.2f}% of the limit, "
          f"on {layer} {kind}")


if __name__ == "__main__":
    main()
