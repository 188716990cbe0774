Cressida-RCE design review
==========================

The plan of Cressida-RCE was reviewed before design work, against its
requirements only. The review worked concrete cases through the plan, in
ordinary operation, at its limits, under errors and across mode changes, and
checked it against its budgets. Each fault below was shown with a failing case, and
the plan was fixed before the specification was written. The specification
carries every fix.

The last column names the run that covers the case. A run named
``test=NAME`` is a run of the top-level testbench. The message model and the
pipeline model are the two protocol models of the specification, section
Protocol models. The placed database, the routed database and the sign-off
run are stages of the flow.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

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
       not read, merges updates to one location and takes part in
       forwarding. The lookup rate is measured on hits to random pairs with
       one write in four requests. The rate of 0.5 for writes confined to
       one bank is stated as a limit.
     - ``test=workload`` (``lookup_rate``), ``test=directed`` (one-bank
       write stream at 0.5)
   * - 2
     - Two growing writes in consecutive cycles both took the append pointer
       before it moved, and wrote the same DRAM space. A read, write or
       commit one cycle behind an update of its pair formed its command or
       version check from the old word, because forwarding reached only P4,
       after the command was formed.
     - high
     - A resolve cycle overlays the write buffer, the words written at the
       last three edges and P4 on the SRAM word before the command is
       formed. The append pointer and the spare frame are read and advanced
       in that cycle.
     - pipeline model, ``test=directed`` (growing writes back to back, write
       then read of one block), ``test=relocate`` (write, then commit of the
       other block of the pair, in consecutive cycles)
   * - 3
     - A miss held younger operations that had already read the set. The
       replacement chose the way that one of them hit, and its later write
       overwrote the fill, so a host write was lost.
     - high
     - A miss squashes every younger operation and replays it from P0 after
       the fill, in the original order. The pipeline model has two pairs in
       one set.
     - pipeline model, ``test=miss`` (dirty victim, younger hits to the same
       set)
   * - 4
     - A host write in place to a locked block made its commit fail. The job
       counted the block as dropped and freed the source frame while the
       block still lived in it.
     - high
     - A host write to a locked block is always appended, so the block
       leaves the source frame. The frame is freed only when every lock of
       its job is released, and no block then maps into it.
     - message model, ``test=relocate`` (a write at each step of a
       relocation)
   * - 5
     - A core reset alone in mid-burst left the fabric owed write beats, let
       a stale read return reach a reused tag, and could complete a ring
       access with data from cleared registers.
     - high
     - The core reset covers the core domain of the controller, with the
       west engines and the fabric port, and abandons all traffic and the
       cache contents. A planned reset is preceded by a flush. A ring access
       cut by a core reset never completes with reset data.
     - ``test=reset_core``, ``test=reset_ring`` (each reset alone in
       mid-traffic, and an access in the first cycle after it)
   * - 6
     - Growing writes used every frame. A repack job then waited for a
       destination frame that only its own commits could free, and held its
       locks.
     - high
     - Two frames are kept for repack destinations. A growing write without
       a frame is squashed and held while internal operations keep flowing.
       A staging frame takes blocks from several jobs.
     - ``test=pool`` (pool and free list emptied, writes resume)
   * - 7
     - With DRAM beats aligned to 32 bytes, a block at an odd offset put
       half of each write beat on the east pins in cycle 5, and the plan
       excused beats that arrived before their address was known.
     - high
     - Bursts are stream-aligned and the fabric realigns them. A write
       request leads its data by at least one cycle. No latency exception
       is taken.
     - ``test=workload`` (``write_latency_cycles`` and
       ``read_latency_cycles`` over odd and even offsets)
   * - 8
     - Power straps of 0.16 um on M6 and M7 between reserved tracks sit
       0.032 um from a spine wire where 0.072 um is needed, so every strap
       closed the two reserved tracks beside it.
     - medium
     - M6 and M7 carry power only as minimum-width wires and pads on
       unreserved tracks, and M8 and M9 carry the lateral current. The
       checker counts shapes that crowd a reserved track, not only shapes on
       it.
     - routed database (rule checker counts), sign-off run (DRC and IR
       drop)
   * - 9
     - Insertion delay was budgeted at 350 ps at most, while the neighbors
       are balanced at 350 ps. A tree of 270 ps passed block sign-off and
       cut 80 ps from the west interface at the top level.
     - medium
     - The mean insertion delay to the port registers is 350 ps within
       30 ps at the slow corner. A short tree is padded at the root.
     - routed database (clock report), sign-off run
   * - 10
     - The fabric had to keep in order only commands to one address. A read
       of a committed block could overtake the drain write that covers it
       at another start address.
     - medium
     - Commands whose 16-byte ranges overlap stay in order. A block is
       committed only after the write command that covers its new location
       is on ``east_cmd``.
     - ``test=ordering`` (a fabric model that reorders commands that do not
       overlap)
   * - 11
     - Clock gates that opened only on traffic gave their registers no edge
       during a synchronous reset. A gate-level simulation from a random
       state left P0 holding a valid write after reset.
     - medium
     - A synchronized reset forces every clock-gate enable of its domain
       on, and synchronizers are never gated.
     - sign-off run (gate-level simulation from random and all-ones
       states), the four-state reset check
   * - 12
     - The metadata word was counted as 121 bits. The fields add up to 119.
     - low
     - The count is corrected. The word still fits in 128 bits, with bits
       127 to 119 at zero.
     - ``test=miss`` (written-back words checked field by field)
