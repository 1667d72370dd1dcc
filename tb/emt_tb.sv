// Badger-EMT top-level testbench
module emt_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import emt_pkg::WAYS;
  import emt_model_pkg::*;

  // register map
  localparam bit [5:0] KEY0 = 6'h00;
  localparam bit [5:0] KEY1 = 6'h01;
  localparam bit [5:0] KEY2 = 6'h02;
  localparam bit [5:0] CMD = 6'h03;
  localparam bit [5:0] RAW_WDATA0 = 6'h04;
  localparam bit [5:0] RAW_RDATA0 = 6'h08;
  localparam bit [5:0] PUSHED = 6'h0C;
  localparam bit [5:0] COMPLETED = 6'h0D;
  localparam bit [5:0] STATUS = 6'h0E;
  localparam bit [5:0] LAST_RESULT = 6'h0F;
  localparam bit [5:0] ERR_CORRECTED = 6'h10;
  localparam bit [5:0] ERR_UNCORRECTABLE = 6'h11;
  localparam bit [5:0] ERR_PARITY = 6'h12;
  localparam bit [5:0] LOOKUPS = 6'h13;
  localparam bit [5:0] HITS = 6'h14;
  localparam bit [5:0] CONTROL = 6'h15;

  // opcodes and result codes
  localparam bit [3:0] OP_INSERT = 4'd1;
  localparam bit [3:0] OP_CLEAR = 4'd2;
  localparam bit [3:0] OP_RAW_READ = 4'd3;
  localparam bit [3:0] OP_RAW_WRITE = 4'd4;
  localparam bit [2:0] CODE_INSERTED = 3'd0;
  localparam bit [2:0] CODE_UPDATED = 3'd1;
  localparam bit [2:0] CODE_OVERFLOW = 3'd2;
  localparam bit [2:0] CODE_NO_SPACE = 3'd3;
  localparam bit [2:0] CODE_BAD_WORD = 3'd4;
  localparam bit [2:0] CODE_CLEARED = 3'd5;
  localparam bit [2:0] CODE_RAW_DONE = 3'd6;

  // STATUS bits
  localparam int BIT_OVERFLOW = 0;
  localparam int BIT_NO_SPACE = 1;
  localparam int BIT_BAD_WORD = 2;
  localparam int BIT_DISCARDED = 3;
  localparam int BIT_FLUSHING = 8;

  localparam int MAX_KEYS = 8;
  localparam int QUEUE_ENTRIES = 64;
  localparam int LIMIT_ENTRIES = 56;

  // lane modes
  localparam int LANE_OFF = 0;
  localparam int LANE_RANDOM = 1;
  localparam int LANE_SCRIPT = 2;

  // ports
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n;
  logic reg_rst_n;
  logic lkp0_valid;
  logic lkp1_valid;
  wire lkp0_ready;
  wire lkp1_ready;
  logic [95:0] lkp0_key;
  logic [95:0] lkp1_key;
  logic [7:0] lkp0_tag;
  logic [7:0] lkp1_tag;
  wire res0_valid;
  wire res0_hit;
  wire res0_error;
  wire [23:0] res0_result;
  wire [7:0] res0_tag;
  wire res1_valid;
  wire res1_hit;
  wire res1_error;
  wire [23:0] res1_result;
  wire [7:0] res1_tag;
  logic reg_req;
  logic reg_write;
  logic [5:0] reg_addr;
  logic [31:0] reg_wdata;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic scan_en;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  emt_top dut (
    .clk(clk),
    .reg_clk(reg_clk),
    .rst_n(rst_n),
    .reg_rst_n(reg_rst_n),
    .lkp0_valid(lkp0_valid),
    .lkp0_ready(lkp0_ready),
    .lkp0_key(lkp0_key),
    .lkp0_tag(lkp0_tag),
    .lkp1_valid(lkp1_valid),
    .lkp1_ready(lkp1_ready),
    .lkp1_key(lkp1_key),
    .lkp1_tag(lkp1_tag),
    .res0_valid(res0_valid),
    .res0_hit(res0_hit),
    .res0_error(res0_error),
    .res0_result(res0_result),
    .res0_tag(res0_tag),
    .res1_valid(res1_valid),
    .res1_hit(res1_hit),
    .res1_error(res1_error),
    .res1_result(res1_result),
    .res1_tag(res1_tag),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run control
  string test_name;
  int seed;
  int errors = 0;
  bit checking = 1'b0;
  bit finished = 1'b0;
  real period_ns;
  int clk_high_ps;
  int clk_low_ps;
  real watchdog_us;

  // edge count
  int unsigned edge_count;

  // reference

  typedef struct packed {
    bit hit;
    bit error;
    bit [23:0] result;
  } outcome_t;

  // outcome with CONTROL bit 0 clear and with it set
  typedef struct packed {
    outcome_t bit_clear;
    outcome_t bit_set;
  } control_outcome_t;

  typedef struct packed {
    bit [15:0] number;
    bit [3:0] opcode;
    bit [95:0] key;
    bit [23:0] result;
    bit [13:0] raw_address;
    bit [127:0] raw_data;
  } command_t;

  bit [23:0] held [bit [95:0]];
  int place_keys [int];
  control_outcome_t fixed [bit [95:0]];
  command_t pending [$];
  emt_table_model shadow;
  bit shadow_in_step;
  bit [15:0] pushed_count;
  bit [15:0] completed_seen;
  bit hold_pending;
  bit bad_places [int];
  int no_space_count;
  int overflow_count;
  int first_no_space_held;
  int first_no_space_offered;
  int inserts_offered;

  // lookup lanes

  typedef struct packed {
    bit [95:0] key;
    bit [7:0] tag;
    int unsigned accept_edge;
    bit any;
    bit record;
    bit [2:0] count;
    control_outcome_t [3:0] options;
  } expect_t;

  int lane_mode [2];
  int lane_load;
  int pool_percent;
  bit record_lookups;
  bit [95:0] pool [$];
  bit [95:0] script0 [$];
  bit [95:0] script1 [$];
  bit lane_valid [2];
  bit [95:0] lane_key [2];
  bit [7:0] lane_tag [2];
  bit lane_take [2];
  expect_t lane_expect0 [$];
  expect_t lane_expect1 [$];
  longint offered [2];
  longint accepted [2];
  longint results_seen;
  longint hits_seen;
  int latency_max [4];
  int latency_min [4];
  outcome_t observed [bit [95:0]];
  int unsigned not_ready_from;
  int unsigned not_ready_until;
  int core_reset_edges;
  bit not_ready_reported;
  bit watch_first_ready;
  int unsigned first_ready_edge;
  bit first_ready_taken;
  int stall_cycles [2];

  // register port

  typedef struct packed {
    bit write;
    bit [5:0] address;
    bit [31:0] data;
    bit command;
    bit refused;
    command_t detail;
  } access_t;

  access_t reg_queue [$];
  access_t reg_current;
  bit reg_active;
  int reg_wait;
  int reg_issued;
  int reg_done;
  bit [31:0] reg_data_by_id [64];
  bit reg_aborted_by_id [64];
  int reg_wait_by_id [64];
  int unsigned reg_edge_count;
  bit reg_ack_before;
  int reg_reset_edges;

  bit [95:0] place_pool [int][$];

  // flush cases: sticky STATUS bits gathered by polls, and the forked core reset
  bit [7:0] sticky_seen;
  int core_pulse_delay;
  int core_pulse_hold;
  bit core_pulse_done;

  string fill_paths [12];
  int planted_buckets [$];

  // CONTROL bit 0 as results must obey it: control_old up to the window of the last change, which
  // starts at control_time, and control_new after it. A register reset blurs the window, because
  // its synchronizer lets the clear land a few register clock edges after the pin.
  bit control_old;
  bit control_new;
  bit control_moving;
  bit control_blurred;
  real control_time;
  real reg_edge_time;
  real edge_times [8];
  int unsigned checked_edge [8];
  int differing_at [8];
  int window_checked [6];
  int window_both_lanes;
  int unsigned obeyed_edge;
  bit obeyed_set;

  // Reset levels set by the tests. The simulator schedules no logic on writes made inside class
  // methods, so every input of dut is written by a process of this module: the lanes at the end of
  // the falling-edge block, the resets by the two processes after it.
  bit rst_n_level;
  bit reg_rst_n_level;

  // Every step is a static method, so that the simulator builds each one once instead of
  // copying it into every caller.
  class bench;

    static function automatic void error(string text);
      errors++;
      $display("ERROR %0.3f ns: %s", $realtime, text);
    endfunction

    static function automatic int place_of(bit [95:0] key);
      return int'(bank_of(key)) * 256 + int'(bucket_of(key));
    endfunction

    static function automatic int keys_at(int place);
      return place_keys.exists(place) ? place_keys[place] : 0;
    endfunction

    static function automatic control_outcome_t either_bit(outcome_t outcome);
      control_outcome_t both;
      both.bit_clear = outcome;
      both.bit_set = outcome;
      return both;
    endfunction

    static function automatic control_outcome_t outcome_now(bit [95:0] key);
      outcome_t outcome;
      outcome = '0;
      if (fixed.exists(key)) begin
        return fixed[key];
      end else if (held.exists(key)) begin
        outcome.hit = 1'b1;
        outcome.result = held[key];
      end
      return either_bit(outcome);
    endfunction

    static function automatic void fix(bit [95:0] key, outcome_t bit_clear, outcome_t bit_set);
      fixed[key].bit_clear = bit_clear;
      fixed[key].bit_set = bit_set;
    endfunction

    // Hit beside an uncorrectable way: the error shows unless CONTROL masks it.
    static function automatic void fix_scrub_hit(bit [95:0] key, bit [23:0] result);
      outcome_t outcome;
      outcome.hit = 1'b1;
      outcome.error = 1'b1;
      outcome.result = result;
      fixed[key].bit_clear = outcome;
      outcome.error = 1'b0;
      fixed[key].bit_set = outcome;
    endfunction

    // clk edges after the moment, among the last eight
    static function automatic int edges_after(real moment);
      int count;
      count = 0;
      for (int k = 0; k < 8; k++) begin
        if (edge_times[(edge_count - 32'(k)) % 8] > moment) begin
          count++;
        end
      end
      return count;
    endfunction

    // Values of CONTROL bit 0 that a result registered at the latest clk edge may obey. A write lands
    // at the register clock edge that acknowledges it, and the two-flop synchronizer gives the old
    // value to the first two clk edges after it, either to the third, the new one from the fourth.
    static function automatic void control_allows(output bit may_clear, output bit may_set,
                                                  output int position);
      position = 8;
      if (control_moving) begin
        position = edges_after(control_time);
        if (position >= 8) begin
          control_moving = 1'b0;
          control_old = control_new;
        end
      end
      if (!control_moving) begin
        may_clear = !control_old;
        may_set = control_old;
      end else if (position >= 4) begin
        may_clear = !control_new;
        may_set = control_new;
      end else if (position == 3 || control_blurred) begin
        may_clear = 1'b1;
        may_set = 1'b1;
      end else begin
        may_clear = !control_old;
        may_set = control_old;
      end
    endfunction

    // Results whose outcome depends on CONTROL, counted by their clk edge after the last write. Those
    // judged before the bench saw the write's acknowledge are counted when it does.
    static function automatic void count_differing(int position);
      int slot;
      slot = int'(edge_count % 8);
      if (checked_edge[slot] != edge_count) begin
        checked_edge[slot] = edge_count;
        differing_at[slot] = 0;
      end
      differing_at[slot]++;
      if (control_moving && !control_blurred) begin
        window_checked[position < 5 ? position : 5]++;
      end
    endfunction

    static function automatic void control_written(bit value, real moment);
      bit may_clear;
      bit may_set;
      int position;
      int after;
      int slot;
      control_allows(may_clear, may_set, position);
      if (control_moving) begin
        control_old = control_new;
      end
      after = edges_after(moment);
      for (int k = 0; k < after; k++) begin
        slot = int'((edge_count - 32'(k)) % 8);
        if (checked_edge[slot] == edge_count - 32'(k)) begin
          window_checked[after - k < 5 ? after - k : 5] += differing_at[slot];
        end
      end
      control_new = value;
      control_time = moment;
      control_moving = 1'b1;
      control_blurred = 1'b0;
    endfunction

    static function automatic void control_reset();
      if (control_moving) begin
        control_old = control_old | control_new;
      end
      control_new = 1'b0;
      control_time = $realtime + 16.0;
      control_moving = 1'b1;
      control_blurred = 1'b1;
    endfunction

    static function automatic bit covers(bit [15:0] count, bit [15:0] number);
      bit [15:0] distance;
      distance = count - number;
      return distance < 16'h8000;
    endfunction

    static function automatic int entries_of(bit [3:0] opcode);
      return opcode == OP_RAW_WRITE ? 2 : 1;
    endfunction

    static function automatic int pending_entries();
      int total;
      total = 0;
      foreach (pending[i]) begin
        if (!covers(completed_seen, pending[i].number)) begin
          total += entries_of(pending[i].opcode);
        end
      end
      return total;
    endfunction

    static function automatic bit raw_touches(command_t command, bit [95:0] key);
      if (command.raw_address[13:12] != bank_of(key)) begin
        return 1'b0;
      end
      if (command.raw_address[11:8] == 4'd0) begin
        return command.raw_address[7:0] == bucket_of(key);
      end
      return 1'b1;
    endfunction

    static function automatic void forget_all();
      held.delete();
      place_keys.delete();
      fixed.delete();
      shadow.clear();
      shadow_in_step = 1'b1;
    endfunction

    // Bucket emptied by a raw write of its word: its keys are gone, though the engine still owns their ways.
    static function automatic void forget_place(int place);
      bit [95:0] gone [$];
      foreach (held[key]) begin
        if (place_of(key) == place) begin
          gone.push_back(key);
        end
      end
      foreach (gone[i]) begin
        held.delete(gone[i]);
        fixed.delete(gone[i]);
      end
      place_keys[place] = 0;
    endfunction

    static function automatic void mirror_raw_write(bit [13:0] address, bit [127:0] data);
      bit [1:0] bank;
      bit [3:0] memory;
      bit [7:0] index;
      bank = address[13:12];
      memory = address[11:8];
      index = address[7:0];
      if (memory == 4'd0) begin
        shadow.bucket[bank][index] = data[33:0];
      end else if (memory == 4'd1) begin
        shadow.indir[bank][index] = data[31:0];
      end else if (int'(memory) - 2 < WAYS) begin
        shadow.slot[bank][int'(memory) - 2][index] = data;
      end
    endfunction

    // Apply one insert outcome. With actual set, the code came from LAST_RESULT or from a lookup of
    // the key and is checked; otherwise it is the prediction for a command completed in a batch.
    static function automatic bit [2:0] apply_insert(bit [95:0] key, bit [23:0] result, bit [2:0] code, bit actual);
      int place;
      bit was_held;
      bit [2:0] expected;
      bit [2:0] model_code;
      place = place_of(key);
      was_held = held.exists(key);
      inserts_offered++;
      model_code = shadow_in_step ? shadow.insert(key, result) : 3'd7;

      if (bad_places.exists(place)) begin
        expected = was_held ? CODE_UPDATED : CODE_BAD_WORD;
      end else if (was_held) begin
        expected = CODE_UPDATED;
      end else if (keys_at(place) >= MAX_KEYS) begin
        expected = CODE_OVERFLOW;
      end else if (shadow_in_step && model_code == CODE_NO_SPACE) begin
        expected = CODE_NO_SPACE;
      end else begin
        expected = CODE_INSERTED;
      end

      if (!actual) begin
        code = expected;
      end else if (code != expected && !(expected == CODE_INSERTED && code == CODE_NO_SPACE)
                   && !(expected == CODE_NO_SPACE && code == CODE_INSERTED)) begin
        error($sformatf("insert key %h gave code %0d, expected %0d (bucket %0d of bank %0d holds %0d keys%s)",
                        key, code, expected, place % 256, place / 256, keys_at(place),
                        was_held ? ", key held" : ""));
      end

      if (shadow_in_step && code != model_code) begin
        $display("note %0.3f ns: insert key %h code %0d where the table model gives %0d; model left out of step",
                 $realtime, key, code, model_code);
        shadow_in_step = 1'b0;
      end

      case (code)
        CODE_INSERTED: begin
          if (!was_held) begin
            place_keys[place] = keys_at(place) + 1;
          end
          held[key] = result;
          fixed.delete(key);
        end
        CODE_UPDATED: begin
          held[key] = result;
          fixed.delete(key);
        end
        CODE_OVERFLOW: begin
          overflow_count++;
        end
        CODE_NO_SPACE: begin
          no_space_count++;
          if (first_no_space_held < 0) begin
            first_no_space_held = held.num();
            first_no_space_offered = inserts_offered;
          end
        end
        default: begin
        end
      endcase
      return code;
    endfunction

    static function automatic void apply_command(command_t command, bit [2:0] code, bit actual);
      case (command.opcode)
        OP_INSERT: begin
          void'(apply_insert(command.key, command.result, code, actual));
        end
        OP_CLEAR: begin
          if (actual && code != CODE_CLEARED) begin
            error($sformatf("clear gave code %0d", code));
          end
          forget_all();
        end
        OP_RAW_WRITE: begin
          if (actual && code != CODE_RAW_DONE) begin
            error($sformatf("raw write gave code %0d", code));
          end
          mirror_raw_write(command.raw_address, command.raw_data);
          if (command.raw_address[11:8] == 4'd0 && command.raw_data[33:0] == 34'd0) begin
            forget_place(int'(command.raw_address[13:12]) * 256 + int'(command.raw_address[7:0]));
          end
        end
        default: begin
          if (actual && code != CODE_RAW_DONE) begin
            error($sformatf("raw read gave code %0d", code));
          end
        end
      endcase
    endfunction

    // Commands up to count completed; those not resolved one by one take their predicted outcome.
    static function automatic void acknowledge(bit [15:0] count);
      completed_seen = count;
      if (hold_pending) begin
        return;
      end
      while (pending.size() > 0 && covers(count, pending[0].number)) begin
        apply_command(pending.pop_front(), 3'd0, 1'b0);
      end
    endfunction

    static function automatic expect_t add_option(expect_t entry, control_outcome_t outcome);
      for (int i = 0; i < int'(entry.count); i++) begin
        if (entry.options[i] == outcome) begin
          return entry;
        end
      end
      if (entry.count == 3'd4) begin
        entry.any = 1'b1;
      end else begin
        entry.options[entry.count] = outcome;
        entry.count++;
      end
      return entry;
    endfunction

    static function automatic expect_t expectation(bit [95:0] key, bit [7:0] tag);
      expect_t entry;
      outcome_t outcome;
      entry = '0;
      entry.key = key;
      entry.tag = tag;
      entry.accept_edge = edge_count;
      entry.record = record_lookups;
      entry = add_option(entry, outcome_now(key));
      foreach (pending[i]) begin
        case (pending[i].opcode)
          OP_INSERT: begin
            if (pending[i].key == key) begin
              outcome = '0;
              outcome.hit = 1'b1;
              outcome.result = pending[i].result;
              entry = add_option(entry, either_bit(outcome));
            end
          end
          OP_CLEAR: begin
            entry = add_option(entry, either_bit('0));
          end
          OP_RAW_WRITE: begin
            if (raw_touches(pending[i], key)) begin
              entry.any = 1'b1;
            end
          end
          default: begin
          end
        endcase
      end
      return entry;
    endfunction

    static function automatic bit [95:0] random_key();
      return {$urandom(), $urandom(), $urandom()};
    endfunction

    static function automatic bit [95:0] pick_key();
      if (pool.size() > 0 && int'($urandom_range(99)) < pool_percent) begin
        return pool[$urandom_range(pool.size() - 1)];
      end
      return random_key();
    endfunction

    static function automatic void check_result(int lane, expect_t entry, bit hit, bit err, bit [23:0] result,
                                                bit [7:0] tag);
      outcome_t got;
      bit found;
      int bank;
      int latency;
      bit may_clear;
      bit may_set;
      int position;
      outcome_t wanted;
      string where;

      results_seen++;
      if (hit) begin
        hits_seen++;
      end

      bank = int'(bank_of(entry.key));
      latency = int'(edge_count - entry.accept_edge);
      if (latency > latency_max[bank]) begin
        latency_max[bank] = latency;
      end
      if (latency < latency_min[bank]) begin
        latency_min[bank] = latency;
      end

      got.hit = hit;
      got.error = err;
      got.result = result;
      if (entry.record) begin
        observed[entry.key] = got;
      end

      if (tag != entry.tag) begin
        error($sformatf("lane %0d result tag %h, expected %h (key %h): out of order or lost", lane, tag,
                        entry.tag, entry.key));
        return;
      end
      if (!hit && result != 24'd0) begin
        error($sformatf("lane %0d miss with result %h (key %h)", lane, result, entry.key));
      end
      if (entry.any) begin
        return;
      end
      control_allows(may_clear, may_set, position);
      if (entry.count == 3'd1 && entry.options[0].bit_clear != entry.options[0].bit_set) begin
        count_differing(position);
      end
      found = 1'b0;
      for (int i = 0; i < int'(entry.count); i++) begin
        if ((may_clear && entry.options[i].bit_clear == got) || (may_set && entry.options[i].bit_set == got)) begin
          found = 1'b1;
        end
      end

      // both lanes switch at the same edge
      if (found && entry.count == 3'd1 && entry.options[0].bit_clear != entry.options[0].bit_set) begin
        if (obeyed_edge == edge_count && obeyed_set != (got == entry.options[0].bit_set)) begin
          error($sformatf("lanes obey different CONTROL values in the results of clk edge %0d", edge_count));
        end
        if (obeyed_edge == edge_count && control_moving && position == 3) begin
          window_both_lanes++;
        end
        obeyed_edge = edge_count;
        obeyed_set = got == entry.options[0].bit_set;
      end
      if (!found) begin
        wanted = may_clear ? entry.options[0].bit_clear : entry.options[0].bit_set;
        where = entry.count > 1 ? " or a pending change" : "";
        if (control_moving) begin
          where = $sformatf("%s, clk edge %0d after a CONTROL write", where, position);
        end
        error($sformatf("lane %0d key %h tag %h: hit %0d error %0d result %h, expected hit %0d error %0d result %h%s",
                        lane, entry.key, tag, hit, err, result, wanted.hit, wanted.error, wanted.result, where));
      end
    endfunction

    static function automatic void next_request(int lane, output bit want, output bit [95:0] key);
      want = 1'b0;
      key = '0;
      case (lane_mode[lane])
        LANE_RANDOM: begin
          want = int'($urandom_range(99)) < lane_load;
          if (want) begin
            key = pick_key();
          end
        end
        LANE_SCRIPT: begin
          if (lane == 0 && script0.size() > 0) begin
            want = 1'b1;
            key = script0.pop_front();
          end
          if (lane == 1 && script1.size() > 0) begin
            want = 1'b1;
            key = script1.pop_front();
          end
        end
        default: begin
        end
      endcase
    endfunction

    static function automatic int outstanding_lookups();
      return lane_expect0.size() + lane_expect1.size();
    endfunction

    static task automatic lanes_quiet(int limit_cycles = 4000);
      int waited;
      lane_mode[0] = LANE_OFF;
      lane_mode[1] = LANE_OFF;
      waited = 0;
      while ((lane_valid[0] || lane_valid[1] || outstanding_lookups() > 0) && waited < limit_cycles) begin
        @(negedge clk);
        waited++;
      end
      if (waited >= limit_cycles) begin
        error($sformatf("%0d lookups still outstanding after %0d cycles", outstanding_lookups(), limit_cycles));
        lane_expect0.delete();
        lane_expect1.delete();
      end
      repeat (2) @(negedge clk);
    endtask

    // Look up every key once through both lanes and wait for the results.
    static task automatic sweep(bit [95:0] keys [$], bit record = 1'b0);
      record_lookups = record;
      for (int i = 0; i < keys.size(); i++) begin
        if (i % 2 == 0) begin
          script0.push_back(keys[i]);
        end else begin
          script1.push_back(keys[i]);
        end
      end
      lane_mode[0] = LANE_SCRIPT;
      lane_mode[1] = LANE_SCRIPT;
      wait (script0.size() == 0 && script1.size() == 0);
      lanes_quiet(4000 + keys.size());
      record_lookups = 1'b0;
    endtask

    static function automatic void start_lanes(int load, int percent);
      lane_load = load;
      pool_percent = percent;
      lane_mode[0] = LANE_RANDOM;
      lane_mode[1] = LANE_RANDOM;
    endfunction

    static function automatic void held_keys(ref bit [95:0] keys [$]);
      keys.delete();
      foreach (held[key]) begin
        keys.push_back(key);
      end
    endfunction

    static function automatic void command_presented(access_t access);
      command_t command;
      command = access.detail;
      if (access.refused) begin
        return;
      end
      pushed_count++;
      command.number = pushed_count;
      pending.push_back(command);
    endfunction

    static task automatic reg_enqueue(access_t access, output int id);
      while (reg_queue.size() >= 2) begin
        @(negedge reg_clk);
      end
      id = reg_issued;
      reg_issued++;
      reg_queue.push_back(access);
    endtask

    static task automatic reg_write_word(bit [5:0] address, bit [31:0] data);
      access_t access;
      int id;
      access = '0;
      access.write = 1'b1;
      access.address = address;
      access.data = data;
      reg_enqueue(access, id);
    endtask

    static task automatic reg_wait_id(int id);
      while (reg_done <= id) begin
        @(negedge reg_clk);
      end
    endtask

    static task automatic reg_read_word(bit [5:0] address, output bit [31:0] data);
      access_t access;
      int id;
      access = '0;
      access.address = address;
      reg_enqueue(access, id);
      reg_wait_id(id);
      data = reg_data_by_id[id % 64];
    endtask

    static task automatic reg_settle();
      reg_wait_id(reg_issued - 1);
    endtask

    static task automatic push_command(command_t command, bit refused = 1'b0);
      access_t access;
      int id;
      access = '0;
      access.write = 1'b1;
      access.address = CMD;
      access.data = {command.opcode, 4'd0, command.result};
      if (command.opcode != OP_INSERT) begin
        access.data[23:0] = {10'd0, command.raw_address};
      end
      access.command = 1'b1;
      access.refused = refused;
      access.detail = command;
      reg_enqueue(access, id);
    endtask

    static task automatic read_completed(output bit [15:0] count);
      bit [31:0] data;
      reg_read_word(COMPLETED, data);
      count = data[15:0];
    endtask

    // Keep the queue below its depth from the bench's own count, so no push is refused for room.
    static task automatic make_room(int entries);
      bit [15:0] count;
      int polls;
      polls = 0;
      while (pending_entries() + entries > LIMIT_ENTRIES) begin
        read_completed(count);
        acknowledge(count);
        polls++;
        if (polls > 2000) begin
          error("insert queue does not drain");
          return;
        end
      end
    endtask

    static task automatic send_insert(bit [95:0] key, bit [23:0] result, bit refused = 1'b0);
      command_t command;
      if (!refused) begin
        make_room(1);
      end
      command = '0;
      command.opcode = OP_INSERT;
      command.key = key;
      command.result = result;
      reg_write_word(KEY0, key[31:0]);
      reg_write_word(KEY1, key[63:32]);
      reg_write_word(KEY2, key[95:64]);
      push_command(command, refused);
    endtask

    static task automatic send_clear();
      command_t command;
      make_room(1);
      command = '0;
      command.opcode = OP_CLEAR;
      push_command(command);
    endtask

    static task automatic send_raw_read(bit [13:0] address);
      command_t command;
      make_room(1);
      command = '0;
      command.opcode = OP_RAW_READ;
      command.raw_address = address;
      push_command(command);
    endtask

    static task automatic send_raw_write(bit [13:0] address, bit [127:0] data);
      command_t command;
      make_room(2);
      command = '0;
      command.opcode = OP_RAW_WRITE;
      command.raw_address = address;
      command.raw_data = data;
      for (int i = 0; i < 4; i++) begin
        reg_write_word(RAW_WDATA0 + 6'(i), data[32*i +: 32]);
      end
      push_command(command);
    endtask

    // Wait until COMPLETED covers every command pushed, acknowledging batch commands by prediction.
    static task automatic drain(int limit_polls = 4000);
      bit [15:0] count;
      int polls;
      reg_settle();
      polls = 0;
      while (pending.size() > 0 && polls < limit_polls) begin
        read_completed(count);
        acknowledge(count);
        polls++;
      end
      if (pending.size() > 0) begin
        error($sformatf("%0d commands not completed (COMPLETED %0d, pushed %0d)", pending.size(), count,
                        pushed_count));
        pending.delete();
      end
    endtask

    // Wait for the last command pushed and check its own result code; earlier ones take their prediction.
    static task automatic finish_last(output bit [2:0] code);
      bit [15:0] count;
      bit [31:0] last;
      command_t command;
      int polls;
      reg_settle();
      code = 3'd7;
      if (pending.size() == 0) begin
        return;
      end
      command = pending[pending.size() - 1];
      polls = 0;
      do begin
        read_completed(count);
        polls++;
      end while (!covers(count, command.number) && polls < 4000);
      if (!covers(count, command.number)) begin
        error($sformatf("command %0d (opcode %0d) not completed, COMPLETED %0d", command.number,
                        command.opcode, count));
        pending.delete();
        return;
      end
      if (count != command.number) begin
        error($sformatf("COMPLETED %0d ran ahead of the %0d commands pushed", count, command.number));
      end
      reg_read_word(LAST_RESULT, last);
      if (last[31:16] != command.number) begin
        error($sformatf("LAST_RESULT number %0d, expected %0d", last[31:16], command.number));
      end
      code = last[2:0];
      completed_seen = count;
      while (pending.size() > 1) begin
        apply_command(pending.pop_front(), 3'd0, 1'b0);
      end
      void'(pending.pop_front());
      apply_command(command, code, 1'b1);
    endtask

    static task automatic insert_one(bit [95:0] key, bit [23:0] result, output bit [2:0] code);
      send_insert(key, result);
      finish_last(code);
    endtask

    static task automatic clear_one();
      bit [2:0] code;
      send_clear();
      finish_last(code);
    endtask

    static task automatic raw_read(bit [13:0] address, output bit [127:0] data);
      bit [2:0] code;
      bit [31:0] word;
      send_raw_read(address);
      finish_last(code);
      for (int i = 0; i < 4; i++) begin
        reg_read_word(RAW_RDATA0 + 6'(i), word);
        data[32*i +: 32] = word;
      end
    endtask

    static task automatic raw_write(bit [13:0] address, bit [127:0] data);
      bit [2:0] code;
      send_raw_write(address, data);
      finish_last(code);
    endtask

    static task automatic read_status(output bit [31:0] status);
      reg_read_word(STATUS, status);
    endtask

    static task automatic expect_control(bit value, string where);
      bit [31:0] data;
      reg_read_word(CONTROL, data);
      if (data != {31'd0, value}) begin
        error($sformatf("%s: CONTROL reads %h, expected %h", where, data, {31'd0, value}));
      end
    endtask

    // Bit 0 as given, random bits above it, which must read 0.
    static task automatic write_control(bit value);
      bit [31:0] data;
      string where;
      data = $urandom();
      data[0] = value;
      where = $sformatf("after writing %h", data);
      reg_write_word(CONTROL, data);
      expect_control(value, where);
    endtask

    static task automatic clear_status();
      reg_write_word(STATUS, 32'h0000_00FF);
      reg_settle();
    endtask

    static task automatic expect_status(bit [7:0] sticky, string where);
      bit [31:0] status;
      read_status(status);
      if (status[7:0] != sticky) begin
        error($sformatf("%s: STATUS sticky bits %b, expected %b", where, status[7:0], sticky));
      end
      clear_status();
    endtask

    static task automatic wait_flush_done(int limit_polls = 500);
      bit [31:0] status;
      int polls;
      polls = 0;
      do begin
        read_status(status);
        polls++;
      end while (status[BIT_FLUSHING] && polls < limit_polls);
      if (status[BIT_FLUSHING]) begin
        error("STATUS flushing never clears");
      end
    endtask

    // After a core reset the flush follows the clear. PUSHED and COMPLETED read 0 during a flush, so
    // its end is taken from STATUS alone, once the flush has shown or had its chance to.
    static task automatic wait_counts_flushed(int limit_polls = 200);
      bit [31:0] status;
      int polls;
      polls = 0;
      do begin
        read_status(status);
        polls++;
      end while (!status[BIT_FLUSHING] && polls < 8);
      while (status[BIT_FLUSHING] && polls < limit_polls) begin
        read_status(status);
        polls++;
      end
      if (status[BIT_FLUSHING]) begin
        error($sformatf("flush not done %0d STATUS reads after the clear", limit_polls));
      end
    endtask

    static task automatic expect_counts(bit [15:0] pushed, bit [15:0] completed, string where);
      bit [31:0] data;
      reg_read_word(PUSHED, data);
      if (data[15:0] != pushed) begin
        error($sformatf("%s: PUSHED %0d, expected %0d", where, data[15:0], pushed));
      end
      reg_read_word(COMPLETED, data);
      if (data[15:0] != completed) begin
        error($sformatf("%s: COMPLETED %0d, expected %0d", where, data[15:0], completed));
      end
    endtask

    // Counters cross into the register clock, so give them a little time to settle. A copy taken
    // before the last lookups can still equal the expected value when they should not count, so the
    // reads start only once the counters have been still for 16 register clock cycles.
    static task automatic expect_counter(bit [5:0] address, bit [31:0] expected, string name);
      bit [31:0] data;
      repeat (17) @(posedge reg_clk);
      for (int tries = 0; tries < 20; tries++) begin
        reg_read_word(address, data);
        if (data == expected) begin
          return;
        end
      end
      error($sformatf("%s reads %0d, expected %0d", name, data, expected));
    endtask

    // Counters cross clock domains, so a baseline is taken once two reads agree.
    static task automatic read_settled(bit [5:0] address, output bit [31:0] data);
      bit [31:0] again;
      repeat (100) @(negedge clk);
      reg_read_word(address, data);
      for (int tries = 0; tries < 20; tries++) begin
        reg_read_word(address, again);
        if (again == data) begin
          return;
        end
        data = again;
      end
    endtask

    // Draw random keys until every place in the list has enough of them.
    static task automatic keys_for_places(int places [$], int per_place);
      int wanted [int];
      int missing;
      bit [95:0] key;
      int place;
      foreach (places[i]) begin
        wanted[places[i]] = per_place;
        place_pool[places[i]] = {};
      end
      missing = places.size() * per_place;
      while (missing > 0) begin
        key = random_key();
        place = place_of(key);
        if (wanted.exists(place) && wanted[place] > 0 && !held.exists(key)) begin
          place_pool[place].push_back(key);
          wanted[place]--;
          missing--;
        end
      end
    endtask

    static function automatic bit [95:0] key_in_bank(int bank);
      bit [95:0] key;
      do begin
        key = random_key();
      end while (int'(bank_of(key)) != bank);
      return key;
    endfunction

    // Key with the given low 26 hash bits (bank, bucket, tag source). The hash is affine in the key
    // and its last 32 bits map one to one onto the hash, so they are solved for a random rest.
    static function automatic bit [95:0] key_with_hash(bit [25:0] low);
      bit [95:0] key;
      bit [31:0] base;
      bit [31:0] column;
      bit [31:0] picks;
      bit [31:0] basis [32];
      bit [31:0] basis_picks [32];
      bit [31:0] basis_set;
      bit [31:0] remaining;
      bit [31:0] suffix;
      key = random_key();
      key[95:64] = '0;
      base = crc32c(key);
      basis_set = '0;
      for (int j = 0; j < 32; j++) begin
        column = crc32c(key | (96'd1 << (64 + j))) ^ base;
        picks = 32'd1 << j;
        for (int b = 31; b >= 0; b--) begin
          if (column[b] && basis_set[b]) begin
            column ^= basis[b];
            picks ^= basis_picks[b];
          end else if (column[b]) begin
            basis[b] = column;
            basis_picks[b] = picks;
            basis_set[b] = 1'b1;
            break;
          end
        end
      end
      remaining = {6'($urandom()), low} ^ base;
      suffix = '0;
      for (int b = 31; b >= 0; b--) begin
        if (remaining[b]) begin
          remaining ^= basis[b];
          suffix ^= basis_picks[b];
        end
      end
      key[95:64] = suffix;
      column = crc32c(key);
      if (column[25:0] != low) begin
        error($sformatf("key %h does not give the hash bits %h", key, low));
      end
      return key;
    endfunction

    static function automatic bit [23:0] random_result();
      return 24'($urandom());
    endfunction

    static function automatic bit [13:0] raw_address_of(int bank, int memory, int index);
      return {2'(bank), 4'(memory), 8'(index)};
    endfunction

    // Outputs are judged once the synchronised resets have acted: from then on no result may appear
    // and the lanes stay not ready until the clear that follows the reset has ended.
    static task automatic reset_both();
      checking = 1'b0;
      rst_n_level = 1'b0;
      reg_rst_n_level = 1'b0;
      repeat (8) @(posedge clk);
      repeat (4) @(posedge reg_clk);
      @(negedge clk);
      checking = 1'b1;
      not_ready_from = edge_count;
      not_ready_until = 32'hFFFF_FFFF;
      not_ready_reported = 1'b0;
      repeat (12) @(posedge clk);
      #0.31;
      rst_n_level = 1'b1;
      not_ready_until = edge_count + 256;
      #1.13;
      reg_rst_n_level = 1'b1;
      forget_all();
      pending.delete();
      pushed_count = 16'd0;
      wait_ready(2000);
      not_ready_from = 32'hFFFF_FFFF;
      wait_flush_done();
    endtask

    static task automatic wait_ready(int limit_cycles);
      int waited;
      waited = 0;
      while (!(lkp0_ready === 1'b1 && lkp1_ready === 1'b1) && waited < limit_cycles) begin
        @(negedge clk);
        waited++;
      end
      if (waited >= limit_cycles) begin
        error($sformatf("lanes not ready %0d cycles after reset", limit_cycles));
      end
    endtask

    static task automatic finish_run();
      lanes_quiet();
      drain();
      if (finished) begin
        return;
      end
      finished = 1'b1;
      $display("lookups offered %0d accepted %0d results %0d hits %0d, inserts refused overflow %0d no space %0d",
               offered[0] + offered[1], accepted[0] + accepted[1], results_seen, hits_seen, overflow_count,
               no_space_count);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %0d errors in test %s", errors, test_name);
      end
      $finish;
    endtask

    // Find a key through the bank's own words, by raw reads.
    static task automatic locate(bit [95:0] key, output bit found, output int row, output int way,
                          output bit [33:0] bucket_word, output int indir_index, output bit [31:0] indir_word);
      bit [127:0] data;
      int bank;
      bit [3:0] tag;
      bit [3:0] rank;
      bit [15:0] entry;
      bit [5:0] valid;
      found = 1'b0;
      row = 0;
      way = 0;
      indir_index = 0;
      indir_word = '0;
      bank = int'(bank_of(key));
      raw_read(raw_address_of(bank, 0, int'(bucket_of(key))), data);
      bucket_word = data[33:0];
      tag = tag_of(tagsrc_of(key), bucket_width(bucket_word), bucket_offset(bucket_word));
      if (!bucket_vector(bucket_word)[tag]) begin
        return;
      end
      rank = rank_of(bucket_vector(bucket_word), tag);
      indir_index = int'(indir_address(bucket_base(bucket_word), rank));
      raw_read(raw_address_of(bank, 1, indir_index), data);
      indir_word = data[31:0];
      entry = indir_entry(indir_word, rank[0]);
      row = int'(group_row(entry));
      valid = group_valid(entry);
      for (int w = 0; w < WAYS; w++) begin
        if (valid[w] && !found) begin
          raw_read(raw_address_of(bank, 2 + w, row), data);
          if (data[95:0] == key) begin
            found = 1'b1;
            way = w;
          end
        end
      end
    endtask

    static task automatic test_basic();
      bit [31:0] data;
      bit [31:0] written;
      bit [31:0] status;
      bit [31:0] control_words [$];
      bit [5:0] near_control [$];
      string where;
      bit [95:0] keys [$];
      bit [95:0] key;
      bit [2:0] code;
      bit [127:0] word;
      bit [127:0] saved;
      bit [127:0] pattern;
      bit [127:0] mask;
      bit [31:0] lookups_before;
      bit [31:0] hits_before;
      bit [31:0] errors_before [3];
      longint results_before;
      longint hits_seen_before;
      bit found;
      int row;
      int way;
      bit [33:0] bucket_word;
      int indir_index;
      bit [31:0] indir_word;
      int bank;
      int memory;
      int index;

      // idle after reset
      expect_counts(16'd0, 16'd0, "after reset");
      expect_control(1'b0, "after reset");
      read_status(status);
      if (status[7:0] != 8'd0 || status[BIT_FLUSHING] || status[22:16] != 7'(QUEUE_ENTRIES)) begin
        error($sformatf("STATUS after reset %h, expected no sticky bit, not flushing, %0d free entries", status,
                        QUEUE_ENTRIES));
      end

      // register round trips
      control_words = {32'hFFFF_FFFF, 32'hFFFF_FFFE, 32'h0000_0001, 32'h8000_0000, 32'($urandom()) | 32'd1};
      near_control = {HITS, 6'h17, ERR_UNCORRECTABLE, 6'h1D, RAW_WDATA0 + 6'd1, 6'h35};
      for (int i = 0; i < 3; i++) begin
        written = $urandom();
        reg_write_word(KEY0 + 6'(i), written);
        reg_read_word(KEY0 + 6'(i), data);
        if (data != written) begin
          error($sformatf("KEY%0d reads %h after writing %h", i, data, written));
        end
      end
      for (int i = 0; i < 4; i++) begin
        written = $urandom();
        reg_write_word(RAW_WDATA0 + 6'(i), written);
        reg_read_word(RAW_WDATA0 + 6'(i), data);
        if (data != written) begin
          error($sformatf("RAW_WDATA%0d reads %h after writing %h", i, data, written));
        end
      end
      reg_read_word(CMD, data);
      if (data != 32'd0) begin
        error($sformatf("CMD reads %h", data));
      end
      foreach (control_words[i]) begin
        where = $sformatf("after writing %h", control_words[i]);
        reg_write_word(CONTROL, control_words[i]);
        expect_control(control_words[i][0], where);
      end
      foreach (near_control[i]) begin
        reg_write_word(near_control[i], 32'd0);
        reg_read_word(near_control[i], data);
        if (!(near_control[i] inside {HITS, ERR_UNCORRECTABLE}) && data != 32'd0) begin
          error($sformatf("address %h reads %h with CONTROL set", near_control[i], data));
        end
      end
      expect_control(1'b1, "after writes of 0 to neighbouring addresses");
      reg_write_word(CONTROL, 32'd0);
      reg_write_word(6'h16, 32'hFFFF_FFFF);
      reg_write_word(6'h3F, 32'hA5A5_A5A5);
      reg_write_word(PUSHED, 32'hFFFF_FFFF);
      expect_control(1'b0, "after writes of ones to other addresses");
      reg_read_word(6'h16, data);
      if (data != 32'd0) begin
        error($sformatf("unused address 16 reads %h", data));
      end
      reg_read_word(6'h3F, data);
      if (data != 32'd0) begin
        error($sformatf("unused address 3F reads %h", data));
      end
      expect_counts(16'd0, 16'd0, "after writes to read-only and unused registers");

      // unknown opcodes are refused and never queued
      reg_write_word(CMD, {4'd0, 28'h123});
      reg_write_word(CMD, {4'd9, 28'h456});
      reg_write_word(CMD, {4'd15, 28'h0});
      expect_status(8'h40, "unknown opcodes");
      expect_counts(16'd0, 16'd0, "unknown opcodes");
      read_status(status);
      if (status[7:0] != 8'd0) begin
        error($sformatf("STATUS sticky bits %b remain after writing ones to clear them", status[7:0]));
      end

      // counter baseline
      read_settled(LOOKUPS, lookups_before);
      read_settled(HITS, hits_before);
      for (int i = 0; i < 3; i++) begin
        read_settled(ERR_CORRECTED + 6'(i), errors_before[i]);
      end
      results_before = results_seen;
      hits_seen_before = hits_seen;

      // empty table
      start_lanes(60, 0);
      repeat (200) @(negedge clk);

      // inserts one at a time under lookups
      start_lanes(50, 60);
      for (int i = 0; i < 48; i++) begin
        key = random_key();
        keys.push_back(key);
        pool.push_back(key);
        insert_one(key, random_result(), code);
      end
      for (int i = 0; i < 8; i++) begin
        insert_one(keys[i * 5], random_result(), code);
      end
      expect_counts(pushed_count, pushed_count, "after inserts");
      expect_status(8'h00, "after inserts");

      // stored slots carry the key, the result and the check bits
      for (int i = 0; i < 6; i++) begin
        key = keys[i * 7];
        locate(key, found, row, way, bucket_word, indir_index, indir_word);
        if (!found) begin
          error($sformatf("key %h not found through its bucket word %h", key, bucket_word));
          continue;
        end
        if (!bucket_parity_ok(bucket_word) || int'(bucket_count(bucket_word)) != keys_at(place_of(key))) begin
          error($sformatf("bucket word %h of key %h: parity or count wrong, %0d keys held there", bucket_word, key,
                          keys_at(place_of(key))));
        end
        if (!group_parity_ok(indir_entry(indir_word, 1'b0))) begin
          error($sformatf("indirection word %h at %0d has a bad low entry", indir_word, indir_index));
        end
        raw_read(raw_address_of(int'(bank_of(key)), 2 + way, row), word);
        if (word != slot_make(key, held[key])) begin
          error($sformatf("key slot %h, expected %h", word, slot_make(key, held[key])));
        end
      end

      // raw write and read back in every memory, restoring each word
      lanes_quiet();
      for (int i = 0; i < 2 + WAYS; i++) begin
        bank = int'($urandom_range(3));
        memory = i;
        index = int'($urandom_range(255));
        mask = memory == 0 ? {94'd0, {34{1'b1}}} : memory == 1 ? {96'd0, {32{1'b1}}} : {128{1'b1}};
        raw_read(raw_address_of(bank, memory, index), saved);
        pattern = {random_key(), 32'($urandom())} & mask;
        raw_write(raw_address_of(bank, memory, index), pattern);
        raw_read(raw_address_of(bank, memory, index), word);
        if ((word & mask) != pattern) begin
          error($sformatf("raw memory %0d bank %0d index %0d reads %h after writing %h", memory, bank, index,
                          word & mask, pattern));
        end
        raw_write(raw_address_of(bank, memory, index), saved & mask);
        raw_read(raw_address_of(bank, memory, index), word);
        if ((word & mask) != (saved & mask)) begin
          error($sformatf("raw memory %0d bank %0d index %0d not restored", memory, bank, index));
        end
      end
      sweep(keys);

      // counters
      expect_counter(LOOKUPS, lookups_before + 32'(results_seen - results_before), "LOOKUPS");
      expect_counter(HITS, hits_before + 32'(hits_seen - hits_seen_before), "HITS");
      for (int i = 0; i < 3; i++) begin
        expect_counter(ERR_CORRECTED + 6'(i), errors_before[i], "error counter");
      end

      // clear under lookups, then the table is empty
      start_lanes(60, 80);
      repeat (50) @(negedge clk);
      clear_one();
      repeat (100) @(negedge clk);
      lanes_quiet();
      sweep(keys);
      insert_one(keys[0], 24'h00C0DE, code);
      if (code != CODE_INSERTED) begin
        error($sformatf("insert after a clear gave code %0d", code));
      end
      sweep(keys);
      expect_counts(pushed_count, pushed_count, "end of basic");

      // every memory of bank 0 holds a pattern and its complement
      lanes_quiet();
      for (memory = 0; memory < 2 + WAYS; memory++) begin
        mask = memory == 0 ? {94'd0, {34{1'b1}}} : memory == 1 ? {96'd0, {32{1'b1}}} : {128{1'b1}};
        index = int'($urandom_range(255));
        raw_read(raw_address_of(0, memory, index), saved);
        pattern = {random_key(), 32'($urandom())} & mask;
        for (int i = 0; i < 2; i++) begin
          raw_write(raw_address_of(0, memory, index), pattern);
          raw_read(raw_address_of(0, memory, index), word);
          if ((word & mask) != pattern) begin
            error($sformatf("raw memory %0d bank 0 index %0d reads %h after writing %h", memory, index, word & mask,
                            pattern));
          end
          pattern = ~pattern & mask;
        end
        raw_write(raw_address_of(0, memory, index), saved & mask);
      end
      sweep(keys);
    endtask

    static task automatic test_workload();
      real start_ns;
      real span_ns;
      longint offered_start;
      longint accepted_start;
      longint offered_span;
      longint accepted_span;
      bit [95:0] key;
      bit [15:0] count;
      bit [95:0] keys [$];
      int inserts;

      if (!$value$plusargs("span_us=%f", span_ns)) begin
        span_ns = 25.0;
      end
      span_ns = span_ns * 1000.0;

      // both lanes every cycle, inserts at the port's full rate
      start_lanes(100, 50);
      repeat (20) @(negedge clk);
      start_ns = $realtime;
      offered_start = offered[0] + offered[1];
      accepted_start = accepted[0] + accepted[1];
      inserts = 0;
      while ($realtime - start_ns < span_ns) begin
        key = random_key();
        pool.push_back(key);
        send_insert(key, random_result());
        inserts++;
        if (inserts % 8 == 0) begin
          read_completed(count);
          acknowledge(count);
        end
      end
      offered_span = offered[0] + offered[1] - offered_start;
      accepted_span = accepted[0] + accepted[1] - accepted_start;
      lanes_quiet();
      drain();
      expect_status(overflow_count > 0 ? 8'h01 : 8'h00, "workload");
      held_keys(keys);
      sweep(keys);
      $display("workload: %0d inserts in %0.1f us, %0d keys held, %0d lookups offered, %0d accepted", inserts,
               span_ns / 1000.0, held.num(), offered_span, accepted_span);
      $display("FIGURE lookup_rate_pct %0.2f", 100.0 * real'(accepted_span) / real'(offered_span));
    endtask

    static task automatic test_latency();
      bit [95:0] hits [4][$];
      bit [95:0] key;
      bit [2:0] code;
      int worst;
      int planned;

      for (int bank = 0; bank < 4; bank++) begin
        for (int i = 0; i < 3; i++) begin
          key = key_in_bank(bank);
          insert_one(key, random_result(), code);
          hits[bank].push_back(key);
        end
      end
      repeat (20) @(negedge clk);
      for (int bank = 0; bank < 4; bank++) begin
        latency_max[bank] = 0;
        latency_min[bank] = 1 << 30;
      end

      // one lookup at a time on each lane
      for (int bank = 0; bank < 4; bank++) begin
        for (int lane = 0; lane < 2; lane++) begin
          for (int i = 0; i < 6; i++) begin
            key = i % 2 == 0 ? hits[bank][i / 2] : key_in_bank(bank);
            if (lane == 0) begin
              script0.push_back(key);
            end else begin
              script1.push_back(key);
            end
            lane_mode[lane] = LANE_SCRIPT;
            wait (script0.size() == 0 && script1.size() == 0);
            lanes_quiet();
            repeat (3) @(negedge clk);
          end
        end
      end

      worst = 0;
      for (int bank = 0; bank < 4; bank++) begin
        planned = bank < 2 ? 11 : 13;
        $display("latency bank %0d: %0d to %0d cycles from the accepting edge to the result register", bank,
                 latency_min[bank], latency_max[bank]);
        if (latency_max[bank] != planned || latency_min[bank] != planned) begin
          error($sformatf("bank %0d latency %0d to %0d cycles, the pipeline gives %0d", bank, latency_min[bank],
                          latency_max[bank], planned));
        end
        if (latency_max[bank] > worst) begin
          worst = latency_max[bank];
        end
      end
      if (worst > 16) begin
        error($sformatf("latency %0d cycles exceeds 16", worst));
      end
      $display("FIGURE latency_cycles %0d", worst);
    endtask

    static task automatic test_collide();
      int places [$];
      int place;
      bit [95:0] key;
      bit [95:0] keys [$];
      bit [2:0] code;
      bit [23:0] results [3];
      int overflows;

      // six buckets over the banks, lookups of their keys on both lanes all the time
      while (places.size() < 6) begin
        place = int'($urandom_range(1023));
        if (!(place inside {places})) begin
          places.push_back(place);
        end
      end
      keys_for_places(places, 14);
      foreach (places[i]) begin
        pool = {pool, place_pool[places[i]]};
      end
      start_lanes(100, 90);

      // one bucket filled one insert at a time through every regroup, the ninth refused
      for (int i = 0; i < 9; i++) begin
        insert_one(place_pool[places[0]][i], random_result(), code);
      end
      expect_status(8'h01, "ninth key of a full bucket");

      // back-to-back inserts into one bucket
      for (int i = 0; i < 7; i++) begin
        send_insert(place_pool[places[1]][i], random_result());
      end
      finish_last(code);
      expect_status(8'h00, "back-to-back inserts");

      // one key rewritten three times back to back
      key = place_pool[places[1]][0];
      for (int i = 0; i < 3; i++) begin
        results[i] = random_result();
        send_insert(key, results[i]);
      end
      finish_last(code);
      if (code != CODE_UPDATED || held[key] != results[2]) begin
        error($sformatf("third rewrite of key %h gave code %0d", key, code));
      end

      // insert right after a clear: the key is new again
      for (int i = 0; i < 3; i++) begin
        insert_one(place_pool[places[2]][i], random_result(), code);
      end
      send_clear();
      send_insert(place_pool[places[2]][0], random_result());
      finish_last(code);
      if (code != CODE_INSERTED) begin
        error($sformatf("insert of a key right after a clear gave code %0d, expected %0d", code, CODE_INSERTED));
      end
      send_clear();
      send_insert(place_pool[places[2]][3], random_result());
      send_insert(place_pool[places[2]][4], random_result());
      finish_last(code);

      // insert right after a raw write that empties its bucket
      for (int i = 0; i < 3; i++) begin
        insert_one(place_pool[places[3]][i], random_result(), code);
      end
      send_raw_write(raw_address_of(places[3] / 256, 0, places[3] % 256), '0);
      send_insert(place_pool[places[3]][3], random_result());
      finish_last(code);
      if (code != CODE_INSERTED) begin
        error($sformatf("insert right after a raw write emptied its bucket gave code %0d", code));
      end
      for (int i = 0; i < 5; i++) begin
        send_insert(place_pool[places[3]][4 + i], random_result());
      end
      finish_last(code);

      // two buckets filled in turns, back to back
      for (int i = 0; i < 9; i++) begin
        send_insert(place_pool[places[4]][i], random_result());
        send_insert(place_pool[places[5]][i], random_result());
      end
      finish_last(code);
      expect_status(8'h01, "two buckets filled in turns");

      // many buckets regrouped under lookups
      overflows = overflow_count;
      for (int i = 0; i < 400; i++) begin
        key = random_key();
        pool.push_back(key);
        send_insert(key, random_result());
      end
      drain();
      lanes_quiet();
      foreach (places[i]) begin
        keys = {keys, place_pool[places[i]]};
      end
      sweep(keys);
      held_keys(keys);
      sweep(keys);
      expect_status(overflow_count > overflows ? 8'h01 : 8'h00, "regroups under lookups");

      select_cases();
      compare_stored_words("collide");
    endtask

    // Stored words against the table model, which places every key, group and run exactly as the
    // engine must. Bucket words of occupied buckets and the indirection words that the engine holds
    // are read raw; the other indirection words keep whatever the memory held at power-up.
    static task automatic compare_stored_words(string where);
      bit [2:0] code;
      bit [31:0] word;
      bit [33:0] bucket_word;
      int compared;
      int differing;

      drain();
      if (!shadow_in_step) begin
        error($sformatf("%s: table model out of step, stored words not compared", where));
        return;
      end
      compared = 0;
      differing = 0;
      for (int bank = 0; bank < 4; bank++) begin
        for (int index = 0; index < 256; index++) begin
          if (shadow.bucket[bank][index] != '0 || keys_at(bank * 256 + index) != 0) begin
            send_raw_read(raw_address_of(bank, 0, index));
            finish_last(code);
            reg_read_word(RAW_RDATA0, word);
            bucket_word[31:0] = word;
            reg_read_word(RAW_RDATA0 + 6'd1, word);
            bucket_word[33:32] = word[1:0];
            compared++;
            if (bucket_word != shadow.bucket[bank][index]) begin
              differing++;
              error($sformatf("%s: bucket word %0d of bank %0d reads %h, the model placed %h", where, index, bank,
                              bucket_word, shadow.bucket[bank][index]));
            end
          end
          if (!shadow.word_free[bank][index]) begin
            send_raw_read(raw_address_of(bank, 1, index));
            finish_last(code);
            reg_read_word(RAW_RDATA0, word);
            compared++;
            if (word != shadow.indir[bank][index]) begin
              differing++;
              error($sformatf("%s: indirection word %0d of bank %0d reads %h, the model placed %h", where, index,
                              bank, word, shadow.indir[bank][index]));
            end
          end
        end
      end
      $display("%s: %0d stored words compared with the table model, %0d differ", where, compared, differing);
    endtask

    // Every tag select in every bank. Five keys of one bucket share every tag source bit but the top
    // one of the select's window, so each earlier select leaves a group of five and this one splits
    // them three and two.
    static task automatic select_cases();
      bit [95:0] keys [$];
      bit [95:0] key;
      bit [15:0] source;
      bit [33:0] word;
      bit [2:0] code;
      int places [$];
      int place;
      int reached;

      for (int bank = 0; bank < 4; bank++) begin
        for (int width = 1; width <= 4; width++) begin
          for (int offset = 0; offset < 4; offset++) begin
            do begin
              place = bank * 256 + int'($urandom_range(255));
            end while (keys_at(place) != 0 || place inside {places});
            places.push_back(place);
            source = 16'($urandom());
            for (int i = 0; i < 5; i++) begin
              source[4 * offset + width - 1] = i[0];
              key = key_with_hash({source, 8'(place % 256), 2'(bank)});
              keys.push_back(key);
              send_insert(key, random_result());
            end
          end
        end
      end
      finish_last(code);
      drain();

      // both lanes look up every key
      sweep(keys);
      key = keys.pop_front();
      keys.push_back(key);
      sweep(keys);

      if (shadow_in_step) begin
        reached = 0;
        foreach (places[i]) begin
          word = shadow.bucket[places[i] / 256][places[i] % 256];
          if (bucket_width(word) == 3'(1 + (i % 16) / 4) && bucket_offset(word) == 2'(i % 4)) begin
            reached++;
          end
        end
        $display("tag selects: %0d of %0d buckets took the select they were built for", reached, places.size());
        if (reached != places.size()) begin
          error($sformatf("only %0d of %0d buckets took the tag select they were built for", reached, places.size()));
        end
      end
    endtask

    // Path that an insert of a new key takes in the table model: S joins an existing group, C regroups.
    static function automatic byte path_of(bit [95:0] key);
      int bank;
      int bucket;
      bit [33:0] word;
      bit [3:0] tag;
      bit [3:0] rank;
      bit [15:0] entry;
      bank = int'(bank_of(key));
      bucket = int'(bucket_of(key));
      word = shadow.bucket[bank][bucket];
      tag = tag_of(tagsrc_of(key), bucket_width(word), bucket_offset(word));
      if (!bucket_vector(word)[tag]) begin
        return "C";
      end
      rank = rank_of(bucket_vector(word), tag);
      entry = indir_entry(shadow.indir[bank][indir_address(bucket_base(word), rank)], rank[0]);
      return shadow.way_free[bank][group_row(entry)] != '0 ? "S" : "C";
    endfunction

    static task automatic test_fill8();
      int places [$];
      int place;
      bit [95:0] candidates [$];
      bit [95:0] key;
      bit [95:0] keys [$];
      bit [2:0] code;
      int pick;
      bit simple_eighth;
      bit colliding_eighth;
      bit late_regroup_then_simple;

      while (places.size() < 12) begin
        place = int'($urandom_range(1023));
        if (!(place inside {places})) begin
          places.push_back(place);
        end
      end
      keys_for_places(places, 48);
      foreach (places[i]) begin
        for (int j = 0; j < 16; j++) begin
          pool.push_back(place_pool[places[i]][j]);
        end
      end
      start_lanes(100, 90);

      // wanted paths per bucket; the first key of an empty bucket always regroups

      // buckets 0-3 alone, 4-11 in turns so that their groups share rows
      for (int i = 0; i < 4; i++) begin
        fill_paths[i] = "";
        for (int step = 0; step < MAX_KEYS; step++) begin
          fill_step(places[i], pattern_of(i).getc(step), i);
        end
      end
      for (int i = 4; i < 12; i++) begin
        fill_paths[i] = "";
      end
      for (int step = 0; step < MAX_KEYS; step++) begin
        for (int i = 4; i < 12; i++) begin
          fill_step(places[i], pattern_of(i).getc(step), i);
        end
      end

      // ninth key refused, an existing key still rewritten
      simple_eighth = 1'b0;
      colliding_eighth = 1'b0;
      late_regroup_then_simple = 1'b0;
      for (int i = 0; i < 12; i++) begin
        $display("fill8 bank %0d bucket %0d: paths %s (wanted %s), %0d keys", places[i] / 256, places[i] % 256,
                 fill_paths[i], pattern_of(i), keys_at(places[i]));
        if (keys_at(places[i]) != MAX_KEYS) begin
          error($sformatf("bucket %0d of bank %0d holds %0d keys after eight inserts", places[i] % 256,
                          places[i] / 256, keys_at(places[i])));
        end
        simple_eighth |= fill_paths[i].getc(7) == "S";
        colliding_eighth |= fill_paths[i].getc(7) == "C";
        late_regroup_then_simple |= fill_paths[i].substr(4, 7) == "CSSS";
        key = unused_key(places[i]);
        insert_one(key, random_result(), code);
        if (code != CODE_OVERFLOW) begin
          error($sformatf("ninth key into a full bucket gave code %0d", code));
        end
        expect_status(8'h01, "ninth key");
        foreach (held[k]) begin
          if (place_of(k) == places[i]) begin
            key = k;
          end
        end
        insert_one(key, random_result(), code);
      end
      if (!(simple_eighth && colliding_eighth && late_regroup_then_simple)) begin
        error("fill8 did not reach an eighth key by each path and a regroup at five followed by simple inserts");
      end
      lanes_quiet();
      held_keys(keys);
      sweep(keys);
      shared_groups();
      four_word_run();
    endtask

    // For every tag value t, eight keys of one bucket that share every tag source bit but one. Every
    // select that leaves out the split bit puts all of them in one group, and the widest such select
    // at offset 0 gives that group the tag t. Seven keys split four and three. The eighth joins the
    // half of four, whose row is full, so it regroups past a group of eight and is refused for lack
    // of space, because no select splits that half.
    static task automatic shared_groups();
      bit [95:0] keys [$];
      bit [15:0] source;
      bit [2:0] code;
      int places [$];
      int place;
      int split;

      for (int t = 0; t < 16; t++) begin
        do begin
          place = int'($urandom_range(1023));
        end while (keys_at(place) != 0 || place inside {places});
        places.push_back(place);
        source = 16'($urandom());
        source[3:0] = 4'(t);
        split = t < 4 ? 2 : t < 8 ? 3 : 7;
        for (int i = 0; i < MAX_KEYS; i++) begin
          source[split] = i[0] && i < MAX_KEYS - 1;
          keys.push_back(key_with_hash({source, 8'(place % 256), 2'(place / 256)}));
          send_insert(keys[keys.size() - 1], random_result());
        end
      end
      finish_last(code);
      drain();
      foreach (places[i]) begin
        if (keys_at(places[i]) != MAX_KEYS - 1) begin
          error($sformatf("bucket %0d of bank %0d holds %0d keys after eight inserts that share one group",
                          places[i] % 256, places[i] / 256, keys_at(places[i])));
        end
      end
      sweep(keys);
      expect_status(8'h02, "eight keys that share one group");
    endtask

    // A colliding insert that needs a run of four words. Buckets of six keys, three in each of two
    // rows, leave every row of one bank but row 255 with one free way at most, so only a select that
    // gives each of eight keys a group of its own fits. Single keys then take words up to 147, and
    // the first free run of four starts at word 148, the twentieth of its chunk of 32, right after a
    // taken word.
    static task automatic four_word_run();
      int bank;
      int buckets [$];
      bit [11:0] shared;
      bit [15:0] source;
      bit [95:0] key;
      bit [95:0] keys [$];
      bit [2:0] code;
      bit [127:0] data;
      int wide_rows;
      int base;

      clear_one();
      bank = int'($urandom_range(3));
      for (int i = 0; i < 256; i++) begin
        buckets.push_back(i);
      end
      buckets.shuffle();

      // The bucket's keys share every tag source bit but the low nibble, which is even, so the seven
      // keys take width 2 at offset 0 with groups of four and three in rows 1 and 2.
      shared = 12'($urandom());
      for (int i = 0; i < 7; i++) begin
        send_insert(key_with_hash({shared, 4'(2 * i), 8'(buckets[0]), 2'(bank)}), random_result());
      end

      // Each fill bucket's first four keys share row 0, and the fifth regroups them three and two
      // at width 1 into the two lowest empty rows, so the bucket ends with rows 2n + 1 and 2n + 2
      // and word n + 1.
      for (int n = 1; n <= 126; n++) begin
        for (int i = 0; i < 6; i++) begin
          source = 16'($urandom());
          source[0] = i >= 3;
          send_insert(key_with_hash({source, 8'(buckets[n]), 2'(bank)}), random_result());
        end
      end

      // three keys in row 0 and word 0, then single keys in words 128 to 147
      for (int i = 0; i < 3; i++) begin
        send_insert(key_with_hash({16'($urandom()), 8'(buckets[127]), 2'(bank)}), random_result());
      end
      for (int n = 128; n < 148; n++) begin
        send_insert(key_with_hash({16'($urandom()), 8'(buckets[n]), 2'(bank)}), random_result());
      end
      finish_last(code);
      drain();

      if (shadow_in_step) begin
        wide_rows = 0;
        for (int row = 0; row < 256; row++) begin
          wide_rows += int'(shadow.free_count(shadow.way_free[bank][row]) >= 2);
        end
        base = shadow.find_run(2'(bank), 4);
        if (wide_rows != 1 || base != 148 || shadow.word_free[bank][147]) begin
          error($sformatf("four-word run: %0d rows with two free ways and first free run at %0d, %s",
                          wide_rows, base, "the bank was not filled as built"));
        end
      end

      // The eighth key, low nibble 1, has no group at width 2. Every select up to width 3 leaves two
      // keys in some group, so it regroups the bucket at width 4 into eight groups and four words.
      key = key_with_hash({shared, 4'd1, 8'(buckets[0]), 2'(bank)});
      insert_one(key, random_result(), code);
      if (code != CODE_INSERTED) begin
        error($sformatf("eighth key of the four-word bucket gave code %0d", code));
      end
      if (shadow_in_step) begin
        raw_read(raw_address_of(bank, 0, buckets[0]), data);
        if (data[33:0] != shadow.bucket[bank][buckets[0]] || bucket_width(data[33:0]) != 3'd4
            || bucket_base(data[33:0]) != 8'd148) begin
          error($sformatf("four-word run: bucket word %h, the model placed %h at base 148", data[33:0],
                          shadow.bucket[bank][buckets[0]]));
        end
        for (int index = 147; index < 152; index++) begin
          raw_read(raw_address_of(bank, 1, index), data);
          if (data[31:0] != shadow.indir[bank][index]) begin
            error($sformatf("four-word run: indirection word %0d of bank %0d reads %h, the model placed %h",
                            index, bank, data[31:0], shadow.indir[bank][index]));
          end
        end
      end
      $display("four-word run: bank %0d bucket %0d, %0d keys in the bank", bank, buckets[0], held.num());
      held_keys(keys);
      sweep(keys);
    endtask

    static function automatic bit [95:0] unused_key(int place);
      for (int i = 0; i < place_pool[place].size(); i++) begin
        if (!held.exists(place_pool[place][i])) begin
          return place_pool[place][i];
        end
      end
      return '0;
    endfunction

    // Insert into the bucket the first unused key whose path is the wanted one, else any unused key.
    static task automatic fill_step(int place, byte wanted, int slot);
      bit [95:0] key;
      bit [95:0] choice;
      bit chosen;
      byte path;
      bit [2:0] code;
      chosen = 1'b0;
      choice = '0;
      for (int i = 0; i < place_pool[place].size(); i++) begin
        key = place_pool[place][i];
        if (!held.exists(key) && !chosen) begin
          if (choice == '0) begin
            choice = key;
          end
          if (path_of(key) == wanted) begin
            choice = key;
            chosen = 1'b1;
          end
        end
      end
      path = path_of(choice);
      insert_one(choice, random_result(), code);
      fill_paths[slot] = $sformatf("%s%c", fill_paths[slot], path);
    endtask

    // The fill keys come from their own xorshift sequence, so the figures depend on the seed alone
    // and not on how many random draws the lanes made meanwhile.
    static function automatic bit [63:0] next_state(bit [63:0] value);
      bit [63:0] mixed;
      mixed = value ^ (value << 13);
      mixed = mixed ^ (mixed >> 7);
      mixed = mixed ^ (mixed << 17);
      return mixed;
    endfunction

    static task automatic test_occupancy();
      int offered_keys;
      int chunk;
      bit [95:0] key;
      bit [95:0] keys [$];
      bit [95:0] chunk_keys [$];
      bit seen [bit [95:0]];
      bit [15:0] count;
      bit [31:0] status;
      bit [31:0] last;
      bit [2:0] code;
      bit chunk_overflow;
      bit chunk_no_space;
      command_t command;
      outcome_t outcome;
      emt_table_model reference_fill;
      int model_first;
      int model_first_offered;
      int differing;
      bit [2:0] model_code;
      bit [63:0] state;

      if (!$value$plusargs("keys=%d", offered_keys)) begin
        offered_keys = 4096;
      end
      chunk = 64;
      state = 64'h9E37_79B9_7F4A_7C15 * 64'(seed);
      reference_fill = new();
      model_first = -1;
      model_first_offered = -1;
      differing = 0;
      hold_pending = 1'b1;
      start_lanes(30, 90);

      for (int offered_count = 0; offered_count < offered_keys; offered_count += chunk) begin
        chunk_keys.delete();
        for (int i = 0; i < chunk && offered_count + i < offered_keys; i++) begin
          do begin
            state = next_state(state);
            key[63:0] = state;
            state = next_state(state);
            key[95:64] = state[31:0];
          end while (seen.exists(key));
          seen[key] = 1'b1;
          chunk_keys.push_back(key);
          pool.push_back(key);
          send_insert(key, 24'(offered_count + i + 1));
        end

        // wait for the chunk, then learn each outcome from a lookup of its key
        reg_settle();
        do begin
          read_completed(count);
        end while (!covers(count, pushed_count));
        reg_read_word(LAST_RESULT, last);
        read_status(status);
        clear_status();
        sweep(chunk_keys, 1'b1);
        start_lanes(30, 90);
        chunk_overflow = 1'b0;
        chunk_no_space = 1'b0;
        while (pending.size() > 0) begin
          command = pending.pop_front();
          outcome = observed[command.key];
          if (outcome.hit && outcome.result == command.result && !outcome.error) begin
            code = CODE_INSERTED;
          end else if (!outcome.hit && !outcome.error) begin
            code = keys_at(place_of(command.key)) >= MAX_KEYS ? CODE_OVERFLOW : CODE_NO_SPACE;
          end else begin
            error($sformatf("key %h offered once reads hit %0d error %0d result %h", command.key, outcome.hit,
                            outcome.error, outcome.result));
            code = CODE_INSERTED;
          end
          chunk_overflow |= code == CODE_OVERFLOW;
          chunk_no_space |= code == CODE_NO_SPACE;
          model_code = reference_fill.insert(command.key, command.result);
          if (model_code != code) begin
            differing++;
          end
          if (model_code == CODE_NO_SPACE && model_first < 0) begin
            model_first = reference_fill.keys_held;
            model_first_offered = inserts_offered + 1;
          end
          void'(apply_insert(command.key, command.result, code, 1'b1));
          if (pending.size() == 0 && (last[31:16] != command.number || last[2:0] != code)) begin
            error($sformatf("LAST_RESULT %h, expected command %0d with code %0d", last, command.number, code));
          end
        end
        if (status[BIT_OVERFLOW] != chunk_overflow || status[BIT_NO_SPACE] != chunk_no_space
            || status[7:2] != 6'd0) begin
          error($sformatf("STATUS %b after a fill chunk that refused overflow %0d no space %0d", status[7:0],
                          chunk_overflow, chunk_no_space));
        end

        // every key held so far still hits
        if ((offered_count + chunk) % 1024 == 0) begin
          held_keys(keys);
          sweep(keys);
          start_lanes(30, 90);
          $display("occupancy: %0d offered, %0d held, %0d refused overflow, %0d refused no space",
                   offered_count + chunk, held.num(), overflow_count, no_space_count);
        end
      end
      hold_pending = 1'b0;
      lanes_quiet();

      $display("table model on the same keys: %0d held, first no-space refusal with %0d held at offer %0d, %s %0d",
               reference_fill.keys_held, model_first, model_first_offered,
               "codes differing", differing);
      if (first_no_space_held < 0) begin
        $display("occupancy: no refusal for lack of space in %0d offered keys", offered_keys);
        $display("FIGURE occupancy_first_refusal %0d", held.num());
      end else begin
        $display("occupancy: first refusal for lack of space at offer %0d with %0d keys held",
                 first_no_space_offered, first_no_space_held);
        $display("FIGURE occupancy_first_refusal %0d", first_no_space_held);
      end
      $display("FIGURE occupancy_held %0d", held.num());
    endtask

    static function automatic string counter_name(int index);
      case (index)
        0: return "ERR_CORRECTED";
        1: return "ERR_UNCORRECTABLE";
        default: return "ERR_PARITY";
      endcase
    endfunction

    static function automatic string injection_name(int index);
      case (index)
        0: return "single-bit key error";
        1: return "double-bit key error";
        2: return "bucket parity error";
        default: return "group parity error";
      endcase
    endfunction

    static function automatic string pattern_of(int index);
      case (index % 4)
        0: return "CSSSCSSS";
        1: return "CSSSCCCC";
        2: return "CSSSCSCS";
        default: return "CSSSCCSC";
      endcase
    endfunction

    // Look up the keys through lane 0 and check the error counters against the table model.
    static task automatic counted_lookups(bit [95:0] keys [$], string where);
      bit [31:0] start_values [3];
      bit [31:0] expected [3];
      lookup_t detail;
      for (int i = 0; i < 3; i++) begin
        read_settled(ERR_CORRECTED + 6'(i), start_values[i]);
        expected[i] = start_values[i];
      end
      foreach (keys[i]) begin
        detail = shadow.lookup_detail(keys[i]);
        expected[0] += 32'(detail.corrected);
        expected[1] += 32'(detail.uncorrectable);
        expected[2] += 32'(detail.parity);
        script0.push_back(keys[i]);
      end
      lane_mode[0] = LANE_SCRIPT;
      wait (script0.size() == 0);
      lanes_quiet();
      for (int i = 0; i < 3; i++) begin
        expect_counter(ERR_CORRECTED + 6'(i), expected[i], {counter_name(i), " after ", where});
      end
    endtask

    // Two keys in an empty bucket outside the bank given and the places to avoid, the way of the first
    // given a double error by raw write, so that the second hits beside an uncorrectable way.
    static task automatic plant_scrub_bucket(int other_than_bank, int avoid [$], output bit [95:0] keys [$]);
      int places [$];
      bit [2:0] code;
      bit found;
      int row;
      int way;
      bit [33:0] bucket_word;
      int indir_index;
      bit [31:0] indir_word;
      bit [127:0] slot;
      outcome_t error_miss;

      do begin
        places.delete();
        places.push_back(int'($urandom_range(1023)));
      end while (keys_at(places[0]) != 0 || places[0] / 256 == other_than_bank || places[0] inside {avoid});
      keys_for_places(places, 2);
      keys = place_pool[places[0]];
      foreach (keys[i]) begin
        insert_one(keys[i], random_result(), code);
      end
      locate(keys[0], found, row, way, bucket_word, indir_index, indir_word);
      if (!found) begin
        error($sformatf("key %h not found through its bucket", keys[0]));
        return;
      end
      raw_read(raw_address_of(places[0] / 256, 2 + way, row), slot);
      slot[9] = ~slot[9];
      slot[70] = ~slot[70];
      raw_write(raw_address_of(places[0] / 256, 2 + way, row), slot);
      error_miss = '0;
      error_miss.error = 1'b1;
      fixed[keys[0]] = either_bit(error_miss);
      fix_scrub_hit(keys[1], held[keys[1]]);
    endtask

    // CONTROL written while both lanes look up keys that hit beside an uncorrectable way, with a
    // result almost every cycle. A random wait before each write moves its phase against clk.
    static task automatic control_under_lookups(bit [95:0] hits [$], int writes);
      bit value;
      for (int i = 0; i < 6; i++) begin
        window_checked[i] = 0;
      end
      window_both_lanes = 0;
      pool = hits;
      start_lanes(100, 100);
      repeat (40) @(negedge clk);
      value = 1'b0;
      for (int i = 0; i < writes; i++) begin
        value = !value;
        repeat ($urandom_range(1, 4)) @(negedge reg_clk);
        write_control(value);
        repeat ($urandom_range(8, 16)) @(negedge clk);
      end
      lanes_quiet();
      if (value) begin
        write_control(1'b0);
      end
      $display("CONTROL written %0d times under lookups: %0d %0d %0d %0d %0d results at clk edges 1 to 5 after a write, %0d pairs of lanes at edge 3",
               writes, window_checked[1], window_checked[2], window_checked[3], window_checked[4],
               window_checked[5], window_both_lanes);
      if (window_checked[1] == 0 || window_checked[2] == 0 || window_checked[4] == 0 || window_both_lanes == 0) begin
        error("CONTROL writes under lookups met no result at clk edge 1, 2 or 4 after a write, or no two lanes at edge 3");
      end
    endtask

    // Keys 1 to 3 of keys hit beside the uncorrectable way of key 0, and a planted bucket in another
    // bank gives one more such key, so that both lanes can meet one in the same cycle. CONTROL bit 0
    // set masks their error and nothing else, the counters included. The engine still rewrites such
    // a key, and a register reset clears the bit.
    static task automatic control_cases(bit [95:0] keys [$], bit [95:0] looked [$], int places [$]);
      bit [95:0] hits [$];
      bit [95:0] other [$];
      bit [23:0] result;
      bit [2:0] code;

      for (int i = 1; i < 4; i++) begin
        hits.push_back(keys[i]);
        looked.push_back(keys[i]);
      end
      plant_scrub_bucket(int'(bank_of(keys[0])), places, other);
      hits.push_back(other[1]);
      looked = {looked, other};
      write_control(1'b1);
      counted_lookups(looked, "CONTROL set");
      write_control(1'b0);
      counted_lookups(looked, "CONTROL cleared");
      control_under_lookups(hits, 24);

      // rewrite beside the damaged way
      result = random_result();
      insert_one(keys[1], result, code);
      if (code != CODE_UPDATED) begin
        error($sformatf("rewrite of a key beside an uncorrectable way gave code %0d", code));
      end
      fix_scrub_hit(keys[1], result);
      counted_lookups(looked, "a rewrite beside an uncorrectable way");

      // register reset with the bit set
      write_control(1'b1);
      lanes_quiet();
      register_reset_pulse(3);
      wait_flush_done();
      pushed_count = 16'd0;
      completed_seen = 16'd0;
      expect_control(1'b0, "after a register reset");
      counted_lookups(looked, "a register reset with CONTROL set");
      expect_status(8'h00, "register reset in the errors run");
    endtask

    static task automatic test_errors();
      int places [$];
      int place;
      bit [95:0] keys [$];
      bit [95:0] looked [$];
      bit [95:0] key;
      bit [2:0] code;
      bit found;
      int row;
      int way;
      bit [33:0] bucket_word;
      int indir_index;
      bit [31:0] indir_word;
      bit [127:0] slot;
      int bank;
      outcome_t error_miss;

      error_miss = '0;
      error_miss.error = 1'b1;
      while (places.size() < 4) begin
        place = int'($urandom_range(1023));
        if (!(place inside {places})) begin
          places.push_back(place);
        end
      end
      keys_for_places(places, 8);

      for (int injection = 0; injection < 4; injection++) begin
        place = places[injection];
        bank = place / 256;
        keys.delete();
        for (int i = 0; i < 4; i++) begin
          keys.push_back(place_pool[place][i]);
          insert_one(keys[i], random_result(), code);
        end
        key = keys[0];
        locate(key, found, row, way, bucket_word, indir_index, indir_word);
        if (!found) begin
          error($sformatf("key %h not found through its bucket", key));
          continue;
        end

        // inject
        case (injection)
          0: begin
            raw_read(raw_address_of(bank, 2 + way, row), slot);
            slot[17] = ~slot[17];
            raw_write(raw_address_of(bank, 2 + way, row), slot);
          end
          1: begin
            raw_read(raw_address_of(bank, 2 + way, row), slot);
            slot[5] = ~slot[5];
            slot[77] = ~slot[77];
            raw_write(raw_address_of(bank, 2 + way, row), slot);
            fixed[key] = either_bit(error_miss);
            fixed[place_pool[place][5]] = either_bit(error_miss);
            for (int i = 1; i < 4; i++) begin
              fix_scrub_hit(keys[i], held[keys[i]]);
            end
          end
          2: begin
            raw_write(raw_address_of(bank, 0, place % 256), {94'd0, bucket_word ^ (34'd1 << 33)});
            foreach (keys[i]) begin
              fixed[keys[i]] = either_bit(error_miss);
            end
            fixed[place_pool[place][5]] = either_bit(error_miss);
          end
          default: begin
            raw_write(raw_address_of(bank, 1, indir_index), {96'd0, indir_word ^ (32'd1 << (8 + way))});
            foreach (keys[i]) begin
              fixed[keys[i]] = either_bit(error_miss);
            end
            fixed[place_pool[place][5]] = either_bit(error_miss);
          end
        endcase

        // lookups of the damaged bucket and their counters
        looked.delete();
        looked.push_back(key);
        looked.push_back(key);
        looked.push_back(keys[1]);
        looked.push_back(place_pool[place][5]);
        looked.push_back(key);
        counted_lookups(looked, injection_name(injection));
        if (injection == 1) begin
          control_cases(keys, looked, places);
        end

        // a colliding insert into the damaged bucket
        if (injection > 0) begin
          bad_places[place] = 1'b1;
          fixed[place_pool[place][4]] = either_bit(error_miss);
        end
        insert_one(place_pool[place][4], random_result(), code);
        expect_status(injection > 0 ? 8'h04 : 8'h00, injection_name(injection));
        if (injection == 0) begin
          locate(key, found, row, way, bucket_word, indir_index, indir_word);
          raw_read(raw_address_of(bank, 2 + way, row), slot);
          if (!found || slot != slot_make(key, held[key])) begin
            error($sformatf("after a regroup the key with a corrected bit is stored as %h, expected %h", slot,
                            slot_make(key, held[key])));
          end
        end
        looked.delete();
        for (int i = 0; i < 6; i++) begin
          looked.push_back(place_pool[place][i]);
        end
        counted_lookups(looked, {injection_name(injection), " and an insert"});
      end

      // a clear makes every bucket good again
      clear_one();
      bad_places.delete();
      keys.delete();
      foreach (places[i]) begin
        for (int j = 0; j < 6; j++) begin
          keys.push_back(place_pool[places[i]][j]);
          insert_one(place_pool[places[i]][j], random_result(), code);
        end
      end
      counted_lookups(keys, "clear and refill");
      expect_status(8'h00, "clear and refill");

      // planted tables in bank 0
      planted_ranks();
      planted_slots();
      expect_status(8'h00, "planted tables");

      // words outside their format
      for (int width = 5; width <= 7; width++) begin
        wide_bucket_case(3'(width));
      end
      for (int spare = 12; spare <= 14; spare++) begin
        spare_entry_case(spare, 1'b0);
        spare_entry_case(spare, 1'b1);
      end
    endtask

    // Words outside their format
    // Raw writes give a bucket word a tag width above 4, or a group entry a valid bit from way WAYS
    // up or its spare bit, each with good parity. An insert through either must be refused with code
    // 4 and change nothing, although a lookup checks parity alone.

    static task automatic read_words(bit [13:0] addresses [$], output bit [127:0] words [$]);
      bit [127:0] data;
      words.delete();
      foreach (addresses[i]) begin
        raw_read(addresses[i], data);
        words.push_back(data);
      end
    endtask

    static task automatic expect_bad_word_insert(bit [95:0] key, bit [13:0] addresses [$], string where);
      bit [127:0] old_words [$];
      bit [127:0] new_words [$];
      bit [2:0] code;
      bit [31:0] status;
      read_words(addresses, old_words);
      clear_status();
      bad_places[place_of(key)] = 1'b1;
      insert_one(key, random_result(), code);
      if (code != CODE_BAD_WORD) begin
        error($sformatf("%s: INSERT gave code %0d, expected 4 (a word outside its format is a bad word)", where,
                        code));
      end
      read_status(status);
      if (!status[BIT_BAD_WORD]) begin
        error($sformatf("%s: STATUS %h, expected bit 2 (a command refused for a bad word)", where, status));
      end
      clear_status();
      read_words(addresses, new_words);
      foreach (addresses[i]) begin
        if (new_words[i] != old_words[i]) begin
          error($sformatf("%s: word at raw address %h changed from %h to %h (a refused command changes nothing)",
                          where, addresses[i], old_words[i], new_words[i]));
        end
      end
    endtask

    // bucket and indirection words from the start of the bank, key rows 0 and 1
    static function automatic void words_near_start(int place, int indirection, ref bit [13:0] addresses [$]);
      int bank;
      bank = place / 256;
      addresses.delete();
      addresses.push_back(raw_address_of(bank, 0, place % 256));
      for (int i = 0; i < indirection; i++) begin
        addresses.push_back(raw_address_of(bank, 1, i));
      end
      for (int w = 0; w < WAYS; w++) begin
        addresses.push_back(raw_address_of(bank, 2 + w, 0));
        addresses.push_back(raw_address_of(bank, 2 + w, 1));
      end
    endfunction

    // Three keys in a bucket of a cleared table, then a fourth through a tag width above 4.
    static task automatic wide_bucket_case(bit [2:0] width);
      int places [$];
      int place;
      bit [95:0] keys [$];
      bit [13:0] addresses [$];
      bit [127:0] data;
      bit [33:0] expected;
      bit [2:0] code;
      string where;

      where = $sformatf("bucket word of tag width %0d", width);
      clear_one();
      bad_places.delete();
      place = int'($urandom_range(1023));
      places.push_back(place);
      keys_for_places(places, 4);
      keys = place_pool[place];
      for (int i = 0; i < 3; i++) begin
        insert_one(keys[i], random_result(), code);
      end
      raw_read(raw_address_of(place / 256, 0, place % 256), data);
      expected = bucket_make(16'h0001, 3'd0, 2'd0, 8'd0, 4'd3);
      if (data[33:0] != expected) begin
        error($sformatf("%s: three inserts into an empty bucket left word %h, expected %h", where, data[33:0],
                        expected));
        return;
      end

      raw_write(raw_address_of(place / 256, 0, place % 256), {94'd0, bucket_make(16'h0001, width, 2'd0, 8'd0, 4'd3)});
      words_near_start(place, 2, addresses);
      expect_bad_word_insert(keys[3], addresses, where);
      clear_one();
      bad_places.delete();
    endtask

    // Two keys of a bucket share group entry 0x0300 (row 0, ways 0 and 1), and a third goes through
    // it once the spare bit or a way bit from WAYS up is set. With colliding set, two keys of another
    // bucket take ways 2 and 3 of row 0 first, so that the third key cannot be added in place.
    static task automatic spare_entry_case(int spare, bit colliding);
      int places [$];
      int place;
      int other;
      int bank;
      bit [95:0] keys [$];
      bit [13:0] addresses [$];
      bit [127:0] data;
      bit [31:0] indirection;
      bit [14:0] fields;
      bit [2:0] code;
      string where;

      where = $sformatf("group entry with bit %0d set, simple insert", spare);
      if (colliding) begin
        where = $sformatf("group entry with bit %0d set, colliding insert", spare);
      end
      clear_one();
      bad_places.delete();
      place = int'($urandom_range(1023));
      bank = place / 256;
      do begin
        other = bank * 256 + int'($urandom_range(255));
      end while (other == place);
      places = {place, other};
      keys_for_places(places, 3);
      keys = place_pool[place];
      for (int i = 0; i < 2; i++) begin
        insert_one(keys[i], random_result(), code);
      end
      raw_read(raw_address_of(bank, 1, 0), data);
      indirection = data[31:0];
      if (indirection[15:0] != 16'h0300) begin
        error($sformatf("%s: two inserts into an empty bucket left group entry %h, expected 0300", where,
                        indirection[15:0]));
        return;
      end
      if (colliding) begin
        for (int i = 0; i < 2; i++) begin
          insert_one(place_pool[other][i], random_result(), code);
        end
        raw_read(raw_address_of(bank, 1, 1), data);
        if (data[15:0] != group_make(8'd0, 6'b001100)) begin
          error($sformatf("%s: the other bucket's group entry reads %h, expected row 0 ways 2 and 3", where,
                          data[15:0]));
          return;
        end
      end

      fields = 15'h0300 | (15'd1 << spare);
      indirection[15:0] = {^fields, fields};
      raw_write(raw_address_of(bank, 1, 0), {96'd0, indirection});
      words_near_start(place, 3, addresses);
      expect_bad_word_insert(keys[2], addresses, where);
      clear_one();
      bad_places.delete();
    endtask

    // Planted tables
    // Raw writes build buckets, group entries and key slots in bank 0 directly, in words and rows
    // above those that the inserts of this run take, and every lookup of them is checked against the
    // table model, counters included.

    static function automatic int unused_bucket();
      int bucket;
      do begin
        bucket = int'($urandom_range(255));
      end while (keys_at(bucket) != 0 || shadow.bucket[0][bucket] != '0 || bucket inside {planted_buckets});
      return bucket;
    endfunction

    // The model's outcome with CONTROL bit 0 clear and with it set.
    static function automatic void expect_model(bit [95:0] key);
      lookup_t detail;
      outcome_t outcome [2];
      for (int value = 0; value < 2; value++) begin
        shadow.hit_error_masked = value[0];
        detail = shadow.lookup_detail(key);
        outcome[value].hit = detail.hit;
        outcome[value].error = detail.error;
        outcome[value].result = detail.result;
      end
      shadow.hit_error_masked = 1'b0;
      fix(key, outcome[0], outcome[1]);
    endfunction

    // Full collision vectors, one bucket per nibble offset. At width 4 every tag has a group, so the
    // ranks run to 15, past the eight groups that inserts can make, and each group owns one way. The
    // bucket words are then rewritten with every other width, 5 to 7 included, which lookups take
    // as 4.
    static task automatic planted_ranks();
      bit [95:0] keys [$];
      bit [15:0] source;
      bit [15:0] low;
      bit [15:0] high;
      int buckets [4];
      int bucket;
      int base;
      int row;

      for (int offset = 0; offset < 4; offset++) begin
        bucket = unused_bucket();
        planted_buckets.push_back(bucket);
        buckets[offset] = bucket;
        base = 200 + 8 * offset;
        for (int t = 0; t < 16; t++) begin
          source = 16'($urandom());
          source[4 * offset +: 4] = 4'(t);
          row = 200 + 4 * offset + t / 4;
          keys.push_back(key_with_hash({source, 8'(bucket), 2'd0}));
          send_raw_write(raw_address_of(0, 2 + t % 4, row), slot_make(keys[keys.size() - 1], random_result()));
          keys.push_back(key_with_hash({source, 8'(bucket), 2'd0}));
        end
        for (int i = 0; i < 8; i++) begin
          low = group_make(8'(200 + 4 * offset + i / 2), 6'(1 << (2 * i % 4)));
          high = group_make(8'(200 + 4 * offset + i / 2), 6'(1 << ((2 * i + 1) % 4)));
          send_raw_write(raw_address_of(0, 1, base + i), {96'd0, high, low});
        end
      end

      for (int width = 4; width < 12; width++) begin
        for (int offset = 0; offset < 4; offset++) begin
          send_raw_write(raw_address_of(0, 0, buckets[offset]),
                         {94'd0, bucket_make(16'hFFFF, 3'(width), 2'(offset), 8'(200 + 8 * offset), 4'd8)});
        end
        drain();
        foreach (keys[i]) begin
          expect_model(keys[i]);
        end
        counted_lookups(keys, $sformatf("full vectors at width %0d", width % 8));
      end
    endtask

    // Eight width-0 buckets, each with a full row of four keys. Every stored bit of every way is
    // flipped once, eight slots at a time. Then one way of each row gets a double error, first with
    // CONTROL bit 0 clear and again with it set, and last, with the bit still set, one damaged way of
    // each row is left out of its group's mask.
    static task automatic planted_slots();
      bit [95:0] keys [$];
      bit [127:0] clean [32];
      bit [127:0] damage;
      bit [127:0] data;
      bit [5:0] mask;
      int buckets [8];
      int e;
      int w;
      int pass;
      string where;

      for (e = 0; e < 8; e++) begin
        buckets[e] = unused_bucket();
        planted_buckets.push_back(buckets[e]);
        send_raw_write(raw_address_of(0, 0, buckets[e]),
                       {94'd0, bucket_make(16'h0001, 3'd0, 2'd0, 8'(232 + e), 4'd4)});
        send_raw_write(raw_address_of(0, 1, 232 + e), {112'd0, group_make(8'(216 + e), 6'hF)});
        for (w = 0; w < WAYS; w++) begin
          keys.push_back(key_with_hash({16'($urandom()), 8'(buckets[e]), 2'd0}));
          clean[4 * e + w] = slot_make(keys[4 * e + w], random_result());
        end
      end

      for (int step = 0; step < 19; step++) begin
        pass = step < 17 ? step : step - 1;
        if (step == 17) begin
          write_control(1'b1);
        end
        for (int i = 0; i < 32; i++) begin
          e = i / 4;
          w = i % 4;
          damage = '0;
          if (pass < 16) begin
            damage[8 * pass + e] = 1'b1;
          end else if (w == e % 4) begin
            damage[(17 * e + 3 * pass) % 128] = 1'b1;
            damage[(17 * e + 3 * pass + 37 + 11 * e) % 128] = pass == 16 || e >= 4;
          end
          send_raw_write(raw_address_of(0, 2 + w, 216 + e), clean[i] ^ damage);
        end
        if (pass == 17) begin
          for (e = 0; e < 8; e++) begin
            mask = 6'hF & ~(6'd1 << (e % 4));
            send_raw_write(raw_address_of(0, 1, 232 + e), {112'd0, group_make(8'(216 + e), mask)});
          end
        end
        drain();

        // raw reads return the stored bits, errors and all
        if (pass == 0) begin
          for (w = 0; w < WAYS; w++) begin
            raw_read(raw_address_of(0, 2 + w, 216 + w), data);
            if (data != shadow.slot[0][w][216 + w]) begin
              error($sformatf("raw read of way %0d row %0d gives %h, stored %h", w, 216 + w, data,
                              shadow.slot[0][w][216 + w]));
            end
          end
        end

        foreach (keys[i]) begin
          expect_model(keys[i]);
        end
        if (pass < 16) begin
          where = $sformatf("single errors in slot bits %0d to %0d", 8 * pass, 8 * pass + 7);
        end else begin
          where = pass == 16 ? "double errors" : "damaged ways outside the mask";
        end
        if (step >= 17) begin
          where = {where, " with CONTROL set"};
        end
        counted_lookups(keys, where);
      end
      write_control(1'b0);
    endtask

    static task automatic test_threshold();
      bit [95:0] bank_keys [4][$];
      bit [95:0] key;
      bit [2:0] code;
      longint offered_start;
      longint accepted_start;

      for (int bank = 0; bank < 4; bank++) begin
        for (int i = 0; i < 120; i++) begin
          key = key_in_bank(bank);
          bank_keys[bank].push_back(key);
          if (i < 30) begin
            send_insert(key, random_result());
          end
        end
      end
      drain();

      // every lookup to bank 3, the farthest, while inserts to it run
      offered_start = offered[0] + offered[1];
      accepted_start = accepted[0] + accepted[1];
      pool = bank_keys[3];
      start_lanes(100, 100);
      for (int i = 0; i < 60; i++) begin
        key = key_in_bank(3);
        bank_keys[3].push_back(key);
        send_insert(key, random_result());
      end
      drain();
      repeat (1000) @(negedge clk);
      $display("threshold: bank 3 alone, %0d of %0d lookups accepted", accepted[0] + accepted[1] - accepted_start,
               offered[0] + offered[1] - offered_start);

      // then bank 0, then bursts that move between banks
      pool = bank_keys[0];
      repeat (1000) @(negedge clk);
      for (int burst = 0; burst < 60; burst++) begin
        pool = bank_keys[burst % 2 == 0 ? 3 : burst % 4 == 1 ? 0 : 2];
        repeat (37 + burst % 5) @(negedge clk);
      end
      for (int burst = 0; burst < 20; burst++) begin
        lane_load = burst % 2 == 0 ? 100 : 0;
        pool = bank_keys[burst % 4];
        repeat (53) @(negedge clk);
      end
      lanes_quiet();
      $display("threshold: %0d of %0d lookups accepted over the run", accepted[0] + accepted[1] - accepted_start,
               offered[0] + offered[1] - offered_start);
    endtask

    // Flush cases

    // STATUS poll that checks the live fields and gathers the sticky bits, clearing those it saw.
    static task automatic poll_status(output bit [31:0] status, input string where);
      reg_read_word(STATUS, status);
      if (status[22:16] > 7'd64) begin
        error($sformatf("%s: STATUS shows %0d free queue entries", where, status[22:16]));
      end
      if (status[BIT_FLUSHING] && status[22:16] != 7'd0) begin
        error($sformatf("%s: STATUS shows %0d free entries during a flush", where, status[22:16]));
      end
      if (status[7:0] != 8'd0) begin
        sticky_seen |= status[7:0];
        reg_write_word(STATUS, {24'd0, status[7:0]});
      end
    endtask

    // Both counts must read 0: nothing has been pushed since the last flush, or a flush is running.
    static task automatic poll_counts_zero(string where);
      bit [31:0] data;
      reg_read_word(PUSHED, data);
      if (data[15:0] != 16'd0) begin
        error($sformatf("%s: PUSHED reads %0d", where, data[15:0]));
      end
      reg_read_word(COMPLETED, data);
      if (data[15:0] != 16'd0) begin
        error($sformatf("%s: COMPLETED reads %0d", where, data[15:0]));
      end
    endtask

    // A push that the bench does not track; its fate is judged from STATUS.
    static task automatic try_push(command_t command, output bit accepted, input string where);
      bit [31:0] status;
      bit [7:0] earlier;
      if (command.opcode == OP_INSERT) begin
        reg_write_word(KEY0, command.key[31:0]);
        reg_write_word(KEY1, command.key[63:32]);
        reg_write_word(KEY2, command.key[95:64]);
      end
      push_command(command, 1'b1);
      earlier = sticky_seen;
      sticky_seen = 8'd0;
      poll_status(status, where);
      accepted = sticky_seen[6:4] == 3'd0;
      sticky_seen |= earlier;
    endtask

    static function automatic command_t insert_command(bit [95:0] key);
      command_t command;
      command = '0;
      command.opcode = OP_INSERT;
      command.key = key;
      command.result = random_result();
      return command;
    endfunction

    static function automatic command_t clear_command();
      command_t command;
      command = '0;
      command.opcode = OP_CLEAR;
      return command;
    endfunction

    // Register reset alone at the pin, with no access in progress. The next access starts once the
    // synchronised reset has ended.
    static task automatic register_reset_pulse(int cycles);
      reg_settle();
      @(negedge reg_clk);
      #0.6;
      reg_rst_n_level = 1'b0;
      repeat (cycles) @(posedge reg_clk);
      #0.5;
      reg_rst_n_level = 1'b1;
      repeat (4) @(posedge reg_clk);
    endtask

    // Core reset alone at the pin, core_pulse_delay clk edges from now, in its own process.
    static task automatic core_reset_pulse(int hold_edges = 10);
      core_pulse_done = 1'b0;
      core_pulse_hold = hold_edges;
      fork
        begin
          repeat (core_pulse_delay) @(posedge clk);
          #0.29;
          rst_n_level = 1'b0;
          repeat (core_pulse_hold) @(posedge clk);
          #0.17;
          rst_n_level = 1'b1;
          core_pulse_done = 1'b1;
        end
      join_none
    endtask

    // The table is empty after a core reset and the numbering starts again after its flush.
    static function automatic void forget_after_core_reset();
      lane_expect0.delete();
      lane_expect1.delete();
      pending.delete();
      forget_all();
      pushed_count = 16'd0;
      completed_seen = 16'd0;
    endfunction

    // After a core reset's clear the lanes come back and the flush follows; wait for both.
    static task automatic wait_core_flush(string where);
      bit [31:0] status;
      int polls;
      wait (core_pulse_done);
      wait_ready(5000);
      polls = 0;
      do begin
        poll_status(status, where);
        polls++;
      end while (!status[BIT_FLUSHING] && polls < 8);
      while (status[BIT_FLUSHING] && polls < 300) begin
        poll_status(status, where);
        polls++;
      end
      if (status[BIT_FLUSHING]) begin
        error($sformatf("%s: flush not done %0d STATUS reads after the clear", where, polls));
      end else if (status[22:16] != 7'd64) begin
        error($sformatf("%s: %0d free queue entries after the flush, expected 64", where, status[22:16]));
      end
    endtask

    // A first insert after a flush is number 1, and COMPLETED reaches it only with its LAST_RESULT.
    static task automatic first_insert_after_flush(bit [95:0] key, string where, bit key_written = 1'b0);
      bit [31:0] data;
      bit [31:0] last;
      command_t command;
      int polls;
      command = insert_command(key);
      if (!key_written) begin
        reg_write_word(KEY0, key[31:0]);
        reg_write_word(KEY1, key[63:32]);
        reg_write_word(KEY2, key[95:64]);
      end
      push_command(command, 1'b1);
      reg_read_word(PUSHED, data);
      if (data[15:0] != 16'd1) begin
        error($sformatf("%s: first push after the flush numbered %0d", where, data[15:0]));
      end
      polls = 0;
      do begin
        reg_read_word(COMPLETED, data);
        polls++;
      end while (data[15:0] == 16'd0 && polls < 400);
      reg_read_word(LAST_RESULT, last);
      if (data[15:0] != 16'd1) begin
        error($sformatf("%s: COMPLETED reads %0d for one push", where, data[15:0]));
      end else if (last[31:16] != 16'd1) begin
        error($sformatf("%s: COMPLETED reads 1 with LAST_RESULT number %0d", where, last[31:16]));
      end
      void'(apply_insert(key, command.result, last[2:0], 1'b1));
      pushed_count = 16'd1;
      completed_seen = 16'd1;
    endtask

    // The counterexample of pushes resumed as soon as flush_req falls, with the core reset swept
    // over the register reset's handshake, and pushes as soon as they are accepted.
    static task automatic core_reset_in_register_flush(int delay);
      bit [95:0] key;
      bit [95:0] tried [$];
      bit [2:0] code;
      bit [31:0] status;
      bit [31:0] data;
      bit accepted;
      int accepted_count;
      string where;

      where = $sformatf("core reset %0d cycles into a register reset's flush", delay);
      insert_one(random_key(), random_result(), code);
      clear_status();
      sticky_seen = 8'd0;

      register_reset_pulse(2);
      core_pulse_delay = delay;
      core_reset_pulse();

      accepted_count = 0;
      while (!core_pulse_done || !(lkp0_ready === 1'b1 && lkp1_ready === 1'b1)) begin
        poll_status(status, where);
        reg_read_word(PUSHED, data);
        if (int'(data[15:0]) > accepted_count) begin
          error($sformatf("%s: PUSHED reads %0d after %0d pushes", where, data[15:0], accepted_count));
        end
        reg_read_word(COMPLETED, data);
        if (data[15:0] != 16'd0) begin
          error($sformatf("%s: COMPLETED reads %0d with nothing run since the register reset", where, data[15:0]));
        end
        if (!status[BIT_FLUSHING] && tried.size() < 3) begin
          key = random_key();
          tried.push_back(key);
          try_push(insert_command(key), accepted, where);
          if (accepted) begin
            accepted_count++;
          end
        end
      end
      forget_after_core_reset();
      wait_core_flush(where);

      if (sticky_seen[BIT_DISCARDED] != (accepted_count > 0)) begin
        error($sformatf("%s: STATUS[3] %0d with %0d pushes accepted before the core reset's flush", where,
                        sticky_seen[BIT_DISCARDED], accepted_count));
      end
      if (sticky_seen[BIT_BAD_WORD:BIT_OVERFLOW] != 3'd0) begin
        error($sformatf("%s: STATUS sticky bits %b", where, sticky_seen));
      end
      poll_counts_zero(where);
      sweep(tried);
    endtask

    // Core reset with commands queued behind a completed one and the queue full. The read pointer
    // keeps its value, the aborted command keeps its entry, and every queued command is discarded.
    static task automatic core_reset_queue_full();
      bit [95:0] keys [$];
      bit [2:0] code;
      bit [31:0] status;
      bit [31:0] again;
      bit [31:0] pushed;
      bit [31:0] completed;
      bit accepted;
      int clears;
      string where;

      where = "core reset with the queue full";
      keys.push_back(random_key());
      insert_one(keys[0], random_result(), code);
      clear_status();
      sticky_seen = 8'd0;

      // two clears keep the engine busy while the queue fills
      try_push(clear_command(), accepted, where);
      try_push(clear_command(), accepted, where);
      keys.push_back(random_key());
      try_push(insert_command(keys[1]), accepted, where);
      if (!accepted) begin
        error($sformatf("%s: insert refused with the queue nearly empty", where));
      end
      clears = 0;
      do begin
        try_push(clear_command(), accepted, where);
        clears++;
      end while (accepted && clears < 80);
      if (accepted) begin
        error($sformatf("%s: %0d pushes accepted into a queue of 64", where, clears + 3));
      end
      sticky_seen[6:4] = 3'd0;

      core_pulse_delay = 0;
      core_reset_pulse();
      wait (core_pulse_done);
      repeat (20) @(negedge clk);

      // nothing moves on the core side now, so the four reads agree
      poll_status(status, where);
      reg_read_word(PUSHED, pushed);
      reg_read_word(COMPLETED, completed);
      poll_status(again, where);
      if (!status[BIT_FLUSHING] && !again[BIT_FLUSHING]
          && int'(status[22:16]) != 64 - int'(pushed[15:0] - completed[15:0])) begin
        error($sformatf("%s: %0d free entries with PUSHED %0d and COMPLETED %0d after the core reset", where,
                        status[22:16], pushed[15:0], completed[15:0]));
      end
      keys.push_back(random_key());
      try_push(insert_command(keys[2]), accepted, where);
      if (accepted && !again[BIT_FLUSHING] && again[22:16] == 7'd0) begin
        error($sformatf("%s: push accepted with no free entry", where));
      end

      forget_after_core_reset();
      wait_core_flush(where);
      if (!sticky_seen[BIT_DISCARDED]) begin
        error($sformatf("%s: queued commands discarded without STATUS[3]", where));
      end
      poll_counts_zero(where);
      clear_status();
      sweep(keys);
      keys.push_back(random_key());
      first_insert_after_flush(keys[3], where);
      repeat (2000) @(negedge clk);
      expect_counts(16'd1, 16'd1, $sformatf("%s, 2000 cycles after the first insert", where));
      sweep(keys);
    endtask

    // Core reset while a colliding insert runs. The aborted insert stays queued, so the flush
    // reports it discarded, and COMPLETED reads 0 afterwards.
    static task automatic core_reset_in_collision(int delay);
      int places [$];
      bit [95:0] keys [$];
      bit [2:0] code;
      bit [31:0] status;
      bit [31:0] again;
      bit [31:0] pushed;
      bit [31:0] completed;
      bit known;
      string where;

      where = $sformatf("core reset %0d cycles after a colliding insert's push", delay);
      places.push_back(int'($urandom_range(1023)));
      keys_for_places(places, WAYS + 1);
      keys = place_pool[places[0]];
      for (int i = 0; i < WAYS; i++) begin
        insert_one(keys[i], random_result(), code);
      end
      clear_status();
      sticky_seen = 8'd0;

      // the key that finds its group's row full and regroups the bucket
      reg_write_word(KEY0, keys[WAYS][31:0]);
      reg_write_word(KEY1, keys[WAYS][63:32]);
      reg_write_word(KEY2, keys[WAYS][95:64]);
      reg_settle();
      push_command(insert_command(keys[WAYS]), 1'b1);
      reg_settle();
      core_pulse_delay = delay;
      core_reset_pulse();
      wait (core_pulse_done);
      repeat (20) @(negedge clk);

      poll_status(status, where);
      reg_read_word(PUSHED, pushed);
      reg_read_word(COMPLETED, completed);
      poll_status(again, where);
      known = !status[BIT_FLUSHING] && !again[BIT_FLUSHING];
      if (known && int'(status[22:16]) != 64 - int'(pushed[15:0] - completed[15:0])) begin
        error($sformatf("%s: %0d free entries with PUSHED %0d and COMPLETED %0d after the core reset", where,
                        status[22:16], pushed[15:0], completed[15:0]));
      end

      forget_after_core_reset();
      wait_core_flush(where);
      if (known && sticky_seen[BIT_DISCARDED] != (pushed[15:0] != completed[15:0])) begin
        error($sformatf("%s: STATUS[3] %0d with PUSHED %0d and COMPLETED %0d at the core reset", where,
                        sticky_seen[BIT_DISCARDED], pushed[15:0], completed[15:0]));
      end
      if (!known) begin
        $display("note %0.3f ns: %s: counts not read before the flush", $realtime, where);
      end
      poll_counts_zero(where);
      clear_status();
      sweep(keys);
    endtask

    // Register reset alone after a completion: the counts read 0 through the flush and after it, and
    // the first push after the flush is number 1.
    static task automatic register_reset_after_completion();
      bit [95:0] key;
      bit [2:0] code;
      bit [31:0] status;
      int polls;
      string where;

      where = "register reset after a completion";
      insert_one(random_key(), random_result(), code);
      expect_counts(pushed_count, pushed_count, where);
      register_reset_pulse(2);
      sticky_seen = 8'd0;

      // the key is written during the flush, so the push follows the first STATUS read without it
      key = random_key();
      reg_write_word(KEY0, key[31:0]);
      reg_write_word(KEY1, key[63:32]);
      reg_write_word(KEY2, key[95:64]);
      polls = 0;
      do begin
        poll_counts_zero(where);
        poll_status(status, where);
        polls++;
      end while (status[BIT_FLUSHING] && polls < 300);
      if (status[BIT_FLUSHING]) begin
        error($sformatf("%s: flush not done after %0d polls", where, polls));
      end
      pushed_count = 16'd0;
      completed_seen = 16'd0;
      first_insert_after_flush(key, where, 1'b1);
      if (sticky_seen != 8'd0) begin
        error($sformatf("%s: STATUS sticky bits %b with nothing queued", where, sticky_seen));
      end
      sweep({key});
    endtask

    // Register reset with about 60 entries queued behind two clears: the clear in progress finishes,
    // everything behind it is discarded and reported, and nothing old runs afterwards.
    static task automatic register_reset_queue_full();
      bit [95:0] keys [$];
      bit [95:0] key;
      bit [31:0] status;
      bit accepted;
      int polls;
      string where;

      where = "register reset with 60 entries queued";
      clear_status();
      try_push(clear_command(), accepted, where);
      try_push(clear_command(), accepted, where);
      key = random_key();
      reg_write_word(KEY1, key[63:32]);
      reg_write_word(KEY2, key[95:64]);
      for (int i = 0; i < 58; i++) begin
        key[31:0] = $urandom();
        keys.push_back(key);
        reg_write_word(KEY0, key[31:0]);
        push_command(insert_command(key), 1'b1);
      end
      reg_read_word(STATUS, status);
      if (status[6:4] != 3'd0 || status[22:16] > 7'd6) begin
        error($sformatf("%s: STATUS %h after 60 pushes", where, status));
      end

      register_reset_pulse(2);
      sticky_seen = 8'd0;
      polls = 0;
      do begin
        poll_counts_zero(where);
        poll_status(status, where);
        polls++;
      end while (status[BIT_FLUSHING] && polls < 500);
      if (status[BIT_FLUSHING]) begin
        error($sformatf("%s: flush not done after %0d polls", where, polls));
      end
      if (!sticky_seen[BIT_DISCARDED]) begin
        error($sformatf("%s: commands discarded without STATUS[3]", where));
      end
      pending.delete();
      forget_all();
      pushed_count = 16'd0;
      completed_seen = 16'd0;
      sweep(keys);
      repeat (2000) @(negedge clk);
      poll_counts_zero($sformatf("%s, 2000 cycles after the flush", where));
      sweep(keys);
      key = random_key();
      first_insert_after_flush(key, where);
      keys.push_back(key);
      sweep(keys);
      expect_status(8'h00, where);
    endtask

    // Register reset for one cycle at a sweep of points through a core reset's flush. Pushes stay
    // refused until a whole handshake has completed, and no later command is discarded.
    static task automatic register_reset_in_core_flush(int delay);
      bit [95:0] keys [$];
      bit [2:0] code;
      bit [31:0] status;
      int polls;
      string where;

      where = $sformatf("register reset %0d cycles into a core reset's flush", delay);
      clear_status();
      sticky_seen = 8'd0;
      core_pulse_delay = 0;
      core_reset_pulse();
      wait (core_pulse_done);
      forget_after_core_reset();
      wait_ready(5000);
      repeat (delay) @(posedge reg_clk);
      register_reset_pulse(1);

      polls = 0;
      do begin
        poll_counts_zero(where);
        poll_status(status, where);
        polls++;
      end while (status[BIT_FLUSHING] && polls < 300);
      if (status[BIT_FLUSHING]) begin
        error($sformatf("%s: flush not done after %0d polls", where, polls));
      end else if (status[22:16] != 7'd64) begin
        error($sformatf("%s: %0d free entries after the flush", where, status[22:16]));
      end

      for (int i = 0; i < 3; i++) begin
        keys.push_back(random_key());
        send_insert(keys[i], random_result());
      end
      finish_last(code);
      repeat (500) @(negedge clk);
      expect_counts(16'd3, 16'd3, where);
      if (sticky_seen != 8'd0) begin
        error($sformatf("%s: STATUS sticky bits %b with nothing queued", where, sticky_seen));
      end
      expect_status(8'h00, where);
      sweep(keys);
    endtask

    // Core reset pin low from now, between edges. The lanes must show ready low from the fourth edge
    // that samples it, which the falling edge before it checks.
    static task automatic assert_core_reset(output int unsigned assert_edge);
      rst_n_level = 1'b0;
      assert_edge = edge_count + 1;
      not_ready_from = assert_edge + 2;
      not_ready_until = 32'hFFFF_FFFF;
      not_ready_reported = 1'b0;
    endtask

    // Both lanes offer a lookup every cycle, percent of them from keys.
    static task automatic lookups_over(bit [95:0] keys [$], int percent);
      clear_status();
      sticky_seen = 8'd0;
      pool = keys;
      start_lanes(100, percent);
    endtask

    // A core reset's flush with nothing queued sets no sticky bit and leaves both counts at 0.
    static task automatic expect_empty_flush(string where);
      not_ready_from = 32'hFFFF_FFFF;
      if (sticky_seen != 8'd0) begin
        error($sformatf("%s: STATUS sticky bits %b with nothing queued", where, sticky_seen));
      end
      poll_counts_zero(where);
    endtask

    static task automatic test_core_reset();
      bit [95:0] keys [$];
      bit [95:0] key;
      bit [95:0] doomed [$];
      bit [2:0] code;
      bit [31:0] status;
      bit [31:0] data;
      bit [31:0] lookups_before;
      longint results_before;
      int unsigned assert_edge;
      int unsigned release_edge;
      int id;
      access_t access;

      // CONTROL bit 0 set, which no core reset clears, until the register resets below
      write_control(1'b1);
      for (int i = 0; i < 24; i++) begin
        key = random_key();
        keys.push_back(key);
        pool.push_back(key);
        insert_one(key, random_result(), code);
      end
      start_lanes(100, 60);
      repeat (100) @(negedge clk);

      // a clear executing and inserts queued behind it
      send_clear();
      for (int i = 0; i < 5; i++) begin
        key = random_key();
        doomed.push_back(key);
        pool.push_back(key);
        send_insert(key, random_result());
      end
      reg_settle();

      // core reset alone, asserted between edges
      @(negedge clk);
      #0.29;
      assert_core_reset(assert_edge);

      // Lookups in flight are dropped; results within the synchroniser's delay are let through.
      repeat (5) @(posedge clk);
      @(negedge clk);
      lane_expect0.delete();
      lane_expect1.delete();
      pending.delete();
      forget_all();

      // a push while the core is in reset is refused or discarded, never run
      key = random_key();
      doomed.push_back(key);
      send_insert(key, random_result(), 1'b1);
      reg_settle();
      while (edge_count < assert_edge + 40) begin
        @(negedge clk);
      end
      #0.17;
      rst_n_level = 1'b1;
      release_edge = edge_count + 1;
      not_ready_until = release_edge + 256;
      watch_first_ready = 1'b1;

      // register access in the first cycle after the reset
      access = '0;
      access.address = STATUS;
      reg_enqueue(access, id);
      reg_wait_id(id);
      if (reg_aborted_by_id[id % 64]) begin
        error("register access after the core reset was not completed");
      end

      // the first ready cycle takes a lookup
      while (watch_first_ready && edge_count < release_edge + 5000) begin
        @(negedge clk);
      end
      @(negedge clk);
      if (watch_first_ready) begin
        error("lanes not ready 5000 cycles after the core reset");
      end else if (!first_ready_taken) begin
        error("no lookup taken in the first ready cycle although both lanes offer one");
      end
      $display("core reset: lanes ready again %0d edges after release", first_ready_edge - release_edge);
      not_ready_from = 32'hFFFF_FFFF;

      wait_counts_flushed();
      read_status(status);
      if (!status[BIT_DISCARDED] || status[BIT_NO_SPACE:BIT_OVERFLOW] != 2'd0 || status[BIT_BAD_WORD]) begin
        error($sformatf("STATUS %b after a core reset with commands queued, expected discarded", status[7:0]));
      end
      clear_status();
      pushed_count = 16'd0;
      completed_seen = 16'd0;
      expect_counts(16'd0, 16'd0, "after the core reset flush");

      // table empty, counts start again
      lanes_quiet();
      read_settled(LOOKUPS, lookups_before);
      results_before = results_seen;
      sweep(keys);
      sweep(doomed);
      expect_counter(LOOKUPS, lookups_before + 32'(results_seen - results_before), "LOOKUPS after the core reset");
      key = random_key();
      insert_one(key, random_result(), code);
      expect_counts(16'd1, 16'd1, "first insert after the core reset");
      keys.push_back(key);
      sweep(keys);
      start_lanes(100, 60);
      repeat (300) @(negedge clk);
      lanes_quiet();
      control_after_core_reset("after the first core reset");

      // cases from the flush model
      core_reset_queue_full();
      for (int delay = 0; delay <= 60; delay += 10) begin
        core_reset_in_collision(delay);
      end
      expect_control(1'b1, "after eight more core resets");
      for (int delay = 16; delay <= 40; delay++) begin
        core_reset_in_register_flush(delay);
      end
      short_core_reset();
      for (int lead = 40; lead <= 160; lead += 60) begin
        core_reset_lanes_ready(lead);
      end
      pushes_in_core_reset();
      counters_in_core_reset(1'b0);
      counters_in_core_reset(1'b1);
    endtask

    static task automatic wait_reg_edge(int unsigned edge_number);
      while (reg_edge_count < edge_number) begin
        @(posedge reg_clk);
      end
    endtask

    // A core reset and the clear after it are a flush in progress, so STATUS[8] reads 1 from four
    // clk cycles plus four reg_clk cycles after the pin falls until the flush ends, and every push
    // meanwhile is refused with STATUS[5] and leaves PUSHED at 0.
    static task automatic refused_in_core_flush(bit [95:0] key, string where);
      bit [31:0] status;
      bit [31:0] data;
      sticky_seen = 8'd0;
      poll_status(status, where);
      if (!status[BIT_FLUSHING]) begin
        error($sformatf("%s: STATUS reads %h, expected bit 8 (a flush is pending from the core reset)", where,
                        status));
      end
      push_command(insert_command(key), 1'b1);
      poll_status(status, where);
      if (sticky_seen[6:4] != 3'b010) begin
        error($sformatf("%s: push gave STATUS sticky bits %b, expected bit 5 (no push is accepted while the core is in reset or clearing)",
                        where, sticky_seen));
      end
      reg_read_word(PUSHED, data);
      if (data[15:0] != 16'd0) begin
        error($sformatf("%s: PUSHED reads %0d, expected 0 (a refused push leaves it alone and it reads 0 during a flush)",
                        where, data[15:0]));
      end
    endtask

    static task automatic pushes_in_core_reset();
      bit [95:0] key;
      bit [31:0] status;
      bit [7:0] seen;
      int unsigned fall_edge;
      int unsigned rise_edge;
      string where;

      where = "push during a core reset";
      key = random_key();
      reg_write_word(KEY0, key[31:0]);
      reg_write_word(KEY1, key[63:32]);
      reg_write_word(KEY2, key[95:64]);
      clear_status();
      core_pulse_delay = 0;
      core_reset_pulse(100);
      wait (rst_n === 1'b0);
      fall_edge = reg_edge_count;

      // STATUS sampled at the eleventh reg_clk edge after the fall, the push at about the twentieth
      wait_reg_edge(fall_edge + 10);
      sticky_seen = 8'd0;
      poll_status(status, where);
      if (!status[BIT_FLUSHING]) begin
        error($sformatf("%s: STATUS reads %h 11 reg_clk cycles after rst_n falls, expected bit 8 (a flush is pending from the core reset)",
                        where, status));
      end
      wait_reg_edge(fall_edge + 19);
      refused_in_core_flush(key, where);
      seen = sticky_seen;

      // again during the table clear
      wait (core_pulse_done);
      rise_edge = reg_edge_count;
      forget_after_core_reset();
      wait_reg_edge(rise_edge + 50);
      where = "push during the clear after a core reset";
      if (lkp0_ready !== 1'b0) begin
        error($sformatf("%s: lanes ready 50 reg_clk cycles after the core reset, before the clear can end", where));
      end
      refused_in_core_flush(key, where);
      seen |= sticky_seen;

      sticky_seen = 8'd0;
      wait_core_flush(where);
      seen |= sticky_seen;
      if (seen[BIT_DISCARDED]) begin
        error($sformatf("%s: STATUS[3] set although every push was refused and nothing was queued", where));
      end
      poll_counts_zero("after the flush of a core reset with every push refused");
      clear_status();
      sticky_seen = 8'd0;
      first_insert_after_flush(random_key(), "first push after a core reset with pushes refused");
    endtask

    // Every lookup and error counter reads 0, acknowledged no later than a STATUS read.
    static task automatic expect_counters_zero(string where);
      int counter_order [5] = '{3, 4, 0, 1, 2};
      bit [31:0] data;
      int status_wait;
      int waited;
      reg_read_word(STATUS, data);
      status_wait = reg_wait_by_id[(reg_done - 1) % 64];
      foreach (counter_order[k]) begin
        int i;
        i = counter_order[k];
        reg_read_word(ERR_CORRECTED + 6'(i), data);
        waited = reg_wait_by_id[(reg_done - 1) % 64];
        if (data != 32'd0) begin
          error($sformatf("%s: %s reads %0d, expected 0 (the core reset clears the lookup and error counters)",
                          where, counter_name_all(i), data));
        end
        if (waited > status_wait) begin
          error($sformatf("%s: %s read acknowledged %0d reg_clk cycles later than a STATUS read (a counter read never waits)",
                          where, counter_name_all(i), waited - status_wait));
        end
      end
    endtask

    static function automatic string counter_name_all(int index);
      case (index)
        3: return "LOOKUPS";
        4: return "HITS";
        default: return counter_name(index);
      endcase
    endfunction

    // Lookup counters through a core reset of 400 clk edges, with or without a register reset inside
    // it. They must read 0 from four clk cycles plus four reg_clk cycles after the fall, with no
    // wait, until lookups count again after the clear.
    static task automatic counters_in_core_reset(bit with_register_reset);
      bit [95:0] keys [$];
      int avoid [$];
      bit [2:0] code;
      bit [95:0] key;
      int damaged;
      bit [31:0] start;
      bit [31:0] uncorrectable;
      int unsigned fall_edge;
      string where;

      where = "counters in a core reset";
      if (with_register_reset) begin
        where = "counters in a core reset after a register reset";
      end

      // 800 lookups, with hits and an uncorrectable way among them
      lanes_quiet();
      plant_scrub_bucket(-1, avoid, keys);
      damaged = place_of(keys[0]);
      while (keys.size() < 800) begin
        key = random_key();
        if (place_of(key) != damaged) begin
          keys.push_back(key);
        end
        if (keys.size() <= 22) begin
          insert_one(key, random_result(), code);
        end
      end
      read_settled(LOOKUPS, start);
      read_settled(ERR_UNCORRECTABLE, uncorrectable);
      sweep(keys);
      repeat (200) @(negedge clk);
      expect_counter(LOOKUPS, start + 32'd800, $sformatf("LOOKUPS before the %s", where));
      expect_counter(ERR_UNCORRECTABLE, uncorrectable + 32'd2, $sformatf("ERR_UNCORRECTABLE before the %s", where));
      clear_status();
      sticky_seen = 8'd0;

      core_pulse_delay = 0;
      core_reset_pulse(with_register_reset ? 600 : 400);
      wait (rst_n === 1'b0);
      fall_edge = reg_edge_count;
      wait_reg_edge(fall_edge + 7);
      if (with_register_reset) begin
        register_reset_pulse(6);
        expect_counters_zero(where);
      end else begin
        expect_counters_zero($sformatf("%s, 8 reg_clk cycles after the fall", where));
        wait_reg_edge(fall_edge + 39);
        expect_counters_zero($sformatf("%s, 40 reg_clk cycles after the fall", where));
      end
      if (rst_n !== 1'b0) begin
        error($sformatf("%s: core reset over before the counter reads were acknowledged", where));
      end

      wait (core_pulse_done);
      forget_after_core_reset();
      repeat (200) @(negedge clk);
      expect_counters_zero($sformatf("%s, during the clear", where));
      wait_core_flush(where);
      expect_empty_flush(where);
      sweep(keys);
      expect_counter(LOOKUPS, 32'd800, $sformatf("LOOKUPS after the %s", where));
    endtask

    // CONTROL still reads 1 after a core reset and still masks the error of a hit beside an
    // uncorrectable way.
    static task automatic control_after_core_reset(string where);
      bit [95:0] keys [$];
      bit [95:0] looked [$];
      int avoid [$];

      expect_control(1'b1, where);
      plant_scrub_bucket(-1, avoid, keys);
      looked = {keys[1], keys[0], keys[1]};
      sweep(looked);
      write_control(1'b0);
      sweep(looked);
      write_control(1'b1);
      sweep(looked);
    endtask

    // Core reset asserted in a cycle where both lanes offer a lookup and show ready, with keys in
    // every bank. The resets above meet ready already low (a CLEAR fills the bank queues, or every key
    // goes to bank 0), so they cannot see a lane that takes a lookup at the edge where the reset
    // takes effect.
    static task automatic core_reset_lanes_ready(int lead_cycles);
      bit [95:0] keys [$];
      bit [2:0] code;
      int unsigned assert_edge;
      int unsigned release_edge;
      int taken [3];
      string where;

      where = $sformatf("core reset with both lanes ready after %0d cycles of lookups", lead_cycles);
      for (int i = 0; i < 8; i++) begin
        keys.push_back(random_key());
        insert_one(keys[i], random_result(), code);
      end
      lookups_over(keys, 50);
      repeat (lead_cycles) @(negedge clk);

      // assert in the first cycle that offers both lanes with both ready
      do begin
        @(negedge clk);
        #0.29;
      end while (!(lkp0_valid && lkp1_valid && lkp0_ready === 1'b1 && lkp1_ready === 1'b1));
      assert_core_reset(assert_edge);

      // Lookups taken before the reset takes effect are dropped with the rest in flight.
      for (int i = 0; i < 3; i++) begin
        @(posedge clk);
        taken[i] = int'(lane_take[0]) + int'(lane_take[1]);
      end
      repeat (2) @(posedge clk);
      @(negedge clk);
      lane_expect0.delete();
      lane_expect1.delete();
      forget_after_core_reset();
      $display("%s: lookups taken at reset edges 1 to 3: %0d %0d %0d", where, taken[0], taken[1], taken[2]);

      // lanes still offering through the clear; the first ready edge must take a lookup
      repeat (5) @(posedge clk);
      #0.17;
      rst_n_level = 1'b1;
      release_edge = edge_count + 1;
      not_ready_until = release_edge + 256;
      watch_first_ready = 1'b1;
      core_pulse_done = 1'b1;
      wait_core_flush(where);
      @(negedge clk);
      if (watch_first_ready) begin
        error($sformatf("%s: no ready edge seen after the clear", where));
      end else if (!first_ready_taken) begin
        error($sformatf("%s: no lookup taken in the first ready cycle although both lanes offer one", where));
      end
      watch_first_ready = 1'b0;
      expect_empty_flush(where);

      // every lookup after the clear misses
      repeat (200) @(negedge clk);
      lanes_quiet();
      sweep(keys);
    endtask

    // Core reset of three cycles while bank 0 takes a lookup every cycle. The lookups in the bank's
    // pipeline must be dropped, so no old response fills a reorder buffer slot after the reset. The
    // lookups that follow run one bank and both lanes through every slot.
    static task automatic short_core_reset();
      bit [95:0] keys [$];
      bit [95:0] repeated [$];
      bit [2:0] code;
      int unsigned assert_edge;
      string where;

      where = "three-cycle core reset";
      for (int i = 0; i < 16; i++) begin
        keys.push_back(key_in_bank(0));
        insert_one(keys[i], random_result(), code);
      end
      lookups_over(keys, 100);
      repeat (200) @(negedge clk);

      @(negedge clk);
      #0.29;
      assert_core_reset(assert_edge);
      repeat (3) @(posedge clk);
      #0.17;
      rst_n_level = 1'b1;
      repeat (2) @(posedge clk);
      @(negedge clk);
      lane_mode[0] = LANE_OFF;
      lane_mode[1] = LANE_OFF;
      lane_expect0.delete();
      lane_expect1.delete();
      not_ready_until = edge_count + 256;
      forget_after_core_reset();
      core_pulse_done = 1'b1;
      wait_core_flush(where);
      expect_empty_flush(where);

      for (int i = 0; i < 5; i++) begin
        repeated = {repeated, keys};
      end
      sweep(repeated);
      first_insert_after_flush(keys[0], where);
      sweep(repeated);
    endtask

    // Register reset alone, asserted once the access to address is under way.
    static task automatic pulse_register_reset(bit [5:0] address, bit write, int cycles, output int next_id);
      access_t access;
      int id;
      access = '0;
      access.address = address;
      access.write = write;
      access.data = 32'h1234_5678;
      reg_enqueue(access, id);
      do begin
        @(negedge reg_clk);
        #0.1;
      end while (!(reg_active && reg_done == id) && reg_done <= id);
      #0.6;
      reg_rst_n_level = 1'b0;
      repeat (cycles) @(posedge reg_clk);
      #0.5;
      reg_rst_n_level = 1'b1;

      // access in the first cycle after the reset
      access = '0;
      access.address = STATUS;
      reg_enqueue(access, next_id);
    endtask

    static task automatic test_reg_reset();
      bit [95:0] dummies [$];
      bit [95:0] trap;
      bit [95:0] key;
      bit [95:0] keys [$];
      bit [95:0] late [$];
      bit [2:0] code;
      bit [31:0] status;
      bit [31:0] data;
      longint offered_start;
      longint accepted_start;
      int id;
      command_t command;
      access_t access;

      // CONTROL set until the first register reset
      write_control(1'b1);

      // An old insert of the trap key stays in a queue slot behind the pointers: slot 60 holds it with
      // result 1, slot 3 of the next lap with result 2. Pointers then rest at 4.
      trap = random_key();
      for (int i = 0; i < 66; i++) begin
        dummies.push_back(random_key());
      end
      for (int slot = 0; slot < 68; slot++) begin
        if (slot == 60) begin
          send_insert(trap, 24'h000001);
        end else if (slot == 67) begin
          send_insert(trap, 24'h000002);
        end else begin
          send_insert(dummies[slot < 60 ? slot : slot - 1], random_result());
        end
      end
      drain();
      keys = dummies;
      keys.push_back(trap);
      sweep(keys);
      pool = keys;
      start_lanes(100, 70);
      repeat (100) @(negedge clk);

      // register reset in the middle of a read, lookups running
      offered_start = offered[0] + offered[1];
      accepted_start = accepted[0] + accepted[1];
      pulse_register_reset(LOOKUPS, 1'b0, 6, id);
      reg_wait_id(id);
      if (reg_aborted_by_id[id % 64]) begin
        error("register access in the first cycle after the register reset was not completed");
      end
      wait_flush_done();
      $display("register reset: %0d of %0d lookups accepted from the reset to the end of the flush",
               accepted[0] + accepted[1] - accepted_start, offered[0] + offered[1] - offered_start);
      if (real'(accepted[0] + accepted[1] - accepted_start)
          < 0.9 * real'(offered[0] + offered[1] - offered_start)) begin
        error("lookups held back by a register reset");
      end
      pushed_count = 16'd0;
      completed_seen = 16'd0;
      expect_control(1'b0, "after a register reset");
      expect_status(8'h00, "register reset with the queue empty");
      expect_counts(16'd0, 16'd0, "after the register reset flush");

      // nothing old runs again
      repeat (2000) @(negedge clk);
      expect_counts(16'd0, 16'd0, "2000 cycles after the register reset");
      lanes_quiet();
      sweep(keys);
      if (held[trap] != 24'h000002) begin
        error("trap key lost from the reference");
      end

      // A clear runs with inserts queued behind it; the register reset lets the clear finish and
      // the queued inserts are discarded. A push while the flush is pending is refused.
      start_lanes(100, 70);
      send_clear();
      for (int i = 0; i < 3; i++) begin
        key = random_key();
        late.push_back(key);
        pool.push_back(key);
        send_insert(key, random_result());
      end
      key = random_key();
      late.push_back(key);
      reg_write_word(KEY0, key[31:0]);
      pulse_register_reset(KEY1, 1'b1, 5, id);
      reg_wait_id(id);
      read_status(status);
      if (!status[BIT_FLUSHING]) begin
        error("STATUS not flushing while a clear runs after a register reset");
      end
      reg_read_word(PUSHED, data);
      if (data[15:0] != 16'd0) begin
        error($sformatf("PUSHED reads %0d after a register reset with the flush still pending", data[15:0]));
      end
      command = '0;
      command.opcode = OP_INSERT;
      push_command(command, 1'b1);
      reg_settle();
      wait_flush_done();
      command = pending[0];
      pending.delete();
      apply_command(command, CODE_CLEARED, 1'b0);
      pushed_count = 16'd0;
      completed_seen = 16'd0;
      expect_status(8'h28, "register reset with a clear running and inserts queued");
      expect_counts(16'd0, 16'd0, "after the second register reset");
      lanes_quiet();
      sweep(keys);
      sweep(late);

      // register reset between the raw write data and its command
      for (int i = 0; i < 4; i++) begin
        reg_write_word(RAW_WDATA0 + 6'(i), $urandom());
      end
      reg_settle();
      pulse_register_reset(RAW_WDATA0 + 6'd3, 1'b0, 4, id);
      reg_wait_id(id);
      wait_flush_done();
      expect_status(8'h00, "register reset between raw data and command");
      expect_counts(16'd0, 16'd0, "after the third register reset");
      start_lanes(100, 70);
      for (int i = 0; i < 6; i++) begin
        key = random_key();
        keys.push_back(key);
        pool.push_back(key);
        insert_one(key, random_result(), code);
      end
      raw_write(raw_address_of(0, 0, 0), '0);
      key = random_key();
      keys.push_back(key);
      insert_one(key, random_result(), code);
      lanes_quiet();
      sweep(keys);

      // cases from the flush model
      register_reset_after_completion();
      register_reset_queue_full();
      for (int delay = 0; delay < 16; delay++) begin
        register_reset_in_core_flush(delay);
      end
      raw_data_after_register_reset();
      for (int writes = 1; writes <= 3; writes++) begin
        raw_data_after_flush(writes);
      end
    endtask

    static task automatic expect_raw_data(bit [127:0] expected, string where);
      bit [31:0] word;
      for (int i = 0; i < 4; i++) begin
        reg_read_word(RAW_RDATA0 + 6'(i), word);
        if (word != expected[32*i +: 32]) begin
          error($sformatf("%s: RAW_RDATA%0d reads %h, expected %h", where, i, word, expected[32*i +: 32]));
        end
      end
    endtask

    // RAW_RDATA holds the last RAW_READ completed since the flush, so it reads 0 after a register
    // reset until a RAW_READ completes, whatever other commands run.
    static task automatic raw_data_after_register_reset();
      bit [13:0] address;
      bit [127:0] data;
      bit [127:0] written;
      string where;

      where = "RAW_RDATA after a register reset";
      clear_one();
      address = raw_address_of(int'($urandom_range(3)), 2 + int'($urandom_range(WAYS - 1)),
                               int'($urandom_range(255)));
      written = {$urandom(), $urandom(), $urandom(), $urandom()} | {4{32'h0000_0001}};
      raw_write(address, written);
      raw_read(address, data);
      if (data != written) begin
        error($sformatf("%s: RAW_READ gave %h after a RAW_WRITE of %h", where, data, written));
      end

      register_reset_pulse(6);
      wait_flush_done();
      pending.delete();
      pushed_count = 16'd0;
      completed_seen = 16'd0;
      expect_raw_data('0, $sformatf("%s, once the flush has ended (reset by the flush)", where));
      written = ~written;
      raw_write(address, written);
      expect_raw_data('0, $sformatf("%s and a RAW_WRITE (only a RAW_READ loads it)", where));
      raw_read(address, data);
      if (data != written) begin
        error($sformatf("%s and a RAW_READ: RAW_RDATA reads %h, expected %h", where, data, written));
      end
    endtask

    // RAW_RDATA reads 0 after a register reset's flush until a RAW_READ completes, even when the
    // engine still holds the data of a read from before the reset. A clear holds the engine while
    // quick raw writes to no memory and a RAW_READ queue behind it, and RAW_RDATA0 is read back to
    // back until the new data shows.
    static task automatic raw_data_after_flush(int quick_writes);
      bit [13:0] old_address;
      bit [13:0] new_address;
      bit [127:0] old_word;
      bit [127:0] new_word;
      bit [31:0] data;
      int polls;
      string where;

      where = $sformatf("RAW_RDATA after a flush, %0d writes before the RAW_READ", quick_writes);
      old_address = raw_address_of(1, 2, 40 + quick_writes);
      new_address = raw_address_of(2, 3, 40 + quick_writes);
      old_word = {$urandom(), $urandom(), $urandom(), 32'hA5A5_0000 | 32'(quick_writes)};
      new_word = {$urandom(), $urandom(), $urandom(), 32'h5A5A_0000 | 32'(quick_writes)};
      clear_one();
      raw_write(old_address, old_word);
      raw_write(new_address, new_word);
      send_raw_read(old_address);
      drain();
      register_reset_pulse(6);
      wait_flush_done();
      pending.delete();
      pushed_count = 16'd0;
      completed_seen = 16'd0;

      send_clear();
      for (int i = 0; i < quick_writes; i++) begin
        send_raw_write(raw_address_of(0, 15, 0), {4{32'hFFFF_FFFF}});
      end
      send_raw_read(new_address);
      reg_settle();
      polls = 0;
      do begin
        reg_read_word(RAW_RDATA0, data);
        if (data != '0 && data != new_word[31:0]) begin
          error($sformatf("%s: RAW_RDATA0 reads %h before the RAW_READ of %h completed", where, data,
                          new_word[31:0]));
          break;
        end
        polls++;
      end while (data != new_word[31:0] && polls < 2000);
      drain();
      expect_raw_data(new_word, where);
    endtask

    static task automatic test_random();
      real start_ns;
      real span_ns;
      int choice;
      bit [95:0] key;
      bit [95:0] keys [$];
      bit [2:0] code;
      bit [127:0] data;
      bit [15:0] count;
      bit [31:0] lookups_before;
      bit [31:0] hits_before;
      longint results_before;
      longint hits_seen_before;

      if (!$value$plusargs("span_us=%f", span_ns)) begin
        span_ns = 15.0;
      end
      span_ns = span_ns * 1000.0;
      read_settled(LOOKUPS, lookups_before);
      read_settled(HITS, hits_before);
      results_before = results_seen;
      hits_seen_before = hits_seen;
      start_lanes(70, 60);
      start_ns = $realtime;
      while ($realtime - start_ns < span_ns) begin
        choice = int'($urandom_range(99));
        if (choice < 55 || held.num() == 0) begin
          key = random_key();
          pool.push_back(key);
          send_insert(key, random_result());
        end else if (choice < 65) begin
          key = pool[$urandom_range(pool.size() - 1)];
          send_insert(key, random_result());
        end else if (choice < 72) begin
          key = random_key();
          pool.push_back(key);
          send_insert(key, random_result());
          finish_last(code);
        end else if (choice < 74) begin
          send_clear();
        end else if (choice < 79) begin
          finish_last(code);
          key = pool[$urandom_range(pool.size() - 1)];
          raw_read(raw_address_of(int'(bank_of(key)), 0, int'(bucket_of(key))), data);
          if (!bucket_parity_ok(data[33:0]) || int'(bucket_count(data[33:0])) != keys_at(place_of(key))) begin
            error($sformatf("bucket word %h, %0d keys held there", data[33:0], keys_at(place_of(key))));
          end
        end else if (choice < 88) begin
          read_completed(count);
          acknowledge(count);
        end else if (choice < 93) begin
          drain();
          expect_counts(pushed_count, pushed_count, "random run");
        end else begin
          lane_load = int'($urandom_range(20, 100));
          pool_percent = int'($urandom_range(0, 100));
        end
      end
      lanes_quiet();
      drain();
      held_keys(keys);
      sweep(keys);
      expect_counter(LOOKUPS, lookups_before + 32'(results_seen - results_before), "LOOKUPS");
      expect_counter(HITS, hits_before + 32'(hits_seen - hits_seen_before), "HITS");
    endtask

  endclass

  // clocks
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
    end
    clk_high_ps = $rtoi(period_ns * 1000.0 + 0.5) / 2;
    clk_low_ps = $rtoi(period_ns * 1000.0 + 0.5) - clk_high_ps;
    forever begin
      #(clk_low_ps * 0.001);
      clk = 1'b1;
      #(clk_high_ps * 0.001);
      clk = 1'b0;
    end
  end

  // The register clock starts at an odd offset so that its edges walk across the core clock.
  initial begin
    reg_clk = 1'b0;
    #1.377;
    forever begin
      #2.0;
      reg_clk = 1'b1;
      #2.0;
      reg_clk = 1'b0;
    end
  end

  // acceptance at the edge
  // A core reset takes effect within four edges after the pin falls, so from the fourth edge that
  // samples the pin low no lane may take a lookup.
  always @(posedge clk) begin
    edge_count++;
    edge_times[edge_count % 8] = $realtime;
    core_reset_edges = rst_n === 1'b0 ? core_reset_edges + 1 : 0;
    if (checking && core_reset_edges >= 4 && (lane_take[0] || lane_take[1])) begin
      bench::error($sformatf("lane %0d took a lookup at edge %0d of a core reset, after the reset took effect",
                             lane_take[0] ? 0 : 1, core_reset_edges));
    end
    if (lane_take[0]) begin
      lane_expect0.push_back(bench::expectation(lane_key[0], lane_tag[0]));
    end
    if (lane_take[1]) begin
      lane_expect1.push_back(bench::expectation(lane_key[1], lane_tag[1]));
    end
  end

  // results, then the next request
  always @(negedge clk) begin
    bit want;
    bit [95:0] key;

    if (checking && $isunknown({lkp0_ready, lkp1_ready, res0_valid, res1_valid})) begin
      bench::error("lane ready or result valid unknown after reset");
    end
    if (checking) begin
      if (res0_valid === 1'b1 && lane_expect0.size() == 0) begin
        bench::error($sformatf("lane 0 result with no lookup outstanding (tag %h)", res0_tag));
      end else if (res0_valid === 1'b1) begin
        bench::check_result(0, lane_expect0.pop_front(), res0_hit, res0_error, res0_result, res0_tag);
      end
      if (res1_valid === 1'b1 && lane_expect1.size() == 0) begin
        bench::error($sformatf("lane 1 result with no lookup outstanding (tag %h)", res1_tag));
      end else if (res1_valid === 1'b1) begin
        bench::check_result(1, lane_expect1.pop_front(), res1_hit, res1_error, res1_result, res1_tag);
      end
    end
    for (int lane = 0; lane < 2; lane++) begin
      if (lane_take[lane] || !lane_valid[lane]) begin
        bench::next_request(lane, want, key);
        lane_valid[lane] = want;
        if (want) begin
          lane_key[lane] = key;
          lane_tag[lane] = lane_tag[lane] + 8'd1;
        end
      end
      if (lane_valid[lane]) begin
        offered[lane]++;
      end
      lane_take[lane] = lane_valid[lane] && (lane == 0 ? lkp0_ready === 1'b1 : lkp1_ready === 1'b1);
      if (lane_take[lane]) begin
        accepted[lane]++;
      end
      stall_cycles[lane] = lane_valid[lane] && !lane_take[lane] ? stall_cycles[lane] + 1 : 0;
      if (checking && stall_cycles[lane] == 2000) begin
        bench::error($sformatf("lane %0d offered a lookup for 2000 cycles without it being taken", lane));
      end
    end

    // core reset window and the first ready cycle after it
    if (checking && edge_count >= not_ready_from && edge_count <= not_ready_until && !not_ready_reported
        && (lkp0_ready !== 1'b0 || lkp1_ready !== 1'b0)) begin
      bench::error($sformatf("lane ready %0d %0d, %0d edges into the core reset's not-ready window", lkp0_ready,
                      lkp1_ready, edge_count - not_ready_from));
      not_ready_reported = 1'b1;
    end
    if (watch_first_ready && (lkp0_ready === 1'b1 || lkp1_ready === 1'b1)) begin
      watch_first_ready = 1'b0;
      first_ready_edge = edge_count;
      first_ready_taken = lane_take[0] || lane_take[1];
    end

    // lane ports
    lkp0_valid = lane_valid[0];
    lkp0_key = lane_key[0];
    lkp0_tag = lane_tag[0];
    lkp1_valid = lane_valid[1];
    lkp1_key = lane_key[1];
    lkp1_tag = lane_tag[1];
  end

  // Reset pins. The wait sits inside the body: a sensitivity list would make these plain
  // combinational copies, with the same scheduling hazard.
  always begin
    @(rst_n_level);
    rst_n = rst_n_level;
  end

  always begin
    @(reg_rst_n_level);
    reg_rst_n = reg_rst_n_level;
  end

  always @(posedge reg_clk) begin
    reg_edge_time = $realtime;
    reg_edge_count++;
  end

  always @(negedge reg_clk) begin
    if (reg_rst_n !== 1'b1) begin
      reg_reset_edges++;
      if (reg_reset_edges == 1) begin
        bench::control_reset();
      end
      if (reg_active) begin
        reg_aborted_by_id[reg_done % 64] = 1'b1;
        reg_done++;
        reg_active = 1'b0;
      end
      reg_req = 1'b0;
      if (checking && reg_reset_edges > 3 && reg_ack === 1'b1) begin
        bench::error("register port acknowledged while its reset was asserted");
      end
      reg_ack_before = 1'b0;
    end else begin
      reg_reset_edges = 0;
      if (checking && $isunknown(reg_ack)) begin
        bench::error("reg_ack unknown after reset");
      end
      if (reg_ack === 1'b1 && checking) begin
        if (reg_ack_before) begin
          bench::error("reg_ack high in two consecutive cycles");
        end else if (reg_active) begin
          if (reg_current.write && reg_current.address == CONTROL) begin
            bench::control_written(reg_current.data[0], reg_edge_time);
          end
          reg_data_by_id[reg_done % 64] = reg_rdata;
          reg_wait_by_id[reg_done % 64] = reg_wait;
          reg_aborted_by_id[reg_done % 64] = 1'b0;
          reg_done++;
          reg_active = 1'b0;
        end else begin
          bench::error("reg_ack with no access outstanding");
        end
      end
      reg_ack_before = reg_ack === 1'b1;
      if (reg_active) begin
        reg_wait++;
        if (reg_wait == 100) begin
          bench::error($sformatf("register access to %h not acknowledged in 100 cycles", reg_current.address));
        end
      end
      if (!reg_active && reg_queue.size() > 0) begin
        reg_current = reg_queue.pop_front();
        reg_active = 1'b1;
        reg_wait = 0;
        reg_req = 1'b1;
        reg_write = reg_current.write;
        reg_addr = reg_current.address;
        reg_wdata = reg_current.data;
        if (reg_current.command) begin
          bench::command_presented(reg_current);
        end
      end else if (!reg_active) begin
        reg_req = 1'b0;
      end
    end
  end

  initial begin
    #1;
    if (!$value$plusargs("watchdog_us=%f", watchdog_us)) begin
      watchdog_us = test_name == "occupancy" ? 600.0 : 300.0;
    end
    #(watchdog_us * 1000.0);
    if (!finished) begin
      finished = 1'b1;
      $display("ERROR %0.3f ns: watchdog expired in test %s", $realtime, test_name);
      $display("BENCH FAIL watchdog expired after %0.0f us", watchdog_us);
      $finish;
    end
  end

  initial begin
    errors = 0;
    checking = 1'b0;
    finished = 1'b0;
    edge_count = 0;
    rst_n_level = 1'b0;
    reg_rst_n_level = 1'b0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    lkp0_valid = 1'b0;
    lkp0_key = '0;
    lkp0_tag = '0;
    lkp1_valid = 1'b0;
    lkp1_key = '0;
    lkp1_tag = '0;
    scan_en = 1'b0;
    scan_in = 16'd0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 6'd0;
    reg_wdata = 32'd0;
    reg_active = 1'b0;
    reg_issued = 0;
    reg_done = 0;
    reg_ack_before = 1'b0;
    reg_reset_edges = 0;
    record_lookups = 1'b0;
    lane_load = 0;
    pool_percent = 0;
    not_ready_from = 32'hFFFF_FFFF;
    not_ready_until = 0;
    core_reset_edges = 0;
    not_ready_reported = 1'b0;
    watch_first_ready = 1'b0;
    first_ready_edge = 0;
    first_ready_taken = 1'b0;
    completed_seen = 16'd0;
    hold_pending = 1'b0;
    control_old = 1'b0;
    control_new = 1'b0;
    control_moving = 1'b0;
    control_blurred = 1'b0;
    control_time = 0.0;
    reg_edge_time = 0.0;
    reg_edge_count = 0;
    for (int i = 0; i < 8; i++) begin
      edge_times[i] = 0.0;
      checked_edge[i] = 0;
      differing_at[i] = 0;
    end
    window_both_lanes = 0;
    obeyed_edge = 0;
    obeyed_set = 1'b0;
    results_seen = 0;
    hits_seen = 0;
    no_space_count = 0;
    overflow_count = 0;
    first_no_space_held = -1;
    first_no_space_offered = -1;
    inserts_offered = 0;
    for (int lane = 0; lane < 2; lane++) begin
      lane_mode[lane] = LANE_OFF;
      lane_valid[lane] = 1'b0;
      lane_key[lane] = '0;
      lane_tag[lane] = 8'(lane * 128);
      lane_take[lane] = 1'b0;
      offered[lane] = 0;
      accepted[lane] = 0;
      stall_cycles[lane] = 0;
    end
    for (int bank = 0; bank < 4; bank++) begin
      latency_max[bank] = 0;
      latency_min[bank] = 1 << 30;
    end
    shadow = new();
    shadow_in_step = 1'b1;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "basic";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("test %s seed %0d clk period %0d ps", test_name, seed, clk_high_ps + clk_low_ps);

    bench::reset_both();
    case (test_name)
      "basic": bench::test_basic();
      "workload": bench::test_workload();
      "latency": bench::test_latency();
      "collide": bench::test_collide();
      "fill8": bench::test_fill8();
      "occupancy": bench::test_occupancy();
      "errors": bench::test_errors();
      "threshold": bench::test_threshold();
      "core_reset": bench::test_core_reset();
      "reg_reset": bench::test_reg_reset();
      "random": bench::test_random();
      default: bench::error($sformatf("unknown test %s", test_name));
    endcase
    bench::finish_run();
  end

endmodule
