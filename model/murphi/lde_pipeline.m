-- sizes, scaled from 16-PSN groups, windows of 96 PSNs, queues of eight and 2,048 connections
const
  CONNS: 2;
  PSNS: 8;
  GROUP: 2;
  GROUPS: 2;
  WINDOW: 4;
  TIMES: 4;
  DEADLINE: 1;
  RETRY_LIMIT: 1;
  INITIAL_SENT: 2;
  OPS: 2;
  SENDS: 2;
  MERGE: 1;
  QUEUE: 2;
  ADVANCES: 2;
  HISTORY: 3;
  RECENT: 5;
  ACK_BOUND: 3;
  REQUEST_BOUND: 12;
  OPEN_BOUND: 3;
  WAIT_BOUND: 20;

-- events offered by the environment
  ACK_BUDGET: 2;
  SEND_BUDGET: 2;
  TICK_BUDGET: 2;
  OPEN_BUDGET: 1;
  STALL_BUDGET: 2;

-- rules that a model finding added; false brings back the counterexample
  rule_limit_waits_for_pick: true;
  rule_retx_withdraw_at_stamp: true;
  rule_pending_send_is_fresh: true;
  rule_open_stops_remade_scan: true;

type
  conn_t: 0..CONNS-1;
  psn_t: 0..PSNS-1;
  bit_t: 0..WINDOW-1;
  time_t: 0..TIMES-1;
  slot_t: 0..GROUPS-1;
  retry_t: 0..RETRY_LIMIT;
  kind_t: enum { ACK, SCAN, OPEN };
  frame_t: 0..3;
  wait_t: 0..WAIT_BOUND+1;
  bound_t: 0..REQUEST_BOUND;
  ack_age_t: 0..ACK_BOUND;

  context_t: record
    active: boolean;
    base: psn_t;
    retry: retry_t;
  end;

  word_t: array[bit_t] of boolean;

  stamp_t: record
    time: array[slot_t] of time_t;
    frontier: psn_t;
  end;

  op_t: record
    kind: kind_t;
    conn: conn_t;
    psn: psn_t;
    base: psn_t;
    retry: retry_t;
    at_limit: boolean;
    close_ok: boolean;
    again: boolean;
  end;

  -- merge stage: RAM words as read at issue, base from the forwarding table or the op
  merge_t: record
    valid: boolean;
    op: op_t;
    base: psn_t;
    word: word_t;
    stamp: stamp_t;
  end;

  -- hole stage: word relative to the start of base
  hole_t: record
    valid: boolean;
    op: op_t;
    base: psn_t;
    word: word_t;
    stamp: stamp_t;
    expired: array[slot_t] of boolean;
    now: time_t;
  end;

  -- write stage: word relative to the start of base
  write_t: record
    valid: boolean;
    op: op_t;
    base: psn_t;
    word: word_t;
    write: boolean;
    moved: boolean;
    newly: boolean;
    close: boolean;
    close_ok: boolean;
    queued_base: boolean;
  end;

  result_t: record
    valid: boolean;
    kind: kind_t;
    conn: conn_t;
    base: psn_t;
    moved: boolean;
    newly: boolean;
    queued_base: boolean;
    close: boolean;
    close_ok: boolean;
  end;

  entry_t: record
    valid: boolean;
    word: context_t;
    inflight: 0..3;
    dirty_ack: boolean;
    dirty_scan: boolean;
  end;

  buffer_t: record
    valid: boolean;
    conn: conn_t;
    word: stamp_t;
    dirty: boolean;
  end;

  send_t: record
    conn: conn_t;
    psn: psn_t;
    retx: boolean;
  end;

  -- epoch is a reference tag of the incarnation, not held by the design
  request_t: record
    conn: conn_t;
    psn: psn_t;
    epoch: boolean;
  end;

  ack_t: record
    conn: conn_t;
    psn: psn_t;
  end;

  advance_t: record
    conn: conn_t;
    base: psn_t;
    fail: boolean;
  end;

  -- withdrawal event: one PSN, PSNs below a base, or the whole connection
  event_t: record
    valid: boolean;
    conn: conn_t;
    exact: boolean;
    psn: psn_t;
    below: boolean;
    start: psn_t;
    base: psn_t;
    all: boolean;
  end;

var
  -- top
  frame: frame_t;
  scan_next: conn_t;
  scan_busy: array[conn_t] of boolean;
  yield_frame: boolean;
  yield_owed: boolean;
  scan_written: boolean;
  ack_in: record valid: boolean; fresh: boolean; conn: conn_t; psn: psn_t; end;
  ack_read: record valid: boolean; conn: conn_t; psn: psn_t; end;
  scan_read: record valid: boolean; taken: boolean; conn: conn_t; word: context_t; end;
  context_ram: array[conn_t] of context_t;
  table: array[conn_t] of entry_t;
  op_out: record valid: boolean; op: op_t; end;
  open_skid: record valid: boolean; conn: conn_t; psn: psn_t; end;
  open_buffer: record valid: boolean; written: boolean; conn: conn_t; psn: psn_t; older: 0..SENDS+1; end;
  open_recent: record count: 0..2; conn: conn_t; end;
  skid: record valid: boolean; send: send_t; end;
  send_out: record valid: boolean; send: send_t; end;
  credits: 0..SENDS;
  reserved: 0..ADVANCES;
  advance: array[0..ADVANCES-1] of advance_t;
  advance_count: 0..ADVANCES;
  result_fifo: result_t;
  result_apply: result_t;
  history: array[0..HISTORY-1] of ack_t;
  history_count: 0..HISTORY;
  recent_retx: array[0..RECENT-1] of event_t;
  recent_open: array[0..RECENT-1] of event_t;
  held: record valid: boolean; request: request_t; end;
  port: record valid: boolean; request: request_t; end;

  -- slice bank
  op_in: record valid: boolean; op: op_t; end;
  send_in: record valid: boolean; send: send_t; end;
  fifo: array[0..OPS-1] of op_t;
  fifo_count: 0..OPS;
  merge: merge_t;
  hole: hole_t;
  write: write_t;
  result: result_t;
  bitmap_ram: array[conn_t] of word_t;
  base_table: array[conn_t] of record valid: boolean; base: psn_t; end;
  stamp_ram: array[conn_t] of stamp_t;
  buffer: array[0..MERGE-1] of buffer_t;
  sends: array[0..SENDS-1] of send_t;
  send_count: 0..SENDS;
  miss: record valid: boolean; send: send_t; refresh: boolean; end;
  open_stamp: record valid: boolean; conn: conn_t; psn: psn_t; end;
  refresh: record valid: boolean; conn: conn_t; slot: slot_t; expect: time_t; time: time_t; end;
  pick: record
    busy: boolean;
    conn: conn_t;
    start: psn_t;
    mark: word_t;
    pending: array[slot_t] of boolean;
    expect: array[slot_t] of time_t;
    time: time_t;
    epoch: boolean;
  end;
  -- one deferred scan, which stands for the waiting register and the store at two connections
  deferred: record valid: boolean; conn: conn_t; base: psn_t; end;
  remake_flight: boolean;
  remake_epoch: boolean;
  queue: array[0..QUEUE-1] of request_t;
  queue_count: 0..QUEUE;
  push: record valid: boolean; request: request_t; end;
  slice_out: record valid: boolean; request: request_t; end;
  stamp_event_q: event_t;
  advance_event_q: event_t;

  -- environment and reference
  offer_ack: 0..CONNS*(WINDOW+1);
  offer_send: 0..CONNS*(WINDOW+2);
  offer_tick: boolean;
  offer_stall: boolean;
  now: time_t;
  acks_left: 0..ACK_BUDGET;
  sends_left: 0..SEND_BUDGET;
  ticks_left: 0..TICK_BUDGET;
  opens_left: 0..OPEN_BUDGET;
  stalls_left: 0..STALL_BUDGET;
  sender_open: array[conn_t] of boolean;
  sender_base: array[conn_t] of psn_t;
  sender_next: array[conn_t] of psn_t;
  reference: array[conn_t] of context_t;
  reference_bitmap: array[conn_t] of word_t;
  reference_stamp: array[conn_t] of stamp_t;
  sent_time: array[conn_t] of array[psn_t] of time_t;
  due: array[conn_t] of array[psn_t] of boolean;
  send_log: array[0..SEND_BUDGET-1] of record valid: boolean; conn: conn_t; psn: psn_t; age: bound_t; end;
  acked: array[conn_t] of array[psn_t] of boolean;
  acked_next: array[conn_t] of array[psn_t] of boolean;
  ack_log: array[0..ACK_BUDGET-1] of record valid: boolean; conn: conn_t; psn: psn_t; age: ack_age_t; end;
  ack_log_count: 0..ACK_BUDGET;
  last_advance: array[conn_t] of psn_t;
  move_pending: array[conn_t] of boolean;
  close_pending: array[conn_t] of boolean;
  since_move: array[conn_t] of bound_t;
  since_close: array[conn_t] of bound_t;
  since_open: array[conn_t] of bound_t;
  epoch: array[conn_t] of boolean;
  fifo_wait: wait_t;
  send_wait: wait_t;
  open_wait: wait_t;


