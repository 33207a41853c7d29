#!/usr/bin/env python3
# deliberate test bug: writes stitched netlists with a faulty scan chain, and the scan shift
# check must fail on each of them and pass on the clean one
import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
FLOP = re.compile(r"^(\s*SDFH\w+\s+(?:\\\S+|\w+)\s*\()(.*?\);)", re.M | re.S)


class FaultError(Exception):
    pass


def pin(connections, name):
    found = re.search(r"\." + name + r"\(\s*([^()]*?)\s*\)", connections)
    if found is None or not found.group(1):
        raise FaultError(f"no net on pin {name}")
    return found.group(1)


def set_pin(connections, name, net):
    changed, count = re.subn(r"\." + name + r"\(\s*[^()]*?\s*\)", lambda _: f".{name}({net} )", connections)
    if count != 1:
        raise FaultError(f"pin {name} found {count} times")
    return changed


def middle_flop(text):
    flops = list(FLOP.finditer(text))
    if not flops:
        raise FaultError("no scan flop in the netlist")
    return flops[len(flops) // 2]


def replace_flop(text, flop, connections, before=""):
    return text[:flop.start(1)] + before + flop.group(1) + connections + text[flop.end(2):]


# the scan input of the middle flop is tied low, which cuts its chain in two
def cut_link(text):
    flop = middle_flop(text)
    return replace_flop(text, flop, set_pin(flop.group(2), "SI", "1'b0"))


# the middle flop is bypassed by an inverter, so its chain is one flop short with the same polarity
def skip_flop(text):
    flop = middle_flop(text)
    scan_input = pin(flop.group(2), "SI")
    output = pin(flop.group(2), "QN")
    bypass = (" wire scan_fault_open;\n"
              f" INVx1_ASAP7_75t_R scan_fault_bypass (.A({scan_input} ), .Y({output} ));\n")
    return replace_flop(text, flop, set_pin(flop.group(2), "QN", "scan_fault_open"), bypass)


# the middle flop is clocked on the falling edge, which the trace accepts but the shift does not
def clock_inverted(text):
    flop = middle_flop(text)
    clock = pin(flop.group(2), "CLK")
    inverter = (" wire scan_fault_clock;\n"
                f" INVx1_ASAP7_75t_R scan_fault_clock_inverter (.A({clock} ), .Y(scan_fault_clock));\n")
    return replace_flop(text, flop, set_pin(flop.group(2), "CLK", "scan_fault_clock"), inverter)


# the scan enable of the middle flop is tied low, so it captures D instead of shifting
def enable_low(text):
    flop = middle_flop(text)
    return replace_flop(text, flop, set_pin(flop.group(2), "SE", "1'b0"))


# the drivers of scan_out[0] and scan_out[1] trade places, so chains 0 and 1 come out swapped
def swap_outputs(text):
    names = {"scan_out[0]": "scan_out[1]", "scan_out[1]": "scan_out[0]"}
    changed, count = re.subn(r"scan_out\[[01]\]", lambda match: names[match.group(0)], text)
    if count < 2:
        raise FaultError("scan_out[0] and scan_out[1] not found")
    return changed


# a clk_core flop and a clk_ring flop trade places in their chains
def swap_domains(text):
    core = ring = None
    for flop in FLOP.finditer(text):
        clock = pin(flop.group(2), "CLK")
        if core is None and "clk_core" in clock:
            core = flop
        if ring is None and "clk_ring" in clock:
            ring = flop
    if core is None or ring is None:
        raise FaultError("no flop of each clock found")
    edits = []
    for flop, other in ((core, ring), (ring, core)):
        changed = set_pin(flop.group(2), "SI", pin(other.group(2), "SI"))
        changed = set_pin(changed, "QN", pin(other.group(2), "QN"))
        edits.append((flop.start(2), flop.end(2), changed))
    for start, end, changed in sorted(edits, reverse=True):
        text = text[:start] + changed + text[end:]
    return text


def clean(text):
    return text


# case: level, damage, what the check prints, whether it must fail
CASES = {
    "clean": ("view_engine", clean, "SCAN SHIFT PASS", False),
    "cut_link": ("view_engine", cut_link, "cut: the input of", True),
    "skip_flop": ("view_engine", skip_flop, "flops on no chain", True),
    "clock_inverted": ("view_engine", clock_inverted, "FAIL observed length", True),
    "enable_low": ("view_engine", enable_low, "is not driven from scan_en", True),
    "swap_outputs": ("view_engine", swap_outputs, "not scan_in[0]", True),
    "clean_top": ("palani_bp", clean, "SCAN SHIFT PASS", False),
    "swap_domains": ("palani_bp", swap_domains, "mixes clocks", True),
}


def damage(case, source):
    level, fault, _, _ = CASES[case]
    text = Path(source).read_text()
    changed = fault(text)
    if fault is not clean and changed == text:
        raise FaultError(f"{case} left {source} unchanged")
    return changed


def main():
    parser = argparse.ArgumentParser(description="scan shift check against damaged netlists")
    parser.add_argument("cases", nargs="*", default=sorted(CASES))
    parser.add_argument("--write", nargs=2, metavar=("CASE", "NETLIST"),
                        help="damage NETLIST in place with one case and run nothing")
    parser.add_argument("--build", default="build/scan/faults")
    args = parser.parse_args()

    if args.write:
        case, netlist = args.write
        if case not in CASES:
            sys.exit(f"unknown case {case}")
        try:
            changed = damage(case, netlist)
        except (FaultError, OSError) as error:
            sys.exit(f"{case}: {error}")
        Path(netlist).write_text(changed)
        return 0

    failed = 0
    for case in args.cases:
        if case not in CASES:
            print(f"FAIL  {case}: unknown case")
            failed += 1
            continue
        level, _, expected, must_fail = CASES[case]
        folder = ROOT / args.build / case
        folder.mkdir(parents=True, exist_ok=True)
        netlist = folder / f"{level}.v"
        try:
            netlist.write_text(damage(case, ROOT / "build" / level / "8_final.v"))
        except (FaultError, OSError) as error:
            print(f"FAIL  {case}: no damaged netlist written: {error}")
            failed += 1
            continue
        command = ["make", "-C", str(ROOT), f"DESIGN={level}", "scan-shift",
                   f"SCAN_NETLIST={netlist}", f"SCAN_BUILD={folder / 'check'}"]
        result = subprocess.run(command, capture_output=True, text=True)
        output = result.stdout + result.stderr
        (folder / "check.log").write_text(output)
        failing = result.returncode != 0
        verdict = next((line for line in output.splitlines() if line.startswith("SCAN SHIFT ")), "no verdict")
        if failing == must_fail and expected in output:
            print(f"pass  {case}: exit {result.returncode}, {verdict}")
            for line in output.splitlines():
                if expected in line and not line.startswith("SCAN SHIFT"):
                    print(f"      {line.strip()[:160]}")
                    break
        else:
            print(f"FAIL  {case}: exit {result.returncode}, '{expected}' "
                  f"{'seen' if expected in output else 'not seen'}; see {folder / 'check.log'}")
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
