-- Metadata pipeline model of release 1.1

const
  PAIRS : 3;
  SETS : 2;
  BLOCKS : 6;
  LOCK_ENTRIES : 2;
  BUFFER_DEPTH : 2;
  HISTORY : 3;
  REPLAY_DEPTH : 6;
  HOST_OPS : 2;
  FRAME_APPENDS : 2;

  -- Command queue, log queue and fabric
  -- The room flag needs two of the three places free, so it falls with two
  -- commands queued.
  QUEUE_DEPTH : 3;
  QUEUE_ROOM : 2;
  LOG_DEPTH : 3;
  REPACK_RECORDS : 1;
  HELD_CYCLES : 1;

  -- Set to 0 for the first design of release 1.1, which held the queued host
  -- reads while the log queue blocked the replays.
  LOG_BLOCK_LIFT : 1;

  -- Locations
  SOURCE : 0;
  ELSEWHERE : 1;
  DESTINATION : 2;
  FIRST_APPEND : 3;

type
  pair_t : 0..PAIRS-1;
  set_t : 0..SETS-1;
  half_t : 0..1;
  block_t : 0..BLOCKS-1;
  host_block_t : 0..3;
  job_index_t : 0..1;
  entry_t : 0..LOCK_ENTRIES-1;
  buffer_index_t : 0..BUFFER_DEPTH-1;
  buffer_count_t : 0..BUFFER_DEPTH;
  history_index_t : 0..HISTORY-1;
  replay_index_t : 0..REPLAY_DEPTH-1;
  replay_count_t : 0..REPLAY_DEPTH;
  host_count_t : 0..HOST_OPS;
  version_t : 0..HOST_OPS;
  location_t : 0..FIRST_APPEND+HOST_OPS-1;
  room_t : 0..FRAME_APPENDS;
  held_count_t : 0..HELD_CYCLES;
  queue_index_t : 0..QUEUE_DEPTH-1;
  queue_count_t : 0..QUEUE_DEPTH;
  log_count_t : 0..LOG_DEPTH;
  repack_count_t : 0..REPACK_RECORDS;

  value_t : record
    version : version_t;
    location : location_t;
  end;

  word_t : record
    valid : boolean;
    pair : pair_t;
    dirty : boolean;
    block : array [half_t] of value_t;
  end;

  kind_t : enum { READ, WRITE, GROW, LOCK, COMMIT, FILL };

  op_t : record
    kind : kind_t;
    block : block_t;
    pair : pair_t;
    lock_hit : boolean;
    read_word : word_t;
    fill_word : word_t;
  end;

  stage_t : record
    valid : boolean;
    op : op_t;
  end;

  -- Front-end commands, by how the arbiter treats them
  -- Write-backs and log records are one class, the front end's own writes.
  command_t : enum { NO_COMMAND, HOST_READ_COMMAND, HOST_WRITE_COMMAND, FILL_READ, OWN_WRITE };

  p4_t : record
    valid : boolean;
    word_valid : boolean;
    word : word_t;
  end;

  lock_t : record
    valid : boolean;
    block : block_t;
    stale : boolean;
    version : version_t;
  end;

  job_state_t : enum { JOB_IDLE, LOCK_SENT, LOCKED, COMMIT_SENT, JOB_DONE };

  fill_state_t : enum { NO_FILL, FILL_QUEUED, FILL_SENT, FILL_RETURNING, FILL_IN_PIPELINE };

  squash_t : enum { NO_SQUASH, MISS_SQUASH, HOLD_SQUASH };

  -- Request offered at P0
  request_t : enum { NO_REQUEST, LOCK_0, LOCK_1, COMMIT_0, COMMIT_1,
                     HOST_READ, HOST_WRITE, HOST_GROW };

  -- Request offered in a cycle, with its block
  offer_t : 0..12;

