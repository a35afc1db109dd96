const
  DEPTH: 3;
  BLOCKS: 2;
  BEATS: 2;
  WORDS: BLOCKS * BEATS;
  STAGES: 4;
  REQUEST_IDS: 3;

  -- work the drives and the builder may do in one run
  REQUESTS: 3;
  BUILDS: 2;

  -- edges in which the tracker must drain once no input arrives
  DRAIN_LIMIT: 40;

  -- rules that the first version lacked, kept switchable so that its
  -- counterexamples can be replayed
  HAZARD_CHECK: true;
  DISCARD_DROPPED_LANDINGS: true;
  DECODER_STOPS_ON_HOLD: true;
  REST_SPLIT_IN_PLACE: true;

type
  entry_t: 0..DEPTH-1;
  rank_t: 0..DEPTH;
  block_t: 0..BLOCKS-1;
  beat_t: 0..BEATS-1;
  word_t: 0..WORDS-1;
  id_t: 0..REQUEST_IDS-1;
  stage_t: 0..STAGES-1;

  slot_t: record
    landed: boolean;
    version: boolean;
  end;

  -- a chunk reads beats first .. first+beats-1 of one block, which is one
  -- SQ entry; rest marks the entry that keeps the rest of a held request,
  -- and finished marks one whose chunk has left and whose rest waits
  chunk_t: record
    request: id_t;
    block: block_t;
    first: beat_t;
    beats: 1..BEATS;
    granted: 0..BEATS;
    held: boolean;
    rest: boolean;
    finished: boolean;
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
  request: array [id_t] of request_t;
  job: job_t;
  output: output_t;
  builder: write_t;
  lost: array [beat_t] of boolean;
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

function chunk_start(e: entry_t): word_t;
begin
  return tracker[e].block * BEATS + tracker[e].first;
end;

function chunk_last(e: entry_t): word_t;
begin
  return chunk_start(e) + tracker[e].beats - 1;
end;

function rest_pending(): boolean;
begin
  return exists e: entry_t do valid(e) & tracker[e].finished end;
end;

function work_left(): boolean;
begin
  return !isundefined(job.request) | !isundefined(builder.block)
         | exists r: id_t do !isundefined(request[r].last) end;
end;

-- a chunk may start at edge T only if beat j was granted by edge T+j-5:
-- beat 0 is in its slot, and beat 1 is in its slot or lands at T
function qualifies(e: entry_t): boolean;
begin
  if !live(e) then
    return false;
  end;
  if tracker[e].held | tracker[e].granted < tracker[e].beats then
    return false;
  end;
  for f: entry_t do
    if f != e & valid(f) then
      if tracker[f].request = tracker[e].request & tracker[f].block < tracker[e].block then
        return false;
      end;
    end;
  end;
  if !tracker[e].slot[0].landed then
    return false;
  end;
  if tracker[e].beats = 2 & !tracker[e].slot[1].landed then
    if isundefined(pipeline[STAGES-1].entry) then
      return false;
    end;
    return pipeline[STAGES-1].entry = e & pipeline[STAGES-1].beat = 1;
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
  tracker[e].granted := 0;
  tracker[e].held := false;
  tracker[e].rest := false;
  tracker[e].finished := false;
  tracker[e].rank := DEPTH;
  generation[e] := !generation[e];
end;

-- the oldest chunk whose next beat may be granted, outside one bank if asked
function oldest_candidate(avoid: boolean; bank: beat_t): 0..DEPTH;
var best: 0..DEPTH;
begin
  best := DEPTH;
  for f: entry_t do
    if live(f) then
      if !tracker[f].held & tracker[f].granted < tracker[f].beats
         & (!HAZARD_CHECK | !busy(tracker[f].block))
         & (!avoid | tracker[f].first + tracker[f].granted != bank) then
        if best = DEPTH then
          best := f;
        elsif tracker[f].rank < tracker[best].rank then
          best := f;
        end;
      end;
    end;
  end;
  return best;
end;

procedure edge(arrive: boolean; start: word_t; last: word_t; accept: 0..BLOCKS; write: boolean);
var
  hold: array [entry_t] of boolean;
  release: array [entry_t] of boolean;
  free_now: array [entry_t] of boolean;
  stopped: array [id_t] of boolean;
  wants: boolean;
  write_done: boolean;
  bank: beat_t;
  grant: 0..DEPTH;
  landing: grant_t;
  new_grant: grant_t;
  e: entry_t;
  r: id_t;
  j: beat_t;
  start_entry: 0..DEPTH;
  taken: 0..DEPTH;
  count: rank_t;
  old_job: job_t;
  old_pending: boolean;
