Lookup rate against the read beats of a burst, release 2.1
==========================================================

Run 34 measured release 2.1's lookup rate over bursts drawn like the
workload run's own, to state the bound of the figure in the specification
(section Throughput and latency). It ran ``make r21-lookup-bursts`` and
``make r21-lookup-bursts-refused`` from a clean clone at commit 36630e8 with
an empty ``HOME``, 21 seconds each on eight threads, both with exit 0. No
layout and no sign-off check took part.

The probe ``tests/probes/lookup_bursts.patch`` applies after release 2.1's
patches. After the workload run's own burst it prints that burst's read
beats, then draws 200 more bursts of the same kind: 64 hits to random
mapped blocks of 1 to 24 units, three reads to each write of unchanged
length, requests offered in every cycle and write data at the full rate of
the west bus. The fabric takes every command and beat and makes each read
ready 4 to 8 cycles after taking it (the bench's own fabric in the workload
run) or 12 cycles (the longest of section Known limits). A read of a block
of u units has (u + 1) / 2 beats. Seeds 20 to 23 ran at each latency, 1,600
bursts in all. ``scripts/lookup_bursts.py`` reads the eight logs::

    read latency   bursts <= bound  lowest  > bound  lowest below goal least beats below goal
    4 to 8            800      359   1.000      441   0.496         62                    342
    12 to 12          800      378   1.000      422   0.460        111                    341
    workload run's own burst, seed 20: 348 read beats, rate 1.000
    workload run's own burst, seed 21: 321 read beats, rate 1.000
    workload run's own burst, seed 22: 336 read beats, rate 1.000
    workload run's own burst, seed 23: 285 read beats, rate 1.000
    lookup bursts: PASS: every burst of at most 320 read beats gave at least 0.95

All 737 bursts of at most 320 read beats gave 1.000. Of the 863 above, 173
gave less than 0.95, the smallest of them 341 beats at a read latency of 12
and 342 at 4 to 8. Reads load on ``east_cmd`` only while at most 256 read
beats are outstanding and at most one beat returns in each cycle, so a
burst of longer reads fills the read room. Host reads then wait in the
command queue, and P0 admits no request while more than four commands wait
there.

The sign-off bench's workload run uses seed 20. Its burst has 348 read
beats, above the bound, and gave 1.000 here, as in the sign-off of record
(run 32). The sign-off's ``lookup_rate`` is so measured on a burst outside
the stated condition, of a size at which other draws fall below 0.95.

The refused run builds the same copy with ``tests/cases/read_room_192.patch``,
a read room of 192 read beats. Its bench runs passed, and the judgement
failed on 517 bursts of at most 320 beats, the lowest at 0.471::

    read latency   bursts <= bound  lowest  > bound  lowest below goal least beats below goal
    4 to 8            800      330   0.500      470   0.328        699                    273
    12 to 12          800      351   0.471      449   0.328        737                    265
    workload run's own burst, seed 20: 348 read beats, rate 0.520
    lookup bursts: refused the read room of 192 read beats, as it must

Seed 20's own burst gave 0.520 there, the figure that the specification
gives for the sign-off bench with a read room of 192 (section Host stall
bound).

Not run: other seeds, other fabric latencies between 8 and 12, bursts with
misses, and releases other than 2.1. The judgement checks the stated bound
only; it does not find the largest bound that holds.
