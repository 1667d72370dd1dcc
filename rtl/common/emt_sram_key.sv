// Key slot SRAM of one way, 256 x 128
module emt_sram_key
  import emt_pkg::*;
(
  input  logic               clk,
  input  logic               enable,
  input  logic               write_enable,
  input  logic [INDEX_W-1:0] address,
  input  logic [SLOT_W-1:0]  write_data,
  output logic [SLOT_W-1:0]  read_data
);

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
