#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

PARTITION = "view_engine"
CHANNEL_LIMIT = 12.0
EAST_MARGIN_LIMIT = 2.5
KEEPOUT_SIZE = 30.0
KEEPOUT_CENTRE = (0.4, 0.6)
KEEPOUT_CLEARANCE = 4.0
KEEPOUT_LAYERS = ("M1", "M2", "M3", "M4")
ASPECT = 1.3
ASPECT_TOLERANCE = 0.005
SIGNAL_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
SUPPLY_ONLY_LAYERS = ("M8", "M9")
PIN_SIDES = [
    ("load_*", "west"),
    ("vox_*", "east"),
    ("ring_*", "north"),
    ("clk_ring", "north"),
    ("rst_ring_n", "north"),
    ("clk_core", "south"),
    ("rst_core_n", "south"),
    ("scan_*", "south"),
]
CHAINS = {0: "clk_core", 1: "clk_core", 2: "clk_core", 3: "clk_core", 4: "clk_ring"}
PASS_THROUGH = re.compile(r"^(BUF|HB[0-9]|INV|CKINV)")
BUFFER = re.compile(r"^(BUF|HB[0-9])")
GATE = re.compile(r"^AND2x")
SCAN_ENABLE = "scan_en"
SCAN_FLOP = re.compile(r"^SDF")
ORIENT_NAMES = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


class InputError(Exception):
    pass


def tokenize(text):
    text = re.sub(r"#[^\n]*", " ", text)
    return re.findall(r'"[^"]*"|[()]|[^\s()]+', text)


def read_lefs(paths):
    macros = {}
    vias = {}
    widths = {}
    for path in paths:
        with open(path) as handle:
            words = tokenize(handle.read())
        i = 0
        while i < len(words):
            word = words[i]
            if word in ("PROPERTYDEFINITIONS", "VIARULE", "SITE", "NONDEFAULTRULE", "MACRO", "LAYER", "VIA"):
                name = word if word == "PROPERTYDEFINITIONS" else words[i + 1]
                end = i + 1
                while not (words[end] == "END" and words[end + 1] == name):
                    end += 1
                body = words[i + 2:end]
                if word == "MACRO":
                    macros[name] = read_macro(body)
                elif word == "LAYER" and "WIDTH" in body:
                    widths[name] = float(body[body.index("WIDTH") + 1])
                elif word == "VIA":
                    vias[name] = [body[j + 1] for j, item in enumerate(body) if item == "LAYER"]
                i = end + 2
            else:
                i += 1
    return macros, vias, widths


def read_macro(words):
    macro = {"size": (0.0, 0.0), "pins": {}}
    i = 0
    while i < len(words):
        if words[i] == "SIZE":
            macro["size"] = (float(words[i + 1]), float(words[i + 3]))
            i += 4
        elif words[i] == "PIN":
            pin = words[i + 1]
            end = i + 2
            while not (words[end] == "END" and words[end + 1] == pin):
                end += 1
            body = words[i + 2:end]
            macro["pins"][pin] = body[body.index("DIRECTION") + 1] if "DIRECTION" in body else "INPUT"
            i = end + 2
        elif words[i] == "OBS":
            end = words.index("END", i)
            i = end + 1
        else:
            i += 1
    return macro


def point_list(words, i, previous):
    """Read ( x y [ext] ) groups from words[i]; '*' repeats the previous coordinate."""
    points = []
    while i < len(words) and words[i] == "(":
        close = words.index(")", i)
        values = words[i + 1:close]
        x = previous[0] if values[0] == "*" else int(values[0])
        y = previous[1] if values[1] == "*" else int(values[1])
        previous = (x, y)
        points.append(previous)
        i = close + 1
    return points, i


