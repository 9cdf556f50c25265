// Tile ownership map

module pbx_owner_map #(
  parameter int MAP_ENTRIES = 256
) (
  input  logic         clk,
  input  logic         reset,
  input  logic [1:0]   die_id,
  input  logic [4:0]   col_min,
  input  logic [4:0]   col_max,
  input  logic [4:0]   row_min,
  input  logic [4:0]   row_max,
  input  logic         map_write,
  input  logic [8:0]   map_write_base,
  input  logic [127:0] map_write_owners,
  output logic [3:0]   bucket_owner
);

  localparam int MAP_COLUMNS = (MAP_ENTRIES == 512) ? 32 : 16;
  localparam int MAP_ROWS = MAP_ENTRIES / MAP_COLUMNS;
  localparam int MAP_BLOCKS = MAP_ENTRIES / 64;

  logic                   write_pending;
  logic [8:0]             write_base;
  logic [127:0]           write_owners;
  logic [MAP_BLOCKS-1:0]  write_block;
  logic [1:0]             owner [MAP_ENTRIES];
  logic [MAP_COLUMNS-1:0] col_mask;
  logic [MAP_ROWS-1:0]    row_mask;
  logic [MAP_ROWS-1:0]    hit_row_mask;
  logic [MAP_ROWS-1:0]    row_hit [4];
  logic [3:0]             die_owner;

  // Register the map write next to the map
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= map_write;
    end
  end

  always_ff @(posedge clk) begin
    write_base <= map_write_base;
    write_owners <= map_write_owners;
  end

  // Decode the block of 64 entries
  for (genvar block = 0; block < MAP_BLOCKS; block++) begin : g_block
    assign write_block[block] = write_pending && (write_base == 9'(64 * block));
  end

  // Hold the owner fields, not reset
  for (genvar index = 0; index < MAP_ENTRIES; index++) begin : g_entry
    always_ff @(posedge clk) begin
      if (write_block[index / 64]) begin
        owner[index] <= write_owners[2 * (index % 64) +: 2];
      end
    end
  end

  // Build the range masks (stage 2)
  always_ff @(posedge clk) begin
    col_mask <= ({MAP_COLUMNS{1'b1}} << col_min) & ({MAP_COLUMNS{1'b1}} >> (5'(MAP_COLUMNS - 1) - col_max));
    row_mask <= ({MAP_ROWS{1'b1}} << row_min) & ({MAP_ROWS{1'b1}} >> (5'(MAP_ROWS - 1) - row_max));
  end

  // Reduce each row per die (stage 3)
  for (genvar die = 0; die < 4; die++) begin : g_die
    for (genvar row = 0; row < MAP_ROWS; row++) begin : g_row
      logic [MAP_COLUMNS-1:0] owned;

      for (genvar column = 0; column < MAP_COLUMNS; column++) begin : g_column
        assign owned[column] = owner[row * MAP_COLUMNS + column] == 2'(die);
      end

      always_ff @(posedge clk) begin
        row_hit[die][row] <= |(owned & col_mask);
      end
    end

    // Reduce over the rows (stage 4)
    assign die_owner[die] = |(row_hit[die] & hit_row_mask);
  end

  // Delay the row mask to stage 3
  always_ff @(posedge clk) begin
    hit_row_mask <= row_mask;
  end

  // Rotate from die order to bucket order
  for (genvar bucket = 0; bucket < 4; bucket++) begin : g_bucket
    always_ff @(posedge clk) begin
      bucket_owner[bucket] <= die_owner[die_id + 2'(bucket + 1)];
    end
  end

endmodule
