const
  DEPTH: 3;
  BLOCKS: 2;
  BEATS: 3;
  BANKS: 2;
  WORDS: BLOCKS * BEATS;
  STAGES: 4;
  REQUEST_IDS: 3;

  -- work the drives and the builder may do in one run
  REQUESTS: 3;
  BUILDS: 1;

  -- edges in which the tracker must drain once no input arrives
  DRAIN_LIMIT: 40;

  -- rules that the first version lacked, kept switchable so that its
  -- counterexamples can be replayed
  HAZARD_CHECK: true;
  DISCARD_DROPPED_LANDINGS: true;
  DECODER_STOPS_ON_HOLD: true;
  ARRIVAL_NEEDS_FREE_ENTRY: true;

type
  entry_t: 0..DEPTH-1;
  rank_t: 0..DEPTH;
  block_t: 0..BLOCKS-1;
  beat_t: 0..BEATS-1;
  bank_t: 0..BANKS-1;
  word_t: 0..WORDS-1;
  id_t: 0..REQUEST_IDS-1;
  stage_t: 0..STAGES-1;
  choice_t: 0..DEPTH*BEATS;

  slot_t: record
    granted: boolean;
    landed: boolean;
    version: boolean;
  end;

  -- a chunk reads beats first .. first+beats-1 of one block, which is one
  -- entry of the busy set (a PRP list, words in alternating banks); rest marks the entry that keeps the rest of a held request,
  -- finished one whose chunk has left while its rest waits, and dropping
  -- a later chunk of a held request, freed at the next edge
  chunk_t: record
    request: id_t;
    block: block_t;
    first: beat_t;
    beats: 1..BEATS;
    held: boolean;
    rest: boolean;
    finished: boolean;
    dropping: boolean;
    rank: rank_t;
    slot: array [beat_t] of slot_t;
  end;

  grant_t: record
    entry: entry_t;
    beat: beat_t;
    generation: boolean;
    version: boolean;
  end;

  request_t: record
    next: word_t;
    last: word_t;
  end;

  job_t: record
    request: id_t;
    next: word_t;
  end;

  output_t: record
    entry: entry_t;
    beat: beat_t;
    version: boolean;
  end;

  write_t: record
    block: block_t;
    words: 0..BEATS-1;
  end;

var
  tracker: array [entry_t] of chunk_t;
  generation: array [entry_t] of boolean;
  pipeline: array [stage_t] of grant_t;
  last_granted: entry_t;
  request: array [id_t] of request_t;
  job: job_t;
  output: output_t;
  builder: write_t;
  lost: array [bank_t] of boolean;
  memory: array [block_t] of array [beat_t] of boolean;
  requests_left: 0..REQUESTS;
  builds_left: 0..BUILDS;
  drain: 0..DRAIN_LIMIT;

function valid(e: entry_t): boolean;
begin
  return !isundefined(tracker[e].request);
end;

function live(e: entry_t): boolean;
begin
  return valid(e) & !tracker[e].finished;
end;

function busy(b: block_t): boolean;
begin
  return !isundefined(builder.block) & builder.block = b;
end;

function begun(e: entry_t): boolean;
begin
  return exists j: beat_t do j < tracker[e].beats & tracker[e].slot[j].granted end;
end;

function beats_left(e: entry_t): 0..BEATS;
var n: 0..BEATS;
begin
  n := 0;
  for j: beat_t do
    if j < tracker[e].beats then
      if !tracker[e].slot[j].granted then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function chunk_start(e: entry_t): word_t;
begin
  return tracker[e].block * BEATS + tracker[e].first;
end;

function chunk_last(e: entry_t): word_t;
begin
  return chunk_start(e) + tracker[e].beats - 1;
end;

function bank_of(e: entry_t; j: beat_t): bank_t;
begin
  return (chunk_start(e) + j) % BANKS;
end;

function rest_pending(): boolean;
begin
  return exists e: entry_t do valid(e) & tracker[e].finished end;
end;

function free_entry(): boolean;
begin
  return exists e: entry_t do !valid(e) end;
end;

function work_left(): boolean;
begin
  return !isundefined(job.request) | !isundefined(builder.block)
         | exists r: id_t do !isundefined(request[r].last) end;
end;

-- a beat can be read now when its chunk is not held and has begun its
-- entry or finds it idle, and the builder's write does not take its bank
function readable(e: entry_t; j: beat_t; taken: boolean; bank: bank_t): boolean;
begin
  if !live(e) then
    return false;
  end;
  if tracker[e].held | j >= tracker[e].beats then
    return false;
  end;
  if tracker[e].slot[j].granted then
    return false;
  end;
  if HAZARD_CHECK & !begun(e) & busy(tracker[e].block) then
    return false;
  end;
  return !taken | bank_of(e, j) != bank;
