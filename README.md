# Madtom-DPA

Madtom-DPA is the droplet photon-assignment block of an XPCS detector back-end. It takes 4 corrected 16-bit pixels a cycle from the gain-correction block, finds the droplets of each 256 x 256 frame by 8-connected labeling, turns each droplet's charge into a photon count, places the photons on the droplet's pixels and sends a 4-bit count map to the sparsifier exactly 512 cycles after each pixel arrived. It is one flat block, `madtom_dpa`, in ASAP7 at 800 MHz (SS, 0.63 V, 100 C), with eight SRAM macros, a register port on a 100 MHz clock and full scan.

## Status

The RTL at the head is ahead of the last signed-off release. It mends five faults of the labeler of release 1.6, and its layout has not been finished or signed off (see below). Release 1.6, built from the RTL of f120d14, remains the last finished and signed-off layout, and the figures of the table below are of release 1.6 unless a row names another run. The RTL changes of the head (commits 288da0d, 0531a55, 0de323c, 5bf5ebf and 66d1a56; specification, Labeling and Closing; design review R26 to R28):

- The sweep marks the closes of merged droplets too, the gather takes marked roots first, and while a marked close is overdue, the gather of an unmarked root gives way, so the words of a dense frame that leave without cnt_dense keep their counts.
- The gather waits a cycle after its root is absorbed, so that root is no longer moved onto itself and its droplet is no longer lost.
- A label whose latest pixel lies 64 beats back retires without the release of its row, and while labels are short, the move of an absorbed single-pixel root is pushed in the cycle after its merge, so a row of 128 singles chained by the next row finds a label after every overflow close.
- A move is pushed only while, beyond its own place, the queue keeps two places for the beat and three for every move that it holds, since a move at the head issues alone. While a marked close is overdue, closes keep the beat's two places, and only when the next sweep still finds one waiting do closes and moves take any free place. Chained singles of both banks then drop no run at any start cycle of the frame. This rests on simulation, not on a bound, and the specification names the cases that the reserve does not cover.

The label_chains, chain_a and chain_b frames of ``+test=singles``, each played at all 32 start cycles modulo the sweep, and the dense_reset, checker_band and checker_frame frames of ``+test=exhaust`` fail on the RTL of release 1.6, the chain frames also on that of 5bf5ebf (17, 16 and 6 of the 32 start cycles), and all pass at the head (runs/runs.rst, Labeler faults of release 1.6, and Start-phase drops of chained singles). CI on a clean clone of af77575 with an empty HOME passed every step in 1,536 s: design, bench (17 of 17 items, the runs 123 s in all, over the 40 s that the bench is held to, because the chain frames are played 96 times), coverage (99.52% of lines, 99.12% of branches), mutants (100% of 30 and 85% of 20 in control logic, the three survivors of signoff/pending), placement of the flow, the early sign-off run and the floorplan check. The own four-state check passes on the RTL of af77575. Synthesis no longer keeps abc's buffers, which placement removed before it placed, and gives 135,356 cells against the 150,000 that sign-off allows (149,752 on 5bf5ebf with them). The dense frames of ``+test=exhaust`` flag 4,060 words with DROPPED_RUNS 17, against 20,017 and 46 on release 1.6. The layout of af77575, in a clean clone by ``make route THREADS=4 LATE_THREADS=8``, reached -87.7 ps after placement (place-30), +0.9 ps after the tree (cts-25), 689 global-route overflows (grt-25, against 21 on release 1.6, over the labeler east of the label buffer), +10.2 ps at SS and +7.7 ps hold at FF after repair (repair-17), and 12 router violations after the five passes of the route stage (route-21, against 6 in route-19 of release 1.6). Its eco stage, finish and sign-off had not run when this was written, so the head is not laid out. Gate-level simulation of its synthesized netlist passes every bench run from all four initial states.

Release 1.6 is the signed-off release: SIGNOFF PASS in func and shift at SS, TT and FF, 28 checks passing (run 2026-12-28-signoff-14), on the routed, filled GDS of route-19 and eco-16, from the RTL of f120d14. Setup at SS is +10.0 ps and the closest hold is +5.0 ps at FF. Routing, DRC, LVS, the proof against the RTL, equivalence, gate-level simulation, slew, clocks, power (71.8 mW) and IR drop (0.65%) pass. The own four-state check now passes on the routed netlist too (four-state-11). The figures of the table below are those of release 1.6 unless a row names another run.