var
  -- Pipeline
  p0 : stage_t;
  sram_stage : stage_t;
  p2 : stage_t;
  p3 : stage_t;
  p4 : p4_t;

  -- Cache ways, write buffer and write history
  way : array [set_t] of word_t;
  buffer : array [buffer_index_t] of word_t;
  buffer_count : buffer_count_t;
  history : array [history_index_t] of word_t;

  -- Miss and replay
  replay : array [replay_index_t] of op_t;
  replay_count : replay_count_t;
  fill_state : fill_state_t;
  fill_data : word_t;
  hold : boolean;

  -- Lock table and repack job
  locks : array [entry_t] of lock_t;
  job : array [job_index_t] of job_state_t;
  source_freed : boolean;

  -- Append space
  append_room : room_t;
  spare : boolean;
  pool : 0..1;
  next_append : host_count_t;

  -- Front-end command queue and east_cmd
  queue : array [queue_index_t] of command_t;
  queue_count : queue_count_t;
  east_valid : boolean;
  held_cycles : held_count_t;

  -- Freed-space log
  log_count : log_count_t;
  repack_pending : boolean;
  repack_left : repack_count_t;
  rest_pending : boolean;

  -- DRAM table and architectural shadow
  table : array [pair_t] of word_t;
  shadow : array [block_t] of value_t;
  shadow_lock : array [block_t] of boolean;
  host_ops : host_count_t;

-- Address a block

-- Pairs 0 and 1 share set 0 of a one-way cache. Pair 2 sits alone in set 1
-- of the same bank, so the write buffer can hold words of two sets.
function set_of(p : pair_t) : set_t;
begin
  if p = 2 then
    return 1;
  endif;
  return 0;
end;

function host_block(i : host_block_t) : block_t;
begin
  if i = 3 then
    return 4;
  endif;
  return i;
end;

function pair_of(b : block_t) : pair_t;
begin
  return b / 2;
end;

function half_of(b : block_t) : half_t;
begin
  return b % 2;
end;

function job_block(j : job_index_t) : block_t;
begin
  return j * 2;
end;

function job_of(b : block_t) : job_index_t;
begin
  return b / 2;
end;

function same_value(a : value_t; b : value_t) : boolean;
begin
  return a.version = b.version & a.location = b.location;
end;

function matches_shadow(w : word_t) : boolean;
begin
  for h : half_t do
    if !same_value(w.block[h], shadow[w.pair * 2 + h]) then
      return false;
    endif;
  endfor;
  return true;
end;

function location_in_use(l : location_t) : boolean;
begin
  return exists b : block_t do shadow[b].location = l end;
end;

function pipeline_empty() : boolean;
begin
  return !p0.valid & !sram_stage.valid & !p2.valid & !p3.valid & !p4.valid;
end;

function quiet() : boolean;
begin
  return pipeline_empty() & replay_count = 0 & fill_state = NO_FILL & buffer_count = 0 &
         queue_count = 0 & !east_valid & log_count = 0 & !repack_pending & !rest_pending;
end;

-- Count the operations in flight that may log a record

function logs_record(s : stage_t) : boolean;
begin
  return s.valid & (s.op.kind = WRITE | s.op.kind = GROW | s.op.kind = COMMIT);
end;

function loggers() : 0..4;
var n : 0..4;
begin
  n := 0;
  if logs_record(p0) then n := n + 1; endif;
  if logs_record(sram_stage) then n := n + 1; endif;
  if logs_record(p2) then n := n + 1; endif;
  if logs_record(p3) then n := n + 1; endif;
  return n;
end;

-- Admission keeps one place of the log queue for the repack path, so an
-- operation enters P0 only while its record and every record in flight fit
-- into the other places.
function log_blocked() : boolean;
begin
  return log_count + loggers() + (repack_pending ? 1 : 0) > LOG_DEPTH - 2;
end;

-- Room flag of the command queue
function command_room() : boolean;
begin
  return QUEUE_DEPTH - queue_count >= QUEUE_ROOM;
end;

function is_own(c : command_t) : boolean;
begin
  return c = FILL_READ | c = OWN_WRITE;
end;

