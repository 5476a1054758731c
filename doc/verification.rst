Verification
============

The top-level testbench ``gcu_tb`` checks the GCU at its ports against the
*Loire-GCU interface*. It instantiates ``gcu`` once as ``dut``, with no
parameter override, drives every input from its own models, and checks every
output in every cycle in which the interface gives it a meaning. The same runs
test the channel partition where it stands, as ``dut.u_chan0``, so every run
sends traffic to channel 0. The bench is SystemVerilog in two files,
``tb/gcu_tb.sv`` (the top module, drivers, checkers and runs) and
``tb/gcu_tb_pkg.sv`` (the reference model, the window model, the fabric model
and the ring packet). It runs in Verilator and in the simulator.

Every check uses the ports alone. The generator stall counts and the trace
also read a few signals inside the design, through probes that are compiled
only when ``GCU_TB_PROBES`` is defined. ``make sim`` defines it. The sign-off
command builds the bench without it, as it must to run the same bench on a
netlist, and the bench then prints no stall counts and refuses ``+trace``.

Running the bench
-----------------

``make sim`` builds the bench of release 1.2 with Verilator and runs every
run. It applies the patches of releases 1.1 and 1.2 in ``eco/`` to copies of
the RTL and the bench under ``build/src_1_2/`` first, writes the logs into
``build/tb_1_2/logs``, and then runs the partition's own benches
(``gcu_chan_ret_tb`` and ``gcu_chan_ret_stream_tb``, ``make sim-lane``) into
``build/tb_lane_1_2/logs`` and ``build/tb_lane_stream_1_2/logs``.
``make sim-1.1`` runs the bench of release 1.1 on its sources under
``build/eco/src/``, with the logs in ``build/tb_eco/logs``. ``make sim-1.0`` runs the sources of release 1.0 as
they stand in ``rtl/`` and ``tb/``, with the logs in ``build/tb/logs``, and
``make sim-RUN`` runs one run of them (``make sim-workload``). ``make
sim-before`` runs the RTL of release 1.0 under the testbench of release 1.1
at every round trip of the workload, for the figures before the ECO, and
prints each run's verdict without stopping at a failure. With ``make -k``
every run is tried even when one fails. Each run prints its progress as it goes, and its last line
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
   * - ``+fabric_latency=N``
     - 24
     - fixed fabric round trip of the ``workload`` streams in cycles, 1 to 60
   * - ``+figure_prefix=TEXT``
     - none
     - put in front of every figure name of the run, so that the figures of
       another round trip stay apart from the goals
   * - ``+every_offset``
     - off
     - run strides 16, 24 and 32 of ``workload`` at every 8-byte offset past
       a block, with consecutive and repeated bases; the run's time limit
       doubles
   * - ``+trace=STREAM``
     - none
     - print a trace line per cycle for the longer run of a ``workload``
       stream (see Trace)
   * - ``+trace_from=N``
     - 0
     - first traced cycle, counted from the cycle in which the run's
       operations are queued
   * - ``+trace_cycles=N``
     - 60
     - number of traced cycles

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
   * - Window model (``WindowModel``)
     - package
     - One per channel. Follows the channel's elements in steering order
       through the merge window's closing rules and gives the requests that
       the phases held to those rules must make (see Readings).
   * - Memory
     - package
     - The 64-bit word at address *a* is a fixed hash of *a*
       (``memory_word``), so data checks need no storage.
   * - Fabric model (``Fabric``)
     - package
     - One per channel. Accepts requests with random ``req_ready``, or with
       ``req_ready`` raised only for a request that already waits, answers
       with a credit after a set or random latency, and checks every request.
       It can hold its responses back and let them go one at a time or all
       at once.
   * - Operation and index drivers
     - top module
     - Present operations and index beats from queues, with settable gaps,
       and beats either ahead of their operation or a random time after it
       is accepted.
   * - Ring driver and checker
     - top module
     - Send packets with set gaps and lengths, and check every byte that
       leaves against the byte that arrived two ``ring_clk`` cycles earlier.
   * - Probes
     - top module
     - Only with ``GCU_TB_PROBES``. Read the generator, the steering buffers,
       the merge windows and the ROB arbiter for the stall counts and the
       trace.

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
   * - In the sustained streams and the directed phases, every request as the
       merge window's closing rules give it (see Readings)
     - Requests, Arrivals
   * - With ``merge_off`` set, one word per request and exactly one request
       per element, from 8 ``ring_clk`` cycles after the last byte of the
       ``CFG`` write
     - Register ring (``CFG``)
   * - Request ID unique among the outstanding requests of its channel, and
       not reused in the cycle its response arrives; with all 64 IDs out and
       one answered, the next request carries that ID
     - Requests
   * - ``req_valid`` and the request held until ``req_ready``
     - Requests
   * - ``req_valid`` raised without waiting for ``req_ready``, so that a
       fabric which raises ``req_ready`` only for a waiting request still
       sees every request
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
       operations, elements, requests and responses; ``EVICT`` never falls
       between core resets
     - Register ring
   * - ``REFUSED`` never falls between core resets, stays the same over
       traffic on one channel alone, grows when four partitions return to one
       bank together, and reads *k* (*k* − 1) after *k* partitions present one
       element on bank 0 and one on bank 1 in the same cycle
     - Register ring, Returns
   * - ``ring_out_valid`` low in the ring reset, and a packet that starts in
       the sixth ``ring_clk`` cycle after ``ring_rst_n`` rises served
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

A few rules leave the bench a choice, and a few checks rest on the
*Channel partition* and *GCU top level* pages as well. The bench checks
these as follows.

* ``STATUS`` bits are compared only where the bench knows them. ``cfg_busy``
  and ``snap_busy`` must be 0 in a read whose first byte arrives 8
  ``ring_clk`` cycles or more after the last byte of the write, once the
  core domain has been out of reset for 16 ``ring_clk`` cycles and the ring
  domain for 24. They must be 1 when read during a core reset after a
  ``CFG`` or ``SNAP`` write made in it. ``core_reset`` must be 1 from 6
  cycles into a core reset and 0 from 8 cycles after it.
* A snapshot taken during traffic must lie between the bench's counts 16
  ``core_clk`` cycles before the ``SNAP`` packet ended and its counts when the
  counters are read. With no traffic the values must be exact.
* A ``SNAP`` written during a core reset is taken after the reset ends, so the
  counters then read zero.
* The register addresses are exact bytes: a read of 0x01 or 0x05 returns
  zero, and a write to 0x05 changes nothing.
* The bench releases ``ring_rst_n`` half a ``ring_clk`` cycle before a rising
  edge, and counts the cycle that this edge ends as cycle 0. The ring reset
  then ends in cycle 6. The bench starts no packet in cycles 0 to 5, a packet
  that it sends during the reset ends before cycle 0, and a packet that
  starts in cycle 6 or later, after a cycle without a byte, must be served.
* Bytes that arrive in the first 4 ``ring_clk`` cycles of a ring reset may
  still be served, because the reset takes effect a few cycles late, so their
  bytes are not judged. Bytes that arrive later in the reset may leave or
  not, but a byte that leaves is unchanged. Bytes that arrive in cycles 0 to
  5 belong to a packet that the reset cut, whose outcome the interface leaves
  open, so they are not judged.
* A cut-short packet for the node leaves valid in every byte, its header with
  or without the done bit, and each read data byte either as it came or as
  the register's byte.
