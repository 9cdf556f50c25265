// Tile bounds on one axis

module pbx_tile_bounds #(
  parameter int LAST = 15
) (
  input  logic [9:0] first,
  input  logic [9:0] second,
  input  logic [9:0] third,
  output logic [4:0] low,
  output logic [4:0] high
);

  logic [4:0] first_tile;
  logic [4:0] second_tile;
  logic [4:0] third_tile;
  logic       first_below_second;
  logic       first_below_third;
  logic       second_below_third;

  // Clamp each vertex to the last tile
  assign first_tile = (first > 10'(LAST)) ? 5'(LAST) : first[4:0];
  assign second_tile = (second > 10'(LAST)) ? 5'(LAST) : second[4:0];
  assign third_tile = (third > 10'(LAST)) ? 5'(LAST) : third[4:0];

  // Compare all pairs at once
  assign first_below_second = first_tile < second_tile;
  assign first_below_third = first_tile < third_tile;
  assign second_below_third = second_tile < third_tile;

  // Select minimum and maximum
  always_comb begin
    if (first_below_second && first_below_third) begin
      low = first_tile;
    end else if (second_below_third) begin
      low = second_tile;
    end else begin
      low = third_tile;
    end

    if (!first_below_second && !first_below_third) begin
      high = first_tile;
    end else if (!second_below_third) begin
      high = second_tile;
    end else begin
      high = third_tile;
    end
  end

endmodule
