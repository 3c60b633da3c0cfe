# ==============================================================================
# finish.tcl  Fill, final views, GDS and extracted timing
# ==============================================================================

source flow/config.tcl
source flow/backend.tcl

read_db $build_dir/eco.odb
read_corners
read_repair_corners
set_backend_parasitics
set ::clock_tree_built 1
read_constraints constraints/pimc_func.sdc

set block [ord::get_db_block]
set start [clock seconds]

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Only plain fillers go in after routing. Decap cells carry M1 shapes that can
# break spacing to the wires already there.
filler_placement $filler_masters
global_connect
check_placement -verbose

check_antennas -report_file $report_dir/final_antennas.txt

# ------------------------------------------------------------------------------
# Database, DEF and netlist
# ------------------------------------------------------------------------------

# Extraction drops the router's patches, so these views are written first.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $physical_masters $build_dir/final.v

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

# KLayout reads the DEF with the LEFs given by absolute path. The platform's
# technology file names the tech LEF relative to the DEF's folder, and a DEF
# read without it loses its signal vias with only a warning.
set stream_script $build_dir/stream.py
set stream [open $stream_script w]
puts $stream {# stream.py  Written by flow/finish.tcl
import re
import sys
import pya

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for gds in gds_files.split():
    layout.read(gds)

final = pya.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(top_name)
final_top.copy_tree(top)

errors = 0
allowed = re.compile(allow_empty)
for cell in final.each_cell():
    if cell.is_empty() and not allowed.match(cell.name):
        print("ERROR: cell %s has no layout" % cell.name)
        errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print("ERROR: orphan cell %s" % cell.name)
        errors += 1

instances = sum(1 for inst in final_top.each_inst() if not inst.cell.name.startswith("VIA"))
print("instances %d of %s" % (instances, expected_instances))
if instances != int(expected_instances):
    print("ERROR: the GDS has %d instances, the database %s" % (instances, expected_instances))
    errors += 1

# Every via that the DEF routes must come out as one instance at the top, or
# its LEF was not found.
keywords = {"(", ")", "NEW", ";", "+", "RECT", "MASK", "VIRTUAL", "SHAPE", "STYLE", "DO"}
routed = {}
section = None
previous = None
with open(def_file) as stream:
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] in ("NETS", "SPECIALNETS"):
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        if section is None:
            continue
        for index, word in enumerate(words):
            if previous == ")" and word not in keywords and not word.isdigit():
                count = 1
                if index + 4 < len(words) and words[index + 1] == "DO":
                    count = int(words[index + 2]) * int(words[index + 4])
                routed[word] = routed.get(word, 0) + count
            previous = word

streamed = {}
for inst in final_top.each_inst():
    name = inst.cell.name
    if name.startswith("VIA_"):
        streamed[name[4:]] = streamed.get(name[4:], 0) + inst.size()

for name in sorted(routed):
    if streamed.get(name, 0) != routed[name]:
        print("ERROR: via %s is routed %d times and streamed %d times" % (name, routed[name], streamed.get(name, 0)))
        errors += 1
print("vias %d routed, %d streamed" % (sum(routed.values()), sum(streamed.values())))

final.write(out_file)
sys.exit(1 if errors else 0)
}
close $stream

set gds_files [glob $platform/gds/asap7sc7p5t_28_*_220121a.gds]
set stream_log $build_dir/logs/stream.log
exec klayout -b -r $stream_script \
    -rd lyt=$platform/KLayout/asap7.lyt \
    -rd lefs=[join [concat [list $tech_lef] $cell_lefs $macro_lefs]] \
    -rd def_file=$build_dir/final.def \
    -rd gds_files=[join $gds_files] \
    -rd top_name=$design \
    -rd allow_empty=fake.* \
    -rd expected_instances=[llength [$block getInsts]] \
    -rd out_file=$build_dir/final.gds >& $stream_log

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------

# Each corner reads the SPEF on its own, or the fast corner keeps the slow
# corner's annotation.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/final.spef
}

# The port reference register is picked again on the extracted arrivals.
read_constraints constraints/pimc_func.sdc

report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded > $report_dir/final_setup.txt
report_checks -path_delay min -corner ff -group_path_count 5 > $report_dir/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.txt
foreach corner {ss ff} {
    report_clock_skew -corner $corner > $report_dir/final_skew_$corner.txt
}

set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
write_summary final $start [list \
    "die area" [format "%.1f um2" $die_area] \
    "instances" [llength [$block getInsts]]]
