Channel partition runs
======================

Each row is one build of the partition with ``make final-chan THREADS=6``
(``make cts-chan`` for the first three), with the flow's own figures on
extracted wires where the run was routed. Setup is the worst slack at SS,
hold at FF, and TNS was 0 in every run. Sign-off figures, where a run had
one, follow in the last column.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup WNS
     - Hold WNS
     - Overflow
     - Markers
     - Cells
     - Cell area (um2)
     - Record
   * - register files on the nearest leaf
     - clock tree
     - +115.2 ps
     - +10.0 ps
     - not routed
     - not routed
     - 36,564
     - not kept
     - ``gcu_chan_cts_macro_clocks``
   * - register files on their own ``BUFx12f``
     - clock tree
     - +117.4 ps
     - +9.9 ps
     - not routed
     - not routed
     - 35,456
     - 6,398.6
     - ``gcu_chan_cts_macro_clocks``
   * - RVT fillers only
     - detailed route, fill stopped
     - not reached
     - not reached
     - 0
     - 0
     - 36,183
     - 6,455.7
     - ``gcu_chan_first_route``
   * - first routed partition, 5.4 um straps
     - GDS, views
     - +120.4 ps
     - +8.3 ps
     - 0
     - 0
     - 36,183
     - 6,455.7
     - ``gcu_chan_signoff_1``: setup +137.9 ps, hold +7.9 ps, IR 1.13%
   * - 2.7 um straps, 10,305 flops, buffers for hold
     - GDS, views
     - +109.6 ps
     - +3.3 ps
     - not checked
     - 0
     - 38,473
     - not kept
     - ``gcu_chan_groute_overflow``
   * - delay cells for hold
     - GDS, views
     - +93.3 ps
     - +5.8 ps
     - 1 edge
     - 0
     - 37,786
     - 6,698.4
     - ``gcu_chan_groute_overflow``
   * - placement density 0.58
     - GDS, views
     - +118.3 ps
     - +8.1 ps
     - 0
     - 0
     - 37,761
     - 6,671.5
     - ``gcu_chan_signoff_2``: setup +122.9 ps, hold +8.0 ps, IR 0.44%
   * - clean checkout, 4 overflowing edges
     - global route, stopped
     - +50.0 ps (clock tree)
     - +10.0 ps (clock tree)
     - 4 edges
     - not routed
     - 36,225
     - not kept
     - ``gcu_chan_routability``
   * - routes kept to 80% of the capacity
     - GDS, views
     - +103.0 ps
     - +9.5 ps
     - 0
     - 0
     - 37,271
     - 6,632.3
     - ``gcu_chan_signoff_3``: setup +116.2 ps, hold +9.1 ps, IR 0.44%
   * - core sized with a cell growth margin of 1.10
     - GDS, views
     - +102.5 ps
     - +8.8 ps
     - 0
     - 0
     - 36,920
     - 6,571.0
     - ``gcu_chan_utilization``: 53.23% routed
   * - core sized with a cell growth margin of 1.09
     - GDS, views
     - +167.2 ps
     - +8.2 ps
     - 0
     - 0
     - 36,807
     - 6,622.5
     - ``gcu_chan_utilization``: 54.04% routed, layout checks only: setup +177.4 ps, hold +7.7 ps, IR 0.44%
   * - window depth 12, routed, before the routed hold repair
     - detailed route
     - +168.4 ps
     - −2.8 ps
     - 0
     - 0
     - 34,426
     - 6,101.3
     - ``gcu_chan_signoff_window12``: hold −3.9 ps at sign-off
   * - window depth 12, with the routed hold repair
     - GDS, views
     - +168.4 ps
     - +11.7 ps
     - 0
     - 0
     - 35,176
     - 6,144.2
     - ``gcu_chan_signoff_window12``: SIGNOFF PASS, setup +182.0 ps, hold +10.9 ps, IR 0.44%
