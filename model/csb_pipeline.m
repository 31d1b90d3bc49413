-- Lyndon-CSB slice, cycle by cycle: event pipelines, order unit, commit and connection table

const
  CONNECTIONS: 2;
  CONTEXTS: 2;
  PACKETS: 2;
  SEQUENCES: 2;

  -- 0 as specified; any other value breaks one bypass on purpose
  --   1 forwarded bitmap word ORed into the SRAM word
  --   2 no bitmap forward
  --   3 connection poison and valid kept in the table word, read through the SRAM
  --   4 no connection table forward
  --   5 open linked behind a tail that commits in the same cycle
  --   6 ring capture without the table forward
  BROKEN: 0;

  -- broken variants only: 1 lets an unwritten table word claim to be valid
  UNWRITTEN_VALID: 1;

  -- 1 runs the placement pipeline like the verify pipeline; 0 counts an ack down at once
  PLACE_PIPELINE: 1;

  -- traffic, cut per run to keep the runs short
  VERIFY_DUPLICATES: 1;
  VERIFY_FAILURES: 1;
  PLACE_DUPLICATES: 1;
  PLACE_FAILURES: 1;
  RESTARTS: 1;
  SEQUENCE_GAPS: 1;
  SHORT_MESSAGES: 1;
  BOTH_PIPELINES: 1;
  RING_CAPTURES: 1;

  -- cycles from the acceptance of a head's last event to its commit pick, when nothing else commits
  LATENCY: 4;

  VERIFY: 0;
  PLACE: 1;

type
  conn_t: 0..CONNECTIONS-1;
  ctx_t: 0..CONTEXTS-1;
  select_t: 0..CONTEXTS;
  pkt_t: 0..PACKETS-1;
  seq_t: 0..SEQUENCES-1;
  pipe_t: 0..1;
  count_t: 0..PACKETS;
  wait_t: 0..LATENCY+1;
  word_t: array[pkt_t] of boolean;

  -- S1 is the slice input register
  stage1_t: record
    valid: boolean;
    ctx: ctx_t;
    pkt: pkt_t;
    ok: boolean;
  end;

  stage2_t: record
    valid: boolean;
    ctx: ctx_t;
    pkt: pkt_t;
    ok: boolean;
    read: word_t;
  end;

  stage3_t: record
    valid: boolean;
    ctx: ctx_t;
    new: boolean;
    ok: boolean;
    word: word_t;
  end;

  context_t: record
    open: boolean;
    conn: conn_t;
    last_pkt: pkt_t;
    count: array[pipe_t] of count_t;
    fresh: array[pipe_t] of boolean;
    poisoned: array[pipe_t] of boolean;
    head: boolean;
    has_next: boolean;
    next: ctx_t;
  end;

  connection_t: record
    tail: ctx_t;
    busy: boolean;
    poison: boolean;
    valid: boolean;
  end;

  descriptor_t: record
    msg_seq: seq_t;
    last_pkt: pkt_t;
    restart: boolean;
  end;

  -- poison and valid are held here only by the broken variant 3
  table_word_t: record
    expected: seq_t;
    poison: boolean;
    valid: boolean;
  end;

  commit_t: record
    valid: boolean;
    ctx: ctx_t;
    conn: conn_t;
    poisoned: array[pipe_t] of boolean;
    descriptor: descriptor_t;
    table: table_word_t;
  end;

  table_write_t: record
    valid: boolean;
    conn: conn_t;
    word: table_word_t;
  end;

  capture_t: record
    valid: boolean;
    conn: conn_t;
    table: table_word_t;
  end;

  -- reference: the packets seen per message and per pipeline, first result deciding
  reference_t: record
    conn: conn_t;
    last_pkt: pkt_t;
    seen: array[pipe_t] of word_t;
    failed: array[pipe_t] of boolean;
  end;

  reference_connection_t: record
    poison: boolean;
    valid: boolean;
    expected: seq_t;
  end;

