diff -ruN a/model/emt_model_pkg.sv b/model/emt_model_pkg.sv
--- a/model/emt_model_pkg.sv
+++ b/model/emt_model_pkg.sv
@@ -240,7 +240,11 @@
     int keys_held;
     int bank_keys [BANKS];
 
+    // CONTROL bit 0
+    bit hit_error_masked;
+
     function new();
+      hit_error_masked = 1'b0;
       for (int b = 0; b < BANKS; b++) begin
         for (int i = 0; i < 256; i++) begin
           indir[b][i] = 32'd0;
@@ -342,7 +346,9 @@
           end
         end
       end
-      outcome.error = !outcome.hit && outcome.uncorrectable;
+      // A hit beside an uncorrectable way keeps the error unless CONTROL masks it. The engine's probe
+      // reads hit before error, so an insert sees the same outcome either way.
+      outcome.error = outcome.uncorrectable && !(outcome.hit && hit_error_masked);
       return outcome;
     endfunction
 
diff -ruN a/tb/emt_tb.sv b/tb/emt_tb.sv
--- a/tb/emt_tb.sv
+++ b/tb/emt_tb.sv
@@ -23,6 +23,7 @@
   localparam bit [5:0] ERR_PARITY = 6'h12;
   localparam bit [5:0] LOOKUPS = 6'h13;
   localparam bit [5:0] HITS = 6'h14;
+  localparam bit [5:0] CONTROL = 6'h15;
 
   // opcodes and result codes
   localparam bit [3:0] OP_INSERT = 4'd1;
@@ -142,6 +143,12 @@
     bit [23:0] result;
   } outcome_t;
 
+  // outcome with CONTROL bit 0 clear and with it set
+  typedef struct packed {
+    outcome_t bit_clear;
+    outcome_t bit_set;
+  } control_outcome_t;
+
   typedef struct packed {
     bit [15:0] number;
     bit [3:0] opcode;
@@ -153,7 +160,7 @@
 
   bit [23:0] held [bit [95:0]];
   int place_keys [int];
-  outcome_t fixed [bit [95:0]];
+  control_outcome_t fixed [bit [95:0]];
   command_t pending [$];
   emt_table_model shadow;
   bit shadow_in_step;
@@ -176,7 +183,7 @@
     bit any;
     bit record;
     bit [2:0] count;
-    outcome_t [3:0] options;
+    control_outcome_t [3:0] options;
   } expect_t;
 
   int lane_mode [2];
@@ -240,6 +247,23 @@
   string fill_paths [12];
   int planted_buckets [$];
 
+  // CONTROL bit 0 as results must obey it: control_old up to the window of the last change, which
+  // starts at control_time, and control_new after it. A register reset blurs the window, because
+  // its synchronizer lets the clear land a few register clock edges after the pin.
+  bit control_old;
+  bit control_new;
+  bit control_moving;
+  bit control_blurred;
+  real control_time;
+  real reg_edge_time;
+  real edge_times [8];
+  int unsigned checked_edge [8];
+  int differing_at [8];
+  int window_checked [6];
+  int window_both_lanes;
+  int unsigned obeyed_edge;
+  bit obeyed_set;
+
   // Reset levels set by the tests. The simulator schedules no logic on writes made inside class
   // methods, so every input of dut is written by a process of this module: the lanes at the end of
   // the falling-edge block, the resets by the two processes after it.
@@ -263,16 +287,127 @@
       return place_keys.exists(place) ? place_keys[place] : 0;
     endfunction
 
-    static function automatic outcome_t outcome_now(bit [95:0] key);
+    static function automatic control_outcome_t either_bit(outcome_t outcome);
+      control_outcome_t both;
+      both.bit_clear = outcome;
+      both.bit_set = outcome;
+      return both;
+    endfunction
+
+    static function automatic control_outcome_t outcome_now(bit [95:0] key);
       outcome_t outcome;
       outcome = '0;
       if (fixed.exists(key)) begin
-        outcome = fixed[key];
+        return fixed[key];
       end else if (held.exists(key)) begin
         outcome.hit = 1'b1;
         outcome.result = held[key];
       end
