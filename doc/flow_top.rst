Top-level flow
==============

The top level ``gcu`` holds four instances of the hardened channel
partition ``gcu_chan`` (``u_chan0`` to ``u_chan3``), the eight ROB banks
(``fakeregfile_64x64``) and about 40,000 cells of its own. It is built from
RVT and LVT cells only, at 800 MHz. The partition is read as a block: its
abstract gives the layout its size, pins and obstructions, its timing views
stand for it in synthesis and timing, and its GDS is merged into the top's.
This page describes the flow from synthesis to the routed database and the
GDS, how the outline, the band arrangement and the clock structure are
derived, and how you run it.

Running the flow
----------------

The flow is driven by make from the root of the checkout. Each stage writes
its database, log and reports under ``build/gcu/`` and reruns only when the
content of its inputs changes, the partition's views included.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make synth-top``
     - ``synth/gcu.v``, the synthesized netlist with the partition as a
       cell of its timing view
   * - ``make floorplan-top``
     - ``2_floorplan.odb``: outline, partitions, banks, unit regions, pins,
       taps, scan flops
   * - ``make pdn-top``
     - ``3_pdn.odb`` and ``feed_points.txt``, the feed points of the mesh
   * - ``make place-top``
     - ``4_place.odb``, ``4_place.def`` for the early sign-off run, and the
       picture ``4_place.png``
   * - ``make cts-top``
     - ``5_cts.odb``: trunk, taps, trees, setup and hold repaired at SS
       and FF
   * - ``make groute-top``
     - ``6_groute.odb``: global route, repair on routed wires
   * - ``make route-top``
     - ``7_route.odb``: detailed route and fill
   * - ``make eco-top``
     - ``7_eco.odb``: hold repaired in shift mode on the routed database,
       rerouted and filled again
   * - ``make gds-top``
     - ``final/gcu.gds``, merged with the partition's GDS and the kit's
       cells
   * - ``make final-top``
     - all of the above and ``final/gcu.{odb,def,v}``,
       ``final/gcu_{SS,TT,FF}.spef``, ``final/gcu.png`` and
       ``signoff/gcu_power.toml``

``make final-top`` builds from a clean checkout. It calls the partition's
targets for the views, the final DEF and the GDS that it reads. You can
point the flow at other views with ``TOP_CHAN_LEF``, ``TOP_CHAN_LIB`` (the
slow view, with the ``_TT`` and ``_FF`` views beside it) and
``TOP_CHAN_GDS``, and pin the thread count with ``THREADS``::

    make final-top THREADS=4

If you work on the top while the partition's files are being rebuilt
elsewhere, hold them with make's ``-o`` for each view and the GDS, so that
your run does not rebuild the partition under someone else's sign-off run.

Every stage leaves ``reports/STAGE.summary`` (slack at each corner of the
session, cell count, area and utilization), the worst setup and hold paths,
the slew and load violators, the unconstrained endpoints and
``reports/STAGE.seconds``. The clock stages also leave
``STAGE.insertion_CORNER.rpt`` (every register and bank clock pin) and
``STAGE.hierarchy_CORNER.rpt`` (insertion and skew through the hierarchy).
The tools that run each step are listed in ``tools/README.rst``.

Every stage stops when its result cannot be used: a constraint that leaves
an endpoint untimed (the inputs that drive nothing aside), a global route
that overflows on any gcell edge, a detailed route that leaves a router
marker, a supply pin left open, or a cell without a layout in the GDS
merge.

Constraints
-----------

The constraints are split by mode. ``constraints/gcu_func.sdc`` is the
functional mode (``scan_en`` held low) and ``constraints/gcu_shift.sdc`` the
scan shift mode (``scan_en`` held high). Times are in ps and loads in fF, as
in the kit's Liberty. The flow reads the functional file and frees
``scan_en``, so that the enable gets a buffer tree and the shift paths are
repaired along with the functional ones.

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Mode
     - Source
     - Period
   * - ``core_clk``
     - func
     - port ``core_clk``
     - 1250 ps
   * - ``ring_clk``
     - func
     - port ``ring_clk``
     - 10000 ps
   * - ``scan_clk``
     - shift
     - ports ``core_clk`` and ``ring_clk``
     - 10000 ps

