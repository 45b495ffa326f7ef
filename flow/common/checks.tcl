proc check_flow_setup {{grid_options {}}} {
  set block [ord::get_db_block]
  set faults {}

  # timing setup
  tee -variable log -quiet {check_setup -verbose}
  puts -nonewline $log
  if {[string trim $log] ne ""} { lappend faults "check_setup reports [llength [split [string trim $log] \n]] lines" }

  # macros
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "macro [$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "macro [$inst getName] is outside the core"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "macros [$inst getName] and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }

  # supplies
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open }
    }
  }
  if {$open} { lappend faults "$open supply pins have no net" }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$grid_options} message]} { lappend faults "power grid of $net: $message" }
  }

  foreach fault $faults { puts "check: $fault" }
  if {[llength $faults]} { error "checks failed: [llength $faults]" }
  puts "check: setup, macros and supplies are clean"
}
