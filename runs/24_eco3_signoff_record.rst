Release 1.3 sign-off of record: the first metal-only fix
==========================================================

Release 1.3 adds ``STATUS`` bit 4, ``no_refill``, and reads ``ID`` as
0x52434502. The RTL change is ``eco/no_refill.patch``, which applies after
release 1.1's patches, with its bench patch ``eco/no_refill_bench.patch``.
The change is made on release 1.2's routed block in metal and vias alone.
This run built it in a clean clone at commit 6c8dab2 (``make eco3-edits
eco3-checks eco3-views``, then ``signoff run
signoff/cressida_rce_eco3.toml --record``), with ``build/`` linked to an
empty folder, after run 23 in the same way for release 1.2.

.. image:: 24_eco3_metal_fix.png

The picture shows the routed layout without wires and fill, with the spare
clusters highlighted and named, and the 34 spares of the fix in the second
highlight color, in clusters c23, c26, c27, c29, c30 and c32 east of the
allocator pair.

Verdict
-------

The builds took 9 minutes and the sign-off 43, in 52 minutes in all.
Release 1.3 passed every check, and wrote its record of 31 figures into
``runs/signoff.csv``::

    PASS  frozen       6 of 6 items passed, 285 s
    PASS  drc          3 of 3 items passed, 1683 s
            note: the deck ran on 95 of the die's 475 windows; --seed draws others
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       2 of 2 items passed, 151 s
    N/A   record       31 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cressida_rce_eco3: 31 passed; not applicable: antenna, levels, record

The frozen table held ports, pins, pin order, outline, base layers and
clock tree against release 1.2 (0 cells added, removed, resized or moved),
and the equivalence check proved the final netlist equal to the new RTL's
synthesized netlist. Both faults were caught::

    eco3_release12 caught by bench:run/test=workload,seed=20: ERROR cycle 281: STATUS 4: no_refill
        reads 0, expected 1 (frames held 0 to 0, FREE_COUNT 0, low mark 64, 0 refills open)
    eco3_no_low_mark caught by bench:run/test=pool,seed=14: ERROR cycle 13770: STATUS 8: no_refill
        reads 0, expected 1 (frames held 2 to 2, FREE_COUNT 8, low mark 0, 0 refills open)

The second fault is caught before the new low-mark case, in the part of
the pool run that spills the pool down with the low mark at 0. The pool
run's cases judged these reads of ``STATUS``::

    [cycle 28758] no_refill judged 21 reads at 1 and 30 at 0 while the pool was emptied and refilled
    [cycle 62794] no_refill judged 8 reads at 1 and 21 at 0 in the low-mark case
    [cycle 70906] no_refill judged 9 reads at 1 and 12 at 0 in the spill hold case
    [cycle 85632] no_refill: 218 reads of STATUS judged (43 with no_refill 1, 175 with 0), 7 not judged

Every other run judged between 49 and 515 reads, most at 0, and left up to
58 unjudged (``reset_ring``, whose resets cut reads short). Mutants came out
at 28 of 30 and 20 of 20 on release 1.3's RTL, with release 1.1's survivors
11 and 16, and coverage at 99.32% of lines and 98.28% of branches. The
bench's longest host stall is 345 cycles and its longest flush 9,574
(goals at most 2,150 and 50,000). No mutant of the draw falls in the new
logic. Two mutants of the bit made by hand, the bit without the free-count
term and with the threshold at 16 frames, fail the pool run (the second
only in the case behind a held spill), and were not kept as faults.

Edits
-----

``eco/spare_edits.py`` reads release 1.2's routed netlist and DEF and the
new RTL's synthesized netlist. Registers keep their names in both, so it
simulates both on the same 4,096 random values of the ports and register
outputs and compares every register input, macro pin and output::

    spare_edits: 16999 endpoints compared on 4096 patterns, 3 differ
    spare_edits: mapped patch: and2 3, aoi21 2, inv 7, nand2 14, nor2 7, oai21 1, 0 plain connections
    spare_edits: after the edits all 16999 endpoints agree on new patterns, and the 3 patched ones are proved
    spare_edits: 170 edits on 34 spares

