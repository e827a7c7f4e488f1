-- Stash admission messages

const
  LINES: 2;
  CORES: 2;
  WRITES: 2;
  NOTICES: 2;
  TRACKER: 2;
  QUEUE: 2;
  FIFO: 2;
  VERDICTS: 4;

  -- Set to 0 to drop a home-node rule and show what it protects
  KEEP_RULE1: 1;
  KEEP_RULE2: 1;

type
  line_t: scalarset(LINES);
  core_t: scalarset(CORES);
  slot_t: scalarset(TRACKER);
  write_t: 0..WRITES-1;
  version_t: 0..WRITES;
  tag_t: 0..TRACKER-1;

  request_state_t: enum { Unsent, Sent, Deferred, Pushed, Done };
  outcome_t: enum { Push, Defer, Redirect, Decline };
  verdict_kind_t: enum { Answer, TrackerDone, TrackerLlc, PendingLlc, Release };
  mesh_kind_t: enum { Stash, Response };

  home_request_t: record
    state: request_state_t;
    core: core_t;
  end;

  request_msg_t: record
    line: line_t;
    write: write_t;
    core: core_t;
  end;

  notice_msg_t: record
    line: line_t;
    marker: 0..FIFO;
  end;

  verdict_msg_t: record
    kind: verdict_kind_t;
    outcome: outcome_t;
    line: line_t;
    write: write_t;
  end;

  mesh_msg_t: record
    full: boolean;
    kind: mesh_kind_t;
    tag: tag_t;
    line: line_t;
    core: core_t;
    version: version_t;
    accept: boolean;
  end;

  entry_t: record
    valid: boolean;
    line: line_t;
    write: write_t;
    core: core_t;
  end;

  queued_t: record
    line: line_t;
    write: write_t;
  end;

  queue_t: record
    count: 0..QUEUE;
    slot: array [0..QUEUE-1] of queued_t;
  end;

var
  -- home node
  home: array [line_t] of array [write_t] of home_request_t;
  notice_out: array [line_t] of boolean;
  notices_left: array [line_t] of 0..NOTICES;
  older: array [line_t] of array [write_t] of boolean;
  directory: array [line_t] of array [core_t] of boolean;

  -- caches
  l2: array [core_t] of array [line_t] of version_t;
  llc: array [line_t] of version_t;
  landed: array [line_t] of version_t;

  -- links
  requests: array [0..FIFO-1] of request_msg_t;
  request_count: 0..FIFO;
  notices: array [0..LINES-1] of notice_msg_t;
  notice_count: 0..LINES;
  verdicts: array [0..VERDICTS-1] of verdict_msg_t;
  verdict_count: 0..VERDICTS;
  mesh: array [slot_t] of mesh_msg_t;

  -- admission controller
  tracker: array [tag_t] of entry_t;
  queue: array [core_t] of queue_t;

-- Link procedures

procedure clear_mesh(s: slot_t);
begin
  mesh[s].full := false;
  undefine mesh[s].kind;
  undefine mesh[s].tag;
  undefine mesh[s].line;
  undefine mesh[s].core;
  undefine mesh[s].version;
  undefine mesh[s].accept;
end;

function mesh_free(): boolean;
begin
  return exists s: slot_t do !mesh[s].full endexists;
end;

procedure send_stash(tag: tag_t; line: line_t; write: write_t; core: core_t);
var
  placed: boolean;
begin
  placed := false;
  for s: slot_t do
    if !placed & !mesh[s].full then
      mesh[s].full := true;
      mesh[s].kind := Stash;
      mesh[s].tag := tag;
      mesh[s].line := line;
      mesh[s].core := core;
      mesh[s].version := write + 1;
      placed := true;
    end;
  end;
  assert placed "mesh slot available";
end;

procedure send_answer(outcome: outcome_t; line: line_t; write: write_t);
begin
  assert verdict_count < VERDICTS "verdict room";
  verdicts[verdict_count].kind := Answer;
  verdicts[verdict_count].outcome := outcome;
  verdicts[verdict_count].line := line;
  verdicts[verdict_count].write := write;
  verdict_count := verdict_count + 1;
