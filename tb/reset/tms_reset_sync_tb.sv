// ============================================================================
// tms_reset_sync_tb.sv : unit testbench of the reset synchronizer
// ============================================================================
`timescale 1ps / 1ps

module tms_reset_sync_tb;

  localparam int HALF   = 625;
  localparam int SETUP  = 20;
  localparam int ROUNDS = 200;

  logic clk       = 1'b0;
  logic rst_n_pin = 1'b0;
  logic scan_mode = 1'b0;
  logic rst;
  logic rst_early;
  int   errors = 0;
  int   checks = 0;

  always #(HALF) clk = ~clk;

  tms_reset_sync dut (
    .clk       (clk),
    .rst_n_pin (rst_n_pin),
    .scan_mode (scan_mode),
    .rst       (rst),
    .rst_early (rst_early)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================
  // Both outputs new_reset a rising edge, against the expected value of each.
  // An expected X accepts any value.
  task automatic expect_outputs(string where, int step, logic early_value, logic domain_value);
    #(SETUP);
    checks++;
    if ((early_value !== 1'bx && rst_early !== early_value) || (domain_value !== 1'bx && rst !== domain_value)) begin
      errors++;
      $display("ERROR %0t: %s, edge %0d: rst_early %b rst %b, expected %b %b", $time, where, step, rst_early, rst,
               early_value, domain_value);
    end
  endtask

  // The pin changes between two edges, and each output follows two and
  // three edges later.
  task automatic clean_change(logic level);
    logic old_reset;
    logic new_reset;
    old_reset = ~rst_n_pin;
    new_reset = ~level;
    #($urandom_range(2 * SETUP, 2 * HALF - 2 * SETUP));
    rst_n_pin = level;
    @(posedge clk);
    expect_outputs("clean change", 1, old_reset, old_reset);
    @(posedge clk);
    expect_outputs("clean change", 2, new_reset, old_reset);
    @(posedge clk);
    expect_outputs("clean change", 3, new_reset, new_reset);
  endtask

  // The pin changes inside the setup window of an edge, so the first flop
  // holds X for one cycle. Only the second flop may take it, so rst_early
  // may be X after edge 2 and rst after edge 3, and both settle by edge 4.
  // Any other flop that read the pin or the first flop would show X earlier.
  task automatic undecided_change(logic level);
    logic old_reset;
    logic new_reset;
    old_reset = ~rst_n_pin;
    new_reset = ~level;
    @(negedge clk);
    #(HALF - SETUP);
    rst_n_pin = 1'bx;
    #(2 * SETUP);
    rst_n_pin = level;
    expect_outputs("undecided change", 1, old_reset, old_reset);
    @(posedge clk);
    expect_outputs("undecided change", 2, 1'bx, old_reset);
    @(posedge clk);
    expect_outputs("undecided change", 3, new_reset, 1'bx);
    @(posedge clk);
    expect_outputs("undecided change", 4, new_reset, new_reset);
  endtask

  // In scan mode both outputs follow the pin at once
  task automatic scan_change(logic level);
    #($urandom_range(2 * SETUP, 2 * HALF - 2 * SETUP));
    rst_n_pin = level;
    #1;
    checks++;
    if (rst_early !== ~level || rst !== ~level) begin
      errors++;
      $display("ERROR %0t: scan mode, pin %b: rst_early %b rst %b", $time, level, rst_early, rst);
    end
  endtask

  // ==========================================================================
  // Test
  // ==========================================================================
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // power-up with the pin low
    repeat (4) @(posedge clk);
    expect_outputs("power-up", 4, 1'b1, 1'b1);

    for (int round = 0; round < ROUNDS; round++) begin
      if ($urandom_range(0, 1) == 0) begin
        clean_change(~rst_n_pin);
      end else begin
        undecided_change(~rst_n_pin);
      end
      repeat ($urandom_range(0, 3)) @(posedge clk);
    end

    scan_mode = 1'b1;
    for (int round = 0; round < 8; round++) begin
      scan_change(~rst_n_pin);
    end

    $display("checks %0d, errors %0d", checks, errors);
    if (errors == 0 && checks > 0) begin
      $display("PASS tms_reset_sync_tb");
    end else begin
      $display("FAIL tms_reset_sync_tb");
    end
    $finish;
  end

endmodule