end;

-- the first beat in address order of chunk e that can be read now, or BEATS
function first_readable(e: entry_t; taken: boolean; bank: bank_t): 0..BEATS;
begin
  for j: beat_t do
    if readable(e, j, taken, bank) then
      return j;
    end;
  end;
  return BEATS;
end;

-- grant choice: the chunk granted in the last cycle, then in a cycle where
-- the builder waits the oldest chunk with a beat in its bank, then the
-- oldest chunk with a beat that can be read now
function choose(taken: boolean; waits: boolean; bank: bank_t): choice_t;
var best: choice_t; j: 0..BEATS;
begin
  if !isundefined(last_granted) then
    j := first_readable(last_granted, taken, bank);
    if j < BEATS then
      return last_granted * BEATS + j;
    end;
  end;
  best := DEPTH * BEATS;
  if waits then
    for e: entry_t do
      for k: beat_t do
        if readable(e, k, false, bank) & bank_of(e, k) = bank then
          if best = DEPTH * BEATS then
            best := e * BEATS + k;
          elsif tracker[e].rank < tracker[best / BEATS].rank then
            best := e * BEATS + k;
          end;
        end;
      end;
    end;
    if best != DEPTH * BEATS then
      return best;
    end;
  end;
  for e: entry_t do
    j := first_readable(e, taken, bank);
    if j < BEATS then
      if best = DEPTH * BEATS then
        best := e * BEATS + j;
      elsif tracker[e].rank < tracker[best / BEATS].rank then
        best := e * BEATS + j;
      end;
    end;
  end;
  return best;
end;

-- a chunk may start at edge T only if beat j was granted by edge T+j-5,
-- so beat j is in its slot or in one of the last j stages
function in_flight(e: entry_t; j: beat_t): boolean;
begin
  for k: stage_t do
    if k + j >= STAGES then
      if !isundefined(pipeline[k].entry) then
        if pipeline[k].entry = e & pipeline[k].beat = j then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function qualifies(e: entry_t): boolean;
begin
  if !live(e) then
    return false;
  end;
  if tracker[e].held | tracker[e].dropping | beats_left(e) > 0 then
    return false;
  end;
  for f: entry_t do
    if f != e & valid(f) then
      if tracker[f].request = tracker[e].request & tracker[f].block < tracker[e].block then
        return false;
      end;
    end;
  end;
  for j: beat_t do
    if j < tracker[e].beats then
      if !tracker[e].slot[j].landed & !in_flight(e, j) then
        return false;
      end;
    end;
  end;
  return true;
end;

procedure discard_grants(e: entry_t);
begin
  if DISCARD_DROPPED_LANDINGS then
    for k: stage_t do
      if !isundefined(pipeline[k].entry) then
        if pipeline[k].entry = e then
          undefine pipeline[k];
        end;
      end;
    end;
  end;
end;

procedure clear_slots(e: entry_t);
begin
  undefine tracker[e].slot;
  for j: beat_t do
    tracker[e].slot[j].granted := false;
    tracker[e].slot[j].landed := false;
  end;
end;

procedure allocate(e: entry_t; r: id_t; start: word_t);
var last: word_t;
begin
  last := start - start % BEATS + BEATS - 1;
  if request[r].last < last then
    last := request[r].last;
  end;
  undefine tracker[e];
  tracker[e].request := r;
  tracker[e].block := start / BEATS;
  tracker[e].first := start % BEATS;
  tracker[e].beats := last - start + 1;
  tracker[e].held := false;
  tracker[e].rest := false;
  tracker[e].finished := false;
  tracker[e].dropping := false;
  tracker[e].rank := DEPTH;
  clear_slots(e);
  generation[e] := !generation[e];
end;

procedure edge(arrive: boolean; start: word_t; last: word_t; accept: 0..BLOCKS; write: boolean);
var
  hold: array [entry_t] of boolean;
  free_now: array [entry_t] of boolean;
  stopped: array [id_t] of boolean;
  wants: boolean;
  waits: boolean;
  write_done: boolean;
  bank: bank_t;
  grant: choice_t;
  other: choice_t;
  landing: grant_t;
  e: entry_t;
  g: entry_t;
  r: id_t;
  j: beat_t;
  done_entry: 0..DEPTH;
  taken: 0..DEPTH;
  count: rank_t;
  old_job: job_t;
