include = "signoff/rsse_tile.limits.toml"
design = "designs/rsse_tile.json"

[files]
synth = "build/rsse_tile/1_synth.v"
odb = "build/rsse_tile/6_final.odb"
gds = "build/rsse_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rsse_tile.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/rsse_tile.sdc"]
vars = { SDC_MODE = "shift" }

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[timing.port]]
name = "advance_in"
input_pct = [3, 33]

[[timing.port]]
name = "*"
input_pct = [3, 60]
output_pct = [0, 60]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched by the flow after placement; the RTL ties the chain outputs low"
