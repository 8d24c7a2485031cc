-- Region snoop filter slice, pipeline model, one rule firing per core cycle

const
  CLUSTERS : 2;
  SETS : 2;
  REGIONS : 4;
  COUNT_MAX : 2;
  ENTRIES : 3;
  NOTICE_ENTRIES : 1;
  STORE_CREDITS : 1;
  RESPONSE_DEPTH : 2;
  FLIT_BUDGET : 5;

  -- rule switches, each true in the slice
  CLEAR_IN_PIPELINE : true;
  CREDIT_WAKE : true;
  CREDIT_RESERVE : true;

type
  cluster_t : 0..CLUSTERS-1;
  set_t : 0..SETS-1;
  region_t : 0..REGIONS-1;
  entry_t : 0..ENTRIES-1;
  vector_t : array [cluster_t] of boolean;
  kind_t : enum { REQUEST, NOTICE };
  op_kind_t : enum { TRANSFER, PENDING_CLEAR };
  entry_state_t : enum { SENT, PENDING_WAIT, CREDIT_WAIT, READY };
  completion_kind_t : enum { DONE, WAIT_PENDING, WAIT_CREDIT, WAKE };

  flit_t : record
    valid : boolean;
    cluster : cluster_t;
    region : region_t;
  end;

  entry_rec_t : record
    kind : kind_t;
    cluster : cluster_t;
    region : region_t;
    state : entry_state_t;
    credit_woken : boolean;
  end;

  op_t : record
    valid : boolean;
    op : op_kind_t;
    kind : kind_t;
    cluster : cluster_t;
    region : region_t;
    set : set_t;
    replay : boolean;
  end;

  completion_t : record
    valid : boolean;
    kind : completion_kind_t;
    transfer : kind_t;
    cluster : cluster_t;
    pass_credit : boolean;
    region : region_t;
    set : set_t;
  end;

  way_t : record
    valid : boolean;
    region : region_t;
    presence : vector_t;
    count : 0..COUNT_MAX;
  end;

  invalidate_t : record
    valid : boolean;
    region : region_t;
    presence : vector_t;
    ahead : 0..RESPONSE_DEPTH;
  end;

  response_t : record
    cluster : cluster_t;
    region : region_t;
  end;

var
  -- clusters
  holds : array [cluster_t] of array [region_t] of boolean;
  outstanding : array [cluster_t] of boolean;
  want : array [cluster_t] of region_t;
  flits_left : 0..FLIT_BUDGET;

  -- ingress channel heads, one flit each
  request_head : flit_t;
  notice_head : flit_t;

  -- in-flight table in arrival order
  entries : array [entry_t] of entry_rec_t;
  entry_count : 0..ENTRIES;

  -- bank
  input : op_t;
  stage4 : op_t;
  stage5 : op_t;
  stage6 : op_t;
  clear_queue : op_t;
  ways : array [set_t] of way_t;
  pending : array [set_t] of boolean;
  credits_free : 0..STORE_CREDITS;
  credits_reserved : 0..STORE_CREDITS;
  credit_waiters : 0..ENTRIES;
  completion_out : completion_t;
  completion_top : completion_t;
  wake_direct : completion_t;
  credit_overtaken : boolean;

  -- sequencer and egress
  store : invalidate_t;
  east_invalidate : invalidate_t;
  responses : array [0..RESPONSE_DEPTH-1] of response_t;
  response_count : 0..RESPONSE_DEPTH;

function set_of(r : region_t) : set_t;
begin
  return r / 2;
end;

procedure clear_op(var o : op_t);
begin
  o.valid := false;
  undefine o.op;
  undefine o.kind;
  undefine o.cluster;
  undefine o.region;
  undefine o.set;
  undefine o.replay;
end;

procedure clear_completion(var q : completion_t);
begin
  q.valid := false;
  undefine q.kind;
  undefine q.transfer;
  undefine q.cluster;
  undefine q.pass_credit;
  undefine q.region;
  undefine q.set;
end;

procedure clear_flit(var f : flit_t);
begin
  f.valid := false;
  undefine f.cluster;
  undefine f.region;
end;

procedure clear_way(s : set_t);
begin
  ways[s].valid := false;
  undefine ways[s].region;
  undefine ways[s].presence;
  undefine ways[s].count;
end;

procedure clear_invalidate(var v : invalidate_t);
begin
  v.valid := false;
  undefine v.region;
  undefine v.presence;
  undefine v.ahead;
end;

-- in-flight table

procedure remove_entry(i : entry_t);
begin
  for j : 0..ENTRIES-2 do
    if j >= i & j + 1 < entry_count then
      entries[j] := entries[j + 1];
    end;
  end;
  entry_count := entry_count - 1;
  undefine entries[entry_count];
end;

