// ============================================================================
// tms_horizon.sv : channel horizons and their registered minimum
// ============================================================================
module tms_horizon
  import tms_pkg::*;
#(
  parameter int CHANNELS = 32
) (
  input  logic                                    clk,
  input  logic                                    rst,
  input  logic                                    test_enable,

  // configuration and design time
  input  logic [CHANNELS-1:0]                     chan_enable,
  input  logic [CHANNELS-1:0][LOOKAHEAD_BITS-1:0] lookahead,
  input  logic [TIME_BITS-1:0]                    dtime_next,
  input  logic [TIME_BITS-1:0]                    far_limit,
  input  logic [TIME_BITS-1:0]                    latest_sent,

  // accepted message leaving the input register
  input  logic                                    input_busy,
  input  logic                                    update_valid,
  input  logic [TIME_BITS-1:0]                    header_time,
  input  logic [CHANNEL_BITS-1:0]                 header_channel,
  input  logic                                    header_advance,
  input  logic                                    header_late,
  input  logic                                    near_check,

  // enable and near-data handling
  output logic                                    enable_block,
  output logic                                    enable_block_next,
  output logic                                    freeze,
  output logic                                    hold,

  // minimum
  output logic                                    hmin_valid,
  output logic [TIME_BITS-1:0]                    hmin,
  output logic [KEY_BITS-1:0]                     hmin_key,

  output logic [TIME_BITS-1:0]                    enable_time,
  output logic                                    count_order
);

  // The first stage takes pairs straight from the array, whose rows are
  // spread wide, and the later stages take four registered values each.
  localparam int STAGE1 = (CHANNELS + 1) / 2;
  localparam int STAGE2 = (STAGE1 + 3) / 4;

  // A new row reaches the registered minimum three cycles after its write,
  // and the merge tree's clamped key one cycle later
  localparam int ENABLE_HOLD_CYCLES = 4;

  // Data reaches the registered P three cycles after its check
  localparam int NEAR_HOLD_CYCLES = 2;

  logic [CHANNELS-1:0]                row_enabled;
  logic [CHANNELS-1:0][TIME_BITS-1:0] row;
  logic [CHANNELS-1:0]                row_write;
  logic [TIME_BITS-1:0]               row_data;

  function automatic logic [CHANNELS-1:0] lowest(input logic [CHANNELS-1:0] bits);
    return bits & (~bits + 1'b1);
  endfunction

  // =========================================================================
  // Enable fill, one channel at a time
  // =========================================================================
  // A newly enabled channel enters the update pipeline as a fill, and its
  // row is written with max(D, R) + 1 + lookahead unless a message has
  // written it first. A fill goes in a cycle in which the input register is
  // empty. One that was passed over goes in the next cycle and ingress takes
  // nothing then, so a message waits at most one cycle for the fills and a
  // time advance keeps its latency. The freeze covers the longer fill.
  logic [CHANNELS-1:0] waiting;
  logic [CHANNELS-1:0] filling;
  logic [CHANNELS-1:0] pick;
  logic                pick_valid;
  logic                pick_load;
  logic                fill;

  assign waiting           = chan_enable & ~row_enabled & ~filling;
  assign fill              = pick_valid & (~input_busy | enable_block);
  assign pick_load         = ~pick_valid | fill;
  assign enable_block_next = pick_valid & ~fill;

  always_ff @(posedge clk) begin
    if (rst) begin
      pick         <= '0;
      pick_valid   <= 1'b0;
      enable_block <= 1'b0;
      filling      <= '0;
    end else begin
      enable_block <= enable_block_next;
      if (pick_load) begin
        pick       <= lowest(waiting);
        pick_valid <= |waiting;
        filling    <= (filling | lowest(waiting)) & chan_enable & ~row_enabled;
      end else begin
        filling    <= filling & chan_enable & ~row_enabled;
      end
    end
  end

  // =========================================================================
  // Update arrival: message or fill
  // =========================================================================
  logic                      arrival_valid;
  logic                      arrival_fill;
  logic [CHANNELS-1:0]       arrival_select;
  logic [TIME_BITS-1:0]      arrival_time;
  logic                      arrival_advance;
  logic                      arrival_late;
  logic [LOOKAHEAD_BITS-1:0] arrival_lookahead;
  logic [CHANNELS-1:0]       header_select;
  logic [CHANNELS-1:0]       next_select;
  logic [LOOKAHEAD_BITS-1:0] next_lookahead;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++)
      header_select[c] = header_channel == CHANNEL_BITS'(c);
  end

  // A fill never meets an update, because ingress takes nothing in a fill cycle
  assign next_select = fill ? pick : header_select;

  always_comb begin
    next_lookahead = '0;
    for (int c = 0; c < CHANNELS; c++)
      if (next_select[c])
        next_lookahead = next_lookahead | lookahead[c];
  end

  always_ff @(posedge clk) begin
    if (rst)
      arrival_valid <= 1'b0;
    else
      arrival_valid <= update_valid | fill;
  end

  always_ff @(posedge clk) begin
    if (update_valid | fill) begin
      arrival_fill      <= fill;
      arrival_select    <= next_select;
      arrival_time      <= header_time;
      arrival_advance   <= header_advance;
      arrival_late      <= header_late;
      arrival_lookahead <= next_lookahead;
    end
  end

  // =========================================================================
  // Update lookup: row read and lookahead add
  // =========================================================================
  logic [TIME_BITS-1:0] selected_row;
  logic                 selected_live;
  logic                 sent_ahead;
  logic [TIME_BITS-1:0] fresh_base;
  logic [TIME_BITS:0]   fresh_sum;
  logic [TIME_BITS-1:0] fresh;

  always_comb begin
    selected_row = '0;
    for (int c = 0; c < CHANNELS; c++)
      if (arrival_select[c])
        selected_row = selected_row | row[c];
  end

  assign selected_live = |(arrival_select & row_enabled);

  // A fresh row starts past every time already sent, so that no message
  // released before the enable is younger than the channel's first one.
  // When R is the larger, its + 1 enters the add through the low bit.
  assign sent_ahead = latest_sent >= dtime_next;
  assign fresh_base = sent_ahead ? latest_sent : dtime_next;
  assign fresh_sum  = {fresh_base, 1'b1} + {TIME_BITS'(arrival_lookahead), sent_ahead};
  assign fresh      = fresh_sum[TIME_BITS:1];

  // D and R hold from the enable until its fills are done, so every fill of
  // one write stores the same start time for the host to read
  always_ff @(posedge clk) begin
    if (rst)
      enable_time <= TIME_BITS'(1);
    else if (arrival_valid & arrival_fill)
      enable_time <= fresh_base + TIME_BITS'(sent_ahead);
  end

  logic                 lookup_valid;
  logic                 lookup_fill;
  logic [CHANNELS-1:0]  lookup_select;
  logic [TIME_BITS-1:0] lookup_time;
  logic                 lookup_advance;
  logic                 lookup_late;
  logic [TIME_BITS-1:0] lookup_sum;
  logic [TIME_BITS-1:0] lookup_fresh;
  logic [TIME_BITS-1:0] lookup_current;
  logic                 lookup_live;

  always_ff @(posedge clk) begin
    if (rst)
      lookup_valid <= 1'b0;
    else
      lookup_valid <= arrival_valid;
  end

  // A row not yet written since its enable counts as fresh
  always_ff @(posedge clk) begin
    if (arrival_valid) begin
      lookup_fill    <= arrival_fill;
      lookup_select  <= arrival_select;
      lookup_time    <= arrival_time;
      lookup_advance <= arrival_advance;
      lookup_late    <= arrival_late;
      lookup_sum     <= arrival_time + TIME_BITS'(arrival_lookahead);
      lookup_fresh   <= fresh;
      lookup_current <= selected_live ? selected_row : fresh;
      lookup_live    <= selected_live;
    end
  end

  // =========================================================================
  // Update write: compare and row write
  // =========================================================================
  // The row was read a cycle before the previous write landed, so a write
  // to the same row in the previous cycle is forwarded.
  logic                 forward;
  logic [TIME_BITS-1:0] last_data;
  logic                 live;
  logic [TIME_BITS-1:0] current;
  logic                 channel_on;
  logic                 order_error;
  logic                 raise;
  logic                 write;

  assign live       = lookup_live | forward;
  assign current    = forward ? last_data : lookup_current;
  assign channel_on = |(lookup_select & chan_enable);

  assign order_error = lookup_time < current;
  assign raise       = current < lookup_sum;

  always_comb begin
    if (lookup_fill)
      write = lookup_valid & channel_on & ~live;
    else
      write = lookup_valid & channel_on & ~(lookup_advance & order_error) & (raise | ~live);
  end

  assign row_write = {CHANNELS{write}} & lookup_select;
  assign row_data  = (~lookup_fill & raise) ? lookup_sum : lookup_fresh;

  always_ff @(posedge clk) begin
    if (rst)
      forward <= 1'b0;
    else
      forward <= write & (|(lookup_select & arrival_select));
  end

  always_ff @(posedge clk) begin
    last_data <= row_data;
  end

  // Late data counts in its own class only
  always_ff @(posedge clk) begin
    if (rst)
      count_order <= 1'b0;
    else
      count_order <= lookup_valid & ~lookup_fill & order_error & ~lookup_late;
  end

  // =========================================================================
  // Horizon array
  // =========================================================================
  always_ff @(posedge clk) begin
    if (rst)
      row_enabled <= '0;
    else
      row_enabled <= chan_enable & (row_enabled | row_write);
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : row_entry
    logic                 row_clk;
    logic [TIME_BITS-1:0] value;

    tms_clock_gate gate (
      .clk         (clk),
      .enable      (row_write[c]),
      .test_enable (test_enable),
      .gclk        (row_clk)
    );

    always_ff @(posedge row_clk) begin
      value <= row_data;
    end

    assign row[c] = value;
  end

  // =========================================================================
  // Merge freeze and design-time holds
  // =========================================================================
  // From an enable until the merge tree's Hmin holds the new rows, neither
  // the merge tree nor D moves.
  logic [2:0] enable_count;
  logic       unfilled;

  assign unfilled = |(chan_enable & ~row_enabled);

  always_ff @(posedge clk) begin
    if (rst)
      enable_count <= '0;
    else if (unfilled)
      enable_count <= 3'(ENABLE_HOLD_CYCLES);
    else if (enable_count != 3'd0)
      enable_count <= enable_count - 1'b1;
  end

  assign freeze = unfilled | (enable_count != 3'd0);

  // D could reach data at most three past it before P shows that data, so
  // it holds in the check cycle and in the two cycles after it.
  logic [1:0] near_count;

  always_ff @(posedge clk) begin
    if (rst)
      near_count <= '0;
    else if (near_check)
      near_count <= 2'(NEAR_HOLD_CYCLES);
    else if (near_count != 2'd0)
      near_count <= near_count - 1'b1;
  end

  // D also holds while no channel is enabled
  assign hold = freeze | near_check | (near_count != 2'd0) | ~(|chan_enable);

  // =========================================================================
  // Minimum in three stages
  // =========================================================================
  // Every live horizon lies above D and below D + 2^22 + 2^16, so the
  // stages order them by a serial compare of the low 24 bits and pass the
  // whole 48-bit value on.
  logic [STAGE1-1:0]                stage1_valid;
  logic [STAGE1-1:0][TIME_BITS-1:0] stage1_value;
  logic [STAGE2-1:0]                stage2_valid;
  logic [STAGE2-1:0][TIME_BITS-1:0] stage2_value;

  for (genvar i = 0; i < STAGE1; i++) begin : stage1
    localparam int COUNT = (CHANNELS - 2 * i < 2) ? CHANNELS - 2 * i : 2;

    tms_min_stage #(.WIDTH(TIME_BITS), .INPUTS(COUNT), .ORDER(KEY_BITS), .PARALLEL(1'b1)) minimum (
      .clk       (clk),
      .rst       (rst),
      .in_valid  (row_enabled[2*i +: COUNT]),
      .in_value  (row[2*i +: COUNT]),
      .min_valid (stage1_valid[i]),
      .min_value (stage1_value[i])
    );
  end

  for (genvar i = 0; i < STAGE2; i++) begin : stage2
    localparam int COUNT = (STAGE1 - 4 * i < 4) ? STAGE1 - 4 * i : 4;

    tms_min_stage #(.WIDTH(TIME_BITS), .INPUTS(COUNT), .ORDER(KEY_BITS), .PARALLEL(1'b1)) minimum (
      .clk       (clk),
      .rst       (rst),
      .in_valid  (stage1_valid[4*i +: COUNT]),
      .in_value  (stage1_value[4*i +: COUNT]),
      .min_valid (stage2_valid[i]),
      .min_value (stage2_value[i])
    );
  end

  tms_min_stage #(.WIDTH(TIME_BITS), .INPUTS(STAGE2), .ORDER(KEY_BITS), .PARALLEL(1'b1)) stage3 (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (stage2_valid),
    .in_value  (stage2_value),
    .min_valid (hmin_valid),
    .min_value (hmin)
  );

  // =========================================================================
  // Clamped key for the release decision
  // =========================================================================
  // Every live key lies below D + 2^22, so a horizon at or past that bound
  // is cut to it and the merge compares 24 bits in serial order. With no
  // channel enabled the bound is D + 1, which every stored key reaches, so
  // nothing leaves until the next enable.
  always_ff @(posedge clk) begin
    if (~hmin_valid | (hmin >= far_limit))
      hmin_key <= hmin_valid ? far_limit[KEY_BITS-1:0] : dtime_next[KEY_BITS-1:0];
    else
      hmin_key <= hmin[KEY_BITS-1:0];
  end

endmodule
