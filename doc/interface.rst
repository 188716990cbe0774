Cressida-RCE interface
======================

Cressida-RCE is seen from four sides. The compression and decompression
engines on the west send host block requests and write data and take read
data and responses. The memory fabric on the east takes DRAM commands and
write data and returns read data. The register ring on the north carries
configuration and status. Scan and test pins are on the north too.

Every data bus is a valid/ready channel. A transfer happens at a rising edge
of ``core_clk`` where both valid and ready are 1. Valid never waits for
ready, and a source holds its payload stable while valid is 1 and ready is 0.

Release 1.3, commit 5af2d63 (sign-off of record run 24, release run 25),
differs from release 1.2 at the ports and registers only in ``STATUS`` bit 4
and ``ID``. Release 1.2 adds spare cells to release 1.1 and is the same at
the ports and registers. Release 1.1 bounds the flush time and the host
stall (section Known limits), where release 1.0 gives no bound.

Release 2.0, commit 17e1be4 (sign-off of record run 27 at b8895a6, release
run 28), has release 1.3's ports, registers, ``ID`` (0x52434502) and
behavior, unchanged. Only its layout differs, with the same pins placed in a
smaller die (integration notes, section Release 2.0).

Release 2.1, commit cc6cbf6 (sign-off of record run 32 at eccaa21, release
run 33), has
release 2.0's ports, registers, ``ID`` and pins. It mends two cases in which
releases 1.0 to 2.0 break this document: a host read that waits in the
engine while its block's relocation finishes can return another block's
data once the source frame is reused (section `Requests that meet`_, host
read of a locked block, and section `Job queue`_), and a flush start in
the cycle in which a flush step enters can leave a dirty word unwritten
(section `Requests that meet`_, flush start while a sweep runs). This
document specifies release 2.1.

Units and addresses
-------------------

Host memory is addressed in 2 KiB blocks with a 27-bit block number. DRAM is
addressed in 16-byte units with a 33-bit address whose upper 25 bits are the
frame number (4 KiB frames) and whose lower 8 bits are the unit within the
frame. A block occupies 1 to 128 consecutive units of one frame. A block of
128 units is stored raw.

A data beat is 32 bytes, so it carries two units. Bursts are stream aligned.
Beat 0 carries the first two units of the burst, and a burst of ``n`` units
has ``ceil(n/2)`` beats. A two-bit mask marks the valid halves of a beat
(bit 0 the low 16 bytes). Every beat has mask ``2'b11`` except the last beat
of an odd burst, which has ``2'b01``.

Ports
-----

West edge
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``west_req_valid``, ``west_req_ready``
     - in, out
     - 1
     - host request handshake
   * - ``west_req_write``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``west_req_block``
     - in
     - 27
     - host block number
   * - ``west_req_units``
     - in
     - 8
     - new compressed length of a write in units, 1 to 128; ignored on reads
   * - ``west_req_tag``
     - in
     - 8
     - host tag, returned with the read data or the response
   * - ``west_wdata_valid``, ``west_wdata_ready``
     - in, out
     - 1
     - write data handshake
   * - ``west_wdata``
     - in
     - 256
     - write data beat
   * - ``west_wdata_last``
     - in
     - 1
     - last beat of a write burst
   * - ``west_rdata_valid``, ``west_rdata_ready``
     - out, in
     - 1
     - read data handshake
   * - ``west_rdata``
     - out
     - 256
     - read data beat
   * - ``west_rdata_mask``
     - out
     - 2
     - valid halves of the beat
   * - ``west_rdata_last``
     - out
     - 1
     - last beat of a read burst
   * - ``west_rdata_tag``
     - out
     - 8
     - host tag of the read
   * - ``west_rdata_raw``
     - out
     - 1
     - the block is stored raw (128 units)
   * - ``west_rsp_valid``, ``west_rsp_ready``
     - out, in
     - 1
     - response handshake
   * - ``west_rsp_tag``
     - out
     - 8
     - host tag of the request
   * - ``west_rsp_status``
     - out
     - 2
     - outcome, see `Host responses`_
   * - ``core_clk``
     - in
     - 1
     - core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - 1
     - core reset, active low

