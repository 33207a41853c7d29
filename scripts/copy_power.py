#!/usr/bin/env python3
"""Power and SRAM clock activity of each copy of the partition.

write: a configuration and a design description for each copy, equal to the partition's but
for the bench instance whose activity the power run takes.
table: each copy's power figures from its power run, and each SRAM's chip-enable cycles, clock
edges and power, from that run's workload simulation (activity/run.log) and power/instances.tsv.
"""
import argparse
import json
import pathlib
import re
import sys

COPIES = 4
LINE = re.compile(r"^SRAM_CLOCK (\S+) edges (\d+) enable_high_ns (\S+) misses (\d+)$")
FIGURES = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
           "macro_power_mw", "leakage_power_mw"]


def fail(message):
    sys.exit(f"copy power: {message}")


def write(args):
    config = pathlib.Path(args.config).read_text()
    match = re.search(r'^design = "([^"]+)"$', config, re.M)
    if not match:
        fail(f"{args.config} names no design")
    design = json.loads(pathlib.Path(match.group(1)).read_text())
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for copy in range(COPIES):
        design["bench"]["instance"] = f"dut.u_engine_{copy}"
        design_path = out / f"design_{copy}.json"
        design_path.write_text(json.dumps(design, indent=2) + "\n")
        text = config.replace(match.group(0), f'design = "{design_path}"')
        (out / f"copy_{copy}.toml").write_text(text)
    print(f"copy power: {COPIES} configurations in {out}")


def activity(run):
    log = pathlib.Path(run) / "activity" / "run.log"
    if not log.exists():
        fail(f"{log} is missing")
    macros = {}
    for line in log.read_text(errors="replace").splitlines():
        match = LINE.match(line.strip())
        if match:
            macros[match.group(1)] = (int(match.group(2)), float(match.group(3)), int(match.group(4)))
    if not macros:
        fail(f"no SRAM_CLOCK lines in {log}")
    return log, macros


def instances(run):
    path = pathlib.Path(run) / "power" / "instances.tsv"
    rows = {}
    with open(path) as file:
        if file.readline().split("\t")[:2] != ["instance", "cell"]:
            fail(f"{path}: unknown header")
        for line in file:
            fields = line.rstrip("\n").split("\t")
            rows[fields[0].replace("\\", "")] = (fields[1], float(fields[5]) * 1e3)
    return rows


def table(args):
    period = args.period_ns
    print("| copy | " + " | ".join(FIGURES) + " |")
    print("|---" * (len(FIGURES) + 1) + "|")
    summary = []
    for copy in range(COPIES):
        run = pathlib.Path(args.runs) / str(copy)
        report = json.loads((run / "report.json").read_text())
        figures = report.get("figures", {})
        missing = [name for name in FIGURES if name not in figures]
        if missing:
            fail(f"{run}/report.json lacks {', '.join(missing)}")
        summary.append(figures)
        print(f"| u_engine_{copy} | " + " | ".join(f"{figures[name]:.3f}" for name in FIGURES) + " |")
    print()
    print("| copy | SRAM | cell | enabled cycles | clock edges | duty | power (mW) |")
    print("|---|---|---|---|---|---|---|")
    for copy in range(COPIES):
        run = pathlib.Path(args.runs) / str(copy)
        log, macros = activity(run)
        power = instances(run)
        prefix = f"u_engine_{copy}."
        rows = 0
        for path, (edges, high_ns, misses) in sorted(macros.items()):
            if f".{prefix}" not in path:
                continue
            macro = path.split(prefix, 1)[1].removesuffix(".u_clock_check").replace("\\", "")
            # the simulator writes the netlist's escaped name with a prefix of its own
            if macro not in power and macro.startswith("u_u_"):
                macro = macro[2:]
            if macro not in power:
                fail(f"{log}: {path} names no SRAM of {run}/power/instances.tsv")
            cell, milliwatts = power[macro]
            cycles = round(high_ns / period)
            duty = cycles / args.cycles if args.cycles else float("nan")
            if misses:
                fail(f"{log}: {path} has {misses} clock misses")
            print(f"| u_engine_{copy} | {macro} | {cell} | {cycles} | {edges} | {duty:.1%} | {milliwatts:.3f} |")
            rows += 1
        if rows != 8:
            fail(f"{log}: {rows} SRAMs of u_engine_{copy}, not 8")


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    one = sub.add_parser("write")
    one.add_argument("--config", required=True)
    one.add_argument("--out", required=True)
    two = sub.add_parser("table")
    two.add_argument("--runs", required=True)
    two.add_argument("--period-ns", type=float, default=0.9375)
    two.add_argument("--cycles", type=int, default=0)
    args = parser.parse_args()
    write(args) if args.command == "write" else table(args)


main()
