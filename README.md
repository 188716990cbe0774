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

The picture shows the routed block (runs 10 to 12): eight metadata macros in the
west half, the staging pair in the south-east corner, the allocator pair on the
north edge, and the bus pins on the west and east edges.

**The block is signed off.** The whole sign-off of commit bd46011 (run 12,
`signoff run signoff/cressida_rce.toml` on the database that `make
flow-handoff` builds) gave SIGNOFF PASS, with its figures held to those that
run 10 recorded in `runs/signoff.csv`. The project's own checks pass on the
same database. Sign-off figures below come from run 12, and those of the
project's checks from run 9, which built identical DEF and netlist files.
Later commits change only documents and run records. `runs/table.rst` lists
the runs.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C | 1.0 GHz, 30 ps uncertainty, 5% OCV | +47.1 ps WNS, TNS 0 (sign-off) | run 12 |
| Hold at FF | 8 ps uncertainty | +11.8 ps (sign-off; +34.9 ps at SS) | run 12 |
| Scan shift and ring clock | 100 MHz | shift setup +211.1 ps at SS, hold +11.8 ps at FF | run 12 |
| Hit latency, request to DRAM command | at most 5 cycles | 5 | run 12, test=workload |
| Write and read bus latency, edge to edge | at most 4 cycles | 4 and 4 | run 12, test=workload |
| Lookup rate over 64 hits, 3 reads to 1 write | at least 0.95 per cycle | 1.000 | run 12, test=workload |
| Write and read stream | at least 30 bytes per cycle | 31.87 and 31.86 | run 12, test=workload |
| Clock insertion at the port registers, SS | 350 ps within 30 ps | core_clk 335.1 ps (326.6 to 343.0), ring_clk 365.6 ps, `make check-clock` | run 9 |
| Clock skew | at most 80 ps | 23.2 ps spread over all 14,145 core_clk clock pins at SS | run 9 |
| SLVT share of instances | at most 25% | 0%, `make check-vt` | run 9 |
| Outline | 4:3, long edges west and east, 52% at first placement | 179.6 x 238.7 um core, 52.2% planned, 53.57% placed | run 9 |
| Signal layers | M1 to M7, M8 and M9 power only | trunk nets on M6 and M7, no signal above M7 | run 9 |
| Scan | chains of at most 300 flops | 64 chains of 117 to 225 flops, 14,250 flops | run 9 |
| Manufacturability rule counts | 0, 0, 0 | 0, 0, 0 (reserved tracks, unpadded instances, trunk off M6/M7), `make check-rules` | run 9 |
| Router markers | 0 | 0 | run 9 |
| Kit DRC deck | no class beyond a stock block's | pass (95 of 475 windows) | run 12 |
| Static IR drop | 2.5% per rail | VDD 2.11%, VSS 2.01% at 45.7 mW | run 12 |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 in control | run 12 |
| Coverage | 90% of lines and branches | 99.07% of lines, 98.63% of branches | run 12 |
| Cells | about 48,000 | 38,189 at synthesis with LOCK_ENTRIES 48 | run 9 |

Runs 9 and 10 built the same database, from the RTL frozen with the content
of commit 317e321: the flow on four and on eight threads gave identical DEF
and netlist files. The bench figures come from the workload run of the bench
on the RTL. The macros have a typical timing view only, so every timing
figure that passes through an SRAM is an estimate with a 10% derate on the
macro.

## What is closed and what is open

Closed:

- The RTL of every unit at full size, with the project's own macro models, and
  the self-checking bench with its reference model. The RTL is frozen with the
  content of commit 317e321, and the specification gives its outline.
- Both protocol models pass (`make model`, outside CI).
- The six cases of the second plan review (rows 19 to 24 of the design
  review) each have a directed test that passes. The append frame and a
  staging frame now take at most eight blocks, and every frame that takes
  blocks gets a retire record in the freed-space log.
- The flow from synthesis through placement, with scan, is held to the
  floorplan and scan targets, and the placed netlist is proved equal to the RTL.
- The flow reaches a routed database and GDS with no router marker, and the
  project's own checks pass on it.
- The whole sign-off passes (run 12): 29 checks pass, record included, and
  frozen, antenna, rebuilt, levels and faults have nothing to judge. Run 10
  wrote `runs/signoff.csv`, which runs 11 and 12 met.

Open and listed:

- A flush under heavy host traffic and random back-pressure takes 18,000 to
  over 60,000 cycles. The specification sets no bound, and the bench waits up
  to 200,000 cycles. This is a weakness of the flush sweep's priority.
- `west_req_ready` was seen to stay 0 for about 370 cycles while freed-space
  records waited behind drain data on `east_wdata`. The specification sets no
  bound on this stall.
- A frame takes at most eight blocks, so blocks that average under 32 units
  leave room unused, and a job of eight such blocks gains no frame. Host
  appends held at the pool's reserve then resume only through a refill from
  the free list or through jobs of fewer blocks. The pool run's case of
  relocation while appends wait now lists jobs of two small blocks, since
  its former jobs of seven blocks free no net frame under this rule.
- Three mutants survive the bench in run 12. Mutant 11 sets a bit of write
  buffer entry 7, which admission lets only a direct write take, with the
  pipeline empty, so that its set value is never read. Mutant 15 removes the
  reset term of one macro's clock gate, which the macro model does not show.
  Mutant 93 changes only the order of a flush's visits, which the
  specification leaves free. These are reasoned about, not proved.
- The RTL's own assertions in `rce_write_buffer.sv` check before the reset
  synchronizer has asserted, so a bench that starts from random register
  values (`+verilator+rand+reset`) stops on them at 1 ns. The sign-off's
  bench runs start from the simulator's default values and do not meet
  this. The RTL is frozen, so the guard waits for an ECO.
- The sign-off runs every bench run with seed 1 (the bench's `+seed`
  plusarg is not given). Only the pool run was also run with seeds 2 and
  3, where it passes.
- The equivalence proof treats an unknown value of the RTL as free, because
  three reads index six-entry arrays with three-bit indexes
  (`rce_commit.sv`, `rce_replay_store.sv`).
- The cell count is below the planned 48,000 at the largest lock-table depth
  that the specification allows. No logic was added to reach the size.
- The locked limits do not hold the outline yet. At the RTL freeze it is a
  core of 179.604 x 238.680 um in a die of 183.924 x 243.000 um.

## Using the repository

The test command, which CI runs on every landing:

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage
checks, the flow through placement with the floorplan and scan check, the
equivalence proof of the placed netlist, and the sign-off command's early
check of the placed DEF.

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