Release 1.6 changes the labeler so that a beat whose segments merge droplets no longer needs table-queue places for the moves in its own beat (specification, Labeling and Closing; design review R25). Runs of one-photon singles joined two or three at a time by the next row's hits, every other beat or every beat, dropped beats and flagged words of sparse frames on release 1.5. The merge_pairs frame of ``+test=singles`` checks both patterns and fails on the RTL of release 1.5 (runs/runs.rst, Labeler merges outside the beat's admission). The merged roots are moved by the label graph, one root at a time, in the room that closes use, and a root's close waits until its members have moved. Two segments of a beat that join one droplet make one addition, the fold reaches past moves and closes, and the beat keeps a reserve of four places. Release 1.6 also resets the group, job, energy and remaining registers of the engines' placement stage, whose unknown power-up value made the four-state check fail on the routed netlist of release 1.5 (four-state-9). The dense frames of ``+test=exhaust`` flag 20,017 words with DROPPED_RUNS 46, against 28,566 and 1,638 on release 1.5 (bench build of 3b748a5, whose RTL is that of f120d14).

The layout of release 1.6 was built in a clean clone of f120d14 with an empty build folder: ``make route THREADS=4 LATE_THREADS=8`` from synthesis to detailed routing (146,427 synthesized cells, place-24, cts-22, grt-22, repair-14, route-19), then, in the same clone brought to 83ff1d2, whose later commits change no input of a stage, ``make signoff LATE_THREADS=8 SIGNOFF_FLAGS=--record``, with every stage up to route up to date by its content stamp, built the eco stage (eco-16, two rounds), the finish, the GDS, the views, the sign-off run and the own checks. Global route overflows 21 times (grt-22, against 1,241 on release 1.5), the route stage left 6 router violations and the eco stage routed them to none. No metal change or hand patch was made: the eco stage is the flow's own scripted stage.

Release 1.5 mended faults of function found on release 1.4, each with a testbench check that fails on the RTL of release 1.4 and passes on release 1.5 (runs/runs.rst, Function repairs):

- An engine compares the whole 5-bit box column with the box width, so a neighbour's hit at box column 16 to 19 is no longer placed on.
- An engine takes a job only while at most 8 photons are ahead of it, counting the job in its load slot, so a second long job goes to an idle engine instead of waiting to be cut.
- The label-table queue folds an addition into the last addition to the same label across the moves pushed after it, so the fold pattern passes at every column offset.
- Waiting closes are marked every 32 cycles and take any place once a marked close waits past the next sweep, closes of an earlier frame are picked first, closes issue as side reads beside fresh additions, row 255 closes in its own row, and the beat keeps its reserve when labels are short. No frame-boundary pair and no join after a row of singles drops a run, a rated frame followed by a dense frame keeps its counts, and the count map takes a write or dense mark as ahead of the read only within one frame.
- The window keeps the close and dense mark of a target that the beat's second segment closes.
- The count-map buffer admits lane writes by word, so vertical one-photon droplets of 4 rows on every even column no longer drop writes.
- OVERFLOW_CLOSES (0x48) counts droplets closed for overflow, and PARAMS gives version 2.

The outline is fixed in flow/config.tcl at the numbers of release 1.4 (core 284.256 x 140.400 um, die 288.576 x 144.720 um, eight macro corners), and the floorplan check holds it.

Still open (signoff/pending): the head has no finished layout, global route still overflows (21 on grt-22), the placed instance count is far above the estimate, mutants survive with written reasons, and CI and the bench take longer than their aims on a shared machine.

Runs are recorded in runs/runs.rst, and runs/signoff.csv holds the figures of the latest sign-off run.

The RTL was frozen at 81f0af7 (ENGINES is 3, specification, section Size, and the west and east buses have port registers), again at ec658dc for release 1.4, again at 7df92b2 for release 1.5, and again at f120d14 for release 1.6. Every later RTL change needs a reason from a report, a review or a failing test, and CI runs coverage.

