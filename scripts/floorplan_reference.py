#!/usr/bin/env python3
"""usage: floorplan_reference.py --def FLOORPLAN.def --lef MACRO.lef... --out REFERENCE.def
       floorplan_reference.py --def FLOORPLAN.def --pins PINS.tcl"""
import argparse
import re
import sys


def macro_names(lefs):
    names = set()
    for path in lefs:
        with open(path) as lef:
            names.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.M))
    return names


# Each pin as a call of reference_pin NAME LAYER X1 Y1 X2 Y2, in database units, for a stage that
# places the pins of a new netlist where the reference has them.
def write_pins(text, path):
    match = re.search(r"^PINS \d+ ;\n(.*?)^END PINS\n", text, re.M | re.S)
    if not match:
        sys.exit("no PINS in the reference")
    lines = []
    for entry in re.findall(r"^\s*-.*?;\s*$", match.group(1), re.M | re.S):
        name = entry.split()[1]
        if "+ USE POWER" in entry or "+ USE GROUND" in entry:
            continue
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if len(shapes) != 1 or not place:
            sys.exit(f"pin {name}: {len(shapes)} shapes, {'a' if place else 'no'} place; one of each is read")
        if place.group(3) != "N":
            sys.exit(f"pin {name}: orientation {place.group(3)}, only N is read")
        layer, x1, y1, x2, y2 = shapes[0]
        x, y = int(place.group(1)), int(place.group(2))
        name = name.replace("\\", "")
        lines.append(f"reference_pin {{{name}}} {layer} {x + int(x1)} {y + int(y1)} {x + int(x2)} {y + int(y2)}")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"{path}: {len(lines)} pins")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+")
    parser.add_argument("--out")
    parser.add_argument("--pins")
    args = parser.parse_args()
    if bool(args.out) == bool(args.pins) or bool(args.out) != bool(args.lef):
        parser.error("either --out with --lef, or --pins")

    if args.pins:
        with open(args.def_file) as source:
            write_pins(source.read(), args.pins)
        return

    macros = macro_names(args.lef)
    if not macros:
        sys.exit(f"no MACRO in {' '.join(args.lef)}")
    with open(args.def_file) as source:
        text = source.read()

    # components: the macros alone, so that no cell of another netlist matches a name here
    match = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS\n", text, re.M | re.S)
    if not match:
        sys.exit(f"no COMPONENTS in {args.def_file}")
    kept = [entry for entry in re.findall(r"^\s*-.*?;\s*$", match.group(1), re.M | re.S)
            if entry.split()[2] in macros]
    if not kept:
        sys.exit(f"no macro among the components of {args.def_file}")
    components = f"COMPONENTS {len(kept)} ;\n" + "\n".join(kept) + "\nEND COMPONENTS\n"
    text = text[:match.start()] + components + text[match.end():]

    # nets go, and with them every wire
    for section in ("SPECIALNETS", "NETS"):
        text = re.sub(rf"^{section} \d+ ;\n.*?^END {section}\n", "", text, flags=re.M | re.S)

    with open(args.out, "w") as out:
        out.write(text)
    print(f"{args.out}: {len(kept)} macros of {args.def_file}")


if __name__ == "__main__":
    main()
