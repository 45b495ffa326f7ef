source flow/common/openroad.tcl
set build $::env(BUILD_DIR)
set stage $::env(STAGE)
set corner $::env(CORNER)
set views $build/views

# one corner a session, since with several loaded the fast model takes the slow clock to output
read_kit_liberty $corner
read_db $build/$stage.odb
set ::timing_view 1
if {$stage eq "6_final"} {
  set ::clock_tree_built 1
}
read_constraints constraints/rsse_tile.sdc
set_kit_rc
if {$stage eq "6_final"} {
  set_propagated_clock [all_clocks]
  read_spef $build/6_final.spef
} else {
  estimate_parasitics -placement
}

file mkdir $views
set name rsse_tile_[string tolower $corner]
write_timing_model -library_name $name -cell_name rsse_tile $views/$name.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/rsse_tile.lef
}
