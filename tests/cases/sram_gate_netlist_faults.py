#!/usr/bin/env python3
# deliberate test bug: writes copies of a netlist with a damaged SRAM clock gate, and the SRAM gate
# check must fail on each of them and pass on the clean one
import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
CHECK = ROOT / "scripts" / "check_sram_gates.py"
INSTANCE = re.compile(r"^(\s*)(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)


class FaultError(Exception):
    pass


def pin(connections, name):
    found = re.search(r"\." + name + r"\s*\(\s*([^()]*?)\s*\)", connections)
    if found is None or not found.group(1):
        raise FaultError(f"no net on pin {name}")
    return found.group(1)


def set_pin(connections, name, net):
    changed, count = re.subn(r"\." + name + r"\s*\(\s*[^()]*?\s*\)", lambda _: f".{name}({net} )", connections)
    if count != 1:
        raise FaultError(f"pin {name} found {count} times")
    return changed


def sram_gates(text):
    """the first two macros and the gate on each one's clock pin"""
    instances = list(INSTANCE.finditer(text))
    gates = {}
    for instance in instances:
        if instance.group(2).startswith("ICG"):
            gates[pin(instance.group(4), "GCLK")] = instance
    found = []
    for instance in instances:
        if instance.group(2).startswith("fakeram"):
            clock = pin(instance.group(4), "clk")
            if clock not in gates:
                raise FaultError(f"{instance.group(3).strip()} has no clock gate on {clock}")
            found.append((instance, gates[clock]))
        if len(found) == 2:
            return found
    raise FaultError(f"{len(found)} SRAM macros found, two needed")


def edit(text, instance, connections, lines=()):
    """rewrites one instance's connections, with new lines placed ahead of it"""
    indent = instance.group(1).split("\n")[-1]
    before = "".join(line + "\n" + indent for line in lines)
    return (text[:instance.start(2)] + before + text[instance.start(2):instance.start(4)] + connections
            + text[instance.end(4):])


def clean(text):
    return text


# the first gate's test enable on scan_en, which would clock its SRAM in shift
def se_scan_en(text):
    _, gate = sram_gates(text)[0]
    return edit(text, gate, set_pin(gate.group(4), "SE", "scan_en"))


# the first gate's test enable held high by a tie cell
def se_tiehi(text):
    _, gate = sram_gates(text)[0]
    lines = ["wire sram_fault_high;", "TIEHIx1_ASAP7_75t_R sram_fault_tie (.H(sram_fault_high));"]
    return edit(text, gate, set_pin(gate.group(4), "SE", "sram_fault_high"), lines)


# the first macro's clock pin on its gate's clock input, as in release 1.1
def ungated(text):
    macro, gate = sram_gates(text)[0]
    return edit(text, macro, set_pin(macro.group(4), "clk", pin(gate.group(4), "CLK")))


# the first gate's enable tied high, so its SRAM is clocked every cycle
def enable_high(text):
    _, gate = sram_gates(text)[0]
    return edit(text, gate, set_pin(gate.group(4), "ENA", "1'b1"))


# the second macro clocked by the first macro's gate
def shared_gate(text):
    (_, gate), (macro, _) = sram_gates(text)
    return edit(text, macro, set_pin(macro.group(4), "clk", pin(gate.group(4), "GCLK")))


# the first macro left out, so one macro fewer than expected
def macro_removed(text):
    macro, _ = sram_gates(text)[0]
    return text[:macro.start(2)] + text[macro.end():].lstrip(" ")


# case: damage, what the check prints, whether it must fail
CASES = {
    "clean": (clean, "SRAM GATES PASS", False),
    "se_scan_en": (se_scan_en, "SE not held low: scan_en is driven by port scan_en", True),
    "se_tiehi": (se_tiehi, "is driven by TIEHIx1_ASAP7_75t_R sram_fault_tie", True),
    "ungated": (ungated, "not by a clock gate's GCLK", True),
    "enable_high": (enable_high, "ENA tied to 1'b1", True),
    "shared_gate": (shared_gate, "clocks 2 macros", True),
    "macro_removed": (macro_removed, ", 0 failing", True),
}


def main():
    parser = argparse.ArgumentParser(description="SRAM gate check against damaged netlists")
    parser.add_argument("netlist", help="a flat netlist that passes the check")
    parser.add_argument("--expect", type=int, required=True, help="number of SRAM macros in it")
    parser.add_argument("--work", default="build/sram_gates/faults")
    parser.add_argument("--cases", nargs="+", default=list(CASES))
    args = parser.parse_args()

    try:
        text = Path(args.netlist).read_text()
    except OSError as error:
        sys.exit(f"cannot read {args.netlist}: {error}")

    failed = 0
    for case in args.cases:
        if case not in CASES:
            print(f"FAIL  {case}: unknown case")
            failed += 1
            continue
        fault, expected, must_fail = CASES[case]
        folder = ROOT / args.work / case
        folder.mkdir(parents=True, exist_ok=True)
        netlist = folder / "netlist.v"
        try:
            changed = fault(text)
            if fault is not clean and changed == text:
                raise FaultError("netlist unchanged")
            netlist.write_text(changed)
        except (FaultError, OSError) as error:
            print(f"FAIL  {case}: no damaged netlist written: {error}")
            failed += 1
            continue
        result = subprocess.run([sys.executable, str(CHECK), str(netlist), "--expect", str(args.expect)],
                                capture_output=True, text=True)
        output = result.stdout + result.stderr
        (folder / "check.log").write_text(output)
        failing = result.returncode != 0
        verdict = next((line for line in output.splitlines() if line.startswith("SRAM GATES ")), "no verdict")
        if failing == must_fail and expected in output:
            print(f"pass  {case}: exit {result.returncode}, {verdict}")
            line = next(line for line in output.splitlines() if expected in line)
            if line != verdict:
                print(f"      {line[:200]}")
        else:
            print(f"FAIL  {case}: exit {result.returncode}, {verdict}, '{expected}' "
                  f"{'seen' if expected in output else 'not seen'}; see {folder / 'check.log'}")
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
