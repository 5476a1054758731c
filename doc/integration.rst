Loire-GCU integration notes
===========================

The GCU is delivered as one hard block, ``gcu``, with its four channel
partitions (``gcu_chan``, instances ``u_chan0`` to ``u_chan3``) and its 24
register files inside. You place one next to each vector core, with the
four memory channels on its south edge, the vector register file on its
north edge and the register ring on its west edge. The block is built from
RVT and LVT cells only, and none of the cells that you add around it (clock
buffers, hold buffers, ECO cells) may be SLVT either. What the ports do is
specified in the Loire-GCU interface, and the sizes and budgets are derived
in the Loire-GCU specification.

These notes describe the final layouts of both levels, built and signed
off in the whole run from a clean checkout at commit aa743d9 (run record
"Whole run from a clean checkout at commit aa743d9"), in which both levels
ended with SIGNOFF PASS. The views were built on that run's layouts by
``make views check-models THREADS=8``. Every figure below names the run or
command that made it. The sign-off slack, power and drop figures come from
that run's sign-off reports.

The register files have a typical timing view only, which both levels
derate by 10%, so every timing, power and drop figure that passes through a
register file is an estimate.

Outline and pins
----------------

The outlines and pins below are read from the abstracts that ``make views``
wrote (``build/views/LEVEL/LEVEL.lef``), and the partitions' positions from
the components of the top's final DEF. Pin positions are pin centres, x
from the west edge and y from the south edge, in um.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``gcu``
     - ``gcu_chan``
   * - Outline
     - 455.328 x 239.760 um (109,169 um2), 1.90:1, wide
     - 84.510 x 168.480 um (14,238 um2), 1.99:1, tall
   * - Signal pins
     - 3,564: 1,174 north, 2,368 south, 22 west
     - 879: 287 north, 592 south
   * - Signal pin layers
     - M3 and M5 on the north and south edges, M4 and M6 on the west edge
     - M3 and M5
   * - Supply pins
     - VDD and VSS, M9 straps 1.5 um wide every 5 um for each net (90 of
       each). The abstract also lists the mesh below M9 as pin shapes.
     - VDD and VSS, M6 straps 0.288 um wide every 2.7 um for each net (61
       of each)
   * - Obstructions
     - M1 to M9
     - M1 to M6
   * - Signal routing
     - up to M7, with the power mesh on M8 and M9
     - up to M6

The block therefore leaves no layer for a wire of yours to cross it. The
partitions' supply pins are reached from the top's M7.

.. list-table:: ``gcu`` signal pins
   :header-rows: 1

   * - Pins
     - Edge
     - Count
     - Layers
     - Position
   * - ``op_*``
     - north
     - 98
     - M3, M5
     - x 2.3 to 52.6, among the ``idx_*`` pins
   * - ``idx_*``
     - north
     - 514
     - M3, M5
     - x 2.7 to 182.7
   * - ``core_rst_n``
     - north
     - 1
     - M3
     - x 174.2
   * - ``wb_*``
     - north
     - 521
     - M3, M5
     - x 182.8 to 366.0
   * - ``core_clk``
     - north
     - 1
     - M5
     - x 258.9
   * - ``scan_en``
     - north
     - 1
     - M3
     - x 408.0
   * - ``scan_in[18:0]``, ``scan_out[18:0]``
     - north
     - 19 each
     - M3, M5
     - x 2.2 to 370.8 and 2.8 to 411.3, spread along the edge
   * - ``ch0_req_*``, ``ch0_rsp_*``
     - south
     - 72, 520
     - M3, M5
     - x 101.4 to 135.8 and 86.3 to 147.6, over ``u_chan0``
   * - ``ch1_req_*``, ``ch1_rsp_*``
     - south
     - 72, 520
     - M3, M5
     - x 196.0 to 230.4 and 180.9 to 242.2, over ``u_chan1``
   * - ``ch2_req_*``, ``ch2_rsp_*``
     - south
     - 72, 520
     - M3, M5
     - x 290.6 to 325.0 and 275.6 to 336.8, over ``u_chan2``
   * - ``ch3_req_*``, ``ch3_rsp_*``
     - south
     - 72, 520
     - M3, M5
     - x 385.2 to 419.6 and 370.2 to 431.4, over ``u_chan3``
   * - ``ring_in_*``, ``ring_out_*``
     - west
     - 9 each
     - M4, M6
     - y 24.3 to 29.0
   * - ``ring_clk``, ``ring_rst_n``
     - west
     - 1 each
     - M4, M6
     - y 26.5 and 29.6
   * - ``scan_in[19]``, ``scan_out[19]``
     - west
     - 1 each
     - M4, M6
     - y 2.3 and 32.4

