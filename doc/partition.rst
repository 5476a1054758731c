Channel partition
=================

The channel partition ``gcu_chan`` serves one memory channel of the GCU. It
takes up to two elements a cycle from the top, merges the elements of one
64-byte block into one request, sends the requests on the channel, and
returns the elements of each response to the top on two return lanes. Its
ports are listed in the table "Partition ports" of the Loire-GCU interface,
and this page describes what lies behind them.

The partition contains four units and four register-file macros.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - Element queue
     - ``chan_eq``
     - Holds arrivals in one 128 x 64 register file per arrival lane and
       hands the window up to two elements a cycle, in arrival order.
   * - Merge window
     - ``chan_window``
     - Folds the elements of one block into one entry and closes entries.
   * - Request stage
     - ``chan_req``
     - Gives each closed entry a request ID, writes its slot list into the
       outstanding table and sends the request.
   * - Response stage
     - ``chan_rsp``, ``chan_ret``
     - Buffers responses, reads their slot lists back and splits each block
       into its elements, which two return lanes present to the top.

The outstanding table is two 64 x 64 register files (``u_table0`` and
``u_table1``) addressed by request ID. They are instantiated in ``gcu_chan``
between the request and response stages.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Legal values
     - Meaning
   * - ``WINDOW_DEPTH``
     - 12
     - 12 to 24
     - merge-window entries
   * - ``RSP_DEPTH``
     - 8
     - 2 or more
     - response-buffer entries, equal to the fabric's credits

