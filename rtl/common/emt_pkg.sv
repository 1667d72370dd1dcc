// Badger-EMT shared widths, field positions and op codes
package emt_pkg;

  // sizing
  localparam int WAYS = 4;
  localparam int BANKS = 4;
  localparam int LANES = 2;
  localparam int ROB_DEPTH = 32;
  localparam int MAX_KEYS = 8;

  // key and hash
  localparam int KEY_W = 96;
  localparam int RESULT_W = 24;
  localparam int TAG_W = 8;
  localparam int TAGSRC_W = 16;
  localparam int CRC_POLY_REFLECTED = 32'h82F63B78;

  // bucket word
  localparam int BUCKET_W = 34;
  localparam int BKT_VEC_LSB = 0;
  localparam int BKT_WIDTH_LSB = 16;
  localparam int BKT_OFFSET_LSB = 19;
  localparam int BKT_BASE_LSB = 21;
  localparam int BKT_COUNT_LSB = 29;
  localparam int BKT_PARITY = 33;

  // group entry and indirection word
  localparam int INDIR_W = 32;
  localparam int GRP_W = 16;
  localparam int GRP_ROW_LSB = 0;
  localparam int GRP_VALID_LSB = 8;
  localparam int GRP_VALID_W = 6;
  localparam int GRP_PARITY = 15;

  // key slot
  localparam int SLOT_W = 128;
  localparam int SLOT_DATA_W = 120;
  localparam int SLOT_CHECK_LSB = 120;
  localparam int ROW_W = WAYS * SLOT_W;

  // bank request ops
  typedef enum logic [3:0] {
    OP_LOOKUP       = 4'd0,
    OP_PROBE        = 4'd1,
    OP_READ_BUCKET  = 4'd2,
    OP_READ_INDIR   = 4'd3,
    OP_READ_ROW     = 4'd4,
    OP_READ_ROW_RAW = 4'd5,
    OP_WRITE_BUCKET = 4'd6,
    OP_WRITE_INDIR  = 4'd7,
    OP_WRITE_KEY    = 4'd8
  } bank_op_e;

  // register port
  localparam int REG_ADDR_W = 6;
  localparam int REG_KEY0 = 'h00;
  localparam int REG_KEY1 = 'h01;
  localparam int REG_KEY2 = 'h02;
  localparam int REG_CMD = 'h03;
  localparam int REG_RAW_WDATA0 = 'h04;
  localparam int REG_RAW_RDATA0 = 'h08;
  localparam int REG_PUSHED = 'h0C;
  localparam int REG_COMPLETED = 'h0D;
  localparam int REG_STATUS = 'h0E;
  localparam int REG_LAST_RESULT = 'h0F;
  localparam int REG_ERR_CORRECTED = 'h10;
  localparam int REG_ERR_UNCORRECTABLE = 'h11;
  localparam int REG_ERR_PARITY = 'h12;
  localparam int REG_LOOKUPS = 'h13;
  localparam int REG_HITS = 'h14;
  localparam int REG_CONTROL = 'h15;

  // commands
  localparam int CMD_W = 128;
  localparam int CMD_OPCODE_LSB = 124;
  localparam logic [3:0] CMD_INSERT = 4'd1;
  localparam logic [3:0] CMD_CLEAR = 4'd2;
  localparam logic [3:0] CMD_RAW_READ = 4'd3;
  localparam logic [3:0] CMD_RAW_WRITE = 4'd4;
  localparam int QUEUE_DEPTH = 64;

  // raw address
  localparam int RAW_INDEX_LSB = 0;
  localparam int RAW_MEM_LSB = 8;
  localparam int RAW_BANK_LSB = 12;
  localparam logic [3:0] RAW_MEM_BUCKET = 4'd0;
  localparam logic [3:0] RAW_MEM_INDIR = 4'd1;
  localparam logic [3:0] RAW_MEM_WAY0 = 4'd2;

  // command result codes
  localparam logic [2:0] RES_INSERTED = 3'd0;
  localparam logic [2:0] RES_UPDATED = 3'd1;
  localparam logic [2:0] RES_OVERFLOW = 3'd2;
  localparam logic [2:0] RES_NO_SPACE = 3'd3;
  localparam logic [2:0] RES_BAD_WORD = 3'd4;
  localparam logic [2:0] RES_CLEARED = 3'd5;
  localparam logic [2:0] RES_RAW_DONE = 3'd6;
  localparam logic [2:0] RES_DISCARDED = 3'd7;

  // scan chains per level
  localparam int TOP_CHAINS = 16;
  localparam int BANK_CHAINS = 2;
  localparam int FRONTEND_CHAINS = 6;

  // bank ports and word fields
  localparam int OP_W = 4;
  localparam int INDEX_W = 8;
  localparam int WAY_INDEX_W = 3;
  localparam int ROB_INDEX_W = 5;
  localparam int BKT_VEC_W = 16;
  localparam int BKT_WIDTH_W = 3;
  localparam int BKT_OFFSET_W = 2;
  localparam int BKT_BASE_W = 8;
  localparam int GRP_ROW_W = 8;
  localparam int SLOT_RESULT_LSB = 96;
  localparam int SLOT_CORRECTED = 120;
  localparam int SLOT_UNCORRECTABLE = 121;
  localparam int CHECK_W = 8;

endpackage