* Which elements merge is a matter of timing at the ports, so requests are
  held to the merge window's closing rules (*Channel partition*, Merge
  window) only in phases whose timing the bench controls: the sustained
  streams of ``workload`` and ``random`` and the directed phases of
  ``strided`` and ``indexed``, none of them with backpressure. The window
  model takes each channel's elements in steering order. An element joins
  the open entry of its block or allocates one, and the entry closes when it
  holds eight elements or when a marked element joins it. Every request must
  match a closed entry of the model, mask for mask, or an open one. An open
  entry of one element may close at any time, by age or to make room, and
  one of several elements only once the merge reach has passed since its
  first element was accepted. The element right behind a mark on the same
  block can arrive beside it in one window cycle and then joins the closing
  entry if it has a free slot, which happens in every operation of a
  consecutive stream whose operations share a block. The model does not
  know the window cycles, so it takes that one element either in the
  closing entry or in the entry it opened, never in both, and refuses a
  second element past the mark. An entry closed on eight slots never counts
  as the one that element opened. The directed phases keep a marked element
  and the next element of its block out of the same window cycle, and keep
  every entry of several elements younger than enough open ones that no
  eviction reaches it. The ``workload`` run first feeds the model both
  legal splits of a shared block and two wrong ones, and fails if it judges
  any of them wrongly.
* A presentation is refused only when another partition is given its bank
  (*GCU top level*, Reorder buffer), and a refused element is presented
  again two cycles later (*Channel partition*, Return lanes). ``REFUSED``
  must therefore stay the same over traffic on one channel alone. When *k*
  partitions, each just out of a core reset, receive one response in the
  same cycle with one element on bank 0 and one on bank 1, each round grants
  one lane per bank, so ``REFUSED`` must read *k* (*k* − 1).
* Where the return path alone decides the timing, every writeback beat must
  come in the cycle that the rules give. In the ``mixed`` run, channels 0
  and 1 receive 24 and 16 operations of two elements, one on bank 0 and one
  on bank 1 in a block of their own, and both fabrics hold the responses and
  let them go together. Partition 1 wins pair 0 only in the cycles in which
  it holds the priority, so partition 0 is refused once in every four
  cycles, and its return lane 1 comes to hold seven elements, the last of
  them in entry 6. A cycle model in the bench package (``ReturnModel``)
  applies the rules of *Channel partition* (Response stage, Return lanes)
  and *GCU top level* (Reorder buffer) to the cycles in which the fabrics
  sent the responses and gives the grant of every element. A row is
  written back 4 cycles after the grant of its last element, or one cycle
  after the row before it if that is later. All 40 beats must come in the
  model's cycles, and ``REFUSED`` must grow by the model's count. The
  rotation phase is measured first, from four partitions that present banks
  0 and 1 in one cycle, where each phase gives other beat cycles and exactly
  one must fit. The model is also run with a lane 1 that leaves entry 6 out
  of ranks 3 and 4 after a cycle without a grant, and the run fails unless
  that gives other beats or another count, so the case cannot pass without
  reaching that choice.
* A channel keeps 64 requests outstanding when the fabric holds its
  responses back (*Channel partition*, Request stage). With 64 outstanding
  and one answered, the next request must carry the answered ID, the only
  one that is free.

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
     - Sustained streams at a fixed fabric round trip of 24 cycles with no
       backpressure, each measured as a sustained rate (see Figures): unit
       stride and strides 16, 24 and 32 with consecutive bases, with a
       repeated base inside one 16 KB region and with a repeated base across
       a boundary, unit stride 8 and 40 bytes past a block (in release 1.1
       every 8-byte offset from 8 to 56), strides 16 and 24 at 40 bytes
       past a block with consecutive and repeated bases (in release 1.1
       also stride 16 at 16 and 24 bytes and stride 32 at 32 bytes),
       scattered gathers of new and of repeated blocks, and strides of 128
       bytes to 16 KB. Every request of a stream is held to
       the closing rules, so each block of a block-aligned unit-stride
       operation is served by one request with a full mask. First feeds the placement check,
       the ends check, the rounding and the stall classifier their bad
       cases. Fails on an idle cycle over the added operations of a goal
       class. Prints the figures and the
       stall counts of each stream, then reads the counters, ``REFUSED``
       included.
     - R1, R2, R5, R7, R11, S2
   * - ``workload_long``
     - ``+test=workload +fabric_latency=37 +figure_prefix=long_``
     - The same streams at a round trip of 37 cycles, the longest at which
       every block-aligned unit-stride stream and every merged-stride stream
       at 8 bytes past a block keeps 8.00 with the 64 ROB rows. Its figures
       carry the prefix ``long_``. Release 1.0 fails it on the idle
       writeback cycles of unit stride off a block (run record *Sustained
       rate with shared run ends*), and release 1.1 passes it (run record
       *Return-path ECO of release 1.1*).
     - R5
   * - ``workload_38``, ``_39``, ``_41``, ``_43``, ``_60``
     - ``+test=workload +fabric_latency=F +figure_prefix=fF_``, with
       ``+every_offset`` at 38 to 43
     - Release 1.1 only. The same streams at 38, 39, 41, 43 and 60 cycles,
       the longest round trips of stride 16 at 16 and 24 bytes past a
       block, the other stride-16 streams, stride 24, stride 32 and the
       scattered gathers in the specification's table (section Fabric
       round trip). The runs at 38 to 43 cycles add strides 16, 24 and 32
       at every 8-byte offset past a block. Idle cycles are judged only for
       the streams whose longest round trip is the run's or longer, so each
       run holds the streams at their own limit.
     - X5, X7
   * - ``strided``
     - ``+test=strided +seed=1``
     - Unit stride from base 0x40 and stride 24 from base 0, stride 0,
       ``vl`` 1 and 256. On every channel and with either turn lane, two
       one-element operations on one address in consecutive cycles and a
       marked pair of one block in one cycle, held to the closing rules.
       Negative strides down to −2\ :sup:`31`, the 48-bit wrap both ways,
       bases off block and region boundaries, fabric latency 1 (it prints how
       often an ID is taken again within four cycles of its response), heavy
       backpressure with latencies up to 90 cycles, 12 random strided
       operations against a fabric that raises ``req_ready`` only for a
       waiting request, stride 24 with every
       channel's turn on lane 1 and 10% ``req_ready``, random strided
       operations.
     - R2, S1, M2, M3, M6
   * - ``indexed``
     - ``+test=indexed +seed=1``
     - Clustered gathers of 9, 16, 17 and 24 elements of one block after 0
       to 3 elements of other blocks of the same channel, then the same on
       every channel and turn lane held to the closing rules. At a reach of
       63, a block joined across operations in each of the 12 window
       entries, and a marked element second in a pair followed by a
       one-element operation on its address. A marked element that joins,
       alone, the entry of a pair's second element, in each of the upper six
       entries. Eight to eleven lone elements, then a block that waits while
       two to six new blocks force evictions, with ``EVICT`` grown over the
       phase. All 64 IDs of each channel outstanding, then one
       answered. Duplicate
       indices, every scale, 64-bit indices that wrap, back-to-back index
       beats, gaps in ``idx_valid``, beats after their operation, random
       indexed traffic.
     - R3, R4, M1, M2, M4
   * - ``mixed``
     - ``+test=mixed +seed=1``
     - Traffic on channel 0 alone with ``REFUSED`` unchanged, then 64
       one-element operations on bank 0 whose responses all four fabrics
       hold and release together, with ``REFUSED`` grown. Return lane 1 of
       partition 0 backed up behind partition 1, with every beat in the
       cycle of the return-path model and ``REFUSED`` exact. Stride 24 right
       behind scattered gathers on the same blocks, then ``merge_off`` with
       one request per element, then a ``CFG`` write that sets ``merge_off``
       0 to 9 cycles behind one that clears it (the second must reach the
       core), then ``CFG`` writes and read-back during traffic, and the
       counters during and after traffic.
     - S1, R5, R7, M5
   * - ``random``
     - ``+test=random +seed=1``
     - Random operations with random backpressure and latency per channel,
       and random ring traffic of every kind alongside. Ends with a gather of
       random addresses held to the closing rules, and prints its rate.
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
       cycle after it. Counters and snapshot read zero after a core reset.
       Six core resets, each followed by two to four partitions that present
       on banks 0 and 1 in the same cycle, with ``REFUSED`` counted exactly.
       A long core reset with ``STATUS``, a ``CFG`` write and a snapshot
       during it. ``merge_off`` kept across a core reset alone, which shows
       that ``CFG`` is sent again.
     - R5, R6
   * - ``ring_reset``
     - ``+test=ring_reset +seed=1``
     - Five ring resets in mid-traffic. Packets keep arriving before, during
       and after two of them (one at the minimum length, one of 24 cycles),
       and after each reset a read or a ``CFG`` write that sets ``merge_off``
       starts in the sixth cycle after the release and must be served. The
       write must then reach the core, and ``CFG`` reads back as written or
       at its reset value. Then both resets together at the minimum length,
       and ``merge_off`` after a ring reset.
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
       ``STATUS`` read 8 cycles after ``CFG`` and ``SNAP`` writes, packets
       back to back and with gaps, packets for other nodes and packets
       already done, cut-short packets of 1 to 5 bytes, snapshots during
       traffic and after it, each counter read right behind a ``SNAP``
       write while the snapshot is taken (value not judged), cut-short
       ``SNAP`` writes that take no snapshot, and random ring traffic
       during operations.
     - R7

