source flow/common/openroad.tcl
source flow/top/corners.tcl
source flow/top/layers.tcl
set build $::env(BUILD_DIR)

read_top_corners
read_db $build/5_3_shorts.odb
set ::clock_tree_built 1
read_constraints constraints/rsse_top.sdc
set_propagated_clock [all_clocks]
set_kit_rc
set_kit_dont_use
foreach corner {SS FF} { read_spef -corner $corner $build/5_3_shorts.spef }
puts [format "swap: setup %.1f ps, hold %.1f ps extracted" [worst_slack -max] [worst_slack -min]]
report_tns

# setup by threshold swaps on the routed repair
# The repair stage's router can take a new net well round its pins, which only shows once it is extracted.
# A swap keeps the cell's layout, so the routing and the extraction stand and the database needs no new route.
# The repair needs the global router's incremental state, and with that state loaded a swap takes out the wires
# of the cell's nets (top run 14: 33 nets left open). This session therefore only chooses the swaps and writes
# them as a list; flow/top/swap_apply.tcl makes them on the repair stage's database in a session of its own.
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
set_layer_adjustments $::env(LAYER_ADJUSTMENT)
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -sequence vt_swap -skip_last_gasp

set swaps {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} { error "swap: new cell $name" }
  set old [dict get $masters $name]
  set new [[$inst getMaster] getName]
  if {$old eq $new} continue
  if {[regsub {_(L|R|SL)$} $old ""] ne [regsub {_(L|R|SL)$} $new ""]} { error "swap: $name changed from $old to $new" }
  lappend swaps "$name $new"
}
puts [format "swap: %d threshold swaps chosen, setup %.1f ps, hold %.1f ps" [llength $swaps] [worst_slack -max] \
  [worst_slack -min]]
report_tns
report_checks -path_delay max -group_path_count 3 -format end
set list [open $build/5_4_swap.txt w]
foreach line $swaps { puts $list $line }
close $list
