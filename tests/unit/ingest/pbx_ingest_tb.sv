// Ingest unit testbench

module pbx_ingest_tb;
  import pbx_pkg::*;

  parameter int MAP_ENTRIES = 256;

  localparam int MAP_COLUMNS = (MAP_ENTRIES == 512) ? 32 : 16;
  localparam int MAP_ROWS = MAP_ENTRIES / MAP_COLUMNS;
  localparam int HEADROOM = 8;
  localparam int LATENCY = 5;
  localparam int READ_LAG = 2;
  localparam int DEPTH = 128;

  typedef struct {
    longint      edge_number;
    logic [255:0] data;
  } transfer_t;

  // Ports
  logic         clk = 1'b0;
  logic         reset;
  logic         block;
  logic [1:0]   die_id;
  logic         prim_valid;
  logic         prim_ready;
  logic [255:0] prim_data;
  logic [7:0]   bucket_free [4];
  logic [3:0]   bucket_ready;
  logic [3:0]   bucket_write;
  logic [191:0] bucket_data [4];
  logic         map_write;
  logic [8:0]   map_write_base;
  logic [127:0] map_write_owners;

  pbx_ingest #(
    .MAP_ENTRIES(MAP_ENTRIES)
  ) dut (
    .clk(clk),
    .reset(reset),
    .block(block),
    .die_id(die_id),
    .prim_valid(prim_valid),
    .prim_ready(prim_ready),
    .prim_data(prim_data),
    .bucket_free(bucket_free),
    .bucket_ready(bucket_ready),
    .bucket_write(bucket_write),
    .bucket_data(bucket_data),
    .map_write(map_write),
    .map_write_base(map_write_base),
    .map_write_owners(map_write_owners)
  );

  always #5 clk = !clk;

  // Stimulus settings, changed by the sequence and applied at the next step
  logic        reset_request;
  logic        block_request;
  logic        map_request;
  logic [8:0]  map_request_base;
  logic [127:0] map_request_owners;
  int          valid_percent;
  int          marker_percent;
  int          drain_percent [4];
  int          geometry_mode;
  logic [3:0]  fifo_reset;
  logic [3:0]  fifo_ready;

  // Primitive source
  logic         holding;
  logic [255:0] held_data;
  logic [15:0]  next_tag;
  logic         marker_due;

  // Bucket stores
  bit          marker_tag [65536];
  int          occupancy [4];
  logic [READ_LAG-1:0] read_history [4];
  logic [7:0]  free_next [4];

  // Reference model
  logic [1:0]   model_map [MAP_ENTRIES];
  transfer_t    in_flight [$];
  logic [3:0]   model_write;
  logic [191:0] model_data [4];
  logic [15:0]  model_last_tag [4];
  logic [3:0]   model_last_known;
  logic [15:0]  model_last_accepted;
  logic         model_have_last;
  int           model_idle;
  logic         model_ready;

  // Bookkeeping
  longint      cycle;
  logic        checking;
  int          errors;
  int          transfers;
  int          ready_low_cycles;
  int          record_writes;
  int          marker_watermarks;
  int          owner_skip_watermarks;
  int          gap_skipped;
  int          busy_skipped;
  int          refresh_watermarks;
  int          refresh_while_valid;
  int          multi_owner_records;
  int          clamped_records;
  int          blocked_writes;
  int          ignored_map_writes;

  function automatic int random_below(int limit);
    return int'($urandom % 32'(limit));
  endfunction

  function automatic logic [1:0] die_of_bucket(int bucket);
    return 2'(die_id + 2'(bucket + 1));
  endfunction

  function automatic logic later_by_32(logic [15:0] tag, logic [15:0] last);
    int difference;
    difference = int'(16'(tag - last));
    return (difference >= 32) && (difference <= 32767);
  endfunction

  function automatic int to_tile(logic [15:0] pixel, int last);
    int tile;
    tile = int'(pixel) / 64;
    return (tile > last) ? last : tile;
  endfunction

  function automatic int minimum3(int a, int b, int c);
    int result;
    result = a;
    if (b < result) result = b;
    if (c < result) result = c;
    return result;
  endfunction

  function automatic int maximum3(int a, int b, int c);
    int result;
    result = a;
    if (b > result) result = b;
    if (c > result) result = c;
    return result;
  endfunction

  // Tile range of a record as col_min, col_max, row_min, row_max
  function automatic void tile_range(logic [255:0] data, output int col_min, output int col_max,
                                     output int row_min, output int row_max);
    int cols [3];
    int rows [3];
    for (int vertex = 0; vertex < 3; vertex++) begin
      cols[vertex] = to_tile(data[32 + 32 * vertex +: 16], MAP_COLUMNS - 1);
      rows[vertex] = to_tile(data[48 + 32 * vertex +: 16], MAP_ROWS - 1);
    end
    col_min = minimum3(cols[0], cols[1], cols[2]);
    col_max = maximum3(cols[0], cols[1], cols[2]);
    row_min = minimum3(rows[0], rows[1], rows[2]);
    row_max = maximum3(rows[0], rows[1], rows[2]);
  endfunction

  function automatic logic [3:0] owner_dies(logic [255:0] data);
    int col_min;
    int col_max;
    int row_min;
    int row_max;
    logic [3:0] dies;
    tile_range(data, col_min, col_max, row_min, row_max);
    dies = '0;
    for (int row = row_min; row <= row_max; row++) begin
      for (int column = col_min; column <= col_max; column++) begin
        dies[model_map[row * MAP_COLUMNS + column]] = 1'b1;
      end
    end
    return dies;
  endfunction

  function automatic logic [191:0] record_entry(logic [255:0] data);
    int col_min;
    int col_max;
    int row_min;
    int row_max;
    logic [191:0] entry;
    tile_range(data, col_min, col_max, row_min, row_max);
    entry = '0;
    entry[15:0] = data[15:0];
    entry[17:16] = 2'd0;
    entry[22:18] = 5'(col_min);
    entry[27:23] = 5'(col_max);
    entry[32:28] = 5'(row_min);
    entry[37:33] = 5'(row_max);
    entry[133:38] = data[127:32];
    entry[191:134] = data[185:128];
    return entry;
  endfunction

  function automatic logic [191:0] watermark_entry(logic [15:0] tag);
    logic [191:0] entry;
    entry = '0;
    entry[15:0] = tag;
    entry[17:16] = 2'd1;
    return entry;
  endfunction

  function automatic logic [15:0] random_coordinate(int centre, int spread);
    int value;
    value = centre + random_below(2 * spread + 1) - spread;
    if (value < 0) value = 0;
    if (value > 65535) value = 65535;
    return 16'(value);
  endfunction

  // Build a record or marker with random geometry and random reserved bits
  function automatic logic [255:0] make_record(logic [15:0] tag, logic marker);
    logic [255:0] data;
    int centre_x;
    int centre_y;
    int spread;
    for (int word = 0; word < 8; word++) begin
      data[32 * word +: 32] = $urandom;
    end
    data[15:0] = tag;
    data[16] = marker;
    case (geometry_mode == 4 ? random_below(4) : geometry_mode)
      0: begin
        centre_x = random_below(MAP_COLUMNS * 64);
        centre_y = random_below(MAP_ROWS * 64);
        spread = 40;
      end
      1: begin
        centre_x = random_below(MAP_COLUMNS * 64);
        centre_y = random_below(MAP_ROWS * 64);
        spread = 400;
      end
      2: begin
        centre_x = random_below(65536);
        centre_y = random_below(65536);
        spread = 20000;
      end
      default: begin
        centre_x = random_below(MAP_COLUMNS * 64);
        centre_y = random_below(MAP_ROWS * 64);
        spread = 8;
      end
    endcase
    for (int vertex = 0; vertex < 3; vertex++) begin
      data[32 + 32 * vertex +: 16] = random_coordinate(centre_x, spread);
      data[48 + 32 * vertex +: 16] = random_coordinate(centre_y, spread);
    end
    return data;
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // Drive the inputs of one cycle, check the outputs, and advance the models to the next edge
  task automatic step();
    logic         transfer;
    logic         record_valid;
    logic [255:0] record_data;
    logic [15:0]  tag;
    logic [3:0]   dies;
    logic         owner;
    logic [3:0]   empty;
    logic [3:0]   allowed;
    logic [3:0]   write_next;
    logic [191:0] data_next [4];
    logic [15:0]  written_tag;
    int           col_min;
    int           col_max;
    int           row_min;
    int           row_max;

    @(posedge clk);
    #1;

    // Offer a record or marker
    if (!holding && random_below(100) < valid_percent) begin
      logic marker;
      marker = marker_due || (random_below(100) < marker_percent);
      if (random_below(2) == 0) begin
        next_tag = next_tag + 16'(1 + random_below(31));
      end else begin
        next_tag = next_tag + 16'(32 + random_below(33));
      end
      held_data = make_record(next_tag, marker);
      holding = 1'b1;
      marker_due = 1'b0;
    end
    prim_valid = holding;
    prim_data = holding ? held_data : {8{$urandom}};
    reset = reset_request;
    block = block_request;
    map_write = map_request;
    map_write_base = map_request_base;
    map_write_owners = map_request_owners;

    for (int bucket = 0; bucket < 4; bucket++) begin
      bucket_free[bucket] = free_next[bucket];
    end
    bucket_ready = fifo_ready;

    // Check the outputs of this cycle
    if (checking) begin
      if (prim_ready !== model_ready) begin
        fail($sformatf("prim_ready %b, expected %b", prim_ready, model_ready));
      end
      for (int bucket = 0; bucket < 4; bucket++) begin
        if (bucket_write[bucket] !== model_write[bucket]) begin
          fail($sformatf("bucket %0d write %b, expected %b (expected data %h)", bucket,
                         bucket_write[bucket], model_write[bucket], model_data[bucket]));
        end else if (model_write[bucket] && bucket_data[bucket] !== model_data[bucket]) begin
          fail($sformatf("bucket %0d data %h, expected %h", bucket, bucket_data[bucket], model_data[bucket]));
        end
      end
    end
    if (!prim_ready) begin
      ready_low_cycles++;
    end

    // Transfer on the primitive link
    transfer = prim_valid && prim_ready;
    if (transfer) begin
      transfer_t item;
      item.edge_number = cycle + 1;
      item.data = held_data;
      marker_tag[held_data[15:0]] = held_data[16];
      in_flight.push_back(item);
      holding = 1'b0;
      transfers++;
    end

    // Bucket reads and writes at the coming edge
    for (int bucket = 0; bucket < 4; bucket++) begin
      logic read;
      int   stored;
      stored = occupancy[bucket];
      read = (occupancy[bucket] > 0) && (random_below(100) < drain_percent[bucket]);
      if (read) begin
        occupancy[bucket]--;
      end
      read_history[bucket] = {read_history[bucket][READ_LAG-2:0], read};
      if (bucket_write[bucket]) begin
        if (!bucket_ready[bucket]) begin
          fail($sformatf("write into bucket %0d while not ready", bucket));
        end else if (!fifo_reset[bucket]) begin
          if (bucket_data[bucket][17:16] == 2'd1 && !marker_tag[bucket_data[bucket][15:0]] && stored != 0) begin
            fail($sformatf("watermark %h into bucket %0d holding %0d entries", bucket_data[bucket][15:0],
                           bucket, stored));
          end
          if (occupancy[bucket] + $countones(read_history[bucket]) >= DEPTH) begin
            fail($sformatf("bucket %0d overflow", bucket));
          end else begin
            occupancy[bucket]++;
          end
        end
      end
      if (fifo_reset[bucket]) begin
        occupancy[bucket] = 0;
        read_history[bucket] = '0;
      end
    end

    // Reference decision for the coming edge
    record_valid = 1'b0;
    record_data = '0;
    if (in_flight.size() > 0 && in_flight[0].edge_number == cycle + 1 - longint'(LATENCY)) begin
      record_valid = 1'b1;
      record_data = in_flight[0].data;
      void'(in_flight.pop_front());
    end
    for (int bucket = 0; bucket < 4; bucket++) begin
      empty[bucket] = (bucket_free[bucket] == 8'd128) && !model_write[bucket];
      allowed[bucket] = bucket_ready[bucket] && (bucket == 3 || !block);
      write_next[bucket] = 1'b0;
      data_next[bucket] = '0;
    end

    if (record_valid) begin
      tag = record_data[15:0];
      dies = owner_dies(record_data);
      if (!record_data[16] && $countones(dies) > 1) begin
        multi_owner_records++;
      end
      tile_range(record_data, col_min, col_max, row_min, row_max);
      if (!record_data[16] && (col_max == MAP_COLUMNS - 1 || row_max == MAP_ROWS - 1)) begin
        clamped_records++;
      end
      for (int bucket = 0; bucket < 4; bucket++) begin
        owner = dies[die_of_bucket(bucket)];
        if (record_data[16]) begin
          write_next[bucket] = 1'b1;
          data_next[bucket] = watermark_entry(tag);
        end else if (owner) begin
          write_next[bucket] = 1'b1;
          data_next[bucket] = record_entry(record_data);
        end else if (!empty[bucket]) begin
          busy_skipped++;
        end else if (model_last_known[bucket] && !later_by_32(tag, model_last_tag[bucket])) begin
          gap_skipped++;
        end else begin
          write_next[bucket] = 1'b1;
          data_next[bucket] = watermark_entry(tag);
        end
        if (write_next[bucket] && !allowed[bucket]) begin
          write_next[bucket] = 1'b0;
          blocked_writes++;
        end
        if (write_next[bucket]) begin
          if (record_data[16]) begin
            marker_watermarks++;
          end else if (owner) begin
            record_writes++;
          end else begin
            owner_skip_watermarks++;
          end
        end
      end
      written_tag = tag;
      model_last_accepted = tag;
      model_have_last = 1'b1;
      model_idle = 0;
    end else if (model_have_last && model_idle == 255) begin
      for (int bucket = 0; bucket < 4; bucket++) begin
        if (empty[bucket] && allowed[bucket]) begin
          write_next[bucket] = 1'b1;
          data_next[bucket] = watermark_entry(model_last_accepted);
          refresh_watermarks++;
          refresh_while_valid += prim_valid ? 1 : 0;
        end
      end
      written_tag = model_last_accepted;
      model_idle = 0;
    end else begin
      written_tag = '0;
      model_idle++;
    end

    for (int bucket = 0; bucket < 4; bucket++) begin
      if (write_next[bucket]) begin
        model_last_tag[bucket] = written_tag;
        model_last_known[bucket] = 1'b1;
      end
      model_write[bucket] = write_next[bucket];
      model_data[bucket] = data_next[bucket];
    end

    // A CORE reset clears the control state and everything in flight
    if (reset) begin
      in_flight.delete();
      model_write = '0;
      model_last_known = '0;
      model_have_last = 1'b0;
      model_idle = 0;
    end

    model_ready = !reset && !block && (&bucket_ready);
    for (int bucket = 0; bucket < 4; bucket++) begin
      model_ready = model_ready && (bucket_free[bucket] >= 8'(HEADROOM));
    end

    // Map writes land in the model at once; the sequence keeps records away meanwhile
    if (map_write) begin
      if (map_write_base[5:0] == 6'd0 && int'(map_write_base) < MAP_ENTRIES) begin
        for (int index = 0; index < 64; index++) begin
          model_map[int'(map_write_base) + index] = map_write_owners[2 * index +: 2];
        end
      end else begin
        ignored_map_writes++;
      end
    end

    // Free counts seen in the next cycle
    for (int bucket = 0; bucket < 4; bucket++) begin
      if (!fifo_ready[bucket] || fifo_reset[bucket]) begin
        free_next[bucket] = '0;
      end else begin
        free_next[bucket] = 8'(DEPTH - occupancy[bucket] - $countones(read_history[bucket]));
      end
    end

    checking = 1'b1;
    cycle++;
  endtask

  task automatic run(int cycles);
    repeat (cycles) begin
      step();
    end
  endtask

  // Write the whole map, then two writes that must be ignored
  task automatic configure_map(int mode);
    logic [1:0] pattern [MAP_ENTRIES];
    for (int index = 0; index < MAP_ENTRIES; index++) begin
      int row;
      int column;
      row = index / MAP_COLUMNS;
      column = index % MAP_COLUMNS;
      case (mode)
        0: pattern[index] = 2'(random_below(4));
        1: pattern[index] = 2'(column * 4 / MAP_COLUMNS);
        default: pattern[index] = {row >= MAP_ROWS / 2, column >= MAP_COLUMNS / 2};
      endcase
    end
    for (int base = 0; base < MAP_ENTRIES; base += 64) begin
      map_request = 1'b1;
      map_request_base = 9'(base);
      for (int index = 0; index < 64; index++) begin
        map_request_owners[2 * index +: 2] = pattern[base + index];
      end
      step();
    end
    map_request_base = 9'(64 + 8);
    map_request_owners = ~map_request_owners;
    step();
    if (MAP_ENTRIES < 512) begin
      map_request_base = 9'(MAP_ENTRIES);
      step();
    end
    map_request = 1'b0;
    run(4);
  endtask

  task automatic set_drain(int percent);
    for (int bucket = 0; bucket < 4; bucket++) begin
      drain_percent[bucket] = percent;
    end
  endtask

  task automatic wait_idle();
    valid_percent = 0;
    while (holding) begin
      step();
    end
    run(LATENCY + 4);
  endtask

  // CORE reset as seen by the ingest: block first, then reset, stores flushed
  task automatic core_reset(int length);
    block_request = 1'b1;
    step();
    reset_request = 1'b1;
    fifo_reset = 4'hf;
    step();
    fifo_ready = 4'h0;
    run(length);
    reset_request = 1'b0;
    fifo_reset = 4'h0;
    run(3);
    fifo_ready = 4'hf;
    step();
    block_request = 1'b0;
    holding = 1'b0;
    marker_due = 1'b1;
  endtask

  // Ring reset as seen by the ingest: remote stores flushed, ingest keeps its state
  task automatic ring_reset(int length);
    block_request = 1'b1;
    fifo_reset = 4'h7;
    step();
    fifo_ready = 4'h8;
    run(length);
    fifo_reset = 4'h0;
    run(3);
    fifo_ready = 4'hf;
    step();
    block_request = 1'b0;
  endtask

  function automatic void summary_line(string name, int value);
    $display("  %-34s %0d", name, value);
  endfunction

  initial begin
    int seed;
    int die;
    int start_transfers;
    int start_refresh;

    seed = 1;
    die = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("die=%d", die));
    void'($urandom(seed));
    $display("pbx_ingest_tb: MAP_ENTRIES %0d, die %0d, seed %0d", MAP_ENTRIES, die, seed);

    die_id = 2'(die);
    reset_request = 1'b1;
    block_request = 1'b1;
    reset = 1'b1;
    block = 1'b1;
    map_write = 1'b0;
    map_write_base = '0;
    map_write_owners = '0;
    prim_valid = 1'b0;
    prim_data = '0;
    map_request = 1'b0;
    map_request_base = '0;
    map_request_owners = '0;
    fifo_reset = 4'hf;
    fifo_ready = 4'h0;
    valid_percent = 0;
    marker_percent = 10;
    geometry_mode = 4;
    set_drain(50);
    holding = 1'b0;
    next_tag = 16'hf000 + 16'(random_below(4096));
    marker_due = 1'b1;
    for (int bucket = 0; bucket < 4; bucket++) begin
      occupancy[bucket] = 0;
      read_history[bucket] = '0;
      free_next[bucket] = '0;
      bucket_free[bucket] = '0;
    end
    bucket_ready = '0;
    in_flight.delete();
    model_write = '0;
    model_last_known = '0;
    model_have_last = 1'b0;
    model_idle = 0;
    model_ready = 1'b0;
    for (int index = 0; index < MAP_ENTRIES; index++) begin
      model_map[index] = '0;
    end
    cycle = 0;
    checking = 1'b0;
    errors = 0;

    $display("phase: reset");
    run(10);
    reset_request = 1'b0;
    fifo_reset = 4'h0;
    run(2);
    fifo_ready = 4'hf;
    step();
    block_request = 1'b0;
    run(4);

    $display("phase: random map");
    configure_map(0);

    $display("phase: mixed traffic");
    valid_percent = 60;
    for (int bucket = 0; bucket < 4; bucket++) begin
      drain_percent[bucket] = 30 + random_below(70);
    end
    run(4000);

    $display("phase: full rate with draining buckets");
    wait_idle();
    set_drain(100);
    run(200);
    valid_percent = 100;
    run(20);
    start_transfers = transfers;
    run(2000);
    if (transfers - start_transfers != 2000) begin
      fail($sformatf("%0d records accepted in 2000 cycles", transfers - start_transfers));
    end else begin
      $display("  2000 records accepted in 2000 cycles");
    end

    $display("phase: back-pressure");
    for (int bucket = 0; bucket < 4; bucket++) begin
      drain_percent[bucket] = 2 + random_below(10);
    end
    run(4000);

    $display("phase: idle refresh");
    wait_idle();
    set_drain(100);
    start_refresh = refresh_watermarks;
    run(700);
    if (refresh_watermarks - start_refresh < 8) begin
      fail("idle refresh missing");
    end

    $display("phase: stalled source with one full bucket");
    valid_percent = 100;
    marker_percent = 50;
    drain_percent[0] = 0;
    run(1200);
    if (refresh_while_valid == 0) begin
      fail("no refresh while a record was waiting");
    end
    drain_percent[0] = 100;
    marker_percent = 10;
    run(200);

    $display("phase: striped map, small primitives");
    wait_idle();
    run(200);
    configure_map(1);
    geometry_mode = 3;
    valid_percent = 40;
    run(4000);

    $display("phase: quadrant map, mixed primitives");
    wait_idle();
    run(200);
    configure_map(2);
    geometry_mode = 4;
    valid_percent = 70;
    for (int bucket = 0; bucket < 4; bucket++) begin
      drain_percent[bucket] = 20 + random_below(80);
    end
    run(3000);

    $display("phase: ring reset under traffic");
    ring_reset(12);
    run(2000);

    $display("phase: CORE reset under traffic");
    core_reset(10);
    valid_percent = 0;
    start_refresh = refresh_watermarks;
    run(700);
    if (refresh_watermarks != start_refresh) begin
      fail("refresh before the first record after reset");
    end
    valid_percent = 60;
    run(3000);

    $display("phase: random map, full rate");
    wait_idle();
    run(200);
    configure_map(0);
    valid_percent = 100;
    set_drain(95);
    run(3000);
    wait_idle();
    run(300);

    $display("summary:");
    summary_line("cycles", int'(cycle));
    summary_line("records and markers accepted", transfers);
    summary_line("cycles with prim_ready low", ready_low_cycles);
    summary_line("record entries written", record_writes);
    summary_line("marker watermarks", marker_watermarks);
    summary_line("non-owner watermarks", owner_skip_watermarks);
    summary_line("non-owner skipped, gap below 32", gap_skipped);
    summary_line("non-owner skipped, bucket not empty", busy_skipped);
    summary_line("refresh watermarks", refresh_watermarks);
    summary_line("refresh while prim_valid high", refresh_while_valid);
    summary_line("records with several owners", multi_owner_records);
    summary_line("records reaching the last tile", clamped_records);
    summary_line("writes held back by block", blocked_writes);
    summary_line("map writes ignored", ignored_map_writes);

    if (record_writes == 0 || marker_watermarks == 0 || owner_skip_watermarks == 0 || gap_skipped == 0
        || busy_skipped == 0 || refresh_watermarks == 0 || refresh_while_valid == 0
        || multi_owner_records == 0 || clamped_records == 0 || blocked_writes == 0
        || ignored_map_writes == 0 || ready_low_cycles == 0) begin
      fail("a case was not exercised");
    end

    if (errors != 0) begin
      $display("FAIL: %0d errors", errors);
      $fatal(1, "pbx_ingest_tb failed");
    end
    $display("PASS");
    $finish;
  end

endmodule
