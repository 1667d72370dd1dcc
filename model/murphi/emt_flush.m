-- Badger-EMT insert queue, completion count and flush handshake between reg_clk and clk

-- variant switches, all 0 for the design
-- OLD_POINTER_RESET: a register reset clears the write pointer at once
-- EARLY_RESUME: the register side takes pushes again as soon as flush_req falls
-- CORE_RESET_CLEARS_COUNTS: a core reset clears the read pointer and completion count at once
-- POP_AT_TAKE: the read pointer moves when the engine takes a command, not when it completes
-- PUSH_IN_CORE_RESET: the register side takes pushes through a core reset until it sees flush_req
const
  OLD_POINTER_RESET: 0;
  EARLY_RESUME: 0;
  CORE_RESET_CLEARS_COUNTS: 0;
  POP_AT_TAKE: 0;
  PUSH_IN_CORE_RESET: 0;

  DEPTH: 2;
  COMMANDS: 6;
  REG_RESETS: 2;
  CORE_RESETS: 2;

type
  pointer_t: 0..3;
  count_t: 0..3;
  command_t: 0..COMMANDS;
  slot_t: 0..DEPTH - 1;
  fate_t: enum { UNSENT, QUEUED, RUNNING, EXECUTED, DISCARDED };
  clk_state_t: enum { C_RESET, C_RUN, C_EXECUTE, C_REQUEST, C_WAIT_POINTER, C_WAIT_RELEASE };

var
  -- register side
  reg_reset: boolean;
  write_pointer: pointer_t;
  flushing: boolean;
  flush_ack: boolean;
  released: boolean;
  flush_want: boolean;
  discard_flag: boolean;
  read_pointer_copy: pointer_t;
  completed_copy: count_t;
  flush_req_copy: boolean;
  core_reset_copy: boolean;
  core_hold: boolean;
  memory: array [slot_t] of command_t;

  -- software reading the counts
  outstanding: array [0..2] of command_t;
  outstanding_count: 0..3;
  seen: count_t;

  -- clk side
  clk_state: clk_state_t;
  core_reset: boolean;
  read_pointer: pointer_t;
  completed: count_t;
  flush_req: boolean;
  flush_due: boolean;
  current: command_t;
  aborted: boolean;
  write_pointer_copy: pointer_t;
  flush_ack_copy: boolean;
  flush_want_copy: boolean;

  -- checking state
  next_command: 1..COMMANDS + 1;
  fate: array [1..COMMANDS] of fate_t;
  reg_resets_left: 0..REG_RESETS;
  core_resets_left: 0..CORE_RESETS;
  reset_pending: boolean;
  flush_covers_reset: boolean;
  core_flush_due: boolean;
  request_after_core_reset: boolean;
  answer_after_core_reset: boolean;
  core_reset_unflushed: boolean;

function pointer_add(p: pointer_t; n: 0..3): pointer_t;
begin
  return (p + n) % 4;
end;

function used_entries(): 0..3;
begin
  return (write_pointer + 4 - read_pointer_copy) % 4;
end;

-- The register clock is a quarter of clk, so a register-side change is assumed to reach the clk
-- side before the register side makes its next one. Changes made in one step arrive in any order.
function reg_copies_settled(): boolean;
begin
  return (write_pointer_copy = write_pointer & flush_ack_copy = flush_ack & flush_want_copy = flush_want);
end;

-- Pushes and completion counts are withheld from software while the core reset's hold stands.
function holding(): boolean;
begin
  return PUSH_IN_CORE_RESET = 0 & core_hold;
end;

procedure drop_outstanding();
begin
  for i: 0..2 do
    undefine outstanding[i];
  end;
  outstanding_count := 0;
  undefine seen;
end;

procedure reset_reg_side();
begin
  reg_reset := true;
  flushing := true;
  flush_ack := false;
  released := false;
  flush_want := true;
  read_pointer_copy := 0;
  completed_copy := 0;
  flush_req_copy := false;
  if OLD_POINTER_RESET = 1 then
    write_pointer := 0;
  end;
  drop_outstanding();
  reset_pending := true;
end;

startstate
begin
  reg_reset := false;
  write_pointer := 0;
  flushing := false;
  flush_ack := false;
  released := false;
  flush_want := false;
  discard_flag := false;
  read_pointer_copy := 0;
  completed_copy := 0;
  flush_req_copy := false;
  core_reset_copy := false;
  core_hold := false;
  for s: slot_t do
    memory[s] := 0;
  end;
  drop_outstanding();
  seen := 0;

  clk_state := C_RUN;
  core_reset := false;
  read_pointer := 0;
  completed := 0;
  flush_req := false;
  flush_due := false;
  undefine current;
  aborted := false;
  write_pointer_copy := 0;
  flush_ack_copy := false;
  flush_want_copy := false;

  next_command := 1;
  for c: 1..COMMANDS do
    fate[c] := UNSENT;
  end;
  reg_resets_left := REG_RESETS;
  core_resets_left := CORE_RESETS;
  reset_pending := false;
  flush_covers_reset := false;
  core_flush_due := false;
  request_after_core_reset := false;
  answer_after_core_reset := false;
  core_reset_unflushed := false;
