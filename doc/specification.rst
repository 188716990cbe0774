Cressida-RCE specification
==========================

Cressida-RCE relocates and compacts compressed memory in a CXL memory
expander controller. Host memory is kept in DRAM as 2 KiB blocks. Each block
is compressed and packed end to end at 16-byte granularity into 4 KiB frames,
or stored raw as 128 units of 16 bytes when compression saves less than 20%.
The engine translates every host block request into the block's place in
DRAM and passes its data between the compression and decompression engines on
the west and the memory fabric on the east. In the background it moves the
live blocks of sparse frames into fresh frames, so that whole frames return
to the free pool. One instance serves a pair of DDR5 channels, and the
controller carries two.

What you see at the ports and registers is fixed by the interface
specification. This document describes how the engine produces that
behavior. The block is built flat as one level, ``cressida_rce``, on ASAP7 at
1.0 GHz, with about 48,000 standard cells and 12 SRAM macros. There is no
hardened partition, so the timing of the block is its flat timing.

Units
-----

The engine has five units, each in its own module under the top level, and
shares five more parts between them. The cell figures are the budget at the
first synthesis, 48,000 in all.

.. table::

   =====================  ====================================  ======  ====================================================
   Unit                   Module and instance                   Cells   Job and macros
   =====================  ====================================  ======  ====================================================
   Translation front end  ``rce_front``, ``u_front``            10,000  request intake, metadata lookup from P0 to P3, miss
                                                                        handling and replay. 8 of ``fakeram_256x128``
                                                                        (4 ways, 2 banks).
   Line-lock table        ``rce_lock_table``, ``u_lock``        9,000   ``LOCK_ENTRIES`` entries, one per block in
                                                                        relocation, compared with every operation
   Free-frame allocator   ``rce_frame_alloc``, ``u_alloc``      2,500   pool of free frames with a repack reserve, refilled
                                                                        from and spilled to DRAM. 2 of ``fakeram7_256x32``.
   Repack data path       ``rce_repack``, ``u_repack``          6,000   job fetch, live block reads, realignment into a
                                                                        staging macro, drain into a fresh frame. 2 of
                                                                        ``fakeram_256x128``.
   Commit control         ``rce_commit``, ``u_commit``          7,000   resolve stage: forwarding, version check, new word,
                                                                        append reservation, write buffer, relocation
                                                                        commits, freed-space log
   Write path             ``rce_write_path``, ``u_write_path``  3,500   host write data, west to east, four stages
   Read path              ``rce_read_path``, ``u_read_path``    3,500   DRAM read data, east to west, four stages
   Command arbiter        ``rce_cmd_arbiter``, ``u_arbiter``    2,500   command arbitration, write order, east write mux
   Ring node              ``rce_ring_node``, ``u_ring``         4,000   register ring on ``ring_clk``, its crossing side
   Registers              ``rce_regs``, ``u_regs``                      configuration, status and counters on ``core_clk``
   =====================  ====================================  ======  ====================================================

The ring node and the registers share a budget of 4,000 cells, and the lock
table figure is for 32 entries.

Every SRAM, clock gate and synchronizer is instantiated only through one of
these wrappers:

.. table::

   ====================  ===================  ===============================================
   Wrapper               Holds                Behavior
   ====================  ===================  ===============================================
   ``rce_sram_256x128``  ``fakeram_256x128``  read data holds until the next read, also across writes
   ``rce_sram_256x32``   ``fakeram7_256x32``  read data holds until the next read, also across writes
   ``rce_clock_gate``    an ``ICGx*`` cell    enable, with SE driven from ``scan_en``
   ``rce_sync``          two flops            brings a level into the destination clock
   ``rce_reset_sync``    two flops            brings a reset pin into its domain
   ====================  ===================  ===============================================

While ``test_mode`` is 1 the SRAM wrappers keep ``ce_in`` at 0, so shifting
never writes a macro. The kit ships a typical view of the macros only, and
its behavioral models OR each write into the old word and drive X after a
cycle with ``ce_in`` at 0. The project therefore uses its own behavioral
models of the two macros.

The macro wrappers carry these instance names, which the floorplan finds by
query: ``u_front/u_way<way>_bank<bank>`` for the metadata macros,
``u_repack/u_stage_a`` and ``u_repack/u_stage_b`` for staging, and
``u_alloc/u_pool_even`` and ``u_alloc/u_pool_odd`` for the pool. Inside each
wrapper the macro is ``u_macro``.

``LOCK_ENTRIES`` is the sizing parameter. It is 32 and may be set to 16, 24,
40 or 48 after the first synthesis, to bring the cell count nearest 48,000.
It is always a multiple of 8, because the lock table is handed out to
relocation jobs in groups of eight entries.

Metadata cache
--------------

The interface specification gives the block, frame and address widths and
the layout of the 119-bit metadata word in section Units and addresses and
section Translation table. A compressed block is 1 to 102 units long, since
a block that saves less than 20% is stored raw as 128 units.

The cache has 512 sets of four ways, and each way holds the word of one
pair. The bank is pair bit 0, the macro address is pair bits 8 to 1, and the
tag is pair bits 25 to 9. A pair is the block number without its bit 0, and
block 0 of a word is the block whose number has bit 0 clear. The full
translation table lives in DRAM, one word per pair. Replacement is
pseudo-random.

