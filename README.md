# Madtom-DPA

Madtom-DPA is the droplet photon-assignment block of an XPCS detector back-end. It takes 4 corrected 16-bit pixels a cycle from the gain-correction block, finds the droplets of each 256 x 256 frame by 8-connected labeling, turns each droplet's charge into a photon count, places the photons on the droplet's pixels and sends a 4-bit count map to the sparsifier exactly 512 cycles after each pixel arrived. It is one flat block, `madtom_dpa`, in ASAP7 at 800 MHz (SS, 0.63 V, 100 C), with eight SRAM macros, a register port on a 100 MHz clock and full scan.

## Status

Release 1.4 (7a87444) is signed off by the sign-off command: SIGNOFF PASS in func and shift at SS, TT and FF, 28 checks passing (run signoff-12), on the routed, filled GDS of route-17 and eco-14, built by `make signoff` in a clean clone of 3160840 with an empty build folder, from the RTL frozen at ec658dc. Setup at SS is +22.2 ps and the closest hold is +4.5 ps at FF. Routing, DRC, LVS, the proof against the RTL, equivalence, gate-level simulation, slew, clocks, power (71.3 mW) and IR drop (0.62% on VDD and 0.65% on VSS) pass. The eco stage closed setup and hold in one round (eco-14).

Every own check passes on the release 1.4 database: the clock check passes all 21 items (SS insertion 338.5 ps, skew 58.1, 46.4 and 42.8 ps at SS, TT and FF, every schedule group within 13.5 ps), the label-table loop check passes (901.1 and 906.3 ps against 1,000 ps), the four-state check passes on the RTL and on the routed netlist (four-state-8), and the merge_rate frame, the floorplan (69 of 69), cell and scan shift checks pass. Release 1.4 brings three flow changes over release 1.3, with the RTL unchanged:

- The flow holds every path into u_label.u_table.result_data, the combine stage of each label-table bank, to the 1,000 ps loop budget during placement, the tree stage's repair and the repair stage, and `make check_loop` measures it. The stage falls from 1,136.3 and 1,160.6 ps on release 1.3 to 901.1 and 906.3 ps.
- A pair of 0.96 um M8 straps lies inside each macro end that the regular straps leave more than 5.4 um of M5 from a stack (design review R20). The static drop falls from 1.03% and 1.37% to 0.62% and 0.65%.
- Every M8 and M9 supply pair keeps 1.0 um between its straps, as the DRC deck's M8.S.8 and M9.S.8 rules ask, with the M8 straps 1.3 um wide from 7.46 um above the south core edge. The deck marks none of these spacings in release 1.4, against 13 and 24 in release 1.3, and its markers lie in 16 rules that stock blocks break too, against 18.

Still open on release 1.4 (signoff/pending): global route leaves 294 overflows that the detailed router resolves (grt-19), the placed instance count is far above the estimate, four mutants survive with written reasons, 74 and more singles on row 255 followed back to back by 64 on row 0 drop a run (a change that passes every pair up to 116 and 128 in simulation is kept as a patch, see below), and CI takes about 27 minutes on a shared machine against the aim of 20.

After release 1.4 the tip changes only scripts and records. The own checks share scripts/check_common.tcl, which gave verdicts identical to the old scripts on the placed and tree databases of the rebuild, and CI runs the function checks on six jobs and the floorplan check beside the early run (1,646 s on a clean clone of 8cae6a1 beside the eco stage of the rebuild, every step passing).

The frame-boundary limit was studied again (runs frame-10 to frame-21). The label table's queue issues one operation per bank a cycle, and row 0's write-only additions then leave the closes of row 255 no slot. Issuing closes as side reads on the idle read ports lets every pair up to 116 and 128 pass in simulation, with bench, coverage and mutants passing and 3,586 more cells. The change is kept as runs/patches/frame-13_side_reads.patch and is not in the RTL, because the outline that the floorplan derives from its larger synthesis stops the grid stage and the change needs a whole rebuild.

Runs are recorded in runs/runs.rst, and runs/signoff.csv holds the figures of the latest sign-off run.

The RTL was frozen at 81f0af7 (ENGINES is 3, specification, section Size, and the west and east buses have port registers) and is frozen again at ec658dc, which brings in the three RTL changes above, each with a failing check or a review finding as its reason: 47f1aad (merge_rate), fff7859 (four_state on netlists) and 6a115c4 (design review R19). Later commits change the testbench, documents and flow only. Every later RTL change needs a reason from a report, a review or a failing test, and CI runs coverage.

