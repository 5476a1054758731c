Channel partition at a window depth of 12
=========================================

Trial synthesis of the partition at window depths of 12, 14 and 16 gave
27,452, 29,352 and 30,906 cells, so ``WINDOW_DEPTH`` was set to 12, the
depth nearest the estimate of 20,000 cells, and the reset value of the
merge reach with it (commit aff9391). The workload run's figures did not
move (7.98, 7.85 and 4.00 elements a cycle). The flow sized the core again
from the new cell area, to 81.000 x 162.000 um (die 85.320 x 166.320 um).

Scan enable through a clock inverter
------------------------------------

The first build stopped at the floorplan checks::

    check: scan_enable FAILED: 64 scan flops not on scan_en

Timing repair had buffered the enable tree of ``u_req`` with a
``CKINVDCx20_ASAP7_75t_R``, and the check followed only cells named
``BUF*`` and ``INV*``. The check now counts a clock inverter as an
inverter, and the damaged layout of the floorplan fault case puts one
scan enable behind a single clock inverter, which the check rejects.

Hold after routing
------------------

The routed partition missed hold at FF by 2.8 ps in the flow's report, and
sign-off's layout and timing groups (``--only`` with every group but the
testbench's, ``--out build/chan12_layout``) agreed::

    FAIL  slack        34 of 36 items passed, 249 s
        fail hold/func/FF: -0.003871 ns (at least 0), scan_in[2] to u_rsp/g_entry[7].entry_data[386]$_DFF_P_/SI
        fail hold/shift/FF: -0.003871 ns (at least 0), scan_in[2] to u_rsp/g_entry[7].entry_data[386]$_DFF_P_/SI

The repair at global route had met every path with its 10 ps margin, and
the routed wires then took up to 13 ps from port and chain-head paths. The
flow now has a stage ``7_eco`` that repairs hold on the extracted wires
with a margin of 8 ps and routes the touched nets again, as the top's ECO
does. It added 750 delay cells and left no router marker.

.. list-table:: Flow's figures on extracted wires, ``make final-chan THREADS=8``
   :header-rows: 1

   * - Figure
     - After detailed route
     - After the routed hold repair
   * - Setup WNS, SS
     - +168.4 ps
     - +168.4 ps
   * - Hold WNS, FF
     - −2.8 ps
     - +11.7 ps
   * - Cells
     - 34,426
     - 35,176
   * - Utilization
     - 54.79%
     - 55.11%

Sign-off
--------

``signoff run signoff/gcu_chan.toml -j 8 --record`` on that layout, with the
testbench sized for the 12-entry window (commit c72ade2), took 19 minutes::

    PASS  slack        36 of 36 items passed, 156 s
    PASS  bench        13 of 13 items passed, 438 s
    PASS  ir           2 of 2 items passed, 672 s
    PASS  drc          3 of 3 items passed, 726 s
    PASS  mutants      2 of 2 items passed, 882 s
    PASS  clocks       10 of 10 items passed, 1147 s
    SIGNOFF PASS gcu_chan: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Window depth 16 (``gcu_chan_signoff_final``)
     - Window depth 12
   * - Synthesized cells
     - 30,902
     - 27,448
   * - Placed cells
     - 36,807
     - 35,176
   * - Die
     - 87.966 x 174.960 um
     - 85.320 x 166.320 um
   * - Utilization after routing
     - 54.04%
     - 55.11%
   * - Setup slack, SS
     - +177.4 ps
     - +182.0 ps
   * - Hold slack, FF
     - +7.7 ps
     - +10.9 ps
   * - Clock skew
     - 24.8 ps
     - 32.9 ps
   * - Port registers from the mean arrival
     - 11.7 ps
     - 18.3 ps
   * - Static drop
     - 0.44%
     - 0.44%
   * - Power, workload run
     - 32.1 mW
     - 31.8 mW
   * - Mutants caught, all and control
     - 26 of 30, 18 of 20
     - 27 of 30, 19 of 20
   * - Lines and branches covered
     - 100%, 100%
     - 100%, 100%

The timing, power and drop figures rest on the register files'
typical-only views and on the macro power that the limits state, so they
are estimates in that respect. The mutants differ from the earlier run's
set, so the counts are not directly comparable.