Metadata pipeline
-----------------

Host requests and internal operations share one in-order pipeline. Edge
``k`` is the rising edge of ``core_clk`` that ends cycle ``k``. An operation
is accepted into P0 at edge 0, so a host request is on the west pins in
cycle 0.

.. list-table::
   :header-rows: 1

   * - Stage
     - Loaded at
     - Work
   * - P0
     - edge 0
     - Request register beside the west pins. The arbiter has picked the
       operation in cycle 0.
   * - SRAM read
     - edge 1
     - The four macros of the bank selected by the pair sample the macro
       address from P0. In the same cycle the lock table compares the block
       in P0 with every entry and registers which entries match.
   * - P2
     - edge 2
     - In the channel of each way, the read word of the selected bank and
       its tag compare are registered.
   * - P3
     - edge 3
     - The hit way is selected and P3 holds its whole word, the half that
       holds the block, and the lock match.
   * - Resolve
     - cycle 4
     - Forwarding, checks, new word, append reservation, DRAM command and
       response. Resolve has no register of its own.
   * - P4
     - edge 4
     - The new word of the resolved operation with its location. Its DRAM
       command is loaded into the ``east_cmd`` register at the same edge,
       so it is on the pins in cycle 5, unless another command holds that
       register, in which case it goes into the command queue. The new word
       is written to its macro at edge 4 when its bank is not read at edge
       4, and is otherwise posted to the write buffer.

On a hit the command is on ``east_cmd`` in cycle 5, which meets the 5-cycle
bound from request to command with no spare stage. Because the word is
checked and written in the same cycle, the version check and forwarding
resolve in the cycle that writes the macro.

Operations
~~~~~~~~~~

.. table::

   ==============  ===================  ==============  =========================================================
   Operation       Issued by            Word written    Resolve
   ==============  ===================  ==============  =========================================================
   host read       west port            no              A mapped block gives a read command with the tag of the
                                                        interface specification, section DRAM tags. An unmapped
                                                        block gives the response ``UNMAPPED``.
   host write      west port            yes, dirty      Placement, version, length, append reservation, write
                                                        command, response and freed-space records, as the
                                                        interface specification gives in section Host requests.
                                                        A write answered with ``ERROR`` changes nothing.
   repack lookup   repack path          no              When the block is mapped into the source frame of its job,
                                                        its version goes into its lock entry and its offset and
                                                        length go to the repack path. Otherwise the entry is
                                                        released and the block skipped.
   commit          repack path          on success,     The version check of section `Relocation`_. On success
                                        dirty           the block gets its new frame and offset. Either way the
                                                        lock entry is released.
   flush step      ``CONTROL.flush``    when dirty      A valid, dirty word gives a write-back command and its
                                                        dirty bit is cleared.
   ==============  ===================  ==============  =========================================================

A flush walks every location, one step per bank, macro address and way, so
it takes 2,048 steps. ``STATUS.flush_busy`` falls after the last write-back
has left on ``east_wdata``.

Forwarding
~~~~~~~~~~

Each operation resolves against the newest value of its word. A location is
the bank, the macro address and the way. Resolve starts from the word that
the SRAM read returned and overlays, newest last:

1. the write buffer entry for the same location,
2. the words written to the macros at edges 1, 2 and 3, whether written by
   an operation or retired from the buffer,
3. the word in P4, which the operation one ahead produced in cycle 3.

The compare covers every older operation whose word had not reached the
macro when the younger one read it. The tag and valid bit of a location
change only when a fill writes it, and a fill is written only while the
pipeline is empty and the buffer has drained. Matching on the location is
therefore the same as matching on the pair, and the hit found at P3 never
needs a correction.

The append pointer and the spare frame are registers, read and advanced in
the resolve cycle. Two appending writes in consecutive cycles therefore get
different space.

Write buffer
~~~~~~~~~~~~

Every host write changes its word, and every lookup reads all four ways of
its bank, so the single-port macros need a posted write buffer. The buffer
has eight entries. An entry holds a location and a whole word.

- A new word for a location that already has an entry replaces that entry's
  word. The entry keeps its age, and is not retired in the cycle it is
  updated.
- A new word goes straight into its macro only when its bank is not read at
  that edge and the buffer holds no entry for its location.
- At most one word is written into the macros in a cycle. When the resolving
  operation does not write its macro directly, the oldest entry whose bank
  is not read at that edge retires.

With reads and writes spread over both banks, the pipeline takes one
operation per cycle. A stream of writes confined to one bank needs a read and
a write of that bank for every request. P0 then leaves a cycle empty every
other cycle so the buffer can retire, and the stream runs at 0.5 requests per
cycle.

Admission at P0
~~~~~~~~~~~~~~~

P0 takes operations in this order of priority: the replay queue, commits,
repack lookups, flush steps and host requests. Internal operations thus win
over host requests. ``west_req_ready`` comes from a register. It is set for a
cycle only when P0 will take a host request in that cycle, so a request seen
with ready at 1 always enters P0 at that edge, and an internal operation that
arrives meanwhile waits one cycle.

