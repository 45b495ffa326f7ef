source flow/common/openroad.tcl
source flow/top/corners.tcl
source flow/top/layers.tcl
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
# columns, where only M6 crosses a memory and the adaptation unit's buses pass. At 0.10 on every layer the
# design with the coefficient stages still overflowed after 80 rounds. Without an adjustment the route cleared,
# but it filled M3 and M4 to their last track in the east half of the cell strips, and the detailed router left
# 108,844 markers after its first round there, most of them on M2 to M4 (run 10). The adjustment is therefore
# graded: M2, which the cells' pins reach first, keeps a fifth of its tracks back, M3 and M4 a tenth, M5 a
# twentieth, and M6 and M7, the only layers over the memories, none.
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
set_layer_adjustments $::env(LAYER_ADJUSTMENT)

# clock nets
# Clock nets stay on M4 to M7. On the lower layers, crowded over the band, their detours put up to 360 ps of wire
# delay behind a leaf buffer. The trunk, h-tree and tap nets, built by hand, take double spacing at the default
# width, because the kit forbids a width that is an even multiple of the minimum and allows only rectangles there.
create_ndr -name clock_trunk -spacing {*2}
set block [ord::get_db_block]
set trunk_nets 0
foreach net [$block getNets] {
  if {[regexp {^clock_(trunk_root|centre|branch_\w+|tile_\d|tap_\d|band_\d|memory_\d)_net$} [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
  }
}
puts "grt: $trunk_nets trunk nets at double spacing"

# clock nets first
# The router takes nets in an order of its own, and on the crowded band the signal nets took the tracks along the
# h-tree's path, so that its centre net went round the memory row (run 07). The clock nets are routed alone
# first, on the empty grid, with every signal net held out as special, and their routes then replace the ones
# that the full route gives them. Where a clock route crosses a full edge, the detailed router moves the
# signal wires aside.
pin_access
set signal_nets {}
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[$net getSigType] eq "CLOCK"} { incr clock_nets; continue }
  lappend signal_nets $net
}
if {$clock_nets < 100} { error "grt: only $clock_nets nets are typed as clock nets" }
foreach net $signal_nets { $net setSpecial }
global_route -verbose
write_global_route_segments $build/5_1_clock.segs
foreach net $signal_nets { $net clearSpecial }
puts "grt: $clock_nets clock nets routed alone"

# global route
global_route -congestion_report_file $reports/5_1_congestion.rpt -congestion_iterations 50 -allow_congestion -verbose
write_global_route_segments $build/5_1_all.segs

# A segment file holds one block a net: its name, then '(', a line per segment, and ')'.
proc read_segments {file} {
  set routes [dict create]
  set name ""
  set f [open $file]
  while {[gets $f line] >= 0} {
    if {$line eq "("} continue
    if {$line eq ")"} { set name ""; continue }
    if {$name eq ""} { set name $line; dict set routes $name {}; continue }
    dict lappend routes $name $line
  }
  close $f
  return $routes
}
set all_routes [read_segments $build/5_1_all.segs]
set clock_routes [read_segments $build/5_1_clock.segs]
set merged [open $build/5_1_merged.segs w]
set replaced 0
dict for {name segments} $all_routes {
  if {[dict exists $clock_routes $name]} {
    set segments [dict get $clock_routes $name]
    incr replaced
  }
  puts $merged $name
  puts $merged "("
  foreach segment $segments { puts $merged $segment }
  puts $merged ")"
}
close $merged
if {$replaced != [dict size $clock_routes]} {
  error "grt: $replaced of [dict size $clock_routes] clock routes found in the full route"
}
read_global_route_segments $build/5_1_merged.segs
puts "grt: $replaced clock nets take their own routes"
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
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $reports/5_1_grt_setup_ends.rpt
report_checks -path_delay max -fields {cap slew fanout} -digits 1 > $reports/5_1_grt_setup_path.rpt
write_db $build/5_1_grt.odb
