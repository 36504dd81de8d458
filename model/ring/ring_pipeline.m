-- ------------------------------------------------------------------------------------------
-- ring_pipeline.m : cycle-level model of the ring manager pipeline
-- ------------------------------------------------------------------------------------------

-- One camera of the ring manager register by register: the arbiter takes an event (load cycle), the
-- compare cycle compares its frame number with the table, the decide cycle reads the table and
-- registers what to change, the apply cycle writes it. Frame ends and the SDRAM ready level act on
-- the table in every cycle. A shadow table runs every event in one step at its decide cycle, with
-- that cycle's frame ends after it; whenever no decision waits to be applied, the two tables must
-- be equal, and the decide cycle must answer as the shadow does.

-- Sizes
const
  NSLOT:   2;   -- slots of the camera
  NFRAME:  3;   -- triggers in one run
  NQUERY:  2;   -- list queries in one run
  NFREE:   1;   -- releases in one run
  NREPLAY: 1;   -- replay queries in one run
  NDONE:   1;   -- replay ends in one run
  NRESET:  1;   -- SDRAM resets in one run
  NREADER: 2;   -- replay readers the ring manager tracks

type
  slot_t:  0..NSLOT-1;
  frame_t: 0..NFRAME-1;
  count_t: 0..NFRAME;

  slot_state_t: enum { FREE, WRITING, COMMITTED, INVALID };
  event_t: enum { E_NONE, E_TRIGGER, E_DONE, E_RELEASE, E_QUERY, E_REPLAY };
  status_t: enum { S_OK, S_FRAME_NA, S_DUPLICATE };

  table_t: record
    state:  array [slot_t] of slot_state_t;
    frame:  array [slot_t] of frame_t;     -- undefined while free
    taken:  array [slot_t] of boolean;
    held:   array [slot_t] of boolean;
    replay: array [slot_t] of 0..NREADER;
    older:  array [slot_t] of array [slot_t] of boolean;
    rvalid: array [0..NREADER-1] of boolean;
    rslot:  array [0..NREADER-1] of slot_t;  -- defined when rvalid
  end;

  -- Decision of one event, as the decide cycle registers it
  decision_t: record
    assign:  boolean;
    store:   boolean;
    drop:    boolean;
    pick:    array [slot_t] of boolean;
    aged:    array [slot_t] of boolean;
    frame:   frame_t;
    take:    array [slot_t] of boolean;
    free:    array [slot_t] of boolean;
    read:    array [slot_t] of boolean;
    push:    boolean;
    pslot:   slot_t;
    pop:     boolean;
    status:  status_t;
    accept:  boolean;
  end;

var
  -- Ring manager registers
  rtl:          table_t;
  ld_event:     event_t;          -- event in its compare cycle
  ld_slot:      slot_t;
  ld_frame:     frame_t;
  event:        event_t;          -- event in its decide cycle
  event_slot:   slot_t;
  event_frame:  frame_t;
  frame_eq:     array [slot_t] of boolean;
  pending:      boolean;          -- a decision waits for its apply cycle
  apply:        decision_t;
  trig_pending: boolean;
  trig_frame:   frame_t;
  done_pending: 0..NDONE;
  assign_valid: boolean;

  -- Shadow table, one step an event
  shadow:       table_t;

  -- Inputs of the current cycle
  in_trigger:   boolean;
  in_end:       boolean;
  in_end_slot:  slot_t;
  in_end_commit: boolean;
  in_done:      boolean;
  in_ready:     boolean;          -- SDRAM ready level of this cycle
  in_taken:     boolean;          -- the watchdog takes the assignment this cycle

  -- Handshake requests held by their sources until taken
  query_valid:  boolean;
  query_frame:  frame_t;
  free_valid:   boolean;
  free_slot:    slot_t;
  free_frame:   frame_t;
  replay_valid: boolean;
  replay_frame: frame_t;

  -- Budgets
  trig:         count_t;
  queries:      0..NQUERY;
  frees:        0..NFREE;
  replays:      0..NREPLAY;
  dones:        0..NDONE;
  resets:       0..NRESET;

