#!/usr/bin/python3
# ============================================================================
# power_workloads.py  Standard-cell power of the bench workloads
# ============================================================================

import argparse
import concurrent.futures
import hashlib
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

import power_report
from scan_shift import GATE_MODELS, CheckError, read_netlist, write_models

TOP = "pimc_power_top"
SCOPE = "pimc_power_top.bench.dut"

# Windows are given in received samples and lie between two register pauses,
# after reset and after the first activation. The full-load window is one
# whole period of 734 slots between two activations.
WINDOWS = {
    "full_load":    (803, 1536),
    "partial_load": (803, 1499),
    "idle":         (822, 1499),
}
LIMITS = {
    "partial_load": 0.45,
    "idle":         0.15,
}
DRIVER_SHARE = 0.95
SCAN_PORTS = ["scan_en"] + [f"scan_in[{index}]" for index in range(8)]

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------


def read_ports(text):
    ports = {}
    pattern = r"^\s*(input|output|inout)\s+(?:logic\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*[,;)]?\s*$"
    for direction, msb, lsb, name in re.findall(pattern, text, re.M):
        ports[name] = (direction, abs(int(msb) - int(lsb)) + 1 if msb else 1)
    return ports


def read_design(path):
    try:
        design = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise RuntimeError(f"cannot read the design file {path}: {error}") from None
    for key in ("top", "files", "bench"):
        if not design.get(key):
            raise RuntimeError(f"{path} gives no {key}")
    missing = [name for name in design["files"] if not (ROOT / name).is_file()]
    if missing:
        raise RuntimeError(f"{path} lists missing files: {' '.join(missing)[:200]}")
    return design


def check_ports(netlist_text, design):
    """The bench connects pimc by name, so the netlist must keep the RTL ports."""
    source = next((path for path in design["files"] if path.endswith(f"/{design['top']}.sv")), None)
    if source is None:
        raise RuntimeError(f"no {design['top']}.sv in the RTL file list")
    rtl = (ROOT / source).read_text()
    start = rtl.index(f"module {design['top']}")
    rtl_ports = read_ports(rtl[start:rtl.index(");", start)])
    netlist_ports = read_ports(netlist_text)
    if not rtl_ports or netlist_ports != rtl_ports:
        missing = sorted(set(rtl_ports) ^ set(netlist_ports))
        differ = sorted(name for name in set(rtl_ports) & set(netlist_ports)
                        if rtl_ports[name] != netlist_ports[name])
        raise RuntimeError(f"netlist ports differ from the RTL: {' '.join(missing + differ)[:200]}")


def prepare_netlist(build, source, design):
    netlist = build / "pimc_netlist.v"
    shutil.copyfile(source, netlist)
    text = netlist.read_text()
    check_ports(text, design)
    cells = {cell for cell, _ in read_netlist(netlist).values()}
    write_models(cells, build / "cells.v")

    # Cell internals repeat the nets that they connect, so only the netlist
    # itself is traced
    (build / "trace.vlt").write_text('`verilator_config\n'
                                     'tracing_off -file "*/cells.v"\n'
                                     'tracing_off -file "*/sim/*"\n')
    models = GATE_MODELS + sorted((ROOT / "sim").glob("fake*.sv"))
    return [build / "trace.vlt", netlist, build / "cells.v"] + models


