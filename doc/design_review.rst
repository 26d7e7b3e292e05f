Design review
=============

The plan was reviewed against the hand-off sheet before design work started, and again once its cases had been worked through the specification. Rows R19 to R24 come from a review of the changed plan (3 engines, port registers, the frame boundary and the reworked grid), made from the hand-off sheet, the specification and the interface alone. Rows R25 to R28 are failing cases of the built labeler. Each row gives a failing case that was shown on the plan, its severity, the fix that the specification now carries, and the testbench run or flow run that covers it. Runs are named by their plusargs (for example ``+test=singles``) and flow runs by their record in runs/.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - One-photon single pixels on every other column of every other row (0.25 photons per pixel) need one count-map write a cycle, against 0.75 left by clearing writes. The backlog grows by 32 writes a row pair and counts are lost without a flag.
     - Serious
     - A written bit per word replaces the clearing writes, and a write-combining buffer with nibble masks (12 words, see R4) merges the single-pixel counts of a word into one write.
     - ``+test=singles``: a whole frame of that pattern, counts equal to the model, no cnt_dense, LATE_WRITES zero.
   * - R2
     - Singles at columns 3, 5 and 7 get labels of parity p, 1-p, p, so a run at columns 4 to 7 below needs two reads of one table bank in one cycle. About half of all two-root merges hit this.
     - Serious
     - Table entries are updated by read-modify-write operations through one in-order queue, which issues two operations a cycle when they use different banks and one otherwise. No read has a deadline, so a same-bank pair only waits a cycle. A root that gains three operations in two beats (a segment in one beat, then a joining segment and a move in the next) exceeds its bank's rate even so. The queue therefore folds an addition into the last addition pushed to the same label, past any moves and closes, while at least two entries stand ahead of the earlier one, and a new label takes the other parity than the root used last along the row, so that most moves cross banks (specification, Labeling). Moves are pushed by the label graph outside the beat's admission (R25).
     - ``+test=shapes``: same-parity merges and U and W shapes, counts equal to the model. ``+test=singles``: after its four frames, the merge_rate frame (rings 8 columns apart, each absorbing a single and then a droplet started inside it) and the fold frame (two singles 6 columns apart joined by a 6-pixel run in the next row, 8 columns apart along the row, at all eight column offsets), no run dropped.
   * - R3
     - A photon on row 255 closes only when the next row passes. In the last frame of an acquisition no row follows, so its count leaves as zero without a flag and its label stays live into the next frame.
     - Serious
     - In row 255 a second check closes each droplet 5 beats after its latest pixel, and after the last beat the close checker runs a pass of 5 cycles on its own counter for the last beats of rows 254 and 255 (specification, Closing). The pass overlaps row 0 of a following frame, which cannot close anything before its row 1.
     - ``+test=frame_edges``: a frame followed by a gap of over 600 cycles with droplets on rows 252 to 255, and back-to-back frames with droplets at the same columns of rows 255 and 0.
   * - R4
     - With banks by row, the bank of a droplet's first row is written for the whole row in which most 4-row droplets close, so 4x4 blocks at 0.248 photons per pixel or vertical 4-pixel droplets miss their deadlines. With the ring interleaved, the 128 vertical one-photon droplets that close in one row still fill the 32-entry job queue, since each takes an engine through a fetch of 4 words from one bank, and the peak writes of the rejected ones overflow the close lanes' 4-entry write queues behind an 8-word combining buffer (seen in ``+test=blocks``).
     - Serious
     - The ring is interleaved by beat (bank = beat mod 4), so each bank is written one cycle in four. Deadlines are set per word. A droplet with N = 1 is written at its peak by u_close, which equals its placement, and its photon is still counted in PHOTONS_PLACED through the engines. The write-combining buffer holds 12 words and admits lane writes by word, so that a write into a word already held takes no new entry. It drains words that have waited 4 cycles, which are complete, before words still filling, and never a word written in the same cycle, so each word of a row of such droplets takes one entry and one drain and the lanes are not held (specification, Ring and count map).
     - ``+test=blocks``: both patterns, with the blocks at 99% of the rated load of 3 engines (285 photons in every 6 rows), counts equal to the model, no cnt_dense. ``+test=registers``: the hazards frame, whose first 64 rows hold 13 bands of the vertical droplets with their peaks on random rows, counts equal to the model and no word flagged. ``+test=workload``: the engines' throughput figure.
   * - R5
     - A deadline at the start of a row's read-out comes after the read of the word that it protects, so late counts leave 8 rows later in an unflagged row.
     - Serious
     - The deadline is the read of the droplet's first word less a margin (specification, section Placement engines). Late writes are discarded and counted, and a dense bit travels with each word.
     - ``+test=deadline``: unflagged words equal to the model, cnt_dense on every cut word, LATE_WRITES zero.
   * - R6
     - With toggle handshakes, a core-only reset after an odd number of transfers makes a pending transfer look acknowledged, and after an even number repeats the last one. A configuration taken at a frame start also reaches the previous frame's last droplets.
     - Serious
     - Four-phase level handshakes that return to idle from a reset of either side. The reg side resends the committed set when the core reports none. Each frame keeps its own configuration set, carried with its droplets.
     - ``+test=reset_core`` and ``+test=reset_reg``: each reset alone in mid-traffic and in each cycle of a transfer, and an access in the first cycle after it. ``+test=config``: a change between back-to-back frames with droplets in the old frame's last rows.
   * - R7
     - In RVT, the forwarding select, a three-operand saturating add and the write mux of the label-table loop reach about 1,370 ps against the 1,000 ps of the hand-off sheet.
     - Serious
     - Forwarding selects are computed at issue, a cycle ahead, and the loop holds one mux and the combine (add, compare and select) between the macro's read and the write register. Placement and both repair stages hold every path into result_data to a 1,000 ps max delay, so that repair sizes the loop and gives it low-Vt cells.
     - Clock tree 2026-12-24-cts-2 (runs/, placement parasitics at SS): the macro read to u_label.u_table.stage_data takes 388 ps from the read clock, and the combine stage from stage_after to result_data takes 1,090 ps from clock to data, over the 1,000 ps budget, while the 1,250 ps cycle is met by 79.9 ps. On the frozen RTL's global route (2026-12-24-grt-7) the same stage takes 1,379 ps and is the worst path (-208.0 ps). ``make check_loop`` gives 1,168.9 and 1,180.5 ps for banks 0 and 1 on the tip's placement (place-18) and 1,136.4 and 1,160.6 ps on its routed extraction (route-15), and 1,090.1 and 1,122.5 ps on the final database of release 1.2 (signoff-10, both run 2026-12-26-loop-1), and 1,136.3 and 1,160.6 ps on that of release 1.3 (signoff-11). With the budget in the flow the stage takes 952.8 and 953.2 ps after placement (loop-2) 940.2 and 929.9 ps after the tree (loop-3) and 903.4 and 889.5 ps on the routed database before the eco stage (route-16). The final database of release 1.4 meets it with 901.1 and 906.3 ps (signoff-12), so the item is closed. The final database of release 1.5 gives 840.6 and 876.1 ps (signoff-13).
   * - R8
     - The skew schedule named eight macro clock pins where there are twelve, and a 60 ps offset built from buffers is about 28 ps at FF, so one value cannot hold at both corners.
     - Moderate
     - All twelve pins are listed, each within 20 ps of the built offset at SS and FF, and about 75 ps at most when built from buffers.
     - ``make check_clock``. On placement parasitics with the flow's own tree and tap buffers sized to the offsets (cts-trial-9) every group is within 20 ps at SS and FF. On the routed database of route-7 (sign-off run 2026-12-25-signoff-3), whose taps were sized before that correction, only cmap is within 20 ps. On route-9, routed with the clock guides of a clock-only global route, every group is within 20 ps at SS and FF; on route-8, without them, every group misses. On the final database of signoff-5 (ring pair at 68% of the width) table and lbuf are within 20 ps, cmap misses at SS and ring bank 1 at SS and FF. The listed values come from an earlier placement. On the final database of release 1.2 (signoff-10) lbuf misses at SS (-63.4 ps against -42 ps) and table at FF (-18.1 ps against -50 ps), and with the paired-tile tree routed (route-14) table misses at SS and FF and cmap at FF. With a feed buffer beside a tree driver for each tap, timed at SS and FF as the check times them, every group is within 8.3 ps at the tree stage (cts-17) and within 15.3 ps on the routed database of route-15. On the final database of release 1.3 every group is within 15.4 ps at SS and FF (signoff-11, cmap the closest at -45.4 ps against -30 ps), and on that of release 1.4 within 13.5 ps (signoff-12, cmap at -43.5 ps), and on that of release 1.5 within 13.0 ps (signoff-13, table at -63.0 ps).
   * - R9
     - The first cell-area estimate of 5,700 um2 was below the flip-flops alone (about 4,000 um2 as scan flip-flops).
     - Moderate
     - The outline comes from the first synthesis of the full design.
     - First synthesis: cell count, area and the outline derived from them (runs/).
   * - R10
     - Stock RVT clock trees of this size reach about 480 ps of insertion delay against 350 ps.
     - Moderate
     - The flow builds its own trees in SLVT, every register the same number of cells below the root and a clock gate in place of one buffer (flow/clock_tree.tcl).
     - ``make check_clock``: 356.3 ps at SS, 286.6 ps at TT, 250.7 ps at FF on placement parasitics (cts-5), and 512.2, 436.7 and 397.8 ps on the routed database of route-7 (sign-off run 2026-12-25-signoff-3), against 599.1, 478.4 and 412.0 ps with the builder's tree (route-6). Routing added about 150 ps at the latest register, because the global router's congestion iterations sent the branches that cross the labeler on detours that the detailed router followed (run clock-route-1). With the clock nets' guides taken from a clock-only global route (flow/clock_guides.tcl) route-9 gave 408.8, 339.9 and 304.7 ps and 107.3 ps of skew at SS, against 681.1 ps and 318.6 ps on route-8 of the same placement without them. On the final database of signoff-5 the figures are 417.4, 343.8 and 307.2 ps and 142.7 ps of skew at SS, set by one upper branch of the tree that runs 106 um to the engines; a tree whose upper level is cut into four tiles of equal size reached 342.7 ps and 65.6 ps of spread at SS on placement parasitics (cts-trial-11), not yet routed. On the final database of release 1.2 (signoff-10, the tiled tree on the synthesis of 4f2c960) the figures are 396.6 ps at SS, passing at TT and FF, with 105.7 ps of skew at SS, because the four tiles lay in one row and two SRAM taps loaded the top net. A tree whose tiles are fed in pairs reached 356.9 ps and 54.3 ps of skew at SS on placement parasitics (cts-12), and 387.8 ps with 66.2 ps of skew once routed (route-14). With a feed buffer for each SRAM tap, leaf groups cut at macro edges and the trunk on M6 and M7, the tree stage gives 329.0 ps and 36.8 ps of skew at SS (cts-17), and the final database of release 1.3 333.3 ps at SS (mean 300.9 ps), 261.9 ps at TT and 225.7 ps at FF, with 51.7, 42.3 and 39.1 ps of skew (signoff-11, every clock item passing), and the final database of release 1.4 338.5, 266.8 and 230.3 ps with 58.1, 46.4 and 42.8 ps of skew (signoff-12, every clock item passing), and that of release 1.5 338.3, 271.3 and 237.9 ps with 57.6, 51.1 and 49.5 ps of skew (signoff-13, every clock item passing).
   * - R11
     - A droplet that starts beside one closed for overflow has the closed droplet's pixels in its window. The flood fill takes them, the new droplet's photon lands on the closed droplet's peak and overwrites its count. Such a window can also hold more than 16 pixels.
     - Serious
     - A droplet that touches an overflow-closed droplet is tainted, the taint is inherited in merges, and a tainted droplet bypasses the engines with its rounded total at its own peak.
     - ``+test=shapes``: the case built exactly (counts 9 at the closed peak and 1 at the new droplet's peak).
   * - R12
     - With the table banked by label parity and entries read ahead into registers, four neighbouring same-bank roots in one look-ahead window miss their read by a cycle, and a pixel is added to a copy that was never loaded.
     - Serious
     - There is no look-ahead copy. Every update is a read-modify-write through the queue, so no read has a deadline, and a root closes only after every operation on it.
     - ``+test=shapes``: the four-root pattern, counts equal to the model.
   * - R13
     - With one beat counter restarted at each frame start, a 30-cycle gap between frames cuts the previous frame's closing pass and moves its read-out.
     - Serious
     - The close checker's last row runs on its own counter, and the read-out runs on a schedule per frame that never restarts in the middle of a frame.
     - ``+test=frame_edges``: frames with a 30-cycle gap and droplets on rows 255 and 0.
   * - R14
     - Photon energy and reciprocal need two register writes. A frame start between them takes a new energy with an old reciprocal, and a transfer that waits for a frame start leaves its data held for 20 us or more.
     - Serious
     - Staging registers and a COMMIT that copies the whole set at once. The core takes the transfer at once and applies the latest whole set at the next frame start.
     - ``+test=config``: staging writes around a frame start without commit, and two commits in a row.
   * - R15
     - Closing reads get only the read slots that labeling leaves, so at 0.25 photons per pixel in single pixels almost nothing closes in the empty row, labels run out in the next one and about half the photons are lost.
     - Serious
     - Labeling no longer reads ahead, so an empty row leaves both read ports to closes. Closes are decided at once and queued by a scanner that takes free queue slots, and a label is freed once its close has been read.
     - ``+test=singles``: the whole-frame pattern with no drop, DROPPED_RUNS zero.
   * - R16
     - After a merge, the 16-pixel limit was tested on a count that still waited in the table queue, so the same droplet could close with 18 or 22 pixels depending on unrelated traffic.
     - Serious
     - Pixel counts and first rows live in the label graph and are added in the merge cycle. A segment whose merge would exceed 16 pixels or 4 rows closes each of its droplets separately with its own data and starts a new, tainted droplet.
     - ``+test=shapes``: roots of 9 and 8 pixels joined by one pixel, counts equal to the model.
   * - R17
     - When a frame's last row holds close to 128 live labels and the next frame follows back to back, the closing pass of row 255 and row 0 of the new frame share the table queue, the row-255 labels free too slowly and row 0 drops runs (72 runs from a frame of rated single pixels followed by a frame of blocks, in the labeler's unit harness).
     - Moderate
     - Row 255 closes its droplets during that row, 5 beats behind the labeling position, and the label buffer never holds its labels, so they are free once their closes are pushed. Closes in the third and fourth queue entries issue as side reads on the idle read ports while the head and the second entry are first operations of new labels in the two banks, as row 0's are (specification, Labeling and Closing).
     - ``+test=exhaust``: the frame pairs of R19, no run dropped and no word flagged. The same run's short frame, a row of 128 singles followed by joining runs, drops nothing either.
   * - R18
     - The label graph as built holds about 7,400 flip-flops and 70,000 cells, and its beat loop, from the window's roots through the merge decision to the state of all 128 labels, misses 1.25 ns by 379 to 651 ps after placement.
     - Serious
     - The label state is read from registers and the last decision applied at each reader, one cycle after the decision, each label's fields have their own clock gates, lookups are one-hot, the table runs in four stages with the forwarding select taken at issue, and free labels come from registered pools (ee26c42). The labeler fell from 71,421 to 47,251 cells in unit synthesis, and the whole design from 158,566 to 138,158 synthesized cells.
     - Placement 2026-12-24-place-8 (runs/): worst setup slack -5.1 ps at SS with scan flip-flops, clock gates, 5% derates and 30 ps uncertainty.
   * - R19
     - The frame-boundary limit of R17 is reached by sparse frames. 65 one-photon singles on the even columns 126 to 254 of row 255, followed back to back by 64 singles on the even columns 0 to 126 of row 0, hold 129 labels before the closing pass returns one, so one single of row 0 is dropped and its word flagged, in frames of about 0.001 photons per pixel. Inside a frame the same two rows cannot drop anything.
     - Moderate
     - The fix of R17 removes the limit. The closes of row 255 fall due in column order, so the two close lanes write neighbouring words. Closing every live droplet at once at the frame end was not taken, because it hands the closes to the scanner in label order, so the two close lanes write distant words, and 128 one-photon droplets of 4 rows ending on row 255 lost 18 lane writes and flagged 16 words once an earlier frame pair had rotated the labels (run 2026-12-26-frame-2).
     - ``+test=exhaust``: one sequence of back-to-back frames with 64, 65, 73 and 74 singles on row 255 against 64 on row 0, 128 against 128 with and without 64 idle cycles between the frames, and 64 against 128, with no run dropped and no word flagged. After these pairs, 128 one-photon droplets of 4 rows ending on row 255 must flag nothing.
   * - R20
     - The macro grid holds 2% only where M8 straps of both supplies cross near each end of a macro. A fakeregfile whose end pin rows fall about 10.5 um from the nearest stack, which the floorplan does not exclude, drops by hand estimate 13.8 mV on VDD and 14.7 mV on VSS at 6.4 mW with four straps, against 14 mV.
     - Moderate
     - Made. The regular M8 straps start 7.52 um above the south core edge, and the grid script adds a pair of 0.96 um straps inside every macro end that they leave more than 5.4 um of M5 from a stack, three pairs on the present floorplan. Moving the macros cannot help, because they stay flush with the core edges. The specification (Power grid) derives the 5.4 um. The regular straps were later narrowed to 1.3 um at 7.46 um with 1.0 um between the straps of each M8 and M9 pair, for the DRC deck's M8.S.8 and M9.S.8 rules, because a pair of 1.6 um straps 1.0 um apart overlaps an M6 strap of the other supply at every offset that serves the macro ends (run grid-2).
     - ``make check_floorplan``, items supply/MACRO/NET. On the placed database of release 1.3 (place-18) all 16 fail, at 5.74 to 9.47 um (run supply-1). With the change all 16 pass, at 4.69 to 5.34 um (runs supply-2 and supply-3). An estimate on the placed database gives a worst drop of 0.85% and 0.89% against 1.08% and 1.43% with the old grid (supply-4). With the 1.3 um straps all 16 pass at 4.64 to 5.26 um and the spacing items at 1.0 um (grid-3), and the estimate on the tip's placement gives 1.06% and 1.07% against 1.06% and 1.06% (grid-4). Sign-off's ir check on the routed database of release 1.4, which has both changes, gives 0.62% on VDD and 0.65% on VSS against 1.03% and 1.37% on release 1.3 (signoff-12, signoff-11), and its DRC deck marks no M8.S.8 or M9.S.8 spacing. On release 1.5 the same check gives 0.62% and 0.65% again (signoff-13).
   * - R21
     - ENGINES changed after the outline had been fixed from a synthesis of 4 engines, and the specification gives no floorplan section in which the outline, the utilization at 3 engines and the run that measured them could be checked.
     - Moderate
     - The outline is fixed in the flow's settings at the numbers of release 1.4 (core 284.256 x 140.400 um in 520 rows, die 288.576 x 144.720 um, 54.03% at its synthesis), with the eight macro corners, and the specification's Floorplan section gives them. Later RTL fits inside at whatever utilization it reaches.
     - ``make check_floorplan`` in CI: items outline/core, outline/die and macro/NAME/place hold the outline and the macro corners, and the utilization item holds the utilization between 53% and the placement density of 62%.
   * - R22
     - DEADLINE_MARGIN is 48 cycles, while the margin needed is 11 ENGINES + 3 cycles: 36 at 3 engines and 47 at 4, but 58 at 5, which the hand-off sheet also accepts.
     - Minor
     - None for the built design, which has 3 engines. A build with 5 engines must raise the margin first; the specification states the formula.
     - No test: the bench runs the design with 3 engines.
   * - R23
     - The workload run passes at 240 photons per engine per 1,000 cycles while it offers 247.5, so an engine placing 96% of its rated rate would pass.
     - Minor
     - None: the 240 is the hand-off's locked goal. The workload run also requires every count to equal the model's with no deadline cut.
     - ``+test=workload``: 247.4 photons per engine per 1,000 cycles, no deadline cut.
   * - R24
     - The specification's Size section gives the engine count's rule as coming nearest the estimate of about 50,000, which the hand-off sheet does not state, and with the block at about 2.5 times the estimate that rule always picks 3, trading a quarter of the placement rate for 9% of the cells.
     - Minor
     - The rule is the plan's own (architecture, placement engines). The specification and the integration notes are to state the trade and the lower rated density of 0.1875 photons per pixel for the sparsifier's side.
     - Open, documentation.
   * - R25
     - In a sparse frame (0.003 photons per pixel at T = 100), a row of one-photon singles on the even columns followed by 3-pixel runs that each join three singles, under every other beat from 30 to 60, dropped 5 beats and flagged words 10 to 14 of both rows. Each such beat needed a place in the table queue for its addition and for both moves, and the moves of one bank take two cycles. Singles on the odd columns joined two at a time by two single hits a beat dropped 9 beats, and 22 when the hits were under every beat.
     - Serious
     - A merge pushes no operation in its beat. The label graph pushes the moves of absorbed roots in the room that closes use, one merged root at a time, and holds that root's close until its members have moved. Two segments of a beat that join one droplet make one addition, the fold reaches past moves and closes, the beat keeps a reserve of four places, and a root closed by the checker is freed without waiting for the row's release (specification, Labeling and Closing).
     - ``+test=singles``: the merge_pairs frame (both patterns, every other beat and every beat, the last chaining the singles into droplets that close for overflow), counts equal to the model, no run dropped and no word flagged. ``+test=exhaust``: the dense frames still flag every word that they cut.
   * - R26
     - In a frame whose rows 0 to 7 hold a checkerboard at charge 1000 (row plus column even), the droplets of row 0 right of column 176 merge every cycle, close for overflow in row 1 and wait 447 to 455 cycles for the moves of their members, because a merged root was never marked by the sweep and the gather took the lowest merged root first. Words 11 to 15 of row 0 left without cnt_dense and with every count 0. In the first frame after reset of a dense noise frame, a root absorbed in the cycle in which the gather took it was moved onto itself, and its droplet's count was lost from an unflagged word.
     - Serious
     - The sweep marks merged roots too, the gather takes marked roots first, and while a marked close is overdue the gather of an unmarked root gives way and a marked root's moves go before closes. A marked merged root is picked as soon as its gather ends. The gather waits a cycle after its root is absorbed, so that the parent compare follows the new parents (specification, Closing).
     - ``+test=exhaust``: the dense_reset frame first after a reset, then the checker_band and checker_frame frames, every word without cnt_dense equal to the model.
   * - R27
     - In a sparse frame (0.004 photons per pixel), a row of 128 one-photon singles on the even columns, chained by single hits on the odd columns of the next row into droplets that close for overflow, dropped 15 runs for want of a label, because every absorbed single and every root closed for overflow waited for the release of the row. A chain of 64 singles followed by two new droplets a beat dropped 6 or 7 runs for want of places in the table queue, which issued about one operation a cycle with moves at its head.
     - Serious
     - A label whose latest pixel lies 64 beats back is freed without the row's release. Moves go on while roots merge into the gathered root, and while both pools of free labels are full, the moves in the queue are held to three and the queue to six entries, and the move of an absorbed single-pixel root is pushed in the cycle after its merge while labels are short (specification, Labeling and Closing).
     - ``+test=singles``: the label_chains frame (five patterns in bands 40 rows apart), played at all 32 start cycles modulo the sweep (see R28), counts equal to the model, no run dropped and no word flagged.
   * - R28
     - The label_chains frame, and a chain of 64 singles followed by two new droplets a beat (chain_a) or 128 singles chained by single hits on every odd column (chain_b) in frames of their own, dropped up to 13 runs when the frame started at about half of the 32 cycles of the sweep's period (17, 16 and 6 of 32). With moves at its head the queue issued about one operation a cycle while such a row pushes two, so queued moves left a backlog. A sweep then found a marked close waiting, the queue kept no places for the beat, and moves and closes filled it while labels were free.
     - Serious
     - A move is pushed only while, beyond its own place, two places stay free for the beat and three for every move in the queue. While a marked close is overdue, closes keep the beat's two places, and only when the next sweep still finds one waiting do closes and moves take any free place (specification, Labeling and Closing). This is shown by simulation and is not a bound: closes at the head with a same-bank next entry, and additions to roots of one bank, are not covered by the reserve.
     - ``+test=singles``: label_chains, chain_a and chain_b, each played 32 times one idle cycle apart so that the start cycles cover every residue modulo 32, with no run dropped, no word flagged and counts equal to the model.
