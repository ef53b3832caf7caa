-- Retransmission queue, message model

const
  LINES : 2;
  SLOTS : 3;
  CREDIT : 2;
  MAXSID : 3;
  MAXWIN : 2;

  -- Fault to reproduce: 0 none, 1 free before sent once, 2 ACK keeps a
  -- listed replay, 3 ACK frees a DTU still being written, 4 credit for a
  -- listed replay, 5 written taken ahead of a replay's credit, 6 first
  -- grant of an activation appended behind the last activation's entries
  FAULT : 0;

type
  line_t : 0..LINES-1;
  slot_t : 0..SLOTS-1;
  sid_t : 0..MAXSID;
  pos_t : 0..MAXWIN-1;
  count_t : 0..MAXWIN;
  packer_index_t : 0..SLOTS-1;
  packer_count_t : 0..SLOTS;
  transmit_index_t : 0..CREDIT;
  transmit_count_t : 0..CREDIT+1;
  credit_t : 0..CREDIT;

  entry_t : record
    live : boolean;
    listed : boolean;
    slot : slot_t;
  end;

  window_t : record
    count : count_t;
    oldest_sid : sid_t;
    entry : array [pos_t] of entry_t;
  end;

  slot_state_t : record
    written : boolean;
    sent : boolean;
    released : boolean;
    committed : boolean;
    line : line_t;
    data_valid : boolean;
    data_line : line_t;
    data_sid : sid_t;
  end;

  dtu_t : record
    slot : slot_t;
    line : line_t;
    sid : sid_t;
    replay : boolean;
    after_commit : boolean;
    first : boolean;
  end;

  replay_t : record
    valid : boolean;
    line : line_t;
    slot : slot_t;
    sid : sid_t;
  end;

var
  -- queue controller
  window : array [line_t] of window_t;
  slot : array [slot_t] of slot_state_t;
  busy : array [line_t] of boolean;
  replay : replay_t;
  credit_due : boolean;

  -- arbiter, packer, transmit and partition
  active : array [line_t] of boolean;
  next_sid : array [line_t] of sid_t;
  fresh : array [line_t] of boolean;
  credit : credit_t;
  packer : array [packer_index_t] of dtu_t;
  packer_count : packer_count_t;
  transmit : array [transmit_index_t] of dtu_t;
  transmit_count : transmit_count_t;
  staged : credit_t;

  -- observers
  expect_sid : array [line_t] of sid_t;
  owed : array [line_t] of boolean;

function window_size(l : line_t) : count_t;
begin
  if l = 0 then return 1; else return MAXWIN; end;
end;

function sid_next(s : sid_t) : sid_t;
begin
  if s = MAXSID then return 1; else return s + 1; end;
end;

function is_free(s : slot_t) : boolean;
begin
  return slot[s].released & slot[s].written & slot[s].sent & !slot[s].committed;
end;

-- Slot taken by a held SID of a line, or SLOTS
function held_pos(l : line_t; sid : sid_t) : count_t;
var s : sid_t;
begin
  if window[l].count = 0 | sid = 0 then return MAXWIN; end;
  s := window[l].oldest_sid;
  for k : pos_t do
    if k < window[l].count then
      if s = sid & window[l].entry[k].live then
        if FAULT = 3 then return k; end;
        if slot[window[l].entry[k].slot].written & slot[window[l].entry[k].slot].sent then
          return k;
        end;
        return MAXWIN;
      end;
      s := sid_next(s);
    end;
  end;
  return MAXWIN;
end;

function released_busy() : packer_count_t;
var n : packer_count_t;
begin
  n := 0;
  for s : slot_t do
    if slot[s].released & !is_free(s) then
      n := n + 1;
    end;
  end;
  return n;
end;

-- The replay in the credit handshake will read its slot
function replay_reads(s : slot_t) : boolean;
begin
  if FAULT != 4 then
    return true;
  end;
  return exists k : pos_t do
    k < window[replay.line].count & window[replay.line].entry[k].listed & window[replay.line].entry[k].slot = s
  end;
