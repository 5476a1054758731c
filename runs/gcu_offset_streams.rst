Strides 16 and 24 at 40 bytes past a block
==========================================

Stride 16 at 40 bytes past a block reads 6.53 elements a cycle in the
workload run, with consecutive and with repeated bases. Stride 24 at the
same offset reads 8.00 with consecutive bases and 7.53 with a repeated
base. These runs traced both losses cycle by cycle on the RTL and bench of
commit 1ea7328 (block interleave, channel at address bits 7:6). The RTL and
the bench were not changed.

The bench was built with ``make sim-build`` (Verilator, probes on) and run
at a fabric round trip of 24 cycles. One 60-cycle trace of each stream was
read first, then the whole longer run (32 operations) of each was traced
and counted::

    build/tb/verilator/Vgcu_tb +test=workload \
        +trace=stride_16_offset_40_consecutive +trace_from=300 \
        +trace_cycles=60 +verilator+rand+reset+2 +verilator+seed+1 \
        +period_ns=1.25

    build/tb/verilator/Vgcu_tb +test=workload \
        +trace=stride_24_offset_40_repeated +trace_from=0 \
        +trace_cycles=1400 +verilator+rand+reset+2 +verilator+seed+1 \
        +period_ns=1.25

In the excerpts below the stream name, ``cross``, ``steer`` and ``close``
are left out of each line. ``ret`` lists the return lanes from ``u_chan0``
lane 0 to ``u_chan3`` lane 1, and partition *n* holds the priority on pair
(*n* + ``rot``) mod 4.

Stride 16
---------

Where the elements fall
~~~~~~~~~~~~~~~~~~~~~~~

The bank of an element is its place in the ROB row (element index mod 8),
and its bank pair is the bank divided by two. Element *i* lies at 40 + 16
*i* bytes past a 256-byte boundary, so block 0 holds elements 0 and 1 and
every later block *k* holds the four elements 4\ *k* − 2 to 4\ *k* + 1.

.. list-table:: Blocks of a stride-16 operation at 40 bytes past a block
   :header-rows: 1

   * - Block
     - Channel
     - Banks
     - Bank pairs
   * - odd
     - 1 and 3
     - 2, 3, 4, 5
     - 1 and 2
   * - even, from 2
     - 0 and 2
     - 6, 7, 0, 1
     - 3 and 0

Partitions 1 and 3 therefore only ever hold pairs 1 and 2, and partitions
0 and 2 only pairs 0 and 3. This is the grouping that the partition
document describes for 8 bytes past a block, with the pairs taken in
another way. At 8 bytes the groups are {0, 1} and {2, 3}. At 40 bytes they
are {1, 2} and {0, 3}, and each group now holds a pair together with its
mirror (1 xor 3 = 2, 0 xor 3 = 3).

Why the lanes collide
~~~~~~~~~~~~~~~~~~~~~

The two partitions of a group are two places apart, so their priority
pairs differ by 2 (*p* and *p* xor 2). In every cycle exactly one of them
holds its priority pair, and the other holds neither its priority pair nor
its mirror pair, which lies in the same group. For all eight banks to be
written, the second partition must present the pair of its group that the
first one leaves free. That pair is *p* xor 1 of the second partition. The
lane ranks *p* xor 1 and *p* xor 2 alike (rank 3) and takes the older
element, so in about half of these choices it presents *p* xor 2, which is
the priority pair of the other partition of its own group, presented by
that partition in the same cycle. Both lanes of the refused partition carry the same pair (one even
and one odd bank), so every such choice refuses two elements and leaves
two banks unwritten.