function is_write_command(c : command_t) : boolean;
begin
  return c = HOST_WRITE_COMMAND | c = OWN_WRITE;
end;

function own_queued() : boolean;
begin
  return exists i : queue_index_t do i < queue_count & is_own(queue[i]) end;
end;

function writes_queued() : boolean;
begin
  return exists i : queue_index_t do i < queue_count & is_write_command(queue[i]) end;
end;

-- A fill is outstanding from its load into east_cmd until its beat arrives
function fill_outstanding() : boolean;
begin
  return fill_state = FILL_SENT | fill_state = FILL_RETURNING;
end;

-- Miss chain hold, from the miss until the replay store is empty
-- A hold for a free frame does not count. Between fills the hold is lifted
-- while the log queue blocks the replays and the command queue has no room.
function chain_hold() : boolean;
begin
  if fill_state != NO_FILL then
    return true;
  endif;
  if replay_count = 0 | hold then
    return false;
  endif;
  return !(LOG_BLOCK_LIFT = 1 & log_blocked() & !command_room());
end;

-- Host reads wait in the queue during a chain, but are let through to an own
-- command queued behind them unless a fill is outstanding.
function host_reads_held() : boolean;
begin
  return chain_hold() & (!own_queued() | fill_outstanding());
end;

-- Overlay the newest value of a pair on the word read from the macro, in the
-- order of the plan: write buffer, the words written at the last three edges,
-- then the word in P4
function newest(read_word : word_t; p : pair_t) : word_t;
var w : word_t;
begin
  w := read_word;
  for i : buffer_index_t do
    if i < buffer_count then
      if buffer[i].pair = p then
        w := buffer[i];
      endif;
    endif;
  endfor;
  for k := HISTORY - 1 to 0 by -1 do
    if history[k].valid then
      if history[k].pair = p then
        w := history[k];
      endif;
    endif;
  endfor;
  if p4.valid & p4.word_valid then
    if p4.word.pair = p then
      w := p4.word;
    endif;
  endif;
  return w;
end;

-- Empty a stage

procedure empty_stage(var s : stage_t);
begin
  undefine s;
  s.valid := false;
end;

procedure empty_p4(var s : p4_t);
begin
  undefine s;
  s.valid := false;
end;

-- Queue an operation for replay

procedure push_replay(o : op_t);
begin
  assert replay_count < REPLAY_DEPTH "replay queue overflow";
  replay[replay_count] := o;
  undefine replay[replay_count].lock_hit;
  undefine replay[replay_count].read_word;
  replay_count := replay_count + 1;
end;

procedure remove_replay(i : replay_index_t);
begin
  for j : replay_index_t do
    if j >= i & j + 1 < replay_count then
      replay[j] := replay[j + 1];
    endif;
  endfor;
  replay_count := replay_count - 1;
  undefine replay[replay_count];
end;

-- Build an operation from a request

function make_op(request : request_t; b : host_block_t) : op_t;
var o : op_t;
begin
  undefine o;
  switch request
  case LOCK_0, LOCK_1:
    o.kind := LOCK;
    if request = LOCK_0 then o.block := job_block(0); else o.block := job_block(1); endif;
  case COMMIT_0, COMMIT_1:
    o.kind := COMMIT;
    if request = COMMIT_0 then o.block := job_block(0); else o.block := job_block(1); endif;
  case HOST_READ:
    o.kind := READ;
    o.block := host_block(b);
  case HOST_WRITE:
    o.kind := WRITE;
    o.block := host_block(b);
  case HOST_GROW:
    o.kind := GROW;
    o.block := host_block(b);
  endswitch;
  o.pair := pair_of(o.block);
  return o;
end;

function is_host(o : op_t) : boolean;
begin
  return o.kind = READ | o.kind = WRITE | o.kind = GROW;
end;

