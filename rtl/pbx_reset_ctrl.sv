// Reset synchronizers

module pbx_reset_ctrl (
  input  logic core_clock,
  input  logic ring_clock,
  input  logic core_rst_n,
  input  logic ring_rst_n,
  output logic core_block,
  output logic core_reset,
  output logic ring_reset_core,
  output logic ring_reset,
  output logic core_reset_ring
);

  logic core_released;
  logic ring_released_core;
  logic ring_released;
  logic core_released_ring;

  // Synchronize both pins into both domains, on assertion and on release
  pbx_sync_bit u_core_sync (
    .clk(core_clock),
    .data_in(core_rst_n),
    .data_out(core_released)
  );

  pbx_sync_bit u_ring_core_sync (
    .clk(core_clock),
    .data_in(ring_rst_n),
    .data_out(ring_released_core)
  );

  pbx_sync_bit u_ring_sync (
    .clk(ring_clock),
    .data_in(ring_rst_n),
    .data_out(ring_released)
  );

  pbx_sync_bit u_core_ring_sync (
    .clk(ring_clock),
    .data_in(core_rst_n),
    .data_out(core_released_ring)
  );

  // Block the primitive link as soon as either request is seen
  assign core_block = !core_released || !ring_released_core;
  assign ring_reset_core = !ring_released_core;
  assign ring_reset = !ring_released;
  assign core_reset_ring = !core_released_ring;

  // Reset the CORE logic one cycle later, so that prim_ready, which is
  // registered from the block, is low before the ingest is reset
  always_ff @(posedge core_clock) begin
    core_reset <= !core_released;
  end

endmodule
