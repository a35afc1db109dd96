const
  QUEUES: 2;
  SQ_SIZE: 3;
  CQ_SIZE: 2;
  SLOTS: 2;
  SQE_WORDS: 2;
  BUILDER_DEPTH: 2;
  DRIVE_DEPTH: 1;

  -- work the IOP and the drives may do in one run, so that every run ends
  DESCRIPTORS: 4;
  DISABLES: 1;

  -- rules that the first version lacked, kept switchable so that its
  -- counterexamples can be replayed
  FULL_COUNTS_BUILDER: true;
  CANCEL_ON_DISABLE: true;
  RELEASE_NEEDS_LIST_FLAG: true;
  IOP_TAKES_CQE_WHILE_OFFERING: true;
  PENDING_CLEARED_BY_READ: true;

type
  queue_t: scalarset(QUEUES);
  slot_t: scalarset(SLOTS);
  sq_index_t: 0..SQ_SIZE-1;
  cq_index_t: 0..CQ_SIZE-1;
  build_index_t: 0..BUILDER_DEPTH-1;
  drive_slot_t: 0..DRIVE_DEPTH-1;
  user_count_t: 0..QUEUES*(SQ_SIZE+DRIVE_DEPTH)+BUILDER_DEPTH;

  cid_t: record
    list: boolean;
    slot: slot_t;
  end;

  -- words counts the SQE words written, and the list follows them
  sqe_t: record
    words: 0..SQE_WORDS;
    cid: cid_t;
  end;

  -- a command of a queue disabled after its beat 0 is cancelled: its words
  -- are still written, but it never moves the tail
  command_t: record
    queue: queue_t;
    entry: sq_index_t;
    cid: cid_t;
    words: 0..SQE_WORDS;
    cancelled: boolean;
  end;

  cqe_t: record
    phase: boolean;
    cid: cid_t;
    sq_head: sq_index_t;
    stray: boolean;
  end;

  read_kind_t: enum { sqe_read, list_read };

  read_request_t: record
    kind: read_kind_t;
    command: drive_slot_t;
  end;

  cqe_write_t: record
    index: cq_index_t;
    cqe: cqe_t;
  end;

  monitor_read_t: record
    queue: queue_t;
    match: boolean;
  end;

  iop_queue_state_t: enum { iop_active, iop_deleting, iop_disabled };
  drive_state_t: enum { drive_active, drive_deleting, drive_deleted };
  command_stage_t: enum { fetching, fetched, listed };

  drive_command_t: record
    stage: command_stage_t;
    cid: cid_t;
  end;

  drive_t: record
    state: drive_state_t;
    tail: sq_index_t;
    head: sq_index_t;
    cq_tail: cq_index_t;
    cq_phase: boolean;
    cq_head: cq_index_t;
    command: array [drive_slot_t] of drive_command_t;
  end;

  descriptor_t: record
    queue: queue_t;
    list: boolean;
  end;

var
  -- engine
  enabled: array [queue_t] of boolean;
  sq_head: array [queue_t] of sq_index_t;
  sq_tail: array [queue_t] of sq_index_t;
  sq: array [queue_t] of array [sq_index_t] of sqe_t;
  slot_owner: array [slot_t] of queue_t;
  list_written: array [slot_t] of boolean;
  builder: array [build_index_t] of command_t;
  builder_count: 0..BUILDER_DEPTH;
  cq: array [queue_t] of array [cq_index_t] of cqe_t;
  cq_head: array [queue_t] of cq_index_t;
  cq_phase: array [queue_t] of boolean;
  cq_pending: array [queue_t] of boolean;
  monitor_read: monitor_read_t;
  cqe_out: queue_t;
  sq_doorbell: array [queue_t] of sq_index_t;
  cq_doorbell: array [queue_t] of cq_index_t;

  -- link
  read_request: array [queue_t] of read_request_t;
  cqe_write: array [queue_t] of cqe_write_t;

  -- drives and IOP
  drive: array [queue_t] of drive_t;
  iop_queue: array [queue_t] of iop_queue_state_t;
  descriptor: descriptor_t;
  stray_queue: queue_t;
  descriptors_left: 0..DESCRIPTORS;
  disables_left: 0..DISABLES;
  stray_sent: boolean;

-- builder state

-- commands that will take the queue's next entries; a cancelled one will not
function builder_holds(q: queue_t): 0..BUILDER_DEPTH;
var n: 0..BUILDER_DEPTH;
begin
  n := 0;
  for i: build_index_t do
    if i < builder_count then
      if builder[i].queue = q & !builder[i].cancelled then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function entry_busy(q: queue_t; e: sq_index_t): boolean;
