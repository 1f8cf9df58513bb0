# ==============================================================================
# gate_netlist.py  Reader of a flat routed Verilog netlist
# ==============================================================================

import re

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);\s*$", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def plain(name):
    """Net or instance name without Verilog or SAIF escapes."""
    return name.strip().lstrip("\\").replace("\\", "")


def net_bits(expression):
    """Nets of one connection, most significant bit first."""
    expression = expression.strip()
    if expression.startswith("{"):
        return [plain(part) for part in expression[1:-1].split(",")]
    return [plain(expression)] if expression else []


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.ports = {}
        for direction, high, low, name in PORT.findall(text):
            if high:
                for bit in range(int(low), int(high) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction

        # pins of every instance, bus pins split into bits
        self.cells = {}
        self.pins = {}
        for cell, name, body in INSTANCE.findall(text):
            if cell in KEYWORDS:
                continue
            name = plain(name)
            pins = {}
            for pin, expression in CONNECTION.findall(body):
                bits = net_bits(expression)
                if len(bits) == 1 and not expression.strip().startswith("{"):
                    pins[pin] = bits[0]
                else:
                    for index, net in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = net
            self.cells[name] = cell
            self.pins[name] = pins

        # pins on every net
        self.net_pins = {}
        for name, pins in self.pins.items():
            for pin, net in pins.items():
                self.net_pins.setdefault(net, []).append((name, pin))