begin
  -- the builder's write is accepted from registers alone: it waits only
  -- when a read lost in its bank at the previous conflict
  wants := write & !isundefined(builder.block);
  bank := 0;
  if wants then
    bank := (builder.block * BEATS + builder.words) % BANKS;
  end;
  waits := wants & lost[bank];
  write_done := wants & !waits;

  -- one beat granted; a read counts as lost only when the write took the
  -- bank of the beat that would have been chosen and no other beat could go
  grant := choose(write_done, waits, bank);
  if waits then
    cover "a read won a bank conflict" grant != DEPTH * BEATS;
    lost[bank] := false;
  elsif write_done & grant = DEPTH * BEATS then
    other := choose(false, false, bank);
    if other != DEPTH * BEATS then
      if bank_of(other / BEATS, other % BEATS) = bank then
        cover "a read lost a bank conflict" true;
        lost[bank] := true;
      end;
    end;
  end;

  -- hazards: a chunk is held when its entry is busy before it has begun,
  -- or when a builder write reaches the entry before its last beat is granted
  for f: entry_t do
    hold[f] := false;
    free_now[f] := false;
    if HAZARD_CHECK & live(f) then
      if !tracker[f].held & !tracker[f].dropping & beats_left(f) > 0 then
        if !begun(f) then
          hold[f] := busy(tracker[f].block);
        elsif write_done & builder.block = tracker[f].block then
          hold[f] := beats_left(f) > 1 | grant = DEPTH * BEATS | grant / BEATS != f;
        elsif busy(tracker[f].block) then
          cover "a chunk went on reading an entry that had become busy" grant / BEATS = f;
        end;
      end;
    end;
  end;

  -- completion output: one beat per edge, and tvalid never drops inside
  done_entry := DEPTH;
  if !isundefined(output.entry) then
    e := output.entry;
    j := output.beat;
    assert tracker[e].slot[j].landed "tvalid dropped inside a completion";
    assert tracker[e].slot[j].version = output.version "completion carries a torn entry";
    if j + 1 < tracker[e].beats then
      output.beat := j + 1;
    else
      done_entry := e;
      undefine output;
    end;
  else
    for f: entry_t do
      if qualifies(f) then
        if done_entry = DEPTH then
          done_entry := f;
        elsif tracker[f].rank < tracker[done_entry].rank then
          done_entry := f;
        end;
      end;
    end;
    if done_entry != DEPTH then
      e := done_entry;
      r := tracker[e].request;
      cover "a chunk started while an older chunk waited"
        exists f: entry_t do live(f) & f != e & tracker[f].rank < tracker[e].rank end;
      assert !isundefined(request[r].next) "a chunk left twice";
      assert chunk_start(e) = request[r].next "chunks of a request left out of address order";
      if tracker[e].beats > 1 then
        output.entry := e;
        output.beat := 1;
        output.version := tracker[e].slot[0].version;
        done_entry := DEPTH;
      end;
    end;
  end;

  -- a chunk whose last beat left: the request advances, and the entry is
  -- freed or waits with the rest of its request
  if done_entry != DEPTH then
    e := done_entry;
    r := tracker[e].request;
    if chunk_last(e) = request[r].last then
      undefine request[r];
    else
      request[r].next := chunk_last(e) + 1;
    end;
    if tracker[e].rest then
      tracker[e].finished := true;
    else
      free_now[e] := true;
    end;
  end;

  -- landing at G+4, then the pipeline moves on
  landing := pipeline[STAGES-1];
  for k: stage_t do
    if k > 0 then
      pipeline[STAGES - k] := pipeline[STAGES - k - 1];
    end;
  end;
  undefine pipeline[0];
  if !isundefined(landing.entry) then
    e := landing.entry;
    assert live(e) & generation[e] = landing.generation "landing in a reallocated slot";
    tracker[e].slot[landing.beat].landed := true;
    tracker[e].slot[landing.beat].version := landing.version;
  end;
  undefine last_granted;
  if grant != DEPTH * BEATS then
    e := grant / BEATS;
    j := grant % BEATS;
    cover "a chunk's beats were granted out of address order"
      exists k: beat_t do k > j & k < tracker[e].beats & tracker[e].slot[k].granted end;
    pipeline[0].entry := e;
    pipeline[0].beat := j;
    pipeline[0].generation := generation[e];
    pipeline[0].version := memory[tracker[e].block][tracker[e].first + j];
    tracker[e].slot[j].granted := true;
    tracker[e].slot[j].landed := false;
    undefine tracker[e].slot[j].version;
    last_granted := e;
  end;

  -- later chunks marked at the previous edge are freed now
  for f: entry_t do
    if valid(f) then
      if tracker[f].dropping then
        free_now[f] := true;
        discard_grants(f);
      end;
    end;
  end;

  -- held chunks drop their beats and keep the rest of the request; the
  -- later chunks are marked, and the decoder stops splitting the request
  for r2: id_t do
    stopped[r2] := false;
  end;
  for f: entry_t do
    if hold[f] then
      r := tracker[f].request;
      cover "a held chunk dropped beats it had read" begun(f);
      stopped[r] := true;
      tracker[f].held := true;
      clear_slots(f);
      discard_grants(f);
      tracker[f].rest := chunk_last(f) < request[r].last;
      for h: entry_t do
        if h != f & live(h) then
          if tracker[h].request = r & tracker[h].block > tracker[f].block then
            cover "a hold marked a later chunk" true;
            tracker[h].dropping := true;
          end;
        end;
      end;
    elsif live(f) then
      if tracker[f].held & !busy(tracker[f].block) then
        tracker[f].held := false;
      end;
    end;
  end;

  -- decoder: the request it is splitting, then a waiting rest, then a new
  -- read, one chunk per edge into the lowest free entry
  old_job := job;
  taken := DEPTH;
  if !isundefined(old_job.request) then
    r := old_job.request;
    assert !isundefined(request[r].last) "decoder split a request that had already left";
    if stopped[r] & DECODER_STOPS_ON_HOLD then
      undefine job;
    else
      for f: entry_t do
        if !valid(f) & taken = DEPTH then
          taken := f;
        end;
      end;
      if taken != DEPTH then
        g := taken;
        allocate(g, r, old_job.next);
        if chunk_last(g) = request[r].last then
          undefine job;
        else
          job.next := chunk_last(g) + 1;
        end;
      end;
    end;
  elsif rest_pending() then
    for f: entry_t do
      if valid(f) & taken = DEPTH then
        if tracker[f].finished then
          taken := f;
        end;
      end;
    end;
    g := taken;
    cover "the decoder took the rest of a held request" true;
    job.request := tracker[g].request;
    job.next := chunk_last(g) + 1;
    free_now[g] := true;
    taken := DEPTH;
  elsif arrive then
    for r2: id_t do
      if isundefined(request[r2].last) & isundefined(job.request) then
        job.request := r2;
        job.next := start;
        request[r2].next := start;
        request[r2].last := last;
      end;
    end;
    requests_left := requests_left - 1;
  end;

  for f: entry_t do
    if free_now[f] & f != taken then
      undefine tracker[f];
      if !isundefined(last_granted) then
        if last_granted = f then
          undefine last_granted;
        end;
      end;
    end;
  end;

  -- ages stay a dense order, the newest entry last
  for f: entry_t do
    if valid(f) then
      count := 0;
      for h: entry_t do
        if valid(h) & h != f then
          if tracker[h].rank < tracker[f].rank then
            count := count + 1;
          end;
        end;
      end;
      tracker[f].rank := count;
    end;
  end;

  -- builder: the write goes to memory, the busy member clears with the
  -- last word, and a new command is busy from the next cycle
  if write_done then
    memory[builder.block][builder.words] := !memory[builder.block][builder.words];
    if builder.words + 1 = BEATS then
      undefine builder;
    else
      builder.words := builder.words + 1;
    end;
  end;
  if accept < BLOCKS then
    builder.block := accept;
    builder.words := 0;
    builds_left := builds_left - 1;
  end;

  -- every request completes once the builder and the drives are quiet
  if !work_left() then
    undefine drain;
  elsif arrive | accept < BLOCKS | !isundefined(builder.block) then
    drain := 0;
  else
    assert isundefined(drain) | drain < DRAIN_LIMIT "a request did not complete";
    if isundefined(drain) then
      drain := 0;
    end;
    drain := drain + 1;
  end;
end;

-- a new read waits in the request register while a request is split, a
-- rest waits, or no entry is free
function can_arrive(): boolean;
begin
  return requests_left > 0 & isundefined(job.request) & !rest_pending()
         & (!ARRIVAL_NEEDS_FREE_ENTRY | free_entry())
         & exists r: id_t do isundefined(request[r].last) end;
end;

ruleset accept: 0..BLOCKS; write: boolean do
  rule "edge"
    (accept = BLOCKS | (isundefined(builder.block) & builds_left > 0))
    & (!write | !isundefined(builder.block))
  ==>
  begin
    edge(false, 0, 0, accept, write);
  end;

  ruleset start: word_t; last: word_t do
    rule "edge with a read request"
      start <= last & can_arrive()
      & (accept = BLOCKS | (isundefined(builder.block) & builds_left > 0))
      & (!write | !isundefined(builder.block))
    ==>
    begin
      edge(true, start, last, accept, write);
    end;
  end;
end;

startstate
begin
  requests_left := REQUESTS;
  builds_left := BUILDS;
  for e: entry_t do
    generation[e] := false;
  end;
  for b: bank_t do
    lost[b] := false;
  end;
  for k: block_t do
    for b: beat_t do
      memory[k][b] := false;
    end;
  end;
end;
