#!/usr/bin/python3
# ============================================================================
# scan_shift.py  Scan shift simulation through every chain
# ============================================================================

import argparse
import gzip
import os
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CHAINS = 8
REGISTER_CHAIN = 7
EXTRA_CYCLES = 64
MARKER = "1110100101100001"
PERIOD_NS = 10

# Clock gates, whose latch the Liberty functions do not give
GATE_MODELS = sorted((ROOT / "sim").glob("ICG*.sv"))
LIBRARIES = [
    "asap7sc7p5t_AO_{}_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_{}_TT_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_{}_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_SIMPLE_{}_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_{}_TT_nldm_220123.lib",
]
FLAVOURS = {"_ASAP7_75t_L": "LVT", "_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_R": "RVT"}


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------

IDENTIFIER = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^\s*({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", re.S)


def read_netlist(path):
    text = path.read_text()
    body = text[text.index(");", text.index("module")) + 2:text.rindex("endmodule")]
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        keyword = statement.split()[0] if statement else ""
        if keyword == "assign":
            raise CheckError(f"assign statements are not handled: {statement[:60]}")
        if keyword in ("", "input", "output", "inout", "wire"):
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise CheckError(f"cannot read statement: {statement[:80]}")
        cell, name, connections = match.groups()
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(connections)}
        instances[name.strip()] = (cell.strip(), pins)
    return instances


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------

def is_scan_flop(cell):
    return cell.startswith("SDFH")


def trace_chains(instances):
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in ("A", "SI"):
                loads.setdefault(net, []).append((name, pin))

    # Buffers, hold buffers and inverters pass the chain on. Any other load
    # is functional.
    def chain_loads(net, inverted, seen):
        found = []
        if net.startswith("scan_out["):
            found.append(("port", net, inverted))
        for name, pin in loads.get(net, []):
            cell, pins = instances[name]
            if pin == "SI":
                found.append(("flop", name, inverted))
            elif cell.startswith(("BUF", "HB", "INV")) and "Y" in pins:
                if name in seen:
                    continue
                seen.add(name)
                found += chain_loads(pins["Y"], inverted ^ cell.startswith("INV"), seen)
        return found

    chains = []
    used = set()
    for index in range(CHAINS):
        net = f"scan_in[{index}]"
        order = []
        inversions = 0
        while True:
            found = chain_loads(net, False, set())
            if len(found) != 1:
                where = order[-1] if order else f"scan_in[{index}]"
                raise CheckError(f"chain {index}: {len(found)} chain loads after {where}: "
                                 + " ".join(item[1] for item in found[:4]))
            kind, name, inverted = found[0]
            inversions += inverted
            if kind == "port":
                if name != f"scan_out[{index}]":
                    raise CheckError(f"chain {index} ends on {name}")
                break
            if name in used:
                raise CheckError(f"chain {index}: {name} is reached twice")
            used.add(name)
            order.append(name)
            inversions += 1
            net = instances[name][1].get("QN")
            if net is None:
                raise CheckError(f"chain {index}: {name} has no QN net")
        chains.append((order, inversions % 2 == 1))

    flops = {name for name, (cell, _) in instances.items() if is_scan_flop(cell)}
    if not flops:
        raise CheckError("the netlist holds no scan flop")
    outside = sorted(flops - used)
    if outside:
        raise CheckError(f"{len(outside)} scan flops are in no chain, for example {outside[0]}")
    return chains


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

def read_liberty_functions(cells):
    library_folder = pathlib.Path(os.environ.get("FLOW_HOME", "")) / "platforms" / "asap7" / "lib" / "NLDM"
    models = {}
    flavours = {FLAVOURS[suffix] for suffix in FLAVOURS for cell in cells if cell.endswith(suffix)}
    for file_name in [name.format(flavour) for flavour in sorted(flavours) for name in LIBRARIES]:
        path = library_folder / file_name
        if not path.is_file():
            raise CheckError(f"missing Liberty file {path}")
        opener = gzip.open if path.suffix == ".gz" else open
        cell = None
        pin = None
        with opener(path, "rt") as stream:
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1) if match.group(1) in cells else None
                    if cell:
                        models[cell] = {}
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    models[cell][pin] = ["", None]
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and pin in models[cell]:
                    models[cell][pin][0] = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and pin in models[cell]:
                    models[cell][pin][1] = match.group(1)
    return models


