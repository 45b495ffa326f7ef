source flow/common/openroad.tcl
source flow/common/scan.tcl
set build $::env(BUILD_DIR)

read_kit_lef sram
read_lef $::env(TILE_LEF)
read_kit_liberty SS sram
read_liberty $::env(TILE_LIB)
read_verilog $build/1_synth.v
link_design rsse_top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc instances_of {master_name} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  return $found
}

proc snap {value grid} {
  return [expr {$grid * round($value / $grid)}]
}

# scan flops
# The synchronizers stay plain flops and out of the chains.
replace_scan_flops scan_en {*_sync.stage*}

# areas
set tiles [instances_of rsse_tile]
set memories [instances_of fakeregfile_128x64]
if {[llength $tiles] != 8 || [llength $memories] != 20} {
  error "floorplan: found [llength $tiles] tiles and [llength $memories] memories, expected 8 and 20"
}
set tile_master [[lindex $tiles 0] getMaster]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set memory_master [[lindex $memories 0] getMaster]
set memory_width [microns [$memory_master getWidth]]
set memory_height [microns [$memory_master getHeight]]
set memory_area [expr {20 * $memory_width * $memory_height}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# outline
# The top's utilization counts its own cells and the memories over the die outside the tile footprints. The die
# is twice as wide as tall. Across it stand two edge margins, four tile columns, two channels and the middle
# channel of the south row, which carries the ring, scan and reset pins.
set utilization $::env(UTILIZATION)
set margin 2.0
set middle_channel 10.0
set top_area [expr {($cell_area + $memory_area) / $utilization}]
set tile_area [expr {8 * $tile_width * $tile_height}]
set die_height [expr {sqrt(($tile_area + $top_area) / 2.0)}]
set die_width [expr {2.0 * $die_height}]
set channel [expr {($die_width - 4 * $tile_width - 2 * $margin - $middle_channel) / 2.0}]
if {$channel < 4.0 || $channel > 12.0} {
  # The channels hold the die to its ratio. Past their limits the utilization moves off its target instead,
  # and the tile width that would keep both is reported.
  set wanted_tile_width [expr {($die_width - 2 * $margin - $middle_channel - 8.0) / 4.0}]
  puts [format "floorplan: channels of %.2f um are outside 4 to 12 um; a tile %.3f um wide and %.3f um tall would keep the top at its utilization" \
    $channel $wanted_tile_width [expr {$tile_width * $tile_height / $wanted_tile_width}]]
  set channel [expr {min(12.0, max(4.0, $channel))}]
  set die_width [expr {4 * $tile_width + 2 * $margin + 2 * $channel + $middle_channel}]
  set die_height [expr {$die_width / 2.0}]
}
set die_width [snap $die_width 0.432]
# The outline was frozen with the rtl. Later rtl changes keep it, and the derived width is only reported.
if {[info exists ::env(DIE_WIDTH)] && $::env(DIE_WIDTH) ne ""} {
  puts [format "floorplan: derived die width %.3f um, frozen at %.3f um" $die_width $::env(DIE_WIDTH)]
  set die_width $::env(DIE_WIDTH)
  set channel [expr {($die_width - 4 * $tile_width - 2 * $margin - $middle_channel) / 2.0}]
}
set die_height [snap [expr {$die_width / 2.0}] 0.270]

# north and south margins
# Nothing of the top runs along the die's north and south edges, so those margins are kept to half a micron
# and the height goes to the band's cell strips, which carry its east-west wiring.
set edge_margin 0.5
set band_height [expr {$die_height - 2 * $tile_height - 2 * $edge_margin}]
set band_low [expr {$edge_margin + $tile_height}]
set band_high [expr {$band_low + $band_height}]
set free_area [expr {$die_width * $die_height - $tile_area}]
puts [format "floorplan: tile %.3f x %.3f um, %d tiles take %.0f um2" $tile_width $tile_height 8 $tile_area]
puts [format "floorplan: top cells %.0f um2 and 20 memories %.0f um2 at %.0f%% need %.0f um2" \
  $cell_area $memory_area [expr {100 * $utilization}] $top_area]
puts [format "floorplan: die %.3f x %.3f um, channels %.2f um, middle channel %.1f um, margins %.1f um west and east, %.1f um north and south" \
  $die_width $die_height $channel $middle_channel $margin $edge_margin]
puts [format "floorplan: band %.3f um tall from y = %.3f to %.3f, top utilization %.1f%% of %.0f um2" \
  $band_height $band_low $band_high [expr {100 * ($cell_area + $memory_area) / $free_area}] $free_area]
if {$band_height < $memory_height + 4.0} {
  error "floorplan: the band is too low for the memory row and its cell strips"
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $kit_dir/openRoad/make_tracks.tcl

# tiles
# North tiles stand upright and south tiles are mirrored about the x axis, so that every tile's pin edge and
# clock pin face the band. Origins sit on the 0.144 um grid that both M3 and M5 tracks share.
set tile_halo 1.0
set column_x {}
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$margin + $column * ($tile_width + $channel)}]
  if {$column >= 2} {
    set x [expr {$x + $middle_channel - $channel}]
  }
  lappend column_x [snap $x 0.144]
}
set north_y [snap [expr {$die_height - $edge_margin - $tile_height}] 0.054]
set south_y [snap $edge_margin 0.054]
foreach inst $tiles {
  regexp {u_tile(\d+)} [$inst getName] -> index
  set column [expr {$index % 4}]
  set x [lindex $column_x $column]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation MX
  }
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s at (%.3f, %.3f) %s" [$inst getName] $x \
    [expr {$index < 4 ? $north_y : $south_y}] [expr {$index < 4 ? "R0" : "MX"}]]
}

