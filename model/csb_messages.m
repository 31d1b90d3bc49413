-- Lyndon-CSB message protocol: upstream, top transit, one slice and its output ports

const
  CONNECTIONS: 2;
  CONTEXTS: 3;
  PACKETS: 1;
  IN_FLIGHT: 1;
  MAX_RESETS: 1;

  -- successive commits of one connection while another head is ready, and the wait this gives with two connections
  CHAIN_LIMIT: 8;
  WAIT_LIMIT: CHAIN_LIMIT + CONTEXTS - 1;

  -- contract and commit rules, each 1 as specified
  GUARD_RULE: 1;
  RESET_RULE: 1;
  LIMIT_CHAINS: 1;

  -- 0 lets the commit take any ready head, 1 applies the specified pick
  PICK_RULE: 1;

  -- traffic, cut per run to keep the runs short
  FAILURES: 1;
  DUPLICATES: 1;
  RESTARTS: 1;

  -- acks first, so that the shortest traces use placement acks, which carry no tag
  PLACE: 0;
  VERIFY: 1;

type
  conn_t: 0..CONNECTIONS-1;
  ctx_t: 0..CONTEXTS-1;
  pkt_t: 0..PACKETS-1;
  generation_t: 0..1;
  kind_t: 0..1;
  slot_t: 0..IN_FLIGHT-1;
  fill_t: 0..IN_FLIGHT;
  queue_t: 0..CONTEXTS;
  streak_t: 0..CHAIN_LIMIT;
  wait_t: 0..WAIT_LIMIT+1;
  key_t: 0..4095;

  -- An event carries its message's generation on its context as a label, which the slice never reads. The msg_tag
  -- check is left open: it may drop a verify result of another message of the same connection, or let it pass.
  event_t: record
    kind: kind_t;
    ctx: ctx_t;
    pkt: pkt_t;
    ok: boolean;
    conn: conn_t;
    generation: generation_t;
  end;

  message_t: record
    conn: conn_t;
    last_pkt: pkt_t;
    generation: generation_t;
  end;

  lost_t: record
    valid: boolean;
    message: message_t;
  end;

  -- slice context; foreign is a label, set when an event of another message changes the context
  context_t: record
    open: boolean;
    conn: conn_t;
    last_pkt: pkt_t;
    generation: generation_t;
    restart: boolean;
    verified: array[pkt_t] of boolean;
    placed: array[pkt_t] of boolean;
    tag_failed: boolean;
    place_failed: boolean;
    head: boolean;
    has_next: boolean;
    next: ctx_t;
    foreign: boolean;
  end;

  connection_t: record
    busy: boolean;
    tail: ctx_t;
    poison: boolean;
    reference_poison: boolean;
  end;

  output_t: record
    ctx: ctx_t;
    conn: conn_t;
    generation: generation_t;
  end;

  port_t: record
    count: queue_t;
    entry: array[0..CONTEXTS-1] of output_t;
  end;

var
  upstream_open: array[ctx_t] of boolean;
  upstream: array[ctx_t] of message_t;
  generation: array[ctx_t] of generation_t;
  lost: array[ctx_t] of lost_t;
  in_flight: array[slot_t] of event_t;
  in_flight_count: fill_t;
  slice: array[ctx_t] of context_t;
  connection: array[conn_t] of connection_t;
  cmpl_port: port_t;
  poison_port: port_t;
  chain_valid: boolean;
  chain_ctx: ctx_t;
  streak_conn: conn_t;
  streak: streak_t;
  round_robin: ctx_t;
  waited: array[conn_t] of wait_t;
  opened_before: array[ctx_t] of array[ctx_t] of boolean;
  resets: 0..MAX_RESETS;

function event_key(e: event_t): key_t;
begin
  return (((((e.kind * CONTEXTS + e.ctx) * PACKETS + e.pkt) * 2 + (e.ok ? 1 : 0)) * CONNECTIONS + e.conn)
          * 2 + e.generation);
end;

function ready(c: ctx_t): boolean;
begin
  if !slice[c].open | !slice[c].head then
    return false;
  end;
  for p: pkt_t do
    if p <= slice[c].last_pkt & (!slice[c].verified[p] | !slice[c].placed[p]) then
      return false;
    end;
  end;
  return true;
