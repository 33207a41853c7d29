#!/usr/bin/env python3
import argparse
import collections
import gzip
import json
import re
import sys
import tomllib

USAGE = """power_breakdown.py --run SIGNOFF_RUN --limits LIMITS_TOML --liberty LIB [LIB ...]
         [--partition NAME=PARTITION_RUN ...] [--clock PORT ...] [--goal MW]"""

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
VT = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FLOP = re.compile(r"^(SDF|DFF)")
CLASSES = ["SRAMs", "partitions", "clock buffers", "clock gates", "flops", "hold cells (HB)",
           "inverters", "data buffers", "other logic"]
GROUPS = ["clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
          "pad_power_mw", "power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"]


def fail(message):
    sys.exit(f"power breakdown: {message}")


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "")


def read_instances(path):
    instances = {}
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unknown header {header}")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields")
            instances[fields[0]] = (fields[1], *(float(value) * 1e3 for value in fields[2:]))
    if not instances:
        fail(f"{path} holds no instance")
    return instances


# toggles per second of each pin
def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as file:
        for line in file:
            found = pattern.match(line)
            if found:
                activity[found.group(1).replace("\\", "")] = float(found.group(2))
    if not activity:
        fail(f"{path} holds no activity")
    return activity


# input pin capacitance in fF, the supply, and the mean of each cell's internal power tables
def read_liberty(paths):
    capacitance = {}
    energy = {}
    volts = None
    table = re.compile(r"(?:rise|fall)_power\s*\([^)]*\)\s*\{[^}]*?values\s*\(([^()]*)\)", re.S)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = re.match(r'\s*"?([^")\s]+)', chunk).group(1)
            values = [float(number) for found in table.findall(chunk)
                      for number in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", found)]
            if values:
                energy[name] = sum(values) / len(values)
        scale = 1.0
        cell = pin = None
        for line in text.splitlines():
            found = re.match(r"\s*capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)", line)
            if found:
                scale = {"ff": 1.0, "pf": 1e3}[found.group(1).lower()]
            found = re.match(r"\s*nom_voltage\s*:\s*([\d.]+)", line)
            if found and volts is None:
                volts = float(found.group(1))
            found = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
            if found:
                cell, pin = found.group(1), None
            found = re.match(r'\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)', line)
            if found:
                pin = found.group(1)
            found = re.match(r"\s*capacitance\s*:\s*([\d.eE+-]+)", line)
            if found and cell and pin and (cell, pin) not in capacitance:
                capacitance[(cell, pin)] = float(found.group(1)) * scale
    if volts is None:
        fail(f"no nom_voltage in {' '.join(paths)}")
    return capacitance, energy, volts


# cells and the pins on every net, from the run's own flat netlist
def read_netlist(path):
    text = open(path).read()
    statement = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
    cells = {}
    pins_on = collections.defaultdict(list)
    for found in statement.finditer(text):
        cell, name, body = found.groups()
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        name = plain(name)
        pins = {pin: plain(net) for pin, net in connection.findall(body) if net.strip()}
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            pins_on[net].append((name, pin))
    if not cells:
        fail(f"{path}: no instance parsed")
    return cells, pins_on


# Buffers, delay cells, inverters and gates reached from the clock ports, with the level of each below its
# port, and the sink pins that end the tree.
def clock_tree(cells, pins_on, clocks):
    levels = {}
    gated = set()
    sinks = []
    pending = [(clock, 0, False) for clock in clocks if clock in pins_on]
    if not pending:
        fail(f"no clock of {' '.join(clocks)} is in the netlist")
    while pending:
        net, level, below_gate = pending.pop()
        for name, pin in pins_on[net]:
            cell, pins = cells[name]
            if (pin, cell[:3]) in (("Y", "BUF"), ("Y", "INV"), ("GCLK", "ICG")) or (pin, cell[:2]) == ("Y", "HB"):
                continue
            # a delay cell on a clock trunk passes the clock like a buffer
            if (cell[:3] in ("BUF", "INV") or cell[:2] == "HB") and pin == "A":
                output = pins.get("Y")
            elif cell.startswith("ICG") and pin == "CLK":
                output = pins.get("GCLK")
            else:
                sinks.append((name, pin))
                continue
            if name in levels or output is None:
                continue
            levels[name] = level + 1
            if below_gate:
                gated.add(name)
            pending.append((output, level + 1, below_gate or cell.startswith("ICG")))
    return levels, gated, sinks


def cell_class(cell, name, tree, macro_mw, partitions):
    if cell in macro_mw:
        return "SRAMs"
    if cell in partitions:
        return "partitions"
    if name in tree:
        return "clock gates" if cell.startswith("ICG") else "clock buffers"
    if FLOP.match(cell):
        return "flops"
    if cell.startswith("HB"):
        return "hold cells (HB)"
    if cell.startswith("INV"):
        return "inverters"
    if cell.startswith("BUF"):
        return "data buffers"
    return "other logic"


def main():
    parser = argparse.ArgumentParser(usage=USAGE)
    parser.add_argument("--run", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--partition", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--goal", type=float)
    args = parser.parse_args()

    report = json.load(open(f"{args.run}/report.json"))
    figures = report["figures"]
    missing = [key for key in GROUPS if key not in figures]
    if missing:
        fail(f"{args.run}/report.json has no {' '.join(missing)}")
    macro_mw = tomllib.load(open(args.limits, "rb")).get("power", {}).get("macro_mw", {})
    if not macro_mw:
        fail(f"{args.limits} gives no power.macro_mw")
    partitions = {}
    for item in args.partition:
        name, _, run = item.partition("=")
        partitions[name] = json.load(open(f"{run}/report.json"))["figures"]["power_mw"]
    instances = read_instances(f"{args.run}/power/instances.tsv")
    activity = read_activity(f"{args.run}/activity/activity.tcl")
    cells, pins_on = read_netlist(f"{args.run}/layout/final.v")
    tree, gated, sinks = clock_tree(cells, pins_on, args.clock or ["clk_core", "clk_ring"])
    capacitance, energy_of, volts = read_liberty(args.liberty)

    missing = [name for name, (cell, *_rest) in instances.items()
               if name not in cells and not PHYSICAL.match(cell)]
    if missing:
        fail(f"{len(missing)} instances of the power table are not in the netlist, such as {missing[0]}")

    # groups as sign-off reports them
    total = figures["power_mw"]
    print(f"sign-off run {report['name']}, verdict {report['verdict']}")
    print(f"{'group':<26}{'mW':>10}{'share':>8}")
    for key in GROUPS:
        print(f"{key:<26}{figures[key]:>10.3f}{100 * figures[key] / total:>7.1f}%")
    groups = sum(figures[key] for key in GROUPS[:5])
    if abs(groups - total) > 0.01:
        fail(f"the groups add to {groups:.3f} mW, not {total:.3f}")

    # classes of the instance table
    rows = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    added = collections.Counter()
    flops = collections.defaultdict(lambda: [0, 0.0])
    vts = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, (cell, internal, switching, leakage, power) in instances.items():
        if PHYSICAL.match(cell):
            continue
        kind = cell_class(cell, name, tree, macro_mw, partitions)
        extra = macro_mw.get(cell, 0.0) + partitions.get(cell, 0.0)
        added[kind] += extra
        row = rows[kind]
        row[0] += 1
        row[1] += internal
        row[2] += switching
        row[3] += leakage
        row[4] += power + extra
        if kind == "flops":
            flops[VT.sub("", cell)][0] += 1
            flops[VT.sub("", cell)][1] += power
        vt = VT.search(cell)
        if vt and kind not in ("SRAMs", "partitions"):
            vts[vt.group(1)][0] += 1
            vts[vt.group(1)][1] += power
            vts[vt.group(1)][2] += internal
            vts[vt.group(1)][3] += leakage
    counted = sum(row[4] for row in rows.values())
    if abs(counted - total) > 0.01:
        fail(f"the instances with macro_mw and partitions add to {counted:.3f} mW, not {total:.3f}")

    print()
    print(f"{'class':<18}{'count':>8}{'internal':>10}{'switching':>10}{'leakage':>9}"
          f"{'added':>9}{'mW':>10}{'share':>8}")
    for kind in CLASSES:
        if kind in rows:
            count, internal, switching, leakage, power = rows[kind]
            print(f"{kind:<18}{count:>8}{internal:>10.3f}{switching:>10.3f}{leakage:>9.3f}"
                  f"{added[kind]:>9.3f}{power:>10.3f}{100 * power / total:>7.1f}%")
    print(f"{'all':<18}{sum(row[0] for row in rows.values()):>8}{'':>38}{counted:>10.3f}")
    print("added: macro_mw of the limits on each SRAM, and the own run's power_mw on each partition")

    print()
    print(f"{'flop':<18}{'count':>8}{'mW':>10}{'uW each':>9}")
    for size in sorted(flops):
        count, power = flops[size]
        print(f"{size:<18}{count:>8}{power:>10.3f}{1e3 * power / count:>9.3f}")

    # The clock pin's energy per cycle is that of the flop of each kind that draws least per
    # clock edge in the workload, one whose data never moves. Gated flops count at their own
    # clock activity.
    energy = {}
    for name, (cell, internal, *_rest) in instances.items():
        if not FLOP.match(cell):
            continue
        edges = activity.get(f"{name}.CLK")
        if edges is None:
            fail(f"no activity on {name}/CLK")
        if edges > 0:
            energy[cell] = min(energy.get(cell, 2 * internal / edges), 2 * internal / edges)
    floor = sum(activity[f"{name}.CLK"] / 2 * energy[cell]
                for name, (cell, *_rest) in instances.items()
                if FLOP.match(cell) and activity[f"{name}.CLK"] > 0)
    print()
    print(f"flop clock pins at their workload activity: {floor:.3f} mW (" +
          ", ".join(f"{VT.sub('', cell)} {1e12 * value:.3f} fJ a cycle" for cell, value in sorted(energy.items())) + ")")

    # switching of the sinks' own pin capacitance, which any tree must drive
    sink_power = collections.defaultdict(float)
    for name, pin in sinks:
        cell = cells[name][0]
        if (cell, pin) not in capacitance:
            fail(f"no Liberty capacitance for {cell}/{pin}")
        edges = activity.get(f"{name}.{pin}")
        if edges is None:
            fail(f"no activity on {name}/{pin}")
        kind = cell_class(cell, name, tree, macro_mw, partitions)
        sink_power[kind] += 0.5 * capacitance[(cell, pin)] * 1e-15 * volts ** 2 * edges * 1e3
    print("clock sink pins charged by the tree: " +
          ", ".join(f"{kind} {power:.3f} mW" for kind, power in sorted(sink_power.items())) +
          f", in all {sum(sink_power.values()):.3f} mW")

    print()
    print(f"{'threshold':<18}{'count':>8}{'mW':>10}{'internal':>10}{'leakage':>9}")
    for vt in ("R", "L", "SL"):
        if vt in vts:
            count, power, internal, leakage = vts[vt]
            print(f"{vt + 'VT':<18}{count:>8}{power:>10.3f}{internal:>10.3f}{leakage:>9.4f}")

    # Internal energy at RVT is scaled by the mean of the cell's internal power tables at each
    # threshold voltage, an estimate that ignores slew and load.
    swaps = collections.defaultdict(lambda: [0.0, 0.0])
    for name, (cell, internal, *_rest) in instances.items():
        vt = VT.search(cell)
        if not vt or vt.group(1) == "R" or PHYSICAL.match(cell):
            continue
        regular = VT.sub("_ASAP7_75t_R", cell)
        if cell not in energy_of or regular not in energy_of:
            fail(f"no internal power tables for {cell} or {regular}")
        swaps[vt.group(1)][0] += internal
        swaps[vt.group(1)][1] += internal * energy_of[regular] / energy_of[cell]
    print("internal power of LVT and SLVT cells, as they are and at RVT: " + ", ".join(
        f"{vt}VT {now:.3f} to {regular:.3f} mW" for vt, (now, regular) in sorted(swaps.items())))

    branch = collections.defaultdict(lambda: [0, 0.0])
    for name in tree:
        if not cells[name][0].startswith("ICG"):
            key = "below a clock gate" if name in gated else "above the gates or ungated"
            branch[key][0] += 1
            branch[key][1] += instances[name][4]
    print("clock buffers " + ", ".join(
        f"{key}: {count}, {power:.3f} mW" for key, (count, power) in sorted(branch.items())))

    print()
    depth = collections.Counter(level for name, level in tree.items()
                                if not cells[name][0].startswith("ICG"))
    print("clock buffers by level below the port: " +
          ", ".join(f"{level}: {depth[level]}" for level in sorted(depth)))

    # own power, the SRAMs and the rest
    own = total - rows["partitions"][4]
    sram = rows["SRAMs"][4]
    rest = own - sram
    print()
    print(f"own power {own:.3f} mW: SRAMs {sram:.3f} mW ({rows['SRAMs'][0]} macros, "
          f"{sram - added['SRAMs']:.3f} Liberty and {added['SRAMs']:.3f} macro_mw), the rest {rest:.3f} mW")
    if args.goal is not None:
        cut = own - args.goal
        print(f"goal {args.goal:.3f} mW: a cut of {cut:.3f} mW, {100 * cut / own:.1f}% of own power "
              f"and {100 * cut / rest:.1f}% of the rest")


if __name__ == "__main__":
    main()
