Release 2.0 trials and first layout
===================================

Run 26 built release 2.0 in the development build on six threads
(``make FLOW_THREADS=6 r2-place r2-check r2-flow r2-checks r2-views``,
commits 7b8cb6a to caab7a8) and the two other macro arrangements on four
threads (``make FLOW_THREADS=4 r2-trial-staging_north r2-trial-bank_pairs``).
Release 2.0 is release 1.3's RTL in a die of 169.128 x 225.720 um
(38,176 um2, 14.6% less than 44,694 um2). The floorplan stage gives 61.5%
of the core to synthesized cells, scan growth and macros, against its limit
of 65%.

Arrangements
------------

All three keep the metadata pairs in the west half with pin channels of
7.7 um. ``release10`` is release 1.0's topology. ``staging_north`` puts the
staging pair in the north-east corner, north of the east pins, and moves the
allocator pair to the south edge. ``bank_pairs`` faces bank 0 of two ways
across one channel and bank 1 across the next, so that the address and
write nets of one bank stay in one channel of each row.

.. figure:: 26_r2_trial_placement.png

   Placement of ``release10``, ``staging_north`` and ``bank_pairs``, left to
   right (run 26).

.. figure:: 26_r2_trial_congestion.png

   M6 usage after the rip-up pass of the first global route, from half full
   upward, in the same order (run 26).

.. table:: Placement and first global route, setup at SS in ps

   =====================================  ===============  ================  ===============
   Figure                                 release10        staging_north     bank_pairs
   =====================================  ===============  ================  ===============
   Setup after placement repair           +25.3            +59.0             +26.5
   SLVT after placement                   0%               10.5%             0%
   First routes overflow, tracks on       1,728 on 640     7,494 on 2,889    3,651 on 3,150
   gcell edges
   Routed tracks, share of capacity       18.65%           19.48%            18.84%
   Setup at global route, after repair    -6.4             +1.8              +4.7
   Overflow after the router's rounds     0                0                 0
   =====================================  ===============  ================  ===============

The worst setup endpoints at global route (``release2/worst_paths.tcl``)
are input paths in all three: ``east_cmd_ready`` into the clock gate
enables of commit control and the command arbiter for ``release10``,
``west_req_units`` into the lock table's gates and ``east_cmd_ready`` into
the arbiter for ``bank_pairs``, and the write buffer's match into the
arbiter's read count for ``staging_north``. None runs through the macro
rows. The first routes of ``release10`` overflow where release 1.0's did,
over the south end of way 1 bank 1, where the read data of ways 0 and 1 leave
their channels (run 13). With the staging pair in the north,
``staging_north`` crowds the band's middle and the north channel of way 3,
and needs SLVT already at placement. ``bank_pairs`` crowds both ends of the
fourth macro column, over bank 1 of ways 1 and 3.

``release10`` was chosen. Its first routes overflow least, by less than
half of either trial and by less than a third of release 1.0's 5,899
tracks (run 13), it needs no SLVT at placement, and it keeps the topology
that the floorplan check holds. Its setup at global route is 8 to 11 ps
below the trials', and the router's rounds and the flow's ECO recover it
(below). The channel and the pair gap stay at 7.7 um and 0.072 um, since
the overflow lies over the macros and the router's rounds clear it, as in
run 13.

Pins
----

599 rows of west and east pins need about 57 um at two M4 tracks, and the
band between the macro rows is 49.4 um within the halos. With the odd M6
tracks added, two apart and clear of the M6 supply wires, the columns take
33.6 um: 693 pins on M4 and 493 on M6. ``make r2-pins-refused`` runs the
pin stage with M4 alone on this outline, and the stage stops::

    FLOW-ERROR: west and east pins do not fit between the macro rows at 2 tracks apart on M4: 257 of 275 slots below the middle

The router left no marker at the M6 pins.

Power grid
----------

The first detailed route left 86 spacing markers between the VDD and VSS
straps on M8: at the doubled pitch of 5.12 um, straps of 1.6 um stand
0.96 um apart, and the M8 spacing table asks 1 um beside a strap of 1 um or
more. The straps are now 0.96 um wide, which needs 0.5 um. The route then
closed with one marker left after its first pass, which the second of the
flow's rounds cleared.

The sign-off's power check needs routed nets, and at the first placement it
stops (``extraction found no routed net``), so the first drop map was read
on the first routed database (``signoff run signoff/cressida_rce_r2.toml
--only power,ir``)::

    PASS  power  total 45.12 mW on the run test=workload,seed=20, mode func, corner TT
    PASS  ir     drop/VDD 0.88314 % (at most 2.5), 6.18 mV at input6321 (166.671, 102.33)
                 drop/VSS 0.80457 % (at most 2.5), 5.63 mV at input6319 (166.671, 102.6)

Releases 1.1 to 1.3 dropped 2.11% on ``VDD`` and 2.01% on ``VSS``, most at
the pool macros (run 25), through the landings between the M8 straps and
the macros' M5 straps. With the landings twice as dense, the worst drop is
now at the input buffers of the east edge, and the macros no longer lead.

First layout
------------

A partial sign-off on the routed block (``--only
slack,clocks,electrical,placement,macros,grid,routing,frozen,structure``)
passed every item:

=========================  ===============
Figure                     Run 26
=========================  ===============
Setup, SS                  +7.6 ps
Hold, FF                   +12.5 ps
Setup, shift mode, SS      +233.5 ps
Clock skew                 20.9 ps
Router markers             0
Placed cells               51,464
Cell area                  8,970.7 um2
Wire length                579,609 um
=========================  ===============

The frozen item held the ports and the pin order of release 1.3's routed
DEF, with 15 supply stripes on M9 against 17. The project's clock report
gave a mean insertion of 330.6 ps at the core_clk port registers (324.2 to
340.0 ps) and a spread of 19.7 ps over all 14,190 clock pins. The rule
counts were 0, 0 and 0, the scan shift passed through 64 chains of 117 to
226 flops, and the spare report found 29 clusters of 19 spares, every cell
within 27.47 um of one.

Not run
-------

The drop maps of the two trials were not made, since the sign-off's drop
needs a routed layout and the trials stopped at global route. The
development build ran on six threads. A build of the same commit on the
default of eight threads (``make R2_DIR=build/r2_t8 FLOW_THREADS=8 r2-flow``)
wrote a byte-identical DEF after the ECO stage.
