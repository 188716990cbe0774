Release 2.1 development layout
==============================

Run 31 built release 2.1 in the development build: release 2.0's copy with
``eco/frame_reuse.patch`` and ``eco/flush_restart.patch``, through release
2.0's flow and settings (``make r2-flow R2_DIR=build/r21`` with the patch
list, before ``release2/release21.mk`` existed). It first ran on six layout
threads up to the detailed route, then again from an empty folder on the
default eight, at commit 854097f with the files of f7c615e in the working
tree. Both builds gave the same figures stage by stage. Release 2.0 was
built beside it, for the comparison and for the frozen table.

Route
-----

The detailed route of release 2.1 left one short after the route stage's
three rounds of moving cells at the markers::

    detailed route: 2 violations left
    detailed route, round 1: 0 cells moved, 103 nets again, 2 violations left
    detailed route, round 2: 2 cells moved, 102 nets again, 4 violations left
    detailed route, round 3: 4 cells moved, 92 nets again, 1 violations left
    Violations left: 1 Short on M2.
      1 at ( 122.68 179.12 ) - ( 122.73 179.14 ): more nets than tracks
      Cells under those on the low layers: 1 AO332x1_ASAP7_75t_R.

The ECO stage then stopped at its extraction, because two nets touched::

    [WARNING RCX-0572] Net _21106_ touches metal of another net.
    [WARNING RCX-0572] Net _21551_ touches metal of another net.
    [ERROR RCX-0577] 2 faults of the layout; no parasitics are kept.

The rounds were closing the knot (4 markers, then 1), so a stage on the
routed database, ``release2/route_fix.tcl``, goes on with the same method
for up to three more rounds and stops the flow if a marker stays. It closed
the short in two rounds::

    route fix: 0 trunk wires below the trunk layers
    route fix: marker at 122.6830 179.1180 122.7290 179.1360
    route fix, marker round 1: 1 cells moved, 91 nets again, 1 violations left
    route fix: marker at 122.7550 179.1180 122.8370 179.1360
    route fix, marker round 2: 1 cells moved, 92 nets again, 0 violations left
    route fix: 0 violations and 0 trunk wires below the trunk layers left

The route stage had also counted two wires of the trunk net
``clknet_5_4__f_core_clk`` below M6 and M7, with no load pin beside them to
move. The stage's own count on the saved database found none, so it moved
no clock load, and the rule checker counts 0 trunk wires off their layers
on the final DEF. Why the route stage's count differs was not found.

Timing
------

.. table:: Setup at SS, ps, the flow's own timing

   ==============================  ===========  ===========
   Stage                           Release 2.0  Release 2.1
   ==============================  ===========  ===========
   Placement, after repair         +25.3        +21.4
   Global route                    -7.6         -63.8
   Global route, after repair      -6.4         -58.6
   Routed                          +4.6         -38.7
   After the ECO                   +4.5         -0.5
   ==============================  ===========  ===========

The worst paths at global route (``release2/worst_paths.tcl``) run from
``west_req_units[0]`` into the enables of the lock table's clock gates, in
release 2.0 from ``east_cmd_ready`` into commit control's gates::

    -59.5 ps  west_req_units[0] -> u_front.u_lock_table.g_entry[23].u_gate_block.u_cell/ENA
    -57.2 ps  west_req_units[0] -> u_front.u_lock_table.g_entry[12].u_gate_block.u_cell/ENA

The new logic is not on them. In release 2.1's clock tree the lock table's
gates are clocked at 274 ps, against a mean arrival of 362 ps at the port
registers that the input budget counts from, so the path loses 88 ps to the
gate's early clock. The ECO stage's repair on the routed database closed
them. A partial sign-off of this layout (``--only`` with every layout
check, 22 passed) measured::

    PASS  slack        36 of 36 items passed, 190 s
    PASS  frozen       4 of 4 items passed, 174 s
    PASS  power        4 of 4 items passed, 518 s
    PASS  ir           2 of 2 items passed, 624 s
    figures: synth_cells=38667 die_area_um2=38176 cell_area_um2=9053.3 wire_length_um=5.7725e+05 power_mw=45.32 setup_slack_ns=0.00063 hold_slack_ns=0.011637

