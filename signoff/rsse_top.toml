include = "signoff/rsse_top.limits.toml"
design = "design.json"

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
lef = "build/rsse_tile/views/rsse_tile.lef"
gds = "build/rsse_tile/6_final.gds"
lib = { slow = "build/rsse_tile/views/rsse_tile_ss.lib", typical = "build/rsse_tile/views/rsse_tile_tt.lib", fast = "build/rsse_tile/views/rsse_tile_ff.lib" }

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
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan_mode routes both resets around their synchronizers, and the tester holds them released while it shifts"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_ring_node.request"]
reason = "four-phase ring request, taken into the core domain by a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_handshake_core.acknowledge"]
reason = "four-phase core acknowledge, taken into the ring domain by a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_ring_node.request_write", "u_control.u_ring_node.request_address", "u_control.u_ring_node.request_data"]
reason = "held from before the request rises until the acknowledge is seen, and read in the core only once the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_handshake_core.reply_status", "u_control.u_handshake_core.reply_data"]
reason = "held from before the acknowledge rises until the next request, and read on the ring side only once the synchronized acknowledge is high"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched by the flow after placement; the RTL ties the chain outputs low"