end;

function head_ready(n: conn_t): boolean;
begin
  return exists c: ctx_t do slice[c].open & slice[c].conn = n & ready(c) end;
end;

function other_ready(n: conn_t): boolean;
begin
  return exists m: conn_t do m != n & head_ready(m) end;
end;

function in_flight_for(c: ctx_t): boolean;
begin
  return exists i: slot_t do i < in_flight_count & in_flight[i].ctx = c end;
end;

-- Kept sorted, so that one set of events in flight is one state.
procedure add_in_flight(e: event_t);
var i: fill_t;
var swap: event_t;
begin
  in_flight[in_flight_count] := e;
  i := in_flight_count;
  in_flight_count := in_flight_count + 1;
  while i > 0 & event_key(in_flight[i - 1]) > event_key(in_flight[i]) do
    swap := in_flight[i - 1];
    in_flight[i - 1] := in_flight[i];
    in_flight[i] := swap;
    i := i - 1;
  end;
end;

procedure remove_in_flight(i: slot_t);
begin
  for j: slot_t do
    if j >= i & j + 1 < in_flight_count then
      in_flight[j] := in_flight[j + 1];
    end;
  end;
  in_flight_count := in_flight_count - 1;
  undefine in_flight[in_flight_count];
end;

procedure push(var port: port_t; c: ctx_t);
begin
  port.entry[port.count].ctx := c;
  port.entry[port.count].conn := slice[c].conn;
  port.entry[port.count].generation := slice[c].generation;
  port.count := port.count + 1;
end;

procedure pop(var port: port_t);
begin
  alias out: port.entry[0] do
    assert upstream_open[out.ctx] "ownership: record of a context that the upstream does not hold";
    assert upstream[out.ctx].conn = out.conn & upstream[out.ctx].generation = out.generation
      "ownership: record of another message";
    upstream_open[out.ctx] := false;
    undefine upstream[out.ctx];
  end;
  for j: 0..CONTEXTS-1 do
    if j + 1 < port.count then
      port.entry[j] := port.entry[j + 1];
    end;
  end;
  port.count := port.count - 1;
  undefine port.entry[port.count];
end;

-- slice: open

procedure slice_open(c: ctx_t; n: conn_t; last: pkt_t; restart: boolean);
begin
  assert !slice[c].open "ownership: open of an open context";
  for d: ctx_t do
    opened_before[d][c] := slice[d].open & slice[d].conn = n;
    opened_before[c][d] := false;
  end;
  alias x: slice[c] do
    x.open := true;
    x.conn := n;
    x.last_pkt := last;
    x.generation := generation[c];
    x.restart := restart;
    for p: pkt_t do
      x.verified[p] := false;
      x.placed[p] := false;
    end;
    x.foreign := false;
    x.tag_failed := false;
    x.place_failed := false;
    x.has_next := false;
    undefine x.next;
  end;

  -- link behind the connection's tail
  if connection[n].busy then
    slice[connection[n].tail].has_next := true;
    slice[connection[n].tail].next := c;
    slice[c].head := false;
  else
    slice[c].head := true;
    connection[n].busy := true;
  end;
  connection[n].tail := c;
end;

-- slice: event, checks in the specified order

procedure slice_event(e: event_t; tag_match: boolean);
var own: boolean;
begin
  alias x: slice[e.ctx] do
    if !x.open then
      return;
    end;

    own := e.generation = x.generation;
    if e.conn != x.conn | e.pkt > x.last_pkt then
      return;
    end;
    if e.kind = VERIFY & !own & !tag_match then
      return;
    end;

    -- first result decides
    if !own & (e.kind = VERIFY ? !x.verified[e.pkt] : !x.placed[e.pkt]) then
      x.foreign := true;
    end;
    if e.kind = VERIFY & !x.verified[e.pkt] then
      x.verified[e.pkt] := true;
      if !e.ok then
        x.tag_failed := true;
      end;
    end;
    if e.kind = PLACE & !x.placed[e.pkt] then
      x.placed[e.pkt] := true;
      if !e.ok then
        x.place_failed := true;
      end;
    end;
  end;
