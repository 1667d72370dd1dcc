// Insert queue read side, flush control and completion reports, in the core clock domain
// The engine reads the queue first-word-fall-through through the fetch pointer, and the read pointer
// that frees entries on the register side follows it only when a command completes. A core reset, or
// flush_want from the register side, stops the engine at a command boundary and runs the flush
// handshake. Only the handshake clears the read pointer and the completion count, never a core reset
// alone. Completions are counted here and sent to the register side as a snapshot that is held until
// the register side toggles report_taken back.
module emt_cmd_read (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // queue memory
  output logic         mem_read_clk,
  output logic         mem_read_enable,
  output logic [5:0]   mem_read_addr,
  input  logic [127:0] mem_read_data,

  // pointers
  output logic [6:0]   read_gray,
  input  logic [6:0]   write_gray_sync,

  // flush handshake
  output logic         flush_req,
  input  logic         flush_ack_sync,
  input  logic         flush_want_sync,

  // completion reports
  output logic         report_send,
  input  logic         report_taken_sync,
  output logic [2:0]   report_code,
  output logic [15:0]  report_number,
  output logic [2:0]   report_events,
  output logic [127:0] report_raw,

  // engine
  output logic         q_valid,
  output logic [127:0] q_data,
  input  logic         q_pop,
  output logic         stop,
  input  logic         idle,
  input  logic         clearing,
  input  logic         done,
  input  logic [2:0]   done_code,
  input  logic [127:0] engine_raw_rdata,
  input  logic         raw_read_done,
  input  logic         ev_overflow,
  input  logic         ev_no_space,
  input  logic         ev_bad_word,

  // lookup lanes
  output logic         lanes_hold
);

  // Wait this long with flush_req low before a new request or before running again. It covers the
  // synchroniser delay both ways at 250 MHz, so a stale flush_ack is never taken as an answer.
  localparam logic [5:0] QUIET_CYCLES = 6'd32;

  // After a core reset the first request waits for the table clear and for at least this long, so
  // that flush_req has been seen low and flush_ack has fallen on both sides before it rises.
  localparam logic [5:0] SETUP_CYCLES = 6'd63;

  typedef enum logic [2:0] {
    CTRL_SETUP,
    CTRL_REQUEST,
    CTRL_ZERO,
    CTRL_RELEASE,
    CTRL_RUN,
    CTRL_STOP,
    CTRL_DRAIN
  } control_state_e;

  control_state_e control_state;
  control_state_e control_state_next;
  logic [5:0]     timer;
  logic           zeroing;
  logic           clear_hold;

  logic [6:0]     fetch_pointer;
  logic [6:0]     fetch_pointer_next;
  logic [6:0]     fetch_gray;
  logic [6:0]     read_pointer;
  logic [6:0]     read_pointer_next;
  logic [6:0]     published_pointer;
  logic [6:0]     write_gray_seen;
  logic           read_open;
  logic           report_open;
  logic           report_clk;

  logic [15:0]    latest_number;
  logic [2:0]     latest_code;
  logic [127:0]   latest_raw;
  logic [2:0]     latest_events;
  logic           number_carry;
  logic           fresh;
  logic           report_free;
  logic           report_load;
  logic           drained;

  // control
  assign report_free = (report_send == report_taken_sync);
  assign drained = report_free && !fresh;

  always_comb begin
    control_state_next = control_state;
    case (control_state)
      // The report mailbox is not drained here, because the engine runs no command after a core
      // reset and the clear outlasts any transfer still in flight.
      CTRL_SETUP: begin
        if (timer == SETUP_CYCLES && !flush_ack_sync && !clear_hold) begin
          control_state_next = CTRL_REQUEST;
        end
      end
      CTRL_REQUEST: begin
        if (flush_ack_sync) begin
          control_state_next = CTRL_ZERO;
        end
      end
      CTRL_ZERO: begin
        if (timer >= 6'd3 && write_gray_sync == '0) begin
          control_state_next = CTRL_RELEASE;
        end
      end
      CTRL_RELEASE: begin
        if (timer >= QUIET_CYCLES && !flush_ack_sync) begin
          control_state_next = CTRL_RUN;
        end
      end
      CTRL_RUN: begin
        if (flush_want_sync) begin
          control_state_next = CTRL_STOP;
        end
      end
      CTRL_STOP: begin
        if (idle) begin
          control_state_next = CTRL_DRAIN;
        end
      end
      CTRL_DRAIN: begin
        if (drained && !flush_ack_sync) begin
          control_state_next = CTRL_REQUEST;
        end
      end
      default: begin
        control_state_next = CTRL_SETUP;
      end
    endcase
  end

  assign zeroing = (control_state == CTRL_REQUEST) && flush_ack_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_state <= CTRL_SETUP;
      timer <= '0;
      flush_req <= 1'b0;
      clear_hold <= 1'b1;
    end else begin
      control_state <= control_state_next;
      if (idle && !clearing) begin
        clear_hold <= 1'b0;
      end
      flush_req <= (control_state_next == CTRL_REQUEST) || (control_state_next == CTRL_ZERO);
      if (control_state_next != control_state) begin
        timer <= '0;
      end else if (timer != SETUP_CYCLES) begin
        timer <= timer + 6'd1;
      end
    end
  end

  assign stop = (control_state != CTRL_RUN);
  assign lanes_hold = clear_hold;

  // queue read, comparing the Gray forms
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_gray_seen <= '0;
    end else begin
      write_gray_seen <= write_gray_sync;
    end
  end

  assign q_valid = ((control_state == CTRL_RUN) || (control_state == CTRL_STOP)) && (write_gray_seen != fetch_gray);
  assign q_data = mem_read_data;

  // The register files are read ahead at the next fetch pointer, so besides a pop or a flush their
  // read clock also runs at the edge after the synchronised write pointer moves. An entry pushed into
  // an empty queue is read then, and q_valid waits for that read by comparing write_gray_seen.
  assign read_open = q_pop || zeroing || (write_gray_sync != write_gray_seen) || !rst_n;

  emt_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_open),
    .test_enable (scan_en),
    .gated_clk   (mem_read_clk)
  );

  always_comb begin
    fetch_pointer_next = fetch_pointer;
    if (zeroing) begin
      fetch_pointer_next = '0;
    end else if (q_pop) begin
      fetch_pointer_next = fetch_pointer + 7'd1;
    end
  end

  // The engine takes its next command no earlier than the cycle of the done pulse, so the fetch
  // pointer then stands just past the completed command's entries.
  always_comb begin
    read_pointer_next = read_pointer;
    if (zeroing) begin
      read_pointer_next = '0;
    end else if (done) begin
      read_pointer_next = fetch_pointer;
    end
  end

  // Neither pointer has a reset, because the read pointer must match the write side until the
  // handshake clears both, and a command that a core reset aborts must stay queued for the flush
  // to report it.
  always_ff @(posedge mem_read_clk) begin
    fetch_pointer <= fetch_pointer_next;
    fetch_gray <= fetch_pointer_next ^ (fetch_pointer_next >> 1);
  end

  always_ff @(posedge report_clk) begin
    read_pointer <= read_pointer_next;
  end

  // Published pointer. A raw write's completion moves the read pointer by two entries at once,
  // which would change two bits of read_gray in one cycle, so the register side could count an
  // entry free that the engine has not read. The pointer that crosses therefore follows the read
  // pointer one entry per cycle, on the free clock since it may still be catching up when the
  // report clock stops. Only the flush's return to 0 jumps, while the register side waits.
  always_ff @(posedge clk) begin
    if (zeroing) begin
      published_pointer <= '0;
    end else if (published_pointer != read_pointer) begin
      published_pointer <= published_pointer + 7'd1;
    end
    read_gray <= published_pointer ^ (published_pointer >> 1);
  end

  assign mem_read_enable = 1'b1;
  assign mem_read_addr = fetch_pointer_next[5:0];

  // Completions. The count's upper byte takes its carry one cycle late to keep the adder short, and
  // no report is sent in that cycle.
  assign report_load = fresh && report_free && !number_carry;

  always_ff @(posedge clk) begin
    if (zeroing) begin
      fresh <= 1'b0;
    end else begin
      fresh <= done || (fresh && !report_load);
    end
  end

  // Completions and the read pointer are clocked from a done pulse until the report is sent. The
  // carry and every report load fall inside that span, because fresh holds through both.
  assign report_open = zeroing || done || fresh || !rst_n;

  emt_clock_gate u_report_gate (
    .clk         (clk),
    .enable      (report_open),
    .test_enable (scan_en),
    .gated_clk   (report_clk)
  );

  always_ff @(posedge report_clk) begin
    if (zeroing) begin
      latest_number <= '0;
      number_carry <= 1'b0;
      latest_code <= '0;
      latest_raw <= '0;
      latest_events <= '0;
      report_send <= 1'b0;
      report_code <= '0;
      report_number <= '0;
      report_events <= '0;
      report_raw <= '0;
    end else begin
      number_carry <= done && (latest_number[7:0] == 8'hFF);
      if (done) begin
        latest_number[7:0] <= latest_number[7:0] + 8'd1;
      end
      if (number_carry) begin
        latest_number[15:8] <= latest_number[15:8] + 8'd1;
      end
      if (done) begin
        latest_code <= done_code;
      end
      if (raw_read_done) begin
        latest_raw <= engine_raw_rdata;
      end
      if (report_load) begin
        latest_events <= done ? {ev_bad_word, ev_no_space, ev_overflow} : 3'b000;
      end else if (done) begin
        latest_events <= latest_events | {ev_bad_word, ev_no_space, ev_overflow};
      end
      if (report_load) begin
        report_send <= !report_send;
        report_code <= latest_code;
        report_number <= latest_number;
        report_events <= latest_events;
        report_raw <= latest_raw;
      end
    end
  end

  // checks, armed once a reset has come and gone
  logic checks_on;

  emt_check_arm u_check_arm (.clk(clk), .rst_n(rst_n), .armed(checks_on));

  // report clock covers the carry
  report_carry_clocked : assert property (@(posedge clk) disable iff (!checks_on || !rst_n) number_carry |-> fresh);

  // queue fetch
  queue_underrun : assert property (@(posedge clk) disable iff (!checks_on || !rst_n) q_pop |-> q_valid);

  // the crossing pointer changes one bit at a time, but for the flush's return to 0
  read_gray_one_step : assert property (@(posedge clk) disable iff (!checks_on)
                                        !$past(zeroing, 2) |-> $countones(read_gray ^ $past(read_gray)) <= 1);

endmodule
