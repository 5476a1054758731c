Skew shares through the hierarchy
=================================

The whole ``core_clk`` tree read 86.2 ps of skew at SS against the 100 ps
limit, but ``make clock-insertion`` gave the partition 62.5 ps against its
40 ps share, and 38.6 ps between the levels. The two shares added to
101.1 ps, more than the whole tree, while the partition's sign-off
(``gcu_chan_signoff_window12``) read 32.9 ps. Both runs below are
``make clock-insertion THREADS=3`` on the flow's final layouts of commit
4e18a02, before and after the script change.

Cause
-----

The suspected cause was that the partition's figure paired sinks of two
partition copies, whose paths part at the top. The report refuted that.
Each copy's row is computed from that copy's own 9,589 sinks, and every
copy read 62.5 ps on its own::

    level     sinks      pin   latest   inside     skew     mean
    u_chan0    9589    155.4    419.9    264.4     62.5    398.6
    u_chan1    9589    155.5    420.0    264.5     62.5    398.8

The worst pair of ``u_chan0`` is a flop of return lane 1 late against a
spare-block flop of ``u_req`` early. Their paths part inside the partition
at ``clkbuf_leaf_0_core_clk/Y``, and below that point 175 ps and 113 ps of
tree are unshared. The derates widen late against early from 31.1 ps at the
branch to 61.2 and 60.7 ps at the flops, which adds 29.9 ps to the 32.6 ps
between their midway arrivals. Sign-off counts its skew as the spread of
the midway arrivals from the partition's clock pin, so no derate enters its
32.9 ps. The derated in-copy figure and sign-off's figure therefore measure
different things, and the gap between them is the derate on the
partition's own tree. The 38.6 ps was the late spread of the top's own
sinks alone, since the four copies' mean late arrivals lay inside it.

Fix
---

The script now attributes the budget by two figures and keeps the limit on
the whole tree.

* The partition tree's figure is the spread of midway arrivals over the
  sinks of one copy, the worst copy, as the partition's sign-off measures
  it.
* The hierarchy's figure is the derated skew over every pair after each
  partition sink has been moved to its copy's mean midway arrival. It keeps
  the top's tree, the top's own sinks, the pins' differences and every
  derate, including the partition's part of a pair in two copies.

The report also breaks both skews down by class of pair::

    pairs                            skew hierarchy
    inside one partition copy        62.5     31.0
    across two copies                86.2     55.1
    top against a partition          85.9     66.8
    among the top's own sinks        75.3     75.3

.. list-table:: Skew figures at SS before and after the change (ps)
   :header-rows: 1

   * - Figure
     - Budget
     - Before
     - After
   * - Whole tree, every pair
     - 100 (limit)
     - 86.2
     - 86.2
   * - Partition
     - 40
     - 62.5, derated pairs inside one copy
     - 32.6, spread of midway arrivals in one copy
   * - Between the levels, or the hierarchy
     - 40
     - 38.6, late spread of the top's sinks
     - 75.3, every pair with each copy at its mean

TT reads 69.9 ps for the whole tree, 27.4 ps for the partition tree and
56.6 ps for the hierarchy, and FF 63.0, 25.6 and 48.5 ps.

What stays open
---------------

The partition's tree is within its share at 32.6 ps. The hierarchy is over
its 40 ps share at 75.3 ps. Its worst pair is two of the top's own sinks,
a ROB arrival flop (``u_rob/gen_row[52].arrived[2]``) late against a
steering-buffer flop (``u_steer/gen_channel[1].u_buffer/gen_entry[0].data[41]``)
early, whose paths part at ``clock_center9158/Y`` only 81.3 ps from the
clock pin, where the trunk splits east and west. Below that, each keeps
about 270 to 330 ps of unshared tree (a half of the trunk, its tap delays
and its tap tree), and the derates widen late against early by about 14% of a path on these
clock buffers at SS, not the 10% that the two 5% derates alone would give,
because the late path also sees the slower slews. The whole tree stays
within its 100 ps, and the check passes on that. The top's tree was not
rebuilt in this run.

The fault case (``make clock-insertion-fault``, 0.5 pF on
``clknet_leaf_0_core_clk`` in the partition's SS parasitics) still fails
the check, with insertion 718.5 ps and skew 384.4 ps, and now also shows
the partition tree's figure move from 32.6 to 60.0 ps.
