source flow/common/openroad.tcl
set build $::env(BUILD_DIR)
set reports $build/reports

# Pad clearance on the slew repair's route, the last stage that routes.
#
# Where an M5 strap crosses an M2 rail, the grid's stacked vias leave an M3 pad 90 nm wide and 34 nm tall, across
# the neighbouring M3 tracks. On one side of a strap the next track's wire stands 15 nm from the pads' ends, under
# the kit's 18 nm spacing (rule M3.S.1). The router marks a signal wire there but can leave it, and sign-off's DRC
# does not report the gap, since it lies at a short edge (``make check-metal-gaps`` measures it). For each M3
# spacing marker between a signal net and a grid pad, every M3 track whose wire would stand closer than the
# spacing to the end of a pad of the same strap, within WINDOW um along the strap, is blocked over that pad's
# height, on both sides of the strap; the marker's signal nets lose their wires and the detailed router lays them
# again along their guides. A blockage at the marked pad alone moves the wire to the next pad down the track (top
# run 24's probe), so the whole stretch of the strap is blocked. The blockages are taken out before the database
# is written.
#
# The stage keeps its route only if fewer such markers remain, no more markers in all and no more sets of shorted
# nets; otherwise its input stands, and the log says so.

set window [expr {round($::env(PADS_WINDOW) * 1000)}]
read_db $build/5_3_slew.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m3 [$tech findLayer M3]
if {$m3 eq "NULL"} { error "pads: no layer M3" }
if {[$m3 getDirection] ne "VERTICAL"} { error "pads: M3 is not vertical" }
set half_width [expr {[$m3 getWidth] / 2}]
set spacing [$m3 getSpacing]

# markers of a router report: a list of {type nets layer x0 y0 x1 y1}, coordinates in database units
proc read_markers {report} {
  set units [[ord::get_db_block] getDefUnits]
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
      set box {}
      foreach value [list $x0 $y0 $x1 $y1] { lappend box [expr {round($value * $units)}] }
      lappend markers [list $type $nets $layer {*}$box]
    } elseif {[string trim $line] ne ""} {
      error "pads: unread line in $report: $line"
    }
  }
  close $file
  return $markers
}
# markers on M3 between a signal net and the grid
proc grid_markers {markers} {
  set found {}
  foreach marker $markers {
    lassign $marker type nets layer
    if {$type eq "Metal Spacing" && $layer eq "M3" && ("VDD" in $nets || "VSS" in $nets)} { lappend found $marker }
  }
  return $found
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
proc microns {value} {
  return [format %.3f [expr {$value / double([[ord::get_db_block] getDefUnits])}]]
}

set given_report $reports/5_3_slew_drc.rpt
set given_markers [read_markers $given_report]
set given [grid_markers $given_markers]
set given_sets [short_sets $given_markers]
puts "pads: [llength $given_markers] markers, [llength $given] of them M3 markers against the grid, and $given_sets\
  sets of shorted nets given"
if {[llength $given] == 0} {
  file copy -force $build/5_3_slew.odb $build/5_3_pads.odb
  file copy -force $given_report $reports/5_3_pads_drc.rpt
  puts "pads: no marker against the grid, the slew repair's database stands"
  exit
}

# the grid's shapes on M3, the stacked vias' pads among them: {supply x0 y0 x1 y1}
set pads {}
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  if {$net eq "NULL"} { error "pads: no net $supply" }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        if {[$sbox getTechLayer] eq $m3} {
          lappend pads [list $supply [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} { set via [$sbox getTechVia] }
      lassign [$sbox getViaXY] x y
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] ne $m3} continue
        lappend pads [list $supply [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] \
          [expr {$y + [$box yMax]}]]
      }
    }
  }
}
puts "pads: [llength $pads] grid shapes on M3"

# M3 track centres
set grid [$block findTrackGrid $m3]
if {$grid eq "NULL"} { error "pads: no M3 track grid" }
set tracks [lsort -integer -unique [$grid getGridX]]
if {[llength $tracks] == 0} { error "pads: the M3 track grid holds no track" }
# the centre of the first track at or right of x, and of the last track at or left of x
proc track_right {x} {
  set index [lsearch -sorted -integer -bisect $::tracks $x]
  if {$index >= 0 && [lindex $::tracks $index] == $x} { return $x }
  return [lindex $::tracks [expr {$index + 1}]]
}
proc track_left {x} {
  set index [lsearch -sorted -integer -bisect $::tracks $x]
  return [lindex $::tracks $index]
}

