// ============================================================================
// tms_egress.sv : bank read, output register, skid and credits
// ============================================================================
module tms_egress
  import tms_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               rst_early,
  input  logic                               test_enable,

  // merge
  input  logic                               issue,
  input  logic [GROUPS-1:0]                  issue_select,
  input  logic [GROUPS-1:0][SLOT_BITS-1:0]   head_slot,
  input  logic [KEY_BITS-1:0]                issue_key,
  output logic                               credit_ok,

  // design time, and the largest time sent
  input  logic [TIME_BITS-1:0]               dtime,
  input  logic [TIME_BITS-1:0]               far_limit,
  output logic [TIME_BITS-1:0]               latest_sent,

  // payload banks, and slot release at the read
  output logic [GROUPS-1:0]                  bank_read,
  output logic [GROUPS-1:0]                  slot_release,
  output logic [GROUPS-1:0][SLOT_BITS-1:0]   read_slot,
  input  logic [GROUPS-1:0][MSG_BITS-1:0]    read_data,

  // message out
  output logic                               msg_out_valid,
  input  logic                               msg_out_ready,
  output logic [MSG_BITS-1:0]                msg_out_data,

  // pending times
  output pending_t [5:0]                     egress_pending
);

  localparam int SKID    = 3;
  localparam int CREDITS = SKID + 1;

  // =========================================================================
  // Read slot, registered near the banks
  // =========================================================================
  logic [KEY_BITS-1:0] read_key;

  always_ff @(posedge clk) begin
    if (rst)
      bank_read <= '0;
    else
      bank_read <= issue ? issue_select : '0;
  end

  // Copy of the bank read for the free maps and admission, kept without a
  // reset so that synthesis does not merge it into the heavily loaded pop
  // flop. It is low from the second cycle of a reset, because nothing
  // issues while the heaps are empty, and every flop it drives is reset.
  always_ff @(posedge clk) begin
    slot_release <= issue ? issue_select : '0;
  end

  // Every bank takes its own heap's head slot in every cycle, so the late
  // issue decision reaches only the read enables.
  always_ff @(posedge clk) begin
    read_slot <= head_slot;
    read_key  <= issue_key;
  end

  // =========================================================================
  // Largest time sent
  // =========================================================================
  // A key in the block lies above D and less than 2^22 beyond it, so its
  // upper time bits are those of D, or of D + 2^22 when the key has wrapped.
  logic [TIME_BITS-1:0] read_time;
  logic                 sent_later;
  logic                 sent_clk;

  assign read_time  = {(read_key > dtime[KEY_BITS-1:0]) ? dtime[TIME_BITS-1:KEY_BITS] : far_limit[TIME_BITS-1:KEY_BITS], read_key};
  assign sent_later = (|bank_read) & (read_time > latest_sent);

  tms_clock_gate sent_gate (
    .clk         (clk),
    .enable      (sent_later | rst),
    .test_enable (test_enable),
    .gclk        (sent_clk)
  );

  always_ff @(posedge sent_clk) begin
    if (rst)
      latest_sent <= '0;
    else
      latest_sent <= read_time;
  end

  // =========================================================================
  // Bank read data
  // =========================================================================
  logic [GROUPS-1:0]   data_select;
  logic                data_valid;
  logic [KEY_BITS-1:0] data_key;
  logic [MSG_BITS-1:0] bank_data;

  always_ff @(posedge clk) begin
    if (rst)
      data_select <= '0;
    else
      data_select <= bank_read;
  end

  always_ff @(posedge clk) begin
    data_key <= read_key;
  end

  assign data_valid = |data_select;

  always_comb begin
    bank_data = '0;
    for (int g = 0; g < GROUPS; g++)
      if (data_select[g])
        bank_data = bank_data | read_data[g];
  end

  // =========================================================================
  // Skid and output register
  // =========================================================================
  logic [SKID-1:0]                skid_valid;
  logic [SKID-1:0][MSG_BITS-1:0]  skid_data;
  logic [SKID-1:0][KEY_BITS-1:0]  skid_key;
  logic [1:0]                     skid_write;
  logic [1:0]                     skid_read;
  logic                           skid_any;
  logic                           out_free;
  logic                           push;
  logic                           pull;
  logic [KEY_BITS-1:0]            out_key;

  assign skid_any = |skid_valid;
  assign out_free = ~msg_out_valid | msg_out_ready;
  assign push     = data_valid & (skid_any | ~out_free);
  assign pull     = out_free & skid_any;

  function automatic logic [1:0] next_index(input logic [1:0] index);
    return (index == 2'(SKID - 1)) ? 2'd0 : index + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= '0;
      skid_write <= '0;
      skid_read  <= '0;
    end else begin
      if (push) begin
        skid_valid[skid_write] <= 1'b1;
        skid_write             <= next_index(skid_write);
      end
      if (pull) begin
        skid_valid[skid_read] <= 1'b0;
        skid_read             <= next_index(skid_read);
      end
    end
  end

  for (genvar k = 0; k < SKID; k++) begin : skid_entry
    logic                skid_clk;
    logic [MSG_BITS-1:0] data;
    logic [KEY_BITS-1:0] key;

    tms_clock_gate gate (
      .clk         (clk),
      .enable      (push & (skid_write == 2'(k))),
      .test_enable (test_enable),
      .gclk        (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      data <= bank_data;
      key  <= data_key;
    end

    assign skid_data[k] = data;
    assign skid_key[k]  = key;
  end

  // The skid drains ahead of the bank data to keep the order
  always_ff @(posedge clk) begin
    if (rst_early)
      msg_out_valid <= 1'b0;
    else if (out_free)
      msg_out_valid <= skid_any | data_valid;
  end

  // The register loads on every free cycle through one clock gate, so
  // msg_out_ready reaches a single enable pin instead of 280 flop enables
  // spread along the north band.
  logic out_clk;

  tms_clock_gate out_gate (
    .clk         (clk),
    .enable      (out_free),
    .test_enable (test_enable),
    .gclk        (out_clk)
  );

  always_ff @(posedge out_clk) begin
    msg_out_data <= skid_any ? skid_data[skid_read] : bank_data;
    out_key      <= skid_any ? skid_key[skid_read] : data_key;
  end

  // =========================================================================
  // Credits for the output register and the skid
  // =========================================================================
  // A credit comes back the cycle after the output handshake, in time for
  // the decision that refills the same place at full rate.
  logic [2:0] credits;
  logic       returned;

  always_ff @(posedge clk) begin
    if (rst)
      returned <= 1'b0;
    else
      returned <= msg_out_valid & msg_out_ready;
  end

  // Both outcomes are ready before the late issue decision selects one
  logic [2:0] credits_kept;
  logic [2:0] credits_used;

  assign credits_kept = credits + 3'(returned);
  assign credits_used = credits_kept - 1'b1;

  always_ff @(posedge clk) begin
    if (rst)
      credits <= 3'(CREDITS);
    else
      credits <= issue ? credits_used : credits_kept;
  end

  assign credit_ok = (credits != 3'd0) | returned;

  // =========================================================================
  // Pending times
  // =========================================================================
  assign egress_pending[0].valid = |bank_read;
  assign egress_pending[0].key   = read_key;
  assign egress_pending[1].valid = data_valid;
  assign egress_pending[1].key   = data_key;
  assign egress_pending[2].valid = msg_out_valid;
  assign egress_pending[2].key   = out_key;

  for (genvar k = 0; k < SKID; k++) begin : skid_pending
    assign egress_pending[3+k].valid = skid_valid[k];
    assign egress_pending[3+k].key   = skid_key[k];
  end

endmodule