end;

-- register side

rule "push"
  !reg_reset & !flushing & !holding() & next_command <= COMMANDS & used_entries() != DEPTH
  & reg_copies_settled() & outstanding_count < 3
==>
begin
  if core_reset_unflushed then
    error "push taken between a core reset and the end of its flush";
  end;
  if memory[write_pointer % DEPTH] != 0 & fate[memory[write_pointer % DEPTH]] = QUEUED then
    error "push overwrote a queued command";
  end;
  memory[write_pointer % DEPTH] := next_command;
  fate[next_command] := QUEUED;
  write_pointer := pointer_add(write_pointer, 1);
  outstanding[outstanding_count] := next_command;
  outstanding_count := outstanding_count + 1;
  next_command := next_command + 1;
end;

rule "register reset"
  reg_resets_left > 0
==>
begin
  reg_resets_left := reg_resets_left - 1;
  reset_reg_side();
end;

-- After its reset the register side holds off for longer than a round trip through the
-- synchronisers, so the clk side has seen flush_ack fall, left any handshake that it could finish
-- alone, and the flush_req copy is current.
rule "register reset ends"
  reg_reset & flush_ack_copy = flush_ack & flush_req_copy = flush_req
  & clk_state != C_WAIT_POINTER & clk_state != C_WAIT_RELEASE
==>
begin
  reg_reset := false;
end;

-- The register side waits for its read pointer copy to settle, so the clk side has stopped and
-- its pointer is known here.
rule "flush request taken"
  !reg_reset & flush_req_copy & !flush_ack & read_pointer_copy = read_pointer & reg_copies_settled()
==>
begin
  flushing := true;
  released := false;
  drop_outstanding();
  discard_flag := write_pointer != read_pointer_copy;
  if aborted & !discard_flag then
    error "a command aborted by the core reset was lost without the discard flag";
  end;
  for c: 1..COMMANDS do
    if fate[c] = QUEUED then
      if !flush_covers_reset & !reset_pending then
        error "commands discarded without a reset";
      end;
      if !discard_flag then
        error "commands discarded without the discard flag";
      end;
      fate[c] := DISCARDED;
    end;
  end;
  aborted := false;
  write_pointer := 0;
  flush_ack := true;
  flush_want := false;
  -- an answer while the core reset is still seen leaves the hold standing
  core_hold := core_reset_copy;
  if request_after_core_reset then
    answer_after_core_reset := true;
  end;
end;

rule "flush release taken"
  !reg_reset & !flush_req_copy & flush_ack & reg_copies_settled()
==>
begin
  flush_ack := false;
  released := true;
end;

-- The clk side clears its pointer and count after the acknowledge, so their copies here can still
-- show old values when the request falls. Pushes wait until both copies read zero.
rule "flush ends"
  !reg_reset & flushing & released & !flush_req_copy & !flush_ack
  & (EARLY_RESUME = 1 | (read_pointer_copy = 0 & completed_copy = 0))
==>
begin
  flushing := false;
  released := false;
  seen := 0;
  if answer_after_core_reset then
    core_reset_unflushed := false;
  end;
end;

rule "read pointer crosses"
  read_pointer_copy != read_pointer
==>
begin
  read_pointer_copy := read_pointer;
end;

rule "completion count crosses"
  completed_copy != completed
==>
begin
  completed_copy := completed;
end;

rule "flush request crosses"
  flush_req_copy != flush_req
==>
begin
  flush_req_copy := flush_req;
end;

-- The core reset lasts longer than a reg_clk cycle, and flush_req falls with it, so the copy of
-- flush_req reads low before the copy of the reset falls.
rule "core reset crosses"
  core_reset_copy != core_reset & (core_reset | !flush_req_copy)
==>
begin
  core_reset_copy := core_reset;
  if core_reset then
    core_hold := true;
    core_reset_unflushed := true;
    request_after_core_reset := false;
    answer_after_core_reset := false;
  end;
end;

-- Software takes each step of the completion count as the acknowledge of its oldest command.
rule "acknowledge"
  !reg_reset & !flushing & !holding() & completed_copy != seen
==>
begin
  if outstanding_count = 0 then
    error "completion count ran ahead of the pushes";
  end;
  if fate[outstanding[0]] != EXECUTED then
    error "acknowledged a command that was not executed";
  end;
  for i: 0..1 do
    if i + 1 < outstanding_count then
      outstanding[i] := outstanding[i + 1];
    else
      undefine outstanding[i];
    end;
  end;
  undefine outstanding[2];
  outstanding_count := outstanding_count - 1;
  seen := (seen + 1) % 4;