.. list-table:: ``gcu_chan`` signal pins
   :header-rows: 1

   * - Pins
     - Edge
     - Count
     - Layers
     - Position
   * - ``arr_*``
     - north
     - 114
     - M3, M5
     - x 11.6 to 72.1
   * - ``ret_*``
     - north
     - 152
     - M3, M5
     - x 13.8 to 72.9
   * - ``evt_*``
     - north
     - 3
     - M3, M5
     - x 41.2 to 45.2
   * - ``cfg_*``
     - north
     - 7
     - M3, M5
     - x 45.0 to 57.8
   * - ``core_clk``
     - north
     - 1
     - M5
     - x 42.3
   * - ``scan_en``
     - north
     - 1
     - M3
     - x 42.0
   * - ``core_rst_n``
     - north
     - 1
     - M5
     - x 47.1
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - north
     - 4 each
     - M3, M5
     - x 12.0 to 12.4 and 52.5 to 52.6
   * - ``req_*``
     - south
     - 72
     - M3, M5
     - x 26.6 to 61.1
   * - ``rsp_*``
     - south
     - 520
     - M3, M5
     - x 11.6 to 72.9

The four partitions stand in a row along the top's south edge, as drawn
(orientation ``N``), each under its own channel's pins. The band above them
holds the top's own logic and the ROB banks, and the column west of the row
holds the ingress queues, the address generator, the steering core and the
ring node.

.. list-table:: Partitions in the top's final DEF
   :header-rows: 1

   * - Instance
     - Origin (um)
     - Spans in x (um)
   * - ``u_chan0``
     - 74.736, 10.800
     - 74.736 to 159.246
   * - ``u_chan1``
     - 169.344, 10.800
     - 169.344 to 253.854
   * - ``u_chan2``
     - 263.952, 10.800
     - 263.952 to 348.462
   * - ``u_chan3``
     - 358.560, 10.800
     - 358.560 to 443.070

The partitions stand at a pitch of 94.608 um, so the channels between them
are 10.098 um wide, as the top's floorplan stage reports (``channels 10.098
um``), within the 12 um that the specification allows. All four span y =
10.800 to 179.280 um.

The block holds 196,497 cells without fill, taps and macros (four times
34,252 in the partitions and 59,489 of the top's own, from ``make
vt-report``), about twice the early estimate of 97,000 placed cells, so
reserve the outline above in the chip's floorplan rather than an area
derived from the estimate.

Hand-off views
--------------

``make views`` builds every view of both levels from their final databases
into ``build/views/gcu_chan/`` and ``build/views/gcu/``, and the Vt report
into ``build/views/vt_report.txt``. Each view is rebuilt when the final
database, its parasitics or the scripts that write it change. Each level
has the twelve files below, where ``LEVEL`` is ``gcu_chan`` or ``gcu``.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``LEVEL.gds``
     - The layout. The top's holds the partitions' layout merged. The kit's
       register files have no layout, so their cells are empty and you
       merge your own memories in their place.
   * - ``LEVEL.lef``
     - Abstract: outline, pins and obstructions.
   * - ``LEVEL_SS.lib``, ``_TT``, ``_FF``
     - Timing models, one corner a file.
   * - ``LEVEL.v``
     - Routed netlist without fill, taps and end caps, for simulation and
       timing.
   * - ``LEVEL_physical.v``
     - Routed netlist with every cell and the supply connections, for layout
       checks.
   * - ``LEVEL_SS.spef``, ``_TT``, ``_FF``
     - Parasitics of the routed level. The kit has one set of wire rules,
       so the three files are the same, byte for byte in the current build.
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - The constraints of each mode as signed off, drivers, loads and case
       analysis included. The port budgets are written against the clock
       pin of a register inside the netlist (``-reference_pin``), so read
       them with the level's netlist.