Figures
-------

The ``workload`` run measures every stream at ``wb_*`` as a sustained rate,
by the method of the specification (*Loire-GCU specification*, section
Sustained rate), with *N* = 16 operations of 256 elements. Both runs of a
stream are drawn from one random state of their own, and the longer run's
ends are drawn again from that state, so a gather ends on the same indices
in both runs. A run's cycles count from the cycle in which its first
operation is taken to the cycle of its last writeback beat. The idle cycles
come from the ports alone: the writes on ``wb_*`` and the request transfers
(``req_valid`` with ``req_ready``) of each channel. The bench expects one
request for every block of a gather and fails the run when a channel makes
another number, since its window could then not be placed.

.. list-table:: Streams of the ``workload`` run
   :header-rows: 1

   * - Stream
     - Operations
     - Class
   * - ``unit_stride_consecutive``
     - stride 8, bases 0x0100_0040 + 2,048 *n*, so the run of 32 crosses four
       16 KB boundaries
     - unit stride
   * - ``unit_stride_repeated``
     - stride 8, base 0x0200_0040, inside one region
     - unit stride
   * - ``unit_stride_straddling``
     - stride 8, base 0x3C40, blocks 241 to 272 across the boundary at 0x4000
     - unit stride
   * - ``unit_stride_offset_F_consecutive``
     - stride 8, *F* of 8 and 40, bases 0x0900_0000 + *F* and 0x0910_0000 +
       *F*, each + 2,048 *n*, so that the last block of an operation is the
       first of the next
     - unit stride
   * - ``unit_stride_offset_F_repeated``
     - stride 8, base 0x0A00_0000 + *F* and 0x0A10_0000 + *F*, inside one
       region
     - unit stride
   * - ``stride_S_consecutive``
     - stride *S* of 16, 24 and 32, bases 0x0300_0008 + 256 *S n*
     - merged stride
   * - ``stride_S_repeated``
     - stride *S*, base 0x0400_0008, inside one region
     - merged stride
   * - ``stride_S_straddling``
     - stride *S*, base 0x3C08, across the boundary at 0x4000
     - merged stride
   * - ``stride_S_offset_F_consecutive``
     - stride *S* of 16 and 24 with *F* of 40, stride 16 with *F* of 16 and
       24, and stride 32 with *F* of 32 (release 1.1), bases 0x0B00_0000 +
       *F* + 256 *S n*, so that the last block of an operation is the first
       of the next where *F* is at least *S*
     - merged stride, but none for stride 32
   * - ``stride_S_offset_F_repeated``
     - the same strides and offsets, base 0x0C00_0000 + *F*, inside one
       region
     - merged stride, but none for stride 32
   * - ``scattered_new_drawD``
     - indexed, every element in its own block and two per channel in each
       beat, new blocks in every operation, draw *D* of 1 to 3
     - scattered
   * - ``scattered_repeated_drawD``
     - the same blocks in every operation, draw *D* of 1 to 3
     - scattered
   * - ``large_stride_S``
     - stride *S* of 128, 256, 512, 4,096 and 16,384, base 0x0800_0000
     - none

With consecutive bases, an operation that starts off a block ends in the
block where the next one starts, so that block is asked for twice. Unit
stride shares a block at every offset. A merged stride *S* shares one only
from *S* bytes past a block, because its last element lies *S* bytes short
of the next operation's base. Stride 16 and 24 at 8 bytes past a block share
none, and stride 32 shares none below 32 bytes. With ``+every_offset`` the
``stride_S_offset_F`` streams take every merged stride at *F* of 0 and 16 to
56, and ``stride_S_consecutive`` and ``stride_S_repeated`` hold the offset
of 8.

The bench checks the ends of each longer run before it sends it. The first
and last eight operations must put every element where the shorter run's
first and last eight do, or on the same channel where the stream's bases
differ, and consecutive bases must not repeat. At its start the run feeds the
check an end base one block off, a repeated base and the ends of a gather
from another draw, and fails if the check passes any of them.

The bench checks where each run falls before it sends it. The longer run of a
consecutive-base stream must cross a 16 KB boundary at least four times,
every operation of a straddling stream must cross one, and no operation of a
repeated stream inside a region may. A stream that breaks its rule fails the
run. At its start the run feeds the check three streams in the wrong place,
and fails if the check passes any of them.

Each stream prints its rate as ``FIGURE STREAM_epc``, rounded down at the
third decimal, and a progress line with both runs' counts and its idle
cycles, for example::

   scattered_new_draw1: 4096 elements in 1080 cycles, 8192 in 2104, 4.000 elements per cycle sustained, 0,0,0,0 idle request cycles on channels 0 to 3

Each goal figure is the lowest rate over every stream of its class, the
straddling streams and every draw included, and three more lines give the
lowest merged-stride rate of each place. The large strides have no goal, and
neither has stride 32 from 32 to 56 bytes past a block, which reads 7.757 at
every round trip up to 43 cycles (*Loire-GCU specification*, section Fabric
round trip).
Their figures and idle writeback cycles are printed, and the run fails there
only on a wrong result. At its start the run checks the rounding on 32,768
elements in 8,193 cycles, which must print as 3.999.

.. list-table::
   :header-rows: 1

   * - Figure
     - Streams
     - Goal
   * - ``unit_stride_epc``
     - the seven unit-stride streams
     - at least 8.0
   * - ``merged_stride_epc``
     - the seventeen streams of strides 16, 24 and 32 that have a goal (in
       release 1.1; thirteen in 1.0)
     - at least 8.0
   * - ``scattered_epc``
     - the six scattered streams
     - at least 4.0
   * - ``merged_stride_consecutive_epc``, ``merged_stride_repeated_epc``,
       ``merged_stride_straddling_epc``
     - the lowest merged-stride stream in each place, at either offset
     -

