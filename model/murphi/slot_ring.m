-- Slot ring message model

const
  LANES: 2;
  RING: 3;
  WORDS: 1;          -- data words per lane and slot
  SLOTNUM: 2;        -- slot numbers modulo this, enough for parity and one skip
  LANE_DEPTH: 1;
  REPLAY_DEPTH: 1;
  REPORT_DEPTH: 1;
  BURST: 2;
  STALE: SLOTNUM * LANES;  -- data value of a word that was never written
  RADIO_FAULTS: 1;   -- radio and receiver faults in one run
  RESETS: 0;         -- clk_core and clk_rpt resets in one run
  CHANGES: 1;        -- host mode changes in one run

type
  lane_t: 0..LANES-1;
  entry_t: 0..RING-1;
  count_t: 0..RING;
  slotnum_t: 0..SLOTNUM-1;
  value_t: 0..SLOTNUM * LANES;
  word_t: 0..WORDS;
  pos_t: 0..LANES*WORDS;

  kind_t: enum { K_SOF, K_DATA, K_EOF, K_ABORT };
  lane_msg_t: record kind: kind_t; value: value_t; good: boolean; after_skip: boolean; end;
  lane_fifo_t: record count: 0..LANE_DEPTH; item: array [0..LANE_DEPTH-1] of lane_msg_t; end;

  radio_pos_t: enum { R_SOF, R_DATA, R_EOF, R_DONE };
  lane_state_t: enum { L_IDLE, L_FRAME, L_DONE };
  entry_state_t: enum { E_FREE, E_WRITING, E_STORED, E_REPLAYED };
  mode_t: enum { M_STREAM, M_BURST };

  meta_t: record slot: slotnum_t; damaged: boolean; gap: boolean; end;

  replay_msg_t: record hdr: boolean; ring: entry_t; slot: slotnum_t;
                damaged: boolean; replayed: boolean; value: value_t; stale: boolean; end;
  replay_fifo_t: record count: 0..REPLAY_DEPTH; item: array [0..REPLAY_DEPTH-1] of replay_msg_t; end;
  report_fifo_t: record count: 0..REPORT_DEPTH; item: array [0..REPORT_DEPTH-1] of entry_t; end;

  replay_state_t: enum { P_IDLE, P_HDR, P_DATA };
  core_state_t: enum { C_HUNT, C_SLOT };
  link_state_t: enum { N_IDLE, N_REQ };

var
  -- radio and receiver
  radio_up: boolean;
  radio_slot: slotnum_t;
  radio_pos: array [lane_t] of radio_pos_t;
  radio_idx: array [lane_t] of word_t;
  radio_sent_sof: boolean;
  radio_skipped: boolean;
  clock_lost: boolean;
  lane_fifo: array [lane_t] of lane_fifo_t;

  -- host mode control
  host_mode: mode_t;
  host_arm: boolean;

  -- bridge writer
  open: boolean;
  store: boolean;
  cur_slot: slotnum_t;
  cur_damaged: boolean;
  lane_state: array [lane_t] of lane_state_t;
  lane_word: array [lane_t] of word_t;
  last_sof: slotnum_t;
  gap_pending: boolean;
  burst_left: 0..BURST;

  -- ring bookkeeping: the write entry is release + stored, the next replay entry release + replayed
  release: entry_t;
  stored: count_t;
  replayed: count_t;
  mark: count_t;
  entry_state: array [entry_t] of entry_state_t;
  meta: array [entry_t] of meta_t;
  mem: array [entry_t] of array [lane_t] of array [0..WORDS-1] of value_t;

  -- replay engine
  replay_state: replay_state_t;
  replay_pos: pos_t;
  replay_fifo: replay_fifo_t;

  -- core
  core_reset: boolean;
  replay_hold: boolean;
  core_state: core_state_t;
  core_ring: entry_t;
  core_slot: slotnum_t;
  core_damaged: boolean;
  core_pos: pos_t;
  report_fifo: report_fifo_t;

  -- report link and release handshake
  link_state: link_state_t;
  rel_req: boolean;
  rel_index: entry_t;
  rel_ack: boolean;
  release_errors: 0..1;

  -- event budget
  faults: 0..RADIO_FAULTS;
  resets: 0..RESETS;
  changes: 0..CHANGES;

  -- checker state
  ghost_missed: boolean;
  ghost_consumed: array [entry_t] of boolean;
  ghost_replayed: array [entry_t] of boolean;
  ghost_core_reset: boolean;
  core_stale: boolean;
  ghost_frame: array [entry_t] of array [lane_t] of slotnum_t;  -- SOF number each lane joined with
  radio_gen: boolean;           -- toggles with every radio slot
  radio_fault_here: boolean;    -- a fault hit the radio's current slot
  radio_fault_before: boolean;  -- a fault hit the radio's previous slot
  open_gen: boolean;            -- radio_gen when the open slot was opened

