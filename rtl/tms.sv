// ============================================================================
// tms.sv : time-ordered message scheduler, top level
// ============================================================================
module tms #(
  parameter int CHANNELS = 24
) (
  // clocks and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,

  // message in
  input  logic         msg_in_valid,
  output logic         msg_in_ready,
  input  logic [255:0] msg_in_data,

  // message out
  output logic         msg_out_valid,
  input  logic         msg_out_ready,
  output logic [255:0] msg_out_data,

  // design time
  output logic         dtime_valid,
  output logic [47:0]  dtime_value,

  // AHB-Lite slave
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  // scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  import tms_pkg::*;

  // =========================================================================
  // Resets
  // =========================================================================
  logic core_rst;
  logic core_rst_early;
  logic fabric_rst;
  logic fabric_rst_early;

  tms_reset_sync core_reset (
    .clk       (core_clk),
    .rst_n_pin (core_rst_n),
    .scan_mode (scan_mode),
    .rst       (core_rst),
    .rst_early (core_rst_early)
  );

  tms_reset_sync fabric_reset (
    .clk       (fabric_clk),
    .rst_n_pin (fabric_rst_n),
    .scan_mode (scan_mode),
    .rst       (fabric_rst),
    .rst_early (fabric_rst_early)
  );

  // =========================================================================
  // Registers and AHB
  // =========================================================================
  logic                                    cross_req;
  logic                                    cross_write;
  logic [9:0]                              cross_word;
  logic [31:0]                             cross_wdata;
  logic                                    cross_ack;
  logic [31:0]                             cross_rdata;
  logic                                    cross_error;
  logic                                    core_ready;
  logic [CHANNELS-1:0]                     chan_enable;
  logic [CHANNELS-1:0][LOOKAHEAD_BITS-1:0] lookahead;
  logic [GROUPS-1:0][COUNT_BITS-1:0]       occupancy;
  logic [TIME_BITS-1:0]                    enable_time;
  logic                                    count_kind;
  logic                                    count_channel;
  logic                                    count_order;
  logic                                    count_far;
  logic                                    count_late;

  tms_ahb_slave #(
    .CHANNELS (CHANNELS)
  ) ahb (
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
    .dtime         (dtime_value),
    .enable_time   (enable_time),
    .occupancy     (occupancy),
    .count_kind    (count_kind),
    .count_channel (count_channel),
    .count_order   (count_order),
    .count_far     (count_far),
    .count_late    (count_late)
  );

  // =========================================================================
  // Ingress
  // =========================================================================
  logic [TIME_BITS-1:0]               dtime_next;
  logic [TIME_BITS-1:0]               near_limit;
  logic [TIME_BITS-1:0]               far_limit;
  logic                               enable_block;
  logic                               enable_block_next;
  logic                               input_busy;
  logic                               update_valid;
  logic [TIME_BITS-1:0]               header_time;
  logic [CHANNEL_BITS-1:0]            header_channel;
  logic                               header_advance;
  logic                               header_late;
  logic                               near_check;
  logic [GROUPS-1:0]                  slot_valid;
  logic [GROUPS-1:0][SLOT_BITS-1:0]   slot;
  logic [GROUPS-1:0][1:0]             slot_count;
  logic [GROUPS-1:0]                  slot_take;
  logic [GROUPS-1:0]                  bank_read;
  logic [GROUPS-1:0]                  slot_release;
  logic [GROUPS-1:0][SLOT_BITS-1:0]   read_slot;
  logic [GROUPS-1:0][MSG_BITS-1:0]    read_data;
  logic [GROUPS-1:0]                  bank_write;
  logic [GROUPS-1:0][SLOT_BITS-1:0]   write_slot;
  logic [GROUPS-1:0][MSG_BITS-1:0]    write_data;
  logic [GROUPS-1:0]                  pop;
  logic [GROUPS-1:0]                  ins_valid;
  heap_entry_t [GROUPS-1:0]           ins_entry;
  logic [GROUPS-1:0]                  ins_take;
  pending_t                           in_pending;
  pending_t [1:0]                     buffer_pending;
  pending_t [GROUPS-1:0][3:0]         queue_pending;

  tms_ingress #(
    .CHANNELS (CHANNELS)
  ) ingress (
    .clk               (core_clk),
    .rst               (core_rst),
    .rst_early         (core_rst_early),
    .test_enable       (scan_en),
    .core_ready        (core_ready),
    .msg_in_valid      (msg_in_valid),
    .msg_in_ready      (msg_in_ready),
    .msg_in_data       (msg_in_data),
    .chan_enable       (chan_enable),
    .dtime_next        (dtime_next),
    .near_limit        (near_limit),
    .far_limit         (far_limit),
    .enable_block      (enable_block),
    .enable_block_next (enable_block_next),
    .input_busy        (input_busy),
    .update_valid      (update_valid),
    .header_time       (header_time),
    .header_channel    (header_channel),
    .header_advance    (header_advance),
    .header_late       (header_late),
    .near_check        (near_check),
    .slot_valid        (slot_valid),
    .slot              (slot),
    .slot_count        (slot_count),
    .slot_take         (slot_take),
    .bank_read         (slot_release),
    .bank_write        (bank_write),
    .write_slot        (write_slot),
    .write_data        (write_data),
    .pop               (slot_release),
    .ins_valid         (ins_valid),
    .ins_entry         (ins_entry),
    .ins_take          (ins_take),
    .in_pending        (in_pending),
    .buffer_pending    (buffer_pending),
    .queue_pending     (queue_pending),
    .count_kind        (count_kind),
    .count_channel     (count_channel),
    .count_far         (count_far),
    .count_late        (count_late)
  );

  // =========================================================================
  // Groups: slot allocator, payload bank and heap
  // =========================================================================
  logic [GROUPS-1:0]                 head_valid;
  heap_entry_t [GROUPS-1:0]          head;
  logic [GROUPS-1:0]                 root_valid;
  heap_entry_t [GROUPS-1:0]          root_entry;
  logic [GROUPS-1:0]                 after_valid;
  heap_entry_t [GROUPS-1:0]          after_entry;
  logic [GROUPS-1:0][SLOT_BITS-1:0]  head_slot;
  logic [GROUPS-1:0]                 insert_due;
  logic [GROUPS-1:0]                 insert_hold;
  pending_t [GROUPS-1:0]             head_pending;

  for (genvar g = 0; g < GROUPS; g++) begin : group

    tms_slot_alloc slots (
      .clk        (core_clk),
      .rst        (core_rst),
      .take       (slot_take[g]),
      .slot_valid (slot_valid[g]),
      .slot       (slot[g]),
      .slot_count (slot_count[g]),
      .free       (slot_release[g]),
      .free_slot  (read_slot[g]),
      .occupancy  (occupancy[g])
    );

    tms_payload_bank bank (
      .clk        (core_clk),
      .read_en    (bank_read[g]),
      .read_slot  (read_slot[g]),
      .read_data  (read_data[g]),
      .write_en   (bank_write[g]),
      .write_slot (write_slot[g]),
      .write_data (write_data[g])
    );

    tms_heap heap (
      .clk         (core_clk),
      .rst         (core_rst),
      .test_enable (scan_en),
      .ins_valid   (ins_valid[g]),
      .ins_entry   (ins_entry[g]),
      .ins_take    (ins_take[g]),
      .pop         (pop[g]),
      .insert_hold (insert_hold[g]),
      .pop_ready   (),
      .insert_due  (insert_due[g]),
      .head_valid  (head_valid[g]),
      .head        (head[g]),
      .root_valid  (root_valid[g]),
      .root_entry  (root_entry[g]),
      .after_valid (after_valid[g]),
      .after_entry (after_entry[g]),
      .busy        ()
    );

    assign head_pending[g].valid = head_valid[g];
    assign head_pending[g].key   = head[g].key;
    assign head_slot[g]          = head[g].slot;
  end

  // =========================================================================
  // Merge and egress
  // =========================================================================
  pending_t                   q;
  logic [KEY_BITS-1:0]        hmin_key;
  logic                       freeze;
  logic [TIME_BITS-1:0]       latest_sent;
  logic                       credit_ok;
  logic                       issue;
  logic [GROUPS-1:0]          issue_select;
  logic [KEY_BITS-1:0]        issue_key;
  pending_t [5:0]             egress_pending;

  tms_merge merge (
    .clk          (core_clk),
    .rst          (core_rst),
    .head_valid   (head_valid),
    .head         (head),
    .root_valid   (root_valid),
    .root_entry   (root_entry),
    .after_valid  (after_valid),
    .after_entry  (after_entry),
    .insert_due   (insert_due),
    .pop          (pop),
    .insert_hold  (insert_hold),
    .q            (q),
    .hmin_key     (hmin_key),
    .freeze       (freeze),
    .credit_ok    (credit_ok),
    .issue        (issue),
    .issue_select (issue_select),
    .issue_key    (issue_key)
  );

  tms_egress egress (
    .clk            (core_clk),
    .rst            (core_rst),
    .rst_early      (core_rst_early),
    .test_enable    (scan_en),
    .issue          (issue),
    .issue_select   (issue_select),
    .head_slot      (head_slot),
    .issue_key      (issue_key),
    .credit_ok      (credit_ok),
    .dtime          (dtime_value),
    .far_limit      (far_limit),
    .latest_sent    (latest_sent),
    .bank_read      (bank_read),
    .slot_release   (slot_release),
    .read_slot      (read_slot),
    .read_data      (read_data),
    .msg_out_valid  (msg_out_valid),
    .msg_out_ready  (msg_out_ready),
    .msg_out_data   (msg_out_data),
    .egress_pending (egress_pending)
  );

  // =========================================================================
  // Horizon and design time
  // =========================================================================
  logic                 hold;
  logic                 hmin_valid;
  logic [TIME_BITS-1:0] hmin;

  tms_horizon #(
    .CHANNELS (CHANNELS)
  ) horizon (
    .clk               (core_clk),
    .rst               (core_rst),
    .test_enable       (scan_en),
    .chan_enable       (chan_enable),
    .lookahead         (lookahead),
    .dtime_next        (dtime_next),
    .far_limit         (far_limit),
    .latest_sent       (latest_sent),
    .input_busy        (input_busy),
    .update_valid      (update_valid),
    .header_time       (header_time),
    .header_channel    (header_channel),
    .header_advance    (header_advance),
    .header_late       (header_late),
    .near_check        (near_check),
    .enable_block      (enable_block),
    .enable_block_next (enable_block_next),
    .freeze            (freeze),
    .hold              (hold),
    .hmin_valid        (hmin_valid),
    .hmin              (hmin),
    .hmin_key          (hmin_key),
    .enable_time       (enable_time),
    .count_order       (count_order)
  );

  tms_dtime dtime (
    .clk            (core_clk),
    .rst            (core_rst),
    .rst_early      (core_rst_early),
    .test_enable    (scan_en),
    .core_ready     (core_ready),
    .hold           (hold),
    .hmin_valid     (hmin_valid),
    .hmin           (hmin),
    .in_pending     (in_pending),
    .buffer_pending (buffer_pending),
    .queue_pending  (queue_pending),
    .head_pending   (head_pending),
    .egress_pending (egress_pending),
    .q              (q),
    .dtime_valid    (dtime_valid),
    .dtime_value    (dtime_value),
    .dtime_next     (dtime_next),
    .near_limit     (near_limit),
    .far_limit      (far_limit)
  );

  // =========================================================================
  // Scan
  // =========================================================================
  // Chains are stitched by the flow after synthesis.
  assign scan_out = '0;

endmodule