P0 takes no operation while a fill is outstanding. It takes an operation
only when the write buffer has room for the word of every writing operation
between P0 and resolve, this one included, and when the command queue, the
response queue and the freed-space log queue have room for what those
operations can add. An operation adds at most one command, one response and
two records. The pipeline therefore never stops between P0 and P4, and every
stall happens at P0.

Misses
~~~~~~

A miss is found when an operation enters resolve with no hit way in P3. The
engine then does these steps:

1. It squashes the missing operation and every younger one in P0 to P3, and
   puts them into the replay queue, oldest first. P0 takes no operation at
   the edge that ends the resolve cycle of a miss. The registered
   ``west_req_ready`` foresees that edge from the tag compare in P2. A squashed operation has
   had no effect, except that a squashed lookup keeps its lock entry.
2. It retires every write buffer entry. No reads compete, so one entry
   retires per cycle.
3. It picks the victim way of the set. The lowest invalid way is taken
   first, and otherwise a pseudo-random way from a free-running linear
   feedback shift register.
4. It reads the victim word from its macro and issues the fill read of the
   missing pair (one unit, DRAM tag 2). When the victim is valid and dirty,
   it then issues the write-back of the victim word (one unit) to the table
   address of the victim pair.
5. When the fill beat arrives, it writes the word into the victim location
   with the tag of the missing pair, valid at 1 and dirty at 0. The tag,
   valid and dirty bits of the DRAM word are ignored.
6. From the next cycle it replays the queue from P0 in the original order.
   The operation that missed comes first and hits, so every fill lets at
   least one operation finish.

``MISSES`` counts each miss, including a second miss of a replayed
operation.

Holding for a free frame
~~~~~~~~~~~~~~~~~~~~~~~~

A write that must append, whose block does not fit in the rest of the append
frame, needs the spare frame. When the spare register is empty, the write is
squashed with every younger operation in the same way as a miss, but nothing
is fetched. The host operations among them wait in the replay queue in their
order, ``west_req_ready`` stays 0 and ``STATUS`` bit 3 is 1. The internal
operations among them are replayed at once, and new internal operations keep
entering P0, so commits that free frames are never held behind the write.
When the spare register is loaded, the held write is replayed first and the
host operations behind it follow.

Appends and freed space
-----------------------

The append frame (``APPEND_FRAME``) and the append pointer (``APPEND_UNIT``)
say where the next appended block goes. A spare frame register holds the
frame that follows. An appended block of ``n`` units goes to the pointer when
the pointer plus ``n`` is at most 256. Otherwise the rest of the append
frame, if any, is logged as free, the spare becomes the append frame, the
block goes to unit 0 of it, and the spare register is emptied. The spare
register is loaded from the pool whenever it is empty and the pool holds more
than two frames. After a reset neither register is valid, so the first
append takes the spare.

Freed space is reported as records in the freed-space log, one 32-byte write
each. These events write a record:

.. table::

   ===============================================  ======  ==================================
   Event                                            Reason  Space in the record
   ===============================================  ======  ==================================
   an appended write of a mapped block              0       old location
   an in-place write shorter than the block was     1       tail behind the new length
   a committed relocation                           2       old location
   a dropped relocation                             3       location in the destination frame
   the append frame is replaced                     4       rest of the frame, if any
   a staging frame drains without filling a frame   5       rest of the destination frame
   ===============================================  ======  ==================================

The records wait in the log queue and are written in order, each at the head
of the log ring.

Relocation
----------

A relocation job names a source frame and up to eight blocks in it. The
repack path moves the live blocks to a fresh frame and commits each new
location into the translation table. The host keeps reading and writing the
blocks meanwhile, so relocation is guarded twice, by the lock table and by
the block version.

The lock table has ``LOCK_ENTRIES`` entries, handed out as ``LOCK_ENTRIES/8``
job slots of eight entries. Block ``i`` of the job in slot ``s`` uses entry
``8*s + i``. An entry holds the block number, a held bit, a stale bit and the
version read by the lookup. With 32 entries, four frames are in relocation
at once.

Normal operation
~~~~~~~~~~~~~~~~

1. When a job slot is free, ``CONTROL.repack`` is 1 and ``JOB_HEAD`` differs
   from ``JOB_TAIL``, the repack path reads the next descriptor. One
   descriptor read is outstanding at a time. ``JOB_HEAD`` advances when the
   descriptor arrives. A job whose source frame is the append frame or the
   spare frame is dropped whole, with no locks and no push of its frame.
2. For each listed block, the repack path fills its lock entry and sets the
   held bit at the edge where the lookup enters P0. Every operation behind
   the lookup therefore sees the lock.
3. The lookup resolves. When the block is mapped into the source frame, its
   version goes into the entry and its offset and length go to the repack
   path. Otherwise the entry is released and the block is skipped.
4. The repack path reads the live block and packs it into a staging frame,
   as section `Repack data path`_ describes.
5. Once the write command that covers the new location of the block is on
   ``east_cmd``, the repack path issues the commit.
6. The commit resolves. It succeeds when the entry is not stale, the block
   is still valid and its version equals the version in the entry. On
   success the word gets the new frame and offset, with length and version
   unchanged, and the old location is logged. A dropped relocation logs its
   new location instead. ``COMMITS`` or ``DROPS`` counts it, and the entry is
   released.