-- Offer repack requests in the order of the job
function request_offered(request : request_t) : boolean;
begin
  switch request
  case NO_REQUEST:
    return true;
  case LOCK_0:
    return job[0] = JOB_IDLE;
  case LOCK_1:
    return job[0] != JOB_IDLE & job[1] = JOB_IDLE;
  case COMMIT_0:
    return job[0] = LOCKED;
  case COMMIT_1:
    return job[1] = LOCKED;
  else
    return host_ops < HOST_OPS;
  endswitch;
end;

-- Count a request taken into P0

procedure note_request_sent(request : request_t);
begin
  switch request
  case LOCK_0:
    job[0] := LOCK_SENT;
  case LOCK_1:
    job[1] := LOCK_SENT;
  case COMMIT_0:
    job[0] := COMMIT_SENT;
  case COMMIT_1:
    job[1] := COMMIT_SENT;
  case HOST_READ, HOST_WRITE, HOST_GROW:
    host_ops := host_ops + 1;
  else
  endswitch;
end;

-- Free the source frame once every lock of the job is released
procedure job_progress();
begin
  if !source_freed & job[0] = JOB_DONE & job[1] = JOB_DONE then
    assert !location_in_use(SOURCE) "source frame freed while a block maps into it";
    source_freed := true;
    pool := pool + 1;
  endif;
end;

-- Resolve the operation in P3
-- The DRAM table takes a write-back, and a fill reads it, as the command
-- reaches the arbiter. Own commands keep their order up to the fabric, so this
-- is the order in which the fabric sees them.
procedure resolve(var next : p4_t; var squash : squash_t; var command : command_t; var logs : boolean);
var o : op_t;
var view : word_t;
var b : block_t;
var h : half_t;
var appends : boolean;
var found : boolean;
begin
  o := p3.op;
  next.valid := true;
  next.word_valid := false;

  -- Write back a dirty victim and write the fill
  if o.kind = FILL then
    if o.read_word.valid then
      if o.read_word.dirty then
        assert matches_shadow(o.read_word) "victim written back without its newest value";
        command := OWN_WRITE;
        table[o.read_word.pair] := o.read_word;
        table[o.read_word.pair].dirty := false;
      else
        assert matches_shadow(table[o.read_word.pair]) "clean victim differs from the table";
      endif;
    endif;
    next.word_valid := true;
    next.word := o.fill_word;
    fill_state := NO_FILL;
    return;
  endif;

  -- Squash on a miss and fetch the word
  if !o.read_word.valid | o.read_word.pair != o.pair then
    squash := MISS_SQUASH;
    command := FILL_READ;
    fill_data := table[o.pair];
    fill_data.valid := true;
    return;
  endif;

  view := newest(o.read_word, o.pair);
  assert matches_shadow(view) "operation resolved against an old value of its pair";
  b := o.block;
  h := half_of(b);

  switch o.kind
  case READ:
    command := HOST_READ_COMMAND;

  case WRITE, GROW:
    assert o.lock_hit | !shadow_lock[b] "host write missed a lock taken before it";
    appends := o.kind = GROW | o.lock_hit;
    if appends & append_room = 0 & (!spare | rest_pending) then
      squash := HOLD_SQUASH;
      hold := true;
      return;
    endif;
    -- Mark the lock stale only here. A write that is squashed and replayed
    -- compares again, and must not leave a mark from its first pass.
    if o.lock_hit then
      for e : entry_t do
        if locks[e].valid then
          if locks[e].block = b then
            locks[e].stale := true;
          endif;
        endif;
      endfor;
    endif;

    view.block[h].version := view.block[h].version + 1;
    if appends then
      if append_room = 0 then
        spare := false;
        append_room := FRAME_APPENDS;
        rest_pending := true;
      endif;
      append_room := append_room - 1;
      assert !location_in_use(FIRST_APPEND + next_append) "append given space in use";
      view.block[h].location := FIRST_APPEND + next_append;
      next_append := next_append + 1;
    endif;
    view.dirty := true;
    shadow[b] := view.block[h];
    next.word_valid := true;
    next.word := view;
    command := HOST_WRITE_COMMAND;
    logs := appends;

  case LOCK:
    for e : entry_t do
      if locks[e].valid then
        if locks[e].block = b then
          if view.block[h].location != SOURCE then
            undefine locks[e];
            locks[e].valid := false;
            job[job_of(b)] := JOB_DONE;
          else
            locks[e].version := view.block[h].version;
            shadow_lock[b] := true;
            job[job_of(b)] := LOCKED;
          endif;
        endif;
      endif;
    endfor;
    assert job[job_of(b)] != LOCK_SENT "lock resolved without its entry";
    job_progress();

  case COMMIT:
    found := false;
    for e : entry_t do
      if locks[e].valid then
        if locks[e].block = b then
          found := true;
          if !locks[e].stale & locks[e].version = view.block[h].version then
            view.block[h].location := DESTINATION;
            view.dirty := true;
            shadow[b] := view.block[h];
            next.word_valid := true;
            next.word := view;
          endif;
          undefine locks[e];
          locks[e].valid := false;
        endif;
      endif;
    endfor;
    assert found "commit without a lock";
    logs := true;
    shadow_lock[b] := false;
    job[job_of(b)] := JOB_DONE;
    job_progress();
  endswitch;
