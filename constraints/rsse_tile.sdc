set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }

# core clock
if {$mode eq "shift"} {
  set period 10000.0
} else {
  set period 1066.7
}
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 32 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# test controls
if {$mode eq "shift"} {
  # scan shift selects the scan input of every flop
  set_case_analysis 1 [get_ports scan_en]
  # scan_mode is left free here, though the tester holds it at 1. With a constant 1 on an ICG's SE pin the timer
  # keeps only the cell's conditional arcs, which pass no rising edge, so every gated register would go untimed.
  # Free, the gates pass the clock as when they are open, and scan_mode keeps the input delay below.
} elseif {$mode eq "func"} {
  # functional operation keeps both test controls low
  set_case_analysis 0 [get_ports scan_mode]
  set_case_analysis 0 [get_ports scan_en]
}
# the implementation flow leaves both free, so that their nets get buffered and the shift paths hold repair

# on-chip variation and port drivers
# the tile's timing views are written without both, because the top derates the view's arcs itself and
# the model would count the clock port's driver into every arc
if {![info exists ::timing_view] || !$::timing_view} {
  set_timing_derate -early -cell_delay 0.95
  set_timing_derate -early -net_delay 0.95
  set_timing_derate -late -cell_delay 1.05
  set_timing_derate -late -net_delay 1.05
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# port loads
set_load 5.0 [all_outputs]

# band interface
# every port but advance_in meets a register right inside the tile, so the band's wires get most of the
# cycle, while advance_in runs unregistered to the tile's clock gates and keeps the share its fanout needs
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set registered_inputs [get_ports {reset_in sample_* coef_* scan_en scan_mode scan_in*}]
set_input_delay {*}$outside -max [expr {ceil(0.60 * $period)}] $registered_inputs
set_input_delay {*}$outside -min 30 $registered_inputs
set_input_delay {*}$outside -max [expr {ceil(0.33 * $period)}] [get_ports advance_in]
set_input_delay {*}$outside -min 30 [get_ports advance_in]
set_output_delay {*}$outside -max [expr {ceil(0.60 * $period)}] [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
