yosys -import
source [file dirname [info script]]/kit.tcl

set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
set mapping_libs [kit_liberty SS {LVT SLVT}]
set all_libs [kit_liberty SS]

# cell views
# every kit cell is read as a black box first, so that the clock gates and macros in the rtl bind to them
foreach lib $all_libs { read_liberty -lib -ignore_miss_func $lib }
foreach lib $::env(BLACKBOX_LIBS) {
  if {$lib ne ""} { read_liberty -lib -ignore_miss_func $lib }
}

# rtl
read_slang --top $design --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $design
chformal -remove

# kept registers
# registers that drive a signal marked keep become single-bit cells marked keep before synthesis, because
# wreduce and opt would otherwise merge copies that share their inputs (the advance copies of the top)
yosys proc
select -set kept a:keep %ci1 t:\$dff t:\$adff %u %i
simplemap @kept
setattr -set keep 1 a:keep %ci1 t:\$_*DFF* %i

# unpacked arrays
# Each element of an array becomes registers of its own before synth, which would merge the write ports and widen
# the array into one word named after element 0, so that the flops no longer say which element they hold.
memory_collect
memory_map

# generic synthesis
# modules are mapped to gates apart and each register is named after the signal it drives in its own module,
# before flattening gives that signal other names, so that every flop keeps its rtl name
synth -top $design -noabc -extra-map $kit_dir/../common/lcu_kogge_stone.v
splitnets
yosys rename -wire t:\$_*DFF*
flatten
opt -purge

# flops
set dont_use_args {}
foreach pattern $kit_dont_use { lappend dont_use_args -dont_use $pattern }
dfflibmap -liberty [lindex [kit_liberty SS {LVT}] 3] {*}$dont_use_args
opt

# combinational mapping
setundef -zero
set constr [open $out_dir/abc.constr w]
puts $constr "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constr "set_load 3.898"
close $constr
set liberty_args {}
foreach lib $mapping_libs { lappend liberty_args -liberty $lib }
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args \
  -constr $out_dir/abc.constr -D $::env(ABC_DELAY)

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# reports
set stat_args {}
foreach lib [concat $all_libs $::env(BLACKBOX_LIBS)] {
  if {$lib ne ""} { lappend stat_args -liberty $lib }
}
tee -o $out_dir/reports/1_synth_check.txt check -assert -mapped
tee -o $out_dir/reports/1_synth_stat.txt stat {*}$stat_args

# flavour share
set cells [llength [tee -q -s result.string select -list t:*_ASAP7_75t_*]]
set flops [llength [tee -q -s result.string select -list t:DFF*_ASAP7_75t_*]]
set fast [llength [tee -q -s result.string select -list t:*_ASAP7_75t_SL]]
set summary [open $out_dir/reports/1_synth_summary.txt w]
puts $summary "cells $cells"
puts $summary "flops $flops"
puts $summary [format "slvt %d (%.1f%%)" $fast [expr {100.0 * $fast / $cells}]]
close $summary

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
