// ============================================================================
// tms_model.sv : reference model of release order and design time
// ============================================================================
package tms_model_pkg;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------
  localparam longint FAR_DISTANCE = 64'd1 << 22;
  localparam longint UNBOUNDED    = 64'd1 << 50;
  localparam int     GROUP_LIMIT  = 255;
  localparam int     COUNT_LIMIT  = 16'hFFFF;
  localparam int     NEAR_LIMIT   = 3;
  localparam int     NEAR_HOLD    = 3;

  // The ECO revision rotates the tie priority of the merge tree
`ifdef TMS_ECO
  localparam bit ROTATING_TIES = 1'b1;
`else
  localparam bit ROTATING_TIES = 1'b0;
`endif

  localparam int ERR_KIND    = 0;
  localparam int ERR_CHANNEL = 1;
  localparam int ERR_ORDER   = 2;
  localparam int ERR_FAR     = 3;
  localparam int ERR_LATE    = 4;

  typedef enum int {
    OUTCOME_DATA,
    OUTCOME_ADVANCE,
    OUTCOME_KIND,
    OUTCOME_CHANNEL,
    OUTCOME_FAR,
    OUTCOME_LATE,
    OUTCOME_ORDER_DATA,
    OUTCOME_ORDER_ADVANCE,
    OUTCOME_DATA_UNSURE
  } outcome_t;

  typedef struct {
    logic [255:0] data;
    longint       key;
    int           group;
    int           epoch;
    bit           ordinary;
    bit           late;
    bit           unsure;
  } entry_t;

  // --------------------------------------------------------------------------
  // Message fields
  // --------------------------------------------------------------------------
  function automatic longint message_time(logic [255:0] data);
    return longint'(data[47:0]);
  endfunction

  function automatic int message_channel(logic [255:0] data);
    return int'(data[53:48]);
  endfunction

  function automatic int message_kind(logic [255:0] data);
    return int'(data[55:54]);
  endfunction

  function automatic int unsigned message_serial(logic [255:0] data);
    return data[95:64];
  endfunction

  function automatic longint larger(longint a, longint b);
    return (a > b) ? a : b;
  endfunction

  // --------------------------------------------------------------------------
  // Model
  // --------------------------------------------------------------------------
  // The model takes each message with the design time of its check cycle.
  // Where the bench cannot know a value of the block exactly, the model keeps
  // bounds that hold it: a horizon lies between horizon_low and horizon, and
  // the largest time sent lies between sent_low and the keys that may have
  // been sent.
  class tms_model;

    int      channels;
    bit      enabled      [64];
    int      lookahead    [64];
    longint  horizon      [64];
    longint  horizon_low  [64];
    int      errors       [5];
    int      order_unsure;
    int      outstanding  [4];
    entry_t  pending      [int unsigned];
    int      bound_count  [longint];
    longint  epoch_high   [$];
    longint  floor_key;
    longint  sent_low;
    longint  write_dtime;
    longint  write_sent;
    longint  start_low;
    longint  start_high;
    bit      write_enables;
    int      writes_open;
    int      delivered;
    int      delivered_group [4];
    int      sent_groups     [$];
    int      first_heap;
    outcome_t last_outcome;

    function new(int channel_count);
      channels    = channel_count;
      writes_open = 0;
      reset();
    endfunction

    // Core reset: every stored message discarded, configuration at defaults.
    // Register writes in flight belong to the bench and stay open.
    function void reset();
      for (int c = 0; c < 64; c++) begin
        enabled[c]     = 0;
        lookahead[c]   = 1;
        horizon[c]     = 0;
        horizon_low[c] = 0;
      end
      for (int e = 0; e < 5; e++)
        errors[e] = 0;
      for (int g = 0; g < 4; g++)
        outstanding[g] = 0;
      pending.delete();
      bound_count.delete();
      epoch_high.delete();
      epoch_high.push_back(UNBOUNDED);
      order_unsure = 0;
      floor_key    = 0;
      sent_low     = 0;
      write_dtime   = 0;
      write_sent    = 0;
      write_enables = 0;
      delivered     = 0;
      first_heap    = 0;
      for (int g = 0; g < 4; g++)
        delivered_group[g] = 0;
      sent_groups.delete();
      start_low     = 1;
      start_high    = 1;
    endfunction

    // ------------------------------------------------------------------------
    // Minima and bounds
    // ------------------------------------------------------------------------
    function longint hmin();
      longint minimum = UNBOUNDED;
      for (int c = 0; c < channels; c++)
        if (enabled[c] && horizon[c] < minimum)
          minimum = horizon[c];
      return minimum;
    endfunction

    // Each enable starts an epoch, because it may lower Hmin. A message may
    // leave below the highest Hmin of any epoch since it was accepted. With
    // no channel enabled the bound is D + 1, which frees nothing.
    function void note_hmin();
      if (hmin() >= UNBOUNDED)
        return;
      epoch_high[epoch_high.size() - 1] = larger(epoch_high[epoch_high.size() - 1], hmin());
    endfunction

    function longint release_bound(int epoch);
      longint bound = 0;
      for (int e = epoch; e < epoch_high.size(); e++)
        bound = larger(bound, epoch_high[e]);
      return bound;
    endfunction

    function longint min_bound();
      longint key;
      if (bound_count.first(key))
        return key;
      return UNBOUNDED;
    endfunction

    function int pending_count();
      return pending.num();
    endfunction

    // Largest key that the merge tree may have sent: every key delivered or
    // seen at the output, and every pending key already below a horizon
    // minimum of its time in the block
    function longint sent_high();
      longint high = sent_low;
      foreach (pending[serial])
        if (pending[serial].key < release_bound(pending[serial].epoch))
          high = larger(high, pending[serial].key);
      return high;
    endfunction

    // With no channel enabled and no enable write on its way, D holds
    function bit dtime_frozen();
      if (writes_open != 0)
        return 0;
      for (int c = 0; c < channels; c++)
        if (enabled[c])
          return 0;
      return 1;
    endfunction

    function void count_error(int index);
      if (errors[index] < COUNT_LIMIT)
        errors[index]++;
    endfunction

    // ------------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------------
    function void set_lookahead(int channel, int value);
      if (channel < channels && !enabled[channel])
        lookahead[channel] = (value[15:0] == 0) ? 1 : int'(value[15:0]);
    endfunction

    // An enable write takes effect in the block between write_start and
    // write_end, with D and the largest time sent of that cycle
    function void write_start(longint dtime);
      writes_open++;
      write_dtime   = dtime;
      write_sent    = sent_low;
      write_enables = 0;
    endfunction

    function void write_end();
      writes_open--;
      if (write_enables)
        epoch_high.push_back(hmin());
    endfunction

    function void enable_channel(int channel, longint dtime);
      if (channel >= channels || enabled[channel])
        return;
      enabled[channel]     = 1;
      start_low            = larger(write_dtime, write_sent) + 1;
      start_high           = larger(dtime, sent_high()) + 1;
      horizon_low[channel] = start_low + lookahead[channel];
      horizon[channel]     = start_high + lookahead[channel];
      write_enables        = 1;
    endfunction

    // Disabling is taken at the start of the register write, so that the
    // model never holds a channel back that the block has already freed
    function void disable_channel(int channel);
      if (channel >= channels)
        return;
      enabled[channel] = 0;
      note_hmin();
    endfunction

    // ENABLE_TIME holds max(D, R) + 1 of the last write that enabled a
    // channel, and the new horizons follow from it
    function string take_start(longint value);
      if (value < start_low || value > start_high)
        return $sformatf("ENABLE_TIME reads %0d, expected %0d to %0d", value, start_low, start_high);
      start_low  = value;
      start_high = value;
      return "";
    endfunction

    // Once the bench has measured a new horizon it states it exactly
    function void pin_horizon(int channel, longint value);
      horizon_low[channel] = value;
      horizon[channel]     = value;
      note_hmin();
    endfunction

    // ------------------------------------------------------------------------
    // Input check
    // ------------------------------------------------------------------------
    function void add_pending(logic [255:0] data, longint key, bit ordinary, bit late, bit unsure);
      entry_t entry;
      entry.data     = data;
      entry.key      = key;
      entry.group    = message_channel(data) % 4;
      entry.epoch    = epoch_high.size() - 1;
      entry.ordinary = ordinary;
      entry.late     = late;
      entry.unsure   = unsure;
      pending[message_serial(data)] = entry;
      if (bound_count.exists(key))
        bound_count[key]++;
      else
        bound_count[key] = 1;
      outstanding[entry.group]++;
    endfunction

    function void raise_horizon(int channel, longint value);
      horizon[channel]     = larger(horizon[channel], value);
      horizon_low[channel] = larger(horizon_low[channel], value);
    endfunction

    // Data at most D + 3 at its check holds D in that cycle and the two after
    function bit holds_dtime(logic [255:0] data, longint dtime);
      return message_kind(data) == 0 && message_time(data) <= dtime + NEAR_LIMIT;
    endfunction

    function outcome_t accept(logic [255:0] data, longint dtime);
      longint time_value;
      int     channel;
      int     kind;
      time_value = message_time(data);
      channel    = message_channel(data);
      kind       = message_kind(data);

      if (kind >= 2) begin
        count_error(ERR_KIND);
        last_outcome = OUTCOME_KIND;
        return last_outcome;
      end
      if (channel >= channels || !enabled[channel]) begin
        count_error(ERR_CHANNEL);
        last_outcome = OUTCOME_CHANNEL;
        return last_outcome;
      end
      if (time_value >= dtime + FAR_DISTANCE) begin
        count_error(ERR_FAR);
        last_outcome = OUTCOME_FAR;
        return last_outcome;
      end

      if (kind == 0 && time_value <= dtime) begin
        count_error(ERR_LATE);
        add_pending(data, dtime + 1, 0, 1, 0);
        raise_horizon(channel, time_value + lookahead[channel]);
        last_outcome = OUTCOME_LATE;
      end else if (time_value < horizon_low[channel]) begin
        count_error(ERR_ORDER);
        if (kind == 0) begin
          add_pending(data, time_value, 0, 0, 0);
          raise_horizon(channel, time_value + lookahead[channel]);
          last_outcome = OUTCOME_ORDER_DATA;
        end else begin
          last_outcome = OUTCOME_ORDER_ADVANCE;
        end
      end else if (time_value < horizon[channel]) begin
        // The bench sends no time advance into the band it cannot decide
        if (kind != 0)
          $fatal(1, "bench set-up: time advance %0d between horizon bounds %0d and %0d of channel %0d",
                 time_value, horizon_low[channel], horizon[channel], channel);
        order_unsure++;
        add_pending(data, time_value, 0, 0, 1);
        raise_horizon(channel, time_value + lookahead[channel]);
        last_outcome = OUTCOME_DATA_UNSURE;
      end else begin
        horizon[channel]     = time_value + lookahead[channel];
        horizon_low[channel] = horizon[channel];
        if (kind == 0) begin
          add_pending(data, time_value, 1, 0, 0);
          last_outcome = OUTCOME_DATA;
        end else begin
          last_outcome = OUTCOME_ADVANCE;
        end
      end
      note_hmin();
      return last_outcome;
    endfunction

    // ------------------------------------------------------------------------
    // Output
    // ------------------------------------------------------------------------
    function void note_sent(int unsigned serial);
      if (pending.exists(serial))
        sent_low = larger(sent_low, pending[serial].key);
    endfunction

    // Returns an empty string when the release is legal
    function string deliver(logic [255:0] data);
      int unsigned serial;
      entry_t      entry;
      serial = message_serial(data);
      if (!pending.exists(serial))
        return $sformatf("unexpected message serial %0d time %0d channel %0d", serial, message_time(data), message_channel(data));
      entry = pending[serial];
      if (entry.data !== data)
        return $sformatf("message serial %0d corrupted: expected %h seen %h", serial, entry.data, data);
      if (entry.ordinary && entry.key < floor_key)
        return $sformatf("message serial %0d time %0d released after time %0d", serial, entry.key, floor_key);
      if (!entry.late && entry.key >= release_bound(entry.epoch))
        return $sformatf("message serial %0d time %0d released before the horizon passed it (highest %0d)",
                         serial, entry.key, release_bound(entry.epoch));

      // A message that the block may have taken as legal must have been an
      // order error if it leaves after a later time
      if (entry.unsure && entry.key < floor_key) begin
        order_unsure--;
        count_error(ERR_ORDER);
      end
      if (entry.ordinary)
        floor_key = entry.key;
      sent_low = larger(sent_low, entry.key);
      pending.delete(serial);
      bound_count[entry.key]--;
      if (bound_count[entry.key] == 0)
        bound_count.delete(entry.key);
      outstanding[entry.group]--;
      delivered++;
      delivered_group[entry.group]++;
      sent_groups.push_back(entry.group);
      note_decision();
      return "";
    endfunction

    // ------------------------------------------------------------------------
    // Tie priority of the merge tree
    // ------------------------------------------------------------------------
    // Each message at the output comes from one issued decision, in decision
    // order, so the count of messages delivered since the core reset gives the
    // rotation pointer of the ECO revision. The base revision keeps heap 0
    // first.
    function void note_decision();
      if (ROTATING_TIES)
        first_heap = (first_heap + 1) % 4;
    endfunction

    // Heap sent by a decision among heads of the oldest time, or -1 when
    // none of their heaps can pop and the decision waits
    function int tie_winner(bit [3:0] oldest, bit [3:0] can_pop, int first);
      for (int k = 0; k < 4; k++) begin
        int heap;
        heap = (first + k) % 4;
        if (oldest[heap] && can_pop[heap])
          return heap;
      end
      return -1;
    endfunction

    // Group order of a burst in which every group's next messages share one
    // time and no insert runs. The heap popped by one decision cannot pop in
    // the next, and a decision that finds only that heap waits one cycle.
    function void tie_burst(int count [4], ref int order [$]);
      int        left [4];
      int        first;
      int        winner;
      bit [3:0]  oldest;
      bit [3:0]  can_pop;
      order.delete();
      first   = first_heap;
      can_pop = '1;
      for (int g = 0; g < 4; g++)
        left[g] = count[g];
      forever begin
        for (int g = 0; g < 4; g++)
          oldest[g] = left[g] > 0;
        if (oldest == '0)
          break;
        winner = tie_winner(oldest, can_pop, first);
        can_pop = '1;
        if (winner >= 0) begin
          order.push_back(winner);
          left[winner]--;
          can_pop[winner] = 1'b0;
          if (ROTATING_TIES)
            first = (first + 1) % 4;
        end
      end
    endfunction

    function int unsure_pending();
      int count = 0;
      foreach (pending[serial])
        if (pending[serial].unsure)
          count++;
      return count;
    endfunction

    // The ERR_ORDER register settles the messages that the model could not
    // class, once all of them have left
    function string settle_order(int value);
      if (value < errors[ERR_ORDER] || value > errors[ERR_ORDER] + order_unsure)
        return $sformatf("ERR_ORDER reads %0d, expected %0d to %0d", value, errors[ERR_ORDER], errors[ERR_ORDER] + order_unsure);
      if (unsure_pending() == 0) begin
        errors[ERR_ORDER] = value;
        order_unsure      = 0;
      end
      return "";
    endfunction

  endclass

endpackage
