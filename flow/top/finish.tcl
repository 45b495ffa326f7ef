source flow/common/openroad.tcl
source flow/top/corners.tcl
set build $::env(BUILD_DIR)
set reports $build/reports

read_top_corners
read_db $build/5_4_swap.odb
set_kit_rc
set ::clock_tree_built 1
read_constraints constraints/rsse_top.sdc
set_propagated_clock [all_clocks]

# final views
# Database and DEF are written before extraction, which drops the router's patches.
global_connect
check_placement -verbose
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $kit_dir/KLayout/asap7.lyt --output $build/klayout.lyt --reference-dir $build \
  --lef-files $kit_tech_lef {*}$kit_cell_lefs $kit_sram_lef $::env(TILE_LEF)

# routed timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/6_final.spef
# one extraction for both corners, each read on its own so that hold at FF is not timed on the SS load
foreach corner {SS FF} { read_spef -corner $corner $build/6_final.spef }
puts [format "final: setup %.1f ps, hold %.1f ps on extracted parasitics" [worst_slack -max] [worst_slack -min]]
report_tns
report_top_clock final
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -corner SS
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -corner FF
report_check_types -max_slew -max_capacitance -max_fanout -violators
