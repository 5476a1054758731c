Return-path ECO of release 1.1
==============================

Cause
-----

Release 1.0 held 8 elements a cycle on unit stride off a 64-byte block only
up to a fabric round trip of 33 to 34 cycles, against 37 for aligned bases.
A row off a block holds elements of two blocks, and writeback frees rows in
order, so the latest row sets the hold, 27 + *F* + *d* of the 64 ROB rows,
where *d* is how late the row's last bank write comes. Two causes gave *d*
(*Loire-GCU specification*, section Fabric round trip).

* At 8 bytes past a block the later block holds the row's last element and
  the next row's first seven. Its end mark leaves one cycle late, and the
  block is requested at +16 in place of +15. That costs a cycle only in the
  rotation phase in which pair 3 comes last of the block's four turns, and
  on its own allows *F* = 36 in that phase and 37 in the other three.
* The splitter's walker took the element whose bank pair holds the priority
  when it is presented, or else the lowest slot of its entry. Where an
  operation boundary splits a block into two responses, the entry has no
  such element, and the element that was taken reached its return lane out
  of turn. The lane presents one element a cycle at full rate, so the wait,
  up to three cycles, stayed as a standing backlog until a generator stall
  cleared it. The 1.0 traces showed *d* up to 4 from this cause alone at 40
  bytes past a block, where no request cycle is lost. It allows *F* = 34 in
  the phases that the workload's streams settle into and 33 in every phase
  seen.

Fix
---

The walker of each return lane takes the timely element from the following
response-buffer entry when its own entry has none, once that entry has its
slot list (*Channel partition*, section Response buffer and splitter). It
never takes from the following entry in the cycle in which it leaves its
own, so the record of what it took there, 8 flags a lane, is carried over
whole. Each lane then receives one element of every pair in the order of
the rotation, at operation boundaries too, and presents its priority pair
in every cycle. The first cause stays. The generator's stalls in the first
operations move the issue into a phase in which it costs nothing, and the
workload reads 8.000 there at 37 cycles.

The change is ECO-sized: 16 new flops, no new pipeline stage, port, pin or
register file. It stands in ``eco/rtl.patch`` (``chan_rsp.v`` only), and
``eco/tb.patch`` holds the testbench's new streams and runs. The reference
model took the rule first (``make model``, run ``gcu_pipeline_lanes``).

ECO on the signed-off partition
-------------------------------

``make final-chan-eco views-chan-eco check-eco-except THREADS=8`` at commit
60e0973 resynthesized the patched RTL with the 1.0 settings and applied the
change to the routed 1.0 database (*Channel partition flow*, section
Functional ECO). The top's own layout is unchanged. Only its GDS takes the
new partition (``make final-top-eco``). The ECO's inputs have not changed
since, and its stages are keyed on their inputs' content, so the later runs
below judge the layout of this run.

::

    eco: 9613 registers in the new netlist, 16 of them new
    eco: 118 endpoints changed: 86 registers with a new next state, 16 new registers, 0 other pins
    eco: the cones take 1596 new cells and 1612 new nets
    eco: added 1612 cells, of which 16 flops, and rewired 86 pins
    eco: swept 385 cells that drove nothing
    eco: u_rsp/g_lane\[0\].taken_ahead\[0\]$_SDFFE_PP0P_ clocked by clknet_leaf_71_core_clk, chained after u_rsp/listed\[1\]$_SDFF_PP0_
    flow: eco_placed at SS: setup WNS -812.7 ps, TNS -106416.3 ps, hold WNS 25.2 ps, TNS 0.0 ps
    eco: 0 router markers after eco_route
    flow: eco_round1 at SS: setup WNS 41.8 ps, TNS 0.0 ps, hold WNS 33.9 ps, TNS 0.0 ps
    flow: eco_round1 at FF: setup WNS 359.5 ps, TNS 0.0 ps, hold WNS 8.3 ps, TNS 0.0 ps
    eco: cells added 2037, removed 418, resized 769, moved 474, nets rerouted 5394
    eco: the ECO took 227 s

.. list-table:: Frozen figures of the ECO log
   :header-rows: 1

   * - Change
     - Cells or nets
     - In the ``except`` list
   * - Added
     - 2,037: 16 scan flops, 1,596 cone cells, the rest repair buffers
     - the 16 flops, which the clock tree reports as new sinks
   * - Removed
     - 418: 385 cells that drove nothing once the changed registers took
       their new cones, and 33 buffers that the repair took out
     - every one
   * - Resized
     - 769
     - none as resized: the 248 that also moved stand among the moved, and
       the 521 resized in place are reported by no kept item
   * - Moved
     - 474
     - every one
   * - Nets rerouted
     - 5,394
     - routing is not a kept item

