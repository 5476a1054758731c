Top-level routing congestion
============================

The first global route of the arranged band overflowed on 10,224 gcell
edges by 14,466 tracks, nearly all horizontal and all between x = 100 and
160 um, where the two western bank pairs stand. The banks block M1 to M4,
so over a bank only M6 runs east and west, and each cut through the bank
row must pass its traffic in the lower tier or above the banks. A count of
the nets whose pins lie on both sides of a cut gave::

    CUT 110 total 1618   steering core 413, ROB 391, repair buffers 343, buffer 1 270
    CUT 150 total 1638   ROB 437, steering core 419, repair buffers 411, buffer 1 257
    CUT 195 total 1178
    CUT 240 total 1049

The steering core feeds all four buffers over one broadcast bus, the ROB
writes the western banks from the crossbar in the middle, and the
partitions' return data run to the crossbar, so the traffic is inherent to
the band, and the fix was room for it. The lower tier is sized for the
steering buffers at ``tier_utilization``, and lowering that share made the
band taller. The kit's flat 25% hold-back on every layer was then replaced
by one that holds back M2, where the cells' pins are, and little or none of
the upper layers.

.. list-table:: Global route, first pass, on the placed partition views
   :header-rows: 1

   * - Band
     - Lower tier share
     - Hold-back (M2, M3, M4, M5, M6, M7)
     - Overflowing edges
     - Tracks over
   * - 54.00 um
     - 50%
     - 0.25 on all
     - 10,224
     - 14,466
   * - 54.00 um
     - 50%
     - 0.5, 0.2, 0.15, 0.2, 0.1, 0.1
     - 5,010
     - 9,260
   * - 58.32 um
     - 40%
     - 0.5, 0.2, 0.15, 0.2, 0.1, 0.1
     - 1,964
     - 2,521
   * - 64.80 um
     - 30%
     - 0.5, 0.2, 0.15, 0.2, 0.1, 0.1
     - 438
     - 452
   * - 71.28 um
     - 25%
     - 0.5, 0.2, 0.15, 0.2, 0.1, 0.1
     - 19
     - 19
   * - 71.28 um
     - 25%
     - 0.35, 0.15, 0.1, 0.15, 0.05, 0.1
     - 2 to 9
     - 2 to 9
   * - 71.28 um
     - 25%
     - 0.3, 0.1, 0, 0.1, 0, 0
     - 0
     - 0

A placement density of 0.45 in place of 0.60 spread the cells but
lengthened the wires, and took the overflow from 4 to 14 edges, so it was
dropped. More congestion rounds of the global route changed nothing.

The remaining overflow was one track at a few gcells next to partition
pins and bank pin edges. The global route stage now stops on any overflow
after repair, and it did so once on the partition's first routed views::

    flow: repaired after 16 s, global route overflows on 4 gcell edges
    flow: the global route overflows on 4 gcell edges, see build/gcu/reports/6_groute.congestion.rpt

The stage first counted the entries of the congestion report. An
incremental route that overflows nowhere leaves the earlier route's
markers in place and writes them into its own report, so a clean repair
route was read as one edge over. The stage now clears the router's markers
before each route and counts the markers that the route leaves.

The first detailed route left one marker, an M5 shape off the layer's
track grid on ``core_clk`` at (195.684, 250.464): the clock pin stood at
the middle of the edge, between two M5 tracks. It now stands on the track nearest to the
middle, and the detailed route ends with no marker in 20 to 45 s. The
channel ports and ``core_clk`` also stood half outside the die, because a
pin's location is its center, and every pin now stands half its length inside
its edge.

With the partition's routed views the same settings gave no overflow
after repair in the working tree, but three overflowing edges, one track
each, in a clean checkout of the same commit, in the lower tier under the
bank row. The power grid's stacks from M5 to M8 were the cause of the low
capacity there: each stack's M6 pad spans the full 1.6 um width of an M8
strap and cuts every M6 track under it, every 5.4 um along the strap. With
the stacks kept to six rows of cuts, the pad spans 0.47 um, and both trees
route with no overflow after repair (one edge in the first pass) and no
router marker.

.. list-table:: Global route after repair, partition's routed views
   :header-rows: 1

   * - Stacks from M5 to M8
     - Working tree
     - Clean checkout
   * - Full width of the M8 strap
     - 0
     - 3
   * - Six rows of cuts
     - 0
     - 0 The detailed router was not tried on the band of 54 um with
overflow, and the congestion was not judged by sign-off, which reads only
the detailed route.

The partition then grew to 87.966 x 174.960 um, which widened the band's
pitch and, at 25%, shortened its lower tier to 34.56 um. The global route
overflowed on 4 to 8 edges after repair, under bank pair 2 next to the
arbiter, and vertically over the banks where the dense bank straps take
M5. Thinner bank straps or fewer stack rows did not help. A lower tier at
20% (43.20 um, band 77.76 um) with 20% of M2 held back routes with no
overflow in either pass, and the dense bank straps stay.

.. list-table:: Global route on the partition of 87.966 x 174.960 um
   :header-rows: 1

   * - Lower tier share
     - M2 held back
     - Bank straps
     - First pass
     - After repair
   * - 25%
     - 30%
     - 1.08 um
     - 7
     - 4
   * - 25%
     - 30%
     - 2.16 um, stacks of four rows
     - 2
     - 8
   * - 20%
     - 30%
     - 2.16 um
     - 2
     - 2
   * - 25%
     - 20%
     - 2.16 um
     - 4
     - 4
   * - 20%
     - 20%
     - 2.16 um
     - 0
     - 0
   * - 20%
     - 20%
     - 1.08 um
     - 0
     - 0
