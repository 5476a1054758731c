GCU top level
=============

The top level ``gcu`` turns each accepted operation into rows of eight
element addresses, steers every element to the partition of its channel,
collects the returned elements in the reorder banks and writes them back in
element order. It also holds the register-ring node. What is seen at its
ports is specified in the Loire-GCU interface. This page describes the logic
behind the ports, so that you can follow an element through the pipeline,
find the reason for a size, and know what each reset does.

The top contains these units, four ``gcu_chan`` partitions (``u_chan0`` to
``u_chan3``) and eight ``gcu_rf64x64`` reorder banks (``u_bank0`` to
``u_bank7``).

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Job
     - Flip-flops
   * - Ingress
     - ``gcu_ingress``, ``gcu_fifo2``
     - core
     - Two-entry op queue and two-entry index queue, written straight from
       the ports.
     - 950
   * - Address generator
     - ``gcu_agen``
     - core
     - Decodes the next operation, issues one row of eight addresses a
       cycle and allocates reorder rows.
     - 920
   * - Steering
     - ``gcu_steer``, ``gcu_steer_buffer``
     - core
     - Channel hash and block-end marks, one steering buffer per channel,
       lane alternation and arrival credits.
     - 4,450
   * - Reorder buffer
     - ``gcu_rob``
     - core
     - Bank arbiter, return crossbar, bank writes, and the arrival bitmap
       and expected mask of each row.
     - 1,630
   * - Writeback
     - ``gcu_wb``
     - core
     - Reads the head row once it is complete and drives ``wb_*``.
     - 540
   * - Ring, core side
     - ``gcu_ring_core``
     - core
     - Core copy of ``CFG``, event counters and their snapshot.
     - 430
   * - Ring node
     - ``gcu_ring``
     - ring
     - Packet framing, registers and the two handshakes.
     - 100
   * - Core reset
     - ``gcu_reset``
     - core
     - Reset synchronizer and the registered resets of the top and of each
       partition.
     - 7

The flip-flop counts are from a trial synthesis of the top with the
partitions replaced by registers at their pins. The top holds about 9,000
flip-flops, 117 clock gates and about 40,000 cells in all.

Pipeline
--------

An element takes the following steps from the op port to the partition.
Each step ends with the clock edge at the end of its cycle.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Unit
     - Step
   * - 0
     - ingress
     - ``op_*`` is written into the op queue.
   * - 1
     - generator
     - The stride is sign-extended and its multiples by 3, 5 and 7 are
       added into the next-op register.
   * - 2
     - generator
     - The next operation becomes the current one. This step costs a cycle
       only when the generator is idle (see below).
   * - 3
     - generator
     - Eight addresses are added and loaded into the row register with the
       row's lane mask and reorder row. The row counter of the operation
       steps.
   * - 4
     - steering
     - The channel and the block-end mark of each element are found and
       loaded into the hash register. The expected mask of the row is
       written into the row state.
   * - 5
     - steering
     - Each channel buffer finds the entries that the elements of its
       channel will take, and the row moves into the steering register.
   * - 6
     - steering
     - The row is written into the channel buffers if every channel has
       room for its share.
   * - 7
     - steering
     - Up to two elements per channel are loaded into the ``arr_*``
       flip-flops.
   * - 8
     - partition
     - The partition captures the arrivals.

The return path is shorter. An element presented on ``ret_*`` in cycle
*r* is granted at the end of *r*, written into its bank at the end of
*r* + 1, and its row can be read at the end of *r* + 2 if it is complete.
The masked data is loaded into ``wb_data`` at the end of *r* + 3, so
``wb_valid`` is high in cycle *r* + 4.

Every stage has a valid bit and moves when the stage after it is empty or
moving. Only the steering register can refuse a row, so the generator,
the row register and the hash register stall together when a channel
buffer lacks room.

Address generation
------------------

