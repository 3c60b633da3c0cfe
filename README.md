# Nisida-PIMC

Nisida-PIMC is the passive-intermodulation canceller of one antenna path of an FDD radio SoC. Two downlink carriers leave third- and fifth-order intermodulation in the uplink band, and the block subtracts an estimate of it from every received sample. Twelve complex basis terms are formed from the two transmit streams, weighted by an estimate filter with a 22-cycle latency, and the weights are learned in the background by QR-decomposition RLS with Givens rotations on captured blocks of 64 samples. The block is `pimc`, one flat ASAP7 macro at 800 MHz with six SRAMs, built from SystemVerilog by our own Yosys and OpenROAD Tcl flow.

![Placed pimc of run 11, macros in blue, the northeast keep-out hatched](runs/pimc_place.png)

**Status: not signed off.** The full design has been taken to GDS and judged by one complete `make signoff` (run 11, scripts of commit `b8c6d54`). Sign-off gave SIGNOFF FAIL with 25 checks passed and three failed: `rtl`, `clocks` and `electrical`. Timing met in both modes at every corner, and routing, DRC, LVS, static IR drop, power, gate-level simulation, equivalence, crossings, coverage and mutants passed. Every own script passed. The misses are listed under "Open" and in `signoff/pending`, with which a re-run of the three checks on the same layout gives SIGNOFF OPEN for each. The power ratios below come from the gate-level mode of the power script, run on the same layout after `make signoff`. The RTL is frozen at commit `12d28c6`.

## Targets and results

The figures come from run 11 (`runs/signoff_full.rst`): `make signoff` on the layout that `make finish` built with the scripts of commit `b8c6d54`, which judged it with the sign-off command (`runs/signoff.csv`) and the project's own scripts. Figures on paths through the SRAMs, and power and IR drop, are estimates, because the macros have a typical view and an abstract only.

| Target (specification) | Limit | Measured (run 11) | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.25 ns, WNS >= 0 | setup +29.2 ps, both modes | sign-off `slack` |
| Hold at SS, TT and FF | >= 0 | +8.7 ps worst | sign-off `slack` |
| Clock pin slew at TT | <= 60 ps | 69.9 ps at one register, 10,776 of 10,777 pins within | sign-off `clocks`, missed |
| Port registers near the mean clock arrival | <= 62.5 ps at SS | 67.0 ps at `out_valid`, 143 of 144 within | sign-off `clocks`, missed |
| Slew, capacitance | Liberty limits | 6 scan enable pins at 323.1 ps of 320 ps at FF | sign-off `electrical`, missed |
| Received in to cancelled out | <= 24 cycles | 22 cycles | bench full_load |
| Interval between cancelled samples at 12-cycle input | <= 12 cycles | 12 cycles | bench full_load |
| Cycles a captured sample in the rotation array | recorded | 133 (8,458 a block) | bench full_load |
| Diagonal read to write-back | <= 26 cycles | 25 cycles | schedule generator |
| Cells | about 50,000 (lock: 100,000) | 97,448 synthesized, 105,991 finished | sign-off `size`, finishing |
| Outline | 1.6:1, 54% starting utilization | 229.39 x 143.37 um, 1.600:1, 53.7% placed | `scripts/check_floorplan.py` |
| Keep-out, 28.89 um square northeast | no cell, no shape below M5 | none | `scripts/check_floorplan.py --final` |
| Signal layers | M1 to M7 | M2 to M7 | sign-off `routing`, own check |
| SLVT share | <= 28% | 0.02% (18 cells) | `scripts/check_floorplan.py --final` |
| Flops behind clock gates | >= 90% | 99.8% (10,758 of 10,777) | `scripts/check_gating.py` |
| Static IR drop per rail | <= 3% | passed (estimate) | sign-off `ir` |
| Idle power / full load | <= 15% at TT, routed | 10.9% (1.94 of 17.70 mW), gate-level activity | `scripts/power_workloads.py --netlist` |
| Partial-load power / full load | <= 45% at TT, routed | 38.9% (6.89 of 17.70 mW), gate-level activity | `scripts/power_workloads.py --netlist` |
| Full-load power, gate-level activity | recorded | 45.6 mW with macros (estimate) | sign-off `power` |
| DRC, LVS | clean | clean (ASAP7 flow deck, 72 of 360 windows; metal traced to every pin) | sign-off `drc`, `lvs` |
| Testbench, gate-level | every run passes | every run on RTL (16 items), 24 of 24 gate-level | sign-off `bench`, `gatesim` |
| Mutants | 26 of 30, 14 of 20 | passed, five survivors listed | sign-off `mutants` |
| Coverage | 90% lines and branches | 99.8% lines, 98.2% branches | sign-off `coverage` |