-- ring arithmetic
function ring_add(e: entry_t; n: count_t): entry_t;
begin
  return (e + n) % RING;
end;

function ring_dist(first: entry_t; last: entry_t): count_t;
begin
  return (last + RING - first) % RING;
end;

function write_entry(): entry_t;
begin
  return ring_add(release, stored);
end;

function replay_entry(): entry_t;
begin
  return ring_add(release, replayed);
end;

function max_count(a: count_t; b: count_t): count_t;
begin
  if a > b then return a; else return b; end;
end;

-- some lane has ended its frame in the open slot
function slot_ended(): boolean;
begin
  return exists k: lane_t do lane_state[k] = L_DONE end;
end;

-- a lane in its frame whose end word has reached its FIFO
function end_held(): boolean;
begin
  return exists k: lane_t do
    lane_state[k] = L_FRAME & exists i: 0..LANE_DEPTH-1 do i < lane_fifo[k].count & lane_fifo[k].item[i].kind != K_DATA end
  end;
end;

-- a radio or receiver fault hit the radio's current slot
procedure radio_fault();
begin
  faults := faults + 1;
  radio_fault_here := true;
end;

-- fifo helpers
procedure lane_push(l: lane_t; k: kind_t; v: value_t; g: boolean);
begin
  assert lane_fifo[l].count < LANE_DEPTH "lane fifo overflow";
  lane_fifo[l].item[lane_fifo[l].count].kind := k;
  lane_fifo[l].item[lane_fifo[l].count].value := v;
  lane_fifo[l].item[lane_fifo[l].count].good := g;
  if k = K_SOF then
    lane_fifo[l].item[lane_fifo[l].count].after_skip := radio_skipped;
  end;
  lane_fifo[l].count := lane_fifo[l].count + 1;
end;

procedure lane_pop(l: lane_t);
begin
  for i := 0 to LANE_DEPTH - 1 do
    if i + 1 < lane_fifo[l].count then lane_fifo[l].item[i] := lane_fifo[l].item[i + 1]; end;
  end;
  undefine lane_fifo[l].item[lane_fifo[l].count - 1];
  lane_fifo[l].count := lane_fifo[l].count - 1;
end;

procedure lane_flush(l: lane_t);
begin
  undefine lane_fifo[l].item;
  lane_fifo[l].count := 0;
end;

procedure replay_push(m: replay_msg_t);
begin
  assert replay_fifo.count < REPLAY_DEPTH "replay fifo overflow";
  replay_fifo.item[replay_fifo.count] := m;
  replay_fifo.count := replay_fifo.count + 1;
end;

procedure replay_pop();
begin
  for i := 0 to REPLAY_DEPTH - 1 do
    if i + 1 < replay_fifo.count then replay_fifo.item[i] := replay_fifo.item[i + 1]; end;
  end;
  undefine replay_fifo.item[replay_fifo.count - 1];
  replay_fifo.count := replay_fifo.count - 1;
end;

procedure report_pop();
begin
  for i := 0 to REPORT_DEPTH - 1 do
    if i + 1 < report_fifo.count then report_fifo.item[i] := report_fifo.item[i + 1]; end;
  end;
  undefine report_fifo.item[report_fifo.count - 1];
  report_fifo.count := report_fifo.count - 1;
end;