Addresses are kept as 45-bit word numbers (address bits 47:3). Each
operation passes through two registers in the generator. The next-op
register holds the decoded operation at the head of the op queue, with the
stride *s* and its multiples 3\ *s*, 5\ *s* and 7\ *s*, so that every
multiple from 0 to 8\ *s* is a shift of a register. The current-op register
holds the operation that is issuing, its row base and the number of rows
left.

In each issue cycle, lane *i* adds the row base to an offset. For a strided
operation the offset is *i* × *s* and the row base steps by 8\ *s* after
each row. For an indexed operation the row base stays at the operation's
base, and the offset is bits 47:3 of ``index << scale``, taken from the
index beat at the head of the index queue, which is popped with the row. The
same eight adders serve both kinds. An indexed row waits while the index
queue is empty.

The next operation replaces the current one at the end of the cycle that
issues the current one's last row, so operations follow each other with no
idle cycle. Only when the generator has run dry does a new operation take
one extra cycle to become current.

The generator issues a row only when the reorder row at its allocation
pointer is free, which it finds by comparing its 7-bit allocation pointer
with the writeback head pointer. The last row of an operation carries lanes
0 to ``vl_m1[2:0]`` and marks the last of them as the operation's last
element.

Block-end marks are set in the hash step. An element is marked if it is the
last element of its operation, or if its operation is strided and the next
element lies in another 64-byte block. Lane 7 compares its block with the
first element of the next row, whose address the generator passes along as
the row base after the step.

Steering
--------

The channel of an element is its address bits 7:6, so consecutive blocks
go to the four channels in turn. In the steering register each channel
buffer keeps the one-hot entry of every element of its channel, found from
its tail pointer and the element's place among the elements of that
channel in the row. The row is written into all four buffers at once, when
every buffer has room for its share.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Legal values
     - Meaning
   * - ``DEPTH``
     - 12
     - 9 to 16
     - entries of each steering buffer

An entry holds 55 bits: address bits 47:3, the 9-bit slot and the
block-end mark. Head and tail pointers are one-hot. The room check compares
the row's share with the free entries at the start of the cycle and does
not count the elements that leave in the same cycle, so the buffer holds
one cycle of drain beyond the row. Counting the drain would bring the lane
credits onto the stall path back to the generator.

The depth follows from unit stride, where every row is one whole block and
consecutive blocks go to the four channels in turn. One channel then
receives eight elements every fourth cycle and sends two a cycle. After the
row is written the channel holds 8, then 6, 4 and 2. Just before the next
row it still holds 2, which the room check counts as occupied, so the write
needs 8 + 2 = 10 entries. The two further entries let a channel miss one
cycle of sending (a lane without a credit) without stalling the generator.
A unit stride starting 8 bytes past a block boundary sends a channel one
element and then seven, which needs 9 entries. A 16 KB boundary does not
change a block's channel, so within a unit-stride operation a channel never
receives two rows less than four cycles apart.

Each buffer sends its oldest element on the lane whose turn it is and the
next one on the other lane. The turn flips after a cycle that sends one
element and stays after a cycle that sends two, and it is lane 0 after the
core reset. A lane sends only with a credit. Each lane starts with 128
credits, loses one per arrival and regains one for each cycle in which its
``arr_credit`` bit, registered at the top, is high.

Reorder buffer
--------------

The reorder buffer holds 64 rows of eight elements. Bank *b* holds the
elements whose slot bits 2:0 equal *b*, at the row given by slot bits 8:3.
Return lane 0 of each partition can write only the even banks and lane 1
only the odd ones, so each bank has four possible writers, one per
partition.

A free-running 2-bit rotation assigns the bank pairs. In a cycle with
rotation *t*, partition *n* holds priority on pair (*n* + *t*) mod 4.
The arbiter of a bank grants the partition holding priority on its pair if
that partition asks for the bank, and otherwise the first asking partition
in the order *n* + 1, *n* + 2, *n* + 3 from that partition. Because the
owner changes every cycle, a refused element meets a different order each
time it is presented.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Value
   * - ``rotation``
     - 2
     - 0 after the core reset, then steps by one every cycle
   * - ``ret_pri`` of partition *n*
     - 2
     - (*n* + ``rotation`` + 2) mod 4, from a flip-flop
   * - ``owner``
     - 16
     - one-hot owner of each pair, rotated with ``rotation``

