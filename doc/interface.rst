Interface
=========

Madtom-DPA takes 4 corrected pixels a cycle from the gain-correction block on its west edge and returns a 4-bit photon count for every pixel on its east edge, exactly 512 cycles after the pixel arrived. A register port on the north edge, clocked by reg_clk, carries configuration and status. This page gives everything that is seen at the ports and registers, and is complete enough to verify the block against.

Ports
-----

All pixel and count ports are synchronous to core_clk, and all register port signals to reg_clk.

============== ===== ========= =========================================================================
Port           Width Direction Description
============== ===== ========= =========================================================================
core_clk       1     in        Datapath clock, 800 MHz
reg_clk        1     in        Register port clock, any frequency up to 100 MHz and any phase to core_clk
scan_clk       1     in        Scan shift clock, 100 MHz
core_rst_n     1     in        Core domain reset, asynchronous, active low
reg_rst_n      1     in        Register domain reset, asynchronous, active low
test_mode      1     in        Selects scan_clk for every register; 0 in functional use
scan_en        1     in        Scan shift enable; 0 in functional use
scan_in        16    in        Scan chain inputs
scan_out       16    out       Scan chain outputs
pix_data       64    in        Pixel i of the beat in bits 16i+15 to 16i, pixel 0 leftmost
pix_valid      1     in        Beat valid
pix_sof        1     in        First beat of a frame
pix_sor        1     in        First beat of a row
cnt_data       16    out       Count i of the beat in bits 4i+3 to 4i, count 0 leftmost
cnt_valid      1     out       Count beat valid
cnt_sof        1     out       First count beat of a frame
cnt_sor        1     out       First count beat of a row
cnt_dense      1     out       The counts of this beat were cut short
csr_req        1     in        Register request
csr_we         1     in        Write (1) or read (0)
csr_addr       8     in        Byte address of a 32-bit register
csr_wdata      32    in        Write data
csr_rdata      32    out       Read data, valid while csr_ack is high
csr_ack        1     out       Register acknowledge
============== ===== ========= =========================================================================

Timing is counted in cycles of the port's clock. A value that the block samples at the rising edge that ends cycle t is said to be on the bus in cycle t, and a value that the block drives from a register updated at the rising edge that starts cycle t is on the bus in cycle t.

Port registers
~~~~~~~~~~~~~~

Every pixel and count port connects to exactly one register and nothing else, and every output is driven straight from its register. The only logic between a pin and its register is the synchronous clear of the control bits. These port registers sit at their edge of the block, so both neighbours can sample the buses without retiming. The register port is also registered on both sides, although its registers are not placed at the edge.

==================== ============================== ============ ===========================================
Register             Port                           Clock        In reset
==================== ============================== ============ ===========================================
u_input.port_data    pix_data                       core_clk     Keeps sampling
u_input.port_valid   pix_valid                      core_clk     Cleared
u_input.port_sof     pix_sof                        core_clk     Cleared
u_input.port_sor     pix_sor                        core_clk     Cleared
u_output.port_data   cnt_data                       core_clk     Cleared one cycle after the others
u_output.port_valid  cnt_valid                      core_clk     Cleared
u_output.port_sof    cnt_sof                        core_clk     Cleared
u_output.port_sor    cnt_sor                        core_clk     Cleared
u_output.port_dense  cnt_dense                      core_clk     Cleared
u_csr.request        csr_req                        reg_clk      Cleared
u_csr.write          csr_we                         reg_clk      Keeps sampling
u_csr.word           csr_addr[7:2]                  reg_clk      Keeps sampling
u_csr.write_data     csr_wdata[23:0]                reg_clk      Keeps sampling
u_csr.csr_ack        csr_ack                        reg_clk      Cleared
u_csr.csr_rdata      csr_rdata                      reg_clk      Cleared
==================== ============================== ============ ===========================================

The west and east port registers each take one of the 512 cycles of latency, as the specification shows in section Timing reference.

Frames
------

