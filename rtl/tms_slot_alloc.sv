// ============================================================================
// tms_slot_alloc.sv : payload slot free map of one bank
// ============================================================================
module tms_slot_alloc
  import tms_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  // allocation by ingress, from the prefetched head
  input  logic                  take,
  output logic                  slot_valid,
  output logic [SLOT_BITS-1:0]  slot,
  output logic [1:0]            slot_count,

  // release by egress once the bank read has started
  input  logic                  free,
  input  logic [SLOT_BITS-1:0]  free_slot,

  // slots allocated and not yet released
  output logic [COUNT_BITS-1:0] occupancy
);

  localparam int GROUP_BITS  = 16;
  localparam int GROUP_COUNT = SLOTS / GROUP_BITS;

  logic [SLOTS-1:0]          free_map;
  logic [1:0]                prefetch_valid;
  logic [1:0][SLOT_BITS-1:0] prefetch_slot;

  // Lowest set bit as a one-hot vector
  function automatic logic [GROUP_BITS-1:0] lowest(input logic [GROUP_BITS-1:0] bits);
    return bits & (~bits + 1'b1);
  endfunction

  function automatic logic [3:0] encode(input logic [GROUP_BITS-1:0] onehot);
    logic [3:0] index;
    index = '0;
    for (int i = 0; i < GROUP_BITS; i++)
      if (onehot[i])
        index = index | 4'(i);
    return index;
  endfunction

  // -------------------------------------------------------------------------
  // Lowest free slot, in groups of sixteen
  // -------------------------------------------------------------------------
  logic [GROUP_COUNT-1:0]                 group_any;
  logic [GROUP_COUNT-1:0]                 group_first;
  logic [GROUP_COUNT-1:0][GROUP_BITS-1:0] bit_first;
  logic [GROUP_COUNT-1:0][3:0]            bit_index;
  logic [SLOTS-1:0]                       found_onehot;
  logic                                   found;
  logic [SLOT_BITS-1:0]                   found_slot;

  for (genvar k = 0; k < GROUP_COUNT; k++) begin : group
    assign group_any[k] = |free_map[k*GROUP_BITS +: GROUP_BITS];
    assign bit_first[k] = lowest(free_map[k*GROUP_BITS +: GROUP_BITS]);
    assign bit_index[k] = encode(bit_first[k]);
    assign found_onehot[k*GROUP_BITS +: GROUP_BITS] = group_first[k] ? bit_first[k] : '0;
  end

  assign group_first = lowest(group_any);
  assign found       = |group_any;

  always_comb begin
    found_slot = '0;
    for (int k = 0; k < GROUP_COUNT; k++)
      if (group_first[k])
        found_slot = found_slot | {4'(k), bit_index[k]};
  end

  // -------------------------------------------------------------------------
  // Prefetch of two slots, head first
  // -------------------------------------------------------------------------
  logic [1:0] remaining;
  logic       fill;

  assign remaining = 2'(prefetch_valid[0]) + 2'(prefetch_valid[1]) - 2'(take);
  assign fill      = found & (remaining != 2'd2);

  always_ff @(posedge clk) begin
    if (rst) begin
      prefetch_valid <= '0;
    end else begin
      case ({fill, take})
        2'b01: prefetch_valid <= {1'b0, prefetch_valid[1]};
        2'b10: prefetch_valid <= {prefetch_valid[0], 1'b1};
        default: prefetch_valid <= prefetch_valid;
      endcase
    end
  end

  // Shift on take, and fill the first empty place after the shift
  always_ff @(posedge clk) begin
    if (take & prefetch_valid[1])
      prefetch_slot[0] <= prefetch_slot[1];
    else if (remaining == 2'd0)
      prefetch_slot[0] <= found_slot;

    if (remaining == 2'd1)
      prefetch_slot[1] <= found_slot;
  end

  assign slot_valid = prefetch_valid[0];
  assign slot       = prefetch_slot[0];
  assign slot_count = 2'(prefetch_valid[0]) + 2'(prefetch_valid[1]);

  // -------------------------------------------------------------------------
  // Free map
  // -------------------------------------------------------------------------
  logic [SLOTS-1:0] released;

  always_comb begin
    released = '0;
    released[free_slot] = free;
  end

  always_ff @(posedge clk) begin
    if (rst)
      free_map <= '1;
    else
      free_map <= (free_map & ~(fill ? found_onehot : '0)) | released;
  end

  // -------------------------------------------------------------------------
  // Occupancy
  // -------------------------------------------------------------------------
  // The count follows the take and free of the previous cycle, because the
  // admission decision behind the take arrives late in the cycle.
  logic taken;
  logic freed;

  always_ff @(posedge clk) begin
    if (rst) begin
      taken <= 1'b0;
      freed <= 1'b0;
    end else begin
      taken <= take;
      freed <= free;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      occupancy <= '0;
    else if (taken != freed)
      occupancy <= taken ? occupancy + 1'b1 : occupancy - 1'b1;
  end

endmodule