The three endpoints are bits 0, 1 and 4 of the register read data. Bits 0
and 1 (``ID``) each take one gate on the old input and the address decode.
Bit 4 copies the reference's cone down to nets that release 1.2 already has
and that the solver proves equal, and maps it onto the spare types alone,
with AOI21, AOI22 and OAI21 standing in for NAND2 and NOR2 where a type runs
short. The pool count's compare with the low mark exists in release 1.2
only as the comparator that starts a refill, behind the pool count's adder,
on one of release 1.0's worst paths. The plan meant the bit to stay off that
adder. The script taps the comparator at its strongest driver and counts
the wire that it hangs there against each choice of spare.

Trials on copies of release 1.1 with spares, made for the trials alone in
the development checkout and not committed, set the mix of release 1.2 and
the taps (the layout tool's timing after the fix):

.. table::

   ============================  ===========  ===============================  =================================
   Spares                        Setup at SS  Worst path after the fix         Finding
   ============================  ===========  ===============================  =================================
   x1, clusters 30 um apart      +5.6 ps      count adder to frames held       serves
   xp33, clusters 30 um apart    -291 ps      refill state to read data bit 4  too weak for eight stages
   x1, clusters 40 um apart      -25.8 ps     ring address to read data bit 4  distance, not count, limits
   x1, tap on an INVx1 of the    -10.9 ps     count adder to frames held       load on the worst path
   adder path
   ============================  ===========  ===============================  =================================

On release 1.2 the fix takes 34 spares of 6 clusters (c23, c26, c27, c29,
c30 and c32): 10 NAND2, 7 NOR2, 6 inverters, 3 AND2, 3 AOI21, 3 AOI22, an
OAI21 and an XOR2, the AOI cells and the XOR2 standing in with tied inputs
for the four NAND2 and the inverter that the nearer clusters lacked. NAND2
is the scarcest type. ``make eco3-edits-refused`` holds the script to its failing
verdict on a copy of release 1.2 whose logic spares near the fix are
taken::

    spare_edits: 34 gates have no free spare of their type, or of one that serves it, within 60 um;
        missing: and2 3, aoi21 2, inv 7, nand2 14, nor2 7, oai21 1

Metal-only stage
----------------

``eco/metal_fix.tcl`` applies the committed edits to release 1.2's routed
database inside an incremental global route, takes the wires off the
touched nets and routes them again::

    metal fix: 170 edits applied, 34 nets created, 72 nets touched
    detailed route of the metal fix: 0 violations, 0 trunk wires off the trunk layers
    metal fix totals: 0 cells added, removed, resized or moved; 72 nets routed again

.. table::

   ===============================  ==================  ==================
   Figure                           Release 1.2 (23)    Release 1.3 (24)
   ===============================  ==================  ==================
   setup at SS, functional mode     +7.2 ps             +7.4 ps
   hold at FF                       +12.1 ps            +12.1 ps
   setup at SS, scan shift mode     +187.6 ps           +46.0 ps
   placed cells                     51,933              51,933
   wire length                      577,703 um          578,870 um
   power, bench workload at TT      45.1854 mW          45.1857 mW
   static IR drop, VDD              2.11%               2.11%
   rule counts                      0, 0, 0             0, 0, 0
   router markers                   0                   0
   ===============================  ==================  ==================

The functional mode's worst path is still release 1.1's, into a clock gate
of the lock table, and gained 0.2 ps from the router's moves, so the fix's
paths from the allocator's registers and the comparator tap have at least
that margin. The fix's crossing from ``u_ring_node.reg_address[7]`` to
``u_regs.reg_read_data[4]``, bounded at 1,000 ps, runs through
``spare_c27_aoi21_0``, ``spare_c27_aoi22_0``, ``spare_c29_aoi21_0`` and
``spare_c29_inv_0``, and is now the worst path of the scan shift mode,
where setup at SS fell from +187.6 to +46.0 ps. The frozen check found 0
cells added, moved, removed or resized, fill included, and 74 nets with new
wires: the 72 that the edits touched and 2 that the router reworked beside
them. The clock tree is unchanged, since no spare flop is used.

What was not run
----------------

The kit's DRC deck ran on the sign-off's sample of windows, not on all 475.
A fix that uses a spare flop, and so joins it to the clock tree, was not
tried.
