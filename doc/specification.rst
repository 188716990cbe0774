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
1.0 GHz, with 12 SRAM macros and about 38,200 standard cells. There is no
hardened partition, so the timing of the block is its flat timing.

This document describes release 2.1 of the block. Release 2.0 carries
release 1.3's function in a smaller layout, and release 2.1 is release 2.0
with two faults of the function mended and laid out again.

Releases
--------

.. table::

   =======  ==========================  ============================  ==================================
   Release  Sign-off of record          Release run                   Change
   =======  ==========================  ============================  ==================================
   1.0      run 16, commit 35813c6      run 17, commit 58c9a11        first release
   1.1      run 19, commit 75bcb31      run 22, commit 15702f7        bounds on the flush time and the
                                                                      host stall
   1.2      run 23, commit 021ec00      run 25, commit 5af2d63        spare cells
   1.3      run 24, commit 6c8dab2      run 25, commit 5af2d63        ``STATUS.no_refill`` and ``ID``
                                                                      0x52434502, in metal only
   2.0      run 27, commit b8895a6      run 28, commit 17e1be4        release 1.3's function laid out
                                                                      anew in a smaller die
   2.1      run 32, commit eccaa21      run 33, commit cc6cbf6        release 2.0 with a frame reuse
                                                                      and a flush restart mended
   =======  ==========================  ============================  ==================================

Release 1.1 is signed off by its release run, run 22, which gave SIGNOFF
PASS for both releases with the release bars from a fresh clone at commit
15702f7 and met the record of run 19. Its host stall goal is the derived
bound of section `Host stall bound`_. Commit 15702f7 differs from 75bcb31
in the bench patch, the sign-off configuration of release 1.1 with its
faults, the pipeline model of release 1.1, the patch scripts of run 18, the
DRC window script, documents and run records. The commits that add releases
1.2 and 1.3 change nothing of release 1.1 but the form of the abstract
correction rules in its make include. The layout of release 1.1 is the same
as in run 19.

Release 1.1 changes only the arbitration at P0 and on ``east_cmd`` (sections
`Admission at P0`_, `DRAM commands and write order`_ and `Known limits`_).
Its RTL and bench are the released sources with the patches in ``eco/``
applied to a copy (``make eco-source``), so that ``make`` still rebuilds
release 1.0 from the same checkout. The change alters the function of 2,637
register inputs, macro pins and outputs, mostly the wide data behind the
new selects at P0 and in the command arbiter. A patch of those cones into
the routed database of release 1.0, with every start cell kept, added 4,651
cells and removed 2,462, and missed setup by 59.5 ps at SS (run 18). That is
beyond an ECO, so release 1.1 is placed and routed again by the released flow inside
the frozen outline (``make eco-flow``). The flow's settings hold the die, the
core, every pin and every macro, and the sign-off of release 1.1 checks that
its ports, pins, pin order and outline equal those of release 1.0.

Releases 1.2 and 1.3 are signed off by their release run, run 25, which
gave SIGNOFF PASS for both with the release bars from a fresh clone at
commit 5af2d63 and met the records of runs 23 and 24. The commits after it
up to the work on release 2.0 change only documents and run records.

Release 1.2 is release 1.1 with spare cells (section `Spare cells`_). A
scripted stage adds them to release 1.1's routed database, so that its RTL,
bench, netlist and every cell of its layout stay as they are
(``make eco2-flow``). Its sign-off checks that release 1.1's ports, pins,
pin order, outline, placement and clock tree are unchanged, with the spare
flops as the only new clock pins.

Release 1.3 adds ``STATUS`` bit 4, ``no_refill``, which tells software that
the allocator is in a hold that no refill can end (section `Free-frame
allocator`_ and the interface specification), and reads ``ID`` as
0x52434502. Its RTL is a patch that applies after release 1.1's
(``eco/no_refill.patch``), with its bench patch. The change is made in metal
and vias alone, on release 1.2's spare cells (``make eco3-flow``). The new
RTL is synthesized as the reference netlist. ``eco/spare_edits.py`` compares
that netlist with release 1.2's on the same random values of the ports and
registers, finds the three register inputs whose functions differ (bits 0, 1
and 4 of the register read data), builds the missing logic from nets that
release 1.2 already has, maps it onto the spare types, and picks named
spares near the nets that they join. It writes the edits into
``eco/no_refill_edits.txt``, one connection a line. The stage
(``eco/metal_fix.tcl``) reconnects the spares' pins, takes the wires off
the touched nets, and routes those nets again. It adds, removes, moves or
resizes no cell, and the fill stays. The sign-off of release 1.3 checks
that every cell of release 1.2, fill included, and its clock tree are
unchanged, and proves the final netlist equal to the reference.

The fix maps onto 14 NAND2, 7 NOR2, 7 inverters, 3 AND2, 2 AOI21 and an
OAI21, and takes 34 spares of 6 clusters: 10 NAND2, 7 NOR2, 6 inverters, 3
AND2, 3 AOI21, 3 AOI22, an OAI21 and an XOR2. One AOI21 and the three AOI22
stand in for NAND2 with tied inputs, and the XOR2 for an inverter. The pool count's compare with the low mark
exists in release 1.2 only as the comparator that starts a refill, behind
the adder of the pool count, and the fix taps its strongest driver. The plan
meant the bit to stay off that adder, whose path was among release 1.0's
worst. The path from the ring node's address register to bit 4 of the read
data, a crossing with a 1,000 ps bound, is now the closest to its limit in
the scan shift mode.

Release 2.0 carries release 1.3's function in a smaller die. It is
synthesized, placed and routed anew in a die of 38,176 um2, 14.6% less than
the 44,694 um2 of releases 1.0 to 1.3 (run 26). ``LOCK_ENTRIES`` stays 48
and no function is cut, so the ports, the registers, ``ID`` and the behavior
are those of release 1.3. Release 2.0 is signed off by its release run, run
28, which gave SIGNOFF PASS with the release bars from a fresh clone at
commit 17e1be4 and met the record of run 27 (commit b8895a6). The commits
between the two change documents, pictures, run records, the record of run
27 in ``runs/signoff.csv`` and the agreement that release 2.0's abstract
correction asks of the timing model writer.

Release 2.0 has its own copy of the sources and its own design description,
which ``make r2-source`` writes into ``build/r2``. The copy is release 1.0's
sources with the patches of releases 1.1 and 1.3 applied, followed by
release 2.0's own patches (``release2/*.patch``). There are none, since
release 2.0 makes no RTL change for timing, and so no register is retimed.
The bench is release 1.3's. The bench, mutants, coverage, the ``rtl`` check
and the faults of releases 1.1 and 1.3 run on this copy, so they judge the
RTL that is built.

The layout runs the stages of the released flow, with these parts of
release 2.0's own, brought in by its make include
(``release2/release2.mk``):

- settings (``release2/settings.tcl``), read after the flow's own, which
  replace the outline, the utilization target and limit, the pin channel,
  the layers of the west and east pins, the grid pitches and the spare
  lattice,
- a macro script (``release2/macros.tcl``), which also places the arranged
  macros of the trials,
- a stage of spare cells (``release2/spares.tcl``) between the power grid
  and the rules.

Section `Release 2.0 layout`_ derives the outline and gives the places of
macros, pins, grid and spares. The sign-off configuration of release 2.0
includes the block's locked limits and release 2.0's goals on die area,
power and drop, carries release 1.3's goals, builds the faults of releases
1.1 and 1.3 through release 2.0's copy, and checks that the ports and the
pin order of release 1.3 are kept.

Release 2.1 mends two faults that releases 1.0 to 2.0 share. A host read
that resolved against a relocated block's old location could wait in the
command queue, for read room or behind a miss chain, while the job finished
and its source frame went back to the pool and was drained into, so the read
returned another block's data (section `Normal operation`_, step 7). A
flush start in the cycle in which a flush step was admitted counted that
step of the old sweep in the new one, so a location could be skipped
(section `Operations`_). Its RTL is two patches that apply after release
1.3's (``eco/frame_reuse.patch`` and ``eco/flush_restart.patch``), with a
bench patch (``eco/reuse_bench.patch``), in release 2.1's own copy (``make
r21-source``). The change reaches the command arbiter, the repack path and
the flush control, and adds a counter per job slot, so it is not made on
spares: release 2.1 is synthesized, placed and routed again by release
2.0's flow and settings (``release2/release21.mk``), with a stage after the
detailed route (``release2/route_fix.tcl``) that mends the faults that the
route stage leaves. Its die, outline, macros and pins are release 2.0's,
and its sign-off checks that ports, pins, pin order and outline equal
release 2.0's routed layout. The sign-off of release 2.1 builds the faults
of releases 1.1 and 1.3, and a copy without each of its own two fixes,
through release 2.1's copy. Release 2.1 is signed off by its release run,
run 33, which gave SIGNOFF PASS with the release bars from a fresh clone at
commit cc6cbf6 and met the record of run 32 (commit eccaa21). The commits
between the two change documents, pictures, run records and the record of
run 32 in ``runs/signoff.csv``.

Releases 1.0 to 1.3 still build from the same checkout. The work on release
2.0 changed scripts that they share, such as the pin, grid and scan stages,
the floorplan check and the spare edit writer, with the settings of releases
1.0 to 1.3 left at their values. Releases 1.0 to 1.3 are therefore signed
off again from a clean clone at commit d90949a (run 29), and at release
2.0's release commit 17e1be4 (run 30). The README gives the results of runs
27 to 30.

Units
-----

The engine has five units and shares five more parts between them. The lock
table and commit control sit inside the front end, because both work on the
operations of its pipeline. The cell figures are the plan's first budget,
48,000 in all, with the lock table at 32 entries. Trial synthesis corrected
the planned size to about 38,200 cells (section Lock table size).

.. list-table::
   :header-rows: 1
   :widths: 18 30 8 44

   * - Unit
     - Module and instance
     - Budget
     - Job and macros
   * - Translation front end
     - ``rce_front``, ``u_front``
     - 10,000
     - Request intake, admission, metadata lookup from P0 to P3, miss engine
       and replay store (``rce_replay_store``, ``u_front/u_replay_store``),
       flush, host responses. 8 of ``fakeram_256x128`` (4 ways, 2 banks).
   * - Line-lock table
     - ``rce_lock_table``, ``u_front/u_lock_table``
     - 9,000
     - ``LOCK_ENTRIES`` entries, one per block in relocation, compared with
       every operation in P0
   * - Commit control
     - ``rce_commit``, ``u_front/u_commit``
     - 7,000
     - Resolve stage with forwarding, the version check, the new word,
       append space and the spare frame, relocation results, the freed-space
       log, and the front end's commands and one-beat write data. It holds
       the posted write buffer (``rce_write_buffer``,
       ``u_front/u_commit/u_write_buffer``).
   * - Free-frame allocator
     - ``rce_frame_alloc``, ``u_frame_alloc``
     - 2,500
     - Pool of free frames with a repack reserve, refilled from and spilled
       to DRAM. 2 of ``fakeram7_256x32``.
   * - Repack data path
     - ``rce_repack``, ``u_repack``
     - 6,000
     - Job fetch, lock lookups, live block reads, staging, drain into a fresh
       frame, commits. 2 of ``fakeram_256x128``.
   * - Write path
     - ``rce_write_path``, ``u_write_path``
     - 3,500
     - Host write data west to east, and the east write mux
   * - Read path
     - ``rce_read_path``, ``u_read_path``
     - 3,500
     - DRAM read data east to west, returns for the engine
   * - Command arbiter
     - ``rce_cmd_arbiter``, ``u_cmd_arbiter``
     - 2,500
     - ``east_cmd``, the front end's command queue, the write order queue
   * - Ring node
     - ``rce_ring_node``, ``u_ring_node``
     - 4,000
     - Register ring on ``ring_clk``, its side of the crossing
   * - Registers
     - ``rce_regs``, ``u_regs``
     -
     - Configuration, status and counters on ``core_clk``

The ring node and the registers share a budget of 4,000 cells. Each reset pin
has its own synchronizer at the top level, ``u_core_reset_sync`` and
``u_ring_reset_sync``.

Every SRAM, clock gate and synchronizer is instantiated only through one of
these wrappers:

