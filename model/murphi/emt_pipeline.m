-- Badger-EMT insert engine and one bank pipeline, cycle by cycle

-- variant switches, all 0 for the design
-- COMMIT_FIRST: a colliding insert writes the bucket word before its keys and group entries
-- EARLY_RELEASE: old ways and words return to the free maps when the commit is issued
-- NO_DRAIN: the engine starts the next command without waiting for the last responses
const
  COMMIT_FIRST: 0;
  EARLY_RELEASE: 0;
  NO_DRAIN: 0;

  KEYS: 5;
  BUCKETS: 2;
  WORDS: 3;
  ROWS: 3;
  WAYS: 2;
  COMMANDS: 3;
  MAX_OPS: 5;

type
  key_t: 0..KEYS;
  bucket_t: 0..BUCKETS - 1;
  word_t: 0..WORDS - 1;
  row_t: 0..ROWS - 1;
  way_t: 0..WAYS - 1;
  mask_t: 0..3;
  version_t: 0..COMMANDS;

  bucket_word_t: record
    vector: mask_t;
    width: 0..1;
    base: word_t;
    count: 0..4;
  end;

  entry_t: record
    row: row_t;
    valid: mask_t;
  end;

  indir_word_t: array [0..1] of entry_t;

  kind_t: enum { LOOKUP, PROBE, READ_INDIR, READ_ROW, WRITE_KEY, WRITE_INDIR, WRITE_BUCKET };

  op_t: record
    kind: kind_t;
    key: key_t;
    bucket: bucket_t;
    word: word_t;
    half: 0..1;
    row: row_t;
    way: way_t;
    write_bucket: bucket_word_t;
    write_indir: indir_word_t;
    found: boolean;
    seen_bucket: bucket_word_t;
    seen_indir: indir_word_t;
    seen_row: array [way_t] of key_t;
    hit: boolean;
    commit: boolean;
    version: version_t;
    floor: version_t;
  end;

  engine_state_t: enum { E_IDLE, E_PROBE, E_WAIT_PROBE, E_READ, E_WAIT_READ, E_WAIT_ROW, E_ISSUE, E_DRAIN, E_DONE };

var
  -- tables
  bucket: array [bucket_t] of bucket_word_t;
  indir: array [word_t] of indir_word_t;
  slot: array [row_t] of array [way_t] of key_t;
  word_free: array [word_t] of boolean;
  way_free: array [row_t] of mask_t;

  -- stages 5 (input register), 6 (bucket), 7 (indirection), 8 (key); the three stages after
  -- the key read touch no table and are merged into the output stage 9
  stage: array [5..9] of op_t;
  busy: array [5..9] of boolean;

  -- engine
  engine: engine_state_t;
  command: 0..COMMANDS;
  outstanding: 0..MAX_OPS + 2;
  probe: op_t;
  readback: op_t;
  program: array [0..MAX_OPS - 1] of op_t;
  program_length: 0..MAX_OPS;
  program_next: 0..MAX_OPS;
  release_pending: boolean;
  release_word: word_t;
  release_row: row_t;
  release_ways: mask_t;

  -- checking state
  version: array [bucket_t] of version_t;
  members: array [bucket_t] of array [version_t] of array [1..KEYS] of boolean;
  committing: array [bucket_t] of version_t;
  acknowledged: array [bucket_t] of version_t;

-- command list, key tag bits and home buckets
function command_key(c: 1..COMMANDS): key_t;
begin
  switch c
    case 1: return 2;
    case 2: return 3;
  else
    return 5;
  end;
end;

function home(k: key_t): bucket_t;
begin
  if k <= 3 then
    return 0;
  end;
  return 1;
end;

-- tag source bit seen at width 1
function tag_bit(k: key_t): 0..1;
begin
  if k = 3 | k = 5 then
    return 1;
  end;
  return 0;
end;

function tag_of(k: key_t; w: bucket_word_t): 0..1;
begin
  if w.width = 0 then
    return 0;
  end;
  return tag_bit(k);
end;

function has_bit(mask: mask_t; bit: 0..1): boolean;
begin
  if bit = 0 then
    return mask % 2 = 1;
  end;
  return mask >= 2;
