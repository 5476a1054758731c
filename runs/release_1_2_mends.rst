Release 1.2: five defects mended, and the rates in every rotation phase
=======================================================================

Release 1.1 as shipped had five defects: a lone refused element that never
met its pair's turn at the partition's return lane, rate losses at the
stated longest round trips of unit stride off a block (37 cycles) and of
stride 24 (41 cycles), the core copy of ``CFG`` resetting to reach 16, and
a snapshot cleared under the ring's read at the start of a core reset. Its
rate runs also took every stream in one relation between its first block's
channel and the bank-pair rotation, while the documents claimed every base.
Release 1.2 takes the mends as patches of its own
(``eco/rtl_1_2_chan.patch``, ``eco/rtl_1_2_top.patch``,
``eco/tb_1_2.patch``), and both levels were laid out once more from them.

Rates in four phases
--------------------

The workload now runs each stream in the four phases of the rotation,
counted from the core reset, and takes each figure as the lowest over them.
On release 1.1's RTL, in Verilator, rate and idle writeback cycles by phase:

.. list-table::
   :header-rows: 1

   * - Run, stream
     - Phase 0
     - Phase 1
     - Phase 2
     - Phase 3
   * - 37 cycles, unit stride 8 bytes past a block
     - 8.000, 0
     - 7.529, 28
     - 7.529, 28
     - 7.529, 28
   * - 39 cycles, stride 24 at 24 to 56 bytes past a block
     - 8.000, 0
     - 7.275 to 7.340, 40 to 48
     - 8.000, 0
     - 8.000, 0
   * - 41 cycles, stride 24, 40 bytes past, repeated
     - 8.000, 0
     - 8.000, 0
     - 7.772, 38
     - 8.000, 0
   * - 41 cycles, stride 24, 48 bytes past, repeated
     - 8.000, 0
     - 8.000, 0
     - 7.515, 36
     - 8.000, 0

The earlier runs, all in phase 0, had passed every one of these. The loss at
39 cycles was not known before, and release 1.0's RTL shows it too.

The return lane
---------------

A refused element was a candidate again two cycles after its refused
presentation whatever its pair, so a lone one kept the parity of its first
presentation and missed every turn in two of the four phases. It is now a
candidate then only in its pair's turn, and otherwise waits a cycle and is
ranked with the others. The top's case (one element on channel 0 ahead of
60 younger ones, all on bank 0) wrote the oldest row back 10, 70, 12 and 70
cycles after its response in the four rotations before, and 10, 13, 12 and
15 after (``return_turn``); the partition alone under an arbiter that
grants only in turn never granted it in phases 0 and 2 before, and within 5
cycles after (``return_lane``). The same mend took stride 24 at 41 cycles to
8.000 with no idle cycle in every phase, so the look-ahead's loss there came
through the same re-presentation.

A lane-only bench outside the project found a case that the mend leaves
open: with an element of another pair arriving every 4 cycles, a waiting
refused element can be presented in the cycle before its turn, be refused,
and so miss the turn, since no element is presented two cycles in a row. 8
of 272 directed cases waited the whole stream (1,993 cycles). Sixteen other
rules were simulated. Those that bound every case cost a stream its rate at
41 cycles: a per-pair count of refusals in the cycle before the turn, the
best of them, bounded the wait at 9 cycles and mended unit stride 8 bytes
past a block in two more phases, but read 7.111 with 64 idle cycles on
stride 24 at 40 bytes past a block with the first block on channel 0, and
its logic on the lane's pick path left the partition's routed setup slack
at +42.0 ps in the flow (``build/gcu_chan_p2r``, not kept) against the goal
of +64.7. The simple rule is kept, and the case stands in
``signoff/pending`` (``return-lane-wait``).

Unit stride 8 bytes past a block at 37 cycles keeps its loss in three phases
(7.529). A walker that held back an element of the pair after the timely
one mended it in all four phases, but cost stride 24 at 40 bytes past a
block 7.54 to 7.63 at 41 cycles in every phase, so it was not taken.

The top
-------

Both copies of ``CFG`` now reset to the reach of one ``WINDOW_DEPTH``
constant (12), and a probe outside the project read the request of a lone
element 27 cycles after its operation after a core reset inside a ring
reset, against 31 before (``reach_reset``). The core domain no longer
clears the snapshot, and the ring reads zero until a snapshot launched
since the last reset of either domain is acknowledged. A monitor outside the
project counted 12 changes of the snapshot within 1.25 ns of a ring edge
that could read it in ``core_reset`` on release 1.1, and none on release
1.2. The sign-off command's crossings check passed on the rebuilt top.

Layouts
-------

Both levels were built once more from the patched sources (``make
final-chan-1.2 final-top-1.2 THREADS=8``) on release 1.0's rebuilt layouts,
whose final DEFs again had the release hashes (``make signoff-hashes``).
The whole chain, 1.0 and 1.2, took about 15 minutes on this machine. The
first sign-off run of the top failed hold on one end in shift mode at FF::

    fail hold/shift/FF: -0.000562 ns (at least 0), u_ring/cfg_toggle$_SDFFE_PP0P_/QN to u_ring_core/u_sync_cfg/meta$_DFF_P_/D; 1 of 21397 endpoints miss

The scan clock enters at ``ring_clk`` and ``core_clk`` and reaches the
two sides of each synchronizer through different trees, and the flow's flat
timing read that end at +8.9 ps. The flat hold stage now gives synchronizer
first stages a margin of 15 ps, which added 2 delay cells at the top.

