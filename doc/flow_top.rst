Top-level flow
==============

The top level ``gcu`` holds four instances of the hardened channel
partition ``gcu_chan`` (``u_chan0`` to ``u_chan3``), the eight ROB banks
(``fakeregfile_64x64``) and about 40,000 cells of its own. It is built from
RVT and LVT cells only, at 800 MHz. The partition is read as a block: its
abstract gives the layout its size, pins and obstructions, and its timing
view stands for it in synthesis and timing. This page describes the flow
from synthesis through placement and a first clock tree, how the outline
and the pin plan are derived, and how you run it.

Running the flow
----------------

The flow is driven by make from the root of the checkout. Each stage writes
its database, log and reports under ``build/gcu/`` and reruns only when the
content of its inputs changes.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make synth-top``
     - ``build/gcu/synth/gcu.v``, the synthesized netlist with the partition
       as a cell of its timing view
   * - ``make floorplan-top``
     - ``2_floorplan.odb``: outline, partitions, banks, pins, taps, scan flops
   * - ``make pdn-top``
     - ``3_pdn.odb`` and the feed points of the supply mesh
   * - ``make place-top``
     - ``4_place.odb``, ``4_place.def`` for the early sign-off run, and the
       picture ``4_place.png``
   * - ``make cts-top``
     - ``5_cts.odb``, the trunk, taps and trees (a first build)

The partition views are taken from ``build/gcu_chan/views/`` by default.
You can point the flow at other views with ``TOP_CHAN_LEF`` and
``TOP_CHAN_LIB`` on the make command line, and pin the thread count with
``THREADS``::

    make place-top THREADS=4 TOP_CHAN_LEF=path/gcu_chan.lef TOP_CHAN_LIB=path/gcu_chan_SS.lib

A missing view stops the flow with a message that names it. The early
sign-off run reads ``build/gcu/4_place.def``. The tools that run each step
are listed in ``tools/README.rst``.

Every stage leaves ``reports/STAGE.summary`` (slack, cell count, area and
utilization), the worst setup and hold paths, the slew and load violators,
the unconstrained endpoints, and ``reports/STAGE.seconds``.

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
then propagates the clocks and anchors each budget at the register nearest
the mean clock arrival.

.. list-table:: Port budgets (-max; every -min is 0)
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
scan ports, so the sign-off configuration must list the others as port
entries of its own: ``scan_*`` in func with [0, 0.625] ns and ``*`` in shift
with [0, 5.0] ns, both ways.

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

1250 ps is the longest maximum delay that the limits allow.

Floorplan
---------

The outline follows the Floorplan section of the Loire-GCU architecture,
sized again from the real partition and the top's synthesized area. The
four partitions stand in a row along the south edge, channel pins down,
above a strip of port buffers. A band across the north holds the top's own
logic: ingress, address generator and steering under the ``op`` and ``idx``
ports in the west half, and the ROB banks with the arbiter, crossbar and
writeback under the ``wb`` ports in the east half.

.. list-table:: Derived sizes
   :header-rows: 1

   * - Size
     - Value
     - Derivation
   * - Partition
     - 84.726 x 166.320 um
     - from its abstract
   * - Channel between partitions
     - 10.314 um
     - 10 um, rounded up so that the partition pitch stays on the 0.432 um
       grid and the partitions' pins on the top's M3 and M5 tracks (limit
       12 um)
   * - Side margin
     - 10.368 um
     - 10 um, rounded up to the same grid
   * - Strip under the partitions
     - 8.64 um
     - 32 rows of port buffers
   * - North band
     - 43.20 um
     - (6753 um2 of own cells after scan + 364 um2 of port buffers) / 0.50 +
       2618 um2 of banks with halos, over the core width, rounded up to
       2.16 um; never less than a bank with its halos and two rows
   * - Core
     - 390.582 x 218.160 um
     - 2 x 10.368 + 4 x 84.726 + 3 x 10.314 wide, 8.64 + 166.32 + 43.20
       tall
   * - Die
     - 394.902 x 222.480 um (1.78:1)
     - core with a 2.16 um margin, so that rows start on the M2 track
       pattern

