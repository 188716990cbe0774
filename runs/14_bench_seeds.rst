Bench seeds, host stalls and flush time
=======================================

Until this run every randomized bench run used seed 1. The bench now prints
two more figures, and ``make seeds`` runs each randomized test with seeds 1
to 20 outside CI. The sweep ran at commit e99b674 on four threads
(``make seeds``, 4 minutes 11 seconds). It builds the bench with Verilator,
as the sign-off does, and runs each test with ``+test=NAME +seed=N``.

Figures
-------

``FIGURE host_stall_cycles`` is the longest run of consecutive cycles in
which ``west_req_valid`` is 1 and ``west_req_ready`` is 0, counted only when
one of its cycles falls in a random-traffic phase of the run while
background work that the bench started is under way. Background work is a
flush (from the first ring slot of the ``CONTROL`` write to the STATUS read
that shows ``flush_busy`` at 0), relocation (from the listing of a job until
its descriptor has been read and each staged block has reached a staging
retire record) or a free-list refill or spill (from its command on
``east_cmd`` until its beat has moved). The directed cases, which hold the
fabric or the pool on purpose, are left out.

``FIGURE flush_cycles`` is the longest flush of the run, from the first ring
slot of the ``CONTROL`` write that sets ``flush`` to the response of the
first STATUS read that shows ``flush_busy`` at 0. The reads follow one
another, 100 core cycles apart, so the figure is late by at most 100 cycles.

The bench prints the conditions of each longest case (the background work,
the east commands taken during the stall, and the cycles in which either
side held a handshake).

Sweep
-----

The variants ``relocate,traffic_flush`` and ``pool,traffic_flush`` add a
flush under random traffic to the last phase of those runs (plusarg
``+traffic_flush``), with relocation running in both.

======================  ======  ======  ==============  ==============
Test                    Passed  Failed  Longest stall   Longest flush
                                        (seed)          (seed)
======================  ======  ======  ==============  ==============
workload                20      0       1,116 (1)       15,081 (20)
relocate                20      0       425 (10)        6,269
pool                    20      0       527 (14)        6,269
ordering                20      0       312 (16)        6,269
stalls                  20      0       1,075 (20)      55,898 (13)
reset_core              20      0       397 (5)         6,269
reset_ring              20      0       440 (3)         6,269
relocate,traffic_flush  0       20      n/a             91,968 to
                                                        113,338
pool,traffic_flush      0       20      742 (9)         over 200,000
======================  ======  ======  ==============  ==============

A flush without traffic took 6,268 to 6,269 cycles, and up to 6,419 cycles
in the stalls run, where foreign ring traffic slows the STATUS reads.

Misses
------

All 40 runs of the two flush variants fail. They stay in ``make seeds`` as
tests.

Relocate, seed 11, loses the data of a host write::

    ERROR cycle 81782: read of block 2acb440 tag 29 beat 0 low unit 2f6dc4975a1435a1fc7849107ee417ae, expected 5aa98cf8fb430ac82712d6bebdecbbea

The waveform shows the order on ``east_cmd``. The host write of block
2acb440 (tag 16, in place at frame 200107, unit 75, 5 units) resolves at
cycle 78889 and gets its response ``IN_PLACE`` at cycle 78890. Its write
command waits in the front-end queue behind flush write-backs, and the
block's repack lookup resolves after the write, so it takes the write's
version. The repack read of the same 5 units (tag 2013) goes out at cycle
79013, two cycles ahead of the write command at cycle 79015, because a
source that has waited 16 cycles goes ahead of the front end once. The
fabric keeps overlapping commands in the order of ``east_cmd``, so the
repack read returns the old data. The commit passes its version check, and
the block's new place (frame 200142, unit 65) holds the data from before
the write. The specification's write order (section DRAM commands and write
order) lets a repack read pass an older front-end write to the same units.
This is a fault of the frozen design, in the specification and the RTL
alike. Run 15 fixes it. The other 19 seeds never reached the
read-back of the final checks, so a loss there would not have been seen.