.. list-table:: Layouts of release 1.2, before and after the mends
   :header-rows: 1

   * - Figure
     - ``gcu_chan`` before
     - ``gcu_chan`` after
     - ``gcu`` before
     - ``gcu`` after
   * - Placed cells, taps and fill aside
     - 33,525
     - 33,891
     - 56,112
     - 56,277
   * - LVT cells
     - 997
     - 1,206
     - 1,468
     - 1,454
   * - Cell area
     - 6,140.7 um2
     - 6,151.2 um2
     - 8,254.5 um2
     - see Sign-off
   * - Setup WNS at SS, sign-off
     - +80.7 ps
     - +83.4 ps
     - +119.0 ps
     - see Sign-off
   * - Hold WNS at FF, sign-off
     - +7.2 ps
     - +5.5 ps
     - +0.7 ps (shift)
     - see Sign-off

The own checks passed on the new layouts (``make checks-1.2 THREADS=3``):
191,841 placed cells in all against the budget of 194,052; flat timing
through the hierarchy at SS and FF in both modes, worst hold +5.4 ps;
insertion 386.2 ps at SS against 595; skew 77.5, 57.1 and 47.8 ps at SS,
TT and FF against 100; the scan shift of every chain and the four-state
runs of both levels.

Power
-----

The partition's power goal (at most 32.89 mW, release 1.1's 32.90 on the
workload of that release) had missed at 32.97 mW in the first build of
release 1.2. The clock's share was traced by instance
(``power/instances.tsv`` of the runs, with each clock buffer placed
behind a clock gate or not from the netlist). Switching power of the tree
was the same in both releases (0.889 against 0.892 mW), and the excess was
internal power of the buffers ahead of the clock gates, which toggle in
every cycle: 60 BUFx8 where release 1.0's tree had 51 BUFx4, 0.291 against
0.202 mW. A fourth build with every sink cluster driven by BUFx4 put 968
buffers into the tree and read 33.108 mW, so it was dropped. The build of
the mended sources, whose tree came out with 42 BUFx4 and 29 BUFx8 ahead of
the gates, read 32.791 mW in its recorded run (clock 1.398 mW) on the
four-phase workload, and 32.882 mW (clock 1.427 mW) in a power-only run of
a scratch copy of the configuration on the workload of one phase, the
activity of release 1.1's figure. Both meet the goal, so the row left
``signoff/pending``.

Sign-off
--------

The partition's whole run with ``--record`` (``signoff run
signoff/gcu_chan_1_2.toml -j 12 --record``, 58 minutes) on the sources of
commit 2e11af1 (later commits change documents only) and the layouts above::

    PASS  bench        15 of 15 items passed, 1529 s
    PASS  gatesim      24 of 24 items passed, 2506 s
    PASS  mutants      2 of 2 items passed, 2663 s
    PASS  power        3 of 3 items passed, 3396 s
    OPEN  goals        5 of 7 items passed, 0 s
            fail bench_long_unit_stride_epc: 7.529 (at least 8) [open: ...]
            fail bench_long_merged_stride_epc: 7.529 (at least 8) [open: ...]
    SIGNOFF OPEN gcu_chan_1_2 (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

Setup +83.4 ps at SS, hold +5.5 ps at FF in both modes, power 32.79 mW,
cell area 6,151.2 um2, clock skew 21.7 ps, static drop 0.445%,
utilization 55.0%, lines and branches 100%, mutants 96.7% and 100% in
control logic, no DRC or router marker, and 120 figures written to
``runs/signoff.csv``. The rates at 24 cycles read 8.000, 8.000 and 4.000.

The top's first whole run on the mended sources (``--out
build/signoff/b_top_whole``, before the measured table and the synchronizer
margin) passed lock, size, structure, design, crossings, frozen, equiv,
lvs, placement, rtl, parasitics, electrical and corners. It failed bench
and coverage on ``workload_long`` (idle cycles at 37 cycles, before the
table took the measured round trips), slack on the synchronizer end above,
and power and ir for want of the partition's report, whose run was going
on beside it. It was stopped there. The top's recorded whole run (``signoff run signoff/gcu_1_2.toml -j 14
--record``, 91 minutes) on the sources of c391d11 and the partition's
recorded report::

    PASS  slack        36 of 36 items passed, 1936 s
    PASS  bench        16 of 16 items passed, 2126 s
    PASS  sdc          23 of 23 items passed, 5462 s
    OPEN  levels       0 of 1 items passed, 0 s
            fail gcu_chan: build/signoff/gcu_chan_1_2/report.json says OPEN [open: ...]
    FAIL  goals        6 of 10 items passed, 0 s
            fail setup_slack_ns: 0.10645 (at least 0.1114)
            fail power_mw: 192.19 (at most 191.5)
            fail bench_long_unit_stride_epc: 7.529 (at least 8) [open: ...]
            fail bench_long_merged_stride_epc: 7.529 (at least 8) [open: ...]
    SIGNOFF FAIL gcu_1_2 (not signed off): 28 passed; failed: goals; open: levels; not applicable: antenna, rebuilt, faults, record

Hold is +4.8 ps at FF in both modes, so the synchronizer margin held.
Setup at SS is +106.4 ps against the goal of +111.4 ps (release 1.1's
figure; the first build of release 1.2 read +119.0), on a path of the
address generator (``u_agen/cur_indexed`` to ``u_agen/row_addr[44]``) that
the mends do not touch, which came out 5 ps slower in the new synthesis and
placement. Power is 192.19 mW against at most 191.5, with the register
files at 176.37 mW, on the four-phase workload; release 1.1's figure and
the first build's 191.21 mW took one phase, and no one-phase measurement of
the top was made. Cell area 8,274.8 um2, static drop 1.33%, lines 100%,
branches 99.73%, mutants 90.0% and 100% in control logic, no DRC or
router marker, and 121 figures written to ``runs/signoff.csv``. Both goal
misses stand in ``signoff/pending``; no further build fitted in the
session.

