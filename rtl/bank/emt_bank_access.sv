// SRAM access stages of the bank. Each op meets the bucket SRAM at edge 6, the indirection SRAM at
// edge 7 and the key SRAMs at edge 8, and a write executes at the edge of its own SRAM, so every SRAM
// sees the ops in issue order. A lookup or probe addresses the indirection SRAM from the bucket word it
// has just read and the key SRAMs from the group entry that follows, and the fields that an op does not
// return are cleared as they are captured. Each SRAM is clocked only in its access cycles and keeps its
// address, write and data pins at the last access's values in between, and each stage register is
// clocked only when an op arrives, so the rest of the time it holds what the ungated stage would reload.
module emt_bank_access
  import emt_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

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
  output logic                   bucket_clock,
  output logic                   bucket_enable,
  output logic                   bucket_write,
  output logic [INDEX_W-1:0]     bucket_address,
  output logic [BUCKET_W-1:0]    bucket_write_data,
  input  logic [BUCKET_W-1:0]    bucket_read_data,

  // indirection SRAM
  output logic                   indir_clock,
  output logic                   indir_enable,
  output logic                   indir_write,
  output logic [INDEX_W-1:0]     indir_address,
  output logic [INDIR_W-1:0]     indir_write_data,
  input  logic [INDIR_W-1:0]     indir_read_data,

  // key SRAMs
  output logic [WAYS-1:0]        key_clock,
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

  logic                   bucket_access;
  logic                   bucket_last_write;
  logic [INDEX_W-1:0]     bucket_last_address;

  logic                   stage6_valid;
  logic                   stage6_clock;
  logic [OP_W-1:0]        stage6_op;
  logic [INDEX_W-1:0]     stage6_addr;
  logic [WAY_INDEX_W-1:0] stage6_way;
  logic [SLOT_W-1:0]      stage6_data;
  logic                   stage6_lane;
  logic [ROB_INDEX_W-1:0] stage6_rob;
  logic [TAG_W-1:0]       stage6_tag;
  logic                   stage6_search;
  logic [INDEX_W-1:0]     stage6_indir_address;
  logic                   stage6_indir_write;
  logic [BKT_VEC_W-1:0]   search_vector;
  logic [INDEX_W-1:0]     word_base;
  logic                   group_exists;
  logic [INDEX_W-1:0]     group_word;
  logic                   group_half;
  logic                   indir_access;
  logic [WAYS-1:0]        key_load;

  logic                   stage7_valid;
  logic                   stage7_clock;
  logic [OP_W-1:0]        stage7_op;
  logic [SLOT_W-1:0]      stage7_data;
  logic                   stage7_lane;
  logic [ROB_INDEX_W-1:0] stage7_rob;
  logic [TAG_W-1:0]       stage7_tag;
  logic [BUCKET_W-1:0]    stage7_bucket;
  logic                   stage7_exists;
  logic                   stage7_half;
  logic [WAYS-1:0]        stage7_key_enable;
  logic                   stage7_key_write;
  logic [INDEX_W-1:0]     stage7_key_address;
  logic [GRP_ROW_W-1:0]   group_row;

  logic                   stage8_clock;

  // The SRAM enables are also gated by the reset, because the valid flops are unknown until the
  // first edge in reset. Every clock gate is open in reset, so that each register behind it gets
  // its reset edges.

  // bucket SRAM
  assign bucket_access = in_valid && (in_op inside {OP_LOOKUP, OP_PROBE, OP_READ_BUCKET, OP_WRITE_BUCKET});
  assign bucket_enable = rst_n && bucket_access;

  emt_clock_gate u_bucket_gate (
    .clk         (clk),
    .enable      (!rst_n || bucket_access),
    .test_enable (scan_en),
    .gated_clk   (bucket_clock)
  );

  // The bucket pins come straight from the input register, which follows every op, so the address
  // and write enable are held at the last access's values in between. The data pins carry the
  // data of a write and stand at 0 otherwise.
  assign bucket_write = bucket_enable ? in_op == OP_WRITE_BUCKET : bucket_last_write;
  assign bucket_address = bucket_enable ? in_addr : bucket_last_address;
  assign bucket_write_data = (bucket_enable && in_op == OP_WRITE_BUCKET) ? in_data[BUCKET_W-1:0] : '0;

  always_ff @(posedge bucket_clock) begin
    bucket_last_write <= bucket_write;
    bucket_last_address <= bucket_address;
  end

  // edge 6
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage6_valid <= 1'b0;
    end else begin
      stage6_valid <= in_valid;
    end
  end

  // The op drives the indirection gate's enable, so it stays on the free-running clock.
  always_ff @(posedge clk) begin
    stage6_op <= in_op;
  end

  emt_clock_gate u_stage6_gate (
    .clk         (clk),
    .enable      (!rst_n || in_valid),
    .test_enable (scan_en),
    .gated_clk   (stage6_clock)
  );

  always_ff @(posedge stage6_clock) begin
    stage6_addr <= in_addr;
    stage6_way <= in_way;
    stage6_data <= in_data;
    stage6_lane <= in_lane;
    stage6_rob <= in_rob;
    stage6_tag <= in_tag;
  end

  // group rank
  // Other ops pass the indirection address through the rank adder with an empty vector, which keeps
  // the address select off the end of the path.
  assign stage6_search = stage6_op inside {OP_LOOKUP, OP_PROBE};
  assign search_vector = stage6_search ? bucket_read_data[BKT_VEC_LSB +: BKT_VEC_W] : '0;
  assign word_base = stage6_search ? bucket_read_data[BKT_BASE_LSB +: BKT_BASE_W] : stage6_indir_address;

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
  assign indir_access = stage6_valid && (stage6_search || stage6_op inside {OP_READ_INDIR, OP_WRITE_INDIR});
  assign indir_enable = rst_n && indir_access;

  emt_clock_gate u_indir_gate (
    .clk         (clk),
    .enable      (!rst_n || indir_access),
    .test_enable (scan_en),
    .gated_clk   (indir_clock)
  );

  assign indir_write = stage6_indir_write;
  assign indir_address = group_word;
  assign indir_write_data = (indir_enable && stage6_indir_write) ? stage6_data[INDIR_W-1:0] : '0;

  // indirection address between accesses
  // A search takes its address from the bucket word, so this register follows the address pins in
  // every cycle, and an op that reads or writes a word by address replaces it. Any other op then
  // leaves the pins where the last access put them.
  always_ff @(posedge clk) begin
    if (in_valid && in_op inside {OP_READ_INDIR, OP_WRITE_INDIR}) begin
      stage6_indir_address <= in_addr;
    end else begin
      stage6_indir_address <= indir_address;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_op inside {OP_LOOKUP, OP_PROBE, OP_READ_INDIR, OP_WRITE_INDIR}) begin
      stage6_indir_write <= in_op == OP_WRITE_INDIR;
    end
  end

  // edge 7
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage7_valid <= 1'b0;
    end else begin
      stage7_valid <= stage6_valid;
    end
  end

  emt_clock_gate u_stage7_gate (
    .clk         (clk),
    .enable      (!rst_n || stage6_valid),
    .test_enable (scan_en),
    .gated_clk   (stage7_clock)
  );

  always_ff @(posedge stage7_clock) begin
    stage7_op <= stage6_op;
    stage7_data <= stage6_data;
    stage7_lane <= stage6_lane;
    stage7_rob <= stage6_rob;
    stage7_tag <= stage6_tag;
    stage7_exists <= stage6_search && group_exists;
    stage7_half <= group_half;
  end

  always_ff @(posedge stage7_clock) begin
    if (stage6_search || stage6_op == OP_READ_BUCKET) begin
      stage7_bucket <= bucket_read_data;
    end else begin
      stage7_bucket <= '0;
    end
  end

  // key SRAM enables, registered because the macros sit far from the logic
  for (genvar w = 0; w < WAYS; w++) begin : g_key_enable
    assign key_load[w] = stage6_valid
                      && ((stage6_search && group_exists)
                       || stage6_op inside {OP_READ_ROW, OP_READ_ROW_RAW}
                       || (stage6_op == OP_WRITE_KEY && stage6_way == WAY_INDEX_W'(w)));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage7_key_enable[w] <= 1'b0;
      end else begin
        stage7_key_enable[w] <= key_load[w];
      end
    end
  end

  // key write and address between accesses
  // The key address follows the pins in every cycle like the indirection address, and an op that
  // names its row replaces it.
  always_ff @(posedge clk) begin
    if (|key_load) begin
      stage7_key_write <= stage6_op == OP_WRITE_KEY;
    end
  end

  always_ff @(posedge clk) begin
    if (stage6_valid && stage6_op inside {OP_READ_ROW, OP_READ_ROW_RAW, OP_WRITE_KEY}) begin
      stage7_key_address <= stage6_addr;
    end else begin
      stage7_key_address <= key_address;
    end
  end

  // key SRAMs
  for (genvar w = 0; w < WAYS; w++) begin : g_key_gate
    emt_clock_gate u_key_gate (
      .clk         (clk),
      .enable      (!rst_n || stage7_key_enable[w]),
      .test_enable (scan_en),
      .gated_clk   (key_clock[w])
    );
  end

  assign group_row = stage7_half ? indir_read_data[GRP_W + GRP_ROW_LSB +: GRP_ROW_W]
                                : indir_read_data[GRP_ROW_LSB +: GRP_ROW_W];

  assign key_enable = rst_n ? stage7_key_enable : '0;
  assign key_write = stage7_key_write;
  assign key_address = stage7_exists ? group_row : stage7_key_address;
  assign key_write_data = (|key_enable && stage7_key_write) ? stage7_data : '0;

  // edge 8
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= stage7_valid;
    end
  end

  emt_clock_gate u_stage8_gate (
    .clk         (clk),
    .enable      (!rst_n || stage7_valid),
    .test_enable (scan_en),
    .gated_clk   (stage8_clock)
  );

  always_ff @(posedge stage8_clock) begin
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

  always_ff @(posedge stage8_clock) begin
    if (stage7_exists || stage7_op == OP_READ_INDIR) begin
      indir <= indir_read_data;
    end else begin
      indir <= '0;
    end
  end

endmodule