7. When every entry that the job used has been released, the source frame is
   pushed into the pool and the slot is free.

Host operations on a locked block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lock compare registers which entries match the block. In resolve the
operation counts as locked when one of those entries is still held. A
released entry is not given to another block for four cycles, so a
registered match never points at a new owner.

- A host write that counts as locked is always appended, never written in
  place, even when it keeps or shrinks the length. It marks the entry stale
  and increments the version as every write does, so the block has left the
  source frame and its commit will be dropped.
- A host read of a locked block is served from the location in the word,
  which is the old location until the commit resolves.
- A write answered with ``ERROR`` changes neither the version nor the stale
  bit. The relocation goes on.

These rules keep the relocation safe. A dropped relocation never leaves a
block in the source frame, because the only cause of a drop is a host write,
and that write moved the block. The version alone would miss a block written
256 times during its relocation, which the stale bit catches. A host read
that follows a commit addresses the new location, and its command follows the
drain write that covers that location on ``east_cmd``. Their ranges overlap,
so the fabric keeps them in order. When the source frame is pushed, every
listed block has left it, by commit, by a host write or because it was no
longer there. Software lists every live block of the frame, so no block maps
into the frame any longer.

Repack data path
----------------

The two staging macros hold one 4 KiB frame each, as 256 words of 16 bytes.
A word holds one unit, so packing blocks at unit boundaries needs no
shifting. One macro fills while the other drains, and each moves 16 bytes
per cycle.

Staging offsets are given in the order in which lookups resolve. A block
goes at the fill pointer of the filling macro. When it does not fit, the
filling macro is closed and the block goes to unit 0 of the other macro once
that macro has drained. A staging frame takes blocks from several jobs. A
staging frame that holds blocks is also closed when no block is waiting, no
lookup is in the pipeline and the job queue is empty.

The live block read carries DRAM tag 1 with the lock entry as the repack
slot. Its beats leave the read path at the east input register and are
written into staging one unit per cycle. The read path holds the next beat
meanwhile, so a repack burst occupies the read bus for two cycles per beat.

A closed staging frame drains once all of its data has arrived. The drain
pops a destination frame from the pool, which may use the reserve, and
writes the used units in pieces of at most 32 units (512 bytes), starting at
unit 0. Each piece is its own write command with DRAM tag 1, so host writes
interleave with the drain. After each piece command is on ``east_cmd``, the
blocks that lie wholly inside the pieces issued so far are committed. When
the used part ends below unit 256, the rest of the destination frame is
logged with reason 5. The macro is free once the last piece has left it.

Free-frame allocator
--------------------

The pool holds up to 512 frame numbers as two stacks, one in each macro. A
pop reads the macro that holds more frames and a push writes the other, so a
push and a pop always proceed in the same cycle and the two counts never
differ by more than two. ``POOL_COUNT`` holds the number of frames in the
pool. The spare frame and the destination frame in use are not counted.

.. table::

   =============  =============================================  ===================================================
   Event          Condition                                      Action
   =============  =============================================  ===================================================
   spare pop      spare register empty, pool above 2             a frame to the spare register
   drain pop      staging frame ready to drain, pool above 0     a frame to the drain
   push           every lock of a job released                   the source frame
   refill         pool below ``POOL_MARKS.low`` and at most      read the top beat of the free list, push its lanes
                  504, ``FREE_COUNT`` at least 8                 from lane 0, subtract 8 from ``FREE_COUNT``
   spill          pool above ``POOL_MARKS.high``                 pop eight frames, write them as one beat above
                                                                 the top of the free list, add 8 to ``FREE_COUNT``
   =============  =============================================  ===================================================

Two frames are kept for repack destinations, so host appends see the pool as
empty at two. Eight places stay free from a refill command until its lanes
are written. One refill read is outstanding at a time, and ``FREE_COUNT``
changes when its command is issued.

The reserve prevents a deadlock between appends and relocation. Blocks come
from one source frame, so a job fits into an empty staging frame, and a job
spans at most two staging frames. A staging frame either starts with the
first block of a job, which then fits whole, or with the rest of a job begun
in the frame before. Every drain therefore completes at least one job and
frees its source frame, and two reserved frames cover the drain in progress
and the next one.

DRAM commands and write order
-----------------------------

Every command goes out through ``east_cmd``. The command arbiter loads the
``east_cmd`` register from one of these sources:

- the pipeline, for host reads and writes, fill reads, write-backs and flush
  write-backs,
- the repack path, for descriptor reads, live block reads and drain pieces,
- the allocator, for refills and spills,
- the freed-space log queue.

The pipeline has priority. A pipeline command that cannot be placed goes
into the command queue, and later pipeline commands follow it. The other
sources take turns in cycles where the pipeline has no command. A source
that has waited 16 cycles goes ahead of the pipeline once, so a stream of
host requests cannot starve relocation.

Each write command, when it is on ``east_cmd``, puts its source into the
write order queue of 32 entries. The east write mux sends the bursts in the
order of that queue, so a burst never starts before its command and the
write bursts follow the order of the write commands. The arbiter issues a
write command only while the write order queue has room.

