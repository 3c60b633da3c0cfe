# Nisida-PIMC

Nisida-PIMC is the passive-intermodulation canceller of one antenna path of an FDD radio SoC. Two downlink carriers leave third- and fifth-order intermodulation in the uplink band, and the block subtracts an estimate of it from every received sample. Twelve complex basis terms are formed from the two transmit streams, weighted by an estimate filter with a 22-cycle latency, and the weights are learned in the background by QR-decomposition RLS with Givens rotations on captured blocks of 64 samples. The block is `pimc`, one flat ASAP7 macro at 800 MHz with six SRAMs, built from SystemVerilog by our own Yosys and OpenROAD Tcl flow.

![Routed pimc of run 24, standard cells coloured by unit, SRAMs dark, the northeast keep-out hatched](runs/pimc_layout.png)

**Release 1.2. Status: signed off by the sign-off command; every target of the release met; the clock tree's skew and latency targets of release 1.1 still open.** Release 1.2 is ECO 1 on the routed database of release 1.1: each SRAM clock pin gets its own clock gate, enabled by that pin's access, so that the SRAMs are clocked only in the cycles that use them. The frozen RTL (`rtl/`, unchanged since `12d28c6`) and the frozen flow rebuild release 1.1's database, and the ECO is a patch of the RTL and of the test in `eco/`, which make applies to a copy, and the stage script `flow/eco1.tcl` on that database. Its sign-off configuration is `signoff/pimc_eco1.toml`. Its figures come from run 24, `make signoff SIGNOFF_FLAGS=--record` of commit `f02f10c` in a clone with an empty home folder, whose build folder held release 1.1's frozen stages from run 22, a clean-clone build of the frozen flow that gave run 21's netlists byte for byte; make's content sums kept those stages, and every stage of the ECO ran. The sign-off command gave SIGNOFF PASS at `pimc_eco1` (29 passed, the frozen check among them; not applicable: antenna, rebuilt, levels, faults, and record, which the run writes) and renewed `runs/signoff.csv`. Every own script of `make signoff` passed except the clock report, which misses the same skew and latency targets as release 1.1, so `make signoff` ends in a failure on that step. Those stand in `signoff/pending` with their figures in both modes. Run 25, the same `make signoff` from a clean clone with an empty build and home folder, rebuilt both layouts byte for byte (release 1.1's netlist `2705bbe7`, release 1.2's `3e3817a6`) and gave the same verdicts and figures; its power step failed once when the disk filled during a trace and was run again alone. Its routing stage was ended once by the kernel for memory while run 24 routed beside it, and make went on from that stage, and its checkout was brought from `7e04172` to `f02f10c` before the ECO stages ran; that change touches only `flow/eco1.tcl`, an input of the ECO stages alone. Later commits hold records, documents and a make target for the layout picture only.

Release 1.1 (commit `d439f29`, run 21) and release 1.0 (commit `2daf501`, run 18) stay buildable: `git worktree add ../pimc-1.1 d439f29` (or `../pimc-1.0 2daf501`) and `make signoff` in that tree rebuild and sign off the release in its own build folder. In this tree `make signoff-frozen` signs off release 1.1's layout, which the frozen flow rebuilds exactly (run 22 gave run 21's netlists byte for byte).

## Targets and results

Figures on paths through the SRAMs, and power and IR drop, are estimates, because the macros have a typical view and an abstract only.

