# Madtom-DPA

Madtom-DPA is the droplet photon-assignment block of an XPCS detector back-end. It takes 4 corrected 16-bit pixels a cycle from the gain-correction block, finds the droplets of each 256 x 256 frame by 8-connected labeling, turns each droplet's charge into a photon count, places the photons on the droplet's pixels and sends a 4-bit count map to the sparsifier exactly 512 cycles after each pixel arrived. It is one flat block, `madtom_dpa`, in ASAP7 at 800 MHz (SS, 0.63 V, 100 C), with eight SRAM macros, a register port on a 100 MHz clock and full scan.

## Status

Release 1.4 (7a87444) is the signed-off release: SIGNOFF PASS in func and shift at SS, TT and FF, 28 checks passing (run signoff-12), on the routed, filled GDS of route-17 and eco-14, built by `make signoff` in a clean clone of 3160840 with an empty build folder, from the RTL frozen at ec658dc. Setup at SS is +22.2 ps and the closest hold is +4.5 ps at FF. Routing, DRC, LVS, the proof against the RTL, equivalence, gate-level simulation, slew, clocks, power (71.3 mW) and IR drop (0.62% on VDD and 0.65% on VSS) pass, and every own check passes on its database. The figures of the table below are those of release 1.4 unless a row names a later run.

The tip is not signed off. Its RTL, frozen again at 7df92b2, mends faults of function found on release 1.4, each with a testbench check that fails on the RTL of release 1.4 and passes on the tip (runs/runs.rst, Function repairs):

- An engine compares the whole 5-bit box column with the box width, so a neighbour's hit at box column 16 to 19 is no longer placed on.
- An engine takes a job only while at most 8 photons are ahead of it, counting the job in its load slot, so a second long job goes to an idle engine instead of waiting to be cut.
- The label-table queue folds an addition into the last addition to the same label across the moves pushed after it, so the fold pattern passes at every column offset.
- Waiting closes are marked every 32 cycles and take any place once a marked close waits past the next sweep, closes of an earlier frame are picked first, closes issue as side reads beside fresh additions, row 255 closes in its own row, and the beat keeps its reserve when labels are short. No frame-boundary pair and no join after a row of singles drops a run, a rated frame followed by a dense frame keeps its counts, and the count map takes a write or dense mark as ahead of the read only within one frame.
- The window keeps the close and dense mark of a target that the beat's second segment closes.
- The count-map buffer admits lane writes by word, so vertical one-photon droplets of 4 rows on every even column no longer drop writes.
- OVERFLOW_CLOSES (0x48) counts droplets closed for overflow, and PARAMS gives version 2.

The outline is fixed in flow/config.tcl at the numbers of release 1.4 (core 284.256 x 140.400 um, die 288.576 x 144.720 um, eight macro corners), and the floorplan check holds it. The tip's RTL is laid out by a rebuild in a clean clone of 7df92b2 (`make signoff LATE_THREADS=8`), whose stages are recorded in runs/runs.rst as they finish: 137,516 synthesized cells, 55.46% of the fixed outline at the floorplan, -23.6 ps of setup at SS after placement with ideal clocks (place-22), -0.6 ps after the tree (cts-21), +8.8 ps after repair on global-route parasitics (repair-13), and 60 router violations after five passes of detailed routing (route-18, runs/route-18.png). The label-table loop is at 959.0 and 907.1 ps after placement, and the floorplan check passes 79 of 79 items. A global route of the placement overflows 570 times, all over the labeler west of x = 80 um, against 277 for the RTL before the close scanner's order by frame and 294 after the tree on release 1.4 (grt-19), After the tree, global route overflows 1,241 times (grt-21), and the detailed router brings them down to 60 markers over the labeler (50,687, 8,338, 7,344, 476 and 60 after its passes), against 7 in route-17 of release 1.4. The eco stage, which routes up to 20 more passes, the views and the sign-off run of this rebuild had not finished when this was written. The bench passes its twelve runs on the tip, with the merge_rate frame and the fold frame in the singles run and rated frames before dense ones in the exhaust run, the four-state check passes on the tip's RTL (1,397 core and 171 reg cycles), and CI on a clean clone of 6c9ef3f passes every step, with the mutants at 30 of 30 and 17 of 20.