end;

procedure send_completion(kind: verdict_kind_t; line: line_t; write: write_t);
begin
  assert verdict_count < VERDICTS "verdict room";
  verdicts[verdict_count].kind := kind;
  undefine verdicts[verdict_count].outcome;
  verdicts[verdict_count].line := line;
  verdicts[verdict_count].write := write;
  verdict_count := verdict_count + 1;
end;

procedure send_release(line: line_t);
begin
  assert verdict_count < VERDICTS "verdict room";
  verdicts[verdict_count].kind := Release;
  undefine verdicts[verdict_count].outcome;
  verdicts[verdict_count].line := line;
  undefine verdicts[verdict_count].write;
  verdict_count := verdict_count + 1;
end;

procedure pop_verdict();
begin
  for i := 0 to VERDICTS-2 do
    verdicts[i] := verdicts[i+1];
  end;
  undefine verdicts[VERDICTS-1];
  verdict_count := verdict_count - 1;
end;

procedure pop_request();
begin
  for i := 0 to FIFO-2 do
    requests[i] := requests[i+1];
  end;
  undefine requests[FIFO-1];
  request_count := request_count - 1;

  -- Keep each notice's count of older requests in step
  for n := 0 to LINES-1 do
    if n < notice_count then
      if notices[n].marker > 0 then
        notices[n].marker := notices[n].marker - 1;
      end;
    end;
  end;
end;

procedure pop_notice();
begin
  for i := 0 to LINES-2 do
    notices[i] := notices[i+1];
  end;
  undefine notices[LINES-1];
  notice_count := notice_count - 1;
end;

-- Tracker and queue procedures

function tracker_free(): boolean;
begin
  return exists t: tag_t do !tracker[t].valid endexists;
end;

function lowest_free(): tag_t;
begin
  for t: tag_t do
    if !tracker[t].valid then
      return t;
    end;
  end;
  error "no free tracker entry";
end;

procedure allocate(line: line_t; write: write_t; core: core_t);
var
  tag: tag_t;
begin
  tag := lowest_free();
  assert !tracker[tag].valid "tracker entry used twice";
  tracker[tag].valid := true;
  tracker[tag].line := line;
  tracker[tag].write := write;
  tracker[tag].core := core;
  send_stash(tag, line, write, core);
end;

procedure pop_queue(core: core_t);
begin
  for i := 0 to QUEUE-2 do
    queue[core].slot[i] := queue[core].slot[i+1];
  end;
  undefine queue[core].slot[QUEUE-1];
  queue[core].count := queue[core].count - 1;
end;

-- Notice compare
function notice_hits(): boolean;
var
  line: line_t;
begin
  line := notices[0].line;
  if exists t: tag_t do tracker[t].valid & tracker[t].line = line endexists then
    return true;
  end;
  for i := 0 to FIFO-1 do
    if i < notices[0].marker then
      if requests[i].line = line then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Cache functions

function held_anywhere(line: line_t): boolean;
begin
  return exists c: core_t do l2[c][line] != 0 endexists;
end;

function visible(line: line_t): version_t;
begin
  for c: core_t do
    if l2[c][line] != 0 then
      return l2[c][line];
    end;
  end;
  return llc[line];
end;

function written(line: line_t): version_t;
var
  count: version_t;
begin
  count := 0;
  for w: write_t do
    if home[line][w].state != Unsent then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure write_llc(line: line_t; write: write_t);
begin
  assert !held_anywhere(line) "line written to the LLC while an L2 holds it";
  assert write + 1 > landed[line] "older write lands after a newer one";
  llc[line] := write + 1;
  landed[line] := write + 1;
end;

function quiescent(): boolean;
begin
  return request_count = 0
       & notice_count = 0
       & verdict_count = 0
       & (forall s: slot_t do !mesh[s].full endforall)
       & (forall c: core_t do queue[c].count = 0 endforall)
       & (forall l: line_t do
            !notice_out[l]
            & (forall w: write_t do
                 home[l][w].state = Unsent | home[l][w].state = Done
               endforall)
          endforall);