Turn mode
---------

The mend of the return lane above left two things open: unit stride 8
bytes past a block read 7.529 at 37 cycles in three of four phases, and a
refused element could starve among a stream of another pair. Both come from
one presentation: a lone element shown in the cycle before its pair's turn
meets the owner of the pair, is refused, and cannot be shown in its turn.
A probe trace of unit stride 8 bytes past a block, repeated, at 37 cycles
in phase 1 showed it at every operation boundary: lane 1 of partition 1
takes two elements in turn and then the entry's last element, of pair 0,
while the entry ahead has no slot list yet. That element is shown one cycle
before its turn, refused by partition 2 on its own pair 0, and shown again
four cycles later, which leaves a backlog of one pair-0 element for the
whole operation and every row held 4 cycles longer.

A walker that took another element first could not help there, because
the late element is the entry's last. Holding such an element back in
every cycle (the rules tried in the earlier round) cost stride 24 at 40
bytes past a block 7.757 at 41 cycles in every phase. There the trace
showed a shifted steady state: lane 0 of every partition presents the pair
two ahead of its own and lane 1 the next pair, all granted, because the four
partitions are shifted alike, and with 23 + 41 = 64 rows in flight one
cycle held back at the start leaves the lane one element behind for good.
Turn mode separates the two regimes: a lane enters it on a grant in its
pair's turn or a refusal in the cycle before a turn, leaves it on a grant
out of turn or when empty, and holds the lone element only in turn mode
(*Channel partition*, section Return lanes; ``eco/rtl_1_2_chan.patch``,
commit 7f3512a). Twelve rule variants were swept; the table counts the
cells that miss 8.000 (4.000 scattered) or show an idle writeback cycle,
over unit stride at every offset from 33 to 37 cycles, stride 24 at every
offset from 35 to 41, stride 16 at 38 and 39, stride 32 below 32 bytes at
43 and scattered at 60, in four phases (944 cells).

.. list-table:: Lane rules against the goal streams, probe bench
   :header-rows: 1

   * - Rule
     - Cells that miss
     - Lane-only bench, worst wait
   * - Release 1.2 before turn mode
     - 19
     - 1,993 cycles (8 of 272 cases over 12)
   * - Hold in every cycle before the turn
     - 8, all stride 24 at 40 bytes past a block at 41 cycles
     - 5 cycles
   * - Walker fallback order
     - 68
     - not run
   * - Turn mode
     - 1
     - 7 cycles (none over 12)

The one cell that turn mode misses is stride 24 on repeated bases 48 bytes
past a block at 41 cycles with the first block on channel 3: 7.529 with 32
idle writeback cycles, where the earlier rule read 8.000. Lane 0 of
partition 0 is in turn mode after two grants in turn and holds back a
waiting element that the earlier rule presented out of turn and had
granted, since the owner of its pair swaps onto pair 1. Five narrower
conditions (a fresh entry, a passed-over flag, the only candidate, a longer
grant history) each lost elsewhere. The row stands in ``signoff/pending``
(``stride24-48-repeated``).

A second sweep ran every goal stream at every round trip from 24 to 44
cycles and at 60, in four phases, on the same probe build. Every stream
reads its rate with no idle writeback cycle up to its row of release 1.1's
table (unit stride 37, 38 at 16 bytes past a block; stride 16 38 and 39;
stride 24 41; stride 32 below 32 bytes 43; scattered 60), but stride 24
48 bytes past a block, whose longest round trip is 40. The specification's
tables and the testbench's table of longest round trips take these values
(commits 232fd4a and ad7f375). No stream showed an idle writeback cycle at
8.000.

The testbench's return-path model takes turn mode as the specification
states it, and ``mixed`` then passes on the new lane and fails on the
earlier one (``REFUSED`` 248 against 246). The lane bench gained 48 cases,
a lone element among a stream of another pair in each phase, pair and
arrival offset (commit 4512fdb): the new lane grants every lone element
within 5 cycles of its first presentation and every stream element within
6, and the earlier rule fails 5 cases, four of which wait the whole stream
(261 cycles).

Second builds
-------------

Both levels were laid out a second time in one run each, from the sources
with turn mode (``make final-chan-1.2 final-top-1.2 THREADS=8``, about 15
minutes together). The top's routed repair stage now gives the paths under
its setup goal LVT cells before the RVT recovery (commit 64123aa,
*Top-level flow*, section Release 1.2). On the first top of the session,
rebuilt from its routed database on the earlier partition, that step put 8
LVT cells on the address generator's path and a slack-only sign-off run
read +113.4 ps, against +106.4 before. On the second top it found no path
under the goal with an RVT cell left: its worst paths in the layout's
timing run from the partitions' scan outputs to the top's ports (+84.7 ps),
and a slack-only sign-off run read +122.1 ps.

The power goals are measured on release 1.1's workload, one rotation phase
a stream (commit 9297dba). The top of c391d11 read 192.19 mW on the
four-phase workload and 190.71 mW on the one-phase one in a power-only run
(partitions at 32.79 mW each). Its macro power of 176.37 mW holds the four
partitions at their own run's figure (131.16 mW), the eight register files'
Liberty power (35.61 mW) and the limits' 1.2 mW a register file; the top's
own cells took 15.81 mW.

