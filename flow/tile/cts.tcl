source flow/common/openroad.tcl
source flow/common/corners.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
source flow/tile/clock.tcl

read_kit_corners {SS FF}
read_db $build/3_place.odb
read_constraints constraints/rsse_tile.sdc
set_kit_rc
set_kit_dont_use

# clock tree
# clock wires are estimated on M5, which the router gives them, instead of the platform's 51 ohm/um average
set_wire_rc -clock -layer M5
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_SL -buf_list $clock_buffers \
  -sink_clustering_enable -balance_levels -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# port budgets follow the tree
set ::clock_tree_built 1
read_constraints constraints/rsse_tile.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_register_clock cts
puts [format "cts: setup %.1f ps, hold %.1f ps before repair" [worst_slack -max] [worst_slack -min]]

# timing repair
# hold aims past zero because the top's flat timing reads a tile's hold a few ps worse than the tile alone
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0
global_connect

# legalization
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
puts [format "cts: setup %.1f ps, hold %.1f ps after repair" [worst_slack -max] [worst_slack -min]]
report_register_clock cts
write_db $build/4_cts.odb
