-- Region snoop filter slice, message model

const
  CLUSTERS : 2;
  REGIONS : 2;
  LINES : 2;
  COUNT_MAX : 2;
  NOTICE_DEPTH : 2;
  RESPONSE_DEPTH : 2;
  EAST_DEPTH : 3;
  WAIT_DEPTH : 3;
  REQUEST_BUDGET : 4;

  -- rule switches, each true in the slice
  NOTICE_FIRST : true;
  PRESENCE_CHECK : true;
  INVALIDATE_HOLD : true;
  NOTICE_AHEAD : true;
  NOTICE_AFTER_RESPONSE : true;

type
  cluster_t : 0..CLUSTERS-1;
  region_t : 0..REGIONS-1;
  line_t : 0..LINES-1;
  count_t : 0..COUNT_MAX;
  vector_t : array [cluster_t] of boolean;
  kind_t : enum { REQUEST, NOTICE };
  east_kind_t : enum { RESPONSE, INVALIDATE };
  wait_state_t : enum { PENDING_WAIT, READY };

  -- one set of one way, so both regions share it
  way_t : record
    valid : boolean;
    region : region_t;
    presence : vector_t;
    count : array [line_t] of count_t;
  end;

  victim_t : record
    valid : boolean;
    region : region_t;
    presence : vector_t;
    lines : array [line_t] of boolean;
    ahead : 0..RESPONSE_DEPTH;
  end;

  notice_t : record
    region : region_t;
    line : line_t;
  end;

  waiter_t : record
    kind : kind_t;
    cluster : cluster_t;
    region : region_t;
    line : line_t;
    state : wait_state_t;
  end;

  response_t : record
    cluster : cluster_t;
    region : region_t;
    line : line_t;
  end;

  east_t : record
    kind : east_kind_t;
    region : region_t;
    line : line_t;
  end;

var
  -- clusters
  holds : array [cluster_t] of array [region_t] of array [line_t] of boolean;
  outstanding : array [cluster_t] of boolean;
  requests_left : 0..REQUEST_BUDGET;
  want_region : array [cluster_t] of region_t;
  want_line : array [cluster_t] of line_t;

  -- west channels, mesh and ingress buffer together
  request_sent : array [cluster_t] of boolean;
  older_notices : array [cluster_t] of 0..NOTICE_DEPTH;
  notices : array [cluster_t] of array [0..NOTICE_DEPTH-1] of notice_t;
  notice_count : array [cluster_t] of 0..NOTICE_DEPTH;

  -- filter
  way : way_t;
  victim : victim_t;
  waiters : array [0..WAIT_DEPTH-1] of waiter_t;
  waiter_count : 0..WAIT_DEPTH;

  -- east channels
  responses : array [0..RESPONSE_DEPTH-1] of response_t;
  response_count : 0..RESPONSE_DEPTH;
  east : array [cluster_t] of array [0..EAST_DEPTH-1] of east_t;
  east_count : array [cluster_t] of 0..EAST_DEPTH;

-- way and victim

procedure clear_way();
begin
  way.valid := false;
  undefine way.region;
  undefine way.presence;
  undefine way.count;
end;

procedure clear_victim();
begin
  victim.valid := false;
  undefine victim.region;
  undefine victim.presence;
  undefine victim.lines;
  undefine victim.ahead;
end;

function tracked(r : region_t) : boolean;
begin
  return way.valid & way.region = r;
end;

-- wait list

procedure remove_waiter(i : 0..WAIT_DEPTH-1);
begin
  for j : 0..WAIT_DEPTH-2 do
    if j >= i & j + 1 < waiter_count then
      waiters[j] := waiters[j + 1];
    end;
  end;
  waiter_count := waiter_count - 1;
  undefine waiters[waiter_count];
end;

procedure add_waiter(k : kind_t; c : cluster_t; r : region_t; l : line_t; s : wait_state_t);
begin
  assert waiter_count < WAIT_DEPTH "wait list overflow";
  waiters[waiter_count].kind := k;
  waiters[waiter_count].cluster := c;
  waiters[waiter_count].region := r;
  waiters[waiter_count].line := l;
  waiters[waiter_count].state := s;
  waiter_count := waiter_count + 1;
end;

function region_waits(r : region_t) : boolean;
begin
  return exists i : 0..WAIT_DEPTH-1 do
    i < waiter_count & waiters[i].region = r & waiters[i].state = PENDING_WAIT
  end;
end;

function region_live(r : region_t) : boolean;
begin
  return exists i : 0..WAIT_DEPTH-1 do
    i < waiter_count & waiters[i].region = r
  end;
end;