The interface specification gives the tag and the length of every command
in section DRAM tags.

Data paths
----------

The write path carries host write data west to east, and the read path
carries DRAM read data east to west. Each path has four register stages, from
an input register beside one edge to an output register beside the other.
Every stage has a second register that takes the beat in flight when ready
falls, so the ready of each stage, and ``west_wdata_ready`` and
``east_rdata_ready`` at the pins, come from registers. A beat on the input
pins in cycle 0 is on the output pins in cycle 4 when nothing stalls it.

A write request leads its data by at least one cycle, so its command is on
``east_cmd`` no later than its first beat reaches the east output register.
The write path keeps a queue of 16 burst descriptors, so the engine accepts
16 write requests ahead of their data. When the queue is full,
``west_req_ready`` is 0. Whether a write is answered with ``ERROR`` depends
only on its ``units``, so the write path knows it at acceptance. Such a burst
is taken at the west input register and dropped there. The output register of
the write path is the east write mux, which also takes the drain pieces,
write-backs, spills and freed-space records.

The read path decodes the DRAM tag at its east input register. Host read
beats go on through the remaining three stages to ``west_rdata``, with the
tag, the raw flag and, on the last beat of an odd length, the mask
``2'b01``. Fill, refill and descriptor beats leave for their unit after the
input register, and repack beats go to staging as described above.

Register ring node
------------------

The ring node runs on ``ring_clk``. It passes every flit on with one cycle of
delay and takes off a request flit whose node number equals ``ring_node_id``,
as the interface specification describes in section Register ring. The
registers sit on ``core_clk``. The node carries each access to them across a
four-phase handshake:

1. The node holds the address, the write flag and the write data stable and
   raises its request.
2. The core sees the request through ``rce_sync``. It carries out the
   access, puts the response data into a register, and raises its
   acknowledge.
3. The node sees the acknowledge through ``rce_sync``, takes the response
   data, and lowers its request.
4. The core lowers its acknowledge when it sees the request low. The node
   raises a new request only when it sees the acknowledge low.

Data crosses only while it is held stable by the handshake, so only the
request and the acknowledge are synchronized. Every path between the clocks
is bounded by ``set_max_delay`` of 1.0 ns.

The core also passes a ready level to the node through ``rce_sync``. Ready is
0 during a core reset and stays 0 after it until the core has seen the
request low once. While the node sees ready at 0, it answers every access
with status 1 and data 0, and it ends a handshake that it had opened in the
same way. A request held high across a core reset therefore is never carried
out by the core with reset registers. The response data register of the
crossing is neither reset nor loaded during a core reset, so an acknowledge
already on its way through the synchronizer always comes with the data from
before the reset.

Clocks, resets and modes
------------------------

.. table::

   ============  ============  ============  ============  ===========================
   Clock         Port          ``func``      ``shift``     Domain
   ============  ============  ============  ============  ===========================
   ``core_clk``  west middle   1.0 ns        10 ns         all but the ring node
   ``ring_clk``  north         10 ns         10 ns         ring node, its crossing side
   ============  ============  ============  ============  ===========================

The two clocks are asynchronous to each other. The modes are ``func``, with
``scan_en`` and ``test_mode`` at 0, and ``shift``, with both at 1 and both
clocks at 100 MHz. The sign-off level is ``cressida_rce`` with these two
modes.

Resets
~~~~~~

ASAP7 has no scan flop with an asynchronous reset, so every functional flop
uses a synchronous reset. Each reset pin enters through its own
``rce_reset_sync``. A domain enters reset within three cycles of its pin
falling and leaves it within three cycles of the pin rising. A test that
accesses a port in the first cycle after a reset uses the fourth cycle after
the pin rises. While ``test_mode`` is 1, each synchronized reset follows its
pin directly.

A reset of one domain leaves the other running.

``core_rst_n`` belongs to the core domain of the whole controller, which also
holds the west engines and the fabric port. The engine abandons every
operation, burst and queued command and the contents of the metadata cache,
and its neighbors abandon theirs, so no burst is owed across the reset. A
planned reset is preceded by a flush. After the reset the engine writes zero
into all eight metadata macros at one address per cycle, which takes 256
cycles with ``STATUS.clearing`` at 1. Registers return to their reset values,
and the lock table, pool, replay queue and write buffer are empty.

``ring_rst_n`` resets the ring node alone. The core keeps its registers and
its traffic. The core side of a handshake cut by this reset sees the request
fall and ends the handshake. An access that the core had carried out stays
done, and its response is lost.

.. table:: What the ports show

   ==========================================  =============  ============  ===============
   Ports                                       Core in reset  Core clears   Ring in reset
   ==========================================  =============  ============  ===============
   ``west_req_ready``, ``west_wdata_ready``    0              0             unchanged
   ``west_rsp_valid``, ``west_rdata_valid``    0              0             unchanged
   ``east_cmd_valid``, ``east_wdata_valid``    0              0             unchanged
   ``east_rdata_ready``                        0              1             unchanged
   ``ring_out_valid``, ``ring_out_data``       see below      served        idle, input ignored
   ==========================================  =============  ============  ===============