end;

procedure free_slot_now(s : slot_t);
begin
  slot[s].written := true;
  slot[s].sent := true;
  slot[s].released := true;
  slot[s].committed := false;
  undefine slot[s].line;
  slot[s].data_valid := false;
  undefine slot[s].data_line;
  undefine slot[s].data_sid;
end;

procedure tidy_slot(s : slot_t);
begin
  if is_free(s) then
    free_slot_now(s);
  end;
end;

-- Drop released entries from the oldest end of a window
procedure trim(l : line_t);
begin
  while window[l].count > 0 & !window[l].entry[0].live do
    if FAULT = 2 & window[l].entry[0].listed then
      return;
    end;
    for k : pos_t do
      if k + 1 < MAXWIN then
        window[l].entry[k] := window[l].entry[k + 1];
      end;
    end;
    undefine window[l].entry[MAXWIN - 1];
    window[l].count := window[l].count - 1;
    window[l].oldest_sid := sid_next(window[l].oldest_sid);
  end;
  if window[l].count = 0 then
    undefine window[l].oldest_sid;
  end;
end;

-- Release one window entry by ageing, ACK or disable
procedure release(l : line_t; k : pos_t; by_ack : boolean);
var s : slot_t;
begin
  s := window[l].entry[k].slot;
  window[l].entry[k].live := false;
  if FAULT = 2 & by_ack & window[l].entry[k].listed then
    -- the listed replay stays in the list
  else
    window[l].entry[k].listed := false;
    undefine window[l].entry[k].slot;
  end;
  slot[s].released := true;

  if FAULT = 4 & replay.valid then
    if replay.line = l & replay.slot = s then
      undefine replay;
      replay.valid := false;
    end;
  end;

  if FAULT = 1 & slot[s].written & !slot[s].committed then
    free_slot_now(s);
  elsif FAULT = 3 & by_ack & !slot[s].committed then
    free_slot_now(s);
  else
    tidy_slot(s);
  end;
  trim(l);
end;

procedure send(s : slot_t; l : line_t; sid : sid_t; is_replay : boolean; after : boolean; first : boolean);
begin
  assert transmit_count <= CREDIT "transmit queue overflow";
  transmit[transmit_count].slot := s;
  transmit[transmit_count].line := l;
  transmit[transmit_count].sid := sid;
  transmit[transmit_count].replay := is_replay;
  transmit[transmit_count].after_commit := after;
  transmit[transmit_count].first := first;
  transmit_count := transmit_count + 1;
end;

startstate
begin
  for l : line_t do
    window[l].count := 0;
    undefine window[l].oldest_sid;
    undefine window[l].entry;
    busy[l] := false;
    active[l] := true;
    next_sid[l] := 1;
    fresh[l] := true;
    expect_sid[l] := 1;
    owed[l] := false;
  end;
  for s : slot_t do
    free_slot_now(s);
  end;
  undefine replay;
  replay.valid := false;
  credit_due := false;
  credit := CREDIT;
  undefine packer;
  packer_count := 0;
  undefine transmit;
  transmit_count := 0;
  staged := 0;
end;