end;

function bit_of(bit: 0..1): mask_t;
begin
  if bit = 0 then
    return 1;
  end;
  return 2;
end;

function lowest_free(mask: mask_t): 0..2;
begin
  if has_bit(mask, 0) then
    return 0;
  elsif has_bit(mask, 1) then
    return 1;
  end;
  return 2;
end;

function free_ways(mask: mask_t): 0..2;
begin
  return (mask % 2) + (mask / 2);
end;

-- bank stage actions

-- The group entry commits a simple insert and the bucket word commits a colliding one. A lookup
-- takes its version when it reads the group entry, one stage after the bucket word.
procedure commit_version(o: op_t);
begin
  version[o.bucket] := version[o.bucket] + 1;
  for k: 1..KEYS do
    members[o.bucket][version[o.bucket]][k] := members[o.bucket][version[o.bucket] - 1][k];
  end;
  members[o.bucket][version[o.bucket]][o.key] := true;
end;

procedure stage_bucket(var o: op_t);
var t: 0..1;
begin
  switch o.kind
  case LOOKUP, PROBE:
    o.seen_bucket := bucket[o.bucket];
    t := tag_of(o.key, o.seen_bucket);
    o.found := has_bit(o.seen_bucket.vector, t);
    if o.found then
      -- rank below two groups is 0 or 1, both in the base word
      o.word := o.seen_bucket.base;
      if t = 1 & has_bit(o.seen_bucket.vector, 0) then
        o.half := 1;
      else
        o.half := 0;
      end;
    end;
  case WRITE_BUCKET:
    bucket[o.bucket] := o.write_bucket;
    if o.commit then
      commit_version(o);
    end;
  else
  end;
end;

procedure stage_indir(var o: op_t);
begin
  switch o.kind
  case LOOKUP, PROBE:
    o.version := version[o.bucket];
    if o.found then
      o.seen_indir := indir[o.word];
      o.row := indir[o.word][o.half].row;
    end;
  case READ_INDIR:
    o.seen_indir := indir[o.word];
  case WRITE_INDIR:
    indir[o.word] := o.write_indir;
    if o.commit then
      commit_version(o);
    end;
  else
  end;
end;

procedure stage_key(var o: op_t);
var valid: mask_t;
begin
  switch o.kind
  case LOOKUP, PROBE:
    o.hit := false;
    if o.found then
      valid := o.seen_indir[o.half].valid;
      for w: way_t do
        o.seen_row[w] := slot[o.row][w];
        if has_bit(valid, w) & slot[o.row][w] = o.key then
          o.hit := true;
        end;
      end;
    end;
  case READ_ROW:
    for w: way_t do
      o.seen_row[w] := slot[o.row][w];
    end;
  case WRITE_KEY:
    slot[o.row][o.way] := o.key;
  else
  end;
end;

-- lookups see one whole bucket version, never older than the last acknowledge before they issued
procedure check_lookup(o: op_t);
begin
  if o.hit != members[o.bucket][o.version][o.key] then
    error "lookup saw a mix of old and new bucket";
  end;
  if o.version < o.floor then
    error "lookup issued after the acknowledge saw the old bucket";
  end;
  cover "lookup of key 1 through the old bucket ends after the regrouping commit" o.key = 1 & o.version = 1 & version[0] = 2;
end;

-- engine

procedure add_op(o: op_t);
begin
  program[program_length] := o;
  program_length := program_length + 1;
end;

procedure make_write_key(k: key_t; r: row_t; w: way_t; var o: op_t);
begin
  undefine o;
  o.kind := WRITE_KEY;
  o.commit := false;
  o.key := k;
  o.bucket := home(k);
  o.row := r;
  o.way := w;
end;

procedure make_write_bucket(k: key_t; value: bucket_word_t; var o: op_t);
begin
  undefine o;
  o.kind := WRITE_BUCKET;
  o.commit := false;
  o.key := k;
  o.bucket := home(k);
  o.write_bucket := value;
end;