procedure add_entry(k : kind_t; c : cluster_t; r : region_t; s : entry_state_t);
begin
  assert entry_count < ENTRIES "in-flight table overflow";
  entries[entry_count].kind := k;
  entries[entry_count].cluster := c;
  entries[entry_count].region := r;
  entries[entry_count].state := s;
  entries[entry_count].credit_woken := false;
  entry_count := entry_count + 1;
end;

function find_sent(q : completion_t) : entry_t;
begin
  for i : entry_t do
    if i < entry_count then
      if entries[i].region = q.region & entries[i].state = SENT &
         entries[i].kind = q.transfer & entries[i].cluster = q.cluster then
        return i;
      end;
    end;
  end;
  error "completion without a sent entry";
  return 0;
end;

function region_live(r : region_t) : boolean;
begin
  return exists i : entry_t do i < entry_count & entries[i].region = r end;
end;

function region_waits(r : region_t) : boolean;
begin
  return exists i : entry_t do
    i < entry_count & entries[i].region = r & entries[i].state = PENDING_WAIT
  end;
end;

function replay_ready(i : entry_t) : boolean;
var r : region_t;
begin
  if i >= entry_count | entries[i].state != READY then
    return false;
  end;
  r := entries[i].region;
  if exists j : entry_t do
       j < entry_count & entries[j].region = r & entries[j].state != READY
     end then
    return false;
  end;
  if entries[i].kind = NOTICE then
    return !exists j : entry_t do
      j < i & entries[j].region = r & entries[j].kind = NOTICE
    end;
  end;
  return !exists j : entry_t do
    j < entry_count & entries[j].region = r & (entries[j].kind = NOTICE | j < i)
  end;
end;

procedure wake_set(s : set_t);
begin
  for i : entry_t do
    if i < entry_count then
      if entries[i].state = PENDING_WAIT & set_of(entries[i].region) = s then
        entries[i].state := READY;
      end;
      if !CREDIT_WAKE & entries[i].state = CREDIT_WAIT & set_of(entries[i].region) = s then
        entries[i].state := READY;
        entries[i].credit_woken := true;
      end;
    end;
  end;
end;

procedure wake_credit_waiter();
var done : boolean;
begin
  done := false;
  for i : entry_t do
    if !done & i < entry_count then
      if entries[i].state = CREDIT_WAIT then
        entries[i].state := READY;
        entries[i].credit_woken := true;
        done := true;
      end;
    end;
  end;
end;

procedure table_takes(q : completion_t);
var i : entry_t;
begin
  switch q.kind
  case DONE:
    i := find_sent(q);
    -- a request is served after everything older to its region
    if q.transfer = REQUEST then
      assert !exists j : entry_t do j < i & entries[j].region = q.region end
        "order";
    end;
    remove_entry(i);
  case WAIT_PENDING:
    i := find_sent(q);
    entries[i].state := PENDING_WAIT;
    entries[i].credit_woken := false;
  case WAIT_CREDIT:
    i := find_sent(q);
    entries[i].state := CREDIT_WAIT;
    entries[i].credit_woken := false;
  case WAKE:
    wake_set(q.set);
    if CREDIT_WAKE then
      wake_credit_waiter();
    end;
  end;
  if q.pass_credit then
    wake_credit_waiter();
  end;
end;

-- bank stage 5

procedure push_response(c : cluster_t; r : region_t);
begin
  assert response_count < RESPONSE_DEPTH "response queue overflow";
  responses[response_count].cluster := c;
  responses[response_count].region := r;
  response_count := response_count + 1;
end;

procedure complete(k : completion_kind_t; t : kind_t; c : cluster_t; r : region_t; s : set_t);
begin
  completion_out.valid := true;
  completion_out.kind := k;
  completion_out.transfer := t;
  completion_out.cluster := c;
  completion_out.pass_credit := false;
  completion_out.region := r;
  completion_out.set := s;
end;

procedure return_credit();
begin
  if CREDIT_RESERVE & credit_waiters > 0 then
    credits_reserved := credits_reserved + 1;
  else
    credits_free := credits_free + 1;
  end;
end;

