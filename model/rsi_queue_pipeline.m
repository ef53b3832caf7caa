-- Retransmission queue, controller pipeline model

const
  LINES : 2;
  SLOTS : 3;
  CREDIT : 2;
  MAXSID : 2;
  MAXWIN : 2;
  SENT_DEPTH : 1;
  WRITTEN_DEPTH : 1;
  MESSAGES : MAXSID * 3;
  PULSES : (LINES + 1) * 8;

  -- Check progress; the run that does sets CREDIT to 1 to stay within time
  PROGRESS : false;

  -- Disable line 1. With RESTART it may be enabled again before it has
  -- drained, and with STALE a DTU that reached the arbiter before the
  -- enable may be granted after it. The run that does sets CREDIT to 1 and
  -- takes the NACKs of line 0 out.
  DISABLE : true;
  RESTART : false;
  STALE : true;
  LINE0_MESSAGES : true;

  -- Fault to reproduce: 0 none, 1 free before sent once, 2 ACK keeps a
  -- listed replay, 3 ACK frees a DTU still being written, 4 credit for a
  -- listed replay, 5 written ahead of RRC, credit and grant, 6 commit while
  -- another commit is in the write stage, 7 the write stage's line read
  -- from the tables without a stall, 8 first grant appended behind the
  -- last activation's entries, 9 written taken while a first grant waits,
  -- 10 the open grant's slot offered again
  FAULT : 0;

type
  line_t : 0..LINES-1;
  slot_t : 0..SLOTS-1;
  sid_t : 0..MAXSID;
  pos_t : 0..MAXWIN-1;
  count_t : 0..MAXWIN;
  owned_t : 0..SLOTS;
  packer_index_t : 0..SLOTS-1;
  packer_count_t : 0..SLOTS;
  transmit_index_t : 0..CREDIT;
  transmit_count_t : 0..CREDIT+1;
  credit_t : 0..CREDIT;
  sent_index_t : 0..SENT_DEPTH-1;
  sent_count_t : 0..SENT_DEPTH;
  written_index_t : 0..WRITTEN_DEPTH-1;
  written_count_t : 0..WRITTEN_DEPTH;
  event_t : enum { SENT, RRC, CREDIT_EVENT, GRANT, WRITTEN, RELEASE, COMMIT };
  mask_t : array [pos_t] of boolean;
  act_t : 0..PULSES + MESSAGES - 1;

  line_state_t : record
    count : count_t;
    oldest : pos_t;
    oldest_sid : sid_t;
    live : mask_t;
    listed : mask_t;
    busy : boolean;
    owned : owned_t;
  end;

  flags_t : record
    written : boolean;
    sent : boolean;
    released : boolean;
    committed : boolean;
  end;

  stage_t : record
    valid : boolean;
    event : event_t;
    line : line_t;
    slot : slot_t;
    pos : pos_t;
    match : boolean;
    nack : boolean;
    age : boolean;
    state : line_state_t;
  end;

  replay_t : record
    valid : boolean;
    pending : boolean;
    line : line_t;
    slot : slot_t;
    sid : sid_t;
  end;

  grant_t : record
    pending : boolean;
    open : boolean;
    line : line_t;
    sid : sid_t;
    slot : slot_t;
    first : boolean;
  end;

  send_t : record
    valid : boolean;
    slot : slot_t;
    line : line_t;
    replay : boolean;
    sid : sid_t;
  end;

  message_t : record
    valid : boolean;
    nack : boolean;
    line : line_t;
    sid : sid_t;
  end;

  dtu_t : record
    slot : slot_t;
    line : line_t;
    sid : sid_t;
    replay : boolean;
    after_commit : boolean;
    first : boolean;
  end;

  event_in_t : record
    slot : slot_t;
    line : line_t;
  end;

  ghost_t : record
    line : line_t;
    sid : sid_t;
    after_commit : boolean;
    first : boolean;
  end;