def read_def(path, wiring=True):
    with open(path) as handle:
        text = handle.read()
    # The frozen layout is only compared for its outline, pins, macros and blockages, and its
    # wiring alone takes most of a minute to read.
    if not wiring:
        for section in ("SPECIALNETS", "NETS"):
            start = re.search(r"^%s\s" % section, text, re.M)
            end = re.search(r"^END %s\b" % section, text, re.M)
            if start and end:
                text = text[:start.start()] + text[end.end():]
    words = tokenize(text)
    del text
    sections = set()
    design = {"units": 1000, "die": None, "components": {}, "pins": {}, "blockages": [],
              "vias": {}, "special": [], "nets": {}}
    i = 0
    section = None
    while i < len(words):
        word = words[i]
        if word == "UNITS":
            design["units"] = int(words[i + 3])
            i += 4
            continue
        if word == "DIEAREA":
            points, i = point_list(words, i + 1, (0, 0))
            xs = [p[0] for p in points]
            ys = [p[1] for p in points]
            design["die"] = (min(xs), min(ys), max(xs), max(ys))
            continue
        if word in ("COMPONENTS", "PINS", "BLOCKAGES", "VIAS", "SPECIALNETS", "NETS") and words[i - 1] != "END":
            section = word
            sections.add(word)
            i += 3
            continue
        if word == "END" and words[i + 1] == section:
            section = None
            i += 2
            continue
        if section and word == "-":
            end = words.index(";", i)
            statement = words[i + 1:end]
            parse_statement(design, section, statement)
            i = end + 1
            continue
        i += 1
    if design["die"] is None:
        raise InputError(f"{path}: no DIEAREA")
    for section in ("COMPONENTS", "PINS"):
        if section not in sections:
            raise InputError(f"{path}: no {section} section")
    return design


def parse_statement(design, section, words):
    if section == "COMPONENTS":
        component = {"master": words[1], "status": None, "location": None, "orient": None}
        for j, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[j + 1] == "(":
                component["status"] = word
                component["location"] = (int(words[j + 2]), int(words[j + 3]))
                component["orient"] = words[j + 5]
        design["components"][words[0]] = component
    elif section == "PINS":
        pin = {"net": None, "direction": None, "use": "SIGNAL", "layers": [], "location": None}
        j = 1
        while j < len(words):
            word = words[j]
            if word == "NET":
                pin["net"] = words[j + 1]
            elif word == "DIRECTION":
                pin["direction"] = words[j + 1]
            elif word == "USE":
                pin["use"] = words[j + 1]
            elif word == "LAYER":
                points, _ = point_list(words, j + 2, (0, 0))
                pin["layers"].append((words[j + 1], points))
            elif word in ("PLACED", "FIXED", "COVER") and j + 1 < len(words) and words[j + 1] == "(":
                pin["location"] = (int(words[j + 2]), int(words[j + 3]))
            j += 1
        design["pins"][words[0]] = pin
    elif section == "BLOCKAGES":
        kind = words[0]
        layer = words[1] if kind == "LAYER" else None
        soft = "SOFT" in words or "PARTIAL" in words
        j = words.index("RECT")
        points, _ = point_list(words, j + 1, (0, 0))
        design["blockages"].append({"kind": kind, "layer": layer, "soft": soft,
                                    "box": (points[0][0], points[0][1], points[1][0], points[1][1])})
    elif section == "VIAS":
        layers = []
        if "LAYERS" in words:
            j = words.index("LAYERS")
            layers = words[j + 1:j + 4]
        for j, word in enumerate(words):
            if word == "RECT" and words[j + 1] not in layers:
                layers.append(words[j + 1])
        design["vias"][words[0]] = layers
    elif section in ("SPECIALNETS", "NETS"):
        parse_net(design, section, words)