def write_models(cells, path):
    special = {path.stem for path in GATE_MODELS}
    functional = {cell for cell in cells if not is_scan_flop(cell) and cell not in special
                  and not cell.startswith("TAPCELL") and not cell.startswith("fake")}
    liberty = read_liberty_functions(functional)

    lines = ["// cells.v  Written by scripts/scan_shift.py from the kit Liberty functions", ""]
    for cell in sorted(cells):
        if cell in special or cell.startswith("fake"):
            continue
        if cell.startswith("TAPCELL"):
            lines += [f"module {cell};", "endmodule", ""]
            continue
        if is_scan_flop(cell):
            lines += [f"module {cell} (output QN, input D, input SE, input SI, input CLK);",
                      "  reg state;",
                      "  always @(posedge CLK) state <= SE ? SI : D;",
                      "  assign QN = ~state;",
                      "endmodule", ""]
            continue
        if cell.startswith(("DFF", "DHL", "DLL", "ICG", "ASYNC")):
            raise CheckError(f"no model for the sequential cell {cell}")
        if cell not in liberty:
            raise CheckError(f"no Liberty function for {cell}")
        pins = liberty[cell]
        ports = [f"input {pin}" for pin, (direction, _) in pins.items() if direction == "input"]
        ports += [f"output {pin}" for pin, (direction, _) in pins.items() if direction == "output"]
        lines.append(f"module {cell} ({', '.join(ports)});")
        for pin, (direction, function) in pins.items():
            if direction != "output":
                continue
            if function is None:
                raise CheckError(f"{cell}.{pin} has no function")
            expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
            expression = {"0": "1'b0", "1": "1'b1"}.get(expression.strip(), expression)
            lines.append(f"  assign {pin} = {expression};")
        lines += ["endmodule", ""]
    path.write_text("\n".join(lines))


# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------

BENCH = """\
// pimc_scan_tb.sv  Written by scripts/scan_shift.py, do not edit
`timescale 1ns/1ps

module pimc_scan_tb;

  logic        clk;
  logic        reg_clk;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic [15:0] out_i;
  logic [15:0] out_q;
  logic        out_valid;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  // Shift mode, resets inactive, functional inputs idle
  pimc dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .tx1_valid (1'b0),
    .tx1_i     (16'd0),
    .tx1_q     (16'd0),
    .tx2_valid (1'b0),
    .tx2_i     (16'd0),
    .tx2_q     (16'd0),
    .rx_valid  (1'b0),
    .rx_i      (16'd0),
    .rx_q      (16'd0),
    .out_valid (out_valid),
    .out_i     (out_i),
    .out_q     (out_q),
    .reg_clk   (reg_clk),
    .reg_rst_n (1'b1),
    .reg_req   (1'b0),
    .reg_write (1'b0),
    .reg_addr  (8'd0),
    .reg_wdata (32'd0),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  logic [7:0] stimulus [0:TOTAL_CYCLES-1];
  integer     response;
  integer     cycle;

  // clk shifts chains 0 to 6 first, then reg_clk shifts chain 7 while clk
  // is held low, so that a flop on the wrong clock breaks its chain.
  initial begin
    $readmemb("stimulus.mem", stimulus);
    response = $fopen("response.txt", "w");
    clk      = 1'b0;
    reg_clk  = 1'b0;
    scan_in  = 8'd0;
    #HALF_PERIOD;
    for (cycle = 0; cycle < TOTAL_CYCLES; cycle = cycle + 1) begin
      $fwrite(response, "%b\\n", scan_out);
      scan_in = stimulus[cycle];
      #HALF_PERIOD;
      if (cycle < CORE_CYCLES)
        clk = 1'b1;
      else
        reg_clk = 1'b1;
      #HALF_PERIOD;
      clk     = 1'b0;
      reg_clk = 1'b0;
    end
    $fclose(response);
    $finish;
  end

endmodule
"""


def pattern_bits(count):
    bits = [("0011"[position % 4] == "1") for position in range(count)]
    for offset, bit in enumerate(MARKER):
        bits[16 + offset] = bit == "1"
    return [int(bit) for bit in bits]