![routed layout, 2026-12-28-eco-16](runs/route.png)

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS in func and shift | SIGNOFF PASS, 28 checks pass (release 1.6); SIGNOFF PASS on release 1.5 | 2026-12-28-signoff-14; -signoff-13 |
| core_clk at SS, 0.63 V, 100 C | 1.25 ns | +10.0 ps at sign-off; -44.9 ps after placement, -15.3 ps after the tree, -42.4 ps on global-route parasitics, +10.5 ps after repair, -13.4 ps on the routed extraction, -1.6 ps after the eco stage's first round and +10.0 ps after its second; +5.3 ps on release 1.5 | 2026-12-28-place-24, -cts-22, -grt-22, -repair-14, -route-19, -eco-16, -signoff-14; -signoff-13 |
| Label-table loop at SS (own) | 1,000 ps from clock to data | 891.9 and 889.4 ps on release 1.6; 840.6 and 876.1 ps on release 1.5 | make check_loop on the final database of signoff-14; -signoff-13 |
| Hold, func and shift, SS to FF | met | passes in both modes at every corner; closest +5.0 ps at FF in func and in shift, +16.8 ps at SS | 2026-12-28-signoff-14 |
| Slew, port-register skew, clock slew | sign-off limits | electrical 13 of 13 items; port skew 19.5 ps at SS against 62.5; clock slew 49.7 ps against 60 | 2026-12-28-signoff-14 |
| Static IR drop | 2% | passes (0.65%, 4.53 mV); 0.65% on release 1.5 | 2026-12-28-signoff-14; -signoff-13 |
| Detailed routing, DRC, LVS | clean | 6 router violations after five passes of the route stage, none after the eco stage's two rounds; routing passes (6 of 6 items, 0 router violations); DRC passes (0 violations, 51,497 markers in the rules that stock blocks break too); LVS passes (7 of 7 items) | 2026-12-28-route-19, -eco-16, -signoff-14 |
| Power | sign-off's workload | passes (5 of 5 items, 71.8 mW) | 2026-12-28-signoff-14 |
| Equivalence to the synthesized netlist; gate-level simulation | pass | equiv 6 of 6; gatesim 24 of 24 | 2026-12-28-signoff-14 |
| Final netlist against the RTL | pass | passes (7 of 7 items) | 2026-12-28-signoff-14 |
| Testbench | every run passes | 12 of 12 runs (17 of 17 items); the runs took 52.9 s in all in the sign-off run, over the 40 s that the bench is held to | 2026-12-28-signoff-14 |
| Coverage | 90% of lines and branches | 99.27% of lines, 98.58% of branches | 2026-12-28-signoff-14 |
| Mutants | 85% of 30, 70% of 20 in control logic | 100%, 85.0% (3 survivors listed) | 2026-12-28-signoff-14 |
| CI | about 20 minutes | about 1,550 s on a clean clone of f120d14 with an empty HOME, beside the layout runs; 1,431 s when fa7c0ee was submitted (failed in the model tests); 1,412 s at the landing of ab3a19a | clean clone with an empty HOME; CI at submission |
| Scan shift (own) | every chain shifts end to end | 16 of 16 chains, 1,391 clocks | make scan_shift on the final database of signoff-14 |
| Four-state check (own) | no unknown control output after reset | passes on the RTL (1,397 core and 171 reg cycles, 440 count beats) in the make of signoff-14, and on the routed netlist of release 1.6 (the same counts); failed on the routed netlist of release 1.5 (four-state-9) | make four_state; 2026-12-28-four-state-11; -four-state-9 |
| Latency of every count | exactly 512 cycles | 512 on every beat | bench +test=workload |
| Engine throughput | at least 240 photons per engine per 1,000 cycles | 247.4 (742.2 per 1,000 cycles, 3 engines) | bench +test=workload |
| Synthesized cells | at most 150,000 (1.5 times the planned 100,000 held by the limits) | 146,419 as sign-off counts them (132,255 without buffers and ties, 21,235 registers), 146,427 in the synthesis log; 137,508 on release 1.5 | 2026-12-28-signoff-14, -place-24; -signoff-13 |
| Placed instances | about 50,000 (estimate) | 151,096 cells counted by sign-off (fill and taps aside), 155,631 instances after the eco stage, 149,315 after placement; 143,318 counted by sign-off on release 1.5 | 2026-12-28-signoff-14, -eco-16, -place-24; -signoff-13 |
| Starting utilization and outline | 54%, 2:1, long axis west to east, fixed at RTL freeze; die between 41,762 and 41,764 um2 | core 284.256 x 140.400 um, die 288.576 x 144.720 um (41,762.7 um2), fixed in the flow; 58.39% at the floorplan, 61.08% of the core on the final database as sign-off counts it; floorplan check 79 of 79 | make check_floorplan in the make of signoff-14; floorplan of the same layout |
| Scan | 16 balanced chains, placement order | 16 chains of 1,326 or 1,327 flip-flops (21,221) | make check_floorplan in the make of signoff-14 |
| core_clk insertion delay | at most 350 ps | 349.5 ps at SS (mean 318.3 ps), 279.9 ps at TT, 245.5 ps at FF; 338.3 ps at SS on release 1.5 | make check_clock on the final database of signoff-14; -signoff-13 |
| Skew outside the schedule | at most 80 ps | 58.4 ps at SS, 53.7 ps at TT, 54.5 ps at FF | make check_clock on the final database of signoff-14 |
| Scheduled SRAM clock offsets | at most 150 ps, built within 20 ps at SS and FF | table -50, lbuf -42, cmap -30, ring -20 ps listed; built at SS table -60.2, lbuf -44.0, cmap -37.5, ring -28.6 ps, every group within 10.2 ps at SS and 6.5 ps at FF | make check_clock on the final database of signoff-14 |
| Hold buffers | under 8% of standard-cell area | 1.51% (4,511 buffers) | make check_cells on the final database of signoff-14 |
| SLVT share of cells | at most 35% | 2.89% (4,366 of 151,096 cells) | make check_cells on the final database of signoff-14 |
| Global-route overflow | none | 21 (14 on M6, 5 on M4, 1 each on M2 and M5), which the detailed router and the eco stage resolved (0 violations at sign-off); 1,241 on release 1.5 | 2026-12-28-grt-22, -route-19, -eco-16, -signoff-14; 2026-12-27-grt-21 |

