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
  if {$net ne ""} { dict set long_nets [[sta::sta_to_db_net $net] getName] 1 }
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
# The tree builder can leave a leaf buffer far from its registers, whose wire then slews their clock over the
# limit (top run 12: u_dealer.g_tile[7].shift[3], 98 ps at SS and 95 ps at TT, where 60 ps is allowed). Such a
# leaf buffer moves to the middle of its registers, so that they keep the tree's count of stages. On top run 14's
# route, clkbuf_2_3__f_clock_band_1_net stood 20 um west of all its 18 registers (u_coefficient_stage1 and
# u_advance), 15 of them at 59 to 76 ps. A buffer added among them instead made them the latest flops of the
# top (455.6-463.0 ps to 493.5-496.5 ps at SS, against the next latest top register at 471.2 ps; clock skew
# 100.6 ps at sign-off). A copy of the leaf buffer, made in the database, left the resizer's parasitics
# inconsistent (EST-0104). Where the net's driver is not a buffer (a clock gate), the registers take a buffer of
# their own. The memories' clock pins are slow at SS by their own load and stay as they are.
#
# A leaf buffer takes with it the buffers that drive it one load each, the steps that the clock stage put ahead of
# it, so that the longer wire that the move makes is driven by the branch's buffer and not by a step sized for a
# short one. On top run 18's route, clkbuf_3_2_0_u_dealer.gated_clk_column1_0_net (BUFx12f) moved 33 um alone and
# left its BUFx2 step driving a 45 um wire into it; its 14 registers became the latest of the top, 498.6 ps at
# SS against 480.6 ps for the next, and the clock report read 101.0 ps of skew. With the placement's estimates on
# that route, the registers stood at 493.8 ps where they were, 511.8 ps with the leaf buffer moved alone, and
# 486.4 ps with its step moved too. The timer keeps the route's extraction for a moved cell's nets, so the move's
# effect is read on the stage's own extraction and in the clock report, not here.
set clock_slew_limit 60.0
set slow_clocks {}
set clock_nets {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
  set cell [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
  if {[string match fakeregfile* $cell] || $cell eq "rsse_tile"} continue
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $clock_slew_limit} continue
  set net [get_nets -of_objects $pin]
  dict lappend slow_clocks [get_full_name $net] $pin
  dict set clock_nets [get_full_name $net] $net
}
# the chain of buffers that drives a cell one load each, nearest first
proc leaf_steps {inst} {
  set chain {}
  while 1 {
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { set input $iterm }
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} break
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    set driver [$net getFirstOutput]
    if {$loads != 1 || $driver eq "NULL"} break
    set step [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$step getMaster] getName]]} break
    lappend chain $step
    set inst $step
  }
  return $chain
}
proc latest_arrival {pins} {
  set latest ""
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} { error "eco: no clock arrival at [get_full_name $pin]" }
    if {$latest eq "" || $arrival > $latest} { set latest $arrival }
  }
  return $latest
}
set moves 0
set buffers 0
dict for {name pins} $slow_clocks {
  set dbnet [sta::sta_to_db_net [dict get $clock_nets $name]]
  set driver [$dbnet getFirstOutput]
  set leaf [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
  if {$leaf ne "NULL" && [string match BUF* [[$leaf getMaster] getName]]} {
    # the middle of every register of the net
    set xs {}
    set ys {}
    foreach iterm [$dbnet getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    set steps [leaf_steps $leaf]
    lassign [$leaf getLocation] x0 y0
    foreach inst [concat [list $leaf] $steps] { $inst setLocation $x $y }
    puts [format "eco: %s moved from %.1f %.1f to %.1f %.1f um, the middle of its %d registers (%d over the limit),\
      with %d steps (%s), latest register clock %.1f ps on the route" [$leaf getName] [expr {$x0 / 1000.0}] \
      [expr {$y0 / 1000.0}] [expr {$x / 1000.0}] [expr {$y / 1000.0}] [llength $xs] [llength $pins] [llength $steps] \
      [join [lmap step $steps {[$step getMaster] getName}] ", "] \
      [latest_arrival [get_pins -of_objects [dict get $clock_nets $name] -filter "direction==input"]]]
    incr moves
  } else {
    set xs {}
    set ys {}
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set location [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / 1000.0}] \
      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / 1000.0}]]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [dict get $clock_nets $name] -load_pins $pins \
      -location $location -buffer_name clock_slew_${buffers}_ -net_name clock_slew_${buffers}_net
    [[sta::sta_to_db_pin [lindex $pins 0]] getNet] setSigType CLOCK
    puts "eco: [llength $pins] registers of $name given a buffer at $location um"
    incr buffers
  }
}
puts "eco: [dict size $slow_clocks] clock nets over $clock_slew_limit ps at registers, $moves leaf buffers moved,\
  $buffers buffers added"