The partitions are placed at y = 10.8 um. The banks sit 4.32 um below the
north core edge, in four pairs spread evenly over the east half, 25.68 um
apart. The two banks of a pair stand back to back with their pins facing
outward (bank 2p in R0 and bank 2p+1 mirrored), so that banks 2p and 2p+1,
which share a bank pair of the return arbiter, are fed from the logic on
both sides. Rows are cut 1.08 um around every partition and bank, and taps
stand every 25 um with an end cap on each row segment.

.. list-table:: Pin plan
   :header-rows: 1

   * - Ports
     - Edge
     - Placement
   * - ``core_clk``
     - north
     - middle of the edge, M5
   * - ``chN_*``
     - south
     - each right under the partition pin that it feeds, on the same layer
       (M3 or M5)
   * - ``op_*``, ``idx_*``, ``core_rst_n``
     - north
     - west half, M3 and M5
   * - ``wb_*``
     - north
     - east half, over the banks
   * - ``scan_en``, ``scan_in[18:0]``, ``scan_out[18:0]``
     - north
     - anywhere on the edge, next to the partitions' scan pins and the ends
       of the top's chains
   * - ``ring_*``, ``ring_clk``, ``ring_rst_n``, ``scan_in[19]``,
       ``scan_out[19]``
     - west
     - beside the band, where the ring node sits

The free ports are placed once at the floorplan and again after the first
global placement, when their cells and chain ends are known.

Power grid
----------

Rails on M1 and M2 follow the rows, and M5 straps (0.12 um, 5.4 um pitch)
join them to the mesh. The mesh uses M8 and M9 only, 1.6 um straps at a
20 um pitch, with VSS halfway between the VDD straps. Each partition has
its supply pins on M6, which M7 straps over the partition (0.544 um,
10.8 um pitch) join to the mesh. The banks' M4 supply bars are reached by
the M5 straps over them. Signals route on M2 to M7.

The stack from M5 to M8 and the M8 to M9 vias get a wider cut pitch than
the default (0.078 um and 0.114 um), because the default arrays break the
V6 and V8 cut spacing. M8 and M9 get the resistance of the extraction rules
(8.4e-3 and 8.9e-3), because the kit gives them none.

The top has no supply pins. The chip grid is represented by feed points on
every other M9 strap of each net, every 40 um along it, which gives each
net a 40 um grid of points. The power grid stage writes them to
``build/gcu/feed_points.txt`` (net, layer, x, y in um) for the sign-off
configuration's power sources, and as ``VDD.vsrc`` and ``VSS.vsrc`` for the
power grid analysis.

Scan chains
-----------

The flops are swapped for scan flops after the floorplan, and the top's own
chains are stitched by location after a first global placement. The
``core_clk`` flops form chains 16 to 18 and the ``ring_clk`` flops chain 19.
A flop belongs to the domain of the clock port that reaches it through
clock gates, buffers and inverters, and the stitch stops with an error if
any scan flop is reached by neither clock or by both. Each domain is cut
into slabs of equal count from west to east, one a chain, and each slab is
run through in 2.16 um bands of alternating direction. A synchronizer's
first stage is always followed by its own second stage, so that no chain
ends on a first stage. Chains 0 to 15 belong to the partitions.

Clock structure
---------------

``core_clk`` enters at the middle of the north edge. A balanced trunk runs
down to 2.16 um above the partitions' north edges and splits twice, as an
H, to the four partition clock pins at the middle of each partition's north
edge. Every branch of the trunk has the same length and the same buffers
(``BUFx12f_ASAP7_75t_R``), so the four pins see the same insertion. The
top's own flops and the ROB banks hang on taps taken from the trunk ends
next to the partition pins, one for each quarter of the band, and its clock
gates on a second tap beside it, because the trees behind the gates add
latency that the flops' tree lacks. Most of every clock path is then shared
between the two levels, and on-chip variation adds little skew between
them.

