Repack read passing a queued host write
=======================================

In run 14 the relocate run with a flush under traffic (``make seeds``,
``+test=relocate +traffic_flush``, seed 11) lost the data of a host write::

    ERROR cycle 81782: read of block 2acb440 tag 29 beat 0 low unit 2f6dc4975a1435a1fc7849107ee417ae, expected 5aa98cf8fb430ac82712d6bebdecbbea

The write resolved in place and its command waited in the command arbiter's
front-end queue behind flush write-backs. The relocation lookup of the same
block resolved after the write and took its version. The repack read of the
same units had waited 16 cycles and went ahead of the queued write, so the
fabric returned the old data, the commit passed its version check, and the
block's new location held the data from before the write. A queue head that
waits for room in the write order queue gave a second way past. This was a
fault of the frozen design, in the specification and the RTL alike.

Fix
---

At commit 89c8fcc the arbiter counts the front-end writes in its queue, and
a repack read waits until the writes counted at its arrival have loaded into
``east_cmd`` (specification, section DRAM commands and write order). The
count costs 10 registers. A read also waits behind older writes to other
frames, at most 16, and can still pass newer commands, so relocation cannot
be starved. Three assertions check the rule: the repack command holds while
it waits, and no repack read loads while a queued or arriving front-end write
overlaps its units. ``repack_after_write`` fails on the old arbiter in the
seed 11 run at 78,997 ns.

The relocate run gained a directed case, ``queued_write_sweep_case``, which
holds ``east_cmd_ready`` low for 60 cycles after a job's descriptor arrives
and sweeps a host write in place of the job's block over 11 timings. On the
old arbiter, timings 0 to 3 leave the write in place, the repack read loads
one cycle ahead of the write's command, and the read-back returns the old
data::

    ERROR cycle 78196: read of block 75eb4a6 tag b4 beat 0 low unit 4b0d413841e9e7661bf709f0a14485ba, expected dcc5f0e1a185565fe36c65e5830d6671

With the fix the case passes.

Results
-------

===============================  ======================  ======================
Figure                           Before (run 14)         Commit 89c8fcc
===============================  ======================  ======================
Relocate, flush under traffic,   data lost at cycle      no data error, ends on
seed 11                          81,782                  the flush time-out
``queued_write_sweep_case``      fails                   passes
Cells at synthesis (registers)   38,189 (14,250)         38,010 (14,260)
Setup SS, final view             +41.7 ps                +35.0 ps, TNS 0
Hold FF, final view              +5.3 ps                 +4.9 ps
Placed netlist against the RTL   equivalent              equivalent
===============================  ======================  ======================

The worst setup path is unchanged logic in the frame allocator
(``bank_count`` to ``held_count``). The worst path through the new logic
runs from ``east_cmd_ready`` to ``writes_ahead[2]`` with +55.3 ps. The
timing figures come from the flow's own views (``make flow-handoff``), not
from the sign-off, which runs on this RTL in run 16.

With the fix, seed 11 still fails, on the flush starvation of run 14: the
flush took 101,992 cycles, and the final checks then waited on a write held
for a frame that this variant never gives::

    ERROR cycle 283755: traffic did not finish in 100000 cycles: queued 2, tags busy 2, unresolved 1

Relocate, seed 15
-----------------

On commit 89c8fcc alone, the relocate run with seed 15 failed its count of
free frames::

    ERROR cycle 90827: 175 frames should be free, but POOL_COUNT is 67 and FREE_COUNT 104

The fault was the bench's model, not the RTL. With the fix the traffic timing
moved, and host writes had moved every block of frame 20010c elsewhere before
the bench listed it as a job. The job arrived with no block and was dropped
whole, as the interface specification, section Job queue, requires, so its
frame was never pushed. The model still counted that frame as free. At
commit ed12359 the model treats a job listed with 0 or more than 8 blocks
as a dropped job. Relocate seeds 15 and 21 to 60 then passed 41 of 41, and
``make seeds`` passed 140 of 180 runs, the same runs as before the fix. The
40 failures are the two flush variants of run 14. The final count check
still allows 3 frames outside ``POOL_COUNT`` (the allocator's spare and
destination and the front end's spare), so a single counting error can
still hide there when one of the three is empty.

Not checked
-----------

Gate-level simulation and the sign-off were not run on commit 89c8fcc. The
sign-off of this RTL is run 16.

