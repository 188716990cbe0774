Routed database at 48 lock entries
==================================

The flow ran from RTL to GDS with LOCK_ENTRIES 48, after the macro gap, the
shift-mode constraints of the reset pins and the repair of both modes had
been changed (commits 55f05b5 and 287c880). Times are in ps. Shift mode
figures are at 100 MHz.

=============  ===========  ===  ==============  ==============  ========  ===
Stage          Setup SS     TNS  Hold SS / FF    Shift setup SS  Overflow  DRC
=============  ===========  ===  ==============  ==============  ========  ===
Clock tree     +0.3         0    14.3 / 10.0     +204.5          n/a       n/a
Global route   +12.4        0    0.8 / -2.5      +206.3          0         n/a
(repaired)     +12.4        0    23.0 / 10.3     +206.3          0         n/a
Detailed       +20.8        0    10.0 / 4.3      +213.2          n/a       0
ECO            +20.2        0    30.1 / 12.8     +213.0          n/a       0
=============  ===========  ===  ==============  ==============  ========  ===

The clock tree put the mean insertion of core_clk at its 3,680 port
registers at 353.5 ps at SS and 210.2 ps at FF, and of ring_clk at 360.6 ps
at SS. Its 163 trunk nets were routed on M6 and M7 with none off those
layers. The router reported no marker, and no cell is SLVT. The ECO resized
or added 1,989 cells and rerouted 113 nets.

Causes and fixes
----------------

- The two spacing markers of the first routed database came from a 0.032 um
  gap between back-to-back macros. The macros now abut exactly, and the
  router reports none.
- Global route read -2.5 ps of hold at FF before repair, which the repair at
  global route cleared.
