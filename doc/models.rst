Protocol models
===============

The ordering and replay rules of the GCU's memory protocol are checked in
two small Murphi models. The message model follows every element of an
operation through the arrival lanes, the merge window, the request ID, the
fabric, the response buffer, the return lanes and the reorder buffer, and
treats each step as one atomic message. The pipeline model follows the
partition cycle by cycle with all of its tables, and uses only the stalls
and bypasses that the "Loire-GCU interface" and the "Loire-GCU
architecture" state. Both run at the smallest sizes at which requests
collide, and a model run finishes in under five minutes.

You run both models with::

    make model

The target installs the Debian package ``rumur`` when the machine lacks it,
generates each verifier into ``build/model/``, compiles it with
``cc -O2 -mcx16`` and runs it with two threads (``MODEL_THREADS``). A model
that finds an error, leaves a cover unreached, or runs past 300 s fails the
target. The models are not part of CI.

You check that the models can fail with::

    make model-variants

Each variant sets one or two constants of a model to a design that breaks a
rule, and the target passes only when the model reports the expected error
(or, for the variants that check a relaxed design, no error). The variants
are listed in ``model/variants.txt`` and the runs leave their logs and
counterexample traces in ``build/model/variants/``.

Message model
-------------

``model/gcu_messages.m`` models one partition and the top's side of it.
Two operations are accepted, strided or indexed, with four elements between
them. Every element gets an address (one of two blocks, one of two words)
and a reorder slot when it is sent. The top sends the elements alternately
on the two arrival lanes and spends one lane credit for each. The partition
takes them in lane order, merges them into window entries and gives every
closed entry a request ID and a table row. The fabric answers the
outstanding requests in any order, one response credit each. The response
buffer reads the table row, the splitter moves the elements into the return
lanes, and the freed entry returns its credit. A presented element is
granted or refused, and a refused one is presented again. Each lane waits
for the answer before it presents again, because the two presentations in
flight of the grant loop belong to the pipeline model. Writeback takes the
head row of the reorder buffer once it is complete.

Every rule that receives a message checks that its state expects it. An
arrival credit returned to a full counter, a response for an ID that is not
outstanding, a response with no free buffer entry, a response credit beyond
the buffer, and a grant for a slot that does not wait for an element are
errors. An entry closes in any step after it opens (the merge reach is not
counted here), when it is full, on a block-end mark, or when an arrival
finds every entry open and none of its block.

.. list-table:: Message model properties
   :header-rows: 1

   * - Property
     - Checked as
   * - Ownership
     - A table row is written only when its ID has no owner, an ID is never
       sent again before its response, and a reorder slot is given to a
       second element only after writeback.
   * - Data
     - Every element written back carries the word of its own address, taken
       from the block that its request named.
   * - Order
     - Writeback delivers the elements of each operation in element order,
       and the operations in the order in which they were accepted.
   * - Deadlock
     - No state is stuck before both operations are written back, and from
       every state both operations can still complete (a liveness
       property).

Pipeline model
--------------

``model/gcu_pipeline.m`` models the partition as one rule per
``core_clk`` cycle. The inputs of each cycle are free: how many elements the
top sends (up to two, one per lane, while it has lane credits),
``req_ready``, which outstanding ID the fabric answers (if it has a credit),
and ``ret_grant`` on each return lane that presented an element in the
cycle before. The stream of four elements is chosen at reset, with any
blocks among three and any block-end marks, so it covers strided and
indexed operations alike.

Every table of the partition is a register of the model:

* both element queues and the two arrival registers that the window reads
* the merge-window entries with their block, slots, 2-bit age and state
* the request register, the ID free list and the outstanding table, with a
  written flag for the read-after-write check
* the fabric's outstanding IDs and its response credits
* the response capture register, the response buffer and the credit
  register behind ``rsp_credit``
* the return buffers with their presentation flags, and the reorder
  buffer's arrival bits

.. list-table:: Pipeline timing in the model
   :header-rows: 1

   * - Step
     - Cycle
   * - Element on ``arr_*``, written into its lane's queue
     - *t*
   * - Queue read into the arrival registers, ``arr_credit`` set
     - *t* + 1 or later
   * - Window compare, append or allocate, close
     - next cycle or later
   * - Request register loaded, ID taken, table row written (*L*)
     - a cycle after the entry closed, or later
   * - Transfer (*T*)
     - *L* + 1 or later
   * - Response on ``rsp_*``
     - *T* + 1 or later
   * - Table read, response buffered (*R*)
     - one cycle after the response
   * - Elements move into the return buffers, one per lane and cycle
     - *R* + 1 or later
   * - ``rsp_credit`` high
     - one cycle after the last element of the entry moved
   * - Presentation, ``ret_grant``
     - a presentation in cycle *p* is answered in cycle *p* + 1