.. table::

   ====================  ======================  ==============================================
   Wrapper               Holds                   Behavior
   ====================  ======================  ==============================================
   ``rce_sram_256x128``  ``fakeram_256x128``     ``ce_in`` is the enable and ``we_in`` the write.
                                                 The macro clock passes only on an access or
                                                 during reset, so read data holds until the
                                                 next access.
   ``rce_sram_256x32``   ``fakeram7_256x32``     the same
   ``rce_clock_gate``    ``ICGx1_ASAP7_75t_R``   enable, with SE driven from ``scan_en``
   ``rce_sync``          two flops               brings a level into the destination clock
   ``rce_reset_sync``    two flops               brings a reset pin into its domain, and passes
                                                 the pin straight through while ``test_mode``
                                                 is 1
   ====================  ======================  ==============================================

The kit ships a typical view of the macros only, and its behavioral models OR
each write into the old word and drive X after a cycle with ``ce_in`` at 0.
The project therefore uses its own behavioral models of the two macros. They
read before they write and give no X after idle cycles.

The wrappers do not look at ``test_mode``. While the chains shift, the macro
clocks pass and ``ce_in`` follows whatever the shifted flops give, so a scan
test leaves the contents of every macro undefined. The cache clear after the
next core reset writes zero into the metadata macros, and no other macro
holds state that outlives a reset.

The macro wrappers carry these instance names, which the floorplan finds by
query: ``u_front/u_way<way>_bank<bank>`` for the metadata macros,
``u_repack/u_stage_a`` and ``u_repack/u_stage_b`` for staging, and
``u_frame_alloc/u_pool_even`` and ``u_frame_alloc/u_pool_odd`` for the pool.
Inside each wrapper the macro is ``u_macro``. In the flat netlist and the DEF
the levels are joined with a period, as in ``u_front.u_way0_bank0.u_macro``.

Lock table size
~~~~~~~~~~~~~~~

``LOCK_ENTRIES`` is the sizing parameter, and it is set to 48. The plan
started at 32 and allowed 16 to 48 after trial synthesis, to bring the cell
count nearest the first estimate of 48,000. The value must be a multiple of 8, because
job slot ``j`` owns lock entries ``8*j`` to ``8*j + 7``.

.. table::

   ==============  =======  ===========================================================
   Entries         Cells    Run
   ==============  =======  ===========================================================
   16              30,137   trial synthesis runs of the first full RTL version
   32              33,733   trial synthesis runs of the first full RTL version
   48              38,192   synthesis with ``LOCK_ENTRIES`` 48
   ==============  =======  ===========================================================

48 entries come nearest the first estimate of 48,000 cells. They give six job
slots, so six frames can be in relocation at once. No logic is added to reach
that estimate. The planned size is corrected to about 38,200 cells at 48
entries, the largest depth allowed, as synthesis measured it (run 1, and
38,189 cells from the flow's synthesis of the frozen RTL in run 9). The
specification's ceiling on the cell count is twice the corrected size,
76,400 cells.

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
translation table lives in DRAM, one word per pair. Replacement takes the
lowest invalid way, and otherwise a pseudo-random way.

Metadata pipeline
-----------------

Host requests and internal operations share one in-order pipeline. Edge
``k`` is the rising edge of ``core_clk`` that ends cycle ``k``. An operation
is accepted into P0 at edge 0, so a host request is on the west pins in
cycle 0. No stage between P0 and resolve ever stalls. An operation either
moves on at every edge or is squashed, and every wait happens before P0.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Stage
     - Loaded at
     - Work
   * - P0
     - edge 0
     - Request register beside the west pins. Admission picked the source
       in cycle 0.
   * - SRAM read
     - edge 1
     - The four macros of P0's bank sample the macro address. In the same
       cycle the lock table compares the block in P0 with every held entry,
       and the match is registered at edge 1.
   * - P2
     - edge 2
     - For each way, the word of the selected bank and its hit bit (valid
       and tag equal), and the lock match.
   * - P3
     - edge 3
     - The hit word, the half that holds the block, the way, the pair, the
       miss flag and the valid bits of all four ways. So that resolve only
       selects, P3 also registers the write buffer's match on the pair,
       including the entry written at edge 3, the lock result (any match,
       more than one, which entry, and whether it is shared with the write
       one ahead), and the commit's lock entry (held, stale, version and
       length).
   * - Resolve
     - cycle 4
     - Combinational. It selects the newest word, checks the version, forms
       the new word, places an appended block, drives the front end's
       command to the arbiter, and writes its macro at edge 4 or posts the
       word to the write buffer.
   * - Results
     - edge 4
     - The response, the results for the repack path, the event pulses and
       the freed-space record are registered. The lock table updates and
       the response wait in registers for one edge and take effect at
       edge 5.

The arbiter loads the resolve's command into the ``east_cmd`` register at
edge 4 when that register is free and no older front-end command waits, so
on a hit the command is on the pins in cycle 5. This meets the 5-cycle bound
from request to command with no spare stage. Because the word is checked and
written in the same cycle, the version check and forwarding resolve in the
cycle that writes the macro.

Operations
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 16 14 56

   * - Operation
     - Issued by
     - Word written
     - Resolve
   * - host read
     - west port
     - no
     - A mapped block gives a read command with the tag of the interface
       specification, section DRAM tags. An unmapped block gives the
       response ``UNMAPPED``.
   * - host write
     - west port
     - yes, dirty
     - Placement, version, length, append space, write command, response
       and freed-space record, as the interface specification gives in
       section Host requests.
   * - error write
     - west port
     - no
     - A write whose ``units`` is 0 or above 128 reads no macro and changes
       nothing. It gives the response ``ERROR``.
   * - repack lookup
     - repack path
     - no
     - When the block is mapped into the source frame of its job, its
       version and length go into its lock entry, and its offset and length
       go to the repack path. Otherwise the entry is released and the block
       is skipped.
   * - commit
     - repack path
     - on success, dirty
     - The version check of section `Relocation`_. On success the block
       gets its new frame and offset, with length and version unchanged.
       Either way the lock entry is released.
   * - flush step
     - flush sweep
     - when dirty
     - A valid, dirty word gives a write-back command with its data beat,
       and its dirty bit is cleared.
   * - victim read
     - miss engine
     - no
     - Reads the victim location of a miss. A valid, dirty word gives a
       write-back command with its data beat.

Writing 1 to ``CONTROL.flush`` starts a sweep over every location, one step
per bank, macro address and way, 2,048 steps in all. Up to two steps are in
flight, also while a miss waits for its fill beat. While a freed-space
record waits to be logged, a step enters P0 only when it leaves one place of
the front end's write data queue free for the record. A squash drops the
steps in flight, and the sweep goes on from the last step that resolved. A start
while a sweep runs begins a new sweep once the steps in flight, one
admitted in the cycle of the start included, have resolved. ``STATUS.flush_busy`` falls when every step has resolved and the
last write-back beat has left the front end for the ``east_wdata`` register.

Forwarding
~~~~~~~~~~

Each operation resolves against the newest value of its pair. The only source
of newer values is the posted write buffer. Every word that resolve writes
passes through an entry of the buffer, including a word that goes straight
into its macro. An entry holds the pair's newest whole word, its set and its
way. It stays pending until it reaches its macro, and then stays visible for
exactly two more cycles. An operation that read the macro before the write
resolves within those two cycles, so every such operation sees the entry.

The compare of the operation in P2 against the entries is made in cycle 3,
with the changes of edge 3 folded in (the entry that the resolving operation
writes, and an entry whose last visible cycle ends), and registered in P3.
Resolve then takes the matched entry's word, or else the word from the
macro. The plan kept a separate history of the words written at the last
three edges and a P4 overlay. The visible entries give the same result with
fewer registers.

Entries match on the pair, that is the tag and the set. The tag and valid
bit of a location change only when a fill writes it, and a fill is written
only while the pipeline is empty and the buffer has drained. The way of an
entry therefore stays correct, and the hit found at P3 never needs a
correction.

The append pointer and the spare frame are registers, read and advanced in
the resolve cycle. Two appending writes in consecutive cycles therefore get
different space. For a host write the new length is compared with the length
in every entry and in the macro word at once, and both candidate places come
from registers.

Write buffer
~~~~~~~~~~~~

Every host write changes its word, and every lookup reads all four ways of
its bank, so the single-port macros need a posted write buffer. The buffer
has eight entries, at most one per pair.

- A new word goes straight into its macro only when its bank is not read at
  that edge and no older word of its pair is pending. It then takes or
  refreshes the pair's entry, which is visible but not pending.
- Otherwise the new word replaces the word of the pair's entry, or takes a
  free entry, and is pending.
- At most one word is written into the macros in a cycle. When the resolving
  operation does not write its macro directly, the pending entry with the
  lowest index whose bank is not read at that edge retires. While resolve
  has a word to write, an entry retires only when P0 reads the bank of that
  word, which then cannot go straight in, and the entry retires into the
  other bank. The entry that resolve updates therefore never retires in the
  same cycle.

With reads and writes spread over both banks, the pipeline takes one
operation per cycle. A stream of writes confined to one bank needs a read and
a write of that bank for every request. The buffer then fills, P0 admits an
operation only as entries retire, and the stream runs at 0.5 requests per
cycle.

Admission at P0
~~~~~~~~~~~~~~~

P0 takes operations in this order of priority: the miss engine's victim
read, replays from the replay store, relocation operations (lookups and
commits, from one register of the repack path), flush steps and host
requests. Internal operations thus win over host requests.

While a flush sweep has steps left to issue, P0 is shared with the sweep by
a share count. Each host request and each relocation operation that enters
P0 adds to the count: 64 for a host request, with the beats of a host write
as well, and 96 for a relocation operation. Each flush
step that resolves takes 8 off, down to 0. A step dropped by a squash pays
nothing, because the sweep issues it again. While the count is above 0, no
host request is accepted, no relocation operation enters P0 and no drain
piece starts on ``east_cmd``. Every host request or relocation operation
therefore gives the sweep at least eight resolved steps, a 64-beat write
sixteen and a relocation operation twelve, because its live block reads
hold ``east_rdata`` two cycles a beat. A step that resolves in the cycle in
which a turn enters, or while the count is 0, takes nothing off. Between
two host reads accepted during a sweep, with a read offered in every cycle,
at most 23 steps therefore resolve: the eight of the first read, the twelve
of at most one relocation operation and three that pay nothing. During a sweep the host slot is never given in the cycle after a
host request or relocation operation has entered P0, so that the count is
up to date when the next slot is decided. After a relocation operation's
turn, the first cycle in which the count is 0 again is kept from relocation
operations, so that the host slot is offered before the next one. A stream
of relocation operations thus cannot keep the host out for a whole sweep.

Admission is decided one cycle ahead and registered. P0 takes an operation
only when no cache clear runs, no miss is foreseen from the hit bits in P2,
the write buffer has room for the word of every writing operation between P0
and resolve, the freed-space log queue has room for the records of every
operation in flight, and the arbiter shows room for front-end commands. An
operation entering P0 is counted as a writer and a logger whatever it is,
so the late handshakes only select between counts made beforehand.

``west_req_ready`` is the AND of a registered host slot and the write path's
registered burst queue flag. The host slot is given only when no other
source can claim P0 in that cycle, ``CONTROL.enable`` is 1, the replay store
is empty, no miss is pending, and a response credit is free (eight credits,
one for each host request in flight or response queued). An internal
operation that arrives while the slot is given waits one cycle.

The write path counts the host write backlog: the beats of accepted host
writes of 1 to 128 units that have not yet been loaded into the
``east_wdata`` register. Its burst queue flag is also set while the backlog,
including the beats of a write accepted in that cycle and not reduced by a
beat loaded in that cycle, is above 192, and the host slot is not given
while the flag is set. A request is thus accepted only while at most 192
beats wait, so the backlog never exceeds 256 beats. Up to four 64-beat
writes are accepted in consecutive cycles, and further writes follow as
their data leaves. A request
seen with ready at 1 is always accepted. It enters P0, or the replay store
when a hold for a free frame squashes at that edge.

The arbiter's room flag is 1 while at least twelve of its 16 front-end
places are free. From the cycle in which it is sampled to the resolve of the
admitted operation at most six front-end commands can be added. While a miss
chain runs (section `DRAM commands and write order`_), host reads wait in
the queue, and the victim read and the replays of the chain enter P0
without the room flag, so that the chain never waits for those reads. A
chain adds at most one command for each operation in the replay store and
each of the front end's own commands, so the queue never overflows.

