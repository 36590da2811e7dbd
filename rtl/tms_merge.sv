// ============================================================================
// tms_merge.sv : oldest eligible head and pop issue
// ============================================================================
module tms_merge
  import tms_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,

  // heaps: head offered now, and the two values it is chosen from
  input  heap_entry_t [GROUPS-1:0]   head,
  input  logic [GROUPS-1:0]          root_valid,
  input  heap_entry_t [GROUPS-1:0]   root_entry,
  input  logic [GROUPS-1:0]          after_valid,
  input  heap_entry_t [GROUPS-1:0]   after_entry,
  input  logic [GROUPS-1:0]          insert_due,
  output logic [GROUPS-1:0]          pop,
  output logic [GROUPS-1:0]          insert_hold,

  // release bounds
  input  pending_t                   q,
  input  logic [KEY_BITS-1:0]        hmin_key,

  // egress
  input  logic                       credit_ok,
  output logic                       issue,
  output logic [GROUPS-1:0]          issue_select,
  output logic [KEY_BITS-1:0]        issue_key
);

  // =========================================================================
  // Local pop flags
  // =========================================================================
  // A heap offers its registered after-operation head in the cycle its pop
  // starts. The decision keeps its own copy of the pop flops, stored
  // inverted so that synthesis does not merge it into the pop and bank read
  // flops, whose fanout would otherwise sit in front of every compare.
  logic [GROUPS-1:0] stay;
  logic [GROUPS-1:0] winner;

  always_ff @(posedge clk) begin
    if (rst)
      stay <= '1;
    else
      stay <= ~(issue ? winner : '0);
  end

  // =========================================================================
  // Eligibility of both values of every head
  // =========================================================================
  function automatic logic release_ok(input logic valid, input logic [KEY_BITS-1:0] key);
    return valid & key_older(key, hmin_key) & (~q.valid | ~key_older(q.key, key));
  endfunction

  logic [GROUPS-1:0] eligible;

  for (genvar i = 0; i < GROUPS; i++) begin : bound
    logic root_ok;
    logic after_ok;

    assign root_ok     = release_ok(root_valid[i], root_entry[i].key);
    assign after_ok    = release_ok(after_valid[i], after_entry[i].key);
    assign eligible[i] = stay[i] ? root_ok : after_ok;
  end

  // =========================================================================
  // Compare-select nodes
  // =========================================================================
  logic take_1;
  logic take_3;

  tms_merge_node node_low (
    .left_stay         (stay[0]),
    .left_root_valid   (root_valid[0]),
    .left_root_key     (root_entry[0].key),
    .left_after_valid  (after_valid[0]),
    .left_after_key    (after_entry[0].key),
    .right_stay        (stay[1]),
    .right_root_valid  (root_valid[1]),
    .right_root_key    (root_entry[1].key),
    .right_after_valid (after_valid[1]),
    .right_after_key   (after_entry[1].key),
    .take_right        (take_1)
  );

  tms_merge_node node_high (
    .left_stay         (stay[2]),
    .left_root_valid   (root_valid[2]),
    .left_root_key     (root_entry[2].key),
    .left_after_valid  (after_valid[2]),
    .left_after_key    (after_entry[2].key),
    .right_stay        (stay[3]),
    .right_root_valid  (root_valid[3]),
    .right_root_key    (root_entry[3].key),
    .right_after_valid (after_valid[3]),
    .right_after_key   (after_entry[3].key),
    .take_right        (take_3)
  );

  // The root compares all four pairings alongside the leaves and picks one
  // with their results, because a compare after a select misses the cycle.
  logic [1:0][1:0] root_take;

  for (genvar l = 0; l < 2; l++) begin : root_left
    for (genvar r = 0; r < 2; r++) begin : root_right
      tms_merge_node node_root (
        .left_stay         (stay[l]),
        .left_root_valid   (root_valid[l]),
        .left_root_key     (root_entry[l].key),
        .left_after_valid  (after_valid[l]),
        .left_after_key    (after_entry[l].key),
        .right_stay        (stay[2+r]),
        .right_root_valid  (root_valid[2+r]),
        .right_root_key    (root_entry[2+r].key),
        .right_after_valid (after_valid[2+r]),
        .right_after_key   (after_entry[2+r].key),
        .take_right        (root_take[l][r])
      );
    end
  end

  logic take_high;

  always_comb begin
    case ({take_1, take_3})
      2'b00:   take_high = root_take[0][0];
      2'b01:   take_high = root_take[0][1];
      2'b10:   take_high = root_take[1][0];
      default: take_high = root_take[1][1];
    endcase
  end

  assign winner[0] = ~take_high & ~take_1;
  assign winner[1] = ~take_high & take_1;
  assign winner[2] = take_high & ~take_3;
  assign winner[3] = take_high & take_3;

  // =========================================================================
  // Issue
  // =========================================================================
  // Nothing is sent while the oldest head is not eligible or its heap is
  // still busy, even when a younger head could go. A heap can take the pop
  // unless it starts one now or an insert would start instead.
  logic [GROUPS-1:0] pop_ready;

  assign pop_ready    = stay & ~insert_due;
  assign issue        = credit_ok & (|(winner & eligible & pop_ready));
  assign issue_select = winner;

  always_comb begin
    issue_key = '0;
    for (int i = 0; i < GROUPS; i++)
      if (winner[i])
        issue_key = issue_key | head[i].key;
  end

  // =========================================================================
  // Insert hold
  // =========================================================================
  // The heap expected to hold the oldest eligible head in the next cycle
  // keeps its queued entry for a replace instead of starting an insert,
  // because an insert would leave it busy for the pop. Without a credit no
  // pop follows, so inserts go on while the output stalls.
  logic [GROUPS-1:0][2:0] older;
  logic [GROUPS-1:0]      second;

  // heads older than each head, from the six compares
  assign older[0] = {take_1, root_take[0][0], root_take[0][1]};
  assign older[1] = {~take_1, root_take[1][0], root_take[1][1]};
  assign older[2] = {~root_take[0][0], ~root_take[1][0], take_3};
  assign older[3] = {~root_take[0][1], ~root_take[1][1], ~take_3};

  for (genvar i = 0; i < GROUPS; i++) begin : rank
    assign second[i] = (older[i] == 3'b001) | (older[i] == 3'b010) | (older[i] == 3'b100);
  end

  always_ff @(posedge clk) begin
    if (rst)
      insert_hold <= '0;
    else
      insert_hold <= (issue ? second : winner) & eligible & {GROUPS{credit_ok}};
  end

  // =========================================================================
  // Pop
  // =========================================================================
  always_ff @(posedge clk) begin
    if (rst)
      pop <= '0;
    else
      pop <= issue ? winner : '0;
  end

endmodule
