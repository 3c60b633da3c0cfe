# ==============================================================================
# synth.tcl  Yosys synthesis of pimc to ASAP7 LVT cells
# ==============================================================================

yosys -import
source flow/config.tcl

set rtl_files   $::env(RTL_FILES)
set std_libs    [stdcell_libs SS $vt_main]
set seq_lib     [lindex $std_libs end]

# ------------------------------------------------------------------------------
# Read
# ------------------------------------------------------------------------------

foreach lib [concat $std_libs $macro_libs] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

set slang_args [list --top $design --keep-hierarchy --ignore-assertions -D SYNTHESIS]
foreach master [concat $macro_masters ICGx1_ASAP7_75t_L] {
    lappend slang_args --blackboxed-module $master
}
read_slang {*}$slang_args {*}$rtl_files
setattr -unset init

hierarchy -check -top $design

# ------------------------------------------------------------------------------
# Generic synthesis, hierarchy kept
# ------------------------------------------------------------------------------

# Units stay separate modules until after mapping, so that each one's cell
# count can be read. No adder map: FAx1 and HAxp5 were slow at this clock.
# The schedule tables' output registers stay registers (-nordff), since
# merged into the tables' read ports they lose their names and equivalence
# and the register check cannot match them. Multipliers that the RTL leaves
# to synthesis get radix-4 Booth recoding.
synth -top $design -nordff -booth -run :fine
synth -top $design -run fine:check -noabc
opt_clean -purge

# ------------------------------------------------------------------------------
# Flops
# ------------------------------------------------------------------------------

# Flops are named after the register they hold, so that equivalence matches
# them by name.
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt -purge

# ------------------------------------------------------------------------------
# Logic mapping
# ------------------------------------------------------------------------------

setundef -zero

set constraints $build_dir/abc.constr
set stream [open $constraints w]
puts $stream "set_driving_cell $abc_driver"
puts $stream "set_load $abc_load_ff"
close $stream

set liberty_args {}
foreach lib $std_libs {
    lappend liberty_args -liberty $lib
}
set stat_args $liberty_args
foreach lib $macro_libs {
    lappend stat_args -liberty $lib
}
# Yosys's own script for -D runs dc2, which rebuilds the parallel-prefix
# carry trees of the wide adders as ripple chains (a 56-bit add took 1.54 ns
# with it and 0.44 ns without). This script is the same without dc2 and
# without ABC's buffering, which placement's repair does on placed wires.
abc -script flow/abc_delay.script {*}$liberty_args {*}$dont_use_args -constr $constraints
opt_clean -purge

# ------------------------------------------------------------------------------
# Unit report
# ------------------------------------------------------------------------------

tee -o $report_dir/synth_units.txt stat -top $design {*}$stat_args

# ------------------------------------------------------------------------------
# Flatten and write
# ------------------------------------------------------------------------------

flatten
opt_clean -purge
splitnets
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

tee -o $report_dir/synth_check.txt check -assert -mapped
tee -o $report_dir/synth_stat.txt stat -top $design {*}$stat_args

write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
