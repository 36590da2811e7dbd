// ============================================================================
// tms_payload_bank.sv : payload bank of one group, two SRAM halves
// ============================================================================
module tms_payload_bank
  import tms_pkg::*;
(
  input  logic                 clk,

  // read from egress
  input  logic                 read_en,
  input  logic [SLOT_BITS-1:0] read_slot,
  output logic [MSG_BITS-1:0]  read_data,

  // write from the ingress write buffer
  input  logic                 write_en,
  input  logic [SLOT_BITS-1:0] write_slot,
  input  logic [MSG_BITS-1:0]  write_data
);

  logic                 enable;
  logic                 write;
  logic [SLOT_BITS-1:0] address;

  // A read wins the bank, and ingress keeps its write for a later cycle
  assign enable  = read_en | write_en;
  assign write   = write_en & ~read_en;
  assign address = read_en ? read_slot : write_slot;

  tms_payload_ram low (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data[127:0]),
    .rd_out  (read_data[127:0])
  );

  tms_payload_ram high (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data[255:128]),
    .rd_out  (read_data[255:128])
  );

endmodule