Every clock has 40 ps of setup and 8 ps of hold uncertainty. Cells and nets
are derated by 5% early and late, and the ROB banks, which have a typical
view only, by 10%. Each input is driven by ``BUFx4_ASAP7_75t_R`` and every
port carries 5 fF. The clocks are ideal until the tree is built. A flow that
has built it sets ``::clock_tree_built`` to 1 and reads the file again, which
then propagates the clocks and anchors each budget at the mean clock
arrival of the registers.

.. list-table:: Port budgets (-max, with every -min at 0)
   :header-rows: 1

   * - Ports
     - Clock in func
     - Func
     - Shift
   * - ``op_*``, ``idx_*``
     - ``core_clk``
     - 680 ps in and out
     - 5000 ps
   * - ``wb_*``
     - ``core_clk``
     - 680 ps out
     - 5000 ps
   * - ``chN_*``
     - ``core_clk``
     - 500 ps in, 560 ps out
     - 5000 ps
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 5000 ps
     - 5000 ps
   * - ``scan_in[18:0]``, ``scan_out[18:0]``
     - ``core_clk``
     - 625 ps
     - 5000 ps
   * - ``scan_in[19]``, ``scan_out[19]``
     - ``ring_clk``
     - 625 ps
     - 5000 ps

The scan ports carry no data in functional mode, and the functional ports
none in shift mode. They still get a budget, so that no endpoint is left
unconstrained in either mode. The specification's limits give only the
functional budgets of the functional ports and the shift budgets of the
scan ports, so the sign-off configuration lists the others as port entries
of its own: ``scan_*`` in func with [0, 0.625] ns and ``*`` in shift with
[0, 5.0] ns, both ways.

The exceptions, each with its reason in the file, are:

* ``core_rst_n`` and ``ring_rst_n`` are asynchronous and enter a two-flop
  synchronizer. Each is bounded by a maximum delay of 1250 ps without clock
  latency, and has no hold check.
* Every path between ``core_clk`` and ``ring_clk`` ends in a two-flop
  synchronizer or carries the held data of a toggle handshake. Each
  direction is bounded by a maximum delay of 1250 ps without clock latency,
  and has no hold check. No clock group removes the bound.
* Bits 5:0 of ``chN_req_addr`` are tied low in the partition, because block
  addresses are 64-byte aligned, so they are set to a constant.

1250 ps is the longest maximum delay that the limits allow. The 139 input
bits that the design ignores (bits 2:0 of the base and the stride, the
reserved op bits and the index bits above the address) drive nothing, and
are the only endpoints that the flow's check allows to stay unconstrained.

Floorplan
---------

The four partitions stand in a row along the south edge, channel pins down,
above a strip of port buffers. A band across the whole width holds the ROB
banks and the logic that serves the partitions' north pins. A column west
of the row holds the logic that has no business above the partitions: the
ingress queues, the address generator, the steering core and the ring node.
The requirements ask for a wide top of about 2:1, which the flow reads as
die width over die height from 1.8 to 2.2, and the die must stay within
110,000 um2. The row fixes about 368 um of width, and a taller band cannot
widen the top, so the outline is derived from the height. The band is made
as tall as its wires need, the die is made 1.90 times as wide as it is
tall, and the column takes the width that the row leaves. The floorplan stops if
the aspect falls outside 1.8 to 2.2, if the die exceeds 110,000 um2, or if
the column is narrower than 40 um.

