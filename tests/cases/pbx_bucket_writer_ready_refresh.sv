// Deliberate test fault: the idle refresh is written only while every bucket has room for a record.

module pbx_bucket_writer
  import pbx_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  block,
  input  logic [7:0]            bucket_free [4],
  input  logic [3:0]            bucket_ready,
  input  logic [TAG_BITS-1:0]   probe_tag,
  input  logic                  valid,
  input  logic                  marker,
  input  logic [ENTRY_BITS-1:0] entry,
  input  logic [3:0]            owner,
  output logic [3:0]            bucket_write,
  output logic [ENTRY_BITS-1:0] bucket_data [4]
);

  logic [TAG_BITS-1:0] last_tag [4];
  logic [3:0]          last_known;
  logic [TAG_BITS-1:0] last_accepted;
  logic                have_last;
  logic [7:0]          idle_count;
  logic [3:0]          gap_ok;
  logic [TAG_BITS-1:0] tag;
  logic [TAG_BITS-1:0] write_tag;
  logic                refresh;
  logic [3:0]          empty;
  logic [3:0]          allowed;
  logic [3:0]          record;
  logic [3:0]          watermark;
  logic [3:0]          write_next;

  // Test for a gap of at least 32 tags
  function automatic logic gap_at_least_32(logic [TAG_BITS-1:0] a, logic [TAG_BITS-1:0] b);
    logic [TAG_BITS-1:0] difference;
    difference = a - b;
    return !difference[TAG_BITS-1] && (difference[TAG_BITS-2:5] != '0);
  endfunction

  assign tag = entry[ENTRY_TAG_LSB +: TAG_BITS];

  // Choose the writes of this cycle
  assign refresh = !valid && have_last && (idle_count == 8'd255) && bucket_free[0] >= 8'd8 && bucket_free[1] >= 8'd8
                   && bucket_free[2] >= 8'd8 && bucket_free[3] >= 8'd8;
  assign write_tag = valid ? tag : last_accepted;

  for (genvar bucket = 0; bucket < 4; bucket++) begin : g_bucket
    // Treat a bucket written last cycle as busy, because its free count does not show
    // that write yet.
    assign empty[bucket] = (bucket_free[bucket] == 8'd128) && !bucket_write[bucket];

    // Stop remote writes as soon as a reset is requested, because their write side goes
    // not-ready one cycle later. The loopback keeps its entries through a ring reset.
    if (bucket == 3) begin : g_loopback
      assign allowed[bucket] = bucket_ready[bucket];
    end else begin : g_remote
      assign allowed[bucket] = bucket_ready[bucket] && !block;
    end

    assign record[bucket] = valid && !marker && owner[bucket];
    assign watermark[bucket] = (valid && (marker || (!owner[bucket] && empty[bucket] && gap_ok[bucket])))
                             || (refresh && empty[bucket]);
    assign write_next[bucket] = allowed[bucket] && (record[bucket] || watermark[bucket]);

    always_ff @(posedge clk) begin
      if (reset) begin
        bucket_write[bucket] <= 1'b0;
        last_known[bucket] <= 1'b0;
      end else begin
        bucket_write[bucket] <= write_next[bucket];
        last_known[bucket] <= last_known[bucket] || write_next[bucket];
      end
    end

    // Load the entry or a watermark
    always_ff @(posedge clk) begin
      bucket_data[bucket][ENTRY_TAG_LSB +: TAG_BITS] <= write_tag;
      bucket_data[bucket][ENTRY_KIND_LSB +: ENTRY_KIND_BITS] <= record[bucket] ? KIND_RECORD : KIND_WATERMARK;
      bucket_data[bucket][ENTRY_BITS-1:ENTRY_COL_MIN_LSB] <= record[bucket] ? entry[ENTRY_BITS-1:ENTRY_COL_MIN_LSB] : '0;
    end

    // Track the last tag written
    always_ff @(posedge clk) begin
      if (write_next[bucket]) begin
        last_tag[bucket] <= write_tag;
      end
    end

    // Compare the next record one stage early. After a write the bucket is not
    // empty in the next cycle, so a compare against the old last tag is never used.
    always_ff @(posedge clk) begin
      gap_ok[bucket] <= !last_known[bucket] || gap_at_least_32(probe_tag, last_tag[bucket]);
    end
  end

  // Track the last accepted tag
  always_ff @(posedge clk) begin
    if (valid) begin
      last_accepted <= tag;
    end
  end

  // Count idle cycles for the refresh
  always_ff @(posedge clk) begin
    if (reset) begin
      have_last <= 1'b0;
      idle_count <= '0;
    end else begin
      have_last <= have_last || valid;
      if (valid || refresh) begin
        idle_count <= '0;
      end else begin
        idle_count <= idle_count + 8'd1;
      end
    end
  end

endmodule