.. list-table:: Commands, from the root of the checkout
   :header-rows: 1

   * - Command
     - What it does
   * - ``make views``
     - Runs the next three.
   * - ``make views-chan-handoff``
     - Copies the partition's layout, abstract, timing models and
       parasitics as its flow wrote them, and writes its netlists and the
       constraints of each mode.
   * - ``make views-top-handoff``
     - Copies the top's layout and parasitics, writes its abstract and one
       timing model a corner, each corner in a session of its own, and
       writes its netlists and the constraints of each mode.
   * - ``make vt-report``
     - Counts the Vt of every instance of both final layouts into
       ``build/views/vt_report.txt``.
   * - ``make check-models``
     - Compares every port arc of each timing model with its routed level,
       at SS, TT and FF at both levels, then runs ``make
       check-model-fault``. It runs every time and writes its reports into
       ``build/views/check/``.
   * - ``make check-model-fault``
     - Moves one setup arc of the partition's SS model by 30 ps and fails
       unless the check rejects the model on that pin.

``gcu.v`` holds the top's own cells flat and the four partitions as
instances of the cell ``gcu_chan``, which ``gcu_chan.v`` defines, flat. For
a simulation or a layout check of the whole block, read both. For flat
timing, read both netlists, link ``gcu``, and read ``gcu_SS.spef`` and
``gcu_chan_SS.spef`` once for each partition with ``-path u_chanN``.

The top's views rely on the partition's views of the same build.

.. list-table::
   :header-rows: 1

   * - Top's view
     - Partition view that it rests on
   * - ``gcu.gds``
     - ``gcu_chan.gds``, merged into it
   * - ``gcu_CORNER.lib``
     - ``gcu_chan_CORNER.lib``, by which the top timed the partitions when
       its model was written
   * - ``gcu.v``, ``gcu_physical.v``
     - ``gcu_chan.v``, ``gcu_chan_physical.v`` for the partitions' cells
   * - ``gcu_CORNER.spef``
     - ``gcu_chan_CORNER.spef`` for the partitions' own nets
   * - ``gcu.lef``
     - none

Release 1.1
~~~~~~~~~~~

Release 1.1 changes the inside of the channel partition by a functional ECO
on its 1.0 layout (run record "Return-path ECO of release 1.1"). Its pins,
outline, clock tree and placement stay those of release 1.0, and so do the
top's own netlist and layout. ``make views-eco`` writes the views of release
1.1 into ``build/views_eco/``, with the same file names, and ``make
check-models-eco`` checks them as ``make check-models`` checks those of 1.0.
You swap the files whose content changed and keep the others.

.. list-table::
   :header-rows: 1

   * - Level
     - Swap for the 1.1 file
     - Keep the 1.0 file
   * - ``gcu_chan``
     - ``gcu_chan.gds``, ``gcu_chan.v``, ``gcu_chan_physical.v``, the three
       timing models and the three parasitics files
     - ``gcu_chan.lef``, which is the same byte for byte
   * - ``gcu``
     - ``gcu.gds``, which merges the new partition, and the three timing
       models, which time the partitions by their new models
     - ``gcu.lef``, ``gcu.v``, ``gcu_physical.v`` and the three
       parasitics files, which are the same byte for byte

The constraints of each mode (``LEVEL_func.sdc``, ``LEVEL_shift.sdc``) hold
the same budgets in both releases, line for line, but the files that ``make
views-eco`` wrote name another register as the reference pin of the port
budgets in the partition's two files and in the top's shift file. Either
register is a leaf of the same tree, so take the files of the release whose
netlist you read.
A floorplan, a pin assignment or a power grid built around release 1.0
needs no change.

Release 1.2
~~~~~~~~~~~