-- Replay order of woken entries. With NOTICE_FIRST a region's notices go
-- before its requests, otherwise entries go in plain arrival order.
function eligible(i : 0..WAIT_DEPTH-1) : boolean;
var r : region_t;
begin
  if i >= waiter_count | waiters[i].state != READY then
    return false;
  end;
  r := waiters[i].region;
  if region_waits(r) then
    return false;
  end;
  if !NOTICE_FIRST then
    return !exists j : 0..WAIT_DEPTH-1 do j < i & waiters[j].region = r end;
  end;
  if waiters[i].kind = NOTICE then
    return !exists j : 0..WAIT_DEPTH-1 do
      j < i & waiters[j].region = r & waiters[j].kind = NOTICE
    end;
  end;
  return !exists j : 0..WAIT_DEPTH-1 do
    j < waiter_count & waiters[j].region = r &
    (waiters[j].kind = NOTICE | j < i)
  end;
end;

-- egress

procedure push_response(c : cluster_t; r : region_t; l : line_t);
begin
  assert response_count < RESPONSE_DEPTH "response queue overflow";
  responses[response_count].cluster := c;
  responses[response_count].region := r;
  responses[response_count].line := l;
  response_count := response_count + 1;
end;

procedure push_east(c : cluster_t; k : east_kind_t; r : region_t; l : line_t);
begin
  assert east_count[c] < EAST_DEPTH "east channel overflow";
  east[c][east_count[c]].kind := k;
  east[c][east_count[c]].region := r;
  east[c][east_count[c]].line := l;
  east_count[c] := east_count[c] + 1;
end;

-- bank

-- Returns false when the request must wait on the pending set.
function serve_request(c : cluster_t; r : region_t; l : line_t) : boolean;
begin
  if tracked(r) then
    way.presence[c] := true;
    if way.count[l] < COUNT_MAX then
      way.count[l] := way.count[l] + 1;
    end;
    push_response(c, r, l);
    return true;
  end;

  if victim.valid then
    return false;
  end;

  if way.valid then
    victim.valid := true;
    victim.region := way.region;
    victim.presence := way.presence;
    for m : line_t do
      victim.lines[m] := way.count[m] != 0;
    end;
    victim.ahead := response_count;
  end;

  way.valid := true;
  way.region := r;
  for d : cluster_t do
    way.presence[d] := d = c;
  end;
  for m : line_t do
    way.count[m] := 0;
  end;
  way.count[l] := 1;
  push_response(c, r, l);
  return true;
end;

procedure serve_notice(c : cluster_t; r : region_t; l : line_t);
begin
  if !tracked(r) then
    return;
  end;
  if PRESENCE_CHECK & !way.presence[c] then
    return;
  end;
  if way.count[l] = 0 | way.count[l] = COUNT_MAX then
    return;
  end;
  way.count[l] := way.count[l] - 1;
  if forall m : line_t do way.count[m] = 0 end then
    clear_way();
  end;
end;

startstate
begin
  for c : cluster_t do
    for r : region_t do
      for l : line_t do
        holds[c][r][l] := false;
      end;
    end;
    outstanding[c] := false;
    undefine want_region[c];
    undefine want_line[c];
    request_sent[c] := false;
    undefine older_notices[c];
    undefine notices[c];
    notice_count[c] := 0;
    undefine east[c];
    east_count[c] := 0;
  end;
  requests_left := REQUEST_BUDGET;
  clear_way();
  clear_victim();
  undefine waiters;
  waiter_count := 0;
  undefine responses;
  response_count := 0;
end;

-- clusters

ruleset c : cluster_t; r : region_t; l : line_t do
  rule "cluster sends request"
    !outstanding[c] & !holds[c][r][l] & requests_left > 0
  ==>
  begin
    requests_left := requests_left - 1;
    outstanding[c] := true;
    want_region[c] := r;
    want_line[c] := l;
    request_sent[c] := true;
    older_notices[c] := 0;
    for i : 0..NOTICE_DEPTH-1 do
      if i < notice_count[c] then
        if notices[c][i].region = r then
          older_notices[c] := older_notices[c] + 1;
        end;
      end;
    end;
  end;

  rule "cluster evicts line"
    holds[c][r][l] & notice_count[c] < NOTICE_DEPTH &
    (!NOTICE_AFTER_RESPONSE | !outstanding[c] | want_region[c] != r)
  ==>
  begin
    holds[c][r][l] := false;
    notices[c][notice_count[c]].region := r;
    notices[c][notice_count[c]].line := l;
    notice_count[c] := notice_count[c] + 1;
  end;
end;

