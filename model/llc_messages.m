const
  WAYS: 2;
  REQUEST_SKID: 2;
  FILL_SKID: 2;
  RESPONSE_QUEUE: 2;
  VICTIM_BUFFER: 2;

  -- bank rules
  HOLD_BEHIND_VICTIM: true;
  DISCARD_FILL_ON_M: true;

  -- a fill is also dropped while a dirty victim of its line is in the buffer, or once one is taken
  -- while the fill waits, since a second miss answered from memory after a WRITE hit carries old data
  DISCARD_FILL_ON_DIRTY_VICTIM: true;

type
  requester_t: scalarset(2);
  line_t: scalarset(2);
  way_t: 0..WAYS-1;
  position_t: 0..WAYS-1;
  opcode_t: enum { READ, WRITE, INVALIDATE, LOOKUP };
  state_t: enum { I, S, E, M };

  -- fresh: the copy holds the latest written value of its line
  way_r: record
    line: line_t;
    state: state_t;
    fresh: boolean;
    position: position_t;
  end;

  request_r: record
    id: requester_t;
    opcode: opcode_t;
    line: line_t;
  end;

  response_r: record
    id: requester_t;
    opcode: opcode_t;
    line: line_t;
    hit: boolean;
    state: state_t;
    fresh: boolean;
  end;

  -- marked: a dirty victim of the line was taken while the fill waited
  fill_r: record
    id: requester_t;
    line: line_t;
    state: state_t;
    fresh: boolean;
    marked: boolean;
  end;

  victim_r: record
    line: line_t;
    dirty: boolean;
    fresh: boolean;
  end;

  requester_r: record
    waiting: boolean;
    opcode: opcode_t;
    line: line_t;
    miss_pending: boolean;
    miss_line: line_t;
  end;

var
  ways: array[way_t] of way_r;
  memory_fresh: array[line_t] of boolean;

  requests: array[0..REQUEST_SKID-1] of request_r;
  request_count: 0..REQUEST_SKID;
  fills: array[0..FILL_SKID-1] of fill_r;
  fill_count: 0..FILL_SKID;
  responses: array[0..RESPONSE_QUEUE-1] of response_r;
  response_count: 0..RESPONSE_QUEUE;
  victims: array[0..VICTIM_BUFFER-1] of victim_r;
  victim_count: 0..VICTIM_BUFFER;

  requesters: array[requester_t] of requester_r;
  accepted: array[0..1] of requester_t;
  accepted_count: 0..2;

function find(l: line_t): 0..WAYS;
begin
  for w: way_t do
    if ways[w].state != I & ways[w].line = l then
      return w;
    end;
  end;
  return WAYS;
end;

procedure move(w: way_t; target: position_t);
var from: position_t;
begin
  from := ways[w].position;
  for v: way_t do
    if from < target & ways[v].position > from & ways[v].position <= target then
      ways[v].position := ways[v].position - 1;
    end;
    if from > target & ways[v].position < from & ways[v].position >= target then
      ways[v].position := ways[v].position + 1;
    end;
  end;
  ways[w].position := target;
end;

procedure push_victim(l: line_t; dirty: boolean; fresh: boolean);
begin
  assert victim_count < VICTIM_BUFFER "victim buffer overflow";
  victims[victim_count].line := l;
  victims[victim_count].dirty := dirty;
  if dirty then
    victims[victim_count].fresh := fresh;
  end;
  victim_count := victim_count + 1;
end;

-- a write makes every other copy of the line stale
procedure written(l: line_t);
begin
  memory_fresh[l] := false;
  for i: 0..VICTIM_BUFFER-1 do
    if i < victim_count & victims[i].line = l & victims[i].dirty then
      victims[i].fresh := false;
    end;
  end;
  for i: 0..FILL_SKID-1 do
    if i < fill_count & fills[i].line = l then
      fills[i].fresh := false;
    end;
  end;
end;

