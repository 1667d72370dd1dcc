// One register stage on a bank's response bus and error events
module emt_bay_response
  import emt_pkg::*;
#(
  parameter logic GATED = 1'b0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   scan_en,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                   in_valid,
  input  logic                   in_lane,
  input  logic [ROB_INDEX_W-1:0] in_rob,
  input  logic [TAG_W-1:0]       in_tag,
  input  logic                   in_hit,
  input  logic                   in_error,
  input  logic [RESULT_W-1:0]    in_result,
  input  logic                   in_corrected,
  input  logic                   in_uncorrectable,
  input  logic                   in_parity,

  output logic                   out_valid,
  output logic                   out_lane,
  output logic [ROB_INDEX_W-1:0] out_rob,
  output logic [TAG_W-1:0]       out_tag,
  output logic                   out_hit,
  output logic                   out_error,
  output logic [RESULT_W-1:0]    out_result,
  output logic                   out_corrected,
  output logic                   out_uncorrectable,
  output logic                   out_parity
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // slot address, never gated because it drives the reorder buffers' clock enables
  always_ff @(posedge clk) begin
    out_lane <= in_lane;
    out_rob <= in_rob;
  end

  // payload clock, gated behind a register stage by its valid
  logic payload_clk;

  if (GATED) begin : g_gated
    emt_clock_gate u_payload_gate (
      .clk         (clk),
      .enable      (!rst_n || in_valid),
      .test_enable (scan_en),
      .gated_clk   (payload_clk)
    );
  end else begin : g_open
    assign payload_clk = clk;
  end

  // payload, qualified by out_valid
  always_ff @(posedge payload_clk) begin
    out_tag <= in_tag;
    out_hit <= in_hit;
    out_error <= in_error;
    out_result <= in_result;
    out_corrected <= in_corrected;
    out_uncorrectable <= in_uncorrectable;
    out_parity <= in_parity;
  end

endmodule
