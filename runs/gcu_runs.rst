Top-level runs
==============

Each row is one build of the top with ``make place-top``, ``make
groute-top`` or ``make final-top`` and ``THREADS=4``, with the flow's own
figures, on extracted wires where the run was routed. Setup is the worst
slack at SS, hold at FF once the tree is built (at SS before), and TNS is
given where it was not 0. The first rows ran on the placed partition views
with ideal clocks, so they compare floorplans, not designs.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup WNS
     - Hold WNS
     - Overflow (edges)
     - Markers
     - Cells
     - Record
   * - banks and arbiter in the east half
     - placement
     - -65.7 ps (TNS -343)
     - +30.5 ps
     - not routed
     - not routed
     - 55,689
     - ``gcu_band``
   * - banks around the grant loop, no regions
     - placement
     - -652.0 ps
     - +36.0 ps
     - not routed
     - not routed
     - 57,014
     - ``gcu_band``
   * - unit regions, freed before the timing-driven placement
     - placement
     - +19.8 ps
     - +35.8 ps
     - not routed
     - not routed
     - about 49,000
     - ``gcu_band``
   * - band 54.00 um, kit's hold-back on every layer
     - global route
     - not judged
     - not judged
     - 10,224
     - not routed
     - 53,074
     - ``gcu_congestion``
   * - band 71.28 um, M2 held back most
     - detailed route, stopped
     - not reached
     - not reached
     - 3
     - 1 (``core_clk`` pin off track)
     - 57,779
     - ``gcu_congestion``
   * - clock pin on track
     - detailed route
     - +119.5 ps
     - +5.2 ps
     - 7
     - 0
     - 56,816
     - ``gcu_congestion``
   * - hold-back on M2, M3 and M5 only
     - detailed route
     - +119.2 ps
     - +5.2 ps
     - 0
     - 0
     - 57,201
     - ``gcu_congestion``
   * - partition's first routed views (85.05 x 168.48 um)
     - global route, stopped
     - not reached
     - not reached
     - 4
     - not routed
     - 56,996
     - ``gcu_congestion``
   * - first whole build to GDS
     - GDS
     - +113.5 ps
     - +5.7 ps
     - 0
     - 0
     - 57,096
     - ``gcu_clock``, with the sign-off subset in ``gcu_signoff_timing``
   * - port buffers kept, ring and bank clocks matched
     - GDS
     - +112.3 ps
     - +4.4 ps
     - 0
     - 0
     - 56,841
     - ``gcu_signoff_timing``
   * - M5 to M8 stacks at six rows, partition views of 06:28
     - GDS
     - +122.0 ps
     - +6.3 ps
     - 0 (1 in the first pass)
     - 0
     - 54,937
     - ``gcu_congestion``, ``gcu_signoff``
   * - partition of 87.966 x 174.960 um, lower tier at 20%, M2 at 20%
     - detailed route
     - +54.2 ps
     - -0.0 ps
     - 0
     - 0
     - 54,986
     - ``gcu_congestion``, first whole sign-off in ``gcu_signoff_1``
   * - hold ECO in shift mode
     - GDS
     - +54.2 ps
     - +10.1 ps
     - 0
     - 0 (route and ECO)
     - 55,204
     - ``gcu_eco``
   * - mesh straps 2.0 um
     - GDS
     - +94.0 ps
     - +12.0 ps
     - 0
     - 0 (route and ECO)
     - 55,213
     - ``gcu_power_grid``
   * - window depth 12, bank-pair channels of 20 um
     - global route, stopped
     - not kept
     - not kept
     - 1 (3 in the first pass)
     - not routed
     - not kept
     - ``gcu_signoff_3``
   * - the same, channels of 24 um (``THREADS=4``, scratch build)
     - global route
     - +56.7 ps
     - +11.0 ps
     - 0 (1 in the first pass)
     - not routed
     - 56,515
     - ``gcu_signoff_3``
   * - the same, channels of 28 um (``THREADS=4``, scratch build)
     - global route
     - +124.8 ps
     - +11.4 ps
     - 0
     - not routed
     - 55,137
     - ``gcu_signoff_3``
   * - window depth 12, channels of 28 um (``THREADS=8``)
     - GDS
     - +119.9 ps
     - +12.9 ps
     - 0
     - 0 (route and ECO)
     - 55,457
     - ``gcu_signoff_3``: SIGNOFF OPEN, setup +146.7 ps, hold +12.7 ps
   * - M9 straps at 5 um and 1.5 um (``THREADS=8``)
     - GDS
     - +125.5 ps
     - +13.4 ps
     - 0
     - 0 (route and ECO)
     - 55,471
     - ``gcu_power_grid``, ``gcu_signoff_4``: SIGNOFF OPEN, setup +149.8 ps, hold +12.8 ps
