Channel partition: placement against the global route's capacity
================================================================

A build from a clean checkout, on the RTL in which each block is split in
the order of the bank-pair rotation, stopped in the global route stage::

    [INFO GRT-9010] 4 gcell edges exceed the adjusted capacity by 4 tracks; all have free tracks.
    Error: groute.tcl, 38 flow: 4 gcell edges overflow, see build/gcu_chan/reports/6_groute.congestion.rpt

The edges lay in the same place as before, between the queue macros at
about (43 to 48, 137 to 139) um. A 10 x 10 um box there held 506 cells of
``chan_window`` and almost nothing else, at 60% density. The nets over the
edges are the window's update logic, the lane-0 queue macro's read data and
a few ``ret_data`` outputs on their way north.

Four changes were tried on that RTL, each judged at the global route.
Taking the non-default rule off the clock nets, returning the straps to
5.4 um and a density of 0.55 each left one to three edges over, and 0.55
missed setup at placement. Routability-driven placement had changed nothing
so far, because the placer judged congestion against the full track count,
while the global route holds a quarter back. With the same adjustment set
before the second placement and the placer aiming at routes that use at
most 80% of the capacity, it swelled the cells there and the global route
had no edge over.

.. list-table:: Global route on that RTL, 2.7 um straps, density 0.58
   :header-rows: 1

   * - Placement
     - Edges over, placed
     - Tightest gcell, placed
     - Edges over, after repair
   * - timing-driven, or routability aim 100%
     - 9
     - 108%
     - 4
   * - routability aim 90%
     - 0
     - 101%
     - 3
   * - routability aim 80%
     - 0
     - 87%
     - 0

The same setting on the RTL with the window's lone-entry closing, built in
``build/gcu_chan``, routed with no edge over, a tightest gcell of 84% and
0 router markers, at +103.0 ps setup (SS) and +9.5 ps hold (FF), with
37,271 cells. The variants were run with ``make build/gcu_chan/6_groute.odb
THREADS=6`` in a clone of the repository, and only the last was routed in
detail.
