#!/usr/bin/env python3
"""Damaged copies of a final layout, each of which the ECO check must refuse for its own reason."""
import argparse
import math
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(ROOT, "scripts", "check_eco.py")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LEFS = [os.path.join(PLATFORM, "lef", name) for name in (
    "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram7_256x32.lef")]
BANNED = re.compile(r"xp33_|^AOI333|^OAI333")


def lef_masters(paths):
    masters = set()
    for path in paths:
        with open(path) as file:
            masters.update(line.split()[1] for line in file if line.startswith("MACRO "))
    return masters


def stand_in(master, masters):
    """A master that is not banned, of the same function where the kit has one."""
    base, _, suffix = master.partition("xp33_")
    for size in ("xp5", "xp67", "x1", "x2"):
        if f"{base}{size}_{suffix}" in masters:
            return f"{base}{size}_{suffix}", False
    return f"NAND2xp5_{suffix}", True


def write_copy(source, target, masters, component=None, pin=None, extra=0, cut=False, keep_banned=0):
    """Streams a DEF into a copy, with its banned cells replaced when clean is set.

    A banned cell without a same-function master keeps its name on a stand-in and gets a
    buffer named NAME_output beside it, as a two-cell replacement would. The first keep_banned
    banned cells are left as they are. component and pin edit one statement of their section
    each and return it, and extra adds that many buffers.
    """
    added = []
    section = None
    seen = 0
    with open(source) as file, open(target, "w") as output:
        for line in file:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                section = "COMPONENTS"
                header = line
                body = []
                continue
            if words[:1] == ["PINS"]:
                section = "PINS"
            if words[:2] == ["END", "COMPONENTS"]:
                for index in range(extra):
                    body.append(f"    - eco_extra_{index} BUFx2_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;\n")
                body.extend(added)
                count = sum(1 for text in body if text.lstrip().startswith("- "))
                output.write(re.sub(r"\d+", str(count), header, count=1))
                output.writelines(body)
                section = None
                if cut:
                    return
            elif words[:2] == ["END", "PINS"]:
                section = None
            if section == "COMPONENTS" and words[:1] == ["-"]:
                seen += 1
                if component:
                    line = component(line, words)
                    words = line.split()
                if BANNED.search(words[2]) and keep_banned:
                    keep_banned -= 1
                elif BANNED.search(words[2]):
                    replacement, paired = stand_in(words[2], masters)
                    words[2] = replacement
                    if paired:
                        added.append(f"    - {words[1]}_output BUFx2_ASAP7_75t_R " + " ".join(words[3:]) + "\n")
                    line = "    " + " ".join(words) + "\n"
                body.append(line)
                if cut and seen > 1000:
                    output.write(header)
                    output.writelines(body)
                    return
                continue
            if section == "PINS" and pin:
                line = pin(line, words)
            output.write(line)


