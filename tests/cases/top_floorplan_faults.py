#!/usr/bin/env python3
import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(ROOT, "scripts", "check_top_floorplan.py")

LEF = """VERSION 5.8 ;
LAYER M1 TYPE ROUTING ; WIDTH 0.018 ; END M1
LAYER M2 TYPE ROUTING ; WIDTH 0.018 ; END M2
LAYER M3 TYPE ROUTING ; WIDTH 0.018 ; END M3
LAYER M4 TYPE ROUTING ; WIDTH 0.024 ; END M4
LAYER M5 TYPE ROUTING ; WIDTH 0.024 ; END M5
LAYER M6 TYPE ROUTING ; WIDTH 0.032 ; END M6
LAYER M7 TYPE ROUTING ; WIDTH 0.032 ; END M7
LAYER M8 TYPE ROUTING ; WIDTH 0.04 ; END M8
LAYER M9 TYPE ROUTING ; WIDTH 0.04 ; END M9
MACRO view_engine CLASS BLOCK ; SIZE 90 BY 126 ; END view_engine
MACRO fakeram_256x64 CLASS BLOCK ; SIZE 16.72 BY 42 ; END fakeram_256x64
MACRO fakeram_256x128 CLASS BLOCK ; SIZE 16.72 BY 84 ; END fakeram_256x128
MACRO SDFHx1_ASAP7_75t_R CLASS CORE ; SIZE 1.296 BY 0.27 ;
  PIN CLK DIRECTION INPUT ; END CLK
  PIN D DIRECTION INPUT ; END D
  PIN SE DIRECTION INPUT ; END SE
  PIN SI DIRECTION INPUT ; END SI
  PIN QN DIRECTION OUTPUT ; END QN
END SDFHx1_ASAP7_75t_R
MACRO BUFx2_ASAP7_75t_R CLASS CORE ; SIZE 0.324 BY 0.27 ;
  PIN A DIRECTION INPUT ; END A
  PIN Y DIRECTION OUTPUT ; END Y
END BUFx2_ASAP7_75t_R
MACRO AND2x2_ASAP7_75t_R CLASS CORE ; SIZE 0.324 BY 0.27 ;
  PIN A DIRECTION INPUT ; END A
  PIN B DIRECTION INPUT ; END B
  PIN Y DIRECTION OUTPUT ; END Y
END AND2x2_ASAP7_75t_R
END LIBRARY
"""

SETTINGS = "export MIN_ROUTING_LAYER := M2\nexport MAX_ROUTING_LAYER := M7\n"

DIE = (355104, 273240)
KEEPOUT = (127042, 148944, 157042, 178944)


