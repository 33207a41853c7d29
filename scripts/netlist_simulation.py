#!/usr/bin/env python3
"""Writes simulation copies of routed netlists and a file list that runs the top's testbench on
them in place of the RTL: the kit's cell models, the project's SRAM models, the design package
and the bench's own packages. Each netlist is copied as the scan shift simulation copies it."""
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import scan_shift  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
BENCH = ["model/bp_model_pkg.sv", "tb/palani_bp_scene_pkg.sv", "tb/palani_bp_source_pkg.sv",
         "tb/palani_bp_tb.sv"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True)
    parser.add_argument("--files", required=True, help="file list to write")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()
    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    try:
        models = scan_shift.model_files()
        names = set(scan_shift.read_port_directions(models))
        copies = []
        for index, netlist in enumerate(args.netlists):
            copy = build / f"netlist_{index}.v"
            flops = scan_shift.simulation_copy(netlist, copy, names)
            print(f"netlist simulation: {netlist}, {flops} flops")
            copies.append(copy.resolve())
    except (scan_shift.NetlistError, OSError) as error:
        print(f"netlist simulation: {error}", file=sys.stderr)
        return 1
    lines = ["-y " + str(ROOT / "tb" / "ram"), "+libext+.sv", str(ROOT / "rtl" / "bp_pkg.sv")]
    lines += [str(path) for path in models] + [str(path) for path in copies]
    lines += [str(ROOT / path) for path in BENCH]
    Path(args.files).write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