-- checker: what the core and the replay fifo hold of a released entry is a repeat
procedure mark_stale(e: entry_t);
begin
  if core_state = C_SLOT then
    if core_ring = e then core_stale := true; end;
  end;
  for i := 0 to REPLAY_DEPTH - 1 do
    if i < replay_fifo.count then
      if replay_fifo.item[i].hdr then
        if replay_fifo.item[i].ring = e then replay_fifo.item[i].stale := true; end;
      end;
    end;
  end;
end;

-- close the slot in progress
procedure close_slot(damaged: boolean);
var e: entry_t; hit: boolean;
begin
  if radio_gen = open_gen then hit := radio_fault_here; else hit := radio_fault_before; end;
  assert hit | !(cur_damaged | damaged) "slot damaged without a fault in its radio slot";
  if store then
    e := write_entry();
    assert entry_state[e] = E_WRITING "closing an entry that is not being written";
    meta[e].damaged := cur_damaged | damaged;
    entry_state[e] := E_STORED;
    stored := stored + 1;
  end;
  open := false;
  store := false;
  undefine cur_slot;
  cur_damaged := false;
  undefine open_gen;
  for l: lane_t do
    lane_state[l] := L_IDLE;
    undefine lane_word[l];
  end;
end;

-- open a slot on the first SOF, with the mode in effect now
procedure open_slot(s: slotnum_t);
var want: boolean; e: entry_t;
begin
  if !isundefined(last_sof) & s != (last_sof + 1) % SLOTNUM then
    gap_pending := true;
  end;
  last_sof := s;

  want := false;
  if host_mode = M_STREAM then
    want := (s % 2 = 0);
  else
    if burst_left > 0 then
      want := true;
      burst_left := burst_left - 1;
    elsif host_arm then
      want := true;
      burst_left := BURST - 1;
      host_arm := false;
    end;
  end;

  open := true;
  open_gen := radio_gen;
  cur_slot := s;
  cur_damaged := false;
  store := false;
  if want then
    if stored < RING then
      e := write_entry();
      assert entry_state[e] = E_FREE "allocating an entry that is not free";
      entry_state[e] := E_WRITING;
      meta[e].slot := s;
      meta[e].gap := gap_pending;
      assert !ghost_missed | gap_pending "missed slot without gap flag";
      ghost_missed := false;
      gap_pending := false;
      ghost_consumed[e] := false;
      ghost_replayed[e] := false;
      undefine ghost_frame[e];
      store := true;
    else
      gap_pending := true;
      ghost_missed := true;
    end;
  end;
end;

-- release every entry up to index, or count an index outside the occupied range
procedure do_release(index: entry_t);
var n: count_t;
begin
  if ring_dist(release, index) < max_count(replayed, mark) then
    n := ring_dist(release, index) + 1;
    for i := 0 to RING - 1 do
      if i < n then
        assert entry_state[ring_add(release, i)] = E_STORED | entry_state[ring_add(release, i)] = E_REPLAYED
          "release of an entry that is not stored";
        assert ghost_consumed[ring_add(release, i)] "release of a slot that the core never finished";
        entry_state[ring_add(release, i)] := E_FREE;
        mark_stale(ring_add(release, i));
        undefine meta[ring_add(release, i)];
        undefine mem[ring_add(release, i)];
        undefine ghost_frame[ring_add(release, i)];
      end;
    end;
    -- stop a replay that reads a released entry
    if replay_state != P_IDLE & replayed <= n then
      replay_state := P_IDLE;
      undefine replay_pos;
    end;
    release := ring_add(release, n);
    stored := stored - n;
    if replayed > n then replayed := replayed - n; else replayed := 0; end;
    if mark > n then mark := mark - n; else mark := 0; end;
  else
    release_errors := 1;
  end;
end;

