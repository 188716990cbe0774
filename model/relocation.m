-- Relocation protocol model

const
  BLOCKS : 3;
  FRAMES : 4;
  FRAME_UNITS : 3;
  BLOCK_UNITS : 2;
  RESERVE : 1;
  HOST_WRITES : 3;
  FABRIC_DEPTH : 3;

type
  block_t : 0..BLOCKS-1;
  slot_t : 0..BLOCKS-1;
  slot_count_t : 0..BLOCKS;
  frame_t : 0..FRAMES-1;
  frame_count_t : 0..FRAMES;
  unit_t : 0..FRAME_UNITS-1;
  length_t : 1..BLOCK_UNITS;
  pointer_t : 0..FRAME_UNITS;
  version_t : 0..HOST_WRITES;
  write_count_t : 0..HOST_WRITES;
  fabric_index_t : 0..FABRIC_DEPTH-1;
  fabric_count_t : 0..FABRIC_DEPTH;

  frame_use_t : enum { FREE, SPARE, APPEND, STAGING, USED };

  data_t : record
    block : block_t;
    version : version_t;
  end;

  metadata_t : record
    valid : boolean;
    frame : frame_t;
    offset : unit_t;
    length : length_t;
    version : version_t;
  end;

  lock_t : record
    valid : boolean;
    stale : boolean;
    version : version_t;
  end;

  command_kind_t : enum { HOST_READ, REPACK_READ, HOST_WRITE, DRAIN_WRITE };

  command_t : record
    kind : command_kind_t;
    frame : frame_t;
    offset : unit_t;
    length : length_t;
    data : data_t;
    slot : slot_t;
  end;

  job_state_t : enum { JOB_NONE, JOB_WRITTEN, JOB_RUNNING, JOB_DONE };

  slot_state_t : enum { SLOT_EMPTY, SLOT_LISTED, SLOT_READING,
                        SLOT_READ, SLOT_STAGED, SLOT_DRAINED, SLOT_DONE };

  slot_record_t : record
    state : slot_state_t;
    block : block_t;
    offset : unit_t;
    length : length_t;
    data : data_t;
    destination : frame_t;
    destination_offset : unit_t;
  end;

var
  metadata : array [block_t] of metadata_t;
  locks : array [block_t] of lock_t;
  memory : array [frame_t] of array [unit_t] of data_t;
  frame_use : array [frame_t] of frame_use_t;

  append_frame : frame_t;
  append_pointer : pointer_t;
  spare_valid : boolean;
  spare_frame : frame_t;

  fabric : array [fabric_index_t] of command_t;
  fabric_count : fabric_count_t;

  host_writes : write_count_t;
  read_pending : boolean;
  read_expected : data_t;

  job_state : job_state_t;
  job_source : frame_t;
  slots : array [slot_t] of slot_record_t;
  staging_open : boolean;
  staging_draining : boolean;
  staging_frame : frame_t;
  staging_pointer : pointer_t;

-- Count the pool

function pool_count() : frame_count_t;
var count : frame_count_t;
begin
  count := 0;
  for f : frame_t do
    if frame_use[f] = FREE then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

-- The pool gives its lowest free frame. Which free frame it gives does not
-- change any check, and a fixed choice keeps the state count down.
function first_free_frame() : frame_t;
begin
  for f : frame_t do
    if frame_use[f] = FREE then
      return f;
    endif;
  endfor;
  error "pool is empty";
end;

function ranges_overlap(a : command_t; b : command_t) : boolean;
begin
  if a.frame != b.frame then
    return false;
  endif;
  return a.offset < b.offset + b.length & b.offset < a.offset + a.length;
end;

function unit_holds(f : frame_t; u : unit_t; d : data_t) : boolean;
begin
  if isundefined(memory[f][u].block) then
    return false;
  endif;
  return memory[f][u].block = d.block & memory[f][u].version = d.version;
end;

function range_holds(f : frame_t; offset : unit_t; length : length_t; d : data_t) : boolean;
begin
  for u : unit_t do
    if u >= offset & u < offset + length then
      if !unit_holds(f, u, d) then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