.. list-table:: Derived sizes
   :header-rows: 1

   * - Size
     - Value
     - Derivation
   * - Partition
     - 84.510 x 168.480 um
     - from its abstract
   * - Channel between partitions
     - 10.098 um
     - 10 um, rounded up so that the partition pitch (94.608 um) stays on
       the 0.432 um grid and the partitions' pins on the top's M3 and M5
       tracks (limit 12 um)
   * - Row
     - 368.334 um
     - 4 x 84.510 + 3 x 10.098
   * - Strip under the partitions
     - 8.64 um
     - 32 rows of channel port buffers
   * - Lower tier of the band
     - 23.76 um
     - the horizontal tracks that the nets across the bank row need, found
       at the global route (see below)
   * - Band
     - 58.32 um
     - lower tier, a bank with its halos (30.16 um) and 4.32 um for the
       port buffers above the banks, rounded up to the 2.16 um row step
   * - Die height
     - 239.760 um
     - 8.64 + 168.48 + 58.32, with a 2.16 um core margin on both sides, so
       that rows start on the M2 track pattern
   * - Die width
     - 455.328 um
     - 1.90 times the height, on the placement grid
   * - East margin
     - 10.098 um
     - at least 10 um between the row and the core edge, with the row's
       first partition on the placement grid
   * - Column
     - 71.496 um
     - the core width less the row, the east margin and the 1.08 um halo
       west of ``u_chan0``
   * - Die
     - 455.328 x 239.760 um, 109,169 um2 (1.899:1)
     - against the goal of 110,000 um2

The band's height is set by the wires that run east and west through it,
not by its cells, which take 19.5% of the band and the column beside the
banks. The banks block M1 to M4, so over a bank only M6 carries horizontal
signals, and every cut through the bank row must pass the steering
broadcast, the partitions' return data and the bank writes in the lower
tier or above the banks. About 1,770 nets cross the busiest cut, at the
west edge of the third bank pair. On the first netlist a lower tier of
10.80 um (band 45.36 um) overflowed on 622 gcell edges, one of 17.28 um on
4, and 19.44 um routed with no overflow. The block-interleave netlist
overflowed on 4 edges after repair at 19.44 um, and at 21.60 um it kept a
single edge of margin, which a change in the clock tree used up. At
23.76 um neither global route overflows (run record "Top-level outline").

The aspect is chosen for that tier within the die goal. At 2:1 a die
239.760 um tall would be 479.520 um wide and 114,970 um2, over the goal, so
the aspect is lowered to 1.90, which keeps 831 um2 in hand. At 1.90 the
next row step, a tier of 25.92 um, would make the die 459.648 x 241.920 um
and 111,198 um2, over the goal again. The lower aspect narrows the column,
not the band, and 71.50 um still holds the front and ring regions. The rows beside the partitions are cut back to the column's width,
and a placement blockage covers the channels and the east margin, so that
they carry wires only.

Band arrangement
~~~~~~~~~~~~~~~~

The requirements fix the ports' edges, not the arrangement inside the band,
which follows the data flow. The grant loop decides the middle. Each
partition's return lanes leave from flops, pass the top's arbiter and come
back as ``ret_grant``, which drives the partition's presentation logic
without a flop, so the loop closes in two cycles only if the arbiter is
near every partition. The loop to the farthest partition is shortest with
the arbiter halfway between the outermost return valid and grant pins of
the row. The floorplan finds these pins in the partition's abstract, so the
place follows the partition's pin plan. With the present abstract and
outline they span 131.41 um to 431.36 um, and the arbiter stands at
281.38 um. A first floorplan that put the arbiter with the banks at one
end of the band, up to 300 um from ``u_chan0``, missed setup on
``ret_grant`` by 244 ps once clocks were real.

The banks therefore stand around the arbiter, at least 4.32 um below the
north core edge, in four pairs with 28 um channels, whose west edges
stand at x = 206.064, 250.992, 295.488 and 340.416 um. The two
banks of a pair stand back to back with their pins facing outward (bank 2p
in R0, bank 2p+1 mirrored), so that banks 2p and 2p+1, which share a bank
pair of the arbiter, are fed from the logic on both sides. Pairs that each
faced a channel of their own gathered the ROB's logic between the first
two pairs and overflowed on 448 gcell edges, so they were not kept. The
floorplan gives the units regions that guide the global placement:

