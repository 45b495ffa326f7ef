source flow/common/openroad.tcl
source flow/top/corners.tcl
source flow/top/layers.tcl
set build $::env(BUILD_DIR)
set reports $build/reports

# Slew repair on the short repair's route, ahead of the threshold swaps, timed on the short repair's extraction.
#
# A net over the slew limit there is one of two kinds. Either its router laid it far round its pins, and it is laid
# again inside its pins' box, with the guides that the short repair gives (the incremental global router routes
# again only nets whose pins moved); on top run 21 slew_0_net10472 ran 236.3 um on pins 100.0 um apart, against
# 103.9 um on top run 18, and slewed at every corner. Or its driver is too weak for a wire laid along its pins; on
# top run 21 a BUFx2 drove _10233_'s ten loads over 175.1 um, 378.8 ps at SS and 345.0 ps at TT. Such a driver
# takes the same cell three times as strong; a driver of which the kit has no stronger cell takes a BUFx6f beside it
# that drives the net's loads (top run 22: two OA21x2 over about 175 um each, 343.6 ps and 326.6 ps at SS). New and
# changed cells are legalised with every other cell where it stands, and the nets of every changed or moved cell are
# laid again.
#
# The stage keeps its result only if the router leaves no more sets of shorted nets than it was given; otherwise
# its input stands, and the log says so.

read_top_corners
read_db $build/5_3_shorts.odb
set_kit_rc
set ::clock_tree_built 1
read_constraints constraints/rsse_top.sdc
set_propagated_clock [all_clocks]
foreach corner {SS FF} { read_spef -corner $corner $build/5_3_shorts.spef }
set block [ord::get_db_block]

# markers of a router report: a list of {type nets}, with nets in the database's names
proc read_markers {report} {
  set markers {}
  set type ""
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set type [string trim $type]
    } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
      set nets {}
      foreach source [split [string trim $sources] " "] {
        if {[string match net:* $source]} { lappend nets [string range $source 4 end] }
      }
      lappend markers [list $type $nets]
    } elseif {[regexp {^\s*bbox = } $line]} {
    } elseif {[string trim $line] ne ""} {
      error "slew: unread line in $report: $line"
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

set given_report $reports/5_3_shorts_drc.rpt
set given [short_sets [read_markers $given_report]]
puts "slew: $given sets of shorted nets given"

# nets over the limit on the short repair's extraction, at SS and FF
tee -variable text -quiet {report_check_types -max_slew -violators}
set slow_nets {}
set sta_nets {}
foreach line [split $text "\n"] {
  if {![regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s+\(VIOLATED\)} $line -> pin]} continue
  set sta_net [get_nets -of_objects [get_pins $pin]]
  set net [sta::sta_to_db_net $sta_net]
  if {$net eq "NULL"} { error "slew: no net on $pin" }
  if {[$net getSigType] in {POWER GROUND CLOCK} || [$net getFirstOutput] eq "NULL"} continue
  dict set slow_nets [$net getName] $net
  dict set sta_nets [$net getName] $sta_net
}
puts "slew: [regexp -all {\(VIOLATED\)} $text] pins over the limit on [dict size $slow_nets] nets"

