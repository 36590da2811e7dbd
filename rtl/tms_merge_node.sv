// ============================================================================
// tms_merge_node.sv : compare-select of two heap heads
// ============================================================================
module tms_merge_node
  import tms_pkg::*;
(
  input  logic                left_stay,
  input  logic                left_root_valid,
  input  logic [KEY_BITS-1:0] left_root_key,
  input  logic                left_after_valid,
  input  logic [KEY_BITS-1:0] left_after_key,
  input  logic                right_stay,
  input  logic                right_root_valid,
  input  logic [KEY_BITS-1:0] right_root_key,
  input  logic                right_after_valid,
  input  logic [KEY_BITS-1:0] right_after_key,
  output logic                take_right
);

  // Equal keys go to the left head, the lower heap index
  function automatic logic right_first(input logic                left_valid,
                                       input logic [KEY_BITS-1:0] left_key,
                                       input logic                right_valid,
                                       input logic [KEY_BITS-1:0] right_key);
    return right_valid & (~left_valid | key_older(right_key, left_key));
  endfunction

  // Compares for every head pairing a single pop can leave
  logic both_root;
  logic left_after;
  logic right_after;

  assign both_root   = right_first(left_root_valid, left_root_key, right_root_valid, right_root_key);
  assign left_after  = right_first(left_after_valid, left_after_key, right_root_valid, right_root_key);
  assign right_after = right_first(left_root_valid, left_root_key, right_after_valid, right_after_key);

  // The registered pop flags arrive last and only pick a result. At most
  // one heap pops in a cycle, so the two after-operation heads never meet.
  always_comb begin
    case ({left_stay, right_stay})
      2'b01:   take_right = left_after;
      2'b10:   take_right = right_after;
      default: take_right = both_root;
    endcase
  end

endmodule
