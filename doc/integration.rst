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

Every figure below names the run record under ``runs/`` that it comes from.
The register files have a typical timing view only, which both levels
derate by 10%, so every timing, power and drop figure that passes through a
register file is an estimate.

Hand-off views
--------------

``make views`` builds every view of both levels from their final databases
into ``build/views/gcu_chan/`` and ``build/views/gcu/``, and the Vt report
into ``build/views/vt_report.txt``. Each view is rebuilt when the final
database, its parasitics or the scripts that write it change. The run
record "Hand-off views and the timing model check" lists the files of the
current build.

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
       so the three files are the same.
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - The constraints of each mode as signed off, drivers, loads and case
       analysis included. The port budgets are written against the clock
       pin of a register inside the netlist (``-reference_pin``), so read
       them with the level's netlist.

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

The last two commands print nothing when every copy is unchanged. ``make
vt-report`` then counts the Vt of every instance of both final layouts,
and ``make check-vt-fault`` shows that it rejects a netlist and a layout
with one SLVT cell each. The report found no SLVT cell at either level.
RVT is 96.61% of the partition's cells and 92.21% of the top's own, and
every clock tree cell and clock gate is LVT (run record "Threshold voltages
of the final layouts").

Outline and pins
----------------

The figures come from the abstracts of the current build.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``gcu``
     - ``gcu_chan``
   * - Outline
     - 396.792 x 259.200 um, 1.53:1
     - 85.320 x 166.320 um, twice as tall as wide
   * - Pins
     - 3,564 signal pins, VDD, VSS
     - 879 signal pins, VDD, VSS
   * - South edge
     - 2,368 ``chN_*`` pins, each channel under its own partition, ``ch0``
       in the west, on M3 and M5
     - 592 channel pins (``req_*``, ``rsp_*``) on M3 and M5
   * - North edge
     - 1,174 pins on M3 and M5: ``wb_*`` from x = 143.5 to 300.8 um,
       ``core_clk`` at 198.4 um (M5), ``scan_en`` at 248.4 um, ``op_*``,
       ``idx_*`` and ``core_rst_n`` from 324.6 to 394.6 um, and
       ``scan_in[18:0]``, ``scan_out[18:0]`` along the edge
     - 287 pins on M3 and M5: arrivals, returns, configuration, events,
       reset, scan, and ``core_clk`` in the middle (M5)
   * - West edge
     - 22 pins on M4 and M6: ``ring_*``, ``ring_clk``, ``ring_rst_n``,
       ``scan_in[19]``, ``scan_out[19]``
     - none
   * - Supply pins
     - M9 straps, 1.5 um wide, every 5 um for each net (78 VDD, 79 VSS)
     - M6 straps
   * - Obstructions
     - M1 to M9
     - M1 to M6

The block routes signals up to M7 and uses M8 and M9 for its power mesh, so
no wire of yours can cross it. The partitions route up to M6 and the top
reaches their supply pins from M7.

A top that reuses the partition places it as drawn (orientation ``N``),
tall, with its channel pins facing the memory fabric on the south edge and
its top-facing pins on the north edge. The tall shape lets the four
partitions stand in a row along the top's south edge, each under its own
channel's pins, while the north band above them holds the top's own logic
and ROB banks. In the current top the partitions stand 10.152 um apart,
within the 12 um that the specification allows between them.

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

.. list-table:: ``core_clk`` from the GCU's clock pin, ``make clock-insertion`` (run record "Hand-off views and the timing model check")
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Latest sink
     - 420.0 ps
     - 260.3 ps
   * - Mean arrival, the top's own flops
     - 394.5 ps
     - 233.8 ps
   * - Mean arrival, the partitions' flops
     - 395.9 to 398.8 ps
     - 242.2 to 244.3 ps
   * - Arrival at the partitions' clock pins
     - 152.7 to 155.5 ps
     - 91.2 to 93.2 ps
   * - Skew, all sinks
     - 86.2 ps (limit 100)
     - 63.0 ps

For a top that reuses the partition, its insertion from its own
``core_clk`` pin to its latest sink is 264.5 ps at SS and 167.1 ps at FF in
the same run, with 62.5 ps and 43.0 ps of skew among its sinks. Its timing
views carry the tree as ``min_clock_tree_path`` and ``max_clock_tree_path``
arcs (at SS, 197.7 and 249.3 ps for a rising clock at zero slew, before
derates), and the GCU's top balances its own sinks to them.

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
     - north, east end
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
     - north, west
     - 625 ps
     - 625 ps

The scan ports carry no data in functional mode. In shift mode every port
has 5 ns of the scan clock each way. Bits 5 to 0 of each ``chN_req_addr``
are tied low, because block addresses are 64-byte aligned, and have no
timing arc.

A top that reuses the partition must meet the partition's own budgets,
which the partition met at sign-off (``gcu_chan_signoff_window12``). They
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
would, so it is held to the 20 ps that the specification's skew budget
keeps spare between the levels. A hold or early clock-to-output error is
held to 5 ps, the margin of the top's hold repair on its routed wires,
below the partition's 8 ps. Both are below the margins that the two levels
were signed off with (setup +182.0 and +149.8 ps at SS, hold +10.9 and
+12.8 ps at FF, partition and top). ``make check-model-fault`` moves one
setup arc of the partition's SS model by 30 ps and shows that the check
rejects it.

.. list-table:: Worst disagreement, model against the routed level (run record "Hand-off views and the timing model check")
   :header-rows: 1

   * - Level, corner
     - Setup
     - Hold
     - Clock to output, late
     - Clock to output, early
   * - ``gcu_chan``, SS
     - +4.91 ps
     - −1.00 ps
     - +0.76 ps
     - −0.85 ps
   * - ``gcu_chan``, TT
     - +4.92 ps
     - −1.03 ps
     - −0.39 ps
     - −0.59 ps
   * - ``gcu_chan``, FF
     - +4.93 ps
     - −0.69 ps
     - −0.35 ps
     - −0.40 ps
   * - ``gcu``, SS
     - +4.66 ps
     - −0.86 ps
     - −1.11 ps
     - −0.79 ps
   * - ``gcu``, TT
     - +4.58 ps
     - −0.66 ps
     - −0.76 ps
     - −0.77 ps
   * - ``gcu``, FF
     - +4.50 ps
     - −0.46 ps
     - −0.62 ps
     - −0.66 ps

A positive figure is a model more optimistic than the routed level.

The models cannot carry two of the GCU's constraints. The resets are
bounded by a maximum delay that ignores clock latency, and the models'
setup arcs on ``core_rst_n`` and ``ring_rst_n`` already hold the latency
of their synchronizers' clocks. A bound of that kind set on the model reads
the resets 331 ps (core) and 361 ps (ring) too early at SS, so do not
bound them again at the chip: the block's own bound was met at sign-off.
The resets also have no hold arc, because their hold is not checked.

Power
-----

The GCU has one supply, VDD, and one ground, VSS. At both levels the M1 and
M2 rails follow the rows. The partition has M5 and M6 straps every 2.7 um,
with its supply pins on M6. The top's mesh runs on M8 (2.0 um straps at a
10 um pitch) and M9 (1.5 um straps at a 5 um pitch), with the VSS straps
halfway between the VDD straps, and you connect the chip grid to its M9
straps from above.