def build_bench(build, design, netlist=None):
    bench = design["bench"]["files"] + ["tb/power/pimc_power_top.sv"]
    options = []
    if netlist:
        files = [str(path) for path in prepare_netlist(build, netlist, design)]
        files += [str(ROOT / path) for path in bench]

        # Most netlist nets are named _NNNNNN_, which Verilator leaves out of
        # a trace by default. Verilator 5.046 also stops with an internal
        # error in V3Localize on the routed netlist, set off by a group of
        # hold buffers, unless its gate optimisation is turned off.
        options = ["--trace-underscore", "-fno-gate", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN"]
    else:
        files = design["files"] + sorted(str(path.relative_to(ROOT)) for path in (ROOT / "sim").glob("*.sv"))
        files += bench
    command = ["verilator", "--binary", "--timing", "--trace", "-j", "4",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps"] + options
    command += ["--top-module", TOP, "--Mdir", str(build / "obj"), "-o", "V" + TOP] + files
    with open(build / "bench_build.log", "w") as log:
        status = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise RuntimeError(f"bench build failed, see {build / 'bench_build.log'}")


def simulate(build, name, window):
    first, last = window
    trace = build / f"{name}.vcd"
    log = build / f"{name}.sim.log"
    command = [str(build / "obj" / ("V" + TOP)), f"+test={name}", f"+window_first={first}",
               f"+window_last={last}", f"+vcd={trace}"]
    with open(log, "w") as stream:
        subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT, timeout=1800)


def read_window(name, log):
    if not log.exists():
        raise RuntimeError(f"{name}: no simulation log {log}")
    text = log.read_text()
    if "BENCH PASS" not in text:
        raise RuntimeError(f"{name}: the bench did not pass, see {log}")
    start = re.search(r"POWER WINDOW START ([\d.]+) ns cycle (\d+)", text)
    end = re.search(r"POWER WINDOW END ([\d.]+) ns cycle (\d+) sample \d+ cycles (\d+)", text)
    if not start or not end:
        raise RuntimeError(f"{name}: the trace window was not reached, see {log}")
    return round(float(start.group(1)) * 1000), round(float(end.group(1)) * 1000), int(end.group(3))

# ----------------------------------------------------------------------------
# Trace activity
# ----------------------------------------------------------------------------


def read_activity(trace, start_ps, end_ps):
    """Toggle count and time at 1 of every bit below SCOPE, inside the window."""
    if not trace.exists():
        raise RuntimeError(f"no trace {trace}")
    bits = {}
    scope = []
    with open(trace) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                path = ".".join(scope)
                if words[1] == "real" or not (path == SCOPE or path.startswith(SCOPE + ".")):
                    continue
                width, code, reference = int(words[2]), words[3], words[4]
                prefix = path[len(SCOPE) + 1:]
                name = f"{prefix}.{reference}" if prefix else reference
                match = re.match(r"\[(\d+)(?::(\d+))?\]", words[5]) if words[5] != "$end" else None
                if match and match.group(2) is not None:
                    msb, lsb = int(match.group(1)), int(match.group(2))
                    step = -1 if msb >= lsb else 1
                    names = [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
                elif match:
                    names = [f"{name}[{match.group(1)}]"]
                else:
                    names = [name]
                if len(names) != width:
                    continue
                bits.setdefault(code, []).append(names)
            elif words[0] == "$enddefinitions":
                break

        # Value, toggles, time at 1 and time of the last change of every bit.
        # A gate-level trace is almost all single bits, which take the short
        # path below.
        state = {code: [["x", 0, 0, start_ps] for _ in aliases[0]] for code, aliases in bits.items()}
        single = {code: entries[0] for code, entries in state.items() if len(entries) == 1}
        now = start_ps

        for line in stream:
            head = line[0]
            if head == "#":
                now = int(line[1:])
                if now > end_ps:
                    break
                continue
            if head in "01xzXZ":
                value, code = head.lower(), line[1:].strip()
                entry = single.get(code)
                if entry is None:
                    continue
                old = entry[0]
                if value == old:
                    continue
                if old == "1":
                    entry[2] += now - entry[3]
                if value in "01" and old in "01" and now > start_ps:
                    entry[1] += 1
                entry[3] = now
                entry[0] = value
                continue
            if head not in "bB":
                continue
            value, code = line[1:].split()
            entries = state.get(code)
            if entries is None:
                continue
            width = len(entries)
            if len(value) < width:
                fill = "0" if value[0] in "01" else value[0]
                value = fill * (width - len(value)) + value
            value = value.lower()
            for index in range(width):
                entry = entries[index]
                new = value[index]
                old = entry[0]
                if new == old:
                    continue
                if old == "1":
                    entry[2] += now - entry[3]
                if new in "01" and old in "01" and now > start_ps:
                    entry[1] += 1
                entry[3] = now
                entry[0] = new

    activity = {}
    span = end_ps - start_ps
    for code, aliases in bits.items():
        for index, (value, toggles, ones, since) in enumerate(state[code]):
            if value == "1":
                ones += end_ps - since
            for names in aliases:
                activity[names[index]] = (toggles, ones / span)
    return activity


def write_activity(activity, span_ps, path):
    seconds = span_ps * 1e-12
    with open(path, "w") as stream:
        for name, (count, duty) in sorted(activity.items()):
            stream.write(f"{name} {count / seconds:.6g} {duty:.6f}\n")


def convert_trace(build, name, start_ps, end_ps):
    activity = read_activity(build / f"{name}.vcd", start_ps, end_ps)
    write_activity(activity, end_ps - start_ps, build / f"{name}.activity")

    # The RTL ignores the scan ports, so only a netlist trace would show one
    # that is not held at 0
    for port in SCAN_PORTS:
        if port not in activity:
            raise RuntimeError(f"{name}: {port} is not in the trace")
        toggles, duty = activity[port]
        if toggles or duty:
            raise RuntimeError(f"{name}: {port} is not held at 0 ({toggles} toggles, duty {duty:.3f})")

# ----------------------------------------------------------------------------
# Power analysis
# ----------------------------------------------------------------------------

ANALYSIS = r"""
source flow/config.tcl
read_db {odb}
read_timing [concat $libs_tt [stdcell_libs TT $vt_repair]]
read_constraints constraints/pimc_func.sdc
set_parasitics
{parasitics}

# ------------------------------------------------------------------------------
# Trace annotation
# ------------------------------------------------------------------------------

set block [ord::get_db_block]

proc set_pin_activity {{iterm density duty}} {{
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {{$pin eq "NULL"}} return
    sta::set_power_pin_activity $pin $density $duty
    set ::annotated($iterm) 1
}}

set activity [dict create]
set stream [open {activity}]
while {{[gets $stream line] >= 0}} {{
    lassign $line name density duty
    dict set activity $name [list $density $duty]
}}
close $stream

# Nets by name, with the escapes of the database removed
foreach net [$block getNets] {{
    set name [string map {{\\[ [ \\] ]}} [$net getName]]
    if {{![dict exists $activity $name]}} continue
    lassign [dict get $activity $name] density duty

    foreach bterm [$net getBTerms] {{
        if {{[$bterm getIoType] ne "INPUT"}} continue
        set port [get_ports -quiet [$bterm getName]]
        if {{[llength $port] && ![sta::is_clock_src [sta::get_port_pin $port]]}} {{
            sta::set_power_input_port_activity $port $density $duty
        }}
    }}

    foreach iterm [$net getITerms] {{
        if {{[$iterm isOutputSignal]}} {{
            set_pin_activity $iterm $density $duty
        }}
    }}
}}

# An RTL trace names few gate outputs. Flops keep the RTL bit name with a
# _reg suffix, and the scan flops have QN only, so the trace duty is inverted.
if {{{by_instance}}} {{
    foreach inst [$block getInsts] {{
        if {{![string match SDFH* [[$inst getMaster] getName]]}} continue
        set name [string map {{\\[ [ \\] ]}} [$inst getName]]
        if {{![regsub {{_reg$}} $name {{}} name] || ![dict exists $activity $name]}} continue
        lassign [dict get $activity $name] density duty
        set_pin_activity [$inst findITerm QN] $density [expr {{1.0 - $duty}}]
    }}
}}

# ------------------------------------------------------------------------------
# Annotated share
# ------------------------------------------------------------------------------

# Every connected output of a standard cell counts, clock tree and clock
# gates included
set counts [dict create]
foreach kind {{drivers flops gates clock}} {{
    dict set counts $kind 0
    dict set counts all_$kind 0
}}
foreach inst [$block getInsts] {{
    set master [$inst getMaster]
    if {{[$master isBlock] || ![$master isCore]}} continue
    set kinds drivers
    if {{[string match SDFH* [$master getName]] || [string match DFF* [$master getName]]}} {{ lappend kinds flops }}
    if {{[string match ICG* [$master getName]]}} {{ lappend kinds gates }}
    foreach iterm [$inst getITerms] {{
        if {{![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"}} continue
        set pin_kinds $kinds
        if {{[[$iterm getNet] getSigType] eq "CLOCK"}} {{ lappend pin_kinds clock }}
        foreach kind $pin_kinds {{
            dict incr counts all_$kind
            if {{[info exists annotated($iterm)]}} {{ dict incr counts $kind }}
        }}
    }}
}}
puts "COUNTS $counts"

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

report_activity_annotation
report_power -digits 6

# ------------------------------------------------------------------------------
# Instance power
# ------------------------------------------------------------------------------

# Each cell goes to the group that report_power gives it: macros first, then
# cells whose every output lies in the clock network, then registers.
if {{{report}}} {{
    set registers [dict create]
    foreach cell [all_registers -cells] {{
        dict set registers [get_full_name $cell] 1
    }}
    set scene [sta::cmd_scene]
    set table [open {instances} w]
    set macro_pins [open {macro_pins} w]
    foreach inst [get_cells *] {{
        set name [get_full_name $inst]
        set master [get_property $inst ref_name]
        set cell [$inst liberty_cell]
        if {{$cell eq "NULL"}} {{
            puts $table "$name\t$master\tnone\t0\t0\t0"
            continue
        }}
        set clock_outputs 0
        set outputs [get_pins -quiet -of_objects $inst -filter "direction == output"]
        foreach pin $outputs {{
            if {{[llength [get_property $pin clocks]]}} {{ incr clock_outputs }}
        }}
        if {{[get_property $cell is_memory]}} {{
            set kind macro
            foreach pin [get_pins -of_objects $inst -filter "direction == input"] {{
                lassign [get_property $pin activity] density duty origin
                puts $macro_pins "$name\t$master\t[get_property $pin lib_pin_name]\t$density\t$duty\t$origin"
            }}
        }} elseif {{[llength $outputs] && $clock_outputs == [llength $outputs]}} {{
            set kind clock
        }} elseif {{[dict exists $registers $name]}} {{
            set kind register
        }} else {{
            set kind combinational
        }}
        lassign [sta::instance_power $inst $scene] internal switching leakage
        puts $table "$name\t$master\t$kind\t$internal\t$switching\t$leakage"
    }}
    close $table
    close $macro_pins
    foreach library $macro_libs {{
        puts "MACRO_LIB $library"
    }}
}}

# Drivers and loads of every signal net, written by one workload only
if {{"{nets}" ne ""}} {{
    set stream [open {nets} w]
    foreach net [$block getNets] {{
        if {{[$net getSigType] in {{POWER GROUND}}}} continue
        set drivers {{}}
        set loads {{}}
        foreach iterm [$net getITerms] {{
            set name [string map {{\\ {{}}}} [[$iterm getInst] getName]]
            if {{[$iterm isOutputSignal]}} {{
                lappend drivers $name
            }} elseif {{[$iterm isInputSignal]}} {{
                lappend loads $name
            }}
        }}
        puts $stream "[join $drivers " "]\t[join $loads " "]\t[llength [$net getBTerms]]"
    }}
    close $stream
}}
"""


def analyse(build, name, odb, spef, gate_level, threads, report=False, nets=False):
    script = build / f"{name}.power.tcl"
    parasitics = f"read_spef {spef}" if spef else "estimate_parasitics -placement"
    files = {"instances": f"{name}.instances.tsv", "macro_pins": f"{name}.macro_pins.tsv"}
    for file in files.values():
        (build / file).unlink(missing_ok=True)
    if nets:
        files["nets"] = "nets.tsv"
        (build / "nets.tsv").unlink(missing_ok=True)
    script.write_text(ANALYSIS.format(odb=odb, parasitics=parasitics, activity=build / f"{name}.activity",
                                      by_instance=0 if gate_level else 1, report=int(report),
                                      instances=build / files["instances"],
                                      macro_pins=build / files["macro_pins"],
                                      nets=build / files["nets"] if nets else ""))
    log = build / f"{name}.power.log"
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(threads), str(script)]
    environment = dict(os.environ, BUILD=str(build))
    with open(log, "w") as stream:
        status = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT,
                                env=environment, timeout=1800).returncode
    text = log.read_text()
    if status != 0:
        raise RuntimeError(f"{name}: openroad failed, see {log}")
    groups = {}
    for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        match = re.search(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
        if not match:
            raise RuntimeError(f"{name}: no {group} row in {log}")
        groups[group] = [float(value) for value in match.groups()]
    match = re.search(r"^COUNTS (.*)$", text, re.M)
    if not match:
        raise RuntimeError(f"{name}: no annotation counts in {log}")
    words = match.group(1).split()
    counts = {key: int(value) for key, value in zip(words[0::2], words[1::2])}
    standard = groups["Total"][3] - groups["Macro"][3]

    # The ratios rest on the gated clocks and the flops, so a trace that misses
    # them is refused. A gate-level trace must also cover the logic between.
    floors = {"drivers": DRIVER_SHARE} if gate_level else {}
    floors.update(gates=0.9, flops=0.9)
    for kind, floor in floors.items():
        if counts[kind] < floor * counts["all_" + kind]:
            raise RuntimeError(f"{name}: trace activity on only {counts[kind]} of "
                               f"{counts['all_' + kind]} {kind}, see {log}")

    result = {"standard_mw": standard * 1e3, "macro_mw": groups["Macro"][3] * 1e3, "counts": counts,
              "groups": groups}
    if report:
        for file in files.values():
            if not (build / file).exists():
                raise RuntimeError(f"{name}: openroad wrote no {file}, see {log}")
        result.update(files)
        result["macro_libs"] = re.findall(r"^MACRO_LIB (\S+)$", text, re.M)
        if not result["macro_libs"]:
            raise RuntimeError(f"{name}: no macro Liberty named in {log}")
    return result

# ----------------------------------------------------------------------------
# Whole-block targets
# ----------------------------------------------------------------------------


def block_targets(results, arguments):
    """Targets of the whole block and the macros, for those given as options."""
    given = [arguments.block_idle, arguments.macro_idle_mw, arguments.macro_full_below]
    if all(value is None for value in given):
        return {}

    def block(name):
        return results[name]["standard_mw"] + results[name]["macro_mw"]

    full = block("full_load")
    targets = {}
    if arguments.block_idle is not None:
        ratio = block("idle") / full if full > 0 else float("inf")
        targets["block_idle"] = {"ratio": ratio, "limit": arguments.block_idle,
                                 "verdict": "PASS" if ratio <= arguments.block_idle else "FAIL"}
    targets["block_partial"] = {"ratio": block("partial_load") / full if full > 0 else float("inf")}
    if arguments.macro_idle_mw is not None:
        value = results["idle"]["macro_mw"]
        targets["macro_idle"] = {"mw": value, "limit_mw": arguments.macro_idle_mw,
                                 "verdict": "PASS" if value <= arguments.macro_idle_mw else "FAIL"}

    # The reference figure is quoted to 1 uW, so the measured figure is
    # rounded alike. Release 1.1 itself must not pass below its own figure.
    if arguments.macro_full_below is not None:
        value = results["full_load"]["macro_mw"]
        below = round(value, 3) < arguments.macro_full_below
        targets["macro_full"] = {"mw": value, "below_mw": arguments.macro_full_below,
                                 "verdict": "PASS" if below else "FAIL"}

    print(f"{'whole block':<14} full_load {full:.3f} mW, partial_load {block('partial_load'):.3f} mW, "
          f"idle {block('idle'):.3f} mW, macros estimated")
    if "block_idle" in targets:
        target = targets["block_idle"]
        print(f"{'block idle':<14} / full_load {100 * target['ratio']:6.1f} %   "
              f"limit {100 * target['limit']:4.0f} %   {target['verdict']}")
    print(f"{'block partial':<14} / full_load {100 * targets['block_partial']['ratio']:6.1f} %   recorded")
    if "macro_idle" in targets:
        target = targets["macro_idle"]
        print(f"{'macros idle':<14}{target['mw']:>17.3f} mW  limit {target['limit_mw']:7.3f} mW   "
              f"{target['verdict']}")
    if "macro_full" in targets:
        target = targets["macro_full"]
        print(f"{'macros full':<14}{target['mw']:>17.3f} mW  below {target['below_mw']:7.3f} mW   "
              f"{target['verdict']}")
    return targets

# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power of the bench workloads at TT")
    parser.add_argument("--build", default="build/power")
    parser.add_argument("--odb", default="build/pimc/place.odb")
    parser.add_argument("--spef", help="extracted parasitics of a routed database; without it, placement estimates")
    parser.add_argument("--netlist", help="simulate this netlist of the database instead of the RTL")
    parser.add_argument("--window", action="append", default=[], metavar="NAME=FIRST:LAST",
                        help="replace the received-sample window of one workload")
    parser.add_argument("--reuse", action="store_true", help="use the traces already in the build folder")
    parser.add_argument("--threads", type=int, default=1, help="openroad threads for each workload")
    parser.add_argument("--jobs", type=int, default=2,
                        help="workloads analysed at once, each openroad holding about 2.6 GB on a routed database")
    parser.add_argument("--report", metavar="FOLDER",
                        help="write the power report into this folder (gate level on a routed database only)")
    parser.add_argument("--label", help="name of the layout in the report; default: the database path")
    parser.add_argument("--signoff", metavar="REPORT_JSON",
                        help="sign-off report whose full-load macro figure the power report explains")
    parser.add_argument("--design", default="design.json", metavar="FILE",
                        help="design file with the RTL list and the top")
    parser.add_argument("--config", default="signoff/pimc_v2.toml", metavar="FILE",
                        help="sign-off configuration whose fixed macro power the report names")
    parser.add_argument("--block-idle", type=float, metavar="LIMIT",
                        help="whole-block idle power, macros included, as a share of its full-load power")
    parser.add_argument("--macro-idle-mw", type=float, metavar="LIMIT", help="macro power in idle, mW")
    parser.add_argument("--macro-full-below", type=float, metavar="MW",
                        help="full-load macro power must be below this figure, mW")
    arguments = parser.parse_args()

    if arguments.report and not (arguments.netlist and arguments.spef):
        sys.exit("FAIL the power report needs --netlist and --spef of a routed database")
    if arguments.block_idle is not None and not 0 < arguments.block_idle < 1:
        sys.exit(f"FAIL --block-idle {arguments.block_idle} is not a share of full load between 0 and 1")

    build = (ROOT / arguments.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    windows = dict(WINDOWS)
    for item in arguments.window:
        name, _, span = item.partition("=")
        first, _, last = span.partition(":")
        if name not in windows:
            sys.exit(f"FAIL unknown workload {name}")
        windows[name] = (int(first), int(last))

    source = (ROOT / arguments.odb).resolve()
    if not source.exists():
        sys.exit(f"FAIL no database {source}")
    spef = None
    if arguments.spef:
        spef = (ROOT / arguments.spef).resolve()
        if not spef.exists():
            sys.exit(f"FAIL no parasitics {spef}")
    netlist = None
    if arguments.netlist:
        netlist = (ROOT / arguments.netlist).resolve()
        if not netlist.exists():
            sys.exit(f"FAIL no netlist {netlist}")

    try:
        design = read_design(ROOT / arguments.design)
    except RuntimeError as error:
        sys.exit(f"FAIL {error}")

    # Copy the database so that the analysis never opens the flow's own copy
    odb = build / "design.odb"
    odb.write_bytes(source.read_bytes())

    report = arguments.report is not None
    try:
        if not arguments.reuse:
            build_bench(build, design, netlist)
            with concurrent.futures.ThreadPoolExecutor(max_workers=3) as pool:
                jobs = [pool.submit(simulate, build, name, window) for name, window in windows.items()]
                for job in jobs:
                    job.result()

        spans = {name: read_window(name, build / f"{name}.sim.log") for name in windows}
        with concurrent.futures.ProcessPoolExecutor(max_workers=3) as pool:
            jobs = [pool.submit(convert_trace, build, name, start_ps, end_ps)
                    for name, (start_ps, end_ps, _) in spans.items()]
            for job in jobs:
                job.result()

        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            jobs = {name: pool.submit(analyse, build, name, odb, spef, netlist is not None, arguments.threads,
                                      report, report and name == "full_load")
                    for name in windows}
            results = {name: job.result() for name, job in jobs.items()}
    except (RuntimeError, CheckError, subprocess.TimeoutExpired, OSError) as error:
        print(f"FAIL {error}")
        return 1

    # Results
    print(f"{'workload':<14}{'samples':>11}{'cycles':>8}{'cells mW':>10}{'macros mW':>11}"
          f"{'drivers':>16}{'flops':>14}{'gates':>10}")
    for name, result in results.items():
        counts = result["counts"]
        first, last = windows[name]
        print(f"{name:<14}{f'{first}..{last}':>11}{spans[name][2]:>8}{result['standard_mw']:>10.3f}"
              f"{result['macro_mw']:>11.3f}{counts['drivers']:>9}/{counts['all_drivers']:<6}"
              f"{counts['flops']:>7}/{counts['all_flops']:<6}{counts['gates']:>4}/{counts['all_gates']:<5}")

    full = results["full_load"]["standard_mw"]
    failed = False
    ratios = {}
    for name, limit in LIMITS.items():
        ratio = results[name]["standard_mw"] / full if full > 0 else float("inf")
        verdict = "PASS" if ratio <= limit else "FAIL"
        failed |= verdict == "FAIL"
        ratios[name] = {"ratio": ratio, "limit": limit, "verdict": verdict}
        print(f"{name:<14} / full_load {100 * ratio:6.1f} %   limit {100 * limit:4.0f} %   {verdict}")

    targets = block_targets(results, arguments)
    failed |= any(target.get("verdict") == "FAIL" for target in targets.values())

    if report:
        for name, result in results.items():
            result.update(samples=list(windows[name]), cycles=spans[name][2], activity=f"{name}.activity")
        summary = {
            "database": arguments.odb,
            "sha256": hashlib.sha256(odb.read_bytes()).hexdigest(),
            "netlist": arguments.netlist,
            "spef": arguments.spef,
            "label": arguments.label or arguments.odb,
            "design": arguments.design,
            "config": arguments.config,
            "workloads": results,
            "ratios": ratios,
            "nets": "nets.tsv",
        }
        if targets:
            summary["targets"] = targets
        (build / "results.json").write_text(json.dumps(summary, indent=1))
        signoff = ROOT / arguments.signoff if arguments.signoff else None
        try:
            path = power_report.write_report(build, (ROOT / arguments.report).resolve(), signoff)
        except (power_report.ReportError, OSError, ValueError, KeyError) as error:
            print(f"FAIL {error}")
            return 1
        print(f"report {path}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
