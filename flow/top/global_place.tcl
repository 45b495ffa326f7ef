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
# The tiles' chains come first and the ring node's is the last. The top's core-domain flops take the rest.
set block [ord::get_db_block]
set tile_chains 0
foreach mterm [[[ord::get_db] findMaster rsse_tile] getMTerms] {
  if {[string match {scan_in*} [$mterm getName]]} { incr tile_chains }
}
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} { incr chain_count }
set ring_chain [expr {$chain_count - 1}]
set core_ports {}
for {set chain [expr {8 * $tile_chains}]} {$chain < $ring_chain} {incr chain} {
  lappend core_ports [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
stitch_scan_chains core_clk $core_ports
stitch_scan_chains ring_clk [list [list "scan_in\[$ring_chain\]" "scan_out\[$ring_chain\]"]]

global_connect
check_flow_setup -floorplanning
write_db $build/3_1_place_gp.odb