The goals are judged by sign-off on the printed figures of ``workload``. The
run itself fails on an idle cycle in a stream of a goal class, and when a
goal figure falls below half its goal, which means a stall. The figures are printed
also when the run fails. ``workload_long`` prints the same lines with the
prefix ``long_``, which keeps its figures out of the goals.

Generator stalls
----------------

For each run of each stream, ``workload`` prints one line of stall counts,
for example::

   STALLS unit_stride_straddling ops=32 stalled=124 steer_full=124 credit=0 rob_full=0 index=0

``ops`` is the run's operation count, and ``stalled`` counts the cycles in
which the address generator holds an operation and issues no row. The other
fields count those cycles by reason.

.. list-table::
   :header-rows: 1

   * - Field
     - Counted when
     - Signals
   * - ``rob_full``
     - the next ROB row is not free
     - ``row_free`` of ``gcu_agen``
   * - ``steer_full``
     - the row register is held, because the steering register waits for
       room in a steering buffer, and no channel without room lacks arrival
       credit
     - ``row_valid`` and ``row_take`` of ``gcu_agen``, ``room`` of
       ``gcu_steer``
   * - ``credit``
     - the row register is held, and a channel without room has a lane
       without arrival credit
     - the same, with ``credit0`` and ``credit1`` of each
       ``gcu_steer_buffer``
   * - ``index``
     - an indexed operation waits for its index beat
     - ``cur_indexed`` and ``idx_valid`` of ``gcu_agen``

No single signal tells a credit stall, so the bench derives it. A buffer
without room whose lane has no arrival credit left cannot drain at its full
rate, so the stall is charged to the credits. A cycle can have no free row
while the row register is held, and it then counts under two reasons, so the
reasons can add up to more than ``stalled``. A stall that no reason explains
fails the run. At its start the run feeds the classifier one such stall and
one credit stall, and fails if either comes out wrong.

Trace
-----

``+trace=STREAM`` prints one line per ``core_clk`` cycle of the longer run of
a ``workload`` stream, from ``+trace_from`` for ``+trace_cycles`` cycles.
Cycles count from the cycle in which the run's operations are queued. The
bench also prints ``CROSSING STREAM +N`` for every cycle of that run in which
the generator issues the first row of a new 16 KB region, which is where a
trace usually starts. After ``make sim-build``, for example, the command ::

   build/tb/verilator/Vgcu_tb +test=workload +trace=stride_16_consecutive +trace_from=127 +trace_cycles=60 +period_ns=1.25

prints 60 cycles from five cycles before the first crossing of that stream,
with lines such as::

   TRACE stride_16_consecutive +175 gen=issue cross=0 steer=4,4,2,2 req=0,1,0,0 close=0,0,1,1 pres=0,4,2,2 grant=0,2,2,2 refuse=0,2,0,0 rot=1 ret=2g,2g,1g,1g,3g,3g,1r,1r

.. list-table::
   :header-rows: 1

   * - Field
     - Meaning
   * - ``gen``
     - ``issue``, ``idle``, or ``stall`` followed by its reasons (``+rob_full``,
       ``+steer_full``, ``+credit``, ``+index``)
   * - ``cross``
     - 1 when the row issued in the cycle starts a new 16 KB region
   * - ``steer``
     - occupancy of the steering buffers of channels 0 to 3
   * - ``req``
     - 1 for each of channels 0 to 3 that transfers a request in the cycle
   * - ``close``
     - window entries that close in the cycle, in partitions 0 to 3
   * - ``pres``, ``grant``, ``refuse``
     - elements presented to the ROB arbiter in the cycle, granted and
       refused, per bank pair 0 to 3
   * - ``rot``
     - the arbiter's rotation; bank pair (*n* + ``rot``) mod 4 belongs to
       partition *n*
   * - ``ret``
     - each return lane in the order partition 0 lane 0, partition 0 lane 1
       and so on, as ``-`` when idle, else its bank pair and ``g`` for granted
       or ``r`` for refused

A trace needs the probes, so a bench built without ``GCU_TB_PROBES`` fails a
run that asks for one. A ``+trace`` that names no stream of the run fails it
as well.

Landing check
-------------

CI runs ``make check`` on every landing. It holds release 1.2 to the
sign-off command's lock, design, bench, coverage and mutants checks on both
levels, on a copy of the sources with the patches of releases 1.1 and 1.2
applied. Beside them the partition of release 1.0, whose final layout
release 1.2 starts from and whose stage scripts it runs, is built through placement with its floorplan, scan and
equivalence checks, then routed for the Vt check and the views from which
the top is synthesized, and both levels get the early constraint check.
Release 1.0's sources and testbench are frozen and locked, so their
function checks run in ``make signoff`` and not on every landing. The
sign-off of the layouts of every release stays outside CI as well.

The locked limits and the patched sources come first. Five lanes then run
side by side: the bench and coverage of each level, the mutants of each
level, each on ``CI_JOBS`` cores, and the flow in its own order on
``THREADS``. The mutants check builds its own copy of the bench, so it needs
no other lane, and each level's mutants start at once instead of after that
level's bench. CI runs ``make check THREADS=3 CI_JOBS=3``, 15 threads in
all, and you can give other counts. Each step writes
``build/check/STEP.log`` and prints its outcome as it ends, and a step that
cannot run fails. The run ends with the last lines of every failed step and
a count of passed and failed steps.

On an otherwise idle machine, a clean clone of commit 44a3307 with an empty
home passed 13 of 13 steps of the earlier lanes in 41 minutes (2,448 s),
twice the aim of about 20 minutes. Those lanes ran the function checks of
release 1.0 with mutants and coverage, and those of release 1.1 without,
and each level's bench build came before its mutants' build. With the shipped
release alone in three lanes, a clean clone of commit 74eb4c0 with an empty
home passed 11 of 11 steps in 30 minutes, beside layout runs of release
1.2 on 2 to 4 threads (load average about 10). With the five lanes, a clean
clone of commit 8f77bd7 with an empty home passed 13 of 13 steps in 26
minutes (1,582 s), beside layout runs of release 1.2 on 8 threads, a
sign-off run on 6 jobs and an analysis on 4 (load average 5 to 13): the
flow lane took 17 minutes, the mutants 1,296 and 1,316 s and the bench and
coverage lanes 1,576 and 1,579 s. On an otherwise idle machine a clean
clone of commit cf46ce9 with an empty home passed 13 of 13 steps in 23
minutes (1,383 s): the flow lane took 16 minutes, the mutants 1,156 and
1,222 s and the bench and coverage lanes 1,380 s each. That is near the
aim of 20 minutes, and the bench and coverage of each level, whose builds
of the testbench take most of it, set the time. With release 1.2's bench,
whose workload runs take four phases each, a clean clone of commit b6b61c7
with an empty home passed 13 of 13 steps in 35 minutes (2,120 s) beside the
top's sign-off run on 14 jobs (load average about 19): the flow lane took
17 minutes, the mutants 1,707 and 1,800 s and the bench and coverage lanes
2,087 and 2,117 s. With turn mode and the lane bench's stream cases, a
clean clone of commit eafe903 with an empty home passed 13 of 13 steps in
32 minutes (1,921 s) beside the top's sign-off run on 12 jobs: the mutants
1,600 and 1,647 s and the bench and coverage lanes 1,867 and 1,919 s. With
the partition's power recovery, a clean clone of commit 17d7e5d with an
empty home passed 13 of 13 steps in 32 minutes (1,894 s) beside the top's
sign-off run on 8 jobs: the mutants 1,528 and 1,579 s and the function
lanes 1,885 and 1,893 s. No run of it on an idle machine was made.