The freed-space records still need the room flag. When the miss engine is
idle with replays waiting, the log queue is too full to admit one (its
records, reservations and a pending repack record above four) and the room
flag is 0, the chain hold is lifted. The held host reads then load, the
queue drains to the records, the records leave and the replays are admitted
again. Without the lift the reads would wait for the replays, the replays
for log room and the records for the reads. The lift only lets commands
leave the queue, so it cannot overflow it.

Misses
~~~~~~

A miss is found when a lookup enters resolve with no hit way in P3. The
engine then does these steps:

1. It squashes the missing operation and every younger one in P0 to P2 and
   puts them into the replay store, which has six slots, oldest first.
   Flush steps are not stored, since the sweep goes on from its last
   resolved step. Nothing enters P0 at the edge that ends the resolve cycle
   of a miss, because admission and ``west_req_ready`` foresee the miss from
   the hit bits in P2. A squashed operation has had no effect, except that a
   squashed lookup keeps its lock entry and fills it again when it replays.
2. It picks the victim way from the valid bits in P3. The lowest invalid way
   is taken first, and otherwise a way from a free-running 8-bit linear
   feedback shift register.
3. It issues the fill read of the missing pair (one unit, DRAM tag 2).
4. It sends a victim read of the victim location through the pipeline, once
   the pipeline is empty, so the victim read sees forwarding. When the
   newest victim word is valid and dirty, its write-back (one unit, DRAM
   tag 2) goes to the table address of the victim pair.
5. When the fill beat has arrived, the write buffer is empty and the
   pipeline is empty, it writes the word into the victim location with the
   tag of the missing pair, valid at 1 and dirty at 0. The tag, valid and
   dirty bits of the DRAM word are ignored. Waiting for an empty buffer
   keeps an older posted word of the victim from retiring over the fill.
6. From the next cycle the replay store issues into P0. The operation that
   missed comes first and hits, so every fill lets at least one operation
   finish. The rest follow oldest first.

``MISSES`` counts each miss, including a second miss of a replayed
operation.

Holding for a free frame
~~~~~~~~~~~~~~~~~~~~~~~~

A host write that must append, and that cannot go into the append frame
because its block does not fit or the frame already holds eight appended
blocks, needs the spare frame. The write is held when no spare is held, or
when the retire record of the last replaced append frame has not been
written yet. It is squashed with the younger host requests and
flush steps, and nothing is fetched. Relocation operations are not held.
Those already in the pipeline go on, and new ones enter P0 one at a time
while host requests wait. The host operations wait in the replay store in
their order, ``west_req_ready`` stays 0 and ``STATUS`` bit 3 is 1. Commits
that free frames therefore never wait behind the write. When the spare
register is loaded and the record is written, the held write replays first
and the host operations behind it follow.

Appends and freed space
-----------------------

The append frame (``APPEND_FRAME``) and the append pointer (``APPEND_UNIT``)
say where the next appended block goes. A spare frame register holds the
frame that follows, and a count holds the number of blocks appended to the
append frame. An appended block of ``n`` units goes to the pointer when the
pointer plus ``n`` is at most 256 and the count is below eight. Otherwise
the append frame retires, the spare becomes the append frame, the block goes
to unit 0 of it, and the spare register is emptied. The retire record of
the old append frame, with its rest (0 units from unit 0 when it is full),
goes into a register of its own and is logged with reason 4 ahead of the
log queue.
Because no frame takes more than eight blocks, one descriptor can always
list every block of a frame. The limit applies also when the blocks are
small and the frame has room left. The spare register takes a frame
from the allocator whenever it is empty and the allocator offers one, which
it does only above its reserve. After a reset neither register is valid, so
the first append takes the spare and logs no retire record.

Freed space is reported as records in the freed-space log, one 32-byte write
each. These events write a record:

.. table::

   ===============================================  ======  ==================================
   Event                                            Reason  Space in the record
   ===============================================  ======  ==================================
   an appended write of a mapped block              0       old location
   an in-place write shorter than the block was     1       tail behind the new length
   a committed relocation                           2       old location
   a dropped relocation                             3       location in the destination frame,
                                                            with the length held in the lock
                                                            entry
   the append frame is replaced                     4       rest of the frame, 0 units if none
   every commit of a staging drain has resolved     5       rest of the destination frame,
                                                            0 units if none
   ===============================================  ======  ==================================

The records of reasons 4 and 5 are retire records. The engine places blocks
only into the append frame and into the destination of a staging drain, and
each such frame gets its retire record after its last block is placed.
Software may list a frame in a job only after reading its retire record, as
the interface specification states in section Job queue. Records of other
reasons may name a frame that is still open, and serve only to count free
space.

The record of a resolving operation is registered at edge 4 and then joins
the log queue of six entries, in the same cycle ahead of a record from the
repack path. The front end writes the records in order, each at the head of
the log ring, with a two-unit write command (DRAM tag 4) in a cycle where
resolve has no command and no fill read waits. Each record's beat waits in
the front end's write data queue of two places, which it shares with the
write-backs. A flush step or victim read claims its place when it enters P0,
so a write-back always finds room.

Relocation
----------

A relocation job names a source frame and up to eight blocks in it. The
repack path moves the live blocks to a fresh frame and commits each new
location into the translation table. The host keeps reading and writing the
blocks meanwhile, so relocation is guarded twice, by the lock table and by
the block version.

The lock table has ``LOCK_ENTRIES`` entries, handed out as
``LOCK_ENTRIES/8`` job slots of eight entries. Block ``i`` of the job in slot
``s`` uses entry ``8*s + i``, which is also the repack slot of DRAM tag 1. An
entry holds the block number, a held bit, a stale bit, and the version and
length read by the lookup. Each job slot keeps its whole descriptor. With 48
entries, six frames are in relocation at once.

Normal operation
~~~~~~~~~~~~~~~~

1. When a job slot is free, ``CONTROL.repack`` is 1 and ``JOB_HEAD`` differs
   from ``JOB_TAIL``, the repack path reads the next descriptor. One
   descriptor read is outstanding at a time. ``JOB_HEAD`` advances when the
   descriptor arrives. A job is dropped whole, with no locks and no push of
   its frame, when its block count is 0 or above 8, or when its source frame
   is the append frame, the spare frame or the destination of the drain in
   progress.
2. For each listed block, the repack path issues a lookup. The lookup fills
   its lock entry and sets the held bit at the edge where it enters P0, so
   every operation behind it sees the lock. Lookups are issued only while
   every result finds room in a lookup queue of four entries, and commits go
   before new lookups.
3. The lookup resolves. When the block is mapped into the source frame, its
   version and length go into the entry, and its offset and length join the
   lookup queue. Otherwise the entry is released and the block is skipped.
4. The repack path reads the live block and packs it into a staging frame,
   as section `Repack data path`_ describes.
5. Once every drain piece of the staging frame is on ``east_cmd``, the repack
   path issues the commits of the frame's blocks.
6. The commit resolves. It succeeds when the entry is held and not stale,
   the block is still valid and its version equals the version in the entry.
   On success the word gets the new frame and offset, with length and
   version unchanged, and the old location is logged. A dropped relocation
   logs its new location instead. ``COMMITS`` or ``DROPS`` counts it, and the
   entry is released.
7. When every entry that the job used has been released, and every host
   read that waited in the command queue at the last release has loaded on
   ``east_cmd``, the source frame is pushed into the pool and the slot is
   free. Such a read may have resolved against the frame's old contents,
   and a frame in the pool can be drained into at once.

A released entry is not filled again for four cycles. The front end holds a
new lookup meanwhile, so a match registered before the release never points
at a new owner.

Host operations on a locked block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lock compare registers which entries match the block. In resolve a write
counts as locked when one of those entries is still held and not yet marked
stale.

- A host write that counts as locked is always appended, never written in
  place, even when it keeps or shrinks the length. It increments the version
  as every write does, and every held entry that matches the block is
  marked stale when the write resolves. The block has left the source
  frame, and its commit will be dropped. A write that a miss or a hold
  squashes has not resolved and marks nothing. It compares again when it
  replays, and finds the lock released if the commit has resolved
  meanwhile, so it then goes to the block's new location.
- A later write to the same block finds the entry stale, does not count as
  locked, and is placed as if the block had no lock. The block no longer
  lives in the source frame, so the relocation has no further claim on it.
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
longer there, and every host read that resolved against the old contents is
on ``east_cmd``, ahead of any write into the frame. Software lists the frame only after its retire record and
then lists every block in it, at most eight, so no block maps into the
frame any longer.

Repack data path
----------------

The two staging macros hold one 4 KiB frame each, as 256 words of 16 bytes.
A word holds one unit, so packing blocks at unit boundaries needs no
shifting. One macro fills while the other drains.

Staging places are given in the order in which lookups resolve. When the
block at the head of the lookup queue fits in the filling macro and the
macro holds fewer than eight blocks, the repack path issues its live block read (DRAM tag 1, with the lock entry as the
repack slot) and reserves its place at the fill pointer. When it does not
fit, or eight blocks are in the frame, the filling frame is closed, and the
block goes to unit 0 of the other macro once that macro has drained. The
limit of eight keeps every destination frame listable by one descriptor.
Blocks that average under 32 units therefore leave room unused in their
frames, and a job of eight such blocks frees its source frame but takes a
whole destination frame, so it gains no frame. A staging frame takes blocks from several
jobs. A frame that holds blocks also closes when nothing more can join it,
because no lookup waits or is in flight and no descriptor can be fetched,
which includes the case where no job slot is free. A descriptor read that is
outstanding keeps the frame open until its descriptor has arrived.

The repack path writes an arriving block into staging one unit per cycle.
The read path holds each beat at its east input register while its two
units are written, so a repack burst takes two cycles per beat there. The
first beat of a block waits one cycle for its place.

A closed staging frame drains once all of its blocks have arrived. The drain
takes the allocator's destination frame when it starts, which may come from
the reserve. It writes the used units in pieces of at most 32 units (512
bytes), starting at unit 0, at 16 bytes per cycle, so each 32-byte beat
takes two cycles. Each piece is its own write command with DRAM tag 1, so
host writes interleave with the drain. Once every piece of the frame is on
``east_cmd``, the repack path commits the frame's blocks. Once every
commit has resolved, it sends the frame's retire record with reason 5, which
gives the unused rest and has 0 units when the frame is full. A commit that
a miss squashes resolves only after its replay, so the record never comes
ahead of a block that enters the frame. Committing after
the last piece keeps the rule that a block is committed only after the write
that covers its new location is on ``east_cmd``. The macro is free once its
data has left, its record is taken and every commit has resolved.

Free-frame allocator
--------------------

The pool holds up to 512 frame numbers as two stacks, one in each macro
(``u_pool_even`` and ``u_pool_odd``). A pop reads the macro that holds more
frames and a push writes the other, so a push and a pop always proceed in
the same cycle and the two counts never differ by more than two. Popped
frames wait in two registers, one offered as the spare frame to the front end
and one offered as the destination to the repack path. One register of eight
lanes serves refills and spills, and one of them runs at a time.

``POOL_COUNT`` holds the number of frames in the two macros, and the water
marks compare against it. The two frames kept for repack destinations are
counted over every frame that the allocator holds, offered ones included.
The spare is offered only while that count is above 2, so host appends see
the pool as empty at two.

From release 1.3 the allocator flags a hold that no refill can end
(``STATUS`` bit 4, ``no_refill``, defined in the interface specification).
The flag is formed from the register of frames held, the refill states,
``FREE_COUNT`` and the pool count. It does not use the next value of the
frames held, because that adder lies on one of the block's worst paths.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - Event
     - Condition
     - Action
   * - destination pop
     - destination register empty, pool not empty
     - a frame to the destination register
   * - spare pop
     - spare register empty, pool not empty
     - a frame to the spare register, offered above the reserve
   * - push
     - every lock of a job released, and the host reads queued at the last
       release loaded on ``east_cmd``
     - the source frame, ahead of refill lanes
   * - refill
     - ``POOL_COUNT`` below ``POOL_MARKS.low`` and at most 504,
       ``FREE_COUNT`` at least 8
     - read the top beat of the free list, push its lanes one per cycle
       from lane 0, subtract 8 from ``FREE_COUNT``
   * - spill
     - no refill due, ``POOL_COUNT`` above ``POOL_MARKS.high`` and at least 9
     - pop eight frames into the lanes, write them as one beat above the
       top of the free list, add 8 to ``FREE_COUNT``