procedure make_write_indir(k: key_t; d: word_t; value: indir_word_t; var o: op_t);
begin
  undefine o;
  o.kind := WRITE_INDIR;
  o.commit := false;
  o.key := k;
  o.bucket := home(k);
  o.word := d;
  o.write_indir := value;
end;

-- simple insert, or none when the group is missing or its row is full
function simple_way(p: op_t): 0..2;
begin
  if !p.found then
    return 2;
  end;
  return lowest_free(way_free[p.row]);
end;

procedure plan_simple(p: op_t);
var w: way_t; o: op_t; value: indir_word_t; b: bucket_word_t;
begin
  w := simple_way(p);
  way_free[p.row] := way_free[p.row] - bit_of(w);
  program_length := 0;
  make_write_key(p.key, p.row, w, o);
  add_op(o);
  value := p.seen_indir;
  value[p.half].valid := value[p.half].valid + bit_of(w);
  make_write_indir(p.key, p.word, value, o);
  o.commit := true;
  add_op(o);
  b := p.seen_bucket;
  b.count := b.count + 1;
  make_write_bucket(p.key, b, o);
  add_op(o);
  release_pending := false;
end;

-- colliding insert of a bucket with one group: width 0 if the keys fit one row, else width 1
procedure plan_collide(p: op_t; r: op_t);
var
  keys: array [0..2] of key_t;
  n: 0..3;
  width: 0..1;
  size: array [0..1] of 0..3;
  trial: array [row_t] of mask_t;
  group_row: array [0..1] of row_t;
  group_ways: array [0..1] of mask_t;
  run: 0..WORDS;
  fits: boolean;
  t: 0..1;
  w: 0..2;
  o: op_t;
  value: indir_word_t;
  b: bucket_word_t;
  half: 0..1;
begin
  n := 0;
  for x: 0..2 do
    undefine keys[x];
  end;
  for v: way_t do
    if has_bit(r.seen_indir[p.half].valid, v) then
      keys[n] := r.seen_row[v];
      n := n + 1;
    end;
  end;
  keys[n] := p.key;
  n := n + 1;

  width := 0;
  if n > WAYS then
    width := 1;
  end;
  size[0] := 0;
  size[1] := 0;
  for i: 0..2 do
    if i < n then
      if width = 0 then
        size[0] := size[0] + 1;
      else
        size[tag_bit(keys[i])] := size[tag_bit(keys[i])] + 1;
      end;
    end;
  end;

  fits := size[0] <= WAYS & size[1] <= WAYS;
  run := WORDS;
  for d: word_t do
    if run = WORDS & word_free[d] then
      run := d;
    end;
  end;
  fits := fits & run < WORDS;

  for x: row_t do
    trial[x] := way_free[x];
  end;
  for g: 0..1 do
    undefine group_row[g];
    group_ways[g] := 0;
    if fits & size[g] > 0 then
      fits := false;
      for x: row_t do
        if !fits & free_ways(trial[x]) >= size[g] then
          fits := true;
          group_row[g] := x;
        end;
      end;
      if fits then
        for i: 1..2 do
          if i <= size[g] then
            w := lowest_free(trial[group_row[g]]);
            trial[group_row[g]] := trial[group_row[g]] - bit_of(w);
            group_ways[g] := group_ways[g] + bit_of(w);
          end;
        end;
      end;
    end;
  end;
  if !fits then
    error "no space in the collide plan";
  end;

  for x: row_t do
    way_free[x] := trial[x];
  end;
  word_free[run] := false;
  release_pending := true;
  release_word := p.word;
  release_row := r.row;
  release_ways := r.seen_indir[p.half].valid;

  program_length := 0;
  b.vector := 0;
  b.width := width;
  b.base := run;
  b.count := p.seen_bucket.count + 1;
  for g: 0..1 do
    if size[g] > 0 then
      b.vector := b.vector + bit_of(g);
    end;
  end;
  if COMMIT_FIRST = 1 then
    make_write_bucket(p.key, b, o);
    o.commit := true;
    add_op(o);
  end;

  -- keys in read-back order, each group filling its ways from the lowest
  for g: 0..1 do
    w := 0;
    for i: 0..2 do
      if i < n & size[g] > 0 then
        t := 0;
        if width = 1 then
          t := tag_bit(keys[i]);
        end;
        if t = g then
          while !has_bit(group_ways[g], w) do
            w := w + 1;
          end;
          make_write_key(keys[i], group_row[g], w, o);
          add_op(o);
          w := w + 1;
        end;
      end;
    end;
  end;

  half := 0;
  for h: 0..1 do
    value[h].row := 0;
    value[h].valid := 0;
  end;
  for g: 0..1 do
    if size[g] > 0 then
      value[half].row := group_row[g];
      value[half].valid := group_ways[g];
      if half = 0 then
        half := 1;
      end;
    end;
  end;
  make_write_indir(p.key, run, value, o);
  add_op(o);

  if COMMIT_FIRST = 0 then
    make_write_bucket(p.key, b, o);
    o.commit := true;
    add_op(o);
  end;
