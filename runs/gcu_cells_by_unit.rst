Cells by unit at a window depth of 12
=====================================

At a window depth of 12 the design stands at 196,175 placed cells
(4 x 35,176 in the partitions and 55,471 at the top) against the
requirements' estimate of about 97,000. The architecture's budgets give
about 20,000 cells for each partition and 17,000 for the top's own logic,
and no figure for a single unit. This record shows where the cells are.

``make unit-cells`` ran ``scripts/unit_cells.py`` on the synthesized
netlists (``build/gcu_chan/synth/gcu_chan.v``, ``build/gcu/synth/gcu.v``)
and the final DEFs of commit 4e18a02, the same inputs as the partition's
sign-off ``gcu_chan_signoff_window12`` and the top's ``gcu_signoff_4``. The
script attributes every synthesized cell to the unit instance it lies in,
and every placed cell to its unit when the name is the synthesized one.
Cells that the layout flow adds are counted by kind from their names (clock
tree, hold, repair, port buffers and tie copies), in their unit where the
name carries one. It fails on a cell of no known unit or of no known kind::

    size: gcu_chan: 27448 synthesized cells, 9581 flops, 4 macros, 0 cells drive nothing
    size: gcu_chan: 35176 placed cells, 1986 taps, 201999 fill
    size: gcu: 40226 synthesized cells, 9032 flops, 8 macros, 0 cells drive nothing
    size: gcu: 55471 placed cells, 3748 taps, 803220 fill
    size: all levels: 150018 synthesized, 196175 placed, estimate 97000

``make unit-cells-fault`` renames the element queue in a copy of the
partition's netlist, and the script rejects it::

    size: FAILED: gcu_chan: u_pad/g_lane[0].u_queue.u_macro belongs to no unit of the level (prefix u_pad)
    check: cells by unit rejected the bad input, as it must

Partition
---------

.. list-table:: One partition copy (``build/checks/unit_cells/unit_cells.rpt``)
   :header-rows: 1

   * - Unit
     - Synthesized
     - Flops
     - Placed
     - Added in the unit
   * - ``u_rsp`` (response buffer, splitter, return lanes)
     - 15,265
     - 6,983
     - 15,346
     - 182 repair, 2 hold
   * - ``u_window`` (merge window)
     - 10,104
     - 1,988
     - 10,309
     - 311 repair
   * - ``u_req`` (request stage)
     - 1,311
     - 348
     - 1,287
     - 21 repair, 3 hold
   * - ``u_eq`` (element queue)
     - 760
     - 261
     - 1,010
     - 145 hold, 144 ties, 3 repair
   * - partition edge (reset flop, ties, buffers)
     - 8
     - 1
     - 3
     -
   * - added outside the units
     -
     -
     - 7,221
     - 4,469 hold, 1,330 repair, 872 port buffers, 399 clock tree, 151 ties
   * - Total, against about 20,000
     - 27,448
     - 9,581
     - 35,176
     - 8,032 added, 304 synthesized cells removed by the flow

The response stage holds half of the partition's flops. Its eight entries
of 512 data bits are 4,096 flops, their slot lists 832, the response port
register 512, and the two return lanes 1,024 (eight entries of 64 bits
each). The merge window's 12 entries hold 504 bits of block address, 1,152
of slots and 132 of age order, and each entry compares both arrivals every
cycle. The plan sized the partition for about 5,500 flops, fewer than the
response stage alone holds.

The layout adds 8,032 cells, 29% of the synthesized count. Most are hold
buffers (4,619) from the hold repairs at global route and on the routed
wires, and repair buffers (1,847).

Top
---

.. list-table:: The top's own logic
   :header-rows: 1

   * - Unit
     - Synthesized
     - Flops
     - Placed
     - Added in the unit
   * - ``u_steer`` (steering and its four buffers)
     - 22,402
     - 4,454
     - 26,012
     - 3,290 repair, 436 ties
   * - ``u_rob`` (reorder buffer control)
     - 7,017
     - 1,634
     - 7,949
     - 621 repair, 443 hold
   * - ``u_agen`` (address generator)
     - 5,541
     - 922
     - 5,792
     - 310 repair
   * - ``u_wb`` (writeback)
     - 1,638
     - 537
     - 1,689
     - 55 repair
   * - ``u_ring_core`` (ring registers and counters)
     - 1,634
     - 429
     - 1,717
     - 109 repair
   * - ``u_ingress`` (op and index queues)
     - 1,469
     - 949
     - 1,526
     - 58 repair
   * - ``u_ring`` (ring node)
     - 495
     - 100
     - 504
     - 9 repair
   * - ``u_reset`` (reset distribution)
     - 15
     - 7
     - 28
     - 13 repair
   * - ``u_bank0`` to ``u_bank7`` (ROB bank wrappers)
     - 8
     - 0
     - 763
     - 504 ties, 251 hold
   * - top edge
     - 7
     - 0
     - 2
     -
   * - added outside the units
     -
     -
     - 9,489
     - 3,444 hold, 3,395 port buffers, 1,786 repair, 864 clock tree
   * - Total, against about 17,000
     - 40,226
     - 9,032
     - 55,471
     - 15,245 added, 343 synthesized cells removed by the flow

The steering unit is more than half of the top. Each of its four buffers
has 12 entries of 55 bits (2,640 flops in all) and takes up to eight
elements in one cycle, so every entry chooses among eight write positions,
and the buffers keep 384 bits of write positions and 360 of lane addresses.
The reorder control holds the 64 x 8 arrival bitmap, the expected mask of
each row and the registered write data of the eight banks, 512 bits for
each of the three.
The generator keeps eight 45-bit row addresses and precomputed stride
multiples. The layout adds 15,245 cells, 38% of the synthesized count:
a buffer at nearly every one of the top's ports (about 3,500), hold
buffers, and repair buffers,
3,290 of them on the steering buffers' eight-way write fan-out.

What every cell does
--------------------

Every synthesized cell lies in a unit of the RTL, and no cell of either
netlist drives a net that nothing reads, so no padding was found. The
largest registers of each unit (in the report) carry the RTL's own names and
widths. Nothing was cut, because the sign-off runs above prove the
synthesized netlists equal to the RTL, with 9,581 of 9,581 registers in the
partition and 9,032 of 9,032 at the top. The synthesized counts stay within
the locked cells settings, which bind them at 1.5 times the planned count
(sign-off reads 27,401 against at most 60,000 for the partition, and 40,203
against at most 51,000 for the top, buffers and ties aside). The top's count
lies above its planned 34,000, which the settings allow.

What was not checked
--------------------

The script classifies added cells by name, so a cell that the flow adds
under a synthesized name would count as synthesized. A placed cell that is
both unnamed by synthesis and of no known kind fails the run, and none
did. The placed counts of the partition come from one copy's DEF, which all
four copies share.
