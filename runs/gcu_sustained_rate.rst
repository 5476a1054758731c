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

Loss at 37 cycles
-----------------

The generator of these streams stalls only on a full ROB, 12 cycles more in
the longer run at 8 bytes past a block (9 and 21 stall cycles), and 28 and
24 more at 40 bytes (consecutive and repeated bases). In the trace at 8
bytes the stalls come in a fixed pattern of four cycles every 196 (six
operations), while all four bank pairs are written in every cycle::

    TRACE unit_stride_offset_8_consecutive +262 gen=stall+rob_full cross=0 steer=2,3,5,7 req=1,0,0,0 close=0,0,1,0 pres=2,2,2,2 grant=2,2,2,2 refuse=0,0,0,0 rot=0 ret=0g,0g,1g,1g,2g,2g,3g,3g
    TRACE unit_stride_offset_8_consecutive +263 gen=stall+rob_full cross=0 steer=7,2,3,5 req=0,1,0,0 close=0,0,0,1 pres=2,2,2,2 grant=2,2,2,2 refuse=0,0,0,0 rot=1 ret=1g,1g,2g,2g,3g,3g,0g,0g

A unit-stride row is held for 27 + *F* cycles, which is all 64 rows at
*F* = 37 (*Loire-GCU specification*, section Fabric round trip). A block
that starts off its 64-byte boundary spans two ROB rows, so a row holds
elements of a block that closes only with the next row's elements, and some
rows are held longer than the block-aligned count. The generator then waits
for a row, and the writeback later misses a cycle. This reading follows
from the stall counts and the pattern. The hold of each row was not
measured. The fix is in the RTL or in the round trip that the specification
states, not in the bench.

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
* The shorter runs were not traced, and the trace at 37 cycles covers only
  ``unit_stride_offset_8_consecutive``.
* The hold of each ROB row at 37 cycles, which would confirm the cause of
  the loss there.
