Power and area recovery of release 1.2
======================================

Release 1.2 builds both levels anew from the patched sources of release
1.1, with the fixes that the run record *Cells that the layouts of release
1.1 add* derives: hold repair of the ends that miss the margin only, margins
of 8 ps after the tree and on the routed wires, boundary minimums on the
ports between the partition and the top, a new build in place of the ECO,
and LVT recovery after the detailed route. The function, outlines, pins,
macro places, power grid and clock structure are those of release 1.1.

The layouts were built by ``make final-top-1.2 THREADS=8`` (which builds
the partition first) in the working checkout at commits b5a9087 (the
partition, whose files have not changed since) and 0c6ca29 (the top), on
the rebuilt 1.0 layouts whose final DEFs have the release hashes. The own
checks ran with ``make checks-1.2 THREADS=4``, the classes with ``make
added-cells ANALYSIS_RELEASE=1.2``. The sign-off runs are listed under
Sign-off. None of these runs came from a clean checkout.

Cells
-----

.. list-table:: Added cells, release 1.1 against release 1.2
   :header-rows: 1

   * - Class
     - ``gcu_chan`` 1.1
     - ``gcu_chan`` 1.2
     - ``gcu`` 1.1
     - ``gcu`` 1.2
   * - 1, hold on an outside port
     - 614
     - 489
     - 2,845
     - 1,857
   * - 2, hold across the boundary
     - 216
     - 93
     - 0
     - 0
   * - 3, hold inside the level
     - 166
     - 164
     - 1,550
     - 1,193
   * - 4, hold on scan paths
     - 2,187
     - 657
     - 2,166
     - 390
   * - 5, repair
     - 2,062
     - 1,889
     - 8,226
     - 7,862
   * - 6, port buffers
     - 872
     - 872
     - 3,075
     - 3,274
   * - 7, clock tree
     - 564
     - 384
     - 842
     - 732
   * - 8, ties
     - 295
     - 295
     - 944
     - 939
   * - 9, ECO
     - 2,021
     - 0
     - 0
     - 0
   * - Added
     - 8,997
     - 4,843
     - 19,648
     - 16,247
   * - Placed, taps and fill aside
     - 35,871
     - 33,525
     - 59,489
     - 56,112

The placed rows are the Vt report's counts, which ``make checks-1.2``
(cell budget) gives::

    size: partition 33525 placed cells, 997 LVT (at most 1676)
    size: top 56112 placed cells, 1468 LVT (at most 6100)
    size: 4 partitions and the top, 190212 placed cells (at most 194052)
    size: cell budget passed

The four partitions and the top place 190,212 cells against release 1.1's
202,973, 12,761 fewer (6.3%), and 3,840 fewer than the analysis expected
(194,052). The hold cells fell from 3,183 to 1,403 a partition and from
6,561 to 3,440 at the top, 10,241 in all. The analysis expected 6,741 from
the hold fixes. The padding that the repair no longer adds had also sat on
the outside ports and inside the levels, which the expectation did not
count. The ECO's 545 non-logic cells a copy went with the new build. The
clock tree of a partition has 384 cells against 564, because the tree of
the new placement needs fewer. The LVT cells fell from 3,323 to 997 in a
partition and from 6,100 to 1,468 at the top.

The boundary minimums took the partition's hold cells on its top-facing
inputs from 216 to 93, all on ``arr_addr*``, ``arr_slot*`` and ``arr_end*``,
and the top added none on any boundary group. In the flat timing of the
release 1.2 pair every group arrives above its minimum, by 1.6 ps
(``ret_valid*``) to 41.5 ps (``core_rst_n``).

Steering
--------

The steering trees hold 4,457 repair buffers, against 4,517 in release
1.1. Two placements of steering were tried, and neither is kept.

* The steering core without a region, so that the placer could pull it
  toward its buffers over the partitions. It moved into the band above
  ``u_chan0``. Setup at placement was +46.9 ps, but the steering trees
  held 5,584 repair buffers on 222.0 mm of wire against 4,517 on 203.7 mm,
  since the eight addresses then crossed from the column to the core and
  from the core to all four buffers.
* Only the buffers' registers over their partitions, and their lane
  multiplexers and the core without a region, so that the write side could
  sit by the core and two lanes a channel cross the band instead of eight
  addresses. Global placement stopped: the cells outside every region
  needed 140.6% of the area that the regions leave.

The repair buffers of steering stay at release 1.1's count. They come from
setup repair (3,062 in release 1.1) and from the repair of slew and load
(1,454) on trees of fanout 10 and more, which a new placement alone did not
shorten. A third attempt needs room outside the regions for the lane
multiplexers, which the band's arrangement does not give.

Timing and checks
-----------------

.. list-table:: Flat timing through the hierarchy (``make checks-1.2``)
   :header-rows: 1

   * - Mode and corner
     - Setup WNS
     - Hold WNS
   * - ``func``, SS
     - +69.1 ps
     - +29.5 ps
   * - ``func``, FF
     - +337.9 ps
     - +4.9 ps
   * - ``shift``, SS
     - +1,108.3 ps
     - +16.7 ps
   * - ``shift``, FF
     - +1,181.5 ps
     - +5.2 ps

The first top of release 1.2 missed flat hold in shift mode by 8.8 ps at
SS and 1.0 ps at FF on five ring-domain inputs. The layout's timing sees
the partitions through their views, so its port budgets count from the
mean clock arrival of the top's own registers, which lies up to 14 ps later
than that of all registers in shift mode. The stage ``7_eco_flat`` now
repairs every end under 5 ps in the flat timing, 17 cells (*Top-level
flow*, section Release 1.2).