# the clean layout, as DEF sections of lines
def layout():
    components = [
        "- u_engine_0 view_engine + FIXED ( 161116 142560 ) N ;",
        "- u_engine_1 view_engine + FIXED ( 263116 142560 ) N ;",
        "- u_engine_2 view_engine + FIXED ( 161116 4590 ) FS ;",
        "- u_engine_3 view_engine + FIXED ( 263116 4590 ) FS ;",
        "- u_ctrl_0 fakeram_256x64 + FIXED ( 5130 200880 ) FN ;",
        "- u_ctrl_1 fakeram_256x64 + FIXED ( 5130 153360 ) FN ;",
        "- u_accum_0 fakeram_256x128 + FIXED ( 107622 43200 ) FN ;",
        "- u_accum_1 fakeram_256x128 + FIXED ( 140346 43200 ) N ;",
        "- u_clock_buffer BUFx2_ASAP7_75t_R + PLACED ( 90000 20000 ) N ;",
    ]
    nets = [
        "- clk_core ( PIN clk_core ) ( u_clock_buffer A ) ;",
        "- core_clock ( u_clock_buffer Y ) ( core_a CLK ) ( core_b CLK ) ( core_c CLK ) ( core_d CLK ) ;",
        "- clk_ring ( PIN clk_ring ) ( ring_a CLK ) ;",
    ]
    flops = [("core_a", 0, 60000, 100000), ("core_b", 1, 80000, 120000), ("core_c", 2, 100000, 140000),
             ("core_d", 3, 120000, 120000), ("ring_a", 4, 70000, 230000)]
    for name, _, x, y in flops:
        components.append(f"- {name} SDFHx1_ASAP7_75t_R + PLACED ( {x} {y} ) N ;")
    for chain in range(5):
        members = [name for name, number, _, _ in flops if number == chain]
        if not members:
            nets.append(f"- scan_{chain} ( PIN scan_in[{chain}] ) ( PIN scan_out[{chain}] ) ;")
            continue
        nets.append(f"- scan_in_{chain} ( PIN scan_in[{chain}] ) ( {members[0]} SI ) ;")
        route = " + ROUTED M3 ( 80000 120000 ) ( 80000 110000 ) NEW M7 ( 80000 110000 ) ( 90000 110000 )" if chain == 1 else ""
        nets.append(f"- {members[-1]}_q ( {members[-1]} QN ) ( PIN scan_out[{chain}] ){route} ;")
    pins = []

    def pin(name, direction, side, along):
        layer, place = {
            "west": ("M4", f"( 0 {along} ) E"),
            "east": ("M4", f"( {DIE[0]} {along} ) W"),
            "south": ("M5", f"( {along} 0 ) N"),
            "north": ("M5", f"( {along} {DIE[1]} ) S"),
        }[side]
        pins.append(f"- {name} + NET {name} + DIRECTION {direction} + USE SIGNAL "
                    f"+ LAYER {layer} ( -12 0 ) ( 12 48 ) + PLACED {place} ;")

    pin("load_valid", "INPUT", "west", 130000)
    pin("load_ready", "OUTPUT", "west", 131000)
    pin("vox_valid", "OUTPUT", "east", 136000)
    pin("ring_in_valid", "INPUT", "north", 80000)
    pin("clk_ring", "INPUT", "north", 81000)
    pin("rst_ring_n", "INPUT", "north", 82000)
    pin("clk_core", "INPUT", "south", 80000)
    pin("rst_core_n", "INPUT", "south", 81000)
    pin("scan_en", "INPUT", "south", 82000)
    for chain in range(5):
        pin(f"scan_in[{chain}]", "INPUT", "south", 90000 + 1000 * chain)
        pin(f"scan_out[{chain}]", "OUTPUT", "south", 100000 + 1000 * chain)
    blockages = [f"- LAYER {layer} RECT ( {KEEPOUT[0]} {KEEPOUT[1]} ) ( {KEEPOUT[2]} {KEEPOUT[3]} ) ;"
                 for layer in ("M1", "M2", "M3", "M4")]
    blockages.append(f"- PLACEMENT RECT ( {KEEPOUT[0]} {KEEPOUT[1]} ) ( {KEEPOUT[2]} {KEEPOUT[3]} ) ;")
    special = [
        "- VDD ( * VDD ) + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 120000 * ) "
        "NEW M8 1600 + SHAPE STRIPE ( 1080 6080 ) ( 353000 * ) "
        "NEW M9 1600 + SHAPE STRIPE ( 12500 1080 ) ( * 272000 ) + USE POWER ;",
        "- VSS ( * VSS ) + ROUTED M8 1600 + SHAPE STRIPE ( 1080 18580 ) ( 353000 * ) "
        "NEW M9 1600 + SHAPE STRIPE ( 37500 1080 ) ( * 272000 ) + USE GROUND ;",
    ]
    return {"COMPONENTS": components, "PINS": pins, "BLOCKAGES": blockages,
            "SPECIALNETS": special, "NETS": nets, "DIE": DIE}


def write_def(path, sections):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN palani_bp ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {sections['DIE'][0]} {sections['DIE'][1]} ) ;"]
    for name in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
        lines.append(f"{name} {len(sections[name])} ;")
        lines.extend("    " + line for line in sections[name])
        lines.append(f"END {name}")
    lines.append("END DESIGN")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def replace(section, old, new):
    def change(sections):
        lines = sections[section]
        matches = [i for i, line in enumerate(lines) if old in line]
        assert len(matches) == 1, f"{old} matches {len(matches)} lines"
        lines[matches[0]] = lines[matches[0]].replace(old, new)
    return change


def append(section, line):
    def change(sections):
        sections[section].append(line)
    return change


def die(width, height):
    def change(sections):
        sections["DIE"] = (width, height)
    return change


