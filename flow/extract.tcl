# ==============================================================================
# extract.tcl  Parasitics of the routed database for the ECO
# ==============================================================================

source flow/config.tcl

read_db $build_dir/route.odb
read_timing $libs_ss
set_parasitics

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/route.spef
