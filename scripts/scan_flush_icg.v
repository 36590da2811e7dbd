// ============================================================================
// scan_flush_icg.v : clock gate model for the flush simulation
// ============================================================================
module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg open_latch;

  // enable latched while the clock is low
  always @(CLK or ENA or SE)
    if (!CLK)
      open_latch <= ENA | SE;

  assign GCLK = CLK & open_latch;

endmodule

// The clock tree stage moves the gates to LVT
module ICGx1_ASAP7_75t_L (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  ICGx1_ASAP7_75t_R gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));

endmodule
