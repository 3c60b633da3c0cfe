# Nisida-PIMC

Nisida-PIMC is the passive-intermodulation canceller of one antenna path of an FDD radio SoC. Two downlink carriers leave third- and fifth-order intermodulation in the uplink band, and the block subtracts an estimate of it from every received sample. Twelve complex basis terms are formed from the two transmit streams, weighted by an estimate filter with a 22-cycle latency, and the weights are learned in the background by QR-decomposition RLS with Givens rotations on captured blocks of 64 samples. The block is `pimc`, one flat ASAP7 macro at 800 MHz with six SRAMs, built from SystemVerilog by our own Yosys and OpenROAD Tcl flow.

![Placed pimc, macros in blue, the northeast keep-out hatched](runs/pimc_place.png)

**Status: not signed off.** The RTL, the testbench and the flow through placement are complete at full size. The clock tree, routing and finishing have run once as a trial (run 8 in `runs/`), which ended with one router marker between two abutting SRAMs, and no full sign-off run has been made yet.

## Targets and results

The figures below come from commit `12d28c6` unless the source says otherwise: the testbench and the mutant check from `make check-function`, and the placement from `make place` (run 7 in [runs/](runs/README.rst)). `.ci/run` repeated them from a clean clone of commit `71e029a` with an empty home folder in about 30 minutes, with identical figures. The routed figures come from the back-end trial described in `runs/backend_first.rst`, which started from an earlier placement of the same flow. Figures on paths through the SRAMs are estimates, because the macros have a typical view only.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.25 ns, WNS >= 0 | WNS +47.5 ps, TNS 0 (placed, ideal clocks); +22.4 ps routed (flow's own extraction) | place run 7; back-end trial (run 8) |
| Hold at FF | >= 0 | -6.1 ps routed on an input port path (flow's own extraction) | back-end trial (run 8) |
| Received in to cancelled out | <= 24 cycles | 22 cycles | bench full_load |
| Interval between cancelled samples at 12-cycle input | <= 12 cycles | 12 cycles | bench full_load |
| Cycles a captured sample in the rotation array | recorded | 133 (8,458 a block) | bench full_load |
| Diagonal read to write-back | <= 26 cycles | 25 cycles | schedule generator |
| Cells | about 50,000 (lock: 100,000) | 97,480 synthesized | place run 7 |
| Outline | 1.6:1, 54% starting utilization | 229.4 x 143.4 um, 1.600:1, 54.0% sized, 53.8% placed | place run 7 |
| SLVT share | <= 28% | 0% placed, 0.1% after global route | place run 7; back-end trial |
| Flops behind clock gates | >= 90% | 99.8% (10,758 of 10,777, synthesized netlist) | `scripts/check_gating.py` |
| Idle power / full load | <= 15% at TT, routed | 1.5% estimate (1.77 of 120.5 mW), RTL activity on the placed netlist | `scripts/power_workloads.py` |
| Partial-load power / full load | <= 45% at TT, routed | 21.6% estimate (26.0 of 120.5 mW), same method | `scripts/power_workloads.py` |
| Static IR drop per rail | <= 3% | not measured yet | |
| Testbench | every run passes | 12 of 12 runs, 6.7 s | bench |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | mutants |
| Coverage | 90% lines and branches | 99.8% lines, 98.2% branches | coverage |

## Open

- No full `signoff run` has been made, so timing with extracted parasitics, DRC, LVS, power, IR drop and gate-level simulation are all unmeasured. The back-end stages (`flow/cts.tcl`, `flow/route.tcl`, `flow/finish.tcl`) exist as a first trial.
- The clock-pin slew after the trial route is up to 81.6 ps at TT (29 pins over 60 ps), over the 60 ps that sign-off allows on ASAP7.
- The two stacked 256x32 SRAMs abut, and one read-data pin of the upper one is 0.048 um from the lower one's obstruction, which leaves one routing marker. The floorplan needs a one-row gap there.
- Hold misses by 6.1 ps on an input port path after routing. The hold margin at global route has been raised from 5 to 10 ps, but not yet run through.
- The design is nearly twice the planned cell count. The exact 24-bit squares of the shared reciprocal square root unit and the six 24 x 20 multipliers of each rotation cell are the main cause.
- The power of the three workloads is an estimate from RTL activity on the placed netlist, without a clock tree. The routed figure is not measured yet, and the full-load window leaves part of each block's rotation out, which makes both ratios pessimistic.
- An enable that lands inside the arrival window of one sample is not tested yet. The testbench writes registers between samples.
- Three mutants survive: two clock-gate enables that only save power and a redundant compare in the sequencer.

## Using the repository

The tools are the installed `signoff` command (the project's sign-off; only its SIGNOFF PASS counts as signed off), Yosys with `read_slang`, OpenROAD, Verilator 5, KLayout, and Debian's Python 3 with NumPy and pytest. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

The test command is `make check`, which CI runs through `.ci/run`. It runs the model tests and the schedule checker, compares the generated packages with their generators, runs the four unit benches, runs `signoff run signoff/pimc.toml --only lock,design,bench,mutants`, builds the flow through placement, runs `signoff run --early` on the placed database, holds the placed design to the floorplan, scan and clock-gating targets, shifts a pattern through every scan chain of the placed netlist, and runs the RTL from an all-unknown state through both resets in Icarus.

| Target | Does |
|---|---|
| `make place` | synthesis, floorplan, power grid and placement into `build/pimc/` |
| `make check` | everything that CI runs |
| `make cases` | regenerates the test vectors from the model |
| `make picture` | the layout picture above |

The specification is `doc/specification.rst`, the ports and registers are in `doc/interface.rst`, and the review findings with their tests are in `doc/design_review.rst`. `runs/` keeps the table of runs and a record of each run that decided something.
