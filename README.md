# Cressida-RCE

Cressida-RCE is the compressed-memory relocation and compaction engine of a CXL
memory expander controller. It translates host block requests through a 4-way
metadata cache, appends blocks whose compressed size grows, and repacks the live
blocks of sparse 4 KiB frames into fresh frames while host traffic goes on. It
sits between the compression engines on the west and the memory fabric on the
east, with 256-bit buses each way, and is configured through a register ring on
its own clock. This repository holds one block, `cressida_rce`, at full size on
ASAP7 at 1.0 GHz, from RTL to GDS.

![Routed layout](doc/layout.png)

The picture shows the routed block (run 4): eight metadata macros in the west
half, the staging pair in the south-east corner, the allocator pair on the north
edge, and the bus pins on the west and east edges.

**The block is not signed off.** No run has yet given SIGNOFF PASS. The tables
below say what is met and what is open. Layout figures come from commit 55f05b5
(runs 4 and 5) and the commit after 7d87a01 (run 6) and bench figures from commits 9de49bb and a8fa1b5; `runs/table.rst` lists
the runs.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C | 1.0 GHz, 30 ps uncertainty, 5% OCV | +20.6 ps WNS, TNS 0 (sign-off timing reports, run stopped before its verdict) | run 5 |
| Hold at FF | 8 ps uncertainty | +12.4 ps (sign-off timing reports) | run 5 |
| Scan shift and ring clock | 100 MHz | shift setup +223.9 ps at SS, hold +12.4 ps at FF | run 5 |
| Hit latency, request to DRAM command | at most 5 cycles | 5 | run 5, test=workload |
| Write and read bus latency, edge to edge | at most 4 cycles | 4 and 4 | run 5, test=workload |
| Lookup rate over 64 hits, 3 reads to 1 write | at least 0.95 per cycle | 1.000 | run 5, test=workload |
| Write and read stream | at least 30 bytes per cycle | 31.87 and 31.86 | run 5, test=workload |
| Clock insertion at the port registers, SS | 350 ps within 30 ps | core_clk 336.6 ps (326.3 to 349.6), ring_clk 365.2 ps, `make check-clock` | run 4 |
| Clock skew | at most 80 ps | 23.7 ps spread over all 14,137 core_clk clock pins at SS | run 4 |
| SLVT share of instances | at most 25% | 0% of 48,808 logic instances, `make check-vt` | run 4 |
| Outline | 4:3, long edges west and east, 52% at first placement | 179.6 x 238.7 um core, 52.2% planned, 53.65% placed | run 4 |
| Signal layers | M1 to M7, M8 and M9 power only | trunk nets on M6 and M7, no signal above M7 | run 4 |
| Scan | chains of at most 300 flops | 64 chains, 14,242 flops | run 4 |
| Manufacturability rule counts | 0, 0, 0 | 0, 0, 0 (reserved tracks, unpadded instances, trunk off M6/M7), `make check-rules` | run 4 |
| Router markers | 0 | 0 | run 4 |
| Kit DRC deck | no class beyond a stock block's | pass (95 of 475 windows) | run 6 |
| Static IR drop | 2.5% per rail | VDD 2.11%, VSS 2.01% at 45.6 mW | run 6 |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, control bar met | run 5 |
| Coverage | 90% of lines and branches | 99.26% of lines, 98.79% of branches | run 5 |
| Cells | about 48,000 | 38,192 at synthesis with LOCK_ENTRIES 48 | run 1 |

The bench figures come from the workload run of the bench on the RTL. The
macros have a typical timing view only, so every timing figure that passes
through an SRAM is an estimate with a 10% derate on the macro.

## What is closed and what is open

Closed:

- The RTL of every unit at full size, with the project's own macro models, and
  the self-checking bench with its reference model.
- Both protocol models pass (`make model`, outside CI).
- The flow from synthesis through placement, with scan, is held to the
  floorplan and scan targets, and the placed netlist is proved equal to the RTL.
- The flow reaches a routed database and GDS with no router marker.

Open (each open sign-off item stands in `signoff/pending` with its figure):

- The whole sign-off has not run to a verdict. In run 6 every check that
  finished passed (size, crossings, grid, equiv, rtl, placement, macros, lvs,
  electrical, parasitics, corners, slack, routing, power, ir, drc), but the
  timing audit behind sdc, constrained, exceptions and clocks ran past 40
  minutes and the run was stopped. Those four pass in the early run on the
  placed DEF. Gate simulation has not run on the routed netlist.
- structure failed in run 6 on four allowed constant outputs that are no
  longer constant; the entries are removed and the check is not yet rerun.
- A flush under heavy host traffic and random back-pressure takes 18,000 to
  over 60,000 cycles. The specification sets no bound, and the bench waits up
  to 200,000 cycles. This is a weakness of the flush sweep's priority.
- RTL freeze is not declared yet: the whole sign-off has not given its
  verdict, and its DRC and gate simulation findings may still call for RTL or
  flow changes.
- The equivalence proof treats an unknown value of the RTL as free, because
  three reads index six-entry arrays with three-bit indexes
  (`rce_commit.sv`, `rce_replay_store.sv`).
- The cell count is below the planned 48,000 at the largest lock-table depth
  that the specification allows. No logic was added to reach the size.

## Using the repository

The test command, which CI runs on every landing:

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, the flow
through placement with the floorplan and scan check, the equivalence proof of
the placed netlist, and the sign-off command's early check of the placed DEF.

Other targets:

| Target | What it does |
|---|---|
| `make flow-handoff` | RTL to routed database, GDS, LEF, Liberty per corner, netlist, SPEF and picture in `build/flow/pnr` |
| `make checks` | the project's own checks on the routed block: rule counts, clock report, Vt mix, utilization, scan shift, four-state reset check |
| `make checks-refused` | each own check on its bad input from `tests/cases`, which it must refuse |
| `make signoff` | the whole flow, the own checks and the whole sign-off run |
| `make model` | the two Murphi protocol models (needs the Debian package `rumur`) |
| `make pin-order` | the pin order for the controller top, from the final DEF |

The project needs these installed tools: the `signoff` command (the project's
sign-off), the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD, Verilator, KLayout with its Python module, Python
3 and GNU make. `build/` should be a link to a folder outside the checkout.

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
| `scripts/` | the project's own checks and the pin order |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the table of runs and their records |
| `tests/cases/` | bad inputs that the own checks must refuse |
