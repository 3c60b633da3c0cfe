#!/usr/bin/python3
# ============================================================================
# macro_clock_check.py  Macro clock edges and accesses against release 1.2
# ============================================================================

import argparse
import collections
import concurrent.futures
import hashlib
import json
import pathlib
import re
import shutil
import subprocess
import sys
import tarfile
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

from power_workloads import WINDOWS, prepare_netlist, read_design
from scan_shift import INSTANCE, CheckError

TOP = "pimc_macro_top"
MONITOR_FILES = ["tb/macro/pimc_macro_monitor.sv", "tb/macro/pimc_macro_top.sv"]
WORKLOADS = ["full_load", "partial_load", "idle"]
BUILD_TIMEOUT = 3600
RUN_TIMEOUT = 1800

# Release 1.2 is release 1.1's RTL with the RTL patch of ECO 1 applied
REFERENCE = "reference_1p2"
REFERENCE_COMMIT = "61b373d"
REFERENCE_FOLDERS = ["rtl", "sim", "tb", "eco"]
REFERENCE_PATCHES = ["eco/pimc_eco1_rtl.patch", "eco/pimc_eco1_test.patch"]
REFERENCE_DESIGN = "eco/pimc_eco1_design.json"
REFERENCE_PREFIX = "build/pimc_eco1/src/"

PORTS = {
    ("u_capture.g_buffer[0].u_basis.u_macro", "clk"),
    ("u_capture.g_buffer[0].u_sample.u_macro", "clk"),
    ("u_capture.g_buffer[1].u_basis.u_macro", "clk"),
    ("u_capture.g_buffer[1].u_sample.u_macro", "clk"),
    ("u_rotation_array.g_cell[0].u_cell.u_bank.u_macro", "rclk"),
    ("u_rotation_array.g_cell[0].u_cell.u_bank.u_macro", "wclk"),
    ("u_rotation_array.g_cell[1].u_cell.u_bank.u_macro", "rclk"),
    ("u_rotation_array.g_cell[1].u_cell.u_bank.u_macro", "wclk"),
}

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# On a netlist: the gate instance to change and the gate whose enable it takes
NETLIST_MUTATIONS = {
    "enable_high": ("u_capture.g_buffer[0].u_basis.u_gate.u_icg", None),
    "read_by_write": ("u_rotation_array.g_cell[0].u_cell.u_bank.u_read_gate.u_icg",
                      "u_rotation_array.g_cell[0].u_cell.u_bank.u_write_gate.u_icg"),
    "read_address_by_write": ("u_rotation_array.g_cell[0].u_cell.u_bank.u_macro", None),
}

# On the RTL: one connection of a wrapper, which changes every instance of it
RTL_MUTATIONS = {
    "enable_high": ("rtl/pimc_sram_256x128.sv", r"(\.enable\s*\(\s*)enable(\s*\))", r"\g<1>1'b1\g<2>"),
    "read_by_write": ("rtl/pimc_sram_64x64.sv", r"(\.enable\s*\(\s*)read_enable(\s*\))", r"\g<1>write_enable\g<2>"),
    "read_address_by_write": ("rtl/pimc_sram_64x64.sv", r"(\.raddr_in\s*\(\s*)read_address(\s*\))",
                              r"\g<1>write_address\g<2>"),
}

COUNT_LINE = re.compile(r"MACRO PORT (\S+) (\w+) edges (\d+) reads (\d+) writes (\d+) strays (\d+) "
                        r"window_edges (\d+) window_reads (\d+) window_writes (\d+)$")
SETUP_LINE = re.compile(r"MACRO SETUP pulse_check ([01]) window (\d+) (\d+)$")
START_LINE = re.compile(r"MACRO WINDOW START (\d+) ps cycle (\d+) sample (\d+)$")
END_LINE = re.compile(r"MACRO WINDOW END (\d+) ps cycle (\d+) sample (\d+) cycles (\d+)$")
STRAY_LINE = re.compile(r"MACRO STRAY (\d+) ps (\S+) (\w+) rises without its enable$")
ACCESS_LINE = re.compile(r"(READ|WRITE) (\d+) (\S+) (\w+) ([0-9a-f]+) ([0-9a-f]+)$")
LOG_STRAY_LINE = re.compile(r"STRAY (\d+) (\S+) (\w+)$")