end;

-- Find a posted word of a set

function set_posted(t : set_t) : boolean;
begin
  return exists i : buffer_index_t do i < buffer_count & set_of(buffer[i].pair) = t end;
end;

-- Remove a posted word

procedure remove_buffer(i : buffer_index_t);
begin
  for j : buffer_index_t do
    if j >= i & j + 1 < buffer_count then
      buffer[j] := buffer[j + 1];
    endif;
  endfor;
  buffer_count := buffer_count - 1;
  undefine buffer[buffer_count];
end;

-- Queue squashed operations ahead of those already waiting, oldest first
procedure squash_into_replay();
var waiting : array [replay_index_t] of op_t;
var waiting_count : replay_count_t;
begin
  waiting := replay;
  waiting_count := replay_count;
  undefine replay;
  replay_count := 0;
  push_replay(p3.op);
  if p2.valid then
    push_replay(p2.op);
  endif;
  if sram_stage.valid then
    push_replay(sram_stage.op);
  endif;
  if p0.valid then
    push_replay(p0.op);
  endif;
  for i : replay_index_t do
    if i < waiting_count then
      push_replay(waiting[i]);
    endif;
  endfor;
  empty_stage(p0);
  empty_stage(sram_stage);
  empty_stage(p2);
  empty_stage(p3);
end;

-- Load a command into east_cmd, or queue it

procedure load_east(c : command_t);
begin
  assert !(c = HOST_READ_COMMAND & fill_outstanding()) "host read loaded while a fill is outstanding";
  east_valid := true;
  if c = FILL_READ then
    fill_state := FILL_SENT;
  endif;
end;

procedure push_queue(c : command_t);
begin
  assert queue_count < QUEUE_DEPTH "command queue overflow";
  queue[queue_count] := c;
  queue_count := queue_count + 1;
  if c = FILL_READ then
    fill_state := FILL_QUEUED;
  endif;
end;

procedure pop_queue();
begin
  for i : queue_index_t do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    endif;
  endfor;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

-- Arbitrate the front end's command of the cycle and the queue head
-- An own command goes straight to the register past queued host commands
-- while no own command is queued. A write-back or log record passes only
-- host reads.
procedure arbitrate(c : command_t; east_free : boolean; reads_held : boolean);
var direct : boolean;
begin
  direct := queue_count = 0;
  if c != NO_COMMAND & is_own(c) & queue_count > 0 & !own_queued() then
    direct := !is_write_command(c) | !writes_queued();
  endif;

  if direct then
    if c != NO_COMMAND then
      if east_free & (is_write_command(c) | is_own(c) | !reads_held) then
        load_east(c);
      else
        push_queue(c);
      endif;
    endif;
  else
    if east_free & !(reads_held & queue[0] = HOST_READ_COMMAND) then
      load_east(queue[0]);
      pop_queue();
    endif;
    if c != NO_COMMAND then
      push_queue(c);
    endif;
  endif;