FAULTS = [
    ("wide channel", replace("COMPONENTS", "u_engine_0 view_engine + FIXED ( 161116", "u_engine_0 view_engine + FIXED ( 160116"),
     "channels: u_engine_0 and u_engine_1 face each other 13.000 um apart"),
    ("south row upright", replace("COMPONENTS", "u_engine_3 view_engine + FIXED ( 263116 4590 ) FS", "u_engine_3 view_engine + FIXED ( 263116 4590 ) N"),
     "partitions: u_engine_3 in the south row is R0, not MX"),
    ("sram mirrored in x", replace("COMPONENTS", "u_accum_1 fakeram_256x128 + FIXED ( 140346 43200 ) N", "u_accum_1 fakeram_256x128 + FIXED ( 140346 43200 ) FS"),
     "srams: u_accum_1 is MX, not R0 or MY"),
    ("cell in the keep-out", replace("COMPONENTS", "core_b SDFHx1_ASAP7_75t_R + PLACED ( 80000 120000 )", "core_b SDFHx1_ASAP7_75t_R + PLACED ( 140000 160000 )"),
     "keep-out: 1 instances inside, such as core_b"),
    ("wire in the keep-out", replace("NETS", "NEW M7 ( 80000 110000 ) ( 90000 110000 )", "NEW M3 ( 80000 110000 ) ( 80000 160000 ) NEW M2 ( 80000 160000 ) ( 140000 160000 )"),
     "keep-out: 1 wires or vias on M1 to M4 inside"),
    ("keep-out widened", replace("BLOCKAGES", f"PLACEMENT RECT ( {KEEPOUT[0]} ", f"PLACEMENT RECT ( {KEEPOUT[0] - 5000} "),
     "keep-out: 35.000 x 30.000 um, not 30.0 x 30.0 um"),
    ("keep-out moved", lambda sections: sections.update(BLOCKAGES=[
        line.replace(f"( {KEEPOUT[0]} ", f"( {KEEPOUT[0] - 3000} ").replace(f"( {KEEPOUT[2]} ", f"( {KEEPOUT[2] - 3000} ")
        for line in sections["BLOCKAGES"]]),
     "keep-out: centred at (139.042, 163.944) um, not at (142.042, 163.944) um"),
    ("no M4 obstruction", replace("BLOCKAGES", "- LAYER M4 RECT", "- LAYER M5 RECT"),
     "keep-out: no routing obstruction on M4 covers it"),
    ("load pin on the east edge", replace("PINS", "load_valid + NET load_valid + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 0 130000 ) E", "load_valid + NET load_valid + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 355104 130000 ) W"),
     "pins: load_valid is on the east edge, not the west"),
    ("ring pin on the south edge", replace("PINS", "PLACED ( 81000 273240 ) S", "PLACED ( 81000 0 ) N"),
     "pins: clk_ring is on the south edge, not the north"),
    ("signal on M8", replace("NETS", "NEW M7 ( 80000 110000 )", "NEW M8 ( 80000 110000 )"),
     "routing: signal net core_b_q has wire on M8"),
    ("outline 1.4:1", die(382536, 273240),
     "outline: aspect 1.4000, not 1.3:1"),
    ("ring flop on the core clock", lambda sections: [
        replace("NETS", "- clk_ring ( PIN clk_ring ) ( ring_a CLK ) ;", "- clk_ring ( PIN clk_ring ) ;")(sections),
        replace("NETS", "( core_d CLK ) ;", "( core_d CLK ) ( ring_a CLK ) ;")(sections)],
     "chains: chain 4 holds flops of clk_core, not clk_ring alone"),
    ("flop on no chain", append("COMPONENTS", "- loose SDFHx1_ASAP7_75t_R + PLACED ( 50000 50000 ) N ;"),
     "chains: 1 scan flops on no chain, such as loose"),
]


# the functional ECO's gate in front of scan_out[0], opened by the given net
def output_gate(enable):
    def change(sections):
        replace("NETS", "- core_a_q ( core_a QN ) ( PIN scan_out[0] ) ;",
                "- core_a_q ( core_a QN ) ( eco_outputs_scan_0 A ) ;")(sections)
        sections["COMPONENTS"].append("- eco_outputs_scan_0 AND2x2_ASAP7_75t_R + PLACED ( 99000 2000 ) N ;")
        sections["NETS"].append("- eco_outputs_scan_out_0 ( eco_outputs_scan_0 Y ) ( PIN scan_out[0] ) ;")
        sections["NETS"].append(f"- {enable} ( PIN {enable} ) ( eco_outputs_scan_0 B ) ;")
    return change


