// Insert queue storage: two 64x64 register files side by side
module emt_cmd_mem (
  input  logic         write_clk,
  input  logic         write_enable,
  input  logic [5:0]   write_addr,
  input  logic [127:0] write_data,
  input  logic         read_clk,
  input  logic         read_enable,
  input  logic [5:0]   read_addr,
  output logic [127:0] read_data
);

  // low half
  fakeregfile_64x64 u_regfile_low (
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_addr),
    .wdata_in  (write_data[63:0]),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_addr),
    .rdata_out (read_data[63:0])
  );

  // high half
  fakeregfile_64x64 u_regfile_high (
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_addr),
    .wdata_in  (write_data[127:64]),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_addr),
    .rdata_out (read_data[127:64])
  );

endmodule