.. list-table:: Layouts of release 1.2, before and after turn mode
   :header-rows: 1

   * - Figure
     - ``gcu_chan`` before
     - ``gcu_chan`` after
     - ``gcu`` before
     - ``gcu`` after
   * - Synthesized cells
     - 29,550
     - 29,118
     - 40,823
     - 39,784
   * - Placed cells, taps and fill aside
     - 33,891
     - 34,096
     - 56,277
     - 54,605
   * - LVT cells
     - 1,206
     - 1,192
     - 1,451
     - 1,498

The own checks passed on the second layouts (``make checks-1.2 THREADS=2``
on commit 4512fdb, after the scan check took clock inverters as path cells
in commit 092f665): 190,989 placed cells in all against 194,052; flat
timing at SS and FF in both modes, worst hold +6.3 ps at FF and worst setup
+64.6 ps at SS; insertion 388.6 ps at SS against 595; skew 80.9, 57.7 and
44.7 ps at SS, TT and FF against 100; every scan chain shifted, 2,404 to
2,405 flops a chain; the four-state runs. ``make checks-1.2-fault`` saw
every own check reject its bad input. ``make sim`` passed its 19 runs and
``return_lane`` with the probes. ``make views-1.2 check-models-1.2 THREADS=2``
wrote 12 files a level into ``build/views_1_2`` from these layouts, and
every timing model agreed with its routed level at SS, TT and FF (6,976
and 27,184 port arcs); the damaged model was rejected.

Sign-off of the second builds
-----------------------------

The partition's first whole run on the sources of 4512fdb (``signoff run
signoff/gcu_chan_1_2.toml -j 10 --record``, 52 minutes) read both rate
goals at 8.000 and failed ``goals`` on the two pending rows under which
nothing failed any more, and on power at 32.93 mW. With the rows taken out
and the power miss listed (commit 960ee6e), the second whole run
(``-j 14``, 43 minutes) read::

    PASS  slack        36 of 36 items passed, 197 s
    PASS  bench        15 of 15 items passed, 1415 s
    PASS  gatesim      24 of 24 items passed, 1706 s
    PASS  mutants      2 of 2 items passed, 1860 s
    PASS  power        3 of 3 items passed, 2465 s
    OPEN  goals        6 of 7 items passed, 0 s
            fail power_mw: 32.93 (at most 32.89) [open: ...]
    SIGNOFF OPEN gcu_chan_1_2 (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

Setup +74.7 ps at SS, hold +3.8 ps at FF, rates 8.000, 8.000 and 4.000 at
24 and at 37 cycles, cell area 6,169.7 um2, clock skew 17.3 ps, static
drop 0.445%, utilization 55.1%, lines and branches 100%, mutants 96.7% and
100% in control logic, no DRC or router marker. The bench list took 42 s.
Against the build before turn mode, power rose from 32.88 to 32.93 mW:
clock 1.427 to 1.449 mW and combinational 3.075 to 3.107 mW.

The top's whole run (``signoff run signoff/gcu_1_2.toml -j 12 --record``,
72 minutes, beside the landing check) on the same sources and the
partition's recorded report::

    PASS  slack        36 of 36 items passed, 1783 s
    PASS  bench        16 of 16 items passed, 1610 s
    PASS  power        4 of 4 items passed, 2944 s
    PASS  sdc          23 of 23 items passed, 4332 s
    OPEN  levels       0 of 1 items passed, 0 s
            fail gcu_chan: build/signoff/gcu_chan_1_2/report.json says OPEN [open: ...]
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF OPEN gcu_1_2 (not signed off): 29 passed; open: levels; not applicable: antenna, rebuilt, faults, record

Every goal of the top is met: setup +122.1 ps at SS against +111.4, power
191.22 mW against 191.5 on the one-phase workload (the four partitions at
their 32.93 mW, the register files' Liberty power 35.59 mW and the top's
cells 14.31 mW), cell area 8,168.0 um2 against 8,506.6, and the rates at 37
cycles 8.000, 8.000 and 4.000. Hold +5.1 ps at FF, static drop 1.32%,
clock skew of the top's own registers 43.3 ps, 39,784 synthesized and
54,605 placed cells, lines 100%, branches 99.74%, mutants 90.0% and 100%
in control logic, no DRC or router marker. Only ``levels`` stays open, on
the partition's power goal.

Refused-element mark
--------------------

Turn mode left a lone refused element starved in one case: a lone element
of pair 0 among a stream of another pair's elements, under an arbiter that
refuses pair 0 out of its turn and grants every other presentation. The
element is refused in the cycle before its turn, which puts the lane in
turn mode, but the stream element presented out of turn in the next cycle
is granted and ends the mode, so in the cycle before the next turn the
lone element is presented again. A new bench of 96 such cases
(``gcu_chan_ret_stream_tb``, commit 07cf155) failed 16 of them on the lane
of 8f453b5, with waits of 41 to 81 cycles and up to 20 refusals in the
cycle before the turn. Each buffer entry now carries a mark, set by such a
refusal and cleared when the entry is written, and a marked element is left
out of the cycle before its pair's turn in every mode (commit 4a12a8c). All
96 cases then pass at window depths 24 and 12, the lone element within 5
cycles and every stream element at its first presentation, and the
existing lane bench still passes (``make sim-lane``).

The mark does not change the one cell that turn mode misses, stride 24 on
repeated bases 48 bytes past a block at 41 cycles in phase 3 (7.529, 32
idle writeback cycles). The probe bench of the earlier sweeps took 26 lane
rules over the same 944 cells, each with the mark; the table gives the
families.

