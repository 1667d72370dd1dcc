// Lookup and error counters on clk with a snapshot copy on reg_clk. The
// register side raises a request, the clk side copies every counter into a
// snapshot register and acknowledges, and the register side then takes the
// snapshot, which holds still until the next request. Both sides wait a few
// cycles after their own reset so that a handshake cut short by a reset in
// one domain has drained before the next copy (this assumes clk is faster
// than reg_clk).
module emt_counters
  import emt_pkg::*;
#(
  localparam int COUNTERS = 5
) (
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic [BANKS-1:0]           rsp_valid,
  input  logic [BANKS-1:0]           rsp_hit,
  input  logic [BANKS-1:0]           rsp_corrected,
  input  logic [BANKS-1:0]           rsp_uncorrectable,
  input  logic [BANKS-1:0]           rsp_parity,

  input  logic                       reg_clk,
  input  logic                       reg_rst_n,
  output logic [COUNTERS-1:0][31:0]  count_value,
  output logic                       count_ready
);

  // counter order follows the register map from ERR_CORRECTED on
  localparam int CORRECTED = 0;
  localparam int UNCORRECTABLE = 1;
  localparam int PARITY = 2;
  localparam int LOOKUPS = 3;
  localparam int HITS = 4;

  logic [COUNTERS-1:0][BANKS-1:0]  event_bits;
  logic [COUNTERS-1:0][2:0]        event_count;
  logic [COUNTERS-1:0][2:0]        increment;
  logic [COUNTERS-1:0][32:0]       sum;
  logic [COUNTERS-1:0][31:0]       count;
  logic [COUNTERS-1:0][31:0]       snapshot;

  logic                            snapshot_request;
  logic                            request_seen;
  logic                            snapshot_ack;
  logic                            ack_seen;
  logic [4:0]                      core_settle;
  logic [2:0]                      reg_settle;

  // events
  assign event_bits[CORRECTED] = rsp_valid & rsp_corrected;
  assign event_bits[UNCORRECTABLE] = rsp_valid & rsp_uncorrectable;
  assign event_bits[PARITY] = rsp_valid & rsp_parity;
  assign event_bits[LOOKUPS] = rsp_valid;
  assign event_bits[HITS] = rsp_valid & rsp_hit;

  // events per cycle
  always_comb begin
    for (int k = 0; k < COUNTERS; k++) begin
      event_count[k] = '0;
      for (int b = 0; b < BANKS; b++) begin
        event_count[k] = event_count[k] + 3'(event_bits[k][b]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      increment <= '0;
    end else begin
      increment <= event_count;
    end
  end

  // saturating counters
  always_comb begin
    for (int k = 0; k < COUNTERS; k++) begin
      sum[k] = {1'b0, count[k]} + 33'(increment[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      for (int k = 0; k < COUNTERS; k++) begin
        count[k] <= sum[k][32] ? '1 : sum[k][31:0];
      end
    end
  end

  // clk side of the snapshot handshake
  emt_sync u_sync_snapshot_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (snapshot_request),
    .q     (request_seen)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_settle <= '0;
      snapshot_ack <= 1'b0;
    end else begin
      if (core_settle != '1) begin
        core_settle <= core_settle + 5'd1;
      end
      snapshot_ack <= request_seen && (core_settle == '1);
    end
  end

  always_ff @(posedge clk) begin
    if (request_seen && !snapshot_ack && (core_settle == '1)) begin
      snapshot <= count;
    end
  end

  // register side of the snapshot handshake
  emt_sync u_sync_snapshot_ack (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (snapshot_ack),
    .q     (ack_seen)
  );

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_settle <= '0;
      snapshot_request <= 1'b0;
      count_ready <= 1'b0;
    end else begin
      if (reg_settle != '1) begin
        reg_settle <= reg_settle + 3'd1;
      end
      if (reg_settle == '1 && !snapshot_request && !ack_seen) begin
        snapshot_request <= 1'b1;
      end
      if (snapshot_request && ack_seen) begin
        snapshot_request <= 1'b0;
        count_ready <= 1'b1;
      end
    end
  end

  // the copy is read only once count_ready is set, so it needs no reset
  always_ff @(posedge reg_clk) begin
    if (snapshot_request && ack_seen) begin
      count_value <= snapshot;
    end
  end

endmodule