A frame is 256 rows of 256 pixels. A row is 64 beats of 4 pixels, and a frame is 16,384 beats in raster order. Beat n of a frame holds row n div 64 and columns 4 (n mod 64) to 4 (n mod 64) + 3.

A frame starts with a beat on which pix_valid and pix_sof are both high while no frame is in progress. Its beats then occupy 16,384 consecutive cycles: beat n is on the bus in cycle t0 + n, where t0 is the cycle of the start beat. pix_sor is high on beats 0, 64, 128 and so on, and low on all others, and pix_valid is high on every beat. Between frames pix_valid is low, and a gap of any length, including none, is allowed. A frame that starts in the cycle after the last beat of the previous frame follows it back to back.

The block takes a frame only when it holds a configuration whose enable bit is set (see Configuration). A start beat that arrives without one is ignored and the frame is skipped. A skipped frame is never in progress, so every start beat that finds no enabled configuration counts in SKIPPED_FRAMES. No counts are produced for a skipped frame, and pix_valid stays free of framing checks until the next start beat.

Framing errors
~~~~~~~~~~~~~~

The block keeps its own beat counter from the start beat and never resynchronizes to the pins in the middle of a frame. Each of the following events sets the framing error bit of STATUS and counts in FRAMING_ERRORS, at most once a cycle:

* pix_valid low on a beat inside a frame. The four pixels of that beat are taken as zero charge.
* pix_sor high on a beat whose beat number is not a multiple of 64, or low on one that is.
* pix_sof high on a beat inside a frame other than beat 0. The frame goes on and the pulse is otherwise ignored.
* pix_valid high outside a frame without pix_sof, or pix_sof high with pix_valid low. The beat is ignored.

A framing error never changes the output timing of a frame that has started.

Counts
------

The counts of a taken frame that started in cycle t0 leave on the east bus in cycles t0 + 512 to t0 + 512 + 16,383. In cycle t0 + 512 + n, cnt_valid is high and cnt_data holds the counts of the pixels of beat n, with cnt_sof high for n = 0 and cnt_sor high when n is a multiple of 64. Each pixel's count therefore leaves exactly 512 cycles after the pixel was on the west bus, whatever the content of the frame. In every other cycle cnt_valid, cnt_data, cnt_sof, cnt_sor and cnt_dense are all zero.

A count is the number of photons that the block assigns to the pixel, from 0 to 15, saturated at 15. How photons are found and assigned is given in the specification, section Function.

cnt_dense is high on the four beats of each count-map word (16 pixels of one row, beats 4w to 4w + 3 of the row) whose counts were cut short. This happens when a run of pixels in the word could not be labeled, when the word lies in the bounding box of a droplet that touched such a run, and when the word lies in the bounding box of a droplet that was not completely placed by its deadline. The counts of a word without cnt_dense are exactly those of the specification. The 3 engines place 0.75 photons a cycle, which covers 0.1875 photons per pixel spread evenly over the frame. Denser frames, and droplets with more photons than an engine can place before their deadline, can be cut. After a frame denser than the rated load, words of droplets in the first 16 rows of the frame that follows it can also be flagged. DENSE_WORDS counts the flagged words, and the dense bit of STATUS is set by the first of them.

A run is dropped when no label is free for it or when the table queue has no room for its beat's operations (specification, section Labeling), which can happen in frames denser than the rated load. Its word and the words of the droplets that touch it are then flagged as above, and DROPPED_RUNS counts the beat.

Register port
-------------

Handshake
~~~~~~~~~

Every access is a four-phase handshake. The requester raises csr_req with csr_we, csr_addr and csr_wdata valid, and holds all four until csr_ack is high. The block performs the access and raises csr_ack. For a read, csr_rdata holds the register's value for as long as csr_ack is high, and is zero otherwise. The requester then lowers csr_req, and the block lowers csr_ack when it sees csr_req low. A new request may be raised in the cycle after csr_ack is seen low.

