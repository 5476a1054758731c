Verification
============

The top-level testbench ``gcu_tb`` checks the GCU at its ports against the
*Loire-GCU interface*, and uses nothing of the design's internals. It
instantiates ``gcu`` once as ``dut``, with no parameter override, drives every
input from its own models, and checks every output in every cycle in which
the interface gives it a meaning. The same runs test the channel partition
where it stands, as ``dut.u_chan0``, so every run sends traffic to channel 0.
The bench is SystemVerilog in two files, ``tb/gcu_tb.sv`` (the top module,
drivers, checkers and runs) and ``tb/gcu_tb_pkg.sv`` (the reference model, the
fabric model and the ring packet). It runs in Verilator and in the simulator.

Running the bench
-----------------

``make sim`` builds the bench with Verilator and runs every run, and
``make sim-RUN`` runs one (``make sim-workload``). The logs are in
``build/tb/logs``. With ``make -k sim`` every run is tried even when one
fails. Each run prints its progress as it goes, and its last line
is ``BENCH PASS`` or ``BENCH FAIL``. A run stops 32 cycles after its first
error, so that a failing run is short, and prints at most 20 errors.

.. list-table:: Make variables
   :header-rows: 1

   * - Variable
     - Default
     - Meaning
   * - ``SIM_PERIOD``
     - 1.25
     - ``core_clk`` period in ns, passed as ``+period_ns``
   * - ``SIM_START``
     - 2
     - start state of every flip-flop and memory in Verilator: 0 zeros, 1
       ones, 2 random
   * - ``SIM_SEED``
     - 1
     - seed of the random start state
   * - ``SIM_JOBS``
     - 2
     - compile jobs of the Verilator build
   * - ``SIM_TOOL``
     - ``verilator``
     - any other value runs the four-state simulator through the make
       function ``SIM_BENCH`` of ``tools/tools.mk``

.. list-table:: Plusargs
   :header-rows: 1

   * - Plusarg
     - Default
     - Meaning
   * - ``+test=NAME``
     - ``workload``
     - the run (see Runs)
   * - ``+seed=N``
     - 1
     - seed of the bench's own random numbers; a run repeats exactly for a
       given seed and simulator
   * - ``+period_ns=T``
     - 1.25
     - ``core_clk`` period
   * - ``+ring_ns=T``
     - 10.0
     - ``ring_clk`` period; its phase against ``core_clk`` is drawn from the
       seed

Structure
---------

.. list-table::
   :header-rows: 1

   * - Part
     - Where
     - Job
   * - Reference model (``RefModel``)
     - package
     - Takes each accepted operation and index beat, computes every element
       address, and keeps the expected writeback beats in order. It is also
       the scoreboard for requests, responses and counters.
   * - Memory
     - package
     - The 64-bit word at address *a* is a fixed hash of *a*
       (``memory_word``), so data checks need no storage.
   * - Fabric model (``Fabric``)
     - package
     - One per channel. Accepts requests with random ``req_ready``, answers
       with a credit after a set or random latency, and checks every request.
   * - Operation and index drivers
     - top module
     - Present operations and index beats from queues, with settable gaps,
       and beats either ahead of their operation or a random time after it
       is accepted.
   * - Ring driver and checker
     - top module
     - Send packets with set gaps and lengths, and check every byte that
       leaves against the byte that arrived two ``ring_clk`` cycles earlier.