Results
-------

The figures below come from two builds of the bench. The first is the bench
of commit d88b60c, whose channel hash is the folded one (address bits 7:6
XOR every 2-bit field from bits 15:14 up), on the RTL of commit 4e18a02. The
second is the bench of commit 5e1f2c6, whose hash is the block interleave
(bits 7:6), on the RTL of branch ``rtl-hash`` at commit 54ff6af, merged into
a scratch branch for the runs. Later commits of that branch up to 8024633
leave its RTL unchanged. The first bench passes only on RTL with the
folded hash, and the second only on RTL with the block interleave. Each
column names the run and its fabric round trip.

.. list-table:: Sustained rates in elements per cycle
   :header-rows: 1

   * - Figure
     - Folded, 24
     - Folded, 37
     - Interleave, 24
     - Interleave, 37
   * - ``unit_stride_epc``
     - 7.11
     - 7.11
     - 8.00
     - 8.00
   * - ``merged_stride_epc``
     - 7.11
     - 7.19
     - 8.00
     - 8.00
   * - ``scattered_epc``
     - 4.00
     - 4.00
     - 4.00
     - 4.00
   * - ``unit_stride_consecutive_epc``
     - 7.97
     - 7.95
     - 8.00
     - 8.00
   * - ``unit_stride_repeated_epc``
     - 8.00
     - 8.00
     - 8.00
     - 8.00
   * - ``unit_stride_straddling_epc``
     - 7.11
     - 7.11
     - 8.00
     - 8.00
   * - ``stride_16_consecutive_epc``
     - 7.98
     - 7.91
     - 8.00
     - 8.00
   * - ``stride_16_repeated_epc``
     - 8.00
     - 8.00
     - 8.00
     - 8.00
   * - ``stride_16_straddling_epc``
     - 8.00
     - 7.53
     - 8.00
     - 8.00
   * - ``stride_24_consecutive_epc``
     - 7.88
     - 7.50
     - 8.00
     - 8.00
   * - ``stride_24_repeated_epc``
     - 8.00
     - 8.00
     - 8.00
     - 8.00
   * - ``stride_24_straddling_epc``
     - 7.11
     - 7.19
     - 8.00
     - 8.00
   * - ``stride_32_consecutive_epc``, ``stride_32_repeated_epc``,
       ``stride_32_straddling_epc``
     - 8.00
     - 8.00
     - 8.00
     - 8.00
   * - ``scattered_new_epc``
     - 4.00
     - 4.00
     - 4.00
     - 4.01
   * - ``scattered_repeated_epc``
     - 4.00
     - 4.00
     - 4.00
     - 4.00
   * - ``large_stride_128_epc``
     - 4.00
     - 4.00
     - 2.00
     - 2.00
   * - ``large_stride_256_epc``
     - 2.29
     - 2.29
     - 1.00
     - 1.00
   * - ``large_stride_512_epc``
     - 2.67
     - 2.67
     - 1.00
     - 1.00
   * - ``large_stride_4096_epc``
     - 4.00
     - 4.00
     - 1.00
     - 1.00
   * - ``large_stride_16384_epc``
     - 4.00
     - 4.00
     - 1.00
     - 1.00

With the folded hash the straddling streams carry the shortfall. Unit stride
at 0x3C40 and stride 24 at 0x3C08 read 7.11, because one channel takes 72 of
an operation's 256 elements, and the generator stalls for steering room (unit
stride) or for ROB rows (stride 24) in every operation. Stride 16 at 0x3C08
happens to load every channel evenly. With the block interleave every
unit-stride and merged-stride stream reads 8.00 at 24 cycles. At 37 cycles
the generator never stalls in any of them but unit stride 8 and 40 bytes
past a block, which stalls for ROB rows and reads 7.627 to 7.831 (run
record *Sustained rate with shared run ends*). The large strides then put
every element on one channel: stride 128 uses two channels and reaches 2.00,
and strides of 256 bytes and more reach 1.00, one request a cycle on one
channel.

.. list-table:: Generator stalls in the runs of 32 operations (stalled, steering room, credits, ROB rows)
   :header-rows: 1

   * - Stream
     - Folded, 24
     - Folded, 37
     - Interleave, 24
     - Interleave, 37
   * - ``unit_stride_consecutive``
     - 2, 2, 0, 0
     - 5, 2, 0, 3
     - 0
     - 0
   * - ``unit_stride_straddling``
     - 124, 124, 0, 0
     - 124, 124, 0, 0
     - 0
     - 0
   * - ``stride_16_consecutive``
     - 0
     - 14, 0, 0, 14
     - 0
     - 0
   * - ``stride_16_straddling``
     - 0
     - 63, 0, 0, 63
     - 0
     - 0
   * - ``stride_24_consecutive``
     - 6, 0, 0, 6
     - 62, 0, 0, 62
     - 0
     - 0
   * - ``stride_24_repeated``
     - 0
     - 15, 0, 0, 15
     - 0
     - 0
   * - ``stride_24_straddling``
     - 108, 0, 0, 108
     - 106, 0, 0, 106
     - 0
     - 0
   * - ``scattered_new``, ``scattered_repeated``
     - 946, 0, 0, 946
     - 959, 0, 0, 959
     - 946, 0, 0, 946
     - 959, 0, 0, 959
   * - ``large_stride_128``
     - 973, 458, 0, 569
     - 984, 517, 0, 523
     - 2861, 96, 0, 2767
     - 2874, 89, 0, 2786
   * - ``large_stride_256``
     - 2551, 2551, 0, 0
     - 2551, 2551, 0, 0
     - 6875, 4013, 2862, 0
     - 6875, 4013, 2862, 0
   * - ``large_stride_512``
     - 2040, 2040, 0, 0
     - 2040, 2040, 0, 0
     - 6875, 4013, 2862, 0
     - 6875, 4013, 2862, 0
   * - ``large_stride_4096``, ``large_stride_16384``
     - 942, 0, 0, 942 and 941, 0, 0, 941
     - 955, 0, 0, 955 and 954, 0, 0, 954
     - 6875, 4013, 2862, 0
     - 6875, 4013, 2862, 0

Every other stream has no stall in any column. No stream waited for an index
beat. The scattered streams stall for ROB rows because the fabric answers one
block a cycle per channel, so the ROB fills at 4 elements a cycle.

The round trip of ``workload_long`` was found with the second bench in the
simulator, at 24, 28, 32 and 34 to 44 cycles, before the streams off a
block were added. Up to 37 cycles every unit-stride and merged-stride
stream of that bench reads 8.00. Unit stride off a block holds 8.00 only
up to 34 cycles (*Loire-GCU specification*, section Fabric round trip).
Beyond 37 cycles the ROB's 64 rows run out and the generator stalls for a free row, first at unit stride
and then at the smaller merged strides. The runs at 24 and 37 cycles gave
the same figures in Verilator.

.. list-table:: Lowest rates against the fabric round trip, block interleave
   :header-rows: 1

   * - Round trip (cycles)
     - ``unit_stride_epc``
     - ``merged_stride_epc``
     - Lowest merged stride
   * - 24 to 37
     - 8.00
     - 8.00
     -
   * - 38
     - 7.88
     - 8.00
     -
   * - 39
     - 7.76
     - 8.00
     -
   * - 40
     - 7.64
     - 7.88
     - 16
   * - 41
     - 7.53
     - 7.77
     - 16
   * - 42
     - 7.42
     - 7.63
     - 16
   * - 44
     - 7.21
     - 7.42
     - 16