Release 1.2 builds both levels anew from the sources of release 1.1 with
the mends of *Loire-GCU releases*, section Release 1.2, and with fewer hold,
repair and LVT cells (*Channel partition flow* and *Top-level flow*,
sections Release 1.2). The ports and their protocol are those of release
1.1. What changes at the ports is the reset value of the core copy of
``CFG`` after a core reset (0x0000000C), a counter read after a reset of
either domain (zero until the next snapshot), and the order in which a
partition presents a refused element (*Loire-GCU interface*, section
Registers; *Channel partition*, section Return lanes). The
outline, pins, pin order, macro places and power grid of both levels are
those of release 1.0, and the sign-off configurations hold outline, pins
and pin order to release 1.0's final DEFs, so a floorplan, pin assignment
or power grid built around release 1.0 needs no change. Every other view
of both levels changes: the GDS, the netlists, the timing models, the
parasitics and the constraint files. ``make views-1.2`` writes
the views of release 1.2 into ``build/views_1_2/``, with the same file names
as release 1.0's, and ``make check-models-1.2`` checks them as ``make
check-models`` checks those of 1.0. Each mode's constraint file of the
partition holds the boundary minimums of release 1.2 as well as release
1.0's budgets, and the top's files hold release 1.0's budgets. On the
layouts built from commit 4e29c95 both commands ran, and every timing model agreed
with its routed level at SS, TT and FF within the check's tolerances, the
partition's on 6,976 port arcs and the top's on 27,184.

Every port of ``gcu`` faces the outside of the design, and keeps its
minimum delay of 0 from the mean clock arrival in release 1.2: the memory
channels, the vector register file ports, the ring and scan. Inside the
block, the partition's ports toward the top have raised minimums
(*Loire-GCU specification*, section Boundary minimums of release 1.2). They
concern only the partition and the top, which the block's timing models
already contain, and need nothing from you. The partition's memory-channel
and scan ports keep 0.

Kit library
-----------

``make lib`` copies from the installed ASAP7 platform into ``build/lib/``
what the die may use and changes nothing in what it copies. It leaves out:

- the SLVT Liberty of every family and corner and the SLVT cell LEF,
- the SRAM-flavour cells,
- the kit's extra flip-flop libraries (``DFFHQNH2V2X``, ``DFFHQNV2X``,
  ``DFFHQNV4X``, ``DFHV2X``) of every Vt,
- every memory macro but ``fakeregfile_64x64`` and ``fakeregfile_128x64``.

It keeps the RVT and LVT Liberty of the AO, INVBUF, OA, SEQ and SIMPLE
families at SS, TT and FF, the technology LEF, the RVT and LVT cell LEF and
the two register files (typical Liberty only). It also writes the cell
lists and two don't-use lists, which every step reads: ``DFFHQx4`` and
``DFFLQx4``, which have no scan twin, and the kit's ``xp`` and ``x1p``
sizes, whose pins are hard to reach, for every step (hold repair frees the
``HB*xp67`` delay cells for itself), and the scan flops, latches and
asynchronous flops in addition for synthesis. The GDS merge reads only the
RVT and LVT cell layouts. The script stops if a copied file holds a cell of
another Vt.

You can check its output with these commands from the root of the
checkout::

    make lib
    zcat -f build/lib/lib/*/* | grep -cE '_ASAP7_75t_(SL|SRAM)\b'   # 0
    grep -cE '_ASAP7_75t_(SL|SRAM)\b' build/lib/lef/*.lef          # 0 in each file
    zcat -f build/lib/lib/SS/*.lib* | grep -c '^\s*cell\s*('        # 404, 202 of each Vt
    wc -l build/lib/cells/rvt.txt build/lib/cells/lvt.txt            # 212 cells each
    for f in build/lib/lib/*/*; do cmp $f $FLOW_HOME/platforms/asap7/lib/NLDM/${f##*/}; done
    for f in build/lib/lef/*; do cmp $f $FLOW_HOME/platforms/asap7/lef/${f##*/}; done