begin
  for i: build_index_t do
    if i < builder_count then
      if builder[i].queue = q & builder[i].entry = e then
        return true;
      end;
    end;
  end;
  return false;
end;

function slot_busy(s: slot_t): boolean;
begin
  for i: build_index_t do
    if i < builder_count then
      if builder[i].cid.list & builder[i].cid.slot = s then
        return true;
      end;
    end;
  end;
  return false;
end;

function queue_full(q: queue_t): boolean;
var next: sq_index_t;
begin
  if FULL_COUNTS_BUILDER then
    next := (sq_tail[q] + builder_holds(q)) % SQ_SIZE;
  else
    next := sq_tail[q];
  end;
  return (next + 1) % SQ_SIZE = sq_head[q];
end;

-- commands that can still read slot s: held by the builder, waiting in an
-- SQ for the drive, or fetched and not yet completed
function slot_users(s: slot_t): user_count_t;
var n: user_count_t; e: sq_index_t;
begin
  n := 0;
  for q: queue_t do
    if drive[q].state = drive_active then
      e := drive[q].head;
      while e != (sq_tail[q] + builder_holds(q)) % SQ_SIZE do
        if sq[q][e].cid.list & sq[q][e].cid.slot = s then
          n := n + 1;
        end;
        e := (e + 1) % SQ_SIZE;
      end;
    end;
    if drive[q].state != drive_deleted then
      for c: drive_slot_t do
        if !isundefined(drive[q].command[c].stage) then
          if drive[q].command[c].stage != fetching then
            if drive[q].command[c].cid.list & drive[q].command[c].cid.slot = s then
              n := n + 1;
            end;
          end;
        end;
      end;
    end;
  end;
  return n;
end;

procedure free_slot(s: slot_t);
begin
  undefine slot_owner[s];
  undefine list_written[s];
end;

procedure reset_drive(q: queue_t);
begin
  undefine drive[q];
  drive[q].state := drive_active;
  drive[q].tail := 0;
  drive[q].head := 0;
  drive[q].cq_tail := 0;
  drive[q].cq_phase := true;
  drive[q].cq_head := 0;
end;

-- IOP

-- the IOP stops using a queue whose drive named another queue's slot
ruleset q: queue_t; list: boolean do
  rule "iop offers a descriptor"
    isundefined(descriptor.queue) & iop_queue[q] = iop_active
    & (isundefined(stray_queue) | stray_queue != q)
    & descriptors_left > 0
  ==>
  begin
    cover "a descriptor was offered for a full queue" enabled[q] & queue_full(q);
    cover "a list was offered with no slot free"
      list & enabled[q] & forall s: slot_t do !isundefined(slot_owner[s]) end;
    descriptors_left := descriptors_left - 1;
    descriptor.queue := q;
    descriptor.list := list;
  end;
end;

rule "iop takes a completion"
  !isundefined(cqe_out)
  & (IOP_TAKES_CQE_WHILE_OFFERING | isundefined(descriptor.queue))
==>
begin
  undefine cqe_out;
end;

ruleset q: queue_t do
  -- the admin path to the drive is outside the engine
  rule "iop deletes the drive's queues"
    iop_queue[q] = iop_active
    & (isundefined(descriptor.queue) | descriptor.queue != q)
    & disables_left > 0
  ==>
  begin
    disables_left := disables_left - 1;
    iop_queue[q] := iop_deleting;
    drive[q].state := drive_deleting;
  end;

  rule "drive finishes deleting and the iop disables the queue"
    drive[q].state = drive_deleting
    & forall c: drive_slot_t do isundefined(drive[q].command[c].stage) end
    & isundefined(read_request[q].kind) & isundefined(cqe_write[q].index)
    & (isundefined(monitor_read.queue) | monitor_read.queue != q)
  ==>
  begin
    cover "a queue was disabled while the builder held its command" builder_holds(q) > 0;
    if CANCEL_ON_DISABLE then
      for i: build_index_t do
        if i < builder_count then
          if builder[i].queue = q then
            builder[i].cancelled := true;
            undefine sq[q][builder[i].entry];
          end;
        end;
      end;
    end;
    cover "a queue was disabled with commands in its sq" sq_head[q] != sq_tail[q];
    undefine drive[q];
    drive[q].state := drive_deleted;
    iop_queue[q] := iop_disabled;
    enabled[q] := false;
    for s: slot_t do
      if !isundefined(slot_owner[s]) then
        if slot_owner[s] = q then
          free_slot(s);
        end;
      end;
    end;
    undefine sq_doorbell[q];
    undefine cq_doorbell[q];
    cq_pending[q] := false;
  end;

  -- the create command reaches the drive after the enable has cleared the CQ
  rule "iop enables the queue and creates the drive's queues"
    iop_queue[q] = iop_disabled
  ==>
  begin
    iop_queue[q] := iop_active;
    enabled[q] := true;
    sq_head[q] := 0;
    sq_tail[q] := 0;
    cq_head[q] := 0;
    cq_phase[q] := true;
    undefine sq[q];
    undefine cq[q];
    for i: cq_index_t do
      cq[q][i].phase := false;
    end;
    if !isundefined(stray_queue) then
      if stray_queue = q then
        undefine stray_queue;
      end;
    end;
    reset_drive(q);
  end;
