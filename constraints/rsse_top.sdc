set mode flow
if {[info exists ::env(SDC_MODE)]} {
  set mode $::env(SDC_MODE)
}

# core clock
set core_period 1066.7
if {$mode eq "shift"} {
  set core_period 10000.0
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 32 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ring clock
set ring_period 10000.0
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 32 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# test controls
if {$mode eq "shift"} {
  # shift mode selects the scan input of every flop
  set_case_analysis 1 [get_ports scan_en]
  # scan_mode is left free here, though the tester holds it at 1. With a constant 1 on an ICG's SE pin the timer
  # keeps only the cell's conditional arcs, which pass no rising edge, so every gated register would go untimed.
  # Free, the gates pass the clock as when they are open, and scan_mode gets the scan inputs' budget below.
  # the tester holds both resets released while it shifts
  set_case_analysis 1 [get_ports {core_rst_n ring_rst_n}]
} elseif {$mode eq "func"} {
  # functional operation holds scan_en and scan_mode low
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
}
if {$mode eq "flow"} {
  # The implementation flow leaves both free, so that their nets get buffered and the shift paths get hold repair.
  set_input_delay -clock core_clk 0 [get_ports {scan_en scan_mode}]
  # both settle while the clocks are stopped, so their pins have no hold check, which would otherwise put about
  # 500 ps of hold buffers, the whole clock insertion, on each branch of the scan enable tree
  set_false_path -hold -from [get_ports {scan_en scan_mode}]
  # scan_mode and the raw ring_rst_n reach ring_out_valid only through the reset bypass, which holds it low
  # during a ring reset in test mode, and the reset's bound leaves nothing of the output's 4.0 ns budget.
  # Mode func holds scan_mode low, where the path does not exist, and mode shift times it at 100 MHz.
  set_false_path -from [get_ports {scan_mode ring_rst_n}] -to [get_ports ring_out_valid]
  # The raw core_rst_n reaches the band's data pins through the core reset synchronizer's bypass, which scan_mode
  # selects, and through the clear arcs of the synchronizer's flops, which pass only the assertion. Across the die,
  # the reset's bound leaves about 540 ps for the bypass. Mode func holds the bypass off and bounds the assertion
  # below, and mode shift holds the reset released.
  set bypass_ends {}
  foreach pin [all_registers -edge_triggered -data_pins] {
    if {![string match *_reset_sync.* [get_full_name $pin]]} { lappend bypass_ends $pin }
  }
  set_false_path -from [get_ports core_rst_n] -to $bypass_ends
}

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the memory has one typical Liberty view for every corner, so it carries the wider derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
# late side of the same
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# drivers and loads
# the top's timing views are written without the drivers, since the model would count the clock port's driver
# into every arc
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5.0 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# samples in, west edge
set_input_delay {*}$core_outside -max 430 [get_ports {sample_in_data[*] sample_in_valid}]
set_input_delay {*}$core_outside -min 0 [get_ports {sample_in_data[*] sample_in_valid}]

# echo errors out, west edge
set_output_delay {*}$core_outside -max 480 [get_ports {echo_err_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {echo_err_data[*]}]

# symbols out, east edge
set_output_delay {*}$core_outside -max 535 [get_ports {sym_out_data[*] sym_out_valid}]
set_output_delay {*}$core_outside -min 0 [get_ports {sym_out_data[*] sym_out_valid}]

# register ring, south edge
set_input_delay {*}$ring_outside -max 4000 [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_data[*] ring_in_valid}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_data[*] ring_out_valid}]

# scan chains, south edge
# the last chain shifts on ring_clk and every other chain on core_clk, and the tester takes 40% of the period
# at each end
set chain_count [llength [get_ports scan_in*]]
set ring_chain [expr {$chain_count - 1}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $ring_chain} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set core_scan_budget [expr {0.4 * $core_period}]
set_input_delay {*}$core_outside -max $core_scan_budget $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set ring_scan_budget [expr {0.4 * $ring_period}]
set_input_delay {*}$ring_outside -max $ring_scan_budget [get_ports "scan_in\[$ring_chain\]"]
set_input_delay {*}$ring_outside -min 0 [get_ports "scan_in\[$ring_chain\]"]
set_output_delay {*}$ring_outside -max $ring_scan_budget [get_ports "scan_out\[$ring_chain\]"]
set_output_delay {*}$ring_outside -min 0 [get_ports "scan_out\[$ring_chain\]"]
if {$mode eq "shift"} {
  # scan_mode selects the reset bypass in both clock domains and takes the scan inputs' budget on core_clk
  set_input_delay {*}$core_outside -max $core_scan_budget [get_ports scan_mode]
  set_input_delay {*}$core_outside -min 0 [get_ports scan_mode]
  # It is set before shifting starts and held, so its paths into the ring domain take a whole ring_clk period in
  # place of the handshake's bound between the clocks below.
  set_max_delay -ignore_clock_latency -from [get_ports scan_mode] -to [get_clocks ring_clk] $ring_period
}

# ring handshake between core_clk and ring_clk
# every path between the clocks ends in a two-flop synchronizer or carries data held steady until a synchronized
# request or acknowledge selects it, so a bound of one core period replaces the unrelated edges
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk] 1066.7
# the same bound from the ring side, for the request and the held address and write data
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] 1066.7
# no hold check between unrelated edges, which the synchronizers and the held data make meaningless
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# the same for the other direction
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# resets
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]
if {$mode ne "shift"} {
  # Both resets assert asynchronously and are released through a reset synchronizer in each clock domain. The
  # assertion passes the synchronizers' clear arcs into logic that the same reset clears, and into the ring
  # node's service logic only through one more ring_clk register, so the raw pins need only a bound.
  set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}] 1066.7
  # and no removal or hold check against either clock
  set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
}