# repair
# Threshold swaps are left to the swap stage, which makes them without the global router's state. With that state
# loaded, a swap takes out the wires of the cell's nets, and on top run 14's route the repair after such swaps
# stopped on a net whose global route then reached 1 of its 10 pins (RSZ-0074).
repair_design

# long nets over the slew limit on their extracted parasitics
# The resizer times a net that it has not changed on its own estimate, which takes a long wire at the layers'
# average resistance. On top run 14's route, repair_design left _41332_/Y at 360 ps at SS: an INVx2 whose
# 200 um net to u_tile7 holds 53.6 fF of wire on the route. 27 pins stayed over the limit at sign-off. Each net
# still over the limit on the timer's own figures takes a buffer halfway between its driver and its loads.
tee -variable text -quiet {report_check_types -max_slew -violators}
set slow_nets {}
foreach line [split $text "\n"] {
  if {![regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s+\(VIOLATED\)} $line -> pin]} continue
  set net [get_nets -of_objects [get_pins $pin]]
  if {$net eq ""} { error "eco: no net on $pin" }
  set dbnet [sta::sta_to_db_net $net]
  if {[$dbnet getSigType] eq "CLOCK" || [$dbnet getFirstOutput] eq "NULL"} continue
  dict set slow_nets [get_full_name $net] [list $net $dbnet]
}
set halfway 0
dict for {name nets} $slow_nets {
  lassign $nets net dbnet
  set xs {}
  set ys {}
  foreach iterm [$dbnet getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} continue
  lassign [[$dbnet getFirstOutput] getAvgXY] found x0 y0
  set x [expr {($x0 + [tcl::mathop::+ {*}$xs] / [llength $xs]) / 2000.0}]
  set y [expr {($y0 + [tcl::mathop::+ {*}$ys] / [llength $ys]) / 2000.0}]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $net -location [list $x $y] \
    -buffer_name slew_${halfway}_ -net_name slew_${halfway}_net
  incr halfway
}
puts [format "eco: %d pins over slew after repair_design, %d nets given a buffer halfway" \
  [regexp -all {\(VIOLATED\)} $text] $halfway]
# A halfway buffer takes every load of its net. On top run 15 one of them, a BUFx4 after a BUFx24, took the 85
# scan-enable pins of the traceback units' symbol registers beside the reorder stage, and sign-off read 36 of its
# pins at up to 333 ps. The buffers' new nets are therefore repaired once more, on their estimates (top run 16,
# whose repairs both aimed 10% under the limits: 2 halfway buffers, and no pin over the limit after this repair).
if {$halfway} {
  repair_design
  tee -variable text -quiet {report_check_types -max_slew -violators}
  puts [format "eco: %d pins over slew after the halfway buffers' repair" [regexp -all {\(VIOLATED\)} $text]]
}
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
# by the database's names, in which a bus bit's brackets are escaped; a net that the repair took out is gone
dict for {name flag} $long_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} { dict set nets $name $net }
}
# pins that an earlier attempt of this stage found without an access point, by their database names
foreach pin [split [string trim $::env(RETRY_PINS)] " "] {
  if {$pin eq ""} continue
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: pin $pin of an earlier attempt not found" }
  set net [$iterm getNet]
  dict set nets [$net getName] $net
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
# the repair never touched. The stage then ends with the pin's name, and make runs it again from its inputs with
# that net's wires taken out too. In top run 17 the router went on from the state that the stopped one had left,
# and ended at 4,700 markers after two such restarts.
# tee runs its command as given, without substitution, so the command is built as a list first.
set route_command [list detailed_route -output_drc $reports/5_3_eco_drc.rpt \
  -droute_end_iter [expr {$::env(ROUTE_ROUNDS) - 1}] -verbose 1]
if {[catch {tee -variable route_log $route_command} message]} {
  if {![regexp {Pin (\S+) does not have access point} $route_log -> pin]} { error $message }
  puts "eco: no access point on $pin"
  exit 3
}
set markers [llength [regexp -all -inline -line {^violation type} [read [open $reports/5_3_eco_drc.rpt]]]]
puts "eco: $markers markers after detailed route"
write_db $build/5_3_eco.odb
