# Madtom-DPA

Madtom-DPA is the droplet photon-assignment block of an XPCS detector back-end. It takes 4 corrected 16-bit pixels a cycle from the gain-correction block, finds the droplets of each 256 x 256 frame by 8-connected labeling, turns each droplet's charge into a photon count, places the photons on the droplet's pixels and sends a 4-bit count map to the sparsifier exactly 512 cycles after each pixel arrived. It is one flat block, `madtom_dpa`, in ASAP7 at 800 MHz (SS, 0.63 V, 100 C), with eight SRAM macros, a register port on a 100 MHz clock and full scan.

## Status

The RTL on this branch is ahead of release 1.5 and has not been laid out. It changes the labeler so that merges no longer take places in the table queue in their beat (specification, Labeling and Closing; design review R25), which the merge_pairs frame of ``+test=singles`` checks, and it resets the group, job and energy registers of the engines' placement stage, whose unknown power-up value made the four-state run of the routed netlist fail (pending row four_state_netlist). On this RTL the bench passes all twelve runs, and design and coverage pass in sign-off (run i31-so-a, on the RTL before the last two label graph commits). A placement of the first version of the change missed setup by 107.5 ps in the new close scanner path (run i31-place-1), which the registered gather compare is meant to remove; that version of the RTL has not been placed. Synthesis of the first version gave 142,794 cells against 137,508.

Release 1.5 is the signed-off release: SIGNOFF PASS in func and shift at SS, TT and FF, 28 checks passing (run signoff-13), on the routed, filled GDS of route-18 and eco-15, from the RTL frozen at 7df92b2. Setup at SS is +5.3 ps and the closest hold is +4.0 ps at FF in shift. Routing, DRC, LVS, the proof against the RTL, equivalence, gate-level simulation, slew, clocks, power (71.8 mW) and IR drop (0.62% on VDD and 0.65% on VSS) pass, and every own check passes on its database. The figures of the table below are those of release 1.5 unless a row names another run.

Release 1.5 mends faults of function found on release 1.4, each with a testbench check that fails on the RTL of release 1.4 and passes on release 1.5 (runs/runs.rst, Function repairs):

- An engine compares the whole 5-bit box column with the box width, so a neighbour's hit at box column 16 to 19 is no longer placed on.
- An engine takes a job only while at most 8 photons are ahead of it, counting the job in its load slot, so a second long job goes to an idle engine instead of waiting to be cut.
- The label-table queue folds an addition into the last addition to the same label across the moves pushed after it, so the fold pattern passes at every column offset.
- Waiting closes are marked every 32 cycles and take any place once a marked close waits past the next sweep, closes of an earlier frame are picked first, closes issue as side reads beside fresh additions, row 255 closes in its own row, and the beat keeps its reserve when labels are short. No frame-boundary pair and no join after a row of singles drops a run, a rated frame followed by a dense frame keeps its counts, and the count map takes a write or dense mark as ahead of the read only within one frame.
- The window keeps the close and dense mark of a target that the beat's second segment closes.
- The count-map buffer admits lane writes by word, so vertical one-photon droplets of 4 rows on every even column no longer drop writes.
- OVERFLOW_CLOSES (0x48) counts droplets closed for overflow, and PARAMS gives version 2.

The outline is fixed in flow/config.tcl at the numbers of release 1.4 (core 284.256 x 140.400 um, die 288.576 x 144.720 um, eight macro corners), and the floorplan check holds it. The layout of release 1.5 was built in a clean clone of 7df92b2 with an empty build folder by `make signoff LATE_THREADS=8 SIGNOFF_FLAGS=--record`, from synthesis to detailed routing (137,516 synthesized cells, place-22, cts-21, grt-21, repair-13, route-18). That make's eco stage was stopped with the session. In the same clone, brought to ab3a19a, whose later commits change no input of a stage, a new make of the same target ran the eco stage again from route-18 (eco-15), and a make with the same flags, every stage up to eco being up to date, built the finish, the GDS, the views, the sign-off run and the own checks (signoff-13; runs/runs.rst, Rebuild of the frozen RTL). The denser labeler overflows global route 1,241 times (grt-21, against 294 on release 1.4); the route stage left 60 violations and the eco stage's three rounds routed them to none.

