source flow/common/openroad.tcl
source flow/top/corners.tcl
set build $::env(BUILD_DIR)

read_top_corners
read_db $build/3_place.odb
read_constraints constraints/rsse_top.sdc
set_kit_rc
set_routing_layers -signal $::env(ROUTING_LAYERS)
set_kit_dont_use
# clock wires are estimated on M5, which the router gives them, instead of the platform's 51 ohm/um average
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master {name} {
  return [[ord::get_db] findMaster $name]
}

proc location {inst} {
  global dbu
  lassign [$inst getLocation] x y
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc clock_buffer {name cell x y input output} {
  global block dbu
  set inst [odb::dbInst_create $block [master $cell] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

# A hand-built tree buffer stands on the legal site nearest its planned place that no fixed cell covers, and is
# fixed there, so that legalization moves the band's cells around it instead. Left movable, a tap in a full
# pair gap was pushed 13 um off the band's middle and reached one of its two tiles 36 ps later than the other.
proc settle {inst} {
  global block dbu
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  set reach [expr {round(5.0 * $dbu)}]
  set fixed {}
  foreach other [$block getInsts] {
    if {$other eq $inst || [$other getPlacementStatus] ni {FIRM LOCKED COVER}} continue
    set other_box [$other getBBox]
    if {[$other_box yMax] < $y - $reach || [$other_box yMin] > $y + $reach} continue
    lappend fixed [list [$other_box xMin] [$other_box yMin] [$other_box xMax] [$other_box yMax]]
  }
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] - [$box yMin] != [$master getHeight] || abs([$box yMin] - $y) > $reach} continue
    set site [[$row getSite] getWidth]
    set x_low [$box xMin]
    set x_high [expr {[$box xMax] - [$master getWidth]}]
    if {$x_high < $x_low} continue
    set snapped [expr {$x_low + $site * round(double(min(max($x, $x_low), $x_high) - $x_low) / $site)}]
    foreach offset {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 8 -8 10 -10 12 -12} {
      set candidate [expr {$snapped + $offset * $site}]
      if {$candidate < $x_low || $candidate > $x_high} continue
      set cost [expr {abs($candidate - $x) + abs([$box yMin] - $y)}]
      if {$best ne "" && $cost >= [lindex $best 0]} continue
      set right [expr {$candidate + [$master getWidth]}]
      set clear 1
      foreach other $fixed {
        lassign $other other_left other_low other_right other_high
        if {$other_left < $right && $candidate < $other_right && $other_low < [$box yMax] && [$box yMin] < $other_high} {
          set clear 0
          break
        }
      }
      if {$clear} { set best [list $cost $candidate [$box yMin] [$row getOrient]] }
    }
  }
  if {$best eq ""} { error "clock: no free site for [$inst getName]" }
  lassign $best cost x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# a net named like its driving buffer reads in SPEF as a pin of that buffer, and OpenSTA then drops its parasitics
# A net made here is a clock net by type, as the tree builder's are: the global router gives only such nets the
# clock layers, and took the h-tree's nets down to M2 and M3 while they were signals.
proc new_net {name} {
  global block
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  return $net
}

# rising clock arrival at a pin at the slow corner, in ps
proc arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

# The top's registers are aimed at the middle of the tiles' own register window, so that the spread over all
# nine instances is no wider than a tile's.
set tile_window [expr {([tile_latency SS min] + [tile_latency SS max]) / 2.0}]
puts [format "clock: tile insertion %.1f to %.1f ps at SS" [tile_latency SS min] [tile_latency SS max]]

# column taps
# Each column has a tile driver in the gap between memory pairs nearest its tiles' clock pins, and a register tap
# at the same x in the south strip.
set core_net [[$block findBTerm core_clk] getNet]
set tiles {}
set pin_x {}
foreach iterm [$core_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] ne "rsse_tile"} continue
  regexp {u_tile(\d+)} [$inst getName] -> index
  dict set tiles $index $iterm
}
for {set column 0} {$column < 4} {incr column} {
  lappend pin_x [expr {double([[[dict get $tiles $column] getBBox] xMin]) / $dbu}]
}
set band_y 87.0
# Over a memory only M6 runs east to west, and the signal nets take it, so the trunk's centre and the h-tree's
# branches stand in the south cell strip, where M4 and M6 both do, and so do the register taps. The tile drivers
# stand in the gaps between the rows, halfway between their two tiles.
set strip_y 66.0
set die_width [expr {double([[$block getDieArea] dx]) / $dbu}]
set pair_pitch [expr {($die_width - 4.0) / 10.0}]
set tap_x {}
foreach x $pin_x {
  lappend tap_x [expr {2.0 + $pair_pitch * round(($x - 2.0) / $pair_pitch)}]
}
set centre_x [expr {$die_width / 2.0}]
set west_x [expr {([lindex $tap_x 0] + [lindex $tap_x 1]) / 2.0}]
set east_x [expr {([lindex $tap_x 2] + [lindex $tap_x 3]) / 2.0}]
set boundaries [list [expr {([lindex $pin_x 0] + [lindex $pin_x 1]) / 2.0}] $centre_x \
  [expr {([lindex $pin_x 2] + [lindex $pin_x 3]) / 2.0}]]