The trace shows the choice and its cost in every cycle of steady state::

    +304 gen=issue pres=2,4,0,2 grant=2,2,0,2 refuse=0,2,0,0 rot=2 ret=3g,3g,1r,1r,0g,0g,1g,1g
    +305 gen=issue pres=2,0,4,0 grant=2,0,2,0 refuse=0,0,2,0 rot=3 ret=0g,0g,2r,2r,-,-,2g,2g
    +306 gen=issue pres=0,4,0,2 grant=0,2,0,2 refuse=0,2,0,0 rot=0 ret=-,-,1g,1g,3g,3g,1r,1r
    +307 gen=issue pres=2,0,4,2 grant=2,0,2,2 refuse=0,0,2,0 rot=1 ret=3g,3g,2g,2g,0g,0g,2r,2r
    +308 gen=issue pres=4,2,2,0 grant=2,2,2,0 refuse=2,0,0,0 rot=2 ret=0r,0r,2g,2g,0g,0g,1g,1g
    +309 gen=issue pres=0,2,2,4 grant=0,2,2,2 refuse=0,0,0,2 rot=3 ret=3g,3g,1g,1g,3r,3r,2g,2g
    +310 gen=stall+rob_full pres=2,2,2,2 grant=2,2,2,2 refuse=0,0,0,0 rot=0 ret=0g,0g,1g,1g,3g,3g,2g,2g
    +311 gen=stall+rob_full pres=2,2,2,2 grant=2,2,2,2 refuse=0,0,0,0 rot=1 ret=0g,0g,2g,2g,3g,3g,1g,1g

In cycle 304 (rotation 2) partitions 0 to 3 hold the priority on pairs 2,
3, 0 and 1. Partitions 2 and 3 present their priority pairs 0 and 1.
Partition 0 holds neither 2 nor its mirror 1 and presents 3, its *p* xor 1,
which is free. Partition 1 holds neither 3 nor its mirror 0 and presents 1,
its *p* xor 2, which partition 3 holds. Both lanes of ``u_chan1`` are
refused and bank pair 2 is written by nobody. In cycle 305 the roles move
round and ``u_chan1`` presents its *p* xor 2 again (pair 2, held by
``u_chan3``). The same choice then costs another partition its grant in
each of cycles 306 to 309 (``u_chan3``, ``u_chan1``, ``u_chan0`` and
``u_chan2``).

At 8 elements a cycle every lane is busy in every cycle, so no unwritten
bank is made up. The head row waits for its refused elements, writeback
falls behind the generator, and once the 64 ROB rows are in flight the
generator stalls for a row. In the traced window the pattern repeats every
12 cycles with 2 stall cycles, and the longer run settles into that from
cycle 119 on. The loss does not depend on the block that two operations
share, which is why consecutive and repeated bases read the same.

Stride 24
---------

Where the elements fall
~~~~~~~~~~~~~~~~~~~~~~~

At 24 bytes three blocks hold eight elements. Past the first block, each
channel receives in turn a block of banks 1, 2 and 3, a block of banks 4,
5 and 6, and a block of banks 7 and 0, so every lane receives every pair
once in four cycles and presents its priority pair. With consecutive bases
the operations join into one continuous stream (element *i* of operation
*n* lies at 40 + 24 (256 *n* + *i*)), which reads 8.00 with no stall. That
stream was not traced. Between its boundaries the repeated stream shows
the same steady state, 2 elements presented and granted on every pair::

    +300 gen=issue pres=2,2,2,2 grant=2,2,2,2 refuse=0,0,0,0 rot=2 ret=2g,2g,3g,3g,0g,0g,1g,1g
    +301 gen=issue pres=2,2,2,2 grant=2,2,2,2 refuse=0,0,0,0 rot=3 ret=3g,3g,0g,0g,1g,1g,2g,2g

The operation boundary
~~~~~~~~~~~~~~~~~~~~~~

An operation of 256 elements covers 6,144 bytes, which is 96 blocks and a
whole number of channel turns, so a repeated base gives each element the
same bank and channel as in the continuous stream. The one difference is
the block at the boundary. The last element of an operation (element 255,
bank 7) lies in block 96 of the region, and the first of the next operation
(element 0, bank 0) in block 0. Both blocks go to channel 0. In the
continuous stream the two elements share block 96. With a repeated base
channel 0 receives two one-element responses in its place.