With the folded hash the streams that read 8.00 at 24 cycles keep it up to
37 cycles as well, and ``unit_stride_repeated`` falls to 7.88 at 38.

Both benches ran ``make -j 3 -k sim`` in Verilator with ``SIM_START`` 0, 1
and 2, and ``make -k sim SIM_TOOL=fourstate THREADS=2`` in the simulator. Every run passed in all four,
and both simulators printed the same figures and stall counts. The wall times
of the second bench in Verilator from the zero start, one run at a time, are
7.0 s for ``workload``, 6.5 s for ``workload_long`` and 10.6 s for the other
nine together, without the build. The sign-off command's bench check
(``signoff run signoff/gcu.toml --only design,bench``, without the probes) on
the second bench and its RTL passed with the goal figures at 8.0, 8.0 and 4.0,
in 7.4 s of simulation for the ten runs of ``design.json``.

The bench of commit 09a5d71 adds the streams off a block. On the RTL of
``main`` at commit 82b4cad, ``make -j 3 -k sim`` passed all 11 runs in
Verilator from the random start (``SIM_START`` 2). Every stream of the
second bench reads as in its columns above, and stalls as before, except that
``scattered_new_epc`` reads 4.00 at 37 cycles. The new streams read as
follows, with the stalls of their runs of 32 operations, all of them for ROB
rows.

.. list-table:: Streams off a block, block interleave, RTL of commit 82b4cad
   :header-rows: 1

   * - Stream
     - Rate, 24
     - Rate, 37
     - Stalls, 24
     - Stalls, 37
   * - ``unit_stride_offset_8_consecutive``
     - 7.76
     - 7.76
     - 16
     - 29
   * - ``unit_stride_offset_8_repeated``
     - 7.76
     - 7.76
     - 16
     - 29
   * - ``unit_stride_offset_40_consecutive``
     - 8.00
     - 7.63
     - 0
     - 49
   * - ``unit_stride_offset_40_repeated``
     - 8.00
     - 7.74
     - 0
     - 36
   * - ``stride_16_offset_40_consecutive``
     - 6.53
     - 6.41
     - 193
     - 209
   * - ``stride_16_offset_40_repeated``
     - 6.53
     - 6.41
     - 193
     - 209
   * - ``stride_24_offset_40_consecutive``
     - 8.00
     - 8.00
     - 0
     - 0
   * - ``stride_24_offset_40_repeated``
     - 7.53
     - 7.53
     - 41
     - 57

The goal figures of this run are therefore ``unit_stride_epc`` 7.76 and
``merged_stride_epc`` 6.53 (7.63 and 6.41 with the prefix ``long_``), with
``merged_stride_consecutive_epc`` and ``merged_stride_repeated_epc`` at 6.53
and ``merged_stride_straddling_epc`` at 8.00. ``scattered_epc`` stays at
4.00. Both strided goals of 8.0 are missed on this RTL. Unit stride 8 bytes
past a block loses one cycle in every operation, which the record *Boundary
loss at 16 KB crossings* (section Open) traces to the splitter of the
partition's response stage. Stride 16 at 40 bytes past a block is the lowest
stream. It reads the same with consecutive and with repeated bases, so its
loss comes with every operation and not from the block that two operations
share. Its cause and that of stride 24 at a repeated base were not traced.
Two later changes of the partition's return path removed both losses at 24
cycles, and the current figures of every stream, at 24 and 37 cycles, are
those of the run record *Sustained rate with shared run ends*.

The coverage and mutant figures below are those of the testbench checks of
sign-off, which were run on commit bc76c44, one level after the other::

    signoff run signoff/gcu_chan.toml --only bench,coverage,mutants -j 4 --out build/so_chan
    signoff run signoff/gcu.toml --only bench,coverage,mutants -j 4 --out build/so_top

.. list-table:: Testbench checks of sign-off on commit bc76c44
   :header-rows: 1

   * - Level
     - Bench
     - Lines
     - Branches
     - Mutants caught, all and control
   * - partition (``gcu_chan``), through its four instances
     - PASS, 13 of 13 items
     - 100% (351 of 351)
     - 100% (160 of 160)
     - 28 of 30, 20 of 20
   * - top (``gcu``)
     - PASS, 14 of 14 items
     - 100% (806 of 806)
     - 99.72% (356 of 357)
     - 28 of 30, 20 of 20

The same checks on commit e917182, before the strided run had its phase
against a fabric that raises ``req_ready`` only for a waiting request,
caught 28 of 30 and 20 of 20 at the top and 28 of 30 and 19 of 20 at the
partition (record *Sustained rate with shared run ends*, section
Sign-off). The mutants are drawn with the default seed.

The top's uncovered branch is the ``else`` arm at line 124 of
``gcu_ring.v``. Its survivors are the following.

* The test pin of a clock gate held at 1, which shows only in scan shift.
* A register of the ring node (``cfg_inflight``) stuck at 0 that ends
  ``cfg_busy`` early. The interface bounds ``cfg_busy`` from above only, so
  a bit that drops early cannot be seen.

The partition's draw had three survivors on commit e917182. They are
treated as follows.

* ``!port_valid`` held at 0 in the load condition of the request port
  register (line 71 of ``chan_req.v``). The port register then loads only
  while ``req_ready`` is high, so ``req_valid`` waits for ``req_ready``. The
  ``strided`` run now sends 12 random strided operations to a fabric that
  raises ``req_ready`` only for a waiting request. With this mutant the run
  fails with no writeback for 3000 cycles, and without it the run passes.
* ``above[0]`` held at 1 in the free-entry scan of ``chan_window.v`` (line
  128). This mutant changes no output. ``above[0]`` feeds only
  ``free_high[0]``, which places arrival 1 in entry 0 (``new1[0]``).
  ``new1[0]`` needs ``take`` with ``valid1``, so at least two entries are
  free, and entry 0 free. Entry 0 is then the lowest free entry, another
  free entry lies above it, and ``above[0]`` is 1 without the mutant. So
  ``new1[0]`` is 0 in every state and for every input, with and without the
  mutant. A SAT proof in Yosys on the window alone (``DEPTH`` 12, every
  register a free input) gives ``new1[0]`` as 0 with and without the
  mutant, and the same query finds a case for ``new1[11]``. ``make proofs``
  holds ``above[0]`` at 1 in a copy of the source and proves in Yosys that
  no output of the window changes. Every register output is a free input in
  that proof, and every next state and clock gate enable is compared as an
  output. In its run on the sources of commit f66cef6 the miter had 8,135
  cells (19,628 after mapping to gates) and the proof took 14.2 s. The same
  proof with ``above[5]`` held at 1 failed in 15.4 s with a counterexample
  in which five outputs differ, among them the next ``valid`` and the enable
  of the clock gate of entry 5. The mutants check did not prove this within
  its time limit, so the mutant stays a survivor.