A spill's pops go first, then the destination's, then the spare's. Eight
places stay free from a refill command until its lanes are written.
``FREE_COUNT`` changes one cycle after the arbiter takes the refill or spill
command, and no new command starts in that cycle. A write of ``FREE_COUNT``
from the ring replaces the count, and an update by the engine in the same
cycle is lost.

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
``east_cmd`` register from three sources:

- the front end, for host reads and writes, fill reads, write-backs of
  victims and flush steps, and freed-space records,
- the repack path, for drain pieces, live block reads and descriptor reads,
  in that order of priority,
- the allocator, for refills and spills.

The front end has priority. Its command of the cycle goes straight into the
register when the register is free and no older front-end command waits, and
otherwise into a queue of 16 entries. The repack path and the allocator take
turns in cycles where the front end has nothing to send. A source that has
waited 16 cycles goes ahead of the front end once, so a stream of host
requests cannot starve relocation.

A repack read does not go ahead of a front-end write that reached the
arbiter before it. The arbiter counts the writes in its queue, and a repack
read takes that count in its first cycle at the arbiter. The count falls by
one as each of those writes loads, and the read is eligible only at 0. Its
turn, the 16-cycle rule and a queue head that waits for room in the write
order queue all leave it behind those writes. Newer front-end commands can
still be passed.

Three rules of release 1.1 set the order where a share of the data buses
is needed. The fabric returns reads that do not overlap in any order, so a
fill read can wait behind every read outstanding. Write bursts follow the
order of the write commands, so a write-back waits behind every burst
commanded before it. The host write backlog of section `Admission at P0`_
keeps the host beats ahead of it to 256.

- Read room. A read other than a metadata fill loads into ``east_cmd`` only
  while at most 256 read beats are outstanding. A read counts from its load
  until its beats arrive on ``east_rdata``, and an arriving beat is counted
  one cycle late, so at most 320 beats of such reads and one fill beat are
  outstanding. Fills do not wait for read room.
- Own commands first. The front end's own commands (fills, write-backs and
  log records) go straight into the ``east_cmd`` register ahead of queued
  host commands and ahead of the repack path and the allocator, even when
  one of those has waited 16 cycles. A write-back or log record passes only
  host reads, because its word or record may describe a queued host write.
  Own commands keep their order, and one that has to queue stops the
  passing until it has loaded.
- Miss chain hold. From a miss until the last operation in the replay store
  has resolved, no host read, repack command or allocator command loads.
  A hold for a free frame does not count. Fills, write-backs, log records
  and host writes go on, so a replayed host read does not go ahead of a
  fill that a later replay of the same chain needs. While an own command
  waits in the queue and no fill is outstanding, host reads are let through
  so that the queue drains to it. A fill counts as outstanding from its
  load until its beat arrives. The hold is also lifted between fills when
  the log queue blocks the replays (section `Admission at P0`_). Host reads
  let through in either case can go ahead of a later fill of the chain,
  and the stall bound counts them.

One drain piece at most is owed its data: a drain write loads only after
the last beat of the previous drain piece has entered the ``east_wdata``
register.

The repack-read rule is needed because the fabric keeps overlapping commands in the
order of ``east_cmd``. A host write in place can resolve while its command
waits in the queue, behind flush write-backs for example. The relocation
lookup of the same block then resolves after the write and takes its
version. A live block read that passed the queued write would return the old
data, and the commit would still pass its version check. A write's command
reaches the arbiter in the cycle in which the write resolves, and a live
block read reaches it no earlier than three cycles after its lookup
resolves, so the count includes every write that the lookup has seen. A
front-end write that arrives later resolved after the lookup. When it writes
the block, it counts as locked and is appended, so it never overlaps the
read. Assertions in the arbiter check that no repack read loads while a
queued or arriving front-end write overlaps its units.

Each write command records the source of its data in the write order queue
of 32 entries when it loads into ``east_cmd``. The sources are host data,
the front end's one-beat writes, drain pieces and spills. A write command
waits while the queue is full. A front-end write is shown to the write path
in the cycle in which it loads, so its first beat can load into
``east_wdata`` at the same edge. Repack and allocator writes join the queue,
and reach the write path one cycle after they load. The east write mux in
the write path sends the bursts in the order of the queue, so a burst never
starts before its command and the write bursts follow the order of the
write commands.

The interface specification gives the tag and the length of every command
in section DRAM tags.

Data paths
----------

The write path carries host write data west to east, and the read path
carries DRAM read data east to west. A beat on the input pins in cycle 0 is
on the output pins in cycle 4 when nothing stalls it.

.. table::

   ==========  ==============================================================
   Path        Registers, from input pins to output pins
   ==========  ==============================================================
   write path  input register with a skid register, middle stage, third stage
               with a skid register, ``east_wdata`` register behind a 4-way
               mux (host, front end, drain, spill)
   read path   input register with a skid register, stages 2 and 3, output
               register with a skid register
   ==========  ==============================================================

The skid registers take a beat in flight when the stage ahead stops, so
``west_wdata_ready``, ``east_rdata_ready`` and the write path's burst queue
flag all come from registers.

The write path keeps a queue of 16 accepted write requests, each with a drop
bit and an odd bit, so the engine accepts 16 write requests ahead of their
data. A write of 0 units has no burst and takes no entry. When the queue is
full, ``west_req_ready`` is 0 for every request. ``west_wdata_ready`` is 1
only while an accepted burst waits for its data and the input skid register
is free. A burst is framed by ``west_wdata_last``, and the mask ``2'b01`` of
its last beat comes from the odd bit. A burst of a write above 128 units is
taken at the input register and dropped there. A write request leads its
data by at least one cycle, so its command is on ``east_cmd`` no later than
its first beat reaches the east output register.

The read path decodes the DRAM tag at its east input register and does not
store tag bits 10 to 8. Host read beats go on through stages 2 and 3 to
``west_rdata``, with the tag, the raw flag and, on the last beat of an odd
length, the mask ``2'b01``. Fill, refill and descriptor beats leave for
their unit from the input register, and repack beats go to staging as
described above. Beats with destinations 5 to 7 are dropped.

Register ring node
------------------

The ring node runs on ``ring_clk``. It passes every flit on with one cycle of
delay and takes off a request flit whose node number equals ``ring_node_id``,
as the interface specification describes in section Register ring. The
registers sit on ``core_clk``. The node carries each access to them across a
four-phase handshake:

1. The node holds the address, the write flag and the write data stable and
   raises its request one ring cycle after it has loaded them.
2. The core sees the request through ``rce_sync``. It carries out the
   access, puts the read data into a register, and raises its acknowledge.
3. The node sees the acknowledge through ``rce_sync``, takes the read data,
   and lowers its request.
4. The core lowers its acknowledge when it sees the request low. The node
   takes a new request off the ring only when it sees the acknowledge low.

Data crosses only while it is held stable by the handshake, so only the
request, the acknowledge and the core's reset are synchronized. Every path
between the clocks is bounded by ``set_max_delay`` of 1.0 ns.

The node also brings the core's synchronized reset into its own domain,
through the same ``rce_sync`` as the acknowledge. It fails an access, with
status 1 and data 0, when it sees the core in reset before it raises its
request, while it waits for the acknowledge (it then lowers its request), or
before the acknowledge falls. The access stays open until its response has
gone out.

Three rules keep a reset on one side from completing an access with wrong
data:

- Neither the node's synchronizer nor the registers' request synchronizer is
  cleared by a reset. After a ring reset the node sees at once an
  acknowledge still high from an abandoned access, and waits for it to fall
  before it takes a new request. After a core reset the registers see at
  once a request still high.
- After a core reset the registers carry out no access until they have seen
  the request low once. A request held high across a core reset is
  therefore never carried out with reset registers.
- The read data register of the crossing has no reset value. It is loaded on
  a read access and in every cycle of a core reset, so an acknowledge
  already on its way through the synchronizer can come with data read
  during the reset. A reset that the node sees before the acknowledge falls
  fails the access, so no data read during a reset reaches software.

``core_rst_n`` must stay low for at least two ``ring_clk`` periods (20 ns),
so that the node sees the reset. After a shorter pulse the registers could
wait for a request low that the node, unaware of the reset, never gives. For
up to about three ring cycles after a core reset ends, the node can still
answer status 1, within the window that the interface specification gives in
section Resets.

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
pin directly, through a kept net that synthesis cannot merge into the
functional reset.

A reset of one domain leaves the other running.

``core_rst_n`` belongs to the core domain of the whole controller, which also
holds the west engines and the fabric port. It must be low for at least 20 ns
(section `Register ring node`_). The engine abandons every operation, burst
and queued command and the contents of the metadata cache, and its neighbors
abandon theirs, so no burst is owed across the reset. A planned reset is
preceded by a flush. After the reset the engine writes zero into all eight
metadata macros at one address per cycle, which takes 256 cycles with
``STATUS.clearing`` at 1. Registers return to their reset values, and the
lock table, pool, replay store and write buffer are empty.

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
accesses to this node with status 1 and data 0. An access that arrives just
after the core leaves reset can still get status 1, and the sender then
repeats it.

Clock gating
~~~~~~~~~~~~

Every register and every macro clock pin sits behind an ``rce_clock_gate``,
so the clock from each root to the gates is a trunk. The SE pin of each gate
is driven from ``scan_en``. A synchronized reset forces every gate enable of
its domain on, so every register sees the edges that reset it. The flops of
``rce_sync`` and ``rce_reset_sync`` are the exception. They sit on the clock
before any gate, so synchronizers are never gated.

The reset term of the gate in each of the 12 macro wrappers serves no
function. The macros have no reset, and the edges that it adds while the
macro's enable is low are ignored by the macro. It is one OR gate a wrapper,
listed here to be removed by a later functional change. The reset value of
``first_index`` in ``rce_replay_store`` is likewise never read, since
``first_valid`` rises only together with ``first_set``. Both were found
through surviving mutants, and RTL assertions check the second.

Scan
~~~~

Scan flops are ``SDFH*`` cells, swapped in for the plain flops after the
floorplan and stitched by location after a first global placement. The
design has 64 chains, from ``scan_in[n]`` to ``scan_out[n]``, each of at most
300 flops. No chain mixes the two clocks. The flops on ``ring_clk`` fill
chains from chain 63 downward, and the flops on ``core_clk`` are spread
evenly over the rest. No chain ends on the first stage of a synchronizer.
The RTL ties ``scan_out`` to 0, and the chains exist only in the layout.

An ``SDFH*`` flop has only an inverted output, so each flop inverts the
chain. A bit shifted in leaves a chain of ``n`` flops inverted when ``n`` is
odd and unchanged when ``n`` is even.

Floorplan and clocking
----------------------

Outline
~~~~~~~

In releases 1.0 to 1.3 the core is a rectangle of height to width 4:3, with
the long edges west and east, sized for 52% utilization of standard cells
and macros at the first placement. The outline was sized in run 10 from the
frozen netlist, in these steps:

1. The area of the synthesized cells, the growth of each flop into its scan
   twin, and the area of the macros were added.
2. The sum was divided by 0.52 to get the core area.
3. The width was the square root of the core area times 3/4, rounded to a
   whole number of two-site steps (0.108 um).
4. The row count was the width times 4/3 over the row height (0.27 um),
   rounded, and then lowered to the next count that is 4 more than a
   multiple of 8.
5. The die added a margin of 2.16 um on each side.

.. table:: Outline from the floorplan stage on the frozen netlist, ``LOCK_ENTRIES`` 48

   ==========================  =============================================
   Figure                      Value
   ==========================  =============================================
   Synthesized cells           6,592.4 um2
   Scan flops, growth          14,250 flops, 1,038.8 um2
   Macros                      10 x 1,404.48 + 2 x 351.12 = 14,747.0 um2
   Sum                         22,378.2 um2
   Core area wanted            22,378.2 / 0.52 = 43,035.0 um2
   Width                       square root of 43,035.0 x 3/4 = 179.66 um,
                               rounded to 179.604 um (3,326 sites)
   Rows                        179.604 x 4/3 / 0.27 = 886.9, so 887, then
                               884 rows, 238.680 um
   Utilization                 22,378.2 / (179.604 x 238.680) = 52.20%
   Die                         183.924 um by 243.000 um
   ==========================  =============================================

