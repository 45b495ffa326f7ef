source flow/common/openroad.tcl
source flow/common/corners.tcl
source flow/tile/clock.tcl
set build $::env(BUILD_DIR)
set reports $build/reports

read_kit_corners {SS FF}
read_db $build/5_2_route.odb
set ::clock_tree_built 1
read_constraints constraints/rsse_tile.sdc
set_propagated_clock [all_clocks]
set_kit_rc
set_wire_rc -clock -layer M5
set_kit_dont_use

# a global route in memory gives the nets that the repair changes their estimates, and the extracted
# parasitics then replace the estimates of every net
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 $::env(LAYER_ADJUSTMENT)
global_route
estimate_parasitics -global_routing
foreach corner {SS FF} { read_spef -corner $corner $build/5_2_route.spef }
puts [format "eco: setup %.1f ps, hold %.1f ps extracted" [worst_slack -max] [worst_slack -min]]

# cells before the repair
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# repair
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0
detailed_placement
global_connect

# wires of every net on a new, resized or moved cell are routed again
set nets {}
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] $net
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $nets] nets routed again"
global_route -end_incremental -congestion_report_file $reports/5_3_congestion.rpt
detailed_route -output_drc $reports/5_3_eco_drc.rpt -verbose 1
check_placement -verbose
write_db $build/5_3_eco.odb
