Top-level clock tree
====================

The first build of the trunk and taps matched the mean of each tap to the
partition's flops, but the top's own flops spread from 423 to 550 ps at SS,
against 40 ps allowed between the levels. The trees behind the 117 clock
gates were built in the same call as the trees under the taps, one by one,
and differed by up to 70 ps among themselves, and the gates hung on taps
of their own. These runs rebuilt the stage on the arranged band. The first
used views written by hand from the routed partition, the last the
partition's own routed views. Timing is at SS and FF on placement
parasitics, and the last line of the table on the routed and extracted
design.

Three changes closed the spread. The trees behind the gates are built
first, and the trees under the taps afterwards, so that the tree builder
sees each gate's latency and balances gated and free sinks under one tap.
Every clock cell is now of the partition's own tree cells (LVT), so that a
match made at SS holds at FF. The banks, whose two clock pins load a buffer
far more than a leaf of flops, came out up to 39 ps late on a buffer beside
a leaf, and each bank buffer is now moved up the register tree while that
brings the bank closer to the flops::

    cts: macro_clock_buffer_1 39.0 ps from the flops before and 3.0 ps after 1 steps up the tree
    cts: macro_clock_buffer_6 36.2 ps from the flops before and -4.1 ps after 2 steps up the tree

The tap delays are ``BUFx2`` cells of about 23 ps, so a step that takes a
tap's mean further from the partition's flops is taken back. The
``ring_clk`` tree was 277 to 285 ps earlier than the ``core_clk`` flops,
which shift mode would time as hold misses between the domains, and 16
delay buffers at its root now bring it within 5 ps.

.. list-table::
   :header-rows: 1

   * - Build
     - Top flops, late at SS
     - Banks, late at SS
     - Late spread, all sinks, SS
     - Between levels
   * - First build (placed partition, insertion added by hand)
     - 423 to 550 ps
     - 475 to 493 ps
     - not measured
     - not measured
   * - Gated trees first, LVT clock cells
     - 388 to 424 ps
     - 406 to 447 ps
     - 70 ps
     - 11 ps
   * - Bank buffers moved up the tree
     - 388 to 429 ps
     - 398 to 408 ps
     - about 52 ps
     - not measured
   * - Routed and extracted, partition's routed views
     - 340.7 to 379.4 ps
     - 350.6 to 372.7 ps
     - 38.7 ps
     - -0.5 ps

After repair the clock stage met setup by 30.2 ps at SS and hold by
10.0 ps (its margin) at FF. The repair added about 3,100 cells, most of
them hold buffers on scan paths between neighbouring flops. The trunk reaches the partition pins
157 to 159 ps after the clock pin at SS (late), against its budget of
300 ps, and the latest sink is clocked 379.4 ps after it, against the cap
of 595 ps. Skew as sign-off reads it at the top's own registers, and shift
mode hold between the two trees, were not judged by these runs.