## Using it

Tools the project needs, all installed on the build machine: `signoff` (the sign-off command), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, GNU make, Python 3 with pytest, and a Python with the klayout module (`$PYTHON_EXE`) for the layout picture and the GDS. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7` and never copied.

The test command, which CI runs on every landing:

    make ci

It runs the reference model's tests, `signoff run signoff/madtom_dpa.toml --only lock,design,bench,coverage,mutants` beside the flow through placement, `signoff run --early` on the placed database and the floorplan check, which also follows the scan chains. `make place` builds the flow alone, one stage at a time (synth, floorplan, pdn, place), each stage rerunning only when the content of its inputs changes. `make gds` goes on through cts (the flow's own clock trees in flow/clock_tree.tcl, the SRAM clock taps of the schedule, then setup and hold repair), grt (global route and electrical repair, then the clock nets routed again on their own so that their guides take direct paths), repair (setup and hold on global-route parasitics), route (ROUTE_ITERATIONS passes, 5 by default; the router runs on jemalloc where the machine has it), eco (buffers for the shift hold endpoints under 5 ps, scan inputs only where they miss, that a session timing the shift constraints alone finds, then slew and slow-load repair, a buffer for the far loads of each long wire on a failing path, setup and hold repair on parasitics extracted from the routed database, legalization of the changed cells and a new route of their nets, ECO_ROUTE_ITERATIONS passes, 20 by default, for ECO_ROUNDS rounds, 3 by default, each after the first only while the one before left a miss; the stage runs on four threads without jemalloc), finish and the GDS, and `make signoff` builds everything, runs the whole `signoff run` in both modes and then the project's own checks: `check_floorplan`, `check_clock` (insertion delay, skew and schedule at SS, TT and FF), `check_cells` (hold buffers, SLVT share), `check_loop` (the clock-to-data delay of each label-table bank's combine stage at SS), `scan_shift` (a shift simulation through every chain) and `four_state` (Icarus, no unknown control output after reset). Each check prints PASS or FAIL for every item and fails when it cannot run. `make views` writes the hand-off views of the final database into build/views (GDS, LEF abstract, Liberty models of both modes at SS, TT and FF, netlists with and without supply pins, SPEF and the SDC of both modes), reads each back with the tool that uses it, and runs as part of `make signoff`. After it and `make check_clock`, `make tables RUN=...` generates the measured tables of doc/integration.rst, naming the run.

## Release

Release 1.6 is the commit titled "Release 1.6", which records sign-off run 2026-12-28-signoff-14 in runs/signoff.csv. Its RTL and flow are those of f120d14; the commits from there to 83ff1d2, on which the last make ran, change no input of a stage (a725f47 changed the labeler and 123a989 reverted it, runs/runs.rst, Layout of the labeler change). The layout was built as the Status section says, and the verdict of `make signoff LATE_THREADS=8 SIGNOFF_FLAGS=--record` is SIGNOFF PASS with 28 checks passing. runs/patches/frame-13_side_reads.patch is a change to the RTL of 3160840 and applies at that commit; the tip's RTL holds its side reads in another form, and the patch stays only as the record of runs frame-10 to frame-21, outside the build and CI. No other ECO script or patch lies outside the flow. Release 1.5 (86716b1, signoff-13), 1.4 (7a87444, signoff-12), 1.3 (54a189e, signoff-11), 1.2 (44d1283, signoff-10), 1.1 (2814fb3, signoff-7) and 1.0 (5b8af06, signoff-6) are superseded.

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