proc column_of {x} {
  global boundaries
  set column 0
  foreach boundary $boundaries { if {$x > $boundary} { incr column } }
  return $column
}

# memory clock gates
# The memories' gates leave the tree builder's view and are hung on the built tree afterwards, ahead of the
# registers that launch into them.
set memory_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set only_memory 1
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] ne $inst && ![string match fakeregfile* [[[$iterm getInst] getMaster] getName]]} { set only_memory 0 }
  }
  if {$only_memory} {
    lappend memory_gates $inst
    [$inst findITerm CLK] disconnect
    # the wrapper's smallest gate gives the memory's 25 fF clock pin a slew near 400 ps at SS
    $inst swapMaster [master ICGx4_ASAP7_75t_L]
  }
}

# gates by column
# A gate whose registers spread over several columns is copied into each of them, so that every column's
# registers hang below its own tap. A column's share above the group size is split further by position, because
# a deep tree below one gate arrives far behind the column's shallow ones.
set group_size 256
set gates {}
foreach iterm [$core_net getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}
proc by_x {a b} {
  return [expr {[lindex [location [$a getInst]] 0] < [lindex [location [$b getInst]] 0] ? -1 : 1}]
}
set column_gates {}
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm getInst] eq $gate} continue
    dict lappend sinks [column_of [lindex [location [$iterm getInst]] 0]] $iterm
  }
  set groups {}
  dict for {column members} $sinks {
    set members [lsort -command by_x $members]
    set count [expr {int(ceil(double([llength $members]) / $group_size))}]
    set size [expr {int(ceil(double([llength $members]) / $count))}]
    for {set group 0} {$group < $count} {incr group} {
      lappend groups [list $column $group [lrange $members [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]]
    }
  }
  set home [column_of [lindex [location $gate] 0]]
  if {![dict exists $sinks $home]} { set home [lindex [dict keys $sinks] 0] }
  foreach entry $groups {
    lassign $entry column group members
    if {$column == $home && $group == 0} {
      dict lappend column_gates $home $gate
      continue
    }
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_column${column}_$group"]
    foreach pin {ENA SE} { [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet] }
    [$copy findITerm CLK] connect $core_net
    set copy_net [new_net "[$gated getName]_column${column}_$group"]
    [$copy findITerm GCLK] connect $copy_net
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $members {
      lassign [location [$iterm getInst]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      $iterm disconnect
      $iterm connect $copy_net
    }
    set count [llength $members]
    $copy setLocation [expr {round($sum_x / $count * $dbu)}] [expr {round($sum_y / $count * $dbu)}]
    $copy setPlacementStatus PLACED
    dict lappend column_gates $column $copy
    puts [format "clock: %s copied into column %d, group %d, for %d registers" [$gate getName] $column $group $count]
  }
}

# trunk
# From the pin at the southwest corner along the band's south strip to its centre, where most of the delay
# sits, since the trunk is shared by every launch and capture.
set trunk_cell BUFx24_ASAP7_75t_L
set trunk_root [new_net clock_trunk_root]
clock_buffer clock_trunk_0 $trunk_cell 1.0 65.0 $core_net $trunk_root
set centre [new_net clock_centre]
settle [clock_buffer clock_trunk_1 $trunk_cell $centre_x $strip_y $trunk_root $centre]

# h-tree
# The centre drives a west and an east branch, each of which drives two column taps at equal distance.
set west [new_net clock_branch_west]
set east [new_net clock_branch_east]
set branch_cell BUFx16f_ASAP7_75t_L
settle [clock_buffer clock_branch_west $branch_cell $west_x $strip_y $centre $west]
settle [clock_buffer clock_branch_east $branch_cell $east_x $strip_y $centre $east]
set tap_nets {}
set band_nets {}
for {set column 0} {$column < 4} {incr column} {
  set branch_net [expr {$column < 2 ? $west : $east}]
  # The column's two tile pins take a driver of their own in the pair gap at the band's middle, whose net runs
  # only north and south to them, so that every column's tiles see the same load and wire. In top run 12 the tap
  # drove the tiles together with the column's gates, whose wires spread east and west over up to 80 um across
  # the memory row, and the tiles' first buffers differed by 17 ps at SS between columns.
  set tile_net [new_net clock_tile_$column]
  settle [clock_buffer clock_tile_$column $branch_cell [lindex $tap_x $column] $band_y $branch_net $tile_net]
  foreach index [list $column [expr {$column + 4}]] {
    set iterm [dict get $tiles $index]
    $iterm disconnect
    $iterm connect $tile_net
  }
  # The register tap stands in the south strip, where M4 and M6 both run east to west, so that its wires to the
  # column's gates leave the M6 tracks over the memories to the signal nets. In top run 12 the tap and branch
  # nets ran on M6 across the memory row at its middle, where the detailed router's markers gathered.
  set tap [new_net clock_tap_$column]
  lappend tap_nets $tap
  settle [clock_buffer clock_tap_$column $branch_cell [lindex $tap_x $column] $strip_y $branch_net $tap]
  set band [new_net clock_band_$column]
  lappend band_nets $band
  settle [clock_buffer clock_band_$column BUFx12f_ASAP7_75t_L [lindex $tap_x $column] [expr {$strip_y + 1.08}] $tap $band]
}

# band registers
# Gates hang on the tap itself, since their own trees are deep, and free registers below the band buffer.
foreach iterm [$core_net getITerms] {
  set inst [$iterm getInst]
  if {$inst eq [$block findInst clock_trunk_0]} continue
  set column [column_of [lindex [location $inst] 0]]
  $iterm disconnect
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $iterm connect [lindex $tap_nets $column]
  } else {
    $iterm connect [lindex $band_nets $column]
  }
}

