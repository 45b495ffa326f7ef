source flow/common/openroad.tcl
source flow/common/corners.tcl
source flow/tile/clock.tcl
set build $::env(BUILD_DIR)
set reports $build/reports

read_kit_corners {SS FF}
read_db $build/5_3_eco.odb
set ::clock_tree_built 1
read_constraints constraints/rsse_tile.sdc
set_propagated_clock [all_clocks]
set_kit_rc
set_wire_rc -clock -layer M5
set_kit_dont_use

# a global route in memory gives the new nets their estimates, and the extracted parasitics replace the
# estimates of every other net
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 $::env(LAYER_ADJUSTMENT)
global_route
estimate_parasitics -global_routing
foreach corner {SS FF} { read_spef -corner $corner $build/5_3_eco.spef }
puts [format "skew: setup %.1f ps, hold %.1f ps extracted" [worst_slack -max] [worst_slack -min]]

# useful skew
# The add-compare-select slices sit on separate gated branches, and the derates part their clocks by up to
# 36 ps, so a few loop registers miss setup by a few ps after repair. Each of them takes a delay buffer ahead of
# its clock pin, where the paths that it launches leave room for one. Hold repair then restores the margin of
# the paths into it, which are mostly scan paths.
set delay_cell BUFx2_ASAP7_75t_L
set margin 5.0
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental
set delayed {}
# path ends are read as pin slacks, since this OpenROAD crashes on properties of found paths
proc pin_slack {pin kind} {
  set value [get_property $pin $kind]
  if {$value eq "" || $value eq "INF"} { return 1e9 }
  return $value
}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "direction==input"] {
  if {[get_property $pin is_clock]} continue
  set slack [pin_slack $pin slack_max]
  if {$slack >= 0} continue
  set register [get_cells -of_objects $pin]
  set name [get_full_name $register]
  if {[dict exists $delayed $name]} continue
  set out_slack 1e9
  foreach output [get_pins -of_objects $register -filter "direction==output"] {
    set out_slack [expr {min($out_slack, [pin_slack $output slack_max])}]
  }
  set hold_slack 1e9
  foreach input [get_pins -of_objects $register -filter "direction==input"] {
    if {[get_property $input is_clock]} continue
    set hold_slack [expr {min($hold_slack, [pin_slack $input slack_min])}]
  }
  puts [format "skew: %s misses by %.1f ps, launches with %.1f ps, holds with %.1f ps" \
    $name [expr {-$slack}] $out_slack $hold_slack]
  if {$out_slack < -$slack + 3 * $margin} continue
  # the buffer is made in the database, since insert_buffer crashes in the placer's legalizer here
  set buffer skew_delay_[dict size $delayed]
  set inst [sta::sta_to_db_inst $register]
  set clock_iterm [$inst findITerm CLK]
  set clock_net [$clock_iterm getNet]
  set buffer_net [odb::dbNet_create $block ${buffer}_clock]
  $buffer_net setSigType CLOCK
  set inserted [odb::dbInst_create $block [[ord::get_db] findMaster $delay_cell] $buffer]
  [$inserted findITerm A] connect $clock_net
  [$inserted findITerm Y] connect $buffer_net
  $clock_iterm disconnect
  $clock_iterm connect $buffer_net
  $inserted setLocation {*}[$inst getLocation]
  $inserted setPlacementStatus PLACED
  dict set delayed $name [$inserted getName]
}
puts "skew: [dict size $delayed] registers take a delay buffer"

# placement and routing of the buffers
# Every net on a new or moved cell is routed again.
detailed_placement
estimate_parasitics -global_routing
foreach corner {SS FF} { read_spef -corner $corner $build/5_3_eco.spef }
puts [format "skew: setup %.1f ps, hold %.1f ps with the buffers" [worst_slack -max] [worst_slack -min]]
if {[worst_slack -min] < $::env(HOLD_MARGIN)} {
  # repair works on the global route's estimates alone, since it refuses them mixed with the extracted ones
  estimate_parasitics -global_routing
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0
  detailed_placement
  puts [format "skew: setup %.1f ps, hold %.1f ps after hold repair" [worst_slack -max] [worst_slack -min]]
}
global_connect
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "skew: [dict size $nets] nets routed again"
global_route -end_incremental -congestion_report_file $reports/5_4_congestion.rpt
detailed_route -output_drc $reports/5_4_skew_drc.rpt -verbose 1
check_placement -verbose
write_db $build/5_4_skew.odb
