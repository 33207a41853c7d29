#!/usr/bin/env python3
"""usage: power_groups.py --run SIGNOFF_DIR --limits LIMITS.toml --clock-cells FILE
                         [--partition-run SIGNOFF_DIR] [--goal MW]"""

import argparse
import csv
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

FANOUT_BANDS = [(1, 1), (2, 4), (5, 15), (16, 1 << 30)]
GROUPS = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
          "macro_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"]


def fail(message):
    sys.exit(f"power groups: {message}")


def read_report(run):
    path = Path(run) / "report.json"
    if not path.is_file():
        fail(f"{path} missing")
    report = json.loads(path.read_text())
    figures = report.get("figures", {})
    missing = [name for name in GROUPS if name not in figures]
    if missing:
        fail(f"{path} has no {', '.join(missing)}")
    return report


def read_clock_cells(path):
    cells = {}
    with open(path, newline="") as file:
        for row in csv.DictReader(file, delimiter="\t"):
            cells[row["instance"]] = row
    if not cells:
        fail(f"{path} lists no clock cell")
    return cells


def base_name(cell):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", cell)


def threshold(cell):
    match = re.search(r"_ASAP7_75t_(R|L|SL)$", cell)
    return {"R": "RVT", "L": "LVT", "SL": "SLVT"}[match.group(1)] if match else "-"


def drive(cell):
    match = re.search(r"x(p?)(\d+)f?$", base_name(cell))
    if not match:
        return None
    return float(f"0.{match.group(2)}") if match.group(1) else float(match.group(2))


def cell_class(name, cell, clock_cells, macro_cells):
    if cell in macro_cells:
        return macro_cells[cell]
    if cell.startswith("fakeram"):
        fail(f"{name} ({cell}) has no macro_mw in the limits")
    kind = clock_cells[name]["kind"] if name in clock_cells else None
    if kind == "gate":
        return "clock gates"
    if kind in ("buffer", "inverter"):
        return "clock buffers"
    base = base_name(cell)
    if base.startswith(("FILLER", "TAPCELL", "DECAP")):
        return "fill and taps"
    if base.startswith(("SDF", "DFF", "DHL", "DLL")):
        if kind != "register":
            fail(f"{name} ({cell}) is on no clock net")
        return f"flops {base}, {'gated' if clock_cells[name]['gate'] else 'ungated'}"
    if base.startswith("HB"):
        return "hold delay cells" if name.startswith("hold") else "other delay cells"
    if base.startswith("INV"):
        return "inverters"
    if base.startswith("BUF"):
        return "data buffers"
    return "other logic"


