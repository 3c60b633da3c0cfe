# Nisida-PIMC

Nisida-PIMC is the passive-intermodulation canceller of one antenna path of an FDD radio SoC. Two downlink carriers leave third- and fifth-order intermodulation in the uplink band, and the block subtracts an estimate of it from every received sample. Twelve complex basis terms are formed from the two transmit streams, weighted by an estimate filter with a 22-cycle latency, and the weights are learned in the background by QR-decomposition RLS with Givens rotations on captured blocks of 64 samples. The block is `pimc`, one flat ASAP7 macro at 800 MHz with six SRAMs, built from SystemVerilog by our own Yosys and OpenROAD Tcl flow.

![Routed pimc of run 15, standard cells coloured by unit, SRAMs dark, the northeast keep-out hatched](runs/pimc_layout.png)

**Release 1.0. Status: not signed off.** Release 1.0 is the RTL, scripts and configuration of commit `43f47e0`. Run 15 was `make signoff` from a clean clone with an empty build folder (started at `ca55914`, continued at `9f97857` from the ECO stage, whose script alone had changed). It gave SIGNOFF FAIL with 25 checks passed and `slack`, `electrical` and `record` failed, and every own script passed. Run 16 is `make signoff` of the release commit, whose only change is an ECO step that splits wire-dominated nets; its build folder was a copy of run 15's through routing, whose inputs are unchanged, so it ran from the ECO on. It gave SIGNOFF FAIL with 27 checks passed and one failed: `slack`, two hold paths at FF 0.5 ps short. `rtl`, `clocks` and `electrical`, which run 11 missed, pass. The open rows are in `signoff/pending`. The sign-off figures below come from run 16 and the own scripts' figures from run 15, because run 16's own scripts had not finished when this was written (`runs/closure.rst`). The RTL is frozen at commit `12d28c6`.

## Targets and results

Figures on paths through the SRAMs, and power and IR drop, are estimates, because the macros have a typical view and an abstract only.

| Target (specification) | Limit | Measured (run 16, own scripts run 15) | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.25 ns, WNS >= 0 | setup +19.7 ps, both modes | sign-off `slack` |
| Hold at SS, TT and FF | >= 0 | -0.5 ps at FF on `tx1_valid`, 2 of 21,990 endpoints; +1.4 ps at SS | sign-off `slack`, missed |
| Clock pin slew at TT | <= 60 ps | 30.0 ps worst register clock pin | sign-off `clocks` |
| Port registers near the mean clock arrival | <= 62.5 ps | 40.3 ps at SS, 0 of 143 over | sign-off `clocks` |
| Clock tree targets (specification, section 7.2) | slew 65/60 ps, skew 250/190 ps, latency 700/540 ps at SS/TT, port window 40 ps | slew 59.5/55.5 ps, skew 201.1/154.9 ps, latency 650.1/495.0 ps, window 34.3 ps | `scripts/clock_report.tcl` |
| Slew, capacitance | Liberty limits | within at every corner (run 15: one net of 85 loads at 376.0 ps at FF) | sign-off `electrical` |
| Received in to cancelled out | <= 24 cycles | 22 cycles | bench full_load |
| Interval between cancelled samples at 12-cycle input | <= 12 cycles | 12 cycles | bench full_load |
| Cycles a captured sample in the rotation array | recorded | 133 (8,458 a block) | bench full_load |
| Diagonal read to write-back | <= 26 cycles | 25 cycles | schedule generator |
| Cells | about 50,000 (lock: 100,000) | 97,201 synthesized, 107,676 finished (run 15) | sign-off `size`, finishing |
| Outline | 1.6:1 die, 54% starting utilization | die 234.576 x 146.61 um (34,391 um2), 1.6000:1, 53.8% placed | `scripts/check_floorplan.py`, sign-off `goals` |
| Keep-out, northeast, a fifth of the short side | no cell, no shape below M5 | 30.78 um square at the die corner, none inside, none in the LEF | `scripts/check_floorplan.py --final` |
| Signal layers | M1 to M7 | M2 to M7 | sign-off `routing`, own check |
| SLVT share | <= 28% | 0% | `scripts/check_floorplan.py --final` |
| Flops behind clock gates | >= 90% | 99.8% (10,678 of 10,697) | `scripts/check_gating.py` |
| Static IR drop per rail | <= 3% | VDD 1.69%, VSS 1.59% (estimate) | sign-off `ir` |
| Idle power / full load | <= 15% at TT, routed | 11.3% (2.00 of 17.77 mW) | power report, gate-level activity |
| Partial-load power / full load | <= 45% at TT, routed | 39.3% (6.98 of 17.77 mW) | power report, gate-level activity |
| Full-load power | recorded | 45.7 mW with macros (estimate) | sign-off `power` |
| DRC, LVS | clean | clean (ASAP7 flow deck) | sign-off `drc`, `lvs` |
| Testbench, RTL and gate-level | every run passes | 16 of 16 on RTL, 24 of 24 gate-level | sign-off `bench`, `gatesim` |
| Registers matched to the RTL | all | all | sign-off `rtl` |
| Mutants | 85% all, 70% control | 27 of 30, 18 of 20 | sign-off `mutants` |
| Coverage | 90% lines and branches | 99.8% lines, 98.2% branches | sign-off `coverage` |
| Scan chains | every chain shifts | 8 of 8 on the final netlist | `scripts/scan_shift.py` |

