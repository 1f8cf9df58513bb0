#!/usr/bin/env python3
# ==============================================================================
# views_compare.py  Liberty and SDC changes between two releases
# ==============================================================================
"""Usage: views_compare.py OLD_DIR NEW_DIR"""

import bisect
import difflib
import itertools
import re
import sys
from pathlib import Path

DESIGN = "pollack_cfr"
CORNERS = ["slow_1p08V_125C", "fast_1p32V_m40C", "typ_1p20V_25C"]
MODES = ["func", "shift"]
LIMIT_NS = 0.001
TOP = 10
RULE = "-" * 78


class ParseError(Exception):
    pass


# ------------------------------------------------------------------------------
# Liberty reader
# ------------------------------------------------------------------------------

TOKEN = re.compile(
    r"""(?P<skip>/\*.*?\*/|\\[ \t]*\r?\n|\s+)
      | (?P<string>"(?:[^"\\]|\\.|\\\r?\n)*")
      | (?P<punct>[(){}:;,])
      | (?P<word>[^\s(){}:;,"]+)""",
    re.S | re.X,
)


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.simple = {}
        self.complex = []
        self.groups = []

    def children(self, *kinds):
        return [group for group in self.groups if group.kind in kinds]

    def complex_args(self, name):
        for key, args in self.complex:
            if key == name:
                return args
        return None


def tokenize(text, path):
    newlines = [index for index, char in enumerate(text) if char == "\n"]
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        line = bisect.bisect_right(newlines, position - 1) + 1
        if not match:
            raise ParseError(f"{path}:{line}: unexpected text {text[position:position + 20]!r}")
        kind = match.lastgroup
        value = match.group(kind)
        position = match.end()
        if kind == "skip":
            continue
        if kind == "string":
            value = re.sub(r"\\\r?\n", "", value[1:-1])
        tokens.append((kind, value, line))
    return tokens


class LibertyParser:
    def __init__(self, path):
        self.path = path
        self.tokens = tokenize(Path(path).read_text(), path)
        self.position = 0

    def fail(self, message):
        line = self.tokens[min(self.position, len(self.tokens) - 1)][2] if self.tokens else 0
        raise ParseError(f"{self.path}:{line}: {message}")

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else (None, None, 0)

    def take(self, value=None):
        token = self.peek()
        if token[0] is None:
            self.fail("unexpected end of file")
        if value is not None and token[1] != value:
            self.fail(f"expected {value!r}, found {token[1]!r}")
        self.position += 1
        return token

    def parse(self):
        top = Group("file", [], 0)
        while self.peek()[0] is not None:
            self.statement(top)
        libraries = top.children("library")
        if len(libraries) != 1:
            self.fail(f"expected one library group, found {len(libraries)}")
        return libraries[0]

    def arguments(self):
        self.take("(")
        args = []
        while self.peek()[1] != ")":
            kind, value, _ = self.take()
            if kind in ("word", "string"):
                args.append(value)
            elif value != ",":
                self.fail(f"unexpected {value!r} in argument list")
        self.take(")")
        return args

    def statement(self, parent):
        kind, name, line = self.take()
        if kind != "word":
            self.fail(f"expected an attribute or group name, found {name!r}")
        mark = self.peek()[1]

        # simple attribute, semicolon optional at end of line
        if mark == ":":
            self.take(":")
            parts = []
            while True:
                kind, value, next_line = self.peek()
                if kind is None or value in (";", "}") or (parts and next_line > line):
                    break
                self.take()
                parts.append(value)
            if self.peek()[1] == ";":
                self.take()
            if not parts:
                self.fail(f"attribute {name} has no value")
            parent.simple[name] = " ".join(parts)
            return

        if mark != "(":
            self.fail(f"expected ':' or '(' after {name!r}, found {mark!r}")
        args = self.arguments()

        # group
        if self.peek()[1] == "{":
            self.take("{")
            group = Group(name, args, line)
            while self.peek()[1] != "}":
                if self.peek()[0] is None:
                    self.fail(f"group {name} from line {line} is not closed")
                self.statement(group)
            self.take("}")
            parent.groups.append(group)
            return

        # complex attribute
        if self.peek()[1] == ";":
            self.take()
        parent.complex.append((name, args))


# ------------------------------------------------------------------------------
# Liberty model
# ------------------------------------------------------------------------------

def numbers(args, where):
    values = []
    for arg in args:
        for field in re.split(r"[,\s]+", arg.strip()):
            if field:
                try:
                    values.append(float(field))
                except ValueError:
                    raise ParseError(f"{where}: {field!r} is not a number")
    return values