The top's drop was analysed with the chip grid's bumps and their pads as
the only feeds, under the assumptions below, which you must confirm for
your chip grid.

.. list-table::
   :header-rows: 1

   * - Assumption
     - Value in the analysis
   * - Bump grid
     - 40 um of each net, the VSS grid 20 um off the VDD grid in x and in y
   * - Pad
     - 16 um square, joined to every M9 strap of its net under it
   * - VDD bump centres (block coordinates)
     - x = 22.16 + 40i um, y = 242.16 - 40j um
   * - VSS bump centres
     - x = 2.16 + 40i um, y = 262.16 - 40j um

Each bump then stands midway between a VDD and a VSS strap in both
directions, and its pad spans three M9 and two M8 straps of its own net. A
grid with that stagger keeps this phase wherever its bump centres fall on
2.16 um plus a multiple of 5 um in block coordinates, in x and in y, but
only the positions in the table were analysed.

The static drop limit of 3% for each rail is shared between the levels,
because their drops add: 2% for the top and 1% for the partition.

.. list-table:: Power and static drop at the workload run
   :header-rows: 1

   * - Level
     - Power
     - Drop on VDD and VSS
     - Share of 3%
     - Run record
   * - ``gcu_chan``
     - 31.8 mW
     - 0.44%, 0.43%
     - 1%
     - ``gcu_chan_signoff_window12``
   * - ``gcu``, the whole block
     - 187.8 mW at TT
     - 1.28%, 1.40%
     - 2%
     - ``gcu_power_grid``, Final top
   * - Both levels added
     -
     - at most 1.84%
     - 3%
     -