The RTL was frozen with the content of commit 317e321, and the table comes
from its netlist (run 10). Since the freeze the RTL has changed only where a
failing test or a review finding asked for it: its assertions wait for the
first reset and check array indexes and the reasoning behind surviving
mutants, and the command arbiter keeps repack reads behind older front-end
writes (commit 89c8fcc, run 15). The flow settings hold the die and core at these
figures, so a later netlist, such as an ECO, keeps the die, the core and
every macro origin, unless its release replaces those settings as release
2.0 does. In releases 1.0 to 1.3 the floorplan stage reports the
utilization that the netlist gives in this core and stops above 55%, since
the placed design is held within 3 points of 52%. The outline of run 13,
built with the fixed settings, equals that of run 10. The margin of 2.16 um
is a whole number of rows and of M4 and M5 pitches, and the row count of 4
more than a multiple of 8 puts the pins of the north macros on M4 tracks
too. In releases 1.0 to 1.3 standard cells fill only about 27% of the
core area outside the macros. The rest is left for the two buses, the
padding and the reserved tracks.

Macros
~~~~~~

The pins of both macro types lie on one long edge on M4, with read data at
the far end from the address pins. A macro in orientation R0 has its pins on
its west edge with the address at the top. The macro script places the
macros by query, with these rules:

- The eight metadata macros sit in the west half, ways 0 and 1 flush with
  the south edge of the core and ways 2 and 3 flush with the north edge, with
  their address pins toward the middle band.
- The two banks of a way face each other across a pin channel, 8 um in
  releases 1.0 to 1.3, rounded up to the macro grid of 0.048 um in x.
- Neighboring pairs stand back to back, where no macro has pins. Their M4
  obstructions cover the whole macro and count as wide metal, so the pairs
  stand at least 0.072 um apart, rounded up to the grid.
- The staging pair sits in the south-east corner beside the east pins.
- The pool pair sits on the north edge, 4 um east of the way 3 pair.
- Every macro has a placement keep-out of 2 um, and the pin channels are
  blocked for cells. The cells that drive and take the macro pins sit at the
  mouth of each channel in the middle band.

.. table:: Macro origins of releases 1.0 to 1.3 in die coordinates, in um, from the final DEF of the layout run on the netlist of synthesis with ``LOCK_ENTRIES`` 48

   ======================  =========  =========  ===========
   Instance                x          y          Orientation
   ======================  =========  =========  ===========
   ``u_way0_bank0``        2.160      2.160      MY
   ``u_way0_bank1``        26.880     2.160      R0
   ``u_way1_bank0``        43.680     2.160      MY
   ``u_way1_bank1``        68.400     2.160      R0
   ``u_way2_bank0``        2.160      156.840    R180
   ``u_way2_bank1``        26.880     156.840    MX
   ``u_way3_bank0``        43.680     156.840    R180
   ``u_way3_bank1``        68.400     156.840    MX
   ``u_pool_even``         89.136     198.840    R180
   ``u_pool_odd``          105.504    198.840    MX
   ``u_stage_a``           140.256    2.160      MY
   ``u_stage_b``           164.976    2.160      R0
   ======================  =========  =========  ===========

The origins follow from the core size, so they move with it. The middle band
runs between the macro rows. It holds the request register, the lock table
beside the west request pins, resolve and commit control between the two
macro rows, so that the path to the write pins of all eight macros is short,
and the command arbiter and repack logic in its east half. The ring node and
the registers sit in the north-east corner.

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

The west and east pins lie within the middle band, two tracks apart on
their layer, which is M4 in releases 1.0 to 1.3. ``core_clk`` and
``core_rst_n`` sit at the middle of the west edge.
The pin script pairs the west and east ports of each interface slot by slot,
so each bit of a bus has its west pin and its east pin at the same height,
and the buses run straight across. The read buses take the south half of the
band, near the staging pair, and the write buses and then the request,
response and command pins take the north half. The north pins use M5, two
tracks apart, starting 2 um east of the pool pair. The scan pins come first,
in chain order, and then ``scan_en``, ``test_mode``, ``ring_clk``,
``ring_rst_n``, ``ring_node_id`` and the ring data. No pin lies on a
reserved track. The integration notes give the exact place of every pin.

Power grid
~~~~~~~~~~

.. table:: Grid of releases 1.0 to 1.3

   =========  ===========  ==============================================
   Layer      Direction    Use
   =========  ===========  ==============================================
   M1, M2     horizontal   rails along the rows, 0.018 um
   M3         vertical     straps 0.234 um wide, a VDD and VSS pair every
                           10.752 um
   M4                      supply pins of the macros
   M5         vertical     straps 0.12 um wide, a pair every 10.752 um over
                           the cells, and every 2.688 um over each macro,
                           joined to its M4 pins
   M6         horizontal   minimum-width (0.032 um) wires on unreserved
                           tracks, under the M8 straps
   M7         vertical     minimum-width wires on unreserved tracks, over
                           the M5 straps
   M8         horizontal   straps 1.6 um wide, a pair every 10.24 um
   M9         vertical     straps 1.6 um wide, a pair every 21.504 um, the
                           supply pins
   =========  ===========  ==============================================

M6 and M7 carry no power straps, because any shape wider than the minimum
needs 0.072 um to a neighbor and would close the reserved tracks beside it
to the controller top. Their wires sit on the first track after a reserved
one, so that each M5 to M8 crossing is one stack of vias. The M5 and M8
pitches are multiples of four M6 and M7 tracks (0.256 um) for the same
reason. No via rule of the kit joins a wide M5 strap to a minimum-width M6
wire, so two of the kit's M5 to M6 vias are placed at each crossing of one
net. The grid script stops when a supply shape on M6 or M7 is wider than the
minimum or off an unreserved track.

The limit is 2.5% of the supply per rail, for the block and the controller
top together, since their drops add. For analysis each 256x128 macro draws
3 mW and each 256x32 macro 1.5 mW at full rate, 33 mW in all, and the logic
about 40 mW. These figures are estimates.

Manufacturability rules
~~~~~~~~~~~~~~~~~~~~~~~

One script builds the rules from the technology LEF of the kit and the
track grids of the database:

- Every fourth M6 and M7 track, counted from the first track of the grid of
  each layer at the die origin, is blocked across the whole die, as wide as
  a minimum wire. These are the reserved tracks.
- Every master with five or more signal pins, scan flops included, gets one
  site of padding on each side.
- The clock nets from each root to the clock gates get a double-spacing rule
  on M6 and M7.

Signals are routed on M2 to M7, minus the reserved tracks, and M1 holds only
the shapes of the cells. M8 and M9 carry power only. On the routed database
a checker counts three things, and each count must be zero:

- shapes on reserved tracks, where a shape counts when it overlaps the track
  or sits closer to it than a minimum-width wire on the track may,
- pin-dense instances without padding,
- trunk wire off M6 and M7 outside the via stacks at pins.

Spare cells
~~~~~~~~~~~

From release 1.2 the block carries spare cells, so that a later fix can be
made by changing metal and vias only. In release 1.2 a scripted stage adds
them to release 1.1's routed database (``eco/spare_cells.tcl``) and moves no
cell of it.

Clusters sit near the points of a staggered grid over the core: rows of
points 21 um apart, the points of a row 42 um apart, and every other row
shifted by 21 um. The diamonds of 21 um Manhattan radius around the points
tile the core. A point with no free row within 10.5 um lies over a macro and
gets no cluster, and its neighbors cover the rows around it. In releases 1.2
and 1.3 the grid gives 36 clusters, and the largest distance from any point
of the standard-cell area to a cluster is 28.4 um, under the 30 um that a
fix may have to reach. Each of their clusters holds 15 spares, RVT like most
of the logic:

.. table::

   ==========================  ======  ===============
   Cell                        Count   Inputs tied
   ==========================  ======  ===============
   NAND2x1                     2       low
   NOR2x1                      2       high
   INVx1                       2       low
   BUFx2                       1       low
   AND2x2                      1       low
   OR2x2                       1       high
   AOI21x1                     1       low
   OAI21x1                     1       high
   AOI22x1                     1       low
   XOR2x2                      1       low
   XNOR2x2                     1       low
   SDFHx1 (the register type)  1       low, clock too
   TIELOx1, TIEHIx1            1 each  ties the rest
   ==========================  ======  ===============

The 540 spares are 1.05% of release 1.1's 51,321 standard cells. Inputs are
tied so that the series transistors of each gate are off, which holds the
output still and keeps its leakage low. Outputs are open. The spare flop's
clock is tied low, so it is not on the clock tree and adds no load, skew or
insertion delay, and it is in no scan chain. A fix that uses it must join it
to a nearby leaf of the tree. Spares are named
``spare_<cluster>_<type>_<n>``, such as ``spare_c07_nand2_1``, and the tie
cells ``spare_<cluster>_tielo_0`` and ``spare_<cluster>_tiehi_0``. They are
placed, fixed and marked do-not-touch, so that no repair, resize or removal
touches them. Release 2.0 places its spares before the other cells, in 29
clusters of 19 spares with more NAND2, NOR2 and inverters (section `Spare
cells and scan of release 2.0`_).

The padding rule applies to the spares. The AOI22 and the flop have five
signal pins, so each gets a free site on each side. The routed database does
not keep padding, so the stage treats the site beside every pin-dense cell
of release 1.1 as taken, and no spare or tie cell is placed there. A spare
whose M2 shapes would meet a routed wire of release 1.1 (the flop's data pin
and obstructions) is moved to the next free place. Only the tie nets are
routed, and the rows are filled again.

Clock tree
~~~~~~~~~~

The tree is built of LVT buffers below each clock port. The trunk from each
root to the clock gates runs on M6 and M7 at double spacing. A trunk net that
also drives registers gets a buffer for those registers, so that every trunk
net ends on clock gates. The nets below the gates may use M2 to M7. The mean
insertion delay to the port registers is 350 ps within 30 ps at the slow
corner, so the block balances with its neighbors. A short tree is padded at
the root. Skew is at most 80 ps.

Release 2.0 layout
~~~~~~~~~~~~~~~~~~

Release 2.0 keeps the topology of release 1.0 in a smaller outline, with
the rules of the subsections above except where this one says otherwise.
Its figures come from its floorplan stage and first layout (run 26), a
development build.

Outline of release 2.0
^^^^^^^^^^^^^^^^^^^^^^

The die may take at most 39,000 um2, and the core keeps the shape of about
4:3 with the long edges west and east. The width follows from the macros,
not from a utilization figure, and the outline is derived in these steps:

1. The eight metadata macros stay in the west half, so the two pairs of each
   row must end west of the die middle. From the core edge at 2.16 um, four
   macros 16.72 um wide, two pin channels of 7.7 um and the gap of 0.072 um
   between the pairs end at x 84.5 um.
2. The core is 164.808 um wide (3,052 sites), which puts the die middle at
   x 84.6 um, just east of the pairs.
3. The core has 820 rows (221.400 um), 4 more than a multiple of 8 as in
   release 1.0, so that the pins of the north macros still lie on M4
   tracks. Height over width is 1.343, within 1% of 4:3.
4. The die adds the margin of 2.16 um on each side, as before.

.. table:: Outline of release 2.0 from its settings and floorplan stage (run 26)

   ===========================  =============================================
   Figure                       Value
   ===========================  =============================================
   Core                         164.808 um (3,052 sites) by 221.400 um
                                (820 rows)
   Die                          169.128 um by 225.720 um, 38,176 um2
   Die of releases 1.0 to 1.3   183.924 um by 243.000 um, 44,694 um2
   Area saved                   14.6%
   Height over width            1.343
   Planned utilization          61.5%, target 62%, limit 65%
   Macro rows                   53.4 um apart (70.7 um in releases 1.0 to
                                1.3)
   Middle band within halos     49.4 um, y 88.16 to 137.56 um
   ===========================  =============================================