| Target (specification) | Limit | Measured (run 24) | Source |
|---|---|---|---|
| Sign-off of release 1.2 | SIGNOFF PASS of `pimc_eco1` | PASS, 29 checks, `frozen` included | `signoff run signoff/pimc_eco1.toml` |
| ECO cells added (locked goal) | <= 200 | 85: 8 clock gates, 77 hold delay cells | sign-off `frozen`, `goals` |
| ECO cells moved (locked goal) | 0 | 0 (4 clock buffers removed, none resized, 199 nets rerouted) | sign-off `frozen`, `goals` |
| Macro power in idle, TT | <= 1.0 mW (estimate) | 0.773 mW, leakage only (release 1.1: 9.381 mW) | power report, gate-level activity |
| Macro power at full load, TT | below release 1.1's 15.640 mW (estimate) | 3.321 mW; partial load 0.773 mW | power report, gate-level activity |
| Whole block in idle / full load, TT | <= 15% | 12.9% (2.67 of 20.68 mW, estimate); partial load 36.7% | power report |
| Standard cells in idle / full load, TT | <= 15% | 10.9% (1.90 of 17.36 mW) | power report |
| Standard cells at partial load / full load, TT | <= 45% | 39.2% (6.81 of 17.36 mW) | power report |
| Every macro clock edge with its enable, read data as release 1.1 | all three workloads | RTL and run 24's netlist: 0 edges without enable, logs equal | `scripts/eco1_macro_check.py` |
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.25 ns, WNS >= 0 | setup +33.6 ps, both modes | sign-off `slack` |
| Hold at SS, TT and FF | >= 0 | +9.7 ps at FF, +15.2 ps at TT, +20.4 ps at SS | sign-off `slack` |
| Clock pin slew at TT | <= 60 ps | 27.9 ps worst register clock pin | sign-off `clocks` |
| Port registers near the mean clock arrival | <= 62.5 ps | 0 of 145 over | sign-off `clocks` |
| Clock tree skew and latency (section 7.2) | skew 100/76 ps, latency 450/342 ps at SS/TT | skew 130.3/107.0 ps, latency 500.6/384.2 ps; shift mode latency 472.6/352.6 ps: **open** | `scripts/clock_report.tcl` |
| Clock tree slew and port window (section 7.2) | slew 65/60 ps at SS/TT at every tree pin, window 40 ps | slew 54.1/42.5 ps, window 26.7 ps | `scripts/clock_report.tcl` |
| Slew, capacitance | Liberty limits | within at every corner | sign-off `electrical` |
| Received in to cancelled out | <= 24 cycles | 22 cycles | bench full_load |
| Interval between cancelled samples at 12-cycle input | <= 12 cycles | 12 cycles | bench full_load |
| Cycles a captured sample in the rotation array | recorded | 133 (8,458 a block) | bench full_load |
| Cells | about 50,000 (lock: 100,000) | 97,209 synthesized (patched RTL), 98,639 finished | sign-off `size`, finishing |
| Outline | 1.6:1 die, 54% starting utilization | die 234.576 x 146.61 um, 1.6000:1, unchanged by the ECO | `scripts/check_floorplan.py`, sign-off `frozen` |
| Keep-out, northeast, a fifth of the short side | no cell, no shape below M5 | 30.78 um square at the die corner, none inside, none in the LEF | `scripts/check_floorplan.py --final` |
| Signal layers | M1 to M7 | M2 to M7 | sign-off `routing`, own check |
| SLVT share | <= 28% | 0.06% | `scripts/check_floorplan.py --final` |
| Flops behind clock gates | >= 90% | 99.8% (10,678 of 10,697, 203 gates) | `scripts/check_gating.py` |
| Static IR drop per rail | <= 3% | 1.06% worst rail (estimate) | sign-off `ir` |
| DRC, LVS | clean | clean (ASAP7 flow deck) | sign-off `drc`, `lvs` |
| Testbench, RTL and gate-level | every run passes | 12 of 12 runs on the patched RTL, 24 of 24 on the two netlists | sign-off `bench`, `gatesim` |
| Equivalence with the patched RTL's netlist | all | all, with `scan_en` at 0 | sign-off `equiv` |
| Mutants | 85% all, 70% control | 27 of 30, 18 of 20 | sign-off `mutants` |
| Coverage | 90% lines and branches | 99.8% lines, 98.2% branches | sign-off `coverage` |
| Scan chains | every chain shifts | 8 of 8 on the final netlist | `scripts/scan_shift.py` |
| Four-state reset run of the patched RTL | no unknown control output | none | `scripts/four_state.py` |

Release 1.1 and 1.2 are compared in `runs/eco1.rst`, section 4.

## Open

