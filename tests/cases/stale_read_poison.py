#!/usr/bin/env python3
# deliberate test bug: plants consumers of stale SRAM read data in a copy of the patched RTL, which
# the bench must catch with poisoned copies of the macro models and miss with the locked ones
import argparse
import json
import re
import shutil
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent

# rd_out carries the locked model's word from a read edge until half a period after the next edge
# of the ungated clock, and a random word at every other time. A model sees only its gated clock, so
# the poison is timed from the period: 1.5 periods after a read edge and 0.5 after any other edge,
# unless another edge comes first. The half period keeps it clear of the edges that sample rd_out.
POISON = """  // stale read data
  localparam realtime PERIOD_NS = {period};

  logic [{msb}:0] stale_word;
  int unsigned read_count = 0;
  int unsigned stale_count = 0;
  longint unsigned edges = 0;
  longint unsigned poisoned = 0;

  assign rd_out = read_count != stale_count ? read_word : stale_word;

  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      read_count <= read_count + 1;
    end
  end

  task automatic draw;
    for (int chunk = 0; chunk < $bits(stale_word) / 32; chunk++) begin
      stale_word[32 * chunk +: 32] = $urandom;
    end
  endtask

  initial begin
    draw();
  end

  always @(posedge clk) begin
    edges++;
    fork
      automatic longint unsigned edge_number = edges;
      automatic realtime hold = (ce_in && !we_in ? 1.5 : 0.5) * PERIOD_NS * 1ns;
      begin
        #(hold);
        if (edges == edge_number) begin
          draw();
          stale_count = read_count;
          poisoned++;
        end
      end
    join_none
  end

  final begin
    $display("SRAM_STALE %m reads %0d poisoned %0d", read_count, poisoned);
  end
"""

# consumer faults: the file that the design description names, and each edit as (pattern, new text)
FAULTS = {
    "accumulator_lanes": (
        "voxel_accum.sv",
        "each lane's old value taken from the macro's output in the lane's own cycle, one to seven "
        "cycles after the read data cycle, not from old_word",
        [(r"^(\s*assign old_lane = )old_word(\[32\*stage_3\.lane \+: 32\];)$",
          r"\1read_data[stage_3.word[0]]\2")],
    ),
    "window_words": (
        "engine_window.sv",
        "the gather takes the bank words from the macros' outputs a cycle after the read data "
        "cycle, not from the bank_word registers",
        [(r"^  logic \[1:0\]\[1:0\]\[31:0\] bank_word;\n", "  logic [1:0][1:0][31:0] bank_word;\n  logic word_buffer;\n"),
         (r"^    for \(int row_parity = 0; row_parity < 2; row_parity\+\+\) begin\n"
          r"      for \(int pair_parity = 0; pair_parity < 2; pair_parity\+\+\) begin\n"
          r"        if \(data_read\[pair_parity\]\) begin\n"
          r"          bank_word\[row_parity\]\[pair_parity\] <= read_data\[data_buffer\]\[row_parity\]\[pair_parity\];\n"
          r"        end\n      end\n    end\n",
          "    word_buffer <= data_buffer;\n"),
         (r"^(  // 2x2 gather\n)", r"  assign bank_word = read_data[word_buffer];\n\n\1")],
    ),
}


class CaseError(Exception):
    pass


def replace(text, pattern, new, name):
    changed, found = re.subn(pattern, new, text, flags=re.M)
    if found != 1:
        raise CaseError(f"{name}: {pattern[:60]!r} found {found} times, not once")
    return changed


def write_models(config, period, folder):
    """Poisoned copies of the macro models that the configuration lists, by their paths."""
    models = {}
    for macro in config.get("macro", []):
        for path in macro.get("model", []):
            if not path.startswith("tb/ram/"):
                continue
            text = (ROOT / path).read_text()
            width = re.search(r"output\s+logic\s+\[(\d+):0\]\s+rd_out", text)
            if not width:
                raise CaseError(f"{path}: no rd_out")
            msb = width.group(1)
            text = replace(text, r"^(\s*logic \[\d+:0\] mem \[0:255\];)$", rf"\1\n  logic [{msb}:0] read_word;", path)
            text, found = re.subn(r"\brd_out <=", "read_word <=", text)
            if found != 2:
                raise CaseError(f"{path}: rd_out assigned {found} times, not twice")
            text = replace(text, r"^endmodule\s*$", POISON.format(period=period, msb=msb) + "\nendmodule\n", path)
            target = folder / Path(path).name
            (ROOT / target).write_text(text)
            models[path] = str(target)
    if not models:
        raise CaseError("the configuration lists no model under tb/ram")
    return models


def write_config(source, design, models, target):
    text = (ROOT / source).read_text()
    text = replace(text, r'^design = "[^"]+"$', f'design = "{design}"', source)
    for path, poisoned in models.items():
        text = replace(text, re.escape(f'"{path}"'), f'"{poisoned}"', source)
    (ROOT / target).write_text(text)


def plant(fault, design, folder):
    """A copy of the design description whose faulty file stands in folder."""
    name, _, edits = FAULTS[fault]
    files = [path for path in design["files"] if Path(path).name == name]
    if len(files) != 1:
        raise CaseError(f"the design lists {name} {len(files)} times")
    text = (ROOT / files[0]).read_text()
    for pattern, new in edits:
        text = replace(text, pattern, new, name)
    (ROOT / folder / "rtl").mkdir()
    target = folder / "rtl" / name
    (ROOT / target).write_text(text)
    copy = dict(design, files=[str(target) if path == files[0] else path for path in design["files"]])
    (ROOT / folder / "design.json").write_text(json.dumps(copy, indent=2) + "\n")
    return str(folder / "design.json")


