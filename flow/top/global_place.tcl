source flow/common/openroad.tcl
source flow/common/scan.tcl
source flow/common/checks.tcl
set build $::env(BUILD_DIR)

read_kit_lef sram
read_lef $::env(TILE_LEF)
read_kit_liberty SS sram
read_liberty $::env(TILE_LIB)
read_db $build/2_guides.odb
read_constraints constraints/rsse_top.sdc
set_kit_rc
set_routing_layers -signal $::env(ROUTING_LAYERS)
set_kit_dont_use

set block [ord::get_db_block]
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    lappend held $inst
  }
}
if {![llength $held]} { error "placement: the guide step held no register" }

# placement
# Tiles and memories stay where the floorplan put them, and cells go only to the band's rows.
# The units' registers stand where the guide step put them while the placer spreads the band, and are free again
# for legalization and repair.
# The placer runs timing-driven and routability-driven, with the placed ports pulling their cells. With -skip_io
# it ran neither mode and left the ports out: its log showed no timing-driven round, and the flags did not change
# a digit of its progress (run 11). Its timing-driven rounds repair only virtually: with the repair kept, the
# write pins of ten decision memories were left on nets without a driver (710 unconstrained endpoints in
# check_setup). The repair comes at legal placement instead.
global_placement -timing_driven -routability_driven -keep_resize_below_overflow 0 -density $::env(PLACE_DENSITY)
foreach inst $held { $inst setPlacementStatus PLACED }

# tie cells
# Synthesis leaves one tie cell for every constant, and the memories' write masks alone give it 1,280 pins along
# the whole memory row. Each load gets its own cell beside its pin instead.
foreach port {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
  repair_tie_fanout -separation 0.5 $port
}

# scan chains
# A chain whose output a tile drives is the tile's own. Of the others, which the rtl ties low, the last takes
# the ring node's flops and the rest the top's core-domain flops.
set own_chains {}
for {set chain 0} {[$block findBTerm "scan_out\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set from_tile 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} { set from_tile 1 }
    }
  }
  if {!$from_tile} { lappend own_chains $chain }
}
set ring_chain [lindex $own_chains end]
set core_ports {}
foreach chain [lrange $own_chains 0 end-1] {
  lappend core_ports [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
stitch_scan_chains core_clk $core_ports
stitch_scan_chains ring_clk [list [list "scan_in\[$ring_chain\]" "scan_out\[$ring_chain\]"]]

global_connect
check_flow_setup -floorplanning
write_db $build/3_1_place_gp.odb