In the other 19 relocate seeds the flush took 91,968 to 113,338 cycles.
Host writes kept ``east_wdata`` busy in nearly every cycle, the freed-space
log queue stayed full, and admission opened for single cycles. The host slot
is chosen a cycle ahead, so it took almost every such cycle, and flush steps
entered P0 about five times in 1,000 cycles (seed 1, cycles 78,744 to
89,744). The flush ended only when appends had emptied the pool
(``POOL_COUNT`` 0) and host writes were held. The final checks then wait on
that held write, because this variant gives no more frames::

    ERROR cycle 288942: traffic did not finish in 100000 cycles: queued 2, tags busy 2, unresolved 1, responses owed 0, responses unmatched 0, fabric commands 0, read bursts 0

In all 20 pool seeds the flush had not ended after the bench's limit of
200,000 cycles, for the same reason. In seed 1 (cycles 100,000 to 106,000)
``east_wdata`` was valid in 1,993 to 2,000 cycles of every 2,000, admission
was open in 135 to 173 of them, and 0 to 5 flush steps entered P0 in each
1,000 cycles::

    ERROR cycle 237502: STATUS.flush_busy still 1 after 200039 cycles, 26 write-backs seen, traffic on

Causes of the longest stalls
----------------------------

Workload, seed 1, 1,116 cycles (cycles 34,384 to 35,499, during a flush). A
host read missed. The miss holds every host request until its fill beat
arrives, and the one-beat fill read (cycle 34,387) waited behind about 800
cycles of host read bursts on ``east_rdata``, which was busy in every cycle.
A second miss followed. The flush ran
alongside but did not hold the port.

Stalls, seed 20, 1,075 cycles (cycles 20,911 to 21,985, during a flush). A
host write needed a new append frame and was held until the retire record of
the previous append frame was written. A spare frame was held and 66 frames
were in the pool. The retire record is a one-beat write of the front end,
and the two flush steps in flight kept both places of the front end's beat
buffer claimed, so the record went out only when a host miss squashed the
steps at cycle 21,931. Such a hold can last until the sweep ends.

Seeds of the sign-off runs
--------------------------

Each randomized run takes, among seeds 2 to 20, the seed that passed with
that run's longest host stall. The ring node number follows the seed.

==========  ====  ==============  ============  =======
Run         Seed  Stall (cycles)  Flush         Cycles
==========  ====  ==============  ============  =======
workload    20    802             15,081        68,666
relocate    10    425             6,269         95,294
pool        14    527             6,269         51,312
ordering    16    312             6,269         38,444
stalls      20    1,075           25,125        68,716
reset_core  5     397             6,269         34,569
reset_ring  3     440             6,269         26,337
==========  ====  ==============  ============  =======

The bench, coverage and design checks passed with these seeds
(``signoff run signoff/cressida_rce.toml --only lock,design,bench,coverage
-j 4``)::

    PASS  bench        14 of 14 items passed, 59 s
    PASS  coverage     3 of 3 items passed, 60 s
    SIGNOFF PARTIAL cressida_rce (not signed off): 3 passed; not applicable: lock

The ten runs take 12.8 s together. Coverage stays at 99.07% of lines and
98.63% of branches. The workload figures move with the seed
(``bench_cycles`` 62,958 to 68,666, ``bench_mix_end_ns`` 42,334 to 45,970),
so the record check needs ``runs/signoff.csv`` written again.

A separate mutant run with these seeds (``--only mutants -j 4``, 296 s)
passed with 27 of 30 caught over all modules and 19 of 20 in control logic.
Mutant 27 now survives, which seed 1 of the earlier runs caught, so it needs
a better test::

    note: survivor 27 (all): rtl/rce_repack.sv:847: u_frame_alloc.free_ready stuck at 1 as the condition of 'free_valid <= 1'b0;', in the logic of u_repack.free_valid

Gate-level runs were not made.