def plain_name(name):
    return name.replace("\\", "").strip()


def need_tools(*names):
    missing = [name for name in names if shutil.which(name) is None]
    if missing:
        raise CheckError(f"no {' or '.join(missing)} on the path")

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------


def bench_files():
    design = json.loads((ROOT / "design.json").read_text())
    files = [ROOT / path for path in design["bench"]["files"] + MONITOR_FILES]
    for file in files:
        if not file.is_file():
            raise CheckError(f"no bench file {file}")
    return [str(file) for file in files]


def model_files(folder):
    files = sorted((folder / "sim").glob("*.sv"))
    if not files:
        raise CheckError(f"no macro or gate models in {folder / 'sim'}")
    return [str(path) for path in files]


def design_sources():
    design = read_design(ROOT / "design.json")
    return [str(ROOT / path) for path in design["files"]] + model_files(ROOT) + bench_files()


def reference_sources(build):
    """Release 1.1's tree from git with the patches of ECO 1, in the build folder."""
    need_tools("git", "patch")
    folder = build / "reference_source"
    archive = build / "reference.tar"
    log = build / "reference.log"
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)

    command = ["git", "archive", "--format=tar", "-o", str(archive), REFERENCE_COMMIT] + REFERENCE_FOLDERS
    with open(log, "w") as stream:
        stream.write(" ".join(command) + "\n")
        stream.flush()
        status = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise CheckError(f"release 1.2 reference: git archive of {REFERENCE_COMMIT} failed "
                         f"(no git history in the checkout?), see {log}")
    with tarfile.open(archive) as tar:
        tar.extractall(folder, filter="data")

    # In batch mode patch reverses a patch that looks applied, so --forward
    # is given to make that a failure
    for name in REFERENCE_PATCHES:
        patch = folder / name
        if not patch.is_file():
            raise CheckError(f"release 1.2 reference: {REFERENCE_COMMIT} has no {name}")
        with open(patch) as stream, open(log, "a") as output:
            output.write(f"patch -p1 < {name}\n")
            output.flush()
            command = ["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch", "-d", str(folder)]
            status = subprocess.run(command, stdin=stream, stdout=output, stderr=subprocess.STDOUT).returncode
        if status != 0:
            raise CheckError(f"release 1.2 reference: {name} does not apply to {REFERENCE_COMMIT}, see {log}")

    # The file list of release 1.2 names make's patched copy
    design = json.loads((folder / REFERENCE_DESIGN).read_text())
    files = []
    for path in design["files"]:
        if not path.startswith(REFERENCE_PREFIX):
            raise CheckError(f"release 1.2 reference: {REFERENCE_DESIGN} names {path} outside {REFERENCE_PREFIX}")
        file = folder / path[len(REFERENCE_PREFIX):]
        if not file.is_file():
            raise CheckError(f"release 1.2 reference: no patched source {file}")
        files.append(str(file))
    return files + model_files(folder) + bench_files()


def mutate_rtl(folder, kind):
    """Copy of the design's RTL with one wrapper connection changed."""
    design = read_design(ROOT / "design.json")
    target, pattern, replacement = RTL_MUTATIONS[kind]
    if target not in design["files"]:
        raise CheckError(f"mutation {kind}: {target} is not in design.json")
    shutil.rmtree(folder, ignore_errors=True)
    files = []
    for path in design["files"]:
        copy = folder / path
        copy.parent.mkdir(parents=True, exist_ok=True)
        text = (ROOT / path).read_text()
        if path == target:
            text, count = re.subn(pattern, replacement, text)
            if count != 1:
                raise CheckError(f"mutation {kind}: {count} matches of {pattern} in {path}, expected 1")
            print(f"mutation {kind}: {path} {pattern} -> {replacement}")
        copy.write_text(text)
        files.append(str(copy))
    return files + model_files(ROOT) + bench_files()


