#!/usr/bin/python3
# ============================================================================
# power_workloads.py  Standard-cell power of the bench workloads
# ============================================================================

import argparse
import concurrent.futures
import json
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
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

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------


def build_bench(build):
    design = json.loads((ROOT / "design.json").read_text())
    files = design["files"] + sorted(str(path.relative_to(ROOT)) for path in (ROOT / "sim").glob("*.sv"))
    files += design["bench"]["files"] + ["tb/power/pimc_power_top.sv"]
    command = ["verilator", "--binary", "--timing", "--trace", "-j", "4",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
               "--top-module", TOP, "--Mdir", str(build / "obj"), "-o", "V" + TOP] + files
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
        subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT, timeout=900)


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

        state = {code: ["x"] * len(aliases[0]) for code, aliases in bits.items()}
        toggles = {code: [0] * len(aliases[0]) for code, aliases in bits.items()}
        high = {code: [0] * len(aliases[0]) for code, aliases in bits.items()}
        since = {code: [start_ps] * len(aliases[0]) for code, aliases in bits.items()}
        now = start_ps

        for line in stream:
            head = line[0]
            if head == "#":
                now = int(line[1:])
                if now > end_ps:
                    break
                continue
            if head in "bB":
                value, code = line[1:].split()
            elif head in "01xzXZ":
                value, code = head, line[1:].strip()
            else:
                continue
            if code not in state:
                continue
            old = state[code]
            width = len(old)
            if len(value) < width:
                fill = "0" if value[0] in "01" else value[0]
                value = fill * (width - len(value)) + value
            value = value.lower()
            counts = toggles[code]
            ones = high[code]
            marks = since[code]
            for index in range(width):
                new = value[index]
                if new == old[index]:
                    continue
                if old[index] == "1":
                    ones[index] += now - marks[index]
                if new in "01" and old[index] in "01" and now > start_ps:
                    counts[index] += 1
                marks[index] = now
                old[index] = new

    activity = {}
    span = end_ps - start_ps
    for code, aliases in bits.items():
        for index in range(len(state[code])):
            ones = high[code][index]
            if state[code][index] == "1":
                ones += end_ps - since[code][index]
            for names in aliases:
                activity[names[index]] = (toggles[code][index], ones / span)
    return activity


def write_activity(activity, span_ps, path):
    seconds = span_ps * 1e-12
    with open(path, "w") as stream:
        for name, (count, duty) in sorted(activity.items()):
            stream.write(f"{name} {count / seconds:.6g} {duty:.6f}\n")

# ----------------------------------------------------------------------------
# Power analysis
# ----------------------------------------------------------------------------

ANALYSIS = r"""
source flow/config.tcl
read_db {odb}
read_timing $libs_tt
read_constraints constraints/pimc_func.sdc
set_parasitics
{parasitics}

# ------------------------------------------------------------------------------
# Trace annotation
# ------------------------------------------------------------------------------

set block [ord::get_db_block]

proc set_pin_activity {{iterm density duty}} {{
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    foreach pin [get_pins -quiet $name] {{
        sta::set_power_pin_activity $pin $density $duty
    }}
}}

set activity [dict create]
set stream [open {activity}]
while {{[gets $stream line] >= 0}} {{
    lassign $line name density duty
    dict set activity $name [list $density $duty]
}}
close $stream

set counts [dict create nets 0 ports 0 drivers 0 flops 0 gates 0]

# Nets by name, with the escapes of the database removed
foreach net [$block getNets] {{
    set name [string map {{\\[ [ \\] ]}} [$net getName]]
    if {{![dict exists $activity $name]}} continue
    lassign [dict get $activity $name] density duty
    dict incr counts nets

    foreach bterm [$net getBTerms] {{
        if {{[$bterm getIoType] ne "INPUT"}} continue
        set port [get_ports -quiet [$bterm getName]]
        if {{[llength $port] && ![sta::is_clock_src [sta::get_port_pin $port]]}} {{
            sta::set_power_input_port_activity $port $density $duty
            dict incr counts ports
        }}
    }}

    foreach iterm [$net getITerms] {{
        if {{![$iterm isOutputSignal]}} continue
        set_pin_activity $iterm $density $duty
        dict incr counts drivers
        if {{[string match ICG* [[[$iterm getInst] getMaster] getName]]}} {{
            dict incr counts gates
        }}
    }}
}}

# Flops keep the RTL bit name with a _reg suffix. The scan flops have QN
# only, so the trace duty is inverted.
foreach inst [$block getInsts] {{
    if {{![string match SDFH* [[$inst getMaster] getName]]}} continue
    set name [string map {{\\[ [ \\] ]}} [$inst getName]]
    if {{![regsub {{_reg$}} $name {{}} name] || ![dict exists $activity $name]}} continue
    lassign [dict get $activity $name] density duty
    set_pin_activity [$inst findITerm QN] $density [expr {{1.0 - $duty}}]
    dict incr counts flops
}}
puts "ANNOTATION $counts"

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

set flops 0
set gates 0
set drivers 0
foreach inst [$block getInsts] {{
    set master [[$inst getMaster] getName]
    if {{[string match SDFH* $master] || [string match DFF* $master]}} {{ incr flops }}
    if {{[string match ICG* $master]}} {{ incr gates }}
    if {{[[$inst getMaster] isBlock] || [[$inst getMaster] isCore] == 0}} continue
    foreach iterm [$inst getITerms] {{
        if {{[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"}} {{ incr drivers }}
    }}
}}
puts "DESIGN all_flops $flops all_gates $gates all_drivers $drivers"

report_activity_annotation
report_power -digits 6
"""


