// Ring receiver

module pbx_receiver
  import pbx_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  core_reset,
  input  logic [1:0]            die_id,
  input  logic                  entry_mine,
  input  logic [1:0]            entry_source,
  input  logic [1:0]            entry_kind,
  input  logic                  flit_error,
  input  logic [ENTRY_BITS-1:0] entry_data,
  input  logic                  credit_free,
  output logic                  fill_valid,
  output logic [1:0]            fill_to,
  output logic [6:0]            fill_count,
  output logic                  ring_error,
  output logic [2:0]            queue_write,
  output logic [ENTRY_BITS-1:0] queue_data [3],
  input  logic [6:0]            queue_free [3],
  input  logic [2:0]            queue_ready,
  input  logic [6:0]            queue_pointer [3],
  input  logic [6:0]            queue_read_pointer [3]
);

  localparam int CREDIT_INTERVAL = 4;

  logic [1:0] queue_index;
  logic       creditable;
  logic [2:0] stopped;
  logic [2:0] overflow;
  logic [2:0] write_pending;
  logic [2:0] pending_creditable;
  logic [2:0] store_flush;
  logic [6:0] owed [3];
  logic [2:0] owed_candidate;
  logic       offer_valid;
  logic [1:0] offer_queue;
  logic       offer_valid_next;
  logic [1:0] offer_queue_next;
  logic [1:0] turn;
  logic [1:0] turn_next;
  logic [1:0] pause;

  // Find the source's queue and whether the entry earns a credit
  assign queue_index = entry_source - die_id - 2'd1;
  assign creditable = entry_kind == KIND_RECORD || entry_kind == KIND_WATERMARK;

  for (genvar queue = 0; queue < 3; queue++) begin : g_queue
    logic       arriving;
    logic       room;
    logic       accept;
    logic       early_drop;
    logic       late_drop;
    logic [6:0] distance;
    logic       scan_one;
    logic       scan_two;
    logic [5:0] scan_slot;
    logic [1:0] freed;
    logic [1:0] freed_count;
    logic [6:0] credited;
    logic [6:0] credit_pointer;
    logic [6:0] queued;
    logic [63:0] creditable_slot;

    assign queue_data[queue] = entry_data;

    // Take the flit at R1 and write it from R2
    assign arriving = entry_mine && queue_index == 2'(queue);
    assign stopped[queue] = core_reset || store_flush[queue];
    assign room = queue_ready[queue] && queue_free[queue] > 7'(queue_write[queue]);
    assign accept = arriving && !stopped[queue] && room;
    assign overflow[queue] = arriving && !stopped[queue] && !room;
    assign early_drop = arriving && stopped[queue] && creditable;

    always_ff @(posedge clk) begin
      if (reset) begin
        write_pending[queue] <= 1'b0;
      end else begin
        write_pending[queue] <= accept;
      end
    end

    always_ff @(posedge clk) begin
      pending_creditable[queue] <= creditable;
    end

    // Drop the entry if the store stops between decision and write
    assign queue_write[queue] = write_pending[queue] && queue_ready[queue];
    assign late_drop = write_pending[queue] && !queue_ready[queue] && pending_creditable[queue];

    // Treat the queue as stopped from either reset until the store runs
    // again. Its flush ends some ring cycles after R1 takes flits, and the
    // entries that arrive meanwhile are dropped and credited, not taken as
    // overflow.
    always_ff @(posedge clk) begin
      if (reset || core_reset) begin
        store_flush[queue] <= 1'b1;
      end else if (queue_ready[queue]) begin
        store_flush[queue] <= 1'b0;
      end
    end

    // Mark each written slot
    always_ff @(posedge clk) begin
      if (queue_write[queue]) begin
        creditable_slot[queue_pointer[queue][5:0]] <= pending_creditable[queue];
      end
    end

    // Walk up to two freed slots per cycle behind the read pointer. The
    // pointers mean nothing while the store is stopped.
    assign distance = queue_read_pointer[queue] - credit_pointer;
    assign scan_one = queue_ready[queue] && distance != '0;
    assign scan_two = queue_ready[queue] && distance[6:1] != '0;
    assign scan_slot = credit_pointer[5:0];
    assign freed = 2'(scan_one && creditable_slot[scan_slot]) + 2'(scan_two && creditable_slot[scan_slot + 6'd1]);

    // Count the freed slots a cycle later, to keep the slot mux off the adders
    always_ff @(posedge clk) begin
      if (reset) begin
        freed_count <= '0;
      end else begin
        freed_count <= freed;
      end
    end

    // Track the scan and the creditable entries not yet counted
    always_ff @(posedge clk) begin
      if (reset || !queue_ready[queue]) begin
        credit_pointer <= '0;
        queued <= '0;
      end else begin
        credit_pointer <= credit_pointer + 7'(scan_one) + 7'(scan_two);
        queued <= queued + 7'(queue_write[queue] && pending_creditable[queue]) - 7'(freed_count);
      end
    end

    // Credit everything still queued when the store stops, counted or not.
    // Its pointers return to zero before it runs again.
    assign credited = queue_ready[queue] ? 7'(freed_count) : queued;

    // Keep owed credits through a CORE reset
    always_ff @(posedge clk) begin
      if (reset) begin
        owed[queue] <= '0;
      end else begin
        owed[queue] <= (fill_valid && offer_queue == 2'(queue) ? 7'd0 : owed[queue])
          + credited + 7'(early_drop) + 7'(late_drop);
      end
    end

    assign owed_candidate[queue] = owed[queue] != '0 && !(fill_valid && offer_queue == 2'(queue));
  end

  // Hold the error until the ring reset
  always_ff @(posedge clk) begin
    if (reset) begin
      ring_error <= 1'b0;
    end else if (flit_error || overflow != '0) begin
      ring_error <= 1'b1;
    end
  end

  // Fill a free credit field with the whole count of the source on offer
  assign fill_valid = offer_valid && pause == '0 && credit_free;
  assign fill_to = die_id + offer_queue + 2'd1;
  assign fill_count = owed[offer_queue];

  // Offer the next source in turn that is owed credits
  assign turn_next = fill_valid ? offer_queue : turn;

  always_comb begin
    offer_valid_next = 1'b0;
    offer_queue_next = '0;
    for (int offset = 3; offset >= 1; offset--) begin
      int queue;
      queue = int'(turn_next) + offset;
      if (queue >= 3) begin
        queue = queue - 3;
      end
      if (owed_candidate[queue]) begin
        offer_valid_next = 1'b1;
        offer_queue_next = 2'(queue);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      offer_valid <= 1'b0;
      offer_queue <= '0;
      turn <= 2'd2;
      pause <= '0;
    end else begin
      offer_valid <= offer_valid_next;
      offer_queue <= offer_queue_next;
      turn <= turn_next;
      if (fill_valid) begin
        pause <= 2'(CREDIT_INTERVAL - 1);
      end else if (pause != '0) begin
        pause <= pause - 2'd1;
      end
    end
  end

endmodule
