#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"""
    \s+ | //[^\n]* | /\*.*?\*/ | \(\*.*?\*\)
  | (?P<escaped>\\\S+)
  | (?P<word>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>.)
""", re.S | re.X)
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
DECLARATIONS = ("input", "output", "inout", "wire", "tri", "supply0", "supply1")

KIT_CELL = re.compile(r".*_ASAP7_75t_(R|L|SL)$")
KIT_OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
MACRO = re.compile(r"fakeram\w*$")
MACRO_OUTPUTS = {"rd_out"}
BUFFER = re.compile(r"(BUFx|HB\d|INVx)")


class NetlistError(Exception):
    pass


def constant_bits(text):
    if "'" not in text:
        return format(int(text), "032b")
    width, value = text.replace(" ", "").replace("_", "").split("'")
    value = value.lstrip("sS")
    base, digits = value[0].lower(), value[1:].lower()
    if base == "b":
        bits = digits
    elif base in "oh" and re.fullmatch(r"[0-9a-f]+", digits):
        bits = "".join(format(int(digit, 16), "04b" if base == "h" else "03b") for digit in digits)
    elif base == "d" and digits.isdigit():
        bits = format(int(digits), "b")
    else:
        raise NetlistError(f"constant {text} is not understood")
    width = int(width) if width else max(len(bits), 32)
    return bits.rjust(width, "0")[-width:]


class Netlist:
    def __init__(self, text, path):
        self.path = path
        self.tokens = [(match.lastgroup, match.group(match.lastgroup))
                       for match in TOKEN.finditer(text) if match.lastgroup]
        self.position = 0
        self.ranges = {}
        self.ports = {}
        self.instances = {}
        self.assigns = []
        modules = 0
        while self.peek()[0] is not None:
            if self.take()[1] == "module":
                modules += 1
                if modules > 1:
                    raise NetlistError(f"{path}: more than one module, so the netlist is not flat")
                self.module()
        if modules == 0:
            raise NetlistError(f"{path}: no module")

    # tokens

    def peek(self):
        if self.position >= len(self.tokens):
            return (None, None)
        return self.tokens[self.position]

    def take(self, expected=None):
        kind, value = self.peek()
        if kind is None:
            raise NetlistError(f"{self.path}: unexpected end of file")
        if expected is not None and value != expected:
            raise NetlistError(f"{self.path}: expected '{expected}', found '{value}' at token {self.position}")
        self.position += 1
        return kind, value

    def name(self):
        kind, value = self.take()
        if kind == "escaped":
            value = value[1:]
            return value if SIMPLE_NAME.match(value) else "\\" + value
        if kind != "word":
            raise NetlistError(f"{self.path}: expected a name, found '{value}' at token {self.position}")
        return value

    def integer(self):
        kind, value = self.take()
        if kind != "number" or not value.isdigit():
            raise NetlistError(f"{self.path}: expected an index, found '{value}'")
        return int(value)

    # statements

    def module(self):
        self.name()
        while self.take()[1] != ";":
            pass
        while self.peek()[1] != "endmodule":
            word = self.peek()[1]
            if word in DECLARATIONS:
                self.declaration()
            elif word == "assign":
                self.take()
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                if len(left) != len(right):
                    right = (["1'b0"] * len(left) + right)[-len(left):]
                self.assigns.append((left, right))
            else:
                self.instance()
        self.take("endmodule")

    def declaration(self):
        kind = self.take()[1]
        bounds = None
        if self.peek()[1] == "[":
            self.take()
            msb = self.integer()
            self.take(":")
            lsb = self.integer()
            self.take("]")
            bounds = (msb, lsb)
        while True:
            name = self.name()
            if bounds:
                self.ranges[name] = bounds
            if kind in ("input", "output", "inout"):
                self.ports[name] = kind
            if kind in ("supply0", "supply1"):
                self.assigns.append((self.bits(name), [f"1'b{kind[-1]}"] * len(self.bits(name))))
            if self.take()[1] == ";":
                return

    def instance(self):
        cell = self.name()
        if self.peek()[1] == "#":
            self.take()
            self.skip_group()
        name = self.name()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                raise NetlistError(f"{self.path}: {name} has a connection by position")
            self.take(".")
            pin = self.name()
            self.take("(")
            pins[pin] = self.expression() if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        if name in self.instances:
            raise NetlistError(f"{self.path}: two instances named {name}")
        self.instances[name] = (cell, pins)

    def skip_group(self):
        depth = 0
        while True:
            value = self.take()[1]
            depth += {"(": 1, ")": -1}.get(value, 0)
            if depth == 0:
                return

    def expression(self):
        kind, value = self.peek()
        if value == "{":
            self.take()
            if self.peek()[0] == "number" and self.tokens[self.position + 1][1] == "{":
                count = self.integer()
                inner = self.expression()
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits += self.expression()
                if self.take()[1] == "}":
                    return bits
        if kind == "number":
            self.take()
            return [f"1'b{bit}" for bit in constant_bits(value)]
        name = self.name()
        if self.peek()[1] != "[":
            return self.bits(name)
        self.take()
        msb = self.integer()
        lsb = msb
        if self.peek()[1] == ":":
            self.take()
            lsb = self.integer()
        self.take("]")
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def is_constant(net):
    return net.startswith("1'b")


def label(name):
    return name.lstrip("\\")


class Connectivity:
    """nets joined through assigns, with every pin and port on each"""

    def __init__(self, netlist):
        self.netlist = netlist
        self.parent = {}
        tied = []
        for left, right in netlist.assigns:
            for target, source in zip(left, right):
                if is_constant(source):
                    tied.append((target, source))
                elif not is_constant(target):
                    self.join(target, source)
        self.constants = {}
        for target, value in tied:
            self.constants.setdefault(self.root(target), set()).add(value)
        self.port_directions = {}
        self.pins = {}
        for port, direction in netlist.ports.items():
            for net in netlist.bits(port):
                self.port_directions[net] = direction
                self.pins.setdefault(self.root(net), []).append(("port", net))
        for name, (cell, pins) in netlist.instances.items():
            for pin, nets in pins.items():
                for index, net in enumerate(nets):
                    if not is_constant(net):
                        pin_bit = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]"
                        self.pins.setdefault(self.root(net), []).append((name, pin_bit))

    def root(self, net):
        path = []
        while self.parent.get(net, net) != net:
            path.append(net)
            net = self.parent[net]
        for step in path:
            self.parent[step] = net
        return net

    def join(self, first, second):
        first, second = self.root(first), self.root(second)
        if first != second:
            self.parent[first] = second

    def direction(self, name, pin_bit):
        if name == "port":
            return {"input": "output", "output": "input"}.get(self.port_directions[pin_bit], "unknown")
        cell = self.netlist.instances[name][0]
        pin = pin_bit.split("[")[0]
        if KIT_CELL.match(cell):
            return "output" if pin in KIT_OUTPUTS else "input"
        if MACRO.match(cell):
            return "output" if pin in MACRO_OUTPUTS else "input"
        return "unknown"

    def drivers(self, net):
        """constants, and pins that are outputs or of unknown direction"""
        if is_constant(net):
            return [("constant", net)]
        net = self.root(net)
        found = [("constant", value) for value in sorted(self.constants.get(net, ()))]
        for name, pin_bit in self.pins.get(net, []):
            if self.direction(name, pin_bit) != "input":
                found.append((name, pin_bit))
        return found

    def loads(self, net):
        return [(name, pin_bit) for name, pin_bit in self.pins.get(self.root(net), [])
                if self.direction(name, pin_bit) == "input"]

    def cell(self, driver):
        return None if driver[0] in ("constant", "port") else self.netlist.instances[driver[0]][0]

    def describe(self, driver):
        name, pin_bit = driver
        if name == "constant":
            return pin_bit
        if name == "port":
            return f"port {pin_bit}"
        text = f"{self.cell(driver)} {label(name)} pin {pin_bit}"
        if self.direction(name, pin_bit) == "unknown":
            text += " of unknown direction"
        return text

    def source(self, driver):
        """follows buffers and inverters back from a driver"""
        steps = inversions = 0
        while self.cell(driver) and KIT_CELL.match(self.cell(driver)) and BUFFER.match(self.cell(driver)):
            inputs = self.netlist.instances[driver[0]][1].get("A", [])
            upstream = self.drivers(inputs[0]) if len(inputs) == 1 else []
            if len(upstream) != 1:
                break
            inversions += self.cell(driver).startswith("INV")
            driver = upstream[0]
            steps += 1
        return driver, steps, inversions

    def driven_by(self, net):
        drivers = self.drivers(net)
        text = ", ".join(self.describe(driver) for driver in drivers) or "nothing"
        if len(drivers) == 1:
            source, steps, inversions = self.source(drivers[0])
            if steps:
                text += f", from {self.describe(source)} through {steps} stages of buffers and inverters"
                text += " (inverted)" if inversions % 2 else ""
        return drivers, text


def single(pins, pin):
    nets = pins.get(pin, [])
    return nets[0] if len(nets) == 1 else None


def check_macro(connectivity, name):
    """returns the macro's gate, what holds its SE and what is wrong"""
    netlist = connectivity.netlist
    clock = single(netlist.instances[name][1], "clk")
    if clock is None:
        return None, None, ["clk is not connected to one net"]
    drivers, text = connectivity.driven_by(clock)
    if len(drivers) != 1 or drivers[0][1] != "GCLK" or not (connectivity.cell(drivers[0]) or "").startswith("ICG"):
        return None, None, [f"clk on {clock}, driven by {text}, not by a clock gate's GCLK"]
    gate = drivers[0][0]
    gate_pins = netlist.instances[gate][1]
    problems = []
    held = None

    # nothing else on the gated clock
    others = [(other, pin) for other, pin in connectivity.loads(clock)
              if not (pin == "clk" and MACRO.match(netlist.instances[other][0]))]
    if others:
        listed = ", ".join(f"{label(other)} pin {pin}" for other, pin in others[:3])
        more = f" and {len(others) - 3} more" if len(others) > 3 else ""
        problems.append(f"gate {label(gate)} also drives {listed}{more}")

    # test enable
    enable = single(gate_pins, "SE")
    if enable is None:
        problems.append("SE not held low: it is not connected to one net")
    elif is_constant(enable) and enable != "1'b0":
        problems.append(f"SE not held low: tied to {enable}")
    else:
        drivers, text = connectivity.driven_by(enable)
        tied = drivers and all(driver == ("constant", "1'b0")
                               or (driver[1] == "L" and (connectivity.cell(driver) or "").startswith("TIELO"))
                               for driver in drivers)
        if not tied:
            problems.append(f"SE not held low: {enable} is driven by {text}")
        held = text

    # clock enable
    enable = single(gate_pins, "ENA")
    if enable is None:
        problems.append("ENA is not connected to one net")
    elif is_constant(enable):
        problems.append(f"ENA tied to {enable}")
    else:
        drivers, text = connectivity.driven_by(enable)
        if len(drivers) != 1:
            problems.append(f"ENA on {enable} is driven by {text}")
        else:
            source = connectivity.source(drivers[0])[0]
            if source[0] == "constant" or (connectivity.cell(source) or "").startswith("TIE"):
                problems.append(f"ENA tied: {enable} is driven by {text}")
    return gate, held, problems