The last two commands print nothing when every copy is unchanged. They
were run on the library that the final layouts were built with, and printed
the counts in the comments and no difference. ``make vt-report`` then
counts the Vt of every instance of both final layouts, and ``make
check-vt-fault`` shows that it rejects a netlist and a layout with one SLVT
cell each. The report found no SLVT cell at either level. RVT is 95.11% of
the partition's cells and 89.75% of the top's own. Every clock tree cell of
the top is LVT, and so is every clock tree cell of the partition except four
clock gates of its response stage ``u_rsp``, which are RVT (run record
"Threshold voltages of the final layouts").

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Notes
   * - ``core_clk``
     - 800 MHz
     - Every flip-flop and register-file clock pin of both levels.
   * - ``ring_clk``
     - 100 MHz
     - Asynchronous to ``core_clk``. The ring node's own tree at the west
       edge.
   * - scan clock
     - 100 MHz
     - In shift mode, apply it at both ``core_clk`` and ``ring_clk`` from one
       source, in phase. The GCU has no clock multiplexer.

The insertion of ``core_clk`` runs from the GCU's clock pin to every sink
through the hierarchy, with the constraints' driving cell and the 5% late
derate (early for the earliest sink). The port budgets count from the mean
arrival at the registers, so balance the load-store and register-file
neighbours to the mean. The specification's cap is 595 ps at SS. If your
neighbours are balanced to that cap rather than to these figures, add the
difference ahead of the GCU's clock pin, and check it again at FF, where
the GCU's insertion is not in the same ratio to your tree's.

The skew limit of 100 ps binds every pair of sinks of the whole tree, at
SS, TT and FF, counted as the Own checks describe under "Clock insertion
and skew": late against early arrival, less the part of the two paths that
they share. The partition's own tree has a 40 ps target on the spread of its
sinks. The partition's spread without the credit for its shared path and
the hierarchy's figure are reported beside them, without a budget.

.. list-table:: ``core_clk`` from the GCU's clock pin, ``make clock-insertion`` in the whole run at commit aa743d9
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Latest sink (cap 595 ps at SS)
     - 407.6 ps
     - 298.7 ps
     - 240.2 ps
   * - Arrival at the partitions' clock pins
     - 180.0 ps
     - 134.7 ps
     - 110.4 ps
   * - Skew, every pair of the whole tree (limit 100 ps)
     - 83.4 ps
     - 59.1 ps
     - 49.2 ps
   * - Partition tree (target 40 ps)
     - 21.6 ps
     - 16.6 ps
     - 15.2 ps
   * - Partition spread without the shared-path credit
     - 54.0 ps
     - 39.1 ps
     - 32.5 ps
   * - Hierarchy
     - 77.3 ps
     - 55.0 ps
     - 45.4 ps

For a top that reuses the partition, its insertion from its own
``core_clk`` pin to its latest sink is
210.9 ps at SS and
124.3 ps at FF in the same run.
Note that the partition's 40 ps target credits the path that its own sinks
share, so a pair of sinks in two copies, or in a copy and in your top, sees
the uncredited spread instead. Its timing views carry the tree as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs. In
``gcu_chan_SS.lib`` of the current build they are 169.7 and 206.0 ps for a
rising clock at zero slew, before derates, and the GCU's top balances its
own sinks to them.

Some functional paths between the two clock domains stay timed in shift
mode, with hold checks, because the scan flip-flops' arcs do not depend on
``scan_en``. Their hold is closed for a scan clock that reaches the two pins
at the same time, so keep the skew between the pins in shift mode small.

Port budgets
------------

An input budget is the time that your side may take from its clock to the
GCU pin. An output budget is the time that your side needs from the GCU pin
to its register, setup included. Both count from the mean clock arrival at
the GCU's registers. Every output of the GCU is driven from a flip-flop
through a buffer. Every port is timed with a ``BUFx4_ASAP7_75t_R`` driving
it and a load of 5 fF, so give a port a driver at least that strong and no
more load.

.. list-table:: ``gcu``, functional mode
   :header-rows: 1

   * - Ports
     - Edge
     - Input
     - Output
   * - ``op_*``, ``idx_*``
     - north, west end
     - 680 ps
     - 680 ps
   * - ``wb_*``
     - north, middle
     -
     - 680 ps
   * - ``chN_*``
     - south, under partition N
     - 500 ps
     - 560 ps
   * - ``ring_in_*``, ``ring_out_*``
     - west
     - 5 ns of ``ring_clk``
     - 5 ns of ``ring_clk``
   * - ``scan_in``, ``scan_out``
     - north, bit 19 west
     - 625 ps
     - 625 ps

