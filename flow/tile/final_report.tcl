source flow/common/openroad.tcl
source flow/common/corners.tcl
source flow/tile/clock.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
set kit_rules $kit_dir/rcx_patterns.rules

read_kit_corners {SS FF}
read_db $build/6_final.odb
set ::clock_tree_built 1
read_constraints constraints/rsse_tile.sdc
set_propagated_clock [all_clocks]

# extracted parasitics
# each corner reads the file on its own, since one read annotates only the first corner
extract_parasitics -ext_model_file $kit_rules
write_spef $build/6_final.spef
foreach corner {SS FF} { read_spef -corner $corner $build/6_final.spef }

# reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
set cells 0
set fast 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match *_SL [$master getName]]} { incr fast }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set summary [open $reports/6_final_summary.txt w]
puts $summary "cells $cells"
puts $summary [format "slvt %d (%.1f%%)" $fast [expr {100.0 * $fast / $cells}]]
puts $summary [format "area %.1f um2" $area]
puts $summary [format "utilization %.1f%%" [expr {100.0 * $area / $core_area}]]
foreach corner {SS FF} {
  puts $summary [format "%s setup wns %.1f ps, tns %.1f ps" $corner [worst_slack -corner $corner -max] \
    [total_negative_slack -corner $corner -max]]
  puts $summary [format "%s hold wns %.1f ps, tns %.1f ps" $corner [worst_slack -corner $corner -min] \
    [total_negative_slack -corner $corner -min]]
}
close $summary
puts [exec cat $reports/6_final_summary.txt]
report_register_clock final

report_checks -path_delay max -corner SS -fields {slew cap input_pins fanout} -digits 1 > $reports/6_final_setup.txt
report_checks -path_delay min -corner FF -digits 1 > $reports/6_final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.txt
