# ==============================================================================
# place_shift.tcl  Scan shift mode check of the placed block
# ==============================================================================

source flow/config.tcl

read_db $build_dir/place.odb
read_timing $libs_ss
set_parasitics
read_constraints constraints/pimc_shift.sdc
estimate_parasitics -placement

check_constraints $report_dir/place_check_setup_shift.txt

report_checks -path_delay max -group_path_count 5 > $report_dir/place_shift_setup.txt
report_checks -path_delay min -group_path_count 5 > $report_dir/place_shift_hold.txt
