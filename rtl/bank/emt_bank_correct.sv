// Raw key words and their ECC correction (edges 9 and 10). The group entry of a lookup or probe is
// selected and checked at edge 9, and every way's slot is corrected at edge 10. A raw row read keeps
// the stored words, and an op that returns no row gets zeros.
module emt_bank_correct
  import emt_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // edge 8 state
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

  // key SRAMs
  input  logic [WAYS-1:0][SLOT_W-1:0] key_read_data,

  // edge 10 state
  output logic                        valid,
  output logic [OP_W-1:0]             op,
  output logic                        lane,
  output logic [ROB_INDEX_W-1:0]      rob,
  output logic [TAG_W-1:0]            tag,
  output logic [KEY_W-1:0]            key,
  output logic [BUCKET_W-1:0]         bucket,
  output logic                        bucket_bad,
  output logic                        exists,
  output logic                        half,
  output logic [INDIR_W-1:0]          indir,
  output logic                        entry_bad,
  output logic [WAYS-1:0]             way_valid,
  output logic [WAYS-1:0][SLOT_W-1:0] row
);

  logic [GRP_W-1:0] entry;

  logic                        stage9_valid;
  logic                        stage9_clock;
  logic [OP_W-1:0]             stage9_op;
  logic                        stage9_lane;
  logic [ROB_INDEX_W-1:0]      stage9_rob;
  logic [TAG_W-1:0]            stage9_tag;
  logic [KEY_W-1:0]            stage9_key;
  logic [BUCKET_W-1:0]         stage9_bucket;
  logic                        stage9_bucket_bad;
  logic                        stage9_exists;
  logic                        stage9_half;
  logic [INDIR_W-1:0]          stage9_indir;
  logic                        stage9_entry_bad;
  logic [WAYS-1:0]             stage9_way_valid;
  logic [WAYS-1:0][SLOT_W-1:0] stage9_raw;
  logic                        keep_corrected;
  logic                        keep_raw;
  logic                        stage10_clock;

  // group entry
  assign entry = in_half ? in_indir[GRP_W +: GRP_W] : in_indir[0 +: GRP_W];

  // edge 9
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage9_valid <= 1'b0;
    end else begin
      stage9_valid <= in_valid;
    end
  end

  emt_clock_gate u_stage9_gate (
    .clk         (clk),
    .enable      (!rst_n || in_valid),
    .test_enable (scan_en),
    .gated_clk   (stage9_clock)
  );

  always_ff @(posedge stage9_clock) begin
    stage9_op <= in_op;
    stage9_lane <= in_lane;
    stage9_rob <= in_rob;
    stage9_tag <= in_tag;
    stage9_key <= in_key;
    stage9_bucket <= in_bucket;
    stage9_bucket_bad <= in_bucket_bad;
    stage9_exists <= in_exists;
    stage9_half <= in_half;
    stage9_indir <= in_indir;
    stage9_entry_bad <= ^entry;
    stage9_way_valid <= entry[GRP_VALID_LSB +: WAYS];
    stage9_raw <= key_read_data;
  end

  // edge 10 clock
  emt_clock_gate u_stage10_gate (
    .clk         (clk),
    .enable      (!rst_n || stage9_valid),
    .test_enable (scan_en),
    .gated_clk   (stage10_clock)
  );

  // corrected rows at edge 10
  assign keep_corrected = stage9_exists || stage9_op == OP_READ_ROW;
  assign keep_raw = stage9_op == OP_READ_ROW_RAW;

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    logic [SLOT_DATA_W-1:0] data;
    logic                   corrected;
    logic                   uncorrectable;
    logic [SLOT_W-1:0]      decoded;

    emt_ecc_decode u_decode (
      .slot          (stage9_raw[w]),
      .data          (data),
      .corrected     (corrected),
      .uncorrectable (uncorrectable)
    );

    assign decoded = {{(SLOT_W - SLOT_UNCORRECTABLE - 1){1'b0}}, uncorrectable, corrected, data};

    always_ff @(posedge stage10_clock) begin
      if (keep_raw) begin
        row[w] <= stage9_raw[w];
      end else if (keep_corrected) begin
        row[w] <= decoded;
      end else begin
        row[w] <= '0;
      end
    end
  end

  // edge 10 state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= stage9_valid;
    end
  end

  // The op is too few flops for a gate of its own.
  always_ff @(posedge clk) begin
    op <= stage9_op;
  end

  always_ff @(posedge stage10_clock) begin
    lane <= stage9_lane;
    rob <= stage9_rob;
    tag <= stage9_tag;
    key <= stage9_key;
    bucket <= stage9_bucket;
    bucket_bad <= stage9_bucket_bad;
    exists <= stage9_exists;
    half <= stage9_half;
    indir <= stage9_indir;
    entry_bad <= stage9_entry_bad;
    way_valid <= stage9_way_valid;
  end

endmodule