The earliest table read is therefore three cycles after the row was written.

.. list-table:: Pipeline model properties
   :header-rows: 1

   * - Property
     - Checked as
   * - Entry size
     - No window entry ever holds more slots than it has (asserted at every
       append and as an invariant).
   * - No element lost or duplicated
     - In every state every element that was sent is in exactly one place:
       a queue, an arrival register, a window entry, the write pipe, the
       table row of an ID that waits for its response, a response-buffer
       entry, a return buffer, or the reorder buffer. A second grant of one
       element is an error.
   * - Table read after write
     - A table read finds the row written in an earlier cycle, and no
       cycle reads and writes the same row.
   * - Credits
     - Fabric credits, the credit in flight, the captured response and the
       occupied buffer entries never add up to more than the buffer.
   * - Deadlock
     - Once every element is back, the model starts the same stream again,
       so a state that no input can change is a deadlock. From every state
       every element can still come back (a liveness property).

Covers make each run prove that it reached the collisions it is meant to
check: two arrivals meeting an entry with one free slot, an arrival meeting
an entry that closes by age in the same cycle, an arrival that finds every
entry open and none of its block, every ID outstanding, a full response
buffer, and two elements of one lane waiting for their grants.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Quantity
     - Design
     - Message model
     - Pipeline model
   * - Elements in the run
     - 512 in flight
     - 4, in 2 operations
     - 4
   * - Blocks, words per block
     - any, 8
     - 2, 2
     - 3, not modelled
   * - Arrival credits per lane
     - 128
     - 2
     - 2
   * - Window entries, slots per entry
     - 16, 8
     - 2, 2
     - 2, 2
   * - Merge reach, age bits
     - ``cfg_reach``, 6
     - any time after opening
     - 2 cycles, 2
   * - Request IDs
     - 64
     - 2
     - 2
   * - Response credits and buffer entries
     - 8
     - 2
     - 2
   * - Return buffer per lane
     - 6
     - 2
     - 2
   * - Reorder rows, elements per row
     - 64, 8
     - 2, 2
     - not modelled

Blocks and words that no element in flight uses are interchangeable, so the
message model offers only the lowest unused one, and the pipeline model
names blocks in the order of their first use. Both reductions keep every
distinct run.

Results
-------

Both models were run with ``make model`` on two threads. The covers of
both runs were all reached.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``gcu_messages``
     - 484,816
     - 1,487,341
     - 15.4 s
     - no error
   * - ``gcu_pipeline``
     - 469,020
     - 1,058,682
     - 34.8 s
     - no error
   * - ``gcu_pipeline``, three elements on return lane 0
     - 480,436
     - 1,063,050
     - 67 s (four threads)
     - no error

The first two rows are from the runs that settled release 1.0. The third
checks the walker of release 1.1, which may take from the entry after the
head while the head still holds an element of its lane (a free choice in the
model, where the design makes it by the rotation). With the return lanes
alternating, as in the first run, no stream of four elements lets both
entries hold an element of one lane. The run with the 1.1 walker and
alternating lanes gave the same 469,020 states, and the cover "a walker can
take from the entry after the head" failed as not hit. The constant
``RETURN_LANE_MAP`` = 1 puts three of the four elements on lane 0, and that
run reaches the cover 370 times and finds no error.

Most of the time goes into the liveness proof after the search. A larger
model (five elements in the message model) was tried and takes about three
times as long.

Broken variants
---------------

``make model-variants`` ran the 17 variants below and ended with
``variants: 17 passed, 0 failed``. A step is one rule of the message model
or one cycle of the pipeline model. With two threads the search order
varies, so a later run can report another counterexample of about the same
length. The ones below are from that run.

