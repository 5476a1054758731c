Boundary loss at 16 KB crossings
================================

The first pass measured strides of 16 and 24 bytes with consecutive bases
at 7.85 elements a cycle, between 10% and 90% of each stream, and read the
shortfall as about three cycles lost at every 16 KB boundary. The lag that
the folded hash gives a channel at a boundary explains at most about one.
These runs traced the crossings cycle by cycle to find the rest, first under
the folded hash (address bits 7:6 XOR every field from bits 15:14 up) and
then under the block interleave (bits 7:6).

Every run is the workload run of the project testbench at a fabric round
trip of 24 cycles, measured as a sustained rate between 16 and 32
operations (specification, Sustained rate). The trace prints one line per
cycle of the longer run, counted from the cycle in which its first
operation is pushed::

    build/tb/verilator/Vgcu_tb +test=workload +trace=stride_24_consecutive \
        +trace_from=85 +trace_cycles=60 +verilator+rand+reset+2 \
        +verilator+seed+1 +period_ns=1.25

The folded-hash trace was made on the bench of commit 778a14c with the RTL
of the first revision, and the block-interleave trace on the bench of
commit 5e1f2c6 with the RTL of commit 54ff6af. In each line ``steer`` is the
steering-buffer occupancy per channel, ``close`` the window closes per
partition, ``pres``, ``grant`` and ``refuse`` the presentations per bank
pair, and ``ret`` the return lanes from ``u_chan0`` lane 0 to ``u_chan3``
lane 1, each with the pair it presents and ``g`` for granted or ``r`` for
refused.

Folded hash
-----------

Stride 24 from 0x0300_0008 crosses its first boundary in the row issued at
cycle 89. Nothing changes at the generator or the steering buffers. The
generator issues a row every cycle, and no buffer holds more than 5
elements around this crossing (8 at most over the run, against 12). The
rows after the crossing reach the return lanes 44 cycles later::

    +131 pres=2,2,2,2 grant=2,2,2,2 refuse=0,0,0,0 rot=1 ret=3g,3g,2g,2g,1g,1g,0g,0g
    +132 pres=2,2,2,2 grant=2,2,2,2 refuse=0,0,0,0 rot=2 ret=0g,0g,3g,3g,2g,1g,1g,2g
    +133 pres=1,2,3,2 grant=1,2,2,2 refuse=0,0,1,0 rot=3 ret=1g,0g,2g,1g,2r,2g,3g,3g
    +134 pres=3,1,1,3 grant=2,1,1,2 refuse=1,0,0,1 rot=0 ret=0g,1g,3g,2g,3r,3g,0r,0g
    +135 pres=2,3,0,1 grant=2,2,0,1 refuse=0,1,0,0 rot=1 ret=1g,-,-,3g,0g,0g,1r,1g
    +136 pres=2,1,4,1 grant=2,1,2,1 refuse=0,0,2,0 rot=2 ret=2g,2g,0g,0g,3g,1g,2r,2r
    +137 pres=0,4,1,3 grant=0,2,1,2 refuse=0,2,0,1 rot=3 ret=3g,3g,1r,1g,1g,2g,1r,3r
    +138 pres=3,0,3,2 grant=2,0,2,2 refuse=1,0,1,0 rot=0 ret=0g,0g,2r,2g,2g,3g,3g,0r
    +139 pres=2,3,0,3 grant=2,2,0,2 refuse=0,1,0,1 rot=1 ret=1g,1g,1r,3r,3g,0g,0g,3g
    +140 pres=2,3,2,1 grant=2,2,2,1 refuse=0,1,0,0 rot=2 ret=2g,2g,3g,0g,0g,1r,1g,1g
    +141 pres=1,1,3,3 grant=1,1,2,2 refuse=0,0,1,1 rot=3 ret=3g,3g,0g,3r,1g,2r,2g,2g
    +142 pres=2,3,1,2 grant=2,2,1,2 refuse=0,1,0,0 rot=0 ret=0g,0g,1g,1g,2g,1r,3g,3g
    +143 pres=2,2,2,2 grant=2,2,2,2 refuse=0,0,0,0 rot=1 ret=1g,1g,2g,2g,3g,3g,0g,0g

Up to cycle 131 every partition presents one bank pair on both lanes, and
the rotation gives the four partitions four different pairs, so all eight
banks are written in every cycle. The fold's constant changes at the
boundary, and the blocks after it go to other channels than the blocks of
the same place before it. Their bank pairs therefore reach each partition
in another phase of the rotation. From cycle 132 the return buffers hold
elements of rows on both sides of the crossing, a partition no longer
presents one pair on both lanes, and for eleven cycles two partitions often
present the same pair on the same lane. In cycle 134,
for example, ``u_chan2`` and ``u_chan1`` both present pair 3 on lane 0 (bank
6), and ``u_chan3`` and ``u_chan0`` both present pair 0 on lane 0 (bank 0).
The arbiter grants one of each, and two bank writes are lost. A refused
element is presented again two cycles later at the earliest, and one of
the head row can be refused again, so the head row completes two to four
cycles late.

