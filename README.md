# Madtom-DPA

Madtom-DPA is the droplet photon-assignment block of an XPCS detector back-end. It takes 4 corrected 16-bit pixels a cycle from the gain-correction block, finds the droplets of each 256 x 256 frame by 8-connected labeling, turns each droplet's charge into a photon count, places the photons on the droplet's pixels and sends a 4-bit count map to the sparsifier exactly 512 cycles after each pixel arrived. It is one flat block, `madtom_dpa`, in ASAP7 at 800 MHz (SS, 0.63 V, 100 C), with eight SRAM macros, a register port on a 100 MHz clock and full scan.

## Status

The design is not signed off. Release 1.0 (5b8af06, run signoff-6) gave SIGNOFF OPEN on the same database as signoff-5, with only setup, hold in shift, slew and the proof against the RTL open. The whole `signoff run` in both modes of signoff-5 was made on the routed, filled GDS of runs route-11 and eco-6, built by `make signoff` in a clean clone at 85ba928 from the RTL frozen at 81f0af7. Routing (no router violation), DRC, LVS, clocks (port-register skew 54.4 ps, clock slew 41.6 ps), equivalence, gate-level simulation, power and IR drop pass. It gave SIGNOFF FAIL, because that commit still listed routing, DRC, LVS and clocks as pending, and sign-off fails a pending row under which nothing fails. Those rows are gone now. Still open: setup at SS in func (-30.2 ps on 7 endpoints), hold in shift on the handshake synchronizers' first stages (-11.3 ps at SS, 2 to 3 endpoints at each corner), slew on 12 pins at SS (worst 353.8 ps) and the proof against the RTL (260 of 19,919 registers). The step that closed routing is the floorplan of f64486a, which moves the ring bank pair from 45% to 68% of the core width, out of the labeler, whose crossing wires the banks had squeezed onto M6 at the north and south edges. Global route on the placement then overflowed twice instead of 1,717 times (place-16), and the flow's global route 569 times instead of 9,136 (grt-13). The own clock check still fails on the database of eco-6: 417.4 ps of insertion and 142.7 ps of skew at SS, from one upper branch of the tree that runs 106 um to the engines. A tree with its upper level in four tiles of equal size gave 362.5 ps of insertion and 82.0 ps of skew at SS after routing, with every schedule group met and TT and FF passing (route-12, no eco stage). It is in the flow again since the commit after the release records, so the flow at the tip is no longer the release's, and no whole run has used it yet. Runs are recorded in runs/runs.rst, and runs/signoff.csv holds the figures of the latest sign-off run.

The RTL is frozen at 81f0af7: ENGINES is 3 (specification, section Size), and the west and east buses have port registers. Later commits change the testbench, documents and flow only. Every later RTL change needs a reason from a report, a review or a failing test, and CI runs coverage.

