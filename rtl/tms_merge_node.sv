// ============================================================================
// tms_merge_node.sv : compare-select of two heap heads
// ============================================================================
module tms_merge_node
  import tms_pkg::*;
(
  input  logic                left_valid,
  input  logic [KEY_BITS-1:0] left_key,
  input  logic                right_valid,
  input  logic [KEY_BITS-1:0] right_key,
  output logic                take_right
);

  // Equal keys go to the left head, the lower heap index
  assign take_right = right_valid & (~left_valid | key_older(right_key, left_key));

endmodule
