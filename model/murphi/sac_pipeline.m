-- Stash admission pipeline, cycle by cycle

const
  CORES: 1;
  TRACKER: 2;
  QUEUE: 2;
  FIFO: 1;
  TOKENS: 2;

  -- Set to 0 for a run without line X and its notices
  WATCH_LINE: 1;

  -- Set to 0 to remove a correction and show what it protects
  KEEP_MASK: 1;
  KEEP_TOKEN_CORRECTION: 1;
  KEEP_COUNT_CORRECTION: 1;
  KEEP_TRACKER_CORRECTION: 1;

type
  core_t: 0..CORES-1;
  tag_t: 0..TRACKER-1;
  token_t: 0..TOKENS;
  count_t: 0..QUEUE;
  seen_t: -4..QUEUE+2;

  line_t: enum { Other, Watched };
  outcome_t: enum { Push, Defer, Redirect };
  home_state_t: enum { Idle, Sent, Deferred, Pushed };

  request_in_t: 0..2*CORES;
  response_in_t: 0..TRACKER;
  event_t: 0..2;
  read_t: 0..2*CORES;

  slot_t: record
    core: core_t;
    line: line_t;
  end;

  lookup_t: record
    valid: boolean;
    core: core_t;
    line: line_t;
    tokens: token_t;
    count: count_t;
  end;

  stage_t: record
    valid: boolean;
    core: core_t;
    line: line_t;
    outcome: outcome_t;
  end;

  read_stage_t: record
    valid: boolean;
    core: core_t;
    line: line_t;
  end;

  entry_t: record
    valid: boolean;
    line: line_t;
    answered: boolean;
  end;

  tag_set_t: array [tag_t] of boolean;

  queue_t: record
    count: count_t;
    slot: array [0..QUEUE-1] of line_t;
  end;

var
  -- request FIFO and stages L, P, A
  fifo: array [0..FIFO-1] of slot_t;
  fifo_count: 0..FIFO;
  lookup: lookup_t;
  decided: stage_t;
  allocate_stage: stage_t;

  -- pending-queue reads (drain read, drain stash register, age-out)
  drain_read: read_stage_t;
  drain_stash: read_stage_t;
  age_read: read_stage_t;

  -- tracker and the registered response
  tracker: array [tag_t] of entry_t;
  response_valid: boolean;
  response_tag: tag_t;

  -- occupancy table and its registered release bits
  tokens: array [core_t] of token_t;
  released: array [core_t] of boolean;

  queue: array [core_t] of queue_t;

  -- held notice for line X
  notice_valid: boolean;
  notice_marker: 0..FIFO;

  -- home node's view of its one request for line X, and whether it is older than the notice
  home: home_state_t;
  older: boolean;

-- Request counts seen by the decision

function tokens_seen(): seen_t;
var
  seen: seen_t;
begin
  seen := lookup.tokens;
  if KEEP_TOKEN_CORRECTION = 1 then
    if decided.valid & decided.outcome = Push & decided.core = lookup.core then
      seen := seen - 1;
    end;
    if allocate_stage.valid & allocate_stage.outcome = Push & allocate_stage.core = lookup.core then
      seen := seen - 1;
    end;
    if drain_read.valid & drain_read.core = lookup.core then
      seen := seen - 1;
    end;
    if drain_stash.valid & drain_stash.core = lookup.core then
      seen := seen - 1;
    end;
  end;
  return seen;
end;

function count_seen(): seen_t;
var
  seen: seen_t;
begin
  seen := lookup.count;
  if KEEP_COUNT_CORRECTION = 1 then
    if decided.valid & decided.outcome = Defer & decided.core = lookup.core then
      seen := seen + 1;
    end;
    if allocate_stage.valid & allocate_stage.outcome = Defer & allocate_stage.core = lookup.core then
      seen := seen + 1;
    end;
  end;
  return seen;
end;

-- Free entries after earlier reservations, with the entry that the registered response frees
function tracker_ok(): boolean;
var
  free: seen_t;