startstate "reset"
begin
  radio_up := true;
  radio_slot := 0;
  radio_sent_sof := false;
  radio_skipped := false;
  clock_lost := false;
  for l: lane_t do
    radio_pos[l] := R_SOF;
    undefine radio_idx[l];
    lane_flush(l);
    lane_state[l] := L_IDLE;
    undefine lane_word[l];
  end;
  host_mode := M_STREAM;
  host_arm := false;
  open := false;
  store := false;
  undefine cur_slot;
  cur_damaged := false;
  undefine last_sof;
  gap_pending := false;
  burst_left := 0;
  release := 0;
  stored := 0;
  replayed := 0;
  mark := 0;
  for e: entry_t do
    entry_state[e] := E_FREE;
    undefine meta[e];
    undefine mem[e];
    ghost_consumed[e] := false;
    ghost_replayed[e] := false;
  end;
  undefine core_stale;
  replay_state := P_IDLE;
  undefine replay_pos;
  replay_fifo.count := 0;
  undefine replay_fifo.item;
  core_reset := false;
  replay_hold := false;
  core_state := C_HUNT;
  undefine core_ring;
  undefine core_slot;
  undefine core_damaged;
  undefine core_stale;
  undefine core_pos;
  report_fifo.count := 0;
  undefine report_fifo.item;
  link_state := N_IDLE;
  rel_req := false;
  undefine rel_index;
  rel_ack := false;
  release_errors := 0;
  ghost_missed := false;
  ghost_core_reset := false;
  undefine ghost_frame;
  radio_gen := false;
  radio_fault_here := false;
  radio_fault_before := false;
  undefine open_gen;
  faults := 0;
  resets := 0;
  changes := 0;
end;

------------------------------------------------------------------------------
-- radio and receiver

ruleset l: lane_t do
  rule "radio sends SOF"
    radio_up & radio_pos[l] = R_SOF & lane_fifo[l].count < LANE_DEPTH
  ==>
  begin
    lane_push(l, K_SOF, radio_slot, true);
    radio_sent_sof := true;
    radio_pos[l] := R_DATA;
    radio_idx[l] := 0;
  end;

  rule "radio lane without lock skips its frame"
    radio_up & radio_pos[l] = R_SOF & faults < RADIO_FAULTS
  ==>
  begin
    radio_fault();
    radio_pos[l] := R_DONE;
  end;

  rule "radio sends data"
    radio_up & radio_pos[l] = R_DATA & lane_fifo[l].count < LANE_DEPTH
  ==>
  begin
    lane_push(l, K_DATA, radio_slot * LANES + l, true);
    radio_idx[l] := radio_idx[l] + 1;
    if radio_idx[l] = WORDS then
      radio_pos[l] := R_EOF;
      undefine radio_idx[l];
    end;
  end;

  -- A frame is far longer than the lane skew and a slot starts only once the
  -- writer has taken the one before, so the writer takes every lane's SOF
  -- before any lane's EOF. The close rule depends on it.
  ruleset good: boolean do
    rule "radio sends EOF"
      radio_up & radio_pos[l] = R_EOF & lane_fifo[l].count < LANE_DEPTH & (good | faults < RADIO_FAULTS) &
      forall k: lane_t do radio_pos[k] != R_SOF & !(lane_fifo[k].count > 0 & lane_fifo[k].item[0].kind = K_SOF) end
    ==>
    begin
      if !good then radio_fault(); end;
      lane_push(l, K_EOF, radio_slot, good);
      radio_pos[l] := R_DONE;
    end;
  end;

  rule "receiver aborts a frame"
    radio_up & radio_pos[l] = R_DATA & lane_fifo[l].count < LANE_DEPTH & faults < RADIO_FAULTS
  ==>
  begin
    radio_fault();
    lane_push(l, K_ABORT, radio_slot, false);
    radio_pos[l] := R_DONE;
    undefine radio_idx[l];
  end;
end;

-- The idle blocks of the 0.5 ms slot last far longer than the bridge takes to
-- store a frame's last words, so a slot starts only once the bridge has taken
-- every word of the one before.
ruleset skip: 1..2 do
  rule "radio starts the next slot"
    radio_up & forall l: lane_t do radio_pos[l] = R_DONE & lane_fifo[l].count = 0 end &
    (skip = 1 | faults < RADIO_FAULTS)
  ==>
  begin
    radio_fault_before := radio_fault_here;
    radio_fault_here := false;
    radio_gen := !radio_gen;
    if skip = 2 then faults := faults + 1; end;
    radio_skipped := skip = 2 | !radio_sent_sof;
    radio_slot := (radio_slot + skip) % SLOTNUM;
    radio_sent_sof := false;
    for l: lane_t do radio_pos[l] := R_SOF; end;
  end;
end;

