Channel partition: signed off
=============================

The partition built on the frozen RTL (commit a2d8e68, with the testbench of
commit ba99122) and its core sized for 54% after routing went through
``signoff run signoff/gcu_chan.toml -j 6 --record`` in 21 minutes. The
verdict was SIGNOFF PASS::

    PASS  slack        36 of 36 items passed, 199 s
    PASS  bench        13 of 13 items passed, 663 s
    PASS  drc          3 of 3 items passed, 1022 s
    PASS  gatesim      20 of 20 items passed, 1037 s
    PASS  ir           2 of 2 items passed, 1174 s
    PASS  mutants      2 of 2 items passed, 1271 s
    SIGNOFF PASS gcu_chan: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The runs before it had failed on the testbench alone (``gcu_chan_signoff_2``
and ``gcu_chan_signoff_3``), and the first on the static drop
(``gcu_chan_signoff_1``). Every layout item held from the third run on.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Third run
     - This run
   * - Setup slack, SS
     - +116.2 ps
     - +177.4 ps
   * - Hold slack, FF
     - +9.1 ps
     - +7.7 ps
   * - Mean clock arrival, SS
     - 221.0 ps
     - 217.3 ps
   * - Clock skew
     - 22.3 ps
     - 24.8 ps
   * - Port registers from the mean arrival
     - 12.3 ps
     - 11.7 ps
   * - Utilization after routing
     - 58.22%
     - 54.04%
   * - Static drop, VDD
     - 0.44%
     - 0.44%
   * - Power, workload run
     - 32.1 mW
     - 32.1 mW
   * - Mutants caught, all and control
     - not run
     - 26 of 30, 18 of 20
   * - Lines and branches covered
     - not run
     - 100%, 100%

Core 83.646 x 170.640 um, die 87.966 x 174.960 um (15,391 um2), 36,807
placed cells of which 30,855 are logic. The timing and drop figures rest on
the register files' typical-only views and on the macro power that the
limits state, so they are estimates in that respect. The workload figures
that the run printed (unit stride 7.98, merged strides 7.85, scattered
4.00) miss the top's goals of 8.0, which the top's run judges.