The planned utilization is the floorplan stage's own figure, as in release
1.0: the synthesized cells, their growth into scan twins and the macros,
over the core area. It is 61.5% in this core, where releases 1.0 to 1.3 are
sized for 52%. The settings give a target of 62% (``core_utilization``
0.62), and the stage stops above 65% (``utilization_limit`` 0.65), since the
placed design is held within 3 points of the target. The project's
utilization check (``scripts/utilization.py``) measured 63.3% on the placed
DEF (run 26). Release 2.0 leaves the starting utilization of 52% on purpose,
to recover area, and releases 1.0 to 1.3 keep it.

Macros of release 2.0
^^^^^^^^^^^^^^^^^^^^^

The macros follow the rules of section `Macros`_, with a pin channel of
7.7 um in place of 8 um. The first routes of release 1.0 overflowed over the
macros, not in the channels, and its rip-up cleared them (run 13), so the
channel could give up 0.3 um to keep both pairs of each row in the west
half. The macro script places the arrangement that the setting
``macro_arrangement`` names, ``release10`` for the release (section
`Trials of release 2.0`_).

.. table:: Macro origins of release 2.0 in die coordinates, in um (run 26)

   ======================  =========  =========  ===========
   Instance                x          y          Orientation
   ======================  =========  =========  ===========
   ``u_way0_bank0``        2.160      2.160      MY
   ``u_way0_bank1``        26.592     2.160      R0
   ``u_way1_bank0``        43.392     2.160      MY
   ``u_way1_bank1``        67.824     2.160      R0
   ``u_way2_bank0``        2.160      139.560    R180
   ``u_way2_bank1``        26.592     139.560    MX
   ``u_way3_bank0``        43.392     139.560    R180
   ``u_way3_bank1``        67.824     139.560    MX
   ``u_pool_even``         88.560     181.560    R180
   ``u_pool_odd``          104.640    181.560    MX
   ``u_stage_a``           125.760    2.160      MY
   ``u_stage_b``           150.192    2.160      R0
   ======================  =========  =========  ===========

The DEF writes these orientations as FN, N, S and FS. Ways 0 and 1 and the
staging pair are flush with the south edge of the core, ways 2 and 3 and
the pool pair with the north edge. The pool pair stands 4 um east of the
way 3 pair, and the staging pair in the south-east corner.

Pins of release 2.0
^^^^^^^^^^^^^^^^^^^

Release 2.0 keeps release 1.0's port list and pin order, so every pin keeps
its edge and its place in the order along that edge, and the controller top
changes only positions and layers. The west and east columns hold 599 rows
of pins, which span about 57 um at two M4 tracks apart. The middle band of
release 2.0 is 49.4 um within the halos, so M4 alone does not fit. A band
tall enough for M4 alone would add about 8 um to the die height and take the
die over its limit of 39,000 um2.

The pin script (``flow/pins.tcl``) therefore places the west and east pins
on the layers of the setting ``pin_layers_west_east``, M4 and M6 in release
2.0, by these rules:

- On M4 every second track, counted from the middle track, is a place.
- On M6 every second track is a place, on the odd tracks, which are never
  reserved. The tracks of the M6 supply wires are left free.
- The places of both layers are merged by height, nearest the middle first,
  and ``core_clk`` takes the middle track of M4.

M4 and M6 together need 33.6 um. Pins stand at least two tracks apart on
each layer. Where the places run out, the stage stops with the error "west
and east pins do not fit ... at 2 tracks apart" and never falls to one
track. ``make r2-pins-refused`` runs the pin stage with M4 alone on release
2.0's outline and passes only on that error.

.. table:: Pins of release 2.0 (run 26)

   ========  ======  ==============  ===============================
   Edge      Pins    Layers          Span
   ========  ======  ==============  ===============================
   west      589     344 on M4,      y 97.692 to 130.812 um
                     245 on M6
   east      597     349 on M4,      y 97.404 to 131.004 um
                     248 on M6
   north     266     M5              x 115.020 to 140.460 um
   south     0
   over all  15      M9              7 ``VDD`` and 8 ``VSS`` stripes
   ========  ======  ==============  ===============================

A west pin and its east pin still stand at the same height, and
``core_clk`` sits at the middle of the west edge (y 112.86 um). The north
pins start 2 um east of the pool pair, as before. The die carries 15 supply
stripes where releases 1.0 to 1.3 carry 17, because their number follows
the die width.

Release 2.0's pin order is a view of its own, ``views/pin_order_r2.csv``,
beside release 1.0's. ``make r2-pin-order`` holds it equal to release 1.0's
in pin, direction, edge and order for the signal pins of the four edges. It
leaves out the supply stripes, whose number falls with the die, and ``make
r2-pin-order-refused`` sees it refuse a copy with two pins swapped.
``views/pin_changes_r2.csv`` lists each signal pin whose layer or place
differs from release 1.0's, with the old and the new layer, x and y. In run
26 these were 1,450 of the 1,452 signal pins. ``make r2-views-commit``
writes both views from the final DEF.

Power grid of release 2.0
^^^^^^^^^^^^^^^^^^^^^^^^^

The grid keeps its layers and widths, except for the landings on M6 and M7
and the M8 straps, which stand twice as dense:

.. table:: Grid of release 2.0 where it differs

   =====  ===================================  ===================================
   Layer  Releases 1.0 to 1.3                  Release 2.0
   =====  ===================================  ===================================
   M6     minimum-width wires, a VDD and VSS   the same, a pair every 5.12 um
          pair every 10.24 um
   M7     minimum-width wires, a pair every    the same, a pair every 5.376 um
          10.752 um
   M8     straps 1.6 um wide, a pair every     straps 0.96 um wide, a pair every
          10.24 um                             5.12 um
   =====  ===================================  ===================================

M3, M5 over the cells (10.752 um), M5 over each macro (2.688 um) and M9
(1.6 um every 21.504 um) are unchanged. The drop of releases 1.1 to 1.3 was
largest at the macros, 2.11% on ``VDD`` at the pool macros and 2.01% on
``VSS``. It arose in the thin M6 and M7 landings between the M8 straps and
the macros' M5 straps, while no cell dropped more than 6.9 mV (runs 24 and
25). Release 2.0 puts the same macro power into a smaller area, so those
landings and the M8 straps above them are doubled. At a pitch of 5.12 um an
M8 strap of 1 um or more would need 1 um to its neighbor by the M8 spacing
table, and the first route showed those markers, so the straps are 0.96 um
wide.

The sign-off's power check needs routed nets, and at the first placement it
stops with "extraction found no routed net". The first drop map was
therefore read on the first routed database. With the power of the bench's
workload, that layout dropped 0.883% (6.18 mV) on ``VDD`` and 0.805%
(5.63 mV) on ``VSS``, worst at the input buffers of the east edge, not at
the macros (run 26). The block's share of the 2.5% per rail stays 2.11% on
``VDD`` and 2.01% on ``VSS`` (integration notes, section Power), and the
sign-off of release 2.0 holds the drop at most 2.11% by a goal.

Spare cells and scan of release 2.0
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 2.0 places its spare cells before global placement, in a stage
between the power grid and the rules (``release2/spares.tcl``), where
release 1.2 added them to a routed database. The placer places the other
cells around them, and the rule checker and the router see them like any
other cell. Every spare is fixed and
marked do-not-touch, as are the tie nets, which the router routes with the
rest. The lattice is release 1.2's, with a radius of 21 um and every other
row shifted, and the stage itself checks that every row site lies within
30 um of a cluster. The die is smaller and the macros take more of it, so
the lattice gives 29 clusters.

The fix of release 1.3 needed 14 NAND2, 7 NOR2 and 7 inverters and found
NAND2 the scarcest, so each cluster of release 2.0 carries more of these:

.. table::

   ==========================  ===========  ==============  ===============
   Cell                        Release 2.0  Releases 1.2,   Inputs tied
                                            1.3
   ==========================  ===========  ==============  ===============
   NAND2x1                     4            2               low
   NOR2x1                      3            2               high
   INVx1                       3            2               low
   BUFx2                       1            1               low
   AND2x2                      1            1               low
   OR2x2                       1            1               high
   AOI21x1                     1            1               low
   OAI21x1                     1            1               high
   AOI22x1                     1            1               low
   XOR2x2                      1            1               low
   XNOR2x2                     1            1               low
   SDFHx1 (the register type)  1            1               low, clock too
   TIELOx1, TIEHIx1            1 each       1 each          ties the rest
   ==========================  ===========  ==============  ===============

The placer pads only the cells that it moves, so each pin-dense spare (the
AOI22 and the flop) gets a hard placement blockage of one site on each side.
Fill does not enter a blockage, so a stage after the ECO
(``release2/spare_unblock.tcl``) takes these blockages off, and the final
fill closes the sites. Without it, a spare flop in a row whose neighbor row
is cut away beside a macro kept an n-well that reached no tap, and the
sign-off's LVS check failed (run 27, first attempt).
A spare whose M2 or M3 shapes meet the supply straps, which happens to the
flop, is moved by the stage to the next free place. ``make r2-spare-report``
found 29 clusters and 551 spares, 1.08% of the 50,855 other standard cells,
with the farthest point of the standard-cell area 27.47 um from a cluster,
under the 30 um (run 26). The 29 clusters also hold 58 tie cells.

``make r2-spare-edits`` runs the edit writer of release 1.3
(``eco/spare_edits.py``) on release 2.0, without applying its edits to any
layout. Against release 2.0's own synthesis it finds no endpoint that
differs. Against release 1.2's RTL, which lacks the fix of release 1.3, it
maps that change back onto 8 spares (an AOI22, 4 inverters, 2 NAND2 and an
OAI21) with 44 edits, all 16,999 endpoints agree and the 3 patched ones are
proved (run 26). That run found that the writer read the mapper's one-bit
constants only in binary form, which commit 11d0967 fixed.

The spare flops' clocks are tied, so scan stitching and the chain check
leave out the flops whose names match the setting ``spare_pattern``
(``spare_*``). The 14,295 scan flops form 64 chains of 117 to 226 flops,
and the floorplan check reports that none of the 29 spare flops lies on a
chain (run 26).

Trials of release 2.0
^^^^^^^^^^^^^^^^^^^^^

Three macro arrangements were judged at placement and at the first global
route, each with its placement picture, the M6 congestion map of its first
global route and its worst paths (run 26):

- ``release10``, release 1.0's arrangement, as above,
- ``staging_north``, with the staging pair in the north-east corner north
  of the east pins, the allocator pair on the south edge east of the
  metadata pairs, and the north pins starting east of the metadata pairs,
- ``bank_pairs``, with bank 0 of ways 0 and 1 facing each other across one
  channel and bank 1 across the next, and likewise ways 2 and 3 in the north
  row.

``make r2-trial-staging_north`` and ``make r2-trial-bank_pairs`` build the
other two through the first global route, each in a folder of its own. The
overflow below is that of the router's first routes, before rip-up.

.. table:: Overflow of the first routes

   ===============================  ============  ===============
   Arrangement                      Tracks        Gcell edges
   ===============================  ============  ===============
   ``release10``                    1,728         640
   ``staging_north``                7,494         2,889
   ``bank_pairs``                   3,651         3,150
   release 1.0 (run 13)             5,899         2,180
   ===============================  ============  ===============

``release10`` was chosen. It has the least overflow, it needed no SLVT cell
at placement, and the floorplan check of release 1.0's topology holds for it
unchanged.

Release 2.1 layout
^^^^^^^^^^^^^^^^^^

Release 2.1 takes release 2.0's settings, macro script, pins, grid, spare
lattice and stages unchanged, so its outline, macros, pins and spares are
release 2.0's. Only the netlist differs. Its detailed route left one short
on M2 under a pin-dense cell after the route stage's three rounds (run 31),
so a stage on the routed database (``release2/route_fix.tcl``) moves the
cells at each router marker by one site and routes the nets within a micron
again, for up to three rounds, and moves a clock load away from any trunk
wire that leaves M6 and M7. It stops the flow if a marker or such a wire
remains. It closed the short in two rounds and found no trunk wire off its
layers.

Timing budgets
--------------