.. list-table::
   :header-rows: 1

   * - Variant
     - Change
     - Result
     - Counterexample
   * - ``id_free_at_response``
     - ID freed when its response arrives, before the table read
     - table row written while it has an owner, 10 steps
     - Marked elements of blocks A and B close entries 0 and 1. Entry 0
       gets ID 0, ID 0 is answered and freed, and entry 1 takes ID 0 before
       its row has been read.
   * - ``row_reuse_early``
     - generator ignores the busy reorder row
     - reorder slot given to a second element, 6 steps
     - Operation 0 (three elements) fills row 0 and the first slot of
       row 1. Operation 1 is given row 0 while operation 0 still holds it.
   * - ``in_order_responses``
     - response matched to the oldest request instead of its ID
     - element written back with another element's data, 15 steps
     - Requests with IDs 0 (block A, operation 0) and 1 (block B, an
       indexed operation 1) are sent. ID 1 is answered first, the row of
       ID 0 is taken for it, and the element of block A is written back
       with the data of block B.
   * - ``any_row_writeback``
     - writeback takes any complete row
     - writeback out of element order, 19 steps
     - Operation 0 (one element) holds row 0 and waits for ID 0.
       Operation 1 puts two elements of block A into row 1, their request
       (ID 1) is answered first, and row 1 is written back before row 0.
   * - ``no_age_close_indexed``
     - entries never close by age
     - deadlock, 26 steps
     - An indexed operation of three elements puts its second element
       alone into an entry of block B. No mark and no later arrival
       closes that entry, so the element is never requested.
   * - ``id_free_at_read_msg``
     - ID freed at the table read
     - no error, 1,547,546 states, 52.9 s
     -
   * - ``pair_overfill``
     - no free-slot count in the pair compare
     - merge window entry holds more slots than it has, 4 steps
     - Element 0 of block A allocates entry 0 in cycle 3. Elements 1 and 2
       of A arrive together in cycle 4, and both join entry 0, which had
       one free slot.
   * - ``join_closed_entry``
     - arrivals also join closed entries
     - every element sent is in exactly one place, 4 steps
     - Element 0 of block A (marked) closes entry 0 in cycle 3. In cycle 4
       the request register takes entry 0 and element 1 of A joins it, so
       element 1 is in no request.
   * - ``table_write_late``
     - table row written 3 cycles after the request register is loaded
     - outstanding table read before its row was written, 7 steps
     - The request is loaded in cycle 4 and transferred in cycle 5, the
       response comes in cycle 6, and the row is read in cycle 7, the
       cycle of its delayed write.
   * - ``table_write_margin``
     - table row written 2 cycles after the load
     - no error, 637,936 states, 55.0 s
     -
   * - ``credit_at_read``
     - ``rsp_credit`` at the table read, before the elements move on
     - response credits never exceed the buffer, 7 steps
     - The response captured in cycle 6 is buffered in cycle 7 with its
       credit already returned, so 2 credits and 1 occupied entry make 3.
   * - ``id_free_at_read``
     - ID freed at the table read
     - no error, 1,098,868 states, 102.8 s
     -
   * - ``id_free_bypass``
     - ID freed at the table read and offered again in the same cycle
     - outstanding table read and written in the same cycle, 7 steps
     - The response of ID 0 is read in cycle 7. The free list hands ID 0
       (the lowest) to the next request in that cycle, and its row is
       written at the same address.
   * - ``lane_drift``
     - lane 0's queue may be held back while lane 1 is read out of turn
     - no error, 1,446,389 states, 193.3 s
     -
   * - ``lane_drift_no_age``
     - as ``lane_drift``, and entries never close by age (strided streams)
     - deadlock, 12 steps
     - Four elements of block A, the last one marked, go out in pairs. In
       cycle 3 elements 0 and 1 fill entry 0 while lane 0 is held back and
       the marked element 3 is read ahead of element 2. Element 3 closes
       its own entry, and element 2 opens an entry in cycle 5 that no mark
       will close.
   * - ``strided_no_age``
     - entries never close by age (strided streams)
     - no error, 28,334 states, 1.8 s
     -
   * - ``window_reserve``
     - arrivals taken only into free entries, eviction while fewer than one
       entry is free or closed
     - no error, 451,041 states, 32.6 s
     -

What the models settle
----------------------

Each finding below is a rule that the specification must state and a
directed test that the testbench must run. The rules marked as stated are
already part of the "Channel partition" page.

