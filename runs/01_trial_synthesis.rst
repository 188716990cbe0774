Trial synthesis and the lock-table depth
========================================

The first full RTL version (commit 9fab433) was synthesized at the slow corner
with kept registers, clock gates and the port budgets of ``func.sdc``, once
for each lock-table depth that the specification allows.

============  ======  =========  ================================
LOCK_ENTRIES  Cells   Registers  Area, macros included (um2)
============  ======  =========  ================================
16            30,137  11,092     19,544
32            33,733  12,560     20,216 (cells 5,468)
48            37,090  14,028     20,860
============  ======  =========  ================================

Each entry adds about 225 cells. No allowed depth reaches the planned 48,000
cells, so the depth was set to 48, which comes nearest. Logic was not added to
reach the planned size.

With the RTL of commit 8534e08 (48 entries) synthesis gave 38,192 cells, of
which 14,242 are registers, and 21,037.7 um2 with the macros. Its own layout
estimate read the clock as missed by 128 ps with ideal clocks and by 1 ps with
clock trees, on the path from ``east_cmd_ready`` into the command arbiter's
order counter. Placement and repair answer that path (see the placement
records).
