// Badger-EMT top. The frontend dispatches lookups and engine ops to four banks,
// to banks 2 and 3 through a north bay register, and the lookup responses come
// back, from banks 2 and 3 through a south bay register, into landing registers
// in front of one reorder buffer per lane. The register port on reg_clk fills
// the insert queue and reads the counters.
module emt_top
  import emt_pkg::*;
(
  input  logic                  clk,
  input  logic                  reg_clk,
  input  logic                  rst_n,
  input  logic                  reg_rst_n,

  // lookup lanes
  input  logic                  lkp0_valid,
  output logic                  lkp0_ready,
  input  logic [KEY_W-1:0]      lkp0_key,
  input  logic [TAG_W-1:0]      lkp0_tag,
  input  logic                  lkp1_valid,
  output logic                  lkp1_ready,
  input  logic [KEY_W-1:0]      lkp1_key,
  input  logic [TAG_W-1:0]      lkp1_tag,

  // results
  output logic                  res0_valid,
  output logic                  res0_hit,
  output logic                  res0_error,
  output logic [RESULT_W-1:0]   res0_result,
  output logic [TAG_W-1:0]      res0_tag,
  output logic                  res1_valid,
  output logic                  res1_hit,
  output logic                  res1_error,
  output logic [RESULT_W-1:0]   res1_result,
  output logic [TAG_W-1:0]      res1_tag,

  // register port
  input  logic                  reg_req,
  input  logic                  reg_write,
  input  logic [REG_ADDR_W-1:0] reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic                  reg_ack,
  output logic [31:0]           reg_rdata,

  // scan, the top's own chains stitched after placement
  input  logic                  scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TOP_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TOP_CHAINS-1:0] scan_out
);

  // scan chain bits of each level
  localparam int BANK_SCAN_LSB = 0;
  localparam int FRONTEND_SCAN_LSB = BANKS * BANK_CHAINS;
  localparam int TOP_SCAN_LSB = FRONTEND_SCAN_LSB + FRONTEND_CHAINS;

  logic rst_sync_n;
  logic reg_rst_sync_n;

  // frontend dispatch
  logic [BANKS-1:0]                   dispatch_valid;
  logic [BANKS-1:0][OP_W-1:0]         dispatch_op;
  logic [BANKS-1:0][INDEX_W-1:0]      dispatch_addr;
  logic [BANKS-1:0][WAY_INDEX_W-1:0]  dispatch_way;
  logic [BANKS-1:0][SLOT_W-1:0]       dispatch_data;
  logic [BANKS-1:0]                   dispatch_lane;
  logic [BANKS-1:0][ROB_INDEX_W-1:0]  dispatch_rob;
  logic [BANKS-1:0][TAG_W-1:0]        dispatch_tag;

  // bank requests
  logic [BANKS-1:0]                   req_valid;
  logic [BANKS-1:0][OP_W-1:0]         req_op;
  logic [BANKS-1:0][INDEX_W-1:0]      req_addr;
  logic [BANKS-1:0][WAY_INDEX_W-1:0]  req_way;
  logic [BANKS-1:0][SLOT_W-1:0]       req_data;
  logic [BANKS-1:0]                   req_lane;
  logic [BANKS-1:0][ROB_INDEX_W-1:0]  req_rob;
  logic [BANKS-1:0][TAG_W-1:0]        req_tag;

  // bank responses
  logic [BANKS-1:0]                   bank_valid;
  logic [BANKS-1:0]                   bank_lane;
  logic [BANKS-1:0][ROB_INDEX_W-1:0]  bank_rob;
  logic [BANKS-1:0][TAG_W-1:0]        bank_tag;
  logic [BANKS-1:0]                   bank_hit;
  logic [BANKS-1:0]                   bank_error;
  logic [BANKS-1:0][RESULT_W-1:0]     bank_result;
  logic [BANKS-1:0]                   bank_corrected;
  logic [BANKS-1:0]                   bank_uncorrectable;
  logic [BANKS-1:0]                   bank_parity;

  // responses after the south bay
  logic [BANKS-1:0]                   bay_valid;
  logic [BANKS-1:0]                   bay_lane;
  logic [BANKS-1:0][ROB_INDEX_W-1:0]  bay_rob;
  logic [BANKS-1:0][TAG_W-1:0]        bay_tag;
  logic [BANKS-1:0]                   bay_hit;
  logic [BANKS-1:0]                   bay_error;
  logic [BANKS-1:0][RESULT_W-1:0]     bay_result;
  logic [BANKS-1:0]                   bay_corrected;
  logic [BANKS-1:0]                   bay_uncorrectable;
  logic [BANKS-1:0]                   bay_parity;

  // landing registers in front of the reorder buffers
  logic [BANKS-1:0]                   land_valid;
  logic [BANKS-1:0]                   land_lane;
  logic [BANKS-1:0][ROB_INDEX_W-1:0]  land_rob;
  logic [BANKS-1:0][TAG_W-1:0]        land_tag;
  logic [BANKS-1:0]                   land_hit;
  logic [BANKS-1:0]                   land_error;
  logic [BANKS-1:0][RESULT_W-1:0]     land_result;
  logic [BANKS-1:0]                   land_corrected;
  logic [BANKS-1:0]                   land_uncorrectable;
  logic [BANKS-1:0]                   land_parity;

  // read-back chain, link b leaves bank b and link BANKS is the tie strip
  logic [BANKS:0]                     rb_valid;
  logic [BANKS:0][OP_W-1:0]           rb_op;
  logic [BANKS:0]                     rb_hit;
  logic [BANKS:0][WAY_INDEX_W-1:0]    rb_way;
  logic [BANKS:0]                     rb_half;
  logic [BANKS:0][BUCKET_W-1:0]       rb_bucket;
  logic [BANKS:0][INDIR_W-1:0]        rb_indir;
  logic [BANKS:0][ROW_W-1:0]          rb_row;

  // reorder buffer releases
  logic                               rel0;
  logic                               rel1;

  // insert queue write side
  logic                               cmd_valid;
  logic                               cmd_last;
  logic [CMD_W-1:0]                   cmd_data;
  logic [6:0]                         cmd_space;
  logic                               cmd_flushing;
  logic [15:0]                        cmd_pushed;
  logic [15:0]                        cmd_completed;
  logic [18:0]                        cmd_result;
  logic [3:0]                         cmd_status;
  logic [SLOT_W-1:0]                  raw_rdata;

  // counter copies on reg_clk
  logic [4:0][31:0]                   count_value;
  logic                               count_ready;

  // CONTROL bit on reg_clk and on clk
  logic                               reg_mask_hit_error;
  logic                               mask_hit_error;

  // reset synchronizers
  emt_reset_sync u_rst_sync (
    .clk        (clk),
    .rst_pin_n  (rst_n),
    .rst_sync_n (rst_sync_n)
  );

  emt_reset_sync u_reg_rst_sync (
    .clk        (reg_clk),
    .rst_pin_n  (reg_rst_n),
    .rst_sync_n (reg_rst_sync_n)
  );

  // frontend
  emt_frontend u_frontend (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_sync_n),
    .lkp0_valid      (lkp0_valid),
    .lkp0_key        (lkp0_key),
    .lkp0_tag        (lkp0_tag),
    .lkp0_ready      (lkp0_ready),
    .lkp1_valid      (lkp1_valid),
    .lkp1_key        (lkp1_key),
    .lkp1_tag        (lkp1_tag),
    .lkp1_ready      (lkp1_ready),
    .rel0            (rel0),
    .rel1            (rel1),
    .bank0_req_valid (dispatch_valid[0]),
    .bank0_req_op    (dispatch_op[0]),
    .bank0_req_addr  (dispatch_addr[0]),
    .bank0_req_way   (dispatch_way[0]),
    .bank0_req_data  (dispatch_data[0]),
    .bank0_req_lane  (dispatch_lane[0]),
    .bank0_req_rob   (dispatch_rob[0]),
    .bank0_req_tag   (dispatch_tag[0]),
    .bank1_req_valid (dispatch_valid[1]),
    .bank1_req_op    (dispatch_op[1]),
    .bank1_req_addr  (dispatch_addr[1]),
    .bank1_req_way   (dispatch_way[1]),
    .bank1_req_data  (dispatch_data[1]),
    .bank1_req_lane  (dispatch_lane[1]),
    .bank1_req_rob   (dispatch_rob[1]),
    .bank1_req_tag   (dispatch_tag[1]),
    .bank2_req_valid (dispatch_valid[2]),
    .bank2_req_op    (dispatch_op[2]),
    .bank2_req_addr  (dispatch_addr[2]),
    .bank2_req_way   (dispatch_way[2]),
    .bank2_req_data  (dispatch_data[2]),
    .bank2_req_lane  (dispatch_lane[2]),
    .bank2_req_rob   (dispatch_rob[2]),
    .bank2_req_tag   (dispatch_tag[2]),
    .bank3_req_valid (dispatch_valid[3]),
    .bank3_req_op    (dispatch_op[3]),
    .bank3_req_addr  (dispatch_addr[3]),
    .bank3_req_way   (dispatch_way[3]),
    .bank3_req_data  (dispatch_data[3]),
    .bank3_req_lane  (dispatch_lane[3]),
    .bank3_req_rob   (dispatch_rob[3]),
    .bank3_req_tag   (dispatch_tag[3]),
    .rb_valid        (rb_valid[0]),
    .rb_op           (rb_op[0]),
    .rb_hit          (rb_hit[0]),
    .rb_way          (rb_way[0]),
    .rb_half         (rb_half[0]),
    .rb_bucket       (rb_bucket[0]),
    .rb_indir        (rb_indir[0]),
    .rb_row          (rb_row[0]),
    .cmd_valid       (cmd_valid),
    .cmd_last        (cmd_last),
    .cmd_data        (cmd_data),
    .cmd_space       (cmd_space),
    .cmd_flushing    (cmd_flushing),
    .cmd_pushed      (cmd_pushed),
    .cmd_completed   (cmd_completed),
    .cmd_result      (cmd_result),
    .cmd_status      (cmd_status),
    .raw_rdata       (raw_rdata),
    .scan_en         (scan_en),
    .scan_in         (scan_in[FRONTEND_SCAN_LSB +: FRONTEND_CHAINS]),
    .scan_out        (scan_out[FRONTEND_SCAN_LSB +: FRONTEND_CHAINS])
  );

  // banks 0 and 1 take the dispatch register directly
  assign req_valid[0] = dispatch_valid[0];
  assign req_op[0] = dispatch_op[0];
  assign req_addr[0] = dispatch_addr[0];
  assign req_way[0] = dispatch_way[0];
  assign req_data[0] = dispatch_data[0];
  assign req_lane[0] = dispatch_lane[0];
  assign req_rob[0] = dispatch_rob[0];
  assign req_tag[0] = dispatch_tag[0];

  assign req_valid[1] = dispatch_valid[1];
  assign req_op[1] = dispatch_op[1];
  assign req_addr[1] = dispatch_addr[1];
  assign req_way[1] = dispatch_way[1];
  assign req_data[1] = dispatch_data[1];
  assign req_lane[1] = dispatch_lane[1];
  assign req_rob[1] = dispatch_rob[1];
  assign req_tag[1] = dispatch_tag[1];

  // north bay registers for banks 2 and 3
  emt_bay_request u_north_bay2 (
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .in_valid  (dispatch_valid[2]),
    .in_op     (dispatch_op[2]),
    .in_addr   (dispatch_addr[2]),
    .in_way    (dispatch_way[2]),
    .in_data   (dispatch_data[2]),
    .in_lane   (dispatch_lane[2]),
    .in_rob    (dispatch_rob[2]),
    .in_tag    (dispatch_tag[2]),
    .out_valid (req_valid[2]),
    .out_op    (req_op[2]),
    .out_addr  (req_addr[2]),
    .out_way   (req_way[2]),
    .out_data  (req_data[2]),
    .out_lane  (req_lane[2]),
    .out_rob   (req_rob[2]),
    .out_tag   (req_tag[2])
  );

  emt_bay_request u_north_bay3 (
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .in_valid  (dispatch_valid[3]),
    .in_op     (dispatch_op[3]),
    .in_addr   (dispatch_addr[3]),
    .in_way    (dispatch_way[3]),
    .in_data   (dispatch_data[3]),
    .in_lane   (dispatch_lane[3]),
    .in_rob    (dispatch_rob[3]),
    .in_tag    (dispatch_tag[3]),
    .out_valid (req_valid[3]),
    .out_op    (req_op[3]),
    .out_addr  (req_addr[3]),
    .out_way   (req_way[3]),
    .out_data  (req_data[3]),
    .out_lane  (req_lane[3]),
    .out_rob   (req_rob[3]),
    .out_tag   (req_tag[3])
  );

  // banks
  emt_bank u_bank0 (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .req_valid         (req_valid[0]),
    .req_op            (req_op[0]),
    .req_addr          (req_addr[0]),
    .req_way           (req_way[0]),
    .req_data          (req_data[0]),
    .req_lane          (req_lane[0]),
    .req_rob           (req_rob[0]),
    .req_tag           (req_tag[0]),
    .rsp_valid         (bank_valid[0]),
    .rsp_lane          (bank_lane[0]),
    .rsp_rob           (bank_rob[0]),
    .rsp_tag           (bank_tag[0]),
    .rsp_hit           (bank_hit[0]),
    .rsp_error         (bank_error[0]),
    .rsp_result        (bank_result[0]),
    .rsp_corrected     (bank_corrected[0]),
    .rsp_uncorrectable (bank_uncorrectable[0]),
    .rsp_parity        (bank_parity[0]),
    .rb_in_valid       (rb_valid[1]),
    .rb_in_op          (rb_op[1]),
    .rb_in_hit         (rb_hit[1]),
    .rb_in_way         (rb_way[1]),
    .rb_in_half        (rb_half[1]),
    .rb_in_bucket      (rb_bucket[1]),
    .rb_in_indir       (rb_indir[1]),
    .rb_in_row         (rb_row[1]),
    .rb_out_valid      (rb_valid[0]),
    .rb_out_op         (rb_op[0]),
    .rb_out_hit        (rb_hit[0]),
    .rb_out_way        (rb_way[0]),
    .rb_out_half       (rb_half[0]),
    .rb_out_bucket     (rb_bucket[0]),
    .rb_out_indir      (rb_indir[0]),
    .rb_out_row        (rb_row[0]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[BANK_SCAN_LSB + 0*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out          (scan_out[BANK_SCAN_LSB + 0*BANK_CHAINS +: BANK_CHAINS])
  );

  emt_bank u_bank1 (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .req_valid         (req_valid[1]),
    .req_op            (req_op[1]),
    .req_addr          (req_addr[1]),
    .req_way           (req_way[1]),
    .req_data          (req_data[1]),
    .req_lane          (req_lane[1]),
    .req_rob           (req_rob[1]),
    .req_tag           (req_tag[1]),
    .rsp_valid         (bank_valid[1]),
    .rsp_lane          (bank_lane[1]),
    .rsp_rob           (bank_rob[1]),
    .rsp_tag           (bank_tag[1]),
    .rsp_hit           (bank_hit[1]),
    .rsp_error         (bank_error[1]),
    .rsp_result        (bank_result[1]),
    .rsp_corrected     (bank_corrected[1]),
    .rsp_uncorrectable (bank_uncorrectable[1]),
    .rsp_parity        (bank_parity[1]),
    .rb_in_valid       (rb_valid[2]),
    .rb_in_op          (rb_op[2]),
    .rb_in_hit         (rb_hit[2]),
    .rb_in_way         (rb_way[2]),
    .rb_in_half        (rb_half[2]),
    .rb_in_bucket      (rb_bucket[2]),
    .rb_in_indir       (rb_indir[2]),
    .rb_in_row         (rb_row[2]),
    .rb_out_valid      (rb_valid[1]),
    .rb_out_op         (rb_op[1]),
    .rb_out_hit        (rb_hit[1]),
    .rb_out_way        (rb_way[1]),
    .rb_out_half       (rb_half[1]),
    .rb_out_bucket     (rb_bucket[1]),
    .rb_out_indir      (rb_indir[1]),
    .rb_out_row        (rb_row[1]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[BANK_SCAN_LSB + 1*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out          (scan_out[BANK_SCAN_LSB + 1*BANK_CHAINS +: BANK_CHAINS])
  );

  emt_bank u_bank2 (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .req_valid         (req_valid[2]),
    .req_op            (req_op[2]),
    .req_addr          (req_addr[2]),
    .req_way           (req_way[2]),
    .req_data          (req_data[2]),
    .req_lane          (req_lane[2]),
    .req_rob           (req_rob[2]),
    .req_tag           (req_tag[2]),
    .rsp_valid         (bank_valid[2]),
    .rsp_lane          (bank_lane[2]),
    .rsp_rob           (bank_rob[2]),
    .rsp_tag           (bank_tag[2]),
    .rsp_hit           (bank_hit[2]),
    .rsp_error         (bank_error[2]),
    .rsp_result        (bank_result[2]),
    .rsp_corrected     (bank_corrected[2]),
    .rsp_uncorrectable (bank_uncorrectable[2]),
    .rsp_parity        (bank_parity[2]),
    .rb_in_valid       (rb_valid[3]),
    .rb_in_op          (rb_op[3]),
    .rb_in_hit         (rb_hit[3]),
    .rb_in_way         (rb_way[3]),
    .rb_in_half        (rb_half[3]),
    .rb_in_bucket      (rb_bucket[3]),
    .rb_in_indir       (rb_indir[3]),
    .rb_in_row         (rb_row[3]),
    .rb_out_valid      (rb_valid[2]),
    .rb_out_op         (rb_op[2]),
    .rb_out_hit        (rb_hit[2]),
    .rb_out_way        (rb_way[2]),
    .rb_out_half       (rb_half[2]),
    .rb_out_bucket     (rb_bucket[2]),
    .rb_out_indir      (rb_indir[2]),
    .rb_out_row        (rb_row[2]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[BANK_SCAN_LSB + 2*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out          (scan_out[BANK_SCAN_LSB + 2*BANK_CHAINS +: BANK_CHAINS])
  );

  emt_bank u_bank3 (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .req_valid         (req_valid[3]),
    .req_op            (req_op[3]),
    .req_addr          (req_addr[3]),
    .req_way           (req_way[3]),
    .req_data          (req_data[3]),
    .req_lane          (req_lane[3]),
    .req_rob           (req_rob[3]),
    .req_tag           (req_tag[3]),
    .rsp_valid         (bank_valid[3]),
    .rsp_lane          (bank_lane[3]),
    .rsp_rob           (bank_rob[3]),
    .rsp_tag           (bank_tag[3]),
    .rsp_hit           (bank_hit[3]),
    .rsp_error         (bank_error[3]),
    .rsp_result        (bank_result[3]),
    .rsp_corrected     (bank_corrected[3]),
    .rsp_uncorrectable (bank_uncorrectable[3]),
    .rsp_parity        (bank_parity[3]),
    .rb_in_valid       (rb_valid[4]),
    .rb_in_op          (rb_op[4]),
    .rb_in_hit         (rb_hit[4]),
    .rb_in_way         (rb_way[4]),
    .rb_in_half        (rb_half[4]),
    .rb_in_bucket      (rb_bucket[4]),
    .rb_in_indir       (rb_indir[4]),
    .rb_in_row         (rb_row[4]),
    .rb_out_valid      (rb_valid[3]),
    .rb_out_op         (rb_op[3]),
    .rb_out_hit        (rb_hit[3]),
    .rb_out_way        (rb_way[3]),
    .rb_out_half       (rb_half[3]),
    .rb_out_bucket     (rb_bucket[3]),
    .rb_out_indir      (rb_indir[3]),
    .rb_out_row        (rb_row[3]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[BANK_SCAN_LSB + 3*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out          (scan_out[BANK_SCAN_LSB + 3*BANK_CHAINS +: BANK_CHAINS])
  );

  // tie strip east of bank 3
  assign rb_valid[BANKS] = 1'b0;
  assign rb_op[BANKS] = '0;
  assign rb_hit[BANKS] = 1'b0;
  assign rb_way[BANKS] = '0;
  assign rb_half[BANKS] = 1'b0;
  assign rb_bucket[BANKS] = '0;
  assign rb_indir[BANKS] = '0;
  assign rb_row[BANKS] = '0;

  // banks 0 and 1 have no south bay register
  assign bay_valid[0] = bank_valid[0];
  assign bay_lane[0] = bank_lane[0];
  assign bay_rob[0] = bank_rob[0];
  assign bay_tag[0] = bank_tag[0];
  assign bay_hit[0] = bank_hit[0];
  assign bay_error[0] = bank_error[0];
  assign bay_result[0] = bank_result[0];
  assign bay_corrected[0] = bank_corrected[0];
  assign bay_uncorrectable[0] = bank_uncorrectable[0];
  assign bay_parity[0] = bank_parity[0];

  assign bay_valid[1] = bank_valid[1];
  assign bay_lane[1] = bank_lane[1];
  assign bay_rob[1] = bank_rob[1];
  assign bay_tag[1] = bank_tag[1];
  assign bay_hit[1] = bank_hit[1];
  assign bay_error[1] = bank_error[1];
  assign bay_result[1] = bank_result[1];
  assign bay_corrected[1] = bank_corrected[1];
  assign bay_uncorrectable[1] = bank_uncorrectable[1];
  assign bay_parity[1] = bank_parity[1];

  // south bay registers for banks 2 and 3
  emt_bay_response u_south_bay2 (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .scan_en           (scan_en),
    .in_valid          (bank_valid[2]),
    .in_lane           (bank_lane[2]),
    .in_rob            (bank_rob[2]),
    .in_tag            (bank_tag[2]),
    .in_hit            (bank_hit[2]),
    .in_error          (bank_error[2]),
    .in_result         (bank_result[2]),
    .in_corrected      (bank_corrected[2]),
    .in_uncorrectable  (bank_uncorrectable[2]),
    .in_parity         (bank_parity[2]),
    .out_valid         (bay_valid[2]),
    .out_lane          (bay_lane[2]),
    .out_rob           (bay_rob[2]),
    .out_tag           (bay_tag[2]),
    .out_hit           (bay_hit[2]),
    .out_error         (bay_error[2]),
    .out_result        (bay_result[2]),
    .out_corrected     (bay_corrected[2]),
    .out_uncorrectable (bay_uncorrectable[2]),
    .out_parity        (bay_parity[2])
  );

  emt_bay_response u_south_bay3 (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .scan_en           (scan_en),
    .in_valid          (bank_valid[3]),
    .in_lane           (bank_lane[3]),
    .in_rob            (bank_rob[3]),
    .in_tag            (bank_tag[3]),
    .in_hit            (bank_hit[3]),
    .in_error          (bank_error[3]),
    .in_result         (bank_result[3]),
    .in_corrected      (bank_corrected[3]),
    .in_uncorrectable  (bank_uncorrectable[3]),
    .in_parity         (bank_parity[3]),
    .out_valid         (bay_valid[3]),
    .out_lane          (bay_lane[3]),
    .out_rob           (bay_rob[3]),
    .out_tag           (bay_tag[3]),
    .out_hit           (bay_hit[3]),
    .out_error         (bay_error[3]),
    .out_result        (bay_result[3]),
    .out_corrected     (bay_corrected[3]),
    .out_uncorrectable (bay_uncorrectable[3]),
    .out_parity        (bay_parity[3])
  );

  // landing registers, next to the reorder buffers
  // Those of banks 0 and 1 take the bank's pins and stay ungated. Those of
  // banks 2 and 3 sit behind the south bay and gate their payload by its valid.
  emt_bay_response u_land0 (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .scan_en           (scan_en),
    .in_valid          (bay_valid[0]),
    .in_lane           (bay_lane[0]),
    .in_rob            (bay_rob[0]),
    .in_tag            (bay_tag[0]),
    .in_hit            (bay_hit[0]),
    .in_error          (bay_error[0]),
    .in_result         (bay_result[0]),
    .in_corrected      (bay_corrected[0]),
    .in_uncorrectable  (bay_uncorrectable[0]),
    .in_parity         (bay_parity[0]),
    .out_valid         (land_valid[0]),
    .out_lane          (land_lane[0]),
    .out_rob           (land_rob[0]),
    .out_tag           (land_tag[0]),
    .out_hit           (land_hit[0]),
    .out_error         (land_error[0]),
    .out_result        (land_result[0]),
    .out_corrected     (land_corrected[0]),
    .out_uncorrectable (land_uncorrectable[0]),
    .out_parity        (land_parity[0])
  );

  emt_bay_response u_land1 (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .scan_en           (scan_en),
    .in_valid          (bay_valid[1]),
    .in_lane           (bay_lane[1]),
    .in_rob            (bay_rob[1]),
    .in_tag            (bay_tag[1]),
    .in_hit            (bay_hit[1]),
    .in_error          (bay_error[1]),
    .in_result         (bay_result[1]),
    .in_corrected      (bay_corrected[1]),
    .in_uncorrectable  (bay_uncorrectable[1]),
    .in_parity         (bay_parity[1]),
    .out_valid         (land_valid[1]),
    .out_lane          (land_lane[1]),
    .out_rob           (land_rob[1]),
    .out_tag           (land_tag[1]),
    .out_hit           (land_hit[1]),
    .out_error         (land_error[1]),
    .out_result        (land_result[1]),
    .out_corrected     (land_corrected[1]),
    .out_uncorrectable (land_uncorrectable[1]),
    .out_parity        (land_parity[1])
  );

  emt_bay_response #(
    .GATED (1'b1)
  ) u_land2 (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .scan_en           (scan_en),
    .in_valid          (bay_valid[2]),
    .in_lane           (bay_lane[2]),
    .in_rob            (bay_rob[2]),
    .in_tag            (bay_tag[2]),
    .in_hit            (bay_hit[2]),
    .in_error          (bay_error[2]),
    .in_result         (bay_result[2]),
    .in_corrected      (bay_corrected[2]),
    .in_uncorrectable  (bay_uncorrectable[2]),
    .in_parity         (bay_parity[2]),
    .out_valid         (land_valid[2]),
    .out_lane          (land_lane[2]),
    .out_rob           (land_rob[2]),
    .out_tag           (land_tag[2]),
    .out_hit           (land_hit[2]),
    .out_error         (land_error[2]),
    .out_result        (land_result[2]),
    .out_corrected     (land_corrected[2]),
    .out_uncorrectable (land_uncorrectable[2]),
    .out_parity        (land_parity[2])
  );

  emt_bay_response #(
    .GATED (1'b1)
  ) u_land3 (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .scan_en           (scan_en),
    .in_valid          (bay_valid[3]),
    .in_lane           (bay_lane[3]),
    .in_rob            (bay_rob[3]),
    .in_tag            (bay_tag[3]),
    .in_hit            (bay_hit[3]),
    .in_error          (bay_error[3]),
    .in_result         (bay_result[3]),
    .in_corrected      (bay_corrected[3]),
    .in_uncorrectable  (bay_uncorrectable[3]),
    .in_parity         (bay_parity[3]),
    .out_valid         (land_valid[3]),
    .out_lane          (land_lane[3]),
    .out_rob           (land_rob[3]),
    .out_tag           (land_tag[3]),
    .out_hit           (land_hit[3]),
    .out_error         (land_error[3]),
    .out_result        (land_result[3]),
    .out_corrected     (land_corrected[3]),
    .out_uncorrectable (land_uncorrectable[3]),
    .out_parity        (land_parity[3])
  );

  // CONTROL bit to the core clock
  emt_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_control_sync (
    .clk   (clk),
    .rst_n (rst_sync_n),
    .d     (reg_mask_hit_error),
    .q     (mask_hit_error)
  );

  // reorder buffers
  emt_rob #(
    .LANE (1'b0)
  ) u_rob0 (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .scan_en        (scan_en),
    .rsp_valid      (land_valid),
    .rsp_lane       (land_lane),
    .rsp_rob        (land_rob),
    .rsp_tag        (land_tag),
    .rsp_hit        (land_hit),
    .rsp_error      (land_error),
    .rsp_result     (land_result),
    .mask_hit_error (mask_hit_error),
    .res_valid      (res0_valid),
    .res_hit        (res0_hit),
    .res_error      (res0_error),
    .res_result     (res0_result),
    .res_tag        (res0_tag),
    .rel            (rel0)
  );

  emt_rob #(
    .LANE (1'b1)
  ) u_rob1 (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .scan_en        (scan_en),
    .rsp_valid      (land_valid),
    .rsp_lane       (land_lane),
    .rsp_rob        (land_rob),
    .rsp_tag        (land_tag),
    .rsp_hit        (land_hit),
    .rsp_error      (land_error),
    .rsp_result     (land_result),
    .mask_hit_error (mask_hit_error),
    .res_valid      (res1_valid),
    .res_hit        (res1_hit),
    .res_error      (res1_error),
    .res_result     (res1_result),
    .res_tag        (res1_tag),
    .rel            (rel1)
  );

  // lookup and error counters
  emt_counters u_counters (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .scan_en           (scan_en),
    .rsp_valid         (land_valid),
    .rsp_hit           (land_hit),
    .rsp_corrected     (land_corrected),
    .rsp_uncorrectable (land_uncorrectable),
    .rsp_parity        (land_parity),
    .reg_clk           (reg_clk),
    .reg_rst_n         (reg_rst_sync_n),
    .count_value       (count_value),
    .count_ready       (count_ready)
  );

  // register port
  emt_regport u_regport (
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_sync_n),
    .scan_en        (scan_en),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .cmd_valid      (cmd_valid),
    .cmd_last       (cmd_last),
    .cmd_data       (cmd_data),
    .cmd_space      (cmd_space),
    .cmd_flushing   (cmd_flushing),
    .cmd_pushed     (cmd_pushed),
    .cmd_completed  (cmd_completed),
    .cmd_result     (cmd_result),
    .cmd_status     (cmd_status),
    .raw_rdata      (raw_rdata),
    .count_value    (count_value),
    .count_ready    (count_ready),
    .mask_hit_error (reg_mask_hit_error)
  );

  // the top's own chains
  assign scan_out[TOP_CHAINS-1:TOP_SCAN_LSB] = '0;

endmodule
