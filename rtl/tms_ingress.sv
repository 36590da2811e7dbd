// ============================================================================
// tms_ingress.sv : input register, checks, admission and insert queues
// ============================================================================
module tms_ingress
  import tms_pkg::*;
#(
  parameter int CHANNELS = 32
) (
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                rst_early,
  input  logic                                test_enable,
  input  logic                                core_ready,

  // message in
  input  logic                                msg_in_valid,
  output logic                                msg_in_ready,
  input  logic [MSG_BITS-1:0]                 msg_in_data,

  // configuration and design time
  input  logic [CHANNELS-1:0]                 chan_enable,
  input  logic [TIME_BITS-1:0]                dtime_next,
  input  logic [TIME_BITS-1:0]                near_limit,
  input  logic [TIME_BITS-1:0]                far_limit,

  // horizon update
  input  logic                                enable_block,
  input  logic                                enable_block_next,
  output logic                                input_busy,
  output logic                                update_valid,
  output logic [TIME_BITS-1:0]                header_time,
  output logic [CHANNEL_BITS-1:0]             header_channel,
  output logic                                header_advance,
  output logic                                header_late,
  output logic                                near_check,

  // slot allocators
  input  logic [GROUPS-1:0]                   slot_valid,
  input  logic [GROUPS-1:0][SLOT_BITS-1:0]    slot,
  input  logic [GROUPS-1:0][1:0]              slot_count,
  output logic [GROUPS-1:0]                   slot_take,

  // payload banks
  input  logic [GROUPS-1:0]                   bank_read,
  output logic [GROUPS-1:0]                   bank_write,
  output logic [GROUPS-1:0][SLOT_BITS-1:0]    write_slot,
  output logic [GROUPS-1:0][MSG_BITS-1:0]     write_data,

  // heaps and merge
  input  logic [GROUPS-1:0]                   pop,
  output logic [GROUPS-1:0]                   ins_valid,
  output heap_entry_t [GROUPS-1:0]            ins_entry,
  input  logic [GROUPS-1:0]                   ins_take,

  // pending times
  output pending_t                            in_pending,
  output pending_t [1:0]                      buffer_pending,
  output pending_t [GROUPS-1:0][3:0]          queue_pending,

  // status counts
  output logic                                count_kind,
  output logic                                count_channel,
  output logic                                count_far,
  output logic                                count_late
);

  localparam int QUEUE_DEPTH = 4;

  // =========================================================================
  // Input register
  // =========================================================================
  logic                in_valid;
  logic [MSG_BITS-1:0] in_data;
  logic                take;

  always_ff @(posedge clk) begin
    if (rst)
      in_valid <= 1'b0;
    else
      in_valid <= (msg_in_valid & msg_in_ready) | (in_valid & ~take);
  end

  always_ff @(posedge clk) begin
    if (msg_in_valid & msg_in_ready)
      in_data <= msg_in_data;
  end

  // =========================================================================
  // Header checks
  // =========================================================================
  logic [TIME_BITS-1:0]    in_time;
  logic [CHANNEL_BITS-1:0] in_channel;
  logic [1:0]              in_kind;
  logic [1:0]              in_group;
  logic [63:0]             enable_wide;
  logic                    kind_error;
  logic                    channel_error;
  logic                    far_error;
  logic                    accepted;
  logic                    is_data;
  logic                    late;
  logic [KEY_BITS-1:0]     in_key;

  assign in_time    = in_data[TIME_LSB +: TIME_BITS];
  assign in_channel = in_data[CHANNEL_LSB +: CHANNEL_BITS];
  assign in_kind    = in_data[KIND_LSB +: 2];
  assign in_group   = in_channel[1:0];

  assign enable_wide = 64'(chan_enable);

  // Checked in the order kind, channel, far, and a message counts once
  assign kind_error    = in_kind[1];
  assign channel_error = ~kind_error & ~enable_wide[in_channel];
  assign far_error     = ~kind_error & ~channel_error & (in_time >= far_limit);
  assign accepted      = ~kind_error & ~channel_error & ~far_error;
  assign is_data       = accepted & (in_kind == KIND_DATA);

  // Late data is keyed one past the design time, its header unchanged
  assign late   = in_time < dtime_next;
  assign in_key = late ? dtime_next[KEY_BITS-1:0] : in_time[KEY_BITS-1:0];

  // =========================================================================
  // Write buffer state
  // =========================================================================
  logic [1:0]                      buffer_valid;
  logic [1:0][1:0]                 buffer_group;
  logic [1:0][SLOT_BITS-1:0]       buffer_slot;
  logic [1:0][KEY_BITS-1:0]        buffer_key;
  logic [1:0][CHANNEL_BITS-1:0]    buffer_channel;
  logic [1:0][MSG_BITS-1:0]        buffer_data;
  logic                            buffer_first;

  logic [1:0][GROUPS-1:0]          target;
  logic [GROUPS-1:0]               source;
  logic [1:0]                      written;
  logic [1:0]                      stays;
  logic [1:0]                      loads;
  logic                            load_index;
  logic                            buffer_space;

  // Each bank takes the older entry aimed at it. The source depends on flops
  // only, and a read of the bank blocks just the write enable.
  for (genvar g = 0; g < GROUPS; g++) begin : bank_source
    assign target[0][g]  = buffer_valid[0] & (buffer_group[0] == 2'(g));
    assign target[1][g]  = buffer_valid[1] & (buffer_group[1] == 2'(g));
    assign source[g]     = target[1][g] & (~target[0][g] | buffer_first);
    assign bank_write[g] = (target[0][g] | target[1][g]) & ~bank_read[g];
  end

  assign written[0]   = |(bank_write & ~source & target[0]);
  assign written[1]   = |(bank_write & source & target[1]);
  assign stays        = buffer_valid & ~written;
  assign buffer_space = ~stays[0] | ~stays[1];
  assign load_index   = stays[0];

  // =========================================================================
  // Admission
  // =========================================================================
  logic [GROUPS-1:0][7:0] reserved;
  logic [GROUPS-1:0][2:0] queue_count;
  logic [GROUPS-1:0][1:0] buffer_count;
  logic [GROUPS-1:0][2:0] flight_count;
  logic [GROUPS-1:0]      room;
  logic                   load;

  // A group has room while a heap node is reserved for every message
  for (genvar g = 0; g < GROUPS; g++) begin : group_room
    assign buffer_count[g] = 2'(target[0][g]) + 2'(target[1][g]);
    assign flight_count[g] = queue_count[g] + 3'(buffer_count[g]);
    assign room[g]         = (reserved[g] != 8'd255) & slot_valid[g] & (flight_count[g] < 3'd4);
  end

  assign take = in_valid & ~enable_block & (~is_data | (room[in_group] & buffer_space));
  assign load = take & is_data;

  assign loads[0] = load & ~load_index;
  assign loads[1] = load & load_index;

  for (genvar g = 0; g < GROUPS; g++) begin : take_slot
    assign slot_take[g] = load & (in_group == 2'(g));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++)
        reserved[g] <= reserved[g] + 8'(slot_take[g]) - 8'(pop[g]);
    end
  end

  // =========================================================================
  // Ready for the next cycle
  // =========================================================================
  // The message behind msg_in_ready is not yet known, so the next input
  // register is taken for granted only when any header would be admitted.
  // An entry that waits for a read of its bank now is written in the next
  // cycle, because a heap pops at most every second cycle and so no bank is
  // read in two cycles running.
  logic                   in_may_hold;
  logic [1:0]             read_wait;
  logic                   buffer_next_free;
  logic [GROUPS-1:0]      room_next;
  logic                   admit_next;
  logic                   ready_next;

  assign in_may_hold      = msg_in_ready | (in_valid & ~take);
  assign read_wait[0]     = bank_read[buffer_group[0]];
  assign read_wait[1]     = bank_read[buffer_group[1]];
  assign buffer_next_free = ~(stays[0] & stays[1]) & ~((|(stays & ~read_wait)) & in_valid & (in_kind == KIND_DATA));

  for (genvar g = 0; g < GROUPS; g++) begin : group_room_next
    logic arriving;

    assign arriving     = in_valid & (in_kind == KIND_DATA) & (in_group == 2'(g));
    assign room_next[g] = (9'(reserved[g]) + 9'(arriving) < 9'd255) & (slot_count[g] > 2'(arriving)) & (flight_count[g] + 3'(arriving) < 3'd4);
  end

  assign admit_next = buffer_next_free & (&room_next) & ~enable_block_next;
  assign ready_next = ~rst & core_ready & (admit_next | ~in_may_hold);

  always_ff @(posedge clk) begin
    if (rst_early)
      msg_in_ready <= 1'b0;
    else
      msg_in_ready <= ready_next;
  end

  // =========================================================================
  // Write buffer
  // =========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_valid <= '0;
      buffer_first <= 1'b0;
    end else begin
      buffer_valid <= stays | loads;
      if (stays[0] != stays[1])
        buffer_first <= stays[1];
      else if (~stays[0])
        buffer_first <= load_index;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : buffer_entry
    logic                    buffer_clk;
    logic [MSG_BITS-1:0]     data;
    logic [1:0]              group;
    logic [SLOT_BITS-1:0]    slot_number;
    logic [KEY_BITS-1:0]     key;
    logic [CHANNEL_BITS-1:0] channel;

    tms_clock_gate gate (
      .clk         (clk),
      .enable      (loads[i]),
      .test_enable (test_enable),
      .gclk        (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      data        <= in_data;
      group       <= in_group;
      slot_number <= slot[in_group];
      key         <= in_key;
      channel     <= in_channel;
    end

    assign buffer_data[i]    = data;
    assign buffer_group[i]   = group;
    assign buffer_slot[i]    = slot_number;
    assign buffer_key[i]     = key;
    assign buffer_channel[i] = channel;

    assign buffer_pending[i].valid = buffer_valid[i];
    assign buffer_pending[i].key   = buffer_key[i];
  end

  // =========================================================================
  // Bank write
  // =========================================================================
  for (genvar g = 0; g < GROUPS; g++) begin : write_bank
    assign write_slot[g] = buffer_slot[source[g]];
    assign write_data[g] = buffer_data[source[g]];
  end

  // =========================================================================
  // Insert queues, entered once the payload is written
  // =========================================================================
  // The head stays in place 0, so the heap sees its entry straight from flops
  for (genvar g = 0; g < GROUPS; g++) begin : queue
    heap_entry_t                   written_entry;
    logic [QUEUE_DEPTH-1:0]        entry_valid;
    heap_entry_t [QUEUE_DEPTH-1:0] entry;
    logic [QUEUE_DEPTH-1:0]        moved_valid;
    logic [QUEUE_DEPTH-1:0]        place;
    heap_entry_t [QUEUE_DEPTH-1:0] following;

    assign written_entry.key     = buffer_key[source[g]];
    assign written_entry.slot    = buffer_slot[source[g]];
    assign written_entry.channel = buffer_channel[source[g]];

    assign following   = {entry[QUEUE_DEPTH-1], entry[QUEUE_DEPTH-1:1]};
    assign moved_valid = ins_take[g] ? (entry_valid >> 1) : entry_valid;

    for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : slot_place
      if (k == 0) begin : first
        assign place[k] = bank_write[g] & ~moved_valid[k];
      end else begin : later
        assign place[k] = bank_write[g] & ~moved_valid[k] & moved_valid[k-1];
      end
    end

    always_ff @(posedge clk) begin
      if (rst)
        entry_valid <= '0;
      else
        entry_valid <= moved_valid | place;
    end

    always_ff @(posedge clk) begin
      for (int k = 0; k < QUEUE_DEPTH; k++) begin
        if (place[k])
          entry[k] <= written_entry;
        else if (ins_take[g])
          entry[k] <= following[k];
      end
    end

    assign queue_count[g] = 3'(entry_valid[0]) + 3'(entry_valid[1]) + 3'(entry_valid[2]) + 3'(entry_valid[3]);
    assign ins_valid[g]   = entry_valid[0];
    assign ins_entry[g]   = entry[0];

    for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : pending
      assign queue_pending[g][k].valid = entry_valid[k];
      assign queue_pending[g][k].key   = entry[k].key;
    end
  end

  // =========================================================================
  // Horizon update and pending time of the input register
  // =========================================================================
  assign input_busy     = in_valid;
  assign update_valid   = take & accepted;
  assign header_time    = in_time;
  assign header_channel = in_channel;
  assign header_advance = in_kind == KIND_ADVANCE;
  assign header_late    = late & (in_kind == KIND_DATA);

  // Data of every class holds D when it is near, dropped data too, so that
  // the hold waits for no other check.
  assign near_check     = in_valid & (in_kind == KIND_DATA) & (in_time < near_limit);

  assign in_pending.valid = in_valid & is_data;
  assign in_pending.key   = in_key;

  // =========================================================================
  // Status counts
  // =========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      count_kind    <= 1'b0;
      count_channel <= 1'b0;
      count_far     <= 1'b0;
      count_late    <= 1'b0;
    end else begin
      count_kind    <= take & kind_error;
      count_channel <= take & channel_error;
      count_far     <= take & far_error;
      count_late    <= take & is_data & late;
    end
  end

endmodule