The scan ports carry no data in functional mode. In shift mode every port
has 5 ns of the scan clock each way. Bits 5 to 0 of each ``chN_req_addr``
are tied low, because block addresses are 64-byte aligned, and have no
timing arc.

A top that reuses the partition must meet the partition's own budgets,
which the partition met at its sign-off in the whole run at commit aa743d9.
They
count from the mean clock arrival at the partition's registers, with the
same driver and load.

.. list-table:: ``gcu_chan``, both modes
   :header-rows: 1

   * - Ports
     - Input
     - Output
   * - ``arr_*``, ``ret_grant``, ``ret_pri``, ``cfg_*``, ``core_rst_n``
     - 450 ps
     -
   * - ``ret_valid``, ``ret_slot``, ``ret_data``
     -
     - 700 ps
   * - ``arr_credit``, ``evt_*``
     -
     - 450 ps
   * - ``req_ready``, ``rsp_valid``, ``rsp_id``, ``rsp_data``
     - 530 ps
     -
   * - ``req_valid``, ``req_addr``, ``req_mask``, ``req_id``, ``rsp_credit``
     -
     - 590 ps
   * - ``scan_en``, ``scan_in``, ``scan_out``, functional mode
     - 450 ps
     - 450 ps
   * - ``scan_en``, ``scan_in``, ``scan_out``, shift mode
     - 5 ns
     - 5 ns

Timing models
-------------

Each timing model is written from the routed level and its parasitics, in
a session with its corner alone, because with several corners loaded the
fast model takes the slow corner's clock-to-output and hides hold misses.
The constraints are the functional mode's without the driving cells,
because the model would otherwise count the clock port's driver into every
arc. ``scan_en`` is left free, so that the models keep the arcs of the scan
ports and of ``scan_en`` itself, and one model serves both modes.

``make check-models`` compares every port arc of each model with the routed
level at the same corner: setup and hold at each input, and the late and
early clock-to-output at each output, for a rising and a falling edge, at
port slews of 10 and 60 ps. A setup or late clock-to-output error moves
your setup slack on every path through the pin, as skew between the levels
would, so it is held to 20 ps. A hold or early clock-to-output error is held
to 5 ps, the margin of the top's hold repair on its routed wires, below the
partition's 8 ps. Both are below the margins that the two levels were
signed off with in the whole run at commit aa743d9. Their setup slack at SS
is +124.0 and +111.4 ps, and their hold slack at FF is +11.2 and +13.1 ps,
partition and top.

The check passed at every corner of both levels, on 6,976 port arcs of the
partition and 27,184 of the top. Its reports are
``build/views/check/LEVEL_CORNER.rpt``.

.. list-table:: Worst disagreement, model against the routed level, ``make check-models THREADS=8`` in the whole run at commit aa743d9
   :header-rows: 1

   * - Level, corner
     - Setup
     - Hold
     - Clock to output, late
     - Clock to output, early
   * - ``gcu_chan``, SS
     - +4.73 ps
     - −0.65 ps
     - +0.98 ps
     - −1.19 ps
   * - ``gcu_chan``, TT
     - +4.85 ps
     - −0.74 ps
     - +0.62 ps
     - −0.81 ps
   * - ``gcu_chan``, FF
     - +4.93 ps
     - −0.47 ps
     - +0.38 ps
     - −0.53 ps
   * - ``gcu``, SS
     - +4.14 ps
     - −0.94 ps
     - −1.10 ps
     - −0.78 ps
   * - ``gcu``, TT
     - +4.03 ps
     - −0.93 ps
     - −0.70 ps
     - −0.75 ps
   * - ``gcu``, FF
     - +3.77 ps
     - −0.64 ps
     - −0.61 ps
     - −0.67 ps

A positive figure is a model more optimistic than the routed level. The
partition's worst setup arc is on ``scan_in[3]`` and the top's on
``op_data[51]`` (``op_data[53]`` at TT).

