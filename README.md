# Cressida-RCE

Cressida-RCE is the compressed-memory relocation and compaction engine of a CXL
memory expander controller. It translates host block requests through a 4-way
metadata cache, appends blocks whose compressed size grows, and repacks the live
blocks of sparse 4 KiB frames into fresh frames while host traffic goes on. It
sits between the compression engines on the west and the memory fabric on the
east, with 256-bit buses each way, and is configured through a register ring on
its own clock. This repository holds one block, `cressida_rce`, at full size on
ASAP7 at 1.0 GHz, from RTL to GDS, in six releases.

![Placed block](doc/layout.png)

The picture shows the final placement of release 2.1 without wires (run 32):
the eight metadata macros in the west half, the staging pair in the south-east
corner, the allocator pair on the north edge, the placed cells in grey, and the
span and count of the pins on each edge. `doc/layout_routed.png` shows the
routed layout of the same run.

## Releases

| Release | Commit | Sign-off | What it is |
|---|---|---|---|
| 1.0 | 58c9a11 | SIGNOFF PASS (run 16 at 35813c6, release run 17 at 58c9a11), and again in runs 19 and 20 | first release |
| 1.1 | 15702f7 | SIGNOFF PASS with the release bars in run 22, `make release` from a fresh clone at 15702f7 (record of run 19 at 75bcb31 met) | bounds the flush time and the host stall, changes the arbitration at P0 and on `east_cmd` |
| 1.2 | 5af2d63 | SIGNOFF PASS with the release bars in run 25, `make release-spares` from a fresh clone at 5af2d63 (record of run 23 at 021ec00 met) | release 1.1 with 540 spare cells in 36 clusters |
| 1.3 | 5af2d63 | SIGNOFF PASS with the release bars in run 25, the same run (record of run 24 at 6c8dab2 met) | `STATUS.no_refill` and `ID` 0x52434502, made in metal and vias alone on release 1.2's spares |
| 2.0 | 17e1be4 | SIGNOFF PASS with the release bars in run 28, `make release-r2` from a fresh clone at 17e1be4 (record of run 27 at b8895a6 met) | release 1.3's function laid out anew in a die of 38,176 um2, 14.6% smaller |
| 2.1 | cc6cbf6 | SIGNOFF PASS with the release bars in run 33, `make release-r21` from a fresh clone at cc6cbf6 (record of run 32 at eccaa21 met) | release 2.0 with two faults of the function mended, laid out again in release 2.0's die, pins and outline, and a hand-off whose functional constraints equal the signed-off mode |

Releases 1.0 to 1.3 were signed off again with `make signoff` and `make
signoff-spares` from a clean clone at d90949a (run 29), after the flow's
shared scripts changed for release 2.0, and again at release 2.0's release
commit 17e1be4, in run 28's fresh clone (run 30). All four passed both times
and met their records in `runs/signoff.csv`. After release 2.1 changed the
final layout step and the hand-off, which every release shares, releases
1.0 to 2.0 were signed off again with `make signoff-r2`, `make signoff` and
`make signoff-spares` from a clean clone at 36630e8 (run 35): all five gave
SIGNOFF PASS and met their records.

Release 1.1's host stall goal is the bound that the specification derives
(section Host stall bound), 2,150 cycles at the conditions with a flush
sweep running, and not the first aim of 256 cycles. Run 21 at ba66765
passed with that goal before the last bench cases and the pipeline model of
release 1.1 were added. The layout of release 1.1 is the same in runs 19,
21 and 22. The commits after 15702f7 add releases 1.2 and 1.3, and change
none of release 1.1's sources, flow or sign-off configuration, but for the
form of the abstract correction rules in its make include.

Release 1.1 is built from the released sources with the patches in `eco/`
applied to a copy, so `make` still builds release 1.0 from the same checkout.
A patch of the change into the routed database of release 1.0 came to 4,651
new cells and missed setup by 59.5 ps (run 18), so release 1.1 was placed and
routed again by the released flow inside the frozen outline. Its sign-off
checks that its ports, pins, pin order and outline equal those of release
1.0.

## Release 2.1

Release 2.1 mends three faults of release 2.0, the first two shared by
releases 1.0 to 2.0:

- A host read that resolved against a relocated block's old location could
  wait in the command queue, for read room or behind a miss chain, while
  the job finished. The source frame went back to the pool and was drained
  into, and the read returned another block's data. A finished job's source
  frame is now pushed only once every host read that waited in the queue at
  the job's last release has loaded on `east_cmd` (`eco/frame_reuse.patch`).
- A flush start in the cycle in which a flush step was admitted counted the
  old sweep's step in the new sweep, so a later squash skipped a location
  whose dirty word was never written back, or `flush_busy` fell early. The
  new sweep now waits for that step too (`eco/flush_restart.patch`).
- The hand-off's `cressida_rce_func.sdc` was written with the repairs' free
  scan enable, with no case analysis on `scan_en` and a setup false path
  from it. The final layout step now reads the functional mode as the
  sign-off does, and every hand-off compares its functional constraints
  with `constraints/func.sdc` on the routed block (`func_sdc.rpt`) and
  stops when they differ.

`make r21-source` writes release 2.1's copy: release 2.0's, then the two
RTL patches and the bench patch `eco/reuse_bench.patch`. The bench gains
`reuse_reads` and `flush_restart`, which fail on release 2.0's RTL and pass
on release 2.1's. The sign-off allows twelve bench runs, so each new test
runs after an existing one in the same run, with a planned core reset
between them (`+test=relocate +seed=10 +then=reuse_reads` and
`+test=flush_writes +seed=9 +then=flush_restart +rounds=8`). The change
adds a counter per job slot and reaches the arbiter, the repack path and
the flush control, beyond the spares, so release 2.1 is laid out again by
release 2.0's flow and settings (`make r21-flow`), with a stage after the
detailed route (`release2/route_fix.tcl`) that closed the one short that
the route stage left (run 31). Its die, outline, macros, pins and pin order
are release 2.0's, and its sign-off holds ports, pin shapes, pin order and
outline equal to release 2.0's routed layout. Every `r2-` target has an
`r21-` twin.

