// ============================================================================
// tms_four_state_tb.sv : power-up from unknown state, Icarus only
// ============================================================================
`timescale 1ps / 1ps

module tms_four_state_tb;

  localparam int          CORE_HALF    = 625;
  localparam int          FABRIC_HALF  = 2500;
  localparam int          RESET_CYCLES = 4;
  localparam int          RESET_EDGES  = 3;
  localparam int          READY_LIMIT  = 40;
  localparam int          AHB_LIMIT    = 40;
  localparam int          DRAIN_LIMIT  = 400;
  localparam int          MESSAGES     = 16;
  localparam logic [31:0] ID_VALUE     = 32'h544D_5301;
  localparam logic [1:0]  TRANS_IDLE   = 2'b00;
  localparam logic [1:0]  TRANS_NONSEQ = 2'b10;

  // ==========================================================================
  // Clocks and pins
  // ==========================================================================
  logic core_clk     = 1'b0;
  logic fabric_clk   = 1'b0;
  logic core_rst_n   = 1'b0;
  logic fabric_rst_n = 1'b0;

  logic         msg_in_valid  = 1'b0;
  logic         msg_in_ready;
  logic [255:0] msg_in_data   = 'x;
  logic         msg_out_valid;
  logic         msg_out_ready = 1'b1;
  logic [255:0] msg_out_data;
  logic         dtime_valid;
  logic [47:0]  dtime_value;

  logic         ahb_hsel   = 1'b0;
  logic [11:0]  ahb_haddr  = 'x;
  logic [1:0]   ahb_htrans = TRANS_IDLE;
  logic         ahb_hwrite = 1'bx;
  logic [2:0]   ahb_hsize  = 'x;
  logic [31:0]  ahb_hwdata = 'x;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;

  logic         scan_en   = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in   = 'x;
  logic [15:0]  scan_out;

  int errors    = 0;
  int checks    = 0;
  int sent      = 0;
  int delivered = 0;

  // The block is the only slave on the bus
  assign ahb_hready = ahb_hreadyout;

  initial begin
    int seed;
    int core_offset;
    int fabric_offset;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    $display("seed %0d", seed);
    void'($urandom(seed));
    core_offset   = $urandom_range(1, 2 * CORE_HALF - 1);
    fabric_offset = $urandom_range(1, 2 * FABRIC_HALF - 1);
    $display("clock offsets: core %0d ps, fabric %0d ps", core_offset, fabric_offset);
    fork
      begin
        #(core_offset);
        forever #(CORE_HALF) core_clk = ~core_clk;
      end
      begin
        #(fabric_offset);
        forever #(FABRIC_HALF) fabric_clk = ~fabric_clk;
      end
    join_none
  end

  tms dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .msg_in_valid  (msg_in_valid),
    .msg_in_ready  (msg_in_ready),
    .msg_in_data   (msg_in_data),
    .msg_out_valid (msg_out_valid),
    .msg_out_ready (msg_out_ready),
    .msg_out_data  (msg_out_data),
    .dtime_valid   (dtime_valid),
    .dtime_value   (dtime_value),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Output checks
  // ==========================================================================
  // Each domain is checked at every falling edge from the third rising edge
  // of its clock, when its handshake flops are in reset, to the end.
  int  core_edges   = 0;
  int  fabric_edges = 0;
  bit  core_pin_seen_high;
  bit  fabric_pin_seen_high;

  always @(posedge core_clk) begin
    core_edges++;
  end

  always @(posedge fabric_clk) begin
    fabric_edges++;
  end

  // Icarus gives $isunknown of a concatenation as 1 even when every bit is
  // known, so an unknown is found by reduction instead.
  function automatic bit unknown(logic [63:0] value);
    return (^value) === 1'bx;
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  always @(negedge core_clk) begin
    if (core_edges >= 3) begin
      checks++;
      if (unknown({msg_in_ready, msg_out_valid, dtime_valid})) begin
        fail($sformatf("core control unknown: msg_in_ready %b msg_out_valid %b dtime_valid %b",
                       msg_in_ready, msg_out_valid, dtime_valid));
      end
      if (unknown(scan_out)) begin
        fail($sformatf("scan_out unknown: %b", scan_out));
      end
      if (!core_rst_n && {msg_in_ready, msg_out_valid, dtime_valid} !== 3'b000) begin
        fail($sformatf("core in reset: msg_in_ready %b msg_out_valid %b dtime_valid %b",
                       msg_in_ready, msg_out_valid, dtime_valid));
      end
    end
    if (core_edges >= 4) begin
      if (unknown(dtime_value)) begin
        fail($sformatf("dtime_value unknown: %h", dtime_value));
      end
      if (!core_rst_n && dtime_value !== 48'd0) begin
        fail($sformatf("dtime_value %h in reset", dtime_value));
      end
    end
  end

  always @(negedge fabric_clk) begin
    if (fabric_edges >= 3) begin
      checks++;
      if (unknown({ahb_hreadyout, ahb_hresp})) begin
        fail($sformatf("AHB control unknown: hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
      end
      if (!fabric_rst_n && {ahb_hreadyout, ahb_hresp} !== 2'b10) begin
        fail($sformatf("AHB in reset: hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
      end
    end
  end

  // delivered messages, headers known
  always @(posedge core_clk) begin
    if (msg_out_valid === 1'b1 && msg_out_ready === 1'b1) begin
      delivered++;
      if (unknown(msg_out_data[63:0])) begin
        fail($sformatf("delivered header unknown: %h", msg_out_data[63:0]));
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error);
    int waits;
    @(negedge fabric_clk);
    ahb_hsel   = 1'b1;
    ahb_htrans = TRANS_NONSEQ;
    ahb_haddr  = address;
    ahb_hwrite = write;
    ahb_hsize  = 3'd2;
    waits = 0;
    @(posedge fabric_clk);
    while (ahb_hready !== 1'b1 && waits < AHB_LIMIT) begin
      waits++;
      @(posedge fabric_clk);
    end

    @(negedge fabric_clk);
    ahb_hsel   = 1'b0;
    ahb_htrans = TRANS_IDLE;
    ahb_haddr  = 'x;
    ahb_hwrite = 1'bx;
    ahb_hsize  = 'x;
    ahb_hwdata = wdata;
    @(posedge fabric_clk);
    while (ahb_hready !== 1'b1 && waits < AHB_LIMIT) begin
      waits++;
      @(posedge fabric_clk);
    end
    rdata = ahb_hrdata;
    error = ahb_hresp;
    if (waits >= AHB_LIMIT) begin
      fail($sformatf("AHB transfer at %h never ended", address));
    end

    @(negedge fabric_clk);
    ahb_hwdata = 'x;
  endtask

  task automatic send(logic [5:0] channel, logic [1:0] kind, logic [47:0] time_value);
    int waits;
    @(negedge core_clk);
    msg_in_valid = 1'b1;
    msg_in_data  = {{6{$urandom()}}, 8'd0, kind, channel, time_value};
    waits = 0;
    @(posedge core_clk);
    while (msg_in_ready !== 1'b1 && waits < READY_LIMIT) begin
      waits++;
      @(posedge core_clk);
    end
    if (waits >= READY_LIMIT) begin
      fail($sformatf("message for channel %0d not taken", channel));
    end
    @(negedge core_clk);
    msg_in_valid = 1'b0;
    msg_in_data  = 'x;
  endtask

  // ==========================================================================
  // Test
  // ==========================================================================
  initial begin
    logic [31:0] rdata;
    logic        error;
    logic [47:0] start;
    int          waits;

    // Both pins rise after the shortest reset the interface allows, each at
    // a random point of a cycle of its own clock.
    fork
      begin
        repeat (RESET_CYCLES) @(posedge core_clk);
        #($urandom_range(1, 2 * CORE_HALF - 1));
        core_rst_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge fabric_clk);
        #($urandom_range(1, 2 * FABRIC_HALF - 1));
        fabric_rst_n = 1'b1;

        // An access taken while the slave is still in reset ends with ERROR
        repeat (RESET_EDGES + 1) @(posedge fabric_clk);
      end
    join

    // core ready
    waits = 0;
    while (dtime_valid !== 1'b1 && waits < READY_LIMIT) begin
      @(posedge core_clk);
      waits++;
    end
    if (dtime_valid !== 1'b1) begin
      fail("dtime_valid did not rise after the reset");
    end

    // registers
    ahb_transfer(1'b0, 12'h000, 'x, rdata, error);
    if (error !== 1'b0 || rdata !== ID_VALUE) begin
      fail($sformatf("ID read: error %b data %h", error, rdata));
    end
    error = 1'b1;
    waits = 0;
    while (error !== 1'b0 && waits < 8) begin
      ahb_transfer(1'b0, 12'h004, 'x, rdata, error);
      waits++;
    end
    if (error !== 1'b0 || unknown(rdata)) begin
      fail($sformatf("CONFIG read: error %b data %h", error, rdata));
    end
    ahb_transfer(1'b1, 12'h080, 32'h0000_000F, rdata, error);
    if (error !== 1'b0) begin
      fail("ENABLE0 write answered ERROR");
    end

    // Data on one channel of each group, then time advances far ahead, so
    // every heap is filled over unwritten macro words and drained again.
    start = dtime_value;
    for (int n = 0; n < MESSAGES; n++) begin
      send(6'(n % 4), 2'd0, start + 48'd20 + 48'(4 * n));
      sent++;
    end
    for (int c = 0; c < 4; c++) begin
      send(6'(c), 2'd1, start + 48'd1000);
    end

    waits = 0;
    while ((delivered < sent || msg_out_valid !== 1'b0) && waits < DRAIN_LIMIT) begin
      @(posedge core_clk);
      waits++;
    end
    if (delivered != sent) begin
      fail($sformatf("%0d of %0d messages delivered", delivered, sent));
    end
    repeat (8) @(posedge fabric_clk);

    $display("checks %0d, messages %0d sent %0d delivered, dtime_value %0d, errors %0d",
             checks, sent, delivered, dtime_value, errors);
    if (errors == 0 && checks > 0) begin
      $display("PASS tms_four_state_tb");
    end else begin
      $display("FAIL tms_four_state_tb");
    end
    $finish;
  end

  initial begin
    #(64'd20_000_000);
    $display("FAIL tms_four_state_tb: time-out");
    $finish;
  end

endmodule
