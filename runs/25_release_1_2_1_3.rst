Release run of releases 1.2 and 1.3 at 5af2d63
==============================================

Once the sign-offs of record of both releases were committed (runs 23 and
24), ``make release-spares`` ran in a fresh clone at commit 5af2d63, with
``build/`` linked to an empty folder. The clone's builds were made first at
commit 6db4545, whose later commits change only documents and the record of
run 24, so the release target found every stage up to date. It built the
checks, views and hand-offs of both releases, with the abstracts corrected
as in release 1.1, and ran both sign-off configurations with the release
bars, one after the other, with 12 jobs.

Verdicts
--------

The whole run took 80 minutes, the sign-offs 36 and 40 of them. Both
releases passed with the release bars and met their records of runs 23 and
24::

    PASS  frozen       7 of 7 items passed, 286 s
            note: clock_tree: frozen.except allows 36 changes
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       3 of 3 items passed, 148 s
    PASS  record       33 of 33 items passed, 0 s
    SIGNOFF PASS cressida_rce_eco2: 32 passed; not applicable: antenna, levels
    PASS  frozen       6 of 6 items passed, 258 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       2 of 2 items passed, 173 s
    PASS  record       33 of 33 items passed, 0 s
    SIGNOFF PASS cressida_rce_eco3: 32 passed; not applicable: antenna, levels

The layouts came out the same as in runs 23 and 24: setup at SS +7.2 ps and
+7.4 ps, hold at FF +12.1 ps for both, and the scan shift mode's setup at SS
+187.6 ps and +46.0 ps. The bench's longest flush was 9,574 cycles in both,
and its longest host stall 329 and 345 cycles.

Hand-offs
---------

Both hand-offs hold the routed database, GDS, DEF, LEF, netlist, the
Liberty and parasitics of three corners, both modes' constraints, the scan
chains, the pin order and the rule report, with a manifest. Each corrected
abstract agrees with its release's flat timing within the 5 ps tolerance,
and each pin order equals release 1.0's, row for row:

    pin order: the 1469 rows of build/eco2/views/pin_order.csv equal views/pin_order.csv
    pin order: the 1469 rows of build/eco3/views/pin_order.csv equal views/pin_order.csv

.. table:: Worst difference of the corrected abstracts from the flat timing, setup

   ======  ===========  ===========
   Corner  Release 1.2  Release 1.3
   ======  ===========  ===========
   SS      +1.31 ps     +1.31 ps
   TT      +0.93 ps     +0.93 ps
   FF      +0.78 ps     +0.78 ps
   ======  ===========  ===========

Hold and the clock-to-output arcs agree within 0.85 ps at every corner of
both releases, as they do for release 1.1.

Releases 1.0 and 1.1 were not signed off again in this run. Their sources,
constraints, flow and sign-off configurations are unchanged since run 22;
the Makefile gained the targets of releases 1.2 and 1.3, and release 1.1's
make include changed only in the form of its abstract correction rules.
Release 1.1's three faults were caught again in a faults-only run at commit
87efed6, and CI passed the function checks of releases 1.0, 1.1 and 1.3
from a clean clone at 6db4545.