The partition's figures come from its sign-off run. The top's come from a
diagnosis with a copy of the limits, not from sign-off, which does not yet
compute the top's power and drop (see the open items). Its power counts
each partition at its own run's power. The drop depends on the bumps'
phase: with both grids shifted 2.5 um in x and y, a pad spans a single M8
strap of its net, and VSS read 1.69% (run ``out_8``, ``gcu_power_grid``, on
an earlier, larger partition). The drop of the chip grid up to the pads
comes on top of these figures, and current density was not judged.

Scan
----

The GCU has 20 scan chains, all shifted with ``scan_en`` high on the rising
edge of the scan clock. No chain crosses a clock domain, so no lockup latch
is needed at either end. Every clock gate passes the clock while ``scan_en``
is high. The register files are not on any chain.

.. list-table:: Chains of the final layouts (run record "Hand-off views and the timing model check")
   :header-rows: 1

   * - Chains
     - Clock pin
     - Registers
     - Length
   * - ``4n`` to ``4n + 3``
     - ``core_clk``
     - partition ``u_chanN``
     - 2,395, 2,395, 2,396, 2,395 flops
   * - 16 to 18
     - ``core_clk``
     - the top's own flip-flops
     - 2,977, 2,978, 2,977 flops
   * - 19
     - ``ring_clk``
     - the top's ring-clock flip-flops
     - 100 flops

The longest chain sets the shift time, 29.78 us for a load at 100 MHz. In
shift mode ``scan_en`` and the scan inputs may arrive up to 5 ns after the
scan clock's rising edge at the mean register, and the scan outputs are
valid within 5 ns, so change ``scan_en`` only between scan clock edges. The
enable has a buffer tree of its own in each level, and the timing models
carry its setup and hold arcs. In functional mode hold ``scan_en`` low. The
scan outputs then carry no meaning.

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

These are the open rows of the sign-off list, with the figures of the runs
that they name.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - What you must do
   * - Unit-stride throughput
     - 7.98 elements a cycle against 8.0, on streams whose consecutive
       bases cross 16 KB boundaries
     - Plan the core's throughput with 7.98 on such streams. Streams with a
       repeated base reach 8.00.
   * - Merged-stride throughput
     - 7.85 elements a cycle against 8.0, at strides 16 and 24 with
       consecutive bases
     - The same, with 7.85.
   * - The top's power
     - not computed by sign-off. The diagnosis read 187.8 mW at TT
       (``gcu_power_grid``)
     - Budget the block's power with the diagnosis as an estimate, and
       replace it with the chip's own analysis.
   * - The top's drop
     - not computed by sign-off. The diagnosis read 1.28% on VDD and 1.40%
       on VSS, against 2%
     - Confirm the bump assumptions under Power, and include the GCU in the
       chip's drop analysis.
   * - Cell count
     - 196,175 placed cells (4 x 35,176 and 55,471), against an estimate of
       about 97,000
     - Use the outline above, not the estimate, in the chip's floorplan.
   * - Top aspect
     - 396.8 x 259.2 um, 1.53:1 against about 2:1
     - Reserve that outline in the floorplan.
   * - Skew split
     - 62.5 ps inside a partition against a share of 40 ps, 38.6 ps between
       the levels, 86.2 ps in all within the limit of 100 ps at SS
     - Nothing beyond balancing to the mean arrival above. The total is
       met.

What was run
------------

The views were built and checked on the final databases of the partition
(``gcu_chan_signoff_window12``, SIGNOFF PASS) and of the top
(``gcu_signoff_4``, SIGNOFF OPEN on the items above). ``make views``,
``make check-models``, ``make vt-report`` and ``make clock-insertion`` were
run on them, and the hand-off netlists, parasitics and constraints of both
levels were read back and timed in a session of their own, which gave the
flow's own final slack. Not run: a check of the models against the shift
mode's constraints, an LVS of the hand-off
netlists with physical cells against the GDS (sign-off's LVS ran on the
flow's own files), and any SDF. The timing models, the insertion and the
slack rest on the register files' typical-only views and are estimates in
that respect.
