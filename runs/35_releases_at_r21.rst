Releases 1.0 to 2.0 signed off again after release 2.1's shared changes
=======================================================================

Release 2.1's commits changed scripts that every release shares: the final
layout step reads the functional constraints as the sign-off does, and
every hand-off compares them. Run 35 signed releases 1.0 to 2.0 off again
from a clean clone at commit 36630e8 with an empty ``HOME``, one sign-off
after the other on eight layout threads and 12 sign-off jobs, each from an
empty build folder: ``make signoff-r2`` (release 2.0, which builds release
1.3's layout first for its frozen table, 33 min 11 s), ``make signoff``
(releases 1.0 and 1.1, 56 min 5 s) and ``make signoff-spares`` (releases 1.2
and 1.3, 64 min 57 s), each with exit 0. The commits after ae6856d change a
probe, its make targets, documents and run records, none of which these
releases build. The clone's parent folder held the locked files, so each
``lock`` check compared them::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       2 of 2 items passed, 122 s
    PASS  faults       5 of 5 items passed, 137 s
    PASS  record       33 of 33 items passed, 0 s
    SIGNOFF PASS cressida_rce_r2: 32 passed; not applicable: antenna, levels
    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS cressida_rce: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 209 s
    PASS  faults       3 of 3 items passed, 149 s
    PASS  record       33 of 33 items passed, 0 s
    SIGNOFF PASS cressida_rce_eco1: 32 passed; not applicable: antenna, levels
    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 237 s
    PASS  faults       3 of 3 items passed, 106 s
    PASS  record       33 of 33 items passed, 0 s
    SIGNOFF PASS cressida_rce_eco2: 32 passed; not applicable: antenna, levels
    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 261 s
    PASS  faults       2 of 2 items passed, 131 s
    PASS  record       33 of 33 items passed, 0 s
    SIGNOFF PASS cressida_rce_eco3: 32 passed; not applicable: antenna, levels

Each release met its record in ``runs/signoff.csv``, so each layout is the
one of its sign-off of record. The figures, read from each run's
``report.json``, equal runs 27 and 30:

=================================  ===========  ===========  ===========  ===========  ===========
Figure                             Release 1.0  Release 1.1  Release 1.2  Release 1.3  Release 2.0
=================================  ===========  ===========  ===========  ===========  ===========
Setup at SS, functional mode       +32.9 ps     +7.8 ps      +7.2 ps      +7.4 ps      +7.6 ps
Hold at FF                         +13.1 ps     +12.1 ps     +12.1 ps     +12.1 ps     +12.5 ps
Setup at SS, scan shift mode       +233.3 ps    +187.6 ps    +187.6 ps    +46.0 ps     +233.5 ps
Power at TT, bench workload        45.60 mW     45.19 mW     45.19 mW     45.19 mW     45.12 mW
Static drop, VDD                   2.11%        2.11%        2.11%        2.11%        0.88%
Mutants caught, all                28/30        28/30        28/30        28/30        28/30
Mutants caught, control            20/20        20/20        20/20        20/20        20/20
Faults caught                      none listed  3 of 3       3 of 3       2 of 2       5 of 5
=================================  ===========  ===========  ===========  ===========  ===========

The frozen checks passed, so release 1.1 still keeps release 1.0's ports,
pins, pin order and outline, release 1.2 release 1.1's placement and clock
tree, release 1.3 release 1.2's cells and fill, and release 2.0 release
1.3's ports and pin order. Release 2.1 was not signed off again in this
run; its release run (run 33) was at cc6cbf6, after the shared change.
