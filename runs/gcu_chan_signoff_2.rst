Channel partition: second whole sign-off run
============================================

The partition with 2.7 um straps, a placement density of 0.58 and delay
cells for hold (37,761 cells) went through
``signoff run signoff/gcu_chan.toml -j 6 --record`` in 29.5 minutes. Its
verdict was SIGNOFF FAIL, and every check of the layout passed::

    PASS  placement    4 of 4 items passed, 28 s
    PASS  grid         7 of 7 items passed, 41 s
    PASS  lvs          7 of 7 items passed, 125 s
    PASS  electrical   13 of 13 items passed, 360 s
    PASS  slack        36 of 36 items passed, 361 s
    PASS  macros       11 of 11 items passed, 591 s
    PASS  routing      6 of 6 items passed, 862 s
    PASS  drc          3 of 3 items passed, 1048 s
    PASS  clocks       10 of 10 items passed, 1765 s

The failures came from the testbench. The RTL and the testbench were
changed in the work tree while the run was going, and the workload, one
indexed and two random runs failed on the RTL itself::

    fail run/test=workload: BENCH FAIL, after: ERROR at core cycle 4721 (5900.6 ns): channel 0: request 000050000000 mask 3000, where the closing rules give no request of that block

That failed bench, coverage, mutants and gatesim, and left power and ir
without activity, so they could not run. The static drop of this same
layout had been measured just before, with the testbench as it was then,
by ``--only slack,electrical,clocks,power,ir``: 0.44% on VDD and 0.43% on
VSS, at 32.3 mW.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - First run
     - This run
   * - Setup slack, SS
     - +137.9 ps
     - +122.9 ps
   * - Hold slack, FF
     - +7.9 ps
     - +8.0 ps
   * - Mean clock arrival, SS
     - 218.9 ps
     - 232.1 ps
   * - Clock skew
     - 21.4 ps
     - 26.9 ps
   * - Port register skew
     - 13.6 ps
     - 12.9 ps
   * - Clock slew, TT
     - 42.0 ps
     - 42.2 ps
   * - Router and deck markers
     - 0 and 0
     - 0 and 0
   * - Static drop, VDD
     - 1.13%
     - 0.44% (partial run)
   * - Placed cells
     - 36,183
     - 37,761

The worst setup path is the free-ID list of ``chan_req``
(``free_ids[1]`` to ``free_ids[63]``), and the worst hold path a scan
shift into the same list at FF. The deck's 26,387 markers lie in rules
that stock blocks break too and are not judged.