def parse_net(design, section, words):
    name = words[0]
    net = {"connections": [], "use": "SIGNAL", "wires": [], "vias": []}
    j = 1
    while j < len(words) and words[j] == "(":
        close = words.index(")", j)
        net["connections"].append(tuple(words[j + 1:close][:2]))
        j = close + 1
    layer = None
    width = None
    previous = (0, 0)
    while j < len(words):
        word = words[j]
        if word in ("ROUTED", "FIXED", "COVER", "NEW", "NOSHIELD"):
            layer = words[j + 1]
            j += 2
            width = None
            if section == "SPECIALNETS" and j < len(words) and re.fullmatch(r"\d+", words[j]):
                width = int(words[j])
                j += 1
            continue
        if word == "SHAPE" or word == "STYLE" or word == "MASK":
            j += 2
            continue
        if word == "(" and layer:
            points, j = point_list(words, j, previous)
            for start, end in zip(points, points[1:]):
                net["wires"].append((layer, width, start, end))
            if points:
                previous = points[-1]
                if len(points) == 1:
                    net["wires"].append((layer, width, points[0], points[0]))
            continue
        if word == "RECT" and j + 1 < len(words):
            if words[j + 1] == "(":
                offsets = [int(value) for value in words[j + 2:j + 6]]
                start = (previous[0] + offsets[0], previous[1] + offsets[1])
                end = (previous[0] + offsets[2], previous[1] + offsets[3])
                net["wires"].append((layer, 0, start, end))
                j += 7
            else:
                points, after = point_list(words, j + 2, (0, 0))
                net["wires"].append((words[j + 1], 0, points[0], points[1]))
                j = after
            continue
        if word == "USE":
            net["use"] = words[j + 1]
            j += 2
            continue
        if layer and re.match(r"^[A-Za-z]", word) and word not in ("+", "VIRTUAL", "RECT", "POLYGON"):
            net["vias"].append((word, previous))
        j += 1
    if section == "SPECIALNETS":
        design["special"].append((name, net))
    else:
        design["nets"][name] = net


class Check:
    def __init__(self):
        self.failures = []
        self.notes = []

    def fail(self, text):
        self.failures.append(text)

    def note(self, text):
        self.notes.append(text)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def component_box(component, macros, units):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component["location"]
    return (x, y, x + round(width * units), y + round(height * units))


def layer_index(layer):
    match = re.fullmatch(r"M(\d+)", layer or "")
    return int(match.group(1)) if match else None


def check_outline(design, check):
    x1, y1, x2, y2 = design["die"]
    units = design["units"]
    width = (x2 - x1) / units
    height = (y2 - y1) / units
    ratio = width / height
    check.note(f"die {width:.3f} x {height:.3f} um, aspect {ratio:.4f}, the target is {ASPECT}:1 within {ASPECT_TOLERANCE:.1%}")
    if abs(ratio / ASPECT - 1) > ASPECT_TOLERANCE:
        check.fail(f"outline: aspect {ratio:.4f}, not {ASPECT}:1")
    return width, height