begin
  -- builder write request
  wants := write & !isundefined(builder.block);
  if wants then
    bank := builder.words;
  end;

  -- hazard check against the busy set, and release of held chunks
  for f: entry_t do
    hold[f] := HAZARD_CHECK & live(f);
    if hold[f] then
      hold[f] := !tracker[f].held & tracker[f].granted < tracker[f].beats
                 & busy(tracker[f].block);
    end;
    release[f] := live(f);
    if release[f] then
      release[f] := tracker[f].held & !busy(tracker[f].block);
    end;
    free_now[f] := false;
  end;

  -- one beat granted, oldest chunk first, builder first in a bank conflict
  -- unless a read lost there at the previous conflict
  write_done := wants;
  grant := oldest_candidate(false, 0);
  if grant != DEPTH & wants then
    if tracker[grant].first + tracker[grant].granted = bank then
      if lost[bank] then
        cover "a read won a bank conflict" true;
        write_done := false;
        lost[bank] := false;
      else
        cover "the builder won a bank conflict" true;
        lost[bank] := true;
        grant := oldest_candidate(true, bank);
      end;
    end;
  end;

  -- completion output: one beat per edge, and tvalid never drops inside
  if !isundefined(output.entry) then
    e := output.entry;
    j := output.beat;
    assert tracker[e].slot[j].landed "tvalid dropped inside a completion";
    assert tracker[e].slot[j].version = output.version "completion carries a torn entry";
    if j + 1 < tracker[e].beats then
      output.beat := j + 1;
      start_entry := DEPTH;
    else
      start_entry := e;
      undefine output;
    end;
  else
    start_entry := DEPTH;
    for f: entry_t do
      if qualifies(f) then
        if start_entry = DEPTH then
          start_entry := f;
        elsif tracker[f].rank < tracker[start_entry].rank then
          start_entry := f;
        end;
      end;
    end;
    if start_entry != DEPTH then
      e := start_entry;
      r := tracker[e].request;
      cover "a chunk started while an older chunk waited"
        exists f: entry_t do live(f) & f != e & tracker[f].rank < tracker[e].rank end;
      assert !isundefined(request[r].next) "a chunk left twice";
      assert chunk_start(e) = request[r].next "chunks of a request left out of address order";
      if tracker[e].beats > 1 then
        output.entry := e;
        output.beat := 1;
        output.version := tracker[e].slot[0].version;
        start_entry := DEPTH;
      end;
    end;
  end;

  -- a chunk whose last beat left: the request advances, the entry is freed
  -- or keeps the rest of its request
  if start_entry != DEPTH then
    e := start_entry;
    r := tracker[e].request;
    if chunk_last(e) = request[r].last then
      undefine request[r];
    else
      request[r].next := chunk_last(e) + 1;
    end;
    if tracker[e].rest & REST_SPLIT_IN_PLACE then
      cover "a rest was split again in place" true;
      allocate(e, r, chunk_last(e) + 1);
      tracker[e].rest := chunk_last(e) < request[r].last;
    elsif tracker[e].rest then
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
  if grant != DEPTH then
    j := tracker[grant].first + tracker[grant].granted;
    pipeline[0].entry := grant;
    pipeline[0].beat := tracker[grant].granted;
    pipeline[0].generation := generation[grant];
    pipeline[0].version := memory[tracker[grant].block][j];
    tracker[grant].slot[tracker[grant].granted].landed := false;
    undefine tracker[grant].slot[tracker[grant].granted].version;
    tracker[grant].granted := tracker[grant].granted + 1;
  end;

  -- hazarded chunks drop their beats, later chunks of the request are freed
  for r2: id_t do
    stopped[r2] := false;
  end;
  for f: entry_t do
    if hold[f] then
      r := tracker[f].request;
      cover "a held chunk dropped beats it had read" tracker[f].granted > 0;
      stopped[r] := true;
      tracker[f].held := true;
      tracker[f].granted := 0;
      undefine tracker[f].slot;
      for b: beat_t do
        tracker[f].slot[b].landed := false;
      end;
      discard_grants(f);
      tracker[f].rest := chunk_last(f) < request[r].last;
      for g: entry_t do
        if g != f & live(g) then
          if tracker[g].request = r & tracker[g].block > tracker[f].block then
            cover "a hold freed a later chunk" true;
            free_now[g] := true;
            discard_grants(g);
          end;
        end;
      end;
    end;
    if release[f] then
      tracker[f].held := false;
    end;
  end;

  -- decoder: a waiting rest first, then the current request, one chunk
  -- per edge into the lowest free entry
  old_job := job;
  old_pending := rest_pending();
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
        e := taken;
        allocate(e, r, old_job.next);
        if chunk_last(e) = request[r].last then
          undefine job;
        else
          job.next := chunk_last(e) + 1;
        end;
      end;
    end;
  elsif old_pending then
    for f: entry_t do
      if valid(f) & taken = DEPTH then
        if tracker[f].finished then
          taken := f;
        end;
      end;
    end;
    e := taken;
    job.request := tracker[e].request;
    job.next := chunk_last(e) + 1;
    free_now[e] := true;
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
    end;
  end;

  -- ages stay a dense order, the newest entry last
  for f: entry_t do
    if valid(f) then
      count := 0;
      for g: entry_t do
        if valid(g) & g != f then
          if tracker[g].rank < tracker[f].rank then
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
    memory[builder.block][bank] := !memory[builder.block][bank];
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

function can_arrive(): boolean;
begin
  return requests_left > 0 & isundefined(job.request) & !rest_pending()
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
  for b: beat_t do
    lost[b] := false;
  end;
  for k: block_t do
    for b: beat_t do
      memory[k][b] := false;
    end;
  end;
end;
