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

@VERDICT24@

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

   ============================  ==========  ===============================  =================================
   Spares                        Setup at SS Worst path after the fix         Finding
   ============================  ==========  ===============================  =================================
   x1, clusters 30 um apart      +5.6 ps     count adder to frames held       serves
   xp33, clusters 30 um apart    -291 ps     refill state to read data bit 4  too weak for eight stages
   x1, clusters 40 um apart      -25.8 ps    ring address to read data bit 4  distance, not count, limits
   x1, tap on an INVx1 of the    -10.9 ps    count adder to frames held       load on the worst path
   adder path
   ============================  ==========  ===============================  =================================

On release 1.2 the fix takes 34 spares of 6 clusters, NAND2 being the
scarcest type. ``make eco3-edits-refused`` holds the script to its failing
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

@TABLE24@

The path from the ring node's address register to bit 4 of the read data
crosses from ``ring_clk`` with a 1,000 ps bound, and runs through four
spares of clusters c27 and c29. It is now the closest path to its limit in
the scan shift mode, where setup at SS fell from +187.6 to @SHIFT24@ ps.
The frozen check found 0 cells added, moved, removed or resized, fill
included, and @NETS24@ nets with new wires: the 72 that the edits touched and
@OTHER24@ that the router reworked beside them. The clock tree is unchanged,
since no spare flop is used.

What was not run
----------------

The kit's DRC deck ran on the sign-off's sample of windows, not on all 475.
A fix that uses a spare flop, and so joins it to the clock tree, was not
tried.
