Release 1.2 sign-off of record: spare cells
============================================

Release 1.2 adds spare cells to release 1.1's routed block. The stage
``eco/spare_cells.tcl`` reads release 1.1's final database, takes the fill
out, places the spare clusters into free sites, ties their inputs, routes
the tie nets and hands the database to the flow's final step, which fills
the rows again and writes the views. This run built it in a clean clone at
commit 021ec00 (``make eco2-checks eco2-views eco2-spare-report
eco2-spare-report-refused``, then ``signoff run
signoff/cressida_rce_eco2.toml --record``), with ``build/`` linked to an
empty folder.

.. image:: 23_eco2_spares.png

The picture shows the routed layout without wires and fill, with the spares
highlighted and each cluster named above it.

Verdict
-------

The builds took 9 minutes and the sign-off 37, in 46 minutes in all.
Release 1.2 passed every check, and wrote its record of 31 figures into
``runs/signoff.csv``::

    PASS  frozen       7 of 7 items passed, 265 s
            note: clock_tree: frozen.except allows 36 changes
    PASS  drc          3 of 3 items passed, 1664 s
            note: the deck ran on 95 of the die's 475 windows; --seed draws others
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       3 of 3 items passed, 87 s
    N/A   record       31 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cressida_rce_eco2: 31 passed; not applicable: antenna, levels, record

Release 1.2 keeps release 1.1's bench, goals and faults, and its RTL, so
the bench figures equal release 1.1's in run 22 (longest flush 9,574
cycles, longest host stall 329), the three faults are caught by the same
runs, and mutants and coverage come out at 28 of 30, 20 of 20, 99.32% of
lines and 98.12% of branches, with the survivors 11 and 16 as before.

Grid and placement
------------------

The first trials ran in the development checkout. A lattice radius of
27 um gave 22 clusters, 0.64% of the cells, too few. The search for free
sites then stepped through the list of row pieces, of which the macros cut
each row into several, so it reached only a few microns up and down, and
the flops and tie cells found no room. With the search bounded by distance
instead, and with a cluster's first cell required to land within half the
radius of its point (else the point lies over a macro and is dropped),
radii of 22, 21, 20 and 19 um gave 34, 36, 37 and 42 clusters. The own spare
report measured the largest distance from the standard-cell area to a
cluster at 32.06, 28.37, 37.21 and 36.67 um: a dropped point leaves its
rows to its neighbors, and at 20 and 19 um the dropped points left rows at
the die's edge farther out. The stage keeps 21 um::

    spares: lattice of 55 centers, radius 21.0 um
    spares: 36 clusters, 540 spares and 72 tie cells; 24 centers without rows near them
    spares: 1.05% of the standard cells of release 1.1
    SPARE REPORT PASSED: 36 clusters, 540 spares, largest distance 28.37 um

The placement check failed on 19 spare flops, whose shapes met wires
on a layer that the flop uses. The flop's data pin and obstructions use M2, and
the free sites that they took lay under M2 wires of release 1.1, which
were routed after its own flops were placed. The stage now runs the check
after placing, moves each spare that it names to the next free place and
keeps the old place taken, which took six rounds (16, 12, 7, 5, 5 and 4
spares). The tie nets then routed with 0 violations, and the final step
counted 0 router markers.

The own report and its bad input::

    make eco2-spare-report-refused
    FAIL: input spare_c00_flop_0/CLK is open
    FAIL: output spare_c00_nand2_0/Y is connected to net _00001_
    spare report: refused as it should be

Figures against release 1.1
---------------------------

.. table::

   ===============================  ==================  ==================
   Figure                           Release 1.1 (19)    Release 1.2 (23)
   ===============================  ==================  ==================
   setup at SS, functional mode     +7.8 ps             +7.2 ps
   hold at FF                       +12.1 ps            +12.1 ps
   setup at SS, scan shift mode     +187.6 ps           +187.6 ps
   placed cells                     51,321              51,933
   cell area                        8,929.7 um2         8,995.8 um2
   wire length                      577,278 um          577,703 um
   leakage at SS                    1.56866 mW          1.56872 mW
   power, bench workload at TT      45.1851 mW          45.1854 mW
   static IR drop, VDD              2.11%               2.11%
   rule counts                      0, 0, 0             0, 0, 0
   router markers                   0                   0
   ===============================  ==================  ==================

The worst setup path is release 1.1's, from ``west_req_units[0]`` into a
clock gate of the lock table, and lost 0.6 ps to the router's rework of
nets beside the tie nets. The spares and tie cells add 66.1 um2 of cells
and 0.06 uW of leakage, and the switching power rises by 0.25 uW in the
sign-off's estimate, which sees the tie nets and the reworked neighbors. The drop did not move at its two decimals.

The frozen check found 612 cells added (540 spares and 72 tie cells), none
moved, removed or resized, and 91 nets with new wires: the 72 tie nets and
19 nets of release 1.1 that the detailed router reworked beside them to
clear its own markers. The plan meant only the tie nets to be routed. The
router has no setting that holds the other wires, so those 19 nets stand as
a listed difference. The clock tree check allowed its 36 changes, the spare
flops, and nothing else.

What was not run
----------------

The kit's DRC deck ran on the sign-off's sample of windows, not on all 475.
The spare flops are not used, so no run joined one to the clock tree.
