#!/usr/bin/env python3
"""The top's own-power goal subtracts the partition's power as a figure written into the
formula. That figure must be the same build's partition run, which this compares."""
import argparse
import json
import re
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("--config", required=True, help="the top's configuration")
parser.add_argument("--figure", required=True, help="the goal's figure name")
parser.add_argument("--partition", required=True, help="the partition run's report.json")
args = parser.parse_args()

with open(args.config, "rb") as file:
    config = tomllib.load(file)
goals = [goal for goal in config.get("goal", []) if goal.get("figure") == args.figure]
if len(goals) != 1:
    sys.exit(f"power formula: {len(goals)} goals named {args.figure} in {args.config}")
value = goals[0].get("value", "")
match = re.fullmatch(r"\s*power_mw\s*-\s*(\d+)\s*\*\s*(\d+\.\d+)\s*", value)
if not match:
    sys.exit(f"power formula: {args.figure} is '{value}', not power_mw - N * PARTITION_MW")
copies, written = int(match.group(1)), match.group(2)

with open(args.partition) as file:
    report = json.load(file)
measured = report.get("figures", {}).get("power_mw")
if measured is None:
    sys.exit(f"power formula: {args.partition} has no power_mw")
places = len(written.split(".")[1])
if f"{measured:.{places}f}" != written:
    sys.exit(f"power formula: {args.figure} subtracts {copies} x {written} mW, but the partition run "
             f"{args.partition} reads {measured:.{places}f} mW")
print(f"power formula: {args.figure} subtracts {copies} x {written} mW, the partition run's power")
