// Prefetch unit testbench

`timescale 1ns/1ps

module pbx_prefetch_tb;

  parameter int ADDR_BITS = 7;
  parameter bit SINGLE_CLOCK = 1;
  parameter realtime WRITE_PERIOD = 0.888888;
  parameter realtime READ_PERIOD = 0.888888;
  parameter int MIN_RATE = 1000;

  localparam int DEPTH = 2 ** ADDR_BITS;

  typedef struct {
    int unsigned number;
    int unsigned epoch;
  } written_t;

  // FIFO ports
  logic               wr_clk = 1'b0;
  logic               rd_clk = 1'b0;
  logic               wr_reset = 1'b1;
  logic               rd_reset = 1'b1;
  logic               wr_en = 1'b0;
  logic [191:0]       wr_data = '0;
  logic [ADDR_BITS:0] wr_free;
  logic               wr_ready;
  logic               fifo_read;
  logic [191:0]       fifo_data;
  logic [ADDR_BITS:0] fifo_count;
  logic               rd_ready;

  // Prefetch ports
  logic               head_valid;
  logic [191:0]       head_data;
  logic               next_valid;
  logic [191:0]       next_data;
  logic               pop;

  if (SINGLE_CLOCK) begin : g_single
    pbx_sync_fifo #(
      .ADDR_BITS(ADDR_BITS)
    ) u_fifo (
      .clk(wr_clk),
      .reset(wr_reset),
      .wr_en(wr_en),
      .wr_data(wr_data),
      .wr_free(wr_free),
      .wr_ready(wr_ready),
      .rd_en(fifo_read),
      .rd_data(fifo_data),
      .rd_count(fifo_count),
      .rd_ready(rd_ready)
    );
  end else begin : g_dual
    pbx_async_fifo #(
      .ADDR_BITS(ADDR_BITS)
    ) u_fifo (
      .wr_clk(wr_clk),
      .wr_reset(wr_reset),
      .wr_en(wr_en),
      .wr_data(wr_data),
      .wr_free(wr_free),
      .wr_ready(wr_ready),
      .wr_pointer(),
      .wr_read_pointer(),
      .rd_clk(rd_clk),
      .rd_reset(rd_reset),
      .rd_en(fifo_read),
      .rd_data(fifo_data),
      .rd_count(fifo_count),
      .rd_ready(rd_ready)
    );
  end

  pbx_prefetch #(
    .ADDR_BITS(ADDR_BITS)
  ) dut (
    .clk(rd_clk),
    .reset(rd_reset),
    .fifo_count(fifo_count),
    .fifo_read(fifo_read),
    .fifo_data(fifo_data),
    .head_valid(head_valid),
    .head_data(head_data),
    .next_valid(next_valid),
    .next_data(next_data),
    .last_valid(),
    .last_data(),
    .pop_count({1'b0, pop})
  );

  // Run settings
  int unsigned seed = 1;
  int          errors = 0;
  string       phase_name = "start";
  int          write_percent = 100;
  int          pop_percent = 100;
  int          flush_permille = 0;
  bit          measuring = 1'b0;

  // Statistics
  longint unsigned written = 0;
  longint unsigned popped = 0;
  longint unsigned flushes = 0;
  int              window_pops = 0;
  int              window_cycles = 0;

  // Scoreboard
  written_t    expected [$];
  int unsigned next_number = 1;
  int unsigned write_epoch = 0;
  int unsigned pop_floor = 0;
  bit          had_next = 1'b0;
  logic [191:0] promised_next;

  function automatic logic [191:0] make_entry(int unsigned number, int unsigned epoch);
    logic [127:0] payload;
    payload = {4{number * 32'h2545f491 ^ 32'h68e31da4}};
    return {payload, epoch, number};
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0.3f ns, %s: %s", $realtime, phase_name, message);
    end
  endtask

  // Clocks. In single-clock runs both names carry the same clock.
  initial begin
    forever begin
      #(WRITE_PERIOD / 2.0);
      wr_clk = !wr_clk;
      if (SINGLE_CLOCK) begin
        rd_clk = wr_clk;
      end
    end
  end

  if (!SINGLE_CLOCK) begin : g_read_clock
    initial begin
      #0.211;
      forever begin
        #(READ_PERIOD / 2.0);
        rd_clk = !rd_clk;
      end
    end
  end

  // Writer, one cycle ahead like the ingest
  bit wr_ready_last = 1'b0;

  task automatic write_cycle();
    if (wr_ready && !wr_ready_last) begin
      write_epoch++;
    end
    wr_ready_last <= wr_ready;
    if ($urandom_range(99) < write_percent && wr_ready && (int'(wr_free) - int'(wr_en)) > 0) begin
      wr_en <= 1'b1;
      wr_data <= make_entry(next_number, write_epoch);
      expected.push_back('{next_number, write_epoch});
      next_number++;
      written++;
    end else begin
      wr_en <= 1'b0;
    end
  endtask

  // Consumer pops in the cycle it sees the head, like the merge, and is reset with the prefetch
  bit pop_want = 1'b0;
  int flush_left = 10;

  assign pop = pop_want && head_valid && !rd_reset;

  task automatic read_cycle();
    int unsigned number;
    int unsigned epoch;

    // Flushes reset the prefetch and the FIFO read side together
    if (flush_left > 0) begin
      flush_left <= flush_left - 1;
      rd_reset <= 1'b1;
      if (SINGLE_CLOCK) begin
        wr_reset <= 1'b1;
      end
    end else if ($urandom_range(999) < flush_permille) begin
      flush_left <= 8 + $urandom_range(8);
      rd_reset <= 1'b1;
      if (SINGLE_CLOCK) begin
        wr_reset <= 1'b1;
      end
      flushes++;
    end else begin
      rd_reset <= 1'b0;
      if (SINGLE_CLOCK) begin
        wr_reset <= 1'b0;
      end
    end
    if (rd_reset) begin
      pop_floor = write_epoch + 1;
      had_next = 1'b0;
    end

    if (next_valid && !head_valid) begin
      fail("next entry valid without a head");
    end

    if (pop) begin
      number = head_data[31:0];
      epoch = head_data[63:32];
      if (head_data != make_entry(number, epoch)) begin
        fail($sformatf("corrupt head %h", head_data));
      end else begin
        if (had_next && head_data != promised_next) begin
          fail($sformatf("head %0d is not the entry shown as next before", number));
        end
        if (epoch < pop_floor) begin
          fail($sformatf("entry %0d of epoch %0d popped after a flush", number, epoch));
        end
        while (expected.size() != 0 && expected[0].number < number) begin
          if (expected[0].epoch >= epoch) begin
            fail($sformatf("entry %0d lost without a flush before %0d", expected[0].number, number));
          end
          void'(expected.pop_front());
        end
        if (expected.size() == 0 || expected[0].number != number) begin
          fail($sformatf("entry %0d popped twice or out of order", number));
        end else begin
          void'(expected.pop_front());
        end
      end
      popped++;
      had_next = next_valid;
      promised_next = next_data;
    end else if (had_next && head_data != promised_next) begin
      fail("head changed without a pop");
    end

    if (measuring) begin
      window_cycles++;
      window_pops += int'(pop);
    end
    pop_want <= $urandom_range(99) < pop_percent;
  endtask

  if (SINGLE_CLOCK) begin : g_single_cycle
    always @(posedge wr_clk) begin
      write_cycle();
      read_cycle();
    end
  end else begin : g_dual_cycle
    always @(posedge wr_clk) begin
      wr_reset <= 1'b0;
      write_cycle();
    end

    always @(posedge rd_clk) begin
      read_cycle();
    end
  end

  // Phases
  task automatic run_phase(string name, int writes, int pops, int flush_rate, int cycles);
    phase_name = name;
    write_percent = writes;
    pop_percent = pops;
    flush_permille = flush_rate;
    repeat (cycles) @(posedge rd_clk);
    $display("%-24s written %0d popped %0d flushes %0d", name, written, popped, flushes);
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("Prefetch test: depth %0d, %s, write %0.3f ns, read %0.3f ns, seed %0d", DEPTH,
             SINGLE_CLOCK ? "single clock" : "two clocks", WRITE_PERIOD,
             SINGLE_CLOCK ? WRITE_PERIOD : READ_PERIOD, seed);

    // Sustained rate: fill the FIFO, then pop in every cycle
    run_phase("fill", 100, 0, 0, DEPTH * 2);
    run_phase("warm up", 100, 100, 0, 100);
    measuring = 1'b1;
    run_phase("pop every cycle", 100, 100, 0, 1000);
    measuring = 1'b0;
    $display("FIGURE pops_per_kcycle %0d", window_pops * 1000 / window_cycles);
    if (window_pops * 1000 / window_cycles < MIN_RATE) begin
      fail($sformatf("%0d pops in %0d cycles, below %0d per 1000", window_pops, window_cycles, MIN_RATE));
    end

    // Order and the next entry under random traffic and flushes
    run_phase("random pops", 70, 60, 0, 20000);
    run_phase("slow writer", 20, 100, 0, 20000);
    run_phase("flushes", 80, 80, 5, 40000);
    run_phase("quiet", 80, 80, 0, 2000);

    if (popped < 30000) begin
      fail($sformatf("only %0d entries popped", popped));
    end
    $display("summary: written %0d popped %0d flushes %0d sustained %0d per 1000 cycles", written, popped,
             flushes, window_pops * 1000 / window_cycles);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