ruleset c : cluster_t do
  rule "cluster receives east head"
    east_count[c] > 0
  ==>
  var head : east_t;
  begin
    head := east[c][0];
    for i : 0..EAST_DEPTH-2 do
      east[c][i] := east[c][i + 1];
    end;
    east_count[c] := east_count[c] - 1;
    undefine east[c][east_count[c]];

    if head.kind = RESPONSE then
      assert outstanding[c] & !request_sent[c] & want_region[c] = head.region & want_line[c] = head.line
        "unexpected response";
      holds[c][head.region][head.line] := true;
      outstanding[c] := false;
      undefine want_region[c];
      undefine want_line[c];
    else
      holds[c][head.region][head.line] := false;
    end;
  end;
end;

-- ingress and in-flight table

ruleset c : cluster_t do
  rule "slice takes notice"
    notice_count[c] > 0 &
    (!region_waits(notices[c][0].region) | waiter_count < WAIT_DEPTH)
  ==>
  var head : notice_t;
  begin
    head := notices[c][0];
    for i : 0..NOTICE_DEPTH-2 do
      notices[c][i] := notices[c][i + 1];
    end;
    notice_count[c] := notice_count[c] - 1;
    undefine notices[c][notice_count[c]];
    if request_sent[c] & want_region[c] = head.region & older_notices[c] > 0 then
      older_notices[c] := older_notices[c] - 1;
    end;

    if region_waits(head.region) then
      add_waiter(NOTICE, c, head.region, head.line, PENDING_WAIT);
    else
      serve_notice(c, head.region, head.line);
    end;
  end;

  rule "slice takes request"
    request_sent[c] & waiter_count < WAIT_DEPTH &
    (!NOTICE_AHEAD | older_notices[c] = 0)
  ==>
  var r : region_t;
  var l : line_t;
  begin
    r := want_region[c];
    l := want_line[c];
    request_sent[c] := false;
    undefine older_notices[c];

    if region_live(r) then
      add_waiter(REQUEST, c, r, l, READY);
    elsif !serve_request(c, r, l) then
      add_waiter(REQUEST, c, r, l, PENDING_WAIT);
    end;
  end;
end;

ruleset i : 0..WAIT_DEPTH-1 do
  rule "slice replays woken entry"
    eligible(i)
  ==>
  var w : waiter_t;
  begin
    w := waiters[i];
    if w.kind = NOTICE then
      remove_waiter(i);
      serve_notice(w.cluster, w.region, w.line);
    elsif serve_request(w.cluster, w.region, w.line) then
      remove_waiter(i);
    else
      waiters[i].state := PENDING_WAIT;
    end;
  end;
end;

-- sequencer and egress

ruleset l : line_t do
  rule "sequencer sends invalidate"
    victim.valid & victim.lines[l] &
    (!INVALIDATE_HOLD | victim.ahead = 0) &
    (!exists m : line_t do m < l & victim.lines[m] end) &
    (forall c : cluster_t do !victim.presence[c] | east_count[c] < EAST_DEPTH end)
  ==>
  begin
    for c : cluster_t do
      if victim.presence[c] then
        push_east(c, INVALIDATE, victim.region, l);
      end;
    end;
    victim.lines[l] := false;

    -- last invalidate gone: pending clear, wake the set
    if forall m : line_t do !victim.lines[m] end then
      clear_victim();
      for i : 0..WAIT_DEPTH-1 do
        if i < waiter_count then
          waiters[i].state := READY;
        end;
      end;
    end;
  end;
end;

rule "egress sends response"
  response_count > 0 & east_count[responses[0].cluster] < EAST_DEPTH
==>
var head : response_t;
begin
  head := responses[0];
  for i : 0..RESPONSE_DEPTH-2 do
    responses[i] := responses[i + 1];
  end;
  response_count := response_count - 1;
  undefine responses[response_count];
  push_east(head.cluster, RESPONSE, head.region, head.line);
  if victim.valid then
    if victim.ahead > 0 then
      victim.ahead := victim.ahead - 1;
    end;
  end;
end;

-- properties

function invalidate_due(c : cluster_t; r : region_t; l : line_t) : boolean;
begin
  if victim.valid then
    if victim.region = r & victim.presence[c] & victim.lines[l] then
      return true;
    end;
  end;
  return exists i : 0..EAST_DEPTH-1 do
    i < east_count[c] & east[c][i].kind = INVALIDATE &
    east[c][i].region = r & east[c][i].line = l
  end;
end;

invariant "ownership"
  forall c : cluster_t do forall r : region_t do forall l : line_t do
    holds[c][r][l] ->
      ((tracked(r) & way.presence[c]) | invalidate_due(c, r, l))
  end end end;

liveness "requests complete"
  forall c : cluster_t do !outstanding[c] end;
