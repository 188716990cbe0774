First routed database
=====================

The clock tree, routing, ECO and final stages ran for the first time on the
placed database of 32 lock entries, then again from RTL in one make call. All
times are in ps.

==============  ===========  =========  ============  ========  ===  ==========
Stage           Setup SS     TNS SS     Hold SS / FF  Overflow  DRC  Area (um2)
==============  ===========  =========  ============  ========  ===  ==========
Placement       +24.2        0          n/a           n/a       n/a  22,132
Clock tree      -16.3        -65.5      12.4 / 10.0   n/a       n/a  22,520
Global route    -2.1, +3.4   0          22.4 / 10.1   0         n/a  22,677
Detailed route  +13.9        0          12.9 / 7.3    n/a       2    n/a
ECO             +13.9        0          32.2 / 12.3   n/a       2    n/a
Final           n/a          n/a        n/a           n/a       2    22,812
==============  ===========  =========  ============  ========  ===  ==========

Global routing used 14.6% of the routing resources. The tightest spot was
116% of its capacity over 1.5% of the die. The final block has 46,048 cells
and 12 macros at 55% utilization. The own checks passed: no rule break, mean
insertion 338.1 ps at the port registers of core_clk (326 to 348) at SS, no
SLVT cell, and every chain shifted.

Causes and fixes
----------------

- The first tree reported ``Latency 143.0 - 286.0 ps, skew 143.1 ps``. The
  tree builder spends skew on timing unless it is bounded. It is now bounded
  to 50 ps, after which it reported a skew of 18.8 ps.
- The rule checker found 49 shapes of trunk nets off M6 and M7, 4 um of them
  on M4. The router counts a clock gate's clock pin as a register pin, so the
  layer setting for clock nets did not reach the trunk. The trunk nets now get
  their layers net by net, and the checker found none.
- A short on M2 at a nine-pin cell stopped extraction. The route stage now
  moves such a cell one site and routes again.
- With ``scan_en`` free in the repair sessions, setup after the tree read
  -1,627 ps over 12,271 endpoints. Setup from ``scan_en`` is now cut in the
  repair sessions only, with the reason written there, and the shift mode
  times it at 100 MHz.
- Two router markers stayed: ``Metal Spacing`` on M4 between
  ``u_way0_bank1`` and ``u_way1_bank0`` (and ways 2 and 3). The back-to-back
  macros were 0.032 um apart, which leaves two full-area M4 obstructions
  closer than the 0.072 um rule.

Sign-off timing on this database (``--only timing``) gave in func +26.4 ps
setup at SS and +11.8 ps hold at FF, and in shift a setup miss of 4,282 ps at
SS from ``core_rst_n`` to the ring node's core-reset synchronizer, where the
shift mode's 4.5 ns input budget meets the 1 ns bound between the clocks.
Shift hold missed by about 15 ps at the reset synchronizers' first stages.