end;

startstate
begin
  for l: line_t do
    for w: write_t do
      home[l][w].state := Unsent;
      undefine home[l][w].core;
      older[l][w] := false;
    end;
    notice_out[l] := false;
    notices_left[l] := NOTICES;
    for c: core_t do
      directory[l][c] := false;
      l2[c][l] := 0;
    end;
    llc[l] := 0;
    landed[l] := 0;
  end;

  undefine requests;
  request_count := 0;
  undefine notices;
  notice_count := 0;
  undefine verdicts;
  verdict_count := 0;
  for s: slot_t do
    clear_mesh(s);
  end;

  for t: tag_t do
    tracker[t].valid := false;
    undefine tracker[t].line;
    undefine tracker[t].write;
    undefine tracker[t].core;
  end;
  for c: core_t do
    queue[c].count := 0;
    undefine queue[c].slot;
  end;
end;

-- Home node sends a request

ruleset l: line_t; w: write_t; c: core_t do
  rule "home node sends request"
    home[l][w].state = Unsent
    & (w = 0 | home[l][w-1].state != Unsent)
    & (KEEP_RULE2 = 0 | w = 0 | home[l][w-1].state = Done)
    & (forall k: core_t do !directory[l][k] endforall)
    & request_count < FIFO
  ==>
  begin
    home[l][w].state := Sent;
    home[l][w].core := c;
    requests[request_count].line := l;
    requests[request_count].write := w;
    requests[request_count].core := c;
    request_count := request_count + 1;
  end;
end;

-- Home node sends a notice

ruleset l: line_t do
  rule "home node sends notice"
    notices_left[l] > 0
    & !notice_out[l]
    & notice_count < LINES
    & (KEEP_RULE1 = 0
       | forall w: write_t do
           home[l][w].state = Unsent | home[l][w].state = Pushed | home[l][w].state = Done
         endforall)
  ==>
  begin
    notices_left[l] := notices_left[l] - 1;
    notice_out[l] := true;
    for w: write_t do
      older[l][w] := home[l][w].state = Sent | home[l][w].state = Deferred | home[l][w].state = Pushed;
    end;
    notices[notice_count].line := l;
    notices[notice_count].marker := request_count;
    notice_count := notice_count + 1;
  end;
end;

-- Home node takes the next verdict section

rule "home node takes verdict"
  verdict_count > 0
==>
var
  line: line_t;
  write: write_t;
begin
  line := verdicts[0].line;
  switch verdicts[0].kind
  case Answer:
    write := verdicts[0].write;
    if home[line][write].state != Sent then
      error "answer for a request that is not waiting for one";
    end;
    switch verdicts[0].outcome
    case Push:
      home[line][write].state := Pushed;
    case Defer:
      home[line][write].state := Deferred;
    case Redirect, Decline:
      write_llc(line, write);
      home[line][write].state := Done;
      undefine home[line][write].core;
    endswitch;

  case TrackerDone, TrackerLlc:
    write := verdicts[0].write;
    if home[line][write].state != Pushed & home[line][write].state != Deferred then
      error "tracker completion for a request with no stash";
    end;
    if verdicts[0].kind = TrackerDone then
      directory[line][home[line][write].core] := true;
    else
      write_llc(line, write);
    end;
    home[line][write].state := Done;
    undefine home[line][write].core;

  case PendingLlc:
    write := verdicts[0].write;
    if home[line][write].state != Deferred then
      error "pending-queue completion for a request that is not deferred";
    end;
    write_llc(line, write);
    home[line][write].state := Done;
    undefine home[line][write].core;

  case Release:
    if !notice_out[line] then
      error "release for a notice that is not held";
    end;
    for w: write_t do
      assert !older[line][w] | home[line][w].state = Done "snoop released before an older stash completed";
      older[line][w] := false;
    end;

    -- Snoop every L2, writing back a held copy
    for c: core_t do
      if l2[c][line] != 0 then
        llc[line] := l2[c][line];
        l2[c][line] := 0;
      end;
      directory[line][c] := false;
    end;
    notice_out[line] := false;
  endswitch;
  pop_verdict();
