# slow and fast corners in one session, with the memory's single view and the tile's view of each corner
proc read_top_corners {} {
  global kit_sram_lib
  read_kit_lef sram
  read_lef $::env(TILE_LEF)
  define_corners SS FF
  foreach corner {SS FF} {
    foreach lib [kit_liberty $corner] { read_liberty -corner $corner $lib }
    read_liberty -corner $corner $kit_sram_lib
    read_liberty -corner $corner [tile_view $corner]
  }
}

proc tile_view {corner} {
  return [string map [list _ss.lib _[string tolower $corner].lib] $::env(TILE_LIB)]
}

# tile latency
# The tile's views carry its own clock insertion as the clock pin's min_ and max_clock_tree_path. Views written
# before the tile's tree give the clock port's whole path to the registers instead, near a period, and a figure
# from the tile's tree stage then stands in for the latest (TILE_LATENCY, at SS and FF).
proc tile_latency {corner {bound max}} {
  set text [read [open [tile_view $corner]]]
  set pin [string range $text [string first {pin("core_clk")} $text] end]
  set pin [string range $pin [string first ${bound}_clock_tree_path $pin] end]
  regexp {cell_rise[^"]*"([0-9.]+)"} $pin -> latency
  if {[info exists ::env(TILE_LATENCY)] && $::env(TILE_LATENCY) ne ""} {
    set latency [lindex $::env(TILE_LATENCY) [expr {$corner eq "SS" ? 0 : 1}]]
  } elseif {$latency > 400.0} {
    error "clock: the tile's $corner view carries no tree (insertion $latency ps); set TILE_LATENCY"
  }
  return $latency
}

# clock arrivals
# Top registers, memory clock pins and tile registers (the tile pin plus the tile's insertion), the latest
# arrival at SS and the earliest at FF.
proc report_top_clock {stage} {
  set groups {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
    set inst [get_cells -of_objects $pin]
    set cell [get_property [get_lib_cells -of_objects $inst] name]
    if {[get_property $pin arrival_max_rise] eq ""} continue
    if {$cell eq "rsse_tile"} {
      set group tiles
    } elseif {[string match fakeregfile* $cell]} {
      set group memories
    } else {
      set group registers
    }
    dict lappend groups $group $pin
  }
  foreach corner {SS FF} shift [list [tile_latency SS] [tile_latency FF]] property {arrival_max_rise arrival_min_rise} {
    foreach group {registers memories tiles} {
      if {![dict exists $groups $group]} continue
      set low 1e9
      set high -1e9
      set sum 0.0
      set count 0
      foreach pin [dict get $groups $group] {
        set value [get_property $pin $property]
        if {$value eq "" || [lsearch [get_full_name [get_property $pin clocks]] core_clk] < 0} continue
        if {$group eq "tiles"} { set value [expr {$value + $shift}] }
        set low [expr {min($low, $value)}]
        set high [expr {max($high, $value)}]
        set sum [expr {$sum + $value}]
        incr count
      }
      if {$count} {
        puts [format "%s: core_clk at %s, %d %s, insertion %.1f to %.1f ps, mean %.1f, spread %.1f" \
          $stage $corner $count $group $low $high [expr {$sum / $count}] [expr {$high - $low}]]
      }
    }
  }
}

# filler
# Each flavour's own fill sits beside its cells, so that the threshold implants run on.
proc fill_rows {} {
  set fill_cells {}
  foreach suffix {L SL R} {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fill_cells ${name}_ASAP7_75t_$suffix }
  }
  filler_placement $fill_cells
}