* Bit 6 of the choice among pairs *p* xor 1 and *p* xor 2 in return lane 1
  (line 132 of ``chan_ret.v``, ``g_case[1]``, the choice made when last
  cycle's presentation was not granted). When no waiting element holds the
  priority pair or its mirror, entry 6 is left out of that choice. The lane
  then presents another element, or none, in that cycle, and presents the
  element of entry 6 in a later cycle, once its pair holds the priority or
  the mirror or the grant is high. The elements and their data are
  unchanged. Only the order and timing of presentations to the reorder
  buffer change, which shows at the GCU's ports as writeback timing alone.
  Entry 6 is written only while entries 0 to 5 are all occupied, so seven
  elements must wait in lane 1 of partition 0. The ``mixed`` run now backs
  that lane up and holds every writeback beat to the cycle that the rules
  give (see Readings of the interface). With this mutant, rows 15 to 17 of
  that case are written back one cycle late and the run fails, both in a
  scratch copy of the RTL with the bit cut by hand and in the partition's
  sign-off mutants check on commit b563255, which reports the mutant caught
  by ``test=mixed,seed=1``.

Release 1.1
~~~~~~~~~~~

The testbench of release 1.1 (``eco/tb.patch``) gives the return-path model
the walker of *Channel partition*, section Response buffer and splitter.
When its own entry has no element of the pair that will hold the priority,
the walker takes that element from the following entry once that entry has
its slot list, and when it leaves its own entry it also passes the
following one if every element of that entry's lane is taken. After the two
cases of release 1.0, the lane-refusal phase of the ``mixed`` run adds a
case in which each channel returns eight operations of two blocks, banks 0
to 3 and 4 to 7, released together in a cycle of rotation 0. The run holds
the writeback cycle of all 32 rows and the ``REFUSED`` count to the model,
and fails if the model with the walker of release 1.0 gives the same beats,
because the case would then test nothing::

    mixed: look-ahead: 66 elements taken from the following entry, 24 entries passed with it, lanes of partition 0 held up to 5 and 5 elements, 32 of 32 beats in the cycles the rules give, 24 refusals; the walker of release 1.0 gives 32 other beats and 44 refusals

On the 1.0 RTL under the same testbench, built from a scratch copy, none of
the 32 beats fall in those cycles and the run fails. The mutants of the
patched RTL were drawn afresh with the default seed, at commit 86f581f:

.. code-block:: text

   signoff run signoff/gcu_chan_eco.toml --only bench,coverage,mutants -j 4 --out build/so_chan_eco
   signoff run signoff/gcu_eco.toml --only bench,coverage,mutants -j 4 --out build/so_top_eco

.. list-table:: Testbench checks of sign-off on the release 1.1 sources
   :header-rows: 1

   * - Level
     - Bench
     - Lines
     - Branches
     - Mutants caught, all and control
   * - partition (``gcu_chan``)
     - PASS, 13 of 13 items
     - 100% (364 of 364)
     - 100% (168 of 168)
     - 29 of 30, 20 of 20
   * - top (``gcu``)
     - PASS, 15 of 15 items
     - 100% (819 of 819)
     - 99.73% (364 of 365)
     - 27 of 30, 20 of 20

The partition's one survivor is the one of release 1.0, ``above[0]`` held
at 1 at line 128 of ``chan_window.v``. The top's survivors are these.

* The test pin of a clock gate held at 1 (``gcu_icg.v`` line 10), which
  shows only in scan shift, as in release 1.0.
* ``cfg_inflight`` held at 0 (``gcu_ring.v`` line 134), as in release 1.0.
* Bit 0 of ``~lower_timely_ahead`` held at 1 in ``first_ahead`` of return
  lane 0 (``chan_rsp.v`` line 336, the ``$not`` operator), in the logic of
  the change. Bit 0 of ``lower_timely_ahead`` is tied to 0 at line 328, so
  the bit is 1 in every cycle without the mutant. An equivalence proof in
  Yosys of the response stage and the return lanes, clock gates as black
  boxes, proved all 16,644 cells equal with the mutant, and the same proof
  with bit 1 held at 1 left two cells unproven. ``make proofs`` holds the
  bit at 1 in lane 0 of a copy of the patched source and proves in the same
  way that no output of the response stage with both return lanes changes.
  In its run on the sources of commit f66cef6 the miter had 3,419 cells
  (29,848 after mapping to gates) and the proof took 14.0 s. With bit 1
  held at 1 the proof failed in 15.5 s with a counterexample at the next
  fetched word of lane 0 (``fetch_word``). No test can catch this mutant.

The draw of the partition put seven mutants on the changed lines 349 to
372 of ``chan_rsp.v``, and the bench caught all seven. The ten runs of the
partition's bench took 12.2 s together and the eleven of the top's 18.1 s
in these runs, against 40 s. The partition's bench has had the workload at
37 cycles as an eleventh run since commit 612c86a, for its goals, and its
figures come from the whole sign-off run (run record *Return-path ECO of
release 1.1*).

Release 1.2
~~~~~~~~~~~

The testbench of release 1.2 (``eco/tb_1_2.patch``) runs every workload
stream in each of the four phases of the bank-pair rotation, counted from
the end of the core reset, with the same operations in each phase, so that
the stream's first block meets the turn of every channel. A stream's rate is
the lowest over the phases and each goal figure the lowest over the streams
of its class, judged or not, and an idle writeback cycle in any phase fails
a stream whose longest round trip in the specification's table (section
Fabric round trip) is at least the run's. ``+phases=N`` (1 to 4, default 4)
sets the number of phases, and each phase adds the length of a whole
workload to the run. ``+streams=LIST`` runs only the streams whose names
start with an entry of the comma-separated list, with the same operations
as in a full run, and fails if an entry names no stream. ``+lowest_epc=R``
(``eco/tb_1_2_rate_floor.patch``) fails the run on any chosen stream that
reads less than R elements a cycle in any phase, past the stream's longest
round trip too, where idle cycles are not judged.

.. list-table:: Runs added in release 1.2
   :header-rows: 1

   * - Run
     - Checks
   * - ``return_turn``
     - One element on channel 0, bank 0, in the oldest row, with 60
       younger one-element operations on channels 1 to 3 on bank 0, whose
       responses the fabric releases in one cycle, in each of the four
       rotations: the oldest row is written back within 15 cycles of its
       response
   * - ``return_lane`` (bench ``gcu_chan_ret_tb``)
     - The partition alone, under an arbiter that refuses every
       presentation out of the pair's turn, in each rotation phase: a lone
       element of bank 0 alone in its block, and then the same element
       among 64 elements of pair 1, 2 or 3 that arrive one every four
       cycles from an offset of 0 to 3 cycles (52 cases). Every element is
       presented, never in two cycles in a row nor after its grant, with
       its slot and data, and granted within five cycles of its first
       presentation, plus four for each other element of its pair granted
       meanwhile
   * - ``return_lane_stream`` (bench ``gcu_chan_ret_stream_tb``,
       ``eco/tb_1_2_lane_stream.patch``)
     - The partition alone, under an arbiter that grants every
       presentation in its pair's turn and out of turn refuses pair 0 and
       grants every other pair, in each rotation phase: 48 elements of pair
       1, 2 or 3, each alone in its block, one every cycle or every other
       cycle, and a lone element of bank 0 16 to 19 cycles after the first
       of them (96 cases). The checks of ``return_lane``, with the same
       bound on the lone element's wait, at the design's window depth
   * - ``workload_44``, ``workload_44_off_block``
     - The workload at a round trip of 44 cycles, past every stream's
       longest: every stride-24 stream at every offset reads at least
       7.393 elements a cycle, and every unit-stride stream off a block at
       least 7.111, in each rotation phase, the figures of the
       specification's table
   * - ``reach_reset``, ``reach_reset_slow_ring``
     - An indexed operation of two elements (indices 0 and 64) in the first
       cycles after ``op_ready`` rises, after a core reset inside a ring
       reset and after a core reset alone: element 0 is requested as at
       reach 12, not 16. At the interface's 100 MHz ring clock the resend of
       ``CFG`` after a core reset alone lands before the element closes, so
       the run at a 20 ns ring clock, outside the interface, shows that case
       too

