source flow/common/openroad.tcl
source flow/top/corners.tcl
set build $::env(BUILD_DIR)
set reports $build/reports

read_top_corners
read_db $build/5_1_grt.odb
set_kit_rc

# filler
# Rows are filled before the router runs, so that no filler or decap lands beside a finished wire.
fill_rows
check_placement -verbose
global_connect

# detailed route
# The search stops after a set number of rounds, so that the route ends within a set time, and the markers left
# then stand in the report. Past the ninth round each round took off a few markers in 10 to 20 min (top runs 05
# and 12).
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
detailed_route -output_drc $reports/5_2_route_drc.rpt -droute_end_iter [expr {$::env(ROUTE_ROUNDS) - 1}] \
  -drc_report_iter_step 5 -verbose 1
set markers [llength [regexp -all -inline -line {^violation type} [read [open $reports/5_2_route_drc.rpt]]]]
puts "route: $markers markers after detailed route"
write_db $build/5_2_route.odb