The core clock has a 1,000 ps period, with 30 ps setup and 8 ps hold
uncertainty. Every cell and wire carries a 5% derate for on-chip variation,
and the macro timing 10%, because the macros have a typical view only. Every
figure that rests on the macro timing is an estimate. Setup is checked at the
slow corner (0.63 V, 100 C), and hold at the slow and the fast corner.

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
   Resolve to SRAM write       under 700 ps                     selects from registered compares, word merge,
                                                                80 um of wire to the farthest of the eight
                                                                macros, 55 ps setup. The macro enable comes from
                                                                early signals, and only the write pin waits.
   Clock crossings, resets     ``set_max_delay`` 1.0 ns         two-flop synchronizers with held data
   ==========================  ===============================  ==================================================

The port budgets count from the mean clock arrival at the registers. SLVT
cells are at most 25% of the instances, and LVT is unrestricted.

Throughput and latency
----------------------

The workload run of the testbench prints these figures, and the sign-off
limits hold them as goals:

.. table::

   ==========================  ==============================================================  =============
   Figure                      Measured over                                                   Goal
   ==========================  ==============================================================  =============
   ``lookup_rate``             requests accepted per cycle over 64 back-to-back metadata hits  at least 0.95
                               to random pairs, blocks of 1 to 24 units whose 48 reads total
                               at most 320 beats, with the fabric of section `Known limits`_,
                               three reads to each write of unchanged length, write data
                               following at the full rate of the west bus
   ``write_bytes_per_cycle``   bytes per cycle on ``east_wdata`` while host writes stream,     at least 30
                               each request one cycle or more ahead of its data
   ``read_bytes_per_cycle``    bytes per cycle on ``west_rdata`` while host reads stream       at least 30
   ``hit_latency_cycles``      largest request-to-command latency of an uncontended hit        at most 5
   ``write_latency_cycles``    largest west-to-east beat latency, uncontended, odd and even    at most 4
                               offsets
   ``read_latency_cycles``     largest east-to-west beat latency, uncontended, odd and even    at most 4
                               offsets
   ==========================  ==============================================================  =============

A burst of longer reads fills the read room (section `DRAM commands and
write order`_), since at most one beat returns in each cycle, and the host
reads that wait in the command queue then hold P0 (section `Flush bound`_).
Over 1,600 bursts drawn like the workload run's on release 2.1, at read
latencies of 4 to 8 and of 12 cycles, every one of the 737 bursts of at most
320 read beats gave 1.000, and 173 of the 863 above gave less than 0.95,
the smallest of them 341 beats (``make r21-lookup-bursts``, run 34). The
workload run's own burst (seed 20) has 348 read beats, above that bound, and
gave 1.000 (runs 32 and 34), so the sign-off's ``lookup_rate`` is measured
outside the stated condition.

A directed run checks that writes confined to one bank are taken at 0.5
requests per cycle.

Known limits
~~~~~~~~~~~~

Release 1.1 bounds the flush time and the host stall under these
conditions:

- ``CONTROL.enable`` is 1, and counting starts after the cache clear that
  follows a reset.
- The host takes responses and read data in every cycle. It offers the
  first beat of each write burst no later than 4 cycles (D) after the later
  of its request's acceptance and the end of the previous burst, with no
  gaps inside a burst.
- The fabric takes every command and beat, makes each read ready 4 to 12
  cycles (L) after taking it, and returns ready reads back to back.

Holds while the allocator holds no frame above its repack reserve, runs no
refill, and cannot start one (the free list holds fewer than eight frames,
or ``POOL_COUNT`` is not below ``POOL_MARKS.low``) are capacity, not
arbitration, and are not counted. From release 1.3, ``STATUS`` bit 4
(``no_refill``) reads 1 during such a hold, so that software can see it
and add frames to the free list or raise the low mark. Neither are the cache clear after a reset, ``CONTROL.enable``
at 0, and a host that holds responses, read data or write data. Outside the
conditions the formulas below take L, the longest times that the fabric
holds ``east_cmd`` (Tc), ``east_wdata`` (Tw) and a ready read (Tr) for one
transfer, D, and the longest hold of a response or read beat by the host
(Th). Each figure given at the conditions uses L = 12 and no holds.

Flush bound
^^^^^^^^^^^

The sweep has 2,048 steps, two in flight, at 3.5 + Tc + Tw cycles each when
nothing else runs. Every other cycle of the flush is charged either once or
to a turn, which is a host request or relocation operation that enters P0
during the sweep. The share count lets a turn in only after the steps that
the previous turn bought, so each turn pays for its own steps.

A link of a miss chain takes T_link = 18 + L + Tc + Tr cycles from a miss's
resolve to the resolve of the next miss of the chain. An operation misses at
most once, so each turn is charged one link and the two steps in flight that
its squash drops (7 cycles). Host reads are charged their beats as well,
because reads that wait for read room or for a miss chain fill the front
end's command queue, and P0 admits nothing, steps included, while more than
four commands wait there. A block has at most 128 units and takes at least
two relocation operations (its lookup and its commit), so a relocation
operation is charged two drain pieces of at most 32 cycles, half of a live
block read of 64 beats and one beat of descriptor or refill reads. The read
path holds each beat of a repack read two cycles at its input register
(section `Repack data path`_), so each such beat costs 2 + Tr cycles on
``east_rdata``, and so does every read beat whose kind is not known. Every
turn is charged two one-beat writes (log records or spills).

.. table:: Cycles charged to a turn and steps that it buys

   =========================  =============================================  ==============  =====================
   Turn                       Cycles charged                                 Steps bought    At the conditions
   =========================  =============================================  ==============  =====================
   host read of b beats       2 + (T_link + 7) + b x (1 + Tr)                8               105 for 8 steps
                              + 2 x (1 + Tw)                                                 (b = 64)
   host write of b beats      2 + (T_link + 7) + D + b x (1 + Tw)            8 + ceil(b/8)   109 for 16 steps
                              + 2 x (1 + Tw)                                                 (b = 64), 46 for 9
                                                                                             (b = 1)
   relocation operation       3 + (T_link + 7) + 2 x (32 + 16 x Tw)          12              172 for 12 steps
                              + 33 x (2 + Tr) + 2 x (1 + Tw)
   =========================  =============================================  ==============  =====================

K is the largest ratio of cycles charged to steps bought in the table, with
b from 1 to 64. At the conditions K = 172 / 12 = 14.3, set by relocation
operations. Charged once are the ring transfer of the ``CONTROL`` write and
the ``STATUS`` read that sees ``flush_busy`` at 0 (200 cycles), a miss chain
running at the start (4 x T_link), the host write backlog and the read
beats outstanding at the start (257 x (1 + Tw) and 321 x (2 + Tr)), the
drain pieces of the two staging frames whose lookups came before the sweep
and the piece owed at the start (17 x (32 + 16 x Tw)), and one turn C_max
beyond those that the steps paid for. The flush therefore takes at most

  F = 200 + 4 x T_link + 257 x (1 + Tw) + 321 x (2 + Tr) + 17 x (32 + 16 x Tw) + C_max + 2,048 x (3.5 + Tc + Tw + K)

cycles. At the conditions this is 1,935 + 2,048 x 17.8 = 38,458 cycles,
against the bound of 50,000. When only the host writes, K is 6.8 and F is
about 23,000 cycles.

Host stall bound
^^^^^^^^^^^^^^^^

A host stall is the sum of a miss chain and the work queued ahead of it. A
chain has at most four misses (the missed operation and the three behind
it). The read beats ahead (R) are those outstanding when the stall starts
and those of host reads accepted but not yet loaded into ``east_cmd``. Host
reads let through by a lift of the chain hold can go ahead of any later
fill, so the fills of a chain together can wait for all of R, and the
request itself waits until the queued reads have loaded far enough for the
room flag. At most 321 beats are outstanding, at most ten host commands
wait in the front end (four at the room flag and six added up to the
resolve) and one live block read can load during a lift, so R is at most
321 + 640 + 65 = 1,026 beats. The outstanding beats and the live block read
may be repack beats, which cost 2 + Tr cycles each, and the queued host
reads cost 1 + Tr, so the read term R_t is at most 386 x (2 + Tr) + 640 x
(1 + Tr) cycles. Host write commands can wait behind queued
reads, so the host write backlog (V, at most 256 beats, and one beat in the
``east_wdata`` register) and one drain piece add to the read term rather
than overlap it. The stall is at most

  S = 8 + 4 x T_link + R_t + L + (V + 1) x (1 + Tw) + 32 + 16 x Tw + 8 x Th

cycles, which at the conditions is 8 + 120 + 1,412 + 12 + 257 + 32 = 1,841
cycles. This is a loose bound, and the stalls measured are below a third of it.
During a sweep a request can also wait for the steps that the two turns
ahead of it bought (16 after a 64-beat write and 12 after a relocation
operation), for the three cycles from each turn's last paid step to its
resolve, and for those turns' bursts, drain pieces and reads. This adds at
most 28 x (3.5 + Tc + Tw) + 6 + D + 66 x (1 + Tw) + 3 + 2 x (32 + 16 x Tw) +
33 x (2 + Tr) + 2 x (1 + Tw) cycles, 309 at the conditions.

Release 1.1 bounds the host stall by this derivation: 2,150 cycles at the
conditions while a sweep runs, and 1,841 cycles otherwise. The sign-off
goal on ``bench_max_host_stall_cycles`` takes 2,150, because the bench counts
the stalls during a flush too. A tighter bound can replace it only together
with its derivation in this section.

The first aim of 256 cycles was not kept, because it cannot hold together
with the lookup rate and bus rates of release 1.0, which stay as they are.
A metadata fill can wait behind every read outstanding when it is
commanded, up to 321 beats, because the fabric returns reads in any order.
The read room must allow that many, because the lookup rate of 0.95 over a
burst of 64 hits needs about 300 read beats outstanding. The sign-off
bench's workload run with a read room of 192 measured a lookup rate of 0.52.
Even a single miss behind 230 outstanding read beats waits 8 + 30 + 230 +
12 = 280 cycles.

A host command queue inside the engine that a fill can pass, together with
a fabric that returns a ready metadata fill ahead of other ready reads,
would lower the bound. Only the burst in progress would then be ahead of
each fill, so each fill would add at most 64 x (1 + Tr) in place of the read
term. Even so the stall would not stay within 256 cycles at the conditions.
A chain of four misses costs 4 x T_link = 120 cycles and a drain piece 32,
and full read rate at a read latency of 12 needs a read room of at least one
64-beat read and 12 beats more, which costs 152 cycles at two cycles a beat
for repack beats. These alone add up to 304 cycles.

.. list-table:: Longest flush and stall of release 1.1 over seeds 1 to 20 (``make eco-seeds``, run 22)
   :header-rows: 1
   :widths: 34 36 30

   * - Figure
     - Longest
     - Run
   * - ``flush_cycles``
     - 12,547 cycles (bound 50,000, formula 38,458)
     - ``flush_writes``, seed 4
   * - ``host_stall_cycles``
     - 414 cycles (formula 583 for that stall)
     - ``miss_reads``, seed 1
   * - ``flush_cycles_backpressure``
     - 7,260 cycles
     - relocate with a flush, seed 16
   * - ``host_stall_cycles_backpressure``
     - 710 cycles (formula 1,692)
     - ``miss_reads``, seed 13, read latency up to 200

Every one of the 220 runs passed, and 121 of them had a stall under the
conditions above 256 cycles, all within the bound of 2,150 cycles. In
release 1.0 the pool run with a flush had not ended after 200,000 cycles,
and ``flush_writes`` fails there.

Protocol models
---------------

Three Murphi models check the relocation protocol and the metadata pipeline
of each release. You run them with ``make model``, which builds each verifier with Rumur in
``build/model/`` and runs it on four threads. The target fails when a model
finds an error or runs for more than five minutes. CI does not run it.

The pipeline model of release 1.1 (``model/pipeline_eco1.m``) is the
pipeline model of release 1.0 with the rules of the command arbiter and of
admission that can stop the pipeline: the front end's command queue and its
room flag, own commands first, the miss chain hold with both of its lifts,
and the block that a full log queue puts on replays. The model of release
1.0 stays as it was and still runs. ``make model-first-design`` runs a copy
of the pipeline model of release 1.1 in which the lift for
a blocked log queue is removed (``LOG_BLOCK_LIFT`` set to 0), and passes only
when the verifier exits with the liveness property violated and no other
error. A time-out, a crash, a pass or a safety error fails it.

