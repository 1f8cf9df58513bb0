#!/usr/bin/env python3
# ==============================================================================
# eco_resolve.py  ECO file to cell and pin edits of a netlist
# ==============================================================================
"""Resolve the ECO file against the routed netlist of the start layout.

usage: eco_resolve.py ROUTED.v CHANGES.eco EDITS.tcl SUMMARY.txt

EDITS.tcl holds one command for each new cell and each moved pin, for the
layout script. SUMMARY.txt lists the same edits with their reasons.
"""

import re
import sys
from collections import defaultdict

# ------------------------------------------------------------------------------
# Netlist reader
# ------------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhd][0-9a-fA-F_xz]+|\d+|\S")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
SCAN_PINS = {"SCD", "SCE", "CLK", "RESET_B"}


def fail(message):
    print(f"ECO ERROR: {message}", file=sys.stderr)
    sys.exit(1)


def is_output(cell_type, pin):
    if cell_type.startswith("RM_"):
        return pin.startswith("A_DOUT")
    return pin in OUTPUT_PINS


def sequential(cell_type):
    return cell_type.startswith("RM_") or "df" in cell_type or "lgcp" in cell_type


class Netlist:
    def __init__(self, path):
        self.widths = {}
        self.inputs = []
        self.outputs = []
        self.cells = {}
        self.read(path)
        self.drivers = {}
        self.loads = defaultdict(list)
        for name, (cell_type, pins) in self.cells.items():
            for pin, net in pins:
                if is_output(cell_type, pin):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def bits(self, name):
        width = self.widths.get(name)
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        tokens = TOKEN.findall(text)
        position = 0

        def name_of(token):
            return token[1:] if token.startswith("\\") else token

        def net_ref(i):
            token = tokens[i]
            if token == "{":
                bits = []
                i += 1
                while tokens[i] != "}":
                    part, i = net_ref(i)
                    bits += part
                    if tokens[i] == ",":
                        i += 1
                return bits, i + 1
            if "'" in token:
                size, value = token.split("'")
                base = {"b": 2, "h": 16, "d": 10}[value[0]]
                number = int(value[1:].replace("_", ""), base)
                return [f"1'b{(number >> k) & 1}" for k in range(int(size) - 1, -1, -1)], i + 1
            name = name_of(token)
            if i + 1 < len(tokens) and tokens[i + 1] == "[":
                return [f"{name}[{int(tokens[i + 2])}]"], i + 4
            return self.bits(name), i + 1

        while position < len(tokens):
            token = tokens[position]
            if token in ("input", "output", "wire"):
                position += 1
                width = None
                if tokens[position] == "[":
                    width = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        name = name_of(tokens[position])
                        if width:
                            self.widths[name] = width
                        if token == "input":
                            self.inputs.append(name)
                        elif token == "output":
                            self.outputs.append(name)
                    position += 1
                position += 1
            elif token == "module":
                while tokens[position] != ";":
                    position += 1
                position += 1
            elif token == "endmodule":
                position += 1
            elif token == "assign":
                fail(f"{path}: assign statements are not read")
            else:
                cell_type = token
                instance = name_of(tokens[position + 1])
                position += 3
                pins = []
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    pin = tokens[position + 1]
                    position += 3
                    if tokens[position] == ")":
                        position += 1
                        continue
                    bits, position = net_ref(position)
                    position += 1
                    if len(bits) == 1:
                        pins.append((pin, bits[0]))
                    else:
                        for k, bit in enumerate(bits):
                            pins.append((f"{pin}[{len(bits) - 1 - k}]", bit))
                position += 2
                self.cells[instance] = (cell_type, pins)

    def pin_net(self, instance, pin):
        for p, net in self.cells[instance][1]:
            if p == pin:
                return net
        fail(f"{instance} has no pin {pin}")


# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