startstate
begin
  for w: way_t do
    ways[w].state := I;
    ways[w].position := w;
    undefine ways[w].line;
    undefine ways[w].fresh;
  end;
  for l: line_t do
    memory_fresh[l] := true;
  end;
  undefine requests;
  undefine fills;
  undefine responses;
  undefine victims;
  undefine accepted;
  request_count := 0;
  fill_count := 0;
  response_count := 0;
  victim_count := 0;
  accepted_count := 0;
  for r: requester_t do
    requesters[r].waiting := false;
    requesters[r].miss_pending := false;
    undefine requesters[r].opcode;
    undefine requesters[r].line;
    undefine requesters[r].miss_line;
  end;
end;

-- mesh stop
ruleset r: requester_t; opcode: opcode_t; l: line_t do
  rule "request"
    !requesters[r].waiting & request_count < REQUEST_SKID
  ==>
  begin
    requests[request_count].id := r;
    requests[request_count].opcode := opcode;
    requests[request_count].line := l;
    request_count := request_count + 1;
    requesters[r].waiting := true;
    requesters[r].opcode := opcode;
    requesters[r].line := l;
    accepted[accepted_count] := r;
    accepted_count := accepted_count + 1;
  end;
end;

ruleset ask: boolean do
  rule "response"
    response_count > 0
  ==>
  var response: response_r;
  var r: requester_t;
  begin
    response := responses[0];
    for i: 0..RESPONSE_QUEUE-2 do
      responses[i] := responses[i + 1];
    end;
    undefine responses[RESPONSE_QUEUE-1];
    response_count := response_count - 1;

    r := response.id;
    assert accepted_count > 0 & accepted[0] = r "response out of order";
    assert requesters[r].waiting & requesters[r].opcode = response.opcode
      & requesters[r].line = response.line "unexpected response";
    if response.opcode = READ & response.hit then
      assert response.fresh "stale read";
    end;
    if accepted_count > 1 then
      accepted[0] := accepted[1];
    end;
    undefine accepted[accepted_count - 1];
    accepted_count := accepted_count - 1;

    -- a READ or WRITE miss may go on to the home agent
    if ask & !response.hit & (response.opcode = READ | response.opcode = WRITE)
       & !requesters[r].miss_pending then
      requesters[r].miss_pending := true;
      requesters[r].miss_line := response.line;
    end;
    requesters[r].waiting := false;
    undefine requesters[r].opcode;
    undefine requesters[r].line;
  end;
end;

-- home agent
ruleset r: requester_t; state: state_t do
  rule "home fill"
    requesters[r].miss_pending & fill_count < FILL_SKID & (state = E | state = M)
  ==>
  begin
    fills[fill_count].id := r;
    fills[fill_count].line := requesters[r].miss_line;
    fills[fill_count].state := state;
    fills[fill_count].fresh := memory_fresh[requesters[r].miss_line];
    fills[fill_count].marked := false;
    fill_count := fill_count + 1;
    requesters[r].miss_pending := false;
    undefine requesters[r].miss_line;
  end;
end;

rule "home victim"
  victim_count > 0
==>
begin
  if victims[0].dirty then
    memory_fresh[victims[0].line] := victims[0].fresh;
    for i: 0..FILL_SKID-1 do
      if i < fill_count & fills[i].line = victims[0].line then
        fills[i].marked := true;
      end;
    end;
  end;
  for i: 0..VICTIM_BUFFER-2 do
    victims[i] := victims[i + 1];
  end;
  undefine victims[VICTIM_BUFFER-1];
  victim_count := victim_count - 1;
end;