end;

-- builder

rule "builder drops a descriptor for a disabled queue"
  !isundefined(descriptor.queue) & !enabled[descriptor.queue]
==>
begin
  undefine descriptor;
end;

function can_take(s: slot_t): boolean;
var q: queue_t;
begin
  if isundefined(descriptor.queue) then
    return false;
  end;
  q := descriptor.queue;
  return enabled[q] & builder_count < BUILDER_DEPTH & !queue_full(q)
         & (!descriptor.list | isundefined(slot_owner[s]));
end;

-- a command without a list carries whatever slot number is in its CID
ruleset s: slot_t do
  rule "builder takes a descriptor"
    can_take(s)
  ==>
  var q: queue_t; e: sq_index_t;
  begin
    q := descriptor.queue;
    e := (sq_tail[q] + builder_holds(q)) % SQ_SIZE;
    if descriptor.list then
      assert slot_users(s) = 0 "slot given to a second command";
      slot_owner[s] := q;
      list_written[s] := false;
    end;

    assert isundefined(sq[q][e].words) "builder overwrote a live SQ entry";
    sq[q][e].words := 0;
    sq[q][e].cid.list := descriptor.list;
    sq[q][e].cid.slot := s;

    builder[builder_count].queue := q;
    builder[builder_count].entry := e;
    builder[builder_count].cid := sq[q][e].cid;
    builder[builder_count].words := 0;
    builder[builder_count].cancelled := false;
    builder_count := builder_count + 1;
    undefine descriptor;
  end;
end;

-- a cancelled command's words go into an entry or slot that is free or
-- taken by a later command, whose own words follow, since the builder
-- writes its commands in order
rule "builder writes a word"
  builder_count > 0
==>
var q: queue_t; e: sq_index_t; s: slot_t; done: boolean;
begin
  q := builder[0].queue;
  e := builder[0].entry;
  s := builder[0].cid.slot;
  if builder[0].words < SQE_WORDS then
    builder[0].words := builder[0].words + 1;
    if builder[0].cancelled then
      if !isundefined(sq[q][e].words) then
        assert sq[q][e].words = 0 "cancelled command wrote over a written sqe";
      end;
    else
      assert !isundefined(sq[q][e].words) "builder wrote into a queue that was enabled again";
      sq[q][e].words := builder[0].words;
    end;
    done := builder[0].words = SQE_WORDS & !builder[0].cid.list;
  else
    if builder[0].cancelled then
      if !isundefined(list_written[s]) then
        assert !list_written[s] "cancelled command wrote over a written list";
      end;
    else
      list_written[s] := true;
    end;
    done := true;
  end;

  if done then
    if enabled[q] & !builder[0].cancelled then
      sq_tail[q] := (e + 1) % SQ_SIZE;
      sq_doorbell[q] := sq_tail[q];
    end;
    for i: build_index_t do
      if i + 1 < builder_count then
        builder[i] := builder[i + 1];
      end;
    end;
    builder_count := builder_count - 1;
    undefine builder[builder_count];
  end;
end;

-- doorbells

ruleset q: queue_t do
  rule "drive takes an sq tail doorbell"
    !isundefined(sq_doorbell[q])
  ==>
  begin
    if drive[q].state = drive_active then
      drive[q].tail := sq_doorbell[q];
    end;
    undefine sq_doorbell[q];
  end;

  -- a drive that is deleting its SQ still owns its CQ
  rule "drive takes a cq head doorbell"
    !isundefined(cq_doorbell[q])
  ==>
  begin
    if drive[q].state != drive_deleted then
      drive[q].cq_head := cq_doorbell[q];
    end;
    undefine cq_doorbell[q];
  end;
end;

-- drive reads and the read responder

