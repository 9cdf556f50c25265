// Ring stop, east stage

module pbx_ring_stage_r3
  import pbx_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic [FLIT_BITS-1:0] flit,
  output logic [FLIT_BITS-1:0] ring_out_flit
);

  // Send idle flits while the ring is reset
  always_ff @(posedge clk) begin
    if (reset) begin
      ring_out_flit <= '0;
    end else begin
      ring_out_flit <= flit;
    end
  end

endmodule