.. list-table:: Unit regions
   :header-rows: 1

   * - Region
     - Units
     - Place
   * - ``steer0`` to ``steer3``
     - steering buffer N
     - over partition N, in the lower tier and in the whole band beside
       the ``rob`` region, so that its arrivals meet the partition's
       arrival pins
   * - ``rob``
     - ``u_rob``, ``u_wb``, the bank wrappers
     - above the lower tier, the banks and 28 um on either side
   * - ``front``
     - ``u_ingress``, ``u_agen``, the steering core
     - the column above the ``ring`` region, under the ``op`` and ``idx``
       ports
   * - ``ring``
     - ``u_ring``, ``u_ring_core`` and the ring ports' buffers
     - the south-west corner of the column, half its width and as tall as
       the units need at 30%, beside the ring ports
   * - ``strip``
     - the channel port buffers
     - the strip under the partitions, closed to all other cells

The regions hold their units only for the wire-length placement. Most are
removed before the timing-driven placement, because the legalizer keeps
every cell outside a group out of the regions, and the repair and clock
buffers of later stages join no group. The strip stays until the cells are
legal, or the placer spills the band's overflow into it. The ring region
stays as long, because without it the ring node drifted to the column's
east edge, 60 to 80 um from its ports, and nothing else needs its room.
The reset distribution has no region.

.. list-table:: Pin plan
   :header-rows: 1

   * - Ports
     - Edge
     - Placement
   * - ``core_clk``
     - north
     - over the middle of the partitions' clock pins (x = 258.876 um), on
       the M5 track nearest to it
   * - ``chN_*``
     - south
     - each right under the partition pin that it feeds, on the same layer
       (M3 or M5)
   * - ``op_*``, ``idx_*``, ``core_rst_n``
     - north
     - from the west edge to the ``rob`` region, over the column, M3 and
       M5
   * - ``wb_*``
     - north
     - from the west end of the ``rob`` region eastward
   * - ``scan_en``, ``scan_in[18:0]``, ``scan_out[18:0]``
     - north
     - anywhere on the edge, next to the partitions' scan pins and the ends
       of the top's chains
   * - ``ring_*``, ``ring_clk``, ``ring_rst_n``, ``scan_in[19]``,
       ``scan_out[19]``
     - west
     - along the ``ring`` region, where the ring node sits

A pin's location is its center, so every pin is placed half its length
inside its edge. The free ports are placed once at the floorplan and again
after the first global placement, when their cells and chain ends are
known. Every port has a buffer of its own next to it, kept as it is by the
later repairs, because sign-off wants a buffer between each switching port
and the logic.

Power grid
----------

Rails on M1 and M2 follow the rows, and M5 straps (0.12 um, 5.4 um pitch)
join them to the mesh. The mesh uses M8 and M9 only, with VSS halfway
between the VDD straps. M8 has 2.0 um straps (the widest that the layer
allows) at a 10 um pitch. M9 has 1.5 um straps at a 5 um pitch, the most
metal that the 1 um spacing of wide M9 leaves, because the pads' current
runs up to 20 um along M9 to the M8 crossings and M9's vias reach no
signal layer. Each partition has
its supply pins on M6, which M7 straps over the partition (0.544 um,
10.8 um pitch) join to the mesh. The banks' supply pins are M4 bars across
each bank, which M5 straps every 1.08 um over the bank join to the mesh,
because a bank draws several times the current of the cells beside it.

The stack from M5 to M8 and the M8 to M9 vias get a wider cut pitch than
the default (0.078 um and 0.114 um), because the default arrays break the
V6 and V8 cut spacing. A stack from M5 to M8 has at most six rows of cuts,
so that its M6 pad blocks 0.47 um of M6 tracks under each M8 strap instead
of the strap's full 2.0 um. M6 is the only layer on which signals cross the
bank row. M8 and M9 get the resistance of the extraction rules (8.4e-3 and
8.9e-3), because the kit gives them none.