At 8 elements a cycle every return lane is busy in every cycle, so a lost
bank write is never made up and the head row's delay reaches writeback.
Over the longer run the stride-24 stream has 106 refused presentations, in
clusters that start about 44 cycles after most of its 11 crossings, and 95
bank-write slots are left unused between cycles 60 and 1000. The
writeback falls further behind at each such crossing, until the rows in
flight fill the 64 ROB rows and the generator stalls for 6 cycles. The
stride-16 stream has 18 refusals within 50 cycles of its first two
crossings and none at the other five. Its later crossings most likely find
the return buffers holding enough elements to present around the conflict,
because the first ones left the writeback a few cycles behind.

The return arbitration is therefore the cause of the strided boundary
loss. The fold moves each channel's place at a boundary, which also moves
every partition's bank pairs against the rotation that the mirror-pair rule
of the return lanes relies on. Unit stride loses at its boundaries for
another reason. Where the fold brings two rows to one channel a cycle
apart, the steering buffer needs 16 entries and has 12, and the generator
stalls for two cycles (2 stalls in 32 operations).

Block interleave
----------------

With the channel at bits 7:6 a boundary moves no block to another channel.
The same cycles of the same stream show no refusal, and the lanes keep one
pair per partition and lane in every cycle::

    +132 pres=2,2,2,2 grant=2,2,2,2 refuse=0,0,0,0 rot=2 ret=0g,1g,2g,3g,3g,2g,1g,0g
    +133 pres=2,2,2,2 grant=2,2,2,2 refuse=0,0,0,0 rot=3 ret=2g,3g,3g,2g,1g,0g,0g,1g
    +134 pres=2,2,2,2 grant=2,2,2,2 refuse=0,0,0,0 rot=0 ret=3g,2g,1g,0g,0g,1g,2g,3g
    +135 pres=2,2,2,2 grant=2,2,2,2 refuse=0,0,0,0 rot=1 ret=1g,0g,0g,1g,2g,3g,3g,2g
    +136 pres=2,2,2,2 grant=2,2,2,2 refuse=0,0,0,0 rot=2 ret=0g,1g,2g,3g,3g,2g,1g,0g

The stride-24 stream has no refused presentation in the whole longer run.
The stride-16 stream has 12, 10 of them as the first blocks of the run
arrive and 2 as the last ones leave, the same start as under the fold, and
none at its 7 crossings. No loss remains at the boundaries, so the return
path was left as it is. The generator stalls in none of the unit-stride or
merged-stride streams.

.. list-table:: Sustained elements per cycle, workload run at 24 cycles
   :header-rows: 1

   * - Stream
     - Folded hash (778a14c)
     - Block interleave (bc94f2d)
   * - ``unit_stride_consecutive_epc``
     - 7.97
     - 8.00
   * - ``unit_stride_straddling_epc``
     - 7.11
     - 8.00
   * - ``stride_16_consecutive_epc``
     - 7.98
     - 8.00
   * - ``stride_24_consecutive_epc``
     - 7.88
     - 8.00
   * - ``stride_24_straddling_epc``
     - 7.11
     - 8.00
   * - ``stride_32_consecutive_epc``
     - 8.00
     - 8.00
   * - ``unit_stride_epc``
     - 7.11
     - 8.00
   * - ``merged_stride_epc``
     - 7.11
     - 8.00

Every other unit-stride and merged-stride stream reads 8.00 under both
hashes, and the scattered gathers 4.00. The whole simulation on commit
bc94f2d passed its 11 runs, ``workload_long`` at 37 cycles included.

Open
----

A unit-stride stream whose base is not block aligned is not in the
workload run. A copy of the bench with such a stream added (base 8 bytes
past a block, 256-element operations, consecutive or repeated bases) read
7.76 elements a cycle under the block interleave and 7.97 under the fold.
Writeback missed one cycle in every operation.

The trace of that copy, with a probe of ``u_chan1``'s splitter added (RTL
of commit 82b4cad, consecutive bases from 0x0100_0048, cycles +300 to
+339), shows the cause. The lines below are trimmed to the fields shown.
``cur`` is a lane's entry, ``mine`` its elements in the entry it works on,
``mv`` a move and ``adv`` or ``fin`` a finished entry. Each
operation covers 33 blocks, and the first block of every operation and the
one shared with the next go to channel 1. The shared block makes two
requests, one with the operation's last element (bank 7) and one with the
next operation's first seven. In cycle +309 lane 0 stands on the
one-element entry 7, has no element in it (``mine0=00000000``) and only
passes it. Three cycles later the lane (the third in ``ret``) presents
nothing::

    SPLIT +309 listed=11000011 cur0=10000000 mine0=00000000 mv0=0 cur1=00000010 mine1=00000001 mv1=1 adv0=1 adv1=1
    TRACE +312 pres=2,2,2,1 grant=2,2,2,1 refuse=0,0,0,0 rot=2 ret=2g,2g,-,3g,0g,0g,1g,1g