begin
  free := 0;
  for t: tag_t do
    if !tracker[t].valid then
      free := free + 1;
    end;
  end;
  if response_valid then
    free := free + 1;
  end;
  if KEEP_TRACKER_CORRECTION = 1 then
    if decided.valid & decided.outcome = Push then
      free := free - 1;
    end;
    if drain_read.valid then
      free := free - 1;
    end;
  end;
  return free >= 1;
end;

function outcome_of(drain_go: boolean): outcome_t;
var
  count: seen_t;
begin
  count := count_seen();
  if count != 0 & count < QUEUE then
    return Defer;
  end;
  if count >= QUEUE then
    return Redirect;
  end;
  if tokens_seen() <= 0 | !tracker_ok() then
    return Defer;
  end;
  -- A forced drain takes the slot of a would-be push, which is redirected
  if drain_go then
    return Redirect;
  end;
  return Push;
end;

-- Notice compare

function notice_hits(): boolean;
begin
  if exists t: tag_t do tracker[t].valid & tracker[t].line != Other endexists then
    return true;
  end;
  if lookup.valid & lookup.line != Other then
    return true;
  end;
  if decided.valid & decided.line != Other then
    return true;
  end;
  if allocate_stage.valid & allocate_stage.line != Other then
    return true;
  end;
  for i := 0 to FIFO-1 do
    if i < notice_marker & fifo[i].line != Other then
      return true;
    end;
  end;
  return false;
end;

-- Line X older than the notice, anywhere the block compares
function older_in_block(): boolean;
begin
  return older
       & ((exists t: tag_t do tracker[t].valid & tracker[t].line = Watched endexists)
          | (lookup.valid & lookup.line = Watched)
          | (decided.valid & decided.line = Watched)
          | (allocate_stage.valid & allocate_stage.line = Watched)
          | (exists i: 0..FIFO-1 do i < fifo_count & fifo[i].line = Watched endexists));
end;

-- Read start conditions

function bank_written(core: core_t): boolean;
begin
  return decided.valid & decided.outcome = Defer & decided.core = core;
end;

function drain_eligible(core: core_t): boolean;
begin
  return queue[core].count > 0
       & released[core]
       & (KEEP_MASK = 0
          | (!(drain_read.valid & drain_read.core = core)
             & !(drain_stash.valid & drain_stash.core = core)))
       & !bank_written(core)
       & tracker_ok();
end;

function read_allowed(read: read_t): boolean;
begin
  if read = 0 then
    return true;
  end;
  if read <= CORES then
    return drain_eligible(read - 1);
  end;
  return queue[read - CORES - 1].count > 0 & !bank_written(read - CORES - 1);
end;

-- The FIFO head issues unless a hit notice is older than it
function head_issues(): boolean;
begin
  return fifo_count > 0 & !(notice_valid & notice_marker = 0 & notice_hits());
end;

function inputs_allowed(request: request_in_t; response: response_in_t; event: event_t; read: read_t): boolean;
begin
  if request != 0 & fifo_count = FIFO & !head_issues() then
    return false;
  end;
  if request > CORES & (WATCH_LINE = 0 | home != Idle) then
    return false;
  end;
  if response != 0 then
    if !tracker[response - 1].valid | tracker[response - 1].answered then
      return false;
    end;
  end;
  if event = 1 & (WATCH_LINE = 0 | notice_valid) then
    return false;
  end;
  return read_allowed(read);
end;

-- Edge procedures

procedure debit(core: core_t);
begin
  assert tokens[core] >= 1 "token count wraps";
  tokens[core] := tokens[core] - 1;
end;

procedure allocate(line: line_t; var was_valid: tag_set_t);
var
  found: boolean;
begin
  found := false;
  for t: tag_t do
    if !found & !was_valid[t] then
      tracker[t].valid := true;
      tracker[t].line := line;
      tracker[t].answered := false;
      was_valid[t] := true;
      found := true;
    end;
  end;
  assert found "tracker entry used twice";