-- bank, fill issue
ruleset insert: position_t do
  rule "issue fill"
    fill_count > 0 & victim_count < VICTIM_BUFFER
  ==>
  var fill: fill_r;
  var hit: 0..WAYS;
  var victim: 0..WAYS;
  var dirty_copy: boolean;
  begin
    fill := fills[0];
    for i: 0..FILL_SKID-2 do
      fills[i] := fills[i + 1];
    end;
    undefine fills[FILL_SKID-1];
    fill_count := fill_count - 1;

    hit := find(fill.line);
    dirty_copy := fill.marked;
    for i: 0..VICTIM_BUFFER-1 do
      if i < victim_count & victims[i].line = fill.line & victims[i].dirty then
        dirty_copy := true;
      end;
    end;
    if hit < WAYS & ways[hit].state = M & DISCARD_FILL_ON_M then
      -- kept as it is
    elsif dirty_copy & DISCARD_FILL_ON_DIRTY_VICTIM then
      -- dropped
    elsif hit < WAYS then
      ways[hit].state := fill.state;
      ways[hit].fresh := fill.fresh;
    else
      victim := WAYS;
      for w: way_t do
        if victim = WAYS & ways[w].state = I then
          victim := w;
        end;
      end;
      if victim = WAYS then
        for w: way_t do
          if ways[w].position = WAYS-1 then
            victim := w;
          end;
        end;
        push_victim(ways[victim].line, ways[victim].state = M, ways[victim].fresh);
      end;
      ways[victim].line := fill.line;
      ways[victim].state := fill.state;
      ways[victim].fresh := fill.fresh;
      move(victim, insert);
    end;
  end;
end;

-- bank, request issue
rule "issue request"
  request_count > 0 & fill_count = 0 & response_count < RESPONSE_QUEUE
  & (requests[0].opcode != INVALIDATE | victim_count < VICTIM_BUFFER)
  & (!HOLD_BEHIND_VICTIM | victim_count = 0)
==>
var request: request_r;
var hit: 0..WAYS;
begin
  request := requests[0];
  for i: 0..REQUEST_SKID-2 do
    requests[i] := requests[i + 1];
  end;
  undefine requests[REQUEST_SKID-1];
  request_count := request_count - 1;

  hit := find(request.line);
  if hit = WAYS then
    for i: 0..VICTIM_BUFFER-1 do
      assert !(i < victim_count & victims[i].line = request.line & victims[i].dirty)
        "miss answered while the bank holds a dirty copy";
    end;
  end;
  responses[response_count].id := request.id;
  responses[response_count].opcode := request.opcode;
  responses[response_count].line := request.line;
  responses[response_count].hit := hit < WAYS;
  if hit < WAYS then
    responses[response_count].state := ways[hit].state;
  else
    responses[response_count].state := I;
  end;
  if hit < WAYS & request.opcode = READ then
    responses[response_count].fresh := ways[hit].fresh;
  end;
  response_count := response_count + 1;

  if hit < WAYS then
    switch request.opcode
    case READ:
      move(hit, 0);
    case WRITE:
      written(request.line);
      ways[hit].state := M;
      ways[hit].fresh := true;
      move(hit, 0);
    case INVALIDATE:
      if ways[hit].state = M then
        push_victim(request.line, true, ways[hit].fresh);
      end;
      ways[hit].state := I;
      undefine ways[hit].line;
      undefine ways[hit].fresh;
      move(hit, WAYS-1);
    case LOOKUP:
    end;
  end;
end;

invariant "no lost write"
  forall l: line_t do
    memory_fresh[l]
    | (exists w: way_t do ways[w].state = M & ways[w].line = l & ways[w].fresh end)
    | (exists i: 0..VICTIM_BUFFER-1 do
         i < victim_count & victims[i].line = l & victims[i].dirty & victims[i].fresh
       end)
  end;

invariant "recency is a permutation"
  forall v: way_t do
    forall w: way_t do
      v != w -> ways[v].position != ways[w].position
    end
  end;

liveness "drains"
  request_count = 0 & fill_count = 0 & response_count = 0 & victim_count = 0
  & forall r: requester_t do !requesters[r].waiting & !requesters[r].miss_pending end;