def analyse(build, name, odb, spef, threads):
    script = build / f"{name}.power.tcl"
    parasitics = f"read_spef {spef}" if spef else "estimate_parasitics -placement"
    script.write_text(ANALYSIS.format(odb=odb, parasitics=parasitics, activity=build / f"{name}.activity"))
    log = build / f"{name}.power.log"
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(threads), str(script)]
    environment = dict(os.environ, BUILD=str(build))
    with open(log, "w") as stream:
        status = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT,
                                env=environment, timeout=1800).returncode
    text = log.read_text()
    if status != 0:
        raise RuntimeError(f"{name}: openroad failed, see {log}")
    rows = {}
    for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        match = re.search(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
        if not match:
            raise RuntimeError(f"{name}: no {group} row in {log}")
        rows[group] = float(match.group(4))
    annotation = re.search(r"^ANNOTATION (.*)$", text, re.M)
    design = re.search(r"^DESIGN (.*)$", text, re.M)
    if not annotation or not design:
        raise RuntimeError(f"{name}: no annotation counts in {log}")
    annotation = annotation.group(1).split()
    design = design.group(1).split()
    counts = {key: int(value) for key, value in zip(annotation[0::2], annotation[1::2])}
    counts.update({key: int(value) for key, value in zip(design[0::2], design[1::2])})
    standard = rows["Total"] - rows["Macro"]

    # The ratios rest on the gated clocks and the flops, so a trace that misses
    # them is refused
    for kind in ("gates", "flops"):
        if counts[kind] < 0.9 * counts["all_" + kind]:
            raise RuntimeError(f"{name}: trace activity on only {counts[kind]} of "
                               f"{counts['all_' + kind]} {kind}, see {log}")
    return {"standard_mw": standard * 1e3, "macro_mw": rows["Macro"] * 1e3, "counts": counts}

# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power of the bench workloads at TT")
    parser.add_argument("--build", default="build/power")
    parser.add_argument("--odb", default="build/pimc/place.odb")
    parser.add_argument("--spef", help="extracted parasitics of a routed database; without it, placement estimates")
    parser.add_argument("--window", action="append", default=[], metavar="NAME=FIRST:LAST",
                        help="replace the received-sample window of one workload")
    parser.add_argument("--reuse", action="store_true", help="use the traces already in the build folder")
    parser.add_argument("--threads", type=int, default=1, help="openroad threads for each workload")
    arguments = parser.parse_args()

    build = (ROOT / arguments.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    windows = dict(WINDOWS)
    for item in arguments.window:
        name, _, span = item.partition("=")
        first, _, last = span.partition(":")
        if name not in windows:
            sys.exit(f"FAIL unknown workload {name}")
        windows[name] = (int(first), int(last))

    # Copy the database so that the analysis never opens the flow's own copy
    source = (ROOT / arguments.odb).resolve()
    if not source.exists():
        sys.exit(f"FAIL no database {source}")
    odb = build / "design.odb"
    odb.write_bytes(source.read_bytes())
    spef = None
    if arguments.spef:
        spef = (ROOT / arguments.spef).resolve()
        if not spef.exists():
            sys.exit(f"FAIL no parasitics {spef}")

    try:
        if not arguments.reuse:
            build_bench(build)
            with concurrent.futures.ThreadPoolExecutor(max_workers=3) as pool:
                jobs = [pool.submit(simulate, build, name, window) for name, window in windows.items()]
                for job in jobs:
                    job.result()

        spans = {}
        for name in windows:
            start_ps, end_ps, cycles = read_window(name, build / f"{name}.sim.log")
            activity = read_activity(build / f"{name}.vcd", start_ps, end_ps)
            write_activity(activity, end_ps - start_ps, build / f"{name}.activity")
            spans[name] = cycles

        with concurrent.futures.ThreadPoolExecutor(max_workers=3) as pool:
            jobs = {name: pool.submit(analyse, build, name, odb, spef, arguments.threads) for name in windows}
            results = {name: job.result() for name, job in jobs.items()}
    except (RuntimeError, subprocess.TimeoutExpired, OSError) as error:
        print(f"FAIL {error}")
        return 1

    # Results
    print(f"{'workload':<14}{'samples':>11}{'cycles':>8}{'cells mW':>10}{'macros mW':>11}"
          f"{'drivers':>15}{'flops':>14}{'gates':>10}")
    for name, result in results.items():
        counts = result["counts"]
        first, last = windows[name]
        print(f"{name:<14}{f'{first}..{last}':>11}{spans[name]:>8}{result['standard_mw']:>10.3f}"
              f"{result['macro_mw']:>11.3f}{counts['drivers']:>8}/{counts['all_drivers']:<6}"
              f"{counts['flops']:>7}/{counts['all_flops']:<6}{counts['gates']:>4}/{counts['all_gates']:<5}")

    full = results["full_load"]["standard_mw"]
    failed = False
    for name, limit in LIMITS.items():
        ratio = results[name]["standard_mw"] / full if full > 0 else float("inf")
        verdict = "PASS" if ratio <= limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{name:<14} / full_load {100 * ratio:6.1f} %   limit {100 * limit:4.0f} %   {verdict}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