end;

procedure release_old();
begin
  if release_pending then
    word_free[release_word] := true;
    way_free[release_row] := way_free[release_row] + release_ways;
    release_pending := false;
    undefine release_word;
    undefine release_row;
    undefine release_ways;
  end;
end;

procedure engine_response(o: op_t);
begin
  outstanding := outstanding - 1;
  switch o.kind
  case PROBE:
    probe := o;
    engine := E_READ;
  case READ_INDIR:
    readback := o;
  case READ_ROW:
    readback.seen_row := o.seen_row;
    engine := E_ISSUE;
    plan_collide(probe, readback);
    program_next := 0;
  case WRITE_BUCKET:
    if NO_DRAIN = 1 & o.commit then
      release_old();
    end;
  else
  end;
end;

startstate
begin
  -- bucket 0 holds key 1 in row 0 way 0, bucket 1 holds key 4 in row 2 way 1
  for x: row_t do
    for w: way_t do
      slot[x][w] := 0;
    end;
    way_free[x] := 3;
  end;
  for d: word_t do
    for h: 0..1 do
      indir[d][h].row := 0;
      indir[d][h].valid := 0;
    end;
    word_free[d] := true;
  end;
  slot[0][0] := 1;
  slot[2][1] := 4;
  way_free[0] := 2;
  way_free[2] := 1;
  indir[0][0].valid := 1;
  indir[1][0].row := 2;
  indir[1][0].valid := 2;
  word_free[0] := false;
  word_free[1] := false;
  bucket[0].vector := 1;
  bucket[0].width := 0;
  bucket[0].base := 0;
  bucket[0].count := 1;
  bucket[1].vector := 1;
  bucket[1].width := 0;
  bucket[1].base := 1;
  bucket[1].count := 1;

  for i: 5..9 do
    undefine stage[i];
    busy[i] := false;
  end;

  engine := E_IDLE;
  command := 0;
  outstanding := 0;
  undefine probe;
  undefine readback;
  for i: 0..MAX_OPS - 1 do
    undefine program[i];
  end;
  program_length := 0;
  program_next := 0;
  release_pending := false;
  undefine release_word;
  undefine release_row;
  undefine release_ways;

  for b: bucket_t do
    version[b] := 0;
    committing[b] := 0;
    acknowledged[b] := 0;
    for v: version_t do
      for k: 1..KEYS do
        members[b][v][k] := false;
      end;
    end;
  end;
  members[0][0][1] := true;
  members[1][0][4] := true;
end;

