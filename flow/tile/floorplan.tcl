source flow/common/openroad.tcl
source flow/common/scan.tcl
set build $::env(BUILD_DIR)

read_kit_lef
read_kit_liberty SS
read_verilog $build/1_synth.v
link_design rsse_tile

# scan flops
replace_scan_flops scan_en

# outline
# the core takes the cell area with scan flops at the specification's utilization, 71 wide to 54 tall
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set utilization $::env(UTILIZATION)
set aspect [expr {71.0 / 54.0}]
set row_height 0.270
set site_width 0.054
set core_area [expr {$cell_area / $utilization}]
set core_height [expr {$row_height * ceil(sqrt($core_area / $aspect) / $row_height)}]
set core_width [expr {$site_width * ceil($core_area / $core_height / $site_width)}]
set margin_x [expr {20 * $site_width}]
set margin_y [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: cell area %.1f um2 at %.0f%% gives a core of %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area [expr {100 * $utilization}] $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $kit_dir/openRoad/make_tracks.tcl

# well taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# power grid
# the M5 pitch sets the tile's own static drop, most of which lies in the rails and vias between two straps,
# and the M6 straps are the tile's supply pins for the top
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(M5_PITCH) -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(M6_PITCH) -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

# pins
# every signal pin is on the south edge, which faces the band, in groups from west to east (scan, samples,
# coefficient bus, clock near the middle, decision bus), alternating between M5 and M3 clear of the straps
set straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
        lappend straps [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
      }
    }
  }
}

proc port_bits {pattern} {
  set names {}
  foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
  return [lsort -dictionary $names]
}

set west [concat \
  [port_bits scan_mode] [port_bits scan_en] [port_bits scan_in*] [port_bits scan_out*] {""} \
  [port_bits sample_start_in] [port_bits sample_data_in*] {""} \
  [port_bits coef_valid_in] [port_bits coef_index_in*] [port_bits coef_data_in*] {""} \
  [port_bits reset_in] [port_bits advance_in]]
set east [concat \
  [port_bits decision_write_out] [port_bits decision_bank_out] [port_bits decision_address_out*] \
  [port_bits decision_data_out*] {""} \
  [port_bits best_valid_out] [port_bits best_state_out*]]

set tracks {M5 {0.012 0.048 0.024} M3 {0.009 0.036 0.018}}
set used {}
proc place_edge_pin {name x layer} {
  global tracks straps used
  lassign [dict get $tracks $layer] offset pitch width
  set track [expr {round(($x - $offset) / $pitch)}]
  set moved 1
  while {$moved} {
    set moved 0
    set x [expr {$offset + $pitch * $track}]
    if {[dict exists $used $layer,$track]} {
      incr track
      set moved 1
      continue
    }
    if {$layer eq "M5"} {
      foreach strap $straps {
        lassign $strap low high
        if {$x > $low - 0.1 && $x < $high + 0.1} {
          incr track
          set moved 1
        }
      }
    }
  }
  dict set used $layer,$track 1
  place_pin -pin_name $name -layer $layer -location [list $x 0.1] -pin_size [list $width 0.2]
}

proc place_pin_run {names start end} {
  set step [expr {($end - $start) / max(1, [llength $names] - 1)}]
  set index 0
  set layer M5
  foreach name $names {
    set x [expr {$start + $index * $step}]
    incr index
    if {$name eq ""} continue
    place_edge_pin $name $x $layer
    set layer [expr {$layer eq "M5" ? "M3" : "M5"}]
  }
}

set middle [expr {$die_width / 2}]
place_pin_run $west [expr {0.08 * $die_width}] [expr {$middle - 1.0}]
place_edge_pin core_clk $middle M5
place_pin_run $east [expr {$middle + 1.0}] [expr {0.92 * $die_width}]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "floorplan: pins not placed: $unplaced" }

report_design_area
write_db $build/2_floorplan.odb
