# Madtom-DPA

Madtom-DPA is the droplet photon-assignment block of an XPCS detector back-end. It takes 4 corrected 16-bit pixels a cycle from the gain-correction block, finds the droplets of each 256 x 256 frame by 8-connected labeling, turns each droplet's charge into a photon count, places the photons on the droplet's pixels and sends a 4-bit count map to the sparsifier exactly 512 cycles after each pixel arrived. It is one flat block, `madtom_dpa`, in ASAP7 at 800 MHz (SS, 0.63 V, 100 C), with eight SRAM macros, a register port on a 100 MHz clock and full scan.

## Status

The design is not signed off. The second whole `signoff run` in both modes (2026-12-25-signoff-2) was made on the routed, filled GDS of run route-6, built by the flow of 3fc7f37 from the RTL frozen at 81f0af7. Every check that fails in it is on the pending list with its figure, so the misses are listed and none is hidden; the open items are setup by 86.1 ps at SS, hold in func at FF and in shift, 23 pins over the slew limit, port-register skew and clock slew, the insertion delay and skew of the clock tree, 33 router violations with 4 shorts and 2 DRC markers, and the check of the final netlist against the RTL. IR drop, power, gate-level simulation, equivalence, crossings, structure and the bench pass. Runs are recorded in runs/runs.rst, and runs/signoff.csv holds the figures of the sign-off runs.

The RTL is frozen at 81f0af7: ENGINES is 3 (specification, section Size), and the west and east buses have port registers. Later commits change the testbench, documents and flow only. Every later RTL change needs a reason from a report, a review or a failing test, and CI runs coverage.

![routed layout, 2026-12-25-route-6](runs/route.png)

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS in func and shift | SIGNOFF FAIL, whose only failure was a pending row (IR) under which nothing failed any more; that row is removed, and every other miss is listed | 2026-12-25-signoff-2 |
| core_clk at SS, 0.63 V, 100 C | 1.25 ns | -26.0 ps after placement, -0.1 ps after the tree, -187.1 ps on global-route parasitics, -23.3 ps after repair there, -86.1 ps at sign-off (145 endpoints) | 2026-12-24-place-13, 2026-12-25-cts-4, -grt-8, -repair-1, -signoff-2 |
| Hold, func and shift, SS to FF | met | func: met at SS and TT, -10.9 ps at FF (85 endpoints); shift: -201.1 ps at SS on the handshake synchronizers, 52.6 ps of output hold on csr_rdata | 2026-12-25-signoff-2 |
| Slew, port-register skew, clock slew | sign-off limits | 23 pins over 0.32 ns at SS (worst 377 ps); port skew 121.8 ps at SS against 62.5; clock slew 194.1 ps at TT against 60 | 2026-12-25-signoff-2 |
| Static IR drop | 2% | passes | 2026-12-25-signoff-2 |
| Detailed routing, DRC, LVS | clean | 33 router violations after five passes; 2 M4.S.2 markers; 4 shorts | 2026-12-25-route-6, -signoff-2 |
| Power | sign-off's workload | passes (5 of 5 items) | 2026-12-25-signoff-2 |
| Equivalence to the synthesized netlist; gate-level simulation | pass | equiv 6 of 6; gatesim 24 of 24 | 2026-12-25-signoff-2 |
| Final netlist against the RTL | pass | 6,722 of 19,691 registers differ in the proof (was 11,137 of 20,246 with 10,839 unpaired) | 2026-12-25-signoff-2 |
| Testbench | every run passes | 12 of 12 runs (17 of 17 items); the merge_rate frame fails as its own check (make merge_rate, listed) | CI on a clean clone of 31a3dfa |
| Coverage | 90% of lines and branches | 99.32% of lines, 98.85% of branches | CI on a clean clone of ddf4ccf |
| Mutants | 85% of 30, 70% of 20 in control logic | 100%, 80.0% (4 survivors listed) | 2026-12-25-mutants-1 |
| CI | about 20 minutes | 1,362 s and 1,407 s, every step passes | clean clones of fc9197c and 80e5869, empty HOME, with other runs on the machine |
| Scan shift (own) | every chain shifts end to end | 16 of 16 chains, 1,292 clocks | make scan_shift on the database of route-6 |
| Four-state check (own) | no unknown control output after reset | passes on the RTL; fails on the routed netlist of route-6 (scan_out from 7.5 ns, and cnt_dense), listed | make four_state |
| Latency of every count | exactly 512 cycles | 512 on every beat | bench +test=workload |
| Engine throughput | at least 240 photons per engine per 1,000 cycles | 247.4 (742.2 per 1,000 cycles, 3 engines) | bench +test=workload |
| Synthesized cells | at most 150,000 (1.5 times the planned 100,000 held by the limits) | 128,648 | synthesis of 81f0af7 (place-11) |
| Placed instances | about 50,000 (estimate) | 131,841 after placement, 148,704 after the tree, global route and repair | 2026-12-24-place-13, 2026-12-25-repair-1 |
| Starting utilization and outline | 54%, 2:1, long axis west to east; die at most 43,400 um2 | 53.99%, core 277.78 x 140.40 um, die 282.10 x 144.72 um (40,825 um2), floorplan check 51 of 51 | 2026-12-24-place-13 |
| Scan | 16 balanced chains, placement order | 16 chains of 1,228 flip-flops (19,645) | 2026-12-24-place-13 (floorplan check) |
| core_clk insertion delay | at most 350 ps | 599.1 ps at SS, 478.4 ps at TT, 412.0 ps at FF | make check_clock on the database of route-6 |
| Skew outside the schedule | at most 80 ps | 206.2 ps at SS, 186.8 ps at TT, 176.6 ps at FF | make check_clock on the database of route-6 |
| Scheduled SRAM clock offsets | at most 150 ps, built within 20 ps at SS and FF | table -50, lbuf -42, cmap -30, ring -20 ps listed; all four miss at SS, cmap and ring are within 20 ps at FF | make check_clock on the database of route-6 |
| Hold buffers | under 8% of standard-cell area | 4.80% (13,584 buffers) | make check_cells on the database of route-6 |
| SLVT share of cells | at most 35% | 1.10% (1,586 of 144,213 cells) | make check_cells on the database of route-6 |
| Global-route overflow | none | 406, after ten congestion iterations with adjustments that match the router's hot spots | 2026-12-25-grt-8 |