.. list-table:: Lane rules with the mark, probe bench, 944 cells
   :header-rows: 1

   * - Rule
     - Cells that miss
     - Stride 24, 48 bytes, repeated, 41 cycles, phase 3
   * - Turn mode (the release)
     - 1
     - 7.529
   * - Refusal mode: set by a refusal in the cycle before a turn, cleared
       by a grant there, for the lane or for each pair, with turn mode's
       hold for a lone element that is the only candidate
     - 4 (stride 24 at 40 bytes past a block, 41 cycles, two phases)
     - 8.000
   * - The same, refusal mode cleared also by far grants, by an empty lane
       or after 32 or 64 cycles
     - 6 to 34
     - 7.529 to 8.258
   * - Turn mode's hold only after two grants in turn, or only for the only
       candidate, in several forms
     - 4 to 82
     - 7.529 mostly
   * - Refusal mode alone
     - 11 and 12
     - 8.000

Traces of the rules that mend the cell show why none keeps every stream.
The rules see only the lane's own history, and in the missed cell and in a
cell that needs the hold (stride 24, 32 bytes past a block, 39 cycles,
phase 1) the lane holds the same kind of contents, a lone element of the
next turn's pair and one of the pair two ahead, after grants in turn. Where a refusal mode mends the cell it stays set for hundreds of
cycles in the shifted regime of stride 24 at 40 bytes past a block, in
which the lane makes no presentation before a turn that could clear it,
and holds an element at the next operation boundary. At 23 + 41 = 64 rows
in flight one cycle lost there leaves the lane behind for the stream.
The release keeps turn mode with the mark, and the cell stays open
(``stride24-48-repeated`` in ``signoff/pending``). The testbench's table
gives stride 24 41 cycles at every offset again (commit 07cf155), so
``workload_41`` now fails on that stream; ``make -k sim`` passed the other
18 runs and both lane benches.

Third builds
------------

Both levels were laid out once more from these sources (``make
final-chan-1.2 final-top-1.2 THREADS=8``). The partition's clock tree aims
at 75 ps of slew at SS in place of 60 ps (commit 93aa477). On the previous
sources a power-only run read 32.902 mW against 32.930, with 342 clock
buffers against 567 and clock power 1.420 against 1.449 mW. A ``BUFx4`` at
the register files' clock pins, tried with it, put their clock 33 ps later
and the skew through the hierarchy at 112.2 ps at SS, over the 100 ps
limit, so they keep ``BUFx12f``, as *Channel partition flow* found for
release 1.0. A spacing rule on every clock net cost 30 ps of setup for
0.02 mW and was dropped. On the new partition the top's global route at a
density of 0.60 overflowed by one track on four gcell edges; at 0.58 it
routed clean.

.. list-table:: Layouts of the third builds
   :header-rows: 1

   * - Figure
     - ``gcu_chan``
     - ``gcu``
   * - Synthesized cells
     - 29,255
     - 40,753
   * - Placed cells, taps and fill aside
     - 34,042
     - 56,360
   * - Setup, layout timing at SS
     - +69.7 ps
     - +98.1 ps
   * - LVT cells kept by the recovery
     - 689
     - 646

``make checks-1.2 THREADS=2`` passed on these layouts: 192,528 placed
cells in all, flat timing worst hold +5.1 ps (shift, SS) and worst setup
+69.6 ps, insertion 403.4 ps at SS, skew 84.4 ps at SS, every chain
shifted, the four-state runs; ``make checks-1.2-fault`` saw every check
reject its bad input. ``make views-1.2 check-models-1.2 THREADS=2`` agreed
at SS, TT and FF on 6,976 and 27,184 port arcs and rejected the damaged
model.

Sign-off of the third builds
----------------------------

The partition's first whole run (``signoff run signoff/gcu_chan_1_2.toml
-j 8 --record`` on commit 93aa477) errored on ``mutants``: the mutant runs
build the extra benches on a netlist of ``gcu_chan``, which has no
parameters, and the stream bench set ``WINDOW_DEPTH``. With the bench at
the design's depth (commit 4e29c95) the second whole run, 63 minutes beside
the top's run, read::

    PASS  slack        36 of 36 items passed, 241 s
    PASS  bench        15 of 15 items passed, 3016 s
    PASS  power        3 of 3 items passed, 3333 s
    PASS  mutants      2 of 2 items passed, 3752 s
    PASS  gatesim      24 of 24 items passed, 3772 s
    OPEN  goals        6 of 7 items passed, 0 s
            fail power_mw: 33.033 (at most 32.89) [open: ...]
    SIGNOFF OPEN gcu_chan_1_2 (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

Setup +81.3 ps at SS, hold +6.3 ps at FF, cell area 6,180.7 um2, 29,255
synthesized and 34,042 placed cells, 1,110 LVT cells, clock skew 20.2 ps,
clock slew 52.6 ps at TT against 60, static drop 0.445%, lines and
branches 100%, mutants 96.7% and 100% in control logic, rates 8.000, 8.000
and 4.000 at 24 and at 37 cycles. The bench list took 47 s against the 40
s advised. Power read 33.033 mW against the second build's 32.930:
combinational 3.183 against 3.107 mW, sequential 4.196 against 4.167,
clock 1.446 against 1.449. The tree at 75 ps gave back its 0.03 mW of clock
power against the second build's tree of 60 ps only on the second build's
sources; on these the clock read the same, and the combinational and
sequential power rose with the mark's flip-flops and the terms it adds to
every entry's choice.

The top's whole run (``signoff run signoff/gcu_1_2.toml -j 7 --record`` on
the same sources) was started beside the partition's to fit the session.
The sign-off command empties a run's folder as it starts, so the top found
no partition report and its ``power`` and ``ir`` checks errored; a run of
``power``, ``ir`` and ``levels`` alone after the partition's had finished
(``--out build/signoff/gcu_1_2_power``) read::

    PASS  power        4 of 4 items passed, 1228 s
    PASS  ir           2 of 2 items passed, 1896 s
    OPEN  levels       0 of 1 items passed, 0 s
            fail gcu_chan: build/signoff/gcu_chan_1_2/report.json says OPEN [open: ...]

