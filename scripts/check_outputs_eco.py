#!/usr/bin/env python3
"""Holds the top after the functional ECO at its outputs to that ECO's targets, against the
kit update's top and partition."""
import argparse
import fnmatch
import hashlib
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_eco import InputError, read_def, read_lef_classes, read_settings, statements  # noqa: E402


def read_nets(path):
    """Each signal net's connections, as a sorted tuple of (instance, pin), ports as PIN."""
    nets = {}
    with open(path) as file:
        for line in file:
            if line.startswith("NETS "):
                break
        else:
            raise InputError(f"{path}: no NETS section")
        for tokens in statements(file, "NETS"):
            name = tokens[1]
            pins = []
            index = 2
            while index < len(tokens) and tokens[index] == "(":
                pins.append((tokens[index + 1], tokens[index + 2]))
                index += 4
            nets[name] = tuple(sorted(pins))
    if not nets:
        raise InputError(f"{path}: the NETS section is empty")
    return nets


def cell_digests(path, top):
    """A digest of a cell's layout and of every cell below it, each from its own shapes and the
    digests and placements of its instances."""
    try:
        import klayout.db as db
    except ImportError as error:
        raise InputError(f"the layout module is missing: {error}")
    if not os.path.exists(path):
        raise InputError(f"cannot read {path}")
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(top)
    if cell is None:
        raise InputError(f"{path} holds no cell {top}")
    digests = {}

    def digest(index):
        if index in digests:
            return digests[index]
        current = layout.cell(index)
        items = []
        for layer in layout.layer_indexes():
            info = layout.get_info(layer)
            shapes = sorted(str(shape) for shape in current.shapes(layer).each())
            if shapes:
                items.append(f"{info.layer}/{info.datatype}:" + ";".join(shapes))
        for instance in current.each_inst():
            items.append(f"{digest(instance.cell_index)}@{instance.cplx_trans}"
                         f"x{instance.na}:{instance.nb}:{instance.a}:{instance.b}")
        result = hashlib.sha256("\n".join(sorted(items)).encode()).hexdigest()
        digests[index] = result
        return result

    return digest(cell.cell_index()), layout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the kit update's top")
    parser.add_argument("--eco", required=True, help="DEF of the top after the functional ECO")
    parser.add_argument("--settings", required=True, help="the top's settings, for BANNED_CELLS")
    parser.add_argument("--lef", required=True, nargs="+")
    parser.add_argument("--gds", required=True, help="GDS of the top after the functional ECO")
    parser.add_argument("--partition-gds", required=True, help="GDS of the kit update's partition")
    parser.add_argument("--partition", default="view_engine")
    parser.add_argument("--prefix", default="eco_outputs_", help="names of the ECO's own cells")
    parser.add_argument("--summary", required=True, help="the ECO'd top's report summary, for the drop")
    parser.add_argument("--drop-limit", type=float, default=2.0, help="the top's share of each rail, percent")
    parser.add_argument("--slvt-limit", type=float, default=32.0, help="SLVT share of cells, percent")
    parser.add_argument("--list", type=int, default=5)
    args = parser.parse_args()

    banned = read_settings(args.settings).get("BANNED_CELLS", "").split()
    if not banned:
        raise InputError(f"{args.settings}: no BANNED_CELLS")
    classes = read_lef_classes(args.lef)
    failures = []

    def show(label, items):
        print(f"{label}: {len(items)}")
        for item in items[:args.list]:
            print(f"  {item}")
        if len(items) > args.list:
            print(f"  ... {len(items) - args.list} more")

    # cells of the start, without fill
    start = {}

    def keep_start(name, master, kind, place):
        if kind != "fill":
            start[name] = (master, kind, place)

    start_design = read_def(args.start, classes, keep_start)
    eco = {}
    counts = {"cell": 0, "slvt": 0, "banned": []}

    def keep_eco(name, master, kind, place):
        if kind == "fill":
            return
        eco[name] = (master, kind, place)
        if kind == "cell":
            counts["cell"] += 1
            counts["slvt"] += master.endswith("_SL")
            if any(fnmatch.fnmatchcase(master, pattern) for pattern in banned):
                counts["banned"].append(f"{name} {master}")

    eco_design = read_def(args.eco, classes, keep_eco)

    # nets whose connections changed, and the cells on them
    start_nets = read_nets(args.start)
    eco_nets = read_nets(args.eco)
    changed = sorted(name for name in set(start_nets) | set(eco_nets)
                     if start_nets.get(name) != eco_nets.get(name))
    on_changed = {instance for name in changed for net in (start_nets, eco_nets)
                  for instance, _ in net.get(name, ()) if instance != "PIN"}
    print(f"start {args.start}: {len(start)} instances without fill")
    print(f"eco   {args.eco}: {len(eco)} instances without fill")
    show("nets with changed connections", changed)

    # cells added, removed, moved and resized
    added = sorted(name for name in eco if name not in start)
    removed = sorted(f"{name} {start[name][0]}" for name in start if name not in eco)
    moved = sorted(f"{name} {start[name][2]} -> {eco[name][2]}" for name in start
                   if name in eco and start[name][2] != eco[name][2])
    resized = sorted(name for name in start if name in eco and start[name][0] != eco[name][0])
    gates = [name for name in added if name.startswith(args.prefix)]
    repair_added = [name for name in added if not name.startswith(args.prefix)]
    stray_added = [name for name in repair_added if name not in on_changed]
    stray_resized = [name for name in resized if name not in on_changed]
    show("cells of the ECO added", [f"{name} {eco[name][0]}" for name in gates])
    show("cells added by repair", [f"{name} {eco[name][0]}" for name in repair_added])
    show("cells resized", [f"{name} {start[name][0]} -> {eco[name][0]}" for name in resized])
    print(f"basis of repair: the {len(on_changed)} instances on the {len(changed)} nets with changed "
          f"connections. Repair may resize or add only there")
    if gates == []:
        failures.append("the ECO added no cells of its own")
    if removed:
        failures.append(f"{len(removed)} cells of the start removed")
        show("removed", removed)
    if moved:
        failures.append(f"{len(moved)} cells, macros or partitions of the start moved or turned")
        show("moved", moved)
    if stray_added or stray_resized:
        failures.append(f"{len(stray_added) + len(stray_resized)} cells added or resized off the changed nets")
        show("off the changed nets", stray_added + stray_resized)

    # ports and outline
    ports = [name for name, geometry in start_design["pins"].items() if eco_design["pins"].get(name) != geometry]
    ports += [name for name in eco_design["pins"] if name not in start_design["pins"]]
    show("ports moved, added or removed", ports)
    if ports:
        failures.append(f"{len(ports)} ports moved, added or removed")
    if (start_design["die"], start_design["units"]) != (eco_design["die"], eco_design["units"]):
        failures.append(f"the outline changed: {start_design['die']} -> {eco_design['die']}")

    # cells of the kit
    slvt_share = 100.0 * counts["slvt"] / counts["cell"] if counts["cell"] else float("inf")
    print(f"banned cells: {len(counts['banned'])}")
    print(f"SLVT: {counts['slvt']} of {counts['cell']} cells, {slvt_share:.1f}% (limit {args.slvt_limit:g}%)")
    if counts["banned"]:
        failures.append(f"{len(counts['banned'])} banned cells")
        show("banned", counts["banned"])
    if slvt_share > args.slvt_limit:
        failures.append(f"SLVT {slvt_share:.1f}% of cells, over {args.slvt_limit:g}%")

    # the flow's static drop estimate of each rail
    with open(args.summary) as file:
        summary = file.read()
    drops = dict(re.findall(r"^static drop (VDD|VSS): ([\d.]+) %", summary, re.M))
    if set(drops) != {"VDD", "VSS"}:
        raise InputError(f"{args.summary}: no static drop of VDD and VSS")
    for rail, value in sorted(drops.items()):
        print(f"static drop {rail} (flow's estimate): {float(value):.2f}% (the top's share {args.drop_limit:g}%)")
        if float(value) > args.drop_limit:
            failures.append(f"static drop {rail} {value}% over the top's share of {args.drop_limit:g}%")

    # the partition in the top's GDS and the kit update's partition
    inside, layout = cell_digests(args.gds, args.partition)
    alone, _ = cell_digests(args.partition_gds, args.partition)
    print(f"partition {args.partition} in {args.gds}: {inside[:16]}")
    print(f"partition {args.partition} in {args.partition_gds}: {alone[:16]}")
    if inside != alone:
        failures.append(f"the layout of {args.partition} in the top differs from the kit update's")
    copies = [instance for cell in layout.each_cell() for instance in cell.each_inst()
              if instance.cell.name == args.partition]
    print(f"copies of {args.partition} in the top's GDS: {len(copies)}")
    partitions = [name for name, (master, _, _) in eco.items() if master == args.partition]
    if len(copies) != len(partitions):
        failures.append(f"the top's GDS places {len(copies)} copies of {args.partition}, its DEF {len(partitions)}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print("PASS every target of the functional ECO")


if __name__ == "__main__":
    try:
        main()
    except (InputError, OSError, ValueError, IndexError) as error:
        print(f"functional ECO check cannot run: {error}", file=sys.stderr)
        sys.exit(2)
