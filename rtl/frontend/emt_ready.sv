// Registered lookup ready for both lanes
// Ready is a register, so it is decided on state one cycle old. By then up to eight requests can
// still land in one bank queue: two in the hash register, two in the input register, two taken at
// the next edge by the ready now showing and two taken by the ready being decided. The first four
// already know their bank (the input register's bank bits come straight from the CRC), the last four
// are counted against every bank. We keep ready high only while, for every bank, count + hash entries
// for it + input entries for it + lanes ready now + 2 <= 9. With both lanes sending everything to one
// bank that queue may then hold at most 1 when ready is decided, and it peaks at exactly 9.
// A lane's reorder slots are checked the same way: in use (counted from stage 1) + its input entry
// + its ready now + 1 <= 32.
module emt_ready
  import emt_pkg::*;
#(
  parameter int DEPTH = 9
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  pin_rst_n,
  input  logic                  hold,

  // lanes
  input  logic [LANES-1:0]      input_valid,
  input  logic [LANES-1:0][1:0] input_bank,
  input  logic [LANES-1:0][BANKS-1:0] hash_target,
  input  logic [LANES-1:0][5:0] slots_in_use,

  // bank queues
  input  logic [BANKS-1:0][3:0] queue_count,

  output logic [LANES-1:0]      lkp_ready,
  output logic [LANES-1:0]      lane_ready
);

  logic [LANES-1:0] ready_q;
  logic [LANES-1:0] ready_next;
  logic [LANES-1:0] ready_pin;
  logic [2:0]       ahead;
  logic [BANKS-1:0] queue_room;
  logic [LANES-1:0] slot_room;

  // requests about to be taken, bank unknown
  assign ahead = {2'd0, ready_q[0]} + {2'd0, ready_q[1]} + 3'd2;

  // The input register's bank bits come last out of a wide XOR, so they join after the sums.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [4:0] settled;
      logic       input0;
      logic       input1;
      settled = {1'b0, queue_count[b]} + {4'd0, hash_target[0][b]} + {4'd0, hash_target[1][b]} + {2'd0, ahead};
      input0 = input_valid[0] && (input_bank[0] == 2'(b));
      input1 = input_valid[1] && (input_bank[1] == 2'(b));
      queue_room[b] = (settled + 5'd2 <= 5'(DEPTH))
                      || ((settled + 5'd1 <= 5'(DEPTH)) && !(input0 && input1))
                      || ((settled <= 5'(DEPTH)) && !input0 && !input1);
    end
    for (int l = 0; l < LANES; l++) begin
      slot_room[l] = ({1'b0, slots_in_use[l]} + {6'd0, input_valid[l]} + {6'd0, ready_q[l]} + 7'd1) <= 7'(ROB_DEPTH);
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      ready_next[l] = !hold && (&queue_room) && slot_room[l];
    end
  end

  // The pin has its own copy of ready, so the lane's load enables do not slow the output.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= '0;
      ready_pin <= '0;
    end else begin
      ready_q <= ready_next;
      ready_pin <= ready_next & {LANES{pin_rst_n}};
    end
  end

  assign lane_ready = ready_q;

  // The pin copy also clears on the unregistered reset input, so it falls at the same edge as the
  // registered reset and no request is taken by an edge that resets the lane.
  assign lkp_ready = ready_pin;

endmodule
