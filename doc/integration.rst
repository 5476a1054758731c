Loire-GCU integration notes
===========================

The GCU is delivered as one hard block, ``gcu``, with its four channel
partitions (``gcu_chan``) and its 24 register files inside. You place one
next to each vector core, with the four memory channels on its south edge,
the vector register file on its north edge and the register ring on its west
edge. The block is built from RVT and LVT cells only, and none of the cells
that you add around it (clock buffers, hold buffers, ECO cells) may be SLVT
either. What the ports do is specified in the Loire-GCU interface, and the
sizes and budgets below are derived in the Loire-GCU specification.

Views
-----

The Makefile builds every view from a clean checkout. The flow pages name
the targets.

.. list-table::
   :header-rows: 1

   * - View
     - Levels
     - Notes
   * - GDS
     - ``gcu`` with the partitions merged
     - The kit's register files have no layout, so their cells are empty
       in the GDS and you merge your own memories in their place.
   * - LEF
     - ``gcu``, ``gcu_chan``
     - Outline, pins and obstructions. ``gcu`` obstructs M1 to M9.
   * - Liberty
     - ``gcu``, ``gcu_chan``
     - One file a corner (SS and FF), each written in a session with that
       corner alone, from an SDC without driving cells on the ports.
   * - Verilog netlist
     - ``gcu``, ``gcu_chan``
     - Routed netlists, with ``gcu_chan`` as a module of its own.
   * - SPEF
     - ``gcu``, ``gcu_chan``
     - One file a corner. For flat timing, read the partition's with the
       instance path of each copy.
   * - SDC
     - ``gcu``
     - One file a mode (``func`` and ``shift``).
   * - Threshold-voltage report
     - ``gcu``, ``gcu_chan``
     - The RVT and LVT share of each level and the count of SLVT cells,
       which must be zero.
   * - Library script
     -
     - Builds the Liberty, LEF and cell lists of the kit without SLVT.

The register files have a typical timing view only, which the GCU's timing
derates by 10%. Every arc of the Liberty views that passes a register file is
therefore an estimate.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Notes
   * - ``core_clk``
     - 800 MHz
     - Insertion from the pin to every flip-flop and register-file clock
       pin at most 595 ps at SS, skew at most 100 ps. Balance the load-store
       and register-file neighbours to this insertion.
   * - ``ring_clk``
     - 100 MHz
     - Asynchronous to ``core_clk``.
   * - scan clock
     - 100 MHz
     - In shift mode, apply it at both ``core_clk`` and ``ring_clk`` from one
       source, in phase. The GCU has no clock multiplexer.

Some functional paths between the two clock domains stay timed in shift mode,
with hold checks, because the scan flip-flops' arcs do not depend on
``scan_en``. Their hold is closed for a scan clock that reaches the two pins
at the same time, so keep the skew between the pins in shift mode small.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low and may change at any time.
Each is synchronized inside the GCU in its own domain and takes effect four
to six edges of its clock later, so that clock must run while it is low. Hold each low for at least
40 ns, and for at least 32 ``core_clk`` or 4 ``ring_clk`` cycles. The
interface gives what each reset clears and what a reset of one domain alone
does. The memory fabric and the vector register file belong to the core reset
domain and must be reset with it.

Each reset port is bounded by a maximum delay of 1.25 ns to its synchronizer
inside the block, without clock latency. Nothing outside the block needs to
time it.

Port budgets
------------

The budgets count from the mean clock arrival at the GCU's registers. An
input budget is the time that your side may take from its clock to the GCU
pin. An output budget is the time that your side needs from the GCU pin to
its register, setup included. Every output of the GCU is driven from a
flip-flop through a buffer.

.. list-table:: Functional mode
   :header-rows: 1

   * - Ports
     - Edge
     - Input
     - Output
   * - ``op_*``, ``idx_*``
     - north, west half
     - 680 ps
     - 680 ps
   * - ``wb_*``
     - north, east half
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

In shift mode the scan ports have 5 ns of the scan clock each way. Every port
is timed with a ``BUFx4_ASAP7_75t_R`` driving it and a load of 5 fF, so
give a port a driver at least that strong and no more load.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - north, middle
     - ``core_clk``
   * - north, west half
     - ``op_*``, ``idx_*``, ``core_rst_n``
   * - north, east half
     - ``wb_*``
   * - north
     - ``scan_en``, ``scan_in[18:0]``, ``scan_out[18:0]``
   * - south
     - ``chN_*``, each channel under its own partition, ``ch0`` in the west
   * - west
     - ``ring_*``, ``ring_clk``, ``ring_rst_n``, ``scan_in[19]``,
       ``scan_out[19]``

Signal pins are on M3 and M5 on the north and south edges and on M4 and M6 on
the west edge. The block routes signals up to M7 and uses M8 and M9 for its
power mesh, so no wire of yours can cross it.

Power
-----

The GCU has one supply, VDD, and one ground, VSS. Its power mesh runs on M8
(2.0 um straps at a 10 um pitch) and M9 (1.5 um straps at a 5 um pitch),
with the VSS straps halfway between the VDD straps, and you connect the chip
grid to its M9 straps from above.
The block was analysed with the chip grid's bumps and their pads as the
only feeds, under the assumptions below, which you must confirm for your
chip grid.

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
only the positions in the table were analysed. With these feeds the drop
from the pads to the top's own cells and banks read 1.32% on VDD and 1.27%
on VSS (run ``out_7`` of the run record "Top-level power grid"), within the
top's 2% share of the 3% budget, and the partitions' own drop (limit 1%)
comes on top of it. The drop depends on the phase: with both grids shifted
2.5 um in x and y, a pad spans a single M8 strap of its net, and VSS read
1.69% (run ``out_8`` of the same record). These runs used an earlier,
larger partition, and the figures must be measured again on the final
top. The drop of the chip grid up to
the pads comes on top as well.

The block draws about 85 mW at 800 MHz, 122 mA at 0.7 V. That figure is an
estimate, of which 25.6 mW is the register files at the requirements' power
figures. The workload run's power replaces it.

Scan
----

The GCU has 20 scan chains, all shifted with ``scan_en`` high on the rising
edge of the scan clock. No chain crosses a clock domain, so no lockup latch
is needed at either end. Every clock gate passes the clock while ``scan_en``
is high. The register files are not on any chain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock pin
     - Registers
   * - ``4n`` to ``4n + 3``
     - ``core_clk``
     - partition ``u_chanN``, four chains of equal length
   * - 16 to 18
     - ``core_clk``
     - the top's own flip-flops, three chains of equal length
   * - 19
     - ``ring_clk``
     - the top's ring-clock flip-flops

The scan step of each level reports the chain lengths. The longest
chain sets the shift time, 10 ns a flip-flop at 100 MHz. In functional mode
hold ``scan_en`` low. The scan outputs then carry no meaning.
