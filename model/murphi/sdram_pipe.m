-- SDRAM controller pipeline model

const
  RING: 3;
  BURSTS: 2;         -- bursts per ring entry, one word each
  LAT: 2;            -- read command to replay push, CAS latency and capture
  FIFO: 3;           -- replay fifo entries
  QUIET: 2;          -- cycles without release traffic before a rewind
  BUSY: 3;           -- activate, read or write, precharge

type
  entry_t: 0..RING-1;
  count_t: 0..RING;
  burst_t: 0..BURSTS;
  job_t: enum { J_NONE, J_WRITE, J_READ };
  word_t: record valid: boolean; hdr: boolean; entry: entry_t; burst: 0..BURSTS-1; gen: boolean; end;

var
  -- ring registers
  release: entry_t;
  stored: count_t;
  replayed: count_t;
  mark: count_t;
  writing: boolean;
  write_burst: burst_t;
  replay_burst: burst_t;       -- next burst of the replay entry, BURSTS when none started
  gen: array [entry_t] of boolean;

  -- SDRAM contents: generation of the entry that wrote the word
  mem: array [entry_t] of array [0..BURSTS-1] of boolean;

  -- command engine and read return pipeline
  job: job_t;
  job_entry: entry_t;
  job_burst: 0..BURSTS-1;
  job_left: 0..BUSY;
  job_stored: boolean;         -- registered occupancy test of the entry being read
  pipe: array [0..LAT-1] of word_t;
  inflight: 0..LAT;

  -- replay fifo and its consumer
  fifo_count: 0..FIFO;
  fifo: array [0..FIFO-1] of word_t;
  core_entry: entry_t;
  core_gen: boolean;
  core_burst: burst_t;

  -- core reset and release
  core_reset: boolean;
  hold: boolean;
  quiet: 0..QUIET;
  rel_valid: boolean;
  rel_index: entry_t;

function ring_add(e: entry_t; n: count_t): entry_t;
begin
  return (e + n) % RING;
end;

function ring_dist(first: entry_t; last: entry_t): count_t;
begin
  return (last + RING - first) % RING;
end;

function max_count(a: count_t; b: count_t): count_t;
begin
  if a > b then return a; else return b; end;
end;

procedure fifo_push(w: word_t);
begin
  assert fifo_count < FIFO "replay fifo overflow";
  fifo[fifo_count] := w;
  fifo_count := fifo_count + 1;
end;

procedure fifo_pop();
begin
  for i := 0 to FIFO - 1 do
    if i + 1 < fifo_count then fifo[i] := fifo[i + 1]; end;
  end;
  undefine fifo[fifo_count - 1];
  fifo_count := fifo_count - 1;
end;

startstate "reset"
begin
  release := 0;
  stored := 0;
  replayed := 0;
  mark := 0;
  writing := false;
  undefine write_burst;
  replay_burst := BURSTS;
  for e: entry_t do
    gen[e] := false;
    undefine mem[e];
  end;
  job := J_NONE;
  undefine job_entry;
  undefine job_burst;
  job_left := 0;
  undefine job_stored;
  for i: 0..LAT-1 do
    pipe[i].valid := false;
    undefine pipe[i].hdr;
    undefine pipe[i].entry;
    undefine pipe[i].burst;
    undefine pipe[i].gen;
  end;
  inflight := 0;
  fifo_count := 0;
  undefine fifo;
  undefine core_entry;
  undefine core_gen;
  undefine core_burst;
  core_reset := false;
  hold := false;
  quiet := 0;
  rel_valid := false;
  undefine rel_index;
end;

-- One rule is one clk_sdram cycle. The rule parameters are the inputs of the cycle.
ruleset rel_in: 0..RING; reset_in: boolean; pop_in: boolean; lane_ready: boolean; sof_in: boolean do
rule "clock"
  -- releases come only in four-phase order, at most one in flight
  !(rel_in < RING & rel_valid)
==>
var
  start: job_t;
  start_entry: entry_t;
  start_burst: 0..BURSTS-1;
  send_header: boolean;
  advance: 0..1;
  closed: 0..1;
  top: word_t;
  fifo_seen: 0..FIFO;
  inflight_seen: 0..LAT;
