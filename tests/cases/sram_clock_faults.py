#!/usr/bin/env python3
# deliberate test bug: plants faults of release 1.2's SRAM clock gates in a copy of the patched
# wrappers, and the bench run on each copy must fail while the clean copy passes
import argparse
import json
import re
import shutil
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
WRAPPERS = ["sram_256x32.sv", "sram_256x64.sv", "sram_256x128.sv"]
CELLS = "build/kit/asap7_update/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

# the enable register at each parent's SRAM pins, and the reset that clears it
PARENTS = {
    "engine_window.sv": ("ram_enable", None),
    "ctrl_fetch.sv": ("sram_enable", "rst_n"),
    "voxel_accum.sv": ("sram_enable", "rst_n"),
}

CHECKS = {
    "assertion": "wrapper assertion",
    "macro": "macro check",
    "bench": "bench data check",
}

# fault: what it plants, and the checks that must catch it
FAULTS = {
    "clean": ("the patched RTL as it stands", []),
    "open": ("gate enable tied to 1'b1", ["assertion", "macro"]),
    "ungated": ("macro clock pin on clk, as in release 1.1", ["macro"]),
    "stopped": ("gate enable tied to 1'b0", ["assertion", "macro", "bench"]),
    "early": ("gate enabled by the enable register's next state", ["assertion", "macro", "bench"]),
}


class FaultError(Exception):
    pass


def replace(text, pattern, new, name):
    changed, found = re.subn(pattern, new, text, flags=re.M)
    if found != 1:
        raise FaultError(f"{name}: {pattern!r} found {found} times, not once")
    return changed


# planted edits

def wrapper_edit(fault, text, name):
    if fault == "open":
        return replace(text, r"(\.enable\s*\()chip_enable(\))", r"\g<1>1'b1\2", name)
    if fault == "stopped":
        return replace(text, r"(\.enable\s*\()chip_enable(\))", r"\g<1>1'b0\2", name)
    if fault == "ungated":
        return replace(text, r"(\.clk\s*\()ram_clk(\))", r"\1clk\2", name)
    if fault == "early":
        text = replace(text, r"^(\s*)(input\s+logic\s+)enable,$", r"\1\2enable,\n\1input  logic          gate_enable,",
                       name)
        return replace(text, r"(\.enable\s*\()chip_enable(\))", r"\1gate_enable & ~scan_en\2", name)
    return text


def parent_edit(text, name):
    """Connects each wrapper's gate_enable to the D input of the parent's enable register."""
    register, reset = PARENTS[name]
    match = re.search(r"^\s*" + register + r"(\[\w+\])+\s*<=\s*(.*?);", text, flags=re.M | re.S)
    if not match:
        raise FaultError(f"{name}: no assignment to {register}")
    expression = " ".join(match.group(2).split())
    if reset:
        expression = f"{reset} & ({expression})"
    pattern = r"^(\s*)(\.enable\s*\(" + register + r"(\[\w+\])+\),)$"
    changed, found = re.subn(pattern, lambda pins: f"{pins.group(1)}{pins.group(2)}\n{pins.group(1)}"
                             f".gate_enable({expression}),", text, flags=re.M)
    if not found:
        raise FaultError(f"{name}: no wrapper takes {register}")
    return changed


def edited_files(fault, design):
    """The design's files that a fault changes, from their paths in the design description."""
    files = {Path(path).name: path for path in design["files"]}
    changed = [name for name in WRAPPERS if fault != "clean"]
    if fault == "early":
        changed += list(PARENTS)
    missing = [name for name in changed if name not in files]
    if missing:
        raise FaultError(f"the design lists no {' '.join(missing)}")
    return {name: files[name] for name in changed}


def plant(fault, source, target):
    name = Path(source).name
    text = Path(source).read_text()
    changed = parent_edit(text, name) if name in PARENTS else wrapper_edit(fault, text, name)
    if changed == text:
        raise FaultError(f"{fault} left {source} unchanged")
    Path(target).write_text(changed)


# bench build and run

def sources(config):
    design = json.loads((ROOT / config["design"]).read_text())
    models = [model for macro in config.get("macro", []) for model in macro.get("model", [])]
    return design, list(dict.fromkeys(models))


