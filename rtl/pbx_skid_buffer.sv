// Two-entry output buffer

module pbx_skid_buffer #(
  parameter int WIDTH = 192
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             full,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             transfer;
  logic [WIDTH-1:0] spare_data;
  logic             load_out;
  logic             load_spare;

  assign transfer = out_valid && out_ready;

  // Spare entry catches a write while the output stalls
  assign load_out = !full && (!out_valid || transfer);
  assign load_spare = !full && out_valid && !transfer;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      full <= 1'b0;
    end else if (full) begin
      full <= !transfer;
    end else if (load_out) begin
      out_valid <= in_valid;
    end else begin
      full <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (full && transfer) begin
      out_data <= spare_data;
    end else if (load_out && in_valid) begin
      out_data <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (load_spare && in_valid) begin
      spare_data <= in_data;
    end
  end

endmodule
