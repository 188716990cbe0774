Cressida-RCE design review
==========================

The plan of Cressida-RCE was reviewed before design work, against its
requirements only. The review worked concrete cases through the plan, in
ordinary operation, at its limits, under errors and across mode changes, and
checked it against its budgets. Each fault below was shown with a failing
case, and the plan was fixed before the specification was written. Rows 13
to 18 are the counterexamples that the protocol models found afterwards,
fixed in the specification before the RTL was written. Rows 19 to 24 come
from a second review of the plan, made once the RTL existed. Four of its
cases were already fixed, as the models had found them, and each now has a
directed test. Rows 21 and 23 changed the specification and the RTL. Rows
25 to 33 come from a review of the repository after the RTL freeze, and row
34 from the runs with other seeds that it asked for. Row 34 changed the
specification and the RTL. Rows 35 to 39 come from a review of the plan for
release 1.1, which bounds the flush time and the host stall, and rows 40 to
45 from a review of its design and from its bench. Release 1.1 changes the
RTL through a patch (section Release 1.1 of the specification). Rows 46 to
50 come from a review of the plan for releases 1.2 and 1.3, which add spare
cells and make the first fix in metal alone, and rows 51 to 55 from a
review of the plan for release 2.0, which lays out release 1.3's function
anew in a smaller die. Rows 56 to 58 are faults of release 2.0 found after
its release, two in simulation of its RTL and one in its hand-off, which
release 2.1 mends. The specification carries every fix, in the form that
the RTL implements.

The last column names the runs that cover the case:

- ``test=NAME`` is a run of the top-level testbench, started with the
  plusarg ``+test=NAME``. The runs are ``workload``, ``directed``, ``miss``,
  ``relocate``, ``pool``, ``ordering``, ``reset_core``, ``reset_ring``,
  ``errors`` and ``stalls``, from release 1.1 on ``flush_writes`` and
  ``miss_reads``, and from release 2.1 on ``reuse_reads`` and
  ``flush_restart``, each run after an earlier test in one run
  (``+then=NAME``), with a core reset between the two.
- The relocation model and the pipeline model are the protocol models of the
  specification, section Protocol models, run by ``make model``.
- The placed database and the routed database are the flow's stages through
  placement and to the final layout.
- ``make checks`` runs the project's own checks on the routed design:
  ``check-rules`` (the three rule counts), ``check-clock`` (insertion and
  skew at each corner), ``check-vt``, ``check-utilization``, ``check-scan``
  (a pattern through every chain of the final netlist) and ``check-x`` (no
  control output unknown after reset, in a four-state simulation).
