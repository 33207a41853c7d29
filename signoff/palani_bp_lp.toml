include = "signoff/palani_bp.limits.toml"
design = "designs/palani_bp_lp.json"
name = "palani_bp_lp"

# release 1.2: the top implemented again on the updated kit for less power, from the RTL with
# release 1.1's change at the outputs, on 1.1's floorplan, with the 1.2 partitions
[vars]
kit = "build/kit/asap7_update"
engine = "build/lp/view_engine"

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
synth = "build/lp/palani_bp/1_synth.v"
def = "build/lp/palani_bp/8_final.def"
gds = "build/lp/palani_bp/8_final.gds"

# The top's own workload power is the whole top's less its four partitions'. The top's run adds
# the partition run's power_mw for each copy, so the goal takes four times that figure back out;
# make lp-power-formula checks it against the partition's run of the same build. The whole top
# is recorded.
[[goal]]
figure = "top_own_power_mw"
value = "power_mw - 4 * 29.690"
max = 38.8

[[goal]]
figure = "whole_top_power_mw"
value = "power_mw"

[[mode]]
name = "func"
sdc = ["constraints/palani_bp.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/palani_bp.lp.shift.sdc"]

[[macro]]
name = "view_engine"
lef = "$engine/views/view_engine.lef"
gds = "$engine/8_final.gds"
lib = { slow = "$engine/views/view_engine_ss.lib", typical = "$engine/views/view_engine_tt.lib", fast = "$engine/views/view_engine_ff.lib" }
report = "build/signoff/view_engine_lp/report.json"

[[macro]]
name = "fakeram_256x64"
model = ["tb/ram/fakeram_256x64.sv", "tb/checks/sram_clock_check.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/ram/fakeram_256x128.sv", "tb/checks/sram_clock_check.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/ram/fakeram7_256x32.sv", "tb/checks/sram_clock_check.sv"]

[[crossing]]
scheme = "synchroniser"
modes = ["func", "shift"]
from = ["rst_core_n", "rst_ring_n"]
reason = "asynchronous reset ports, each into the two-stage synchronizer of its own domain, in shift mode too, where scan_en is timed and not held"

[[crossing]]
scheme = "synchroniser"
from = ["u_sync.u_config_sender.request", "u_sync.u_config_receiver.acknowledge", "u_sync.u_status_sender.request", "u_sync.u_status_receiver.acknowledge"]
reason = "request and acknowledge toggles of the configuration and status handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_sync.u_config_sender.bundle", "u_sync.u_status_sender.bundle"]
reason = "bundles held from one request toggle to the next and captured behind the receiver's synchronized request"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the top's chains 0 to 4 are stitched after placement, and every scan_out bit is gated by scan_en where its chain joins the port"

