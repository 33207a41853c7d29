#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM_DIR = Path(os.environ.get("PLATFORM_DIR", FLOW_HOME / "platforms" / "asap7"))

# chain assignment of each level, as the specification's scan table gives it
LEVELS = {
    "view_engine": {"chains": 4, "ring_chains": set(), "partitions": {}},
    "palani_bp": {
        "chains": 21,
        "ring_chains": {4},
        "partitions": {f"u_engine_{n}": 5 + 4 * n for n in range(4)},
    },
}

TOKEN = re.compile(r"""
    \s+ | //[^\n]* | /\*.*?\*/
  | (?P<escaped>\\\S+)
  | (?P<word>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>.)
""", re.S | re.X)
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
DECLARATIONS = ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1")


class NetlistError(Exception):
    pass


def cell_base(cell):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", cell)


def is_flop(cell):
    return re.match(r"(SDF|DFF)", cell) is not None


def is_scan_flop(cell):
    return cell.startswith("SDF")


def is_buffer(cell):
    return re.match(r"(BUFx|HB\d)", cell) is not None


def is_inverter(cell):
    return cell.startswith("INV")


def is_clock_gate(cell):
    return cell.startswith("ICG")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


class Parser:
    def __init__(self, text, path):
        self.path = path
        self.tokens = [(match.lastgroup, match.group(match.lastgroup))
                       for match in TOKEN.finditer(text) if match.lastgroup]
        self.position = 0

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
            raise NetlistError(f"{self.path}: expected a name, found '{value}'")
        return value

    def number(self):
        return int(self.take()[1])

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            if self.peek()[1] != "module":
                self.take()
                continue
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        self.take("module")
        module = Module(self.name())
        while self.take()[1] != ";":
            pass
        while self.peek()[1] != "endmodule":
            word = self.peek()[1]
            if word in DECLARATIONS:
                self.declaration(module)
            elif word == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            else:
                self.instance(module)
        self.take("endmodule")
        return module

    def declaration(self, module):
        kind = self.take()[1]
        bounds = None
        if self.peek()[1] == "[":
            self.take()
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
            bounds = (msb, lsb)
        while True:
            name = self.name()
            if bounds:
                module.ranges[name] = bounds
            if kind in ("input", "output", "inout"):
                module.ports[name] = kind
            if self.take()[1] == ";":
                return

    def instance(self, module):
        cell = self.name()
        if self.peek()[1] == "#":
            self.take()
            self.skip_group()
        name = self.name()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.name()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def skip_group(self):
        depth = 0
        while True:
            value = self.take()[1]
            depth += {"(": 1, ")": -1}.get(value, 0)
            if depth == 0:
                return

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take()[1] == "}":
                    return bits
        if kind == "number":
            self.take()
            width = int(value.split("'")[0] or 1) if "'" in value else 32
            return ["constant"] * width
        name = self.name()
        if self.peek()[1] != "[":
            return module.bits(name)
        self.take()
        msb = self.number()
        lsb = msb
        if self.peek()[1] == ":":
            self.take()
            lsb = self.number()
        self.take("]")
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def read_netlist(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error}")
    return Parser(text, path).modules()


def read_port_directions(paths):
    directions = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
        for module in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            ports = directions.setdefault(module.group(1), {})
            for declaration in re.finditer(
                    r"\b(input|output|inout)\b\s*(?:wire|logic|reg)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?"
                    r"([^;()]*?)(?=;|\)|\b(?:input|output|inout)\b)", module.group(2), re.S):
                for name in declaration.group(4).split(","):
                    if name.strip():
                        ports[name.strip()] = declaration.group(1)
    return directions