-- ==========================================================================================
-- Table functions shared by the pipeline and the shadow
-- ==========================================================================================

function unread(t: table_t; s: slot_t): boolean;
begin
  return !t.held[s] & t.replay[s] = 0;
end;

function empty_slot(t: table_t; s: slot_t): boolean;
begin
  return unread(t, s) & (t.state[s] = FREE | t.state[s] = INVALID);
end;

function reusable(t: table_t; s: slot_t): boolean;
begin
  return unread(t, s) & t.state[s] = COMMITTED;
end;

-- Lowest empty slot, else the reusable slot assigned first
function picked(t: table_t; s: slot_t): boolean;
begin
  if exists u: slot_t do empty_slot(t, u) endexists then
    return empty_slot(t, s) & forall u: slot_t do u < s -> !empty_slot(t, u) endforall;
  end;
  return reusable(t, s) &
         forall u: slot_t do (u != s & reusable(t, u)) -> t.older[s][u] endforall;
end;

function can_pick(t: table_t): boolean;
begin
  return exists u: slot_t do empty_slot(t, u) | reusable(t, u) endexists;
end;

function frame_is(t: table_t; s: slot_t; f: frame_t): boolean;
begin
  return t.state[s] != FREE & t.frame[s] = f;
end;

-- What an event does to a table, given the frame comparison it uses
procedure decide(var d: decision_t; t: table_t; e: event_t; es: slot_t; ef: frame_t;
                 eq: array [slot_t] of boolean; ready: boolean; busy: boolean);
var live_found: boolean;
    live_taken: boolean;
    done_found: boolean;
begin
  undefine d;
  d.assign := false;
  d.store := false;
  d.drop := false;
  d.push := false;
  d.pop := false;
  d.accept := false;
  live_found := false;
  live_taken := false;
  done_found := false;
  for s: slot_t do
    d.pick[s] := false;
    d.aged[s] := false;
    d.take[s] := false;
    d.free[s] := false;
    d.read[s] := false;
    if eq[s] & (t.state[s] = WRITING | t.state[s] = COMMITTED) then
      live_found := true;
      if t.taken[s] then live_taken := true; end;
    end;
    if eq[s] & t.state[s] = COMMITTED then
      done_found := true;
    end;
  end;
  d.frame := ef;
  switch e
  case E_TRIGGER:
    d.assign := !busy;
    d.store := !busy & ready & can_pick(t);
    d.drop := busy | (ready & !can_pick(t));
    for s: slot_t do
      d.pick[s] := d.store & picked(t, s);
      d.aged[s] := eq[s] & t.state[s] = COMMITTED;
    end;
  case E_DONE:
    d.pop := true;
  case E_RELEASE:
    for s: slot_t do
      d.free[s] := eq[s] & s = es & t.held[s] & t.state[s] != FREE;
    end;
  case E_QUERY:
    d.accept := live_found & !live_taken;
    if !live_found then
      d.status := S_FRAME_NA;
    elsif live_taken then
      d.status := S_DUPLICATE;
    else
      d.status := S_OK;
    end;
    for s: slot_t do
      d.take[s] := d.accept & eq[s] & (t.state[s] = WRITING | t.state[s] = COMMITTED);
    end;
  case E_REPLAY:
    d.accept := done_found & ready & !t.rvalid[NREADER-1];
    for s: slot_t do
      d.read[s] := d.accept & eq[s] & t.state[s] = COMMITTED;
      if d.read[s] then
        d.push := true;
        d.pslot := s;
      end;
    end;
  else
  endswitch;
end;