set blocked [dict create]
set blockages {}
set nets [dict create]
foreach marker $given {
  lassign $marker type names layer x0 y0 x1 y1
  set found {}
  foreach pad $pads {
    lassign $pad supply pad_x0 pad_y0 pad_x1 pad_y1
    if {$supply in $names && $pad_x0 <= $x1 && $pad_x1 >= $x0 && $pad_y0 <= $y1 && $pad_y1 >= $y0} {
      set found $pad
      break
    }
  }
  if {$found eq {}} { error "pads: no grid pad at the marker $marker" }
  lassign $found supply strap_x0 - strap_x1 -
  set centre_y [expr {($y0 + $y1) / 2}]
  puts "pads: marker $type on [join $names {, }] at ([microns $x0], [microns $y0]) - ([microns $x1], [microns $y1]),\
    $supply pad x = [microns $strap_x0] to [microns $strap_x1]"
  # tracks beside the strap whose wire's edge would stand closer than the spacing to its pads' ends
  set beside {}
  set track [track_right $strap_x1]
  while {$track ne "" && $track - $half_width - $strap_x1 < $spacing} {
    if {$track - $half_width >= $strap_x1} { lappend beside $track }
    set track [track_right [expr {$track + 1}]]
  }
  set track [track_left $strap_x0]
  while {$track ne "" && $strap_x0 - $track - $half_width < $spacing} {
    if {$track + $half_width <= $strap_x0} { lappend beside $track }
    set track [track_left [expr {$track - 1}]]
  }
  if {[llength $beside] == 0} { error "pads: no M3 track stands beside the strap at the marker $marker" }
  # a stacked via leaves two M3 shapes at one pad (the enclosures of its lower and upper cuts): one blockage a pad
  # and track, over the taller of them
  set spans [dict create]
  foreach pad $pads {
    lassign $pad pad_supply pad_x0 pad_y0 pad_x1 pad_y1
    set pad_y [expr {($pad_y0 + $pad_y1) / 2}]
    if {$pad_x0 != $strap_x0 || $pad_x1 != $strap_x1 || abs($pad_y - $centre_y) > $window} continue
    if {[dict exists $spans $pad_y]} {
      lassign [dict get $spans $pad_y] low high
      dict set spans $pad_y [list [expr {min($low, $pad_y0)}] [expr {max($high, $pad_y1)}]]
    } else {
      dict set spans $pad_y [list $pad_y0 $pad_y1]
    }
  }
  set count 0
  dict for {pad_y span} $spans {
    lassign $span pad_y0 pad_y1
    foreach track $beside {
      if {[dict exists $blocked "$track $pad_y"]} continue
      dict set blocked "$track $pad_y" 1
      lappend blockages [odb::dbObstruction_create $block $m3 [expr {$track - $half_width}] $pad_y0 \
        [expr {$track + $half_width}] $pad_y1]
      incr count
    }
  }
  puts "pads: M3 tracks at x = [join [lmap track $beside {microns $track}] {, }] um blocked beside [dict size $spans]\
    pads of the strap from y = [microns [lindex [lsort -integer [dict keys $spans]] 0]] to\
    [microns [lindex [lsort -integer [dict keys $spans]] end]] um ($count blockages)"
  foreach name $names {
    if {$name in {VDD VSS}} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {\\ ""} $name]] }
    if {$net eq "NULL"} { error "pads: no net $name" }
    if {[llength [$net getGuides]] == 0} { error "pads: net $name has no guides" }
    dict set nets [$net getName] $net
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "pads: [llength $blockages] blockages, [dict size $nets] nets laid again along their guides"

set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
set route_command [list detailed_route -output_drc $reports/5_3_pads_drc.rpt \
  -droute_end_iter [expr {$::env(ROUTE_ROUNDS) - 1}] -verbose 1]
if {[catch {tee -variable route_log $route_command} message]} { error $message }
foreach blockage $blockages { odb::dbObstruction_destroy $blockage }
set markers [read_markers $reports/5_3_pads_drc.rpt]
set left [grid_markers $markers]
set left_sets [short_sets $markers]
puts "pads: [llength $markers] markers, [llength $left] of them M3 markers against the grid, and $left_sets sets of\
  shorted nets after detailed route"
foreach marker $left {
  lassign $marker type names layer x0 y0 x1 y1
  puts "pads: left $type on [join $names {, }] at ([microns $x0], [microns $y0]) - ([microns $x1], [microns $y1])"
}
if {[llength $left] < [llength $given] && [llength $markers] <= [llength $given_markers] && $left_sets <= $given_sets} {
  write_db $build/5_3_pads.odb
  puts "pads: result kept"
} else {
  file copy -force $build/5_3_slew.odb $build/5_3_pads.odb
  file copy -force $given_report $reports/5_3_pads_drc.rpt
  puts "pads: result not kept, the slew repair's database stands"
}
