// Per-bank lookup queue: takes both lanes in one cycle, gives one entry a cycle, bypassed when empty
// Every arrival is written into the ring, and a bypassed one is passed over by the read pointer in
// the same edge, so the write enables do not wait for the dispatch decision. The pointers are one-hot
// and the empty flag is its own register, because each of them selects across the whole entry.
module emt_bank_queue #(
  parameter int DEPTH = 9,
  parameter int ENTRY_W = 134
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // both lanes
  input  logic               write0_valid,
  input  logic [ENTRY_W-1:0] write0_entry,
  input  logic               write1_valid,
  input  logic [ENTRY_W-1:0] write1_entry,

  // oldest entry, or the first arrival when empty
  output logic               head_valid,
  output logic [ENTRY_W-1:0] head_entry,
  input  logic               pop,

  output logic [3:0]         count
);

  logic [DEPTH-1:0][ENTRY_W-1:0] storage;
  logic [DEPTH-1:0]   read_select;
  logic [DEPTH-1:0]   write_select;
  logic [DEPTH-1:0]   write_select_next;
  logic               stored;
  logic [3:0]         count_next;
  logic               first_valid;
  logic [ENTRY_W-1:0] first_entry;
  logic               second_valid;
  logic [ENTRY_W-1:0] oldest_entry;
  logic [DEPTH-1:0]   slot_load;
  logic [DEPTH-1:0]   slot_clk;

  // arrivals in order
  assign first_valid = write0_valid || write1_valid;
  assign first_entry = write0_valid ? write0_entry : write1_entry;
  assign second_valid = write0_valid && write1_valid;
  assign write_select_next = {write_select[DEPTH-2:0], write_select[DEPTH-1]};

  // Ring, one clock gate per slot. The data of a slot is chosen by the write pointer alone, so the
  // lane valids only reach the gate enables. A slot also loads in reset, which is harmless because
  // nothing reads it before its next write.
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    assign slot_load[i] = (first_valid && write_select[i]) || (second_valid && write_select_next[i]) || !rst_n;

    emt_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_load[i]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[i])
    );

    always_ff @(posedge slot_clk[i]) begin
      storage[i] <= write_select[i] ? first_entry : write1_entry;
    end
  end

  // head
  always_comb begin
    oldest_entry = '0;
    for (int i = 0; i < DEPTH; i++) begin
      oldest_entry = oldest_entry | ({ENTRY_W{read_select[i]}} & storage[i]);
    end
  end

  assign head_valid = stored || first_valid;
  assign head_entry = stored ? oldest_entry : first_entry;

  // pointers and count
  assign count_next = count + {3'd0, first_valid} + {3'd0, second_valid} - {3'd0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_select <= DEPTH'(1);
      write_select <= DEPTH'(1);
      count <= '0;
      stored <= 1'b0;
    end else begin
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      if (second_valid) begin
        write_select <= {write_select_next[DEPTH-2:0], write_select_next[DEPTH-1]};
      end else if (first_valid) begin
        write_select <= write_select_next;
      end
      count <= count_next;
      stored <= (count_next != 4'd0);
    end
  end

  // checks, armed once a reset has come and gone
  logic checks_on;

  emt_check_arm u_check_arm (.clk(clk), .rst_n(rst_n), .armed(checks_on));

  // ready threshold
  queue_no_overflow : assert property (@(posedge clk) disable iff (!checks_on || !rst_n) count <= 4'(DEPTH));

endmodule
