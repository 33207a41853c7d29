#!/usr/bin/env python3
"""Gathers one level's hand-off views from its build folder into one folder with a manifest.

The script only copies what the flow built: a missing or empty view stops it with an error
rather than leaving a gap in the set. The SDC of each mode is the one that the level's sign-off
configuration reads for that mode, so that the hand-off carries the constraints that were signed
off. The manifest lists each file with its role, its size and its SHA-256, and the kit it was built
on, which is read from the kit folder (a copy with a KIT_UPDATE marker is the updated kit).
"""
import argparse
import hashlib
import os
import shutil
import sys
import tomllib


def mode_constraints(configuration):
    """(mode, SDC path) for every [[mode]] of a sign-off configuration, which must name one SDC each."""
    with open(configuration, "rb") as file:
        settings = tomllib.load(file)
    modes = settings.get("mode", [])
    if not modes:
        raise ValueError(f"{configuration} names no [[mode]]")
    pairs = []
    for mode in modes:
        name = mode.get("name")
        sdc = mode.get("sdc", [])
        if not name or len(sdc) != 1 or "$" in sdc[0]:
            raise ValueError(f"{configuration}: mode {name!r} must have a name and one SDC without variables, "
                             f"not {sdc!r}")
        pairs.append((name, sdc[0]))
    return pairs


def views_of(design, build, modes):
    """(role, source, name in the hand-off folder) for every view of a level."""
    views = [
        ("layout (GDS)", f"{build}/8_final.gds", f"{design}.gds"),
        ("routed layout (DEF)", f"{build}/8_final.def", f"{design}.def"),
        ("abstract (LEF)", f"{build}/views/{design}.lef", f"{design}.lef"),
        ("netlist (Verilog, without taps and fill)", f"{build}/8_final.v", f"{design}.v"),
        ("timing view SS", f"{build}/views/{design}_ss.lib", f"{design}_ss.lib"),
        ("timing view TT", f"{build}/views/{design}_tt.lib", f"{design}_tt.lib"),
        ("timing view FF", f"{build}/views/{design}_ff.lib", f"{design}_ff.lib"),
        ("parasitics (SPEF) of the kit's extraction rules", f"{build}/reports/8_final.func.spef",
         f"{design}.spef"),
    ]
    for mode, sdc in modes:
        views.append((f"constraints, mode {mode} (SDC)", sdc, f"{design}.{mode}.sdc"))
    return views


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--build", required=True, help="the level's build folder")
    parser.add_argument("--kit", required=True, help="the platform folder the level was built on")
    parser.add_argument("--signoff", required=True,
                        help="the level's sign-off configuration, whose modes give the SDC files")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if not os.path.isdir(args.kit):
        print(f"handoff: no kit folder {args.kit}", file=sys.stderr)
        return 1
    updated = os.path.exists(os.path.join(args.kit, "KIT_UPDATE"))
    kit = "ASAP7 with the kit update" if updated else "ASAP7 as installed"

    try:
        modes = mode_constraints(args.signoff)
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"handoff: {args.design}: {error}", file=sys.stderr)
        return 1
    views = views_of(args.design, args.build, modes)
    missing = [source for _, source, _ in views if not os.path.isfile(source) or os.path.getsize(source) == 0]
    if missing:
        for source in missing:
            print(f"handoff: {args.design}: missing or empty view {source}", file=sys.stderr)
        return 1

    shutil.rmtree(args.out, ignore_errors=True)
    os.makedirs(args.out)
    lines = [f"# hand-off views of {args.design}, built on {args.kit} ({kit}), SDC of the modes of "
             f"{args.signoff}; written by scripts/handoff.py",
             "# file\tsize\tsha256\trole\tsource"]
    for role, source, name in views:
        target = os.path.join(args.out, name)
        shutil.copyfile(source, target)
        lines.append(f"{name}\t{os.path.getsize(target)}\t{sha256(target)}\t{role}\t{source}")
    with open(os.path.join(args.out, "MANIFEST.tsv"), "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"handoff: {args.design} on {kit}: {len(views)} views in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