end;

-- Advance one clock edge
procedure clock(request : request_t; b : host_block_t; ready : boolean; fill_arrives : boolean; retire : boolean;
                record_arrives : boolean);
var next : p4_t;
var squash : squash_t;
var old_locks : array [entry_t] of lock_t;
var moving : stage_t;
var reads_bank : boolean;
var written : word_t;
var merged : boolean;
var o : op_t;
var taken : boolean;
var found : boolean;
var command : command_t;
var logs : boolean;
var reads_held : boolean;
var room : boolean;
var record_ready : boolean;
var repack_room : boolean;
var log_room : boolean;
var east_free : boolean;
begin
  undefine written;
  written.valid := false;

  -- Sample the registered conditions of the cycle
  reads_held := host_reads_held();
  room := command_room();
  record_ready := rest_pending | log_count > 0;
  repack_room := log_count + loggers() < LOG_DEPTH;

  -- Let the fabric take east_cmd
  east_free := !east_valid | ready;
  if east_valid & !ready then
    held_cycles := held_cycles + 1;
  endif;
  if east_valid & ready then
    east_valid := false;
    if fill_state = FILL_SENT then
      fill_state := FILL_RETURNING;
    endif;
  endif;

  -- Resolve P3
  old_locks := locks;
  empty_p4(next);
  squash := NO_SQUASH;
  command := NO_COMMAND;
  logs := false;
  if p3.valid then
    resolve(next, squash, command, logs);
  endif;

  -- Write a log record in a cycle in which resolve drives no command
  -- The retire record of the append frame goes first.
  if !(p3.valid & (is_host(p3.op) | p3.op.kind = FILL)) & command = NO_COMMAND & room & record_ready then
    command := OWN_WRITE;
    if rest_pending then
      rest_pending := false;
    else
      log_count := log_count - 1;
    endif;
  endif;

  arbitrate(command, east_free, reads_held);

  -- Queue the record of the resolved operation, then the repack record
  if logs then
    assert log_count < LOG_DEPTH "log queue overflow";
    log_count := log_count + 1;
  endif;
  if repack_pending & repack_room then
    assert log_count < LOG_DEPTH "log queue overflow";
    log_count := log_count + 1;
    repack_pending := false;
  endif;
  if record_arrives then
    repack_pending := true;
    repack_left := repack_left - 1;
  endif;

  -- Read the macro and compare the lock table for the operation leaving P0
  -- An operation stays in P0 while the buffer is full, so that a word posted
  -- at this edge finds an entry. A fill reads its victim only after every
  -- posted word of its set has retired, so the victim in the macro is the
  -- newest.
  empty_stage(moving);
  reads_bank := false;
  if p0.valid & squash = NO_SQUASH & buffer_count < BUFFER_DEPTH &
     !(p0.op.kind = FILL & set_posted(set_of(p0.op.pair))) then
    moving := p0;
    moving.op.read_word := way[set_of(moving.op.pair)];
    moving.op.lock_hit := false;
    if moving.op.kind != FILL then
      for e : entry_t do
        if old_locks[e].valid then
          if old_locks[e].block = moving.op.block then
            moving.op.lock_hit := true;
          endif;
        endif;
      endfor;
    endif;
    -- A lock operation takes its entry here, ahead of every younger
    -- compare, and records the version when it resolves.
    if moving.op.kind = LOCK & !moving.op.lock_hit then
      found := false;
      for e : entry_t do
        if !found & !locks[e].valid then
          locks[e].valid := true;
          locks[e].block := moving.op.block;
          locks[e].stale := false;
          found := true;
        endif;
      endfor;
      assert found "lock table full";
    endif;
    reads_bank := true;
    empty_stage(p0);
  endif;

  -- Write the new word, or post it
  if next.valid & next.word_valid then
    if reads_bank then
      merged := false;
      for i : buffer_index_t do
        if i < buffer_count then
          if buffer[i].pair = next.word.pair then
            buffer[i] := next.word;
            merged := true;
          endif;
        endif;
      endfor;
      if !merged then
        assert buffer_count < BUFFER_DEPTH "write buffer overflow";
        buffer[buffer_count] := next.word;
        buffer_count := buffer_count + 1;
      endif;
    else
      -- A direct write drops an older posted word of its pair, which would
      -- otherwise retire over it.
      way[set_of(next.word.pair)] := next.word;
      written := next.word;
      for i : buffer_index_t do
        if i < buffer_count then
          if buffer[i].pair = next.word.pair then
            remove_buffer(i);
          endif;
        endif;
      endfor;
    endif;
  endif;

  -- Retire the oldest posted word into the idle bank
  if !reads_bank & !written.valid & buffer_count > 0 & retire then
    way[set_of(buffer[0].pair)] := buffer[0];
    written := buffer[0];
    remove_buffer(0);
  endif;

  -- Shift the write history
  for k := HISTORY - 1 to 1 by -1 do
    history[k] := history[k - 1];
  endfor;
  history[0] := written;

  -- Squash younger operations, or advance every stage
  if squash != NO_SQUASH then
    squash_into_replay();
    p4 := next;
  else
    p4 := next;
    p3 := p2;
    p2 := sram_stage;
    sram_stage := moving;
  endif;

  -- Take a spare frame from the pool
  if !spare & pool > 0 then
    spare := true;
    pool := pool - 1;
  endif;
  if hold & spare & !rest_pending then
    hold := false;
  endif;

  -- Load P0
  -- After a miss only the fill enters, and the squashed operations follow
  -- once the fill is written. While a growing write waits for a frame,
  -- internal operations pass the waiting host operations. Every operation
  -- but the fill needs log room. Replays of a miss chain enter without the
  -- room flag of the command queue, the others need it.
  log_room := !log_blocked();
  room := command_room();
  if !p0.valid & squash = NO_SQUASH then
    if fill_state = FILL_RETURNING then
      if fill_arrives then
        undefine o;
        o.kind := FILL;
        o.pair := fill_data.pair;
        o.fill_word := fill_data;
        o.fill_word.dirty := false;
        p0.valid := true;
        p0.op := o;
        fill_state := FILL_IN_PIPELINE;
        undefine fill_data;
      endif;
    elsif fill_state = NO_FILL & replay_count > 0 & log_room then
      taken := false;
      if room | !hold then
        for i : replay_index_t do
          if !taken & i < replay_count then
            if !hold | !is_host(replay[i]) then
              p0.valid := true;
              p0.op := replay[i];
              remove_replay(i);
              taken := true;
            endif;
          endif;
        endfor;
      endif;
      if !taken & hold & room & (request = LOCK_0 | request = LOCK_1 | request = COMMIT_0 | request = COMMIT_1) then
        p0.valid := true;
        p0.op := make_op(request, b);
        note_request_sent(request);
      endif;
    elsif fill_state = NO_FILL & replay_count = 0 & request != NO_REQUEST & log_room & room then
      p0.valid := true;
      p0.op := make_op(request, b);
      note_request_sent(request);
    endif;
  endif;