While the core is in reset, the ring node passes flits on and answers
accesses to this node with status 1 and data 0. The node sees the ready
level through a synchronizer, so an access that arrives just after the core
leaves reset can still get status 1, within the window that the interface
specification gives in section Resets. The sender then repeats it.

Clock gating
~~~~~~~~~~~~

Every register and every macro clock pin sits behind an ``rce_clock_gate``,
so the clock from each root to the gates is a trunk. The SE pin of each gate
is driven from ``scan_en``. A synchronized reset forces every gate enable of
its domain on, so every register sees the edges that reset it. The flops of
``rce_sync`` and ``rce_reset_sync`` hang off gates whose enable is tied on,
so synchronizers are never gated.

Scan
~~~~

Scan flops are ``SDFH*`` cells. The design has 64 chains, from ``scan_in[n]``
to ``scan_out[n]``, each of at most 300 flops. No chain mixes the two clocks.
The flops on ``ring_clk`` fill chains from chain 63 downward, and the flops on
``core_clk`` are spread evenly over the rest. No chain ends on the first
stage of a synchronizer.

An ``SDFH*`` flop has only an inverted output, so each flop inverts the
chain. A bit shifted in leaves a chain of ``n`` flops inverted when ``n`` is
odd and unchanged when ``n`` is even.

Floorplan and clocking
----------------------

Outline
~~~~~~~

The core is a rectangle of height to width 4:3, with the long edges west and
east, sized for 52% utilization of standard cells and macros at the first
placement:

.. table::

   ==========================  =============================================
   Figure                      Derivation
   ==========================  =============================================
   Macro area                  10 x 1,404.48 + 2 x 351.12 = 14,747 um2
   Cell area                   7,500 um2, an estimate
   Core area                   (7,500 + 14,747) / 0.52 = 42,783 um2
   Width                       square root of 42,783 x 3/4 = 179.1 um
   Height                      179.1 x 4/3 = 238.8 um
   Core, rounded               179.28 um (3,320 sites) by 238.68 um (884 rows)
   Utilization, rounded        51.99%
   Margin, core to die         2.16 um on each side
   Die                         183.60 um by 243.00 um
   ==========================  =============================================

These figures are estimates until the frozen netlist gives the cell area.
The core is then sized again from the same rule. The height is a whole number
of rows, and the row count is 4 more than a multiple of 8. The margin of
2.16 um is a whole number of rows and of M4 tracks. Together these put the
pins of every macro on M4 tracks, for the orientations given below. Standard
cells fill only about 27% of the core area outside the macros. The rest is
left for the two buses, the padding and the reserved tracks.

Macros
~~~~~~

The pins of both macro types lie on one long edge on M4, with read data at
the far end from the address pins. A macro in orientation R0 has its pins on
its west edge with the address at the top. The eight metadata macros sit in
the west half, four flush with the south edge of the core and four flush
with the north edge, with their address pins toward the middle band. The
two banks of a way face each other across a pin channel. Each channel starts
at 8 um and is sized again from the first routing. Channels carry only
routing, and the cells that drive and take the macro pins sit at the mouth
of each channel in the middle band.

.. table:: Macro origins in die coordinates, in um

   ======================  =========  =========  ===========
   Instance                x          y          Orientation
   ======================  =========  =========  ===========
   ``u_way0_bank0``        2.160      2.160      MY
   ``u_way0_bank1``        26.892     2.160      R0
   ``u_way1_bank0``        45.792     2.160      MY
   ``u_way1_bank1``        70.524     2.160      R0
   ``u_way2_bank0``        2.160      156.840    R180
   ``u_way2_bank1``        26.892     156.840    MX
   ``u_way3_bank0``        45.792     156.840    R180
   ``u_way3_bank1``        70.524     156.840    MX
   ``u_pool_even``         101.304    198.840    R180
   ``u_pool_odd``          117.666    198.840    MX
   ``u_stage_a``           139.968    2.160      MY
   ``u_stage_b``           164.700    2.160      R0
   ======================  =========  =========  ===========

Each origin is on the site grid. The pairs of ways 0 and 1, and of ways 2 and
3, stand back to back 2.16 um apart, and that gap is blocked for placement.
Every macro has a placement halo of 2.16 um. The staging pair sits in the
south-east corner beside the east ports. The pool pair sits on the north
edge between the front end and the east, at least 14 um from the macros of
way 3, so the rows between them get tap cells.

The middle band runs from y = 86.16 um to y = 156.84 um. It holds the
request register, the lock table beside the west request pins, resolve and
commit control between the two macro rows, so that the path to the write
pins of all eight macros is short, and the command arbiter and repack logic
in its east half. The ring node and the registers sit in the north-east
corner.

Pins
~~~~

.. table::

   ========  ======  ====================================================
   Edge      Pins    Ports
   ========  ======  ====================================================
   west      589     ``west_*``, ``core_clk``, ``core_rst_n``
   east      597     ``east_*``
   north     266     ``ring_*``, ``scan_*``, ``test_mode``
   south     0
   ========  ======  ====================================================