-- Write a decision into a table
procedure write(var t: table_t; d: decision_t);
var free_index: 0..NREADER;
begin
  for s: slot_t do
    if d.aged[s] then t.state[s] := INVALID; end;
    if d.store & d.pick[s] then
      t.state[s] := WRITING;
      t.frame[s] := d.frame;
      t.taken[s] := false;
      for u: slot_t do t.older[s][u] := false; end;
    end;
    for u: slot_t do
      if d.store & d.pick[u] & u != s then t.older[s][u] := true; end;
    end;
    if d.take[s] then
      t.taken[s] := true;
      t.held[s] := true;
    end;
    if d.free[s] then t.held[s] := false; end;
    if d.read[s] then t.replay[s] := t.replay[s] + 1; end;
  end;
  if d.pop & t.rvalid[0] then
    t.replay[t.rslot[0]] := t.replay[t.rslot[0]] - 1;
    for r: 0..NREADER-2 do
      t.rvalid[r] := t.rvalid[r+1];
      if t.rvalid[r+1] then t.rslot[r] := t.rslot[r+1]; else undefine t.rslot[r]; end;
    end;
    t.rvalid[NREADER-1] := false;
    undefine t.rslot[NREADER-1];
  end;
  if d.push then
    free_index := NREADER;
    for r: 0..NREADER-1 do
      if !t.rvalid[r] & free_index = NREADER then free_index := r; end;
    end;
    assert free_index < NREADER "ownership: replay reader overflow";
    t.rvalid[free_index] := true;
    t.rslot[free_index] := d.pslot;
  end;
end;

-- Frame end of this cycle, then the SDRAM ready level
procedure finish_cycle(var t: table_t; f: frame_t);
begin
  if in_end then
    if t.state[in_end_slot] = WRITING & t.frame[in_end_slot] = f then
      if in_end_commit then
        t.state[in_end_slot] := COMMITTED;
      else
        t.state[in_end_slot] := INVALID;
      end;
    end;
  end;
  if !in_ready then
    for s: slot_t do
      if t.state[s] != FREE then t.state[s] := INVALID; end;
      t.replay[s] := 0;
    end;
    for r: 0..NREADER-1 do
      t.rvalid[r] := false;
      undefine t.rslot[r];
    end;
  end;
end;

procedure no_decision(var d: decision_t);
begin
  undefine d;
  d.assign := false;
  d.store := false;
  d.drop := false;
  d.push := false;
  d.pop := false;
  d.accept := false;
  for s: slot_t do
    d.pick[s] := false;
    d.aged[s] := false;
    d.take[s] := false;
    d.free[s] := false;
    d.read[s] := false;
  end;
end;

function tables_equal(): boolean;
begin
  return forall s: slot_t do
           rtl.state[s] = shadow.state[s] & rtl.taken[s] = shadow.taken[s] &
           rtl.held[s] = shadow.held[s] & rtl.replay[s] = shadow.replay[s] &
           (rtl.state[s] = FREE | rtl.frame[s] = shadow.frame[s]) &
           forall u: slot_t do rtl.older[s][u] = shadow.older[s][u] endforall
         endforall &
         forall r: 0..NREADER-1 do
           rtl.rvalid[r] = shadow.rvalid[r] & (!rtl.rvalid[r] | rtl.rslot[r] = shadow.rslot[r])
         endforall;
end;

-- ==========================================================================================
-- Start state
-- ==========================================================================================

startstate "reset"
begin
  undefine rtl;
  for s: slot_t do
    rtl.state[s] := FREE;
    rtl.taken[s] := false;
    rtl.held[s] := false;
    rtl.replay[s] := 0;
    for u: slot_t do rtl.older[s][u] := false; end;
    frame_eq[s] := false;
  end;
  for r: 0..NREADER-1 do rtl.rvalid[r] := false; end;
  shadow := rtl;
  ld_event := E_NONE;
  undefine ld_slot;
  undefine ld_frame;
  event := E_NONE;
  undefine event_slot;
  undefine event_frame;
  pending := false;
  no_decision(apply);
  trig_pending := false;
  undefine trig_frame;
  done_pending := 0;
  assign_valid := false;
  in_trigger := false;
  in_end := false;
  undefine in_end_slot;
  undefine in_end_commit;
  in_done := false;
  in_ready := true;
  in_taken := false;
  query_valid := false;
  undefine query_frame;
  free_valid := false;
  undefine free_slot;
  undefine free_frame;
  replay_valid := false;
  undefine replay_frame;
  trig := 0;
  queries := 0;
  frees := 0;
  replays := 0;
  dones := 0;
  resets := 0;
