#!/usr/bin/env python3
"""Holds a placed partition and its flow settings to the floorplan and scan targets."""
import argparse
import fnmatch
import re
import sys

ORIENTATIONS = {"N": "R0", "W": "R90", "S": "R180", "E": "R270",
                "FN": "MY", "FW": "MYR90", "FS": "MX", "FE": "MXR90"}


class InputError(Exception):
    pass


def statements(text):
    return [part.strip() for part in text.split(";") if part.strip()]


def unescape(name):
    return name.replace("\\", "")


def read_settings(path):
    settings = {}
    with open(path) as file:
        for line in file:
            found = re.match(r"\s*(?:export\s+)?([A-Z_]+)\s*:?=\s*(.*?)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2)
    return settings


def read_lefs(paths):
    layers = []
    macros = {}
    sites = {}
    for path in paths:
        with open(path) as file:
            text = file.read()
        for site in re.finditer(r"^SITE\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", site.group(2))
            sites.setdefault(site.group(1), (float(size.group(1)), float(size.group(2))))
        for layer in re.finditer(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.M | re.S):
            if re.search(r"^\s*TYPE\s+ROUTING\s*;", layer.group(2), re.M) and layer.group(1) not in layers:
                layers.append(layer.group(1))
        for macro in re.finditer(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", text, re.M | re.S):
            body = macro.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([^;]+);", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                rects = [tuple(float(value) for value in rect)
                         for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))]
                pins[pin.group(1)] = (direction.group(1) if direction else "INOUT", rects)
            macros.setdefault(macro.group(1), {
                "width": float(size.group(1)), "height": float(size.group(2)),
                "class": kind.group(1).split() if kind else [], "pins": pins})
    return layers, macros, sites