class Design:
    """one level's netlist with its nets' drivers"""

    def __init__(self, module, cell_ports, partitions):
        self.module = module
        self.partitions = partitions
        self.drivers = {}
        self.instances = {}
        for name, direction in module.ports.items():
            if direction == "input":
                for bit in module.bits(name):
                    self.drivers[bit] = ("port", name, None)
        for cell, name, pins in module.instances:
            connections = {}
            for pin, nets in pins.items():
                pin_bits = self.pin_bits(cell, pin, len(nets))
                for pin_bit, net in zip(pin_bits[-len(nets):] if nets else [], nets[-len(pin_bits):]):
                    connections[pin_bit] = net
            self.instances[name] = (cell, connections)
            for pin_bit, net in connections.items():
                pin = pin_bit.split("[")[0]
                if self.direction(cell, pin, cell_ports) == "output" and net != "constant":
                    self.drive(net, ("instance", name, pin_bit))
        for left, right in module.assigns:
            for net, source in zip(reversed(left), reversed(right)):
                self.drive(net, ("assign", source, None))

    def pin_bits(self, cell, pin, width):
        if cell in self.partitions:
            return self.partitions[cell].module.bits(pin)
        if width == 1:
            return [pin]
        return [f"{pin}[{index}]" for index in range(width - 1, -1, -1)]

    def direction(self, cell, pin, cell_ports):
        if cell in self.partitions:
            return self.partitions[cell].module.ports.get(pin)
        model = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell)
        if model not in cell_ports:
            raise NetlistError(f"no model gives the pins of {cell}")
        return cell_ports[model].get(pin)

    def drive(self, net, driver):
        if net in self.drivers and self.drivers[net] != driver:
            raise NetlistError(f"net {net} has two drivers")
        self.drivers[net] = driver

    def driver(self, net):
        if net == "constant":
            return ("constant", None, None)
        return self.drivers.get(net, ("none", None, None))

    def trace_to_port(self, net, through_gates):
        """follows a net back through buffers, inverters and, for clocks, clock gates"""
        inversions = 0
        for _ in range(10000):
            kind, name, pin = self.driver(net)
            if kind == "port":
                return name, inversions
            if kind == "assign":
                net = name
                continue
            if kind != "instance":
                return None, inversions
            cell, connections = self.instances[name]
            base = cell_base(cell)
            if is_buffer(base) or is_inverter(base):
                inversions += is_inverter(base)
                net = connections.get("A", "constant")
            elif through_gates and is_clock_gate(base) and pin == "GCLK":
                net = connections.get("CLK", "constant")
            else:
                return None, inversions
        return None, inversions

    def trace_chain(self, chain):
        """walks back from scan_out[chain] to scan_in[chain]"""
        net = f"scan_out[{chain}]"
        steps = []
        seen = set()
        while True:
            if net in seen:
                raise NetlistError(f"loop through net {net}")
            seen.add(net)
            kind, name, pin = self.driver(net)
            reader = steps[-1][1] if steps else f"scan_out[{chain}]"
            if kind == "port":
                if net != f"scan_in[{chain}]":
                    raise NetlistError(f"starts at port {net}, not scan_in[{chain}]")
                break
            if kind == "assign":
                net = name
                continue
            if kind == "constant":
                raise NetlistError(f"cut: the input of {reader} is a constant")
            if kind == "none":
                raise NetlistError(f"cut: net {net} into {reader} has no driver")
            cell, connections = self.instances[name]
            base = cell_base(cell)
            if cell in self.partitions and pin.startswith("scan_out["):
                partition_chain = int(pin[len("scan_out["):-1])
                steps.append(("partition", name, partition_chain))
                net = connections.get(f"scan_in[{partition_chain}]", "constant")
            elif is_scan_flop(base) and pin == "QN":
                steps.append(("flop", name, None))
                net = connections.get("SI", "constant")
            elif is_buffer(base):
                steps.append(("buffer", name, None))
                net = connections.get("A", "constant")
            elif is_inverter(base):
                steps.append(("inverter", name, None))
                net = connections.get("A", "constant")
            elif base.startswith("AND2") and pin == "Y":
                # an output gate that scan_en opens in shift
                inputs = [connections.get("A", "constant"), connections.get("B", "constant")]
                enabled = [index for index, source in enumerate(inputs)
                           if self.trace_to_port(source, False) == ("scan_en", 0)]
                if len(enabled) != 1:
                    raise NetlistError(f"passes through {cell} {name}, which scan_en alone does not open")
                steps.append(("gate", name, None))
                net = inputs[1 - enabled[0]]
            else:
                raise NetlistError(f"passes through {cell} {name} pin {pin}")
        steps.reverse()
        return steps