# memories
# The 20 memories stand in one row, in ten pairs at an even pitch. The west memory of each pair is mirrored
# about the y axis, so that both face the pair's gap with their pins. West to east: the sample buffer, then per
# column the decision memories of its north tile and of its south tile, then the reorder buffer.
set order {u_sample_mem0 u_sample_mem1}
for {set column 0} {$column < 4} {incr column} {
  foreach tile [list $column [expr {$column + 4}]] {
    lappend order u_decision_mem${tile}_0 u_decision_mem${tile}_1
  }
}
lappend order u_reorder_mem0 u_reorder_mem1
set pair_pitch [expr {($die_width - 2 * $margin) / 10.0}]
set free [expr {$pair_pitch - 2 * $memory_width}]
set pair_gap [snap [expr {2.0 * $free / 3.0}] 0.144]
set memory_y [snap [expr {$band_low + ($band_height - $memory_height) / 2.0}] 0.048]
puts [format "floorplan: memory pairs every %.3f um, gap %.3f um inside a pair, %.3f um between pairs, row at y = %.3f" \
  $pair_pitch $pair_gap [expr {$free - $pair_gap}] $memory_y]
foreach inst $memories {
  set wrapper [lindex [split [$inst getName] .] 0]
  set slot [lsearch -exact $order $wrapper]
  if {$slot < 0} { error "floorplan: memory [$inst getName] has no slot" }
  set pair [expr {$slot / 2}]
  set pair_x [expr {$margin + $pair * $pair_pitch + ($free - $pair_gap) / 2.0}]
  if {$slot % 2 == 0} {
    set x [snap $pair_x 0.144]
    set orientation MY
  } else {
    set x [snap [expr {$pair_x + $memory_width + $pair_gap}] 0.144]
    set orientation R0
  }
  place_macro -macro_name [$inst getName] -location [list $x $memory_y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# rows
# Standard cells stand only in the band, in strips above and below the memory row and in the gaps between
# memories. Channels and margins carry wires alone.
set row_low [expr {$band_low + $tile_halo}]
set row_high [expr {$band_high - $tile_halo}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[microns [$box yMin]] < $row_low || [microns [$box yMax]] > $row_high} {
    odb::dbRow_destroy $row
  }
}
set memory_halo_x 1.0
set memory_halo_y 0.54
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $memory_halo_x -halo_width_y $memory_halo_y

# pins
# Samples and echo errors leave the west edge and symbols the east edge, both across the band's height on M4
# and M6. Ring, scan and the ring reset share the middle channel of the south row on M5 and M7. The core clock
# and the core reset enter side by side at the southwest corner, beside the analog front end.
proc port_bits {pattern} {
  set names {}
  foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
  return [lsort -dictionary $names]
}

set tracks {M4 {0.012 0.048 0.024} M5 {0.012 0.048 0.024} M6 {0.016 0.064 0.032} M7 {0.016 0.064 0.032}}
# A west or east pin keeps off the power grid's shapes beside its track. The M5 strap pair at x = 0.24 to 0.55 um
# stacks vias from every M2 rail, whose M4 pads stood 0.018 um from the M4 pins on the tracks next to a rail, and
# the power grid cut its M6 straps short where an M6 pin stood on one (top run 15: 22 of the 87 DRC markers that
# sign-off judged, and 6 in classes that it does not judge, at x = 0.24 to 0.35 um). An M4 pin therefore stands at
# least 0.06 um from a rail's centre, and an M6 pin one track clear of every M6 strap.
source flow/top/grid.tcl
proc track_free {layer along} {
  global grid_row_height grid_m6
  switch $layer {
    M4 {
      set rail [expr {$grid_row_height * round($along / $grid_row_height)}]
      return [expr {abs($along - $rail) >= 0.059}]
    }
    M6 {
      dict with grid_m6 {
        set low [expr {$offset - $width / 2.0 - 0.08}]
        set high [expr {$offset + 1.5 * $width + $spacing + 0.08}]
        set phase [expr {$along - $pitch * floor(($along - $low) / $pitch)}]
        return [expr {$phase > $high}]
      }
    }
  }
  return 1
}
proc place_side_pins {names edge low high layers} {
  global die_width tracks
  set step [expr {($high - $low) / max(1, [llength $names] - 1)}]
  set index 0
  set used {}
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    lassign [dict get $tracks $layer] offset pitch width
    set track [expr {round(($low + $index * $step - $offset) / $pitch)}]
    incr index
    if {$edge in {west east}} {
      # the nearest free track, searched outward from the even spread's own
      for {set shift 0} {$shift < 40} {incr shift} {
        set found 0
        foreach candidate [list [expr {$track + $shift}] [expr {$track - $shift}]] {
          if {[dict exists $used $layer,$candidate]} continue
          if {[track_free $layer [expr {$offset + $pitch * $candidate}]]} { set track $candidate; set found 1; break }
        }
        if {$found} break
      }
      if {!$found} { error "floorplan: no free $layer track for pin $name" }
    }
    dict set used $layer,$track 1
    set along [expr {$offset + $pitch * $track}]
    switch $edge {
      west { set location [list 0.1 $along]; set size [list 0.2 $width] }
      east { set location [list [expr {$die_width - 0.1}] $along]; set size [list 0.2 $width] }
      south { set location [list $along 0.1]; set size [list $width 0.2] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
  }
}

set west [concat [port_bits sample_in_valid] [port_bits sample_in_data*] [port_bits echo_err_data*]]
place_side_pins $west west [expr {$band_low + 1.0}] [expr {$band_high - 1.0}] {M4 M6}
set east [concat [port_bits sym_out_valid] [port_bits sym_out_data*]]
place_side_pins $east east [expr {$band_low + 2.0}] [expr {$band_high - 2.0}] {M4 M6}
set channel_low [expr {[lindex $column_x 1] + $tile_width + $tile_halo}]
set channel_high [expr {[lindex $column_x 2] - $tile_halo}]
set south [concat [port_bits ring_rst_n] [port_bits ring_clk] \
  [port_bits ring_in_valid] [port_bits ring_in_data*] [port_bits ring_out_valid] [port_bits ring_out_data*] \
  [port_bits scan_mode] [port_bits scan_en] [port_bits scan_in*] [port_bits scan_out*]]
place_side_pins $south south $channel_low $channel_high {M5 M7}
place_pin -pin_name core_clk -layer M5 -location {1.020 0.1} -pin_size {0.024 0.2}
place_pin -pin_name core_rst_n -layer M5 -location {1.404 0.1} -pin_size {0.024 0.2}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "floorplan: pins not placed: $unplaced" }

report_design_area
write_db $build/2_floorplan.odb