var
  stage1: array[pipe_t] of stage1_t;
  stage2: array[pipe_t] of stage2_t;
  stage3: array[pipe_t] of stage3_t;
  context: array[ctx_t] of context_t;
  connection: array[conn_t] of connection_t;
  bitmap: array[pipe_t] of array[ctx_t] of word_t;
  descriptor: array[ctx_t] of descriptor_t;
  table: array[conn_t] of table_word_t;
  chain_valid: boolean;
  chain_ctx: ctx_t;
  round_robin: ctx_t;
  commit2: commit_t;
  table_write: table_write_t;
  capture2: capture_t;
  upstream_open: array[ctx_t] of boolean;
  reference: array[ctx_t] of reference_t;
  reference_connection: array[conn_t] of reference_connection_t;
  opened_before: array[ctx_t] of array[ctx_t] of boolean;
  next_seq: array[conn_t] of seq_t;
  waited: array[ctx_t] of wait_t;

function ready(c: ctx_t): boolean;
begin
  return context[c].open & context[c].head & context[c].count[VERIFY] = 0 & context[c].count[PLACE] = 0;
end;

function in_pipeline(c: ctx_t): boolean;
begin
  return exists q: pipe_t do
    (stage2[q].valid & stage2[q].ctx = c) | (stage3[q].valid & stage3[q].ctx = c)
  end;
end;

-- whether S2 will use the SRAM word, given a hit on S3 and the fresh flop
function word_read(hit: boolean; fresh: boolean): boolean;
begin
  if BROKEN = 1 | BROKEN = 2 then
    return !fresh;
  end;
  return !hit & !fresh;
end;

-- one clock edge, with this cycle's open and events at the slice ports

procedure clock(open_ctx: select_t; open_conn: conn_t; open_last: pkt_t; open_seq: seq_t; open_restart: boolean;
                event_ctx: array[pipe_t] of select_t; event_pkt: array[pipe_t] of pkt_t;
                event_ok: array[pipe_t] of boolean; capture: boolean; capture_conn: conn_t);
