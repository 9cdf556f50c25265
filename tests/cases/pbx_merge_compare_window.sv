// Deliberate test fault: two tags exactly 32767 apart compare the wrong way round.

module pbx_merge_compare
  import pbx_pkg::*;
#(
  parameter int SOURCES = 4
) (
  input  logic                clk,
  input  logic [SOURCES-1:0]  flush,
  input  logic [SOURCES-1:0]  head_record,
  input  logic [TAG_BITS-1:0] head_tag [SOURCES],
  input  logic [SOURCES-1:0]  buffer_record,
  input  logic [SOURCES-1:0]  buffer_watermark,
  input  logic [TAG_BITS-1:0] buffer_tag [SOURCES],
  input  logic [SOURCES-1:0]  mark_valid,
  input  logic [TAG_BITS-1:0] mark [SOURCES],
  input  logic [SOURCES-1:0]  advance,
  input  logic [SOURCES-1:0]  mark_update,
  output logic [SOURCES-1:0]  oldest
);

  localparam int TOP = TAG_BITS - 1;

  // Tag differences a - b, with c = {b from the buffer, a from the buffer}
  logic [TAG_BITS-1:0] difference [SOURCES][SOURCES][4];
  logic [SOURCES-1:0]  older [SOURCES];

  // a later than b
  function automatic logic later(input logic [TAG_BITS-1:0] a_minus_b);
    return (!a_minus_b[TOP] && a_minus_b != '0 && a_minus_b != 16'h7fff) || a_minus_b == 16'h8001;
  endfunction

  // b later than a
  function automatic logic earlier(input logic [TAG_BITS-1:0] a_minus_b);
    return (a_minus_b[TOP] && a_minus_b[TOP-1:0] != '0 && a_minus_b != 16'h8001) || a_minus_b == 16'h7fff;
  endfunction

  // a at or after b
  function automatic logic at_or_after(input logic [TAG_BITS-1:0] a_minus_b);
    return !a_minus_b[TOP];
  endfunction

  // b at or after a
  function automatic logic at_or_before(input logic [TAG_BITS-1:0] a_minus_b);
    return a_minus_b == '0 || earlier(a_minus_b);
  endfunction

  // Subtract every head and buffer pair once, straight from registers
  for (genvar source = 0; source < SOURCES; source++) begin : g_difference
    for (genvar other = source + 1; other < SOURCES; other++) begin : g_other
      for (genvar combination = 0; combination < 4; combination++) begin : g_combination
        assign difference[source][other][combination] =
          (combination[1] ? buffer_tag[other] : head_tag[other]) - (combination[0] ? buffer_tag[source] : head_tag[source]);
      end
    end
  end

  // Precompute every outcome, then pick one with this cycle's pops
  for (genvar source = 0; source < SOURCES; source++) begin : g_source
    for (genvar other = 0; other < SOURCES; other++) begin : g_other
      if (other == source) begin : g_self
        assign older[source][other] = 1'b1;
      end else begin : g_pair
        logic [3:0] head_later;
        logic [1:0] update_covers;
        logic [1:0] buffer_covers;
        logic [1:0] mark_covers;
        logic       other_record;
        logic       head_behind;
        logic       mark_behind;

        for (genvar combination = 0; combination < 4; combination++) begin : g_combination
          if (source < other) begin : g_forward
            assign head_later[combination] = later(difference[source][other][combination]);
          end else begin : g_reverse
            assign head_later[combination] = earlier(difference[other][source][{combination[0], combination[1]}]);
          end
        end

        for (genvar side = 0; side < 2; side++) begin : g_side
          logic [TAG_BITS-1:0] source_tag;
          logic [TAG_BITS-1:0] mark_minus_tag;

          assign source_tag = side[0] ? buffer_tag[source] : head_tag[source];
          assign mark_minus_tag = mark[other] - source_tag;
          assign mark_covers[side] = mark_valid[other] && at_or_after(mark_minus_tag);

          // The other head becomes the stored watermark when it leaves, and
          // a watermark behind it is taken at the head in the next cycle
          if (source < other) begin : g_forward
            assign update_covers[side] = at_or_after(difference[source][other][side]);
            assign buffer_covers[side] = at_or_after(difference[source][other][2 + side]);
          end else begin : g_reverse
            assign update_covers[side] = at_or_before(difference[other][source][2 * side]);
            assign buffer_covers[side] = at_or_before(difference[other][source][2 * side + 1]);
          end
        end

        assign other_record = advance[other] ? buffer_record[other] : head_record[other];
        assign head_behind = head_later[{advance[other], advance[source]}];
        // Count a watermark that moves up to the other head as already stored
        always_comb begin
          if (advance[other] && buffer_watermark[other]) begin
            mark_behind = buffer_covers[advance[source]];
          end else if (mark_update[other]) begin
            mark_behind = update_covers[advance[source]];
          end else begin
            mark_behind = mark_covers[advance[source]];
          end
        end

        always_ff @(posedge clk) begin
          older[source][other] <= !flush[other] && (other_record ? head_behind : mark_behind);
        end
      end
    end

    assign oldest[source] = &older[source];
  end

endmodule