var
  -- queue controller tables
  lines : array [line_t] of line_state_t;
  row : array [line_t] of array [pos_t] of slot_t;
  flags : array [slot_t] of flags_t;
  free_valid : boolean;
  free_slot : slot_t;
  commit_next : line_t;

  -- queue controller inputs and pipeline. Sent events carry their line,
  -- and the RTL takes a written event's line from the grants in order.
  sent_fifo : array [sent_index_t] of event_in_t;
  sent_count : sent_count_t;
  written_fifo : array [written_index_t] of event_in_t;
  written_count : written_count_t;
  grant : grant_t;
  replay : replay_t;
  message : message_t;
  stage : stage_t;
  send : send_t;

  -- arbiter, packer, transmit and partition
  active : array [line_t] of boolean;
  just_disabled : array [line_t] of boolean;
  next_sid : array [line_t] of sid_t;
  fresh : array [line_t] of boolean;
  stale : array [line_t] of boolean;
  stale_sid : array [line_t] of sid_t;
  stale_first : array [line_t] of boolean;
  credit : credit_t;
  packer : array [packer_index_t] of dtu_t;
  packer_count : packer_count_t;
  transmit : array [transmit_index_t] of dtu_t;
  transmit_count : transmit_count_t;

  -- observers
  slot_line : array [slot_t] of line_t;
  content_valid : array [slot_t] of boolean;
  content_sid : array [slot_t] of sid_t;
  content_line : array [slot_t] of line_t;
  granted : array [slot_t] of ghost_t;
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

function sid_add(s : sid_t; k : count_t) : sid_t;
var r : sid_t;
begin
  r := s;
  for j : pos_t do
    if j < k then
      r := sid_next(r);
    end;
  end;
  return r;
end;

function phys(p : pos_t; k : count_t) : pos_t;
begin
  return (p + k) % MAXWIN;
end;

function is_free(s : slot_t) : boolean;
begin
  return flags[s].released & flags[s].written & flags[s].sent & !flags[s].committed;
end;

procedure clear_slot(s : slot_t);
begin
  flags[s].written := true;
  flags[s].sent := true;
  flags[s].released := true;
  flags[s].committed := false;
  undefine slot_line[s];
  content_valid[s] := false;
  undefine content_sid[s];
  undefine content_line[s];
  undefine granted[s];
end;

-- Remove the oldest entry of a line state and skip released entries
procedure pop(var st : line_state_t; l : line_t);
var shift : count_t;
var found : boolean;
begin
  if FAULT = 2 & st.listed[0] then
    return;
  end;
  found := false;
  shift := 0;
  for k : pos_t do
    if !found & k >= 1 & k < st.count & st.live[k] then
      shift := k;
      found := true;
    end;
  end;
  if !found then
    for k : pos_t do
      if k < st.count then
        undefine row[l][phys(st.oldest, k)];
      end;
      st.live[k] := false;
      st.listed[k] := false;
    end;
    st.count := 0;
    undefine st.oldest_sid;
  else
    for k : pos_t do
      if k < shift then
        undefine row[l][phys(st.oldest, k)];
      end;
    end;
    for k : pos_t do
      if k + shift < MAXWIN then
        st.live[k] := st.live[k + shift];
        st.listed[k] := st.listed[k + shift];
      else
        st.live[k] := false;
        st.listed[k] := false;
      end;
    end;
    st.count := st.count - shift;
    st.oldest := phys(st.oldest, shift);
    st.oldest_sid := sid_add(st.oldest_sid, shift);
  end;
end;

-- Mark a slot released, or free it at once in the faulty variants
procedure release_slot(s : slot_t; by_ack : boolean; var freed : boolean);
begin
  flags[s].released := true;
  if FAULT = 1 & flags[s].written & !flags[s].committed then
    flags[s].sent := true;
  elsif FAULT = 3 & by_ack & !flags[s].committed then
    flags[s].written := true;
    flags[s].sent := true;
  end;
  freed := is_free(s);
end;

function same_state(x : line_state_t; y : line_state_t) : boolean;
begin
  if x.count != y.count | x.oldest != y.oldest | x.live != y.live | x.listed != y.listed |
     x.busy != y.busy | x.owned != y.owned then
    return false;
  end;
  return x.count = 0 | x.oldest_sid = y.oldest_sid;
end;

function sum_owned(l : line_t) : owned_t;
var n : owned_t;
begin
  n := 0;
  for t : slot_t do
    if !is_free(t) then
      if slot_line[t] = l then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

procedure put_send(s : slot_t; l : line_t; is_replay : boolean; sid : sid_t);
begin
  send.valid := true;
  send.slot := s;
  send.line := l;
  send.replay := is_replay;
  send.sid := sid;
