// FIFO read-ahead buffer

module pbx_prefetch
  import pbx_pkg::*;
#(
  parameter int ADDR_BITS = 7
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic [ADDR_BITS:0]    fifo_count,
  output logic                  fifo_read,
  input  logic [ENTRY_BITS-1:0] fifo_data,
  output logic                  head_valid,
  output logic [ENTRY_BITS-1:0] head_data,
  output logic                  next_valid,
  output logic [ENTRY_BITS-1:0] next_data,
  output logic                  last_valid,
  output logic [ENTRY_BITS-1:0] last_data,
  input  logic [1:0]            pop_count
);

  logic                  in_flight;
  logic                  room;
  logic [2:0]            keep_valid;
  logic [ENTRY_BITS-1:0] keep_data [3];
  logic [2:0]            fill;

  // Issue a read while the held entries and the read in flight leave a
  // slot free. The count already includes last cycle's read, and nothing
  // here depends on this cycle's pop.
  assign room = !last_valid && !(next_valid && in_flight);
  assign fifo_read = !reset && room && fifo_count != '0;

  // Move the entries down by the number popped
  always_comb begin
    case (pop_count)
      2'd0: begin
        keep_valid = {last_valid, next_valid, head_valid};
        keep_data[0] = head_data;
        keep_data[1] = next_data;
        keep_data[2] = last_data;
      end
      2'd1: begin
        keep_valid = {1'b0, last_valid, next_valid};
        keep_data[0] = next_data;
        keep_data[1] = last_data;
        keep_data[2] = last_data;
      end
      2'd2: begin
        keep_valid = {2'b00, last_valid};
        keep_data[0] = last_data;
        keep_data[1] = last_data;
        keep_data[2] = last_data;
      end
      default: begin
        keep_valid = 3'b000;
        keep_data[0] = last_data;
        keep_data[1] = last_data;
        keep_data[2] = last_data;
      end
    endcase
  end

  // Put the arriving entry into the first free slot
  assign fill[0] = in_flight && !keep_valid[0];
  assign fill[1] = in_flight && keep_valid[0] && !keep_valid[1];
  assign fill[2] = in_flight && keep_valid[1] && !keep_valid[2];

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
      last_valid <= 1'b0;
      in_flight <= 1'b0;
    end else begin
      head_valid <= keep_valid[0] || fill[0];
      next_valid <= keep_valid[1] || fill[1];
      last_valid <= keep_valid[2] || fill[2];
      in_flight <= fifo_read;
    end
  end

  always_ff @(posedge clk) begin
    head_data <= keep_valid[0] ? keep_data[0] : fifo_data;
    next_data <= keep_valid[1] ? keep_data[1] : fifo_data;
    last_data <= keep_valid[2] ? keep_data[2] : fifo_data;
  end

endmodule