procedure bank_stage5(o : op_t);
var s : set_t;
var r : region_t;
var c : cluster_t;
var hit : boolean;
var use_reserved : boolean;
begin
  s := o.set;
  if o.op = PENDING_CLEAR then
    pending[s] := false;
    return_credit();
    complete(WAKE, REQUEST, 0, 0, s);
    return;
  end;

  r := o.region;
  c := o.cluster;
  hit := ways[s].valid & ways[s].region = r;

  -- a credit waiter's replay gives up its place in the count
  use_reserved := false;
  if o.replay then
    credit_waiters := credit_waiters - 1;
    use_reserved := credits_reserved > 0;
  end;

  if o.kind = NOTICE then
    if hit then
      if ways[s].presence[c] & ways[s].count > 0 & ways[s].count < COUNT_MAX then
        ways[s].count := ways[s].count - 1;
        if ways[s].count = 0 then
          clear_way(s);
        end;
      end;
      complete(DONE, o.kind, c, r, s);
    elsif pending[s] then
      complete(WAIT_PENDING, o.kind, c, r, s);
    else
      complete(DONE, o.kind, c, r, s);
    end;

  elsif hit then
    ways[s].presence[c] := true;
    if ways[s].count < COUNT_MAX then
      ways[s].count := ways[s].count + 1;
    end;
    push_response(c, r);
    complete(DONE, o.kind, c, r, s);

  elsif pending[s] then
    complete(WAIT_PENDING, o.kind, c, r, s);

  elsif !ways[s].valid | use_reserved | credits_free > 0 then
    if ways[s].valid then
      if use_reserved then
        credits_reserved := credits_reserved - 1;
        use_reserved := false;
      else
        credits_free := credits_free - 1;
        if credit_waiters > 0 then
          credit_overtaken := true;
        end;
      end;
      assert !store.valid "victim store overflow";
      store.valid := true;
      store.region := ways[s].region;
      store.presence := ways[s].presence;
      store.ahead := response_count;
      pending[s] := true;
    end;
    ways[s].valid := true;
    ways[s].region := r;
    for d : cluster_t do
      ways[s].presence[d] := d = c;
    end;
    ways[s].count := 1;
    push_response(c, r);
    complete(DONE, o.kind, c, r, s);

  else
    credit_waiters := credit_waiters + 1;
    complete(WAIT_CREDIT, o.kind, c, r, s);
  end;

  -- A replay that leaves its reserved credit unused hands it on, or else the
  -- next credit waiter is never woken.
  if use_reserved then
    if credit_waiters = 0 then
      credits_reserved := credits_reserved - 1;
      credits_free := credits_free + 1;
    else
      completion_out.pass_credit := true;
    end;
  end;
end;

function set_busy(s : set_t) : boolean;
begin
  return (stage4.valid & stage4.op = TRANSFER & stage4.set = s) |
         (stage5.valid & stage5.op = TRANSFER & stage5.set = s) |
         (stage6.valid & stage6.set = s);
end;

startstate
begin
  for c : cluster_t do
    for r : region_t do
      holds[c][r] := false;
    end;
    outstanding[c] := false;
    undefine want[c];
  end;
  flits_left := FLIT_BUDGET;
  clear_flit(request_head);
  clear_flit(notice_head);
  undefine entries;
  entry_count := 0;
  clear_op(input);
  clear_op(stage4);
  clear_op(stage5);
  clear_op(stage6);
  clear_op(clear_queue);
  for s : set_t do
    clear_way(s);
    pending[s] := false;
  end;
  credits_free := STORE_CREDITS;
  credits_reserved := 0;
  credit_waiters := 0;
  clear_completion(completion_out);
  clear_completion(completion_top);
  clear_completion(wake_direct);
  credit_overtaken := false;
  clear_invalidate(store);
  clear_invalidate(east_invalidate);
  undefine responses;
  response_count := 0;
end;

