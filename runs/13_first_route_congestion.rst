First global route congestion
=============================

Run 13 rebuilt the flow from synthesis on four threads with the die and core
fixed in the flow settings (commit 3397576, ``make flow-check flow-handoff
FLOW_THREADS=4``), and ran the ECO again with its new step counts (commit
695ab78). The final DEF, netlist, constraints, abstract, timing views and
parasitics are byte for byte those of the main branch's build on eight
threads, and the GDS differs only in its time stamps. The routed figures are
therefore those of runs 9 to 12. ``make flow-refused`` added 6,000 flops to
the netlist, and the floorplan stopped at 57.3% of the fixed core, over its
limit of 55%.

Where the first routes overflow
-------------------------------

The router's first routes overflow by 5,899 tracks on 2,180 gcell edges. Its
rip-up pass leaves 1 track on one M4 edge at the pins of way 1 bank 1
(67.8, 13.7 um), and its first extra round clears that. The router gives the
first routes only as a total, so ``make congestion-picture`` routes in a
session that ends after the rip-up pass and draws the usage of each M6 gcell
over the layout. Usage counts the reserved tracks and the supply landings,
about 2 of the 9 M6 tracks in a gcell.

.. figure:: 13_first_route_congestion.png

   M6 usage after the router's rip-up pass, from half full upward (run 13).

Routing one class of nets alone, or all but that class, from the same
database (``CONGESTION_ONLY``, ``CONGESTION_WITHOUT``) shows whose first
routes overflow:

=====================================================  ==================
Nets routed                                            First routes
                                                       overflow, tracks
                                                       on edges
=====================================================  ==================
All 47,897                                             5,899 on 2,180
All but the 1,950 nets of macro pins                   14 on 12
The 1,950 nets of macro pins alone                     3,371 on 1,645
The 606 macro input nets alone                         2,499 on 619
The 512 read data nets of ways 0 and 1 alone           975 on 975
All but the 1,452 port nets                            5,883 on 2,239
All but the 938 clock nets                             5,752 on 2,143
All, reserved M6 and M7 tracks left open               3,990 on 1,029
=====================================================  ==================

The overflow comes from wires that cross the macros. A macro takes M1 to M4,
so a wire that crosses it from west to east has M6 alone, and a quarter of
its tracks are reserved. Most write data and address nets reach two, four
or eight banks, and their routes join pins in neighboring pin channels
across the macros. After the rip-up they still take a quarter to a third of
the free M6 tracks over the write data pins. The read data of ways 0
and 1 leave the channels at the south end of the macros, where the read pins
lie, and run east over way 1 to the way select cells (AO32) at x 87 to 96 um.
After the rip-up these are the only gcells outside the macros that stay full:
1,297 M6 gcells over the south end of way 1 bank 1, from x 67.8 to 84.9 um
and y 4.6 to 33.6 um (the red area). Without the reserved tracks the first
routes overflow by a third less. The bus band and the clock trunks play no
part. Cell padding plays none either, because no cell stands under the
overflow.

No fix is needed. The router's own rip-up clears the overflow, and its
detours cost little:

===============================  ===========  ===========  ==============
Figure                           Rip-up       Flow         Reserved
                                 pass only    (one extra   tracks open
                                              round)
===============================  ===========  ===========  ==============
Overflow after routing, tracks   1            0            0
Setup SS, ps                     +35.5        +35.5        +36.7
Wire length, um                  691,087      692,271      688,317
Slack through the read data of   n/a          +271.3       +295.7
ways 0 and 1, ps
Router markers, final            n/a          0            n/a
===============================  ===========  ===========  ==============

The worst setup path at global route runs in the frame allocator
(``bank_count`` to ``held_count``), not through the macros. The paths
through the read data of ways 0 and 1 keep 271 to 293 ps of slack, 25 ps less
than with the tracks open. The reserved tracks are a rule of the
specification, so the last column is a comparison only.

What the ECO changes
--------------------

The ECO's report now counts the cells that each repair adds or resizes::

    routed: SS setup 41.7 tns 0.0 hold 10.8; FF setup 249.0 tns 0.0 hold 4.5; ...
    after the ECO: SS setup 41.7 tns 0.0 hold 35.0; FF setup 249.0 tns 0.0 hold 12.2; ...
    changed_cells 2005
    changed_cells_design 0
    changed_cells_setup 0
    changed_cells_hold 2005

===============================  ===========  ===========================
Repair                           Cells        Kind
===============================  ===========  ===========================
Slew, capacitance and fanout     0
Setup                            0
Hold, new buffers                1,907        1,895 BUFx2 and 12 BUFx4,
                                              RVT
Hold, resized cells              98           91 hold buffers of the
                                              route stage, 4 slew and 3
                                              setup buffers
===============================  ===========  ===========================

Every change is hold repair at FF. The global route estimated +10.2 ps of
hold there, and the extracted wires gave +4.5 ps, under the repair's margin
of 10 ps. The resized cells are buffers only (91 from BUFx2 to BUFx4, 6 from
BUFx3 to BUFx2, one from BUFx3 to BUFx4).

Not checked
-----------

The map of the first routes themselves was not drawn, since the router
reports them only as a total, and the picture shows the usage after the
rip-up pass. The router's total for the first routes has no split by
layer. Timing of the runs that route one class of nets is not comparable and
is not given. The sign-off was not run again, since the database is
unchanged.