var pass: array[pipe_t] of boolean;
var read: array[pipe_t] of word_t;
var word: array[pipe_t] of word_t;
var written: array[pipe_t] of word_t;
var new_bit: array[pipe_t] of boolean;
var pick_valid: boolean;
var pick: ctx_t;
var chained: boolean;
var pick_conn: conn_t;
var table_read: table_word_t;
var current: table_word_t;
var poison_in: boolean;
var valid_in: boolean;
var reason_conn: boolean;
var seq_gap: boolean;
var outcome_poison: boolean;
var restart: boolean;
var n: conn_t;
var unlink_tail: boolean;
var captured: table_word_t;
var capture_read: table_word_t;
begin
  -- reference: events accepted at this edge, first result deciding
  for q: pipe_t do
    if event_ctx[q] < CONTEXTS then
      alias r: reference[event_ctx[q]] do
        if !r.seen[q][event_pkt[q]] then
          r.seen[q][event_pkt[q]] := true;
          if !event_ok[q] then
            r.failed[q] := true;
          end;
        end;
      end;
    end;
  end;

  -- ring capture, second cycle: the table word with the one forwarded write, and the flops as they are now
  if capture2.valid then
    if table_write.valid & table_write.conn = capture2.conn & BROKEN != 6 then
      captured := table_write.word;
    else
      captured := capture2.table;
    end;
    alias rc: reference_connection[capture2.conn] do
      assert connection[capture2.conn].valid = rc.valid & connection[capture2.conn].poison = rc.poison
        & (!rc.valid | captured.expected = rc.expected)
        "data: a capture misses a commit picked before it";
    end;
  end;

  -- S1: check against the context flops, present the bitmap read address
  for q: pipe_t do
    alias e: stage1[q] do
      pass[q] := e.valid & context[e.ctx].open & e.pkt <= context[e.ctx].last_pkt;
      if pass[q] then
        read[q] := bitmap[q][e.ctx];
      else
        undefine read[q];
      end;
    end;
  end;

  -- S2: one-stage forward replaces the SRAM word, else the fresh zero
  for q: pipe_t do
    alias e: stage2[q] do
      if e.valid then
        if stage3[q].valid & stage3[q].ctx = e.ctx & BROKEN = 1 then
          for p: pkt_t do
            word[q][p] := stage3[q].word[p] | (!context[e.ctx].fresh[q] & e.read[p]);
          end;
        elsif stage3[q].valid & stage3[q].ctx = e.ctx & BROKEN != 2 then
          word[q] := stage3[q].word;
        elsif context[e.ctx].fresh[q] then
          for p: pkt_t do
            word[q][p] := false;
          end;
        else
          word[q] := e.read;
        end;
        new_bit[q] := !word[q][e.pkt];
        written[q] := word[q];
        written[q][e.pkt] := true;
      else
        undefine word[q];
        undefine written[q];
        new_bit[q] := false;
      end;
    end;
  end;

  -- commit pick: the registered successor first, else round robin over ready contexts. A ring capture takes the
  -- table's read port, and no commit is picked in that cycle.
  chained := !capture & chain_valid & ready(chain_ctx);
  pick_valid := chained;
  if chained then
    pick := chain_ctx;
  elsif !capture then
    for step: ctx_t do
      if !pick_valid & ready((round_robin + step) % CONTEXTS) then
        pick := (round_robin + step) % CONTEXTS;
        pick_valid := true;
      end;
    end;
  end;
  if pick_valid then
    pick_conn := context[pick].conn;
    table_read := table[pick_conn];
  end;
  if capture then
    capture_read := table[capture_conn];
  end;

  -- second commit stage: decision from the connection flops, sequence check with the one forwarded write
  if commit2.valid then
    n := commit2.conn;
    restart := commit2.descriptor.restart;
    if table_write.valid & table_write.conn = n & BROKEN != 3 & BROKEN != 4 then
      current := table_write.word;
    else
      current := commit2.table;
    end;
    if BROKEN = 3 then
      poison_in := current.valid & current.poison;
      valid_in := current.valid;
    else
      poison_in := connection[n].poison;
      valid_in := connection[n].valid;
    end;
    reason_conn := poison_in & !restart;
    outcome_poison := commit2.poisoned[VERIFY] | commit2.poisoned[PLACE] | reason_conn;
    seq_gap := valid_in & !restart & commit2.descriptor.msg_seq != current.expected;

    alias r: reference[commit2.ctx] do
    alias rc: reference_connection[n] do
      assert forall p: pkt_t do p > r.last_pkt | (r.seen[VERIFY][p] & r.seen[PLACE][p]) end
        "data: record released before every packet of its message was verified and placed";
      if restart then
        rc.poison := false;
      end;
      assert commit2.poisoned[VERIFY] = r.failed[VERIFY] & commit2.poisoned[PLACE] = r.failed[PLACE]
        "data: poison reason of the message's own results";
      assert reason_conn = rc.poison "data: connection poison differs from the reference";
      assert seq_gap = (rc.valid & !restart & commit2.descriptor.msg_seq != rc.expected)
        "data: seq_gap differs from the reference";
      rc.poison := outcome_poison;
      rc.valid := true;
      rc.expected := (commit2.descriptor.msg_seq + 1) % SEQUENCES;
    end;
    end;
  end;

  -- edge: bitmap writes and fresh
  for q: pipe_t do
    if stage2[q].valid then
      bitmap[q][stage2[q].ctx] := written[q];
      if context[stage2[q].ctx].open then
        context[stage2[q].ctx].fresh[q] := false;
      end;
    end;
  end;

  -- edge: an ack counts down at once when the placement pipeline is not run
  if PLACE_PIPELINE = 0 & event_ctx[PLACE] < CONTEXTS then
    alias x: context[event_ctx[PLACE]] do
      assert x.open & x.count[PLACE] > 0 "ack for a closed context or below zero";
      x.count[PLACE] := x.count[PLACE] - 1;
      if !event_ok[PLACE] then
        x.poisoned[PLACE] := true;
      end;
    end;
  end;

  -- edge: S3 count and poison
  for q: pipe_t do
    alias e: stage3[q] do
      if e.valid & e.new then
        assert context[e.ctx].open & context[e.ctx].count[q] > 0 "count taken below zero or on a closed context";
        context[e.ctx].count[q] := context[e.ctx].count[q] - 1;
        if !e.ok then
          context[e.ctx].poisoned[q] := true;
        end;
      end;
    end;
  end;

  -- edge: connection flops and table write; the record leaves and the upstream frees the context
  if commit2.valid then
    n := commit2.conn;
    current.expected := (commit2.descriptor.msg_seq + 1) % SEQUENCES;
    if BROKEN = 3 then
      current.poison := outcome_poison;
      current.valid := true;
    else
      undefine current.poison;
      undefine current.valid;
      connection[n].poison := outcome_poison;
      connection[n].valid := true;
    end;
    table[n] := current;
    table_write.valid := true;
    table_write.conn := n;
    table_write.word := current;

    upstream_open[commit2.ctx] := false;
    undefine reference[commit2.ctx];
  else
    undefine table_write;
    table_write.valid := false;
  end;

  -- edge: commit pick closes the context and unlinks it
  unlink_tail := false;
  if pick_valid then
    alias x: context[pick] do
      assert forall d: ctx_t do !opened_before[d][pick] end "order: commit out of connection order";
      commit2.valid := true;
      commit2.ctx := pick;
      commit2.conn := pick_conn;
      commit2.poisoned := x.poisoned;
      commit2.descriptor := descriptor[pick];
      commit2.table := table_read;
      if !chained then
        round_robin := (pick + 1) % CONTEXTS;
      end;
      chain_valid := x.has_next;
      if x.has_next then
        chain_ctx := x.next;
        context[x.next].head := true;
      else
        undefine chain_ctx;
        unlink_tail := true;
      end;
      for d: ctx_t do
        opened_before[pick][d] := false;
      end;
      undefine descriptor[pick];
      x.open := false;
      undefine x.conn;
      undefine x.last_pkt;
      undefine x.poisoned;
      undefine x.head;
      undefine x.has_next;
      undefine x.next;
    end;
  else
    undefine commit2;
    commit2.valid := false;
    chain_valid := false;
    undefine chain_ctx;
  end;

  -- edge: open, linked behind the tail unless that tail commits in this cycle
  if open_ctx < CONTEXTS then
    alias x: context[open_ctx] do
      assert !x.open "ownership: open of an open context";
      assert !in_pipeline(open_ctx) "reopen before the context's events left the pipeline";
      for d: ctx_t do
        opened_before[d][open_ctx] := context[d].open & context[d].conn = open_conn;
        opened_before[open_ctx][d] := false;
      end;
      x.open := true;
      x.conn := open_conn;
      x.last_pkt := open_last;
      for q: pipe_t do
        x.count[q] := open_last + 1;
        x.fresh[q] := q = VERIFY | PLACE_PIPELINE = 1;
        x.poisoned[q] := false;
      end;
      x.has_next := false;
      undefine x.next;
      descriptor[open_ctx].msg_seq := open_seq;
      descriptor[open_ctx].last_pkt := open_last;
      descriptor[open_ctx].restart := open_restart;

      if connection[open_conn].busy & (!(unlink_tail & pick_conn = open_conn) | BROKEN = 5) then
        context[connection[open_conn].tail].has_next := true;
        context[connection[open_conn].tail].next := open_ctx;
        x.head := false;
      else
        x.head := true;
      end;
    end;
    connection[open_conn].tail := open_ctx;
    connection[open_conn].busy := true;

    upstream_open[open_ctx] := true;
    reference[open_ctx].conn := open_conn;
    reference[open_ctx].last_pkt := open_last;
    for q: pipe_t do
      for p: pkt_t do
        reference[open_ctx].seen[q][p] := false;
      end;
      reference[open_ctx].failed[q] := false;
    end;
  end;
  if unlink_tail & !(open_ctx < CONTEXTS & open_conn = pick_conn) then
    connection[pick_conn].busy := false;
    undefine connection[pick_conn].tail;
  end;

  -- edge: ring capture reads the table
  if capture then
    capture2.valid := true;
    capture2.conn := capture_conn;
    capture2.table := capture_read;
  else
    undefine capture2;
    capture2.valid := false;
  end;

  -- edge: pipeline registers; a word that no later stage reads is dropped
  for q: pipe_t do
    if stage2[q].valid then
      stage3[q].valid := true;
      stage3[q].ctx := stage2[q].ctx;
      stage3[q].new := new_bit[q];
      if new_bit[q] then
        stage3[q].ok := stage2[q].ok;
      else
        undefine stage3[q].ok;
      end;
      if pass[q] & stage1[q].ctx = stage2[q].ctx then
        stage3[q].word := written[q];
      else
        undefine stage3[q].word;
      end;
    else
      undefine stage3[q];
      stage3[q].valid := false;
    end;
    if pass[q] then
      stage2[q].valid := true;
      stage2[q].ctx := stage1[q].ctx;
      stage2[q].pkt := stage1[q].pkt;
      stage2[q].ok := stage1[q].ok;
      if word_read(stage3[q].valid & stage3[q].ctx = stage1[q].ctx, context[stage1[q].ctx].fresh[q]) then
        stage2[q].read := read[q];
      else
        undefine stage2[q].read;
      end;
    else
      undefine stage2[q];
      stage2[q].valid := false;
    end;
    if event_ctx[q] < CONTEXTS & (q = VERIFY | PLACE_PIPELINE = 1) then
      stage1[q].valid := true;
      stage1[q].ctx := event_ctx[q];
      stage1[q].pkt := event_pkt[q];
      stage1[q].ok := event_ok[q];
    else
      undefine stage1[q];
      stage1[q].valid := false;
    end;
  end;

  -- latency of heads whose events have all been accepted, not counting cycles that commit another context or that
  -- a ring capture takes
  for c: ctx_t do
    if upstream_open[c] & context[c].open & forall d: ctx_t do !opened_before[d][c] end
       & forall p: pkt_t do p > reference[c].last_pkt | (reference[c].seen[VERIFY][p] & reference[c].seen[PLACE][p]) end
    then
      if waited[c] <= LATENCY & !pick_valid & !capture then
        waited[c] := waited[c] + 1;
      end;
    else
      waited[c] := 0;
    end;
  end;