The bench changes inputs at the falling edge of their clock and samples
outputs at the rising edge. The fabric registers its credit input and its
response outputs at its own edge, so a credit returned in cycle *t* can carry
a response that the design sees in cycle *t* + 2. Each fabric holds 8 credits
when the core reset ends. The response data of a word outside the request's
mask is the inverted memory word, so an element served without its mask bit
shows as wrong data.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Rule (interface section)
   * - Every writeback beat: mask, the data of each element from the memory
     model, zero in lanes without a mask bit, beats in element order and
     operations in acceptance order
     - Writeback
   * - No element is written back before a response that covers its word and
     whose request was transferred after the element was accepted
     - Requests, Responses
   * - Element addresses modulo 2\ :sup:`48` with bits 2:0 cleared; the
     ignored bits of ``op_data`` (base and stride bits 2:0, reserved bits,
     the stride of an indexed operation) are driven at random
     - Operations
   * - Request address block aligned and of the channel that the hash names
     - Channels, Requests
   * - Request mask in word pairs, not empty, and never asking for a word
     more often than elements of that word were accepted
     - Requests
   * - With ``merge_off`` set, one word per request and exactly one request
     per element
     - Register ring (``CFG``)
   * - Request ID unique among the outstanding requests of its channel, and
     not reused in the cycle its response arrives
     - Requests
   * - ``req_valid`` and the request held until ``req_ready``
     - Requests
   * - No response credit beyond 8, and all 8 back once traffic has drained
     - Responses
   * - ``op_ready``, ``idx_ready``, ``chN_req_valid``, ``chN_rsp_credit`` and
     ``wb_valid`` low in the core reset, and no operation taken there
     - Resets
   * - ``op_ready`` high within 8 ``core_clk`` cycles after ``core_rst_n``
     rises
     - Resets
   * - No output changes between a falling and the next rising edge of its
     clock
     - Top-level ports
   * - Every ring byte leaves exactly two cycles after it arrived, served
     packets with the done bit and read data, other packets unchanged
     - Register ring
   * - Register read-back (``ID``, ``CFG`` with its unused bits zero,
     ``STATUS``, ``SNAP``, unused addresses), writes to read-only and unused
     addresses without effect
     - Register ring
   * - Counters read over the ring equal to the bench's own counts of
     operations, elements, requests and responses; ``REFUSED`` and
     ``EVICT`` never fall between core resets
     - Register ring
   * - ``ring_out_valid`` low in the ring reset, and no packet taken before
     the sixth ``ring_clk`` cycle after it
     - Resets
   * - Forward progress: a writeback at least every 3,000 cycles while
     operations are in flight, and every queue drained at the end of each
     phase
     - Writeback

The core reset check starts 12 ``core_clk`` cycles after ``core_rst_n``
falls, and the ring reset check 5 ``ring_clk`` cycles after ``ring_rst_n``
falls, because the interface lets each reset take effect a few cycles of its
own clock after the input changes. Both lie within the minimum low times, so
every reset of a run is checked, the first one included.

Readings of the interface
-------------------------

A few rules leave the bench a choice. It checks these as follows.

* ``STATUS`` bits are compared only where the bench knows them. ``cfg_busy``
  and ``snap_busy`` must be 0 from 9 ``ring_clk`` cycles after the last byte
  of the write, once both domains have been out of reset for 24 cycles, and
  must be 1 when read during a core reset after a ``CFG`` or ``SNAP`` write
  made in it. ``core_reset`` must be 1 from 6 cycles into a core reset and 0
  from 8 cycles after it.
* A snapshot taken during traffic must lie between the bench's counts 16
  ``core_clk`` cycles before the ``SNAP`` packet ended and its counts when the
  counters are read. With no traffic the values must be exact.
* A ``SNAP`` written during a core reset is taken after the reset ends, so the
  counters then read zero.
* The register addresses are exact bytes: a read of 0x01 or 0x05 returns
  zero, and a write to 0x05 changes nothing.
* Bytes that arrive in the first 4 ``ring_clk`` cycles of a ring reset may
  still be served, because the reset takes effect a few cycles late, so their
  bytes are not judged. Bytes that arrive later in the reset, or after it and
  before the node takes packets, may leave or not, but a byte that leaves is
  unchanged.
* The bench releases ``ring_rst_n`` half a ``ring_clk`` cycle before a rising
  edge. A packet that starts after a cycle without a byte 6.5 cycles after the
  release or later must be taken, and one that starts 4.5 cycles after it or
  earlier must not. The bench starts no packet at 5.5 cycles, which the
  interface's one cycle of synchronizer slack leaves open.
* A cut-short packet for the node leaves valid in every byte, its header with
  or without the done bit, and each read data byte either as it came or as
  the register's byte.