The grants are registered and sent back on ``ret_grant`` in the next cycle,
which closes the two-cycle grant loop of the interface. The bank write
(data, row and enable) is registered at the same edge and reaches the bank
in the next cycle. The arbiter and the return crossbar are the only logic
between the partitions' ``ret_*`` flip-flops and these registers. A
presentation that is not granted counts once in ``REFUSED``.

Each row has an 8-bit arrival bitmap and an 8-bit expected mask in
flip-flops, behind one clock gate per row. The generator writes the
expected mask one cycle after it issues the row. A bitmap bit is set at the
edge at which its bank is written, not at the grant, so the row cannot be
read in the cycle in which its last element is written. A row is complete
when its expected mask is not zero and equals its bitmap.

Writeback
---------

Writeback keeps a 7-bit head pointer. When the head row is complete, all
eight banks are read at that row, and at the same edge the row's bitmap and
expected mask are cleared and the head pointer steps. In the next cycle the
data is masked lane by lane and loaded into ``wb_data`` through a clock
gate, and ``wb_mask`` takes the row's expected mask. ``wb_mask`` is zero in
cycles without a beat, and ``wb_data`` then keeps the previous beat.

A bank is never read and written at one address in one cycle. A row is
read only after all of its elements have been written, and it is issued
again only after it has been freed, which is many cycles before any of its
new elements can return.

Register ring
-------------

The ring node runs on ``ring_clk`` and answers to node number 2. Every byte
on ``ring_in_*`` is registered at the port, is processed in the next cycle
and leaves from the ``ring_out_*`` flip-flops, which gives the two-cycle
forwarding latency. A 3-bit position counts the bytes of a packet. It
returns to 0 after a cycle with ``ring_in_valid`` low and after the sixth
byte.

.. list-table::
   :header-rows: 1

   * - Position
     - Action
   * - 0
     - The packet is served if the node number is 2 and the done bit is
       clear. A served header leaves with the done bit set.
   * - 1
     - The register address is kept and the value of that register is
       loaded into the read register.
   * - 2 to 5
     - A served read replaces the byte with its byte of the read register.
       A write keeps the writable ``CFG`` bits of bytes 2 and 3.
   * - 5
     - A served write to ``CFG`` updates it, and a served write to
       ``SNAP`` asks for a snapshot.

A packet cut short never reaches position 5, so it writes nothing. Bytes
that left before the cut keep the changes made to them. A read of ``SNAP``
returns zero.

``CFG`` reaches the core domain by a toggle handshake. The ring loads the
held data register (``reach`` and ``merge_off``) and flips the request
toggle. The core side synchronizes the toggle, takes the held data when the
toggle differs from its acknowledge flip-flop, and copies the toggle into
that flip-flop, which the ring synchronizes back. The snapshot uses the
same scheme. The core side copies all six counters into the snapshot
registers only when the synchronized request toggle differs from its
acknowledge and neither domain is in reset. No reset clears the snapshot
registers, because the ring may be reading them when a core reset starts.
The ring reads them only while no snapshot is in flight, the core is out of
reset and a snapshot has been launched since the last reset of either
domain, and reads zero otherwise. A copy therefore lands at least two
``ring_clk`` edges before the first read that can see it, since the ring
waits for the synchronized acknowledge.

.. list-table::
   :header-rows: 1

   * - Crossing
     - From
     - To
     - Scheme
   * - ``cfg_toggle``, ``snap_toggle``
     - ring
     - core
     - two-flop synchronizer
   * - ``cfg_data``
     - ring
     - core
     - held data, taken on the synchronized toggle
   * - ``cfg_ack``, ``snap_ack``
     - core
     - ring
     - two-flop synchronizer
   * - ``snapshot``
     - core
     - ring
     - held data, written only while the ring waits for the acknowledge,
       read while the handshake is idle and the core out of reset
   * - ``ring_reset``
     - ring
     - core
     - two-flop synchronizer
   * - ``core_reset``
     - core
     - ring
     - two-flop synchronizer

