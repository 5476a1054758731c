Scattered gather rate after the splitter fix
============================================

With the response splitter's pass of an entry that holds none of a lane's
elements (commit a401375), the workload run read ``scattered_repeated_epc``
at 3.99 and ``scattered_new_epc`` at 4.01, against a goal of 4.0 for
``scattered_epc``. Before that change both read 4.00. This record traces the
longer run of each scattered stream to tell a loss per operation from a
difference at the ends of the two runs, and gives the figures before and
after the bench change that followed.

Every run is the workload run of the project testbench at a fabric round
trip of 24 cycles, built with Verilator (``make sim-build``) and run as
``make sim-workload``. The traces were made on the bench of commit a401375,
before the change below, with::

    build/tb/verilator/Vgcu_tb +test=workload +trace=scattered_repeated \
        +trace_from=0 +trace_cycles=2300 +verilator+rand+reset+2 \
        +verilator+seed+1 +period_ns=1.25

and the same with ``+trace=scattered_new``. The trace covers only the
longer run of a stream, so the shorter run's cycles are known from its
cycle count alone.

Steady state
------------

In the run of 32 operations the return lanes grant exactly 4 elements in
every cycle from cycle 51, when the first element reaches the ROB, to cycle
2088. That is 8,152 of the 8,192 elements in 2,038 cycles, with no refusal.
Over the window from cycle 256 to 1792 the grants add up to 6,144 elements
in 1,536 cycles, 4.00 a cycle. The generator is held only by a full ROB,
and it issues a row every other cycle::

    TRACE scattered_repeated +1000 gen=stall+rob_full cross=0 steer=0,0,0,0 close=1,1,1,1 pres=0,0,2,2 grant=0,0,2,2 refuse=0,0,0,0 rot=2 ret=-,3g,-,2g,2g,-,3g,-
    TRACE scattered_repeated +1001 gen=issue cross=1 steer=2,2,2,2 close=1,1,1,1 pres=2,2,0,0 grant=2,2,0,0 refuse=0,0,0,0 rot=3 ret=-,0g,0g,-,-,1g,1g,-
    TRACE scattered_repeated +1002 gen=stall+rob_full cross=0 steer=0,0,0,0 close=1,1,1,1 pres=0,0,2,2 grant=0,0,2,2 refuse=0,0,0,0 rot=0 ret=2g,-,3g,-,-,3g,-,2g
    TRACE scattered_repeated +1003 gen=issue cross=1 steer=2,2,2,2 close=1,1,1,1 pres=2,2,0,0 grant=2,2,0,0 refuse=0,0,0,0 rot=1 ret=-,0g,-,1g,0g,-,1g,-

The stall counts agree. Both streams stall on a full ROB for 434 cycles in
16 operations and 946 in 32, so each added operation costs exactly 32 stall
cycles, as 256 elements at 4 a cycle from a generator that issues 8 must::

    STALLS scattered_repeated ops=16 stalled=434 steer_full=0 credit=0 rob_full=434 index=0
    STALLS scattered_repeated ops=32 stalled=946 steer_full=0 credit=0 rob_full=946 index=0

The trace of ``scattered_new`` shows the same 4 grants a cycle from cycle 51
to 2088. Neither stream loses a cycle per operation.

Drain
-----