rule "radio clock lost"
  radio_up & faults < RADIO_FAULTS
==>
begin
  radio_fault();
  radio_up := false;
  clock_lost := true;
  for l: lane_t do
    radio_pos[l] := R_DONE;
    undefine radio_idx[l];
  end;
end;

-- the relock sequencer holds clk_fh in reset, which empties the lane fifos
rule "relock empties lane fifos"
  !radio_up & exists l: lane_t do lane_fifo[l].count > 0 end
==>
begin
  for l: lane_t do lane_flush(l); end;
end;

ruleset skip: 1..2 do
  rule "radio clock returns"
    !radio_up & !open & forall l: lane_t do lane_fifo[l].count = 0 end
  ==>
  begin
    radio_fault_before := radio_fault_here;
    radio_fault_here := false;
    radio_gen := !radio_gen;
    radio_up := true;
    clock_lost := false;
    radio_skipped := skip = 2 | !radio_sent_sof;
    radio_slot := (radio_slot + skip) % SLOTNUM;
    radio_sent_sof := false;
    for l: lane_t do radio_pos[l] := R_SOF; end;
  end;
end;

-- The bridge sees a clk_fh reset like a clock loss (fh_down in prach_top).
rule "host resets clk_fh"
  radio_up & faults < RADIO_FAULTS
==>
begin
  radio_fault();
  radio_up := false;
  clock_lost := true;
  for l: lane_t do
    lane_flush(l);
    radio_pos[l] := R_DONE;
    undefine radio_idx[l];
  end;
end;

------------------------------------------------------------------------------
-- host mode control

rule "host selects streaming"
  host_mode != M_STREAM & changes < CHANGES
==>
begin
  changes := changes + 1;
  host_mode := M_STREAM;
  host_arm := false;
end;

rule "host selects burst and arms it"
  !(host_mode = M_BURST & (host_arm | burst_left > 0)) & changes < CHANGES
==>
begin
  changes := changes + 1;
  host_mode := M_BURST;
  if burst_left = 0 then host_arm := true; end;
end;

------------------------------------------------------------------------------
-- bridge writer

-- A slot whose lanes have all ended starts to close in the next cycle, long
-- before a clock loss is seen, so it closes whole.
rule "bridge closes the slot on radio clock loss"
  clock_lost & open & !forall l: lane_t do lane_state[l] = L_DONE end
==>
begin
  close_slot(true);
end;

ruleset l: lane_t do
  rule "bridge takes a lane word"
    lane_fifo[l].count > 0 & !clock_lost
  ==>
  var m: lane_msg_t;
  begin
    m := lane_fifo[l].item[0];
    switch m.kind
    case K_SOF:
      if !open then
        lane_pop(l);
        -- a skip is seen once a previous SOF is known, and unless the numbers wrap
        if m.after_skip & !isundefined(last_sof) & m.value != (last_sof + 1) % SLOTNUM then
          ghost_missed := true;
        end;
        open_slot(m.value);
        if store then ghost_frame[write_entry()][l] := m.value; end;
        lane_state[l] := L_FRAME;
        lane_word[l] := 0;
      elsif lane_state[l] = L_IDLE & !slot_ended() & !end_held() then
        -- a lane joins until the first lane has ended its frame or holds its end word
        lane_pop(l);
        if m.value != cur_slot then cur_damaged := true; end;
        if store then ghost_frame[write_entry()][l] := m.value; end;
        lane_state[l] := L_FRAME;
        lane_word[l] := 0;
      elsif lane_state[l] = L_FRAME then
        -- a new frame without EOF ends this lane's frame, the SOF stays
        cur_damaged := true;
        lane_state[l] := L_DONE;
      elsif forall k: lane_t do lane_state[k] = L_DONE end then
        -- a complete slot closes first, undamaged
      elsif exists k: lane_t do lane_state[k] = L_FRAME & lane_fifo[k].count > 0 end then
        -- wait for a lane in its frame that still has a word
      else
        -- the SOF belongs to the next slot and stays, so the lanes that never
        -- joined are missing from this one
        close_slot(true);
      end;
    case K_DATA:
      lane_pop(l);
      if open & lane_state[l] = L_FRAME then
        if lane_word[l] < WORDS then
          if store then
            assert entry_state[write_entry()] = E_WRITING "write to an entry that is not being written";
            mem[write_entry()][l][lane_word[l]] := m.value;
          end;
          lane_word[l] := lane_word[l] + 1;
        else
          cur_damaged := true;
        end;
      end;
    case K_EOF:
      lane_pop(l);
      if open & lane_state[l] = L_FRAME then
        if !m.good | lane_word[l] != WORDS then cur_damaged := true; end;
        lane_state[l] := L_DONE;
      end;
    case K_ABORT:
      lane_pop(l);
      if open & lane_state[l] = L_FRAME then
        cur_damaged := true;
        lane_state[l] := L_DONE;
      end;
    else
      error "unexpected lane word";
    end;
  end;
