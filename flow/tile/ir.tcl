source flow/common/openroad.tcl
set build $::env(BUILD_DIR)
set reports $build/reports

# static drop at the typical corner, fed from the M6 straps that the top reaches from above
read_kit_liberty TT
read_db $build/3_place.odb
read_constraints constraints/rsse_tile.sdc
set_kit_rc
estimate_parasitics -placement

# every net toggles in half the cycles, above what a random sample stream gives the data path, because
# activity propagated from the inputs counts every glitch of the adder trees (159 mW a tile)
set_power_activity -global -activity 0.5 -duty 0.5
report_power > $reports/3_place_power.txt

set limit $::env(IR_LIMIT_PCT)
set faults 0
foreach net {VDD VSS} {
  tee -variable log -quiet [list analyze_power_grid -net $net -source_type STRAPS]
  regexp {Worstcase IR drop\s*:\s*([0-9.eE+-]+)} $log -> drop
  set supply 0.70
  set percent [expr {100.0 * $drop / $supply}]
  puts [format "ir: %s worst drop %.2f mV, %.3f%% of %.2f V, limit %.2f%%" $net [expr {1000 * $drop}] $percent $supply $limit]
  if {$percent > $limit} { incr faults }
}
if {$faults} { error "ir: drop over the tile's share" }
