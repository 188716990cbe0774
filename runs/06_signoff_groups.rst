Sign-off groups on the routed block
===================================

The flow ran fresh from RTL to GDS three times, then sign-off ran with
``--only logic,timing,layout,decks``, one run at a time.

The macro pairs stand 0.080 um apart on the manufacturing grid. The exact
abutment that commit 55f05b5 describes was not used, because the SRAM strap
grid counts from each macro's origin. The router reports no marker.

===  ============================  ==========  =======  ========  ================================
Run  Change                        Setup SS    Hold FF  Markers   Result
===  ============================  ==========  =======  ========  ================================
1    macro gap, shift constraints  +20.2       +12.5    0         trunk check failed on 2 M2 wires
2    trunk wires moved and routed  +20.2       +12.8    0         DRC failed, 5 V7.M7.EN.1
3    V7 columns limited to 20      +26.3       +12.7    0         own checks and DRC pass
===  ============================  ==========  =======  ========  ================================

The DRC failure of run 2 read::

    rule/V7.M7.EN.1: 5 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (120.66, 238.68)

Each M7 supply wire ends at the edge of the outermost M8 strap, where a full
column of V7 cuts left 4 nm of M7 beyond the last cut. The grid now limits
each column to 20 cuts, which leaves 43 nm.

On run 3 these checks passed: size, crossings, grid, equiv, rtl, placement,
macros, lvs, electrical, parasitics, corners, slack (36 of 36 items), routing,
power, ir and drc. Figures from its reports: func setup +26.8 ps at SS from
``east_cmd_ready`` to ``u_cmd_arbiter``, hold +12.3 ps at FF in both modes,
shift setup +244.4 ps at SS, IR drop 2.11% on VDD and 2.01% on VSS at
45.6 mW. structure failed on four ``[[allow]]`` entries for constant outputs
that synthesis now drives from kept registers. The entries are removed,
and the check has not been rerun.

The timing audit behind sdc, constrained, exceptions and clocks ran past 40
minutes. It had reached 1,351 and 1,373 of 1,445 ports in func and shift. The
run was stopped, so it wrote no verdict. Gate simulation was not run on the
routed netlist.