Runs
----

Each run starts from both resets together at their minimum length (40 ns,
which is 32 ``core_clk`` and 4 ``ring_clk`` cycles), from the start state that
the simulator gives.

.. list-table::
   :header-rows: 1
   :widths: 12 22 44 22

   * - Run
     - Plusargs
     - What it does
     - Covers
   * - ``workload``
     - ``+test=workload``
     - Sustained streams at a fixed fabric latency of 24 cycles with no
       backpressure: unit stride at 64 bytes past a 256-byte boundary,
       strides 16, 24 and 32 at 8 bytes past one, and scattered gathers with
       every element in its own block and two per channel in each beat. Each
       stream runs once with consecutive bases and once with a repeated base.
       Prints the three figures, then reads the counters, ``REFUSED``
       included.
     - R1, R2, R5, R7, R11, S2
   * - ``strided``
     - ``+test=strided +seed=1``
     - Unit stride from base 0x40 and stride 24 from base 0, stride 0,
       ``vl`` 1 and 256, negative strides down to -2\ :sup:`31`, the 48-bit
       wrap both ways, bases off block and region boundaries, fabric latency
       1, heavy backpressure with latencies up to 90 cycles, random strided
       operations.
     - R2, S1
   * - ``indexed``
     - ``+test=indexed +seed=1``
     - Clustered gathers of 9, 16, 17 and 24 elements of one block after 0
       to 3 elements of other blocks of the same channel, duplicate indices,
       every scale, 64-bit indices that wrap, back-to-back index beats, gaps
       in ``idx_valid``, beats after their operation, random indexed traffic.
     - R3, R4
   * - ``mixed``
     - ``+test=mixed +seed=1``
     - Stride 24 right behind scattered gathers on the same blocks, then
       ``merge_off`` with one request per element, then a ``CFG`` write that
       sets ``merge_off`` 0 to 9 cycles behind one that clears it (the second
       must reach the core), then ``CFG`` writes and read-back during
       traffic, and the counters during and after traffic.
     - S1, R7
   * - ``random``
     - ``+test=random +seed=1``
     - Random operations with random backpressure and latency per channel,
       and random ring traffic of every kind alongside. Ends with a gather of
       random addresses and prints its rate.
     - R2, R7, S1
   * - ``random_ratio``
     - ``+test=random +seed=2 +ring_ns=10.37``
     - The same with another seed and a ``ring_clk`` of 10.37 ns, so the clock
       ratio is not the nominal one.
     - R6, R7
   * - ``core_reset``
     - ``+test=core_reset +seed=1``
     - Core resets in mid-traffic, at the minimum length and longer, with an
       operation presented during the reset so that it is taken in the first
       cycle after it. Counters and snapshot read zero after a core reset. A
       long core reset with ``STATUS``, a ``CFG`` write and a snapshot during
       it. ``merge_off`` kept across a core reset alone, which shows that
       ``CFG`` is sent again.
     - R6
   * - ``ring_reset``
     - ``+test=ring_reset +seed=1``
     - Ring resets in mid-traffic while packets keep arriving, a write in the
       first cycle after the release and one two cycles before the take point
       (neither taken), a read in the first cycle at which the node must take
       packets, ``CFG`` back at its reset value,
       both resets together at the minimum length, and ``merge_off`` after a
       ring reset.
     - R6
   * - ``reset_sweep``
     - ``+test=reset_sweep +seed=1``
     - A ``CFG`` write that sets ``merge_off``, with the core reset, the ring
       reset or both asserted in each of its ``ring_clk`` cycles (14, 14 and
       3 points). After each, every register is read back over the ring and
       one-element requests show the core copy of ``CFG``.
     - R6
   * - ``ring``
     - ``+test=ring +seed=1``
     - Every register read and written, read-only and unused addresses,
       packets back to back and with gaps, packets for other nodes and
       packets already done, cut-short packets of 1 to 5 bytes, snapshots
       during traffic and after it, cut-short ``SNAP`` writes that take no
       snapshot, and random ring traffic during operations.
     - R7

Figures
-------