with 191.41 mW against the goal of 191.5 and a static drop of 1.32%. The
whole run read::

    PASS  slack        36 of 36 items passed
    PASS  bench        16 of 16 items passed
    PASS  sdc          23 of 23 items passed, 6088 s
    PASS  routing      6 of 6 items passed, 6223 s
    FAIL  goals        8 of 10 items passed, 0 s
            fail setup_slack_ns: 0.095634 (at least 0.1114)
    SIGNOFF FAIL gcu_1_2 (not signed off): 26 passed; failed: power, ir, goals; open: levels; ...

Setup +95.6 ps at SS misses the goal of +111.4 ps, where the second build
read +122.1. The worst paths run from ``ch2_req_ready`` and its three
twins through the top's input buffer into each partition, whose timing
view takes 329 ps of setup at ``req_ready``, with the input budget counted
from the mean clock arrival of the top's registers, 394.6 ps at SS on this
tree. The row ``gcu_1_2:goals:setup_slack_ns`` now lists it. Hold +3.5 ps
at FF, cell area 8,239.6 um2 against 8,506.6, rates 8.000, 8.000 and 4.000
at 37 cycles, lines 100%, branches 99.74%, mutants 90.0% and 100% in
control logic, no DRC or router marker.

Fourth builds
-------------

The top's setup miss of the third build had two parts. The paths from
``chN_req_ready`` into the partitions had no RVT cell left at the top, and
inside the partition the recovery had given the fan-out of ``req_ready``
RVT cells, since that path had 134.7 ps of slack against the partition's
own budget. The top's budget of 500 ps, its input buffer and its
registers, clocked about 23 ps after the partition's own, bring
``req_ready`` to the pin about 34 ps later than the partition's budget of
530 ps assumes, and the view adds 5 ps: 134.7 - 39.1 = 95.6. Second, the
path from ``u_chan3/evt_rsp`` through nine top buffers read +126.3 ps in
the layout's timing and +102.4 ps at sign-off, whose parasitics hold about
5% more capacitance on the long nets (11.94 against 11.3 fF on the first
net of the chain).

Commit 4f973be therefore gives the paths from ``req_ready`` LVT twins after
the partition's recovery, up to 175 ps of slack, and moves the top's LVT
step and recovery from the goal plus 5 ps to the goal plus 30 ps, with up
to 200 paths for the LVT step. The partition, laid out again, kept its
cells (34,042) and area (6,180.7 um2); the new step changed 8 cells, and
the worst path from ``req_ready`` went from +134.2 to +207.7 ps.
Its whole run (``signoff run signoff/gcu_chan_1_2.toml -j 7 --record``)
read SIGNOFF OPEN with 28 checks passed and power unchanged at 33.033 mW,
setup +81.3 ps and hold +6.3 ps. The top, laid out anew on its views,
read +139.85 ps of setup at SS in a run of ``slack`` alone (``--only slack
--out build/signoff/t_top_slack3``), with 57,803 placed cells and 8,389.5
um2.

Fifth builds
------------

The remaining rate miss, stride 24 on repeated bases 48 bytes past a block
at 41 cycles in rotation phase 3, comes from the lane leaving turn mode in
the one cycle in which it is empty between two operations, so that it then
presents the next operation's first lone element in the cycle before its
turn, where the owner of its pair refuses it. The lane now leaves turn mode
only after two empty cycles in a row (one flip-flop a lane, commit
80ff9ef), and the testbench's return-path model follows it. In the probe
build of the bench::

    rule                           goal cells   misses
    turn mode, mark (release)      944          1   s24 48 past repeated, F41, phase 3: 7.529/32
    exit after two empty cycles    944          0

The sweep of every round trip from 24 to 44 cycles and 60 in four phases
(88 runs, all 79 streams each) gave the specification's tables. The
release rule, run the same way from 38 to 44 cycles, reproduced every
figure of the earlier table. The new rule changes three cells of it: stride
24 reads 8.000 at 41 cycles (7.529 before), and at 44 cycles unit stride
off a block reads 7.111 (6.965) and stride 24 7.111 (7.393), both beyond
their longest round trips. Stride 24's longest round trip is 41 at every
offset again. The stream bench passed 96 of 96 at window depths 12 and 24,
the lone element within 5 cycles, and ``return_lane`` passed. ``make -k
sim`` passed 19 of 19 runs of the full bench, ``workload_41`` among them,
and both lane benches, so ``stride24-48-repeated`` leaves
``signoff/pending``.

Both levels were laid out again with the flow of the fourth builds (``make
final-chan-1.2 final-top-1.2 THREADS=8``).

.. list-table:: Layouts of the fifth builds
   :header-rows: 1

   * - Figure
     - ``gcu_chan``
     - ``gcu``
   * - Placed cells, taps and fill aside
     - 33,741
     - 55,633
   * - LVT cells
     - 775
     - 1,782
   * - Cell area
     - 6,156.2 um2
     - 8,260.8 um2
   * - Setup, layout timing at SS
     - +65.3 ps
     - +131.1 ps (``scan_en`` free)

