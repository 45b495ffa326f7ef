include = "signoff/rsse_top.limits.toml"
design = "design.json"

[vars]
tile_views = "build/rsse_tile/views"

[files]
synth = "build/rsse_top/1_synth.v"
odb = "build/rsse_top/6_final.odb"
gds = "build/rsse_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rsse_top.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/rsse_top.sdc"]
vars = { SDC_MODE = "shift" }

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "rsse_tile"
lef = "$tile_views/rsse_tile.lef"
gds = "build/rsse_tile/6_final.gds"
lib = { slow = "$tile_views/rsse_tile_ss.lib", typical = "$tile_views/rsse_tile_tt.lib", fast = "$tile_views/rsse_tile_ff.lib" }

[[timing.port]]
name = "scan_*"
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.43]
output_ns = [0.0, 0.48]

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous pin, released through a reset synchronizer in each clock domain; its assertion reaches only logic that it clears, and the ring node's service logic through one more ring_clk register"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "asynchronous pin, released through the ring node's reset synchronizer"

[[crossing]]
scheme = "static"
from = ["scan_mode"]
modes = ["shift"]
reason = "test control, set to 1 before the clocks start and held through scan shift"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_ring_node.request_write*", "u_control.u_ring_node.request_address*", "u_control.u_ring_node.request_data*"]
reason = "held from before the request rises until the acknowledge is seen, and read in the core only once the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_handshake_core.reply_status*", "u_control.u_handshake_core.reply_data*"]
reason = "held from before the acknowledge rises until the next request, and read on the ring side only once the synchronized acknowledge is high"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_ring_node.request*"]
reason = "four-phase ring request, taken into the core domain by a two-flop synchronizer; the held fields above take their own entry first"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_handshake_core.acknowledge*"]
reason = "four-phase core acknowledge, taken into the ring domain by a two-flop synchronizer"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched by the flow after placement; the RTL ties the chain outputs low"

