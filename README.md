# Nisida-PIMC

Nisida-PIMC is the passive-intermodulation canceller of one antenna path of an FDD radio SoC. Two downlink carriers leave third- and fifth-order intermodulation in the uplink band, and the block subtracts an estimate of it from every received sample. Twelve complex basis terms are formed from the two transmit streams, weighted by an estimate filter with a 22-cycle latency, and the weights are learned in the background by QR-decomposition RLS with Givens rotations on captured blocks of 64 samples. The block is `pimc`, one flat ASAP7 macro at 800 MHz with six SRAMs, built from SystemVerilog by our own Yosys and OpenROAD Tcl flow.

![Routed pimc of run 36, standard cells coloured by unit, SRAMs dark, the northeast keep-out hatched](runs/pimc_layout.png)

**Release 2.0. Status: SIGNOFF PASS of the sign-off command; the clock report's skew and latency targets are open, so the block is not signed off.** The sign-off command gave SIGNOFF PASS for `pimc_v2` on run 37 with 28 checks passed (not applicable: frozen, antenna, rebuilt, levels, faults, and record, which the run writes). Every own script of `make signoff` passed except the clock report, which misses the specification's skew and latency targets of the clock tree (`signoff/pending`), so `make signoff` ends in a failure of that step. The die goal of 31,000 um² is met at 30,936 um², and so are timing at SS and FF in both modes, DRC, LVS, equivalence with the RTL, the power targets and every other target of the release. Release 2.0 recovers area from release 1.2 with the same function, ports, clocks, modes, memories and targets: the shared reciprocal square root unit takes one operand every 6 cycles on one Newton multiplier, the product array forms t3 by three multipliers and both fifth-order terms on one pair, each rotation cell has five multipliers, synthesis adds Booth recoding and leaves buffering to placement, and the SRAM clock gates of release 1.2 are in the RTL. The die falls from 34,391 to 30,936 um². The clock tree was restructured with gate trunks of its own and every SRAM pin on its own gate. The scan shift mode is timed through the clock gates: its SDC holds the scan flops' scan enables at 1 and leaves `scan_en` free, the placement stage and the SDC views check both modes for unconstrained endpoints, and the clock tree stage repairs the shift mode's hold. Its configuration is `signoff/pimc_v2.toml`. The figures come from run 36, `make signoff SIGNOFF_FLAGS=--record` of commit `10fcc0a` in a clean clone with an empty build and home folder. Run 36 gave SIGNOFF FAIL with 27 checks passed, because the pending row for the TT slew of five clock pins, which its layout meets, matched nothing. The verdict comes from run 37, the same command of `b87c995` in that clone, which changed only the pending list, so make's content sums kept every stage and the sign-off command and the own scripts ran again on the same layout; run 37 renewed `runs/signoff.csv`. Later commits hold records and documents only.

Releases 1.2 (commit `61b373d`, run 24), 1.1 (`d439f29`, run 21) and 1.0 (`2daf501`, run 18) stay buildable: `git worktree add ../pimc-1.2 61b373d` and `make signoff` in that tree rebuild and sign off the release in its own build folder.

## Targets and results

Figures on paths through the SRAMs, and power and IR drop, are estimates, because the macros have a typical view and an abstract only.

