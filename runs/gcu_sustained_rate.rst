Sustained rate with shared run ends
===================================

The workload run read ``scattered_epc`` at 3.99 on the bench of commit
02f14e9, against a goal of 4.0. This record traces both scattered streams on
the current RTL, whose return lanes rank the pairs *p*, *p* xor 3, *p* xor 1
and *p* xor 2 last, and gives the figures of every stream before and after
the change of the rate measurement that followed. The RTL was not changed.

Every run is the workload run of the project testbench, built with Verilator
(``make sim-build``, probes on) and run as::

    build/tb/verilator/Vgcu_tb +test=workload +verilator+rand+reset+2 \
        +verilator+seed+1 +period_ns=1.25

with ``+fabric_latency=37 +figure_prefix=long_`` added for the longest round
trip that the specification states, and with ``+trace=STREAM +trace_from=0
+trace_cycles=2300`` for the traces.

Trace of the scattered streams
------------------------------

On the bench of 02f14e9 the longer run (32 operations) of ``scattered_new``
grants exactly 4 elements in every cycle from cycle 51, when the first
element reaches the ROB, to cycle 2088, which is 8,152 of its 8,192 elements,
with no refusal. The generator issues a row every other cycle and is held
only by a full ROB. Each added operation costs exactly 32 stall cycles, as
256 elements at 4 a cycle from a generator that issues 8 must::

    TRACE scattered_new +1000 gen=stall+rob_full cross=0 steer=0,0,0,0 close=1,1,1,1 pres=0,0,2,2 grant=0,0,2,2 refuse=0,0,0,0 rot=2 ret=3g,-,-,3g,-,2g,2g,-
    TRACE scattered_new +1001 gen=issue cross=1 steer=2,2,2,2 close=1,1,1,1 pres=2,2,0,0 grant=2,2,0,0 refuse=0,0,0,0 rot=3 ret=-,0g,-,1g,1g,-,0g,-
    STALLS scattered_new ops=16 stalled=434 steer_full=0 credit=0 rob_full=434 index=0
    STALLS scattered_new ops=32 stalled=946 steer_full=0 credit=0 rob_full=946 index=0

The last 40 elements take 14 cycles, from cycle 2089 to 2102. The only two
refusals of the run fall there, in cycles 2097 and 2099, where two
partitions present pair 3 in the same cycle::

    TRACE scattered_new +2089 gen=idle cross=0 steer=0,0,0,0 close=0,0,0,0 pres=1,0,0,0 grant=1,0,0,0 refuse=0,0,0,0 rot=3 ret=-,-,0g,-,-,-,-,-
    TRACE scattered_new +2097 gen=idle cross=0 steer=0,0,0,0 close=0,0,0,0 pres=0,0,2,2 grant=0,0,2,1 refuse=0,0,0,1 rot=3 ret=-,2g,-,3g,-,3r,2g,-
    TRACE scattered_new +2099 gen=idle cross=0 steer=0,0,0,0 close=0,0,0,0 pres=0,0,1,2 grant=0,0,1,1 refuse=0,0,0,1 rot=1 ret=2g,-,-,-,-,3g,-,3r

``scattered_repeated`` shows the same steady state from cycle 51 to 2088 and
a drain of 13 cycles without a refusal. The bench's trace line now also
gives each channel's request transfers (``req``). On the bench of ec09e7e,
the longer run of ``scattered_new_draw1`` and of ``scattered_repeated_draw1``
transfers a request on every channel in every cycle from cycle 21 to 2058.
The only cycles without one lie in the last operation, 2059 to 2061 on
three channels and 2068 and 2069 on the fourth::

    TRACE scattered_new_draw1 +1000 gen=stall+rob_full cross=0 steer=0,0,0,0 req=1,1,1,1 close=1,1,1,1 pres=0,0,2,2 grant=0,0,2,2 refuse=0,0,0,0 rot=2 ret=-,3g,3g,-,-,2g,2g,-
    TRACE scattered_new_draw1 +2059 gen=idle cross=0 steer=0,0,0,0 req=0,0,0,1 close=0,0,0,0 pres=2,2,0,0 grant=2,2,0,0 refuse=0,0,0,0 rot=1 ret=0g,-,-,0g,-,1g,1g,-