-      return outcome;
+      return either_bit(outcome);
+    endfunction
+
+    static function automatic void fix(bit [95:0] key, outcome_t bit_clear, outcome_t bit_set);
+      fixed[key].bit_clear = bit_clear;
+      fixed[key].bit_set = bit_set;
+    endfunction
+
+    // Hit beside an uncorrectable way: the error shows unless CONTROL masks it.
+    static function automatic void fix_scrub_hit(bit [95:0] key, bit [23:0] result);
+      outcome_t outcome;
+      outcome.hit = 1'b1;
+      outcome.error = 1'b1;
+      outcome.result = result;
+      fixed[key].bit_clear = outcome;
+      outcome.error = 1'b0;
+      fixed[key].bit_set = outcome;
+    endfunction
+
+    // clk edges after the moment, among the last eight
+    static function automatic int edges_after(real moment);
+      int count;
+      count = 0;
+      for (int k = 0; k < 8; k++) begin
+        if (edge_times[(edge_count - 32'(k)) % 8] > moment) begin
+          count++;
+        end
+      end
+      return count;
+    endfunction
+
+    // Values of CONTROL bit 0 that a result registered at the latest clk edge may obey. A write lands
+    // at the register clock edge that acknowledges it, and the two-flop synchronizer gives the old
+    // value to the first two clk edges after it, either to the third, the new one from the fourth.
+    static function automatic void control_allows(output bit may_clear, output bit may_set,
+                                                  output int position);
+      position = 8;
+      if (control_moving) begin
+        position = edges_after(control_time);
+        if (position >= 8) begin
+          control_moving = 1'b0;
+          control_old = control_new;
+        end
+      end
+      if (!control_moving) begin
+        may_clear = !control_old;
+        may_set = control_old;
+      end else if (position >= 4) begin
+        may_clear = !control_new;
+        may_set = control_new;
+      end else if (position == 3 || control_blurred) begin
+        may_clear = 1'b1;
+        may_set = 1'b1;
+      end else begin
+        may_clear = !control_old;
+        may_set = control_old;
+      end
+    endfunction
+
+    // Results whose outcome depends on CONTROL, counted by their clk edge after the last write. Those
+    // judged before the bench saw the write's acknowledge are counted when it does.
+    static function automatic void count_differing(int position);
+      int slot;
+      slot = int'(edge_count % 8);
+      if (checked_edge[slot] != edge_count) begin
+        checked_edge[slot] = edge_count;
+        differing_at[slot] = 0;
+      end
+      differing_at[slot]++;
+      if (control_moving && !control_blurred) begin
+        window_checked[position < 5 ? position : 5]++;
+      end
+    endfunction
+
+    static function automatic void control_written(bit value, real moment);
+      bit may_clear;
+      bit may_set;
+      int position;
+      int after;
+      int slot;
+      control_allows(may_clear, may_set, position);
+      if (control_moving) begin
+        control_old = control_new;
+      end
+      after = edges_after(moment);
+      for (int k = 0; k < after; k++) begin
+        slot = int'((edge_count - 32'(k)) % 8);
+        if (checked_edge[slot] == edge_count - 32'(k)) begin
+          window_checked[after - k < 5 ? after - k : 5] += differing_at[slot];
+        end
+      end
+      control_new = value;
+      control_time = moment;
+      control_moving = 1'b1;
+      control_blurred = 1'b0;
+    endfunction
+
+    static function automatic void control_reset();
+      if (control_moving) begin
+        control_old = control_old | control_new;
+      end
+      control_new = 1'b0;
+      control_time = $realtime + 16.0;
+      control_moving = 1'b1;
+      control_blurred = 1'b1;
     endfunction
 
     static function automatic bit covers(bit [15:0] count, bit [15:0] number);
@@ -451,7 +586,7 @@
       end
     endfunction
 
-    static function automatic expect_t add_option(expect_t entry, outcome_t outcome);
+    static function automatic expect_t add_option(expect_t entry, control_outcome_t outcome);
       for (int i = 0; i < int'(entry.count); i++) begin
         if (entry.options[i] == outcome) begin
           return entry;
@@ -482,11 +617,11 @@
               outcome = '0;
               outcome.hit = 1'b1;
               outcome.result = pending[i].result;
-              entry = add_option(entry, outcome);
+              entry = add_option(entry, either_bit(outcome));
             end
           end
           OP_CLEAR: begin
-            entry = add_option(entry, '0);
+            entry = add_option(entry, either_bit('0));
           end
           OP_RAW_WRITE: begin
             if (raw_touches(pending[i], key)) begin
@@ -517,6 +652,11 @@
       bit found;
       int bank;
       int latency;
+      bit may_clear;
+      bit may_set;
+      int position;
+      outcome_t wanted;
+      string where;
 
       results_seen++;
       if (hit) begin
@@ -550,16 +690,36 @@
       if (entry.any) begin
         return;
       end
+      control_allows(may_clear, may_set, position);
+      if (entry.count == 3'd1 && entry.options[0].bit_clear != entry.options[0].bit_set) begin
+        count_differing(position);
+      end
       found = 1'b0;
       for (int i = 0; i < int'(entry.count); i++) begin
-        if (entry.options[i] == got) begin
+        if ((may_clear && entry.options[i].bit_clear == got) || (may_set && entry.options[i].bit_set == got)) begin
           found = 1'b1;
         end
       end
+
+      // both lanes switch at the same edge
+      if (found && entry.count == 3'd1 && entry.options[0].bit_clear != entry.options[0].bit_set) begin
+        if (obeyed_edge == edge_count && obeyed_set != (got == entry.options[0].bit_set)) begin
+          error($sformatf("lanes obey different CONTROL values in the results of clk edge %0d", edge_count));
+        end
+        if (obeyed_edge == edge_count && control_moving && position == 3) begin
+          window_both_lanes++;
+        end
+        obeyed_edge = edge_count;
+        obeyed_set = got == entry.options[0].bit_set;
+      end
       if (!found) begin
+        wanted = may_clear ? entry.options[0].bit_clear : entry.options[0].bit_set;
+        where = entry.count > 1 ? " or a pending change" : "";
+        if (control_moving) begin
+          where = $sformatf("%s, clk edge %0d after a CONTROL write", where, position);
+        end
         error($sformatf("lane %0d key %h tag %h: hit %0d error %0d result %h, expected hit %0d error %0d result %h%s",
-                        lane, entry.key, tag, hit, err, result, entry.options[0].hit, entry.options[0].error,
-                        entry.options[0].result, entry.count > 1 ? " or a pending change" : ""));
+                        lane, entry.key, tag, hit, err, result, wanted.hit, wanted.error, wanted.result, where));
       end
     endfunction
 
@@ -862,6 +1022,25 @@
       reg_read_word(STATUS, status);
     endtask
 
+    static task automatic expect_control(bit value, string where);
+      bit [31:0] data;
+      reg_read_word(CONTROL, data);
+      if (data != {31'd0, value}) begin
+        error($sformatf("%s: CONTROL reads %h, expected %h", where, data, {31'd0, value}));
+      end
+    endtask
+
+    // Bit 0 as given, random bits above it, which must read 0.
+    static task automatic write_control(bit value);
+      bit [31:0] data;
+      string where;
+      data = $urandom();
+      data[0] = value;
+      where = $sformatf("after writing %h", data);
+      reg_write_word(CONTROL, data);
+      expect_control(value, where);
+    endtask
+
     static task automatic clear_status();
       reg_write_word(STATUS, 32'h0000_00FF);
       reg_settle();
@@ -1134,6 +1313,9 @@
       bit [31:0] data;
       bit [31:0] written;
       bit [31:0] status;
+      bit [31:0] control_words [$];
+      bit [5:0] near_control [$];
+      string where;
       bit [95:0] keys [$];
       bit [95:0] key;
       bit [2:0] code;
@@ -1158,6 +1340,7 @@
 
       // idle after reset
       expect_counts(16'd0, 16'd0, "after reset");
+      expect_control(1'b0, "after reset");
       read_status(status);
       if (status[7:0] != 8'd0 || status[BIT_FLUSHING] || status[22:16] != 7'(QUEUE_ENTRIES)) begin
         error($sformatf("STATUS after reset %h, expected no sticky bit, not flushing, %0d free entries", status,
@@ -1165,6 +1348,8 @@
       end
 
       // register round trips
+      control_words = {32'hFFFF_FFFF, 32'hFFFF_FFFE, 32'h0000_0001, 32'h8000_0000, 32'($urandom()) | 32'd1};
+      near_control = {HITS, 6'h17, ERR_UNCORRECTABLE, 6'h1D, RAW_WDATA0 + 6'd1, 6'h35};
       for (int i = 0; i < 3; i++) begin
         written = $urandom();
         reg_write_word(KEY0 + 6'(i), written);
@@ -1185,12 +1370,27 @@
       if (data != 32'd0) begin
         error($sformatf("CMD reads %h", data));
       end
-      reg_write_word(6'h15, 32'hFFFF_FFFF);
+      foreach (control_words[i]) begin
+        where = $sformatf("after writing %h", control_words[i]);
+        reg_write_word(CONTROL, control_words[i]);
+        expect_control(control_words[i][0], where);
+      end
+      foreach (near_control[i]) begin
+        reg_write_word(near_control[i], 32'd0);
+        reg_read_word(near_control[i], data);
+        if (!(near_control[i] inside {HITS, ERR_UNCORRECTABLE}) && data != 32'd0) begin
+          error($sformatf("address %h reads %h with CONTROL set", near_control[i], data));
+        end
+      end
+      expect_control(1'b1, "after writes of 0 to neighbouring addresses");
+      reg_write_word(CONTROL, 32'd0);
+      reg_write_word(6'h16, 32'hFFFF_FFFF);
       reg_write_word(6'h3F, 32'hA5A5_A5A5);
       reg_write_word(PUSHED, 32'hFFFF_FFFF);
-      reg_read_word(6'h15, data);
+      expect_control(1'b0, "after writes of ones to other addresses");
+      reg_read_word(6'h16, data);
       if (data != 32'd0) begin
-        error($sformatf("unused address 15 reads %h", data));
+        error($sformatf("unused address 16 reads %h", data));
       end
       reg_read_word(6'h3F, data);
       if (data != 32'd0) begin
@@ -1987,6 +2187,118 @@
       end
     endtask
 
+    // Two keys in an empty bucket outside the bank given and the places to avoid, the way of the first
+    // given a double error by raw write, so that the second hits beside an uncorrectable way.
+    static task automatic plant_scrub_bucket(int other_than_bank, int avoid [$], output bit [95:0] keys [$]);
+      int places [$];
+      bit [2:0] code;
+      bit found;
+      int row;
+      int way;
+      bit [33:0] bucket_word;
+      int indir_index;
+      bit [31:0] indir_word;
+      bit [127:0] slot;
+      outcome_t error_miss;
+
+      do begin
+        places.delete();
+        places.push_back(int'($urandom_range(1023)));
+      end while (keys_at(places[0]) != 0 || places[0] / 256 == other_than_bank || places[0] inside {avoid});
+      keys_for_places(places, 2);
+      keys = place_pool[places[0]];
+      foreach (keys[i]) begin
+        insert_one(keys[i], random_result(), code);
+      end
+      locate(keys[0], found, row, way, bucket_word, indir_index, indir_word);
+      if (!found) begin
+        error($sformatf("key %h not found through its bucket", keys[0]));
+        return;
+      end
+      raw_read(raw_address_of(places[0] / 256, 2 + way, row), slot);
+      slot[9] = ~slot[9];
+      slot[70] = ~slot[70];
+      raw_write(raw_address_of(places[0] / 256, 2 + way, row), slot);
+      error_miss = '0;
+      error_miss.error = 1'b1;
+      fixed[keys[0]] = either_bit(error_miss);
+      fix_scrub_hit(keys[1], held[keys[1]]);
+    endtask
+
+    // CONTROL written while both lanes look up keys that hit beside an uncorrectable way, with a
+    // result almost every cycle. A random wait before each write moves its phase against clk.
+    static task automatic control_under_lookups(bit [95:0] hits [$], int writes);
+      bit value;
+      for (int i = 0; i < 6; i++) begin
+        window_checked[i] = 0;
+      end
+      window_both_lanes = 0;
+      pool = hits;
+      start_lanes(100, 100);
+      repeat (40) @(negedge clk);
+      value = 1'b0;
+      for (int i = 0; i < writes; i++) begin
+        value = !value;
+        repeat ($urandom_range(1, 4)) @(negedge reg_clk);
+        write_control(value);
+        repeat ($urandom_range(8, 16)) @(negedge clk);
+      end
+      lanes_quiet();
+      if (value) begin
+        write_control(1'b0);
+      end
+      $display("CONTROL written %0d times under lookups: %0d %0d %0d %0d %0d results at clk edges 1 to 5 after a write, %0d pairs of lanes at edge 3",
+               writes, window_checked[1], window_checked[2], window_checked[3], window_checked[4],
+               window_checked[5], window_both_lanes);
+      if (window_checked[1] == 0 || window_checked[2] == 0 || window_checked[4] == 0 || window_both_lanes == 0) begin
+        error("CONTROL writes under lookups met no result at clk edge 1, 2 or 4 after a write, or no two lanes at edge 3");
+      end
+    endtask
+
+    // Keys 1 to 3 of keys hit beside the uncorrectable way of key 0, and a planted bucket in another
+    // bank gives one more such key, so that both lanes can meet one in the same cycle. CONTROL bit 0
+    // set masks their error and nothing else, the counters included. The engine still rewrites such
+    // a key, and a register reset clears the bit.
+    static task automatic control_cases(bit [95:0] keys [$], bit [95:0] looked [$], int places [$]);
+      bit [95:0] hits [$];
+      bit [95:0] other [$];
+      bit [23:0] result;
+      bit [2:0] code;
+
+      for (int i = 1; i < 4; i++) begin
+        hits.push_back(keys[i]);
+        looked.push_back(keys[i]);
+      end
+      plant_scrub_bucket(int'(bank_of(keys[0])), places, other);
+      hits.push_back(other[1]);
+      looked = {looked, other};
+      write_control(1'b1);
+      counted_lookups(looked, "CONTROL set");
+      write_control(1'b0);
+      counted_lookups(looked, "CONTROL cleared");
+      control_under_lookups(hits, 24);
+
+      // rewrite beside the damaged way
+      result = random_result();
+      insert_one(keys[1], result, code);
+      if (code != CODE_UPDATED) begin
+        error($sformatf("rewrite of a key beside an uncorrectable way gave code %0d", code));
+      end
+      fix_scrub_hit(keys[1], result);
+      counted_lookups(looked, "a rewrite beside an uncorrectable way");
+
+      // register reset with the bit set
+      write_control(1'b1);
+      lanes_quiet();
+      register_reset_pulse(3);
+      wait_flush_done();
+      pushed_count = 16'd0;
+      completed_seen = 16'd0;
+      expect_control(1'b0, "after a register reset");
+      counted_lookups(looked, "a register reset with CONTROL set");
+      expect_status(8'h00, "register reset in the errors run");
+    endtask
+
     static task automatic test_errors();
       int places [$];
       int place;
@@ -2041,22 +2353,25 @@
             slot[5] = ~slot[5];
             slot[77] = ~slot[77];
             raw_write(raw_address_of(bank, 2 + way, row), slot);
-            fixed[key] = error_miss;
-            fixed[place_pool[place][5]] = error_miss;
+            fixed[key] = either_bit(error_miss);
+            fixed[place_pool[place][5]] = either_bit(error_miss);
+            for (int i = 1; i < 4; i++) begin
+              fix_scrub_hit(keys[i], held[keys[i]]);
+            end
           end
           2: begin
             raw_write(raw_address_of(bank, 0, place % 256), {94'd0, bucket_word ^ (34'd1 << 33)});
             foreach (keys[i]) begin
-              fixed[keys[i]] = error_miss;
+              fixed[keys[i]] = either_bit(error_miss);
             end
-            fixed[place_pool[place][5]] = error_miss;
+            fixed[place_pool[place][5]] = either_bit(error_miss);
           end
           default: begin
             raw_write(raw_address_of(bank, 1, indir_index), {96'd0, indir_word ^ (32'd1 << (8 + way))});
             foreach (keys[i]) begin
-              fixed[keys[i]] = error_miss;
+              fixed[keys[i]] = either_bit(error_miss);
             end
-            fixed[place_pool[place][5]] = error_miss;
+            fixed[place_pool[place][5]] = either_bit(error_miss);
           end
         endcase
 
@@ -2068,11 +2383,14 @@
         looked.push_back(place_pool[place][5]);
         looked.push_back(key);
         counted_lookups(looked, injection_name(injection));
+        if (injection == 1) begin
+          control_cases(keys, looked, places);
+        end
 
         // a colliding insert into the damaged bucket
         if (injection > 0) begin
           bad_places[place] = 1'b1;
-          fixed[place_pool[place][4]] = error_miss;
+          fixed[place_pool[place][4]] = either_bit(error_miss);
         end
         insert_one(place_pool[place][4], random_result(), code);
         expect_status(injection > 0 ? 8'h04 : 8'h00, injection_name(injection));
@@ -2123,14 +2441,19 @@
       return bucket;
     endfunction
 
+    // The model's outcome with CONTROL bit 0 clear and with it set.
     static function automatic void expect_model(bit [95:0] key);
       lookup_t detail;
-      outcome_t outcome;
-      detail = shadow.lookup_detail(key);
-      outcome.hit = detail.hit;
-      outcome.error = detail.error;
-      outcome.result = detail.result;
-      fixed[key] = outcome;
+      outcome_t outcome [2];
+      for (int value = 0; value < 2; value++) begin
+        shadow.hit_error_masked = value[0];
+        detail = shadow.lookup_detail(key);
+        outcome[value].hit = detail.hit;
+        outcome[value].error = detail.error;
+        outcome[value].result = detail.result;
+      end
+      shadow.hit_error_masked = 1'b0;
+      fix(key, outcome[0], outcome[1]);
     endfunction
 
     // Full collision vectors, one bucket per nibble offset. At width 4 every tag has a group, so the
@@ -2181,8 +2504,9 @@
     endtask
 
     // Eight width-0 buckets, each with a full row of four keys. Every stored bit of every way is
-    // flipped once, eight slots at a time. Then one way of each row gets a double error, and last one
-    // damaged way of each row is left out of its group's mask.
+    // flipped once, eight slots at a time. Then one way of each row gets a double error, first with
+    // CONTROL bit 0 clear and again with it set, and last, with the bit still set, one damaged way of
+    // each row is left out of its group's mask.
     static task automatic planted_slots();
       bit [95:0] keys [$];
       bit [127:0] clean [32];
@@ -2192,6 +2516,7 @@
       int buckets [8];
       int e;
       int w;
+      int pass;
       string where;
 
       for (e = 0; e < 8; e++) begin
@@ -2206,7 +2531,11 @@
         end
       end
 
-      for (int pass = 0; pass < 18; pass++) begin
+      for (int step = 0; step < 19; step++) begin
+        pass = step < 17 ? step : step - 1;
+        if (step == 17) begin
+          write_control(1'b1);
+        end
         for (int i = 0; i < 32; i++) begin
           e = i / 4;
           w = i % 4;
@@ -2246,8 +2575,12 @@
         end else begin
           where = pass == 16 ? "double errors" : "damaged ways outside the mask";
         end
+        if (step >= 17) begin
+          where = {where, " with CONTROL set"};
+        end
         counted_lookups(keys, where);
       end
+      write_control(1'b0);
     endtask
 
     static task automatic test_threshold();
@@ -2826,6 +3159,8 @@
       int id;
       access_t access;
 
+      // CONTROL bit 0 set, which no core reset clears, until the register resets below
+      write_control(1'b1);
       for (int i = 0; i < 24; i++) begin
         key = random_key();
         keys.push_back(key);
@@ -2919,12 +3254,14 @@
       start_lanes(100, 60);
       repeat (300) @(negedge clk);
       lanes_quiet();
+      control_after_core_reset("after the first core reset");
 
       // cases from the flush model
       core_reset_queue_full();
       for (int delay = 0; delay <= 60; delay += 10) begin
         core_reset_in_collision(delay);
       end
+      expect_control(1'b1, "after eight more core resets");
       for (int delay = 16; delay <= 40; delay++) begin
         core_reset_in_register_flush(delay);
       end
@@ -2934,6 +3271,23 @@
       end
     endtask
 
+    // CONTROL still reads 1 after a core reset and still masks the error of a hit beside an
+    // uncorrectable way.
+    static task automatic control_after_core_reset(string where);
+      bit [95:0] keys [$];
+      bit [95:0] looked [$];
+      int avoid [$];
+
+      expect_control(1'b1, where);
+      plant_scrub_bucket(-1, avoid, keys);
+      looked = {keys[1], keys[0], keys[1]};
+      sweep(looked);
+      write_control(1'b0);
+      sweep(looked);
+      write_control(1'b1);
+      sweep(looked);
+    endtask
+
     // Core reset asserted in a cycle where both lanes offer a lookup and show ready, with keys in
     // every bank. The resets above meet ready already low (a CLEAR fills the bank queues, or every key
     // goes to bank 0), so they cannot see a lane that takes a lookup at the edge where the reset
@@ -3081,6 +3435,9 @@
       command_t command;
       access_t access;
 
+      // CONTROL set until the first register reset
+      write_control(1'b1);
+
       // An old insert of the trap key stays in a queue slot behind the pointers: slot 60 holds it with
       // result 1, slot 3 of the next lap with result 2. Pointers then rest at 4.
       trap = random_key();
@@ -3121,6 +3478,7 @@
       end
       pushed_count = 16'd0;
       completed_seen = 16'd0;
+      expect_control(1'b0, "after a register reset");
       expect_status(8'h00, "register reset with the queue empty");
       expect_counts(16'd0, 16'd0, "after the register reset flush");
 
@@ -3305,6 +3663,7 @@
   // samples the pin low no lane may take a lookup.
   always @(posedge clk) begin
     edge_count++;
+    edge_times[edge_count % 8] = $realtime;
     core_reset_edges = rst_n === 1'b0 ? core_reset_edges + 1 : 0;
     if (checking && core_reset_edges >= 4 && (lane_take[0] || lane_take[1])) begin
       bench::error($sformatf("lane %0d took a lookup at edge %0d of a core reset, after the reset took effect",
@@ -3394,9 +3753,16 @@
     reg_rst_n = reg_rst_n_level;
   end
 
+  always @(posedge reg_clk) begin
+    reg_edge_time = $realtime;
+  end
+
   always @(negedge reg_clk) begin
     if (reg_rst_n !== 1'b1) begin
       reg_reset_edges++;
+      if (reg_reset_edges == 1) begin
+        bench::control_reset();
+      end
       if (reg_active) begin
         reg_aborted_by_id[reg_done % 64] = 1'b1;
         reg_done++;
@@ -3416,6 +3782,9 @@
         if (reg_ack_before) begin
           bench::error("reg_ack high in two consecutive cycles");
         end else if (reg_active) begin
+          if (reg_current.write && reg_current.address == CONTROL) begin
+            bench::control_written(reg_current.data[0], reg_edge_time);
+          end
           reg_data_by_id[reg_done % 64] = reg_rdata;
           reg_aborted_by_id[reg_done % 64] = 1'b0;
           reg_done++;
@@ -3500,6 +3869,20 @@
     first_ready_taken = 1'b0;
     completed_seen = 16'd0;
     hold_pending = 1'b0;
+    control_old = 1'b0;
+    control_new = 1'b0;
+    control_moving = 1'b0;
+    control_blurred = 1'b0;
+    control_time = 0.0;
+    reg_edge_time = 0.0;
+    for (int i = 0; i < 8; i++) begin
+      edge_times[i] = 0.0;
+      checked_edge[i] = 0;
+      differing_at[i] = 0;
+    end
+    window_both_lanes = 0;
+    obeyed_edge = 0;
+    obeyed_set = 1'b0;
     results_seen = 0;
     hits_seen = 0;
     no_space_count = 0;
