Loire-GCU specification
=======================

The gather-coalescing unit (GCU) turns strided and indexed vector loads into
64-byte block requests on four memory channels and writes the loaded elements
back to the vector register file in element order. Each of the eight vector
cores has one. An element is a naturally aligned 64-bit word, so a block holds
eight elements and a 512-bit writeback beat carries eight.

You build the GCU as a top level, ``gcu``, that holds four instances
(``u_chan0`` to ``u_chan3``) of one hardened channel partition, ``gcu_chan``.
It is implemented on ASAP7 with RVT and LVT cells only, at 800 MHz. What is
seen at the ports and in the registers is fixed by the *Loire-GCU interface*,
which wins wherever this page and the interface differ. The logic behind the
ports is described in *Channel partition* and *GCU top level*. This page gives the
plan of the design, its floorplan and clocking, and the derivation of every
main size and margin.

.. list-table:: Main targets
   :header-rows: 1

   * - Target
     - Value
   * - ``core_clk``
     - 800 MHz at SS, 0.63 V, 100 C, 40 ps setup and 8 ps hold uncertainty
   * - Throughput
     - 8 elements a cycle sustained for unit and merged strides, 4 for
       scattered gathers (Sustained rate)
   * - Cells
     - 27,618 synthesized and 34,252 placed per partition, and 39,860 and
       59,489 of the top's own, 196,497 placed in all in the final layouts
       of release 1.0 (see Outlines), with 24 register-file macros
   * - ``core_clk`` insertion
     - at most 595 ps from the ``gcu`` clock pin to every flip-flop and macro
       clock pin, skew at most 100 ps
   * - Partition utilization
     - 54%
   * - Static IR drop
     - 3% per rail, shared as 2% at the top and 1% in a partition
   * - Threshold voltages
     - no SLVT cell at any level

Data flow
---------

An operation enters on ``op_*``, and the indices of an indexed operation
follow on ``idx_*``, eight per beat. The address generator issues one row of
eight element addresses a cycle, in element order, and gives each element a
reorder slot. Steering hashes each block address to one of four channels and
writes the element into that channel's steering buffer, which sends up to two
elements a cycle to the partition's two arrival lanes.

Inside the partition the element queue absorbs bursts, the merge window folds
the elements of one block into one entry, and the request stage sends each
closed entry as one request and records its slots in the outstanding table.
Responses come back on the credited channel. The response stage reads the
slots back, splits the block into its elements and presents up to two a cycle
to the top. The reorder buffer (ROB) collects them by slot, and writeback reads
the head row once its elements are present.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Level
     - Job
   * - ``gcu_ingress``
     - top
     - Two-entry op queue and two-entry index queue at the north edge.
   * - ``gcu_agen``
     - top
     - One row of eight addresses a cycle, strided or indexed, and the
       allocation of ROB rows.
   * - ``gcu_steer``
     - top
     - Channel hash, block-end marks, one steering buffer per channel, lane
       alternation and arrival credits.
   * - ``gcu_rob``
     - top
     - Eight ROB banks, the bank arbiter with its rotating priority, the
       return crossbar and the arrival bitmap.
   * - ``gcu_wb``
     - top
     - Reads each complete row in order and drives ``wb_*``.
   * - ``gcu_ring``, ``gcu_ring_core``
     - top
     - Register-ring node on ``ring_clk``, the core copy of ``CFG`` and the
       event counters on ``core_clk``.
   * - ``chan_eq``
     - partition
     - Element queue, one 128 x 64 register file per arrival lane.
   * - ``chan_window``
     - partition
     - Merge window of ``WINDOW_DEPTH`` entries (12, legal 12 to 24).
   * - ``chan_req``
     - partition
     - Request IDs, the outstanding table write and the request port.
   * - ``chan_rsp``, ``chan_ret``
     - partition
     - Response buffer, table read, splitter and the two return lanes.

The macros, clock gates and synchronizers stand behind the wrappers
``gcu_rf64x64``, ``gcu_rf128x64``, ``gcu_icg`` and ``gcu_sync``. The kit's
Verilog for the register files has the wrong ports, so the project has its own
models of them, with the pins of the LEF and the Liberty.

.. list-table:: Memories
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Word
   * - ROB banks (top)
     - ``fakeregfile_64x64``
     - 8
     - one element
   * - Element queue (each partition)
     - ``fakeregfile_128x64``
     - 2 x 4
     - address bits 47:3, slot, block-end mark (55 bits)
   * - Outstanding table (each partition)
     - ``fakeregfile_64x64``
     - 2 x 4
     - four slots of 13 bits each (52 bits)

That is 24 macros. Their Liberty is a single typical view, so timing derates
them by 10%, and every figure on this page that rests on their timing is an
estimate. A read and a write of one address in one cycle has no defined result
in these models, and the design never does it (see Hazards).

Changes to the architecture plan
--------------------------------

The interface settles six points differently from the *Loire-GCU architecture*
plan. Each is given here with its reason, and the plan's text is superseded
where it differs.

Channel hash
~~~~~~~~~~~~

The channel of a block is address bits 7:6. Consecutive blocks go to the
four channels in turn, so every contiguous range of blocks is spread evenly,
whatever its base.

The plan hashed every 2-bit field from bits 7:6 up. That full hash loads one
channel unevenly across a whole operation, which no buffer can absorb when
the operation repeats. A unit-stride load of 256 elements at base 64 covers
blocks 1 to 32, and the full hash puts 9 of them (72 elements) on one
channel, which takes only two elements a cycle, so the stream runs at
2 × 256 / 72 = 7.1 elements a cycle.

A first revision left bits 13:8 out of the fold (bits 7:6 XOR every field
from bits 15:14 up). That balances every range inside one 16 KB region, but
not an operation that straddles a boundary. The same load at base 0x3C40
covers blocks 241 to 272 across the boundary at 0x4000, and channel 1 takes
9 of them. The workload run measured 7.11 elements a cycle for it repeated,
and 7.11 for stride 24 at base 0x3C08, with 124 generator stalls for
steering room in 32 operations at 0x3C40. About one base in eight
straddles a boundary, so the fold was given up for the block interleave.

The block interleave costs the large strides, which have no throughput
target. A stride of 128 bytes uses two channels, and a power-of-two stride
of 256 bytes or more puts every element on one channel, which makes one
request a cycle. The table gives the sustained rates of the workload run
(24-cycle fabric, repeated base), on the bench of commit 778a14c for the
folded hash and on commit bc94f2d for the block interleave.

.. list-table:: Large strides, elements a cycle
   :header-rows: 1

   * - Stride
     - Folded hash
     - Block interleave
   * - 128 bytes
     - 4.00
     - 2.00
   * - 256 bytes
     - 2.29
     - 1.00
   * - 512 bytes
     - 2.67
     - 1.00
   * - 4 KB
     - 4.00
     - 1.00
   * - 16 KB
     - 4.00
     - 1.00

At 256 bytes and more, the busy channel's steering buffer fills and its
arrival credits run out, and the generator stalls for the whole unit while
the other channels are idle. Such a load runs at the rate of one channel.

Element-order issue
~~~~~~~~~~~~~~~~~~~

The generator issues strided operations in element order, one row of eight
consecutive elements a cycle, exactly as it issues indexed ones. Each channel
has a steering buffer that takes up to eight elements a cycle.

The plan issued strided operations by aligned 256-byte region, so that the
four blocks in flight went to four channels under the full hash. With the
block interleave, consecutive blocks already go to different channels, so
region issue gains nothing. Element order keeps a row in one issue cycle,
makes the block-end mark a comparison of neighbouring elements, and shares
one datapath between strided and indexed operations. Its cost is a burst.
At unit stride all eight elements of a row are one block and go to one
channel in one cycle, which the steering buffer absorbs (see Steering
buffers).

Alternating lane order
~~~~~~~~~~~~~~~~~~~~~~

The top sends a channel's elements alternately on arrival lanes 0 and 1,
starting on lane 0 after the core reset, and the partition takes them in the
same order. The two lanes have separate queues, so without this rule lane 1
could deliver a block-end mark to the window while an earlier element of the
same block still waits in lane 0's queue. That element would then open a new
entry after its block had closed. With the alternation the window sees every
channel's elements in steering order.

