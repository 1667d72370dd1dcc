// Free indirection words and free key ways of every bank, with first-fit searches. A set bit
// means free, and allocations and releases arrive on two separate ports. Searches run on the bank
// of the current command, for runs of one to four words over the word map and for the first of
// the 256 rows with enough free ways.
module emt_engine_freemap
  import emt_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            clear,
  input  logic [1:0]      bank,

  // allocation and release ports
  input  logic            alloc_valid,
  input  logic [1:0]      alloc_bank,
  input  logic [7:0]      alloc_row,
  input  logic [WAYS-1:0] alloc_ways,
  input  logic            alloc_run_valid,
  input  logic [7:0]      alloc_run_base,
  input  logic [2:0]      alloc_run_length,
  input  logic            release_valid,
  input  logic [1:0]      release_bank,
  input  logic [7:0]      release_row,
  input  logic [WAYS-1:0] release_ways,
  input  logic            release_run_valid,
  input  logic [7:0]      release_run_base,
  input  logic [2:0]      release_run_length,

  // free ways of one row
  input  logic [7:0]      read_row,
  output logic [WAYS-1:0] read_ways,

  // row search
  input  logic            row_search_start,
  input  logic [2:0]      row_search_size,
  output logic            row_done,
  output logic            row_found,
  output logic [7:0]      row_index,

  // run search for every length, entry k for k + 1 words
  input  logic            run_search_start,
  output logic            run_searching,
  output logic [3:0]      run_found,
  output logic [3:0][7:0] run_base
);

  localparam int ROWS = 256;

  logic [BANKS-1:0][ROWS-1:0][WAYS-1:0] free_ways;
  logic [BANKS-1:0][ROWS-1:0]           free_words;
  logic [ROWS-1:0]                      row_request;
  logic [ROWS-1:0]                      run_request;
  logic [2:0]                           run_length;
  logic [2:0]                           run_issue;
  logic [2:0]                           run_collect;
  logic                                 run_start;
  logic                                 run_done;
  logic                                 run_hit;
  logic [7:0]                           run_index;
  logic [ROWS-1:0]                      alloc_word;
  logic [ROWS-1:0]                      release_word;
  logic [7:0]                           alloc_offset;
  logic [7:0]                           release_offset;
  logic [2:0]                           free_count;

  // map update
  // A release and an allocation meeting on one row in the same cycle both land, because each
  // row's next value is formed from both ports in one expression (a way in both stays taken).
  always_comb begin
    for (int i = 0; i < ROWS; i++) begin
      alloc_offset = 8'(i) - alloc_run_base;
      release_offset = 8'(i) - release_run_base;
      alloc_word[i] = alloc_run_valid && (alloc_offset < 8'(alloc_run_length));
      release_word[i] = release_run_valid && (release_offset < 8'(release_run_length));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      free_ways <= '1;
      free_words <= '1;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        for (int r = 0; r < ROWS; r++) begin
          free_ways[b][r] <= (free_ways[b][r] | ((release_valid && release_bank == 2'(b) && release_row == 8'(r)) ? release_ways : '0))
                             & ~((alloc_valid && alloc_bank == 2'(b) && alloc_row == 8'(r)) ? alloc_ways : '0);
          free_words[b][r] <= (free_words[b][r] | (release_word[r] && release_bank == 2'(b)))
                              & ~(alloc_word[r] && alloc_bank == 2'(b));
        end
      end
    end
  end

  assign read_ways = free_ways[bank][read_row];

  // rows with enough free ways
  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      free_count = '0;
      for (int w = 0; w < WAYS; w++) begin
        free_count = free_count + 3'(free_ways[bank][r][w]);
      end
      row_request[r] = free_count >= row_search_size;
    end
  end

  emt_engine_first u_row_first (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (row_search_start),
    .request (row_request),
    .done    (row_done),
    .found   (row_found),
    .index   (row_index)
  );

  // run search sequence, one length per cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_issue <= '0;
      run_collect <= '0;
    end else begin
      if (run_search_start) begin
        run_issue <= 3'd1;
      end else if (run_issue == 3'd4) begin
        run_issue <= '0;
      end else if (run_issue != '0) begin
        run_issue <= run_issue + 3'd1;
      end
      if (run_search_start) begin
        run_collect <= 3'd1;
      end else if (run_done && run_collect == 3'd4) begin
        run_collect <= '0;
      end else if (run_done) begin
        run_collect <= run_collect + 3'd1;
      end
    end
  end

  assign run_start = run_issue != '0;
  assign run_length = run_issue;
  assign run_searching = run_collect != '0;

  // words free for a whole run
  always_comb begin
    for (int i = 0; i < ROWS; i++) begin
      run_request[i] = 1'b1;
      for (int k = 0; k < 4; k++) begin
        if (k < int'(run_length)) begin
          if (i + k < ROWS) begin
            run_request[i] = run_request[i] && free_words[bank][i + k];
          end else begin
            run_request[i] = 1'b0;
          end
        end
      end
    end
  end

  emt_engine_first u_run_first (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (run_start),
    .request (run_request),
    .done    (run_done),
    .found   (run_hit),
    .index   (run_index)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_found <= '0;
      run_base <= '0;
    end else if (run_done) begin
      run_found[run_collect[1:0] - 2'd1] <= run_hit;
      run_base[run_collect[1:0] - 2'd1] <= run_index;
    end
  end

endmodule