def check_partitions(design, macros, check):
    units = design["units"]
    partitions = {name: c for name, c in design["components"].items() if c["master"] == PARTITION}
    design["channels"] = {}
    if len(partitions) != 4:
        check.fail(f"partitions: {len(partitions)} instances of {PARTITION}, not 4")
        return None
    boxes = {}
    for name, component in partitions.items():
        if component["location"] is None:
            check.fail(f"partitions: {name} is not placed")
            return None
        if component["status"] != "FIXED":
            check.fail(f"partitions: {name} is {component['status']}, not fixed")
        boxes[name] = component_box(component, macros, units)
    middle = sorted((box[1] + box[3]) / 2 for box in boxes.values())
    split = (middle[1] + middle[2]) / 2
    for name, box in sorted(boxes.items()):
        row = "north" if (box[1] + box[3]) / 2 > split else "south"
        wanted = "N" if row == "north" else "FS"
        orient = partitions[name]["orient"]
        if orient != wanted:
            check.fail(f"partitions: {name} in the {row} row is {ORIENT_NAMES.get(orient, orient)}, "
                       f"not {ORIENT_NAMES[wanted]}")
    names = sorted(boxes)
    facing = 0
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a = boxes[first]
            b = boxes[second]
            if overlaps(a, b):
                check.fail(f"partitions: {first} and {second} overlap")
                continue
            side_by_side = a[1] < b[3] and b[1] < a[3]
            stacked = a[0] < b[2] and b[0] < a[2]
            if side_by_side:
                gap = (max(a[0], b[0]) - min(a[2], b[2])) / units
            elif stacked:
                gap = (max(a[1], b[1]) - min(a[3], b[3])) / units
            else:
                continue
            facing += 1
            design["channels"][(first, second)] = gap
            check.note(f"channel {first} / {second}: {gap:.3f} um, at most {CHANNEL_LIMIT} um")
            if gap > CHANNEL_LIMIT + 1e-6:
                check.fail(f"channels: {first} and {second} face each other {gap:.3f} um apart, over {CHANNEL_LIMIT} um")
    if facing != 4:
        check.fail(f"partitions: {facing} facing pairs, not the 4 of a 2 x 2 array")
    array = (min(b[0] for b in boxes.values()), min(b[1] for b in boxes.values()),
             max(b[2] for b in boxes.values()), max(b[3] for b in boxes.values()))
    east_margin = (design["die"][2] - array[2]) / units
    if east_margin > EAST_MARGIN_LIMIT:
        check.fail(f"partitions: the array stands {east_margin:.3f} um from the east edge, over {EAST_MARGIN_LIMIT} um")
    return array


def check_srams(design, check):
    for name, component in sorted(design["components"].items()):
        if component["master"].startswith("fakeram"):
            if component["orient"] not in ("N", "FN"):
                check.fail(f"srams: {name} is {ORIENT_NAMES.get(component['orient'], component['orient'])}, not R0 or MY")


def check_keepout(design, macros, vias, widths, check, width, height, array):
    units = design["units"]
    hard = [b for b in design["blockages"] if b["kind"] == "PLACEMENT" and not b["soft"]]
    if len(hard) != 1:
        check.fail(f"keep-out: {len(hard)} hard placement blockages, not 1")
        return
    box = hard[0]["box"]
    size_x = (box[2] - box[0]) / units
    size_y = (box[3] - box[1]) / units
    centre = ((box[0] + box[2]) / 2 / units, (box[1] + box[3]) / 2 / units)
    wanted = (KEEPOUT_CENTRE[0] * width, KEEPOUT_CENTRE[1] * height)
    check.note(f"keep-out {size_x:.3f} x {size_y:.3f} um centred at ({centre[0]:.3f}, {centre[1]:.3f}) um, "
               f"the target is {KEEPOUT_SIZE} x {KEEPOUT_SIZE} um at ({wanted[0]:.3f}, {wanted[1]:.3f}) um")
    if abs(size_x - KEEPOUT_SIZE) > 0.01 or abs(size_y - KEEPOUT_SIZE) > 0.01:
        check.fail(f"keep-out: {size_x:.3f} x {size_y:.3f} um, not {KEEPOUT_SIZE} x {KEEPOUT_SIZE} um")
    if abs(centre[0] - wanted[0]) > 0.05 or abs(centre[1] - wanted[1]) > 0.05:
        check.fail(f"keep-out: centred at ({centre[0]:.3f}, {centre[1]:.3f}) um, "
                   f"not at ({wanted[0]:.3f}, {wanted[1]:.3f}) um")
    if array and box[2] / units + KEEPOUT_CLEARANCE > array[0] / units + 1e-6:
        check.fail(f"keep-out: its east edge is {array[0] / units - box[2] / units:.3f} um from the partitions, "
                   f"under {KEEPOUT_CLEARANCE} um")
    for layer in KEEPOUT_LAYERS:
        covered = any(b["kind"] == "LAYER" and b["layer"] == layer and b["box"][0] <= box[0] and b["box"][1] <= box[1]
                      and b["box"][2] >= box[2] and b["box"][3] >= box[3] for b in design["blockages"])
        if not covered:
            check.fail(f"keep-out: no routing obstruction on {layer} covers it")
    inside = []
    for name, component in design["components"].items():
        if component["location"] is None or component["master"] not in macros:
            continue
        if overlaps(component_box(component, macros, units), box):
            inside.append(name)
    if inside:
        check.fail(f"keep-out: {len(inside)} instances inside, such as {sorted(inside)[0]}")
    metal = []
    nets = [(name, net) for name, net in design["special"]] + list(design["nets"].items())
    for name, net in nets:
        for layer, wire_width, start, end in net["wires"]:
            if layer not in KEEPOUT_LAYERS:
                continue
            half = (wire_width if wire_width else round(widths.get(layer, 0.02) * units)) / 2
            shape = (min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                     max(start[0], end[0]) + half, max(start[1], end[1]) + half)
            if overlaps(shape, box):
                metal.append((name, layer))
        for via, (x, y) in net["vias"]:
            layers = design["vias"].get(via, vias.get(via, []))
            if any(layer in KEEPOUT_LAYERS for layer in layers) and box[0] < x < box[2] and box[1] < y < box[3]:
                metal.append((name, via))
    if metal:
        check.fail(f"keep-out: {len(metal)} wires or vias on M1 to M4 inside, such as {metal[0][1]} of {metal[0][0]}")