end;

rule "bridge stores a complete slot"
  open & forall l: lane_t do lane_state[l] = L_DONE end
==>
begin
  close_slot(false);
end;

------------------------------------------------------------------------------
-- replay

rule "bridge stops replay on a core reset"
  core_reset & !replay_hold
==>
begin
  replay_state := P_IDLE;
  undefine replay_pos;
  replay_hold := true;
end;

-- Rewind only once the report link is quiet, so that a release of a record sent
-- before the reset cannot arrive after the entry has been replayed again.
rule "bridge rewinds after the quiet time"
  replay_hold & !core_reset & link_state = N_IDLE & !rel_req & !rel_ack
==>
begin
  if replayed > mark then mark := replayed; end;
  for i := 0 to RING - 1 do
    if i < replayed then
      assert entry_state[ring_add(release, i)] = E_REPLAYED "rewinding an entry that was not replayed";
      entry_state[ring_add(release, i)] := E_STORED;
    end;
  end;
  replayed := 0;
  replay_hold := false;
end;

rule "bridge sends a slot header"
  !core_reset & !replay_hold & replay_state = P_IDLE & replayed < stored & replay_fifo.count < REPLAY_DEPTH
==>
var m: replay_msg_t; e: entry_t;
begin
  e := replay_entry();
  assert entry_state[e] = E_STORED "replay of an entry that is not stored";
  m.hdr := true;
  m.ring := e;
  m.slot := meta[e].slot;
  m.damaged := meta[e].damaged;
  m.replayed := replayed < mark;
  m.stale := false;
  undefine m.value;
  assert m.replayed = ghost_replayed[e] "replayed flag differs from the entry's history";
  replay_push(m);
  ghost_replayed[e] := true;
  entry_state[e] := E_REPLAYED;
  replayed := replayed + 1;
  replay_state := P_DATA;
  replay_pos := 0;
end;

rule "bridge sends a slot word"
  !core_reset & !replay_hold & replay_state = P_DATA & replay_fifo.count < REPLAY_DEPTH
==>
var m: replay_msg_t; e: entry_t; l: lane_t; w: 0..WORDS-1;
begin
  e := ring_add(release, replayed - 1);
  assert entry_state[e] = E_REPLAYED "replay read of an entry that is not being replayed";
  l := replay_pos / WORDS;
  w := replay_pos % WORDS;
  m.hdr := false;
  undefine m.ring;
  undefine m.slot;
  undefine m.damaged;
  undefine m.replayed;
  undefine m.stale;
  if isundefined(mem[e][l][w]) then m.value := STALE; else m.value := mem[e][l][w]; end;
  replay_push(m);
  replay_pos := replay_pos + 1;
  if replay_pos = LANES * WORDS then
    replay_state := P_IDLE;
    undefine replay_pos;
  end;
end;

------------------------------------------------------------------------------
-- core

rule "core takes a replay entry"
  !core_reset & replay_fifo.count > 0 & !(core_state = C_SLOT & core_pos = LANES * WORDS)