Still open (signoff/pending): global route leaves 1,241 overflows on the tip (grt-21) and 294 on release 1.4 (grt-19), the placed instance count is far above the estimate, mutants survive with written reasons, and CI takes longer than its aim of 20 minutes on a shared machine.

Runs are recorded in runs/runs.rst, and runs/signoff.csv holds the figures of the latest sign-off run.

The RTL was frozen at 81f0af7 (ENGINES is 3, specification, section Size, and the west and east buses have port registers), again at ec658dc for release 1.4, and again at 7df92b2 for the repairs above. Every later RTL change needs a reason from a report, a review or a failing test, and CI runs coverage.

![routed layout, 2026-12-27-eco-14](runs/route.png)

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS in func and shift | SIGNOFF PASS, 28 checks pass (release 1.4); SIGNOFF PASS on release 1.3 | 2026-12-27-signoff-12; 2026-12-26-signoff-11 |
| core_clk at SS, 0.63 V, 100 C | 1.25 ns | +22.2 ps at sign-off; -20.7 ps after placement, +0.5 ps after the tree, -89.5 ps on global-route parasitics, +12.0 ps after repair, -13.3 ps on the routed extraction and +22.2 ps after the eco stage; +22.8 ps on release 1.3 | 2026-12-27-place-19, -cts-19, -grt-19, -repair-12, -route-17, -eco-14, -signoff-12; 2026-12-26-signoff-11 |
| Label-table loop at SS (own) | 1,000 ps from clock to data | 901.1 and 906.3 ps on release 1.4; 952.8 and 953.2 ps after placement; 1,136.3 and 1,160.6 ps on release 1.3 | make check_loop on the final database of signoff-12; 2026-12-27-place-19; signoff-11 |
| Hold, func and shift, SS to FF | met | passes in both modes at every corner; closest +4.5 ps at FF (a scan input in the label graph), +17.1 ps at SS | 2026-12-27-signoff-12 |
| Slew, port-register skew, clock slew | sign-off limits | no pin over 0.32 ns (worst 0.311 ns); port skew 16.9 ps at SS against 62.5; clock slew 36.7 ps against 60 | 2026-12-27-signoff-12 |
| Static IR drop | 2% | passes (0.62% on VDD and 0.65% on VSS, both at the label-buffer macro); 1.03% and 1.37% on release 1.3 | 2026-12-27-signoff-12; 2026-12-26-signoff-11 |
| Detailed routing, DRC, LVS | clean | on the tip 60 router violations after five passes (route-18), its eco stage not finished; on release 1.4 7 router violations after five passes, none after the eco stage; DRC passes (49,889 markers, all in 16 rules that stock blocks break too, none in M8.S.8 or M9.S.8); LVS passes | 2026-12-27-route-18; -route-17, -eco-14, -signoff-12 |
| Power | sign-off's workload | passes (5 of 5 items, 71.3 mW) | 2026-12-27-signoff-12 |
| Equivalence to the synthesized netlist; gate-level simulation | pass | equiv 6 of 6; gatesim 24 of 24 | 2026-12-27-signoff-12 |
| Final netlist against the RTL | pass | passes (7 of 7 items; 2 of 20,343 register next states rest on 64 random runs of 20,000 cycles) | 2026-12-27-signoff-12 |
| Testbench | every run passes | 12 of 12 runs (17 of 17 items) on the tip, the merge_rate and fold frames in the singles run, 1,296 us simulated (53.8 s on a loaded machine, about 34 s unloaded); 12 of 12 on release 1.4, with the merge_rate frame run apart | CI on a clean clone of 6c9ef3f; 2026-12-27-signoff-12 |
| Coverage | 90% of lines and branches | 99.33% of lines, 98.87% of branches | 2026-12-27-signoff-12; CI on a clean clone of 8cae6a1 |
| Mutants | 85% of 30, 70% of 20 in control logic | 100%, 80.0% (4 survivors listed) | 2026-12-27-signoff-12; 2026-12-25-mutants-1 |
| CI | about 20 minutes | 1,646 s on a clean clone of 8cae6a1 and 1,762 s on 3160840, beside the rebuild of release 1.4; 1,089 s to 1,526 s on earlier commits | clean clones with an empty HOME, with other runs on the machine |
| Scan shift (own) | every chain shifts end to end | 16 of 16 chains, 1,333 clocks | make scan_shift on the final database of signoff-12 |
| Four-state check (own) | no unknown control output after reset | passes on the RTL and on the routed netlist of release 1.4 (1,397 core and 171 reg cycles, 440 count beats), as on every netlist of the flow before | make four_state; 2026-12-27-four-state-8; 2026-12-26-four-state-3, -5, -7 |
| Latency of every count | exactly 512 cycles | 512 on every beat | bench +test=workload |
| Engine throughput | at least 240 photons per engine per 1,000 cycles | 247.4 (742.2 per 1,000 cycles, 3 engines) | bench +test=workload |
| Synthesized cells | at most 150,000 (1.5 times the planned 100,000 held by the limits) | 137,516 on the tip; 133,132 as sign-off counts them on release 1.4 (120,493 without buffers and ties, 20,306 flip-flops), 133,140 in its synthesis log | 2026-12-27-place-22; -signoff-12, -place-19 |
| Placed instances | about 50,000 (estimate) | 141,150 after placement and 145,364 after the tree on the tip; 134,812 after placement and 143,046 after the eco stage on release 1.4 (138,511 cells counted by sign-off, fill and taps aside) | 2026-12-27-place-22, -cts-21; -place-19, -eco-14, -signoff-12 |
| Starting utilization and outline | 54%, 2:1, long axis west to east, fixed at RTL freeze; die between 41,762 and 41,764 um2 | core 284.256 x 140.400 um, die 288.576 x 144.720 um (41,762.7 um2), fixed in the flow; 54.03% on release 1.4 and 55.46% on the tip at the floorplan; floorplan check 69 of 69 on release 1.4, 79 of 79 on the tip (with the outline and macro corner items) | make check_floorplan in the make of signoff-12; in the rebuild of place-22 |
| Scan | 16 balanced chains, placement order | 16 chains of 1,268 or 1,269 flip-flops (20,292) | make check_floorplan in the make of signoff-12 |
| core_clk insertion delay | at most 350 ps | 338.5 ps at SS (mean 303.2 ps), 266.8 ps at TT, 230.3 ps at FF; 333.3 ps at SS on release 1.3 | make check_clock on the final database of signoff-12; -signoff-11 |
| Skew outside the schedule | at most 80 ps | 58.1 ps at SS, 46.4 ps at TT, 42.8 ps at FF | make check_clock on the final database of signoff-12 |
| Scheduled SRAM clock offsets | at most 150 ps, built within 20 ps at SS and FF | table -50, lbuf -42, cmap -30, ring -20 ps listed; built at SS table -58.3, lbuf -45.0, cmap -43.5, ring -27.8 ps, every group within 13.5 ps at SS and FF | make check_clock on the final database of signoff-12 |
| Hold buffers | under 8% of standard-cell area | 2.09% (5,790 buffers) | make check_cells on the final database of signoff-12 |
| SLVT share of cells | at most 35% | 2.96% (4,103 of 138,511 cells) | make check_cells on the final database of signoff-12 |
| Global-route overflow | none | 1,241 on the tip (591 on M6, 394 on M4, 239 on M2), 60 router violations after five passes; 294 on release 1.4 (124 on M6, 109 on M4, 57 on M2), which the detailed router resolved; 289 on release 1.3 | 2026-12-27-grt-21, -route-18; -grt-19; 2026-12-26-grt-17 |