Before the ROB first fills, each boundary leaves a short cluster of
refusals in which ``u_chan0`` lane 1 lacks its element in the cycle of its
priority pair::

    +148 gen=issue pres=2,2,2,2 grant=2,2,2,2 refuse=0,0,0,0 rot=2 ret=2g,2g,3g,3g,0g,0g,1g,1g
    +149 gen=issue pres=3,2,2,1 grant=2,2,2,1 refuse=1,0,0,0 rot=3 ret=3g,0r,0g,0g,1g,1g,2g,2g
    +150 gen=issue pres=1,2,2,3 grant=1,2,2,2 refuse=0,0,0,1 rot=0 ret=0g,3r,1g,1g,2g,2g,3g,3g
    +151 gen=issue pres=2,2,2,2 grant=2,2,2,2 refuse=0,0,0,0 rot=1 ret=1g,1g,2g,2g,3g,3g,0g,0g

In cycle 149 ``u_chan0`` holds the priority on pair 3, and its lane 1 has
no bank-7 element ready, so it presents pair 0 (bank 1, the mirror) and is
refused. In cycle 150 the bank-7 element is there but pair 3 now belongs
to ``u_chan3``. Bank 1 cannot be presented again yet, so the lane presents
bank 7 and is refused again. Banks 7 and 1 stay unwritten for a cycle each,
and the rows that hold them leave writeback late. Seven clusters of 2 to 6
refusals come before the ROB first fills, starting in cycles 149, 178, 213,
249, 279, 349 and 367. Each starts in ``u_chan0``, the channel of both
one-element blocks, with one of its lanes idle or off its priority pair
(lane 1 in four of them, lane 0 in two and both lanes in one). Their cycles were not
matched to their boundaries one by one.

The writeback lag adds up until the 64 ROB rows are full, at cycle 356.
From then on the generator stalls for 4 cycles in every second operation
(cycles 421 to 424, 489 to 492 and so on). Each stall leaves a gap in the
returns about 44 cycles later, after which the lanes restart out of step
with the rotation and refuse each other for nine cycles::

    +533 gen=issue pres=1,2,2,2 grant=1,2,2,2 refuse=0,0,0,0 rot=3 ret=3g,3g,0g,-,1g,1g,2g,2g
    +534 gen=issue pres=3,0,0,1 grant=2,0,0,1 refuse=1,0,0,0 rot=0 ret=0g,0g,-,-,0r,-,3g,-
    +535 gen=issue pres=1,2,0,0 grant=1,2,0,0 refuse=0,0,0,0 rot=1 ret=1g,1g,-,-,-,-,0g,-
    +536 gen=issue pres=2,2,3,1 grant=2,1,2,1 refuse=0,1,1,0 rot=2 ret=2g,2g,1r,0g,0g,2r,1g,3g
    +537 gen=issue pres=0,1,3,3 grant=0,1,1,2 refuse=0,0,2,1 rot=3 ret=3g,3g,2r,1g,2r,3r,2g,-
    +538 gen=issue pres=4,1,2,1 grant=2,1,1,1 refuse=2,0,1,0 rot=0 ret=0g,0g,1g,2r,3g,2g,0r,0r
    +539 gen=issue pres=1,4,1,2 grant=1,2,1,1 refuse=0,2,0,1 rot=1 ret=1g,1g,2g,3r,0g,3g,1r,1r
    +540 gen=issue pres=2,0,5,1 grant=1,0,2,1 refuse=1,0,3,0 rot=2 ret=2g,2g,3g,0r,2r,0g,2r,2r
    +541 gen=issue pres=1,4,0,3 grant=1,2,0,2 refuse=0,2,0,1 rot=3 ret=3g,3g,0g,3r,1g,1g,1r,1r

The run then repeats every 68 cycles (two operations of 32 rows and 4
stalls), with one such cluster of 13 to 19 refusals and two smaller ones
of 6 and 2. Across the two runs the longer one loses 32 cycles more, 2 per
operation.