![routed layout, 2026-12-27-eco-14](runs/route.png)

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS in func and shift | SIGNOFF PASS, 28 checks pass (release 1.4); SIGNOFF PASS on release 1.3 | 2026-12-27-signoff-12; 2026-12-26-signoff-11 |
| core_clk at SS, 0.63 V, 100 C | 1.25 ns | +22.2 ps at sign-off; -20.7 ps after placement, +0.5 ps after the tree, -89.5 ps on global-route parasitics, +12.0 ps after repair, -13.3 ps on the routed extraction and +22.2 ps after the eco stage; +22.8 ps on release 1.3 | 2026-12-27-place-19, -cts-19, -grt-19, -repair-12, -route-17, -eco-14, -signoff-12; 2026-12-26-signoff-11 |
| Label-table loop at SS (own) | 1,000 ps from clock to data | 901.1 and 906.3 ps on release 1.4; 952.8 and 953.2 ps after placement; 1,136.3 and 1,160.6 ps on release 1.3 | make check_loop on the final database of signoff-12; 2026-12-27-place-19; signoff-11 |
| Hold, func and shift, SS to FF | met | passes in both modes at every corner; closest +4.5 ps at FF (a scan input in the label graph), +17.1 ps at SS | 2026-12-27-signoff-12 |
| Slew, port-register skew, clock slew | sign-off limits | no pin over 0.32 ns (worst 0.311 ns); port skew 16.9 ps at SS against 62.5; clock slew 36.7 ps against 60 | 2026-12-27-signoff-12 |
| Static IR drop | 2% | passes (0.62% on VDD and 0.65% on VSS, both at the label-buffer macro); 1.03% and 1.37% on release 1.3 | 2026-12-27-signoff-12; 2026-12-26-signoff-11 |
| Detailed routing, DRC, LVS | clean | 7 router violations after five passes, none after the eco stage; DRC passes (49,889 markers, all in 16 rules that stock blocks break too, none in M8.S.8 or M9.S.8); LVS passes | 2026-12-27-route-17, -eco-14, -signoff-12 |
| Power | sign-off's workload | passes (5 of 5 items, 71.3 mW) | 2026-12-27-signoff-12 |
| Equivalence to the synthesized netlist; gate-level simulation | pass | equiv 6 of 6; gatesim 24 of 24 | 2026-12-27-signoff-12 |
| Final netlist against the RTL | pass | passes (7 of 7 items; 2 of 20,343 register next states rest on 64 random runs of 20,000 cycles) | 2026-12-27-signoff-12 |
| Testbench | every run passes | 12 of 12 runs (17 of 17 items); the merge_rate frame, run as its own check (make merge_rate), passes | 2026-12-27-signoff-12 |
| Coverage | 90% of lines and branches | 99.33% of lines, 98.87% of branches | 2026-12-27-signoff-12; CI on a clean clone of 8cae6a1 |
| Mutants | 85% of 30, 70% of 20 in control logic | 100%, 80.0% (4 survivors listed) | 2026-12-27-signoff-12; 2026-12-25-mutants-1 |
| CI | about 20 minutes | 1,646 s on a clean clone of 8cae6a1 and 1,762 s on 3160840, beside the rebuild of release 1.4; 1,089 s to 1,526 s on earlier commits | clean clones with an empty HOME, with other runs on the machine |
| Scan shift (own) | every chain shifts end to end | 16 of 16 chains, 1,333 clocks | make scan_shift on the final database of signoff-12 |
| Four-state check (own) | no unknown control output after reset | passes on the RTL and on the routed netlist of release 1.4 (1,397 core and 171 reg cycles, 440 count beats), as on every netlist of the flow before | make four_state; 2026-12-27-four-state-8; 2026-12-26-four-state-3, -5, -7 |
| Latency of every count | exactly 512 cycles | 512 on every beat | bench +test=workload |
| Engine throughput | at least 240 photons per engine per 1,000 cycles | 247.4 (742.2 per 1,000 cycles, 3 engines) | bench +test=workload |
| Synthesized cells | at most 150,000 (1.5 times the planned 100,000 held by the limits) | 133,132 as sign-off counts them (120,493 without buffers and ties, 20,306 flip-flops), 133,140 in the synthesis log | 2026-12-27-signoff-12, -place-19 |
| Placed instances | about 50,000 (estimate) | 134,812 after placement, 143,046 after the eco stage (138,511 cells counted by sign-off, fill and taps aside) | 2026-12-27-place-19, -eco-14, -signoff-12 |
| Starting utilization and outline | 54%, 2:1, long axis west to east; die at most 43,400 um2 | 54.03%, core 284.26 x 140.40 um, die 288.58 x 144.72 um (41,763 um2); floorplan check 69 of 69 | make check_floorplan in the make of signoff-12 |
| Scan | 16 balanced chains, placement order | 16 chains of 1,268 or 1,269 flip-flops (20,292) | make check_floorplan in the make of signoff-12 |
| core_clk insertion delay | at most 350 ps | 338.5 ps at SS (mean 303.2 ps), 266.8 ps at TT, 230.3 ps at FF; 333.3 ps at SS on release 1.3 | make check_clock on the final database of signoff-12; -signoff-11 |
| Skew outside the schedule | at most 80 ps | 58.1 ps at SS, 46.4 ps at TT, 42.8 ps at FF | make check_clock on the final database of signoff-12 |
| Scheduled SRAM clock offsets | at most 150 ps, built within 20 ps at SS and FF | table -50, lbuf -42, cmap -30, ring -20 ps listed; built at SS table -58.3, lbuf -45.0, cmap -43.5, ring -27.8 ps, every group within 13.5 ps at SS and FF | make check_clock on the final database of signoff-12 |
| Hold buffers | under 8% of standard-cell area | 2.09% (5,790 buffers) | make check_cells on the final database of signoff-12 |
| SLVT share of cells | at most 35% | 2.96% (4,103 of 138,511 cells) | make check_cells on the final database of signoff-12 |
| Global-route overflow | none | 294 (124 on M6, 109 on M4, 57 on M2), which the detailed router resolves; 289 on release 1.3 | 2026-12-27-grt-19; 2026-12-26-grt-17 |

