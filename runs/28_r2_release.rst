Release run of release 2.0 at 17e1be4
=====================================

Once release 2.0's sign-off of record was committed (run 27 at b8895a6),
``make release-r2 SIGNOFF_JOBS=12`` ran in a fresh clone at commit 17e1be4,
with an empty ``HOME``, eight layout threads and an empty build folder. The
commits after b8895a6 change documents, pictures, run records, the record
of run 27 in ``runs/signoff.csv`` and the agreement that release 2.0's
abstract correction asks of the timing model writer (0.2 ps, commit
94872ce). The target built releases 1.1 to 1.3, since the frozen
table compares release 2.0 with release 1.3's routed DEF, then release
2.0's layout, its own checks, its hand-off and its spare report, and ran
the sign-off with the release bars.

An earlier attempt, from a fresh clone at 0f87c05, stopped unfinished when
the machine was shut down, and left no verdict.

Verdict
-------

The whole run took 62 minutes, the sign-off 42 of them, and exited 0::

    PASS  frozen       2 of 2 items passed, 356 s
    PASS  lvs          7 of 7 items passed, 468 s
    PASS  power        4 of 4 items passed, 936 s
    PASS  ir           2 of 2 items passed, 1403 s
    PASS  drc          3 of 3 items passed, 1527 s
            note: the deck ran on 79 of the die's 391 windows; --seed draws others
    PASS  gatesim      24 of 24 items passed, 1613 s
    PASS  mutants      2 of 2 items passed, 1616 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  faults       5 of 5 items passed, 186 s
    PASS  record       33 of 33 items passed, 0 s
    SIGNOFF PASS cressida_rce_r2: 31 passed; not applicable: lock, antenna, levels

The ``record`` check met all 33 figures of run 27, so the layout is the one
of the sign-off of record: setup at SS +7.6 ps (``east_cmd_ready`` to the
enable of commit control's clock gate ``u_gate_beat_second``), hold at FF
+12.5 ps, the scan shift mode's setup at SS +233.5 ps, clock skew 20.9 ps,
45.12 mW at TT, drop 0.88% on ``VDD`` and 0.80% on ``VSS``, die 38,176 um2,
cell area 8,970.7 um2, wire length 579,609 um and 38,566 cells at the
sign-off's synthesis. Every locked goal passed::

    die_area_um2                 38176 (at most 39000)
    power_mw                     45.121 (at most 45.6)
    ir_drop_pct                  0.88314 (at most 2.11)
    bench_max_flush_cycles       9574 (at most 50000)
    bench_max_host_stall_cycles  345 (at most 2150)

The ``lock`` check was not applicable, since the clone's parent folder held
no locked files. ``signoff lock``, run in the same clone once they were
reachable from it, compared all 13 locked files::

    pass files: 0 of 13 locked files are missing or changed
    pass pending: 0 pending rows are not on the locked list
    LOCK PASS

.. figure:: 28_r2_release.png

   Routed layout of release 2.0 from the release run's build (run 28).

Own checks
----------

The same run's own checks of release 2.0 passed on its routed block:

====================================  ========================================
Check                                 Run 28
====================================  ========================================
Rule counts                           reserved tracks 0, unpadded 0, trunk
                                      off its layers 0
Insertion at core_clk port registers  330.6 ps mean, 324.2 to 340.0 ps (SS)
Spread over all core_clk clock pins   19.7 ps (SS)
SLVT share                            0.0% of 51,210 logic instances
Placed core utilization               63.32%, target 62% within 3 points
Scan shift                            4,265 bits through 64 chains of 117
                                      to 226 flops
Reset check                           no control output unknown after reset
Spare report                          29 clusters, 551 spares, largest
                                      distance 27.47 um
Pin order                             the 1,452 signal pins equal release
                                      1.0's in pin, direction, edge and order
====================================  ========================================

Hand-off
--------

``build/r2/handoff`` holds the routed database, GDS, DEF, LEF abstract,
netlist with the scan chains, Liberty and SPEF at SS, TT and FF, the
constraints of the ``func`` and ``shift`` modes after the clock tree, the
scan chains, the pin order, the rule report and a manifest of 20 files
with their sizes and SHA-256 sums. The manifest names run 27, whose layout
the views were written from. Each Liberty view was written in a layout
session of its own corner, and ``west_rsp_ready``'s setup was corrected in
each as in run 27. The corrected views agree with the flat timing of every
port:

======  ==========  ==========  ===================  ===================
Corner  Setup       Hold        Clock to output max  Clock to output min
======  ==========  ==========  ===================  ===================
SS      +0.87 ps    -0.01 ps    +0.68 ps             -0.64 ps
TT      +0.57 ps    -0.01 ps    +0.86 ps             -0.35 ps
FF      +0.33 ps    -0.01 ps    +0.53 ps             -0.27 ps
======  ==========  ==========  ===================  ===================

Release 2.0's correction asks the writer to agree within 0.2 ps with the
flat timing without arcs between output pins. After the run, the same
correction on this run's SS files with release 1.1's 0.05 ps refused the
view on one arc, which is interpolation in the writer's tables and not a
missing arc::

    correct_abstract: FAULT scan_out[53] clock_to_output_max fall from core_clk: writer 495.48 ps, flat without arcs between outputs 495.61 ps, difference -0.13 ps
    correct_abstract: 1 faults, nothing corrected

With 0.2 ps it wrote a view equal, byte for byte, to the hand-off's SS
Liberty.

The sign-off's ``rebuilt`` check held the committed ``views/rules_r2.rpt``
and ``views/pin_order_r2.csv`` equal to the ones this run built.

DRC draws
---------

The DRC deck drew the same 79 of the 391 windows as run 27. After the run,
six draws with ``signoff run signoff/cressida_rce_r2.toml --only drc --seed
N -j 3``, each with its own output folder, ran on the same build, seeds 2 to
7, one after the other and beside run 30, in 22 to 24 minutes each. Every
draw passed with no violation, and ``scripts/drc_windows.py`` counted the
windows that the seven draws reached::

    build/signoff/release_r2: 79 windows, 79 new, 79 of 391 so far
    build/signoff/drc_r2_seed2: 79 windows, 54 new, 133 of 391 so far
    build/signoff/drc_r2_seed3: 79 windows, 25 new, 158 of 391 so far
    build/signoff/drc_r2_seed4: 79 windows, 16 new, 174 of 391 so far
    build/signoff/drc_r2_seed5: 79 windows, 12 new, 186 of 391 so far
    build/signoff/drc_r2_seed6: 79 windows, 14 new, 200 of 391 so far
    build/signoff/drc_r2_seed7: 79 windows, 7 new, 207 of 391 so far
    DRC_WINDOWS reached 207 of 391 (17 x 23 windows, the die split evenly into at most 10 um)

The other 184 windows were not drawn. Releases 1.0 to 1.3 were signed off
again after this run, in the same clone (run 30).
