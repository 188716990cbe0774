Placement with timing and routability aims
==========================================

Run 9 repeated run 8 from global placement with the placer's timing and
routability aims on and the fixed ports taking part (commit e22c0ae, four
threads). The first detailed route closed with no marker, and the ECO found
no marker either.

=====================================  ===========  ===========
Figure                                 Run 8        Run 9
=====================================  ===========  ===========
Slack after global placement           -971.7 ps    -16.2 ps
Slack after detailed placement         +42.8 ps     +52.4 ps
Setup SS after the tree                -9.8 ps      +23.2 ps
Setup SS at global route, repaired     +2.5 ps      +35.5 ps
First global route overflow, tracks    5,217        5,899
Router markers                         1            0
Setup SS after the ECO                 n/a          +41.7 ps
Hold FF after the ECO                  n/a          +12.2 ps
=====================================  ===========  ===========

The first global routes still overflow before the router's own rip-up, but
the overflow is spread out, and the routed result has no marker. The ECO
changed 2,005 cells and rerouted 138 nets for hold.

The project's checks passed on this database (``make checks``): rule counts
0, 0 and 0; core_clk insertion at the port registers 335.1 ps (326.6 to
343.0 ps) at SS; spread 23.2 ps over 14,145 clock pins; SLVT 0%;
utilization 53.57%; every chain shifts (4,246 bits through 64 chains); no
control output unknown after reset. ``make equiv`` proved the placed netlist
equal to the RTL. Sign-off ran with ``--only`` on the layout and timing
checks (size, structure, placement, crossings, grid, equiv, macros, rtl,
lvs, electrical, parasitics, corners, slack, routing), and each passed.

A run repeats exactly only at one thread count, and ``make`` runs the flow
on eight. Run 10 therefore rebuilt the flow from synthesis on eight threads
for the whole sign-off.
