source flow/common/openroad.tcl
source flow/common/scan.tcl
source flow/common/checks.tcl
set build $::env(BUILD_DIR)

read_kit_lef sram
read_lef $::env(TILE_LEF)
read_kit_liberty SS sram
read_liberty $::env(TILE_LIB)
read_db $build/2_pdn.odb
read_constraints constraints/rsse_top.sdc
set_kit_rc
set_routing_layers -signal $::env(ROUTING_LAYERS)
set_kit_dont_use

# placement
# Tiles and memories stay where the floorplan put them, and cells go only to the band's rows.
global_placement -timing_driven -skip_io -density $::env(PLACE_DENSITY)

# scan chains
# Chains 24 to 35 take the top's core-domain flops and chain 36 the ring node's.
set core_ports {}
for {set chain 24} {$chain < 36} {incr chain} {
  lappend core_ports [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
stitch_scan_chains core_clk $core_ports
stitch_scan_chains ring_clk {{scan_in[36] scan_out[36]}}

global_connect
check_flow_setup -floorplanning
write_db $build/3_1_place_gp.odb