-- Grant a new DTU on the lowest free slot
ruleset l : line_t do
  rule "grant"
    active[l] & credit > 0 & !replay.valid & exists s : slot_t do is_free(s) end
  ==>
  var s : slot_t;
  var found : boolean;
  var expected : sid_t;
  begin
    found := false;
    for t : slot_t do
      if !found & is_free(t) then
        s := t;
        found := true;
      end;
    end;
    credit := credit - 1;

    packer[packer_count].slot := s;
    packer[packer_count].line := l;
    packer[packer_count].sid := next_sid[l];
    packer[packer_count].replay := false;
    packer[packer_count].after_commit := owed[l];
    packer[packer_count].first := fresh[l];
    packer_count := packer_count + 1;

    -- the first grant of an activation releases the last one's entries
    if fresh[l] & FAULT != 6 then
      while window[l].count > 0 do
        release(l, 0, false);
      end;
    end;
    fresh[l] := false;

    -- age the oldest entry of a full window
    if window[l].count = window_size(l) then
      release(l, 0, false);
    end;

    if window[l].count = 0 then
      window[l].oldest_sid := next_sid[l];
    else
      expected := window[l].oldest_sid;
      for k : pos_t do
        if k < window[l].count then
          expected := sid_next(expected);
        end;
      end;
      assert expected = next_sid[l] "grant SID out of sequence";
    end;
    window[l].entry[window[l].count].live := true;
    window[l].entry[window[l].count].listed := false;
    window[l].entry[window[l].count].slot := s;
    window[l].count := window[l].count + 1;

    slot[s].written := false;
    slot[s].sent := false;
    slot[s].released := false;
    slot[s].committed := false;
    slot[s].line := l;
    next_sid[l] := sid_next(next_sid[l]);
  end;
end;

-- Packer finishes the oldest granted DTU
rule "written"
  packer_count > 0 & (!credit_due | FAULT = 5)
==>
var d : dtu_t;
begin
  d := packer[0];
  for k : packer_index_t do
    if k + 1 < SLOTS then
      packer[k] := packer[k + 1];
    end;
  end;
  undefine packer[SLOTS - 1];
  packer_count := packer_count - 1;

  assert !is_free(d.slot) "written for a free slot";
  assert !slot[d.slot].written "slot written twice";
  assert slot[d.slot].line = d.line "written for a slot of another line";
  slot[d.slot].data_valid := true;
  slot[d.slot].data_line := d.line;
  slot[d.slot].data_sid := d.sid;
  slot[d.slot].written := true;
  send(d.slot, d.line, d.sid, false, d.after_commit, d.first);
end;

-- Transmit engine sends the DTU at the head of the partition queue
rule "sent"
  transmit_count > 0
==>
var d : dtu_t;
var s : slot_t;
var l : line_t;
begin
  d := transmit[0];
  for k : transmit_index_t do
    if k < CREDIT then
      transmit[k] := transmit[k + 1];
    end;
  end;
  undefine transmit[CREDIT];
  transmit_count := transmit_count - 1;
  s := d.slot;

  -- data
  assert slot[s].data_valid & slot[s].data_line = d.line & slot[s].data_sid = d.sid "data: slot holds another DTU";

  -- order
  if d.replay then
    owed[d.line] := false;
    for k : packer_index_t do
      if k < packer_count & packer[k].line = d.line then
        packer[k].after_commit := false;
      end;
    end;
    for k : transmit_index_t do
      if k < transmit_count & transmit[k].line = d.line then
        transmit[k].after_commit := false;
      end;
    end;
  else
    -- SIDs start again with the first DTU of an activation
    if d.first then
      expect_sid[d.line] := d.sid;
    end;
    assert d.sid = expect_sid[d.line] "order: new DTU out of SID order";
    assert !d.after_commit "order: new DTU ahead of a committed replay";
    expect_sid[d.line] := sid_next(d.sid);
  end;
  staged := staged + 1;

  -- queue controller
  assert !is_free(s) "sent for a free slot";
  l := slot[s].line;
  if !slot[s].sent then
    assert !d.replay "replay sent before the first transmission";
    slot[s].sent := true;
  else
    assert slot[s].committed & busy[l] "sent with no transmission due";
    slot[s].committed := false;
    busy[l] := false;
  end;
  tidy_slot(s);
end;

-- Partition drains one DTU and returns its credit
rule "drain"
  staged > 0
==>
begin
  staged := staged - 1;
  credit := credit + 1;
end;

-- RRC messages
ruleset l : line_t; sid : sid_t; nack : boolean do
  rule "rrc"
    true
  ==>
  var k : count_t;
  var s : slot_t;
  begin
    k := held_pos(l, sid);
    if k < MAXWIN then
      s := window[l].entry[k].slot;
      if nack then
        if !window[l].entry[k].listed & !slot[s].committed then
          window[l].entry[k].listed := true;
        end;
      else
        release(l, k, true);
      end;
    end;
  end;
