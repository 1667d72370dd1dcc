// Insert queue write side and flush answer, in the register clock domain
// A command is written into the queue memory entry by entry, and the write pointer moves only with
// the last entry, so a register reset between a raw write's entries only drops the unpublished
// first entry. The core side sees the pointer step one entry per cycle after that. A register reset leaves
// the write pointer and the pushed count alone and raises flush_want. Both are cleared only inside the
// flush handshake, after the core side has stopped reading, so no pointer can cross ahead of the flush
// request and make the engine run old entries. Pushes resume only after a whole handshake since the
// last register reset, once the copies of the read pointer and the completion count both read 0.
// A core reset holds pushes off from the moment we see it until we answer the flush that follows it.
module emt_cmd_write (
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         scan_en,

  // register port side
  input  logic         cmd_valid,
  input  logic         cmd_last,
  input  logic [127:0] cmd_data,
  output logic [6:0]   cmd_space,
  output logic         cmd_flushing,
  output logic [15:0]  cmd_pushed,
  output logic [15:0]  cmd_completed,
  output logic [18:0]  cmd_result,
  output logic [3:0]   cmd_status,
  output logic [127:0] raw_rdata,

  // queue memory
  output logic         mem_write_clk,
  output logic         mem_write_enable,
  output logic [5:0]   mem_write_addr,
  output logic [127:0] mem_write_data,

  // pointers
  output logic [6:0]   write_gray,
  input  logic [6:0]   read_gray_sync,

  // flush handshake
  input  logic         core_reset_sync,
  input  logic         flush_req_sync,
  output logic         flush_ack,
  output logic         flush_want,

  // completion reports
  input  logic         report_send_sync,
  output logic         report_taken,
  input  logic [2:0]   report_code,
  input  logic [15:0]  report_number,
  input  logic [2:0]   report_events,
  input  logic [127:0] report_raw
);

  // The read pointer copy and the request cross separately, so we wait a few cycles after the
  // request before trusting the copy.
  localparam logic [2:0] SETTLE_CYCLES = 3'd4;

  typedef enum logic [1:0] {
    FLUSH_IDLE,
    FLUSH_SETTLE,
    FLUSH_ACK
  } flush_state_e;

  flush_state_e flush_state;
  flush_state_e flush_state_next;
  logic [2:0]   settle_count;
  logic         settle_done;
  logic         released;
  logic         push_hold;
  logic         core_hold;
  logic         flush_end;
  logic         pushed_since_flush;

  logic [6:0]   write_pointer;
  logic [6:0]   write_pointer_next;
  logic [6:0]   published_pointer;
  logic         pending;
  logic         pending_next;
  logic [15:0]  pushed_count;
  logic [15:0]  pushed_count_next;
  logic [6:0]   read_pointer;
  logic [6:0]   used_next;
  logic         accept;
  logic         commit;
  logic         flushing;
  logic         refusing;

  logic         pointers_known;
  logic         report_new;
  logic [15:0]  completed_copy;
  logic [2:0]   result_code;
  logic         write_clk_enable;
  logic         report_clk_enable;
  logic         report_clk;

  // read pointer from Gray
  always_comb begin
    for (int i = 0; i < 7; i++) begin
      read_pointer[i] = ^(read_gray_sync >> i);
    end
  end

  // pushes
  assign accept = cmd_valid && reg_rst_n && (flush_state != FLUSH_ACK);
  assign commit = accept && cmd_last;

  // Queue memory write. The register files are written from registers one cycle after the push,
  // because their clock gate may not take its enable from the push pins. The pointer still moves at
  // the push and write_gray follows at least two cycles later, so the entry is written before the
  // pointer covering it is sent.
  always_ff @(posedge reg_clk) begin
    mem_write_enable <= accept;
  end

  always_ff @(posedge reg_clk) begin
    if (accept) begin
      mem_write_addr <= write_pointer[5:0] + {5'd0, pending};
      mem_write_data <= cmd_data;
    end
  end

  assign write_clk_enable = mem_write_enable || !reg_rst_n;

  emt_clock_gate u_write_gate (
    .clk         (reg_clk),
    .enable      (write_clk_enable),
    .test_enable (scan_en),
    .gated_clk   (mem_write_clk)
  );

  // flush answer
  // The copy of flush_req starts from 0 after a register reset and must then hold for the whole
  // settle wait, which together outlast a round trip through the synchronisers. A request that the
  // core side withdrew during our reset is therefore never answered.
  assign settle_done = (flush_state == FLUSH_SETTLE) && flush_req_sync && (settle_count == SETTLE_CYCLES)
                       && !pending && !cmd_valid && reg_rst_n;

  always_comb begin
    flush_state_next = flush_state;
    case (flush_state)
      FLUSH_IDLE: begin
        if (flush_req_sync) begin
          flush_state_next = FLUSH_SETTLE;
        end
      end
      FLUSH_SETTLE: begin
        if (!flush_req_sync) begin
          flush_state_next = FLUSH_IDLE;
        end else if (settle_done) begin
          flush_state_next = FLUSH_ACK;
        end
      end
      FLUSH_ACK: begin
        if (!flush_req_sync) begin
          flush_state_next = FLUSH_IDLE;
        end
      end
      default: begin
        flush_state_next = FLUSH_IDLE;
      end
    endcase
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      flush_state <= FLUSH_IDLE;
      settle_count <= '0;
      flush_ack <= 1'b0;
      flush_want <= 1'b1;
    end else begin
      flush_state <= flush_state_next;
      flush_ack <= (flush_state_next == FLUSH_ACK);
      if (flush_state != FLUSH_SETTLE) begin
        settle_count <= '0;
      end else if (settle_count != SETTLE_CYCLES) begin
        settle_count <= settle_count + 3'd1;
      end
      if (settle_done) begin
        flush_want <= 1'b0;
      end
    end
  end

  // Write pointer and pushed count have no reset of their own; see above.
  always_comb begin
    write_pointer_next = write_pointer;
    pushed_count_next = pushed_count;
    if (settle_done) begin
      write_pointer_next = '0;
      pushed_count_next = '0;
    end else if (commit) begin
      write_pointer_next = write_pointer + {6'd0, pending} + 7'd1;
      pushed_count_next = pushed_count + 16'd1;
    end
  end

  assign pending_next = accept ? !cmd_last : pending;

  always_ff @(posedge reg_clk) begin
    write_pointer <= write_pointer_next;
    pushed_count <= pushed_count_next;
  end

  // Published pointer. A raw write moves the write pointer by two entries at once, which would
  // change two bits of write_gray in one cycle, so the core side could sample a position that was
  // never written. The pointer that crosses therefore follows the write pointer one entry per
  // cycle. Only the flush's return to 0 jumps, while the core side waits for flush_ack.
  always_ff @(posedge reg_clk) begin
    if (settle_done) begin
      published_pointer <= '0;
    end else if (published_pointer != write_pointer) begin
      published_pointer <= published_pointer + 7'd1;
    end
    write_gray <= published_pointer ^ (published_pointer >> 1);
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n || settle_done) begin
      pending <= 1'b0;
    end else begin
      pending <= pending_next;
    end
  end

  // End of the flush
  // The core side clears its read pointer and count only after it sees flush_ack, and a core reset
  // can cut the handshake short before it does. So after flush_req falls we keep refusing pushes
  // until our copies read 0, and a handshake cut short leaves us waiting for the next one.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n || settle_done) begin
      released <= 1'b0;
    end else if (flush_state == FLUSH_ACK && !flush_req_sync) begin
      released <= 1'b1;
    end
  end

  assign flush_end = push_hold && released && (flush_state == FLUSH_IDLE) && !flush_req_sync
                     && (read_pointer == '0) && (completed_copy == '0) && (report_send_sync == report_taken);

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n || settle_done) begin
      push_hold <= 1'b1;
    end else if (flush_end) begin
      push_hold <= 1'b0;
    end
  end

  // Core reset hold
  // The core side drops flush_req one clk cycle into its reset, and both cross alike, so for a reset
  // longer than a reg_clk cycle our copy of flush_req is low before core_reset_sync falls. The next
  // answer therefore goes to the request after the table clear, and push_hold takes over from it.
  // The hold has no reset, so that it lasts through a register reset.
  always_ff @(posedge reg_clk) begin
    if (core_reset_sync) begin
      core_hold <= 1'b1;
    end else if (settle_done) begin
      core_hold <= 1'b0;
    end
  end

  // Only commands pushed since the last answer can be discarded by the next one. This keeps a stale
  // read pointer copy, left by a handshake cut short, from flagging a discard.
  always_ff @(posedge reg_clk) begin
    if (settle_done) begin
      pushed_since_flush <= 1'b0;
    end else if (commit) begin
      pushed_since_flush <= 1'b1;
    end
  end

  // completion reports
  assign report_new = (report_send_sync != report_taken) && (flush_state != FLUSH_ACK);

  always_ff @(posedge reg_clk) begin
    if (settle_done) begin
      report_taken <= 1'b0;
    end else if (report_new) begin
      report_taken <= report_send_sync;
    end
  end

  // The copy is clocked while a report waits or a flush may clear it, from flops only, so the
  // settle wait stands in for settle_done and its push pin.
  assign report_clk_enable = (report_send_sync != report_taken) || (flush_state == FLUSH_SETTLE) || !reg_rst_n;

  emt_clock_gate u_report_gate (
    .clk         (reg_clk),
    .enable      (report_clk_enable),
    .test_enable (scan_en),
    .gated_clk   (report_clk)
  );

  always_ff @(posedge report_clk) begin
    if (settle_done) begin
      completed_copy <= '0;
      result_code <= '0;
      raw_rdata <= '0;
    end else if (report_new) begin
      completed_copy <= report_number;
      result_code <= report_code;
      raw_rdata <= report_raw;
    end
  end

  // The pointers are trusted once a flush has cleared them. A register reset that meets a core reset,
  // as at power-up, drops that trust, so the first flush flags no discarded commands from pointers
  // that were never set.
  always_ff @(posedge reg_clk) begin
    if (settle_done) begin
      pointers_known <= 1'b1;
    end else if (!reg_rst_n && core_reset_sync) begin
      pointers_known <= 1'b0;
    end
  end

  // outputs
  assign flushing = push_hold || flush_req_sync || (flush_state != FLUSH_IDLE);
  assign refusing = flushing || core_reset_sync || core_hold;
  assign used_next = write_pointer_next - read_pointer + {6'd0, pending_next};

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      cmd_flushing <= 1'b1;
      cmd_space <= '0;
      cmd_pushed <= '0;
      cmd_completed <= '0;
      cmd_result <= '0;
      cmd_status <= '0;
    end else begin
      cmd_flushing <= refusing;
      cmd_status[2:0] <= (report_new && !flushing) ? report_events : 3'b000;
      cmd_status[3] <= settle_done && pointers_known && pushed_since_flush && (write_pointer != read_pointer);
      cmd_space <= refusing ? 7'd0 : 7'd64 - used_next;
      if (refusing) begin
        cmd_pushed <= '0;
        cmd_completed <= '0;
        cmd_result <= '0;
      end else begin
        cmd_pushed <= pushed_count_next;
        cmd_completed <= report_new ? report_number : completed_copy;
        cmd_result <= report_new ? {report_number, report_code} : {completed_copy, result_code};
      end
    end
  end

  // checks, armed once a reset has come and gone
  logic checks_on;

  emt_check_arm u_check_arm (.clk(reg_clk), .rst_n(reg_rst_n), .armed(checks_on));

  // queue room, no push in reset or flush
  queue_overrun : assert property (@(posedge reg_clk) disable iff (!checks_on || !reg_rst_n)
                                   accept |-> (write_pointer - read_pointer + {6'd0, pending}) < 7'd64);
  cmd_quiet_in_flush : assert property (@(posedge reg_clk) disable iff (!checks_on) accept |-> reg_rst_n && !push_hold);

  // the crossing pointer changes one bit at a time, but for the flush's return to 0
  gray_one_step : assert property (@(posedge reg_clk) disable iff (!checks_on)
                                   !$past(settle_done, 2) |-> $countones(write_gray ^ $past(write_gray)) <= 1);

endmodule
