source flow/common/openroad.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
set stage $::env(STAGE)

read_kit_liberty SS
read_db $build/$stage.odb
read_constraints constraints/rsse_tile.sdc
set_kit_rc
estimate_parasitics -placement

# reports
set area 0.0
set cells 0
set flops 0
set fast 0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match SDFH* [$master getName]] || [string match DFF* [$master getName]]} { incr flops }
  if {[string match *_SL [$master getName]]} { incr fast }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set die [$block getDieArea]

set summary [open $reports/${stage}_summary.txt w]
puts $summary [format "outline %.3f x %.3f um" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
puts $summary "cells $cells"
puts $summary "flops $flops"
puts $summary [format "slvt %d (%.1f%%)" $fast [expr {100.0 * $fast / $cells}]]
puts $summary [format "area %.1f um2" $area]
puts $summary [format "utilization %.1f%%" [expr {100.0 * $area / $core_area}]]
puts $summary [format "setup wns %.1f ps" [worst_slack -max]]
puts $summary [format "setup tns %.1f ps" [total_negative_slack -max]]
puts $summary [format "hold wns %.1f ps" [worst_slack -min]]
close $summary
puts [exec cat $reports/${stage}_summary.txt]

report_checks -path_delay max -fields {slew cap input_pins fanout} -digits 1 > $reports/${stage}_setup.txt
report_checks -path_delay min -digits 1 > $reports/${stage}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
if {[info exists ::env(LOOP_REGISTERS)] && $::env(LOOP_REGISTERS) ne ""} {
  set loop [get_cells $::env(LOOP_REGISTERS)]
  report_checks -path_delay max -from $loop -to $loop -fields {slew cap input_pins fanout} -digits 1 \
    > $reports/${stage}_loop.txt
}