==>
var m: replay_msg_t;
begin
  m := replay_fifo.item[0];
  replay_pop();
  if m.hdr then
    -- a header aborts the slot in progress
    core_state := C_SLOT;
    core_ring := m.ring;
    core_slot := m.slot;
    core_damaged := m.damaged;
    core_stale := m.stale;
    core_pos := 0;
  elsif core_state = C_SLOT then
    assert core_damaged | m.value = core_slot * LANES + core_pos / WORDS "replayed word differs from the word written";
    -- a damaged slot holds, per lane, the frame that the lane joined with or stale words
    if core_damaged & !core_stale & m.value != STALE then
      assert !isundefined(ghost_frame[core_ring][core_pos / WORDS]) "word of a damaged slot from a lane that never joined";
      assert m.value = ghost_frame[core_ring][core_pos / WORDS] * LANES + core_pos / WORDS
        "word of a damaged slot from another frame";
    end;
    core_pos := core_pos + 1;
  end;
end;

rule "core writes the SLOT record"
  !core_reset & core_state = C_SLOT & core_pos = LANES * WORDS & report_fifo.count < REPORT_DEPTH
==>
begin
  -- a slot released while the core still held it is a repeat, not this entry's content
  if !core_stale then
    for i := 0 to RING - 1 do
      if i < ring_dist(release, core_ring) then
        assert ghost_consumed[ring_add(release, i)] "slot finished ahead of an older unfinished slot";
      end;
    end;
    ghost_consumed[core_ring] := true;
  end;
  report_fifo.item[report_fifo.count] := core_ring;
  report_fifo.count := report_fifo.count + 1;
  core_state := C_HUNT;
  undefine core_ring;
  undefine core_slot;
  undefine core_damaged;
  undefine core_stale;
  undefine core_pos;
end;

-- a clk_core reset also resets the replay and report fifos on both sides
rule "core reset asserted"
  !core_reset & resets < RESETS
==>
begin
  resets := resets + 1;
  core_reset := true;
  ghost_core_reset := true;
  core_state := C_HUNT;
  undefine core_ring;
  undefine core_slot;
  undefine core_damaged;
  undefine core_stale;
  undefine core_pos;
  replay_fifo.count := 0;
  undefine replay_fifo.item;
  report_fifo.count := 0;
  undefine report_fifo.item;
end;

rule "core reset released"
  core_reset & replay_hold
==>
begin
  core_reset := false;
end;

------------------------------------------------------------------------------
-- report link and release handshake

rule "link sends a SLOT record and requests its release"
  link_state = N_IDLE & report_fifo.count > 0 & !rel_req & !rel_ack
==>
begin
  rel_index := report_fifo.item[0];
  report_pop();
  rel_req := true;
  link_state := N_REQ;
end;

rule "link drops the request"
  link_state = N_REQ & rel_ack
==>
begin
  rel_req := false;
  undefine rel_index;
  link_state := N_IDLE;
end;

rule "bridge releases"
  rel_req & !rel_ack
==>
begin
  do_release(rel_index);
  rel_ack := true;
end;

rule "bridge drops the acknowledge"
  !rel_req & rel_ack
==>
begin
  rel_ack := false;
end;

rule "clk_rpt reset"
  (link_state != N_IDLE | report_fifo.count > 0) & resets < RESETS
==>
begin
  resets := resets + 1;
  link_state := N_IDLE;
  rel_req := false;
  undefine rel_index;
  report_fifo.count := 0;
  undefine report_fifo.item;
end;

------------------------------------------------------------------------------
-- properties

invariant "pointers inside the ring"
  replayed <= stored & stored <= RING & mark <= stored &
  (replay_state != P_IDLE -> replayed > 0);

invariant "entry states follow the pointers"
  forall i: 0..RING-1 do
    (i < replayed -> entry_state[ring_add(release, i)] = E_REPLAYED) &
    (i >= replayed & i < stored -> entry_state[ring_add(release, i)] = E_STORED) &
    (i = stored & open & store -> entry_state[ring_add(release, i)] = E_WRITING) &
    (i >= stored & !(i = stored & open & store) -> entry_state[ring_add(release, i)] = E_FREE)
  end;

invariant "the writing entry exists only while a stored slot is open"
  (exists e: entry_t do entry_state[e] = E_WRITING end) -> (open & store);

invariant "release errors only follow a core reset"
  release_errors = 1 -> ghost_core_reset;

-- The ring can always drain. Only make model-murphi-liveness checks it,
-- because rumur's liveness passes triple the run time.
-- liveness "the ring can drain" stored = 0;