def unit_scale(text, units, where):
    match = re.fullmatch(r"\s*([\d.eE+-]*)\s*([A-Za-z]+)\s*", text)
    if not match or match.group(2).lower() not in units:
        raise ParseError(f"{where}: unit {text!r} not understood")
    return float(match.group(1) or 1) * units[match.group(2).lower()]


class Table:
    def __init__(self, variables, indexes, values):
        self.variables = variables
        self.indexes = indexes
        self.values = values

    def at(self, point):
        # multilinear, straight-line extrapolation past the ends as timers do
        corners = [(0, 1.0)]
        for axis, (variable, index) in enumerate(zip(self.variables, self.indexes)):
            stride = 1
            for later in self.indexes[axis + 1:]:
                stride *= len(later)
            if len(index) == 1:
                continue
            x = point[variable]
            low = min(max(bisect.bisect_right(index, x) - 1, 0), len(index) - 2)
            span = index[low + 1] - index[low]
            fraction = (x - index[low]) / span if span else 0.0
            corners = [
                (offset + (low + step) * stride, weight * (fraction if step else 1.0 - fraction))
                for offset, weight in corners
                for step in (0, 1)
            ]
        return sum(self.values[offset] * weight for offset, weight in corners)


class Library:
    def __init__(self, path):
        self.path = path
        root = LibertyParser(path).parse()
        self.time = unit_scale(root.simple.get("time_unit", "1ns").strip('"'),
                               {"ps": 1e-3, "ns": 1.0, "us": 1e3}, path)
        cap = root.complex_args("capacitive_load_unit") or ["1", "pf"]
        self.cap = float(cap[0]) * unit_scale("1" + cap[1], {"ff": 1e-3, "pf": 1.0}, path)
        self.templates = {}
        for group in root.children("lu_table_template"):
            variables, indexes = [], []
            for number in (1, 2, 3):
                variable = group.simple.get(f"variable_{number}")
                if variable is None:
                    break
                variables.append(variable)
                indexes.append(group.complex_args(f"index_{number}"))
            self.templates[group.args[0]] = (variables, indexes)

        self.arcs = {}
        self.pins = {}
        cells = root.children("cell")
        if not cells:
            raise ParseError(f"{path}: no cell group")
        for cell in cells:
            for pin in cell.children("pin"):
                self.read_pin(cell.args[0], pin)
            for bus in cell.children("bus", "bundle"):
                self.read_pin(cell.args[0], bus)
                for pin in bus.children("pin"):
                    self.read_pin(cell.args[0], pin)
        if not self.arcs:
            raise ParseError(f"{path}: no timing arcs")

    def scale(self, variable):
        if "capacitance" in variable:
            return self.cap
        return self.time

    def read_pin(self, cell, pin):
        for name in pin.args:
            prefix = name if cell == DESIGN else f"{cell}/{name}"
            attributes = {}
            for key, value in pin.simple.items():
                try:
                    attributes[key] = float(value.strip('"'))
                except ValueError:
                    attributes[key] = value
            for key, args in pin.complex:
                attributes[key] = tuple(numbers(args, f"{self.path}:{pin.line}"))
            self.pins[prefix] = attributes

            for timing in pin.children("timing"):
                key = (
                    prefix,
                    timing.simple.get("related_pin", "").strip('"'),
                    timing.simple.get("timing_type", "combinational"),
                    timing.simple.get("timing_sense", ""),
                    timing.simple.get("sdf_cond", "").strip('"'),
                    timing.simple.get("when", "").strip('"'),
                )
                while key in self.arcs:
                    key = key[:-1] + (key[-1] + "#",)
                tables = {}
                for group in timing.groups:
                    values = group.complex_args("values")
                    if values is not None:
                        tables[group.kind] = self.read_table(group)
                self.arcs[key] = tables

    def read_table(self, group):
        where = f"{self.path}:{group.line}"
        template = group.args[0] if group.args else "scalar"
        if template == "scalar":
            variables, indexes = [], []
        elif template in self.templates:
            variables, indexes = self.templates[template]
        else:
            raise ParseError(f"{where}: unknown template {template}")
        indexes = list(indexes)
        for number in range(len(variables)):
            override = group.complex_args(f"index_{number + 1}")
            if override is not None:
                indexes[number] = override
        indexes = [[value * self.scale(variable) for value in numbers(index, where)]
                   for variable, index in zip(variables, indexes)]
        values = [value * self.time for value in numbers(group.complex_args("values"), where)]
        size = 1
        for index in indexes:
            size *= len(index)
        if len(values) != size:
            raise ParseError(f"{where}: {group.kind} has {len(values)} values"
                             f" for {size} index points")
        if any(later <= earlier for index in indexes for earlier, later in zip(index, index[1:])):
            raise ParseError(f"{where}: {group.kind} index is not increasing")
        return Table(variables, indexes, values)


