// Ring unit testbench

`timescale 1ns/1ps

module pbx_ring_tb;
  import pbx_pkg::*;

  localparam int MAX_CYCLES = 200000;
  localparam int BUCKET_DEPTH = 128;
  localparam int QUEUE_DEPTH = 64;
  localparam int CREDITS = 64;
  localparam int NONE = -1;
  localparam int LOG_ENTRIES = 65536;

  typedef logic [FLIT_BITS-1:0]  flit_t;
  typedef logic [ENTRY_BITS-1:0] entry_t;

  // Clock and ports
  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic         core_reset = 1'b0;
  logic [1:0]   die_id = 2'd0;
  flit_t        ring_in_flit = '0;
  flit_t        ring_out_flit;
  logic         ring_error;
  logic [7:0]   bucket_count [3];
  logic [2:0]   bucket_ready = '0;
  logic [2:0]   bucket_read;
  entry_t       bucket_data [3];
  logic [2:0]   queue_write;
  entry_t       queue_data [3];
  logic [6:0]   queue_free [3];
  logic [2:0]   queue_ready = '0;
  logic [6:0]   queue_pointer [3];
  logic [6:0]   queue_read_pointer [3];

  always #0.5 clk = !clk;

  pbx_ring dut (
    .clk(clk),
    .reset(reset),
    .core_reset(core_reset),
    .die_id(die_id),
    .ring_in_flit(ring_in_flit),
    .ring_out_flit(ring_out_flit),
    .ring_error(ring_error),
    .bucket_count(bucket_count),
    .bucket_ready(bucket_ready),
    .bucket_read(bucket_read),
    .bucket_data(bucket_data),
    .queue_write(queue_write),
    .queue_data(queue_data),
    .queue_free(queue_free),
    .queue_ready(queue_ready),
    .queue_pointer(queue_pointer),
    .queue_read_pointer(queue_read_pointer)
  );

  // Run state
  int unsigned seed = 1;
  logic [63:0] random_state;
  int          errors = 0;
  string       test_name = "start";
  int          cycle = 0;
  int          die = 0;

  // Traffic settings, changed by the test sequence between edges
  bit drive_reset = 1'b1;
  bit drive_core_reset = 1'b0;
  int idle_permille = 1000;
  int mine_permille = 0;
  int watermark_permille = 200;
  int other_credit_permille = 0;
  int other_hungry_permille = 0;
  int own_hungry_permille = 0;
  int garbage_permille = 0;
  int return_permille = 800;
  int return_delay = 12;
  bit returns_on = 1'b0;
  int bucket_permille [3] = '{0, 0, 0};
  int bucket_watermark_permille = 150;
  int bucket_low_mark [3] = '{0, 0, 0};
  int read_permille [3] = '{1000, 1000, 1000};
  int read_budget [3] = '{-1, -1, -1};
  int read_burst [3] = '{0, 0, 0};
  bit force_not_ready [3] = '{0, 0, 0};
  bit expect_error = 1'b0;
  bit overflow_expected = 1'b0;

  // History of the link, indexed by the launching edge
  flit_t in_history [MAX_CYCLES];
  bit    reset_history [MAX_CYCLES];

  // Output logs, indexed by the observing edge
  int log_send_bucket [MAX_CYCLES];
  int log_send_kind [MAX_CYCLES];
  bit log_free [MAX_CYCLES];
  bit log_hungry [MAX_CYCLES];
  int log_fill_queue [MAX_CYCLES];
  int log_fill_count [MAX_CYCLES];
  int last_fill = NONE;

  // Buckets, as seen by the sender
  entry_t bucket_entry [3][LOG_ENTRIES];
  bit     bucket_flushed [3][LOG_ENTRIES];
  int     bucket_written_at [3][LOG_ENTRIES];
  int     bucket_size [3] = '{0, 0, 0};
  int     bucket_visible [3] = '{0, 0, 0};
  int     bucket_read_index [3] = '{0, 0, 0};
  int     bucket_sent_index [3] = '{0, 0, 0};
  int     bucket_tail [3] = '{0, 0, 0};
  int     bucket_sequence [3] = '{0, 0, 0};
  int     bucket_last_send [3] = '{NONE, NONE, NONE};
  int     bucket_skipped [3] = '{0, 0, 0};
  int     bucket_stop_at [3] = '{NONE, NONE, NONE};
  int     sends [3] = '{0, 0, 0};

  // Credits of this die's sender, as the testbench expects them
  int credit [3] = '{0, 0, 0};
  int credit_returned_at [3] = '{NONE, NONE, NONE};
  int return_ready [3] = '{0, 0, 0};
  int return_time [$];
  int return_bucket [$];

  // Ingress queues and the remote senders that fill them
  entry_t queue_entry [3][QUEUE_DEPTH];
  int     queue_head [3] = '{0, 0, 0};
  int     queue_count [3] = '{0, 0, 0};
  int     queue_write_count [3] = '{0, 0, 0};
  int     queue_read_count [3] = '{0, 0, 0};
  int     queue_seen [3][2];
  int     queue_tail [3] = '{0, 0, 0};
  int     queue_writes [3] = '{0, 0, 0};
  entry_t expected_entry [3][LOG_ENTRIES];
  bit     expected_may_drop [3][LOG_ENTRIES];
  int     expected_sent_at [3][LOG_ENTRIES];
  int     expected_size [3] = '{0, 0, 0};
  int     expected_index [3] = '{0, 0, 0};
  int     remote_credit [3] = '{0, 0, 0};
  int     returned [3] = '{0, 0, 0};
  int     tag_sequence = 0;
  bit     drop_window = 1'b0;

  // Directed flits, launched before any random traffic
  flit_t directed [$];

  // Registered models of the store ports
  logic [7:0] bucket_count_register [3] = '{0, 0, 0};
  entry_t     bucket_data_register [3];
  logic [6:0] queue_free_register [3] = '{0, 0, 0};
  logic [6:0] queue_pointer_register [3] = '{0, 0, 0};
  logic [6:0] queue_read_pointer_register [3] = '{0, 0, 0};

  for (genvar index = 0; index < 3; index++) begin : g_ports
    assign bucket_count[index] = bucket_count_register[index];
    assign bucket_data[index] = bucket_data_register[index];
    assign queue_free[index] = queue_free_register[index];
    assign queue_pointer[index] = queue_pointer_register[index];
    assign queue_read_pointer[index] = queue_read_pointer_register[index];
  end

  // Random numbers
  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0];
  endfunction

  function automatic int random_below(int limit);
    int unsigned bound;
    bound = limit;
    return int'(random32() % bound);
  endfunction

  function automatic bit chance(int permille);
    return random_below(1000) < permille;
  endfunction

  function automatic entry_t random_entry();
    entry_t value;
    for (int word = 0; word < ENTRY_BITS / 32; word++) begin
      value[32 * word +: 32] = random32();
    end
    return value;
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR at cycle %0d, %s: %s", cycle, test_name, message);
    end
  endtask

  // Flit fields
  function automatic logic [1:0] kind_of(flit_t flit);
    return flit[FLIT_KIND_LSB +: 2];
  endfunction

  function automatic logic [1:0] destination_of(flit_t flit);
    return flit[FLIT_DESTINATION_LSB +: 2];
  endfunction

  function automatic logic [1:0] source_of(flit_t flit);
    return flit[FLIT_SOURCE_LSB +: 2];
  endfunction

  function automatic entry_t entry_of(flit_t flit);
    return flit[FLIT_ENTRY_LSB +: ENTRY_BITS];
  endfunction

  function automatic bit credit_valid_of(flit_t flit);
    return flit[FLIT_CREDIT_VALID_BIT];
  endfunction

  function automatic logic [1:0] credit_to_of(flit_t flit);
    return flit[FLIT_CREDIT_TO_LSB +: 2];
  endfunction

  function automatic logic [1:0] credit_from_of(flit_t flit);
    return flit[FLIT_CREDIT_FROM_LSB +: 2];
  endfunction

  function automatic int credit_count_of(flit_t flit);
    return int'(flit[FLIT_CREDIT_COUNT_LSB +: CREDIT_COUNT_BITS]);
  endfunction

  function automatic bit hungry_valid_of(flit_t flit);
    return flit[FLIT_HUNGRY_VALID_BIT];
  endfunction

  function automatic logic [1:0] hungry_die_of(flit_t flit);
    return flit[FLIT_HUNGRY_DIE_LSB +: 2];
  endfunction

  // Bucket b and queue q belong to die (die + 1 + b) mod 4
  function automatic int die_of(int index);
    return (die + 1 + index) % 4;
  endfunction

  function automatic int index_of(int other);
    return (other - die - 1 + 8) % 4;
  endfunction

  function automatic int other_die();
    return die_of(random_below(3));
  endfunction

  function automatic flit_t make_flit(logic [1:0] kind, int destination, int source, entry_t entry);
    flit_t flit;
    flit = '0;
    flit[FLIT_KIND_LSB +: 2] = kind;
    flit[FLIT_DESTINATION_LSB +: 2] = 2'(destination);
    flit[FLIT_SOURCE_LSB +: 2] = 2'(source);
    flit[FLIT_ENTRY_LSB +: ENTRY_BITS] = entry;
    return flit;
  endfunction

  function automatic flit_t with_credit(flit_t flit, int to, int from, int count);
    flit[FLIT_CREDIT_VALID_BIT] = 1'b1;
    flit[FLIT_CREDIT_TO_LSB +: 2] = 2'(to);
    flit[FLIT_CREDIT_FROM_LSB +: 2] = 2'(from);
    flit[FLIT_CREDIT_COUNT_LSB +: CREDIT_COUNT_BITS] = 7'(count);
    return flit;
  endfunction

  function automatic flit_t with_hungry(flit_t flit, int hungry_die);
    flit[FLIT_HUNGRY_VALID_BIT] = 1'b1;
    flit[FLIT_HUNGRY_DIE_LSB +: 2] = 2'(hungry_die);
    return flit;
  endfunction

  // An entry for this die from queue q's die, with a unique tag
  function automatic flit_t make_arrival(int queue, logic [1:0] kind);
    entry_t entry;
    entry = random_entry();
    tag_sequence++;
    entry[ENTRY_TAG_LSB +: TAG_BITS] = 16'(tag_sequence);
    entry[ENTRY_KIND_LSB +: ENTRY_KIND_BITS] = kind;
    return make_flit(FLIT_ENTRY, die, die_of(queue), entry);
  endfunction

  function automatic flit_t make_configuration(int count0, int count1, int count2, int count3);
    entry_t entry;
    entry = random_entry();
    entry[0 +: 8] = 8'(count0);
    entry[8 +: 8] = 8'(count1);
    entry[16 +: 8] = 8'(count2);
    entry[24 +: 8] = 8'(count3);
    return make_flit(FLIT_CREDIT_CONFIG, die, other_die(), entry);
  endfunction

  // Bucket writer
  function automatic void write_bucket(int bucket, logic [1:0] kind);
    entry_t entry;
    entry = random_entry();
    bucket_sequence[bucket]++;
    entry[ENTRY_TAG_LSB +: TAG_BITS] = 16'(bucket_sequence[bucket]);
    entry[ENTRY_KIND_LSB +: ENTRY_KIND_BITS] = kind;
    entry[32 +: 32] = 32'(bucket_sequence[bucket]);
    entry[64 +: 2] = 2'(bucket);
    bucket_entry[bucket][bucket_size[bucket]] = entry;
    bucket_flushed[bucket][bucket_size[bucket]] = 1'b0;
    bucket_written_at[bucket][bucket_size[bucket]] = cycle;
    bucket_size[bucket]++;
  endfunction

  function automatic int bucket_room(int bucket);
    return BUCKET_DEPTH - (bucket_size[bucket] - bucket_read_index[bucket]);
  endfunction

  function automatic bit bucket_writable(int bucket);
    return bucket_tail[bucket] == 0 && !reset && !core_reset && !drive_reset && !drive_core_reset;
  endfunction

  // Index of the next entry that the sender has not sent, skipping flushed ones
  function automatic int next_unsent(int bucket);
    int index;
    index = bucket_sent_index[bucket];
    while (index < bucket_size[bucket] && bucket_flushed[bucket][index]) begin
      index++;
    end
    return index;
  endfunction

  // A record that has waited at the head of a bucket long enough that the
  // sender must have seen it, with credits to spare
  function automatic bit record_waiting(int bucket);
    int index;
    index = next_unsent(bucket);
    if (index >= bucket_size[bucket]) begin
      return 1'b0;
    end
    if (bucket_entry[bucket][index][ENTRY_KIND_LSB +: ENTRY_KIND_BITS] != KIND_RECORD) begin
      return 1'b0;
    end
    if (bucket_written_at[bucket][index] > cycle - 12) begin
      return 1'b0;
    end
    if (bucket_last_send[bucket] != NONE && bucket_last_send[bucket] > cycle - 8) begin
      return 1'b0;
    end
    if (credit_returned_at[bucket] != NONE && credit_returned_at[bucket] > cycle - 10) begin
      return 1'b0;
    end
    if (bucket_stop_at[bucket] != NONE && bucket_stop_at[bucket] > cycle - 16) begin
      return 1'b0;
    end
    return credit[bucket] >= 4 && bucket_tail[bucket] == 0;
  endfunction

  // Check an entry flit that this die sent
  task automatic check_send(flit_t flit);
    int     bucket;
    int     index;
    bit     found;
    entry_t entry;
    logic [1:0] kind;
    int     head_since;

    bucket = index_of(int'(destination_of(flit)));
    entry = entry_of(flit);
    kind = entry[ENTRY_KIND_LSB +: ENTRY_KIND_BITS];

    // Entries of one bucket leave in order, flushed ones may be missing
    found = 1'b0;
    index = bucket_sent_index[bucket];
    while (index < bucket_size[bucket]) begin
      if (bucket_entry[bucket][index] == entry) begin
        found = 1'b1;
        break;
      end
      if (!bucket_flushed[bucket][index]) begin
        break;
      end
      index++;
    end
    if (!found) begin
      fail($sformatf("sent entry %0h to die %0d is not the next of bucket %0d", entry[15:0], destination_of(flit), bucket));
      return;
    end

    // Watermarks wait for a slot that no record can use, or for 64 cycles
    head_since = bucket_written_at[bucket][index] + 4;
    if (bucket_last_send[bucket] != NONE && bucket_last_send[bucket] > head_since) begin
      head_since = bucket_last_send[bucket];
    end
    if (kind == KIND_WATERMARK && cycle - head_since < 60) begin
      for (int other = 0; other < 3; other++) begin
        if (other != bucket && record_waiting(other)) begin
          fail($sformatf("watermark of bucket %0d sent while bucket %0d had a record", bucket, other));
        end
      end
    end

    // Round-robin, a bucket with a record waits for at most two others
    for (int other = 0; other < 3; other++) begin
      if (other != bucket && record_waiting(other)) begin
        bucket_skipped[other]++;
        if (bucket_skipped[other] > 2) begin
          fail($sformatf("bucket %0d passed over %0d times", other, bucket_skipped[other]));
        end
      end
    end
    bucket_skipped[bucket] = 0;

    bucket_sent_index[bucket] = index + 1;
    bucket_last_send[bucket] = cycle;
    sends[bucket]++;
    log_send_bucket[cycle] = bucket;
    log_send_kind[cycle] = int'(kind);

    // Spend a credit and return it later, as the destination would
    credit[bucket]--;
    if (credit[bucket] < 0) begin
      fail($sformatf("entry sent to die %0d without a credit", destination_of(flit)));
    end
    if (returns_on) begin
      return_time.push_back(cycle + return_delay + random_below(return_delay + 1));
      return_bucket.push_back(bucket);
    end
  endtask

  // Check a credit field that this die filled
  task automatic check_fill(flit_t flit);
    int queue;
    queue = index_of(int'(credit_to_of(flit)));
    if (last_fill != NONE && cycle - last_fill < 4) begin
      fail($sformatf("credit fields %0d cycles apart", cycle - last_fill));
    end
    last_fill = cycle;
    log_fill_queue[cycle] = queue;
    log_fill_count[cycle] = credit_count_of(flit);
    remote_credit[queue] += credit_count_of(flit);
    returned[queue] += credit_count_of(flit);
    if (remote_credit[queue] > CREDITS) begin
      fail($sformatf("die %0d got back %0d credits, more than it spent", credit_to_of(flit), remote_credit[queue]));
    end
  endtask

  // Compare the flit leaving R3 with the flit launched four edges earlier
  task automatic check_output();
    flit_t in;
    flit_t out;
    bit    killed;
    bit    passing;

    out = ring_out_flit;
    log_send_bucket[cycle] = NONE;
    log_send_kind[cycle] = NONE;
    log_free[cycle] = 1'b0;
    log_hungry[cycle] = 1'b0;
    log_fill_queue[cycle] = NONE;
    log_fill_count[cycle] = 0;

    if (cycle < 4) begin
      return;
    end
    in = in_history[cycle - 4];
    killed = reset_history[cycle - 4] || reset_history[cycle - 3] || reset_history[cycle - 2];
    if (killed) begin
      if (out != '0) begin
        fail("flit sent while the ring is reset");
      end
      return;
    end

    // Slot
    passing = kind_of(in) != FLIT_IDLE && int'(destination_of(in)) != die;
    if (passing) begin
      if (out[5:0] != in[5:0] || out[31:21] != in[31:21] || entry_of(out) != entry_of(in)) begin
        fail($sformatf("passing flit changed or not 4 cycles late: in %0h out %0h", in[31:0], out[31:0]));
      end
    end else begin
      log_free[cycle] = 1'b1;
      if (kind_of(out) == FLIT_IDLE) begin
        if (out[5:0] != '0 || out[31:21] != '0 || entry_of(out) != '0) begin
          fail("idle flit with fields set");
        end
      end else if (kind_of(out) == FLIT_ENTRY && int'(source_of(out)) == die && int'(destination_of(out)) != die
                   && out[31:21] == '0) begin
        check_send(out);
      end else begin
        fail($sformatf("unexpected flit %0h in a free slot", out[31:0]));
      end
    end

    // Credit field
    if (credit_valid_of(in) && int'(credit_to_of(in)) != die) begin
      if (out[17:6] != in[17:6]) begin
        fail("credit field of another die changed");
      end
    end else if (credit_valid_of(out)) begin
      if (int'(credit_from_of(out)) != die || int'(credit_to_of(out)) == die || credit_count_of(out) == 0) begin
        fail($sformatf("malformed credit field %0h", out[17:6]));
      end else begin
        check_fill(out);
      end
    end else if (out[17:7] != '0) begin
      fail("free credit field not cleared");
    end

    // Hungry field
    if (hungry_valid_of(in) && int'(hungry_die_of(in)) != die) begin
      if (out[20:18] != in[20:18]) begin
        fail("hungry field of another die changed");
      end
    end else if (hungry_valid_of(out)) begin
      if (int'(hungry_die_of(out)) != die) begin
        fail("hungry field names another die");
      end
      log_hungry[cycle] = 1'b1;
    end else if (out[20:19] != '0) begin
      fail("free hungry field not cleared");
    end
  endtask

  // Bucket read ports, flushed by either reset
  task automatic model_buckets();
    for (int bucket = 0; bucket < 3; bucket++) begin
      bit ready_next;
      if (bucket_read[bucket]) begin
        if (!bucket_ready[bucket] || bucket_count[bucket] == '0) begin
          fail($sformatf("bucket %0d read while not ready or empty", bucket));
        end else begin
          bucket_data_register[bucket] <= bucket_entry[bucket][bucket_read_index[bucket]];
          bucket_read_index[bucket]++;
        end
      end
      if (reset || core_reset) begin
        if (bucket_tail[bucket] == 0 || bucket_read_index[bucket] != bucket_size[bucket]) begin
          for (int index = bucket_sent_index[bucket]; index < bucket_size[bucket]; index++) begin
            bucket_flushed[bucket][index] = 1'b1;
          end
          bucket_read_index[bucket] = bucket_size[bucket];
          bucket_stop_at[bucket] = cycle;
        end
        bucket_tail[bucket] = 3 + random_below(5);
        ready_next = 1'b0;
      end else if (bucket_tail[bucket] > 0) begin
        bucket_tail[bucket]--;
        ready_next = 1'b0;
      end else begin
        ready_next = 1'b1;
      end
      bucket_ready[bucket] <= ready_next;
      bucket_count_register[bucket] <= ready_next ? 8'(bucket_visible[bucket] - bucket_read_index[bucket]) : 8'd0;
      bucket_visible[bucket] = bucket_size[bucket];
    end
  endtask

  // Ingress queue write ports and a reader standing in for the merge
  task automatic model_queues();
    for (int queue = 0; queue < 3; queue++) begin
      bit ready_next;
      int seen;
      if (queue_write[queue]) begin
        if (!queue_ready[queue]) begin
          fail($sformatf("queue %0d written while not ready", queue));
        end else if (queue_count[queue] >= QUEUE_DEPTH) begin
          fail($sformatf("queue %0d written while full", queue));
        end else begin
          check_arrival(queue, queue_data[queue]);
          queue_entry[queue][(queue_head[queue] + queue_count[queue]) % QUEUE_DEPTH] = queue_data[queue];
          queue_count[queue]++;
          queue_write_count[queue]++;
          queue_writes[queue]++;
        end
      end

      // A burst frees several entries at once, as a faster reader seen through the synchronizer can
      while (queue_ready[queue] && queue_count[queue] > 0 && read_burst[queue] > 0) begin
        queue_head[queue] = (queue_head[queue] + 1) % QUEUE_DEPTH;
        queue_count[queue]--;
        queue_read_count[queue]++;
        read_burst[queue]--;
      end
      if (queue_ready[queue] && queue_count[queue] > 0 && read_budget[queue] != 0
          && chance(read_permille[queue])) begin
        queue_head[queue] = (queue_head[queue] + 1) % QUEUE_DEPTH;
        queue_count[queue]--;
        queue_read_count[queue]++;
        if (read_budget[queue] > 0) begin
          read_budget[queue]--;
        end
      end

      seen = queue_seen[queue][1];
      queue_seen[queue][1] = queue_seen[queue][0];
      queue_seen[queue][0] = queue_read_count[queue];

      if (reset || core_reset || force_not_ready[queue]) begin
        queue_head[queue] = 0;
        queue_count[queue] = 0;
        queue_write_count[queue] = 0;
        queue_read_count[queue] = 0;
        queue_seen[queue][0] = 0;
        queue_seen[queue][1] = 0;
        seen = 0;
        queue_tail[queue] = 3 + random_below(6);
        ready_next = 1'b0;
      end else if (queue_tail[queue] > 0) begin
        queue_tail[queue]--;
        ready_next = 1'b0;
      end else begin
        ready_next = 1'b1;
      end
      queue_ready[queue] <= ready_next;
      queue_free_register[queue] <= ready_next ? 7'(QUEUE_DEPTH - (queue_write_count[queue] - seen)) : 7'd0;
      queue_pointer_register[queue] <= 7'(queue_write_count[queue]);
      queue_read_pointer_register[queue] <= 7'(seen);
    end
  endtask

  // Entries reach each queue in the order they were sent, or are dropped in a reset
  task automatic check_arrival(int queue, entry_t entry);
    int index;
    index = expected_index[queue];
    while (index < expected_size[queue]) begin
      if (expected_entry[queue][index] == entry) begin
        expected_index[queue] = index + 1;
        return;
      end
      if (!expected_may_drop[queue][index]) begin
        break;
      end
      index++;
    end
    fail($sformatf("queue %0d written with entry %0h out of order", queue, entry[15:0]));
  endtask

  // Bookkeeping for a flit as it leaves the upstream die
  task automatic launch(flit_t flit);
    in_history[cycle] = flit;
    reset_history[cycle] = drive_reset;
    if (kind_of(flit) == FLIT_ENTRY && int'(destination_of(flit)) == die && int'(source_of(flit)) != die) begin
      int queue;
      logic [1:0] kind;
      queue = index_of(int'(source_of(flit)));
      kind = entry_of(flit)[ENTRY_KIND_LSB +: ENTRY_KIND_BITS];
      expected_entry[queue][expected_size[queue]] = entry_of(flit);
      expected_may_drop[queue][expected_size[queue]] = drop_window || drive_reset || overflow_expected;
      expected_sent_at[queue][expected_size[queue]] = cycle;
      expected_size[queue]++;
      if (kind == KIND_RECORD || kind == KIND_WATERMARK) begin
        remote_credit[queue]--;
      end
    end
    if (credit_valid_of(flit) && int'(credit_to_of(flit)) == die && int'(credit_from_of(flit)) != die) begin
      int bucket;
      bucket = index_of(int'(credit_from_of(flit)));
      credit[bucket] += credit_count_of(flit);
      credit_returned_at[bucket] = cycle;
    end
    if (kind_of(flit) == FLIT_CREDIT_CONFIG && int'(destination_of(flit)) == die) begin
      for (int bucket = 0; bucket < 3; bucket++) begin
        int count;
        count = int'(entry_of(flit)[8 * die_of(bucket) +: 7]);
        credit[bucket] = count > CREDITS ? CREDITS : count;
      end
    end
  endtask

  // Random traffic on the link
  function automatic flit_t random_flit();
    flit_t flit;
    int    pick;

    flit = '0;
    pick = random_below(1000);
    if (pick < idle_permille) begin
      if (chance(garbage_permille)) begin
        flit[FLIT_ENTRY_LSB +: ENTRY_BITS] = random_entry();
        flit[5:2] = 4'(random32());
        flit[31:21] = 11'(random32());
      end
    end else if (pick < idle_permille + mine_permille) begin
      int queue;
      queue = random_below(3);
      if (remote_credit[queue] > 0) begin
        flit = make_arrival(queue, chance(watermark_permille) ? KIND_WATERMARK : KIND_RECORD);
      end
    end else begin
      int destination;
      int kind_pick;
      destination = other_die();
      kind_pick = random_below(10);
      flit = make_flit(kind_pick < 8 ? FLIT_ENTRY : (kind_pick < 9 ? FLIT_CREDIT_CONFIG : FLIT_RESERVED),
                       destination, random_below(4), random_entry());
      if (chance(garbage_permille)) begin
        flit[31:21] = 11'(random32());
      end
    end

    // Credit field
    begin
      int bucket;
      bucket = NONE;
      for (int index = 0; index < 3; index++) begin
        if (return_ready[index] > 0 && bucket == NONE) begin
          bucket = index;
        end
      end
      if (bucket != NONE && chance(return_permille)) begin
        int count;
        count = return_ready[bucket] > 127 ? 127 : return_ready[bucket];
        return_ready[bucket] -= count;
        flit = with_credit(flit, die, die_of(bucket), count);
      end else if (chance(other_credit_permille)) begin
        flit = with_credit(flit, other_die(), random_below(4), 1 + random_below(127));
      end else if (chance(garbage_permille)) begin
        flit[17:7] = 11'(random32());
      end
    end

    // Hungry field
    if (chance(other_hungry_permille)) begin
      flit = with_hungry(flit, other_die());
    end else if (chance(own_hungry_permille)) begin
      flit = with_hungry(flit, die);
    end else if (chance(garbage_permille)) begin
      flit[20:19] = 2'(random32());
    end
    return flit;
  endfunction

  // Credits come back after a delay
  task automatic mature_returns();
    int index;
    index = 0;
    while (index < return_time.size()) begin
      if (return_time[index] <= cycle) begin
        return_ready[return_bucket[index]]++;
        return_time.delete(index);
        return_bucket.delete(index);
      end else begin
        index++;
      end
    end
  endtask

  task automatic write_buckets();
    for (int bucket = 0; bucket < 3; bucket++) begin
      int pending;
      pending = bucket_size[bucket] - next_unsent(bucket);
      if (bucket_writable(bucket) && bucket_room(bucket) > 0
          && (chance(bucket_permille[bucket]) || pending < bucket_low_mark[bucket])) begin
        write_bucket(bucket, chance(bucket_watermark_permille) ? KIND_WATERMARK : KIND_RECORD);
      end
    end
  endtask

  // One edge of the ring clock
  always @(posedge clk) begin
    flit_t next_flit;
    bit    window;

    check_output();
    if (!expect_error && ring_error) begin
      fail("ring_error set");
    end
    model_buckets();
    model_queues();
    mature_returns();
    write_buckets();

    // Open a drop window around every reset, reaching back over flits already on the way
    window = drive_reset || drive_core_reset || reset || core_reset;
    for (int queue = 0; queue < 3; queue++) begin
      window = window || !queue_ready[queue] || queue_tail[queue] > 0 || force_not_ready[queue];
    end
    if (window && !drop_window) begin
      for (int queue = 0; queue < 3; queue++) begin
        for (int index = expected_index[queue]; index < expected_size[queue]; index++) begin
          if (expected_sent_at[queue][index] >= cycle - 6) begin
            expected_may_drop[queue][index] = 1'b1;
          end
        end
      end
    end
    drop_window = window;

    if (directed.size() > 0) begin
      // Read and delete rather than pop_front, which Verilator 5.046 miscompiles here
      next_flit = directed[0];
      directed.delete(0);
    end else begin
      next_flit = random_flit();
    end
    launch(next_flit);
    ring_in_flit <= next_flit;
    reset <= drive_reset;
    core_reset <= drive_core_reset;
    cycle++;
    if (cycle >= MAX_CYCLES) begin
      $display("FAIL: ran out of cycles");
      $finish;
    end
  end

  // Sequence helpers, run between edges
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_directed();
    while (directed.size() > 0) begin
      @(negedge clk);
    end
  endtask

  task automatic quiet_link();
    idle_permille = 1000;
    mine_permille = 0;
    other_credit_permille = 0;
    other_hungry_permille = 0;
    own_hungry_permille = 0;
    garbage_permille = 0;
    for (int bucket = 0; bucket < 3; bucket++) begin
      bucket_permille[bucket] = 0;
      bucket_low_mark[bucket] = 0;
    end
  endtask

  // Wait until every bucket entry is sent and every credit is home
  task automatic drain(int limit);
    int waited;
    bit busy;
    waited = 0;
    busy = 1'b1;
    while (busy && waited < limit) begin
      wait_cycles(10);
      waited += 10;
      busy = return_time.size() > 0 || directed.size() > 0;
      for (int index = 0; index < 3; index++) begin
        busy = busy || next_unsent(index) < bucket_size[index] || return_ready[index] > 0;
        busy = busy || queue_count[index] > 0 || dut.u_receiver.owed[index] != '0;
      end
    end
    wait_cycles(20);
    if (busy) begin
      fail("traffic did not drain");
    end
  endtask

  function automatic int dut_credit(int bucket);
    case (bucket)
      0: return int'(dut.u_sender.g_bucket[0].u_credit.count);
      1: return int'(dut.u_sender.g_bucket[1].u_credit.count);
      default: return int'(dut.u_sender.g_bucket[2].u_credit.count);
    endcase
  endfunction

  // Counters, queues and remote credits agree once the link is quiet
  task automatic check_quiet(int expected_credit, int expected_remote);
    for (int index = 0; index < 3; index++) begin
      if (dut_credit(index) != credit[index]) begin
        fail($sformatf("credit counter %0d holds %0d, expected %0d", index, dut_credit(index), credit[index]));
      end
      if (expected_credit >= 0 && credit[index] != expected_credit) begin
        fail($sformatf("credit toward die %0d is %0d, expected %0d", die_of(index), credit[index], expected_credit));
      end
      if (expected_remote >= 0 && remote_credit[index] != expected_remote) begin
        fail($sformatf("die %0d holds %0d credits toward this die, expected %0d", die_of(index), remote_credit[index], expected_remote));
      end
      for (int entry = expected_index[index]; entry < expected_size[index]; entry++) begin
        if (!expected_may_drop[index][entry]) begin
          fail($sformatf("entry %0h from die %0d never reached queue %0d",
                         expected_entry[index][entry][15:0], die_of(index), index));
          break;
        end
      end
    end
  endtask

  task automatic forget_returns();
    for (int index = 0; index < 3; index++) begin
      return_ready[index] = 0;
    end
    return_time.delete();
    return_bucket.delete();
  endtask

  // Every die is reset together, so no credit from before the reset comes back
  task automatic ring_reset(int length);
    bit returning;
    returning = returns_on;
    returns_on = 1'b0;
    forget_returns();
    drive_reset = 1'b1;
    wait_cycles(length);
    drive_reset = 1'b0;
    forget_returns();
    wait_cycles(12);
    for (int index = 0; index < 3; index++) begin
      credit[index] = 0;
      remote_credit[index] = CREDITS;
      bucket_skipped[index] = 0;
      expected_index[index] = expected_size[index];
    end
    last_fill = NONE;
    returns_on = returning;
  endtask

  task automatic configure(int count0, int count1, int count2, int count3);
    directed.push_back(make_configuration(count0, count1, count2, count3));
    wait_directed();
    wait_cycles(4);
  endtask

  // Configure the same count toward every other die
  task automatic configure_all(int count);
    configure(count, count, count, count);
  endtask

  task automatic begin_test(string name);
    test_name = name;
    $display("test: %s at cycle %0d", name, cycle);
  endtask

  function automatic int count_sends(int first, int last, int bucket);
    int total;
    total = 0;
    for (int index = first; index < last; index++) begin
      if (log_send_bucket[index] != NONE && (bucket == NONE || log_send_bucket[index] == bucket)) begin
        total++;
      end
    end
    return total;
  endfunction

  // Distinct small counts toward the three other dies, and a large one for this die that is ignored
  function automatic int small_count(int other);
    return other == die ? 99 : 1 + 2 * ((other - die + 4) % 4);
  endfunction

  // Tests
  task automatic test_reset_and_configuration();
    int start;
    int sent_before [3];
    begin_test("no sends before configuration, exact credit counts");
    quiet_link();
    for (int bucket = 0; bucket < 3; bucket++) begin
      repeat (30) write_bucket(bucket, KIND_RECORD);
    end
    wait_cycles(60);
    if (count_sends(0, cycle, NONE) != 0) begin
      fail("entries sent before the credit configuration");
    end

    // Small counts, no returns
    start = cycle;
    configure(small_count(0), small_count(1), small_count(2), small_count(3));
    wait_cycles(60);
    for (int bucket = 0; bucket < 3; bucket++) begin
      if (count_sends(start, cycle, bucket) != small_count(die_of(bucket))) begin
        fail($sformatf("bucket %0d sent %0d with %0d credits", bucket, count_sends(start, cycle, bucket),
                       small_count(die_of(bucket))));
      end
    end
    check_quiet(0, NONE);

    // Returned credits, one to three per die
    start = cycle;
    for (int bucket = 0; bucket < 3; bucket++) begin
      directed.push_back(with_credit(make_flit(FLIT_IDLE, 0, 0, '0), die, die_of(bucket), bucket + 1));
      directed.push_back(make_flit(FLIT_IDLE, 0, 0, '0));
    end
    wait_directed();
    wait_cycles(30);
    for (int bucket = 0; bucket < 3; bucket++) begin
      if (count_sends(start, cycle, bucket) != bucket + 1) begin
        fail($sformatf("bucket %0d sent %0d for %0d returned credits", bucket, count_sends(start, cycle, bucket), bucket + 1));
      end
    end
    check_quiet(0, NONE);

    // Counts above 64 are taken as 64, and the configuration wins over a credit field on its own flit
    for (int bucket = 0; bucket < 3; bucket++) begin
      sent_before[bucket] = sends[bucket];
      repeat (60) write_bucket(bucket, KIND_RECORD);
    end
    directed.push_back(with_credit(make_configuration(127, 65, 127, 100), die, die_of(0), 9));
    wait_directed();
    wait_cycles(4);
    wait_cycles(250);
    for (int bucket = 0; bucket < 3; bucket++) begin
      if (sends[bucket] - sent_before[bucket] != CREDITS) begin
        fail($sformatf("bucket %0d sent %0d after a configuration above 64", bucket, sends[bucket] - sent_before[bucket]));
      end
    end
    check_quiet(0, NONE);

    // Return the credits spent since the configuration and let the rest drain
    for (int bucket = 0; bucket < 3; bucket++) begin
      return_ready[bucket] += CREDITS;
    end
    returns_on = 1'b1;
    drain(2000);
    check_quiet(CREDITS, NONE);
  endtask

  task automatic test_sustained();
    int start;
    begin_test("one bucket sustains a flit per cycle");
    quiet_link();
    returns_on = 1'b1;
    return_delay = 10;
    repeat (120) write_bucket(1, KIND_RECORD);
    bucket_low_mark[1] = 100;
    wait_cycles(40);
    start = cycle;
    wait_cycles(300);
    if (count_sends(start, cycle, 1) != cycle - start) begin
      fail($sformatf("bucket 1 sent %0d flits in %0d cycles", count_sends(start, cycle, 1), cycle - start));
    end
    $display("FIGURE sustained_per_kcycle %0d", 1000 * count_sends(start, cycle, 1) / (cycle - start));
    bucket_low_mark[1] = 0;
    drain(2000);
    check_quiet(CREDITS, NONE);
  endtask

  task automatic test_round_robin();
    int order [$];
    begin_test("round-robin among record buckets");
    quiet_link();
    returns_on = 1'b1;
    bucket_watermark_permille = 0;
    for (int bucket = 0; bucket < 3; bucket++) begin
      bucket_low_mark[bucket] = 40;
    end
    wait_cycles(50);
    for (int phase = 0; phase < 2; phase++) begin
      int start;
      idle_permille = phase == 0 ? 1000 : 500;
      wait_cycles(20);
      start = cycle;
      wait_cycles(300);
      order.delete();
      for (int index = start; index < cycle; index++) begin
        if (log_send_bucket[index] != NONE) begin
          order.push_back(log_send_bucket[index]);
        end
      end
      if (order.size() < 100) begin
        fail($sformatf("only %0d sends in the round-robin run", order.size()));
      end
      for (int index = 2; index < order.size(); index++) begin
        if (order[index] == order[index - 1] || order[index] == order[index - 2] || order[index - 1] == order[index - 2]) begin
          fail($sformatf("send order %0d %0d %0d is not round-robin", order[index - 2], order[index - 1], order[index]));
          break;
        end
      end
    end
    quiet_link();
    bucket_watermark_permille = 150;
    drain(3000);
    check_quiet(CREDITS, NONE);
  endtask

  task automatic find_send(int bucket, logic [1:0] kind, int from, output int at);
    at = NONE;
    for (int index = from; index < cycle; index++) begin
      if (at == NONE && log_send_bucket[index] == bucket && log_send_kind[index] == int'(kind)) begin
        at = index;
      end
    end
  endtask

  task automatic test_watermarks();
    int written;
    int sent;
    begin_test("watermarks wait for records or 64 cycles");
    quiet_link();
    returns_on = 1'b1;
    bucket_watermark_permille = 0;

    // Records in buckets 1 and 2 hold back the watermark of bucket 0
    bucket_low_mark[1] = 40;
    bucket_low_mark[2] = 40;
    wait_cycles(60);
    written = cycle;
    write_bucket(0, KIND_WATERMARK);
    repeat (5) write_bucket(0, KIND_RECORD);
    wait_cycles(120);
    find_send(0, KIND_WATERMARK, written, sent);
    if (sent == NONE || sent - written < 64 || sent - written > 76) begin
      fail($sformatf("held watermark left %0d cycles after it was written", sent == NONE ? -1 : sent - written));
    end else begin
      $display("FIGURE watermark_held_cycles %0d", sent - written);
    end
    quiet_link();
    drain(2000);

    // Alone, a watermark leaves at once
    written = cycle;
    write_bucket(2, KIND_WATERMARK);
    wait_cycles(30);
    find_send(2, KIND_WATERMARK, written, sent);
    if (sent == NONE || sent - written > 10) begin
      fail("lone watermark was held");
    end
    drain(2000);

    // A record bucket without credit cannot use the slot
    begin
      int starved;
      starved = die_of(1);
      configure(starved == 0 ? 0 : 64, starved == 1 ? 0 : 64, starved == 2 ? 0 : 64, starved == 3 ? 0 : 64);
      returns_on = 1'b1;
      bucket_low_mark[1] = 20;
      wait_cycles(40);
      written = cycle;
      write_bucket(0, KIND_WATERMARK);
      wait_cycles(30);
      find_send(0, KIND_WATERMARK, written, sent);
      if (sent == NONE || sent - written > 10) begin
        fail("watermark held back by a record bucket without credit");
      end
      if (count_sends(written - 40, cycle, 1) != 0) begin
        fail("bucket without credit sent");
      end
      bucket_low_mark[1] = 0;
      wait_cycles(20);
      for (int index = next_unsent(1); index < bucket_size[1]; index++) begin
        bucket_flushed[1][index] = 1'b1;
      end
      drain(2000);
      // Flush what is left of bucket 1 with a CORE reset before configuring again
      drive_core_reset = 1'b1;
      wait_cycles(10);
      drive_core_reset = 1'b0;
      wait_cycles(30);
      configure_all(CREDITS);
    end
    bucket_watermark_permille = 150;
    check_quiet(CREDITS, NONE);
  endtask

  task automatic test_hungry();
    int start;
    int first;
    int injected;
    begin_test("hungry after 32 cycles waiting");
    quiet_link();
    returns_on = 1'b1;

    // This die's own number is taken off the ring
    own_hungry_permille = 1000;
    wait_cycles(30);
    for (int index = cycle - 20; index < cycle; index++) begin
      if (log_hungry[index]) begin
        fail("own hungry field passed through while not hungry");
        break;
      end
    end
    own_hungry_permille = 0;

    idle_permille = 0;
    wait_cycles(20);
    start = cycle;
    repeat (20) write_bucket(0, KIND_RECORD);
    wait_cycles(80);
    first = NONE;
    for (int index = start; index < cycle; index++) begin
      if (first == NONE && log_hungry[index]) begin
        first = index;
      end
    end
    if (first == NONE || first - start < 32 || first - start > 44) begin
      fail($sformatf("hungry field appeared %0d cycles after the entry", first == NONE ? -1 : first - start));
    end else begin
      $display("FIGURE hungry_after_cycles %0d", first - start);
      for (int index = first; index < cycle; index++) begin
        if (!log_hungry[index]) begin
          fail("hungry field missing while waiting");
          break;
        end
      end
    end

    // One free slot, then the die is no longer hungry
    directed.push_back(make_flit(FLIT_IDLE, 0, 0, '0));
    wait_directed();
    wait_cycles(20);
    injected = NONE;
    for (int index = cycle - 20; index < cycle; index++) begin
      if (injected == NONE && log_send_bucket[index] == 0) begin
        injected = index;
      end
    end
    if (injected == NONE) begin
      fail("hungry die did not take the free slot");
    end else begin
      for (int index = injected; index < cycle; index++) begin
        if (log_hungry[index]) begin
          fail("still hungry after injecting");
          break;
        end
      end
    end
    wait_cycles(40);
    if (!log_hungry[cycle - 1]) begin
      fail("not hungry again after another 32 cycles");
    end
    quiet_link();
    drain(2000);
    check_quiet(CREDITS, NONE);
  endtask

  task automatic test_throttle();
    int start;
    int run;
    int runs;
    begin_test("throttle leaves one slot in 8 while another die is hungry");
    quiet_link();
    returns_on = 1'b1;
    repeat (100) write_bucket(2, KIND_RECORD);
    bucket_low_mark[2] = 60;
    other_hungry_permille = 1000;
    wait_cycles(30);
    start = cycle;
    wait_cycles(200);
    run = NONE;
    runs = 0;
    for (int index = start; index < cycle; index++) begin
      if (log_send_bucket[index] != NONE) begin
        if (run != NONE) begin
          run++;
        end
      end else begin
        if (run != NONE) begin
          if (run != 7) begin
            fail($sformatf("throttled run of %0d injections", run));
          end
          runs++;
        end
        run = 0;
      end
    end
    if (runs < 20) begin
      fail($sformatf("only %0d throttled runs", runs));
    end
    $display("FIGURE throttled_per_kcycle %0d", 1000 * count_sends(start, cycle, 2) / (cycle - start));

    // Without a hungry die every free slot is used
    other_hungry_permille = 0;
    wait_cycles(20);
    start = cycle;
    wait_cycles(100);
    if (count_sends(start, cycle, 2) != cycle - start) begin
      fail("free slots left empty without a hungry die");
    end
    quiet_link();
    drain(2000);
    check_quiet(CREDITS, NONE);
  endtask

  task automatic test_credit_fields();
    int counts [3] = '{5, 40, 3};
    int fills [$];
    int start;
    begin_test("credit fields return whole counts in turn");
    quiet_link();
    returns_on = 1'b0;
    other_credit_permille = 1000;
    for (int queue = 0; queue < 3; queue++) begin
      read_budget[queue] = 0;
      repeat (counts[queue]) begin
        directed.push_back(with_credit(make_arrival(queue, KIND_RECORD), other_die(), random_below(4), 1 + random_below(127)));
      end
    end
    wait_directed();
    wait_cycles(10);

    // Free every entry at once, the scan needs 20 cycles for the 40 of queue 1
    for (int queue = 0; queue < 3; queue++) begin
      read_burst[queue] = counts[queue];
      read_budget[queue] = -1;
    end
    wait_cycles(25);
    start = cycle;
    other_credit_permille = 0;
    wait_cycles(40);
    for (int index = start; index < cycle; index++) begin
      if (log_fill_queue[index] != NONE) begin
        fills.push_back(index);
      end
    end
    if (fills.size() != 3) begin
      fail($sformatf("%0d credit fields for three sources", fills.size()));
    end else begin
      for (int index = 0; index < 3; index++) begin
        if (log_fill_count[fills[index]] != counts[log_fill_queue[fills[index]]]) begin
          fail($sformatf("die %0d got %0d credits in one field, owed %0d", die_of(log_fill_queue[fills[index]]),
                         log_fill_count[fills[index]], counts[log_fill_queue[fills[index]]]));
        end
      end
      if (log_fill_queue[fills[0]] == log_fill_queue[fills[1]] || log_fill_queue[fills[1]] == log_fill_queue[fills[2]]
          || log_fill_queue[fills[0]] == log_fill_queue[fills[2]]) begin
        fail("sources not served in turn");
      end
    end
    returns_on = 1'b1;
    drain(2000);
    check_quiet(CREDITS, CREDITS);
  endtask

  task automatic test_map_entries();
    int returned_before;
    begin_test("map configuration entries earn no credit");
    quiet_link();
    returned_before = returned[0];
    for (int index = 0; index < 10; index++) begin
      directed.push_back(make_arrival(0, index % 5 == 1 || index % 5 == 3 ? KIND_MAP : (index % 5 == 2 ? KIND_WATERMARK : KIND_RECORD)));
    end
    wait_directed();
    drain(2000);
    if (returned[0] - returned_before != 6) begin
      fail($sformatf("%0d credits returned for 6 records and watermarks and 4 map entries", returned[0] - returned_before));
    end
    check_quiet(CREDITS, CREDITS);
  endtask

  task automatic test_core_reset();
    int returned_before;
    begin_test("CORE reset keeps and returns owed credits");
    quiet_link();
    returns_on = 1'b1;
    returned_before = returned[1];

    // Queue 1 holds 20 entries, 5 of them freed but not yet credited
    read_budget[1] = 0;
    repeat (20) directed.push_back(make_arrival(1, KIND_RECORD));
    wait_directed();
    wait_cycles(10);
    other_credit_permille = 1000;
    read_budget[1] = 5;
    wait_cycles(20);

    // Bucket entries wait in the prefetch behind busy slots and are flushed
    idle_permille = 0;
    for (int bucket = 0; bucket < 3; bucket++) begin
      repeat (10) write_bucket(bucket, KIND_RECORD);
    end
    wait_cycles(12);

    // Entries arrive during the reset, records, watermarks and map entries
    drive_core_reset = 1'b1;
    wait_cycles(3);
    idle_permille = 1000;
    for (int index = 0; index < 7; index++) begin
      directed.push_back(with_credit(make_arrival(1, index < 3 ? KIND_RECORD : (index < 5 ? KIND_MAP : KIND_WATERMARK)),
                                     other_die(), random_below(4), 1 + random_below(127)));
    end
    wait_directed();
    wait_cycles(4);
    drive_core_reset = 1'b0;
    wait_cycles(20);
    other_credit_permille = 0;
    read_budget[1] = -1;
    drain(2000);
    if (returned[1] - returned_before != 25) begin
      fail($sformatf("%0d credits returned for 25 records and watermarks", returned[1] - returned_before));
    end
    check_quiet(CREDITS, CREDITS);
  endtask

  task automatic test_random(int length, bit with_core_resets);
    int phase_length;
    begin_test(with_core_resets ? "random traffic with CORE resets" : "random traffic");
    returns_on = 1'b1;
    phase_length = length / 4;
    for (int phase = 0; phase < 4; phase++) begin
      quiet_link();
      return_delay = 5 + random_below(30);
      garbage_permille = 100;
      for (int index = 0; index < 3; index++) begin
        bucket_permille[index] = random_below(700);
        read_permille[index] = 300 + random_below(701);
      end
      case (phase)
        0: begin
          idle_permille = 500;
          mine_permille = 250;
        end
        1: begin
          idle_permille = 100;
          mine_permille = 300;
          other_hungry_permille = 300;
          own_hungry_permille = 100;
        end
        2: begin
          idle_permille = 400;
          mine_permille = 400;
          other_credit_permille = 600;
        end
        default: begin
          idle_permille = 200;
          mine_permille = 500;
          other_hungry_permille = 50;
          other_credit_permille = 200;
          bucket_watermark_permille = 500;
        end
      endcase
      for (int step = 0; step < phase_length; step += 100) begin
        wait_cycles(100);
        if (with_core_resets && chance(60)) begin
          drive_core_reset = 1'b1;
          wait_cycles(8 + random_below(12));
          drive_core_reset = 1'b0;
        end
      end
      $display("progress: phase %0d done at cycle %0d, sends %0d %0d %0d, queue writes %0d %0d %0d", phase, cycle,
               sends[0], sends[1], sends[2], queue_writes[0], queue_writes[1], queue_writes[2]);
    end
    quiet_link();
    bucket_watermark_permille = 150;
    for (int index = 0; index < 3; index++) begin
      read_permille[index] = 1000;
    end
    drain(5000);
    check_quiet(CREDITS, CREDITS);
  endtask

  task automatic test_ring_reset_under_traffic();
    begin_test("ring reset under traffic");
    returns_on = 1'b1;
    idle_permille = 300;
    mine_permille = 400;
    other_hungry_permille = 100;
    for (int index = 0; index < 3; index++) begin
      bucket_permille[index] = 500;
    end
    wait_cycles(300);

    // The remote dies have no credits until their own configuration
    mine_permille = 0;
    ring_reset(10);
    for (int index = 0; index < 3; index++) begin
      remote_credit[index] = 0;
    end
    wait_cycles(100);
    if (count_sends(cycle - 100, cycle, NONE) != 0) begin
      fail("entries sent after a ring reset without configuration");
    end
    for (int index = 0; index < 3; index++) begin
      if (dut.u_receiver.owed[index] != '0) begin
        fail("owed credits survived a ring reset");
      end
      remote_credit[index] = CREDITS;
    end
    configure_all(CREDITS);
    mine_permille = 300;
    wait_cycles(500);
    quiet_link();
    drain(3000);
    check_quiet(CREDITS, CREDITS);
  endtask

  task automatic test_errors();
    int writes;
    int returned_before;
    begin_test("overflow sets ring_error");
    quiet_link();
    returns_on = 1'b1;
    read_budget[0] = 0;
    overflow_expected = 1'b1;
    writes = queue_writes[0];
    returned_before = returned[0];
    repeat (70) directed.push_back(make_arrival(0, KIND_RECORD));
    expect_error = 1'b1;
    wait_directed();
    wait_cycles(10);
    if (queue_writes[0] - writes != QUEUE_DEPTH) begin
      fail($sformatf("%0d entries written into a queue of %0d", queue_writes[0] - writes, QUEUE_DEPTH));
    end
    if (!ring_error) begin
      fail("ring_error not set on overflow");
    end
    read_budget[0] = -1;
    wait_cycles(300);
    if (returned[0] - returned_before != QUEUE_DEPTH) begin
      fail($sformatf("%0d credits returned for %0d written entries", returned[0] - returned_before, QUEUE_DEPTH));
    end
    overflow_expected = 1'b0;
    ring_reset(10);
    if (ring_error) begin
      fail("ring_error not cleared by the ring reset");
    end
    configure_all(CREDITS);

    begin_test("reserved and looped flits set ring_error");
    for (int variant = 0; variant < 3; variant++) begin
      if (ring_error) begin
        fail("ring_error set before the bad flit");
      end
      case (variant)
        0: directed.push_back(make_flit(FLIT_RESERVED, die, other_die(), random_entry()));
        1: directed.push_back(make_flit(FLIT_ENTRY, die, die, random_entry()));
        default: begin
          force_not_ready[2] = 1'b1;
          wait_cycles(4);
          overflow_expected = 1'b1;
          directed.push_back(make_arrival(2, KIND_RECORD));
        end
      endcase
      wait_directed();
      wait_cycles(8);
      force_not_ready[2] = 1'b0;
      overflow_expected = 1'b0;
      if (!ring_error) begin
        fail($sformatf("ring_error not set by bad flit %0d", variant));
      end
      ring_reset(10);
      configure_all(CREDITS);
    end
    expect_error = 1'b0;
    wait_cycles(20);
    check_quiet(CREDITS, CREDITS);
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = {32'h9e3779b9, seed} ^ 64'h2545f4914f6cdd1d;
    repeat (4) void'(random32());
    die = int'(seed % 4);
    die_id = 2'(die);
    $display("ring unit test, seed %0d, die %0d", seed, die);
    for (int index = 0; index < 3; index++) begin
      queue_seen[index][0] = 0;
      queue_seen[index][1] = 0;
      bucket_data_register[index] = '0;
    end

    ring_reset(10);
    test_reset_and_configuration();
    test_sustained();
    test_round_robin();
    test_watermarks();
    test_hungry();
    test_throttle();
    test_credit_fields();
    test_map_entries();
    test_core_reset();
    test_random(8000, 1'b0);
    test_random(12000, 1'b1);
    test_ring_reset_under_traffic();
    test_errors();

    if (errors == 0) begin
      $display("summary: %0d cycles, sends %0d %0d %0d, queue writes %0d %0d %0d", cycle, sends[0], sends[1], sends[2],
               queue_writes[0], queue_writes[1], queue_writes[2]);
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