function maps_into(f : frame_t) : boolean;
begin
  return exists b : block_t do metadata[b].valid & metadata[b].frame = f end;
end;

function write_pending_to(b : block_t) : boolean;
var c : command_t;
begin
  undefine c;
  c.frame := metadata[b].frame;
  c.offset := metadata[b].offset;
  c.length := metadata[b].length;
  for i : fabric_index_t do
    if i < fabric_count then
      if (fabric[i].kind = HOST_WRITE | fabric[i].kind = DRAIN_WRITE) & ranges_overlap(fabric[i], c) then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function block_intact(b : block_t) : boolean;
var d : data_t;
begin
  if !metadata[b].valid then
    return true;
  endif;
  if write_pending_to(b) then
    return true;
  endif;
  d.block := b;
  d.version := metadata[b].version;
  return range_holds(metadata[b].frame, metadata[b].offset, metadata[b].length, d);
end;

function write_appends(b : block_t; units : length_t) : boolean;
begin
  if locks[b].valid | !metadata[b].valid then
    return true;
  endif;
  return units > metadata[b].length;
end;

procedure send(c : command_t);
begin
  assert fabric_count < FABRIC_DEPTH "fabric overflow";
  fabric[fabric_count] := c;
  fabric_count := fabric_count + 1;
end;

procedure remove_command(i : fabric_index_t);
begin
  for j : fabric_index_t do
    if j >= i & j + 1 < fabric_count then
      fabric[j] := fabric[j + 1];
    endif;
  endfor;
  fabric_count := fabric_count - 1;
  undefine fabric[fabric_count];
end;

procedure clear_slots();
begin
  undefine slots;
  for s : slot_t do
    slots[s].state := SLOT_EMPTY;
  endfor;
end;

function no_slot_to_stage() : boolean;
begin
  return forall s : slot_t do
    slots[s].state != SLOT_LISTED & slots[s].state != SLOT_READING & slots[s].state != SLOT_READ
  end;
end;

function waiting_slot_does_not_fit() : boolean;
begin
  return exists s : slot_t do
    slots[s].state = SLOT_READ & staging_pointer + slots[s].length > FRAME_UNITS
  end;
end;

-- Start with blocks 0 and 1 in frame 0

startstate "blocks 0 and 1 in frame 0, block 2 unmapped"
begin
  undefine metadata;
  undefine memory;
  undefine fabric;
  undefine locks;
  undefine read_expected;
  undefine job_source;
  undefine spare_frame;
  undefine staging_frame;
  undefine staging_pointer;

  for b : block_t do
    metadata[b].version := 0;
    locks[b].valid := false;
    if b < 2 then
      metadata[b].valid := true;
      metadata[b].frame := 0;
      metadata[b].offset := b;
      metadata[b].length := 1;
      memory[0][b].block := b;
      memory[0][b].version := 0;
    else
      metadata[b].valid := false;
    endif;
  endfor;

  frame_use[0] := USED;
  frame_use[1] := APPEND;
  for f : frame_t do
    if f >= 2 then
      frame_use[f] := FREE;
    endif;
  endfor;
  append_frame := 1;
  append_pointer := 0;
  spare_valid := false;

  fabric_count := 0;
  host_writes := 0;
  read_pending := false;

  job_state := JOB_NONE;
  clear_slots();
  staging_open := false;
  staging_draining := false;
end;

-- Read a block

ruleset b : block_t do
  rule "host read"
    !read_pending & metadata[b].valid & fabric_count < FABRIC_DEPTH
  ==>
  var c : command_t;
  begin
    undefine c;
    c.kind := HOST_READ;
    c.frame := metadata[b].frame;
    c.offset := metadata[b].offset;
    c.length := metadata[b].length;
    send(c);
    read_pending := true;
    read_expected.block := b;
    read_expected.version := metadata[b].version;
  end;
end;

-- Write a block