function start_of(base: psn_t): psn_t;
begin
  return base - base % GROUP;
end;

function offset(p: psn_t; start: psn_t): psn_t;
begin
  return (p + PSNS - start) % PSNS;
end;

function below(p: psn_t; base: psn_t): boolean;
begin
  return offset(p, base) >= PSNS / 2;
end;

function slot_of(p: psn_t): slot_t;
begin
  return (p / GROUP) % GROUPS;
end;

function age_expired(t: time_t; at: time_t): boolean;
begin
  return (at + TIMES - t) % TIMES > DEADLINE;
end;

function shift_word(word: word_t; old_start: psn_t; new_start: psn_t): word_t;
var amount: psn_t;
var shifted: word_t;
begin
  amount := offset(new_start, old_start);
  assert amount % GROUP = 0 & amount <= WINDOW "shift by a part of a group";
  for b: bit_t do
    if b + amount < WINDOW then
      shifted[b] := word[b + amount];
    else
      shifted[b] := false;
    end;
  end;
  return shifted;
end;

function buffer_hit(c: conn_t): boolean;
begin
  for i: 0..MERGE-1 do
    if buffer[i].valid & buffer[i].conn = c then
      return true;
    end;
  end;
  return false;
end;

function buffer_index(c: conn_t): 0..MERGE-1;
begin
  for i: 0..MERGE-1 do
    if buffer[i].valid & buffer[i].conn = c then
      return i;
    end;
  end;
  return 0;
end;

-- withdrawal, applied to the pick's marks, the queue and the slice output register
function event_hits(e: event_t; c: conn_t; p: psn_t): boolean;
begin
  if !e.valid | e.conn != c then
    return false;
  end;
  if e.all then
    return true;
  end;
  if e.exact & e.psn = p then
    return true;
  end;
  if e.below then
    return offset(p, e.start) < offset(e.base, e.start);
  end;
  return false;
end;

procedure load_pick(c: conn_t; start: psn_t; marks: word_t; time: time_t; stamp: stamp_t; tag: boolean);
begin
  pick.busy := true;
  pick.epoch := tag;
  pick.conn := c;
  pick.start := start;
  pick.mark := marks;
  for g: slot_t do
    pick.pending[g] := false;
    for j: 0..GROUP-1 do
      if marks[g * GROUP + j] then
        pick.pending[g] := true;
      end;
    end;
  end;
  for t: slot_t do
    pick.expect[t] := stamp.time[t];
  end;
  pick.time := time;
end;

procedure pick_settle();
var done: boolean;
var group_start: psn_t;
begin
  if pick.busy then
    for g: slot_t do
      group_start := (pick.start + g * GROUP) % PSNS;
      if pick.pending[g] & !refresh.valid then
        done := true;
        for k: 0..GROUP-1 do
          if pick.mark[g * GROUP + k] then
            done := false;
          end;
        end;
        if done then
          pick.pending[g] := false;
          refresh.valid := true;
          refresh.conn := pick.conn;
          refresh.slot := slot_of(group_start);
          refresh.expect := pick.expect[slot_of(group_start)];
          refresh.time := pick.time;
        end;
      end;
    end;
    pick.busy := false;
    for b: bit_t do
      if pick.mark[b] then
        pick.busy := true;
      end;
    end;
    for g: slot_t do
      if pick.pending[g] then
        pick.busy := true;
      end;
    end;
    if !pick.busy then
      undefine pick;
      pick.busy := false;
    end;
  end;
end;

-- An event does not reach marks that the pick takes in the same cycle.
procedure apply_event(e: event_t; fresh: boolean);
var i: 0..QUEUE;
begin
  if e.valid then
    if pick.busy & pick.conn = e.conn & !fresh then
      for b: bit_t do
        if event_hits(e, e.conn, (pick.start + b) % PSNS) then
          pick.mark[b] := false;
        end;
      end;
    end;
    i := 0;
    while i < queue_count do
      if event_hits(e, queue[i].conn, queue[i].psn) then
        for j: 0..QUEUE-2 do
          if j >= i & j + 1 < queue_count then
            queue[j] := queue[j + 1];
          end;
        end;
        queue_count := queue_count - 1;
        undefine queue[queue_count];
      else
        i := i + 1;
      end;
    end;
    if push.valid then
      if event_hits(e, push.request.conn, push.request.psn) then
        undefine push;
        push.valid := false;
      end;
    end;
    if slice_out.valid then
      if event_hits(e, slice_out.request.conn, slice_out.request.psn) then
        undefine slice_out;
        slice_out.valid := false;
      end;
    end;
  end;
end;

procedure clear_event(var e: event_t);
begin
  undefine e;
  e.valid := false;
end;

procedure push_advance(c: conn_t; base: psn_t; fail: boolean);
begin
  assert advance_count < ADVANCES "advance queue overflow";
  if fail then
    assert base = last_advance[c] "fail advance without the newest base";
  else
    assert offset(base, last_advance[c]) >= 1 & offset(base, last_advance[c]) <= WINDOW "advances out of order";
    for b: 0..WINDOW-1 do
      if b < offset(base, last_advance[c]) then
        assert acked[c][(last_advance[c] + b) % PSNS] "advance passes a hole";
        acked[c][(last_advance[c] + b) % PSNS] := false;
      end;
    end;
  end;
  last_advance[c] := base;
  advance[advance_count].conn := c;
  advance[advance_count].base := base;
  advance[advance_count].fail := fail;
  advance_count := advance_count + 1;
  if fail then
    close_pending[c] := false;
    since_close[c] := 0;
  else
    move_pending[c] := false;
    since_move[c] := 0;
  end;
end;

procedure release_entry(c: conn_t);
begin
  if table[c].inflight = 0 & !table[c].dirty_ack & !table[c].dirty_scan
     & !(ack_read.valid & ack_read.conn = c) & !(scan_read.valid & scan_read.conn = c) then
    assert context_ram[c] = table[c].word "context RAM differs from the newest copy";
    if reference[c].active then
      assert context_ram[c] = reference[c] "context RAM differs from the slice's view";
    else
      assert !context_ram[c].active "context RAM lost a close";
    end;
    undefine table[c];
    table[c].valid := false;
  end;
