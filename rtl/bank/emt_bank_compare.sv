// Key compares, way select and the lookup output register (edge 11). A way hits when it is valid in
// the group entry, its corrected key equals the request key and it is not uncorrectable, and a parity
// error in the bucket word or the group entry blocks every hit. The read-back response of the other ops
// is formed here too and registered by emt_bank_readback.
module emt_bank_compare
  import emt_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // edge 10 state
  input  logic                        in_valid,
  input  logic [OP_W-1:0]             in_op,
  input  logic                        in_lane,
  input  logic [ROB_INDEX_W-1:0]      in_rob,
  input  logic [TAG_W-1:0]            in_tag,
  input  logic [KEY_W-1:0]            in_key,
  input  logic [BUCKET_W-1:0]         in_bucket,
  input  logic                        in_bucket_bad,
  input  logic                        in_exists,
  input  logic                        in_half,
  input  logic [INDIR_W-1:0]          in_indir,
  input  logic                        in_entry_bad,
  input  logic [WAYS-1:0]             in_way_valid,
  input  logic [WAYS-1:0][SLOT_W-1:0] in_row,

  // lookup response
  output logic                        rsp_valid,
  output logic                        rsp_lane,
  output logic [ROB_INDEX_W-1:0]      rsp_rob,
  output logic [TAG_W-1:0]            rsp_tag,
  output logic                        rsp_hit,
  output logic                        rsp_error,
  output logic [RESULT_W-1:0]         rsp_result,
  output logic                        rsp_corrected,
  output logic                        rsp_uncorrectable,
  output logic                        rsp_parity,

  // own read-back response
  output logic                        own_valid,
  output logic [OP_W-1:0]             own_op,
  output logic                        own_hit,
  output logic [WAY_INDEX_W-1:0]      own_way,
  output logic                        own_half,
  output logic [BUCKET_W-1:0]         own_bucket,
  output logic [INDIR_W-1:0]          own_indir,
  output logic [WAYS-1:0][SLOT_W-1:0] own_row
);

  logic                   lookup;
  logic                   group_good;
  logic [WAYS-1:0]        match;
  logic [WAYS-1:0]        first;
  logic [WAYS-1:0]        corrected;
  logic [WAYS-1:0]        uncorrectable;
  logic                   hit;
  logic                   error;
  logic [WAY_INDEX_W-1:0] way;
  logic [RESULT_W-1:0]    result;

  // way compares
  assign group_good = in_valid && in_exists && !in_bucket_bad && !in_entry_bad;

  for (genvar w = 0; w < WAYS; w++) begin : g_compare
    assign corrected[w] = in_way_valid[w] && in_row[w][SLOT_CORRECTED];
    assign uncorrectable[w] = in_way_valid[w] && in_row[w][SLOT_UNCORRECTABLE];
    assign match[w] = group_good
                   && in_way_valid[w]
                   && !in_row[w][SLOT_UNCORRECTABLE]
                   && in_row[w][KEY_W-1:0] == in_key;
  end

  // lowest hitting way
  always_comb begin
    first = '0;
    for (int w = 0; w < WAYS; w++) begin
      first[w] = match[w] && (match & ((WAYS'(1) << w) - WAYS'(1))) == '0;
    end
  end

  always_comb begin
    way = '0;
    result = '0;
    for (int w = 0; w < WAYS; w++) begin
      way = way | ({WAY_INDEX_W{first[w]}} & WAY_INDEX_W'(w));
      result = result | ({RESULT_W{first[w]}} & in_row[w][SLOT_RESULT_LSB +: RESULT_W]);
    end
  end

  assign hit = |match;
  assign error = in_valid && (in_bucket_bad || (in_exists && (in_entry_bad || |uncorrectable)));

  // lookup output register
  assign lookup = in_valid && in_op == OP_LOOKUP;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_hit <= 1'b0;
      rsp_error <= 1'b0;
      rsp_corrected <= 1'b0;
      rsp_uncorrectable <= 1'b0;
      rsp_parity <= 1'b0;
    end else begin
      rsp_valid <= lookup;
      rsp_hit <= lookup && hit;
      rsp_error <= lookup && error;
      rsp_corrected <= lookup && group_good && |corrected;
      rsp_uncorrectable <= lookup && group_good && |uncorrectable;
      rsp_parity <= lookup && (in_bucket_bad || (in_exists && in_entry_bad));
    end
  end

  always_ff @(posedge clk) begin
    rsp_lane <= in_lane;
    rsp_rob <= in_rob;
    rsp_tag <= in_tag;
    rsp_result <= result;
  end

  // read-back response
  assign own_valid = in_valid && in_op != OP_LOOKUP;
  assign own_op = in_op;
  assign own_hit = hit;
  assign own_way = way;
  assign own_half = in_half;
  assign own_bucket = in_bucket;
  assign own_indir = in_indir;
  assign own_row = in_row;

endmodule