Status registers are read from the core through a snapshot (see Clock domains and resets), and the acknowledge of a status read or of STATUS_CLEAR waits for the core. While both domains are out of reset, csr_ack is high at most 3 cycles after the first cycle in which csr_req is high, or at most 12 for the status registers and STATUS_CLEAR, and it falls at most 3 cycles after the first cycle in which csr_req is low. While the core is held in reset, a status access waits. Bits 1 and 0 of csr_addr are ignored. A read of an unmapped address returns zero and a write to one, or to a read-only register, has no effect. Both are acknowledged as usual.

Register map
~~~~~~~~~~~~

Bits that a row does not name are ignored when written and read as zero.

======= ================ ====== ============ ===========================================================
Address Name             Access Reset value  Contents
======= ================ ====== ============ ===========================================================
0x00    ID               RO     0x4D445041   Block identifier
0x04    PARAMS           RO     0x00000203   Bits 15 to 8: version (2). Bits 7 to 0: number of placement engines (3)
0x08    CONTROL          RW     0            Bit 0: enable
0x0C    THRESHOLD        RW     0            Bits 15 to 0: a pixel is a hit when its charge is greater than this value
0x10    ENERGY           RW     0            Bits 15 to 0: photon energy in charge units
0x14    RECIP            RW     0            Bits 23 to 0: reciprocal of the photon energy, unsigned, with 20 fractional bits
0x18    COMMIT           WO     0            Writing 1 to bit 0 commits the configuration (see Configuration). Reads return zero
0x1C    CONFIG_STATUS    RO     0            Bit 0: a committed configuration is on its way to the core. Bit 1: the core holds a configuration
0x20    STATUS           RO     0            Core status, see below
0x24    FRAMES_DONE      RO     0            Frames taken since the last clear, each counted at its start beat, 16 bits, wrapping
0x28    DENSE_WORDS      RO     0            Count-map words output with cnt_dense, 16 bits, saturating
0x2C    DROPPED_RUNS     RO     0            Beats in which a run of pixels could not be labeled (one count a beat, even when both runs drop), 16 bits, saturating
0x30    DEADLINE_CUTS    RO     0            Droplets not completely placed by their deadline, 16 bits, saturating
0x34    LATE_WRITES      RO     0            Count-map writes discarded because their word had already been read out, 16 bits, saturating
0x38    FRAMING_ERRORS   RO     0            Framing errors, 16 bits, saturating
0x3C    PHOTONS_PLACED   RO     0            Photons of every droplet that the specification's section Assignment gives to an engine, including those with N = 1 that close and dispatch writes directly. Photons that a deadline puts on one pixel at once (specification, section Deadlines and dense words) are not counted. 32 bits, wrapping
0x40    SKIPPED_FRAMES   RO     0            Start beats ignored for want of an enabled configuration, 16 bits, saturating
0x44    STATUS_CLEAR     WO     0            Writing 1 to bit 0 clears the sticky bits of STATUS, the counters from 0x24 to 0x40 and OVERFLOW_CLOSES
0x48    OVERFLOW_CLOSES  RO     0            Droplets closed for overflow, every member of L in the specification's section Hits and droplets, single pixels included, 16 bits, saturating
======= ================ ====== ============ ===========================================================

The engine count in PARAMS is the ENGINES parameter of the build. The CONFIG_STATUS register is kept in the reg_clk domain. The registers from 0x20 to 0x40 and OVERFLOW_CLOSES at 0x48 are core status and are read through a snapshot. A write to STATUS_CLEAR also passes to the core, and is acknowledged once the core has cleared.

STATUS bits:

=== ============== ===================================================================
Bit Name           Meaning
=== ============== ===================================================================
0   frame_active   A taken frame is being received on the west bus
1   output_active  Counts are being sent on the east bus
2   dense          At least one word was output with cnt_dense (sticky)
3   framing_error  A framing error was seen (sticky)
4   late_write     A count-map write was discarded as late (sticky)
5   config_valid   The core holds a configuration
6   enabled        The configuration that the next frame would take has its enable bit set
=== ============== ===================================================================

Configuration
~~~~~~~~~~~~~

