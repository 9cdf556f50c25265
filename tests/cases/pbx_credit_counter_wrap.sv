// Deliberate test fault: the sender credit counter wraps past 127 instead of stopping there.

module pbx_credit_counter (
  input  logic       clk,
  input  logic       reset,
  input  logic       configure,
  input  logic [6:0] configure_count,
  input  logic       add,
  input  logic [6:0] add_count,
  input  logic       spend,
  output logic [6:0] count,
  output logic       available
);

  logic [7:0] sum;

  // Sum returns and spends. The sender spends only with a credit in hand.
  assign sum = {1'b0, count} + {1'b0, add ? add_count : 7'd0} - {7'd0, spend};

  // Let a configuration win over returns and spends
  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
    end else if (configure) begin
      count <= configure_count;
    end else begin
      count <= sum[6:0];
    end
  end

  assign available = count != '0;

endmodule