The return-path model follows the lane's rules for a refused element, for
turn mode and for the mark of an element refused in the cycle before its
pair's turn (*Channel partition*, section Return lanes). The
lane-refusal phase of ``mixed`` is now a case of 16 and 16 operations let go
in rotation 0, the one case of 96 tried that still tells the rules apart:
all 32 beats match the model and 17 differ with entry 6 left out. The bank
conflicts of ``core_reset`` take ``REFUSED`` from the model in place of
k(k − 1). ``+then=NAME`` runs a second test after the first, so that the
sign-off list keeps its twelve entries (``mixed`` then ``return_turn``,
``core_reset`` then ``reach_reset``).

On release 1.1's RTL every added test fails where its defect is:
``return_turn`` writes the oldest row back 10, 70, 12 and 70 cycles after
its response in the four rotations, ``return_lane`` never grants the
element in phases 0 and 2, ``reach_reset`` requests it after 31 cycles
against 27, and ``workload_long`` and ``workload_41`` fail on unit stride 8
bytes past a block (7.529 in phases 1 to 3) and stride 24 at 40 and 48
bytes past (7.772 and 7.515). With ``+phases=1`` the earlier runs give the
logs of release 1.1's bench. The lane rule before turn mode fails 5 of the
48 stream cases of ``return_lane``, all in phase 2: four lone elements wait
the whole stream (261 cycles) and one 9 cycles. With turn mode every lone
element is granted within 5 cycles and the worst stream element waits 6,
behind an older element of its pair. ``return_lane_stream`` fails 16 of its
96 cases on the lane of commit 8f453b5, which has turn mode without the
mark: the lone element, refused in the cycle before its turn up to 20
times, waits 41 to 81 cycles while the stream's elements are granted out of
turn. With the mark every case passes, the lone element within 5 cycles
and every stream element at its first presentation. A scratch copy of the
bench that sets the partition's window depth to 24, as the defect's report
ran it, gave the same failures and passes. The bench instantiates the
partition without parameters, because the mutant runs take a netlist
that has none. Nine damaged copies of the lane or the partition's outputs
each failed every case; the bench's checks on a second request for a
block, on the arrival credits and on the allowance for other elements of
the lone element's pair were never seen to fail. ``mixed`` reads ``REFUSED`` 248 on
the earlier rule where the model of turn mode expects 246, so the model
tells the two rules apart. The testbench gives stride 24 41 cycles at every
offset, as release 1.1's table did (``eco/tb_1_2_stride24.patch``). On the
lane that leaves turn mode in its first empty cycle (commit 67f8ce5),
``workload_41`` fails on stride 24 on repeated bases 48 bytes past a block
in rotation phase 3 (7.529 with 32 idle writeback cycles). On the lane that
leaves it only after two empty cycles, ``make -k sim`` passed all 19 runs
of the full bench and both lane benches, in the Verilator build with the
probes: ``workload_long`` reads 8.000, 8.000 and 4.000 for unit stride, the
merged strides and the scattered gathers, and ``workload_41`` passes. That
lane reads 7.111 for stride 24 at 44 cycles, where the one before it read
7.393. The lane of commit 90c2381 leaves turn mode in a single empty cycle
when its last presentation in the cycle before a turn was granted. On it
``make -k sim`` passed all 21 runs, ``workload_44`` (lowest stride-24
stream 7.393) and ``workload_44_off_block`` (7.111) among them, and both
lane benches. In probe builds ``workload_44`` failed on the lane of commit
80ff9ef (``stride_24_consecutive``, 7.111 in phase 3) and
``workload_44_off_block`` on that of commit 67f8ce5
(``unit_stride_offset_8_consecutive``, 6.989 in phase 0). ``mixed`` passed
with the new return-path model on both the new lane and that of 80ff9ef, so
no run tells the model's new exit from the earlier one; only the rates of
``workload_44`` tell the lanes apart. The table of longest round trips
holds the values that a sweep of every round trip from 24 to 44 cycles and
60 measured on the lane of 80ff9ef, in a probe build of the bench outside
the project (run record *Release 1.2: five defects mended, and the rates in
every rotation phase*, section Fifth builds); the same sweep from 24 to 44
cycles on the lane of 90c2381 gave every stream the same longest round trip
(section Seventh builds). The partition's sign-off run on commit ada2166
left one mutant of the new flip-flop alive, ``early_granted`` inverted in
the empty-lane exit of turn mode: the sign-off list runs the workload at 24
and 37 cycles, where that rule and the design read alike. ``workload_44``
fails on it (``stride_24_offset_0_consecutive``, 7.262 in phase 0, in a
probe build). The top's run on the same commit left another alive,
``shown_early`` held at 1 as the enable of ``early_granted``, so that the
flip-flop takes the answer to every presentation: ``workload_41`` fails on
it (``stride_24_offset_48_repeated``, idle writeback cycles in phase 3, in
a probe build), and ``workload_44`` passes. The sign-off list carries
neither run, so both mutants stay a listed weakness of that list until the
next sign-off runs take the workload at 41 and 44 cycles. The sign-off list of twelve runs took 87.5 s in
Verilator in an earlier session, 75 s of it in the two four-phase workload
runs, and 42 s in the partition's recorded run on 4512fdb, against the 40 s
that the sign-off command advises, and no cut was found that keeps every
judged case. No simulation covers the snapshot's crossing; *GCU top level*,
section Register ring, gives its argument.

Not checked
-----------

* The value of ``EVICT`` beyond its growth, the value of ``REFUSED``
  outside the counted cases, and the timing of a new ``reach``, which the
  interface leaves to the implementation.
* Which elements merge outside the phases that are held to the closing
  rules, which is a matter of timing.
* A lower bound on how long ``cfg_busy`` stays 1.
* The order and cycle of the return lanes' presentations, beyond the idle
  writeback cycles of the goal streams and the writeback cycles of the case
  in the ``mixed`` run that backs up return lane 1. The presentations
  themselves are seen only through writeback and ``REFUSED``.
* The partition's own ports, because the checks do not reach inside the
  design. They are exercised through the top.
* Generator stalls in sign-off's build of the bench, which has no probes.
* Round trips of 25 to 27, 29 to 31 and 33 cycles, which were not run.
* The start state of a stream's two runs beyond the rotation phase. The lane
  turns and ROB row pointers are not aligned, so a rate can read 0.01 off
  (``scattered_new_epc`` read 4.01 at 37 cycles before the streams off a
  block were added ahead of it).
* Streams off a block with a repeated base across a 16 KB boundary, and
  stride 32 at 40 bytes past a block, whose operations also share a block.
  Neither is in the ``workload`` run.
* Whether the element behind a mark joined the closing entry in the cycle of
  the mark. The window model accepts it in that entry whatever the cycle.
* The bench with the streams off a block in the simulator, and from the
  zero and ones starts in Verilator.
* Scan shift, which has its own simulation.
* In release 1.1, the walker's ``ready_ahead`` with the check that the
  following entry was not already passed (``~passed``) cut out by hand: a
  scratch copy with that cut passed every run. Whether any input can show
  the cut was not worked out.
* The simulator's two-state random start, which was not run for these
  results.
