// Clock controller testbench

`timescale 1ns/1ps
// verilator lint_off ZERODLY

module pbx_occ_tb;

  parameter real PLL_PERIOD = 0.888888;

  localparam real SCAN_HALF = 5.0;
  localparam real TOLERANCE = 0.002;
  localparam integer MAX_PULSES = 100000;
  localparam integer KIND_PLL = 0;
  localparam integer KIND_SCAN = 1;

  // Modes
  localparam integer FUNC = 0;
  localparam integer SHIFT = 1;
  localparam integer CAPTURE = 2;

  reg  pll_clk = 1'b0;
  reg  scan_clk = 1'b0;
  reg  test_mode = 1'b0;
  reg  scan_en = 1'b0;
  reg  scan_trigger = 1'b0;
  reg  scan_running = 1'b1;
  wire clock_out;

  pbx_occ dut (
    .pll_clk(pll_clk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_trigger(scan_trigger),
    .clock_out(clock_out)
  );

  integer errors = 0;
  integer checks = 0;
  integer mode = FUNC;
  string  step = "start";

  task automatic fail(input string message);
    begin
      errors = errors + 1;
      if (errors <= 30) begin
        $display("ERROR at %0.3f ns, %s: %s", $realtime, step, message);
      end
    end
  endtask

  // PLL clock with whole picoseconds, as the top-level testbench makes it
  real pll_total;
  real pll_high;
  real pll_low;

  initial begin
    pll_total = $rtoi(PLL_PERIOD * 1000.0 + 0.5) / 1000.0;
    pll_high = $rtoi(PLL_PERIOD * 500.0) / 1000.0;
    pll_low = pll_total - pll_high;
    #0.3;
    forever begin
      pll_clk = 1'b1;
      #(pll_high);
      pll_clk = 1'b0;
      #(pll_low);
    end
  end

  // Tester shift clock, held low while stopped
  initial begin
    #0.137;
    forever begin
      if (scan_running) begin
        scan_clk = 1'b1;
      end
      #(SCAN_HALF);
      scan_clk = 1'b0;
      #(SCAN_HALF);
    end
  end

  // Source edges
  real    pll_rise = -1.0;
  real    scan_rise = -1.0;
  integer pll_edges = 0;
  integer scan_edges = 0;

  always @(posedge pll_clk) begin
    pll_rise = $realtime;
    pll_edges = pll_edges + 1;
  end

  always @(posedge scan_clk) begin
    scan_rise = $realtime;
    scan_edges = scan_edges + 1;
  end

  // Every pulse leaving the controller is a whole pulse of one source. The
  // source is known from the rising edge, or from the width when both
  // clocks rise together.
  real    out_rise = -1.0;
  real    out_fall = -1.0;
  bit     may_be_pll = 1'b0;
  bit     may_be_scan = 1'b0;
  bit     watching = 1'b0;
  integer pulses = 0;
  real    pulse_time [0:MAX_PULSES-1];
  integer pulse_kind [0:MAX_PULSES-1];

  function automatic bit near(input real a, input real b);
    begin
      near = (a - b < TOLERANCE) && (b - a < TOLERANCE);
    end
  endfunction

  // Shortest phases seen at the output
  real shortest_high = 1.0e9;
  real shortest_low = 1.0e9;

  always @(posedge clock_out) begin
    if (watching) begin
      if (out_fall >= 0.0 && $realtime - out_fall < pll_low - TOLERANCE) begin
        fail($sformatf("low phase of %0.3f ns before a rising edge", $realtime - out_fall));
      end
      if (out_fall >= 0.0 && $realtime - out_fall < shortest_low) begin
        shortest_low = $realtime - out_fall;
      end
      may_be_pll = pll_clk && near($realtime, pll_rise);
      may_be_scan = scan_clk && near($realtime, scan_rise);
      if (!may_be_pll && !may_be_scan) begin
        fail("rising edge that follows neither source clock");
      end
      out_rise = $realtime;
      if (pulses < MAX_PULSES) begin
        pulse_time[pulses] = out_rise;
        pulse_kind[pulses] = may_be_pll ? KIND_PLL : KIND_SCAN;
        pulses = pulses + 1;
      end
    end
  end

  always @(negedge clock_out) begin
    if (watching && out_rise >= 0.0) begin
      if (may_be_pll && near($realtime - out_rise, pll_high)) begin
        pulse_kind[pulses - 1] = KIND_PLL;
      end else if (may_be_scan && near($realtime - out_rise, SCAN_HALF)) begin
        pulse_kind[pulses - 1] = KIND_SCAN;
      end else begin
        fail($sformatf("pulse of %0.3f ns, neither a PLL nor a scan pulse", $realtime - out_rise));
      end
      if ($realtime - out_rise < shortest_high) begin
        shortest_high = $realtime - out_rise;
      end
      out_fall = $realtime;
    end
  end

  // Start watching once the power-up unknowns have cleared
  initial begin
    #20.0;
    watching = 1'b1;
  end

  // Pulses of one kind that rose in [start, stop)
  function automatic integer count(input integer kind, input real start, input real stop);
    integer index;
    begin
      count = 0;
      for (index = pulses - 1; index >= 0 && pulse_time[index] >= start - 20.0; index = index - 1) begin
        if (pulse_kind[index] == kind && pulse_time[index] >= start && pulse_time[index] < stop) begin
          count = count + 1;
        end
      end
    end
  endfunction

  // Scan edges swallowed when shift starts
  integer shift_entry_edges = -1;
  integer swallowed_worst = 0;

  always @(posedge clock_out) begin
    if (watching && shift_entry_edges >= 0 && may_be_scan) begin
      if (scan_edges - shift_entry_edges - 1 > swallowed_worst) begin
        swallowed_worst = scan_edges - shift_entry_edges - 1;
      end
      shift_entry_edges = -1;
    end
  end

  // Mode pins change together
  task automatic set_mode(input integer next);
    begin
      shift_entry_edges = (next == SHIFT && mode != SHIFT) ? scan_edges : -1;
      mode = next;
      test_mode = next != FUNC;
      scan_en = next == SHIFT;
    end
  endtask

  // Steady func: every PLL edge passes
  task automatic check_func(input integer cycles);
    real    start;
    integer edges;
    integer seen;
    begin
      repeat (20) @(posedge pll_clk);
      #0.1;
      start = $realtime;
      edges = pll_edges;
      repeat (cycles) @(posedge pll_clk);
      #0.1;
      edges = pll_edges - edges;
      seen = count(KIND_PLL, start, $realtime);
      checks = checks + 1;
      if (seen != edges || count(KIND_SCAN, start, $realtime) != 0) begin
        fail($sformatf("func passed %0d of %0d PLL pulses and %0d scan pulses", seen, edges,
                       count(KIND_SCAN, start, $realtime)));
      end
    end
  endtask

  // Steady shift: every scan edge passes
  task automatic check_shift(input integer cycles);
    real    start;
    integer edges;
    integer seen;
    begin
      repeat (4) @(posedge scan_clk);
      #0.1;
      start = $realtime;
      edges = scan_edges;
      repeat (cycles) @(posedge scan_clk);
      #0.1;
      edges = scan_edges - edges;
      seen = count(KIND_SCAN, start, $realtime);
      checks = checks + 1;
      if (seen != edges || count(KIND_PLL, start, $realtime) != 0) begin
        fail($sformatf("shift passed %0d of %0d scan pulses and %0d PLL pulses", seen, edges,
                       count(KIND_PLL, start, $realtime)));
      end
    end
  endtask

  // Exactly two whole PLL pulses, one period apart, since the trigger
  integer triggers = 0;
  integer pairs = 0;

  task automatic check_pair(input real trigger_time, input string phase);
    integer index;
    integer seen;
    begin
      seen = count(KIND_PLL, trigger_time, $realtime);
      checks = checks + 1;
      triggers = triggers + 1;
      if (seen != 2 || count(KIND_SCAN, trigger_time, $realtime) != 0) begin
        fail($sformatf("trigger at %s gave %0d PLL pulses", phase, seen));
      end else begin
        pairs = pairs + 1;
        for (index = pulses - 1; index > 0 && pulse_time[index] >= trigger_time; index = index - 1) begin
          if (pulse_time[index - 1] >= trigger_time && !near(pulse_time[index] - pulse_time[index - 1], pll_total)) begin
            fail($sformatf("capture pulses %0.3f ns apart", pulse_time[index] - pulse_time[index - 1]));
          end
        end
      end
    end
  endtask

  // Capture: nothing without a trigger, then two whole consecutive PLL pulses
  // per trigger edge, at eight trigger phases within a PLL cycle
  task automatic check_capture();
    real    start;
    real    trigger_time;
    integer phase;
    integer index;
    integer seen;
    begin
      start = $realtime;
      #30.0;
      checks = checks + 1;
      if (count(KIND_PLL, start + 15.0, $realtime) != 0 || count(KIND_SCAN, start + 15.0, $realtime) != 0) begin
        fail("pulses in capture before a trigger");
      end
      for (phase = 0; phase < 8; phase = phase + 1) begin
        @(posedge pll_clk);
        #(pll_total * phase / 8.0 + 0.0005);
        scan_trigger = 1'b1;
        trigger_time = $realtime;
        #6.0;
        scan_trigger = 1'b0;
        #6.0;
        check_pair(trigger_time, $sformatf("phase %0d/8", phase));
      end
    end
  endtask

  // Wait until the scan clock is a given time past its rising edge
  task automatic align_scan(input real offset);
    begin
      if (scan_running) begin
        @(posedge scan_clk);
      end else begin
        @(posedge pll_clk);
      end
      #(offset);
    end
  endtask

  task automatic enter(input integer next, input real offset);
    begin
      align_scan(offset);
      step = $sformatf("%s to %s at +%0.1f ns", mode_name(mode), mode_name(next), offset);
      set_mode(next);
      case (next)
        FUNC: check_func(60);
        SHIFT: check_shift(8);
        default: check_capture();
      endcase
    end
  endtask

  function automatic string mode_name(input integer value);
    begin
      case (value)
        FUNC: mode_name = "func";
        SHIFT: mode_name = "shift";
        default: mode_name = "capture";
      endcase
    end
  endfunction

  // Cut a capture pair short with a mode change
  task automatic cut_pair(input integer next, input integer wait_cycles);
    begin
      step = $sformatf("capture pair cut by %s after %0d cycles", mode_name(next), wait_cycles);
      @(posedge pll_clk);
      #0.1;
      scan_trigger = 1'b1;
      repeat (wait_cycles) @(posedge pll_clk);
      #0.05;
      set_mode(next);
      #6.0;
      scan_trigger = 1'b0;
      if (next == FUNC) begin
        check_func(40);
      end else begin
        check_shift(6);
      end
    end
  endtask

  // Wait for a given offset after a scan edge and a given fraction of the
  // PLL period after a PLL edge. The scan offset grows by less than a PLL
  // period to reach the PLL phase.
  real scan_phase_seen;
  real scan_offsets [0:3];
  real fractions [0:3];

  task automatic at_phase(input real scan_offset, input real pll_fraction);
    real wait_time;
    begin
      align_scan(scan_offset);
      wait_time = pll_fraction * pll_total - ($realtime - pll_rise);
      while (wait_time < 0.0) begin
        wait_time = wait_time + pll_total;
      end
      #(wait_time);
      scan_phase_seen = scan_running ? $realtime - scan_rise : -1.0;
    end
  endtask

  // Capture with four triggers at fixed PLL phases and a given scan offset
  task automatic check_capture_at(input real scan_offset);
    real    start;
    real    trigger_time;
    integer phase;
    begin
      start = $realtime;
      #30.0;
      checks = checks + 1;
      if (count(KIND_PLL, start + 15.0, $realtime) != 0 || count(KIND_SCAN, start + 15.0, $realtime) != 0) begin
        fail("pulses in capture before a trigger");
      end
      for (phase = 0; phase < 4; phase = phase + 1) begin
        at_phase(scan_offset, fractions[phase]);
        scan_trigger = 1'b1;
        trigger_time = $realtime;
        #6.0;
        scan_trigger = 1'b0;
        #6.0;
        check_pair(trigger_time, $sformatf("PLL phase %0.2f, scan +%0.2f ns", fractions[phase], scan_phase_seen));
      end
    end
  endtask

  // One mode change at a scan offset and a PLL phase, then the new mode's check
  task automatic enter_at(input integer next, input real scan_offset, input real pll_fraction);
    begin
      at_phase(scan_offset, pll_fraction);
      step = $sformatf("%s to %s at PLL phase %0.2f, scan +%0.2f ns", mode_name(mode), mode_name(next),
                       pll_fraction, scan_phase_seen);
      set_mode(next);
      case (next)
        FUNC: check_func(60);
        SHIFT: check_shift(8);
        default: check_capture_at(scan_offset);
      endcase
    end
  endtask

  real    offsets [0:4];
  integer round;
  integer scan_index;
  integer pll_index;

  initial begin
    offsets[0] = 1.0;
    offsets[1] = 3.3;
    offsets[2] = 5.5;
    offsets[3] = 7.7;
    offsets[4] = 9.2;
    scan_offsets[0] = 0.2;
    scan_offsets[1] = 2.7;
    scan_offsets[2] = 5.2;
    scan_offsets[3] = 7.7;
    fractions[0] = 0.05;
    fractions[1] = 0.3;
    fractions[2] = 0.55;
    fractions[3] = 0.8;
    $display("OCC test: PLL period %0.3f ns, scan period %0.1f ns, tolerance %0.3f ns", PLL_PERIOD,
             2.0 * SCAN_HALF, TOLERANCE);

    step = "power-up in func";
    wait (watching);
    check_func(60);

    // Every mode change in both directions, at five scan clock phases
    for (round = 0; round < 5; round = round + 1) begin
      enter(SHIFT, offsets[round]);
      enter(CAPTURE, offsets[(round + 1) % 5]);
      enter(FUNC, offsets[(round + 2) % 5]);
      enter(CAPTURE, offsets[(round + 3) % 5]);
      enter(SHIFT, offsets[(round + 4) % 5]);
      enter(FUNC, offsets[round]);
      $display("round %0d: %0d checks, %0d pulses, %0d errors", round, checks, pulses, errors);
    end

    // Func, shift, capture, shift, func with every pin change at four scan
    // offsets and four PLL phases, and four triggers in each capture
    for (scan_index = 0; scan_index < 4; scan_index = scan_index + 1) begin
      for (pll_index = 0; pll_index < 4; pll_index = pll_index + 1) begin
        enter_at(SHIFT, scan_offsets[scan_index], fractions[pll_index]);
        enter_at(CAPTURE, scan_offsets[scan_index], fractions[pll_index]);
        enter_at(SHIFT, scan_offsets[scan_index], fractions[pll_index]);
        enter_at(FUNC, scan_offsets[scan_index], fractions[pll_index]);
      end
      $display("sequence at scan +%0.1f ns: %0d checks, %0d triggers, %0d pulses, %0d errors",
               scan_offsets[scan_index], checks, triggers, pulses, errors);
    end

    // Mode changes in the middle of a capture pair
    for (round = 0; round < 4; round = round + 1) begin
      enter(CAPTURE, 2.0);
      cut_pair(FUNC, 3 + round);
      enter(CAPTURE, 2.0);
      cut_pair(SHIFT, 3 + round);
      enter(FUNC, 4.0);
    end
    $display("cut pairs: %0d checks, %0d pulses, %0d errors", checks, pulses, errors);

    // Functional and capture modes must not need scan_clk
    @(negedge scan_clk);
    scan_running = 1'b0;
    enter(CAPTURE, 0.3);
    enter(FUNC, 0.3);
    enter(CAPTURE, 0.7);
    enter(FUNC, 0.7);
    $display("scan clock stopped: %0d checks, %0d pulses, %0d errors", checks, pulses, errors);

    if (pulses >= MAX_PULSES) begin
      fail("pulse log full");
    end
    $display("summary: %0d checks, %0d pulses, at most %0d scan edges held back when shift starts", checks,
             pulses, swallowed_worst);
    $display("figures: %0d of %0d triggers gave two whole PLL pulses, shortest high %0.3f ns, shortest low %0.3f ns",
             pairs, triggers, shortest_high, shortest_low);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
