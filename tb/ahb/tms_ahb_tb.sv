// ============================================================================
// tms_ahb_tb.sv : unit testbench of the AHB slave and registers
// ============================================================================
`timescale 1ps / 1ps

module tms_ahb_tb #(
  parameter int CHANNELS = 32
);

  localparam logic [31:0] ID_VALUE    = 32'h544D_5301;
  localparam int          CORE_HALF   = 625;
  localparam int          MAX_WAITS   = 16;
  localparam int          RESET_WAITS = 4;
  localparam int          RESET_EDGES = 3;

  localparam bit [11:0] UNMAPPED [12] = '{12'h008, 12'h00C, 12'h03C, 12'h030, 12'h054, 12'h07C, 12'h088,
                                          12'h0FC, 12'(12'h100 + 4 * CHANNELS), 12'h1FC, 12'h200, 12'hFFC};

  typedef enum int {
    CHECK_EXACT,
    CHECK_DTIME_LO,
    CHECK_DTIME_HI,
    CHECK_COUNTER,
    CHECK_RESPONSE,
    CHECK_EITHER,
    CHECK_DATA_IF_OKAY,
    CHECK_NONE
  } check_t;

  typedef struct {
    int          id;
    bit          ours;
    bit [11:0]   addr;
    bit          write;
    bit [2:0]    size;
    bit [31:0]   wdata;
    bit          expect_error;
    bit [31:0]   expect_data;
    bit [31:0]   expect_other;
    check_t      check;
    bit          zero_wait;
    bit          cut;
    int          pin_epoch;
    int          slave_epoch;
    longint      dtime_start;
    bit          ready_at_address;
    bit          in_reset;
    int          waits;
  } transfer_t;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic core_clk   = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n   = 1'b0;
  logic fabric_rst_n = 1'b0;
  int   fabric_half;
  int   errors = 0;
  int   okay_count = 0;
  int   error_count = 0;
  int   most_waits = 0;
  int   stale_count = 0;
  int   reset_count = 0;

  initial begin
    int core_offset;
    int fabric_offset;
    core_offset   = $urandom_range(0, 2 * CORE_HALF - 1);
    fabric_offset = $urandom_range(0, 9999);
    // The fabric period is a few ps off four core periods, so the phase of
    // the two clocks sweeps through every value during the run.
    fabric_half   = 2500 + $urandom_range(1, 3);
    $display("clock phases: core %0d ps, fabric %0d ps, fabric half period %0d ps", core_offset, fabric_offset, fabric_half);
    fork
      begin
        #(core_offset);
        forever #(CORE_HALF) core_clk = ~core_clk;
      end
      begin
        #(fabric_offset);
        forever #(fabric_half) fabric_clk = ~fabric_clk;
      end
    join_none
  end

  logic core_rst;
  logic core_rst_early;
  logic fabric_rst;
  logic fabric_rst_early;

  tms_reset_sync core_reset_sync (
    .clk       (core_clk),
    .rst_n_pin (core_rst_n),
    .scan_mode (1'b0),
    .rst       (core_rst),
    .rst_early (core_rst_early)
  );

  tms_reset_sync fabric_reset_sync (
    .clk       (fabric_clk),
    .rst_n_pin (fabric_rst_n),
    .scan_mode (1'b0),
    .rst       (fabric_rst),
    .rst_early (fabric_rst_early)
  );

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;

  logic        cross_req;
  logic        cross_write;
  logic [9:0]  cross_word;
  logic [31:0] cross_wdata;
  logic        cross_ack;
  logic [31:0] cross_rdata;
  logic        cross_error;
  logic        core_ready;

  logic [CHANNELS-1:0]       chan_enable;
  logic [CHANNELS-1:0][15:0] lookahead;
  logic [47:0]               dtime = 48'h00AB_FFFF_FE00;
  logic [47:0]               enable_time = 48'h0012_3456_789A;
  logic [3:0][8:0]           occupancy;
  logic [4:0]                count_pulse = 5'd0;

  tms_ahb_slave #(
    .CHANNELS (CHANNELS)
  ) slave (
    .clk           (fabric_clk),
    .rst           (fabric_rst),
    .rst_early     (fabric_rst_early),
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
    .cross_req     (cross_req),
    .cross_write   (cross_write),
    .cross_word    (cross_word),
    .cross_wdata   (cross_wdata),
    .cross_ack     (cross_ack),
    .cross_rdata   (cross_rdata),
    .cross_error   (cross_error),
    .core_ready    (core_ready)
  );

  tms_regs #(
    .CHANNELS (CHANNELS)
  ) regs (
    .clk           (core_clk),
    .rst           (core_rst),
    .cross_req     (cross_req),
    .cross_write   (cross_write),
    .cross_word    (cross_word),
    .cross_wdata   (cross_wdata),
    .cross_ack     (cross_ack),
    .cross_rdata   (cross_rdata),
    .cross_error   (cross_error),
    .core_ready    (core_ready),
    .chan_enable   (chan_enable),
    .lookahead     (lookahead),
    .dtime         (dtime),
    .enable_time   (enable_time),
    .occupancy     (occupancy),
    .count_kind    (count_pulse[0]),
    .count_channel (count_pulse[1]),
    .count_order   (count_pulse[2]),
    .count_far     (count_pulse[3]),
    .count_late    (count_pulse[4])
  );

  // ==========================================================================
  // Reference model
  // ==========================================================================
  class register_model;
    bit [63:0]   enable;
    bit [15:0]   lookahead [CHANNELS];
    int unsigned counter [5];
    bit [8:0]    occupancy [4];
    int          next_id;

    function void reset();
      enable = '0;
      for (int c = 0; c < CHANNELS; c++) begin
        lookahead[c] = 16'd1;
      end
      for (int i = 0; i < 5; i++) begin
        counter[i] = 0;
      end
    endfunction

    function bit legal(bit [11:0] addr, bit [2:0] size);
      int word;
      word = int'(addr[11:2]);
      if (size != 3'd2 || addr[1:0] != 2'b00) begin
        return 1'b0;
      end
      return word == 0 || word == 1 || (word >= 4 && word <= 7) || (word >= 8 && word <= 11) || (word >= 16 && word <= 20)
          || word == 32 || word == 33 || (word >= 64 && word < 64 + CHANNELS);
    endfunction

    // expected answer, and the model updated for a write
    function void access(ref transfer_t t);
      int word;
      word           = int'(t.addr[11:2]);
      t.expect_error = !legal(t.addr, t.size);
      t.expect_data  = 32'd0;
      t.check        = t.write ? CHECK_RESPONSE : CHECK_EXACT;
      t.zero_wait    = (word == 0) && !t.expect_error;
      if (t.expect_error) begin
        t.check = CHECK_RESPONSE;
        return;
      end
      if (t.write) begin
        if (word == 32 || word == 33) begin
          for (int c = 0; c < CHANNELS; c++) begin
            if (c / 32 == word - 32) begin
              enable[c] = t.wdata[c % 32];
            end
          end
        end else if (word >= 64) begin
          if (!enable[word - 64]) begin
            lookahead[word - 64] = (t.wdata[15:0] == 16'd0) ? 16'd1 : t.wdata[15:0];
          end
        end
        return;
      end
      if (word == 0) begin
        t.expect_data = ID_VALUE;
      end else if (word == 1) begin
        t.expect_data = CHANNELS;
      end else if (word == 4) begin
        t.check = CHECK_DTIME_LO;
      end else if (word == 5) begin
        t.check = CHECK_DTIME_HI;
      end else if (word == 6) begin
        t.expect_data = enable_time[31:0];
      end else if (word == 7) begin
        t.expect_data = {16'd0, enable_time[47:32]};
      end else if (word >= 8 && word <= 11) begin
        t.expect_data = {23'd0, occupancy[word - 8]};
      end else if (word >= 16 && word <= 20) begin
        t.check = CHECK_COUNTER;
      end else if (word == 32) begin
        t.expect_data = enable[31:0];
      end else if (word == 33) begin
        t.expect_data = enable[63:32];
      end else begin
        t.expect_data = {16'd0, lookahead[word - 64]};
      end
    endfunction

    function transfer_t make(bit [11:0] addr, bit write, bit [31:0] wdata, bit [2:0] size, bit ours);
      transfer_t t;
      t = '{default: 0, check: CHECK_EXACT};
      t.id    = next_id++;
      t.ours  = ours;
      t.addr  = addr;
      t.write = write;
      t.size  = size;
      t.wdata = wdata;
      if (ours) begin
        access(t);
      end
      return t;
    endfunction
  endclass

  register_model model = new();
  int            pulse_mode = 0;

  // ==========================================================================
  // Core-domain stimulus
  // ==========================================================================
  always @(posedge core_clk) begin
    if ($urandom_range(0, 3) == 0) begin
      dtime <= dtime + 48'd1;
    end
  end

  always @(posedge core_clk) begin
    logic [4:0] pulse;
    pulse = 5'd0;
    if (pulse_mode == 1) begin
      pulse = 5'($urandom());
    end else if (pulse_mode == 2) begin
      pulse = 5'h1F;
    end
    count_pulse <= pulse;

    // counters follow the pulses and clears that the registers see in this cycle
    if (!core_rst) begin
      for (int i = 0; i < 5; i++) begin
        if (regs.write_strobe && regs.cross_word == 10'(16 + i)) begin
          model.counter[i] = count_pulse[i];
        end else if (count_pulse[i] && model.counter[i] != 32'hFFFF) begin
          model.counter[i]++;
        end
      end
    end
  end

  // ==========================================================================
  // AHB master, with one other slave that adds wait states
  // ==========================================================================
  transfer_t   issue_queue [$];
  transfer_t   address_item;
  transfer_t   data_item;
  int          pin_epoch = 0;
  bit          address_valid = 1'b0;
  logic        address_live;
  bit          data_valid    = 1'b0;
  logic        other_ready   = 1'b1;
  int          completed     = 0;
  int          issued        = 0;
  bit          master_hold   = 1'b0;
  bit          early_start   = 1'b0;
  logic        last_hresp;
  logic        last_hreadyout;
  int          other_stall_percent = 40;

  always @(negedge fabric_rst_n) begin
    pin_epoch++;
  end

  // A reset at the pin resets the master too, so an address phase that it
  // meets turns IDLE.
  assign address_live = address_valid & fabric_rst_n & (address_item.pin_epoch == pin_epoch);
  assign ahb_hsel     = address_live & address_item.ours;
  assign ahb_htrans   = address_live ? 2'b10 : 2'b00;
  assign ahb_haddr  = address_item.addr;
  assign ahb_hwrite = address_item.write;
  assign ahb_hsize  = address_item.size;
  assign ahb_hwdata = data_item.wdata;
  assign ahb_hready = !data_valid ? 1'b1 : data_item.ours ? ahb_hreadyout : other_ready;

  // ==========================================================================
  // Crossing scoreboard
  // ==========================================================================
  // Every core register access answered OKAY was served exactly once in the
  // core domain, and one answered ERROR was not served, unless a core reset
  // came after its service.
  typedef struct {
    bit        write;
    bit [9:0]  word;
    bit [31:0] wdata;
    int        core_epoch;
    int        fabric_epoch;
  } service_t;

  service_t served [$];
  int       core_epoch    = 0;
  int       fabric_epoch  = 0;
  int       payload_epoch = 0;
  logic     core_rst_last;
  logic     fabric_rst_last;

  always @(posedge core_clk) begin
    if (regs.start && !core_rst) begin
      served.push_back('{cross_write, cross_word, cross_wdata, core_epoch, payload_epoch});
    end
    if (core_rst && !core_rst_last) begin
      core_epoch++;
    end
    core_rst_last <= core_rst;
  end

  always @(posedge fabric_clk) begin
    if (slave.request_start && !fabric_rst) begin
      payload_epoch <= fabric_epoch;
    end
    if (fabric_rst && !fabric_rst_last) begin
      fabric_epoch++;
    end
    fabric_rst_last <= fabric_rst;
  end

  task automatic reconcile(transfer_t t, logic resp);
    bit same;
    if (!t.ours || t.cut || t.expect_error || t.addr[11:2] == 10'd0) begin
      return;
    end
    while (served.size() != 0 && served[0].fabric_epoch < fabric_epoch) begin
      void'(served.pop_front());
    end
    same = served.size() != 0 && served[0].write == t.write && served[0].word == t.addr[11:2]
           && (!t.write || served[0].wdata == t.wdata);
    if (!resp && !same) begin
      errors++;
      $display("ERROR %0t: transfer %0d answered OKAY but not served in the core domain", $time, t.id);
    end else if (resp && same && served[0].core_epoch == core_epoch) begin
      errors++;
      $display("ERROR %0t: transfer %0d answered ERROR but served in the core domain", $time, t.id);
    end
    if (same) begin
      void'(served.pop_front());
    end
  endtask

  task automatic check_item(transfer_t t, logic resp, logic [31:0] data);
    bit bad;
    longint low;
    bit [31:0] span;
    bad = 1'b0;
    if (t.cut || !t.ours) begin
      return;
    end
    if (t.check == CHECK_NONE) begin
      return;
    end
    if (t.check != CHECK_DATA_IF_OKAY && resp !== t.expect_error) begin
      bad = 1'b1;
    end
    if (t.check == CHECK_COUNTER) begin
      t.expect_data = model.counter[t.addr[11:2] - 10'd16];
    end
    if (!t.expect_error && !resp) begin
      case (t.check)
        CHECK_EXACT:        bad |= data !== t.expect_data;
        CHECK_DATA_IF_OKAY: bad |= data !== t.expect_data;
        CHECK_EITHER:       bad |= data !== t.expect_data && data !== t.expect_other;
        CHECK_DTIME_LO: begin
          low  = longint'(dtime) - t.dtime_start;
          span = data - t.dtime_start[31:0];
          bad |= longint'(span) > low;
        end
        CHECK_COUNTER:      bad |= data !== t.expect_data;
        CHECK_DTIME_HI:  bad |= data[31:16] != 0 || data[15:0] < t.dtime_start[47:32] || data[15:0] > dtime[47:32];
        default: ;
      endcase
    end
    if (resp && !(last_hresp && !last_hreadyout)) begin
      $display("ERROR %0t: transfer %0d ERROR response without its first cycle", $time, t.id);
      bad = 1'b1;
    end
    if (t.zero_wait && t.waits != 0) begin
      $display("ERROR %0t: transfer %0d to ID took %0d wait states", $time, t.id, t.waits);
      bad = 1'b1;
    end
    if (t.in_reset && t.waits > RESET_WAITS) begin
      $display("ERROR %0t: transfer %0d met in reset took %0d wait states", $time, t.id, t.waits);
      bad = 1'b1;
    end
    if (t.ready_at_address && !resp && t.waits > MAX_WAITS) begin
      $display("ERROR %0t: transfer %0d took %0d wait states", $time, t.id, t.waits);
      bad = 1'b1;
    end
    if (t.in_reset) begin
      reset_count++;
    end
    if (resp) begin
      error_count++;
    end else begin
      okay_count++;
    end
    if (t.ready_at_address && !resp && t.waits > most_waits) begin
      most_waits = t.waits;
    end
    if (bad) begin
      errors++;
      $display("ERROR %0t: transfer %0d %s 0x%03h size %0d: resp %0b data 0x%08h, expected resp %0b data 0x%08h (check %s)",
               $time, t.id, t.write ? "write" : "read", t.addr, t.size, resp, data, t.expect_error, t.expect_data, t.check.name());
    end
  endtask

  // A transfer is cut, and not checked, when the pin falls before its address
  // phase is taken, when the slave enters reset during its data phase, or
  // when the pin is low as it ends. The master starts again in the first
  // cycle after the pin rises, while the slave may still be in reset behind
  // its synchronizer. Such a transfer must end with ERROR and change nothing.
  int   slave_epoch = 0;
  logic slave_early_last;

  always @(posedge fabric_clk) begin
    if (fabric_rst_early && !slave_early_last) begin
      slave_epoch++;
    end
    slave_early_last <= fabric_rst_early;
  end

  always @(posedge fabric_clk) begin
    transfer_t next_address;
    transfer_t next_data;
    bit        reset_active;
    reset_active = !fabric_rst_n || (data_valid && data_item.slave_epoch != slave_epoch);
    if (ahb_hready) begin
      if (data_valid) begin
        if (!reset_active) begin
          reconcile(data_item, ahb_hresp);
          check_item(data_item, ahb_hresp, ahb_hrdata);
        end
        completed++;
      end
      next_data                  = address_item;
      next_data.ready_at_address = slave.ready;
      next_data.cut              = next_data.cut | !fabric_rst_n | (address_item.pin_epoch != pin_epoch);
      next_data.slave_epoch      = slave_epoch;
      if (address_live && address_item.ours && (fabric_rst || fabric_rst_early)) begin
        next_data.in_reset     = 1'b1;
        next_data.expect_error = 1'b1;
        next_data.zero_wait    = 1'b0;
        next_data.check        = CHECK_RESPONSE;
      end
      data_valid <= address_valid;
      data_item  <= next_data;
      if (issue_queue.size() != 0 && !master_hold && (fabric_rst_n || early_start)) begin
        next_address             = issue_queue.pop_front();
        next_address.dtime_start = longint'(dtime);
        next_address.pin_epoch   = pin_epoch;
        address_item  <= next_address;
        address_valid <= 1'b1;
      end else begin
        address_valid <= 1'b0;
      end
    end else if (data_valid) begin
      data_item.waits <= data_item.waits + 1;
    end
    last_hresp     <= ahb_hresp;
    last_hreadyout <= ahb_hreadyout;
    other_ready    <= $urandom_range(0, 99) >= other_stall_percent;
  end

  function automatic transfer_t make(bit [11:0] addr, bit write, bit [31:0] wdata, bit [2:0] size = 3'd2, bit ours = 1'b1);
    return model.make(addr, write, wdata, size, ours);
  endfunction

  task automatic push(transfer_t t);
    issue_queue.push_back(t);
    issued++;
  endtask

  task automatic drain();
    while (completed != issued || address_valid || data_valid) begin
      @(posedge fabric_clk);
    end
    @(posedge fabric_clk);
  endtask

  task automatic access(bit [11:0] addr, bit write, bit [31:0] wdata, bit [2:0] size = 3'd2);
    push(make(addr, write, wdata, size));
    drain();
  endtask

  task automatic check_outputs(string where);
    for (int c = 0; c < CHANNELS; c++) begin
      if (chan_enable[c] !== model.enable[c] || lookahead[c] !== model.lookahead[c]) begin
        errors++;
        $display("ERROR %0t: %s: channel %0d enable %0b lookahead %0d, model %0b %0d", $time, where, c,
                 chan_enable[c], lookahead[c], model.enable[c], model.lookahead[c]);
      end
    end
  endtask

  // ==========================================================================
  // Protocol monitors
  // ==========================================================================
  logic        request_last;
  logic        write_last;
  logic [9:0]  word_last;
  logic [31:0] wdata_last;
  logic        ack_last;
  logic [31:0] rdata_last;
  logic        error_last;
  logic        fabric_early_last;
  logic        fabric_pin_low_last;
  bit          monitor_on = 1'b0;

  always @(posedge core_clk) begin
    if (monitor_on && request_last && cross_req && {cross_write, cross_word, cross_wdata} !== {write_last, word_last, wdata_last}) begin
      errors++;
      $display("ERROR %0t: request payload changed while cross_req was high", $time);
    end
    if (monitor_on && ack_last && cross_ack && {cross_rdata, cross_error} !== {rdata_last, error_last}) begin
      errors++;
      $display("ERROR %0t: answer changed while cross_ack was high", $time);
    end
    if (regs.stale && !core_rst) begin
      stale_count++;
    end
    request_last <= cross_req;
    write_last   <= cross_write;
    word_last    <= cross_word;
    wdata_last   <= cross_wdata;
    ack_last     <= cross_ack;
    rdata_last   <= cross_rdata;
    error_last   <= cross_error;
  end

  always @(posedge fabric_clk) begin
    if (monitor_on && fabric_early_last && fabric_pin_low_last && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
      errors++;
      $display("ERROR %0t: hreadyout %b hresp %b during fabric reset", $time, ahb_hreadyout, ahb_hresp);
    end
    fabric_early_last   <= fabric_rst_early;
    fabric_pin_low_last <= !fabric_rst_n;
  end

  // ==========================================================================
  // Tests
  // ==========================================================================
  task automatic read_all();
    push(make(12'h000, 1'b0, 0));
    push(make(12'h004, 1'b0, 0));
    push(make(12'h010, 1'b0, 0));
    push(make(12'h014, 1'b0, 0));
    for (int g = 0; g < 4; g++) begin
      push(make(12'(12'h020 + 4 * g), 1'b0, 0));
    end
    for (int i = 0; i < 5; i++) begin
      push(make(12'(12'h040 + 4 * i), 1'b0, 0));
    end
    push(make(12'h080, 1'b0, 0));
    push(make(12'h084, 1'b0, 0));
    for (int c = 0; c < CHANNELS; c++) begin
      push(make(12'(12'h100 + 4 * c), 1'b0, 0));
    end
    drain();
  endtask

  function automatic bit [11:0] random_address();
    int choice;
    choice = $urandom_range(0, 9);
    if (choice == 0) return 12'h000;
    if (choice == 1) return 12'h004;
    if (choice == 2) return 12'($urandom_range(4, 5) * 4);
    if (choice == 3) return 12'(12'h020 + 4 * $urandom_range(0, 3));
    if (choice == 4) return 12'(12'h040 + 4 * $urandom_range(0, 4));
    if (choice == 5) return 12'(12'h080 + 4 * $urandom_range(0, 1));
    if (choice <= 7) return 12'(12'h100 + 4 * $urandom_range(0, CHANNELS - 1));
    if (choice == 8) return 12'(4 * $urandom_range(0, 1023));
    return 12'($urandom());
  endfunction

  task automatic random_batch(int count);
    bit [11:0] addr;
    bit        write;
    bit [2:0]  size;
    for (int n = 0; n < count; n++) begin
      addr  = random_address();
      write = $urandom_range(0, 2) == 0;
      size  = $urandom_range(0, 9) == 0 ? 3'($urandom_range(0, 3)) : 3'd2;
      if (addr[11:2] >= 10'd16 && addr[11:2] <= 10'd20 && pulse_mode != 0) begin
        write = 1'b0;
        addr  = 12'h000;
      end
      if ($urandom_range(0, 3) == 0) begin
        push(make(12'($urandom()), 1'($urandom_range(0, 1)), $urandom(), 3'd2, 1'b0));
      end
      push(make(addr, write, $urandom(), size));
      if ($urandom_range(0, 4) == 0) begin
        drain();
      end
    end
    drain();
    check_outputs("random batch");
  endtask

  task automatic wait_fabric(int cycles);
    repeat (cycles) @(posedge fabric_clk);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // A core reset alone, at a random point of a core register access
  task automatic core_reset_test();
    transfer_t t;
    int        c;
    int        tries;
    c = $urandom_range(0, CHANNELS - 1);
    access(12'h080, 1'b1, 32'(~(64'd1 << c)) & $urandom());
    t = make(12'(12'h100 + 4 * c), 1'b1, $urandom());
    t.check = CHECK_NONE;
    if ($urandom_range(0, 1) == 0) begin
      t = make(12'(12'h100 + 4 * c), 1'b0, 0);
      t.check = CHECK_NONE;
    end
    push(t);
    wait_core($urandom_range(0, 40));
    #($urandom_range(0, 2 * CORE_HALF - 1));
    core_rst_n = 1'b0;

    // accesses during the reset
    wait_core($urandom_range(4, 12));
    push(make(12'h000, 1'b0, 0));
    t = make(12'h004, 1'b0, 0);
    t.check = CHECK_NONE;
    push(t);
    wait_core($urandom_range(0, 30));
    drain();
    t = make(12'h004, 1'b0, 0);
    t.expect_error = 1'b1;
    t.check = CHECK_RESPONSE;
    push(t);
    drain();
    #($urandom_range(0, 2 * CORE_HALF - 1));
    core_rst_n = 1'b1;
    model.reset();

    // first cycle after the pin rises, ERROR while the core is not ready
    @(negedge fabric_clk);
    t = make(12'h080, 1'b0, 0);
    t.check = CHECK_DATA_IF_OKAY;
    push(t);
    drain();

    // first cycle in which the slave sees the core ready
    tries = 0;
    while (slave.ready !== 1'b1 && tries < 100) begin
      @(negedge fabric_clk);
      tries++;
    end
    push(make(12'(12'h100 + 4 * c), 1'b1, 32'h0000_0000));
    push(make(12'(12'h100 + 4 * c), 1'b0, 0));
    drain();
    read_all();
    check_outputs("after core reset");
  endtask

  // A stream of accesses for the short reset tests. Reads are of registers
  // that no reset changes, and writes go to the lookahead of channels 0 to 3,
  // which are disabled.
  task automatic short_reset_stream(bit lenient);
    transfer_t t;
    for (int n = 0; n < 12; n++) begin
      if ($urandom_range(0, 2) == 0) begin
        push(make(12'($urandom()), 1'b0, 0, 3'd2, 1'b0));
      end
      case ($urandom_range(0, 3))
        0: t = make(12'h004, 1'b0, 0);
        1: t = make(12'(12'h020 + 4 * $urandom_range(0, 3)), 1'b0, 0);
        2: t = make(12'h000, 1'b0, 0);
        default: begin
          t = make(12'(12'h100 + 4 * $urandom_range(0, 3)), 1'b1, $urandom());
          t.check = CHECK_NONE;
        end
      endcase
      if (lenient && t.check == CHECK_EXACT && t.addr != 12'h000) begin
        t.check = CHECK_DATA_IF_OKAY;
      end
      push(t);
    end
  endtask

  task automatic settle_channels();
    push(make(12'h080, 1'b1, 32'h0));
    push(make(12'h084, 1'b1, 32'h0));
    for (int c = 0; c < 4; c++) begin
      push(make(12'(12'h100 + 4 * c), 1'b1, 32'h0));
    end
    drain();
  endtask

  // A core reset alone of one to eight cycles, anywhere in a stream
  task automatic core_short_reset_test();
    int tries;
    settle_channels();
    short_reset_stream(1'b1);
    wait_core($urandom_range(0, 80));
    #($urandom_range(0, 2 * CORE_HALF - 1));
    core_rst_n = 1'b0;
    #($urandom_range(2 * CORE_HALF, 16 * CORE_HALF));
    core_rst_n = 1'b1;
    drain();
    tries = 0;
    while (slave.ready !== 1'b1 && tries < 100) begin
      @(negedge fabric_clk);
      tries++;
    end
    model.reset();
    settle_channels();
    read_all();
    check_outputs("after short core reset");
  endtask

  // A fabric reset alone, from a fraction of a cycle to eight cycles
  task automatic fabric_short_reset_test();
    settle_channels();
    short_reset_stream(1'b0);
    wait_fabric($urandom_range(0, 20));
    #($urandom_range(0, 2 * fabric_half - 1));
    fabric_rst_n = 1'b0;
    #($urandom_range(fabric_half / 2, 16 * fabric_half));
    fabric_rst_n = 1'b1;
    drain();
    settle_channels();
    read_all();
    check_outputs("after short fabric reset");
  endtask

  // A fabric reset alone, at a random point of a core register write
  task automatic fabric_reset_test();
    transfer_t t;
    int        c;
    bit [15:0] old_value;
    bit [15:0] new_value;
    c = $urandom_range(0, CHANNELS - 1);
    if (model.enable[c]) begin
      model.enable[c] = 1'b0;
      access(12'(12'h080 + 4 * (c / 32)), 1'b1, model.enable[32 * (c / 32) +: 32]);
    end
    old_value = model.lookahead[c];
    new_value = 16'($urandom_range(1, 65535));
    t = make(12'(12'h100 + 4 * c), 1'b1, {16'd0, new_value});
    t.check = CHECK_NONE;
    push(t);
    wait_fabric($urandom_range(1, 8));
    #($urandom_range(0, 2 * fabric_half - 1));
    fabric_rst_n = 1'b0;
    master_hold  = 1'b1;
    wait_fabric($urandom_range(4, 10));
    #($urandom_range(0, 2 * fabric_half - 1));

    // An access in the first cycle after the pin rises meets the reset, then
    // the cut write done fully or not at all
    push(make(12'h004, 1'b0, 0));
    t = make(12'(12'h100 + 4 * c), 1'b0, 0);
    t.check        = CHECK_EITHER;
    t.expect_data  = {16'd0, old_value};
    t.expect_other = {16'd0, new_value};
    push(t);
    push(make(12'(12'h100 + 4 * c), 1'b1, 32'($urandom_range(0, 65535))));
    push(make(12'(12'h100 + 4 * c), 1'b0, 0));
    fabric_rst_n = 1'b1;
    master_hold  = 1'b0;
    drain();
    check_outputs("after fabric reset");
  endtask

  // An access whose address phase is taken at edge k after the pin rises,
  // behind another slave's transfer when behind is set. The slave is still
  // in reset at the first RESET_EDGES edges, so an access taken there ends
  // with ERROR.
  task automatic reset_end_test(int k, bit behind);
    transfer_t t;
    transfer_t other;
    int        c;
    bit [15:0] value;
    bit        met;
    c = $urandom_range(0, CHANNELS - 1);
    if (model.enable[c]) begin
      model.enable[c] = 1'b0;
      access(12'(12'h080 + 4 * (c / 32)), 1'b1, model.enable[32 * (c / 32) +: 32]);
    end
    value = 16'($urandom_range(1, 65535));
    if (value == model.lookahead[c]) begin
      value = value + 16'd1;
    end
    drain();

    wait_fabric($urandom_range(1, 4));
    #($urandom_range(0, 2 * fabric_half - 1));
    fabric_rst_n = 1'b0;
    master_hold  = 1'b1;
    wait_fabric($urandom_range(4, 10));

    // A write whose edge is known is checked exactly, and a read behind the
    // other slave is checked against the reset state that the slave sampled.
    met = k <= RESET_EDGES;
    if (behind) begin
      other = make(12'($urandom()), 1'b1, $urandom(), 3'd2, 1'b0);
      push(other);
      t = make(12'(12'h100 + 4 * c), 1'b0, 0);
    end else if (met) begin
      t = make(12'(12'h100 + 4 * c), 1'b1, {16'd0, value}, 3'd2, 1'b0);
      t.ours         = 1'b1;
      t.expect_error = 1'b1;
      t.check        = CHECK_RESPONSE;
    end else begin
      t = make(12'(12'h100 + 4 * c), 1'b1, {16'd0, value});
    end
    push(t);

    // The master puts its address phase on the bus at edge k - 1, which for
    // k = 1 is the last edge with the pin low.
    if (k == 1) begin
      @(negedge fabric_clk);
      early_start = 1'b1;
      master_hold = 1'b0;
      @(posedge fabric_clk);
      #1;
      early_start = 1'b0;
      #($urandom_range(1, 2 * fabric_half - 2));
      fabric_rst_n = 1'b1;
    end else begin
      #($urandom_range(0, 2 * fabric_half - 1));
      fabric_rst_n = 1'b1;
    end

    // the reset state at edge k
    fork
      begin
        repeat (k) @(posedge fabric_clk);
        if (fabric_rst !== met) begin
          errors++;
          $display("ERROR %0t: slave reset %b at edge %0d after the pin rose", $time, fabric_rst, k);
        end
      end
    join_none

    if (k > 1) begin
      repeat (k - 2) @(posedge fabric_clk);
      if (k > 2) begin
        @(negedge fabric_clk);
      end
      master_hold = 1'b0;
    end
    drain();
    push(make(12'(12'h100 + 4 * c), 1'b0, 0));
    drain();
    check_outputs($sformatf("access at edge %0d after a fabric reset", k));
  endtask

  task automatic reset_end_rounds();
    other_stall_percent = 50;
    for (int round = 0; round < 8; round++) begin
      for (int k = 1; k <= RESET_EDGES + 1; k++) begin
        reset_end_test(k, 1'b0);
      end
      reset_end_test($urandom_range(2, RESET_EDGES + 1), 1'b1);
    end
  endtask

  task automatic finish_run();
    read_all();
    check_outputs("end");
    if (served.size() != 0 && served[$].fabric_epoch == fabric_epoch) begin
      errors++;
      $display("ERROR: %0d core services left without an answer", served.size());
    end
    $display("transfers %0d, checked OKAY %0d, checked ERROR %0d, met in reset %0d, most wait states %0d, stale requests %0d, errors %0d",
             issued, okay_count, error_count, reset_count, most_waits, stale_count, errors);
    if (errors == 0) begin
      $display("PASS tms_ahb_tb");
    end else begin
      $display("FAIL tms_ahb_tb");
    end
    $finish;
  endtask

  initial begin
    model.reset();
    for (int g = 0; g < 4; g++) begin
      model.occupancy[g] = 9'($urandom());
      occupancy[g]       = model.occupancy[g];
    end

    // power-up, both resets
    wait_fabric(6);
    core_rst_n   <= 1'b1;
    fabric_rst_n <= 1'b1;
    monitor_on = 1'b1;
    wait_fabric(12);

    // +reset_end runs only the accesses at the end of a fabric reset
    if ($test$plusargs("reset_end")) begin
      reset_end_rounds();
      finish_run();
    end

    // every register
    read_all();
    check_outputs("after power-up");

    // enables and lookahead
    access(12'h080, 1'b1, 32'h0000_0000);
    for (int c = 0; c < CHANNELS; c++) begin
      push(make(12'(12'h100 + 4 * c), 1'b1, c % 5 == 0 ? 32'h0 : $urandom()));
    end
    push(make(12'h080, 1'b1, $urandom()));
    push(make(12'h084, 1'b1, $urandom()));
    for (int c = 0; c < CHANNELS; c++) begin
      push(make(12'(12'h100 + 4 * c), 1'b1, $urandom()));
    end
    drain();
    read_all();
    check_outputs("enables and lookahead");

    // read-only registers ignore writes
    push(make(12'h000, 1'b1, $urandom()));
    push(make(12'h004, 1'b1, $urandom()));
    push(make(12'h010, 1'b1, $urandom()));
    push(make(12'h020, 1'b1, $urandom()));
    drain();
    read_all();

    // errors
    foreach (UNMAPPED[k]) begin
      push(make(UNMAPPED[k], k % 2 == 1, $urandom()));
    end
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        push(make(12'h080, 1'b1, $urandom(), 3'(size)));
        push(make(12'h000, 1'b0, 0, 3'(size)));
      end
    end
    push(make(12'h082, 1'b1, $urandom()));
    push(make(12'h101, 1'b0, 0));
    drain();
    check_outputs("errors");

    // counters, several events in one cycle
    pulse_mode = 0;
    wait_core(4);
    for (int i = 0; i < 5; i++) begin
      push(make(12'(12'h040 + 4 * i), 1'b1, $urandom()));
    end
    drain();
    pulse_mode = 1;
    wait_core(500);
    pulse_mode = 0;
    wait_core(4);
    read_all();
    pulse_mode = 2;
    wait_core(66000);
    pulse_mode = 0;
    wait_core(4);
    read_all();
    for (int i = 0; i < 5; i++) begin
      push(make(12'(12'h040 + 4 * i), 1'b1, 0));
    end
    drain();
    read_all();

    // clears while every counter counts in every cycle
    pulse_mode = 2;
    for (int i = 0; i < 5; i++) begin
      access(12'(12'h040 + 4 * i), 1'b1, $urandom());
    end
    pulse_mode = 0;
    wait_core(4);
    read_all();

    // back to back with stalls from the other slave
    pulse_mode = 1;
    for (int round = 0; round < 4; round++) begin
      other_stall_percent = 25 * round;
      random_batch(150);
    end
    pulse_mode = 0;
    wait_core(4);
    read_all();

    // resets alone, in mid-access
    for (int round = 0; round < 24; round++) begin
      core_reset_test();
      fabric_reset_test();
    end
    for (int round = 0; round < 40; round++) begin
      core_short_reset_test();
      fabric_short_reset_test();
    end

    reset_end_rounds();
    finish_run();
  end

  initial begin
    #(64'd5_000_000_000);
    $display("FAIL tms_ahb_tb: time-out");
    $finish;
  end

endmodule
