Cressida-RCE integration notes
==============================

Cressida-RCE is a flat block of the CXL memory expander controller, built on
ASAP7 for a 1.0 GHz core clock. The controller top carries two instances,
each between the compression engines on its west and the memory fabric on
its east, across the spine. These notes tell you what the hand-off contains
and what the top must provide. The ports and their behavior are given in the
interface specification, and the design in the specification.

Release
-------

These notes cover release 2.1 of the block (section `Release 2.1`_), release
2.0, which carries release 1.3's function in a smaller die (section `Release
2.0`_), and release 1.3, at commit 5af2d63.
Release 1.2 added 540 spare cells in 36 clusters to release 1.1's routed
block, and release 1.3 made its first fix on them in metal and vias alone:
``STATUS`` bit 4, ``no_refill``, and ``ID`` 0x52434502 (specification,
section Releases, and the interface specification). Neither release moved a cell of the one
before it, and both keep release 1.0's ports, pins, pin order and outline.
Their sign-offs of record (run 23 at commit 021ec00 and run 24 at
6c8dab2) and their release run from a fresh clone (run 25 at 5af2d63) gave
SIGNOFF PASS, the last with the release bars. The README lists every target against its measured figure and
what stays open.

What release 1.3 changes for the top, against release 1.1 (run 19):

- The pin order, the outline, the pin shapes and the macro places are
  unchanged, so ``views/pin_order.csv`` still holds.
- The database, GDS, DEF, netlist and parasitics change. Release 1.2 only
  adds cells and tie nets, and release 1.3 only changes metal and vias, so
  a top that holds release 1.1 needs new masks of the block for those
  layers alone when it takes release 1.3 over release 1.2.
- The timing abstracts are written again for each release, corrected as
  in release 1.1 (the same three arcs at SS and TT and two at FF, by the
  same amounts), and agree with each release's flat timing as closely as
  release 1.1's do (setup within +1.31 ps at SS, ``make eco2-handoff`` and
  ``make eco3-handoff`` in run 25). Inside the block, setup at SS is
  +7.4 ps and hold at FF +12.1 ps (run 24).
- Software reads ``STATUS`` as 0x14 after a core reset in release 1.3,
  where releases 1.0 to 1.2 read 0x4, and ``ID`` as 0x52434502.
- Power and IR drop are those of release 1.1 to the reported figures (run
  23 and run 24).

Release 1.1 (sign-off of record run 19 at commit 75bcb31, release run 22 at
commit 15702f7) and release 1.0 (run 16 at commit 35813c6, release run 17
at commit 58c9a11) still build from the same checkout.

Release 2.0
~~~~~~~~~~~

Release 2.0 has release 1.3's ports, registers, ``ID`` (0x52434502) and
behavior. It is synthesized, placed and routed anew in a die of 169.128 um
by 225.720 um, 38,176 um2 against the 44,694 um2 of releases 1.0 to 1.3,
with its core 2.16 um inside the die on every side, 164.808 um by
221.400 um (run 26). The specification derives the outline and gives the
layout in section Release 2.0 layout. Its sign-off of record, run 27 from
a clean clone at commit b8895a6, and its release run with the release bars
and this hand-off, run 28 from a fresh clone at commit 17e1be4, gave SIGNOFF
PASS with every locked goal met; the README gives their figures.

What release 2.0 changes for the top, against release 1.3:

- Every signal pin keeps its edge and its place in the order along that
  edge, but moves, since the die is smaller. The west and east pins now lie
  on M4 and M6, and the north pins stay on M5 (section `Outline and pin
  sides`_).
- ``views/pin_order_r2.csv`` is release 2.0's pin order, and
  ``views/pin_order.csv`` stays that of releases 1.0 to 1.3.
  ``views/pin_changes_r2.csv`` lists each signal pin whose layer or place
  changed, with its old and its new layer, x and y. ``make
  r2-views-commit`` writes both from the final DEF.
- The supply pins are 15 M9 stripes, where releases 1.0 to 1.3 have 17.
- The layout is new, so the database, GDS, DEF, LEF abstract, netlist,
  parasitics and timing abstracts are all new, and a top that takes release
  2.0 needs new masks of the block on every layer.
- The timing abstracts are corrected by the same script as release 1.1's
  (section `Timing abstracts`_).
- The block keeps its share of the static IR drop, and its power goal is
  45.6 mW at TT (section `Power`_).

Release 2.1
~~~~~~~~~~~

Release 2.1 is release 2.0 with two faults of the function mended: a host
read that waited in the command queue while its block's relocation finished
could return another block's data once the source frame was reused, and a
flush start in the cycle in which a flush step was admitted could leave a
dirty word unwritten (specification, section Releases). Its sign-off of record,
run 32 from a clean clone at commit eccaa21, and its release run with the
release bars and this hand-off, run 33 from a fresh clone at commit
cc6cbf6, gave SIGNOFF PASS with every locked goal met; the README gives
their figures.

What release 2.1 changes for the top, against release 2.0:

- Nothing at the boundary. The ports, registers, ``ID``, outline, pins
  and pin order are release 2.0's, and its sign-off holds ports, pin
  shapes, pin order and outline equal to release 2.0's routed layout.
  ``views/pin_order_r21.csv`` and ``views/pin_changes_r21.csv`` equal
  release 2.0's files row for row.
- The cells and wires inside are laid out again, so the database, GDS,
  DEF, LEF abstract, netlist, parasitics and timing abstracts are new, and
  a top that takes release 2.1 needs new masks of the block on every layer.
- ``cressida_rce_func.sdc`` now holds ``scan_en`` and ``test_mode`` at 0
  by case analysis, as the signed-off functional mode does. The hand-offs
  of earlier releases built from this checkout carry the same correction.

Hand-off views
--------------

``make r21-handoff`` gathers the routed block of release 2.1 and its views
in ``build/r21/handoff``, ``make r2-handoff`` those of release 2.0 in
``build/r2/handoff``, ``make eco3-handoff`` those of release 1.3
in ``build/eco3/handoff``, ``make eco2-handoff`` those of release 1.2 in
``build/eco2/handoff``, ``make eco-handoff`` those of release 1.1 in
``build/eco/handoff``, and ``make handoff`` those of release 1.0 in
``build/handoff``. Neither reruns a stage of the flow whose inputs are
unchanged. Each fills its folder only when every timing abstract agrees with
the block's flat timing, the rule checker counts zero on the routed DEF
and on the LEF abstract, and the functional constraints equal the committed
functional mode. ``manifest.txt`` lists each file with its size,
checksum and source, and is written only when every copy equals its source.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - Content
   * - ``cressida_rce.odb``
     - routed database of the layout tool, fillers included (OpenROAD reads
       the DEF instead)
   * - ``cressida_rce.def``
     - routed layout with every pin
   * - ``cressida_rce.gds``
     - layout, merged from the final DEF and the kit's cell layouts
   * - ``cressida_rce.lef``
     - abstract for the top's router: outline, pins, and every shape as
       drawn as obstructions
   * - ``cressida_rce.v``
     - netlist with the scan chains stitched, without fillers and taps
   * - ``cressida_rce_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing abstract of each corner, functional mode, each written in a
       session with that corner alone, and in release 1.1 corrected as
       described below
   * - ``cressida_rce_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - parasitics of the routed wires
   * - ``cressida_rce_func.sdc``, ``cressida_rce_shift.sdc``
     - constraints of the functional and scan shift modes as the layout read
       them after the clock tree, clocks propagated. The functional mode
       holds ``scan_en`` and ``test_mode`` at 0
   * - ``func_sdc.rpt``
     - the functional constraints of the hand-off against
       ``constraints/func.sdc``, each read on the routed block and written
       back by the timer. The register that the port budgets refer to
       depends on the parasitics of the session that reads them, so only
       its presence is compared
   * - ``scan_chains.txt``
     - each chain with its clock, ports, length and flops in shift order
   * - ``pin_order.csv``
     - pin order for the controller top
   * - ``rules.rpt``
     - the rule checker's counts on the routed DEF and the LEF abstract
   * - ``abstract_SS.rpt``, ``_TT.rpt``, ``_FF.rpt``
     - worst difference between each timing abstract and the flat timing,
       by kind of arc

The constraint files of both modes are also kept in the repository, in
``constraints/func.sdc`` and ``constraints/shift.sdc``. The pin order and
the rule report are committed in ``views/``, and the sign-off holds them
equal to the ones just built. The rule reports of releases 1.1 to 1.3 are
``views/rules_eco1.rpt`` to ``views/rules_eco3.rpt``, and the hand-off of
each holds its pin order equal to ``views/pin_order.csv``. After a change that moves pins or counts,
``make views-commit`` copies the built files over the committed ones.

Release 2.0's rule report and pin order are ``views/rules_r2.rpt`` and
``views/pin_order_r2.csv``, and its sign-off holds them equal to the ones
just built. Its hand-off carries its own pin order as ``pin_order.csv``.
``make r2-pin-order`` holds that pin order equal to release 1.0's in pin,
direction, edge and order for the signal pins of the four edges, and writes
the list of moved pins. ``make r2-views-commit`` copies the built rule
report, pin order and list of moved pins over the committed ones.
``make release-r2`` builds release 1.3's layout, release 2.0's checks,
hand-off and spare report, and runs release 2.0's sign-off with the release
bars.

Release 2.1's are ``views/rules_r21.rpt`` and ``views/pin_order_r21.csv``,
and every ``r2-`` target has an ``r21-`` twin for release 2.1 (``make
r21-pin-order``, ``make r21-views-commit``). ``make release-r21`` builds
release 2.0's layout, release 2.1's checks, hand-off and spare report, and
runs release 2.1's sign-off with the release bars.

Timing abstracts
~~~~~~~~~~~~~~~~

Each abstract gives setup and hold at every input and clock-to-output at
every output, indexed by the slews at the pins and by the load. The
capacitance of an output pin stands for the block's wire behind it, so read
the table at that capacitance plus your load. The setup and hold figures
already contain the specification's 5% on-chip variation, and the
clock-to-output arcs do not, so your timer must apply 0.95 early and 1.05
late cell derates to the block's cell, as a global
``set_timing_derate -cell_delay`` does. Never give the block's cell the 10%
of the SRAM macros. The abstracts are written without driving cells and with
propagated clocks, so their arcs include the block's insertion delay.

``make views-abstract`` checks each abstract against the flat timing of the
routed block at its corner. ``scripts/port_timing.tcl`` times the block with
that corner's parasitics and the functional constraints without driving
cells, and ``scripts/compare_abstract.py`` compares every port and arc. A
port or arc on one side only, an unreadable line, or a difference over 5 ps
fails the check. The tolerance is 0.5% of the core period. Reading the
output tables between their load points and rounding their figures costs
under 1 ps, and inputs read on the tables' first point agree within 0.01 ps.

The layout tool's timing view writer follows no path through an arc from one
output pin of a cell to another, such as the carry to sum arc of a full
adder, and the flat timing does. In release 1.1 such an adder lies behind
``west_req_valid`` and ``west_rsp_ready``, so their written setup was 2.3 to
14.4 ps below the flat timing. ``eco/correct_abstract.py`` first times the
block flat with every such arc disabled and refuses the written view unless
the two agree to 0.05 ps, which shows that the arc is the only cause. It then
raises each setup table of the written view by the difference to the full
flat timing, logs each change, and leaves every other line as written. The
hand-off of release 1.1 carries the corrected files, and their header names
the script. ``make eco-abstract-refused`` passes only when the correction
refuses a view with one setup table raised by 10 ps. Release 1.0's views
stay as written, within 2.03 ps of the flat timing.

.. table:: Corrections of release 1.1 (``make eco-handoff`` on the database of run 19)

   ======  =========================  ===========  ===========
   Corner  Port, edge of data         Written      Corrected
   ======  =========================  ===========  ===========
   SS      ``west_req_valid``, fall   127.28 ps    136.66 ps
   SS      ``west_rsp_ready``, rise   55.68 ps     63.27 ps
   SS      ``west_rsp_ready``, fall   59.22 ps     73.62 ps
   TT      ``west_req_valid``, fall   77.86 ps     80.16 ps
   TT      ``west_rsp_ready``, rise   23.57 ps     29.38 ps
   TT      ``west_rsp_ready``, fall   25.24 ps     34.65 ps
   FF      ``west_rsp_ready``, rise   11.06 ps     15.48 ps
   FF      ``west_rsp_ready``, fall   11.96 ps     18.98 ps
   ======  =========================  ===========  ===========

``make handoff-refused`` passes only when the check refuses the slow
corner's abstract timed against the fast corner, and the rule checker
refuses an abstract with shapes on and beside reserved tracks.

After the correction every port of the three abstracts compared, with these
worst differences, abstract minus flat timing (same run):

.. table::

   ======  ===========  ==========  ===================  ===================
   Corner  Setup        Hold        Clock to output,     Clock to output,
                                    late                 early
   ======  ===========  ==========  ===================  ===================
   SS      +1.31 ps     -0.01 ps    +0.61 ps             -0.55 ps
   TT      +0.93 ps     +0.01 ps    +0.85 ps             -0.31 ps
   FF      +0.78 ps     +0.01 ps    +0.53 ps             -0.31 ps
   ======  ===========  ==========  ===================  ===================

The arcs of the clock pins themselves (pulse width, minimum period) are
listed in the reports and not compared.

The views of releases 2.0 and 2.1 get the same correction, of
``west_rsp_ready``'s setup at each corner. Release 2.1's corrected views
agree with its flat timing within +1.05 ps of setup at SS, +0.66 at TT and
+0.59 at FF, and within 0.85 ps on every other arc (run 33).

The macros have a typical view only, so every arc of the timing abstracts
that passes through a macro is an estimate. The kit gives one set of
extraction rules, so the three parasitics files carry the same wires, and
only the cells change between the corners.

Outline and pin sides
---------------------

In releases 1.0 to 1.3 the outline is frozen with the RTL. The die is
183.924 um wide and 243.000 um tall, and the core lies 2.16 um inside it on
every side, 179.604 um by 238.680 um. The floorplan stage takes these figures as
settings, so a later netlist change does not move the die or any macro.

.. table:: Pin sides of releases 1.0 to 1.3

   ========  ======  ======  ==========================================================
   Edge      Pins    Layer   Ports and span
   ========  ======  ======  ==========================================================
   west      589     M4      ``west_*``, ``core_clk``, ``core_rst_n``, y from 95.580
                             to 152.220 um
   east      597     M4      ``east_*``, y from 95.100 to 152.508 um
   north     266     M5      ``scan_*``, ``test_mode``, ``ring_*``, x from 115.884
                             to 141.324 um
   south     0
   over all  17      M9      ``VDD`` and ``VSS`` stripes
   ========  ======  ======  ==========================================================

Each bit of a bus has its west pin and its east pin at the same height, so
the buses cross the block straight. On both long edges the read data lie
below ``core_clk`` and ``core_rst_n``, which sit at the middle of the west
edge, and the write data and then the request, response and command pins
lie above. Pins stand two tracks apart. On the north edge the scan pins come
first from the west, in chain order, then ``scan_en``, ``test_mode``,
``ring_clk``, ``ring_rst_n``, ``ring_node_id`` and the ring data.

Release 2.0's die is 169.128 um wide and 225.720 um tall, and its core lies
2.16 um inside it, 164.808 um by 221.400 um. Its edges and the order along
them are release 1.0's, so the description above holds for it, but every
place is new:

.. table:: Pin sides of release 2.0 (run 26)

   ========  ======  ======  ==========================================================
   Edge      Pins    Layer   Ports and span
   ========  ======  ======  ==========================================================
   west      589     M4, M6  ``west_*``, ``core_clk``, ``core_rst_n``, y from 97.692
                             to 130.812 um, 344 pins on M4 and 245 on M6
   east      597     M4, M6  ``east_*``, y from 97.404 to 131.004 um, 349 pins on M4
                             and 248 on M6
   north     266     M5      ``scan_*``, ``test_mode``, ``ring_*``, x from 115.020
                             to 140.460 um
   south     0
   over all  15      M9      7 ``VDD`` and 8 ``VSS`` stripes
   ========  ======  ======  ==========================================================

On the west and east edges the M4 and M6 places are merged by height, two
tracks apart on each layer. The M6 pins lie on odd tracks, which are never
reserved, and leave the tracks of the block's M6 supply wires free.
``core_clk`` lies at y 112.860 um. In run 26, 1,450 of the 1,452 signal pins
differ from release 1.0's in layer or place, and ``views/pin_changes_r2.csv``
lists each of them.

Pin order
~~~~~~~~~

``views/pin_order.csv`` lists every pin with its edge and place.
``scripts/pin_order.py`` takes every pin of the DEF's PINS section, places
its shapes by the pin's position and orientation, finds the die edge that
each shape touches, and numbers the shapes along each edge. A supply stripe
touches no edge and is listed under ``area``.

.. table::

   =============  ==================================================================
   Column         Meaning
   =============  ==================================================================
   ``pin``        port name, with bus bits as ``name[index]``
   ``direction``  ``input``, ``output`` or ``inout``
   ``edge``       ``west``, ``north``, ``east``, ``south`` or ``area``
   ``layer``      metal layer of the pin shape
   ``x_um``       x of the shape's center from the die origin, in um
   ``y_um``       y of the shape's center from the die origin, in um
   ``order``      place along the edge from 1, west and east edges from south to
                  north, the others from west to east
   =============  ==================================================================

The script stops with exit 1 and writes no table when the DEF has no pins,
when a pin has no placement or shape, or when the pin count differs from the
count that the PINS section declares. ``make pin-order-refused`` runs it on
a DEF without pins from ``tests/cases`` and passes only when it refuses that
input in this way. Release 2.0's view, ``views/pin_order_r2.csv``, has the
same columns. ``make r2-pin-order-refused`` passes only when the comparison
of release 2.0's pin order with release 1.0's refuses a copy with two pins
swapped.

Placing the block
-----------------

Every fourth M6 and M7 track, counted from the first track of each layer's
grid at the die origin, is kept free across the whole block for the spine of
the controller top. M6 runs horizontally, so its reserved tracks lie at
y = 0.016 + 0.256k um, 950 of them in releases 1.0 to 1.3. M7 runs
vertically, with reserved tracks at x = 0.016 + 0.256k um, 719 of them in
releases 1.0 to 1.3. Release 2.0's rule report (``views/rules_r2.rpt``)
gives their number for its smaller die. Place the block with its
origin on your M6 and M7 track grids, at a multiple of 0.256 um from their
origin when your grids start as the kit's do, so that the reserved tracks
fall on every fourth track of your grid too. An origin at another multiple
of 0.064 um still puts them on your tracks, but your spine must then use
the tracks that the block reserves, not the ones your grid counts.

The LEF abstract carries every M6 and M7 shape as drawn and leaves out the
block's own blockages on the reserved tracks, so a router that reads only
the abstract sees these tracks free. The rule checker counts abstract pins
and obstructions that lie on a reserved track or closer to it than the
layer's spacing from a minimum-width wire on it, and that count must be
zero, as must the count of the block's own shapes there in the routed DEF.
No pin lies on a reserved track. In releases 1.0 to 1.3 the abstract is
about 80 MB, since growing any shape would cover a reserved track.

Clocks
------

.. table::

   ============  ============  ============  ============  ==========================
   Clock         Pin           ``func``      ``shift``     Domain
   ============  ============  ============  ============  ==========================
   ``core_clk``  west, middle  1.0 ns        10 ns         everything but the ring
   ``ring_clk``  north         10 ns         10 ns         register ring node
   ============  ============  ============  ============  ==========================

The two clocks are asynchronous to each other. Each has its own tree from
its pin. In run 19 the mean insertion delay from the ``core_clk`` pin to the
3,725 port registers was 351.9 ps at the slow corner (341.5 to 362.5 ps),
258.2 ps at TT and 205.3 ps at FF, within the specification's 350 ps and
30 ps. The arrivals at all 14,190 ``core_clk`` clock pins spread over
23.5 ps at the slow corner. ``ring_clk`` reaches its 110 port registers at
365.5 ps. Release 1.0 had 341.9 ps to its 3,691 port registers (run 16), so
the insertion of release 1.1 is 10.0 ps later at the slow corner. Balance
the neighbors on both sides to these insertions at each
corner. In release 2.0's first layout (run 26), a development build, the
mean insertion to the ``core_clk`` port registers was 330.6 ps at the slow
corner (324.2 to 340.0 ps), the arrivals at all 14,190 ``core_clk`` clock
pins spread over 19.7 ps, and ``ring_clk`` reached its port registers at
363.1 ps. The timing abstracts are written with propagated clocks,
so their arcs include the block's insertion delay.

Modes and constraints
---------------------

``func`` times the functional mode with ``test_mode`` and ``scan_en`` held
at 0 by case analysis. ``shift`` times scan shift at 100 MHz on both clocks
with both held at 1. Both files are in ps and fF. They take the mean clock
arrival at the block's registers from the procedure ``at_mean_arrival`` of
the sign-off command's SDC library (``/opt/signoff/sdc.tcl``), so you read
them where that library is installed, after the clock tree is built. The
files in the hand-off are those that the layout wrote after the tree, with
register pins as the reference pins of the port budgets, so they time the
block itself, not your top.

Port budgets
~~~~~~~~~~~~

The budgets count from the mean clock arrival at the block's registers. The
outside figure is what the neighbor may use. Minimum delays are 0 on every
port. Every input is driven by ``BUFx4_ASAP7_75t_R`` in the constraints.

.. table::

   =====================================  ==========  ==========  ==========  =====
   Ports                                  Clock       ``func``    ``shift``   Load
   =====================================  ==========  ==========  ==========  =====
   ``west_*``                             core_clk    400 ps      4.5 ns      4 fF
   ``east_*``                             core_clk    500 ps      4.5 ns      10 fF
   ``ring_in_*``, ``ring_out_*``          ring_clk    4.5 ns      4.5 ns      5 fF
   ``scan_in``, ``scan_out``, chain 63    ring_clk    4.5 ns      4.5 ns      5 fF
   other ``scan_*``, ``test_mode``        core_clk    450 ps      4.5 ns      5 fF
   =====================================  ==========  ==========  ==========  =====

``core_rst_n`` and ``ring_rst_n`` enter two-flop synchronizers, so in
``func`` only their wires are bounded, at 1.0 ns. In ``shift`` they drive
their domains directly and are timed as inputs at 4.5 ns. ``ring_node_id``
is a static strap, bounded at 1.0 ns of wire.

Resets
------

Both resets are active low and asynchronous at the pins, and each may be
applied alone. Keep ``core_rst_n`` low for at least 20 ns, two ``ring_clk``
periods, so that the ring node sees it. ``core_rst_n`` resets the core
domain of the block, which belongs to the core domain of the whole
controller together with the west engines and the fabric port. The domain
enters reset within three core cycles of the pin falling and leaves it
within three cycles of the pin rising, and then clears the metadata cache
for 256 cycles before it takes host requests. Configure the engine over the
ring after that, since its registers return to their reset values.
``ring_rst_n`` resets the ring node alone, and the core keeps its registers
and its traffic. While ``test_mode`` is 1, each reset pin drives its domain
directly, so the tester controls both resets in ``shift``.

Register ring
-------------

The ring ports sit on the north edge and run on ``ring_clk``. A flit moves
one node per ring cycle, and the ring has no backpressure. The node takes
off a request whose node number equals ``ring_node_id``, which the top
straps to a constant, and puts its response into the first idle slot. While
the core is in reset, and for up to four ring cycles after it ends, the
node answers with status 1, and the sender repeats the access.

Scan
----

The block has 64 chains, from ``scan_in[n]`` to ``scan_out[n]``, each of at
most 300 flops. Chain 63 holds the flops on ``ring_clk`` and chains 0 to 62
those on ``core_clk``. You shift with ``test_mode`` and ``scan_en`` at 1 and
both clocks at 100 MHz. Every scan flop has only an inverted output, so a
chain of an odd number of flops inverts the pattern and a chain of an even
number does not. ``scan_chains.txt`` gives each chain's length and flops in
shift order. The macros are not held while the chains shift, so after a
scan test the block needs a core reset, which clears the metadata cache.

Power
-----

``VDD`` and ``VSS`` are pins on M9, vertical stripes 1.6 um wide that run
over the core from its south edge to its north edge. A ``VDD`` stripe and a
``VSS`` stripe alternate every 10.752 um, and the pin order lists each
stripe with the x and y of its center. Inside the block M8 and M9 carry
power only, and signals stay on M1 to M7.

The specification limits the static IR drop to 2.5% of the supply per rail,
and that limit covers the block and the top together, since their drops add.
The block's share is the worst static drop that the sign-off measures inside
the block, fed at its M9 pins, with 3 mW for each 256x128 macro and 1.5 mW
for each 256x32 macro at full rate (estimates). In run 19 it was 2.11% on
``VDD`` and 2.01% on ``VSS`` at 45.2 mW for release 1.1, as it was for
release 1.0 at 45.6 mW (run 16), so your grid may drop at most
0.39% of the supply on ``VDD`` and 0.49% on ``VSS``, from the supply to
those pins.

Release 2.0 keeps these shares. The block's share of the 2.5% per rail stays
2.11% on ``VDD`` and 2.01% on ``VSS``, and your grid keeps the rest. Its
sign-off holds the drop at most 2.11% by a goal and the power of the
bench's workload at most 45.6 mW at TT, the figure these notes give you for
release 1.0. Its grid has twice the M6 and M7 landings and M8 straps of
0.96 um every 5.12 um (specification, section Release 2.0 layout). Its
first routed layout dropped 0.883% on ``VDD`` and 0.805% on ``VSS``, worst
at the input buffers of the east edge (run 26).

Release 2.1 keeps release 2.0's grid, shares and goals. Its sign-off of
record measured 45.32 mW at TT and a drop of 0.92% on ``VDD`` and 0.81% on
``VSS`` (run 32).

Known limits
------------

- A flush ends within 50,000 cycles, and a host request waits at most
  2,150 cycles during a flush sweep and 1,841 otherwise, under the
  conditions of the interface specification, section Known limits. The
  longest stall that the testbench saw is 414 cycles (run 22). The first
  aim of 256 cycles was not kept, because it cannot hold with the lookup
  rate of release 1.0 when the fabric returns reads in any order. A fabric
  that returns a ready metadata fill ahead of other ready reads, with a
  host command queue inside the engine that a fill can pass, would lower
  the bound but not to 256 cycles (specification, section Known limits).
- A frame takes at most eight blocks, so blocks that average under 32 units
  leave room unused, and a relocation job of eight such blocks gains no
  frame. Host appends held at the pool's reserve then resume only through a
  refill from the free list or through jobs of fewer blocks.
- The SRAM macros have a typical timing view only. Every arc of the timing
  abstracts that passes through a macro is an estimate, with twice the
  on-chip variation derate on the macro.
- The power and the IR drop of the block rest on the specification's
  estimates of the macros' power, 3 mW for each 256x128 macro and 1.5 mW
  for each 256x32 macro at full rate.
