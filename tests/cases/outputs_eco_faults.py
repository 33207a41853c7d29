#!/usr/bin/env python3
# deliberate test bug: writes damaged copies of the top after the functional ECO at its outputs,
# and each of that ECO's own checks must refuse its copy and pass the clean one
import argparse
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
CHECK = ROOT / "scripts" / "check_outputs_eco.py"
LEFS = [f"build/kit/asap7_update/lef/{name}" for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef", "fakeram_256x128.lef")]
GATE_PREFIX = "eco_outputs_"
KEEP_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^(\s*(\w+)\s+(\\\S+|\w+)\s*\()(.*?)(\);)", re.M | re.S)


class FaultError(Exception):
    pass


# layout copies

def gate_neighbours(path):
    """Instances on the nets that an ECO gate joins, which repair could have touched."""
    names = set()
    with open(path) as file:
        for line in file:
            if line.startswith("NETS "):
                break
        statement = []
        for line in file:
            if line.startswith("END NETS"):
                break
            words = line.split()
            if words[:1] == ["-"]:
                statement = []
            if statement is not None:
                if "+" in words:
                    words = words[:words.index("+")]
                    connections = " ".join(statement + words)
                    if GATE_PREFIX in connections:
                        names.update(re.findall(r"\( (\S+) \S+ \)", connections))
                    statement = None
                else:
                    statement += words
    if not names:
        raise FaultError(f"{path}: no net joins a cell named {GATE_PREFIX}*")
    return names


def start_cells(path, masters, neighbours, count):
    """Logic cells of the start that lie on none of the ECO's nets, with a LVT master beside them."""
    found = []
    with open(path) as file:
        for line in file:
            if line.startswith("COMPONENTS"):
                break
        for line in file:
            if line.startswith("END COMPONENTS"):
                break
            words = line.split()
            if words[:1] != ["-"] or words[1].startswith(GATE_PREFIX) or words[1] in neighbours:
                continue
            if KEEP_CELLS.match(words[2]) or not words[2].endswith("_R") or words[2][:-2] + "_L" not in masters:
                continue
            found.append(words[1])
            if len(found) == count:
                return found
    raise FaultError(f"{path}: fewer than {count} cells away from the ECO's nets")


def banned_gate(path, masters):
    """The first gate of the ECO whose function the kit also has in a banned xp33 size."""
    with open(path) as file:
        for line in file:
            words = line.split()
            if words[:1] == ["-"] and words[1].startswith(GATE_PREFIX):
                size = re.match(r"^([A-Z0-9]+?)x\w+?_(ASAP7_75t_\w+)$", words[2])
                if size and f"{size.group(1)}xp33_{size.group(2)}" in masters:
                    return words[1], f"{size.group(1)}xp33_{size.group(2)}"
            elif line.startswith("END COMPONENTS"):
                break
    raise FaultError(f"{path}: no gate of the ECO with a banned size of its function")


def shifted(words, step):
    at = words.index("(")
    words[at + 1] = str(int(words[at + 1]) + step)
    return "    " + " ".join(words) + "\n"


def write_def(source, target, component=None, pin=None):
    """Copies a DEF with one component statement edited or dropped (None), or one pin's place."""
    edits = {"component": 0, "pin": 0}
    section = None
    pin_name = None
    with open(source) as file, open(target, "w") as output:
        for line in file:
            words = line.split()
            if words[:1] in (["COMPONENTS"], ["PINS"], ["END"]):
                section = None if words[0] == "END" else words[0]
            elif section == "COMPONENTS" and component and words[:1] == ["-"] and not edits["component"]:
                changed = component(words)
                if changed is not False:
                    edits["component"] += 1
                    if changed is None:
                        continue
                    line = changed
            elif section == "PINS" and pin:
                if words[:1] == ["-"]:
                    pin_name = words[1]
                if words[:2] in (["+", "PLACED"], ["+", "FIXED"]) and not edits["pin"]:
                    changed = pin(pin_name, words)
                    if changed:
                        edits["pin"] += 1
                        line = "      " + changed
            output.write(line)
    if (component and not edits["component"]) or (pin and not edits["pin"]):
        raise FaultError(f"{source}: the statement to damage was not found")


def lef_masters(paths):
    masters = set()
    for path in paths:
        with open(ROOT / path) as file:
            masters.update(line.split()[1] for line in file if line.startswith("MACRO "))
    return masters


def layout_edit(case, source, lefs):
    """The component or pin edit of one layout case, chosen on the clean DEF."""
    masters = lef_masters(lefs)
    if case in ("moved_cell", "resized_cell", "removed_cell"):
        moved, resized, removed = start_cells(source, masters, gate_neighbours(source), 3)
    if case == "moved_cell":
        return {"component": lambda words: shifted(words, 216) if words[1] == moved else False}, moved
    if case == "resized_cell":
        def resize(words):
            if words[1] != resized:
                return False
            words[2] = words[2][:-2] + "_L"
            return "    " + " ".join(words) + "\n"
        return {"component": resize}, resized
    if case == "removed_cell":
        return {"component": lambda words: None if words[1] == removed else False}, removed
    if case == "moved_partition":
        return {"component": lambda words: shifted(words, 1080) if words[1] == "u_engine_1" else False}, "u_engine_1"
    if case == "moved_port":
        def move(name, words):
            if name == "vox_last":
                at = words.index("(")
                words[at + 2] = str(int(words[at + 2]) + 144)
                return " ".join(words) + "\n"
        return {"pin": move}, "vox_last"
    if case == "banned_cell":
        name, master = banned_gate(source, masters)

        def ban(words):
            if words[1] != name:
                return False
            words[2] = master
            return "    " + " ".join(words) + "\n"
        return {"component": ban}, name
    raise FaultError(f"{case} is not a layout case")


def drop_over_share(text):
    changed, count = re.subn(r"^static drop VDD: [\d.]+ %", "static drop VDD: 2.31 %", text, flags=re.M)
    if count != 1:
        raise FaultError("no static drop of VDD in the summary")
    return changed


def drop_missing(text):
    changed = "".join(line for line in text.splitlines(True) if not line.startswith("static drop"))
    if changed == text:
        raise FaultError("no static drop in the summary")
    return changed


# netlist copies

def instances(text):
    found = {}
    for match in INSTANCE.finditer(text):
        pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", match.group(4)))
        found[match.group(3)] = (match, match.group(2), pins)
    return found


def set_pin(text, match, name, net):
    connections, count = re.subn(r"\." + name + r"\(\s*[^()]*?\s*\)", f".{name}({net})", match.group(4))
    if count != 1:
        raise FaultError(f"pin {name} of {match.group(3)} found {count} times")
    return text[:match.start(4)] + connections + text[match.end(4):]


def gate(cells, name):
    if GATE_PREFIX + name not in cells:
        raise FaultError(f"no cell {GATE_PREFIX}{name} in the netlist")
    return cells[GATE_PREFIX + name]


# the port buffer of vox_last takes the data net ahead of the gate and its inverter
def last_bypassed(text):
    cells = instances(text)
    _, master, pins = gate(cells, "vox_last")
    data = pins["A"]
    if master.startswith("NOR2"):
        data = gate(cells, "vox_last_inverter")[2]["A"]
    loads = [(match, pin) for match, _, connections in cells.values()
             for pin, net in connections.items() if net == pins["Y"] and pin != "Y"]
    if len(loads) != 1:
        raise FaultError(f"the vox_last gate drives {len(loads)} cells, not its port buffer alone")
    match, pin = loads[0]
    return set_pin(text, match, pin, data)


# the gate of scan_out[0] is held open by a constant in place of scan_en
def enable_tied(text):
    match, _, _ = gate(instances(text), "scan_out_0")
    return set_pin(text, match, "B", "1'b1")


# the gate of scan_out[5] takes the core reset that closes vox_last in place of scan_en
def enable_swapped(text):
    cells = instances(text)
    match, _, _ = gate(cells, "scan_out_5")
    return set_pin(text, match, "B", gate(cells, "vox_last")[2]["B"])


def clean(text):
    return text


# case: check, copy, damage, expected exit code, what the check prints
CASES = {
    "clean": ("outputs", "def", None, 0, ["PASS every target"]),
    "moved_cell": ("outputs", "def", "layout", 1, ["FAIL 1 cells, macros or partitions of the start moved"]),
    "resized_cell": ("outputs", "def", "layout", 1, ["FAIL 1 cells added or resized off the changed nets"]),
    "removed_cell": ("outputs", "def", "layout", 1, ["FAIL 1 cells of the start removed"]),
    "moved_port": ("outputs", "def", "layout", 1, ["FAIL 1 ports moved, added or removed"]),
    "moved_partition": ("outputs", "def", "layout", 1, ["FAIL 1 cells, macros or partitions of the start moved"]),
    "banned_cell": ("outputs", "def", "layout", 1, ["FAIL 1 banned cells"]),
    "frozen_partition_gds": ("outputs", None, None, 1, ["differs from the kit update's"]),
    "drop_over_share": ("outputs", "summary", drop_over_share, 1, ["FAIL static drop VDD 2.31% over"]),
    "no_gates": ("outputs", None, None, 1, ["FAIL the ECO added no cells of its own"]),
    "drop_missing": ("outputs", "summary", drop_missing, 2, ["cannot run", "no static drop"]),
    "clean_shift": ("scan-shift", "netlist", clean, 0, ["SCAN SHIFT PASS"]),
    "enable_tied": ("scan-shift", "netlist", enable_tied, 1, ["which scan_en alone does not open"]),
    "enable_swapped": ("scan-shift", "netlist", enable_swapped, 1, ["which scan_en alone does not open"]),
    "clean_four_state": ("four-state", "netlist", clean, 0, ["four-state: pass"]),
    "last_bypassed": ("four-state", "netlist", last_bypassed, 1, ["four-state: FAIL", "vox_last x"]),
    "clean_equivalence": ("equivalence", "netlist", clean, 0, []),
    "frozen_rtl": ("equivalence", "netlist", clean, 1, ["failed: see"]),
}


def damage(case, source, target, lefs):
    """Writes the damaged copy and returns the name that the check must list, if any."""
    fault = CASES[case][2]
    if fault == "layout":
        edit, name = layout_edit(case, source, lefs)
        write_def(source, target, **edit)
        return name
    text = Path(source).read_text()
    changed = fault(text)
    if fault is not clean and changed == text:
        raise FaultError(f"{case} left {source} unchanged")
    Path(target).write_text(changed)
    return None


def make_flags(args, folder):
    return ["make", "-C", str(ROOT), "DESIGN=palani_bp", "OUTPUTS_ECO=1", f"PLATFORM_DIR={ROOT / args.kit}",
            f"BUILD={folder}", f"ENGINE_VIEWS={args.engine}/views", f"MACRO_GDS={args.engine}/8_final.gds",
            f"THREADS={args.threads}"]


def command(case, args, folder, inputs):
    check = CASES[case][0]
    if check == "outputs":
        gds = args.frozen_partition_gds if case == "frozen_partition_gds" else f"{args.engine}/8_final.gds"
        eco = args.start if case == "no_gates" else inputs["def"]
        return [sys.executable, str(CHECK), "--start", args.start, "--eco", eco, "--gds", inputs["gds"],
                "--partition-gds", gds, "--summary", inputs["summary"], "--settings", "flow/palani_bp.mk",
                "--lef", *args.lef]
    if check == "scan-shift":
        return make_flags(args, folder) + ["scan-shift", f"SCAN_NETLIST={inputs['netlist']}",
                                           f"SCAN_PARTITIONS={Path(args.engine).parent}",
                                           f"SCAN_BUILD={folder}/scan"]
    if check == "four-state":
        return make_flags(args, folder) + [f"ENGINE_NETLIST={args.engine}/8_final.v", "four-state-netlist"]
    rtl = "." if case == "frozen_rtl" else args.patched_rtl
    return make_flags(args, folder) + ["-o", f"{folder}/8_final.v", f"ECO_RTL_DIR={rtl}",
                                       f"{folder}/outputs_equivalence/pass"]


def run_case(case, args):
    check, copy, _, code, expected = CASES[case]
    folder = Path(args.work) / case
    shutil.rmtree(ROOT / folder, ignore_errors=True)
    (ROOT / folder).mkdir(parents=True)
    inputs = {"def": f"{args.source}/8_final.def", "gds": f"{args.source}/8_final.gds",
              "summary": f"{args.source}/reports/8_final.func.summary.txt"}
    listed = None
    try:
        if copy == "def":
            inputs["def"] = str(folder / "8_final.def")
            if CASES[case][2]:
                listed = damage(case, ROOT / args.source / "8_final.def", ROOT / inputs["def"], args.lef)
            else:
                shutil.copyfile(ROOT / args.source / "8_final.def", ROOT / inputs["def"])
        elif copy == "summary":
            inputs["summary"] = str(folder / "8_final.func.summary.txt")
            damage(case, ROOT / args.source / "reports" / "8_final.func.summary.txt", ROOT / inputs["summary"],
                   args.lef)
        elif copy == "netlist":
            inputs["netlist"] = str(folder / "8_final.v")
            damage(case, ROOT / args.source / "8_final.v", ROOT / inputs["netlist"], args.lef)
    except (FaultError, OSError, ValueError) as error:
        return case, False, f"no damaged copy written: {error}", []
    result = subprocess.run(command(case, args, str(folder), inputs), cwd=ROOT, capture_output=True, text=True)
    output = result.stdout + result.stderr
    (ROOT / folder / "check.log").write_text(output)
    lines = output.splitlines()
    reasons = [line.strip() for line in lines if line.startswith(("FAIL", "functional ECO check cannot run"))]
    if check == "outputs":
        right = result.returncode == code and len(reasons) == (code != 0)
        right = right and all(any(text in line for line in (reasons or lines)) for text in expected)
    else:
        # make stops with 2 on a failed recipe, so the message tells a refusal from a crash
        right = (result.returncode == 0) == (code == 0)
        right = right and all(any(text in line for line in lines) for text in expected)
    if listed:
        right = right and any(re.match(re.escape(listed) + r"(\s|$)", line.strip()) for line in lines)
    if not right:
        return case, False, f"exit {result.returncode}, expected {code} with {expected}; see {folder}/check.log", []
    shown = [line.strip()[:160] for line in lines if any(text in line for text in expected)][:2]
    if listed:
        shown += [line.strip() for line in lines if re.match(re.escape(listed) + r"(\s|$)", line.strip())][:1]
    if not shown:
        shown = [line.strip() for line in lines if line.strip()][-1:]
    return case, True, f"exit {result.returncode}", shown


def main():
    parser = argparse.ArgumentParser(description="the functional ECO's own checks against damaged copies")
    parser.add_argument("cases", nargs="*", default=list(CASES))
    parser.add_argument("--write", nargs=2, metavar=("CASE", "FILE"),
                        help="damage FILE (a DEF, summary or netlist) in place with one case and run nothing")
    parser.add_argument("--source", default="build/eco_outputs/palani_bp", help="the ECO'd top's build")
    parser.add_argument("--start", default="build/eco/palani_bp/8_final.def")
    parser.add_argument("--engine", default="build/eco/view_engine", help="the kit update's partition build")
    parser.add_argument("--frozen-partition-gds", default="build/view_engine/8_final.gds")
    parser.add_argument("--kit", default="build/kit/asap7_update")
    parser.add_argument("--patched-rtl", default="build/eco_outputs/src")
    parser.add_argument("--lef", nargs="+", default=LEFS + ["build/eco/view_engine/views/view_engine.lef"])
    parser.add_argument("--work", default="build/eco_outputs_faults")
    parser.add_argument("--jobs", type=int, default=4, help="layout checks run side by side")
    parser.add_argument("--threads", type=int, default=4, help="threads of each simulation and proof")
    args = parser.parse_args()

    if args.write:
        case, target = args.write
        if case not in CASES or not CASES[case][2]:
            sys.exit(f"{case} damages no file")
        try:
            damage(case, target, f"{target}.damaged", args.lef)
            shutil.move(f"{target}.damaged", target)
        except (FaultError, OSError, ValueError) as error:
            sys.exit(f"{case}: {error}")
        return 0

    unknown = [case for case in args.cases if case not in CASES]
    if unknown:
        sys.exit(f"unknown cases: {' '.join(unknown)}")

    # the layout checks are single-threaded and side by side, the simulations and proofs in turn
    layout = [case for case in args.cases if CASES[case][0] == "outputs"]
    netlist = [case for case in args.cases if CASES[case][0] != "outputs"]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda case: run_case(case, args), layout))
    for case in netlist:
        results.append(run_case(case, args))

    failed = 0
    for case, right, verdict, lines in results:
        print(f"{'pass' if right else 'FAIL'}  {case} ({CASES[case][0]}): {verdict}")
        for line in lines:
            print(f"      {line}")
        failed += not right
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