def pin_side(design, location):
    x1, y1, x2, y2 = design["die"]
    x, y = location
    distances = {"west": x - x1, "east": x2 - x, "south": y - y1, "north": y2 - y}
    return min(distances, key=distances.get)


def check_pins(design, check):
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["location"] is None:
            check.fail(f"pins: {name} is not placed")
            continue
        wanted = next((side for pattern, side in PIN_SIDES if fnmatch.fnmatchcase(name, pattern)), None)
        if wanted is None:
            check.fail(f"pins: {name} has no assigned edge")
            continue
        side = pin_side(design, pin["location"])
        if side != wanted:
            check.fail(f"pins: {name} is on the {side} edge, not the {wanted}")
        for layer, _ in pin["layers"]:
            if layer not in SIGNAL_LAYERS:
                check.fail(f"pins: {name} is on {layer}, above the signal layers")


def check_layers(design, vias, settings, check):
    for name, net in design["nets"].items():
        for layer, _, _, _ in net["wires"]:
            if layer not in SIGNAL_LAYERS:
                check.fail(f"routing: signal net {name} has wire on {layer}")
                break
        for via, _ in net["vias"]:
            layers = design["vias"].get(via, vias.get(via, []))
            if any(layer in SUPPLY_ONLY_LAYERS for layer in layers):
                check.fail(f"routing: signal net {name} has via {via} to {'/'.join(layers)}")
                break
    for name, net in design["special"]:
        if net["use"] in ("POWER", "GROUND"):
            continue
        for layer, _, _, _ in net["wires"]:
            if layer in SUPPLY_ONLY_LAYERS:
                check.fail(f"routing: {name} is no supply net but has wire on {layer}")
                break
    supply = {layer for _, net in design["special"] if net["use"] in ("POWER", "GROUND")
              for layer, _, _, _ in net["wires"]}
    for layer in SUPPLY_ONLY_LAYERS:
        if layer not in supply:
            check.fail(f"routing: the supply mesh has no {layer}")
    highest = settings.get("MAX_ROUTING_LAYER")
    if highest is None:
        check.fail("settings: MAX_ROUTING_LAYER is not set")
    elif highest != SIGNAL_LAYERS[-1]:
        check.fail(f"settings: MAX_ROUTING_LAYER is {highest}, not {SIGNAL_LAYERS[-1]}")
    lowest = settings.get("MIN_ROUTING_LAYER")
    if lowest is not None and lowest not in SIGNAL_LAYERS:
        check.fail(f"settings: MIN_ROUTING_LAYER is {lowest}")


