#!/usr/bin/env python3
"""Damaged copies of an ECO'd layout, each of which the floorplan check's ECO mode must refuse,
or of a new implementation, which its comparison mode (--compare) must refuse.

The check command follows --work and --, as make eco-floorplan-faults gives it, and names the
ECO'd layout after --def and the frozen one after --frozen.
"""
import argparse
import os
import re
import subprocess
import sys
import tempfile


def section_span(text, name):
    start = re.search(r"^%s \d+ ;$" % name, text, re.M)
    end = re.search(r"^END %s$" % name, text, re.M)
    if not start or not end:
        raise ValueError(f"no {name} section")
    return start.end(), end.start()


def move_pin(text):
    """Moves a signal pin in the middle of the list along its edge by 0.072 um."""
    start, end = section_span(text, "PINS")
    body = text[start:end]
    entries = [found for found in re.finditer(r"- (\S+) \+ NET [^;]*;", body) if "USE SIGNAL" in found.group(0)]
    entry = entries[len(entries) // 2]
    place = re.search(r"(PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry.group(0))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    x, y = int(place.group(2)), int(place.group(3))
    on_side = x in (die[0], die[2])
    moved = f"{place.group(1)} ( {x} {y + 72} ) {place.group(4)}" if on_side else \
        f"{place.group(1)} ( {x + 72} {y} ) {place.group(4)}"
    changed = entry.group(0).replace(place.group(0), moved)
    return text[:start] + body[:entry.start()] + changed + body[entry.end():] + text[end:], entry.group(1)


def mirror_macro(text):
    """Mirrors the first SRAM about its vertical axis, R0 to MY or back, in place."""
    found = re.search(r"^(\s*- (\S+) fakeram\S* \+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) )(N|FN) ;$", text, re.M)
    mirrored = found.group(1) + ("FN" if found.group(3) == "N" else "N") + " ;"
    return text[:found.start()] + mirrored + text[found.end():], found.group(2)


def widen_outline(text):
    """Widens the die by 0.216 um on the east side."""
    found = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$", text, re.M)
    x1, y1, x2, y2 = (int(value) for value in found.groups())
    return text[:found.start()] + f"DIEAREA ( {x1} {y1} ) ( {x2 + 216} {y2} ) ;" + text[found.end():], None


def crowd(text):
    """Places every logic cell twice, the copy under a new name."""
    start, end = section_span(text, "COMPONENTS")
    lines = text[start:end].split("\n")
    logic = re.compile(r"^\s*- (\S+) (?!TAPCELL|FILLER|DECAP|SDF|fakeram)(\S+) .*;$")
    out = []
    for line in lines:
        out.append(line)
        found = logic.match(line)
        if found:
            out.append(line.replace(f"- {found.group(1)} ", f"- {found.group(1)}_copy ", 1))
    header = re.compile(r"^COMPONENTS (\d+) ;$", re.M)
    total = int(header.search(text).group(1)) + len(out) - len(lines)
    head = header.sub(f"COMPONENTS {total} ;", text[:start])
    return head + "\n".join(out) + text[end:], None


def shift_keepout(text):
    """Moves every blockage 0.040 um east, within the keep-out check's own tolerance."""
    start, end = section_span(text, "BLOCKAGES")
    body = re.sub(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                  lambda found: f"RECT ( {int(found.group(1)) + 40} {found.group(2)} ) "
                                f"( {int(found.group(3)) + 40} {found.group(4)} )", text[start:end])
    return text[:start] + body + text[end:], None


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--work", help="folder for the damaged copies")
    parser.add_argument("--write", nargs=2, metavar=("DAMAGE", "DEF"),
                        help="damage one layout in place (move_pin, mirror_macro, widen_outline, crowd, shift_keepout)")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    if args.write:
        damages = {damage.__name__: damage for damage in (move_pin, mirror_macro, widen_outline, crowd, shift_keepout)}
        name, path = args.write
        with open(path) as handle:
            text, changed = damages[name](handle.read())
        with open(path, "w") as handle:
            handle.write(text)
        print(f"{path}: {name} {changed or ''}")
        return 0
    if not args.work:
        parser.error("--work names the folder for the damaged copies")
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if "--def" not in command or "--frozen" not in command:
        print("FAIL the check command names no --def or no --frozen layout")
        return 2
    eco = command[command.index("--def") + 1]
    frozen = command[command.index("--frozen") + 1]
    partition = any(os.path.basename(word) == "check_floorplan.py" for word in command)

    # name, layout damaged (def or frozen), damage, exit code, lines that must appear, text that must not
    cases = [
        ("the ECO'd layout as it is", None, None, 0, [], ["FAIL"]),
        ("pin moved along its edge", "def", move_pin, 1, ["FAIL pins: {name} is at", "the frozen layout has it at"], []),
        ("SRAM mirrored", "def", mirror_macro, 1, ["FAIL macros: {name} is ", "the frozen layout has"], []),
        ("outline widened", "def", widen_outline, 1, ["FAIL outline: die"], []),
    ]
    if partition and "--compare" in command:
        if "--final" in command:
            cases.append(("finished layout over 70%", "def", crowd, 1, ["FAIL utilization", "on the finished layout, over 70%"], []))
        else:
            cases.append(("placement over the start's target", "def", crowd, 1, ["FAIL utilization", "the target is 52.0% within 6.0"], []))
    elif partition:
        cases += [
            ("utilization over the plan after the ECO", "def", crowd, 1,
             ["FAIL utilization after the ECO", "over the plan of at most 70%"], ["FAIL starting utilization"]),
            ("starting utilization over the target", "frozen", crowd, 1,
             ["FAIL starting utilization"], ["FAIL utilization after the ECO"]),
        ]
    else:
        cases.append(("keep-out moved by 0.04 um", "def", shift_keepout, 1, ["FAIL blockages:"], []))
    cases.append(("frozen layout missing", "frozen", "missing", 2, ["floorplan check cannot run"], []))

    os.makedirs(args.work, exist_ok=True)
    problems = []
    for label, target, damage, code, expected, absent in cases:
        run = list(command)
        name = None
        with tempfile.TemporaryDirectory(dir=args.work) as folder:
            if damage == "missing":
                run[run.index("--frozen") + 1] = os.path.join(folder, "missing.def")
            elif damage:
                source = eco if target == "def" else frozen
                with open(source) as handle:
                    text, name = damage(handle.read())
                copy = os.path.join(folder, os.path.basename(source))
                with open(copy, "w") as handle:
                    handle.write(text)
                del text
                run[run.index("--" + target) + 1] = copy
            result = subprocess.run(run, capture_output=True, text=True)
        output = result.stdout + result.stderr
        # the partition's check prints names without the DEF's escapes, and the top's with them
        lines = [line.format(name=name) for line in expected]
        missing = [line for line in lines if line not in output and line.replace("\\", "") not in output]
        unwanted = [line for line in absent if line in output]
        found = [line for line in output.splitlines() if line.startswith(("FAIL", "floorplan check cannot run"))]
        if result.returncode == code and not missing and not unwanted:
            print(f"{label}: exit {code} as it should" + "".join(f"\n  {line}" for line in found[:4]))
        else:
            problems.append(f"{label}: exit {result.returncode}, expected {code}"
                            + (f", missing '{missing[0]}'" if missing else "")
                            + (f", unexpected '{unwanted[0]}'" if unwanted else "") + f"\n{output}")
    for problem in problems:
        print(f"FAIL {problem}")
    print("FAIL" if problems else "PASS", f"{len(cases) - len(problems)} of {len(cases)} cases")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
