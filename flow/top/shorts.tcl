source flow/common/openroad.tcl
source flow/top/corners.tcl
source flow/top/layers.tcl
set build $::env(BUILD_DIR)
set reports $build/reports

# Short repair on the routed top, after the repair stage and ahead of the threshold swaps, which then recover the
# setup that its new wires cost: on top run 19, with the stage after the swaps, the final report read -4.6 ps.
#
# Each short that the repair stage's router leaves joins two nets, and the traced layout counts every set of nets
# so joined as one short. On top run 19's repair stage, 13 of its 34 such sets lay in one cluster of
# u_control.u_lms_accumulator's gates in the rows north of u_decision_mem2_1's pin edge (x = 195.9 to 198.1 um,
# y = 103.8 to 107.4 um), on M2 to M4 between the gates' own nets: the gates stand too close for their pins to be
# reached. The others lie on M6 over the memories' pin edges. The gates beside a short on M1 to M4 outside a
# memory are therefore spread, with two sites of padding on each side and every other cell where it stands, and the
# wires of every signal net in a short or on a moved gate are laid again. Nets over the slew limit on the repair
# stage's extraction are laid again too, and nets that its router laid far round their pins get new guides (below).
#
# The stage keeps its result only if the router leaves fewer sets of shorted nets than it was given; otherwise its
# input stands, and the log says so.

read_top_corners
read_db $build/5_3_eco.odb
set_kit_rc
set ::clock_tree_built 1
read_constraints constraints/rsse_top.sdc
set_propagated_clock [all_clocks]
foreach corner {SS FF} { read_spef -corner $corner $build/5_3_eco.spef }
set block [ord::get_db_block]

# markers of a router report: a list of {type nets layer x y}, with nets in the database's names
proc read_markers {report} {
  set markers {}
  set type ""
  set nets {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set type [string trim $type]
      set nets {}
    } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
      set nets {}
      foreach source [split [string trim $sources] " "] {
        if {[string match net:* $source]} { lappend nets [string range $source 4 end] }
      }
    } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line \
        -> x0 y0 x1 y1 layer]} {
      lappend markers [list $type $nets $layer [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
    } elseif {[string trim $line] ne ""} {
      error "shorts: unread line in $report: $line"
    }
  }
  close $file
  return $markers
}

# sets of nets that shorts join, counted as the traced layout counts them
proc short_sets {markers} {
  set parent [dict create]
  foreach marker $markers {
    lassign $marker type nets
    if {![string match *Short* $type] || [llength $nets] < 2} continue
    foreach net $nets {
      if {![dict exists $parent $net]} { dict set parent $net $net }
    }
    set root [short_root parent [lindex $nets 0]]
    foreach net [lrange $nets 1 end] {
      set other [short_root parent $net]
      if {$other ne $root} { dict set parent $other $root }
    }
  }
  set roots {}
  dict for {net up} $parent { dict set roots [short_root parent $net] 1 }
  return [dict size $roots]
}
proc short_root {parent_name net} {
  upvar $parent_name parent
  while {[dict get $parent $net] ne $net} { set net [dict get $parent $net] }
  return $net
}

set given_report $reports/5_3_eco_drc.rpt
set markers [read_markers $given_report]
set given [short_sets $markers]
puts "shorts: [llength $markers] markers and $given sets of shorted nets given"

# the memories' outlines, in um
set memories {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend memories [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] [expr {[$box xMax] / 1000.0}] \
    [expr {[$box yMax] / 1000.0}]]
}
proc over_memory {x y} {
  foreach box $::memories {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
  }
  return 0
}

# nets to lay again, by database name
set nets {}
set spots {}
foreach marker $markers {
  lassign $marker type names layer x y
  if {![string match *Short* $type]} continue
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "shorts: net $name of a marker not found" }
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] $net
  }
  if {[regexp {^(M[1-4]|V[1-3])$} $layer] && ![over_memory $x $y]} { lappend spots [list $x $y] }
}
set shorted [dict size $nets]
tee -variable text -quiet {report_check_types -max_slew -violators}
set slow 0
foreach line [split $text "\n"] {
  if {![regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s+\(VIOLATED\)} $line -> pin]} continue
  set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin]]]
  if {[$net getSigType] in {POWER GROUND}} continue
  if {![dict exists $nets [$net getName]]} { incr slow }
  dict set nets [$net getName] $net
}

