#!/usr/bin/env python3
"""Lists the top's signal nets whose wires on a partition's layers come within the layer's
spacing of the partition's obstructions in a given abstract.

The top was routed against the frozen partition's abstract. After the partition's ECO its
abstract has other obstructions, and a top wire that passed over the partition through a gap
may now touch the partition's own wiring. The top's ECO routes the listed nets again against
the new abstract. Wires are taken as the layer's default width, extended by half of it at each
end, and a via as a square of that width on both of its metal layers; RECT patches are read as
given.
"""
import argparse
import re
import sys
from collections import defaultdict

GRID = 2000  # database units a bucket


class InputError(Exception):
    pass


def read_tech(path):
    """Default width and spacing of each routing layer, in microns."""
    layers = {}
    name = None
    definitions = False
    with open(path) as file:
        for line in file:
            words = line.split()
            if words[:1] == ["PROPERTYDEFINITIONS"]:
                definitions = True
            elif words[:2] == ["END", "PROPERTYDEFINITIONS"]:
                definitions = False
            if definitions:
                continue
            if len(words) >= 2 and words[0] == "LAYER" and name is None:
                name = words[1]
                layers[name] = {}
            elif name and words[:1] == ["WIDTH"] and "width" not in layers[name]:
                layers[name]["width"] = float(words[1])
            elif name and words[:1] == ["SPACING"] and "spacing" not in layers[name]:
                layers[name]["spacing"] = float(words[1])
            elif name and words[:2] == ["END", name]:
                name = None
    return {key: value for key, value in layers.items() if "width" in value and "spacing" in value}


def read_abstract(path, macro):
    """Size and obstruction rectangles by layer of one macro, in microns."""
    size = None
    obstructions = defaultdict(list)
    inside = in_obs = False
    layer = None
    with open(path) as file:
        for line in file:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == macro
                continue
            if not inside:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "OBS":
                in_obs = True
            elif words[0] == "END" and len(words) == 1 and in_obs:
                in_obs = False
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                break
            elif in_obs and words[0] == "LAYER":
                layer = words[1]
            elif in_obs and words[0] == "RECT":
                obstructions[layer].append(tuple(float(value) for value in words[1:5]))
    if size is None:
        raise InputError(f"no macro {macro} with a SIZE in {path}")
    if not obstructions:
        raise InputError(f"macro {macro} in {path} has no obstructions")
    return size, obstructions


def def_sections(path):
    """Yields (section, statement tokens) for COMPONENTS and NETS, and the DEF's units."""
    section = None
    statement = []
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                yield "UNITS", words
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if section and words[:2] == ["END", section]:
                section = None
                continue
            if section:
                statement.extend(words)
                if statement[-1] == ";":
                    yield section, statement
                    statement = []


def transform(rect, origin, orient, size, dbu):
    x0, y0, x1, y1 = rect
    width, height = size
    if orient == "N":
        box = (x0, y0, x1, y1)
    elif orient == "FS":
        box = (x0, height - y1, x1, height - y0)
    elif orient == "FN":
        box = (width - x1, y0, width - x0, y1)
    elif orient == "S":
        box = (width - x1, height - y1, width - x0, height - y0)
    else:
        raise InputError(f"orientation {orient} is not handled")
    return tuple(round(value * dbu) + offset for value, offset in zip(box, origin * 2))