def mutate_netlist(source, kind, target):
    """Copy of the netlist with one gate enable or macro address reconnected."""
    gate, donor = NETLIST_MUTATIONS[kind]
    text = source.read_text()
    body_start = text.index(");", text.index("module")) + 2
    statements = {}
    position = body_start
    for statement in text[body_start:].split(";"):
        match = INSTANCE.match(statement.strip())
        if match:
            statements[plain_name(match.group(2))] = (position, statement)
        position += len(statement) + 1

    def statement_of(name):
        if name not in statements:
            raise CheckError(f"mutation {kind}: no instance {name} in {source}")
        return statements[name]

    def enable_net(name):
        found = re.search(r"\.ENA\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", statement_of(name)[1])
        if not found:
            raise CheckError(f"mutation {kind}: {name} has no ENA pin")
        return found

    offset, statement = statement_of(gate)
    if kind == "read_address_by_write":
        read = re.search(r"\.raddr_in\s*\(([^()]*)\)", statement)
        write = re.search(r"\.waddr_in\s*\(([^()]*)\)", statement)
        if not read or not write:
            raise CheckError(f"mutation {kind}: {gate} has no raddr_in or waddr_in connection")
        changed = statement[:read.start()] + f".raddr_in({write.group(1)})" + statement[read.end():]
        print(f"mutation {kind}: {gate} raddr_in -> {' '.join(write.group(1).split())[:60]}")
    else:
        found = enable_net(gate)
        new_net = "1'b1" if donor is None else enable_net(donor).group(1)
        changed = statement[:found.start()] + f".ENA({new_net})" + statement[found.end():]
        print(f"mutation {kind}: {gate} ENA {found.group(1).strip()} -> {new_net.strip()}")
    target.write_text(text[:offset] + changed + text[offset + len(statement):])

# ----------------------------------------------------------------------------
# Build and simulation
# ----------------------------------------------------------------------------


def build(folder, files, gate_level, threads):
    """Verilator bench, reused while its command and every source are unchanged."""
    folder.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/1ps"]

    # Verilator 5.046 stops in V3Localize on a routed netlist unless its gate
    # optimisation is off, as in power_workloads.py
    if gate_level:
        command += ["-fno-gate", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN"]
    command += ["--top-module", TOP, "--Mdir", str(folder / "obj"), "-o", "V" + TOP] + files

    digest = hashlib.sha256(" ".join(command).encode())
    for file in files:
        digest.update(pathlib.Path(file).read_bytes())
    stamp = folder / "build.stamp"
    binary = folder / "obj" / ("V" + TOP)
    if binary.exists() and stamp.exists() and stamp.read_text() == digest.hexdigest():
        return "reused", 0.0

    stamp.unlink(missing_ok=True)
    start = time.monotonic()
    with open(folder / "build.log", "w") as log:
        try:
            status = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=BUILD_TIMEOUT).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f"build timed out after {BUILD_TIMEOUT} s, see {folder / 'build.log'}")
    if status != 0 or not binary.exists():
        raise CheckError(f"build failed, see {folder / 'build.log'}")
    stamp.write_text(digest.hexdigest())
    return "built", time.monotonic() - start


def simulate(folder, workload):
    first, last = WINDOWS[workload]
    log = folder / f"{workload}.sim.log"
    macro_log = folder / f"{workload}.macro.log"
    log.unlink(missing_ok=True)
    macro_log.unlink(missing_ok=True)
    command = [str(folder / "obj" / ("V" + TOP)), f"+test={workload}", f"+macro_log={macro_log}",
               f"+window_first={first}", f"+window_last={last}", "+pulse_check"]
    start = time.monotonic()
    with open(log, "w") as stream:
        try:
            status = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=RUN_TIMEOUT).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f"{workload}: simulation timed out after {RUN_TIMEOUT} s, see {log}")
    if status != 0:
        raise CheckError(f"{workload}: simulation exited with status {status}, see {log}")
    return time.monotonic() - start

# ----------------------------------------------------------------------------
# Logs
# ----------------------------------------------------------------------------