ruleset b : block_t; units : length_t do
  rule "host write"
    host_writes < HOST_WRITES & fabric_count < FABRIC_DEPTH &
    !(write_appends(b, units) & append_pointer + units > FRAME_UNITS & !spare_valid)
  ==>
  var c : command_t;
  begin
    undefine c;
    c.kind := HOST_WRITE;
    host_writes := host_writes + 1;

    -- Append, retiring a full append frame
    if write_appends(b, units) then
      if locks[b].valid then
        locks[b].stale := true;
      endif;
      if append_pointer + units > FRAME_UNITS then
        frame_use[append_frame] := USED;
        append_frame := spare_frame;
        frame_use[spare_frame] := APPEND;
        append_pointer := 0;
        spare_valid := false;
        undefine spare_frame;
      endif;
      metadata[b].valid := true;
      metadata[b].frame := append_frame;
      metadata[b].offset := append_pointer;
      append_pointer := append_pointer + units;
    endif;

    -- Count the version and send the command
    metadata[b].length := units;
    metadata[b].version := metadata[b].version + 1;
    c.frame := metadata[b].frame;
    c.offset := metadata[b].offset;
    c.length := units;
    c.data.block := b;
    c.data.version := metadata[b].version;
    send(c);
  end;
end;

-- Take a spare frame

rule "allocator takes a spare"
  !spare_valid & pool_count() > RESERVE
==>
var f : frame_t;
begin
  f := first_free_frame();
  frame_use[f] := SPARE;
  spare_valid := true;
  spare_frame := f;
end;

-- Write a job

-- Software lists a frame only after the engine has retired it. A listing of
-- the append frame can miss a block appended before the frame retires.
ruleset f : frame_t do
  rule "software writes a job"
    job_state = JOB_NONE & frame_use[f] = USED & maps_into(f)
  ==>
  var s : slot_count_t;
  begin
    s := 0;
    for b : block_t do
      if metadata[b].valid & metadata[b].frame = f then
        slots[s].state := SLOT_LISTED;
        slots[s].block := b;
        s := s + 1;
      endif;
    endfor;
    job_source := f;
    job_state := JOB_WRITTEN;
  end;
end;

-- Fetch the job, dropping it when its frame takes appends

rule "engine fetches the job"
  job_state = JOB_WRITTEN
==>
begin
  if job_source = append_frame | (spare_valid & job_source = spare_frame) then
    job_state := JOB_DONE;
    undefine job_source;
    clear_slots();
  else
    job_state := JOB_RUNNING;
  endif;
end;

-- Lock, look up and read

-- The lock, the lookup and the read command form one step here. Their timing
-- in the metadata pipeline is checked by the pipeline model.
ruleset s : slot_t do
  rule "repack locks, looks up and reads"
    job_state = JOB_RUNNING & slots[s].state = SLOT_LISTED & fabric_count < FABRIC_DEPTH
  ==>
  var b : block_t;
  var c : command_t;
  begin
    b := slots[s].block;
    assert !locks[b].valid "lock taken twice";

    -- Skip a block that left the source frame
    if !metadata[b].valid | metadata[b].frame != job_source then
      undefine slots[s];
      slots[s].state := SLOT_DONE;
      return;
    endif;

    locks[b].valid := true;
    locks[b].stale := false;
    locks[b].version := metadata[b].version;
    slots[s].offset := metadata[b].offset;
    slots[s].length := metadata[b].length;
    slots[s].state := SLOT_READING;

    undefine c;
    c.kind := REPACK_READ;
    c.frame := job_source;
    c.offset := slots[s].offset;
    c.length := slots[s].length;
    c.slot := s;
    send(c);
  end;
end;

-- Complete a command

-- The fabric keeps commands with overlapping ranges in order and completes
-- the others in any order.

ruleset i : fabric_index_t do
  rule "fabric completes a command"
    i < fabric_count &
    !(exists j : fabric_index_t do j < i & ranges_overlap(fabric[j], fabric[i]) end)
  ==>
  var c : command_t;
  var expected : data_t;
  begin
    c := fabric[i];
    remove_command(i);

    switch c.kind
    case HOST_WRITE, DRAIN_WRITE:
      for u : unit_t do
        if u >= c.offset & u < c.offset + c.length then
          memory[c.frame][u] := c.data;
        endif;
      endfor;

    case HOST_READ:
      assert read_pending "host read data without a read";
      assert range_holds(c.frame, c.offset, c.length, read_expected) "host read returned stale data";
      read_pending := false;
      undefine read_expected;

    case REPACK_READ:
      assert slots[c.slot].state = SLOT_READING "repack read data for a slot that is not reading";
      expected.block := slots[c.slot].block;
      expected.version := locks[expected.block].version;
      assert range_holds(c.frame, c.offset, c.length, expected) "repack read returned stale data";
      slots[c.slot].data := expected;
      slots[c.slot].state := SLOT_READ;
    endswitch;
  end;