The partition's recovery kept 352 LVT cells outside the clock network, and
no path from ``req_ready`` was under 175 ps. The top's LVT step changed 35
cells on 5 paths and its recovery kept 721. ``make checks-1.2 THREADS=2``
passed: 190,597 placed cells in all, flat timing worst hold +4.8 ps (shift,
FF), insertion 400.6 ps and skew 88.7 ps at SS, every chain shifted; ``make
checks-1.2-fault`` saw every check reject its bad input, and ``make
views-1.2 check-models-1.2`` agreed at SS, TT and FF on 6,976 and 27,184
port arcs and rejected the damaged model.

Sign-off of the fifth builds
----------------------------

The partition's whole run (``signoff run signoff/gcu_chan_1_2.toml -j 7
--record`` on the sources of commit 80ff9ef, 68 minutes) read::

    PASS  slack        36 of 36 items passed, 406 s
    PASS  bench        15 of 15 items passed, 2431 s
    PASS  power        3 of 3 items passed, 3131 s
    PASS  mutants      2 of 2 items passed, 4029 s
    OPEN  goals        6 of 7 items passed, 0 s
            fail power_mw: 32.897 (at most 32.89) [open: ...]
    SIGNOFF OPEN gcu_chan_1_2 (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

Setup +77.6 ps at SS, hold +3.9 ps, cell area 6,156.2 um2, 29,297
synthesized and 33,741 placed cells, clock slew 50.1 ps at TT, port
register skew 17.4 ps, static drop 0.445%, lines and branches 100%,
mutants 96.7% and 100% in control logic, rates 8.000, 8.000 and 4.000 at 24
and at 37 cycles; the bench list took 45 s against the 40 s advised. Power
read 32.897 mW, 0.007 mW over the goal: combinational 3.130, sequential
4.218, clock 1.341 and the register files 24.208 mW.

On the routed database with sign-off's activity, RVT twins for every LVT
logic cell outside the clock network would take 0.005 mW off, and for the
423 cells of the clock network 0.046 mW. A scratch run of the flow's
routed repair with the clock network swapped lost 19.5 ps of setup in the
layout's timing (+45.8 against +65.3 ps) and took 644 hold buffers, so it
was not carried into the flow.

The top's whole run (``signoff run signoff/gcu_1_2.toml -j 7 --record`` on
the same sources, started after the partition's had finished, 110
minutes) read::

    PASS  slack        36 of 36 items passed, 3091 s
    PASS  power        4 of 4 items passed, 3394 s
    PASS  ir           2 of 2 items passed, 3938 s
    PASS  sdc          23 of 23 items passed, 6384 s
    PASS  routing      6 of 6 items passed, 6620 s
    OPEN  levels       0 of 1 items passed, 0 s
            fail gcu_chan: build/signoff/gcu_chan_1_2/report.json says OPEN [open: ...]
    FAIL  goals        10 of 11 items passed, 0 s
            fail pending/setup_slack_ns: nothing fails under the pending row gcu_1_2:goals:setup_slack_ns: remove the row
    SIGNOFF FAIL gcu_1_2 (not signed off): 28 passed; failed: goals; open: levels; ...

Every goal of the top was met: setup +134.0 ps at SS against +111.4, from
``u_chan3/evt_rsp`` to the register ring, power 191.15 mW against 191.5,
cell area 8,260.8 um2 against 8,506.6, and rates 8.000, 8.000 and 4.000 at
24 and at 37 cycles. The run failed only because ``signoff/pending`` still
listed the setup miss of the third build, which the sign-off command
refuses once nothing fails under a row. The row is removed, and a second
whole run of the top on the same layout was started after this record.
Hold +1.5 ps at FF, from ``u_wb/wb_data[386]`` to a scan input in the
reorder buffer, static drop 1.32%, clock slew 39.0 ps at TT, 39,848
synthesized and 55,633 placed cells, lines 100%, branches 99.74%, mutants
90.0% and 100% in control logic, no DRC or router marker.

Sixth build of the partition
----------------------------

The fifth build's partition missed its power goal by 0.007 mW. Its power
report (``instances.tsv`` of the power check) put about 0.6 mW in the
setup repair's buffers and inverters outside the clock tree, many of them
on paths with slack to spare: the worst setup path had +65.3 ps in the
layout's timing, and most paths far more. The layout tool's own
power recovery gives the whole setup slack above a margin to smaller cells
and then takes the whole change back if the worst slack ends under the
margin. At margins of 60, 62, 65, 66, 90 and 115 ps it ended 0.5 to 6 ps
under its margin and took everything back; at 40 ps it kept 2,222 changes
with +40.2 ps left, too little.

Commit 17d7e5d adds a recovery of its own to the routed repair, after the
RVT recovery (``flow/common_1_2/power.tcl``, *Design flow*, section Release
1.2). Each cell outside the clock network, the registers and clock gates,
the delay cells and the logic between the ports and the registers takes the
smallest size of its function that keeps the worst setup slack through it
at 110 ps; the routed hold repair routes the changed nets; on the extracted
wires the cells made smaller on every path under 80 ps get their sizes
back. A first draft without the take-back, at 75 ps, read +47.5 ps on the
new wires, on a path from ``fetch_entry[1]`` through three repair buffers
of fan-out 24 to 32 that had held +200.7 ps: every cell had met 75 ps on
the old wires, and the new routes took the rest. On the fifth build's
routed database the step made 1,070 cells smaller, took 14 back in one round, where one path read −3.1 ps on the new wires,
and kept 1,056. Setup at SS in the layout's timing went from +65.3 to
+64.0 ps, hold at FF stays +8.0 ps, and the electrical report stays empty.
The own power estimate (openroad on the layout's extraction with the fifth
build's sign-off activity, register files' fixed share aside) read 25.2313
mW against 25.2855 mW, 0.054 mW less. Its parser of the slew and load
report was seen to read all 70,364 violations of a copy with limits of 60
ps and 10 fF.