def read_run(folder, workload):
    log = folder / f"{workload}.sim.log"
    macro_log = folder / f"{workload}.macro.log"
    for path in (log, macro_log):
        if not path.is_file():
            raise CheckError(f"{workload}: no {path}")
    text = log.read_text()

    # A failing bench stops early, and its logs are still compared, because
    # the first access that differs says more than the bench message.
    problems = []
    if "BENCH PASS" not in text.splitlines() or "BENCH FAIL" in text:
        problems.append(f"the bench did not pass, see {log}")

    # Monitor lines
    result = {"ports": {}, "window": None, "setup": None, "stray_lines": 0, "problems": problems}
    for line in text.splitlines():
        if not line.startswith("MACRO"):
            continue
        if match := COUNT_LINE.match(line):
            key = (match.group(1), match.group(2))
            if key not in PORTS or key in result["ports"]:
                raise CheckError(f"{workload}: unexpected or repeated port {key[0]} {key[1]} in {log}")
            names = ("edges", "reads", "writes", "strays", "window_edges", "window_reads", "window_writes")
            result["ports"][key] = dict(zip(names, (int(value) for value in match.groups()[2:])))
        elif match := SETUP_LINE.match(line):
            result["setup"] = (int(match.group(1)), int(match.group(2)), int(match.group(3)))
        elif match := START_LINE.match(line):
            result["start"] = int(match.group(1))
        elif match := END_LINE.match(line):
            result["window"] = int(match.group(4))
        elif not STRAY_LINE.match(line):
            raise CheckError(f"{workload}: unparsed monitor line in {log}: {line[:100]}")
    missing = sorted(set(PORTS) - set(result["ports"]))
    if missing:
        raise CheckError(f"{workload}: no counts of {missing[0][0]} {missing[0][1]} in {log}")
    if result["setup"] != (1,) + tuple(WINDOWS[workload]):
        raise CheckError(f"{workload}: monitor set up as {result['setup']}, see {log}")
    if not problems and (result["window"] is None or "start" not in result):
        problems.append(f"the window was not closed, see {log}")

    # Access log
    accesses = []
    logged = collections.Counter()
    with open(macro_log) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if match := ACCESS_LINE.match(line):
                kind, moment, name, port = match.group(1), int(match.group(2)), match.group(3), match.group(4)
                if (name, port) not in PORTS:
                    raise CheckError(f"{workload}: unknown port {name} {port} at line {number} of {macro_log}")
                accesses.append((moment, name, port, kind, match.group(5), match.group(6)))
                logged[(name, port, kind)] += 1
            elif LOG_STRAY_LINE.match(line):
                result["stray_lines"] += 1
            else:
                raise CheckError(f"{workload}: unparsed line {number} of {macro_log}: {line[:100]}")
    accesses.sort()
    result["accesses"] = accesses

    # The read and write clocks of a 64x64 are gated apart, which holds only
    # while no cycle reads the word that it writes
    reads = {(moment, name, address) for moment, name, port, kind, address, _ in accesses
             if kind == "READ" and port == "rclk"}
    writes = {(moment, name, address) for moment, name, port, kind, address, _ in accesses
              if kind == "WRITE" and port == "wclk"}
    same_word = sorted(reads & writes)
    if same_word:
        problems.append(f"{len(same_word)} cycles read and write one 64x64 word, first at "
                        f"{same_word[0][0]} ps {same_word[0][1]} address {same_word[0][2]}")

    # A bench that stops between the two edges of a read leaves it unlogged
    for key, counts in result["ports"].items():
        if problems:
            break
        for kind, field in (("READ", "reads"), ("WRITE", "writes")):
            if logged[key + (kind,)] != counts[field]:
                problems.append(f"{key[0]} {key[1]} logged {logged[key + (kind,)]} {field} of {counts[field]}")

    # Full load must reach every port, or an equal log proves nothing
    if workload == "full_load":
        idle_ports = sorted(key for key, counts in result["ports"].items() if counts["reads"] + counts["writes"] == 0)
        if idle_ports:
            problems.append(f"no access at {idle_ports[0][0]} {idle_ports[0][1]} in the full load")

    strays = sum(counts["strays"] for counts in result["ports"].values())
    if result["stray_lines"] != strays:
        problems.append(f"{result['stray_lines']} edges without enable logged of {strays}")
    return result


def compare(reference, candidate):
    """First difference between two sorted access lists, or None."""
    if reference == candidate:
        return None
    missing = collections.Counter(reference) - collections.Counter(candidate)
    extra = collections.Counter(candidate) - collections.Counter(reference)
    first = min(list(missing) + list(extra))
    side = "missing" if first in missing else "extra"
    moment, name, port, kind, address, data = first
    return (f"{sum(missing.values())} accesses missing and {sum(extra.values())} extra of {len(reference)}, "
            f"first {side} {kind} at {moment} ps {name} {port} address {address} data {data}")

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------