The figures of release 2.1 come from its sign-off of record, run 32, at
commit eccaa21, and those of release 2.0 from run 27.

| Figure | Release 2.1 (run 32) | Release 2.0 (run 27) |
|---|---|---|
| Die | 169.128 x 225.720 um, 38,176 um2 (goal at most 39,000) | the same |
| Cells at synthesis | 38,667 | 38,566 |
| Standard cells placed | 52,525 | 51,464 |
| Cell area | 9,053.3 um2 | 8,970.7 um2 |
| Utilization, the sign-off's figure | 65.4% | 65.2% |
| Wire length | 577,253 um | 579,609 um |
| Setup at SS, functional mode | +0.6 ps, `east_cmd_ready` into commit control's clock gate | +7.6 ps |
| Hold at FF | +11.6 ps | +12.5 ps |
| Setup at SS, scan shift mode | +210.8 ps | +233.5 ps |
| Insertion at the core_clk port registers, SS (project's clock report) | 332.5 ps (320.6 to 343.4) | 330.6 ps (324.2 to 340.0) |
| Clock skew (sign-off) | 26.9 ps | 20.9 ps |
| Power at TT with the bench's workload (goal at most 45.6 mW) | 45.32 mW | 45.12 mW |
| Static drop, VDD and VSS (goal at most 2.11%; VSS share 2.01%) | 0.92% and 0.81% | 0.88% and 0.80% |
| Rule counts | 0, 0, 0 (`views/rules_r21.rpt`) | 0, 0, 0 |
| Router markers | 0 | 0 |
| Kit DRC deck | no violation in 79 of 391 windows | no violation in 79 of 391 windows |
| Longest flush and host stall in the sign-off bench | 9,574 and 345 cycles | 9,574 and 345 cycles |
| Lookup rate, write and read streams | 1.000, 31.87 and 31.85 bytes per cycle | the same |
| Mutants, all and control; coverage of lines and branches | 28/30, 20/20; 99.51%, 98.44% | 28/30, 20/20; 99.32%, 98.28% |
| Faults caught | 7 of 7 (releases 1.1's three and 1.3's two through release 2.1's copy, and the copy without each fix) | 5 of 5 |
| Bench runs | 12, with 36.7 s of simulation together (the sign-off asks under 40 s) | 12 |
| Timing abstract against flat timing (within 5 ps) | 1.05 ps at SS, 0.85 at TT, 0.59 at FF, after the correction of `west_rsp_ready`'s setup (`make release-r21`, run 33) | 0.87, 0.86, 0.53 ps (run 28) |

## Release 2.0

Release 2.0 carries release 1.3's function, with `LOCK_ENTRIES` at 48 and
no function cut, synthesized, placed and routed anew in a die of
169.128 x 225.720 um (38,176 um2), 14.6% smaller than the 44,694 um2 of
releases 1.0 to 1.3. Its ports, registers, `ID` (0x52434502), pin list and
pin order (edge and order along it) are release 1.3's, and only pin
positions and layers change for the controller top.

`make r2-source` writes release 2.0's own copy of the sources and its
design description: release 1.0's sources with the patches of releases 1.1
and 1.3. No RTL change was needed for timing, so no register moved and the
sign-off lists none under `[[retimed]]`. The layout runs the released flow's
stages with the settings of `release2/settings.tcl` over the released ones,
the macro script `release2/macros.tcl`, and a spare stage
(`release2/spares.tcl`) between the power grid and the rules, so that
releases 1.0 to 1.3 still build from the same checkout.

- Outline: core 164.808 x 221.400 um, long edges west and east, 61.5% of it
  for cells, scan growth and macros by the floorplan's own figure (limit
  65%). The metadata pairs still end in the west half, with pin channels of
  7.7 um.
- Arrangement: release 1.0's topology, chosen over two others at placement
  and global route for the least overflow of the first routes (run 26:
  1,728 tracks against 7,494 with the staging pair in the north-east corner
  and 3,651 with the banks of two ways facing each other).
- Pins: the 599 rows of west and east pins need 57 um on M4 alone and the
  band between the macro rows holds 49.4 um, so they take M4 and the odd,
  unreserved M6 tracks, two tracks apart on each (33.6 um). The pin stage
  stops instead of falling to one track (`make r2-pins-refused`).
  `views/pin_order_r2.csv` is release 2.0's pin order and
  `views/pin_changes_r2.csv` lists each pin's old and new layer and place;
  `make r2-pin-order` holds the order equal to release 1.0's.
- Power grid: the M6 and M7 landings and the M8 straps (0.96 um) stand twice
  as dense, where releases 1.1 to 1.3 dropped most, at the macros.
- Spares: 29 clusters of 19 spares, placed and fixed before the cells at
  release 1.2's reach, with 4 NAND2, 3 NOR2 and 3 inverters each where
  release 1.3's fix found them short. Scan stitching and the chain check
  leave out the tied spare flops by name. A stage after the ECO
  (`release2/spare_unblock.tcl`) takes the spares' padding blockages off, so
  that the fill closes their n-wells. `make r2-spare-report` and `make
  r2-spare-edits` run on release 2.0.

The figures of release 2.0 come from its sign-off of record, run 27, at
commit b8895a6 unless a row names another run, and those of release 1.3
from its sign-off of record, run 24, which run 29 met again.

| Figure | Release 2.0 (run 27) | Release 1.3 (run 24) |
|---|---|---|
| Die | 169.128 x 225.720 um, 38,176 um2 (goal at most 39,000) | 183.924 x 243.000 um, 44,694 um2 |
| Core | 164.808 x 221.400 um, 36,488 um2 | 179.604 x 238.680 um, 42,868 um2 |
| Utilization: the floorplan's own figure, the placed core (`make r2-checks`), the sign-off's figure | 61.5%, 63.3%, 65.2% | 52.4% and 53.8% (release 1.1's placement, runs 29 and 19), 55.6% |
| Cells at synthesis | 38,566 | 38,566 |
| Standard cells in the layout, taps and fill aside | 51,464 | 51,933 |
| of which hold buffers | 5,811 | 6,290 |
| of which spares and tie cells | 551 and 58 in 29 clusters | 540 and 72 in 36 clusters |
| Cell area | 8,970.7 um2 | 8,995.8 um2 |
| Wire length | 579,609 um | 578,870 um |
| Setup at SS, functional mode | +7.6 ps | +7.4 ps |
| Hold at FF | +12.5 ps | +12.1 ps |
| Setup at SS, scan shift mode | +233.5 ps | +46.0 ps |
| Insertion at the core_clk port registers, SS (project's clock report) | 330.6 ps (324.2 to 340.0) | 351.9 ps (341.5 to 362.5), release 1.1's tree (run 19) |
| Clock skew (sign-off) | 20.9 ps | 22.4 ps |
| Power at TT with the bench's workload (goal at most 45.6 mW) | 45.12 mW | 45.19 mW |
| Static drop, VDD and VSS (goal at most 2.11%; VSS share 2.01%) | 0.88% and 0.80% | 2.11% and 2.01% |
| Rule counts | 0, 0, 0 (`views/rules_r2.rpt`) | 0, 0, 0 |
| Router markers | 0 | 0 |
| Kit DRC deck | no violation in 79 of 391 windows; 207 of 391 over the sign-off's draw and six more with seeds 2 to 7 on the released layout (run 28) | 95 of 475 windows |
| Longest flush and host stall in the sign-off bench | 9,574 and 345 cycles | 9,574 and 345 cycles |
| Mutants, all and control; coverage of lines and branches | 28/30, 20/20; 99.32%, 98.28% | 28/30, 20/20; 99.32%, 98.28% |
| Faults caught | 5 of 5 (releases 1.1's three and 1.3's two, built through release 2.0's copy) | 2 of 2 |
| Timing abstract against flat timing (within 5 ps) | 0.87 ps at SS, 0.86 at TT, 0.53 at FF, after the correction of `west_rsp_ready`'s setup (`make release-r2`, run 28) | within 1.31 ps at SS (run 25) |

## Releases 1.2 and 1.3

Both are built from the same checkout as releases 1.0 and 1.1. The figures
below come from the sign-offs of record, runs 23 and 24, and run 25 measured
the same layouts again at 5af2d63. The commits of release 2.0 changed the
flow's shared scripts and the spare edit writer, and runs 29 and 30 signed
both releases off again, run 30 at 17e1be4.

Release 1.2 gives the block spare cells, so that a later fix needs only new
metal and via masks. A scripted stage (`eco/spare_cells.tcl`) places 36
clusters of 15 spares on a staggered grid into free sites of release 1.1's
routed database, ties their inputs through each cluster's tie cells, routes
only the tie nets and fills the rows again. No cell of release 1.1 moves,
and the sign-off holds release 1.1's ports, pins, pin order, outline,
placement and clock tree, with the tied spare flops as the only new clock
pins. `make eco2-spare-report` lists the clusters and the spares by type,
measures the largest distance from the standard-cell area to a cluster
(28.37 um, limit 30), and fails on any spare input that is not tied or
output that is connected.

Release 1.3 adds `STATUS` bit 4, `no_refill`, which reads 1 while the
allocator holds no frame above its repack reserve, runs no refill, and
cannot start one, and reads `ID` as 0x52434502. The RTL change is a patch
(`eco/no_refill.patch`) with its bench patch. `eco/spare_edits.py` writes
the change onto named spares from release 1.2's netlist and the new RTL's
synthesized netlist, one connection a line (`eco/no_refill_edits.txt`), and
`eco/metal_fix.tcl` reconnects them and routes only the touched nets. The
sign-off holds every cell of release 1.2, fill included, and its clock tree,
and proves the final netlist equal to the new RTL's synthesis.

| Figure | Release 1.1 (run 19) | Release 1.2 (run 23) | Release 1.3 (run 24) |
|---|---|---|---|
| Setup at SS, functional mode | +7.8 ps | +7.2 ps | +7.4 ps |
| Hold at FF | +12.1 ps | +12.1 ps | +12.1 ps |
| Setup at SS, scan shift mode | +187.6 ps | +187.6 ps | +46.0 ps |
| Standard cells in the layout (taps and fill aside) | 51,321 | 51,933 (540 spares, 72 tie cells) | 51,933, none added, moved or resized; 34 spares in use |
| Nets routed anew against the start | n/a | 91 (72 tie nets, 19 reworked by the router) | 74 (72 touched by the edits, 2 reworked by the router) |
| Power at TT with the bench's workload | 45.19 mW | 45.19 mW | 45.19 mW |
| Static IR drop, VDD | 2.11% | 2.11% | 2.11% |
| Rule counts | 0, 0, 0 | 0, 0, 0 (`views/rules_eco2.rpt`) | 0, 0, 0 (`views/rules_eco3.rpt`) |
| Longest flush and host stall in the sign-off bench (goals 50,000 and 2,150 cycles) | 9,574 and 329 (run 22) | 9,574 and 329 | 9,574 and 345 |
| Mutants caught, all and in control logic; coverage of lines and branches | 28/30, 20/20; 99.32%, 98.12% (run 22) | 28/30, 20/20; 99.32%, 98.12% | 28/30, 20/20; 99.32%, 98.28% |
| Faults of the sign-off caught | 3 of 3 (run 22) | 3 of 3 (release 1.1's) | 2 of 2 (copy without the fix, bit without the low mark) |

## Targets and results of release 1.1

The figures come from run 19, the sign-off of record of release 1.1 from a
clean clone at commit 75bcb31, whose layout runs 21 and 22 built and
measured again, unless a row names another run. Release 1.0's figures of
run 16 are beside them.

| Target | Specification | Release 1.1 (run 19) | Release 1.0 (run 16) |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C | 1.0 GHz, 30 ps uncertainty, 5% OCV | +7.8 ps WNS, TNS 0 | +32.9 ps |
| Hold at FF | 8 ps uncertainty | +12.1 ps (+33.7 ps at SS) | +13.1 ps |
| Scan shift and ring clock | 100 MHz | shift setup +187.6 ps at SS | +233.3 ps |
| Flush, `CONTROL` write to `flush_busy` at 0, under the conditions of the specification | at most 50,000 cycles (release 1.1) | derived 38,458; longest 9,574 in the sign-off bench (run 22), 12,547 over seeds 1 to 20 (run 22) | unbounded, over 200,000 (run 14) |
| `west_req_ready` low while `west_req_valid` is 1, under the same conditions | the derived bound, 2,150 cycles during a flush and 1,841 otherwise (release 1.1; first aim 256) | longest 329 in the sign-off bench (run 22), 414 over seeds 1 to 20 (run 22) | 1,116 (run 14) |
| Hit latency, request to DRAM command | at most 5 cycles | 5 | 5 |
| Write and read bus latency, edge to edge | at most 4 cycles | 4 and 4 | 4 and 4 |
| Lookup rate over 64 hits, 3 reads to 1 write | at least 0.95 per cycle | 1.000 | 1.000 |
| Write and read stream | at least 30 bytes per cycle | 31.87 and 31.85 | 31.83 and 31.88 |
| Clock insertion at the port registers, SS | 350 ps within 30 ps | core_clk 351.9 ps (341.5 to 362.5), ring_clk 365.5 ps, `make eco-checks` | 341.9 ps |
| Clock skew | at most 80 ps | 23.5 ps spread over all 14,190 core_clk clock pins at SS | 29.4 ps |
| SLVT share of instances | at most 25% | 0% | 0% |
| Outline | die at most 44,700 um2, frozen at release 1.0 | die 183.924 x 243.000 um (44,694 um2), unchanged with ports, pins and pin order (`frozen` check); 53.77% placed | 53.61% placed |
| Signal layers | M1 to M7, M8 and M9 power only | trunk nets on M6 and M7, no signal above M7 | same |
| Scan | chains of at most 300 flops | 64 chains of 117 to 226 flops, 14,295 flops | 64 chains, 14,260 flops |
| Manufacturability rule counts | 0, 0, 0 | 0, 0, 0 and 0 abstract shapes on or beside reserved tracks, `views/rules_eco1.rpt` | 0, 0, 0 and 0 |
| Router markers | 0 | 0 | 0 |
| Kit DRC deck | no class beyond a stock block's | pass on 95 of 475 windows; eight draws (run 20) reached 241 of 475, with no violation | pass, 180 of 475 windows in three draws |
| Static IR drop | 2.5% per rail | VDD 2.11%, VSS 2.01% at 45.2 mW | 2.11%, 2.01% at 45.6 mW |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 (run 22); seed 2: 28 of 30, 18 of 20 (run 22's notes); seed 3: 27 of 30, 18 of 20 (run 19's notes) | 28 of 30, 20 of 20 |
| Coverage | 90% of lines and branches | 99.32% of lines, 98.12% of branches | 99.30%, 98.19% |
| Cells | at most 76,400 | 38,952 at the sign-off's synthesis | 37,998 |
| Timing abstract against flat timing | within 5 ps | 1.31 ps at SS, 0.93 at TT, 0.78 at FF, after the correction of two inputs' setup | 2.03, 0.98, 0.89 ps |

The bench figures come from the bench's 12 runs on the RTL. The macros have a
typical timing view only, so every timing figure that passes through an SRAM
is an estimate with a 10% derate on the macro, and their power is an
estimate too.

## What is closed and what is open

Closed in release 2.1:

- Release 2.1 is signed off: `make release-r21` from a fresh clone at
  cc6cbf6 gave SIGNOFF PASS with the release bars and its hand-off (run 33),
  after its sign-off of record from a clean clone at eccaa21 (run 32), each
  with every locked goal met.
- A host read that waits in the command queue while its block's relocation
  finishes returns the block as written, also when the source frame is
  reused at once: the frame is pushed only after every host read queued at
  the job's last release is on `east_cmd`. The bench's `reuse_reads`
  (a directed case and 24 random rounds) fails on release 2.0's RTL in 20
  of 20 seeds and passes on release 2.1's in 20 of 20 (run 31).
- A flush started again in the cycle in which a step is admitted visits
  every location: the bench's `flush_restart`, with the fabric taking a
  write beat every sixth cycle around the second start, fails on release
  2.0's RTL in 20 of 20 seeds by the sweep assertion, and in 20 of 20 by its
  own check of the write-backs with the assertion removed, and passes on
  release 2.1's in 20 of 20 (run 31).
- The workload's throughput and latency and the longest flush and host
  stall of the sign-off bench are those of release 2.0 (run 32).
- Every hand-off now holds `scan_en` and `test_mode` at 0 in
  `cressida_rce_func.sdc`, as the signed-off functional mode does, and
  stops unless its functional constraints equal `constraints/func.sdc` as
  the timer reads both on the routed block (`func_sdc.rpt`; `make
  handoff-sdc-refused` shows a copy with the scan enable freed refused).
- Release 2.1's pins, pin order, outline and macros are release 2.0's, and
  its sign-off holds ports, pin shapes, pin order and outline equal to
  release 2.0's routed layout (`frozen`, run 32).
- Seven faults are caught by the bench through release 2.1's copy: the five
  of releases 1.1 and 1.3 and the copy without each fix (run 32).
- Release 2.1's commits changed scripts that every release shares: the
  final layout step now reads the functional constraints as the sign-off
  does, and every hand-off compares them. Releases 1.0 to 2.0 were signed
  off again after the change, from a clean clone at 36630e8: each gave
  SIGNOFF PASS and met its record (run 35).
- Eleven statements of the interface specification and the specification
  were made exact against the RTL: what a ring response carries, the dirty
  bit of a written-back word, `STATUS` bit 1, the block lengths of the
  lookup rate, lane bits 31:25 of the free list, the first append after a
  reset, writes of `FREE_COUNT`, the stale marking of a locked write,
  `LOG_MASK`, blocks listed once in a job, and the ring's read data
  register during a core reset.
- Three more statements were made exact: a descriptor read outstanding
  when `CONTROL.repack` falls still goes out and its job runs; the lookup
  rate holds for bursts whose 48 reads total at most 320 beats, which
  `make r21-lookup-bursts` judges over 1,600 drawn bursts (run 34, all 737
  within the bound at 1.000; `make r21-lookup-bursts-refused` sees a read
  room of 192 refused); a finished job's source frame waits for the host
  reads in the command queue at its last release, not for those in the
  replay store.

Closed in release 2.0:

- Release 2.0 is signed off: `make release-r2` from a fresh clone at
  17e1be4 gave SIGNOFF PASS with the release bars and its hand-off (run 28),
  after its sign-off of record from a clean clone at b8895a6 (run 27), each
  with every locked goal met.
- The die is 38,176 um2, 14.6% below the 44,694 um2 of releases 1.0 to 1.3
  and within the goal of 39,000 um2, with `LOCK_ENTRIES` at 48 and release
  1.3's function, bench, goals and faults (run 27).
- Power at TT is 45.12 mW, within the 45.6 mW that the integration notes
  give the controller top, and the static drop is 0.88% on `VDD` and 0.80% on
  `VSS`, within the block's shares of 2.11% and 2.01%, after the M6 and M7
  landings and the M8 straps were doubled where releases 1.1 to 1.3 dropped
  most, at the macros (runs 26 and 27).
- Three macro arrangements were judged at placement and global route, each
  with its picture, congestion map and worst paths, and release 1.0's
  topology was chosen for the least overflow of the first routes (run 26).
- The west and east pins keep release 1.0's edges and order on M4 and M6,
  two tracks apart on each, the pin stage stops rather than fall to one
  track (`make r2-pins-refused`), and the router left no marker at the pins.
  Release 2.0's pin order and the list of moved pins are views of their own.
- Spares are placed and fixed before the cells at release 1.2's reach (27.47
  um at most), with more NAND2, NOR2 and inverters, and scan stitching and
  the chain check leave out the tied spare flops by name. The spare report
  and the spare edit writer run on release 2.0, and the writer shares its
  netlist evaluator with `eco/cones.py`. Running it on release 2.0 found a
  fault in how it read the mapper's constants, now fixed.
- Clock insertion at the core_clk port registers is 330.6 ps mean (324.2
  to 340.0 ps), within 350 ps and 30 ps, and skew 20.9 ps; setup +7.6 ps at
  SS, hold +12.5 ps at FF, shift +233.5 ps, SLVT 0%, rule counts 0, 0, 0,
  no router marker, and the kit's DRC deck clean in every window drawn
  (run 27).
- Releases 1.0 to 1.3 passed their whole sign-offs again with `make signoff`
  and `make signoff-spares` from a clean clone at d90949a (run 29) and at
  release 2.0's release commit 17e1be4 (run 30), each meeting its record.
- The README and the records of runs 23 and 24 now say that the sign-off
  measures power at TT.

Closed in releases 1.2 and 1.3:

- Releases 1.2 and 1.3 are signed off: `make release-spares` from a fresh
  clone at 5af2d63 gave SIGNOFF PASS for both with the release bars (run 25),
  after their sign-offs of record from clean clones (run 23 at 021ec00 and
  run 24 at 6c8dab2).
- Release 1.2 carries 540 spares in 36 clusters (1.05% of release 1.1's
  cells), no point of the standard-cell area farther than 28.37 um from a
  cluster, with every spare input tied in its cluster and every output open
  (`make eco2-spare-report`, which refuses a copy with an untied input and
  a connected output). AOI22 and flop spares keep a free site on each side,
  no spare sits beside a pin-dense cell of release 1.1, and the rule counts
  stay 0, 0, 0 (run 23).
- No cell of release 1.1 moved, and the clock tree check allows the 36
  tied spare flops and nothing else (run 23).
- The fix of release 1.3 is made in metal and vias alone on 34 spares of 6
  clusters: no cell of release 1.2 is added, removed, moved or resized,
  fill included, and the final netlist is proved equal to the new RTL's
  synthesis (run 24). The edits are written from the two netlists by
  `eco/spare_edits.py`, and `make eco3-edits` holds them equal to the
  committed file.
- The bench of release 1.3 reads `STATUS` while the pool and free list are
  emptied and refilled, with `POOL_MARKS.low` at 0 and frames left in the
  free list, and in a hold behind a held spill with `FREE_COUNT` from 1 to
  15. It judges a read only when its model's condition holds from request
  to response, prints the count, and fails a case that judges none. The
  copy without the fix and a bit that ignores the low mark both fail it
  (faults of run 24).

Closed in release 1.1:

- Release 1.1 is signed off: `make release` from a fresh clone at 15702f7
  gave SIGNOFF PASS for both releases with the release bars (run 22).
- A flush ends within 50,000 cycles under the stated conditions, saturating
  host writes included. The specification derives the bound (38,458 cycles at
  the conditions) from a share of P0 counted in turns and steps, and the
  bench holds every flush to 50,000 and to the formula. The runs
  `flush_writes` and `miss_reads` fail on release 1.0's RTL and pass on
  release 1.1's, and `make eco-seeds` passes all 220 runs (run 22).
- The host stall bound is the derived one, 2,150 cycles with a flush sweep
  running and 1,841 otherwise. The first aim of 256 cycles cannot hold with
  release 1.0's lookup rate of 0.95 when the fabric returns reads in any
  order, because a fill can wait behind about 300 outstanding read beats.
  The specification shows the failing case and what would lower the bound.
- The host write backlog, the read room, the miss chain hold, the order of
  the engine's own commands, the single drain piece and the flush steps
  between two host reads are checked at the ports, and a watchdog fails a
  run that stops.
- The bench counts every stall and flush that the bounds cover, directed
  cases and misses included, and prints those outside the conditions under
  figures of their own, held to the specification's formulas.
- A review of the design found a deadlock between the miss chain hold and
  the log queue, replayed reads ahead of a later fill, squashed flush steps
  paying the share and a wrong interface text, and the bench found repack
  beats missing from the formulas. All are fixed, with design review rows
  35 to 45 and tests. A directed case of `miss_reads` reaches the deadlock's
  state in four rounds, and stops a copy without the fix. The pipeline
  model of release 1.1 finds the deadlock without the fix
  (`make model-first-design`) and passes with it.
- Three faults of release 1.1's sign-off are caught by the bench: the RTL
  of release 1.0, a relocation turn that buys sixteen steps, and the chain
  hold without its lift (run 22).
- Seed 2's mutant 11 (`own_first` in the arbiter) is caught by a case that
  brings queued write-backs to the head while a descriptor read has waited
  16 cycles.
- Release 1.0 is untouched: `make flow-handoff` and `make handoff` rebuild
  it from the same checkout, and it passed its sign-off again in runs 19,
  21 and 22.
- Release 1.1's layout keeps release 1.0's outline, ports, pins, pin order
  and macro places, and its abstracts, corrected where the layout tool's
  writer skips arcs between output pins, agree with the flat timing.

Open and listed:

- Setup at SS of release 2.1 has 0.6 ps of margin, on `east_cmd_ready`
  into commit control's clock gate, with the lock table's gates next at
  1.0 ps (run 32). The lock table's gates are clocked 88 ps before the mean
  arrival at the port registers that the input budget counts from, and the
  global route missed by 63.8 ps before the ECO stage's repair (run 31).
- The route stage of release 2.1 counted two wires of a trunk net below M6
  and M7 that the route fix stage, on the saved database, did not find; the
  rule checker counts none on the final DEF. Why the counts differ was not
  found (run 31).
- `flush_restart` catches a skipped location, not a `flush_busy` that falls
  a few cycles before the last write-back, which a `STATUS` read over the
  ring cannot time. It lands a start in the failing cycle about once in six
  rounds, and runs 8 rounds in the sign-off bench.
- The reference model lets a read taken before its commit record reaches
  `east_cmd` address the old location, a little looser than "taken before
  the commit entered P0".
- The hand-off's constraint comparison leaves out the name of the register
  that the port budgets refer to, which depends on the parasitics of the
  session that reads them, and compares its presence only.
- The DRC deck ran on 79 of release 2.1's 391 windows in the sign-off; the
  other windows were not drawn for release 2.1.
- The sign-off's `lookup_rate` is measured on the workload run's burst of
  seed 20, whose 48 reads total 348 beats, above the 320 for which the
  specification states the rate. It gave 1.000 (runs 32 and 34), but 173 of
  the 863 drawn bursts above 320 beats, from 341 beats, gave less than 0.95
  (run 34). The bench, shared by every release, was not changed.

- The pool count's compare with the low mark in `no_refill` comes from the
  comparator that starts a refill, behind the pool count's adder, which the
  plan meant the bit to stay off. The fix taps its strongest driver, and
  setup at SS is +7.4 ps (run 24), against +7.2 ps for release 1.2.
- The new bit's crossing from the ring node's address register to bit 4 of
  the read data has 46.0 ps of its 1,000 ps bound left in the scan
  shift mode (run 24), against 187.6 ps for the worst shift path of
  releases 1.1 and 1.2.
- The detailed router reworked 19 nets of release 1.1 beside the tie nets
  of release 1.2, and 2 beside the 72 touched nets of release 1.3,
  where the plan meant only those nets to be routed. The router has no
  setting that holds the other wires.
- No fix has used a spare flop, so joining one to the clock tree is
  untried, in releases 1.2, 1.3 and 2.0.
- The drop map was read on the first routed layout, not at the first
  placement, since the sign-off's power check needs routed nets. The two
  other arrangements, which stopped at global route, have no drop map.
- The release run's `lock` check was not applicable, since the clone's
  parent folder held no locked files; `signoff lock` in the same clone, once
  they were reachable, passed all 13 (run 28).
- The spare stage left one of the 116 padding blockages out (east of
  `spare_c24_aoi22_0`), for a cause not found; that site stayed free.
- The DRC deck ran on 79 of release 2.0's 391 windows in the sign-off, and
  on 207 over seven draws on the released layout, all clean (run 28); 184
  windows were not drawn.
- Release 2.0's abstract correction asks the timing model writer to agree
  with the flat timing without arcs between output pins within 0.2 ps,
  where release 1.1's asks 0.05 ps: the writer differs by 0.13 ps at
  `scan_out[53]` at SS by interpolation alone (run 28).

- The host stall bound of release 1.1, 2,150 cycles, is far above the first
  aim of 256 cycles, by the product decision above. The bench's longest
  stall is 414 cycles over 20 seeds.
- The patch into the routed database of release 1.0 was too large for an
  ECO (4,651 cells, setup -59.5 ps, run 18), so release 1.1 was placed and
  routed again inside the frozen outline. Its placement and clock tree
  differ from release 1.0's.
- Setup at SS of release 1.1 has 7.8 ps of margin, on a path from
  `west_req_units[0]` through the new admission logic.
- The check of the steps after a relocation turn bounds the steps between
  two host reads (23), because the ports do not show when a relocation
  operation enters. It fails a relocation turn that buys sixteen steps or
  more, but one of thirteen to fifteen can pass. Too few steps after a
  relocation turn, and a relocation turn after another, are not checked.
- The case for own commands first tries queued write-backs against a
  waiting descriptor read only, not fills, log records, an own command on
  an empty queue, or waiting live block reads, drain writes and allocator
  commands.
- The deadlock case reaches its state only while the fabric holds
  `east_wdata`, outside the bounds' conditions, and the bench infers the
  state at the ports from the specification's queue depths.
- The pipeline model of release 1.1 leaves out the repack and allocator
  commands, the read room, the write order and write data queues, the
  backlog, response credits, the flush sweep and more than two writes or
  commits in flight (specification, section Protocol models). The bounds
  rest on the bench.
- Survivors of the mutant draws: 11 and 16 of the default draw, and 16, 23,
  90 and 94 of seed 2 (run 22's notes); seed 3 was not drawn again.
- The eight DRC draws of release 1.1 reached 241 of the die's 475 windows,
  not all (run 20). Each draw took 21 to 24 minutes on 4 threads, and the
  last one added 8 new windows.
- From release 1.0 and still open: the eight-block frame limit, survivors of
  earlier draws answered by assertions checked in simulation, the
  equivalence proof taking reads past an array's end as free, and macro
  timing and power as estimates.

## Using the repository

The test command, which CI runs on every landing:

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage
checks on release 1.0 and on the copies of releases 1.1, 1.3 and 2.1
(release 1.2 has release 1.1's RTL and bench, and release 2.0 release 1.3's),
the bench from random register values, release 2.1's flow through placement
with the floorplan and scan check, the floorplan's and the pin stage's bad
inputs, the equivalence proof of release 2.1's placed netlist, and the
sign-off command's early check of its placed DEF. `bash .ci/run` passed from
a clean clone at f7520ff with an empty `HOME` in 17 minutes 57 seconds, with
the default 8 sign-off jobs and 8 layout threads and the machine to itself,
and at cc6cbf6 in 18 minutes 12 seconds beside release 2.1's release run
(run 33). At 21e8a48,
which ran release 2.0's copy where release 2.1's now runs, it took 22
minutes 13 seconds with the machine to itself.

Other targets:

| Target | What it does |
|---|---|
| `make flow-handoff` | RTL to routed database, GDS, LEF, Liberty per corner, netlist, SPEF and picture in `build/flow/pnr` |
| `make handoff` | the checked views for chip integration in `build/handoff`, with a manifest |
| `make checks` | the project's own checks on the routed block: rule counts, clock report, Vt mix, utilization, scan shift, four-state reset check |
| `make checks-refused`, `make handoff-refused`, `make flow-refused`, `make pin-order-refused` | each own check on its bad input from `tests/cases`, which it must refuse |
| `make check-random-start` | bench runs from random register values; `make check-random-start-refused` shows it failing on unguarded assertions |
| `make assertions-refused` | each RTL assertion that checks an array index or a mutant's reasoning, on a copy of the RTL that breaks its rule |
| `make signoff` | both releases' flows, own checks and views, then the whole sign-off of release 1.0 and of release 1.1 (`SIGNOFF_FLAGS=--record` renews release 1.1's record in `runs/signoff.csv`) |
| `make release` | the same with the sign-off's release bars and both hand-offs |
| `make eco-source` | the patched copy of release 1.1 in `build/eco/src`, from `eco/arbitration.patch` and `eco/bench.patch` |
| `make eco-flow`, `make eco-checks`, `make eco-views`, `make eco-handoff`, `make eco-equiv` | release 1.1's layout in `build/eco/flow/pnr`, its own checks, rule report and pin order, its hand-off with corrected abstracts in `build/eco/handoff`, and its equivalence proof |
| `make eco-pin-order-refused`, `make eco-abstract-refused`, `make eco-checks-refused` | release 1.1's own checks on their bad inputs |
| `make eco-seeds` | every randomized run of release 1.1's bench with seeds 1 to 20 |
| `make eco2-flow`, `make eco2-checks`, `make eco2-views`, `make eco2-handoff` | release 1.2: the spare stage on release 1.1's routed block in `build/eco2/flow/pnr`, its own checks, rule report and pin order, and its hand-off in `build/eco2/handoff` |
| `make eco2-spare-report`, `make eco2-spare-report-refused` | the spare report of release 1.2 (clusters, spares by type, largest distance to a cluster, untied inputs and connected outputs), and the same on its bad input |
| `make eco3-source`, `make eco3-synth` | release 1.3's patched copy in `build/eco3/src` and its synthesized netlist, the reference of the metal-only fix |
| `make eco3-edits`, `make eco3-edits-commit` | the spare edits written from release 1.2's netlist and the reference, held equal to `eco/no_refill_edits.txt` |
| `make eco3-flow`, `make eco3-checks`, `make eco3-views`, `make eco3-handoff`, `make eco3-equiv` | release 1.3: the metal-only stage on release 1.2's routed block in `build/eco3/flow/pnr`, its checks, views, hand-off and equivalence proof against the reference |
| `make eco3-seeds` | every randomized run of release 1.3's bench with seeds 1 to 20 |
| `make signoff-spares`, `make release-spares` | the whole sign-off of releases 1.2 and 1.3 (`SIGNOFF_FLAGS=--record` renews their records), and the same with the release bars and their hand-offs. `make signoff` and `make release` cover releases 1.0 and 1.1 only: each sign-off takes about 45 minutes (run 23), so all four in one target would pass three hours |
| `make r2-source`, `make r2-flow` | release 2.0's own copy in `build/r2/src`, and its layout from synthesis to GDS in `build/r2/flow/pnr` |
| `make r2-check`, `make r2-refused`, `make r2-pins-refused` | release 2.0's floorplan and scan check on the placed design, the floorplan's bad inputs, and the pin stage with M4 alone, which must stop |
| `make r2-trial-staging_north`, `make r2-trial-bank_pairs` | the two other macro arrangements of run 26, through the first global route with their pictures |
| `make r2-checks`, `make r2-views`, `make r2-views-commit`, `make r2-handoff`, `make r2-equiv` | release 2.0's own checks, rule report and pin order (held to release 1.0's order), the copy of both and of the list of moved pins into `views/`, its hand-off with corrected abstracts in `build/r2/handoff`, and its equivalence proof |
| `make r2-pin-order-refused`, `make r2-spare-report-refused` | the pin order comparison and the spare report on their bad inputs |
| `make r2-spare-report`, `make r2-spare-edits` | the spare report of release 2.0, and the spare edit writer on it, against its own synthesis and against release 1.2's RTL |
| `make signoff-r2`, `make release-r2` | the whole sign-off of release 2.0 (`SIGNOFF_FLAGS=--record` renews its record), and the same with the release bars and its hand-off; both build release 1.3's layout first, which the frozen table compares with |
| `make r21-source`, `make r21-flow`, `make r21-checks`, `make r21-views`, `make r21-views-commit`, `make r21-handoff`, `make r21-equiv`, `make r21-spare-report`, `make r21-seeds` | release 2.1: each `r2-` target with release 2.1's copy, layout (with the route fix stage), views and run name, in `build/r21` |
| `make r21-lookup-bursts`, `make r21-lookup-bursts-refused` | release 2.1's lookup rate over 1,600 bursts drawn like the workload run's, by read beats, which fails if a burst of at most 320 read beats falls below 0.95; and the same with a read room of 192 read beats, which it must refuse. Outside the sign-off and CI |
| `make signoff-r21`, `make release-r21` | the whole sign-off of release 2.1 (`SIGNOFF_FLAGS=--record` renews its record), and the same with the release bars and its hand-off; both build release 2.0's layout first, which the frozen table compares with |
| `make handoff-sdc-refused` | the hand-off's comparison of the functional constraints on a copy with the scan enable freed, which it must refuse (also part of `make handoff-refused`) |
| `make eco-patch` to `make eco-patch-final` | the patch into release 1.0's routed database of run 18, kept for the record outside every release's build and CI; it ran at commit 52cd1e1 |
| `make seeds` | every randomized bench run of release 1.0 with seeds 1 to 20, outside CI |
| `make model` | the three Murphi protocol models, release 1.1's pipeline model included (needs the Debian package `rumur`) |
| `make model-first-design` | release 1.1's pipeline model without the lift of the chain hold, which must stop |
| `make views-commit` | copies the built pin order and rule report over `views/` after a change that moves them |
| `make readme-picture`, `make congestion-picture` | the pictures in `doc/` and `runs/` (need ImageMagick) |

The project needs these installed tools: the `signoff` command (the project's
sign-off), the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD, Verilator, KLayout with its Python module, Python
3 with NumPy, GNU make, Yosys with ABC and the Z3 solver for the spare edits of
releases 1.3 and 2.0, and ImageMagick for the pictures. `build/` should be a link to a
folder outside the checkout.

## Where things are

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL of release 1.0, one module per file |
| `sim/` | behavioral models of the two SRAM macros |
| `tb/` | the testbench of release 1.0 and its reference model |
| `model/` | the Murphi protocol models |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | layout stages and their settings |
| `tools/` | everything that names the four tools |
| `scripts/` | the project's own checks, the hand-off views and the seed runs |
| `views/` | the committed pin orders of releases 1.0, 2.0 and 2.1, the pins that releases 2.0 and 2.1 move, and the rule reports of each release, generated |
| `release2/` | release 2.0: its make include, settings, macro script with the arrangements of the trials, spare stage and the trials' worst path report; release 2.1: its make include and the route fix stage |
| `eco/` | releases 1.1 to 1.3 and 2.1: the patches of the RTL and the bench of releases 1.1, 1.3 and 2.1, their make includes, the abstract correction, the patch scripts of run 18, the spare stage and picture of release 1.2, and the edit writer, edits and metal-only stage of release 1.3 |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the table of runs and their records |
| `tests/cases/` | bad inputs that the own checks must refuse, and the bad RTL copies that the faults apply |
| `tests/probes/` | the bench probe of the lookup bursts, applied only by `make r21-lookup-bursts` |
| `tests/faults/` | the faults of the sign-offs: for release 1.1 the copy without the arbitration patch, a relocation turn that buys sixteen steps, and the chain hold without its lift; for release 1.3 the copy without the fix and a bit that ignores the low mark; for release 2.1 the copy without each fix, and release 1.1's first fault made through release 2.1's copy |