Closing on age
~~~~~~~~~~~~~~

Every window entry closes once its age reaches the merge reach, whatever the
operation of its elements. The plan applied the reach to indexed operations
only, but the arrival ports carry no operation type, so the window cannot
tell the two apart. A strided element that reaches the window after its
block's end mark opens an entry that no later end mark will close. Without
the age rule that element would never be requested, its row would never
complete and writeback would stop. The alternating lane order keeps a
strided element from arriving after its block's end mark in normal
operation, and the age rule makes sure that such an entry still closes if it
ever opens. For strided operations the rule costs nothing in normal
operation, because their entries close on the end mark long before the
reach.

Request IDs
~~~~~~~~~~~

A request ID returns to the free list once its outstanding-table row has been
read, when the response arrives. The plan held it until the last element of
the block was granted, which tied the ID count to refused grants as well as to
the fabric. The slot list travels on with the response in the response buffer,
so the row is no longer needed. The ID limit on the fabric round trip follows
under Fabric round trip.

Return lanes and bank-pair priority
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Return lane 0 carries the elements of even banks and lane 1 those of odd
banks. Each bank then has four possible writers, one lane of each partition,
in place of eight, which halves the arbiter and the crossbar in front of each
bank on the return path.

The top gives each partition a bank pair on ``ret_pri``, two cycles ahead, and
the four partitions hold four different pairs in every cycle. A partition
presents the elements of its pair first, and presents a refused element
again two cycles later only in its pair's turn, so that a lone element is
not held to the parity of its first presentation. After a grant in its
pair's turn it keeps a lone element out of the cycle before that element's
turn, where the refusal would cost the turn too, and an element once
refused in that cycle stays out of it until it is granted in its turn
(*Channel partition*, section Return lanes). With a fixed fabric latency, four
partitions often receive blocks in the same cycle, and without the rotation
they would present to the same banks and refuse each other. The plan sent the
pair one cycle ahead. The interface makes it two, because ``ret_pri`` is
captured in a flip-flop at the partition edge before the lane chooses its next
element.

Other changes
~~~~~~~~~~~~~

``req_ready`` reaches logic in the partition before a flip-flop, beside
``ret_grant``. The valid/ready rule of the channel leaves no other choice,
because the request register must decide in the transfer cycle whether it
loads. The plan named ``ret_grant`` as the only such input.

.. list-table:: Figures of the plan superseded here
   :header-rows: 1

   * - Figure
     - Plan
     - Now
     - Reason
   * - Response buffer
     - 6 to 8 entries
     - 8 entries
     - equal to the fabric's credits (Response buffer)
   * - Steering buffer
     - about 8 elements
     - 12 elements
     - room check from registered counts (Steering buffers)
   * - Advance of ``ret_pri``
     - one cycle
     - two cycles
     - registered at the partition edge
   * - Fabric round trip at 8 elements a cycle
     - about 40 cycles
     - 37 cycles, on a block boundary or off it (release 1.1; 33 off a
       block in release 1.0)
     - counted on the RTL pipeline and measured by the workload run
       (Fabric round trip)
   * - Top-facing partition pins
     - about 320
     - 287, with ``core_clk``
     - counted from the interface
   * - Partition flip-flops
     - about 5,500
     - 9,581 before scan
     - the response buffer holds eight whole blocks (Outlines)

Sizing
------

Sustained rate
~~~~~~~~~~~~~~

Every throughput figure on this page is a sustained rate. A stream of one
pattern is run from an empty pipeline once with *N* operations and once with
2\ *N* (*N* at least 16), and the rate is the difference in elements written
back over the difference in cycles between the two runs. A fixed latency
step, such as the pipeline fill or a lag that a channel takes once and then
keeps, appears in both runs and cancels. A loss that recurs at every 16 KB
boundary or at every operation appears *N* more times in the longer run and
does not cancel. A rate taken between two points of one run, such as 10% and
90% of its elements, would read a bounded step as a rate loss.

The longer run holds the shorter run's operations at both ends: the first
*N*/2 operations, then the *N* added operations, then the last *N*/2. The
drain of a run depends on the operation that ends it. A scattered gather
drains in 10 to 14 cycles, depending on the index order of its last
operation, so two runs that end on different operations differ by a few
cycles in 1,024, about 0.2% of the rate. With shared ends the drain cancels
too. The ends of a gather are the shorter run's own operations, with the
same indices. Where operations differ only by base, the bases go on counting
through the longer run. *N* consecutive bases span a multiple of 256 bytes,
so every element at the end of the longer run falls on the same channel as
in the shorter run (address bits 7:6, *Loire-GCU interface*, section
Channels), and no base is repeated. At *N* = 16 the added operations take
512 ROB rows, a multiple of the 64 rows and of the four-cycle bank-pair
rotation, so both joins meet the same row and phase.

Shared ends can hide a loss. A channel that loses request cycles among the
added operations but does not end the run can make them up in its slack
during the drain, and the difference between the runs then shows no loss.
The testbench therefore also counts, over the added operations of the longer
run, the idle cycles of the resource that sets the class's rate. At the goal
rate that resource works in every cycle, so an idle cycle is never made up,
and the count must be zero for every stream of a goal class.

.. list-table:: Idle cycles over the added operations
   :header-rows: 1

   * - Class
     - Idle cycle
     - Counted from
     - Counted to
   * - unit stride, merged strides
     - a cycle without an eight-element write on ``wb_*``
     - the write that holds the first element of the first added operation
     - the write that holds the last element of the last added operation
   * - scattered gathers, for each channel
     - a cycle in which the channel transfers no block request
     - the channel's first request for an added operation
     - the channel's last request for an added operation

Both ends of each window are counted. Both runs start in the same phase of
the bank-pair rotation, and the longer run of a stream with consecutive bases
crosses a 16 KB boundary at least four times. Each stream is run in each of
the four phases, counted from the end of the core reset, so that its first
block meets the turn of every channel, and its rate is the lowest over the
four. The scattered class is run with three independent draws of indices
for each of its streams. A goal figure is the lowest sustained rate over
every stream of its class, with the fabric at 24 cycles.

A rate is rounded down at the third decimal from the exact counts, as
floor(1000 *e* / *c*) / 1000 for *e* elements in *c* cycles, so that rounding
never lifts a figure to its goal. At *N* = 128 one lost cycle gives 32,768
elements in 8,193 cycles, which rounds to 4.000 but is 3.999 rounded down.

.. list-table:: Streams of each goal figure
   :header-rows: 1

   * - Figure
     - Goal
     - Streams, each of 256-element operations
   * - ``unit_stride_epc``
     - 8.0
     - stride 8 bytes, with consecutive bases from 64 bytes past a 256-byte
       boundary, a repeated base inside a 16 KB region, and a repeated base
       of 0x3C40 that straddles a boundary; and consecutive and repeated
       bases 8 and 40 bytes past a block, whose operations share a block
   * - ``merged_stride_epc``
     - 8.0
     - strides 16, 24 and 32 bytes, each with consecutive bases from 8 bytes
       past a 256-byte boundary, a repeated base inside a region, and a
       repeated base of 0x3C08 that straddles a boundary; strides 16 and 24
       bytes with consecutive and repeated bases 40 bytes past a block; and
       stride 16 with consecutive and repeated bases 16 and 24 bytes past a
       block
   * - ``scattered_epc``
     - 4.0
     - indexed, every element in its own block, the blocks spread evenly
       over the channels in every row, new blocks and repeated blocks, each
       in three draws of indices

Other draws of indices are judged by their idle request cycles alone.

Response buffer
~~~~~~~~~~~~~~~

A response-buffer entry is freed, and its credit returned on ``rsp_credit``,
once both return lanes have moved its elements into their return buffers. It
is not held until the elements are granted. The depth must cover the whole
credit loop, because a credit that is away from the fabric cannot be spent.
Scattered gathers and stride 32 need one block a cycle per partition, and
their blocks have at most one element per lane. The table follows one credit
round the loop for such a block, from the cycle *a* in which its response is
on ``rsp_*``.

