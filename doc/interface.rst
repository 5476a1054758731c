Loire-GCU interface
===================

This page specifies everything that is visible at the ports and in the
software registers of the gather-coalescing unit (``gcu``) and of its channel
partition (``gcu_chan``). You can verify the design from this page alone.
Every signal is sampled on the rising edge of its clock. Bit 0 is the least
significant bit. A transfer on a valid/ready pair happens in a cycle in which
both are high.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - 
     - core clock, 800 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     - 
     - register-ring clock, 100 MHz, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable, 0 in functional mode
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - in, out
     - 20
     - scan
     - scan chains (see Scan)
   * - ``op_valid``, ``op_ready``, ``op_data[95:0]``
     - in, out, in
     - 
     - core
     - vector memory operation
   * - ``idx_valid``, ``idx_ready``, ``idx_data[511:0]``
     - in, out, in
     - 
     - core
     - index beats of indexed operations
   * - ``wb_valid``, ``wb_mask[7:0]``, ``wb_data[511:0]``
     - out
     - 
     - core
     - writeback, valid only
   * - ``chN_req_valid``, ``chN_req_ready``
     - out, in
     - 1
     - core
     - channel N request handshake (N = 0 to 3)
   * - ``chN_req_addr[47:0]``, ``chN_req_mask[15:0]``, ``chN_req_id[5:0]``
     - out
     - 
     - core
     - block address, word mask, request ID
   * - ``chN_rsp_valid``, ``chN_rsp_id[5:0]``, ``chN_rsp_data[511:0]``
     - in
     - 
     - core
     - channel N response
   * - ``chN_rsp_credit``
     - out
     - 1
     - core
     - returns one response credit to the fabric
   * - ``ring_in_valid``, ``ring_in_data[7:0]``
     - in
     - 
     - ring
     - register ring, upstream
   * - ``ring_out_valid``, ``ring_out_data[7:0]``
     - out
     - 
     - ring
     - register ring, downstream

Every output is driven from a flip-flop, and ``op_ready`` and ``idx_ready``
depend on no input in the same cycle.

Operations
----------

An operation is a vector load of ``vl`` elements (1 to 256). An element is a
naturally aligned 64-bit word. The operation is accepted on ``op_*``. Once
``op_valid`` is high it stays high, with ``op_data`` unchanged, until the
transfer.

.. list-table:: ``op_data``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 47:0
     - ``base``
     - byte address of element 0; bits 2:0 are ignored
   * - 79:48
     - ``stride``
     - signed byte stride of a strided operation, sign-extended to 48 bits;
       bits 2:0 are ignored; ignored for an indexed operation
   * - 87:80
     - ``vl_m1``
     - ``vl`` minus one
   * - 89:88
     - ``scale``
     - index shift of an indexed operation (0 to 3)
   * - 90
     - ``indexed``
     - 1 for an indexed operation, 0 for a strided one
   * - 95:91
     -
     - reserved, ignored

The address of element ``i`` is taken modulo 2\ :sup:`48`, with bits 2:0
cleared:

* strided: ``base + i * stride``
* indexed: ``base + (index_i << scale)``, where ``index_i`` is the 64-bit
  unsigned index of element ``i``

A stride of 0 and duplicate indices are legal. Each such element is loaded
and written back in its own position.

An indexed operation takes ``ceil(vl / 8)`` beats on ``idx_*``. Beat ``k``
carries the indices of elements ``8k`` to ``8k + 7``, element ``8k + j`` on
bits ``64j + 63 : 64j``. Lanes of the last beat past ``vl`` are ignored. The
beats of successive indexed operations follow each other in operation order,
and the beats may arrive before or after their operation is accepted.
Strided operations take no beats. The same stability rule as for ``op_*``
applies.

Writeback
---------

Each operation produces ``ceil(vl / 8)`` beats on ``wb_*``, in element order,
and the beats of one operation are never interleaved with those of another.
Operations complete in the order in which they were accepted. Beat ``k``
carries elements ``8k`` to ``8k + 7``: element ``8k + j`` on
``wb_data[64j + 63 : 64j]`` with ``wb_mask[j]`` set. In the last beat the
mask has ``vl - 8k`` bits set, from bit 0 upward, and the lanes without a mask
bit are zero. There is no ready: the register file takes every beat.
``wb_valid`` is high for exactly one cycle per beat. While ``wb_valid`` is
low, ``wb_mask`` and ``wb_data`` carry no meaning.