The committed ``except`` list of ``signoff/gcu_chan_eco.toml`` has 908
names, the list that ``scripts/eco_except.py`` writes from the log, and
``make check-eco-except`` fails when the two differ. The one round of repair
met timing, so no second round ran. The 16 new flops were stitched into
chain 1 after ``u_rsp/listed[1]`` and hang on its clock leaf,
``clknet_leaf_71_core_clk``. No new flop hangs on the clock port's net.

.. list-table:: Worst slack, flow's extraction, before and after the ECO
   :header-rows: 1

   * - Mode and corner
     - Setup, 1.0
     - Setup, 1.1
     - Hold, 1.0
     - Hold, 1.1
   * - func, SS
     - +96.2 ps
     - +41.8 ps
     - +31.0 ps
     - +33.9 ps
   * - func, FF
     - +359.5 ps
     - +366.2 ps
     - +11.5 ps
     - +8.3 ps
   * - shift, SS
     - +4,605.8 ps
     - +4,602.2 ps
     - +31.0 ps
     - +33.9 ps
   * - shift, FF
     - +4,788.3 ps
     - +4,789.0 ps
     - +11.5 ps
     - +8.3 ps

The worst setup path after the ECO runs from a response entry's slot flags
(``entry_absent``) through the walker's choice to lane 1's ``fetch_word``,
the path that the look-ahead lengthens.

Sign-off
--------

``signoff run signoff/gcu_chan_eco.toml -j 10 --record`` at commit d1e0a87
judged the ECO'd partition, on the layouts of the ECO run above::

    PASS  frozen       6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  goals        4 of 4 items passed
    SIGNOFF PASS gcu_chan_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ``equiv`` check proves the ECO's final netlist equal to the
resynthesized patched RTL, with ``scan_en`` held at 0::

    outputs pass 225 of 225 outputs proved equal to the synthesised netlist
    registers pass 9613 of 9613 registers' next states proved equal to the synthesised netlist
    clocks pass 9613 of 9613 registers' clocks and edges proved equal to the synthesised netlist
    resets pass 9613 of 9613 registers' resets and sets proved equal to the synthesised netlist
    macros pass 580 of 580 macro inputs proved equal to the synthesised netlist

``frozen`` found no change to pins, pin order, outline, clock tree or
placement outside the ``except`` list, and no name in the list that matches
no change. The goals at 37 cycles read 8, 8 and 4.

