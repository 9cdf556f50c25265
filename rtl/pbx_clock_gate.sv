// Clock gate cell

module pbx_clock_gate (
  input  logic clock_in,
  input  logic enable,
  output logic clock_out
);

  // Kit latch-based gate, SLVT. The test enable pin is not used, because the
  // controller itself selects the clock in scan modes.
  ICGx1_ASAP7_75t_SL u_cell (
    .CLK(clock_in),
    .ENA(enable),
    .SE(1'b0),
    .GCLK(clock_out)
  );

endmodule