end;

procedure pop_fifo();
begin
  for i := 0 to FIFO-1 do
    if i + 1 < fifo_count then
      fifo[i] := fifo[i+1];
    else
      undefine fifo[i];
    end;
  end;
  fifo_count := fifo_count - 1;
end;

procedure pop_queue(core: core_t; var line: line_t);
begin
  line := queue[core].slot[0];
  for i := 0 to QUEUE-2 do
    if i + 1 < queue[core].count then
      queue[core].slot[i] := queue[core].slot[i+1];
    else
      undefine queue[core].slot[i];
    end;
  end;
  undefine queue[core].slot[QUEUE-1];
  queue[core].count := queue[core].count - 1;
end;

procedure clear_stage(var stage: stage_t);
begin
  stage.valid := false;
  undefine stage.core;
  undefine stage.line;
  undefine stage.outcome;
end;

procedure clear_read(var stage: read_stage_t);
begin
  stage.valid := false;
  undefine stage.core;
  undefine stage.line;
end;

-- One clock cycle

procedure clock(request: request_in_t; response: response_in_t; event: event_t; read: read_t);
var
  hit: boolean;
  release: boolean;
  issue: boolean;
  outcome: outcome_t;
  next_release: array [core_t] of boolean;
  head: slot_t;
  head_tokens: token_t;
  head_count: count_t;
  was_valid: tag_set_t;
  pushed: boolean;
  pushed_core: core_t;
  line: line_t;