## Using it

Tools the project needs, all installed on the build machine: `signoff` (the sign-off command), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, GNU make, Python 3 with pytest, and a Python with the klayout module (`$PYTHON_EXE`) for the layout picture and the GDS. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7` and never copied.

The test command, which CI runs on every landing:

    make ci

It runs the reference model's tests, `signoff run signoff/madtom_dpa.toml --only lock,design,bench,coverage,mutants` beside the flow through placement, `signoff run --early` on the placed database and the floorplan check, which also follows the scan chains. `make place` builds the flow alone, one stage at a time (synth, floorplan, pdn, place), each stage rerunning only when the content of its inputs changes. `make gds` goes on through cts (the flow's own clock trees in flow/clock_tree.tcl, the SRAM clock taps of the schedule, then setup and hold repair), grt, repair (setup and hold on global-route parasitics), route (ROUTE_ITERATIONS passes, 5 by default; the router runs on jemalloc where the machine has it), eco (slew, setup and hold repair on parasitics extracted from the routed database, then legalization of the changed cells and a new route of their nets, ECO_ROUTE_ITERATIONS passes, 20 by default), finish and the GDS, and `make signoff` builds everything, runs the whole `signoff run` in both modes and then the project's own checks: `check_floorplan`, `check_clock` (insertion delay, skew and schedule at SS, TT and FF), `check_cells` (hold buffers, SLVT share), `scan_shift` (a shift simulation through every chain), `four_state` (Icarus, no unknown control output after reset) and `merge_rate` (the testbench's merge_rate frame, which fails on the design and is listed). Each check prints PASS or FAIL for every item and fails when it cannot run. `make views` writes the hand-off views of the final database into build/views (GDS, LEF abstract, Liberty models of both modes at SS, TT and FF, netlists with and without supply pins, SPEF and the SDC of both modes), reads each back with the tool that uses it, and runs as part of `make signoff`. After it and `make check_clock`, `make tables RUN=...` generates the measured tables of doc/integration.rst, naming the run.

## Release

No release has been made. Release 1.0 is one `make signoff` from a clean checkout at the release commit, recorded in runs/, with SIGNOFF PASS and then `signoff run --release`; until then the block is not signed off, and the hand-off views of `make views` are for trial integration only.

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
