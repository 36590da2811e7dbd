// ============================================================================
// tms_dtime.sv : pending minima Q and P, design-time counter
// ============================================================================
module tms_dtime
  import tms_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        rst_early,
  input  logic                        test_enable,
  input  logic                        core_ready,

  // horizon
  input  logic                        hold,
  input  logic                        hmin_valid,
  input  logic [TIME_BITS-1:0]        hmin,

  // pending times, from the input register to the output handshake
  input  pending_t                    in_pending,
  input  pending_t [1:0]              buffer_pending,
  input  pending_t [GROUPS-1:0][3:0]  queue_pending,
  input  pending_t [GROUPS-1:0]       head_pending,
  input  pending_t [5:0]              egress_pending,

  // oldest time accepted and not yet in a heap
  output pending_t                    q,

  // design time
  output logic                        dtime_valid,
  output logic [TIME_BITS-1:0]        dtime_value,
  output logic [TIME_BITS-1:0]        dtime_next,
  output logic [TIME_BITS-1:0]        near_limit,
  output logic [TIME_BITS-1:0]        far_limit
);

  localparam logic [TIME_BITS-1:0] NEAR_DISTANCE = TIME_BITS'(4);
  localparam logic [TIME_BITS-1:0] FAR_DISTANCE  = TIME_BITS'(1) << 22;

  // =========================================================================
  // Q and P, three register stages from every source
  // =========================================================================
  pending_t                  stage1_in;
  pending_t                  stage1_buffer;
  pending_t [GROUPS-1:0]     stage1_queue;
  pending_t                  stage1_head;
  pending_t [1:0]            stage1_egress;
  pending_t [1:0]            stage2_q;
  pending_t                  stage2_p;
  pending_t                  p;

  // stage 1
  tms_min_stage #(.WIDTH(KEY_BITS), .INPUTS(1)) in_stage (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (in_pending.valid),
    .in_value  (in_pending.key),
    .min_valid (stage1_in.valid),
    .min_value (stage1_in.key)
  );

  tms_min_stage #(.WIDTH(KEY_BITS), .INPUTS(2)) buffer_stage (
    .clk       (clk),
    .rst       (rst),
    .in_valid  ({buffer_pending[1].valid, buffer_pending[0].valid}),
    .in_value  ({buffer_pending[1].key, buffer_pending[0].key}),
    .min_valid (stage1_buffer.valid),
    .min_value (stage1_buffer.key)
  );

  for (genvar g = 0; g < GROUPS; g++) begin : queue_stage
    logic [3:0]               valid;
    logic [3:0][KEY_BITS-1:0] key;

    for (genvar k = 0; k < 4; k++) begin : entry
      assign valid[k] = queue_pending[g][k].valid;
      assign key[k]   = queue_pending[g][k].key;
    end

    tms_min_stage #(.WIDTH(KEY_BITS), .INPUTS(4)) minimum (
      .clk       (clk),
      .rst       (rst),
      .in_valid  (valid),
      .in_value  (key),
      .min_valid (stage1_queue[g].valid),
      .min_value (stage1_queue[g].key)
    );
  end

  // The heads follow the late pop flags, so their minimum takes one compare level
  tms_min_stage #(.WIDTH(KEY_BITS), .INPUTS(4), .PARALLEL(1'b1)) head_stage (
    .clk       (clk),
    .rst       (rst),
    .in_valid  ({head_pending[3].valid, head_pending[2].valid, head_pending[1].valid, head_pending[0].valid}),
    .in_value  ({head_pending[3].key, head_pending[2].key, head_pending[1].key, head_pending[0].key}),
    .min_valid (stage1_head.valid),
    .min_value (stage1_head.key)
  );

  tms_min_stage #(.WIDTH(KEY_BITS), .INPUTS(4)) egress_low_stage (
    .clk       (clk),
    .rst       (rst),
    .in_valid  ({egress_pending[3].valid, egress_pending[2].valid, egress_pending[1].valid, egress_pending[0].valid}),
    .in_value  ({egress_pending[3].key, egress_pending[2].key, egress_pending[1].key, egress_pending[0].key}),
    .min_valid (stage1_egress[0].valid),
    .min_value (stage1_egress[0].key)
  );

  tms_min_stage #(.WIDTH(KEY_BITS), .INPUTS(2)) egress_high_stage (
    .clk       (clk),
    .rst       (rst),
    .in_valid  ({egress_pending[5].valid, egress_pending[4].valid}),
    .in_value  ({egress_pending[5].key, egress_pending[4].key}),
    .min_valid (stage1_egress[1].valid),
    .min_value (stage1_egress[1].key)
  );

  // stage 2
  tms_min_stage #(.WIDTH(KEY_BITS), .INPUTS(4)) q_low_stage (
    .clk       (clk),
    .rst       (rst),
    .in_valid  ({stage1_queue[1].valid, stage1_queue[0].valid, stage1_buffer.valid, stage1_in.valid}),
    .in_value  ({stage1_queue[1].key, stage1_queue[0].key, stage1_buffer.key, stage1_in.key}),
    .min_valid (stage2_q[0].valid),
    .min_value (stage2_q[0].key)
  );

  tms_min_stage #(.WIDTH(KEY_BITS), .INPUTS(2)) q_high_stage (
    .clk       (clk),
    .rst       (rst),
    .in_valid  ({stage1_queue[3].valid, stage1_queue[2].valid}),
    .in_value  ({stage1_queue[3].key, stage1_queue[2].key}),
    .min_valid (stage2_q[1].valid),
    .min_value (stage2_q[1].key)
  );

  tms_min_stage #(.WIDTH(KEY_BITS), .INPUTS(3)) p_stage (
    .clk       (clk),
    .rst       (rst),
    .in_valid  ({stage1_egress[1].valid, stage1_egress[0].valid, stage1_head.valid}),
    .in_value  ({stage1_egress[1].key, stage1_egress[0].key, stage1_head.key}),
    .min_valid (stage2_p.valid),
    .min_value (stage2_p.key)
  );

  // stage 3
  tms_min_stage #(.WIDTH(KEY_BITS), .INPUTS(2)) q_stage (
    .clk       (clk),
    .rst       (rst),
    .in_valid  ({stage2_q[1].valid, stage2_q[0].valid}),
    .in_value  ({stage2_q[1].key, stage2_q[0].key}),
    .min_valid (q.valid),
    .min_value (q.key)
  );

  tms_min_stage #(.WIDTH(KEY_BITS), .INPUTS(3)) p_final_stage (
    .clk       (clk),
    .rst       (rst),
    .in_valid  ({stage2_p.valid, stage2_q[1].valid, stage2_q[0].valid}),
    .in_value  ({stage2_p.key, stage2_q[1].key, stage2_q[0].key}),
    .min_valid (p.valid),
    .min_value (p.key)
  );

  // =========================================================================
  // Design-time step
  // =========================================================================
  // P holds keys within 2^22 of D, so the pending compare is a 24-bit
  // serial compare against the low bits of D + 1.
  logic step;
  logic step_clk;

  assign step = ~hold & (~hmin_valid | (dtime_next < hmin)) & (~p.valid | key_older(dtime_next[KEY_BITS-1:0], p.key));

  // The step gates the clock of the four counters instead of driving 192
  // enables, because synthesis otherwise folds it into the increment as a
  // carry input and the late step ripples through all 48 bits.
  tms_clock_gate step_gate (
    .clk         (clk),
    .enable      (step | rst),
    .test_enable (test_enable),
    .gclk        (step_clk)
  );

  // The counters carry into their upper half through a flag registered one
  // step ahead (low half all ones), so each increment is 24 bits wide.
  localparam int HALF = TIME_BITS / 2;

  logic next_carry;
  logic near_carry;
  logic far_carry;

  always_ff @(posedge step_clk) begin
    if (rst) begin
      dtime_value <= '0;
      dtime_next  <= TIME_BITS'(1);
      near_limit  <= NEAR_DISTANCE;
      far_limit   <= FAR_DISTANCE;
      next_carry  <= 1'b0;
      near_carry  <= 1'b0;
      far_carry   <= 1'b0;
    end else begin
      dtime_value                    <= dtime_next;
      dtime_next[HALF-1:0]           <= dtime_next[HALF-1:0] + 1'b1;
      dtime_next[TIME_BITS-1:HALF]   <= dtime_next[TIME_BITS-1:HALF] + HALF'(next_carry);
      next_carry                     <= (&dtime_next[HALF-1:1]) & ~dtime_next[0];
      near_limit[HALF-1:0]           <= near_limit[HALF-1:0] + 1'b1;
      near_limit[TIME_BITS-1:HALF]   <= near_limit[TIME_BITS-1:HALF] + HALF'(near_carry);
      near_carry                     <= (&near_limit[HALF-1:1]) & ~near_limit[0];
      far_limit[HALF-1:0]            <= far_limit[HALF-1:0] + 1'b1;
      far_limit[TIME_BITS-1:HALF]    <= far_limit[TIME_BITS-1:HALF] + HALF'(far_carry);
      far_carry                      <= (&far_limit[HALF-1:1]) & ~far_limit[0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_early)
      dtime_valid <= 1'b0;
    else
      dtime_valid <= core_ready & ~rst;
  end

endmodule
