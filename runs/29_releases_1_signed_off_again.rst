Releases 1.0 to 1.3 signed off again
====================================

Release 2.0 changed scripts that releases 1.0 to 1.3 share: the layout
stages' settings and helpers, the pin stage, the grid stage, scan stitching,
the floorplan check, the utilization check's target, the pin order
comparison and the netlist evaluator of the spare edits. Run 29 signed the
four releases off again from a clean clone at commit d90949a, in a row:
``make signoff SIGNOFF_JOBS=8 FLOW_THREADS=8`` (releases 1.0 and 1.1, 89.5
minutes, exit 0), then ``make signoff-spares SIGNOFF_JOBS=8
FLOW_THREADS=8`` (releases 1.2 and 1.3, 96.6 minutes, exit 0), with an empty
``HOME``. Other runs of release 2.0 shared the machine.

::

    SIGNOFF PASS cressida_rce: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS cressida_rce_eco1: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS cressida_rce_eco2: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS cressida_rce_eco3: 32 passed; not applicable: antenna, levels

Each release met its record in ``runs/signoff.csv`` (the ``record`` check),
so each layout is the one of its sign-off of record:

=================================  ===========  ===========  ===========  ===========
Figure                             Release 1.0  Release 1.1  Release 1.2  Release 1.3
=================================  ===========  ===========  ===========  ===========
Setup at SS, functional mode       +32.9 ps     +7.8 ps      +7.2 ps      +7.4 ps
Hold at FF                         +13.1 ps     +12.1 ps     +12.1 ps     +12.1 ps
Setup at SS, scan shift mode       +233.3 ps    +187.6 ps    +187.6 ps    +46.0 ps
Power at TT, bench workload        45.60 mW     45.19 mW     45.19 mW     45.19 mW
Static drop, VDD                   2.11%        2.11%        2.11%        2.11%
Standard cells placed              49,661       51,321       51,933       51,933
Mutants caught, all                28/30        28/30        28/30        28/30
Mutants caught, control            20/20        20/20        20/20        20/20
Faults caught                      none listed  3 of 3       3 of 3       2 of 2
=================================  ===========  ===========  ===========  ===========

The frozen checks of releases 1.1 to 1.3 passed, so release 1.1 still keeps
release 1.0's ports, pins, pin order and outline, release 1.2 release 1.1's
placement and clock tree, and release 1.3 release 1.2's cells and fill.

Commits after d90949a
---------------------

One later commit changes a file that releases 1.0 to 1.3 read. Commit
11d0967 lets ``eco/spare_edits.py`` read the mapper's one-bit constants in
hex, which release 1.3's edits do not contain, and ``make eco3-edits`` at
that commit wrote edits equal to ``eco/no_refill_edits.txt``. The other
commits after d90949a change release 2.0's own files (its make include,
sign-off configuration, views and trial script), documents and run records
(``git diff --stat d90949a`` names them). The sign-off of release 1.3 was
not run again after 11d0967.
