source flow/common/openroad.tcl
source flow/top/corners.tcl
source flow/top/layers.tcl
set build $::env(BUILD_DIR)
set reports $build/reports

read_top_corners
read_db $build/5_2_route.odb

# The fill comes out first, so that new cells find room. Taken out after the parasitics are estimated, it leaves
# the estimator's state inconsistent (EST-0104) for every repair. It goes back before the router runs.
remove_fillers
set ::clock_tree_built 1
read_constraints constraints/rsse_top.sdc
set_propagated_clock [all_clocks]
set_kit_rc
set_wire_rc -clock -layer M5
set_kit_dont_use

# The global route of the routed database is taken up from its stored guides once the repair starts, so that
# every net that the repair changes is estimated from its route. A fresh global route in the same session
# overflowed the incremental router's edge counts (GRT-0228). The extracted parasitics stand for every routed net.
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
set_layer_adjustments $::env(LAYER_ADJUSTMENT)
estimate_parasitics -placement
foreach corner {SS FF} { read_spef -corner $corner $build/5_2_route.spef }
puts [format "eco: setup %.1f ps, hold %.1f ps extracted" [worst_slack -max] [worst_slack -min]]
report_tns

# Nets over the slew or capacitance limit are routed again as well as repaired. Read by wire, most are short nets
# that the router took round a crowded spot, several times their pins' distance.
tee -variable text -quiet {report_check_types -max_slew -max_capacitance -violators}
set block [ord::get_db_block]
set long_nets {}
foreach line [split $text "\n"] {
  if {![regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s+\(VIOLATED\)} $line -> pin]} continue
  set net [get_nets -of_objects [get_pins $pin]]
  if {$net ne ""} { dict set long_nets [get_full_name $net] 1 }
}
set violations [regexp -all {\(VIOLATED\)} $text]
if {$violations && ![dict size $long_nets]} { error "eco: $violations electrical violations read, no net found" }
puts "eco: $violations pins over slew or capacitance on [dict size $long_nets] nets"

