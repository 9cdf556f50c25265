// Scan shift testbench

`timescale 1ns/1ps

module pbx_scan_tb;

  parameter integer CYCLES = 2000;
  parameter integer SETTLE_CYCLES = 20;
  parameter string  STREAM = "scan_stream.txt";

  localparam integer CORE_CHAINS = 8;
  localparam integer RING_CHAINS = 4;
  localparam integer CHAINS = CORE_CHAINS + RING_CHAINS;

  // Both PLL clocks run, because each controller hands its tree to scan_clk
  // through a handshake on its PLL side
  reg core_clk = 1'b0;
  reg ring_clk = 1'b0;
  reg scan_clk = 1'b0;

  initial begin
    #0.1;
    forever begin
      core_clk = 1'b1;
      #0.444;
      core_clk = 1'b0;
      #0.445;
    end
  end

  initial begin
    #0.37;
    forever begin
      ring_clk = 1'b1;
      #0.5;
      ring_clk = 1'b0;
      #0.5;
    end
  end

  initial begin
    #2.0;
    forever begin
      scan_clk = 1'b1;
      #5.0;
      scan_clk = 1'b0;
      #5.0;
    end
  end

  // Shift mode from the start
  reg          core_rst_n = 1'b0;
  reg          ring_rst_n = 1'b0;
  reg          test_mode = 1'b1;
  reg          scan_en = 1'b1;
  reg  [7:0]   scan_core_in = '0;
  reg  [3:0]   scan_ring_in = '0;
  wire [7:0]   scan_core_out;
  wire [3:0]   scan_ring_out;
  wire         prim_ready;
  wire         bin_valid;
  wire [191:0] bin_data;
  wire [223:0] ring_out_flit;
  wire         ring_error;

  pbx dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .scan_clk(scan_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .die_id(2'd1),
    .prim_valid(1'b0),
    .prim_ready(prim_ready),
    .prim_data(256'd0),
    .bin_valid(bin_valid),
    .bin_ready(1'b1),
    .bin_data(bin_data),
    .ring_in_flit(224'd0),
    .ring_out_flit(ring_out_flit),
    .ring_error(ring_error),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_trigger(1'b0),
    .scan_core_in(scan_core_in),
    .scan_core_out(scan_core_out),
    .scan_ring_in(scan_ring_in),
    .scan_ring_out(scan_ring_out)
  );

  // Edges that reach the trees, from the controllers' output gates
  wire    core_tree = dut.\u_core_occ.u_clock_or.u_cell .Y;
  wire    ring_tree = dut.\u_ring_occ.u_clock_or.u_cell .Y;
  integer core_edges = 0;
  integer ring_edges = 0;
  bit     counting = 1'b0;

  always @(posedge core_tree) begin
    if (counting) begin
      core_edges = core_edges + 1;
    end
  end

  always @(posedge ring_tree) begin
    if (counting) begin
      ring_edges = ring_edges + 1;
    end
  end

  // One 16-bit LFSR per chain, each from its own seed
  reg [15:0] lfsr [0:CHAINS-1];
  reg [CHAINS-1:0] chain_in;
  wire [CHAINS-1:0] chain_out = {scan_ring_out, scan_core_out};

  function automatic [15:0] lfsr_next(input [15:0] value);
    begin
      lfsr_next = {value[14:0], value[15] ^ value[13] ^ value[12] ^ value[10]};
    end
  endfunction

  function automatic string bits(input [CHAINS-1:0] value);
    integer chain;
    begin
      bits = "";
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        case (value[chain])
          1'b0: bits = {bits, "0"};
          1'b1: bits = {bits, "1"};
          1'bz: bits = {bits, "z"};
          default: bits = {bits, "x"};
        endcase
      end
    end
  endfunction

  integer stream;
  integer cycle;
  integer chain;

  initial begin
    stream = $fopen(STREAM, "w");
    if (stream == 0) begin
      $display("FAIL: cannot write %s", STREAM);
      $finish;
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      lfsr[chain] = 16'hace1 + 16'd4099 * chain;
    end
    $display("scan test: %0d shift cycles after %0d to settle", CYCLES, SETTLE_CYCLES);
    repeat (SETTLE_CYCLES) @(negedge scan_clk);
    counting = 1'b1;

    // Sample the outputs of the last edge, then drive the next bits
    $fdisplay(stream, "# cycle inputs outputs, chain 0 first: scan_core 0-7, scan_ring 0-3");
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        chain_in[chain] = lfsr[chain][15];
        lfsr[chain] = lfsr_next(lfsr[chain]);
      end
      $fdisplay(stream, "%0d %s %s", cycle, bits(chain_in), bits(chain_out));
      scan_core_in = chain_in[7:0];
      scan_ring_in = chain_in[11:8];
      @(negedge scan_clk);
      if (cycle % 250 == 249) begin
        $display("cycle %0d of %0d, %0.1f us", cycle + 1, CYCLES, $realtime / 1000.0);
      end
    end
    counting = 1'b0;
    $fclose(stream);

    // Every scan edge in the window must have reached both trees
    $display("tree edges: core %0d, ring %0d, scan %0d", core_edges, ring_edges, CYCLES);
    if (core_edges == CYCLES && ring_edges == CYCLES) begin
      $display("DONE");
    end else begin
      $display("FAIL: the trees did not see every scan edge");
    end
    $finish;
  end

endmodule