- The clock report misses the skew and latency targets of release 1.1 (`signoff/pending`). On run 24 the largest latency of `clk` is 500.6 ps at SS and 384.2 ps at TT in the functional mode and 472.6 and 352.6 ps in the shift mode, against 450 and 342 ps, and the skew is 130.3 ps at SS and 107.0 ps at TT against 100 and 76 ps. The deepest register branch has two clock gates and about 13 buffered stages, a capture SRAM clock pin arrives first, and the report counts the derates on both sides. Sign-off's own skew figure is 76.0 ps. `make signoff` therefore ends in a failure of that one step.
- The plan asked for each SRAM clock pin to arrive within a few ps of release 1.1. Two of eight do. No 48 free sites lie beside the north ends of two capture SRAMs, where release 1.1's hold buffers stand and no start cell may move, so their gates stand 22 and 28 um from the buffers that they replace and arrive 16 to 19 ps later at SS. Each 64x64 keeps its BUFx24 in front of its two gates, because the gates' clock pins at the end of its long input net broke the tree's slew target (run 23), so its pins arrive 23 to 28 ps later at SS and 12 to 17 ps later at FF. The SRAM inputs then needed 77 hold delay cells, and the TT skew and latency rose by 6.7 and 8.8 ps (`runs/eco1.rst`).
- Four of the gates' test enables hang on scan enable nets above the leaf level (one BUFx8 and two BUFx12f nets, within those levels' load and span limits), because the leaves near the gates were full or too far.
- The same five mutants as in release 1.1 survive the sign-off command's mutant check. Two are equivalent, and three change only clock and memory enables, which the unit benches catch on release 1.1's RTL ("Own checks on the finished layout", section 6). That was not repeated on the patched RTL.
- The macro clock test simulates the netlist without delays, so it checks the gates' logic, not glitches at the macro pins. It runs the three power workloads only. Its check of a read and a write of one 64x64 word in one cycle was seen failing only on a mutated netlist, because no workload has such a cycle.
- `scan_en` is constant in both timing modes, so its edges are not timed. The specification requires the clocks to stop while it changes; no simulation changes it with the clocks running.
- The specification does not say which sample arms the sample numbering when an enable write reaches the input stage in the cycle in which a received valid is at the port, or in the cycle after. The enable-window test keeps its writes out of those cycles.
- The static IR drop is fed over the block's eleven M9 supply pins, as the SoC grid would reach them. No bump or pad plan of the SoC was applied. The power figures leave out glitch power.
- The design is nearly twice the planned cell count, mainly because of the exact 24-bit squares of the shared reciprocal square root unit and the six 24 x 20 multipliers of each rotation cell.
- No ATPG tool has read the scan chain description, and only OpenROAD has read the hand-off LEF and Liberty views.

## Using the repository

The tools are the installed `signoff` command (the project's sign-off; only its SIGNOFF PASS counts as signed off), Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog, KLayout, GNU patch, and Debian's Python 3 with NumPy and pytest. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

The test command is `make check`, which CI runs through `.ci/run` with 8 threads. It runs the model tests and the schedule checker, compares the generated packages with their generators, runs the four unit benches, repeats the five enable mutants of the sign-off list on copies of the RTL against their unit benches, runs `signoff run signoff/pimc.toml --only lock,design,bench,mutants,coverage`, builds the flow through placement, runs `signoff run --early` on the placed database, holds the placed design to the floorplan, scan and clock-gating targets, shifts a pattern through every scan chain of the placed netlist, runs the RTL from an all-unknown state through both resets in Icarus, and estimates the workload power on the placed netlist. For ECO 1 it applies the patches to a copy, runs `signoff run signoff/pimc_eco1.toml --only lock,design,bench` and the four unit benches on the patched RTL. Its parts run four at a time.

| Target | Does |
|---|---|
| `make place` | synthesis, floorplan, power grid and placement into `build/pimc/` |
| `make finish` | clock tree, routing, ECO and finishing of the frozen design: `final.odb`, `final.def`, `final.v`, `final.gds`, `final.spef` |
| `make eco1` | ECO 1 on the frozen `final.odb`, in `build/pimc_eco1/`: gates, the frozen ECO step, finishing |
| `make eco1-views` | hand-off views of release 1.2 in `build/pimc_eco1/views/`: GDS, LEF, scan netlist, scan chain description, SPEF, SS and FF Liberty, SDC of each mode, power report |
| `make signoff` | release 1.2: everything above, the sign-off command with `pimc_eco1` and the own scripts on the ECO's layout; fails if any of them fails |
| `make signoff-frozen` | release 1.1's sign-off on the frozen layout, with `make views` |
| `make check` | everything that CI runs |
| `make cases` | regenerates the test vectors from the model |
| `make picture-eco1` | the layout picture above, of the ECO's layout (`make picture`: the frozen layout) |
| `make clock-analysis` | latency of the clock tree by stage kind and hold endpoints by tree position, before timing repair |

Each stage reruns when the content of its inputs changes. Run 22, the frozen flow from an empty build folder through finishing, took 61 minutes at 4 threads (8 for detailed routing), and run 24, everything of ECO 1 on those stages through the sign-off command and the own scripts, 82 minutes. CI's `make check` took 16.5 minutes on a clean clone of `5d762c7` with two layout runs beside it.

The specification is `doc/specification.rst` (ECO 1 in section 12), the ports and registers are in `doc/interface.rst`, the integration notes in `doc/integration.rst`, and the review findings with their tests in `doc/design_review.rst`. `runs/` keeps the table of runs and a record of each run that decided something.