end;

-- Commit the oldest listed replay of a line
ruleset l : line_t do
  rule "commit"
    !replay.valid & !credit_due & !busy[l] &
    exists k : pos_t do k < window[l].count & window[l].entry[k].listed end
  ==>
  var k : count_t;
  var s : slot_t;
  var sid : sid_t;
  begin
    k := 0;
    sid := window[l].oldest_sid;
    while !window[l].entry[k].listed do
      k := k + 1;
      sid := sid_next(sid);
    end;
    s := window[l].entry[k].slot;
    replay.valid := true;
    replay.line := l;
    replay.slot := s;
    replay.sid := sid;
    if FAULT != 4 then
      window[l].entry[k].listed := false;
      slot[s].committed := true;
      busy[l] := true;
      owed[l] := true;
    end;
  end;
end;

-- Arbiter reserves credit for the waiting replay
rule "replay credit"
  replay.valid & credit > 0
==>
begin
  credit := credit - 1;
  replay.valid := false;
  credit_due := true;
end;

-- Queue controller takes the credit and requests the replay
rule "credit"
  credit_due
==>
var k : count_t;
var found : boolean;
begin
  credit_due := false;
  found := true;
  if FAULT = 4 then
    found := false;
    for j : pos_t do
      if j < window[replay.line].count then
        if window[replay.line].entry[j].listed & window[replay.line].entry[j].slot = replay.slot then
          window[replay.line].entry[j].listed := false;
          found := true;
        end;
      end;
    end;
    if found then
      slot[replay.slot].committed := true;
      busy[replay.line] := true;
      owed[replay.line] := true;
    end;
  end;
  if found then
    send(replay.slot, replay.line, replay.sid, true, false, false);
  end;
  undefine replay;
  replay.valid := false;
end;

-- Line disable and enable
ruleset l : line_t do
  rule "disable"
    active[l]
  ==>
  begin
    active[l] := false;
  end;

  rule "release"
    !active[l] & window[l].count > 0
  ==>
  begin
    release(l, 0, false);
  end;

  -- The line may be enabled again before it has drained
  rule "enable"
    !active[l]
  ==>
  begin
    active[l] := true;
    next_sid[l] := 1;
    fresh[l] := true;
  end;
end;

-- Ownership
invariant "ownership: free slot still due"
  forall s : slot_t do
    is_free(s) ->
      (forall k : packer_index_t do k < packer_count -> packer[k].slot != s end) &
      (forall k : transmit_index_t do k < transmit_count -> transmit[k].slot != s end) &
      !((replay.valid | credit_due) & replay.slot = s & replay_reads(s)) &
      (forall l : line_t do forall k : pos_t do
         k < window[l].count -> !((window[l].entry[k].live | window[l].entry[k].listed) & window[l].entry[k].slot = s)
       end end)
  end;

invariant "ownership: slot in two windows"
  forall l : line_t do forall k : pos_t do forall m : line_t do forall j : pos_t do
    (k < window[l].count & j < window[m].count & window[l].entry[k].live & window[m].entry[j].live &
     !(l = m & k = j)) -> window[l].entry[k].slot != window[m].entry[j].slot
  end end end end;

invariant "ownership: oldest entry released"
  forall l : line_t do window[l].count > 0 -> window[l].entry[0].live end;

-- Credit
invariant "credit conservation"
  credit + packer_count + transmit_count + staged + (credit_due ? 1 : 0) = CREDIT;

-- Released DTUs that are not free hold credit, except one replay waiting for it
invariant "spare slots: released DTUs within credit plus one"
  released_busy() <= CREDIT - credit + ((replay.valid & FAULT != 4) ? 1 : 0);

cover "released DTU without credit"
  released_busy() > CREDIT - credit;

-- Progress
liveness "quiet"
  packer_count = 0 & transmit_count = 0 & staged = 0 & !credit_due & !replay.valid &
  (forall l : line_t do !busy[l] end);
