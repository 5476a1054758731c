Cells that the layouts of release 1.1 add
=========================================

Release 1.1 places 202,973 cells over the four partitions and the top, of
which about 47,700 are added by the layout flow and the partition's ECO.
This record puts every added cell into a class, finds each class's cause,
and gives the fix at the cause with the count that it should recover. It is
the analysis that release 1.2 rests on.

``make added-cells`` (commit 8f77bd7, ``mk/analysis.mk``,
``scripts/added_cells*.tcl`` and ``scripts/added_cells.py``) read the
layouts of release 1.1 as the build holds them: the partition after its ECO
(``build/gcu_chan_eco/final``) and the top of release 1.0
(``build/gcu/final``, whose DEF has the release hash ``8a14023e``). The
report ``build/analysis/inputs.txt`` gives the SHA-256 of every input. Two
runs gave identical reports, in 98 to 122 s each on 4 threads.
``make added-cells-fault`` renames a register in a copy of the top's
netlist, and the script stops on the cell that it cannot class::

    added: gcu FAILED: placed cell u_reset/core_reset$_DFF_P_ (SDFHx1_ASAP7_75t_L) is neither synthesized nor of a kind that the flow adds

Classes
-------

A placed cell is added when its name is not in its level's synthesized
netlist. A hold cell takes the highest class of the path ends behind it,
ranked outside port, boundary, scan input, inside. Ends are followed
through logic to registers, macros, ports and, at the top, partition pins.

.. list-table:: Added cells of release 1.1
   :header-rows: 1

   * - Class
     - One partition copy
     - Top
     - All levels
   * - 1, hold on a port that faces the outside
     - 614
     - 2,845
     - 5,301
   * - 2, hold across the partition boundary
     - 216
     - 0
     - 864
   * - 3, hold inside the level
     - 166
     - 1,550
     - 2,214
   * - 4, hold on scan paths
     - 2,187
     - 2,166
     - 10,914
   * - 5, repair buffers and remapped logic
     - 2,062
     - 8,226
     - 16,474
   * - 6, port buffers
     - 872
     - 3,075
     - 6,563
   * - 7, clock tree
     - 564
     - 842
     - 3,098
   * - 8, ties
     - 295
     - 944
     - 2,124
   * - 9, cells of the ECO
     - 2,021
     - 0
     - 8,084
   * - Added
     - 8,997
     - 19,648
     - 55,636
   * - Placed
     - 35,875
     - 59,501
     - 203,001

The placed figures count 4 cells a copy and 12 at the top more than the
sign-off command's ``placed_cells`` (35,871 and 59,489), which leaves out
cells that it files elsewhere. Of the ECO's 2,021 cells a copy, 1,476 are
the logic of the patched cones, 399 repair buffers, 140 remapped logic and
6 hold cells.

Hold classes at FF in function mode, in ps, min / median / max. Needed
delay is the chain's delay less the end's slack, the delay that the end
needs at 0 slack with the 8 ps of hold uncertainty. Shift mode gives the
same figures in the partition and within 1 ps at the top::

    gcu_chan   cells  ends   start arrival          chain delay          slack                needed delay
    1            614   513   117.2 / 117.2 / 117.2  46.0 / 59.9 / 93.6   18.1 / 31.6 / 59.2   22.7 / 30.0 / 37.8
    2            216   122   117.2 / 117.2 / 148.7  26.5 / 64.4 / 74.9   26.5 / 32.8 / 41.4   -2.0 / 31.7 / 35.5
    3            166   161   155.3 / 175.5 / 199.1  21.2 / 32.2 / 61.2   20.1 / 26.6 / 55.8  -16.0 / 6.6 / 16.1
    4           2187  2114   145.9 / 157.6 / 175.8  13.5 / 16.6 / 51.1   14.8 / 25.6 / 52.7  -29.4 / -8.5 / 7.7
    gcu
    1           2845  1278   197.0 / 197.0 / 271.9  11.6 / 84.0 / 127.5  21.4 / 41.4 / 96.5  -45.5 / 45.7 / 52.0
    3           1550   602   225.5 / 241.3 / 311.3  11.1 / 53.0 / 120.8  17.9 / 36.8 / 164.4 -125.0 / 12.6 / 44.1
    4           2166  2116   219.5 / 237.9 / 252.9  13.4 / 16.1 / 59.5   17.7 / 26.2 / 53.2  -20.8 / -9.7 / 11.8