.. list-table:: Credit loop at one block a cycle
   :header-rows: 1

   * - Cycle
     - Register that holds the credit's response or the credit
   * - *a*
     - the fabric's response register, driving ``rsp_*``
   * - *a* + 1
     - the response port register
   * - *a* + 2 to *a* + 4
     - the buffer entry, which takes its slot list, hands its element to the
       lane and is freed at the end of *a* + 4
   * - *a* + 5
     - the ``rsp_credit`` flip-flop
   * - *a* + 6
     - the fabric's credit register
   * - *a* + 7
     - the fabric's response register, with the next response

A credit is therefore spent again seven cycles after it was last spent, and
one block a cycle keeps seven credits in flight. The fabric holds eight, so
one is spare, and a fabric with one more register in its loop (a registered
credit counter, say) still sustains the rate exactly. A ninth register would
drop it to 8/9 of a block a cycle. The buffer needs one entry per credit,
because the fabric may send all eight responses while the return lanes are
stalled, and the response port register cannot stall. The response buffer
therefore has 8 entries of 512 data bits, which is half of the partition's
flip-flops.

A block with two or more elements on one lane occupies its entry one cycle
more per extra element. Such blocks come at most one every two cycles (four
elements at stride 16) or one every four (eight at unit stride), so the loop
then has more credits than it needs.

Steering buffers
~~~~~~~~~~~~~~~~

Unit stride sets the depth. Every row is one block, and the four channels
receive consecutive rows in turn. One channel thus receives eight elements
every fourth cycle and sends two a cycle, holding 8, 6, 4 and 2 elements in
the cycles after the write.

The room check compares the row's share with the free entries at the start
of the cycle in which the row is written, and does not count the two
elements that leave in that cycle. The check therefore lags the buffer by
one cycle of drain, and the buffer must hold that lag plus a row. The next
write sees 2 entries in use and needs 8 + 2 = 10 entries. Two more let a
channel miss one cycle of sending, for a lane briefly out of credits,
without stalling the generator, so the buffer has 12 entries. Counting the
drain would save two entries but would put the lane credits and the send
choice on the stall path back to the generator. That path runs from the
lane turn to the credit counters of the buffer and is already the latest in
the top's synthesis, with 1 ps to spare.

The depth holds only while every channel keeps its place in the four-cycle
turn. A channel that receives its next row *d* cycles early holds 2\ *d*
more elements and needs 10 + 2\ *d* entries. Under the folded hash a 16 KB
boundary could move a channel's place by up to three cycles, and a channel
could receive two rows one cycle apart, which needs 8 + 8 = 16 entries. The
generator then stalled for two cycles for every channel at once, which the
workload run counted at the boundaries of unit stride with consecutive
bases (2 stalls in 32 operations, 7.97 elements a cycle). With the block
interleave a boundary moves no channel, and the run counts no stall for
steering room in any unit-stride or merged-stride stream.

At stride 24 and base 8, a row spans three blocks and one channel receives 3,
2, 3 and 0 elements in four consecutive rows. That is 8 elements in four
cycles, exactly its drain, and the channel never holds more than 4 elements
after a write, 6 counting the unseen drain. The drift of strides that do not
divide a block is therefore covered by the unit-stride depth. The buffers
also absorb the uneven channels of a gather, whose rate is set by one request
per channel per cycle, not by the buffers.

Fabric round trip
~~~~~~~~~~~~~~~~~

Let *F* be the number of cycles from the cycle in which a request is
transferred to the cycle in which its response is on ``rsp_*``. The
interface allows *F* = 1 at the least. Two resources bound *F* for a given
rate, the 64 ROB rows and the 64 request IDs of each channel.

A ROB row is taken when the generator issues into it and given back when
writeback reads it. The table counts one row of unit stride, with every stage
from the pipeline tables of *Channel partition* and *GCU top level*. Cycle 0
is the cycle in which the operation transfers on ``op_*``, and the row is
issued at the end of cycle 3.

.. list-table:: Life of a unit-stride row
   :header-rows: 1

   * - Cycle
     - Step
   * - 3
     - the row register is loaded and the ROB row is taken
   * - 4 to 6
     - hash register, steering register, write into one channel's buffer
   * - 7 to 10
     - the buffer loads two elements a cycle into ``arr_*``
   * - 11
     - the last pair, with the block-end mark, is on ``arr_*``
   * - 15
     - the window closes the entry on the end mark
   * - 16, 17
     - the request stage picks the entry and loads the port register
   * - 18
     - the request is transferred
   * - 18 + *F*
     - the response is on ``rsp_*`` (cycle *a*)
   * - *a* + 3 to *a* + 6
     - each lane takes one element a cycle from the entry
   * - *a* + 6 to *a* + 9
     - each lane presents one element a cycle
   * - *a* + 10
     - the last pair is written into its banks
   * - *a* + 11
     - writeback reads the complete row and frees it
   * - *a* + 12
     - the generator sees the row free and issues into it again
   * - *a* + 13
     - the row's beat is on ``wb_*``

A row is thus held for *a* + 12 − 3 = 27 + *F* cycles. At 8 elements a cycle
one row is issued every cycle, so the rows in flight are the cycles that a
row is held plus the lag of the latest channel behind its place in the turn,
and they must fit in the 64 rows:

27 + *F* + lag ≤ 64

With the block interleave no channel lags at unit or merged strides
(Steering buffers), so *F* ≤ 37 for rows whose blocks start on the 64-byte
boundary. Under the folded hash a boundary lag of up
to three cycles would have left *F* ≤ 34. The plan counted 24 stages and
gave about 40. Merged strides hold a row for less, because their blocks
close and split sooner: a stride-32 row for 21 + *F* cycles, stride 24 for
23 + *F* and stride 16 for 25 + *F*. A stride-16 row from 16 or 24 bytes past
a block is held one cycle longer, 26 + *F*. At those offsets the last
element of a row lies alone in the row's third block, as that of a
unit-stride row does at 8 bytes past a block. Past its limit a stream issues 64 rows in every
hold + *F* cycles, so its rate is 8 × 64 / (hold + *F*), 7.88 for unit stride
at *F* = 38 and for stride 16 from 16 bytes past a block at *F* = 39.

Stride 32 from 32 to 56 bytes past a block has no such limit, because it
misses the goal at every round trip that was run, from 12 to 60 cycles. The
request rate of the channels bounds it. A 256-element operation at stride 32
spans 255 × 32 = 8,160 bytes past its first element. From an offset *o* of
32 to 56 bytes past a block, element 0 lies alone in block 0, because
element 1 is at *o* + 32 ≥ 64, and element 255 at *o* + 8,160 lies alone in
block 128, because element 254 is at *o* + 8,128 < 8,192. The operation
touches 129 blocks, one more than four channels can request in 32 cycles at
one request a cycle. Under the block interleave blocks 0 and 128 fall on the
same channel, which takes 33 requests against 32 on each of the other three.
A repeated operation then needs 33 cycles for its 256 elements, and 256 / 33
gives 7.757 rounded down.