## Using it

Tools the project needs, all installed on the build machine: `signoff` (the sign-off command), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, GNU make, Python 3 with pytest, and a Python with the klayout module (`$PYTHON_EXE`) for the layout picture and the GDS. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7` and never copied.

The test command, which CI runs on every landing:

    make ci

It runs the reference model's tests, `signoff run signoff/madtom_dpa.toml --only lock,design,bench,coverage,mutants` beside the flow through placement, `signoff run --early` on the placed database and the floorplan check, which also follows the scan chains. `make place` builds the flow alone, one stage at a time (synth, floorplan, pdn, place), each stage rerunning only when the content of its inputs changes. `make gds` goes on through cts (the flow's own clock trees in flow/clock_tree.tcl, the SRAM clock taps of the schedule, then setup and hold repair), grt (global route and electrical repair, then the clock nets routed again on their own so that their guides take direct paths), repair (setup and hold on global-route parasitics), route (ROUTE_ITERATIONS passes, 5 by default; the router runs on jemalloc where the machine has it), eco (buffers for the shift hold endpoints under 5 ps, scan inputs only where they miss, that a session timing the shift constraints alone finds, then slew and slow-load repair, a buffer for the far loads of each long wire on a failing path, setup and hold repair on parasitics extracted from the routed database, legalization of the changed cells and a new route of their nets, ECO_ROUTE_ITERATIONS passes, 20 by default, for ECO_ROUNDS rounds, 3 by default, each after the first only while the one before left a miss; the stage runs on four threads without jemalloc), finish and the GDS, and `make signoff` builds everything, runs the whole `signoff run` in both modes and then the project's own checks: `check_floorplan`, `check_clock` (insertion delay, skew and schedule at SS, TT and FF), `check_cells` (hold buffers, SLVT share), `check_loop` (the clock-to-data delay of each label-table bank's combine stage at SS), `scan_shift` (a shift simulation through every chain), `four_state` (Icarus, no unknown control output after reset) and `merge_rate` (the testbench's merge_rate frame, run apart because the sign-off bench already holds its twelve runs). Each check prints PASS or FAIL for every item and fails when it cannot run. `make views` writes the hand-off views of the final database into build/views (GDS, LEF abstract, Liberty models of both modes at SS, TT and FF, netlists with and without supply pins, SPEF and the SDC of both modes), reads each back with the tool that uses it, and runs as part of `make signoff`. After it and `make check_clock`, `make tables RUN=...` generates the measured tables of doc/integration.rst, naming the run.

## Release

Release 1.4 is commit 7a87444, which records sign-off run 2026-12-27-signoff-12. Its flow and RTL are those of 3160840, on which the run was made: `make signoff LATE_THREADS=8 SIGNOFF_FLAGS=--record` in a clean clone with an empty build folder, every stage from synthesis to the views built in that make. The verdict is SIGNOFF PASS with 28 checks passing, and every own check of the make passes. `signoff run signoff/madtom_dpa.toml --release`, run in the same clone afterwards, also gives SIGNOFF PASS, with 29 checks passing, the record check among them (runs/excerpts/signoff-12_release.txt). The hand-off views of `make views` at that commit are built from the database of route-17 and eco-14, and the measured tables of doc/integration.rst are generated from the same run. The commits after it change only the own checks' shared code, CI's job counts and records, and give the same verdicts. Release 1.3 (54a189e, signoff-11), 1.2 (44d1283, signoff-10), 1.1 (2814fb3, signoff-7) and 1.0 (5b8af06, signoff-6) are superseded.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; memory, clock-gate, clock-mux and synchronizer wrappers |
| tb/ | The self-checking testbench and the simulation models of the macros and kit cells that the RTL instantiates |
| model/ | The reference model and the generator of the test frames |
| tests/cases/ | Frames and expected counts, generated by model/gen_cases.py |
| constraints/ | SDC for the func and shift modes |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| scripts/ | The project's own checks |
| signoff/ | Configuration of the `signoff` command, the locked limits and the pending list |
| doc/ | Specification, interface, design review, integration notes |
| runs/ | Table of runs, run records, layout picture, report excerpts and patches of changes that were tried and not taken in |