CONTROL, THRESHOLD, ENERGY and RECIP are staging registers, and writing them has no effect on the core by itself. A write of 1 to COMMIT copies all four into the committed set, at once, and marks it for transfer. The transfer carries the whole committed set to the core, which keeps it and applies it at the start of the next frame that it takes. Each frame keeps the set that it started with until its last count has left, so a commit never changes a frame in progress, including its last droplets.

A commit while an earlier set is still on its way replaces the committed set. The transfer in progress completes with the earlier set, and a second transfer follows with the new one. A commit never blocks the register port. While both domains are out of reset, the core holds a committed set at most 4 reg_clk cycles after csr_ack rises for its COMMIT, and at most 10 when an earlier transfer is still on its way. When two or more sets reach the core before a frame starts, that frame takes the latest. The core can hold a set that no frame has yet taken, and CONFIG_STATUS bit 0 falls once the core has the latest committed set.

RECIP is used as written. The photon count of a droplet is its charge times RECIP divided by 2^20, rounded to nearest with ties up, and software is expected to write RECIP as 2^20 divided by ENERGY, rounded.

Clock domains and resets
------------------------

The reg_clk domain holds the register port, the staging registers, the committed set and CONFIG_STATUS. All other state is in the core_clk domain. A committed set crosses to the core by a four-phase level handshake, and status reads and STATUS_CLEAR cross by a second one, which carries the address to the core and a 32-bit snapshot back. The core also reports whether it holds a configuration as a level that the reg_clk domain synchronizes.

core_rst_n and reg_rst_n are asynchronous and active low, and each is synchronized into its own domain. Each must be held low for at least 8 cycles of its own domain's clock, with that clock running, and both may be asserted together in any order. The two domains can be reset independently.

========================= ======================================================== ========================================================
Event                     core_clk domain                                          reg_clk domain
========================= ======================================================== ========================================================
core_rst_n low            All core state cleared. cnt_valid and the other count    Keeps running. Reg-domain registers answer as usual.
                          outputs go low within 3 cycles. The configuration is     A status read or STATUS_CLEAR waits until the core is
                          lost, and so are all counters.                           out of reset. CONFIG_STATUS bit 1 falls, and bit 0
                                                                                   keeps its value.
after core_rst_n rises    No frame is taken until a configuration has arrived.     The committed set, if there is one, is sent again
                          The first counts leave 512 cycles after the next taken   without a new COMMIT. CONFIG_STATUS bit 0 does not
                          start beat.                                              rise for it.
reg_rst_n low             Keeps running with the configuration it holds.           All reg-domain registers return to their reset values,
                                                                                   and any committed set is lost. csr_ack stays low, and
                                                                                   csr_req is ignored.
after reg_rst_n rises     A transfer cut by the reset either delivered its whole   A request held high across the rise of reg_rst_n is
                          set or none of it.                                       accepted, and csr_ack rises within 5 cycles of
                                                                                   reg_rst_n rising, or within 10 for a status register
                                                                                   or STATUS_CLEAR while the core is out of reset.
========================= ======================================================== ========================================================

A transfer cut by a reset of either side is never half applied and never applied twice: a handshake that finds its partner in reset returns to idle, and the set is sent again if the core still lacks it.

The pixel and count buses take no transfer while the core is in reset. The west port registers clear pix_valid, pix_sof and pix_sor while the synchronized core reset is high, so no beat on the bus during a reset is taken. Beats are taken from the third rising edge of core_clk after core_rst_n rises, or the fourth when the release falls within a setup time of an edge. The register port takes no request while the reg_clk domain is in reset.

Test mode
---------

In functional use test_mode and scan_en are low. When test_mode is high, every register is clocked by scan_clk and the synchronized resets are held inactive, and when scan_en is also high the registers shift through 16 scan chains from scan_in to scan_out. The chains are balanced in length, and each inverts its data an odd or even number of times as given by the chain list of the scan insertion. In functional use scan_out carries no defined value, but it is never unknown after a core reset, because each chain ends on a register that the core reset clears.