def build(design, models, files, folder, threads):
    bench = design["bench"]
    listed = [CELLS] + models + [files.get(Path(path).name, path) for path in design["files"]] + bench["files"]
    includes = list(dict.fromkeys(str(Path(path).parent) for path in listed))
    obj = folder / "obj"
    command = ["verilator", "--cc", "--main", "--exe", "--timing", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "-Wno-ZERODLY", "-Wno-SPECIFYIGN", "-DFUNCTIONAL", "-DUNIT_DELAY=",
               "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", bench["top"], "--prefix", "Vbench", "-o", "bench", "--Mdir", str(obj)]
    command += [f"-I{path}" for path in includes] + listed
    log = folder / "build.log"
    with open(ROOT / log, "w") as output:
        result = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT)
        if result.returncode == 0:
            result = subprocess.run(["make", "-s", "-C", str(obj), "-f", "Vbench.mk", f"-j{threads}",
                                     "OPT_FAST=-O1", "OPT_GLOBAL=-O1"], cwd=ROOT, stdout=output,
                                    stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise FaultError(f"the bench did not build; see {log}")
    return obj / "bench"


def classify(line):
    """The check that printed an error line, and its message in short."""
    if "%Error" not in line:
        return None, None
    wrapper = re.search(r"(sram_256x\d+\.sv:\d+): Assertion failed in \w+\.(\S+):", line)
    if wrapper:
        return "assertion", f"{wrapper.group(1)} assertion failed in {wrapper.group(2)}"
    macro = re.search(r"SRAM clock: \w+\.(\S+?)\.u_clock_check(\.miss)? (.*) at (\d+)", line)
    if macro:
        return "macro", f"{macro.group(3)} (at {macro.group(4)} ps in {macro.group(1)})"
    if "sram_clock_check.sv" in line:
        return "macro", line.strip()
    bench = re.search(r"palani_bp_tb\.sv:\d+: .*?\.fail: (.*)", line)
    if bench:
        return "bench", bench.group(1)
    return "other", line.strip()


def run(design, binary, folder, test, timeout):
    """Runs one test with no error limit, so that every check reports to the end of the run."""
    plusargs = test.split()
    period = design["clocks"][0]["period_ns"]
    command = [str(binary), "+verilator+seed+1", "+verilator+error+limit+1000000000", *plusargs,
               f"+period_ns={period}"]
    counts = {check: 0 for check in list(CHECKS) + ["other"]}
    shown = {}
    order = []
    clocks = []
    last = ""
    with open(ROOT / folder / "run.log", "w") as output:
        process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        try:
            for line in process.stdout:
                check, message = classify(line)
                if check:
                    counts[check] += 1
                    if check not in shown:
                        shown[check] = [message]
                        order.append(check)
                    elif check == "macro" and all(message.split(" (")[0] not in seen for seen in shown[check]):
                        shown[check].append(message)
                    # an open gate fails every idle cycle of every macro
                    if counts[check] > 20:
                        continue
                elif line.startswith("SRAM_CLOCK "):
                    words = line.split()
                    clocks.append((words[1], int(words[3]), int(words[7])))
                elif line.startswith("BENCH "):
                    last = line.strip()
                output.write(line)
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            code = None

    # the macro check prints its first misses only, and counts the rest
    missed = [clock for clock in clocks if clock[2]]
    counts["macro"] = max(counts["macro"], sum(clock[2] for clock in missed))
    if counts["macro"] and "macro" not in order:
        shown["macro"] = ["misses counted at the end of the run"]
        order.append("macro")
    if not last.startswith("BENCH PASS") or code is None:
        counts["bench"] = max(counts["bench"], 1)
        if "bench" not in shown:
            shown["bench"] = [(last or "no BENCH line") if code is not None else f"no end after {timeout} s"]
            order.append("bench")
    return {"code": code, "last": last, "counts": counts, "shown": shown, "order": order, "clocks": clocks,
            "missed": missed}


def judge(fault, result, macros):
    counts = result["counts"]
    fired = [check for check in result["order"] if check in CHECKS]
    passed = result["code"] == 0 and result["last"] == "BENCH PASS" and not fired and not counts["other"]
    expected = FAULTS[fault][1]
    lines = []
    if fault == "clean":
        idle = [clock[0] for clock in result["clocks"] if clock[1] == 0]
        right = passed and len(result["clocks"]) == macros and not idle
        lines.append(f"{len(result['clocks'])} of {macros} macros checked, {len(idle)} never clocked")
    else:
        right = not passed and all(counts[check] for check in expected)
    if not passed:
        for check in CHECKS:
            if counts[check]:
                unit = "misses" if check == "macro" else "errors"
                lines.append(f"{CHECKS[check]}: {counts[check]} {unit}, first: {'; '.join(result['shown'][check])}")
            else:
                lines.append(f"{CHECKS[check]}: silent{'  (expected to catch it)' if check in expected else ''}")
        if result["missed"]:
            lines.append(f"macro check: misses at {len(result['missed'])} of {len(result['clocks'])} macros")
        if counts["other"]:
            lines.append(f"other errors: {counts['other']}, first: {result['shown']['other'][0]}")
    if passed:
        return right, "passes", lines
    caught = ", ".join(CHECKS[check] for check in fired) or "nothing"
    return right, f"fails, caught by {caught} (in the order they fired)", lines


def run_fault(fault, args, design, models):
    folder = Path(args.work) / fault
    shutil.rmtree(ROOT / folder, ignore_errors=True)
    (ROOT / folder / "rtl").mkdir(parents=True)
    for path in (ROOT / args.rtl).glob("*.sv"):
        shutil.copyfile(path, ROOT / folder / "rtl" / path.name)
    files = {}
    for name, path in edited_files(fault, design).items():
        plant(fault, ROOT / path, ROOT / folder / "rtl" / name)
        files[name] = str(folder / "rtl" / name)
    binary = build(design, models, files, folder, args.threads)
    return judge(fault, run(design, binary, folder, args.test, args.timeout), args.macros)


def main():
    parser = argparse.ArgumentParser(description="faults of the SRAM clock gates against the bench's checks")
    parser.add_argument("faults", nargs="*", default=list(FAULTS))
    parser.add_argument("--write", metavar="FAULT",
                        help="plant FAULT in place in the files that the design description names, and run nothing")
    parser.add_argument("--config", default="signoff/palani_bp_lp.toml")
    parser.add_argument("--rtl", default="build/lp_rtl/src/rtl", help="the patched RTL, copied for each fault")
    parser.add_argument("--work", default="build/sram_clock_faults")
    parser.add_argument("--test", default="+test=workload", help="the bench run, one entry of the design's list")
    parser.add_argument("--macros", type=int, default=38, help="SRAM macros that the run must clock")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for one run")
    parser.add_argument("--jobs", type=int, default=1, help="faults built and run side by side")
    parser.add_argument("--threads", type=int, default=4, help="compile threads of each build")
    args = parser.parse_args()

    config = tomllib.loads((ROOT / args.config).read_text())
    design, models = sources(config)

    if args.write:
        if args.write not in FAULTS or args.write == "clean":
            sys.exit(f"{args.write} is not a fault")
        try:
            for name, path in edited_files(args.write, design).items():
                plant(args.write, ROOT / path, ROOT / path)
        except (FaultError, OSError) as error:
            sys.exit(f"{args.write}: {error}")
        return 0

    unknown = [fault for fault in args.faults if fault not in FAULTS]
    if unknown:
        sys.exit(f"unknown faults: {' '.join(unknown)}")
    if args.test not in design["bench"]["plusargs"]:
        sys.exit(f"{args.test} is not a run of {config['design']}")

    def attempt(fault):
        try:
            return run_fault(fault, args, design, models)
        except (FaultError, OSError) as error:
            return False, f"not run: {error}", []

    failed = 0
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = pool.map(attempt, args.faults)
    for fault, (right, verdict, lines) in zip(args.faults, results):
        print(f"{'pass' if right else 'FAIL'}  {fault} ({FAULTS[fault][0]}): {verdict}", flush=True)
        for line in lines:
            print(f"      {line}", flush=True)
        failed += not right
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