begin
  -- the scheduler sees the fifo count and the reservation as registered
  fifo_seen := fifo_count;
  inflight_seen := inflight;

  -- pop the replay fifo on the core side
  if pop_in & fifo_count > 0 & !core_reset then
    top := fifo[0];
    fifo_pop();
    if top.hdr then
      core_entry := top.entry;
      core_gen := top.gen;
      core_burst := 0;
    elsif !isundefined(core_entry) then
      if core_burst < BURSTS then
        assert top.entry = core_entry & top.burst = core_burst "replay words out of order";
        -- a word of a released entry may follow its header, the core drops that slot later
        if gen[core_entry] = core_gen & ring_dist(release, core_entry) < stored then
          assert top.gen = core_gen "replayed word was written by another slot";
        end;
        core_burst := core_burst + 1;
      end;
    end;
  end;

  -- push the oldest read word, or drop it while the core is held
  if pipe[LAT-1].valid then
    if !hold & !core_reset then
      fifo_push(pipe[LAT-1]);
    end;
    inflight := inflight - 1;
  end;
  for i := LAT - 1 to 1 by -1 do pipe[i] := pipe[i - 1]; end;
  pipe[0].valid := false;
  undefine pipe[0].hdr;
  undefine pipe[0].entry;
  undefine pipe[0].burst;
  undefine pipe[0].gen;

  -- run the command engine, the column command goes out on its second cycle
  if job != J_NONE then
    if job_left = BUSY - 1 then
      if job = J_WRITE then
        assert writing & job_entry = ring_add(release, stored) "write to an entry that is not being written";
        mem[job_entry][job_burst] := gen[job_entry];
      elsif !job_stored then
        -- the entry was released after scheduling, so the read becomes a NOP
        inflight := inflight - 1;
      else
        assert ring_dist(release, job_entry) < stored "read of a free entry";
        pipe[0].valid := true;
        pipe[0].hdr := false;
        pipe[0].entry := job_entry;
        pipe[0].burst := job_burst;
        pipe[0].gen := mem[job_entry][job_burst];
      end;
    end;
    job_left := job_left - 1;
    if job_left = 0 then
      job := J_NONE;
      undefine job_entry;
      undefine job_burst;
      undefine job_stored;
    end;
  end;

  -- schedule from the registers of this cycle, writes first
  start := J_NONE;
  send_header := false;
  advance := 0;
  if job = J_NONE then
    if writing & lane_ready & write_burst < BURSTS then
      start := J_WRITE;
      start_entry := ring_add(release, stored);
      start_burst := write_burst;
    elsif !hold & !core_reset & replay_burst < BURSTS
          & fifo_seen + inflight_seen + 1 <= FIFO & !rel_valid then
      -- no read starts while a release walks the ring
      start := J_READ;
      start_entry := ring_add(release, replayed - 1);
      start_burst := replay_burst;
    elsif !hold & !core_reset & replay_burst = BURSTS & replayed < stored
          & inflight_seen = 0 & fifo_seen < FIFO & !rel_valid then
      -- the header waits for the last read of the previous entry
      send_header := true;
    end;
  end;
  if start != J_NONE then
    job := start;
    job_entry := start_entry;
    job_burst := start_burst;
    job_left := BUSY;
    if start = J_READ then
      inflight := inflight + 1;
      replay_burst := replay_burst + 1;
    else
      write_burst := write_burst + 1;
    end;
  end;
  if send_header then
    top.valid := true;
    top.hdr := true;
    top.entry := ring_add(release, replayed);
    undefine top.burst;
    top.gen := gen[ring_add(release, replayed)];
    fifo_push(top);
    advance := 1;
    replay_burst := 0;
  end;

  -- close the writing entry once its last burst is written
  closed := 0;
  if writing & write_burst = BURSTS & job = J_NONE then
    closed := 1;
    writing := false;
    undefine write_burst;
  end;

  -- update the ring counters; a release step waits while a read sits between
  -- its activate and its column command, and never meets a header
  if rel_valid & job = J_READ & job_left >= BUSY - 1 then
    replayed := replayed + advance;
    stored := stored + closed;
  elsif hold & !core_reset & quiet = QUIET & !rel_valid & inflight = 0 & job != J_READ then
    mark := max_count(mark, replayed + advance);
    replayed := 0;
    replay_burst := BURSTS;
    hold := false;
    quiet := 0;
  elsif rel_valid then
    -- free one entry per cycle, up to the released one
    if ring_dist(release, rel_index) < max_count(replayed + advance, mark) then
      undefine mem[release];
      if replayed + advance <= 1 then
        replayed := 0;
        replay_burst := BURSTS;
      else
        replayed := replayed + advance - 1;
      end;
      if mark > 0 then mark := mark - 1; end;
      if release = rel_index then
        rel_valid := false;
        undefine rel_index;
      end;
      release := ring_add(release, 1);
      stored := stored + closed - 1;
    else
      rel_valid := false;
      undefine rel_index;
      replayed := replayed + advance;
      stored := stored + closed;
    end;
  else
    replayed := replayed + advance;
    stored := stored + closed;
  end;

  -- register the occupancy test of the entry being read
  if job = J_READ then
    job_stored := ring_dist(release, job_entry) < stored;
  end;

  -- sample a release request for the next cycle
  if rel_in < RING then
    rel_valid := true;
    rel_index := rel_in;
  end;

  -- open a slot on an SOF when an entry is free
  if sof_in & !writing & stored < RING then
    writing := true;
    write_burst := 0;
    gen[ring_add(release, stored)] := !gen[ring_add(release, stored)];
  end;

  -- follow the core reset level, the fifo resets with the core
  if reset_in then
    core_reset := true;
    hold := true;
    quiet := 0;
    fifo_count := 0;
    undefine fifo;
    undefine core_entry;
    undefine core_gen;
    undefine core_burst;
  else
    core_reset := false;
    if hold & quiet < QUIET then
      if rel_in = RING then quiet := quiet + 1; else quiet := 0; end;
    end;
  end;
end;
end;

invariant "counters inside the ring"
  replayed <= stored & mark <= stored & stored + (writing ? 1 : 0) <= RING;

invariant "replay fifo reservation holds"
  fifo_count + inflight <= FIFO;

invariant "reservation counts exactly the reads in flight"
  inflight = (pipe[0].valid ? 1 : 0) + (pipe[1].valid ? 1 : 0)
             + ((job = J_READ & job_left >= BUSY - 1) ? 1 : 0);