A ``CFG`` write or a snapshot request that finds its handshake busy stays
pending and is sent when the acknowledge comes back, so the last value
written always reaches the core. ``STATUS.cfg_busy`` and
``STATUS.snap_busy`` are high while a request is pending or in flight.
Without resets, a ``CFG`` write reaches the core copy within 3 ``ring_clk``
cycles after the last byte of its packet, and ``cfg_busy`` falls about 5
cycles after that byte.

The counters count in ``core_clk``. Partition events are registered once
at the top, added up into increment registers in the next cycle and added
to the counters in the cycle after, so a count shows in a snapshot about
three cycles after its event.

Resets
------

Each reset input passes through a two-flop synchronizer in its own domain
and then through one more flip-flop, whose output is the synchronous reset
of the domain. Each partition's ``core_rst_n`` pin has its own flip-flop
beside the top's. Both resets therefore act three or four edges after the
input changes, in both directions.

.. list-table::
   :header-rows: 1

   * - Event
     - Core domain
     - Ring domain
   * - reset input falls
     - ``op_ready``, ``idx_ready``, ``wb_valid`` low after edge 4 (5 if
       the synchronizer's first stage misses the edge)
     - ``ring_out_valid`` low after edge 4 (5)
   * - reset input rises
     - logic runs from edge 4 (5), ``op_ready`` high after it
     - bytes registered from edge 4 (5) are forwarded, and a packet whose
       first byte is registered from edge 5 (6) is taken
   * - minimum low time
     - 32 cycles give every flip-flop with a reset at least 28 edges in
       reset
     - 4 cycles give at least one edge in reset

While the core domain is in reset, the partitions are in reset too, so
``chN_req_valid`` and ``chN_rsp_credit`` are low. The steering buffers, the
row state, the ingress queues and the counters are cleared, and the core
copy of ``CFG`` returns to 0x0000000C. The snapshot registers keep their
value, and counter reads return zero until a snapshot requested after the
reset is acknowledged. A byte
that arrives at the ring node while the ring domain is in reset is dropped.
Packet framing starts one cycle after the rest of the ring domain, so a
packet whose first byte is registered at the sixth rising edge of
``ring_clk`` after ``ring_rst_n`` rises, or later, is taken, as *Loire-GCU
interface*, section Resets, gives. The input register keeps
sampling in reset, so the node knows whether the first byte after the
reset follows a cycle with ``ring_in_valid`` low. A byte that does not is
forwarded unchanged and not acted on, and so is every byte up to the next
cycle with ``ring_in_valid`` low.

Each domain learns from a synchronizer that the other is in reset. The
rules below keep the two copies of ``CFG`` equal after a reset of either
domain alone.

* The core side takes no ``CFG`` and no snapshot request while it sees the
  ring in reset. The ring's reset flip-flop rises one ``ring_clk`` cycle
  before the rest of the ring is reset, so the core stops taking the held
  data before the data changes.
* The ring launches no request while it sees the core in reset. While it
  sees the core in reset it marks ``CFG`` pending, so ``CFG`` is sent again
  once the core leaves reset. This is also why a request that meets the
  start of a core reset, whose acknowledge can then look complete, is never
  lost.
* A ring reset marks ``CFG`` pending with its reset value. If the toggles
  disagree after a reset of either side, the core takes the held data once
  more before the next request, which is harmless because the held data is
  always a value that the ring meant to send.

A core reset alone is answered within about 8 ``ring_clk`` cycles after
``core_rst_n`` rises, which is inside the 16 cycles that the interface
allows. A ring reset alone returns ``CFG`` to 0x0000000C in both domains
and leaves the core pipeline running.

Clock gates and scan
--------------------

Every clock gate is a ``gcu_icg`` with its test enable on ``scan_en``.

.. list-table::
   :header-rows: 1

   * - Registers
     - Gates
     - Flip-flops per gate
     - Enable
   * - Op queue entries
     - 2
     - 85
     - write of the entry
   * - Index queue entries
     - 2
     - 384
     - write of the entry
   * - Steering buffer entries
     - 48
     - 55
     - write of the entry
   * - Reorder row state
     - 64
     - 16
     - issue, arrival or free of the row, or reset
   * - Writeback data
     - 1
     - 512
     - a beat in the next cycle

The queue and steering entries keep only the fields that are used, so
address bits 2:0 of base and stride and index bits 63:48 are not stored.
Scan chains 0 to 15 go to the partitions as the interface assigns them.
The top's own outputs ``scan_out[19:16]`` are tied low in the RTL, and the
chains of the top are stitched in the layout.

Floorplan
---------

The top's die is 455.328 x 239.760 um (109,169 um2), 1.90 times as wide as
it is tall. The four partitions stand in a row on the south edge,
``u_chan0`` in the west, with 10.098 um channels between them and their
channel pins over the ``chN_*`` ports. A band 58.32 um tall runs across the
whole width above the row, with a lower tier of 23.76 um under the banks,
and a column 71.50 um wide stands west of the row, from the south edge to
the band. The units are placed where their data comes and goes:

.. list-table::
   :header-rows: 1

   * - Place
     - Units
     - Reason
   * - Band, middle, around the grant loop's midpoint (x = 281 um)
     - reorder banks, bank arbiter, return crossbar, writeback
     - ``ret_grant`` closes its loop through the arbiter in two cycles, so
       the arbiter stands halfway between the outermost partitions' return
       pins, and the banks are written from the crossbar beside it
   * - Band, over each partition
     - steering buffer of that channel
     - its arrivals enter the partition's north pins
   * - Column, north part
     - ingress, address generator, steering core
     - the ``op`` and ``idx`` ports stand on the north edge over the
       column
   * - Column, south-west corner
     - ring node, ring core side, their synchronizers
     - the ring ports stand on the west edge beside it
   * - Strip under the partitions
     - buffers of the channel ports
     - each stands between its port and the partition pin above it

The banks stand in four back-to-back pairs with 28 um channels, banks 2p
and 2p+1 in pair p, which is the bank pair that the arbiter grants as one.
``wb_*`` leaves on the north edge from the banks eastward. The height of the
band is set by the wires that cross the bank row from west to east, above
all the steering broadcast to the four buffers and the return data to the
crossbar, not by its cells. The aspect is 1.90 rather than 2.0, because at
2:1 a band tall enough for those wires would take the die over its
110,000 um2 goal. How each size is derived, and the runs behind it, is
described in the top-level flow guide (Floorplan).

Checks
------

Verilator lint with ``-Wall`` passes on the whole design, partitions
included. A smoke simulation with a fabric model of fixed latency (24
cycles) and 8 credits per channel ran unit-stride, strided (8 to 72 bytes,
negative and zero strides) and indexed operations to writeback and checked
every element, the counters read over the ring and the ring's two-cycle
forwarding. It measured 8.0 elements a cycle for unit stride and for
strides 16 and 32 at bases off a 256-byte boundary. A second run applied a
core reset in mid-traffic, with ``CFG`` changed beforehand, and a ring reset
alone in mid-traffic. It saw ``op_ready`` return 4 cycles after the core
reset, the core copy of ``CFG`` restored 3 ``ring_clk`` cycles after it,
both copies at 0x10 after the ring reset (the reset value of that RTL, whose
window then had 16 entries), and every later element correct.
Both runs also passed in the four-state simulator, starting from unknown
values, where no control output was unknown once the resets had acted. In
Verilator they passed from six random start states with assertions off,
because a merge-window assertion of the partition fires in the first cycle,
before the reset has reached the partition. The testbench of the project is the reference for function and
throughput.
