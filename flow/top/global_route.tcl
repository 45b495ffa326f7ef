source flow/common/openroad.tcl
source flow/top/corners.tcl
set build $::env(BUILD_DIR)
set reports $build/reports

read_top_corners
read_db $build/4_cts.odb
set_kit_rc
set_kit_dont_use
set ::clock_tree_built 1
read_constraints constraints/rsse_top.sdc
set_propagated_clock [all_clocks]

# layers
# Signals and clocks use M2 to M7. M1 carries the rails and the cells' own pins. At the platform's adjustment
# of 0.25 the router overflowed 7,500 gcell edges, half of them east-west over the memory row in the east
# columns, where only M6 crosses a memory and the adaptation unit's buses pass. At 0.10 the design with the
# coefficient stages still overflowed after 80 rounds, and without an adjustment it cleared, but the signal nets
# then took M6 over the memory row and the h-tree's centre net went round through the strips.
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) $::env(LAYER_ADJUSTMENT)

# clock nets
# Clock nets stay on M4 to M7. On the lower layers, crowded over the band, their detours put up to 360 ps of wire
# delay behind a leaf buffer. The trunk, h-tree and tap nets, built by hand, take double spacing at the default
# width, because the kit forbids a width that is an even multiple of the minimum and allows only rectangles there.
create_ndr -name clock_trunk -spacing {*2}
set block [ord::get_db_block]
set trunk_nets 0
foreach net [$block getNets] {
  if {[regexp {^clock_(trunk_root|centre|branch_\w+|tap_\d|band_\d|memory_\d)_net$} [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
  }
}
puts "grt: $trunk_nets trunk nets at double spacing"

# global route
pin_access
global_route -congestion_report_file $reports/5_1_congestion.rpt -congestion_iterations 50 -allow_congestion -verbose
estimate_parasitics -global_routing
puts [format "grt: setup %.1f ps, hold %.1f ps before repair" [worst_slack -max] [worst_slack -min]]
report_top_clock grt

# repair on global-route parasitics
# GRT_REPAIR=0 leaves it out, for a route that has to be reached within a set time.
if {$::env(GRT_REPAIR)} {
  repair_design
  global_route -start_incremental
  detailed_placement -max_displacement {100 50}
  global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair.rpt
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin 5
  repair_timing -hold -hold_margin 5 -setup_margin 0
  global_route -start_incremental
  detailed_placement -max_displacement {100 50}
  global_route -end_incremental -congestion_report_file $reports/5_1_congestion_timing.rpt
  global_connect
}

estimate_parasitics -global_routing
puts [format "grt: setup %.1f ps, hold %.1f ps after repair" [worst_slack -max] [worst_slack -min]]
report_tns
report_top_clock grt
write_db $build/5_1_grt.odb