end;

-- Start with pairs 0 and 2 cached
-- The append frame has room for one append and the pool is at its reserve,
-- so a second growing write waits until the job frees its source frame.

startstate "pairs 0 and 2 cached, pair 1 in DRAM"
begin
  undefine p0;
  undefine sram_stage;
  undefine p2;
  undefine p3;
  undefine p4;
  undefine buffer;
  undefine history;
  undefine replay;
  undefine fill_data;
  undefine locks;
  undefine table;
  undefine way;
  undefine queue;

  p0.valid := false;
  sram_stage.valid := false;
  p2.valid := false;
  p3.valid := false;
  p4.valid := false;
  buffer_count := 0;
  for k : history_index_t do
    history[k].valid := false;
  endfor;
  replay_count := 0;
  fill_state := NO_FILL;
  hold := false;
  queue_count := 0;
  east_valid := false;
  held_cycles := 0;
  log_count := 0;
  repack_pending := false;
  repack_left := REPACK_RECORDS;
  rest_pending := false;

  for b : block_t do
    shadow[b].version := 0;
    if b = job_block(0) | b = job_block(1) then
      shadow[b].location := SOURCE;
    else
      shadow[b].location := ELSEWHERE;
    endif;
    shadow_lock[b] := false;
  endfor;
  for p : pair_t do
    table[p].valid := false;
    table[p].pair := p;
    table[p].dirty := false;
    for h : half_t do
      table[p].block[h] := shadow[p * 2 + h];
    endfor;
  endfor;
  way[0] := table[0];
  way[0].valid := true;
  way[1] := table[2];
  way[1].valid := true;

  for e : entry_t do
    locks[e].valid := false;
  endfor;
  for j : job_index_t do
    job[j] := JOB_IDLE;
  endfor;
  source_freed := false;

  append_room := 1;
  spare := false;
  pool := 0;
  next_append := 0;
  host_ops := 0;
