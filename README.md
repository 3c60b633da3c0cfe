# Nisida-PIMC

Nisida-PIMC is the passive-intermodulation canceller of one antenna path of an FDD radio SoC. Two downlink carriers leave third- and fifth-order intermodulation in the uplink band, and the block subtracts an estimate of it from every received sample. Twelve complex basis terms are formed from the two transmit streams, weighted by an estimate filter with a 22-cycle latency, and the weights are learned in the background by QR-decomposition RLS with Givens rotations on captured blocks of 64 samples. The block is `pimc`, one flat ASAP7 macro at 800 MHz with six SRAMs, built from SystemVerilog by our own Yosys and OpenROAD Tcl flow.

![Routed pimc of run 18, standard cells coloured by unit, SRAMs dark, the northeast keep-out hatched](runs/pimc_layout.png)

**Release 1.0. Status: signed off.** Release 1.0 is the RTL, scripts and configuration of commit `2daf501`, whose flow equals that of `ef1c883`. Run 18 was `make signoff` from a clean clone with an empty build folder; it started at `ef1c883` and was brought to `2daf501` during the ECO stage, a commit that only empties `signoff/pending` and changes documents and unit benches. The sign-off command gave SIGNOFF PASS at `pimc` with 29 checks passed and five not applicable (frozen, antenna, rebuilt, levels, faults), and every own script of `make signoff` passed. `signoff/pending` is empty. Every figure below comes from run 18 (`runs/closure.rst`). The RTL is frozen at commit `12d28c6`; later commits hold records and documents only.

## Targets and results

Figures on paths through the SRAMs, and power and IR drop, are estimates, because the macros have a typical view and an abstract only.

| Target (specification) | Limit | Measured (run 18) | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.25 ns, WNS >= 0 | setup +26.2 ps, both modes | sign-off `slack` |
| Hold at SS, TT and FF | >= 0 | +9.0 ps at FF, +13.0 ps at TT, +20.7 ps at SS | sign-off `slack` |
| Clock pin slew at TT | <= 60 ps | 30.7 ps worst register clock pin | sign-off `clocks` |
| Port registers near the mean clock arrival | <= 62.5 ps | 40.7 ps at SS, 0 of 143 over | sign-off `clocks` |
| Clock tree targets (specification, section 7.2) | slew 65/60 ps, skew 250/190 ps, latency 700/540 ps at SS/TT, port window 40 ps | slew 60.9/57.2 ps, skew 200.4/154.2 ps, latency 650.0/494.7 ps, window 36.1 ps | `scripts/clock_report.tcl` |
| Slew, capacitance | Liberty limits | within at every corner, worst pin 307.8 ps at FF (limit 320 ps) | sign-off `electrical` |
| Received in to cancelled out | <= 24 cycles | 22 cycles | bench full_load |
| Interval between cancelled samples at 12-cycle input | <= 12 cycles | 12 cycles | bench full_load |
| Cycles a captured sample in the rotation array | recorded | 133 (8,458 a block) | bench full_load |
| Diagonal read to write-back | <= 26 cycles | 25 cycles | schedule generator |
| Cells | about 50,000 (lock: 100,000) | 97,201 synthesized, 107,716 finished | sign-off `size`, finishing |
| Outline | 1.6:1 die, 54% starting utilization | die 234.576 x 146.61 um (34,391 um2), 1.6000:1, 53.8% placed | `scripts/check_floorplan.py`, sign-off `goals` |
| Keep-out, northeast, a fifth of the short side | no cell, no shape below M5 | 30.78 um square at the die corner, none inside, none in the LEF | `scripts/check_floorplan.py --final` |
| Signal layers | M1 to M7 | M2 to M7 | sign-off `routing`, own check |
| SLVT share | <= 28% | 0.05% (51 of 107,716 cells) | `scripts/check_floorplan.py --final` |
| Flops behind clock gates | >= 90% | 99.8% (10,678 of 10,697) | `scripts/check_gating.py` |
| Static IR drop per rail | <= 3% | VDD 1.69%, VSS 1.59% (estimate) | sign-off `ir` |
| Idle power / full load | <= 15% at TT, routed | 11.3% (2.00 of 17.77 mW) | power report, gate-level activity |
| Partial-load power / full load | <= 45% at TT, routed | 39.3% (6.99 of 17.77 mW) | power report, gate-level activity |
| Full-load power | recorded | 45.7 mW with macros (estimate) | sign-off `power` |
| DRC, LVS | clean | clean (ASAP7 flow deck) | sign-off `drc`, `lvs` |
| Testbench, RTL and gate-level | every run passes | 12 of 12 runs on RTL, 24 of 24 on the two netlists | sign-off `bench`, `gatesim` |
| Registers matched to the RTL | all | all | sign-off `rtl` |
| Mutants | 85% all, 70% control | 27 of 30, 18 of 20 | sign-off `mutants` |
| Coverage | 90% lines and branches | 99.8% lines, 98.2% branches | sign-off `coverage` |
| Scan chains | every chain shifts | 8 of 8 on the final netlist | `scripts/scan_shift.py` |