end;

-- Read stage: the line state and window entry of the chosen event
procedure read_event(take : boolean; event : event_t; eline : line_t; eslot : slot_t;
                     var next_stage : stage_t);
var st : line_state_t;
var osid : sid_t;
var found : boolean;
begin
  undefine next_stage;
  next_stage.valid := take;
  if !take then
    return;
  end;
  st := lines[eline];
  next_stage.event := event;
  next_stage.line := eline;
  next_stage.state := st;
  next_stage.match := false;
  next_stage.nack := false;
  next_stage.age := false;
  switch event
  case SENT, WRITTEN, CREDIT_EVENT:
    next_stage.slot := eslot;
  case GRANT:
    next_stage.age := st.count >= window_size(eline);
    if next_stage.age then
      next_stage.slot := row[eline][st.oldest];
    end;
  case RRC:
    next_stage.nack := message.nack;
    if st.count > 0 & message.sid != 0 then
      osid := st.oldest_sid;
      for p : pos_t do
        if p < st.count & osid = message.sid & !next_stage.match then
          next_stage.match := st.live[p];
          next_stage.pos := p;
        end;
        osid := sid_next(osid);
      end;
    end;
    if next_stage.match then
      next_stage.slot := row[eline][phys(st.oldest, next_stage.pos)];
    else
      undefine next_stage.pos;
    end;
  case RELEASE:
    next_stage.slot := row[eline][st.oldest];
  case COMMIT:
    found := false;
    for p : pos_t do
      if !found & st.listed[p] then
        next_stage.pos := p;
        found := true;
      end;
    end;
    next_stage.slot := row[eline][phys(st.oldest, next_stage.pos)];
  end;
end;

startstate
begin
  for l : line_t do
    lines[l].count := 0;
    lines[l].oldest := 0;
    undefine lines[l].oldest_sid;
    for k : pos_t do
      lines[l].live[k] := false;
      lines[l].listed[k] := false;
    end;
    lines[l].busy := false;
    lines[l].owned := 0;
    undefine row[l];
    active[l] := true;
    just_disabled[l] := false;
    next_sid[l] := 1;
    fresh[l] := true;
    stale[l] := false;
    undefine stale_sid[l];
    undefine stale_first[l];
    expect_sid[l] := 1;
    owed[l] := false;
  end;
  for s : slot_t do
    clear_slot(s);
  end;
  free_valid := false;
  undefine free_slot;
  commit_next := 0;
  undefine sent_fifo;
  sent_count := 0;
  undefine written_fifo;
  written_count := 0;
  undefine grant;
  grant.pending := false;
  grant.open := false;
  undefine replay;
  replay.valid := false;
  replay.pending := false;
  undefine message;
  message.valid := false;
  undefine stage;
  stage.valid := false;
  undefine send;
  send.valid := false;
  credit := CREDIT;
  undefine packer;
  packer_count := 0;
  undefine transmit;
  transmit_count := 0;
end;

-- One clk_div2 cycle. The argument selects what the other units do in
-- this cycle: any mix of a grant for line g (none when g = LINES), the
-- packer's written, the transmit engine's sent and the arbiter's
-- replay_ack, or else the RRC decoder's next message m.
function act_g(act : act_t) : 0..LINES;
begin
  if act < PULSES then return act % (LINES + 1); end;
  return LINES;
end;

function act_bit(act : act_t; weight : 1..PULSES) : boolean;
begin
  return act < PULSES & (act / weight) % 2 = 1;
end;

function act_m(act : act_t) : 0..MESSAGES;
begin
  if act >= PULSES & act < PULSES + MESSAGES then return act - PULSES; end;
  return MESSAGES;
end;

