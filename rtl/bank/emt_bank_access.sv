// SRAM access stages of the bank. Each op meets the bucket SRAM at edge 6, the indirection SRAM at
// edge 7 and the key SRAMs at edge 8, and a write executes at the edge of its own SRAM, so every SRAM
// sees the ops in issue order. A lookup or probe addresses the indirection SRAM from the bucket word it
// has just read and the key SRAMs from the group entry that follows, and the fields that an op does not
// return are cleared as they are captured.
module emt_bank_access
  import emt_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // input register
  input  logic                   in_valid,
  input  logic [OP_W-1:0]        in_op,
  input  logic [INDEX_W-1:0]     in_addr,
  input  logic [WAY_INDEX_W-1:0] in_way,
  input  logic [SLOT_W-1:0]      in_data,
  input  logic                   in_lane,
  input  logic [ROB_INDEX_W-1:0] in_rob,
  input  logic [TAG_W-1:0]       in_tag,

  // bucket SRAM
  output logic                   bucket_enable,
  output logic                   bucket_write,
  output logic [INDEX_W-1:0]     bucket_address,
  output logic [BUCKET_W-1:0]    bucket_write_data,
  input  logic [BUCKET_W-1:0]    bucket_read_data,

  // indirection SRAM
  output logic                   indir_enable,
  output logic                   indir_write,
  output logic [INDEX_W-1:0]     indir_address,
  output logic [INDIR_W-1:0]     indir_write_data,
  input  logic [INDIR_W-1:0]     indir_read_data,

  // key SRAMs
  output logic [WAYS-1:0]        key_enable,
  output logic                   key_write,
  output logic [INDEX_W-1:0]     key_address,
  output logic [SLOT_W-1:0]      key_write_data,

  // edge 8 state
  output logic                   valid,
  output logic [OP_W-1:0]        op,
  output logic                   lane,
  output logic [ROB_INDEX_W-1:0] rob,
  output logic [TAG_W-1:0]       tag,
  output logic [KEY_W-1:0]       key,
  output logic [BUCKET_W-1:0]    bucket,
  output logic                   bucket_bad,
  output logic                   exists,
  output logic                   half,
  output logic [INDIR_W-1:0]     indir
);

  logic                   stage6_valid;
  logic [OP_W-1:0]        stage6_op;
  logic [INDEX_W-1:0]     stage6_addr;
  logic [WAY_INDEX_W-1:0] stage6_way;
  logic [SLOT_W-1:0]      stage6_data;
  logic                   stage6_lane;
  logic [ROB_INDEX_W-1:0] stage6_rob;
  logic [TAG_W-1:0]       stage6_tag;
  logic                   stage6_search;
  logic [BKT_VEC_W-1:0]   search_vector;
  logic [INDEX_W-1:0]     word_base;
  logic                   group_exists;
  logic [INDEX_W-1:0]     group_word;
  logic                   group_half;

  logic                   stage7_valid;
  logic [OP_W-1:0]        stage7_op;
  logic [INDEX_W-1:0]     stage7_addr;
  logic [SLOT_W-1:0]      stage7_data;
  logic                   stage7_lane;
  logic [ROB_INDEX_W-1:0] stage7_rob;
  logic [TAG_W-1:0]       stage7_tag;
  logic [BUCKET_W-1:0]    stage7_bucket;
  logic                   stage7_exists;
  logic                   stage7_half;
  logic                   stage7_search;
  logic [WAYS-1:0]        stage7_key_enable;
  logic                   stage7_key_write;
  logic [GRP_ROW_W-1:0]   group_row;

  // The SRAM enables are also gated by the reset, because the valid flops are unknown until the
  // first edge in reset.

  // bucket SRAM
  assign bucket_enable = rst_n && in_valid && (in_op inside {OP_LOOKUP, OP_PROBE, OP_READ_BUCKET, OP_WRITE_BUCKET});
  assign bucket_write = in_op == OP_WRITE_BUCKET;
  assign bucket_address = in_addr;
  assign bucket_write_data = in_data[BUCKET_W-1:0];

  // edge 6
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage6_valid <= 1'b0;
    end else begin
      stage6_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage6_op <= in_op;
    stage6_addr <= in_addr;
    stage6_way <= in_way;
    stage6_data <= in_data;
    stage6_lane <= in_lane;
    stage6_rob <= in_rob;
    stage6_tag <= in_tag;
  end

  // group rank
  // Other ops pass their own address through the rank adder with an empty vector, which keeps the
  // address select off the end of the path.
  assign stage6_search = stage6_op inside {OP_LOOKUP, OP_PROBE};
  assign search_vector = stage6_search ? bucket_read_data[BKT_VEC_LSB +: BKT_VEC_W] : '0;
  assign word_base = stage6_search ? bucket_read_data[BKT_BASE_LSB +: BKT_BASE_W] : stage6_addr;

  emt_bank_rank u_rank (
    .vector     (search_vector),
    .tag_select ({bucket_read_data[BKT_OFFSET_LSB +: BKT_OFFSET_W], bucket_read_data[BKT_WIDTH_LSB +: BKT_WIDTH_W]}),
    .base       (word_base),
    .tag_source (stage6_data[KEY_W +: TAGSRC_W]),
    .exists     (group_exists),
    .word       (group_word),
    .half       (group_half)
  );

  // indirection SRAM
  assign indir_enable = rst_n && stage6_valid && (stage6_search || stage6_op inside {OP_READ_INDIR, OP_WRITE_INDIR});
  assign indir_write = stage6_op == OP_WRITE_INDIR;
  assign indir_address = group_word;
  assign indir_write_data = stage6_data[INDIR_W-1:0];

  // edge 7
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage7_valid <= 1'b0;
    end else begin
      stage7_valid <= stage6_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage7_op <= stage6_op;
    stage7_addr <= stage6_addr;
    stage7_data <= stage6_data;
    stage7_lane <= stage6_lane;
    stage7_rob <= stage6_rob;
    stage7_tag <= stage6_tag;
    stage7_exists <= stage6_search && group_exists;
    stage7_half <= group_half;
    stage7_search <= stage6_search;
    stage7_key_write <= stage6_op == OP_WRITE_KEY;
  end

  // key SRAM enables, registered because the macros sit far from the logic
  for (genvar w = 0; w < WAYS; w++) begin : g_key_enable
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage7_key_enable[w] <= 1'b0;
      end else begin
        stage7_key_enable[w] <= stage6_valid
                             && ((stage6_search && group_exists)
                              || stage6_op inside {OP_READ_ROW, OP_READ_ROW_RAW}
                              || (stage6_op == OP_WRITE_KEY && stage6_way == WAY_INDEX_W'(w)));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage6_search || stage6_op == OP_READ_BUCKET) begin
      stage7_bucket <= bucket_read_data;
    end else begin
      stage7_bucket <= '0;
    end
  end

  // key SRAMs
  assign group_row = stage7_half ? indir_read_data[GRP_W + GRP_ROW_LSB +: GRP_ROW_W]
                                : indir_read_data[GRP_ROW_LSB +: GRP_ROW_W];

  assign key_enable = rst_n ? stage7_key_enable : '0;
  assign key_write = stage7_key_write;
  assign key_address = stage7_search ? group_row : stage7_addr;
  assign key_write_data = stage7_data;

  // edge 8
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= stage7_valid;
    end
  end

  always_ff @(posedge clk) begin
    op <= stage7_op;
    lane <= stage7_lane;
    rob <= stage7_rob;
    tag <= stage7_tag;
    key <= stage7_data[KEY_W-1:0];
    bucket <= stage7_bucket;
    bucket_bad <= ^stage7_bucket;
    exists <= stage7_exists;
    half <= stage7_exists && stage7_half;
  end

  always_ff @(posedge clk) begin
    if (stage7_exists || stage7_op == OP_READ_INDIR) begin
      indir <= indir_read_data;
    end else begin
      indir <= '0;
    end
  end

endmodule
