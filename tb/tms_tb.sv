// ============================================================================
// tms_tb.sv : self-checking top-level testbench of the scheduler
// ============================================================================
`timescale 1ns/1ps

module tms_tb;

  import tms_model_pkg::*;

  // ==========================================================================
  // Register map and limits
  // ==========================================================================
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CONFIG      = 12'h004;
  localparam logic [11:0] REG_DTIME_LO    = 12'h010;
  localparam logic [11:0] REG_DTIME_HI    = 12'h014;
  localparam logic [11:0] REG_ENABLE_TIME_LO = 12'h018;
  localparam logic [11:0] REG_ENABLE_TIME_HI = 12'h01C;
  localparam logic [11:0] REG_OCCUPANCY   = 12'h020;
  localparam logic [11:0] REG_ERR_KIND    = 12'h040;
  localparam logic [11:0] REG_ERR_CHANNEL = 12'h044;
  localparam logic [11:0] REG_ERR_ORDER   = 12'h048;
  localparam logic [11:0] REG_ERR_FAR     = 12'h04C;
  localparam logic [11:0] REG_LATE        = 12'h050;
  localparam logic [11:0] REG_ENABLE0     = 12'h080;
  localparam logic [11:0] REG_ENABLE1     = 12'h084;
  localparam logic [11:0] REG_LOOKAHEAD   = 12'h100;

  localparam logic [31:0] ID_VALUE         = 32'h544D5301;
  localparam int          DEFAULT_CHANNELS = 32;
  localparam real         FABRIC_PERIOD    = 5.0;
  localparam int          AHB_TIMEOUT      = 400;
  localparam int          AHB_WAIT_LIMIT   = 16;
  localparam int          ADVANCE_LATENCY  = 12;
  localparam int          WINDOW_CYCLES    = 2000;
  localparam int          RESET_PORT_EDGES = 4;
  localparam int          LATE_OVERTAKES   = 7;
  localparam int          INPUT_STALL      = 16;
  localparam int          ADVANCE_BURST    = 40;
  localparam int          PACER_LOOKAHEAD  = 2000;
  localparam int          NEAR_MESSAGES    = 600;
  localparam int          CARRIER_LOOKAHEAD = 3000;
  localparam int          RACE_ROUNDS      = 12;
  localparam int          RELEASE_EDGES    = 6;
  localparam int          STREAM_STEP      = 4;
  localparam int          STREAM_WARM_UP   = 20;
  localparam int          STREAM_RACE      = 20;
  localparam int          STREAM_ROUNDS    = 30;
  localparam int          STREAM_GAPS      = 3;
  localparam int          STREAM_LOOKAHEAD = 400;
  localparam int          QUEUE_GAPS       = 3;
  localparam int          QUEUE_AHEAD      = 5;
  localparam int          QUEUE_MESSAGES   = 40;
  localparam int          CROWD_MESSAGES   = 3000;
  localparam int          CROWD_PERCENT    = 50;
  localparam int          CROWD_LATE       = 12;
  localparam int          CROWD_BACKLOG    = 240;
  localparam int          HELD_BACKLOG     = 200;
  localparam int          HELD_STREAM      = 240;
  localparam int          FAR_ROUNDS       = 24;
  localparam int          FAR_LEAD         = 20000;
  localparam int          TIE_WARM_UP      = 2000;
  localparam int          TIE_WINDOW       = 4000;
  localparam int          TIE_ROTATING_LOW = 300;
  localparam int          TIE_LOWEST_HIGH  = 850;
  localparam int          NEWCOMER_LOOKAHEAD = 3000;
  localparam int          AROUND_ROUNDS    = 18;
  localparam int          FREEZE_TO_VALID  = 3;
  localparam int          LIMIT_MESSAGES   = 1200;
  localparam int          FREEZE_LOOKAHEAD = 2000;
  localparam int          FREEZE_WARM_UP   = 300;
  localparam int          FREEZE_AFTER     = 60;
  localparam int          FREEZE_STALL     = 2;
  localparam int          ORDER_LOOKAHEAD  = 96;
  localparam int          ORDER_WARM_UP    = 400;
  localparam int          ORDER_WINDOW     = 2000;

  localparam int READY_ALWAYS = 0;
  localparam int READY_LOW    = 1;
  localparam int READY_MIXED  = 2;

  localparam int PATTERN_SPREAD = 0;
  localparam int PATTERN_SINGLE = 1;
  localparam int PATTERN_PAIRED = 2;
  localparam int PATTERN_RANDOM = 3;
  localparam int PATTERN_EQUAL  = 4;
  localparam int PATTERN_SHUFFLED = 5;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic         core_clk      = 1'b0;
  logic         core_rst_n    = 1'b0;
  logic         fabric_clk    = 1'b0;
  logic         fabric_rst_n  = 1'b0;
  logic         msg_in_valid  = 1'b0;
  logic         msg_in_ready;
  logic [255:0] msg_in_data   = '0;
  logic         msg_out_valid;
  logic         msg_out_ready = 1'b0;
  logic [255:0] msg_out_data;
  logic         dtime_valid;
  logic [47:0]  dtime_value;
  logic         ahb_hsel      = 1'b0;
  logic [11:0]  ahb_haddr     = '0;
  logic [1:0]   ahb_htrans    = 2'b00;
  logic         ahb_hwrite    = 1'b0;
  logic [2:0]   ahb_hsize     = 3'd2;
  logic [31:0]  ahb_hwdata    = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         scan_en       = 1'b0;
  logic         scan_mode     = 1'b0;
  logic [15:0]  scan_in       = '0;
  logic [15:0]  scan_out;

  // Another slave answers whenever this one does not own the data phase
  logic         ahb_data_ours = 1'b0;

  assign ahb_hready = ahb_data_ours ? ahb_hreadyout : 1'b1;

  always @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n)
      ahb_data_ours <= 1'b0;
    else if (ahb_hready)
      ahb_data_ours <= ahb_hsel;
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
  // Bench state
  // ==========================================================================
  tms_model    model;
  string       test_name    = "traffic";
  int unsigned seed         = 1;
  real         core_period  = 1.25;
  longint      cycle_limit  = 400000;
  int          channels     = DEFAULT_CHANNELS;
  bit          failed       = 1'b0;
  bit          trace        = 1'b0;
  longint      cycle        = 0;
  realtime     core_fall    = 0.0;
  int unsigned serial_next  = 1;

  int          ready_mode   = READY_ALWAYS;
  bit          traffic_stop = 1'b0;
  int          traffic_busy = 0;
  bit          stream_stop  = 1'b0;
  bit          order_watch  = 1'b0;
  longint      order_cycles [$];
  int          order_groups [$];
  int          send_wait    = 0;
  int          ahb_waits    = 0;
  logic [1:0]  ahb_trans    = 2'b10;

  longint      in_count       = 0;
  longint      out_count      = 0;
  longint      last_in_cycle  = 0;
  longint      last_out_rise  = 0;
  longint      core_reset_edges = 0;
  longint      reset_ready_cycle    = 0;
  longint      reset_first_in_cycle = 0;
  bit          zero_since_reset = 1'b0;
  bit          started        = 1'b0;
  bit          dtime_seen     = 1'b0;
  longint      dtime_prev     = 0;
  bit          out_hold       = 1'b0;
  logic [255:0] out_hold_data = '0;
  bit          out_valid_prev = 1'b0;
  bit          in_ready_prev  = 1'b0;
  longint      delivered_keys [$];
  int          outstanding_peak [4];
  int unsigned late_serials [$];
  int          input_stall  = 0;
  bit          enable_writing = 1'b0;
  int          late_overtakes [int unsigned];
  longint      hold_value     = 0;
  longint      hold_time      = 0;
  int          hold_left      = 0;
  bit          near_busy      = 1'b0;

  // ==========================================================================
  // Failure and pass
  // ==========================================================================
  function automatic void fail(string reason);
    if (!failed)
      $display("BENCH FAIL %s (cycle %0d, %0t)", reason, cycle, $time);
    failed = 1'b1;
    $finish;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================
  task automatic run_clocks();
    real core_phase;
    real fabric_phase;
    core_phase   = $urandom_range(0, 999) * core_period / 1000.0;
    fabric_phase = $urandom_range(0, 999) * FABRIC_PERIOD / 1000.0;
    fork
      begin
        #(core_phase);
        forever begin
          core_clk = 1'b1;
          #(core_period / 2.0);
          core_clk  = 1'b0;
          core_fall = $realtime;
          #(core_period / 2.0);
        end
      end
      begin
        #(fabric_phase);
        forever begin
          fabric_clk = 1'b1;
          #(FABRIC_PERIOD / 2.0);
          fabric_clk = 1'b0;
          #(FABRIC_PERIOD / 2.0);
        end
      end
    join_none
  endtask

  // ==========================================================================
  // Monitor of the message and design-time ports
  // ==========================================================================
  always @(posedge core_clk) begin
    string    problem;
    longint   dtime_now;

    cycle++;
    if (cycle > cycle_limit)
      fail($sformatf("watchdog: %0d cycles", cycle_limit));

    // core reset at the pin
    if (!core_rst_n)
      core_reset_edges++;
    else
      core_reset_edges = 0;

    // Two synchronizer flops take the pin at edges 1 and 2 and the port flops
    // clear at edge 3, so from edge 4 on no port may offer or take a transfer.
    if (core_reset_edges >= RESET_PORT_EDGES) begin
      if (msg_in_ready)
        fail("msg_in_ready high during core reset");
      if (msg_out_valid)
        fail("msg_out_valid high during core reset");
      if (dtime_valid)
        fail("dtime_valid high during core reset");
      if (core_reset_edges >= RESET_PORT_EDGES + 2 && dtime_value != 0)
        fail($sformatf("dtime_value %0d during core reset", dtime_value));
      if (core_reset_edges == RESET_PORT_EDGES) begin
        started = 1'b1;
        model.reset();
        late_serials.delete();
        late_overtakes.delete();
        reset_ready_cycle    = 0;
        reset_first_in_cycle = 0;
        zero_since_reset     = 1'b1;
        dtime_seen           = 1'b0;
        hold_left            = 0;
      end
    end

    // Outputs are judged only once the first reset has acted
    if (!started) begin
      out_hold       = 1'b0;
      out_valid_prev = msg_out_valid;
      in_ready_prev  = msg_in_ready;
    end else begin

      // design time
      dtime_now = longint'(dtime_value);
      if (dtime_valid && core_reset_edges == 0) begin
        if (dtime_seen && (dtime_now < dtime_prev || dtime_now > dtime_prev + 1))
          fail($sformatf("design time moved from %0d to %0d", dtime_prev, dtime_now));
        if (zero_since_reset && dtime_now != 0)
          fail($sformatf("design time %0d after core reset with no channel enabled since", dtime_now));
        if (dtime_seen && dtime_now != dtime_prev && model.dtime_frozen())
          fail($sformatf("design time stepped to %0d with no channel enabled", dtime_now));
        if (dtime_now >= model.min_bound())
          fail($sformatf("design time %0d reached undelivered message time %0d", dtime_now, model.min_bound()));
        if (dtime_now >= model.hmin())
          fail($sformatf("design time %0d not below horizon minimum %0d", dtime_now, model.hmin()));
        dtime_seen = 1'b1;
        dtime_prev = dtime_now;
      end else if (!dtime_valid && dtime_seen && core_reset_edges == 0) begin
        fail("dtime_valid fell outside core reset");
      end

      // input handshake
      if (msg_in_ready && !in_ready_prev && reset_ready_cycle == 0)
        reset_ready_cycle = cycle;
      if (msg_in_valid && msg_in_ready && reset_first_in_cycle == 0)
        reset_first_in_cycle = cycle;
      in_ready_prev = msg_in_ready;
      if (msg_in_valid && msg_in_ready) begin
        in_count++;
        last_in_cycle = cycle;
      end

      // msg_in_ready may stay low only while a group is full, a horizon is
      // written for an enable, or the core is not yet ready
      if (msg_in_valid && !msg_in_ready && core_reset_edges == 0 && reset_ready_cycle != 0 && !enable_writing) begin
        bit group_full;
        group_full = 1'b0;
        for (int g = 0; g < 4; g++)
          if (model.outstanding[g] >= GROUP_LIMIT - 1)
            group_full = 1'b1;
        input_stall = group_full ? 0 : input_stall + 1;
        if (input_stall > INPUT_STALL)
          fail($sformatf("msg_in_ready low %0d cycles with undelivered messages per group at %0d %0d %0d %0d",
                         input_stall, model.outstanding[0], model.outstanding[1], model.outstanding[2], model.outstanding[3]));
      end else begin
        input_stall = 0;
      end

      // output handshake
      if (out_hold && core_reset_edges == 0) begin
        if (!msg_out_valid)
          fail("msg_out_valid fell before its handshake");
        else if (msg_out_data !== out_hold_data)
          fail("msg_out_data changed before its handshake");
      end
      if (msg_out_valid && !out_valid_prev)
        last_out_rise = cycle;
      if (msg_out_valid)
        model.note_sent(message_serial(msg_out_data));
      if (msg_out_valid && msg_out_ready) begin
        longint key;
        bit     order_break;
        key         = -1;
        order_break = 1'b0;
        if (model.pending.exists(message_serial(msg_out_data))) begin
          key         = model.pending[message_serial(msg_out_data)].key;
          order_break = !model.pending[message_serial(msg_out_data)].ordinary && !model.pending[message_serial(msg_out_data)].late;
        end
        if (trace)
          $display("trace %0d out serial %0d time %0d channel %0d key %0d, D %0d", cycle, message_serial(msg_out_data),
                   message_time(msg_out_data), message_channel(msg_out_data), key, dtime_now);
        problem = model.deliver(msg_out_data);
        if (problem != "")
          fail(problem);
        if (!order_break)
          delivered_keys.push_back(key);

        // Late data goes in the order of its key. Newer messages may still leave
        // first if they were decided before its key reached Q: four in the
        // output register and skid, and three decisions during the Q stages.
        for (int k = late_serials.size() - 1; k >= 0; k--) begin
          int unsigned serial;
          serial = late_serials[k];
          if (serial == message_serial(msg_out_data)) begin
            late_serials.delete(k);
            late_overtakes.delete(serial);
          end else if (model.pending.exists(serial) && key > model.pending[serial].key + 1) begin
            late_overtakes[serial]++;
            if (late_overtakes[serial] > LATE_OVERTAKES)
              fail($sformatf("%0d newer messages delivered ahead of late message serial %0d keyed at most %0d",
                             late_overtakes[serial], serial, model.pending[serial].key + 1));
          end
        end
        if (order_watch) begin
          order_cycles.push_back(cycle);
          order_groups.push_back(message_channel(msg_out_data) % 4);
        end
        out_count++;
      end
      for (int g = 0; g < 4; g++)
        if (model.outstanding[g] > outstanding_peak[g])
          outstanding_peak[g] = model.outstanding[g];
      out_hold       = msg_out_valid && !msg_out_ready;
      out_hold_data  = msg_out_data;
      out_valid_prev = msg_out_valid;
    end
  end

  // ==========================================================================
  // Header check of each message taken at the input
  // ==========================================================================
  // The block checks a message in the cycle after its handshake, against the
  // design time of that cycle, so the model takes it a quarter period after
  // the edge, when dtime_value already shows that time.
  always @(posedge core_clk) begin
    bit           taken;
    logic [255:0] data;
    longint       dtime_check;
    outcome_t     outcome;

    taken = started && msg_in_valid && msg_in_ready;
    data  = msg_in_data;
    #(core_period / 4.0);
    dtime_check = longint'(dtime_value);

    // design time held after near data
    if (hold_left > 0) begin
      if (dtime_valid && core_reset_edges == 0 && dtime_check != hold_value)
        fail($sformatf("design time stepped to %0d within %0d cycles of the check of data at %0d", dtime_check, NEAR_HOLD, hold_time));
      hold_left--;
    end

    if (taken) begin
      outcome = model.accept(data, dtime_check);
      if (model.holds_dtime(data, dtime_check)) begin
        hold_value = dtime_check;
        hold_time  = message_time(data);
        hold_left  = NEAR_HOLD;
      end
      if (outcome == OUTCOME_LATE) begin
        late_serials.push_back(message_serial(data));
        late_overtakes[message_serial(data)] = 0;
      end
      if (trace)
        $display("trace %0d in serial %0d time %0d channel %0d kind %0d: %s, D %0d", cycle, message_serial(data),
                 message_time(data), message_channel(data), message_kind(data), outcome.name(), dtime_check);
    end
  end

  // ==========================================================================
  // Output ready patterns
  // ==========================================================================
  initial begin
    int segment_kind;
    int segment_left;
    int pulse_gap;
    segment_kind = 0;
    segment_left = 0;
    pulse_gap    = 4;
    forever begin
      @(negedge core_clk);
      case (ready_mode)
        READY_ALWAYS: msg_out_ready <= 1'b1;
        READY_LOW:    msg_out_ready <= 1'b0;
        default: begin
          if (segment_left == 0) begin
            segment_kind = $urandom_range(0, 3);
            case (segment_kind)
              0: segment_left = $urandom_range(50, 300);
              1: segment_left = $urandom_range(10, 120);
              2: segment_left = $urandom_range(60, 200);
              default: segment_left = $urandom_range(50, 150);
            endcase
            pulse_gap = $urandom_range(2, 12);
          end
          segment_left--;
          case (segment_kind)
            0: msg_out_ready <= 1'b0;
            1: msg_out_ready <= 1'b1;
            2: msg_out_ready <= (segment_left % pulse_gap) == 0;
            default: msg_out_ready <= 1'($urandom_range(0, 1));
          endcase
        end
      endcase
    end
  end

  // ==========================================================================
  // Message helpers
  // ==========================================================================
  function automatic logic [255:0] make_message(longint time_value, int channel, int kind);
    logic [255:0] data;
    for (int w = 0; w < 8; w++)
      data[w*32 +: 32] = $urandom;
    data[47:0]  = time_value[47:0];
    data[53:48] = channel[5:0];
    data[55:54] = kind[1:0];
    data[95:64] = serial_next;
    serial_next++;
    return data;
  endfunction

  // Bench threads drive and sample on falling edges: a thread woken by a
  // rising edge can see flops already updated by it, and only the monitor
  // samples rising edges.
  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic align_core();
    if ($realtime != core_fall)
      @(negedge core_clk);
  endtask

  task automatic send(logic [255:0] data);
    int waited;
    waited = 0;
    align_core();
    msg_in_valid <= 1'b1;
    msg_in_data  <= data;
    while (!msg_in_ready) begin
      waited++;
      @(negedge core_clk);
    end
    @(negedge core_clk);
    msg_in_valid <= 1'b0;
    send_wait = waited;
  endtask

  // Time taken relative to D in the cycle of the handshake. Valid rises only
  // with msg_in_ready high, so the handshake is at the next edge.
  task automatic send_near(int channel, int offset, int kind);
    logic [255:0] data;
    align_core();
    while (!msg_in_ready)
      @(negedge core_clk);
    data = make_message(longint'(dtime_value) + offset, channel, kind);
    msg_in_valid <= 1'b1;
    msg_in_data  <= data;
    @(negedge core_clk);
    msg_in_valid <= 1'b0;
  endtask

  task automatic send_expect(longint time_value, int channel, int kind, outcome_t expected);
    send(make_message(time_value, channel, kind));
    if (model.last_outcome != expected)
      fail($sformatf("bench set-up: message time %0d channel %0d kind %0d classed %s, meant %s (horizon %0d, D %0d)",
                     time_value, channel, kind, model.last_outcome.name(), expected.name(), model.horizon[channel], dtime_value));
  endtask

  // Bring the horizon of a channel past a time with a time advance
  task automatic advance(int channel, longint time_value);
    if (model.horizon[channel] > time_value)
      return;
    send_expect(time_value, channel, 1, OUTCOME_ADVANCE);
  endtask

  function automatic int group_size(int group);
    return (channels - group + 3) / 4;
  endfunction

  function automatic longint horizon_top();
    longint top = 0;
    for (int c = 0; c < channels; c++)
      if (model.enabled[c] && model.horizon[c] > top)
        top = model.horizon[c];
    if (longint'(dtime_value) + 2 > top)
      top = longint'(dtime_value) + 2;
    return top;
  endfunction

  function automatic bit [63:0] all_channels();
    bit [63:0] mask = '0;
    for (int c = 0; c < channels; c++)
      mask[c] = 1'b1;
    return mask;
  endfunction

  function automatic bit [63:0] group_channels(int group);
    bit [63:0] mask = '0;
    for (int c = group; c < channels; c += 4)
      mask[c] = 1'b1;
    return mask;
  endfunction

  task automatic wait_drained(int limit, string where);
    int waited = 0;
    while (model.pending_count() != 0 || msg_out_valid) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit)
        fail($sformatf("%s: %0d messages still undelivered after %0d cycles", where, model.pending_count(), limit));
    end
  endtask

  // Bring every enabled channel to one time, so that everything held becomes eligible
  task automatic flush(string where);
    longint top;
    top = horizon_top();
    for (int c = 0; c < channels; c++)
      if (model.enabled[c])
        advance(c, top);
    wait_drained(20000, where);
  endtask

  // Once nothing moves, D sits exactly one below the older of Hmin and the oldest message
  task automatic check_settled_dtime(string where, bit exact);
    longint expected;
    longint previous;
    int     still;
    int     waited;
    still  = 0;
    waited = 0;
    previous = longint'(dtime_value);
    while (still < 30) begin
      @(negedge core_clk);
      still = (longint'(dtime_value) == previous) ? still + 1 : 0;
      previous = longint'(dtime_value);
      waited++;
      if (waited > 100000)
        fail($sformatf("%s: design time never settled", where));
    end
    expected = model.hmin();
    if (model.min_bound() < expected)
      expected = model.min_bound();
    if (expected >= UNBOUNDED)
      return;
    expected = expected - 1;
    if (exact && longint'(dtime_value) != expected)
      fail($sformatf("%s: design time %0d, expected %0d", where, dtime_value, expected));
    if (!exact && longint'(dtime_value) > expected)
      fail($sformatf("%s: design time %0d above %0d", where, dtime_value, expected));
  endtask

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================
  task automatic ahb_idle();
    ahb_hsel   <= 1'b0;
    ahb_htrans <= 2'b00;
  endtask

  // Data phase, from the falling edge after its address phase was taken
  task automatic ahb_data_phase(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                                output logic [31:0] rdata, output bit error, output bit aborted);
    int waited;
    bit error_first;
    waited      = 0;
    error_first = 1'b0;
    aborted     = 1'b0;
    error       = 1'b0;
    rdata       = '0;
    ahb_idle();
    ahb_hwdata <= wdata;
    ahb_waits  = 0;
    forever begin
      if (!fabric_rst_n) begin
        aborted = 1'b1;
        return;
      end
      if (ahb_hreadyout)
        break;
      if (ahb_hresp)
        error_first = 1'b1;
      ahb_waits++;
      waited++;
      if (waited > AHB_TIMEOUT)
        fail($sformatf("AHB access at %h never completed", address));
      @(negedge fabric_clk);
    end
    rdata = ahb_hrdata;
    error = ahb_hresp;
    if (trace)
      $display("trace %0t ahb %s %h data %h: %s after %0d wait states", $time, write ? "write" : "read", address,
               write ? wdata : rdata, error ? "ERROR" : "OKAY", ahb_waits);
    @(negedge fabric_clk);
    if (error && !error_first)
      fail($sformatf("AHB ERROR at %h without its first cycle", address));
    if (!error && error_first)
      fail($sformatf("AHB response at %h started ERROR and ended OKAY", address));
  endtask

  // One single transfer. A fabric reset at the pin ends it at once, as it
  // would reset the master.
  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            input logic [2:0] size, output logic [31:0] rdata, output bit error,
                            output bit aborted);
    int waited;
    waited  = 0;
    aborted = 1'b0;
    error   = 1'b0;
    rdata   = '0;
    @(negedge fabric_clk);
    if (!fabric_rst_n) begin
      aborted = 1'b1;
      return;
    end

    // address phase, taken at the rising edge after a falling edge with hready high
    ahb_hsel   <= 1'b1;
    ahb_htrans <= ahb_trans;
    ahb_haddr  <= address;
    ahb_hwrite <= write;
    ahb_hsize  <= size;
    while (!ahb_hready) begin
      @(negedge fabric_clk);
      if (!fabric_rst_n) begin
        ahb_idle();
        aborted = 1'b1;
        return;
      end
      waited++;
      if (waited > AHB_TIMEOUT)
        fail($sformatf("AHB address phase at %h not taken", address));
    end
    @(negedge fabric_clk);
    ahb_data_phase(write, address, wdata, rdata, error, aborted);
  endtask

  // Raise fabric_rst_n and put a NONSEQ word transfer on the bus for the
  // rising edge given, counted from the pin. Called at a falling edge, and
  // the pin keeps clear of the rising edge so that the count is exact.
  task automatic fabric_release_access(input int edge_index, input bit write, input logic [11:0] address,
                                       input logic [31:0] wdata, output logic [31:0] rdata, output bit error,
                                       output bit aborted);
    int percent;
    percent = $urandom_range(5, 85);
    if (percent >= 45)
      percent += 10;
    #(FABRIC_PERIOD * percent / 100.0);
    fabric_rst_n = 1'b1;
    if (edge_index > 1) begin
      repeat (edge_index - 1) @(posedge fabric_clk);
      #(FABRIC_PERIOD / 4.0);
    end
    if (!ahb_hready)
      fail("bench set-up: bus not ready after the fabric reset");
    ahb_hsel   <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr  <= address;
    ahb_hwrite <= write;
    ahb_hsize  <= 3'd2;
    @(posedge fabric_clk);
    @(negedge fabric_clk);
    ahb_data_phase(write, address, wdata, rdata, error, aborted);
  endtask

  // Raise core_rst_n and put a word transfer on the bus for the next rising
  // edge of fabric_clk
  task automatic core_release_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                                     output logic [31:0] rdata, output bit error);
    bit aborted;
    #(FABRIC_PERIOD * $urandom_range(5, 95) / 100.0);
    core_rst_n = 1'b1;
    ahb_hsel   <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr  <= address;
    ahb_hwrite <= write;
    ahb_hsize  <= 3'd2;
    @(posedge fabric_clk);
    @(negedge fabric_clk);
    ahb_data_phase(write, address, wdata, rdata, error, aborted);
    if (aborted)
      fail("bench set-up: access after the core reset aborted");
  endtask

  // ID answers with no wait state, core registers with 1 to 16
  function automatic void check_waits(logic [11:0] address);
    if (address == REG_ID && ahb_waits != 0)
      fail($sformatf("ID answered after %0d wait states", ahb_waits));
    if (address != REG_ID && (ahb_waits < 1 || ahb_waits > AHB_WAIT_LIMIT))
      fail($sformatf("register %h answered after %0d wait states", address, ahb_waits));
  endfunction

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    bit error;
    bit aborted;
    ahb_access(1'b0, address, '0, 3'd2, value, error, aborted);
    if (error || aborted)
      fail($sformatf("read of %h: %s", address, aborted ? "aborted" : "ERROR response"));
    check_waits(address);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit          error;
    bit          aborted;
    ahb_access(1'b1, address, value, 3'd2, unused, error, aborted);
    if (error || aborted)
      fail($sformatf("write of %h: %s", address, aborted ? "aborted" : "ERROR response"));
    check_waits(address);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

  task automatic reg_expect_error(input bit write, input logic [11:0] address, input logic [2:0] size, input string what);
    logic [31:0] value;
    bit          error;
    bit          aborted;
    ahb_access(write, address, 32'hFFFF_FFFF, size, value, error, aborted);
    if (!error || aborted)
      fail($sformatf("%s: access to %h size %0d got no ERROR response", what, address, size));
    if (ahb_waits != 1)
      fail($sformatf("%s: ERROR response at %h after %0d wait states", what, address, ahb_waits));
  endtask

  // IDLE and BUSY transfers: zero-wait OKAY and no effect
  task automatic ahb_empty_transfer(input logic [1:0] trans, input logic [11:0] address);
    @(negedge fabric_clk);
    ahb_hsel   <= 1'b1;
    ahb_htrans <= trans;
    ahb_haddr  <= address;
    ahb_hwrite <= 1'b1;
    ahb_hsize  <= 3'd2;
    @(negedge fabric_clk);
    ahb_idle();
    ahb_hwdata <= 32'hFFFF_FFFF;
    repeat (3) begin
      if (!ahb_hreadyout || ahb_hresp)
        fail($sformatf("transfer type %0d at %h not answered with a zero-wait OKAY", trans, address));
      @(negedge fabric_clk);
    end
  endtask

  // Core registers answer ERROR until the core is ready
  task automatic wait_core_ready();
    logic [31:0] value;
    bit          error;
    bit          aborted;
    int          tries;
    tries = 0;
    do begin
      ahb_access(1'b0, REG_CONFIG, '0, 3'd2, value, error, aborted);
      if (!aborted && (error ? ahb_waits != 1 : ahb_waits < 1 || ahb_waits > AHB_WAIT_LIMIT))
        fail($sformatf("CONFIG answered %s after %0d wait states", error ? "ERROR" : "OKAY", ahb_waits));
      tries++;

      if (tries > 200)
        fail("core registers never became ready");
    end while (error || aborted);
  endtask

  // ==========================================================================
  // Configuration
  // ==========================================================================
  task automatic set_lookahead(int channel, int value);
    reg_write(REG_LOOKAHEAD + 12'(4 * channel), 32'(value));
    model.set_lookahead(channel, value);
  endtask

  task automatic set_enables(bit [63:0] mask);
    longint dtime_end;
    for (int c = 0; c < channels; c++) begin
      if (model.enabled[c] && !mask[c])
        model.disable_channel(c);
      if (mask[c] && !model.enabled[c])
        zero_since_reset = 1'b0;
    end
    enable_writing = 1'b1;
    model.write_start(longint'(dtime_value));
    reg_write(REG_ENABLE0, mask[31:0]);
    if (channels > 32)
      reg_write(REG_ENABLE1, mask[63:32]);

    dtime_end = longint'(dtime_value);
    for (int c = 0; c < channels; c++)
      if (mask[c] && !model.enabled[c])
        model.enable_channel(c, dtime_end);
    model.write_end();
    enable_writing = 1'b0;
  endtask

  // Start time of the last enable, checked against the model and pinned in it
  task automatic read_start(output longint start, input string where);
    logic [31:0] low;
    logic [31:0] high;
    string       problem;
    reg_read(REG_ENABLE_TIME_LO, low);
    reg_read(REG_ENABLE_TIME_HI, high);
    start   = {high[15:0], low};
    problem = model.take_start(start);
    if (problem != "")
      fail({where, ": ", problem});
  endtask

  // Lookahead of every channel in the mask, written while all are disabled, then enable
  task automatic configure(bit [63:0] mask, int value);
    set_enables('0);
    for (int c = 0; c < channels; c++)
      if (mask[c] && model.lookahead[c] != value)
        set_lookahead(c, value);
    set_enables(mask);
    wait_cycles(20);
  endtask

  task automatic check_counters(string where);
    logic [31:0] value;
    string       problem;
    reg_expect(REG_ERR_KIND,    32'(model.errors[ERR_KIND]),    {where, " ERR_KIND"});
    reg_expect(REG_ERR_CHANNEL, 32'(model.errors[ERR_CHANNEL]), {where, " ERR_CHANNEL"});
    reg_read(REG_ERR_ORDER, value);
    problem = model.settle_order(int'(value));
    if (problem != "")
      fail({where, ": ", problem});
    reg_expect(REG_ERR_FAR,     32'(model.errors[ERR_FAR]),     {where, " ERR_FAR"});
    reg_expect(REG_LATE,        32'(model.errors[ERR_LATE]),    {where, " LATE"});
  endtask

  task automatic clear_counters();
    reg_write(REG_ERR_KIND, 32'hFFFF_FFFF);
    reg_write(REG_ERR_CHANNEL, '0);
    reg_write(REG_ERR_ORDER, 32'h1);
    reg_write(REG_ERR_FAR, '0);
    reg_write(REG_LATE, '0);
    if (model.order_unsure != 0)
      fail("bench set-up: counters cleared with unclassed messages");
    for (int e = 0; e < 5; e++)
      model.errors[e] = 0;
  endtask

  task automatic check_occupancy(string where);
    for (int g = 0; g < 4; g++)
      reg_expect(REG_OCCUPANCY + 12'(4 * g), 32'(model.outstanding[g]), $sformatf("%s OCCUPANCY%0d", where, g));
  endtask

  // ==========================================================================
  // Traffic sources
  // ==========================================================================
  // Legal random traffic on the channels of the mask: data and time advances,
  // times at or above each horizon around a shared cursor so that channels
  // often meet on one time, and never more than 255 undelivered per group.
  task automatic traffic(int count, bit [63:0] mask, int data_percent, int idle_percent, int late_percent = 0);
    longint cursor;
    int     channel;
    int     kind;
    longint time_value;
    traffic_busy++;
    cursor = horizon_top();
    for (int n = 0; n < count && !traffic_stop; n++) begin
      do
        channel = $urandom_range(0, channels - 1);
      while (!mask[channel]);
      kind = ($urandom_range(0, 99) < data_percent) ? 0 : 1;
      if (kind == 0 && model.outstanding[channel % 4] >= GROUP_LIMIT)
        kind = 1;
      if ($urandom_range(0, 9) == 0)
        cursor += $urandom_range(1, 8);
      time_value = cursor + (($urandom_range(0, 3) == 0) ? $urandom_range(0, 3) : 0);
      if (time_value < model.horizon[channel])
        time_value = model.horizon[channel];
      if ($urandom_range(0, 99) < idle_percent)
        wait_cycles($urandom_range(1, 4));

      // now and then late data, older than anything waiting
      if (late_percent != 0 && kind == 0 && $urandom_range(0, 99) < late_percent && longint'(dtime_value) > 40)
        time_value = longint'(dtime_value) - $urandom_range(0, 30);
      send(make_message(time_value, channel, kind));
    end
    traffic_busy--;
  endtask

  // Back-to-back data with times rising by one in the group order of the pattern
  task automatic stream(int pattern, longint base);
    int     index [4];
    int     group;
    int     channel;
    int     order [$];
    longint n;
    for (int g = 0; g < 4; g++)
      index[g] = 0;
    for (int c = 0; c < channels; c++)
      order.push_back(c);
    n = 0;
    while (!stream_stop) begin
      case (pattern)
        PATTERN_SPREAD: group = int'(n % 4);
        PATTERN_SINGLE: group = 0;
        PATTERN_PAIRED: group = int'((n / 2) % 4);
        default:        group = $urandom_range(0, 3);
      endcase
      channel = group + 4 * (index[group] % group_size(group));
      index[group]++;

      // every channel once at each time, so each group holds several heads of it
      if (pattern == PATTERN_SHUFFLED && n % channels == 0)
        order.shuffle();
      if (pattern == PATTERN_EQUAL || pattern == PATTERN_SHUFFLED) begin
        channel = order[n % channels];
        send(make_message(base + n / channels, channel, 0));
      end else begin
        send(make_message(base + n, channel, 0));
      end
      n++;
    end
  endtask

  function automatic int min_group_size();
    int size = 64;
    for (int g = 0; g < 4; g++)
      if (group_size(g) < size)
        size = group_size(g);
    return size;
  endfunction

  // Rates over a steady window, output always ready
  task automatic measure(int pattern, int warm_up, int window, output int in_rate, output int out_rate);
    longint in_start;
    longint out_start;
    longint base;
    base        = horizon_top() + 4;
    ready_mode  = READY_ALWAYS;
    stream_stop = 1'b0;
    fork
      stream(pattern, base);
    join_none
    wait_cycles(warm_up);
    @(negedge core_clk);
    in_start  = in_count;
    out_start = out_count;
    repeat (window) @(negedge core_clk);
    in_rate  = int'((in_count - in_start) * 1000 / window);
    out_rate = int'((out_count - out_start) * 1000 / window);
    stream_stop = 1'b1;
    while (msg_in_valid)
      @(negedge core_clk);
    wait_cycles(2);
  endtask

  // ==========================================================================
  // Start-up
  // ==========================================================================
  task automatic start_up();
    logic [31:0] value;
    wait_cycles(8);
    #(core_period * $urandom_range(5, 95) / 100.0);
    core_rst_n = 1'b1;
    for (int k = 0; k < 6; k++) begin
      @(negedge fabric_clk);
      if (k >= 3 && (!ahb_hreadyout || ahb_hresp))
        fail("AHB slave not idle-ready while fabric_rst_n is low");
    end
    #(FABRIC_PERIOD * $urandom_range(5, 95) / 100.0);
    fabric_rst_n = 1'b1;
    repeat (8) @(negedge fabric_clk);
    reg_expect(REG_ID, ID_VALUE, "ID");
    wait_core_ready();
    reg_read(REG_CONFIG, value);
    channels = int'(value[5:0]);
    if (channels < 4 || channels > 40)
      fail($sformatf("CONFIG reports %0d channels", channels));
    model = new(channels);
    wait_cycles(4);
    if (!dtime_valid || !msg_in_ready)
      fail("core ready on AHB but dtime_valid or msg_in_ready low");
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Sustained spread traffic: throughput goals and activity for power
  // --------------------------------------------------------------------------
  task automatic test_workload();
    int in_rate;
    int out_rate;
    configure(all_channels(), 4 * min_group_size());
    measure(PATTERN_SPREAD, 1000, 3 * WINDOW_CYCLES, in_rate, out_rate);
    $display("FIGURE spread_in_rate %0d", in_rate);
    $display("FIGURE spread_out_rate %0d", out_rate);
    flush("workload");
    check_counters("workload");
    check_occupancy("workload");
    if (in_rate < 1000 || out_rate < 1000)
      fail($sformatf("spread rates %0d in, %0d out, goal 1000", in_rate, out_rate));
    $display("FIGURE cycles %0d", cycle);
  endtask

  // --------------------------------------------------------------------------
  // Single, paired and random group orders
  // --------------------------------------------------------------------------
  task automatic test_rates();
    int in_rate;
    int out_rate;
    int single_in;
    int single_out;

    configure(group_channels(0), group_size(0));
    measure(PATTERN_SINGLE, 400, WINDOW_CYCLES, single_in, single_out);
    $display("FIGURE single_in_rate %0d", single_in);
    $display("FIGURE single_out_rate %0d", single_out);
    flush("single rate");

    configure(all_channels(), 4 * min_group_size() - 8);
    measure(PATTERN_PAIRED, 400, WINDOW_CYCLES, in_rate, out_rate);
    $display("FIGURE paired_out_rate %0d", out_rate);
    $display("rate paired_in_rate %0d", in_rate);
    flush("paired rate");

    configure(all_channels(), 1);
    measure(PATTERN_RANDOM, 400, WINDOW_CYCLES, in_rate, out_rate);
    $display("FIGURE random_out_rate %0d", out_rate);
    $display("rate random_in_rate %0d", in_rate);
    flush("random rate");

    check_counters("rates");
    check_occupancy("rates");
    if (single_in < 500 || single_out < 500)
      fail($sformatf("single-group rates %0d in, %0d out, goal 500", single_in, single_out));
  endtask

  // --------------------------------------------------------------------------
  // Output cadence of a random group order
  // --------------------------------------------------------------------------
  // Data with times rising by one comes from the groups in a random order and
  // the output stays ready. Each message then leaves in the cycle after the
  // one before it, or in the second cycle when the same group sent that one,
  // because its heap is still busy with the pop (specification, section 10).
  // A heap that starts an insert in the cycle in which its head is next
  // costs a cycle more, which the insert hold of section 7 prevents.
  task automatic test_group_order();
    longint base;
    int     late_cycles;
    int     late_gaps;
    int     same_group;
    int     transfers;
    longint gap;
    longint need;
    late_cycles = 0;
    late_gaps   = 0;
    same_group  = 0;
    transfers   = 0;
    // a lookahead of 1 makes the heads eligible just in time, a long one
    // leaves many eligible heads waiting in every heap
    for (int round = 0; round < 2; round++) begin
      configure(all_channels(), (round == 0) ? 1 : ORDER_LOOKAHEAD);
      base        = horizon_top() + 4;
      ready_mode  = READY_ALWAYS;
      stream_stop = 1'b0;
      fork
        stream(PATTERN_RANDOM, base);
      join_none
      wait_cycles(ORDER_WARM_UP);
      order_cycles.delete();
      order_groups.delete();
      order_watch = 1'b1;
      wait_cycles(ORDER_WINDOW);
      order_watch = 1'b0;
      stream_stop = 1'b1;
      while (msg_in_valid)
        @(negedge core_clk);
      for (int k = 1; k < order_cycles.size(); k++) begin
        gap  = order_cycles[k] - order_cycles[k-1];
        need = (order_groups[k] == order_groups[k-1]) ? 2 : 1;
        if (need == 2)
          same_group++;
        if (gap < need)
          fail($sformatf("group %0d sent in cycles %0d and %0d", order_groups[k], order_cycles[k-1], order_cycles[k]));
        if (gap > need) begin
          late_gaps++;
          late_cycles += int'(gap - need);
          if (late_gaps <= 5)
            $display("group order: group %0d after group %0d left in cycle %0d, %0d late",
                     order_groups[k], order_groups[k-1], order_cycles[k], gap - need);
        end
      end
      transfers += order_cycles.size();
      flush("group order");
    end
    $display("group order: %0d transfers, %0d after the same group, %0d late by %0d cycles in all",
             transfers, same_group, late_gaps, late_cycles);
    $display("FIGURE group_order_late_cycles %0d", late_cycles);
    check_counters("group order");
    check_occupancy("group order");
    if (late_cycles != 0)
      fail($sformatf("group order: %0d messages left late, by %0d cycles in all", late_gaps, late_cycles));
  endtask

  // --------------------------------------------------------------------------
  // Random legal traffic with back-pressure
  // --------------------------------------------------------------------------
  task automatic test_traffic(bit [63:0] mask, int count);
    logic [31:0] value;
    longint      dtime_start;
    longint      dtime_end;

    set_enables('0);
    for (int c = 0; c < channels; c++)
      if (mask[c])
        set_lookahead(c, $urandom_range(1, 3));
    set_enables(mask);
    ready_mode   = READY_MIXED;
    traffic_stop = 1'b0;
    fork
      traffic(count, mask, 85, 15, 3);

    join_none

    // status reads under traffic
    while (traffic_busy == 0)
      @(negedge core_clk);
    while (traffic_busy != 0) begin
      for (int g = 0; g < 4; g++) begin
        outstanding_peak[g] = model.outstanding[g];
        reg_read(REG_OCCUPANCY + 12'(4 * g), value);
        if (value > outstanding_peak[g])
          fail($sformatf("OCCUPANCY%0d reads %0d, more than the %0d undelivered", g, value, outstanding_peak[g]));
        if ((group_channels(g) & mask) == 0 && value != 0)
          fail($sformatf("OCCUPANCY%0d reads %0d with its channels disabled", g, value));
      end
      dtime_start = longint'(dtime_value);
      reg_read(REG_DTIME_LO, value);
      dtime_end = longint'(dtime_value);
      if (longint'(value) < dtime_start[31:0] || longint'(value) > dtime_end[31:0])
        fail($sformatf("DTIME_LO reads %0d, design time went from %0d to %0d", value, dtime_start, dtime_end));
      reg_expect(REG_DTIME_HI, 32'(dtime_end[47:32]), "DTIME_HI");
      wait_cycles($urandom_range(100, 400));
    end

    ready_mode = READY_ALWAYS;
    flush("traffic");
    check_settled_dtime("traffic", 1'b0);
    check_counters("traffic");
    check_occupancy("traffic");
  endtask

  // --------------------------------------------------------------------------
  // Full heap and full banks
  // --------------------------------------------------------------------------
  task automatic fill_group(int group, int skip_channel, longint first_time, int count);
    int     channel;
    int     index;
    index = 0;
    for (int n = 0; n < count; n++) begin
      do begin
        channel = group + 4 * (index % group_size(group));
        index++;
      end while (channel == skip_channel);
      send(make_message(first_time + n, channel, 0));
      if (model.last_outcome != OUTCOME_DATA)
        fail($sformatf("bench set-up: fill message %0d of group %0d classed %s", n, group, model.last_outcome.name()));
      if (send_wait > 8)
        fail($sformatf("input held %0d cycles with %0d undelivered in group %0d", send_wait, model.outstanding[group] - 1, group));
    end
  endtask

  task automatic test_full();
    longint base;
    longint older_time;
    int     limiter;
    int     older_channel;
    int     position;
    int     held_cycles;
    bit     advance_taken;
    longint release_cycle;
    longint out_before;
    longint first_cycle;
    logic [255:0] older_message;
    logic [255:0] advance_message;

    configure(all_channels(), 1);
    ready_mode = READY_ALWAYS;

    // Full banks: every group at 255 with future times, held by channel 0
    base = horizon_top() + 10;
    for (int c = 1; c < channels; c++)
      advance(c, base + 999);
    advance(0, base + 599);
    for (int g = 0; g < 4; g++)
      fill_group(g, 0, base + 1000 + g * 300, GROUP_LIMIT);
    wait_cycles(100);
    if (out_count != 0 || model.delivered != 0)
      fail("full banks: message released before its horizon");
    check_occupancy("full banks");
    check_settled_dtime("full banks", 1'b1);
    delivered_keys.delete();
    flush("full banks");
    for (int k = 1; k < delivered_keys.size(); k++)
      if (delivered_keys[k] < delivered_keys[k - 1])
        fail($sformatf("full banks: time %0d delivered after %0d", delivered_keys[k], delivered_keys[k - 1]));
    check_occupancy("full banks drained");

    // One below full: group 1 at 254 still takes time advances back to back
    base = horizon_top() + 10;
    for (int c = 1; c < channels; c++)
      advance(c, base + 999);
    advance(0, base + 599);
    fill_group(1, 0, base + 1000, GROUP_LIMIT - 1);
    wait_cycles(60);
    check_occupancy("one below full");
    first_cycle = 0;
    for (int n = 0; n < ADVANCE_BURST; n++) begin
      send_expect(base + 1300 + n, 1 + 4 * (n % group_size(1)), 1, OUTCOME_ADVANCE);
      if (n == 0)
        first_cycle = last_in_cycle;
    end
    if (last_in_cycle - first_cycle > ADVANCE_BURST + 3)
      fail($sformatf("one below full: %0d time advances took %0d cycles", ADVANCE_BURST, last_in_cycle - first_cycle + 1));
    flush("one below full");

    // Full heap: group 0 at 255, eight entries older than the rest, then one
    // more message, older than most, for the group and a time advance behind
    // it. Channel 1 holds every entry back until it is disabled.
    limiter       = 1;
    older_channel = 8;
    base = horizon_top() + 10;
    for (int c = 0; c < channels; c++)
      if (c != limiter && c != older_channel)
        advance(c, (c % 4 == 0) ? base + 639 : base + 100000);
    advance(older_channel, base + 699);
    advance(limiter, base + 599);
    fill_group(0, older_channel, base + 640, 8);
    fill_group(0, older_channel, base + 1000, GROUP_LIMIT - 8);
    wait_cycles(60);
    check_occupancy("full heap");
    check_settled_dtime("full heap", 1'b1);

    older_time      = base + 700;
    older_message   = make_message(older_time, older_channel, 0);
    advance_message = make_message(base + 1300, 4, 1);
    fork
      begin
        send(older_message);
        send(advance_message);
      end
    join_none

    // The input holds while the group is full
    out_before  = out_count;
    held_cycles = 0;
    repeat (300) begin
      @(negedge core_clk);
      if (msg_in_valid && !msg_in_ready)
        held_cycles++;
    end
    advance_taken = model.horizon[4] > base + 1300;
    if (advance_taken)
      fail("full heap: time advance taken behind a message for the full group");
    if (held_cycles < 290)
      fail($sformatf("full heap: input held only %0d of 300 cycles", held_cycles));
    if (out_count != out_before)
      fail("full heap: release while every entry is held");

    // Disabling the limiter releases the older entries; the input must then resume
    delivered_keys.delete();
    set_enables(all_channels() & ~(64'd1 << limiter));
    release_cycle = cycle;
    while (msg_in_valid) begin
      @(negedge core_clk);
      if (cycle - release_cycle > 200)
        fail("full heap: input still held after the group delivered");
    end
    flush("full heap");
    position = -1;
    for (int k = 0; k < delivered_keys.size(); k++)
      if (delivered_keys[k] == older_time)
        position = k;
    if (position != 8)
      fail($sformatf("full heap: held message delivered at position %0d, expected 8", position));

    // Bursts into one group at the offered rate, output stalled, pulsed or
    // ready, with times out of order between the channels of the group and
    // key bit 15 set. The last rounds lie below every horizon, so each entry
    // is eligible as soon as it reaches its heap.
    set_enables(all_channels());
    for (int round = 0; round < 16; round++) begin
      int group;
      int jitter;
      bit eligible;
      group    = round % 4;
      jitter   = 4 * group_size(group) - 4;
      eligible = round >= 12;
      base     = horizon_top() + 10;
      if (base[15:0] < 16'h8000)
        base[15:0] = 16'h8000;
      else if (base[15:0] > 16'hE000)
        base = base + 64'h1_0000 - longint'(base[15:0]) + 64'h8000;
      for (int c = 0; c < channels; c++)
        if (eligible || c % 4 != group)
          advance(c, base + 2000);
      case (round / 4)
        0:       ready_mode = READY_LOW;
        1:       ready_mode = READY_MIXED;
        default: ready_mode = (round % 2 == 0) ? READY_ALWAYS : READY_MIXED;
      endcase
      for (int n = 0; n < 96; n++)
        send_expect(base + 4 * n + $urandom_range(0, jitter), group + 4 * (n % group_size(group)), 0,
                    eligible ? OUTCOME_ORDER_DATA : OUTCOME_DATA);
      ready_mode = READY_ALWAYS;
      flush("burst");
    end

    check_counters("full");
    check_occupancy("full");
  endtask

  // --------------------------------------------------------------------------
  // Error classes, counters and registers
  // --------------------------------------------------------------------------
  task automatic test_errors();
    longint base;
    longint out_before;
    logic [31:0] value;
    int     disabled_channel;
    int     order_channel;
    bit [63:0] mask;

    disabled_channel = 5;
    mask = all_channels() & ~(64'd1 << disabled_channel);
    configure(mask, 1);
    ready_mode = READY_ALWAYS;

    // identity and map
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_CONFIG, 32'(channels), "CONFIG");
    reg_expect(REG_ENABLE0, mask[31:0], "ENABLE0");

    // D held at a known time
    base = horizon_top() + 10;
    for (int c = 0; c < channels; c++)
      if (mask[c])
        advance(c, base);
    check_settled_dtime("errors start", 1'b1);
    if (longint'(dtime_value) != base)
      fail($sformatf("design time %0d, expected %0d", dtime_value, base));
    reg_expect(REG_DTIME_LO, 32'(base), "DTIME_LO");
    reg_expect(REG_DTIME_HI, 32'(base >> 32), "DTIME_HI");

    // kind
    send_expect(base + 1, 0, 2, OUTCOME_KIND);
    send_expect(base + FAR_DISTANCE, 63, 3, OUTCOME_KIND);

    // channel
    if (channels < 64)
      send_expect(base + 1, channels, 0, OUTCOME_CHANNEL);
    send_expect(base + 1, 63, 1, OUTCOME_CHANNEL);
    send_expect(base + 1, disabled_channel, 0, OUTCOME_CHANNEL);
    send_expect(base + FAR_DISTANCE + 10, disabled_channel, 0, OUTCOME_CHANNEL);

    // far, then a near entry for the release below
    send_expect(base + FAR_DISTANCE, 2, 0, OUTCOME_FAR);
    send_expect(base + FAR_DISTANCE + 100, 6, 1, OUTCOME_FAR);
    send_expect(base + 2, 7, 0, OUTCOME_DATA);

    // order: below the horizon but after D
    send_expect(base + 10, 0, 1, OUTCOME_ADVANCE);
    send_expect(base + 5, 0, 0, OUTCOME_ORDER_DATA);
    send_expect(base + 6, 0, 1, OUTCOME_ORDER_ADVANCE);
    send_expect(base + 3, 4, 0, OUTCOME_DATA);
    send_expect(base + 3, 4, 0, OUTCOME_ORDER_DATA);

    // late: at D, one below D and far below D; an advance at D breaks the horizon
    send_expect(base - 1, 9, 0, OUTCOME_LATE);
    send_expect(0, 10, 0, OUTCOME_LATE);
    send_expect(base, 11, 0, OUTCOME_LATE);
    send_expect(base, 12, 1, OUTCOME_ORDER_ADVANCE);

    wait_cycles(60);
    if (out_count != 0)
      fail("errors: release before the horizon passed");
    check_occupancy("errors");
    check_counters("errors");
    reg_expect(REG_DTIME_LO, 32'(base), "DTIME_LO with late data held");

    // release: late data first at D+1, then in time order, and D resumes
    delivered_keys.delete();
    for (int c = 0; c < channels; c++)
      if (mask[c])
        advance(c, base + 20);
    wait_drained(400, "errors");
    if (delivered_keys.size() != 5)
      fail($sformatf("errors: %0d messages delivered in time order, expected 5", delivered_keys.size()));
    for (int k = 1; k < delivered_keys.size(); k++)
      if (delivered_keys[k] < delivered_keys[k - 1])
        fail($sformatf("errors: key %0d delivered after %0d", delivered_keys[k], delivered_keys[k - 1]));
    check_settled_dtime("errors after release", 1'b1);

    // read-clear counters
    check_counters("errors again");
    clear_counters();
    check_counters("errors cleared");

    // lookahead: 0 stores 1, writes while enabled are ignored, 16 bits kept
    reg_write(REG_LOOKAHEAD + 12'(4 * disabled_channel), 32'd0);
    reg_expect(REG_LOOKAHEAD + 12'(4 * disabled_channel), 32'd1, "lookahead 0 written");
    reg_write(REG_LOOKAHEAD + 12'(4 * disabled_channel), 32'h0001_0007);
    reg_expect(REG_LOOKAHEAD + 12'(4 * disabled_channel), 32'd7, "lookahead 16 bits");
    model.set_lookahead(disabled_channel, 7);
    reg_write(REG_LOOKAHEAD, 32'd9);
    reg_expect(REG_LOOKAHEAD, 32'd1, "lookahead written while enabled");
    reg_expect(REG_LOOKAHEAD + 12'(4 * (channels - 1)), 32'd1, "lookahead default");

    // enable bits above the channel count read 0
    model.write_start(longint'(dtime_value));
    reg_write(REG_ENABLE1, 32'hFFFF_FFFF);
    for (int c = 32; c < channels; c++)
      model.enable_channel(c, longint'(dtime_value));
    model.write_end();
    value = (channels > 32) ? 32'((64'd1 << (channels - 32)) - 1) : 32'd0;
    reg_expect(REG_ENABLE1, value, "ENABLE1");
    for (int c = 32; c < channels; c++)
      if (!mask[c])
        model.disable_channel(c);
    model.write_start(longint'(dtime_value));
    reg_write(REG_ENABLE1, mask[63:32]);
    model.write_end();

    // transfer errors: unmapped words and sizes other than a word
    reg_expect_error(1'b0, 12'h008, 3'd2, "unmapped");
    reg_expect_error(1'b0, 12'h054, 3'd2, "unmapped");
    reg_expect_error(1'b1, 12'h0FC, 3'd2, "unmapped");
    reg_expect_error(1'b0, 12'h200, 3'd2, "unmapped");
    reg_expect_error(1'b0, 12'hFFC, 3'd2, "unmapped");
    reg_expect_error(1'b0, REG_ID, 3'd0, "byte read");
    reg_expect_error(1'b0, REG_CONFIG, 3'd1, "halfword read");
    reg_expect_error(1'b1, REG_ENABLE0, 3'd0, "byte write");
    reg_expect_error(1'b0, REG_CONFIG, 3'd3, "doubleword read");
    reg_expect_error(1'b0, REG_CONFIG + 12'd2, 3'd2, "unaligned read");
    reg_expect_error(1'b1, REG_ENABLE0 + 12'd1, 3'd2, "unaligned write");
    if (channels < 64)
      reg_expect_error(1'b0, REG_LOOKAHEAD + 12'(4 * channels), 3'd2, "lookahead above the channels");
    reg_expect(REG_ENABLE0, mask[31:0], "ENABLE0 after refused writes");
    reg_expect(REG_ID, ID_VALUE, "ID after errors");

    // SEQ is served as NONSEQ, IDLE and BUSY have no effect
    ahb_trans = 2'b11;
    reg_expect(REG_CONFIG, 32'(channels), "CONFIG by SEQ");
    ahb_trans = 2'b10;
    ahb_empty_transfer(2'b00, REG_ENABLE0);
    ahb_empty_transfer(2'b01, REG_ENABLE0);
    reg_expect(REG_ENABLE0, mask[31:0], "ENABLE0 after IDLE and BUSY");

    // read-only registers ignore writes
    reg_write(REG_ID, 32'h0);
    reg_write(REG_CONFIG, 32'h0);
    reg_write(REG_DTIME_LO, 32'hFFFF_FFFF);
    reg_write(REG_DTIME_HI, 32'hFFFF_FFFF);
    reg_write(REG_OCCUPANCY, 32'h1FF);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    reg_expect(REG_CONFIG, 32'(channels), "CONFIG after a write");
    reg_expect(REG_DTIME_LO, 32'(dtime_value), "DTIME_LO after a write");
    reg_expect(REG_DTIME_HI, 32'(dtime_value >> 32), "DTIME_HI after a write");
    reg_expect(REG_OCCUPANCY, 32'(model.outstanding[0]), "OCCUPANCY0 after a write");

    // the enabled channel takes traffic at its new lookahead
    set_enables(all_channels());
    advance(disabled_channel, model.horizon[disabled_channel]);
    send_expect(model.horizon[disabled_channel] - 1, disabled_channel, 0, OUTCOME_ORDER_DATA);
    send_expect(model.horizon[disabled_channel], disabled_channel, 0, OUTCOME_DATA);

    // an advance below the horizon raises nothing, even where its time plus lookahead is above it
    base = model.horizon[disabled_channel];
    for (int c = 0; c < channels; c++)
      if (c != disabled_channel)
        advance(c, base + 100);
    wait_drained(400, "lookahead 7");
    check_settled_dtime("lookahead 7", 1'b1);
    send_expect(base - 2, disabled_channel, 1, OUTCOME_ORDER_ADVANCE);
    check_settled_dtime("ignored advance", 1'b1);
    flush("errors");

    check_counters("errors end");

    // saturation at 0xFFFF
    for (int n = 0; n < 65536 + 3; n++)
      send(make_message(base, 0, 2 + n % 2));
    check_counters("saturated");
    clear_counters();

    // Window edge: an entry just inside the far limit shares a heap with a
    // near one, which must still go first; a core reset then discards it.
    base = horizon_top();
    for (int c = 0; c < channels; c++)
      advance(c, base);
    check_settled_dtime("window edge", 1'b1);
    send_expect(longint'(dtime_value) + FAR_DISTANCE - 1, 3, 0, OUTCOME_DATA);
    send_expect(model.horizon[7], 7, 0, OUTCOME_DATA);
    send_expect(base, 2, 2, OUTCOME_KIND);
    for (int c = 0; c < channels; c++)
      if (c != 3)
        advance(c, base + 5);
    wait_cycles(60);
    if (model.pending_count() != 1 || model.outstanding[3] != 1)
      fail("window edge: near entry not delivered ahead of the far one");
    check_occupancy("window edge");
    out_before = out_count;
    @(posedge core_clk);
    #(core_period * $urandom_range(5, 95) / 100.0);
    core_rst_n = 1'b0;
    wait_cycles(20);
    #(core_period * $urandom_range(5, 95) / 100.0);
    core_rst_n = 1'b1;
    wait_core_ready();
    wait_cycles(200);
    if (out_count != out_before)
      fail("message delivered after core reset");
    check_counters("after reset");
    check_occupancy("after reset");
    reg_expect(REG_ENABLE0, '0, "ENABLE0 after reset");
    reg_expect(REG_LOOKAHEAD + 12'(4 * disabled_channel), 32'd1, "lookahead after reset");

    // Lookahead of every channel, distinct values read back
    for (int c = 0; c < channels; c++)
      set_lookahead(c, 2 + 3 * c);
    for (int c = 0; c < channels; c++)
      reg_expect(REG_LOOKAHEAD + 12'(4 * c), 32'(2 + 3 * c), $sformatf("lookahead of channel %0d", c));

    // Each lookahead sets its horizon: one below is an order error, at it is legal
    set_enables(all_channels());
    base = horizon_top() + 10;
    for (int c = 0; c < channels; c++) begin
      advance(c, base);
      send_expect(base + model.lookahead[c] - 1, c, 1, OUTCOME_ORDER_ADVANCE);
      send_expect(base + model.lookahead[c], c, 1, OUTCOME_ADVANCE);
    end
    check_counters("lookahead of each channel");

    // Data below the horizon still raises it by its time plus lookahead
    order_channel = channels - 1;
    base = model.horizon[order_channel];
    send_expect(base - 1, order_channel, 0, OUTCOME_ORDER_DATA);
    for (int c = 0; c < channels; c++)
      if (c != order_channel)
        advance(c, base + 1000);
    wait_drained(400, "order data");
    check_settled_dtime("horizon raised by order data", 1'b1);
    if (longint'(dtime_value) != base + model.lookahead[order_channel] - 2)
      fail($sformatf("order data: design time %0d, expected %0d", dtime_value, base + model.lookahead[order_channel] - 2));
    flush("order data");
    check_counters("errors final");
  endtask

  // --------------------------------------------------------------------------
  // Enable while D steps every cycle
  // --------------------------------------------------------------------------
  // D holds at most 7 + k cycles for k channels, never passes the new
  // horizons, and the first message of a new channel goes at the earliest
  // time that its horizon allows. D may step in the cycle of the write, so
  // the new horizon is one or two above the value at which D holds. With
  // near_delay at 0 or more, data at D + 2 for the idle channel follows the
  // start of the hold by that many cycles.
  task automatic enable_while_stepping(bit [63:0] running, bit [63:0] enabling, int look, int near_delay, int idle);
    int     count;
    int     limit;
    int     hold_length;
    int     first_channel;
    longint previous;
    longint dtime_hold;
    longint dtime_final;
    bit     enable_done;
    bit     hold_seen;

    count         = $countones(enabling);
    first_channel = -1;
    for (int c = channels - 1; c >= 0; c--)
      if (enabling[c])
        first_channel = c;
    limit = (near_delay + 5 > 7 + count) ? near_delay + 5 : 7 + count;

    // the hold of the write that enabled the running channels may outlast its OKAY
    wait_cycles(20);
    previous = longint'(dtime_value);
    wait_cycles(20);
    if (longint'(dtime_value) != previous + 20)
      fail($sformatf("enable: design time moved %0d in 20 cycles before the enable", longint'(dtime_value) - previous));

    enable_done = 1'b0;
    hold_seen   = 1'b0;
    fork
      begin
        set_enables(running | enabling);
        enable_done = 1'b1;
      end
    join_none

    previous = longint'(dtime_value);
    while (!hold_seen) begin
      @(negedge core_clk);
      if (longint'(dtime_value) == previous) begin
        hold_seen  = 1'b1;
        dtime_hold = previous;
      end
      previous = longint'(dtime_value);
      if (enable_done && !hold_seen)
        fail("enable: design time never held after the enable");
    end
    if (near_delay >= 0) begin
      near_busy = 1'b1;
      fork
        begin
          wait_cycles(near_delay);
          send_near(idle, 2, 0);
          near_busy = 1'b0;
        end
      join_none
    end

    hold_length = 1;
    forever begin
      @(negedge core_clk);
      if (longint'(dtime_value) != dtime_hold)
        break;
      hold_length++;
      if (hold_length > limit)
        fail($sformatf("enable: design time held more than %0d cycles", limit));
    end
    while (!enable_done || near_busy)
      @(negedge core_clk);

    check_settled_dtime("enable", 1'b0);
    dtime_final = longint'(dtime_value);
    if (dtime_final > dtime_hold + look || dtime_final < dtime_hold + look - 1)
      fail($sformatf("enable: design time stopped at %0d, held at %0d with lookahead %0d", dtime_final, dtime_hold, look));
    for (int c = 0; c < channels; c++)
      if (enabling[c])
        model.pin_horizon(c, dtime_final + 1);

    send_expect(dtime_final + 1, first_channel, 0, OUTCOME_DATA);
    for (int c = 0; c < channels; c++)
      if (enabling[c] && c != first_channel)
        advance(c, dtime_final + 1);
    wait_drained(200, "enable");
    check_settled_dtime("enable", 1'b1);
    $display("hold after enabling %0d channels %0d cycles", count, hold_length);
  endtask

  // --------------------------------------------------------------------------
  // Time-advance latency, held output, interleaved heaps and enabling
  // --------------------------------------------------------------------------
  task automatic test_latency();
    longint base;
    int     held;
    int     limiter;
    int     latency;
    int     worst;
    longint handshake;
    int     look;
    int     pacer;

    pacer = 1;

    configure(all_channels(), 1);
    ready_mode = READY_ALWAYS;
    worst = 0;

    // Latency from a time advance to the release of a held head
    for (int iteration = 0; iteration < 8; iteration++) begin
      limiter = $urandom_range(0, channels - 1);
      do
        held = $urandom_range(0, channels - 1);
      while (held == limiter);
      base = horizon_top() + 10;
      for (int c = 0; c < channels; c++)
        if (c != limiter && c != held)
          advance(c, base + 200);
      advance(held, base + 4);
      advance(limiter, base);
      send_expect(base + 5, held, 0, OUTCOME_DATA);
      for (int extra = 0; extra < iteration % 4; extra++)
        send_expect(base + 6 + extra, held, 0, OUTCOME_DATA);
      wait_cycles(30 + iteration);
      if (msg_out_valid)
        fail("latency: held head released early");
      advance(limiter, base + 10);
      handshake = last_in_cycle;
      while (!msg_out_valid) begin
        @(negedge core_clk);
        if (cycle - handshake > 100)
          fail("latency: held head never released");
      end
      @(negedge core_clk);
      latency = int'(last_out_rise - handshake);
      if (latency > worst)
        worst = latency;
      if (latency > ADVANCE_LATENCY)
        fail($sformatf("latency: msg_out_valid %0d cycles after the time advance, limit %0d", latency, ADVANCE_LATENCY));
      flush("latency");
    end
    $display("latency advance_to_valid %0d", worst);

    // One message held at the output: D stays below it until the handshake
    limiter = 1;
    held    = 6;
    base = horizon_top() + 10;
    for (int c = 0; c < channels; c++)
      if (c != limiter && c != held)
        advance(c, base + 200);
    advance(held, base + 4);
    advance(limiter, base);
    ready_mode = READY_LOW;
    send_expect(base + 5, held, 0, OUTCOME_DATA);
    advance(limiter, base + 10);
    check_settled_dtime("held output", 1'b1);
    wait_cycles(100);
    if (!msg_out_valid)
      fail("held output: message not offered");
    if (longint'(dtime_value) != base + 4)
      fail($sformatf("held output: design time %0d, expected %0d", dtime_value, base + 4));
    ready_mode = READY_ALWAYS;
    wait_drained(100, "held output");
    check_settled_dtime("held output released", 1'b1);

    // Interleaved heaps: one heap with two near times, another with a later one
    for (int iteration = 0; iteration < 6; iteration++) begin
      int times [6];
      int chans [6];
      base = horizon_top() + 10;
      limiter = 3;
      for (int k = 0; k < 6; k++) begin
        chans[k] = (k < 3) ? (1 + 4 * k) % channels : (4 * (k - 3)) % channels;
        times[k] = (k < 3) ? 3 + 2 * k + $urandom_range(0, 1) : 10 + k + $urandom_range(0, 3);
      end
      if (iteration % 2 == 1)
        for (int k = 0; k < 6; k++)
          times[k] = 20 - times[k];
      for (int c = 0; c < channels; c++)
        if (c != limiter)
          advance(c, base);
      advance(limiter, base);
      for (int k = 0; k < 6; k++)
        send_expect(base + 1 + times[k], chans[k], 0, OUTCOME_DATA);
      wait_cycles(40);
      delivered_keys.delete();
      advance(limiter, base + 40);
      for (int c = 0; c < channels; c++)
        if (c != limiter)
          advance(c, base + 40);
      wait_drained(400, "interleaved heaps");
    end

    // Enable k channels by one write while a pacer channel lets D step
    // every cycle
    for (int round = 0; round < 2; round++) begin
      bit [63:0] enabling;
      enabling = '0;
      flush("before enable");
      set_enables('0);
      look = $urandom_range(2, 4);
      for (int k = 0; k < ((round == 0) ? 1 : 4); k++) begin
        enabling[6 + 3 * k] = 1'b1;
        set_lookahead(6 + 3 * k, look);
      end
      set_lookahead(pacer, PACER_LOOKAHEAD);
      set_enables(64'd1 << pacer);
      enable_while_stepping(64'd1 << pacer, enabling, look, -1, 0);
    end
    check_counters("latency");
  endtask

  // --------------------------------------------------------------------------
  // Core reset alone in mid-traffic
  // --------------------------------------------------------------------------
  task automatic test_core_reset();
    int          phase;
    int          hold;
    logic [31:0] value;
    bit          error;
    bit          aborted;
    bit          ahb_done;
    longint      release_cycle;
    logic [255:0] first_message;

    for (int iteration = 0; iteration < 12; iteration++) begin
      phase = iteration % 4;
      configure(all_channels(), $urandom_range(1, 2));
      ready_mode   = (iteration % 2 == 0) ? READY_ALWAYS : READY_MIXED;
      traffic_stop = 1'b0;
      fork
        traffic(1000000, all_channels(), 85, 5);
      join_none
      wait_cycles($urandom_range(300, 900));
      ahb_done = 1'b1;

      // phase of the transfer when the pin falls
      case (phase)
        0: begin
          while (!(msg_in_valid && msg_in_ready))
            @(negedge core_clk);
        end
        1: begin
          ready_mode = READY_LOW;
          wait_cycles($urandom_range(10, 60));
        end
        2: begin
          ahb_done = 1'b0;
          fork
            begin
              logic [31:0] read_value;
              bit          read_error;
              bit          read_aborted;
              ahb_access(1'b0, REG_OCCUPANCY, '0, 3'd2, read_value, read_error, read_aborted);
              ahb_done = 1'b1;
            end
          join_none
          wait_cycles($urandom_range(2, 12));
        end
        default: begin
          while (!(msg_out_valid && msg_out_ready))
            @(negedge core_clk);
        end
      endcase
      traffic_stop = 1'b1;
      @(posedge core_clk);
      #(core_period * $urandom_range(5, 95) / 100.0);
      core_rst_n = 1'b0;
      hold = (iteration % 8 < 4) ? $urandom_range(4, 8) : $urandom_range(60, 120);
      wait_cycles(hold);

      // core registers answer ERROR during a long reset, ID answers
      if (hold >= 60) begin
        while (!ahb_done)
          @(negedge core_clk);
        repeat (6) @(negedge fabric_clk);
        if (!core_rst_n) begin
          reg_expect_error(1'b0, REG_ENABLE0, 3'd2, "core reset");
          reg_expect_error(1'b1, REG_LOOKAHEAD, 3'd2, "core reset");
          reg_expect(REG_ID, ID_VALUE, "ID during core reset");
        end
        wait_cycles(4);
      end

      // A message waits at the input through the reset release
      if (traffic_busy == 0) begin
        first_message = make_message(5, 0, 0);
        fork
          send(first_message);
        join_none
      end
      wait_cycles(2);
      @(posedge core_clk);
      #(core_period * $urandom_range(5, 95) / 100.0);
      core_rst_n = 1'b1;
      release_cycle = cycle;

      // AHB access in the first fabric cycle after the release: ERROR until ready
      if (ahb_done) begin
        ahb_access(1'b0, REG_ENABLE0, '0, 3'd2, value, error, aborted);
        if (!error && value != 0)
          fail($sformatf("ENABLE0 reads %h after core reset", value));
      end
      while (msg_in_valid) begin
        @(negedge core_clk);
        if (cycle - release_cycle > 40)
          fail("message at the input not taken after core reset");
      end
      if (reset_ready_cycle - release_cycle > 24)
        fail($sformatf("msg_in_ready rose %0d cycles after core reset", reset_ready_cycle - release_cycle));
      if (reset_first_in_cycle != reset_ready_cycle)
        fail("message offered through the reset not taken in the first ready cycle");
      while (traffic_busy != 0 || !ahb_done)
        @(negedge core_clk);
      wait_core_ready();
      if (model.errors[ERR_CHANNEL] != 1)
        fail("bench set-up: first message after reset not on a disabled channel");
      ready_mode = READY_ALWAYS;
      wait_cycles(50);
      if (model.pending_count() != 0)
        fail("bench set-up: pending messages after reset");
      check_counters("after core reset");
      check_occupancy("after core reset");
      reg_expect(REG_ENABLE0, '0, "ENABLE0 after core reset");
      reg_expect(REG_LOOKAHEAD + 12'(4 * $urandom_range(0, channels - 1)), 32'd1, "lookahead after core reset");
      clear_counters();
    end

    configure(all_channels(), 1);
    traffic_stop = 1'b0;
    traffic(400, all_channels(), 90, 5);
    flush("after resets");
    check_counters("core reset end");

    // Reset in scan mode: the domain follows the raw pin, so the ports and
    // the design time clear at the first edge after the pin falls
    ready_mode   = READY_MIXED;
    traffic_stop = 1'b0;
    fork
      traffic(1000000, all_channels(), 85, 5);
    join_none
    wait_cycles($urandom_range(300, 600));
    traffic_stop = 1'b1;
    while (traffic_busy != 0)
      @(negedge core_clk);
    scan_mode = 1'b1;
    wait_cycles(2);
    if (dtime_value == 0 || model.pending_count() == 0)
      fail("bench set-up: nothing to clear before the scan-mode reset");
    @(posedge core_clk);
    #(core_period * $urandom_range(5, 95) / 100.0);
    core_rst_n = 1'b0;
    @(posedge core_clk);
    @(negedge core_clk);
    if (msg_in_ready || msg_out_valid || dtime_valid)
      fail("scan-mode reset: handshake port high at the first edge");
    if (dtime_value != 0)
      fail($sformatf("scan-mode reset: dtime_value %0d at the first edge", dtime_value));

    // back to the synchronized reset while the pin is still low
    wait_cycles(6);
    scan_mode = 1'b0;
    wait_cycles(4);
    #(core_period * $urandom_range(5, 95) / 100.0);
    core_rst_n = 1'b1;
    wait_core_ready();
    ready_mode = READY_ALWAYS;
    wait_cycles(50);
    if (model.pending_count() != 0)
      fail("bench set-up: pending messages after the scan-mode reset");
    check_counters("after scan-mode reset");
    check_occupancy("after scan-mode reset");
    reg_expect(REG_ENABLE0, '0, "ENABLE0 after scan-mode reset");
    configure(all_channels(), 1);
    traffic_stop = 1'b0;
    traffic(400, all_channels(), 90, 5);
    flush("after scan-mode reset");
    check_counters("scan-mode reset end");
  endtask

  // --------------------------------------------------------------------------
  // Fabric reset alone in mid-traffic
  // --------------------------------------------------------------------------
  task automatic test_fabric_reset();
    int          spare;
    int          hold;
    int          old_value;
    int          new_value;
    logic [31:0] value;
    bit          error;
    bit          aborted;
    bit          ahb_done;
    longint      in_before;
    longint      dtime_before;
    bit [63:0]   mask;

    spare = channels - 1;
    mask  = all_channels() & ~(64'd1 << spare);
    configure(mask, 1);
    ready_mode   = READY_MIXED;
    traffic_stop = 1'b0;
    fork
      traffic(1000000, mask, 80, 5);
    join_none
    old_value = 1;

    for (int iteration = 0; iteration < 12; iteration++) begin
      wait_cycles($urandom_range(100, 400));

      new_value = $urandom_range(2, 60000);

      // access in flight when the pin falls
      ahb_done = 1'b0;
      fork
        begin
          logic [31:0] read_value;
          bit          access_error;
          bit          access_aborted;
          if (iteration % 2 == 0)
            ahb_access(1'b1, REG_LOOKAHEAD + 12'(4 * spare), 32'(new_value), 3'd2, read_value, access_error, access_aborted);
          else
            ahb_access(1'b0, REG_DTIME_LO, '0, 3'd2, read_value, access_error, access_aborted);
          ahb_done = 1'b1;
        end
      join_none
      repeat ($urandom_range(0, 6)) @(negedge fabric_clk);
      #(FABRIC_PERIOD * $urandom_range(5, 95) / 100.0);
      fabric_rst_n = 1'b0;
      while (!ahb_done)
        @(negedge core_clk);

      // the core keeps running
      in_before    = in_count;
      dtime_before = longint'(dtime_value);
      hold = $urandom_range(4, 20);
      for (int k = 0; k < hold; k++) begin
        @(negedge fabric_clk);
        if (k >= 3 && (!ahb_hreadyout || ahb_hresp))
          fail("AHB slave not idle-ready during fabric reset");
      end

      if (in_count == in_before && longint'(dtime_value) == dtime_before && traffic_busy != 0)
        fail("fabric reset stopped the core");

      // Release with an access in the first fabric cycle, which the slave
      // still in reset ends with ERROR. The next access completes.
      fabric_release_access(1, 1'b0, (iteration % 3 == 2) ? REG_OCCUPANCY : REG_ID, '0, value, error, aborted);
      if (aborted || !error || ahb_waits < 2 || ahb_waits > 4)
        fail($sformatf("access in the first cycle after a fabric reset: %s after %0d wait states",
                       error ? "ERROR" : "OKAY", ahb_waits));
      reg_read(REG_LOOKAHEAD + 12'(4 * spare), value);
      if (value != old_value && !(iteration % 2 == 0 && value == new_value))
        fail($sformatf("lookahead %0d after a write cut by fabric reset, was %0d, written %0d", value, old_value, new_value));
      old_value = int'(value);
      model.set_lookahead(spare, old_value);
      reg_expect(REG_ENABLE0, mask[31:0], "ENABLE0 after fabric reset");
    end

    traffic_stop = 1'b1;
    while (traffic_busy != 0)
      @(negedge core_clk);
    ready_mode = READY_ALWAYS;
    flush("fabric reset");
    check_counters("fabric reset");
    check_occupancy("fabric reset");
  endtask

  // --------------------------------------------------------------------------
  // Equal times in every group
  // --------------------------------------------------------------------------
  // Every channel sends in turn at one time, so each heap holds several heads
  // of that time and ties meet busy heaps in most decisions.
  task automatic test_equal_time();
    int in_rate;
    int out_rate;
    configure(all_channels(), 1);
    measure(PATTERN_EQUAL, 1000, 3 * WINDOW_CYCLES, in_rate, out_rate);
    $display("FIGURE equal_in_rate %0d", in_rate);
    $display("FIGURE equal_out_rate %0d", out_rate);
    flush("equal times");
    check_counters("equal times");
    check_occupancy("equal times");
    if (in_rate < 1000 || out_rate < 1000)
      fail($sformatf("equal-time rates %0d in, %0d out, goal 1000", in_rate, out_rate));

    // the channels in a new order at each time, output ready or not
    stream_stop = 1'b0;
    fork
      stream(PATTERN_SHUFFLED, horizon_top() + 4);
    join_none
    ready_mode = READY_MIXED;
    wait_cycles(3000);
    stream_stop = 1'b1;
    while (msg_in_valid)
      @(negedge core_clk);
    ready_mode = READY_ALWAYS;
    flush("equal times shuffled");
    check_counters("equal times shuffled");
  endtask

  // --------------------------------------------------------------------------
  // Enable after heads above the new horizon have left
  // --------------------------------------------------------------------------
  task automatic test_enable_late();
    int        newcomer;
    int        limiter;
    int        carrier;
    int        look;
    int        offset;
    int        waited;
    longint    base;
    longint    expected;
    longint    first_time;
    bit [63:0] mask;
    bit        advance_done;
    logic [255:0] carried;

    newcomer = 9;
    limiter  = 2;
    carrier  = 7;
    mask     = all_channels() & ~(64'd1 << newcomer);
    look     = 40;

    // The head left and was delivered, or still waits in the output
    // register, when the write arrives. Either way the new horizon lies
    // above its time, so data at the old horizon D + 1 + LOOKAHEAD is an
    // order error.
    for (int round = 0; round < 2; round++) begin
      configure(mask, 1);
      set_lookahead(newcomer, look);
      ready_mode = (round == 0) ? READY_ALWAYS : READY_LOW;
      base = horizon_top() + 10;
      for (int c = 0; c < channels; c++)
        if (mask[c] && c != limiter && c != carrier)
          advance(c, base + 1500);
      advance(carrier, base);
      advance(limiter, base);
      check_settled_dtime("enable after a send", 1'b1);
      carried = make_message(base + 600, carrier, 0);
      send(carried);
      advance(limiter, base + 1000);
      waited = 0;
      while (waited < 100 && !(msg_out_valid && msg_out_data === carried)) begin
        @(negedge core_clk);
        waited++;
      end
      if (waited >= 100)
        fail("enable after a send: head not sent after its release");

      // The monitor takes the head as sent at the next rising edge, and the
      // write must not start before the model knows it
      wait_cycles(1);
      if (round == 0)
        wait_drained(100, "enable after a send");

      set_enables(mask | (64'd1 << newcomer));
      expected = base + 600 + 1 + look;
      if (model.horizon_low[newcomer] != expected || model.horizon[newcomer] != expected)
        fail($sformatf("bench set-up: new horizon between %0d and %0d, meant %0d",
                       model.horizon_low[newcomer], model.horizon[newcomer], expected));
      send_expect(longint'(dtime_value) + 2 + look, newcomer, 0, OUTCOME_ORDER_DATA);
      send_expect(expected - 1, newcomer, 1, OUTCOME_ORDER_ADVANCE);
      send_expect(expected, newcomer, 0, OUTCOME_DATA);
      ready_mode = READY_ALWAYS;
      flush("enable after a send");
      check_counters("enable after a send");
    end

    // A time advance that releases a head races the enable write. Data of
    // the new channel at the lowest horizon it can have is legal only if
    // the head had not been sent, and must then leave first.
    configure(mask, 1);
    for (int round = 0; round < RACE_ROUNDS; round++) begin
      set_enables(mask);
      look   = 1 + round % 3;
      offset = 4 * round;
      set_lookahead(newcomer, look);
      base = horizon_top() + 10;
      for (int c = 0; c < channels; c++)
        if (mask[c] && c != limiter && c != carrier)
          advance(c, base + 200);
      advance(carrier, base);
      advance(limiter, base);
      check_settled_dtime("enable racing an advance", 1'b1);
      send_expect(base + 50, carrier, 0, OUTCOME_DATA);

      advance_done = 1'b0;
      fork
        begin
          wait_cycles(offset);
          send_expect(base + 200, limiter, 1, OUTCOME_ADVANCE);
          advance_done = 1'b1;
        end
      join_none
      set_enables(mask | (64'd1 << newcomer));
      while (!advance_done)
        @(negedge core_clk);

      first_time = model.horizon_low[newcomer];
      send(make_message(first_time, newcomer, 0));
      if (trace)
        $display("trace race offset %0d: first message at %0d classed %s, horizon %0d to %0d", offset, first_time,
                 model.last_outcome.name(), model.horizon_low[newcomer], model.horizon[newcomer]);
      flush("enable racing an advance");
      check_counters("enable racing an advance");
    end
    check_occupancy("enable late");
  endtask

  // --------------------------------------------------------------------------
  // No channel enabled
  // --------------------------------------------------------------------------
  task automatic test_no_enable();
    int     only;
    longint held;

    only = 5;

    // after the start-up reset D stays 0, also for dropped messages
    wait_cycles(300);
    send_expect(1, only, 0, OUTCOME_CHANNEL);
    send_expect(3, 2, 1, OUTCOME_CHANNEL);
    wait_cycles(50);
    reg_expect(REG_DTIME_LO, 32'd0, "DTIME_LO with no channel enabled");
    reg_expect(REG_DTIME_HI, 32'd0, "DTIME_HI with no channel enabled");

    // one channel: D climbs to one below its horizon D + 1 + LOOKAHEAD
    set_lookahead(only, 40);
    set_enables(64'd1 << only);
    check_settled_dtime("first enable", 1'b0);
    if (longint'(dtime_value) != 40)
      fail($sformatf("first enable: design time %0d, expected 40", dtime_value));
    model.pin_horizon(only, 41);

    // Disabled with its messages in the output: they leave, and D holds
    ready_mode = READY_LOW;
    for (int k = 0; k < 4; k++)
      send_expect(41 + 40 * k, only, 0, OUTCOME_DATA);
    wait_cycles(40);
    held = longint'(dtime_value);
    set_enables('0);
    ready_mode = READY_ALWAYS;
    wait_drained(100, "disabled with messages held");
    wait_cycles(100);
    if (longint'(dtime_value) != held)
      fail($sformatf("design time moved from %0d to %0d with no channel enabled", held, dtime_value));

    // new lookahead: the horizon starts above the last time sent
    set_lookahead(only, 20);
    set_enables(64'd1 << only);
    check_settled_dtime("enable after the lookahead change", 1'b0);
    if (longint'(dtime_value) != 161 + 20)
      fail($sformatf("enable after the lookahead change: design time %0d, expected %0d", dtime_value, 161 + 20));
    model.pin_horizon(only, 161 + 21);

    // disabled while D steps every cycle
    set_enables('0);
    set_lookahead(only, PACER_LOOKAHEAD);
    set_enables(64'd1 << only);
    wait_cycles(100);
    held = longint'(dtime_value);
    if (held < 161 + 20 + 50)
      fail($sformatf("design time %0d not stepping with a far horizon", held));
    set_enables('0);
    wait_cycles(100);

    // core reset: D stays 0 until the first enable
    @(posedge core_clk);
    #(core_period * $urandom_range(5, 95) / 100.0);
    core_rst_n = 1'b0;
    wait_cycles(10);
    #(core_period * $urandom_range(5, 95) / 100.0);
    core_rst_n = 1'b1;
    wait_core_ready();
    wait_cycles(300);
    reg_expect(REG_DTIME_LO, 32'd0, "DTIME_LO after core reset");
    reg_expect(REG_ENABLE_TIME_LO, 32'd1, "ENABLE_TIME_LO after core reset");
    reg_expect(REG_ENABLE_TIME_HI, 32'd0, "ENABLE_TIME_HI after core reset");
    set_lookahead(only, 7);
    set_enables(64'd1 << only);
    check_settled_dtime("enable after core reset", 1'b0);
    if (longint'(dtime_value) != 7)
      fail($sformatf("enable after core reset: design time %0d, expected 7", dtime_value));
    check_counters("no enable");
  endtask

  // --------------------------------------------------------------------------
  // Data near D while D steps
  // --------------------------------------------------------------------------
  // Data at D - 1 to D + 3 of every class. The monitor checks that D holds
  // three cycles after each check and never reaches an undelivered time.
  task automatic test_late_order();
    int carrier_a;
    int carrier_b;
    int idle;
    int newcomer;
    int choice;

    carrier_a = 2;
    carrier_b = 7;
    idle      = 5;
    newcomer  = 9;
    set_enables('0);
    set_lookahead(carrier_a, CARRIER_LOOKAHEAD);
    set_lookahead(carrier_b, CARRIER_LOOKAHEAD);
    set_enables((64'd1 << carrier_a) | (64'd1 << carrier_b));
    ready_mode = READY_ALWAYS;

    for (int n = 0; n < NEAR_MESSAGES; n++) begin
      if (n % 150 == 0)
        ready_mode = ((n / 150) % 2 == 1) ? READY_MIXED : READY_ALWAYS;
      if (model.horizon[carrier_a] < longint'(dtime_value) + 1000)
        advance(carrier_a, model.horizon[carrier_a]);
      if (model.horizon[carrier_b] < longint'(dtime_value) + 1000)
        advance(carrier_b, model.horizon[carrier_b]);
      wait_cycles($urandom_range(0, 4));
      choice = $urandom_range(0, 19);
      if (choice < 14)
        send_near((choice % 2 == 0) ? carrier_a : carrier_b, $urandom_range(0, 4), 0);
      else if (choice < 17)
        send_near(idle, $urandom_range(1, 3), 0);
      else if (choice < 18)
        send_near(63, $urandom_range(1, 3), 0);
      else
        send_near(carrier_a, $urandom_range(1, 3), 1);
    end
    ready_mode = READY_ALWAYS;

    // Late data in each of the four cycles after a time-advance handshake
    for (int gap = 0; gap < 4; gap++) begin
      for (int round = 0; round < 3; round++) begin
        wait_cycles(20);
        send_expect(model.horizon[carrier_a], carrier_a, 1, OUTCOME_ADVANCE);
        wait_cycles(gap);
        send_near(carrier_b, -(round % 2), 0);
        if (model.last_outcome != OUTCOME_LATE)
          fail($sformatf("bench set-up: data after an advance classed %s", model.last_outcome.name()));
      end
    end
    flush("near data");
    check_counters("near data");
    check_occupancy("near data");

    // Near data in the hold after an enable must not shorten it
    for (int round = 0; round < 6; round++) begin
      set_enables('0);
      set_lookahead(carrier_a, PACER_LOOKAHEAD);
      set_lookahead(newcomer, 1 + round % 2);
      set_enables(64'd1 << carrier_a);
      enable_while_stepping(64'd1 << carrier_a, 64'd1 << newcomer, 1 + round % 2, round, idle);
    end
    check_counters("near data after an enable");
  endtask

  // --------------------------------------------------------------------------
  // Enable during a single-group stream
  // --------------------------------------------------------------------------
  // The merge freeze of an enable keeps the heap with the oldest eligible
  // head from taking inserts, so its insert queue fills while messages for
  // its group keep arriving. None of them may be lost. Times rise by
  // STREAM_STEP, so D lags the stream and is free to step once the freeze
  // ends. One late message goes at a different place in each round, and the
  // monitor checks that D stays below its key wherever it waits.
  task automatic test_enable_stream();
    int        group;
    int        newcomer;
    int        channel;
    int        index;
    int        gap;
    int        late_place;
    longint    stream_time;
    bit        enable_done;
    bit [63:0] stream_mask;

    for (group = 0; group < 4; group++) begin
      stream_mask = group_channels(group);
      configure(stream_mask, STREAM_STEP * group_size(group));
      ready_mode = READY_ALWAYS;
      index      = 0;

      for (int round = 0; round < STREAM_ROUNDS; round++) begin
        gap        = round % STREAM_GAPS;
        late_place = STREAM_WARM_UP + round / STREAM_GAPS;
        newcomer   = (group + 1) % 4 + 4 * (round % 2);
        set_enables(stream_mask);
        set_lookahead(newcomer, STREAM_LOOKAHEAD + round);
        stream_time = horizon_top() + 4;

        // The gap after the enable sets how full the queue is when the
        // freeze begins, and so the cycle in which the late key meets it.
        for (int n = 0; n < STREAM_WARM_UP + STREAM_RACE; n++) begin
          if (n == STREAM_WARM_UP) begin
            enable_done = 1'b0;
            fork
              begin
                set_enables(stream_mask | (64'd1 << newcomer));
                enable_done = 1'b1;
              end
            join_none
          end
          if (n >= STREAM_WARM_UP)
            wait_cycles(gap);
          channel = group + 4 * (index % group_size(group));
          index++;
          if (n == late_place) begin
            send_near(channel, -1, 0);
            if (model.last_outcome != OUTCOME_LATE)
              fail($sformatf("bench set-up: late data in the stream classed %s", model.last_outcome.name()));
          end else begin
            send_expect(stream_time, channel, 0, OUTCOME_DATA);
          end
          stream_time += STREAM_STEP;
        end
        while (!enable_done)
          @(negedge core_clk);
        flush("enable during a stream");
      end
    end
    check_counters("enable during a stream");
    check_occupancy("enable during a stream");
  endtask

  // --------------------------------------------------------------------------
  // Late data at the back of a full insert queue
  // --------------------------------------------------------------------------
  // The merge freeze of an enable stops the pops of a single-group stream, so
  // the insert queue of the group fills while D holds. Late data that lands
  // as the fourth queued entry near the end of the freeze waits there while D
  // may step again. The bench takes the first cycle in which D holds as the
  // start of the freeze, then sends a few stream messages at the full rate
  // and the late message. The pace of the stream before the freeze and the
  // number of messages ahead of the late one change from round to round, so
  // that in some rounds the late message fills the queue.
  task automatic test_late_queue();
    int        newcomer;
    int        channel;
    int        index;
    int        gap;
    int        ahead;
    longint    stream_time;
    longint    previous;
    bit        enable_done;
    bit        hold_seen;
    bit [63:0] stream_mask;

    for (int group = 0; group < 4; group++) begin
      stream_mask = group_channels(group);
      configure(stream_mask, STREAM_STEP * group_size(group));
      ready_mode = READY_ALWAYS;
      index      = 0;

      for (int round = 0; round < QUEUE_GAPS * QUEUE_AHEAD; round++) begin
        gap      = 1 + round / QUEUE_AHEAD;
        ahead    = round % QUEUE_AHEAD;
        newcomer = (group + 1) % 4 + 4 * (round % 2);
        set_enables(stream_mask);
        set_lookahead(newcomer, STREAM_LOOKAHEAD + round);
        stream_time = horizon_top() + 4;

        // paced stream until D holds after the enable
        enable_done = 1'b0;
        hold_seen   = 1'b0;
        for (int n = 0; !hold_seen; n++) begin
          if (n == STREAM_WARM_UP)
            fork
              begin
                set_enables(stream_mask | (64'd1 << newcomer));
                enable_done = 1'b1;
              end
            join_none
          if (n > STREAM_WARM_UP + QUEUE_MESSAGES)
            fail("bench set-up: design time never held after the enable");
          send_expect(stream_time, group + 4 * (index % group_size(group)), 0, OUTCOME_DATA);
          index++;
          stream_time += STREAM_STEP;
          previous = longint'(dtime_value);
          for (int w = 0; w < gap && !hold_seen; w++) begin
            @(negedge core_clk);
            hold_seen = (n >= STREAM_WARM_UP) && longint'(dtime_value) == previous;
            previous  = longint'(dtime_value);
          end
        end

        // full rate into the frozen queue, the late message last
        for (int n = 0; n <= ahead; n++) begin
          channel = group + 4 * (index % group_size(group));
          index++;
          if (n == ahead) begin
            send_near(channel, -1, 0);
            if (model.last_outcome != OUTCOME_LATE)
              fail($sformatf("bench set-up: late data behind the stream classed %s", model.last_outcome.name()));
          end else begin
            send_expect(stream_time, channel, 0, OUTCOME_DATA);
            stream_time += STREAM_STEP;
          end
        end
        while (!enable_done)
          @(negedge core_clk);
        flush("late data behind a full queue");
      end
    end
    check_counters("late data behind a full queue");
    check_occupancy("late data behind a full queue");
  endtask

  // --------------------------------------------------------------------------
  // Far data and late data behind it
  // --------------------------------------------------------------------------
  // D must step in every cycle of a burst of far data, and late data sent
  // right behind the burst holds it until the late message leaves.
  task automatic test_far_data();
    int     pacer;
    int     group;
    int     burst;
    int     channel;
    int     index [4];
    longint far_time;
    longint dtime_start;
    longint cycle_start;

    pacer = 0;
    configure(all_channels() & ~(64'd1 << pacer), 1);
    set_lookahead(pacer, PACER_LOOKAHEAD);
    set_enables(all_channels());
    ready_mode = READY_ALWAYS;

    // every other horizon far ahead, so that the pacer alone bounds D
    far_time = longint'(dtime_value) + FAR_LEAD;
    for (int c = 0; c < channels; c++)
      if (c != pacer)
        advance(c, far_time);
    far_time++;
    advance(pacer, model.horizon[pacer]);
    for (int g = 0; g < 4; g++)
      index[g] = 0;

    for (int round = 0; round < FAR_ROUNDS; round++) begin
      group = round % 4;
      burst = 1 + (round / 4) % 6;
      if (model.horizon[pacer] < longint'(dtime_value) + 1000)
        advance(pacer, model.horizon[pacer]);
      while (late_serials.size() != 0)
        @(negedge core_clk);
      wait_cycles(10);

      dtime_start = longint'(dtime_value);
      cycle_start = cycle;
      for (int n = 0; n < burst; n++) begin
        do begin
          channel = group + 4 * (index[group] % group_size(group));
          index[group]++;
        end while (channel == pacer);
        send_expect(far_time, channel, 0, OUTCOME_DATA);
        far_time++;
      end
      wait_cycles(NEAR_HOLD);
      if (longint'(dtime_value) - dtime_start != cycle - cycle_start)
        fail($sformatf("far data: design time stepped %0d times in %0d cycles",
                       longint'(dtime_value) - dtime_start, cycle - cycle_start));

      send_near(channel, -(round % 2), 0);
      if (model.last_outcome != OUTCOME_LATE)
        fail($sformatf("bench set-up: data behind the burst classed %s", model.last_outcome.name()));
    end

    while (late_serials.size() != 0)
      @(negedge core_clk);
    flush("far data");
    check_counters("far data");
    check_occupancy("far data");
  endtask

  // --------------------------------------------------------------------------
  // First legal time of a new channel
  // --------------------------------------------------------------------------
  // A head released into the stalled output lifts R above D, so the new
  // horizon lies past anything dtime_value has shown. The host reads it from
  // ENABLE_TIME: data at ENABLE_TIME + LOOKAHEAD is legal and one below it
  // counts in ERR_ORDER.
  task automatic test_enable_time();
    int        carrier;
    int        newcomer;
    int        limiter;
    int        look;
    int        waited;
    longint    base;
    longint    start;
    bit [63:0] mask;
    logic [255:0] carried;

    carrier  = 0;
    newcomer = 1;
    limiter  = 2;
    mask     = (64'd1 << carrier) | (64'd1 << limiter);
    for (int round = 0; round < 4; round++) begin
      configure(mask, 1);
      look = 1 + 3 * round;
      set_lookahead(newcomer, look);
      ready_mode = (round % 2 == 0) ? READY_LOW : READY_ALWAYS;
      base = horizon_top() + 10;
      advance(carrier, base);
      advance(limiter, base);
      check_settled_dtime("enable time", 1'b1);
      carried = make_message(base + 10, carrier, 0);
      send(carried);
      advance(limiter, base + 1000);
      waited = 0;
      while (waited < 100 && !(msg_out_valid && msg_out_data === carried)) begin
        @(negedge core_clk);
        waited++;
      end
      if (waited >= 100)
        fail("enable time: head not sent after its release");
      wait_cycles(1);
      if (round % 2 == 1)
        wait_drained(100, "enable time");

      set_enables(mask | (64'd1 << newcomer));
      read_start(start, "enable time");
      if (start != base + 11)
        fail($sformatf("enable time: ENABLE_TIME reads %0d with %0d sent, expected %0d", start, base + 10, base + 11));
      model.pin_horizon(newcomer, start + look);
      // data below the bound would raise the horizon past it unless LOOKAHEAD is 1
      if (look == 1)
        send_expect(start + look - 1, newcomer, 0, OUTCOME_ORDER_DATA);
      else
        send_expect(start + look - 1, newcomer, 1, OUTCOME_ORDER_ADVANCE);
      send_expect(start + look, newcomer, 0, OUTCOME_DATA);
      ready_mode = READY_ALWAYS;
      flush("enable time");
      check_counters("enable time");
    end
  endtask

  // --------------------------------------------------------------------------
  // Every channel disabled with a message stored
  // --------------------------------------------------------------------------
  // Nothing may leave while no channel is enabled, so that the channel
  // enabled next starts at D + 1 + LOOKAHEAD and its data there is legal.
  task automatic test_all_disabled();
    int     first;
    int     second;
    longint base;
    longint start;

    first  = 0;
    second = 1;
    for (int round = 0; round < 2; round++) begin
      configure((64'd1 << first) | (64'd1 << second), 1);
      ready_mode = READY_ALWAYS;
      base = horizon_top() + 10;
      advance(first, base);
      send_expect(base + 4000, second, 0, OUTCOME_DATA);
      check_settled_dtime("all disabled", 1'b1);

      if (round == 0)
        set_enables(64'd1 << first);
      set_enables('0);
      repeat (200) begin
        @(negedge core_clk);
        if (msg_out_valid)
          fail("all disabled: message released while no channel is enabled");
      end

      set_lookahead(first, 2 + round);
      set_enables(64'd1 << first);
      read_start(start, "all disabled");
      if (start != base + 1)
        fail($sformatf("all disabled: ENABLE_TIME reads %0d, expected %0d", start, base + 1));
      model.pin_horizon(first, start + 2 + round);
      send_expect(base + 3 + round, first, 0, OUTCOME_DATA);

      // the last round takes the horizon past the clamp at D + 2^22
      if (round == 0) begin
        advance(first, base + 4001);
        flush("all disabled");
      end else begin
        advance(first, longint'(dtime_value) + FAR_DISTANCE - 1);
        wait_drained(200, "all disabled");
      end
      check_counters("all disabled");
    end
  endtask

  // --------------------------------------------------------------------------
  // Time advances around an enable
  // --------------------------------------------------------------------------
  // A limiter holds one head back while D steps every cycle. A burst of time
  // advances of the limiter, the last of which frees the head, meets a write
  // that enables 1, 3 or 8 channels at a different place in each round. The
  // head must be decided within the time-advance bound, or in the first
  // cycle after the hold of the enable if that ends later.
  task automatic test_enable_advance();
    int        limiter;
    int        held;
    int        count;
    int        burst;
    int        offset;
    int        hold_length;
    int        worst_hold [3];
    int        worst_late;
    longint    base;
    longint    previous;
    longint    hold_start;
    longint    resume;
    longint    handshake;
    longint    rise;
    longint    allowed;
    bit        seen;
    bit        advance_done;
    bit        enable_done;
    bit [63:0] running;
    bit [63:0] enabling;
    logic [255:0] head;

    limiter    = 1;
    held       = 2;
    running    = (64'd1 << limiter) | (64'd1 << held);
    worst_late = -100;
    configure(running, 1);
    ready_mode = READY_ALWAYS;
    for (int c = 0; c < channels; c++)
      if (!running[c])
        set_lookahead(c, NEWCOMER_LOOKAHEAD);

    for (int size = 0; size < 3; size++) begin
      count = (size == 0) ? 1 : (size == 1) ? 3 : 8;
      worst_hold[size] = 0;
      enabling = '0;
      for (int k = 0; k < count; k++)
        enabling[4 + k] = 1'b1;

      for (int round = 0; round < AROUND_ROUNDS; round++) begin
        // the last advance comes one cycle later in each round
        burst  = 1 + round % 3;
        offset = 4 + round - round % 3;
        set_enables(running);
        base = horizon_top() + 10;
        head = make_message(base + 500, held, 0);
        send(head);
        advance(limiter, base + 400);

        // D steps every cycle from here on
        wait_cycles(8);
        previous = longint'(dtime_value);
        wait_cycles(8);
        if (longint'(dtime_value) != previous + 8)
          fail($sformatf("enable advance: design time moved %0d in 8 cycles before the enable", longint'(dtime_value) - previous));

        advance_done = 1'b0;
        enable_done  = 1'b0;
        fork
          begin
            set_enables(running | enabling);
            enable_done = 1'b1;
          end
          begin
            wait_cycles(offset);
            for (int b = 1; b < burst; b++)
              send_expect(base + 400 + b, limiter, 1, OUTCOME_ADVANCE);
            send_expect(base + 600, limiter, 1, OUTCOME_ADVANCE);
            advance_done = 1'b1;
          end
        join_none

        // hold of the enable, and the release of the head
        hold_start = 0;
        resume     = 0;
        rise       = 0;
        handshake  = 0;
        seen       = 1'b0;
        previous   = longint'(dtime_value);
        while (!(enable_done && advance_done && resume != 0 && seen)) begin
          @(negedge core_clk);
          if (advance_done && handshake == 0)
            handshake = last_in_cycle;
          if (hold_start == 0 && longint'(dtime_value) == previous)
            hold_start = cycle;
          else if (hold_start != 0 && resume == 0 && longint'(dtime_value) != previous)
            resume = cycle;
          previous = longint'(dtime_value);
          if (msg_out_valid && msg_out_data === head && !seen) begin
            seen = 1'b1;
            @(negedge core_clk);
            rise = last_out_rise;
          end
          if (cycle > hold_start + 400 && hold_start != 0)
            fail("enable advance: hold or release never ended");
        end

        hold_length = int'(resume - hold_start);
        if (hold_length > worst_hold[size])
          worst_hold[size] = hold_length;
        if (hold_length > 7 + 2 * count)
          fail($sformatf("enable advance: design time held %0d cycles after enabling %0d channels", hold_length, count));
        allowed = handshake + ADVANCE_LATENCY;
        if (resume + FREEZE_TO_VALID > allowed)
          allowed = resume + FREEZE_TO_VALID;
        if (rise - allowed > worst_late)
          worst_late = int'(rise - allowed);
        if (trace)
          $display("trace enable of %0d, burst %0d: handshake %0d, hold %0d to %0d, head valid at %0d, allowed %0d",
                   count, burst, handshake - hold_start, hold_start, resume, rise, allowed);
        if (rise > allowed)
          fail($sformatf("enable advance: head valid %0d cycles after the time advance, %0d after the hold of an enable of %0d channels",
                         rise - handshake, rise - resume, count));
        wait_drained(200, "enable advance");
      end
    end
    $display("enable advance: longest holds %0d %0d %0d for 1, 3 and 8 channels, head valid %0d cycles inside its bound",
             worst_hold[0], worst_hold[1], worst_hold[2], -worst_late);
    check_counters("enable advance");
  endtask

  // --------------------------------------------------------------------------
  // One group at its limit
  // --------------------------------------------------------------------------
  // Group 2 holds 253 future entries of one channel. Data of another channel
  // of the group is released as soon as it arrives, and is sent whenever the
  // group has fewer than 255 undelivered, so the group reaches its limit
  // again and again. Time advances of a channel of group 1 fill the other
  // cycles of the input. While all 255 wait in the block the input takes
  // at most every other cycle, and from the cycle in which one of them is
  // offered on msg_out it takes every cycle again.
  task automatic test_full_group();
    int     group;
    int     store;
    int     streamer;
    int     pacer;
    int     stalls;
    int     at_limit;
    int     resumes;
    int     late_resumes;
    bit     stream_done;
    bit     out_before;
    longint base;
    longint stream_time;
    longint advance_time;

    group    = 2;
    store    = 2;
    streamer = 6;
    pacer    = 1;
    configure((64'd1 << pacer) | (64'd1 << store) | (64'd1 << streamer), 1);
    ready_mode = READY_ALWAYS;
    base = horizon_top() + 10;
    advance(pacer, base + 10000);
    for (int n = 0; n < GROUP_LIMIT - 2; n++)
      send_expect(base + 5000 + n, store, 0, OUTCOME_DATA);
    wait_cycles(40);
    check_occupancy("group at its limit");

    stream_done  = 1'b0;
    resumes      = 0;
    late_resumes = 0;
    fork
      begin
        out_before = msg_out_valid;
        while (!stream_done) begin
          @(negedge core_clk);
          if (msg_out_valid && !out_before && msg_in_valid) begin
            resumes++;
            if (!msg_in_ready)
              late_resumes++;
          end
          out_before = msg_out_valid;
        end
      end
    join_none

    stream_time  = base + 100;
    advance_time = base + 10001;
    stalls       = 0;
    at_limit     = 0;
    for (int n = 0; n < LIMIT_MESSAGES; n++) begin
      if (model.outstanding[group] < GROUP_LIMIT) begin
        send_expect(stream_time, streamer, 0, OUTCOME_DATA);
        stream_time++;
      end else begin
        send_expect(advance_time, pacer, 1, OUTCOME_ADVANCE);
        advance_time++;
        at_limit++;
      end
      stalls += send_wait;
    end
    stream_done = 1'b1;
    $display("group at its limit: %0d messages, %0d sent at the limit, %0d cycles with msg_in_ready low, %0d of %0d releases found it low",
             LIMIT_MESSAGES, at_limit, stalls, late_resumes, resumes);
    if (at_limit < LIMIT_MESSAGES / 4)
      fail($sformatf("bench set-up: group at its limit for only %0d of %0d messages", at_limit, LIMIT_MESSAGES));
    if (late_resumes != 0)
      fail($sformatf("group at its limit: msg_in_ready low in %0d of %0d cycles in which msg_out_valid rose", late_resumes, resumes));

    advance(pacer, base + 5300);
    advance(streamer, base + 5300);
    flush("group at its limit");
    check_counters("group at its limit");
    check_occupancy("group at its limit");
  endtask

  // --------------------------------------------------------------------------
  // AHB access at the end of each reset
  // --------------------------------------------------------------------------
  task automatic test_ahb_reset();
    int          spare;
    int          edge_index;
    int          old_value;
    int          new_value;
    int          hold;
    bit          write;
    bit          error;
    logic [11:0] address;
    logic [31:0] wdata;
    logic [31:0] value;
    logic [31:0] cut_value;
    bit          cut_error;
    bit          aborted;
    bit          read_done;
    bit [63:0]   mask;

    spare = channels - 1;
    mask  = all_channels() & ~(64'd1 << spare);
    configure(mask, 1);
    ready_mode   = READY_MIXED;
    traffic_stop = 1'b0;
    fork
      traffic(1000000, mask, 80, 5);
    join_none
    old_value = 1;

    // Fabric reset alone, in mid-traffic, with one access at the k-th rising
    // edge after the pin rises. The first three edges fall in the
    // synchronized reset and end in ERROR, from the fourth the slave serves.
    for (int iteration = 0; iteration < 3 * RELEASE_EDGES; iteration++) begin
      edge_index = iteration % RELEASE_EDGES + 1;
      new_value  = $urandom_range(2, 60000);
      case (iteration / RELEASE_EDGES)
        0: begin
          write   = 1'b1;
          address = REG_LOOKAHEAD + 12'(4 * spare);
          wdata   = 32'(new_value);
        end
        1: begin
          write   = 1'b0;
          address = (iteration % 2 == 0) ? REG_ID : REG_DTIME_LO;
          wdata   = '0;
        end
        default: begin
          write   = 1'b1;
          address = (edge_index <= 3) ? REG_ENABLE0 : REG_LOOKAHEAD + 12'(4 * spare);
          wdata   = (edge_index <= 3) ? 32'hFFFF_FFFF : 32'(new_value);
        end
      endcase

      wait_cycles($urandom_range(50, 200));
      @(negedge fabric_clk);
      #(FABRIC_PERIOD * $urandom_range(5, 95) / 100.0);
      fabric_rst_n = 1'b0;
      hold = $urandom_range(4, 10);
      for (int k = 0; k < hold; k++) begin
        @(negedge fabric_clk);
        if (k >= 3 && (!ahb_hreadyout || ahb_hresp))
          fail("AHB slave not idle-ready while fabric_rst_n is low");
      end

      fabric_release_access(edge_index, write, address, wdata, value, error, aborted);
      if (aborted)
        fail("bench set-up: access after a fabric reset aborted");
      if (edge_index <= 3 && (!error || ahb_waits < 2 || ahb_waits > 4))
        fail($sformatf("access at rising edge %0d after a fabric reset: %s after %0d wait states, expected ERROR after 2 to 4",
                       edge_index, error ? "ERROR" : "OKAY", ahb_waits));
      if (edge_index >= 4 && error)
        fail($sformatf("access at rising edge %0d after a fabric reset ended in ERROR", edge_index));
      if (edge_index >= 4)
        check_waits(address);
      if (!error && write && address != REG_ENABLE0)
        old_value = new_value;
      if (!error && !write && address == REG_ID && value != ID_VALUE)
        fail($sformatf("ID reads %h after a fabric reset", value));

      // the next access completes, and the registers show whether the write took effect
      reg_expect(REG_LOOKAHEAD + 12'(4 * spare), 32'(old_value), "lookahead after an access at a fabric reset");
      model.set_lookahead(spare, old_value);
      reg_expect(REG_ENABLE0, mask[31:0], "ENABLE0 after an access at a fabric reset");
    end
    // The pin falls again while an access taken at the first edge still
    // waits for its ERROR. The access is dropped with the master, and the
    // slave is idle-ready from the third edge of the new reset.
    for (int iteration = 0; iteration < 4; iteration++) begin
      wait_cycles($urandom_range(50, 200));
      @(negedge fabric_clk);
      #(FABRIC_PERIOD * $urandom_range(5, 95) / 100.0);
      fabric_rst_n = 1'b0;
      repeat (6) @(negedge fabric_clk);
      read_done = 1'b0;
      fork
        begin
          logic [31:0] lost_value;
          bit          lost_error;
          bit          lost_aborted;
          fabric_release_access(1, 1'b1, REG_LOOKAHEAD + 12'(4 * spare), 32'd5, lost_value, lost_error, lost_aborted);
          read_done = 1'b1;
        end
      join_none
      repeat (1 + iteration % 2) @(posedge fabric_clk);
      #(FABRIC_PERIOD / 4.0);
      fabric_rst_n = 1'b0;
      while (!read_done)
        @(negedge fabric_clk);
      for (int k = 0; k < 8; k++) begin
        @(negedge fabric_clk);
        if (k >= 3 && (!ahb_hreadyout || ahb_hresp))
          fail("AHB slave not idle-ready in a fabric reset that cut an access taken in the last one");
      end
      fabric_release_access(5, 1'b0, REG_LOOKAHEAD + 12'(4 * spare), '0, value, error, aborted);
      if (aborted || error || value != 32'(old_value))
        fail($sformatf("lookahead %0d after two fabric resets, expected %0d", value, old_value));
    end
    traffic_stop = 1'b1;
    while (traffic_busy != 0)
      @(negedge core_clk);
    ready_mode = READY_ALWAYS;
    flush("fabric reset");
    check_counters("fabric reset");

    // A read on its way when the core reset arrives ends in ERROR, or OKAY
    // with the value from before the reset. The read before it returns
    // another value, which a stale answer would repeat.
    for (int iteration = 0; iteration < 12; iteration++) begin
      configure(mask, 1);
      reg_expect(REG_CONFIG, 32'(channels), "CONFIG before a read cut by a core reset");
      read_done = 1'b0;
      fork
        begin
          bit cut_aborted;
          ahb_access(1'b0, REG_ENABLE0, '0, 3'd2, cut_value, cut_error, cut_aborted);
          read_done = 1'b1;
        end
      join_none
      wait_cycles(iteration);
      @(posedge core_clk);
      #(core_period * $urandom_range(5, 95) / 100.0);
      core_rst_n = 1'b0;
      while (!read_done)
        @(negedge core_clk);
      if (!cut_error && cut_value != mask[31:0] && cut_value != 0)
        fail($sformatf("ENABLE0 read across a core reset returned %h", cut_value));
      wait_cycles(8);
      #(core_period * $urandom_range(5, 95) / 100.0);
      core_rst_n = 1'b1;
      wait_core_ready();
    end

    // Core reset alone, with an access in the first fabric cycle after the
    // pin rises: ERROR with one wait state for a core register, OKAY for ID
    for (int iteration = 0; iteration < 4; iteration++) begin
      @(posedge core_clk);
      #(core_period * $urandom_range(5, 95) / 100.0);
      core_rst_n = 1'b0;
      wait_cycles(10);
      write   = iteration % 2 == 0;
      address = write ? REG_ENABLE0 : REG_ID;
      core_release_access(write, address, 32'hFFFF_FFFF, value, error);
      if (write && (!error || ahb_waits != 1))
        fail($sformatf("write of ENABLE0 just after a core reset: %s after %0d wait states", error ? "ERROR" : "OKAY", ahb_waits));
      if (!write && (error || ahb_waits != 0 || value != ID_VALUE))
        fail($sformatf("ID just after a core reset: %s, %h after %0d wait states", error ? "ERROR" : "OKAY", value, ahb_waits));
      wait_core_ready();
      reg_expect(REG_ENABLE0, '0, "ENABLE0 after an access at a core reset");
      set_lookahead(spare, 3);
      reg_expect(REG_LOOKAHEAD + 12'(4 * spare), 32'd3, "first write after a core reset");
    end

    // Both resets, each released first in turn: the first access after the
    // fabric release ends in ERROR, and the core registers answer once ready
    for (int iteration = 0; iteration < 2; iteration++) begin
      @(negedge fabric_clk);
      #(FABRIC_PERIOD * $urandom_range(5, 95) / 100.0);
      core_rst_n   = 1'b0;
      fabric_rst_n = 1'b0;
      repeat (6) @(negedge fabric_clk);
      if (iteration == 1) begin
        #(FABRIC_PERIOD * $urandom_range(5, 95) / 100.0);
        core_rst_n = 1'b1;
        repeat (2) @(negedge fabric_clk);
      end
      fabric_release_access(1, 1'b1, REG_LOOKAHEAD + 12'(4 * spare), 32'd9, value, error, aborted);
      if (aborted || !error)
        fail("write in the first cycle after both resets did not end in ERROR");
      if (iteration == 0) begin
        repeat (2) @(negedge fabric_clk);
        #(FABRIC_PERIOD * $urandom_range(5, 95) / 100.0);
        core_rst_n = 1'b1;
      end
      wait_core_ready();
      reg_expect(REG_LOOKAHEAD + 12'(4 * spare), 32'd1, "lookahead after both resets");
      reg_expect(REG_ID, ID_VALUE, "ID after both resets");
    end
    configure(mask, 1);
    traffic_stop = 1'b0;
    traffic(300, mask, 90, 5);
    flush("after both resets");
    check_counters("ahb reset end");
    check_occupancy("ahb reset end");
  endtask

  // --------------------------------------------------------------------------
  // Tie priority among groups
  // --------------------------------------------------------------------------
  // Heads of one time in several groups, released at once by the time advance
  // of one held-back channel, with no insert running. The model gives the
  // exact group order of the release.
  task automatic release_tie_burst(int count [4]);
    int     pacer;
    longint tie_time;
    int     sent [4];
    int     expected [$];
    string  expected_text;
    string  seen_text;

    pacer    = channels - 1;
    tie_time = horizon_top() + 2;
    for (int g = 0; g < 4; g++)
      sent[g] = 0;

    // data of each group, then every other channel past the tie time
    for (int c = 0; c < channels; c++) begin
      if (c != pacer && sent[c % 4] < count[c % 4]) begin
        send_expect(tie_time, c, 0, OUTCOME_DATA);
        sent[c % 4]++;
      end
    end
    for (int g = 0; g < 4; g++)
      if (sent[g] != count[g])
        fail($sformatf("bench set-up: group %0d has %0d channels for a burst of %0d", g, sent[g], count[g]));
    for (int c = 0; c < channels; c++)
      if (c != pacer && model.horizon[c] <= tie_time)
        advance(c, tie_time);
    wait_cycles(40);
    if (model.sent_groups.size() != 0 || msg_out_valid)
      fail("tie burst released before the held-back channel moved");

    model.tie_burst(count, expected);
    advance(pacer, tie_time);
    wait_drained(400, "tie burst");

    expected_text = "";
    seen_text     = "";
    foreach (expected[k])
      expected_text = {expected_text, $sformatf("%0d", expected[k])};
    foreach (model.sent_groups[k])
      seen_text = {seen_text, $sformatf("%0d", model.sent_groups[k])};
    $display("tie burst %0d %0d %0d %0d: groups %s", count[0], count[1], count[2], count[3], seen_text);
    if (seen_text != expected_text)
      fail($sformatf("tie burst %0d %0d %0d %0d sent groups %s, expected %s", count[0], count[1], count[2], count[3],
                     seen_text, expected_text));
    model.sent_groups.delete();
  endtask

  // Every channel of the mask in turn at one time, then the next time. The
  // host keeps each group at 255 undelivered messages at most.
  task automatic tie_stream(bit [63:0] mask, longint base);
    int     order [$];
    int     channel;
    longint n;
    for (int c = 0; c < channels; c++)
      if (mask[c])
        order.push_back(c);
    n = 0;
    while (!stream_stop) begin
      channel = order[n % order.size()];
      while (model.outstanding[channel % 4] >= GROUP_LIMIT && !stream_stop)
        @(negedge core_clk);
      if (stream_stop)
        break;
      send(make_message(base + n / order.size(), channel, 0));
      n++;
    end
  endtask

  task automatic test_tie_priority();
    int        bursts [5][4];
    int        count [4];
    bit [63:0] mask;
    int        delivered_start [4];
    int        peak [4];
    int        rate [4];
    longint    in_start;
    int        in_rate;
    int        total;

    if (ROTATING_TIES)
      $display("tie priority: ECO revision, rotating pointer");
    else
      $display("tie priority: base revision, lowest index");

    // bursts of equal heads, each starting from another pointer value
    bursts = '{'{6, 6, 6, 0}, '{0, 6, 6, 5}, '{6, 6, 6, 5}, '{6, 0, 6, 5}, '{3, 6, 2, 4}};
    configure(all_channels(), 1);
    flush("tie set-up");
    model.sent_groups.delete();
    for (int b = 0; b < 5; b++) begin
      count = bursts[b];
      release_tie_burst(count);
    end
    check_counters("tie bursts");

    // sustained equal times in groups 0 to 2, output always ready
    mask = group_channels(0) | group_channels(1) | group_channels(2);
    configure(mask, 1);
    ready_mode  = READY_ALWAYS;
    stream_stop = 1'b0;
    fork
      tie_stream(mask, horizon_top() + 4);
    join_none
    wait_cycles(TIE_WARM_UP);
    in_start = in_count;
    for (int g = 0; g < 4; g++) begin
      delivered_start[g] = model.delivered_group[g];
      peak[g]            = 0;
    end
    repeat (TIE_WINDOW) begin
      @(negedge core_clk);
      for (int g = 0; g < 4; g++)
        if (model.outstanding[g] > peak[g])
          peak[g] = model.outstanding[g];
    end
    in_rate = int'((in_count - in_start) * 1000 / TIE_WINDOW);
    total   = 0;
    for (int g = 0; g < 3; g++) begin
      rate[g] = (model.delivered_group[g] - delivered_start[g]) * 1000 / TIE_WINDOW;
      total  += rate[g];
      $display("FIGURE tie_group%0d_rate %0d", g, rate[g]);
      $display("rate tie_group%0d_peak %0d", g, peak[g]);
    end
    $display("rate tie_in_rate %0d", in_rate);
    stream_stop = 1'b1;
    while (msg_in_valid)
      @(negedge core_clk);
    flush("tie stream");
    check_counters("tie stream");
    check_occupancy("tie stream");

    // The base revision leaves group 2 to the end of each time, where it runs
    // at the single-group rate, so its traffic backs up to the group limit.
    if (ROTATING_TIES) begin
      for (int g = 0; g < 3; g++)
        if (rate[g] < TIE_ROTATING_LOW)
          fail($sformatf("group %0d sent %0d per 1000 cycles of equal-time traffic with rotating ties, below %0d",
                         g, rate[g], TIE_ROTATING_LOW));
    end else begin
      if (total > TIE_LOWEST_HIGH || peak[2] < GROUP_LIMIT)
        fail($sformatf("lowest-index ties sent %0d per 1000 cycles with group 2 at most %0d undelivered", total, peak[2]));
    end
  endtask

  // --------------------------------------------------------------------------
  // Insert hold during the freeze of an enable
  // --------------------------------------------------------------------------
  // Two groups alternate at one message per cycle, each channel in turn at a
  // time one above the last, so that every head is eligible at once. The
  // channels of the other two groups are then enabled, and no decision is
  // issued during the freeze. msg_in_ready may fall only for a cycle or two
  // when a queue fills and for single cycles while the horizons are written.
  // The first round stalls the output before the enable, so that no credit
  // is free, and the second keeps it ready.
  task automatic rising_stream(bit [63:0] mask, longint base);
    int     order [$];
    longint n;
    for (int c = 0; c < channels; c++)
      if (mask[c])
        order.push_back(c);
    n = 0;
    while (!stream_stop) begin
      send(make_message(base + n, order[n % order.size()], 0));
      n++;
    end
  endtask

  task automatic freeze_round(bit [63:0] running, bit [63:0] enabling, bit output_ready,
                              output int longest, output int longest_start, output int dtime_hold);
    longint start_cycle;
    longint previous;
    int     low_run;
    int     hold_run;
    int     after;
    bit     enable_done;

    ready_mode  = READY_ALWAYS;
    stream_stop = 1'b0;
    fork
      rising_stream(running, horizon_top() + 4);
    join_none
    wait_cycles(FREEZE_WARM_UP);
    if (!output_ready) begin
      ready_mode = READY_LOW;
      wait_cycles(10);
    end

    enable_done = 1'b0;
    fork
      begin
        set_enables(running | enabling);
        enable_done = 1'b1;
      end
    join_none

    // longest run of msg_in_ready low, and of design time held
    start_cycle   = cycle;
    longest       = 0;
    longest_start = 0;
    dtime_hold    = 0;
    low_run       = 0;
    hold_run      = 0;
    after         = 0;
    previous      = longint'(dtime_value);
    while (after < FREEZE_AFTER) begin
      @(negedge core_clk);
      if (!msg_in_ready) begin
        low_run++;
        if (low_run > longest) begin
          longest       = low_run;
          longest_start = int'(cycle - start_cycle) - low_run + 1;
        end
      end else begin
        low_run = 0;
      end
      hold_run = (longint'(dtime_value) == previous) ? hold_run + 1 : 0;
      if (hold_run > dtime_hold)
        dtime_hold = hold_run;
      previous = longint'(dtime_value);
      if (enable_done)
        after++;
    end

    stream_stop = 1'b1;
    while (msg_in_valid)
      @(negedge core_clk);
    ready_mode = READY_ALWAYS;
    flush("freeze hold");
    set_enables(running);
    wait_cycles(20);
  endtask

  task automatic test_freeze_hold();
    bit [63:0] running;
    bit [63:0] enabling;
    int        longest;
    int        longest_start;
    int        dtime_hold;
    string     output_state;

    running  = group_channels(0) | group_channels(1);
    enabling = group_channels(2) | group_channels(3);
    configure(running, $countones(running));
    for (int c = 0; c < channels; c++)
      if (enabling[c])
        set_lookahead(c, FREEZE_LOOKAHEAD);

    for (int round = 0; round < 2; round++) begin
      output_state = (round == 1) ? "ready" : "stalled";
      freeze_round(running, enabling, round == 1, longest, longest_start, dtime_hold);
      $display("freeze hold: output %s, %0d channels enabled, msg_in_ready low for %0d cycles from cycle %0d, D held for %0d cycles",
               output_state, $countones(enabling), longest, longest_start, dtime_hold);
      if (longest > FREEZE_STALL)
        fail($sformatf("msg_in_ready low for %0d cycles during the freeze of an enable of %0d channels, output %s",
                       longest, $countones(enabling), output_state));
    end
    $display("FIGURE freeze_input_stall %0d", longest);
    check_counters("freeze hold");
    check_occupancy("freeze hold");
  endtask

  // --------------------------------------------------------------------------
  // Late data in a crowded insert queue
  // --------------------------------------------------------------------------
  // One group takes half of a stream at the full input rate while the other
  // groups keep the merge deciding among several heads, so the insert queue
  // of the crowded group runs full from time to time. Every stream message is
  // STREAM_STEP after the previous one, so D lags the stream and steps in
  // almost every cycle, and every channel keeps its lookahead. Late data sent
  // now and then into the crowded group must stop D one below its key even
  // as the fourth queued entry.
  //
  // Each late message stalls the output for a few cycles, so the backlog
  // grows. The stream waits while a group holds CROWD_BACKLOG undelivered
  // messages, because a late message held for room in a full group would stop
  // the block.
  task automatic test_crowded_queue();
    int        index [4];
    int        other;
    int        group;
    int        channel;
    longint    stream_time;

    configure(all_channels(), STREAM_STEP * min_group_size());
    ready_mode = READY_ALWAYS;

    for (int crowded = 0; crowded < 4; crowded++) begin
      for (int g = 0; g < 4; g++)
        index[g] = 0;
      other       = 0;
      stream_time = horizon_top() + 4;

      // The other groups take their turns in order, so that no channel
      // falls far behind and holds Hmin while the crowded heap fills.
      for (int n = 0; n < CROWD_MESSAGES; n++) begin
        if ($urandom_range(0, 99) < CROWD_PERCENT) begin
          group = crowded;
        end else begin
          group = (crowded + 1 + other % 3) % 4;
          other++;
        end
        channel = group + 4 * (index[group] % group_size(group));
        index[group]++;
        while (model.outstanding[group] >= CROWD_BACKLOG)
          @(negedge core_clk);
        if (group == crowded && $urandom_range(0, CROWD_LATE - 1) == 0) begin
          send_near(channel, -1, 0);
          if (model.last_outcome != OUTCOME_LATE)
            fail($sformatf("bench set-up: late data in the crowded group classed %s", model.last_outcome.name()));
        end else begin
          send_expect(stream_time, channel, 0, OUTCOME_DATA);
        end
        stream_time += STREAM_STEP;
      end
      flush("late data in a crowded queue");
    end
    check_counters("late data in a crowded queue");
    check_occupancy("late data in a crowded queue");
  endtask

  // --------------------------------------------------------------------------
  // Stream into a group whose inserts are held
  // --------------------------------------------------------------------------
  // The held group has one eligible head, second only to a backlog of older
  // messages in another group. Each pop of the backlog sets the insert hold
  // of the held heap for the next cycle, while a stream at the full input rate
  // keeps the insert queue of the held group at the admission limit. When
  // the hold lands on a cycle in which the held heap would insert, the next
  // message of the stream waits in the input register with four messages of
  // its group in flight. The time advances of the limiter and the backlog
  // channel stop just past the head, so the stream stays ineligible until
  // the flush.
  task automatic test_held_queue();
    int        held;
    int        backlog;
    int        limiter;
    longint    base;
    longint    head_time;
    bit        stream_done;
    bit [63:0] mask;

    for (int group = 0; group < 4; group++) begin
      held    = group;
      backlog = 4 + (group + 1) % 4;
      limiter = (group + 2) % 4;
      mask    = (64'd1 << held) | (64'd1 << backlog) | (64'd1 << limiter);
      configure(mask, 1);
      ready_mode = READY_LOW;

      // backlog and held head, eligible behind the stalled output
      base = horizon_top() + 4;
      for (int n = 0; n < HELD_BACKLOG; n++)
        send_expect(base + n, backlog, 0, OUTCOME_DATA);
      head_time = base + HELD_BACKLOG;
      advance(backlog, head_time + 1);
      send_expect(head_time, held, 0, OUTCOME_DATA);
      advance(limiter, head_time + 1);

      stream_done = 1'b0;
      fork
        begin
          for (int n = 0; n < HELD_STREAM; n++)
            send_expect(head_time + 2 + n, held, 0, OUTCOME_DATA);
          stream_done = 1'b1;
        end
      join_none

      // Pulses of msg_out_ready stop and restart the pops of the backlog.
      // The pulse lengths vary, so that the pops start again at either phase
      // of the held heap.
      wait_cycles(20);
      for (int pulse = 0; !stream_done; pulse++) begin
        ready_mode = READY_ALWAYS;
        wait_cycles(1 + pulse % 5);
        ready_mode = READY_LOW;
        wait_cycles(6 + pulse % 3);
      end

      ready_mode = READY_ALWAYS;
      flush("stream into a held queue");
    end
    check_counters("stream into a held queue");
    check_occupancy("stream into a held queue");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  // Each test runs in a fork of its own. Verilator inlines a task into the
  // process that calls it, and one process holding every test made a
  // function that took over half an hour to compile.
  task automatic run_test(string name);
    case (name)
      "workload":      fork test_workload(); join
      "rates":         fork test_rates(); join
      "group_order":   fork test_group_order(); join
      "traffic":       fork test_traffic(all_channels(), 15000); join
      "single":        fork test_traffic(group_channels($urandom_range(0, 3)), 8000); join
      "full":          fork test_full(); join
      "errors":        fork test_errors(); join
      "latency":       fork test_latency(); join
      "core_reset":    fork test_core_reset(); join
      "fabric_reset":  fork test_fabric_reset(); join
      "equal_time":    fork test_equal_time(); join
      "enable_late":   fork test_enable_late(); join
      "no_enable":     fork test_no_enable(); join
      "late_order":    fork test_late_order(); join
      "ahb_reset":     fork test_ahb_reset(); join
      "enable_stream": fork test_enable_stream(); join
      "far_data":      fork test_far_data(); join
      "tie_priority":  fork test_tie_priority(); join
      "enable_time":   fork test_enable_time(); join
      "all_disabled":  fork test_all_disabled(); join
      "enable_advance": fork test_enable_advance(); join
      "full_group":    fork test_full_group(); join
      "late_queue":    fork test_late_queue(); join
      "freeze_hold":   fork test_freeze_hold(); join
      "crowded_queue": fork test_crowded_queue(); join
      "held_queue":    fork test_held_queue(); join
      default:         fail({"unknown test ", name});
    endcase
  endtask

  // +test takes one test or several separated by commas, run in that order
  initial begin
    string remaining;
    int    cut;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    model = new(DEFAULT_CHANNELS);
    run_clocks();
    start_up();

    remaining = test_name;
    while (remaining.len() != 0) begin
      cut = remaining.len();
      for (int i = remaining.len() - 1; i >= 0; i--)
        if (remaining[i] == ",")
          cut = i;
      run_test(remaining.substr(0, cut - 1));
      remaining = (cut < remaining.len()) ? remaining.substr(cut + 1, remaining.len() - 1) : "";
    end

    wait_cycles(10);
    if (!failed) begin
      $display("bench %s: %0d cycles, %0d messages in, %0d delivered", test_name, cycle, in_count, out_count);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
