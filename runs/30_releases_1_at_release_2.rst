Releases 1.0 to 1.3 signed off at release 2.0's release commit
==============================================================

Right after release 2.0's release run (run 28), in the same fresh clone at
commit 17e1be4 and with an empty ``HOME``, releases 1.0 to 1.3 were signed
off again, one after the other: ``make signoff SIGNOFF_JOBS=12`` (releases
1.0 and 1.1, 84 minutes, exit 0), then ``make signoff-spares
SIGNOFF_JOBS=12`` (releases 1.2 and 1.3, 93 minutes, exit 0), on eight
layout threads. Six DRC draws of release 2.0 shared the machine (run 28).
The clone's parent folder now held the locked files, so each ``lock`` check
compared them::

    PASS  lock         3 of 3 items passed, 0 s
    SIGNOFF PASS cressida_rce: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 340 s
    PASS  faults       3 of 3 items passed, 167 s
    PASS  record       33 of 33 items passed, 0 s
    SIGNOFF PASS cressida_rce_eco1: 32 passed; not applicable: antenna, levels
    PASS  frozen       7 of 7 items passed, 310 s
    PASS  faults       3 of 3 items passed, 195 s
    PASS  record       33 of 33 items passed, 0 s
    SIGNOFF PASS cressida_rce_eco2: 32 passed; not applicable: antenna, levels
    PASS  frozen       6 of 6 items passed, 350 s
    PASS  faults       2 of 2 items passed, 173 s
    PASS  record       33 of 33 items passed, 0 s
    SIGNOFF PASS cressida_rce_eco3: 32 passed; not applicable: antenna, levels

Release 1.0's record check passed its 26 items too. Each release met its
record in ``runs/signoff.csv``, so each layout is the one of its sign-off of
record, and the figures equal run 29's:

=================================  ===========  ===========  ===========  ===========
Figure                             Release 1.0  Release 1.1  Release 1.2  Release 1.3
=================================  ===========  ===========  ===========  ===========
Setup at SS, functional mode       +32.9 ps     +7.8 ps      +7.2 ps      +7.4 ps
Hold at FF                         +13.1 ps     +12.1 ps     +12.1 ps     +12.1 ps
Setup at SS, scan shift mode       +233.3 ps    +187.6 ps    +187.6 ps    +46.0 ps
Power at TT, bench workload        45.60 mW     45.19 mW     45.19 mW     45.19 mW
Static drop, VDD                   2.11%        2.11%        2.11%        2.11%
Mutants caught, all                28/30        28/30        28/30        28/30
Mutants caught, control            20/20        20/20        20/20        20/20
Faults caught                      none listed  3 of 3       3 of 3       2 of 2
=================================  ===========  ===========  ===========  ===========

The frozen checks of releases 1.1 to 1.3 passed, so release 1.1 still keeps
release 1.0's ports, pins, pin order and outline, release 1.2 release 1.1's
placement and clock tree, and release 1.3 release 1.2's cells and fill.
Since the run was at release 2.0's release commit, it takes in the two
commits after d90949a that change a file these releases read, which run 29
could not: 11d0967 (the spare edit writer) and 1c1d780 (the flow's make
include).
