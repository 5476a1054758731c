Top-level band arrangement
==========================

The first top-level floorplan put the ROB banks, the arbiter and the
writeback in the east half of the band and left the placer free in the
rest. Once clocks were real, ``ret_grant`` into ``u_chan0`` and ``u_chan1``
missed setup by 244 ps, because the grant registers stood up to 300 um from
the partitions' grant pins. These runs moved the banks and the arbiter to
the middle of the grant loop and then arranged the rest of the band until
placement met timing. Each run was ``make place-top THREADS=4`` on the
placed partition views, with ideal clocks, so the slacks compare
placements, not the final design.

Moving the banks alone made things worse. With the banks around the
middle of the loop (x = 168 um), the placer spread the ROB over the west,
put the grant registers in the channel between ``u_chan0`` and ``u_chan1``
and the steering in the east, and a bank write path from ``u_chan3`` ran
through 20 buffers::

    u_rob/bank_wdata[116]$_DFF_P_/D   1146.89  1798.92  -652.02 (VIOLATED)

A region around the banks for the ROB and the writeback kept them in the
middle, but the placer then spilled cells into the channels between the
partitions and into the strip under them, 170 um away from their loads.
Removing the rows beside the partitions, blocking those columns for the
global placer and closing the strip to all but the channel port buffers
ended that. The steering buffers still ended up in the east, each up to
250 um from its partition, so each got a region in a lower tier of the band
over its own partition. Ingress, generator and steering core then filled
the east of the upper tier while their ``op`` and ``idx`` ports stood in
the west, so they got a region there too and the ports were placed over it.

With every unit fenced, setup fell to -1563 ps: the repair buffers join no
region, the legalizer keeps them out of all regions, and they landed in the
only free corner of the band. The regions now guide only the wire-length
placement and are removed before the timing-driven one. The strip is
released last, after legalization, or the timing-driven placement spills
the band's overflow into it.

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Setup WNS
     - TNS
     - Worst endpoint
   * - Banks and arbiter in the east half
     - -65.7 ps
     - -343 ps
     - ``u_rob/bank_wdata[160]``
   * - Banks around the middle of the loop, no regions
     - -652.0 ps
     - -59,043 ps
     - ``u_rob/bank_wdata[116]``
   * - ROB region
     - -490.3 ps
     - -117,690 ps
     - steering buffer 2
   * - Rows beside the partitions removed
     - -2155.2 ps
     - -1,338,165 ps
     - ``u_agen/row_lanes[7]``, cells spilled into the strip
   * - Strip closed to other cells
     - -117.9 ps
     - -4,165 ps
     - ``scan_en`` tree, -73 ps on ``u_agen/alloc_ptr``
   * - Regions for the steering buffers
     - -492.8 ps
     - -85,613 ps
     - ``u_agen/cur_base[11]``, ports far from their units
   * - Front region, ports over it
     - -1563.0 ps
     - -933,068 ps
     - repair buffers pushed out of every region
   * - Regions removed before the timing-driven placement
     - -249.8 ps
     - -479 ps
     - cells spilled into the released strip
   * - Strip kept closed until legal
     - +19.8 ps
     - 0 ps
     - steering buffer 0

The last arrangement is the flow's. The grant registers of each partition
stand between the arbiter and their partition (``ret_grant`` of ``u_chan0``
at x = 86 um, of ``u_chan3`` at 244 um), with the owner registers of the
arbiter at x = 200 um. Routing later made the lower tier taller (run record
"Top-level routing congestion"), and with the partition's routed views the
placement meets setup by 65.8 ps. Nothing else was checked in these runs:
no clock tree, routing or sign-off.
