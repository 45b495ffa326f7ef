source flow/common/openroad.tcl
set build $::env(BUILD_DIR)
set reports $build/reports

# static drop at the typical corner, fed from the bumps that the sign-off configuration lists
read_kit_lef sram
read_lef $::env(TILE_LEF)
read_kit_liberty TT sram
# the tile has only a power figure here, so any of its views serves
read_liberty $::env(TILE_LIB)
read_db $build/$::env(IR_STAGE).odb
set ::clock_tree_built 1
read_constraints constraints/rsse_top.sdc
set_propagated_clock [all_clocks]
set_kit_rc
# the platform gives M8 and M9 no resistance, which stops the analysis; these are the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
estimate_parasitics -placement

# power
# Every net toggles in half the cycles, as in the tile's own analysis. Each memory counts its clock pins'
# energy and the 2.0 mW that sign-off adds, about 7 mW, and each tile its own analysis's 19 mW.
# A global activity would overrule the pins' own, so it is set on every output pin instead.
set_power_activity -input_ports [all_inputs -no_clocks] -activity 0.5 -duty 0.5
set_power_activity -pins [get_pins -hierarchical * -filter "direction==output"] -activity 0.5 -duty 0.5
# clock buffers and gates carry the clock, two transitions a period
set clock_cells [get_cells -hierarchical -filter "ref_name =~ ICG*"]
foreach pattern {clkbuf_* clock_* *_delay*} { lappend clock_cells [get_cells -quiet $pattern] }
set_power_activity -pins [get_pins -of_objects $clock_cells -filter "direction==output"] -activity 2.0 -duty 0.5
# tie cells and the test controls, with their buffer trees, stand still in functional operation
set still [get_pins -of_objects [get_cells {scan_en_buffer* scan_mode_buffer*}] -filter "direction==output"]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    lappend still [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==output"]
  }
}
set_power_activity -input_ports {scan_en scan_mode} -activity 0.0 -duty 0.0
set_power_activity -pins $still -activity 0.0 -duty 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set cell [[$inst getMaster] getName]
  if {[string match fakeregfile* $cell]} {
    set_pdnsim_inst_power -inst [$inst getName] -power $::env(MEMORY_W)
  } elseif {$cell eq "rsse_tile"} {
    set_pdnsim_inst_power -inst [$inst getName] -power $::env(TILE_W)
  }
}
report_power > $reports/$::env(IR_STAGE)_power.txt

# bumps
set text [read [open signoff/rsse_top.toml]]
set text [string range $text [string first {sources.VDD} $text] end]
set split [string first {sources.VSS} $text]
set sources [dict create VDD [string range $text 0 $split] VSS [string range $text $split end]]

set limit $::env(IR_LIMIT_PCT)
set supply 0.70
set faults 0
foreach net {VDD VSS} {
  set file $reports/$net.vsrc
  set out [open $file w]
  foreach {- x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} [dict get $sources $net]] {
    puts $out "$x, $y, 1.6, $supply"
  }
  close $out
  tee -variable log -quiet [list analyze_power_grid -net $net -vsrc $file -voltage_file $reports/$net.voltage.csv]
  regexp {Worstcase IR drop\s*:\s*([0-9.eE+-]+)} $log -> drop
  set percent [expr {100.0 * $drop / $supply}]
  puts [format "ir: %s worst drop %.2f mV, %.3f%% of %.2f V, limit %.2f%%" $net [expr {1000 * $drop}] $percent $supply $limit]
  if {$percent > $limit} { incr faults }
}
if {$faults} { error "ir: drop over the top's share" }