The top has no supply pins. The chip grid feeds it through bumps on a
40 um grid of each net, and the power grid stage models each bump by its
pad. The VSS bumps stand 20 um off the VDD bumps in both directions, so
that no two pads overlap, and every bump is centred midway between a VDD
and a VSS strap in x and in y. A 16 um pad there spans the centre lines of
three M9 and two M8 straps of its own net, and the feed points tile those
M9 straps under the pad every 1.5 um (the strap width). The VDD grid is
counted from the north-west corner of the core, half a pitch in, so that a
VDD row (y = 242.16 um) crosses the banks. This gives VDD 1,800 points
under 60 bumps and VSS 1,923 under 77. The pad size, the stagger and the bumps'
phase against the mesh are integration assumptions (see the integration
notes, Power). A single point off the crossings of its net's straps sends
its whole current along the thin M9 strap, and reads far more drop than the
pad that it stands for.

The power grid stage writes the points to ``build/gcu/feed_points.txt``
(net, layer, x, y in um), and ``flow/gcu/power_sources.tcl`` turns that
file into ``signoff/gcu_power.toml``, the ``power.sources`` of the sign-off
configuration. The static drop limit of the top is 2%, and the run record
"Top-level power grid" has the runs behind the grid and its feed points.

Scan chains
-----------

The flops are swapped for scan flops after the floorplan, and the top's own
chains are stitched by location after a first global placement. The
``core_clk`` flops form chains 16 to 18 (2,977, 2,978 and 2,977 flops) and
the ``ring_clk`` flops chain 19 (100). A flop belongs to the domain of the
clock port that reaches it through clock gates, buffers and inverters, and
the stitch stops with an error if any scan flop is reached by neither clock
or by both. Each domain is cut into slabs of equal count from west to east,
one a chain, and each slab is run through in 2.16 um bands of alternating
direction. A synchronizer's first stage is always followed by its own
second stage, so that no chain ends on a first stage. Chains 0 to 15
belong to the partitions.

Clock structure
---------------

``core_clk`` enters on the north edge over the middle of the partitions'
clock pins, which is 31 um east of the die's middle because of the column.
A balanced trunk runs
down to 2.16 um above the partitions' north edges and splits twice, as an
H, to the four partition clock pins at the middle of each partition's north
edge. Every branch of the trunk has the same length and the same buffers,
so the four pins see the same insertion. The top's own flops and banks of
each quarter hang on a tap beside the partition pin at the trunk's end, so
that most of every clock path is shared between the two levels and on-chip
variation adds little skew between them. All clock cells are the
partition's own tree cells (``BUFx4``, ``BUFx8`` and ``BUFx12f`` in LVT),
so that the two levels keep their match from the slow to the fast corner.

``make cts-top`` builds the structure in this order:

1. The banks' clock pins are taken off the clock, because the tree builder
   would give them a tree of their own.
2. The trunk and the four taps are placed by script.
3. The trees behind the 117 clock gates are built first, then the trees
   under the taps, which balance each gate with the latency behind it, and
   the ``ring_clk`` tree.
4. Each bank gets a buffer beside the nearest leaf of the register tree,
   fed from the net above that leaf. A bank's two clock pins (25 fF each)
   load a buffer far more than a leaf of flops, so each bank buffer is then
   moved up the tree while that brings the bank closer to the flops.
5. Each tap is delayed by ``BUFx2`` cells until the mean arrival at its
   sinks meets the partition pin's arrival plus the partition's own
   insertion, the middle of the ``min_clock_tree_path`` and
   ``max_clock_tree_path`` arcs of its slow view at the pin's slew. A step
   that takes the mean further from its target is taken back.
6. Each leaf buffer under a tap whose sinks arrive more than 4 ps before
   that target is delayed the same way. A tap's tree spreads over the band
   and, at the west end, over the column, and its leaves part by up to
   60 ps, which the tap's mean alone leaves in place. On the final layout
   13 leaves of tap 1 are delayed.
7. The ``ring_clk`` tree is delayed the same way to the mean of the
   ``core_clk`` flops, because shift mode clocks both trees from one scan
   clock and the paths between the domains would otherwise miss hold by
   the difference (285 ps before the delays).