East edge
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``east_cmd_valid``, ``east_cmd_ready``
     - out, in
     - 1
     - DRAM command handshake
   * - ``east_cmd_write``
     - out
     - 1
     - 1 for a write
   * - ``east_cmd_addr``
     - out
     - 33
     - first unit, ``{frame, unit}``
   * - ``east_cmd_units``
     - out
     - 9
     - length in units, 1 to 256
   * - ``east_cmd_tag``
     - out
     - 16
     - tag, see `DRAM tags`_
   * - ``east_wdata_valid``, ``east_wdata_ready``
     - out, in
     - 1
     - DRAM write data handshake
   * - ``east_wdata``
     - out
     - 256
     - write data beat
   * - ``east_wdata_mask``
     - out
     - 2
     - valid halves of the beat
   * - ``east_wdata_last``
     - out
     - 1
     - last beat of the burst
   * - ``east_rdata_valid``, ``east_rdata_ready``
     - in, out
     - 1
     - DRAM read data handshake
   * - ``east_rdata``
     - in
     - 256
     - read data beat
   * - ``east_rdata_last``
     - in
     - 1
     - last beat of the burst
   * - ``east_rdata_tag``
     - in
     - 16
     - tag of the read command

North edge
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``ring_clk``
     - in
     - 1
     - register ring clock, 100 MHz, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, active low
   * - ``ring_in_valid``
     - in
     - 1
     - a flit is on ``ring_in_data``
   * - ``ring_in_data``
     - in
     - 64
     - incoming flit
   * - ``ring_out_valid``
     - out
     - 1
     - a flit is on ``ring_out_data``
   * - ``ring_out_data``
     - out
     - 64
     - outgoing flit
   * - ``ring_node_id``
     - in
     - 4
     - this node's number, static
   * - ``test_mode``
     - in
     - 1
     - 1 during scan test, 0 in functional mode
   * - ``scan_en``
     - in
     - 1
     - 1 to shift the scan chains
   * - ``scan_in``
     - in
     - 64
     - scan chain inputs
   * - ``scan_out``
     - out
     - 64
     - scan chain outputs

The fabric and the host must keep these rules:

- A write request is accepted at least one cycle before the first beat of its
  data. The host sends the data bursts of its writes in the order of the
  requests, each burst of ``ceil(units/2)`` beats ending with
  ``west_wdata_last``. ``west_wdata_ready`` stays 0 for a beat whose request
  has not been accepted.
- The engine shows the first beat of a write burst no earlier than the
  cycle in which its command is first valid on ``east_cmd``, often in the
  same cycle. The fabric takes a write command no later than the first beat
  of its burst, so it holds ``east_wdata_ready`` at 0 for a beat whose
  command it has not yet taken, and it pairs bursts with write commands in
  the order of the commands.
- The fabric keeps in order any two commands whose 16-byte ranges overlap.
  Commands that do not overlap may complete in any order.
- The fabric returns each read burst whole, not interleaved with another,
  with its command's tag on every beat.

Host requests
-------------

The engine keeps a translation entry for every host block: valid, frame,
offset, length and an eight-bit version. It takes at most one request per
cycle. Requests are handled in the order of acceptance.

A read of a mapped block issues a DRAM read of the block's units and returns
the block on ``west_rdata`` with the request's tag, unshifted, with
``west_rdata_raw`` set for a 128-unit block. A mapped read gives no
response on ``west_rsp``. A read of an unmapped block gives only a response
with status ``UNMAPPED``. Read bursts leave on ``west_rdata`` in the order in
which the fabric returns them, which can differ from the order of the
requests. ``west_rdata_tag`` and ``west_rdata_raw`` hold on every beat of a
burst.

A write either rewrites the block in place or appends it:

.. list-table::
   :header-rows: 1

   * - Condition, first that holds
     - Placement
     - Status
   * - ``units`` is 0 or above 128
     - none; the data burst is dropped
     - ``ERROR``
   * - block is locked for relocation
     - appended
     - ``APPENDED``
   * - block is unmapped
     - appended
     - ``APPENDED``
   * - ``units`` is above the present length
     - appended
     - ``APPENDED``
   * - otherwise
     - in place, at the present frame and offset
     - ``IN_PLACE``

Every accepted write with valid ``units`` increments the block's version by
one (modulo 256) and sets its length to ``units``. Its DRAM write command
addresses the new location with ``units`` units, and its data follows on
``east_wdata`` in the order of write commands.

A write with ``units`` of 0 has no data burst. The burst of a write with
``units`` above 128 is taken and dropped. A write answered with ``ERROR``
changes no translation entry, and a relocation of its block goes on.

The block limits the host write backlog, which is the beats of accepted
writes of 1 to 128 units that have not yet appeared on ``east_wdata``. A
request of any kind is accepted only while at most 192 such beats wait, so
the backlog never exceeds 256 beats. Up to four 64-beat writes are accepted
in consecutive cycles, and further requests wait, with ``west_req_ready`` at
0, until enough of that data has left.

An appended block goes to the append frame at the append pointer. A frame
takes at most eight appended blocks, so that one job descriptor can always
list every block in it. When the block does not fit before the end of the
frame, or eight blocks have already been appended to the frame, the append
frame retires. Its retire record (reason 4) gives the rest of the frame, the
spare frame becomes the append frame, the block goes to unit 0 of it, and a
new spare is taken from the pool. Two appends in consecutive cycles always
get different space. The space that an appended
block leaves behind, and the tail that a shorter in-place write leaves, are
logged as free (see `Freed-space log`_).

A write that must append while no spare frame is available is held, and
``west_req_ready`` stays 0, until the pool can give a frame. Relocation
keeps running meanwhile. Such a write is also held while the retire record
of the previous append frame waits to be written, and ``STATUS`` bit 3 then
shows 1 as well. This hold lasts until the record's command has entered the
command arbiter. That needs room in the front end's command queue (at most
four commands waiting), a free place in the beat buffer beyond those kept
for flush steps and victims, no command of a resolving operation in that
cycle and no fill read waiting. It is a few cycles unless host reads wait
in the queue for read room or behind a miss chain. The record's beat can
still be waiting behind host write bursts on ``east_wdata`` when the hold
ends. The pool gives host appends no frame once it holds two or
fewer, which are kept for relocation.

Host responses
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``west_rsp_status``
     - Name
     - Meaning
   * - ``2'b00``
     - ``IN_PLACE``
     - write done in place
   * - ``2'b01``
     - ``UNMAPPED``
     - read of a block that has no location
   * - ``2'b10``
     - ``APPENDED``
     - write done at a new location
   * - ``2'b11``
     - ``ERROR``
     - write with ``units`` of 0 or above 128, data dropped

A write's response is given once its DRAM command has been formed.
Responses come in the order of the requests that have one.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - read after write of the same block, any distance
     - the read's command addresses the write's new location and length;
       the fabric keeps the two in order because their ranges overlap
   * - write after write of the same block, any distance
     - the second sees the first's length and version
   * - two appending writes in consecutive cycles
     - different, non-overlapping DRAM space
   * - write and relocation commit of the same block
     - the commit succeeds only when the write came after it; otherwise the
       relocation is dropped and the write's location stands
   * - host write to a block whose relocation has locked it
     - appended; the lock is marked stale and the commit is dropped. Only
       the first such write counts as locked. A later write to the block
       is placed by the rules above, since the block has left the source
       frame.
   * - host read of a locked block
     - served from the old location. The old location keeps the block until
       the read's command is on ``east_cmd``, also when the job finishes and
       its source frame is pushed while the read waits for read room or
       behind a miss
   * - a miss with younger requests to the same set
     - younger requests wait and are handled after the fill, in order
   * - pool at its reserve, appending write
     - held until a frame is pushed or refilled; later requests wait behind
       it
   * - flush and host writes
     - order is free; every word that is dirty when the flush starts is
       written back before ``STATUS.flush_busy`` falls. A write-back counts
       as written back once its command is on ``east_cmd`` and its beat has
       reached the ``east_wdata`` register, where it may still wait for
       ``east_wdata_ready``.
   * - flush start while a sweep runs
     - a new sweep begins once every step in flight, one admitted in the
       cycle of the start included, has resolved, and visits every location
   * - appends and staging drains taking free frames
     - which free frame each gets is free. A frame has one owner from
       leaving the pool until it is pushed into it again.