The ``workload`` run measures each stream at ``wb_*``, as the elements
written back between the beat that completes 10% of the stream's elements and
the beat that completes 90%, divided by the cycles between them. Each figure
is the lowest of its streams.

.. list-table::
   :header-rows: 1

   * - Figure
     - Streams
     - Goal
   * - ``unit_stride_epc``
     - unit stride, consecutive and repeated bases
     - at least 8.0
   * - ``merged_stride_epc``
     - strides 16, 24 and 32, consecutive and repeated bases
     - at least 8.0
   * - ``scattered_epc``
     - scattered gathers, new and repeated blocks
     - at least 4.0

The goals are judged by sign-off on the printed figures. The run itself fails
only when a figure falls below half its goal, which means a stall rather than
a rate short of its goal. The figures are printed also when the run fails.

Results
-------

Measured on the RTL of commit 9075663 with Verilator 5.046 (the build that
``make sim`` makes, from a zero, an all-ones and a random start) and with the
simulator in four states from its own start, one run at a time. The wall
times are those of Verilator from a zero start on a loaded machine, 10.5 s
for all ten runs, and include no build, which takes about two and a half
minutes on two jobs. The results were the same from all three starts.

.. list-table::
   :header-rows: 1

   * - Run
     - Verilator
     - Wall time (s)
     - Simulator
   * - ``workload``
     - pass
     - 0.8
     - pass
   * - ``strided``
     - pass
     - 0.9
     - pass
   * - ``indexed``
     - pass
     - 0.5
     - pass
   * - ``mixed``
     - pass
     - 1.2
     - pass
   * - ``random``
     - pass
     - 1.0
     - pass
   * - ``random_ratio``
     - pass
     - 1.2
     - pass
   * - ``core_reset``
     - pass
     - 0.7
     - pass
   * - ``ring_reset``
     - fail
     - 0.0
     - fail
   * - ``reset_sweep``
     - pass
     - 3.2
     - pass
   * - ``ring``
     - pass
     - 1.0
     - pass

.. list-table:: Figures of the ``workload`` run
   :header-rows: 1

   * - Figure
     - Measured
     - Goal
   * - ``unit_stride_epc``
     - 6.89
     - 8.0
   * - ``merged_stride_epc``
     - 5.61
     - 8.0
   * - ``scattered_epc``
     - 3.99
     - 4.0

The lowest streams are unit stride and stride 16 with consecutive bases. With
a repeated base both reach 8.0.

``ring_reset`` fails because the node serves a packet whose first byte arrives
4.5 ``ring_clk`` cycles after ``ring_rst_n`` rises, after a cycle without a
byte (the header leaves with the done bit set). In Verilator a packet of the
mid-traffic burst meets this case at 365 ns. In the simulator the directed
write two cycles before the take point meets it at 6,255 ns.

From the simulator's random two-state start of ``gcu``, every run fails on two
assertions of the RTL, in ``chan_rsp`` at 0.625 ns and in ``chan_window`` at
1.875 ns, although each run ends with ``BENCH PASS``. Their enable flag
relies on its declared initial value, which that start overrides.

The mutant check of sign-off, run on the same RTL with a configuration of the
top that lists the nine runs other than ``ring_reset``, caught 19 of 20 control mutants and
22 of 30 drawn over all modules, against bars of 14 and 26. Of the eight
survivors, five change only which elements merge or how early an entry closes
(the lowest rate falls by at most 0.44 elements a cycle), one is the clock
gate's test pin, one is the ``REFUSED`` adder, whose value only has to grow,
and one changes how long ``cfg_busy`` stays 1, for which the interface sets
no lower bound. The same runs reach 100% of the RTL's lines and 99.1% of its
branches.

Not checked
-----------

* The values of ``REFUSED`` and ``EVICT``, beyond their growth, and the
  timing of a new ``reach``, which the interface leaves to the
  implementation.
* Which elements merge while ``merge_off`` is clear, which is a matter of
  timing.
* The partition's own ports, because the bench does not reach inside the
  design. They are exercised through the top.
* Scan shift, which has its own simulation.
