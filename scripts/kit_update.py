#!/usr/bin/env python3
"""Applies the kit update to a copy of the installed ASAP7 platform."""
import argparse
import fnmatch
import gzip
import os
import re
import shutil
import sys
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

MARKER = "KIT_UPDATE"
DONT_USE = "dont_use.txt"
LIBERTY_NAME = re.compile(r"asap7sc7p5t_\w+?_(RVT|LVT|SLVT|SRAM)_(SS|TT|FF)_")
CELL_START = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')
RC_LINE = re.compile(r"^(\s*(set_layer_rc\s+-layer|set_wire_rc)\s+(\S+)\s+-resistance\s+\S+\s+-capacitance\s+)(\S+)(.*)$")
STRING = re.compile(r'"(?:[^"\\]|\\.)*"')
RULES_SECTION = re.compile(r"^Metal\s+(\d+)\s+(RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)(\s+\d+(\s+UNDER\s+\d+)?)?\s*$")
RULES_OTHER = re.compile(r"^(Extraction Rules for OpenRCX|DIAGMODEL|LayerCount|DensityRate|DensityModel|END DensityModel|WIDTH Table)\b")
RULES_TABLE = re.compile(r"^DIST\s+count\s+(\d+)\s+width\s+\S+")


class UpdateError(Exception):
    pass


def open_text(path, mode="rt"):
    if "w" in mode and Path(path).is_symlink():
        raise UpdateError(f"{path} is a link into the installed platform, not written")
    if str(path).endswith(".gz"):
        return gzip.open(path, mode, compresslevel=6)
    return open(path, mode)


# liberty braces, outside strings and comments
def brace_change(line, state):
    if not state["comment"] and not state["string"] and "/*" not in line:
        bare = STRING.sub("", line) if '"' in line else line
        if '"' not in bare:
            return bare.count("{") - bare.count("}")
    change = 0
    index = 0
    while index < len(line):
        pair = line[index:index + 2]
        if state["comment"]:
            if pair == "*/":
                state["comment"] = False
                index += 1
        elif state["string"]:
            if line[index] == "\\":
                index += 1
            elif line[index] == '"':
                state["string"] = False
        elif pair == "/*":
            state["comment"] = True
            index += 1
        elif line[index] == '"':
            state["string"] = True
        elif line[index] == "{":
            change += 1
        elif line[index] == "}":
            change -= 1
        index += 1
    return change


def scan_liberty(path, banned, output=None):
    """Lists the cells of a Liberty file, and writes it without the banned ones when output is given."""
    state = {"comment": False, "string": False}
    depth = 0
    cells = []
    removed = []
    skipping = False
    writer = open_text(output, "wt") if output else None
    with open_text(path) as file:
        for number, line in enumerate(file, 1):
            if depth == 1 and not skipping:
                found = CELL_START.match(line)
                if found:
                    cells.append(found.group(1))
                    if any(fnmatch.fnmatchcase(found.group(1), pattern) for pattern in banned):
                        removed.append(found.group(1))
                        skipping = True
            depth += brace_change(line, state)
            if depth < 0:
                raise UpdateError(f"{path}:{number}: closing brace without a group")
            if writer and not skipping:
                writer.write(line)
            if skipping and depth == 1:
                skipping = False
    if writer:
        writer.close()
    if depth != 0 or state["comment"] or state["string"]:
        raise UpdateError(f"{path}: library group not closed (depth {depth})")
    return cells, removed


def update_liberty(job):
    source, target, banned = job
    draft = target.with_name("draft_" + target.name)
    cells, removed = scan_liberty(source, banned, draft)
    if not removed:
        draft.unlink()
        return str(source), cells, removed
    draft.replace(target)
    kept, left = scan_liberty(target, banned)
    if left or len(kept) != len(cells) - len(removed) or set(kept) & set(removed):
        raise UpdateError(f"{target}: read back with {len(kept)} cells, {len(left)} banned, "
                          f"expected {len(cells) - len(removed)} and none")
    return str(source), cells, removed


def routing_layers(tech_lef):
    layers = []
    name = None
    with open(tech_lef) as file:
        for line in file:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                name = words[1]
            elif words[:2] == ["TYPE", "ROUTING"] and name and name not in layers:
                layers.append(name)
    if not layers:
        raise UpdateError(f"{tech_lef}: no routing layers")
    return layers


