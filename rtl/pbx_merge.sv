// Draw-order merge

module pbx_merge
  import pbx_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       remote_reset,
  input  logic [7:0]                 source_count [4],
  input  logic [3:0]                 source_ready,
  output logic [3:0]                 source_read,
  input  logic [ENTRY_BITS-1:0]      source_data [4],
  output logic                       map_write,
  output logic [MAP_BASE_BITS-1:0]   map_write_base,
  output logic [MAP_OWNERS_BITS-1:0] map_write_owners,
  output logic                       bin_valid,
  input  logic                       bin_ready,
  output logic [ENTRY_BITS-1:0]      bin_data
);

  localparam int SOURCES = 4;
  localparam int LOOPBACK = 3;

  logic [SOURCES-1:0]    flush;
  logic [SOURCES-1:0]    pop;
  logic [SOURCES-1:0]    head_record;
  logic [SOURCES-1:0]    head_watermark;
  logic [SOURCES-1:0]    head_map;
  logic [SOURCES-1:0]    head_reserved;
  logic [ENTRY_BITS-1:0] head_data [SOURCES];
  logic [SOURCES-1:0]    buffer_record;
  logic [SOURCES-1:0]    buffer_watermark;
  logic [TAG_BITS-1:0]   buffer_tag [SOURCES];
  logic [SOURCES-1:0]    advance;
  logic [SOURCES-1:0]    fold;
  logic [TAG_BITS-1:0]   fold_tag [SOURCES];
  logic [SOURCES-1:0]    mark_ahead;
  logic [SOURCES-1:0]    mark_write;
  logic [TAG_BITS-1:0]   mark_tag [SOURCES];
  logic [TAG_BITS-1:0]   head_tag [SOURCES];
  logic [SOURCES-1:0]    mark_update;
  logic [SOURCES-1:0]    mark_valid;
  logic [TAG_BITS-1:0]   mark [SOURCES];
  logic [SOURCES-1:0]    oldest;
  logic [SOURCES-1:0]    selected;
  logic [SOURCES-1:0]    emit;
  logic [SOURCES-1:0]    map_take;
  logic                  output_full;
  logic [ENTRY_BITS-1:0] emit_data;
  logic [ENTRY_BITS-1:0] map_data;

  // Sources
  // The ring reset flushes the three queues
  for (genvar source = 0; source < SOURCES; source++) begin : g_source
    if (source == LOOPBACK) begin : g_loopback
      assign flush[source] = reset;
    end else begin : g_queue
      assign flush[source] = reset || remote_reset;
    end

    pbx_merge_source u_source (
      .clk(clk),
      .reset(flush[source]),
      .source_count(source_count[source]),
      .source_ready(source_ready[source]),
      .source_read(source_read[source]),
      .source_data(source_data[source]),
      .pop(pop[source]),
      .head_record(head_record[source]),
      .head_watermark(head_watermark[source]),
      .head_map(head_map[source]),
      .head_reserved(head_reserved[source]),
      .head_data(head_data[source]),
      .buffer_record(buffer_record[source]),
      .buffer_watermark(buffer_watermark[source]),
      .buffer_tag(buffer_tag[source]),
      .advance(advance[source]),
      .fold(fold[source]),
      .fold_tag(fold_tag[source]),
      .mark_ahead(mark_ahead[source])
    );

    assign head_tag[source] = head_data[source][ENTRY_TAG_LSB +: TAG_BITS];
    assign mark_tag[source] = fold[source] ? fold_tag[source] : head_tag[source];
  end

  // Pick the record that leaves
  assign selected = head_record & oldest;
  assign emit = output_full ? '0 : selected;

  // Take one map entry per cycle, lowest source first
  assign map_take = head_map & ~(head_map - 1'b1);

  // Drop every other non-record head in the cycle it arrives
  assign pop = emit | head_watermark | head_reserved | map_take;
  assign mark_update = (emit & ~mark_ahead) | head_watermark;
  assign mark_write = mark_update | fold;

  pbx_watermark_store #(
    .SOURCES(SOURCES)
  ) u_watermarks (
    .clk(clk),
    .clear(flush),
    .update(mark_write),
    .update_tag(mark_tag),
    .mark_valid(mark_valid),
    .mark(mark)
  );

  pbx_merge_compare #(
    .SOURCES(SOURCES)
  ) u_compare (
    .clk(clk),
    .flush(flush),
    .head_record(head_record),
    .head_tag(head_tag),
    .buffer_record(buffer_record),
    .buffer_watermark(buffer_watermark),
    .buffer_tag(buffer_tag),
    .mark_valid(mark_valid),
    .mark(mark),
    .advance(advance),
    .mark_update(mark_update),
    .oldest(oldest)
  );

  // Output mux
  // Select on the compare alone to keep output_full off the select, because
  // the output buffer ignores the data while it is full.
  always_comb begin
    emit_data = '0;
    map_data = '0;
    for (int source = 0; source < SOURCES; source++) begin
      emit_data |= {ENTRY_BITS{selected[source]}} & head_data[source];
      map_data |= {ENTRY_BITS{map_take[source]}} & head_data[source];
    end
  end

  pbx_skid_buffer #(
    .WIDTH(ENTRY_BITS)
  ) u_output (
    .clk(clk),
    .reset(reset),
    .in_valid(|emit),
    .in_data(emit_data),
    .full(output_full),
    .out_valid(bin_valid),
    .out_ready(bin_ready),
    .out_data(bin_data)
  );

  // Map write to the ingest
  always_ff @(posedge clk) begin
    if (reset) begin
      map_write <= 1'b0;
    end else begin
      map_write <= |map_take;
    end
  end

  always_ff @(posedge clk) begin
    map_write_base <= map_data[MAP_BASE_LSB +: MAP_BASE_BITS];
    map_write_owners <= map_data[MAP_OWNERS_LSB +: MAP_OWNERS_BITS];
  end

endmodule