# ring clock
set ring_net [[$block findBTerm ring_clk] getNet]

# column trees
# The tree builder works below the band taps and the gates, and leaves trunk, h-tree and tile pins as built.
set tree_nets [list [$ring_net getName]]
foreach net $band_nets { lappend tree_nets [$net getName] }
foreach column [dict keys $column_gates] {
  foreach gate [dict get $column_gates $column] { lappend tree_nets [[[$gate findITerm GCLK] getNet] getName] }
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] eq $ring_net} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -clk_nets $tree_nets -root_buf BUFx12f_ASAP7_75t_L -buf_list $clock_buffers \
  -sink_clustering_enable -balance_levels -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# memory clocks
# Each column's memory gates hang on a branch of their own, taken from the h-tree branch ahead of the tap, so
# that the memories can lead the column's registers by about 60 ps. The branches exist before the balance, so
# that the taps carry their final load while it is measured.
set memory_lead 60.0
set memory_branches {}
for {set column 0} {$column < 4} {incr column} {
  set memory_net [new_net clock_memory_$column]
  # beside the tile driver in the pair gap, among the memories' gates, which spread over 24 ps at SS when the
  # branch buffer stood in the south strip with the register tap
  lassign [location [$block findInst clock_tile_$column]] x y
  set branch [$block findInst [expr {$column < 2 ? "clock_branch_west" : "clock_branch_east"}]]
  settle [clock_buffer clock_memory_$column BUFx8_ASAP7_75t_L $x [expr {$y - 1.08}] [[$branch findITerm Y] getNet] \
    $memory_net]
  foreach gate $memory_gates {
    if {[column_of [lindex [location $gate] 0]] == $column} { [$gate findITerm CLK] connect $memory_net }
  }
  lappend memory_branches [list [[$block findInst clock_memory_$column] findITerm A] $memory_net $memory_lead]
}

