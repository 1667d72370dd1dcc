// Indirection word SRAM, 256 x 32
module emt_sram_indir
  import emt_pkg::*;
(
  input  logic               clk,
  input  logic               enable,
  input  logic               write_enable,
  input  logic [INDEX_W-1:0] address,
  input  logic [INDIR_W-1:0] write_data,
  output logic [INDIR_W-1:0] read_data
);

  fakeram7_256x32 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
