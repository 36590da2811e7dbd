// ============================================================================
// tms_ahb_slave.sv : AHB-Lite slave, fabric side of register crossing
// ============================================================================
module tms_ahb_slave #(
  parameter int CHANNELS = 32
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_early,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // crossing, request side
  output logic        cross_req,
  output logic        cross_write,
  output logic [9:0]  cross_word,
  output logic [31:0] cross_wdata,

  // crossing, answer side
  input  logic        cross_ack,
  input  logic [31:0] cross_rdata,
  input  logic        cross_error,
  input  logic        core_ready
);

  localparam logic [31:0] ID_VALUE      = 32'h544D_5301;
  localparam logic [2:0]  SIZE_WORD     = 3'd2;
  localparam logic [1:0]  SETTLE_CYCLES = 2'd3;
  localparam logic [1:0]  TRANS_NONSEQ  = 2'b10;
  localparam logic [1:0]  TRANS_SEQ     = 2'b11;
  localparam logic [6:0]  CHANNEL_LIMIT = 7'(CHANNELS);

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_WAIT,
    PHASE_ERROR,
    PHASE_ERROR_END
  } phase_t;

  phase_t      phase;
  phase_t      phase_current;
  phase_t      phase_next;
  logic        acknowledge;
  logic        ready;
  logic        address_taken;
  logic [9:0]  address_word;
  logic        address_legal;
  logic        address_id;
  logic        address_mapped;
  logic        transfer_write;
  logic [9:0]  transfer_word;
  logic        requested;
  logic [1:0]  settle_count;
  logic        cross_idle;
  logic        request_start;
  logic        answer;
  logic        in_reset;
  logic        reset_seen;
  logic        reset_seen_next;
  logic        reset_pending;
  logic        reset_pending_next;
  logic        reset_access;

  // -------------------------------------------------------------------------
  // Synchronizers
  // -------------------------------------------------------------------------
  tms_sync acknowledge_sync (
    .clk (clk),
    .d   (cross_ack),
    .q   (acknowledge)
  );

  tms_sync ready_sync (
    .clk (clk),
    .d   (core_ready),
    .q   (ready)
  );

  // -------------------------------------------------------------------------
  // Address phase
  // -------------------------------------------------------------------------
  assign address_taken = ahb_hsel & ((ahb_htrans == TRANS_NONSEQ) | (ahb_htrans == TRANS_SEQ)) & ahb_hready;
  assign address_word  = ahb_haddr[11:2];
  assign address_legal = (ahb_hsize == SIZE_WORD) & (ahb_haddr[1:0] == 2'b00);
  assign address_id    = (address_word == 10'd0);

  // register map, word addresses
  always_comb begin
    casez (address_word)
      10'b00_0000_000?:  address_mapped = 1'b1;
      10'b00_0000_01??:  address_mapped = 1'b1;
      10'b00_0000_10??:  address_mapped = 1'b1;
      10'b00_0001_00??:  address_mapped = 1'b1;
      10'b00_0001_0100:  address_mapped = 1'b1;
      10'b00_0010_000?:  address_mapped = 1'b1;
      10'b00_01??_????:  address_mapped = {1'b0, address_word[5:0]} < CHANNEL_LIMIT;
      default:           address_mapped = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (address_taken) begin
      transfer_write <= ahb_hwrite;
      transfer_word  <= address_word;
    end
  end

  // -------------------------------------------------------------------------
  // Crossing, fabric side
  // -------------------------------------------------------------------------
  // A fabric reset drops cross_req at once, while the core can still raise or
  // hold cross_ack for the cut request for a few core cycles. A new request
  // waits SETTLE_CYCLES after the reset, so a late acknowledge is never taken
  // as its answer.
  assign cross_idle    = ~cross_req & ~acknowledge & (settle_count == 2'd0);
  assign request_start = (phase_current == PHASE_WAIT) & ~requested & ready & cross_idle;
  assign answer        = (phase_current == PHASE_WAIT) & requested & acknowledge;

  always_ff @(posedge clk) begin
    if (rst) begin
      cross_req    <= 1'b0;
      requested    <= 1'b0;
      settle_count <= SETTLE_CYCLES;
    end else begin
      if (request_start) begin
        cross_req <= 1'b1;
      end else if (acknowledge) begin
        cross_req <= 1'b0;
      end

      if (request_start) begin
        requested <= 1'b1;
      end else if (phase_next != PHASE_WAIT) begin
        requested <= 1'b0;
      end

      if (settle_count != 2'd0) begin
        settle_count <= settle_count - 2'd1;
      end
    end
  end

  // request payload, held while cross_req is high
  always_ff @(posedge clk) begin
    if (request_start) begin
      cross_write <= transfer_write;
      cross_word  <= transfer_word;
      cross_wdata <= ahb_hwdata;
    end
  end

  // -------------------------------------------------------------------------
  // Access met in reset
  // -------------------------------------------------------------------------
  // The master may start a transfer as soon as the pin rises, while the
  // synchronizer still holds the domain in reset for three cycles. Such an
  // address phase is kept through the reset and answered with ERROR after it.
  // These two flops have no reset, because they must record while the domain
  // is in reset. They clear themselves from the idle bus while the pin is low.
  assign in_reset           = rst_early | rst;
  assign reset_seen_next    = in_reset & address_taken;
  assign reset_pending_next = rst & (reset_seen | (reset_pending & ~rst_early));
  assign reset_access       = reset_seen | reset_pending;

  always_ff @(posedge clk) begin
    reset_seen    <= reset_seen_next;
    reset_pending <= reset_pending_next;
  end

  // -------------------------------------------------------------------------
  // Response
  // -------------------------------------------------------------------------
  // A transfer that gives up on a core in reset ends here, while its request
  // stays up until the core answers it after the reset.
  //
  // The early reset ends an open data phase one cycle before the slave state
  // clears.
  assign phase_current = phase_t'(in_reset ? PHASE_IDLE : phase);

  always_comb begin
    phase_next = phase_current;
    case (phase_current)
      PHASE_IDLE, PHASE_ERROR_END: begin
        if (in_reset) begin
          phase_next = PHASE_IDLE;
        end else if (reset_access) begin
          phase_next = PHASE_ERROR;
        end else if (!address_taken) begin
          phase_next = PHASE_IDLE;
        end else if (!address_legal || !address_mapped) begin
          phase_next = PHASE_ERROR;
        end else if (address_id) begin
          phase_next = PHASE_IDLE;
        end else if (!ready) begin
          phase_next = PHASE_ERROR;
        end else begin
          phase_next = PHASE_WAIT;
        end
      end
      PHASE_WAIT: begin
        if (answer && !cross_error) begin
          phase_next = PHASE_IDLE;
        end else if (answer || !ready) begin
          phase_next = PHASE_ERROR;
        end
      end
      PHASE_ERROR: begin
        phase_next = PHASE_ERROR_END;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    phase <= phase_next;
  end

  // HREADYOUT is high and HRESP is OKAY in reset, as AHB-Lite requires,
  // unless an access met in reset is waiting for its ERROR.
  always_ff @(posedge clk) begin
    ahb_hreadyout <= ~reset_seen_next & ~reset_pending_next & ((phase_next == PHASE_IDLE) | (phase_next == PHASE_ERROR_END));
    ahb_hresp     <= (phase_next == PHASE_ERROR) | (phase_next == PHASE_ERROR_END);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ahb_hrdata <= 32'd0;
    end else if (address_taken & address_id) begin
      ahb_hrdata <= ID_VALUE;
    end else if (answer) begin
      ahb_hrdata <= cross_rdata;
    end
  end

endmodule
