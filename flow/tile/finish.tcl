source flow/common/openroad.tcl
set build $::env(BUILD_DIR)

read_db $build/5_4_skew.odb

# filler
# each flavour has its own implant, so the gaps take the filler of their neighbours' flavour
set fillers {}
foreach suffix {L SL R} { lappend fillers FILLER_ASAP7_75t_$suffix FILLERxp5_ASAP7_75t_$suffix }
filler_placement $fillers
global_connect
check_placement -verbose

# final writes
# the database and DEF go out before extraction, which drops the router's patches
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
puts "finish: [llength [[ord::get_db_block] getInsts]] instances with filler written to 6_final"