The west and east pins lie within the middle band. ``core_clk`` and
``core_rst_n`` sit at the middle of the west edge. Each bit of a bus has its
west pin and its east pin at the same height, so the buses run straight
across. ``west_wdata`` and ``east_wdata`` use M4, and ``east_rdata`` and
``west_rdata`` use M6. The read buses take the south half of the band, near
the staging pair. The request, response and command pins take the middle,
and the write buses the north half. North pins use M5 and M7.
The ring pins sit above the north-east corner, and the scan pins are spread
over the rest of the north edge. No pin lies on a reserved track.

Power grid
~~~~~~~~~~

.. table::

   =========  ===========  ==============================================
   Layer      Direction    Use
   =========  ===========  ==============================================
   M1, M2     horizontal   rails along the rows
   M3         vertical     straps over the standard cells
   M4                      supply pins of the macros
   M5         vertical     straps over cells and macros, joined to the
                           macro pins
   M6, M7                  via stacks only, of minimum-width (0.032 um)
                           pads on unreserved tracks
   M8         horizontal   straps carrying the lateral current
   M9         vertical     straps carrying the lateral current, supply pins
   =========  ===========  ==============================================

M6 and M7 carry no power straps, because any shape wider than the minimum
needs 0.072 um to a neighbor and would close the reserved tracks beside it
to the controller top. The grid starts from these values, and the static
IR-drop analysis sets the final ones:

- M3 straps 0.036 um wide, a VDD and VSS pair every 10.8 um,
- M5 straps 0.12 um wide, a pair every 5.4 um,
- M8 and M9 straps 0.24 um wide, a pair every 10.8 um,
- a via stack from M5 to M8 wherever an M5 strap crosses an M8 strap of the
  same net, with its M6 and M7 pads on the unreserved tracks inside the
  crossing.

The limit is 2.5% of the supply per rail. For analysis each 256x128 macro
draws 3 mW and each 256x32 macro 1.5 mW at full rate, 33 mW in all, and the
logic about 40 mW. These figures are estimates.

Manufacturability rules
~~~~~~~~~~~~~~~~~~~~~~~

One script builds the rules from the technology LEF of the kit and the
track grids of the database:

- Every fourth M6 and M7 track, counted from the first track of the grid of
  each layer at the die origin, is blocked across the whole block. These
  are the reserved tracks.
- Every master with five or more signal pins, scan flops included, gets one
  site of padding on each side.
- The clock nets from each root to the clock gates get a double-spacing rule
  on M6 and M7.

Signals use M1 to M7, minus the reserved tracks. M8 and M9 carry power only.
On the routed database a checker counts three things, and each count must be
zero:

- shapes on reserved tracks, where a shape counts when it overlaps the track
  or sits closer to it than a minimum-width wire on the track may,
- pin-dense instances without padding,
- trunk wire off M6 and M7 outside the via stacks at pins.

Clock tree
~~~~~~~~~~

The trunk from each root to the clock gates runs on M6 and M7 at double
spacing, on the middle track of each group of three unreserved tracks. Leaf
nets below the gates use M2 to M5. The mean insertion delay to the port
registers is 350 ps within 30 ps at the slow corner, so the block balances
with its neighbors. A short tree is padded at the root. Skew is at most 80
ps.

Timing budgets
--------------

The core clock has a 1,000 ps period, with 30 ps setup and 8 ps hold
uncertainty. The macro timing carries a 10% derate on the typical view, and
every figure that rests on it is an estimate. Setup is checked at the slow
corner (0.63 V, 100 C), and hold at the slow and the fast corner.

.. table::

   ==========================  ===============================  ==================================================
   Path                        Budget                           Content
   ==========================  ===============================  ==================================================
   ``west_*`` ports            400 ps outside, 570 ps inside    the compression engines abut the block
   ``east_*`` ports            500 ps outside, 470 ps inside    the memory fabric sits across the spine
   ``ring_*`` ports            4.5 ns outside, of 10 ns         the ring runs at 100 MHz
   SRAM read to P2             under 400 ps to the bank mux     240 ps from clock to read data, 60 um of wire,
                               output                           bank mux. Tag compare and the P2 setup take the
                                                                rest of the cycle.
   Resolve to SRAM write       under 700 ps                     forwarding compare, word merge, 80 um of wire to
                                                                the farthest of the eight macros, 55 ps setup
   Clock crossings, resets     ``set_max_delay`` 1.0 ns         two-flop synchronizers with held data
   ==========================  ===============================  ==================================================

SLVT cells are at most 25% of the instances, and LVT is unrestricted.

Throughput and latency
----------------------

The workload run of the testbench prints these figures, and the sign-off
limits hold them as goals:

.. table::

   ==========================  ==============================================================  =============
   Figure                      Measured over                                                   Goal
   ==========================  ==============================================================  =============
   ``lookup_rate``             requests accepted per cycle over 64 back-to-back metadata hits  at least 0.95
                               to random pairs, three reads to each write of unchanged
                               length, write data following at the full rate of the west bus
   ``write_bytes_per_cycle``   bytes per cycle on ``east_wdata`` while host writes stream,     at least 30
                               each request one cycle or more ahead of its data
   ``read_bytes_per_cycle``    bytes per cycle on ``west_rdata`` while host reads stream       at least 30
   ``hit_latency_cycles``      largest request-to-command latency of an uncontended hit        at most 5
   ``write_latency_cycles``    largest west-to-east beat latency, uncontended, odd and even    at most 4
                               offsets
   ``read_latency_cycles``     largest east-to-west beat latency, uncontended, odd and even    at most 4
                               offsets
   ==========================  ==============================================================  =============

