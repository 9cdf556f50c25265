// Clock OR cell

module pbx_clock_or (
  input  logic first_clock,
  input  logic second_clock,
  output logic clock_out
);

  OR2x2_ASAP7_75t_SL u_cell (
    .A(first_clock),
    .B(second_clock),
    .Y(clock_out)
  );

endmodule