The data of an element is the 64-bit little-endian word that the channel
returns for its address in the response to the request that served the
element (see Channels).

Up to 512 elements can be in flight, in rows of eight. An operation starts
on a new row, so an operation of ``vl`` elements holds ``ceil(vl / 8)`` rows
until they are written back.

Channels
--------

Channel N serves the blocks whose channel number is N. The channel number
of an element address ``a`` is ``a[7:6]``, so consecutive 64-byte blocks
go to channels 0, 1, 2 and 3 in turn and every contiguous range is spread
evenly over the four channels. A power-of-two stride of 256 bytes or more
keeps every element on one channel (Channel hash in the specification).

Requests
~~~~~~~~

A request asks for one 64-byte block. ``chN_req_addr`` is the byte address of
the block, with bits 5:0 zero. ``chN_req_mask`` has a bit for each 4-byte
word of the block: an element at word index ``w`` (address bits 5:3) sets
bits ``2w`` and ``2w + 1``. ``chN_req_id`` is the request ID, unique among
the requests of that channel whose responses have not yet arrived. Once
``chN_req_valid`` is high it stays high, with the payload unchanged, until
``chN_req_ready`` is high. ``chN_req_ready`` may be low for any number of
cycles.

One request can serve several elements: up to eight, of one or more
operations, including several elements at the same address. Elements of one
block can also be served by more than one request. A channel closes the
entry of a block when it holds eight elements or when the element with the
block-end mark joins it, and otherwise after ``reach`` cycles, or earlier to
make room. An element that reaches the channel while an entry of its block
is open joins it, also in the cycle in which a mark closes it. So in a
unit-stride stream without backpressure each block that holds eight elements
of one operation is served by exactly one request with a full 16-bit mask,
and a block that two operations share can take two. Beyond these rules,
which elements merge is a matter of timing.

Responses
~~~~~~~~~

The fabric answers each request exactly once, with ``chN_rsp_valid`` high
for one cycle, the request's ID on ``chN_rsp_id`` and the whole block on
``chN_rsp_data`` (byte ``b`` of the block on bits ``8b + 7 : 8b``, so word
index ``w`` of an element on bits ``64w + 63 : 64w``). Responses may come in
any order, and the earliest is in the cycle after the request was
transferred. A response needs a credit. The fabric holds 8 credits per
channel when the core reset ends, spends one per response and gets one back
for each cycle in which ``chN_rsp_credit`` is high. A response without a
credit, or with an ID that is not outstanding, is a protocol error and its
outcome is not defined.

Register ring
-------------

The ring carries packets of six bytes. A packet's bytes arrive on consecutive
``ring_clk`` cycles with ``ring_in_valid`` high. The first byte after a cycle
with ``ring_in_valid`` low, or after the last byte of a packet, starts a
packet. Every byte leaves on ``ring_out_*`` exactly two ``ring_clk`` cycles
after it arrived, and a cycle without a valid byte leaves as one. A packet
that is cut short (``ring_in_valid`` low before its sixth byte) has no effect
on any register and takes no snapshot. Its bytes are forwarded, and those
that left before the cut may already carry the done bit and read data.

.. list-table:: Packet bytes
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - header: bit 7 write (1) or read (0), bit 6 done, bits 5:4 reserved
       (forwarded), bits 3:0 node number
   * - 1
     - register byte address
   * - 2 to 5
     - data bits 7:0, 15:8, 23:16, 31:24

