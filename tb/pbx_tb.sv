// Ponza-PBX top-level testbench
`timescale 1ns/1ps
// The core_clk period is a plusarg, so Verilator can't prove the clock delays nonzero
// verilator lint_off ZERODLY

module pbx_tb;

  localparam realtime RING_PERIOD = 1.0;
  localparam realtime SCAN_PERIOD = 10.0;
  localparam realtime SAMPLE_LEAD = 0.02;
  localparam realtime DRIVE_LAG = 0.05;
  localparam int QUEUE_DEPTH = 64;
  localparam int BUCKET_DEPTH = 128;
  localparam int LINK_LEAD = 512;
  localparam int HISTORY = 32;
  localparam int MAX_REPORTS = 40;
  localparam int CREDIT_LIMIT = 127;
  localparam int REFRESH_CYCLES = 256;

  // Stream geometry modes
  localparam int GEOMETRY_MIXED = 0;
  localparam int GEOMETRY_LOCAL = 1;
  localparam int GEOMETRY_LOCAL_PAIR = 2;
  localparam int GEOMETRY_REMOTE = 3;
  localparam int GEOMETRY_WITH_LOCAL = 4;
  localparam int GEOMETRY_REMOTE_ANY = 5;
  localparam int GEOMETRY_RANGES = 6;

  // Ring slot policies of the die model
  localparam int SLOT_NORMAL = 0;
  localparam int SLOT_GRANT = 1;
  localparam int SLOT_FLOOD = 2;

  // Model queue item kinds
  localparam int ITEM_RECORD = 0;
  localparam int ITEM_WATERMARK = 1;
  localparam int ITEM_RESERVED = 2;
  localparam int ITEM_MAP = 3;

  // Test-mode checks
  localparam int SHIFT_LEAD_EDGES = 6;
  localparam int SHIFT_SEQUENCE = 8;
  localparam realtime PULSE_WINDOW = 10.0;
  localparam int SHIFT_MIN_MOVES = 4;
  localparam int RING_BLOCK_EDGE = 6;
  localparam int HELD_RECORDS = 60;
  localparam int CAPTURE_TRIGGERS = 4;

  // Entry flits right after a ring reset, edges counted from the rise of ring_rst_n. The ring stop may still
  // be in reset up to RING_RESET_EDGE, when its synchronizer resolves late.
  localparam int RING_RESET_EDGE = 3;
  localparam int RING_TAKE_EDGE = 19;
  localparam int RESTART_RESET_CYCLES = 10;
  localparam int RESTART_CONFIG_EDGE = 3;
  localparam int RESTART_LAST_EDGE = RING_TAKE_EDGE + 2;

  // Merge rate behind a leaving record
  localparam int MERGE_FAR_TAGS = 1000;
  // Most tags from one marker or record to the next on the primitive link
  localparam int LINK_GAP = 64;

  typedef struct {
    int           serial;
    logic [1:0]   origin;
    logic         ghost;
    logic         sizing;
    logic [255:0] data;
    logic [191:0] entry;
    logic [3:0]   mask;
  } prim_item_t;

  typedef struct {
    int           die;
    logic         marker;
    logic [15:0]  tag;
    logic [191:0] entry;
    logic         optional;
  } copy_t;

  typedef struct {
    logic [191:0] entry;
    logic         optional;
    logic         sizing;
    int           source;
    realtime      accepted_at;
  } expect_t;

  typedef struct {
    int           sender;
    int           kind;
    logic [191:0] entry;
  } model_item_t;

  typedef struct {
    int           die;
    int           at;
  } arrival_t;

  typedef struct {
    int           die;
    logic [15:0]  tag;
    realtime      at;
  } watermark_t;

  typedef struct {
    logic [223:0] flit;
    int           sender;
    logic         error_flit;
  } config_item_t;

  typedef struct {
    logic [223:0] flit;
    logic         pass;
    logic         care;
    logic         granted;
    logic         throttled;
    logic         matched;
    logic         fresh;
  } slot_t;

  // Ports
  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [1:0]   die_id = 2'd0;
  logic         prim_valid = 1'b0;
  logic         prim_ready;
  logic [255:0] prim_data = '0;
  logic         bin_valid;
  logic         bin_ready = 1'b0;
  logic [191:0] bin_data;
  logic [223:0] ring_in_flit = '0;
  logic [223:0] ring_out_flit;
  logic         ring_error;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic         scan_trigger = 1'b0;
  logic [7:0]   scan_core_in = '0;
  logic [7:0]   scan_core_out;
  logic [3:0]   scan_ring_in = '0;
  logic [3:0]   scan_ring_out;

  // Pin copies of the driven inputs
  logic pin_core_rst_n;
  logic pin_ring_rst_n;
  logic [1:0] pin_die_id;
  logic pin_prim_valid;
  logic [255:0] pin_prim_data;
  logic pin_bin_ready;
  logic [223:0] pin_ring_in_flit;
  logic pin_test_mode;
  logic pin_scan_en;
  logic pin_scan_trigger;
  logic [7:0] pin_scan_core_in;
  logic [3:0] pin_scan_ring_in;

  pbx dut (
    .core_clk      (core_clk),
    .ring_clk      (ring_clk),
    .scan_clk      (scan_clk),
    .core_rst_n    (pin_core_rst_n),
    .ring_rst_n    (pin_ring_rst_n),
    .die_id        (pin_die_id),
    .prim_valid    (pin_prim_valid),
    .prim_ready    (prim_ready),
    .prim_data     (pin_prim_data),
    .bin_valid     (bin_valid),
    .bin_ready     (pin_bin_ready),
    .bin_data      (bin_data),
    .ring_in_flit  (pin_ring_in_flit),
    .ring_out_flit (ring_out_flit),
    .ring_error    (ring_error),
    .test_mode     (pin_test_mode),
    .scan_en       (pin_scan_en),
    .scan_trigger  (pin_scan_trigger),
    .scan_core_in  (pin_scan_core_in),
    .scan_core_out (scan_core_out),
    .scan_ring_in  (pin_scan_ring_in),
    .scan_ring_out (scan_ring_out)
  );


  // Copy the inputs at module level, since the design does not see writes made inside class methods
  task automatic drive_pins();
    pin_core_rst_n = core_rst_n;
    pin_ring_rst_n = ring_rst_n;
    pin_die_id = die_id;
    pin_prim_valid = prim_valid;
    pin_prim_data = prim_data;
    pin_bin_ready = bin_ready;
    pin_ring_in_flit = ring_in_flit;
    pin_test_mode = test_mode;
    pin_scan_en = scan_en;
    pin_scan_trigger = scan_trigger;
    pin_scan_core_in = scan_core_in;
    pin_scan_ring_in = scan_ring_in;
  endtask

  initial begin
    drive_pins();
    forever begin
      #0.01;
      drive_pins();
    end
  end

  // Run selection
  string test_name = "workload";
  real core_period = 0.888888;
  realtime core_high;
  realtime core_low;
  logic scan_clock_on = 1'b0;
  int core_edges_left = -1;
  logic trace = 1'b0;

  // Failure reporting
  int errors = 0;

  // Random numbers, one generator per process
  logic [31:0] seed_core = 32'h1234_5679;
  logic [31:0] seed_ring = 32'h0badc0de;
  logic [31:0] seed_stream = 32'h7e57_1e55;
  logic [31:0] seed_run = 32'h5eed_0001;

  // Clocks, with the ports sampled just before every rising edge
  logic         seen_prim_valid, seen_prim_ready, seen_bin_valid, seen_bin_ready, seen_core_rst_n, seen_ring_rst_n;
  logic [255:0] seen_prim_data;
  logic [191:0] seen_bin_data;
  logic [223:0] seen_ring_out;
  logic         seen_ring_error, ring_seen_reset_n;

  // Ownership map as configured in the block
  int         map_columns = 16;
  int         map_rows = 16;
  int         map_entries = 256;
  logic       map_known = 1'b0;
  logic [1:0] map_owner [512];
  int         tile_list [4][512];
  int         tile_count [4];
  int         pair_list [4][4][512];
  int         pair_count [4][4];

  // Global draw stream, one item per tag
  prim_item_t stream [$];
  int         first_serial = 0;
  logic       stream_stop = 1'b1;
  int         origin_weight [4] = '{1, 1, 1, 1};
  int         local_geometry = GEOMETRY_MIXED;
  int         model_geometry = GEOMETRY_WITH_LOCAL;
  logic [1:0] remote_target = 2'd0;
  int         pair_share = 4;

  // Scoreboard of the binner link
  expect_t      bin_expect [int];
  logic         have_bin_last = 1'b0;
  logic [15:0]  bin_last;
  int           bin_delivered = 0;
  int           delivered_from [4] = '{0, 0, 0, 0};
  logic [255:0] sizing_record;

  // Scoreboard of this die's copies for the three other dies, bucket order
  copy_t        copies [$];
  logic         have_sent_tag [3] = '{1'b0, 1'b0, 1'b0};
  logic [15:0]  sent_tag [3];
  bit           accepted_now [int];
  bit           accepted_before [int];
  int           before_valid_until = -1;
  bit           refresh_tag [int];
  watermark_t   watermark_log [$];
  int           ring_records = 0;
  int           ring_watermarks = 0;

  // Core-side state
  logic         check_core = 1'b0;
  logic         core_sample_ok = 1'b0;
  int           core_cycle = 0;
  logic         source_on = 1'b0;
  int           source_rate = 256;
  logic         markers_only = 1'b0;
  int           marker_gap = 64;
  logic         offer_valid = 1'b0;
  logic         offer_marker = 1'b0;
  logic [255:0] offer_data = '0;
  int           offer_index = 0;
  int           link_next = 0;
  int           last_item_serial = 0;
  logic         need_marker = 1'b0;
  int           bin_mode = 0;
  int           bin_rate = 256;
  logic         prev_both_high = 1'b0;
  logic         reset_fell = 1'b0;
  logic         core_powered = 1'b0;
  logic         core_judged;
  int           reset_edges = 0;
  int           core_reset_edges = 0;
  int           release_edges = 0;
  logic         waiting_ready = 1'b0;
  logic         episode_core = 1'b1;
  logic         ready_reported = 1'b0;
  logic         core_reset_pending = 1'b0;
  logic         ring_reset_pending = 1'b0;
  int           remote_optional_until = -1;
  logic         last_seen_ok = 1'b0;
  logic         last_bin_valid = 1'b0;
  logic         last_bin_ready = 1'b0;
  logic         last_core_rst_n = 1'b0;
  logic [191:0] last_bin_data = '0;
  logic         have_last_tag = 1'b0;
  logic [15:0]  last_accepted_tag = '0;
  realtime      last_accepted_time = 0.0;
  int           idle_edges = 0;
  int           accepted_records = 0;
  int           accepted_markers = 0;
  logic         measure_core = 1'b0;
  int           measured_core_cycles = 0;
  int           window_prim = 0;
  int           window_bin = 0;
  int           lookahead = 64;

  // Ring-side state
  logic         check_ring = 1'b0;
  logic         ring_sample_ok = 1'b0;
  int           ring_cycle = 0;
  slot_t        history [HISTORY];
  logic         model_on = 1'b0;
  logic         ring_reset_on = 1'b0;
  int           ring_guard = 0;
  int           ring_release_cycle = 0;
  logic         fresh_passed = 1'b0;
  int           model_next [3] = '{0, 0, 0};
  model_item_t  model_queue [$];
  int           model_credit [3] = '{0, 0, 0};
  int           model_lead [3] = '{256, 256, 256};
  int           model_step = 4;
  int           model_last_written [3] = '{0, 0, 0};
  int           last_send [3] = '{0, 0, 0};
  logic         need_watermark [3] = '{1'b1, 1'b1, 1'b1};
  logic         hold_watermarks [3] = '{1'b0, 1'b0, 1'b0};
  logic         violate [3] = '{1'b0, 1'b0, 1'b0};
  logic         burst_optional [3] = '{1'b0, 1'b0, 1'b0};
  int           sent_entries [3] = '{0, 0, 0};
  int           sent_records [3] = '{0, 0, 0};
  int           returned [3] = '{0, 0, 0};
  int           optional_credits [3] = '{0, 0, 0};
  int           map_sent [3] = '{0, 0, 0};
  logic         drain_mode = 1'b0;
  int           model_refresh = 128;
  arrival_t     receiver_held [$];
  int           owed_to [3] = '{0, 0, 0};
  int           last_credit_field [3] = '{-100, -100, -100};
  logic         receiver_stall [3] = '{1'b0, 1'b0, 1'b0};
  int           receiver_delay = 4;
  int           credit_turn = 0;
  int           sender_credit [3] = '{0, 0, 0};
  int           sender_sent [3] = '{0, 0, 0};
  config_item_t config_queue [$];
  int           slot_mode = SLOT_NORMAL;
  int           pass_rate = 64;
  int           send_rate = 128;
  int           busy_run = 0;
  int           throttle_until = -1;
  int           grant_threshold = 40;
  int           grants_in_flight = 0;
  int           next_sender = 0;
  int           credit_noise = 0;
  logic         hungry_on = 1'b0;
  logic [1:0]   hungry_die = 2'd0;
  int           hungry_self_rate = 0;
  int           hungry_run = 0;
  logic         throttle_check = 1'b0;
  logic         error_allowed = 1'b0;
  logic         error_armed = 1'b0;
  logic         error_reported = 1'b0;
  logic         reset_idle_reported = 1'b0;
  int           last_credit_sent = -100;
  int           last_inject = -1000;
  int           previous_inject = -1000;
  int           inject_run = 0;
  int           free_run = 0;
  int           max_free_run = 0;
  int           runs_of_seven = 0;
  int           hungry_fields = 0;
  int           injections = 0;
  int           pass_count = 0;
  int           max_pass = 0;
  int           ring_reset_edges = 0;
  logic         ring_prev_high = 1'b0;
  // Power-up: the controllers pass no clock for about 11 PLL cycles, so the
  // first reset acts later than the ones that follow
  logic         ring_powered = 1'b0;
  int           ring_settle_edges = 18;
  logic         ring_judged;
  logic         measure_ring = 1'b0;
  int           measured_ring_cycles = 0;
  int           window_ring = 0;
  int           mix_rate = 0;
  arrival_t     mix_marks [$];
  logic         ring_manual = 1'b0;
  logic         credit_quiet = 1'b1;
  int           credit_quiet_end = -1;
  logic         credit_reported = 1'b0;

  // Ring reset as seen on the CORE side
  int           ring_low_edges = 0;
  logic         ring_ready_reported = 1'b0;
  logic         loopback_blocked = 1'b0;
  int           blocked_transfers = 0;
  logic         resumed [3] = '{1'b0, 1'b0, 1'b0};

  // Ring restart trials
  realtime      core_rise = 0.0;
  realtime      restart_offset = 0.0;
  int           restart_tile = -1;

  // Port watch in scan shift and capture
  realtime      scan_origin = 0.0;
  logic         watch_core = 1'b0;
  logic         watch_ring = 1'b0;
  logic         watch_shift = 1'b0;
  realtime      capture_quiet_from = 1.0e9;
  logic         core_watch_have = 1'b0;
  realtime      core_watch_time;
  logic [193:0] core_watch_last;
  logic         core_watch_ready;
  logic         ring_watch_have = 1'b0;
  realtime      ring_watch_time;
  logic [224:0] ring_watch_last;
  int           core_moves = 0;
  int           ring_moves = 0;
  int           watch_transfers = 0;
  logic [1:0]   random_owner [512];
  logic [191:0] held_entries [$];

  // Keep the bench steps as class methods, so Verilator compiles each once instead of inlining it at every call
  class bench;

    static function void fail(string message);
      errors++;
      if (errors <= MAX_REPORTS)
        $display("BENCH FAIL %0.3f ns %s: %s", $realtime, test_name, message);
    endfunction

    static function void note(string message);
      $display("bench %0.3f ns %s: %s", $realtime, test_name, message);
    endfunction

    static function logic [31:0] shuffle(logic [31:0] value);
      logic [31:0] x;
      x = value;
      x = x ^ (x << 13);
      x = x ^ (x >> 17);
      x = x ^ (x << 5);
      return x;
    endfunction

    static function int rand_core(int range);
      seed_core = shuffle(seed_core);
      return int'(seed_core >> 1) % range;
    endfunction

    static function int rand_ring(int range);
      seed_ring = shuffle(seed_ring);
      return int'(seed_ring >> 1) % range;
    endfunction

    static function int rand_stream(int range);
      seed_stream = shuffle(seed_stream);
      return int'(seed_stream >> 1) % range;
    endfunction

    static function int rand_run(int range);
      seed_run = shuffle(seed_run);
      return int'(seed_run >> 1) % range;
    endfunction

    static function logic [255:0] wide_random(int stream_id);
      logic [255:0] value;
      for (int i = 0; i < 8; i++) begin
        case (stream_id)
          0: begin seed_core = shuffle(seed_core); value[i*32 +: 32] = seed_core; end
          1: begin seed_ring = shuffle(seed_ring); value[i*32 +: 32] = seed_ring; end
          3: begin seed_run = shuffle(seed_run); value[i*32 +: 32] = seed_run; end
          default: begin seed_stream = shuffle(seed_stream); value[i*32 +: 32] = seed_stream; end
        endcase
      end
      return value;
    endfunction

    // Tag order
    static function logic tag_later(logic [15:0] a, logic [15:0] b);
      logic [15:0] d;
      d = a - b;
      return d != 16'd0 && d < 16'd32768;
    endfunction

    static function logic tag_at_or_after(logic [15:0] a, logic [15:0] b);
      logic [15:0] d;
      d = a - b;
      return d < 16'd32768;
    endfunction

    static function logic [1:0] die_plus(int offset);
      return 2'(int'(die_id) + offset);
    endfunction

    static task sample_core();
      seen_prim_valid = prim_valid;
      seen_prim_ready = prim_ready;
      seen_prim_data = prim_data;
      seen_bin_valid = bin_valid;
      seen_bin_ready = bin_ready;
      seen_bin_data = bin_data;
      seen_core_rst_n = core_rst_n;
      seen_ring_rst_n = ring_rst_n;
    endtask

    static task sample_ring();
      seen_ring_out = ring_out_flit;
      seen_ring_error = ring_error;
      ring_seen_reset_n = ring_rst_n;
    endtask

    static function logic [1:0] pattern_owner(int pattern, int index);
      int column;
      int row;
      column = index % map_columns;
      row = index / map_columns;
      case (pattern)
        1: return 2'(((column >> 2) + (row >> 2) + 1) & 3);
        2: return 2'(((column >> 1) + 3 * (row >> 1) + (row & 1)) & 3);
        3: return random_owner[index];
        default: return die_id;
      endcase
    endfunction

    // Draw every owner field of a new map
    static function void shuffle_map();
      for (int i = 0; i < 512; i++)
        random_owner[i] = 2'(rand_run(4));
    endfunction

    static function void set_map(int pattern);
      for (int i = 0; i < 512; i++)
        map_owner[i] = pattern_owner(pattern, i);
      for (int d = 0; d < 4; d++) begin
        tile_count[d] = 0;
        for (int e = 0; e < 4; e++)
          pair_count[d][e] = 0;
      end
      for (int i = 0; i < map_entries; i++) begin
        logic [1:0] here;
        logic [1:0] right;
        here = map_owner[i];
        tile_list[here][tile_count[here]] = i;
        tile_count[here]++;
        if (i % map_columns != map_columns - 1) begin
          right = map_owner[i + 1];
          pair_list[here][right][pair_count[here][right]] = i;
          pair_count[here][right]++;
        end
      end
    endfunction

    // Build the entry of a record from the map
    static function int min3(int a, int b, int c);
      int m;
      m = a < b ? a : b;
      return m < c ? m : c;
    endfunction

    static function int max3(int a, int b, int c);
      int m;
      m = a > b ? a : b;
      return m > c ? m : c;
    endfunction

    static function int clamp_to(int value, int last);
      return value > last ? last : value;
    endfunction

    static function logic [191:0] record_entry(logic [255:0] record);
      logic [191:0] entry;
      int col_min, col_max, row_min, row_max;
      col_min = clamp_to(min3(int'(record[47:32]), int'(record[79:64]), int'(record[111:96])) >> 6, map_columns - 1);
      col_max = clamp_to(max3(int'(record[47:32]), int'(record[79:64]), int'(record[111:96])) >> 6, map_columns - 1);
      row_min = clamp_to(min3(int'(record[63:48]), int'(record[95:80]), int'(record[127:112])) >> 6, map_rows - 1);
      row_max = clamp_to(max3(int'(record[63:48]), int'(record[95:80]), int'(record[127:112])) >> 6, map_rows - 1);
      entry = '0;
      entry[15:0] = record[15:0];
      entry[22:18] = 5'(col_min);
      entry[27:23] = 5'(col_max);
      entry[32:28] = 5'(row_min);
      entry[37:33] = 5'(row_max);
      entry[133:38] = record[127:32];
      entry[191:134] = record[185:128];
      return entry;
    endfunction

    static function logic [3:0] owner_mask(logic [191:0] entry);
      logic [3:0] mask;
      mask = '0;
      for (int row = int'(entry[32:28]); row <= int'(entry[37:33]); row++)
        for (int column = int'(entry[22:18]); column <= int'(entry[27:23]); column++)
          mask[map_owner[row * map_columns + column]] = 1'b1;
      return mask;
    endfunction

    // Pack vertices as record bits 127:32
    static function logic [95:0] pack_vertices(int x0, int y0, int x1, int y1, int x2, int y2);
      return {16'(y2), 16'(x2), 16'(y1), 16'(x1), 16'(y0), 16'(x0)};
    endfunction

    static function logic [95:0] vertices_in_tiles(int tile_a, int tile_b);
      int xa, ya, xb, yb;
      xa = (tile_a % map_columns) * 64;
      ya = (tile_a / map_columns) * 64;
      xb = (tile_b % map_columns) * 64;
      yb = (tile_b / map_columns) * 64;
      if (rand_stream(2) == 0)
        return pack_vertices(xa + rand_stream(64), ya + rand_stream(64), xb + rand_stream(64), yb + rand_stream(64),
                             xa + rand_stream(64), ya + rand_stream(64));
      return pack_vertices(xb + rand_stream(64), yb + rand_stream(64), xa + rand_stream(64), ya + rand_stream(64),
                           xb + rand_stream(64), yb + rand_stream(64));
    endfunction

    static function logic [95:0] single_tile(logic [1:0] owner);
      int tile;
      if (tile_count[owner] == 0)
        return pack_vertices(0, 0, 0, 0, 0, 0);
      tile = tile_list[owner][rand_stream(tile_count[owner])];
      return vertices_in_tiles(tile, tile);
    endfunction

    static function logic [95:0] tile_pair(logic [1:0] left, logic [1:0] right);
      int tile;
      if (pair_count[left][right] == 0)
        return single_tile(left);
      tile = pair_list[left][right][rand_stream(pair_count[left][right])];
      return vertices_in_tiles(tile, tile + 1);
    endfunction

    static function logic [95:0] random_box();
      int width, height, x, y, pick;
      pick = rand_stream(16);
      if (pick == 0)
        return pack_vertices(rand_stream(65536), rand_stream(65536), rand_stream(65536), rand_stream(65536),
                             rand_stream(65536), rand_stream(65536));
      width = pick < 10 ? 1 + rand_stream(200) : 1 + rand_stream(map_columns * 64);
      height = pick < 10 ? 1 + rand_stream(200) : 1 + rand_stream(map_rows * 64);
      x = rand_stream(map_columns * 64 + 64);
      y = rand_stream(map_rows * 64 + 64);
      return pack_vertices(x + rand_stream(width), y + rand_stream(height), x + rand_stream(width),
                           y + rand_stream(height), x + rand_stream(width), y + rand_stream(height));
    endfunction

    // Tile count of one side of a range, mostly small so that single map entries decide the mask
    static function int range_size(int tiles);
      int size;
      case (rand_stream(8))
        0, 1, 2, 3: size = 1;
        4, 5: size = 2 + rand_stream(2);
        6: size = 1 + rand_stream(tiles / 2);
        default: size = 1 + rand_stream(tiles);
      endcase
      return size > tiles ? tiles : size;
    endfunction

    // Order three coordinates that span exactly the tiles first to last
    static function void spread(int first, int last, int tiles, output int low, output int high, output int middle);
      low = first * 64 + rand_stream(64);
      high = last * 64 + rand_stream(64);
      if (last == tiles - 1 && rand_stream(4) == 0)
        high += rand_stream(65536 - tiles * 64);
      if (first == last && high < low) begin
        int swap;
        swap = low;
        low = high;
        high = swap;
      end
      middle = low + rand_stream(high - low + 1);
    endfunction

    static function logic [95:0] tile_range();
      int width, height, column, row;
      int x [3];
      int y [3];
      int order_x, order_y;
      width = range_size(map_columns);
      height = range_size(map_rows);
      column = rand_stream(map_columns - width + 1);
      row = rand_stream(map_rows - height + 1);
      spread(column, column + width - 1, map_columns, x[0], x[1], x[2]);
      spread(row, row + height - 1, map_rows, y[0], y[1], y[2]);
      order_x = rand_stream(3);
      order_y = rand_stream(3);
      return pack_vertices(x[order_x], y[order_y], x[(order_x + 1) % 3], y[(order_y + 2) % 3], x[(order_x + 2) % 3],
                           y[(order_y + 1) % 3]);
    endfunction

    static function logic [95:0] mixed_geometry();
      int pick;
      pick = rand_stream(10);
      if (pick < 4)
        return single_tile(2'(rand_stream(4)));
      if (pick < 6)
        return tile_pair(2'(rand_stream(4)), 2'(rand_stream(4)));
      return random_box();
    endfunction

    static function logic [95:0] choose_geometry(int mode, logic [1:0] origin);
      case (mode)
        GEOMETRY_LOCAL: return single_tile(die_id);
        GEOMETRY_LOCAL_PAIR:
          if (rand_stream(pair_share) == 0)
            return tile_pair(die_id, die_plus(1));
          else
            return single_tile(die_id);
        GEOMETRY_REMOTE: return single_tile(remote_target);
        GEOMETRY_REMOTE_ANY:
          if (rand_stream(3) == 0)
            return tile_pair(die_plus(2), die_plus(3));
          else
            return single_tile(die_plus(2 + rand_stream(2)));
        GEOMETRY_RANGES:
          if (rand_stream(10) == 0)
            return random_box();
          else
            return tile_range();
        GEOMETRY_WITH_LOCAL:
          case (rand_stream(10))
            0, 1, 2, 3: return single_tile(die_id);
            4, 5: return tile_pair(die_id, origin);
            6: return tile_pair(origin, die_id);
            default: return mixed_geometry();
          endcase
        default: return mixed_geometry();
      endcase
    endfunction

    static function prim_item_t new_item(int serial, logic [1:0] origin, logic ghost);
      prim_item_t item;
      item.serial = serial;
      item.origin = origin;
      item.ghost = ghost;
      item.sizing = 1'b0;
      item.data = wide_random(2);
      item.data[15:0] = 16'(serial);
      item.data[16] = 1'b0;
      item.entry = '0;
      item.mask = '0;
      return item;
    endfunction

    static function void generate_item();
      prim_item_t item;
      int total, pick, offset;
      total = origin_weight[0] + origin_weight[1] + origin_weight[2] + origin_weight[3];
      pick = rand_stream(total);
      offset = 0;
      while (pick >= origin_weight[offset]) begin
        pick -= origin_weight[offset];
        offset++;
      end
      item = new_item(first_serial + stream.size(), die_plus(offset), 1'b0);
      item.data[127:32] = choose_geometry(offset == 0 ? local_geometry : model_geometry, item.origin);
      item.entry = record_entry(item.data);
      item.mask = owner_mask(item.entry);
      stream.push_back(item);
    endfunction

    static function void push_ghost();
      stream.push_back(new_item(first_serial + stream.size(), die_plus(1), 1'b1));
    endfunction

    static function void push_record(logic [1:0] origin, logic [95:0] vertices);
      prim_item_t item;
      item = new_item(first_serial + stream.size(), origin, 1'b0);
      item.data[127:32] = vertices;
      item.entry = record_entry(item.data);
      item.mask = owner_mask(item.entry);
      stream.push_back(item);
    endfunction

    static function void push_local_record(logic [95:0] vertices);
      push_record(die_id, vertices);
    endfunction

    static function string hex_tag(logic [15:0] tag);
      return $sformatf("%04h", tag);
    endfunction

    static function int mandatory_bin();
      int count;
      count = 0;
      foreach (bin_expect[tag])
        if (!bin_expect[tag].optional)
          count++;
      return count;
    endfunction

    // Records of this die still due on bin_data, an upper bound on the loopback bucket
    static function int local_pending();
      int count;
      count = 0;
      foreach (bin_expect[tag])
        if (bin_expect[tag].source == int'(die_id))
          count++;
      return count;
    endfunction

    static function int mandatory_copies();
      int count;
      count = 0;
      foreach (copies[k])
        if (!copies[k].optional)
          count++;
      return count;
    endfunction

    static function void expect_bin(logic [191:0] entry, logic optional, int source);
      int tag;
      tag = int'(entry[15:0]);
      if (bin_expect.exists(tag))
        fail($sformatf("two live records with tag %s", hex_tag(entry[15:0])));
      bin_expect[tag] = '{entry: entry, optional: optional, sizing: 1'b0, source: source, accepted_at: $realtime};
    endfunction

    static function void make_all_optional(logic local_too);
      foreach (bin_expect[tag])
        if (local_too || bin_expect[tag].source != int'(die_id))
          bin_expect[tag].optional = 1'b1;
      foreach (copies[k])
        copies[k].optional = 1'b1;
      for (int i = 0; i < 3; i++)
        have_sent_tag[i] = 1'b0;
    endfunction

    static function void drop_optional();
      int tags [$];
      foreach (bin_expect[tag])
        if (bin_expect[tag].optional)
          tags.push_back(tag);
      foreach (tags[k])
        bin_expect.delete(tags[k]);
      begin
        copy_t kept [$];
        foreach (copies[k])
          if (!copies[k].optional)
            kept.push_back(copies[k]);
        copies = kept;
      end
    endfunction

    // Learn the map size from a full-screen record
    static function void calibrate(logic [191:0] entry);
      int columns, rows;
      columns = int'(entry[27:23]) + 1;
      rows = int'(entry[37:33]) + 1;
      if (entry[22:18] != 5'd0 || entry[32:28] != 5'd0)
        fail($sformatf("full-screen record starts at column %0d row %0d", entry[22:18], entry[32:28]));
      if (!((columns == 32 && rows == 16) || (columns == 16 && (rows == 4 || rows == 8 || rows == 16)))) begin
        fail($sformatf("full-screen record gives %0d columns and %0d rows, no map size has them", columns, rows));
        columns = 16;
        rows = 16;
      end
      map_columns = columns;
      map_rows = rows;
      map_entries = columns * rows;
      map_known = 1'b1;
      note($sformatf("map of %0d entries, %0d columns by %0d rows", map_entries, map_columns, map_rows));
      if (entry != record_entry(sizing_record))
        fail($sformatf("full-screen record entry %h, expected %h", entry, record_entry(sizing_record)));
    endfunction

    // Check an entry on bin_data
    static function void bin_deliver(logic [191:0] entry);
      int tag;
      tag = int'(entry[15:0]);
      if (trace)
        note($sformatf("bin_data %h", entry));
      if (entry[17:16] != 2'd0) begin
        fail($sformatf("bin_data carries an entry of kind %0d, tag %s", entry[17:16], hex_tag(entry[15:0])));
        return;
      end
      if (!bin_expect.exists(tag)) begin
        fail($sformatf("bin_data carries tag %s that no owner expects here", hex_tag(entry[15:0])));
        return;
      end
      if (have_bin_last && !tag_later(entry[15:0], bin_last))
        fail($sformatf("bin_data tag %s after %s, out of draw order", hex_tag(entry[15:0]), hex_tag(bin_last)));
      if (bin_expect[tag].sizing)
        calibrate(entry);
      else if (entry != bin_expect[tag].entry)
        fail($sformatf("bin_data tag %s is %h, expected %h", hex_tag(entry[15:0]), entry, bin_expect[tag].entry));
      begin
        int skipped [$];
        foreach (bin_expect[other])
          if (tag_later(entry[15:0], 16'(other))) begin
            if (!bin_expect[other].optional)
              fail($sformatf("bin_data tag %s left before tag %s from die %0d", hex_tag(entry[15:0]),
                             hex_tag(16'(other)), bin_expect[other].source));
            skipped.push_back(other);
          end
        foreach (skipped[k])
          bin_expect.delete(skipped[k]);
      end
      delivered_from[bin_expect[tag].source]++;
      bin_expect.delete(tag);
      have_bin_last = 1'b1;
      bin_last = entry[15:0];
      bin_delivered++;
    endfunction

    static function logic tag_accepted(logic [15:0] tag);
      if (accepted_now.exists(int'(tag)))
        return 1'b1;
      return (before_valid_until < 0 || ring_cycle <= before_valid_until) && accepted_before.exists(int'(tag));
    endfunction

    static function int first_mandatory(int i);
      foreach (copies[k])
        if (copies[k].die == i && !copies[k].optional)
          return k;
      return -1;
    endfunction

    static function int first_copy(int i);
      foreach (copies[k])
        if (copies[k].die == i)
          return k;
      return -1;
    endfunction

    static function int count_copies(int i);
      int count;
      count = 0;
      foreach (copies[k])
        if (copies[k].die == i)
          count++;
      return count;
    endfunction

    static function void push_copy(int i, logic marker, logic [15:0] tag, logic [191:0] entry, logic optional);
      copy_t item;
      item.die = i;
      item.marker = marker;
      item.tag = tag;
      item.entry = entry;
      item.optional = optional;
      copies.push_back(item);
    endfunction

    // Check a flit this die sent to die (die_id + 1 + i)
    static function void copy_arrives(int i, logic [191:0] entry);
      int found;
      logic [15:0] tag;
      logic is_mark;
      tag = entry[15:0];
      is_mark = entry[17:16] == 2'd1;
      if (entry[17:16] > 2'd1) begin
        fail($sformatf("entry of kind %0d sent to die %0d", entry[17:16], die_plus(1 + i)));
        return;
      end
      if (is_mark && entry[191:18] != '0)
        fail($sformatf("watermark %s to die %0d has nonzero bits %h", hex_tag(tag), die_plus(1 + i), entry[191:18]));
      found = -1;
      foreach (copies[k]) begin
        if (copies[k].die != i)
          continue;
        if (copies[k].marker == is_mark && copies[k].tag == tag) begin
          found = k;
          break;
        end
        if (!copies[k].optional)
          break;
      end
      if (is_mark) begin
        watermark_t logged;
        logged.die = i;
        logged.tag = tag;
        logged.at = $realtime;
        watermark_log.push_back(logged);
        ring_watermarks++;
      end else
        ring_records++;
      if (found >= 0) begin
        if (!is_mark && entry != copies[found].entry)
          fail($sformatf("record %s to die %0d is %h, expected %h", hex_tag(tag), die_plus(1 + i), entry,
                         copies[found].entry));
        for (int k = found; k >= 0; k--)
          if (copies[k].die == i)
            copies.delete(k);
      end else if (!is_mark) begin
        int head;
        string what;
        head = first_copy(i);
        what = "record";
        if (head >= 0 && copies[head].marker)
          what = "marker watermark";
        if (head >= 0)
          fail($sformatf("record %s to die %0d out of order or unexpected, next expected is %s %s", hex_tag(tag),
                         die_plus(1 + i), what, hex_tag(copies[head].tag)));
        else
          fail($sformatf("record %s to die %0d was not expected", hex_tag(tag), die_plus(1 + i)));
      end else begin
        if (!tag_accepted(tag))
          fail($sformatf("watermark %s to die %0d carries a tag not accepted since the last CORE reset", hex_tag(tag),
                         die_plus(1 + i)));
        else if (have_sent_tag[i] && !tag_at_or_after(tag, sent_tag[i]))
          fail($sformatf("watermark %s to die %0d is older than the entry %s before it", hex_tag(tag), die_plus(1 + i),
                         hex_tag(sent_tag[i])));
        else if (first_mandatory(i) >= 0 && !tag_later(copies[first_mandatory(i)].tag, tag))
          fail($sformatf("watermark %s to die %0d is not older than the pending entry %s", hex_tag(tag),
                         die_plus(1 + i),
                         hex_tag(copies[first_mandatory(i)].tag)));
        else if (have_sent_tag[i] && 16'(tag - sent_tag[i]) < 16'd32 && !refresh_tag.exists(int'(tag)))
          fail($sformatf("watermark %s to die %0d only %0d tags after %s and not an idle refresh", hex_tag(tag),
                         die_plus(1 + i), 16'(tag - sent_tag[i]), hex_tag(sent_tag[i])));
      end
      while (first_copy(i) >= 0 && copies[first_copy(i)].optional && !tag_later(copies[first_copy(i)].tag, tag))
        copies.delete(first_copy(i));
      have_sent_tag[i] = 1'b1;
      sent_tag[i] = tag;
    endfunction

    static function logic [223:0] make_flit(logic [1:0] kind, logic [1:0] destination, logic [1:0] source,
                                               logic [191:0] entry);
      logic [223:0] flit;
      flit = '0;
      flit[1:0] = kind;
      flit[3:2] = destination;
      flit[5:4] = source;
      flit[223:32] = entry;
      return flit;
    endfunction

    // Mark what a reset may discard
    static function void core_reset_begin();
      core_reset_pending = 1'b1;
      need_marker = 1'b1;
      make_all_optional(1'b1);
      accepted_before = accepted_now;
      accepted_now.delete();
      before_valid_until = -1;
      refresh_tag.delete();
      have_last_tag = 1'b0;
    endfunction

    static function void core_reset_end();
      before_valid_until = ring_cycle + 8;
    endfunction

    static function void ring_reset_begin();
      ring_reset_on = 1'b1;
      ring_reset_pending = 1'b1;
      model_queue.delete();
      receiver_held.delete();
      for (int i = 0; i < 3; i++) begin
        owed_to[i] = 0;
        model_credit[i] = 0;
        sender_credit[i] = 0;
        sender_sent[i] = 0;
        sent_entries[i] = 0;
        sent_records[i] = 0;
        returned[i] = 0;
        optional_credits[i] = 0;
        map_sent[i] = 0;
        need_watermark[i] = 1'b1;
        last_send[i] = ring_cycle;
        last_credit_field[i] = -100;
        resumed[i] = 1'b0;
      end
      mix_marks.delete();
      config_queue.delete();
      grants_in_flight = 0;
      busy_run = 0;
      throttle_until = -1;
      for (int k = 0; k < HISTORY; k++) begin
        history[k].care = 1'b0;
        history[k].fresh = 1'b0;
      end
      fresh_passed = 1'b0;
      make_all_optional(1'b0);
      error_reported = 1'b0;
      reset_idle_reported = 1'b0;
    endfunction

    static function void ring_reset_end();
      ring_reset_on = 1'b0;
      ring_guard = 8;
      ring_release_cycle = ring_cycle;
    endfunction

    static function logic remote_optional_now();
      return core_reset_pending || !core_rst_n || ring_cycle <= remote_optional_until;
    endfunction

    // Offer records and markers
    static function logic is_local_record(int index);
      return stream[index].origin == die_id && !stream[index].ghost && !markers_only;
    endfunction

    static function void present_marker(int index);
      offer_valid = 1'b1;
      offer_marker = 1'b1;
      offer_index = index;
      offer_data = wide_random(0);
      offer_data[15:0] = 16'(stream[index].serial);
      offer_data[16] = 1'b1;
      last_item_serial = stream[index].serial;
      link_next = index + 1;
    endfunction

    static function void marker_over_run(int gap);
      int last;
      last = link_next;
      while (last + 1 < stream.size() && stream[last + 1].serial <= last_item_serial + gap &&
             !is_local_record(last + 1))
        last++;
      present_marker(last);
    endfunction

    static function void next_item();
      if (link_next >= stream.size() || stream[link_next].serial > model_front() + LINK_LEAD)
        return;
      if (is_local_record(link_next)) begin
        offer_valid = 1'b1;
        offer_marker = 1'b0;
        offer_index = link_next;
        offer_data = stream[link_next].data;
        last_item_serial = stream[link_next].serial;
        link_next++;
      end else if (markers_only)
        marker_over_run(1 + rand_core(marker_gap));
      else
        marker_over_run(rand_core(4) == 0 ? 1 + rand_core(64) : 64);
    endfunction

    // Cover the record held across a CORE reset with the first marker
    static function void post_reset_marker();
      if (offer_valid && !offer_marker) begin
        offer_data = wide_random(0);
        offer_data[15:0] = 16'(stream[offer_index].serial);
        offer_data[16] = 1'b1;
        offer_marker = 1'b1;
      end else if (!offer_valid) begin
        if (link_next >= stream.size())
          return;
        if (is_local_record(link_next))
          present_marker(link_next);
        else
          marker_over_run(64);
      end
      need_marker = 1'b0;
    endfunction

    // Find the last tag that every die model has passed
    static function int model_front();
      int front;
      front = model_next[0];
      for (int i = 1; i < 3; i++)
        if (model_next[i] < front)
          front = model_next[i];
      return first_serial + front - 1;
    endfunction

    static function void fill_stream();
      int needed;
      needed = link_next;
      for (int i = 0; i < 3; i++)
        if (model_next[i] > needed)
          needed = model_next[i];
      needed += lookahead;
      while (!stream_stop && stream.size() < needed)
        generate_item();
    endfunction

    static function void accept_item(logic local_optional, logic remote_optional);
      logic [15:0] tag;
      tag = offer_data[15:0];
      if (trace)
        note($sformatf("accepted %s %s mask %b", offer_marker ? "marker" : "record", hex_tag(tag),
                       offer_marker ? 4'b0 : stream[offer_index].mask));
      if (offer_marker) begin
        for (int i = 0; i < 3; i++)
          push_copy(i, 1'b1, tag, '0, remote_optional);
        accepted_markers++;
      end else begin
        if (stream[offer_index].sizing)
          bin_expect[int'(tag)] = '{entry: '0, optional: 1'b0, sizing: 1'b1, source: int'(die_id),
                                    accepted_at: $realtime};
        else begin
          if (stream[offer_index].mask[die_id])
            expect_bin(stream[offer_index].entry, local_optional, int'(die_id));
          for (int i = 0; i < 3; i++)
            if (stream[offer_index].mask[die_plus(1 + i)])
              push_copy(i, 1'b0, tag, stream[offer_index].entry, remote_optional);
        end
        accepted_records++;
      end
      if (core_reset_pending)
        accepted_before[int'(tag)] = 1'b1;
      else
        accepted_now[int'(tag)] = 1'b1;
      have_last_tag = 1'b1;
      last_accepted_tag = tag;
      last_accepted_time = $realtime;
      offer_valid = 1'b0;
    endfunction

    // Check a core_clk edge with the values sampled just before it
    static task core_monitor();
      logic in_reset;
      logic transfer;
      in_reset = !seen_core_rst_n || !seen_ring_rst_n;
      if (in_reset) begin
        if (prev_both_high) begin
          reset_fell = 1'b1;
          reset_edges = 0;
          core_reset_edges = 0;
          ready_reported = 1'b0;
          episode_core = 1'b0;
        end
        if (!seen_core_rst_n)
          episode_core = 1'b1;
        reset_edges++;
        if (!seen_core_rst_n)
          core_reset_edges++;
        waiting_ready = 1'b1;
        release_edges = 0;
        if (reset_fell && reset_edges >= 4 && seen_prim_ready && !ready_reported) begin
          fail($sformatf("prim_ready high at core_clk edge %0d after a reset fell", reset_edges));
          ready_reported = 1'b1;
        end
        if (reset_fell && core_reset_edges >= 8 && seen_bin_valid && !ready_reported) begin
          fail("bin_valid high 8 core_clk edges into a CORE reset");
          ready_reported = 1'b1;
        end
      end else if (waiting_ready) begin
        release_edges++;
        if (seen_prim_ready) begin
          waiting_ready = 1'b0;
          reset_fell = 1'b0;
          if (seen_prim_valid)
            note($sformatf("%s %s offered when prim_ready rose, accepted at that edge",
                           offer_marker ? "marker" : "record",
                           hex_tag(seen_prim_data[15:0])));
          if (core_reset_pending)
            remote_optional_until = ring_cycle + 8;
          core_reset_pending = 1'b0;
          ring_reset_pending = 1'b0;
        end else if (release_edges == 34 && (episode_core || local_pending() < 96)) begin
          fail("prim_ready still low 33 core_clk cycles after the resets rose");
        end
      end
      prev_both_high = !in_reset;

      // Judge the outputs once the power-up reset has acted, 20 edges into it
      if (!in_reset && reset_edges > 0)
        core_powered = 1'b1;
      core_judged = core_powered || (in_reset && reset_edges >= 20);

      // Count records that leave after the ring reset, until every remote source has sent an entry again
      if (!seen_ring_rst_n) begin
        ring_low_edges++;
        if (core_judged && ring_low_edges >= 4 && seen_prim_ready && !ring_ready_reported) begin
          fail($sformatf("prim_ready high at core_clk edge %0d of a ring reset", ring_low_edges));
          ring_ready_reported = 1'b1;
        end
        if (ring_low_edges == RING_BLOCK_EDGE) begin
          loopback_blocked = 1'b1;
          blocked_transfers = 0;
        end
      end else begin
        ring_low_edges = 0;
        ring_ready_reported = 1'b0;
        if (loopback_blocked && resumed[0] && resumed[1] && resumed[2]) begin
          loopback_blocked = 1'b0;
          if (trace)
            note($sformatf("%0d records left between the ring reset and the first remote entries", blocked_transfers));
        end
      end

      if (!core_judged)
        return;

      // Accept a primitive transfer
      transfer = seen_prim_valid && seen_prim_ready;
      if (transfer) begin
        if (!offer_valid || seen_prim_data != offer_data)
          fail("primitive transfer of data the source did not offer");
        else
          accept_item(!seen_core_rst_n || core_reset_pending,
                      !seen_core_rst_n || !seen_ring_rst_n || core_reset_pending || ring_reset_pending);
        if (measure_core)
          window_prim++;
      end
      idle_edges = transfer ? 0 : idle_edges + 1;
      if (idle_edges == 250 && have_last_tag)
        refresh_tag[int'(last_accepted_tag)] = 1'b1;

      // Check the binner link
      if (seen_bin_valid && seen_bin_ready) begin
        bin_deliver(seen_bin_data);
        if (measure_core)
          window_bin++;
        if (loopback_blocked) begin
          blocked_transfers++;
          if (blocked_transfers == 3)
            fail({$sformatf("record %s is the third on bin_data after the ring reset, ", hex_tag(seen_bin_data[15:0])),
                  "before every remote source sent an entry again"});
        end
      end
      if (last_seen_ok && last_bin_valid && !last_bin_ready && last_core_rst_n && seen_core_rst_n) begin
        if (!seen_bin_valid)
          fail("bin_valid fell without a transfer");
        else if (seen_bin_data != last_bin_data)
          fail($sformatf("bin_data changed without a transfer, tag %s to %s", hex_tag(last_bin_data[15:0]),
                         hex_tag(seen_bin_data[15:0])));
      end
      last_seen_ok = 1'b1;
      last_bin_valid = seen_bin_valid;
      last_bin_ready = seen_bin_ready;
      last_bin_data = seen_bin_data;
      last_core_rst_n = seen_core_rst_n;
      if (measure_core) begin
        measured_core_cycles++;
        if (measured_core_cycles == 1000)
          measure_core = 1'b0;
      end
    endtask

    static task core_drive();
      // Drive bin_ready
      case (bin_mode)
        0: bin_ready = 1'b1;
        1: bin_ready = 1'b0;
        default: bin_ready = rand_core(256) < bin_rate;
      endcase

      // Offer the next record or marker
      fill_stream();
      if (need_marker && core_rst_n && source_on)
        post_reset_marker();
      if (!offer_valid && source_on && !need_marker && rand_core(256) < source_rate)
        next_item();
      prim_valid = offer_valid;
      prim_data = offer_valid ? offer_data : wide_random(0);
    endtask

    // Receive this die's flits in the die models
    static function logic same_flit(logic [223:0] a, logic [223:0] b);
      return a[5:0] == b[5:0] && a[223:32] == b[223:32];
    endfunction

    static function void find_late_pass(logic [223:0] flit);
      for (int back = 1; back < HISTORY; back++) begin
        int index;
        index = (ring_cycle - back) % HISTORY;
        if (back != 4 && history[index].pass && !history[index].matched && same_flit(flit, history[index].flit)) begin
          history[index].matched = 1'b1;
          if (back > max_pass)
            max_pass = back;
          fail($sformatf("pass-through flit took %0d ring_clk cycles from launch to capture", back));
          return;
        end
      end
      fail($sformatf("flit %h on ring_out is neither this die's nor a pass-through flit", flit));
    endfunction

    static function void this_die_flit(logic [223:0] flit, logic throttled);
      int i;
      i = int'(2'(flit[3:2] - die_id - 2'd1));
      if (trace)
        note($sformatf("ring_out from this die %h", flit));
      injections++;
      previous_inject = last_inject;
      last_inject = ring_cycle;
      sender_credit[i]--;
      sender_sent[i]++;
      if (sender_credit[i] < 0)
        fail($sformatf("entry flit to die %0d sent without a credit", flit[3:2]));
      begin
        arrival_t arrival;
        arrival.die = i;
        arrival.at = ring_cycle;
        receiver_held.push_back(arrival);
      end
      copy_arrives(i, flit[223:32]);
      if (throttled) begin
        inject_run++;
        if (inject_run == 8)
          fail("more than 7 consecutive injections while throttled");
        if (inject_run == 7)
          runs_of_seven++;
      end else begin
        free_run++;
        if (free_run > max_free_run)
          max_free_run = free_run;
      end
    endfunction

    static function void this_die_credit(logic [223:0] flit);
      int i;
      if (flit[10:9] != die_id || flit[8:7] == die_id || flit[17:11] == 7'd0) begin
        fail($sformatf("credit field to %0d from %0d count %0d filled by this die", flit[8:7], flit[10:9],
                       flit[17:11]));
        return;
      end
      if (ring_cycle - last_credit_sent < 4)
        fail($sformatf("credit fields from this die %0d ring_clk cycles apart", ring_cycle - last_credit_sent));
      last_credit_sent = ring_cycle;
      i = int'(2'(flit[8:7] - die_id - 2'd1));
      model_credit[i] += int'(flit[17:11]);
      returned[i] += int'(flit[17:11]);

      // Take back the queue space of mixed entries once an entry sent after them is freed
      for (int k = 0; k < mix_marks.size(); ) begin
        if (mix_marks[k].die == i && returned[i] > mix_marks[k].at) begin
          mix_marks.delete(k);
          model_credit[i]++;
        end else
          k++;
      end
      if (returned[i] > sent_entries[i] + optional_credits[i])
        fail($sformatf("die %0d got %0d credits back for %0d record and watermark flits", flit[8:7], returned[i],
                       sent_entries[i]));
    endfunction

    static function void this_die_hungry();
      int since;
      hungry_fields++;
      throttle_until = ring_cycle + 10;
      since = ring_cycle - (last_inject == ring_cycle ? previous_inject : last_inject);
      if (since > 2 && since < 30)
        fail($sformatf("this die hungry %0d ring_clk cycles after it injected", since));
    endfunction

    // Check a ring_clk edge against the flit driven four edges before
    static task ring_monitor();
      slot_t        slot;
      logic [223:0] seen;
      int           index;
      if (!ring_seen_reset_n) begin
        if (ring_prev_high)
          ring_reset_edges = 0;
        ring_reset_edges++;
      end
      if (ring_seen_reset_n && ring_reset_edges > 0) begin
        ring_powered = 1'b1;
        ring_settle_edges = 6;
      end
      ring_prev_high = ring_seen_reset_n;
      ring_judged = ring_powered || (!ring_seen_reset_n && ring_reset_edges >= ring_settle_edges);
      seen = seen_ring_out;

      // Check ring_error
      if (!ring_seen_reset_n && ring_reset_edges >= ring_settle_edges && seen_ring_error && !reset_idle_reported) begin
        fail("ring_error high during the ring reset");
        reset_idle_reported = 1'b1;
      end
      if (ring_seen_reset_n && seen_ring_error && error_armed && !error_allowed && !error_reported) begin
        fail("ring_error set");
        error_reported = 1'b1;
      end

      if (measure_ring) begin
        measured_ring_cycles++;
        if (seen[1:0] != 2'd0)
          window_ring++;
        if (measured_ring_cycles == 1000)
          measure_ring = 1'b0;
      end
      if (ring_judged && seen[31:21] != '0)
        fail($sformatf("reserved header bits %h on ring_out", seen[31:21]));

      // Check that no credit field of this die leaves between a ring reset and the first entry for this die
      if (!ring_seen_reset_n && ring_reset_edges >= ring_settle_edges) begin
        credit_quiet = 1'b1;
        credit_reported = 1'b0;
      end
      if (ring_judged && ring_cycle > 4 && seen[6] && (credit_quiet || ring_cycle - 4 <= credit_quiet_end) && !credit_reported) begin
        logic [223:0] sent;
        sent = history[(ring_cycle - 4) % HISTORY].flit;
        if (!sent[6] || sent[8:7] == die_id || seen[17:6] != sent[17:6]) begin
          fail($sformatf("credit field to %0d from %0d count %0d on ring_out after a ring reset, before any entry came",
                         seen[8:7], seen[10:9], seen[17:11]));
          credit_reported = 1'b1;
        end
      end
      if (!ring_seen_reset_n && ring_reset_edges >= ring_settle_edges) begin
        if ((seen[5:0] != '0 || seen[223:32] != '0 || seen[6] || seen[18]) && !reset_idle_reported) begin
          fail($sformatf("ring_out %h is not idle during the ring reset", seen));
          reset_idle_reported = 1'b1;
        end
        return;
      end
      if (ring_cycle <= 4)
        return;
      index = (ring_cycle - 4) % HISTORY;
      slot = history[index];
      if (slot.granted)
        grants_in_flight--;

      // Judge the pass-through flits of the first cycles after a ring reset. Each is passed or dropped, and
      // none is dropped once an earlier one has passed.
      if (slot.fresh && slot.pass) begin
        if (same_flit(seen, slot.flit)) begin
          if (!fresh_passed)
            note($sformatf("first pass-through flit after the ring reset launched %0d ring_clk cycles after the release",
                           ring_cycle - 4 - ring_release_cycle));
          fresh_passed = 1'b1;
        end else if (seen[5:0] != '0 || seen[223:32] != '0)
          fail($sformatf("pass-through flit launched %0d ring_clk cycles after the ring reset is %h on ring_out",
                         ring_cycle - 4 - ring_release_cycle, seen[63:0]));
        else if (fresh_passed)
          fail($sformatf("pass-through flit launched %0d ring_clk cycles after the ring reset dropped after an earlier one passed",
                         ring_cycle - 4 - ring_release_cycle));
      end

      // Count the credit fields that this die fills in those cycles too, since an entry dropped right after
      // the release is credited there
      if (slot.fresh && seen[6] && seen[10:9] == die_id && !(slot.flit[6] && seen[17:6] == slot.flit[17:6]))
        this_die_credit(seen);
      if (!slot.care)
        return;

      // Check the slot
      if (slot.pass) begin
        if (same_flit(seen, slot.flit)) begin
          history[index].matched = 1'b1;
          pass_count++;
          if (max_pass < 4)
            max_pass = 4;
        end else begin
          fail($sformatf("pass-through flit %h launched at ring cycle %0d is %h on ring_out", slot.flit[63:0],
                         ring_cycle - 4, seen[63:0]));
          if (seen[1:0] != 2'd0 && seen[5:4] != die_id)
            find_late_pass(seen);
        end
        free_run = 0;
      end else if (seen[1:0] == 2'd0) begin
        if (seen[5:2] != '0 || seen[223:32] != '0)
          fail($sformatf("idle flit from this die is not zero: %h", seen));
        if (slot.throttled)
          inject_run = 0;
        free_run = 0;
      end else if (seen[5:4] != die_id) begin
        find_late_pass(seen);
      end else if (seen[1:0] != 2'd1 || seen[3:2] == die_id) begin
        fail($sformatf("flit of kind %0d to die %0d from this die: %h", seen[1:0], seen[3:2], seen));
      end else begin
        this_die_flit(seen, slot.throttled);
      end
      if (!slot.throttled)
        inject_run = 0;

      // Check the credit field
      if (slot.flit[6] && slot.flit[8:7] != die_id) begin
        if (seen[17:6] != slot.flit[17:6])
          fail($sformatf("credit field to %0d from %0d count %0d became %h", slot.flit[8:7], slot.flit[10:9],
                         slot.flit[17:11],
                         seen[17:6]));
      end else if (seen[6])
        this_die_credit(seen);

      // Check the hungry field
      if (slot.flit[18] && slot.flit[20:19] != die_id) begin
        if (seen[20:18] != slot.flit[20:18])
          fail($sformatf("hungry field of die %0d became %h", slot.flit[20:19], seen[20:18]));
      end else if (seen[18]) begin
        if (seen[20:19] != die_id)
          fail($sformatf("hungry field names die %0d", seen[20:19]));
        else
          this_die_hungry();
      end
    endtask

    // Send from the die models toward this die
    static function void advance_model(int i);
      logic [1:0]   me;
      int           target;
      int           front;
      logic [191:0] entry;
      me = die_plus(1 + i);
      target = first_serial + link_next - 1 + model_lead[i];
      for (int k = 0; k < model_step; k++) begin
        if (model_next[i] >= stream.size() || stream[model_next[i]].serial > target || model_count(i) >= BUCKET_DEPTH)
          break;
        if (stream[model_next[i]].origin == me && !stream[model_next[i]].ghost &&
            stream[model_next[i]].mask[die_id]) begin
          mix_entries(i);
          push_model(i, ITEM_RECORD, stream[model_next[i]].entry);
          model_last_written[i] = stream[model_next[i]].serial;
        end
        model_next[i]++;
      end
      front = first_serial + model_next[i] - 1;
      if (model_count(i) == 0 && !hold_watermarks[i] &&
          (need_watermark[i] || front - model_last_written[i] >= 32 || (drain_mode && front != model_last_written[i]) ||
           ring_cycle - last_send[i] >= model_refresh)) begin
        entry = '0;
        entry[15:0] = 16'(front);
        entry[17:16] = 2'd1;
        mix_entries(i);
        push_model(i, ITEM_WATERMARK, entry);
        model_last_written[i] = front;
        need_watermark[i] = 1'b0;
      end
    endfunction

    // Put reserved entries and rewrites of the current map ahead of the next record or watermark
    static function void mix_entries(int i);
      if (mix_rate == 0 || rand_ring(256) >= mix_rate)
        return;
      for (int n = 1 + rand_ring(3); n > 0; n--) begin
        logic [255:0] bits;
        logic [191:0] entry;
        int base;
        bits = wide_random(1);
        entry = bits[191:0];
        if (rand_ring(3) != 0) begin
          entry[17:16] = 2'd3;
          push_model(i, ITEM_RESERVED, entry);
          continue;
        end
        entry[17:16] = 2'd2;
        base = 64 * rand_ring(map_entries / 64);
        if (rand_ring(4) == 0)
          base = 1 + rand_ring(511);
        entry[26:18] = 9'(base);
        if (base % 64 == 0 && base < map_entries)
          for (int k = 0; k < 64; k++)
            entry[64 + 2 * k +: 2] = map_owner[base + k];
        push_model(i, ITEM_MAP, entry);
      end
    endfunction

    static function void push_model(int i, int kind, logic [191:0] entry);
      model_item_t item;
      item.sender = i;
      item.kind = kind;
      item.entry = entry;
      model_queue.push_back(item);
    endfunction

    static function int model_count(int i);
      int count;
      count = 0;
      foreach (model_queue[k])
        if (model_queue[k].sender == i)
          count++;
      return count;
    endfunction

    static function int model_head(int i);
      foreach (model_queue[k])
        if (model_queue[k].sender == i)
          return k;
      return -1;
    endfunction

    static function logic model_ready();
      foreach (model_queue[k])
        if (model_credit[model_queue[k].sender] > 0 || violate[model_queue[k].sender])
          return 1'b1;
      return 1'b0;
    endfunction

    static function logic [223:0] send_model();
      for (int k = 0; k < 3; k++) begin
        int i;
        i = (next_sender + k) % 3;
        if (model_head(i) >= 0 && (model_credit[i] > 0 || violate[i])) begin
          model_item_t item;
          item = model_queue[model_head(i)];
          model_queue.delete(model_head(i));
          next_sender = (i + 1) % 3;
          model_credit[i]--;
          if (item.kind == ITEM_RESERVED)
            optional_credits[i]++;
          if (item.kind == ITEM_MAP)
            map_sent[i]++;
          if (item.kind == ITEM_RESERVED || item.kind == ITEM_MAP)
            mix_marks.push_back('{die: i, at: sent_entries[i]});
          else begin
            last_send[i] = ring_cycle;
            sent_entries[i]++;
            resumed[i] = 1'b1;
            if (credit_quiet) begin
              credit_quiet = 1'b0;
              credit_quiet_end = ring_cycle;
            end
          end
          if (trace)
            note($sformatf("ring_in from die %0d %h", die_plus(1 + i), item.entry));
          if (item.kind == ITEM_RECORD) begin
            sent_records[i]++;
            expect_bin(item.entry, remote_optional_now() || burst_optional[i], int'(die_plus(1 + i)));
          end
          return make_flit(2'd1, die_id, die_plus(1 + i), item.entry);
        end
      end
      return '0;
    endfunction

    static function logic config_ready();
      return config_queue.size() != 0 && (config_queue[0].sender < 0 || model_credit[config_queue[0].sender] > 0);
    endfunction

    static function logic [223:0] send_config();
      config_item_t item;
      item = config_queue.pop_front();
      if (item.sender >= 0) begin
        model_credit[item.sender]--;
        map_sent[item.sender]++;
        if (item.flit[49:48] == 2'd3)
          optional_credits[item.sender]++;
      end
      if (!item.error_flit && item.flit[1:0] == 2'd2 && item.flit[3:2] == die_id)
        for (int i = 0; i < 3; i++) begin
          int value;
          value = int'(item.flit[32 + 8 * int'(die_plus(1 + i)) +: 7]);
          sender_credit[i] = value > QUEUE_DEPTH ? QUEUE_DEPTH : value;
          sender_sent[i] = 0;
        end
      return item.flit;
    endfunction

    static function logic [223:0] pass_flit();
      logic [1:0]   source;
      logic [1:0]   destination;
      logic [1:0]   kind;
      logic [255:0] bits;
      case (rand_ring(3))
        0: begin source = die_plus(2); destination = die_plus(1); end
        1: begin source = die_plus(3); destination = die_plus(1); end
        default: begin source = die_plus(3); destination = die_plus(2); end
      endcase
      case (rand_ring(10))
        0: kind = 2'd2;
        1: kind = 2'd3;
        default: kind = 2'd1;
      endcase
      bits = wide_random(1);
      return make_flit(kind, destination, source, bits[191:0]);
    endfunction

    static function int pending_copies();
      return copies.size();
    endfunction

    static task ring_model();
      for (int k = 0; k < receiver_held.size(); ) begin
        if (!receiver_stall[receiver_held[k].die] && receiver_held[k].at + receiver_delay <= ring_cycle) begin
          owed_to[receiver_held[k].die]++;
          receiver_held.delete(k);
        end else
          k++;
      end
      if (model_on && !ring_reset_on)
        for (int i = 0; i < 3; i++)
          advance_model(i);
    endtask

    static task ring_drive();
      slot_t        slot;
      logic [223:0] flit;
      logic         must_free;
      logic         placed;
      flit = '0;
      slot = '{flit: '0, pass: 1'b0, care: 1'b0, granted: 1'b0, throttled: 1'b0, matched: 1'b0, fresh: 1'b0};
      slot.care = check_ring && !ring_reset_on && ring_guard == 0;
      slot.fresh = check_ring && !ring_reset_on && ring_guard > 0;
      if (ring_guard > 0)
        ring_guard--;

      // Choose the slot content, leaving a slot free after 7 busy ones while throttled
      if (model_on && !ring_reset_on) begin
        must_free = ring_cycle <= throttle_until && busy_run >= 7;
        case (slot_mode)
          SLOT_GRANT:
            if (config_ready())
              flit = send_config();
            else if (must_free || pending_copies() - grants_in_flight >= grant_threshold) begin
              flit = send_model();
              slot.granted = 1'b1;
              grants_in_flight++;
            end else begin
              flit = pass_flit();
              slot.pass = 1'b1;
            end
          SLOT_FLOOD:
            if (config_ready())
              flit = send_config();
            else if (must_free)
              flit = send_model();
            else begin
              flit = pass_flit();
              slot.pass = 1'b1;
            end
          default:
            if (config_ready())
              flit = send_config();
            else if (model_ready() && rand_ring(256) < send_rate)
              flit = send_model();
            else if (!must_free && rand_ring(256) < pass_rate) begin
              flit = pass_flit();
              slot.pass = 1'b1;
            end
        endcase
      end
      busy_run = slot.pass ? busy_run + 1 : 0;

      // Return credits toward this die, else fill a field for other dies
      placed = 1'b0;
      if (model_on && !ring_reset_on) begin
        for (int k = 0; k < 3 && !placed; k++) begin
          int i;
          i = (credit_turn + k) % 3;
          if (owed_to[i] > 0 && ring_cycle - last_credit_field[i] >= 4) begin
            int count;
            count = owed_to[i] > 127 ? 127 : owed_to[i];
            flit[6] = 1'b1;
            flit[8:7] = die_id;
            flit[10:9] = die_plus(1 + i);
            flit[17:11] = 7'(count);
            owed_to[i] -= count;
            sender_credit[i] = sender_credit[i] + count > CREDIT_LIMIT ? CREDIT_LIMIT : sender_credit[i] + count;
            last_credit_field[i] = ring_cycle;
            credit_turn = (i + 1) % 3;
            placed = 1'b1;
          end
        end
        if (!placed && rand_ring(256) < credit_noise) begin
          int to;
          to = 1 + rand_ring(3);
          flit[6] = 1'b1;
          flit[8:7] = die_plus(to);
          flit[10:9] = die_plus(1 + (to + rand_ring(2)) % 3);
          flit[17:11] = 7'(1 + rand_ring(127));
        end

        // Fill the hungry field
        if (hungry_on) begin
          flit[18] = 1'b1;
          flit[20:19] = hungry_die;
          hungry_run++;
        end else begin
          hungry_run = 0;
          if (rand_ring(256) < hungry_self_rate) begin
            flit[18] = 1'b1;
            flit[20:19] = die_id;
          end
        end
      end else
        hungry_run = 0;
      slot.throttled = throttle_check && hungry_run >= 8;
      slot.flit = flit;
      history[ring_cycle % HISTORY] = slot;
      if (!ring_manual)
        ring_in_flit = flit;
    endtask

    // Sequencer helpers
    static task core_cycles(int count);
      repeat (count) @(posedge core_clk);
    endtask

    static task ring_cycles(int count);
      repeat (count) @(posedge ring_clk);
    endtask

    static function void queue_credit_config(int toward_1, int toward_2, int toward_3, int own);
      logic [191:0] entry;
      int values [3];
      values = '{toward_1, toward_2, toward_3};
      entry = '0;
      entry[8 * int'(die_id) +: 7] = 7'(own);
      for (int i = 0; i < 3; i++)
        entry[8 * int'(die_plus(1 + i)) +: 7] = 7'(values[i]);
      config_queue.push_back('{flit: make_flit(2'd2, die_id, die_plus(1), entry), sender: -1, error_flit: 1'b0});
    endfunction

    static function void queue_map(int pattern, int sender, logic with_invalid);
      for (int base = 0; base < 512; base += 64) begin
        logic [255:0] bits;
        logic [191:0] entry;
        bits = wide_random(1);
        entry = bits[191:0];
        entry[17:16] = 2'd2;
        entry[26:18] = 9'(base);
        for (int i = 0; i < 64; i++)
          if (!map_known || base + i < map_entries)
            entry[64 + 2 * i +: 2] = pattern_owner(pattern, base + i);
        config_queue.push_back('{flit: make_flit(2'd1, die_id, die_plus(1 + sender), entry), sender: sender,
                                 error_flit: 1'b0});
        if (with_invalid && base == 64) begin
          bits = wide_random(1);
          entry = bits[191:0];
          entry[17:16] = 2'd2;
          entry[26:18] = 9'(base + 32);
          config_queue.push_back('{flit: make_flit(2'd1, die_id, die_plus(1 + sender), entry), sender: sender,
                                error_flit: 1'b0});
        end
      end
    endfunction

    // Set the model dies' credits, less the entries still queued here
    static function void model_credits(int value);
      for (int i = 0; i < 3; i++) begin
        model_credit[i] = value - (sent_entries[i] - returned[i]);
        map_sent[i] = 0;
      end
    endfunction

    static task wait_config(int extra);
      for (int n = 0; n < 4000 && config_queue.size() != 0; n++)
        @(posedge ring_clk);
      if (config_queue.size() != 0)
        fail($sformatf("%0d configuration flits not sent", config_queue.size()));
      ring_cycles(extra);
    endtask

    static task wait_ready(int limit);
      for (int n = 0; n < limit && (waiting_ready || !prim_ready); n++)
        @(posedge core_clk);
    endtask

    // Mix no map entries into the queues while a new map is written, since they carry the old owners
    static task write_map(int pattern, int sender, logic with_invalid);
      int rate;
      rate = mix_rate;
      mix_rate = 0;
      queue_map(pattern, sender, with_invalid);
      wait_config(200);
      set_map(pattern);
      mix_rate = rate;
    endtask

    static function logic settled(logic balance);
      if (offer_valid || link_next < stream.size() || config_queue.size() != 0)
        return 1'b0;
      for (int i = 0; i < 3; i++) begin
        if (model_next[i] < stream.size() || model_queue.size() != 0 || receiver_held.size() != 0 || owed_to[i] != 0)
          return 1'b0;
        if (balance && (returned[i] < sent_entries[i] || returned[i] > sent_entries[i] + optional_credits[i]))
          return 1'b0;
      end
      return mandatory_bin() == 0 && mandatory_copies() == 0;
    endfunction

    static task quiet(int limit, logic balance);
      stream_stop = 1'b1;
      drain_mode = 1'b1;
      source_on = 1'b1;
      bin_mode = 0;
      slot_mode = SLOT_NORMAL;
      if (send_rate < 128)
        send_rate = 128;
      hungry_on = 1'b0;
      throttle_check = 1'b0;
      for (int i = 0; i < 3; i++) begin
        receiver_stall[i] = 1'b0;
        violate[i] = 1'b0;
        hold_watermarks[i] = 1'b0;
        burst_optional[i] = 1'b0;
      end
      for (int n = 0; n < limit && !settled(balance); n++)
        @(posedge core_clk);
      if (!settled(balance)) begin
        string pending;
        pending = $sformatf("link at %0d of %0d, models at %0d %0d %0d, model queues %0d %0d %0d, ", link_next,
                            stream.size(), model_next[0], model_next[1], model_next[2], model_count(0), model_count(1),
                            model_count(2));
        pending = {pending, $sformatf("%0d entries due on bin_data, %0d copies due on the ring, ", mandatory_bin(),
                                      mandatory_copies())};
        for (int i = 0; i < 3; i++)
          pending = {pending, $sformatf("die %0d credits %0d of %0d back and %0d left, ", die_plus(1 + i), returned[i],
                                        sent_entries[i], model_credit[i])};
        foreach (bin_expect[tag])
          if (!bin_expect[tag].optional) begin
            pending = {pending, $sformatf("first due on bin_data %s from die %0d", hex_tag(16'(tag)),
                                          bin_expect[tag].source)};
            break;
          end
        fail({"not quiet after draining: ", pending});
      end
      drop_optional();
      for (int i = 0; i < 3; i++) begin
        if (returned[i] > sent_entries[i])
          sent_entries[i] = returned[i];
        optional_credits[i] = 0;
        foreach (mix_marks[k])
          if (mix_marks[k].die == i)
            model_credit[i]++;
      end
      mix_marks.delete();
      drain_mode = 1'b0;
    endtask

    static function void go();
      stream_stop = 1'b0;
    endfunction

    static task pulse_core_reset(real phase, int cycles);
      realtime hold;
      hold = cycles * core_period < 9.0 ? 9.0 : cycles * core_period;
      @(posedge core_clk);
      #(phase * core_period);
      core_rst_n = 1'b0;
      core_reset_begin();
      note($sformatf("CORE reset at %0.2f of a core_clk cycle for %0.1f ns", phase, hold));
      #(hold);
      core_rst_n = 1'b1;
      core_reset_end();
    endtask

    static task pulse_ring_reset(real phase, int cycles);
      realtime hold;
      hold = cycles * RING_PERIOD < 9.0 ? 9.0 : cycles * RING_PERIOD;
      @(posedge core_clk);
      #(phase * core_period);
      ring_rst_n = 1'b0;
      ring_reset_begin();
      note($sformatf("ring reset at %0.2f of a core_clk cycle for %0.1f ns", phase, hold));
      #(hold);
      ring_rst_n = 1'b1;
      ring_reset_end();
    endtask

    static task after_ring_reset(int toward_1, int toward_2, int toward_3);
      ring_cycles(12);
      model_credits(QUEUE_DEPTH);
      queue_credit_config(toward_1, toward_2, toward_3, 5);
    endtask

    static function void traffic(int local_weight, int weight_1, int weight_2, int weight_3, int local_mode,
                                    int model_mode);
      origin_weight = '{local_weight, weight_1, weight_2, weight_3};
      local_geometry = local_mode;
      model_geometry = model_mode;
    endfunction

    // Reset, configure credits and map, learn the map size
    static task setup(int die, int toward_1, int toward_2, int toward_3);
      int name_hash;
      prim_item_t sizing;
      name_hash = 0;
      for (int k = 0; k < test_name.len(); k++)
        name_hash = name_hash * 31 + int'(test_name[k]);
      seed_core ^= 32'(name_hash);
      seed_ring ^= 32'(name_hash * 7);
      seed_stream ^= 32'(name_hash * 13);
      seed_run ^= 32'(name_hash * 17);
      void'($value$plusargs("die=%d", die));
      die_id = 2'(die);
      first_serial = 32'h0002_0000 - 200 - rand_run(100);
      last_item_serial = first_serial - 1;
      for (int i = 0; i < 3; i++) begin
        model_last_written[i] = first_serial - 1;
        model_next[i] = 0;
      end
      set_map(0);
      core_reset_begin();
      ring_reset_begin();
      check_core = 1'b1;
      check_ring = 1'b1;
      note($sformatf("die %0d, resets low", die));
      #(20.0 + 0.1 * rand_run(10));
      ring_rst_n = 1'b1;
      ring_reset_end();
      #(1.3 + 0.1 * rand_run(10));
      core_rst_n = 1'b1;
      core_reset_end();
      ring_cycles(6);
      error_armed = 1'b1;
      wait_ready(60);
      model_credits(QUEUE_DEPTH);
      queue_credit_config(toward_1, toward_2, toward_3, 99);
      model_on = 1'b1;
      pass_rate = 64;
      send_rate = 160;
      queue_map(0, 0, 1'b0);
      wait_config(150);

      // Send a full-screen record to learn the map size
      for (int k = 0; k < 4; k++)
        push_ghost();
      sizing = new_item(first_serial + stream.size(), die_id, 1'b0);
      sizing.sizing = 1'b1;
      sizing.data[127:32] = pack_vertices(0, 0, 65535, 65535, rand_run(4096), rand_run(4096));
      sizing_record = sizing.data;
      stream.push_back(sizing);
      source_on = 1'b1;
      drain_mode = 1'b1;
      for (int n = 0; n < 2000 && !map_known; n++)
        @(posedge core_clk);
      if (!map_known) begin
        fail("full-screen record not delivered on bin_data, map size unknown");
        map_known = 1'b1;
      end
      quiet(1000, 1'b1);
      write_map(1, 1, 1'b0);
      model_credits(QUEUE_DEPTH);
      note("configured");
    endtask

    static task finish_run();
      quiet(4000, 1'b1);
      if (ring_error)
        fail("ring_error high at the end of the run");
      note({$sformatf("%0d records and %0d markers accepted, %0d entries on bin_data, ", accepted_records,
                      accepted_markers, bin_delivered),
            $sformatf("%0d records and %0d watermarks sent on the ring, %0d pass-through flits", ring_records,
                      ring_watermarks, pass_count)});
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %0d errors", errors);
      $finish;
    endtask

    // Runs
    static function void open_windows();
      measured_core_cycles = 0;
      measured_ring_cycles = 0;
      window_prim = 0;
      window_bin = 0;
      window_ring = 0;
      measure_core = 1'b1;
      measure_ring = 1'b1;
    endfunction

    static task run_workload();
      setup(1, 64, 64, 64);

      // Fill all three links
      note("sustained workload: local records at full rate, a quarter also for the next die, ring slots full");
      traffic(1, 0, 0, 0, GEOMETRY_LOCAL_PAIR, GEOMETRY_WITH_LOCAL);
      pair_share = 4;
      source_rate = 256;
      bin_mode = 0;
      model_lead = '{1024, 1024, 1024};
      model_step = 8;
      credit_noise = 32;
      grant_threshold = 40;
      slot_mode = SLOT_GRANT;
      go();
      core_cycles(800);

      // Count 1000 cycles of each clock in steady state
      open_windows();
      core_cycles(1130);
      quiet(3000, 1'b1);

      // Report the figures
      $display("FIGURE prim_per_kcycle %0d", window_prim);
      $display("FIGURE bin_per_kcycle %0d", window_bin);
      $display("FIGURE ring_per_kcycle %0d", window_ring);
      $display("FIGURE pass_cycles %0d", max_pass);
      if (window_prim < 1000 || window_bin < 1000 || window_ring < 1000)
        fail("a link below 1000 transfers in 1000 cycles of its clock");
      if (max_pass != 4)
        fail($sformatf("longest pass-through %0d ring_clk cycles, 4 required", max_pass));
      finish_run();
    endtask

    // Four records of each source on both sides of the tag wrap, queued behind a stalled binner
    static task tag_wrap();
      int guard;
      int earlier;
      int failed;
      note("records of all four sources from tag fff8 to 0007, binner stalled until every one has arrived");
      failed = errors;
      bin_mode = 1;
      drain_mode = 1'b1;
      source_on = 1'b1;
      for (guard = 0; guard < 65536 && 16'(first_serial + stream.size()) != 16'hfff8; guard++)
        push_ghost();
      earlier = bin_delivered;
      for (int k = 0; k < 16; k++)
        push_record(die_plus(k % 4), single_tile(die_id));
      for (int n = 0; n < 3000 && !(link_next == stream.size() && model_queue.size() == 0 &&
                                    model_next[0] == stream.size() && model_next[1] == stream.size() &&
                                    model_next[2] == stream.size()); n++)
        @(posedge core_clk);
      core_cycles(100);
      if (bin_delivered != earlier)
        fail($sformatf("%0d records on bin_data with bin_ready low", bin_delivered - earlier));
      bin_mode = 0;
      quiet(2000, 1'b1);
      note($sformatf("%0d records across the tag wrap on bin_data", bin_delivered - earlier));
      if (bin_delivered - earlier != 16)
        fail($sformatf("%0d of the 16 records across the tag wrap on bin_data", bin_delivered - earlier));
      else if (errors != failed)
        fail("records across the tag wrap left out of draw order");
    endtask

    // Put a record of die 3 ahead of this die and a record of die 1 ahead, 32767 tags later, at two merge heads
    // at once. That is the widest distance at which two live tags still have an order, and the older record must
    // leave first. A ring reset first clears the stored watermarks of the remote sources, so that no stale
    // watermark lies outside the window. Die 2 ahead then holds both records back with its first watermark.
    static task tag_window();
      logic [15:0] older;
      logic [15:0] newer;
      int earlier;
      int step;
      int leads [3];
      realtime released;
      quiet(3000, 1'b1);
      step = model_step;
      leads = model_lead;
      note($sformatf("ring reset, then a record of die %0d and a record of die %0d 32767 tags later, live at once",
                     die_plus(3), die_plus(1)));
      for (int i = 0; i < 3; i++)
        hold_watermarks[i] = 1'b1;
      pulse_ring_reset(0.5, 10);
      wait_ready(40);
      after_ring_reset(64, 64, 64);
      wait_config(20);

      // Send the older record at once, and the newer one only once the local link has covered it with a marker
      bin_mode = 0;
      source_on = 1'b1;
      model_step = 40000;
      model_lead = '{0, 40000, 40000};
      push_record(die_plus(3), single_tile(die_id));
      older = 16'(stream[stream.size() - 1].serial);
      repeat (32766)
        push_ghost();
      push_record(die_plus(1), single_tile(die_id));
      newer = 16'(stream[stream.size() - 1].serial);
      for (int n = 0; n < 20000 && !(link_next == stream.size() && !offer_valid && model_next[0] == stream.size() &&
                                     model_count(0) == 0 && model_count(2) == 0); n++)
        @(posedge core_clk);
      core_cycles(200);
      if (!bin_expect.exists(int'(older)))
        fail($sformatf("record %s left before die %0d sent a watermark after the ring reset", hex_tag(older),
                       die_plus(2)));
      if (!bin_expect.exists(int'(newer)))
        fail($sformatf("record %s left before die %0d sent a watermark after the ring reset", hex_tag(newer),
                       die_plus(2)));

      // Release the watermarks, of which the first of die 2 ahead covers both records
      released = $realtime;
      earlier = errors;
      for (int i = 0; i < 3; i++)
        hold_watermarks[i] = 1'b0;
      for (int n = 0; n < 2000 && (bin_expect.exists(int'(older)) || bin_expect.exists(int'(newer))); n++)
        @(posedge core_clk);
      if (bin_expect.exists(int'(older)) || bin_expect.exists(int'(newer)))
        fail($sformatf("records %s and %s not on bin_data within 2000 core_clk cycles of the watermark of die %0d",
                       hex_tag(older), hex_tag(newer), die_plus(2)));
      else if (errors != earlier)
        fail($sformatf("records %s and %s, 32767 tags apart, left out of draw order", hex_tag(older), hex_tag(newer)));
      else
        note($sformatf("records %s and %s on bin_data in order, %0.1f ns after the watermark of die %0d was released",
                       hex_tag(older), hex_tag(newer), $realtime - released, die_plus(2)));
      model_step = step;
      model_lead = leads;
      quiet(3000, 1'b1);
    endtask

    static task run_order();
      setup(2, 64, 64, 64);
      tag_wrap();
      note("four sources interleaved at random rates");
      traffic(1, 1, 1, 1, GEOMETRY_MIXED, GEOMETRY_WITH_LOCAL);
      source_rate = 160;
      bin_mode = 2;
      bin_rate = 180;
      pass_rate = 80;
      send_rate = 160;
      credit_noise = 64;
      hungry_self_rate = 8;
      model_lead = '{64, 256, 20};
      go();
      core_cycles(1500);

      note("heavy binner back-pressure, sources far apart");
      bin_rate = 64;
      source_rate = 256;
      model_lead = '{0, 128, 600};
      core_cycles(1000);
      tag_window();
      merge_rate();
      finish_run();
    endtask

    static task run_rates();
      setup(3, 64, 64, 64);
      note("all-local records at full rate");
      traffic(1, 0, 0, 0, GEOMETRY_LOCAL, GEOMETRY_WITH_LOCAL);
      source_rate = 256;
      bin_mode = 0;
      pass_rate = 128;
      send_rate = 64;
      model_lead = '{1024, 1024, 1024};
      model_step = 8;
      go();
      core_cycles(400);
      open_windows();
      core_cycles(1001);
      note($sformatf("%0d primitive and %0d binner transfers in 1000 core_clk cycles", window_prim, window_bin));
      if (window_prim < 1000 || window_bin < 1000)
        fail("all-local traffic below one transfer per core_clk cycle");
      quiet(3000, 1'b1);

      note("records for one remote die at full ring rate");
      remote_target = die_plus(2);
      traffic(1, 0, 0, 0, GEOMETRY_REMOTE, GEOMETRY_WITH_LOCAL);
      pass_rate = 0;
      send_rate = 0;
      receiver_delay = 2;
      go();
      ring_cycles(300);
      open_windows();
      ring_cycles(1001);
      note($sformatf("%0d flits from this die in 1000 ring_clk cycles", window_ring));
      if (window_ring < 1000)
        fail("one remote destination below one flit per ring_clk cycle");
      finish_run();
    endtask

    static task run_core_reset();
      real phases [5];
      phases = '{0.05, 0.3, 0.52, 0.77, 0.95};
      setup(0, 64, 64, 64);
      traffic(1, 1, 1, 1, GEOMETRY_MIXED, GEOMETRY_WITH_LOCAL);
      source_rate = 200;
      bin_mode = 2;
      bin_rate = 200;
      pass_rate = 96;
      send_rate = 160;
      credit_noise = 48;
      go();
      for (int k = 0; k < 5; k++) begin
        int earlier;
        core_cycles(250 + rand_run(50));
        if (k == 2) begin
          note("binner stalled so that the queues fill before the reset");
          bin_mode = 1;
          core_cycles(200);
        end
        source_rate = 256;
        if (k == 3) begin
          note("binner ready in every cycle from the reset on");
          bin_mode = 0;
        end
        pulse_core_reset(phases[k], 10 + k);
        earlier = accepted_records;
        wait_ready(40);
        bin_mode = 2;
        core_cycles(8);
        if (accepted_records == earlier)
          fail("no record accepted in the cycles after the post-reset marker");
        source_rate = 200;
      end
      core_cycles(300);
      note("credits for dropped and flushed entries must all be back");
      finish_run();
    endtask

    static task run_ring_reset();
      real phases [3];
      real late_phases [3];
      phases = '{0.1, 0.45, 0.8};
      late_phases = '{0.25, 0.6, 0.9};
      setup(1, 64, 64, 64);
      traffic(3, 1, 1, 1, GEOMETRY_MIXED, GEOMETRY_WITH_LOCAL);
      source_rate = 200;
      bin_mode = 2;
      bin_rate = 200;
      pass_rate = 96;
      send_rate = 160;
      credit_noise = 48;
      go();
      for (int k = 0; k < 3; k++) begin
        core_cycles(300 + rand_run(50));
        source_rate = 256;
        if (k == 0) begin
          note("ring reset with a pass-through flit in every slot from the release on");
          pass_rate = 256;
        end
        pulse_ring_reset(phases[k], 10 + k);
        ring_cycles(12);
        pass_rate = 96;
        wait_ready(40);
        after_ring_reset(64, 64, 64);
        source_rate = 200;
      end
      core_cycles(300);
      quiet(3000, 1'b1);

      note("ring resets with loopback records backed up and the binner ready from the reset on");
      go();
      for (int k = 0; k < 3; k++) begin
        int waiting;
        bin_mode = 1;
        source_rate = 256;
        core_cycles(60 + rand_run(40));
        bin_mode = 0;
        waiting = local_pending();
        pulse_ring_reset(late_phases[k], 20 + 15 * k);
        wait_ready(40);
        after_ring_reset(64, 64, 64);
        for (int n = 0; n < 400 && loopback_blocked; n++)
          @(posedge core_clk);
        note($sformatf("%0d of %0d waiting records on bin_data between the ring reset and the first remote entries",
                       blocked_transfers, waiting));
        source_rate = 200;
        bin_mode = 2;
        core_cycles(120);
      end
      quiet(3000, 1'b1);

      note("ring reset with the binner stalled, credits 100, 64 and 30, traffic at full rate");
      bin_mode = 1;
      for (int i = 0; i < 3; i++)
        receiver_stall[i] = 1'b1;
      pulse_ring_reset(0.6, 10);
      after_ring_reset(100, 64, 30);
      traffic(2, 1, 1, 1, GEOMETRY_MIXED, GEOMETRY_WITH_LOCAL);
      source_rate = 256;
      send_rate = 256;
      pass_rate = 32;
      model_lead = '{2048, 2048, 2048};
      go();
      core_cycles(1300);
      check_stalled_credits('{100, 64, 30});
      quiet(4000, 1'b1);

      ring_restart();
      finish_run();
    endtask

    // Check the credits used while every receiver is stalled
    static task check_stalled_credits(int configured [3]);
      for (int i = 0; i < 3; i++) begin
        int limit;
        int held;
        held = owed_to[i];
        foreach (receiver_held[k])
          if (receiver_held[k].die == i)
            held++;
        limit = configured[i] > QUEUE_DEPTH ? QUEUE_DEPTH : configured[i];
        note($sformatf("die %0d holds %0d entries from this die for %0d credits, this die holds %0d from it for %0d",
                       die_plus(1 + i), held, limit, sent_entries[i] - returned[i], QUEUE_DEPTH - map_sent[i]));
        if (held < limit && count_copies(i) >= 8)
          fail($sformatf("only %0d entries sent to die %0d with %0d credits and entries waiting", held, die_plus(1 + i),
                         limit));
        if (returned[i] > sent_entries[i])
          fail($sformatf("die %0d credit counter above its configured value", die_plus(1 + i)));
      end
      if (ring_error)
        fail("ring_error set with every queue filled to its credits");
    endtask

    // Lose the only watermark of an idle die in this die's CORE reset, then time the first record after it
    static task lost_watermark();
      int tag;
      int earlier;
      int dropped_at;
      int refreshed_at;
      int refresh_ring;
      realtime period;
      realtime reset_at;
      realtime dropped_time;
      realtime refresh_time;
      realtime accepted_time;
      period = core_high + core_low;
      refresh_ring = $rtoi(REFRESH_CYCLES * period / RING_PERIOD + 0.5);
      note($sformatf("CORE reset with the only new watermark of die %0d on the ring, die models refresh every %0d ring_clk cycles",
                     die_plus(1), refresh_ring));
      model_refresh = refresh_ring;
      source_on = 1'b0;
      for (int i = 0; i < 3; i++)
        hold_watermarks[i] = 1'b1;
      push_ghost();
      push_local_record(single_tile(die_id));
      tag = int'(16'(stream[stream.size() - 1].serial));
      ring_cycles(8);

      // Let one watermark of the next die through before the reset, which must forget it
      earlier = last_send[0];
      need_watermark[0] = 1'b1;
      hold_watermarks[0] = 1'b0;
      for (int n = 0; n < 40 && last_send[0] == earlier; n++)
        @(posedge ring_clk);
      hold_watermarks[0] = 1'b1;
      ring_cycles(40);

      // Send it again in the middle of the reset
      dropped_at = last_send[0];
      fork
        pulse_core_reset(0.4, 24);
        begin
          wait (!core_rst_n);
          reset_at = $realtime;
          #5.0;
          send_rate = 256;
          need_watermark[0] = 1'b1;
          hold_watermarks[0] = 1'b0;
          for (int n = 0; n < 20 && last_send[0] == dropped_at; n++)
            @(posedge ring_clk);
          dropped_at = last_send[0];
          dropped_time = $realtime;
          if (core_rst_n || $realtime - reset_at > 14.0)
            fail($sformatf("watermark of die %0d sent %0.1f ns into the reset, not inside it", die_plus(1),
                           dropped_time - reset_at));
        end
      join

      // Let the post-reset marker and the record through, and cover the record from the two other dies
      source_on = 1'b1;
      earlier = accepted_records;
      wait_ready(40);
      ring_cycles(16);
      for (int i = 1; i < 3; i++) begin
        need_watermark[i] = 1'b1;
        hold_watermarks[i] = 1'b0;
      end
      for (int n = 0; n < 40 && accepted_records == earlier; n++)
        @(posedge core_clk);
      accepted_time = $realtime;
      if (accepted_records == earlier || !bin_expect.exists(tag))
        fail($sformatf("record %s after the post-reset marker not accepted", hex_tag(16'(tag))));

      // Hold the record until the refresh of the next die has been sent
      for (int n = 0; n < 2 * refresh_ring && last_send[0] == dropped_at && bin_expect.exists(tag); n++)
        @(posedge ring_clk);
      refreshed_at = last_send[0];
      refresh_time = $realtime;
      if (refreshed_at == dropped_at) begin
        if (!bin_expect.exists(tag))
          fail($sformatf("record %s left before die %0d sent a watermark again", hex_tag(16'(tag)), die_plus(1)));
        else
          fail($sformatf("die %0d sent no refresh watermark in %0d ring_clk cycles", die_plus(1), 2 * refresh_ring));
      end
      for (int n = 0; n < 48 && bin_expect.exists(tag); n++)
        @(posedge core_clk);
      if (bin_expect.exists(tag))
        fail($sformatf("record %s not on bin_data within 48 core_clk cycles of the refresh from die %0d",
                       hex_tag(16'(tag)), die_plus(1)));
      else
        note($sformatf("record %s accepted %0.0f cycles after the dropped watermark, on bin_data %0.0f cycles after it, %0.0f after the refresh",
                       hex_tag(16'(tag)), (accepted_time - dropped_time) / period, ($realtime - dropped_time) / period,
                       ($realtime - refresh_time) / period));
      model_refresh = 128;
      send_rate = 160;
    endtask

    static task run_markers();
      int tag;
      realtime accepted_at;
      int earlier;
      setup(2, 64, 64, 64);
      note("primitive link with markers only, die 0 of the model with markers only");
      traffic(0, 3, 0, 3, GEOMETRY_MIXED, GEOMETRY_WITH_LOCAL);
      markers_only = 1'b1;
      marker_gap = 64;
      source_rate = 128;
      bin_mode = 2;
      bin_rate = 200;
      go();
      core_cycles(1200);
      quiet(3000, 1'b1);
      markers_only = 1'b0;

      note("marker, CORE reset three cycles later, record right after the post-reset marker");
      model_refresh = 64;
      source_on = 1'b0;
      push_ghost();
      earlier = accepted_markers;
      source_on = 1'b1;
      for (int n = 0; n < 200 && accepted_markers == earlier; n++)
        @(posedge core_clk);

      // Assert the reset in the third cycle after the edge that took the marker, seen here one edge late
      core_cycles(1);
      fork
        pulse_core_reset(0.3, 10);
        begin
          #3.0;
          push_ghost();
          push_local_record(tile_pair(die_id, die_plus(1)));
        end
      join
      earlier = accepted_records;
      wait_ready(40);
      for (int n = 0; n < 40 && accepted_records == earlier; n++)
        @(posedge core_clk);
      tag = int'(last_accepted_tag);
      accepted_at = $realtime;
      if (accepted_records == earlier)
        fail("record after the post-reset marker not accepted");
      for (int n = 0; n < 256 && (bin_expect.exists(tag) || first_mandatory(0) >= 0); n++)
        @(posedge core_clk);
      if (bin_expect.exists(tag))
        fail($sformatf("record %s not on bin_data within 256 core_clk cycles of acceptance", hex_tag(16'(tag))));
      if (first_mandatory(0) >= 0)
        fail($sformatf("record %s not sent to die %0d within 256 core_clk cycles", hex_tag(16'(tag)), die_plus(1)));
      note($sformatf("record %s delivered %0.1f ns after acceptance", hex_tag(16'(tag)), $realtime - accepted_at));
      model_refresh = 128;
      quiet(2000, 1'b1);
      lost_watermark();
      quiet(2000, 1'b1);
      traffic(1, 1, 1, 1, GEOMETRY_MIXED, GEOMETRY_WITH_LOCAL);
      go();
      core_cycles(400);
      finish_run();
    endtask

    static task run_map();
      int code [512];
      setup(3, 64, 64, 64);
      traffic(1, 1, 1, 1, GEOMETRY_MIXED, GEOMETRY_WITH_LOCAL);
      source_rate = 200;
      bin_mode = 2;
      bin_rate = 200;
      go();
      core_cycles(500);
      quiet(3000, 1'b1);

      note("map change, with an entry at a base that is not a multiple of 64");
      write_map(2, 2, 1'b1);
      model_credits(QUEUE_DEPTH);
      quiet(1000, 1'b1);
      go();
      core_cycles(350);

      note("reserved entry in the queue of one die, in mid-traffic");
      begin
        config_item_t reserved;
        logic [255:0] bits;
        bits = wide_random(1);
        reserved.flit = make_flit(2'd1, die_id, die_plus(2), bits[191:0]);
        reserved.flit[49:48] = 2'd3;
        reserved.sender = 1;
        reserved.error_flit = 1'b0;
        config_queue.push_back(reserved);
      end
      core_cycles(350);
      quiet(3000, 1'b1);

      note("map change back");
      write_map(1, 0, 1'b1);
      model_credits(QUEUE_DEPTH);
      quiet(1000, 1'b1);
      go();
      core_cycles(400);

      // Draw every owner field, so that a wrong map address changes masks
      for (int k = 0; k < 3; k++) begin
        quiet(3000, 1'b1);
        if (k == 0)
          note("random map, records over random tile ranges");
        else
          note("random map, records over random tile ranges, reserved and map entries mixed into the queues");
        shuffle_map();
        write_map(3, k, k == 1);
        model_credits(QUEUE_DEPTH);
        quiet(1000, 1'b1);
        traffic(3, 1, 1, 1, GEOMETRY_RANGES, GEOMETRY_WITH_LOCAL);
        mix_rate = k == 0 ? 0 : 64;
        send_rate = 200;
        go();
        core_cycles(300);
      end
      mix_rate = 0;
      quiet(3000, 1'b1);
      model_credits(QUEUE_DEPTH);

      // Give entries one address bit apart owners an odd step apart, so that some map tells them apart for every die
      note("one-tile records on every tile under four maps of shifted owner codes");
      for (int i = 0; i < 512; i++)
        code[i] = 2 * rand_run(2) + ($countones(i) & 1);
      for (int k = 0; k < 4; k++) begin
        for (int i = 0; i < 512; i++)
          random_owner[i] = 2'(code[i] + k);
        write_map(3, k % 3, 1'b0);
        model_credits(QUEUE_DEPTH);
        quiet(1000, 1'b1);
        for (int tile = 0; tile < map_entries; tile++)
          push_local_record(vertices_in_tiles(tile, tile));
        quiet(3000, 1'b1);
      end
      finish_run();
    endtask

    // Raise a full counter by 127, then count the flits it lets through to a stalled receiver
    static task credit_limit();
      int base_sent;
      note($sformatf("credit field of %0d on top of %0d credits toward die %0d, its receiver stalled", CREDIT_LIMIT,
                     sender_credit[0], die_plus(1)));
      receiver_stall[0] = 1'b1;
      base_sent = sender_sent[0];
      owed_to[0] += CREDIT_LIMIT;
      ring_cycles(8);
      for (int k = 0; k < CREDIT_LIMIT + 20; k++)
        push_local_record(single_tile(die_plus(1)));
      for (int n = 0; n < 2000 && (offer_valid || link_next < stream.size()); n++)
        @(posedge core_clk);
      ring_cycles(200);
      note($sformatf("%0d entry flits sent to die %0d", sender_sent[0] - base_sent, die_plus(1)));
      if (sender_sent[0] - base_sent != CREDIT_LIMIT)
        fail($sformatf("%0d entry flits to die %0d with its counter stopped at %0d and entries waiting",
                       sender_sent[0] - base_sent, die_plus(1), CREDIT_LIMIT));
      receiver_stall[0] = 1'b0;
    endtask

    static task run_stall();
      setup(0, 64, 64, 64);
      credit_limit();
      quiet(3000, 1'b1);
      note("ring reset, credit configuration 100, 64 and 20, map configuration");
      pulse_ring_reset(0.35, 10);
      after_ring_reset(100, 64, 20);
      wait_config(20);
      write_map(1, 1, 1'b0);
      note("full-rate traffic with every binner stalled");
      bin_mode = 1;
      for (int i = 0; i < 3; i++)
        receiver_stall[i] = 1'b1;
      traffic(2, 1, 1, 1, GEOMETRY_MIXED, GEOMETRY_WITH_LOCAL);
      source_rate = 256;
      send_rate = 256;
      pass_rate = 32;
      model_lead = '{2048, 2048, 2048};
      go();
      core_cycles(1500);
      check_stalled_credits('{100, 64, 20});
      finish_run();
    endtask

    static task run_overflow();
      int base_returned;
      int base_delivered;
      int base_sent;
      setup(1, 64, 64, 64);
      traffic(1, 1, 1, 1, GEOMETRY_MIXED, GEOMETRY_WITH_LOCAL);
      go();
      core_cycles(300);
      quiet(3000, 1'b1);

      note("die model sends 100 records past its credits into a stalled queue");
      base_returned = returned[0];
      base_delivered = delivered_from[die_plus(1)];
      base_sent = sent_records[0];
      error_allowed = 1'b1;
      traffic(1, 3, 0, 0, GEOMETRY_MIXED, GEOMETRY_LOCAL);
      bin_mode = 1;
      hold_watermarks[0] = 1'b1;
      violate[0] = 1'b1;
      burst_optional[0] = 1'b1;
      model_lead[0] = 2048;
      send_rate = 256;
      pass_rate = 0;
      go();
      for (int n = 0; n < 3000 && sent_records[0] - base_sent < 100; n++)
        @(posedge ring_clk);
      stream_stop = 1'b1;
      violate[0] = 1'b0;
      model_credit[0] = 0;
      ring_cycles(30);
      if (!ring_error)
        fail($sformatf("ring_error low after %0d records into a queue of %0d", sent_records[0] - base_sent,
                       QUEUE_DEPTH));
      bin_mode = 0;
      core_cycles(700);
      note($sformatf("%0d of %0d records delivered, %0d credits returned", delivered_from[die_plus(1)] - base_delivered,
                     sent_records[0] - base_sent, returned[0] - base_returned));
      if (returned[0] - base_returned != delivered_from[die_plus(1)] - base_delivered)
        fail("credits returned differ from the entries that were not dropped");
      note("CORE reset keeps ring_error");
      pulse_core_reset(0.5, 10);
      wait_ready(40);
      core_cycles(20);
      if (!ring_error)
        fail("ring_error cleared by a CORE reset");
      pulse_ring_reset(0.2, 10);
      error_allowed = 1'b0;
      after_ring_reset(64, 64, 64);
      wait_ready(40);
      if (ring_error)
        fail("ring_error still high after the ring reset");
      quiet(3000, 1'b1);

      note("reserved flit for this die");
      error_allowed = 1'b1;
      config_queue.push_back('{flit: make_flit(2'd3, die_id, die_plus(2), 192'(wide_random(1))), sender: -1,
                            error_flit: 1'b1});
      ring_cycles(30);
      if (!ring_error)
        fail("ring_error low after a reserved flit for this die");
      pulse_ring_reset(0.7, 10);
      error_allowed = 1'b0;
      after_ring_reset(64, 64, 64);
      quiet(2000, 1'b1);

      note("entry flit from this die to this die");
      error_allowed = 1'b1;
      config_queue.push_back('{flit: make_flit(2'd1, die_id, die_id, 192'(wide_random(1))), sender: -1,
                               error_flit: 1'b1});
      ring_cycles(30);
      if (!ring_error)
        fail("ring_error low after an entry flit whose source is this die");
      pulse_ring_reset(0.9, 10);
      error_allowed = 1'b0;
      after_ring_reset(64, 64, 64);
      quiet(2000, 1'b1);
      traffic(1, 1, 1, 1, GEOMETRY_MIXED, GEOMETRY_WITH_LOCAL);
      go();
      core_cycles(300);
      finish_run();
    endtask

    // Find refresh watermarks at about 256 and 512 core_clk cycles after an acceptance
    static task check_refresh(logic [15:0] tag, realtime since, string label);
      realtime period;
      period = core_high + core_low;
      for (int i = 0; i < 3; i++) begin
        logic first, second;
        first = 1'b0;
        second = 1'b0;
        foreach (watermark_log[k])
          if (watermark_log[k].die == i && watermark_log[k].tag == tag) begin
            realtime cycles;
            cycles = (watermark_log[k].at - since) / period;
            if (cycles >= 252.0 && cycles <= 310.0)
              first = 1'b1;
            else if (cycles >= 508.0 && cycles <= 566.0)
              second = 1'b1;
            else if (cycles >= 40.0 && cycles < 252.0)
              fail($sformatf("%s: refresh watermark %s to die %0d after %0.0f cycles", label, hex_tag(tag),
                             die_plus(1 + i),
                             cycles));
          end
        if (!first || !second)
          fail($sformatf("%s: die %0d missed the refresh watermark %s at 256 or 512 cycles", label, die_plus(1 + i),
                         hex_tag(tag)));
      end
    endtask

    // Stall the link on a full remote bucket, and lose the refresh toward another die in that die's CORE reset
    static task stalled_refresh();
      int full;
      int lost;
      int dropped;
      logic [15:0] tag;
      realtime period;
      realtime since;
      realtime reset_from;
      realtime reset_to;
      realtime dropped_at;
      realtime covered_at;
      full = 1;
      lost = 0;
      period = core_high + core_low;
      note($sformatf("link stalled on the bucket for die %0d, CORE reset of die %0d over the refresh toward it",
                     die_plus(1 + full), die_plus(1 + lost)));
      receiver_stall[full] = 1'b1;
      for (int k = 0; k < QUEUE_DEPTH + BUCKET_DEPTH + 40; k++)
        push_local_record(single_tile(die_plus(1 + full)));
      for (int n = 0; n < 2000 && !(prim_valid && !prim_ready && $realtime - last_accepted_time > 20.0 * period); n++)
        @(posedge core_clk);
      if (!prim_valid || prim_ready) begin
        fail($sformatf("prim_ready did not stay low with the bucket for die %0d full", die_plus(1 + full)));
        receiver_stall[full] = 1'b0;
        return;
      end
      tag = last_accepted_tag;
      since = last_accepted_time;
      watermark_log.delete();

      // Model the CORE reset of the other die, which drops what arrives and credits it
      while ($realtime < since + 200.0 * period)
        @(posedge core_clk);
      hold_watermarks[lost] = 1'b1;
      reset_from = $realtime;
      while ($realtime < since + 330.0 * period)
        @(posedge core_clk);
      hold_watermarks[lost] = 1'b0;
      reset_to = $realtime;
      while ($realtime < since + 620.0 * period)
        @(posedge core_clk);
      if (!prim_valid || prim_ready)
        fail($sformatf("prim_ready rose with the bucket for die %0d still full", die_plus(1 + full)));

      // Find the dropped refresh and the one after the reset
      dropped = 0;
      covered_at = 0.0;
      foreach (watermark_log[k])
        if (watermark_log[k].die == lost && watermark_log[k].tag == tag) begin
          if (watermark_log[k].at >= reset_from && watermark_log[k].at < reset_to) begin
            dropped++;
            dropped_at = watermark_log[k].at;
          end else if (watermark_log[k].at >= reset_to && covered_at == 0.0)
            covered_at = watermark_log[k].at;
        end
      if (covered_at == 0.0)
        fail($sformatf("die %0d got no refresh %s after its CORE reset, with prim_ready low", die_plus(1 + lost),
                       hex_tag(tag)));
      else if (dropped == 0)
        fail($sformatf("no refresh %s toward die %0d during its CORE reset", hex_tag(tag), die_plus(1 + lost)));
      else if (covered_at - dropped_at > (REFRESH_CYCLES + 32) * period)
        fail($sformatf("refresh %s toward die %0d %0.0f core_clk cycles after the dropped one", hex_tag(tag),
                       die_plus(1 + lost), (covered_at - dropped_at) / period));
      else
        note($sformatf("refresh %s toward die %0d dropped %0.0f cycles after the last transfer, sent again %0.0f cycles later",
                       hex_tag(tag), die_plus(1 + lost), (dropped_at - since) / period,
                       (covered_at - dropped_at) / period));

      // Release the credits, and drain
      receiver_stall[full] = 1'b0;
    endtask

    static task run_refresh();
      int earlier;
      setup(2, 64, 64, 64);
      note("local records, then 600 cycles with prim_valid low");
      traffic(1, 0, 0, 0, GEOMETRY_LOCAL, GEOMETRY_WITH_LOCAL);
      source_rate = 128;
      model_lead = '{128, 128, 128};
      go();
      core_cycles(300);
      stream_stop = 1'b1;
      for (int n = 0; n < 3000 && (offer_valid || link_next < stream.size()); n++)
        @(posedge core_clk);
      watermark_log.delete();
      core_cycles(620);
      check_refresh(last_accepted_tag, last_accepted_time, "prim_valid low");
      quiet(2000, 1'b1);
      stalled_refresh();
      quiet(3000, 1'b1);

      note("binner stalled, prim_valid high with prim_ready low for 600 cycles");
      bin_mode = 1;
      source_rate = 256;
      go();
      for (int n = 0; n < 1000 && !(prim_valid && !prim_ready &&
                                    $realtime - last_accepted_time > 20.0 * (core_high + core_low));
           n++)
        @(posedge core_clk);
      stream_stop = 1'b1;
      watermark_log.delete();
      core_cycles(600);
      if (!prim_valid || prim_ready)
        fail("prim_valid high with prim_ready low was not reached");
      check_refresh(last_accepted_tag, last_accepted_time, "prim_ready low");
      quiet(3000, 1'b1);

      note("CORE reset, then 400 cycles without a marker");
      source_on = 1'b0;
      pulse_core_reset(0.6, 10);
      wait_ready(40);
      earlier = ring_watermarks;
      core_cycles(400);
      if (ring_watermarks != earlier)
        fail($sformatf("%0d watermarks sent after a CORE reset before any marker", ring_watermarks - earlier));
      traffic(1, 1, 1, 1, GEOMETRY_MIXED, GEOMETRY_WITH_LOCAL);
      source_on = 1'b1;
      go();
      core_cycles(400);
      finish_run();
    endtask

    static task run_credit_hungry();
      int base_hungry;
      int base_inject;
      setup(3, 64, 64, 64);
      note("credit fields mostly taken, hungry fields for this die");
      traffic(1, 2, 2, 2, GEOMETRY_MIXED, GEOMETRY_WITH_LOCAL);
      source_rate = 160;
      bin_mode = 2;
      bin_rate = 200;
      credit_noise = 200;
      hungry_self_rate = 16;
      pass_rate = 96;
      send_rate = 200;
      go();
      core_cycles(700);
      note("queues filled, then a CORE reset flushes them");
      bin_mode = 1;
      core_cycles(400);
      pulse_core_reset(0.4, 12);
      bin_mode = 2;
      core_cycles(300);
      quiet(3000, 1'b1);

      note("hungry field of another die on every flit");
      credit_noise = 0;
      hungry_self_rate = 0;
      traffic(1, 0, 0, 0, GEOMETRY_REMOTE_ANY, GEOMETRY_WITH_LOCAL);
      source_rate = 256;
      pass_rate = 0;
      send_rate = 16;
      receiver_delay = 2;
      go();
      core_cycles(200);
      hungry_die = die_plus(1);
      runs_of_seven = 0;
      inject_run = 0;
      hungry_on = 1'b1;
      throttle_check = 1'b1;
      ring_cycles(300);
      throttle_check = 1'b0;
      hungry_on = 1'b0;
      note($sformatf("%0d runs of 7 injections while throttled", runs_of_seven));
      if (runs_of_seven == 0)
        fail("no run of 7 injections while throttled");
      ring_cycles(20);
      max_free_run = 0;
      free_run = 0;
      ring_cycles(150);
      if (max_free_run <= 8)
        fail($sformatf("at most %0d consecutive injections without a hungry die", max_free_run));

      note("ring full of pass-through flits");
      base_hungry = hungry_fields;
      base_inject = injections;
      slot_mode = SLOT_FLOOD;
      ring_cycles(400);
      note($sformatf("%0d hungry fields and %0d injections in 400 ring_clk cycles", hungry_fields - base_hungry,
                     injections - base_inject));
      if (hungry_fields == base_hungry)
        fail("this die never hungry with every slot taken");
      if (injections - base_inject < 5)
        fail("this die starved with every slot taken");
      $display("FIGURE pass_cycles %0d", max_pass);
      if (max_pass != 4)
        fail($sformatf("longest pass-through %0d ring_clk cycles, 4 required", max_pass));
      finish_run();
    endtask

    // Fraction of a core_clk cycle from a ring_clk edge to the next core_clk edge
    static function real core_phase(realtime at);
      realtime period;
      realtime next;
      period = core_high + core_low;
      next = core_rise + period * $ceil((at - core_rise) / period);
      return (next - at) / period;
    endfunction

    // Ring reset of RESTART_RESET_CYCLES, released half a ring_clk cycle after edge 0. Edge 0 is picked so that
    // the next core_clk edge follows it by the given fraction of a core_clk cycle.
    static task restart_ring(real phase);
      real distance;
      distance = 1.0;
      for (int n = 0; n < 16 && (distance < -0.065 || distance > 0.065); n++) begin
        @(posedge ring_clk);
        restart_offset = core_phase($realtime + RESTART_RESET_CYCLES * RING_PERIOD);
        distance = restart_offset - phase;
        distance -= $floor(distance + 0.5);
      end
      #(RING_PERIOD / 2.0);
      ring_rst_n = 1'b0;
      ring_reset_begin();
      #(RESTART_RESET_CYCLES * RING_PERIOD);
      ring_rst_n = 1'b1;
      ring_reset_end();
    endtask

    static function logic [191:0] watermark_entry(logic [15:0] tag);
      logic [191:0] entry;
      entry = '0;
      entry[15:0] = tag;
      entry[17:16] = 2'd1;
      return entry;
    endfunction

    // Map block 0 as configured, with one owner field changed
    static function logic [191:0] map_block_entry(int tile, logic [1:0] owner);
      logic [255:0] bits;
      logic [191:0] entry;
      bits = wide_random(1);
      entry = bits[191:0];
      entry[17:16] = 2'd2;
      entry[26:18] = 9'd0;
      for (int i = 0; i < 64; i++)
        entry[64 + 2 * i +: 2] = i == tile ? owner : map_owner[i];
      return entry;
    endfunction

    // Put one entry of a die model on ring_in_flit for a single ring_clk edge
    static task manual_entry(int i, int kind, logic [191:0] entry);
      @(posedge ring_clk);
      #(RING_PERIOD / 2.0);
      push_model(i, kind, entry);
      ring_in_flit = send_model();
      @(posedge ring_clk);
      #(RING_PERIOD / 2.0);
      ring_in_flit = '0;
    endtask

    static function logic credits_back();
      for (int i = 0; i < 3; i++)
        if (returned[i] != sent_entries[i])
          return 1'b0;
      return 1'b1;
    endfunction

    // Ring reset, credit configuration at edge 3, or at edge 4 when the entry takes edge 3, then a watermark or a
    // map entry from the next die at entry_edge. A watermark shows at the ports by releasing a loopback record,
    // which waits after the reset for a watermark from every other die. A map entry shows by the destination of a
    // record in the changed tile.
    static task restart_trial(real phase, logic map_kind, int entry_edge, output logic written);
      string what;
      int config_edge;
      int late_edge;
      int earlier;
      int record_index;
      logic [15:0] tag;
      logic [1:0] old_owner;
      logic [1:0] new_owner;
      logic [1:0] destination;
      logic sent;
      logic [223:0] flit;
      int missing;
      string credit_note;
      written = 1'b0;
      what = "watermark";
      if (map_kind)
        what = "map entry";
      config_edge = entry_edge == RESTART_CONFIG_EDGE ? RESTART_CONFIG_EDGE + 1 : RESTART_CONFIG_EDGE;
      late_edge = (entry_edge > RING_TAKE_EDGE ? entry_edge : RING_TAKE_EDGE) + 4;
      old_owner = map_owner[restart_tile];
      new_owner = old_owner == die_plus(2) ? die_plus(3) : die_plus(2);
      tag = '0;

      // Hold a record in the loopback
      if (!map_kind) begin
        wait_ready(60);
        earlier = accepted_records;
        push_local_record(single_tile(die_id));
        tag = 16'(stream[stream.size() - 1].serial);
        for (int n = 0; n < 60 && accepted_records == earlier; n++)
          @(posedge core_clk);
        core_cycles(12);
        if (accepted_records == earlier)
          fail($sformatf("loopback record %s not accepted before the ring reset", hex_tag(tag)));
        else if (!bin_expect.exists(int'(tag)))
          fail($sformatf("loopback record %s left before any other die sent a watermark for it", hex_tag(tag)));
      end

      restart_ring(phase);
      model_credits(QUEUE_DEPTH);

      // Drive the edges that follow the release
      for (int e = 1; e <= late_edge + 1; e++) begin
        flit = '0;
        if (e == config_edge) begin
          queue_credit_config(64, 64, 64, 5);
          flit = send_config();
        end else if (e == entry_edge) begin
          push_model(0, map_kind ? ITEM_MAP : ITEM_WATERMARK,
                     map_kind ? map_block_entry(restart_tile, new_owner) : watermark_entry(tag));
          flit = send_model();
        end else if (!map_kind && e >= late_edge) begin
          if (e == late_edge && !bin_expect.exists(int'(tag)))
            fail($sformatf("loopback record %s left before dies %0d and %0d sent a watermark after the ring reset",
                           hex_tag(tag), die_plus(2), die_plus(3)));
          push_model(1 + e - late_edge, ITEM_WATERMARK, watermark_entry(tag));
          flit = send_model();
        end else if (map_kind && e == late_edge && config_edge <= RING_RESET_EDGE) begin
          // Configure the credits again, since the ring stop may have dropped the first configuration in its
          // reset, and the record that shows the map needs a credit
          queue_credit_config(64, 64, 64, 5);
          flit = send_config();
        end
        ring_in_flit = flit;
        @(posedge ring_clk);
        #(RING_PERIOD / 2.0);
      end
      ring_in_flit = '0;

      // Watermark: wait for the loopback record, else release it with a second watermark
      if (!map_kind) begin
        for (int n = 0; n < 60 && bin_expect.exists(int'(tag)); n++)
          @(posedge core_clk);
        written = !bin_expect.exists(int'(tag));
        if (!written) begin
          manual_entry(0, ITEM_WATERMARK, watermark_entry(tag));
          for (int n = 0; n < 60 && bin_expect.exists(int'(tag)); n++)
            @(posedge core_clk);
          if (bin_expect.exists(int'(tag)))
            fail($sformatf("loopback record %s still waiting after a second watermark from die %0d", hex_tag(tag),
                           die_plus(1)));
        end
      end

      // Map entry: send a record in the changed tile and see where it goes
      if (map_kind) begin
        core_cycles(30);
        wait_ready(60);
        earlier = accepted_records;
        push_local_record(vertices_in_tiles(restart_tile, restart_tile));
        record_index = stream.size() - 1;
        tag = 16'(stream[record_index].serial);
        stream[record_index].mask = '0;
        stream[record_index].mask[new_owner] = 1'b1;
        if (entry_edge < RING_TAKE_EDGE)
          stream[record_index].mask[old_owner] = 1'b1;
        for (int n = 0; n < 60 && accepted_records == earlier; n++)
          @(posedge core_clk);
        if (entry_edge < RING_TAKE_EDGE)
          foreach (copies[n])
            if (copies[n].tag == tag)
              copies[n].optional = 1'b1;
        sent = 1'b0;
        destination = '0;
        for (int n = 0; n < 100 && !sent; n++) begin
          @(posedge ring_clk);
          if (seen_ring_out[1:0] == 2'd1 && seen_ring_out[5:4] == die_id && seen_ring_out[49:48] == 2'd0 &&
              seen_ring_out[47:32] == tag) begin
            sent = 1'b1;
            destination = seen_ring_out[3:2];
          end
        end
        if (!sent)
          fail($sformatf("record %s in tile %0d not on ring_out", hex_tag(tag), restart_tile));
        else if (destination == new_owner)
          written = 1'b1;
        else if (destination != old_owner)
          fail($sformatf("record %s in tile %0d sent to die %0d, which owns the tile under neither map", hex_tag(tag),
                         restart_tile, destination));
        if (written) begin
          map_owner[restart_tile] = new_owner;
          random_owner = map_owner;
          set_map(3);
        end
      end

      if (entry_edge >= RING_TAKE_EDGE && !written)
        fail($sformatf("%s from die %0d captured at edge %0d was not written", what, die_plus(1), entry_edge));

      // Credits: one for each watermark, none for the map entry. A watermark dropped by the ring stop while it
      // may still be in reset earns none, so one credit may be missing for an unwritten one up to RING_RESET_EDGE.
      for (int n = 0; n < 120 && !credits_back(); n++)
        @(posedge ring_clk);
      ring_cycles(16);
      missing = sent_entries[0] - returned[0];
      credit_note = "";
      if (map_kind && returned[0] != 0)
        fail($sformatf("%0d credits back to die %0d for a map entry captured at edge %0d", returned[0], die_plus(1),
                       entry_edge));
      else if (missing < 0 || missing > (entry_edge <= RING_RESET_EDGE && !written ? 1 : 0))
        fail($sformatf("%0d credits back to die %0d for %0d watermarks, the first captured at edge %0d and %s",
                       returned[0], die_plus(1), sent_entries[0], entry_edge, written ? "written" : "discarded"));
      else if (!map_kind && missing == 1)
        credit_note = " without a credit";
      for (int i = 1; i < 3; i++)
        if (returned[i] != sent_entries[i])
          fail($sformatf("%0d credits back to die %0d for %0d watermarks at edge %0d", returned[i], die_plus(1 + i),
                         sent_entries[i], late_edge + i - 1));
      if (ring_error)
        fail($sformatf("ring_error set after a %s captured at edge %0d", what, entry_edge));
      if (written)
        note($sformatf("%s at edge %0d written, core_clk %0.2f of a cycle after edge 0", what, entry_edge,
                       restart_offset));
      else
        note($sformatf("%s at edge %0d discarded%s, core_clk %0.2f of a cycle after edge 0", what, entry_edge,
                       credit_note, restart_offset));
    endtask

    // Watermarks and map entries from the next die at every edge from 1 to RESTART_LAST_EDGE after a ring reset,
    // in three core_clk phases
    static task ring_restart();
      real phases [3];
      logic written [RESTART_LAST_EDGE + 1];
      phases = '{0.1, 0.45, 0.8};

      // Pick a tile of map block 0 owned by one of the two far dies
      for (int i = 0; i < 64 && restart_tile < 0; i++)
        if (map_owner[i] == die_plus(2) || map_owner[i] == die_plus(3))
          restart_tile = i;
      note($sformatf("map entries move tile %0d between dies %0d and %0d", restart_tile, die_plus(2), die_plus(3)));

      // Drive ring_in_flit from the trials, with the die models off. Let the flits that the models launched leave
      // first, since a slot cut short in mid-cycle never reaches R1 and fails as a lost pass-through flit.
      model_on = 1'b0;
      ring_cycles(8);
      ring_manual = 1'b1;
      ring_in_flit = '0;
      for (int p = 0; p < 3; p++)
        for (int kind = 0; kind < 2; kind++) begin
          string what;
          int first;
          real low;
          real high;
          what = "watermark";
          if (kind == 1)
            what = "map";
          note($sformatf("%s entries from die %0d at edges 1 to %0d after a ring reset, core_clk phase %0.2f", what,
                         die_plus(1), RESTART_LAST_EDGE, phases[p]));
          low = 1.0;
          high = 0.0;
          for (int entry_edge = 1; entry_edge <= RESTART_LAST_EDGE; entry_edge++) begin
            restart_trial(phases[p], kind == 1, entry_edge, written[entry_edge]);
            low = restart_offset < low ? restart_offset : low;
            high = restart_offset > high ? restart_offset : high;
          end

          // Report the first edge of the run of written entries that reaches the last edge
          first = RESTART_LAST_EDGE + 1;
          while (first > 1 && written[first - 1])
            first--;
          if (first > RESTART_LAST_EDGE)
            note($sformatf("no %s entry written, core_clk %0.2f to %0.2f of a cycle after edge 0", what, low, high));
          else
            note($sformatf("%s entries written from edge %0d on, core_clk %0.2f to %0.2f of a cycle after edge 0", what,
                           first, low, high));
          for (int entry_edge = 1; entry_edge < first - 1; entry_edge++)
            if (written[entry_edge])
              note($sformatf("%s entry at edge %0d written, but the one at edge %0d discarded", what, entry_edge,
                             first - 1));
        end

      // Hand the ring back to the die models
      ring_manual = 1'b0;
      pulse_ring_reset(0.5, 10);
      model_on = 1'b1;
      after_ring_reset(64, 64, 64);
      wait_config(20);
      traffic(1, 1, 1, 1, GEOMETRY_MIXED, GEOMETRY_WITH_LOCAL);
      go();
      core_cycles(300);
    endtask

    // Let every entry reach its queue with the binner stalled, then raise bin_ready and judge the records that
    // leave: each in its place in order, and one in every core_clk cycle from the one in which bin_ready rises
    static task merge_transfers(logic [15:0] order [$], string names [$]);
      int earlier;
      int idle;
      logic [15:0] tags [$];
      int cycles [$];
      string late;

      earlier = bin_delivered;
      for (int n = 0; n < 400 && model_queue.size() != 0; n++)
        @(posedge ring_clk);
      ring_cycles(40);
      if (model_queue.size() != 0)
        fail($sformatf("%0d entries of the die models not sent", model_queue.size()));
      if (bin_delivered != earlier)
        fail($sformatf("%0d records on bin_data with bin_ready low", bin_delivered - earlier));
      send_rate = 160;

      // Raise bin_ready and log the transfers, cycle 1 being the first edge with bin_ready high
      @(posedge core_clk);
      bin_mode = 0;
      for (int cycle = 1; cycle <= 3 * order.size(); cycle++) begin
        @(posedge core_clk);
        if (seen_bin_valid && seen_bin_ready) begin
          tags.push_back(seen_bin_data[15:0]);
          cycles.push_back(cycle);
        end
      end
      foreach (tags[n])
        note($sformatf("record %s (%s) on bin_data in cycle %0d", hex_tag(tags[n]),
                       n < order.size() && tags[n] == order[n] ? names[n] : "unexpected", cycles[n]));
      if (tags.size() != order.size()) begin
        fail($sformatf("%0d records on bin_data after bin_ready rose, %0d expected", tags.size(), order.size()));
        return;
      end
      foreach (tags[n])
        if (tags[n] != order[n])
          fail($sformatf("record %s in place %0d on bin_data, %s %s expected", hex_tag(tags[n]), n + 1, names[n],
                         hex_tag(order[n])));

      // Count the cycles without a transfer, bin_ready being high from cycle 1
      idle = cycles[order.size() - 1] - order.size();
      late = "";
      foreach (cycles[n])
        if (cycles[n] != (n == 0 ? 1 : cycles[n - 1] + 1))
          late = {late, $sformatf(" %0d before %s", cycles[n] - (n == 0 ? 1 : cycles[n - 1] + 1), names[n])};
      if (idle != 0)
        fail($sformatf("%0d idle core_clk cycles among the %0d records with bin_ready high:%s", idle, order.size(),
                       late));
      else
        note($sformatf("%0d records in %0d consecutive core_clk cycles", order.size(), order.size()));
    endtask

    // Ten records on bin_data in ten cycles from the one in which bin_ready rises. Eight come from the queue of
    // the die two ahead, then loopback record A. The last is B from the next die, which waits on the marker
    // behind A, or with behind set, loopback record C, which stands behind that marker.
    static task merge_burst(logic behind);
      int first;
      int a_index;
      int last_index;
      int marker_index;
      int far_tag;
      int earlier;
      string names [$];
      logic [15:0] order [$];
      logic [191:0] far_mark;
      string last_name;

      bin_mode = 1;
      source_on = 1'b0;
      send_rate = 256;
      for (int i = 0; i < 3; i++)
        hold_watermarks[i] = 1'b1;
      core_cycles(4);

      // Tags t + 1 to t + 1000
      first = stream.size();
      for (int n = 0; n < 8; n++)
        push_record(die_plus(2), single_tile(die_id));
      push_ghost();
      push_local_record(single_tile(die_id));
      a_index = stream.size() - 1;
      repeat (4)
        push_ghost();
      if (behind)
        push_ghost();
      else
        push_record(die_plus(1), single_tile(die_id));
      last_index = stream.size() - 1;
      repeat (5)
        push_ghost();
      marker_index = stream.size() - 1;
      if (behind) begin
        repeat (9)
          push_ghost();
        push_local_record(single_tile(die_id));
        last_index = stream.size() - 1;
      end
      while (stream.size() - first < MERGE_FAR_TAGS)
        push_ghost();
      far_tag = first_serial + stream.size() - 1;
      for (int n = 0; n < 8; n++) begin
        order.push_back(16'(stream[first + n].serial));
        names.push_back($sformatf("t+%0d", n + 1));
      end
      order.push_back(16'(stream[a_index].serial));
      names.push_back("A");
      order.push_back(16'(stream[last_index].serial));
      names.push_back(behind ? "C" : "B");
      last_name = $sformatf("B of die %0d at t+15", die_plus(1));
      if (behind)
        last_name = "C at t+30 behind it";
      note($sformatf("t is %s: records t+1 to t+8 of die %0d, A at t+10, marker t+20, %s, watermarks at t+%0d",
                     hex_tag(16'(stream[first].serial - 1)), die_plus(2), last_name, MERGE_FAR_TAGS));

      // Fill the model queues by hand, so that the models add nothing of their own
      for (int i = 0; i < 3; i++) begin
        model_next[i] = stream.size();
        model_last_written[i] = far_tag;
      end
      far_mark = watermark_entry(16'(far_tag));
      for (int n = 0; n < 8; n++)
        push_model(1, ITEM_RECORD, stream[first + n].entry);
      push_model(1, ITEM_WATERMARK, far_mark);
      if (!behind)
        push_model(0, ITEM_RECORD, stream[last_index].entry);
      push_model(0, ITEM_WATERMARK, far_mark);
      push_model(2, ITEM_WATERMARK, far_mark);

      // Offer A, the marker and C on the primitive link
      earlier = accepted_records;
      link_next = a_index;
      next_item();
      for (int n = 0; n < 100 && accepted_records == earlier; n++)
        @(posedge core_clk);
      earlier = accepted_markers;
      present_marker(marker_index);
      for (int n = 0; n < 100 && accepted_markers == earlier; n++)
        @(posedge core_clk);
      if (behind) begin
        earlier = accepted_records;
        link_next = last_index;
        next_item();
        for (int n = 0; n < 100 && accepted_records == earlier; n++)
          @(posedge core_clk);
      end
      if (offer_valid)
        fail("record A, the marker or record C not accepted on the primitive link");

      merge_transfers(order, names);
    endtask

    // Offer one record or marker on the primitive link and wait until it is accepted
    static task offer_link(int index, logic marker);
      int earlier;
      earlier = accepted_records + accepted_markers;
      if (marker)
        present_marker(index);
      else begin
        link_next = index;
        next_item();
      end
      for (int n = 0; n < 100 && accepted_records + accepted_markers == earlier; n++)
        @(posedge core_clk);
    endtask

    // Offer markers up to the tag at index last, as few as the gap between two markers allows
    static task cover_link(int last);
      while (!offer_valid && last_item_serial < stream[last].serial)
        offer_link(clamp_to(last_item_serial + LINK_GAP - first_serial, last), 1'b1);
    endtask

    // Eleven records on bin_data in eleven cycles from the one in which bin_ready rises. Eight come from the queue
    // of the die two ahead, then A1, A2 and C, with a watermark between A2 and C: in the loopback, from the marker
    // after A2, or with from_queue set, in the queue of the next die. A1 waits at the head of its source while the
    // eight leave, A2 reaches the head with the watermark right behind it, and C must leave in the next cycle.
    static task merge_pair(logic from_queue);
      int first;
      int a_index;
      int marker_index;
      int c_index;
      int far_tag;
      logic [1:0] origin;
      string names [$];
      logic [15:0] order [$];
      logic [191:0] far_mark;

      bin_mode = 1;
      source_on = 1'b0;
      send_rate = 256;
      for (int i = 0; i < 3; i++)
        hold_watermarks[i] = 1'b1;
      core_cycles(4);

      // Tags t to t + 1000, A1, A2 and C from this die or from the next
      origin = from_queue ? die_plus(1) : die_id;
      push_ghost();
      first = stream.size();
      for (int n = 0; n < 8; n++)
        push_record(die_plus(2), single_tile(die_id));
      push_ghost();
      push_record(origin, single_tile(die_id));
      a_index = stream.size() - 1;
      push_record(origin, single_tile(die_id));
      repeat (9)
        push_ghost();
      marker_index = stream.size() - 1;
      repeat (9)
        push_ghost();
      push_record(origin, single_tile(die_id));
      c_index = stream.size() - 1;
      while (stream.size() - first < MERGE_FAR_TAGS)
        push_ghost();
      far_tag = first_serial + stream.size() - 1;
      for (int n = 0; n < 8; n++) begin
        order.push_back(16'(stream[first + n].serial));
        names.push_back($sformatf("t+%0d", n + 1));
      end
      order.push_back(16'(stream[a_index].serial));
      names.push_back("A1");
      order.push_back(16'(stream[a_index + 1].serial));
      names.push_back("A2");
      order.push_back(16'(stream[c_index].serial));
      names.push_back("C");
      note($sformatf("t is %s: records t+1 to t+8 of die %0d, A1 at t+10, A2 at t+11 and C at t+30 of %s, %s",
                     hex_tag(16'(stream[first - 1].serial)), die_plus(2),
                     from_queue ? $sformatf("die %0d", die_plus(1)) : "this die",
                     $sformatf("watermark t+20 between A2 and C, watermarks at t+%0d", MERGE_FAR_TAGS)));

      // Fill the model queues by hand, so that the models add nothing of their own
      for (int i = 0; i < 3; i++) begin
        model_next[i] = stream.size();
        model_last_written[i] = far_tag;
      end
      far_mark = watermark_entry(16'(far_tag));
      for (int n = 0; n < 8; n++)
        push_model(1, ITEM_RECORD, stream[first + n].entry);
      push_model(1, ITEM_WATERMARK, far_mark);
      if (from_queue) begin
        push_model(0, ITEM_RECORD, stream[a_index].entry);
        push_model(0, ITEM_RECORD, stream[a_index + 1].entry);
        push_model(0, ITEM_WATERMARK, watermark_entry(16'(stream[marker_index].serial)));
        push_model(0, ITEM_RECORD, stream[c_index].entry);
      end
      push_model(0, ITEM_WATERMARK, far_mark);
      push_model(2, ITEM_WATERMARK, far_mark);

      // Offer marker t, A1, A2, marker t+20 and C on the primitive link, then markers up to t+1000 as the gap
      // rule needs. With from_queue set the link carries the markers alone, which leave only watermarks in the
      // loopback.
      if (!from_queue) begin
        offer_link(first - 1, 1'b1);
        offer_link(a_index, 1'b0);
        offer_link(a_index + 1, 1'b0);
        offer_link(marker_index, 1'b1);
        offer_link(c_index, 1'b0);
      end
      cover_link(stream.size() - 1);
      if (offer_valid)
        fail("a record or marker up to t+1000 not accepted on the primitive link");
      merge_transfers(order, names);
    endtask

    // Ten records on bin_data in ten cycles from the one in which bin_ready rises. Eight come from the queue of
    // the die two ahead, then A of the next die and loopback record R. Watermark W stands right behind A in its
    // queue, with nothing after it, and is folded into the stored watermark while A waits at its head. Once A has
    // left, only that stored W lets R go. W has tag bit 7 set and R is the tag just before it, so a stored tag
    // that loses a high bit holds R back.
    static task merge_fold();
      int first;
      int a_index;
      int r_index;
      int mark_tag;
      int far_tag;
      logic [15:0] r_tag;
      string names [$];
      logic [15:0] order [$];
      logic [191:0] far_mark;

      bin_mode = 1;
      source_on = 1'b0;
      send_rate = 256;
      for (int i = 0; i < 3; i++)
        hold_watermarks[i] = 1'b1;
      core_cycles(4);

      // Tags t to t + 1000, with W the first tag from A + 3 on that has bit 7 set and R at W - 1
      push_ghost();
      first = stream.size();
      for (int n = 0; n < 8; n++)
        push_record(die_plus(2), single_tile(die_id));
      push_ghost();
      push_record(die_plus(1), single_tile(die_id));
      a_index = stream.size() - 1;
      mark_tag = stream[a_index].serial + 3;
      while (!mark_tag[7])
        mark_tag++;
      while (first_serial + stream.size() < mark_tag - 1)
        push_ghost();
      push_local_record(single_tile(die_id));
      r_index = stream.size() - 1;
      r_tag = 16'(stream[r_index].serial);
      while (stream.size() - first < MERGE_FAR_TAGS)
        push_ghost();
      far_tag = first_serial + stream.size() - 1;
      for (int n = 0; n < 8; n++) begin
        order.push_back(16'(stream[first + n].serial));
        names.push_back($sformatf("t+%0d", n + 1));
      end
      order.push_back(16'(stream[a_index].serial));
      names.push_back("A");
      order.push_back(r_tag);
      names.push_back("R");
      note($sformatf("t is %s: records t+1 to t+8 of die %0d, A at t+10 of die %0d, W at %s behind it, R at %s",
                     hex_tag(16'(stream[first - 1].serial)), die_plus(2), die_plus(1), hex_tag(16'(mark_tag)),
                     hex_tag(r_tag)));

      // Fill the model queues by hand and leave the queue of the next die with nothing behind W
      for (int i = 0; i < 3; i++) begin
        model_next[i] = stream.size();
        model_last_written[i] = far_tag;
      end
      model_last_written[0] = mark_tag;
      far_mark = watermark_entry(16'(far_tag));
      for (int n = 0; n < 8; n++)
        push_model(1, ITEM_RECORD, stream[first + n].entry);
      push_model(1, ITEM_WATERMARK, far_mark);
      push_model(0, ITEM_RECORD, stream[a_index].entry);
      push_model(0, ITEM_WATERMARK, watermark_entry(16'(mark_tag)));
      push_model(2, ITEM_WATERMARK, far_mark);

      // Offer markers up to R, then R, then markers up to t+1000
      cover_link(r_index - 1);
      offer_link(r_index, 1'b0);
      cover_link(stream.size() - 1);
      if (offer_valid)
        fail("a record or marker up to t+1000 not accepted on the primitive link");
      merge_transfers(order, names);

      // Name the hold-up, since the transfer count alone does not say which watermark was short
      if (bin_expect.exists(int'(r_tag)))
        fail($sformatf("record R %s held after A of die %0d left, although watermark %s of that die behind A covers it",
                       hex_tag(r_tag), die_plus(1), hex_tag(16'(mark_tag))));
    endtask

    // Five merge bursts with the ring and link settings of a fresh setup, then mixed traffic
    static task merge_rate();
      pass_rate = 64;
      send_rate = 160;
      credit_noise = 0;
      hungry_self_rate = 0;
      note("watermarks behind t+8 and behind A, each must cost no cycle");
      merge_burst(1'b0);
      quiet(3000, 1'b1);
      note("marker between A and C in the loopback, A waiting at the head");
      merge_burst(1'b1);
      quiet(3000, 1'b1);
      note("marker right behind A2 in the loopback, C must follow A2 in the next cycle");
      merge_pair(1'b0);
      quiet(3000, 1'b1);
      note("watermark right behind A2 in the queue of the next die, C must follow A2 in the next cycle");
      merge_pair(1'b1);
      quiet(3000, 1'b1);
      note("watermark with tag bit 7 set folded behind A of the next die, R of this die must follow A");
      merge_fold();
      quiet(3000, 1'b1);
      traffic(1, 1, 1, 1, GEOMETRY_MIXED, GEOMETRY_WITH_LOCAL);
      go();
      core_cycles(300);
    endtask

    // Watch the ports in scan shift and capture, with the values sampled before every edge of the pin clocks
    static function logic scan_rise_between(realtime from, realtime to);
      realtime rise;
      if (to + 0.005 < scan_origin)
        return 1'b0;
      rise = scan_origin + SCAN_PERIOD * $rtoi((to + 0.005 - scan_origin) / SCAN_PERIOD);
      return rise > from - 0.005;
    endfunction

    static function void watch_core_edge();
      logic [193:0] now;
      realtime at;
      now = {seen_prim_ready, seen_bin_valid, seen_bin_data};
      at = $realtime - DRIVE_LAG - SAMPLE_LEAD;
      if (core_watch_have && now != core_watch_last) begin
        core_moves++;
        if (watch_shift && !scan_rise_between(core_watch_time, at))
          fail("CORE outputs moved between two scan_clk edges in shift");
        if (!watch_shift && core_watch_time >= capture_quiet_from)
          fail("CORE outputs moved between two capture triggers");
        // Count handshakes without judging them, because shift loads every register of a netlist from the chains
        if (core_watch_last[192] && core_watch_ready)
          watch_transfers++;
      end
      core_watch_last = now;
      core_watch_ready = seen_bin_ready;
      core_watch_time = at;
      core_watch_have = 1'b1;
    endfunction

    static function void watch_ring_edge();
      logic [224:0] now;
      realtime at;
      now = {seen_ring_error, seen_ring_out};
      at = $realtime - DRIVE_LAG - SAMPLE_LEAD;
      if (ring_watch_have && now != ring_watch_last) begin
        ring_moves++;
        if (watch_shift && !scan_rise_between(ring_watch_time, at))
          fail("ring_out moved between two scan_clk edges in shift");
        if (!watch_shift && ring_watch_time >= capture_quiet_from)
          fail("ring_out moved between two capture triggers");
      end
      ring_watch_last = now;
      ring_watch_time = at;
      ring_watch_have = 1'b1;
    endfunction

    static function void start_watch();
      core_watch_have = 1'b0;
      ring_watch_have = 1'b0;
      watch_shift = 1'b1;
      watch_core = 1'b1;
      watch_ring = 1'b1;
      capture_quiet_from = 1.0e9;
    endfunction

    // Pass-through flit for the test modes, with credit and hungry fields of other dies or free
    static function logic [223:0] scan_flit();
      logic [255:0] bits;
      logic [223:0] flit;
      int destination;
      bits = wide_random(3);
      destination = 1 + rand_run(3);
      flit = make_flit(rand_run(10) < 7 ? 2'd1 : 2'(2 + rand_run(2)), die_plus(destination),
                       die_plus(1 + (destination + rand_run(2)) % 3), bits[191:0]);
      if (rand_run(2) == 0) begin
        flit[6] = 1'b1;
        flit[8:7] = die_plus(1 + rand_run(3));
        flit[10:9] = 2'(rand_run(4));
        flit[17:11] = 7'(1 + rand_run(127));
      end
      if (rand_run(2) == 0) begin
        flit[18] = 1'b1;
        flit[20:19] = die_plus(1 + rand_run(3));
      end
      return flit;
    endfunction

    // Pass-through flit that no stage may change, with its credit and hungry fields taken by other dies
    static function logic [223:0] capture_flit();
      logic [223:0] flit;
      flit = scan_flit();
      flit[6] = 1'b1;
      flit[8:7] = die_plus(1 + rand_run(3));
      flit[10:9] = 2'(rand_run(4));
      flit[17:11] = 7'(1 + rand_run(127));
      flit[18] = 1'b1;
      flit[20:19] = die_plus(1 + rand_run(3));
      return flit;
    endfunction

    static function logic [201:0] core_outputs();
      return {scan_core_out, prim_ready, bin_valid, bin_data};
    endfunction

    // Pulse scan_trigger once with the flit on ring_in_flit, and judge how often and when the outputs move
    static task capture_trigger(int trigger, logic [223:0] flit);
      realtime high;
      realtime period;
      high = 4.5 + 0.1 * rand_run(40);
      period = 13.0 + 0.1 * rand_run(40);
      ring_in_flit = flit;
      #(1.0 + 0.001 * rand_run(1000));
      core_moves = 0;
      ring_moves = 0;
      capture_quiet_from = 1.0e9;
      scan_trigger = 1'b1;
      #(high);
      scan_trigger = 1'b0;
      #(PULSE_WINDOW - high);
      capture_quiet_from = $realtime;

      // Change the ring input once the pulse pair is over, so that any later pulse moves ring_out
      ring_in_flit = scan_flit();
      #(period - PULSE_WINDOW);
      if (ring_moves > 2 || core_moves > 2)
        fail($sformatf("ring_out moved %0d times and the CORE outputs %0d times for capture trigger %0d", ring_moves,
                       core_moves, trigger));
    endtask

    // Enter capture from functional mode, where every register holds a known state, and judge what each
    // trigger brings to the ports. Two core_clk pulses take two records off the stalled binner link, and two
    // ring_clk pulses bring the flit held for the trigger before to ring_out.
    static task capture_from_function();
      logic [223:0] flits [$];
      int delivered;
      note($sformatf("capture from functional mode, %0d triggers, binner ready from the first", CAPTURE_TRIGGERS));
      flits.push_back(capture_flit());
      ring_manual = 1'b1;
      ring_in_flit = flits[0];
      ring_cycles(8);
      @(negedge scan_clk);
      test_mode = 1'b1;
      #30.0;
      if (!bin_valid || bin_data != held_entries[0])
        fail($sformatf("bin_data carries tag %s on entering capture, the first waiting record is %s",
                       hex_tag(bin_data[15:0]), hex_tag(held_entries[0][15:0])));
      if (ring_out_flit != flits[0])
        fail("ring_out does not carry the flit held on ring_in_flit before capture");
      bin_mode = 0;
      bin_ready = 1'b1;
      start_watch();
      watch_shift = 1'b0;
      delivered = 0;
      for (int trigger = 1; trigger <= CAPTURE_TRIGGERS; trigger++) begin
        int moved;
        flits.push_back(capture_flit());
        capture_trigger(trigger, flits[trigger]);

        // Count the records that the pulses took, by the one that bin_data carries now
        moved = -1;
        for (int k = delivered; k < held_entries.size() && moved < 0; k++)
          if (bin_valid && bin_data == held_entries[k])
            moved = k - delivered;
        if (moved < 0)
          fail($sformatf("bin_data after capture trigger %0d is tag %s with bin_valid %b, none of the waiting records",
                         trigger, hex_tag(bin_data[15:0]), bin_valid));
        else begin
          if (moved != 2)
            fail($sformatf("capture trigger %0d took %0d records off the binner link, two core_clk pulses take 2",
                           trigger, moved));
          for (int k = 0; k < moved; k++)
            bin_deliver(held_entries[delivered + k]);
          delivered += moved;
        end
        if (ring_out_flit != flits[trigger - 1])
          fail($sformatf("ring_out after capture trigger %0d is %h, two ring_clk pulses give the flit of the trigger before, %h",
                         trigger, ring_out_flit[63:0], flits[trigger - 1][63:0]));
      end
      watch_core = 1'b0;
      watch_ring = 1'b0;
      note($sformatf("%0d records on bin_data in %0d capture triggers", delivered, CAPTURE_TRIGGERS));

      // Return to functional mode with the binner stalled again
      bin_mode = 1;
      bin_ready = 1'b0;
      @(negedge scan_clk);
      test_mode = 1'b0;
      #30.0;
    endtask

    // A two-flop synchronizer and a break-before-make handover take at least four PLL edges from the pins to
    // the scan grant, so a CORE controller whose PLL stops three edges after the pins change is still short of
    // shift and must pass no scan_clk. Once core_clk runs again, it must finish the change.
    static task stalled_core_switch();
      logic [201:0] last;
      int moves;
      note("shift entered with core_clk stopped three edges later, binner ready");
      @(negedge core_clk);
      test_mode = 1'b1;
      scan_en = 1'b1;
      core_edges_left = 3;
      wait (core_edges_left == 0);
      #(core_period);
      bin_mode = 0;
      bin_ready = 1'b1;
      last = core_outputs();
      moves = 0;
      repeat (8) begin
        @(negedge scan_clk);
        scan_core_in = 8'(rand_run(256));
        scan_ring_in = 4'(rand_run(16));
        ring_in_flit = scan_flit();
        if (core_outputs() != last)
          moves++;
        last = core_outputs();
      end
      if (moves != 0)
        fail($sformatf("CORE outputs moved in %0d of 8 scan_clk periods with core_clk stopped three edges into shift",
                       moves));

      // Run core_clk again and count the moves that shift brings
      core_edges_left = -1;
      moves = 0;
      repeat (10) begin
        @(negedge scan_clk);
        scan_core_in = 8'(rand_run(256));
        scan_ring_in = 4'(rand_run(16));
        if (core_outputs() != last)
          moves++;
        last = core_outputs();
      end
      note($sformatf("CORE outputs moved in %0d of 10 scan_clk periods once core_clk ran again", moves));
      if (moves < SHIFT_MIN_MOVES)
        fail($sformatf("CORE outputs moved in only %0d of 10 scan_clk periods after core_clk ran again in shift",
                       moves));
    endtask

    static task run_scan();
      logic [223:0] shift_in [$];
      logic [223:0] held;
      logic [223:0] flits [$];
      setup(0, 64, 64, 64);
      traffic(1, 1, 1, 1, GEOMETRY_MIXED, GEOMETRY_WITH_LOCAL);
      go();
      core_cycles(300);
      quiet(3000, 1'b1);

      note($sformatf("%0d loopback records held back by a stalled binner", HELD_RECORDS));
      bin_mode = 1;
      drain_mode = 1'b1;
      held_entries.delete();
      for (int k = 0; k < HELD_RECORDS; k++) begin
        push_local_record(single_tile(die_id));
        if (stream[stream.size() - 1].mask[die_id])
          held_entries.push_back(stream[stream.size() - 1].entry);
      end
      for (int n = 0; n < 2000 && (offer_valid || link_next < stream.size()); n++)
        @(posedge core_clk);
      ring_cycles(100);
      drain_mode = 1'b0;
      if (!bin_valid)
        fail($sformatf("bin_valid low with %0d loopback records waiting", held_entries.size()));

      // Leave the models and checks off through the test modes
      source_on = 1'b0;
      model_on = 1'b0;
      check_core = 1'b0;
      check_ring = 1'b0;
      ring_cycles(8);
      capture_from_function();
      stalled_core_switch();

      note("scan shift, pass-through flits one stage per scan_clk edge, binner ready");
      held = scan_flit();
      repeat (SHIFT_LEAD_EDGES)
        shift_in.push_back(held);
      repeat (SHIFT_SEQUENCE)
        shift_in.push_back(scan_flit());
      held = scan_flit();
      repeat (3)
        shift_in.push_back(held);
      @(negedge scan_clk);
      test_mode = 1'b1;
      scan_en = 1'b1;
      ring_manual = 1'b1;
      ring_in_flit = shift_in[0];

      // Present shift_in[n] to R1 at scan_clk edge n + 1 but judge only when the outputs move. With the chains
      // stitched, shift moves scan data through R1 to R3 and every other register, not the flits.
      for (int n = 1; n <= shift_in.size(); n++) begin
        @(negedge scan_clk);
        scan_core_in = 8'(rand_run(256));
        scan_ring_in = 4'(rand_run(16));
        if (n < shift_in.size())
          ring_in_flit = shift_in[n];
        if (n == SHIFT_LEAD_EDGES) begin
          start_watch();
          watch_transfers = 0;
          core_moves = 0;
          ring_moves = 0;
          bin_mode = 0;
        end
      end
      note($sformatf("%0d binner transfers in %0d scan_clk edges", watch_transfers,
                     shift_in.size() - SHIFT_LEAD_EDGES));
      note($sformatf("ring_out moved %0d times and the CORE outputs %0d times in shift", ring_moves, core_moves));

      // Require scan_clk on both sides. Without chains the flits and entries move, with chains the scan data.
      if (ring_moves < SHIFT_MIN_MOVES || core_moves < SHIFT_MIN_MOVES)
        fail($sformatf("ring_out moved %0d times and the CORE outputs %0d times in %0d scan_clk edges of shift",
                       ring_moves, core_moves, shift_in.size() - SHIFT_LEAD_EDGES));

      note("capture after shift, two ring stages and at most two binner transfers per trigger");
      @(negedge scan_clk);
      scan_en = 1'b0;
      #20.0;
      watch_shift = 1'b0;

      // Judge the CORE outputs by how often and when they move, because shift leaves scan data in the CORE
      // registers of a netlist. R1 and R2 take the flit held for each trigger whatever they held, so from the
      // second trigger on ring_out must carry the flit of the trigger before.
      for (int trigger = 1; trigger <= 5; trigger++) begin
        flits.push_back(capture_flit());
        capture_trigger(trigger, flits[trigger - 1]);
        if (trigger > 1 && ring_moves == 0)
          fail($sformatf("ring_out did not move for capture trigger %0d", trigger));
        if (trigger > 1 && ring_out_flit != flits[trigger - 2])
          fail($sformatf("ring_out after capture trigger %0d is %h, two ring_clk pulses give the flit of the trigger before, %h",
                         trigger, ring_out_flit[63:0], flits[trigger - 2][63:0]));
      end

      note("scan shift");
      capture_quiet_from = 1.0e9;
      @(negedge scan_clk);
      scan_en = 1'b1;
      watch_shift = 1'b1;
      repeat (4) begin
        @(negedge scan_clk);
        scan_core_in = 8'(rand_run(256));
        scan_ring_in = 4'(rand_run(16));
      end
      @(negedge scan_clk);
      scan_en = 1'b0;
      bin_mode = 1;
      scan_core_in = '0;
      scan_ring_in = '0;
      #3.0;
      watch_core = 1'b0;
      watch_ring = 1'b0;
      watch_shift = 1'b0;
      test_mode = 1'b0;
      ring_manual = 1'b0;
      note($sformatf("%0d binner transfers in test mode", watch_transfers));

      // Give the clock controllers time to return to the PLL clocks
      note("functional mode, both resets");
      #20.0;
      core_rst_n = 1'b0;
      ring_rst_n = 1'b0;
      core_reset_begin();
      ring_reset_begin();
      prev_both_high = 1'b1;
      ring_prev_high = 1'b1;
      last_seen_ok = 1'b0;
      check_core = 1'b1;
      check_ring = 1'b1;
      #(15.0);
      ring_rst_n = 1'b1;
      ring_reset_end();
      #(2.1);
      core_rst_n = 1'b1;
      core_reset_end();
      wait_ready(60);
      model_on = 1'b1;
      after_ring_reset(64, 64, 64);
      write_map(1, 2, 1'b0);
      model_credits(QUEUE_DEPTH);
      source_on = 1'b1;
      go();
      core_cycles(700);
      finish_run();
    endtask

  endclass

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", core_period));
    scan_clock_on = (test_name == "scan");
    trace = $test$plusargs("trace");
  end

  initial begin : core_clock
    realtime total;
    #0.001;
    total = $rtoi(core_period * 1000.0 + 0.5) / 1000.0;
    core_high = $rtoi(core_period * 500.0) / 1000.0;
    core_low = total - core_high;
    bench::note($sformatf("core_clk period %0.3f ns, ring_clk %0.3f ns", total, RING_PERIOD));
    #0.299;
    forever begin
      // Hold core_clk low once the sequencer's count of edges runs out
      while (core_edges_left == 0)
        #(total);
      if (core_edges_left > 0)
        core_edges_left--;
      core_clk = 1'b1;
      core_rise = $realtime;
      #(core_high);
      core_clk = 1'b0;
      #(core_low - SAMPLE_LEAD);
      bench::sample_core();
      #(SAMPLE_LEAD);
    end
  end

  initial begin : ring_clock
    #0.1;
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0 - SAMPLE_LEAD);
      bench::sample_ring();
      #(SAMPLE_LEAD);
    end
  end

  initial begin : scan_clock
    #0.002;
    if (scan_clock_on) begin
      #0.2;
      scan_origin = $realtime;
      forever begin
        scan_clk = 1'b1;
        #(SCAN_PERIOD / 2.0);
        scan_clk = 1'b0;
        #(SCAN_PERIOD / 2.0);
      end
    end
  end

  always @(posedge core_clk) begin
    #(DRIVE_LAG);
    core_cycle++;
    if (check_core && core_sample_ok)
      bench::core_monitor();
    if (watch_core)
      bench::watch_core_edge();
    core_sample_ok = 1'b1;
    bench::core_drive();
  end

  always @(posedge ring_clk) begin
    #(DRIVE_LAG);
    ring_cycle++;
    if (check_ring && ring_sample_ok)
      bench::ring_monitor();
    if (watch_ring)
      bench::watch_ring_edge();
    ring_sample_ok = 1'b1;
    bench::ring_model();
    bench::ring_drive();
  end

  // Watchdog
  initial begin
    #(40000.0);
    bench::fail("watchdog, the run did not finish in 40 us");
    $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #1.0;
    case (test_name)
      "workload": bench::run_workload();
      "order": bench::run_order();
      "rates": bench::run_rates();
      "core_reset": bench::run_core_reset();
      "ring_reset": bench::run_ring_reset();
      "markers": bench::run_markers();
      "map": bench::run_map();
      "stall": bench::run_stall();
      "overflow": bench::run_overflow();
      "refresh": bench::run_refresh();
      "credit_hungry": bench::run_credit_hungry();
      "scan": bench::run_scan();
      default: begin
        bench::fail($sformatf("no run named %s", test_name));
        $display("BENCH FAIL %0d errors", errors);
        $finish;
      end
    endcase
  end

endmodule
