// Bucket store, 128 x 192

module pbx_bucket_store
  import pbx_pkg::*;
(
  input  logic                  write_clock,
  input  logic                  write_enable,
  input  logic [6:0]            write_address,
  input  logic [ENTRY_BITS-1:0] write_data,
  input  logic                  read_clock,
  input  logic                  read_enable,
  input  logic [6:0]            read_address,
  output logic [ENTRY_BITS-1:0] read_data
);

  // Three macros side by side, each holding 64 bits of the entry
  for (genvar slice = 0; slice < 3; slice++) begin : g_slice
    fakeregfile_128x64 u_macro (
      .wclk(write_clock),
      .rclk(read_clock),
      .wen_in(write_enable),
      .ren_in(read_enable),
      .waddr_in(write_address),
      .raddr_in(read_address),
      .wdata_in(write_data[64*slice +: 64]),
      .wmask_in({64{1'b1}}),
      .rdata_out(read_data[64*slice +: 64])
    );
  end

endmodule
