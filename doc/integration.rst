Cressida-RCE integration notes
==============================

Cressida-RCE is a flat block of the CXL memory expander controller, built on
ASAP7 for a 1.0 GHz core clock. The controller top carries two instances,
each between the compression engines on its west and the memory fabric on
its east, across the spine. These notes tell you what the hand-off contains
and what the top must provide. The ports and their behavior are given in the
interface specification, and the design in the specification.

Hand-off views
--------------

``make flow-handoff`` builds the routed block and its views. The two
constraint files are kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - Content
   * - ``build/flow/pnr/6_final.gds``
     - layout, merged from the final DEF and the kit's cell layouts
   * - ``build/flow/pnr/6_final.def``
     - routed layout with every pin, the source of the pin order
   * - ``build/flow/pnr/6_final.v``
     - netlist with the scan chains stitched, without fillers and taps
   * - ``build/flow/pnr/6_final.lef``
     - abstract with the outline, the pins, and the drawn shapes as obstructions
       over the whole block
   * - ``build/flow/pnr/6_final_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing model of the routed block at each corner, functional mode,
       with propagated clocks
   * - ``build/flow/pnr/6_final_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - parasitics of the routed wires
   * - ``build/flow/pnr/6_final.sdc``
     - functional constraints as the layout read them after the clock tree
   * - ``build/flow/pnr/scan_chains.txt``
     - each chain with its clock, ports, length and flops in shift order
   * - ``constraints/func.sdc``, ``constraints/shift.sdc``
     - constraints of the two modes, by clock and interface

The macros have a typical view only, so every arc of the timing models that
passes through a macro is an estimate. The kit gives one set of extraction
rules, so the three parasitics files carry the same wires, and only the
cells change between the timing models. The timing models leave out the
driving cells of the constraints, since a model would count the driver into
every arc. Both constraint files take the mean clock arrival at the
registers from a procedure of the sign-off command's SDC library, so you
read them where that library is installed.

Outline and pin sides
---------------------

The block is a rectangle with its long edges west and east. In the layout
run on the netlist of synthesis with ``LOCK_ENTRIES`` 48 the die is
183.924 um wide and 243.000 um tall, with the core 2.16 um inside it on every
side. The floorplan sizes the die from the netlist, so these figures hold
for that run, and the DEF at hand gives the current ones.

.. table::

   ========  ======  ======  ==========================================================
   Edge      Pins    Layer   Ports and span in that run
   ========  ======  ======  ==========================================================
   west      589     M4      ``west_*``, ``core_clk``, ``core_rst_n``, y from 95.580
                             to 152.220 um
   east      597     M4      ``east_*``, y from 95.100 to 152.508 um
   north     266     M5      ``scan_*``, ``test_mode``, ``ring_*``, x from 115.884
                             to 141.324 um
   south     0
   over all  2       M9      ``VDD`` and ``VSS`` stripes
   ========  ======  ======  ==========================================================

Each bit of a bus has its west pin and its east pin at the same height, so
the buses cross the block straight. On both long edges the read data lie
below ``core_clk`` and ``core_rst_n``, which sit at the middle of the west
edge, and the write data and then the request, response and command pins
lie above. Pins stand two tracks apart. On the north edge the scan pins come
first from the west, in chain order, then ``scan_en``, ``test_mode``,
``ring_clk``, ``ring_rst_n``, ``ring_node_id`` and the ring data.

Pin order
---------

``make pin-order`` reads the final DEF and writes the pin order for the
controller top to ``build/views/pin_order.csv``. The script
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
input in this way.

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
its pin. The mean insertion delay from the pin to the port registers is
350 ps within 30 ps at the slow corner, and the skew at most 80 ps, so
balance the neighbors on both sides to 350 ps at the slow corner. The
timing models are written with propagated clocks, so their arcs include the
block's insertion delay.

Port budgets
------------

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

Both resets are active low and asynchronous at the pins. ``core_rst_n``
resets the core domain of the block, which belongs to the core domain of the
whole controller together with the west engines and the fabric port. It
must stay low for at least 20 ns, two ``ring_clk`` periods, so that the ring
node sees it. The domain enters reset within three core cycles of the pin
falling and leaves it within three cycles of the pin rising, and then clears
the metadata cache for 256 cycles before it takes host requests.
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
number does not. The macros are not held while the chains shift, so after a
scan test the block needs a core reset, which clears the metadata cache.

Power
-----

``VDD`` and ``VSS`` are pins on M9, vertical stripes 1.6 um wide that run
over the core from its south edge to its north edge. A ``VDD`` stripe and a
``VSS`` stripe alternate every 10.752 um, and the pin order lists each
stripe with the x and y of its center.
Inside the block M8 and M9 carry power only, and signals stay on M1 to M7.

The specification limits the static IR drop to 2.5% of the supply per rail,
and that limit covers the block and the top together, since their drops add.
The block's share is the worst static drop that the sign-off measures inside
the block, fed at its M9 pins, with 3 mW for each 256x128 macro and 1.5 mW
for each 256x32 macro at full rate (estimates). Your grid may drop the rest,
from the supply to those pins.

Reserved tracks
---------------

Every fourth M6 and M7 track, counted from the first track of each layer's
grid at the die origin, is kept free across the whole block for the spine of
the controller top. You may route the spine over the block on these tracks.
M6 runs horizontally, so its reserved tracks lie at y = 0.016 + 0.256k um,
950 of them. M7 runs vertically, with reserved tracks at x = 0.016 + 0.256k
um, 719 of them. Place the block with its origin on your M6 and M7 track
grids, a multiple of 0.064 um from their origin when your grids start as the
kit's do, so that these tracks are yours too. The rule checker of the
routed block counts the block's shapes on or beside these tracks, and the
count must be zero. No pin lies on a reserved track.

The abstract of this hand-off writes the block's shapes as drawn, not one
obstruction over each whole layer, so the reserved M6 and M7 tracks stay open
to a router that reads only the abstract.

Status
------

The block has not reached SIGNOFF PASS. The table of targets against
measured results in the README lists what is met and what is still open.
