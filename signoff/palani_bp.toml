include = "signoff/palani_bp.limits.toml"
design = "designs/palani_bp.json"

[vars]
engine_views = "build/view_engine/views"    # the partition's abstract and timing views

[files]
synth = "build/palani_bp/1_synth.v"
def = "build/palani_bp/8_final.def"
gds = "build/palani_bp/8_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/palani_bp.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/palani_bp.shift.sdc"]

[[macro]]
name = "view_engine"
lef = "$engine_views/view_engine.lef"
gds = "build/view_engine/8_final.gds"
lib = { slow = "$engine_views/view_engine_ss.lib", typical = "$engine_views/view_engine_tt.lib", fast = "$engine_views/view_engine_ff.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/ram/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/ram/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/ram/fakeram7_256x32.sv"]

[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["rst_core_n", "rst_ring_n"]
reason = "asynchronous reset ports, each into the two-stage synchronizer of its own domain"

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
reason = "the top's chains 0 to 4 are stitched after placement, and scan_en selects them"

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

# the project's own checks, each shown to fail on a planted fault
[[fault]]
name = "four_state_lost_reset"
patch = "tests/cases/four_state_lost_reset.patch"
command = "make DESIGN=palani_bp four-state"
says = "four-state: FAIL"

[[fault]]
name = "scan_chain_mixes_clocks"
build = "python3 tests/cases/scan_chain_faults.py --write swap_domains build/palani_bp/8_final.v"
command = "make DESIGN=palani_bp scan-shift"
says = "chain mixes clocks"
needs = ["build/palani_bp/8_final.v", "build/view_engine/8_final.v"]

[[fault]]
name = "flat_timing_heavy_wires"
build = "sed -i 's/^[*]C_UNIT 1 PF/*C_UNIT 1 NF/' build/view_engine/reports/8_final.func.spef"
command = "make -o build/palani_bp/8_final.v -o build/palani_bp/views/palani_bp_ss.lib -o build/view_engine/8_final.v -o build/view_engine/reports/8_final.func.spef DESIGN=palani_bp flat-timing"
says = "flat timing misses setup"
needs = ["build/palani_bp/8_final.v", "build/palani_bp/views/palani_bp_ss.lib", "build/palani_bp/views/palani_bp.spef", "build/view_engine/8_final.v", "build/view_engine/reports/8_final.func.spef"]

[[fault]]
name = "slvt_over_limit"
build = "tests/cases/slvt_over.sh build/palani_bp/8_final.def build/palani_bp/8_final.def.slvt && mv build/palani_bp/8_final.def.slvt build/palani_bp/8_final.def"
command = "make -o build/palani_bp/8_final.def DESIGN=palani_bp slvt"
says = "slvt: FAIL"
needs = ["build/palani_bp/8_final.def"]