def once(action):
    """Wraps an edit so that it acts on the first statement that it accepts, and on no other."""
    state = {"done": False}

    def edit(line, words):
        if state["done"]:
            return line
        changed = action(line, words)
        if changed is not None:
            state["done"] = True
            return changed
        return line
    return edit


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="source", default="build/view_engine/8_final.def")
    parser.add_argument("--settings", default="flow/view_engine.mk")
    parser.add_argument("--lef", nargs="+", default=LEFS)
    parser.add_argument("--work", default="build/kit/eco_faults")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    masters = lef_masters(args.lef)

    # basis of the frozen level, for the size of the planted changes
    cells = 0
    with open(args.source) as file:
        inside = False
        for line in file:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- ") and not re.search(r" (FILLER\w*|TAPCELL\w*) ", line):
                cells += 1
    five_percent = math.ceil(0.05 * cells)

    def moved_macro(line, words):
        if words[2].startswith("fakeram") and "(" in words:
            at = words.index("(")
            words[at + 1] = str(int(words[at + 1]) + 1000)
            return "    " + " ".join(words) + "\n"

    def turned_macro(line, words):
        if words[2].startswith("fakeram") and words[-2] in ("N", "FN"):
            words[-2] = "N" if words[-2] == "FN" else "FN"
            return "    " + " ".join(words) + "\n"

    pin_name = {"name": None}

    def moved_port(line, words):
        if words[:1] == ["-"]:
            pin_name["name"] = words[1]
        if words[:2] in (["+", "PLACED"], ["+", "FIXED"]) and pin_name["name"] not in ("VDD", "VSS"):
            return line.replace(f"( {words[3]} ", f"( {int(words[3]) + 144} ", 1)

    resized = {"count": 0}

    def resize(line, words):
        if resized["count"] < five_percent and words[2].endswith("_R") and not BANNED.search(words[2]) \
                and words[2][:-2] + "_L" in masters and not words[2].startswith(("TAPCELL", "FILLER")):
            resized["count"] += 1
            words[2] = words[2][:-2] + "_L"
            return "    " + " ".join(words) + "\n"
        return line

    swapped = {"count": 0}

    def to_slvt(line, words):
        if swapped["count"] < 10000 and re.search(r"_(R|L)$", words[2]) and not BANNED.search(words[2]) \
                and not words[2].startswith(("TAPCELL", "FILLER")):
            master = re.sub(r"_(R|L)$", "_SL", words[2])
            if master in masters:
                swapped["count"] += 1
                words[2] = master
                return "    " + " ".join(words) + "\n"
        return line

    def path(name):
        return os.path.join(args.work, name + ".def")

    copies = {
        "clean": {},
        "banned_kept": {"keep_banned": 1},
        "added_buffers": {"extra": five_percent},
        "resized_cells": {"component": resize},
        "moved_macro": {"component": once(moved_macro)},
        "turned_macro": {"component": once(turned_macro)},
        "moved_port": {"pin": once(moved_port)},
        "slvt": {"component": to_slvt},
        "truncated": {"cut": True},
    }
    for name, options in copies.items():
        write_copy(args.source, path(name), masters, **options)

    # name, frozen, ECO'd, exit code, reasons
    cases = [
        ("frozen_itself", args.source, args.source, 1, ["banned instances left"]),
        ("clean", args.source, path("clean"), 0, []),
        ("banned_kept", args.source, path("banned_kept"), 1, ["1 banned instances left"]),
        ("added_buffers", args.source, path("added_buffers"), 1, ["resized or added"]),
        ("resized_cells", args.source, path("resized_cells"), 1, ["resized or added"]),
        ("moved_macro", args.source, path("moved_macro"), 1, ["macros or partitions moved"]),
        ("turned_macro", args.source, path("turned_macro"), 1, ["macros or partitions moved"]),
        ("moved_port", args.source, path("moved_port"), 1, ["ports moved"]),
        ("slvt", path("slvt"), path("slvt"), 1, ["SLVT"]),
        ("truncated", args.source, path("truncated"), 2, ["cannot run"]),
        ("missing", args.source, path("missing"), 2, ["cannot run"]),
    ]
    failed = 0
    for name, frozen, eco, code, reasons in cases:
        result = subprocess.run([sys.executable, CHECK, "--frozen", frozen, "--eco", eco,
                                 "--settings", args.settings, "--lef", *args.lef],
                                capture_output=True, text=True)
        lines = [line for line in (result.stdout + result.stderr).splitlines()
                 if line.startswith(("FAIL", "ECO check cannot run"))]
        wrong = len(lines) != len(reasons) or not all(any(reason in line for line in lines) for reason in reasons)
        if result.returncode != code or wrong:
            print(f"FAIL {name}: exit {result.returncode}, expected {code} with {reasons}")
            print("\n".join("  " + line for line in (result.stdout + result.stderr).splitlines()[-12:]))
            failed = 1
        elif code == 0:
            print(f"passed {name}: {result.stdout.splitlines()[-1]}")
        else:
            print(f"refused {name}: " + "; ".join(lines))
    sys.exit(failed)



if __name__ == "__main__":
    main()
