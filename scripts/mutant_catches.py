#!/usr/bin/python3
# ============================================================================
# mutant_catches.py  Unit bench catches of the power-only mutants
# ============================================================================

import argparse
import dataclasses
import os
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
MAKE_TIMEOUT = 1800


class CheckError(Exception):
    pass


@dataclasses.dataclass
class Mutant:
    number: int
    file: str
    change: str
    target: str
    bench: str
    line: str
    mutated: str


# Numbers are those of the release 2.0 draw. Mutants 22 and 96 are applied
# to one cell only, as in the sign-off list, by a condition on the CELL
# parameter, and 96 to parameter set 0 and the c register alone.
MUTANTS = [
    Mutant(21, "pimc_filter.sv", "slot_cancel stuck at 1 in slot_live",
           "unit-datapath", "pimc_datapath_tb",
           "assign slot_live = slot_cancel & ((|tap_live) | pair_live);",
           "assign slot_live = 1'b1 & ((|tap_live) | pair_live);"),
    Mutant(22, "pimc_rotation_cell.sv", "rst | cancel | issue_valid stuck at 1 in control_enable of cell 0",
           "unit-rotation-array", "pimc_rotation_array_tb",
           "assign control_enable = rst | cancel | issue_valid | stage1_valid | stage2_valid |",
           "assign control_enable = ((CELL == 0) ? 1'b1 : (rst | cancel | issue_valid)) | stage1_valid | "
           "stage2_valid |"),
    Mutant(93, "pimc_product.sv", "enable of the rank 3 sum gate stuck at 1",
           "unit-product", "pimc_product_tb",
           ".enable      (token[10] | token[11] | rst),",
           ".enable      (1'b1),"),
    Mutant(95, "pimc_capture.sv", "|tap_live stuck at 1 in write_slot",
           "unit-datapath", "pimc_datapath_tb",
           "assign write_slot   = capture_slot & (~starting | (|tap_live) | pair_live);",
           "assign write_slot   = capture_slot & (~starting | 1'b1 | pair_live);"),
    Mutant(96, "pimc_rotation_cell.sv", "write_b stuck at 1 for c of parameter set 0 in cell 1",
           "unit-rotation-array", "pimc_rotation_array_tb",
           "      if (write_b) begin\n        c_value    <= param_0;\n",
           "      if (((CELL == 1) && (p == 0)) || write_b)\n        c_value <= param_0;\n"
           "      if (write_b) begin\n"),
]

# ----------------------------------------------------------------------------
# Copies and edits
# ----------------------------------------------------------------------------


def mutated_copy(source, folder, mutant):
    copy = folder / "rtl"
    shutil.copytree(source, copy)
    path = copy / mutant.file
    if not path.is_file():
        raise CheckError(f"no file {mutant.file} in {source}")
    text = path.read_text()
    count = text.count(mutant.line)
    if count != 1:
        raise CheckError(f"the line to edit is found {count} times in {path}: {mutant.line}")
    path.write_text(text.replace(mutant.line, mutant.mutated))
    return copy

# ----------------------------------------------------------------------------
# Bench runs
# ----------------------------------------------------------------------------


def run_bench(target, bench, rtl, units, threads):
    """Builds and runs one bench by its make target, and returns its runs."""
    units.mkdir(parents=True)
    command = ["make", "--no-print-directory", target, f"UNIT_RTL={rtl}", f"UNITS={units}",
               f"THREADS={threads}"]
    # A make above this script must not pass its own variables or job slots
    environment = {name: value for name, value in os.environ.items()
                   if name not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES")}
    with open(units / "make.log", "w") as log:
        result = subprocess.run(command, cwd=ROOT, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                timeout=MAKE_TIMEOUT)

    if not (units / bench / f"V{bench}").is_file():
        raise CheckError(f"{bench} did not build from {rtl}, see {units / f'{bench}.build.log'}")

    runs = []
    for status_file in sorted(units.glob(f"{bench}.*.status")):
        log_file = status_file.with_suffix(".log")
        if not log_file.is_file():
            raise CheckError(f"no log {log_file}")
        status = int(status_file.read_text().strip() or "-1")
        lines = log_file.read_text(errors="replace").splitlines()
        failures = [line for line in lines if "FAIL" in line]
        passed = status == 0 and not failures and any("PASS" in line for line in lines)
        runs.append((log_file.name, status, passed, failures))
    if not runs:
        raise CheckError(f"no run log of {bench} in {units}")
    return result.returncode, runs


def first_failure(runs):
    for name, status, passed, failures in runs:
        if not passed:
            line = failures[0] if failures else "no PASS line"
            return f"{name} exit {status}, {line.strip()}"
    return ""

# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Unit bench catches of the power-only mutants")
    parser.add_argument("--rtl", default="rtl", help="RTL folder to mutate")
    parser.add_argument("--build", default="build/checks/mutant_catches")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    source = (ROOT / args.rtl).resolve()
    build = (ROOT / args.build).resolve()
    if build.exists():
        shutil.rmtree(build)
    build.mkdir(parents=True)

    passed = 0
    failed = 0

    # Real RTL
    targets = {}
    for mutant in MUTANTS:
        targets[mutant.target] = mutant.bench
    for target, bench in targets.items():
        try:
            status, runs = run_bench(target, bench, source, build / "real" / bench, args.threads)
            if status != 0 or not all(run[2] for run in runs):
                raise CheckError(f"{bench} fails on {source}: {first_failure(runs) or f'make exit {status}'}")
            print(f"real RTL: {bench} passed, logs {', '.join(run[0] for run in runs)}")
            passed += 1
        except (CheckError, subprocess.TimeoutExpired) as error:
            print(f"FAIL real RTL: {error}")
            failed += 1

    # Mutated copies
    for mutant in MUTANTS:
        folder = build / f"mutant_{mutant.number}"
        try:
            copy = mutated_copy(source, folder, mutant)
            status, runs = run_bench(mutant.target, mutant.bench, copy, folder / "units", args.threads)
            caught = first_failure(runs)
            if not caught:
                raise CheckError(f"{mutant.bench} passes with {mutant.change}")
            print(f"mutant {mutant.number} ({mutant.change}): caught by {mutant.bench}, {caught}")
            passed += 1
        except (CheckError, subprocess.TimeoutExpired) as error:
            print(f"FAIL mutant {mutant.number}: {error}")
            failed += 1

    print(f"mutant_catches: {passed} passed, {failed} failed")
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
