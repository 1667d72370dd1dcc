// Bank input register, next to the request pins
module emt_bank_input
  import emt_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   req_valid,
  input  logic [OP_W-1:0]        req_op,
  input  logic [INDEX_W-1:0]     req_addr,
  input  logic [WAY_INDEX_W-1:0] req_way,
  input  logic [SLOT_W-1:0]      req_data,
  input  logic                   req_lane,
  input  logic [ROB_INDEX_W-1:0] req_rob,
  input  logic [TAG_W-1:0]       req_tag,

  output logic                   valid,
  output logic [OP_W-1:0]        op,
  output logic [INDEX_W-1:0]     addr,
  output logic [WAY_INDEX_W-1:0] way,
  output logic [SLOT_W-1:0]      data,
  output logic                   lane,
  output logic [ROB_INDEX_W-1:0] rob,
  output logic [TAG_W-1:0]       tag
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    op <= req_op;
    addr <= req_addr;
    way <= req_way;
    data <= req_data;
    lane <= req_lane;
    rob <= req_rob;
    tag <= req_tag;
  end

  // checks, armed once a reset has come and gone
  logic checks_on;

  emt_check_arm u_check_arm (.clk(clk), .rst_n(rst_n), .armed(checks_on));

  // request port
  bank_quiet_in_reset : assert property (@(posedge clk) disable iff (!checks_on) !rst_n |=> !valid);

endmodule
