source flow/common/openroad.tcl
source flow/top/corners.tcl
set build $::env(BUILD_DIR)

read_top_corners
read_db $build/4_1_cts.odb
set_kit_rc
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(ROUTING_LAYERS)
set_kit_dont_use

# port budgets follow the tree
set ::clock_tree_built 1
read_constraints constraints/rsse_top.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_top_clock cts
puts [format "cts: setup %.1f ps, hold %.1f ps before repair" [worst_slack -max] [worst_slack -min]]

# timing repair
# setup at SS and hold at FF, in one session with both corners loaded
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10 -setup_margin 0
global_connect

# legalization
detailed_placement -max_displacement {100 50}
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
puts [format "cts: setup %.1f ps, hold %.1f ps after repair" [worst_slack -max] [worst_slack -min]]
report_tns
report_top_clock cts
write_db $build/4_cts.odb
