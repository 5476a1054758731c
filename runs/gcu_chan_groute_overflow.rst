Channel partition: global route overflow and hold cells
=======================================================

After the RTL grew to 10,305 flops, the partition was rebuilt with the
2.7 um straps. Its global route left one gcell edge over the capacity that
remains once a quarter of the tracks is held back::

    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
    violation type: Horizontal congestion
        comment: capacity:16 usage:17 congestion:1
        bbox = (47.8800, 132.8100) - (48.4500, 133.3800) on Layer -

The edge lies on M2 between the queue macros, where the window's entry
multiplexers gather. A 9 x 10 um box there held 148 ``AO32x1`` cells at
64% density, with a placement density of 0.62 over a core at 56%.
Routability-driven placement changed nothing. A placement density of 0.58
spreads that logic, and the global route then has no edge over capacity.
The global route stage now fails on any such edge. It was seen to fail on
the run at 0.62 and to pass at 0.58.

In the same round hold repair was allowed the kit's delay cells
(``HB1xp67`` to ``HB4xp67``), because most hold cells sit on input paths
that need about 30 ps each and the cell count nears the ceiling of 40,000.

.. list-table:: Routed partition, RTL with 10,305 flops, extracted
   :header-rows: 1

   * - Run
     - Overflowing edges
     - Markers
     - Cells
     - Cell area
     - Setup WNS, SS
     - Hold WNS, FF
   * - buffers for hold, density 0.62
     - not checked
     - 0
     - 38,473
     - not kept
     - +109.6 ps
     - +3.3 ps
   * - delay cells for hold, density 0.62
     - 1
     - 0
     - 37,786
     - 6,698 um2
     - +93.3 ps
     - +5.8 ps
   * - delay cells for hold, density 0.58
     - 0
     - 0
     - 37,761
     - 6,672 um2
     - +118.3 ps
     - +8.1 ps

The figures are the flow's own (``reports/8_final.summary``), from
``make final-chan THREADS=6``.
