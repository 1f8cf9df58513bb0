#!/usr/bin/env python3
# ==============================================================================
# lef_compare.py  Differences between two abstracts of one block
# ==============================================================================
"""usage: lef_compare.py OLD.lef NEW.lef

Prints every difference, named by its kind. The chip's top level is built on
the old abstract, so the header, the outline, the set and order of the pins,
their properties and their shapes must stay, and an obstruction must not
cover ground that was free. These fail (exit 1), as does a file or line that
cannot be read. Antenna figures and obstructions that give ground back are
listed only: they change with the wiring inside the block, and chip
integration takes them with the reissued LEF.
"""

import re
import sys
from collections import Counter

OUTLINE = ("MACRO", "FOREIGN", "CLASS", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "EEQ", "END")
ANTENNA_KIND = {
    "ANTENNAPARTIALMETALAREA": "antenna wiring",
    "ANTENNAPARTIALMETALSIDEAREA": "antenna wiring",
    "ANTENNAPARTIALCUTAREA": "antenna wiring",
    "ANTENNAGATEAREA": "antenna gate",
    "ANTENNADIFFAREA": "antenna diffusion",
    "ANTENNAMAXAREACAR": "antenna ratio",
    "ANTENNAMAXSIDEAREACAR": "antenna ratio",
    "ANTENNAMAXCUTCAR": "antenna ratio",
}
FAILING = ("header", "outline", "pin set", "pin order", "pin property", "pin shape", "obstruction added")
NUMBER = r"-?[\d.]+(?:[eE][-+]?\d+)?"
RECT = re.compile(rf"RECT\s+(?:MASK\s+\d+\s+)?({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s*;$")


class Abstract:
    def __init__(self, path):
        try:
            text = open(path).read()
        except OSError as error:
            sys.exit(f"FAIL  {error}")
        self.path = path
        self.header = []
        self.outline = []
        self.comments = []
        self.pins = {}
        self.order = []
        self.obstructions = {}
        self.parse(text.splitlines())
        if not self.pins:
            sys.exit(f"FAIL  {path}: no pins read")
        if not self.outline:
            sys.exit(f"FAIL  {path}: no MACRO read")

    def fail(self, number, line, why):
        sys.exit(f"FAIL  {self.path}:{number}: {why}: {line.strip()!r}")

    def parse(self, lines):
        state = "header"
        pin = None
        layer = None
        for number, raw in enumerate(lines, 1):
            line = " ".join(raw.split())
            words = line.split()
            if not words:
                continue
            if words[0].startswith("#"):
                self.comments.append(line)
                continue

            if state == "header":
                if words[0] == "MACRO":
                    state = "macro"
                    self.outline.append(line)
                else:
                    self.header.append(line)
            elif state == "macro":
                if words[0] == "PIN":
                    pin = {"name": words[1], "properties": [], "antenna": {}, "shapes": Counter()}
                    if pin["name"] in self.pins:
                        self.fail(number, raw, "pin given twice")
                    self.pins[pin["name"]] = pin
                    self.order.append(pin["name"])
                    state = "pin"
                elif words[0] == "OBS":
                    state = "obs"
                    layer = None
                elif words[:2] == ["END", "LIBRARY"]:
                    state = "done"
                elif words[0] in OUTLINE:
                    self.outline.append(line)
                else:
                    self.fail(number, raw, "unknown statement in the macro")
            elif state == "pin":
                if words == ["END", pin["name"]]:
                    state = "macro"
                elif words[0] == "PORT":
                    state = "port"
                    layer = None
                elif words[0] == "ANTENNAMODEL":
                    pin["model"] = words[1]
                elif words[0] in ANTENNA_KIND:
                    match = re.fullmatch(rf"(\w+) ({NUMBER})(?: LAYER (\S+))? ;", line)
                    if not match:
                        self.fail(number, raw, "antenna line not understood")
                    key = (pin.get("model", ""), match.group(1), match.group(3) or "")
                    pin["antenna"][key] = float(match.group(2))
                else:
                    pin["properties"].append(line)
            elif state == "port":
                if words == ["END"]:
                    state = "pin"
                elif words[0] == "LAYER":
                    layer = line
                elif words[0] in ("RECT", "POLYGON", "VIA", "CLASS"):
                    pin["shapes"][(layer, line)] += 1
                else:
                    self.fail(number, raw, "unknown statement in a pin's port")
            elif state == "obs":
                if words == ["END"]:
                    state = "macro"
                elif words[0] == "LAYER":
                    layer = line
                    self.obstructions.setdefault(layer, [])
                elif words[0] == "RECT" and layer is not None:
                    match = RECT.match(line)
                    if not match:
                        self.fail(number, raw, "obstruction rectangle not understood")
                    box = tuple(float(value) for value in match.groups())
                    self.obstructions[layer].append((min(box[0], box[2]), min(box[1], box[3]),
                                                     max(box[0], box[2]), max(box[1], box[3])))
                else:
                    self.fail(number, raw, "unknown statement in the obstructions")
            else:
                self.fail(number, raw, "text after END LIBRARY")
        if state != "done":
            sys.exit(f"FAIL  {self.path}: ends inside {state}, no END LIBRARY")


# ------------------------------------------------------------------------------
# Rectangle areas
# ------------------------------------------------------------------------------

