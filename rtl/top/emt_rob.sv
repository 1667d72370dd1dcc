// Reorder buffer of one lane. The responses come from the landing registers,
// up to four in one cycle, and each is stored in the slot that the frontend
// gave the lookup. The head slot is released into the output register from
// the store, or straight from a landing register when it arrives just in
// time, and every release returns the slot to the frontend through rel.
module emt_rob
  import emt_pkg::*;
#(
  parameter logic LANE = 1'b0
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic [BANKS-1:0]                  rsp_valid,
  input  logic [BANKS-1:0]                  rsp_lane,
  input  logic [BANKS-1:0][ROB_INDEX_W-1:0] rsp_rob,
  input  logic [BANKS-1:0][TAG_W-1:0]       rsp_tag,
  input  logic [BANKS-1:0]                  rsp_hit,
  input  logic [BANKS-1:0]                  rsp_error,
  input  logic [BANKS-1:0][RESULT_W-1:0]    rsp_result,
  input  logic                              mask_hit_error,

  output logic                              res_valid,
  output logic                              res_hit,
  output logic                              res_error,
  output logic [RESULT_W-1:0]               res_result,
  output logic [TAG_W-1:0]                  res_tag,
  output logic                              rel
);

  logic [ROB_DEPTH-1:0]                 entry_valid;
  logic                                 entry_hit [ROB_DEPTH];
  logic                                 entry_error [ROB_DEPTH];
  logic [RESULT_W-1:0]                  entry_result [ROB_DEPTH];
  logic [TAG_W-1:0]                     entry_tag [ROB_DEPTH];
  logic [ROB_DEPTH-1:0]                 slot_clk;
  logic                                 control_enable;
  logic                                 control_clk;

  logic [BANKS-1:0]                     lane_valid;
  logic [ROB_DEPTH-1:0][BANKS-1:0]      match;
  logic [ROB_DEPTH-1:0]                 write_enable;
  logic [ROB_DEPTH-1:0]                 write_hit;
  logic [ROB_DEPTH-1:0]                 write_error;
  logic [ROB_DEPTH-1:0][RESULT_W-1:0]   write_result;
  logic [ROB_DEPTH-1:0][TAG_W-1:0]      write_tag;

  logic [ROB_DEPTH-1:0]                 head;
  logic [ROB_INDEX_W-1:0]               head_index;
  logic [BANKS-1:0]                     head_match;
  logic                                 head_stored;
  logic [ROB_DEPTH-1:0]                 next_head;
  logic [ROB_INDEX_W-1:0]               next_index;
  logic [BANKS-1:0]                     next_match;
  logic                                 release_head;
  logic [ROB_DEPTH-1:0]                 release_mask;
  logic                                 stored_hit;
  logic                                 stored_error;
  logic [RESULT_W-1:0]                  stored_result;
  logic [TAG_W-1:0]                     stored_tag;
  logic                                 landed_hit;
  logic                                 landed_error;
  logic [RESULT_W-1:0]                  landed_result;
  logic [TAG_W-1:0]                     landed_tag;
  logic                                 head_hit;
  logic                                 head_error;
  logic [RESULT_W-1:0]                  head_result;
  logic [TAG_W-1:0]                     head_tag;

  assign lane_valid = rsp_valid & (LANE ? rsp_lane : ~rsp_lane);

  // slot decode and write select
  always_comb begin
    for (int i = 0; i < ROB_DEPTH; i++) begin
      write_hit[i] = 1'b0;
      write_error[i] = 1'b0;
      write_result[i] = '0;
      write_tag[i] = '0;
      for (int b = 0; b < BANKS; b++) begin
        match[i][b] = lane_valid[b] && (rsp_rob[b] == ROB_INDEX_W'(i));
        write_hit[i] = write_hit[i] | (match[i][b] & rsp_hit[b]);
        write_error[i] = write_error[i] | (match[i][b] & rsp_error[b]);
        write_result[i] = write_result[i] | (rsp_result[b] & {RESULT_W{match[i][b]}});
        write_tag[i] = write_tag[i] | (rsp_tag[b] & {TAG_W{match[i][b]}});
      end
      write_enable[i] = |match[i];
    end
  end

  // entry storage, one clock gate per slot
  // A slot loads whenever its clock is open, so it takes idle data during a
  // reset. That is harmless because no slot is valid then.
  for (genvar i = 0; i < ROB_DEPTH; i++) begin : g_slot
    logic                slot_hit;
    logic                slot_error;
    logic [RESULT_W-1:0] slot_result;
    logic [TAG_W-1:0]    slot_tag;

    emt_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (!rst_n || write_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[i])
    );

    always_ff @(posedge slot_clk[i]) begin
      slot_hit <= write_hit[i];
      slot_error <= write_error[i];
      slot_result <= write_result[i];
      slot_tag <= write_tag[i];
    end

    assign entry_hit[i] = slot_hit;
    assign entry_error[i] = slot_error;
    assign entry_result[i] = slot_result;
    assign entry_tag[i] = slot_tag;
  end

  // head from the store or from a landing register
  // The release is the longest path, so the head is kept one-hot for the store
  // select, as an index for the compare with the landing slots, and with a
  // flag that tells whether its entry is already stored.
  always_comb begin
    stored_hit = 1'b0;
    stored_error = 1'b0;
    stored_result = '0;
    stored_tag = '0;
    for (int i = 0; i < ROB_DEPTH; i++) begin
      stored_hit = stored_hit | (head[i] & entry_hit[i]);
      stored_error = stored_error | (head[i] & entry_error[i]);
      stored_result = stored_result | (entry_result[i] & {RESULT_W{head[i]}});
      stored_tag = stored_tag | (entry_tag[i] & {TAG_W{head[i]}});
    end
  end

  always_comb begin
    landed_hit = 1'b0;
    landed_error = 1'b0;
    landed_result = '0;
    landed_tag = '0;
    for (int b = 0; b < BANKS; b++) begin
      head_match[b] = lane_valid[b] && (rsp_rob[b] == head_index);
      landed_hit = landed_hit | (head_match[b] & rsp_hit[b]);
      landed_error = landed_error | (head_match[b] & rsp_error[b]);
      landed_result = landed_result | (rsp_result[b] & {RESULT_W{head_match[b]}});
      landed_tag = landed_tag | (rsp_tag[b] & {TAG_W{head_match[b]}});
    end
  end

  assign head_hit = head_stored ? stored_hit : landed_hit;
  assign head_error = head_stored ? stored_error : landed_error;
  assign head_result = head_stored ? stored_result : landed_result;
  assign head_tag = head_stored ? stored_tag : landed_tag;
  assign release_head = head_stored || (|head_match);
  assign release_mask = head & {ROB_DEPTH{release_head}};

  // in-order release
  assign next_head = {head[ROB_DEPTH-2:0], head[ROB_DEPTH-1]};
  assign next_index = head_index + ROB_INDEX_W'(1);

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      next_match[b] = lane_valid[b] && (rsp_rob[b] == next_index);
    end
  end

  // control and output clock
  // The enable is wider than the release on purpose. Nothing below can move
  // unless a response of this lane lands or the head is already stored, and
  // both come straight from flops, while the release is the longest path.
  assign control_enable = !rst_n || head_stored || (|lane_valid);

  emt_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      head <= ROB_DEPTH'(1);
      head_index <= '0;
    end else begin
      entry_valid <= (entry_valid | write_enable) & ~release_mask;
      if (release_head) begin
        head <= next_head;
        head_index <= next_index;
      end
    end
  end

  // head_stored and res_valid fall in idle cycles, and head_stored drives the enable
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_stored <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      head_stored <= release_head && ((|(entry_valid & next_head)) || (|next_match));
      res_valid <= release_head;
    end
  end

  // output register
  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      res_hit <= 1'b0;
      res_error <= 1'b0;
      res_result <= '0;
      res_tag <= '0;
    end else begin
      if (release_head) begin
        res_hit <= head_hit;
        res_error <= head_error && !(head_hit && mask_hit_error);
        res_result <= head_hit ? head_result : '0;
        res_tag <= head_tag;
      end
    end
  end

  assign rel = res_valid;

  // checks, armed once a reset has come and gone
  logic checks_on;

  emt_check_arm u_check_arm (.clk(clk), .rst_n(rst_n), .armed(checks_on));

  // slot reuse and in-order release
  slot_free : assert property (@(posedge clk) disable iff (!checks_on || !rst_n) (write_enable & entry_valid) == '0);
  head_flag : assert property (@(posedge clk) disable iff (!checks_on || !rst_n) head_stored == (|(entry_valid & head)));
  head_in_order : assert property (@(posedge clk) disable iff (!checks_on || !rst_n) head == ROB_DEPTH'(1) << head_index);

  // the control clock is open at every write and release
  control_clock_open : assert property (@(posedge clk) disable iff (!checks_on || !rst_n) (release_head || (|write_enable)) |-> control_enable);

endmodule
