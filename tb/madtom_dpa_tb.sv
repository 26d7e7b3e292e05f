`timescale 1ns / 1ps

module madtom_dpa_tb;

  localparam int BEATS = 16384;
  localparam int LATENCY = 512;
  localparam int READ_LEAD = 7;
  localparam int DEADLINE_MARGIN = 48;
  localparam int PHOTON_CYCLES = 2;
  localparam int SLOTS = 19;
  localparam int ERROR_LIMIT = 20;
  localparam int SHORT_BANDS = 14;
  localparam longint WATCHDOG_CYCLES = 480000;
  localparam int FIT_PHOTONS = 81;
  localparam int PREFETCH_RUN = 22;

  // Slots 2 and 3 are rewritten by the frame-boundary run, so the short frame has its own.
  localparam int SHORT_SLOT = 6;

  // first slot of the cases that a run plays after its bench-made frames
  localparam int ADDED_SLOT = 7;
  localparam int DENSE_FRAMES = 7;

  // rated frames that the exhaust run plays ahead of dense frames
  localparam int WORKLOAD_SLOT = ADDED_SLOT + DENSE_FRAMES;
  localparam int BLOCKS_SLOT = WORKLOAD_SLOT + 1;
  localparam int RATED_AHEAD = 4;

  // dense frames that the exhaust run plays each after a reset
  localparam int CHAIN_SLOT = BLOCKS_SLOT + 1;
  localparam int CHAIN_FRAMES = 3;

  // The labeler sweeps its waiting closes every 32 cycles, so the singles run plays its chain
  // frames at every start cycle modulo 32.
  localparam int PHASES = 32;
  localparam int PHASE_SLOT = ADDED_SLOT + 3;
  localparam int PHASE_CASES = 3;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_PARAMS = 8'h04;
  localparam logic [7:0] REG_CONTROL = 8'h08;
  localparam logic [7:0] REG_THRESHOLD = 8'h0C;
  localparam logic [7:0] REG_ENERGY = 8'h10;
  localparam logic [7:0] REG_RECIP = 8'h14;
  localparam logic [7:0] REG_COMMIT = 8'h18;
  localparam logic [7:0] REG_CONFIG_STATUS = 8'h1C;
  localparam logic [7:0] REG_STATUS = 8'h20;
  localparam logic [7:0] REG_FRAMES_DONE = 8'h24;
  localparam logic [7:0] REG_DENSE_WORDS = 8'h28;
  localparam logic [7:0] REG_DROPPED_RUNS = 8'h2C;
  localparam logic [7:0] REG_DEADLINE_CUTS = 8'h30;
  localparam logic [7:0] REG_LATE_WRITES = 8'h34;
  localparam logic [7:0] REG_FRAMING_ERRORS = 8'h38;
  localparam logic [7:0] REG_PHOTONS_PLACED = 8'h3C;
  localparam logic [7:0] REG_SKIPPED_FRAMES = 8'h40;
  localparam logic [7:0] REG_STATUS_CLEAR = 8'h44;
  localparam logic [7:0] REG_OVERFLOW_CLOSES = 8'h48;

  localparam logic [31:0] ID_VALUE = 32'h4D44_5041;

  localparam int STATUS_FRAME_ACTIVE = 0;
  localparam int STATUS_OUTPUT_ACTIVE = 1;
  localparam int STATUS_DENSE = 2;
  localparam int STATUS_FRAMING_ERROR = 3;
  localparam int STATUS_LATE_WRITE = 4;
  localparam int STATUS_CONFIG_VALID = 5;
  localparam int STATUS_ENABLED = 6;

  localparam int KIND_FRAME = 0;
  localparam int KIND_STRAY_VALID = 1;
  localparam int KIND_STRAY_SOF = 2;

  localparam int PHASE_IDLE = 0;
  localparam int PHASE_REQUEST = 1;
  localparam int PHASE_RELEASE = 2;

  typedef struct packed {
    logic        enable;
    logic [15:0] threshold;
    logic [15:0] energy;
    logic [23:0] recip;
  } config_t;

  typedef struct {
    int  id;
    int  kind;
    int  slot;
    int  alt_slot;
    int  gap;
    int  beats;
    bit  taken;
    bit  stress;
  } request_t;

  typedef struct {
    int     id;
    int     slot;
    int     alt_slot;
    bit     stress;
    longint start;
  } expect_t;

  typedef struct {
    int slot;
    int top;
    int left;
    int bottom;
    int right;
  } box_t;

  typedef struct {
    int slot;
    int top;
    int left;
    int bottom;
    int right;
    int first;
    int size;
    int photons;
  } droplet_t;

  typedef struct {
    bit          write;
    logic [7:0]  address;
    logic [31:0] data;
    int          limit;
  } access_t;

  // clocks

  real core_period = 1.25;
  logic core_clk = 0;
  logic reg_clk = 0;
  logic scan_clk = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // reg_clk is offset so that its edges never meet core_clk edges at 1.25 ns
  initial begin
    #3.3;
    forever #5.0 reg_clk = ~reg_clk;
  end

  initial begin
    #1.7;
    forever #5.0 scan_clk = ~scan_clk;
  end

  longint core_cycle = 0;
  longint reg_cycle = 0;

  always @(posedge core_clk) core_cycle <= core_cycle + 1;
  always @(posedge reg_clk) reg_cycle <= reg_cycle + 1;

  // design under test

  logic        core_rst_n = 0;
  logic        reg_rst_n = 0;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [63:0] pix_data = '0;
  logic        pix_valid = 0;
  logic        pix_sof = 0;
  logic        pix_sor = 0;
  logic [15:0] cnt_data;
  logic        cnt_valid;
  logic        cnt_sof;
  logic        cnt_sor;
  logic        cnt_dense;
  logic        csr_req = 0;
  logic        csr_we = 0;
  logic [7:0]  csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic [31:0] csr_rdata;
  logic        csr_ack;

  madtom_dpa dut (
    .core_clk   (core_clk),
    .reg_clk    (reg_clk),
    .scan_clk   (scan_clk),
    .core_rst_n (core_rst_n),
    .reg_rst_n  (reg_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .pix_data   (pix_data),
    .pix_valid  (pix_valid),
    .pix_sof    (pix_sof),
    .pix_sor    (pix_sor),
    .cnt_data   (cnt_data),
    .cnt_valid  (cnt_valid),
    .cnt_sof    (cnt_sof),
    .cnt_sor    (cnt_sor),
    .cnt_dense  (cnt_dense),
    .csr_req    (csr_req),
    .csr_we     (csr_we),
    .csr_addr   (csr_addr),
    .csr_wdata  (csr_wdata),
    .csr_rdata  (csr_rdata),
    .csr_ack    (csr_ack)
  );

  // frame store

  int error_count = 0;
  bit finished = 0;

  string cases_dir = "tests/cases";

  logic [63:0] pixel_beat [SLOTS][BEATS];
  logic [15:0] count_beat [SLOTS][BEATS];
  config_t     slot_config [SLOTS];
  string       slot_name [SLOTS];
  int          slot_overflow [SLOTS];

  // A probe frame holds isolated pairs and single pixels in rows 0 to 3, so that its counts
  // follow from the photon count and the placement rule alone under any configuration.
  localparam config_t PROBE_P = '{enable: 1'b1, threshold: 16'd400, energy: 16'd1000,
                                  recip: 24'd1049};
  localparam config_t PROBE_Q = '{enable: 1'b1, threshold: 16'd1200, energy: 16'd1700,
                                  recip: 24'd617};

  // The cut frame's photon energy is low enough to set bit 14 of the reciprocal, which no
  // case frame reaches.
  localparam config_t CUT_CONFIG = '{enable: 1'b1, threshold: 16'd60, energy: 16'd50,
                                     recip: 24'd20972};

  // The peak frame's droplets hold one photon, which goes to the peak, and charges that
  // reach bit 15. The merge frame keeps 9-pixel droplets at about 4 photons.
  localparam config_t PEAK_CONFIG = '{enable: 1'b1, threshold: 16'd1000, energy: 16'd60000,
                                      recip: 24'd17};
  localparam config_t MERGE_CONFIG = '{enable: 1'b1, threshold: 16'd100, energy: 16'd1000,
                                       recip: 24'd1049};

  // Droplets that the deadline rule cuts whatever the engines do, each with the words of its
  // box that must carry cnt_dense. The key of a word is slot * BEATS plus its first beat.
  box_t cut_boxes [$];
  bit   cut_word [int];

  // separate droplets of a frame whose every count is checked
  droplet_t droplets [$];
  int       droplet_pixels [$];
  bit       droplet_slot [SLOTS];
  int       cuts_least = 0;
  int       cuts_most = 0;

  // traffic state

  request_t pending [$];
  request_t active;
  bit       driving = 0;
  int       drive_id = -1;
  int       drive_beat = 0;
  int       last_started = -1;
  longint   start_cycle [int];
  int       idle_run = 1 << 20;
  int       next_id = 0;

  int fault_frame = -1;
  bit fault_drop [int];
  bit fault_sor [int];
  bit fault_sof [int];

  expect_t expected [$];
  bit      driver_on = 1;

  // checker state

  bit      monitor_on = 0;
  longint  core_reset_at = -1000;
  longint  flushed_reset_at = -1000;
  expect_t current;
  bit      output_active = 0;
  int      output_id = -1;
  int      output_beat = 0;
  int      last_checked = -1;
  bit      word_dense = 0;
  bit      word_cut = 0;
  logic [15:0] frame_counts [BEATS];
  bit      frame_dense [BEATS / 4];
  bit      latency_reported = 0;
  int      primary_misses = 0;
  int      alternate_misses = 0;
  string   first_miss = "";
  longint  frame_photons [int];
  int      dense_words_seen = 0;
  int      missed_words = 0;
  bit      word_missed = 0;
  longint  latency_min = 1 << 30;
  longint  latency_max = -(1 << 30);

  // droplets closed for overflow since the last clear, from the case files
  longint  overflow_expected = 0;
  bit      overflow_known = 1;

  // register port state

  bit          csr_monitor_on = 0;
  int          csr_phase = PHASE_IDLE;
  longint      reg_reset_at = -1000;
  realtime     csr_ack_time;
  access_t     csr_queue [$];
  access_t     access;
  int          csr_issued = 0;
  int          csr_completed = 0;
  int          csr_waited;
  logic [31:0] csr_value;
  config_t     committed;
  bit          have_committed = 0;

  // Tasks sit in a class because Verilator inlines module tasks at every call, which made the
  // bench take minutes to compile.
  class steps;

    // results

    static task finish_fail(input string reason);
      if (finished)
        return;
      finished = 1;
      $display("BENCH FAIL: %s", reason);
      $finish;
    endtask

    static task error(input string message);
      if (finished)
        return;
      error_count++;
      $display("error at %0.3f ns (core cycle %0d): %s", $realtime, core_cycle, message);
      if (error_count >= ERROR_LIMIT)
        finish_fail($sformatf("%0d errors, stopped", error_count));
    endtask

    static task finish_run();
      if (error_count != 0)
        finish_fail($sformatf("%0d errors", error_count));
      if (finished)
        return;
      finished = 1;
      $display("FIGURE cycles %0d", core_cycle);
      $display("BENCH PASS");
      $finish;
    endtask

    // case files

    static function void clear_slot(input int slot, input string name);
      if (droplet_slot[slot])
        $fatal(1, "slot %0d (%s) rewritten as %s after its droplets were found", slot,
               slot_name[slot], name);
      for (int beat = 0; beat < BEATS; beat++) begin
        pixel_beat[slot][beat] = '0;
        count_beat[slot][beat] = '0;
      end
      slot_name[slot] = name;

      // The frames that the bench builds hold no droplet that closes for overflow.
      slot_overflow[slot] = 0;
    endfunction

    static task load_case(input string name, input int slot);
      string path;
      string line;
      int file;
      int line_number;
      int fields;
      int row;
      int column;
      int value;
      int threshold;
      int energy;
      int recip;

      clear_slot(slot, name);

      path = {cases_dir, "/", name, ".frame"};
      file = $fopen(path, "r");
      if (file == 0)
        finish_fail({"cannot open ", path});
      line_number = 0;
      while ($fgets(line, file) != 0) begin
        line_number++;
        if (line_number == 1) begin
          if (line.len() == 0 || line[0] != "#")
            finish_fail($sformatf("%s line 1: no comment line", path));
        end else if (line_number == 2) begin
          fields = $sscanf(line, "config %d %d %d", threshold, energy, recip);
          if (fields != 3 || threshold < 0 || threshold > 65535 || energy < 0 || energy > 65535
              || recip < 0 || recip >= (1 << 24))
            finish_fail($sformatf("%s line 2: cannot read config line", path));
          slot_config[slot] = '{enable: 1'b1, threshold: threshold[15:0], energy: energy[15:0],
                                 recip: recip[23:0]};
        end else if (line != "\n" && line != "") begin
          fields = $sscanf(line, "%d %d %d", row, column, value);
          if (fields != 3 || row < 0 || row > 255 || column < 0 || column > 255 || value < 0
              || value > 65535)
            finish_fail($sformatf("%s line %0d: cannot read '%s'", path, line_number, line));
          pixel_beat[slot][row * 64 + column / 4][16 * (column % 4) +: 16] = value[15:0];
        end
      end
      $fclose(file);
      if (line_number < 2)
        finish_fail({path, " is incomplete"});

      path = {cases_dir, "/", name, ".counts"};
      file = $fopen(path, "r");
      if (file == 0)
        finish_fail({"cannot open ", path});
      line_number = 0;
      while ($fgets(line, file) != 0) begin
        line_number++;
        if (line_number == 1) begin
          if (line.len() == 0 || line[0] != "#")
            finish_fail($sformatf("%s line 1: no comment line", path));
        end else if (line_number == 2) begin
          fields = $sscanf(line, "overflow %d", value);
          if (fields != 1 || value < 0)
            finish_fail($sformatf("%s line 2: cannot read overflow line", path));
          slot_overflow[slot] = value;
        end else if (line != "\n" && line != "") begin
          fields = $sscanf(line, "%d %d %d", row, column, value);
          if (fields != 3 || row < 0 || row > 255 || column < 0 || column > 255 || value < 0
              || value > 15)
            finish_fail($sformatf("%s line %0d: cannot read '%s'", path, line_number, line));
          count_beat[slot][row * 64 + column / 4][4 * (column % 4) +: 4] = value[3:0];
        end
      end
      $fclose(file);
      if (line_number < 2)
        finish_fail({path, " is incomplete"});
    endtask

    // probe frames

    static function int probe_charge(input int row, input int column);
      int unsigned hash;
      hash = (row * 256 + column + 1) * 32'h9E37_79B1;
      hash = hash ^ (hash >> 15);
      return int'(hash % 7000);
    endfunction

    static function int photon_count(input int charge, input config_t settings);
      longint product;
      product = longint'(charge) * longint'(settings.recip) + (longint'(1) << 19);
      product = product >> 20;
      return (product > 255) ? 255 : int'(product);
    endfunction

    static function void set_count(input int slot, input int row, input int column,
                                   input int count);
      count_beat[slot][row * 64 + column / 4][4 * (column % 4) +: 4] = 4'(count);
    endfunction

    static function void make_probe(input int slot, input config_t settings, input string name);
      int left;
      int right;
      int single;
      int photons;
      int left_count;
      int right_count;
      int left_residual;
      int right_residual;

      clear_slot(slot, name);
      slot_config[slot] = settings;
      for (int row = 0; row < 4; row += 2) begin
        for (int column = 0; column < 256; column += 8) begin
          left = probe_charge(row, column);
          right = probe_charge(row, column + 1);
          single = probe_charge(row, column + 4);
          pixel_beat[slot][row * 64 + column / 4][15:0] = left[15:0];
          pixel_beat[slot][row * 64 + column / 4][31:16] = right[15:0];
          pixel_beat[slot][row * 64 + column / 4 + 1][15:0] = single[15:0];

          if (single > settings.threshold)
            set_count(slot, row, column + 4, (photon_count(single, settings) > 15) ? 15 :
                      photon_count(single, settings));

          if (left > settings.threshold && right > settings.threshold) begin
            photons = photon_count(left + right, settings);
            left_count = 0;
            right_count = 0;
            left_residual = left;
            right_residual = right;
            for (int photon = 0; photon < photons; photon++) begin
              if (left_residual >= right_residual) begin
                left_count = (left_count == 15) ? 15 : left_count + 1;
                left_residual = left_residual - int'(settings.energy);
                if (left_residual < -(1 << 19))
                  left_residual = -(1 << 19);
              end else begin
                right_count = (right_count == 15) ? 15 : right_count + 1;
                right_residual = right_residual - int'(settings.energy);
                if (right_residual < -(1 << 19))
                  right_residual = -(1 << 19);
              end
            end
            set_count(slot, row, column, left_count);
            set_count(slot, row, column + 1, right_count);
          end else if (left > settings.threshold) begin
            photons = photon_count(left, settings);
            set_count(slot, row, column, (photons > 15) ? 15 : photons);
          end else if (right > settings.threshold) begin
            photons = photon_count(right, settings);
            set_count(slot, row, column + 1, (photons > 15) ? 15 : photons);
          end
        end
      end
    endfunction

    // A cut frame holds bands of droplets that cannot all be placed in time, in four kinds.
    // Lone blocks of 255 photons, one of them in word 15. Blocks that fill both job slots of
    // every engine up to 8 cycles past the time at which a small droplet, closing after them,
    // must leave the queue unplaced. Pairs of a 255-photon run on the band's last row and a
    // block closing just after it: the block waits in the engine behind the run and reaches
    // its deadline, 192 cycles before the run's, while still waiting. Three narrow droplets of
    // 255 photons just ahead of one 12 columns wide, which then goes to a later engine and is
    // placed. Its first row joins the rest only through its eleventh column.
    // Singles of a few photons lie between the bands.
    static function void put_pixel(input int slot, input int row, input int column,
                                   input int charge);
      pixel_beat[slot][row * 64 + column / 4][16 * (column % 4) +: 16] = 16'(charge);
    endfunction

    static function void put_block(input int slot, input int row, input int column);
      for (int r = 0; r < 4; r++)
        for (int c = 0; c < 4; c++)
          put_pixel(slot, row + r, column + c, 17000);
    endfunction

    static function void put_waiting_band(input int slot, input int top, input int word,
                                          input bit reach);
      for (int back = 1; back <= 3; back++) begin
        put_block(slot, top, 16 * (word - back));
        put_block(slot, top, 16 * (word - back) + 6);
        put_block(slot, top, 16 * (word - back) + 11);
      end
      if (!reach) begin
        put_block(slot, top, 16 * word);
        put_block(slot, top, 16 * word + 6);
      end
      for (int r = 0; r < 4; r++)
        put_pixel(slot, top + r, 16 * word + 14 + reach, (r == 1) ? 300 : 100);
      if (reach)
        put_pixel(slot, top + 1, 16 * word + 16, 100);
    endfunction

    static function void make_cut_frame(input int slot, input config_t settings,
                                        input string name);
      int top;
      clear_slot(slot, name);
      slot_config[slot] = settings;
      for (int band = 0; band < 28; band++) begin
        top = 8 + 8 * band;
        if (band % 4 == 3) begin
          for (int r = 0; r < 4; r++)
            for (int c = 0; c < 8; c++)
              if (c % 3 != 2)
                put_pixel(slot, top + r, c, 17000);
          for (int c = 0; c < 10; c++)
            put_pixel(slot, top + 3, 9 + c, (c == 0) ? 500 : 100);
          put_pixel(slot, top + 2, 19, 100);
          put_pixel(slot, top + 2, 20, 100);
        end else if (band % 4 == 2) begin
          for (int pair = 0; pair < 4; pair++) begin
            for (int c = 0; c < 16; c++)
              put_pixel(slot, top + 3, 64 * pair + c, 17000);
            put_block(slot, top, 64 * pair + 48);
          end
        end else if (band % 4 == 1) begin
          put_waiting_band(slot, top, 3 + (5 * (band / 4)) % 13, 0);
        end else begin
          put_block(slot, top, ((band / 4) % 2 == 0) ? 16 * 14 + 8 : 16 * ((band / 4) % 15));
          put_block(slot, top, 16 * 15 + 4 * ((band / 4) % 3));
        end
        for (int column = band % 8; column < 256; column += 8)
          put_pixel(slot, top + 5, column, 80 + (7 * column + 13 * band) % 520);
      end

      // The small droplet of the last band reaches into the next word, and no block shares its
      // first word. It leaves the queue just after the read of that word in the row above, so
      // the next word of that row, still to be read and outside every box, must not be flagged.
      put_waiting_band(slot, 232, 12, 1);
    endfunction

    // Single pixels of 240 photons or more. A single bypasses placement, so none of them
    // may reach a deadline, although an engine would need 480 cycles for each.
    static function void make_heavy_singles(input int slot, input config_t settings,
                                            input string name);
      int column;
      clear_slot(slot, name);
      slot_config[slot] = settings;
      for (int row = 1; row < 256; row += 4)
        for (int lane = 0; lane < 4; lane++) begin
          column = 64 * lane + (7 * row + 13 * lane) % 60;
          put_pixel(slot, row, column, 12000 + probe_charge(row, column) % 5000);
        end
    endfunction

    // Droplets of one photon, each merged from two runs of the row above whose peaks
    // differ in their high bits, in their low bits only, or not at all (the lower raster
    // index then wins). Every fourth droplet is a column whose two equal peaks lie two
    // rows apart.
    static function void make_peak_frame(input int slot, input config_t settings,
                                         input string name);
      int left;
      int right;
      int column;
      clear_slot(slot, name);
      slot_config[slot] = settings;
      for (int row = 2; row < 254; row += 4)
        for (int unit = 0; unit < 16; unit++) begin
          column = 16 * unit + (row / 4) % 12;
          left = 20000 + probe_charge(row, column) * 20000 / 7000;
          case ((unit + row / 4) % 4)
            0: right = 20000 + probe_charge(row, column + 2) * 20000 / 7000;
            1: right = left;
            2: right = left ^ (1 + (row + unit) % 63);
            default: right = left;
          endcase
          if ((unit + row / 4) % 4 == 3) begin
            put_pixel(slot, row, column, left);
            put_pixel(slot, row + 1, column + 1, 1500);
            put_pixel(slot, row + 2, column, right);
          end else begin
            put_pixel(slot, row, column, left);
            put_pixel(slot, row, column + 2, right);
            put_pixel(slot, row + 1, column + 1, 1500);
          end
        end
    endfunction

    // Each droplet is a ring around a single pixel that starts in the ring's last row. The
    // pixel next to it absorbs the ring, whose own pixel to the left in that row then
    // leads the run in the row below to the merged droplet. That run holds the largest
    // charge, worth three photons alone and four in the droplet. Singles in the row above the
    // rings hold 20 labels in the first band and one more in each band after it, so that
    // the rings take higher labels from band to band.
    static function void make_merge_frame(input int slot, input config_t settings,
                                          input string name);
      int top;
      int base;
      int ring [9][2] = '{'{0, 6}, '{0, 7}, '{0, 8}, '{1, 5}, '{1, 9}, '{2, 5}, '{2, 7},
                          '{2, 8}, '{3, 4}};
      clear_slot(slot, name);
      slot_config[slot] = settings;
      for (int band = 0; band < 31; band++) begin
        top = 8 * band + 1;
        for (int single = 0; single < 20 + band; single++)
          put_pixel(slot, top, 16 * (single / 4) + 2 * (single % 4) + ((single % 4 > 1) ? 8 : 0),
                    600);
        for (int unit = 0; unit < 15; unit++) begin
          base = 16 * unit;
          foreach (ring[pixel])
            put_pixel(slot, top + 1 + ring[pixel][0], base + ring[pixel][1],
                      (pixel == 8) ? 2600 : 150 + probe_charge(top + pixel, base) % 250);
        end
      end
    endfunction

    // Singles on the left of row 0 and on the right of row 255, so that row 0 of the next
    // frame starts its droplets while row 255 still holds its labels.
    static function void make_boundary_frame(input int slot, input config_t settings,
                                             input int started, input int held,
                                             input string name);
      int charge;
      clear_slot(slot, name);
      slot_config[slot] = settings;
      for (int single = 0; single < held; single++) begin
        charge = 900 + probe_charge(255, single) % 200;
        put_pixel(slot, 255, 254 - 2 * single, charge);
        set_count(slot, 255, 254 - 2 * single, photon_count(charge, settings));
      end
      for (int single = 0; single < started; single++) begin
        charge = 900 + probe_charge(0, single) % 200;
        put_pixel(slot, 0, 2 * single, charge);
        set_count(slot, 0, 2 * single, photon_count(charge, settings));
      end
    endfunction

    // One-photon droplets of 4 rows on every even column of rows 252 to 255, with their peaks
    // on the four rows in turn, so that the pass after row 255 closes 128 of them at two a
    // cycle and their peak writes spread over 64 count-map words. The close lanes keep up
    // only while the closes come in column order.
    static function void make_last_band(input int slot, input config_t settings);
      int peak;
      clear_slot(slot, "rows 252 to 255 of 128 vertical droplets");
      slot_config[slot] = settings;
      for (int droplet = 0; droplet < 128; droplet++) begin
        peak = 252 + droplet % 4;
        for (int row = 252; row < 256; row++)
          put_pixel(slot, row, 2 * droplet, (row == peak) ? 400 : 200);
        set_count(slot, peak, 2 * droplet, 1);
      end
    endfunction

    // Each droplet of the window frame starts as two in its third row: A, which comes down
    // from the two rows above, and a pixel Y that the next pixel X joins to A, so that Y's
    // word holds two labels. In the last row a segment absorbs that droplet into a single
    // pixel B on the left, two words before a pixel under Y and X. The label graph lags the
    // merge by a beat, so the window must see Y and X on B's label, or the droplet counts
    // twice. The last pixel holds the peak, and neither part would hold a photon alone.
    // Beside them, pairs of equal charge across a word boundary go to the left pixel.
    static function void make_window_frame(input int slot, input config_t settings,
                                           input string name);
      int top;
      int base;
      int charge;
      int loop [16][2] = '{'{0, 10}, '{0, 11}, '{0, 12}, '{1, 5}, '{1, 6}, '{1, 7}, '{1, 8},
                           '{1, 9}, '{1, 13}, '{2, 2}, '{2, 4}, '{2, 8}, '{2, 11}, '{2, 12},
                           '{3, 3}, '{3, 11}};
      clear_slot(slot, name);
      slot_config[slot] = settings;
      for (int band = 0; band < 31; band++) begin
        top = 8 * band + 1;
        for (int unit = 0; unit < 8; unit++) begin
          base = 32 * unit + 16;
          foreach (loop[pixel])
            put_pixel(slot, top + loop[pixel][0], base + loop[pixel][1],
                      (pixel == 15) ? 30000 : 3300);
        end
        for (int unit = 0; unit < 15; unit++) begin
          charge = 20000 + probe_charge(top, unit) % 5000;
          put_pixel(slot, top + 5, 16 * unit + 15, charge);
          put_pixel(slot, top + 5, 16 * unit + 16, charge);
        end
      end
    endfunction

    // The even bands of the join frame test label moves, and the odd bands the engine's load
    // time. An even band opens with 96 singles on the even columns, which hold 96 labels at
    // once. In the next row a pixel under every fourth gap joins the two singles beside it,
    // and the right one is absorbed. The joins move by one single from one even band to the
    // next, so that in four bands every single but the first is absorbed once. The left
    // single takes all four photons, while the right one would hold a photon of its own if it
    // stayed a droplet.
    static function void make_join_frame(input int slot, input config_t settings,
                                         input string name);
      int top;
      int shape [10][2] = '{'{0, 0}, '{0, 1}, '{1, 1}, '{1, 2}, '{1, 3}, '{2, 3}, '{2, 4},
                            '{2, 5}, '{3, 2}, '{3, 3}};
      int weight [10] = '{7, 9, 10, 12, 11, 13, 10, 8, 9, 11};
      clear_slot(slot, name);
      slot_config[slot] = settings;
      for (int band = 0; band < 31; band++) begin
        top = 8 * band + 1;
        if (band % 2 == 0) begin
          for (int single = 0; single < 96; single++)
            put_pixel(slot, top + 1, 2 * single, 900);
          for (int left = 2 * ((band / 2) % 4); left + 2 < 192; left += 8) begin
            put_pixel(slot, top + 1, left, 3600);
            put_pixel(slot, top + 1, left + 2, 550);
            put_pixel(slot, top + 2, left + 1, 150);
          end
        end else begin
          // Two droplets of 4 rows and 16 columns close just ahead of one of 4 rows and 6
          // columns, so that engines 0 and 1 are still loading their boxes when it arrives and
          // it goes to engine 2. A single of no photons lies two columns right of its box in the
          // last row, in a word that the box reads. FIT_PHOTONS photons end 7 cycles before the
          // deadline when the box is read once, so a second read (12 or 13 cycles) would cut
          // the droplet. The count needs tuning if the engine's load time changes.
          for (int column = 0; column < 16; column++) begin
            put_pixel(slot, top + column / 4, 64 + column, 250 + 7 * column);
            put_pixel(slot, top + column / 4, 96 + column, 260 + 5 * column);
          end
          foreach (shape[pixel])
            put_pixel(slot, top + shape[pixel][0], 128 + shape[pixel][1],
                      FIT_PHOTONS * int'(settings.energy) * weight[pixel] / 100);
          put_pixel(slot, top + 3, 135, 300);
        end
      end
    endfunction

    // Each band holds two droplets of 149 photons on the left of its last row, which keep
    // engines 0 and 1 placing for about 300 cycles, and then PREFETCH_RUN droplets of 2
    // photons and 4 rows, one a beat, which close behind them and all go to engine 2. Loading
    // such a droplet takes longer than placing the one before it, so the run leaves the queue
    // before its deadline only when engine 2 takes each job while it still loads the one
    // ahead. The run is the longest that does, and needs tuning if the load time changes.
    static function void make_prefetch_frame(input int slot, input config_t settings,
                                             input string name);
      int top;
      int charge [4] = '{400, 600, 500, 500};
      clear_slot(slot, name);
      slot_config[slot] = settings;
      for (int band = 0; band < 31; band++) begin
        top = 8 * band + 1;
        for (int c = 0; c < 4; c++) begin
          put_pixel(slot, top + 3, c, 37000 + 100 * c);
          put_pixel(slot, top + 3, 6 + c, 37400 - 100 * c);
        end
        for (int k = 0; k < PREFETCH_RUN; k++)
          for (int r = 0; r < 4; r++)
            put_pixel(slot, top + r, 16 + 4 * k, charge[(r + k) % 4]);
      end
    endfunction

    // Each band opens with 128 singles, which take every label. In its next row a run under
    // every other beat from 30 to 60 joins two of them, while the singles of the beats
    // between close, so the table queue takes closes and joins together while no label is
    // free. A join needs no label and the live droplets never pass 128, so no join may be
    // dropped. The band's fourth row holds 128 new singles, which find their labels free again.
    static function void make_short_frame(input int slot, input config_t settings,
                                          input string name);
      clear_slot(slot, name);
      slot_config[slot] = settings;
      for (int band = 0; band < SHORT_BANDS; band++) begin
        for (int column = 0; column < 256; column += 2) begin
          put_pixel(slot, short_top(band), column, 500);
          put_pixel(slot, short_top(band) + 3, column, 500);
        end
        for (int beat = 30; beat <= 60; beat += 2)
          put_pixel(slot, short_top(band) + 1, 4 * beat + 1, 500);
      end
    endfunction

    static function int short_top(input int band);
      return 16 + 16 * band;
    endfunction

    // model counts of a frame of separate droplets, placed in full
    static task place_droplets(input int slot);
      int group [$];
      int count [$];
      int residual [$];
      int best;
      foreach (droplets[number]) begin
        if (droplets[number].slot != slot)
          continue;
        group.delete();
        count.delete();
        residual.delete();
        for (int index = 0; index < droplets[number].size; index++) begin
          group.push_back(droplet_pixels[droplets[number].first + index]);
          count.push_back(0);
          residual.push_back(charge_at(slot, group[index] / 256, group[index] % 256));
        end
        for (int photon = 0; photon < droplets[number].photons; photon++) begin
          best = 0;
          foreach (residual[index])
            if (residual[index] > residual[best])
              best = index;
          count[best] = (count[best] == 15) ? 15 : count[best] + 1;
          residual[best] = residual[best] - int'(slot_config[slot].energy);
          if (residual[best] < -(1 << 19))
            residual[best] = -(1 << 19);
        end
        foreach (group[index])
          set_count(slot, group[index] / 256, group[index] % 256, count[index]);
      end
    endtask

    // pixel traffic

    static function int queue_request(input int kind, input int slot, input int gap,
                                      input bit taken = 1, input bit stress = 0,
                                      input int beats = BEATS, input int alt_slot = -1);
      request_t request;
      request = '{id: next_id, kind: kind, slot: slot, alt_slot: alt_slot, gap: gap, beats: beats,
                  taken: taken, stress: stress};
      pending.push_back(request);
      next_id++;
      return request.id;
    endfunction

    static function int queue_frame(input int slot, input int gap, input bit taken = 1,
                                    input bit stress = 0, input int beats = BEATS,
                                    input int alt_slot = -1);
      return queue_request(KIND_FRAME, slot, gap, taken, stress, beats, alt_slot);
    endfunction

    // deadline cuts

    static function int charge_at(input int slot, input int row, input int column);
      return int'(pixel_beat[slot][row * 64 + column / 4][16 * (column % 4) +: 16]);
    endfunction

    static function bit is_hit(input int slot, input int row, input int column);
      if (row < 0 || row > 255 || column < 0 || column > 255)
        return 0;
      return charge_at(slot, row, column) > int'(slot_config[slot].threshold);
    endfunction

    static function int seen_count(input int place);
      return int'(frame_counts[place / 4][4 * (place % 4) +: 4]);
    endfunction

    static function bit in_cut_box(input int slot, input int row, input int column);
      foreach (cut_boxes[index])
        if (cut_boxes[index].slot == slot && row >= cut_boxes[index].top
            && row <= cut_boxes[index].bottom && column >= cut_boxes[index].left
            && column <= cut_boxes[index].right)
          return 1;
      return 0;
    endfunction

    // longest time from a droplet's close to its deadline, after the specification's derivation
    static function int placement_window(input int rows);
      return LATENCY - 64 * rows - 3 - READ_LEAD - DEADLINE_MARGIN;
    endfunction

    // 8-connected hits around first within the bounds, in raster order
    static task find_group(input int slot, input int first, input int top, input int left,
                           input int bottom, input int right, ref bit reached [int],
                           ref int group [$]);
      int frontier [$];
      int place;
      group.delete();
      frontier.push_back(first);
      reached[first] = 1;
      while (frontier.size() != 0) begin
        place = frontier.pop_front();
        group.push_back(place);
        for (int row = place / 256 - 1; row <= place / 256 + 1; row++)
          for (int column = place % 256 - 1; column <= place % 256 + 1; column++)
            if (row >= top && row <= bottom && column >= left && column <= right
                && is_hit(slot, row, column) && !reached.exists(row * 256 + column)) begin
              reached[row * 256 + column] = 1;
              frontier.push_back(row * 256 + column);
            end
      end
      group.sort();
    endtask

    static function int group_photons(input int slot, input int group [$]);
      int charge;
      charge = 0;
      foreach (group[index])
        charge += charge_at(slot, group[index] / 256, group[index] % 256);
      return photon_count(charge, slot_config[slot]);
    endfunction

    static function void add_droplet(input int slot, input int group [$]);
      droplet_t droplet;
      droplet = '{slot: slot, top: 255, left: 255, bottom: 0, right: 0,
                  first: droplet_pixels.size(), size: group.size(),
                  photons: group_photons(slot, group)};
      foreach (group[index]) begin
        droplet.top = (group[index] / 256 < droplet.top) ? group[index] / 256 : droplet.top;
        droplet.bottom = (group[index] / 256 > droplet.bottom) ? group[index] / 256 : droplet.bottom;
        droplet.left = (group[index] % 256 < droplet.left) ? group[index] % 256 : droplet.left;
        droplet.right = (group[index] % 256 > droplet.right) ? group[index] % 256 : droplet.right;
        droplet_pixels.push_back(group[index]);
      end
      droplets.push_back(droplet);
    endfunction

    // A group of at most 16 hits over at most 4 rows is exactly one droplet, neither tainted
    // nor dense, so a frame made only of such groups needs no labeling model.
    static task find_droplets(input int slot);
      bit reached [int];
      int group [$];
      droplet_t droplet;

      for (int row = 0; row < 256; row++)
        for (int column = 0; column < 256; column++)
          if (is_hit(slot, row, column) && !reached.exists(row * 256 + column)) begin
            find_group(slot, row * 256 + column, 0, 0, 255, 255, reached, group);
            add_droplet(slot, group);
            droplet = droplets[droplets.size() - 1];
            if (droplet.size > 16 || droplet.bottom - droplet.top >= 4)
              finish_fail($sformatf("%s: the hits at row %0d column %0d are no single droplet",
                                    slot_name[slot], row, column));
          end
      droplet_slot[slot] = 1;
    endtask

    // The box must hold exactly one droplet, and its photons must need more engine cycles
    // than the longest time from its close to its deadline.
    static task expect_cut(input int slot, input int top, input int left, input int bottom,
                           input int right);
      bit reached [int];
      int group [$];
      int hits;
      int photons;

      if (bottom - top >= 4 || right - left >= 16)
        finish_fail($sformatf("cut box at row %0d column %0d is larger than a droplet", top, left));
      for (int row = top - 1; row <= bottom + 1; row++)
        for (int column = left - 1; column <= right + 1; column++)
          if ((row < top || row > bottom || column < left || column > right)
              && is_hit(slot, row, column))
            finish_fail($sformatf("%s: cut box at row %0d column %0d is not isolated",
                                  slot_name[slot], top, left));

      hits = 0;
      for (int row = top; row <= bottom; row++)
        for (int column = left; column <= right; column++)
          if (is_hit(slot, row, column)) begin
            hits++;
            if (group.size() == 0)
              find_group(slot, row * 256 + column, top, left, bottom, right, reached, group);
          end
      if (hits == 0 || hits > 16 || group.size() != hits)
        finish_fail($sformatf("%s: cut box at row %0d column %0d holds %0d hits, %0d connected",
                              slot_name[slot], top, left, hits, group.size()));

      photons = group_photons(slot, group);
      if (PHOTON_CYCLES * photons <= placement_window(bottom - top + 1))
        finish_fail($sformatf("%s: %0d photons at row %0d column %0d fit in %0d cycles",
                              slot_name[slot], photons, top, left,
                              placement_window(bottom - top + 1)));

      cut_boxes.push_back('{slot: slot, top: top, left: left, bottom: bottom, right: right});
      for (int row = top; row <= bottom; row++)
        for (int word = left / 16; word <= right / 16; word++)
          cut_word[slot * BEATS + row * 64 + 4 * word] = 1;
    endtask

    // A cut droplet keeps the photons that its engine placed one at a time, and the rest go
    // to the pixel with the largest residual (its peak when none was placed). The counts seen
    // must equal that outcome for some number of placed photons, which is returned, or -1.
    static function int placed_before_cut(input int slot, input int group [$]);
      int count [$];
      int residual [$];
      int photons;
      int best;
      int want;
      bit match;

      photons = group_photons(slot, group);
      foreach (group[index]) begin
        count.push_back(0);
        residual.push_back(charge_at(slot, group[index] / 256, group[index] % 256));
      end

      for (int placed = 0; placed <= photons; placed++) begin
        best = 0;
        foreach (residual[index])
          if (residual[index] > residual[best])
            best = index;

        match = 1;
        foreach (group[index]) begin
          want = count[index];
          if (index == best && placed < photons)
            want = (want + photons - placed > 15) ? 15 : want + photons - placed;
          if (seen_count(group[index]) != want)
            match = 0;
        end
        if (match)
          return placed;

        if (placed < photons) begin
          count[best] = (count[best] == 15) ? 15 : count[best] + 1;
          residual[best] = residual[best] - int'(slot_config[slot].energy);
          if (residual[best] < -(1 << 19))
            residual[best] = -(1 << 19);
        end
      end
      return -1;
    endfunction

    static function bit box_flagged(input int top, input int left, input int bottom,
                                    input int right);
      for (int row = top; row <= bottom; row++)
        for (int word = left / 16; word <= right / 16; word++)
          if (!frame_dense[row * 16 + word])
            return 0;
      return 1;
    endfunction

    static task check_cut_boxes();
      bit reached [int];
      int group [$];
      int placed;

      foreach (cut_boxes[index])
        if (cut_boxes[index].slot == current.slot) begin
          for (int row = cut_boxes[index].top; row <= cut_boxes[index].bottom; row++)
            for (int column = cut_boxes[index].left; column <= cut_boxes[index].right; column++)
              if (is_hit(current.slot, row, column) && group.size() == 0)
                find_group(current.slot, row * 256 + column, cut_boxes[index].top,
                           cut_boxes[index].left, cut_boxes[index].bottom,
                           cut_boxes[index].right, reached, group);
          placed = placed_before_cut(current.slot, group);
          if (placed < 0)
            error($sformatf("%s: counts of the droplet cut at row %0d column %0d match no number of placed photons",
                            frame_label(current), cut_boxes[index].top, cut_boxes[index].left));
          else
            $display("%s: droplet at row %0d column %0d cut after %0d of %0d photons",
                     frame_label(current), cut_boxes[index].top, cut_boxes[index].left, placed,
                     group_photons(current.slot, group));
          group.delete();
        end
    endtask

    // Every count of a frame of separate droplets is checked: a droplet either has the counts
    // of the model or was cut, and then its whole box is flagged and its counts follow the cut.
    static task check_droplets();
      int group [$];
      int placed;
      int engine_droplets;
      int cut;
      int certain;
      int least;
      int unplaced;
      bit too_large;
      bit own [int];
      bit covered [int];
      bit model;

      engine_droplets = 0;
      cut = 0;
      certain = 0;
      least = 0;
      unplaced = 0;
      foreach (droplets[number]) begin
        droplet_t droplet;
        droplet = droplets[number];
        if (droplet.slot != current.slot)
          continue;
        group.delete();
        for (int index = 0; index < droplet.size; index++) begin
          group.push_back(droplet_pixels[droplet.first + index]);
          own[droplet_pixels[droplet.first + index]] = 1;
        end
        for (int row = droplet.top; row <= droplet.bottom; row++)
          for (int word = droplet.left / 16; word <= droplet.right / 16; word++)
            covered[row * 16 + word] = 1;

        model = 1;
        foreach (group[index])
          if (count_beat[current.slot][group[index] / 4][4 * (group[index] % 4) +: 4]
              != frame_counts[group[index] / 4][4 * (group[index] % 4) +: 4])
            model = 0;
        too_large = droplet.size > 1 && droplet.photons != 0
                    && PHOTON_CYCLES * droplet.photons > placement_window(droplet.bottom - droplet.top + 1);
        if (droplet.size > 1 && droplet.photons != 0)
          engine_droplets++;
        if (too_large || !model)
          least++;
        if (too_large) begin
          certain++;
          if (!box_flagged(droplet.top, droplet.left, droplet.bottom, droplet.right))
            error($sformatf("%s: droplet at row %0d column %0d cannot be placed in time, and its box is not all flagged",
                            frame_label(current), droplet.top, droplet.left));
        end
        if (model)
          continue;

        cut++;
        placed = (droplet.size > 1) ? placed_before_cut(current.slot, group) : -1;
        if (placed == 0)
          unplaced++;
        if (placed < 0)
          error($sformatf("%s: counts of the droplet at row %0d column %0d match neither the model nor a cut",
                          frame_label(current), droplet.top, droplet.left));
        else if (!box_flagged(droplet.top, droplet.left, droplet.bottom, droplet.right))
          error($sformatf("%s: droplet at row %0d column %0d was cut after %0d photons, and its box is not all flagged",
                          frame_label(current), droplet.top, droplet.left, placed));
      end

      for (int word = 0; word < BEATS / 4; word++)
        if (frame_dense[word]) begin
          if (!covered.exists(word))
            error($sformatf("%s row %0d word %0d: flagged outside every droplet's box",
                            frame_label(current), word / 16, word % 16));
          for (int place = 16 * word; place < 16 * word + 16; place++)
            if (!own.exists(place) && seen_count(place) != 0)
              error($sformatf("%s row %0d column %0d: count %0d outside every droplet",
                              frame_label(current), place / 256, place % 256, seen_count(place)));
        end

      $display("%s: %0d engine droplets, %0d of them cut as seen (%0d unplaced), %0d too large to place in time",
               frame_label(current), engine_droplets, cut, unplaced, certain);
      cuts_least += least;
      cuts_most += engine_droplets;
    endtask

    // count checks

    static function string frame_label(input expect_t frame);
      return $sformatf("frame %0d (%s)", frame.id, slot_name[frame.slot]);
    endfunction

    static task end_output_frame(input bit aborted);
      if (current.alt_slot >= 0 && primary_misses != 0 && alternate_misses != 0)
        error($sformatf("%s matches neither %s nor %s (%0d and %0d beats differ), first: %s",
                        frame_label(current), slot_name[current.slot], slot_name[current.alt_slot],
                        primary_misses, alternate_misses, first_miss));
      if (current.alt_slot >= 0)
        $display("%s%s follows %s", frame_label(current), aborted ? " (cut)" : "",
                 (primary_misses == 0) ? slot_name[current.slot] : slot_name[current.alt_slot]);
      if (!aborted && current.alt_slot < 0) begin
        check_cut_boxes();
        if (droplet_slot[current.slot])
          check_droplets();
      end
      output_active = 0;
      last_checked = current.id;
    endtask

    static task start_output_frame();
      current = expected.pop_front();
      output_active = 1;
      output_id = current.id;
      output_beat = 0;
      latency_reported = 0;
      primary_misses = 0;
      alternate_misses = 0;
      first_miss = "";
      frame_photons[current.id] = 0;
    endtask

    static task check_beat();
      longint latency;
      logic [15:0] want;
      int photons;
      int row;
      int column;

      latency = core_cycle - (current.start + output_beat);
      if (latency < latency_min)
        latency_min = latency;
      if (latency > latency_max)
        latency_max = latency;
      if (latency != LATENCY && !latency_reported) begin
        error($sformatf("%s beat %0d left %0d cycles after it entered", frame_label(current),
                        output_beat, latency));
        latency_reported = 1;
      end

      if (cnt_sof != (output_beat == 0))
        error($sformatf("%s beat %0d: cnt_sof is %0b", frame_label(current), output_beat, cnt_sof));
      if (cnt_sor != (output_beat % 64 == 0))
        error($sformatf("%s beat %0d: cnt_sor is %0b", frame_label(current), output_beat, cnt_sor));

      frame_counts[output_beat] = cnt_data;
      if (output_beat % 4 == 0) begin
        word_dense = cnt_dense;
        frame_dense[output_beat / 4] = cnt_dense;
        word_cut = cut_word.exists(current.slot * BEATS + output_beat);
        word_missed = 0;
        if (cnt_dense) begin
          dense_words_seen++;
          if (!current.stress && !word_cut)
            error($sformatf("%s row %0d word %0d: cnt_dense within the rated load",
                            frame_label(current), output_beat / 64, (output_beat % 64) / 4));
        end else if (word_cut) begin
          error($sformatf("%s row %0d word %0d: no cnt_dense in the box of a droplet cut at its deadline",
                          frame_label(current), output_beat / 64, (output_beat % 64) / 4));
        end
      end else if (cnt_dense != word_dense) begin
        error($sformatf("%s beat %0d: cnt_dense differs within its word", frame_label(current),
                        output_beat));
      end

      photons = 0;
      for (int lane = 0; lane < 4; lane++)
        photons += int'(cnt_data[4 * lane +: 4]);
      frame_photons[current.id] += photons;

      // Every count goes to a hit, so a flagged word too holds nothing below the threshold.
      if (cnt_dense && current.alt_slot < 0)
        for (int lane = 0; lane < 4; lane++) begin
          row = output_beat / 64;
          column = 4 * (output_beat % 64) + lane;
          if (cnt_data[4 * lane +: 4] != 0 && !is_hit(current.slot, row, column))
            error($sformatf("%s row %0d column %0d: count %0d on a pixel below the threshold",
                            frame_label(current), row, column, cnt_data[4 * lane +: 4]));
        end

      if (!cnt_dense || word_cut) begin
        want = count_beat[current.slot][output_beat];
        if (current.alt_slot >= 0) begin
          if (cnt_data != want) begin
            if (primary_misses == 0 && alternate_misses == 0)
              first_miss = $sformatf("beat %0d expected %h, got %h", output_beat, want, cnt_data);
            primary_misses++;
          end
          if (cnt_data != count_beat[current.alt_slot][output_beat])
            alternate_misses++;
        end else begin
          for (int lane = 0; lane < 4; lane++) begin
            row = output_beat / 64;
            column = 4 * (output_beat % 64) + lane;
            if (!(word_cut && in_cut_box(current.slot, row, column))
                && cnt_data[4 * lane +: 4] != want[4 * lane +: 4]) begin
              error($sformatf("%s row %0d column %0d: count %0d, expected %0d",
                              frame_label(current), row, column, cnt_data[4 * lane +: 4],
                              want[4 * lane +: 4]));
              if (!word_missed)
                missed_words++;
              word_missed = 1;
            end
          end
        end
      end
    endtask

    static task check_output_cycle();
      if (!cnt_valid) begin
        if (cnt_data != '0 || cnt_sof || cnt_sor || cnt_dense)
          error($sformatf("count outputs not zero while cnt_valid is low (%h %0b%0b%0b)",
                          cnt_data, cnt_sof, cnt_sor, cnt_dense));
        if (output_active) begin
          error($sformatf("%s: cnt_valid low at beat %0d", frame_label(current), output_beat));
          end_output_frame(1);
        end
        if (expected.size() != 0 && core_cycle > expected[0].start + LATENCY + 64) begin
          error($sformatf("%s: no counts %0d cycles after its start", frame_label(expected[0]),
                          core_cycle - expected[0].start));
          void'(expected.pop_front());
        end
        return;
      end

      if (!output_active) begin
        if (!cnt_sof) begin
          error("cnt_valid high outside a frame without cnt_sof");
          return;
        end
        if (expected.size() == 0) begin
          error("counts for a frame that was not sent or was skipped");
          return;
        end
        start_output_frame();
      end

      check_beat();
      output_beat++;
      if (output_beat == BEATS)
        end_output_frame(0);
    endtask

    // register port

    static function int ack_limit(input logic [7:0] address);
      if (address[7:2] <= REG_CONFIG_STATUS[7:2])
        return 3;
      return 20;
    endfunction

    static task csr_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                           output logic [31:0] value, input int limit = -1);
      int ticket;
      if (write && address[7:2] == REG_STATUS_CLEAR[7:2] && data[0]) begin
        overflow_expected = 0;
        overflow_known = !driving;
      end
      ticket = csr_issued;
      csr_issued++;
      csr_queue.push_back('{write: write, address: address, data: data,
                            limit: (limit < 0) ? ack_limit(address) : limit});
      wait (csr_completed > ticket);
      value = csr_value;
    endtask

    static task csr_write(input logic [7:0] address, input logic [31:0] data);
      logic [31:0] ignored;
      csr_access(1, address, data, ignored);
    endtask

    static task csr_read(input logic [7:0] address, output logic [31:0] value);
      csr_access(0, address, '0, value);
    endtask

    static task expect_register(input logic [7:0] address, input logic [31:0] want,
                                input logic [31:0] mask = '1, input string note = "");
      logic [31:0] value;
      csr_read(address, value);
      if ((value & mask) != (want & mask))
        error($sformatf("register %h reads %h, expected %h (mask %h)%s", address, value, want,
                        mask, note));
    endtask

    // configuration

    static task write_config(input config_t settings);
      csr_write(REG_THRESHOLD, 32'(settings.threshold));
      csr_write(REG_ENERGY, 32'(settings.energy));
      csr_write(REG_RECIP, 32'(settings.recip));
      csr_write(REG_CONTROL, 32'(settings.enable));
    endtask

    static task commit_config(input config_t settings);
      csr_write(REG_COMMIT, 32'd1);
      committed = settings;
      have_committed = 1;
    endtask

    static task wait_delivered(input bit enabled = 1);
      logic [31:0] config_status;
      logic [31:0] status;
      for (int poll = 0; poll < 200; poll++) begin
        csr_read(REG_CONFIG_STATUS, config_status);
        if (config_status[1:0] == 2'b10) begin
          csr_read(REG_STATUS, status);
          if (status[STATUS_CONFIG_VALID] && status[STATUS_ENABLED] == enabled)
            return;
        end
      end
      finish_fail("configuration never reached the core");
    endtask

    static task configure(input config_t settings);
      write_config(settings);
      commit_config(settings);
      wait_delivered(settings.enable);
    endtask

    // waiting

    static task wait_core(input int cycles);
      repeat (cycles) @(negedge core_clk);
    endtask

    static task wait_reg(input int cycles);
      repeat (cycles) @(negedge reg_clk);
    endtask

    static task wait_started(input int id);
      while (last_started < id)
        @(negedge core_clk);
    endtask

    static task wait_input_beat(input int id, input int beat);
      while (last_started < id || (drive_id == id && driving && drive_beat <= beat))
        @(negedge core_clk);
    endtask

    static task wait_output_beat(input int id, input int beat);
      longint deadline;
      deadline = core_cycle + BEATS + 2 * LATENCY + 4096;
      while (last_checked < id && !(output_id == id && output_active && output_beat > beat)) begin
        @(negedge core_clk);
        if (core_cycle > deadline)
          finish_fail($sformatf("frame %0d never reached output beat %0d", id, beat));
      end
    endtask

    static task wait_quiet();
      longint deadline;
      deadline = core_cycle + 3 * BEATS;
      while (pending.size() != 0 || driving || expected.size() != 0 || output_active) begin
        @(negedge core_clk);
        if (core_cycle > deadline)
          finish_fail("traffic never finished");
      end
      wait_core(16);
    endtask

    static task play_frame(input int slot, input int gap, output int id, input bit stress = 0);
      bit following;
      following = driving;
      if (!have_committed || committed != slot_config[slot]) begin
        write_config(slot_config[slot]);
        commit_config(slot_config[slot]);
        wait_delivered();
      end
      if (following && !driving)
        error($sformatf("%s could not follow back to back", slot_name[slot]));
      id = queue_frame(slot, gap, 1, stress);
      wait_started(id);
    endtask

    // resets

    static task core_reset_begin();
      @(negedge core_clk);
      core_rst_n = 0;
      core_reset_at = core_cycle;
      if (!test_mode) begin
        overflow_expected = 0;
        overflow_known = 1;
      end
    endtask

    static task core_reset_end();
      @(negedge core_clk);
      core_rst_n = 1;
    endtask

    static task core_reset_pulse(input int cycles = 8);
      core_reset_begin();
      wait_core(cycles - 1);
      core_reset_end();
    endtask

    static task reg_reset_begin();
      @(negedge reg_clk);
      reg_rst_n = 0;
      reg_reset_at = reg_cycle;
      have_committed = 0;
    endtask

    static task reg_reset_end();
      @(negedge reg_clk);
      reg_rst_n = 1;
    endtask

    static task reg_reset_pulse(input int cycles = 8);
      reg_reset_begin();
      wait_reg(cycles - 1);
      reg_reset_end();
    endtask

    static task reset_both();
      monitor_on = 0;
      csr_monitor_on = 0;
      fork
        core_reset_pulse(8);
        reg_reset_pulse(8);
      join
      wait_reg(2);
      flushed_reset_at = core_reset_at;
      csr_monitor_on = 1;
      monitor_on = 1;
    endtask

    // counter checks

    static task expect_counters(input int frames, input int skipped = 0, input int framing = 0,
                                input int cuts = 0, input int cut_words = 0);
      logic [31:0] status;
      if (dense_words_seen != cut_words)
        error($sformatf("%0d words flagged on the bus, expected %0d", dense_words_seen, cut_words));
      expect_register(REG_FRAMES_DONE, frames);
      expect_register(REG_DENSE_WORDS, cut_words);
      expect_register(REG_DROPPED_RUNS, 0);
      expect_register(REG_DEADLINE_CUTS, cuts);
      expect_register(REG_LATE_WRITES, 0);
      expect_register(REG_FRAMING_ERRORS, framing);
      expect_register(REG_SKIPPED_FRAMES, skipped);
      expect_overflow_closes();
      csr_read(REG_STATUS, status);
      if (status != ((32'd1 << STATUS_CONFIG_VALID) | (32'd1 << STATUS_ENABLED)
                     | ((framing != 0) ? (32'd1 << STATUS_FRAMING_ERROR) : 32'd0)
                     | ((cut_words != 0) ? (32'd1 << STATUS_DENSE) : 32'd0)))
        error($sformatf("STATUS is %h when idle", status));
    endtask

    static task expect_overflow_closes();
      if (!overflow_known)
        error("OVERFLOW_CLOSES has no expected value, a frame was cut or the counters cleared in mid-frame");
      else
        expect_register(REG_OVERFLOW_CLOSES, (overflow_expected > 65535) ? 65535 : overflow_expected,
                        '1, " (droplets closed for overflow)");
    endtask

    static task expect_busy_status();
      logic [31:0] status;
      csr_read(REG_STATUS, status);
      if (!status[STATUS_FRAME_ACTIVE] || !status[STATUS_OUTPUT_ACTIVE])
        error($sformatf("STATUS is %h in mid-frame", status));
    endtask

    static task expect_stress_counters(input int frames);
      logic [31:0] value;
      logic [31:0] dropped;
      logic [31:0] cuts;
      if (dense_words_seen == 0)
        error("the stress frame flagged no word with cnt_dense");
      expect_register(REG_FRAMES_DONE, frames);
      expect_register(REG_DENSE_WORDS, dense_words_seen, 32'hFFFF, " (words flagged on the bus)");
      expect_register(REG_LATE_WRITES, 0);
      expect_register(REG_FRAMING_ERRORS, 0);
      csr_read(REG_DROPPED_RUNS, dropped);
      csr_read(REG_DEADLINE_CUTS, cuts);
      $display("flagged words %0d, DROPPED_RUNS %0d, DEADLINE_CUTS %0d", dense_words_seen, dropped,
               cuts);

      // overflow closes follow the model only while no run is dropped
      if (dropped == 0)
        expect_overflow_closes();
      if (dropped == 0 && cuts == 0)
        error("words were flagged with neither a dropped run nor a deadline cut");
      if (cuts_most != 0 && (dropped != 0 || cuts < cuts_least || cuts > cuts_most))
        error($sformatf("DROPPED_RUNS %0d and DEADLINE_CUTS %0d, expected none and %0d to %0d",
                        dropped, cuts, cuts_least, cuts_most));
      csr_read(REG_STATUS, value);
      if (!value[STATUS_DENSE] || value[STATUS_LATE_WRITE])
        error($sformatf("STATUS is %h after the stress frame", value));
    endtask

    // runs

    static task run_workload();
      int ids [3];
      longint photons;
      longint rate;
      longint latency;
      logic [31:0] params;
      logic [31:0] placed;

      reset_both();

      for (int index = 0; index < 3; index++)
        play_frame(index, 0, ids[index]);
      wait_input_beat(ids[2], BEATS / 2);
      expect_busy_status();
      wait_quiet();

      photons = 0;
      for (int index = 0; index < 3; index++)
        photons += frame_photons.exists(ids[index]) ? frame_photons[ids[index]] : 0;
      rate = (photons * 10000 + (3 * BEATS) / 2) / (3 * BEATS);
      csr_read(REG_PARAMS, params);
      latency = (LATENCY - latency_min > latency_max - LATENCY) ? latency_min : latency_max;
      $display("FIGURE photons_per_kcycle %0d.%0d", rate / 10, rate % 10);
      $display("FIGURE engines %0d", params[7:0]);
      $display("FIGURE latency_cycles %0d", latency);

      csr_read(REG_PHOTONS_PLACED, placed);
      if (longint'(placed) != photons)
        error($sformatf("PHOTONS_PLACED is %0d, the outputs hold %0d", placed, photons));
      expect_counters(3);
    endtask

    static task run_pair(input bit stress);
      int id;
      reset_both();
      play_frame(0, 0, id, stress);
      play_frame(1, 0, id);
      wait_input_beat(id, BEATS / 2);
      expect_busy_status();
      wait_quiet();
      if (stress)
        expect_stress_counters(2);
      else
        expect_counters(2, 0, 0, cut_boxes.size(), cut_word.size());
    endtask

    static task run_labels_short();
      int id;
      logic [31:0] dropped;
      int joins;

      csr_write(REG_STATUS_CLEAR, 32'd1);
      dense_words_seen = 0;
      play_frame(SHORT_SLOT, 0, id);
      wait_quiet();

      joins = 0;
      for (int band = 0; band < SHORT_BANDS; band++)
        for (int beat = 30; beat <= 60; beat += 2)
          joins++;
      csr_read(REG_DROPPED_RUNS, dropped);
      $display("short frame: %0d of %0d joins dropped, %0d words flagged", dropped, joins,
               dense_words_seen);
      if (dropped != 0)
        error($sformatf("DROPPED_RUNS is %0d after the short frame, expected 0", dropped));
      if (dense_words_seen != 0)
        error($sformatf("short frame: %0d words flagged, expected none", dense_words_seen));
      expect_register(REG_FRAMES_DONE, 1);
      expect_register(REG_DENSE_WORDS, 0);
      expect_register(REG_DEADLINE_CUTS, 0);
      expect_register(REG_LATE_WRITES, 0);
    endtask

    // A frame within the rated load, played at every start cycle modulo 32 after the counters
    // are cleared. Each frame follows the last after one idle cycle, and a frame is 16,384
    // beats, so the start cycle moves on by one. No frame may drop a run or flag a word.
    static task run_phases(input int slot);
      int ids [PHASES];
      bit covered [PHASES];
      int residue;
      int runs;
      int words;
      int flagged_before;
      logic [31:0] dropped;
      logic [31:0] dropped_before;
      string missed;
      string uncovered;

      csr_write(REG_STATUS_CLEAR, 32'd1);
      dense_words_seen = 0;
      flagged_before = 0;
      dropped_before = 0;
      missed = "";

      // stress frames, so that a flagged word is reported once per frame below
      play_frame(slot, 0, ids[0], 1);
      for (int phase = 1; phase < PHASES; phase++)
        ids[phase] = queue_frame(slot, 1, 1, 1);

      for (int phase = 0; phase < PHASES; phase++) begin

        // DROPPED_RUNS is read while the next frame is in its first rows, which hold no hits
        if (phase + 1 < PHASES)
          wait_started(ids[phase + 1]);
        else
          wait_quiet();
        csr_read(REG_DROPPED_RUNS, dropped);
        runs = int'(dropped) - int'(dropped_before);
        dropped_before = dropped;

        wait_output_beat(ids[phase], BEATS);
        words = dense_words_seen - flagged_before;
        flagged_before = dense_words_seen;

        residue = int'(start_cycle[ids[phase]] % PHASES);
        covered[residue] = 1;
        $display("%s start residue %0d: DROPPED_RUNS %0d, %0d words flagged", slot_name[slot], residue,
                 runs, words);
        if (runs != 0 || words != 0)
          missed = {missed, $sformatf(" %0d (%0d runs, %0d words)", residue, runs, words)};
      end
      wait_quiet();

      uncovered = "";
      for (int phase = 0; phase < PHASES; phase++)
        if (!covered[phase])
          uncovered = {uncovered, $sformatf(" %0d", phase)};
      if (uncovered != "")
        error($sformatf("%s: no frame started at residues%s", slot_name[slot], uncovered));
      if (missed != "")
        error($sformatf("%s: runs dropped or words flagged at start residues%s", slot_name[slot], missed));
      expect_register(REG_FRAMES_DONE, PHASES);
      expect_register(REG_DENSE_WORDS, dense_words_seen, 32'hFFFF, " (words flagged on the bus)");
      expect_register(REG_DEADLINE_CUTS, 0);
      expect_register(REG_LATE_WRITES, 0);
      if (dropped == 0)
        expect_overflow_closes();
    endtask

    static task run_deadline();
      int id;
      reset_both();
      play_frame(0, 0, id, 1);
      play_frame(2, 0, id, 1);
      play_frame(1, 0, id);
      wait_input_beat(id, BEATS / 2);
      expect_busy_status();
      wait_quiet();
      expect_stress_counters(3);
    endtask

    static task run_frames(input int frames);
      int id;
      reset_both();
      for (int slot = 0; slot < frames; slot++)
        play_frame(slot, 0, id);
      wait_quiet();
      expect_counters(frames);
    endtask

    static task run_slots(input int slots [$]);
      int id;
      reset_both();
      foreach (slots[index])
        play_frame(slots[index], 0, id);
      wait_quiet();
      expect_counters(slots.size());
    endtask

    // Frames far above the rated load, back to back with rising density, the first few each
    // behind a rated frame, whose last closes then meet the dense frame's labeling. Any word
    // of these frames may be cut short, but then it must be flagged before it is read, and
    // every word without the flag holds the model's counts.
    static task run_dense(input int first, input int frames);
      int id;
      int played;
      logic [31:0] status;
      logic [31:0] dropped;
      logic [31:0] cuts;
      logic [31:0] late;

      reset_both();
      dense_words_seen = 0;
      played = 0;
      for (int slot = first; slot < first + frames; slot++) begin
        if (slot - first < RATED_AHEAD) begin
          play_frame((slot == first) ? WORKLOAD_SLOT : BLOCKS_SLOT, 0, id, 1);
          played++;
        end
        play_frame(slot, 0, id, 1);
        played++;
      end
      wait_quiet();

      expect_register(REG_FRAMES_DONE, played);
      expect_register(REG_DENSE_WORDS, dense_words_seen, 32'hFFFF, " (words flagged on the bus)");
      expect_register(REG_FRAMING_ERRORS, 0);
      csr_read(REG_DROPPED_RUNS, dropped);
      csr_read(REG_DEADLINE_CUTS, cuts);
      csr_read(REG_LATE_WRITES, late);
      $display("dense frames: flagged words %0d, DROPPED_RUNS %0d, DEADLINE_CUTS %0d, LATE_WRITES %0d",
               dense_words_seen, dropped, cuts, late);
      csr_read(REG_STATUS, status);
      if (status[STATUS_DENSE] != (dense_words_seen != 0) || status[STATUS_LATE_WRITE] != (late != 0)
          || status[STATUS_FRAMING_ERROR])
        error($sformatf("STATUS is %h after the dense frames", status));
    endtask

    // Dense frames in which merged droplets keep closing for overflow, each the first frame
    // after a reset, so that it takes the labels in their order after reset. The noise frame
    // needs that order to absorb a merged root while its members wait, and it plays first
    // because the checkerboards can reach the error limit. Flagged words are allowed, and
    // every other word must hold the model's counts.
    static task run_chains();
      int id;
      logic [31:0] status;
      logic [31:0] dropped;
      logic [31:0] cuts;
      logic [31:0] late;

      for (int slot = CHAIN_SLOT; slot < CHAIN_SLOT + CHAIN_FRAMES; slot++) begin
        reset_both();
        dense_words_seen = 0;
        missed_words = 0;
        play_frame(slot, 0, id, 1);
        wait_quiet();

        expect_register(REG_FRAMES_DONE, 1);
        expect_register(REG_DENSE_WORDS, dense_words_seen, 32'hFFFF, " (words flagged on the bus)");
        expect_register(REG_FRAMING_ERRORS, 0);
        csr_read(REG_DROPPED_RUNS, dropped);
        csr_read(REG_DEADLINE_CUTS, cuts);
        csr_read(REG_LATE_WRITES, late);
        $display("%s: flagged words %0d, unflagged words off the model %0d, DROPPED_RUNS %0d, DEADLINE_CUTS %0d, LATE_WRITES %0d",
                 slot_name[slot], dense_words_seen, missed_words, dropped, cuts, late);
        if (dropped == 0)
          expect_overflow_closes();
        csr_read(REG_STATUS, status);
        if (status[STATUS_DENSE] != (dense_words_seen != 0) || status[STATUS_LATE_WRITE] != (late != 0)
            || status[STATUS_FRAMING_ERROR])
          error($sformatf("STATUS is %h after %s", status, slot_name[slot]));
      end
    endtask

    // Labels held at the end of row 255 and runs started by row 0 of the next frame, in the
    // pairs below. Each frame holds row 0 of one pair and row 255 of the next, and slots 2
    // and 3 take turns, so a slot is rebuilt once its frame has left the east bus. Together
    // the two rows never hold more than 128 live droplets, so no pair may drop a run, with or
    // without idle cycles between the frames. With 128 and 128 every label is held when row 0
    // starts. The last band then checks that the pass closes in column order.
    static task run_frame_boundary();
      int held [7] = '{64, 65, 73, 74, 128, 128, 64};
      int started [7] = '{64, 64, 64, 64, 128, 128, 128};
      int gap [7] = '{0, 0, 0, 0, 0, 64, 0};
      int id;
      int slot;
      logic [31:0] dropped;

      reset_both();
      dense_words_seen = 0;
      make_boundary_frame(2, MERGE_CONFIG, 0, held[0], $sformatf("row 255 of %0d singles", held[0]));
      play_frame(2, 0, id);
      for (int pair = 0; pair < 7; pair++) begin
        slot = 2 + (pair + 1) % 2;
        if (pair > 0)
          wait_output_beat(id - 1, BEATS);
        make_boundary_frame(slot, MERGE_CONFIG, started[pair], (pair < 6) ? held[pair + 1] : 0,
                            $sformatf("row 0 of %0d singles after %0d, gap %0d", started[pair],
                                      held[pair], gap[pair]));
        play_frame(slot, gap[pair], id);
      end
      wait_quiet();

      csr_read(REG_DROPPED_RUNS, dropped);
      $display("frame boundary: DROPPED_RUNS %0d, %0d words flagged", dropped, dense_words_seen);
      if (dropped != 0)
        error($sformatf("frame boundary: DROPPED_RUNS is %0d, expected 0", dropped));
      if (dense_words_seen != 0)
        error($sformatf("frame boundary: %0d words flagged, expected none", dense_words_seen));
      expect_register(REG_FRAMES_DONE, 8);
      expect_register(REG_DENSE_WORDS, 0);
      expect_register(REG_DEADLINE_CUTS, 0);
      expect_register(REG_LATE_WRITES, 0);
      expect_last_band();
    endtask

    // After the pairs above the label pools no longer run in column order, so closing the
    // last band in label order would split the two lanes over distant words.
    static task expect_last_band();
      int id;
      csr_write(REG_STATUS_CLEAR, 32'd1);
      dense_words_seen = 0;
      make_last_band(2, MERGE_CONFIG);
      play_frame(2, 0, id);
      wait_quiet();
      $display("last band: %0d words flagged", dense_words_seen);
      expect_register(REG_FRAMES_DONE, 1);
      expect_register(REG_DENSE_WORDS, 0);
      expect_register(REG_DROPPED_RUNS, 0);
      expect_register(REG_LATE_WRITES, 0);
      if (dense_words_seen != 0)
        error($sformatf("last band: %0d words flagged", dense_words_seen));
    endtask

    static task run_frame_edges();
      int id;
      reset_both();

      play_frame(0, 0, id);
      play_frame(0, 700, id);
      play_frame(1, 0, id);
      play_frame(0, 0, id);
      play_frame(1, 30, id);
      wait_quiet();
      expect_counters(5);
    endtask

    static task run_config();
      config_t staged;
      logic [31:0] value;
      int id;

      reset_both();

      // commit while config_a is received
      configure(slot_config[0]);
      id = queue_frame(0, 0);
      wait_input_beat(id, BEATS / 4);
      write_config(slot_config[1]);
      commit_config(slot_config[1]);
      wait_delivered();

      // staging without commit stays out of the next frame
      staged = slot_config[0];
      staged.threshold = (staged.threshold > 16'd50000) ? staged.threshold - 16'd1000
                                                        : staged.threshold + 16'd1000;
      csr_write(REG_THRESHOLD, 32'(staged.threshold));
      if (!driving || drive_id != id)
        error("config_a ended before config_b was ready");
      id = queue_frame(1, 0);
      wait_started(id);
      csr_write(REG_ENERGY, 32'(staged.energy));
      csr_write(REG_RECIP, 32'(staged.recip));
      csr_write(REG_CONTROL, 32'(staged.enable));
      expect_register(REG_CONFIG_STATUS, 32'h2);

      // two quick commits, the second wins
      csr_write(REG_COMMIT, 32'd1);
      csr_write(REG_THRESHOLD, 32'(slot_config[0].threshold));
      csr_write(REG_COMMIT, 32'd1);
      committed = slot_config[0];
      csr_read(REG_CONFIG_STATUS, value);
      $display("CONFIG_STATUS after the second commit: %h", value);
      wait_delivered();
      id = queue_frame(0, 0);
      wait_started(id);
      wait_quiet();

      expect_register(REG_THRESHOLD, 32'(slot_config[0].threshold));
      expect_register(REG_ENERGY, 32'(slot_config[0].energy));
      expect_register(REG_RECIP, 32'(slot_config[0].recip));
      expect_register(REG_CONTROL, 32'h1);
      expect_register(REG_CONFIG_STATUS, 32'h2);
      expect_counters(3);
    endtask

    static task commit_and_reset(input bit core_side, input int delay);
      fork
        csr_write(REG_COMMIT, 32'd1);
        begin
          @(negedge reg_clk);
          while (!(csr_phase == PHASE_REQUEST && csr_ack))
            @(negedge reg_clk);
          wait_reg(delay);
          if (core_side)
            core_reset_pulse(8);
          else
            reg_reset_pulse(8);
        end
      join
    endtask

    static task run_reset_core();
      int id;
      logic [31:0] value;
      realtime released;

      reset_both();

      // reset in mid-frame
      configure(slot_config[0]);
      id = queue_frame(0, 0, 1, 0, LATENCY + 200);
      wait_input_beat(id, LATENCY + 100);
      core_reset_pulse(8);
      wait_input_beat(id, LATENCY + 199);
      wait_core(LATENCY + 64);
      wait_delivered();
      // The 92 or fewer beats that follow the reset arrive outside a frame and count as errors.
      csr_read(REG_FRAMING_ERRORS, value);
      if (value == 0 || value > 92)
        error($sformatf("FRAMING_ERRORS is %0d after the beats that followed the reset", value));
      csr_write(REG_STATUS_CLEAR, 32'd1);
      play_frame(0, 0, id);
      wait_quiet();
      expect_counters(1);

      // access in the first cycle after a core reset
      core_reset_pulse(8);
      csr_access(0, REG_FRAMES_DONE, '0, value, 1000);
      if (value != 0)
        error($sformatf("FRAMES_DONE is %0d after a core reset", value));
      wait_reg(16);
      wait_delivered();

      // long reset: reg side answers, status waits
      core_reset_begin();
      wait_reg(4);
      expect_register(REG_ID, ID_VALUE);
      expect_register(REG_THRESHOLD, 32'(slot_config[0].threshold));
      expect_register(REG_CONFIG_STATUS, 32'h0, 32'h2, " (core in reset)");
      fork
        csr_access(0, REG_STATUS, '0, value, 1000);
        begin
          wait_reg(20);
          core_reset_end();
          released = $realtime;
        end
      join
      if (csr_ack_time <= released)
        error("a status read was answered while the core was in reset");
      wait_delivered();

      // reset swept over a configuration transfer
      for (int delay = 0; delay <= 12; delay++) begin
        int slot;
        slot = (delay % 2 == 0) ? 5 : 4;
        write_config(slot_config[slot]);
        commit_and_reset(1, delay);
        committed = slot_config[slot];
        wait_reg(16);
        wait_delivered();
        id = queue_frame(slot, 0, 1, 0, 4 * 64);
        wait_output_beat(id, 5 * 64);
      end
      core_reset_pulse(8);
      wait_reg(16);
      wait_delivered();
      wait_quiet();
      expect_register(REG_FRAMES_DONE, 0);
    endtask

    static task run_reset_reg();
      int id;
      int probe;
      logic [31:0] value;
      realtime released;

      make_probe(3, slot_config[0], "probe under random_1");
      reset_both();

      // resets in mid-traffic, with a request held across one
      configure(slot_config[0]);
      id = queue_frame(0, 0);
      probe = queue_frame(3, 0, 1, 0, 4 * 64);
      wait_input_beat(id, BEATS / 4);
      reg_reset_begin();
      fork
        begin
          wait_reg(2);
          csr_access(0, REG_ID, '0, value, 100);
        end
        begin
          wait_reg(7);
          reg_reset_end();
          released = $realtime;
        end
      join
      if (csr_ack_time <= released)
        error("csr_ack rose while reg_rst_n was low");
      if (value != ID_VALUE)
        error($sformatf("ID read across the reset returned %h", value));

      wait_input_beat(id, BEATS / 2);
      reg_reset_pulse(8);
      csr_access(0, REG_THRESHOLD, '0, value, 8);
      if (value != 0)
        error($sformatf("THRESHOLD is %h in the first access after the reset", value));
      expect_register(REG_ENERGY, 0);
      expect_register(REG_RECIP, 0);
      expect_register(REG_CONTROL, 0);
      expect_register(REG_COMMIT, 0);
      wait_reg(4);
      expect_register(REG_CONFIG_STATUS, 32'h2);
      expect_register(REG_ID, ID_VALUE);
      wait_output_beat(probe, 5 * 64);
      expect_register(REG_DENSE_WORDS, 0);
      expect_register(REG_LATE_WRITES, 0);
      expect_register(REG_SKIPPED_FRAMES, 0);

      // reset swept over a configuration transfer
      for (int delay = 0; delay <= 12; delay++) begin
        int old_slot;
        int new_slot;
        old_slot = (delay % 2 == 0) ? 4 : 5;
        new_slot = (delay % 2 == 0) ? 5 : 4;
        core_reset_pulse(8);
        wait_reg(4);
        configure(slot_config[old_slot]);
        write_config(slot_config[new_slot]);
        commit_and_reset(0, delay);
        wait_reg(4);
        expect_register(REG_CONFIG_STATUS, 32'h2, 32'h3, " (after a reg reset)");
        id = queue_frame(new_slot, 0, 1, 0, 4 * 64, old_slot);
        wait_output_beat(id, 5 * 64);
      end
      core_reset_pulse(8);
      wait_quiet();
    endtask

    static task run_framing();
      int id;
      int drops;
      logic [31:0] value;

      reset_both();

      // skipped frame
      void'(queue_frame(0, 0, 0, 0, 64));
      wait_core(LATENCY + 200);
      expect_register(REG_SKIPPED_FRAMES, 1);
      expect_register(REG_FRAMES_DONE, 0);
      expect_register(REG_FRAMING_ERRORS, 0);

      // errors inside a frame, placed on beats whose pixels are all zero
      drops = 0;
      for (int beat = 3000; beat < BEATS && drops < 3; beat++)
        if (beat % 64 != 0 && pixel_beat[0][beat] == '0) begin
          fault_drop[beat] = 1;
          drops++;
        end
      if (drops != 3)
        finish_fail("random_0 has too few empty beats for the gap test");
      fault_sor[5007] = 1;
      fault_sor[6400] = 1;
      fault_sof[9003] = 1;
      configure(slot_config[0]);
      fault_frame = next_id;
      id = queue_frame(0, 0);

      // errors between frames
      void'(queue_request(KIND_STRAY_VALID, 0, 5, 0, 0, 1));
      void'(queue_request(KIND_STRAY_SOF, 0, 5, 0, 0, 1));
      wait_quiet();

      expect_register(REG_FRAMING_ERRORS, 3 + 2 + 1 + 2);
      csr_read(REG_STATUS, value);
      if (!value[STATUS_FRAMING_ERROR])
        error($sformatf("STATUS is %h after framing errors", value));
      expect_register(REG_SKIPPED_FRAMES, 1);
      expect_register(REG_FRAMES_DONE, 1);

      csr_write(REG_STATUS_CLEAR, 32'd1);
      expect_counters(0);

      // a stray valid level long enough to saturate FRAMING_ERRORS
      void'(queue_request(KIND_STRAY_VALID, 0, 5, 0, 0, 65536 + 40));
      while (pending.size() != 0 || driving)
        @(negedge core_clk);
      wait_quiet();
      expect_register(REG_FRAMING_ERRORS, 32'hFFFF, '1, " (saturated)");
      csr_write(REG_STATUS_CLEAR, 32'd1);
      expect_counters(0);
    endtask

    static task run_registers();
      logic [31:0] value;
      logic [31:0] params;
      int id;
      logic [7:0] read_only [13] = '{REG_ID, REG_PARAMS, REG_CONFIG_STATUS, REG_STATUS,
                                      REG_FRAMES_DONE, REG_DENSE_WORDS, REG_DROPPED_RUNS,
                                      REG_DEADLINE_CUTS, REG_LATE_WRITES, REG_FRAMING_ERRORS,
                                      REG_PHOTONS_PLACED, REG_SKIPPED_FRAMES,
                                      REG_OVERFLOW_CLOSES};
      logic [7:0] unmapped [5] = '{8'h4C, 8'h50, 8'h80, 8'hC4, 8'hFC};

      reset_both();

      // random start, then both resets together
      monitor_on = 0;
      csr_monitor_on = 0;
      driver_on = 0;
      fork
        repeat (400) begin
          @(negedge core_clk);
          pix_data = {$urandom, $urandom};
          pix_valid = $urandom_range(0, 1);
          pix_sof = ($urandom_range(0, 15) == 0);
          pix_sor = $urandom_range(0, 1);
        end
        repeat (50) begin
          @(negedge reg_clk);
          csr_req = $urandom_range(0, 1);
          csr_we = $urandom_range(0, 1);
          csr_addr = 8'($urandom_range(0, 8'h48));
          csr_wdata = $urandom;
        end
      join
      csr_req = 0;
      csr_we = 0;
      csr_addr = '0;
      csr_wdata = '0;
      @(negedge core_clk);
      pix_data = '0;
      pix_valid = 0;
      pix_sof = 0;
      pix_sor = 0;
      driver_on = 1;
      reset_both();

      // reset values
      expect_register(REG_ID, ID_VALUE);
      csr_read(REG_PARAMS, params);
      if (params != 32'h0000_0203)
        error($sformatf("PARAMS is %h", params));
      for (logic [7:0] address = REG_CONTROL; address <= REG_OVERFLOW_CLOSES; address += 4)
        expect_register(address, 0, '1, " after reset");

      // access types
      foreach (unmapped[index]) begin
        csr_write(unmapped[index], '1);
        expect_register(unmapped[index], 0, '1, " (unmapped)");
      end
      foreach (read_only[index])
        csr_write(read_only[index], '1);
      expect_register(REG_ID, ID_VALUE);
      expect_register(REG_PARAMS, params);
      for (logic [7:0] address = REG_CONFIG_STATUS; address <= REG_SKIPPED_FRAMES; address += 4)
        expect_register(address, 0, '1, " after a write to a read-only register");
      expect_register(REG_OVERFLOW_CLOSES, 0, '1, " after a write to a read-only register");
      csr_write(REG_COMMIT, 32'hFFFF_FFFE);
      expect_register(REG_COMMIT, 0);
      expect_register(REG_CONFIG_STATUS, 0);
      csr_write(REG_STATUS_CLEAR, 32'hFFFF_FFFE);
      expect_register(REG_STATUS_CLEAR, 0);

      for (int pattern = 0; pattern < 4; pattern++) begin
        logic [31:0] data;
        data = (pattern == 0) ? 32'hFFFF_FFFF : (pattern == 1) ? 32'h5555_5555 :
               (pattern == 2) ? 32'hAAAA_AAAA : 32'h0000_0000;
        csr_write(REG_CONTROL, data);
        csr_write(REG_THRESHOLD, ~data);
        csr_write(REG_ENERGY, data);
        csr_write(REG_RECIP, ~data);
        expect_register(REG_CONTROL, data & 32'h1);
        expect_register(REG_THRESHOLD, ~data & 32'hFFFF);
        expect_register(REG_ENERGY, data & 32'hFFFF);
        expect_register(REG_RECIP, ~data & 32'hFF_FFFF);
      end
      expect_register(REG_ID | 8'h3, ID_VALUE, '1, " (address bits 1 and 0 set)");
      csr_write(REG_THRESHOLD | 8'h2, 32'h1234);
      expect_register(REG_THRESHOLD, 32'h1234);
      expect_register(REG_CONFIG_STATUS, 0);

      // a disabled configuration skips frames
      write_config(slot_config[0]);
      csr_write(REG_CONTROL, 0);
      csr_write(REG_COMMIT, 1);
      wait_delivered(0);
      csr_read(REG_STATUS, value);
      if (value != (32'd1 << STATUS_CONFIG_VALID))
        error($sformatf("STATUS is %h with a disabled configuration", value));
      void'(queue_frame(0, 0, 0, 0, 1));
      wait_core(LATENCY + 100);
      expect_register(REG_SKIPPED_FRAMES, 1);

      // frame after the register tests
      play_frame(0, 0, id);
      wait_input_beat(id, BEATS / 2);
      expect_busy_status();
      wait_quiet();
      expect_counters(1, 1);

      // Test mode clocks both domains from scan_clk and holds their resets inactive. The
      // status read crosses into the core and back, so it needs the core's clock too.
      @(negedge reg_clk);
      test_mode = 1;
      wait_reg(4);
      expect_register(REG_ID, ID_VALUE, '1, " in test mode");
      csr_write(REG_THRESHOLD, 32'h0BAD);
      expect_register(REG_THRESHOLD, 32'h0BAD, '1, " in test mode");
      expect_register(REG_FRAMES_DONE, 1, '1, " in test mode");
      fork
        core_reset_pulse(8);
        reg_reset_pulse(8);
      join
      wait_reg(4);
      expect_register(REG_THRESHOLD, 32'h0BAD, '1, " after resets in test mode");
      expect_register(REG_FRAMES_DONE, 1, '1, " after resets in test mode");
      @(negedge reg_clk);
      test_mode = 0;
      wait_reg(4);
      expect_register(REG_THRESHOLD, 32'h0BAD, '1, " after test mode");
      expect_counters(1, 1);

      csr_write(REG_STATUS_CLEAR, 32'd1);
      expect_counters(0);
      expect_register(REG_PHOTONS_PLACED, 0);

      // The hazard frame follows a core reset, so that its droplets take the labels in their
      // order after reset, in which more of its vertical bands fill the close lanes' queues.
      core_reset_pulse(8);
      wait_reg(16);
      wait_delivered();
      play_frame(1, 0, id);
      wait_quiet();
      expect_counters(1);
      csr_write(REG_STATUS_CLEAR, 32'd1);
      expect_counters(0);
    endtask

  endclass

  // watchdog, whose limit the run selection sets at time 0
  longint watchdog_cycles = WATCHDOG_CYCLES;

  initial begin
    #1;
    #(watchdog_cycles * core_period);
    steps::finish_fail("watchdog expired");
  end

  // Inputs are driven and outputs sampled at the falling edge. For registered outputs this
  // equals sampling at the rising edge, and it keeps the bench clear of the clock mux delta.
  always @(negedge core_clk) if (driver_on) begin
    if (!driving && pending.size() != 0 && idle_run >= pending[0].gap) begin
      active = pending.pop_front();
      driving = 1;
      drive_id = active.id;
      drive_beat = 0;
      last_started = active.id;
      start_cycle[active.id] = core_cycle;
      if (active.kind == KIND_FRAME && active.taken) begin
        expected.push_back('{id: active.id, slot: active.slot, alt_slot: active.alt_slot,
                             stress: active.stress, start: core_cycle});
        if (active.beats == BEATS)
          overflow_expected += slot_overflow[active.slot];
        else
          overflow_known = 0;
      end
    end

    if (driving) begin
      case (active.kind)
        KIND_FRAME: begin
          pix_data = pixel_beat[active.slot][drive_beat];
          pix_valid = 1;
          pix_sof = (drive_beat == 0);
          pix_sor = (drive_beat % 64 == 0);
          if (active.id == fault_frame) begin
            if (fault_drop.exists(drive_beat)) begin
              pix_data = '0;
              pix_valid = 0;
            end
            if (fault_sor.exists(drive_beat))
              pix_sor = !pix_sor;
            if (fault_sof.exists(drive_beat))
              pix_sof = 1;
          end
        end
        KIND_STRAY_VALID: begin
          pix_data = '0;
          pix_valid = 1;
          pix_sof = 0;
          pix_sor = 0;
        end
        default: begin
          pix_data = '0;
          pix_valid = 0;
          pix_sof = 1;
          pix_sor = 0;
        end
      endcase
      drive_beat++;
      if (drive_beat == active.beats)
        driving = 0;
      idle_run = 0;
    end else begin
      pix_data = '0;
      pix_valid = 0;
      pix_sof = 0;
      pix_sor = 0;
      idle_run++;
    end
  end

  // count monitor
  always @(negedge core_clk) begin
    if (monitor_on) begin
      if (core_reset_at != flushed_reset_at) begin
        if (output_active)
          steps::end_output_frame(1);
        expected.delete();
        flushed_reset_at = core_reset_at;
      end
      if (core_cycle >= core_reset_at + 3)
        steps::check_output_cycle();
    end
  end

  // register port monitor
  always @(negedge reg_clk) begin
    if (csr_monitor_on) begin
      if (!csr_ack && csr_rdata != '0)
        steps::error($sformatf("csr_rdata is %h while csr_ack is low", csr_rdata));
      if (!reg_rst_n && reg_cycle >= reg_reset_at + 3 && csr_ack)
        steps::error("csr_ack high while reg_rst_n is low");
      if (csr_phase == PHASE_IDLE && csr_ack)
        steps::error("csr_ack high without a request");
    end
  end

  // register port requester
  initial forever begin
    @(negedge reg_clk);
    if (csr_queue.size() != 0) begin
      access = csr_queue.pop_front();
      csr_req = 1;
      csr_we = access.write;
      csr_addr = access.address;
      csr_wdata = access.data;
      csr_phase = PHASE_REQUEST;

      csr_waited = 0;
      do begin
        @(negedge reg_clk);
        csr_waited++;
        if (csr_waited == access.limit + 1)
          steps::error($sformatf("no csr_ack within %0d reg_clk cycles (address %h)",
                                 access.limit, access.address));
        if (csr_waited > 4000)
          steps::finish_fail($sformatf("csr_ack never came (address %h)", access.address));
      end while (!csr_ack);
      csr_ack_time = $realtime;
      csr_value = csr_rdata;

      @(negedge reg_clk);
      csr_req = 0;
      csr_we = 0;
      csr_addr = '0;
      csr_wdata = '0;
      csr_phase = PHASE_RELEASE;

      csr_waited = 0;
      while (csr_ack) begin
        @(negedge reg_clk);
        csr_waited++;
        if (csr_waited > 40)
          steps::finish_fail($sformatf("csr_ack stays high after csr_req fell (address %h)",
                                       access.address));
      end
      csr_phase = PHASE_IDLE;
      csr_completed++;
    end
  end

  // run selection
  initial begin
    string test;
    string dir;
    string names [$];
    string added [$];

    if ($value$plusargs("cases=%s", dir))
      cases_dir = dir;
    if (!$value$plusargs("test=%s", test))
      steps::finish_fail("no +test given");
    $display("test %s, core_clk period %0.3f ns", test, core_period);

    case (test)
      "workload":    names = '{"workload_0", "workload_1", "workload_2"};
      "shapes":      names = '{"shapes", "random_0"};
      "singles":     names = '{"singles"};
      "blocks":      names = '{"blocks"};
      "frame_edges": names = '{"edges_a", "edges_b"};
      "exhaust":     names = '{"exhaust", "random_1"};
      "deadline":    names = '{"deadline", "random_2"};
      "config":      names = '{"config_a", "config_b"};
      "reset_core":  names = '{"random_3"};
      "reset_reg":   names = '{"random_1"};
      "framing":     names = '{"random_0"};
      "registers":   names = '{"random_0", "hazards"};
      default:       steps::finish_fail({"unknown test ", test});
    endcase
    foreach (names[index])
      steps::load_case(names[index], index);
    case (test)
      "singles": begin
        added = '{"merge_rate", "fold", "merge_pairs", "label_chains", "chain_a", "chain_b"};
        watchdog_cycles += PHASE_CASES * PHASES * (BEATS + 1);
      end
      "exhaust": begin
        for (int k = 0; k < DENSE_FRAMES; k++)
          added.push_back($sformatf("dense_%0d", k));
        added.push_back("workload_0");
        added.push_back("blocks");
        added.push_back("dense_reset");
        added.push_back("checker_band");
        added.push_back("checker_frame");
      end
      default:   ;
    endcase
    foreach (added[index])
      steps::load_case(added[index], ADDED_SLOT + index);
    steps::make_probe(4, PROBE_P, "probe under P");
    steps::make_probe(5, PROBE_Q, "probe under Q");

    // photon_limit holds 255 photons, which need 510 engine cycles against at most 198
    if (test == "shapes")
      steps::expect_cut(0, 14, 116, 17, 119);
    if (test == "singles") begin
      steps::make_heavy_singles(1, CUT_CONFIG, "heavy singles");
      steps::make_peak_frame(2, PEAK_CONFIG, "peak frame");
      steps::make_merge_frame(3, MERGE_CONFIG, "merge frame");
      for (int slot = 1; slot < 4; slot++) begin
        steps::find_droplets(slot);
        steps::place_droplets(slot);
      end
    end
    if (test == "blocks") begin
      steps::make_window_frame(1, PEAK_CONFIG, "window frame");
      steps::make_join_frame(2, MERGE_CONFIG, "join frame");
      steps::make_prefetch_frame(3, MERGE_CONFIG, "prefetch frame");
      for (int slot = 1; slot < 4; slot++) begin
        steps::find_droplets(slot);
        steps::place_droplets(slot);
      end
    end
    if (test == "exhaust") begin
      steps::make_short_frame(SHORT_SLOT, slot_config[0], "short frame");
      steps::find_droplets(SHORT_SLOT);
      steps::place_droplets(SHORT_SLOT);
    end
    if (test == "deadline") begin
      steps::find_droplets(0);
      steps::make_cut_frame(2, CUT_CONFIG, "cut frame");
      steps::find_droplets(2);
      steps::place_droplets(2);
    end

    case (test)
      "workload":    steps::run_workload();
      "shapes":      steps::run_pair(0);
      "singles":     begin
        steps::run_slots('{0, 1, 2, 3, ADDED_SLOT, ADDED_SLOT + 1, ADDED_SLOT + 2});
        for (int slot = PHASE_SLOT; slot < PHASE_SLOT + PHASE_CASES; slot++)
          steps::run_phases(slot);
      end
      "blocks":      steps::run_frames(4);
      "frame_edges": steps::run_frame_edges();
      "exhaust":     begin
        steps::run_pair(1);
        steps::run_frame_boundary();
        steps::run_labels_short();
        steps::run_dense(ADDED_SLOT, DENSE_FRAMES);
        steps::run_chains();
      end
      "deadline":    steps::run_deadline();
      "config":      steps::run_config();
      "reset_core":  steps::run_reset_core();
      "reset_reg":   steps::run_reset_reg();
      "framing":     steps::run_framing();
      "registers":   steps::run_registers();
      default:       ;
    endcase
    steps::finish_run();
  end

endmodule