``make check-model-fault`` moved the 64 entries of the rising setup arc of
``cfg_merge_off`` in the partition's SS model by 30 ps, and the check
rejected that model on that pin, in the same run::

    model: FAILED cfg_merge_off setup_rise at 60 ps: model -30.18 ps against the routed level (slack 1210.15, model 1179.97)
    model: the damaged model was rejected on cfg_merge_off, as it must be

The models cannot carry two of the GCU's constraints. The resets are
bounded by a maximum delay that ignores clock latency, and the models'
setup arcs on ``core_rst_n`` and ``ring_rst_n`` already hold the latency
of their synchronizers' clocks. A bound of that kind set on the model would
read the resets too early by that latency, so do not bound them again at
the chip, because the block's own bound was met at sign-off. The resets
also have no hold arc, because their hold is not checked.

Power
-----

The GCU has one supply, VDD, and one ground, VSS. At both levels the M1 and
M2 rails follow the rows. The partition has M5 and M6 straps every 2.7 um,
with its supply pins on M6. The top's mesh runs on M8 (2.0 um straps at a
10 um pitch) and M9 (1.5 um straps at a 5 um pitch), with the VSS straps
halfway between the VDD straps, and you connect the chip grid to its M9
straps from above.

The top's drop is analysed with the chip grid's bumps and their pads as
the only feeds, under the assumptions below, which you must confirm for
your chip grid. The top's power grid stage of the final layout set the
bumps (its log: 66 VDD and 72 VSS bumps, 1,980 and 1,890 feed points), and
sign-off reads the same feed points.

.. list-table::
   :header-rows: 1

   * - Assumption
     - Value in the analysis
   * - Bump grid
     - 40 um of each net, the VSS grid 20 um off the VDD grid in x and in y
   * - Pad
     - 16 um square, joined to every M9 strap of its net under it
   * - VDD bump centres (block coordinates)
     - x = 22.16 + 40i um, y = 217.16 - 40j um
   * - VSS bump centres
     - x = 2.16 + 40i um, y = 237.16 - 40j um

Each bump then stands midway between a VDD and a VSS strap in both
directions, and its pad spans three M9 and two M8 straps of its own net. A
grid with that stagger keeps this phase wherever its bump centres fall on
2.16 um plus a multiple of 5 um in block coordinates, in x and in y, but
only the positions in the table were analysed.

The static drop limit of 3% for each rail is shared between the levels,
because their drops add: 2% for the top and 1% for the partition.

.. list-table:: Power and static drop at the workload run, sign-off in the whole run at commit aa743d9
   :header-rows: 1

   * - Level
     - Power at TT
     - Drop on VDD and VSS
     - Share of 3%
   * - ``gcu_chan``
     - 32.7 mW
     - 0.45%, 0.43%
     - 1%
   * - ``gcu``, the whole block
     - 189.9 mW
     - 1.16%, 1.32%
     - 2%
   * - Both levels added
     -
     - 1.61%, 1.75%
     - 3%

The top's power counts each partition at its own run's power. The drop of
the chip grid up to the pads comes on top of these figures, and current
density was not judged.

Scan
----

The GCU has 20 scan chains, all shifted with ``scan_en`` high on the rising
edge of the scan clock. No chain crosses a clock domain, so no lockup latch
is needed at either end. Every clock gate passes the clock while ``scan_en``
is high. The register files are not on any chain.

.. list-table:: Chains of the final layouts, traced in the hand-off netlists
   :header-rows: 1

   * - Chains
     - Clock pin
     - Registers
     - Length
   * - ``4n`` to ``4n + 3``
     - ``core_clk``
     - partition ``u_chanN``
     - 2,399, 2,399, 2,400, 2,399 flops
   * - 16 to 18
     - ``core_clk``
     - the top's own flip-flops
     - 2,977, 2,978, 2,977 flops
   * - 19
     - ``ring_clk``
     - the top's ring-clock flip-flops
     - 100 flops