8. The trunk, taps, delays and bank buffers are kept as built, and the
   trunk's nets too, because a slew repair at the global route once
   buffered the west half of the trunk and clocked partitions 0 and 1
   36 ps after 2 and 3. The constraints are read again with the tree built, and setup and then hold
   (10 ps of margin) are repaired at SS and FF in one session.

.. list-table:: Insertion budget at SS with the 5% late derate
   :header-rows: 1

   * - Part
     - Budget
   * - ``core_clk`` pin to the partition clock pins (trunk)
     - 300 ps
   * - Inside the partition
     - 265 ps
   * - Total, against the 595 ps cap
     - 565 ps
   * - Skew of the whole tree, every corner
     - 100 ps

Routing
-------

Signals route on M2 to M7 and clocks on M4 to M7. The global route holds
back 20% of M2, where the cells' pins are, and 10% of M3 and M5, where the
partitions' and ports' pins are, and nothing of M4, M6 and M7. With the
kit's flat 25% the band overflowed even at its present height. The global
route runs once, the design is repaired on its wires (slew, setup, and
hold with 10 ps of margin at SS and FF), and the changed nets are routed
again. The detailed route runs on M2 to M7, and every gap in the rows is
then filled. The database is saved before extraction, which drops the
router's patches.

The flow repairs the functional mode with ``scan_en`` free, so the shift
paths are timed there against the functional clocks' mean arrivals. Shift
mode clocks both trees from one scan clock and anchors every scan port at
the mean arrival of all its registers, so a few paths that met hold in the
flow miss it there, the ring chain's scan input first. ``make eco-top``
therefore reads the routed database with the shift constraints, extracts
it, takes out the fill, repairs hold with 5 ps of margin at SS, TT and FF,
legalizes the new cells, routes the touched nets again globally and in
detail, and fills the rows again. It stops on a router marker. The final
files are written from its database.

Final files
-----------

``make final-top`` writes ``build/gcu/final/``: the database, the DEF, the
netlist without taps and fillers, one SPEF a corner (the kit has one set of
extraction rules, so the three are equal), and the GDS. The GDS is merged
by KLayout (``flow/gcu/gds.py``) from the final DEF with the platform's
layer map, every LEF given by its full path, the kit's RVT and LVT cell
layouts and the partition's GDS. A cell drawn by a LEF is emptied and filled
from those layouts, kit cells first, and the partition's own copies of kit
cells are skipped, so that every cell keeps the kit's layout once. The
register files have no layout and stay empty. Any other cell left without a
layout stops the merge.

Release 1.2
-----------

Release 1.2 builds the top anew on the views of the partition of release
1.2 (*Channel partition flow*, section Release 1.2). The top's RTL is
unchanged. Its files stand beside those of releases 1.0 and 1.1:
``constraints/release_1_2/gcu_{func,shift}.sdc``, which read release 1.0's
and add nothing, since every port of the top faces the outside and keeps
its budget, ``flow/gcu_1_2/``, ``mk/flow_top_1_2.mk``,
``designs/gcu_1_2.json`` and ``signoff/gcu_1_2.toml``, with the build in
``build/gcu_1_2``. ``make final-top-1.2`` builds it to GDS on the
partition of release 1.2.