DRAM tags
---------

The engine keeps no table of outstanding reads. The read tag says where the
data goes. Write tags are informative only.

.. list-table::
   :header-rows: 1

   * - Bits 15:13
     - Command
     - Bits 12:0
   * - 0
     - host read
     - bit 12 raw, bit 11 odd length, bits 7:0 host tag
   * - 1
     - repack read of a live block
     - bits 7:0 repack slot
   * - 2
     - metadata fill read
     - 0
   * - 3
     - free-list refill read
     - 0
   * - 4
     - job descriptor read
     - 0
   * - 0 (write)
     - host write
     - bits 7:0 host tag
   * - 1 (write)
     - repack drain write
     - 0
   * - 2 (write)
     - metadata write-back
     - 0
   * - 3 (write)
     - free-list spill
     - 0
   * - 4 (write)
     - log record
     - 0

Metadata fills and write-backs move one unit. Free-list refills and spills,
job descriptor reads and log records move two units. A repack drain write
moves at most 32 units. Host commands and repack reads of a live block move
the block's length.

Structures in DRAM
------------------

Every structure starts at a frame set in a register, at unit 0.

Translation table
~~~~~~~~~~~~~~~~~

One 16-byte word per block pair, at unit ``{TABLE_BASE, 8'b0} + pair``, where
``pair`` is the block number without its bit 0. The metadata cache holds the
same words. Block 0 of a word is the block whose number has bit 0 clear.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 16:0
     - tag (pair bits 25:9), used only in the cache
   * - 17
     - word valid, used only in the cache
   * - 18
     - dirty, used only in the cache
   * - 43:19
     - block 0 frame
   * - 51:44
     - block 0 offset in units
   * - 59:52
     - block 0 length in units
   * - 67:60
     - block 0 version
   * - 68
     - block 0 valid
   * - 118:69
     - block 1, the same fields in the same order
   * - 127:119
     - zero

A word written back to DRAM carries the cache's tag and valid bit, with the
dirty bit at 1, and a fill ignores them. A zero word maps neither block.

Free list
~~~~~~~~~

A stack of frame numbers, eight to a beat, each in the low 25 bits of a
32-bit lane (lane 0 in bits 31:0). ``FREE_COUNT`` is the number of frames in
it and is kept a multiple of 8. The top beat is at unit
``{FREE_BASE, 8'b0} + 2 * (FREE_COUNT / 8 - 1)``. Below ``POOL_MARKS.low``
the pool refills one beat and subtracts 8. Above ``POOL_MARKS.high`` it
spills one beat and adds 8. A spill writes bits 31:25 of each lane as 0, and
a refill ignores them. Software writes ``FREE_COUNT`` only while no refill
or spill runs or can start, for example while ``STATUS.no_refill`` is 1 and
``FREE_COUNT`` is below 8, with ``POOL_MARKS`` at its reset value.

Job queue
~~~~~~~~~

A ring of 32-byte descriptors at unit ``{JOB_BASE, 8'b0} + 2 * (index &
JOB_MASK)``. Software writes descriptors and then ``JOB_TAIL``. The engine
fetches while ``JOB_HEAD`` differs from ``JOB_TAIL`` and ``CONTROL.repack``
is 1. A descriptor read that is outstanding when ``CONTROL.repack`` falls
still goes out on ``east_cmd``, also after the write's response, and its job
runs.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 24:0
     - source frame
   * - 28:25
     - block count, 1 to 8
   * - 31:29
     - zero
   * - 32 + 27i +: 27
     - block i, for i from 0 to 7

The engine places blocks only into the append frame and into the
destination frame of a staging drain, and never more than eight into one
frame. Each such frame gets one retire record in the freed-space log (reason
4 or 5) once its last block is placed, and no block enters it afterwards.
Software lists a frame in a descriptor only after it has read that frame's
retire record, and then lists every block that maps into the frame, each
once. A translation table read after a flush that started after the retire
record gives those blocks. A frame that software fills itself before it
enables the engine must hold at most eight blocks. A listed block that no
longer lives in the source frame is skipped. The source frame is pushed to
the pool when every lock of its job is released and every host read that
waited in the command queue at the last release has its command on
``east_cmd``. A job whose source frame is the append frame or the spare is
dropped whole. So is a job whose block
count is 0 or above 8, and a job whose source frame is the destination of
the staging drain in progress. A dropped job takes no lock and pushes no
frame, and ``JOB_HEAD`` counts it like any other.

Freed-space log
~~~~~~~~~~~~~~~

A ring of 32-byte records at unit ``{LOG_BASE, 8'b0} + 2 * (LOG_HEAD &
LOG_MASK)``, one record per write burst of one beat. ``LOG_HEAD`` counts the
records written. The engine never waits for software, so a record overwrites
the oldest once the ring is full.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 24:0
     - frame
   * - 32:25
     - first unit
   * - 41:33
     - units, 0 to 256 (0 only in the retire record of a full frame, whose
       first unit is then 0)
   * - 44:42
     - reason: 0 moved by a host write, 1 tail of a shorter in-place write,
       2 old location of a committed relocation, 3 new location of a
       dropped relocation, 4 retire record of an append frame, with the
       rest of the frame, 5 retire record of a staging drain's destination
       frame, with the rest of the frame
   * - 71:45
     - block, 0 for reasons 4 and 5
   * - 255:72
     - zero

Register ring
-------------

Flits are 64 bits wide and move one node per ``ring_clk`` cycle.
``ring_out_valid`` is 0 on an idle slot.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - node number: the target of a request, the sender of a response
   * - 59
     - 1 for a response
   * - 58
     - 1 for a write
   * - 57:56
     - status of a response: 0 done, 1 error
   * - 55:48
     - register address
   * - 47:32
     - zero
   * - 31:0
     - write data, or read data in a response

A request flit whose node number equals ``ring_node_id`` is taken off the
ring, and its slot leaves the node idle. Every other flit is passed on with
one cycle of delay. When the access completes, the response goes out in the
first idle slot. A request for this node that arrives while an access is
still open is passed on unchanged, so the sender sees its own request come
back and sends it again. A response carries the request's write flag and
register address. A write response echoes the written data. While the
core is in reset, the node answers every access with status 1 and data 0.

Registers
~~~~~~~~~

All registers are 32 bits and sit in the core clock domain. Unused bits read
0. A write to a read-only register is ignored. An address that is not listed
reads 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x52434502
     - block identity and revision (0x52434501 in releases 1.0 to 1.2)
   * - 0x01
     - ``CONTROL``
     - RW
     - 0x1
     - bit 0 enable (host requests are taken), bit 1 flush (write 1 to
       start; reads as ``flush_busy``), bit 2 repack (jobs are fetched)
   * - 0x02
     - ``STATUS``
     - RO
     - 0x14
     - bit 0 flush busy, bit 1 repack busy (a job holds a slot, a
       descriptor read is outstanding, a staging frame holds blocks or
       drains, or a source frame waits to be pushed), bit 2 cache clear in
       progress after reset, bit 3 a write waits for a frame, bit 4 no refill
       (release 1.3; reset 0x4 and bit 4 at 0 in releases 1.0 to 1.2)
   * - 0x03
     - ``TABLE_BASE``
     - RW
     - 0
     - bits 24:0 first frame of the translation table
   * - 0x04
     - ``FREE_BASE``
     - RW
     - 0
     - bits 24:0 first frame of the free list
   * - 0x05
     - ``FREE_COUNT``
     - RW
     - 0
     - bits 23:0 frames in the DRAM free list; the engine updates it
   * - 0x06
     - ``POOL_COUNT``
     - RO
     - 0
     - bits 9:0 frames in the two pool macros. Frames already popped into
       the allocator's spare and destination registers, and refill frames
       not yet pushed, are not counted.
   * - 0x07
     - ``POOL_MARKS``
     - RW
     - 0x01C00040
     - bits 9:0 low-water mark, bits 25:16 high-water mark
   * - 0x08
     - ``JOB_BASE``
     - RW
     - 0
     - bits 24:0 first frame of the job queue
   * - 0x09
     - ``JOB_MASK``
     - RW
     - 0
     - bits 15:0 queue entries minus one, a power of two minus one
   * - 0x0A
     - ``JOB_HEAD``
     - RO
     - 0
     - bits 15:0 jobs fetched
   * - 0x0B
     - ``JOB_TAIL``
     - RW
     - 0
     - bits 15:0 jobs written by software
   * - 0x0C
     - ``LOG_BASE``
     - RW
     - 0
     - bits 24:0 first frame of the freed-space log
   * - 0x0D
     - ``LOG_MASK``
     - RW
     - 0
     - bits 15:0 log entries minus one, a power of two minus one
   * - 0x0E
     - ``LOG_HEAD``
     - RO
     - 0
     - records written
   * - 0x0F
     - ``APPEND_FRAME``
     - RO
     - 0
     - bits 24:0 append frame, bit 31 valid
   * - 0x10
     - ``APPEND_UNIT``
     - RO
     - 0
     - bits 8:0 append pointer
   * - 0x11
     - ``HOST_READS``
     - RO
     - 0
     - host reads accepted
   * - 0x12
     - ``HOST_WRITES``
     - RO
     - 0
     - host writes accepted
   * - 0x13
     - ``MISSES``
     - RO
     - 0
     - metadata cache misses
   * - 0x14
     - ``COMMITS``
     - RO
     - 0
     - relocations committed
   * - 0x15
     - ``DROPS``
     - RO
     - 0
     - relocations dropped
   * - 0x16
     - ``ERRORS``
     - RO
     - 0
     - writes answered with ``ERROR``

Counters wrap at 2^32.

``STATUS`` bit 4, ``no_refill``, reads 1 while the allocator holds no frame
above its repack reserve, runs no refill, and cannot start one, because the
free list holds fewer than eight frames (``FREE_COUNT`` below 8) or
``POOL_COUNT`` is not below ``POOL_MARKS.low``. The reserve is two frames,
counted over every frame that the allocator holds: frames in the pool
macros, in the spare and destination registers, in flight between them, and
refill frames not yet pushed. The eight frames of a spill leave the count
when the spill starts. A refill runs from the cycle after the allocator
decides to start it, when its command is requested, until its last lane is
pushed. Popped frames go to the destination register first and then to the
spare register, so the pool macros hold frames only while both registers
are full or a pop is in flight. The bit follows the same words while a
spill runs: a refill that is due counts as one that can start, although it
starts only once the spill's beat is written, and with ``FREE_COUNT`` below
8 the bit reads 1, although the spill then adds eight frames to the free
list. With ``POOL_MARKS.high`` at least eight above ``POOL_MARKS.low``, no
refill is due when a spill ends. While the bit is 1, a host write that needs
the spare frame waits until software adds frames to the free list or raises
``POOL_MARKS.low`` above ``POOL_COUNT``. After a core reset the allocator
holds no frames and the free list is empty, so ``STATUS`` reads 0x14
through the cache clear and 0x10 after it, until software writes
``FREE_COUNT`` and the first refill lands.

A read samples ``STATUS`` at one core clock edge between the request and
its response, which the ring's synchronizers place only to within a few
cycles. The allocator's counts also change a cycle or two apart: the frames
held fall at each handshake of the spare and destination registers,
``FREE_COUNT`` one cycle after the refill command is taken, and the frames
held rise when the refill beat arrives. Software that needs a settled value
reads the bit twice.

Resets
------

``core_rst_n`` resets the core domain within three cycles of the pin, and
the domain leaves reset within three cycles of the pin rising. The pin must
stay low for at least two ``ring_clk`` periods (20 ns), so that the ring
node sees the reset. The engine drops all traffic in flight and the contents
of the metadata cache, and its neighbors drop theirs, so no burst is owed
across the reset. While
the core is in reset, no west or east port accepts a transfer
(``west_req_ready``, ``west_wdata_ready``, ``west_rsp_valid``,
``west_rdata_valid``, ``east_cmd_valid``, ``east_wdata_valid`` and
``east_rdata_ready`` are 0), and the ring node answers register accesses
with status 1. The node sees the end of a core reset through a
synchronizer, so an access that reaches it within four ``ring_clk`` cycles
after the core leaves reset may still be answered with status 1. After the
reset, the engine clears the metadata cache, which
takes 256 cycles with ``STATUS.clearing`` set and ``west_req_ready`` at 0.
Registers return to their reset values, so software configures the engine
again. A planned reset is preceded by a flush.

``ring_rst_n`` resets the ring node alone. While it is low the node ignores
``ring_in_*`` and drives idle slots. The core keeps its registers and its
traffic. An access that the core had already carried out when the ring reset
came stays done, and its response is lost.

Latency and throughput
----------------------

Edge ``k`` is the rising edge that ends cycle ``k``.

.. list-table::
   :header-rows: 1

   * - Path
     - Cycles, uncontended
   * - request accepted in cycle 0 to its DRAM command on ``east_cmd``, hit
     - 5 (command valid in cycle 5)
   * - write beat on ``west_wdata`` in cycle 0 to ``east_wdata``
     - 4
   * - read beat on ``east_rdata`` in cycle 0 to ``west_rdata``
     - 4
   * - metadata lookups, hits spread over both banks
     - one request per cycle
   * - writes confined to one bank
     - at most one request every two cycles

Known limits
~~~~~~~~~~~~

A flush ends within 50,000 cycles of the ``CONTROL`` write that starts it,
including saturating host writes, when ``CONTROL.enable`` is 1, the cache
clear after a reset has ended, you take responses and read data in every
cycle, you offer the first beat of each write burst within 4 cycles of the
later of its request's acceptance and the end of the previous burst, and
the fabric takes every command and beat and makes each read ready 4 to 12
cycles after taking it. The specification, section Known limits, derives
the bound and gives the formula for a slower fabric.

While a flush sweep runs, host requests share P0 with it. Each request lets
the sweep finish at least eight steps before the next request is accepted,
and a write lets it take one more step for each eight beats of data. A
relocation operation lets the sweep take twelve steps, after which you
are offered the next turn. You therefore see ``west_req_ready`` at 0 for
several tens of cycles after each request, and never two requests accepted
in consecutive cycles. A stream of 64-beat writes gets roughly half of the
``east_wdata`` bandwidth during a sweep (an estimate from the share, not
measured).
The engine's own commands on ``east_cmd`` (fills, write-backs and log
records) can go ahead of host reads that were resolved before them, and
fills ahead of host writes as well. Their ranges never overlap host data.

The bounds leave out holds in which the allocator holds no frame above its
repack reserve, runs no refill, and cannot start one. From release 1.3,
``STATUS.no_refill`` reads 1 during such a hold (section Registers).

Under the conditions above, a host request waits at most 2,150 cycles
behind background work and misses during a flush sweep, and at most 1,841
cycles otherwise. The specification, section Known limits, derives both
and gives the formula outside the conditions. The bound is well above the
first aim of 256 cycles, because a metadata fill can be returned after
every read outstanding, up to 321 beats, and the lookup rate of 0.95 over a
burst of 64 hits needs that many. A request also waits for host reads
already accepted to load. The longest stall that the testbench saw under
these conditions over seeds 1 to 20 is 414 cycles (run 22), and the longest
in release 1.0 was 1,116 cycles (run 14).