ruleset act : act_t do
  rule "cycle"
    (act_g(act) = LINES | (free_valid & credit > 0 & !replay.valid & !act_bit(act, 4 * (LINES + 1)) &
                           (active[act_g(act)] | just_disabled[act_g(act)]))) &
    (!act_bit(act, LINES + 1) | packer_count > 0) &
    (!act_bit(act, 2 * (LINES + 1)) | (transmit_count > 0 & sent_count < SENT_DEPTH)) &
    (!act_bit(act, 4 * (LINES + 1)) | (replay.valid & credit > 0)) &
    (act_m(act) = MESSAGES | !message.valid) &
    (act_m(act) >= MAXSID | LINE0_MESSAGES)
  ==>
  var g : 0..LINES;
  var w : boolean;
  var s : boolean;
  var a : boolean;
  var m : 0..MESSAGES;
  var take : boolean;
  var event : event_t;
  var eline : line_t;
  var eslot : slot_t;
  var stall : boolean;
  var next_stage : stage_t;
  var st : line_state_t;
  var k : count_t;
  var osid : sid_t;
  var freed : boolean;
  var held : boolean;
  var fs : flags_t;
  var t : slot_t;
  var ws : stage_t;
  var commit_free : boolean;
  var found : boolean;
  var d : dtu_t;
  var sid : sid_t;
  var offer : boolean;
  var offer_slot : slot_t;
  var owed_before : array [line_t] of boolean;
  begin
    g := act_g(act);
    w := act_bit(act, LINES + 1);
    s := act_bit(act, 2 * (LINES + 1));
    a := act_bit(act, 4 * (LINES + 1));
    m := act_m(act);
    owed_before := owed;
    ----------------------------------------------------------------
    -- free slot offer, from the registers. A slot is offered only while
    -- the written queue has room for its DTU, and never the slot of the
    -- open grant, which is still free until its append.
    offer := false;
    if !free_valid & packer_count + written_count < WRITTEN_DEPTH then
      for j : slot_t do
        if !offer & is_free(j) & !(grant.open & grant.slot = j & FAULT != 10) then
          offer_slot := j;
          offer := true;
        end;
      end;
    end;

    ----------------------------------------------------------------
    -- read stage: pick one event by fixed priority
    take := true;
    if sent_count > 0 then
      event := SENT;
      eslot := sent_fifo[0].slot;
      eline := sent_fifo[0].line;
    elsif written_count > 0 & FAULT = 5 then
      event := WRITTEN;
      eslot := written_fifo[0].slot;
      eline := written_fifo[0].line;
    elsif message.valid then
      event := RRC;
      eline := message.line;
    elsif replay.pending then
      event := CREDIT_EVENT;
      eslot := replay.slot;
      eline := replay.line;
    elsif grant.pending & grant.first & lines[grant.line].count > 0 & FAULT != 8 &
          !(written_count > 0 & FAULT = 9) then
      -- the first grant of an activation releases the old entries first
      event := RELEASE;
      eline := grant.line;
    elsif grant.pending & !(written_count > 0 & FAULT = 9) then
      event := GRANT;
      eslot := grant.slot;
      eline := grant.line;
    elsif written_count > 0 then
      event := WRITTEN;
      eslot := written_fifo[0].slot;
      eline := written_fifo[0].line;
    elsif exists l : line_t do !active[l] & lines[l].count > 0 end then
      event := RELEASE;
      found := false;
      for l : line_t do
        if !found & !active[l] & lines[l].count > 0 then
          eline := l;
          found := true;
        end;
      end;
    else
      commit_free := !replay.valid & !replay.pending;
      if FAULT != 6 then
        commit_free := commit_free & !(stage.valid & stage.event = COMMIT);
      end;
      found := false;
      if commit_free then
        for j : line_t do
          if !found & !lines[(commit_next + j) % LINES].busy &
             exists p : pos_t do lines[(commit_next + j) % LINES].listed[p] end then
            eline := (commit_next + j) % LINES;
            found := true;
          end;
        end;
      end;
      if found then
        event := COMMIT;
      else
        take := false;
      end;
    end;

    -- stall releases and commits on the write stage's line, since their
    -- candidates come from the tables
    stall := take & stage.valid & stage.line = eline & (event = RELEASE | event = COMMIT) & FAULT != 7;
    take := take & !stall;
    if FAULT = 7 then
      read_event(take, event, eline, eslot, next_stage);
    end;

    ----------------------------------------------------------------
    -- write stage
    ws := stage;
    if send.valid then
      -- transmit takes the request issued in the last cycle
      assert transmit_count <= CREDIT "transmit queue overflow";
      transmit[transmit_count].slot := send.slot;
      transmit[transmit_count].line := send.line;
      transmit[transmit_count].replay := send.replay;
      transmit[transmit_count].sid := send.sid;
      if send.replay then
        transmit[transmit_count].after_commit := false;
        transmit[transmit_count].first := false;
      else
        transmit[transmit_count].after_commit := granted[send.slot].after_commit;
        transmit[transmit_count].first := granted[send.slot].first;
      end;
      transmit_count := transmit_count + 1;
    end;
    undefine send;
    send.valid := false;

    if ws.valid then
      st := ws.state;
      assert same_state(st, lines[ws.line]) "stale line state read";
      if ws.event = SENT | ws.event = WRITTEN then
        assert !is_free(ws.slot) "event for a free slot";
      end;
      freed := false;
      switch ws.event
      case SENT:
        fs := flags[ws.slot];
        assert !is_free(ws.slot) & fs.written "sent for a slot not written";
        if !fs.sent then
          flags[ws.slot].sent := true;
        else
          assert fs.committed & st.busy "sent with no transmission due";
          flags[ws.slot].committed := false;
          st.busy := false;
        end;
        freed := is_free(ws.slot);

      case WRITTEN:
        assert !is_free(ws.slot) & !flags[ws.slot].written "written twice";
        flags[ws.slot].written := true;
        put_send(ws.slot, ws.line, false, granted[ws.slot].sid);

      case CREDIT_EVENT:
        found := true;
        if FAULT = 4 then
          found := false;
          for p : pos_t do
            if p < st.count & st.listed[p] then
              if row[ws.line][phys(st.oldest, p)] = ws.slot then
                st.listed[p] := false;
                found := true;
              end;
            end;
          end;
          if found then
            flags[ws.slot].committed := true;
            st.busy := true;
            owed[ws.line] := true;
          end;
        end;
        if found then
          put_send(ws.slot, ws.line, true, replay.sid);
        end;
        undefine replay;
        replay.valid := false;
        replay.pending := false;

      case GRANT:
        assert is_free(grant.slot) "grant of a slot in use";
        if ws.age then
          release_slot(ws.slot, false, freed);
          if FAULT = 4 & replay.valid then
            if replay.slot = ws.slot then
              replay.valid := false;
            end;
          end;
          st.live[0] := false;
          st.listed[0] := false;
          pop(st, ws.line);
        end;
        if st.count = 0 then
          st.oldest_sid := grant.sid;
        else
          assert sid_add(st.oldest_sid, st.count) = grant.sid "grant SID out of sequence";
        end;
        row[ws.line][phys(st.oldest, st.count)] := grant.slot;
        st.live[st.count] := true;
        st.listed[st.count] := false;
        st.count := st.count + 1;
        flags[grant.slot].written := false;
        flags[grant.slot].sent := false;
        flags[grant.slot].released := false;
        flags[grant.slot].committed := false;
        slot_line[grant.slot] := ws.line;
        st.owned := st.owned + 1;
        undefine grant;
        grant.pending := false;
        grant.open := false;

      case RRC:
        held := false;
        if ws.match then
          fs := flags[ws.slot];
          held := (fs.written & fs.sent) | FAULT = 3;
        end;
        if held then
          if ws.nack then
            if !st.listed[ws.pos] & !fs.committed then
              st.listed[ws.pos] := true;
            end;
          else
            release_slot(ws.slot, true, freed);
            if FAULT = 4 & replay.valid then
              if replay.slot = ws.slot then
                replay.valid := false;
              end;
            end;
            st.live[ws.pos] := false;
            if !(FAULT = 2 & st.listed[ws.pos]) then
              st.listed[ws.pos] := false;
              if ws.pos != 0 then
                undefine row[ws.line][phys(st.oldest, ws.pos)];
              end;
            end;
            if ws.pos = 0 then
              pop(st, ws.line);
            end;
          end;
        end;

      case RELEASE:
        release_slot(ws.slot, false, freed);
        if FAULT = 4 & replay.valid then
          if replay.slot = ws.slot then
            replay.valid := false;
          end;
        end;
        st.live[0] := false;
        st.listed[0] := false;
        pop(st, ws.line);

      case COMMIT:
        assert !replay.valid & !replay.pending "second replay in the credit handshake";
        replay.valid := true;
        replay.pending := false;
        replay.line := ws.line;
        replay.slot := ws.slot;
        replay.sid := sid_add(st.oldest_sid, ws.pos);
        if FAULT != 4 then
          st.listed[ws.pos] := false;
          flags[ws.slot].committed := true;
          st.busy := true;
          owed[ws.line] := true;
        end;
        commit_next := (ws.line + 1) % LINES;
      end;

      if freed then
        st.owned := st.owned - 1;
        clear_slot(ws.slot);
      end;
      lines[ws.line] := st;
    end;

    -- read the line state and the window entry. Every event but a release
    -- or commit reads the write stage's line as the write stage leaves it.
    if FAULT != 7 then
      read_event(take, event, eline, eslot, next_stage);
    end;

    ----------------------------------------------------------------
    -- inputs taken in this cycle
    if take then
      switch event
      case SENT:
        for j : sent_index_t do
          if j + 1 < sent_count then
            sent_fifo[j] := sent_fifo[j + 1];
          else
            undefine sent_fifo[j];
          end;
        end;
        sent_count := sent_count - 1;
      case WRITTEN:
        for j : written_index_t do
          if j + 1 < written_count then
            written_fifo[j] := written_fifo[j + 1];
          else
            undefine written_fifo[j];
          end;
        end;
        written_count := written_count - 1;
      case CREDIT_EVENT:
        replay.pending := false;
      case GRANT:
        grant.pending := false;
      case RRC:
        undefine message;
        message.valid := false;
      else
      end;
    end;
    stage := next_stage;

    -- transmit engine finishes its oldest request
    if s then
      d := transmit[0];
      for j : transmit_index_t do
        if j < CREDIT then
          transmit[j] := transmit[j + 1];
        end;
      end;
      undefine transmit[CREDIT];
      transmit_count := transmit_count - 1;
      assert content_valid[d.slot] & content_line[d.slot] = d.line & content_sid[d.slot] = d.sid
        "data: slot holds another DTU";
      if d.replay then
        owed[d.line] := false;
        for j : transmit_index_t do
          if j < transmit_count & transmit[j].line = d.line then
            transmit[j].after_commit := false;
          end;
        end;
        for j : slot_t do
          if !isundefined(granted[j].line) then
            if granted[j].line = d.line then
              granted[j].after_commit := false;
            end;
          end;
        end;
        for j : slot_t do
          if false then
            granted[j].after_commit := false;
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
      -- the partition drains at once and returns the credit
      credit := credit + 1;
      sent_fifo[sent_count].slot := d.slot;
      sent_fifo[sent_count].line := d.line;
      sent_count := sent_count + 1;
    end;

    -- packer finishes its oldest DTU
    if w then
      d := packer[0];
      for j : packer_index_t do
        if j + 1 < SLOTS then
          packer[j] := packer[j + 1];
        end;
      end;
      undefine packer[SLOTS - 1];
      packer_count := packer_count - 1;
      content_valid[d.slot] := true;
      content_line[d.slot] := d.line;
      content_sid[d.slot] := d.sid;
      assert written_count < WRITTEN_DEPTH "written queue overflow";
      written_fifo[written_count].slot := d.slot;
      written_fifo[written_count].line := d.line;
      written_count := written_count + 1;
    end;

    -- arbiter reserves credit for the waiting replay
    if a then
      credit := credit - 1;
      replay.valid := false;
      replay.pending := true;
    end;

    -- arbiter grants a new DTU on the offered slot. A DTU that reached it
    -- before the line was enabled again keeps the old SIDs, and the next
    -- grant is the first of the activation.
    if g < LINES then
      assert !grant.open "grant while a grant is open";
      if stale[g] then
        sid := stale_sid[g];
        grant.first := stale_first[g];
        stale[g] := false;
        undefine stale_sid[g];
        undefine stale_first[g];
      else
        sid := next_sid[g];
        grant.first := fresh[g];
        fresh[g] := false;
        next_sid[g] := sid_next(next_sid[g]);
      end;
      credit := credit - 1;
      grant.pending := true;
      grant.open := true;
      grant.line := g;
      grant.sid := sid;
      grant.slot := free_slot;
      granted[free_slot].line := g;
      granted[free_slot].sid := sid;
      granted[free_slot].after_commit := owed_before[g] & owed[g];
      granted[free_slot].first := grant.first & RESTART;
      packer[packer_count].slot := free_slot;
      packer[packer_count].line := g;
      packer[packer_count].sid := sid;
      packer[packer_count].replay := false;
      packer[packer_count].after_commit := owed_before[g] & owed[g];
      packer_count := packer_count + 1;
      free_valid := false;
      undefine free_slot;
    elsif offer & !grant.pending then
      -- offered once the last grant has been taken
      free_valid := true;
      free_slot := offer_slot;
    end;

    -- RRC decoder presents its next message
    -- Line 0 sees NACKs only, line 1 both kinds
    if m < MAXSID then
      message.valid := true;
      message.nack := true;
      message.line := 0;
      message.sid := m + 1;
    elsif m < MESSAGES then
      message.valid := true;
      message.nack := (m - MAXSID) % 2 = 1;
      message.line := 1;
      message.sid := (m - MAXSID) / 2 + 1;
    end;

    for l : line_t do
      just_disabled[l] := false;
    end;
  end;
