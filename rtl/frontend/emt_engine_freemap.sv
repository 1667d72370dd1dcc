// Free indirection words and free key ways of every bank, a set bit meaning free. Each bank's maps
// turn as a ring of eight 32-row chunks, one step a cycle while the engine uses them, and every read,
// write and search works on the chunk in the window. A search waits for chunk 0 and then takes one
// chunk a step, and a write waits until its row's chunk comes round.
module emt_engine_freemap
  import emt_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  clear,
  input  logic [1:0]            bank,

  // free ways of one row, valid while its chunk is in the window
  input  logic                  read_valid,
  input  logic [7:0]            read_row,
  output logic                  read_aligned,
  output logic [WAYS-1:0]       read_ways,

  // ways of one row taken at once, only while its chunk is in the window
  input  logic                  take_valid,
  input  logic [7:0]            take_row,
  input  logic [WAYS-1:0]       take_ways,

  // ways of one row freed, held until its chunk comes round
  input  logic                  free_valid,
  input  logic [7:0]            free_row,
  input  logic [WAYS-1:0]       free_ways_set,
  output logic                  free_ready,
  output logic                  free_busy,

  // a run of words taken or freed over one turn of the ring
  input  logic                  run_write_valid,
  input  logic                  run_write_free,
  input  logic [7:0]            run_write_base,
  input  logic [2:0]            run_write_length,
  output logic                  run_write_busy,

  // row search, which also takes the lowest free ways of the row it finds
  input  logic                  row_search_start,
  input  logic [2:0]            row_search_size,
  output logic                  row_done,
  output logic                  row_found,
  output logic [7:0]            row_index,
  output logic [WAYS-1:0]       row_ways,

  // run search for every length, entry k for k + 1 words
  input  logic                  run_search_start,
  output logic                  run_searching,
  output logic [3:0]            run_found,
  output logic [3:0][7:0]       run_base
);

  localparam int CHUNKS = 8;
  localparam int CHUNK = 32;
  localparam int CARRY = 3;

  logic [BANKS-1:0][CHUNKS-1:0][CHUNK-1:0][WAYS-1:0] free_ways;
  logic [BANKS-1:0][CHUNKS-1:0][CHUNK-1:0]           free_words;
  logic [2:0]                                        phase;
  logic [BANKS-1:0]                                  bank_select;
  logic [BANKS-1:0]                                  window_bank;
  logic                                              wipe;
  logic                                              ring_enable;
  logic                                              ring_clock;
  logic                                              run_write_enable;
  logic                                              run_write_clock;

  logic [CHUNK-1:0][WAYS-1:0]                        window_ways;
  logic [CHUNK-1:0]                                  window_words;
  logic [CHUNK-1:0][WAYS-1:0]                        next_ways;
  logic [CHUNK-1:0]                                  next_words;

  // pending release
  logic                                              free_pending;
  logic [7:0]                                        free_pending_row;
  logic [WAYS-1:0]                                   free_pending_ways;
  logic                                              free_now;

  // row search
  logic                                              row_active;
  logic                                              row_begun;
  logic                                              row_scan;
  logic [CHUNK-1:0]                                  row_request;
  logic                                              row_hit;
  logic [4:0]                                        row_low;
  logic [CHUNK-1:0]                                  row_first;
  logic [CHUNK-1:0][WAYS-1:0]                        picked_ways;
  logic [WAYS-1:0]                                   hit_ways;
  logic [WAYS:0]                                     size_select;
  logic [WAYS:0]                                     free_at_least;
  logic [WAYS-1:0][WAYS:0]                           free_below;

  // run search
  logic                                              run_active;
  logic                                              run_begun;
  logic                                              run_scan;
  logic [CARRY-1:0]                                  run_carry;
  logic [CHUNK+CARRY-1:0]                            run_words;
  logic [3:0][CHUNK-1:0]                             run_request;
  logic [3:0]                                        run_hit;
  logic [3:0][4:0]                                   run_low;
  logic [3:0][7:0]                                   run_end;

  // run write
  logic [3:0]                                        run_write_left;
  logic                                              run_write_value;
  logic [3:0][7:0]                                   run_write_word;
  logic [3:0]                                        run_write_live;
  logic [CHUNK-1:0]                                  run_write_mask;

  // index of a one-hot chunk position
  function automatic logic [4:0] chunk_index(input logic [CHUNK-1:0] one_hot);
    logic [4:0] index;
    index = '0;
    for (int i = 0; i < CHUNK; i++) begin
      if (one_hot[i]) begin
        index = index | 5'(i);
      end
    end
    return index;
  endfunction

  // index of a one-hot bank
  function automatic logic [1:0] bank_index(input logic [BANKS-1:0] one_hot);
    logic [1:0] index;
    index = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (one_hot[b]) begin
        index = index | 2'(b);
      end
    end
    return index;
  endfunction

  // lowest set bit as found and index, by halves in five steps
  function automatic logic [5:0] lowest_set(input logic [CHUNK-1:0] request);
    logic [CHUNK-1:0]      any;
    logic [CHUNK-1:0][4:0] index;
    any = request;
    index = '0;
    for (int level = 0; level < 5; level++) begin
      for (int i = 0; i < (CHUNK >> (level + 1)); i++) begin
        if (any[2*i]) begin
          index[i] = index[2*i];
        end else begin
          index[i] = index[2*i + 1] | 5'(1 << level);
        end
        any[i] = any[2*i] || any[2*i + 1];
      end
    end
    return {any[0], index[0]};
  endfunction

  // The window is a copy of the command's bank, loaded from the chunk that enters it, so that
  // no bank select lies on the search and write paths. The bank is taken one-hot a cycle late,
  // and the copy is right two cycles after a change, long before a command's first map access.
  // Only the bank whose chunk the copy holds takes it back.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_select <= '0;
      window_bank <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        bank_select[b] <= bank == 2'(b);
      end
      window_bank <= bank_select;
    end
  end

  always_ff @(posedge ring_clock) begin
    window_ways <= '0;
    window_words <= '0;
    for (int b = 0; b < BANKS; b++) begin
      if (bank_select[b]) begin
        window_ways <= free_ways[b][1];
        window_words <= free_words[b][1];
      end
    end
  end

  assign wipe = !rst_n || clear;

  assign read_aligned = read_row[7:5] == phase;
  assign read_ways = window_ways[read_row[4:0]];

  // release, applied as its row passes the window
  assign free_now = free_pending && free_pending_row[7:5] == phase;
  assign free_ready = !free_pending;
  assign free_busy = free_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_pending <= 1'b0;
    end else if (free_valid && free_ready) begin
      free_pending <= 1'b1;
    end else if (free_now) begin
      free_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (free_valid && free_ready) begin
      free_pending_row <= free_row;
      free_pending_ways <= free_ways_set;
    end
  end

  // rows of the window with enough free ways
  assign row_scan = row_active && (row_begun || phase == '0);

  // The size is held one-hot from the start, off the paths through every row.
  always_ff @(posedge clk) begin
    if (row_search_start) begin
      for (int n = 0; n <= WAYS; n++) begin
        size_select[n] <= row_search_size == 3'(n);
      end
    end
  end

  always_comb begin
    for (int r = 0; r < CHUNK; r++) begin
      free_at_least = '0;
      free_at_least[0] = 1'b1;
      for (int w = 0; w < WAYS; w++) begin
        free_below[w] = free_at_least;
        if (window_ways[r][w]) begin
          free_at_least = {free_at_least[WAYS-1:0], 1'b1};
        end
      end
      row_request[r] = (free_at_least & size_select) != '0;
      for (int w = 0; w < WAYS; w++) begin
        picked_ways[r][w] = window_ways[r][w] && (free_below[w] & size_select) == '0;
      end
    end
  end

  emt_engine_first u_row_first (
    .request (row_request),
    .found   (row_hit),
    .first   (row_first)
  );

  assign row_low = chunk_index(row_first);

  // lowest free ways of the row found
  always_comb begin
    hit_ways = '0;
    for (int r = 0; r < CHUNK; r++) begin
      hit_ways = hit_ways | (row_first[r] ? picked_ways[r] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_active <= 1'b0;
      row_begun <= 1'b0;
      row_done <= 1'b0;
    end else begin
      row_done <= 1'b0;
      if (row_search_start) begin
        row_active <= 1'b1;
        row_begun <= 1'b0;
      end else if (row_scan) begin
        row_begun <= 1'b1;
        if (row_hit || phase == 3'(CHUNKS - 1)) begin
          row_active <= 1'b0;
          row_done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge ring_clock) begin
    if (row_scan) begin
      row_found <= row_hit;
      row_index <= {phase, row_low};
      row_ways <= hit_ways;
    end
  end

  // words of the window that end a free run of each length, with the last words of the chunk before
  assign run_scan = run_active && (run_begun || phase == '0);
  assign run_words = {window_words, run_carry};

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < CHUNK; i++) begin
        run_request[k][i] = 1'b1;
        for (int j = 0; j <= k; j++) begin
          run_request[k][i] = run_request[k][i] && run_words[i + CARRY - j];
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      {run_hit[k], run_low[k]} = lowest_set(run_request[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_active <= 1'b0;
      run_begun <= 1'b0;
    end else if (run_search_start) begin
      run_active <= 1'b1;
      run_begun <= 1'b0;
    end else if (run_scan) begin
      run_begun <= 1'b1;
      if (phase == 3'(CHUNKS - 1)) begin
        run_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (run_search_start) begin
      run_carry <= '0;
      run_found <= '0;
    end else if (run_scan) begin
      run_carry <= window_words[CHUNK-1 -: CARRY];
      for (int k = 0; k < 4; k++) begin
        if (!run_found[k] && run_hit[k]) begin
          run_found[k] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge ring_clock) begin
    if (!run_search_start && run_scan) begin
      for (int k = 0; k < 4; k++) begin
        if (!run_found[k] && run_hit[k]) begin
          run_end[k] <= {phase, run_low[k]};
        end
      end
    end
  end

  assign run_searching = run_active;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      run_base[k] = run_end[k] - 8'(k);
    end
  end

  // run write, held for one turn so that every chunk passes it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_write_left <= '0;
    end else if (run_write_valid) begin
      run_write_left <= 4'(CHUNKS);
    end else if (run_write_left != '0) begin
      run_write_left <= run_write_left - 4'd1;
    end
  end

  assign run_write_enable = !rst_n || run_write_valid;

  emt_clock_gate u_run_write_gate (
    .clk         (clk),
    .enable      (run_write_enable),
    .test_enable (scan_en),
    .gated_clk   (run_write_clock)
  );

  always_ff @(posedge run_write_clock) begin
    if (rst_n && run_write_valid) begin
      run_write_value <= run_write_free;
      for (int k = 0; k < 4; k++) begin
        run_write_word[k] <= run_write_base + 8'(k);
        run_write_live[k] <= 3'(k) < run_write_length;
      end
    end
  end

  assign run_write_busy = run_write_left != '0;

  // words of the run in the window chunk
  always_comb begin
    run_write_mask = '0;
    for (int k = 0; k < 4; k++) begin
      if (run_write_busy && run_write_live[k] && run_write_word[k][7:5] == phase) begin
        run_write_mask[run_write_word[k][4:0]] = 1'b1;
      end
    end
  end

  // new contents of the window chunk
  // Allocations and releases never meet in one cycle, because the sequencer takes and frees ways
  // in different states and waits for every release to land before it searches or finishes.
  always_comb begin
    for (int r = 0; r < CHUNK; r++) begin
      next_ways[r] = window_ways[r];
      if (free_now && free_pending_row[4:0] == 5'(r)) begin
        next_ways[r] = next_ways[r] | free_pending_ways;
      end
      if (take_valid && take_row[4:0] == 5'(r)) begin
        next_ways[r] = next_ways[r] & ~take_ways;
      end
      if (row_scan && row_first[r]) begin
        next_ways[r] = next_ways[r] & ~picked_ways[r];
      end
      next_words[r] = window_words[r];
      if (run_write_mask[r]) begin
        next_words[r] = run_write_value;
      end
      if (wipe) begin
        next_ways[r] = '1;
        next_words[r] = 1'b1;
      end
    end
  end

  // ring clock
  // The rings, the phase and the window copy stop together, so that the chunk in the window always
  // matches the phase. They turn while any map operation waits for its chunk or changes the window,
  // through the wipe, and on the step at which the window moves to a new bank, because that step
  // writes the window back into the bank it came from.
  assign ring_enable = !rst_n
                       || clear
                       || read_valid
                       || free_pending
                       || row_active
                       || run_active
                       || run_write_busy
                       || window_bank != bank_select;

  emt_clock_gate u_ring_gate (
    .clk         (clk),
    .enable      (ring_enable),
    .test_enable (scan_en),
    .gated_clk   (ring_clock)
  );

  // ring step, the command's bank taking the new window contents
  always_ff @(posedge ring_clock) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase + 3'd1;
    end
  end

  always_ff @(posedge ring_clock) begin
    for (int b = 0; b < BANKS; b++) begin
      for (int c = 0; c < CHUNKS - 1; c++) begin
        free_ways[b][c] <= free_ways[b][c + 1];
        free_words[b][c] <= free_words[b][c + 1];
      end
      if (wipe || window_bank[b]) begin
        free_ways[b][CHUNKS-1] <= next_ways;
        free_words[b][CHUNKS-1] <= next_words;
      end else begin
        free_ways[b][CHUNKS-1] <= free_ways[b][0];
        free_words[b][CHUNKS-1] <= free_words[b][0];
      end
    end
  end

  // checks, armed once a reset has come and gone
  logic checks_on;

  emt_check_arm u_check_arm (.clk(clk), .rst_n(rst_n), .armed(checks_on));

  // ring open for every change and every wait
  ring_covers_change : assert property (@(posedge clk) disable iff (!checks_on || !rst_n)
                                        (next_ways != window_ways || next_words != window_words) |-> ring_enable);
  ring_covers_wait : assert property (@(posedge clk) disable iff (!checks_on || !rst_n)
                                      (read_valid || free_pending || row_active || run_active || run_write_busy)
                                      |-> ring_enable);
  ring_covers_bank_move : assert property (@(posedge clk) disable iff (!checks_on || !rst_n)
                                           window_bank != bank_select |-> ring_enable);

  // window and ring in step
  window_matches_ring : assert property (@(posedge clk) disable iff (!checks_on || !rst_n)
                                         window_bank == '0
                                         || (window_ways == free_ways[bank_index(window_bank)][0]
                                             && window_words == free_words[bank_index(window_bank)][0]));
  window_holds_bank : assert property (@(posedge clk) disable iff (!checks_on || !rst_n)
                                       (read_valid || free_pending || row_active || run_active || run_write_busy)
                                       |-> window_bank == bank_select && bank_select == BANKS'(1 << bank));

endmodule