.. list-table::
   :header-rows: 1

   * - Rule
     - Variant that breaks it
     - Directed test
   * - When two arrivals hit an entry with one free slot, the older arrival
       takes it and closes the entry, and the younger allocates a new one
       (stated).
     - ``pair_overfill``
     - Nine elements of one block, two per cycle, with the eighth and ninth
       in one cycle. Expect two requests, of eight elements and one.
   * - An arrival never joins a closed entry. An entry that closes by age in
       a cycle still takes an arrival that hits it, and the request stage
       takes only entries that were closed before the cycle (stated).
     - ``join_closed_entry``
     - Two one-element operations on one address in consecutive cycles.
       Expect two requests and both elements written back.
   * - The outstanding-table row is written no later than the cycle in
       which the request enters the port register. The earliest read is
       then three edges later, and a write that lags by three cycles is
       read stale (stated).
     - ``table_write_late``
     - A fabric model that answers in the cycle after each transfer, with
       IDs reused back to back.
   * - An ID freed at its table read is offered again from the next cycle
       on, never in the cycle of the read. Freeing it when the response
       arrives, before the read, is not allowed (stated, the ID can be
       picked from the cycle after the read).
     - ``id_free_bypass``, ``id_free_at_response``
     - Keep 63 IDs outstanding, answer one, and have a closed entry waiting
       in that cycle. Expect its request to carry the freed ID, with the
       earlier request's elements written back with their own data.
   * - ``rsp_credit`` returns a credit only after every element of the
       entry has moved into a return buffer, and the response buffer has
       exactly as many entries as the fabric's 8 credits (stated). The six
       to eight entries of "Loire-GCU architecture", section Data flow,
       must therefore be eight.
     - ``credit_at_read``
     - Refuse every grant until the return buffers are full, then let the
       fabric send on every credit. Expect no response without a credit
       and no buffer overflow (the partition's assertion).
   * - Responses are matched to their rows by ID, in any order.
     - ``in_order_responses``
     - A fabric model that answers two requests in the reverse order.
   * - The merge reach closes every open entry, whatever operation its
       elements belong to (stated). The architecture limits it to indexed
       operations, but the queue word carries no operation type.
     - ``no_age_close_indexed``, ``lane_drift_no_age``
     - An indexed operation of two elements in two blocks of one channel,
       then no traffic. Expect both written back within the reach plus the
       round trip.
   * - The queue takes the turn lane's word first, waits for it when it is
       empty, and the turn lane's element is arrival 0 of the pair compare
       (stated).
     - ``lane_drift_no_age``
     - With lane 1 as the turn lane, deliver two elements of one block in
       one cycle, the marked one on lane 0. Expect one request with both.
   * - A new operation starts only on a row that has been written back, and
       writeback takes the head row only.
     - ``row_reuse_early``, ``any_row_writeback``
     - An operation that wraps onto the row of an older one whose last
       response is held back by the fabric.

Two cases needed a closer look.

Elements after their block-end mark. When the lanes drift, a strided
block's element can arrive after the marked element of its block. It then
allocates an entry that no mark will close. With the merge reach on every
entry, ``lane_drift`` finds no lost element and no deadlock. The block is
requested twice and the late element waits for the reach. If only indexed
entries closed by age, ``lane_drift_no_age`` deadlocks. Without drift,
strided streams need no age closing at all (``strided_no_age``). The
in-order queue therefore makes drift impossible, and the reach on every
entry makes it harmless.

Freeing an ID at the table read. ``id_free_at_read`` and
``id_free_at_read_msg`` find no error. The row has been copied into the
response buffer by the time the ID can be picked again, and the interface
allows an ID to be reused once its response has arrived. The only hazard is
a free list that hands out an ID in the cycle in which it is freed
(``id_free_bypass``). Freeing an ID when its response arrives, before its
row is read, lets the next request overwrite the row
(``id_free_at_response``).

The writer of the models had to settle these points, which the interface
and the architecture leave open:

* "Arrival 0" of the architecture's pair compare is the older arrival, the one of
  the turn lane, and not the element on lane 0.
* The merge reach applies to every entry, because the window cannot tell an
  indexed element from a strided one.
* The architecture's eviction ("when the window is full and an arrival needs room")
  closes the oldest open entry only when no entry is free or closed, since
  closed entries leave by themselves. The "Channel partition" page keeps a
  reserve of free or closed entries instead, and ``window_reserve`` checks
  that rule scaled to this window.
* The request register is loaded, the ID taken and the row written in one
  cycle, the cycle after the entry closed. The "Channel partition" page
  adds a picked-entry register before that cycle, which leaves the margin
  between the write and the earliest read at the same three edges.
* Grants are free inputs, so the return lanes present their oldest eligible
  element and ``ret_pri`` is not modelled.

What the models leave out
-------------------------

* Only one partition. The other partitions and the reorder-bank arbiter
  are replaced by free grants, so bank conflicts, ``ret_pri`` and the
  rotation are not checked.
* The address generator, steering and its buffers. The top sends the
  channel's elements straight onto the lanes, at most two a cycle.
* The data path of the pipeline model. It follows element identities, and
  the message model carries a block name and a word index as the data.
* Full sizes, ``cfg_reach`` values other than 2, a ``CFG`` write during
  traffic, ``cfg_merge_off``, the spare request register, the two halves of
  the outstanding table, the per-lane splitter walkers, resets and the
  register ring.
* ``lane_drift`` holds back only lane 0, so only lane 1 overtakes.
* Throughput and latency. The models check what happens, not how fast.