## Using it

Tools the project needs, all installed on the build machine: `signoff` (the sign-off command), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, GNU make, Python 3 with pytest, and a Python with the klayout module (`$PYTHON_EXE`) for the layout picture and the GDS. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7` and never copied.

The test command, which CI runs on every landing:

    make ci

It runs the reference model's tests, `signoff run signoff/madtom_dpa.toml --only lock,design,bench,coverage,mutants` beside the flow through placement, `signoff run --early` on the placed database and the floorplan check, which also follows the scan chains. `make place` builds the flow alone, one stage at a time (synth, floorplan, pdn, place), each stage rerunning only when the content of its inputs changes. `make gds` goes on through cts (the flow's own clock trees in flow/clock_tree.tcl, the SRAM clock taps of the schedule, then setup and hold repair), grt (global route and electrical repair, then the clock nets routed again on their own so that their guides take direct paths), repair (setup and hold on global-route parasitics), route (ROUTE_ITERATIONS passes, 5 by default; the router runs on jemalloc where the machine has it), eco (buffers for the shift hold endpoints under 5 ps, scan inputs only where they miss, that a session timing the shift constraints alone finds, then slew and slow-load repair, a buffer for the far loads of each long wire on a failing path, setup and hold repair on parasitics extracted from the routed database, legalization of the changed cells and a new route of their nets, ECO_ROUTE_ITERATIONS passes, 20 by default, for ECO_ROUNDS rounds, 3 by default, each after the first only while the one before left a miss; the stage runs on four threads without jemalloc), finish and the GDS, and `make signoff` builds everything, runs the whole `signoff run` in both modes and then the project's own checks: `check_floorplan`, `check_clock` (insertion delay, skew and schedule at SS, TT and FF), `check_cells` (hold buffers, SLVT share), `check_loop` (the clock-to-data delay of each label-table bank's combine stage at SS), `scan_shift` (a shift simulation through every chain) and `four_state` (Icarus, no unknown control output after reset). Each check prints PASS or FAIL for every item and fails when it cannot run. `make views` writes the hand-off views of the final database into build/views (GDS, LEF abstract, Liberty models of both modes at SS, TT and FF, netlists with and without supply pins, SPEF and the SDC of both modes), reads each back with the tool that uses it, and runs as part of `make signoff`. After it and `make check_clock`, `make tables RUN=...` generates the measured tables of doc/integration.rst, naming the run.

## Release

Release 1.4 is commit 7a87444, which records sign-off run 2026-12-27-signoff-12. Its flow and RTL are those of 3160840, on which the run was made: `make signoff LATE_THREADS=8 SIGNOFF_FLAGS=--record` in a clean clone with an empty build folder, every stage from synthesis to the views built in that make. The verdict is SIGNOFF PASS with 28 checks passing, and every own check of the make passes. `signoff run signoff/madtom_dpa.toml --release`, run in the same clone afterwards, also gives SIGNOFF PASS, with 29 checks passing, the record check among them (runs/excerpts/signoff-12_release.txt). The hand-off views of `make views` at that commit are built from the database of route-17 and eco-14, and the measured tables of doc/integration.rst are generated from the same run. The tip is not a release: its RTL and outline differ from those of release 1.4, and its layout has not yet been signed off. runs/patches/frame-13_side_reads.patch is a change to the RTL of 3160840 and applies at that commit; the tip's RTL holds its side reads in another form, and the patch stays only as the record of runs frame-10 to frame-21, outside the build and CI. Release 1.3 (54a189e, signoff-11), 1.2 (44d1283, signoff-10), 1.1 (2814fb3, signoff-7) and 1.0 (5b8af06, signoff-6) are superseded.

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
