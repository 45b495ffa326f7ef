source flow/common/openroad.tcl
source flow/common/scan.tcl
source flow/common/checks.tcl
set build $::env(BUILD_DIR)

read_kit_liberty SS
read_db $build/2_floorplan.odb
read_constraints constraints/rsse_tile.sdc
set_kit_rc
set_kit_dont_use

# placement
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# scan chains
set ports {}
set block [ord::get_db_block]
for {set i 0} {[$block findBTerm "scan_in\[$i\]"] ne "NULL"} {incr i} {
  lappend ports [list "scan_in\[$i\]" "scan_out\[$i\]"]
}
stitch_scan_chains core_clk $ports

# cells are not on their rows yet, so the grid is checked for its own connectivity
global_connect
check_flow_setup -floorplanning
write_db $build/3_1_place_gp.odb