.. list-table:: Stages of release 1.2
   :header-rows: 1

   * - Stage
     - Change from release 1.0
   * - Synthesis
     - the partition's views of release 1.2, release 1.0's constraints
   * - Floorplan
     - release 1.0's script, then every pin put where release 1.0's final
       layout has it and locked (``flow/gcu_1_2/pins.tcl``), so that the
       placement's pin step keeps them
   * - Power grid to detailed route
     - release 1.0's scripts with the settings of ``flow/gcu_1_2/setup.tcl``:
       a hold margin of 8 ps after the tree and the global route, hold
       repair of the ends that miss the margin only, and a placement
       density of 0.58 in place of 0.60, since on the partition with the
       refused-element mark the global route at 0.60 overflowed by one
       track on four gcell edges between the reorder buffer and channel 2's
       steering buffer; and a soft placement blockage 3 um deep beside
       each bank's pin edge (``flow/gcu_1_2/bank_edges.tcl``), from 3 um
       under the bank to 3 um over it, added before the first placement
   * - Repair on the routed wires
     - ``flow/gcu_1_2/eco.tcl``: in ``func`` at SS, TT and FF with
       ``scan_en`` held at 0, LVT on the paths under the setup goal, then
       LVT recovery, then hold with release 1.0's margin of 5 ps; again in
       ``shift`` with ``scan_en`` held at 1. Release 1.0 repaired the routed
       wires in ``shift`` alone.

The top's layout timing sees each partition through its views, so the mean
clock arrival that the port budgets count from is that of the top's own
registers. The flat timing check takes every register of the block, and in
shift mode it put the ring inputs of the first 1.2 top up to 14 ps closer to
their capturing clock than the layout saw: five ends missed hold by up to
8.8 ps at SS in shift mode (``make checks-1.2``). A last stage on the routed
database, ``7_eco_flat`` (``flow/gcu_1_2/flat_holds.tcl`` and
``flow/gcu_1_2/eco_flat.tcl``), therefore links both netlists flat at SS
and FF in both modes, lists every end under the routed margin of 5 ps, and
puts delay cells before each such end until the layout's timing shows the
delay that the flat timing asks for at each corner. The first stage of each
synchronizer gets 15 ps in place of 5. In shift mode the scan clock enters
at ``ring_clk`` and ``core_clk`` and reaches the two sides of a
synchronizer through different trees, and the sign-off command read the
end of the ``CFG`` request toggle at -0.6 ps where this timing read +8.9.
On the build of the mended sources the stage added 2 cells, before the
first stages of the ``CFG`` request and acknowledge synchronizers.

A bank's 210 pins stand on one vertical edge, the west one in R0 and the
east one in MY, and their wires leave it on horizontal tracks. With the
partition of the seventh build (run record *Release 1.2: five defects
mended, and the rates in every rotation phase*, section Seventh builds) the
global route at 0.58 filled a horizontal gcell edge 5 um under bank 2's pin
edge to its capacity, 25 of 25 tracks, which the router counts as overflow,
and at 0.56 the first route overflowed five edges at the corners of the pin
edges of banks 2 and 3 and the repaired route still one. With the soft
blockages trial routes ended with no overflow at 0.56, 0.58 and 0.60, and
1.5 um deep still left one edge at 0.58. A soft blockage keeps the global
placer out and leaves the legalizer free, so the taps and end caps under it
stay legal.

Outline, partition places, bank places, power grid, unit regions and clock
structure come from release 1.0's scripts, which derive them from the
partition's abstract and the top's netlist, and both are as in release 1.0.
The sign-off configuration freezes outline, pins and pin order against
release 1.0's final DEF.

The recovery of RVT cells keeps a swap only where the worst setup slack at
SS through the cell stays at release 1.1's +111.4 ps plus 30 ps, in the
layout's timing. The 30 ps cover sign-off's parasitics on the top's long
nets, where sign-off reads about 5% more capacitance than the layout's
extraction: on release 1.2's third build the path from ``u_chan3/evt_rsp``
through nine buffers to the register ring read +102.4 ps at sign-off and
+126.3 ps in the layout. Ahead of the recovery, up to 200 paths under that slack get
LVT twins for their RVT logic cells, one path at a time from the latest
(``flow/common_1_2/late_paths.tcl``), because the top's setup repair acts on
failing paths only and placement leaves a few paths between zero and the
goal. Flip-flops and clock cells keep their flavor, and a path with no RVT
cell left is passed over. The twins share footprint and pins, so the wires
stay as routed. The step leaves out the clock networks of ``core_clk`` and
``ring_clk`` and the cells that the flow marks as not to be touched (the
trunk and the port buffers). On release 1.2's fifth build it changed 35
cells on 5 paths, and the recovery then swapped 4,232 LVT cells to RVT and
kept 721. In the layout's timing of the final database in ``func`` at SS,
the worst path reads +131.1 ps, from ``count_ops[0]`` to ``count_ops[31]``
of the register ring's counters, which has no RVT cell left, and sign-off
read +134.0 ps, from ``u_chan3/evt_rsp``.