The share, the host write backlog and the read room only hold back a request,
an operation or a command for a while, and the pipeline model already offers
any request in any cycle. No model holds them or the flush sweep, so
the bounds of release 1.1 rest on the testbench alone. The relocation model
already completes commands that do not overlap in any order, which covers
own commands passing queued host reads.

The relocation model (``model/relocation.m``) follows the messages of one
repack job against host reads, in-place writes and growing writes. A message
that a state does not expect is an error. Metadata operations are single
steps, and the fabric completes commands that do not overlap in any order.
The model checks that no free frame or spare holds a live block, that every
read returns the last write, and that the job and all traffic can finish.

The pipeline model of release 1.0 (``model/pipeline.m``) runs the plan's
pipeline cycle by cycle, with P0 to P4, the lock table, the posted write
buffer, a history of the words written at the last three edges, miss squash
and replay with a dirty write-back, the hold of a growing write that finds
no frame, and backpressure on ``east_cmd`` at P4. Two pairs share one set of
a one-way cache, so that a miss replaces the other pair. Each operation is
compared at its resolve with a table that is updated in resolve order. The
model also checks locks, append space, lost updates and that the pipeline
drains.

The pipeline model of release 1.1 queues a command in place of the hold at
P4. Resolve hands its command to the arbiter, which loads ``east_cmd`` or
queues the command by the rules of section `DRAM commands and write order`_,
while the fabric may hold ``east_cmd``. Growing writes, writes to a locked
block and commits log a record, and the retire record of a replaced append
frame goes ahead of the log queue. P0 admits an operation only with log room,
and with the room flag unless it is a replay of a miss chain. The model
checks what the model of release 1.0 checks, that neither queue overflows,
and that no host read loads while a fill is outstanding.

Its liveness property is that the pipeline can always drain: every stage,
the replay store, the write buffer, the command queue, ``east_cmd`` and the
log queue empty. A drained pipeline always admits the next lookup or commit
of the job, so a pipeline that can always drain also lets the job finish.

=============  ====================================================  =========  =====
Model          Size                                                  States     Time
=============  ====================================================  =========  =====
relocation     3 blocks, 4 frames of 3 units, a job, 3 host writes   2,345,140  43 s
pipeline       3 pairs, 2 lock entries, 2 buffer entries, a job of   1,029,064  146 s
               2 blocks, 2 host requests
pipeline_eco1  as the pipeline model, with 3 command queue places,   1,384,050  145 s
               3 log queue places, 1 repack record and 1 cycle of
               ``east_cmd`` held
=============  ====================================================  =========  =====

The figures come from one ``make model`` run on four threads at the sources
of release 1.1, which took 7 minutes with the builds of the verifiers. The
relocation model has no metadata cache. The pipeline models have one bank
and no choice among four ways. No model covers flush, reset or error
writes. With 4 host writes the relocation model passes its safety checks in
13.4 million states, and with 3 host requests the pipeline model of release
1.0 passes its safety checks in 12.5 million states. Neither liveness check
was run at that size.

The pipeline model keeps the plan's structure where the RTL differs. The RTL
forwards only from write buffer entries that stay visible for two cycles
after they reach their macro, in place of the history and P4. Its miss
engine reads the victim through the pipeline, where the model's fill reads
the victim once the posted words of its set have retired, and it sends the
fill read in the cycle after the miss, where the model sends it from the
miss's resolve. The model therefore checks the rules that the RTL keeps, not
the RTL's own registers. The testbench runs cover the RTL's versions.

The models found five faults in the plan and one gap in the job rules. Each
fix below is a rule of this specification, and the design review keeps each
one with the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 47 47

   * - Case
     - Counterexample
     - Fix
   * - R1
     - A job listed while its frame still took appends missed a later block,
       and the frame was freed under it.
     - Software lists a frame only after its retire record is in the
       freed-space log. The engine drops whole a job whose source frame is
       the append frame or the spare.
   * - P1
     - A write one to three cycles behind a lock operation missed its entry,
       which was written at the lock's resolve, and went in place. The
       commit was dropped and the source frame freed under the block.
     - A lookup fills its entry as it enters P0, ahead of every younger
       compare, and records the version at its resolve.
   * - P2
     - A write that hit a lock marked it stale at the compare. That dropped
       an older commit and, after a replay, let the write go in place.
     - The entry is marked stale when the write resolves.
   * - P3
     - While P4 waited for ``east_cmd_ready`` the history shifted, and a
       held operation lost a write to its pair.
     - No resolved operation waits, because the arbiter queues every
       front-end command, and recent words stay visible as write buffer
       entries for two cycles after they reach their macro.
   * - P4
     - A direct write left an older posted word of its pair in the buffer,
       which later retired over it.
     - A word goes straight into its macro only when no older word of its
       pair is pending, and otherwise replaces the pending word.
   * - P5
     - A fill read its victim while the victim's newest word was still
       posted.
     - The victim is read through the pipeline, where it sees forwarding,
       and the fill is written only once the write buffer and the pipeline
       are empty.

Sizes of the queues
~~~~~~~~~~~~~~~~~~~

The command queue has three places, and its room flag is 1 while at most one
command waits. This stands for the twelve free places of 16 in the RTL. One
held host read still leaves room for a log record, which the case of the
fill-outstanding rule needs, and two held reads take the room away, which the
stop needs. With two places the design overflows the queue: a held read and
a host write wait, and the write-back of a dirty victim cannot pass the
write.

The log queue has three places, and one is kept for the repack path as in
the RTL. An operation enters P0 only while the records waiting, the writes
and commits in flight, a pending repack record and its own record fit into
the other two. Two records waiting therefore block the replays, which the
stop needs, and two writes or commits can still be in flight together, so
that a write still meets a commit ahead of it in the pipeline.

What the pipeline model of release 1.1 leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model was cut down to stay within five minutes. It leaves out:

- the repack path's and the allocator's commands, so the 16-cycle rule, the
  repack read order and the chain hold's effect on those sources are not
  held,
- the read room, the write order queue, the front end's write data queue,
  the host write backlog, response credits and the flush sweep with its
  share,
- a fabric that holds ``east_cmd`` for more than one cycle in a run, or that
  delays a command other than by that hold,
- log records of in-place writes that shrink a block, because the model
  keeps no lengths, and any repack record but one, which arrives in a cycle
  of a miss chain (while a miss is served or its replays wait),
- three or four writes and commits in flight at once, which the log queue of
  three places does not admit, where the RTL admits four,
- the one cycle by which admission is decided ahead in the RTL. The model
  decides log room and the room flag in the cycle in which an operation
  enters P0.

The pipeline model of release 1.0 has no log queue, so it admits any
number of writes and commits in flight, and it still runs. Collisions of
three or four writes and commits are therefore checked for the rules that
both releases share, with P4 holding every stage while the fabric refuses a
command, but not with release 1.1's queues.

Results of release 1.1
~~~~~~~~~~~~~~~~~~~~~~

The two runs below were made one after the other on four threads, at the
same sources as the table above.

.. table::

   ===================================  ==========================  =========  =====
   Run                                  Result                      States     Time
   ===================================  ==========================  =========  =====
   ``make model``, ``pipeline_eco1``    no error found              1,384,050  145 s
   ``make model-first-design``          liveness property violated  1,383,985  137 s
   ===================================  ==========================  =========  =====

Without the lift, the model stops in the loop of row 41 of the design
review, in a counterexample of 44 clock edges. A host read misses, and a
growing write and a commit behind it wait in the replay store. After the
fill, the read and the growing write replay and resolve. The read's command
is held in the queue, the write's command queues behind it, and the write's
record joins the repack record in the log queue. The commit cannot replay, because two
records are waiting, and the records cannot leave, because two commands are
queued. Only the held read could free the queue. With the lift, the read
loads once the log queue blocks the replays and the queue has no room, and
the pipeline drains from every state.

With the rule that host reads stay held while a fill is outstanding removed,
so that reads are let through to any queued own command, the model fails its
check that no host read loads while a fill is outstanding. A log record that
finds ``east_cmd`` held by the fabric queues behind a held read, and the read
then loads while the fill of the chain is outstanding. This was a run of a
changed copy, not a make target. The model found no new fault in the design of release 1.1.

Arrays read past their end
--------------------------

Several arrays have fewer entries than their index can name: the six-entry
log queue, replay slots and repack jobs with three-bit indexes, and the 48
lock-table entries and staging slots with six-bit indexes. A read past the
end of such an array has no defined value, so the equivalence proof lets the
netlist take any value there. This is allowed only because no such read is
ever used. RTL assertions require, from the first reset on, that each index
is below its array's length whenever the read's result is used, and none of
them fires in any testbench run, the runs from random register values
included. This rests on simulation, not on proof, so a new array of this
kind needs its own assertion.

Decisions
---------

The plan left these choices open, or the RTL changed them. They are fixed as
follows, in agreement with the interface specification:

- ``LOCK_ENTRIES`` is 48, six job slots of eight entries.
- Forwarding has one source, the write buffer of eight entries, one per
  pair, each visible for two cycles after it reaches its macro. Direct
  writes pass through an entry too.
- One word is written into the metadata macros per cycle at most, the
  resolving word first when it may go straight in. A pending entry retires
  lowest index first into a bank that is not read.
- P0 admits an operation only when the write buffer, the log queue and the
  arbiter's front-end queue have room for every operation in flight.
  Admission is registered one cycle ahead.
- P0 priority is victim read, replay, relocation operation, flush step,
  host request. ``west_req_ready`` is a register ANDed with the write
  path's registered burst queue flag, which is also set while more than
  192 host write beats wait to be loaded into ``east_wdata``. During a flush
  sweep a share count gives the sweep eight steps for each host request,
  twelve for each relocation operation and one step for each eight beats of
  a host write,
  and the host slot is offered after each relocation operation's turn.
- A miss squashes into a replay store of six slots, issues the fill read,
  reads the victim through the pipeline and writes it back when dirty,
  writes the fill once the write buffer and the pipeline are empty, and
  replays the missed operation first. No operation enters P0 at the edge
  where a miss is found.
- A hold for a free frame squashes only host requests and flush steps.
  Relocation operations go on, and new ones enter one at a time.
- A lock entry is filled when its lookup enters P0. A write counts as locked
  only on a held entry that is not yet stale, and marks it stale when it
  resolves. Released entries wait four cycles before reuse.
- Block ``i`` of job slot ``s`` uses lock entry ``8*s + i``, which is also
  the repack slot of DRAM tag 1.
- A write answered with ``ERROR`` changes no version, stale bit or log.
- A commit keeps the length and version of the block. Each lock entry also
  keeps the length, for a dropped relocation's record.
- One descriptor read, and one refill or spill, is outstanding at a time.
- The pool is two stacks, one per macro, and which frame an append or a
  drain gets is free.
- A drain takes its frame when it starts. Its pieces start at unit 0 and
  hold at most 32 units. The frame's commits go out after its last piece is
  on ``east_cmd``, and its reason-5 retire record follows once they have
  all resolved.
- The append frame and a staging frame take at most eight blocks each, and
  every frame that takes blocks gets one retire record, with 0 units when
  it is full.
- A flush visits each of the 2,048 locations once, with up to two steps in
  flight.
- Front-end commands have priority on ``east_cmd``, except for a source that
  has waited 16 cycles. The front end's own commands pass queued host reads
  (fills pass every host command) and every other source. The front-end
  queue holds 16 commands, of which P0 admits against four, and the write
  order queue 32 entries.
- Reads other than fills load with at most 256 read beats outstanding, and
  none loads while a miss chain runs. One drain piece at most is owed its
  data.
- ``test_mode`` passes each reset pin around its synchronizer. The macros
  are not held while the chains shift.
- Synchronizers sit on the clock ahead of every gate. Those of the ring node
  and the registers are not cleared by reset.
- The ring node synchronizes the core's reset, and the registers wait to see
  the request low after a reset. ``core_rst_n`` is low for at least 20 ns.
- The ring domain fills scan chains from chain 63 downward.
- The floorplan stage sizes the die from the netlist, and the macro and pin
  scripts place by query, with the rules of section `Floorplan and
  clocking`_.
