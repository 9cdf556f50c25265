// Reset unit testbench

`timescale 1ns/1ps
// verilator lint_off ZERODLY

module pbx_reset_tb;

  parameter realtime CORE_PERIOD = 0.888888;
  parameter realtime RING_PERIOD = 1.0;

  localparam int READY_LIMIT = 32;

  logic core_clock = 1'b0;
  logic ring_clock = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic core_block;
  logic core_reset;
  logic ring_reset_core;
  logic ring_reset;
  logic core_reset_ring;
  logic core_side_flush;
  logic ring_side_flush;

  logic [3:0] bucket_ready;
  logic [2:0] send_ready;
  logic [2:0] queue_ready;
  logic [2:0] source_ready;
  logic       loopback_read_ready;
  logic       prim_ready;

  pbx_reset_ctrl dut (
    .core_clock(core_clock),
    .ring_clock(ring_clock),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .core_block(core_block),
    .core_reset(core_reset),
    .ring_reset_core(ring_reset_core),
    .ring_reset(ring_reset),
    .core_reset_ring(core_reset_ring)
  );

  // Stores wired as in the top, idle
  assign core_side_flush = core_reset || ring_reset_core;
  assign ring_side_flush = ring_reset || core_reset_ring;

  for (genvar index = 0; index < 3; index++) begin : g_store
    pbx_async_fifo #(
      .ADDR_BITS(7)
    ) u_bucket (
      .wr_clk(core_clock),
      .wr_reset(core_side_flush),
      .wr_en(1'b0),
      .wr_data('0),
      .wr_free(),
      .wr_ready(bucket_ready[index]),
      .wr_pointer(),
      .wr_read_pointer(),
      .rd_clk(ring_clock),
      .rd_reset(ring_side_flush),
      .rd_en(1'b0),
      .rd_data(),
      .rd_count(),
      .rd_ready(send_ready[index])
    );

    pbx_async_fifo #(
      .ADDR_BITS(6)
    ) u_queue (
      .wr_clk(ring_clock),
      .wr_reset(ring_side_flush),
      .wr_en(1'b0),
      .wr_data('0),
      .wr_free(),
      .wr_ready(queue_ready[index]),
      .wr_pointer(),
      .wr_read_pointer(),
      .rd_clk(core_clock),
      .rd_reset(core_side_flush),
      .rd_en(1'b0),
      .rd_data(),
      .rd_count(),
      .rd_ready(source_ready[index])
    );
  end

  pbx_sync_fifo #(
    .ADDR_BITS(7)
  ) u_loopback (
    .clk(core_clock),
    .reset(core_reset),
    .wr_en(1'b0),
    .wr_data('0),
    .wr_free(),
    .wr_ready(bucket_ready[3]),
    .rd_en(1'b0),
    .rd_data(),
    .rd_count(),
    .rd_ready(loopback_read_ready)
  );

  // prim_ready register as the ingest builds it
  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      prim_ready <= 1'b0;
    end else begin
      prim_ready <= !core_block && (&bucket_ready);
    end
  end

  // Clocks
  initial begin
    #0.31;
    forever begin
      #(CORE_PERIOD / 2.0);
      core_clock = !core_clock;
    end
  end

  initial begin
    #0.1;
    forever begin
      #(RING_PERIOD / 2.0);
      ring_clock = !ring_clock;
    end
  end

  int unsigned seed = 1;
  int          errors = 0;
  int          episodes = 0;
  string       step = "power-up";

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0.3f ns, %s: %s", $realtime, step, message);
    end
  endtask

  // Core edges since a reset pin last fell, and since the later release
  int  edges_since_fall = 1000;
  int  edges_since_release = 1000;
  int  ready_worst = 0;
  bit  core_reset_last = 1'b0;
  bit  prim_ready_last = 1'b0;
  bit  released = 1'b0;

  realtime fall_time = 0.0;
  realtime edge_time;

  always @(negedge core_rst_n or negedge ring_rst_n) begin
    fall_time = $realtime;
    edges_since_fall = 0;
    released = 1'b0;
  end

  always @(posedge core_rst_n or posedge ring_rst_n) begin
    if (core_rst_n && ring_rst_n) begin
      edges_since_release = 0;
      released = 1'b1;
    end
  end

  // Look just after every core edge, once the registers have settled
  always @(posedge core_clock) begin
    edge_time = $realtime;
    #0.01;
    if (edge_time > fall_time) begin
      edges_since_fall++;
    end
    edges_since_release++;

    // prim_ready low from the third edge after a fall until the block is ready
    if (edges_since_fall >= 3 && !released && prim_ready) begin
      fail($sformatf("prim_ready high %0d edges after a reset pin fell", edges_since_fall));
    end

    // The CORE logic reset follows a low prim_ready
    if (core_reset && !core_reset_last && prim_ready) begin
      fail("core_reset rose while prim_ready was high");
    end
    if (core_reset && !core_reset_last && !core_block) begin
      fail("core_reset rose without the block");
    end

    // Ready again soon after the later release
    if (released && prim_ready && !prim_ready_last) begin
      if (edges_since_release > ready_worst) begin
        ready_worst = edges_since_release;
      end
    end
    if (released && !prim_ready && edges_since_release == READY_LIMIT + 1) begin
      fail($sformatf("prim_ready still low %0d core edges after the later release", READY_LIMIT));
    end
    if (released && edges_since_release == READY_LIMIT + 1 &&
        !(&source_ready && loopback_read_ready)) begin
      fail("a CORE side store is not ready after the release");
    end
    core_reset_last = core_reset;
    prim_ready_last = prim_ready;
  end

  // Ring side stores ready soon after the release too
  always @(posedge ring_clock) begin
    #0.01;
    if (released && edges_since_release == READY_LIMIT + 1 && !(&send_ready && &queue_ready)) begin
      fail("a RING side store is not ready after the release");
    end
  end

  // Hold a pin low for a random time of at least eight cycles of both clocks
  task automatic pulse(bit core, bit ring, int length);
    step = $sformatf("%s%s reset of %0d ns", core ? "core" : "", ring ? (core ? " and ring" : "ring") : "", length);
    #($urandom_range(1000) / 1000.0);
    if (core) begin
      core_rst_n = 1'b0;
    end
    if (ring) begin
      ring_rst_n = 1'b0;
    end
    #(length * 1.0 + $urandom_range(1000) / 1000.0);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    episodes++;
  endtask

  initial begin
    int kind;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("Reset test: core %0.3f ns, ring %0.3f ns, seed %0d", CORE_PERIOD, RING_PERIOD, seed);

    // Power-up with both pins low
    #20.0;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #60.0;

    // Single and overlapping resets, some close together
    repeat (300) begin
      kind = $urandom_range(2);
      pulse(kind != 1, kind != 0, 8 + $urandom_range(40));
      if ($urandom_range(3) == 0) begin
        #($urandom_range(20) * 1.0);
      end else begin
        #60.0;
      end
    end

    // Overlapping pins released at different times
    repeat (100) begin
      step = "staggered release";
      #($urandom_range(1000) / 1000.0);
      core_rst_n = 1'b0;
      #($urandom_range(8000) / 1000.0);
      ring_rst_n = 1'b0;
      #(9.0 + $urandom_range(20));
      if ($urandom_range(1) != 0) begin
        core_rst_n = 1'b1;
        #($urandom_range(15000) / 1000.0);
        ring_rst_n = 1'b1;
      end else begin
        ring_rst_n = 1'b1;
        #($urandom_range(15000) / 1000.0);
        core_rst_n = 1'b1;
      end
      episodes++;
      #60.0;
    end

    $display("summary: %0d reset episodes, prim_ready back at most %0d core edges after the later release",
             episodes, ready_worst);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
