source flow/common/openroad.tcl
set build $::env(BUILD_DIR)

read_kit_lef sram
read_lef $::env(TILE_LEF)
read_kit_liberty SS sram
read_liberty $::env(TILE_LIB)
read_db $build/3_1_place_gp.odb
read_constraints constraints/rsse_top.sdc
set_kit_rc
set_routing_layers -signal $::env(ROUTING_LAYERS)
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
repair_timing -setup -setup_margin 10

# legalization
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
write_db $build/3_place.odb

# placed timing
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 2
report_worst_slack -max
report_worst_slack -min
report_tns