Sign-off had read every endpoint of the fifth build at least 7.6 ps above
the layout's timing at SS (median 14.4 ps, 2,980 endpoints under 250 ps),
which sets the 80 ps: the recovered paths stay at least 15 ps above the
goal of +64.7 ps in sign-off's terms.

The partition was laid out again from its routed stage (``make
final-chan-1.2 views-chan-1.2 THREADS=8``; only the routed repair and what
follows ran) and the top anew on its views (``make final-top-1.2
THREADS=8``).

.. list-table:: Layouts of the sixth builds
   :header-rows: 1

   * - Figure
     - ``gcu_chan``
     - ``gcu``
   * - Placed cells, taps and fill aside
     - 33,748
     - 55,801
   * - LVT cells
     - 775
     - 1,876
   * - Cell area
     - 6,131.4 um2
     - 8,215.9 um2
   * - Setup, layout timing at SS
     - +64.0 ps
     - +127.6 ps (repair in ``func``)

``make checks-1.2 checks-1.2-fault views-1.2 check-models-1.2 THREADS=3``
passed: 190,793 placed cells in all, flat timing worst hold +5.1 ps at FF
in both modes, insertion 381.4 ps and skew 89.4, 67.0 and 56.1 ps at SS, TT
and FF, every chain shifted, the views agreed with the routed levels on
6,976 and 27,184 port arcs at every corner, and every check rejected its
bad input. The top's ``slack`` alone (``signoff run signoff/gcu_1_2.toml
--only slack --out build/signoff/t_top_slack6 -j 3``) read +149.8 ps of
setup and +2.6 ps of hold.

Sign-off of the sixth builds
----------------------------

The partition's whole run (``signoff run signoff/gcu_chan_1_2.toml -j 7
--record`` on the sources of commit 17d7e5d, 77 minutes beside the top's
build and checks), with its power row taken out of ``signoff/pending``
before it started, read::

    PASS  slack        36 of 36 items passed, 248 s
    PASS  bench        15 of 15 items passed, 3118 s
    PASS  mutants      2 of 2 items passed, 4496 s
    PASS  power        3 of 3 items passed, 4508 s
    PASS  ir           2 of 2 items passed, 4619 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS gcu_chan_1_2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Power 32.852 mW against the goal of 32.89 (combinational 3.099, sequential
4.204, clock 1.341, register files 24.208; 0.045 mW under the fifth
build), setup +77.1 ps at SS, hold +3.5 ps at FF in both modes, cell area
6,131.4 um2, 29,297 synthesized and 33,748 placed cells, clock slew 50.1
ps at TT, port register skew 17.4 ps, static drop 0.445%, lines and
branches 100%, mutants 96.7% and 100% in control logic, rates 8.000, 8.000
and 4.000 at 24 and at 37 cycles, no router or deck marker.

The top's whole run (``signoff run signoff/gcu_1_2.toml -j 8 --record``
on the same sources, started after the partition's had finished, with the
row ``gcu_1_2:levels`` taken out of ``signoff/pending`` before it started,
about two hours beside the partition's ``--release`` run) read::

    PASS  power        4 of 4 items passed, 3604 s
    PASS  slack        36 of 36 items passed, 3647 s
    PASS  ir           2 of 2 items passed, 4209 s
    PASS  sdc          23 of 23 items passed, 6634 s
    PASS  routing      6 of 6 items passed, 6793 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS gcu_1_2: 30 passed; not applicable: antenna, rebuilt, faults, record

Setup +149.8 ps at SS against the goal of +111.4, on the crossing from
``u_reset/core_reset`` to the ring's reset synchronizer under its maximum
delay; power 190.90 mW against 191.5 (register files 176.60, combinational
5.78, sequential 5.08, clock 3.45); cell area 8,215.9 um2 against 8,506.6;
hold +2.6 ps at FF, from ``u_wb/wb_data[335]`` to the reorder buffer's
bank write data; static drop 1.32%; clock slew 26.9 ps; 39,865 synthesized
and 55,801 placed cells; lines 100%, branches 99.74%, mutants 90.0% and
100% in control logic; rates 8.000, 8.000 and 4.000 at 24 and at 37
cycles; no DRC or router marker. Both levels of release 1.2 are signed off.

The partition's run with the release bars (``signoff run
signoff/gcu_chan_1_2.toml --release -j 5 --out
build/signoff/gcu_chan_1_2_release``, beside the top's run, 117 minutes)
read::

    PASS  mutants      2 of 2 items passed, 7022 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       122 of 122 items passed, 0 s
    SIGNOFF PASS gcu_chan_1_2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its record check found all 122 figures equal to those of the recorded run.
No run of the top with the release bars was made: it takes about two
hours, and none fitted after its recorded run.

Not run
-------

* ``--release`` on the top, and ``make signoff`` from a clean checkout for
  release 1.2.
* A whole run of the top on the fifth builds with the stale row removed;
  it was stopped unfinished, and the sixth builds replaced it.
* The lane bench's stream cases and the sweeps from the simulator other
  than Verilator, but for one run of the lane bench in it (the same 5
  failures on the earlier rule, a pass on turn mode).