Consecutive bases lie 256 × 32 = 8,192 bytes apart, so the block 128 of one
operation is the block 0 of the next, and the two operations share it. The
last element of an operation carries the block-end mark (*GCU top level*,
section Address generation), and the window closes the entry on that mark
(*Channel partition*, section Merge window). The shared block is split into
two requests at every operation boundary, and its channel still takes 33
requests for each operation. A merge across the operation boundary would
join the two halves into one request. That channel would then take 32
requests for each operation (blocks 4, 8, ..., 128, with block 0 merged into
the previous operation's block 128), and the request count would allow 8
elements a cycle on consecutive bases. Repeated bases, whether or not they
straddle a 16 KB boundary, gain nothing from such a merge, because the last
block of one operation is not the first block of the next. For them the miss
holds in any design that makes one request a cycle on each of four channels,
and the block interleave puts the rate at 7.757. For consecutive bases the
miss holds only because the design does not merge across an operation
boundary.

The workload run at each round trip confirms the limits. The bench ran
release 1.2 at every *F* from 24 to 44 cycles, each stream in the four
phases of the bank-pair rotation, and each figure below is the lowest rate
over the streams of its column, their consecutive, repeated and straddling
bases and the four phases. The column of stride 32 holds the offsets below
32 bytes. A rate of 8.000 can still hide idle writeback cycles, which the
table of longest round trips takes into account, though no stream of this
release showed any at 8.000 in these runs.

.. list-table:: Sustained elements per cycle against the fabric round trip, release 1.2
   :header-rows: 1

   * - *F*
     - Unit stride
     - Unit stride off a block
     - Stride 16
     - Stride 16, 16 or 24 bytes past a block
     - Stride 24
     - Stride 32
   * - 24 to 37
     - 8.000
     - 8.000
     - 8.000
     - 8.000
     - 8.000
     - 8.000
   * - 38
     - 7.876
     - 7.757
     - 8.000
     - 8.000
     - 8.000
     - 8.000
   * - 39
     - 7.757
     - 7.757
     - 8.000
     - 7.876
     - 8.000
     - 8.000
   * - 40
     - 7.641
     - 7.529
     - 7.757
     - 7.641
     - 8.000
     - 8.000
   * - 41
     - 7.529
     - 7.111
     - 7.641
     - 7.529
     - 8.000
     - 8.000
   * - 42
     - 7.420
     - 7.111
     - 7.529
     - 7.529
     - 7.529
     - 8.000
   * - 43
     - 7.314
     - 7.111
     - 7.420
     - 7.420
     - 7.474
     - 8.000
   * - 44
     - 7.211
     - 7.111
     - 7.314
     - 7.211
     - 7.393
     - 7.876

Every stream reads its rate with no idle writeback cycle at every round trip
up to the longest of its row in the next table. The runs at 24 cycles read
8.000 on every unit-stride and merged-stride stream other than stride 32
from 32 to 56 bytes past a block, and the project's simulation runs the
workload at both 24 and 37 cycles (``workload`` and ``workload_long``). At
44 cycles it holds every stride-24 stream to 7.393 and every unit-stride
stream off a block to 7.111 in each phase (``workload_44`` and
``workload_44_off_block``).

A unit-stride row whose base lies off a 64-byte block holds elements of two
blocks on two channels. In release 1.0 its last bank write came *d* cycles
after an aligned row's, for two causes.

* At 8 bytes past a block the later block holds the row's last element
  (bank 7) and the next row's first seven. The steering buffer can send the
  next row's elements only a cycle after the row's own, so the later block's
  end mark leaves one cycle late and the block is requested at +16 in place
  of +15. On its own this cause costs a cycle only in the rotation phase in
  which pair 3 comes last of that block's four turns, and allowed *F* = 36
  in that phase and 37 in the other three on release 1.0. Release 1.2 reads
  8.000 with no idle cycle at 37 cycles at this offset in every phase.
* The splitter's walker takes the elements of one entry, and of the next only
  when that entry is done. It takes first the element whose pair will hold
  the priority when it is presented, but when the entry has no such element
  it takes its lowest slot. That element then reaches the return lane out of
  turn and waits for its pair, up to three cycles, and the lane, which at 8
  elements a cycle presents one element in every cycle, keeps the wait as a
  standing backlog until a generator stall clears it. An off-block stream
  meets such entries at every operation boundary, where a shared block is
  split into two requests, and the 1.0 traces showed *d* up to 4 from this
  cause alone (at 40 bytes past a block, where no request cycle is lost).
  It allows *F* = 34 in the phases that the workload's streams settle into
  and 33 in every phase seen.

Writeback frees rows in order, so the latest row sets the hold,
27 + *F* + *d*, and at *F* = 37 a single late row costs an idle writeback
cycle.

Release 1.1 removes the second cause. A walker whose entry has no timely
element takes the timely element of the following entry, if that entry has
its slot list (*Channel partition*, section Response buffer and splitter).
Each lane then receives one element of every pair in the order of the
rotation, at operation boundaries too, in the phase of the rotation that the
runs of release 1.1 took. In the other three phases the walker of the
partition that holds an operation's first block still sends pair 0 to lane
1 in the cycle before its turn, when neither entry has a timely element.
Releases 1.0 and 1.1 presented it out of turn as the mirror pair, where it
was refused and missed its turn. The lane then kept a backlog of four to
five elements and every row was held 68 cycles against 64, so unit stride 8
bytes past a block read 8 × 64 / 68 = 7.529 elements a cycle at 37 cycles.
The return lane of release 1.2 keeps that lone element for its turn
(*Channel partition*, section Return lanes), and unit stride at every
offset reads 8.000 with no idle writeback cycle at 37 cycles in all four
phases (run record *Release 1.2: five defects mended, and the rates in
every rotation phase*, section Turn mode).

An ID is taken when the request stage picks an entry, two cycles before the
earliest transfer, and is free to be picked again in cycle *a* + 2. It is out
for *F* + 4 cycles. At one request a cycle per channel, which scattered gathers
and stride 32 need, 64 IDs allow *F* + 4 ≤ 64, which gives *F* ≤ 60.

A scattered row is issued every other cycle, so the ROB allows it 128 cycles.
Its elements wait in the window for the merge reach or until they are closed
to make room (at most 12 cycles) and need one cycle per lane to split, which
holds a row for about 37 + *F* cycles plus queueing. The IDs bind first.

The longest *F* of the table below is measured on release 1.2: the largest
round trip at which the stream, at every round trip from 24 cycles up to
it and in each of the four phases of the rotation, reads its rate with no
idle writeback cycle. The ROB limit is the bound of the row hold above.

.. list-table:: Longest fabric round trip
   :header-rows: 1

   * - Stream
     - Rate
     - ROB limit
     - ID limit
     - Longest *F*
   * - unit stride
     - 8
     - 37
     - none (one request every fourth cycle)
     - 37
   * - unit stride off a block, at 8 or 24 to 56 bytes past a block
     - 8
     - 37 (33 in release 1.0)
     - none
     - 37
   * - unit stride off a block, at 16 bytes past a block
     - 8
     - 37
     - none
     - 38
   * - stride 16, at 0, 8 or 32 to 56 bytes past a block
     - 8
     - 39
     - none (one request every other cycle)
     - 39
   * - stride 16, at 16 or 24 bytes past a block
     - 8
     - 38
     - none
     - 38
   * - stride 24, at every offset
     - 8
     - 41
     - none (three requests every fourth cycle)
     - 41
   * - stride 32, at 0 to 24 bytes past a block
     - 8
     - 43
     - 60
     - 43
   * - stride 32, at 32 to 56 bytes past a block
     - 7.76 up to 44, 6.24 at 60
     - none
     - none
     - none at 8
   * - scattered gather
     - 4
     - about 90, less queueing
     - 60
     - 60

The response credits do not depend on *F*. The testbench fabric answers with
a fixed latency of 24 cycles, which leaves 13 cycles of margin at 8 elements
a cycle, on a block boundary or off it. The scattered gathers read 4.000
with no idle writeback cycle at every round trip from 24 to 44 cycles and
at 60, the longest round trip that the bench's fabric takes.

The simulation runs the workload at 24 and 37 cycles and at each longest
round trip of the table that release 1.1 stated (``workload``,
``workload_long``, ``workload_38``, ``workload_39``, ``workload_41``,
``workload_43`` and ``workload_60``), every stream in the four phases of the
rotation. The runs at 38 to 43 cycles take strides 16, 24 and 32 at every
8-byte offset past a block, with consecutive and repeated bases, and judge
each stream for idle writeback cycles up to its own row of the table, while
every goal figure is the lowest rate over all the streams of its class. So
``workload_long`` reads 8.000 for unit stride and for the merged strides at
37 cycles, and ``workload_41`` reads 7.529 for the merged strides, from
stride 16 at 16 and 24 bytes past a block, whose longest round trip is 38
cycles, while every stride-24 stream reads 8.000 with no idle writeback
cycle there. Stride 32 from 32 to 56 bytes reads 7.757 with 15 idle
writeback cycles in every run up to 43 cycles, and ``workload_60`` reads
6.243, since at 60 cycles the generator stalls for ROB rows. That stream
carries no goal and stays an open item (``stride32-half-block`` in
``signoff/pending``; run record *Return-path ECO of release 1.1*, section
Merged strides at every offset).

Merge reach
~~~~~~~~~~~

The merge reach is the age at which an open entry closes. It is the ``reach``
field of ``CFG`` (6 bits, 0 acting as 1), and its reset value is 12 cycles,
equal to ``WINDOW_DEPTH``. At the scattered rate of one arrival a cycle per
partition, every arrival opens an entry, and the window closes its oldest
entry to make room before it reaches 12 entries. A reach longer than the
depth therefore merges nothing more under load and only delays lone gathers.
A shorter one closes the entries of a clustered gather before elements that
arrive a few cycles apart can join them. When trial synthesis moves
``WINDOW_DEPTH`` within 12 to 24, the reset value of ``reach`` moves with it.
Both copies of ``CFG``, in the ring node and in the core domain, take that
reset value from one ``WINDOW_DEPTH`` constant at the top, which must equal
the partition's parameter, since the hardened partition takes none.

The reach costs latency on indexed operations only. A strided block closes on
its end mark, and a stride of 64 bytes or more marks every element. An
indexed element that shares its block with no other element waits up to the
reach in the window, 12 cycles or 15 ns, before its request. Under scattered
load the room rule closes entries a few cycles sooner. Against the 128 cycles
that the ROB allows a scattered row, 12 cycles are affordable.

Hazards
-------

Each hazard below has a rule that the RTL keeps and the testbench or an
assertion checks.

.. list-table::
   :header-rows: 1

   * - Hazard
     - Rule
   * - Merge-window loop
     - The compare of both arrivals with every open entry and the append,
       allocate and close that follow form one cycle, because the next
       arrivals must see the result. The arrivals come from registers, and
       the queue's read enable depends only on the entries' valid bits, not
       on the compare. You check this path at the first placement and fix it
       in the RTL, never with a pipeline stage.
   * - Two arrivals on one block
     - With two or more free slots both join. With one free slot, arrival 0
       (the older) takes it and closes the entry, and arrival 1 allocates a
       new entry. With no open entry, arrival 0 allocates and arrival 1 joins
       it. No entry ever holds more than eight slots, which an assertion
       checks in every cycle.
   * - Arrival on a closing entry
     - An entry that closes in a cycle is still open in that cycle, and an
       arrival that hits it joins it if it has a free slot. The request stage
       takes only entries closed before the cycle began, so every element that
       joins is in the request. An arrival never joins a closed entry. It
       allocates a new one, and the block is requested again.
   * - Outstanding-table read after write
     - A row written at the end of cycle *p* is read at the end of cycle
       *p* + 3 at the earliest, even at the shortest round trip of one
       cycle, because the request is transferred in *p* + 1 at the earliest,
       answered in *p* + 2 and captured in the response port register
       first. A read and a write of one address in one
       cycle cannot occur, because a read names an outstanding ID and a write
       an ID not yet sent. The ID returns to the free list at the read, and
       its next write comes two edges later.
   * - Element-queue read after write
     - A word is read no earlier than the cycle after its write, so a read
       never meets the write of its own address.
   * - ROB bank read after write
     - A bitmap bit is set at the edge at which its bank is written, so a row
       is read at least one cycle after its last write. A row is issued again
       only after writeback has read it.
   * - Grant loop
     - An element presented in cycle *t* is granted or refused by
       ``ret_grant`` in cycle *t* + 1. ``ret_grant`` drives the lane's choice
       without a flip-flop, so the loop stays two cycles long. A lane never
       presents one element in two consecutive cycles, so it can present a new
       element every cycle.
   * - Response path
     - The 512-bit response passes the response port register and the
       buffer entry, and the element then passes the return buffer, the
       presentation register, the grant and bank-write registers at the top
       and the bank. No stage is added to this path or to the return
       crossbar.

Without contention a block's first element is written into its bank at the
end of cycle *a* + 7, the eighth cycle counted from the response, which meets
the eight cycles that the requirements give for a block response. The last
pair of a full block follows three cycles later, at the end of *a* + 10,
because each lane returns one element a cycle. The row-life count above
includes those cycles.

Clocks, resets and modes
------------------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Mode
   * - ``core_clk``
     - 1.25 ns
     - port ``core_clk``
     - func
   * - ``ring_clk``
     - 10 ns, asynchronous to ``core_clk``
     - port ``ring_clk``
     - func
   * - ``scan_clk``
     - 10 ns
     - ports ``core_clk`` and ``ring_clk`` (the partition: ``core_clk``)
     - shift

The chip's clock controller applies the scan clock at both clock pins, in
phase, so the GCU has no clock multiplexer. Every clock has 40 ps of setup
and 8 ps of hold uncertainty. The modes are ``func`` (``scan_en`` held at 0)
and ``shift`` (``scan_en`` held at 1).

Clock structure
~~~~~~~~~~~~~~~

``core_clk`` enters at the middle of the north edge. A balanced trunk runs
down to the bottom of the north band and splits twice, as an H, to the four
partition clock pins at the middle of each partition's north edge. Every
branch has the same length and the same buffers. The top's own flip-flops and
the ROB banks hang on four taps taken from the trunk ends next to the
partition pins, one for each quarter of the band. Each tap is delayed to match
the partition's internal insertion. The banks' clock pins hang on these
register taps, not on a separate macro tree, so that they are clocked with
the flip-flops around them. ``ring_clk`` has a small tree of its own at the
west edge.

A top sink and a partition sink under one trunk end then share their path
down to that end. The plan first took the top's taps at the root, which left
about 540 ps of unshared path on each side and 54 ps of skew from the
derates alone. Sinks under different halves of the trunk still share only
its first 80 ps, as the skew figures show.

Insertion
~~~~~~~~~

The cap of 595 ps runs from the ``gcu`` clock pin to every flip-flop and macro
clock pin, at SS with the 5% late derate. It is split as follows.

.. list-table::
   :header-rows: 1

   * - Part
     - Derated budget
     - Nominal at SS
   * - Trunk, ``core_clk`` pin to the partition clock pins
     - 300 ps
     - 286 ps
   * - Inside the partition, pin to every flip-flop and macro pin
     - 265 ps
     - 252 ps
   * - Top taps, trunk end to every top flip-flop and bank
     - matched to the partition, 265 ps
     - 252 ps
   * - Total
     - 565 ps
     - 538 ps

The 30 ps left under the cap is margin for the difference between the
partition's timing view, to which the top is balanced, and its final tree.

Skew
~~~~

The skew limit of 100 ps holds for every pair of ``core_clk`` sinks (flip-flop
clock pins and register-file ``rclk`` and ``wclk`` pins) through the
hierarchy, at SS, TT and FF. A pair's skew is the late arrival at one sink
less the early arrival at the other, less the gap of late and early on the
path that the two share, since on-chip variation cannot split a shared
path. Every path between two registers is such a pair, so the limit covers
every launch and capture. This is the only skew limit, and it is not split
between the levels.

The partition has a target of its own, 40 ps on its own tree's figure. That
figure is the spread of the arrivals midway between early and late over the
sinks of one copy, from its clock pin, the worst copy, and the partition's
own sign-off counts the same spread over its flip-flops. It credits the
path that the sinks of one copy share, but a pair in two copies, or in a
copy and at the top, does not share that path. A partition that meets its
target can therefore still take the whole tree over 100 ps, and every
change to the partition must be followed by the whole-tree check through
the hierarchy (``make clock-insertion``).

.. list-table:: Skew figures
   :header-rows: 1

   * - Figure
     - What it counts
     - Limit or target
   * - Whole tree
     - every pair of sinks, derated as above, at every corner
     - 100 ps limit
   * - Partition tree
     - the spread of the midway arrivals over the sinks of one partition
       copy, the worst copy. No derate enters it.
     - 40 ps, the partition's target
   * - Partition spread without the common-path credit
     - the latest late-derated insertion from the copy's clock pin less the
       earliest early-derated one, the worst copy. This is the partition's
       part of a pair in two copies, and it adds across copies.
     - none, reported
   * - Hierarchy
     - every pair again, derated as above, with each partition sink moved to
       its copy's mean midway arrival. It counts the top's tree, the top's
       own sinks, the difference between the partition pins and the derates
       on every unshared path.
     - none, reported

The derates act on the unshared part of two paths. On the kit's clock
buffers at SS they open late against early by about 14% of a path, not the
10% of the two 5% derates alone, because the late path also sees the
slower slews. The trunk splits east and west about 80 ps from the clock
pin, so two sinks under different halves share little. Below the split each
keeps about 270 to 330 ps of unshared path (a half of the trunk, its tap
delays and tap tree, or the partition's tree), and the derates alone add
48 to 51 ps to the worst such pairs.

.. list-table:: Skew on the final layouts, ``make clock-insertion THREADS=4``
   at commit 5d1c6bc on the layouts built at commit 02f14e9
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
     - Limit or target
   * - Whole tree
     - 83.4 ps
     - 59.1 ps
     - 49.2 ps
     - 100 ps, met
   * - Partition tree
     - 21.6 ps
     - 16.6 ps
     - 15.2 ps
     - 40 ps, met
   * - Partition spread without the common-path credit
     - 54.0 ps
     - 39.1 ps
     - 32.5 ps
     - none
   * - Hierarchy
     - 77.3 ps
     - 55.0 ps
     - 45.4 ps
     - none

The whole tree's worst pair at SS is the write clock of ROB bank 6 late
against a return-lane flop of ``u_chan1`` early, and their paths part where
the trunk splits east and west. Its margin of 16.6 ps must be kept by any
longer trunk or new outline. The hierarchy's worst pair at SS is the same
bank clock against a ROB flop. The checks guide (Clock insertion and skew)
names every pair. The figures rest on the register files' typical view, so
they are estimates in that respect.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Crossing
     - From
     - To
     - Scheme
   * - ``core_rst_n``
     - port
     - ``core_clk``
     - reset synchronizer
   * - ``ring_rst_n``
     - port
     - ``ring_clk``
     - reset synchronizer
   * - ``CFG`` request and snapshot request
     - ``ring_clk``
     - ``core_clk``
     - toggle through a two-flop synchronizer, data held until acknowledged
   * - ``CFG`` and snapshot acknowledges
     - ``core_clk``
     - ``ring_clk``
     - toggle through a two-flop synchronizer, snapshot held
   * - ring reset state
     - ``ring_clk``
     - ``core_clk``
     - two-flop synchronizer
   * - core reset state
     - ``core_clk``
     - ``ring_clk``
     - two-flop synchronizer

Every path between the clocks ends in a synchronizer or carries held data,
and is bounded by a maximum delay of 1.25 ns (one ``core_clk`` period)
without clock latency. The reset ports have the same bound. No clock group
or false path removes them.

Resets
~~~~~~

Each reset input may change at any time. It passes through a two-flop
synchronizer in its own domain and one more flip-flop, whose output is the
synchronous reset of the domain, so the clock must run while the reset is
low. Each partition's ``core_rst_n`` pin has its own register at the top, and
the partition registers it once more, so the partition pin is synchronous to
``core_clk``. A core reset acts on the top's registers at the fourth edge
after the input changes and on the partitions' at the fifth, one edge later
if the synchronizer's first stage misses the change. *Loire-GCU interface*,
section Resets, gives what each reset clears, what a reset of one domain
alone does, and the minimum lengths.

The minimum lengths follow from what each reset must reach. Each domain must
see the other's reset through its reset-state synchronizer, or a reset of one
domain alone would leave the two copies of ``CFG`` apart. A core reset of the
minimum 32 ``core_clk`` cycles holds the core reset state for 40 ns, which
the ring domain samples at four ``ring_clk`` edges, so it cannot miss it. The same 32 cycles leave
every core flip-flop with a reset at least 28 edges in reset. A ring reset of
four ``ring_clk`` cycles gives every ring flip-flop at least one edge in
reset, and its 40 ns are 32 ``core_clk`` edges for the core side to sample.

Scan
~~~~

The GCU has full scan with 20 chains, which never mix clock domains, so no
lockup latch is needed. No chain ends on the first stage of a synchronizer.
The flip-flops are swapped for scan flops after the floorplan and stitched by
location after a first global placement. The register files are not on any
chain.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chains
     - Level
     - Clock
   * - ``4n`` to ``4n + 3``
     - partition ``u_chanN``, four chains balanced by count
     - ``core_clk``
   * - 16 to 18
     - top, balanced by count
     - ``core_clk``
   * - 19
     - top, every ``ring_clk`` flip-flop
     - ``ring_clk``

Each clock gate takes ``scan_en`` as its test enable, so every gated register
shifts.

Floorplan
---------

Outlines
~~~~~~~~

The requirements give the partition and the top as about 2:1, with the four
partitions in a row along the top's south edge. The partition is read as tall
(height twice the width, which is also how the flow states its aspect). Four
wide 2:1 partitions would make a row of 8:1 that a 2:1 top could hold only if
most of it were empty. Four tall ones make a row of about 2:1 that fills the
width of the top and leaves a band across the north for the top's logic.

The partition core is sized from its cell area at 54% utilization, counting
the four macros and the taps. The plan's estimate, which the table marks as
such, gives about 70 x 140 um.

.. list-table:: Partition outline from the plan's estimate
   :header-rows: 1

   * - Item
     - Count
     - Area
   * - Scan flip-flops (``SDFHx1``, 0.36 um2)
     - about 5,500 (estimate)
     - 2,005 um2
   * - Other cells (about 0.09 um2 each)
     - about 14,500 (estimate)
     - 1,305 um2
   * - Growth to the routed design (tree, hold buffers, repair, taps)
     - 28%
     - 930 um2
   * - Macros (2 × 8.36 × 33.6 + 2 × 8.36 × 28.0)
     - 4
     - 1,030 um2
   * - Total, over 54%
     -
     - 5,270 um2 / 0.54 = 9,760 um2, so 70 x 140 um

The storage of the partition as built is larger than the plan assumed. The
response buffer alone holds eight 512-bit blocks, and the partition of
release 1.0 has 9,597 flip-flops before scan. The floorplan therefore sizes
the core from the synthesized netlist, with each flip-flop counted as its
scan twin, at 54% and an aspect of 2.0, and keeps the die 2.16 um outside it.
The top's outline then follows from the partition's abstract, as *Top-level
flow* derives it. The final partition is 84.510 x 168.480 um (core 80.190 x
164.160 um), with 30,551 cells at placement. The final top is 455.328 x
239.760 um (109,169 um2) at an aspect of 1.90, within the 1.8 to 2.2 that the
flow reads as about 2:1. The aspect is below 2.0 because the band's lower
tier must be 23.76 um tall for the nets that cross the bank row, and at 2:1
that height would take the die to 114,970 um2, over its 110,000 um2 goal.
Sign-off holds the synthesized cells of each level, buffers and ties aside,
to 1.5 times its planned count, so to at most 60,000 for the partition
(planned 40,000) and 51,000 for the top's own cells (planned 34,000).

.. list-table:: Figures from synthesis and layout
   :header-rows: 1

   * - Figure
     - Plan estimate
     - First synthesis (``WINDOW_DEPTH`` 16)
     - Release 1.0 (``WINDOW_DEPTH`` 12)
     - Release 1.1, partition after its ECO
   * - Partition cells
     - 20,000
     - 30,085
     - 27,618 synthesized, 34,252 placed
     - 28,856 synthesized, 35,871 placed
   * - Partition flip-flops
     - 5,500
     - 9,949
     - 9,597
     - 9,613
   * - Partition cell area after scan
     - 3,310 um2
     - 5,860 um2
     - 6,064.2 um2 routed
     - 6,259.6 um2 routed
   * - Partition core
     - 70 x 140 um
     - 79.488 x 162.000 um
     - 80.190 x 164.160 um (54.34% routed)
     - 80.190 x 164.160 um (55.82% routed)
   * - Top cells of its own
     - 17,000
     - 40,105
     - 39,860 synthesized, 59,489 placed
     - as release 1.0
   * - Top flip-flops
     - not estimated
     - 9,031
     - 9,032
     - as release 1.0
   * - Top die
     - 330 x 192 um
     - 394.902 x 222.480 um
     - 455.328 x 239.760 um
     - as release 1.0

The first synthesis came from the trial netlist flow at ``WINDOW_DEPTH`` 16.
Trial synthesis of the whole partition with the flow's synthesis step then
gave 27,452 cells at a depth of 12, 29,352 at 14 and 30,906 at 16, the four
macros counted. ``WINDOW_DEPTH`` was set to 12, the legal depth nearest the
estimate, and the merge reach's reset value with it.

The release 1.0 column gives the final layouts of the whole run from a clean
checkout at commit aa743d9, in which both levels signed off (run record
*Whole run from a clean checkout at commit aa743d9*). The release 1.1 column
gives the partition after its functional ECO, from its whole sign-off run
with SIGNOFF PASS (run record *Return-path ECO of release 1.1*). Release 1.1
keeps the top's own layout of release 1.0. The cell counts leave out the
macros, taps and fill. The area after scan of the release netlists was not
read, so the releases give the routed cell area.

The planned size is therefore the one in the table below, and the
requirements' estimate of about 97,000 placed cells does not hold. In
release 1.0 the partition is 38% larger than estimated when synthesized and
the top more than twice, mostly in storage that the throughput needs. The
layout then adds 25% to the partition's synthesized count and 49% to the
top's.

.. list-table:: Planned size by unit, ``make unit-cells`` on the final layouts of release 1.0
   :header-rows: 1

   * - Unit
     - Synthesized
     - Placed
     - Main storage
   * - Response stage (``u_rsp``)
     - 15,521
     - 15,658
     - 8 x 512 data bits, slot lists, return lanes (6,999 flops)
   * - Merge window (``u_window``)
     - 10,009
     - 10,277
     - 12 entries of block, slots and age (1,988 flops)
   * - Request stage and element queue
     - 2,080
     - 2,276
     - request register, ID list (609 flops)
   * - Added in the layout outside the units, and 3 edge cells
     - 8
     - 6,041
     - hold 3,183, repair 2,099, port buffers 872, clock tree 564, ties 295
       (counted with their units above where named so)
   * - One partition, against about 20,000
     - 27,618
     - 34,252
     - 9,597 flops
   * - One partition of release 1.1, after its ECO
     - 28,856
     - 35,871
     - 9,613 flops, the 16 new ones in ``u_rsp``
   * - Steering (``u_steer``)
     - 22,189
     - 27,021
     - four buffers of 12 x 55 bits, written eight elements a cycle
   * - Reorder control (``u_rob``)
     - 6,983
     - 8,775
     - arrival bitmap, expected masks, bank write data
   * - Address generator (``u_agen``)
     - 5,462
     - 5,709
     - eight row addresses
   * - Other top units
     - 5,226
     - 6,426
     - ingress queues, writeback, ring, reset, bank wrappers, top edge
   * - Added in the layout outside the units
     -
     - 11,558
     - hold 6,561, repair 8,226, port buffers 3,075, ties 944, clock tree
       842 (counted with their units above where named so)
   * - The top's own logic, against about 17,000
     - 39,860
     - 59,489
     - 9,032 flops
   * - All levels, four partitions and the top, against about 97,000
     - 150,332
     - 196,497
     -
   * - All levels in release 1.1
     - 155,284
     - 202,973
     -

Every synthesized cell lies in a unit of the RTL and none drives a net that
nothing reads, and sign-off proves both netlists equal to the RTL, so the
count holds no padding and nothing was cut (run record *Cells by unit at a
window depth of 12*). Release 1.1 adds 1,238 synthesized and 1,619 placed
cells to each partition. The response stage takes 1,207 and 1,309 of them,
and 302 more repair buffers outside the units make up most of the placed
rest. The count by unit of release 1.1 (``make checks-eco``) also finds no
cell that drives nothing.

Partition
~~~~~~~~~

The two element-queue macros stand against the west and east core edges at
the north corners, and the two outstanding-table macros against the same
edges at the south corners. The kit's register files have all their pins on
the west edge on M4, so the western macros are mirrored and every macro faces
its pins to the middle. A halo of 1.08 um keeps cells off the macro edges and
leaves room for the hold buffers that the macro inputs need. The logic column
between the macros runs from the arrival registers and the window in the
north to the request and response buffer in the south, and the return lanes
run back north to their pins.

.. list-table:: Partition pins
   :header-rows: 1

   * - Edge
     - Pins
     - Count
   * - south, M3 and M5
     - ``req_*``, ``rsp_*``
     - 592
   * - north, M3 and M5
     - ``arr_*``, ``ret_*``, ``cfg_*``, ``evt_*``, ``core_rst_n``,
       ``scan_*``
     - 286
   * - north, M5, middle of the edge
     - ``core_clk``
     - 1

The pins lie between the macros' halos. In the plan's 70 um core that span is
70 − 2 × (8.36 + 1.08) = 51.1 um, with 1,420 tracks on M3 (0.036 um pitch)
and 1,065 on M5 (0.048 um). The 592 south pins take 24% of those 2,485
tracks, and the 286 other north pins 12%, both under a quarter. The first
floorplan of the partition as built has an 80.4 um core, a span of 61.5 um
and 2,990 tracks, which lowers the shares to 20% and 10%. The partition
routes on M1 to M6 and has its supply pins on its M6 straps.

Top
~~~

The four partitions stand in a row along the south edge, ``u_chan0`` in the
west, about 10 um apart, which keeps every channel between partitions under
12 um. Under them a strip about 8 um tall holds the port buffers of the
channel ports, each top pin right under the partition pin that it feeds, on
the same layer. The top buffering of each channel port is budgeted at 30 ps.

A band across the north holds the ROB banks, the arbiter, the return
crossbar and writeback over the partitions' return pins, and a column west
of the partitions holds the ingress, the generator and the steering core.
The ROB banks stand in four mirrored pairs, banks 2p and 2p + 1 back to
back with their pins facing outward, so that the arbiter and crossbar of
each bank pair are fed from both sides. The ring node sits in the
column's south-west corner beside its ports on the west edge. Outlines
gives the built sizes (a die of 455.328 x 239.760 um, 1.90:1).

.. list-table:: Top pins
   :header-rows: 1

   * - Edge
     - Ports
   * - north, over the partition row's middle
     - ``core_clk``
   * - north, west, over the column and the first partition
     - ``op_*``, ``idx_*``, ``core_rst_n``
   * - north, east of them
     - ``wb_*``
   * - north
     - ``scan_en``, ``scan_in[18:0]``, ``scan_out[18:0]``
   * - south, under each partition
     - ``chN_*``
   * - west
     - ``ring_*``, ``ring_clk``, ``ring_rst_n``, ``scan_in[19]``,
       ``scan_out[19]``

The channel pins take the same share of tracks as the partition's south pins.
On the north edge the 613 front pins lie over 176 um and take 7.2% of the
M3 and M5 tracks there, and the 521 writeback pins over 183 um take 5.9%.

The top routes signals on M1 to M7. M8 and M9 carry a power mesh only, which
M7 straps join to the partitions' M6 supply pins and M5 straps to the rows and
the banks' M4 supply bars. The mesh is fed at points on its M9 straps on a
40 um grid, which stand for the chip grid.

The plan sized the top from its estimates as follows. The built top is
larger and wider (Outlines). With the plan's estimates the top is 4 × 70 + 3 × 10 + 2 × 10 = 330 um wide
and 8 + 140 + 40 + margins = 192 um tall, 1.7:1. The top's own cells,
17,000 at the partition's 0.21 um2 each with growth, and 1,870 um2 of banks
then fill about a third of the band and strip. The band's height is set by
the banks (28 um) with room for writeback and its wiring above them, not by
area.

Power and IR drop
-----------------

Static drop adds up through the levels, so the 3% of each rail is shared as
2% for the top, from its feed points to the partitions' supply pins and its
own cells, and 1% inside a partition. The sign-off power analysis runs at the
typical corner, 0.7 V, where 2% is 14 mV and 1% is 7 mV.

.. list-table:: Power for the drop analysis (logic figures are estimates)
   :header-rows: 1

   * - Level
     - Macros
     - Logic
     - Total
     - Current at 0.7 V
   * - Partition
     - 2 × 2.0 + 2 × 1.2 = 6.4 mW
     - about 10 mW
     - 16.4 mW
     - 23 mA
   * - Top, own
     - 8 × 1.2 = 9.6 mW
     - about 10 mW
     - 19.6 mW
     - 28 mA
   * - Top with four partitions
     -
     -
     - 85 mW
     - 122 mA

The logic estimate allows about 1 uW for each flip-flop with its share of the
clock tree at 800 MHz, before clock gating, which dominates at both levels.
The workload run's power replaces it.

Inside a partition, 23 mA may drop 7 mV, so the grid from the M6 pins to the
farthest cell must stay below about 0.3 ohm. The M6 pins span the whole width
and the top feeds them from above along their length, so the current flows
down through the strap stack over a few micrometres, not across the
partition. At the top, 85 mW over the plan's 330 x 192 um is 1.3 W/mm2. The 2%
at the top is the tighter share, and it depends on the feed points and the
widths of the M8 and M9 straps.

Port budgets
------------

Budgets count from the mean clock arrival at the registers. Every data port
has a budget in both modes, so that no endpoint is unconstrained. A port that
carries nothing in a mode gets the figure given in *Top-level flow*,
section Constraints.

.. list-table:: Top ports in func (from the requirements)
   :header-rows: 1

   * - Ports
     - Input delay
     - Output delay
   * - ``op_*``, ``idx_*``
     - 680 ps
     - 680 ps
   * - ``wb_*``
     -
     - 680 ps
   * - ``chN_*``
     - 500 ps
     - 560 ps
   * - ``ring_in_*``, ``ring_out_*``
     - 5 ns of ``ring_clk``
     - 5 ns of ``ring_clk``
   * - ``scan_in``, ``scan_out`` (shift)
     - 5 ns of ``scan_clk``
     - 5 ns of ``scan_clk``
   * - ``core_rst_n``, ``ring_rst_n``
     - maximum delay of 1.25 ns to the synchronizer
     -

The partition's first-cut budgets follow from the top. The top's registers
that drive ``arr_*``, ``ret_pri``, ``ret_grant``, ``cfg_*`` and the partition
reset stand in the band, and 450 ps allow their wires to reach the farthest
partition pin. The returns get 700 ps for the wire to the band, the
arbiter and the crossbar into the bank-write registers. The channel ports
pass through 30 ps of top buffering on their way to the top pins.

.. list-table:: Partition ports in func (first cut)
   :header-rows: 1

   * - Ports
     - Budget
     - Left inside the partition
   * - ``arr_*``, ``ret_pri``, ``ret_grant``, ``cfg_*``, ``core_rst_n``
     - arrive 450 ps after the clock
     - 760 ps less setup
   * - ``ret_valid``, ``ret_slot``, ``ret_data``
     - output delay 700 ps
     - 510 ps
   * - ``arr_credit``, ``evt_*``
     - output delay 450 ps
     - 760 ps
   * - ``req_ready``, ``rsp_*`` inputs
     - arrive 530 ps after the clock
     - 680 ps less setup
   * - ``req_*`` outputs, ``rsp_credit``
     - output delay 590 ps
     - 620 ps
   * - ``scan_*`` (func)
     - 450 ps in and out
     -

You refine these from the top's placed wire lengths. The partition's
returns leave from flip-flops at the north edge, so 510 ps is ample for the
clock-to-output and a short wire.

Boundary minimums of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Releases 1.0 and 1.1 give every port a minimum delay of 0 from the mean
clock arrival of its registers. Between a partition and the top both ends
are the design's own, and the top's flat timing shows how early data really
reaches each partition pin. Release 1.2 raises the minimums of those ports
to that figure less a margin, so that the partition builds no hold delay
that the top already gives. Ports that face the outside (memory channel,
scan, and every port of the top) keep 0, because the requirements give no
minimum for them.

The figure of an input group is the earliest arrival at any of its pins,
less the early clock arrival at the partition's reference register, in the
flat timing (both netlists, the top's parasitics and each copy's at its own
path) at FF, over the four copies, both modes, and the layouts of release
1.1 and of the first build of release 1.2. The reference register is the
one whose clock arrives nearest the mean, which the budgets count from.
The first build of release 1.2 moved the top's reset tree and arbiter, and
brought two groups in earlier than release 1.1 did: ``core_rst_n`` from
106.5 to 61.5 ps and ``ret_grant*`` from 62.4 to 40.5 ps. The
figure of an output group is the late clock arrival at the reference
register plus the 8 ps of hold uncertainty, less the earliest data that the
top's capturing registers accept. The figures at SS are larger for every
group, and both modes give the same figures, so FF in either mode sets them.

The margin is 15 ps. The four copies of release 1.1 differ by up to
12.2 ps on the tightest group (``arr_addr*``, 38.9 to 51.1 ps), and that
spread is taken as what a new placement of the top's launching registers
and their wires can move. The figures also leave out the reconvergence
credit that the partition's own timing gives toward its reference register
and the driving cell of about 0.7 ps on every input, which take the rest.
The margin decides only which level builds the delay if the new top is
faster than release 1.1's. The partition's timing views carry the hold
requirement at each pin that the raised minimum leaves, the top's hold
repair meets it, and flat hold through the hierarchy at SS and FF in both
modes on every copy proves the pair.

.. list-table:: Boundary minimums of release 1.2
   :header-rows: 1

   * - Ports
     - Earliest at FF
     - Minimum delay
   * - ``arr_valid*``
     - 45.2 ps
     - input 30 ps
   * - ``arr_addr*``
     - 38.9 ps
     - input 23 ps
   * - ``arr_slot*``
     - 43.3 ps
     - input 28 ps
   * - ``arr_end*``
     - 44.4 ps
     - input 29 ps
   * - ``ret_grant*``
     - 40.5 ps
     - input 25 ps
   * - ``ret_pri*``
     - 56.2 ps
     - input 41 ps
   * - ``cfg_*``
     - 130.2 ps
     - input 115 ps
   * - ``core_rst_n``
     - 61.5 ps
     - input 46 ps
   * - ``ret_valid*``
     - 54.6 ps
     - output 39 ps
   * - ``ret_slot*``
     - 35.0 ps
     - output 20 ps
   * - ``ret_data*``
     - 38.4 ps
     - output 23 ps
   * - ``arr_credit*``
     - 18.9 ps
     - output 3 ps
   * - ``evt_*``
     - 93.8 ps
     - output 78 ps
   * - ``req_*``, ``rsp_*``, ``scan_*``
     - faces the outside
     - 0

A positive minimum output delay says that the top's path from the pin to
its capturing register takes at least that long, so the partition may
launch that much earlier than the mean clock arrival plus the hold
uncertainty. ``make added-cells`` measured the figures (run record *Cells
that the layouts of release 1.1 add*, and ``ANALYSIS_RELEASE=1.2`` on release
1.2).

Grant loop across the partition edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grant loop is two cycles of flip-flop to flip-flop paths, and each
crosses the partition edge once.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Path
     - Budget
   * - *t*
     - The partition's presentation register drives ``ret_*``. At the top the
       element crosses the band to the arbiter, which gives each bank to one
       lane, and the crossbar steers it into the bank-write registers. The
       grant is registered at the same edge.
     - 510 ps in the partition, 700 ps at the top
   * - *t* + 1
     - The registered grant drives ``ret_grant``. Inside the partition,
       without a flip-flop, it removes the granted element from the lane's
       choice of the next element, which is loaded into the presentation
       register at the end of the cycle.
     - 450 ps at the top, 1,250 − 450 − 40 = 760 ps less setup in the
       partition

At the first placement of the top, the path into ``u_chan0/ret_grant`` has
the least slack, because it runs from the arbiter in the east half of the
band to the westmost partition. ``req_ready`` is the other unregistered
input. It arrives 530 ps after the clock and drives only the load enables of
the request port register and its spare.

Model checking
--------------

The ordering rules of the window, the outstanding table and the response
credits are model-checked at the smallest size at which requests collide. The
models, what they leave out and what they found are described with the
models themselves, and each counterexample is a testbench case.