# balance
# Every branch, below a band buffer, a gate or a memory branch buffer, is brought to the target by delay
# buffers ahead of it.
set delay_cell BUFx2_ASAP7_75t_L
proc sink_mean {net} {
  # mean arrival at the register and memory clock pins below a net, through buffers and gates
  set sum 0.0
  set count 0
  set front [list $net]
  while {[llength $front]} {
    set next {}
    foreach each $front {
      foreach iterm [$each getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        if {[string match BUF* $cell] || [string match ICG* $cell] || [string match INV* $cell]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
          }
        } elseif {$cell ne "rsse_tile"} {
          set sum [expr {$sum + [arrival [$inst getName]/[[$iterm getMTerm] getName]]}]
          incr count
        }
      }
    }
    set front $next
  }
  return [list [expr {$count ? $sum / $count : 0.0}] $count]
}

proc delay_ahead {iterm steps} {
  # a chain of delay buffers between a clock pin and its net
  global delay_cell block delay_index
  set inst [$iterm getInst]
  set net [$iterm getNet]
  lassign [location $inst] x y
  for {set step 0} {$step < $steps} {incr step} {
    set name "[$inst getName]_delay[incr delay_index]"
    set buffer_net [new_net "${name}_clock"]
    set buffer [clock_buffer [string map {. _} $name] $delay_cell $x $y $net $buffer_net]
    $iterm disconnect
    $iterm connect $buffer_net
    set net $buffer_net
  }
}

proc delay_remove {iterm} {
  # takes out the delay buffer right ahead of a clock pin, if there is one
  set net [$iterm getNet]
  set driver ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { set driver [$other getInst] }
  }
  if {$driver eq "" || ![string match *_delay* [$driver getName]]} { return 0 }
  set upper [[$driver findITerm A] getNet]
  $iterm disconnect
  $iterm connect $upper
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  return 1
}

proc promote {iterm} {
  # hangs a branch that is late without any delay step on the h-tree branch ahead of its tap
  set net [$iterm getNet]
  if {![regexp {^clock_tap_\d_net$} [$net getName]]} { return 0 }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { set tap [$other getInst] }
  }
  $iterm disconnect
  $iterm connect [[$tap findITerm A] getNet]
  return 1
}