end;

-- Controller decides the FIFO head

ruleset outcome: outcome_t do
  rule "controller decides request"
    request_count > 0
    & verdict_count < VERDICTS - 1
    & (notice_count = 0 | notices[0].marker > 0 | !notice_hits())
    & (outcome != Push
       | (queue[requests[0].core].count = 0 & tracker_free() & mesh_free()))
    & (outcome != Defer | queue[requests[0].core].count < QUEUE)
  ==>
  var
    request: request_msg_t;
  begin
    -- Release a notice that no longer hits before a younger request issues
    if notice_count > 0 & notices[0].marker = 0 then
      send_release(notices[0].line);
      pop_notice();
    end;

    request := requests[0];
    pop_request();
    send_answer(outcome, request.line, request.write);
    switch outcome
    case Push:
      allocate(request.line, request.write, request.core);
    case Defer:
      alias q: queue[request.core] do
        q.slot[q.count].line := request.line;
        q.slot[q.count].write := request.write;
        q.count := q.count + 1;
      end;
    else
    endswitch;
  end;
end;

-- Controller drains and ages out

ruleset c: core_t do
  rule "controller drains"
    queue[c].count > 0 & tracker_free() & mesh_free()
  ==>
  var
    head: queued_t;
  begin
    head := queue[c].slot[0];
    pop_queue(c);
    allocate(head.line, head.write, c);
  end;

  rule "controller ages out"
    queue[c].count > 0 & verdict_count < VERDICTS
  ==>
  var
    head: queued_t;
  begin
    head := queue[c].slot[0];
    pop_queue(c);
    send_completion(PendingLlc, head.line, head.write);
  end;
end;

-- Controller releases a notice

rule "controller releases notice"
  notice_count > 0 & !notice_hits() & verdict_count < VERDICTS
==>
begin
  send_release(notices[0].line);
  pop_notice();
end;

-- Core takes or refuses a stash

ruleset s: slot_t; accept: boolean do
  rule "core answers stash"
    mesh[s].full & mesh[s].kind = Stash
  ==>
  begin
    if accept then
      assert mesh[s].version > landed[mesh[s].line] "older write lands after a newer one";
      l2[mesh[s].core][mesh[s].line] := mesh[s].version;
      landed[mesh[s].line] := mesh[s].version;
    end;
    mesh[s].kind := Response;
    mesh[s].accept := accept;
    undefine mesh[s].core;
    undefine mesh[s].version;
  end;
end;

-- Controller takes a snoop response

ruleset s: slot_t do
  rule "controller takes response"
    mesh[s].full & mesh[s].kind = Response & verdict_count < VERDICTS
  ==>
  var
    tag: tag_t;
  begin
    tag := mesh[s].tag;
    if !tracker[tag].valid | tracker[tag].line != mesh[s].line then
      error "response matches no tracker entry";
    end;
    if mesh[s].accept then
      send_completion(TrackerDone, tracker[tag].line, tracker[tag].write);
    else
      send_completion(TrackerLlc, tracker[tag].line, tracker[tag].write);
    end;
    tracker[tag].valid := false;
    undefine tracker[tag].line;
    undefine tracker[tag].write;
    undefine tracker[tag].core;
    clear_mesh(s);
  end;
end;

-- Stay once every transaction has finished

rule "quiet"
  quiescent()
==>
begin
end;

-- Properties

invariant "a line is stashed in at most one L2"
  forall l: line_t do
    forall c: core_t do
      forall d: core_t do
        c = d | l2[c][l] = 0 | l2[d][l] = 0
      endforall
    endforall
  endforall;

invariant "the newest write of a settled line is the one held"
  forall l: line_t do
    (exists w: write_t do home[l][w].state != Unsent & home[l][w].state != Done endexists)
    | visible(l) = written(l)
  endforall;

liveness "every transaction can finish"
  quiescent();