begin
  -- Compare the held notice
  hit := notice_valid & notice_hits();
  release := notice_valid & !hit;
  if release then
    assert !older_in_block() "notice released while an older stash of its line is open";
  end;

  -- Decide the request in L
  if lookup.valid then
    outcome := outcome_of(read >= 1 & read <= CORES);
  end;

  -- Look up the FIFO head in the table as it stands before this edge
  issue := head_issues();
  if issue then
    head := fifo[0];
    head_tokens := tokens[head.core];
    head_count := queue[head.core].count;
  end;
  for c: core_t do
    next_release[c] := tokens[c] >= 1;
  end;

  -- Load stage A and the drain stash register
  assert !(decided.valid & decided.outcome = Push & drain_read.valid) "two stash snoops in one cycle";
  for t: tag_t do
    was_valid[t] := tracker[t].valid;
  end;
  pushed := false;
  if decided.valid then
    switch decided.outcome
    case Push:
      debit(decided.core);
      allocate(decided.line, was_valid);
      pushed := true;
      pushed_core := decided.core;
    case Defer:
      alias q: queue[decided.core] do
        assert q.count < QUEUE "pending queue overflows";
        q.slot[q.count] := decided.line;
        q.count := q.count + 1;
      end;
    else
    endswitch;
  end;
  if drain_read.valid then
    debit(drain_read.core);
    allocate(drain_read.line, was_valid);
    drain_stash := drain_read;
  else
    clear_read(drain_stash);
  end;

  -- Answer the request leaving A
  if allocate_stage.valid & allocate_stage.line != Other then
    assert home = Sent "answer for line X that the home node is not waiting for";
    switch allocate_stage.outcome
    case Push:
      home := Pushed;
    case Defer:
      home := Deferred;
    case Redirect:
      home := Idle;
    endswitch;
  end;
  allocate_stage := decided;

  -- Complete an age-out
  if age_read.valid & age_read.line != Other then
    assert home = Deferred "age-out of line X that the home node did not defer";
    home := Idle;
  end;
  clear_read(age_read);

  -- Start this cycle's read
  clear_read(drain_read);
  if read >= 1 then
    if read <= CORES then
      pop_queue(read - 1, line);
      drain_read.valid := true;
      drain_read.core := read - 1;
      drain_read.line := line;
    else
      pop_queue(read - CORES - 1, line);
      age_read.valid := true;
      age_read.core := read - CORES - 1;
      age_read.line := line;
    end;
  end;

  -- Move L to P
  if lookup.valid then
    decided.valid := true;
    decided.core := lookup.core;
    decided.line := lookup.line;
    decided.outcome := outcome;
  else
    clear_stage(decided);
  end;

  -- Issue the FIFO head into L
  if issue then
    lookup.valid := true;
    lookup.core := head.core;
    lookup.line := head.line;
    lookup.tokens := head_tokens;
    lookup.count := head_count;
    pop_fifo();
    if notice_valid & notice_marker > 0 then
      notice_marker := notice_marker - 1;
    end;
  else
    lookup.valid := false;
    undefine lookup.core;
    undefine lookup.line;
    undefine lookup.tokens;
    undefine lookup.count;
  end;

  -- Write a new request into the FIFO
  if request != 0 then
    if request <= CORES then
      fifo[fifo_count].core := request - 1;
      fifo[fifo_count].line := Other;
    else
      fifo[fifo_count].core := request - CORES - 1;
      fifo[fifo_count].line := Watched;
      home := Sent;
    end;
    fifo_count := fifo_count + 1;
  end;

  -- Free the entry of the registered response and register the next one
  if response_valid then
    if tracker[response_tag].line != Other then
      assert home = Pushed | home = Deferred "tracker completion for line X without a stash";
      home := Idle;
    end;
    tracker[response_tag].valid := false;
    undefine tracker[response_tag].line;
    undefine tracker[response_tag].answered;
  end;
  if response != 0 then
    response_valid := true;
    response_tag := response - 1;
    tracker[response - 1].answered := true;
  else
    response_valid := false;
    undefine response_tag;
  end;

  -- Refill after the debits and register the release bits
  if event = 2 then
    for c: core_t do
      if tokens[c] < TOKENS then
        tokens[c] := tokens[c] + 1;
      end;
    end;
  end;
  released := next_release;

  -- Release the notice or take a new one
  if home = Idle then
    older := false;
  end;
  if release then
    notice_valid := false;
    undefine notice_marker;
    older := false;
  end;
  if event = 1 then
    notice_valid := true;
    notice_marker := fifo_count;
    older := home != Idle;
  end;

  -- Check that no older stash of the core is still queued
  if pushed then
    assert queue[pushed_core].count = 0
         & !(drain_read.valid & drain_read.core = pushed_core) "stash leaves ahead of an older deferred request";
  end;
end;

function drained(): boolean;
begin
  return fifo_count = 0
       & !lookup.valid
       & !decided.valid
       & !allocate_stage.valid
       & !drain_read.valid
       & !drain_stash.valid
       & !age_read.valid
       & !response_valid
       & (forall t: tag_t do !tracker[t].valid endforall)
       & (forall c: core_t do queue[c].count = 0 endforall);
end;

startstate
begin
  undefine fifo;
  fifo_count := 0;
  lookup.valid := false;
  undefine lookup.core;
  undefine lookup.line;
  undefine lookup.tokens;
  undefine lookup.count;
  clear_stage(decided);
  clear_stage(allocate_stage);
  clear_read(drain_read);
  clear_read(drain_stash);
  clear_read(age_read);
  for t: tag_t do
    tracker[t].valid := false;
    undefine tracker[t].line;
    undefine tracker[t].answered;
  end;
  response_valid := false;
  undefine response_tag;
  for c: core_t do
    tokens[c] := TOKENS;
    released[c] := true;
    queue[c].count := 0;
    undefine queue[c].slot;
  end;
  notice_valid := false;
  undefine notice_marker;
  home := Idle;
  older := false;
end;

ruleset request: request_in_t; response: response_in_t; event: event_t; read: read_t do
  rule "clock"
    inputs_allowed(request, response, event, read)
  ==>
  begin
    clock(request, response, event, read);
  end;
end;

liveness "a held notice is released"
  !notice_valid;

liveness "every request and stash can finish"
  drained();