end;

-- after reset: flops cleared, SRAM words unknown. The specified design must never read an unknown word, so the
-- words are left undefined, and any read of one stops the run. The broken variants start from all-ones bitmap words
-- and from every table word.

ruleset old_expected: seq_t; old_poison: boolean; old_valid: boolean do
  startstate "reset"
    for q: pipe_t do
      undefine stage1[q];
      stage1[q].valid := false;
      undefine stage2[q];
      stage2[q].valid := false;
      undefine stage3[q];
      stage3[q].valid := false;
      undefine bitmap[q];
      if BROKEN != 0 then
        for c: ctx_t do
          for p: pkt_t do
            bitmap[q][c][p] := true;
          end;
        end;
      end;
    end;
    for c: ctx_t do
      undefine context[c];
      context[c].open := false;
      for q: pipe_t do
        context[c].count[q] := 0;
        context[c].fresh[q] := false;
      end;
      undefine descriptor[c];
      upstream_open[c] := false;
      undefine reference[c];
      for d: ctx_t do
        opened_before[c][d] := false;
      end;
      waited[c] := 0;
    end;
    for n: conn_t do
      next_seq[n] := 0;
      undefine connection[n].tail;
      connection[n].busy := false;
      connection[n].poison := false;
      connection[n].valid := false;
      undefine table[n];
      if BROKEN != 0 then
        table[n].expected := old_expected;
        table[n].poison := old_poison;
        table[n].valid := old_valid & UNWRITTEN_VALID = 1;
      end;
      reference_connection[n].poison := false;
      reference_connection[n].valid := false;
      undefine reference_connection[n].expected;
    end;
    chain_valid := false;
    undefine chain_ctx;
    round_robin := 0;
    undefine commit2;
    commit2.valid := false;
    undefine table_write;
    table_write.valid := false;
    undefine capture2;
    capture2.valid := false;
  end;