The GCU's node number is 2. A packet with node number 2 and the done bit
clear is served: a write updates the register from the data bytes, which
it leaves unchanged, and a read replaces the data bytes with the register's
value. Both leave with the done bit set. Every other packet leaves
unchanged. A write to an address
that is not writable changes nothing, and a read of an address with no
register returns zero; both are still marked done.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``ID``
     - RO
     - 0x47435501
     - identification
   * - 0x04
     - ``CFG``
     - RW
     - 0x0000000C
     - bits 5:0 ``reach``, the merge reach in ``core_clk`` cycles (0 acts
       as 1); bit 8 ``merge_off``, each element is requested alone; other
       bits read as zero
   * - 0x08
     - ``STATUS``
     - RO
     - 
     - bit 0 ``cfg_busy``, ``CFG`` not yet applied in the core domain; bit 1
       ``snap_busy``, a snapshot is being taken; bit 2 ``core_reset``, the
       core domain is in reset
   * - 0x0C
     - ``SNAP``
     - WO
     - 
     - any write takes a snapshot of every counter; reads return zero
   * - 0x10
     - ``OPS``
     - RO
     - 0
     - operations accepted
   * - 0x14
     - ``ELEMS``
     - RO
     - 0
     - elements written back
   * - 0x18
     - ``REQS``
     - RO
     - 0
     - requests transferred, over all channels
   * - 0x1C
     - ``RSPS``
     - RO
     - 0
     - responses received, over all channels
   * - 0x20
     - ``REFUSED``
     - RO
     - 0
     - element presentations refused by the reorder-bank arbiter
   * - 0x24
     - ``EVICT``
     - RO
     - 0
     - merge-window entries closed early to make room (how early is a
       choice of the implementation, so only its growth is defined)

The counters are 32 bits wide, count in ``core_clk``, wrap, and are
cleared by the core reset. A read of a counter returns its value at the
last snapshot, or zero if no snapshot has been taken since the last reset
of either domain, and is not defined while ``snap_busy`` is 1. A snapshot, and the
transfer of a ``CFG`` write into the core domain, each take at most 8
``ring_clk`` cycles after the last byte of the write packet when neither
domain is in reset. A read of ``STATUS`` whose first byte directly follows
the last byte of a ``CFG`` write returns ``cfg_busy`` as 1. A ``CFG`` write during traffic loses no element. A new
``reach`` applies to open entries within two cycles of its arrival in the
core domain.

Resets
------

Each reset input is asynchronous to every clock. Inside the GCU it passes
through a two-flop synchronizer in its own domain and is then distributed as
a registered synchronous reset, so both its assertion and its release take
effect a few cycles of its own clock after the input changes. The minimum
low times below cover that delay.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
   * - ``core_rst_n``
     - 40 ns and 32 ``core_clk`` cycles
     - every operation, element, request and response in flight, the
       counters, the core copy of ``CFG`` (to its reset value)
   * - ``ring_rst_n``
     - 40 ns and 4 ``ring_clk`` cycles
     - the ring registers (to their reset values), packets in flight on the
       ring

While the core domain is in reset, ``op_ready``, ``idx_ready``,
``chN_req_valid``, ``chN_rsp_credit`` and ``wb_valid`` are low, and the
fabric and the register file, which belong to the core reset domain, are
reset with it. ``op_ready`` rises no later than 8 ``core_clk`` cycles after
``core_rst_n`` rises. A core reset alone leaves the ring registers as they
are. Within 16 ``ring_clk`` cycles after ``core_rst_n`` rises the core copy
holds ``CFG`` again, a ``CFG`` or ``SNAP`` write made during the core reset
has taken effect, and ``cfg_busy`` and ``snap_busy`` read 0.

While the ring domain is in reset, ``ring_out_valid`` is low and arriving
bytes are dropped. The ring reset takes effect at the fifth rising edge of
``ring_clk`` after ``ring_rst_n`` falls at the latest, and bytes that arrive
earlier may still be forwarded or served. It ends at the sixth rising edge
after ``ring_rst_n`` rises, and a packet whose first byte is registered at
that edge or later, after a cycle with ``ring_in_valid`` low, is served.
A packet that starts earlier may be dropped, forwarded unchanged or served,
because the synchronizer can take the rising edge a cycle late and the
release point lies inside that window, so a sender must not start one there.
A ring reset alone returns ``CFG`` to its reset value and sends that value
to the core domain, while operations keep running and no element is lost.

Scan
----

Scan chains shift on the rising edge of the scan clock, which the chip
applies at ``core_clk`` and ``ring_clk``, with ``scan_en`` high. Chains
``4n`` to ``4n + 3`` belong to partition ``u_chanN``, chains 16 to 18 to the
top's ``core_clk`` flip-flops, and chain 19 to its ``ring_clk``
flip-flops. In the RTL the scan outputs are tied low; the chains are
stitched in the layout.