## Open

- `slack`: hold at FF misses by 0.5 ps on two port paths from `tx1_valid` (run 15: 0.3 ps on one). The ECO repairs hold to a 10 ps margin, but its detailed route stops on a pin without access point (DRT-1231), and the retry that `flow/eco.tcl` makes routes the whole design again, after which no hold repair runs.
- Run 16's own scripts and power report had not finished when the release was recorded; their figures in the table are run 15's. Run 15's electrical miss (one data net of 85 loads at 376.0 ps at FF, which the resizer, judging one corner, left) is closed by the ECO's cluster split in run 16.
- Five mutants survive. Two are equivalent (a compare bit that cannot change the outcome in `pimc_sequencer`, and a write of `c` in rotation cell 1 that the next step overwrites before any read). Three change only clock and memory enables, and so only power. The top-level testbench sees only the ports and cannot detect them, but the unit benches catch each one: `slot_live` in the filter by the datapath bench's accumulator check in slots with CANCEL_EN 0, cell 0's control enable by the rotation array bench's check that a cell's control clock stops with no step in flight, and the capture write slot by the datapath bench's check that an idle slot outside a block writes no capture memory ("Own checks on the finished layout", section 6).
- The macros draw an estimated 9.4 mW in idle, because the capture unit clock, and with it the four capture SRAM clocks, keeps running while no block can start. Gating each macro's clock by its enable would save an estimated 8.6 mW in idle (`pimc_power.rst`). The standard-cell power ratios leave out glitch power.
- The specification does not say which sample arms the sample numbering when an enable write reaches the input stage in the cycle in which a received valid is at the port, or in the cycle after. The enable-window test keeps its writes out of those cycles.
- The static IR drop is fed over the block's eleven M9 supply pins, as the SoC grid would reach them. No bump or pad plan of the SoC was applied.
- The design is nearly twice the planned cell count, mainly because of the exact 24-bit squares of the shared reciprocal square root unit and the six 24 x 20 multipliers of each rotation cell.
- No ATPG tool has read the scan chain description, and only OpenROAD has read the hand-off LEF. The timing, power and IR figures of `doc/integration.rst` are still run 11's.

## Using the repository

The tools are the installed `signoff` command (the project's sign-off; only its SIGNOFF PASS counts as signed off), Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog, KLayout, and Debian's Python 3 with NumPy and pytest. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

The test command is `make check`, which CI runs through `.ci/run` with 8 threads, in about 21 minutes. It runs the model tests and the schedule checker, compares the generated packages with their generators, runs the four unit benches, runs `signoff run signoff/pimc.toml --only lock,design,bench,mutants,coverage`, builds the flow through placement, runs `signoff run --early` on the placed database, holds the placed design to the floorplan, scan and clock-gating targets, shifts a pattern through every scan chain of the placed netlist, runs the RTL from an all-unknown state through both resets in Icarus, and estimates the workload power on the placed netlist. Its parts run four at a time.

| Target | Does |
|---|---|
| `make place` | synthesis, floorplan, power grid and placement into `build/pimc/` |
| `make finish` | clock tree, routing, ECO and finishing: `final.odb`, `final.def`, `final.v`, `final.gds`, `final.spef` |
| `make views` | hand-off views in `build/pimc/views/`: GDS, LEF, scan netlist, scan chain description, SPEF, SS and FF Liberty, SDC of each mode, power report |
| `make signoff` | the whole flow, the sign-off command on the finished layout and the own scripts; fails if any of them fails |
| `make check` | everything that CI runs |
| `make cases` | regenerates the test vectors from the model |
| `make picture` | the layout picture above |

Each stage reruns when the content of its inputs changes. A full `make signoff` from an empty build folder takes about three hours at 4 threads (8 for detailed routing).

The specification is `doc/specification.rst`, the ports and registers are in `doc/interface.rst`, the integration notes in `doc/integration.rst`, and the review findings with their tests in `doc/design_review.rst`. `runs/` keeps the table of runs and a record of each run that decided something.