The last 40 elements take 14 cycles, from cycle 2089 to 2102, where 10
would do at 4 a cycle. For three cycles a single element is granted a
cycle, and in cycles 2097 and 2099 partitions 0 and 2, then 2 and 3, present
pair 3 on lane 1 in the same cycle and one of each is refused::

    TRACE scattered_repeated +2088 gen=idle cross=0 steer=0,0,0,0 close=0,0,0,0 pres=0,0,2,2 grant=0,0,2,2 refuse=0,0,0,0 rot=2 ret=-,3g,-,2g,2g,-,3g,-
    TRACE scattered_repeated +2089 gen=idle cross=0 steer=0,0,0,0 close=0,0,0,0 pres=0,1,0,0 grant=0,1,0,0 refuse=0,0,0,0 rot=3 ret=-,-,-,-,-,1g,-,-
    TRACE scattered_repeated +2090 gen=idle cross=0 steer=0,0,0,0 close=0,0,0,0 pres=0,0,0,1 grant=0,0,0,1 refuse=0,0,0,0 rot=0 ret=-,-,-,-,-,3g,-,-
    TRACE scattered_repeated +2091 gen=idle cross=0 steer=0,0,0,0 close=0,0,0,0 pres=1,0,0,0 grant=1,0,0,0 refuse=0,0,0,0 rot=1 ret=-,-,-,-,0g,-,-,-
    TRACE scattered_repeated +2097 gen=idle cross=0 steer=0,0,0,0 close=0,0,0,0 pres=0,0,2,2 grant=0,0,2,1 refuse=0,0,0,1 rot=3 ret=-,3g,-,2g,-,3r,2g,-
    TRACE scattered_repeated +2099 gen=idle cross=0 steer=0,0,0,0 close=0,0,0,0 pres=0,0,2,2 grant=0,0,2,1 refuse=0,0,0,1 rot=1 ret=-,2g,2g,-,-,3g,-,3r
    TRACE scattered_repeated +2102 gen=idle cross=0 steer=0,0,0,0 close=0,0,0,0 pres=0,0,0,1 grant=0,0,0,1 refuse=0,0,0,0 rot=0 ret=-,-,-,-,-,-,-,3g

These are the only two refusals of the run. The drain depends on the index
order of the last operation, which the bench draws at random for each
scattered operation.

Cause
-----

The bench drew the operations of the two runs of a stream one after the
other from its random state. The shorter run of ``scattered_repeated``
therefore repeated one index order 16 times and the longer run another
order 32 times, and the two runs of ``scattered_new`` ended on unrelated
orders. At a steady 4 elements a cycle the longer run must take 1,024
cycles more than the shorter. It took 1,026 for ``scattered_repeated`` and
1,022 for ``scattered_new``, so the shorter run drained two cycles faster
than the longer in the first stream and two cycles slower in the second.
The 3.99 is a step at the end of the runs that the sustained rate does not
cancel, and no lost cycle per operation.

Bench change
------------

Each stream's two runs now draw their operations from one random state,
which the bench takes once before the shorter run. The shorter run's
operations are then exactly the first 16 of the longer run's, and the bench
goes on from its own state afterwards. *N* stays at 16, every stream and
goal stays as it was, and a loss per operation would still appear 16 more
times in the longer run. The strided streams draw no random numbers, so
their operations are unchanged.

.. list-table:: Scattered gathers, workload run at 24 cycles
   :header-rows: 1

   * - Stream
     - Before (a401375): cycles of 16 and 32 operations
     - Before: rate
     - After (83ed911): cycles of 16 and 32 operations
     - After: rate
   * - ``scattered_new``
     - 1,082 and 2,104
     - 4.01
     - 1,080 and 2,105
     - 4.00 (4,096 over 1,025, 3.996)
   * - ``scattered_repeated``
     - 1,080 and 2,106
     - 3.99
     - 1,080 and 2,104
     - 4.00 (4,096 over 1,024, exactly 4)

Every other figure of the workload run is unchanged. The workload run at
37 cycles (``make sim-workload_long``) reads 1,093 and 2,117 cycles for both
scattered streams after the change, 4.00, and passes. It was not run before
the change.

Open
----

In ``scattered_new`` the two runs still end on different operations,
because every operation of that stream gathers from new blocks. Its rate
after the change is 4,096 elements over 1,025 cycles, 3.996, which the
figure rounds to 4.00. The trace shows 4 elements a cycle in its steady
state, so the missing cycle is drain and not a loss. A longer *N* for the
scattered streams would shrink this remainder further and was not tried.
The shorter runs were not traced. Only ``sim-workload`` and
``sim-workload_long`` were run, not the whole ``make sim``.