| Target (specification) | Limit | Measured (run 36) | Source |
|---|---|---|---|
| Sign-off of release 2.0 | SIGNOFF PASS of `pimc_v2` | SIGNOFF PASS on run 37: 28 checks passed, 6 not applicable (run 36, same layout: FAIL only on a pending row that matched nothing) | `signoff run signoff/pimc_v2.toml` |
| Die area (locked goal) | <= 31,000 um² | 30,935.8 um² (222.48 x 139.05 um; release 1.2: 34,391) | sign-off `goals`, floorplan |
| Starting utilization | 54%, 53.5 to 54.5% | 54.10% | `scripts/check_floorplan.py --start` |
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.25 ns, WNS >= 0 | setup +24.8 ps | sign-off `slack` |
| Hold at SS, TT and FF | >= 0 | +9.8 ps at FF, +15.2 ps at TT, +18.5 ps at SS | sign-off `slack` |
| Scan shift mode (10 ns), setup and hold at SS and FF | >= 0, no unconstrained endpoint | setup +1,100.9 / +1,172.9 ps, hold +18.5 / +9.8 ps; no unconstrained endpoint in either mode, placed or finished | sign-off `slack`, `constrained`; `flow/place_shift.tcl`, SDC views |
| Clock pin slew at TT | <= 60 ps | 54.6 ps worst register clock pin | sign-off `clocks` |
| Port registers near the mean clock arrival | <= 62.5 ps | 22.5 ps for `clk`, 49.1 ps for `reg_clk` (limit 500 ps) | sign-off `clocks` |
| Clock tree skew and latency (section 7.2) | skew 100/76 ps, latency 450/342 ps at SS/TT | skew 141.6/103.6 ps, latency 500.6/376.6 ps, the same in both modes: **open** | `scripts/clock_report.tcl` |
| Clock tree slew and port window (section 7.2) | slew 65/60 ps at SS/TT at every tree pin, window 40 ps | slew 57.8/54.6 ps, window 21.6 ps | `scripts/clock_report.tcl` |
| Standard cells in idle / full load, TT | <= 15% | 11.0% (1.77 of 16.02 mW) | power report |
| Standard cells at partial load / full load, TT | <= 45% | 36.8% (5.90 of 16.02 mW) | power report |
| Macro power in idle, TT | <= 1.0 mW (estimate) | 0.773 mW | power report |
| Whole block in idle / full load, TT | <= 15% | 13.1% (2.54 of 19.34 mW, estimate) | power report |
| Flops behind clock gates | >= 90% | 99.8% (10,352 of 10,371, 207 gates) | `scripts/check_gating.py` |
| Every macro clock edge with its enable, logs as release 1.2's RTL | all three workloads | RTL and run 36's netlist: 0 edges without enable, logs equal (24,814 reads and 20,723 writes at full load), no same-word read and write | `scripts/macro_clock_check.py` |
| SLVT share | <= 28% | 0.07% (60 of 85,264 cells) | `scripts/check_floorplan.py --final` |
| Slew, capacitance | Liberty limits | within at every corner | sign-off `electrical` |
| Received in to cancelled out | <= 24 cycles | 22 cycles | bench full_load |
| Interval between cancelled samples at 12-cycle input | <= 12 cycles | 12 cycles | bench full_load |
| Cycles a captured sample in the rotation array | <= 140 (locked goal) | 133 (8,458 a block) | bench full_load |
| Diagonal loop, schedule checker | <= 26 cycles | 25 | `model/schedule.py` |
| Cells | about 50,000 (lock: 100,000) | 80,150 synthesized, 85,264 finished | sign-off `size` |
| Keep-out, northeast, a fifth of the short side | no cell, no shape below M5 | 27.81 um square at the die corner, none inside, none in the LEF | `scripts/check_floorplan.py --final` |
| Signal layers | M1 to M7 | M2 to M7 | sign-off `routing`, own check |
| Static IR drop per rail | <= 3% | 0.91% worst rail (estimate) | sign-off `ir` |
| DRC, LVS | clean | clean (ASAP7 flow deck) | sign-off `drc`, `lvs` |
| Testbench, RTL and gate-level | every run passes | 12 of 12 runs on the RTL, 24 of 24 on the two netlists | sign-off `bench`, `gatesim` |
| Equivalence, netlist against RTL | all | final netlist proved equal to the synthesized one; against the RTL every register passes, 789 of 32,282 points on 20,000 random cycles, with `scan_en` at 0 | sign-off `equiv`, `rtl` |
| Mutants | 85% all, 70% control | 27 of 30, 17 of 20 (release 1.2: 27 of 30, 18 of 20) | sign-off `mutants` |
| Coverage | 90% lines and branches | 99.8% lines, 98.2% branches | sign-off `coverage` |
| Scan chains | every chain shifts | 8 of 8 on the final netlist | `scripts/scan_shift.py` |
| Four-state reset run of the RTL | no unknown control output | none | `scripts/four_state.py` |

Release 1.2 and 2.0 are compared in `runs/release_2_0.rst`, the area by unit in `runs/area_recovery.rst`, the clock tree builds in `runs/clock_tree_v2.rst`, and the timing of the scan shift mode in `runs/shift_mode.rst`.

## Open