-- One core cycle. Stages are updated from the east end back to the west, so
-- each reads its upstream register as it was at the start of the cycle.
ruleset c : cluster_t; k : kind_t; r : region_t; inject : boolean; east_held : boolean do
  rule "cycle"
    (!inject & c = 0 & k = REQUEST & r = 0) |
    (inject & flits_left > 0 &
     (k = REQUEST -> (!outstanding[c] & !holds[c][r] & !request_head.valid)) &
     (k = NOTICE -> (holds[c][r] & !notice_head.valid &
                     !(outstanding[c] & want[c] = r))))
  ==>
  var head : response_t;
  var o : op_t;
  var dispatched : boolean;
  var took : boolean;
  begin
    -- east response register
    if response_count > 0 then
      head := responses[0];
      for j : 0..RESPONSE_DEPTH-2 do
        responses[j] := responses[j + 1];
      end;
      response_count := response_count - 1;
      undefine responses[response_count];
      assert outstanding[head.cluster] & want[head.cluster] = head.region
        "unexpected response";
      holds[head.cluster][head.region] := true;
      outstanding[head.cluster] := false;
      undefine want[head.cluster];
      if store.valid then
        if store.ahead > 0 then
          store.ahead := store.ahead - 1;
        end;
      end;
    end;

    -- east invalidate register, pending clear when it leaves
    if east_invalidate.valid & !east_held then
      for d : cluster_t do
        if east_invalidate.presence[d] then
          holds[d][east_invalidate.region] := false;
        end;
      end;
      if CLEAR_IN_PIPELINE then
        clear_queue.valid := true;
        clear_queue.op := PENDING_CLEAR;
        clear_queue.set := set_of(east_invalidate.region);
      else
        pending[set_of(east_invalidate.region)] := false;
        return_credit();
        wake_direct.valid := true;
        wake_direct.kind := WAKE;
        wake_direct.transfer := REQUEST;
        wake_direct.cluster := 0;
        wake_direct.pass_credit := false;
        wake_direct.region := 0;
        wake_direct.set := set_of(east_invalidate.region);
      end;
      clear_invalidate(east_invalidate);
    end;

    -- sequencer, held behind earlier responses
    if store.valid & !east_invalidate.valid then
      if store.ahead = 0 then
        east_invalidate := store;
        east_invalidate.ahead := 0;
        clear_invalidate(store);
      end;
    end;

    -- table takes the completion stream
    if completion_top.valid then
      table_takes(completion_top);
    end;
    completion_top := completion_out;
    clear_completion(completion_out);
    if wake_direct.valid then
      table_takes(wake_direct);
      clear_completion(wake_direct);
    end;

    -- bank stage 6 and 5
    clear_op(stage6);
    if stage5.valid then
      if stage5.op = TRANSFER then
        stage6 := stage5;
      end;
      bank_stage5(stage5);
    end;
    stage5 := stage4;
    clear_op(stage4);

    -- arbitration: pending clear first, then the buffer head unless its set
    -- still has a write in flight
    if clear_queue.valid then
      stage4 := clear_queue;
      clear_op(clear_queue);
    elsif input.valid then
      if !set_busy(input.set) then
        stage4 := input;
        clear_op(input);
      end;
    end;

    -- dispatch: replay first, then the notice head, then the request head
    dispatched := false;
    took := false;
    if !input.valid then
      for e : entry_t do
        if !dispatched & replay_ready(e) then
          o.valid := true;
          o.op := TRANSFER;
          o.kind := entries[e].kind;
          o.cluster := entries[e].cluster;
          o.region := entries[e].region;
          o.set := set_of(entries[e].region);
          o.replay := entries[e].credit_woken;
          input := o;
          entries[e].state := SENT;
          dispatched := true;
        end;
      end;
    end;

    if !dispatched & notice_head.valid then
      if region_waits(notice_head.region) then
        if entry_count < ENTRIES then
          add_entry(NOTICE, notice_head.cluster, notice_head.region, PENDING_WAIT);
          took := true;
        end;
      elsif entry_count < ENTRIES & !input.valid then
        add_entry(NOTICE, notice_head.cluster, notice_head.region, SENT);
        input.valid := true;
        input.op := TRANSFER;
        input.kind := NOTICE;
        input.cluster := notice_head.cluster;
        input.region := notice_head.region;
        input.set := set_of(notice_head.region);
        input.replay := false;
        took := true;
      end;
      if took then
        clear_flit(notice_head);
        dispatched := true;
      end;
    end;

    -- a request waits while an older notice to its region is still queued
    if !dispatched & request_head.valid & entry_count < ENTRIES - NOTICE_ENTRIES &
       !(notice_head.valid & notice_head.region = request_head.region) then
      if region_live(request_head.region) then
        add_entry(REQUEST, request_head.cluster, request_head.region, READY);
        clear_flit(request_head);
      elsif !input.valid then
        add_entry(REQUEST, request_head.cluster, request_head.region, SENT);
        input.valid := true;
        input.op := TRANSFER;
        input.kind := REQUEST;
        input.cluster := request_head.cluster;
        input.region := request_head.region;
        input.set := set_of(request_head.region);
        input.replay := false;
        clear_flit(request_head);
      end;
    end;

    -- west pins
    if inject then
      flits_left := flits_left - 1;
      if k = REQUEST then
        outstanding[c] := true;
        want[c] := r;
        request_head.valid := true;
        request_head.cluster := c;
        request_head.region := r;
      else
        holds[c][r] := false;
        notice_head.valid := true;
        notice_head.cluster := c;
        notice_head.region := r;
      end;
    end;
  end;
end;

-- properties

function invalidate_due(c : cluster_t; r : region_t) : boolean;
begin
  return (store.valid & store.region = r & store.presence[c]) |
         (east_invalidate.valid & east_invalidate.region = r & east_invalidate.presence[c]);
end;

invariant "ownership"
  forall c : cluster_t do forall r : region_t do
    holds[c][r] ->
      ((ways[set_of(r)].valid & ways[set_of(r)].region = r & ways[set_of(r)].presence[c]) |
       invalidate_due(c, r))
  end end;

invariant "credit order"
  !credit_overtaken;

liveness "transfers complete"
  entry_count = 0 & !request_head.valid & !notice_head.valid;