end;

-- clk side

rule "take command"
  clk_state = C_RUN & !flush_due & !flush_want_copy & write_pointer_copy != read_pointer
==>
begin
  current := memory[read_pointer % DEPTH];
  if current = 0 then
    error "executed an entry that was never written";
  end;
  if fate[current] = DISCARDED then
    error "executed a discarded command";
  end;
  if fate[current] != QUEUED then
    error "executed a command twice";
  end;
  fate[current] := RUNNING;
  if POP_AT_TAKE = 1 then
    read_pointer := pointer_add(read_pointer, 1);
  end;
  clk_state := C_EXECUTE;
end;

rule "complete command"
  clk_state = C_EXECUTE
==>
begin
  fate[current] := EXECUTED;
  undefine current;
  if POP_AT_TAKE = 0 then
    read_pointer := pointer_add(read_pointer, 1);
  end;
  completed := (completed + 1) % 4;
  clk_state := C_RUN;
end;

-- A new request waits for the answer to an earlier one to fall, because a core reset can cut a
-- handshake short and leave the register side's acknowledge high.
rule "start flush"
  clk_state = C_RUN & (flush_due | flush_want_copy) & !flush_ack_copy
==>
begin
  flush_req := true;
  flush_covers_reset := reset_pending;
  reset_pending := false;
  request_after_core_reset := core_flush_due;
  core_flush_due := false;
  clk_state := C_REQUEST;
end;

rule "flush acknowledged"
  clk_state = C_REQUEST & flush_ack_copy
==>
begin
  read_pointer := 0;
  completed := 0;
  clk_state := C_WAIT_POINTER;
end;

rule "write pointer cleared"
  clk_state = C_WAIT_POINTER & write_pointer_copy = 0
==>
begin
  flush_req := false;
  clk_state := C_WAIT_RELEASE;
end;

rule "flush released"
  clk_state = C_WAIT_RELEASE & !flush_ack_copy
==>
begin
  flush_due := false;
  clk_state := C_RUN;
end;

rule "core reset"
  core_resets_left > 0
==>
begin
  core_resets_left := core_resets_left - 1;
  -- the aborted command stays queued unless the pointer already passed it
  if clk_state = C_EXECUTE then
    if POP_AT_TAKE = 1 then
      fate[current] := DISCARDED;
      aborted := true;
    else
      fate[current] := QUEUED;
    end;
  end;
  undefine current;
  clk_state := C_RESET;
  core_reset := true;
  core_flush_due := true;
  flush_req := false;
  flush_due := true;
  write_pointer_copy := 0;
  flush_ack_copy := false;
  flush_want_copy := false;
  if CORE_RESET_CLEARS_COUNTS = 1 then
    read_pointer := 0;
    completed := 0;
  end;
  reset_pending := true;
end;

-- The clear after a core reset lasts 256 cycles, far longer than a round trip through the
-- synchronisers, so by its end the register side has seen flush_req fall and dropped its answer.
rule "core reset released"
  core_reset
==>
begin
  core_reset := false;
end;

rule "core reset and clear end"
  clk_state = C_RESET & !core_reset & core_reset_copy = core_reset & flush_req_copy = flush_req & !flush_ack
  & write_pointer_copy = write_pointer & flush_ack_copy = flush_ack & flush_want_copy = flush_want
==>
begin
  clk_state := C_RUN;
end;

rule "write pointer crosses"
  write_pointer_copy != write_pointer
==>
begin
  write_pointer_copy := write_pointer;
end;

rule "flush ack crosses"
  flush_ack_copy != flush_ack
==>
begin
  flush_ack_copy := flush_ack;
end;

rule "flush want crosses"
  flush_want_copy != flush_want
==>
begin
  flush_want_copy := flush_want;
end;

-- every command pushed is settled and every completion seen
rule "quiet"
  next_command > COMMANDS & !reg_reset & !flushing & !holding() & clk_state = C_RUN & !flush_due & !flush_req
  & write_pointer_copy = read_pointer & !flush_want_copy & reg_copies_settled()
  & completed_copy = completed & read_pointer_copy = read_pointer & flush_req_copy = flush_req
  & completed_copy = seen
==>
begin
  if outstanding_count != 0 then
    error "completion count ran behind the commands executed";
  end;
end;

invariant "queue never holds more than its depth"
  flushing | (write_pointer + 4 - read_pointer) % 4 <= DEPTH;

cover "every command settled after both kinds of reset"
  next_command > COMMANDS & reg_resets_left = 0 & core_resets_left = 0 & !flushing & clk_state = C_RUN
  & forall c: 1..COMMANDS do fate[c] = EXECUTED | fate[c] = DISCARDED end;