The earliest arrival that the top gives each group of partition pins, in
the flat timing of both netlists at FF, less the early clock at the
partition's reference register, is 38.9 ps at the lowest (``arr_addr*`` of
``u_chan2``) and positive on every group, inputs and outputs (*Loire-GCU
specification*, section Boundary minimums of release 1.2, has the table).

The top's 8,226 repair buffers lie in 2,716 trees. 4,517 of them are in
the 1,035 trees that steering drives, with 57,945 sinks and 203.7 mm of
routed wire. 3,062 of the steering buffers come from setup repair and 1,454
from the repair of slew and load. Trees of fanout 10 to 49 hold 2,911 of
them and trees of fanout 50 and more 1,398; the largest is
``u_steer/_3082_/Y`` with 26 buffers, fanout 399 and 1.0 mm of wire. Apart
from steering, ``scan_en`` holds 497 buffers (fanout 9,153), the reorder
control 799 and the partition outputs 1,455.

Causes and fixes
----------------

**Padding of hold ends that already meet the margin.** The scan paths
need a median of −8.5 ps at the partition and −9.7 ps at the top, so most
of their hold cells were not needed at all. The layout tool's hold repair
also pads ends that meet the margin, for coupling and variation that
sign-off does not count. The logs of release 1.0 show it: the partition's
routed repair added 732 hold cells for one end that missed, its repair
after the global route 843 for 271, the top's 1,919 for 96 and its routed
repair 1,014 for 66. The fix repairs only the ends that miss the margin.
It leaves a class-4 end its cells only where its needed delay plus the
8 ps margin is positive: 979 of 2,187 cells in a partition and 669 of
2,166 at the top. By the same test classes 1 and 3 keep about 92% of
their cells at the top and all but 3 in a partition.

**Minimum delays of 0 between the partition and the top.** The class-2
ends need 31.7 ps at the median, and the top gives at least 38.9 ps. The
fix raises the minimums to the top's figure less 15 ps. By the same test
(needed delay less the minimum, plus the margin) it leaves 204 of the 216
cells, because the 15 ps and the 8 ps margin take most of what the
minimums give. It moves no cell to the top, whose arrival already meets
them.

**Outside ports with minimums of 0.** Class 1 is the memory channel's
inputs at the partition and the outside ports at the top. The
requirements give those ports no minimum, so they keep 0 and their cells
stay, less the padding.

**The ECO.** A new build places the patched netlist whole, so the ECO's
399 repair buffers, 140 remapped cells and 6 hold cells go with it: 545 a
copy. Its 1,476 logic cells are part of the new synthesized netlist.

**Steering.** Steering broadcasts the eight addresses of each cycle to four
buffers that stand over their partitions, up to 400 um from the column
where the steering core sits, and its select lines fan out to every bit of
the lane multiplexers. The fix to try first places the steering core
toward its buffers by taking it out of the column's region.

**The rest.** Port buffers, the clock tree and ties serve the function and
the limits, and have no fix here. Release 1.1's ECO also raised the
partition's LVT cells from 1,676 to 3,323. The fix swaps LVT cells back to
RVT where setup allows, which changes no count.

.. list-table:: Expected recovery
   :header-rows: 1

   * - Fix
     - A partition copy
     - Top
     - All levels
   * - Hold repair of ends that miss only (classes 1, 3, 4)
     - −1,211
     - −1,849
     - −6,693
   * - Boundary minimums (class 2)
     - −12
     - 0
     - −48
   * - New build in place of the ECO (class 9)
     - −545
     - 0
     - −2,180
   * - Together
     - −1,768
     - −1,849
     - −8,921

Together the fixes should recover 8,921 cells, 4.4% of the 202,973 placed,
so the job goes on to release 1.2 by the stop rule. The expected figure for
release 1.2 is 194,052 placed cells in all, and ``make checks-1.2`` holds
the build to it (``mk/checks_1_2.mk``). The analysis does not estimate
power. Most of the recovered cells are delay cells on scan and port paths,
which switch little in the workload, so the sign-off power of release 1.2
gives that figure. The steering fix has no expected count, because its
effect on repair can only be seen at placement.

Not done
--------

The hold tables at SS and the TT parasitics were not read. Chain delays
are the end's earliest arrival less that at the chain's start, so rise and
fall can mix by a few ps. Eight partition pins (``ret_slot[0]`` and
``ret_slot[9]`` of each copy) drive nothing at the top and have no figure.
The boundary figures leave out the partition's clock reconvergence credit
toward its reference register and the input driving cell of about 0.7 ps.