The fix is in the splitter (commit a95aaed). Each response-buffer entry
records at its slot-list write which lane has no element in it, and a lane
on such an entry passes it and takes from the next entry in the same
cycle. On the same copy of the bench the lane now passes the entry and
moves an element of the next one in one cycle, and no lane presents
nothing between +300 and +340::

    SPLIT +302 listed=11000001 cur0=10000000 mine0=01010101 mv0=1 cur1=10000000 mine1=00000001 mv1=1 skip0=1 fin0=0 skip1=0 fin1=1

.. list-table:: Non-aligned unit stride, sustained elements per cycle on the copy of the bench
   :header-rows: 1

   * - Stream
     - 82b4cad, 24 cycles
     - a95aaed, 24 cycles
     - 82b4cad, 37 cycles
     - a95aaed, 37 cycles
   * - consecutive bases
     - 7.76
     - 8.00
     - 7.53
     - 7.53
   * - repeated base
     - 7.76
     - 8.00
     - 7.53
     - 7.53

The whole simulation on commit a95aaed passed its 11 runs, and its
workload run reads 8.00 on every unit-stride and merged-stride stream and
4.00 on both scattered gathers at 24 cycles, as before. On the copy of the
bench the new-block gather read 3.99 after the change (1,080 and 2,106
cycles against 1,081 and 2,105), from one more refused presentation in the
last ten cycles of the longer run. That drain effect is not a loss per
operation, but the figure is below its goal on that copy.

The bench of commit 09a5d71 adds streams off a block to the workload run.
With it merged (commit e629795) the whole simulation passed its 11 runs,
and its figures compare with those on the RTL of commit 82b4cad as
follows::

    workload: unit_stride_offset_8_consecutive: 4096 elements in 570 cycles, 8192 in 1082, 8.00 elements per cycle sustained
    workload: stride_16_offset_40_consecutive: 4096 elements in 668 cycles, 8192 in 1295, 6.53 elements per cycle sustained
    workload: scattered_repeated: 4096 elements in 1080 cycles, 8192 in 2106, 3.99 elements per cycle sustained

.. list-table:: Streams off a block in the workload run, bench of commit 09a5d71
   :header-rows: 1

   * - Stream
     - 82b4cad, 24
     - e629795, 24
     - 82b4cad, 37
     - e629795, 37
   * - ``unit_stride_offset_8_consecutive``
     - 7.76
     - 8.00
     - 7.76
     - 7.83
   * - ``unit_stride_offset_8_repeated``
     - 7.76
     - 8.00
     - 7.76
     - 7.83
   * - ``unit_stride_offset_40_consecutive``
     - 8.00
     - 8.00
     - 7.63
     - 7.63
   * - ``unit_stride_offset_40_repeated``
     - 8.00
     - 8.00
     - 7.74
     - 7.74
   * - ``stride_16_offset_40_consecutive``
     - 6.53
     - 6.53
     - 6.41
     - 6.41
   * - ``stride_16_offset_40_repeated``
     - 6.53
     - 6.53
     - 6.41
     - 6.41
   * - ``stride_24_offset_40_consecutive``
     - 8.00
     - 8.00
     - 8.00
     - 8.00
   * - ``stride_24_offset_40_repeated``
     - 7.53
     - 8.00
     - 7.53
     - 8.00
   * - ``scattered_epc``
     - 4.00
     - 3.99
     - 4.00
     - 4.00

Still open:

* Stride 16 at 40 bytes past a block reads 6.53, with ROB stalls, before
  and after the change, and holds ``merged_stride_epc`` at 6.53 against
  its goal of 8.0. Its cause has not been traced.
* ``scattered_epc`` reads 3.99 at 24 cycles on commit e629795
  (``scattered_repeated``, 1,080 and 2,106 cycles), below its goal of 4.0.
* At 37 cycles the streams off a block read 7.63 to 7.83, and the copy's
  non-aligned stream 7.53 before and after the change. Their generator
  waits for ROB rows (60 stalled cycles in 32 operations on the copy), so
  their ROB limit lies below the 37 cycles of the aligned streams.
* The partition was synthesized and placed with the change (27,543 cells
  against 27,452 from the RTL of commit 82b4cad in the same flow and 27,448
  at the last sign-off, setup slack 86.8 ps at placement against 91.7 ps),
  and its worst path at placement now runs through the walker's new entry
  select. Its sign-off has not been run again.