The lengths come from a trace of ``gcu_chan.v`` and ``gcu.v`` of the current
build from each ``scan_out`` back to its ``scan_in``, through buffers,
inverters and the partitions' chains. Every scan flop of both netlists lies
on a chain (9,597 in the partition, 9,032 of the top's own). The longest
chain sets the shift time, 29.78 us for a load at 100 MHz. In shift mode
``scan_en`` and the scan inputs may arrive up to 5 ns after the scan clock's
rising edge at the mean register, and the scan outputs are valid within 5
ns, so change ``scan_en`` only between scan clock edges. The enable has a
buffer tree of its own in each level, and the timing models carry its setup
and hold arcs. In functional mode hold ``scan_en`` low. The scan outputs
then carry no meaning.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low and may change at any time.
Each is synchronized inside the GCU in its own domain and takes effect a
few edges of its clock later, so that clock must run while it is low.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Alone, it leaves
   * - ``core_rst_n``
     - 40 ns and 32 ``core_clk`` cycles
     - the ring registers as they are. The core copy of ``CFG`` is sent
       again within 16 ``ring_clk`` cycles after the reset ends.
   * - ``ring_rst_n``
     - 40 ns and 4 ``ring_clk`` cycles
     - operations running, with no element lost. ``CFG`` returns to its
       reset value and is sent to the core domain.

While the core domain is in reset, ``op_ready``, ``idx_ready``,
``chN_req_valid``, ``chN_rsp_credit`` and ``wb_valid`` are low. The memory
fabric and the vector register file belong to the core reset domain and
must be reset with it. ``op_ready`` rises no later than 8 ``core_clk``
cycles after ``core_rst_n`` rises. While the ring domain is in reset,
``ring_out_valid`` is low and arriving bytes are dropped, and a sender must
not start a packet in the cycles around the reset's release that the
interface names. Each reset port is bounded by a maximum delay of 1.25 ns
to its synchronizer inside the block, without clock latency, so nothing
outside the block needs to time it.

Open items
----------

Release 1.2 holds every stream at its rate up to its longest fabric round
trip in the specification's table Longest fabric round trip, in every
rotation phase. Release 1.1 reads 7.529 elements a cycle for unit stride 8
bytes past a block at 37 cycles in three of the four phases. Release 1.0
holds it only up to 33 cycles in every rotation phase, so keep the fabric's
round trip at 33 cycles or less where you integrate release 1.0 and such
loads must run at full rate.

Stride 16 from 16 or 24 bytes past a block holds 8 elements a cycle up to
38 cycles, one less than at its other offsets, in both releases
(specification, section Fabric round trip). Plan for 38 cycles where such
loads must run at full rate.

One row of the sign-off list stays open against the throughput target.
Stride 32 from 32 to 56 bytes past a block reads 7.757 elements a cycle at
every round trip run up to 44 cycles, in both releases, because one channel
takes 33 block requests for each 256-element operation. Expect that rate for such loads,
or start them within the first 32 bytes of a block. The top's power and
drop, its aspect, the skew between the levels and every throughput goal at
the testbench fabric's 24 cycles are not open. Sign-off computes the top's
power and drop, the top is 1.90:1, the skew limit binds the whole tree
alone, which reads 83.4 ps at SS in release 1.0 and 79.0 ps in release
1.1, and the goals read 8.000, 8.000 and 4.000 elements a cycle at 24 and
at 37 cycles in release 1.2.

What was run
------------

The whole run at commit aa743d9 built both levels to GDS, signed them off
and ran the own checks, ``make clock-insertion`` among them, which gave the
clock figures. On its layouts, ``make views check-models THREADS=8`` gave
the view files, the model check figures, the fault case and the Vt shares
above. ``make check-vt-fault`` and the checks of ``make lib`` under Kit
library ran at commit a506696 on a library with the same content. The
outline, pins, the partitions' positions, the bumps and the scan chains
come from a read of the abstracts, the top's final DEF, the floorplan and
power grid logs and the hand-off netlists of a rebuild of the same
layouts, made for these notes and not a project command.

Not run at all: a check of the models against the shift mode's
constraints, an LVS of the hand-off netlists with physical cells against
the GDS (sign-off's LVS runs on the flow's own files), and any SDF. The
timing models, the insertion and the slack rest on the register files'
typical-only views and are estimates in that respect.
