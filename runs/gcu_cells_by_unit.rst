Cells by unit at a window depth of 12
=====================================

In release 1.0 the design stands at 196,497 placed cells (4 x 34,252 in the
partitions and 59,489 at the top) against the requirements' estimate of
about 97,000. The estimates are about 20,000 cells for each partition and
17,000 for the top's own logic, and they give no figure for a single unit.
This record shows where the cells are.

``make unit-cells`` ran ``scripts/unit_cells.py`` on the synthesized
netlists (``build/gcu_chan/synth/gcu_chan.v``, ``build/gcu/synth/gcu.v``)
and the final DEFs of the whole run from a clean checkout at commit aa743d9
(run record *Whole run from a clean checkout at commit aa743d9*). Each file has
the SHA-256 sum that its level's sign-off report of that run records as an
input, and the DEFs match ``signoff/release_1_0.sha256``.
The script attributes every synthesized cell to the unit instance it lies
in, and every placed cell to its unit when the name is the synthesized one.
Cells that the layout flow adds are counted by kind from their names (clock
tree, hold, repair, port buffers and tie copies), in their unit where the
name carries one. Macros, taps and fill are counted apart. The script fails
on a cell of no known unit or of no known kind::

    size: gcu_chan: 27618 synthesized cells, 9597 flops, 4 macros, 0 cells drive nothing
    size: gcu_chan: 34252 placed cells, 2014 taps, 206028 fill
    size: gcu: 39860 synthesized cells, 9032 flops, 8 macros, 0 cells drive nothing
    size: gcu: 59489 placed cells, 5262 taps, 1054803 fill
    size: all levels: 150332 synthesized, 196497 placed, estimate 97000
    check: cells by unit passed

``make unit-cells-fault`` renames the element queue in a copy of the
partition's netlist, and the script rejects it::

    fault: renamed u_eq to u_pad in build/checks/unit_cells_fault/renamed.v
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
     - 15,521
     - 6,999
     - 15,658
     - 266 repair, 1 hold
   * - ``u_window`` (merge window)
     - 10,009
     - 1,988
     - 10,277
     - 404 repair
   * - ``u_req`` (request stage)
     - 1,314
     - 348
     - 1,282
     - 18 repair, 2 hold
   * - ``u_eq`` (element queue)
     - 766
     - 261
     - 994
     - 144 ties, 139 hold, 1 repair
   * - partition edge (reset flop, inverter, ties, buffers)
     - 8
     - 1
     - 3
     -
   * - added outside the units
     -
     -
     - 6,038
     - 3,041 hold, 1,410 repair, 872 port buffers, 564 clock tree, 151 ties
   * - Total, against about 20,000
     - 27,618
     - 9,597
     - 34,252
     - 7,013 added, 379 synthesized cells removed by the flow

The response stage holds 56% of the partition's synthesized cells and 73%
of its flops, and with the merge window it makes up 92% of the synthesized
count. Its three largest registers are the entries' data (4,096 bits), the
return lanes' entry data (1,024) and the entries' slot lists (832), together
85% of its flops. The merge window's largest are its entries' slots (1,152
bits), block addresses (504) and age order (132).

The layout adds 7,013 cells, 25% of the synthesized count, and 6,038 of
them lie outside every unit. Most are hold buffers (3,183) and repair
buffers (2,099), followed by port buffers (872), the clock tree (564) and
ties (295). Nearly all of the element queue's added cells are ties and hold
buffers.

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
     - 22,189
     - 4,454
     - 27,021
     - 4,404 repair, 440 ties
   * - ``u_rob`` (reorder buffer control)
     - 6,983
     - 1,634
     - 8,775
     - 1,148 hold, 644 repair
   * - ``u_agen`` (address generator)
     - 5,462
     - 922
     - 5,709
     - 247 repair
   * - ``u_wb`` (writeback)
     - 1,638
     - 537
     - 1,741
     - 105 repair
   * - ``u_ring_core`` (ring registers and counters)
     - 1,621
     - 429
     - 1,719
     - 98 repair
   * - ``u_ingress`` (op and index queues)
     - 1,476
     - 949
     - 1,551
     - 75 repair
   * - ``u_ring`` (ring node)
     - 461
     - 100
     - 474
     - 13 repair
   * - ``u_reset`` (reset distribution)
     - 15
     - 7
     - 42
     - 27 repair
   * - ``u_bank0`` to ``u_bank7`` (ROB bank wrappers)
     - 8
     - 0
     - 897
     - 504 ties, 385 hold
   * - top edge (inverters, tie, buffers)
     - 7
     - 0
     - 2
     -
   * - added outside the units
     -
     -
     - 11,558
     - 5,028 hold, 3,075 port buffers, 2,613 repair, 842 clock tree
   * - Total, against about 17,000
     - 39,860
     - 9,032
     - 59,489
     - 19,648 added, 19 synthesized cells removed by the flow

The steering unit holds 56% of the top's synthesized cells and 45% of its
placed cells. Its largest registers are the entry data of its four buffers
(2,640 bits), their write positions (384) and their lane addresses (360).
The reorder control holds the rows' arrival bits, the rows' expected masks
and the banks' registered write data, 512 bits each. The address generator
keeps eight 45-bit row addresses (360 bits), and each of the ingress index
queue's two entries is 384 bits wide.

The layout adds 19,648 cells, 49% of the synthesized count, and 11,558 of
them lie outside every unit. Repair buffers are the largest group (8,226),
and 4,404 of them sit in the steering unit. Hold buffers follow (6,561),
with 1,148 in the reorder control and 385 in the bank wrappers, then port
buffers (3,075), ties (944) and the clock tree (842). Each bank wrapper has
a single synthesized cell and 63 ties in the layout.

What every cell does
--------------------

Every synthesized cell lies in a unit of the RTL, and no cell of either
netlist drives a net that nothing reads, so no padding was found. The
largest registers of each unit (in the report) carry the RTL's register
names. Nothing was cut, because the sign-off runs of the whole run at
aa743d9 prove the synthesized netlists equal to the RTL. The next states,
clocks and resets of 9,597 of 9,597 registers were proved equal in the
partition and 9,032 of 9,032 at the top, with 225 of 225 and 820 of 820
outputs. The same runs prove the final netlists equal to the synthesized
ones on the same registers, so the cells that the layout adds change no
function.

The size check of those runs reads 27,571 cells for the partition against
at most 60,000 (40,000 planned), and 39,834 for the top against at most
51,000 (34,000 planned), buffers and ties aside. The top's count lies above
its planned size and within the limit of 1.5 times it.

What was not checked
--------------------

The script classifies added cells by name, so a cell that the flow adds
under a synthesized name would count as synthesized. A placed cell that is
both unnamed by synthesis and of no known kind fails the run, and none
did. The placed counts of the partition come from one copy's DEF, which all
four copies share. Which flow step removed the synthesized cells that are
missing from the DEFs (379 and 19) was not traced.

The equivalence proofs compare only with ``scan_en`` = 0 and leave the scan
outputs out, so they say nothing about the scan path. The sign-off figures
above come from the reports of the run at aa743d9. Those of the release
runs at commit 67fd78c were not read.