end;

-- Line disable and enable at the ring node, for the line with the wider
-- window. The line may be enabled again before it has drained, with or
-- without a DTU that reached the arbiter before the enable. That DTU keeps
-- the SID and first flag of the activation that it reached.
ruleset l : line_t; late : boolean do
  rule "disable"
    DISABLE & l = LINES - 1 & active[l] & !late
  ==>
  begin
    active[l] := false;
    just_disabled[l] := true;
    stale[l] := false;
    undefine stale_sid[l];
    undefine stale_first[l];
  end;

  rule "enable"
    !active[l] & (!late | STALE & RESTART) &
    (RESTART | lines[l].owned = 0 & !(grant.open & grant.line = l))
  ==>
  begin
    active[l] := true;
    stale[l] := late;
    if late then
      stale_sid[l] := next_sid[l];
      stale_first[l] := fresh[l];
    end;
    next_sid[l] := 1;
    fresh[l] := true;
    if !RESTART then
      expect_sid[l] := 1;
    end;
  end;
end;

-- The replay in the credit handshake will read its slot
function replay_reads(t : slot_t) : boolean;
begin
  if FAULT != 4 then
    return true;
  end;
  return exists p : pos_t do
    p < lines[replay.line].count & lines[replay.line].listed[p] &
    row[replay.line][phys(lines[replay.line].oldest, p)] = t
  end;
