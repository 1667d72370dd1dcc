// Two-clock insert queue with its flush handshake and completion reports
// Every signal between the two sides passes one of the synchronisers below. The queue memory is
// qualified by the write pointer and the report fields by report_send, and both hold still while
// they are sampled. The mailbox toggles have no reset, because a reset of one side alone must not
// start a transfer; they are cleared inside the flush handshake with the pointers.
module emt_cmd_queue (
  input  logic         clk,
  input  logic         rst_n,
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

  // engine side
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
  output logic         lanes_hold
);

  logic         mem_write_clk;
  logic         mem_write_enable;
  logic [5:0]   mem_write_addr;
  logic [127:0] mem_write_data;
  logic         mem_read_clk;
  logic         mem_read_enable;
  logic [5:0]   mem_read_addr;
  logic [127:0] mem_read_data;

  logic [6:0]   write_gray;
  logic [6:0]   write_gray_sync;
  logic [6:0]   read_gray;
  logic [6:0]   read_gray_sync;
  logic         core_reset;
  logic         core_reset_sync;
  logic         flush_req;
  logic         flush_req_sync;
  logic         flush_ack;
  logic         flush_ack_sync;
  logic         flush_want;
  logic         flush_want_sync;
  logic         report_send;
  logic         report_send_sync;
  logic         report_taken;
  logic         report_taken_sync;
  logic [2:0]   report_code;
  logic [15:0]  report_number;
  logic [2:0]   report_events;
  logic [127:0] report_raw;

  // storage
  emt_cmd_mem u_cmd_mem (
    .write_clk    (mem_write_clk),
    .write_enable (mem_write_enable),
    .write_addr   (mem_write_addr),
    .write_data   (mem_write_data),
    .read_clk     (mem_read_clk),
    .read_enable  (mem_read_enable),
    .read_addr    (mem_read_addr),
    .read_data    (mem_read_data)
  );

  // register clock side
  emt_cmd_write u_cmd_write (
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_rst_n),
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
    .mem_write_clk    (mem_write_clk),
    .mem_write_enable (mem_write_enable),
    .mem_write_addr   (mem_write_addr),
    .mem_write_data   (mem_write_data),
    .write_gray       (write_gray),
    .read_gray_sync   (read_gray_sync),
    .core_reset_sync  (core_reset_sync),
    .flush_req_sync   (flush_req_sync),
    .flush_ack        (flush_ack),
    .flush_want       (flush_want),
    .report_send_sync (report_send_sync),
    .report_taken     (report_taken),
    .report_code      (report_code),
    .report_number    (report_number),
    .report_events    (report_events),
    .report_raw       (report_raw)
  );

  // core clock side
  emt_cmd_read u_cmd_read (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .mem_read_clk      (mem_read_clk),
    .mem_read_enable   (mem_read_enable),
    .mem_read_addr     (mem_read_addr),
    .mem_read_data     (mem_read_data),
    .read_gray         (read_gray),
    .write_gray_sync   (write_gray_sync),
    .flush_req         (flush_req),
    .flush_ack_sync    (flush_ack_sync),
    .flush_want_sync   (flush_want_sync),
    .report_send       (report_send),
    .report_taken_sync (report_taken_sync),
    .report_code       (report_code),
    .report_number     (report_number),
    .report_events     (report_events),
    .report_raw        (report_raw),
    .q_valid           (q_valid),
    .q_data            (q_data),
    .q_pop             (q_pop),
    .stop              (stop),
    .idle              (idle),
    .clearing          (clearing),
    .done              (done),
    .done_code         (done_code),
    .engine_raw_rdata  (engine_raw_rdata),
    .raw_read_done     (raw_read_done),
    .ev_overflow       (ev_overflow),
    .ev_no_space       (ev_no_space),
    .ev_bad_word       (ev_bad_word),
    .lanes_hold        (lanes_hold)
  );

  // into the core clock domain
  emt_sync #(.WIDTH(7)) u_sync_write_pointer (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  emt_sync u_sync_flush_ack (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (flush_ack),
    .q     (flush_ack_sync)
  );

  emt_sync u_sync_flush_want (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (flush_want),
    .q     (flush_want_sync)
  );

  emt_sync u_sync_report_taken (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (report_taken),
    .q     (report_taken_sync)
  );

  // into the register clock domain
  emt_sync #(.WIDTH(7)) u_sync_read_pointer (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  emt_sync u_sync_flush_req (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (flush_req),
    .q     (flush_req_sync)
  );

  // The register side sees the core reset only to tell power-up apart; the copy has no reset of its
  // own, because it must keep its value through a register reset.
  assign core_reset = !rst_n;

  emt_sync u_sync_core_reset (
    .clk   (reg_clk),
    .rst_n (1'b1),
    .d     (core_reset),
    .q     (core_reset_sync)
  );

  emt_sync u_sync_report_send (
    .clk   (reg_clk),
    .rst_n (1'b1),
    .d     (report_send),
    .q     (report_send_sync)
  );

endmodule