def check_level(design, level, chains, ring_chains, partition_chains, errors):
    """traces every chain and returns one row per chain"""
    module = design.module
    rows = []
    chain_of_flop = {}
    chain_of_partition = {}
    for chain in range(chains):
        row = {"chain": chain, "length": None, "inversions": None, "clock": "-",
               "problems": [], "via": ""}
        rows.append(row)
        try:
            steps = design.trace_chain(chain)
        except NetlistError as error:
            row["problems"].append(str(error))
            continue
        length = 0
        inversions = 0
        clocks = set()
        for kind, name, partition_chain in steps:
            if kind == "flop":
                length += 1
                inversions += 1
                chain_of_flop.setdefault(name, []).append(chain)
                root, _ = design.trace_to_port(design.instances[name][1].get("CLK", "constant"), True)
                clocks.add(root or "unknown")
            elif kind == "inverter":
                inversions += 1
            elif kind == "partition":
                cell = design.instances[name][0]
                inner = partition_chains[cell][partition_chain]
                if inner["length"] is None:
                    row["problems"].append(f"{name} chain {partition_chain} is broken")
                    continue
                length += inner["length"]
                inversions += inner["inversions"]
                chain_of_partition.setdefault((name, partition_chain), []).append(chain)
                row["via"] = f"{name} chain {partition_chain}"
                root, _ = design.trace_to_port(design.instances[name][1].get("clk_core", "constant"), True)
                clocks.add(root or "unknown")
        row["length"] = length
        row["inversions"] = inversions
        row["clock"] = "+".join(sorted(clocks)) or "-"
        if length == 0:
            row["problems"].append("no flop on the chain")
        if len(clocks) > 1:
            row["problems"].append("chain mixes clocks " + ", ".join(sorted(clocks)))
        expected = "clk_ring" if chain in ring_chains else "clk_core"
        if clocks and clocks != {expected}:
            row["problems"].append(f"chain belongs on {expected}")

    # every flop on exactly one chain
    flops = [name for name, (cell, _) in design.instances.items() if is_flop(cell_base(cell))]
    unchained = [name for name in flops if name not in chain_of_flop]
    if unchained:
        errors.append(f"{level}: flops on no chain: {len(unchained)}, first {unchained[0]}")
    for name in flops:
        found = chain_of_flop.get(name, [])
        if len(found) > 1:
            errors.append(f"{level}: flop {name} is on chains {found}")
        if not is_scan_flop(cell_base(design.instances[name][0])):
            errors.append(f"{level}: flop {name} is not a scan flop")
    for name, found in chain_of_flop.items():
        if name not in flops:
            errors.append(f"{level}: chain {found} holds {name}, which is not a flop")

    # scan enable of every flop, clock gate and partition
    sram_clocks = {connections.get("clk") for cell, connections in design.instances.values()
                   if cell.startswith("fakeram")}
    for name, (cell, connections) in design.instances.items():
        base = cell_base(cell)
        pin = "scan_en" if cell in design.partitions else "SE"
        if is_clock_gate(base) and connections.get("GCLK") in sram_clocks:
            # an SRAM's gate has its test enable tied low, so the SRAM stops in shift
            kind, driver, _ = design.driver(connections.get("SE", "constant"))
            tied = kind == "instance" and cell_base(design.instances[driver][0]).startswith("TIELO")
            if not tied:
                errors.append(f"{level}: SE of SRAM clock gate {name} is not tied low")
            continue
        if is_scan_flop(base) or is_clock_gate(base) or cell in design.partitions:
            root, inversions = design.trace_to_port(connections.get(pin, "constant"), False)
            if root != "scan_en" or inversions % 2:
                errors.append(f"{level}: {pin} of {name} is not driven from scan_en through buffers")

    # partition chains and where they sit at this level
    for name, (cell, _) in design.instances.items():
        if cell not in design.partitions:
            continue
        first = LEVELS[level]["partitions"].get(name)
        for partition_chain in range(len(partition_chains[cell])):
            found = chain_of_partition.get((name, partition_chain), [])
            if len(found) != 1:
                errors.append(f"{level}: {name} chain {partition_chain} is on {len(found)} chains {found}")
            elif first is not None and found[0] != first + partition_chain:
                errors.append(f"{level}: {name} chain {partition_chain} is chain {found[0]}, "
                              f"expected {first + partition_chain}")
    return rows, flops


def model_files():
    folder = PLATFORM_DIR / "verilog" / "stdcell"
    files = sorted(folder.glob("asap7sc7p5t_*.v")) + [folder / "empty.v"]
    missing = [str(path) for path in files if not path.is_file()]
    if missing or len(files) < 2:
        raise NetlistError(f"cell models missing in {folder}")
    return files


