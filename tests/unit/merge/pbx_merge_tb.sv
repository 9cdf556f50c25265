// Merge unit testbench

module pbx_merge_tb;
  import pbx_pkg::*;

  localparam int SOURCES = 4;
  localparam int LOOPBACK = 3;
  localparam longint SUPPORT_LAG = 4;
  localparam int DRAIN_CYCLES = 40000;

  typedef struct {
    longint                cycle;
    logic [ENTRY_BITS-1:0] data;
  } timed_entry_t;

  typedef struct {
    int                    source;
    logic [ENTRY_BITS-1:0] data;
  } expected_t;

  // Ports
  logic                       clk = 1'b0;
  logic                       reset;
  logic                       remote_reset;
  logic [7:0]                 source_count [4];
  logic [3:0]                 source_ready;
  logic [3:0]                 source_read;
  logic [ENTRY_BITS-1:0]      source_data [4];
  logic                       map_write;
  logic [MAP_BASE_BITS-1:0]   map_write_base;
  logic [MAP_OWNERS_BITS-1:0] map_write_owners;
  logic                       bin_valid;
  logic                       bin_ready;
  logic [ENTRY_BITS-1:0]      bin_data;

  pbx_merge dut (
    .clk(clk),
    .reset(reset),
    .remote_reset(remote_reset),
    .source_count(source_count),
    .source_ready(source_ready),
    .source_read(source_read),
    .source_data(source_data),
    .map_write(map_write),
    .map_write_base(map_write_base),
    .map_write_owners(map_write_owners),
    .bin_valid(bin_valid),
    .bin_ready(bin_ready),
    .bin_data(bin_data)
  );

  always #0.444444 clk = !clk;

  // Random numbers
  longint unsigned random_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic bit chance(input int percent);
    return (random32() % 100) < percent;
  endfunction

  function automatic logic [ENTRY_BITS-1:0] random_entry();
    logic [ENTRY_BITS-1:0] value;
    for (int word = 0; word < ENTRY_BITS / 32; word++) begin
      value[32 * word +: 32] = random32();
    end
    return value;
  endfunction

  // Tag order
  function automatic bit later(input logic [TAG_BITS-1:0] a, input logic [TAG_BITS-1:0] b);
    logic [TAG_BITS-1:0] difference;
    difference = a - b;
    return !difference[TAG_BITS-1] && difference != '0;
  endfunction

  function automatic bit at_or_after(input logic [TAG_BITS-1:0] a, input logic [TAG_BITS-1:0] b);
    logic [TAG_BITS-1:0] difference;
    difference = a - b;
    return !difference[TAG_BITS-1];
  endfunction

  // Entries
  function automatic logic [ENTRY_BITS-1:0] make_record(input logic [TAG_BITS-1:0] tag);
    logic [ENTRY_BITS-1:0] value;
    value = random_entry();
    value[ENTRY_TAG_LSB +: TAG_BITS] = tag;
    value[ENTRY_KIND_LSB +: ENTRY_KIND_BITS] = KIND_RECORD;
    return value;
  endfunction

  function automatic logic [ENTRY_BITS-1:0] make_watermark(input logic [TAG_BITS-1:0] tag);
    logic [ENTRY_BITS-1:0] value;
    value = '0;
    value[ENTRY_TAG_LSB +: TAG_BITS] = tag;
    value[ENTRY_KIND_LSB +: ENTRY_KIND_BITS] = KIND_WATERMARK;
    return value;
  endfunction

  function automatic logic [ENTRY_BITS-1:0] make_other(input logic [1:0] kind);
    logic [ENTRY_BITS-1:0] value;
    value = random_entry();
    value[ENTRY_KIND_LSB +: ENTRY_KIND_BITS] = kind;
    return value;
  endfunction

  function automatic logic [TAG_BITS-1:0] tag_of(input logic [ENTRY_BITS-1:0] value);
    return value[ENTRY_TAG_LSB +: TAG_BITS];
  endfunction

  function automatic logic [1:0] kind_of(input logic [ENTRY_BITS-1:0] value);
    return value[ENTRY_KIND_LSB +: ENTRY_KIND_BITS];
  endfunction

  // Behavioural FIFOs in front of the merge
  logic [ENTRY_BITS-1:0] plan [SOURCES][$];
  timed_entry_t          pending [SOURCES][$];
  logic [ENTRY_BITS-1:0] fifo [SOURCES][$];
  timed_entry_t          seen [SOURCES][$];
  logic [ENTRY_BITS-1:0] expected_maps [SOURCES][$];
  int                    write_percent [SOURCES];
  int                    lag [SOURCES];
  int                    capacity [SOURCES];
  bit                    writers_on;
  bit [SOURCES-1:0]      flush_request;
  longint                flushed_at [SOURCES];

  // Scoreboard
  expected_t             expected [$];
  expected_t             by_source [SOURCES][$];
  bit                    subset_mode;
  longint                cycle;
  int                    errors;
  longint                delivered;
  longint                map_writes;
  logic [TAG_BITS-1:0]   last_tag;
  bit                    last_tag_valid;
  bit                    hold_expected;
  logic [ENTRY_BITS-1:0] hold_data;
  bit                    reset_seen;
  longint                delivery_cycle [$];
  int                    delivery_source [$];
  int                    ready_percent;

  // Throughput window
  longint                window_start;
  longint                window_end;
  longint                window_transfers;
  longint                window_ready;
  bit                    window_gap;

  // Totals
  longint                total_records;
  longint                total_maps;
  longint                total_watermarks;
  longint                total_reserved;

  function automatic string verdict(input int errors_before);
    return (errors == errors_before) ? "ok" : "FAILED";
  endfunction

  task automatic error(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $display("FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endtask

  // Rule of the interface, seen from the reads
  task automatic check_support(input int source, input logic [TAG_BITS-1:0] tag);
    for (int other = 0; other < SOURCES; other++) begin
      bit covered;
      covered = 1'b0;
      if (other != source) begin
        for (int index = seen[other].size() - 1; index >= 0; index--) begin
          if (seen[other][index].cycle <= flushed_at[other] && cycle > flushed_at[other] + 2) begin
            break;
          end
          if (seen[other][index].cycle <= cycle - SUPPORT_LAG) begin
            if (kind_of(seen[other][index].data) == KIND_RECORD) begin
              covered = later(tag_of(seen[other][index].data), tag);
            end else begin
              covered = at_or_after(tag_of(seen[other][index].data), tag);
            end
            break;
          end
        end
        if (!covered) begin
          error($sformatf("record %h of source %0d left before source %0d showed a later record or watermark", tag, source, other));
        end
      end
    end
  endtask

  task automatic check_delivery(input logic [ENTRY_BITS-1:0] value);
    int source;
    bit found;
    source = -1;
    if (kind_of(value) != KIND_RECORD) begin
      error($sformatf("entry of kind %0d on bin_data", kind_of(value)));
      return;
    end
    if (last_tag_valid && !later(tag_of(value), last_tag)) begin
      error($sformatf("record %h after %h breaks draw order", tag_of(value), last_tag));
    end
    last_tag = tag_of(value);
    last_tag_valid = 1'b1;

    if (!subset_mode) begin
      if (expected.size() == 0) begin
        error($sformatf("record %h not expected", tag_of(value)));
        return;
      end
      if (expected[0].data != value) begin
        error($sformatf("record %h delivered, %h expected", tag_of(value), tag_of(expected[0].data)));
      end
      source = expected[0].source;
      void'(expected.pop_front());
    end else begin
      found = 1'b0;
      for (int candidate = 0; candidate < SOURCES && !found; candidate++) begin
        for (int index = 0; index < by_source[candidate].size(); index++) begin
          if (by_source[candidate][index].data == value) begin
            if (index != 0 && candidate == LOOPBACK) begin
              error($sformatf("loopback record %h skipped %0d older records", tag_of(value), index));
            end
            for (int drop = 0; drop <= index; drop++) begin
              void'(by_source[candidate].pop_front());
            end
            source = candidate;
            found = 1'b1;
            break;
          end
        end
      end
      if (!found) begin
        error($sformatf("record %h not expected", tag_of(value)));
        return;
      end
    end

    check_support(source, tag_of(value));
    delivery_cycle.push_back(cycle);
    delivery_source.push_back(source);
    delivered++;
  endtask

  task automatic check_map();
    bit found;
    found = 1'b0;
    for (int source = 0; source < SOURCES && !found; source++) begin
      if (expected_maps[source].size() != 0) begin
        if (expected_maps[source][0][MAP_BASE_LSB +: MAP_BASE_BITS] == map_write_base &&
            expected_maps[source][0][MAP_OWNERS_LSB +: MAP_OWNERS_BITS] == map_write_owners) begin
          void'(expected_maps[source].pop_front());
          found = 1'b1;
        end
      end
    end
    if (!found) begin
      error($sformatf("map write of base %0d matches no map entry read", map_write_base));
    end
    map_writes++;
  endtask

  // Emission rule on the merge's own heads and stored watermarks. A
  // watermark at a head counts as stored in the cycle it is consumed.
  task automatic check_rule();
    bit may_leave [SOURCES];
    logic [TAG_BITS-1:0] tag;
    logic [TAG_BITS-1:0] other_tag;
    for (int source = 0; source < SOURCES; source++) begin
      tag = tag_of(dut.head_data[source]);
      may_leave[source] = dut.head_record[source] && !dut.output_full;
      for (int other = 0; other < SOURCES; other++) begin
        other_tag = tag_of(dut.head_data[other]);
        if (other != source) begin
          if (dut.head_record[other]) begin
            may_leave[source] &= later(other_tag, tag);
          end else if (dut.head_watermark[other]) begin
            may_leave[source] &= at_or_after(other_tag, tag);
          end else begin
            may_leave[source] &= dut.u_watermarks.mark_valid[other] && at_or_after(dut.u_watermarks.mark[other], tag);
          end
        end
      end
      if (may_leave[source] != dut.emit[source]) begin
        error($sformatf("source %0d head %h: the rule gives %0d, the merge emits %0d", source, tag, may_leave[source], dut.emit[source]));
      end
    end
  endtask

  // Sample the links and step the FIFOs on every edge
  always @(posedge clk) begin
    cycle++;

    if (!reset) begin
      check_rule();
    end

    // Binner link
    if (reset_seen && (bin_valid || map_write)) begin
      error("bin_valid or map_write high after a reset");
    end
    if (hold_expected && !reset_seen) begin
      if (!bin_valid) begin
        error("bin_valid fell without a transfer");
      end else if (bin_data != hold_data) begin
        error("bin_data changed without a transfer");
      end
    end
    if (bin_valid && bin_ready) begin
      check_delivery(bin_data);
    end
    if (map_write && !reset) begin
      check_map();
    end
    hold_expected = bin_valid && !bin_ready && !reset;
    hold_data = bin_data;
    reset_seen = reset;

    // Throughput window
    if (cycle >= window_start && cycle < window_end) begin
      if (bin_ready) begin
        window_ready++;
        if (!bin_valid) begin
          window_gap = 1'b1;
        end
      end
      if (bin_valid && bin_ready) begin
        window_transfers++;
      end
    end

    // FIFOs
    for (int source = 0; source < SOURCES; source++) begin
      logic [ENTRY_BITS-1:0] value;

      if (source_read[source]) begin
        if (!source_ready[source] || source_count[source] == 0 || fifo[source].size() == 0) begin
          error($sformatf("source %0d read while not ready or empty", source));
          source_data[source] <= random_entry();
        end else begin
          value = fifo[source].pop_front();
          source_data[source] <= value;
          if (!reset && !(remote_reset && source != LOOPBACK)) begin
            if (kind_of(value) == KIND_RECORD || kind_of(value) == KIND_WATERMARK) begin
              seen[source].push_back('{cycle, value});
            end
            if (kind_of(value) == KIND_MAP) begin
              expected_maps[source].push_back(value);
            end
          end
        end
      end else begin
        source_data[source] <= random_entry();
      end

      if (flush_request[source]) begin
        plan[source].delete();
        pending[source].delete();
        fifo[source].delete();
        expected_maps[source].delete();
        flushed_at[source] = cycle;
        flush_request[source] = 1'b0;
      end

      while (pending[source].size() != 0 && pending[source][0].cycle <= cycle) begin
        fifo[source].push_back(pending[source][0].data);
        void'(pending[source].pop_front());
      end

      if (writers_on && plan[source].size() != 0 && chance(write_percent[source]) &&
          fifo[source].size() + pending[source].size() < capacity[source]) begin
        pending[source].push_back('{cycle + longint'(lag[source]), plan[source].pop_front()});
      end

      source_count[source] <= 8'(fifo[source].size());
    end

    bin_ready <= chance(ready_percent);
  end

  // Test steps
  // Drive the controls between rising edges
  task automatic step(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic restart();
    writers_on = 1'b0;
    reset = 1'b1;
    remote_reset = 1'b0;
    source_ready = '1;
    flush_request = '1;
    step(3);
    expected.delete();
    for (int source = 0; source < SOURCES; source++) begin
      seen[source].delete();
      by_source[source].delete();
      flushed_at[source] = 0;
    end
    delivery_cycle.delete();
    delivery_source.delete();
    last_tag_valid = 1'b0;
    subset_mode = 1'b0;
    for (int source = 0; source < SOURCES; source++) begin
      write_percent[source] = 100;
      lag[source] = (source == LOOPBACK) ? 1 : 3;
      capacity[source] = (source == LOOPBACK) ? 128 : 64;
    end
    reset = 1'b0;
    step(1);
  endtask

  // Put the plan into the FIFOs at once
  task automatic preload();
    for (int source = 0; source < SOURCES; source++) begin
      while (plan[source].size() != 0) begin
        fifo[source].push_back(plan[source].pop_front());
      end
    end
  endtask

  task automatic add_record(input int source, input logic [TAG_BITS-1:0] tag);
    logic [ENTRY_BITS-1:0] value;
    value = make_record(tag);
    plan[source].push_back(value);
    expected.push_back('{source, value});
    by_source[source].push_back('{source, value});
    total_records++;
  endtask

  task automatic add_watermark(input int source, input logic [TAG_BITS-1:0] tag);
    plan[source].push_back(make_watermark(tag));
    total_watermarks++;
  endtask

  function automatic bit all_empty();
    for (int source = 0; source < SOURCES; source++) begin
      if (plan[source].size() != 0 || pending[source].size() != 0 || fifo[source].size() != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int waiting();
    return subset_mode ? by_source[LOOPBACK].size() : expected.size();
  endfunction

  task automatic drain(input string name);
    int waited;
    waited = 0;
    while ((waiting() != 0 || !all_empty() || bin_valid) && waited < DRAIN_CYCLES) begin
      step(1);
      waited++;
    end
    step(4);
    if (waiting() != 0) begin
      error($sformatf("%s: %0d records never left", name, waiting()));
    end
    for (int source = 0; source < SOURCES; source++) begin
      if (expected_maps[source].size() != 0) begin
        error($sformatf("%s: %0d map entries of source %0d never written", name, expected_maps[source].size(), source));
      end
    end
  endtask

  // A source holding the n oldest records emits them in n cycles
  task automatic streak_test(input int source, input int count);
    logic [TAG_BITS-1:0] base;
    logic [TAG_BITS-1:0] tag;
    logic [TAG_BITS-1:0] last;
    longint first;
    int errors_before;

    restart();
    errors_before = errors;
    ready_percent = 100;
    base = 16'(random32());
    for (int index = 1; index <= count; index++) begin
      add_record(source, base + 16'(index));
    end
    tag = base + 16'(count);
    for (int other = 0; other < SOURCES; other++) begin
      if (other != source) begin
        if ((other + count) % 2 == 0) begin
          tag = tag + 16'(1 + random32() % 3);
          add_record(other, tag);
        end else begin
          add_watermark(other, base + 16'(count) + 16'(random32() % 3));
        end
      end
    end
    last = tag + 16'd5;
    for (int other = 0; other < SOURCES; other++) begin
      add_watermark(other, last);
    end
    preload();
    writers_on = 1'b1;
    drain($sformatf("streak of %0d on source %0d", count, source));

    first = (delivery_cycle.size() != 0) ? delivery_cycle[0] : 0;
    for (int index = 0; index < count && index < delivery_cycle.size(); index++) begin
      if (delivery_source[index] != source) begin
        error($sformatf("streak of %0d on source %0d: delivery %0d from source %0d", count, source, index, delivery_source[index]));
        break;
      end
      if (delivery_cycle[index] != first + longint'(index)) begin
        error($sformatf("streak of %0d on source %0d: record %0d left %0d cycles after the first", count, source, index, delivery_cycle[index] - first));
        break;
      end
    end
    $display("streak: source %0d, %0d records in %0d cycles %s", source, count,
             (delivery_cycle.size() >= count) ? delivery_cycle[count - 1] - first + 1 : -1,
             verdict(errors_before));
  endtask

  // One source streams, the others send watermarks ahead of it
  task automatic sustained_test(input int source, input int percent);
    logic [TAG_BITS-1:0] base;
    longint expected_transfers;
    int errors_before;

    restart();
    errors_before = errors;
    ready_percent = percent;
    base = 16'(random32());
    for (int index = 1; index <= 4000; index++) begin
      add_record(source, base + 16'(index));
      if (index % 16 == 0) begin
        for (int other = 0; other < SOURCES; other++) begin
          if (other != source) begin
            add_watermark(other, base + 16'(index + 64));
          end
        end
      end
    end
    for (int other = 0; other < SOURCES; other++) begin
      add_watermark(other, base + 16'd4100);
    end
    writers_on = 1'b1;
    for (int waited = 0; waited < 1000 && delivery_cycle.size() == 0; waited++) begin
      step(1);
    end
    window_start = cycle + 200;
    window_end = window_start + 1000;
    window_transfers = 0;
    window_ready = 0;
    window_gap = 1'b0;
    drain($sformatf("sustained on source %0d", source));

    expected_transfers = window_ready;
    if (window_transfers != expected_transfers || window_gap) begin
      error($sformatf("sustained on source %0d: %0d transfers in 1000 cycles with bin_ready high in %0d", source, window_transfers, window_ready));
    end
    $display("sustained: source %0d, bin_ready %0d%%, %0d transfers in 1000 cycles, bin_ready high in %0d %s", source, percent,
             window_transfers, window_ready, verdict(errors_before));
    window_start = 0;
    window_end = 0;
  endtask

  // Records behind watermarks at full rate. The listed entries wait in the
  // FIFOs with bin_ready low, so that the prefetches are full when it rises.
  // Every source but the waiting one first holds eight records ahead of it.
  // Kinds: r record, w watermark. The first record of the source waits.
  task automatic behind_test(input int source, input string pattern);
    logic [TAG_BITS-1:0] base;
    logic [TAG_BITS-1:0] tag;
    int ahead;
    int records;
    longint first;
    string late;
    int errors_before;

    restart();
    errors_before = errors;
    ready_percent = 0;
    base = 16'(random32());
    ahead = (source + 1) % SOURCES;
    for (int index = 1; index <= 8; index++) begin
      add_record(ahead, base + 16'(index));
    end
    tag = base + 16'd9;
    records = 8;
    for (int index = 0; index < pattern.len(); index++) begin
      tag = tag + 16'd1 + 16'(random32() % 3);
      if (pattern[index] == "r") begin
        add_record(source, tag);
        records++;
      end else begin
        add_watermark(source, tag);
      end
    end
    for (int other = 0; other < SOURCES; other++) begin
      add_watermark(other, tag + 16'd100);
    end
    preload();
    writers_on = 1'b1;
    step(20);
    ready_percent = 100;
    drain($sformatf("%s behind source %0d", pattern, source));

    first = (delivery_cycle.size() != 0) ? delivery_cycle[0] : 0;
    late = "";
    for (int index = 1; index < delivery_cycle.size(); index++) begin
      if (delivery_cycle[index] != delivery_cycle[index - 1] + 1) begin
        late = {late, $sformatf(" %0d before record %0d", delivery_cycle[index] - delivery_cycle[index - 1] - 1, index + 1)};
      end
    end
    if (delivery_cycle.size() != records || late != "") begin
      error($sformatf("%s on source %0d: %0d records, idle cycles:%s", pattern, source, delivery_cycle.size(), late));
    end
    $display("behind: source %0d, %s after 8 records, %0d records in %0d cycles %s", source, pattern, records,
             (delivery_cycle.size() != 0) ? delivery_cycle[delivery_cycle.size() - 1] - first + 1 : -1,
             verdict(errors_before));
  endtask

  // Random contents, rates, watermarks, configuration entries and bin_ready
  task automatic random_test(input int phase, input bit reset_inside);
    logic [TAG_BITS-1:0] base;
    logic [TAG_BITS-1:0] tag;
    int weight [SOURCES];
    int weight_sum;
    int silence [SOURCES];
    int watermark_percent;
    int other_percent;
    int records;
    int pick;
    int source;
    longint start_delivered;
    longint start_maps;
    int errors_before;

    restart();
    errors_before = errors;
    start_delivered = delivered;
    start_maps = map_writes;
    ready_percent = chance(30) ? 100 : 30 + int'(random32() % 70);
    watermark_percent = 2 + int'(random32() % 30);
    other_percent = int'(random32() % 4);
    records = 500 + int'(random32() % 1500);
    base = chance(30) ? 16'(16'hffff - random32() % 600) : 16'(random32());
    weight_sum = 0;
    for (int index = 0; index < SOURCES; index++) begin
      weight[index] = chance(20) ? 0 : 1 + int'(random32() % 10);
      weight_sum += weight[index];
      write_percent[index] = chance(30) ? 100 : 20 + int'(random32() % 80);
      lag[index] = 1 + int'(random32() % 4);
      silence[index] = 0;
    end
    if (weight_sum == 0) begin
      weight[LOOPBACK] = 1;
      weight_sum = 1;
    end

    tag = base;
    for (int index = 0; index < records; index++) begin
      tag = tag + 16'(chance(80) ? 1 : 2 + random32() % 4);
      pick = int'(random32() % weight_sum);
      source = 0;
      while (pick >= weight[source]) begin
        pick -= weight[source];
        source++;
      end
      add_record(source, tag);
      silence[source] = 0;

      // Watermarks, at least one in every 64 tags on each source
      for (int other = 0; other < SOURCES; other++) begin
        if (other != source) begin
          silence[other]++;
          if (chance(watermark_percent) || silence[other] >= 48) begin
            add_watermark(other, tag);
            silence[other] = 0;
          end
        end
      end

      // Map configuration and reserved entries
      if (chance(other_percent)) begin
        pick = int'(random32() % SOURCES);
        plan[pick].push_back(make_other(KIND_MAP));
        total_maps++;
      end
      if (chance(other_percent)) begin
        pick = int'(random32() % SOURCES);
        plan[pick].push_back(make_other(KIND_RESERVED));
        total_reserved++;
      end
    end
    for (int other = 0; other < SOURCES; other++) begin
      add_watermark(other, tag);
    end

    writers_on = 1'b1;
    if (reset_inside) begin
      step(50 + int'(random32() % 2000));
      $display("random %0d: reset after %0d records", phase, delivered - start_delivered);
      restart();
    end else begin
      drain($sformatf("random %0d", phase));
    end
    $display("random %0d: base %h, bin_ready %0d%%, %0d records and %0d map writes delivered %s", phase, base, ready_percent,
             delivered - start_delivered, map_writes - start_maps, verdict(errors_before));
  endtask

  // A ring reset drops the queue heads and invalidates their watermarks
  task automatic remote_reset_test();
    logic [TAG_BITS-1:0] base;
    logic [TAG_BITS-1:0] tag;
    longint reset_cycle;
    longint count_before;
    int errors_before;

    restart();
    errors_before = errors;
    subset_mode = 1'b1;
    ready_percent = 100;
    base = 16'(random32());
    tag = base;
    for (int index = 0; index < 400; index++) begin
      tag = tag + 16'd1;
      add_record(index % 5 == 4 ? index % 3 : LOOPBACK, tag);
      if (index % 8 == 0) begin
        for (int other = 0; other < LOOPBACK; other++) begin
          add_watermark(other, tag);
        end
      end
    end
    for (int other = 0; other < LOOPBACK; other++) begin
      add_watermark(other, tag);
    end
    write_percent[LOOPBACK] = 50;
    writers_on = 1'b1;
    step(150);

    // Reset the ring side
    remote_reset = 1'b1;
    source_ready = 4'b1000;
    for (int other = 0; other < LOOPBACK; other++) begin
      flush_request[other] = 1'b1;
    end
    step(1);
    reset_cycle = cycle;
    step(4);
    remote_reset = 1'b0;
    step(4);
    source_ready = '1;

    // Loopback records wait for every queue to show a watermark
    step(2);
    count_before = delivered;
    step(60);
    if (delivered != count_before) begin
      error($sformatf("%0d loopback records left with no queue watermark after the ring reset", delivered - count_before));
    end
    add_watermark(0, tag);
    add_watermark(1, tag);
    step(40);
    if (delivered != count_before) begin
      error($sformatf("%0d loopback records left with one queue still without a watermark", delivered - count_before));
    end
    add_watermark(2, tag);
    drain("remote reset");
    for (int index = 0; index < delivery_cycle.size(); index++) begin
      if (delivery_source[index] != LOOPBACK && delivery_cycle[index] > reset_cycle + 2) begin
        error($sformatf("queue %0d record left %0d cycles after the ring reset", delivery_source[index], delivery_cycle[index] - reset_cycle));
      end
    end
    if (by_source[LOOPBACK].size() != 0) begin
      error($sformatf("%0d loopback records lost in the ring reset", by_source[LOOPBACK].size()));
    end
    $display("remote reset: %0d records delivered, loopback complete %s", delivery_cycle.size(),
             verdict(errors_before));
  endtask

  int streak_lengths [5] = '{1, 3, 4, 8, 40};
  string behind_patterns [3] = '{"rwr", "rrwr", "rwwr"};

  initial begin
    int seed;
    int phases;

    seed = 1;
    phases = 12;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("phases=%d", phases));
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'h0000_0100_0000_01b3);
    cycle = 0;
    errors = 0;
    delivered = 0;
    map_writes = 0;
    ready_percent = 100;
    window_start = 0;
    window_end = 0;
    reset = 1'b1;
    remote_reset = 1'b0;
    source_ready = '1;
    bin_ready = 1'b1;
    writers_on = 1'b0;
    flush_request = '0;
    for (int source = 0; source < SOURCES; source++) begin
      source_count[source] = '0;
      source_data[source] = '0;
    end
    $display("seed %0d", seed);

    // Throughput
    for (int source = 0; source < SOURCES; source++) begin
      foreach (streak_lengths[index]) begin
        streak_test(source, streak_lengths[index]);
      end
    end
    sustained_test(LOOPBACK, 100);
    sustained_test(LOOPBACK, 70);
    sustained_test(1, 100);

    // Watermarks between records of one source
    for (int source = 0; source < SOURCES; source++) begin
      foreach (behind_patterns[index]) begin
        behind_test(source, behind_patterns[index]);
      end
    end

    // Random traffic, some phases cut by a CORE reset
    for (int phase = 0; phase < phases; phase++) begin
      random_test(phase, phase % 4 == 3);
    end

    remote_reset_test();

    $display("summary: %0d records, %0d map writes, %0d cycles, %0d errors", delivered, map_writes, cycle, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