A first build freed the steering core from the west column's region, so
that the placer could pull it toward its four buffers over the partitions.
The core moved into the band above ``u_chan0``, setup at placement rose
from +2.9 to +46.9 ps, but the buffers on the trees that steering drives
went from 4,517 to 5,584 and their routed wire from 203.7 to 222.0 mm,
because the eight addresses now crossed from the column to the core and
from the core to all four buffers. The steering core stays in the column,
as in release 1.0.

Results
-------

The figures below come from one run of ``make final-top THREADS=8`` at
commit ``be8c31d`` (run I of the run record "Top-level outline"), on the
partition's views of 84.456 x 168.480 um and the outline above. Timing is
at each corner with the derates and uncertainties above, on extracted
parasitics for the routed stages, in functional mode but for the ECO's own
line. The ROB banks and the partition's register files have a typical view
only, so every figure that rests on them is an estimate. The partition is
timed by its views, not flat.

.. list-table:: Stages
   :header-rows: 1

   * - Stage
     - Setup WNS SS
     - Hold WNS SS
     - Setup WNS FF
     - Hold WNS FF
     - Cells
     - Time
   * - Placement (ideal clocks, SS only)
     - +20.9 ps
     - +36.4 ps
     -
     -
     - 49,159
     - 33 s
   * - Clock tree and repair
     - +67.7 ps
     - +29.5 ps
     - +308.5 ps
     - +10.0 ps
     - 52,316
     - 34 s
   * - Global route and repair
     - +118.1 ps
     - +34.5 ps
     - +326.0 ps
     - +11.5 ps
     - 57,081
     - 15 s
   * - Detailed route and fill
     - +130.7 ps
     - +34.5 ps
     - +334.0 ps
     - +10.9 ps
     - 57,081
     - 40 s
   * - Hold ECO, shift mode, after
     -
     - +34.5 ps
     -
     - +12.0 ps
     - 57,276
     - 18 s
   * - Final files, functional mode
     - +130.7 ps
     - +34.5 ps
     - +334.0 ps
     - +12.0 ps
     - 57,276
     - 14 s

Every TNS is 0. At TT the final design has +269.4 ps of setup and +20.6 ps
of hold slack. The final top has 57,276 cells of 8,360 um2 besides taps
and fill, and its core is 63.4% used, banks and partitions included. The
global route overflowed on no gcell edge in either pass, and the detailed
routes of the route and ECO stages left no marker.

.. list-table:: Clock arrival through the hierarchy at SS, final, from make clock-insertion
   :header-rows: 1

   * - Figure
     - SS
     - Limit or share
   * - ``core_clk`` port to the partition pins
     - 170.4 ps
     - 300 ps
   * - Latest sink (insertion)
     - 383.7 ps
     - 595 ps
   * - Skew over every pair of sinks
     - 71.9 ps
     - 100 ps
   * - Partition tree
     - 12.1 ps
     - 40 ps, the partition's own target
   * - Hierarchy
     - 71.9 ps
     - none

Every sink is inside the 595 ps cap and the skew inside the 100 ps limit,
with 28.1 ps to spare. The hierarchy's figure has no budget of its own. The checks guide (Clock
insertion and skew) defines each figure. ``make utilization`` passes on
this layout, with the aspect at 1.899.

The sign-off command's groups, ``make flat-timing`` and the power and drop
analysis were not run on this layout. The last figures of those on the
top come from the 2:1 outline of run E, in the run record "Top-level
outline". The power and drop groups need the partition's own sign-off
report, ``build/signoff/gcu_chan/report.json``, which ``make signoff-chan``
writes.
