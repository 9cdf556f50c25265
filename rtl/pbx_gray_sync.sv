// Gray pointer synchronizer

module pbx_gray_sync #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  for (genvar index = 0; index < WIDTH; index++) begin : g_bit
    pbx_sync_bit u_sync (
      .clk(clk),
      .data_in(data_in[index]),
      .data_out(data_out[index])
    );
  end

endmodule
