# ==============================================================================
# extract.tcl  Parasitics of the routed database for the ECO
# ==============================================================================

source flow/config.tcl

# A later ECO round extracts the result of the round before
set eco_db   [expr {[info exists ::env(ECO_DB)] ? $::env(ECO_DB) : "$build_dir/route.odb"}]
set eco_spef [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : "$build_dir/route.spef"}]

read_db $eco_db
read_timing $libs_ss
set_parasitics

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_spef
