#!/usr/bin/env python3
"""Compare the outline and pins of a block's LEF abstract with an earlier release's.

Obstructions are left out, since they follow the routing inside the block.
Exits 1 on any difference, 2 on a file it cannot read.
"""
import argparse
import re
import sys


def read_macros(path):
    macros = {}
    macro = None
    pin = None
    layer = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            words = raw.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": None, "class": None, "pins": {}}
                macros[words[1]] = macro
                pin = None
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                match = re.match(r"SIZE\s+(\S+)\s+BY\s+(\S+)", raw.strip())
                if not match:
                    raise ValueError(f"{path}:{number}: unread SIZE line")
                macro["size"] = (float(match.group(1)), float(match.group(2)))
            elif words[0] == "PIN":
                pin = {"direction": None, "use": None, "shapes": []}
                macro["pins"][words[1]] = pin
                layer = None
            elif words[0] == "OBS":
                pin = None
                layer = None
            elif pin is None:
                continue
            elif words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                values = [float(word) for word in words[1:] if word != ";"]
                if len(values) != 4 or layer is None:
                    raise ValueError(f"{path}:{number}: unread RECT line")
                pin["shapes"].append((layer, *values))
            elif words[0] == "END" and len(words) > 1 and words[1] in macro["pins"]:
                pin["shapes"].sort()
                pin = None
    if not macros:
        raise ValueError(f"{path}: no MACRO found")
    return macros


def compare(new, old):
    differences = []
    for name in sorted(set(new) | set(old)):
        if name not in new or name not in old:
            differences.append(f"macro {name} is only in the {'new' if name in new else 'earlier'} abstract")
            continue
        a, b = new[name], old[name]
        if a["size"] != b["size"]:
            differences.append(f"{name}: size {a['size']} against {b['size']}")
        if a["class"] != b["class"]:
            differences.append(f"{name}: class {a['class']} against {b['class']}")
        for pin in sorted(set(a["pins"]) | set(b["pins"])):
            if pin not in a["pins"] or pin not in b["pins"]:
                differences.append(f"{name}: pin {pin} is only in the {'new' if pin in a['pins'] else 'earlier'} abstract")
                continue
            for field in ("direction", "use", "shapes"):
                if a["pins"][pin][field] != b["pins"][pin][field]:
                    differences.append(f"{name}: pin {pin} differs in {field}")
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", required=True, help="the new abstract")
    parser.add_argument("--earlier", required=True, help="the earlier release's abstract")
    args = parser.parse_args()
    try:
        new = read_macros(args.lef)
        old = read_macros(args.earlier)
    except (OSError, ValueError) as error:
        print(f"lef compare: {error}")
        return 2
    differences = compare(new, old)
    for name, macro in sorted(new.items()):
        shapes = sum(len(pin["shapes"]) for pin in macro["pins"].values())
        print(f"{name}: size {macro['size'][0]} x {macro['size'][1]} um, {len(macro['pins'])} pins, {shapes} pin shapes")
    for line in differences:
        print(line)
    print(f"lef compare: {'FAIL' if differences else 'PASS'}, {len(differences)} differences from {args.earlier}")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