end;

procedure write_back(c: conn_t);
begin
  context_ram[c] := table[c].word;
  table[c].dirty_ack := false;
  table[c].dirty_scan := false;
  release_entry(c);
end;

procedure entry_fill(c: conn_t);
begin
  if !table[c].valid then
    table[c].valid := true;
    table[c].word := context_ram[c];
    table[c].inflight := 0;
    table[c].dirty_ack := false;
    table[c].dirty_scan := false;
  end;
end;

function open_pending(c: conn_t): boolean;
begin
  return open_skid.valid & open_skid.conn = c | open_buffer.valid & open_buffer.conn = c;
end;

-- an open of c accepted and not yet applied in the slice
function open_unissued(c: conn_t): boolean;
begin
  if open_pending(c) then
    return true;
  end;
  if op_out.valid then
    if op_out.op.kind = OPEN & op_out.op.conn = c then
      return true;
    end;
  end;
  if op_in.valid then
    if op_in.op.kind = OPEN & op_in.op.conn = c then
      return true;
    end;
  end;
  for i: 0..OPS-1 do
    if i < fifo_count then
      if fifo[i].kind = OPEN & fifo[i].conn = c then
        return true;
      end;
    end;
  end;
  return false;
end;


startstate
begin
  frame := 0;
  scan_next := 0;
  yield_frame := false;
  yield_owed := false;
  scan_written := false;
  undefine ack_in;
  ack_in.valid := false;
  undefine ack_read;
  ack_read.valid := false;
  undefine scan_read;
  scan_read.valid := false;
  for c: conn_t do
    scan_busy[c] := false;
    context_ram[c].active := true;
    context_ram[c].base := 0;
    context_ram[c].retry := 0;
    undefine table[c];
    table[c].valid := false;
    for b: bit_t do
      bitmap_ram[c][b] := false;
    end;
    undefine base_table[c];
    base_table[c].valid := false;
    for s: slot_t do
      stamp_ram[c].time[s] := 0;
    end;
    stamp_ram[c].frontier := INITIAL_SENT;
    sender_open[c] := true;
    sender_base[c] := 0;
    sender_next[c] := INITIAL_SENT;
    reference[c] := context_ram[c];
    reference_bitmap[c] := bitmap_ram[c];
    reference_stamp[c] := stamp_ram[c];
    for p: psn_t do
      sent_time[c][p] := 0;
      due[c][p] := false;
      acked[c][p] := false;
      acked_next[c][p] := false;
    end;
    last_advance[c] := 0;
    move_pending[c] := false;
    close_pending[c] := false;
    since_move[c] := REQUEST_BOUND;
    since_close[c] := REQUEST_BOUND;
    since_open[c] := REQUEST_BOUND;
    epoch[c] := false;
  end;
  undefine op_out;
  op_out.valid := false;
  undefine open_skid;
  open_skid.valid := false;
  undefine open_buffer;
  open_buffer.valid := false;
  undefine open_recent;
  open_recent.count := 0;
  undefine skid;
  skid.valid := false;
  undefine send_out;
  send_out.valid := false;
  credits := SENDS;
  reserved := 0;
  undefine advance;
  advance_count := 0;
  undefine result_fifo;
  result_fifo.valid := false;
  undefine result_apply;
  result_apply.valid := false;
  undefine history;
  history_count := 0;
  for i: 0..RECENT-1 do
    clear_event(recent_retx[i]);
    clear_event(recent_open[i]);
  end;
  undefine held;
  held.valid := false;
  undefine port;
  port.valid := false;

  undefine op_in;
  op_in.valid := false;
  undefine send_in;
  send_in.valid := false;
  undefine fifo;
  fifo_count := 0;
  undefine merge;
  merge.valid := false;
  undefine hole;
  hole.valid := false;
  undefine write;
  write.valid := false;
  undefine result;
  result.valid := false;
  undefine buffer;
  for i: 0..MERGE-1 do
    buffer[i].valid := false;
  end;
  undefine sends;
  send_count := 0;
  undefine miss;
  miss.valid := false;
  undefine open_stamp;
  open_stamp.valid := false;
  undefine refresh;
  refresh.valid := false;
  undefine pick;
  pick.busy := false;
  undefine deferred;
  deferred.valid := false;
  remake_flight := false;
  undefine remake_epoch;
  undefine queue;
  queue_count := 0;
  undefine push;
  push.valid := false;
  clear_event(stamp_event_q);
  clear_event(advance_event_q);
  undefine slice_out;
  slice_out.valid := false;

  offer_ack := 0;
  offer_send := 0;
  offer_tick := false;
  offer_stall := false;
  now := 0;
  acks_left := ACK_BUDGET;
  sends_left := SEND_BUDGET;
  ticks_left := TICK_BUDGET;
  opens_left := OPEN_BUDGET;
  stalls_left := STALL_BUDGET;
  undefine ack_log;
  ack_log_count := 0;
  for i: 0..SEND_BUDGET-1 do
    undefine send_log[i];
    send_log[i].valid := false;
  end;
  fifo_wait := 0;
  send_wait := 0;
  open_wait := 0;
end;


-- offers that the design can take in this cycle; the others would repeat the idle cycle
function ack_offer(choice: 0..CONNS*(WINDOW+1)): boolean;
var c: conn_t;
var k: 0..WINDOW;
var p: psn_t;
begin
  if choice = 0 then
    return true;
  end;
  c := (choice - 1) / (WINDOW + 1);
  k := (choice - 1) % (WINDOW + 1);
  p := (start_of(sender_base[c]) + k + PSNS - 1) % PSNS;
  if acks_left = 0 | frame != 0 | ack_in.valid | yield_frame | advance_count + reserved >= ADVANCES
     | !sender_open[c] then
    return false;
  end;
  return k = 0 | offset(p, start_of(sender_base[c])) < offset(reference_stamp[c].frontier, start_of(sender_base[c]));
end;

function send_offer(choice: 0..CONNS*(WINDOW+2)): boolean;
var c: conn_t;
var k: 0..WINDOW+1;
var p: psn_t;
begin
  if choice = 0 then
    return true;
  end;
  c := (choice - 1) / (WINDOW + 2);
  k := (choice - 1) % (WINDOW + 2);
  if skid.valid | open_skid.valid then
    return false;
  end;
  if k = 0 then
    return sends_left > 0 & sender_open[c] & offset(sender_next[c], start_of(sender_base[c])) < WINDOW;
  elsif k <= WINDOW then
    p := (start_of(sender_base[c]) + k - 1) % PSNS;
    return sends_left > 0 & sender_open[c]
           & offset(p, start_of(sender_base[c])) < offset(sender_next[c], start_of(sender_base[c]));
  else
    return opens_left > 0;
  end;
end;


-- The environment's inputs for the next cycle are chosen by the offer rules, one at a time,
-- so that the cycle rule has a single instance.
ruleset choice: 1..CONNS*(WINDOW+1) do
rule "offer ack"
  offer_ack = 0 & frame = 0 & acks_left > 0 & !ack_in.valid & !yield_frame & ack_offer(choice)
==>
begin
  offer_ack := choice;
end;
endruleset;

ruleset choice: 1..CONNS*(WINDOW+2) do
rule "offer send"
  offer_send = 0 & !skid.valid & !open_skid.valid & send_offer(choice)
==>
begin
  offer_send := choice;
end;
endruleset;

rule "offer tick"
  !offer_tick & ticks_left > 0 & frame = 0
==>
begin
  offer_tick := true;
end;

