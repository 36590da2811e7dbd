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
    OUTCOME_ORDER_ADVANCE
  } outcome_t;

  typedef struct {
    logic [255:0] data;
    longint       key;
    longint       bound;
    int           group;
    bit           ordinary;
    bit           late;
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

  // --------------------------------------------------------------------------
  // Model
  // --------------------------------------------------------------------------
  // Late data is keyed D + 1 in the cycle after its handshake, and D may still
  // step while that key passes the three stages of the P minimum, so the bound
  // that late data puts on D leaves late_slack steps to spare.
  class tms_model;

    int      channels;
    bit      enabled     [64];
    int      lookahead   [64];
    longint  horizon     [64];
    int      errors      [5];
    int      outstanding [4];
    entry_t  pending     [int unsigned];
    int      bound_count [longint];
    longint  floor_key;
    longint  hmin_high;
    int      late_slack;
    int      delivered;
    outcome_t last_outcome;

    function new(int channel_count);
      channels   = channel_count;
      late_slack = 4;
      reset();
    endfunction

    // Core reset: every stored message discarded, configuration at defaults
    function void reset();
      for (int c = 0; c < 64; c++) begin
        enabled[c]   = 0;
        lookahead[c] = 1;
        horizon[c]   = 0;
      end
      for (int e = 0; e < 5; e++)
        errors[e] = 0;
      for (int g = 0; g < 4; g++)
        outstanding[g] = 0;
      pending.delete();
      bound_count.delete();
      floor_key = 0;
      hmin_high = 0;
      delivered = 0;
    endfunction

    function longint hmin();
      longint minimum = UNBOUNDED;
      for (int c = 0; c < channels; c++)
        if (enabled[c] && horizon[c] < minimum)
          minimum = horizon[c];
      return minimum;
    endfunction

    function void note_hmin();
      longint value = hmin();
      if (value > hmin_high)
        hmin_high = value;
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

    // Enabling is taken at the end of the register write with the design time
    // seen then, so the model horizon is never below the one in the block.
    function void enable_channel(int channel, longint dtime);
      if (channel >= channels || enabled[channel])
        return;
      enabled[channel] = 1;
      horizon[channel] = dtime + 1 + lookahead[channel];
      floor_key        = 0;
    endfunction

    // Disabling is taken at the start of the register write for the same reason
    function void disable_channel(int channel);
      if (channel >= channels)
        return;
      enabled[channel] = 0;
      note_hmin();
    endfunction

    // ------------------------------------------------------------------------
    // Input handshake
    // ------------------------------------------------------------------------
    function void add_pending(logic [255:0] data, longint key, longint bound, bit ordinary, bit late);
      entry_t entry;
      int     group;
      group          = message_channel(data) % 4;
      entry.data     = data;
      entry.key      = key;
      entry.bound    = bound;
      entry.group    = group;
      entry.ordinary = ordinary;
      entry.late     = late;
      pending[message_serial(data)] = entry;
      if (bound_count.exists(bound))
        bound_count[bound]++;
      else
        bound_count[bound] = 1;
      outstanding[group]++;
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
        add_pending(data, dtime + 1, dtime + 1 + late_slack, 0, 1);
        if (time_value + lookahead[channel] > horizon[channel])
          horizon[channel] = time_value + lookahead[channel];
        last_outcome = OUTCOME_LATE;
      end else if (time_value < horizon[channel]) begin
        count_error(ERR_ORDER);
        if (kind == 0) begin
          add_pending(data, time_value, time_value, 0, 0);
          if (time_value + lookahead[channel] > horizon[channel])
            horizon[channel] = time_value + lookahead[channel];
          last_outcome = OUTCOME_ORDER_DATA;
        end else begin
          last_outcome = OUTCOME_ORDER_ADVANCE;
        end
      end else begin
        horizon[channel] = time_value + lookahead[channel];
        if (kind == 0) begin
          add_pending(data, time_value, time_value, 1, 0);
          last_outcome = OUTCOME_DATA;
        end else begin
          last_outcome = OUTCOME_ADVANCE;
        end
      end
      note_hmin();
      return last_outcome;
    endfunction

    // ------------------------------------------------------------------------
    // Output handshake: returns an empty string when the release is legal
    // ------------------------------------------------------------------------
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
      if (!entry.late && entry.key >= hmin_high)
        return $sformatf("message serial %0d time %0d released before the horizon passed it (highest %0d)", serial, entry.key, hmin_high);
      if (entry.ordinary)
        floor_key = entry.key;
      pending.delete(serial);
      bound_count[entry.bound]--;
      if (bound_count[entry.bound] == 0)
        bound_count.delete(entry.bound);
      outstanding[entry.group]--;
      delivered++;
      return "";
    endfunction

  endclass

endpackage