# faults that only the comparison with the frozen layout finds, each on the ECO'd layout
ECO_FAULTS = [
    ("eco: pin moved along its edge", replace("PINS", "PLACED ( 0 130000 ) E", "PLACED ( 0 130500 ) E"),
     "pins: load_valid is at (0, 130500) on M4, the frozen layout has it at (0, 130000) on M4"),
    ("eco: sram mirrored", replace("COMPONENTS", "u_accum_1 fakeram_256x128 + FIXED ( 140346 43200 ) N",
                                   "u_accum_1 fakeram_256x128 + FIXED ( 140346 43200 ) FN"),
     "macros: u_accum_1 is fakeram_256x128 FIXED at (140346, 43200) MY, the frozen layout has"),
    ("eco: partition moved", replace("COMPONENTS", "u_engine_0 view_engine + FIXED ( 161116", "u_engine_0 view_engine + FIXED ( 161616"),
     "channels: u_engine_0 / u_engine_1 11.500 um, the frozen layout's 12.000 um"),
    ("eco: outline taller", die(355104, 273290),
     "outline: die 355.104 x 273.290 um at (0, 0), the frozen layout's is 355.104 x 273.240 um at (0, 0)"),
    ("eco: keep-out moved by 0.04 um", lambda sections: sections.update(BLOCKAGES=[
        line.replace(f"( {KEEPOUT[0]} ", f"( {KEEPOUT[0] + 40} ").replace(f"( {KEEPOUT[2]} ", f"( {KEEPOUT[2] + 40} ")
        for line in sections["BLOCKAGES"]]),
     "blockages: PLACEMENT (127082 148944) (157082 178944) is not in the frozen layout"),
]


def run(directory, name, sections, settings=SETTINGS, frozen=None):
    def_path = os.path.join(directory, f"{name}.def")
    settings_path = os.path.join(directory, f"{name}.mk")
    write_def(def_path, sections)
    with open(settings_path, "w") as handle:
        handle.write(settings)
    command = [sys.executable, CHECK, "--def", def_path, "--lef", os.path.join(directory, "case.lef"),
               "--settings", settings_path]
    if frozen:
        command += ["--eco", "--frozen", frozen]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    problems = []
    with tempfile.TemporaryDirectory() as directory:
        with open(os.path.join(directory, "case.lef"), "w") as handle:
            handle.write(LEF)
        frozen = os.path.join(directory, "frozen.def")
        write_def(frozen, layout())
        clean = [("clean layout", lambda sections: None, None),
                 ("scan_out behind a gate that scan_en opens", output_gate("scan_en"), None),
                 ("eco: clean, with the output gate", output_gate("scan_en"), frozen)]
        for name, change, reference in clean:
            sections = layout()
            change(sections)
            code, output = run(directory, name.replace(" ", "_").replace(":", ""), sections, frozen=reference)
            if code != 0:
                problems.append(f"{name}: the check failed\n{output}")
            else:
                print(f"{name}: passes")
        cases = [(name, change, expected, SETTINGS, None) for name, change, expected in FAULTS]
        cases.append(("signals allowed on M8", lambda sections: None, "settings: MAX_ROUTING_LAYER is M8, not M7",
                      SETTINGS.replace("MAX_ROUTING_LAYER := M7", "MAX_ROUTING_LAYER := M8"), None))
        cases.append(("scan_out behind a gate that the core reset opens", output_gate("rst_core_n"),
                      "chains: chain 0 reaches 0 scan inputs after 1 flops, and 1 AND gates that scan_en does not "
                      "open, such as eco_outputs_scan_0", SETTINGS, None))
        cases += [(name, change, expected, SETTINGS, frozen) for name, change, expected in ECO_FAULTS]
        for name, change, expected, settings, reference in cases:
            sections = layout()
            change(sections)
            code, output = run(directory, name.replace(" ", "_").replace(":", ""), sections, settings, reference)
            if code == 1 and expected in output:
                print(f"{name}: fails as it should")
            else:
                problems.append(f"{name}: exit {code}, expected a failure with '{expected}'\n{output}")
        code, output = run(directory, "eco_frozen_missing", layout(), frozen=os.path.join(directory, "missing.def"))
        if code == 2 and "floorplan check cannot run" in output:
            print("eco: frozen layout missing: cannot run, exit 2 as it should")
        else:
            problems.append(f"eco: frozen layout missing: exit {code}, expected 2\n{output}")
    total = len(clean) + len(cases) + 1
    for problem in problems:
        print(f"FAIL {problem}")
    print("FAIL" if problems else "PASS", f"{total - len(problems)} of {total} cases")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