# the same cell three times as strong, where the kit has it
set stronger {
  BUFx2 BUFx6f BUFx3 BUFx8 BUFx4 BUFx12 BUFx4f BUFx12 BUFx5 BUFx16f BUFx6f BUFx16f
  INVx1 INVx3 INVx2 INVx6 INVx3 INVx8 INVx4 INVx11 INVx5 INVx13
  SDFHx1 SDFHx3 SDFHx2 SDFHx4 SDFLx1 SDFLx3 SDFLx2 SDFLx4
}
set detour_ratio 1.5
set detour_extra 20.0
set detours {}
set upsized {}
set buffered {}
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation]] }
dict for {name net} $slow_nets {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { error "slew: no pin shape on $name" }
    lappend xs $x
    lappend ys $y
  }
  set x0 [tcl::mathfunc::min {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y1 [tcl::mathfunc::max {*}$ys]
  set span [expr {($x1 - $x0 + $y1 - $y0) / 1000.0}]
  set wire [$net getWire]
  if {$wire eq "NULL"} { error "slew: $name has no wire" }
  set length [wire_length $wire]
  set driver [[$net getFirstOutput] getInst]
  set master [[$driver getMaster] getName]
  if {$length > $detour_ratio * $span + $detour_extra} {
    dict set detours $name [list $net $x0 $y0 $x1 $y1]
    puts [format "slew: %s laid %.1f um on pins %.1f um apart, laid again in their box" $name $length $span]
  } elseif {[regexp {^([A-Z]+x[0-9]+f?)_ASAP7_75t_(L|R|SL)$} $master -> cell flavour] && [dict exists $stronger $cell]} {
    set new [[ord::get_db] findMaster [dict get $stronger $cell]_ASAP7_75t_$flavour]
    if {$new eq "NULL"} { error "slew: no [dict get $stronger $cell]_ASAP7_75t_$flavour" }
    dict set upsized [$driver getName] [list $driver $new]
    puts [format "slew: %s laid %.1f um on pins %.1f um apart, driver %s from %s to %s" $name $length $span \
      [$driver getName] $master [$new getName]]
  } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
    lassign [[$net getFirstOutput] getAvgXY] found x y
    dict set buffered $name [list [dict get $sta_nets $name] $x $y \
      BUFx6f_ASAP7_75t_$flavour]
    puts [format "slew: %s laid %.1f um on pins %.1f um apart, driver %s (%s) given a BUFx6f beside it" $name \
      $length $span [$driver getName] $master]
  } else {
    error "slew: $name's driver [$driver getName] is $master, which the stage cannot mend"
  }
}

set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
set_layer_adjustments $::env(LAYER_ADJUSTMENT)
remove_fillers
global_route -start_incremental

dict for {name entry} $upsized {
  lassign $entry inst master
  $inst swapMaster $master
}
set count 0
dict for {name entry} $buffered {
  lassign $entry net x y cell
  insert_buffer -buffer_cell $cell -net $net -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name slew_drive_${count}_ -net_name slew_drive_${count}_net
  incr count
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $upsized [$inst getName]] || \
      ![dict exists $before [$inst getName]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
fill_rows
check_placement -verbose
global_connect

# wires of every net on a changed or moved cell, and of the nets laid round, are laid again
set nets {}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getMaster] [$inst getLocation]]} continue
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
  incr moved
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] $net
  }
}
dict for {name entry} $detours { dict set nets $name [lindex $entry 0] }
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "slew: [dict size $upsized] drivers made stronger, [dict size $buffered] given a buffer, $moved cells changed or moved, [dict size $nets] nets laid again"
global_route -end_incremental -congestion_report_file $reports/5_3_slew_congestion.rpt

# guides of the nets laid round: the pins' box on each routing layer, widened by two um, and each pin's own spot on
# M1 for its access
set tech [ord::get_db_tech]
set die [$block getDieArea]
set routing_layers {}
lassign [split $::env(ROUTING_LAYERS) -] bottom top
for {set level [string range $bottom 1 end]} {$level <= [string range $top 1 end]} {incr level} {
  set layer [$tech findLayer M$level]
  if {$layer eq "NULL"} { error "slew: no layer M$level" }
  lappend routing_layers $layer
}
set pin_layer [$tech findLayer M1]
set pin_margin 570
set detour_margin 2000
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

set route_command [list detailed_route -output_drc $reports/5_3_slew_drc.rpt \
  -droute_end_iter [expr {$::env(ROUTE_ROUNDS) - 1}] -verbose 1]
if {[catch {tee -variable route_log $route_command} message]} { error $message }
set markers [read_markers $reports/5_3_slew_drc.rpt]
set left [short_sets $markers]
puts "slew: [llength $markers] markers and $left sets of shorted nets after detailed route"
if {$left <= $given} {
  write_db $build/5_3_slew.odb
  puts "slew: result kept"
} else {
  file copy -force $build/5_3_shorts.odb $build/5_3_slew.odb
  file copy -force $given_report $reports/5_3_slew_drc.rpt
  puts "slew: result not kept, the short repair's database stands"
}