# Steps are legalized before each measurement, since a step's real delay depends on the wire to its branch and
# on where the placer puts it. Every branch is measured before any is changed, because an edit leaves the
# estimates of its net stale until the next estimate. A branch more than half a step off gains or loses a step,
# and one that would undo its last change stays, since a step is up to 30 ps where the wire to it is long. A
# branch that is late with no step to take out moves up to the h-tree branch, and takes steps from there.
set delay_index 0
set step_delay 21.0
set branches $memory_branches
for {set column 0} {$column < 4} {incr column} {
  lappend branches [list [[$block findInst clock_band_$column] findITerm A] [lindex $band_nets $column] 0.0]
  foreach gate [dict get $column_gates $column] {
    lappend branches [list [$gate findITerm CLK] [[$gate findITerm GCLK] getNet] 0.0]
  }
}
set last_change {}
for {set pass 0} {$pass < 5} {incr pass} {
  detailed_placement
  estimate_parasitics -placement
  worst_slack -max
  set tile_pins 0.0
  for {set column 0} {$column < 4} {incr column} {
    foreach index [list $column [expr {$column + 4}]] {
      set tile_pins [expr {$tile_pins + [arrival u_tile$index/core_clk]}]
    }
  }
  set target [expr {$tile_pins / 8.0 + $tile_window}]
  set moves {}
  foreach branch $branches {
    lassign $branch iterm net lead
    lassign [sink_mean $net] mean count
    set steps [expr {int(round(($target - $lead - $mean) / $step_delay))}]
    if {[dict exists $last_change $iterm] && $steps * [dict get $last_change $iterm] < 0} { set steps 0 }
    if {$pass == 0 || $steps != 0} {
      puts [format "clock: pass %d, %s, %d sinks at %.1f ps against %.1f ps, %+d steps" $pass \
        [[$iterm getInst] getName] $count $mean [expr {$target - $lead}] $steps]
    }
    if {$steps != 0} {
      lappend moves [list $iterm $steps]
      dict set last_change $iterm $steps
    }
  }
  if {![llength $moves] || $pass == 4} break
  foreach move $moves {
    lassign $move iterm steps
    if {$steps > 0} { delay_ahead $iterm $steps }
    while {$steps < 0} {
      if {[delay_remove $iterm]} {
        incr steps
      } else {
        if {[promote $iterm]} { dict unset last_change $iterm }
        break
      }
    }
  }
}

