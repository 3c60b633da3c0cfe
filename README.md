# Nisida-PIMC

Nisida-PIMC is the passive-intermodulation canceller of one antenna path of an FDD radio SoC. Two downlink carriers leave third- and fifth-order intermodulation in the uplink band, and the block subtracts an estimate of it from every received sample. Twelve complex basis terms are formed from the two transmit streams, weighted by an estimate filter with a 22-cycle latency, and the weights are learned in the background by QR-decomposition RLS with Givens rotations on captured blocks of 64 samples. The block is `pimc`, one flat ASAP7 macro at 800 MHz with six SRAMs, built from SystemVerilog by our own Yosys and OpenROAD Tcl flow.

![Routed pimc of run 21, standard cells coloured by unit, SRAMs dark, the northeast keep-out hatched](runs/pimc_layout.png)

**Release 1.1. Status: signed off by the sign-off command; two clock tree targets of the release open.** Release 1.1 rebuilt the clock tree and the hold repair with the RTL unchanged (frozen at `12d28c6`). Its flow is that of commit `c326fe7`; later commits hold records, documents and the pending list only. Its figures come from run 21, which went on from run 20, a `make signoff` from a clean clone with an empty build and home folder. Run 20 ran synthesis and placement at `caf32fe` and its clock tree stage and the rest at `69913dc`, and it missed the clock report's tree pin slew target on one net of the port trunk. Run 21 ran `make signoff SIGNOFF_FLAGS=--record` in a clone of `69913dc` with the change of `c326fe7`, whose flow files equal those of `c326fe7`, and a build folder seeded with run 20's synthesis, floorplan and placement, whose inputs the change does not touch; make's content sums left those stages in place, and the clock tree stage and everything after it ran. The sign-off command gave SIGNOFF PASS at `pimc` (28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, and record, which the run writes) and renewed `runs/signoff.csv`. Every own script of `make signoff` passed except the clock report, which missed the release's skew and latency targets. Those two stand in `signoff/pending` with their figures and causes (`runs/clock_tree.rst`, section 5).

Release 1.0 (commit `2daf501`, run 18) is kept buildable: `git worktree add ../pimc-1.0 2daf501 && cd ../pimc-1.0 && make signoff` rebuilds it in its own build folder.

## Targets and results

Figures on paths through the SRAMs, and power and IR drop, are estimates, because the macros have a typical view and an abstract only.

| Target (specification) | Limit | Measured (run 21) | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.25 ns, WNS >= 0 | setup +33.7 ps, both modes | sign-off `slack` |
| Hold at SS, TT and FF | >= 0 | +9.3 ps at FF, +15.0 ps at TT, +20.2 ps at SS | sign-off `slack` |
| Clock pin slew at TT | <= 60 ps | 27.9 ps worst register clock pin | sign-off `clocks` |
| Port registers near the mean clock arrival | <= 62.5 ps | 27.6 ps at SS, 0 of 145 over | sign-off `clocks` |
| Clock tree of release 1.1 (specification, section 7.2) | skew 100/76 ps, latency 450/342 ps at SS/TT | skew 133.3/100.3 ps, latency 500.6/375.4 ps: **open** | `scripts/clock_report.tcl` |
| Clock tree slew and port window (section 7.2) | slew 65/60 ps at SS/TT at every tree pin, window 40 ps | slew 45.6/42.5 ps, window 26.7 ps | `scripts/clock_report.tcl` |
| Hold buffers, all stages (release 1.1) | <= 2,500 | 1,186 (1,054 clock tree, 67 global route, 65 ECO) | stage logs |
| Slew, capacitance | Liberty limits | within at every corner, worst pin 300.5 ps at SS (limit 320 ps) | sign-off `electrical` |
| Received in to cancelled out | <= 24 cycles | 22 cycles | bench full_load |
| Interval between cancelled samples at 12-cycle input | <= 12 cycles | 12 cycles | bench full_load |
| Cycles a captured sample in the rotation array | recorded | 133 (8,458 a block) | bench full_load |
| Diagonal read to write-back | <= 26 cycles | 25 cycles | schedule generator |
| Cells | about 50,000 (lock: 100,000) | 97,201 synthesized, 98,558 finished | sign-off `size`, finishing |
| Outline | 1.6:1 die, 54% starting utilization | die 234.576 x 146.61 um (34,391 um2), 1.6000:1, 53.8% placed | `scripts/check_floorplan.py`, sign-off `goals` |
| Keep-out, northeast, a fifth of the short side | no cell, no shape below M5 | 30.78 um square at the die corner, none inside, none in the LEF | `scripts/check_floorplan.py --final` |
| Signal layers | M1 to M7 | M2 to M7 | sign-off `routing`, own check |
| SLVT share | <= 28% | 0.06% (59 of 98,558 cells) | `scripts/check_floorplan.py --final` |
| Flops behind clock gates | >= 90% | 99.8% (10,678 of 10,697) | `scripts/check_gating.py` |
| Static IR drop per rail | <= 3% | VDD 1.69%, VSS 1.59% (estimate) | sign-off `ir` |
| Idle power / full load | <= 15% at TT, routed | 11.2% (1.94 of 17.40 mW) | power report, gate-level activity |
| Partial-load power / full load | <= 45% at TT, routed | 39.1% (6.81 of 17.40 mW) | power report, gate-level activity |
| Full-load power | recorded | 45.3 mW with macros (estimate) | sign-off `power` |
| DRC, LVS | clean | clean (ASAP7 flow deck) | sign-off `drc`, `lvs` |
| Testbench, RTL and gate-level | every run passes | 12 of 12 runs on RTL, 24 of 24 on the two netlists | sign-off `bench`, `gatesim` |
| Registers matched to the RTL | all | all | sign-off `rtl` |
| Mutants | 85% all, 70% control | 27 of 30, 18 of 20 | sign-off `mutants` |
| Coverage | 90% lines and branches | 99.8% lines, 98.2% branches | sign-off `coverage` |
| Scan chains | every chain shifts | 8 of 8 on the final netlist | `scripts/scan_shift.py` |

