Release 2.1 sign-off of record
==============================

Run 32 signed release 2.1 off from clean clones with ``make signoff-r21
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12``, on eight layout threads and with
an empty ``HOME``. The target builds release 2.0's layout first, since the
frozen table compares release 2.1 with release 2.0's routed DEF.

First attempt
-------------

The first attempt, from a clean clone at commit aa8ddc5, failed one check
in 42 minutes::

    ERROR faults       6 of 7 items passed, 243 s
            error eco1_release10_arbitration: the fault's build failed, which is no catch
    SIGNOFF FAIL cressida_rce_r21 (not signed off): 30 passed; failed: faults; not applicable: antenna, levels, record

Release 1.1's fault leaves the arbitration patch out of the copy, and
``eco/frame_reuse.patch`` was written against the arbitration change, so it
no longer applied (3 of 6 hunks failed in ``rce_cmd_arbiter.sv``) and the
copy was not built. The fault's release 2.1 form,
``tests/faults/r21_release10_arbitration.patch`` (commit eccaa21), makes the
copy without the arbitration patch and without release 2.1's two fixes,
that is release 1.0's RTL with release 1.3's fix and release 2.1's bench.
With ``--only faults`` the bench caught all seven faults, this one by the
read room check of ``test=workload`` (261 read beats outstanding, above
256). Every other check passed, with the figures below.

Sign-off of record
------------------

From a new clean clone at eccaa21 the run took 43 minutes in all and wrote
the record of release 2.1 into ``runs/signoff.csv``::

    PASS  bench        16 of 16 items passed, 223 s
    PASS  slack        36 of 36 items passed, 236 s
    PASS  frozen       4 of 4 items passed, 242 s
    PASS  lvs          7 of 7 items passed, 359 s
    PASS  power        4 of 4 items passed, 929 s
    PASS  ir           2 of 2 items passed, 1252 s
    PASS  drc          3 of 3 items passed, 1310 s
            note: the deck ran on 79 of the die's 391 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1389 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  faults       7 of 7 items passed, 248 s
    N/A   record       31 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cressida_rce_r21: 31 passed; not applicable: antenna, levels, record

Every figure equals the first attempt's. The locked goals and the drop::

    die_area_um2                 38176 (at most 39000)
    power_mw                     45.32 (at most 45.6)
    ir_drop_pct                  0.91686 (at most 2.11)
    bench_max_flush_cycles       9574 (at most 50000)
    bench_max_host_stall_cycles  345 (at most 2150)
    drop/VDD 0.91686 % (at most 2.5), 6.42 mV at _39886_ (2.349, 113.13)
    drop/VSS 0.80571 % (at most 2.5), 5.64 mV at _44051_ (162.594, 89.64)

The worst setup path at SS runs from ``east_cmd_ready`` into the enable of
commit control's clock gate ``u_gate_beat_head`` (+0.63 ps), and the lock
table's gates follow at +1.0 ps, both input paths into clock gate enables,
as in run 31. The mutant draw's survivors are release 2.0's, 11 and 16.

The layout of both clones is byte for byte that of the development build
of run 31 (``6_final.def`` of releases 2.0 and 2.1 compared), and the
README's pictures are drawn from it.

.. figure:: 32_r21_signoff_record.png

   Routed layout of release 2.1 (run 32), scaled to half.

==================================  =================================  ===============================
Figure                              Run 32                             Release 2.0, run 27
==================================  =================================  ===============================
Die                                 38,176 um2 (goal at most 39,000)   38,176 um2
Setup at SS, functional mode        +0.6 ps                            +7.6 ps
Hold at FF                          +11.6 ps                           +12.5 ps
Setup at SS, scan shift mode        +210.8 ps                          +233.5 ps
Clock skew                          26.9 ps                            20.9 ps
Power at TT                         45.32 mW (goal at most 45.6)       45.12 mW
Static drop, VDD and VSS            0.92% and 0.81% (goal 2.11%)       0.88% and 0.80%
Cells at synthesis                  38,667                             38,566
Standard cells placed               52,525                             51,464
Cell area                           9,053.3 um2                        8,970.7 um2
Wire length                         577,253 um                         579,609 um
Router markers, DRC violations      0 and 0                            0 and 0
Longest flush and host stall        9,574 and 345 cycles               9,574 and 345 cycles
Mutants, all and control            28 of 30, 20 of 20                 28 of 30, 20 of 20
Coverage, lines and branches        99.51% and 98.44%                  99.32% and 98.28%
Faults caught                       7 of 7                             5 of 5
==================================  =================================  ===============================

The frozen table counts what changed against release 2.0 inside the block
(10,943 cells added, 9,882 removed, 21,331 resized, 40,970 moved and 59,216
nets routed again), since the layout is new, and no change of a port, a pin
shape, the pin order or the outline. The DRC deck ran on the sign-off's 79
of 391 windows; no other window was drawn for release 2.1.