end;

-- Ownership
invariant "ownership: free slot still due"
  forall t : slot_t do
    (is_free(t) & !(grant.open & grant.slot = t)) ->
      (forall j : packer_index_t do j < packer_count -> packer[j].slot != t end) &
      (forall j : written_index_t do j < written_count -> written_fifo[j].slot != t end) &
      (forall j : sent_index_t do j < sent_count -> sent_fifo[j].slot != t end) &
      (forall j : transmit_index_t do j < transmit_count -> transmit[j].slot != t end) &
      !(send.valid & send.slot = t) &
      !((replay.valid | replay.pending) & replay.slot = t & replay_reads(t)) &
      (forall l : line_t do forall p : pos_t do
         (p < lines[l].count & (lines[l].live[p] | lines[l].listed[p])) ->
           row[l][phys(lines[l].oldest, p)] != t
       end end)
  end;

invariant "ownership: slot in two windows"
  forall l : line_t do forall p : pos_t do forall m : line_t do forall q : pos_t do
    (p < lines[l].count & q < lines[m].count & lines[l].live[p] & lines[m].live[q] & !(l = m & p = q)) ->
      row[l][phys(lines[l].oldest, p)] != row[m][phys(lines[m].oldest, q)]
  end end end end;

invariant "ownership: oldest entry released"
  forall l : line_t do lines[l].count > 0 -> lines[l].live[0] end;

invariant "ownership: owned count"
  forall l : line_t do
    lines[l].owned = (sum_owned(l))
  end;

-- Credit
invariant "credit conservation"
  credit + packer_count + written_count + transmit_count +
  (replay.pending ? 1 : 0) + (send.valid ? 1 : 0) +
  ((stage.valid & (stage.event = WRITTEN | stage.event = CREDIT_EVENT)) ? 1 : 0) = CREDIT;

-- Progress
liveness "quiet"
  !PROGRESS |
  packer_count = 0 & written_count = 0 & sent_count = 0 & transmit_count = 0 &
  !replay.valid & !replay.pending & !stage.valid & !send.valid & !grant.open &
  (forall l : line_t do !lines[l].busy end);