def scale_setrc(source, target, factors):
    lines = []
    seen = {}
    with open(source) as file:
        for line in file.read().split("\n"):
            found = RC_LINE.match(line)
            if found:
                key = found.group(3).lstrip("-")
                if key in factors:
                    before = float(found.group(4))
                    after = before * factors[key]
                    seen[key] = (before, after)
                    line = f"{found.group(1)}{after:.6E}{found.group(5)}"
            lines.append(line)
    missing = sorted(set(factors) - set(seen))
    if missing:
        raise UpdateError(f"{source}: no capacitance for {' '.join(missing)}")
    summary = ", ".join(f"{key} x{factor:.2f}" for key, factor in factors.items())
    with open_text(target, "w") as file:
        file.write(f"# wire capacitance raised by the kit update: {summary}\n")
        file.write("\n".join(lines))
    return seen


def scale_rules(source, target, factors):
    """Scales the coupling and fringe columns of every capacitance table of the given metals.

    A row reads distance, coupling, fringe and resistance. RESOVER tables hold resistance
    against the two spacings, so they are left alone.
    """
    counts = {metal: {"tables": 0, "rows": 0, "values": 0, "before": 0.0, "after": 0.0}
              for metal in factors}
    output = []
    metal = kind = None
    rows_left = 0
    table_open = False
    with open(source) as file:
        for number, line in enumerate(file, 1):
            text = line.rstrip("\n")
            words = text.split()
            if table_open and not rows_left:
                if words != ["END", "DIST"]:
                    raise UpdateError(f"{source}:{number}: table runs past its count")
                table_open = False
            elif rows_left:
                if words and words[0] == "END":
                    raise UpdateError(f"{source}:{number}: table ends {rows_left} rows early")
                try:
                    values = [float(word) for word in words]
                except ValueError:
                    values = []
                if len(values) != 4:
                    raise UpdateError(f"{source}:{number}: unparsed row '{text}'")
                rows_left -= 1
                if metal in factors and kind != "RESOVER":
                    factor = factors[metal]
                    entry = counts[metal]
                    entry["rows"] += 1
                    for column in (1, 2):
                        if values[column] != 0:
                            entry["values"] += 1
                            entry["before"] += values[column]
                            entry["after"] += values[column] * factor
                            words[column] = f"{values[column] * factor:.6g}"
                    text = " ".join(words)
            else:
                section = RULES_SECTION.match(text)
                table = RULES_TABLE.match(text)
                if section:
                    metal, kind = int(section.group(1)), section.group(2)
                elif table:
                    rows_left = int(table.group(1))
                    table_open = True
                    if metal in factors and kind != "RESOVER" and rows_left:
                        counts[metal]["tables"] += 1
                elif text.strip() and not RULES_OTHER.match(text):
                    raise UpdateError(f"{source}:{number}: unparsed line '{text}'")
            output.append(text)
    if table_open:
        raise UpdateError(f"{source}: last table is not closed")
    empty = sorted(metal for metal, entry in counts.items() if entry["values"] == 0)
    if empty:
        raise UpdateError(f"{source}: no capacitance tables for metal {' '.join(map(str, empty))}")
    with open_text(target, "w") as file:
        file.write("\n".join(output) + "\n")
    return counts


def mirror(source, target):
    """Links every file of the platform into the copy, keeping links between its own files."""
    for folder, _, files in os.walk(source):
        relative = Path(folder).relative_to(source)
        (target / relative).mkdir(parents=True, exist_ok=True)
        for name in files:
            path = Path(folder) / name
            link = target / relative / name
            if path.is_symlink() and path.resolve().is_relative_to(source):
                link.symlink_to(os.path.relpath(path.resolve(), path.parent))
            else:
                link.symlink_to(path.resolve())