The other sizes are fixed by the interface or derived below: 128 words per
queue (the top's arrival credits), 64 request IDs (``req_id`` is 6 bits),
8 slots per window entry, and 8 return-buffer entries per return lane
(``RETURN_DEPTH`` in ``chan_rsp``).

Reset and clocking
------------------

Every flip-flop runs on ``core_clk``. The synchronous reset ``core_rst_n`` is
registered once more in ``gcu_chan`` and then reaches every unit. Control
registers (valid bits, pointers, counts, the ID free list) are reset. Data
registers are not, and their contents are never used without a valid bit.
The ID free list, for example, decodes a released ID only under the
response's valid bit, so an unknown ID on an idle port leaves it known.

The internal reset is one cycle behind the pin. The outputs ``req_valid``,
``rsp_credit``, ``arr_credit``, ``ret_valid`` and ``evt_*`` are low after the
second rising edge at which ``core_rst_n`` is low. After ``core_rst_n``
rises, an arrival or a response in the first cycle in which the pin is high
is ignored, because the port registers are still held in reset. One in the
following cycle is taken.

Clock gates (``gcu_icg``, with ``scan_en`` on the test enable) gate the
following registers.

.. list-table::
   :header-rows: 1

   * - Registers
     - Gates
     - Enabled when
   * - Queue head registers
     - 1
     - an element moves into position 0
   * - Window entry address and slots
     - ``WINDOW_DEPTH``
     - an arrival allocates or joins the entry
   * - Picked entry in the request stage
     - 1
     - an entry is picked
   * - Response-buffer data
     - ``RSP_DEPTH``
     - a response is written into the entry
   * - Response-buffer slot list
     - ``RSP_DEPTH``
     - the slot list is written into the entry
   * - Return-buffer entries
     - 8 per lane
     - an element is written into the entry
   * - Return data register
     - 1 per lane
     - an element is presented

The scan outputs are tied low, and the chains are stitched in the layout.

The assertions of the partition are disabled while the internal reset is
low and until it has been low at one clock edge. Before that edge the state
is whatever the flip-flops started with, and in the first cycles after a
random start the reset has not yet passed the top's synchronizer and the
two reset registers. The flag that records the edge starts at 0 in
simulation and has no load in the netlist.

Pipeline
--------

The table follows one element that arrives in cycle 0 and carries a
block-end mark, with an empty queue, a free request register and
``req_ready`` high. Its response arrives in cycle *a*, at the earliest
one cycle after the transfer.

.. list-table::
   :header-rows: 1

   * - Cycle
     - What happens
   * - 0
     - The element is on ``arr_*`` and is captured in the arrival port
       register.
   * - 1
     - It is written into its lane's queue.
   * - 2
     - The queue is read, because the word is now stored and the macro
       output is free.
   * - 3
     - The word is on the macro output and moves into the queue's head
       registers. ``arr_credit`` is high for the word read in cycle 2.
   * - 4
     - The window compares the element with every open entry, allocates an
       entry and closes it because of the block-end mark.
   * - 5
     - The request stage picks the closed entry and takes an ID.
   * - 6
     - The row is written into the outstanding table and the request moves
       into the port register.
   * - 7
     - ``req_valid`` is high. The request is transferred.
   * - *a*
     - The response is on ``rsp_*`` and is captured in the response port
       register.
   * - *a* + 1
     - The data are written into the response buffer, the table row is read
       and the ID returns to the free list. ``evt_rsp`` is high.
   * - *a* + 2
     - The slot list is written into the response-buffer entry.
   * - *a* + 3
     - The return lane of the element's bank takes the element from the
       entry. The other lane passes the entry in the same cycle and can
       take from the next entry.
   * - *a* + 4
     - The element's word is selected from the block and written into the
       return buffer. The response entry is freed.
   * - *a* + 5
     - ``rsp_credit`` is high. The return lane selects the element.
   * - *a* + 6
     - ``ret_valid`` is high with the element.
   * - *a* + 7
     - ``ret_grant`` answers the presentation.

An element that does not close its entry waits in the window until a later
element closes it, until the entry is full, until the merge reach runs out,
or until the entry is closed to make room. A block with several elements for
one lane takes one more cycle per element on that lane, so its entry is freed
one cycle after its last element moves on. In the return buffer an element
can wait up to three more cycles until its bank pair holds the priority
(see Return lanes).

Element queue
-------------

Each arrival lane has its own queue, because each lane can deliver an
element every cycle. A queue word holds address bits 47:3 on bits 44:0,
the slot on bits 53:45 and the block-end mark on bit 54. The top sends an
arrival only with one of its 128 credits per lane, so a queue never holds
more than 128 words. The pointers are 8 bits wide, so a full queue and an
empty one differ.

A word can be read in the cycle after its write, because the read pointer
is compared with the write pointer register. A read therefore never meets
the write of its own address. When the queue has wrapped, the word being
written lies one address behind the oldest word.

The macro output register is the only buffer between the queue and the
window. It holds its word until the word moves into the head registers, and
the queue reads again only in a cycle in which the output is empty or its
word moves on. The window's back-pressure therefore costs no extra
registers and no words are lost. One ``arr_credit`` pulse follows each read.

The top sends the elements of the channel alternately on lanes 0 and 1,
starting on lane 0. The queue keeps the lane whose turn it is and takes the
element of that lane first. If the lane whose turn it is has no word, the
queue waits, even if the other lane has one. When both lanes have words,
both move, the one of the turn lane into position 0 (the older).

Merge window
------------

Each entry holds a block address (address bits 47:6), up to eight slots of
12 bits (the word index, address bits 5:3, and the 9-bit reorder slot), a
thermometer code of the used slots, an age and its state.

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
   * - free
     - not valid, no used slots
   * - open
     - valid, arrivals can join it
   * - closed
     - valid, waiting for the request stage

Every cycle the two arrivals in the head registers are compared with the
address of every open entry and with each other. An arrival that hits an
open entry is appended at the entry's first unused slot. An arrival that
misses allocates a free entry: arrival 0 takes the lowest free entry and
arrival 1 the highest, so both choices are made at once without an adder.
A pair is taken only when there are as many free entries as arrivals,
whether or not they hit. The queue's read enable then depends only on the
entries' valid bits and not on the compare, which keeps the compare off the
queue's timing path.

An entry closes at the clock edge at which any of these holds:

* it holds eight slots
* an arrival with a block-end mark joins or allocates it
* it holds one slot, no arrival joins it, and an arrival with a block-end
  mark is taken into another entry
* it has been open for ``cfg_reach`` cycles (0 acts as 1), whatever
  operation its elements belong to
* it is the oldest open entry, an arrival is waiting, and fewer than four
  entries are free or closed (an eviction, counted by ``evt_evict``)
* ``cfg_merge_off`` is high and an arrival allocates it

The third rule keeps the requests of lone elements in arrival order. The
last element of an indexed operation carries the block-end mark and closes
its entry at once, while the lone elements before it wait for the merge
reach or for an eviction. Without the rule it is requested ahead of them,
and at one request a cycle each of them moves one cycle later, which delays
a reorder-buffer row by a cycle at every operation of a scattered gather.
Entries that several elements joined keep their reach.

The age counts cycles from allocation, so with a reach of *r* an entry
allocated at the end of cycle *t* can be joined up to cycle *t* + *r* and is
closed at the end of that cycle. A new ``cfg_reach`` applies to every open
entry one cycle after it appears on the port. With ``cfg_merge_off`` high no
compare hits, and each arrival allocates its own entry and closes it at
once.

Evictions close at most one entry a cycle. The window closes entries before
it is full because a pair of arrivals needs two free entries, and a freed
entry reaches the free state only two cycles after it closes. With four
entries kept free or closed, scattered arrivals keep one allocation a cycle
going, which the request rate of one a cycle can drain.

An age order is kept as a matrix of "older than" bits between every two
entries, set when an entry is allocated. The oldest open entry is the one
evicted, and the oldest closed entry is the one handed to the request stage.

Two arrivals on one block
~~~~~~~~~~~~~~~~~~~~~~~~~

Arrival 0 is always handled first. The pair compare decides where
arrival 1 goes when both name the same block.

.. list-table::
   :header-rows: 1

   * - Case
     - Arrival 0
     - Arrival 1
   * - Open entry with 6 or fewer slots
     - joins it
     - joins it at the next slot
   * - Open entry with 7 slots
     - takes the last slot, and the entry closes
     - allocates a new entry
   * - No open entry
     - allocates a new entry
     - joins that new entry

No entry ever holds more than eight slots. The window asserts this for
every entry in every cycle.

An arrival on a closing entry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An entry that closes in a cycle is still open during that cycle. An arrival
that hits it joins it if it has a free slot, and the entry closes with the
arrival in it. The request stage takes only entries that were closed before
the cycle began, so every element that joins an entry is in its request. An
arrival never joins a closed entry. If an entry of its block is closed and
no open entry of that block exists, the arrival allocates a new entry, and
the block is requested again.

Request stage
-------------

In each cycle the request stage takes the oldest closed entry if an ID is
free and it has room. Room means that the picked-entry register is empty or
can move on in the same cycle. The picked entry moves on when the spare
register is empty. The word mask is formed from the picked entry: slot *k*
with word index *w* sets mask bits 2\ *w* and 2\ *w* + 1. The request then
enters the port register, or the spare register when the port register
holds a request that was not transferred. ``req_ready`` drives only the
load of these two registers. The fixed valid/ready rule of the port leaves
no other choice, and this makes ``req_ready`` the second input, beside
``ret_grant``, that reaches logic before a flip-flop.

IDs come from a 64-bit free list, lowest free ID first. The slot list of
the request is written into the outstanding table at the ID, in the cycle
in which the request moves into the port or spare register.

.. list-table:: Outstanding table row (table 0 holds slots 0 to 3, table 1 slots 4 to 7)
   :header-rows: 1

   * - Bits
     - Content
   * - 13\ *k* + 12
     - slot *k* used
   * - 13\ *k* + 11 : 13\ *k* + 9
     - word index of slot *k*
   * - 13\ *k* + 8 : 13\ *k*
     - reorder slot of slot *k*
   * - 63:52
     - zero

``evt_req`` is high in the cycle after each transfer.

Read after write on the outstanding table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Let the row of ID *i* be written at the edge that ends cycle *p*. The
request is in the port register from cycle *p* + 1 at the earliest, so its
transfer is in a cycle *T* of at least *p* + 1. The fabric answers in cycle
*T* + 1 at the earliest, the response port register captures it, and the
row is read at the edge that ends cycle *T* + 2. The write therefore
precedes the read by at least three clock edges, even at the fabric's
shortest round trip of one cycle.

A read and a write of the same address in one cycle cannot occur either.
The read address is the ID of a response, which is outstanding, and the
write address is the ID of a request that has not yet been sent, which is
not. The partition asserts this, and the element queue asserts the same
for its own reads and writes.

ID release
~~~~~~~~~~

An ID returns to the free list at the edge at which its row is read, cycle
*a* + 1 of the pipeline table, which is the earliest point at which the row
is certain to have been read. The ID can be picked again in cycle *a* + 2,
and its new row is written at the end of cycle *a* + 3 at the earliest, two
edges after the read. The old row has been copied into the response buffer
by then.

Response stage
--------------

A response is captured in the response port register and written into the
response buffer in the next cycle, at the entry after the last one written.
At the same edge its table row is read, and one cycle later the row is
written into the same entry as its slot list.

The fabric starts with ``RSP_DEPTH`` credits and each buffer entry stands for
one, so a response always finds a free entry. The partition asserts this.
An entry is freed, and ``rsp_credit`` is high one cycle later, once both
return lanes have moved all of its elements into their return buffers. It is
not held until the elements are granted.

The splitter has one walker per return lane. Lane 0 takes the elements of
even banks and lane 1 those of odd banks (the bank is slot bits 2:0). Each
walker stays on one buffer entry and takes one of its own elements a cycle
while its return buffer has room. It takes first the element whose bank
pair will hold the priority when the element can first be presented, three
cycles later, which is the pair that ``ret_pri`` names plus one. If its
entry has no such element, it takes that element from the following entry,
once that entry has its slot list, and otherwise the lowest slot of its own
entry. At unit stride this hands each lane the pairs in the order of the
rotation, also where a block is split into two responses at an operation
boundary. It moves on to the next entry in the cycle in which it takes the
last element of its own, and passes the following entry in the same cycle if
every element of that entry's lane has already been taken. It never takes
from the following entry in a cycle in which it leaves its own, so the record
of what it took there is carried over whole. Release 1.0 takes from its own
entry only (see the specification, section Fabric round trip, for what that
costs off a block). In the next cycle the element's 64-bit word
is selected from the block and written into the return buffer. Entries are
freed in the order in which they were written, one a cycle.

An entry that holds none of a lane's elements costs that lane no cycle. When
the slot list is written, the entry also records for each lane whether the
list has an element of it. A walker that stands on an entry with none passes
it and works on the following entry in the same cycle, if that entry has its
slot list. The flags come from registers, so the walker's entry select does
not wait for the compare of a slot list. Without this, the one-element
response of a partial block leaves the other lane with nothing for a cycle,
which at 8 elements a cycle is a cycle lost in writeback.

A one-element response frees its entry four cycles after it reaches the
port, and ``rsp_credit`` follows in the fifth. If the fabric registers the
credit and sends again in the next cycle, a credit goes round in six cycles,
so eight entries sustain one response a cycle with two to spare. A block of
eight elements occupies the lanes for four cycles, which matches the two
elements a cycle that the lanes can return.

Return lanes
~~~~~~~~~~~~

Each return lane has eight buffer entries and a presentation register that
drives ``ret_valid``, ``ret_slot`` and ``ret_data``. In every cycle the lane
chooses the element to present in the next cycle from its valid entries,
leaving out two:

* the element presented in this cycle, whose grant is not yet known
* the element presented in the previous cycle, if ``ret_grant`` accepts it
  in this cycle

An element accepted by ``ret_grant`` leaves the buffer at the end of that
cycle and is never presented again. A refused element stays, and an element
is never presented in two consecutive cycles. A refused element can be
presented again two cycles after its refused presentation only when its
bank pair holds the priority for that presentation. Otherwise it waits at
least one more cycle and is ranked with the other waiting elements, because
a lone element presented every other cycle keeps the parity of its first
presentation and can miss every turn of its pair. ``ret_grant`` reaches the choice
directly, without a flip-flop, so the grant loop stays two cycles long. The
lane forms the choice twice from registers, once with and once without the
element presented in the previous cycle, and the grant only selects one of
the two. ``ret_pri`` is registered at the port, which is why it names the
pair for the presentation two cycles after it is seen.

In turn mode the lane also leaves out a lone element of the pair whose turn
comes in the cycle after the presentation, and presents it in that turn.
Lone means that the lane holds no other element of that pair. Presented in
the cycle before its turn, such an element meets the owner of its pair and
is refused, and it then misses its own turn as well, because it cannot be
presented in the next cycle. The lane enters turn mode when a presentation
in its pair's turn is granted or a presentation in the cycle before its
pair's turn is refused. It leaves turn mode when a presentation out of its
pair's turn is granted, when it has held no element for two cycles in a
row, and when it holds no element and its last presentation in the cycle
before its pair's turn was granted. Such a presentation comes last in the
order of its pair's banks, so its answer tells whether the other
partitions present that pair. At a round trip of 41 cycles stride 24
empties a lane for one cycle between operations while the other partitions
go on presenting, and a lane that left turn mode there would present the
next operation's first lone element in the cycle before its turn. Beyond
the longest round trips the generator stalls for reorder-buffer rows; in
a trace of stride 24 at 44 cycles all eight lanes then pause in the same
cycle, and a lane that kept turn mode held back an element that no other
partition presented. Stride 24 at 44 cycles reads 7.111 elements a cycle on
a lane that keeps turn mode through any single empty cycle and 7.393 on
this rule. Out of turn mode the partitions
present shifted pairs that do not meet, as stride 24 does at 40 bytes past
a block, and the lane presents the element, since a cycle held back there
leaves the lane one element behind for the rest of the stream.

An element refused in the cycle before its pair's turn is marked, and a
marked element is left out of that cycle in every later turn of its pair,
in turn mode or out of it, alone or not, until it is granted. A grant out
of turn to another element of the lane can end turn mode between two turns
of the marked element's pair, so the mode alone does not keep it from
meeting the owner of its pair again. Each lane keeps five flip-flops for
the mode, the kind of the last presentation, an empty lane in the last
cycle and the answer to the last presentation in the cycle before a turn,
and one mark an entry, cleared when the entry is written. The next
values are formed for both answers of the grant, so the grant still selects
between two choices only.

The remaining elements are ranked by their bank pair (slot bits 2:1)
against the pair *p* that ``ret_pri`` named for the presentation.

.. list-table::
   :header-rows: 1

   * - Rank
     - Bank pair
   * - 1
     - *p*, the priority pair
   * - 2
     - *p* xor 3, the mirror pair
   * - 3
     - *p* xor 1
   * - 4
     - *p* xor 2

The lane presents the oldest element of the best rank that has one. The
age is kept as a matrix of "older than" bits between the entries, and a
written entry becomes younger than every other. Age order keeps a refused
element from being overtaken by newer elements of its pair, which would
hold the head row of the reorder buffer.

The mirror pair answers the case in which a lane holds nothing in its
priority pair. At 8 elements a cycle every bank must be written in every
cycle, so the four partitions must then present four different pairs. The
top rotates the pairs so that in a cycle with rotation *t*, partition *n*
holds pair (*n* + *t*) mod 4 (*GCU top level*, section Reorder buffer). A
stride of 16 bytes at a base 8 bytes past a 256-byte boundary puts four
consecutive elements in each block, so the even blocks hold banks 0 to 3
and the odd ones banks 4 to 7. The channel is address bits 7:6, so the
even blocks go to channels 0 and 2 and the odd blocks to channels 1 and 3.
Channels 0 and 2 then hold only pairs 0 and 1, and channels 1 and 3 only
pairs 2 and 3, at every base of this form and across 16 KB boundaries. In
every cycle one partition of each group holds its priority pair and the
other does not. In the cycle with *t* = 2, for example, partitions 0 to 3 hold
the priority on pairs 2, 3, 0 and 1. Partition 2 presents pair 0 and
partition 1 presents pair 3. Partition 0 holds only pairs 0 and 1, and the
only free pair of these is 1. Partition 3 holds only pairs 2 and 3, and the
only free one is 2. Both are the mirror of their own priority pair
(2 xor 3 = 1, 1 xor 3 = 2). In general the owner of the mirror pair is an
odd number of partitions away and lies in the other group, so it holds
nothing in that pair either, and the two partitions swap onto each other's
pair. Pair *p* xor 2 would meet the priority presentation of the other
partition of the group, so it ranks last. At 40 bytes past a block the
blocks hold banks 6, 7, 0 and 1 or banks 2 to 5, so a lane that lacks its
priority pair holds *p* xor 1 and *p* xor 2 but not the mirror, and only
*p* xor 1 is free. With the two ranked alike, the older element won and
the lane presented *p* xor 2 about half the time, two elements were
refused, and stride 16 there ran at 6.53 elements a cycle (run record
*Strides 16 and 24 at 40 bytes past a block*). At a stride of 32 bytes every block holds one pair
and the four channels hold four different pairs, so any order works there,
and at unit stride and a stride of 24 bytes every lane receives every pair
once in four cycles and presents its priority pair.

The lane asks the splitter for an element only if a buffer entry will be
free for it, counting the element already on its way and not counting
entries freed in the same cycle. An element written at the end of cycle *c*
is presented in cycle *c* + 2 at the earliest and leaves at the end of
cycle *c* + 3. At one element a cycle three entries are in the presentation
loop, one is being written and one must be free for the next request, so
five entries sustain one element a cycle. When every lane presents its
priority pair, an element waits until its pair comes round, up to three
more cycles, which takes three more entries. With six entries the lanes of
the merged strides fall out of step with the rotation and refuse each
other.

Throughput
----------

The workload run of the project testbench measures sustained rates at
``wb_*`` with a fabric of fixed latency (24 cycles), as the specification
defines them (Sustained rate). With the channel at address bits 7:6 every
unit-stride and merged-stride stream reaches 8.00, whether its bases are
consecutive, repeated inside a 16 KB region or straddle a boundary, and
the scattered gathers reach 4.00. The table compares the folded hash of
the first revision (bench of commit 778a14c) with the block interleave
(commit bc94f2d).

.. list-table:: Sustained elements per cycle in the workload run
   :header-rows: 1

   * - Figure
     - Goal
     - Folded hash
     - Block interleave
   * - ``unit_stride_epc``
     - 8.0
     - 7.11
     - 8.00
   * - ``merged_stride_epc``
     - 8.0
     - 7.11
     - 8.00
   * - ``scattered_epc``
     - 4.0
     - 4.00
     - 4.00
   * - ``unit_stride_consecutive_epc``
     -
     - 7.97
     - 8.00
   * - ``stride_16_consecutive_epc``
     -
     - 7.98
     - 8.00
   * - ``stride_24_consecutive_epc``
     -
     - 7.88
     - 8.00
   * - ``stride_32_consecutive_epc``
     -
     - 8.00
     - 8.00

The goal figures of the folded hash fall on the straddling streams (see the
specification, Channel hash). Its consecutive-base losses had two causes.
At unit stride a boundary could bring two rows to one channel a cycle
apart, and the generator stalled for steering room (specification,
Steering buffers). At strides of 16 and 24 bytes the losses came from the
return arbitration. A 16 KB boundary changed the fold's constant and moved
the blocks after it, with their bank pairs, onto other partitions. For
some cycles a return lane then held elements of the old and the new pairs,
two partitions presented the same pair, and the lanes refused each other.
Every refused presentation is a bank write lost at 8 elements a cycle, and
the refused element of the head row waits two to four cycles for its pair.
The trace is in the run record *Boundary loss at 16 KB crossings*. With the
block interleave a boundary changes no channel and no lane's pairs, so the
loss no longer arises and the return path is unchanged.

The return path reached these figures through four changes of the first
pass (age order, the mirror pair, eight return-buffer entries and the split
order), and the window through closing lone entries on a block-end mark.
Before them the workload run read 6.89, 5.61 and 3.99 for the three goal
figures, measured then between 10% and 90% of each stream's elements.

A stride of 32 bytes reaches 8.0 under both hashes, because each row covers
one aligned 256-byte region, its four blocks always go to four different
channels and each channel holds one bank pair.

A unit-stride operation whose base is 8 bytes past a block covers 33
blocks. Its last block holds one element and its first holds seven, so one
channel receives a one-element response in every operation. Before the
walker passed such an entry in the same cycle, the lane without an element
in it spent a cycle there and missed a presentation, which cost one cycle
in every operation (256/33 = 7.76 elements a cycle). The workload run has
no such stream, so these figures come from a copy of the bench with two
added, the workload run at 24 and at 37 cycles, before (RTL of commit
82b4cad) and after the change (commit a95aaed).

.. list-table:: Sustained elements per cycle, non-aligned unit stride
   :header-rows: 1

   * - Stream
     - 24 cycles, before
     - 24 cycles, after
     - 37 cycles, before
     - 37 cycles, after
   * - consecutive bases from 0x0100_0048
     - 7.76
     - 8.00
     - 7.53
     - 7.53
   * - repeated base 0x0200_0048
     - 7.76
     - 8.00
     - 7.53
     - 7.53

At 37 cycles the generator waits for free ROB rows (60 stalled cycles in
the 32-operation run). A row that spans two blocks completes only when
both have returned, and the ROB limit of this stream lies below the 37
cycles of the aligned one (specification, Fabric round trip). The workload
run of the project bench on commit a95aaed reads 8.00 on every unit-stride
and merged-stride stream and 4.00 on both scattered gathers, as before, and
passed its 11 runs. On the copy of the bench the new-block gather read 3.99
(1,080 and 2,106 cycles, against 1,081 and 2,105 before). Its one extra
refused presentation comes in the last ten cycles of the longer run, while
the ROB drains, and no refusal occurs before that.

The bench of commit 09a5d71 adds streams off a block to the workload run.
With it merged (commit e629795) the whole simulation passed its 11 runs.
The table compares its figures on the RTL of commit 82b4cad, as that
bench's own record gives them, with the run on commit e629795.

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

The change also recovers stride 24 at a repeated base 40 bytes past a
block. Stride 16 at 40 bytes past a block is unchanged at 6.53, with 193
cycles of ROB stalls in 32 operations, and keeps ``merged_stride_epc``
below its goal. Its cause lies elsewhere and was not traced.
``scattered_repeated_epc`` reads 3.99 (1,080 and 2,106 cycles), below the
goal of 4.0, and ``scattered_new_epc`` 4.01, which moves with the phase in
which the stream starts.

Storage
-------

The flip-flop counts below are taken from the RTL at the default
parameters, before scan insertion.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flip-flops
     - Main contents
   * - ``chan_eq``
     - 261
     - arrival port registers, head registers, pointers
   * - ``chan_window``
     - 1,988
     - 12 entries of 154 bits, age matrix of 132 bits
   * - ``chan_req``
     - 348
     - picked entry, spare and port registers, ID free list
   * - ``chan_rsp`` without the return lanes
     - 5,595
     - response port register (519 bits), 8 entries of 618 bits
   * - ``chan_ret``, each of two
     - 702
     - 8 entries of 72 bits, age matrix of 28 bits, presentation register
   * - ``gcu_chan``
     - 1
     - reset register

The response buffer holds about half of the partition's flip-flops, because
each entry carries a whole 512-bit block until its elements have moved on.
