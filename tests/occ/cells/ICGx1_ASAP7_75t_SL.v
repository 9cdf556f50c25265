// Simulation view of ICGx1_ASAP7_75t_SL
//
// The kit ships Verilog models for its RVT cells only. The SLVT cell has the
// same function and pins, so this view instantiates the kit's RVT model, which
// is read from $FLOW_HOME/platforms/asap7/verilog/stdcell at compile time.

module ICGx1_ASAP7_75t_SL (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;

  ICGx1_ASAP7_75t_R u_cell (
    .GCLK(GCLK),
    .ENA(ENA),
    .SE(SE),
    .CLK(CLK)
  );
endmodule