end;

-- A cycle carries one open, or up to one event for each pipeline. An open touches only its own context and the order
-- unit, and the upstream presents a message's events from the cycle after its open, so giving opens cycles of their
-- own hides no meeting of requests.

ruleset c: ctx_t; n: conn_t; last: pkt_t; gap: boolean; restart: boolean do
  rule "open"
    !upstream_open[c] & !in_pipeline(c) & (last = PACKETS - 1 | SHORT_MESSAGES = 1) & (!gap | SEQUENCE_GAPS = 1)
    & (!restart | RESTARTS = 1)
  ==>
  var seq: seq_t;
  var event_ctx: array[pipe_t] of select_t;
  var event_pkt: array[pipe_t] of pkt_t;
  var event_ok: array[pipe_t] of boolean;
  begin
    for q: pipe_t do
      event_ctx[q] := CONTEXTS;
      event_pkt[q] := 0;
      event_ok[q] := true;
    end;
    seq := (next_seq[n] + (gap ? 1 : 0)) % SEQUENCES;
    next_seq[n] := (seq + 1) % SEQUENCES;
    clock(c, n, last, seq, restart, event_ctx, event_pkt, event_ok, false, 0);
  end;
end;

function may_verify(c: ctx_t; p: pkt_t; failed: boolean): boolean;
begin
  return upstream_open[c] & p <= reference[c].last_pkt
    & (!failed | VERIFY_FAILURES = 1)
    & (VERIFY_DUPLICATES = 1 | !reference[c].seen[VERIFY][p]);
