// ============================================================================
// tms_heap.sv : pipelined binary heap of one channel group
// ============================================================================
module tms_heap
  import tms_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,

  // insert queue head
  input  logic        ins_valid,
  input  heap_entry_t ins_entry,
  output logic        ins_take,

  // pop issue
  input  logic        pop,
  input  logic        insert_hold,
  output logic        pop_ready,
  output logic        insert_due,

  // head, and both values it can take
  output logic        head_valid,
  output heap_entry_t head,
  output logic        root_valid,
  output heap_entry_t root_entry,
  output logic        after_valid,
  output heap_entry_t after_entry,
  output logic        busy
);

  // ==========================================================================
  // Node word and stage state
  // ==========================================================================
  // Counts are carried at the root width and cut to the level width where
  // they are stored.
  typedef struct packed {
    heap_entry_t entry;
    logic [6:0]  left;
    logic [6:0]  right;
  } node_t;

  localparam logic [6:0] ROOT_FULL = 7'd127;

  // Stage d holds the operation whose level-d decision is due. The pair
  // bits tell whether the stage node and its sibling hold entries.
  logic        stage_run      [1:7];
  logic        stage_insert   [1:7];
  logic        stage_pop      [1:7];
  heap_entry_t stage_carry    [1:7];
  logic [6:0]  stage_node     [1:7];
  logic        stage_smaller  [1:7];
  logic [1:0]  stage_pair     [1:7];

  // stage results
  logic        next_run       [0:6];
  logic        next_insert    [0:6];
  logic        next_pop       [0:6];
  heap_entry_t next_carry     [0:6];
  logic [6:0]  next_node      [0:6];
  logic        next_smaller   [0:6];
  logic [1:0]  next_pair      [0:6];
  node_t       write_word     [1:7];
  logic        parent_smaller [1:7];
  logic [6:0]  first_address  [2:5];
  logic [6:0]  second_address [3:6];

  // level reads
  node_t       flop_self      [1:3];
  node_t       flop_sibling   [1:3];
  node_t       flop_child     [2:3];
  node_t       ram_read       [4:7];
  node_t       ram_hold       [4:7];
  logic [63:0] smaller_bits   [0:6];

  // macro read keys before the write bypass
  logic [KEY_BITS-1:0] raw_key    [4:7];
  logic [KEY_BITS-1:0] last_key   [4:7];
  logic [KEY_BITS-1:0] hold_key   [4:7];
  logic                ram_bypass [4:7];

  // ==========================================================================
  // Root and issue
  // ==========================================================================
  logic [6:0]  root_left;
  logic [6:0]  root_right;
  logic [7:0]  free_count;
  logic        root_smaller;
  logic        idle;
  logic        replace_pending;
  logic        after_select;
  logic        after_select_next;
  logic        after_valid_next;
  heap_entry_t after_entry_next;

  logic        replace;
  logic        start_insert;
  logic        start;
  logic        root_select;
  logic        root_side;
  logic        root_forward;

  assign root_valid   = (free_count != 8'd255);
  assign replace      = pop & replace_pending;
  assign insert_due   = idle & ins_valid & ~insert_hold;
  assign start_insert = insert_due & ~pop;
  assign start        = pop | start_insert;

  assign ins_take     = start_insert | replace;
  assign pop_ready    = ~start;
  assign busy         = start;
  assign head_valid   = pop ? after_valid : root_valid;
  assign head         = pop ? after_entry : root_entry;

  // insert decision at the root
  assign root_select  = root_valid & key_older(root_entry.key, ins_entry.key);
  assign root_side    = (root_left == 7'd0);

  // pop and replace take the decision registered in the previous cycle
  assign next_run[0]     = start & (pop ? after_select : root_valid);
  assign next_insert[0]  = start_insert;
  assign next_pop[0]     = pop & ~replace;
  assign next_carry[0]   = (start_insert & ~root_select) ? root_entry : ins_entry;
  assign next_node[0]    = {6'd0, (start_insert & root_valid) ? root_side : root_smaller};
  assign next_pair[0]    = {root_right != ROOT_FULL, root_left != ROOT_FULL};
  assign root_forward    = stage_run[2] & (stage_node[2][1] == next_node[0][0]);
  assign next_smaller[0] = root_forward ? parent_smaller[2] : smaller_bits[1][6'(next_node[0][0])];

  // the root changes on a pop or on an insert of an older entry
  logic root_write;
  logic root_clk;

  assign root_write = pop | (start_insert & ~root_select);

  tms_clock_gate root_gate (
    .clk         (clk),
    .enable      (root_write),
    .test_enable (test_enable),
    .gclk        (root_clk)
  );

  always_ff @(posedge root_clk) begin
    root_entry <= pop ? after_entry : ins_entry;
  end

  always_ff @(posedge clk) begin
    if (start_insert & ~root_valid) begin
      root_left  <= ROOT_FULL;
      root_right <= ROOT_FULL;
    end else if (start_insert & ~root_side) begin
      root_left  <= root_left - 7'd1;
    end else if (start_insert) begin
      root_right <= root_right - 7'd1;
    end else if (next_pop[0] & ~root_smaller) begin
      root_left  <= root_left + 7'd1;
    end else if (next_pop[0]) begin
      root_right <= root_right + 7'd1;
    end
  end

  // A pop that arrives one cycle after a taken insert is a protocol error,
  // so the queue valid alone decides whether the next pop is a replace.
  always_ff @(posedge clk) begin
    if (rst) begin
      free_count      <= 8'd255;
      idle            <= 1'b1;
      replace_pending <= 1'b0;
    end else begin
      idle            <= ~start;
      replace_pending <= ins_valid;
      if (next_pop[0])
        free_count <= free_count + 8'd1;
      else if (start_insert)
        free_count <= free_count - 8'd1;
    end
  end

  // A pop or replace must show its new head in the cycle it starts, so the
  // outcome is computed a cycle ahead from the level-1 pair as it will stand.
  always_ff @(posedge clk) begin
    after_select <= after_select_next;
    after_valid  <= after_valid_next;
    after_entry  <= after_entry_next;
  end

  // ==========================================================================
  // Stage registers
  // ==========================================================================
  always_ff @(posedge clk) begin
    for (int d = 1; d <= 7; d++) begin
      stage_run[d]     <= ~rst & next_run[d - 1];
      stage_insert[d]  <= next_insert[d - 1];
      stage_pop[d]     <= next_pop[d - 1];
      stage_carry[d]   <= next_carry[d - 1];
      stage_node[d]    <= next_node[d - 1];
      stage_smaller[d] <= next_smaller[d - 1];
      stage_pair[d]    <= next_pair[d - 1];
    end
  end

  // ==========================================================================
  // Smaller-child bits
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst)
      root_smaller <= 1'b0;
    else if (stage_run[1])
      root_smaller <= parent_smaller[1];
  end

  assign smaller_bits[0] = 64'(root_smaller);

  for (genvar j = 1; j <= 6; j++) begin : smaller_level
    logic [(2 ** j) - 1:0] bits;

    always_ff @(posedge clk) begin
      if (rst)
        bits <= '0;
      else if (stage_run[j + 1])
        bits[stage_node[j + 1][j:1]] <= parent_smaller[j + 1];
    end

    assign smaller_bits[j] = 64'(bits);
  end

  // ==========================================================================
  // Flop levels 1 to 3
  // ==========================================================================
  for (genvar j = 1; j <= 3; j++) begin : flop_level
    localparam int WIDTH = 7 - j;

    heap_entry_t      entry [2 ** j];
    logic [WIDTH-1:0] left  [2 ** j];
    logic [WIDTH-1:0] right [2 ** j];
    logic [j-1:0]     self_index;
    node_t            written;
    node_t            pair_left;
    node_t            pair_right;

    assign self_index = stage_node[j][j-1:0];
    assign written    = write_word[j];

    // one clock gate per node
    for (genvar n = 0; n < 2 ** j; n++) begin : node
      logic             write;
      logic             node_clk;
      heap_entry_t      node_entry;
      logic [WIDTH-1:0] node_left;
      logic [WIDTH-1:0] node_right;

      assign write = stage_run[j] & (self_index == n);

      tms_clock_gate gate (
        .clk         (clk),
        .enable      (write),
        .test_enable (test_enable),
        .gclk        (node_clk)
      );

      always_ff @(posedge node_clk) begin
        node_entry <= written.entry;
        node_left  <= written.left[WIDTH-1:0];
        node_right <= written.right[WIDTH-1:0];
      end

      assign entry[n] = node_entry;
      assign left[n]  = node_left;
      assign right[n] = node_right;
    end

    // both children of the stage j-1 node, then ordered by the stage node
    if (j == 1) begin : root_pair
      assign pair_left  = {entry[0], 7'(left[0]), 7'(right[0])};
      assign pair_right = {entry[1], 7'(left[1]), 7'(right[1])};
    end else begin : inner_pair
      logic [j-1:0] left_index;
      logic [j-1:0] right_index;

      assign left_index  = {self_index[j-1:1], 1'b0};
      assign right_index = {self_index[j-1:1], 1'b1};
      assign pair_left   = {entry[left_index], 7'(left[left_index]), 7'(right[left_index])};
      assign pair_right  = {entry[right_index], 7'(left[right_index]), 7'(right[right_index])};
    end

    assign flop_self[j]    = self_index[0] ? pair_right : pair_left;
    assign flop_sibling[j] = self_index[0] ? pair_left : pair_right;

    // smaller child of the stage j-1 node
    if (j >= 2) begin : child
      logic [j-1:0] child_index;

      assign child_index   = {stage_node[j - 1][j-2:0], stage_smaller[j - 1]};
      assign flop_child[j] = {entry[child_index], 7'(left[child_index]), 7'(right[child_index])};
    end
  end

  // ==========================================================================
  // Memory levels 4 to 7
  // ==========================================================================
  // Level j reads the first child for the operation in stage j-2 and the
  // second child for the one in stage j-1. Only one of them can be present.
  for (genvar j = 4; j <= 7; j++) begin : ram_level
    localparam int WIDTH        = 7 - j;
    localparam int USED_BITS    = ENTRY_BITS + 2 * WIDTH;
    localparam int WORD_BITS    = (j <= 5) ? 46 : 64;
    localparam int ADDRESS_BITS = (j <= 5) ? 5 : j;

    logic                    read_enable;
    logic [ADDRESS_BITS-1:0] read_address;
    logic [WORD_BITS-1:0]    read_data;
    logic                    write_enable;
    logic [ADDRESS_BITS-1:0] write_address;
    logic [USED_BITS-1:0]    write_used;
    logic                    bypass;
    logic [USED_BITS-1:0]    last_write_used;
    logic [USED_BITS-1:0]    read_used;
    logic [USED_BITS-1:0]    hold_used;
    node_t                   written;

    assign read_enable   = stage_run[j - 2] | stage_run[j - 1];
    assign read_address  = ADDRESS_BITS'(stage_run[j - 2] ? first_address[j - 2][j-1:0]
                                                          : second_address[j - 1][j-1:0]);
    assign write_enable  = stage_run[j];
    assign write_address = ADDRESS_BITS'(stage_node[j][j-1:0]);

    // word packing
    assign written = write_word[j];

    if (j == 7) begin : leaf_word
      assign write_used  = written.entry;
      assign ram_read[j] = {read_used, 7'd0, 7'd0};
      assign ram_hold[j] = {hold_used, 7'd0, 7'd0};
    end else begin : inner_word
      assign write_used  = {written.entry, written.left[WIDTH-1:0], written.right[WIDTH-1:0]};
      assign ram_read[j] = {read_used[USED_BITS-1 -: ENTRY_BITS],
                            7'(read_used[2*WIDTH-1:WIDTH]),
                            7'(read_used[WIDTH-1:0])};
      assign ram_hold[j] = {hold_used[USED_BITS-1 -: ENTRY_BITS],
                            7'(hold_used[2*WIDTH-1:WIDTH]),
                            7'(hold_used[WIDTH-1:0])};
    end

    if (j <= 5) begin : small_ram
      tms_heap_ram_32x46 memory (
        .clk           (clk),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (WORD_BITS'(write_used))
      );
    end else if (j == 6) begin : medium_ram
      tms_heap_ram_64x64 memory (
        .clk           (clk),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (WORD_BITS'(write_used))
      );
    end else begin : large_ram
      tms_heap_ram_128x64 memory (
        .clk           (clk),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (WORD_BITS'(write_used))
      );
    end

    // The macro returns the old word when it is written in the read cycle,
    // so the last write stands in for it. The address compare is registered
    // with the write to keep the bypass select off the read data path.
    always_ff @(posedge clk) begin
      if (rst)
        bypass <= 1'b0;
      else
        bypass <= write_enable & (write_address == read_address);
      last_write_used <= write_used;
      hold_used       <= read_used;
    end

    assign read_used = bypass ? last_write_used : read_data[USED_BITS-1:0];

    assign raw_key[j]    = read_data[USED_BITS-1 -: KEY_BITS];
    assign last_key[j]   = last_write_used[USED_BITS-1 -: KEY_BITS];
    assign hold_key[j]   = hold_used[USED_BITS-1 -: KEY_BITS];
    assign ram_bypass[j] = bypass;
  end

  // ==========================================================================
  // Decision stages 1 to 7
  // ==========================================================================
  // Pop and replace compare the carried entry with the smaller child of the
  // stage node. Insert compares it with the stage node itself. Every stage
  // also rewrites the smaller-child bit of the node above.
  for (genvar d = 1; d <= 7; d++) begin : stage
    localparam logic [6:0] CHILD_FULL = (d == 7) ? 7'd0 : 7'((1 << (7 - d)) - 1);

    node_t       self_word;
    node_t       sibling_word;
    node_t       child_word;
    heap_entry_t carry;
    heap_entry_t child_entry;
    heap_entry_t candidate;
    logic [1:0]  child_valid;
    logic        self_valid;
    logic        sibling_valid;
    logic        carry_valid;
    logic        candidate_valid;
    logic        insert_side;
    logic        select;
    logic        sibling_first_carry;
    logic        sibling_first_candidate;
    node_t       new_word;

    // operands
    if (d <= 3) begin : flop_operands
      assign self_word    = flop_self[d];
      assign sibling_word = flop_sibling[d];
    end else begin : ram_operands
      assign self_word    = (stage_insert[d] & stage_node[d][0]) ? ram_read[d] : ram_hold[d];
      assign sibling_word = (stage_insert[d] & stage_node[d][0]) ? ram_hold[d] : ram_read[d];
    end

    if (d <= 2) begin : flop_child_operand
      assign child_word  = flop_child[d + 1];
      assign child_entry = child_word.entry;
    end else if (d <= 6) begin : ram_child_operand
      assign child_word  = ram_read[d + 1];
      assign child_entry = child_word.entry;
    end else begin : leaf_operand
      assign child_word  = '0;
      assign child_entry = child_word.entry;
    end

    assign carry           = stage_carry[d];
    assign child_valid     = {self_word.right != CHILD_FULL, self_word.left != CHILD_FULL};
    assign self_valid      = stage_pair[d][stage_node[d][0]];
    assign sibling_valid   = stage_pair[d][~stage_node[d][0]];
    assign carry_valid     = ~stage_pop[d];
    assign candidate       = stage_insert[d] ? self_word.entry : child_entry;
    assign insert_side     = (self_word.left == 7'd0);

    // A leaf has no child, and an insert reaches a leaf only when it is empty.
    assign candidate_valid = (d < 7) & (stage_insert[d] ? self_valid : child_valid[stage_smaller[d]]);

    // compares
    logic candidate_older;

    assign select = candidate_valid
                  & (~carry_valid | candidate_older);
    assign sibling_first_carry = sibling_valid
                               & (~carry_valid | key_older(sibling_word.entry.key, carry.key));
    assign sibling_first_candidate = sibling_valid
                                   & (~candidate_valid | key_older(sibling_word.entry.key, candidate.key));

    // The macro read data is compared with the carried entry straight from
    // the macro pins, beside a compare of the flop sources, and the bypass
    // and operand selects pick a result. This keeps the muxes in front of
    // the candidate off the write-data loop.
    if (d >= 3 && d <= 6) begin : split_compare
      logic                self_raw;
      logic                self_raw_older;
      logic [KEY_BITS-1:0] self_early_key;
      logic                child_raw;
      logic                child_raw_older;
      logic [KEY_BITS-1:0] early_key;
      logic                early_older;

      if (d >= 4) begin : ram_self
        assign self_raw       = stage_insert[d] & stage_node[d][0] & ~ram_bypass[d];
        assign self_raw_older = key_older(raw_key[d], carry.key);
        assign self_early_key = stage_node[d][0] ? last_key[d] : hold_key[d];
      end else begin : flop_self_key
        assign self_raw       = 1'b0;
        assign self_raw_older = 1'b0;
        assign self_early_key = self_word.entry.key;
      end

      assign child_raw       = ~stage_insert[d] & ~ram_bypass[d + 1];
      assign child_raw_older = key_older(raw_key[d + 1], carry.key);
      assign early_key       = stage_insert[d] ? self_early_key : last_key[d + 1];
      assign early_older     = key_older(early_key, carry.key);
      assign candidate_older = self_raw ? self_raw_older : child_raw ? child_raw_older : early_older;
    end else begin : joint_compare
      assign candidate_older = key_older(candidate.key, carry.key);
    end

    // node write
    assign new_word.entry = select ? candidate : carry;
    assign new_word.left  = (stage_insert[d] & ~self_valid)       ? CHILD_FULL
                          : (stage_insert[d] & ~insert_side)      ? self_word.left - 7'd1
                          : (stage_pop[d] & ~stage_smaller[d])    ? self_word.left + 7'd1
                          : self_word.left;
    assign new_word.right = (stage_insert[d] & ~self_valid)       ? CHILD_FULL
                          : (stage_insert[d] & insert_side)       ? self_word.right - 7'd1
                          : (stage_pop[d] & stage_smaller[d])     ? self_word.right + 7'd1
                          : self_word.right;

    assign write_word[d]     = new_word;
    assign parent_smaller[d] = stage_node[d][0] ^ (select ? sibling_first_candidate : sibling_first_carry);

    // hand-over to the next stage
    if (d <= 6) begin : hand_over
      assign next_run[d]    = stage_run[d] & (stage_insert[d] ? self_valid : select);
      assign next_insert[d] = stage_insert[d];
      assign next_pop[d]    = stage_pop[d];
      assign next_carry[d]  = (stage_insert[d] & ~select) ? candidate : carry;
      assign next_node[d]   = {stage_node[d][5:0], stage_insert[d] ? insert_side : stage_smaller[d]};
      assign next_pair[d]   = child_valid;
    end

    // The next node's smaller-child bit may be rewritten in this cycle by
    // the operation two stages ahead; take it straight from that compare.
    if (d <= 5) begin : forward
      logic hit;

      assign hit = stage_run[d + 2] & (stage_node[d + 2][d+1:1] == next_node[d][d:0]);
      assign next_smaller[d] = hit ? parent_smaller[d + 2] : smaller_bits[d + 1][6'(next_node[d][d:0])];
    end else if (d == 6) begin : leaf_forward
      assign next_smaller[d] = 1'b0;
    end

    // memory reads issued from this stage
    if (d >= 3 && d <= 6) begin : second_read
      assign second_address[d] = {stage_node[d][5:0], stage_insert[d] | ~stage_smaller[d]};
    end

    if (d >= 2 && d <= 5) begin : first_read
      assign first_address[d] = {next_node[d][5:0], ~stage_insert[d] & next_smaller[d]};
    end

    // Head after a pop or replace starting next cycle: the smaller of the
    // level-1 pair, or the queued entry when it is older. All compares with
    // the queued entry run beside the level-1 compare.
    if (d == 1) begin : head_projection
      heap_entry_t near_entry;
      heap_entry_t probe;
      logic        near_valid;
      logic        far_valid;
      logic        near_first;
      logic        probe_before_queue;
      logic        carry_before_queue;
      logic        far_before_queue;
      logic        near_before_queue;
      heap_entry_t smaller_entry;
      logic        smaller_valid;
      logic        smaller_before_queue;

      assign probe              = stage_run[1] ? candidate : self_word.entry;
      assign probe_before_queue = key_older(probe.key, ins_entry.key);
      assign carry_before_queue = key_older(carry.key, ins_entry.key);
      assign far_before_queue   = key_older(sibling_word.entry.key, ins_entry.key);

      assign near_entry = stage_run[1] ? new_word.entry : self_word.entry;
      assign near_valid = stage_run[1] ? (select | carry_valid) : next_pair[0][stage_node[1][0]];
      assign far_valid  = next_pair[0][~stage_node[1][0]];
      assign near_first = stage_run[1] ? ~(select ? sibling_first_candidate : sibling_first_carry)
                                       : (root_smaller == stage_node[1][0]);

      assign near_before_queue = stage_run[1]
                               ? (select ? probe_before_queue : (carry_valid & carry_before_queue))
                               : (near_valid & probe_before_queue);

      assign smaller_entry        = near_first ? near_entry : sibling_word.entry;
      assign smaller_valid        = near_first ? near_valid : far_valid;
      assign smaller_before_queue = near_first ? near_before_queue : (far_valid & far_before_queue);

      assign after_select_next = ins_valid ? smaller_before_queue : smaller_valid;
      assign after_valid_next  = ins_valid | smaller_valid;
      assign after_entry_next  = (ins_valid & ~smaller_before_queue) ? ins_entry : smaller_entry;
    end
  end

endmodule