# leaves
# Below a branch the tree builder's leaf buffers spread over up to 37 ps at SS (top run 12, tree stage), because
# their wires from the level above differ in length. A leaf whose registers arrive more than three tenths of a step
# ahead of the target gains delay steps ahead of its input, placed at the leaf. A late leaf stays as it is, since
# nothing ahead of it can be taken out without moving its whole branch. The rounding leans late because the skew
# over all nine instances is set by the earliest top registers against the tiles' latest flops: in top run 15 the
# top's registers arrived at 435.8 to 474.6 ps at SS and the tiles' flops at 448 to 496 ps, and the skew was
# 100.1 ps. A leaf that stood half a step early now stands up to seven tenths of a step late, inside the tiles'
# own window.
proc leaf_buffers {} {
  # buffers of core_clk's network that drive a register clock pin, found from the clock port down, so that the
  # ring clock's tree stays out
  global block
  set found {}
  set front [list [[$block findBTerm core_clk] getNet]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      set driver ""
      set leaf 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
        if {![$iterm isInputSignal]} continue
        set cell [[[$iterm getInst] getMaster] getName]
        if {[string match BUF* $cell] || [string match INV* $cell] || ([string match ICG* $cell] && [[$iterm getMTerm] getName] eq "CLK")} {
          set out [[$iterm getInst] findITerm [expr {[string match ICG* $cell] ? "GCLK" : "Y"}]]
          if {[$out getNet] ne "NULL"} { lappend next [$out getNet] }
        } elseif {$cell ne "rsse_tile" && ![string match fakeregfile* $cell] && ![string match ICG* $cell]} {
          set leaf 1
        }
      }
      if {$leaf && $driver ne "" && [string match clkbuf_* [$driver getName]]} {
        lappend found [list [$driver findITerm A] $net]
      }
    }
    set front $next
  }
  return $found
}
# A register that the tree builder hung on a net that also drives buffers is measured apart from the subtree below
# the net, whose mean hides it. In top run 17's tree stage u_advance.advance_column_q[0] hung on such a net with nine
# buffers and arrived at 432.5 ps at SS, 32 ps ahead of every other top register, while the net's mean stood on the
# target. Such registers take their steps on a chain of their own; the buffers below the net are leaves themselves.
proc direct_registers {net} {
  set registers {}
  set buffers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set cell [[[$iterm getInst] getMaster] getName]
    if {[string match BUF* $cell] || [string match ICG* $cell] || [string match INV* $cell]} {
      incr buffers
    } elseif {$cell ne "rsse_tile" && ![string match fakeregfile* $cell]} {
      lappend registers $iterm
    }
  }
  return [expr {$buffers ? $registers : {}}]
}
proc delay_registers {net iterms steps} {
  # a chain of delay buffers from a net to some of its register clock pins, placed among the registers; the last
  # step drives the registers and is a leaf buffer's size, since in top run 17 a BUFx2 there drove 11 to 18
  # registers and the repair stage read their clock slew over 60 ps at SS
  global delay_cell delay_index dbu
  set xs 0.0
  set ys 0.0
  foreach iterm $iterms {
    lassign [location [$iterm getInst]] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
  }
  set x [expr {$xs / [llength $iterms]}]
  set y [expr {$ys / [llength $iterms]}]
  for {set step 0} {$step < $steps} {incr step} {
    set name "[$net getName]_registers_delay[incr delay_index]"
    set buffer_net [new_net "${name}_clock"]
    set cell [expr {$step == $steps - 1 ? ([llength $iterms] > 16 ? "BUFx8_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L") : $delay_cell}]
    clock_buffer [string map {. _} $name] $cell $x $y $net $buffer_net
    set net $buffer_net
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}
for {set pass 0} {$pass < 3} {incr pass} {
  detailed_placement
  estimate_parasitics -placement
  worst_slack -max
  set tile_pins 0.0
  for {set index 0} {$index < 8} {incr index} {
    set tile_pins [expr {$tile_pins + [arrival u_tile$index/core_clk]}]
  }
  set target [expr {$tile_pins / 8.0 + $tile_window}]
  set moves {}
  set register_moves {}
  set leaves [leaf_buffers]
  foreach leaf $leaves {
    lassign $leaf iterm net
    set direct [direct_registers $net]
    if {[llength $direct]} {
      set sum 0.0
      foreach register $direct {
        set sum [expr {$sum + [arrival [[$register getInst] getName]/[[$register getMTerm] getName]]}]
      }
      set steps [expr {int(round(($target - $sum / [llength $direct]) / $step_delay + 0.2))}]
      if {$steps > 0} { lappend register_moves [list $net $direct $steps] }
      continue
    }
    lassign [sink_mean $net] mean count
    if {!$count} continue
    set steps [expr {int(round(($target - $mean) / $step_delay + 0.2))}]
    if {$steps > 0} { lappend moves [list $iterm $steps] }
  }
  puts [format "clock: leaf pass %d, %d of %d leaves and %d register groups on inner nets more than three tenths of a step ahead of %.1f ps" \
    $pass [llength $moves] [llength $leaves] [llength $register_moves] $target]
  if {![llength $moves] && ![llength $register_moves]} break
  foreach move $moves { delay_ahead {*}$move }
  foreach move $register_moves { delay_registers {*}$move }
}

# placement of the new cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_top_clock clock

# clock nets by type
# Every net from the clock ports through buffers and gates to the clock pins is typed a clock net, so that the
# global router keeps it on the clock layers.
set front [list $core_net $ring_net]
set typed 0
while {[llength $front]} {
  set next {}
  foreach net $front {
    if {[$net getSigType] ne "CLOCK"} { $net setSigType CLOCK; incr typed }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set cell [[[$iterm getInst] getMaster] getName]
      if {![string match BUF* $cell] && ![string match ICG* $cell] && ![string match INV* $cell]} continue
      if {[string match ICG* $cell] && [[$iterm getMTerm] getName] ne "CLK"} continue
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
      }
    }
  }
  set front $next
}
puts "clock: $typed nets of the clock network typed as clock nets"
write_db $build/4_1_cts.odb
