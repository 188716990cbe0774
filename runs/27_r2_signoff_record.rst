Release 2.0 sign-off of record
==============================

Run 27 signed release 2.0 off from clean clones with ``make signoff-r2
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12``, on eight layout threads and with
an empty ``HOME``. The target builds releases 1.0 to 1.3 first, since the
frozen table compares release 2.0 with release 1.3's routed DEF. Releases
1.0 to 1.3 had just been signed off again (run 29).

First attempt
-------------

The first attempt, at commit f5021da, failed one check in 45 minutes::

    FAIL  lvs          6 of 7 items passed, 351 s
            fail wells: 3 n-wells reach no tap (fill every row): 2.997,137.3625 um, 87.399,179.4825 um, 44.199,137.3625 um
    SIGNOFF FAIL cressida_rce_r2 (not signed off): 30 passed; failed: lvs; not applicable: antenna, levels, record

The places are spare flops. Row 500 is the last row under the north macros'
halo, and its n-well is shared with row 501 above it, which is cut away
under the macros. The spare stage keeps a site free on each side of a
pin-dense spare with a hard blockage, and fill does not enter a blockage, so
each of these flops kept an n-well of its own with no tap in it. The same
spares elsewhere share their n-well with the row beside them. Release 1.2's
spares sit in a routed layout, whose padding sites the fill closes.

A stage after the ECO (``release2/spare_unblock.tcl``, commit 1c1d780) now
takes the padding blockages off, no cell moves after it, and the final fill
closes the sites. It found 115 blockages beside the 58 pin-dense spares, one
short: the east side of ``spare_c24_aoi22_0`` had none. Its site was free
all the same (the rule check counts no unpadded instance), and why the spare
stage left it without one was not found. The placement and routing stay as they were: the
rule counts stay 0, 0 and 0, with no unpadded instance, and a partial
sign-off of the layout (``--only lvs,routing``) passed both checks.

A second attempt at 1c1d780 stopped when the machine's disk filled up, with
errors in the ``rtl``, ``power`` and ``ir`` checks, and was run again from a
new clean clone at b8895a6, whose build inputs equal 1c1d780's.

Sign-off of record
------------------

From a new clean clone at b8895a6 the run took 48 minutes and wrote the
record of release 2.0 into ``runs/signoff.csv``::

    PASS  lvs          7 of 7 items passed
    PASS  ir           drop/VDD 0.88314 % (at most 2.5), 6.18 mV at input6321 (166.671, 102.33)
                       drop/VSS 0.80457 % (at most 2.5), 5.63 mV at input6319 (166.671, 102.6)
    PASS  power        45.12 mW on the run test=workload,seed=20, mode func, corner TT
    PASS  drc          the deck ran on 79 of the die's 391 windows
    PASS  frozen       ports 0 changes, pin_order 0 changes
    PASS  faults       5 of 5 items passed
    PASS  goals        die_area_um2, power_mw, ir_drop_pct, bench_max_flush_cycles, bench_max_host_stall_cycles among them
    SIGNOFF PASS cressida_rce_r2: 31 passed; not applicable: antenna, levels, record

The layout is byte for byte that of the development build after the
padding stage, and every figure equals the first attempt's.

.. figure:: 27_r2_spares.png

   Routed layout of release 2.0 with its 29 spare clusters marked (run 27).

==================================  ===============================
Figure                              Run 27
==================================  ===============================
Die                                 38,176 um2 (goal at most 39,000)
Setup at SS, functional mode        +7.6 ps
Hold at FF                          +12.5 ps
Setup at SS, scan shift mode        +233.5 ps
Clock skew                          20.9 ps
Power at TT                         45.12 mW (goal at most 45.6)
Static drop, VDD and VSS            0.88% and 0.80% (goal 2.11%)
Cells at synthesis                  38,566
Standard cells placed               51,464
Cell area                           8,970.7 um2
Wire length                         579,609 um
Router markers, DRC violations      0 and 0
Longest flush and host stall        9,574 and 345 cycles
Mutants, all and control            28 of 30, 20 of 20
Coverage, lines and branches        99.32% and 98.28%
==================================  ===============================

The worst setup path at SS runs from ``east_cmd_ready`` into the clock gate
enables of commit control, as at global route (run 26). The mutant
survivors are release 1.3's, 11 and 16 of the default draw.

Not run
-------

The DRC deck drew 79 of the 391 windows. Seeds 2 to 4 on run 26's
placement and routing, whose fill differs only in the 115 padding sites,
reached 174 windows with this draw, all clean. The hand-off views are
built by the release run (run 28).
