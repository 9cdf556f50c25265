// Four-state reset testbench

`timescale 1ns/1ps

module pbx_reset_tb;

  parameter integer POWER_UP_CYCLES = 64;
  parameter integer WATCH_CYCLES = 400;
  parameter integer DIE = 1;

  // Clocks with whole picoseconds, as the top-level testbench makes them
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
    #1.3;
    forever begin
      scan_clk = 1'b1;
      #5.0;
      scan_clk = 1'b0;
      #5.0;
    end
  end

  // Functional mode with idle links
  reg          core_rst_n = 1'b0;
  reg          ring_rst_n = 1'b0;
  reg  [1:0]   die_id = DIE;
  reg          prim_valid = 1'b0;
  reg  [255:0] prim_data = '0;
  reg          bin_ready = 1'b1;
  reg  [223:0] ring_in_flit = '0;
  reg          test_mode = 1'b0;
  reg          scan_en = 1'b0;
  reg          scan_trigger = 1'b0;
  reg  [7:0]   scan_core_in = '0;
  reg  [3:0]   scan_ring_in = '0;
  wire         prim_ready;
  wire         bin_valid;
  wire [191:0] bin_data;
  wire [223:0] ring_out_flit;
  wire         ring_error;
  wire [7:0]   scan_core_out;
  wire [3:0]   scan_ring_out;

  pbx dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .scan_clk(scan_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .die_id(die_id),
    .prim_valid(prim_valid),
    .prim_ready(prim_ready),
    .prim_data(prim_data),
    .bin_valid(bin_valid),
    .bin_ready(bin_ready),
    .bin_data(bin_data),
    .ring_in_flit(ring_in_flit),
    .ring_out_flit(ring_out_flit),
    .ring_error(ring_error),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_trigger(scan_trigger),
    .scan_core_in(scan_core_in),
    .scan_core_out(scan_core_out),
    .scan_ring_in(scan_ring_in),
    .scan_ring_out(scan_ring_out)
  );

  // Control outputs, watched on every change and at every clock edge
  localparam integer CONTROL_BITS = 3 + 224 + 8 + 4;

  wire [CONTROL_BITS-1:0] control = {prim_ready, bin_valid, ring_error, ring_out_flit, scan_core_out, scan_ring_out};

  bit     watching = 1'b0;
  integer errors = 0;
  integer samples = 0;
  string  step = "power-up";

  function automatic string unknown_bits(input [CONTROL_BITS-1:0] value);
    string  names;
    integer bit_index;
    integer listed;
    begin
      names = "";
      listed = 0;
      for (bit_index = CONTROL_BITS - 1; bit_index >= 0; bit_index = bit_index - 1) begin
        if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1 && listed < 6) begin
          names = {names, " ", control_name(bit_index)};
          listed = listed + 1;
        end
      end
      unknown_bits = names;
    end
  endfunction

  function automatic string control_name(input integer bit_index);
    begin
      if (bit_index == CONTROL_BITS - 1) begin
        control_name = "prim_ready";
      end else if (bit_index == CONTROL_BITS - 2) begin
        control_name = "bin_valid";
      end else if (bit_index == CONTROL_BITS - 3) begin
        control_name = "ring_error";
      end else if (bit_index >= 12) begin
        control_name = $sformatf("ring_out_flit[%0d]", bit_index - 12);
      end else if (bit_index >= 4) begin
        control_name = $sformatf("scan_core_out[%0d]", bit_index - 4);
      end else begin
        control_name = $sformatf("scan_ring_out[%0d]", bit_index);
      end
    end
  endfunction

  task automatic look(input string where);
    begin
      if (watching) begin
        samples = samples + 1;
        if ((^control) === 1'bx) begin
          errors = errors + 1;
          if (errors <= 20) begin
            $display("ERROR at %0.3f ns, %s, %s: unknown%s", $realtime, step, where, unknown_bits(control));
          end
        end
      end
    end
  endtask

  always @(control) look("change");
  always @(posedge core_clk) look("core_clk edge");
  always @(posedge ring_clk) look("ring_clk edge");

  // Entry flits sent, to show that the markers reached the ring
  integer entry_flits = 0;

  always @(posedge ring_clk) begin
    if (watching && ring_out_flit[1:0] === 2'd1) begin
      entry_flits = entry_flits + 1;
    end
  end

  // Release edge to prim_ready
  real    release_time;
  real    ready_time;
  integer ready_cycles;

  task automatic release_and_watch(input string name);
    integer cycle;
    begin
      step = name;
      release_time = $realtime;
      watching = 1'b1;
      ready_cycles = -1;
      for (cycle = 1; cycle <= WATCH_CYCLES; cycle = cycle + 1) begin
        @(posedge core_clk);
        if (prim_ready === 1'b1 && ready_cycles < 0) begin
          ready_cycles = cycle;
        end
      end
      if (ready_cycles < 0) begin
        errors = errors + 1;
        $display("ERROR: %s: prim_ready did not rise in %0d core cycles", name, WATCH_CYCLES);
      end
      $display("%s: watched %0d core cycles, prim_ready high after %0d, %0d samples, %0d errors", name, WATCH_CYCLES,
               ready_cycles, samples, errors);
    end
  endtask

  // Transfer one record on the primitive link
  task automatic send_marker(input [15:0] tag);
    integer waited;
    begin
      @(negedge core_clk);
      prim_data = '0;
      prim_data[15:0] = tag;
      prim_data[16] = 1'b1;
      prim_valid = 1'b1;
      @(posedge core_clk);
      waited = 0;
      while (prim_ready !== 1'b1 && waited < 100) begin
        @(posedge core_clk);
        waited = waited + 1;
      end
      if (prim_ready !== 1'b1) begin
        errors = errors + 1;
        $display("ERROR: marker %h not accepted in 100 core cycles", tag);
      end
      @(negedge core_clk);
      prim_valid = 1'b0;
    end
  endtask

  // Credit configuration flit for this die, 8 credits toward each other die
  task automatic send_credits();
    integer other;
    begin
      @(negedge ring_clk);
      ring_in_flit = '0;
      ring_in_flit[1:0] = 2'd2;
      ring_in_flit[3:2] = DIE;
      ring_in_flit[5:4] = DIE + 1;
      for (other = 0; other < 4; other = other + 1) begin
        ring_in_flit[32 + 8 * other +: 7] = 7'd8;
      end
      @(negedge ring_clk);
      ring_in_flit = '0;
    end
  endtask

  integer x_data_bits;
  integer bit_index;

  initial begin
    $display("reset test: die %0d, both resets low for %0d core cycles from power-up", DIE, POWER_UP_CYCLES);

    // Both resets from power-up, released apart
    repeat (POWER_UP_CYCLES) @(posedge core_clk);
    #0.13;
    ring_rst_n = 1'b1;
    #2.71;
    core_rst_n = 1'b1;
    release_and_watch("after both resets");

    // A credit configuration and markers move watermarks through the buckets,
    // the sender and the merge while the outputs are watched
    step = "credit configuration and markers";
    send_credits();
    send_marker(16'h0100);
    send_marker(16'h0140);
    repeat (100) @(posedge core_clk);
    $display("%s: %0d samples, %0d errors, %0d entry flits sent", step, samples, errors, entry_flits);

    // Each reset alone, as short as the interface allows
    step = "core reset";
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (8) @(posedge ring_clk);
    #0.21;
    core_rst_n = 1'b1;
    release_and_watch("after the core reset");

    step = "ring reset";
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (8) @(posedge ring_clk);
    #0.33;
    ring_rst_n = 1'b1;
    release_and_watch("after the ring reset");

    // Data outputs are not checked; their unknown bits are only counted
    x_data_bits = 0;
    for (bit_index = 0; bit_index < 192; bit_index = bit_index + 1) begin
      if (bin_data[bit_index] !== 1'b0 && bin_data[bit_index] !== 1'b1) begin
        x_data_bits = x_data_bits + 1;
      end
    end
    $display("summary: %0d control bits, %0d samples, %0d errors, bin_data unknown bits at the end: %0d",
             CONTROL_BITS, samples, errors, x_data_bits);
    if (errors == 0 && samples > 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
