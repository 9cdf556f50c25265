// Simulation view of OR2x2_ASAP7_75t_SL
//
// Maps the SLVT cell onto the kit's RVT model of the same function, read from
// $FLOW_HOME/platforms/asap7/verilog/stdcell at compile time.

module OR2x2_ASAP7_75t_SL (Y, A, B);
  output Y;
  input A;
  input B;

  OR2x2_ASAP7_75t_R u_cell (
    .Y(Y),
    .A(A),
    .B(B)
  );
endmodule
