# Cressida-RCE

Cressida-RCE is the compressed-memory relocation and compaction engine of a CXL
memory expander controller. It translates host block requests through a 4-way
metadata cache, appends blocks whose compressed size grows, and repacks the live
blocks of sparse 4 KiB frames into fresh frames while host traffic goes on. It
sits between the compression engines on the west and the memory fabric on the
east, with 256-bit buses each way, and is configured through a register ring on
its own clock. This repository holds one block, `cressida_rce`, at full size on
ASAP7 at 1.0 GHz, from RTL to GDS.

![Placed block](doc/layout.png)

The picture shows the final placement without wires (run 16, the released
database): the eight metadata macros in the west half, the staging pair in
the south-east corner, the allocator pair on the north edge, the placed cells
in grey, and the span and count of the pins on each edge.
`doc/layout_routed.png` shows the routed layout of the same run.

**Release 1.0 is signed off.** The sign-off of record (run 16, commit
35813c6, `make signoff` from a clean clone) gave SIGNOFF PASS and wrote
`runs/signoff.csv`. The release run (run 17, commit 58c9a11, `make release`
from a clean clone, with the sign-off's release bars) gave SIGNOFF PASS with 30 checks passed,
the record included, and rebuilt the same DEF and netlist.
The release is tagged `v1.0`, and the commits after 58c9a11 change only
documents and run records. The figures below come from run 16, whose
database run 17 rebuilt. `runs/table.rst` lists every run, and
`doc/integration.rst` describes the hand-off.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C | 1.0 GHz, 30 ps uncertainty, 5% OCV | +32.9 ps WNS, TNS 0 (sign-off) | run 16 |
| Hold at FF | 8 ps uncertainty | +13.1 ps (sign-off; +30.8 ps at SS) | run 16 |
| Scan shift and ring clock | 100 MHz | shift setup +233.3 ps at SS, hold +13.1 ps at FF | run 16 |
| Hit latency, request to DRAM command | at most 5 cycles | 5 | run 16, test=workload |
| Write and read bus latency, edge to edge | at most 4 cycles | 4 and 4 | run 16, test=workload |
| Lookup rate over 64 hits, 3 reads to 1 write | at least 0.95 per cycle | 1.000 | run 16, test=workload |
| Write and read stream | at least 30 bytes per cycle | 31.83 and 31.88 | run 16, test=workload |
| Clock insertion at the port registers, SS | 350 ps within 30 ps | core_clk 341.9 ps (336.3 to 353.1), ring_clk 363.6 ps, `make check-clock` | run 16 |
| Clock skew | at most 80 ps | 29.4 ps spread over all 14,155 core_clk clock pins at SS | run 16 |
| SLVT share of instances | at most 25% | 0%, `make check-vt` | run 16 |
| Outline | 4:3, long edges west and east, 52% at first placement; die at most 44,700 um2 | die 183.924 x 243.000 um (44,694 um2), core 179.604 x 238.680 um, 52.2% planned, 53.61% placed | run 16 |
| Signal layers | M1 to M7, M8 and M9 power only | trunk nets on M6 and M7, no signal above M7 | run 16 |
| Scan | chains of at most 300 flops | 64 chains of 117 to 225 flops, 14,260 flops | run 16 |
| Manufacturability rule counts | 0, 0, 0 | 0, 0, 0 (reserved tracks, unpadded instances, trunk off M6/M7), and 0 abstract shapes on or beside reserved tracks, `views/rules.rpt` | run 16 |
| Router markers | 0 | 0 | run 16 |
| Kit DRC deck | no class beyond a stock block's | pass on 95 of 475 windows; two more draws pass, 180 windows in all | run 16 |
| Static IR drop | 2.5% per rail | VDD 2.11%, VSS 2.01% at 45.6 mW | run 16 |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 in control; seeds 2 and 3: 28 and 27 of 30, 18 and 19 of 20 | run 16 |
| Coverage | 90% of lines and branches | 99.30% of lines, 98.19% of branches | run 16 |
| Cells | about 38,200 planned (corrected after trial synthesis, run 1), at most 76,400 | 37,932 at the sign-off's synthesis, 37,998 at the flow's, LOCK_ENTRIES 48 | run 16 |
| Timing abstract against flat timing | within 5 ps | 2.03 ps at SS, 0.98 at TT, 0.89 at FF | run 16 |

The bench figures come from the workload run of the bench on the RTL (seed
20). The macros have a typical timing view only, so every timing figure that
passes through an SRAM is an estimate with a 10% derate on the macro.

## What is closed and what is open

Closed:

- The RTL of every unit at full size, with the project's own macro models, and
  the self-checking bench with its reference model. The RTL was frozen with
  the content of commit 317e321. Since then it changed only where a failing
  test or a review finding asked: the command arbiter keeps repack reads
  behind older front-end writes (run 15), and the RTL's assertions wait for
  the first reset and check array indexes and the reasoning behind surviving
  mutants. The outline is a flow setting and did not move.
- Both protocol models pass (`make model`, outside CI).
- The cases of both plan reviews and of the review after the freeze (rows 19
  to 34 of the design review) each have a test or run.
- The flow from synthesis to GDS, with scan, is held to the floorplan and
  scan targets, the placed netlist is proved equal to the RTL, and the
  routed database has no router marker.
- The whole sign-off passes from a clean clone (run 16), and the project's
  own checks pass on the same database and refuse their bad inputs.
- The hand-off views: `make handoff` gathers the database, GDS, DEF, LEF
  abstract, timing abstracts at SS, TT and FF, netlist, SPEF, the SDC of
  both modes, the scan chains, the pin order and the rule report, and
  checks the abstracts against the flat timing.
- Every randomized bench run has a seed of its own, and `make seeds` runs
  each with 20 seeds (run 14). The sweep found a data loss in the command
  arbiter, now fixed, and a fault of the bench's model.

Open and listed:

- A flush has no upper bound while host writes keep `east_wdata` busy, and
  a host request can wait over 1,000 cycles while background work runs
  (1,116 cycles in the workload run, seed 1). The interface specification,
  section Known limits, gives the worst cases. A bound needs a change of the
  P0 arbitration. The two flush variants of `make seeds` (relocate and pool
  with `+traffic_flush`) fail on this limit in all 40 of their runs and stay
  in as failing runs, so `make seeds` exits 1.
- A frame takes at most eight blocks, so blocks that average under 32 units
  leave room unused, and a job of eight such blocks gains no frame. Host
  appends held at the pool's reserve then resume only through a refill from
  the free list or through jobs of fewer blocks.
- Mutant survivors whose change cannot reach the ports are answered by RTL
  assertions of the reasoning, checked in simulation and not proved. The
  reset term of each macro wrapper's clock gate and the reset value of
  `first_index` serve no function and are listed for removal by a later
  functional change.
- The equivalence proof takes a read past an array's end as free. The RTL's
  assertions show in every bench run that no such read is used, which rests
  on simulation.
- The final frame count of the bench allows 3 frames outside `POOL_COUNT`,
  so a single counting error can hide there.
- The three DRC draws reached 180 of the die's 475 windows, not all.
- The macros have a typical timing view only, so paths through them, and
  their power, are estimates.

## Using the repository

The test command, which CI runs on every landing:

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage
checks, the bench from random register values, the flow through placement
with the floorplan and scan check and the floorplan's bad inputs, the
equivalence proof of the placed netlist, and the sign-off command's early
check of the placed DEF.

Other targets:

| Target | What it does |
|---|---|
| `make flow-handoff` | RTL to routed database, GDS, LEF, Liberty per corner, netlist, SPEF and picture in `build/flow/pnr` |
| `make handoff` | the checked views for chip integration in `build/handoff`, with a manifest |
| `make checks` | the project's own checks on the routed block: rule counts, clock report, Vt mix, utilization, scan shift, four-state reset check |
| `make checks-refused`, `make handoff-refused`, `make flow-refused`, `make pin-order-refused` | each own check on its bad input from `tests/cases`, which it must refuse |
| `make check-random-start` | bench runs from random register values; `make check-random-start-refused` shows it failing on unguarded assertions |
| `make assertions-refused` | each RTL assertion that checks an array index or a mutant's reasoning, on a copy of the RTL that breaks its rule |
| `make signoff` | the whole flow, the own checks, the hand-off views and the whole sign-off run (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make release` | the same with the sign-off's release bars |
| `make seeds` | every randomized bench run with seeds 1 to 20, outside CI |
| `make model` | the two Murphi protocol models (needs the Debian package `rumur`) |
| `make views-commit` | copies the built pin order and rule report over `views/` after a change that moves them |
| `make readme-picture`, `make congestion-picture` | the pictures in `doc/` and `runs/` (need ImageMagick) |

The project needs these installed tools: the `signoff` command (the project's
sign-off), the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD, Verilator, KLayout with its Python module, Python
3, GNU make, and ImageMagick for the pictures. `build/` should be a link to a
folder outside the checkout.

## Where things are

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | behavioral models of the two SRAM macros |
| `tb/` | the testbench and its reference model |
| `model/` | the Murphi protocol models |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | layout stages and their settings |
| `tools/` | everything that names the four tools |
| `scripts/` | the project's own checks, the hand-off views and the seed runs |
| `views/` | the committed pin order and rule report, generated |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the table of runs and their records |
| `tests/cases/` | bad inputs that the own checks must refuse |