def subtract(box, cutter):
    """Parts of box outside cutter, as up to four rectangles."""
    x1, y1, x2, y2 = box
    a1, b1, a2, b2 = cutter
    if a1 >= x2 or a2 <= x1 or b1 >= y2 or b2 <= y1:
        return [box]
    pieces = []
    if b1 > y1:
        pieces.append((x1, y1, x2, b1))
    if b2 < y2:
        pieces.append((x1, b2, x2, y2))
    low, high = max(y1, b1), min(y2, b2)
    if a1 > x1:
        pieces.append((x1, low, a1, high))
    if a2 < x2:
        pieces.append((a2, low, x2, high))
    return pieces


def uncovered(boxes, cutters):
    """Rectangles of the boxes that no cutter covers, and their area."""
    left = []
    for box in boxes:
        parts = [box]
        for cutter in cutters:
            parts = [piece for part in parts for piece in subtract(part, cutter)]
            if not parts:
                break
        left += parts
    # overlapping boxes can leave the same ground twice; cut later ones by earlier
    distinct = []
    for part in left:
        pieces = [part]
        for earlier in distinct:
            pieces = [piece for item in pieces for piece in subtract(item, earlier)]
        distinct += pieces
    area = sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in distinct)
    return distinct, area


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def main():
    if len(sys.argv) != 3:
        print(__doc__.strip())
        return 1
    old, new = Abstract(sys.argv[1]), Abstract(sys.argv[2])
    kinds = Counter()

    def report(kind, text):
        kinds[kind] += 1
        print(f"FAIL  {text}" if kind in FAILING else f"{kind:<18} {text}")

    def lines_differ(kind, label, before, after):
        if before != after:
            report(kind, f"{label}: {kind} differs")
            for line in before:
                if line not in after:
                    print(f"        - {line}")
            for line in after:
                if line not in before:
                    print(f"        + {line}")

    # header and outline
    lines_differ("header", "(header)", old.header, new.header)
    lines_differ("outline", "(outline)", old.outline, new.outline)
    if old.comments != new.comments:
        kinds["comment"] += 1
        print(f"{'comment':<18} comment lines differ, not compared further")

    # pin set and order
    only = sorted(set(old.pins) ^ set(new.pins))
    if only:
        report("pin set", f"pins only in one abstract: {only}")
    shared_old = [name for name in old.order if name in new.pins]
    shared_new = [name for name in new.order if name in old.pins]
    if shared_old != shared_new:
        first = next(index for index, pair in enumerate(zip(shared_old, shared_new)) if pair[0] != pair[1])
        report("pin order", f"pin order differs from position {first}: "
               f"{shared_old[first]} before, {shared_new[first]} after")

    # each pin
    for name in sorted(set(old.pins) & set(new.pins)):
        before, after = old.pins[name], new.pins[name]
        if before["properties"] != after["properties"] or before["shapes"] != after["shapes"]:
            kind = "pin property" if before["shapes"] == after["shapes"] else "pin shape"
            kinds[kind] += 1
            print(f"FAIL  {name}: geometry or properties differ ({kind})")
            for line in before["properties"]:
                if line not in after["properties"]:
                    print(f"        - {line}")
            for line in after["properties"]:
                if line not in before["properties"]:
                    print(f"        + {line}")
            for (layer, shape), count in sorted((before["shapes"] - after["shapes"]).items()):
                print(f"        - {layer} {shape}" + (f" x{count}" if count > 1 else ""))
            for (layer, shape), count in sorted((after["shapes"] - before["shapes"]).items()):
                print(f"        + {layer} {shape}" + (f" x{count}" if count > 1 else ""))
        for key in sorted(set(before["antenna"]) | set(after["antenna"])):
            first, second = before["antenna"].get(key), after["antenna"].get(key)
            if first != second:
                model, statement, layer = key
                where = f" on {layer}" if layer else ""
                where += f" ({model})" if model else ""
                report(ANTENNA_KIND[statement], f"{name}: {statement}{where} {first} -> {second}")

    # obstructions: new ground fails, ground given back is listed
    for layer in sorted(set(old.obstructions) | set(new.obstructions)):
        first, second = old.obstructions.get(layer, []), new.obstructions.get(layer, [])
        if sorted(first) == sorted(second):
            continue
        added, added_area = uncovered(second, first)
        freed, freed_area = uncovered(first, second)
        label = layer.replace("LAYER ", "").rstrip(" ;")
        if added_area > 0:
            report("obstruction added", f"OBS {label}: {added_area:.4f} um2 newly obstructed in "
                   f"{len(added)} rectangles, first {added[0]}")
        if freed_area > 0:
            report("obstruction freed", f"OBS {label}: {freed_area:.4f} um2 no longer obstructed")
        if added_area == 0 and freed_area == 0:
            report("obstruction split", f"OBS {label}: same ground in {len(first)} -> {len(second)} rectangles")

    # summary
    print()
    for kind in sorted(kinds):
        print(f"{'differences':<12} {kind:<18} {kinds[kind]:>5}  {'fails' if kind in FAILING else 'listed'}")
    failed = sum(kinds[kind] for kind in FAILING)
    listed = sum(kinds.values()) - failed
    if failed:
        print(f"FAIL  {failed} differences in the outline, pins or obstructed ground, {listed} listed")
        return 1
    print(f"PASS  outline, pins, pin order and pin shapes equal; {listed} differences listed "
          f"({', '.join(f'{kinds[kind]} {kind}' for kind in sorted(kinds)) or 'none'})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
