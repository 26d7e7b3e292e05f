Specification
=============

Madtom-DPA finds droplets in charge-integrating frames of 256 by 256 pixels, turns the charge of each droplet into a photon count, places those photons on the droplet's pixels and sends a 4-bit count map out 512 cycles after each pixel arrived. It is one flat block, ``madtom_dpa``, in ASAP7 at 1.25 ns (SS, 0.63 V, 100 C). The ports, registers and timing seen from outside are in the interface document. This document gives the function exactly, then the implementation, its floorplan and its clocking.

Function
--------

The function is defined on one frame at a time, with the configuration set that the frame took at its start (threshold T, photon energy E and reciprocal R). The reference model implements this section and nothing else.

Hits and droplets
~~~~~~~~~~~~~~~~~

A pixel is a hit when its charge is greater than T. Pixels are visited in raster order, 4 to a beat. Within a beat, a segment is a maximal group of adjacent hits, so a beat holds at most two segments. Each segment in turn, from left to right, is joined to the droplets of its neighbours: the pixels of the row above from one column left of the segment to one column right of it, and the pixel to the left of the segment's first pixel when that pixel lies in the previous beat of the same row. A segment's own pixels are never its neighbours, and two segments of one beat are not neighbours of each other.

Each neighbour is in one of four states: not a hit, part of a live droplet, part of a droplet closed for overflow (see below), or part of a segment that was dropped. Let L be the set of live droplets among the neighbours of segment s, which lies in row r.

* If L is empty, s starts a new droplet.
* Otherwise let P be the sum of the pixel counts of the droplets in L plus the pixels of s, and F the earliest first row among them. If P is at most 16 and r - F is at most 3, the droplets of L are merged into one droplet and s is added to it.
* Otherwise every droplet of L closes at once for overflow, each with its own data and without merging, and s starts a new droplet.

A droplet is tainted when it was started by a segment that had a neighbour in a droplet closed for overflow, when any later segment of it had such a neighbour, or when it was merged with a tainted droplet. It is dense when any of its segments had a dropped neighbour, or when it was merged with a dense droplet.

A droplet that is still live closes at the end of the first row in which it gained no pixel. A droplet with pixels in row 255 closes after row 255.

A segment is dropped when the implementation runs out of labels or table slots (see Labeling), which can happen in frames denser than the rated load. A dropped segment belongs to no droplet, and the words that hold its pixels are flagged dense. The function above has no resource limit, so it never drops a segment, and the reference model never flags a word.

Droplet data
~~~~~~~~~~~~