The trace has no signal from inside the partition, so it does not show why
the bank-7 element comes late. The likely cause is the splitter's cycle on
the lane that has no element in a one-element response, which the record
*Boundary loss at 16 KB crossings* (section Open) found for unit stride at
8 bytes past a block. Here the response holding only bank 0 would cost
lane 1 that cycle. This was not checked against the partition's signals.

Figures
-------

The rates and stall counts are the bench's own lines from the run with
``+trace_from=300``. The refusals and unused bank-write slots were counted
from the whole traces of the longer runs, over the cycles given.

.. list-table:: Workload run at 24 cycles, commit 1ea7328
   :header-rows: 1

   * - Stream
     - Rate
     - Stalls, 16 and 32 operations
     - Cycles counted
     - Refused
     - Unused bank slots
   * - ``stride_16_offset_40_consecutive``
     - 6.53
     - 79, 193 (all ``rob_full``)
     - 60 to 1200
     - 1,500
     - 1,536
   * - ``stride_16_offset_40_repeated``
     - 6.53
     - 79, 193 (all ``rob_full``)
     - not traced
     -
     -
   * - ``stride_24_offset_40_consecutive``
     - 8.00
     - 0, 0
     - not traced
     -
     -
   * - ``stride_24_offset_40_repeated``
     - 7.53
     - 9, 41 (all ``rob_full``)
     - 60 to 1050
     - 287
     - 352

For stride 16 the longer run takes 627 cycles more than the shorter
(1,295 against 668) for 512 more rows, and stalls for 114 cycles more,
which gives 4,096 / 627 = 6.53. In the window from cycle 300 to 359 it granted 378 elements in 60
cycles (6.30 a cycle) with 90 refusals.

What a fix has to change
------------------------

For stride 16 the return lane's rank order must change. In every cycle the
partition that lacks its priority pair must present the pair that the
other partition of its group leaves free. That pair is the mirror at 8
bytes past a block and *p* xor 1 at 40 bytes. It is never *p* xor 2,
because that pair is always the priority pair of the partition two places
away. A fixed order that puts the mirror alone above *p* xor 1 serves only
the first case. A rank that places *p* xor 1 with the mirror and *p* xor 2
last would leave the choice to the elements the lane holds. It was not
simulated, and it must be run against every merged stride, the six-entry
case of the return buffers included, before it is taken. The splitter's
order (the pair after ``ret_pri`` first) would have to follow the same
rule. Either change is in the partition and reopens its sign-off.

For stride 24 with a repeated base, the two one-element responses at each
boundary must cost no lane a cycle. If the splitter's empty-lane cycle is
the cause, the fix for unit stride at 8 bytes past a block would likely
remove this loss as well, and this stream should be rerun with it.

Rank orders tried
~~~~~~~~~~~~~~~~~

Under the rotation the pairs *p* xor 1 and *p* xor 3 belong to the two
partitions one place away, and *p* xor 2 to the partition two places away.
At a stride of 16 bytes the two partitions of a group are two places apart
at both offsets, and the one that lacks its priority pair holds exactly one
pair that nobody presents. At 8 bytes past a block that pair is the
mirror and the lane never holds *p* xor 1. At 40 bytes it is *p* xor 1 and
the lane never holds the mirror. Any order that ranks *p* xor 2 below both
therefore presents the free pair in both cases. At a stride of 32 bytes a
lane only ever holds one pair, so the order does not matter there. At unit
stride and a stride of 24 bytes every lane presents its priority pair in
steady state, and the order acts only where a lane is out of step, which
the rotation alone does not decide.

Three orders were simulated as uncommitted changes of the return lane's
rank on the RTL and bench of commit bd42737, with the workload run at 24
and 37 cycles (``make -j 3 -k sim``, or the bench binary with the same
plusargs). Each keeps the priority pair first and *p* xor 2 last.

