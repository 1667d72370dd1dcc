// Per-bank dispatch register: an engine op goes ahead of a queued lookup
module emt_dispatch
  import emt_pkg::*;
#(
  parameter int ENTRY_W = 134
) (
  input  logic               clk,
  input  logic               rst_n,

  // engine
  input  logic               engine_valid,
  input  logic [3:0]         engine_op,
  input  logic [7:0]         engine_addr,
  input  logic [2:0]         engine_way,
  input  logic [127:0]       engine_data,

  // bank queue
  input  logic               head_valid,
  input  logic [ENTRY_W-1:0] head_entry,
  output logic               pop,

  // bank request
  output logic               req_valid,
  output logic [3:0]         req_op,
  output logic [7:0]         req_addr,
  output logic [2:0]         req_way,
  output logic [127:0]       req_data,
  output logic               req_lane,
  output logic [4:0]         req_rob,
  output logic [TAG_W-1:0]   req_tag
);

  logic                lookup_lane;
  logic [4:0]          lookup_slot;
  logic [TAG_W-1:0]    lookup_tag;
  logic [7:0]          lookup_bucket;
  logic [TAGSRC_W-1:0] lookup_tag_source;
  logic [KEY_W-1:0]    lookup_key;

  assign {lookup_lane, lookup_slot, lookup_tag, lookup_bucket, lookup_tag_source, lookup_key} = head_entry;

  assign pop = head_valid && !engine_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      req_op <= OP_LOOKUP;
      req_addr <= '0;
      req_way <= '0;
      req_lane <= 1'b0;
      req_rob <= '0;
      req_tag <= '0;
    end else begin
      req_valid <= engine_valid || head_valid;
      if (engine_valid) begin
        req_op <= engine_op;
        req_addr <= engine_addr;
        req_way <= engine_way;
        req_lane <= 1'b0;
        req_rob <= '0;
        req_tag <= '0;
      end else if (head_valid) begin
        req_op <= OP_LOOKUP;
        req_addr <= lookup_bucket;
        req_way <= '0;
        req_lane <= lookup_lane;
        req_rob <= lookup_slot;
        req_tag <= lookup_tag;
      end
    end
  end

  // The wide data field has no reset, because it is only read with req_valid.
  always_ff @(posedge clk) begin
    if (engine_valid) begin
      req_data <= engine_data;
    end else if (head_valid) begin
      req_data <= {16'd0, lookup_tag_source, lookup_key};
    end
  end

endmodule
