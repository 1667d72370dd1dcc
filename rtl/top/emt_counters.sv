// Lookup and error counters on clk with a snapshot copy on reg_clk. The
// register side raises a request, the clk side copies every counter into a
// snapshot register and acknowledges, and the register side then takes the
// snapshot, which holds still until the next request. Both sides wait a few
// cycles after their own reset so that a handshake cut short by a reset in
// one domain has drained before the next copy (this assumes clk is faster
// than reg_clk). From a core reset until the clk side has settled again the
// register side holds its copy at 0 and answers reads without waiting.
module emt_counters
  import emt_pkg::*;
#(
  localparam int COUNTERS = 5
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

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
  logic [32:0]                     sum [COUNTERS];
  logic [31:0]                     count [COUNTERS];
  logic [COUNTERS-1:0][31:0]       snapshot;

  logic                            snapshot_request;
  logic                            request_seen;
  logic                            snapshot_ack;
  logic                            ack_seen;
  logic [4:0]                      core_settle;
  logic                            core_settling;
  logic                            core_settling_seen;
  logic [2:0]                      reg_settle;
  logic [COUNTERS-1:0]             count_clk;
  logic                            snapshot_clk;
  logic                            copy_clk;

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

  // saturating counters, each clocked only when it has events
  for (genvar k = 0; k < COUNTERS; k++) begin : g_count
    logic [31:0] total;

    assign sum[k] = {1'b0, total} + 33'(increment[k]);

    emt_clock_gate u_count_gate (
      .clk         (clk),
      .enable      (!rst_n || (|increment[k])),
      .test_enable (scan_en),
      .gated_clk   (count_clk[k])
    );

    always_ff @(posedge count_clk[k]) begin
      if (!rst_n) begin
        total <= '0;
      end else begin
        total <= sum[k][32] ? '1 : sum[k][31:0];
      end
    end

    assign count[k] = total;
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
      core_settling <= 1'b1;
      snapshot_ack <= 1'b0;
    end else begin
      if (core_settle != '1) begin
        core_settle <= core_settle + 5'd1;
      end
      core_settling <= (core_settle != '1);
      snapshot_ack <= request_seen && (core_settle == '1);
    end
  end

  // snapshot clock
  // The enable leaves out the settle count so that it comes from two flops.
  emt_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (!rst_n || (request_seen && !snapshot_ack)),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (request_seen && !snapshot_ack && (core_settle == '1)) begin
      for (int k = 0; k < COUNTERS; k++) begin
        snapshot[k] <= count[k];
      end
    end
  end

  // register side of the snapshot handshake
  emt_sync u_sync_snapshot_ack (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (snapshot_ack),
    .q     (ack_seen)
  );

  // The flag stretches a core reset of any length over the settle wait, and its copy has no reset,
  // so that it lasts through a register reset.
  emt_sync u_sync_core_settling (
    .clk   (reg_clk),
    .rst_n (1'b1),
    .d     (core_settling),
    .q     (core_settling_seen)
  );

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_settle <= '0;
      snapshot_request <= 1'b0;
    end else begin
      if (reg_settle != '1) begin
        reg_settle <= reg_settle + 3'd1;
      end
      if (reg_settle == '1 && !snapshot_request && !ack_seen) begin
        snapshot_request <= 1'b1;
      end
      if (snapshot_request && ack_seen) begin
        snapshot_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge reg_clk) begin
    if (core_settling_seen) begin
      count_ready <= 1'b1;
    end else if (!reg_rst_n) begin
      count_ready <= 1'b0;
    end else if (snapshot_request && ack_seen) begin
      count_ready <= 1'b1;
    end
  end

  // register side copy, cleared while the clk side settles and otherwise
  // read only once count_ready is set
  emt_clock_gate u_copy_gate (
    .clk         (reg_clk),
    .enable      (!reg_rst_n || core_settling_seen || (snapshot_request && ack_seen)),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  // The copy keeps its own load condition, so the crossing stays qualified by
  // the synchronised acknowledge while a reset holds the gate open.
  always_ff @(posedge copy_clk) begin
    if (core_settling_seen) begin
      count_value <= '0;
    end else if (snapshot_request && ack_seen) begin
      count_value <= snapshot;
    end
  end

endmodule