[power]
# Each rail's bumps lie on a 50 um grid, VDD from (12.5, 12.5) um and VSS 25 um east of each. A bump
# feeds the M9 strap under its 16 um pad, taken every 2 um along the pad.
sources.VDD = [
  ["M9", 12.5, 4.5], ["M9", 12.5, 6.5], ["M9", 12.5, 8.5], ["M9", 12.5, 10.5], ["M9", 12.5, 12.5], ["M9", 12.5, 14.5], ["M9", 12.5, 16.5], ["M9", 12.5, 18.5], ["M9", 12.5, 20.5],
  ["M9", 12.5, 54.5], ["M9", 12.5, 56.5], ["M9", 12.5, 58.5], ["M9", 12.5, 60.5], ["M9", 12.5, 62.5], ["M9", 12.5, 64.5], ["M9", 12.5, 66.5], ["M9", 12.5, 68.5], ["M9", 12.5, 70.5],
  ["M9", 12.5, 104.5], ["M9", 12.5, 106.5], ["M9", 12.5, 108.5], ["M9", 12.5, 110.5], ["M9", 12.5, 112.5], ["M9", 12.5, 114.5], ["M9", 12.5, 116.5], ["M9", 12.5, 118.5], ["M9", 12.5, 120.5],
  ["M9", 12.5, 154.5], ["M9", 12.5, 156.5], ["M9", 12.5, 158.5], ["M9", 12.5, 160.5], ["M9", 12.5, 162.5], ["M9", 12.5, 164.5], ["M9", 12.5, 166.5], ["M9", 12.5, 168.5], ["M9", 12.5, 170.5],
  ["M9", 12.5, 204.5], ["M9", 12.5, 206.5], ["M9", 12.5, 208.5], ["M9", 12.5, 210.5], ["M9", 12.5, 212.5], ["M9", 12.5, 214.5], ["M9", 12.5, 216.5], ["M9", 12.5, 218.5], ["M9", 12.5, 220.5],
  ["M9", 12.5, 254.5], ["M9", 12.5, 256.5], ["M9", 12.5, 258.5], ["M9", 12.5, 260.5], ["M9", 12.5, 262.5], ["M9", 12.5, 264.5], ["M9", 12.5, 266.5], ["M9", 12.5, 268.5], ["M9", 12.5, 270.5],
  ["M9", 62.5, 4.5], ["M9", 62.5, 6.5], ["M9", 62.5, 8.5], ["M9", 62.5, 10.5], ["M9", 62.5, 12.5], ["M9", 62.5, 14.5], ["M9", 62.5, 16.5], ["M9", 62.5, 18.5], ["M9", 62.5, 20.5],
  ["M9", 62.5, 54.5], ["M9", 62.5, 56.5], ["M9", 62.5, 58.5], ["M9", 62.5, 60.5], ["M9", 62.5, 62.5], ["M9", 62.5, 64.5], ["M9", 62.5, 66.5], ["M9", 62.5, 68.5], ["M9", 62.5, 70.5],
  ["M9", 62.5, 104.5], ["M9", 62.5, 106.5], ["M9", 62.5, 108.5], ["M9", 62.5, 110.5], ["M9", 62.5, 112.5], ["M9", 62.5, 114.5], ["M9", 62.5, 116.5], ["M9", 62.5, 118.5], ["M9", 62.5, 120.5],
  ["M9", 62.5, 154.5], ["M9", 62.5, 156.5], ["M9", 62.5, 158.5], ["M9", 62.5, 160.5], ["M9", 62.5, 162.5], ["M9", 62.5, 164.5], ["M9", 62.5, 166.5], ["M9", 62.5, 168.5], ["M9", 62.5, 170.5],
  ["M9", 62.5, 204.5], ["M9", 62.5, 206.5], ["M9", 62.5, 208.5], ["M9", 62.5, 210.5], ["M9", 62.5, 212.5], ["M9", 62.5, 214.5], ["M9", 62.5, 216.5], ["M9", 62.5, 218.5], ["M9", 62.5, 220.5],
  ["M9", 62.5, 254.5], ["M9", 62.5, 256.5], ["M9", 62.5, 258.5], ["M9", 62.5, 260.5], ["M9", 62.5, 262.5], ["M9", 62.5, 264.5], ["M9", 62.5, 266.5], ["M9", 62.5, 268.5], ["M9", 62.5, 270.5],
  ["M9", 112.5, 4.5], ["M9", 112.5, 6.5], ["M9", 112.5, 8.5], ["M9", 112.5, 10.5], ["M9", 112.5, 12.5], ["M9", 112.5, 14.5], ["M9", 112.5, 16.5], ["M9", 112.5, 18.5], ["M9", 112.5, 20.5],
  ["M9", 112.5, 54.5], ["M9", 112.5, 56.5], ["M9", 112.5, 58.5], ["M9", 112.5, 60.5], ["M9", 112.5, 62.5], ["M9", 112.5, 64.5], ["M9", 112.5, 66.5], ["M9", 112.5, 68.5], ["M9", 112.5, 70.5],
  ["M9", 112.5, 104.5], ["M9", 112.5, 106.5], ["M9", 112.5, 108.5], ["M9", 112.5, 110.5], ["M9", 112.5, 112.5], ["M9", 112.5, 114.5], ["M9", 112.5, 116.5], ["M9", 112.5, 118.5], ["M9", 112.5, 120.5],
  ["M9", 112.5, 154.5], ["M9", 112.5, 156.5], ["M9", 112.5, 158.5], ["M9", 112.5, 160.5], ["M9", 112.5, 162.5], ["M9", 112.5, 164.5], ["M9", 112.5, 166.5], ["M9", 112.5, 168.5], ["M9", 112.5, 170.5],
  ["M9", 112.5, 204.5], ["M9", 112.5, 206.5], ["M9", 112.5, 208.5], ["M9", 112.5, 210.5], ["M9", 112.5, 212.5], ["M9", 112.5, 214.5], ["M9", 112.5, 216.5], ["M9", 112.5, 218.5], ["M9", 112.5, 220.5],
  ["M9", 112.5, 254.5], ["M9", 112.5, 256.5], ["M9", 112.5, 258.5], ["M9", 112.5, 260.5], ["M9", 112.5, 262.5], ["M9", 112.5, 264.5], ["M9", 112.5, 266.5], ["M9", 112.5, 268.5], ["M9", 112.5, 270.5],
  ["M9", 162.5, 4.5], ["M9", 162.5, 6.5], ["M9", 162.5, 8.5], ["M9", 162.5, 10.5], ["M9", 162.5, 12.5], ["M9", 162.5, 14.5], ["M9", 162.5, 16.5], ["M9", 162.5, 18.5], ["M9", 162.5, 20.5],
  ["M9", 162.5, 54.5], ["M9", 162.5, 56.5], ["M9", 162.5, 58.5], ["M9", 162.5, 60.5], ["M9", 162.5, 62.5], ["M9", 162.5, 64.5], ["M9", 162.5, 66.5], ["M9", 162.5, 68.5], ["M9", 162.5, 70.5],
  ["M9", 162.5, 104.5], ["M9", 162.5, 106.5], ["M9", 162.5, 108.5], ["M9", 162.5, 110.5], ["M9", 162.5, 112.5], ["M9", 162.5, 114.5], ["M9", 162.5, 116.5], ["M9", 162.5, 118.5], ["M9", 162.5, 120.5],
  ["M9", 162.5, 154.5], ["M9", 162.5, 156.5], ["M9", 162.5, 158.5], ["M9", 162.5, 160.5], ["M9", 162.5, 162.5], ["M9", 162.5, 164.5], ["M9", 162.5, 166.5], ["M9", 162.5, 168.5], ["M9", 162.5, 170.5],
  ["M9", 162.5, 204.5], ["M9", 162.5, 206.5], ["M9", 162.5, 208.5], ["M9", 162.5, 210.5], ["M9", 162.5, 212.5], ["M9", 162.5, 214.5], ["M9", 162.5, 216.5], ["M9", 162.5, 218.5], ["M9", 162.5, 220.5],
  ["M9", 162.5, 254.5], ["M9", 162.5, 256.5], ["M9", 162.5, 258.5], ["M9", 162.5, 260.5], ["M9", 162.5, 262.5], ["M9", 162.5, 264.5], ["M9", 162.5, 266.5], ["M9", 162.5, 268.5], ["M9", 162.5, 270.5],
  ["M9", 212.5, 4.5], ["M9", 212.5, 6.5], ["M9", 212.5, 8.5], ["M9", 212.5, 10.5], ["M9", 212.5, 12.5], ["M9", 212.5, 14.5], ["M9", 212.5, 16.5], ["M9", 212.5, 18.5], ["M9", 212.5, 20.5],
  ["M9", 212.5, 54.5], ["M9", 212.5, 56.5], ["M9", 212.5, 58.5], ["M9", 212.5, 60.5], ["M9", 212.5, 62.5], ["M9", 212.5, 64.5], ["M9", 212.5, 66.5], ["M9", 212.5, 68.5], ["M9", 212.5, 70.5],
  ["M9", 212.5, 104.5], ["M9", 212.5, 106.5], ["M9", 212.5, 108.5], ["M9", 212.5, 110.5], ["M9", 212.5, 112.5], ["M9", 212.5, 114.5], ["M9", 212.5, 116.5], ["M9", 212.5, 118.5], ["M9", 212.5, 120.5],
  ["M9", 212.5, 154.5], ["M9", 212.5, 156.5], ["M9", 212.5, 158.5], ["M9", 212.5, 160.5], ["M9", 212.5, 162.5], ["M9", 212.5, 164.5], ["M9", 212.5, 166.5], ["M9", 212.5, 168.5], ["M9", 212.5, 170.5],
  ["M9", 212.5, 204.5], ["M9", 212.5, 206.5], ["M9", 212.5, 208.5], ["M9", 212.5, 210.5], ["M9", 212.5, 212.5], ["M9", 212.5, 214.5], ["M9", 212.5, 216.5], ["M9", 212.5, 218.5], ["M9", 212.5, 220.5],
  ["M9", 212.5, 254.5], ["M9", 212.5, 256.5], ["M9", 212.5, 258.5], ["M9", 212.5, 260.5], ["M9", 212.5, 262.5], ["M9", 212.5, 264.5], ["M9", 212.5, 266.5], ["M9", 212.5, 268.5], ["M9", 212.5, 270.5],
  ["M9", 262.5, 4.5], ["M9", 262.5, 6.5], ["M9", 262.5, 8.5], ["M9", 262.5, 10.5], ["M9", 262.5, 12.5], ["M9", 262.5, 14.5], ["M9", 262.5, 16.5], ["M9", 262.5, 18.5], ["M9", 262.5, 20.5],
  ["M9", 262.5, 54.5], ["M9", 262.5, 56.5], ["M9", 262.5, 58.5], ["M9", 262.5, 60.5], ["M9", 262.5, 62.5], ["M9", 262.5, 64.5], ["M9", 262.5, 66.5], ["M9", 262.5, 68.5], ["M9", 262.5, 70.5],
  ["M9", 262.5, 104.5], ["M9", 262.5, 106.5], ["M9", 262.5, 108.5], ["M9", 262.5, 110.5], ["M9", 262.5, 112.5], ["M9", 262.5, 114.5], ["M9", 262.5, 116.5], ["M9", 262.5, 118.5], ["M9", 262.5, 120.5],
  ["M9", 262.5, 154.5], ["M9", 262.5, 156.5], ["M9", 262.5, 158.5], ["M9", 262.5, 160.5], ["M9", 262.5, 162.5], ["M9", 262.5, 164.5], ["M9", 262.5, 166.5], ["M9", 262.5, 168.5], ["M9", 262.5, 170.5],
  ["M9", 262.5, 204.5], ["M9", 262.5, 206.5], ["M9", 262.5, 208.5], ["M9", 262.5, 210.5], ["M9", 262.5, 212.5], ["M9", 262.5, 214.5], ["M9", 262.5, 216.5], ["M9", 262.5, 218.5], ["M9", 262.5, 220.5],
  ["M9", 262.5, 254.5], ["M9", 262.5, 256.5], ["M9", 262.5, 258.5], ["M9", 262.5, 260.5], ["M9", 262.5, 262.5], ["M9", 262.5, 264.5], ["M9", 262.5, 266.5], ["M9", 262.5, 268.5], ["M9", 262.5, 270.5],
  ["M9", 312.5, 4.5], ["M9", 312.5, 6.5], ["M9", 312.5, 8.5], ["M9", 312.5, 10.5], ["M9", 312.5, 12.5], ["M9", 312.5, 14.5], ["M9", 312.5, 16.5], ["M9", 312.5, 18.5], ["M9", 312.5, 20.5],
  ["M9", 312.5, 54.5], ["M9", 312.5, 56.5], ["M9", 312.5, 58.5], ["M9", 312.5, 60.5], ["M9", 312.5, 62.5], ["M9", 312.5, 64.5], ["M9", 312.5, 66.5], ["M9", 312.5, 68.5], ["M9", 312.5, 70.5],
  ["M9", 312.5, 104.5], ["M9", 312.5, 106.5], ["M9", 312.5, 108.5], ["M9", 312.5, 110.5], ["M9", 312.5, 112.5], ["M9", 312.5, 114.5], ["M9", 312.5, 116.5], ["M9", 312.5, 118.5], ["M9", 312.5, 120.5],
  ["M9", 312.5, 154.5], ["M9", 312.5, 156.5], ["M9", 312.5, 158.5], ["M9", 312.5, 160.5], ["M9", 312.5, 162.5], ["M9", 312.5, 164.5], ["M9", 312.5, 166.5], ["M9", 312.5, 168.5], ["M9", 312.5, 170.5],
  ["M9", 312.5, 204.5], ["M9", 312.5, 206.5], ["M9", 312.5, 208.5], ["M9", 312.5, 210.5], ["M9", 312.5, 212.5], ["M9", 312.5, 214.5], ["M9", 312.5, 216.5], ["M9", 312.5, 218.5], ["M9", 312.5, 220.5],
  ["M9", 312.5, 254.5], ["M9", 312.5, 256.5], ["M9", 312.5, 258.5], ["M9", 312.5, 260.5], ["M9", 312.5, 262.5], ["M9", 312.5, 264.5], ["M9", 312.5, 266.5], ["M9", 312.5, 268.5], ["M9", 312.5, 270.5]
]
sources.VSS = [
  ["M9", 37.5, 4.5], ["M9", 37.5, 6.5], ["M9", 37.5, 8.5], ["M9", 37.5, 10.5], ["M9", 37.5, 12.5], ["M9", 37.5, 14.5], ["M9", 37.5, 16.5], ["M9", 37.5, 18.5], ["M9", 37.5, 20.5],
  ["M9", 37.5, 54.5], ["M9", 37.5, 56.5], ["M9", 37.5, 58.5], ["M9", 37.5, 60.5], ["M9", 37.5, 62.5], ["M9", 37.5, 64.5], ["M9", 37.5, 66.5], ["M9", 37.5, 68.5], ["M9", 37.5, 70.5],
  ["M9", 37.5, 104.5], ["M9", 37.5, 106.5], ["M9", 37.5, 108.5], ["M9", 37.5, 110.5], ["M9", 37.5, 112.5], ["M9", 37.5, 114.5], ["M9", 37.5, 116.5], ["M9", 37.5, 118.5], ["M9", 37.5, 120.5],
  ["M9", 37.5, 154.5], ["M9", 37.5, 156.5], ["M9", 37.5, 158.5], ["M9", 37.5, 160.5], ["M9", 37.5, 162.5], ["M9", 37.5, 164.5], ["M9", 37.5, 166.5], ["M9", 37.5, 168.5], ["M9", 37.5, 170.5],
  ["M9", 37.5, 204.5], ["M9", 37.5, 206.5], ["M9", 37.5, 208.5], ["M9", 37.5, 210.5], ["M9", 37.5, 212.5], ["M9", 37.5, 214.5], ["M9", 37.5, 216.5], ["M9", 37.5, 218.5], ["M9", 37.5, 220.5],
  ["M9", 37.5, 254.5], ["M9", 37.5, 256.5], ["M9", 37.5, 258.5], ["M9", 37.5, 260.5], ["M9", 37.5, 262.5], ["M9", 37.5, 264.5], ["M9", 37.5, 266.5], ["M9", 37.5, 268.5], ["M9", 37.5, 270.5],
  ["M9", 87.5, 4.5], ["M9", 87.5, 6.5], ["M9", 87.5, 8.5], ["M9", 87.5, 10.5], ["M9", 87.5, 12.5], ["M9", 87.5, 14.5], ["M9", 87.5, 16.5], ["M9", 87.5, 18.5], ["M9", 87.5, 20.5],
  ["M9", 87.5, 54.5], ["M9", 87.5, 56.5], ["M9", 87.5, 58.5], ["M9", 87.5, 60.5], ["M9", 87.5, 62.5], ["M9", 87.5, 64.5], ["M9", 87.5, 66.5], ["M9", 87.5, 68.5], ["M9", 87.5, 70.5],
  ["M9", 87.5, 104.5], ["M9", 87.5, 106.5], ["M9", 87.5, 108.5], ["M9", 87.5, 110.5], ["M9", 87.5, 112.5], ["M9", 87.5, 114.5], ["M9", 87.5, 116.5], ["M9", 87.5, 118.5], ["M9", 87.5, 120.5],
  ["M9", 87.5, 154.5], ["M9", 87.5, 156.5], ["M9", 87.5, 158.5], ["M9", 87.5, 160.5], ["M9", 87.5, 162.5], ["M9", 87.5, 164.5], ["M9", 87.5, 166.5], ["M9", 87.5, 168.5], ["M9", 87.5, 170.5],
  ["M9", 87.5, 204.5], ["M9", 87.5, 206.5], ["M9", 87.5, 208.5], ["M9", 87.5, 210.5], ["M9", 87.5, 212.5], ["M9", 87.5, 214.5], ["M9", 87.5, 216.5], ["M9", 87.5, 218.5], ["M9", 87.5, 220.5],
  ["M9", 87.5, 254.5], ["M9", 87.5, 256.5], ["M9", 87.5, 258.5], ["M9", 87.5, 260.5], ["M9", 87.5, 262.5], ["M9", 87.5, 264.5], ["M9", 87.5, 266.5], ["M9", 87.5, 268.5], ["M9", 87.5, 270.5],
  ["M9", 137.5, 4.5], ["M9", 137.5, 6.5], ["M9", 137.5, 8.5], ["M9", 137.5, 10.5], ["M9", 137.5, 12.5], ["M9", 137.5, 14.5], ["M9", 137.5, 16.5], ["M9", 137.5, 18.5], ["M9", 137.5, 20.5],
  ["M9", 137.5, 54.5], ["M9", 137.5, 56.5], ["M9", 137.5, 58.5], ["M9", 137.5, 60.5], ["M9", 137.5, 62.5], ["M9", 137.5, 64.5], ["M9", 137.5, 66.5], ["M9", 137.5, 68.5], ["M9", 137.5, 70.5],
  ["M9", 137.5, 104.5], ["M9", 137.5, 106.5], ["M9", 137.5, 108.5], ["M9", 137.5, 110.5], ["M9", 137.5, 112.5], ["M9", 137.5, 114.5], ["M9", 137.5, 116.5], ["M9", 137.5, 118.5], ["M9", 137.5, 120.5],
  ["M9", 137.5, 154.5], ["M9", 137.5, 156.5], ["M9", 137.5, 158.5], ["M9", 137.5, 160.5], ["M9", 137.5, 162.5], ["M9", 137.5, 164.5], ["M9", 137.5, 166.5], ["M9", 137.5, 168.5], ["M9", 137.5, 170.5],
  ["M9", 137.5, 204.5], ["M9", 137.5, 206.5], ["M9", 137.5, 208.5], ["M9", 137.5, 210.5], ["M9", 137.5, 212.5], ["M9", 137.5, 214.5], ["M9", 137.5, 216.5], ["M9", 137.5, 218.5], ["M9", 137.5, 220.5],
  ["M9", 137.5, 254.5], ["M9", 137.5, 256.5], ["M9", 137.5, 258.5], ["M9", 137.5, 260.5], ["M9", 137.5, 262.5], ["M9", 137.5, 264.5], ["M9", 137.5, 266.5], ["M9", 137.5, 268.5], ["M9", 137.5, 270.5],
  ["M9", 187.5, 4.5], ["M9", 187.5, 6.5], ["M9", 187.5, 8.5], ["M9", 187.5, 10.5], ["M9", 187.5, 12.5], ["M9", 187.5, 14.5], ["M9", 187.5, 16.5], ["M9", 187.5, 18.5], ["M9", 187.5, 20.5],
  ["M9", 187.5, 54.5], ["M9", 187.5, 56.5], ["M9", 187.5, 58.5], ["M9", 187.5, 60.5], ["M9", 187.5, 62.5], ["M9", 187.5, 64.5], ["M9", 187.5, 66.5], ["M9", 187.5, 68.5], ["M9", 187.5, 70.5],
  ["M9", 187.5, 104.5], ["M9", 187.5, 106.5], ["M9", 187.5, 108.5], ["M9", 187.5, 110.5], ["M9", 187.5, 112.5], ["M9", 187.5, 114.5], ["M9", 187.5, 116.5], ["M9", 187.5, 118.5], ["M9", 187.5, 120.5],
  ["M9", 187.5, 154.5], ["M9", 187.5, 156.5], ["M9", 187.5, 158.5], ["M9", 187.5, 160.5], ["M9", 187.5, 162.5], ["M9", 187.5, 164.5], ["M9", 187.5, 166.5], ["M9", 187.5, 168.5], ["M9", 187.5, 170.5],
  ["M9", 187.5, 204.5], ["M9", 187.5, 206.5], ["M9", 187.5, 208.5], ["M9", 187.5, 210.5], ["M9", 187.5, 212.5], ["M9", 187.5, 214.5], ["M9", 187.5, 216.5], ["M9", 187.5, 218.5], ["M9", 187.5, 220.5],
  ["M9", 187.5, 254.5], ["M9", 187.5, 256.5], ["M9", 187.5, 258.5], ["M9", 187.5, 260.5], ["M9", 187.5, 262.5], ["M9", 187.5, 264.5], ["M9", 187.5, 266.5], ["M9", 187.5, 268.5], ["M9", 187.5, 270.5],
  ["M9", 237.5, 4.5], ["M9", 237.5, 6.5], ["M9", 237.5, 8.5], ["M9", 237.5, 10.5], ["M9", 237.5, 12.5], ["M9", 237.5, 14.5], ["M9", 237.5, 16.5], ["M9", 237.5, 18.5], ["M9", 237.5, 20.5],
  ["M9", 237.5, 54.5], ["M9", 237.5, 56.5], ["M9", 237.5, 58.5], ["M9", 237.5, 60.5], ["M9", 237.5, 62.5], ["M9", 237.5, 64.5], ["M9", 237.5, 66.5], ["M9", 237.5, 68.5], ["M9", 237.5, 70.5],
  ["M9", 237.5, 104.5], ["M9", 237.5, 106.5], ["M9", 237.5, 108.5], ["M9", 237.5, 110.5], ["M9", 237.5, 112.5], ["M9", 237.5, 114.5], ["M9", 237.5, 116.5], ["M9", 237.5, 118.5], ["M9", 237.5, 120.5],
  ["M9", 237.5, 154.5], ["M9", 237.5, 156.5], ["M9", 237.5, 158.5], ["M9", 237.5, 160.5], ["M9", 237.5, 162.5], ["M9", 237.5, 164.5], ["M9", 237.5, 166.5], ["M9", 237.5, 168.5], ["M9", 237.5, 170.5],
  ["M9", 237.5, 204.5], ["M9", 237.5, 206.5], ["M9", 237.5, 208.5], ["M9", 237.5, 210.5], ["M9", 237.5, 212.5], ["M9", 237.5, 214.5], ["M9", 237.5, 216.5], ["M9", 237.5, 218.5], ["M9", 237.5, 220.5],
  ["M9", 237.5, 254.5], ["M9", 237.5, 256.5], ["M9", 237.5, 258.5], ["M9", 237.5, 260.5], ["M9", 237.5, 262.5], ["M9", 237.5, 264.5], ["M9", 237.5, 266.5], ["M9", 237.5, 268.5], ["M9", 237.5, 270.5],
  ["M9", 287.5, 4.5], ["M9", 287.5, 6.5], ["M9", 287.5, 8.5], ["M9", 287.5, 10.5], ["M9", 287.5, 12.5], ["M9", 287.5, 14.5], ["M9", 287.5, 16.5], ["M9", 287.5, 18.5], ["M9", 287.5, 20.5],
  ["M9", 287.5, 54.5], ["M9", 287.5, 56.5], ["M9", 287.5, 58.5], ["M9", 287.5, 60.5], ["M9", 287.5, 62.5], ["M9", 287.5, 64.5], ["M9", 287.5, 66.5], ["M9", 287.5, 68.5], ["M9", 287.5, 70.5],
  ["M9", 287.5, 104.5], ["M9", 287.5, 106.5], ["M9", 287.5, 108.5], ["M9", 287.5, 110.5], ["M9", 287.5, 112.5], ["M9", 287.5, 114.5], ["M9", 287.5, 116.5], ["M9", 287.5, 118.5], ["M9", 287.5, 120.5],
  ["M9", 287.5, 154.5], ["M9", 287.5, 156.5], ["M9", 287.5, 158.5], ["M9", 287.5, 160.5], ["M9", 287.5, 162.5], ["M9", 287.5, 164.5], ["M9", 287.5, 166.5], ["M9", 287.5, 168.5], ["M9", 287.5, 170.5],
  ["M9", 287.5, 204.5], ["M9", 287.5, 206.5], ["M9", 287.5, 208.5], ["M9", 287.5, 210.5], ["M9", 287.5, 212.5], ["M9", 287.5, 214.5], ["M9", 287.5, 216.5], ["M9", 287.5, 218.5], ["M9", 287.5, 220.5],
  ["M9", 287.5, 254.5], ["M9", 287.5, 256.5], ["M9", 287.5, 258.5], ["M9", 287.5, 260.5], ["M9", 287.5, 262.5], ["M9", 287.5, 264.5], ["M9", 287.5, 266.5], ["M9", 287.5, 268.5], ["M9", 287.5, 270.5],
  ["M9", 337.5, 4.5], ["M9", 337.5, 6.5], ["M9", 337.5, 8.5], ["M9", 337.5, 10.5], ["M9", 337.5, 12.5], ["M9", 337.5, 14.5], ["M9", 337.5, 16.5], ["M9", 337.5, 18.5], ["M9", 337.5, 20.5],
  ["M9", 337.5, 54.5], ["M9", 337.5, 56.5], ["M9", 337.5, 58.5], ["M9", 337.5, 60.5], ["M9", 337.5, 62.5], ["M9", 337.5, 64.5], ["M9", 337.5, 66.5], ["M9", 337.5, 68.5], ["M9", 337.5, 70.5],
  ["M9", 337.5, 104.5], ["M9", 337.5, 106.5], ["M9", 337.5, 108.5], ["M9", 337.5, 110.5], ["M9", 337.5, 112.5], ["M9", 337.5, 114.5], ["M9", 337.5, 116.5], ["M9", 337.5, 118.5], ["M9", 337.5, 120.5],
  ["M9", 337.5, 154.5], ["M9", 337.5, 156.5], ["M9", 337.5, 158.5], ["M9", 337.5, 160.5], ["M9", 337.5, 162.5], ["M9", 337.5, 164.5], ["M9", 337.5, 166.5], ["M9", 337.5, 168.5], ["M9", 337.5, 170.5],
  ["M9", 337.5, 204.5], ["M9", 337.5, 206.5], ["M9", 337.5, 208.5], ["M9", 337.5, 210.5], ["M9", 337.5, 212.5], ["M9", 337.5, 214.5], ["M9", 337.5, 216.5], ["M9", 337.5, 218.5], ["M9", 337.5, 220.5],
  ["M9", 337.5, 254.5], ["M9", 337.5, 256.5], ["M9", 337.5, 258.5], ["M9", 337.5, 260.5], ["M9", 337.5, 262.5], ["M9", 337.5, 264.5], ["M9", 337.5, 266.5], ["M9", 337.5, 268.5], ["M9", 337.5, 270.5]
]

