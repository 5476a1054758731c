Runs
====

Each level keeps its table of runs, with the stage reached, setup and hold
slack, global-route overflow, router and deck markers, cells and area, and
a record of every run that decided something, failed ones included:
``gcu_chan_runs.rst`` for the partition and ``gcu_runs.rst`` for the top.
The whole sign-off runs are recorded one by one (``gcu_chan_signoff_*.rst``,
``gcu_signoff_*.rst``), and ``signoff.csv`` holds the figures that the
last recorded run of each level wrote.

.. list-table:: The runs that decided the state of each level
   :header-rows: 1

   * - Level and run
     - Stage reached
     - Setup WNS (SS)
     - Hold WNS (FF)
     - Overflow
     - Markers
     - Cells, area
     - Record
   * - ``gcu_chan``, first routed
     - sign-off
     - +137.9 ps
     - +7.9 ps
     - 0
     - 0
     - 36,183, 6,455.7 um2
     - ``gcu_chan_signoff_1`` (drop 1.13% against 1%)
   * - ``gcu_chan``, core sized for 54% routed
     - sign-off, SIGNOFF PASS
     - +177.4 ps
     - +7.7 ps
     - 0
     - 0
     - 36,807, 6,622.5 um2
     - ``gcu_chan_signoff_final``
   * - ``gcu_chan``, window depth 12, routed hold repair
     - sign-off, SIGNOFF PASS
     - +182.0 ps
     - +10.9 ps
     - 0
     - 0
     - 35,176, 6,144.2 um2
     - ``gcu_chan_signoff_window12``
   * - ``gcu``, first whole run
     - sign-off
     - +111.7 ps
     - +0.7 ps (shift, SS: -12.2 ps)
     - 0
     - 0
     - 55,180, 8,235.0 um2
     - ``gcu_signoff_1``
   * - ``gcu``, shift-mode hold ECO
     - sign-off, partial
     - see record
     - see record
     - 0
     - 0
     - 55,204, 8,182.7 um2
     - ``gcu_signoff_2``
   * - ``gcu``, window depth 12, whole run
     - sign-off, SIGNOFF OPEN
     - +146.7 ps
     - +12.7 ps (shift, FF: +12.7 ps)
     - 0
     - 0
     - 55,457, 8,225.8 um2
     - ``gcu_signoff_3``
   * - ``gcu``, M9 straps at 5 um, whole run
     - sign-off, SIGNOFF OPEN
     - +149.8 ps
     - +12.8 ps (shift, FF: +12.8 ps)
     - 0
     - 0
     - 55,471, 8,241.3 um2
     - ``gcu_signoff_4``

The RTL was frozen at commit a2d8e68 and changed once since, to the window
depth of 12 (commit aff9391). The partition's runs at depth 16 and the
first two top runs were made on a2d8e68, the first partition run on
earlier RTL. The
area is the standard cells' (fill, taps and macros aside). Timing rests
on the register files' typical-only views, so it is an estimate in that
respect.
