Channel partition: first whole sign-off run
===========================================

The first routed partition (36,183 cells, straps every 5.4 um) went through
the whole sign-off run, ``signoff run signoff/gcu_chan.toml -j 6``, in
17.5 minutes. Its verdict was SIGNOFF FAIL. Timing, clocks, electrical,
placement, routing, grid, macros, DRC and LVS passed::

    PASS  slack        36 of 36 items passed, 183 s
    PASS  clocks       10 of 10 items passed, 1041 s
    PASS  routing      6 of 6 items passed, 735 s
    PASS  drc          3 of 3 items passed, 971 s
    PASS  lvs          7 of 7 items passed, 132 s
    FAIL  ir           0 of 2 items passed, 774 s
            fail drop/VDD: 1.1266 % (at most 1), 7.89 mV at u_table1.u_macro (77.468, 16.08)
            fail drop/VSS: 1.016 % (at most 1), 7.11 mV at u_table1.u_macro (77.468, 16.08)

The drop analysis feeds the whole current of a register file (1.64 mA for
a 64x64) into one point in the middle of its M4 supply bars. Only one M5
strap of each net crossed the macro, 0.7 um from that point, and the next
M6 strap was up to 2.7 um along it. The worst standard cell (0.8%) sat in
the top rows, 4.9 um beyond the last M6 strap. Halving the strap pitch on
M5 and M6 to 2.7 um puts three straps of each net over every register file
and an M6 strap within 2.2 um of the top edge.

.. list-table:: Static drop, typical corner, 32 mW
   :header-rows: 1

   * - Strap pitch
     - VDD
     - VSS
     - Worst place
   * - 5.4 um
     - 1.13%
     - 1.02%
     - ``u_table1.u_macro``
   * - 2.7 um
     - 0.44%
     - 0.43%
     - ``u_table0.u_macro``

The 2.7 um figures come from ``signoff run signoff/gcu_chan.toml --only
slack,electrical,clocks,power,ir -j 6 --out build/signoff_chan_timing`` on
the rebuilt partition.

The other failures were not the layout's. The testbench run
``test=ring_reset,seed=1`` failed (ring byte 02 not taken by the node),
which failed bench, coverage, mutants and gatesim. The structure check
asked for the six constant low bits of ``req_addr`` under ``[[allow]]``,
and record asked for a row of ``runs/signoff.csv``.
