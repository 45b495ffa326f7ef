source flow/common/openroad.tcl
set build $::env(BUILD_DIR)
set reports $build/reports

read_db $build/5_1_grt.odb

# detailed route
set_routing_layers -signal M2-M6 -clock M4-M6
detailed_route -output_drc $reports/5_2_route_drc.rpt -verbose 1
check_antennas -report_file $reports/5_2_antenna.rpt
write_db $build/5_2_route.odb
