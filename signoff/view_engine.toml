include = "signoff/view_engine.limits.toml"
design = "designs/view_engine.json"

[files]
synth = "build/view_engine/1_synth.v"
def = "build/view_engine/8_final.def"
gds = "build/view_engine/8_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/view_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/view_engine.shift.sdc"]

# The partition's pins face registers of the top, which keeps half of the period outside.
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[macro]]
name = "fakeram7_256x32"
model = ["tb/ram/fakeram7_256x32.sv"]

# memories of the top, which the top's testbench brings along
[[macro]]
name = "fakeram_256x64"
model = ["tb/ram/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/ram/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the four chains are stitched by location after global placement, and scan_en selects them"

# the project's own checks, each shown to fail on a planted fault
[[fault]]
name = "scan_chain_cut"
build = "python3 tests/cases/scan_chain_faults.py --write cut_link build/view_engine/8_final.v"
command = "make DESIGN=view_engine scan-shift"
says = "cut: the input of"
needs = ["build/view_engine/8_final.v"]

[[fault]]
name = "floorplan_rotated_sram"
build = "tests/cases/rotated_macro.sh build/view_engine/5_place.def build/view_engine/5_place.def.rotated && mv build/view_engine/5_place.def.rotated build/view_engine/5_place.def"
command = "make -o build/view_engine/5_place.def DESIGN=view_engine check"
says = "only R0 and MY are allowed"
needs = ["build/view_engine/5_place.def"]

[[fault]]
name = "floorplan_crowded_core"
build = "tests/cases/crowded_core.sh build/view_engine/5_place.def build/view_engine/5_place.def.crowded && mv build/view_engine/5_place.def.crowded build/view_engine/5_place.def"
command = "make -o build/view_engine/5_place.def DESIGN=view_engine check"
says = "the target is 52.0% within"
needs = ["build/view_engine/5_place.def"]

[[fault]]
name = "slvt_over_limit"
build = "tests/cases/slvt_over.sh build/view_engine/8_final.def build/view_engine/8_final.def.slvt && mv build/view_engine/8_final.def.slvt build/view_engine/8_final.def"
command = "make -o build/view_engine/8_final.def DESIGN=view_engine slvt"
says = "slvt: FAIL"
needs = ["build/view_engine/8_final.def"]