end;

-- Open a staging frame

rule "repack opens a staging frame"
  !staging_open & pool_count() > 0 &
  (exists s : slot_t do slots[s].state = SLOT_READ end)
==>
var f : frame_t;
begin
  f := first_free_frame();
  frame_use[f] := STAGING;
  staging_open := true;
  staging_draining := false;
  staging_frame := f;
  staging_pointer := 0;
end;

-- Stage a block

ruleset s : slot_t do
  rule "repack stages a block"
    slots[s].state = SLOT_READ & staging_open & !staging_draining &
    staging_pointer + slots[s].length <= FRAME_UNITS
  ==>
  begin
    slots[s].destination := staging_frame;
    slots[s].destination_offset := staging_pointer;
    staging_pointer := staging_pointer + slots[s].length;
    slots[s].state := SLOT_STAGED;
  end;
end;

-- Drain when the next block does not fit or none is left

rule "repack starts a drain"
  staging_open & !staging_draining &
  (exists s : slot_t do slots[s].state = SLOT_STAGED end) &
  (no_slot_to_stage() | waiting_slot_does_not_fit())
==>
begin
  staging_draining := true;
end;

ruleset s : slot_t do
  rule "repack issues a drain piece"
    staging_draining & slots[s].state = SLOT_STAGED & fabric_count < FABRIC_DEPTH
  ==>
  var c : command_t;
  begin
    undefine c;
    c.kind := DRAIN_WRITE;
    c.frame := slots[s].destination;
    c.offset := slots[s].destination_offset;
    c.length := slots[s].length;
    c.data := slots[s].data;
    send(c);
    slots[s].state := SLOT_DRAINED;

    -- Close the staging frame after its last piece
    if !(exists t : slot_t do slots[t].state = SLOT_STAGED end) then
      frame_use[staging_frame] := USED;
      staging_open := false;
      staging_draining := false;
      undefine staging_frame;
      undefine staging_pointer;
    endif;
  end;
end;

-- Commit and release

-- A commit resolves in the metadata pipeline, which checks the lock and the
-- version in one step.

ruleset s : slot_t do
  rule "repack commits"
    slots[s].state = SLOT_DRAINED
  ==>
  var b : block_t;
  begin
    b := slots[s].block;
    assert locks[b].valid "commit without a lock";
    if !locks[b].stale & locks[b].version = metadata[b].version then
      metadata[b].frame := slots[s].destination;
      metadata[b].offset := slots[s].destination_offset;
    endif;
    undefine locks[b];
    locks[b].valid := false;
    undefine slots[s];
    slots[s].state := SLOT_DONE;
  end;
end;

-- Free the source frame

rule "repack frees the source frame"
  job_state = JOB_RUNNING &
  (forall s : slot_t do slots[s].state = SLOT_DONE | slots[s].state = SLOT_EMPTY end)
==>
begin
  assert !maps_into(job_source) "source frame freed while a block maps into it";
  frame_use[job_source] := FREE;
  job_state := JOB_DONE;
  undefine job_source;
  clear_slots();
end;

-- Check

invariant "a block maps only into a frame that holds blocks"
  forall b : block_t do
    metadata[b].valid ->
      (frame_use[metadata[b].frame] != FREE & frame_use[metadata[b].frame] != SPARE)
  end;

invariant "append frame and spare are marked"
  frame_use[append_frame] = APPEND & (spare_valid -> frame_use[spare_frame] = SPARE);

invariant "memory holds the last write of every block"
  forall b : block_t do
    block_intact(b)
  end;

liveness "relocation and host traffic finish"
  job_state = JOB_DONE & fabric_count = 0 & !read_pending;
