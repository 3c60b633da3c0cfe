#!/usr/bin/python3
# ============================================================================
# four_state.py  Unknown control outputs after reset, Icarus RTL run
# ============================================================================

import argparse
import json
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
RESET_NS = 100
IDLE_CYCLES = 400

BENCH = """\
// pimc_four_state_tb.sv  Written by scripts/four_state.py, do not edit
`timescale 1ns/1ps

module pimc_four_state_tb;

  logic        clk;
  logic        reg_clk;
  logic        rst_n;
  logic        reg_rst_n;
  logic        tx1_valid;
  logic [15:0] tx1_i;
  logic [15:0] tx1_q;
  logic        tx2_valid;
  logic [15:0] tx2_i;
  logic [15:0] tx2_q;
  logic        rx_valid;
  logic [15:0] rx_i;
  logic [15:0] rx_q;
  logic        out_valid;
  logic [15:0] out_i;
  logic [15:0] out_q;
  logic        reg_req;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  pimc dut (.*);

  // Clocks and idle inputs
  initial clk = 1'b0;
  always #0.625 clk = ~clk;

  initial reg_clk = 1'b0;
  always #5 reg_clk = ~reg_clk;

  initial begin
    tx1_valid = 1'b0;
    tx1_i     = '0;
    tx1_q     = '0;
    tx2_valid = 1'b0;
    tx2_i     = '0;
    tx2_q     = '0;
    rx_valid  = 1'b0;
    rx_i      = '0;
    rx_q      = '0;
    reg_req   = 1'b0;
    reg_write = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;
    scan_en   = 1'b0;
    scan_in   = '0;
  end

  // Both resets at the minimum length
  initial begin
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    #RESET_NS;
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
  end

  // Checks on every clk falling edge after the release
  // Icarus 13 gives a wrong $isunknown for a concatenation, so a reduction
  // XOR is used, which is X when any bit is X or Z.
  int checked;
  int control_unknown;
  int data_unknown;
  int valid_high;
  int unknown_at_start;

  initial begin
    #1;
    unknown_at_start = ((^{out_valid, reg_ack}) === 1'bx);
  end

  initial begin
    checked         = 0;
    control_unknown = 0;
    data_unknown    = 0;
    valid_high      = 0;
    #RESET_NS;
    repeat (IDLE_CYCLES) begin
      @(negedge clk);
      checked++;
      if ((^{out_valid, reg_ack, scan_out}) === 1'bx) begin
        if (control_unknown == 0)
          $display("UNKNOWN %0.3f ns out_valid=%b reg_ack=%b scan_out=%b", $realtime, out_valid, reg_ack, scan_out);
        control_unknown++;
      end
      if (out_valid === 1'b1) begin
        valid_high++;
        if ((^{out_i, out_q}) === 1'bx) begin
          if (data_unknown == 0)
            $display("UNKNOWN %0.3f ns out_i=%h out_q=%h with out_valid", $realtime, out_i, out_q);
          data_unknown++;
        end
      end
    end
    $display("RESULT checked=%0d control_unknown=%0d data_unknown=%0d valid_high=%0d unknown_at_start=%0d", checked, control_unknown, data_unknown, valid_high, unknown_at_start);
    $finish;
  end

endmodule
"""


def run(command, build, name):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        print(f"four_state: {name} timed out: FAIL")
        return False
    (build / f"{name}.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        lines = (result.stdout + result.stderr).splitlines()
        print("\n".join(lines[:20]))
        print(f"four_state: {name} failed: FAIL")
        return False
    return True


def main():
    parser = argparse.ArgumentParser(description="Four-state reset run of the RTL in Icarus")
    parser.add_argument("--build", default=str(ROOT / "build" / "dft" / "four_state"))
    parser.add_argument("--rtl", help="folder whose files replace those of rtl/ with the same name")
    parser.add_argument("--design", default="design.json", help="design file with the RTL list")
    arguments = parser.parse_args()

    build = pathlib.Path(arguments.build).resolve()
    build.mkdir(parents=True, exist_ok=True)

    for tool in ("yosys", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            print(f"four_state: {tool} not found: FAIL")
            return 1

    # Sources
    design_file = ROOT / arguments.design
    try:
        design = json.loads(design_file.read_text())
    except (OSError, ValueError) as error:
        print(f"four_state: cannot read {design_file}: {error}: FAIL")
        return 1
    if not design.get("files"):
        print(f"four_state: {design_file} lists no RTL files: FAIL")
        return 1
    sources = []
    for name in design["files"]:
        path = ROOT / name
        if arguments.rtl and (pathlib.Path(arguments.rtl) / path.name).is_file():
            path = pathlib.Path(arguments.rtl) / path.name
            print(f"four_state: {name} taken from {path}")
        sources.append(path)
    sources += sorted((ROOT / "sim").glob("*.sv"))
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        print(f"four_state: missing {' '.join(missing)}: FAIL")
        return 1

    # Icarus cannot parse named struct patterns or the SVA of the RTL, so
    # the RTL is elaborated by read_slang and written back after proc only.
    # Flops keep no initial value, so every register still starts at X.
    elaborated = build / "pimc_elaborated.v"
    elaborated.unlink(missing_ok=True)
    models = sorted((ROOT / "sim").glob("*.sv"))
    blackboxes = " ".join(f"--blackboxed-module {path.stem}" for path in models)
    script = (f"read_verilog -sv -lib {' '.join(str(path) for path in models)}; "
              f"read_slang --top pimc --keep-hierarchy --ignore-assertions {blackboxes} "
              f"{' '.join(str(path) for path in sources if path not in models)}; "
              f"hierarchy -top pimc; proc; opt_clean; write_verilog -noattr {elaborated}")
    if not run(["yosys", "-q", "-l", str(build / "yosys.log"), "-p", script], build, "yosys"):
        return 1

    bench = build / "pimc_four_state_tb.sv"
    text = BENCH.replace("RESET_NS", str(RESET_NS)).replace("IDLE_CYCLES", str(IDLE_CYCLES))
    bench.write_text(text)

    # Compile and run
    image = build / "pimc_four_state.vvp"
    command = ["iverilog", "-g2012", "-s", "pimc_four_state_tb", "-o", str(image)]
    command += [str(elaborated)] + [str(path) for path in models] + [str(bench)]
    if not run(command, build, "iverilog"):
        return 1

    try:
        result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        print("four_state: vvp timed out: FAIL")
        return 1
    (build / "vvp.log").write_text(result.stdout + result.stderr)

    # Verdict
    counts = None
    for line in result.stdout.splitlines():
        if line.startswith("UNKNOWN"):
            print(f"four_state: {line}")
        if line.startswith("RESULT"):
            counts = dict(field.split("=") for field in line.split()[1:])
    if result.returncode != 0 or counts is None:
        sys.stdout.write(result.stdout[-2000:] + result.stderr[-2000:])
        print("four_state: simulation gave no result: FAIL")
        return 1

    checked = int(counts["checked"])
    control_unknown = int(counts["control_unknown"])
    data_unknown = int(counts["data_unknown"])
    # Known outputs before the reset would mean the start was not all X.
    unknown_at_start = int(counts["unknown_at_start"]) == 1
    if not unknown_at_start:
        print("four_state: out_valid and reg_ack were already known 1 ns after the start")
    passed = checked == IDLE_CYCLES and control_unknown == 0 and data_unknown == 0 and unknown_at_start
    print(f"four_state: reset {RESET_NS} ns, {checked} clk cycles checked, "
          f"{control_unknown} with an unknown control output, "
          f"{data_unknown} with unknown out_i/out_q while out_valid: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