end;

-- slice: commit of one ready head

procedure commit(h: ctx_t; chained: boolean);
var n: conn_t;
var reason_tag, reason_place, reason_conn: boolean;
begin
  n := slice[h].conn;

  -- waiting heads of other connections, and the run of commits of this one
  if PICK_RULE = 1 then
    for m: conn_t do
      if m != n & head_ready(m) then
        if waited[m] <= WAIT_LIMIT then
          waited[m] := waited[m] + 1;
        end;
      else
        waited[m] := 0;
      end;
    end;
    if other_ready(n) & streak > 0 & streak_conn = n then
      if streak < CHAIN_LIMIT then
        streak := streak + 1;
      end;
    elsif other_ready(n) then
      streak_conn := n;
      streak := 1;
    else
      streak := 0;
      undefine streak_conn;
    end;
    if !chained then
      round_robin := (h + 1) % CONTEXTS;
    end;
  end;

  alias x: slice[h] do
    assert forall d: ctx_t do !opened_before[d][h] end "order: commit out of connection order";
    assert !x.foreign "data: a count was taken down by an event of another message";

    -- restart clears the connection's poison before the decision
    if x.restart then
      connection[n].poison := false;
      connection[n].reference_poison := false;
    end;
    reason_tag := x.tag_failed;
    reason_place := x.place_failed;
    reason_conn := connection[n].poison;
    assert reason_conn = connection[n].reference_poison "data: connection poison differs from the reference";

    if reason_tag | reason_place | reason_conn then
      connection[n].poison := true;
      connection[n].reference_poison := true;
      push(poison_port, h);
    else
      push(cmpl_port, h);
    end;
    for d: ctx_t do
      opened_before[h][d] := false;
    end;

    -- unlink
    chain_valid := PICK_RULE = 1 & x.has_next;
    if chain_valid then
      chain_ctx := x.next;
    end;
    if x.has_next then
      slice[x.next].head := true;
    else
      undefine chain_ctx;
      connection[n].busy := false;
      undefine connection[n].tail;
    end;
  end;
  undefine slice[h];
  slice[h].open := false;
end;

procedure clear_slice();
begin
  for c: ctx_t do
    undefine slice[c];
    slice[c].open := false;
  end;
  for n: conn_t do
    connection[n].busy := false;
    undefine connection[n].tail;
    connection[n].poison := false;
    connection[n].reference_poison := false;
  end;
  for c: ctx_t do
    for d: ctx_t do
      opened_before[c][d] := false;
    end;
  end;
  undefine in_flight;
  in_flight_count := 0;
  undefine cmpl_port;
  cmpl_port.count := 0;
  undefine poison_port;
  poison_port.count := 0;
  chain_valid := false;
  undefine chain_ctx;
  streak := 0;
  undefine streak_conn;
  round_robin := 0;
  for n: conn_t do
    waited[n] := 0;
  end;
end;

startstate
begin
  for c: ctx_t do
    upstream_open[c] := false;
    undefine upstream[c];
    lost[c].valid := false;
    undefine lost[c].message;
    generation[c] := 0;
  end;
  resets := 0;
  clear_slice();
end;

-- upstream: open a free context

ruleset c: ctx_t; n: conn_t; last: pkt_t; restart: boolean do
  rule "open"
    !upstream_open[c] & (!restart | RESTARTS = 1)
    & (GUARD_RULE = 0 | !in_flight_for(c))
    & (RESET_RULE = 0 | !lost[c].valid)
  ==>
  begin
    generation[c] := 1 - generation[c];
    upstream_open[c] := true;
    upstream[c].conn := n;
    upstream[c].last_pkt := last;
    upstream[c].generation := generation[c];

    -- fixed-latency path: reaches the slice before any later event
    slice_open(c, n, last, restart);
  end;
end;

-- upstream: present an event of a message lost in a core reset, or of an open message

