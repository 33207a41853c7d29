#!/usr/bin/env python3
"""Holds an ECO'd layout to the ECO targets against the frozen layout of the same level."""
import argparse
import fnmatch
import re
import sys

PLACEMENT = ("PLACED", "FIXED", "COVER")
PIN_GEOMETRY = ("PORT", "LAYER", "POLYGON", "VIA", "PLACED", "FIXED", "COVER")


class InputError(Exception):
    pass


def read_settings(path):
    settings = {}
    with open(path) as file:
        for line in file:
            found = re.match(r"\s*(?:export\s+)?([A-Z_]+)\s*:?=\s*(.*?)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2)
    return settings


def read_lef_classes(paths):
    classes = {}
    for path in paths:
        macro = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and words and words[0] == "CLASS":
                    classes.setdefault(macro, " ".join(words[1:]).rstrip(" ;"))
                    macro = None
    if not classes:
        raise InputError("no macros in the LEF files")
    return classes


def kind_of(master, classes):
    """Sorts a master as report.tcl does: block, tap (WELLTAP, ENDCAP), fill (CORE SPACER) or cell."""
    if master not in classes:
        raise InputError(f"master {master} is in no LEF file given")
    kind = classes[master].split()
    if kind[0] == "BLOCK":
        return "macro"
    if "WELLTAP" in kind or "ENDCAP" in kind:
        return "tap"
    if kind[:2] == ["CORE", "SPACER"]:
        return "fill"
    return "cell"


def statements(file, section):
    """Yields the token lists of one DEF section, read until its END line."""
    tokens = []
    for line in file:
        words = line.split()
        if words[:2] == ["END", section]:
            return
        tokens.extend(words)
        if tokens and tokens[-1] == ";":
            if tokens[0] == "-":
                yield tokens
            tokens = []
    raise InputError(f"section {section} is not closed")


def placement(tokens):
    for index, token in enumerate(tokens):
        if token in PLACEMENT and tokens[index + 1] == "(":
            return int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
    return None


def read_def(path, classes, on_component):
    """Streams a DEF, passing each component to on_component and keeping pins, outline and units."""
    design = {"units": None, "die": None, "pins": {}, "sections": set()}
    try:
        file = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    with file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = " ".join(words[1:])
            elif words[0] == "COMPONENTS":
                for tokens in statements(file, "COMPONENTS"):
                    on_component(tokens[1], tokens[2], kind_of(tokens[2], classes), placement(tokens))
                design["sections"].add("COMPONENTS")
            elif words[0] == "PINS":
                for tokens in statements(file, "PINS"):
                    start = next((index for index, token in enumerate(tokens)
                                  if token in PIN_GEOMETRY and tokens[index - 1] == "+"), len(tokens))
                    design["pins"][tokens[1]] = " ".join(tokens[start:-1])
                design["sections"].add("PINS")
            if {"COMPONENTS", "PINS"} <= design["sections"]:
                break
    for section in ("COMPONENTS", "PINS"):
        if section not in design["sections"]:
            raise InputError(f"{path}: no {section} section")
    if design["units"] is None or design["die"] is None:
        raise InputError(f"{path}: no UNITS or DIEAREA before the components")
    return design


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frozen", required=True, help="DEF of the frozen level")
    parser.add_argument("--eco", required=True, help="DEF of the same level after the ECO")
    parser.add_argument("--settings", required=True, help="the level's settings, for BANNED_CELLS")
    parser.add_argument("--lef", required=True, nargs="+")
    parser.add_argument("--change-limit", type=float, default=4.0, help="resized and added, percent")
    parser.add_argument("--slvt-limit", type=float, default=32.0, help="SLVT share of cells, percent")
    parser.add_argument("--list", type=int, default=5, help="names shown for each finding")
    args = parser.parse_args()

    banned = read_settings(args.settings).get("BANNED_CELLS", "").split()
    if not banned:
        raise InputError(f"{args.settings}: no BANNED_CELLS")
    classes = read_lef_classes(args.lef)

    def is_banned(master):
        return any(fnmatch.fnmatchcase(master, pattern) for pattern in banned)

    def slvt(master):
        return master.rsplit("_", 1)[-1] == "SL"

    # frozen level, without fill
    frozen = {}
    banned_names = set()
    counts = {"cell": 0, "tap": 0, "macro": 0, "fill": 0, "slvt": 0}

    def keep_frozen(name, master, kind, place):
        counts[kind] += 1
        if kind == "fill":
            return
        if kind == "cell":
            counts["slvt"] += slvt(master)
            if is_banned(master):
                banned_names.add(name)
        frozen[name] = (master, kind, place)

    frozen_design = read_def(args.frozen, classes, keep_frozen)
    basis = counts["cell"] + counts["macro"]

    # ECO'd level, against the frozen one
    found = {key: [] for key in ("banned", "replaced", "parts", "resized", "added", "removed", "macros")}

    # a cell added under the name of a banned cell and a suffix (NAME_output) belongs to its replacement
    def replaces(name):
        return any(name[:index] in banned_names for index, letter in enumerate(name) if letter == "_" and index)

    eco = {"cell": 0, "tap": 0, "macro": 0, "fill": 0, "slvt": 0}

    def compare(name, master, kind, place):
        eco[kind] += 1
        if kind == "cell":
            eco["slvt"] += slvt(master)
            if is_banned(master):
                found["banned"].append(f"{name} {master}")
        if kind == "fill":
            return
        before = frozen.pop(name, None)
        if before is None:
            if kind == "cell" and replaces(name):
                found["parts"].append(f"{name} {master}")
            elif kind != "tap":
                found["added"].append(f"{name} {master}")
            if kind == "macro":
                found["macros"].append(f"{name} {master} is new")
            return
        old_master, old_kind, old_place = before
        if kind == "macro" or old_kind == "macro":
            if old_master != master or old_place != place:
                found["macros"].append(f"{name} {old_master} {old_place} -> {master} {place}")
        elif "tap" in (kind, old_kind):
            return
        elif old_master != master:
            if is_banned(old_master):
                found["replaced"].append(f"{name} {old_master} -> {master}")
            else:
                found["resized"].append(f"{name} {old_master} -> {master}")

    eco_design = read_def(args.eco, classes, compare)
    for name, (master, kind, _) in frozen.items():
        if kind == "macro":
            found["macros"].append(f"{name} {master} is gone")
        found["removed"].append(f"{name} {master}")

    ports = [f"{name}: {geometry[:80]} -> {eco_design['pins'].get(name, 'gone')[:80]}"
             for name, geometry in frozen_design["pins"].items() if eco_design["pins"].get(name) != geometry]
    ports += [f"{name} is new" for name in eco_design["pins"] if name not in frozen_design["pins"]]
    outline = [] if (frozen_design["die"], frozen_design["units"]) == (eco_design["die"], eco_design["units"]) \
        else [f"DIEAREA {frozen_design['die']} -> {eco_design['die']}"]

    # targets
    changes = len(found["resized"]) + len(found["added"])
    change_share = 100.0 * changes / basis if basis else float("inf")
    slvt_share = 100.0 * eco["slvt"] / eco["cell"] if eco["cell"] else float("inf")
    frozen_slvt = 100.0 * counts["slvt"] / counts["cell"] if counts["cell"] else 0.0
    print(f"frozen {args.frozen}: {counts['cell']} cells, {counts['macro']} macros and partitions, "
          f"{counts['tap']} taps, {counts['fill']} fill, {len(banned_names)} banned, SLVT {frozen_slvt:.1f}%")
    print(f"eco    {args.eco}: {eco['cell']} cells, {eco['macro']} macros and partitions, "
          f"{eco['tap']} taps, {eco['fill']} fill")
    print(f"basis: {basis} instances of the frozen level without fill and tap cells (standard cells, "
          f"macros and partitions). Taps count in neither the changes nor the basis. A replacement "
          f"keeps the name of the banned instance, and a cell added beside it is named after it (NAME_suffix)")

    def show(label, items):
        print(f"{label}: {len(items)}")
        for item in items[:args.list]:
            print(f"  {item}")
        if len(items) > args.list:
            print(f"  ... {len(items) - args.list} more")

    show("replacements of banned cells", found["replaced"])
    show("cells added to replacements", found["parts"])
    show("resized", found["resized"])
    show("added", found["added"])
    show("removed", found["removed"])
    print(f"resized and added: {changes} of {basis}, {change_share:.2f}% (limit {args.change_limit:g}%)")
    print(f"SLVT: {eco['slvt']} of {eco['cell']} cells, {slvt_share:.1f}% (limit {args.slvt_limit:g}%)")

    failures = []
    if found["banned"]:
        failures.append(f"{len(found['banned'])} banned instances left")
        show("banned left", found["banned"])
    if change_share > args.change_limit:
        failures.append(f"{change_share:.2f}% of instances resized or added, over {args.change_limit:g}%")
    if slvt_share > args.slvt_limit:
        failures.append(f"SLVT {slvt_share:.1f}% of cells, over {args.slvt_limit:g}%")
    if found["macros"]:
        failures.append(f"{len(found['macros'])} macros or partitions moved, reoriented, added or removed")
        show("macros and partitions", found["macros"])
    if ports:
        failures.append(f"{len(ports)} ports moved, added or removed")
        show("ports", ports)
    if outline:
        failures.append(f"the outline changed: {outline[0]}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print("PASS every ECO target")


if __name__ == "__main__":
    try:
        main()
    except (InputError, OSError, ValueError, IndexError) as error:
        print(f"ECO check cannot run: {error}", file=sys.stderr)
        sys.exit(2)
