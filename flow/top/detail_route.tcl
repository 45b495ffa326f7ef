source flow/common/openroad.tcl
source flow/top/corners.tcl
set build $::env(BUILD_DIR)
set reports $build/reports

read_top_corners
read_db $build/5_1_grt.odb
set_kit_rc

# filler
# Rows are filled before the router runs, so that no filler or decap lands beside a finished wire.
set fill_cells {}
foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fill_cells ${name}_ASAP7_75t_L }
filler_placement $fill_cells
check_placement -verbose
global_connect

# detailed route
lassign [split $::env(ROUTING_LAYERS) -] bottom top
detailed_route -output_drc $reports/5_2_route_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
  -drc_report_iter_step 5 -verbose 1
set markers [llength [regexp -all -inline -line {^violation type} [read [open $reports/5_2_route_drc.rpt]]]]
puts "route: $markers markers after detailed route"
write_db $build/5_2_route.odb