No cycle is lost per operation in the steady state. Every cycle before the
drain grants 4 elements, every channel requests a block in every cycle, and
nothing is refused. The 3.99 of ``scattered_new`` is 4,096 elements over
1,026 cycles, two cycles more than 1,024, and comes from the drain alone.
The bench of 02f14e9 drew the shorter run's operations as the first 16 of
the longer run's, so the two runs ended on different operations, whose
index orders drain in a different number of cycles.

Method change
-------------

Commit ec09e7e changes the measurement as the specification now states it
(*Loire-GCU specification*, section Sustained rate). The longer run holds
the first eight and the last eight operations of the shorter run at its
ends, with the 16 added operations between them, so the drain is the same in
both runs and cancels. Over the added operations the bench counts the idle
cycles of the resource that sets the rate (writeback for strided streams,
each channel's requests for gathers) and fails the run on a nonzero count in
a goal class. Each scattered stream runs three draws of indices, and every
FIGURE line is rounded down at the third decimal. The strided streams keep
their operations, because their bases already went on counting through the
longer run, so their cycle counts are unchanged.

At its start the workload run checks that 32,768 elements in 8,193 cycles
print as 3.999. A build of the bench whose rate was rounded to the nearest
thousandth (not committed) failed that check, as it must::

    ERROR at core cycle 105 (131.8 ns): 32768 elements in 8193 cycles print as 4.000, not 3.999
    BENCH FAIL

Figures
-------

Each cell gives the rate and, in parentheses, the difference in cycles
between the two runs for 4,096 more elements. The idle count is the
writeback's for strided streams and each channel's (0 to 3) for gathers.
Before the change the scattered streams had one draw, the one that
``draw1`` repeats. Commit e917182 only restructures the bench's code. Its
workload run in the sign-off bench check below printed the same figures and
idle counts at 24 cycles.

.. list-table:: Sustained rate and idle cycles, before (bench of 02f14e9) and after (bench of ec09e7e)
   :header-rows: 1

   * - Stream
     - 24 cycles, before
     - 24 cycles, after
     - Idle, 24
     - 37 cycles, before
     - 37 cycles, after
     - Idle, 37
   * - ``unit_stride_consecutive``
     - 8.00 (512)
     - 8.000 (512)
     - 0
     - 8.00 (512)
     - 8.000 (512)
     - 0
   * - ``unit_stride_repeated``
     - 8.00 (512)
     - 8.000 (512)
     - 0
     - 8.00 (512)
     - 8.000 (512)
     - 0
   * - ``unit_stride_straddling``
     - 8.00 (512)
     - 8.000 (512)
     - 0
     - 8.00 (512)
     - 8.000 (512)
     - 0
   * - ``unit_stride_offset_8_consecutive``
     - 8.00 (512)
     - 8.000 (512)
     - 0
     - 7.83 (523)
     - 7.831 (523)
     - 12
   * - ``unit_stride_offset_8_repeated``
     - 8.00 (512)
     - 8.000 (512)
     - 0
     - 7.83 (523)
     - 7.831 (523)
     - 12
   * - ``unit_stride_offset_40_consecutive``
     - 8.00 (512)
     - 8.000 (512)
     - 0
     - 7.63 (537)
     - 7.627 (537)
     - 25
   * - ``unit_stride_offset_40_repeated``
     - 8.00 (512)
     - 8.000 (512)
     - 0
     - 7.70 (532)
     - 7.699 (532)
     - 21
   * - ``stride_16_consecutive``
     - 8.00 (512)
     - 8.000 (512)
     - 0
     - 8.00 (512)
     - 8.000 (512)
     - 0
   * - ``stride_16_repeated``
     - 8.00 (512)
     - 8.000 (512)
     - 0
     - 8.00 (512)
     - 8.000 (512)
     - 0
   * - ``stride_16_straddling``
     - 8.00 (512)
     - 8.000 (512)
     - 0
     - 8.00 (512)
     - 8.000 (512)
     - 0
   * - ``stride_16_offset_40_consecutive``
     - 8.00 (512)
     - 8.000 (512)
     - 0
     - 8.00 (512)
     - 8.000 (512)
     - 0
   * - ``stride_16_offset_40_repeated``
     - 8.00 (512)
     - 8.000 (512)
     - 0
     - 8.00 (512)
     - 8.000 (512)
     - 0
   * - ``stride_24_consecutive``
     - 8.00 (512)
     - 8.000 (512)
     - 0
     - 8.00 (512)
     - 8.000 (512)
     - 0
   * - ``stride_24_repeated``
     - 8.00 (512)
     - 8.000 (512)
     - 0
     - 8.00 (512)
     - 8.000 (512)
     - 0
   * - ``stride_24_straddling``
     - 8.00 (512)
     - 8.000 (512)
     - 0
     - 8.00 (512)
     - 8.000 (512)
     - 0
   * - ``stride_24_offset_40_consecutive``
     - 8.00 (512)
     - 8.000 (512)
     - 0
     - 8.00 (512)
     - 8.000 (512)
     - 0
   * - ``stride_24_offset_40_repeated``
     - 8.00 (512)
     - 8.000 (512)
     - 0
     - 8.00 (512)
     - 8.000 (512)
     - 0
   * - ``stride_32_consecutive``
     - 8.00 (512)
     - 8.000 (512)
     - 0
     - 8.00 (512)
     - 8.000 (512)
     - 0
   * - ``stride_32_repeated``
     - 8.00 (512)
     - 8.000 (512)
     - 0
     - 8.00 (512)
     - 8.000 (512)
     - 0
   * - ``stride_32_straddling``
     - 8.00 (512)
     - 8.000 (512)
     - 0
     - 8.00 (512)
     - 8.000 (512)
     - 0
   * - ``scattered_new_draw1``
     - 3.99 (1,026)
     - 4.000 (1,024)
     - 0,0,0,0
     - 4.00 (1,024)
     - 4.000 (1,024)
     - 0,0,0,0
   * - ``scattered_repeated_draw1``
     - 4.00 (1,024)
     - 4.000 (1,024)
     - 0,0,0,0
     - 4.00 (1,024)
     - 4.000 (1,024)
     - 0,0,0,0
   * - ``scattered_new_draw2``
     - not run
     - 4.000 (1,024)
     - 0,0,0,0
     - not run
     - 4.000 (1,024)
     - 0,0,0,0
   * - ``scattered_repeated_draw2``
     - not run
     - 4.000 (1,024)
     - 0,0,0,0
     - not run
     - 4.000 (1,024)
     - 0,0,0,0
   * - ``scattered_new_draw3``
     - not run
     - 4.000 (1,024)
     - 0,0,0,0
     - not run
     - 4.000 (1,024)
     - 0,0,0,0
   * - ``scattered_repeated_draw3``
     - not run
     - 4.000 (1,024)
     - 0,0,0,0
     - not run
     - 4.000 (1,024)
     - 0,0,0,0
   * - ``large_stride_128``
     - 2.00 (2,048)
     - 2.000 (2,048)
     - 1533
     - 2.00 (2,048)
     - 2.000 (2,048)
     - 1533
   * - ``large_stride_256``
     - 1.00 (4,096)
     - 1.000 (4,096)
     - 3577
     - 1.00 (4,096)
     - 1.000 (4,096)
     - 3577
   * - ``large_stride_512``
     - 1.00 (4,096)
     - 1.000 (4,096)
     - 3577
     - 1.00 (4,096)
     - 1.000 (4,096)
     - 3577
   * - ``large_stride_4096``
     - 1.00 (4,096)
     - 1.000 (4,096)
     - 3577
     - 1.00 (4,096)
     - 1.000 (4,096)
     - 3577
   * - ``large_stride_16384``
     - 1.00 (4,096)
     - 1.000 (4,096)
     - 3577
     - 1.00 (4,096)
     - 1.000 (4,096)
     - 3577

.. list-table:: Goal figures
   :header-rows: 1

   * - Figure
     - 24 cycles, before
     - 24 cycles, after
     - 37 cycles, before
     - 37 cycles, after
   * - ``unit_stride_epc``
     - 8.00
     - 8.000
     - 7.63
     - 7.627
   * - ``merged_stride_epc``
     - 8.00
     - 8.000
     - 8.00
     - 8.000
   * - ``scattered_epc``
     - 3.99
     - 4.000
     - 4.00
     - 4.000

The workload run at 24 cycles passes with no idle cycle in any goal class.
The run at 37 cycles fails on the idle writeback cycles of the four
unit-stride streams 8 and 40 bytes past a block, which read 7.627 to 7.831.
Those figures are unchanged by the bench change, and the idle count confirms
them as a loss. For ``unit_stride_offset_8_consecutive`` it counts 12 idle
cycles where the difference between the runs shows 11.

Row holds off a block
---------------------

The bench of commit 513c8cd prints a ROW line for every ROB row of the
traced stream when the row is freed. Every field counts cycles from the
cycle in which the generator issues into the row. The line gives the request
and response of each block that holds elements of the row, the first and
last cycle in which a return lane presents one of them, the refused
presentations, the last bank write and the free. The hold is counted as in
*Loire-GCU specification*, section Fabric round trip, up to the cycle in which the generator could issue into
the row again, which is the free plus one. The runs are the workload run
above with ``+fabric_latency`` at 34, 35, 36 and 37 and ``+trace=STREAM
+trace_from=0 +trace_cycles=2300`` for the consecutive streams, and every
count below covers the 1,024 rows of the longer run. Their FIGURE lines and
idle counts are the ones listed for 37 cycles above and, for 34 to 36, those
in the last table of this section.

A block-aligned row lives exactly as that section's table counts it.
All 1,024 rows of ``unit_stride_consecutive`` at 37 cycles are requested at
+15, answered at +52, presented from +58 to +61, written at +62 and freed at
+63, a hold of 64 = 27 + *F*::

    ROW unit_stride_consecutive +303 row=43 hold=64 arrived=8 blocks=1 channel=0,-1 request=15,- response=52,- presented=58..61 refused=0 written=62 freed=63

Cause
~~~~~

A row off a block has elements in two blocks on two channels, and its last
bank write comes *d* cycles later than an aligned row's. Two steps add
these cycles.

The request step costs one cycle at 8 bytes past a block and none at 40.
At 8 bytes the row's last element (bank 7) is the first element of the next
block, whose end mark is the next row's element at byte 56. The window
closes that block only with the next row, so its request goes at +16 and its
response comes one cycle after an aligned row's. At 40 bytes the end mark of
the later block is among the next row's first three elements, and both
blocks are requested by +15.

The return lane adds up to four cycles. A lane presents in each cycle an
element of the bank pair that ``ret_pri`` gives it, and the pairs come round
one a cycle. Between +100 and +1000 of the longer runs at 37 cycles, every
lane of every partition presents its own pair and is granted in 901 of 901
cycles for the aligned stream, 828 for offset 8 and 765 for offset 40. An
element therefore leaves its lane only when its pair comes round. The four
elements of an aligned block reach the lane in the order in which their
pairs come round, and the last leaves at *a* + 9, for a response in cycle
*a*. A block off the 64-byte boundary holds elements of two rows, which
reach the lane in another order. An element that misses its pair waits for
the next turn while younger elements of the channel's next block leave in
its place, up to four cycles (``presented=58..64`` below). Because the lane
then still moves one element a cycle, the wait stays as a standing backlog.
It changes only at a gap in the lane's input, which a generator stall makes,
or at refused presentations. At 37 cycles the refusals fall at or within a
few rows of the ends of operations, where the block that two operations
share is requested early (at +13 in place of +16 at 8 bytes). Between +100
and +1000 they take 17 cycles for offset 8 and 48 for offset 40. Rows at 8
bytes past a block at 37 cycles, first with *d* = 3 and, after two stall
cycles, with *d* = 0::

    ROW unit_stride_offset_8_consecutive +397 row=3 hold=67 arrived=8 blocks=2 channel=0,3 request=16,15 response=53,52 presented=58..64 refused=0 written=65 freed=66
    ROW unit_stride_offset_8_consecutive +398 row=4 hold=67 arrived=8 blocks=2 channel=0,1 request=15,16 response=52,53 presented=58..64 refused=0 written=65 freed=66
    ROW unit_stride_offset_8_consecutive +399 row=5 hold=67 arrived=8 blocks=2 channel=1,2 request=15,16 response=52,53 presented=58..61 refused=0 written=62 freed=66
    ROW unit_stride_offset_8_consecutive +464 row=3 hold=64 arrived=8 blocks=2 channel=0,3 request=16,15 response=53,52 presented=58..61 refused=0 written=62 freed=63

Writeback frees rows in order, so a row is freed no sooner than the row
before it. The hold that sets the rate is the largest *d* among the rows in
flight, and a late row holds every later row until the generator stalls.
A stall of *s* cycles follows 64 rows after the late row, and it moves the
issue against the rotation by *s* cycles, which gives the lanes a new
standing wait.

Hold of a row off a block
~~~~~~~~~~~~~~~~~~~~~~~~~

The hold of a row off a block is 27 + *F* + *d*, where *d* is the lateness
of the row's own last bank write against an aligned row's. The table gives
the rows of each longer run by *d*, and the stall cycles of the generator in
that run.

.. list-table:: Rows of the longer run by *d*, and generator stalls
   :header-rows: 1

   * - Stream
     - *F*
     - *d* = −1
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5 to 7
     - Stalls
   * - ``unit_stride_consecutive``
     - 37
     - 0
     - 1,024
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ``unit_stride_offset_8_consecutive``
     - 34
     - 0
     - 295
     - 243
     - 0
     - 469
     - 16
     - 1
     - 5
   * -
     - 35
     - 0
     - 720
     - 47
     - 192
     - 0
     - 62
     - 3
     - 13
   * -
     - 36
     - 0
     - 376
     - 584
     - 0
     - 3
     - 60
     - 1
     - 13
   * -
     - 37
     - 0
     - 623
     - 241
     - 75
     - 85
     - 0
     - 0
     - 21
   * - ``unit_stride_offset_40_consecutive``
     - 34
     - 232
     - 527
     - 17
     - 0
     - 232
     - 16
     - 0
     - 1
   * -
     - 35
     - 85
     - 495
     - 50
     - 138
     - 184
     - 68
     - 4
     - 28
   * -
     - 36
     - 239
     - 295
     - 60
     - 93
     - 263
     - 63
     - 11
     - 49
   * -
     - 37
     - 210
     - 435
     - 86
     - 99
     - 135
     - 54
     - 5
     - 49

Where a stream settled for the rest of its run (both streams at 34 cycles,
offset 8 at 35 and 36), *d* was at most 3, one request cycle and two lane cycles at 8 bytes, three lane
cycles at 40. The hold of a row off a block is then

30 + *F* ≤ 64

which gives *F* ≤ 34, the longest round trip at which the runs show no idle
cycle. Stretches of 60 to 130 rows in which one row in four has *d* = 4
also occur, at 34 cycles in the first 64 rows at offset 8 and from +35 to
+95 at offset 40, and at 35 to 37 cycles on and off through the run. With them
the bound is 31 + *F* ≤ 64, or *F* ≤ 33. At 34 cycles both streams leave
that phase with their stalls at +164 and +99, before the added operations,
and do not return to it, so the figure at 34 holds for this workload and
start phase but is not guaranteed by the pipeline. Single rows at an
operation boundary reach *d* = 5 to 7.

At 8 bytes past a block the stream fits the 64 rows while *d* ≤ 37 − *F*,
that is *d* ≤ 1 at 36 and *d* ≤ 2 at 35. The idle window opens at about
+335, with the write of the first added row (issued at +273 at 36, +269 at
35). At 36 the last stalls are at +270 to +272, and from +273 every row has
*d* ≤ 1, so nothing stalls in the window. At 35 a stretch with *d* = 4 on
one row in four runs from +299 to +355. Its last rows overrun the 64 rows by
two cycles, the generator stalls at +359 and +360 inside the window, and
from +356 every row has *d* ≤ 2::

    ROW unit_stride_offset_8_consecutive +355 row=20 hold=66 arrived=8 blocks=2 channel=0,1 request=15,16 response=50,51 presented=56..63 refused=1 written=64 freed=65
    TRACE unit_stride_offset_8_consecutive +359 gen=stall+rob_full cross=0 steer=7,2,3,5 req=0,1,0,0 close=0,0,0,1 pres=3,1,2,2 grant=2,1,2,2 refuse=1,0,0,0 rot=1 ret=1g,0r,2g,2g,3g,3g,0g,0g

The count therefore depends on the phase in which a stream settles after its
early stalls, and *F* moves the responses against the four-cycle rotation.
That is why offset 8 loses at 35 but not at 36.

.. list-table:: Sustained rate and idle writeback cycles off a block
   :header-rows: 1

   * - Stream
     - 34 cycles
     - 35 cycles
     - 36 cycles
     - 37 cycles
   * - ``unit_stride_offset_8_consecutive``
     - 8.000, 0
     - 8.000, 2
     - 8.000, 0
     - 7.831, 12
   * - ``unit_stride_offset_8_repeated``
     - 8.000, 0
     - 8.000, 2
     - 8.000, 0
     - 7.831, 12
   * - ``unit_stride_offset_40_consecutive``
     - 8.000, 0
     - 7.757, 16
     - 7.641, 24
     - 7.627, 25
   * - ``unit_stride_offset_40_repeated``
     - 8.000, 0
     - 7.787, 14
     - 7.641, 24
     - 7.699, 21

Fix
~~~

The RTL can be fixed without more ROB rows, but at 37 cycles a row off a
block has no slack at all, so every cycle of *d* must be removed or paid for
elsewhere. Nothing below was implemented or simulated.

* Take three or four cycles off the path every row takes, which lifts the
  limit of every stream by as much. The generator can see the free in the
  cycle in which writeback reads the row, at the cost of a path from the
  ROB row state through ``head_complete`` into the issue decision in one
  cycle. Writeback can read a row in the cycle its last pair is written,
  with a bypass of the bank write data and a compare of the eight bank
  write rows against the head row (a 512-bit multiplexer). The third and
  fourth cycles would have to come from the window's close or the request
  stage. Three cycles cover the settled phases and four cover every phase
  seen here, except single rows at operation boundaries.
* Bound the wait in the return lane, for example by letting a lane present
  its oldest element once it has waited a whole turn of the rotation. This
  removes the standing backlog at small cost in logic (the lane's age
  order already exists), but such an element can meet another partition's
  priority element on the same bank and be refused, which costs that lane a
  cycle. The merged-stride and scattered rates would have to be run again.
  It leaves the request cycle at 8 bytes, so it must be combined with at
  least one cycle of the first option.
* Request the row's part of the later block without waiting for the next
  row. This removes only the request cycle at 8 bytes, and it costs a second
  request for every block on the channel.

Not run
~~~~~~~

* The repeated-base streams and the block-aligned stream at 34 to 36 cycles
  were not traced. Their figures come from the same runs.
* No round trip above 37 cycles, no other seed and no other start phase of
  the rotation was run, so the phases with *d* = 4 were seen only where
  these runs happened to enter them.
* No model of the return lanes was built to predict *d* from *F*, the
  operation boundaries and the stalls.
* The sign-off bench checks were not run on 513c8cd. Its only change is
  inside the probes, which the sign-off bench is built without.

Sign-off
--------

Both levels' testbench, coverage and mutant checks were run on commit
e917182, one after the other::

    signoff run signoff/gcu.toml --only bench,coverage,mutants -j 4 --out build/so_gcu_bench
    signoff run signoff/gcu_chan.toml --only bench,coverage,mutants -j 4 --out build/so_gcu_chan_bench

.. list-table:: Sign-off checks of the testbench
   :header-rows: 1

   * - Level
     - Bench
     - Lines
     - Branches
     - Mutants caught, all and control
   * - top (``gcu``)
     - PASS, 14 of 14 items
     - 100% (806 of 806)
     - 99.72% (356 of 357)
     - 28 of 30, 20 of 20
   * - partition (``gcu_chan``)
     - PASS, 13 of 13 items, through the four instances
     - 100% (351 of 351)
     - 100% (160 of 160)
     - 28 of 30, 19 of 20

The top's uncovered branch is the ``else`` arm at line 124 of
``gcu_ring.v``, and its two survivors are the ones the verification plan
describes (a clock gate's test pin held at 1, and ``cfg_inflight`` of the
ring node stuck at 0).

The partition's survivors are ``above[0]`` stuck at 1 in the free-entry
scan of ``chan_window.v`` (line 128), a bit of the rank choice of return
lane 1 in ``chan_ret.v`` (line 132), and ``!port_valid`` stuck at 0 in the
load condition of the request port register (line 71 of ``chan_req.v``).
The verification plan lists the first and the last of these, and a rank
choice of lane 1 that changes only the order of presentations. Eight
mutants were set aside by the check's rule for RAM pins and scan mode and
redrawn. No new test was written for a survivor in this work.

Not run
-------

* The other nine runs of ``make sim`` were run only inside the sign-off
  bench check, which builds the bench without its probes.
* The run at 37 cycles on the bench of e917182. Its figures above come from
  the bench of ec09e7e, which measures the same way.
* The shorter runs were not traced.