Partition ports
---------------

The partition ``gcu_chan`` serves one channel. Its south edge has the
channel ports of the top without the ``chN_`` prefix; its north edge faces
the top.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - core reset, active low, synchronous to ``core_clk``
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, out
     - 
     - scan
   * - ``arr_valid[1:0]``
     - in
     - 2
     - an arrival on lane 0, lane 1
   * - ``arr_addr[89:0]``
     - in
     - 90
     - element address bits 47:3, lane ``l`` on bits ``45l + 44 : 45l``
   * - ``arr_slot[17:0]``
     - in
     - 18
     - reorder slot, lane ``l`` on bits ``9l + 8 : 9l``
   * - ``arr_end[1:0]``
     - in
     - 2
     - block-end mark
   * - ``arr_credit[1:0]``
     - out
     - 2
     - returns one arrival credit of the lane
   * - ``ret_valid[1:0]``
     - out
     - 2
     - an element presented on return lane 0, lane 1
   * - ``ret_slot[17:0]``
     - out
     - 18
     - its slot, lane ``l`` on bits ``9l + 8 : 9l``
   * - ``ret_data[127:0]``
     - out
     - 128
     - its data, lane ``l`` on bits ``64l + 63 : 64l``
   * - ``ret_grant[1:0]``
     - in
     - 2
     - the element presented in the previous cycle was accepted
   * - ``ret_pri[1:0]``
     - in
     - 2
     - bank pair on which the partition holds priority two cycles later
   * - ``cfg_reach[5:0]``, ``cfg_merge_off``
     - in
     - 7
     - core copy of ``CFG``
   * - ``evt_req``, ``evt_rsp``, ``evt_evict``
     - out
     - 3
     - a request was transferred, a response was received, an entry was
       closed to make room, in the previous cycle
   * - ``req_valid``, ``req_ready``, ``req_addr[47:0]``, ``req_mask[15:0]``,
       ``req_id[5:0]``
     - out, in, out
     - 
     - channel request
   * - ``rsp_valid``, ``rsp_id[5:0]``, ``rsp_data[511:0]``, ``rsp_credit``
     - in, in, in, out
     - 
     - channel response

Every output is driven from a flip-flop. Every input is captured in a
flip-flop before any logic, with two exceptions: ``ret_grant``, which keeps
the grant loop two cycles long, and ``req_ready``, which must decide in the
transfer cycle whether the request register loads. The partition takes its
inputs from the second cycle in which ``core_rst_n`` is high.

Arrivals
~~~~~~~~

A slot names the reorder-buffer position of an element: bits 8:3 are the
row and bits 2:0 the bank, which is the element's index modulo 8. The top
holds 128 credits per arrival lane after the core reset and sends an
arrival on a lane only with a credit. The partition returns one credit per
word that it takes out of that lane's queue. The top sends the elements of
the channel alternately on lane 0 and lane 1, starting on lane 0 after the
core reset. When both lanes carry an element in one cycle, the one on the
lane whose turn it was is the older. The partition takes elements in the
same order. ``arr_end`` marks the last element of a block: the last element
of an operation, and, in a strided operation, an element whose successor
lies in another block. The partition keeps no state by slot, so a slot may
arrive again in any cycle after its element was accepted.

Returns
~~~~~~~

Return lane 0 carries elements of even banks and lane 1 those of odd
banks. An element presented in cycle ``t`` is accepted or refused by
``ret_grant`` in cycle ``t + 1``. A refused element is presented again in a
later cycle, an accepted one never again, and an element is not presented
in the cycle after its own presentation. In cycle ``t`` the top's arbiter
gives each bank to at most one lane, and it refuses a presentation only
when it gives that bank to another partition's lane in the same cycle. For banks ``2p`` and ``2p + 1`` it
prefers the partition whose ``ret_pri`` named ``p`` two cycles before. In
every cycle the four partitions are named four different pairs, and the pair
named to each partition advances by one (modulo 4) from one cycle to the
next, so a partition holds each pair once in every four cycles.