-- One clock edge. The lookup offered this cycle is key `offer`, or none for 0; an engine op takes
-- the slot ahead of it. The engine may leave a gap between the writes of a command.
ruleset offer: 0..KEYS; stall: boolean do
  rule "cycle"
    !stall | engine = E_ISSUE
  ==>
  var incoming: op_t; issued: boolean;
  begin
    -- output stage
    if busy[9] then
      if stage[9].kind = LOOKUP then
        check_lookup(stage[9]);
      else
        engine_response(stage[9]);
      end;
    end;

    -- advance, each op doing its SRAM access as it enters the stage
    for i := 9 to 6 by -1 do
      busy[i] := busy[i - 1];
      if busy[i] then
        stage[i] := stage[i - 1];
      else
        undefine stage[i];
      end;
    end;
    if busy[8] then
      stage_key(stage[8]);
    end;
    if busy[7] then
      stage_indir(stage[7]);
    end;
    if busy[6] then
      stage_bucket(stage[6]);
    end;

    -- engine issue
    issued := false;
    undefine incoming;
    switch engine
    case E_IDLE:
      if command < COMMANDS & (outstanding = 0 | NO_DRAIN = 1) then
        command := command + 1;
        engine := E_PROBE;
      elsif command = COMMANDS & outstanding = 0 then
        engine := E_DONE;
      end;
    case E_PROBE:
      incoming.kind := PROBE;
      incoming.key := command_key(command);
      incoming.bucket := home(incoming.key);
      issued := true;
      engine := E_WAIT_PROBE;
    case E_READ:
      if probe.hit | !probe.found then
        error "the model's commands insert new keys into existing groups only";
      elsif simple_way(probe) < 2 then
        plan_simple(probe);
        program_next := 0;
        engine := E_ISSUE;
      else
        incoming.kind := READ_INDIR;
        incoming.key := probe.key;
        incoming.bucket := probe.bucket;
        incoming.word := probe.word;
        issued := true;
        engine := E_WAIT_READ;
      end;
    case E_WAIT_READ:
      -- the row read follows the read of the group's indirection word
      if !isundefined(readback.kind) then
        incoming.kind := READ_ROW;
        incoming.key := probe.key;
        incoming.bucket := probe.bucket;
        incoming.row := readback.seen_indir[probe.half].row;
        readback.row := incoming.row;
        issued := true;
        engine := E_WAIT_ROW;
      end;
    case E_ISSUE:
      if !stall then
        incoming := program[program_next];
        issued := true;
        undefine program[program_next];
        program_next := program_next + 1;
        if incoming.commit then
          committing[incoming.bucket] := committing[incoming.bucket] + 1;
          if EARLY_RELEASE = 1 then
            release_old();
          end;
        end;
        if program_next = program_length then
          engine := E_DRAIN;
        end;
      end;
    case E_DRAIN:
      if outstanding = 0 | NO_DRAIN = 1 then
        if NO_DRAIN = 0 then
          release_old();
        end;
        acknowledged[home(command_key(command))] := committing[home(command_key(command))];
        undefine probe;
        undefine readback;
        program_length := 0;
        program_next := 0;
        engine := E_IDLE;
      end;
    else
    end;

    if issued then
      outstanding := outstanding + 1;
    elsif offer != 0 then
      incoming.kind := LOOKUP;
      incoming.key := offer;
      incoming.bucket := home(offer);
      incoming.floor := acknowledged[home(offer)];
      issued := true;
    end;
    stage[5] := incoming;
    busy[5] := issued;
  end;
end;

rule "quiet"
  engine = E_DONE & !busy[5] & !busy[6] & !busy[7] & !busy[8] & !busy[9]
==>
begin
  for k: 1..KEYS do
    if !members[home(k)][version[home(k)]][k] then
      error "a key was lost";
    end;
  end;

  -- the third insert reuses the row and word that the second released
  if slot[0][0] != 4 | slot[0][1] != 5 | bucket[1].base != 0 | bucket[0].width != 1 then
    error "the commands did not take the planned course";
  end;
end;

-- every way is owned by exactly one group of a bucket, or is free
invariant "free map matches the table when idle"
  (engine = E_IDLE & outstanding = 0 & !release_pending) ->
  forall x: row_t do
    forall w: way_t do
      has_bit(way_free[x], w) =
        !(exists b: bucket_t do
            exists h: 0..1 do
              has_bit(bucket[b].vector, h)
              & indir[bucket[b].base][(h = 1 & has_bit(bucket[b].vector, 0)) ? 1 : 0].row = x
              & has_bit(indir[bucket[b].base][(h = 1 & has_bit(bucket[b].vector, 0)) ? 1 : 0].valid, w)
            end
          end)
    end
  end;

cover "every insert acknowledged with the bank empty"
  engine = E_DONE & !busy[5] & !busy[6] & !busy[7] & !busy[8] & !busy[9];