A droplet keeps its charge sum Q (the sum of its pixels' charges, 20 bits, saturating, though 16 pixels of 16 bits never reach the limit), its pixel count, its first and last rows, its leftmost and rightmost columns, and its peak: the pixel with the largest charge, the lowest raster index winning a tie. The bounding box is the rectangle of those rows and columns, at most 4 rows by 16 columns for a droplet that did not close for overflow.

Photon count
~~~~~~~~~~~~

The photon count of a closed droplet is

    N = min(255, floor((Q x R + 2^19) / 2^20))

which is Q times R with 20 fractional bits, rounded to nearest with ties up. A droplet with N = 0 writes nothing.

Assignment
~~~~~~~~~~

* A droplet of one pixel gets min(N, 15) on that pixel.
* A droplet that closed for overflow, or a tainted droplet, gets min(N, 15) on its peak pixel.
* Every other droplet is placed by an engine. The engine's pixel list holds the hits inside the bounding box that are 8-connected to the peak pixel through hits inside the bounding box, in raster order, cut to the first 16. Each pixel starts with a residual equal to its charge. Photons are placed one at a time: each goes to the listed pixel with the largest residual (the lowest raster index wins a tie), whose count rises by one, saturating at 15, and whose residual falls by E, saturating at -2^19.

For a droplet that is neither tainted nor dense, the engine's pixel list is exactly the droplet's own pixels, since any other hit inside the bounding box that is 8-connected to them would have joined the droplet.

The count of a pixel that no droplet writes is 0. Droplets never share a pixel, so no count is written twice, except in words that are flagged dense.

Deadlines and dense words
~~~~~~~~~~~~~~~~~~~~~~~~~

Each droplet must be completely placed before the count-map word of its first row and leftmost column is read out, less a margin (see Placement engines). A droplet that is still queued or being placed at its deadline gets all its remaining photons on the pixel with the largest residual at that moment, or on its peak pixel if no engine had loaded it, and every word of its bounding box is flagged dense. Every word of the bounding box of a dense droplet is flagged dense too. The counts of a word that is not flagged are exactly those of this section.

Implementation
--------------

Units
~~~~~

============ ============================== =================================================================================
Instance     Module                         Job
============ ============================== =================================================================================
u_input      dpa_input                      Registers the west bus, keeps the beat counter, checks framing, applies a configuration set at each frame start
u_label      dpa_label                      Thresholds, labels segments against the previous row, merges, allocates and frees labels, keeps droplet data, decides closes
u_close      dpa_close                      Turns each closed droplet's charge into a photon count, writes single-pixel and bypassed droplets, queues engine jobs
u_engine[i]  dpa_engine                     Loads a droplet's bounding box from the ring, flood-fills it, places its photons and writes the counts
u_ring       dpa_ring                       The last 8 rows of charge in four banks interleaved by beat
u_cmap       dpa_cmap                       8 rows of counts, the write-combining buffer, written and dense bits, read-out
u_output     dpa_output                     Drives the east bus 512 cycles after each beat
u_csr        dpa_csr                        Register port in the reg_clk domain
u_cdc        dpa_cdc                        Configuration and status handshakes, core status counters
u_clock      dpa_clock                      Test clock muxes at the root of each domain
u_reset      dpa_reset                      One reset synchronizer per domain
============ ============================== =================================================================================

The number of engines is the parameter ENGINES, which is 3 (see Size).

Size
~~~~

The hand-off sheet estimates about 50,000 placed instances with 4 engines, and accepts 3 to 5 engines, chosen after trial synthesis so that the count comes nearest that estimate. Flow synthesis of the frozen RTL with 4 engines (b19364c) gave 137,703 cells, so ENGINES was set to 3, the smallest accepted value. No other unit was changed for the estimate.

The trial synthesis of the ENGINES=3 RTL ran the flow's synthesis steps with the hierarchy kept, so that each unit could be counted. It gives 142,814 cells, macros included:

========================== ================ ==========
Part                       Cells            Share
========================== ================ ==========
u_label                    53,433           37.4%
u_engine[0] to u_engine[2] 38,215           26.8%
One engine                 12,649 to 12,819 8.9 to 9.0%
u_close                    25,278           17.7%
u_cmap                     19,674           13.8%
All other units            6,214            4.4%
Whole block                142,814          100%
========================== ================ ==========

Kept boundaries stop optimization across units, so the same RTL synthesized flat, as the flow does, gives 125,177 cells, 12,526 fewer than with 4 engines.

The labeler alone is larger than the estimate for the whole block, so the floorplan is sized from the measured count and not from the estimate.

Timing reference
~~~~~~~~~~~~~~~~

Let t0 be the cycle in which a frame's start beat is on the west bus. Beat n of the frame is on the west bus in cycle t0 + n and its counts on the east bus in cycle t0 + 512 + n. Every schedule below is derived from t0, so a frame's timing never depends on the frames around it.

Each pixel and count port has its own port register at the block edge (interface document, section Port registers). The core therefore sees each beat one cycle after it was on the pins and hands each count to the east port register one cycle before it leaves. u_input keeps a free-running 12-bit cycle counter and records for each frame its value in cycle t0 + 1, when the start beat is in the port register. The 512 cycles of the first beat of a count-map word are spent as follows.

=================================================================== ======
Step                                                                Cycles
=================================================================== ======
West port register                                                  1
Labeling, closing, placement and count-map writes, up to the read   504
Count-map read and output pipeline (READ_LEAD - 1)                  6
East port register                                                  1
Total                                                               512
=================================================================== ======

The other three beats of a word leave in the three cycles after the first.

Labeling
~~~~~~~~

The labeler takes one beat a cycle. The previous row's labels are held in u_lbuf_mem (64 words of four 16-bit slots, one slot per pixel holding a labeled bit, a dropped bit and the label). Each word is read five beats before the beat that needs it: the read data is registered, the parents of its first and last label are looked up, then the state of those roots, so that two beats ahead the word's runs sit in the holders of the beat window. Row 0 of a frame reads no labels.

========= ============ ==============================================================
Stage     Instance     Work
========= ============ ==============================================================
hit       u_segments   Threshold of the four pixels
segment   u_segments   Runs, sizes, and the entries above that each run touches
decision  u_decide     Merges, overflow closes, new labels, admission and drops
update    u_graph      Label state and table operations of the beat decided last cycle
========= ============ ==============================================================

The label graph holds 128 labels in flip-flops. Each label has a parent, kept flat so that every label is one hop from its root, and each root has its pixel count, first row modulo 8, the position of its latest pixel, its frame tag and its overflow, taint, dense and close state. Every label's fields sit behind two clock gates, one for the fields that a segment writes and one for the parent, which changes when the label is taken or its root is absorbed.

A beat's decision is applied to the label graph one cycle later. Every reader of the graph (the parent and state lookups of the window) applies the last decision itself, from a copy of the beat's entries and targets, so the graph's state never sits on the path of the decision. The holders of the window keep their droplet's root, count, first row, taint, dense and close state, a registered equality matrix of their roots, and a liveness bit. A decision leaves each holder's old data in place together with the target that it moved to and whether it closed or turned dense; the next cycle reads the target's data through a small multiplexer. The membership of each segment's droplets is known from registers, so only the segments' outcomes (merged, closed, dropped) arrive late in the cycle.

A merge rewrites every parent that points to an absorbed root, and the pixel counts of the merged droplets are added in the decision, so the overflow test of the next segment always sees the merged droplet. A beat meets at most three live droplets, so it absorbs at most two roots and closes or marks at most three. The left pixel of a segment that continues from the previous beat has already joined the two pixels above the segment's first column, so at most two further runs above can be new to the beat.

A new label takes the parity other than that of the root that the row used last, whether that root was new or was joined, and the other parity when none of that one is free. Neighbouring droplets along a row then lie in different table banks, so that a later merge of two of them reads both banks in one cycle, and a droplet that starts beside a run that has just joined another droplet does not share that droplet's bank. Each parity keeps four free labels in registers: the decision takes up to two from the front, and the pool drops them and refills from the lowest free labels one cycle later. A label held by the row above is released when the last word of that row has been looked up, three beats before the row ends, so that the labels of a row of single pixels are free for the row after next. A label whose latest pixel lies 64 beats back does not wait for this release. Every word that holds it lies at or before that pixel, each word is read five beats before the beat below it is decided, and once the window has looked up the parents of a word it holds roots only, so by then no word still to be read refers to the label. This holds for a root closed by the checker, a root closed for overflow and a label absorbed into another root alike. A row of 128 singles can therefore be followed by a row that chains them into droplets that close for overflow, and the droplet that starts after each close finds a free label (see Closing for the moves of singles).

When no label is free, or the table queue has no room for all of a beat's operations, the beat's segments are dropped: their pixels are stored as dropped in the label buffer, their word is flagged dense, and each droplet that they touch, or that later touches them, becomes dense. This can happen in frames denser than the rated load.

No row reads row 255 as the row above, so the label buffer never holds its labels, and each of them is free once its close has been pushed into the table queue. These closes fall due during row 255 and the 5 cycles after it (see Closing), and side reads issue them beside the first operations of row 0 of a frame that follows back to back.

Droplet data live in u_ltab_mem0 (even labels) and u_ltab_mem1 (odd labels), one 64-bit entry per label:

=========== ===== ================================================
Field       Bits  Contents
=========== ===== ================================================
charge      20    Sum of the pixels' charges
peak charge 16    Largest charge
peak row    3     Row of the peak, modulo 8
peak column 8     Column of the peak
min column  8     Leftmost column
max column  8     Rightmost column
=========== ===== ================================================

A droplet holds at most 16 pixels of 16 bits, so the charge never passes 20 bits and needs no saturation. Every update is commutative, so entries are changed by read-modify-write operations that may run in any order: adding a segment to its root, adding an absorbed root's entry into the survivor's, and reading a closing root's entry out. One in-order queue of 16 operations issues up to two a cycle when they use different banks. A beat pushes one addition per segment, and one only when both of its segments join one droplet, since the segment stage also forms the record of all the beat's hits. The moves of absorbed roots and the closes are pushed by the label graph (see Closing). A move across banks takes both banks for one cycle. A move within one bank reads its source in a first cycle, in which nothing else issues, and updates the target in a second. A label's first operation after it is allocated ignores the old entry, so no clearing write is needed.

One bank updates a root at most once a cycle, but a droplet that grows by a segment every beat would take one cycle of its bank every beat, and its moves would then find no cycle of that bank. The first addition that a beat pushes is therefore folded into the last addition pushed before it when both go to the same label and at least two entries stand ahead of the earlier one, so that the earlier one cannot issue in that cycle. The fold reaches past any moves and closes pushed after the earlier addition. This is safe because a label gains no addition after its move or close has been pushed, and a label that is taken again starts with a first operation, which never folds. The fold combines the two entries as the table would and keeps the older operation's place and its first-operation mark, which gives the same entry because the combine is commutative and associative. The fold works on a copy of the last pushed entry with a combine of its own, so the table loop is unchanged, and each queue entry holds an addition as a full 64-bit entry rather than as the segment's record.

The queue's room is counted from registers, and the operations that issue in the same cycle are added only at the end of the admission test. A beat is admitted when one operation per segment fits. Closes are pushed only while four places stay free for the beat, whatever the number of free labels. Moves are held to the queue's rate of issue as well as its room. A move at the head issues alone and a move within one bank takes two cycles, so while beats push two operations a cycle, each move in the queue can cost them up to three places before it issues. A move is therefore pushed only while, beyond its own place, two places stay free for the beat and three for every move in the queue or being pushed, this one included. While both pools of free labels are full, moves can wait, and a move is also pushed only while fewer than three moves and six entries are in the queue or being pushed. These two limits are not derived. They were set by simulation of a chain of singles of both banks followed by two new droplets a beat, against the dense frames of the testbench, where lower limits hold moves back until their closes are overdue. While a marked close is overdue, a gather of a root that is marked or of an earlier frame (see Closing) is not held to them. The places are counted from the pushes before the fold, so a fold costs a close or a move one place in its cycle. While a close that one sweep marked is still waiting at the next sweep (see Closing), closes keep two places for the beat, which is all that a beat needs. If a marked close is still waiting at the sweep after that, closes and moves take any free place, because steady beats could otherwise hold them back without bound, and a beat that then finds no room is dropped. The reserve for moves does not cover closes at the head whose next entry uses the same bank, nor additions of one beat to roots of one bank, which also issue one a cycle. No frame of the testbench within the rated load drops a run at any of the 32 start cycles modulo the sweep, but this is a result of simulation, not a bound.

Each bank runs a pipeline of four stages: issue, read, combine and write. The read data is registered before the combine, so the only loop is the combine's result forwarded to the next operation on the same label. An operation issued one cycle after a write to its label takes that write's result at the combine, and one issued two or three cycles after takes it at the read stage from the result register or from its copy of the cycle before, with the selects computed at issue. The combine is a 20-bit prefix adder, the peak comparison with its tie break by raster order, and the column minimum and maximum.

A close only reads its entry, and the first operation of a label only writes one. While the head and the second entry are first operations of labels in the two banks, the third entry therefore issues as a side read on the idle read port of its bank when it is a close, and the fourth entry with it when that is a close in the other bank. Side reads are not forwarded from the combine, so a side read waits while its label has a write issued in the same cycle or in the two cycles before, and takes a write of three cycles before from the register of the last write. The close record of a side read leaves the bank in the cycle in which a close issued at the head would.

The loop of each bank must close within 1,000 ps at SS, the budget of the hand-off sheet, which leaves the rest of the 1,250 ps cycle to setup, uncertainty and skew. The loop delay of a bank is the latest arrival at the data pin of any of its result_data registers less the arrival of the launching clock edge at the clock pin of the register that starts the path. It includes that register's clock-to-output delay and the 5% late derate, and no clock latency or setup time. Placement, the setup repair after the clock tree and the repair on global-route parasitics hold every path into result_data to a 1,000 ps max delay that counts the clock latency of both ends, which is the cycle's own setup check with 250 ps less. The sign-off constraints do not carry it. ``make check_loop`` measures both banks on a database.

Closing
~~~~~~~

A close checker trails the labeling position by two beats. A root whose latest pixel is in row q - 1 at beat p closes when the checker reaches beat p + 2 of row q, since no pixel of row q beyond that beat can touch it. The check is registered in four copies, one for each group of 32 labels. A segment whose merge would break the 16-pixel or 4-row limit closes each droplet that it touches at once.

Row 255 has no row below, so a second check closes a root whose latest pixel is at beat p of row 255 when the labeling position reaches beat p + 5 of that row. The droplet holds at most 16 pixels, so its pixels in row 254 lie at most 15 columns right of its latest pixel, and a later segment of row 255 can join it only through those pixels or through its own left pixel, which it does within 4 beats. After the last beat the checker makes a pass of 5 cycles on its own counter, which overlaps row 0 of a following frame. The first check takes beats 62 and 63 of row 254 in its first two cycles, and the second check takes beats 59 to 63 of row 255. The closes of row 255 thus fall due in column order, as inside a frame, which the direct count-map writes of the close lanes rely on. The first check compares the row parity and the beat of each root's latest pixel, and the pass ends while row 0 of a following frame is at its fifth beat. The second check matches row 255 only, so the pass never matches a label of the next frame.

A decided close marks the root closed in the label graph. A scanner then pushes closes into the table queue, one per bank a cycle, in the room that the queue allows, the lowest waiting label of each bank first. Every 32 cycles a sweep marks all waiting closes, merged roots among them, once every close that the previous sweep marked has been picked. Each bank picks the closes of droplets of an earlier frame first, then marked closes, then the others. When the queue allows only one close, it goes to the bank whose pick is of the earlier frame or marked, and to bank 0 when both are alike. A close of the frame before therefore never waits behind the closes of a dense frame that follows back to back. A marked merged root is picked once its gather ends. When a sweep finds a marked close still waiting, closes keep only the beat's two places in the queue, and when the next sweep still finds one, the queue keeps no places for the beat until every marked close has been picked (see Labeling). This bounds the wait of a close under steady beats. A close is issued after every earlier operation on its root, because the queue is in order and a side read waits for the writes still in flight. A label is freed when its root's close has been pushed and no word of the label buffer that is still to be read refers to it, which two bit vectors track (labels written in the current row and in the row above), or without the second vector for a label whose latest pixel lies 64 beats back (see Labeling).

A merge pushes no operation in its beat. The absorbed root keeps its table entry and is marked as moving, and the root that absorbed it is marked as merged. The graph gathers one merged root at a time: it compares the parent of every moving label with that root and pushes the move of the lowest such label of each bank, one per bank a cycle, into the same room as the closes. The compare is registered, so the gather waits one cycle after it takes a root, and one cycle after a merge that absorbs that root, which the compare of that cycle still names as a member of itself. A merge into the gathered root leaves its matched members in place, so moves go on, but the gather does not end in the cycle after it, whose compare misses the new members. Moves go before closes, except while a marked close is overdue and the gathered root is neither marked nor of an earlier frame. When no moving label is left, the root is no longer merged. A merged root's close is not picked, so its close follows every move into it in the queue. A root absorbed while its own members wait takes them along, since the merge rewrites their parents, and a move pushed to the old root before that is followed by the old root's own move. The next root to gather is the lowest merged root, taking closed droplets of an earlier frame first, then marked ones, then closed droplets. While a marked close is overdue, the gather of a root that is neither marked nor of an earlier frame gives way to a closed root that is marked or of an earlier frame, and its members keep waiting until the root is taken again. A label absorbed into another root is freed once its move has been pushed and no word of the label buffer refers to it. While either pool of free labels is short of four, the move of an absorbed root of a single pixel is pushed in the cycle after its merge, ahead of the gather, when the queue offers room for two moves. Such a root has no members, so it never waits as moving, and its label can be taken again three beats after the beat that absorbed it. A root that the other merge of the same beat joins may have gained a member, and is left to the gather. The merges of a sparse row are therefore spread over the following cycles and never cost the beat a place in the queue.

Photon count and dispatch
~~~~~~~~~~~~~~~~~~~~~~~~~

u_close takes two close records a cycle, one from each table bank, and computes N in two multiplier lanes. Each lane is a pipelined 20 by 24 multiplier, with the partial products reduced by a Dadda tree and summed by a prefix adder, then rounded to nearest with ties up and saturated. Single-pixel, overflow and tainted droplets write their count directly, and so does every other droplet with N = 1. Placement would put its one photon on the pixel with the largest charge, the lowest raster index winning a tie, which is the peak, so the direct write gives exactly the placed count and the droplet never occupies an engine. Every other droplet becomes an engine job and waits in a 32-entry queue for the lowest-numbered free engine. An engine is free while its next-job buffer is empty, placement holds no droplet for the write slot, the job in its load slot has asked the ring for every word of its box, and at most 8 photons are ahead of a new job: those left in placement and those of the job in the load slot. A job taken behind a longer droplet would wait there while another engine is idle. A job that finds the queue full, and a queued job 16 cycles before its deadline, get min(N, 15) on the peak with the box flagged dense, and each counts as a deadline cut. Expired jobs leave the queue through a register that holds one of them, so their peak writes follow one or two cycles later.

Direct writes wait in a 4-entry queue for each lane. A write that finds its queue full is dropped and its word flagged dense, which the write-combining buffer is sized to avoid (see Ring and count map). A droplet with N = 1 that Assignment gives to an engine has its photon counted in PHOTONS_PLACED as if an engine had placed it, unless its write is dropped. The photons of single-pixel, overflow and tainted droplets are not counted. u_close hands each counted photon to the next engine in turn, in the photon_written bit of the engine's job port, which is valid with or without a job. The engine counts it in a cycle in which it places no photon. With 3 engines and both lanes writing, an engine receives two in every three cycles, while placement leaves at least every other cycle free, so the backlog grows by at most one in six cycles. Counted droplets have at least two pixels, and their densest pattern is one two-pixel droplet in every 6 pixels, for example vertical pairs on every even column in two rows of every three. The 128 pairs close in the row below them, two a cycle for 64 cycles, and the next two rows close none. An engine that places photons throughout that row receives 43 of the photons and counts at least 32, so at most 11 wait, within the engine's 4-bit count, which saturates at 15. The 128 cycles without closes leave 64 free cycles to count them. No testbench run places photons while such a row closes.

Placement engines
~~~~~~~~~~~~~~~~~

An engine loads a droplet's bounding box from the ring (at most 4 rows of 5 beats), thresholds it, flood-fills from the peak and lists the first 16 filled pixels in raster order. It places one photon every 2 cycles: a 16-to-4 maximum and then a 4-to-1 maximum, which loads the winner's residual precomputed less one photon energy. The next droplet is loaded while the current one is placed. Counts are written at the end, one masked write for each count-map word that holds a non-zero count. With loading and writing, the engines are rated at ENGINES/4 photons a cycle together, 0.75 with 3 engines, which covers 0.1875 photons per pixel. The testbench's sustained workload, 99% of that load, must reach 240 photons per engine per 1,000 cycles. Each engine registers its own copy of the cycle counter for its deadline compares, kept apart in synthesis so that one register does not drive the compares of every engine.

The deadline of a droplet whose first row is r and whose leftmost column lies in word w is

    t0 + 512 + 64 r + 4 w - READ_LEAD - DEADLINE_MARGIN

modulo 4096, where READ_LEAD = 7 is how far the read of a word leads its first output beat on the east bus. A job cut while it is still being loaded is dumped at once on its peak, and the dense mark of a cut droplet is issued in the cycle of the cut. Engine writes always find room in the write-combining buffer and are granted round robin, one engine a cycle, so a droplet's first-row write waits behind at most 8 writes of the engine's previous droplet and 2 dumps, each granted within ENGINES cycles. It reaches the buffer by the deadline plus 11 ENGINES + 2 cycles, so DEADLINE_MARGIN must be at least 11 ENGINES + 3: 36 for 3 engines, against the 48 used, which also covers 4 engines. Count-map writes from the close lanes get into the buffer only while that room survives the next drain. A droplet of 4 rows whose last pixel is at beat p of row r + 3 closes when the checker reaches beat p + 2 of row r + 4, which is one cycle after that beat was on the west bus because of the port register. Its first word's output beat follows 512 - 256 + 4 w - p - 3 cycles later, and p is at most 4 w + 7, so at least 512 - 256 - 10 - READ_LEAD - DEADLINE_MARGIN = 191 cycles, less the labeler's few cycles of pipeline, remain between the close and the deadline. Droplets of fewer rows have 64 cycles more for each row fewer.

Ring and count map
~~~~~~~~~~~~~~~~~~

Beat b of row r is written into u_ring_bank(b mod 4) at word 16 (r mod 8) + b div 4. Each bank is written one cycle in four and serves one engine read in each other cycle, granted in round-robin order. A droplet's box is read well before its first row is overwritten, because the deadline falls before that row's read-out.

u_cmap_mem holds 8 rows of 16 words. Writes pass through a 12-word write-combining buffer with nibble masks, which takes one engine write and two lane writes a cycle and writes one word a cycle into u_cmap_mem. A write to a word that the buffer holds merges into its entry. The buffer is busy while it holds 4 or more words. It drains a word that has waited 8 cycles first, then, while busy, a word that has waited at least 4 cycles, and then any word while busy. It never drains a word that a write enters in the same cycle. A drain that picks the word being read is dropped, because the read takes that word's counts along.

An engine write always finds a free word. Lane writes are let in only while 4 words will be free in the next cycle, counting the drain in progress. The count is by word: a write already let in takes a new word only when the buffer does not hold its word and no other write of the same cycle goes to that word, and a write that will be discarded as late is counted as a new word. The one exception is a lane write whose word is read within 12 words (the peak of a job that expired in the queue). From the cycle after it reaches its lane port, it and the engines wait for 3 free words, so that it is written before its read.

The buffer is sized for the direct writes of vertical one-photon droplets of 4 rows on every even column (design review R4). The 128 droplets of such a row close two a cycle in column order, and each writes its peak, which can lie in any of its 4 rows. The 8 droplets under one word close within 4 cycles and write at most 4 words, one in each row, so the row brings up to 64 words in 64 cycles against one drain a cycle. Every word has all its writes within 4 cycles of its first. The drain takes words that have waited 4 cycles, which are complete, so each word takes one entry and one drain. About 4 words are then filling, about 4 wait to drain and 4 are kept free for admission, which is 12. With 8 words the drain takes words that are still filling, their later writes take a second entry and a second drain, and the lanes are held until their 4-entry queues overflow.

A written bit per word replaces the clearing writes, and a dense bit per word travels with the counts to cnt_dense. A read-out takes any buffered write for its word along, and a write that arrives after its word's read has been issued is discarded and counted in LATE_WRITES. A position carries a 2-bit frame tag, which wraps after four frames, so a write counts as ahead of the read only when its word lies within one frame (4,096 words) after the last word read, and a dense mark only when its box starts within one frame after the last row read. A later write is discarded as late and a later mark is dropped, so neither lands in another row.

Floorplan
~~~~~~~~~

The outline is fixed at RTL freeze. The core is 284.256 by 140.400 um (520 rows of 0.27 um) inside a margin of 2.16 um, so the die is 288.576 by 144.720 um (41,763 um2), 2:1 with the long axis west to east. The outline was sized at 54% utilization from the synthesis of release 1.4, which fills it to 54.03%, and later RTL fits inside it at whatever utilization it reaches. The 520 rows put the north core edge on the M4 track grid, so the macros flush with it keep their pins on track.

The macros follow the data flow from west to east. The label buffer and the two label-table banks stand at the west edge under the labeler, the ring banks stand where the labeler ends and the engines begin (at 68% of the width), and the count map stands at the north end of the east edge. Every macro lies flush with the north or south core edge, with a halo of 2.16 um. The table banks leave a channel of 17.29 um between them for the label-table loop, and each pair of ring banks leaves one of 12.98 um. Corners are lower-left corners in die coordinates, in um.

=================== ======= ======= ========= =========
Instance            x       y       Core edge Pins face
=================== ======= ======= ========= =========
u_label.u_lbuf_mem  2.160   114.528 North     East
u_label.u_ltab_mem0 2.160   2.160   South     East
u_label.u_ltab_mem1 27.810  2.160   South     West
u_ring.u_ring_bank0 172.260 120.960 North     East
u_ring.u_ring_bank1 201.960 120.960 North     West
u_ring.u_ring_bank2 172.260 2.160   South     East
u_ring.u_ring_bank3 201.960 2.160   South     West
u_cmap.u_cmap_mem   278.046 108.960 North     West
=================== ======= ======= ========= =========

Macro corners lie on the 48 nm M4 track grid in y, so u_label.u_lbuf_mem, which is 28.0 um tall, sits 0.032 um below the north edge. The floorplan check (``make check_floorplan``) holds the core and the die to these sizes, each macro to its corner, its edge and its pin side, and the utilization between 53% and the placement density of 62%. The utilization that the present RTL reaches is measured by the flow and given in the run records.

Clocking
~~~~~~~~

========= ========== ======== ====== ===================================================
Clock     Port       Period   Mode   Drives
========= ========== ======== ====== ===================================================
core_clk  core_clk   1.25 ns  func   Every register but the register port
reg_clk   reg_clk    10 ns    func   u_csr and the reg_clk side of u_cdc
scan_clk  scan_clk   10 ns    shift  Every register, through the test clock mux of each domain
========= ========== ======== ====== ===================================================

The two functional clocks are asynchronous. Each domain's root is a test clock mux (u_clock) that selects scan_clk when test_mode is high. Clock gates are ICG cells behind a wrapper, with the scan enable on their test pin, so gated registers shift. The gated groups are each engine, the fields of each label in the label graph, the label graph's per-row bits, the status counters and the register bank.

Crossings use two-flop synchronizers behind a wrapper. A configuration set and a status snapshot cross as data held stable between a four-phase request and its acknowledge, so only the request and acknowledge levels are synchronized. The reset synchronizers assert asynchronously and release synchronously, and test_mode holds the synchronized resets inactive. All other registers reset synchronously or not at all, since the kit's scan flip-flop has no asynchronous reset.

The port registers of the pixel and count buses are on the core reset. In reset the west port registers clear pix_valid, pix_sof and pix_sor and keep sampling pix_data, so no beat that is on the bus while the core is in reset is ever taken. The synchronized reset falls two rising edges of core_clk after core_rst_n rises, or three when the release falls within a setup time of an edge, so the port registers also clear at those edges. The east port registers clear cnt_valid, cnt_sof, cnt_sor and cnt_dense, and cnt_data follows one cycle later from the cleared output stage. The register port's csr_ack and csr_rdata come from registers in u_csr on the reg_clk reset, and csr_req, csr_we, csr_addr and csr_wdata are registered before any use.

Modes
~~~~~

===== ========== ======== =======================================================
Mode  test_mode  scan_en  Timed
===== ========== ======== =======================================================
func  0          0        core_clk, reg_clk, all ports
shift 1          1        scan_clk, scan_in and scan_out
===== ========== ======== =======================================================

Power grid
~~~~~~~~~~

The chip's grid feeds the block across its whole area through the block's M9 straps, which are the VDD and VSS pins over their full length (27 for VSS and 26 for VDD, each 140.4 um long, the height of the core). M8 straps cross them over the whole core. Standard cells draw their current from the M1 and M2 rails of the cell rows, which rise to M5 straps, and M6 straps tie the M5 straps together. Because M6 and M8 run the same way, the M5 straps reach the M8 straps through stacked vias at every crossing. Each SRAM macro has M5 straps of its own over its M4 supply pins, and these rise straight to the M8 straps above the macro, so that no macro current flows through the core straps. The core M6 straps stop at the macro halos.

============ ======== ========= ================================================
Layer        Width    Pitch     Use
============ ======== ========= ================================================
M1, M2       0.018    row       Rails on the cell rows
M5           0.12     5.4       Straps over the cells, down to the rails
M6           0.288    5.4       Straps across the M5 straps, outside the macros
M8           1.3      10.8      Straps over the whole core, from 7.46 above its south edge
M8 (ends)    0.96     pair      Straps over the whole core, inside macro ends
M9           1.6      10.8      Block pins, over the full strap length
M5 (macro)   0.216    2.16      Straps over the macros' M4 supply pins
============ ======== ========= ================================================

Widths and pitches are in um, and each strap pitch holds one VDD and one VSS strap. The stacked vias from M5 to M8 have their cuts at a 0.114 um pitch and at most six rows, so that their M6 landing is 0.624 um tall, under the 0.64 um maximum width of M6. On the macro straps they have two columns, 12 cuts in all. The vias from M8 to M9 also have a 0.114 um cut pitch, for the V8 spacing rule.

The two straps of every pair on M8 and M9 are 1.0 um apart. The DRC deck asks 1.0 um beside any M8 or M9 edge of 1 um or more (rules M8.S.8 and M9.S.8), and the technology LEF's spacing table asks the same beside a strap of 1 um or more over a parallel run of 1.8 um. The floorplan check reads the value from the LEF and measures the smallest spacing beside such a strap on each layer (items spacing/M8 and spacing/M9).

The M8 straps are 1.3 um wide, because pdngen drops every stack from M5 to M8 under an M8 strap that overlaps an M6 strap of the other supply, and the M6 straps of both supplies take 0.67 um of every 5.4 um. A pair of 1.6 um straps 1.0 um apart is 4.2 um tall and clears those M6 straps only at offsets of about 1.86 to 2.36, 4.26 to 5.34 and 7.26 to 7.40 um, above which the top pair leaves the core. At each of them some macro end is left more than 5.4 um from a strap of one supply with no room for an added pair, for example the south end of u_label.u_lbuf_mem above 7.17 um. At 7.0 um such a grid kept 257 VSS vias from M7 to M8, against 801 on the grid of 1.6 um straps 0.4 um apart (run 2026-12-26-grid-2). A pair of 1.3 um straps is 3.6 um tall, as that grid's pairs were, and at the offset of 7.46 um each strap lies 0.37 um from the nearest M6 strap of the other supply. The M9 straps meet no M6 strap and stay 1.6 um wide.

The limit is a static drop of 2% on each rail, 14 mV of the 0.7 V typical supply at which the drop is judged. The macros set the grid. A fakeregfile draws 6.4 mW (4.4 mW from its Liberty view at the sign-off workload and the 2.0 mW budget), which is 9.2 mA in an area of 8.36 by 28 or 33.6 um, and a stack of 12 cuts has about 2.4 ohm from V5 to V7.

The supply pin rows of a macro run across it on M4 and reach the stacks along its M5 straps. A row between two stacks of its supply, which are 10.8 um apart, is never more than 5.4 um of M5 from one, and both stacks share its current. A row beyond the last stack at a macro end is fed from one side only, and the drop along that run grows with the square of its length. A run of 5.4 um therefore drops about a quarter of one of 10.5 um, which by hand estimate takes a fakeregfile to the 14 mV limit (design review R20). Every supply pin row of a macro, ends included, must lie within 5.4 um of M5 from a stack of its own supply over the same macro. The floorplan check measures this distance for each macro and supply.

The macros lie flush with the north and south core edges, which are 140.4 um apart, exactly 13 pitches. Their far ends lie 21.6 and 33.6 um from the south edge, and 21.6, 28.0 and 33.6 um from the north edge. No offset of the 10.8 um pitch serves every end. A ring bank is two pitches tall, so the regular straps would serve both its ends only if those of either supply were centred between about 4.6 and 5.8 um from its south end, while two straps need 2.3 um between their centres. The regular M8 straps therefore start 7.46 um above the south core edge, which serves the north edge and the far ends of the south macros. The flow's grid script then adds a pair of 0.96 um straps, VSS below VDD with 1.0 um between them, just inside every macro end that the regular straps leave more than 5.4 um from a stack of either supply. Narrower than 1 um, such a pair fits between two regular pairs with 1.5 um to each, the least that the grid generator keeps from a regular strap. On the present floorplan the script adds three pairs, none of them over the labeler:

=============================== ==================== ===============
Macro end                       Pair (y, um)         Run
=============================== ==================== ===============
South core edge                 2.56 to 5.48         2026-12-26-grid-3
South end of u_cmap_mem         111.28 to 114.20     2026-12-26-grid-3
South ends of u_ring_bank0, 1   122.08 to 125.00     2026-12-26-grid-3
=============================== ==================== ===============

The added pairs cross the whole core like the regular straps, and the core's own stacks reach their VDD straps. pdngen drops the stacks onto the VSS strap of the pair at the south core edge (42 stacks, run 2026-12-26-grid-2), because each stack's overlap on M6, as tall as the added strap, would touch a core M6 strap of VDD, so that strap serves the macros and the M9 pins only. The other two pairs clear the M6 straps and keep their stacks.

==================== ===== ======= ====== ==================== ===============
Grid                 Rail  Drop    mV     Worst instance       Run
==================== ===== ======= ====== ==================== ===============
As routed in 074ecf5 VDD   4.59%   32.1   u_cmap.u_cmap_mem    2026-12-24-ir-1
As routed in 074ecf5 VSS   3.70%   25.9   u_label.u_lbuf_mem   2026-12-24-ir-1
M8 offset 2.0 um     VDD   0.92%   6.47   u_label.u_lbuf_mem   2026-12-24-ir-4
M8 offset 2.0 um     VSS   0.88%   6.19   u_label.u_lbuf_mem   2026-12-24-ir-4
==================== ===== ======= ====== ==================== ===============

Both runs are the sign-off IR check at the workload's 72.9 mW, on the routed database of 074ecf5 with its grid removed and built again by the flow's grid script. The first gives the figures of sign-off run 2026-12-24-signoff-1. The signal wiring of that database was routed around the earlier grid, so some of its wires touch the new via landings. Sign-off run 2026-12-26-signoff-10 measured 0.86% on VDD and 1.37% on VSS on the routed database of release 1.2, which has that grid with the M8 offset of 2.0 um. The present grid, with the offset of 7.52 um and the end pairs, has been built through placement only, and sign-off's IR check, which needs the routed database and its workload, has not been run on it. An estimate with the flow tool's own grid analysis (analyze_power_grid) on the placed databases of both grids gave a worst drop of 0.85% on VDD and 0.89% on VSS, against 1.08% and 1.43% with the offset of 2.0 um (run 2026-12-26-supply-4). It took 6.4 mW for every macro, the cells' power at TT with default activity, and the sheet resistance of M7 for M8 and M9, for which the platform gives none. The largest change is at u_label.u_lbuf_mem on VSS, from 10.0 to 4.6 mV. The same estimate on the tip's placed database, whose placement differs by the label-table loop budget, gives 1.06% on both rails with 1.6 um M8 straps 0.4 um apart, and 1.06% on VDD and 1.07% on VSS with the present 1.3 um straps 1.0 um apart (run 2026-12-26-grid-4). The worst cell of both is a clock select cell at the south core edge (u_clock.u_core_mux.u_select, 7.46 mV on VSS), and the worst macro is u_label.u_lbuf_mem on VSS at 4.72 mV, against 4.59 mV before. The drop is counted from the M9 straps as ideal sources, and the chip's own grid adds its drop to it (see the integration notes).