Release 1.0 and 1.1 are compared in `runs/clock_tree.rst`, section 4. In short, on the extracted layouts: skew of `clk` 200.4 to 133.3 ps at SS, largest latency 650.0 to 500.6 ps, hold buffers 10,622 to 1,186, finished cells 107,716 to 98,558, and standard-cell power at full load 17.77 to 17.40 mW, of which the clock network 3.38 to 3.40 mW.

## Open

- The clock report misses two targets of release 1.1 on run 21 (`signoff/pending`). The largest latency of `clk` is 500.6 ps at SS against 450 ps: the deepest branch has two clock gates and about 13 buffered stages of 30 to 40 ps. The skew is 133.3 ps at SS against 100 ps: a capture SRAM clock pin arrives first, and the report counts the derates on both sides. Sign-off's own skew figure is 76.0 ps.
- Run 21 is not a run from an empty build folder: it went on from run 20's placement after a change to the clock tree stage alone.
- Five mutants survive the sign-off command's mutant check. Two are equivalent (a compare bit that cannot change the outcome in `pimc_sequencer`, and a write of `c` in rotation cell 1 that the next step overwrites before any read). Three change only clock and memory enables, and so only power. The top-level testbench sees only the ports and cannot detect them, but the unit benches catch each one ("Own checks on the finished layout", section 6).
- The macros draw an estimated 9.4 mW in idle, because the capture unit clock, and with it the four capture SRAM clocks, keeps running while no block can start. Gating each macro's clock by its enable would save an estimated 8.6 mW in idle (`pimc_power.rst`). The standard-cell power ratios leave out glitch power.
- An ECO round that has to route again past a pin without access point (DRT-1231) is now extracted and repaired by another round, at most three. That was shown on run 16's routed database, where rounds 1 and 2 met the stop and round 3 did not; the limit itself was seen only with a stand-in for OpenROAD. Runs 20 and 21 met no such stop.
- `scan_en` is constant in both timing modes, so its edges are not timed. The specification requires the clocks to stop while it changes; no simulation changes it with the clocks running.
- The specification does not say which sample arms the sample numbering when an enable write reaches the input stage in the cycle in which a received valid is at the port, or in the cycle after. The enable-window test keeps its writes out of those cycles.
- The static IR drop is fed over the block's eleven M9 supply pins, as the SoC grid would reach them. No bump or pad plan of the SoC was applied.
- The design is nearly twice the planned cell count, mainly because of the exact 24-bit squares of the shared reciprocal square root unit and the six 24 x 20 multipliers of each rotation cell.
- No ATPG tool has read the scan chain description, and only OpenROAD has read the hand-off LEF and Liberty views.

## Using the repository

The tools are the installed `signoff` command (the project's sign-off; only its SIGNOFF PASS counts as signed off), Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog, KLayout, and Debian's Python 3 with NumPy and pytest. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

The test command is `make check`, which CI runs through `.ci/run` with 8 threads, in 19 to 24 minutes. It runs the model tests and the schedule checker, compares the generated packages with their generators, runs the four unit benches, runs `signoff run signoff/pimc.toml --only lock,design,bench,mutants,coverage`, builds the flow through placement, runs `signoff run --early` on the placed database, holds the placed design to the floorplan, scan and clock-gating targets, shifts a pattern through every scan chain of the placed netlist, runs the RTL from an all-unknown state through both resets in Icarus, and estimates the workload power on the placed netlist. Its parts run four at a time.

| Target | Does |
|---|---|
| `make place` | synthesis, floorplan, power grid and placement into `build/pimc/` |
| `make finish` | clock tree, routing, ECO and finishing: `final.odb`, `final.def`, `final.v`, `final.gds`, `final.spef` |
| `make views` | hand-off views in `build/pimc/views/`: GDS, LEF, scan netlist, scan chain description, SPEF, SS and FF Liberty, SDC of each mode, power report |
| `make signoff` | the whole flow, the sign-off command on the finished layout and the own scripts; fails if any of them fails |
| `make check` | everything that CI runs |
| `make cases` | regenerates the test vectors from the model |
| `make picture` | the layout picture above |
| `make clock-analysis` | latency of the clock tree by stage kind and hold endpoints by tree position, before timing repair |

Each stage reruns when the content of its inputs changes. A full `make signoff` from an empty build folder took about 1 h 34 min at 4 threads (8 for detailed routing) in run 20: 15 minutes to placement and 79 from the clock tree stage on, as long as run 21's clock tree stage to the end.

The specification is `doc/specification.rst`, the ports and registers are in `doc/interface.rst`, the integration notes in `doc/integration.rst`, and the review findings with their tests in `doc/design_review.rst`. `runs/` keeps the table of runs and a record of each run that decided something.