def main():
    parser = argparse.ArgumentParser(description="SRAM clock gates of a flat netlist")
    parser.add_argument("netlist")
    parser.add_argument("--expect", type=int, required=True, help="number of SRAM macros")
    args = parser.parse_args()

    try:
        netlist = Netlist(Path(args.netlist).read_text(), args.netlist)
    except (NetlistError, OSError, UnicodeDecodeError) as error:
        print(f"SRAM GATES FAIL: {error}")
        return 2
    connectivity = Connectivity(netlist)

    macros = sorted(name for name, (cell, _) in netlist.instances.items() if MACRO.match(cell))
    results = [(name, *check_macro(connectivity, name)) for name in macros]
    served = {}
    for name, gate, _, _ in results:
        if gate:
            served.setdefault(gate, []).append(name)

    failed = 0
    for name, gate, held, problems in results:
        cell = netlist.instances[name][0]
        if gate and len(served[gate]) > 1:
            problems.append(f"gate {label(gate)} clocks {len(served[gate])} macros")
        if problems:
            failed += 1
        for problem in problems:
            print(f"FAIL  {label(name)} ({cell}): {problem}")
        if not problems:
            gate_cell = netlist.instances[gate][0]
            print(f"pass  {label(name)} ({cell}): gate {label(gate)} ({gate_cell}), SE held low by {held}")

    if not macros:
        print("SRAM GATES FAIL: no SRAM macro in the netlist")
        return 1
    summary = f"{len(macros)} macros, expected {args.expect}, {failed} failing, {len(served)} gates"
    if failed or len(macros) != args.expect:
        print(f"SRAM GATES FAIL: {summary}")
        return 1
    print(f"SRAM GATES PASS: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
