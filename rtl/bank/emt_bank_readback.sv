// Read-back pass-through: the east neighbour's response is registered at the east pins, then the
// west register takes the bank's own response when it has one, else that copy
module emt_bank_readback
  import emt_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // own response
  input  logic                   own_valid,
  input  logic [OP_W-1:0]        own_op,
  input  logic                   own_hit,
  input  logic [WAY_INDEX_W-1:0] own_way,
  input  logic                   own_half,
  input  logic [BUCKET_W-1:0]    own_bucket,
  input  logic [INDIR_W-1:0]     own_indir,
  input  logic [ROW_W-1:0]       own_row,

  // east neighbour
  input  logic                   rb_in_valid,
  input  logic [OP_W-1:0]        rb_in_op,
  input  logic                   rb_in_hit,
  input  logic [WAY_INDEX_W-1:0] rb_in_way,
  input  logic                   rb_in_half,
  input  logic [BUCKET_W-1:0]    rb_in_bucket,
  input  logic [INDIR_W-1:0]     rb_in_indir,
  input  logic [ROW_W-1:0]       rb_in_row,

  // west neighbour
  output logic                   rb_out_valid,
  output logic [OP_W-1:0]        rb_out_op,
  output logic                   rb_out_hit,
  output logic [WAY_INDEX_W-1:0] rb_out_way,
  output logic                   rb_out_half,
  output logic [BUCKET_W-1:0]    rb_out_bucket,
  output logic [INDIR_W-1:0]     rb_out_indir,
  output logic [ROW_W-1:0]       rb_out_row
);

  logic                   east_valid;
  logic [OP_W-1:0]        east_op;
  logic                   east_hit;
  logic [WAY_INDEX_W-1:0] east_way;
  logic                   east_half;
  logic [BUCKET_W-1:0]    east_bucket;
  logic [INDIR_W-1:0]     east_indir;
  logic [ROW_W-1:0]       east_row;

  // East pin register. The chain crosses the whole bank between its east and west pins, which
  // the 17% budgets at either end cannot hold, so each side gets a register and the crossing a
  // whole cycle. The engine counts responses, so the extra cycle a bank costs it nothing else.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_valid <= 1'b0;
    end else begin
      east_valid <= rb_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    east_op <= rb_in_op;
    east_hit <= rb_in_hit;
    east_way <= rb_in_way;
    east_half <= rb_in_half;
    east_bucket <= rb_in_bucket;
    east_indir <= rb_in_indir;
    east_row <= rb_in_row;
  end

  // west register

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rb_out_valid <= 1'b0;
      rb_out_op <= '0;
      rb_out_hit <= 1'b0;
      rb_out_way <= '0;
      rb_out_half <= 1'b0;
    end else if (own_valid) begin
      rb_out_valid <= 1'b1;
      rb_out_op <= own_op;
      rb_out_hit <= own_hit;
      rb_out_way <= own_way;
      rb_out_half <= own_half;
    end else begin
      rb_out_valid <= east_valid;
      rb_out_op <= east_op;
      rb_out_hit <= east_hit;
      rb_out_way <= east_way;
      rb_out_half <= east_half;
    end
  end

  always_ff @(posedge clk) begin
    if (own_valid) begin
      rb_out_bucket <= own_bucket;
      rb_out_indir <= own_indir;
      rb_out_row <= own_row;
    end else begin
      rb_out_bucket <= east_bucket;
      rb_out_indir <= east_indir;
      rb_out_row <= east_row;
    end
  end

  // checks, armed once a reset has come and gone
  logic checks_on;

  emt_check_arm u_check_arm (.clk(clk), .rst_n(rst_n), .armed(checks_on));

  // The engine keeps at most one bank answering at a time, and the west register would drop an east
  // response that met our own.
  one_answer : assert property (@(posedge clk) disable iff (!checks_on || !rst_n) !(own_valid && east_valid));

endmodule
