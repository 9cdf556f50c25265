// Deliberate test fault: the stored watermarks stay valid through a reset of the merge.

module pbx_watermark_store
  import pbx_pkg::*;
#(
  parameter int SOURCES = 4
) (
  input  logic                clk,
  input  logic [SOURCES-1:0]  clear,
  input  logic [SOURCES-1:0]  update,
  input  logic [TAG_BITS-1:0] update_tag [SOURCES],
  output logic [SOURCES-1:0]  mark_valid,
  output logic [TAG_BITS-1:0] mark [SOURCES]
);

  for (genvar source = 0; source < SOURCES; source++) begin : g_source
    // Take the tag of a record or watermark that leaves the head
    always_ff @(posedge clk) begin
      if (update[source]) begin
        mark_valid[source] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (update[source]) begin
        mark[source] <= update_tag[source];
      end
    end
  end

endmodule
