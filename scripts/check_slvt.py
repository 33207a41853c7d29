#!/usr/bin/env python3
"""SLVT share of the standard cells in a placed or routed DEF."""
import argparse
import re
import sys

# fill, decap and taps hold no logic, and macros are not standard cells
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
VT = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def count(path):
    counts = {"R": 0, "L": 0, "SL": 0}
    macros = 0
    declared = None
    seen = 0
    inside = False
    with open(path) as file:
        for line in file:
            if not inside:
                found = re.match(r"^COMPONENTS\s+(\d+)\s*;", line)
                if found:
                    declared = int(found.group(1))
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            found = re.match(r"^\s*-\s+(\S+)\s+(\S+)", line)
            if not found:
                continue
            seen += 1
            master = found.group(2)
            if PHYSICAL.match(master):
                continue
            vt = VT.search(master)
            if vt:
                counts[vt.group(1)] += 1
            else:
                macros += 1
    if declared is None:
        raise ValueError(f"{path}: no COMPONENTS section")
    if seen != declared:
        raise ValueError(f"{path}: COMPONENTS declares {declared} and lists {seen}")
    return counts, macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share, percent")
    args = parser.parse_args()
    try:
        counts, macros = count(args.def_file)
    except (OSError, ValueError) as error:
        print(f"slvt: cannot run: {error}")
        return 2
    cells = sum(counts.values())
    if cells == 0:
        print(f"slvt: no standard cells in {args.def_file}")
        return 2
    share = 100.0 * counts["SL"] / cells
    print(f"slvt: {counts['SL']} of {cells} standard cells, {share:.1f}% (RVT {counts['R']}, LVT {counts['L']}, "
          f"{macros} macros and partitions not counted), limit {args.limit}%")
    if share > args.limit:
        print(f"slvt: FAIL, {share:.1f}% is over {args.limit}%")
        return 1
    print("slvt: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
