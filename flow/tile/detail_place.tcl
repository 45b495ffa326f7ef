source flow/common/openroad.tcl
set build $::env(BUILD_DIR)
set reports $build/reports

read_kit_liberty SS
read_db $build/3_1_place_gp.odb
read_constraints constraints/rsse_tile.sdc
set_kit_rc
set_kit_dont_use

# port buffers
# buffer_ports leaves out inputs under case analysis, so the test controls get theirs by insert_buffer
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
set block [ord::get_db_block]
foreach port {scan_en scan_mode} {
  set net [[$block findBTerm $port] getNet]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets [$net getName]] -buffer_name ${port}_buffer
}

# electrical and timing repair
estimate_parasitics -placement
repair_design
puts [format "place: worst setup slack %.1f ps before timing repair" [worst_slack -max]]
# the repair reads the flow's mode, where the test controls are free, and func differs from it by a few ps,
# so it aims 10 ps past the period
repair_timing -setup -setup_margin 10
global_connect

# legalization
detailed_placement
optimize_mirroring
check_placement -verbose
write_db $build/3_place.odb