The other own checks passed on the layouts of release 1.2: clock insertion
405.6 ps at SS against 595, whole-tree skew 87.0, 68.0 and 57.6 ps at SS, TT
and FF against 100, the partition's own tree 20.1 ps at SS; utilization
54.92% routed in the partition; the scan shift of all 4 partition chains
and 20 top chains; the four-state runs of both levels on RTL and netlist;
cells by unit; and the cell budget above.

Sign-off
--------

The partition's whole run, ``signoff run signoff/gcu_chan_1_2.toml -j 6``
at commit b5a9087, without ``--record``, took 80 minutes::

    PASS  frozen       3 of 3 items passed, 240 s
    PASS  slack        36 of 36 items passed, 734 s
    PASS  sdc          22 of 22 items passed, 2361 s
    PASS  equiv        6 of 6 items passed, 3670 s
    PASS  bench        14 of 14 items passed, 4184 s
    PASS  power        3 of 3 items passed, 4409 s
    FAIL  goals        6 of 7 items passed, 0 s
            fail power_mw: 32.97 (at most 32.89)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for gcu_chan_1_2: run once with --record, and commit it
    SIGNOFF FAIL gcu_chan_1_2 (not signed off): 28 passed; failed: goals, record; not applicable: antenna, rebuilt, levels, faults

``frozen`` found release 1.0's outline, pins and pin order unchanged,
``sdc`` read the raised minimums of every boundary group against the
configuration's port entries, and ``equiv`` proved the final netlist equal
to the patched RTL. Setup at SS is +80.7 ps (release 1.1: +64.7), hold at
FF +7.2 ps and at SS +23.2 ps in both modes, clock skew 18.4 ps, static drop
0.445%, mutants 96.7% and 100% in control logic, coverage 100% of lines and
branches, and no DRC or router marker. The power goal failed:

.. list-table:: Power of the partition at TT on the workload, in mW
   :header-rows: 1

   * - Group
     - Release 1.1
     - Release 1.2
     - Clusters of at most 24
     - No BUFx12f
   * - Clock
     - 1.388
     - 1.507
     - 1.500
     - 1.530
   * - Combinational
     - 3.115
     - 3.093
     - 3.085
     - 3.116
   * - Sequential
     - 4.162
     - 4.163
     - 4.193
     - 4.182
   * - Macros
     - 24.233
     - 24.207
     - 24.207
     - 24.207
   * - Leakage
     - 0.525
     - 0.524
     - 0.524
     - 0.524
   * - Total
     - 32.897
     - 32.970
     - 32.985
     - 33.035

The clock tree, built anew on the new placement by release 1.0's script,
has 380 buffers with clusters of up to 50 registers, 307 of them BUFx12f,
where release 1.0's has 560 with 59 BUFx12f, and it takes 0.12 mW more. A
second build of the partition with clusters of at most 24 registers under
BUFx8 (606 buffers, ``build/gcu_chan_1_2_try``, not kept) read 32.985 mW in
a power-only run, so the cluster size alone is not the cause. Both trees
have the same 48 clock gates, with 8,142 of the 9,613 registers behind
them. Behind the gates the tree of release 1.2 has 294 buffers, 286 of them
BUFx12f, where release 1.0's has 477 with 45 BUFx12f, and those branches
toggle with the workload's activity. A third build with BUFx4 and BUFx8
alone (810 buffers, none of them BUFx12f behind the gates) read 33.035 mW,
so the buffer size is not the cause either. Every tree built on release
1.2's placement takes 0.11 to 0.14 mW more clock power than release 1.0's,
and the cause was not found. After these three attempts the miss stands in
``signoff/pending`` with the first build's 32.97 mW, and the release goes
on from that build. The two trial builds were power-only runs of a scratch
copy of the configuration, and neither is kept.

The same configuration then ran again with ``--record`` (``--out
build/signoff/gcu_chan_1_2_record``, about 114 minutes beside the top's run) on
the same layouts, with the power miss listed in ``signoff/pending``. It
passed the same 28 checks with the same figures, wrote the partition's 120
figures into ``runs/signoff.csv``, and ended as expected::

    SIGNOFF OPEN gcu_chan_1_2 (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

The top's whole run, ``signoff run signoff/gcu_1_2.toml -j 8`` on the top
of commit 0c6ca29 and the partition's layout above, without ``--record``,
took 185 minutes::

    PASS  frozen       3 of 3 items passed, 730 s
    PASS  slack        36 of 36 items passed, 4085 s
    PASS  power        4 of 4 items passed, 4662 s
    PASS  drc          3 of 3 items passed, 7246 s
    PASS  sdc          23 of 23 items passed, 10047 s
    PASS  routing      6 of 6 items passed, 10808 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail gcu_chan: build/signoff/gcu_chan_1_2/report.json says FAIL
    PASS  goals        10 of 10 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL gcu_1_2 (not signed off): 29 passed; failed: levels, record; not applicable: antenna, rebuilt, faults

Every goal of release 1.2 passed at the top: setup +119.0 ps at SS
(release 1.1: +111.4), power 191.21 mW (191.52), cell area 8,254.5 um2
(8,506.7) and the rates at 37 cycles. Hold is +0.7 ps at FF in shift mode
and +4.8 ps in function mode, clock power 3.30 mW (3.52), static drop
1.325%, skew at the port registers 52.0 ps. ``levels`` read the partition's
first run, whose verdict was FAIL, and ``record`` has no row of the top,
since the run was made without ``--record``. Both stand in
``signoff/pending``.

Not run
-------

No whole run of ``make signoff`` from a clean checkout
was made for release 1.2, no ``--release`` run was made on either level, and the hand-off views of release 1.2 (``make views``) were
not built. The 1.0 and 1.1 targets (``make signoff-1.0``, ``make
signoff-1.1``) were not run again on this commit; their files did not
change. The hold tables at SS were not made by the analysis.
