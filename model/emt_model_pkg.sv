// Badger-EMT reference model: hash, SEC-DED code, word fields and the table
/* verilator lint_off UNUSEDSIGNAL */
package emt_model_pkg;

  import emt_pkg::*;

  // hash
  function automatic logic [31:0] crc32c_step(logic [31:0] crc, logic [7:0] data);
    logic [31:0] next;
    next = crc ^ {24'd0, data};
    for (int i = 0; i < 8; i++) begin
      next = next[0] ? ((next >> 1) ^ 32'h82F63B78) : (next >> 1);
    end
    return next;
  endfunction

  function automatic logic [31:0] crc32c(logic [95:0] key);
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    for (int i = 0; i < 12; i++) begin
      crc = crc32c_step(crc, key[8*i +: 8]);
    end
    return crc ^ 32'hFFFFFFFF;
  endfunction

  function automatic logic [1:0] bank_of(logic [95:0] key);
    logic [31:0] crc;
    crc = crc32c(key);
    return crc[1:0];
  endfunction

  function automatic logic [7:0] bucket_of(logic [95:0] key);
    logic [31:0] crc;
    crc = crc32c(key);
    return crc[9:2];
  endfunction

  function automatic logic [15:0] tagsrc_of(logic [95:0] key);
    logic [31:0] crc;
    crc = crc32c(key);
    return crc[25:10];
  endfunction

  // tag and rank
  function automatic logic [3:0] tag_of(logic [15:0] tag_source, logic [2:0] width, logic [1:0] offset);
    logic [15:0] shifted;
    logic [15:0] mask;
    shifted = tag_source >> (4 * offset);
    mask = (16'd1 << width) - 16'd1;
    return 4'(shifted & mask);
  endfunction

  function automatic logic [3:0] rank_of(logic [15:0] vector, logic [3:0] tag);
    logic [15:0] below;
    logic [3:0] rank;
    below = vector & ((16'd1 << tag) - 16'd1);
    rank = 4'd0;
    for (int i = 0; i < 16; i++) begin
      rank = rank + 4'(below[i]);
    end
    return rank;
  endfunction

  // SEC-DED code
  // Data bit k sits at the k-th codeword position in 3..127 that is not a power of two.
  function automatic logic [6:0] ecc_hamming(logic [119:0] data);
    logic [6:0] hamming;
    int k;
    hamming = 7'd0;
    k = 0;
    for (int position = 3; position < 128; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (data[k]) begin
          hamming = hamming ^ 7'(position);
        end
        k++;
      end
    end
    return hamming;
  endfunction

  function automatic logic [7:0] ecc_check(logic [119:0] data);
    logic [6:0] hamming;
    hamming = ecc_hamming(data);
    return {(^data) ^ (^hamming), hamming};
  endfunction

  // data bit at a position that is not a power of two
  function automatic int ecc_data_index(logic [6:0] position);
    int powers;
    powers = 0;
    for (int i = 0; i < 7; i++) begin
      if ((32'd1 << i) <= 32'(position)) begin
        powers++;
      end
    end
    return int'(position) - powers - 1;
  endfunction

  typedef struct packed {
    logic [119:0] data;
    logic corrected;
    logic uncorrectable;
  } ecc_decode_t;

  function automatic ecc_decode_t ecc_decode(logic [127:0] slot);
    ecc_decode_t decoded;
    logic [6:0] syndrome;
    logic overall;
    decoded.data = slot[119:0];
    decoded.corrected = 1'b0;
    decoded.uncorrectable = 1'b0;
    syndrome = ecc_hamming(slot[119:0]) ^ slot[126:120];
    overall = ^slot;

    if (overall && syndrome != 7'd0) begin
      decoded.corrected = 1'b1;
      if ((syndrome & (syndrome - 7'd1)) != 7'd0) begin
        decoded.data[ecc_data_index(syndrome)] = ~slot[ecc_data_index(syndrome)];
      end
    end else if (overall) begin
      decoded.corrected = 1'b1;
    end else if (syndrome != 7'd0) begin
      decoded.uncorrectable = 1'b1;
    end
    return decoded;
  endfunction

  // key slot
  function automatic logic [127:0] slot_make(logic [95:0] key, logic [23:0] result);
    logic [119:0] data;
    data = {result, key};
    return {ecc_check(data), data};
  endfunction

  function automatic logic [95:0] slot_key(logic [119:0] data);
    return data[95:0];
  endfunction

  function automatic logic [23:0] slot_result(logic [119:0] data);
    return data[119:96];
  endfunction

  // bucket word
  function automatic logic bucket_parity(logic [32:0] fields);
    return ^fields;
  endfunction

  function automatic logic bucket_parity_ok(logic [33:0] word);
    return ~^word;
  endfunction

  function automatic logic [33:0] bucket_make(logic [15:0] vector, logic [2:0] width, logic [1:0] offset,
                                              logic [7:0] base, logic [3:0] count);
    logic [32:0] fields;
    fields = {count, base, offset, width, vector};
    return {bucket_parity(fields), fields};
  endfunction

  function automatic logic [15:0] bucket_vector(logic [33:0] word);
    return word[15:0];
  endfunction

  function automatic logic [2:0] bucket_width(logic [33:0] word);
    return word[18:16];
  endfunction

  function automatic logic [1:0] bucket_offset(logic [33:0] word);
    return word[20:19];
  endfunction

  function automatic logic [7:0] bucket_base(logic [33:0] word);
    return word[28:21];
  endfunction

  function automatic logic [3:0] bucket_count(logic [33:0] word);
    return word[32:29];
  endfunction

  // group entry and indirection word
  function automatic logic group_parity(logic [14:0] fields);
    return ^fields;
  endfunction

  function automatic logic group_parity_ok(logic [15:0] entry);
    return ~^entry;
  endfunction

  function automatic logic [15:0] group_make(logic [7:0] row, logic [5:0] valid);
    logic [14:0] fields;
    fields = {1'b0, valid, row};
    return {group_parity(fields), fields};
  endfunction

  function automatic logic [7:0] group_row(logic [15:0] entry);
    return entry[7:0];
  endfunction

  function automatic logic [5:0] group_valid(logic [15:0] entry);
    return entry[13:8];
  endfunction

  function automatic logic [15:0] indir_entry(logic [31:0] word, logic half);
    return half ? word[31:16] : word[15:0];
  endfunction

  function automatic logic [7:0] indir_address(logic [7:0] base, logic [3:0] rank);
    return base + 8'(rank >> 1);
  endfunction

  // raw address
  function automatic logic [13:0] raw_address(logic [1:0] bank, logic [3:0] memory, logic [7:0] index);
    return {bank, memory, index};
  endfunction

  // lookup outcome
  typedef struct packed {
    logic hit;
    logic error;
    logic [23:0] result;
    logic corrected;
    logic uncorrectable;
    logic parity;
    logic [2:0] way;
    logic [7:0] row;
  } lookup_t;

  // Table of four banks, changed only by whole commands, so its state after each command is the
  // state that every lookup issued after that command's acknowledge must see.
  class emt_table_model;

    logic [33:0] bucket [BANKS][256];
    logic [31:0] indir [BANKS][256];
    logic [127:0] slot [BANKS][WAYS][256];

    // engine free maps
    bit word_free [BANKS][256];
    logic [WAYS-1:0] way_free [BANKS][256];

    int keys_held;
    int bank_keys [BANKS];

    // CONTROL bit 0
    bit hit_error_masked;

    function new();
      hit_error_masked = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        for (int i = 0; i < 256; i++) begin
          indir[b][i] = 32'd0;
          for (int w = 0; w < WAYS; w++) begin
            slot[b][w][i] = 128'd0;
          end
        end
      end
      clear();
    endfunction

    function void clear();
      for (int b = 0; b < BANKS; b++) begin
        for (int i = 0; i < 256; i++) begin
          bucket[b][i] = 34'd0;
          word_free[b][i] = 1'b1;
          way_free[b][i] = '1;
        end
        bank_keys[b] = 0;
      end
      keys_held = 0;
    endfunction

    // raw test access, which bypasses the free maps exactly as the engine's raw ops do
    function void raw_write(logic [13:0] address, logic [127:0] data);
      logic [1:0] b;
      logic [3:0] memory;
      logic [7:0] index;
      {b, memory, index} = address;
      if (memory == RAW_MEM_BUCKET) begin
        bucket[b][index] = data[33:0];
      end else if (memory == RAW_MEM_INDIR) begin
        indir[b][index] = data[31:0];
      end else if (int'(memory) - int'(RAW_MEM_WAY0) < WAYS) begin
        slot[b][int'(memory) - int'(RAW_MEM_WAY0)][index] = data;
      end
    endfunction

    function logic [127:0] raw_read(logic [13:0] address);
      logic [1:0] b;
      logic [3:0] memory;
      logic [7:0] index;
      {b, memory, index} = address;
      if (memory == RAW_MEM_BUCKET) begin
        return {94'd0, bucket[b][index]};
      end else if (memory == RAW_MEM_INDIR) begin
        return {96'd0, indir[b][index]};
      end else if (int'(memory) - int'(RAW_MEM_WAY0) < WAYS) begin
        return slot[b][int'(memory) - int'(RAW_MEM_WAY0)][index];
      end
      return 128'd0;
    endfunction

    function lookup_t lookup_detail(logic [95:0] key);
      lookup_t outcome;
      logic [1:0] b;
      logic [33:0] word;
      logic [15:0] vector;
      logic [3:0] tag;
      logic [3:0] rank;
      logic [15:0] entry;
      logic [5:0] valid;
      ecc_decode_t decoded;

      outcome = '0;
      b = bank_of(key);
      word = bucket[b][bucket_of(key)];
      if (!bucket_parity_ok(word)) begin
        outcome.error = 1'b1;
        outcome.parity = 1'b1;
        return outcome;
      end

      vector = bucket_vector(word);
      tag = tag_of(tagsrc_of(key), bucket_width(word), bucket_offset(word));
      if (!vector[tag]) begin
        return outcome;
      end

      rank = rank_of(vector, tag);
      entry = indir_entry(indir[b][indir_address(bucket_base(word), rank)], rank[0]);
      if (!group_parity_ok(entry)) begin
        outcome.error = 1'b1;
        outcome.parity = 1'b1;
        return outcome;
      end

      outcome.row = group_row(entry);
      valid = group_valid(entry);
      for (int w = 0; w < WAYS; w++) begin
        if (valid[w]) begin
          decoded = ecc_decode(slot[b][w][outcome.row]);
          outcome.corrected |= decoded.corrected;
          outcome.uncorrectable |= decoded.uncorrectable;
          if (!outcome.hit && !decoded.uncorrectable && slot_key(decoded.data) == key) begin
            outcome.hit = 1'b1;
            outcome.way = 3'(w);
            outcome.result = slot_result(decoded.data);
          end
        end
      end
      // A hit beside an uncorrectable way keeps the error unless CONTROL masks it. The engine's probe
      // reads hit before error, so an insert sees the same outcome either way.
      outcome.error = outcome.uncorrectable && !(outcome.hit && hit_error_masked);
      return outcome;
    endfunction

    function void lookup(logic [95:0] key, output logic hit, output logic [23:0] result);
      lookup_t outcome;
      outcome = lookup_detail(key);
      hit = outcome.hit;
      result = outcome.result;
    endfunction

    function logic [2:0] insert(logic [95:0] key, logic [23:0] result);
      lookup_t probe;
      logic [1:0] b;
      logic [7:0] k;
      logic [33:0] word;
      logic [15:0] vector;
      logic [3:0] tag;
      logic [3:0] rank;
      logic [7:0] address;
      logic [15:0] entry;
      logic [7:0] row;
      int way;

      // probe
      if (engine_word_bad(key)) begin
        return RES_BAD_WORD;
      end
      probe = lookup_detail(key);
      b = bank_of(key);
      k = bucket_of(key);
      if (probe.hit) begin
        slot[b][int'(probe.way)][probe.row] = slot_make(key, result);
        return RES_UPDATED;
      end
      if (probe.error) begin
        return RES_BAD_WORD;
      end

      word = bucket[b][k];
      if (bucket_count(word) >= 4'(MAX_KEYS)) begin
        return RES_OVERFLOW;
      end

      // simple insert into an existing group
      vector = bucket_vector(word);
      tag = tag_of(tagsrc_of(key), bucket_width(word), bucket_offset(word));
      if (vector[tag]) begin
        rank = rank_of(vector, tag);
        address = indir_address(bucket_base(word), rank);
        entry = indir_entry(indir[b][address], rank[0]);
        row = group_row(entry);
        way = lowest_free(way_free[b][row]);
        if (way < WAYS) begin
          slot[b][way][row] = slot_make(key, result);
          entry = group_make(row, group_valid(entry) | 6'(1 << way));
          if (rank[0]) begin
            indir[b][address][31:16] = entry;
          end else begin
            indir[b][address][15:0] = entry;
          end
          bucket[b][k] = bucket_make(vector, bucket_width(word), bucket_offset(word),
                                     bucket_base(word), bucket_count(word) + 4'd1);
          way_free[b][row][way] = 1'b0;
          keys_held++;
          bank_keys[b]++;
          return RES_INSERTED;
        end
      end

      return collide(key, result);
    endfunction

    // Only a raw write can make these words, and lookups check parity alone, so the engine's probe
    // takes them as bad like a parity error and never hits through them.
    function bit entry_format_bad(logic [15:0] entry);
      return (entry[14:8] >> WAYS) != 7'd0;
    endfunction

    function bit engine_word_bad(logic [95:0] key);
      logic [1:0] b;
      logic [33:0] word;
      logic [15:0] vector;
      logic [3:0] tag;
      logic [3:0] rank;
      logic [15:0] entry;
      b = bank_of(key);
      word = bucket[b][bucket_of(key)];
      if (!bucket_parity_ok(word)) begin
        return 1'b0;
      end
      if (bucket_width(word) > 3'd4) begin
        return 1'b1;
      end
      vector = bucket_vector(word);
      tag = tag_of(tagsrc_of(key), bucket_width(word), bucket_offset(word));
      if (!vector[tag]) begin
        return 1'b0;
      end
      rank = rank_of(vector, tag);
      entry = indir_entry(indir[b][indir_address(bucket_base(word), rank)], rank[0]);
      return group_parity_ok(entry) && entry_format_bad(entry);
    endfunction

    function int lowest_free(logic [WAYS-1:0] mask);
      for (int w = 0; w < WAYS; w++) begin
        if (mask[w]) begin
          return w;
        end
      end
      return WAYS;
    endfunction

    function int free_count(logic [WAYS-1:0] mask);
      int count;
      count = 0;
      for (int w = 0; w < WAYS; w++) begin
        count += int'(mask[w]);
      end
      return count;
    endfunction

    // Rebuild the bucket with the new key. Old words and ways stay allocated until the new bucket
    // word is written, because lookups may still be reading the old bucket.
    function logic [2:0] collide(logic [95:0] key, logic [23:0] result);
      logic [1:0] b;
      logic [7:0] k;
      logic [33:0] word;
      logic [15:0] old_vector;
      int old_groups;
      logic [15:0] entry;
      logic [5:0] valid;
      ecc_decode_t decoded;
      logic [95:0] keys [16 * WAYS + 1];
      logic [23:0] results [16 * WAYS + 1];
      logic [3:0] tags [16 * WAYS + 1];
      int count;
      int sizes [16];
      int groups;
      int words;
      int base;
      logic [WAYS-1:0] trial_free [256];
      int group_rows [16];
      logic [WAYS-1:0] group_ways [16];
      bit fits;
      logic [2:0] width;
      logic [1:0] offset;
      logic [15:0] vector;
      int rank;
      int way;

      b = bank_of(key);
      k = bucket_of(key);
      word = bucket[b][k];
      old_vector = bucket_vector(word);

      // read back every group in rank order
      count = 0;
      old_groups = 0;
      for (int t = 0; t < 16; t++) begin
        if (old_vector[t]) begin
          entry = indir_entry(indir[b][indir_address(bucket_base(word), 4'(old_groups))], old_groups[0]);
          if (!group_parity_ok(entry) || entry_format_bad(entry)) begin
            return RES_BAD_WORD;
          end
          valid = group_valid(entry);
          for (int w = 0; w < WAYS; w++) begin
            if (valid[w]) begin
              decoded = ecc_decode(slot[b][w][group_row(entry)]);
              if (decoded.uncorrectable) begin
                return RES_BAD_WORD;
              end
              keys[count] = slot_key(decoded.data);
              results[count] = slot_result(decoded.data);
              count++;
            end
          end
          old_groups++;
        end
      end
      keys[count] = key;
      results[count] = result;
      count++;

      // tag select candidates, narrowest first
      fits = 1'b0;
      base = 0;
      width = 3'd0;
      offset = 2'd0;
      for (int candidate = 0; candidate < 17 && !fits; candidate++) begin
        if (candidate == 0) begin
          if (count > WAYS) begin
            continue;
          end
          width = 3'd0;
          offset = 2'd0;
        end else begin
          if (count <= WAYS) begin
            break;
          end
          width = 3'((candidate - 1) / 4 + 1);
          offset = 2'((candidate - 1) % 4);
        end

        // group sizes
        for (int t = 0; t < 16; t++) begin
          sizes[t] = 0;
        end
        for (int i = 0; i < count; i++) begin
          tags[i] = tag_of(tagsrc_of(keys[i]), width, offset);
          sizes[tags[i]]++;
        end
        fits = 1'b1;
        groups = 0;
        for (int t = 0; t < 16; t++) begin
          if (sizes[t] > WAYS) begin
            fits = 1'b0;
          end
          if (sizes[t] > 0) begin
            groups++;
          end
        end
        if (!fits) begin
          continue;
        end

        // indirection run, first fit
        words = (groups + 1) / 2;
        base = find_run(b, words);
        if (base < 0) begin
          fits = 1'b0;
          continue;
        end

        // rows in increasing tag order
        trial_free = way_free[b];
        for (int t = 0; t < 16 && fits; t++) begin
          if (sizes[t] > 0) begin
            group_rows[t] = -1;
            for (int r = 0; r < 256; r++) begin
              if (free_count(trial_free[r]) >= sizes[t]) begin
                group_rows[t] = r;
                break;
              end
            end
            if (group_rows[t] < 0) begin
              fits = 1'b0;
            end else begin
              group_ways[t] = '0;
              for (int n = 0; n < sizes[t]; n++) begin
                way = lowest_free(trial_free[group_rows[t]]);
                trial_free[group_rows[t]][way] = 1'b0;
                group_ways[t][way] = 1'b1;
              end
            end
          end
        end
      end
      if (!fits) begin
        return RES_NO_SPACE;
      end

      // keys, in read-back order within each group
      for (int t = 0; t < 16; t++) begin
        if (sizes[t] > 0) begin
          logic [WAYS-1:0] remaining;
          remaining = group_ways[t];
          for (int i = 0; i < count; i++) begin
            if (tags[i] == 4'(t)) begin
              way = lowest_free(remaining);
              remaining[way] = 1'b0;
              slot[b][way][group_rows[t]] = slot_make(keys[i], results[i]);
            end
          end
        end
      end

      // group entries
      vector = '0;
      rank = 0;
      for (int i = 0; i < words; i++) begin
        indir[b][base + i] = 32'd0;
      end
      for (int t = 0; t < 16; t++) begin
        if (sizes[t] > 0) begin
          entry = group_make(8'(group_rows[t]), 6'(group_ways[t]));
          if (rank % 2 == 1) begin
            indir[b][base + rank / 2][31:16] = entry;
          end else begin
            indir[b][base + rank / 2][15:0] = entry;
          end
          vector[t] = 1'b1;
          rank++;
        end
      end
      for (int i = 0; i < words; i++) begin
        word_free[b][base + i] = 1'b0;
      end
      way_free[b] = trial_free;

      // commit, then release the old run and ways
      bucket[b][k] = bucket_make(vector, width, offset, 8'(base), 4'(count));
      release_run(b, word);
      keys_held++;
      bank_keys[b]++;
      return RES_INSERTED;
    endfunction

    function int find_run(logic [1:0] b, int words);
      for (int i = 0; i + words <= 256; i++) begin
        bit all_free;
        all_free = 1'b1;
        for (int j = 0; j < words; j++) begin
          if (!word_free[b][i + j]) begin
            all_free = 1'b0;
            break;
          end
        end
        if (all_free) begin
          return i;
        end
      end
      return -1;
    endfunction

    function void release_run(logic [1:0] b, logic [33:0] old_word);
      logic [15:0] old_vector;
      logic [15:0] entry;
      logic [7:0] row;
      int groups;
      old_vector = bucket_vector(old_word);
      groups = 0;
      for (int t = 0; t < 16; t++) begin
        if (old_vector[t]) begin
          entry = indir_entry(indir[b][indir_address(bucket_base(old_word), 4'(groups))], groups[0]);
          row = group_row(entry);
          way_free[b][row] = way_free[b][row] | WAYS'(group_valid(entry));
          groups++;
        end
      end
      for (int i = 0; i < (groups + 1) / 2; i++) begin
        word_free[b][bucket_base(old_word) + 8'(i)] = 1'b1;
      end
    endfunction

  endclass

endpackage