end;

-- ==========================================================================================
-- Clock edge
-- ==========================================================================================

-- Requests held by their sources until the arbiter takes them
ruleset f: frame_t do
  rule "list query"
    !query_valid & queries < NQUERY & f < trig
  ==>
  begin
    queries := queries + 1;
    query_valid := true;
    query_frame := f;
  end;

  rule "replay query"
    !replay_valid & replays < NREPLAY & f < trig
  ==>
  begin
    replays := replays + 1;
    replay_valid := true;
    replay_frame := f;
  end;
end;

-- A release names a slot that holds or held a list of that frame, a second one included
ruleset s: slot_t do
  rule "release request"
    !free_valid & frees < NFREE & rtl.state[s] != FREE & rtl.taken[s]
  ==>
  begin
    frees := frees + 1;
    free_valid := true;
    free_slot := s;
    free_frame := rtl.frame[s];
  end;
end;

-- The pulses and levels of a cycle are the edge's parameters: a trigger; a frame end of a
-- slot being written (NSLOT for none); a replay end; the SDRAM ready level; the watchdog
-- taking the assignment.
ruleset tr: boolean; en: 0..NSLOT; ec: boolean; dn: boolean; rd: boolean; tk: boolean do
rule "clock edge"
  (!tr | trig < NFRAME) &
  (en = NSLOT -> !ec) & (en < NSLOT -> rtl.state[en] = WRITING) &
  (dn -> dones < NDONE) &
  (!rd -> (!in_ready | resets < NRESET)) &
  (tk -> assign_valid)
==>
var before: table_t;
    next_event: event_t;
    next_slot: slot_t;
    next_frame: frame_t;
    take_trigger: boolean;
    decision: decision_t;
    expected: decision_t;
    exact_eq: array [slot_t] of boolean;
    end_frame: frame_t;
    ev_slot: slot_t;
    ev_frame: frame_t;