Setup at SS is +0.63 ps, on ``east_cmd_ready`` into commit control's clock
gate ``u_gate_beat_head``, and the lock table's gates follow at +1.0 ps. The
margin is thin, and the layout repeats exactly at the same thread count, so
it was kept. Hold at FF is +11.6 ps.

.. table:: Own checks of the layout, ``make r21-checks``

   ====================================  ==================================
   Check                                 Run 31
   ====================================  ==================================
   Rule counts                           0, 0, 0 and 0 on the abstract
   Insertion at core_clk port registers  332.5 ps mean, 320.6 to 343.4 ps
                                         (SS)
   SLVT share                            0.1% of 52,271 logic instances
   Spare report                          29 clusters, 551 spares, largest
                                         distance 27.47 um
   Pin order                             equal to release 2.0's, row for
                                         row
   ====================================  ==================================

Function
--------

``make ci-r21-function`` on release 2.1's copy, with the bench patch
(commit f7c615e)::

    PASS  bench        16 of 16 items passed, 76 s
    PASS  coverage     3 of 3 items passed, 88 s
    PASS  mutants      2 of 2 items passed, 235 s
            note: survivor 11 (all): rce_write_buffer.sv:244: u_front.u_commit.u_write_buffer.g_entry[7].set_value[7] stuck at 1
            note: survivor 16 (all): rce_sram_256x128.sv:19: u_front.u_commit.u_write_buffer.rst stuck at 0 in 'enable | rst'

Mutants 28 of 30 and 20 of 20 in control logic, with release 2.0's two
survivors; coverage 99.51% of lines and 98.44% of branches. The workload,
relocate and pool runs gave the same figures on release 2.0's and release
2.1's RTL with seed 20 (lookup rate 1.000, write and read streams 31.87 and
31.85 bytes per cycle, longest host stall 314 cycles).

The two new tests alone, over seeds 1 to 20 (``make seeds`` with
``SEEDS_TESTS="reuse_reads flush_restart"``), on release 2.1's copy and on
release 2.0's copy with release 2.1's bench patch::

    release 2.1: seeds: 40 of 40 runs passed
    release 2.0: seeds: 0 of 40 runs passed
    FAIL reuse_reads seed 1: ERROR cycle 6146: read of block 695dd0c tag 19 beat 0 low unit d6d62657..., expected 9a99e9c9...
    FAIL flush_restart seed 18: [40849000] %Error: rce_front.sv:1399: Assertion failed in cressida_rce_tb.dut.u_front

On a copy of release 2.0's with the sweep assertion commented out,
``flush_restart`` failed all 20 seeds by the bench's own check::

    FAIL flush_restart seed 1: ERROR cycle 37514: round 0: pair 48d07e, dirty at the start sent at cycle 30833, never written back (STATUS showed flush_busy 0 at cycle 37473)

In the sign-off's runs, which chain each new test after an existing one,
release 2.0's RTL failed ``relocate`` then ``reuse_reads`` with a wrong read
in cycle 137,069, and ``flush_writes`` then ``flush_restart`` (8 rounds) in
round 6, by the assertion and, without it, by the bench's check.

The hand-off's comparison of the functional constraints passed on release
2.0's layout built with the corrected final step (5,093 statements each) and
refused a copy with the scan enable freed::

    same_sdc: +set_false_path -setup -from [get_ports {scan_en}]
    same_sdc: -set_case_analysis 0 [get_ports {scan_en}]
    same_sdc: FAIL: the hand-off's constraints differ from the committed mode
    handoff_sdc: refused as it should be
