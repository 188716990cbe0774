-- Metadata pipeline model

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
  HELD_CYCLES : 3;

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

  command_t : enum { NO_COMMAND, HOST_COMMAND, FETCH, WRITE_BACK };

  p4_t : record
    valid : boolean;
    command : command_t;
    pair : pair_t;
    word_valid : boolean;
    word : word_t;
    write_back : word_t;
  end;

  lock_t : record
    valid : boolean;
    block : block_t;
    stale : boolean;
    version : version_t;
  end;

  job_state_t : enum { JOB_IDLE, LOCK_SENT, LOCKED, COMMIT_SENT, JOB_DONE };

  fill_state_t : enum { NO_FILL, FETCH_WAITING, FILL_RETURNING, FILL_IN_PIPELINE };

  squash_t : enum { NO_SQUASH, MISS_SQUASH, HOLD_SQUASH };

  -- Request offered at P0
  request_t : enum { NO_REQUEST, LOCK_0, LOCK_1, COMMIT_0, COMMIT_1,
                     HOST_READ, HOST_WRITE, HOST_GROW };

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

  -- DRAM table and architectural shadow
  table : array [pair_t] of word_t;
  shadow : array [block_t] of value_t;
  shadow_lock : array [block_t] of boolean;
  host_ops : host_count_t;
  held_cycles : held_count_t;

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
  return pipeline_empty() & replay_count = 0 & fill_state = NO_FILL & buffer_count = 0;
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
procedure resolve(var next : p4_t; var squash : squash_t);
var o : op_t;
var view : word_t;
var b : block_t;
var h : half_t;
var appends : boolean;
var found : boolean;
begin
  o := p3.op;
  next.valid := true;
  next.command := NO_COMMAND;
  next.pair := o.pair;
  next.word_valid := false;

  -- Write back a dirty victim and write the fill
  if o.kind = FILL then
    if o.read_word.valid then
      if o.read_word.dirty then
        assert matches_shadow(o.read_word) "victim written back without its newest value";
        next.command := WRITE_BACK;
        next.write_back := o.read_word;
        next.write_back.dirty := false;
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
    next.command := FETCH;
    fill_state := FETCH_WAITING;
    return;
  endif;

  view := newest(o.read_word, o.pair);
  assert matches_shadow(view) "operation resolved against an old value of its pair";
  b := o.block;
  h := half_of(b);

  switch o.kind
  case READ:
    next.command := HOST_COMMAND;

  case WRITE, GROW:
    assert o.lock_hit | !shadow_lock[b] "host write missed a lock taken before it";
    appends := o.kind = GROW | o.lock_hit;
    if appends & append_room = 0 & !spare then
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
    next.command := HOST_COMMAND;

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

-- Advance one clock edge
procedure clock(request : request_t; b : host_block_t; ready : boolean; fill_arrives : boolean; retire : boolean);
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
begin
  undefine written;
  written.valid := false;

  -- Hold every stage while the fabric refuses the command in P4
  -- The write buffer does not retire and the write history does not shift
  -- meanwhile, so the history still covers every write made since the held
  -- operations read the macro.
  if p4.valid & p4.command != NO_COMMAND & !ready then
    held_cycles := held_cycles + 1;
    if !spare & pool > 0 then
      spare := true;
      pool := pool - 1;
    endif;
    if hold & spare then
      hold := false;
    endif;
    return;
  endif;

  -- Issue the command in P4
  if p4.valid then
    switch p4.command
    case FETCH:
      fill_data := table[p4.pair];
      fill_data.valid := true;
      fill_state := FILL_RETURNING;
    case WRITE_BACK:
      table[p4.write_back.pair] := p4.write_back;
    else
    endswitch;
  endif;

  -- Resolve P3
  old_locks := locks;
  empty_p4(next);
  squash := NO_SQUASH;
  if p3.valid then
    resolve(next, squash);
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
  if hold & spare then
    hold := false;
  endif;

  -- Load P0
  -- After a miss only the fill enters, and the squashed operations follow
  -- once the fill is written. While a growing write waits for a frame,
  -- internal operations pass the waiting host operations.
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
    elsif fill_state = NO_FILL & replay_count > 0 then
      taken := false;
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
      if !taken & request != NO_REQUEST & (request = LOCK_0 | request = LOCK_1 | request = COMMIT_0 | request = COMMIT_1) then
        p0.valid := true;
        p0.op := make_op(request, b);
        note_request_sent(request);
      endif;
    elsif fill_state = NO_FILL & request != NO_REQUEST & !hold then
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
  held_cycles := 0;
end;

-- Clock the pipeline

-- Reads and growing writes go to one block of each pair in set 0. In-place
-- writes also go to the neighbor of a job block and to pair 2.
function host_request_used(request : request_t; b : host_block_t) : boolean;
begin
  switch request
  case HOST_READ, HOST_GROW:
    return b = 0 | b = 2;
  case HOST_WRITE:
    return true;
  else
    return b = 0;
  endswitch;
end;

-- The fabric may hold a command for a few cycles in all. The write buffer may
-- leave a free cycle unused, which covers a deeper buffer and any retire
-- order among banks.
ruleset request : request_t; b : host_block_t; ready : boolean; fill_arrives : boolean; retire : boolean do
  rule "clock edge"
    request_offered(request) &
    host_request_used(request, b) &
    (ready | (p4.valid & p4.command != NO_COMMAND & held_cycles < HELD_CYCLES)) &
    (!fill_arrives | fill_state = FILL_RETURNING) &
    (retire | buffer_count > 0)
  ==>
  begin
    clock(request, b, ready, fill_arrives, retire);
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

liveness "pipeline drains and the job finishes"
  quiet() & job[0] = JOB_DONE & job[1] = JOB_DONE;