rule "offer stall"
  !offer_stall & stalls_left > 0 & (port.valid | advance_count > 0)
==>
begin
  offer_stall := true;
end;

-- One clock cycle. Every register is computed from the values that it saw at the start of
-- the cycle (the old_ copies).
rule "cycle"
  true
==>
var c: conn_t;
var p: psn_t;
var k: 0..WINDOW+1;
var old_merge: merge_t;
var old_hole: hole_t;
var old_write: write_t;
var old_result: result_t;
var old_table_base: array[conn_t] of record valid: boolean; base: psn_t; end;
var old_slice_out: record valid: boolean; request: request_t; end;
var op: op_t;
var candidate: op_t;
var candidate_valid: boolean;
var issue: boolean;
var from_fifo: boolean;
var word: word_t;
var base: psn_t;
var start: psn_t;
var new_base: psn_t;
var position: psn_t;
var front: psn_t;
var found: boolean;
var newly: boolean;
var moved: boolean;
var rebased: boolean;
var retry: retry_t;
var at_limit: boolean;
var marks: word_t;
var any_mark: boolean;
var base_marked: boolean;
var holds_conn: boolean;
var tag: boolean;
var close: boolean;
var stamp: stamp_t;
var touched: array[slot_t] of boolean;
var touched_conn: conn_t;
var touched_valid: boolean;
var evict: boolean;
var stamp_action: 0..5;
var s: send_t;
var ok: boolean;
var hold_sends: boolean;
var in_event: event_t;
var send_event: event_t;
var stamp_event: event_t;
var write_event: event_t;
var pushed_advance: event_t;
var accepted: boolean;
var ack_conn: conn_t;
var ack_psn: psn_t;
var w_write: boolean;
var drop: boolean;
var m_stamp: stamp_t;
var pick_loaded: boolean;
var opening: boolean;
var open_ready: boolean;
var open_granted: boolean;
begin
  old_merge := merge;
  old_hole := hole;
  old_write := write;
  old_result := result;
  old_table_base := base_table;
  old_slice_out := slice_out;
  clear_event(in_event);
  clear_event(send_event);
  clear_event(stamp_event);
  clear_event(write_event);
  clear_event(pushed_advance);
  pick_loaded := false;

  -- newest stamp word for stage M, from the merge buffer as it stands at the start of the cycle
  if old_merge.valid then
    m_stamp := old_merge.stamp;
    for i: 0..MERGE-1 do
      if buffer[i].valid & buffer[i].conn = old_merge.op.conn then
        m_stamp := buffer[i].word;
      end;
    end;
  else
    undefine m_stamp;
  end;

  -- environment: acknowledgment offered for a PSN that the stamp word shows as sent
  accepted := false;
  if offer_ack > 0 then
    ack_conn := (offer_ack - 1) / (WINDOW + 1);
    k := (offer_ack - 1) % (WINDOW + 1);
    ack_psn := (start_of(sender_base[ack_conn]) + k + PSNS - 1) % PSNS;
    opening := offer_send > 0 & (offer_send - 1) / (WINDOW + 2) = ack_conn
               & (offer_send - 1) % (WINDOW + 2) = WINDOW + 1;
    accepted := frame = 0 & !ack_in.valid & !yield_frame & advance_count + reserved < ADVANCES
                & sender_open[ack_conn] & !opening;
    if k > 0 & offset(ack_psn, start_of(sender_base[ack_conn]))
                >= offset(reference_stamp[ack_conn].frontier, start_of(sender_base[ack_conn])) then
      accepted := false;
    end;
  end;

  -- slice bank

  -- candidate op: FIFO head, else the input register
  candidate_valid := fifo_count > 0 | op_in.valid;
  from_fifo := fifo_count > 0;
  if from_fifo then
    candidate := fifo[0];
  elsif op_in.valid then
    candidate := op_in.op;
  else
    undefine candidate;
  end;

  -- stamp pipeline action: open install, miss install, refresh or head send on a hit, miss read
  hold_sends := (op_in.valid & op_in.op.kind = OPEN);
  for i: 0..OPS-1 do
    if i < fifo_count then
      if fifo[i].kind = OPEN then
        hold_sends := true;
      end;
    end;
  end;
  stamp_action := 0;
  if open_stamp.valid then
    stamp_action := 1;
  elsif miss.valid then
    stamp_action := 2;
  elsif refresh.valid then
    stamp_action := buffer_hit(refresh.conn) ? 3 : (candidate_valid ? 0 : 5);
  elsif send_count > 0 & !hold_sends then
    stamp_action := buffer_hit(sends[0].conn) ? 4 : (candidate_valid ? 0 : 5);
  end;
  evict := false;
  if stamp_action = 1 & !buffer_hit(open_stamp.conn) | stamp_action = 2 then
    evict := buffer[0].valid & buffer[0].dirty;
  end;

  -- slots changed in this cycle count as fresh for a scan in stage M
  touched_valid := false;
  for t: slot_t do
    touched[t] := false;
  end;

  switch stamp_action
  case 1:
    c := open_stamp.conn;
    assert !miss.valid "open install with a stamp miss pending";
    if evict then
      stamp_ram[buffer[0].conn] := buffer[0].word;
    end;
    buffer[0].valid := true;
    buffer[0].conn := c;
    for t: slot_t do
      buffer[0].word.time[t] := now;
      touched[t] := true;
    end;
    buffer[0].word.frontier := (open_stamp.psn + 1) % PSNS;
    buffer[0].dirty := true;
    reference_stamp[c] := buffer[0].word;
    touched_valid := true;
    touched_conn := c;
    undefine open_stamp;
    open_stamp.valid := false;

  case 2, 3, 4:
    if stamp_action = 2 then
      c := miss.send.conn;
      if evict then
        stamp_ram[buffer[0].conn] := buffer[0].word;
      end;
      stamp := stamp_ram[c];
      assert stamp = reference_stamp[c] "stamp miss read returns a stale word";
    elsif stamp_action = 3 then
      c := refresh.conn;
      stamp := buffer[buffer_index(c)].word;
    else
      c := sends[0].conn;
      stamp := buffer[buffer_index(c)].word;
    end;
    assert stamp = reference_stamp[c] "stamp pipeline works on a stale word";

    ok := false;
    if stamp_action = 3 | stamp_action = 2 & miss.refresh then
      -- refresh only a stamp that still holds the value that the scan compared
      if stamp.time[refresh.slot] = refresh.expect then
        stamp.time[refresh.slot] := refresh.time;
        ok := true;
        touched[refresh.slot] := true;
      end;
      undefine refresh;
      refresh.valid := false;
    else
      if stamp_action = 2 then
        s := miss.send;
      else
        s := sends[0];
      end;
      if s.retx then
        ok := offset(stamp.frontier, s.psn) >= 1 & offset(stamp.frontier, s.psn) <= WINDOW;
      else
        ok := s.psn = stamp.frontier;
        assert ok "new send dropped out of order";
      end;
      if ok then
        stamp.time[slot_of(s.psn)] := now;
        touched[slot_of(s.psn)] := true;
        if !s.retx then
          stamp.frontier := (s.psn + 1) % PSNS;
        end;
      end;
      if s.retx & ok & rule_retx_withdraw_at_stamp then
        stamp_event.valid := true;
        stamp_event.conn := c;
        stamp_event.exact := true;
        stamp_event.psn := s.psn;
        stamp_event.below := false;
        stamp_event.all := false;
      end;
      if stamp_action = 4 then
        -- a hit pops the send here, a miss popped it at its read
        for i: 0..SENDS-2 do
          if i + 1 < send_count then
            sends[i] := sends[i + 1];
          end;
        end;
        send_count := send_count - 1;
        undefine sends[send_count];
        credits := credits + 1;
      end;
    end;
    touched_valid := ok;
    touched_conn := c;
    if stamp_action = 2 then
      buffer[0].valid := true;
      buffer[0].conn := c;
      buffer[0].word := stamp;
      buffer[0].dirty := ok;
      undefine miss;
      miss.valid := false;
    else
      buffer[buffer_index(c)].word := stamp;
      if ok then
        buffer[buffer_index(c)].dirty := true;
      end;
    end;
    reference_stamp[c] := stamp;

  case 5:
    -- miss read; a send leaves the queue and returns its credit
    miss.valid := true;
    if refresh.valid then
      miss.refresh := true;
      miss.send.conn := refresh.conn;
      miss.send.psn := 0;
      miss.send.retx := false;
    else
      miss.refresh := false;
      miss.send := sends[0];
      for i: 0..SENDS-2 do
        if i + 1 < send_count then
          sends[i] := sends[i + 1];
        end;
      end;
      send_count := send_count - 1;
      undefine sends[send_count];
      credits := credits + 1;
    end;
  else
  end;
  if send_count > 0 & stamp_action != 4 & stamp_action != 5 then
    if send_wait <= WAIT_BOUND then
      send_wait := send_wait + 1;
    end;
  else
    send_wait := 0;
  end;

  -- stage W: bitmap write-back, result register, withdrawal event
  undefine result;
  result.valid := false;
  w_write := false;
  if old_write.valid then
    c := old_write.op.conn;
    if old_write.write then
      bitmap_ram[c] := old_write.word;
      w_write := true;
    end;
    if old_write.op.kind != OPEN & !old_write.op.again then
      result.valid := true;
      result.kind := old_write.op.kind;
      result.conn := c;
      result.base := old_write.base;
      result.moved := old_write.moved;
      result.newly := old_write.newly;
      result.queued_base := old_write.queued_base;
      result.close := old_write.close;
      result.close_ok := old_write.close_ok;
    end;
    if old_write.op.kind = ACK | old_write.close then
      write_event.valid := true;
      write_event.conn := c;
      write_event.all := old_write.close;
      write_event.exact := old_write.op.kind = ACK;
      write_event.psn := old_write.op.psn;
      write_event.below := old_write.moved;
      write_event.start := (old_write.base + PSNS - WINDOW) % PSNS;
      write_event.base := old_write.base;
    end;
  end;

  -- stage H: hole scan and shift, or marks, close and pick load
  undefine write;
  write.valid := false;
  if old_hole.valid then
    op := old_hole.op;
    c := op.conn;
    base := old_hole.base;
    start := start_of(base);
    word := old_hole.word;
    stamp := old_hole.stamp;
    front := offset(stamp.frontier, start);
    write.valid := true;
    write.op := op;
    write.base := base;
    write.word := word;
    write.write := false;
    write.moved := false;
    write.newly := false;
    write.close := false;
    write.close_ok := false;
    write.queued_base := false;

    switch op.kind
    case ACK:
      assert base = reference[c].base "ack uses a stale base";
      assert word = reference_bitmap[c] "merged bitmap differs from the newest word";
      position := offset(op.psn, start);
      drop := below(op.psn, base) | position >= WINDOW | position >= front;
      if !below(op.psn, base) & position < WINDOW & position >= front then
        assert position >= offset(reference_stamp[c].frontier, start) "ack of a sent PSN dropped as never sent";
      end;
      if !drop & !word[position] then
        word[position] := true;
        newly := true;
        new_base := (start + front) % PSNS;
        if front > WINDOW then
          new_base := (start + WINDOW) % PSNS;
        end;
        found := false;
        for b: bit_t do
          if !found & b >= offset(base, start) & b < front & !word[b] then
            found := true;
            new_base := (start + b) % PSNS;
          end;
        end;
        moved := new_base != base;
        write.word := shift_word(word, start, start_of(new_base));
        write.base := new_base;
        write.write := true;
        write.newly := true;
        write.moved := moved;
        reference_bitmap[c] := write.word;
        if moved then
          reference[c].base := new_base;
          reference[c].retry := 0;
          base_table[c].valid := true;
          base_table[c].base := new_base;
          move_pending[c] := true;
          if deferred.valid & deferred.conn = c then
            deferred.base := new_base;
          end;
        end;
      end;

    case SCAN:
      assert base = reference[c].base "scan uses a stale base";
      assert word = reference_bitmap[c] "scan sees a stale bitmap";
      rebased := base != op.base;
      retry := rebased ? 0 : op.retry;
      at_limit := op.at_limit & !rebased;
      if !op.again then
        assert retry = reference[c].retry "scan uses a stale retry count";
      end;
      any_mark := false;
      for b: bit_t do
        marks[b] := b >= offset(base, start) & b < front & !word[b]
                    & old_hole.expired[slot_of((start + b) % PSNS)];
        if marks[b] then
          any_mark := true;
        end;
      end;
      base_marked := marks[offset(base, start)];
      holds_conn := pick.busy & pick.conn = c | deferred.valid & deferred.conn = c;
      close := false;
      write.close_ok := op.close_ok;
      if op.again then
        -- made again: no close, no retry count and no result
        remake_flight := false;
        tag := remake_epoch;
        undefine remake_epoch;
        if rule_open_stops_remade_scan & !(deferred.valid & deferred.conn = c) then
          -- an open dropped the entry while the scan was made again
        elsif any_mark & front <= WINDOW & !pick.busy then
          load_pick(c, start, marks, old_hole.now, stamp, tag);
          pick_loaded := true;
          undefine deferred;
          deferred.valid := false;
        elsif !any_mark | front > WINDOW then
          undefine deferred;
          deferred.valid := false;
        end;
      elsif front > WINDOW then
        close := op.close_ok;
      elsif at_limit & base_marked then
        if rule_limit_waits_for_pick & holds_conn then
          -- the last counted request still waits in the pick or the deferred scan
        else
          close := op.close_ok;
        end;
      elsif any_mark & !holds_conn & (!pick.busy | !deferred.valid) then
        if !pick.busy then
          load_pick(c, start, marks, old_hole.now, stamp, epoch[c]);
          pick_loaded := true;
        else
          deferred.valid := true;
          deferred.conn := c;
          deferred.base := base;
        end;
        if base_marked then
          write.queued_base := true;
          if reference[c].retry < RETRY_LIMIT then
            reference[c].retry := reference[c].retry + 1;
          end;
        end;
      end;
      if close then
        write.close := true;
        reference[c].active := false;
        close_pending[c] := true;
        if deferred.valid & deferred.conn = c then
          undefine deferred;
          deferred.valid := false;
        end;
      end;

    case OPEN:
      error "open op in the read pipeline";
    end;
  end;

  -- stage M: forwarding from W, newest stamp word, stamp checks
  undefine hole;
  hole.valid := false;
  if old_merge.valid then
    op := old_merge.op;
    c := op.conn;
    hole.valid := true;
    hole.op := op;
    if old_write.valid & old_write.op.conn = c then
      hole.base := old_write.base;
      hole.word := old_write.word;
    else
      hole.base := old_merge.base;
      hole.word := old_merge.word;
    end;
    hole.stamp := m_stamp;
    for t: slot_t do
      hole.expired[t] := age_expired(hole.stamp.time[t], now);
      if touched_valid & touched_conn = c & touched[t] then
        hole.expired[t] := false;
      end;
    end;
    if rule_pending_send_is_fresh then
      -- sends still on their way through the bank count as landed
      for i: 0..SENDS-1 do
        if i < send_count then
          if sends[i].conn = c then
            hole.expired[slot_of(sends[i].psn)] := false;
          end;
        end;
      end;
      if send_in.valid & send_in.send.conn = c then
        hole.expired[slot_of(send_in.send.psn)] := false;
      end;
      if miss.valid & !miss.refresh & miss.send.conn = c then
        hole.expired[slot_of(miss.send.psn)] := false;
      end;
    end;
    hole.now := now;
  end;

  -- stage I: issue, unless W writes the bitmap, the stamp pipeline evicts, or the same
  -- connection is in stage M
  undefine merge;
  merge.valid := false;
  issue := false;
  if candidate_valid then
    c := candidate.conn;
    issue := !w_write & !evict & !(old_merge.valid & old_merge.op.conn = c);
    if issue then
      if candidate.kind = OPEN then
        for b: bit_t do
          bitmap_ram[c][b] := b < candidate.psn % GROUP;
        end;
        reference_bitmap[c] := bitmap_ram[c];
        undefine base_table[c];
        base_table[c].valid := false;
        reference[c].active := true;
        reference[c].base := candidate.psn;
        reference[c].retry := 0;
        epoch[c] := !epoch[c];
        since_open[c] := 0;
        last_advance[c] := candidate.psn;
        move_pending[c] := false;
        close_pending[c] := false;
        for q: psn_t do
          acked[c][q] := acked_next[c][q];
          acked_next[c][q] := false;
          sent_time[c][q] := now;
          due[c][q] := false;
        end;
        for i: 0..ACK_BUDGET-1 do
          if i < ack_log_count then
            if ack_log[i].conn = c then
              ack_log[i].valid := false;
            end;
          end;
        end;
        assert !open_stamp.valid "two opens in flight";
        open_stamp.valid := true;
        open_stamp.conn := c;
        open_stamp.psn := candidate.psn;
      else
        merge.valid := true;
        merge.op := candidate;
        if old_table_base[c].valid then
          merge.base := old_table_base[c].base;
        else
          merge.base := candidate.base;
        end;
        merge.word := bitmap_ram[c];
        merge.stamp := stamp_ram[c];
      end;
    end;
  end;
  -- the deferred scan is made again in a cycle with no op, no RAM write and no stamp-pipeline access
  if !candidate_valid & deferred.valid & !remake_flight & !pick.busy & !w_write & !evict
     & stamp_action = 0 & !(old_merge.valid & old_merge.op.conn = deferred.conn) then
    c := deferred.conn;
    remake_flight := true;
    remake_epoch := epoch[c];
    merge.valid := true;
    merge.op.kind := SCAN;
    merge.op.conn := c;
    merge.op.psn := 0;
    merge.op.base := deferred.base;
    merge.op.retry := 0;
    merge.op.at_limit := false;
    merge.op.close_ok := false;
    merge.op.again := true;
    if old_table_base[c].valid then
      merge.base := old_table_base[c].base;
    else
      merge.base := deferred.base;
    end;
    merge.word := bitmap_ram[c];
    merge.stamp := stamp_ram[c];
  end;
  if candidate_valid & !issue then
    if fifo_wait <= WAIT_BOUND then
      fifo_wait := fifo_wait + 1;
    end;
  else
    fifo_wait := 0;
  end;

  -- op FIFO and input register; the input register raises the withdrawal of an ack or open
  if issue & from_fifo then
    for i: 0..OPS-2 do
      if i + 1 < fifo_count then
        fifo[i] := fifo[i + 1];
      end;
    end;
    fifo_count := fifo_count - 1;
    undefine fifo[fifo_count];
  end;
  if op_in.valid then
    if op_in.op.kind = ACK | op_in.op.kind = OPEN then
      in_event.valid := true;
      in_event.conn := op_in.op.conn;
      in_event.exact := op_in.op.kind = ACK;
      in_event.psn := op_in.op.psn;
      in_event.below := false;
      in_event.all := op_in.op.kind = OPEN;
    end;
    if op_in.op.kind = OPEN & deferred.valid & deferred.conn = op_in.op.conn then
      undefine deferred;
      deferred.valid := false;
    end;
    if !(issue & !from_fifo) then
      assert fifo_count < OPS "op FIFO overflow";
      fifo[fifo_count] := op_in.op;
      fifo_count := fifo_count + 1;
    end;
  end;
  undefine op_in;
  op_in.valid := op_out.valid;
  if op_out.valid then
    op_in.op := op_out.op;
  end;

  -- send channel: input register, then the bank's send queue
  if send_in.valid then
    if send_in.send.retx then
      send_event.valid := true;
      send_event.conn := send_in.send.conn;
      send_event.exact := true;
      send_event.psn := send_in.send.psn;
      send_event.below := false;
      send_event.all := false;
    end;
    assert send_count < SENDS "send queue overflow";
    sends[send_count] := send_in.send;
    send_count := send_count + 1;
  end;
  undefine send_in;
  send_in.valid := send_out.valid;
  if send_out.valid then
    send_in.send := send_out.send;
  end;

  -- slice output register, queue, push register and pick, each taking from the one before
  if !slice_out.valid & queue_count > 0 then
    slice_out.valid := true;
    slice_out.request := queue[0];
    for i: 0..QUEUE-2 do
      if i + 1 < queue_count then
        queue[i] := queue[i + 1];
      end;
    end;
    queue_count := queue_count - 1;
    undefine queue[queue_count];
  end;
  if push.valid & queue_count < QUEUE then
    queue[queue_count] := push.request;
    queue_count := queue_count + 1;
    undefine push;
    push.valid := false;
  end;
  if pick.busy & !pick_loaded & !push.valid then
    found := false;
    for b: bit_t do
      if !found & pick.mark[b] then
        found := true;
        position := b;
      end;
    end;
    if found then
      pick.mark[position] := false;
      push.valid := true;
      push.request.conn := pick.conn;
      push.request.psn := (pick.start + position) % PSNS;
      push.request.epoch := pick.epoch;
    end;
  end;

  -- withdrawal events of this cycle; a retransmission is withdrawn again a cycle after its stamp update
  apply_event(in_event, pick_loaded);
  apply_event(send_event, pick_loaded);
  apply_event(stamp_event_q, pick_loaded);
  stamp_event_q := stamp_event;
  apply_event(write_event, pick_loaded);
  pick_settle();

  -- top

  -- results: FIFO, result stage, then the advance register and the newest-copy entry together
  if result_apply.valid then
    c := result_apply.conn;
    assert table[c].valid & table[c].inflight > 0 "result without a newest-copy entry";
    table[c].inflight := table[c].inflight - 1;
    if result_apply.kind = ACK then
      reserved := reserved - 1;
      if table[c].word.active & result_apply.moved then
        push_advance(c, result_apply.base, false);
        pushed_advance.valid := true;
        pushed_advance.conn := c;
        pushed_advance.below := true;
        pushed_advance.start := (result_apply.base + PSNS - WINDOW) % PSNS;
        pushed_advance.base := result_apply.base;
        pushed_advance.exact := false;
        pushed_advance.all := false;
        table[c].word.base := result_apply.base;
        table[c].word.retry := 0;
      end;
      if table[c].word.active & (result_apply.moved | result_apply.newly) then
        table[c].dirty_ack := true;
      end;
    else
      if result_apply.close_ok then
        reserved := reserved - 1;
      end;
      if result_apply.close then
        push_advance(c, result_apply.base, true);
        pushed_advance.valid := true;
        pushed_advance.conn := c;
        pushed_advance.all := true;
        pushed_advance.exact := false;
        pushed_advance.below := false;
        table[c].word.active := false;
        table[c].dirty_scan := true;
      elsif result_apply.queued_base & table[c].word.active then
        if table[c].word.retry < RETRY_LIMIT then
          table[c].word.retry := table[c].word.retry + 1;
        end;
        table[c].dirty_scan := true;
      end;
      if !table[c].dirty_scan then
        scan_busy[c] := false;
      end;
    end;
    release_entry(c);
  end;
  result_apply := result_fifo;
  result_fifo := old_result;

  -- retransmit merge: held register and output register
  if port.valid & !offer_stall then
    undefine port;
    port.valid := false;
  end;
  if held.valid then
    c := held.request.conn;
    p := held.request.psn;
    drop := event_hits(advance_event_q, c, p);
    if rule_pending_send_is_fresh then
      if skid.valid & skid.send.retx & skid.send.conn = c & skid.send.psn = p
         | send_out.valid & send_out.send.retx & send_out.send.conn = c & send_out.send.psn = p then
        drop := true;
      end;
    end;
    for i: 0..HISTORY-1 do
      if i < history_count then
        if history[i].conn = c & history[i].psn = p then
          drop := true;
        end;
      end;
    end;
    for i: 0..RECENT-1 do
      if event_hits(recent_retx[i], c, p) | event_hits(recent_open[i], c, p) then
        drop := true;
      end;
    end;
    if drop then
      undefine held;
      held.valid := false;
    elsif !port.valid then
      -- newly presented: invariant 1 and the withdrawal bounds at the port
      if held.request.epoch != epoch[c] then
        assert since_open[c] < OPEN_BOUND "request of an earlier incarnation after its open was applied";
      else
        assert reference[c].active | close_pending[c] | since_close[c] < REQUEST_BOUND
               "request for a closed connection";
        if !below(p, reference[c].base) then
          assert offset(p, reference[c].base) < offset(reference_stamp[c].frontier, reference[c].base)
                 "request for a PSN never sent";
        else
          assert move_pending[c] | since_move[c] < REQUEST_BOUND "request below a reported base";
        end;
        for i: 0..ACK_BUDGET-1 do
          if i < ack_log_count then
            if ack_log[i].valid & ack_log[i].conn = c & ack_log[i].psn = p then
              assert ack_log[i].age < ACK_BOUND "request after its acknowledgment's bound";
            end;
          end;
        end;
        ok := due[c][p];
        for i: 0..SEND_BUDGET-1 do
          if send_log[i].valid & send_log[i].conn = c & send_log[i].psn = p then
            ok := true;
          end;
        end;
        assert ok "request before its PSN's send was past the deadline";
      end;
      port.valid := true;
      port.request := held.request;
      undefine held;
      held.valid := false;
    end;
  end;
  if !held.valid & old_slice_out.valid & slice_out.valid then
    held.valid := true;
    held.request := slice_out.request;
    undefine slice_out;
    slice_out.valid := false;
  end;

  -- advances to the QP engine
  if !offer_stall & advance_count > 0 then
    c := advance[0].conn;
    if advance[0].fail then
      sender_open[c] := false;
    else
      sender_base[c] := advance[0].base;
    end;
    for i: 0..ADVANCES-2 do
      if i + 1 < advance_count then
        advance[i] := advance[i + 1];
      end;
    end;
    advance_count := advance_count - 1;
    undefine advance[advance_count];
  end;

  -- op register: scan ops valid in cycle 0, opens in cycles 1 and 2, acks in cycle 3
  undefine op_out;
  op_out.valid := false;
  if frame = 3 & scan_read.valid then
    c := scan_read.conn;
    if scan_read.word.active then
      op_out.valid := true;
      op_out.op.kind := SCAN;
      op_out.op.conn := c;
      op_out.op.psn := 0;
      op_out.op.base := scan_read.word.base;
      op_out.op.retry := scan_read.word.retry;
      op_out.op.at_limit := scan_read.word.retry >= RETRY_LIMIT;
      op_out.op.close_ok := advance_count + reserved + 2 <= ADVANCES;
      op_out.op.again := false;
      if op_out.op.close_ok then
        reserved := reserved + 1;
      end;
      table[c].inflight := table[c].inflight + 1;
    else
      scan_busy[c] := false;
    end;
    undefine scan_read;
    scan_read.valid := false;
    release_entry(c);
  end;
  if frame = 2 & ack_read.valid then
    c := ack_read.conn;
    if table[c].word.active then
      op_out.valid := true;
      op_out.op.kind := ACK;
      op_out.op.conn := c;
      op_out.op.psn := ack_read.psn;
      op_out.op.base := table[c].word.base;
      op_out.op.retry := 0;
      op_out.op.at_limit := false;
      op_out.op.close_ok := false;
      op_out.op.again := false;
      table[c].inflight := table[c].inflight + 1;
    else
      reserved := reserved - 1;
    end;
    undefine ack_read;
    ack_read.valid := false;
    release_entry(c);
  end;
  if (frame = 0 | frame = 1) & open_buffer.valid & open_buffer.written then
    c := open_buffer.conn;
    op_out.valid := true;
    op_out.op.kind := OPEN;
    op_out.op.conn := c;
    op_out.op.psn := open_buffer.psn;
    op_out.op.base := open_buffer.psn;
    op_out.op.retry := 0;
    op_out.op.at_limit := false;
    op_out.op.close_ok := false;
    op_out.op.again := false;
    open_recent.count := 2;
    open_recent.conn := c;
    recent_open[0].valid := true;
    recent_open[0].conn := c;
    recent_open[0].all := true;
    recent_open[0].exact := false;
    recent_open[0].below := false;
    undefine open_buffer;
    open_buffer.valid := false;
  end;
  if frame = 1 & scan_read.valid & !scan_read.taken then
    scan_read.word := table[scan_read.conn].word;
    scan_read.taken := true;
  end;

  -- from the input register in cycle 1 an ack reserves an advance entry and enters the history
  if ack_in.valid & ack_in.fresh then
    ack_in.fresh := false;
    reserved := reserved + 1;
    if history_count = HISTORY then
      for i: 0..HISTORY-2 do
        history[i] := history[i + 1];
      end;
      history_count := history_count - 1;
    end;
    history[history_count].conn := ack_in.conn;
    history[history_count].psn := ack_in.psn;
    history_count := history_count + 1;
  end;

  -- open ready for the context port
  open_ready := open_buffer.valid & !open_buffer.written & open_buffer.older = 0;
  if open_ready then
    c := open_buffer.conn;
    if table[c].valid then
      open_ready := table[c].inflight = 0;
    end;
    if ack_read.valid & ack_read.conn = c | scan_read.valid & scan_read.conn = c then
      open_ready := false;
    end;
  end;
  open_granted := false;

  -- context port: scan read in cycle 0; ack read, ack write-back, then the service cycle
  if frame = 0 then
    c := scan_next;
    scan_next := (scan_next + 1) % CONNS;
    if !scan_busy[c] then
      entry_fill(c);
      scan_busy[c] := true;
      scan_read.valid := true;
      scan_read.taken := false;
      scan_read.conn := c;
    end;
  elsif frame = 1 & ack_in.valid & !open_pending(ack_in.conn) then
    c := ack_in.conn;
    entry_fill(c);
    ack_read.valid := true;
    ack_read.conn := c;
    ack_read.psn := ack_in.psn;
    undefine ack_in;
    ack_in.valid := false;
  elsif exists i: conn_t do table[i].valid & table[i].dirty_ack endexists then
    found := false;
    for i: conn_t do
      if !found & table[i].valid then
        if table[i].dirty_ack then
          found := true;
          if table[i].dirty_scan then
            scan_busy[i] := false;
          end;
          write_back(i);
        end;
      end;
    end;
  else
    -- service cycle: the scan write-back first, the open first while a yield is owed
    found := exists i: conn_t do table[i].valid & table[i].dirty_scan endexists;
    if found & !(yield_owed & open_ready) then
      found := false;
      for i: conn_t do
        if !found & table[i].valid then
          if table[i].dirty_scan then
            found := true;
            scan_busy[i] := false;
            write_back(i);
          end;
        end;
      end;
      scan_written := true;
    elsif open_ready then
      c := open_buffer.conn;
      context_ram[c].active := true;
      context_ram[c].base := open_buffer.psn;
      context_ram[c].retry := 0;
      if table[c].valid then
        -- a waiting scan write-back is dropped with the entry, so its scans resume
        if table[c].dirty_scan then
          scan_busy[c] := false;
        end;
        undefine table[c];
        table[c].valid := false;
      end;
      open_buffer.written := true;
      open_granted := true;
      yield_owed := false;
    end;
  end;

  -- An open still waiting in cycle 3 of a frame in which a scan write-back had a service cycle makes
  -- the next frame a yield frame, with no ack accepted in its cycle 0. The open then goes ahead of the
  -- scan write-backs in every service cycle until it is written, because it can turn busy in the
  -- yield frame itself.
  if frame = 3 then
    yield_frame := open_ready & !open_granted & scan_written;
    yield_owed := yield_owed | yield_frame;
    scan_written := false;
  elsif frame = 0 then
    yield_frame := false;
  end;

  if open_buffer.valid & !open_buffer.written then
    if open_wait <= WAIT_BOUND then
      open_wait := open_wait + 1;
    end;
  else
    open_wait := 0;
  end;

  -- send dispatch: sends of a connection with an open in flight wait, and those behind them
  if stamp_action = 4 | stamp_action = 5 & !miss.refresh then
    if open_buffer.valid & open_buffer.older > 0 then
      open_buffer.older := open_buffer.older - 1;
    end;
  end;
  undefine send_out;
  send_out.valid := false;
  if skid.valid & credits > 0
     & !open_pending(skid.send.conn) & !(open_recent.count > 0 & open_recent.conn = skid.send.conn) then
    send_out.valid := true;
    send_out.send := skid.send;
    credits := credits - 1;
    if skid.send.retx then
      recent_retx[0].valid := true;
      recent_retx[0].conn := skid.send.conn;
      recent_retx[0].exact := true;
      recent_retx[0].psn := skid.send.psn;
      recent_retx[0].below := false;
      recent_retx[0].all := false;
    end;
    undefine skid;
    skid.valid := false;
  end;
  if open_skid.valid & !open_buffer.valid then
    open_buffer.valid := true;
    open_buffer.written := false;
    open_buffer.conn := open_skid.conn;
    open_buffer.psn := open_skid.psn;
    open_buffer.older := SENDS - credits;
    undefine open_skid;
    open_skid.valid := false;
  end;
  if open_recent.count > 0 then
    open_recent.count := open_recent.count - 1;
    if open_recent.count = 0 then
      undefine open_recent.conn;
    end;
  end;

  -- environment: send, retransmission or open offered, taken when the skid has room
  if offer_send > 0 & !skid.valid & !open_skid.valid then
    c := (offer_send - 1) / (WINDOW + 2);
    k := (offer_send - 1) % (WINDOW + 2);
    if k = 0 then
      if sender_open[c] & offset(sender_next[c], start_of(sender_base[c])) < WINDOW then
        p := sender_next[c];
        skid.valid := true;
        skid.send.conn := c;
        skid.send.psn := p;
        skid.send.retx := false;
        sender_next[c] := (p + 1) % PSNS;
        sends_left := sends_left - 1;
      end;
    elsif k <= WINDOW then
      p := (start_of(sender_base[c]) + k - 1) % PSNS;
      if sender_open[c] & offset(p, start_of(sender_base[c])) < offset(sender_next[c], start_of(sender_base[c])) then
        skid.valid := true;
        skid.send.conn := c;
        skid.send.psn := p;
        skid.send.retx := true;
        sends_left := sends_left - 1;
      end;
    elsif opens_left > 0 then
      p := sender_next[c];
      open_skid.valid := true;
      open_skid.conn := c;
      open_skid.psn := p;
      sender_open[c] := true;
      sender_base[c] := p;
      sender_next[c] := (p + 1) % PSNS;
      opens_left := opens_left - 1;
    end;
    if skid.valid then
      sent_time[c][p] := now;
      due[c][p] := false;
      for i: 0..SEND_BUDGET-1 do
        if i = SEND_BUDGET - sends_left - 1 then
          send_log[i].valid := true;
          send_log[i].conn := c;
          send_log[i].psn := p;
          send_log[i].age := 0;
        end;
      end;
    end;
  end;

  -- acknowledgment accepted in cycle 0
  if accepted then
    ack_in.valid := true;
    ack_in.fresh := true;
    ack_in.conn := ack_conn;
    ack_in.psn := ack_psn;
    acks_left := acks_left - 1;
    if open_unissued(ack_conn) then
      -- an ack behind an open belongs to the new incarnation
      acked_next[ack_conn][ack_psn] := true;
    elsif !below(ack_psn, last_advance[ack_conn]) then
      acked[ack_conn][ack_psn] := true;
      ack_log[ack_log_count].valid := true;
      ack_log[ack_log_count].conn := ack_conn;
      ack_log[ack_log_count].psn := ack_psn;
      ack_log[ack_log_count].age := 0;
      ack_log_count := ack_log_count + 1;
    end;
  end;

  -- time, frame and ages
  advance_event_q := pushed_advance;
  if offer_stall then
    stalls_left := stalls_left - 1;
  end;
  if offer_tick then
    now := (now + 1) % TIMES;
    ticks_left := ticks_left - 1;
  end;
  offer_ack := 0;
  offer_send := 0;
  offer_tick := false;
  offer_stall := false;
  frame := (frame + 1) % 4;
  for i: 0..RECENT-2 do
    recent_retx[RECENT-1-i] := recent_retx[RECENT-2-i];
    recent_open[RECENT-1-i] := recent_open[RECENT-2-i];
  end;
  clear_event(recent_retx[0]);
  clear_event(recent_open[0]);
  for i: 0..ACK_BUDGET-1 do
    if i < ack_log_count then
      if ack_log[i].age < ACK_BOUND then
        ack_log[i].age := ack_log[i].age + 1;
      end;
    end;
  end;
  for i: conn_t do
    if since_move[i] < REQUEST_BOUND then
      since_move[i] := since_move[i] + 1;
    end;
    if since_close[i] < REQUEST_BOUND then
      since_close[i] := since_close[i] + 1;
    end;
    if since_open[i] < REQUEST_BOUND then
      since_open[i] := since_open[i] + 1;
    end;
    for q: psn_t do
      if age_expired(sent_time[i][q], now) then
        due[i][q] := true;
      end;
    end;
  end;
  for i: 0..SEND_BUDGET-1 do
    if send_log[i].valid then
      if send_log[i].age + 1 >= REQUEST_BOUND | due[send_log[i].conn][send_log[i].psn] then
        undefine send_log[i];
        send_log[i].valid := false;
      else
        send_log[i].age := send_log[i].age + 1;
      end;
    end;
  end;
end;


invariant "op waits too long at issue"
  fifo_wait <= WAIT_BOUND;

invariant "send waits too long for the stamp pipeline"
  send_wait <= WAIT_BOUND;

invariant "open waits too long for the context port"
  open_wait <= WAIT_BOUND;
