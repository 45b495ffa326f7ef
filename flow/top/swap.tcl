source flow/common/openroad.tcl
source flow/top/corners.tcl
source flow/top/layers.tcl
set build $::env(BUILD_DIR)

read_top_corners
read_db $build/5_3_pads.odb
set ::clock_tree_built 1
read_constraints constraints/rsse_top.sdc
set_propagated_clock [all_clocks]
set_kit_rc
set_kit_dont_use
foreach corner {SS FF} { read_spef -corner $corner $build/5_3_pads.spef }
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

# tile clock feeds
# The tree feeds the tiles in pairs, one buffer a pair, and the tiles' flops are the top's latest. On top run 21
# the pair u_tile1 and u_tile5, fed from the gap beside u_decision_mem1_1 over a 65 um net that the short repair
# laid again, took its clock 10.2 ps after the earliest pair at SS, and the clock report read 101.3 ps of skew
# over all flops. A probe on that route put the pair at 293.5 ps with its buffer in SLVT, beside the other pairs
# (290.4 to 293.9 ps), with setup and hold as they were. A pair's buffer that is more than 5 ps later than the
# earliest pair's is therefore swapped to SLVT, here with the other swaps.
set feeds {}
foreach pin [get_pins u_tile*/core_clk] {
  set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
  if {$driver eq "NULL"} { error "swap: no driver on [get_full_name $pin]" }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} { error "swap: no clock arrival at [get_full_name $pin]" }
  set name [[$driver getInst] getName]
  if {![dict exists $feeds $name] || $arrival > [dict get $feeds $name]} { dict set feeds $name $arrival }
}
set earliest [tcl::mathfunc::min {*}[dict values $feeds]]
dict for {name arrival} $feeds {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  puts [format "swap: tile clock feed %s (%s) at %.1f ps at SS, %.1f ps after the earliest" $name $master $arrival \
    [expr {$arrival - $earliest}]]
  if {$arrival - $earliest <= 5.0 || ![regexp {^(BUF\S+)_ASAP7_75t_L$} $master -> cell]} continue
  $inst swapMaster [[ord::get_db] findMaster ${cell}_ASAP7_75t_SL]
  puts [format "swap: %s to %s_ASAP7_75t_SL, its tiles' clock pins now at %.1f ps" $name $cell \
    [tcl::mathfunc::max {*}[lmap pin [get_pins u_tile*/core_clk] {expr {[[[[sta::sta_to_db_pin $pin] getNet] \
      getFirstOutput] getInst] eq $inst ? [get_property $pin arrival_max_rise] : 0}}]]]
}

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