def bench(config, out, threads, timeout):
    """signoff's bench check on a configuration: its verdict, failed runs and the stale data lines."""
    shutil.rmtree(ROOT / out, ignore_errors=True)
    log = Path(str(out) + ".log")
    command = ["signoff", "run", str(config), "--only", "bench", "--out", str(out), "-j", str(threads)]
    with open(ROOT / log, "w") as output:
        try:
            code = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT,
                                  timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise CaseError(f"no verdict after {timeout} s; see {log}")
    verdicts = [line for line in (ROOT / log).read_text().splitlines() if line.startswith("SIGNOFF ")]
    report = ROOT / out / "report.json"
    if not verdicts or not report.exists():
        raise CaseError(f"signoff gave no verdict (exit {code}); see {log}")
    checks = json.loads(report.read_text())["checks"]
    check = checks.get("bench") if isinstance(checks, dict) else None
    if not check or "items" not in check:
        raise CaseError(f"the report has no bench check; see {log}")
    runs = [item for item in check["items"] if item["name"].startswith("run/")]
    failed = [item for item in check["items"] if item["status"] != "pass"]
    if not runs:
        raise CaseError(f"the bench ran nothing ({'; '.join(item['text'] for item in failed)}); see {log}")
    stale = {}
    for path in sorted((ROOT / out / "bench").glob("run.*.log")):
        for line in path.read_text(errors="replace").splitlines():
            if line.startswith("SRAM_STALE "):
                words = line.split()
                stale.setdefault(words[1], [0, 0])
                stale[words[1]][0] += int(words[3])
                stale[words[1]][1] += int(words[5])
    return {"code": code, "verdict": verdicts[-1], "status": check["status"], "runs": len(runs), "failed": failed,
            "stale": stale, "log": str(log)}


def judge(case, result, macros):
    """Whether a case came out as it must, and lines that say how."""
    fault, poisoned = case
    verdict = " ".join(result["verdict"].split()[:2])
    lines = [f"{verdict}, bench {result['status']}, {len(result['failed'])} of {result['runs']} "
             f"runs failed ({result['log']})"]
    for item in result["failed"][:2]:
        lines.append(f"{item['name']}: {item['text'][:150]}")
    passed = result["code"] == 0 and result["status"] == "pass" and not result["failed"]

    # a clean pass counts only where every macro was read and poisoned
    if fault is None:
        stale = result["stale"]
        unread = [name for name, (reads, _) in stale.items() if not reads]
        unpoisoned = [name for name, (_, expired) in stale.items() if not expired]
        lines.append(f"poisoned models at {len(stale)} of {macros} macros, {len(unread)} never read, "
                     f"{len(unpoisoned)} never poisoned")
        return passed and len(stale) == macros and not unread and not unpoisoned, lines
    if not poisoned:
        return passed, lines
    runs = [item for item in result["failed"] if item["name"].startswith("run/")]
    return result["code"] != 0 and bool(runs), lines


def main():
    parser = argparse.ArgumentParser(description="stale SRAM read data against the bench, with poisoned macro models")
    parser.add_argument("faults", nargs="*", default=list(FAULTS))
    parser.add_argument("--config", default="signoff/palani_bp_lp.toml")
    parser.add_argument("--work", default="build/stale_read_poison")
    parser.add_argument("--macros", type=int, default=38, help="SRAM macros that the clean run must read")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for one sign-off run")
    parser.add_argument("--jobs", type=int, default=1, help="sign-off runs side by side")
    parser.add_argument("--threads", type=int, default=4, help="cores of each sign-off run")
    args = parser.parse_args()

    unknown = [fault for fault in args.faults if fault not in FAULTS]
    if unknown:
        sys.exit(f"unknown faults: {' '.join(unknown)}")

    work = Path(args.work)
    shutil.rmtree(ROOT / work, ignore_errors=True)
    (ROOT / work / "models").mkdir(parents=True)
    config = tomllib.loads((ROOT / args.config).read_text())
    design = json.loads((ROOT / config["design"]).read_text())

    # the macros run on the first clock, which the bench also takes as +period_ns
    period = design["clocks"][0]["period_ns"]
    try:
        models = write_models(config, period, work / "models")
    except (CaseError, OSError) as error:
        sys.exit(f"poisoned models: {error}")

    # the clean RTL poisoned, and every fault poisoned and with the locked models
    cases = [(None, True)] + [(fault, poisoned) for fault in args.faults for poisoned in (True, False)]

    def attempt(case):
        fault, poisoned = case
        folder = work / f"{fault or 'clean'}_{'poisoned' if poisoned else 'locked'}"
        try:
            (ROOT / folder).mkdir()
            described = config["design"] if fault is None else plant(fault, design, folder)
            copy = folder / "config.toml"
            write_config(args.config, described, models if poisoned else {}, copy)
            return judge(case, bench(copy, folder / "signoff", args.threads, args.timeout), args.macros)
        except (CaseError, OSError) as error:
            return False, [f"not run: {error}"]

    start = time.monotonic()
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(attempt, cases))

    failed = 0
    for (fault, poisoned), (right, lines) in zip(cases, results):
        if fault is None:
            title = "clean RTL, poisoned models: must pass"
        else:
            title = f"{fault} ({FAULTS[fault][1]}), {'poisoned' if poisoned else 'locked'} models: must " \
                    f"{'fail' if poisoned else 'pass'}"
        print(f"{'pass' if right else 'FAIL'}  {title}", flush=True)
        for line in lines:
            print(f"      {line}", flush=True)
        failed += not right
    print(f"{len(cases) - failed} of {len(cases)} as expected in {time.monotonic() - start:.0f} s", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
