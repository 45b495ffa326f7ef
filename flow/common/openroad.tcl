source [file dirname [info script]]/kit.tcl

set_thread_count $::env(THREADS)

# the kit's Liberty has timing groups on output pins, which OpenSTA reports and ignores
suppress_message STA 1212

proc read_kit_lef {args} {
  global kit_tech_lef kit_cell_lefs kit_sram_lef
  read_lef $kit_tech_lef
  foreach lef $kit_cell_lefs { read_lef $lef }
  if {"sram" in $args} { read_lef $kit_sram_lef }
}

proc read_kit_liberty {corner args} {
  global kit_sram_lib
  foreach lib [kit_liberty $corner] { read_liberty $lib }
  if {"sram" in $args} { read_liberty $kit_sram_lib }
}

proc set_kit_rc {} {
  global kit_dir
  source $kit_dir/setRC.tcl
}

proc set_kit_dont_use {} {
  global kit_dont_use
  set_dont_use $kit_dont_use
}

# constraints that name nothing stop the stage
proc read_constraints {sdc} {
  tee -variable log -quiet [list read_sdc $sdc]
  puts -nonewline $log
  set misses [regexp -all -line -inline {^.*WARNING STA-.*not found.*$} $log]
  if {[llength $misses]} {
    error "constraints: [llength $misses] names in $sdc match nothing"
  }
}