begin
  -- inputs of this cycle
  in_trigger := tr;
  in_end := en < NSLOT;
  if in_end then
    in_end_slot := en;
    in_end_commit := ec;
  end;
  in_done := dn;
  if dn then dones := dones + 1; end;
  if in_ready & !rd then resets := resets + 1; end;
  in_ready := rd;
  in_taken := tk;

  before := rtl;
  if in_end then
    end_frame := before.frame[in_end_slot];
  else
    undefine end_frame;
  end;

  -- arbiter
  next_event := E_NONE;
  undefine next_slot;
  undefine next_frame;
  take_trigger := false;
  if ld_event = E_NONE & event != E_TRIGGER then
    if trig_pending then
      next_event := E_TRIGGER;
      next_frame := trig_frame;
      take_trigger := true;
    elsif done_pending > 0 then
      next_event := E_DONE;
    elsif free_valid then
      next_event := E_RELEASE;
      next_slot := free_slot;
      next_frame := free_frame;
      free_valid := false;
      undefine free_slot;
      undefine free_frame;
    elsif query_valid then
      next_event := E_QUERY;
      next_frame := query_frame;
      query_valid := false;
      undefine query_frame;
    elsif replay_valid then
      next_event := E_REPLAY;
      next_frame := replay_frame;
      replay_valid := false;
      undefine replay_frame;
    end;
  end;

  -- decide, checked against the shadow running the event in one step
  no_decision(decision);
  ev_slot := 0;
  ev_frame := 0;
  if !isundefined(event_slot) then ev_slot := event_slot; end;
  if !isundefined(event_frame) then ev_frame := event_frame; end;
  if event != E_NONE then
    for s: slot_t do
      exact_eq[s] := frame_is(before, s, ev_frame) & event != E_DONE;
      if before.state[s] != FREE then
        assert frame_eq[s] = exact_eq[s] "pipeline: stale frame comparison";
      end;
    end;
    assert tables_equal() "pipeline: table differs from the shadow at a decide cycle";
    decide(decision, before, event, ev_slot, ev_frame, frame_eq, in_ready, assign_valid);
    decide(expected, shadow, event, ev_slot, ev_frame, exact_eq, in_ready, assign_valid);
    assert decision.accept = expected.accept & decision.store = expected.store &
           decision.drop = expected.drop
      "pipeline: decision differs from the shadow";
    if event = E_QUERY then
      assert decision.status = expected.status "pipeline: answer differs from the shadow";
    end;
    write(shadow, expected);
  end;

  -- apply with the frame end and the ready level; the end compares with the table as it was
  if pending then
    if apply.store then
      for s: slot_t do
        if apply.pick[s] then
          assert unread(before, s) "ownership: a slot with a reader is reused";
          assert before.state[s] != WRITING "ownership: a slot being written is reused";
        end;
      end;
    end;
    write(rtl, apply);
  end;
  if in_end then
    finish_cycle(shadow, end_frame);
  else
    finish_cycle(shadow, 0);
  end;
  if in_end then
    if before.state[in_end_slot] = WRITING & before.frame[in_end_slot] = end_frame then
      if in_end_commit then
        rtl.state[in_end_slot] := COMMITTED;
      else
        rtl.state[in_end_slot] := INVALID;
      end;
    end;
  end;
  if !in_ready then
    for s: slot_t do
      if rtl.state[s] != FREE then rtl.state[s] := INVALID; end;
      rtl.replay[s] := 0;
    end;
    for r: 0..NREADER-1 do
      rtl.rvalid[r] := false;
      undefine rtl.rslot[r];
    end;
  end;

  -- assignment register
  if pending & apply.assign then
    assign_valid := true;
  elsif assign_valid & in_taken then
    assign_valid := false;
  end;

  -- event registers: the event taken in the cycle before is compared with the table as it is
  -- in this cycle and goes to its decide cycle; the event taken now is registered
  for s: slot_t do
    if ld_event != E_NONE & ld_event != E_DONE then
      frame_eq[s] := frame_is(before, s, ld_frame);
    else
      frame_eq[s] := false;
    end;
  end;
  event := ld_event;
  if isundefined(ld_slot) then undefine event_slot; else event_slot := ld_slot; end;
  if isundefined(ld_frame) then undefine event_frame; else event_frame := ld_frame; end;
  ld_event := next_event;
  if isundefined(next_slot) then undefine ld_slot; else ld_slot := next_slot; end;
  if isundefined(next_frame) then undefine ld_frame; else ld_frame := next_frame; end;

  -- decision register
  pending := decision.assign | decision.store | decision.drop | decision.push | decision.pop |
             exists s: slot_t do decision.aged[s] | decision.take[s] | decision.free[s] endexists;
  apply := decision;

  -- pulses
  if take_trigger then trig_pending := false; end;
  if in_trigger then
    trig_pending := true;
    trig_frame := trig;
    trig := trig + 1;
  end;
  if next_event = E_DONE then done_pending := done_pending - 1; end;
  if in_done & in_ready then done_pending := done_pending + 1; end;
  if !in_ready then done_pending := 0; end;

  -- next cycle's inputs
  in_trigger := false;
  in_end := false;
  undefine in_end_slot;
  undefine in_end_commit;
  in_done := false;
  in_taken := false;

  if !pending then
    assert tables_equal() "pipeline: table differs from the shadow after an apply";
  end;
end;
end;

-- ==========================================================================================
-- Properties
-- ==========================================================================================

invariant "ownership: a slot being written has no replay reader"
  forall s: slot_t do rtl.state[s] = WRITING -> rtl.replay[s] = 0 endforall;

liveness "deadlock: every event is taken and applied"
  !pending & ld_event = E_NONE & event = E_NONE & !trig_pending & done_pending = 0 & !query_valid &
  !free_valid & !replay_valid;
