Channel partition: register-file clocks on the register tree
=============================================================

The first clock tree was built with the register files' clock pins taken
off ``core_clk``, and each pin was then hung on the leaf of the register
tree nearest to it. Every leaf that took a register file made its flops
late, and the register files with them::

    clock: core_clk at SS, 9961 pins, late insertion 236.5 to 324.0 ps, early from 197.2 ps, late spread 87.5 ps
    u_eq/g_lane[0].u_queue.u_macro/rclk    278.8   324.0
    u_eq/in_addr[37]$_DFF_P_/CLK           275.0   319.7

The cause is the load. Each register file has two clock pins of 25 fF, so a
leaf with about 25 flops (about 20 fF) took 70 fF. The input registers of
the element queue sat on those leaves, and their late clock gave the worst
hold miss of the stage (-130.8 ps from ``arr_addr``).

The fix gives each register file a buffer of its own beside its clock pins,
fed from the net that feeds the nearest leaf. A ``BUFx4``, like the leaf
buffers, still left the register files about 45 ps late. A ``BUFx12f``
brings them inside the spread of the flops.

.. list-table:: Clock tree stage, SS, placed wires, 5% late derate
   :header-rows: 1

   * - Register-file clock
     - Late insertion
     - Spread
     - Register files
     - Hold buffers
   * - on the nearest leaf
     - 236.5 to 324.0 ps
     - 87.5 ps
     - 320 to 324 ps
     - 2,984
   * - own ``BUFx4``
     - 236.6 to 303.1 ps
     - 66.5 ps
     - 291 to 304 ps
     - 2,317
   * - own ``BUFx12f``
     - 236.9 to 259.1 ps
     - 22.2 ps
     - 238 to 252 ps
     - 1,991

All three runs were made on the same placed netlist (9,949 flops) with
``make cts-chan THREADS=6``. Only the clock tree stage was judged here.
Routing and sign-off followed with the third tree.