end;

function may_place(c: ctx_t; p: pkt_t; failed: boolean): boolean;
begin
  return upstream_open[c] & p <= reference[c].last_pkt
    & (!failed | PLACE_FAILURES = 1)
    & ((PLACE_PIPELINE = 1 & PLACE_DUPLICATES = 1) | !reference[c].seen[PLACE][p])
    & (PLACE_PIPELINE = 1 | context[c].open);
end;

procedure events(verify_ctx: select_t; verify_pkt: pkt_t; verify_failed: boolean;
                 place_ctx: select_t; place_pkt: pkt_t; place_failed: boolean; capture: boolean; capture_conn: conn_t);
var event_ctx: array[pipe_t] of select_t;
var event_pkt: array[pipe_t] of pkt_t;
var event_ok: array[pipe_t] of boolean;
begin
  event_ctx[VERIFY] := verify_ctx;
  event_pkt[VERIFY] := verify_pkt;
  event_ok[VERIFY] := !verify_failed;
  event_ctx[PLACE] := place_ctx;
  event_pkt[PLACE] := place_pkt;
  event_ok[PLACE] := !place_failed;
  clock(CONTEXTS, 0, 0, 0, false, event_ctx, event_pkt, event_ok, capture, capture_conn);
end;

rule "idle"
  true
==>
begin
  events(CONTEXTS, 0, false, CONTEXTS, 0, false, false, 0);
end;

-- connections are alike, so captures go to connection 0 only
ruleset n: conn_t do
  rule "ring capture"
    RING_CAPTURES = 1 & n = 0
  ==>
  begin
    events(CONTEXTS, 0, false, CONTEXTS, 0, false, true, n);
  end;
end;

ruleset c: ctx_t; p: pkt_t; failed: boolean do
  rule "verify"
    may_verify(c, p, failed)
  ==>
  begin
    events(c, p, failed, CONTEXTS, 0, false, false, 0);
  end;

  rule "place"
    may_place(c, p, failed)
  ==>
  begin
    events(CONTEXTS, 0, false, c, p, failed, false, 0);
  end;
end;

ruleset verify_ctx: ctx_t; verify_pkt: pkt_t; verify_failed: boolean;
        place_ctx: ctx_t; place_pkt: pkt_t; place_failed: boolean do
  rule "verify and place"
    BOTH_PIPELINES = 1
    & may_verify(verify_ctx, verify_pkt, verify_failed) & may_place(place_ctx, place_pkt, place_failed)
  ==>
  begin
    events(verify_ctx, verify_pkt, verify_failed, place_ctx, place_pkt, place_failed, false, 0);
  end;
end;

-- properties

invariant "ownership: an open context belongs to the upstream's message"
  forall c: ctx_t do
    context[c].open -> (upstream_open[c] & reference[c].conn = context[c].conn)
  end;

invariant "order: one head per busy connection"
  forall n: conn_t do
    connection[n].busy ->
      (exists c: ctx_t do context[c].open & context[c].conn = n & context[c].head end)
  end;

invariant "deadlock: a head commits within the latency once its events are accepted"
  forall c: ctx_t do waited[c] <= LATENCY end;
