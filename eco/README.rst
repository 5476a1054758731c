Changes of releases 1.1 and 1.2
===============================

Release 1.0's RTL in ``rtl/`` is frozen, so that ``make`` rebuilds its
signed-off databases. The changes of later releases stand here as patches,
which ``make`` applies in order to copies of ``rtl/`` and ``tb/``: those of
release 1.1 under ``build/eco/src/``, and those of release 1.1 and then
release 1.2 under ``build/src_1_2/``.

.. list-table::
   :header-rows: 1

   * - Patch
     - Change
   * - ``rtl.patch``
     - The splitter's walker in ``chan_rsp.v`` takes the element that is
       timely for the bank-pair rotation from the following response-buffer
       entry when its own entry has none (*Channel partition*, section
       Response buffer and splitter).
   * - ``tb.patch``
     - The workload runs unit stride at every 8-byte offset within a block,
       stride 16 at 16 and 24 bytes past one and stride 32 at 32 bytes, and
       judges idle cycles only for streams whose longest round trip in the
       specification's table (section Fabric round trip), by stride and
       base offset, is at least the run's. The runs at 38, 39, 41, 43 and 60
       cycles so hold each stream at its own limit, and ``+every_offset``
       adds the merged strides at every 8-byte offset. The return-path
       model of the ``mixed`` run takes the walker's look-ahead, and its
       lane-refusal phase adds a case with two bank pairs in each response,
       in which the look-ahead decides the order (*Verification*, section
       Results).
   * - ``rtl_1_2_chan.patch``
     - Release 1.2. A return lane presents a refused element again two cycles
       after its refused presentation only in its pair's turn, and in turn
       mode, which a lane leaves after two empty cycles, or after one when
       its last presentation in the cycle before a turn was granted, keeps
       a lone element out of the cycle before its pair's turn, and keeps an element
       once refused in that cycle out of it until it is granted
       (``chan_ret.v``; *Channel partition*, section Return lanes).
   * - ``rtl_1_2_top.patch``
     - Release 1.2. Both copies of ``CFG`` reset to the reach of one
       ``WINDOW_DEPTH`` constant, and the snapshot is written only on a
       request that the ring waits for and read as zero until a snapshot
       after the last reset (``gcu.v``, ``gcu_ring.v``, ``gcu_ring_core.v``;
       *GCU top level*, section Register ring).
   * - ``tb_1_2.patch``
     - Release 1.2. The workload runs every stream in the four phases of the
       bank-pair rotation, takes each figure as the lowest over them, and
       judges idle cycles against the measured longest round trips of the
       specification's table; the
       tests of the return lane's turn, at the top and on the partition
       alone (``gcu_chan_ret_tb.sv``, with a stream of another pair), and of
       the reach after a core reset; the return-path model follows the new
       refusal rule, turn mode with its exits on empty cycles and the
       mark of an element refused before its turn (*Verification*, section
       Release 1.2).
   * - ``tb_1_2_lane_stream.patch``
     - Release 1.2. The bench ``gcu_chan_ret_stream_tb.sv``: the partition
       alone, a lone element among a stream of another pair that arrives
       every cycle or every other cycle, under an arbiter that refuses the
       lone element's pair out of its turn and grants every other
       presentation.
   * - ``tb_1_2_stride24.patch``
     - Release 1.2. The testbench's table of longest round trips gives
       stride 24 41 cycles at every offset, as release 1.1's did, so
       ``workload_41`` judges stride 24 48 bytes past a block to 41 cycles.
   * - ``tb_1_2_rate_floor.patch``
     - Release 1.2. ``+lowest_epc`` gives the workload a rate that every
       chosen stream must read in every rotation phase; ``workload_44`` and
       ``workload_44_off_block`` hold stride 24 and unit stride off a block
       to the specification's figures at 44 cycles.