def check_chains(design, macros, check):
    loads = {}
    drivers = {}
    pin_nets = {}
    for name, net in design["nets"].items():
        for inst, pin in net["connections"]:
            if inst == "PIN":
                pin_nets[pin] = name
                direction = design["pins"].get(pin, {}).get("direction")
                if direction == "INPUT":
                    drivers[name] = ("PIN", pin)
                continue
            component = design["components"].get(inst)
            if component is None:
                continue
            direction = macros.get(component["master"], {}).get("pins", {}).get(pin, "INPUT")
            if direction == "OUTPUT":
                drivers[name] = (inst, pin)
            else:
                loads.setdefault(name, []).append((inst, pin))
    net_of = {}
    for name, net in design["nets"].items():
        for inst, pin in net["connections"]:
            net_of[(inst, pin)] = name

    def master(inst):
        return design["components"][inst]["master"]

    def output_of(inst):
        for pin, direction in macros[master(inst)]["pins"].items():
            if direction == "OUTPUT" and (inst, pin) in net_of:
                return net_of[(inst, pin)]
        return None

    def clock_root(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1]
            cell = master(driver[0])
            inputs = [p for p, d in macros[cell]["pins"].items() if d == "INPUT" and (driver[0], p) in net_of]
            follow = "CLK" if "CLK" in inputs else ("A" if "A" in inputs else None)
            if follow is None:
                return None
            net = net_of[(driver[0], follow)]
        return None

    def enabled_by_scan(inst, pin):
        """True when the gate's other inputs come from scan_en through buffers alone."""
        others = [name for name, direction in macros[master(inst)]["pins"].items()
                  if direction == "INPUT" and name != pin]
        for other in others:
            net = net_of.get((inst, other))
            for _ in range(64):
                driver = drivers.get(net)
                if driver is None:
                    return False
                if driver[0] == "PIN":
                    if driver[1] != SCAN_ENABLE:
                        return False
                    break
                if not BUFFER.match(master(driver[0])):
                    return False
                net = net_of.get((driver[0], "A"))
            else:
                return False
        return bool(others)

    def next_scan_pin(net, target):
        """The SI pin or scan_out port that this net reaches, through buffers and the gates
        that scan_en opens in front of the scan_out ports."""
        pending = [net]
        seen = set()
        found = []
        closed.clear()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if pin_nets.get(target) == current:
                found.append(("PIN", target))
            for inst, pin in loads.get(current, []):
                if pin == "SI":
                    found.append((inst, pin))
                elif PASS_THROUGH.match(master(inst)) or (GATE.match(master(inst)) and enabled_by_scan(inst, pin)):
                    out = output_of(inst)
                    if out:
                        pending.append(out)
                elif GATE.match(master(inst)):
                    closed.append(inst)
        return found

    closed = []
    chained = set()
    flops = {name for name, c in design["components"].items() if SCAN_FLOP.match(c["master"])}
    for chain, clock in CHAINS.items():
        start = pin_nets.get(f"scan_in[{chain}]")
        end = f"scan_out[{chain}]"
        if start is None:
            check.fail(f"chains: scan_in[{chain}] drives nothing")
            continue
        members = []
        net = start
        while True:
            reached = next_scan_pin(net, end)
            if ("PIN", end) in reached:
                break
            flops_reached = [inst for inst, pin in reached if inst != "PIN"]
            if len(flops_reached) != 1:
                gates = f", and {len(closed)} AND gates that {SCAN_ENABLE} does not open, such as {closed[0]}" if closed else ""
                check.fail(f"chains: chain {chain} reaches {len(flops_reached)} scan inputs after {len(members)} flops{gates}")
                members = None
                break
            inst = flops_reached[0]
            if inst in chained or inst in members:
                check.fail(f"chains: {inst} stands twice in the chains")
                members = None
                break
            members.append(inst)
            net = net_of.get((inst, "QN"))
            if net is None:
                check.fail(f"chains: {inst} has no output net")
                members = None
                break
        if members is None:
            continue
        chained.update(members)
        roots = {clock_root(inst) for inst in members}
        check.note(f"chain {chain}: {len(members)} flops on {', '.join(sorted(str(r) for r in roots))}, "
                   f"the target is scan_in[{chain}] to scan_out[{chain}] on {clock} alone")
        if not members:
            check.fail(f"chains: chain {chain} holds no flop")
        elif roots != {clock}:
            check.fail(f"chains: chain {chain} holds flops of {', '.join(sorted(str(r) for r in roots))}, not {clock} alone")
    missing = flops - chained
    if missing:
        check.fail(f"chains: {len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")