function command_is(q: queue_t; c: drive_slot_t; stage: command_stage_t): boolean;
begin
  if drive[q].state = drive_deleted then
    return false;
  end;
  if isundefined(drive[q].command[c].stage) then
    return false;
  end;
  return drive[q].command[c].stage = stage;
end;

function read_ready(q: queue_t): boolean;
begin
  if isundefined(read_request[q].kind) then
    return false;
  elsif read_request[q].kind = sqe_read then
    return !entry_busy(q, drive[q].head);
  else
    return !slot_busy(drive[q].command[read_request[q].command].cid.slot);
  end;
end;

ruleset q: queue_t; c: drive_slot_t do
  rule "drive fetches an sqe"
    drive[q].state = drive_active
    & drive[q].head != drive[q].tail
    & isundefined(drive[q].command[c].stage)
    & isundefined(read_request[q].kind)
  ==>
  begin
    drive[q].command[c].stage := fetching;
    read_request[q].kind := sqe_read;
    read_request[q].command := c;
  end;

  rule "drive fetches a prp list"
    command_is(q, c, fetched) & drive[q].command[c].cid.list
    & isundefined(read_request[q].kind)
  ==>
  begin
    read_request[q].kind := list_read;
    read_request[q].command := c;
  end;
end;

ruleset q: queue_t do
  -- the read responder holds a read of an entry or slot that the builder
  -- is writing; the completion then goes straight to the drive
  rule "read responder serves a read"
    read_ready(q)
  ==>
  var e: sq_index_t; s: slot_t; c: drive_slot_t;
  begin
    c := read_request[q].command;
    assert drive[q].state != drive_deleted "read completion for a deleted queue";
    if read_request[q].kind = sqe_read then
      e := drive[q].head;
      assert drive[q].command[c].stage = fetching "unexpected sqe completion";
      assert !isundefined(sq[q][e].words) "drive fetched a stale sqe";
      assert sq[q][e].words = SQE_WORDS "drive fetched a torn sqe";
      drive[q].head := (e + 1) % SQ_SIZE;
      drive[q].command[c].stage := fetched;
      drive[q].command[c].cid := sq[q][e].cid;
      undefine read_request[q];
    else
      s := drive[q].command[c].cid.slot;
      assert drive[q].command[c].stage = fetched "unexpected list completion";
      assert !isundefined(slot_owner[s]) & slot_owner[s] = q & list_written[s]
        "drive fetched a prp list that was freed or never written";
      drive[q].command[c].stage := listed;
      undefine read_request[q];
    end;
  end;
end;

-- drive completions

procedure post_cqe(q: queue_t; cid: cid_t; stray: boolean);
var i: cq_index_t;
begin
  i := drive[q].cq_tail;
  cqe_write[q].index := i;
  cqe_write[q].cqe.phase := drive[q].cq_phase;
  cqe_write[q].cqe.cid := cid;
  cqe_write[q].cqe.sq_head := drive[q].head;
  cqe_write[q].cqe.stray := stray;
  drive[q].cq_tail := (i + 1) % CQ_SIZE;
  if i = CQ_SIZE - 1 then
    drive[q].cq_phase := !drive[q].cq_phase;
  end;
end;

function cq_space(q: queue_t): boolean;
begin
  if drive[q].state = drive_deleted then
    return false;
  end;
  return (drive[q].cq_tail + 1) % CQ_SIZE != drive[q].cq_head
         & isundefined(cqe_write[q].index);
end;

ruleset q: queue_t do
  ruleset c: drive_slot_t do
    rule "drive completes a command"
      (command_is(q, c, listed)
       | (command_is(q, c, fetched) & !drive[q].command[c].cid.list))
      & cq_space(q)
    ==>
    begin
      post_cqe(q, drive[q].command[c].cid, false);
      undefine drive[q].command[c];
    end;
  end;

  ruleset s: slot_t do
    rule "drive posts a cqe naming another queue's slot"
      drive[q].state = drive_active & !stray_sent
      & !isundefined(slot_owner[s]) & slot_owner[s] != q & cq_space(q)
      & (isundefined(descriptor.queue) | descriptor.queue != q)
    ==>
    var cid: cid_t;
    begin
      cid.list := true;
      cid.slot := s;
      post_cqe(q, cid, true);
      stray_queue := q;
      stray_sent := true;
    end;
  end;
end;

-- cq monitor

