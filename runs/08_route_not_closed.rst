Route that did not close after the frame limits
===============================================

The RTL of commit 098b9fc (eight blocks a frame, a retire record for every
filled frame) went through the flow from synthesis on four threads
(``make flow-handoff FLOW_THREADS=4``). Synthesis gave 38,189 cells. Timing
held through global route, with +2.5 ps of setup at SS after the repair.

Detailed routing did not close. The router's first call ran its exact solver
on two M2 spacing markers for over fifteen minutes, restarting each time,
and was stopped. With a ten-minute bound on each call, the flow's three
rounds of moving the cells at the markers left one short::

    detailed route: 2 violations left
    detailed route, round 1: 0 cells moved, 161 nets again, 2 violations left
    detailed route, round 2: 1 cells moved, 161 nets again, 2 violations left
    detailed route, round 3: 1 cells moved, 161 nets again, 1 violations left
    [ERROR RCX-0577] 2 faults of the layout; no parasitics are kept.

The markers lay at (155.3, 143.2) um, in a cluster of wide AND-OR gates
(OA332, OA33, AO32) of the east half, where a 5 um bin held 763 cell pins.
The first global routes overflowed by 5,899 tracks on 2,180 gcell edges.

The cause was in global placement. It ran with the option that lets ports
float, although the pin stage fixes every port, and that option also turned
off the placer's timing and routability aims. Slack after global placement
was -971.7 ps, and detailed placement's repairs brought it to +42.8 ps.
Run 9 places with both aims and the ports in place.
