// North bay register on one bank's request bus
module emt_bay_request
  import emt_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   in_valid,
  input  logic [OP_W-1:0]        in_op,
  input  logic [INDEX_W-1:0]     in_addr,
  input  logic [WAY_INDEX_W-1:0] in_way,
  input  logic [SLOT_W-1:0]      in_data,
  input  logic                   in_lane,
  input  logic [ROB_INDEX_W-1:0] in_rob,
  input  logic [TAG_W-1:0]       in_tag,

  output logic                   out_valid,
  output logic [OP_W-1:0]        out_op,
  output logic [INDEX_W-1:0]     out_addr,
  output logic [WAY_INDEX_W-1:0] out_way,
  output logic [SLOT_W-1:0]      out_data,
  output logic                   out_lane,
  output logic [ROB_INDEX_W-1:0] out_rob,
  output logic [TAG_W-1:0]       out_tag
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // payload, qualified by out_valid
  always_ff @(posedge clk) begin
    out_op <= in_op;
    out_addr <= in_addr;
    out_way <= in_way;
    out_data <= in_data;
    out_lane <= in_lane;
    out_rob <= in_rob;
    out_tag <= in_tag;
  end

endmodule