Still open (signoff/pending): the own four-state check fails on the routed netlist of release 1.5 (cnt_dense and scan_out unknown after reset at gate level, four-state-9; it passes on the RTL, which is what `make signoff` runs it on, and it passed on the netlist of release 1.4), global route still overflows (1,241 on grt-21), the placed instance count is far above the estimate, mutants survive with written reasons, and CI and the bench take longer than their aims on a shared machine.

Runs are recorded in runs/runs.rst, and runs/signoff.csv holds the figures of the latest sign-off run.

The RTL was frozen at 81f0af7 (ENGINES is 3, specification, section Size, and the west and east buses have port registers), again at ec658dc for release 1.4, and again at 7df92b2 for release 1.5. Every later RTL change needs a reason from a report, a review or a failing test, and CI runs coverage.

![routed layout, 2026-12-28-eco-15](runs/route.png)

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS in func and shift | SIGNOFF PASS, 28 checks pass (release 1.5); SIGNOFF PASS on release 1.4 | 2026-12-28-signoff-13; 2026-12-27-signoff-12 |
| core_clk at SS, 0.63 V, 100 C | 1.25 ns | +5.3 ps at sign-off; -23.6 ps after placement, -0.6 ps after the tree, -146.0 ps on global-route parasitics, +8.8 ps after repair, -20.4 ps on the routed extraction and +5.3 ps after the eco stage; +22.2 ps on release 1.4 | 2026-12-27-place-22, -cts-21, -grt-21, -repair-13, -route-18; 2026-12-28-eco-15, -signoff-13; 2026-12-27-signoff-12 |
| Label-table loop at SS (own) | 1,000 ps from clock to data | 840.6 and 876.1 ps on release 1.5; 959.0 and 907.1 ps after placement; 901.1 and 906.3 ps on release 1.4 | make check_loop on the final database of signoff-13; 2026-12-27-place-22; -signoff-12 |
| Hold, func and shift, SS to FF | met | passes in both modes at every corner; closest +4.0 ps at FF in shift (scan_in[15] to a label-queue entry), +5.0 ps at FF in func, +19.7 ps at SS | 2026-12-28-signoff-13 |
| Slew, port-register skew, clock slew | sign-off limits | no pin over 0.32 ns (worst 0.302 ns); port skew 14.2 ps at SS against 62.5; clock slew 39.7 ps against 60 | 2026-12-28-signoff-13 |
| Static IR drop | 2% | passes (0.62% on VDD and 0.65% on VSS, both at the label-buffer macro); the same on release 1.4 | 2026-12-28-signoff-13; 2026-12-27-signoff-12 |
| Detailed routing, DRC, LVS | clean | 60 router violations after five passes of the route stage, none after the eco stage's three rounds; routing passes (0 of 143,962 nets open, no short); DRC passes (54,611 markers, all in 16 rules that stock blocks break too); LVS passes | 2026-12-27-route-18; 2026-12-28-eco-15, -signoff-13 |
| Power | sign-off's workload | passes (5 of 5 items, 71.8 mW at TT) | 2026-12-28-signoff-13 |
| Equivalence to the synthesized netlist; gate-level simulation | pass | equiv 6 of 6; gatesim 24 of 24 | 2026-12-28-signoff-13 |
| Final netlist against the RTL | pass | passes (7 of 7 items; 2 of 20,800 register next states rest on 64 random runs of 20,000 cycles) | 2026-12-28-signoff-13 |
| Testbench | every run passes | 12 of 12 runs (17 of 17 items), 1,296 us simulated; the runs took 48 s in all in the sign-off run and 60 s in a bench run beside the eco stage, over the 40 s that the bench is held to | 2026-12-28-signoff-13; signoff run --only bench on ab3a19a |
| Coverage | 90% of lines and branches | 99.33% of lines, 98.65% of branches | 2026-12-28-signoff-13 |
| Mutants | 85% of 30, 70% of 20 in control logic | 100% (2 more proved equivalent), 85.0% (3 survivors listed) | 2026-12-28-signoff-13 |
| CI | about 20 minutes | 1,412 s at the landing of ab3a19a; 1,779 s on a clean clone of 6c9ef3f and 1,246 s on ea0f594, beside the rebuild; 1,089 s to 1,762 s on earlier commits | CI at landing; clean clones with an empty HOME, with other runs on the machine |
| Scan shift (own) | every chain shifts end to end | 16 of 16 chains, 1,361 clocks | make scan_shift on the final database of signoff-13 |
| Four-state check (own) | no unknown control output after reset | passes on the RTL (1,397 core and 171 reg cycles, 440 count beats) in the make of signoff-13; FAILS on the routed netlist of release 1.5: scan_out unknown from 785 ns and cnt_dense unknown in count beats from 1,204 ns, 1,215 unknown samples (listed miss, signoff/pending four_state_netlist); passed on the routed netlist of release 1.4 | make four_state; 2026-12-28-four-state-9; 2026-12-27-four-state-8 |
| Latency of every count | exactly 512 cycles | 512 on every beat | bench +test=workload |
| Engine throughput | at least 240 photons per engine per 1,000 cycles | 247.4 (742.2 per 1,000 cycles, 3 engines) | bench +test=workload |
| Synthesized cells | at most 150,000 (1.5 times the planned 100,000 held by the limits) | 137,508 as sign-off counts them (124,567 without buffers and ties, 20,763 registers), 137,516 in the synthesis log; 133,132 on release 1.4 | 2026-12-28-signoff-13, 2026-12-27-place-22; -signoff-12 |
| Placed instances | about 50,000 (estimate) | 143,318 cells counted by sign-off (fill and taps aside), 147,853 instances after the eco stage, 141,150 after placement; 138,511 counted by sign-off on release 1.4 | 2026-12-28-signoff-13, -eco-15; 2026-12-27-place-22; -signoff-12 |
| Starting utilization and outline | 54%, 2:1, long axis west to east, fixed at RTL freeze; die between 41,762 and 41,764 um2 | core 284.256 x 140.400 um, die 288.576 x 144.720 um (41,762.7 um2), fixed in the flow; 55.46% at the floorplan, 56.04% of the core on the final database; floorplan check 79 of 79 | make check_floorplan in the make of signoff-13; in the rebuild of place-22 |
| Scan | 16 balanced chains, placement order | 16 chains of 1,296 or 1,297 flip-flops (20,749) | make check_floorplan in the make of signoff-13 |
| core_clk insertion delay | at most 350 ps | 338.3 ps at SS (mean 304.6 ps), 271.3 ps at TT, 237.9 ps at FF; 338.5 ps at SS on release 1.4 | make check_clock on the final database of signoff-13; -signoff-12 |
| Skew outside the schedule | at most 80 ps | 57.6 ps at SS, 51.1 ps at TT, 49.5 ps at FF | make check_clock on the final database of signoff-13 |
| Scheduled SRAM clock offsets | at most 150 ps, built within 20 ps at SS and FF | table -50, lbuf -42, cmap -30, ring -20 ps listed; built at SS table -63.0, lbuf -43.4, cmap -42.8, ring -26.5 ps, every group within 13.0 ps at SS and FF | make check_clock on the final database of signoff-13 |
| Hold buffers | under 8% of standard-cell area | 1.60% (4,571 buffers) | make check_cells on the final database of signoff-13 |
| SLVT share of cells | at most 35% | 4.16% (5,966 of 143,318 cells) | make check_cells on the final database of signoff-13 |
| Global-route overflow | none | 1,241 (591 on M6, 394 on M4, 239 on M2), which the detailed router and the eco stage resolved (0 violations at sign-off); 294 on release 1.4 | 2026-12-27-grt-21, -route-18; 2026-12-28-eco-15, -signoff-13; 2026-12-27-grt-19 |