def simple_table(heads, rows):
    widths = [max(len(row[column]) for row in rows + [heads]) for column in range(len(heads))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()

    return [rule, line(heads), rule] + [line(row) for row in rows] + [rule]


def write_figures(path, results, netlist, command):
    windows = [(workload, str(WINDOWS[workload][0]), str(WINDOWS[workload][1]), str(results[workload]["window"]))
               for workload in WORKLOADS]
    counts = []
    for workload in WORKLOADS:
        for (name, port), port_counts in sorted(results[workload]["ports"].items()):
            counts.append((workload, name, port, str(port_counts["window_edges"]),
                           str(port_counts["window_reads"]), str(port_counts["window_writes"])))
    digest = hashlib.sha256(netlist.read_bytes()).hexdigest()

    text = [
        "Macro clock activity",
        "====================",
        "",
        "The counts were taken by the macro monitors of tb/macro on a Verilator",
        "simulation of the gate-level netlist below, in the bench workloads.",
        "",
        "::",
        "",
        f"   {netlist}",
        f"   sha256 {digest}",
        "",
        "Each window is the power window of scripts/power_workloads.py, given by two",
        "counts of received samples. It opens at the first falling edge of clk after",
        "the bench has received more samples than the first count, and closes at the",
        "first falling edge after it has received more than the last count, so its",
        "cycles are those of the power traces. The windows are listed below.",
        "",
    ]
    text += simple_table(("Workload", "First sample", "Last sample", "Cycles"), windows)
    text += [
        "",
        "Edges are the rising edges of a macro clock pin. Reads and writes are the",
        "accesses that the macro model performs at those edges. The counts of every",
        "macro clock pin are listed below.",
        "",
    ]
    text += simple_table(("Workload", "Macro instance", "Pin", "Edges", "Reads", "Writes"), counts)
    text += [
        "",
        "The figures were written from the repository root by the following command.",
        "",
        "::",
        "",
        f"   {command}",
        "",
    ]
    path.write_text("\n".join(text))

# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Macro clock edges and accesses of the RTL, and of a netlist, "
                                                 "against release 1.2's RTL")
    parser.add_argument("--build", default="build/checks/macro_clocks")
    parser.add_argument("--netlist", help="gate-level netlist to check as well")
    parser.add_argument("--netlist-workloads", default=",".join(WORKLOADS),
                        help="comma-separated workloads run on the netlist")
    parser.add_argument("--mutate", choices=sorted(NETLIST_MUTATIONS),
                        help="bad input that the check must refuse: made in a copy of the netlist with --netlist, "
                             "else in a copy of the RTL (in every instance of the wrapper)")
    parser.add_argument("--figures", metavar="RST", help="write the window counts of the netlist runs")
    parser.add_argument("--jobs", type=int, default=2, help="builds or simulations at once")
    parser.add_argument("--threads", type=int, default=2, help="Verilator threads of each build")
    arguments = parser.parse_args()

    build_root = (ROOT / arguments.build).resolve()
    build_root.mkdir(parents=True, exist_ok=True)
    netlist_workloads = [name for name in arguments.netlist_workloads.split(",") if name]
    unknown = sorted(set(netlist_workloads) - set(WORKLOADS))
    if unknown or not netlist_workloads:
        print(f"FAIL unknown netlist workloads {' '.join(unknown) or '(none)'}")
        return 1
    if arguments.figures and not arguments.netlist:
        print("FAIL --figures needs --netlist")
        return 1
    if arguments.figures and netlist_workloads != WORKLOADS:
        print("FAIL --figures needs the netlist runs of all three workloads")
        return 1
    if arguments.jobs < 1 or not 1 <= arguments.threads <= 4:
        print("FAIL --jobs must be at least 1 and --threads between 1 and 4")
        return 1

    failures = []
    started = time.monotonic()

    # Sources of each bench: (files, gate level, workloads)
    try:
        need_tools("verilator")
        benches = {REFERENCE: (reference_sources(build_root), False, WORKLOADS)}
        if arguments.mutate and not arguments.netlist:
            label = f"rtl_{arguments.mutate}"
            files = mutate_rtl(build_root / label / "source", arguments.mutate)
            benches[label] = (files, False, WORKLOADS)
        else:
            benches["rtl"] = (design_sources(), False, WORKLOADS)
        if arguments.netlist:
            source = (ROOT / arguments.netlist).resolve()
            if not source.is_file():
                raise CheckError(f"no netlist {source}")
            digest = hashlib.sha256(source.read_bytes()).hexdigest()[:12]
            label = f"netlist_{digest}" + (f"_{arguments.mutate}" if arguments.mutate else "")
            folder = build_root / label
            folder.mkdir(parents=True, exist_ok=True)
            if arguments.mutate:
                mutant = folder / "mutant.v"
                mutate_netlist(source, arguments.mutate, mutant)
                source = mutant

            # The bench connects pimc by name, so the netlist must keep the
            # ports of the RTL
            design = read_design(ROOT / "design.json")
            files = [str(path) for path in prepare_netlist(folder, source, design)] + bench_files()
            benches[label] = (files, True, netlist_workloads)
    except (CheckError, RuntimeError, OSError, ValueError, tarfile.TarError) as error:
        print(f"FAIL {error}")
        return 1

    # Builds, the netlist first because it takes longest
    order = sorted(benches, key=lambda label: not benches[label][1])
    built = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        jobs = {label: pool.submit(build, build_root / label, benches[label][0], benches[label][1], arguments.threads)
                for label in order}
        for label, job in jobs.items():
            try:
                how, seconds = job.result()
                built[label] = True
                print(f"build {label}: {how} {seconds:.0f} s")
            except (CheckError, OSError) as error:
                failures.append(f"{label} build: {error}")

    # Runs
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        jobs = {(label, workload): pool.submit(simulate, build_root / label, workload)
                for label in order if label in built for workload in benches[label][2]}
        for (label, workload), job in jobs.items():
            try:
                seconds = job.result()
                results[(label, workload)] = read_run(build_root / label, workload)
                results[(label, workload)]["seconds"] = seconds
            except (CheckError, OSError) as error:
                failures.append(f"{label} {error}")

    # Verdicts
    print(f"{'bench':<48}{'workload':<14}{'seconds':>8}{'reads':>8}{'writes':>8}{'strays':>8}  logs")
    for label in order:
        for workload in benches[label][2]:
            result = results.get((label, workload))
            if result is None:
                continue
            reads = sum(counts["reads"] for counts in result["ports"].values())
            writes = sum(counts["writes"] for counts in result["ports"].values())
            strays = sum(counts["strays"] for counts in result["ports"].values())
            failures += [f"{label} {workload}: {problem}" for problem in result["problems"]]
            reference = results.get((REFERENCE, workload))
            if label == REFERENCE:
                verdict = "reference"
            elif reference is None or reference["problems"]:
                verdict = "no reference"
                failures.append(f"{label} {workload}: no passing run of release 1.2 RTL to compare with")
            else:
                difference = compare(reference["accesses"], result["accesses"])
                verdict = "equal" if difference is None else "differ"
                if difference:
                    failures.append(f"{label} {workload}: access log differs from release 1.2 RTL, {difference}")
            if strays:
                ports = [f"{name} {port} {counts['strays']}" for (name, port), counts in
                         sorted(result["ports"].items()) if counts["strays"]]
                failures.append(f"{label} {workload}: {strays} macro clock edges without enable "
                                f"({', '.join(ports)})")
            print(f"{label:<48}{workload:<14}{result['seconds']:>8.1f}{reads:>8}{writes:>8}{strays:>8}  {verdict}")

    if arguments.figures:
        netlist_results = {workload: results.get((order[0], workload)) for workload in WORKLOADS}
        if all(result and not result["problems"] for result in netlist_results.values()):
            command = "scripts/macro_clock_check.py " + " ".join(sys.argv[1:])
            path = (ROOT / arguments.figures).resolve()
            write_figures(path, netlist_results, (ROOT / arguments.netlist).resolve(), command)
            print(f"figures {path}")
        else:
            failures.append("no figures written, a netlist run is missing or failed")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{len(failures)} failures in {time.monotonic() - started:.0f} s: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
