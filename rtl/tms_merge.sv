// ============================================================================
// tms_merge.sv : oldest eligible head and pop issue
// ============================================================================
module tms_merge
  import tms_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,

  // heaps
  input  logic [GROUPS-1:0]          head_valid,
  input  heap_entry_t [GROUPS-1:0]   head,
  input  logic [GROUPS-1:0]          pop_ready,
  output logic [GROUPS-1:0]          pop,
  output logic [GROUPS-1:0]          insert_hold,

  // release bounds
  input  pending_t                   q,
  input  logic [KEY_BITS-1:0]        hmin_key,

  // egress
  input  logic                       credit_ok,
  output logic                       issue,
  output logic [GROUPS-1:0]          issue_select,
  output logic [SLOT_BITS-1:0]       issue_slot,
  output logic [KEY_BITS-1:0]        issue_key
);

  // =========================================================================
  // Eligibility of every head
  // =========================================================================
  logic [GROUPS-1:0] eligible;

  for (genvar i = 0; i < GROUPS; i++) begin : bound
    assign eligible[i] = head_valid[i] & key_older(head[i].key, hmin_key) & (~q.valid | ~key_older(q.key, head[i].key));
  end

  // =========================================================================
  // Compare-select nodes
  // =========================================================================
  logic take_1;
  logic take_3;

  tms_merge_node node_low (
    .left_valid  (head_valid[0]),
    .left_key    (head[0].key),
    .right_valid (head_valid[1]),
    .right_key   (head[1].key),
    .take_right  (take_1)
  );

  tms_merge_node node_high (
    .left_valid  (head_valid[2]),
    .left_key    (head[2].key),
    .right_valid (head_valid[3]),
    .right_key   (head[3].key),
    .take_right  (take_3)
  );

  // The root compares all four pairings alongside the leaves and picks one
  // with their results, because a compare after a select misses the cycle.
  logic [1:0][1:0] root_take;

  for (genvar l = 0; l < 2; l++) begin : root_left
    for (genvar r = 0; r < 2; r++) begin : root_right
      tms_merge_node node_root (
        .left_valid  (head_valid[l]),
        .left_key    (head[l].key),
        .right_valid (head_valid[2+r]),
        .right_key   (head[2+r].key),
        .take_right  (root_take[l][r])
      );
    end
  end

  logic              take_high;
  logic [GROUPS-1:0] winner;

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
  // still busy, even when a younger head could go.
  assign issue        = credit_ok & (|(winner & eligible & pop_ready));
  assign issue_select = winner;

  always_comb begin
    issue_slot = '0;
    issue_key  = '0;
    for (int i = 0; i < GROUPS; i++) begin
      if (winner[i]) begin
        issue_slot = issue_slot | head[i].slot;
        issue_key  = issue_key | head[i].key;
      end
    end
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