- The clock report misses the skew and latency targets of the specification (`signoff/pending`). On run 36 the largest latency of `clk` is 500.6 ps at SS and 376.6 ps at TT, against 450 and 342 ps, and the skew is 141.6 ps at SS and 103.6 ps at TT against 100 and 76 ps, in both modes. The restructured tree of release 2.0 (five builds, `runs/clock_tree_v2.rst`) cut the clock buffers from 1,915 to 801, the hold buffers from 1,263 to 615 and the skew a little, but not the latency: the deepest rotation cell register sits 12 cells from the port, four of them to cover the 175 um from the clock pin to the array gate, and the SRAM pins' 40 ps lead and 5% derate on each side of some 450 ps set a floor of about 90 ps under the skew. `make signoff` therefore ends in a failure of that one step. Sign-off's own skew figure is 72.7 ps.
- The sign-off mutant draw of the 2.0 RTL catches 17 of 20 control mutants, against 18 of 20 on release 1.2's RTL; the draw follows the RTL, and the locked testbench sees only the ports. Of the six survivors, one is equivalent (a bit of the sequencer's `period_count >= lag` test, which its `sample < 64` test makes redundant; a Yosys proof and an exhaustive table), and five change only a clock or load enable. `make check-mutant-catches` shows each of those five caught by a unit bench (`runs/unit_benches_2.rst`).
- The sign-off `rtl` check proves every register of run 36 but rests on 20,000 random cycles for 789 compare points (the filter's multiplier halves among them). Run 32 failed that check with the rotation cells' product pairs declared as an unpacked array, which the check could not match with the netlist although equivalence and the gate-level benches passed; the packed declaration of release 1.2 was restored (`runs/release_2_0.rst`).
- Three of the four capture SRAMs' clock gates stand 12 to 22 um from the BUFx24 at their pins, because the 4 um channels beside the SRAMs hold a BUFx24 but not an ICGx8DC.
- The clock tree stage resizes the RTL's ICGx1 gates to ICGx5 and ICGx8DC. Equivalence proves them as enables, and the gate-level scripts use own models of both cells.
- The macro clock test simulates the netlist without delays, so it checks the gates' logic, not glitches at the macro pins. It runs the three power workloads only, and takes release 1.2's RTL from its commit, so a clone without history cannot run it.
- The functional mode holds `scan_en` at 0, and the shift mode holds the scan flops' scan enables at 1, so its edges into the scan flops are timed in neither mode; only its paths to the clock gates' test enables are timed, in the shift mode. The specification requires the clocks to stop while it changes; no simulation changes it with the clocks running.
- The shift mode's hold repair runs in the clock tree stage only (`flow/cts_shift.tcl`), with 15 ps of extra margin on the paths from `scan_en` to the gates' test enables; the ECO step repairs the functional mode alone. On run 36 those paths kept +41.7 ps at SS and +18.4 ps at FF after routing.
- The TT slew of the five register clock pins of rotation cell 0 that missed 60 ps on runs 34 and 35 (60.6 ps) reads 54.6 ps on run 36, with the same tree; the difference lies in the routing near those pins and was not traced, and the tree stage's repeater rule still allows 60 um wires.
- The static IR drop is fed over the block's ten M9 supply pins, as the SoC grid would reach them. No bump or pad plan of the SoC was applied. The power figures leave out glitch power.
- The design has 80,150 synthesized cells against the 50,000 planned, mainly because of the exact 24 x 20 products of the rotation cells, five multipliers each, and the exact 24-bit squares of the shared unit.
- No ATPG tool has read the scan chain description, and only OpenROAD has read the hand-off LEF and Liberty views.
- Run 37, which gave SIGNOFF PASS, reused run 36's stages, timing and SDC views and power report, whose inputs are the same at both commits; run 36 built them from an empty build folder. make reruns the layout view session (GDS, LEF, netlist, SPEF, chains) on every call, because the copied GDS and SPEF keep their sources' dates, and run 37 wrote those views again from the same database.

## Using the repository

The tools are the installed `signoff` command (the project's sign-off; only its SIGNOFF PASS counts as signed off), Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog, KLayout, git, GNU patch, and Debian's Python 3 with NumPy and pytest. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

The test command is `make check`, which CI runs through `.ci/run` with 8 threads. It runs the model tests and the schedule checker, compares the generated packages with their generators, runs the five unit benches, repeats five surviving mutants of the sign-off draw on copies of the RTL against the unit benches, runs `signoff run signoff/pimc_v2.toml --only lock,design,bench,mutants,coverage`, runs the macro clock test on the RTL against release 1.2's RTL (taken from its commit with `git archive`, so the clone needs its history), builds the flow through placement, where both modes' constraints must leave no endpoint unconstrained, runs `signoff run --early` on the placed database, holds the placed design to the floorplan, starting utilization, scan and clock-gating targets, shifts a pattern through every scan chain of the placed netlist, runs the RTL from an all-unknown state through both resets in Icarus, and estimates the workload power on the placed netlist. Its parts run four at a time. It took 15.7 minutes on a clean clone of `10fcc0a` with a layout run beside it.

| Target | Does |
|---|---|
| `make place` | synthesis, floorplan, power grid and placement into `build/pimc_v2/` |
| `make finish` | clock tree, routing, ECO and finishing: `final.odb`, `final.def`, `final.v`, `final.gds`, `final.spef` |
| `make views` | hand-off views in `build/pimc_v2/views/`: GDS, LEF, scan netlist, scan chain description, SPEF, SS and FF Liberty, SDC of each mode, power report |
| `make signoff` | everything above, the sign-off command with `pimc_v2` and the own scripts on the finished layout; fails if any of them fails |
| `make check` | everything that CI runs |
| `make cases` | regenerates the test vectors from the model |
| `make picture` | the layout picture above |
| `make clock-analysis` | latency of the clock tree by stage kind and hold endpoints by tree position, before timing repair |

Each stage reruns when the content of its inputs changes. Run 36, everything from an empty build folder through the sign-off command and the own scripts, took 121 minutes at 4 threads (8 for detailed routing) with other jobs on the machine, and run 33 took 85 minutes alone; release 1.2 took 61 minutes for the frozen flow and 82 for its ECO and sign-off.

The specification is `doc/specification.rst`, the ports and registers are in `doc/interface.rst`, the integration notes in `doc/integration.rst`, and the review findings with their tests in `doc/design_review.rst`. `runs/` keeps the table of runs and a record of each run that decided something.