A directed run checks that writes confined to one bank are taken at 0.5
requests per cycle.

Protocol models
---------------

Two Murphi models check the relocation protocol and the metadata pipeline.
You run them with ``make model``, which builds each verifier with Rumur in
``build/model/`` and runs it on four threads. The target fails when a model
finds an error or runs for more than five minutes. CI does not run it.

The relocation model (``model/relocation.m``) follows the messages of one
repack job against host reads, in-place writes and growing writes. A message
that a state does not expect is an error. Metadata operations are single
steps, and the fabric completes commands that do not overlap in any order.
The model checks that no free frame or spare holds a live block, that every
read returns the last write, and that the job and all traffic can finish.

The pipeline model (``model/pipeline.m``) runs P0 to P4 cycle by cycle with
the lock table, the posted write buffer, the write history, miss squash and
replay with a dirty write-back, the hold of a growing write that finds no
frame, and backpressure on ``east_cmd``. Two pairs share one set of a one-way
cache, so that a miss replaces the other pair. Each operation is compared at
its resolve with a table that is updated in resolve order. The model also
checks locks, append space, lost updates and that the pipeline drains.

==========  ====================================================  =========  =====
Model       Size                                                  States     Time
==========  ====================================================  =========  =====
relocation  3 blocks, 4 frames of 3 units, a job, 3 host writes   2,345,140  1 min
pipeline    3 pairs, 2 lock entries, 2 buffer entries, a job of   1,029,064  3 min
            2 blocks, 2 host requests
==========  ====================================================  =========  =====

The figures come from the ``make model`` run on the first full RTL version, on
four threads. The relocation model has no metadata cache. The pipeline model
has one bank and no choice among four ways. Neither covers the freed-space
log, flush, reset or error writes. With 4 host writes and 3 host requests the
models pass their safety checks in 13.4 and 12.5 million states, but their
liveness checks were not run at that size.

The models found five faults in the plan and one gap in the job rules. Each
fix below is a rule of this specification.

- A job listed while its frame still took appends missed a later block, and
  the frame was freed under it. Software lists a frame only after its retire
  record is in the freed-space log.
- A write one to three cycles behind a lock operation missed its entry, which
  was written at the lock's resolve, and went in place. The commit was
  dropped and the source frame freed under the block. A lock operation takes
  its entry at the compare stage and records the version at its resolve.
- A write that hit a lock marked it stale at the compare. That dropped an
  older commit and, after a replay, let the write go in place. The entry is
  marked stale when the write resolves.
- While P4 waited for ``east_cmd_ready`` the history shifted, and a held
  operation lost a write to its pair. In this design P4 never waits, because
  the command arbiter queues every front-end command, and the write history
  is kept as entries of the posted write buffer that stay visible for two
  cycles after they reach their macro.
- A direct write left an older posted word of its pair in the buffer, which
  later retired over it. A direct write replaces the posted word of its pair.
- A fill read its victim while the victim's newest word was still posted. A
  fill is written only once the write buffer and the pipeline are empty.

Decisions
---------

The plan left these choices open. They are fixed as follows, in agreement
with the interface specification:

- Forwarding matches on the location. Tags change only at fills.
- One word is written into the metadata macros per cycle at most, the
  resolving word first when it may go straight in.
- P0 admits an operation only when the write buffer of eight entries and
  the output queues have room for every operation in flight.
- P0 priority is replay, commit, lookup, flush step, host request.
  ``west_req_ready`` is registered.
- A miss drains the write buffer, takes the lowest invalid way or else a
  pseudo-random one, issues the fill before the write-back, and replays from
  the cycle after the fill is written. No operation enters P0 at the edge
  where a miss is found.
- A hold for a free frame replays the squashed internal operations at once.
- A lock entry is filled when its lookup enters P0. A write counts as locked
  when its registered match still points to a held entry in resolve.
  Released entries wait four cycles before reuse.
- Block ``i`` of job slot ``s`` uses lock entry ``8*s + i``, which is also
  the repack slot of DRAM tag 1.
- A write answered with ``ERROR`` changes no version, stale bit or log.
- A commit keeps the length and version of the block.
- One descriptor read and one refill read are outstanding at a time.
- The pool is two stacks, one per macro, and which frame an append or a
  drain gets is free.
- A drain pops its frame when it starts. Its pieces start at unit 0 and hold
  at most 32 units.
- A flush visits each of the 2,048 locations once.
- Pipeline commands have priority on ``east_cmd``, except for a source that
  has waited 16 cycles. The write order queue holds 32 entries.
- ``test_mode`` holds ``ce_in`` of every macro at 0 and passes each reset pin
  around its synchronizer.
- Synchronizers hang off clock gates whose enable is tied on.
- The core passes a ready level to the ring node, and the response data
  register of the crossing is neither reset nor loaded during a core reset.
- The ring domain fills scan chains from chain 63 downward.
- The die is 183.60 um by 243.00 um, with the macro origins, orientations
  and pin layers given in section `Floorplan and clocking`_.