def table(title, header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    print(title)
    print("  ".join(str(text).ljust(widths[0]) if i == 0 else str(text).rjust(widths[i])
                    for i, text in enumerate(header)))
    for row in rows:
        print("  ".join(str(text).ljust(widths[0]) if i == 0 else str(text).rjust(widths[i])
                        for i, text in enumerate(row)))
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--clock-cells", required=True)
    parser.add_argument("--partition-run")
    parser.add_argument("--goal", type=float)
    args = parser.parse_args()

    report = read_report(args.run)
    figures = report["figures"]
    limits = tomllib.loads(Path(args.limits).read_text())
    macro_mw = limits.get("power", {}).get("macro_mw", {})
    clock_cells = read_clock_cells(args.clock_cells)

    # macros: SRAMs by the limits' adder, partitions by their own run
    macro_cells = {name: "SRAMs" for name in macro_mw}
    partition_mw = 0.0
    partition_name = None
    if args.partition_run:
        partition = read_report(args.partition_run)
        partition_name = partition["top"]
        partition_mw = partition["figures"]["power_mw"]
        macro_cells[partition_name] = "partitions"

    # instance power by class, in mW
    instances = Path(args.run) / "power" / "instances.tsv"
    if not instances.is_file():
        fail(f"{instances} missing")
    classes = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    by_threshold = defaultdict(lambda: [0, 0.0, 0.0])
    by_gate = defaultdict(lambda: [0, 0.0])
    by_master = defaultdict(lambda: [0, 0.0, 0.0])
    by_fanout = defaultdict(lambda: [0, 0.0])
    by_drive = defaultdict(lambda: [0, 0.0, 0.0])
    counts = defaultdict(int)
    lines = 0
    with open(instances, newline="") as file:
        reader = csv.reader(file, delimiter="\t")
        if next(reader) != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{instances} has an unknown header")
        for fields in reader:
            if len(fields) != 6:
                fail(f"{instances} line {reader.line_num} has {len(fields)} fields")
            name, cell = fields[0], fields[1]
            internal, switching, leakage, total = (float(value) * 1e3 for value in fields[2:])
            lines += 1
            kind = cell_class(name, cell, clock_cells, macro_cells)
            entry = classes[kind]
            entry[0] += 1
            entry[1] += internal
            entry[2] += switching
            entry[3] += leakage
            counts[cell] += 1
            if kind in ("inverters", "data buffers", "other logic", "hold delay cells", "other delay cells"):
                vt = by_threshold[threshold(cell)]
                vt[0] += 1
                vt[1] += total
                vt[2] += leakage
                size = drive(cell)
                band = "-" if size is None else "x1 and below" if size <= 1 else "above x1"
                entry = by_drive[(kind, band)]
                entry[0] += 1
                entry[1] += internal
                entry[2] += switching
                master = by_master[base_name(cell)]
                master[0] += 1
                master[1] += internal
                master[2] += switching
            if name in clock_cells and clock_cells[name]["kind"] in ("buffer", "inverter", "gate"):
                gate = clock_cells[name]["gate"] or (name if clock_cells[name]["kind"] == "gate" else "")
                by_gate[gate][0] += 1
                by_gate[gate][1] += total
                if not gate and clock_cells[name]["kind"] != "gate":
                    fanout = int(clock_cells[name]["fanout"])
                    band = next(band for band in FANOUT_BANDS if fanout <= band[1])
                    by_fanout[band][0] += 1
                    by_fanout[band][1] += total
    if lines == 0:
        fail(f"{instances} holds no instance")

    # adders on top of the instances' own power
    adders = {}
    for cell, count in counts.items():
        if cell in macro_mw:
            adders[f"SRAM adder {cell}"] = count * macro_mw[cell]
        elif cell == partition_name:
            adders[f"partitions {cell}"] = count * partition_mw
    instance_sum = sum(entry[1] + entry[2] + entry[3] for entry in classes.values())
    whole = instance_sum + sum(adders.values())
    if abs(whole - figures["power_mw"]) > 1e-3 * figures["power_mw"]:
        fail(f"instances {instance_sum:.3f} mW and adders {sum(adders.values()):.3f} mW make "
             f"{whole:.3f} mW against power_mw {figures['power_mw']:.3f}")

    print(f"run {args.run} ({report.get('name', '')}, verdict {report.get('verdict', '')})")
    print()
    table("groups (report.json)", ["figure", "mW"],
          [[name, f"{figures[name]:.3f}"] for name in GROUPS])

    partitions = sum(value for key, value in adders.items() if key.startswith("partitions"))
    own = figures["power_mw"] - partitions
    sram_liberty = classes["SRAMs"][1] + classes["SRAMs"][2] + classes["SRAMs"][3]
    sram_adder = sum(value for key, value in adders.items() if key.startswith("SRAM adder"))
    sram = sram_liberty + sram_adder
    rest = own - sram
    rows = [["power_mw", f"{figures['power_mw']:.3f}"]]
    if partition_name:
        count = counts[partition_name]
        rows.append([f"partitions ({count} x {partition_mw:.3f})", f"{partitions:.3f}"])
        rows.append(["own power", f"{own:.3f}"])
    rows += [[f"SRAMs, Liberty ({classes['SRAMs'][0]})", f"{sram_liberty:.3f}"],
             ["SRAMs, macro_mw", f"{sram_adder:.3f}"],
             ["SRAMs", f"{sram:.3f}"],
             ["own power less SRAMs", f"{rest:.3f}"]]
    if args.goal is not None:
        cut = own - args.goal
        rows.append([f"cut to {args.goal:.1f} mW", f"{cut:.3f}"])
        rows.append(["cut, share of own power less SRAMs", f"{100 * cut / rest:.1f}%"])
    table("own power", ["figure", "mW"], rows)

    order = ["SRAMs", "clock buffers", "clock gates"]
    order += sorted(kind for kind in classes if kind.startswith("flops"))
    order += ["hold delay cells", "other delay cells", "inverters", "data buffers", "other logic",
              "fill and taps", "partitions"]
    rows = []
    for kind in order:
        if kind not in classes:
            continue
        count, internal, switching, leakage = classes[kind]
        total = internal + switching + leakage
        share = "-" if kind in ("SRAMs", "partitions") else f"{100 * total / rest:.1f}%"
        rows.append([kind, count, f"{internal:.3f}", f"{switching:.3f}", f"{leakage:.4f}", f"{total:.3f}",
                     share])
    table("instances by class (mW; share of own power less SRAMs)",
          ["class", "cells", "internal", "switching", "leakage", "total", "share"], rows)

    rows = [[vt, count, f"{total:.3f}", f"{leakage:.4f}"]
            for vt, (count, total, leakage) in sorted(by_threshold.items())]
    table("logic, buffers, inverters and delay cells by threshold voltage (mW)",
          ["Vt", "cells", "total", "leakage"], rows)

    rows = [[kind, band, count, f"{internal:.3f}", f"{switching:.3f}"]
            for (kind, band), (count, internal, switching) in sorted(by_drive.items())]
    table("logic, buffers, inverters and delay cells by drive (mW)",
          ["class", "drive", "cells", "internal", "switching"], rows)

    largest = sorted(by_master.items(), key=lambda item: -(item[1][1] + item[1][2]))[:15]
    rows = [[master, count, f"{internal:.3f}", f"{switching:.3f}",
             f"{1e3 * (internal + switching) / count:.2f}"]
            for master, (count, internal, switching) in largest]
    table("logic, buffers, inverters and delay cells: the largest masters, every Vt (mW; uW a cell)",
          ["cell", "cells", "internal", "switching", "a cell"], rows)

    rows = [[str(low) if low == high else f"{low} to {high}" if high < 1 << 30 else f"{low} or more",
             count, f"{total:.3f}"]
            for (low, high), (count, total) in sorted(by_fanout.items())]
    table("clock buffers above every gate by fanout (mW)", ["fanout", "buffers", "total"], rows)

    rows = [[gate or "(above every gate)", count, f"{total:.3f}"]
            for gate, (count, total) in sorted(by_gate.items())]
    table("clock cells by the gate above them, the gate included (mW)", ["gate", "cells", "total"], rows)


if __name__ == "__main__":
    main()
