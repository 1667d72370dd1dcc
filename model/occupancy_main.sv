// Table occupancy under uniform random keys, measured on the reference model
module occupancy_main;

  import emt_pkg::*;
  import emt_model_pkg::*;

  localparam int OFFERED = 4096;
  localparam int SEEDS = 16;

  logic [63:0] state;

  function automatic logic [63:0] next_random(logic [63:0] value);
    logic [63:0] mixed;
    mixed = value ^ (value << 13);
    mixed = mixed ^ (mixed >> 7);
    mixed = mixed ^ (mixed << 17);
    return mixed;
  endfunction

  initial begin
    emt_table_model table_model;
    logic [95:0] keys [OFFERED];
    logic [23:0] results [OFFERED];
    logic [2:0] codes [OFFERED];
    bit seen [logic [95:0]];
    int first_refusal_held;
    int first_refusal_offered;
    int overflow_count;
    int no_space_count;
    int mismatches;
    int held_total;
    int refusal_total;
    int refusal_seeds;
    logic hit;
    logic [23:0] result;

    $display("WAYS %0d, %0d distinct uniform keys offered per seed", WAYS, OFFERED);
    $display("seed  held  first_refusal_held  first_refusal_offered  overflow  no_space");
    held_total = 0;
    refusal_total = 0;
    refusal_seeds = 0;
    mismatches = 0;
    table_model = new();

    for (int seed = 1; seed <= SEEDS; seed++) begin
      table_model.clear();
      seen.delete();
      state = 64'h9E3779B97F4A7C15 * 64'(seed);
      first_refusal_held = -1;
      first_refusal_offered = -1;
      overflow_count = 0;
      no_space_count = 0;

      // offer every key once
      for (int i = 0; i < OFFERED; i++) begin
        do begin
          state = next_random(state);
          keys[i][63:0] = state;
          state = next_random(state);
          keys[i][95:64] = state[31:0];
        end while (seen.exists(keys[i]));
        seen[keys[i]] = 1'b1;
        results[i] = 24'(i + 1);
        codes[i] = table_model.insert(keys[i], results[i]);
        if (codes[i] == RES_OVERFLOW) begin
          overflow_count++;
        end
        if (codes[i] == RES_NO_SPACE) begin
          no_space_count++;
          if (first_refusal_held < 0) begin
            first_refusal_held = table_model.keys_held;
            first_refusal_offered = i + 1;
          end
        end
      end

      // every held key hits with its result, every refused key misses
      for (int i = 0; i < OFFERED; i++) begin
        table_model.lookup(keys[i], hit, result);
        if (codes[i] == RES_INSERTED && (!hit || result != results[i])) begin
          mismatches++;
        end
        if (codes[i] != RES_INSERTED && hit) begin
          mismatches++;
        end
      end

      $display("%4d  %4d  %18d  %21d  %8d  %8d", seed, table_model.keys_held, first_refusal_held,
               first_refusal_offered, overflow_count, no_space_count);
      held_total += table_model.keys_held;
      if (first_refusal_held >= 0) begin
        refusal_total += first_refusal_held;
        refusal_seeds++;
      end
    end

    $display("mean held %0.1f of %0d (%0.1f%%)", real'(held_total) / SEEDS, OFFERED,
             100.0 * real'(held_total) / SEEDS / OFFERED);
    if (refusal_seeds > 0) begin
      $display("mean held at first no-space refusal %0.1f (%0d of %0d seeds refused)",
               real'(refusal_total) / refusal_seeds, refusal_seeds, SEEDS);
    end
    $display("lookup mismatches %0d", mismatches);
    if (mismatches != 0) begin
      $fatal(1, "model lookups disagree with its inserts");
    end
    $finish;
  end

endmodule
