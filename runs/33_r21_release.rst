Release run of release 2.1 at cc6cbf6
=====================================

Once release 2.1's sign-off of record was committed (run 32 at eccaa21),
``make release-r21 SIGNOFF_JOBS=12`` ran in a fresh clone at commit
cc6cbf6, with an empty ``HOME``, eight layout threads and an empty build
folder. The commits after eccaa21 change documents, pictures, run records
and the record of run 32 in ``runs/signoff.csv``. The target built release
2.0's layout, since the frozen table compares release 2.1 with it, then
release 2.1's layout, its own checks, its hand-off and its spare report,
and ran the sign-off with the release bars. ``bash .ci/run`` ran beside it
from another clean clone at the same commit and passed in 18 minutes 12
seconds.

Verdict
-------

The whole run took 40 minutes and exited 0::

    PASS  rebuilt      2 of 2 items passed, 0 s
    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 203 s
    PASS  slack        36 of 36 items passed, 205 s
    PASS  power        4 of 4 items passed, 958 s
    PASS  ir           2 of 2 items passed, 1161 s
    PASS  drc          3 of 3 items passed, 1225 s
    PASS  gatesim      24 of 24 items passed, 1295 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  faults       7 of 7 items passed, 152 s
    PASS  record       33 of 33 items passed, 0 s
    SIGNOFF PASS cressida_rce_r21: 32 passed; not applicable: antenna, levels

The ``record`` check met all 33 figures of run 32, and the final DEF equals
run 32's byte for byte, so the layout is the one of the sign-off of record.
The clone's parent folder reached the locked files, and ``lock`` compared
them.

Hand-off
--------

``build/r21/handoff`` holds 21 files: the routed database, GDS, DEF, LEF
abstract, netlist with the scan chains, Liberty and SPEF at SS, TT and FF,
the constraints of both modes after the clock tree, the comparison of the
functional constraints with the committed mode, the scan chains, the pin
order, the rule report, the abstract reports and a manifest that names run
32. The functional constraints compared equal to ``constraints/func.sdc``
as the timer reads both on the routed block::

    committed build/r21/views/func_committed.sdc: 5093 statements
    hand-off build/r21/views/func_handoff.sdc: 5093 statements
    SAME

As in release 2.0, the correction raised ``west_rsp_ready``'s setup at each
corner (by 8.70 and 22.36 ps at SS for the rising and falling data), and
the corrected views agree with the flat timing of every port:

======  ==========  ==========  ===================  ===================
Corner  Setup       Hold        Clock to output max  Clock to output min
======  ==========  ==========  ===================  ===================
SS      +1.05 ps    -0.01 ps    +0.56 ps             -0.61 ps
TT      +0.66 ps    +0.01 ps    +0.85 ps             -0.32 ps
FF      +0.59 ps    +0.01 ps    +0.54 ps             -0.25 ps
======  ==========  ==========  ===================  ===================

The ``rebuilt`` check held the committed ``views/rules_r21.rpt`` and
``views/pin_order_r21.csv`` equal to the ones this run built. The routed
picture of run 32 (``32_r21_signoff_record.png``) shows this layout.