def net_shapes(tokens, layers, dbu):
    """Rectangles (layer, x0, y0, x1, y1) of one net's regular wiring, in database units."""
    shapes = []
    index = 0
    layer = None
    last = None
    while index < len(tokens):
        word = tokens[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER"):
            layer = tokens[index + 1]
            last = None
            index += 2
            continue
        if word == "+" and index + 1 < len(tokens) and tokens[index + 1] in ("USE", "SOURCE", "WEIGHT", "SHIELDNET", "NONDEFAULTRULE"):
            layer = None
            index += 2
            continue
        if layer is None:
            index += 1
            continue
        if word == "(":
            x, y = tokens[index + 1], tokens[index + 2]
            close = tokens.index(")", index)
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            if layer in layers:
                half = round(layers[layer]["width"] * dbu / 2)
                if last is None:
                    shapes.append((layer, x - half, y - half, x + half, y + half))
                else:
                    shapes.append((layer, min(x, last[0]) - half, min(y, last[1]) - half,
                                   max(x, last[0]) + half, max(y, last[1]) + half))
            last = (x, y)
            index = close + 1
            continue
        if word == "RECT":
            values = [int(value) for value in tokens[index + 2:index + 6]]
            if last is not None and layer in layers:
                shapes.append((layer, last[0] + values[0], last[1] + values[1], last[0] + values[2], last[1] + values[3]))
            index += 7
            continue
        if re.match(r"^VIA\d\d", word) or word.startswith("VIA"):
            found = re.match(r"^VIA(\d)(\d)", word)
            if found and last is not None:
                for level in found.groups():
                    metal = f"M{level}"
                    if metal in layers:
                        half = round(layers[metal]["width"] * dbu / 2)
                        shapes.append((metal, last[0] - half, last[1] - half, last[0] + half, last[1] + half))
            index += 1
            continue
        index += 1
    return shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the top's routed DEF")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--abstract", required=True, help="the partition's abstract (LEF)")
    parser.add_argument("--frozen-abstract", help="the abstract the top was routed against: only "
                        "obstructions that it does not hold are counted")
    parser.add_argument("--macro", required=True, help="the partition's master name")
    parser.add_argument("--layers", default="M1 M2 M3 M4 M5", help="the partition's layers")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        tech = read_tech(args.tech_lef)
        checked = args.layers.split()
        missing = [layer for layer in checked if layer not in tech]
        if missing:
            raise InputError(f"no width or spacing for {' '.join(missing)} in {args.tech_lef}")
        size, obstructions = read_abstract(args.abstract, args.macro)
        if args.frozen_abstract:
            frozen_size, frozen = read_abstract(args.frozen_abstract, args.macro)
            if frozen_size != size:
                raise InputError(f"the two abstracts of {args.macro} differ in size")
            for layer in list(obstructions):
                old = set(frozen.get(layer, []))
                obstructions[layer] = [rect for rect in obstructions[layer] if rect not in old]
        dbu = None
        instances = []
        nets = {}
        for section, tokens in def_sections(args.def_file):
            if section == "UNITS":
                dbu = int(tokens[3])
            elif section == "COMPONENTS" and tokens[2] == args.macro:
                place = tokens.index("(")
                instances.append((tokens[1], (int(tokens[place + 1]), int(tokens[place + 2])), tokens[place + 4]))
            elif section == "NETS":
                if "SPECIAL" in tokens or tokens[-3:-1] in (["USE", "POWER"], ["USE", "GROUND"]):
                    continue
                nets[tokens[1]] = tokens
        if dbu is None or not instances or not nets:
            raise InputError(f"{args.def_file}: units, {args.macro} instances or nets not found")
    except (InputError, OSError, ValueError, IndexError) as error:
        print(f"partition conflicts: {error}", file=sys.stderr)
        return 1

    # obstructions in the top's coordinates, bucketed, each grown by the layer's spacing
    buckets = defaultdict(list)
    count = 0
    for name, origin, orient in instances:
        for layer in checked:
            grow = round(tech[layer]["spacing"] * dbu) - 1
            for rect in obstructions.get(layer, []):
                x0, y0, x1, y1 = transform(rect, origin, orient, size, dbu)
                grown = (x0 - grow, y0 - grow, x1 + grow, y1 + grow)
                count += 1
                for bx in range(grown[0] // GRID, grown[2] // GRID + 1):
                    for by in range(grown[1] // GRID, grown[3] // GRID + 1):
                        buckets[(layer, bx, by)].append(grown)

    conflicts = {}
    for name, tokens in nets.items():
        for layer, x0, y0, x1, y1 in net_shapes(tokens, {key: tech[key] for key in checked}, dbu):
            hit = None
            for bx in range(x0 // GRID, x1 // GRID + 1):
                for by in range(y0 // GRID, y1 // GRID + 1):
                    for ox0, oy0, ox1, oy1 in buckets.get((layer, bx, by), ()):
                        if x0 < ox1 and ox0 < x1 and y0 < oy1 and oy0 < y1:
                            hit = (layer, x0 / dbu, y0 / dbu)
                            break
                    if hit:
                        break
                if hit:
                    break
            if hit:
                conflicts[name] = hit
                break

    with open(args.out, "w") as file:
        for name in sorted(conflicts):
            file.write(name + "\n")
    kind = "new obstructions" if args.frozen_abstract else "obstructions"
    print(f"partition conflicts: {len(instances)} copies of {args.macro}, {count} {kind} on "
          f"{' '.join(checked)}, {len(nets)} signal nets, {len(conflicts)} within spacing of an obstruction")
    for name in sorted(conflicts)[:10]:
        layer, x, y = conflicts[name]
        print(f"  {name} on {layer} at ({x:.3f}, {y:.3f})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