.. list-table:: Partition sign-off, release 1.0 (whole run at aa743d9) and 1.1
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - Setup, worst, func at SS
     - +124.0 ps
     - +64.7 ps (``entry_absent`` to ``fetch_word`` of lane 1)
   * - Hold, worst, func and shift at FF
     - +11.2 ps
     - +7.5 ps (a return entry's data to the scan input of ``fetch_slot``)
   * - Static drop, VDD and VSS
     - 0.45%, 0.43%
     - 0.45%, 0.43%
   * - Power at TT, workload
     - 32.7 mW
     - 32.9 mW
   * - Synthesized cells
     - 27,618
     - 28,856
   * - Placed cells, cell area
     - 34,252, 6,064.2 um2
     - 35,871, 6,259.6 um2
   * - Testbench, coverage, mutants
     - 13 of 13; 100%, 100%; 28 of 30, 20 of 20
     - 14 of 14; 100%, 100%; 29 of 30, 20 of 20

The figures of 1.0 in the last row are those of its release run. The
lane-refusal test of the 1.0 testbench has since caught mutant 18, which
makes 29 of 30 on the 1.0 RTL (*Verification*, section Results). The partition's 1.1 bench has the
workload at 37 cycles as its eleventh run. No SLVT cell stands in the ECO'd
partition (``make vt-chan-eco``): of the 2,021 cells named ``eco_*``, 1,116
are LVT and 905 RVT, and the partition holds 9.26% LVT instances against
4.89% in release 1.0.

The own checks on the layouts as shipped (``make checks-eco``: the ECO'd
partition in the 1.0 top) all passed. Flat timing read setup +41.8 ps and
hold +8.3 ps in func, with the worst hold at FF inside a partition. The
whole clock tree's skew was 79.0, 59.2 and 48.5 ps at SS, TT and FF, with
the insertion at 407.6 ps at SS, as in release 1.0. Scan shift passed
through all four chains of the partition (2,399, 2,415, 2,400 and 2,399
flops, one of them 16 longer than in 1.0) and all 20 chains of the top.
The four-state runs of both levels passed on the patched RTL and on the
netlists, the utilization of the routed partition is 55.82%, and the cells
by unit passed. ``make checks-eco-fault`` showed each check failing on its
planted fault, the scan shift check among them on a copy with the new flop
``g_lane[0].taken_ahead[0]`` left off its chain::

    scan: FAILED: 1 scan flops lie on no chain, such as u_rsp\/g_lane\[0\].taken_ahead\[0\]$_SDFFE_PP0P_

``make views-eco check-models-eco`` built the hand-off views of release 1.1
and found every model within its tolerances: the partition's worst setup
disagreement +4.92 ps (FF) and hold -0.73 ps (TT), the top's +4.14 ps (SS)
and -0.94 ps (SS). The damaged model was rejected.

``signoff run signoff/gcu_eco.toml -j 10 --record`` at commit b5664ab
judged the top as shipped: its 1.0 netlist and final DEF, the GDS merged
again with the new partition, the partition's new views, and the patched
RTL. Its ``levels`` check read the partition's PASS on the same GDS and
RTL::

    PASS  levels       1 of 1 items passed
    PASS  goals        7 of 7 items passed
    SIGNOFF PASS gcu_eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Top sign-off, release 1.0 (whole run at aa743d9) and 1.1
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - Setup, worst, func at SS
     - +111.4 ps
     - +111.4 ps
   * - Hold, worst, func and shift at FF
     - +13.1 ps
     - +13.1 ps
   * - Static drop, VDD and VSS
     - 1.16%, 1.32%
     - 1.16%, 1.32%
   * - Power at TT, workload
     - 189.9 mW
     - 191.3 mW
   * - Testbench, coverage, mutants
     - 14 of 14; 100%, 99.72%; 28 of 30, 20 of 20
     - 15 of 15; 100%, 99.73%; 27 of 30, 20 of 20

The top's worst paths lie outside the partitions in both releases, so its
slack does not move. Its mutants are a new draw on the patched RTL, and the
three survivors are named in *Verification*, section Results: two of the
kinds that survived at 1.0, and one bit of the change that is tied to a
constant and can change nothing.

Release runs
------------

``signoff run signoff/gcu_chan_eco.toml -j 4 --release --out
build/signoff/gcu_chan_eco_release`` at commit b5664ab judged the same
layouts with the release bars, and with every figure held to the row that
the whole run recorded in ``runs/signoff.csv``::

    hold_slack_ns pass 0.007513, recorded as 0.007513 (within 0.025)
    setup_slack_ns pass 0.064661, recorded as 0.064661 (within 0.025)
    SIGNOFF PASS gcu_chan_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``signoff run signoff/gcu_eco.toml -j 10 --release --out
build/signoff/gcu_eco_release`` at commit d1309e8 did the same for the top,
whose ``levels`` check read the partition's whole run::

    PASS  levels       1 of 1 items passed
    PASS  goals        7 of 7 items passed
    PASS  record       111 of 111 items passed
    SIGNOFF PASS gcu_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Between b5664ab and d1309e8 only documents and the top's row of
``runs/signoff.csv`` changed.

Rates before and after
----------------------

``make sim-before`` runs the 1.0 RTL under the release 1.1 testbench, and
``make sim`` the patched RTL, at the round trips below. The testbench adds
unit stride at all seven 8-byte offsets past a block, and judges idle
cycles for each stream only up to its own longest round trip in the
specification's table. ``make sim-before`` ran at commit d34e913 and
``make sim`` at commit d1e0a87, whose testbench patch adds only the
``mixed`` run's look-ahead case to that of d34e913. Rates are elements a
cycle over the added operations, rounded down.

.. list-table:: Rates at 24 and 37 cycles
   :header-rows: 1

   * - Stream
     - 24, 1.0
     - 24, 1.1
     - 37, 1.0
     - 37, 1.1
   * - unit stride, all bases (aggregate)
     - 8.000
     - 8.000
     - 7.529
     - 8.000
   * - unit stride 8 bytes past a block
     - 8.000
     - 8.000
     - 7.831
     - 8.000
   * - unit stride 40 bytes past a block, consecutive
     - 8.000
     - 8.000
     - 7.627
     - 8.000
   * - unit stride 56 bytes past a block, repeated
     - 8.000
     - 8.000
     - 7.529
     - 8.000
   * - merged strides (aggregate)
     - 8.000
     - 8.000
     - 8.000
     - 8.000
   * - scattered gathers (aggregate)
     - 4.000
     - 4.000
     - 4.000
     - 4.000

At 24 and 37 cycles release 1.1 reads 8.000 with no idle writeback cycle
for unit stride at every offset, every merged stride and the block-aligned
streams, and 4.000 with no idle request cycle for the scattered gathers.
Release 1.0 fails the run at 37 cycles on idle writeback cycles of unit
stride at 8, 24, 40, 48 and 56 bytes past a block (7.529 to 7.831).

.. list-table:: At each stream's longest round trip
   :header-rows: 1

   * - Round trip
     - Streams whose limit it is
     - 1.0
     - 1.1
   * - 38
     - stride 16 at 16 and 24 bytes past a block
     - 8.000, no idle cycle
     - 8.000, no idle cycle
   * - 39
     - stride 16 at 0, 8 and 32 to 56 bytes
     - 8.000, no idle cycle
     - 8.000, no idle cycle
   * - 41
     - stride 24 at every offset
     - 8.000, no idle cycle
     - 8.000, no idle cycle
   * - 43
     - stride 32 at 0 to 24 bytes
     - 8.000, no idle cycle
     - 8.000, no idle cycle
   * - 60
     - scattered gathers
     - 4.000, no idle cycle
     - 4.000, no idle cycle

The rows at 38 to 43 come from ``make sim`` and ``make sim-before`` at
commit 4dbf374, whose runs at those round trips take the merged strides at
every 8-byte offset (section Merged strides at every offset). The row at 60
comes from the same runs, and the earlier runs of this section read the
same there. No stream's limit got shorter, and both releases pass the runs
at 38, 39, 41, 43 and 60. Past a stream's own limit the rates differ, and
the 1.1 figures are not all higher. Unit stride reads higher in 1.1 at every offset from 39
cycles on (at 41 cycles 7.529 against 7.111), but stride 24 at 40 bytes
past a block reads 7.447 and 7.160 at 43 cycles against 7.757. At commit
4dbf374 the lowest merged-stride figure at 43 cycles is 6.965 in 1.1
(stride 24 at 48 bytes, repeated) against 7.420 in 1.0 (stride 16 at 16 and
24 bytes). These streams are past their limit there, and no target is set
for them.

Merged strides at every offset
------------------------------

The specification's table gave stride 16 a longest round trip of 39 cycles
from the workload's bases 8 and 40 bytes past a block. A scratch copy of the
release 1.1 testbench (commit c7504cc) took strides 16, 24 and 32 at every
8-byte offset past a block, with consecutive and repeated bases, judged
none of them and printed each rate and idle count. It ran at 30 to 44
cycles on the patched RTL and at 24, 30 and 33 to 44 on the 1.0 RTL, and
stride 32 alone at 12 and 24 cycles on the patched RTL. Up to each
stream's limit consecutive and repeated bases read alike at every offset,
and so did both releases.

.. list-table:: Longest round trip at 8.000 with no idle writeback cycle, probe
   :header-rows: 1

   * - Stride
     - Offset past a block
     - 1.0
     - 1.1
     - One cycle past the limit
   * - 16
     - 0, 8, 32 to 56
     - 39
     - 39
     - 7.876, 8 idle cycles, both releases
   * - 16
     - 16, 24
     - 38
     - 38
     - 7.876, 8 idle cycles
   * - 24
     - 0 to 56
     - 41
     - 41
     - 7.406 to 7.876 in 1.0, 7.327 to 7.641 in 1.1
   * - 32
     - 0 to 24
     - 43
     - 43
     - 7.876, 7 idle cycles
   * - 32
     - 32 to 56
     - none
     - none
     - 7.757 with 15 idle cycles at every round trip run

A stride-16 row from 16 or 24 bytes past a block ends with one element alone
in its third block. Past 38 cycles the generator stalls only for ROB rows
(15 cycles in 32 operations at 39), and the rates fit a row hold of
26 + *F*, one cycle more than at the other offsets. The traces of those
rows were not read. Stride 32 from 32 bytes or more puts its first and last
elements alone in blocks 128 apart on one channel, which takes 33 requests
an operation, and 8 × 32 / 33, 7.757 rounded down, is its rate at every
round trip run up to 44 cycles. Its generator does not stall at 24 cycles.

The testbench now gives each stream the limit of its stride and base offset
(commit 8c15505). The workload adds stride 16 at 16 and 24 bytes past a
block as goal streams and stride 32 at 32 bytes without a goal, and
``+every_offset`` adds every 8-byte offset, which ``workload_38``,
``_39``, ``_41`` and ``_43`` use (commit 4dbf374). ``make sim
SIM_JOBS=2`` passed all 16 runs, and ``make sim-before`` gave the 1.0 RTL
BENCH PASS at 24, 38, 39, 41, 43 and 60 cycles and BENCH FAIL at 37 on unit
stride off a block, as at commit d34e913. In both releases all 48 streams of
the probe read in the committed runs at 38, 39, 41 and 43 cycles exactly
what the probe read there. ``workload_38`` and ``workload_39`` of ``make
sim`` print for stride 16 at 16 bytes and stride 32 at 32 bytes::

    workload: stride_16_offset_16_consecutive: 4096 elements in 579 cycles, 8192 in 1091, 8.000 elements per cycle sustained, 0 idle writeback cycles
    workload: stride_32_offset_32_consecutive: 4096 elements in 590 cycles, 8192 in 1118, 7.757 elements per cycle sustained, 15 idle writeback cycles
    workload: stride_16_offset_16_consecutive: 4096 elements in 587 cycles, 8192 in 1107, 7.876 elements per cycle sustained, 8 idle writeback cycles
    workload: stride_16_offset_16_consecutive: idle cycles are not judged past the stream's longest round trip of 38 cycles

The check was seen to fail once on the old limit. A copy of the patched
testbench of commit 8c15505 whose ``longest_round_trip`` gives stride 16
39 cycles at every offset failed ``workload_39`` on the patched RTL
(``make sim-workload_39 SIM_RUNS=workload_39`` with ``SIM_SOURCE`` and
``SIM_DIR`` set to that copy and a folder of its own)
on the four new stride-16 streams, and on no other::

    ERROR at core cycle 206865 (258581.8 ns): stride_16_offset_16_consecutive: idle cycles over the added operations, where the goal rate leaves none
    ERROR at core cycle 206865 (258581.8 ns): stride_16_offset_16_repeated: idle cycles over the added operations, where the goal rate leaves none
    ERROR at core cycle 206865 (258581.8 ns): stride_16_offset_24_consecutive: idle cycles over the added operations, where the goal rate leaves none
    ERROR at core cycle 206865 (258581.8 ns): stride_16_offset_24_repeated: idle cycles over the added operations, where the goal rate leaves none
    4 errors
    BENCH FAIL

.. list-table:: Workload at 24 cycles, patched RTL
   :header-rows: 1

   * - Bench
     - Streams
     - Cycles
     - Wall time
   * - commit c7504cc
     - 41
     - 133,033
     - 12.5 to 15.3 s
   * - commit 4dbf374
     - 47
     - 144,161
     - 11.6 to 14.1 s

The cycle count is the measure that repeats. The wall times come from four
runs of the earlier bench and three of the new one in Verilator on a shared
machine, and they overlap. All but the first of the earlier runs used the
probe's build, which holds the same workload. The sign-off command runs the
workload at 24 and 37 cycles, so each of its bench checks takes about 8%
more simulated time. With ``+every_offset`` the runs at 38 to 43 cycles
took 18.7 to 22.0 s in ``make sim``, against 16.9 s for the run at 60. The
workload at 60 cycles now runs 164,961 cycles (206 us), past the former
watchdog of 200 us, so the watchdog was raised to 250 us, and it doubles
with ``+every_offset``.

Not run
-------

``make signoff`` from a clean checkout, which rebuilds release 1.0, holds
its final DEFs to the release run's hashes and applies the ECO before these
runs, was not run end to end for the runs above. Their steps ran one by one
on the build folder, whose 1.0 final DEFs equal the release run's, byte for
byte. It ran later, at commit c7504cc (run record *Whole run of release 1.1
from a clean checkout*). Also not run: a four-state simulation of the patched RTL outside the
own checks, round trips between 24 and 37 cycles other than those above,
and a second round of the ECO, which the first round made unnecessary. On
the testbench of commit 4dbf374, whose workload adds six streams, only the
top's configuration ran the sign-off command's checks, and only ``lock``,
``design`` and ``bench`` (``signoff run signoff/gcu_eco.toml --only
lock,design`` and ``--only bench -j 2``, at commit 73b553e). All three
passed, and the bench read 8 on ``bench_merged_stride_epc`` and
``bench_long_merged_stride_epc`` and 7.757 on stride 32 at 32 bytes::

    PASS  bench        15 of 15 items passed, 731 s

The partition's configuration and the whole and release runs of both
levels did not run on it, so ``runs/signoff.csv`` still records the
testbench of commit d1309e8. The merged strides at every
offset stand on committed runs only at 38, 39, 41 and 43 cycles, and at the
other round trips on the probe. The probe took one 64-byte block in each
256 bytes (the first channel of the turn) and no straddling base at the new
offsets. Stride 32 from 32 to 56 bytes past a block stays below the goal at
every round trip (``stride32-half-block`` in ``signoff/pending``).