## Open

- Five mutants survive the sign-off command's mutant check. Two are equivalent (a compare bit that cannot change the outcome in `pimc_sequencer`, and a write of `c` in rotation cell 1 that the next step overwrites before any read). Three change only clock and memory enables, and so only power. The top-level testbench sees only the ports and cannot detect them, but the unit benches catch each one: `slot_live` in the filter by the datapath bench's accumulator check in slots with CANCEL_EN 0, cell 0's control enable by the rotation array bench's check that a cell's control clock stops with no step in flight, and the capture write slot by the datapath bench's check that an idle slot outside a block writes no capture memory ("Own checks on the finished layout", section 6).
- The macros draw an estimated 9.4 mW in idle, because the capture unit clock, and with it the four capture SRAM clocks, keeps running while no block can start. Gating each macro's clock by its enable would save an estimated 8.6 mW in idle (`pimc_power.rst`). The standard-cell power ratios leave out glitch power.
- The ECO's detailed route stopped on a pin without access point (DRT-1231) in runs 15 to 17, though not in run 18. Its retry routes the whole design again and repairs no hold after that, so a run that meets it can lose a few ps of hold.
- The specification does not say which sample arms the sample numbering when an enable write reaches the input stage in the cycle in which a received valid is at the port, or in the cycle after. The enable-window test keeps its writes out of those cycles.
- The static IR drop is fed over the block's eleven M9 supply pins, as the SoC grid would reach them. No bump or pad plan of the SoC was applied.
- The design is nearly twice the planned cell count, mainly because of the exact 24-bit squares of the shared reciprocal square root unit and the six 24 x 20 multipliers of each rotation cell.
- No ATPG tool has read the scan chain description, and only OpenROAD has read the hand-off LEF and Liberty views.

## Using the repository

The tools are the installed `signoff` command (the project's sign-off; only its SIGNOFF PASS counts as signed off), Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog, KLayout, and Debian's Python 3 with NumPy and pytest. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

The test command is `make check`, which CI runs through `.ci/run` with 8 threads, in 21 to 24 minutes. It runs the model tests and the schedule checker, compares the generated packages with their generators, runs the four unit benches, runs `signoff run signoff/pimc.toml --only lock,design,bench,mutants,coverage`, builds the flow through placement, runs `signoff run --early` on the placed database, holds the placed design to the floorplan, scan and clock-gating targets, shifts a pattern through every scan chain of the placed netlist, runs the RTL from an all-unknown state through both resets in Icarus, and estimates the workload power on the placed netlist. Its parts run four at a time.

| Target | Does |
|---|---|
| `make place` | synthesis, floorplan, power grid and placement into `build/pimc/` |
| `make finish` | clock tree, routing, ECO and finishing: `final.odb`, `final.def`, `final.v`, `final.gds`, `final.spef` |
| `make views` | hand-off views in `build/pimc/views/`: GDS, LEF, scan netlist, scan chain description, SPEF, SS and FF Liberty, SDC of each mode, power report |
| `make signoff` | the whole flow, the sign-off command on the finished layout and the own scripts; fails if any of them fails |
| `make check` | everything that CI runs |
| `make cases` | regenerates the test vectors from the model |
| `make picture` | the layout picture above |

Each stage reruns when the content of its inputs changes. A full `make signoff` from an empty build folder took 2 h 12 min at 4 threads (8 for detailed routing) in run 18.

The specification is `doc/specification.rst`, the ports and registers are in `doc/interface.rst`, the integration notes in `doc/integration.rst`, and the review findings with their tests in `doc/design_review.rst`. `runs/` keeps the table of runs and a record of each run that decided something.
