source flow/common/openroad.tcl
set build $::env(BUILD_DIR)

read_kit_lef sram
read_lef $::env(TILE_LEF)
read_db $build/2_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# band
# The band lies between the tile rows, so it is found from the tiles' placed outlines.
set band_low 0.0
set band_high $die_height
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rsse_tile"} continue
  set box [$inst getBBox]
  set low [expr {double([$box yMin]) / $dbu}]
  set high [expr {double([$box yMax]) / $dbu}]
  if {$high < $die_height / 2} {
    set band_low [expr {max($band_low, $high)}]
  } else {
    set band_high [expr {min($band_high, $low)}]
  }
}
puts [format "pdn: band from y = %.3f to %.3f" $band_low $band_high]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# band and channels
# M1 and M2 rails follow the rows, and M5 and M6 straps cross the band over the memories.
define_pdn_grid -name top -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
# M5 strap pairs stand every 3.456 um, half as dense as first built. At 1.728 um the detailed router's markers in
# the cell strips were 1.56 times as frequent under the pairs, where the stacked vias from the M2 rails block M3
# and M4 (run 10); at 3.456 um the own drop check reads VDD 1.871% and VSS 1.600% of the top's 2.0% (run 11).
# A pair that would stand in a memory's east or west halo, which the specification keeps free of the band's power
# straps, or within 0.3 um of its pin edge moves over the memory's body, on the same track grid. In top runs 14 and
# 15 a pair stood over the pin column of u_decision_mem1_1 (x = 128.11 to 128.42 um), where the router left most of
# its markers, and one stood inside the west halo of u_decision_mem4_1. Every gap keeps a pair that crosses its rows.
source flow/top/grid.tcl
set zones {}
foreach inst [$block getInsts] {
  if {![string match fakeregfile* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set x0 [expr {double([$box xMin]) / $dbu}]
  set x1 [expr {double([$box xMax]) / $dbu}]
  # the pins face west unless the memory is mirrored about the y axis
  set west_inside [expr {[$inst getOrient] eq "R0" ? 0.3 : 0.0}]
  set east_inside [expr {[$inst getOrient] eq "R0" ? 0.0 : 0.3}]
  lappend zones [list [expr {$x0 - 1.05}] [expr {$x0 + $west_inside}] [expr {$x0 + max(0.05, $west_inside)}] 1]
  lappend zones [list [expr {$x1 - $east_inside}] [expr {$x1 + 1.05}] [expr {$x1 - max(0.05, $east_inside)}] -1]
}
dict with grid_m5 {
  set extent [expr {$width / 2.0 + $spacing + $width}]
  set moved 0
  for {set centre $offset} {$centre + $extent < $die_width} {set centre [expr {$centre + $pitch}]} {
    set place $centre
    foreach zone $zones {
      lassign $zone low high edge direction
      if {$place - $width / 2.0 >= $high || $place + $extent <= $low} continue
      # over the body: the pair's near edge at the zone's inner edge, rounded onto the strap's track grid
      if {$direction > 0} {
        set place [expr {$centre + 0.048 * ceil(($edge + $width / 2.0 - $centre) / 0.048 - 1e-6)}]
      } else {
        set place [expr {$centre - 0.048 * ceil(($centre + $extent - $edge) / 0.048 - 1e-6)}]
      }
      puts [format "pdn: M5 pair at x = %.3f um moved to %.3f um, clear of a memory's halo and pins" $centre $place]
      incr moved
      break
    }
    add_pdn_stripe -grid top -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $place \
      -number_of_straps 1
  }
  puts "pdn: $moved M5 pairs moved over memories"
}
dict with grid_m6 {
  add_pdn_stripe -grid top -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# upper grid
# M7 straps run north to south over tiles and band alike and take the tiles' M6 supply pins. M8 straps are
# twice as dense over the band as over the tiles, because the memories draw most of the current there. M9
# carries the bumps.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 1.0
set m8_pitch 12.96
set band_pitch [expr {$m8_pitch / 2.0}]
set pair 4.2
foreach {low high pitch} [list 0.0 $band_low $m8_pitch $band_low $band_high $band_pitch $band_high $die_height $m8_pitch] {
  set count [expr {int(($high - $low - $pair) / $pitch) + 1}]
  set offset [expr {$low + ($high - $low - ($count - 1) * $pitch - $pair) / 2.0}]
  add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch $pitch -offset $offset -number_of_straps $count
}
set m9_pitch 10.8
set m9_offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch $m9_pitch -offset $m9_offset
# pdngen's default vias between M6 and M7 and between M8 and M9 break the deck's cut spacing, so their
# cut pitch is set wider
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# memories
define_pdn_grid -name memories -macro -cells fakeregfile_128x64 -halo {1.0 0.54 1.0 0.54} -starts_with POWER
add_pdn_connect -grid memories -layers {M4 M5}

# tiles
define_pdn_grid -name tiles -macro -cells rsse_tile -halo {1.0 1.0 1.0 1.0} -starts_with POWER
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

pdngen

# bumps
# The supply bumps stand on the M9 straps: at every strap in three rows across the band, where the memories
# and the top's cells draw most of the current, and at every second strap over the middle of each tile row.
# The same points are the supply sources in the sign-off configuration.
set band_height [expr {$band_high - $band_low}]
set rows [list [expr {$band_low / 2.0}] 1]
foreach fraction {0.1667 0.5 0.8333} {
  lappend rows [expr {$band_low + $fraction * $band_height}] 0
}
lappend rows [expr {($band_high + $die_height) / 2.0}] 1
foreach net {VDD VSS} shift {0.0 2.6} {
  set points {}
  foreach {y sparse} $rows {
    set index 0
    for {set x [expr {$m9_offset + $shift}]} {$x < $die_width - 1.0} {set x [expr {$x + $m9_pitch}]} {
      if {!$sparse || $index % 2 == 0} {
        lappend points [format {["M9", %.3f, %.3f]} $x $y]
      }
      incr index
    }
  }
  puts "pdn: sources.$net = \[[join $points {, }]\]"
}

write_db $build/2_pdn.odb
