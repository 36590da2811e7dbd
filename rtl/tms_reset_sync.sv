// ============================================================================
// tms_reset_sync.sv : reset synchronizer with early output
// ============================================================================
module tms_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic scan_mode,
  output logic rst,
  output logic rst_early
);

  logic pin_reset;
  logic synced_reset;
  logic domain_reset;

  assign pin_reset = ~rst_n_pin;

  // first and second flops
  tms_sync #(
    .WIDTH (1)
  ) pin_sync (
    .clk (clk),
    .d   (pin_reset),
    .q   (synced_reset)
  );

  // third flop
  always_ff @(posedge clk) begin
    domain_reset <= synced_reset;
  end

  // The port handshake flops take rst_early from the second flop, a cycle
  // ahead of the domain. Nothing but the second flop reads the first, which
  // may be metastable. In scan mode both outputs follow the raw pin, so the
  // tester controls reset directly while the synchronizer flops sit on a scan
  // chain.
  assign rst_early = scan_mode ? pin_reset : synced_reset;
  assign rst       = scan_mode ? pin_reset : domain_reset;

endmodule