.. list-table:: Orders below the priority pair
   :header-rows: 1

   * - Order
     - Second
     - Third
   * - A
     - *p* xor 3
     - *p* xor 1
   * - B
     - *p* xor 3 and *p* xor 1, oldest first
     -
   * - C
     - *p* xor 1
     - *p* xor 3

All three bring stride 16 at 40 bytes past a block to 8.00 at both round
trips, with no ROB stall left (193 stalled cycles in 32 operations before).
Each also makes at least one other stream slower. The table lists every
figure of the two runs that changed with any order. The longer run's
cycles are given in parentheses.

.. list-table:: Workload figures that changed, RTL of commit bd42737 and orders A to C
   :header-rows: 1

   * - Figure
     - bd42737
     - A
     - B
     - C
   * - ``stride_16_offset_40_consecutive_epc``
     - 6.53 (1,295)
     - 8.00 (1,076)
     - 8.00 (1,076)
     - 8.00 (1,076)
   * - ``stride_16_offset_40_repeated_epc``
     - 6.53
     - 8.00
     - 8.00
     - 8.00
   * - ``scattered_new_epc``
     - 4.00 (2,105)
     - 3.99 (2,106)
     - 3.99 (2,106)
     - 3.99 (2,106)
   * - ``long_stride_16_offset_40_consecutive_epc``
     - 6.41 (1,313)
     - 8.00 (1,089)
     - 8.00 (1,089)
     - 8.00 (1,089)
   * - ``long_stride_16_offset_40_repeated_epc``
     - 6.41
     - 8.00
     - 8.00
     - 8.00
   * - ``long_unit_stride_offset_8_consecutive_epc``
     - 7.83 (1,112)
     - 7.83
     - 7.83
     - 7.70 (1,129)
   * - ``long_unit_stride_offset_8_repeated_epc``
     - 7.83 (1,112)
     - 7.83
     - 7.83
     - 7.70 (1,129)
   * - ``long_unit_stride_offset_40_consecutive_epc``
     - 7.63 (1,140)
     - 7.63
     - 7.57 (1,145)
     - 8.00 (1,113)
   * - ``long_unit_stride_offset_40_repeated_epc``
     - 7.74 (1,128)
     - 7.70 (1,132)
     - 7.70 (1,132)
     - 7.52 (1,152)

The goal figures follow (``merged_stride_epc`` 8.00 at both round trips
with every order, ``scattered_epc`` 3.99 at 24 cycles with every order, and
``long_unit_stride_epc`` 7.63, 7.57 and 7.52). Order A was also run through
the whole simulation, which passed its 11 runs. Synthesis of the partition
with order A gave 27,622 cells against 27,543 on commit bd42737, and its
estimate of the layout met the clock with 0 ps to spare against 4 ps. Its
latest path now runs from the registered ``ret_pri`` through a lane's rank
to the enable of the presentation register's clock gate.

Order A was taken afterwards (commit of the RTL change in the partition's
return lane), because it brings the merged-stride goal figure from 6.53 to
8.00. It costs one cycle in the drain of ``scattered_new``, which then
reads 3.99 at 24 cycles (4,096 elements over 1,026 cycles against 1,025),
and four cycles of ``unit_stride_offset_40_repeated`` at 37 cycles, which
is no goal figure. The trace of the scattered streams before this change
(run record *Scattered gather rate after the splitter fix*) showed their
steady state at exactly 4 elements a cycle and the difference in the
drain. The lanes of those streams were not traced with order A, so the
cycles in which the new order chose worse are not known, and
``scattered_epc`` at 3.99 stays open in the list of open items. The
splitter's order was left as it is, since every order already reaches
8.00 on stride 16 without it.

Not traced
----------

* ``stride_16_offset_40_repeated`` and ``stride_24_offset_40_consecutive``,
  of which only the figures were read.
* The shorter run (16 operations) of any stream, and the run at 37 cycles
  (``workload_long``).
* The partition's splitter and window signals at the stride-24 boundary,
  so its cause is likely but not shown.
* The lanes of ``scattered_new`` and ``unit_stride_offset_40_repeated``
  under order A.
