// ============================================================================
// tms.sv : time-ordered message scheduler, top level
// ============================================================================
module tms #(
  parameter int CHANNELS = 32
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

endmodule