def simulation_copy(source, target, models):
    # the kit has models for RVT cells only, and LVT and SLVT cells share their function
    text = Path(source).read_text()
    text = re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", text)
    cells = set(re.findall(r"^\s*(\w+_ASAP7_75t_R)\s", text, re.M))
    unknown = sorted(cells - models)
    if unknown:
        raise NetlistError(f"{source}: no simulation model for {', '.join(unknown)}")

    # The cell models have no delay, so a flop whose clock passes through more buffers than its
    # neighbour's could sample the neighbour's new value. Every flop output is delayed by 10 ps
    # to avoid that race.
    if len(re.findall(r"^\s*module\s", text, re.M)) != 1:
        raise NetlistError(f"{source}: one module expected")
    outputs = []

    def delay_output(match):
        connections = re.sub(r"\.QN\(\s*([^()]*?)\s*\)",
                             lambda pin: f".QN(flop_output_{len(outputs)})" if pin.group(1) else pin.group(0),
                             match.group(2))
        if connections != match.group(2):
            outputs.append(re.search(r"\.QN\(\s*([^()]*?)\s*\)", match.group(2)).group(1))
        return match.group(1) + connections

    text = re.sub(r"^(\s*(?:SDF|DFF)\w*_ASAP7_75t_R\s+(?:\\\S+|\w+)\s*\()(.*?\);)",
                  delay_output, text, flags=re.M | re.S)
    header = text.index(");", text.index("module ")) + 2
    wires = "".join(f"\n wire flop_output_{index};" for index in range(len(outputs)))
    assigns = "".join(f" assign #0.01 {net} = flop_output_{index};\n" for index, net in enumerate(outputs))
    end = text.rindex("endmodule")
    text = "`timescale 1ns / 1ps\n" + text[:header] + wires + text[header:end] + assigns + text[end:]
    target.write_text(text)
    return len(outputs)


