Threshold voltages of the final layouts
=======================================

The Vt report was run on the final DEF of each level, the partition's as
signed off in ``gcu_chan_signoff_window12`` and the top's as signed off in
``gcu_signoff_4`` (rebuilt at commit 79c3263)::

    make vt-report

which runs ``scripts/vt_report.tcl --lef build/gcu_chan/views/gcu_chan.lef
build/gcu_chan/final/gcu_chan.def build/gcu/final/gcu.def`` and writes
``build/views/vt_report.txt``. The kit's cell and register-file LEF, as
``make lib`` lists them, give each cell's size, class and output pins.

Fill (the kit's spacer class) and taps and end caps (its well-tap class) are
counted apart from the rest. The clock tree is every cell that drives a net
of the clock network, so the clock gates stand in it. Hold and repair
buffers and port buffers are told apart by the names that the flow's repair
steps give them. The routed hold repair of each level (``7_eco``) adds only
hold buffers, so the ECO cells are counted among the hold buffers. The DEF
cannot tell them apart from the hold buffers of the earlier stages, and
the flow's logs give each stage's count (750 at the partition's routed
repair, ``gcu_chan_signoff_window12``).

Partition
---------

::

    kind                   RVT     RVT um2       LVT     LVT um2      SLVT    SLVT um2
    logic                27323      5497.4       735        62.0         0         0.0
    port buffers           869        60.0         3         0.3         0         0.0
    clock tree               0         0.0       447       105.6         0         0.0
    hold buffers          4469       280.1         0         0.0         0         0.0
    repair buffers        1321       137.9         9         0.8         0         0.0
    fill                198336      5607.6      3663       102.9         0         0.0
    taps, end caps        1986        57.9         0         0.0         0         0.0
    macros, blocks           4      1030.0   (no Vt)
    cells                33982      5975.4      1194       168.8         0         0.0
    share               96.61%      97.25%     3.39%       2.75%     0.00%       0.00%
    vt: passed, build/gcu_chan/final/gcu_chan.def has no SLVT cell

Top
---

The four partitions stand among the blocks, with the eight ROB banks, and
their cells are counted above.

::

    kind                   RVT     RVT um2       LVT     LVT um2      SLVT    SLVT um2
    logic                42839      6974.6      3042       289.4         0         0.0
    port buffers          3380       246.4        15         1.2         0         0.0
    clock tree               0         0.0       965       277.2         0         0.0
    hold buffers          3444       295.5         0         0.0         0         0.0
    repair buffers        1488       133.9       298        23.2         0         0.0
    fill                769701     22206.0     33519       960.9         0         0.0
    taps, end caps        3748       109.3         0         0.0         0         0.0
    macros, blocks          12     58634.3   (no Vt)
    cells                51151      7650.4      4320       590.9         0         0.0
    share               92.21%      92.83%     7.79%       7.17%     0.00%       0.00%
    vt: passed, build/gcu/final/gcu.def has no SLVT cell

Summary
-------

.. list-table:: Cells without fill, taps and macros
   :header-rows: 1

   * - Level
     - Cells
     - Area (um2)
     - RVT, by cells and area
     - LVT, by cells and area
     - SLVT
   * - ``gcu_chan``
     - 35,176
     - 6,144.2
     - 96.61%, 97.25%
     - 3.39%, 2.75%
     - 0
   * - ``gcu``, its own cells
     - 55,471
     - 8,241.3
     - 92.21%, 92.83%
     - 7.79%, 7.17%
     - 0
   * - the whole block, four partitions and the top
     - 196,175
     - 32,818.1
     - 95.36%, 96.14%
     - 4.64%, 3.86%
     - 0

The cell counts and areas equal those of the two sign-off runs (placed
cells and ``cell_area_um2``). Every clock tree cell is LVT, as the clock
stages choose, and so are the clock gates. No hold buffer is LVT.

The report's check was seen to fail on its fault cases (``make
check-vt-fault``): a netlist with one SLVT inverter and a small layout with
one SLVT clock buffer, each rejected with ``vt: FAILED``. Not checked here:
the kinds rest on instance names for the hold, repair and port buffers, so a
buffer that a later step renames would be counted as logic, though its Vt
would still be counted.
