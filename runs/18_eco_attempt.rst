Patch of release 1.1 into the routed database
=============================================

Release 1.1 changes the arbitration at P0 and on ``east_cmd``. The first
plan carried the change into the routed database of release 1.0 as a
functional ECO, keeping its placement and clock tree and placing and
routing only the changed logic. No tool computes a functional patch, so the
ECO stages (``make eco-patch`` to ``make eco-patch-final``, scripts in
``eco/``) synthesize the patched copy with the released synthesis, find the
register inputs, macro pins and outputs whose function changed, copy their
fan-in cones into the database with every release net of equal function
reused, and sweep the gates left without a load. Each decision that two
signals are equal rests on a proof, and the patched database is proved
equal to the patched synthesis register by register before placement. New
cells are placed with every start cell locked, the global route is
incremental, the repair adds cells and resizes no start cell, and only the
touched nets are routed again. The run used the final patches of release
1.1 at commit 52cd1e1 and took 8 minutes on 8 threads.

The change alters the function of 2,637 of the 17,063 endpoints. Most are
wide data behind the new selects: the lock table's block values, the replay
store's operations, the ``east_wdata`` register, the front end's beat data
and the write order queue. The patch itself is large, and the repair grows
it further. The reports of the patch, repair and route stages::

    1_patch.rpt   cells_added 3333, cells_removed 2462, registers_added 35, pins_moved 2713, nets_touched 6444
    4_repair.rpt  repaired, global route: SS setup -88.7 tns -9053.9 hold 30.0; FF setup 169.9 tns 0.0 hold 11.5
                  cells_added 1780, cells_resized 1806 (cells of the patch and of the repair itself)
    5_route.rpt   routed: SS setup -59.5 tns -3785.5 hold 32.0; FF setup 179.0 tns 0.0 hold 12.3
                  cells_added 4651, cells_removed 2462, cells_resized 0, cells_moved 0 (against the start)
                  nets_rerouted 8496, route_violations 0

.. table::

   =============================  ==================  =====================
   Figure                         ECO (this run)      Limit of an ECO
   =============================  ==================  =====================
   Cells added                    4,651               about 800
   Cells removed                  2,462
   Start cells resized or moved   0
   Nets rerouted                  8,496
   Setup at SS, both modes        -59.5 ps, TNS       0
                                  -3.8 ns
   Setup at SS, corner view       -39.4 ps            0
   Hold at FF                     +12.3 ps            0
   Router markers                 0                   0
   =============================  ==================  =====================

The failing paths run from ``west_req_units`` to the clock gate enables of
the lock table and from ``east_cmd_ready`` to the arbiter's new counters,
through the patched cones, which the locked start cells leave no room to
restructure. Freeing the 456 start cells on these paths for resizing gained
5 ps, and a second repair on extracted parasitics gained 1 ps for 1,955 hold
buffers. An earlier patch of the same change, before the review's fixes,
also missed (2,743 cells added, 1,516 start cells resized, -41.2 ps).

Decision
--------

The patch is six times the size of an ECO and misses setup, so release 1.1
is placed and routed again by the released flow inside the frozen outline
(``make eco-flow``), as its plan allows in that case. The flow's settings
hold the die, the core, every pin and every macro. The ``[frozen]`` table of
release 1.1 then keeps ports, pins, pin order and outline, not placement and
clock tree. That layout met timing at the flow's own views (+22.5 ps at SS,
run 19 has the sign-off figures).

Not run on the patch's layout: the sign-off, the rule counts, the hand-off
views. Its final netlist was proved equal to the patched RTL.
