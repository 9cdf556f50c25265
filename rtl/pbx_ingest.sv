// Primitive ingest

module pbx_ingest
  import pbx_pkg::*;
#(
  parameter int MAP_ENTRIES = 256
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   block,
  input  logic [1:0]             die_id,
  input  logic                   prim_valid,
  output logic                   prim_ready,
  input  logic [RECORD_BITS-1:0] prim_data,
  input  logic [7:0]             bucket_free [4],
  input  logic [3:0]             bucket_ready,
  output logic [3:0]             bucket_write,
  output logic [ENTRY_BITS-1:0]  bucket_data [4],
  input  logic                   map_write,
  input  logic [8:0]             map_write_base,
  input  logic [127:0]           map_write_owners
);

  localparam int MAP_COLUMNS = (MAP_ENTRIES == 512) ? 32 : 16;
  localparam int MAP_ROWS = MAP_ENTRIES / MAP_COLUMNS;

  // A record accepted at edge k+1 is written into its buckets at edge k+7, and the free
  // counts sampled for prim_ready at edge k miss the writes of edges k to k+7.
  localparam int HEADROOM = 8;

  logic                       in_valid;
  logic                       in_ready;
  logic                       in_marker;
  logic [TAG_BITS-1:0]        in_tag;
  logic [VERTICES_BITS-1:0]   in_vertices;
  logic [ATTRIBUTES_BITS-1:0] in_attributes;
  logic [3:0]                 room;
  logic                       stage1_valid;
  logic                       stage1_marker;
  logic [ENTRY_BITS-1:0]      stage1_entry;
  logic                       stage2_valid;
  logic                       stage2_marker;
  logic [ENTRY_BITS-1:0]      stage2_entry;
  logic                       stage3_valid;
  logic                       stage3_marker;
  logic [ENTRY_BITS-1:0]      stage3_entry;
  logic                       stage4_valid;
  logic                       stage4_marker;
  logic [ENTRY_BITS-1:0]      stage4_entry;
  logic [3:0]                 stage4_owner;

  // Register the record at the pins
  always_ff @(posedge clk) begin
    in_valid <= prim_valid;
    in_tag <= prim_data[RECORD_TAG_LSB +: TAG_BITS];
    in_marker <= prim_data[RECORD_MARKER_BIT];
    in_vertices <= prim_data[RECORD_VERTICES_LSB +: VERTICES_BITS];
    in_attributes <= prim_data[RECORD_ATTRIBUTES_LSB +: ATTRIBUTES_BITS];
  end

  // Check the room in every bucket
  for (genvar bucket = 0; bucket < 4; bucket++) begin : g_room
    assign room[bucket] = bucket_free[bucket] >= 8'(HEADROOM);
  end

  // Drive prim_ready from a register
  always_ff @(posedge clk) begin
    if (reset) begin
      prim_ready <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      prim_ready <= !block && (&bucket_ready) && (&room);
      in_ready <= prim_ready;
    end
  end

  // Compact the record (stage 1)
  pbx_compactor #(
    .MAP_COLUMNS(MAP_COLUMNS),
    .MAP_ROWS(MAP_ROWS)
  ) u_compactor (
    .clk(clk),
    .reset(reset),
    .in_valid(in_valid && in_ready),
    .in_marker(in_marker),
    .in_tag(in_tag),
    .in_vertices(in_vertices),
    .in_attributes(in_attributes),
    .out_valid(stage1_valid),
    .out_marker(stage1_marker),
    .out_entry(stage1_entry)
  );

  // Look up the owners (stages 2 to 4)
  pbx_owner_map #(
    .MAP_ENTRIES(MAP_ENTRIES)
  ) u_owner_map (
    .clk(clk),
    .reset(reset),
    .die_id(die_id),
    .col_min(stage1_entry[ENTRY_COL_MIN_LSB +: RANGE_BITS]),
    .col_max(stage1_entry[ENTRY_COL_MAX_LSB +: RANGE_BITS]),
    .row_min(stage1_entry[ENTRY_ROW_MIN_LSB +: RANGE_BITS]),
    .row_max(stage1_entry[ENTRY_ROW_MAX_LSB +: RANGE_BITS]),
    .map_write(map_write),
    .map_write_base(map_write_base),
    .map_write_owners(map_write_owners),
    .bucket_owner(stage4_owner)
  );

  // Carry the entry alongside the mask
  always_ff @(posedge clk) begin
    if (reset) begin
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_marker <= stage1_marker;
    stage2_entry <= stage1_entry;
    stage3_marker <= stage2_marker;
    stage3_entry <= stage2_entry;
    stage4_marker <= stage3_marker;
    stage4_entry <= stage3_entry;
  end

  // Write the buckets (stage 5)
  pbx_bucket_writer u_bucket_writer (
    .clk(clk),
    .reset(reset),
    .block(block),
    .bucket_free(bucket_free),
    .bucket_ready(bucket_ready),
    .probe_tag(stage3_entry[ENTRY_TAG_LSB +: TAG_BITS]),
    .valid(stage4_valid),
    .marker(stage4_marker),
    .entry(stage4_entry),
    .owner(stage4_owner),
    .bucket_write(bucket_write),
    .bucket_data(bucket_data)
  );

endmodule
