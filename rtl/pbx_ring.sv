// Ring sender, stop and receiver

module pbx_ring
  import pbx_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  core_reset,
  input  logic [1:0]            die_id,
  input  logic [FLIT_BITS-1:0]  ring_in_flit,
  output logic [FLIT_BITS-1:0]  ring_out_flit,
  output logic                  ring_error,
  input  logic [7:0]            bucket_count [3],
  input  logic [2:0]            bucket_ready,
  output logic [2:0]            bucket_read,
  input  logic [ENTRY_BITS-1:0] bucket_data [3],
  output logic [2:0]            queue_write,
  output logic [ENTRY_BITS-1:0] queue_data [3],
  input  logic [6:0]            queue_free [3],
  input  logic [2:0]            queue_ready,
  input  logic [6:0]            queue_pointer [3],
  input  logic [6:0]            queue_read_pointer [3]
);

  // R1 decode
  logic [FLIT_BITS-1:0]  r1_flit;
  logic                  r1_slot_keep;
  logic                  r1_entry_mine;
  logic                  r1_config_mine;
  logic                  r1_flit_error;
  logic                  r1_credit_keep;
  logic                  r1_credit_mine;
  logic                  r1_hungry_keep;

  // R2 fields
  logic [FLIT_BITS-1:0]  r2_flit;
  logic                  r2_config_mine;
  logic                  r2_credit_keep;
  logic                  r2_credit_mine;
  logic [FLIT_BITS-1:0]  r3_flit;

  // Sender and receiver to R2
  logic                  local_valid;
  logic [1:0]            local_destination;
  logic [ENTRY_BITS-1:0] local_entry;
  logic                  hungry;
  logic                  fill_valid;
  logic [1:0]            fill_to;
  logic [6:0]            fill_count;

  // West edge
  pbx_ring_stage_r1 u_r1 (
    .clk(clk),
    .reset(reset),
    .die_id(die_id),
    .ring_in_flit(ring_in_flit),
    .flit(r1_flit),
    .slot_keep(r1_slot_keep),
    .entry_mine(r1_entry_mine),
    .config_mine(r1_config_mine),
    .flit_error(r1_flit_error),
    .credit_keep(r1_credit_keep),
    .credit_mine(r1_credit_mine),
    .hungry_keep(r1_hungry_keep)
  );

  // Centre
  pbx_ring_stage_r2 u_r2 (
    .clk(clk),
    .reset(reset),
    .die_id(die_id),
    .in_flit(r1_flit),
    .in_slot_keep(r1_slot_keep),
    .in_config_mine(r1_config_mine),
    .in_credit_keep(r1_credit_keep),
    .in_credit_mine(r1_credit_mine),
    .in_hungry_keep(r1_hungry_keep),
    .flit(r2_flit),
    .config_mine(r2_config_mine),
    .credit_keep(r2_credit_keep),
    .credit_mine(r2_credit_mine),
    .local_valid(local_valid),
    .local_destination(local_destination),
    .local_entry(local_entry),
    .fill_valid(fill_valid),
    .fill_to(fill_to),
    .fill_count(fill_count),
    .hungry(hungry),
    .out_flit(r3_flit)
  );

  // East edge
  pbx_ring_stage_r3 u_r3 (
    .clk(clk),
    .reset(reset),
    .flit(r3_flit),
    .ring_out_flit(ring_out_flit)
  );

  // Sender and receiver, next to R2
  pbx_sender u_sender (
    .clk(clk),
    .reset(reset),
    .die_id(die_id),
    .bucket_count(bucket_count),
    .bucket_ready(bucket_ready),
    .bucket_read(bucket_read),
    .bucket_data(bucket_data),
    .slot_free(!r1_slot_keep),
    .throttle(r1_hungry_keep),
    .credit_add(r2_credit_mine),
    .credit_from(r2_flit[FLIT_CREDIT_FROM_LSB +: 2]),
    .credit_count(r2_flit[FLIT_CREDIT_COUNT_LSB +: CREDIT_COUNT_BITS]),
    .configure(r2_config_mine),
    .configure_entry(r2_flit[FLIT_ENTRY_LSB +: ENTRY_BITS]),
    .local_valid(local_valid),
    .local_destination(local_destination),
    .local_entry(local_entry),
    .hungry(hungry)
  );

  pbx_receiver u_receiver (
    .clk(clk),
    .reset(reset),
    .core_reset(core_reset),
    .die_id(die_id),
    .entry_mine(r1_entry_mine),
    .entry_source(r1_flit[FLIT_SOURCE_LSB +: 2]),
    .entry_kind(r1_flit[FLIT_ENTRY_LSB + ENTRY_KIND_LSB +: ENTRY_KIND_BITS]),
    .flit_error(r1_flit_error),
    .entry_data(r2_flit[FLIT_ENTRY_LSB +: ENTRY_BITS]),
    .credit_free(!r2_credit_keep),
    .fill_valid(fill_valid),
    .fill_to(fill_to),
    .fill_count(fill_count),
    .ring_error(ring_error),
    .queue_write(queue_write),
    .queue_data(queue_data),
    .queue_free(queue_free),
    .queue_ready(queue_ready),
    .queue_pointer(queue_pointer),
    .queue_read_pointer(queue_read_pointer)
  );

endmodule