# cells before the repair, by footprint, so that a threshold swap counts as unchanged
proc footprint {inst} {
  return [list [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] ""] [$inst getLocation] [$inst getOrient]]
}
set block [ord::get_db_block]
set before {}
set masters {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [footprint $inst]
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

# clock slew
# The tree builder can leave registers far from their leaf buffer, whose wire then slews their clock over the
# limit (top run 12: u_dealer.g_tile[7].shift[3], 98 ps at SS and 95 ps at TT, where 60 ps is allowed). Such
# registers on one net are moved to a copy of their leaf buffer, placed among them and fed from the leaf
# buffer's own input, so that they keep the tree's count of stages. A buffer added below the leaf buffer instead
# made them the latest flops of the top (top run 14: u_coefficient_stage1's 14 registers from 455.6-463.0 ps to
# 493.5-496.5 ps at SS, against the next latest top register at 471.2 ps). On the same route, with the changed
# nets timed on global-route estimates, the copy put them 23 to 25 ps earlier than the buffer. Where the net's
# driver is not a buffer (a clock gate), the registers take a buffer of their own as before. The memories' clock
# pins are slow at SS by their own load and stay as they are.
set clock_slew_limit 60.0
set slow_clocks {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $clock_slew_limit} continue
  set cell [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
  if {[string match fakeregfile* $cell] || $cell eq "rsse_tile"} continue
  dict lappend slow_clocks [get_full_name [get_nets -of_objects $pin]] $pin
}
set copies 0
set buffers 0
dict for {name pins} $slow_clocks {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  # the registers' old wires go with the net's route
  dict set long_nets $name 1
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set driver [[$block findNet $name] getFirstOutput]
  set leaf [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
  if {$leaf ne "NULL" && [string match BUF* [[$leaf getMaster] getName]] && [$leaf findITerm A] ne "NULL"} {
    set input [[$leaf findITerm A] getNet]
    set copy [odb::dbInst_create $block [$leaf getMaster] clock_copy_${copies}_]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect $input
    set net [odb::dbNet_create $block clock_copy_${copies}_net]
    $net setSigType CLOCK
    [$copy findITerm Y] connect $net
    foreach pin $pins {
      set iterm [sta::sta_to_db_pin $pin]
      $iterm disconnect
      $iterm connect $net
    }
    puts [format "eco: %d registers of %s moved to a copy of %s at %.1f %.1f um" [llength $pins] $name \
      [$leaf getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    incr copies
  } else {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets $name] -load_pins $pins \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name clock_slew_${buffers}_ -net_name clock_slew_${buffers}_net
    [[sta::sta_to_db_pin [lindex $pins 0]] getNet] setSigType CLOCK
    puts [format "eco: %d registers of %s given a buffer at %.1f %.1f um" [llength $pins] $name \
      [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    incr buffers
  }
}
puts "eco: [dict size $slow_clocks] clock nets over $clock_slew_limit ps at registers, $copies leaf buffers copied,\
  $buffers buffers added"

# repair
# Threshold swaps come first, since a cell's flavours share one layout and nothing moves. On top run 12's route,
# 18 swaps took setup from -29.2 to +0.3 ps. With the global router's incremental state loaded, a swap takes out
# the wires of the cell's nets, and the router below lays them again.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -sequence vt_swap -skip_last_gasp
puts [format "eco: setup %.1f ps after threshold swaps" [worst_slack -max]]
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -sequence vt_swap -skip_last_gasp
if {[worst_slack -max] < 0.0} {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
}

# hold into the tiles
# The tile's timing view reads hold at its inputs up to 11 ps better than flat timing does (top run 12:
# u_tile7/reset_in +9.3 ps at the top, -1.8 ps flat), so the repair times the tiles' clock pins with 10 ps more.
set_clock_uncertainty -hold 18 [get_pins u_tile*/core_clk]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0
set_clock_uncertainty -hold 8 [get_pins u_tile*/core_clk]
puts [format "eco: setup %.1f ps, hold %.1f ps after repair" [worst_slack -max] [worst_slack -min]]

set swaps 0
dict for {name master} $masters {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] eq $master} continue
  if {[dict get $before $name] eq [footprint $inst]} { incr swaps }
}
puts "eco: $swaps threshold swaps"

# Only new and resized cells move, so that the rest of the routing stands.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
  if {[dict get $before $name] ne [footprint $inst]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
fill_rows
check_placement -verbose
global_connect

# wires of every net on a new, resized or moved cell are routed again
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [footprint $inst]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] $net
  }
}
dict for {name flag} $long_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} { dict set nets $name $net }
}

# The nets in the route's markers are left as the route laid them. In top run 12 they were taken out too, 263 of
# the 583 nets laid again, and the stage's router ended at 1,229 markers, against the route's 484.
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $nets] nets routed again"
global_route -end_incremental -congestion_report_file $reports/5_3_congestion.rpt

# The router can stop on a pin left without an access point by a neighbour's new wires (DRT-1231), on a net that
# the repair never touched. That net's wires are taken out too, and the route starts again.
# tee runs its command as given, without substitution, so the command is built as a list first.
set route_command [list detailed_route -output_drc $reports/5_3_eco_drc.rpt \
  -droute_end_iter [expr {$::env(ROUTE_ROUNDS) - 1}] -verbose 1]
for {set attempt 1} {1} {incr attempt} {
  if {![catch {tee -variable route_log $route_command} message]} break
  if {$attempt >= 4 || ![regexp {Pin (\S+) does not have access point} $route_log -> pin]} { error $message }
  set net [[$block findITerm $pin] getNet]
  puts "eco: no access point on $pin, net [$net getName] routed again"
  odb::dbWire_destroy [$net getWire]
}
set markers [llength [regexp -all -inline -line {^violation type} [read [open $reports/5_3_eco_drc.rpt]]]]
puts "eco: $markers markers after detailed route"
write_db $build/5_3_eco.odb
