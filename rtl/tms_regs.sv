// ============================================================================
// tms_regs.sv : core-domain registers, core side of register crossing
// ============================================================================
module tms_regs #(
  parameter int CHANNELS = 32
) (
  input  logic                      clk,
  input  logic                      rst,

  // crossing from the fabric domain
  input  logic                      cross_req,
  input  logic                      cross_write,
  input  logic [9:0]                cross_word,
  input  logic [31:0]               cross_wdata,
  output logic                      cross_ack,
  output logic [31:0]               cross_rdata,
  output logic                      cross_error,
  output logic                      core_ready,

  // configuration
  output logic [CHANNELS-1:0]       chan_enable,
  output logic [CHANNELS-1:0][15:0] lookahead,

  // status
  input  logic [47:0]               dtime,
  input  logic [47:0]               enable_time,
  input  logic [3:0][8:0]           occupancy,
  input  logic                      count_kind,
  input  logic                      count_channel,
  input  logic                      count_order,
  input  logic                      count_far,
  input  logic                      count_late
);

  localparam int COUNTERS    = 5;
  localparam logic [3:0] READY_LAST = 4'd15;

  localparam logic [9:0] WORD_COUNTER   = 10'd16;
  localparam logic [9:0] WORD_ENABLE    = 10'd32;
  localparam logic [9:0] WORD_LOOKAHEAD = 10'd64;

  logic                          request;
  logic                          request_fresh;
  logic                          busy;
  logic                          start;
  logic                          stale;
  logic                          write_strobe;
  logic [3:0]                    ready_count;
  logic [15:0]                   lookahead_value;
  logic [15:0]                   lookahead_read;
  logic [15:0]                   lookahead_read_q;
  logic [31:0]                   status_read;
  logic [31:0]                   status_read_q;
  logic                          lookahead_select_q;
  logic [COUNTERS-1:0]           count_pulse;
  logic [COUNTERS-1:0][15:0]     counter;
  logic [63:0]                   enable_wide;

  if (CHANNELS < 1 || CHANNELS > 63) begin : channels_check
    $error("tms_regs: CHANNELS must be 1 to 63");
  end

  // -------------------------------------------------------------------------
  // Crossing, core side
  // -------------------------------------------------------------------------
  tms_sync request_sync (
    .clk (clk),
    .d   (cross_req),
    .q   (request)
  );

  // A request is served only when it rose after the core was ready. One that
  // is already high when the core leaves reset, or arrives before it is
  // ready, may have been given up by the fabric side. It is answered with an
  // error and changes nothing.
  assign start = request & request_fresh & ~busy & ~cross_ack;
  assign stale = request & ~request_fresh & ~busy & ~cross_ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_fresh <= 1'b0;
      busy          <= 1'b0;
    end else begin
      if (!request) begin
        request_fresh <= core_ready;
      end else if (start) begin
        request_fresh <= 1'b0;
      end
      busy <= start;
    end
  end

  // The acknowledge is not cleared by the core reset but only follows the
  // request down, so that a reset never cuts a four-phase handshake short.
  always_ff @(posedge clk) begin
    if (rst) begin
      cross_ack <= cross_ack & request;
    end else begin
      cross_ack <= request & (cross_ack | busy | stale);
    end
  end

  always_ff @(posedge clk) begin
    if (busy) begin
      cross_rdata <= lookahead_select_q ? {16'd0, lookahead_read_q} : status_read_q;
      cross_error <= 1'b0;
    end else if (stale) begin
      cross_error <= 1'b1;
    end
  end

  // Ready rises 16 cycles after the reset. A request that the fabric side
  // raised on its old view of core_ready reaches the core before that and
  // meets request_fresh low. The margin holds while fabric_clk is less than
  // seven times slower than core_clk.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_count <= 4'd0;
      core_ready  <= 1'b0;
    end else begin
      if (!core_ready) begin
        ready_count <= ready_count + 4'd1;
      end
      core_ready <= core_ready | (ready_count == READY_LAST);
    end
  end

  // -------------------------------------------------------------------------
  // Read, first stage
  // -------------------------------------------------------------------------
  assign enable_wide = 64'(chan_enable);

  always_comb begin
    lookahead_read = 16'd0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (cross_word[5:0] == c[5:0]) begin
        lookahead_read = lookahead[c];
      end
    end
  end

  always_comb begin
    status_read = 32'd0;
    casez (cross_word)
      10'b00_0000_0001:  status_read = 32'(CHANNELS);
      10'b00_0000_0100:  status_read = dtime[31:0];
      10'b00_0000_0101:  status_read = {16'd0, dtime[47:32]};
      10'b00_0000_0110:  status_read = enable_time[31:0];
      10'b00_0000_0111:  status_read = {16'd0, enable_time[47:32]};
      10'b00_0000_10??:  status_read = {23'd0, occupancy[cross_word[1:0]]};
      10'b00_0001_00??:  status_read = {16'd0, counter[cross_word[1:0]]};
      10'b00_0001_0100:  status_read = {16'd0, counter[4]};
      10'b00_0010_0000:  status_read = enable_wide[31:0];
      10'b00_0010_0001:  status_read = enable_wide[63:32];
      default:           status_read = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (start) begin
      lookahead_read_q   <= lookahead_read;
      status_read_q      <= status_read;
      lookahead_select_q <= cross_word[9:6] == WORD_LOOKAHEAD[9:6];
    end
  end

  // -------------------------------------------------------------------------
  // Write
  // -------------------------------------------------------------------------
  assign write_strobe    = start & cross_write;
  assign lookahead_value = (cross_wdata[15:0] == 16'd0) ? 16'd1 : cross_wdata[15:0];

  // enables and lookahead
  for (genvar c = 0; c < CHANNELS; c++) begin : channel
    always_ff @(posedge clk) begin
      if (rst) begin
        chan_enable[c] <= 1'b0;
      end else if (write_strobe && cross_word == WORD_ENABLE + c / 32) begin
        chan_enable[c] <= cross_wdata[c % 32];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        lookahead[c] <= 16'd1;
      end else if (write_strobe && cross_word == WORD_LOOKAHEAD + c && !chan_enable[c]) begin
        lookahead[c] <= lookahead_value;
      end
    end
  end

  // error counters
  assign count_pulse = {count_late, count_far, count_order, count_channel, count_kind};

  // An event in the cycle of the clearing write is counted after the clear.
  for (genvar i = 0; i < COUNTERS; i++) begin : error_counter
    always_ff @(posedge clk) begin
      if (rst) begin
        counter[i] <= 16'd0;
      end else if (write_strobe && cross_word == WORD_COUNTER + i) begin
        counter[i] <= {15'd0, count_pulse[i]};
      end else if (count_pulse[i] && counter[i] != 16'hFFFF) begin
        counter[i] <= counter[i] + 16'd1;
      end
    end
  end

endmodule