def read_def(path):
    with open(path) as file:
        text = file.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise InputError(f"{path}: no UNITS or DIEAREA")
    design = {"units": int(units.group(1)), "die": [int(value) for value in die.groups()]}
    rows = [(site, int(x), int(y), int(count), int(step)) for site, x, y, count, step in
            re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)", text, re.M)]
    if not rows:
        raise InputError(f"{path}: no ROW")
    design["rows"] = rows

    def section(name):
        found = re.search(r"^%s\s+\d+\s*;(.*?)^END\s+%s" % (name, name), text, re.M | re.S)
        if not found:
            raise InputError(f"{path}: no {name} section")
        return statements(found.group(1))

    design["components"] = {}
    for entry in section("COMPONENTS"):
        found = re.match(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", found.group(3))
        design["components"][found.group(1)] = {
            "master": found.group(2),
            "place": (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None}

    design["pins"] = {}
    for entry in section("PINS"):
        name = re.match(r"-\s+(\S+)", entry).group(1)
        use = re.search(r"\+\s+USE\s+(\w+)", entry)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", entry)
        layers = re.findall(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        shape = re.search(r"\+\s+(?:PORT|LAYER)\b.*", entry, re.S)
        design["pins"][name] = {
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else "INPUT",
            "layers": layers,
            "place": (int(place.group(1)), int(place.group(2))) if place else None,
            "shape": " ".join(shape.group(0).split()) if shape else ""}

    design["nets"] = {}
    for entry in section("NETS"):
        name = re.match(r"-\s+(\S+)", entry).group(1)
        design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)

    design["special_layers"] = {}
    for entry in section("SPECIALNETS") if re.search(r"^SPECIALNETS\s", text, re.M) else []:
        for layer, shape in re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+\d+\s+\+\s+SHAPE\s+(\w+)", entry):
            design["special_layers"].setdefault(shape, set()).add(layer)
    return design


class Check:
    def __init__(self):
        self.failures = []

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition


def check_settings(check, settings, args, layers):
    for name, wanted in (("CORE_UTILIZATION", args.utilization), ("ASPECT_RATIO", args.aspect_ratio),
                         ("SCAN_CHAINS", args.chains)):
        value = settings.get(name)
        check.expect(value is not None and float(value) == float(wanted),
                     f"setting {name} is {value}, the target is {wanted}")
    top = settings.get("MAX_ROUTING_LAYER")
    bottom = settings.get("MIN_ROUTING_LAYER")
    check.expect(top == args.top_layer, f"setting MAX_ROUTING_LAYER is {top}, the target is {args.top_layer}")
    check.expect(bottom in layers and top in layers and layers.index(bottom) <= layers.index(top),
                 f"setting MIN_ROUTING_LAYER {bottom} does not lie at or below {top}")
    pin_layer = settings.get("PIN_LAYER")
    check.expect(pin_layer in layers and layers.index(pin_layer) <= layers.index(args.top_layer),
                 f"setting PIN_LAYER {pin_layer} lies above {args.top_layer}")


def core_box(design, sites):
    rows = design["rows"]
    units = design["units"]
    return (min(row[1] for row in rows), min(row[2] for row in rows),
            max(row[1] + row[3] * row[4] for row in rows),
            max(row[2] + round(sites[row[0]][1] * units) for row in rows))


def utilization_of(check, design, macros, core):
    units = design["units"]
    cell_area = 0.0
    for name, component in design["components"].items():
        master = macros.get(component["master"])
        if master is None:
            check.expect(False, f"{unescape(name)}: master {component['master']} is in no LEF")
            continue
        # fill and decap hold no logic, so utilization leaves them out and keeps the taps
        if "SPACER" in master["class"]:
            continue
        cell_area += master["width"] * master["height"]
    return 100 * cell_area / ((core[2] - core[0]) / units * (core[3] - core[1]) / units)


def check_outline(check, design, macros, sites, args):
    units = design["units"]
    core = core_box(design, sites)
    width = (core[2] - core[0]) / units
    height = (core[3] - core[1]) / units
    check.expect(height > width, f"the core is {width:.2f} x {height:.2f} um, not upright")
    ratio = height / width
    check.expect(abs(ratio - args.aspect_ratio) <= args.aspect_tolerance,
                 f"core aspect ratio {ratio:.3f}, the target is {args.aspect_ratio} within {args.aspect_tolerance}")
    return core, utilization_of(check, design, macros, core)


def check_start_utilization(check, utilization, args, label="utilization"):
    check.expect(abs(utilization - args.utilization) <= args.utilization_tolerance,
                 f"{label} {utilization:.1f}%, the target is {args.utilization}% within {args.utilization_tolerance}")


def check_macros(check, design, macros, core, args):
    units = design["units"]
    boxes = {}
    for name, component in design["components"].items():
        master = macros.get(component["master"])
        if master is None or "BLOCK" not in master["class"]:
            continue
        label = unescape(name)
        if not check.expect(component["place"] is not None, f"macro {label} is not placed"):
            continue
        x, y, orient = component["place"]
        rotated = orient in ("W", "E", "FW", "FE")
        width = round((master["height"] if rotated else master["width"]) * units)
        height = round((master["width"] if rotated else master["height"]) * units)
        boxes[label] = (x, y, x + width, y + height)
        check.expect(orient in ("N", "FN"),
                     f"macro {label} is placed {ORIENTATIONS.get(orient, orient)}, only R0 and MY are allowed")
        check.expect(x >= core[0] and y >= core[1] and x + width <= core[2] and y + height <= core[3],
                     f"macro {label} leaves the core")

        # The signal pins' edge must face an open channel inside the core.
        signal = [rect for direction, rects in master["pins"].values() if direction in ("INPUT", "OUTPUT")
                  for rect in rects]
        if not signal or orient not in ("N", "FN"):
            continue
        left = min(rect[0] for rect in signal) < master["width"] / 2
        faces_west = left if orient == "N" else not left
        channel = round(args.channel * units)
        strip = (x - channel, y, x, y + height) if faces_west else (x + width, y, x + width + channel, y + height)
        check.expect(strip[0] >= core[0] and strip[2] <= core[2],
                     f"macro {label} has its pins against the edge of the core")
        boxes[label + " pins"] = strip

    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            if first.endswith(" pins") and second.endswith(" pins"):
                continue
            a, b = boxes[first], boxes[second]
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                if first.endswith(" pins") or second.endswith(" pins"):
                    check.expect(False, f"the pin channel of {first[:-5] if first.endswith(' pins') else second[:-5]} "
                                        f"is blocked by {second if first.endswith(' pins') else first}")
                else:
                    check.expect(False, f"macros {first} and {second} overlap")
    return len([name for name in boxes if not name.endswith(" pins")])


def check_pins(check, design, settings, layers, args):
    die = design["die"]
    signal = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name, pin in sorted(signal.items()):
        if not check.expect(pin["place"] is not None, f"pin {name} is not placed"):
            continue
        x, y = pin["place"]
        check.expect(y - die[1] <= design["units"], f"pin {name} is not on the south edge")
        check.expect(x - die[0] <= (die[2] - die[0]) / 2, f"pin {name} is not in the west half of the edge")
        for layer in pin["layers"]:
            check.expect(layers.index(layer) <= layers.index(args.top_layer), f"pin {name} is on {layer}")

    groups = re.findall(r"\{([^}]*)\}|(\S+)", settings.get("PIN_GROUPS", ""))
    groups = [(braced or plain).split() for braced, plain in groups]
    spans = []
    placed = set()
    for group in groups:
        members = [name for name in signal if any(fnmatch.fnmatchcase(name, pattern) for pattern in group)]
        if not check.expect(members, f"pin group {' '.join(group)} matches no pin"):
            continue
        placed.update(members)
        xs = [signal[name]["place"][0] for name in members if signal[name]["place"]]
        spans.append((" ".join(group), min(xs), max(xs)))
    for before, after in zip(spans, spans[1:]):
        check.expect(before[2] < after[1], f"pin group {before[0]} does not end before group {after[0]} starts")
    check.expect(placed == set(signal), f"pins in no group: {' '.join(sorted(set(signal) - placed))}")

    supply = {name: pin for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    check.expect(supply, "the partition has no supply pins")
    for name, pin in supply.items():
        check.expect(set(pin["layers"]) == {args.supply_layer},
                     f"supply pin {name} is on {' '.join(sorted(set(pin['layers'])))}, not {args.supply_layer}")
    stripes = design["special_layers"].get("STRIPE", set())
    check.expect(args.supply_layer in stripes, f"no supply straps on {args.supply_layer}")
    for layer in set().union(*design["special_layers"].values()) if design["special_layers"] else []:
        check.expect(layer in layers and layers.index(layer) <= layers.index(args.top_layer),
                     f"supply wires on {layer}")


def check_chains(check, design, macros, settings, args):
    components = design["components"]
    drivers = {}
    pin_nets = {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            if owner == "PIN":
                pin_nets[pin] = net
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    drivers[net] = ("PIN", pin)
                continue
            master = macros.get(components.get(owner, {}).get("master"), {"pins": {}})
            if master["pins"].get(pin, ("INPUT",))[0] == "OUTPUT":
                drivers[net] = (owner, pin)
    inputs = {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            if owner != "PIN":
                inputs[(owner, pin)] = net

    flops = {name for name, component in components.items()
             if fnmatch.fnmatchcase(component["master"], args.scan_flop)}
    plain = [unescape(name) for name, component in components.items()
             if fnmatch.fnmatchcase(component["master"], "DFF*")]
    check.expect(not plain, f"{len(plain)} flops have no scan twin, such as {plain[:1]}")

    first_stage = settings.get("SYNCHRONIZER_FIRST_STAGE", "")
    seen = {}
    count = 0
    while f"scan_out[{count}]" in design["pins"]:
        count += 1
    check.expect(count == args.chains, f"{count} scan outputs, the target is {args.chains} chains")
    for chain in range(count):
        net = pin_nets.get(f"scan_out[{chain}]")
        members = []
        start = None
        steps = 0
        while net is not None and steps < 10 * len(components) + 10:
            steps += 1
            driver = drivers.get(net)
            if driver is None:
                break
            owner, pin = driver
            if owner == "PIN":
                start = pin
                break
            if owner in flops:
                members.append(owner)
                net = inputs.get((owner, "SI"))
                continue
            master = macros[components[owner]["master"]]
            ins = [name for name, (direction, _) in master["pins"].items() if direction == "INPUT"]
            if len(ins) != 1:
                break
            net = inputs.get((owner, ins[0]))
        label = f"scan chain {chain}"
        check.expect(start == f"scan_in[{chain}]", f"{label} starts at {start or 'no input'}, not scan_in[{chain}]")
        check.expect(members, f"{label} holds no flop")
        if members and first_stage:
            check.expect(not fnmatch.fnmatchcase(unescape(members[0]), first_stage),
                         f"{label} ends on the synchronizer stage {unescape(members[0])}")
        for member in members:
            seen[member] = seen.get(member, 0) + 1
        print(f"{label}: {len(members)} flops")
    twice = [unescape(name) for name, times in seen.items() if times > 1]
    check.expect(not twice, f"{len(twice)} flops are on more than one chain, such as {twice[:1]}")
    missing = [unescape(name) for name in flops if name not in seen]
    check.expect(not missing, f"{len(missing)} scan flops are on no chain, such as {missing[:1]}")
    return len(flops), len(seen)


def compare_with_frozen(check, design, frozen, macros, frozen_macros, sites, args):
    units = design["units"]

    def microns(box):
        return f"{(box[2] - box[0]) / units:.3f} x {(box[3] - box[1]) / units:.3f} um at ({box[0] / units:g}, {box[1] / units:g})"

    # outline
    die, frozen_die = tuple(design["die"]), tuple(frozen["die"])
    core, frozen_core = core_box(design, sites), core_box(frozen, sites)
    print(f"outline: die {microns(die)}, core {microns(core)}; the frozen layout's must be the same")
    check.expect(units == frozen["units"], f"outline: {units} DEF units a micron, the frozen layout has {frozen['units']}")
    check.expect(die == frozen_die, f"outline: die {microns(die)}, the frozen layout's is {microns(frozen_die)}")
    check.expect(core == frozen_core, f"outline: core {microns(core)}, the frozen layout's is {microns(frozen_core)}")

    # pins
    pins, frozen_pins = design["pins"], frozen["pins"]
    moved = sorted(name for name in set(pins) & set(frozen_pins)
                   if (pins[name]["shape"], pins[name]["direction"], pins[name]["use"])
                   != (frozen_pins[name]["shape"], frozen_pins[name]["direction"], frozen_pins[name]["use"]))
    added = sorted(set(pins) - set(frozen_pins))
    gone = sorted(set(frozen_pins) - set(pins))
    kept = len(frozen_pins) - len(moved) - len(gone)
    print(f"pins: {kept} of {len(frozen_pins)} as in the frozen layout (place, layer, shape, direction), "
          f"{len(added)} new; none may change")
    for name in moved[:args.list]:
        check.expect(False, f"pins: {unescape(name)} is at {pins[name]['place']} on {' '.join(pins[name]['layers'])}, "
                            f"the frozen layout has it at {frozen_pins[name]['place']} on {' '.join(frozen_pins[name]['layers'])}")
    check.expect(len(moved) <= args.list, f"pins: {len(moved) - args.list} more moved")
    check.expect(not added, f"pins: {len(added)} new, such as {' '.join(unescape(name) for name in added[:args.list])}")
    check.expect(not gone, f"pins: {len(gone)} gone, such as {' '.join(unescape(name) for name in gone[:args.list])}")

    # macros
    def blocks(layout, views):
        return {name: (component["master"], component["place"]) for name, component in layout["components"].items()
                if "BLOCK" in views.get(component["master"], {"class": []})["class"]}

    placed, frozen_placed = blocks(design, macros), blocks(frozen, frozen_macros)
    changed = sorted(name for name in set(placed) & set(frozen_placed) if placed[name] != frozen_placed[name])
    print(f"macros: {len(frozen_placed) - len(changed) - len(set(frozen_placed) - set(placed))} of {len(frozen_placed)} "
          f"at the frozen layout's place and orientation, {len(set(placed) - set(frozen_placed))} new; none may change")

    def where(entry):
        master, place = entry
        return f"{master} at {place[:2]} {ORIENTATIONS.get(place[2], place[2])}" if place else f"{master} unplaced"

    for name in changed:
        check.expect(False, f"macros: {unescape(name)} is {where(placed[name])}, the frozen layout has {where(frozen_placed[name])}")
    for name in sorted(set(placed) - set(frozen_placed)):
        check.expect(False, f"macros: {unescape(name)} {placed[name][0]} is new")
    for name in sorted(set(frozen_placed) - set(placed)):
        check.expect(False, f"macros: {unescape(name)} {frozen_placed[name][0]} is gone")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--utilization", type=float, default=52.0)
    parser.add_argument("--utilization-tolerance", type=float, default=6.0)
    parser.add_argument("--aspect-ratio", type=float, default=1.4)
    parser.add_argument("--aspect-tolerance", type=float, default=0.02)
    parser.add_argument("--channel", type=float, default=2.0, help="least free width in front of SRAM pins, um")
    parser.add_argument("--chains", type=int, default=4)
    parser.add_argument("--scan-flop", default="SDFH*")
    parser.add_argument("--top-layer", default="M5")
    parser.add_argument("--supply-layer", default="M5")
    parser.add_argument("--eco", action="store_true",
                        help="the layout is an ECO of --frozen: the start's utilization is judged on the frozen layout")
    parser.add_argument("--frozen", help="DEF of the frozen layout that the ECO started from")
    parser.add_argument("--frozen-lef", nargs="+", help="LEF files of the frozen layout, if not those of --lef")
    parser.add_argument("--eco-utilization", type=float, default=70.0, help="planned utilization after the ECO, at most")
    parser.add_argument("--compare", action="store_true",
                        help="the layout is a new implementation on the floorplan of --frozen, which it must keep")
    parser.add_argument("--final", action="store_true",
                        help="with --compare, a finished layout, held to --eco-utilization rather than the start's target")
    parser.add_argument("--list", type=int, default=5, help="names shown for each finding")
    args = parser.parse_args()
    if (args.eco or args.compare) != bool(args.frozen) or (args.eco and args.compare):
        parser.error("--frozen goes with one of --eco and --compare")
    if args.final and not args.compare:
        parser.error("--final goes with --compare")

    try:
        settings = read_settings(args.settings)
        layers, macros, sites = read_lefs(args.lef)
        design = read_def(args.def_file)
        if args.frozen:
            frozen_macros = read_lefs(args.frozen_lef)[1] if args.frozen_lef else macros
            frozen = read_def(args.frozen)
    except (OSError, InputError, ValueError, KeyError, AttributeError, IndexError) as error:
        print(f"floorplan check cannot run: {error}")
        sys.exit(2)
    check = Check()

    check_settings(check, settings, args, layers)
    core, utilization = check_outline(check, design, macros, sites, args)
    if not args.eco and not args.final:
        check_start_utilization(check, utilization, args)
    placed_macros = check_macros(check, design, macros, core, args)
    check_pins(check, design, settings, layers, args)
    flops, chained = check_chains(check, design, macros, settings, args)

    units = design["units"]
    width, height = (core[2] - core[0]) / units, (core[3] - core[1]) / units
    print(f"core {width:.3f} x {height:.3f} um, aspect {height / width:.3f}, "
          f"the target is {args.aspect_ratio:g} within {args.aspect_tolerance:g}")
    if not args.eco and not args.final:
        print(f"utilization {utilization:.1f}%, the target is {args.utilization:g}% within {args.utilization_tolerance:g}")
    print(f"macros: {placed_macros} placed R0 or MY in the core, each with {args.channel:g} um free in front of its pins")
    print(f"scan: {chained} of {flops} scan flops on {args.chains} chains, every one must be on exactly one")

    # The start's target holds for the frozen floorplan alone. Replacements of banned cells
    # are wider, so the ECO'd layout is held to the planned utilization after the ECO instead.
    if args.eco:
        start = utilization_of(check, frozen, frozen_macros, core_box(frozen, sites))
        print(f"starting utilization {start:.1f}% on the frozen {args.frozen}, "
              f"the target is {args.utilization:g}% within {args.utilization_tolerance:g}")
        check_start_utilization(check, start, args, "starting utilization")
        print(f"utilization after the ECO {utilization:.1f}% on {args.def_file}, the plan is at most {args.eco_utilization:g}%")
        check.expect(utilization <= args.eco_utilization,
                     f"utilization after the ECO {utilization:.1f}%, over the plan of at most {args.eco_utilization:g}%")
        compare_with_frozen(check, design, frozen, macros, frozen_macros, sites, args)

    # a new implementation keeps the floorplan of the layout it replaces, and its finished
    # layout leaves the same room as the ECO's plan
    if args.compare:
        if args.final:
            print(f"utilization {utilization:.1f}% on the finished {args.def_file}, at most {args.eco_utilization:g}%")
            check.expect(utilization <= args.eco_utilization,
                         f"utilization {utilization:.1f}% on the finished layout, over {args.eco_utilization:g}%")
        compare_with_frozen(check, design, frozen, macros, frozen_macros, sites, args)
    for failure in check.failures:
        print(f"FAIL {failure}")
    if check.failures:
        sys.exit(1)
    print("floorplan and scan targets met" + (", and the ECO kept the frozen floorplan" if args.eco else "")
          + (f", on the floorplan of {args.frozen}" if args.compare else ""))


if __name__ == "__main__":
    main()