ruleset k: kind_t; c: ctx_t; p: pkt_t; failed: boolean do
  rule "lost event"
    lost[c].valid & p <= lost[c].message.last_pkt & in_flight_count < IN_FLIGHT & (!failed | FAILURES = 1)
  ==>
  var e: event_t;
  begin
    e.kind := k;
    e.ctx := c;
    e.pkt := p;
    e.ok := !failed;
    e.conn := lost[c].message.conn;
    e.generation := lost[c].message.generation;
    add_in_flight(e);
  end;
end;

ruleset k: kind_t; c: ctx_t; p: pkt_t; failed: boolean do
  rule "event"
    upstream_open[c] & p <= upstream[c].last_pkt & in_flight_count < IN_FLIGHT
    & (!failed | FAILURES = 1)
    & (DUPLICATES = 1 | !slice[c].open | (k = VERIFY ? !slice[c].verified[p] : !slice[c].placed[p]))
  ==>
  var e: event_t;
  begin
    e.kind := k;
    e.ctx := c;
    e.pkt := p;
    e.ok := !failed;
    e.conn := upstream[c].conn;
    e.generation := upstream[c].generation;
    add_in_flight(e);
  end;
end;

ruleset c: ctx_t do
  rule "withdraw lost events"
    lost[c].valid
  ==>
  begin
    lost[c].valid := false;
    undefine lost[c].message;
  end;
end;

-- top: an event reaches the slice, in any order

function tag_open(e: event_t): boolean;
begin
  return e.kind = VERIFY & slice[e.ctx].open & e.conn = slice[e.ctx].conn
    & e.generation != slice[e.ctx].generation;
end;

ruleset i: slot_t; tag_match: boolean do
  rule "deliver"
    i < in_flight_count & (tag_match | tag_open(in_flight[i]))
  ==>
  var e: event_t;
  begin
    e := in_flight[i];
    remove_in_flight(i);
    slice_event(e, tag_match);
  end;
end;

-- slice: commit pick, successor first, then round robin

ruleset any: ctx_t do
  rule "commit"
    (PICK_RULE = 0 ? ready(any) : any = 0 & exists c: ctx_t do ready(c) end)
    & cmpl_port.count < CONTEXTS & poison_port.count < CONTEXTS
  ==>
  var h: ctx_t;
  var found: boolean;
  var chained: boolean;
  begin
    if PICK_RULE = 0 then
      commit(any, false);
      return;
    end;

    chained := chain_valid & ready(chain_ctx)
      & (LIMIT_CHAINS = 0 | streak < CHAIN_LIMIT | streak_conn != slice[chain_ctx].conn
         | !other_ready(slice[chain_ctx].conn));
    if chained then
      h := chain_ctx;
    else
      found := false;
      for step: ctx_t do
        if !found & ready((round_robin + step) % CONTEXTS) then
          h := (round_robin + step) % CONTEXTS;
          found := true;
        end;
      end;
    end;
    commit(h, chained);
  end;
end;

-- output ports: the record leaves, and the upstream frees the context

rule "completion leaves"
  cmpl_port.count > 0
==>
begin
  pop(cmpl_port);
end;

rule "poison notice leaves"
  poison_port.count > 0
==>
begin
  pop(poison_port);
end;

-- core reset: slice, top and ports cleared, open messages lost without a record

rule "core reset"
  resets < MAX_RESETS & exists c: ctx_t do upstream_open[c] end
==>
begin
  resets := resets + 1;
  for c: ctx_t do
    if upstream_open[c] then
      lost[c].valid := true;
      lost[c].message := upstream[c];
      upstream_open[c] := false;
      undefine upstream[c];
    end;
  end;
  clear_slice();
end;

-- properties

invariant "ownership: an open context belongs to the upstream's message"
  forall c: ctx_t do
    slice[c].open ->
      (upstream_open[c] & upstream[c].conn = slice[c].conn & upstream[c].generation = slice[c].generation)
  end;

invariant "order: one head per busy connection"
  forall n: conn_t do
    connection[n].busy ->
      (exists c: ctx_t do slice[c].open & slice[c].conn = n & slice[c].head end)
  end;

invariant "bounded wait: a ready head is passed over a bounded number of times"
  forall n: conn_t do waited[n] <= WAIT_LIMIT end;

liveness "deadlock: every open message can commit"
  forall c: ctx_t do !slice[c].open end;