class Resolver:
    def __init__(self, netlist):
        self.netlist = netlist
        self.new_cells = {}
        self.instances = {}
        self.commands = []
        self.summary = []
        self.reason = None
        self.registers = {}
        for instance in netlist.cells:
            self.registers.setdefault(instance.split("$")[0], []).append(instance)

    def register(self, name):
        found = self.registers.get(name, [])
        if len(found) != 1:
            fail(f"register {name} matches {len(found)} cells of the start netlist")
        return found[0]

    def source(self, text):
        if text in self.new_cells:
            return self.new_cells[text]
        if text.startswith("d:"):
            return self.netlist.pin_net(self.register(text[2:]), "D")
        if text.startswith("out:"):
            instance = text[4:]
            if instance not in self.netlist.cells:
                fail(f"cell {instance} is not in the start netlist")
            cell_type, pins = self.netlist.cells[instance]
            return [n for p, n in pins if is_output(cell_type, p)][0]
        return self.netlist.pin_net(self.register(text), "Q")

    def note(self, line):
        self.summary.append(line)

    def create(self, name, cell_type, inputs, output_pin, instance=None):
        instance = instance or f"eco_{name}"
        net = f"{instance}_net"
        self.commands.append(f"eco_cell {{{instance}}} {{{net}}} {cell_type}")
        for pin, net_in in inputs:
            self.commands.append(f"eco_connect {{{instance}}} {pin} {{{net_in}}}")
        self.commands.append(f"eco_connect {{{instance}}} {output_pin} {{{net}}}")
        self.new_cells[name] = net
        self.instances[net] = instance
        return net

    def move(self, instance, pin, net):
        old = self.netlist.pin_net(instance, pin)
        self.commands.append(f"eco_connect {{{instance}}} {pin} {{{net}}}")
        cell_type, pins = self.netlist.cells[instance]
        self.netlist.cells[instance] = (cell_type, [(p, net if p == pin else n) for p, n in pins])
        self.netlist.loads[old].remove((instance, pin))
        self.netlist.loads[net].append((instance, pin))
        return old

    # cell NAME TYPE PIN=SOURCE ...
    def cell(self, words):
        name, cell_type = words[0], words[1]
        inputs = []
        for word in words[2:]:
            pin, source = word.split("=", 1)
            inputs.append((pin, self.source(source)))
        output_pin = "X" if re.search(r"_(or|and|mux|xor)\d|_buf_", cell_type) else "Y"
        net = self.create(name, cell_type, inputs, output_pin)
        self.netlist.cells[net] = (cell_type, inputs + [(output_pin, net)])
        self.netlist.drivers[net] = (net, output_pin)
        for pin, net_in in inputs:
            self.netlist.loads[net_in].append((net, pin))
        self.note(f"  new cell {self.instances[net]} ({cell_type}) " + " ".join(f"{p}={n}" for p, n in inputs))

    # tie NAME TYPE: a tie cell under the netlist name NAME
    def tie(self, words):
        name, cell_type = words
        output_pin = {"sg13g2_tiehi": "L_HI", "sg13g2_tielo": "L_LO"}.get(cell_type)
        if output_pin is None:
            fail(f"{cell_type} is not a tie cell")
        net = self.create(name, cell_type, [], output_pin, instance=name)
        self.netlist.cells[net] = (cell_type, [(output_pin, net)])
        self.netlist.drivers[net] = (net, output_pin)
        self.note(f"  new cell {name} ({cell_type})")

    # connect REGISTER PIN SOURCE
    def connect(self, words):
        instance = self.register(words[0])
        net = self.source(words[2])
        old = self.move(instance, words[1], net)
        self.note(f"  {instance}/{words[1]}: {old} -> {net}")

    # substitute REGISTER SOURCE outside PATH
    def substitute(self, words):
        netlist = self.netlist
        start = netlist.pin_net(self.register(words[0]), "Q")
        replacement = self.source(words[1])
        inside = words[3]

        # End points that the register output reaches through logic
        def classes_of(instance, pin):
            cell_type = netlist.cells[instance][0]
            if pin in SCAN_PINS or instance.startswith("eco_"):
                return {"inside"}
            return {"inside"} if instance.startswith(inside) else {"outside"}

        cone = []
        order = {}
        stack = [start]
        seen = {start}
        while stack:
            net = stack.pop()
            for instance, pin in netlist.loads[net]:
                cell_type, pins = netlist.cells[instance]
                if sequential(cell_type) or instance.startswith("eco_"):
                    continue
                if instance not in order:
                    order[instance] = len(cone)
                    cone.append(instance)
                    for p, n in pins:
                        if is_output(cell_type, p) and n not in seen:
                            seen.add(n)
                            stack.append(n)

        reach = {}

        def reach_of(net, depth=0):
            if net in reach:
                return reach[net]
            result = set()
            for instance, pin in netlist.loads[net]:
                cell_type, pins = netlist.cells[instance]
                if sequential(cell_type) or instance.startswith("eco_"):
                    result |= classes_of(instance, pin)
                else:
                    for p, n in pins:
                        if is_output(cell_type, p):
                            result |= reach_of(n, depth + 1)
            if net in netlist.outputs or net in netlist.port_bits_out:
                result.add("outside")
            reach[net] = result
            return result

        netlist.port_bits_out = set(b for name in netlist.outputs for b in netlist.bits(name))
        sys.setrecursionlimit(100000)
        reach_of(start)

        # Topological order of the cone from the register output
        level = {start: 0}
        ordered = []
        pending = list(cone)
        placed = set()
        while pending:
            progress = False
            for instance in list(pending):
                cell_type, pins = netlist.cells[instance]
                ins = [n for p, n in pins if not is_output(cell_type, p)]
                if all(n not in seen or n in level for n in ins):
                    out = [n for p, n in pins if is_output(cell_type, p)][0]
                    level[out] = 1 + max(level.get(n, 0) for n in ins)
                    ordered.append(instance)
                    pending.remove(instance)
                    progress = True
            if not progress:
                fail("the substituted register feeds a loop of logic")

        version = {start: replacement}
        copied = 0
        rewired = 0
        end_points = []
        for instance in ordered:
            cell_type, pins = netlist.cells[instance]
            out_pin, out = [(p, n) for p, n in pins if is_output(cell_type, p)][0]
            classes = reach[out]
            if "outside" not in classes:
                continue
            changed_inputs = [(p, n) for p, n in pins
                              if not is_output(cell_type, p) and n in version and version[n] != n]
            if classes == {"outside"}:
                version[out] = out
                if not changed_inputs:
                    continue
                for p, n in changed_inputs:
                    self.move(instance, p, version[n])
                    rewired += 1
                self.note(f"  {instance}/" + ", ".join(f"{p}: {n} -> {version[n]}" for p, n in changed_inputs))
            else:
                name = f"copy_{instance.strip('_')}"
                inputs = [(p, version.get(n, n)) for p, n in pins if not is_output(cell_type, p)]
                net = self.create(name, cell_type, inputs, out_pin)
                netlist.cells[net] = (cell_type, inputs + [(out_pin, net)])
                netlist.drivers[net] = (net, out_pin)
                version[out] = net
                copied += 1
                self.note(f"  new cell {self.instances[net]} ({cell_type}), copy of {instance} for the end points outside {inside}")
        # End points outside that still read an old net
        for net, new in list(version.items()):
            if new == net:
                continue
            for instance, pin in list(netlist.loads[net]):
                cell_type = netlist.cells[instance][0]
                if (sequential(cell_type) or instance.startswith("eco_")) and classes_of(instance, pin) == {"outside"}:
                    self.move(instance, pin, new)
                    end_points.append(f"{instance}/{pin}")
                    self.note(f"  {instance}/{pin}: {net} -> {new}")
        self.note(f"  cone of {len(cone)} gates: {rewired} inputs rewired, {copied} gates copied, "
                  f"{len(end_points)} register inputs moved")

    def run(self, path):
        for line in open(path):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            keyword, rest = line.split(None, 1)
            if keyword == "reason":
                self.summary.append(f"reason {rest}")
                continue
            words = rest.split()
            if keyword == "cell":
                self.cell(words)
            elif keyword == "tie" and len(words) == 2:
                self.tie(words)
            elif keyword in ("spare", "spare_tie", "spare_lattice", "spare_reach", "spare_spread"):
                self.commands.append(f"{keyword} " + " ".join(words))
                self.summary.append(f"  {keyword} " + " ".join(words))
            elif keyword == "connect":
                self.connect(words)
            elif keyword == "substitute":
                if len(words) != 4 or words[2] != "outside":
                    fail(f"cannot read: {line}")
                self.substitute(words)
            else:
                fail(f"cannot read: {line}")


def main():
    netlist = Netlist(sys.argv[1])
    netlist.port_bits_out = set()
    resolver = Resolver(netlist)
    resolver.run(sys.argv[2])
    with open(sys.argv[3], "w") as out:
        out.write("# Generated by eco/eco_resolve.py from the ECO file and the start netlist\n")
        out.write("\n".join(resolver.commands) + "\n")
    with open(sys.argv[4], "w") as out:
        out.write("\n".join(resolver.summary) + "\n")


if __name__ == "__main__":
    main()
