// ============================================================================
// tms_merge_node.sv : compare-select of two heap heads
// ============================================================================
module tms_merge_node
  import tms_pkg::*;
(
  input  logic                left_stay,
  input  logic                left_insert_due,
  input  logic                left_root_valid,
  input  logic [KEY_BITS-1:0] left_root_key,
  input  logic                left_after_valid,
  input  logic [KEY_BITS-1:0] left_after_key,
  input  logic                right_stay,
  input  logic                right_insert_due,
  input  logic                right_root_valid,
  input  logic [KEY_BITS-1:0] right_root_key,
  input  logic                right_after_valid,
  input  logic [KEY_BITS-1:0] right_after_key,
  input  logic                heads_equal,
  output logic                take_right,
  output logic                rank_right
);

  // Equal keys go to a heap that can pop, then to the left head, the lower
  // heap index
  function automatic logic right_wins_tie(input logic left_ready, input logic right_ready);
    return right_ready & ~left_ready;
  endfunction

  // The tie enters the serial compare as the borrow into its lowest bit, so
  // that it adds no stage to the path from the heads to the pop flops.
  function automatic logic right_first(input logic                left_valid,
                                       input logic [KEY_BITS-1:0] left_key,
                                       input logic                left_ready,
                                       input logic                right_valid,
                                       input logic [KEY_BITS-1:0] right_key,
                                       input logic                right_ready);
    logic [KEY_BITS:0] difference;
    difference = {right_key, 1'b0} - {left_key, right_wins_tie(left_ready, right_ready)};
    return right_valid & (~left_valid | difference[KEY_BITS]);
  endfunction

  // Compares for every head pairing a single pop can leave. A popping heap
  // offers its after-operation head and cannot pop again in the next cycle.
  logic both_root;
  logic left_after;
  logic right_after;

  assign both_root   = right_first(left_root_valid, left_root_key, ~left_insert_due, right_root_valid, right_root_key, ~right_insert_due);
  assign left_after  = right_first(left_after_valid, left_after_key, 1'b0, right_root_valid, right_root_key, ~right_insert_due);
  assign right_after = right_first(left_root_valid, left_root_key, ~left_insert_due, right_after_valid, right_after_key, 1'b0);

  // The registered pop flags arrive last and only pick a result. At most
  // one heap pops in a cycle, so the two after-operation heads never meet.
  always_comb begin
    case ({left_stay, right_stay})
      2'b01:   take_right = left_after;
      2'b10:   take_right = right_after;
      default: take_right = both_root;
    endcase
  end

  // The insert hold ranks for the next decision, in which every heap but
  // the one just popped can pop, so equal heads rank by priority alone.
  assign rank_right = heads_equal ? right_wins_tie(1'b1, 1'b1) : take_right;

endmodule
