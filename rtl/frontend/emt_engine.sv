// The insert engine takes one command at a time from the insert queue and runs it on one bank.
// An insert probes its key and then rewrites a hit, adds the key to its group, or rebuilds the
// bucket by reading back every group, rehashing the keys and writing a new layout with the bucket
// word last. Old words and ways go back to the free maps only after that bucket write has come back,
// and a command starts its first bank op only when every response of the one before has arrived.
module emt_engine
  import emt_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // insert queue
  input  logic                          q_valid,
  input  logic [CMD_W-1:0]              q_data,
  output logic                          q_pop,

  // flush control
  input  logic                          stop,
  output logic                          idle,
  output logic                          clearing,

  // bank requests
  output logic [BANKS-1:0]              eng_req_valid,
  output logic [BANKS-1:0][3:0]         eng_req_op,
  output logic [BANKS-1:0][7:0]         eng_req_addr,
  output logic [BANKS-1:0][2:0]         eng_req_way,
  output logic [BANKS-1:0][SLOT_W-1:0]  eng_req_data,

  // read-back
  input  logic                          rb_valid,
  input  logic [3:0]                    rb_op,
  input  logic                          rb_hit,
  input  logic [2:0]                    rb_way,
  input  logic                          rb_half,
  input  logic [BUCKET_W-1:0]           rb_bucket,
  input  logic [INDIR_W-1:0]            rb_indir,
  input  logic [ROW_W-1:0]              rb_row,

  // completion
  output logic                          done,
  output logic [2:0]                    done_code,
  output logic [SLOT_W-1:0]             raw_rdata,
  output logic                          raw_read_done,
  output logic                          ev_overflow,
  output logic                          ev_no_space,
  output logic                          ev_bad_word
);

  localparam int OLD_KEYS = MAX_KEYS - 1;
  localparam int RUN_WORDS = 4;

  typedef enum logic [5:0] {
    S_CLEAR,
    S_CLEAR_WAIT,
    S_IDLE,
    S_RAW_DATA,
    S_RAW_ISSUE,
    S_RAW_WAIT,
    S_PROBE,
    S_PROBE_WAIT,
    S_DECIDE,
    S_DECIDE_PATH,
    S_SIMPLE_INDIR,
    S_SIMPLE_BUCKET,
    S_WAIT,
    S_COLLIDE,
    S_READ_INDIR,
    S_READ_INDIR_WAIT,
    S_CHECK_GROUPS,
    S_READ_ROW,
    S_READ_ROW_WAIT,
    S_APPEND,
    S_REHASH,
    S_SELECT,
    S_SELECT_WAIT,
    S_SELECT_CHECK,
    S_GROUP,
    S_GROUP_SEARCH,
    S_GROUP_WAIT,
    S_GROUP_PICK,
    S_ROLLBACK,
    S_WRITE_KEYS,
    S_WRITE_INDIR,
    S_WRITE_BUCKET,
    S_COMMIT_WAIT,
    S_RELEASE,
    S_FINISH
  } state_e;

  state_e state;

  // word helpers
  function automatic logic [GRP_W-1:0] group_entry(input logic [7:0] row, input logic [GRP_VALID_W-1:0] ways);
    logic [GRP_W-1:0] entry;
    entry = '0;
    entry[GRP_ROW_LSB +: 8] = row;
    entry[GRP_VALID_LSB +: GRP_VALID_W] = ways;
    entry[GRP_PARITY] = ^entry[GRP_PARITY-1:0];
    return entry;
  endfunction

  function automatic logic [BUCKET_W-1:0] bucket_word(input logic [15:0] vector, input logic [2:0] width,
                                                      input logic [1:0] offset, input logic [7:0] base,
                                                      input logic [3:0] count);
    logic [BUCKET_W-1:0] word;
    word = '0;
    word[BKT_VEC_LSB +: 16] = vector;
    word[BKT_WIDTH_LSB +: 3] = width;
    word[BKT_OFFSET_LSB +: 2] = offset;
    word[BKT_BASE_LSB +: 8] = base;
    word[BKT_COUNT_LSB +: 4] = count;
    word[BKT_PARITY] = ^word[BKT_PARITY-1:0];
    return word;
  endfunction

  function automatic logic [4:0] count_bits(input logic [15:0] bits);
    logic [4:0] total;
    total = '0;
    for (int i = 0; i < 16; i++) begin
      total = total + 5'(bits[i]);
    end
    return total;
  endfunction

  // The buffer holds the old keys only, and the new key, always last, is read from the command.
  function automatic logic [SLOT_DATA_W-1:0] collected_key(input logic [OLD_KEYS-1:0][SLOT_DATA_W-1:0] buffer,
                                                          input logic [3:0] index, input logic [3:0] count,
                                                          input logic [SLOT_DATA_W-1:0] new_key);
    logic [SLOT_DATA_W-1:0] slot;
    slot = new_key;
    for (int k = 0; k < OLD_KEYS; k++) begin
      if (index == 4'(k) && index != count) begin
        slot = buffer[k];
      end
    end
    return slot;
  endfunction

  function automatic logic [2:0] lowest_way(input logic [WAYS-1:0] ways);
    logic [2:0] way;
    way = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (ways[w]) begin
        way = 3'(w);
      end
    end
    return way;
  endfunction

  // command
  logic [3:0]              cmd_opcode;
  logic [KEY_W-1:0]        cmd_key;
  logic [RESULT_W-1:0]     cmd_result;
  logic [11:0]             cmd_raw_addr;
  logic [1:0]              cmd_bank;
  logic [7:0]              cmd_bucket;
  logic [TAGSRC_W-1:0]     cmd_tag_source;
  logic [2:0]              finish_code;
  logic                    clear_command;
  logic [9:0]              clear_index;

  // requests
  logic [BANKS-1:0]        req_valid;
  logic [3:0]              req_op;
  logic [7:0]              req_addr;
  logic [2:0]              req_way;
  logic [SLOT_W-1:0]       req_data;
  logic [4:0]              outstanding;
  logic                    quiet;
  logic [3:0]              rb_count;

  // probe result
  logic                    probe_hit;
  logic                    probe_half;
  logic [2:0]              probe_way;
  logic [BUCKET_W-1:0]     probe_bucket;
  logic [INDIR_W-1:0]      probe_indir;
  logic [WAYS-1:0]         probe_uncorrectable;
  logic [15:0]             old_vector;
  logic [2:0]              old_width;
  logic [1:0]              old_offset;
  logic [7:0]              old_base;
  logic [3:0]              old_count;

  // decision
  logic [3:0]              key_tag_now;
  logic [GRP_W-1:0]        entry_now;
  logic [3:0]              decide_tag;
  logic [3:0]              decide_rank;
  logic                    decide_exists;
  logic [7:0]              decide_row;
  logic [GRP_VALID_W-1:0]  decide_ways;
  logic                    decide_bad;
  logic                    decide_overflow;
  logic                    decide_refused;
  logic [4:0]              decide_groups;
  logic                    probe_row_used;
  logic [2:0]              simple_way;
  logic [GRP_W-1:0]        simple_entry;
  logic                    simple_chosen;

  // old layout of a colliding bucket
  logic [2:0]              old_words;
  logic [RUN_WORDS-1:0][INDIR_W-1:0] indir_buffer;
  logic [MAX_KEYS-1:0][7:0]          old_row;
  logic [MAX_KEYS-1:0][WAYS-1:0]     old_ways;
  logic [MAX_KEYS-1:0][7:0]          check_row;
  logic [MAX_KEYS-1:0][WAYS-1:0]     check_ways;
  logic                              check_bad;
  logic [GRP_W-1:0]                  check_entry;
  logic [3:0]                        issue_index;

  // collected keys
  logic [OLD_KEYS-1:0][SLOT_DATA_W-1:0] key_buffer;
  logic [MAX_KEYS-1:0][TAGSRC_W-1:0]    tag_source_buffer;
  logic [3:0]                           old_keys;
  logic [3:0]                           key_count;
  logic                                 collect_bad;
  logic [OLD_KEYS-1:0]                  collect_write;
  logic [OLD_KEYS-1:0][2:0]             collect_way;
  logic [3:0]                           collect_total;
  logic                                 collect_error;
  logic [WAYS-1:0]                      collect_ways;
  logic [3:0]                           rehash_index;

  // rehash
  logic [KEY_W-1:0]        crc_input;
  logic [1:0]              hash_bank;
  logic [7:0]              hash_bucket;
  logic [TAGSRC_W-1:0]     hash_tag_source;

  // tag select search
  logic                              select_start;
  logic                              select_advance;
  logic                              select_valid;
  logic                              select_exhausted;
  logic [2:0]                        select_width;
  logic [1:0]                        select_offset;
  logic [MAX_KEYS-1:0][3:0]          select_key_tag;
  logic [15:0][3:0]                  select_tag_size;
  logic [15:0]                       select_vector;
  logic [4:0]                        select_groups;
  logic                              select_oversize;
  logic [2:0]                        run_length;
  logic [7:0]                        new_base;
  logic [2:0]                        new_words;
  logic [15:0]                       groups_left;
  logic [3:0]                        group_index;
  logic [3:0]                        group_tag;
  logic [2:0]                        group_size;
  logic [7:0]                        group_row_found;
  logic [MAX_KEYS-1:0][7:0]          group_row;
  logic [MAX_KEYS-1:0][WAYS-1:0]     group_ways;
  logic [MAX_KEYS-1:0][WAYS-1:0]     group_unused;
  logic [3:0]                        lowest_tag;

  // commit
  logic [3:0]              key_index;
  logic [2:0]              word_index;
  logic [2:0]              write_rank;
  logic [2:0]              next_key;
  logic [15:0][2:0]        tag_rank;
  logic [3:0][2:0]         nibble_count;
  logic [3:0][3:0]         nibble_base;
  logic [3:0]              nibble_total;
  logic [2:0]              write_way;
  logic [2:0]              release_index;
  logic [SLOT_DATA_W-1:0]  write_slot;
  logic [SLOT_DATA_W-1:0]  ecc_data;
  logic [7:0]              ecc_check;

  // free maps
  logic                    map_clear;
  logic                    map_read;
  logic                    simple_alloc;
  logic                    release_valid;
  logic [7:0]              release_row;
  logic [7:0]              release_word;
  logic [7:0]              base_shift;
  logic [3:0]              release_rank;
  logic [WAYS-1:0]         release_ways;
  logic                    free_ready;
  logic                    free_busy;
  logic                    run_write_valid;
  logic                    run_write_free;
  logic [7:0]              run_write_base;
  logic [2:0]              run_write_length;
  logic                    run_write_busy;
  logic                    read_aligned;
  logic [WAYS-1:0]         read_ways;
  logic                    row_search_start;
  logic                    row_done;
  logic                    row_found;
  logic [7:0]              row_index;
  logic [WAYS-1:0]         row_ways;
  logic                    run_search_start;
  logic                    run_searching;
  logic [3:0]              run_found;
  logic [3:0][7:0]         run_base;

  // request outputs
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      eng_req_op[b] = req_op;
      eng_req_addr[b] = req_addr;
      eng_req_way[b] = req_way;
      eng_req_data[b] = req_data;
    end
  end

  assign eng_req_valid = req_valid;
  assign idle = state == S_IDLE && outstanding == '0;
  assign clearing = state == S_CLEAR || state == S_CLEAR_WAIT;
  assign q_pop = q_valid && ((state == S_IDLE && !stop) || state == S_RAW_DATA);
  assign quiet = outstanding == '0 && req_valid == '0;

  // clock gates
  // The sequencer's state, counts and strobes stay on the free clock, because the gate enables
  // are decoded from them. Every enable holds the reset so that the gated registers take it.
  logic command_enable;
  logic command_clock;
  logic request_enable;
  logic request_clock;
  logic layout_enable;
  logic layout_clock;
  logic read_back_enable;
  logic read_back_clock;

  assign command_enable = !rst_n
                          || q_pop
                          || state inside {S_PROBE, S_APPEND, S_REHASH, S_GROUP_PICK, S_WRITE_KEYS};

  assign request_enable = !rst_n
                          || state inside {S_CLEAR, S_RAW_DATA, S_RAW_ISSUE, S_PROBE, S_DECIDE_PATH,
                                           S_SIMPLE_INDIR, S_SIMPLE_BUCKET, S_READ_INDIR, S_READ_ROW,
                                           S_WRITE_KEYS, S_WRITE_INDIR, S_WRITE_BUCKET};

  assign layout_enable = !rst_n
                         || !(state inside {S_CLEAR, S_CLEAR_WAIT, S_IDLE, S_RAW_DATA, S_RAW_ISSUE,
                                            S_RAW_WAIT, S_PROBE, S_PROBE_WAIT, S_FINISH});

  assign read_back_enable = !rst_n
                            || rb_valid
                            || state == S_RAW_ISSUE;

  emt_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (command_enable),
    .test_enable (scan_en),
    .gated_clk   (command_clock)
  );

  emt_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_enable),
    .test_enable (scan_en),
    .gated_clk   (request_clock)
  );

  emt_clock_gate u_layout_gate (
    .clk         (clk),
    .enable      (layout_enable),
    .test_enable (scan_en),
    .gated_clk   (layout_clock)
  );

  emt_clock_gate u_read_back_gate (
    .clk         (clk),
    .enable      (read_back_enable),
    .test_enable (scan_en),
    .gated_clk   (read_back_clock)
  );

  // responses outstanding
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding
                     + 5'(req_valid != '0)
                     - 5'(rb_valid);
    end
  end

  // probe fields
  assign old_vector = probe_bucket[BKT_VEC_LSB +: 16];
  assign old_width = probe_bucket[BKT_WIDTH_LSB +: 3];
  assign old_offset = probe_bucket[BKT_OFFSET_LSB +: 2];
  assign old_base = probe_bucket[BKT_BASE_LSB +: 8];
  assign old_count = probe_bucket[BKT_COUNT_LSB +: 4];

  // tag, rank and group entry of the new key
  always_comb begin
    key_tag_now = cmd_tag_source[4*old_offset +: 4] & 4'((5'd1 << old_width) - 5'd1);
    entry_now = probe_half ? probe_indir[GRP_W +: GRP_W] : probe_indir[0 +: GRP_W];
  end

  assign probe_row_used = decide_groups == 5'd1 && decide_exists;
  assign simple_way = lowest_way(read_ways);
  assign simple_chosen = !decide_bad && !probe_hit && !decide_refused && !decide_overflow
                         && decide_exists && read_ways != '0;

  // The group's rank is registered, because its word is written at least a cycle after the tag
  // is decided.
  always_ff @(posedge layout_clock) begin
    decide_rank <= 4'(count_bits(old_vector & 16'((17'd1 << decide_tag) - 17'd1)));
  end

  // group entries of the old run
  always_comb begin
    check_bad = 1'b0;
    check_entry = '0;
    for (int r = 0; r < MAX_KEYS; r++) begin
      check_entry = indir_buffer[r / 2][(r % 2) * GRP_W +: GRP_W];
      check_row[r] = check_entry[GRP_ROW_LSB +: 8];
      check_ways[r] = check_entry[GRP_VALID_LSB +: WAYS];
      if (5'(r) < decide_groups
          && ((^check_entry) || check_entry[GRP_PARITY-1:GRP_VALID_LSB+WAYS] != '0)) begin
        check_bad = 1'b1;
      end
    end
  end

  // packing of a read-back row into the key buffer
  // A damaged bucket whose groups name more than seven old keys is refused as a bad word, because
  // the buffer holds seven.
  always_comb begin
    if (state == S_PROBE_WAIT) begin
      collect_ways = rb_half ? rb_indir[GRP_W + GRP_VALID_LSB +: WAYS] : rb_indir[GRP_VALID_LSB +: WAYS];
    end else begin
      collect_ways = old_ways[rb_count[2:0]];
    end
    collect_total = old_keys;
    collect_error = 1'b0;
    collect_write = '0;
    collect_way = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (collect_ways[w]) begin
        if (rb_row[w*SLOT_W + SLOT_UNCORRECTABLE]) begin
          collect_error = 1'b1;
        end
        if (collect_total < 4'(OLD_KEYS)) begin
          collect_write[collect_total[2:0]] = 1'b1;
          collect_way[collect_total[2:0]] = 3'(w);
          collect_total = collect_total + 4'd1;
        end else begin
          collect_error = 1'b1;
        end
      end
    end
  end

  // responses
  always_ff @(posedge clk) begin
    if (state == S_PROBE || state == S_COLLIDE || state == S_CHECK_GROUPS || state == S_RAW_ISSUE) begin
      rb_count <= '0;
    end else if (rb_valid) begin
      rb_count <= rb_count + 4'd1;
    end

    // The probe's own row is packed too. It holds every key of a bucket with one group, so such a
    // bucket collides without reading anything back.
    if (state == S_PROBE || state == S_CHECK_GROUPS || (state == S_COLLIDE && !probe_row_used)) begin
      old_keys <= '0;
      collect_bad <= 1'b0;
    end else if ((state == S_PROBE_WAIT || state == S_READ_ROW || state == S_READ_ROW_WAIT) && rb_valid) begin
      old_keys <= collect_total;
      collect_bad <= collect_bad || collect_error;
    end
  end

  // read-back capture
  always_ff @(posedge read_back_clock) begin
    if (state == S_PROBE_WAIT && rb_valid) begin
      probe_hit <= rb_hit;
      probe_half <= rb_half;
      probe_way <= rb_way;
      probe_bucket <= rb_bucket;
      probe_indir <= rb_indir;
      for (int w = 0; w < WAYS; w++) begin
        probe_uncorrectable[w] <= rb_row[w*SLOT_W + SLOT_UNCORRECTABLE];
      end
    end

    if ((state == S_READ_INDIR || state == S_READ_INDIR_WAIT) && rb_valid) begin
      indir_buffer[rb_count[1:0]] <= rb_indir;
    end

    if ((state == S_PROBE_WAIT || state == S_READ_ROW || state == S_READ_ROW_WAIT) && rb_valid) begin
      for (int s = 0; s < OLD_KEYS; s++) begin
        if (collect_write[s]) begin
          key_buffer[s] <= rb_row[collect_way[s]*SLOT_W +: SLOT_DATA_W];
        end
      end
    end
  end

  // raw read data
  always_ff @(posedge read_back_clock) begin
    if (!rst_n) begin
      raw_rdata <= '0;
    end else if (state == S_RAW_ISSUE && cmd_opcode == CMD_RAW_READ && cmd_raw_addr[RAW_MEM_LSB +: 4] >= RAW_MEM_WAY0 + 4'(WAYS)) begin
      raw_rdata <= '0;
    end else if (state == S_RAW_WAIT && cmd_opcode == CMD_RAW_READ && rb_valid) begin
      if (cmd_raw_addr[RAW_MEM_LSB +: 4] == RAW_MEM_BUCKET) begin
        raw_rdata <= SLOT_W'(rb_bucket);
      end else if (cmd_raw_addr[RAW_MEM_LSB +: 4] == RAW_MEM_INDIR) begin
        raw_rdata <= SLOT_W'(rb_indir);
      end else begin
        for (int w = 0; w < WAYS; w++) begin
          if (cmd_raw_addr[RAW_MEM_LSB +: 4] == RAW_MEM_WAY0 + 4'(w)) begin
            raw_rdata <= rb_row[w*SLOT_W +: SLOT_W];
          end
        end
      end
    end
  end

  // RAW_READ completion, beside done
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raw_read_done <= 1'b0;
    end else begin
      raw_read_done <= (state == S_FINISH) && (cmd_opcode == CMD_RAW_READ);
    end
  end

  // key hash
  emt_engine_crc u_crc (
    .key        (crc_input),
    .bank       (hash_bank),
    .bucket     (hash_bucket),
    .tag_source (hash_tag_source)
  );

  // check bits of written keys
  assign ecc_data = write_slot;

  emt_ecc_encode u_ecc_encode (
    .data  (ecc_data),
    .check (ecc_check)
  );

  // tag select candidates
  assign select_start = state == S_SELECT;

  emt_engine_regroup u_regroup (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start       (select_start),
    .advance     (select_advance),
    .key_count   (key_count),
    .tag_source  (tag_source_buffer),
    .valid       (select_valid),
    .exhausted   (select_exhausted),
    .width       (select_width),
    .offset      (select_offset),
    .key_tag     (select_key_tag),
    .tag_size    (select_tag_size),
    .vector      (select_vector),
    .group_count (select_groups),
    .oversize    (select_oversize)
  );

  assign run_length = 3'((select_groups + 5'd1) >> 1);

  always_comb begin
    select_advance = 1'b0;
    if (state == S_SELECT_CHECK && !select_exhausted && !run_searching) begin
      select_advance = select_oversize || !run_found[run_length[1:0] - 2'd1];
    end
    if (state == S_GROUP_WAIT && row_done && !row_found) begin
      select_advance = 1'b1;
    end
  end

  // lowest group still to place
  always_comb begin
    lowest_tag = '0;
    for (int t = 15; t >= 0; t--) begin
      if (groups_left[t]) begin
        lowest_tag = 4'(t);
      end
    end
  end

  // way of the key being written
  // Group ranks are kept for every tag of the chosen select, two register steps behind its
  // vector, which holds still for more cycles than that before the first group is picked. Each
  // key's rank is looked up a cycle ahead, so the rank and the way pick of one key fall in
  // separate cycles.
  always_ff @(posedge layout_clock) begin
    for (int n = 0; n < 4; n++) begin
      nibble_count[n] <= 3'(count_bits({12'd0, select_vector[4*n +: 4]}));
    end
  end

  always_comb begin
    nibble_total = '0;
    for (int n = 0; n < 4; n++) begin
      nibble_base[n] = nibble_total;
      nibble_total = nibble_total + 4'(nibble_count[n]);
    end
  end

  always_ff @(posedge layout_clock) begin
    for (int t = 0; t < 16; t++) begin
      tag_rank[t] <= 3'(nibble_base[t / 4] + 4'(count_bits({12'd0, select_vector[t - t % 4 +: 4] & 4'((5'd1 << (t % 4)) - 5'd1)})));
    end
  end

  assign next_key = (state == S_WRITE_KEYS) ? 3'(key_index + 4'd1) : '0;
  assign write_way = lowest_way(group_unused[write_rank]);

  always_ff @(posedge layout_clock) begin
    if (state == S_GROUP_PICK || state == S_WRITE_KEYS) begin
      write_rank <= tag_rank[select_key_tag[next_key]];
    end
  end

  // free map ports
  // The row search takes a group's ways as it finds the row, so the next group's search sees them
  // taken and may still share the row. A candidate that fails later gives them back.
  assign map_clear = state == S_CLEAR;
  assign map_read = state == S_DECIDE_PATH;
  assign row_search_start = state == S_GROUP_SEARCH;
  assign run_search_start = state == S_COLLIDE;
  assign simple_alloc = state == S_DECIDE_PATH && read_aligned && simple_chosen;

  // new run taken as the keys start, old run freed once the commit is back
  always_comb begin
    run_write_valid = 1'b0;
    run_write_free = 1'b0;
    run_write_base = new_base;
    run_write_length = new_words;
    if (state == S_WRITE_KEYS && key_index == '0) begin
      run_write_valid = 1'b1;
    end
    if (state == S_COMMIT_WAIT && quiet && old_words != '0) begin
      run_write_valid = 1'b1;
      run_write_free = 1'b1;
      run_write_base = old_base;
      run_write_length = old_words;
    end
  end

  // A bucket word damaged with good parity can name a run that was never allocated, and the new
  // run may then be placed over it. The old entries are then read as the new ones that replaced
  // them, as a release that re-read the old run after the commit would see them.
  // The distance between the old and new run is registered, because both bases hold still from
  // the candidate's check to the end of the release.
  always_ff @(posedge layout_clock) begin
    base_shift <= old_base - new_base;
  end

  always_comb begin
    release_word = base_shift + 8'(release_index >> 1);
    release_rank = {release_word[2:0], release_index[0]};
    release_valid = 1'b0;
    release_row = old_row[release_index];
    release_ways = old_ways[release_index];
    if (release_word < 8'(new_words)) begin
      release_row = group_row[release_rank[2:0]];
      release_ways = (5'(release_rank) < select_groups) ? group_ways[release_rank[2:0]] : '0;
    end
    if (state == S_RELEASE && 5'(release_index) < decide_groups) begin
      release_valid = 1'b1;
    end
    if (state == S_ROLLBACK && 4'(release_index) < group_index) begin
      release_valid = 1'b1;
      release_row = group_row[release_index];
      release_ways = group_ways[release_index];
    end
  end

  emt_engine_freemap u_freemap (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .clear              (map_clear),
    .bank               (cmd_bank),
    .read_valid         (map_read),
    .read_row           (decide_row),
    .read_aligned       (read_aligned),
    .read_ways          (read_ways),
    .take_valid         (simple_alloc),
    .take_row           (decide_row),
    .take_ways          (WAYS'(1 << simple_way)),
    .free_valid         (release_valid),
    .free_row           (release_row),
    .free_ways_set      (release_ways),
    .free_ready         (free_ready),
    .free_busy          (free_busy),
    .run_write_valid    (run_write_valid),
    .run_write_free     (run_write_free),
    .run_write_base     (run_write_base),
    .run_write_length   (run_write_length),
    .run_write_busy     (run_write_busy),
    .row_search_start   (row_search_start),
    .row_search_size    (group_size),
    .row_done           (row_done),
    .row_found          (row_found),
    .row_index          (row_index),
    .row_ways           (row_ways),
    .run_search_start   (run_search_start),
    .run_searching      (run_searching),
    .run_found          (run_found),
    .run_base           (run_base)
  );

  // sequencer
  always_ff @(posedge clk) begin
    req_valid <= '0;
    done <= 1'b0;
    ev_overflow <= 1'b0;
    ev_no_space <= 1'b0;
    ev_bad_word <= 1'b0;

    if (!rst_n) begin
      state <= S_CLEAR;
      clear_index <= '0;
      clear_command <= 1'b0;
      done_code <= '0;
    end else begin
      case (state)

        // table clear
        // The banks are cleared one after the other, bank 0 first. Each response then reaches the
        // engine after every earlier one, so no two meet in the read-back chain and all are counted.
        S_CLEAR: begin
          req_valid <= BANKS'(1 << clear_index[9:8]);
          clear_index <= clear_index + 10'd1;
          if (clear_index == 10'd1023) begin
            state <= S_CLEAR_WAIT;
          end
        end

        S_CLEAR_WAIT: begin
          if (quiet) begin
            if (clear_command) begin
              finish_code <= RES_CLEARED;
              state <= S_FINISH;
            end else begin
              state <= S_IDLE;
            end
          end
        end

        // command intake
        S_IDLE: begin
          if (q_valid && !stop) begin
            clear_command <= 1'b0;
            case (q_data[CMD_OPCODE_LSB +: 4])
              CMD_INSERT: begin
                state <= S_PROBE;
              end
              CMD_CLEAR: begin
                clear_index <= '0;
                clear_command <= 1'b1;
                state <= S_CLEAR;
              end
              CMD_RAW_READ: begin
                state <= S_RAW_ISSUE;
              end
              CMD_RAW_WRITE: begin
                state <= S_RAW_DATA;
              end
              default: begin
                finish_code <= RES_DISCARDED;
                state <= S_FINISH;
              end
            endcase
          end
        end

        // raw access
        S_RAW_DATA: begin
          if (q_valid) begin
            state <= S_RAW_ISSUE;
          end
        end

        S_RAW_ISSUE: begin
          state <= S_RAW_WAIT;
          if (cmd_raw_addr[RAW_MEM_LSB +: 4] < RAW_MEM_WAY0 + 4'(WAYS)) begin
            req_valid <= BANKS'(1 << cmd_bank);
          end
        end

        S_RAW_WAIT: begin
          if (quiet) begin
            finish_code <= RES_RAW_DONE;
            state <= S_FINISH;
          end
        end

        // probe
        S_PROBE: begin
          req_valid <= BANKS'(1 << hash_bank);
          state <= S_PROBE_WAIT;
        end

        S_PROBE_WAIT: begin
          if (quiet) begin
            state <= S_DECIDE;
          end
        end

        S_DECIDE: begin
          state <= S_DECIDE_PATH;
        end

        // The free ways of the group's row are read, and one taken, while its chunk is in the window.
        S_DECIDE_PATH: begin
          if (!read_aligned) begin
            state <= S_DECIDE_PATH;
          end else if (decide_bad) begin
            finish_code <= RES_BAD_WORD;
            state <= S_FINISH;
          end else if (probe_hit) begin
            req_valid <= BANKS'(1 << cmd_bank);
            finish_code <= RES_UPDATED;
            state <= S_WAIT;
          end else if (decide_refused) begin
            finish_code <= RES_BAD_WORD;
            state <= S_FINISH;
          end else if (decide_overflow) begin
            finish_code <= RES_OVERFLOW;
            state <= S_FINISH;
          end else if (simple_chosen) begin
            req_valid <= BANKS'(1 << cmd_bank);
            state <= S_SIMPLE_INDIR;
          end else begin
            state <= S_COLLIDE;
          end
        end

        // key joins its group
        S_SIMPLE_INDIR: begin
          req_valid <= BANKS'(1 << cmd_bank);
          state <= S_SIMPLE_BUCKET;
        end

        S_SIMPLE_BUCKET: begin
          req_valid <= BANKS'(1 << cmd_bank);
          finish_code <= RES_INSERTED;
          state <= S_WAIT;
        end

        S_WAIT: begin
          if (quiet) begin
            state <= S_FINISH;
          end
        end

        // read back the bucket's groups
        S_COLLIDE: begin
          if (decide_groups > 5'(OLD_KEYS)) begin
            finish_code <= RES_BAD_WORD;
            state <= S_FINISH;
          end else if (decide_groups == '0) begin
            state <= S_APPEND;
          end else if (probe_row_used) begin
            state <= S_APPEND;
          end else begin
            state <= S_READ_INDIR;
          end
        end

        S_READ_INDIR: begin
          req_valid <= BANKS'(1 << cmd_bank);
          if (3'(issue_index) + 3'd1 == old_words) begin
            state <= S_READ_INDIR_WAIT;
          end
        end

        S_READ_INDIR_WAIT: begin
          if (quiet) begin
            state <= S_CHECK_GROUPS;
          end
        end

        S_CHECK_GROUPS: begin
          if (check_bad) begin
            finish_code <= RES_BAD_WORD;
            state <= S_FINISH;
          end else begin
            state <= S_READ_ROW;
          end
        end

        S_READ_ROW: begin
          req_valid <= BANKS'(1 << cmd_bank);
          if (5'(issue_index) + 5'd1 == decide_groups) begin
            state <= S_READ_ROW_WAIT;
          end
        end

        S_READ_ROW_WAIT: begin
          if (quiet) begin
            if (collect_bad) begin
              finish_code <= RES_BAD_WORD;
              state <= S_FINISH;
            end else begin
              state <= S_APPEND;
            end
          end
        end

        // rehash the old keys
        S_APPEND: begin
          if (old_keys == '0) begin
            state <= S_SELECT;
          end else begin
            state <= S_REHASH;
          end
        end

        S_REHASH: begin
          if (rehash_index + 4'd1 == old_keys) begin
            state <= S_SELECT;
          end
        end

        // narrowest tag select that fits
        S_SELECT: begin
          state <= S_SELECT_WAIT;
        end

        S_SELECT_WAIT: begin
          if (select_valid) begin
            state <= S_SELECT_CHECK;
          end
        end

        S_SELECT_CHECK: begin
          if (select_exhausted) begin
            finish_code <= RES_NO_SPACE;
            state <= S_FINISH;
          end else if (run_searching) begin
            state <= S_SELECT_CHECK;
          end else if (select_advance) begin
            state <= S_SELECT_WAIT;
          end else begin
            state <= S_GROUP;
          end
        end

        S_GROUP: begin
          state <= S_GROUP_SEARCH;
        end

        S_GROUP_SEARCH: begin
          state <= S_GROUP_WAIT;
        end

        S_GROUP_WAIT: begin
          if (row_done) begin
            if (row_found) begin
              state <= S_GROUP_PICK;
            end else begin
              state <= S_ROLLBACK;
            end
          end
        end

        S_GROUP_PICK: begin
          if ((groups_left & ~(16'd1 << group_tag)) == '0) begin
            state <= S_WRITE_KEYS;
          end else begin
            state <= S_GROUP;
          end
        end

        S_ROLLBACK: begin
          if (!release_valid && !free_busy) begin
            state <= S_SELECT_WAIT;
          end
        end

        // write the new layout, bucket word last
        S_WRITE_KEYS: begin
          req_valid <= BANKS'(1 << cmd_bank);
          if (key_index + 4'd1 == key_count) begin
            state <= S_WRITE_INDIR;
          end
        end

        S_WRITE_INDIR: begin
          req_valid <= BANKS'(1 << cmd_bank);
          if (word_index + 3'd1 == new_words) begin
            state <= S_WRITE_BUCKET;
          end
        end

        S_WRITE_BUCKET: begin
          req_valid <= BANKS'(1 << cmd_bank);
          state <= S_COMMIT_WAIT;
        end

        S_COMMIT_WAIT: begin
          if (quiet) begin
            state <= S_RELEASE;
          end
        end

        // old words and ways back to the free maps
        S_RELEASE: begin
          if (!release_valid && !free_busy && !run_write_busy) begin
            finish_code <= RES_INSERTED;
            state <= S_FINISH;
          end
        end

        S_FINISH: begin
          done <= 1'b1;
          done_code <= finish_code;
          ev_overflow <= finish_code == RES_OVERFLOW;
          ev_no_space <= finish_code == RES_NO_SPACE;
          ev_bad_word <= finish_code == RES_BAD_WORD;
          state <= S_IDLE;
        end

        default: begin
          state <= S_IDLE;
        end

      endcase
    end
  end

  // command, hash input and slot being written
  // The bank is reset because the window's bank select, which opens the map clock, follows it.
  always_ff @(posedge command_clock) begin
    if (!rst_n) begin
      cmd_bank <= '0;
    end else begin
      if (state == S_IDLE && q_valid && !stop) begin
        cmd_opcode <= q_data[CMD_OPCODE_LSB +: 4];
        cmd_key <= q_data[KEY_W-1:0];
        cmd_result <= q_data[KEY_W +: RESULT_W];
        cmd_raw_addr <= q_data[11:0];
        cmd_bank <= q_data[RAW_BANK_LSB +: 2];
        crc_input <= q_data[KEY_W-1:0];
      end

      if (state == S_PROBE) begin
        cmd_bank <= hash_bank;
        cmd_bucket <= hash_bucket;
        cmd_tag_source <= hash_tag_source;
        write_slot <= {cmd_result, cmd_key};
      end

      if (state == S_APPEND) begin
        crc_input <= key_buffer[0][KEY_W-1:0];
      end

      if (state == S_REHASH) begin
        crc_input <= collected_key(key_buffer, rehash_index + 4'd1, old_keys, {cmd_result, cmd_key})[KEY_W-1:0];
      end

      if (state == S_GROUP_PICK) begin
        write_slot <= collected_key(key_buffer, '0, old_keys, {cmd_result, cmd_key});
      end

      if (state == S_WRITE_KEYS) begin
        write_slot <= collected_key(key_buffer, key_index + 4'd1, old_keys, {cmd_result, cmd_key});
      end
    end
  end

  // bank op
  always_ff @(posedge request_clock) begin
    if (rst_n) begin
      if (state == S_CLEAR) begin
        req_op <= OP_WRITE_BUCKET;
        req_addr <= clear_index[7:0];
        req_way <= '0;
        req_data <= '0;
      end

      if (state == S_RAW_DATA && q_valid) begin
        req_data <= q_data;
      end

      if (state == S_RAW_ISSUE) begin
        req_addr <= cmd_raw_addr[RAW_INDEX_LSB +: 8];
        req_way <= 3'(cmd_raw_addr[RAW_MEM_LSB +: 4] - RAW_MEM_WAY0);
        if (cmd_raw_addr[RAW_MEM_LSB +: 4] == RAW_MEM_BUCKET) begin
          req_op <= (cmd_opcode == CMD_RAW_READ) ? OP_READ_BUCKET : OP_WRITE_BUCKET;
        end else if (cmd_raw_addr[RAW_MEM_LSB +: 4] == RAW_MEM_INDIR) begin
          req_op <= (cmd_opcode == CMD_RAW_READ) ? OP_READ_INDIR : OP_WRITE_INDIR;
        end else if (cmd_raw_addr[RAW_MEM_LSB +: 4] < RAW_MEM_WAY0 + 4'(WAYS)) begin
          req_op <= (cmd_opcode == CMD_RAW_READ) ? OP_READ_ROW_RAW : OP_WRITE_KEY;
        end
      end

      if (state == S_PROBE) begin
        req_op <= OP_PROBE;
        req_addr <= hash_bucket;
        req_way <= '0;
        req_data <= {16'd0, hash_tag_source, cmd_key};
      end

      if (state == S_DECIDE_PATH) begin
        req_op <= OP_WRITE_KEY;
        req_addr <= decide_row;
        req_data <= {ecc_check, ecc_data};
        if (read_aligned && !decide_bad) begin
          if (probe_hit) begin
            req_way <= probe_way;
          end else if (!decide_refused && !decide_overflow && simple_chosen) begin
            req_way <= simple_way;
          end
        end
      end

      if (state == S_SIMPLE_INDIR) begin
        req_op <= OP_WRITE_INDIR;
        req_addr <= old_base + 8'(decide_rank >> 1);
        req_way <= '0;
        if (probe_half) begin
          req_data <= SLOT_W'({simple_entry, probe_indir[0 +: GRP_W]});
        end else begin
          req_data <= SLOT_W'({probe_indir[GRP_W +: GRP_W], simple_entry});
        end
      end

      if (state == S_SIMPLE_BUCKET) begin
        req_op <= OP_WRITE_BUCKET;
        req_addr <= cmd_bucket;
        req_data <= SLOT_W'(bucket_word(old_vector, old_width, old_offset, old_base, old_count + 4'd1));
      end

      if (state == S_READ_INDIR) begin
        req_op <= OP_READ_INDIR;
        req_addr <= old_base + 8'(issue_index);
        req_way <= '0;
      end

      if (state == S_READ_ROW) begin
        req_op <= OP_READ_ROW;
        req_addr <= old_row[issue_index[2:0]];
        req_way <= '0;
      end

      if (state == S_WRITE_KEYS) begin
        req_op <= OP_WRITE_KEY;
        req_addr <= group_row[write_rank];
        req_way <= write_way;
        req_data <= {ecc_check, ecc_data};
      end

      if (state == S_WRITE_INDIR) begin
        req_op <= OP_WRITE_INDIR;
        req_addr <= new_base + 8'(word_index);
        req_way <= '0;
        req_data <= '0;
        for (int h = 0; h < 2; h++) begin
          if (5'({word_index, 1'b0}) + 5'(h) < select_groups) begin
            req_data[h*GRP_W +: GRP_W] <= group_entry(group_row[{word_index[1:0], 1'(h)}],
                                                      GRP_VALID_W'(group_ways[{word_index[1:0], 1'(h)}]));
          end
        end
      end

      if (state == S_WRITE_BUCKET) begin
        req_op <= OP_WRITE_BUCKET;
        req_addr <= cmd_bucket;
        req_data <= SLOT_W'(bucket_word(select_vector, select_width, select_offset, new_base, key_count));
      end
    end
  end

  // decision and layout of a colliding insert
  always_ff @(posedge layout_clock) begin
    if (rst_n) begin
      case (state)

        S_DECIDE: begin
          decide_tag <= key_tag_now;
          decide_exists <= old_vector[key_tag_now];
          decide_row <= entry_now[GRP_ROW_LSB +: 8];
          decide_ways <= entry_now[GRP_VALID_LSB +: GRP_VALID_W];
          decide_bad <= (^probe_bucket) || (old_vector[key_tag_now] && (^entry_now));
          decide_overflow <= old_count >= 4'(MAX_KEYS);
          // An uncorrectable way and a word outside its format are refused only after a hit. The
          // bank's probe checks parity alone, so it can still find the key through such a word.
          decide_refused <= old_width > 3'd4
                            || (old_vector[key_tag_now]
                                && ((probe_uncorrectable & entry_now[GRP_VALID_LSB +: WAYS]) != '0
                                    || entry_now[GRP_PARITY-1:GRP_VALID_LSB+WAYS] != '0));
          decide_groups <= count_bits(old_vector);
        end

        S_DECIDE_PATH: begin
          if (read_aligned && !decide_bad && !probe_hit && !decide_refused && !decide_overflow
              && simple_chosen) begin
            simple_entry <= group_entry(decide_row, decide_ways | GRP_VALID_W'(1 << simple_way));
          end
        end

        S_COLLIDE: begin
          old_words <= 3'((decide_groups + 5'd1) >> 1);
          issue_index <= '0;
          if (decide_groups <= 5'(OLD_KEYS) && decide_groups != '0 && probe_row_used) begin
            old_row[0] <= decide_row;
            old_ways[0] <= decide_ways[WAYS-1:0];
          end
        end

        S_READ_INDIR: begin
          issue_index <= issue_index + 4'd1;
        end

        S_CHECK_GROUPS: begin
          old_row <= check_row;
          old_ways <= check_ways;
          issue_index <= '0;
        end

        S_READ_ROW: begin
          issue_index <= issue_index + 4'd1;
        end

        S_APPEND: begin
          tag_source_buffer[old_keys[2:0]] <= cmd_tag_source;
          key_count <= old_keys + 4'd1;
          rehash_index <= '0;
        end

        S_REHASH: begin
          tag_source_buffer[rehash_index[2:0]] <= hash_tag_source;
          rehash_index <= rehash_index + 4'd1;
        end

        S_SELECT_CHECK: begin
          new_base <= run_base[run_length[1:0] - 2'd1];
          new_words <= run_length;
          groups_left <= select_vector;
          group_index <= '0;
        end

        S_GROUP: begin
          group_tag <= lowest_tag;
          group_size <= 3'(select_tag_size[lowest_tag]);
        end

        S_GROUP_WAIT: begin
          release_index <= '0;
          if (row_done) begin
            group_row_found <= row_index;
          end
        end

        S_GROUP_PICK: begin
          group_row[group_index[2:0]] <= group_row_found;
          group_ways[group_index[2:0]] <= row_ways;
          group_unused[group_index[2:0]] <= row_ways;
          groups_left[group_tag] <= 1'b0;
          group_index <= group_index + 4'd1;
          key_index <= '0;
        end

        S_ROLLBACK: begin
          if (release_valid && free_ready) begin
            release_index <= release_index + 3'd1;
          end
        end

        S_WRITE_KEYS: begin
          group_unused[write_rank] <= group_unused[write_rank] & ~WAYS'(1 << write_way);
          key_index <= key_index + 4'd1;
          word_index <= '0;
        end

        S_WRITE_INDIR: begin
          word_index <= word_index + 3'd1;
        end

        S_COMMIT_WAIT: begin
          release_index <= '0;
        end

        S_RELEASE: begin
          if (release_valid && free_ready) begin
            release_index <= release_index + 3'd1;
          end
        end

        default: begin
        end

      endcase
    end
  end

  // checks, armed once a reset has come and gone
  logic checks_on;

  emt_check_arm u_check_arm (.clk(clk), .rst_n(rst_n), .armed(checks_on));

  // serialised commands, bucket word last
  first_op_quiet : assert property (@(posedge clk) disable iff (!checks_on || !rst_n)
                                    (state == S_PROBE || state == S_RAW_ISSUE || (state == S_CLEAR && clear_index == '0))
                                    |-> quiet);
  bucket_word_last : assert property (@(posedge clk) disable iff (!checks_on || !rst_n)
                                      state == S_WRITE_BUCKET |-> key_index == key_count && word_index == new_words);

endmodule