``make cts-top`` builds this structure. The trunk is placed by script,
trees are built under the taps, under the clock gates and on ``ring_clk``,
and each tap is then delayed by ``BUFx2_ASAP7_75t_R`` cells until the mean
arrival at its sinks is within 10 ps of the partition pin's arrival plus
the partition's own insertion, which is read from the
``max_clock_tree_path`` arc of its timing view. A tap whose sinks are
already late is reported and left as it is.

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
   * - Skew between the levels
     - 40 ps

In shift mode both clock ports carry ``scan_clk``. No chain crosses the
domains, but the functional paths between them stay timed in shift, with
hold checks, because the scan flops' timing arcs do not depend on
``scan_en``. The ``ring_clk`` tree must therefore be delayed to about the
``core_clk`` insertion at the fast corner, or those paths fail hold in
shift mode. This is not done yet.

Results at placement
--------------------

The figures below come from one run of synthesis, floorplan, power grid and
placement on four threads. ``make synth-top`` hands the partition's timing
view to synthesis in ``SYNTH_EXTRA_LIBERTY``, which the synthesis script does
not read yet, so this run read the view through a copy of the script outside
the checkout. The partition views were written from the placed partition,
before its clock tree, so the figures are estimates: the partition's
clock-to-output and setup arcs hold no insertion delay yet, and the top's
clocks are ideal. Once the views carry the partition's tree, the top must be
timed with its own tree, or its registers given that insertion as ideal
latency. Timing is at SS with the derates and uncertainties above.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Own cells after synthesis
     - 40,105 (9,031 flops)
   * - Cells at placement (port buffers, repair and taps included)
     - 54,929
   * - Port buffers
     - 3,399
   * - Chains 16, 17, 18, 19
     - 2,977, 2,978, 2,977 and 99 flops
   * - Setup WNS, TNS (func)
     - +71.7 ps, 0 ps
   * - Hold WNS (func, SS)
     - +25.1 ps
   * - Runtime: synthesis, floorplan, power grid, placement
     - 6 s, 3 s, 2 s, 15 s

The worst setup endpoint is ``u_chan0/ret_grant[0]``, the grant that
drives the partition's return lanes without a flop. Next come the ROB
bank write data registers (``u_rob/bank_wdata``) behind the return
crossbar, at +75 ps.

The early sign-off run (constraints, exceptions, endpoints and taps, in
both modes) passed on this placement with a configuration that adds the
port entries described under Constraints. Routing, power and drop were not
run.

Clock tree, first build
-----------------------

The clock tree stage was run once on the placement above. No partition
view with a clock tree existed, so the partition's timing view was
rewritten by hand for this run: 265 ps of insertion added to every
clock-to-output and hold arc and taken from every setup arc, and the clock
pin given 3 fF. The figures are therefore estimates of the structure, not
of the design. The tree was timed at SS with the derates, on placement
parasitics, and no timing repair followed it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Arrival at the four partition clock pins
     - 214.7 to 215.9 ps
   * - Partition flops (pin plus 265 ps)
     - about 480 ps
   * - Top flops, sampled one in twenty
     - 423 to 550 ps, median 479 ps
   * - ROB bank clock pins
     - 475 to 493 ps
   * - ``ring_clk`` flops
     - 93 to 111 ps
   * - Delay cells on the taps
     - 1 to 5 a tap, 23 in all
   * - Setup WNS, TNS; hold WNS (func)
     - -244.3 ps, -1092 ps; -103.4 ps
   * - Runtime
     - 10 s

The trunk stays well inside its 300 ps, and the mean of each tap meets the
partition flops, but the top's own flops still spread over 127 ps, against
40 ps of skew allowed between the levels. Most of the spread comes from the
trees behind the 117 clock gates, which are built one by one and differ by
up to 70 ps among themselves. The setup misses are all on ``ret_grant``
into ``u_chan0`` and ``u_chan1``, whose grant registers sit in the east
half of the band, up to 300 um away.