def replace_link(target, relative):
    path = target / relative
    if path.is_symlink():
        path.unlink()
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True, type=Path)
    parser.add_argument("--output", required=True, type=Path)
    parser.add_argument("--banned", required=True, help="cell patterns, separated by spaces")
    parser.add_argument("--capacitance", required=True, nargs="+", metavar="NAME=FACTOR",
                        help="routing layer, or signal and clock for the average wires")
    parser.add_argument("--tech-lef", default="lef/asap7_tech_1x_201209.lef")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    source = args.source.resolve()
    banned = args.banned.split()
    factors = {}
    for item in args.capacitance:
        name, _, factor = item.partition("=")
        try:
            factors[name] = float(factor)
        except ValueError:
            raise UpdateError(f"capacitance factor '{item}' is not NAME=FACTOR")
    if not banned:
        raise UpdateError("no banned cell patterns")

    # inputs
    for relative in ("setRC.tcl", "rcx_patterns.rules", args.tech_lef, "lib/NLDM", "lef", "gds",
                     "KLayout/asap7.lyt", "openRoad/make_tracks.tcl"):
        if not (source / relative).exists():
            raise UpdateError(f"platform file missing: {source / relative}")
    if (source / MARKER).exists():
        raise UpdateError(f"{source} already holds the kit update ({MARKER})")
    if args.output.exists():
        raise UpdateError(f"{args.output} exists; remove it first"
                          + (" (it already holds the kit update)" if (args.output / MARKER).exists() else ""))
    layers = routing_layers(source / args.tech_lef)
    wires = {"signal", "clock"}
    unknown = [name for name in factors if name not in layers and name not in wires]
    if unknown:
        raise UpdateError(f"capacitance for {' '.join(unknown)}, which is no routing layer of {args.tech_lef}")
    metals = {layers.index(name) + 1: factor for name, factor in factors.items() if name in layers}

    partial = args.output.with_name(args.output.name + ".partial")
    shutil.rmtree(partial, ignore_errors=True)
    mirror(source, partial)
    report = []

    # banned cells
    # a link to another file of the same folder is an alias, which the copy keeps as a link
    jobs = []
    for path in sorted((source / "lib" / "NLDM").iterdir()):
        if not (path.name.endswith(".lib") or path.name.endswith(".lib.gz")):
            continue
        if path.is_symlink() and path.resolve().parent == path.parent.resolve():
            continue
        jobs.append((path, partial / "lib" / "NLDM" / path.name, banned))
    with ProcessPoolExecutor(max_workers=args.jobs) as pool:
        scans = list(pool.map(update_liberty, jobs))
    results = {scan[0]: scan for scan in scans}
    changed = [scan for scan in scans if scan[2]]
    unmatched = [pattern for pattern in banned
                 if not any(fnmatch.fnmatchcase(cell, pattern) for _, cells, _ in results.values() for cell in cells)]
    if unmatched:
        raise UpdateError(f"banned pattern matches no cell: {' '.join(unmatched)}")

    masters = set()
    table = {}
    cell_total = removed_total = 0
    for name, cells, removed in results.values():
        masters.update(removed)
        cell_total += len(cells)
        removed_total += len(removed)
        found = LIBERTY_NAME.search(Path(name).name)
        if removed and not found:
            raise UpdateError(f"{name}: cells removed from a file of no known Vt and corner")
        if found:
            vt, corner = found.groups()
            table.setdefault(vt, {}).setdefault(corner, 0)
            table[vt][corner] += len(removed)
    report.append(f"banned patterns: {' '.join(banned)}")
    report.append(f"liberty: {len(results)} files read, {len(changed)} rewritten, "
                  f"{removed_total} of {cell_total} cells removed, {len(masters)} masters")
    report.append(f"  {'Vt':<5} {'SS':>4} {'TT':>4} {'FF':>4}  masters")
    for vt in ("RVT", "LVT", "SLVT", "SRAM"):
        if vt in table:
            counts = table[vt]
            own = sum(1 for master in masters if master.endswith("_" + vt.replace("VT", "")))
            report.append(f"  {vt:<5} {counts.get('SS', 0):>4} {counts.get('TT', 0):>4} {counts.get('FF', 0):>4}  {own}")
    with open(partial / DONT_USE, "w") as file:
        file.write("".join(master + "\n" for master in sorted(masters)))
    report.append(f"dont-use list: {DONT_USE}, {len(masters)} masters")

    # layer and wire capacitance
    setrc = scale_setrc(source / "setRC.tcl", replace_link(partial, "setRC.tcl"), factors)
    report.append("setRC.tcl capacitance, before and after:")
    for name in sorted(setrc, key=lambda key: (key not in layers, layers.index(key) if key in layers else key)):
        before, after = setrc[name]
        report.append(f"  {name:<7} x{factors[name]:.2f}  {before:.6E} -> {after:.6E}")

    # extraction rules
    rules = scale_rules(source / "rcx_patterns.rules", replace_link(partial, "rcx_patterns.rules"), metals)
    report.append("rcx_patterns.rules coupling and fringe, resistance unchanged:")
    for metal, entry in sorted(rules.items()):
        report.append(f"  {layers[metal - 1]:<3} x{metals[metal]:.2f}  {entry['tables']} tables, {entry['rows']} rows, "
                      f"{entry['values']} values, sum {entry['before']:.6g} -> {entry['after']:.6g}")
    untouched = [name for name in layers if layers.index(name) + 1 not in metals]
    report.append(f"  unchanged: {' '.join(untouched)}")

    with open(partial / MARKER, "w") as file:
        file.write("\n".join(report) + "\n")
    partial.rename(args.output)
    print("\n".join(report))
    print(f"kit update written to {args.output}")


if __name__ == "__main__":
    try:
        main()
    except (UpdateError, OSError) as error:
        print(f"kit update failed: {error}", file=sys.stderr)
        sys.exit(1)