# ------------------------------------------------------------------------------
# Liberty comparison
# ------------------------------------------------------------------------------

SHORT = {
    "input_net_transition": "tr",
    "related_pin_transition": "tr_rel",
    "constrained_pin_transition": "tr_con",
    "total_output_net_capacitance": "load",
}


def arc_name(key):
    pin, related, timing_type, sense, condition, when = key
    text = f"{related} -> {pin} {timing_type}" if related else f"{pin} {timing_type}"
    if sense:
        text += f" {sense}"
    if condition:
        text += f" sdf_cond {condition}"
    if when:
        text += f" when {when}"
    return text


def grid(old, new):
    # Points outside either range are dropped, because extrapolation would
    # report the slope of the table rather than a change of the model.
    axes = {}
    for variable in sorted(set(old.variables) | set(new.variables)):
        ranges = [table.indexes[table.variables.index(variable)]
                  for table in (old, new) if variable in table.variables]
        low = max(index[0] for index in ranges)
        high = min(index[-1] for index in ranges)
        points = sorted({x for index in ranges for x in index})
        if low <= high:
            points = sorted({x for x in points if low <= x <= high} | {low, high})
        axes[variable] = points
    names = list(axes)
    for combination in itertools.product(*(axes[name] for name in names)):
        yield dict(zip(names, combination))


def table_change(old, new):
    worst, where = 0.0, {}
    for point in grid(old, new):
        change = new.at(point) - old.at(point)
        if abs(change) > abs(worst) or not where:
            worst, where = change, point
    return worst, where


def point_text(point):
    if not point:
        return "scalar"
    return " ".join(f"{SHORT.get(name, name)}={value:g}" for name, value in point.items())


def compare_liberty(corner, old, new):
    print(RULE)
    print(f"Liberty {corner}")
    print(RULE)

    added = sorted(set(new.arcs) - set(old.arcs))
    removed = sorted(set(old.arcs) - set(new.arcs))
    for key in removed:
        print(f"  removed arc    {arc_name(key)}")
    for key in added:
        print(f"  added arc      {arc_name(key)}")

    # arcs in both
    changes = []
    for key in sorted(set(old.arcs) & set(new.arcs)):
        before, after = old.arcs[key], new.arcs[key]
        for table in sorted(set(before) ^ set(after)):
            side = "added" if table in after else "removed"
            print(f"  {side + ' table':<14} {table} on {arc_name(key)}")
        worst = (0.0, "", {})
        for table in sorted(set(before) & set(after)):
            change, point = table_change(before[table], after[table])
            if abs(change) > abs(worst[0]) or not worst[1]:
                worst = (change, table, point)
        changes.append((key, *worst))
    changes.sort(key=lambda item: -abs(item[1]))
    over = [item for item in changes if abs(item[1]) > LIMIT_NS]
    clocked = [item for item in changes if item[0][2] in ("rising_edge", "falling_edge")]

    # pin attributes
    pin_changes = []
    for pin in sorted(set(old.pins) ^ set(new.pins)):
        print(f"  {('added' if pin in new.pins else 'removed') + ' pin':<14} {pin}")
    for pin in sorted(set(old.pins) & set(new.pins)):
        before, after = old.pins[pin], new.pins[pin]
        for name in sorted(set(before) | set(after)):
            if not ("capacitance" in name or name.startswith(("max_", "min_"))):
                if before.get(name) != after.get(name):
                    print(f"  pin {pin} {name}: {before.get(name)} -> {after.get(name)}")
                continue
            first, second = before.get(name), after.get(name)
            if first is None or second is None or isinstance(first, str) or isinstance(second, str):
                if first != second:
                    print(f"  pin {pin} {name}: {first} -> {second}")
                continue
            first = first if isinstance(first, tuple) else (first,)
            second = second if isinstance(second, tuple) else (second,)
            if len(first) != len(second):
                print(f"  pin {pin} {name}: {first} -> {second}")
                continue
            old_scale, new_scale = ((old.cap, new.cap) if "capacitance" in name
                                    else (old.time, new.time))
            delta = max((b * new_scale - a * old_scale for a, b in zip(first, second)),
                        key=abs, default=0.0)
            pin_changes.append((abs(delta), delta, pin, name))
    pin_changes.sort(reverse=True)

    # summary
    print()
    if changes and changes[0][1]:
        key, change, table, point = changes[0]
        largest = f"{change:+.4f} ns {table} at {point_text(point)} on {arc_name(key)}"
    else:
        largest = "none"
    print(f"  {corner}  arcs {len(old.arcs)} -> {len(new.arcs)}  added {len(added)}"
          f"  removed {len(removed)}  changed over 1 ps {len(over)}  largest {largest}")
    if clocked and clocked[0][1]:
        key, change, table, point = clocked[0]
        print(f"  clock to output  {len(clocked)} arcs  largest {change:+.4f} ns {table}"
              f" at {point_text(point)} on {arc_name(key)}")
    if pin_changes and pin_changes[0][0]:
        _, delta, pin, name = pin_changes[0]
        unit = "pF" if "capacitance" in name else "ns"
        moved = [item for item in pin_changes if item[0] > 0]
        pins = len({item[2] for item in moved})
        print(f"  pin attributes  {len(moved)} changed on {pins} pins"
              f"  largest {delta:+.6f} {unit} {name} on {pin}")

    # largest changes
    print()
    print(f"  {'change ns':>10}  {'table':<16}  {'at':<24}  arc")
    for key, change, table, point in [item for item in changes if item[1]][:TOP]:
        print(f"  {change:>+10.4f}  {table:<16}  {point_text(point):<24}  {arc_name(key)}")
    print()
    print(f"  {'change':>10}  {'attribute':<24}  pin")
    for _, delta, pin, name in [item for item in pin_changes if item[0]][:TOP]:
        unit = "pF" if "capacitance" in name else "ns"
        print(f"  {delta:>+10.6f}  {name + ' ' + unit:<24}  {pin}")
    print()


