// Merge source head

module pbx_merge_source
  import pbx_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic [7:0]            source_count,
  input  logic                  source_ready,
  output logic                  source_read,
  input  logic [ENTRY_BITS-1:0] source_data,
  input  logic                  pop,
  output logic                  head_record,
  output logic                  head_watermark,
  output logic                  head_map,
  output logic                  head_reserved,
  output logic [ENTRY_BITS-1:0] head_data,
  output logic                  buffer_record,
  output logic                  buffer_watermark,
  output logic [TAG_BITS-1:0]   buffer_tag,
  output logic                  advance,
  output logic                  fold,
  output logic [TAG_BITS-1:0]   fold_tag,
  output logic                  mark_ahead
);

  logic [7:0]            fifo_count;
  logic                  buffer_valid;
  logic [ENTRY_BITS-1:0] buffer_data;
  logic [1:0]            buffer_kind;
  logic                  next_valid;
  logic [ENTRY_BITS-1:0] next_data;
  logic                  last_valid;
  logic [ENTRY_BITS-1:0] last_data;
  logic                  next_watermark;
  logic                  last_watermark;
  logic                  head_valid;
  logic                  skip;
  logic                  stack;
  logic                  merge_marks;
  logic [1:0]            behind;
  logic [1:0]            take;

  // Read ahead of the macro
  // Keep the head in its own register in front of the three-entry prefetch.
  // The compare needs the entry after the head a cycle early to pop in every
  // cycle, and with one read in flight the prefetch's own next entry is empty.
  assign fifo_count = source_ready ? source_count : '0;

  pbx_prefetch #(
    .ADDR_BITS(7)
  ) u_prefetch (
    .clk(clk),
    .reset(reset),
    .fifo_count(fifo_count),
    .fifo_read(source_read),
    .fifo_data(source_data),
    .head_valid(buffer_valid),
    .head_data(buffer_data),
    .next_valid(next_valid),
    .next_data(next_data),
    .last_valid(last_valid),
    .last_data(last_data),
    .pop_count(take)
  );

  assign buffer_kind = buffer_data[ENTRY_KIND_LSB +: ENTRY_KIND_BITS];
  assign buffer_record = buffer_valid && buffer_kind == KIND_RECORD;
  assign buffer_watermark = buffer_valid && buffer_kind == KIND_WATERMARK;
  assign buffer_tag = buffer_data[ENTRY_TAG_LSB +: TAG_BITS];

  // Refill the head when it leaves or is empty
  assign head_valid = head_record || head_watermark || head_map || head_reserved;
  assign advance = pop || !head_valid;

  // Fold watermarks that stand behind a record head
  // A watermark in the prefetch's head behind a waiting record, and any run of
  // watermarks right behind a record that moves up, goes straight into the
  // stored watermark. Otherwise it would take the head for a cycle after the
  // record leaves, and the record behind it would leave a cycle late.
  assign next_watermark = next_valid && next_data[ENTRY_KIND_LSB +: ENTRY_KIND_BITS] == KIND_WATERMARK;
  assign last_watermark = last_valid && last_data[ENTRY_KIND_LSB +: ENTRY_KIND_BITS] == KIND_WATERMARK;
  assign behind = next_watermark ? (last_watermark ? 2'd2 : 2'd1) : 2'd0;

  assign skip = buffer_watermark && head_record && !pop;
  assign stack = advance && buffer_record && next_watermark;
  assign fold = skip || stack;

  // Keep only the last tag of a run of watermarks
  always_comb begin
    if (next_watermark && last_watermark) begin
      fold_tag = last_data[ENTRY_TAG_LSB +: TAG_BITS];
    end else if (next_watermark) begin
      fold_tag = next_data[ENTRY_TAG_LSB +: TAG_BITS];
    end else begin
      fold_tag = buffer_tag;
    end
  end

  // A watermark that moves up to the head takes the run behind it along
  assign merge_marks = advance && buffer_watermark && next_watermark;

  always_comb begin
    if (skip || (advance && (buffer_record || buffer_watermark))) begin
      take = 2'd1 + behind;
    end else if (advance && buffer_valid) begin
      take = 2'd1;
    end else begin
      take = 2'd0;
    end
  end

  // Keep the head's tag out of the stored watermark once a later one is in
  always_ff @(posedge clk) begin
    if (reset) begin
      mark_ahead <= 1'b0;
    end else if (fold) begin
      mark_ahead <= 1'b1;
    end else if (advance) begin
      mark_ahead <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_record <= 1'b0;
      head_watermark <= 1'b0;
      head_map <= 1'b0;
      head_reserved <= 1'b0;
    end else if (advance) begin
      head_record <= buffer_record;
      head_watermark <= buffer_valid && buffer_kind == KIND_WATERMARK;
      head_map <= buffer_valid && buffer_kind == KIND_MAP;
      head_reserved <= buffer_valid && buffer_kind == KIND_RESERVED;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      head_data <= buffer_data;
    end
    if (merge_marks) begin
      head_data[ENTRY_TAG_LSB +: TAG_BITS] <= fold_tag;
    end
  end

endmodule