end;

-- Clock the pipeline

-- Reads and growing writes go to one block of each pair in set 0. In-place
-- writes also go to the neighbor of a job block and to pair 2.
function offer_request(f : offer_t) : request_t;
begin
  switch f
  case 0: return NO_REQUEST;
  case 1: return LOCK_0;
  case 2: return LOCK_1;
  case 3: return COMMIT_0;
  case 4: return COMMIT_1;
  case 5, 6: return HOST_READ;
  case 7, 8: return HOST_GROW;
  else return HOST_WRITE;
  endswitch;
end;

function offer_block(f : offer_t) : host_block_t;
begin
  switch f
  case 6, 8: return 2;
  case 9, 10, 11, 12: return f - 9;
  else return 0;
  endswitch;
end;

function fill_resolving() : boolean;
begin
  return p3.valid & p3.op.kind = FILL;
end;

-- The fabric may hold east_cmd for a cycle in all. The write buffer may leave
-- a free cycle unused, which covers a deeper buffer and any retire order among
-- banks. The repack path offers its record once, in any cycle of a miss chain.
function fabric_choice(ready : boolean) : boolean;
begin
  return ready | (east_valid & held_cycles < HELD_CYCLES);
end;

function record_choice(record_arrives : boolean) : boolean;
begin
  return !record_arrives | (repack_left > 0 & !repack_pending & (fill_state != NO_FILL | replay_count > 0));
end;

ruleset offer : offer_t; ready : boolean; retire : boolean; record_arrives : boolean do
  rule "clock edge"
    (fill_state = NO_FILL | fill_resolving()) &
    fabric_choice(ready) &
    request_offered(offer_request(offer)) &
    (retire | buffer_count > 0) &
    record_choice(record_arrives)
  ==>
  begin
    clock(offer_request(offer), offer_block(offer), ready, false, retire, record_arrives);
  end;
end;

-- Offer no request while a miss is served, since only the fill can enter P0
ruleset ready : boolean; fill_arrives : boolean; retire : boolean; record_arrives : boolean do
  rule "clock edge during a miss"
    fill_state != NO_FILL & !fill_resolving() &
    fabric_choice(ready) &
    (!fill_arrives | fill_state = FILL_RETURNING) &
    (retire | buffer_count > 0) &
    record_choice(record_arrives)
  ==>
  begin
    clock(NO_REQUEST, 0, ready, fill_arrives, retire, record_arrives);
  end;
end;

-- Check

invariant "no update lost"
  quiet() ->
    forall p : pair_t do
      (way[set_of(p)].valid & way[set_of(p)].pair = p) ?
        (matches_shadow(way[set_of(p)]) & (way[set_of(p)].dirty | matches_shadow(table[p]))) :
        matches_shadow(table[p])
    end;

-- A quiet pipeline always admits the next lookup or commit of the job, so a
-- pipeline that can always drain also lets the job finish.
liveness "pipeline drains"
  quiet();
