source flow/common/openroad.tcl
source flow/common/corners.tcl
source flow/tile/clock.tcl
set build $::env(BUILD_DIR)
set reports $build/reports

read_kit_corners {SS FF}
read_db $build/4_cts.odb
set ::clock_tree_built 1
read_constraints constraints/rsse_tile.sdc
set_propagated_clock [all_clocks]
set_kit_rc
set_wire_rc -clock -layer M5
set_kit_dont_use

# global route
# M6 is the tile's top signal layer and its top supply layer
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 $::env(LAYER_ADJUSTMENT)
pin_access
global_route -congestion_report_file $reports/5_1_congestion.rpt
estimate_parasitics -global_routing
puts [format "grt: setup %.1f ps, hold %.1f ps before repair" [worst_slack -max] [worst_slack -min]]
report_register_clock grt

# repair on routed estimates
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair.rpt
global_connect
check_placement -verbose

estimate_parasitics -global_routing
puts [format "grt: setup %.1f ps, tns %.1f ps, hold %.1f ps after repair" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
write_db $build/5_1_grt.odb
