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
   * - ``gcu_chan``, whole run from a clean checkout at aa743d9
     - sign-off, SIGNOFF PASS
     - +124.0 ps
     - +11.2 ps
     - 0
     - 0
     - 34,252, 6,064.2 um2
     - ``release_1_0_run``
   * - ``gcu``, whole run from a clean checkout at aa743d9
     - sign-off, SIGNOFF PASS
     - +111.4 ps
     - +13.1 ps
     - 0
     - 0
     - 59,489, 8,506.7 um2
     - ``release_1_0_run``
   * - ``gcu_chan``, release 1.1, functional ECO on the 1.0 layout
     - sign-off, SIGNOFF PASS
     - +64.7 ps
     - +7.5 ps
     - 0
     - 0
     - 35,871, 6,259.6 um2
     - ``gcu_return_eco``
   * - ``gcu``, release 1.1, 1.0 layout with the ECO'd partition
     - sign-off, SIGNOFF PASS
     - +111.4 ps
     - +13.1 ps
     - 0
     - 0
     - 59,489, 8,506.7 um2
     - ``gcu_return_eco``
   * - ``gcu_chan``, release 1.1, whole run from a clean checkout at c7504cc
     - sign-off, SIGNOFF PASS
     - +64.7 ps
     - +7.5 ps
     - 0
     - 0
     - 35,871, 6,259.6 um2
     - ``release_1_1_run``
   * - ``gcu``, release 1.1, whole run from a clean checkout at c7504cc
     - sign-off, SIGNOFF FAIL (constraint audit timed out)
     - +111.4 ps
     - +13.1 ps
     - 0
     - 0
     - 59,489, 8,506.7 um2
     - ``release_1_1_run``
   * - ``gcu_chan``, release 1.1, testbench with every merged-stride offset, at e5adf59
     - sign-off, SIGNOFF PASS, and PASS with ``--release``
     - +64.7 ps
     - +7.5 ps
     - 0
     - 0
     - 35,871, 6,259.6 um2
     - ``release_1_1_run``
   * - ``gcu``, release 1.1, testbench with every merged-stride offset, at e5adf59
     - sign-off, SIGNOFF FAIL (stale pending rows only)
     - +111.4 ps
     - +13.1 ps
     - 0
     - 0
     - 59,489, 8,506.7 um2
     - ``release_1_1_run``
   * - ``gcu``, release 1.1, whole run at aecde99
     - sign-off, SIGNOFF PASS, and PASS with ``--release``
     - +111.4 ps
     - +13.1 ps
     - 0
     - 0
     - 59,489, 8,506.7 um2
     - ``release_1_1_run``
   * - ``gcu_chan``, release 1.0 configuration under version 1.6, at aecde99
     - sign-off, SIGNOFF PASS
     - +124.0 ps
     - +11.2 ps
     - 0
     - 0
     - 34,252, 6,064.2 um2
     - ``release_1_1_run``
   * - ``gcu``, release 1.0 configuration under version 1.6, at aecde99
     - sign-off, SIGNOFF PASS
     - +111.4 ps
     - +13.1 ps
     - 0
     - 0
     - 59,489, 8,506.7 um2
     - ``release_1_1_run``
   * - ``gcu_chan``, release 1.2, built anew, whole runs at b5a9087
     - sign-off, SIGNOFF FAIL, then OPEN with ``--record`` (power goal)
     - +80.7 ps
     - +7.2 ps
     - 0
     - 0
     - 33,525, 6,140.7 um2
     - ``release_1_2_run``
   * - ``gcu``, release 1.2, built anew on the 1.2 partition, at 0c6ca29
     - sign-off, SIGNOFF FAIL (levels on the partition, record)
     - +119.0 ps
     - +0.7 ps (shift)
     - 0
     - 0
     - 56,112, 8,254.5 um2
     - ``release_1_2_run``
   * - ``gcu_chan``, release 1.2 with the mends, whole run with ``--record`` on 2e11af1
     - sign-off, SIGNOFF OPEN (rate goals at 37 cycles)
     - +83.4 ps
     - +5.5 ps
     - 0
     - 0
     - 33,891, 6,151.2 um2
     - ``release_1_2_mends``
   * - ``gcu``, release 1.2 with the mends, whole run with ``--record`` on c391d11
     - sign-off, SIGNOFF FAIL (setup and power goals), rate goals and levels open
     - +106.4 ps
     - +4.8 ps
     - 0
     - 0
     - 56,277, 8,274.8 um2
     - ``release_1_2_mends``
   * - ``gcu_chan``, release 1.2 with turn mode, whole run with ``--record`` on 4512fdb
     - sign-off, SIGNOFF OPEN (power goal, 32.93 against 32.89 mW)
     - +74.7 ps
     - +3.8 ps
     - 0
     - 0
     - 34,096, 6,169.7 um2
     - ``release_1_2_mends``
   * - ``gcu``, release 1.2 with turn mode, whole run with ``--record`` on 4512fdb
     - sign-off, SIGNOFF OPEN (levels), every goal met
     - +122.1 ps
     - +5.1 ps
     - 0
     - 0
     - 54,605, 8,168.0 um2
     - ``release_1_2_mends``
   * - ``gcu_chan``, release 1.2 with the refused-element mark, whole run with ``--record`` on 4e29c95
     - sign-off, SIGNOFF OPEN (power goal, 33.03 against 32.89 mW)
     - +81.3 ps
     - +6.3 ps
     - 0
     - 0
     - 34,042, 6,180.7 um2
     - ``release_1_2_mends``
   * - ``gcu``, release 1.2 with the refused-element mark, whole run with ``--record`` on 4e29c95
     - sign-off, SIGNOFF FAIL (setup goal; power and ir without the partition's report, passed in a separate run), levels open
     - +95.6 ps
     - +3.5 ps
     - 0
     - 0
     - 56,360, 8,239.6 um2
     - ``release_1_2_mends``
   * - ``gcu_chan``, release 1.2 with LVT on the paths from ``req_ready``, whole run with ``--record`` on 4f973be
     - sign-off, SIGNOFF OPEN (power goal, 33.03 against 32.89 mW)
     - +81.3 ps
     - +6.3 ps
     - 0
     - 0
     - 34,042, 6,180.7 um2
     - ``release_1_2_mends``
   * - ``gcu``, release 1.2 with the recovery 30 ps over the goal, ``slack`` alone on 4f973be
     - sign-off, partial
     - +139.9 ps
     - +5.2 ps
     - 0
     -
     - 57,803, 8,389.5 um2
     - ``release_1_2_mends``
   * - ``gcu_chan``, release 1.2 with turn mode left after two empty cycles, whole run with ``--record`` on 80ff9ef
     - sign-off, SIGNOFF OPEN (power goal, 32.897 against 32.89 mW)
     - +77.6 ps
     - +3.9 ps
     - 0
     - 0
     - 33,741, 6,156.2 um2
     - ``release_1_2_mends``
   * - ``gcu``, release 1.2 with turn mode left after two empty cycles, whole run with ``--record`` on 80ff9ef
     - sign-off, SIGNOFF FAIL (a stale pending row; every goal met), levels open
     - +134.0 ps
     - +1.5 ps
     - 0
     - 0
     - 55,633, 8,260.8 um2
     - ``release_1_2_mends``
   * - ``gcu_chan``, release 1.2 with the power recovery by cell size, whole run with ``--record`` on 17d7e5d
     - sign-off, SIGNOFF PASS (power 32.852 against 32.89 mW)
     - +77.1 ps
     - +3.5 ps
     - 0
     - 0
     - 33,748, 6,131.4 um2
     - ``release_1_2_mends``
   * - ``gcu``, release 1.2 laid out anew on the partition with the power recovery, whole run with ``--record`` on 17d7e5d
     - sign-off, SIGNOFF PASS
     - +149.8 ps
     - +2.6 ps
     - 0
     - 0
     - 55,801, 8,215.9 um2
     - ``release_1_2_mends``
   * - ``gcu_chan``, release 1.2 with the power recovery, ``--release`` on 17d7e5d
     - sign-off, SIGNOFF PASS with the release bars
     - +77.1 ps
     - +3.5 ps
     - 0
     - 0
     - 33,748, 6,131.4 um2
     - ``release_1_2_mends``
   * - ``gcu_chan``, release 1.2 with the lane's exit after a granted pre-turn presentation, seventh build, whole run with ``--record`` on ac879cf
     - sign-off, SIGNOFF FAIL (power 32.904 against 32.89 mW)
     - +82.9 ps
     - +1.8 ps
     - 0
     - 0
     - 33,303, 6,101.3 um2
     - ``release_1_2_mends``
   * - ``gcu_chan``, seventh build with the clock leaf sizes, whole run with ``--record`` on ada2166
     - sign-off, SIGNOFF PASS (power 32.873 against 32.89 mW)
     - +88.3 ps
     - +4.1 ps
     - 0
     - 0
     - 33,395, 6,103.5 um2
     - ``release_1_2_mends``
   * - ``gcu``, release 1.2 laid out anew on the seventh build's partition, whole run with ``--record`` on ada2166
     - sign-off, SIGNOFF PASS
     - +126.3 ps
     - +2.6 ps
     - 0
     - 0
     - 54,274, 8,094.0 um2
     - ``release_1_2_mends``
The RTL was frozen at commit a2d8e68 and changed once since, to the window
depth of 12 (commit aff9391). The partition's runs at depth 16 and the
first two top runs were made on a2d8e68, the first partition run on
earlier RTL. The
area is the standard cells' (fill, taps and macros aside). Timing rests
on the register files' typical-only views, so it is an estimate in that
respect.

Run records
-----------

.. list-table::
   :header-rows: 1

   * - Record
     - Contents
   * - ``gcu_chan_runs``
     - The table of the partition's runs, with the stage each reached
   * - ``gcu_chan_routability``
     - The partition's placement judged against the global route's capacity
   * - ``gcu_chan_groute_overflow``
     - The partition's global route overflow and the hold cells behind it
   * - ``gcu_chan_first_route``
     - The partition's first detailed route
   * - ``gcu_chan_cts_macro_clocks``
     - The partition's register-file clocks moved onto the register tree
   * - ``gcu_chan_utilization``
     - The partition's core sized for its utilization after routing
   * - ``gcu_chan_signoff_1``
     - The partition's first whole sign-off run
   * - ``gcu_chan_signoff_2``
     - The partition's second whole sign-off run
   * - ``gcu_chan_signoff_3``
     - The partition's third whole sign-off run
   * - ``gcu_chan_signoff_final``
     - The partition's signed-off run at a window depth of 16
   * - ``gcu_chan_signoff_window12``
     - The partition's signed-off run at a window depth of 12
   * - ``gcu_runs``
     - The table of the top's runs, with the stage each reached
   * - ``gcu_band``
     - The arrangement of the banks and units in the top's band
   * - ``gcu_congestion``
     - The top's routing congestion
   * - ``gcu_clock``
     - The top's clock tree
   * - ``gcu_clock_skew``
     - The skew shares of the partition tree and the hierarchy
   * - ``gcu_eco``
     - The top's hold ECO in shift mode on the routed database
   * - ``gcu_power_grid``
     - The top's power grid and its feed points
   * - ``gcu_outline``
     - The top's outline from 1.53:1 to the chosen 1.90:1, run by run
   * - ``gcu_signoff_timing``
     - The timing sign-off of the top's first routed layout
   * - ``gcu_signoff_1``
     - The top's first whole sign-off run
   * - ``gcu_signoff_2``
     - The top's sign-off run on the shift-mode hold ECO
   * - ``gcu_signoff_3``
     - The top's whole sign-off run at a window depth of 12
   * - ``gcu_signoff_4``
     - The top's whole sign-off run with the 5 um M9 straps
   * - ``gcu_cells_by_unit``
     - The cells of each unit of both levels at a window depth of 12
   * - ``gcu_views``
     - The hand-off views of both levels and the timing model check
   * - ``gcu_vt_report``
     - The threshold voltages of both levels' final layouts
   * - ``gcu_boundary_trace``
     - The rate lost at 16 KB crossings, traced
   * - ``gcu_offset_streams``
     - The rate of strides 16 and 24 at 40 bytes past a block
   * - ``gcu_scattered_rate``
     - The scattered gather rate after the response splitter fix
   * - ``gcu_sustained_rate``
     - The scattered streams traced on the current RTL, and every sustained rate with shared run ends and idle counts
   * - ``release_run``
     - The whole run from a clean checkout at 0d42feb: the partition signed off, the top open on the scattered rate
   * - ``release_1_0_run``
     - The whole run from a clean checkout at aa743d9, in which both levels signed off, and the views built on it
   * - ``gcu_return_eco``
     - Release 1.1: the cause of the rate lost off a block at long round trips, the walker's look-ahead, the functional ECO of the partition and the sign-off of both levels
   * - ``release_1_1_run``
     - The whole run of release 1.1 from a clean checkout at c7504cc, and the sign-off runs on the testbench with every merged-stride offset
   * - ``release_1_1_cells``
     - The classes of the cells that release 1.1's layouts add, their causes and fixes, and the recovery they should give
   * - ``release_1_2_run``
     - Release 1.2 built anew: cells, LVT, flat timing and own checks, the two steering placements tried, and the sign-off runs
   * - ``release_1_2_mends``
     - Release 1.2 with five defects mended: the rates in four rotation phases, the return lane's rules, turn mode and the rules tried, the refused-element mark and the third builds, the top's synchronizer hold and late paths, the power workload, the second builds, and the sign-off runs

``signoff.csv`` holds the sign-off figures, and ``gcu_final.png`` and
``gcu_chan_final.png`` are the pictures of the layouts that their records name.
``gcu_chan_eco_final.png`` is the partition of release 1.1, and the top's
own layout is the same in both releases. ``gcu_chan_1_2_final.png`` and
``gcu_1_2_final.png`` are the layouts of the seventh builds of release 1.2, the
flow's pictures of the final DEFs (``make final-chan-1.2 final-top-1.2``)
scaled down with ImageMagick's ``convert -resize``.