# Nets that the repair stage's router laid far round their pins' box. The incremental global router routes again only
# the nets whose pins moved: a net whose wires are taken out is laid again along its old guides. On top run 19's
# repair stage it gave 17 of the new buffers' nets guides round u_tile1's outline, 322.5 um of wire for net10417 on
# pins 46.1 um apart (top run 18: 58.6 um), and the short repair of top run 20 laid them again along those guides:
# 58 pins over the slew limit at sign-off, worst 850.5 ps, and the worst setup path through net10442 (240.0 um on
# 52.5 um). Such a net's guides are replaced by its pins' box on every routing layer, widened by two um, so that the
# detailed router lays it inside that box.
# the length of a routed net's wire, in um
proc wire_length {wire} {
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set length 0
  set last {}
  while 1 {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VWIRE]} {
      set last {}
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      if {[llength $last]} {
        set length [expr {$length + abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    }
  }
  odb::delete_dbWireDecoder $decoder
  return [expr {$length / 1000.0}]
}
set detour_ratio 2.0
set detour_extra 40.0
set detour_margin 2000
set detours {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getBTerms]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { error "shorts: no pin shape for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} continue
  set x0 [tcl::mathfunc::min {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y1 [tcl::mathfunc::max {*}$ys]
  set span [expr {($x1 - $x0 + $y1 - $y0) / 1000.0}]
  set length [wire_length $wire]
  if {$length <= $detour_ratio * $span + $detour_extra} continue
  dict set detours [$net getName] [list $net $x0 $y0 $x1 $y1]
  puts [format "shorts: %s laid %.1f um on pins %.1f um apart" [$net getName] $length $span]
  if {![dict exists $nets [$net getName]]} { incr slow }
  dict set nets [$net getName] $net
}

# gates within 1 um of a short on M1 to M4 outside the memories
set reach 1000
set gates {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} continue
  if {[[$inst getMaster] getType] ne "CORE"} continue
  set box [$inst getBBox]
  foreach spot $spots {
    lassign $spot x y
    set x [expr {round($x * 1000)}]
    set y [expr {round($y * 1000)}]
    if {$x >= [$box xMin] - $reach && $x <= [$box xMax] + $reach && $y >= [$box yMin] - $reach && \
        $y <= [$box yMax] + $reach} {
      lappend gates $inst
      break
    }
  }
}
set filler_pattern {^(FILLER|DECAP)}
set gates [lmap inst $gates {expr {[regexp $filler_pattern [[$inst getMaster] getName]] ? [continue] : $inst}}]
puts "shorts: [llength $spots] shorts on M1 to M4 outside the memories, [llength $gates] gates beside them,\
  $shorted nets in shorts and $slow more over the slew limit or laid round"

set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
set_layer_adjustments $::env(LAYER_ADJUSTMENT)
remove_fillers
global_route -start_incremental

set before {}
foreach inst $gates { dict set before [$inst getName] [$inst getLocation] }
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $before [$inst getName]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
# the timer's cells of the gates, found through the database, whose names escape a bus bit's brackets
set cells {}
foreach cell [get_cells *] {
  if {[dict exists $before [[sta::sta_to_db_inst $cell] getName]]} { lappend cells $cell }
}
if {[llength $cells] != [llength $gates]} { error "shorts: [llength $cells] of [llength $gates] gates found" }
if {[llength $gates]} {
  set_placement_padding -instances $cells -left 2 -right 2
  detailed_placement
  set_placement_padding -instances $cells -left 0 -right 0
}
foreach inst $locked { $inst setPlacementStatus PLACED }
set moved 0
foreach inst $gates {
  if {[$inst getLocation] eq [dict get $before [$inst getName]]} continue
  incr moved
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] $net
  }
}
fill_rows
check_placement -verbose
global_connect

dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "shorts: $moved gates moved, [dict size $nets] nets laid again"
global_route -end_incremental -congestion_report_file $reports/5_3_shorts_congestion.rpt

# guides of the nets laid round: the pins' box on each routing layer, and each pin's own spot on M1 for its access
set tech [ord::get_db_tech]
set die [$block getDieArea]
set routing_layers {}
lassign [split $::env(ROUTING_LAYERS) -] bottom top
for {set level [string range $bottom 1 end]} {$level <= [string range $top 1 end]} {incr level} {
  set layer [$tech findLayer M$level]
  if {$layer eq "NULL"} { error "shorts: no layer M$level" }
  lappend routing_layers $layer
}
set pin_layer [$tech findLayer M1]
set pin_margin 570
dict for {name entry} $detours {
  lassign $entry net x0 y0 x1 y1
  set x0 [expr {max([$die xMin], $x0 - $detour_margin)}]
  set y0 [expr {max([$die yMin], $y0 - $detour_margin)}]
  set x1 [expr {min([$die xMax], $x1 + $detour_margin)}]
  set y1 [expr {min([$die yMax], $y1 + $detour_margin)}]
  $net clearGuides
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set guide [odb::dbGuide_create $net $pin_layer [lindex $routing_layers 0] \
      [odb::new_Rect [expr {[$box xMin] - $pin_margin}] [expr {[$box yMin] - $pin_margin}] \
        [expr {[$box xMax] + $pin_margin}] [expr {[$box yMax] + $pin_margin}]] 0]
    $guide setIsConnectedToTerm 1
  }
  foreach layer $routing_layers next [concat [lrange $routing_layers 1 end] [list [lindex $routing_layers end]]] {
    odb::dbGuide_create $net $layer $next [odb::new_Rect $x0 $y0 $x1 $y1] 0
  }
}
puts "shorts: [dict size $detours] nets laid round given their pins' box as guides"

set route_command [list detailed_route -output_drc $reports/5_3_shorts_drc.rpt \
  -droute_end_iter [expr {$::env(ROUTE_ROUNDS) - 1}] -verbose 1]
if {[catch {tee -variable route_log $route_command} message]} {
  if {![regexp {Pin (\S+) does not have access point} $route_log -> pin]} { error $message }
  puts "shorts: no access point on $pin"
  exit 3
}
set markers [read_markers $reports/5_3_shorts_drc.rpt]
set left [short_sets $markers]
puts "shorts: [llength $markers] markers and $left sets of shorted nets after detailed route"
if {$left < $given} {
  write_db $build/5_3_shorts.odb
  puts "shorts: result kept"
} else {
  file copy -force $build/5_3_eco.odb $build/5_3_shorts.odb
  file copy -force $given_report $reports/5_3_shorts_drc.rpt
  puts "shorts: result not kept, the repair stage's database stands"
}
