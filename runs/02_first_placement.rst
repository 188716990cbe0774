First placement
===============

The flow through placement ran on the first full RTL version at 32 lock
entries, with scan flops swapped in after the floorplan and 64 chains stitched
by location after global placement.

Results
-------

=========================  =======================================
Figure                     Value
=========================  =======================================
Core                       175.82 x 234.36 um, height over width 1.333
Utilization                52.0% planned, 53.4% placed
Instances                  41,272 (3,107 taps, about 4,000 repair cells)
Cell area with taps        7,267 um2
Setup WNS / TNS, SS        +46.3 ps / 0
Scan                       64 chains of 117 to 198 flops, 12,560 flops
SLVT share                 0%
=========================  =======================================

The worst paths after placement, from the placement timing report::

    +46.3 ps  u_frame_alloc.bank_count[0][0] -> held_count[9]    13 cells, a ripple of three full adders
    +47.0 ps  east_cmd_ready (500 ps budget) -> u_cmd_arbiter.order_count     10 gates after the port buffer
    +47.5 ps  u_front.u_commit.u_write_buffer.last_wrote -> wd_in of ways 2 and 0   resolve to SRAM write
    +49.5 ps  u_front.p2_kind / p2_hit -> u_front.p3_table_upper[18..24]    adder chain

Global placement read -1,283 ps before repair, and repair in detailed
placement recovered it to +46.3 ps. The resolve-to-SRAM-write path of the plan
is among the worst four, with 47.5 ps to spare.

Decisions
---------

- The metadata pairs first ended at 89.0 um against a die middle of 90.1 um.
  The two pairs of each row are now placed back to back, since they have no
  pins on those sides, which leaves 85.1 um.
- Timing repair removed some port buffers, so they are now kept, and the
  detailed placement stage fails if a switching port lacks one.

Not checked here: the clock tree, routing and the shift mode's electrical
limits.
