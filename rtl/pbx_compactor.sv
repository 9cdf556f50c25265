// Record compaction stage

module pbx_compactor
  import pbx_pkg::*;
#(
  parameter int MAP_COLUMNS = 16,
  parameter int MAP_ROWS = 16
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       in_valid,
  input  logic                       in_marker,
  input  logic [TAG_BITS-1:0]        in_tag,
  input  logic [VERTICES_BITS-1:0]   in_vertices,
  input  logic [ATTRIBUTES_BITS-1:0] in_attributes,
  output logic                       out_valid,
  output logic                       out_marker,
  output logic [ENTRY_BITS-1:0]      out_entry
);

  logic [4:0] col_min;
  logic [4:0] col_max;
  logic [4:0] row_min;
  logic [4:0] row_max;

  // Bound the record in tiles
  pbx_tile_bounds #(
    .LAST(MAP_COLUMNS - 1)
  ) u_columns (
    .first(in_vertices[15:6]),
    .second(in_vertices[47:38]),
    .third(in_vertices[79:70]),
    .low(col_min),
    .high(col_max)
  );

  pbx_tile_bounds #(
    .LAST(MAP_ROWS - 1)
  ) u_rows (
    .first(in_vertices[31:22]),
    .second(in_vertices[63:54]),
    .third(in_vertices[95:86]),
    .low(row_min),
    .high(row_max)
  );

  // Pass the valid bit
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // Build the record entry
  always_ff @(posedge clk) begin
    out_marker <= in_marker;
    out_entry <= {in_attributes, in_vertices, row_max, row_min, col_max, col_min, KIND_RECORD, in_tag};
  end

endmodule