# the project's own checks on the 1.2 top, each shown to fail on a planted fault
[[fault]]
name = "lp_top_pin_moved"
build = "python3 tests/cases/eco_floorplan_faults.py --write move_pin build/lp/palani_bp/8_final.def"
command = "make -o build/lp/palani_bp/8_final.def DESIGN=palani_bp LP=1 PLATFORM_DIR=build/kit/asap7_update BUILD=build/lp/palani_bp ENGINE_VIEWS=build/lp/view_engine/views floorplan-compare"
says = "the frozen layout has it at"
needs = ["build/lp/palani_bp/8_final.def", "build/eco_outputs/palani_bp/8_final.def", "build/kit/asap7_update/KIT_UPDATE", "build/kit/asap7_update/lef/*", "build/lp/view_engine/views/*", "build/eco/view_engine/views/*"]

# the SRAM clock gates, planted in the patched wrappers and run on the workload: a gate held open,
# a macro clocked by clk as in release 1.1, a gate held shut, and a gate enabled by the enable
# register's next state (which needs the parents to pass that state in)
[[fault]]
name = "lp_sram_gate_open"
build = "python3 tests/cases/sram_clock_faults.py --write open"
command = "python3 tests/cases/sram_clock_faults.py clean"
says = "assertion failed in"
needs = ["build/lp_rtl/src/rtl/*", "build/lp_rtl/src/tb/*", "build/kit/asap7_update/verilog/stdcell/*"]