ruleset q: queue_t do
  rule "cqe write lands"
    !isundefined(cqe_write[q].index)
  ==>
  begin
    cover "a cqe write landed during the monitor's read of its queue"
      !isundefined(monitor_read.queue) & monitor_read.queue = q;
    if enabled[q] then
      cq[q][cqe_write[q].index] := cqe_write[q].cqe;
      cq_pending[q] := true;
    else
      assert cqe_write[q].cqe.stray "cqe from a drive whose queue was disabled";
    end;
    undefine cqe_write[q];
  end;

  -- the pending flag is cleared by the read and set again by a later write
  rule "monitor reads the head entry"
    isundefined(monitor_read.queue) & cq_pending[q] & enabled[q]
  ==>
  begin
    monitor_read.queue := q;
    monitor_read.match := cq[q][cq_head[q]].phase = cq_phase[q];
    if PENDING_CLEARED_BY_READ then
      cq_pending[q] := false;
    end;
  end;
end;

rule "monitor drops a stale entry"
  !isundefined(monitor_read.queue) & !monitor_read.match
==>
begin
  if !PENDING_CLEARED_BY_READ then
    cq_pending[monitor_read.queue] := false;
  end;
  undefine monitor_read;
end;

-- the drive writes no new CQE into the head entry before the head
-- doorbell, so the entry is read again here instead of being kept
rule "monitor forwards a cqe"
  !isundefined(monitor_read.queue) & monitor_read.match & isundefined(cqe_out)
==>
var q: queue_t; head: cq_index_t; e: sq_index_t; s: slot_t;
begin
  q := monitor_read.queue;
  head := cq_head[q];

  cover "the sq head wrapped" sq_head[q] > cq[q][head].sq_head;
  e := sq_head[q];
  while e != cq[q][head].sq_head do
    assert e != sq_tail[q] "sq head moved past the tail";
    undefine sq[q][e];
    e := (e + 1) % SQ_SIZE;
  end;
  sq_head[q] := e;

  s := cq[q][head].cid.slot;
  cover "a cqe without a list named a slot of its own queue"
    !cq[q][head].cid.list & !isundefined(slot_owner[s]) & slot_owner[s] = q;
  cover "a cqe named another queue's slot"
    cq[q][head].stray & !isundefined(slot_owner[s]) & slot_owner[s] != q;
  cover "the cq phase inverted" head = CQ_SIZE - 1;
  if cq[q][head].cid.list | !RELEASE_NEEDS_LIST_FLAG then
    if !isundefined(slot_owner[s]) then
      if slot_owner[s] = q & !slot_busy(s) then
        assert !cq[q][head].stray "cqe freed another queue's slot";
        assert slot_users(s) = 0 "slot freed while a command still uses it";
        free_slot(s);
      end;
    end;
  end;

  cqe_out := q;
  undefine cq[q][head].cid;
  undefine cq[q][head].sq_head;
  undefine cq[q][head].stray;
  cq_head[q] := (head + 1) % CQ_SIZE;
  if head = CQ_SIZE - 1 then
    cq_phase[q] := !cq_phase[q];
  end;
  cq_doorbell[q] := cq_head[q];
  cq_pending[q] := true;
  undefine monitor_read;
end;

startstate
begin
  builder_count := 0;
  descriptors_left := DESCRIPTORS;
  disables_left := DISABLES;
  stray_sent := false;
  for q: queue_t do
    enabled[q] := true;
    sq_head[q] := 0;
    sq_tail[q] := 0;
    cq_head[q] := 0;
    cq_phase[q] := true;
    cq_pending[q] := false;
    iop_queue[q] := iop_active;
    reset_drive(q);
    for i: cq_index_t do
      cq[q][i].phase := false;
    end;
  end;
end;

invariant "a slot in use belongs to its command's queue"
  forall q: queue_t do forall c: drive_slot_t do
    (drive[q].state != drive_deleted
     & !isundefined(drive[q].command[c].stage))
    -> (drive[q].command[c].stage = fetching | !drive[q].command[c].cid.list
        | (!isundefined(slot_owner[drive[q].command[c].cid.slot])
           & slot_owner[drive[q].command[c].cid.slot] = q))
  end end;

-- every run ends here; a state in which no rule is enabled is a deadlock
function quiet(): boolean;
begin
  return isundefined(descriptor.queue) & builder_count = 0 & isundefined(cqe_out)
         & isundefined(monitor_read.queue)
         & forall q: queue_t do
             iop_queue[q] = iop_active & sq_head[q] = sq_tail[q] & !cq_pending[q]
             & isundefined(cqe_write[q].index) & isundefined(read_request[q].kind)
             & isundefined(sq_doorbell[q]) & isundefined(cq_doorbell[q])
             & forall c: drive_slot_t do isundefined(drive[q].command[c].stage) end
           end;
end;

rule "quiet"
  quiet()
==>
begin
end;
