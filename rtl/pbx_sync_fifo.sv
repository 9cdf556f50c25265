// Single-clock FIFO

module pbx_sync_fifo
  import pbx_pkg::*;
#(
  parameter int ADDR_BITS = 7
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  wr_en,
  input  logic [ENTRY_BITS-1:0] wr_data,
  output logic [ADDR_BITS:0]    wr_free,
  output logic                  wr_ready,
  input  logic                  rd_en,
  output logic [ENTRY_BITS-1:0] rd_data,
  output logic [ADDR_BITS:0]    rd_count,
  output logic                  rd_ready
);

  localparam int DEPTH = 2 ** ADDR_BITS;

  logic [ADDR_BITS:0] write_pointer;
  logic [ADDR_BITS:0] write_pointer_next;
  logic [ADDR_BITS:0] read_pointer;
  logic [ADDR_BITS:0] read_pointer_next;
  logic [ADDR_BITS:0] occupancy_next;

  // Store
  if (ADDR_BITS == 6) begin : g_queue_store
    pbx_queue_store u_store (
      .write_clock(clk),
      .write_enable(wr_en),
      .write_address(write_pointer[ADDR_BITS-1:0]),
      .write_data(wr_data),
      .read_clock(clk),
      .read_enable(rd_en),
      .read_address(read_pointer[ADDR_BITS-1:0]),
      .read_data(rd_data)
    );
  end else begin : g_bucket_store
    pbx_bucket_store u_store (
      .write_clock(clk),
      .write_enable(wr_en),
      .write_address(write_pointer[ADDR_BITS-1:0]),
      .write_data(wr_data),
      .read_clock(clk),
      .read_enable(rd_en),
      .read_address(read_pointer[ADDR_BITS-1:0]),
      .read_data(rd_data)
    );
  end

  // Drop a write issued in the first cycle of a reset, so that a writer that
  // decides one cycle ahead cannot leave an entry behind a short reset
  assign write_pointer_next = write_pointer + (ADDR_BITS + 1)'(wr_en && wr_ready);
  assign read_pointer_next = read_pointer + (ADDR_BITS + 1)'(rd_en && rd_ready);
  assign occupancy_next = write_pointer_next - read_pointer_next;

  // Pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      wr_ready <= 1'b0;
      rd_ready <= 1'b0;
    end else begin
      write_pointer <= write_pointer_next;
      read_pointer <= read_pointer_next;
      wr_ready <= 1'b1;
      rd_ready <= 1'b1;
    end
  end

  // Counts include this edge's write and read. A word written at this edge
  // can be read from the next edge on, and a slot read at this edge can be
  // written from the next edge on, so the macro never sees both on one word.
  always_ff @(posedge clk) begin
    if (reset) begin
      wr_free <= '0;
      rd_count <= '0;
    end else begin
      wr_free <= (ADDR_BITS + 1)'(DEPTH) - occupancy_next;
      rd_count <= occupancy_next;
    end
  end

endmodule