def write_bench(folder, core_cycles, register_cycles):
    total = core_cycles + register_cycles
    text = BENCH.replace("TOTAL_CYCLES", str(total)).replace("CORE_CYCLES", str(core_cycles))
    text = text.replace("HALF_PERIOD", str(PERIOD_NS / 2))
    (folder / "pimc_scan_tb.sv").write_text(text)

    core_bits = pattern_bits(core_cycles)
    register_bits = pattern_bits(register_cycles)
    lines = []
    for cycle in range(total):
        word = ["0"] * CHAINS
        for chain in range(CHAINS):
            if chain == REGISTER_CHAIN and cycle >= core_cycles:
                word[CHAINS - 1 - chain] = str(register_bits[cycle - core_cycles])
            elif chain != REGISTER_CHAIN and cycle < core_cycles:
                word[CHAINS - 1 - chain] = str(core_bits[cycle])
        lines.append("".join(word))
    (folder / "stimulus.mem").write_text("\n".join(lines) + "\n")
    return core_bits, register_bits


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def run(command, folder, name, timeout):
    try:
        result = subprocess.run(command, cwd=folder, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{name} timed out after {timeout} s")
    (folder / f"{name}.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        lines = (result.stdout + result.stderr).splitlines()
        print("\n".join(lines[-20:]))
        raise CheckError(f"{name} failed with exit code {result.returncode}")


def simulate(folder, sources, simulator, threads):
    top = "pimc_scan_tb"
    if simulator == "verilator":
        if shutil.which("verilator") is None:
            raise CheckError("verilator not found")
        command = ["verilator", "--binary", "--timing", "-j", str(threads), "--top-module", top,
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN",
                   "--Mdir", "obj_dir", "-o", "pimc_scan"] + [str(path) for path in sources]
        run(command, folder, "verilator", 1800)
        run([str(folder / "obj_dir" / "pimc_scan")], folder, "simulation", 600)
    else:
        for tool in ("iverilog", "vvp"):
            if shutil.which(tool) is None:
                raise CheckError(f"{tool} not found")
        command = ["iverilog", "-g2012", "-s", top, "-o", "pimc_scan.vvp"] + [str(path) for path in sources]
        run(command, folder, "iverilog", 600)
        run(["vvp", "-n", "pimc_scan.vvp"], folder, "simulation", 1800)


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def compare(folder, chains, core_cycles, core_bits, register_bits):
    words = (folder / "response.txt").read_text().split()
    total = core_cycles + len(register_bits)
    if len(words) != total:
        raise CheckError(f"response has {len(words)} cycles, expected {total}")

    failures = []
    for index, (order, inverted) in enumerate(chains):
        length = len(order)
        bit = CHAINS - 1 - index
        if index == REGISTER_CHAIN:
            first, bits, still = core_cycles, register_bits, range(0, core_cycles)
        else:
            first, bits, still = 0, core_bits, range(core_cycles, total)

        # Bits seen before the chain is full come from the unknown start state.
        mismatches = 0
        compared = 0
        for cycle in range(length, len(bits)):
            observed = words[first + cycle][bit]
            expected = str(bits[cycle - length] ^ inverted)
            compared += 1
            if observed != expected:
                mismatches += 1
        quiet = len({words[cycle][bit] for cycle in still}) <= 1 or not still
        if compared < len(MARKER) + 16:
            failures.append(f"chain {index}: only {compared} bits compared")
        if mismatches or not quiet:
            failures.append(f"chain {index}: {mismatches} of {compared} bits differ"
                            + ("" if quiet else ", output moves while its clock is stopped"))
        print(f"scan_shift: chain {index}  {'reg_clk' if index == REGISTER_CHAIN else 'clk':7s}  "
              f"{length:5d} flops  {'inverting' if inverted else 'direct':9s}  "
              f"{compared:3d} bits compared  {mismatches:3d} differ")
    return failures


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of the placed netlist")
    parser.add_argument("--netlist", default=str(ROOT / "build" / "pimc" / "place.v"))
    parser.add_argument("--build", default=str(ROOT / "build" / "dft" / "scan"))
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--threads", type=int, default=4, help="Verilator build jobs")
    arguments = parser.parse_args()

    folder = pathlib.Path(arguments.build).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    try:
        source = pathlib.Path(arguments.netlist)
        if not source.is_file():
            raise CheckError(f"missing netlist {source}")

        # The netlist is copied first because the flow may rebuild it.
        netlist = folder / "pimc_scan.v"
        shutil.copyfile(source, netlist)
        instances = read_netlist(netlist)
        chains = trace_chains(instances)
        print(f"scan_shift: {sum(len(order) for order, _ in chains)} scan flops in {len(chains)} chains of "
              f"{', '.join(str(len(order)) for order, _ in chains)}")

        cells = {cell for cell, _ in instances.values()}
        models = folder / "cells.v"
        write_models(cells, models)

        core_cycles = max(len(order) for order, _ in chains[:REGISTER_CHAIN]) + EXTRA_CYCLES
        register_cycles = len(chains[REGISTER_CHAIN][0]) + EXTRA_CYCLES
        core_bits, register_bits = write_bench(folder, core_cycles, register_cycles)
        (folder / "response.txt").unlink(missing_ok=True)

        sources = [folder / "pimc_scan_tb.sv", netlist, models] + GATE_MODELS
        sources += sorted((ROOT / "sim").glob("fake*.sv"))
        simulate(folder, sources, arguments.simulator, arguments.threads)
        failures = compare(folder, chains, core_cycles, core_bits, register_bits)
    except CheckError as error:
        print(f"scan_shift: {error}: FAIL")
        return 1

    for failure in failures:
        print(f"scan_shift: {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"scan_shift: {len(chains)} chains shifted, {len(failures)} failing: {verdict}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