[power]
# bumps on the M9 straps, as flow/top/pdn.tcl prints them for this floorplan
sources.VDD = [
  ["M9", 2.000, 30.753], ["M9", 23.600, 30.753], ["M9", 45.200, 30.753], ["M9", 66.800, 30.753],
  ["M9", 88.400, 30.753], ["M9", 110.000, 30.753], ["M9", 131.600, 30.753], ["M9", 153.200, 30.753],
  ["M9", 174.800, 30.753], ["M9", 196.400, 30.753], ["M9", 218.000, 30.753], ["M9", 239.600, 30.753],
  ["M9", 261.200, 30.753], ["M9", 282.800, 30.753], ["M9", 304.400, 30.753], ["M9", 326.000, 30.753],
  ["M9", 2.000, 69.986], ["M9", 12.800, 69.986], ["M9", 23.600, 69.986], ["M9", 34.400, 69.986],
  ["M9", 45.200, 69.986], ["M9", 56.000, 69.986], ["M9", 66.800, 69.986], ["M9", 77.600, 69.986],
  ["M9", 88.400, 69.986], ["M9", 99.200, 69.986], ["M9", 110.000, 69.986], ["M9", 120.800, 69.986],
  ["M9", 131.600, 69.986], ["M9", 142.400, 69.986], ["M9", 153.200, 69.986], ["M9", 164.000, 69.986],
  ["M9", 174.800, 69.986], ["M9", 185.600, 69.986], ["M9", 196.400, 69.986], ["M9", 207.200, 69.986],
  ["M9", 218.000, 69.986], ["M9", 228.800, 69.986], ["M9", 239.600, 69.986], ["M9", 250.400, 69.986],
  ["M9", 261.200, 69.986], ["M9", 272.000, 69.986], ["M9", 282.800, 69.986], ["M9", 293.600, 69.986],
  ["M9", 304.400, 69.986], ["M9", 315.200, 69.986], ["M9", 326.000, 69.986], ["M9", 336.800, 69.986],
  ["M9", 2.000, 86.940], ["M9", 12.800, 86.940], ["M9", 23.600, 86.940], ["M9", 34.400, 86.940],
  ["M9", 45.200, 86.940], ["M9", 56.000, 86.940], ["M9", 66.800, 86.940], ["M9", 77.600, 86.940],
  ["M9", 88.400, 86.940], ["M9", 99.200, 86.940], ["M9", 110.000, 86.940], ["M9", 120.800, 86.940],
  ["M9", 131.600, 86.940], ["M9", 142.400, 86.940], ["M9", 153.200, 86.940], ["M9", 164.000, 86.940],
  ["M9", 174.800, 86.940], ["M9", 185.600, 86.940], ["M9", 196.400, 86.940], ["M9", 207.200, 86.940],
  ["M9", 218.000, 86.940], ["M9", 228.800, 86.940], ["M9", 239.600, 86.940], ["M9", 250.400, 86.940],
  ["M9", 261.200, 86.940], ["M9", 272.000, 86.940], ["M9", 282.800, 86.940], ["M9", 293.600, 86.940],
  ["M9", 304.400, 86.940], ["M9", 315.200, 86.940], ["M9", 326.000, 86.940], ["M9", 336.800, 86.940],
  ["M9", 2.000, 103.894], ["M9", 12.800, 103.894], ["M9", 23.600, 103.894], ["M9", 34.400, 103.894],
  ["M9", 45.200, 103.894], ["M9", 56.000, 103.894], ["M9", 66.800, 103.894], ["M9", 77.600, 103.894],
  ["M9", 88.400, 103.894], ["M9", 99.200, 103.894], ["M9", 110.000, 103.894], ["M9", 120.800, 103.894],
  ["M9", 131.600, 103.894], ["M9", 142.400, 103.894], ["M9", 153.200, 103.894], ["M9", 164.000, 103.894],
  ["M9", 174.800, 103.894], ["M9", 185.600, 103.894], ["M9", 196.400, 103.894], ["M9", 207.200, 103.894],
  ["M9", 218.000, 103.894], ["M9", 228.800, 103.894], ["M9", 239.600, 103.894], ["M9", 250.400, 103.894],
  ["M9", 261.200, 103.894], ["M9", 272.000, 103.894], ["M9", 282.800, 103.894], ["M9", 293.600, 103.894],
  ["M9", 304.400, 103.894], ["M9", 315.200, 103.894], ["M9", 326.000, 103.894], ["M9", 336.800, 103.894],
  ["M9", 2.000, 143.127], ["M9", 23.600, 143.127], ["M9", 45.200, 143.127], ["M9", 66.800, 143.127],
  ["M9", 88.400, 143.127], ["M9", 110.000, 143.127], ["M9", 131.600, 143.127], ["M9", 153.200, 143.127],
  ["M9", 174.800, 143.127], ["M9", 196.400, 143.127], ["M9", 218.000, 143.127], ["M9", 239.600, 143.127],
  ["M9", 261.200, 143.127], ["M9", 282.800, 143.127], ["M9", 304.400, 143.127], ["M9", 326.000, 143.127],
]
sources.VSS = [
  ["M9", 4.600, 30.753], ["M9", 26.200, 30.753], ["M9", 47.800, 30.753], ["M9", 69.400, 30.753],
  ["M9", 91.000, 30.753], ["M9", 112.600, 30.753], ["M9", 134.200, 30.753], ["M9", 155.800, 30.753],
  ["M9", 177.400, 30.753], ["M9", 199.000, 30.753], ["M9", 220.600, 30.753], ["M9", 242.200, 30.753],
  ["M9", 263.800, 30.753], ["M9", 285.400, 30.753], ["M9", 307.000, 30.753], ["M9", 328.600, 30.753],
  ["M9", 4.600, 69.986], ["M9", 15.400, 69.986], ["M9", 26.200, 69.986], ["M9", 37.000, 69.986],
  ["M9", 47.800, 69.986], ["M9", 58.600, 69.986], ["M9", 69.400, 69.986], ["M9", 80.200, 69.986],
  ["M9", 91.000, 69.986], ["M9", 101.800, 69.986], ["M9", 112.600, 69.986], ["M9", 123.400, 69.986],
  ["M9", 134.200, 69.986], ["M9", 145.000, 69.986], ["M9", 155.800, 69.986], ["M9", 166.600, 69.986],
  ["M9", 177.400, 69.986], ["M9", 188.200, 69.986], ["M9", 199.000, 69.986], ["M9", 209.800, 69.986],
  ["M9", 220.600, 69.986], ["M9", 231.400, 69.986], ["M9", 242.200, 69.986], ["M9", 253.000, 69.986],
  ["M9", 263.800, 69.986], ["M9", 274.600, 69.986], ["M9", 285.400, 69.986], ["M9", 296.200, 69.986],
  ["M9", 307.000, 69.986], ["M9", 317.800, 69.986], ["M9", 328.600, 69.986], ["M9", 339.400, 69.986],
  ["M9", 4.600, 86.940], ["M9", 15.400, 86.940], ["M9", 26.200, 86.940], ["M9", 37.000, 86.940],
  ["M9", 47.800, 86.940], ["M9", 58.600, 86.940], ["M9", 69.400, 86.940], ["M9", 80.200, 86.940],
  ["M9", 91.000, 86.940], ["M9", 101.800, 86.940], ["M9", 112.600, 86.940], ["M9", 123.400, 86.940],
  ["M9", 134.200, 86.940], ["M9", 145.000, 86.940], ["M9", 155.800, 86.940], ["M9", 166.600, 86.940],
  ["M9", 177.400, 86.940], ["M9", 188.200, 86.940], ["M9", 199.000, 86.940], ["M9", 209.800, 86.940],
  ["M9", 220.600, 86.940], ["M9", 231.400, 86.940], ["M9", 242.200, 86.940], ["M9", 253.000, 86.940],
  ["M9", 263.800, 86.940], ["M9", 274.600, 86.940], ["M9", 285.400, 86.940], ["M9", 296.200, 86.940],
  ["M9", 307.000, 86.940], ["M9", 317.800, 86.940], ["M9", 328.600, 86.940], ["M9", 339.400, 86.940],
  ["M9", 4.600, 103.894], ["M9", 15.400, 103.894], ["M9", 26.200, 103.894], ["M9", 37.000, 103.894],
  ["M9", 47.800, 103.894], ["M9", 58.600, 103.894], ["M9", 69.400, 103.894], ["M9", 80.200, 103.894],
  ["M9", 91.000, 103.894], ["M9", 101.800, 103.894], ["M9", 112.600, 103.894], ["M9", 123.400, 103.894],
  ["M9", 134.200, 103.894], ["M9", 145.000, 103.894], ["M9", 155.800, 103.894], ["M9", 166.600, 103.894],
  ["M9", 177.400, 103.894], ["M9", 188.200, 103.894], ["M9", 199.000, 103.894], ["M9", 209.800, 103.894],
  ["M9", 220.600, 103.894], ["M9", 231.400, 103.894], ["M9", 242.200, 103.894], ["M9", 253.000, 103.894],
  ["M9", 263.800, 103.894], ["M9", 274.600, 103.894], ["M9", 285.400, 103.894], ["M9", 296.200, 103.894],
  ["M9", 307.000, 103.894], ["M9", 317.800, 103.894], ["M9", 328.600, 103.894], ["M9", 339.400, 103.894],
  ["M9", 4.600, 143.127], ["M9", 26.200, 143.127], ["M9", 47.800, 143.127], ["M9", 69.400, 143.127],
  ["M9", 91.000, 143.127], ["M9", 112.600, 143.127], ["M9", 134.200, 143.127], ["M9", 155.800, 143.127],
  ["M9", 177.400, 143.127], ["M9", 199.000, 143.127], ["M9", 220.600, 143.127], ["M9", 242.200, 143.127],
  ["M9", 263.800, 143.127], ["M9", 285.400, 143.127], ["M9", 307.000, 143.127], ["M9", 328.600, 143.127],
]
