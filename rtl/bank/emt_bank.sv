// Bank partition: one bucket SRAM, one indirection SRAM and WAYS key SRAMs with their lookup pipeline.
// Every op passes the input register (edge 5), the three SRAM stages (edges 6 to 8), the raw and
// corrected key registers (edges 9 and 10) and the output register (edge 11). Lookups answer on rsp_*,
// and every other op answers once on the read-back chain, which also carries the east neighbour's
// responses through to the west.
module emt_bank
  import emt_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // requests
  input  logic                   req_valid,
  input  logic [OP_W-1:0]        req_op,
  input  logic [INDEX_W-1:0]     req_addr,
  input  logic [WAY_INDEX_W-1:0] req_way,
  input  logic [SLOT_W-1:0]      req_data,
  input  logic                   req_lane,
  input  logic [ROB_INDEX_W-1:0] req_rob,
  input  logic [TAG_W-1:0]       req_tag,

  // lookup responses
  output logic                   rsp_valid,
  output logic                   rsp_lane,
  output logic [ROB_INDEX_W-1:0] rsp_rob,
  output logic [TAG_W-1:0]       rsp_tag,
  output logic                   rsp_hit,
  output logic                   rsp_error,
  output logic [RESULT_W-1:0]    rsp_result,
  output logic                   rsp_corrected,
  output logic                   rsp_uncorrectable,
  output logic                   rsp_parity,

  // read-back from the east
  input  logic                   rb_in_valid,
  input  logic [OP_W-1:0]        rb_in_op,
  input  logic                   rb_in_hit,
  input  logic [WAY_INDEX_W-1:0] rb_in_way,
  input  logic                   rb_in_half,
  input  logic [BUCKET_W-1:0]    rb_in_bucket,
  input  logic [INDIR_W-1:0]     rb_in_indir,
  input  logic [ROW_W-1:0]       rb_in_row,

  // read-back to the west
  output logic                   rb_out_valid,
  output logic [OP_W-1:0]        rb_out_op,
  output logic                   rb_out_hit,
  output logic [WAY_INDEX_W-1:0] rb_out_way,
  output logic                   rb_out_half,
  output logic [BUCKET_W-1:0]    rb_out_bucket,
  output logic [INDIR_W-1:0]     rb_out_indir,
  output logic [ROW_W-1:0]       rb_out_row,

  // scan, stitched after placement
  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [BANK_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [BANK_CHAINS-1:0] scan_out
);

  logic                   in_valid;
  logic [OP_W-1:0]        in_op;
  logic [INDEX_W-1:0]     in_addr;
  logic [WAY_INDEX_W-1:0] in_way;
  logic [SLOT_W-1:0]      in_data;
  logic                   in_lane;
  logic [ROB_INDEX_W-1:0] in_rob;
  logic [TAG_W-1:0]       in_tag;

  logic                        bucket_clock;
  logic                        bucket_enable;
  logic                        bucket_write;
  logic [INDEX_W-1:0]          bucket_address;
  logic [BUCKET_W-1:0]         bucket_write_data;
  logic [BUCKET_W-1:0]         bucket_read_data;
  logic                        indir_clock;
  logic                        indir_enable;
  logic                        indir_write;
  logic [INDEX_W-1:0]          indir_address;
  logic [INDIR_W-1:0]          indir_write_data;
  logic [INDIR_W-1:0]          indir_read_data;
  logic [WAYS-1:0]             key_clock;
  logic [WAYS-1:0]             key_enable;
  logic                        key_write;
  logic [INDEX_W-1:0]          key_address;
  logic [SLOT_W-1:0]           key_write_data;
  logic [WAYS-1:0][SLOT_W-1:0] key_read_data;

  logic                   stage8_valid;
  logic [OP_W-1:0]        stage8_op;
  logic                   stage8_lane;
  logic [ROB_INDEX_W-1:0] stage8_rob;
  logic [TAG_W-1:0]       stage8_tag;
  logic [KEY_W-1:0]       stage8_key;
  logic [BUCKET_W-1:0]    stage8_bucket;
  logic                   stage8_bucket_bad;
  logic                   stage8_exists;
  logic                   stage8_half;
  logic [INDIR_W-1:0]     stage8_indir;

  logic                        stage10_valid;
  logic [OP_W-1:0]             stage10_op;
  logic                        stage10_lane;
  logic [ROB_INDEX_W-1:0]      stage10_rob;
  logic [TAG_W-1:0]            stage10_tag;
  logic [KEY_W-1:0]            stage10_key;
  logic [BUCKET_W-1:0]         stage10_bucket;
  logic                        stage10_bucket_bad;
  logic                        stage10_exists;
  logic                        stage10_half;
  logic [INDIR_W-1:0]          stage10_indir;
  logic                        stage10_entry_bad;
  logic [WAYS-1:0]             stage10_way_valid;
  logic [WAYS-1:0][SLOT_W-1:0] stage10_row;

  logic                        own_valid;
  logic [OP_W-1:0]             own_op;
  logic                        own_hit;
  logic [WAY_INDEX_W-1:0]      own_way;
  logic                        own_half;
  logic [BUCKET_W-1:0]         own_bucket;
  logic [INDIR_W-1:0]          own_indir;
  logic [WAYS-1:0][SLOT_W-1:0] own_row;

  // reset pin register
  // The reset arrives from the top like any other partition input, so it is registered next to its
  // pin and the bank's own tree of reset loads starts from this flop.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // input register
  emt_bank_input u_input (
    .clk       (clk),
    .rst_n     (reset_n),
    .req_valid (req_valid),
    .req_op    (req_op),
    .req_addr  (req_addr),
    .req_way   (req_way),
    .req_data  (req_data),
    .req_lane  (req_lane),
    .req_rob   (req_rob),
    .req_tag   (req_tag),
    .valid     (in_valid),
    .op        (in_op),
    .addr      (in_addr),
    .way       (in_way),
    .data      (in_data),
    .lane      (in_lane),
    .rob       (in_rob),
    .tag       (in_tag)
  );

  // SRAM stages
  emt_bank_access u_access (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .in_valid          (in_valid),
    .in_op             (in_op),
    .in_addr           (in_addr),
    .in_way            (in_way),
    .in_data           (in_data),
    .in_lane           (in_lane),
    .in_rob            (in_rob),
    .in_tag            (in_tag),
    .bucket_clock      (bucket_clock),
    .bucket_enable     (bucket_enable),
    .bucket_write      (bucket_write),
    .bucket_address    (bucket_address),
    .bucket_write_data (bucket_write_data),
    .bucket_read_data  (bucket_read_data),
    .indir_clock       (indir_clock),
    .indir_enable      (indir_enable),
    .indir_write       (indir_write),
    .indir_address     (indir_address),
    .indir_write_data  (indir_write_data),
    .indir_read_data   (indir_read_data),
    .key_clock         (key_clock),
    .key_enable        (key_enable),
    .key_write         (key_write),
    .key_address       (key_address),
    .key_write_data    (key_write_data),
    .valid             (stage8_valid),
    .op                (stage8_op),
    .lane              (stage8_lane),
    .rob               (stage8_rob),
    .tag               (stage8_tag),
    .key               (stage8_key),
    .bucket            (stage8_bucket),
    .bucket_bad        (stage8_bucket_bad),
    .exists            (stage8_exists),
    .half              (stage8_half),
    .indir             (stage8_indir)
  );

  // SRAMs, each on the gated clock of its own accesses
  emt_sram_bucket u_bucket_sram (
    .clk          (bucket_clock),
    .enable       (bucket_enable),
    .write_enable (bucket_write),
    .address      (bucket_address),
    .write_data   (bucket_write_data),
    .read_data    (bucket_read_data)
  );

  emt_sram_indir u_indir_sram (
    .clk          (indir_clock),
    .enable       (indir_enable),
    .write_enable (indir_write),
    .address      (indir_address),
    .write_data   (indir_write_data),
    .read_data    (indir_read_data)
  );

  for (genvar w = 0; w < WAYS; w++) begin : g_key
    emt_sram_key u_key_sram (
      .clk          (key_clock[w]),
      .enable       (key_enable[w]),
      .write_enable (key_write),
      .address      (key_address),
      .write_data   (key_write_data),
      .read_data    (key_read_data[w])
    );
  end

  // raw and corrected words
  emt_bank_correct u_correct (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .in_valid      (stage8_valid),
    .in_op         (stage8_op),
    .in_lane       (stage8_lane),
    .in_rob        (stage8_rob),
    .in_tag        (stage8_tag),
    .in_key        (stage8_key),
    .in_bucket     (stage8_bucket),
    .in_bucket_bad (stage8_bucket_bad),
    .in_exists     (stage8_exists),
    .in_half       (stage8_half),
    .in_indir      (stage8_indir),
    .key_read_data (key_read_data),
    .valid         (stage10_valid),
    .op            (stage10_op),
    .lane          (stage10_lane),
    .rob           (stage10_rob),
    .tag           (stage10_tag),
    .key           (stage10_key),
    .bucket        (stage10_bucket),
    .bucket_bad    (stage10_bucket_bad),
    .exists        (stage10_exists),
    .half          (stage10_half),
    .indir         (stage10_indir),
    .entry_bad     (stage10_entry_bad),
    .way_valid     (stage10_way_valid),
    .row           (stage10_row)
  );

  // compares and lookup output
  emt_bank_compare u_compare (
    .clk               (clk),
    .rst_n             (reset_n),
    .in_valid          (stage10_valid),
    .in_op             (stage10_op),
    .in_lane           (stage10_lane),
    .in_rob            (stage10_rob),
    .in_tag            (stage10_tag),
    .in_key            (stage10_key),
    .in_bucket         (stage10_bucket),
    .in_bucket_bad     (stage10_bucket_bad),
    .in_exists         (stage10_exists),
    .in_half           (stage10_half),
    .in_indir          (stage10_indir),
    .in_entry_bad      (stage10_entry_bad),
    .in_way_valid      (stage10_way_valid),
    .in_row            (stage10_row),
    .rsp_valid         (rsp_valid),
    .rsp_lane          (rsp_lane),
    .rsp_rob           (rsp_rob),
    .rsp_tag           (rsp_tag),
    .rsp_hit           (rsp_hit),
    .rsp_error         (rsp_error),
    .rsp_result        (rsp_result),
    .rsp_corrected     (rsp_corrected),
    .rsp_uncorrectable (rsp_uncorrectable),
    .rsp_parity        (rsp_parity),
    .own_valid         (own_valid),
    .own_op            (own_op),
    .own_hit           (own_hit),
    .own_way           (own_way),
    .own_half          (own_half),
    .own_bucket        (own_bucket),
    .own_indir         (own_indir),
    .own_row           (own_row)
  );

  // read-back chain
  emt_bank_readback u_readback (
    .clk           (clk),
    .rst_n         (reset_n),
    .own_valid     (own_valid),
    .own_op        (own_op),
    .own_hit       (own_hit),
    .own_way       (own_way),
    .own_half      (own_half),
    .own_bucket    (own_bucket),
    .own_indir     (own_indir),
    .own_row       (own_row),
    .rb_in_valid   (rb_in_valid),
    .rb_in_op      (rb_in_op),
    .rb_in_hit     (rb_in_hit),
    .rb_in_way     (rb_in_way),
    .rb_in_half    (rb_in_half),
    .rb_in_bucket  (rb_in_bucket),
    .rb_in_indir   (rb_in_indir),
    .rb_in_row     (rb_in_row),
    .rb_out_valid  (rb_out_valid),
    .rb_out_op     (rb_out_op),
    .rb_out_hit    (rb_out_hit),
    .rb_out_way    (rb_out_way),
    .rb_out_half   (rb_out_half),
    .rb_out_bucket (rb_out_bucket),
    .rb_out_indir  (rb_out_indir),
    .rb_out_row    (rb_out_row)
  );

  // scan
  assign scan_out = '0;

endmodule
