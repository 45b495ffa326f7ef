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
reason = "asynchronous pin, released through a reset synchronizer in each clock domain"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "asynchronous pin, released through the ring node's reset synchronizer"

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
  ["M9", 2.000, 33.669], ["M9", 23.600, 33.669], ["M9", 45.200, 33.669], ["M9", 66.800, 33.669],
  ["M9", 88.400, 33.669], ["M9", 110.000, 33.669], ["M9", 131.600, 33.669], ["M9", 153.200, 33.669],
  ["M9", 174.800, 33.669], ["M9", 196.400, 33.669], ["M9", 218.000, 33.669], ["M9", 239.600, 33.669],
  ["M9", 261.200, 33.669], ["M9", 282.800, 33.669], ["M9", 304.400, 33.669], ["M9", 326.000, 33.669],
  ["M9", 347.600, 33.669], ["M9", 369.200, 33.669], ["M9", 2.000, 92.610], ["M9", 12.800, 92.610],
  ["M9", 23.600, 92.610], ["M9", 34.400, 92.610], ["M9", 45.200, 92.610], ["M9", 56.000, 92.610],
  ["M9", 66.800, 92.610], ["M9", 77.600, 92.610], ["M9", 88.400, 92.610], ["M9", 99.200, 92.610],
  ["M9", 110.000, 92.610], ["M9", 120.800, 92.610], ["M9", 131.600, 92.610], ["M9", 142.400, 92.610],
  ["M9", 153.200, 92.610], ["M9", 164.000, 92.610], ["M9", 174.800, 92.610], ["M9", 185.600, 92.610],
  ["M9", 196.400, 92.610], ["M9", 207.200, 92.610], ["M9", 218.000, 92.610], ["M9", 228.800, 92.610],
  ["M9", 239.600, 92.610], ["M9", 250.400, 92.610], ["M9", 261.200, 92.610], ["M9", 272.000, 92.610],
  ["M9", 282.800, 92.610], ["M9", 293.600, 92.610], ["M9", 304.400, 92.610], ["M9", 315.200, 92.610],
  ["M9", 326.000, 92.610], ["M9", 336.800, 92.610], ["M9", 347.600, 92.610], ["M9", 358.400, 92.610],
  ["M9", 369.200, 92.610], ["M9", 2.000, 151.551], ["M9", 23.600, 151.551], ["M9", 45.200, 151.551],
  ["M9", 66.800, 151.551], ["M9", 88.400, 151.551], ["M9", 110.000, 151.551], ["M9", 131.600, 151.551],
  ["M9", 153.200, 151.551], ["M9", 174.800, 151.551], ["M9", 196.400, 151.551], ["M9", 218.000, 151.551],
  ["M9", 239.600, 151.551], ["M9", 261.200, 151.551], ["M9", 282.800, 151.551], ["M9", 304.400, 151.551],
  ["M9", 326.000, 151.551], ["M9", 347.600, 151.551], ["M9", 369.200, 151.551],
]
sources.VSS = [
  ["M9", 4.600, 33.669], ["M9", 26.200, 33.669], ["M9", 47.800, 33.669], ["M9", 69.400, 33.669],
  ["M9", 91.000, 33.669], ["M9", 112.600, 33.669], ["M9", 134.200, 33.669], ["M9", 155.800, 33.669],
  ["M9", 177.400, 33.669], ["M9", 199.000, 33.669], ["M9", 220.600, 33.669], ["M9", 242.200, 33.669],
  ["M9", 263.800, 33.669], ["M9", 285.400, 33.669], ["M9", 307.000, 33.669], ["M9", 328.600, 33.669],
  ["M9", 350.200, 33.669], ["M9", 4.600, 92.610], ["M9", 15.400, 92.610], ["M9", 26.200, 92.610],
  ["M9", 37.000, 92.610], ["M9", 47.800, 92.610], ["M9", 58.600, 92.610], ["M9", 69.400, 92.610],
  ["M9", 80.200, 92.610], ["M9", 91.000, 92.610], ["M9", 101.800, 92.610], ["M9", 112.600, 92.610],
  ["M9", 123.400, 92.610], ["M9", 134.200, 92.610], ["M9", 145.000, 92.610], ["M9", 155.800, 92.610],
  ["M9", 166.600, 92.610], ["M9", 177.400, 92.610], ["M9", 188.200, 92.610], ["M9", 199.000, 92.610],
  ["M9", 209.800, 92.610], ["M9", 220.600, 92.610], ["M9", 231.400, 92.610], ["M9", 242.200, 92.610],
  ["M9", 253.000, 92.610], ["M9", 263.800, 92.610], ["M9", 274.600, 92.610], ["M9", 285.400, 92.610],
  ["M9", 296.200, 92.610], ["M9", 307.000, 92.610], ["M9", 317.800, 92.610], ["M9", 328.600, 92.610],
  ["M9", 339.400, 92.610], ["M9", 350.200, 92.610], ["M9", 361.000, 92.610], ["M9", 4.600, 151.551],
  ["M9", 26.200, 151.551], ["M9", 47.800, 151.551], ["M9", 69.400, 151.551], ["M9", 91.000, 151.551],
  ["M9", 112.600, 151.551], ["M9", 134.200, 151.551], ["M9", 155.800, 151.551], ["M9", 177.400, 151.551],
  ["M9", 199.000, 151.551], ["M9", 220.600, 151.551], ["M9", 242.200, 151.551], ["M9", 263.800, 151.551],
  ["M9", 285.400, 151.551], ["M9", 307.000, 151.551], ["M9", 328.600, 151.551], ["M9", 350.200, 151.551],
]
