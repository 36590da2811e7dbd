// ============================================================================
// tms_heap_tb.sv : heap unit testbench against a reference queue
// ============================================================================
`timescale 1ns / 1ps

module tms_heap_tb;
  import tms_pkg::*;

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic        clk        = 1'b0;
  logic        rst        = 1'b1;
  logic        ins_valid  = 1'b0;
  heap_entry_t ins_entry  = '0;
  logic        ins_take;
  logic        pop        = 1'b0;
  logic        hold       = 1'b0;
  logic        pop_ready;
  logic        head_valid;
  heap_entry_t head;
  logic        busy;

  tms_heap dut (
    .clk         (clk),
    .rst         (rst),
    .test_enable (1'b0),
    .ins_valid   (ins_valid),
    .ins_entry   (ins_entry),
    .ins_take    (ins_take),
    .pop         (pop),
    .insert_hold (hold),
    .pop_ready   (pop_ready),
    .head_valid  (head_valid),
    .head        (head),
    .busy        (busy)
  );

  always #1 clk = ~clk;

  // ==========================================================================
  // Traffic settings
  // ==========================================================================
  localparam int CAPACITY    = 255;
  localparam int WINDOW_SAFE = 1 << 22;

  int unsigned insert_percent = 0;
  int unsigned pop_percent    = 0;
  int unsigned hold_percent   = 0;
  int unsigned reset_permille = 0;
  int unsigned key_span       = 1 << 16;
  int unsigned base_step      = 1 << 8;
  bit          alternate      = 1'b0;
  bit          alternate_insert;

  logic [KEY_BITS-1:0] base_key;
  logic [13:0]         tag;

  // ==========================================================================
  // Reference and counters
  // ==========================================================================
  // Icarus cannot queue structs, so entries are kept as vectors.
  logic [ENTRY_BITS-1:0] model [$];

  function automatic logic [KEY_BITS-1:0] key_of(logic [ENTRY_BITS-1:0] word);
    return word[ENTRY_BITS-1 -: KEY_BITS];
  endfunction

  int unsigned phase_errors;
  int unsigned phase_operations;
  int unsigned phase_cycles;
  int unsigned phase_replaces;
  int unsigned phase_resets;
  int unsigned phase_peak;
  int unsigned phase_wraps;
  int unsigned passed = 0;
  int unsigned failed = 0;
  longint unsigned total_checks = 0;

  logic        busy_last       = 1'b0;
  logic        pop_ready_last  = 1'b0;
  logic        head_valid_last = 1'b0;
  heap_entry_t head_last       = '0;
  logic        ins_valid_last  = 1'b0;
  logic        ins_take_last   = 1'b0;
  int unsigned reset_cycles    = 0;

  function automatic int oldest_index();
    int best;
    best = -1;
    for (int i = 0; i < model.size(); i++) begin
      if (best < 0 || key_older(key_of(model[i]), key_of(model[best])))
        best = i;
    end
    return best;
  endfunction

  function automatic int find_entry(heap_entry_t entry);
    for (int i = 0; i < model.size(); i++) begin
      if (model[i] == entry)
        return i;
    end
    return -1;
  endfunction

  task automatic report(string text);
    phase_errors++;
    if (phase_errors <= 10)
      $display("ERROR %0t: %s", $time, text);
    if (phase_errors == 100)
      $fatal(1, "tms_heap_tb stopped after 100 errors");
  endtask

  // ==========================================================================
  // Key window
  // ==========================================================================
  // Keys are drawn from base_key onwards. The base only moves while every
  // live key stays within 2^22 of it, so all keys remain well inside the
  // serial-number window.
  function automatic heap_entry_t new_entry();
    heap_entry_t entry;
    entry.key     = base_key + KEY_BITS'($urandom_range(key_span - 1, 0));
    entry.slot    = tag[7:0];
    entry.channel = tag[13:8];
    tag++;
    return entry;
  endfunction

  function automatic void advance_base();
    logic [KEY_BITS-1:0] next_base;
    logic [KEY_BITS-1:0] distance;
    int                  oldest;

    next_base = base_key + KEY_BITS'(base_step);
    oldest    = oldest_index();
    if (oldest >= 0) begin
      distance = next_base - key_of(model[oldest]);
      if (distance >= KEY_BITS'(WINDOW_SAFE) && !distance[KEY_BITS-1])
        return;
    end
    if (ins_valid) begin
      distance = next_base - ins_entry.key;
      if (distance >= KEY_BITS'(WINDOW_SAFE) && !distance[KEY_BITS-1])
        return;
    end
    if (next_base < base_key)
      phase_wraps++;
    base_key = next_base;
  endfunction

  // ==========================================================================
  // Checker and driver
  // ==========================================================================
  always @(posedge clk) begin
    int index;
    int oldest;

    if (rst) begin
      model.delete();
      ins_valid <= 1'b0;
      pop       <= 1'b0;
      hold      <= 1'b0;
    end else begin
      phase_cycles++;

      // handshake rules
      if (busy & busy_last)
        report("operations in consecutive cycles");
      if (pop & ~pop_ready_last)
        report("pop issued while not ready");
      if (pop & ~head_valid_last)
        report("pop issued on an empty head");
      if (busy != (pop | ins_take))
        report("busy differs from the started operation");
      if (pop_ready != ~busy)
        report("pop_ready differs from busy");
      if (ins_take & ~ins_valid)
        report("insert taken without a valid entry");
      if (pop & (ins_take != (ins_valid_last & ~ins_take_last)))
        report("replace chosen against the registered queue state");
      if (~pop & ~busy_last & ins_valid & ~ins_take & ~hold)
        report("queued insert not started on a free cycle");
      if (hold & ins_take & ~pop)
        report("insert started against the insert hold");

      // pop or replace removes the head offered in the previous cycle
      if (pop) begin
        index = find_entry(head_last);
        if (index < 0)
          report($sformatf("popped entry %h not in the reference", head_last));
        else
          model.delete(index);
        if (ins_take) begin
          model.push_back(ins_entry);
          phase_replaces++;
        end
      end

      // head after every operation started so far
      oldest = oldest_index();
      total_checks++;
      if (head_valid != (model.size() != 0)) begin
        report($sformatf("head_valid %b with %0d entries", head_valid, model.size()));
      end else if (head_valid) begin
        if (head.key != key_of(model[oldest]))
          report($sformatf("head key %h, oldest %h", head.key, key_of(model[oldest])));
        else if (find_entry(head) < 0)
          report($sformatf("head %h not in the reference", head));
      end

      // insert started in this cycle
      if (ins_take & ~pop)
        model.push_back(ins_entry);
      if (busy)
        phase_operations++;
      if (model.size() > phase_peak)
        phase_peak = model.size();
      if (model.size() > CAPACITY)
        report("reference above capacity");

      // next insert
      if (busy)
        alternate_insert = ~(ins_take & ~pop);
      if (ins_take | ~ins_valid) begin
        ins_valid <= 1'b0;
        if (model.size() < CAPACITY
            && (alternate ? alternate_insert : ($urandom_range(99, 0) < insert_percent))) begin
          ins_valid <= 1'b1;
          ins_entry <= new_entry();
          advance_base();
        end
      end

      // next pop, decided on this cycle's outputs
      if (alternate)
        pop <= pop_ready & head_valid & ~alternate_insert & ~ins_valid;
      else
        pop <= pop_ready & head_valid & ($urandom_range(99, 0) < pop_percent);

      // insert hold, as the merge raises it for an expected pop
      hold <= $urandom_range(99, 0) < hold_percent;
    end

    busy_last       <= busy & ~rst;
    pop_ready_last  <= pop_ready & ~rst;
    head_valid_last <= head_valid;
    head_last       <= head;
    ins_valid_last  <= ins_valid & ~rst;
    ins_take_last   <= ins_take & ~rst;

    // resets in mid-operation
    if (reset_cycles != 0) begin
      reset_cycles--;
      rst <= (reset_cycles != 0);
    end else if (~rst && reset_permille != 0 && $urandom_range(999, 0) < reset_permille) begin
      reset_cycles = $urandom_range(3, 1);
      rst <= 1'b1;
      phase_resets++;
    end
  end

  // ==========================================================================
  // Phases
  // ==========================================================================
  task automatic start_phase();
    phase_errors     = 0;
    phase_operations = 0;
    phase_cycles     = 0;
    phase_replaces   = 0;
    phase_resets     = 0;
    phase_peak       = model.size();
    phase_wraps      = 0;
  endtask

  task automatic finish_phase(string name, bit passing);
    if (phase_errors == 0 && passing) begin
      passed++;
      $display("PASS %-22s cycles %7d  operations %7d  replaces %6d  peak %3d  resets %3d  key wraps %3d",
               name, phase_cycles, phase_operations, phase_replaces, phase_peak, phase_resets, phase_wraps);
    end else begin
      failed++;
      $display("FAIL %-22s errors %0d", name, phase_errors);
    end
  endtask

  task automatic traffic(int unsigned inserts, int unsigned pops, int unsigned holds = 0);
    alternate      = 1'b0;
    insert_percent = inserts;
    pop_percent    = pops;
    hold_percent   = holds;
  endtask

  task automatic run(int unsigned cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // stop new traffic and let the pipeline settle
  task automatic quiet();
    traffic(0, 0);
    run(20);
  endtask

  task automatic drain();
    traffic(0, 100);
    while (model.size() != 0 || ins_valid)
      @(posedge clk);
    run(20);
  endtask

  // A broken heap can stall a phase that waits for it to fill or drain.
  initial begin
    #4ms;
    $fatal(1, "tms_heap_tb timed out");
  end

  int unsigned operations_at_full;
  bit          full_seen;
  int unsigned rounds;

  initial begin
    int unsigned seed;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;

    // +short cuts the random phases to a tenth for slow simulators
    rounds = $test$plusargs("short") ? 1 : 10;
    void'($urandom(seed));
    base_key = KEY_BITS'($urandom);
    tag      = '0;

    rst = 1'b1;
    run(4);
    rst <= 1'b0;
    run(2);

    // random traffic
    start_phase();
    key_span  = 1 << 20;
    base_step = 1 << 12;
    for (int i = 0; i < 4 * rounds; i++) begin
      traffic($urandom_range(100, 10), $urandom_range(100, 10), $urandom_range(60, 0));
      run(1000);
    end
    drain();
    finish_phase("random rates", 1'b1);

    // replace every second cycle
    start_phase();
    traffic(100, 0);
    while (model.size() < 100)
      @(posedge clk);
    traffic(100, 100);
    run(4);
    operations_at_full = phase_operations;
    run(4000);
    finish_phase("full-rate replace",
                 phase_operations - operations_at_full >= 1999 && phase_replaces >= 1990);
    drain();

    // alternating insert and pop
    start_phase();
    traffic(100, 0);
    while (model.size() < 40)
      @(posedge clk);
    quiet();
    alternate        = 1'b1;
    alternate_insert = 1'b1;
    run(4);
    operations_at_full = phase_operations;
    run(4000);
    finish_phase("alternating insert/pop",
                 phase_operations - operations_at_full >= 1998 && phase_replaces == 0);
    drain();

    // fill to capacity, then empty
    start_phase();
    full_seen = 1'b0;
    traffic(100, 0);
    while (model.size() < CAPACITY)
      @(posedge clk);
    run(20);
    full_seen = (model.size() == CAPACITY) && head_valid && !ins_valid;
    traffic(0, 100);
    while (model.size() != 0)
      @(posedge clk);
    run(20);
    finish_phase("fill 255 and empty", full_seen && !head_valid);

    // full heap under replaces
    start_phase();
    traffic(100, 0);
    while (model.size() < CAPACITY - 1)
      @(posedge clk);
    traffic(100, 60);
    run(6000);
    drain();
    finish_phase("near-full replace", phase_peak == CAPACITY);

    // equal keys
    start_phase();
    key_span  = 3;
    base_step = 0;
    for (int i = 0; i < 2 * rounds; i++) begin
      traffic($urandom_range(100, 30), $urandom_range(100, 30));
      run(1000);
    end
    drain();
    finish_phase("equal keys", 1'b1);

    // keys across the whole serial-number range
    start_phase();
    key_span  = 1 << 21;
    base_step = 1 << 18;
    for (int i = 0; i < 4 * rounds; i++) begin
      traffic($urandom_range(100, 40), $urandom_range(100, 50));
      run(1000);
    end
    drain();
    finish_phase("key wrap-around", phase_wraps >= rounds);

    // resets in mid-operation, memories left stale
    start_phase();
    key_span       = 1 << 20;
    base_step      = 1 << 12;
    reset_permille = 2;
    for (int i = 0; i < 6 * rounds; i++) begin
      traffic($urandom_range(100, 20), $urandom_range(100, 20), $urandom_range(40, 0));
      run(1000);
    end
    reset_permille = 0;
    run(10);
    drain();
    finish_phase("reset and reuse", phase_resets >= 2 * rounds);

    $display("%0d head checks", total_checks);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "tms_heap_tb failed");
    $finish;
  end

endmodule
