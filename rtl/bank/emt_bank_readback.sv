// Read-back pass-through register: the bank's own response when it has one, else the east neighbour's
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
      rb_out_valid <= rb_in_valid;
      rb_out_op <= rb_in_op;
      rb_out_hit <= rb_in_hit;
      rb_out_way <= rb_in_way;
      rb_out_half <= rb_in_half;
    end
  end

  always_ff @(posedge clk) begin
    if (own_valid) begin
      rb_out_bucket <= own_bucket;
      rb_out_indir <= own_indir;
      rb_out_row <= own_row;
    end else begin
      rb_out_bucket <= rb_in_bucket;
      rb_out_indir <= rb_in_indir;
      rb_out_row <= rb_in_row;
    end
  end

endmodule