# ------------------------------------------------------------------------------
# SDC comparison
# ------------------------------------------------------------------------------

NUMBER = re.compile(r"(?<![\w.\[$])[-+]?(?:\d+\.\d*|\.\d+|\d+)(?:[eE][-+]?\d+)?(?![\w.\]])")


def sdc_lines(path):
    commands, comments = [], []
    for line in Path(path).read_text().splitlines():
        text = line.strip()
        if not text:
            continue
        (comments if text.startswith("#") else commands).append(text)
    if not commands:
        raise ParseError(f"{path}: no commands")
    return commands, comments


def compare_lines(label, before, after):
    shape = [" ".join(NUMBER.sub("#", line).split()) for line in before]
    other = [" ".join(NUMBER.sub("#", line).split()) for line in after]
    differing, worst = [], (0.0, None, None)
    matcher = difflib.SequenceMatcher(None, shape, other, autojunk=False)
    for op, low, high, start, end in matcher.get_opcodes():
        if op != "equal":
            differing += [f"    - {line}" for line in before[low:high]]
            differing += [f"    + {line}" for line in after[start:end]]
            continue
        for first, second in zip(before[low:high], after[start:end]):
            for a, b in zip(NUMBER.findall(first), NUMBER.findall(second)):
                delta = float(b) - float(a)
                if abs(delta) > abs(worst[0]):
                    worst = (delta, first, second)
    if worst[1] is None:
        print(f"  {label}, same structure: numbers equal")
    else:
        print(f"  {label}, same structure: largest change {worst[0]:+.6g} in")
        print(f"    - {worst[1]}")
        print(f"    + {worst[2]}")
    print(f"  {label}, structure differs: {len(differing) or 'none'}")
    for line in differing:
        print(line)


def compare_sdc(mode, corner, old_path, new_path):
    before, old_comments = sdc_lines(old_path)
    after, new_comments = sdc_lines(new_path)
    print(f"SDC {mode} {corner}")
    compare_lines("commands", before, after)
    compare_lines("comments", old_comments, new_comments)
    print()


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    if len(sys.argv) != 3:
        print(__doc__.strip())
        return 1
    old_dir, new_dir = Path(sys.argv[1]), Path(sys.argv[2])

    libs = [f"{DESIGN}_{corner}.lib" for corner in CORNERS]
    sdcs = [f"{DESIGN}_{mode}_{corner}.sdc" for mode in MODES for corner in CORNERS]
    missing = [str(folder / name) for folder in (old_dir, new_dir) for name in libs + sdcs
               if not (folder / name).is_file()]
    if missing:
        print("VIEWS COMPARE FAIL: missing " + ", ".join(missing))
        return 1

    print(f"Old release  {old_dir}")
    print(f"New release  {new_dir}")
    print()
    try:
        for corner in CORNERS:
            name = f"{DESIGN}_{corner}.lib"
            compare_liberty(corner, Library(old_dir / name), Library(new_dir / name))
        print(RULE)
        print("SDC")
        print(RULE)
        for mode in MODES:
            for corner in CORNERS:
                name = f"{DESIGN}_{mode}_{corner}.sdc"
                compare_sdc(mode, corner, old_dir / name, new_dir / name)
    except (ParseError, OSError, ValueError, IndexError) as error:
        print(f"VIEWS COMPARE FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