[[fault]]
name = "lp_sram_gate_ungated"
build = "python3 tests/cases/sram_clock_faults.py --write ungated"
command = "python3 tests/cases/sram_clock_faults.py clean"
says = "got a clock edge with chip enable low"
needs = ["build/lp_rtl/src/rtl/*", "build/lp_rtl/src/tb/*", "build/kit/asap7_update/verilog/stdcell/*"]

[[fault]]
name = "lp_sram_gate_stopped"
build = "python3 tests/cases/sram_clock_faults.py --write stopped"
command = "python3 tests/cases/sram_clock_faults.py clean"
says = "saw chip enable fall without a clock edge"
needs = ["build/lp_rtl/src/rtl/*", "build/lp_rtl/src/tb/*", "build/kit/asap7_update/verilog/stdcell/*"]

[[fault]]
name = "lp_sram_gate_early"
build = "python3 tests/cases/sram_clock_faults.py --write early"
command = "python3 tests/cases/sram_clock_faults.py clean"
says = "got a clock edge with chip enable low"
needs = ["build/lp_rtl/src/rtl/*", "build/lp_rtl/src/tb/*", "build/kit/asap7_update/verilog/stdcell/*"]

[[fault]]
name = "lp_power_formula_stale"
build = "sed -i 's/power_mw - 4 \\* 29.690/power_mw - 4 * 29.691/' signoff/palani_bp_lp.toml"
command = "make lp-power-formula"
says = "but the partition run"
needs = ["build/signoff/view_engine_lp/report.json"]