def compare_with_frozen(design, frozen, frozen_macros, check, args):
    units = design["units"]

    def microns(box):
        return f"{(box[2] - box[0]) / units:.3f} x {(box[3] - box[1]) / units:.3f} um"

    check.note(f"frozen layout {args.frozen}: outline, pins, macros, blockages and channels must be the same")
    if units != frozen["units"]:
        check.fail(f"frozen: {units} DEF units a micron, the frozen layout has {frozen['units']}")
    check.note(f"outline: die {microns(design['die'])} at {design['die'][:2]}, "
               f"the frozen layout's {microns(frozen['die'])} at {frozen['die'][:2]}")
    if design["die"] != frozen["die"]:
        check.fail(f"outline: die {microns(design['die'])} at {design['die'][:2]}, "
                   f"the frozen layout's is {microns(frozen['die'])} at {frozen['die'][:2]}")

    def pin_key(pin):
        return (pin["location"], pin["layers"], pin["direction"], pin["use"])

    pins, frozen_pins = design["pins"], frozen["pins"]
    moved = sorted(name for name in set(pins) & set(frozen_pins) if pin_key(pins[name]) != pin_key(frozen_pins[name]))
    added = sorted(set(pins) - set(frozen_pins))
    gone = sorted(set(frozen_pins) - set(pins))
    check.note(f"pins: {len(frozen_pins) - len(moved) - len(gone)} of {len(frozen_pins)} as in the frozen layout "
               f"(place, layer, shape, direction), {len(added)} new; none may change")
    for name in moved[:args.list]:
        layers = " ".join(layer for layer, _ in pins[name]["layers"])
        frozen_layers = " ".join(layer for layer, _ in frozen_pins[name]["layers"])
        check.fail(f"pins: {name} is at {pins[name]['location']} on {layers}, "
                   f"the frozen layout has it at {frozen_pins[name]['location']} on {frozen_layers}")
    if len(moved) > args.list:
        check.fail(f"pins: {len(moved) - args.list} more moved")
    if added:
        check.fail(f"pins: {len(added)} new, such as {' '.join(added[:args.list])}")
    if gone:
        check.fail(f"pins: {len(gone)} gone, such as {' '.join(gone[:args.list])}")

    def placed_macros(layout):
        return {name: (c["master"], c["status"], c["location"], c["orient"]) for name, c in layout["components"].items()
                if c["master"] == PARTITION or c["master"].startswith("fakeram")}

    def where(entry):
        master, status, location, orient = entry
        return f"{master} {status} at {location} {ORIENT_NAMES.get(orient, orient)}"

    placed, frozen_placed = placed_macros(design), placed_macros(frozen)
    changed = sorted(name for name in set(placed) & set(frozen_placed) if placed[name] != frozen_placed[name])
    check.note(f"macros: {len(frozen_placed) - len(changed) - len(set(frozen_placed) - set(placed))} of "
               f"{len(frozen_placed)} partitions and SRAMs at the frozen layout's place and orientation, "
               f"{len(set(placed) - set(frozen_placed))} new; none may change")
    for name in changed:
        check.fail(f"macros: {name} is {where(placed[name])}, the frozen layout has {where(frozen_placed[name])}")
    for name in sorted(set(placed) - set(frozen_placed)):
        check.fail(f"macros: {name} {placed[name][0]} is new")
    for name in sorted(set(frozen_placed) - set(placed)):
        check.fail(f"macros: {name} {frozen_placed[name][0]} is gone")

    def blockage_list(layout):
        return sorted((b["kind"], b["layer"] or "", b["soft"], b["box"]) for b in layout["blockages"])

    blockages, frozen_blockages = blockage_list(design), blockage_list(frozen)
    check.note(f"blockages: {len(blockages)}, the frozen layout has {len(frozen_blockages)}; each must be the same")
    for kind, layer, _, box in sorted(set(blockages) - set(frozen_blockages))[:args.list]:
        check.fail(f"blockages: {' '.join(filter(None, (kind, layer)))} ({box[0]} {box[1]}) ({box[2]} {box[3]}) "
                   f"is not in the frozen layout")
    for kind, layer, _, box in sorted(set(frozen_blockages) - set(blockages))[:args.list]:
        check.fail(f"blockages: {' '.join(filter(None, (kind, layer)))} ({box[0]} {box[1]}) ({box[2]} {box[3]}) "
                   f"of the frozen layout is gone")

    check_partitions(frozen, frozen_macros, Check())
    for pair in sorted(set(design.get("channels", {})) | set(frozen.get("channels", {}))):
        gap = design.get("channels", {}).get(pair)
        frozen_gap = frozen.get("channels", {}).get(pair)
        if gap != frozen_gap:
            check.fail(f"channels: {pair[0]} / {pair[1]} {gap if gap is None else f'{gap:.3f} um'}, "
                       f"the frozen layout's {frozen_gap if frozen_gap is None else f'{frozen_gap:.3f} um'}")


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def main():
    parser = argparse.ArgumentParser(description="Holds the placed palani_bp to its floorplan, pin, layer and scan rules.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--no-chains", action="store_true", help="for a layout before stitching")
    parser.add_argument("--eco", action="store_true", help="the layout is an ECO of --frozen and must keep its floorplan")
    parser.add_argument("--frozen", help="DEF of the frozen layout that the ECO started from")
    parser.add_argument("--frozen-lef", nargs="+", help="LEF files of the frozen layout, if not those of --lef")
    parser.add_argument("--list", type=int, default=5, help="names shown for each finding")
    args = parser.parse_args()
    if args.eco != bool(args.frozen):
        parser.error("--eco and --frozen go together")

    try:
        macros, vias, widths = read_lefs(args.lef)
        settings = read_settings(args.settings)
        design = read_def(args.def_file)
        if args.eco:
            frozen_macros = read_lefs(args.frozen_lef)[0] if args.frozen_lef else macros
            frozen = read_def(args.frozen, wiring=False)
    except (OSError, InputError, ValueError, KeyError, IndexError) as error:
        print(f"floorplan check cannot run: {error}")
        return 2
    check = Check()
    unknown = sorted({c["master"] for c in design["components"].values()} - set(macros))
    if unknown:
        check.fail(f"views: no LEF for {', '.join(unknown[:3])}")
    width, height = check_outline(design, check)
    array = check_partitions(design, macros, check)
    check_srams(design, check)
    check_keepout(design, macros, vias, widths, check, width, height, array)
    check_pins(design, check)
    check_layers(design, vias, settings, check)
    if not args.no_chains:
        check_chains(design, macros, check)
    if args.eco:
        compare_with_frozen(design, frozen, frozen_macros, check, args)

    for text in check.notes:
        print(text)
    for text in check.failures:
        print(f"FAIL {text}")
    print(f"{'FAIL' if check.failures else 'PASS'} {args.def_file}: {len(check.failures)} failures")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