![routed layout, 2026-12-25-eco-6](runs/route.png)

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS in func and shift | SIGNOFF OPEN (25 checks pass): setup, hold in shift, slew and the proof against the RTL open and listed; signoff-5 on the same database gave SIGNOFF FAIL only on four stale pending rows | 2026-12-25-signoff-6 (release 1.0); -signoff-5 |
| core_clk at SS, 0.63 V, 100 C | 1.25 ns | -13.2 ps after placement, -8.5 ps after the tree, -243.0 ps on global-route parasitics, +6.6 ps after repair there, -72.3 ps on the routed extraction, -30.2 ps after the eco stage and at sign-off (7 endpoints, 118.3 ps in all) | 2026-12-25-place-16, -cts-7, -grt-13, -repair-6, -eco-6, -signoff-5 |
| Hold, func and shift, SS to FF | met | func +17.9, +9.4 and +4.8 ps at SS, TT and FF; shift -11.3, -10.9 and -11.2 ps on the handshake synchronizers' first stages (2 to 3 endpoints), which the eco stage does not repair because it times func alone | 2026-12-25-signoff-5 |
| Slew, port-register skew, clock slew | sign-off limits | 12 pins over 0.32 ns at SS (worst 353.8 ps), 1 at FF (320.3 ps); port skew 54.4 ps at SS against 62.5; clock slew 41.6 ps, passes | 2026-12-25-signoff-5 |
| Static IR drop | 2% | passes | 2026-12-25-signoff-5 |
| Detailed routing, DRC, LVS | clean | 40 router violations after five passes, none after the eco stage; DRC passes (no marker outside the stock blocks' rules); LVS passes | 2026-12-25-route-11, -eco-6, -signoff-5 |
| Power | sign-off's workload | passes (5 of 5 items, 69.9 mW) | 2026-12-25-signoff-5 |
| Equivalence to the synthesized netlist; gate-level simulation | pass | equiv 6 of 6; gatesim 24 of 24 | 2026-12-25-signoff-5 |
| Final netlist against the RTL | pass | 260 of 19,919 registers differ or stay undecided in the proof, the differing ones all in the labeler, and 16 write-mask inputs of the count map stay undecided (6,738 of 19,691 before the synthesis of 0744aab) | 2026-12-25-signoff-5; -signoff-3 |
| Testbench | every run passes | 12 of 12 runs (17 of 17 items); the merge_rate frame fails as its own check (make merge_rate, listed) | 2026-12-25-signoff-5; CI on a clean clone of 3d9dc48 |
| Coverage | 90% of lines and branches | 99.32% of lines, 98.85% of branches | 2026-12-25-mutants-1, signoff-3 (signoff-5 passes too); CI on a clean clone of 3d9dc48 |
| Mutants | 85% of 30, 70% of 20 in control logic | 100%, 80.0% (4 survivors listed) | 2026-12-25-mutants-1, -signoff-5; CI on a clean clone of 3d9dc48 |
| CI | about 20 minutes | 1,405 s, 1,274 s and 1,178 s on clean clones of 3d9dc48, 5b8af06 and d94d9d2, every step passing (1,362 s to 1,466 s on earlier commits) | clean clones with an empty HOME, with other runs on the machine |
| Scan shift (own) | every chain shifts end to end | 16 of 16 chains, 1,306 clocks | make scan_shift on the final database of signoff-5 |
| Four-state check (own) | no unknown control output after reset | passes on the RTL; fails on the routed netlist of route-7 (scan_out from 7.5 ns, and cnt_dense), listed | make four_state |
| Latency of every count | exactly 512 cycles | 512 on every beat | bench +test=workload |
| Engine throughput | at least 240 photons per engine per 1,000 cycles | 247.4 (742.2 per 1,000 cycles, 3 engines) | bench +test=workload |
| Synthesized cells | at most 150,000 (1.5 times the planned 100,000 held by the limits) | 127,881 with equal flip-flops kept apart (128,648 before) | 2026-12-25-place-14; place-11 |
| Placed instances | about 50,000 (estimate) | 130,201 after placement, 142,673 after the eco stage | 2026-12-25-place-16, -eco-6 |
| Starting utilization and outline | 54%, 2:1, long axis west to east; die at most 43,400 um2 | 54.00%, core 277.34 x 140.40 um, die 281.66 x 144.72 um (40,762 um2); floorplan check 51 of 51 | 2026-12-25-place-16 (make signoff of 85ba928) |
| Scan | 16 balanced chains, placement order | 16 chains of 1,241 or 1,242 flip-flops (19,864) | make check_floorplan in the make signoff of 85ba928 (place-16) |
| core_clk insertion delay | at most 350 ps | 417.4 ps at SS, 343.8 ps at TT, 307.2 ps at FF; with the tiled upper level 362.5, 294.9 and 260.5 ps after routing | make check_clock on the final database of signoff-5; on route-12 |
| Skew outside the schedule | at most 80 ps | 142.7 ps at SS, 128.8 ps at TT, 123.5 ps at FF; with the tiled upper level 82.0, 75.7 and 73.8 ps after routing | make check_clock on the final database of signoff-5; on route-12 |
| Scheduled SRAM clock offsets | at most 150 ps, built within 20 ps at SS and FF | table -50, lbuf -42, cmap -30, ring -20 ps listed; table and lbuf within 20 ps; cmap misses at SS (-50.6 ps) and ring at SS and FF (+14.6 and +29.7 ps at bank 1) | make check_clock on the final database of signoff-5 |
| Hold buffers | under 8% of standard-cell area | 3.41% (9,416 buffers) | make check_cells on the final database of signoff-5 |
| SLVT share of cells | at most 35% | 3.24% (4,478 of 138,138 cells) | make check_cells on the final database of signoff-5 |
| Global-route overflow | none | 569 after ten congestion iterations, most at the label tables' loop channel; 9,136 with the ring pair at 45% of the width | 2026-12-25-grt-13; -grt-10 |

## Using it

Tools the project needs, all installed on the build machine: `signoff` (the sign-off command), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, GNU make, Python 3 with pytest, and a Python with the klayout module (`$PYTHON_EXE`) for the layout picture and the GDS. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7` and never copied.

The test command, which CI runs on every landing:

    make ci

It runs the reference model's tests, `signoff run signoff/madtom_dpa.toml --only lock,design,bench,coverage,mutants` beside the flow through placement, `signoff run --early` on the placed database and the floorplan check, which also follows the scan chains. `make place` builds the flow alone, one stage at a time (synth, floorplan, pdn, place), each stage rerunning only when the content of its inputs changes. `make gds` goes on through cts (the flow's own clock trees in flow/clock_tree.tcl, the SRAM clock taps of the schedule, then setup and hold repair), grt (global route and electrical repair, then the clock nets routed again on their own so that their guides take direct paths), repair (setup and hold on global-route parasitics), route (ROUTE_ITERATIONS passes, 5 by default; the router runs on jemalloc where the machine has it), eco (slew, setup and hold repair on parasitics extracted from the routed database, then legalization of the changed cells and a new route of their nets, ECO_ROUTE_ITERATIONS passes, 20 by default), finish and the GDS, and `make signoff` builds everything, runs the whole `signoff run` in both modes and then the project's own checks: `check_floorplan`, `check_clock` (insertion delay, skew and schedule at SS, TT and FF), `check_cells` (hold buffers, SLVT share), `scan_shift` (a shift simulation through every chain), `four_state` (Icarus, no unknown control output after reset) and `merge_rate` (the testbench's merge_rate frame, which fails on the design and is listed). Each check prints PASS or FAIL for every item and fails when it cannot run. `make views` writes the hand-off views of the final database into build/views (GDS, LEF abstract, Liberty models of both modes at SS, TT and FF, netlists with and without supply pins, SPEF and the SDC of both modes), reads each back with the tool that uses it, and runs as part of `make signoff`. After it and `make check_clock`, `make tables RUN=...` generates the measured tables of doc/integration.rst, naming the run.

## Release

Release 1.0 is commit 5b8af06. The block is not signed off. The release run, `make signoff` in a clean clone of that commit (2026-12-25-signoff-6, runs/runs.rst), gave SIGNOFF OPEN: 25 checks pass, and setup (-30.2 ps at SS on 7 endpoints), hold in shift (-11.3 ps on the handshake synchronizers), slew (12 pins at SS) and the proof against the RTL (260 registers) stay open in signoff/pending. `signoff run --release` was not run, because it needs SIGNOFF PASS. The hand-off views of `make views` at that commit are built from the database of route-11 and eco-6, the best routed database so far, and doc/integration.rst gives its figures. They serve trial integration only.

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
| runs/ | Table of runs, run records, layout picture and report excerpts |
