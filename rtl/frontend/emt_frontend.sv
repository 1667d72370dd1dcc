// Front-end partition: lookup lanes, hash, per-bank queues and dispatch, insert queue and engine
// Each lane registers a request at the accepting edge, hashes it into the next register and lands
// it in its bank's queue, which the dispatch register bypasses when empty. The insert engine takes
// commands from the two-clock insert queue and its bank ops go ahead of lookups in the dispatch.
module emt_frontend
  import emt_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 reg_clk,
  input  logic                 reg_rst_n,

  // lookup lanes
  input  logic                 lkp0_valid,
  input  logic [KEY_W-1:0]     lkp0_key,
  input  logic [TAG_W-1:0]     lkp0_tag,
  output logic                 lkp0_ready,
  input  logic                 lkp1_valid,
  input  logic [KEY_W-1:0]     lkp1_key,
  input  logic [TAG_W-1:0]     lkp1_tag,
  output logic                 lkp1_ready,
  input  logic                 rel0,
  input  logic                 rel1,

  // bank requests
  output logic                 bank0_req_valid,
  output logic [3:0]           bank0_req_op,
  output logic [7:0]           bank0_req_addr,
  output logic [2:0]           bank0_req_way,
  output logic [127:0]         bank0_req_data,
  output logic                 bank0_req_lane,
  output logic [4:0]           bank0_req_rob,
  output logic [TAG_W-1:0]     bank0_req_tag,
  output logic                 bank1_req_valid,
  output logic [3:0]           bank1_req_op,
  output logic [7:0]           bank1_req_addr,
  output logic [2:0]           bank1_req_way,
  output logic [127:0]         bank1_req_data,
  output logic                 bank1_req_lane,
  output logic [4:0]           bank1_req_rob,
  output logic [TAG_W-1:0]     bank1_req_tag,
  output logic                 bank2_req_valid,
  output logic [3:0]           bank2_req_op,
  output logic [7:0]           bank2_req_addr,
  output logic [2:0]           bank2_req_way,
  output logic [127:0]         bank2_req_data,
  output logic                 bank2_req_lane,
  output logic [4:0]           bank2_req_rob,
  output logic [TAG_W-1:0]     bank2_req_tag,
  output logic                 bank3_req_valid,
  output logic [3:0]           bank3_req_op,
  output logic [7:0]           bank3_req_addr,
  output logic [2:0]           bank3_req_way,
  output logic [127:0]         bank3_req_data,
  output logic                 bank3_req_lane,
  output logic [4:0]           bank3_req_rob,
  output logic [TAG_W-1:0]     bank3_req_tag,

  // read-back from bank 0
  input  logic                 rb_valid,
  input  logic [3:0]           rb_op,
  input  logic                 rb_hit,
  input  logic [2:0]           rb_way,
  input  logic                 rb_half,
  input  logic [BUCKET_W-1:0]  rb_bucket,
  input  logic [INDIR_W-1:0]   rb_indir,
  input  logic [ROW_W-1:0]     rb_row,

  // insert queue, register clock domain
  input  logic                 cmd_valid,
  input  logic                 cmd_last,
  input  logic [CMD_W-1:0]     cmd_data,
  output logic [6:0]           cmd_space,
  output logic                 cmd_flushing,
  output logic [15:0]          cmd_pushed,
  output logic [15:0]          cmd_completed,
  output logic [18:0]          cmd_result,
  output logic [3:0]           cmd_status,
  output logic [CMD_W-1:0]     raw_rdata,

  // scan
  input  logic                 scan_en,
  input  logic [FRONTEND_CHAINS-1:0] scan_in,
  output logic [FRONTEND_CHAINS-1:0] scan_out
);

  localparam int QUEUE_DEPTH_LOOKUP = 9;
  localparam int ENTRY_W = 1 + 5 + TAG_W + 8 + TAGSRC_W + KEY_W;

  // lanes
  logic [LANES-1:0]               lane_valid;
  logic [LANES-1:0][KEY_W-1:0]    lane_key;
  logic [LANES-1:0][TAG_W-1:0]    lane_tag;
  logic                           reset_n;
  logic                           reg_reset_n;
  logic [LANES-1:0]               lane_ready;
  logic [LANES-1:0]               pin_ready;
  logic [LANES-1:0]               lane_rel;
  logic [LANES-1:0]               input_valid;
  logic [LANES-1:0][1:0]          input_bank;
  logic [LANES-1:0][BANKS-1:0]    hash_target;
  logic [LANES-1:0][7:0]          hash_bucket;
  logic [LANES-1:0][TAGSRC_W-1:0] hash_tag_source;
  logic [LANES-1:0][KEY_W-1:0]    hash_key;
  logic [LANES-1:0][TAG_W-1:0]    hash_tag;
  logic [LANES-1:0][4:0]          hash_slot;
  logic [LANES-1:0][5:0]          slots_in_use;
  logic [LANES-1:0][ENTRY_W-1:0]  lane_entry;

  // banks
  logic [BANKS-1:0][3:0]          queue_count;
  logic [BANKS-1:0]               head_valid;
  logic [BANKS-1:0][ENTRY_W-1:0]  head_entry;
  logic [BANKS-1:0]               head_pop;
  logic [BANKS-1:0]               req_valid;
  logic [BANKS-1:0][3:0]          req_op;
  logic [BANKS-1:0][7:0]          req_addr;
  logic [BANKS-1:0][2:0]          req_way;
  logic [BANKS-1:0][127:0]        req_data;
  logic [BANKS-1:0]               req_lane;
  logic [BANKS-1:0][4:0]          req_rob;
  logic [BANKS-1:0][TAG_W-1:0]    req_tag;

  // engine
  logic                           q_valid;
  logic [CMD_W-1:0]               q_data;
  logic                           q_pop;
  logic                           stop;
  logic                           idle;
  logic                           clearing;
  logic                           lanes_hold;
  logic [BANKS-1:0]               eng_req_valid;
  logic [BANKS-1:0][3:0]          eng_req_op;
  logic [BANKS-1:0][7:0]          eng_req_addr;
  logic [BANKS-1:0][2:0]          eng_req_way;
  logic [BANKS-1:0][127:0]        eng_req_data;
  logic                           done;
  logic [2:0]                     done_code;
  logic [CMD_W-1:0]               engine_raw_rdata;
  logic                           raw_read_done;
  logic                           ev_overflow;
  logic                           ev_no_space;
  logic                           ev_bad_word;

  // read-back copy
  logic                           rb_valid_q;
  logic [3:0]                     rb_op_q;
  logic                           rb_hit_q;
  logic [2:0]                     rb_way_q;
  logic                           rb_half_q;
  logic [BUCKET_W-1:0]            rb_bucket_q;
  logic [INDIR_W-1:0]             rb_indir_q;
  logic [ROW_W-1:0]               rb_row_q;

  assign scan_out = '0;

  // lane ports
  assign lane_valid = {lkp1_valid, lkp0_valid};
  assign lane_key = {lkp1_key, lkp0_key};
  assign lane_tag = {lkp1_tag, lkp0_tag};
  assign lane_rel = {rel1, rel0};
  assign lkp0_ready = pin_ready[0];
  assign lkp1_ready = pin_ready[1];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    emt_lane u_lane (
      .clk             (clk),
      .rst_n           (reset_n),
      .scan_en         (scan_en),
      .lkp_valid       (lane_valid[l]),
      .lkp_key         (lane_key[l]),
      .lkp_tag         (lane_tag[l]),
      .lkp_ready       (lane_ready[l]),
      .rel             (lane_rel[l]),
      .input_valid     (input_valid[l]),
      .input_bank      (input_bank[l]),
      .hash_target     (hash_target[l]),
      .hash_bucket     (hash_bucket[l]),
      .hash_tag_source (hash_tag_source[l]),
      .hash_key        (hash_key[l]),
      .hash_tag        (hash_tag[l]),
      .hash_slot       (hash_slot[l]),
      .slots_in_use    (slots_in_use[l])
    );

    assign lane_entry[l] = {1'(l), hash_slot[l], hash_tag[l], hash_bucket[l], hash_tag_source[l], hash_key[l]};
  end

  // lookup ready
  emt_ready #(.DEPTH(QUEUE_DEPTH_LOOKUP)) u_ready (
    .clk          (clk),
    .rst_n        (reset_n),
    .pin_rst_n    (rst_n),
    .hold         (lanes_hold),
    .input_valid  (input_valid),
    .input_bank   (input_bank),
    .hash_target  (hash_target),
    .slots_in_use (slots_in_use),
    .queue_count  (queue_count),
    .lkp_ready    (pin_ready),
    .lane_ready   (lane_ready)
  );

  // bank queues and dispatch
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    emt_bank_queue #(.DEPTH(QUEUE_DEPTH_LOOKUP), .ENTRY_W(ENTRY_W)) u_bank_queue (
      .clk          (clk),
      .rst_n        (reset_n),
      .scan_en      (scan_en),
      .write0_valid (hash_target[0][b]),
      .write0_entry (lane_entry[0]),
      .write1_valid (hash_target[1][b]),
      .write1_entry (lane_entry[1]),
      .head_valid   (head_valid[b]),
      .head_entry   (head_entry[b]),
      .pop          (head_pop[b]),
      .count        (queue_count[b])
    );

    emt_dispatch #(.ENTRY_W(ENTRY_W)) u_dispatch (
      .clk          (clk),
      .rst_n        (reset_n),
      .engine_valid (eng_req_valid[b]),
      .engine_op    (eng_req_op[b]),
      .engine_addr  (eng_req_addr[b]),
      .engine_way   (eng_req_way[b]),
      .engine_data  (eng_req_data[b]),
      .head_valid   (head_valid[b]),
      .head_entry   (head_entry[b]),
      .pop          (head_pop[b]),
      .req_valid    (req_valid[b]),
      .req_op       (req_op[b]),
      .req_addr     (req_addr[b]),
      .req_way      (req_way[b]),
      .req_data     (req_data[b]),
      .req_lane     (req_lane[b]),
      .req_rob      (req_rob[b]),
      .req_tag      (req_tag[b])
    );
  end

  assign bank0_req_valid = req_valid[0];
  assign bank0_req_op = req_op[0];
  assign bank0_req_addr = req_addr[0];
  assign bank0_req_way = req_way[0];
  assign bank0_req_data = req_data[0];
  assign bank0_req_lane = req_lane[0];
  assign bank0_req_rob = req_rob[0];
  assign bank0_req_tag = req_tag[0];
  assign bank1_req_valid = req_valid[1];
  assign bank1_req_op = req_op[1];
  assign bank1_req_addr = req_addr[1];
  assign bank1_req_way = req_way[1];
  assign bank1_req_data = req_data[1];
  assign bank1_req_lane = req_lane[1];
  assign bank1_req_rob = req_rob[1];
  assign bank1_req_tag = req_tag[1];
  assign bank2_req_valid = req_valid[2];
  assign bank2_req_op = req_op[2];
  assign bank2_req_addr = req_addr[2];
  assign bank2_req_way = req_way[2];
  assign bank2_req_data = req_data[2];
  assign bank2_req_lane = req_lane[2];
  assign bank2_req_rob = req_rob[2];
  assign bank2_req_tag = req_tag[2];
  assign bank3_req_valid = req_valid[3];
  assign bank3_req_op = req_op[3];
  assign bank3_req_addr = req_addr[3];
  assign bank3_req_way = req_way[3];
  assign bank3_req_data = req_data[3];
  assign bank3_req_lane = req_lane[3];
  assign bank3_req_rob = req_rob[3];
  assign bank3_req_tag = req_tag[3];

  // reset pin registers
  // Both resets arrive from the top's synchronizers like any other partition input, so each is
  // registered next to its pin in its own domain before it fans out.
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge reg_clk) begin
    reg_reset_n <= reg_rst_n;
  end

  // read-back input register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rb_valid_q <= 1'b0;
    end else begin
      rb_valid_q <= rb_valid;
    end
  end

  // The read-back fields are taken every cycle, so rb_valid drives one flop and no wide enable.
  always_ff @(posedge clk) begin
    rb_op_q <= rb_op;
    rb_hit_q <= rb_hit;
    rb_way_q <= rb_way;
    rb_half_q <= rb_half;
    rb_bucket_q <= rb_bucket;
    rb_indir_q <= rb_indir;
    rb_row_q <= rb_row;
  end

  // insert engine
  emt_engine u_engine (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .q_valid       (q_valid),
    .q_data        (q_data),
    .q_pop         (q_pop),
    .stop          (stop),
    .idle          (idle),
    .clearing      (clearing),
    .eng_req_valid (eng_req_valid),
    .eng_req_op    (eng_req_op),
    .eng_req_addr  (eng_req_addr),
    .eng_req_way   (eng_req_way),
    .eng_req_data  (eng_req_data),
    .rb_valid      (rb_valid_q),
    .rb_op         (rb_op_q),
    .rb_hit        (rb_hit_q),
    .rb_way        (rb_way_q),
    .rb_half       (rb_half_q),
    .rb_bucket     (rb_bucket_q),
    .rb_indir      (rb_indir_q),
    .rb_row        (rb_row_q),
    .done          (done),
    .done_code     (done_code),
    .raw_rdata     (engine_raw_rdata),
    .raw_read_done (raw_read_done),
    .ev_overflow   (ev_overflow),
    .ev_no_space   (ev_no_space),
    .ev_bad_word   (ev_bad_word)
  );

  // insert queue
  emt_cmd_queue u_cmd_queue (
    .clk              (clk),
    .rst_n            (reset_n),
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_reset_n),
    .scan_en          (scan_en),
    .cmd_valid        (cmd_valid),
    .cmd_last         (cmd_last),
    .cmd_data         (cmd_data),
    .cmd_space        (cmd_space),
    .cmd_flushing     (cmd_flushing),
    .cmd_pushed       (cmd_pushed),
    .cmd_completed    (cmd_completed),
    .cmd_result       (cmd_result),
    .cmd_status       (cmd_status),
    .raw_rdata        (raw_rdata),
    .q_valid          (q_valid),
    .q_data           (q_data),
    .q_pop            (q_pop),
    .stop             (stop),
    .idle             (idle),
    .clearing         (clearing),
    .done             (done),
    .done_code        (done_code),
    .engine_raw_rdata (engine_raw_rdata),
    .raw_read_done    (raw_read_done),
    .ev_overflow      (ev_overflow),
    .ev_no_space      (ev_no_space),
    .ev_bad_word      (ev_bad_word),
    .lanes_hold       (lanes_hold)
  );

  // checks, armed once a reset has come and gone
  logic checks_on;

  emt_check_arm u_check_arm (.clk(clk), .rst_n(reset_n), .armed(checks_on));

  // lanes
  lane_quiet_in_reset : assert property (@(posedge clk) disable iff (!checks_on)
                                         (lkp0_valid && lkp0_ready) || (lkp1_valid && lkp1_ready) |-> reset_n && !lanes_hold);

endmodule
