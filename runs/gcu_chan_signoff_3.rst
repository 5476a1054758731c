Channel partition: third whole sign-off run
===========================================

The partition placed against the global route's capacity (37,271 cells,
2.7 um straps, no gcell edge over capacity) went through
``signoff run signoff/gcu_chan.toml -j 6 --record`` in 21 minutes. Its
verdict was SIGNOFF FAIL, and every check of the layout passed, power and
ir included::

    PASS  placement    4 of 4 items passed, 31 s
    PASS  grid         7 of 7 items passed, 43 s
    PASS  lvs          7 of 7 items passed, 159 s
    PASS  slack        36 of 36 items passed, 364 s
    PASS  routing      6 of 6 items passed, 636 s
    PASS  power        3 of 3 items passed, 1101 s
    PASS  drc          3 of 3 items passed, 1213 s
    PASS  ir           2 of 2 items passed, 1248 s
    PASS  clocks       10 of 10 items passed, 1262 s

The failures are the testbench's ``core_reset`` run, which fails on the RTL
as well as on the synthesized and routed netlists::

    fail run/test=core_reset,seed=1: BENCH FAIL, after: ERROR at core cycle 6660 (8325.0 ns): ring read of register 20: 0, expected 2 to 2

That failed bench, coverage, mutants and gatesim. It is not the layout's,
and no ECO followed.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - First run
     - Second run
     - This run
   * - Setup slack, SS
     - +137.9 ps
     - +122.9 ps
     - +116.2 ps
   * - Hold slack, FF
     - +7.9 ps
     - +8.0 ps
     - +9.1 ps
   * - Mean clock arrival, SS
     - 218.9 ps
     - 232.1 ps
     - 221.0 ps
   * - Clock skew
     - 21.4 ps
     - 26.9 ps
     - 22.3 ps
   * - Static drop, VDD
     - 1.13%
     - not run
     - 0.44%
   * - Placed cells
     - 36,183
     - 37,761
     - 37,271
   * - Verdict of the layout checks
     - ir failed
     - power and ir not run
     - all passed

The worst setup path is a return lane's presentation register
(``u_rsp/g_lane[1].current``), and the worst hold path a scan shift
between two entries of the response buffer at FF. The worst output hold
is ``arr_credit[0]`` at +59.7 ps.