- The sign-off run is ``make signoff``, and that of release 2.0 is ``make
  signoff-r2``.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Every host write rewrites its metadata word, and every lookup reads
       all four ways of its bank. With single-port macros, a burst of write
       hits ran at 0.67 requests per cycle for sequential blocks and at 0.5
       for one bank, where one per cycle was needed.
     - high
     - A posted write buffer of eight entries retires into a bank that is
       not read, keeps one entry per pair and serves forwarding. The lookup
       rate is measured on hits to random pairs with one write in four
       requests. The rate of 0.5 for writes confined to one bank is stated
       as a limit.
     - ``test=workload`` (``lookup_rate``), ``test=directed`` (one-bank
       write stream, held between 0.45 and 0.62 requests per cycle)
   * - 2
     - Two growing writes in consecutive cycles both took the append pointer
       before it moved, and wrote the same DRAM space. A read, write or
       commit one cycle behind an update of its pair formed its command or
       version check from the old word, because forwarding reached only P4,
       after the command was formed.
     - high
     - Resolve takes the newest word of the pair before the command is
       formed. The plan overlaid the write buffer, the words written at the
       last three edges and P4. The RTL keeps every recent word in a write
       buffer entry that stays visible for two cycles after it reaches its
       macro. The append pointer and the spare frame are read and advanced
       in the resolve cycle.
     - pipeline model, ``test=directed`` (growing writes back to back,
       write then read of one block, writes to the partners of blocks under
       relocation), ``test=ordering`` (read after write at distances of 0
       to 8 requests)
   * - 3
     - A miss held younger operations that had already read the set. The
       replacement chose the way that one of them hit, and its later write
       overwrote the fill, so a host write was lost.
     - high
     - A miss squashes every younger operation and replays it from P0 after
       the fill, in the original order. The pipeline model has two pairs in
       one set.
     - pipeline model, ``test=miss`` (dirty victims, younger hits to the
       same set, misses back to back, a miss on a write)
   * - 4
     - A host write in place to a locked block made its commit fail. The job
       counted the block as dropped and freed the source frame while the
       block still lived in it.
     - high
     - A host write to a locked block is always appended, so the block
       leaves the source frame. The frame is freed only when every lock of
       its job is released, and no block then maps into it.
     - relocation model, ``test=relocate`` (a write before the fetch, while
       locked, while staged, while draining and after the commit)
   * - 5
     - A core reset alone in mid-burst left the fabric owed write beats, let
       a stale read return reach a reused tag, and could complete a ring
       access with data from cleared registers.
     - high
     - The core reset covers the core domain of the controller, with the
       west engines and the fabric port, and abandons all traffic and the
       cache contents. A planned reset is preceded by a flush. A ring access
       cut by a core reset never completes with reset data.
     - ``test=reset_core`` (a planned reset after a flush, a reset in
       mid-traffic with a ring access across it), ``test=reset_ring`` (ring
       resets across register writes). Each has an access in the first
       cycle after the reset.
   * - 6
     - Growing writes used every frame. A repack job then waited for a
       destination frame that only its own commits could free, and held its
       locks.
     - high
     - Two frames are kept for repack destinations. A growing write without
       a frame is squashed and held while relocation operations keep
       flowing. A staging frame takes blocks from several jobs.
     - ``test=pool`` (appends until the pool is at its reserve, relocation
       while appends wait, refill, spill)
   * - 7
     - With DRAM beats aligned to 32 bytes, a block at an odd offset put
       half of each write beat on the east pins in cycle 5, and the plan
       excused beats that arrived before their address was known.
     - high
     - Bursts are stream-aligned and the fabric realigns them. A write
       request leads its data by at least one cycle. No latency exception
       is taken.
     - ``test=workload`` (``write_latency_cycles`` and
       ``read_latency_cycles``), ``test=directed`` (latency limits over odd
       and even offsets)
   * - 8
     - Power straps of 0.16 um on M6 and M7 between reserved tracks sit
       0.032 um from a spine wire where 0.072 um is needed, so every strap
       closed the two reserved tracks beside it.
     - medium
     - M6 and M7 carry power only as minimum-width wires and pads on
       unreserved tracks, and M8 and M9 carry the lateral current. The
       checker counts shapes that crowd a reserved track, not only shapes on
       it.
     - placed database (the power grid stage stops on a wide or misplaced
       M6 or M7 supply shape), routed database with ``make checks``
       (``check-rules``), sign-off run (DRC and IR drop)
   * - 9
     - Insertion delay was budgeted at 350 ps at most, while the neighbors
       are balanced at 350 ps. A tree of 270 ps passed block sign-off and
       cut 80 ps from the west interface at the top level.
     - medium
     - The mean insertion delay to the port registers is 350 ps within
       30 ps at the slow corner. A short tree is padded at the root.
     - routed database with ``make checks`` (``check-clock``), sign-off run
   * - 10
     - The fabric had to keep in order only commands to one address. A read
       of a committed block could overtake the drain write that covers it
       at another start address.
     - medium
     - Commands whose 16-byte ranges overlap stay in order. A block is
       committed only after the write command that covers its new location
       is on ``east_cmd``.
     - ``test=ordering`` (a fabric model that reorders commands that do not
       overlap, reads during relocation)
   * - 11
     - Clock gates that opened only on traffic gave their registers no edge
       during a synchronous reset. A gate-level simulation from a random
       state left P0 holding a valid write after reset.
     - medium
     - A synchronized reset forces every clock-gate enable of its domain
       on, and synchronizers are never gated.
     - sign-off run (every bench run on the synthesized and final netlists,
       from random and all-ones states), ``make checks`` (``check-x``)
   * - 12
     - The metadata word was counted as 121 bits. The fields add up to 119.
     - low
     - The count is corrected. The word still fits in 128 bits, with bits
       127 to 119 at zero.
     - ``test=miss`` (written-back words checked field by field)
   * - 13
     - R1 of the relocation model. A job listed while its frame still took
       appends missed a later block, and the frame was freed under it.
     - high
     - Software lists a frame only after its retire record is in the
       freed-space log. The engine drops whole a job whose source frame is
       the append frame or the spare.
     - relocation model. The bench keeps the rule: ``test=relocate`` and
       ``test=pool`` list a frame that the engine filled only after its
       retire record. ``test=relocate`` also lists the open append frame
       and checks that the job is dropped whole. No run lists the spare.
   * - 14
     - P1 of the pipeline model. A write one to three cycles behind a lock
       operation missed its entry, which was written at the lock's resolve,
       and went in place. The commit was dropped and the source frame freed
       under the block.
     - high
     - A lookup fills its lock entry as it enters P0, ahead of every younger
       compare, and records the version at its resolve.
     - pipeline model, ``test=relocate`` (jobs under random traffic),
       ``test=directed`` (writes to the partners of blocks under
       relocation). No run places a write exactly one to three cycles
       behind a lookup.
   * - 15
     - P2 of the pipeline model. A write that hit a lock marked it stale at
       the compare. That dropped an older commit and, after a replay, let
       the write go in place.
     - high
     - The entry is marked stale when the write resolves. Only the first
       write counts as locked.
     - pipeline model, ``test=relocate`` (writes to locked blocks, with
       ``DROPS`` checked, and jobs under random traffic)
   * - 16
     - P3 of the pipeline model. While P4 waited for ``east_cmd_ready`` the
       history shifted, and a held operation lost a write to its pair.
     - high
     - No resolved operation waits, because the arbiter queues every
       front-end command. Recent words stay visible as write buffer entries
       for two cycles after they reach their macro.
     - pipeline model, ``test=stalls`` (``east_cmd_ready`` at 60%, jobs and
       a flush), ``test=relocate`` and ``test=ordering`` (``east_cmd_ready``
       at 85% and 90%)
   * - 17
     - P4 of the pipeline model. A direct write left an older posted word of
       its pair in the buffer, which later retired over it.
     - high
     - A word goes straight into its macro only when no older word of its
       pair is pending, and otherwise replaces the pending word.
     - pipeline model, ``test=directed`` (write streams to one bank and to
       both banks, write then read of one block), ``test=ordering``
       (overlapping traffic on a few blocks)
   * - 18
     - P5 of the pipeline model. A fill read its victim while the victim's
       newest word was still posted.
     - high
     - The victim is read through the pipeline, where it sees forwarding,
       and the fill is written only once the write buffer and the pipeline
       are empty.
     - pipeline model, ``test=miss`` (dirty victims with younger writes to
       the same set, random traffic on conflicting sets with a flush)
   * - 19
     - A write to a locked block, one cycle behind a growing write that
       found no free frame, was squashed with it. Had its compare marked
       the lock stale, the commit would have been dropped and the source
       frame freed while the block still lay in it, and the replayed write
       would have gone in place into the freed frame.
     - high
     - Already fixed as row 15. A squashed write marks nothing and compares
       again when it replays, so the commit stands and the write goes to
       the block's new location.
     - ``test=pool`` (the squashed write swept over ten cycles around the
       commit of the last lock of its job, with the pool at its reserve)
   * - 20
     - Two growing writes to one block, the first posted because its bank
       was read. The second found the bank free and went straight into the
       macro, and the older posted word later retired over it.
     - high
     - Already fixed as row 17. A word goes straight in only when no older
       word of its pair is pending.
     - ``test=directed`` (six timings of the two writes on both banks,
       with a read and the table checked afterwards)
   * - 21
     - The append frame and a staging frame took blocks until the next one
       did not fit. Twelve blocks of 20 units in one frame left nine live
       after three moved, and a descriptor lists eight. The frame was freed
       under the ninth.
     - high
     - The append frame and a staging frame take at most eight blocks.
       Blocks that average under 32 units then leave room unused.
     - ``test=relocate`` (appends of 20 and 4 units, staging of small
       blocks, and a bench check that no frame holds more than eight
       blocks)
   * - 22
     - With small blocks, jobs held every lock while the staging frame
       waited for a block that did not fit. Repack stopped, no frame was
       freed, and host appends waited for ever at the reserve.
     - high
     - Already fixed. A staging frame also closes when no descriptor can be
       fetched, which includes no free job slot, and now after eight
       blocks.
     - ``test=relocate`` (seven jobs of eight 4-unit blocks, seven jobs of
       8 to 22 units, eight one-block jobs, with host traffic)
   * - 23
     - The open append frame could be listed and freed while blocks were
       still appended to it. A frame retired exactly full wrote no record,
       and a drain's record could come ahead of a replayed commit, so
       software had no safe point to list such frames.
     - high
     - Every frame that takes blocks gets one retire record after its last
       block, with 0 units when full, and the reason-5 record waits for
       every commit of its drain. Software lists a frame only after its
       retire record, and the engine still drops a job on the append frame
       or the spare.
     - ``test=relocate`` (exactly full append and staging frames, a commit
       replayed after a miss, a job on the open append frame), relocation
       model
   * - 24
     - A read two cycles behind a growing write to its pair, held while
       ``east_cmd_ready`` stayed low, resolved after the plan's history had
       shifted and read the block's old location.
     - high
     - Already fixed as row 16. No resolved operation waits, and entries
       stay visible for two cycles after they reach their macro.
     - ``test=ordering`` (``east_cmd_ready`` held low for ten cycles around
       the write)
   * - 25
     - The floorplan stage derived the die from the netlist on every run,
       so any later netlist, an ECO or a derivative, moved the frozen
       outline and every macro origin.
     - medium
     - The die and core are flow settings at the frozen figures. The
       floorplan stage reports the utilization of the current netlist in
       that core and stops above 55%.
     - run 13 (DEF and netlist equal to those of the derived outline),
       ``make flow-refused`` (an overfull netlist and a moved die), the
       floorplan check in CI
   * - 26
     - From random register values, the RTL's assertions fired before the
       first reset, so a bench run from a random start failed at 1 ns.
     - low
     - Every assertion waits for the first reset. The netlist is unchanged.
     - ``make check-random-start`` (in CI), ``make
       check-random-start-refused``
   * - 27
     - The equivalence proof took the RTL's unknown values as free, because
       reads index arrays past their end, with nothing to show that such a
       value is never used.
     - medium
     - Assertions on all 19 such reads require the index to be in range
       whenever the result is used. The specification, section Arrays read
       past their end, says why the proof may take the value as free.
     - every testbench run, ``make assertions-refused``
   * - 28
     - Every bench run of the sign-off used seed 1.
     - medium
     - The randomized runs take other seeds in the design description, and
       ``make seeds`` runs each with 20 seeds outside CI. The sweep found
       row 34 and a fault of the bench's model.
     - runs 14 and 15
   * - 29
     - Three mutants survived on reasoning alone, and two review draws were
       not run.
     - low
     - Each survivor of three draws has a better test, or an assertion of
       the reasoning where nothing reaches the ports. The reasoning for
       mutant 93 was wrong, and it now has a test.
     - run 16 (the default draw and the draws with seeds 2 and 3)
   * - 30
     - The kit's DRC deck ran on 95 of the die's 475 windows.
     - medium
     - Two more draws of windows ran on the database of record.
     - run 16 (seeds 2 and 3)
   * - 31
     - Neither the host stall behind background work nor the flush time has
       a bound. A flush under heavy host writes can last as long as the
       traffic.
     - medium
     - None yet, since it needs a change of the P0 arbitration. The bench
       prints both figures, and the specification and the interface
       specification state the measured worst cases as known limits.
     - FIGURE lines of every run, run 14
   * - 32
     - The first global route overflowed by 5,899 tracks before the
       router's rip-up.
     - low
     - None needed. Wires that cross the macros have M6 alone, a quarter
       of it reserved. The rip-up clears the overflow, and setup at global
       route is the same.
     - run 13
   * - 33
     - The README picture showed mostly routing, so macros, cells and pin
       sides could not be told apart.
     - low
     - The README picture shows the placement without wires, with macro
       names and pin sides, and ``doc/layout_routed.png`` keeps the routed
       picture.
     - ``make readme-picture`` (run 13)
   * - 34
     - A host write in place resolved while its command waited in the
       arbiter's front-end queue. The block's relocation lookup took the
       write's version, and the live block read went ahead of the queued
       write. The read returned the old data, the commit passed, and the
       new location held the data from before the write.
     - high
     - A repack read waits until every front-end write queued when it
       reached the arbiter has loaded into ``east_cmd``. Assertions check
       that no repack read loads while an older write overlaps it.
     - ``test=relocate`` (``queued_write_sweep_case``), ``make seeds``
       (relocate with a flush under traffic, seed 11), run 15
   * - 35
     - A share of the cycles of ``east_wdata`` or ``east_rdata`` cannot be
       granted, because bursts follow the order of ``east_cmd`` and the
       fabric may return reads that do not overlap in any order. With 1,024
       host write beats commanded ahead of a flush write-back, or six
       64-beat reads ahead of a fill, no such share holds.
     - high
     - The share is set where the engine sets the order and counted in
       beats: a flush share at P0, a host write backlog of at most 256
       beats, a read room of 256 beats on ``east_cmd``, a miss chain hold
       and the engine's own commands first. The specification derives both
       bounds from these caps (section Known limits).
     - ``test=flush_writes``, ``test=miss_reads`` (both fail on release
       1.0), ``make eco-seeds``
   * - 36
     - Holds longer than 256 cycles are part of the design: the cache clear
       after a reset, ``CONTROL.enable`` at 0, a pool at its reserve with
       fewer frames in the free list than a refill takes, and a host that
       holds responses or write data. A bound that does not name them is
       wrong.
     - medium
     - The specification states the conditions of both bounds and names
       each such hold as outside them. The bench recognises each and prints
       it under a figure of its own.
     - FIGURE lines of every run (``host_stall_cycles_clearing``,
       ``_disabled``, ``_capacity``, ``_host_hold``)
   * - 37
     - Fixed bounds were applied to runs outside their conditions: a read
       latency up to 70 cycles and back-pressure give about 316 cycles from
       replayed misses alone. The stall figure skipped directed cases and
       the stalls of a miss.
     - medium
     - Outside the conditions the specification gives each bound as a
       formula of the read latency and the times that the fabric and the
       host hold their channels. The bench holds every phase to its formula
       and counts every stall and flush, directed cases and misses
       included.
     - ``test=stalls`` and every run (``_backpressure`` figures),
       ``make eco-seeds``
   * - 38
     - An RTL change committed in place would leave release 1.0 buildable
       only from the history.
     - medium
     - The released RTL, bench, flow and sign-off configuration stay as
       they are. The change is a patch in ``eco/`` that make applies to a
       copy, with a sign-off configuration of its own.
     - ``make signoff`` with both configurations
   * - 39
     - Start cells that are resized move under a frozen placement, and the
       plan did not hold the clock tree.
     - medium
     - The patch into the routed database of release 1.0 resizes no start
       cell. It added 4,651 cells and missed setup by 59.5 ps (run 18), beyond
       an ECO, so the block was placed and routed again inside the frozen
       outline, and the
       ``[frozen]`` table of release 1.1 keeps ports, pins, pin order and
       outline, with the macros held by the floorplan script.
     - run 18, ``frozen`` check of ``make signoff``
   * - 40
     - The stall goal of 256 cycles cannot be met with the lookup rate of
       release 1.0. The burst of 64 hits needs about 300 read beats
       outstanding, and a fill may be returned after all of them, so a
       single miss behind 230 beats already waits 280 cycles. A read room
       of 192 beats gave a lookup rate of 0.52.
     - high
     - The lookup rate and both bus rates of release 1.0 are kept, and the
       host stall bound of release 1.1 is the specification's derived bound
       at the conditions, 2,150 cycles with a sweep running. The
       specification gives the derivation, the failing case and what would
       lower the bound. The bench holds every stall to its formula.
     - Sign-off goal ``bench_max_host_stall_cycles`` at most 2,150 over
       every run (``test=workload``, ``test=miss_reads`` and the others)
   * - 41
     - A miss chain held queued host reads while its replays waited for
       room in the freed-space log queue, and the log records waited for
       room in the command queue, which only the held reads could free.
       Ten 64-beat reads, four shrinking writes and a read miss, with a
       relocation record arriving during the fill wait, stopped the block.
     - high
     - The chain hold is lifted while the log queue blocks the replays and
       the command queue has no room. An RTL assertion checks that the
       loop's state never holds.
     - RTL assertion in every run, ``test=miss_reads``
       (``chain_log_lift_case`` reaches the state in each of its four
       rounds and fails on the first design at the watchdog), fault
       ``eco1_chain_hold_no_lift`` of the release 1.1 sign-off, pipeline
       model of release 1.1 (``make model-first-design`` stops without the
       lift)
   * - 42
     - Once the chain hold was lifted for a queued write-back, host reads
       replayed by the chain loaded while a later fill of the same chain
       was outstanding, and the fill waited behind them.
     - medium
     - Host reads stay held while a fill is outstanding, and the bench
       checks the rule at the ports.
     - ``test=miss_reads`` (replay sequence with a dirty victim; fails on
       the first design), pipeline model of release 1.1 (its check at
       ``east_cmd`` fails on a copy without the rule)
   * - 43
     - A flush step paid its share when it entered P0, and a squash then
       dropped it, so a request that missed bought two steps instead of
       four.
     - medium
     - A step pays when it resolves.
     - ``test=reset_ring`` (misses during a sweep, steps counted between
       host acceptances; fails on the first design)
   * - 44
     - The interface specification said that a write held for a free frame
       waits until the retire record's beat has left. It waits until the
       record's command enters the arbiter, which also needs command queue
       room.
     - low
     - The text states the RTL's rule. It cannot be checked at the ports,
       because the command may still wait in the queue.
     - none at the ports
   * - 45
     - The bounds charged each read beat ahead of a fill one cycle, but the
       read path holds a repack beat two cycles, so a fill behind 187
       repack beats waited 434 cycles against a formula of 369.
     - medium
     - Both formulas charge repack beats two cycles, and a relocation
       operation adds 96 to the flush share, so that it buys twelve steps
       and the flush bound stays under 50,000 cycles.
     - ``test=miss_reads`` (seed 6 of an earlier bench), the bench's
       formulas in every run, ``test=flush_writes`` (at most 23 steps
       between two host reads with relocation turns between them), fault
       ``eco1_relocation_share`` of the release 1.1 sign-off
   * - 46
     - The clock tree check of the frozen table counts every added cell
       with a clock pin as a new sink, so the tied flop of each cluster
       fails it against release 1.1. The plan excepted only fill cells,
       which have no signal pins and never enter the placement compare,
       and an excepted name that matches no change fails by itself.
     - high
     - The frozen table of release 1.2 excepts the spare flops
       (``spare_*_flop_*``), with the reason that their clocks are tied,
       and nothing else.
     - Sign-off of release 1.2, ``frozen`` (run 23: 36 changes excepted,
       all of them spare flops)
   * - 47
     - The kit's AOI22 has five signal pins, so the rule checker counts it
       as pin-dense, while the plan padded only the flop. Tie cells count
       as neighbors. Padding is not kept in the routed database, so a spare
       in the free-looking site beside a scan flop of release 1.1 leaves
       that flop unpadded.
     - high
     - Every spare with five or more signal pins gets a free site on each
       side, the site beside each pin-dense cell of release 1.1 counts as
       taken, and tie cells stay out of padding sites.
     - Rule report of release 1.2 (``views/rules_eco2.rpt``, 0, 0, 0 in
       run 23)
   * - 48
     - After a core reset the allocator holds no frames and the free list
       is empty, so ``no_refill`` reads 1 and ``STATUS`` is 0x14 in reset
       and through the cache clear, and 0x10 after it. The bench expected
       0x4 and 0 and would fail correct RTL.
     - medium
     - The plan and the interface give the new reset value, and the
       bench's expectations change with the patch of release 1.3.
     - Release 1.3 bench, every reset and ``test=errors``; fault
       ``eco3_release12`` of the release 1.3 sign-off (run 24)
   * - 49
     - With ``POOL_MARKS.low`` at 0 and 64 frames in the free list, appends
       bring the pool to its reserve, no refill starts, and a growing
       write waits without bound while the planned bit reads 0. During the
       refill of the last frames the count falls to 0 before they land, so
       the planned bit reads 1 while a refill that ends the hold runs.
     - medium
     - The bit reads 1 while the allocator holds no frame above its
       reserve, runs no refill and cannot start one (free list under eight
       frames, or pool count not below the low mark). Known limits use the
       same words.
     - Release 1.3 bench, ``test=pool`` (the low mark at 0 with frames in
       the free list, and a hold behind a held spill with ``FREE_COUNT``
       from 1 to 15); fault ``eco3_no_low_mark`` (run 24)
   * - 50
     - The bench's model lowers the free count at the refill command's
       handshake, the RTL one cycle later, and the pool count rises only
       after the refill beat crosses the read path. A ring read samples
       ``STATUS`` at a core edge known only within the synchronizer's two
       or three cycles, so a strict compare fails correct RTL.
     - medium
     - The bench judges a read only when its model's condition is the same
       from the ring request to its response, prints how many reads it
       judged, and fails a case that judges none at 1 or none at 0.
     - Release 1.3 bench, every run (``test=pool`` judged 43 reads at 1
       and 175 at 0 in run 24)
   * - 51
     - Release 1.0's pin order puts 275 read pins below ``core_clk`` and 323
       above it, about 57 um at two M4 tracks (0.096 um) apart. A core of
       167 x 223 um leaves a band of 55 um, about 51 um within the halos,
       and the pin script then fell to one track with only a printed note.
     - high
     - The columns are fitted before the outline is fixed. The west and
       east pins take M4 and the unreserved M6 tracks, two apart on each
       layer (``flow/pins.tcl``, setting ``pin_layers_west_east``), and the
       pin stage stops where they do not fit rather than fall to one
       track. Release 2.0's pin order is a view of its own
       (``views/pin_order_r2.csv``).
     - ``make r2-pins-refused`` (the stage refuses one-track spacing with
       M4 alone on release 2.0's outline); ``make r2-pin-order`` (release
       2.0's pin order against release 1.0's edges and order); pin access
       of the first detailed route (0 router markers in run 26); routing
       check of release 2.0's sign-off (run 27)
   * - 52
     - Spare flops placed before global placement have tied clocks and no
       chain. The scan stitcher stops on a flop whose clock does not trace
       to a port, and the floorplan check in CI requires every scan flop on
       exactly one chain.
     - medium
     - The setting ``spare_pattern`` (``spare_*``) in
       ``flow/settings.tcl`` names the spares. Scan stitching and
       ``scripts/check_floorplan.py`` leave out the spare flops by name,
       with the reason that their clocks are tied.
     - Release 2.0's scan stitch and floorplan check in CI (``make
       r2-check``, run 26: none of 29 spare flops lies on a chain, and
       each of 14,295 scan flops lies on exactly one)
   * - 53
     - The 2.5% drop is shared between the levels, and the integration
       notes give the block 2.11% on ``VDD`` and 2.01% on ``VSS``. The same
       logic power in about a quarter less cell area raises the current
       density, and any block drop up to 2.5% passed the plan while block
       and top together would exceed 2.5%.
     - high
     - The M6 and M7 landings are doubled (a pair every 5.12 um and
       5.376 um) and the M8 straps are 0.96 um wide every 5.12 um, where
       releases 1.1 to 1.3 dropped most. A locked goal of release 2.0's
       sign-off holds ``ir_drop_pct`` at most 2.11, and ``VDD`` and ``VSS``
       are read against 2.11% and 2.01%. The first drop map is read on the
       first routed database, since the sign-off's power check needs
       routed nets.
     - Release 2.0's sign-off, ``ir`` and the drop goal (run 27); first
       routed layout, ``VDD`` 0.883% and ``VSS`` 0.805% (run 26)
   * - 54
     - The power goal said SS, while the sign-off measures power at TT
       (run 16), and it left 0.01 mW over release 1.3's 45.19 mW. A new
       synthesis and placement moved power by 0.41 mW between releases 1.0
       and 1.1, and a shorter clock tree padded to 350 ps adds buffers.
     - medium
     - The goal is 45.6 mW at TT, as the sign-off measures it, the figure
       that the integration notes give the top. The README and the records
       of runs 23 and 24, which said SS, are corrected (commit bf163ec).
     - Release 2.0's sign-off, power and the power goal (run 27)
   * - 55
     - A timing patch could follow release 1.3's while the ``rtl`` check,
       bench, mutants and coverage read release 1.3's copy and the faults
       patch release 1.3's make include. A patch that moves a register
       fails ``rtl``, and the carried faults leave release 2.0's copy
       unchanged, so the faults check fails.
     - medium
     - Release 2.0 has its own copy and design description (``make
       r2-source``), and its sign-off configuration
       (``signoff/cressida_rce_r2.toml``) builds the faults through it. A
       register that a timing patch moves is listed under ``[[retimed]]``
       with the report's reason. Release 2.0 has no such patch and moves
       no register, so it has no ``[[retimed]]`` entry.
     - Release 2.0's sign-off, ``rtl``, bench and faults (run 27); bench,
       mutants and coverage of release 2.0's copy in CI
   * - 56
     - Software fills frame S1 with block X and frame S2 with blocks Y and
       Z, brings the pool to its reserve and lists S1 {X} and S2 {Y, Z}.
       While the live reads are held, five raw host reads fill the read
       room and a host read of X resolves against S1 and waits in the
       command queue. X and Y drain into a new frame and commit, S1 is
       pushed and becomes the destination, and Z drains into it before the
       read of X loads on ``east_cmd``. The read returns Z's data.
     - high
     - A finished job's source frame is pushed only once every host read
       that waited in the command queue at the job's last release has
       loaded on ``east_cmd``: the arbiter counts queued host reads, and
       each job slot counts down the reads ahead of its last release
       (``eco/frame_reuse.patch``). Every reuse of a frame passes through
       the pool, so drains, spills with refills and appends are all behind
       the reads.
     - ``test=relocate`` then ``reuse_reads`` (a directed case and 24
       random rounds); fault ``r21_no_frame_reuse_fix`` of release 2.1's
       sign-off
   * - 57
     - Every cache location holds a dirty word and the host reads cached
       blocks at full rate. Software starts a flush, starts it again 50 to
       400 cycles later, and a host read misses 600 to 3,000 cycles after
       that. When the second start reaches the sweep in a cycle with no
       step in P0 to P3 and a step being admitted, the old sweep's step
       joins the new one, and the miss's squash skips a location whose
       dirty word is never written back before ``STATUS.flush_busy``
       falls.
     - high
     - The new sweep begins only when no step is in flight and none is
       admitted in that cycle; otherwise the start waits as for a step in
       flight (``eco/flush_restart.patch``).
     - ``test=flush_writes`` then ``flush_restart`` (8 rounds, the fabric
       taking a write beat every sixth cycle around the second start);
       fault ``r21_no_flush_restart_fix`` of release 2.1's sign-off
   * - 58
     - The final layout step read the functional constraints with the
       repairs' free scan enable and wrote them as the hand-off's
       ``cressida_rce_func.sdc``, which then had no case analysis on
       ``scan_en`` and a setup false path from it, unlike the signed-off
       functional mode.
     - medium
     - The final step reads the functional mode as the sign-off does, with
       the clocks propagated. The hand-off reads the committed mode and its
       own file on the routed block, writes both back and compares them,
       and copies the file only when they are equal.
     - ``func_sdc.rpt`` of every hand-off; ``make handoff-sdc-refused``
       (a copy with the scan enable freed is refused)

The review of release 2.0's plan could not check whether the pin order item
of the frozen table counts the M9 supply pins, whose number falls with the
die. The partial sign-off of run 26 passed ``frozen``, which keeps ports and
pin order, with 15 supply stripes against 17. Nor could the review check the
routing of the narrower band, which needs a global route. The trials of
release 2.0 judged it at the first global route (specification, section
Release 2.0 layout).