def simulate(args, level, rows, netlists, build):
    models = model_files()
    model_names = set(read_port_directions(models))
    copies = []
    for index, netlist in enumerate(netlists):
        copy = build / f"netlist_{index}.v"
        simulation_copy(netlist, copy, model_names)
        copies.append(copy)

    table = build / "chains.txt"
    with table.open("w") as file:
        for row in rows:
            length = row["length"] if row["length"] is not None else 0
            inverted = (row["inversions"] or 0) % 2
            ring = 1 if row["clock"] == "clk_ring" else 0
            file.write(f"{row['chain']} {length} {inverted} {ring}\n")

    command = shlex.split(args.simulator)
    command += ["-y", str(ROOT / "tb" / "ram"), "+libext+.sv",
                f"-GCHAINS={len(rows)}", "--top-module", "scan_shift_tb"]
    if LEVELS[level]["partitions"]:
        command.append("+define+SCAN_TOP_LEVEL")
    command += [str(path) for path in models] + [str(path) for path in copies]
    command += [str(ROOT / "tb" / "scan_shift_tb.sv"), f"+chains={table.resolve()}", f"+seed={args.seed}"]
    (build / "command.txt").write_text(shlex.join(command) + "\n")

    started = time.time()
    log_path = build / "simulation.log"
    with log_path.open("w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=build,
                                    timeout=args.timeout)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = f"time-out after {args.timeout} s"
        except OSError as error:
            raise NetlistError(f"cannot start the simulator ({command[0]}): {error}")
    text = log_path.read_text(errors="replace")
    print(f"simulation: {time.time() - started:.0f} s, exit {code}, log {log_path}")

    outcome = {}
    for match in re.finditer(r"^chain (\d+): (pass|FAIL) ?(.*)$", text, re.M):
        outcome[int(match.group(1))] = (match.group(2), match.group(3).strip())
    passed = (code == 0 and re.search(r"^SCAN SHIFT PASS$", text, re.M) is not None
              and len(outcome) == len(rows))
    if not passed and not outcome:
        tail = [line for line in text.splitlines() if line.strip()][-10:]
        raise NetlistError(f"simulation ended with exit {code} and no chain results:\n  " + "\n  ".join(tail))
    return outcome, passed, code


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of a stitched netlist")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--partition", action="append", default=[],
                        help="netlist of a partition that the level instantiates")
    parser.add_argument("--simulator", required=True,
                        help="command that compiles and runs the testbench, given files, -y, +define+, "
                             "-G, --top-module and plusargs")
    parser.add_argument("--build", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    started = time.time()
    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    errors = []
    settings = LEVELS[args.level]

    try:
        cell_ports = read_port_directions(model_files() + sorted((ROOT / "tb" / "ram").glob("*.sv")))

        # partitions first, each with its own chains
        partitions = {}
        partition_chains = {}
        for path in args.partition:
            for name, module in read_netlist(path).items():
                partitions[name] = Design(module, cell_ports, {})
        for name, partition in partitions.items():
            count = len(partition.module.bits("scan_in"))
            rows, _ = check_level(partition, name, count, set(), {}, errors)
            partition_chains[name] = rows
            for row in rows:
                for problem in row["problems"]:
                    errors.append(f"{name} chain {row['chain']}: {problem}")

        modules = read_netlist(args.netlist)
        if args.level not in modules:
            raise NetlistError(f"{args.netlist} holds no module {args.level}")
        needed = {cell for cell, _, _ in modules[args.level].instances if cell in LEVELS}
        missing = needed - set(partitions)
        if missing:
            raise NetlistError(f"no netlist given for {', '.join(sorted(missing))}")
        design = Design(modules[args.level], cell_ports, partitions)
        absent = set(settings["partitions"]) - set(design.instances)
        if absent:
            raise NetlistError(f"partitions missing: {', '.join(sorted(absent))}")
        if len(design.module.bits("scan_out")) != settings["chains"]:
            raise NetlistError(f"{args.level} has {len(design.module.bits('scan_out'))} scan outputs, "
                               f"expected {settings['chains']}")
        level_errors = []
        rows, flops = check_level(design, args.level, settings["chains"], settings["ring_chains"],
                                  partition_chains, level_errors)
        errors += [f"chain {row['chain']}: {problem}" for row in rows for problem in row["problems"]]
        errors += level_errors

        partition_flops = sum(sum(row["length"] or 0 for row in partition_chains[cell])
                              for cell, _ in design.instances.values() if cell in partitions)
        on_chains = sum(row["length"] or 0 for row in rows)
        print(f"{args.level}: {len(flops)} flops in the netlist, {partition_flops} in partitions, "
              f"{on_chains} on chains")
        if len(flops) + partition_flops != on_chains:
            errors.append(f"{len(flops) + partition_flops} flops, but {on_chains} on the traced chains")

        # a broken chain still runs, so that the simulation shows what reaches its output
        if all(row["length"] is None for row in rows):
            raise NetlistError("no chain could be traced: " + "; ".join(
                f"chain {row['chain']} {row['problems'][0]}" for row in rows[:4]))
        outcome, passed, code = simulate(args, args.level, rows, [args.netlist] + args.partition, build)
        if not passed:
            errors.append(f"simulation failed (exit {code})")
    except (NetlistError, OSError) as error:
        print(f"SCAN SHIFT FAIL {args.level}: {error}")
        return 1

    # summary
    print()
    print(f"{'chain':>5}  {'clock':<17} {'traced':>6} {'inversions':>10}  result")
    for row in rows:
        status, detail = outcome.get(row["chain"], ("no result", ""))
        if row["problems"]:
            result = f"FAIL: {row['problems'][0]}; shift {status} {detail}".rstrip()
        elif status == "pass":
            result = f"pass {detail}{', ' + row['via'] if row['via'] else ''}"
        else:
            result = f"FAIL: shift {status} {detail}".rstrip()
            errors.append(f"chain {row['chain']}: shift {status} {detail}".rstrip())
        length = "-" if row["length"] is None else row["length"]
        inversions = "-" if row["inversions"] is None else row["inversions"]
        print(f"{row['chain']:>5}  {row['clock']:<17} {length:>6} {inversions:>10}  {result}")
    print()
    for error in errors[:30]:
        print(f"error: {error}")
    if len(errors) > 30:
        print(f"error: ... and {len(errors) - 30} more")
    verdict = "PASS" if not errors else "FAIL"
    print(f"SCAN SHIFT {verdict} {args.level}: {len(rows)} chains, {on_chains} flops, "
          f"{time.time() - started:.0f} s")
    return 0 if not errors else 1


if __name__ == "__main__":
    sys.exit(main())