## Open

- `rtl`: 51 registers of the sequencer's issue and buffer-read outputs were not matched to the RTL. The synthesized netlist has 79 flops with generated names in their place, most likely because synthesis merged the registers into the read ports of the schedule tables and registered the tables' addresses instead. Listing them as moved registers did not serve, because random cycles never reach the sequencer's issue. A synthesis change (no register merged into a memory read port) and a full rebuild are the next step.
- `clocks`: one register (bit 0 of the sequencer's block time) lies 130 um from the rest of its leaf cluster and sees 69.9 ps of clock slew at TT, and the `out_valid` register's own clock gate hangs 67.0 ps after the mean arrival at SS, 4.5 ps over the port budget skew.
- `electrical`: six scan enable pins of rotation cell 0 are up to 3.1 ps over the Liberty slew limit at FF. The flow's own extraction shows them too. An ECO trial with a 10% slew margin (run 13) left them as they were, and a buffer beside the slow register clock pin in the same trial broke hold by 11 ps, so neither change is in the flow (`runs/backend_second.rst`).
- The power ratios come from a simulation of the final netlist without delays, so glitch power is not counted, and the margins are 6.1 points on partial load and 4.1 on idle. In idle more than half of the standard-cell power is the clock trunk of the capture and filter units, which keeps running. `make signoff` of run 11 still used the RTL-activity estimate (22.2% and 2.2%), which propagated most activity and read 123.2 mW at full load; the gate-level mode was run on the same layout afterwards and is the one that `make signoff` now runs.
- The static IR drop is fed over the block's eleven M9 supply pins, as the SoC grid would reach them. No bump or pad plan of the SoC was applied.
- The design is nearly twice the planned cell count. The exact 24-bit squares of the shared reciprocal square root unit and the six 24 x 20 multipliers of each rotation cell are the main cause.
- An enable that lands inside the arrival window of one sample is not tested. The testbench writes registers between samples.
- Five mutants survive: two clock-gate enables that only save power, a redundant compare in the sequencer, a capture start condition and one write enable of rotation cell 1.

## Using the repository

The tools are the installed `signoff` command (the project's sign-off; only its SIGNOFF PASS counts as signed off), Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog, KLayout, and Debian's Python 3 with NumPy and pytest. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

The test command is `make check`, which CI runs through `.ci/run`. It runs the model tests and the schedule checker, compares the generated packages with their generators, runs the four unit benches, runs `signoff run signoff/pimc.toml --only lock,design,bench,mutants,coverage`, builds the flow through placement, runs `signoff run --early` on the placed database, holds the placed design to the floorplan, scan and clock-gating targets, shifts a pattern through every scan chain of the placed netlist, runs the RTL from an all-unknown state through both resets in Icarus, and estimates the workload power on the placed netlist.

| Target | Does |
|---|---|
| `make place` | synthesis, floorplan, power grid and placement into `build/pimc/` |
| `make finish` | clock tree, routing, ECO and finishing: `final.odb`, `final.def`, `final.v`, `final.gds`, `final.spef` |
| `make views` | hand-off views in `build/pimc/views/`: GDS, LEF, scan netlist, SPEF, SS and FF Liberty, SDC of each mode |
| `make signoff` | the whole flow, the sign-off command on the finished layout and the own scripts; fails if any of them fails |
| `make check` | everything that CI runs |
| `make cases` | regenerates the test vectors from the model |
| `make picture` | the layout picture above |

Each stage reruns when the content of its inputs changes. A full build to GDS takes about two hours at 4 threads (8 for detailed routing), and `make signoff` on a finished layout about 30 minutes.

The specification is `doc/specification.rst`, the ports and registers are in `doc/interface.rst`, and the review findings with their tests are in `doc/design_review.rst`. `runs/` keeps the table of runs and a record of each run that decided something.
