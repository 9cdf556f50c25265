// Ring sender

module pbx_sender
  import pbx_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic [1:0]            die_id,
  input  logic [7:0]            bucket_count [3],
  input  logic [2:0]            bucket_ready,
  output logic [2:0]            bucket_read,
  input  logic [ENTRY_BITS-1:0] bucket_data [3],
  input  logic                  slot_free,
  input  logic                  throttle,
  input  logic                  credit_add,
  input  logic [1:0]            credit_from,
  input  logic [6:0]            credit_count,
  input  logic                  configure,
  input  logic [ENTRY_BITS-1:0] configure_entry,
  output logic                  local_valid,
  output logic [1:0]            local_destination,
  output logic [ENTRY_BITS-1:0] local_entry,
  output logic                  hungry
);

  localparam int WATERMARK_WAIT = 64;
  localparam int HUNGRY_WAIT = 32;
  localparam int THROTTLE_RUN = 7;

  logic [1:0]            destination [3];
  logic [2:0]            head_valid;
  logic [ENTRY_BITS-1:0] head_data [3];
  logic [2:0]            head_watermark;
  logic [6:0]            head_wait [3];
  logic [2:0]            aged;
  logic [2:0]            credit_available;
  logic [2:0]            servable;
  logic [2:0]            record_servable;
  logic [2:0]            eligible;
  logic [2:0]            pick;
  logic [1:0]            pick_index;
  logic [1:0]            last_served;
  logic                  held_back;
  logic                  send;
  logic [2:0]            run;
  logic [5:0]            waited;

  for (genvar bucket = 0; bucket < 3; bucket++) begin : g_bucket
    logic [6:0] configure_count;
    logic [6:0] configure_field;

    assign destination[bucket] = die_id + 2'(bucket + 1);

    // Read ahead of the bucket, flushed when the store stops
    pbx_prefetch #(
      .ADDR_BITS(BUCKET_ADDR_BITS)
    ) u_prefetch (
      .clk(clk),
      .reset(reset || !bucket_ready[bucket]),
      .fifo_count(bucket_count[bucket]),
      .fifo_read(bucket_read[bucket]),
      .fifo_data(bucket_data[bucket]),
      .head_valid(head_valid[bucket]),
      .head_data(head_data[bucket]),
      .next_valid(),
      .next_data(),
      .last_valid(),
      .last_data(),
      .pop_count({1'b0, pick[bucket] && send})
    );

    assign head_watermark[bucket] = head_data[bucket][ENTRY_KIND_LSB +: ENTRY_KIND_BITS] == KIND_WATERMARK;

    // Count how long a watermark has waited at the head
    always_ff @(posedge clk) begin
      if (reset || !head_valid[bucket] || !head_watermark[bucket] || (pick[bucket] && send)) begin
        head_wait[bucket] <= '0;
      end else if (!aged[bucket]) begin
        head_wait[bucket] <= head_wait[bucket] + 7'd1;
      end
    end

    assign aged[bucket] = head_wait[bucket] == 7'(WATERMARK_WAIT);

    // Count credits toward the bucket's die
    assign configure_field = configure_entry[CONFIG_CREDIT_STRIDE * destination[bucket] +: 7];
    assign configure_count = configure_field > 7'(MAX_CONFIG_CREDITS) ? 7'(MAX_CONFIG_CREDITS) : configure_field;

    pbx_credit_counter u_credit (
      .clk(clk),
      .reset(reset),
      .configure(configure),
      .configure_count(configure_count),
      .add(credit_add && credit_from == destination[bucket]),
      .add_count(credit_count),
      .spend(pick[bucket] && send),
      .count(),
      .available(credit_available[bucket])
    );
  end

  // Hold watermarks back while a record can use the slot
  assign servable = head_valid & bucket_ready & credit_available;
  assign record_servable = servable & ~head_watermark;
  assign eligible = record_servable != '0 ? servable & (~head_watermark | aged) : servable;

  // Pick round-robin after the bucket served last
  always_comb begin
    pick = '0;
    pick_index = '0;
    for (int offset = 3; offset >= 1; offset--) begin
      int bucket;
      bucket = int'(last_served) + offset;
      if (bucket >= 3) begin
        bucket = bucket - 3;
      end
      if (eligible[bucket]) begin
        pick = 3'b001 << bucket;
        pick_index = 2'(bucket);
      end
    end
  end

  // Decide one cycle ahead for the slot that R1 holds now. Its kind and
  // hungry field are known a cycle before it reaches R2, which lets the
  // local flit wait in a register.
  assign held_back = throttle && run == 3'(THROTTLE_RUN);
  assign send = slot_free && eligible != '0 && !held_back;

  always_ff @(posedge clk) begin
    if (reset) begin
      local_valid <= 1'b0;
      last_served <= 2'd2;
    end else begin
      local_valid <= send;
      if (send) begin
        last_served <= pick_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      local_destination <= destination[pick_index];
      local_entry <= head_data[pick_index];
    end
  end

  // Count injections since the last free slot left empty
  always_ff @(posedge clk) begin
    if (reset) begin
      run <= '0;
    end else if (send) begin
      if (run != 3'(THROTTLE_RUN)) begin
        run <= run + 3'd1;
      end
    end else if (slot_free) begin
      run <= '0;
    end
  end

  // Turn hungry once a ready flit has waited 32 cycles for a slot. Clear it
  // also when no bucket can be served, because the die is then not waiting
  // for the ring.
  always_ff @(posedge clk) begin
    if (reset || send || servable == '0) begin
      waited <= '0;
      hungry <= 1'b0;
    end else begin
      if (waited != 6'(HUNGRY_WAIT)) begin
        waited <= waited + 6'd1;
      end
      if (waited == 6'(HUNGRY_WAIT - 1)) begin
        hungry <= 1'b1;
      end
    end
  end

endmodule
