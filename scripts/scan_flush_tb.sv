// ============================================================================
// scan_flush_tb.sv : pattern shifted through every scan chain
// ============================================================================
`timescale 1ns / 1ps

module scan_flush_tb;

  `include "chains.svh"

  localparam int      WINDOW        = 64;
  localparam realtime HALF_PERIOD   = 5.0;
  localparam realtime FABRIC_OFFSET = 3.0;

  // --------------------------------------------------------------------------
  // Clocks and ports
  // --------------------------------------------------------------------------
  logic core_clk   = 1'b0;
  logic fabric_clk = 1'b0;

  always #(HALF_PERIOD) core_clk = ~core_clk;

  initial begin
    #(FABRIC_OFFSET);
    forever #(HALF_PERIOD) fabric_clk = ~fabric_clk;
  end

  logic [CHAINS-1:0] scan_bits = '0;
  wire  [CHAINS-1:0] scan_out;

  wire         msg_in_ready;
  wire         msg_out_valid;
  wire [255:0] msg_out_data;
  wire         dtime_valid;
  wire [47:0]  dtime_value;
  wire         ahb_hreadyout;
  wire [31:0]  ahb_hrdata;
  wire         ahb_hresp;

  // Shift mode with both resets released and every functional input low
  tms dut (
    .msg_in_valid  (1'b0),
    .msg_in_ready  (msg_in_ready),
    .msg_in_data   (256'b0),
    .msg_out_valid (msg_out_valid),
    .msg_out_ready (1'b0),
    .msg_out_data  (msg_out_data),
    .dtime_valid   (dtime_valid),
    .dtime_value   (dtime_value),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'b0),
    .ahb_htrans    (2'b0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b0),
    .ahb_hwdata    (32'b0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (1'b1),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_bits),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Pattern
  // --------------------------------------------------------------------------
  // 0011 repeated, with one bit flipped at a place of the chain's own. A length
  // off by a multiple of four, or two chains swapped, then still shows.
  function automatic logic stimulus(int chain, int position);
    return logic'((position % 4) >= 2) ^ logic'(position == 20 + 2 * chain);
  endfunction

  // --------------------------------------------------------------------------
  // Shift and compare
  // --------------------------------------------------------------------------
  // Each domain drives scan_in on its falling edge and reads scan_out there.
  // After rising edge n the chain shows the bit that went in LENGTH edges
  // before, inverted where INVERTED is set.
  int compared   [CHAINS];
  int mismatches [CHAINS];
  int first_miss [CHAINS];

  task automatic shift_domain(input bit fabric);
    int longest;
    int position;
    logic expected;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (ON_FABRIC[chain] == fabric) begin
        longest = (LENGTH[chain] > longest) ? LENGTH[chain] : longest;
        scan_bits[chain] = stimulus(chain, 0);
      end
    end

    for (int n = 1; n <= longest + WINDOW; n++) begin
      if (fabric)
        @(negedge fabric_clk);
      else
        @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (ON_FABRIC[chain] != fabric)
          continue;
        position = n - LENGTH[chain];
        if (position >= 0 && position < WINDOW) begin
          expected = stimulus(chain, position) ^ INVERTED[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_miss[chain] < 0)
              first_miss[chain] = position;
          end
        end
        scan_bits[chain] = stimulus(chain, n);
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------
  initial begin
    int failed;

    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain]   = 0;
      mismatches[chain] = 0;
      first_miss[chain] = -1;
    end

    fork
      shift_domain(1'b0);
      shift_domain(1'b1);
    join

    failed = 0;
    $display("chain  clock       length  inverted  compared  mismatches  first  verdict");
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic bit passed = compared[chain] == WINDOW && mismatches[chain] == 0;
      if (!passed)
        failed++;
      $display("%5d  %-10s  %6d  %8d  %8d  %10d  %5d  %s", chain,
               ON_FABRIC[chain] ? "fabric_clk" : "core_clk", LENGTH[chain], INVERTED[chain],
               compared[chain], mismatches[chain], first_miss[chain], passed ? "pass" : "FAIL");
    end

    if (failed != 0)
      $display("scan_flush: %0d of %0d chains FAILED", failed, CHAINS);
    else
      $display("scan_flush: all %0d chains passed", CHAINS);
    $finish;
  end

endmodule
