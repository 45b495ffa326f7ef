source flow/common/openroad.tcl
source flow/top/corners.tcl
set build $::env(BUILD_DIR)
set corner $::env(CORNER)
set views $build/views

# one corner a session, since with several loaded the fast model takes the slow clock to output
read_kit_lef sram
read_lef $::env(TILE_LEF)
read_kit_liberty $corner sram
read_liberty [tile_view $corner]
read_db $build/6_final.odb
set ::timing_view 1
set ::clock_tree_built 1
read_constraints constraints/rsse_top.sdc
set_kit_rc
set_propagated_clock [all_clocks]
read_spef $build/6_final.spef

file mkdir $views
set name rsse_top_[string tolower $corner]
write_timing_model -library_name $name -cell_name rsse_top $views/$name.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/rsse_top.lef
  write_sdc -no_timestamp $views/rsse_top.sdc
}