## Using it

Tools the project needs, all installed on the build machine: `signoff` (the sign-off command), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, GNU make, Python 3 with pytest, and a Python with the klayout module (`$PYTHON_EXE`) for the layout picture and the GDS. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7` and never copied.

The test command, which CI runs on every landing:

    make ci

It runs the reference model's tests, `signoff run signoff/madtom_dpa.toml --only lock,design,bench,coverage,mutants` beside the flow through placement, `signoff run --early` on the placed database and the floorplan check, which also follows the scan chains. `make place` builds the flow alone, one stage at a time (synth, floorplan, pdn, place), each stage rerunning only when the content of its inputs changes. `make gds` goes on through cts (the flow's own clock trees in flow/clock_tree.tcl, the SRAM clock taps of the schedule, then setup and hold repair), grt (global route and electrical repair, then the clock nets routed again on their own so that their guides take direct paths), repair (setup and hold on global-route parasitics), route (ROUTE_ITERATIONS passes, 5 by default; the router runs on jemalloc where the machine has it), eco (buffers for the shift hold endpoints under 5 ps, scan inputs only where they miss, that a session timing the shift constraints alone finds, then slew and slow-load repair, a buffer for the far loads of each long wire on a failing path, setup and hold repair on parasitics extracted from the routed database, legalization of the changed cells and a new route of their nets, ECO_ROUTE_ITERATIONS passes, 20 by default, for ECO_ROUNDS rounds, 3 by default, each after the first only while the one before left a miss; the stage runs on four threads without jemalloc), finish and the GDS, and `make signoff` builds everything, runs the whole `signoff run` in both modes and then the project's own checks: `check_floorplan`, `check_clock` (insertion delay, skew and schedule at SS, TT and FF), `check_cells` (hold buffers, SLVT share), `check_loop` (the clock-to-data delay of each label-table bank's combine stage at SS), `scan_shift` (a shift simulation through every chain) and `four_state` (Icarus, no unknown control output after reset). Each check prints PASS or FAIL for every item and fails when it cannot run. `make views` writes the hand-off views of the final database into build/views (GDS, LEF abstract, Liberty models of both modes at SS, TT and FF, netlists with and without supply pins, SPEF and the SDC of both modes), reads each back with the tool that uses it, and runs as part of `make signoff`. After it and `make check_clock`, `make tables RUN=...` generates the measured tables of doc/integration.rst, naming the run.

## Release

Release 1.5 is commit 86716b1, which records sign-off run 2026-12-28-signoff-13. Its RTL and flow are those of 7df92b2; the commits from there to ab3a19a, on which the last make ran, change no input of a stage. The layout was built in a clean clone of 7df92b2 with an empty build folder by `make signoff LATE_THREADS=8 SIGNOFF_FLAGS=--record`, from synthesis to detailed routing, and, after that make's eco stage was stopped with the session, in the same clone brought to ab3a19a: a make of the same target ran the eco stage from route-18, and `make signoff LATE_THREADS=8 SIGNOFF_FLAGS=--record`, with every stage up to eco up to date by its content stamp, built the finish, the GDS, the views, the sign-off run and the own checks. The verdict is SIGNOFF PASS with 28 checks passing, and every own check of the make passes. `signoff run signoff/madtom_dpa.toml --release`, run in the same clone afterwards, also gives SIGNOFF PASS, with 29 checks passing, the record check among them (runs/excerpts/signoff-13_release.txt). The own four-state check, which the make runs on the RTL, fails on the routed netlist (four-state-9, listed in signoff/pending). The hand-off views of `make views` at that commit are built from the database of route-18 and eco-15, and the measured tables of doc/integration.rst are generated from the same run. runs/patches/frame-13_side_reads.patch is a change to the RTL of 3160840 and applies at that commit; the tip's RTL holds its side reads in another form, and the patch stays only as the record of runs frame-10 to frame-21, outside the build and CI. Release 1.4 (7a87444, signoff-12), 1.3 (54a189e, signoff-11), 1.2 (44d1283, signoff-10), 1.1 (2814fb3, signoff-7) and 1.0 (5b8af06, signoff-6) are superseded.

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
