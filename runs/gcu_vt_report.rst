Threshold voltages of the final layouts
=======================================

The Vt report was run on the final DEF of each level of release 1.0, in the
whole run from a clean checkout at commit aa743d9, in which both levels
signed off (run record "Whole run from a clean checkout at commit
aa743d9"). There ``make views`` ran::

    make vt-report

which runs ``scripts/vt_report.tcl --lef build/gcu_chan/views/gcu_chan.lef
build/gcu_chan/final/gcu_chan.def build/gcu/final/gcu.def`` and writes
``build/views/vt_report.txt``. The kit's cell and register-file LEF, as
``make lib`` lists them, give each cell's size, class and output pins. The
report was first made at commit a506696 on the layouts of the whole run at
commit 0d42feb (run record "Whole run from a clean checkout at commit
0d42feb"), built again with ``THREADS=8`` at commit b1bebdc. Another
checkout of commit a506696 gave the same report line for line, and the
release 1.0 run wrote a report equal to it.

Fill (the kit's spacer class) and taps and end caps (its well-tap class) are
counted apart from the rest. The clock tree is every cell that drives a net
of the clock network, so the clock gates stand in it. Hold and repair
buffers and port buffers are told apart by the names that the flow's repair
steps give them. The routed hold repair of each level (``7_eco``) adds only
hold buffers, so the ECO cells are counted among the hold buffers. The DEF
cannot tell them apart from the hold buffers of the earlier stages. The
``7_eco`` logs of the rebuild at commit b1bebdc count 732 at the
partition's routed repair and 1,014 at the top's.

Port buffers of the placement
-----------------------------

The top's placement adds its own buffers at input ports and names them
``port_input*``. Before commit a506696 the report knew only the names
``input*`` and ``output*``, so it counted these as logic. The top's final
layout holds 62 of them, all ``BUFx4_ASAP7_75t_R``. ``make views``, run on
the same layouts just before that commit, read::

    logic                43169      6949.0      4715       441.2         0         0.0
    port buffers          3002       218.9        11         0.8         0         0.0

and at commit a506696 the 62 buffers (6.4 um2) moved from logic to port
buffers. The totals and the shares are the same in both, because both kinds
count among the cells. The partition has no ``port_input*`` cell, and its
report is the same at both commits.

Partition
---------

::

    kind                   RVT     RVT um2       LVT     LVT um2      SLVT    SLVT um2
    logic                27259      5473.7      1058        98.3         0         0.0
    port buffers           870        60.8         2         0.2         0         0.0
    clock tree               4         2.0       608       104.1         0         0.0
    hold buffers          3041       198.0         0         0.0         0         0.0
    repair buffers        1402       126.5         8         0.6         0         0.0
    fill                199857      5658.1      6171       173.6         0         0.0
    taps, end caps        2014        58.7         0         0.0         0         0.0
    macros, blocks           4      1030.0   (no Vt)
    cells                32576      5861.0      1676       203.2         0         0.0
    share               95.11%      96.65%     4.89%       3.35%     0.00%       0.00%
    vt: passed, build/gcu_chan/final/gcu_chan.def has no SLVT cell

The four RVT clock tree cells are clock gates of the response stage
(``u_rsp``): the data gates of entries 1 and 2 (``ICGx5p33DC_ASAP7_75t_R``)
and the entry gates 2 and 7 of return lane 0 (``ICGx2_ASAP7_75t_R``). Every
buffer and inverter of the partition's tree is LVT.

Top
---

The four partitions stand among the blocks, with the eight ROB banks, and
their cells are counted above.

::

    kind                   RVT     RVT um2       LVT     LVT um2      SLVT    SLVT um2
    logic                43107      6942.6      4715       441.2         0         0.0
    port buffers          3064       225.3        11         0.8         0         0.0
    clock tree               0         0.0       951       276.5         0         0.0
    hold buffers          5008       397.3        20         1.5         0         0.0
    repair buffers        2210       185.0       403        36.5         0         0.0
    fill               1009610     29188.7     45193      1290.4         0         0.0
    taps, end caps        5262       153.4         0         0.0         0         0.0
    macros, blocks          12     58825.6   (no Vt)
    cells                53389      7750.3      6100       756.4         0         0.0
    share               89.75%      91.11%    10.25%       8.89%     0.00%       0.00%
    vt: passed, build/gcu/final/gcu.def has no SLVT cell

Release 1.1
-----------

Release 1.1 changes only the partition's layout, by its functional ECO on
the 1.0 layout (run record "Return-path ECO of release 1.1").
``make views-eco`` runs the same report on the ECO'd partition and on the
top of release 1.1, whose figures equal those of release 1.0 row for row.
These are the partition's rows that differ from release 1.0, fill aside::

    kind                   RVT     RVT um2       LVT     LVT um2      SLVT    SLVT um2
    logic                27252      5479.5      2685       286.8         0         0.0
    port buffers           869        60.7         3         0.4         0         0.0
    repair buffers        1382       125.9        27         2.3         0         0.0
    cells                32548      5866.0      3323       393.6         0         0.0
    share               90.74%      93.71%     9.26%       6.29%     0.00%       0.00%
    vt: passed, build/gcu_chan_eco/final/gcu_chan.def has no SLVT cell

No SLVT cell stands in the ECO'd partition. LVT instances rose from 4.89%
in release 1.0 to 9.26%, and LVT logic from 1,058 to 2,685 cells. Of the
2,021 cells that the ECO named ``eco_*`` (its cone cells and repair
buffers), 1,116 are LVT and 905 RVT, as its run record gives them from
``make vt-chan-eco``. That target also found no SLVT cell in the
resynthesized netlist (1,156 of 28,856 instances LVT, 4.01%) or in the
placed layout of release 1.0. The clock tree, the hold buffers, the taps
and the macros count the same as in release 1.0.

Before and after
----------------

The figures before are those of the first outline's layouts, the
partition's as signed off in ``gcu_chan_signoff_window12`` and the top's as
signed off in ``gcu_signoff_4`` (396.792 x 259.200 um, rebuilt at commit
79c3263), from the same command.

.. list-table:: Cells without fill, taps and macros
   :header-rows: 1

   * - Level
     - Layouts
     - Cells
     - Area (um2)
     - RVT, by cells and area
     - LVT, by cells and area
     - SLVT
   * - ``gcu_chan``
     - first outline
     - 35,176
     - 6,144.2
     - 96.61%, 97.25%
     - 3.39%, 2.75%
     - 0
   * - ``gcu_chan``
     - release 1.0
     - 34,252
     - 6,064.2
     - 95.11%, 96.65%
     - 4.89%, 3.35%
     - 0
   * - ``gcu_chan``
     - release 1.1
     - 35,871
     - 6,259.6
     - 90.74%, 93.71%
     - 9.26%, 6.29%
     - 0
   * - ``gcu``, its own cells
     - first outline
     - 55,471
     - 8,241.3
     - 92.21%, 92.83%
     - 7.79%, 7.17%
     - 0
   * - ``gcu``, its own cells
     - releases 1.0 and 1.1
     - 59,489
     - 8,506.7
     - 89.75%, 91.11%
     - 10.25%, 8.89%
     - 0
   * - the whole block, four partitions and the top
     - first outline
     - 196,175
     - 32,818.1
     - 95.36%, 96.14%
     - 4.64%, 3.86%
     - 0
   * - the whole block, four partitions and the top
     - release 1.0
     - 196,497
     - 32,763.5
     - 93.48%, 95.21%
     - 6.52%, 4.79%
     - 0
   * - the whole block, four partitions and the top
     - release 1.1
     - 202,973
     - 33,545.1
     - 90.45%, 93.05%
     - 9.55%, 6.95%
     - 0

The cell counts and areas of release 1.0 equal those of each level's
``8_final.summary`` (``cells`` and ``cell_area_um2``), and those of release
1.1 equal the routed partition's summary of its ECO. From the first outline
to release 1.0 the LVT share grew at both levels. In the partition, LVT
logic went from 735 to 1,058 cells and the clock tree from 447 cells, all
LVT, to 612, of which 608 are LVT. At the top, LVT logic went from 3,042 to
4,715 cells and LVT repair buffers from 298 to 403. The first outline's
report had every clock tree cell LVT and no LVT hold buffer. The final
layouts have the four RVT clock gates of the partition above and 20 LVT hold
buffers at the top. Neither is barred, because only SLVT is. Release 1.1
takes the whole block's LVT share to 9.55% of the cells and 6.95% of the
area, all of the change in the partition.

The report's check was seen to fail on its fault cases at commit a506696
(``make check-vt-fault``)::

    vt: FAILED, tests/cases/vt_slvt.v has 1 cells outside RVT and LVT: INVx1_ASAP7_75t_SL
    vt: FAILED, tests/cases/vt_slvt.def has 1 SLVT cells

Not checked here: the kinds rest on instance names for the hold, repair and
port buffers, so a buffer that a later step renames would be counted as
logic, though its Vt would still be counted. The routed hold repair's LVT
hold buffers were not traced to a stage. The Vt split of the ECO's
``eco_*`` cells is taken from its run record and was not counted again
here.
