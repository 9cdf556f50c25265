// Ring stop, centre stage

module pbx_ring_stage_r2
  import pbx_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic [1:0]            die_id,
  input  logic [FLIT_BITS-1:0]  in_flit,
  input  logic                  in_slot_keep,
  input  logic                  in_config_mine,
  input  logic                  in_credit_keep,
  input  logic                  in_credit_mine,
  input  logic                  in_hungry_keep,
  output logic [FLIT_BITS-1:0]  flit,
  output logic                  config_mine,
  output logic                  credit_keep,
  output logic                  credit_mine,
  input  logic                  local_valid,
  input  logic [1:0]            local_destination,
  input  logic [ENTRY_BITS-1:0] local_entry,
  input  logic                  fill_valid,
  input  logic [1:0]            fill_to,
  input  logic [6:0]            fill_count,
  input  logic                  hungry,
  output logic [FLIT_BITS-1:0]  out_flit
);

  localparam int CREDIT_FIELD_BITS = FLIT_HUNGRY_VALID_BIT - FLIT_CREDIT_VALID_BIT;
  localparam int HUNGRY_FIELD_BITS = FLIT_RESERVED_LSB - FLIT_HUNGRY_VALID_BIT;
  localparam int RESERVED_BITS = HEADER_BITS - FLIT_RESERVED_LSB;

  logic                         slot_keep;
  logic                         hungry_keep;
  logic [CREDIT_FIELD_BITS-1:0] fill_field;
  logic [HUNGRY_FIELD_BITS-1:0] hungry_field;

  // Hold the flit and its decode
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_keep <= 1'b0;
      config_mine <= 1'b0;
      credit_keep <= 1'b0;
      credit_mine <= 1'b0;
      hungry_keep <= 1'b0;
    end else begin
      slot_keep <= in_slot_keep;
      config_mine <= in_config_mine;
      credit_keep <= in_credit_keep;
      credit_mine <= in_credit_mine;
      hungry_keep <= in_hungry_keep;
    end
  end

  always_ff @(posedge clk) begin
    flit <= in_flit;
  end

  // Build this die's credit and hungry fields
  assign fill_field = {fill_count, die_id, fill_to, 1'b1};
  assign hungry_field = {die_id, 1'b1};

  // Keep a passing flit, else put the local flit into the free slot
  always_comb begin
    out_flit = '0;

    if (slot_keep) begin
      out_flit[FLIT_KIND_LSB +: 6] = flit[FLIT_KIND_LSB +: 6];
      out_flit[FLIT_RESERVED_LSB +: RESERVED_BITS] = flit[FLIT_RESERVED_LSB +: RESERVED_BITS];
      out_flit[FLIT_ENTRY_LSB +: ENTRY_BITS] = flit[FLIT_ENTRY_LSB +: ENTRY_BITS];
    end else if (local_valid) begin
      out_flit[FLIT_KIND_LSB +: 2] = FLIT_ENTRY;
      out_flit[FLIT_DESTINATION_LSB +: 2] = local_destination;
      out_flit[FLIT_SOURCE_LSB +: 2] = die_id;
      out_flit[FLIT_ENTRY_LSB +: ENTRY_BITS] = local_entry;
    end

    if (credit_keep) begin
      out_flit[FLIT_CREDIT_VALID_BIT +: CREDIT_FIELD_BITS] = flit[FLIT_CREDIT_VALID_BIT +: CREDIT_FIELD_BITS];
    end else if (fill_valid) begin
      out_flit[FLIT_CREDIT_VALID_BIT +: CREDIT_FIELD_BITS] = fill_field;
    end

    if (hungry_keep) begin
      out_flit[FLIT_HUNGRY_VALID_BIT +: HUNGRY_FIELD_BITS] = flit[FLIT_HUNGRY_VALID_BIT +: HUNGRY_FIELD_BITS];
    end else if (hungry) begin
      out_flit[FLIT_HUNGRY_VALID_BIT +: HUNGRY_FIELD_BITS] = hungry_field;
    end
  end

endmodule
