include = "signoff/view_engine.limits.toml"
design = "designs/view_engine_lp.json"
name = "view_engine_lp"

# release 1.2: the partition implemented again on the updated copy of the kit (make kit) for
# less power, on release 1.1's floorplan
[vars]
kit = "build/kit/asap7_update"

[platform]
lef = ["$kit/lef/asap7_tech_1x_201209.lef", "$kit/lef/asap7sc7p5t_28_R_1x_220121a.lef",
  "$kit/lef/asap7sc7p5t_28_L_1x_220121a.lef", "$kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]
gds = ["$kit/gds/asap7sc7p5t_28_R_220121a.gds", "$kit/gds/asap7sc7p5t_28_L_220121a.gds",
  "$kit/gds/asap7sc7p5t_28_SL_220121a.gds"]

# the flow's own lists, which read the SEQ library in RVT alone and, where two files of
# one group and corner exist, the first by name
[[corner]]
name = "SS"
role = "slow"
lib = [
  "$kit/lib/NLDM/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
]
rcx = "$kit/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
lib = [
  "$kit/lib/NLDM/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_OA_LVT_TT_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_AO_SLVT_TT_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_OA_SLVT_TT_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_TT_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib",
]
rcx = "$kit/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
lib = [
  "$kit/lib/NLDM/asap7sc7p5t_AO_RVT_FF_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_OA_RVT_FF_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_AO_LVT_FF_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_OA_LVT_FF_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_AO_SLVT_FF_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_OA_SLVT_FF_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_FF_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib",
]
rcx = "$kit/rcx_patterns.rules"

[files]
synth = "build/lp/view_engine/1_synth.v"
def = "build/lp/view_engine/8_final.def"
gds = "build/lp/view_engine/8_final.gds"

# workload power at most 10% below release 1.1's 48.6 mW
[[goal]]
figure = "power_mw"
max = 43.7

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
model = ["tb/ram/fakeram7_256x32.sv", "tb/checks/sram_clock_check.sv"]

# memories of the top, which the top's testbench brings along
[[macro]]
name = "fakeram_256x64"
model = ["tb/ram/fakeram_256x64.sv", "tb/checks/sram_clock_check.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/ram/fakeram_256x128.sv", "tb/checks/sram_clock_check.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the four chains are stitched by location after global placement and again by clock branch after the tree, and scan_en selects them"

# the project's own checks on the 1.2 partition, each shown to fail on a planted fault
[[fault]]
name = "lp_scan_chain_cut"
build = "python3 tests/cases/scan_chain_faults.py --write cut_link build/lp/view_engine/8_final.v"
command = "make DESIGN=view_engine scan-shift SCAN_NETLIST=build/lp/view_engine/8_final.v SCAN_BUILD=build/lp/scan/view_engine"
says = "cut: the input of"
needs = ["build/lp/view_engine/8_final.v"]

[[fault]]
name = "lp_floorplan_crowded_final"
build = "python3 tests/cases/eco_floorplan_faults.py --write crowd build/lp/view_engine/8_final.def"
command = "make -o build/lp/view_engine/8_final.def DESIGN=view_engine LP=1 PLATFORM_DIR=build/kit/asap7_update BUILD=build/lp/view_engine floorplan-compare"
says = "on the finished layout, over 70%"
needs = ["build/lp/view_engine/8_final.def", "build/eco/view_engine/8_final.def", "build/kit/asap7_update/KIT_UPDATE", "build/kit/asap7_update/lef/*"]

[[fault]]
name = "lp_slvt_over_limit"
build = "tests/cases/slvt_over.sh build/lp/view_engine/8_final.def build/lp/view_engine/8_final.def.slvt && mv build/lp/view_engine/8_final.def.slvt build/lp/view_engine/8_final.def"
command = "make -o build/lp/view_engine/8_final.def DESIGN=view_engine slvt SLVT_DEF=build/lp/view_engine/8_final.def"
says = "slvt: FAIL"
needs = ["build/lp/view_engine/8_final.def"]

[[fault]]
name = "lp_banned_cell_at_save"
build = "sed -i '0,/INVx1_ASAP7_75t_R /s//INVxp33_ASAP7_75t_R /' build/lp/view_engine/1_synth.v"
command = "make -o build/lp/view_engine/1_synth.v -o build/view_engine/2_floorplan.def DESIGN=view_engine LP=1 PLATFORM_DIR=build/kit/asap7_update BUILD=build/lp/view_engine floorplan"
says = "cells that the kit update bans"
needs = ["build/lp/view_engine/1_synth.v", "build/lp/view_engine/floorplan_reference.def", "build/view_engine/2_floorplan.def", "build/kit/asap7_update/KIT_UPDATE", "build/kit/asap7_update/lef/*", "build/kit/asap7_update/lib/NLDM/*"]

[[fault]]
name = "lp_lef_pin_moved"
build = "sed -i 's/RECT  42.984 0 43.002 0.038/RECT  44.984 0 45.002 0.038/' build/lp/view_engine/views/view_engine.lef"
command = "make -o build/lp/view_engine/views/view_engine.lef DESIGN=view_engine LP=1 PLATFORM_DIR=build/kit/asap7_update BUILD=build/lp/view_engine lef-compare"
says = "pin clk_core differs in shapes"
needs = ["build/lp/view_engine/views/view_engine.lef", "build/eco/view_engine/views/view_engine.lef", "build/kit/asap7_update/KIT_UPDATE"]
