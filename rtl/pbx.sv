// Primitive bucket exchange

module pbx
  import pbx_pkg::*;
#(
  parameter int MAP_ENTRIES = 512
) (
  input  logic                   core_clk,
  input  logic                   ring_clk,
  input  logic                   scan_clk,
  input  logic                   core_rst_n,
  input  logic                   ring_rst_n,
  input  logic [1:0]             die_id,
  input  logic                   prim_valid,
  output logic                   prim_ready,
  input  logic [RECORD_BITS-1:0] prim_data,
  output logic                   bin_valid,
  input  logic                   bin_ready,
  output logic [ENTRY_BITS-1:0]  bin_data,
  input  logic [FLIT_BITS-1:0]   ring_in_flit,
  output logic [FLIT_BITS-1:0]   ring_out_flit,
  output logic                   ring_error,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic                   scan_trigger,
  input  logic [7:0]             scan_core_in,
  output logic [7:0]             scan_core_out,
  input  logic [3:0]             scan_ring_in,
  output logic [3:0]             scan_ring_out
);

  logic core_clock;
  logic ring_clock;

  logic core_block;
  logic core_reset;
  logic ring_reset_core;
  logic ring_reset;
  logic core_reset_ring;
  logic core_side_flush;
  logic ring_side_flush;

  // Ingest to buckets
  logic [7:0]            bucket_free [4];
  logic [3:0]            bucket_ready;
  logic [3:0]            bucket_write;
  logic [ENTRY_BITS-1:0] bucket_data [4];

  // Buckets to sender
  logic [7:0]            send_count [3];
  logic [2:0]            send_ready;
  logic [2:0]            send_read;
  logic [ENTRY_BITS-1:0] send_data [3];

  // Receiver to queues
  logic [2:0]            queue_write;
  logic [ENTRY_BITS-1:0] queue_data [3];
  logic [6:0]            queue_free [3];
  logic [2:0]            queue_ready;
  logic [6:0]            queue_pointer [3];
  logic [6:0]            queue_read_pointer [3];

  // Queues and loopback to merge
  logic [7:0]            source_count [4];
  logic [6:0]            queue_count [3];
  logic [3:0]            source_ready;
  logic [3:0]            source_read;
  logic [ENTRY_BITS-1:0] source_data [4];

  // Map configuration from the merge
  logic                  map_write;
  logic [8:0]            map_write_base;
  logic [127:0]          map_write_owners;

  // Clock controllers at the tree roots
  pbx_occ u_core_occ (
    .pll_clk(core_clk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_trigger(scan_trigger),
    .clock_out(core_clock)
  );

  pbx_occ u_ring_occ (
    .pll_clk(ring_clk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_trigger(scan_trigger),
    .clock_out(ring_clock)
  );

  // Resets
  pbx_reset_ctrl u_reset (
    .core_clock(core_clock),
    .ring_clock(ring_clock),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .core_block(core_block),
    .core_reset(core_reset),
    .ring_reset_core(ring_reset_core),
    .ring_reset(ring_reset),
    .core_reset_ring(core_reset_ring)
  );

  // Either reset flushes the two-clock stores
  assign core_side_flush = core_reset || ring_reset_core;
  assign ring_side_flush = ring_reset || core_reset_ring;

  // Ingest
  pbx_ingest #(
    .MAP_ENTRIES(MAP_ENTRIES)
  ) u_ingest (
    .clk(core_clock),
    .reset(core_reset),
    .block(core_block),
    .die_id(die_id),
    .prim_valid(prim_valid),
    .prim_ready(prim_ready),
    .prim_data(prim_data),
    .bucket_free(bucket_free),
    .bucket_ready(bucket_ready),
    .bucket_write(bucket_write),
    .bucket_data(bucket_data),
    .map_write(map_write),
    .map_write_base(map_write_base),
    .map_write_owners(map_write_owners)
  );

  // Remote buckets, bucket b for die (die_id + 1 + b) mod 4
  for (genvar bucket = 0; bucket < 3; bucket++) begin : g_bucket
    pbx_async_fifo #(
      .ADDR_BITS(BUCKET_ADDR_BITS)
    ) u_bucket (
      .wr_clk(core_clock),
      .wr_reset(core_side_flush),
      .wr_en(bucket_write[bucket]),
      .wr_data(bucket_data[bucket]),
      .wr_free(bucket_free[bucket]),
      .wr_ready(bucket_ready[bucket]),
      .wr_pointer(),
      .wr_read_pointer(),
      .rd_clk(ring_clock),
      .rd_reset(ring_side_flush),
      .rd_en(send_read[bucket]),
      .rd_data(send_data[bucket]),
      .rd_count(send_count[bucket]),
      .rd_ready(send_ready[bucket])
    );
  end

  // Loopback bucket
  pbx_sync_fifo #(
    .ADDR_BITS(BUCKET_ADDR_BITS)
  ) u_loopback (
    .clk(core_clock),
    .reset(core_reset),
    .wr_en(bucket_write[3]),
    .wr_data(bucket_data[3]),
    .wr_free(bucket_free[3]),
    .wr_ready(bucket_ready[3]),
    .rd_en(source_read[3]),
    .rd_data(source_data[3]),
    .rd_count(source_count[3]),
    .rd_ready(source_ready[3])
  );

  // Ingress queues, queue q from die (die_id + 1 + q) mod 4
  for (genvar queue = 0; queue < 3; queue++) begin : g_queue
    pbx_async_fifo #(
      .ADDR_BITS(QUEUE_ADDR_BITS)
    ) u_queue (
      .wr_clk(ring_clock),
      .wr_reset(ring_side_flush),
      .wr_en(queue_write[queue]),
      .wr_data(queue_data[queue]),
      .wr_free(queue_free[queue]),
      .wr_ready(queue_ready[queue]),
      .wr_pointer(queue_pointer[queue]),
      .wr_read_pointer(queue_read_pointer[queue]),
      .rd_clk(core_clock),
      .rd_reset(core_side_flush),
      .rd_en(source_read[queue]),
      .rd_data(source_data[queue]),
      .rd_count(queue_count[queue]),
      .rd_ready(source_ready[queue])
    );

    assign source_count[queue] = {1'b0, queue_count[queue]};
  end

  // Merge
  pbx_merge u_merge (
    .clk(core_clock),
    .reset(core_reset),
    .remote_reset(ring_reset_core),
    .source_count(source_count),
    .source_ready(source_ready),
    .source_read(source_read),
    .source_data(source_data),
    .map_write(map_write),
    .map_write_base(map_write_base),
    .map_write_owners(map_write_owners),
    .bin_valid(bin_valid),
    .bin_ready(bin_ready),
    .bin_data(bin_data)
  );

  // Ring sender, stop and receiver
  pbx_ring u_ring (
    .clk(ring_clock),
    .reset(ring_reset),
    .core_reset(core_reset_ring),
    .die_id(die_id),
    .ring_in_flit(ring_in_flit),
    .ring_out_flit(ring_out_flit),
    .ring_error(ring_error),
    .bucket_count(send_count),
    .bucket_ready(send_ready),
    .bucket_read(send_read),
    .bucket_data(send_data),
    .queue_write(queue_write),
    .queue_data(queue_data),
    .queue_free(queue_free),
    .queue_ready(queue_ready),
    .queue_pointer(queue_pointer),
    .queue_read_pointer(queue_read_pointer)
  );

  // Scan chains are stitched after placement
  assign scan_core_out = '0;
  assign scan_ring_out = '0;

endmodule
