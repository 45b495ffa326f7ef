source flow/common/openroad.tcl
set build $::env(BUILD_DIR)
set stage $::env(STAGE)

# the database is not written again here, since extraction drops the router's patches
read_db $build/$stage.odb
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/$stage.spef
