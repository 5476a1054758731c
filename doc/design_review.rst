Design review
=============

The architecture plan was reviewed before any design work by working concrete
cases through it by hand. Each finding below, R1 to R12, is one of *Design
review of the architecture plan*, with its failing case, its severity, how
this design fixes it and the test or run that shows that it cannot recur. A
second reading of the plan found two more faults, S1 and S2, which the
*Loire-GCU interface* already takes in. Section names in parentheses are
those of the *Loire-GCU specification*, and the runs named are those of the
top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Four response entries freed only at grant live 8 to 12 cycles, so a
       channel takes 0.33 to 0.5 blocks a cycle. Scattered gathers then reach
       2.0 elements a cycle (goal 4) and stride 16 about 7.1 (goal 8).
     - critical
     - An entry and its credit are freed once its elements have moved into
       the return buffers. Eight entries, one per fabric credit, cover the
       seven-cycle credit loop (Response buffer).
     - ``workload`` with a fabric model that registers credits and
       responses: ``scattered_epc`` at least 4.0, ``merged_stride_epc`` at
       least 8.0.
   * - R2
     - Issue groups by element index with the full hash send unit stride from
       base 0x40 to channels 1, 2, 3, 1 (4.0 elements a cycle), and stride 24
       from base 0 puts six elements on one channel in one cycle (3.6).
     - critical
     - The plan's fix, issue by 256-byte region, is superseded. Strided
       operations issue in element order into a 12-entry steering buffer per
       channel that takes up to eight elements a cycle, and the hash leaves
       out bits 13:8, so any four consecutive blocks of a 16 KB region use
       four channels. The generator stalls only when a buffer lacks room.
     - ``workload`` at bases off a 256-byte boundary (unit stride at +64,
       strides 16, 24 and 32 at +8). ``strided`` runs the two failing cases,
       negative strides and unaligned bases. ``random`` includes gathers of
       random addresses.
   * - R3
     - Indexed issue in groups needs index beats 0 to 3 in one cycle, while
       ingress holds two beats. The result is a deadlock, or 4,096 more
       flip-flops to avoid it.
     - critical
     - Indexed operations issue in beat order, lane *i* taking element
       8\ *k* + *i* of beat *k*, one beat a row.
     - ``indexed`` with back-to-back index beats, gaps in ``idx_valid`` and
       beats before and after their operation. ``workload`` scattered
       gathers.
   * - R4
     - An entry with seven slots hit by both arrivals of one cycle gets nine,
       so one element is never requested and writeback stops.
     - critical
     - The pair compare counts free slots. With one left, arrival 0 takes it
       and closes the entry, and arrival 1 allocates. An arrival joins a
       closing entry only with a free slot.
     - ``indexed`` clustered gathers of 9, 16, 17 and 24 elements of one
       block, two arrivals a cycle, on every channel and both turn lanes,
       with each request held to the closing rules. The window asserts at
       most eight slots in every run.
   * - R5
     - With a fixed fabric latency all four partitions return to the same
       bank pair, so at stride 32 two of eight presented elements are
       granted. Blocks that never fill wait for the reach, and a stride-32
       row lives 65 cycles at a depth of 24, against 64 rows.
     - high
     - Rotating bank-pair priority on ``ret_pri``, two cycles ahead, which
       the lanes present first. The generator marks each block's last
       element and the window closes on the mark.
     - ``workload`` merged-stride figure at a fixed fabric latency of 24
       cycles, with ``REFUSED`` read over the ring after it. ``mixed``
       returns bank-0 elements of all four partitions at once and requires
       ``REFUSED`` to grow. ``core_reset`` counts the refusals of two to four
       partitions on one bank pair exactly.
   * - R6
     - A core reset alone breaks the ring toggle handshakes. A stale ``CFG``
       write is applied again, or a write made as the acknowledge clears is
       lost.
     - high
     - Each domain synchronizes the other's reset state, a handshake waits
       while the other side is in reset, and ``CFG`` is sent again after
       either reset.
     - ``core_reset`` and ``ring_reset``, each alone in mid-traffic at the
       minimum length, and both together. ``ring_reset`` starts a ``CFG``
       write and a read in the sixth ``ring_clk`` cycle after
       ``ring_rst_n`` rises. ``reset_sweep`` applies either reset or both in
       each ``ring_clk`` cycle of a ``CFG`` transfer and reads every register
       back over the ring.
   * - R7
     - A handshake per event pulse takes about 20 ``core_clk`` cycles, so at
       one request a cycle at most one event in 20 is counted.
     - high
     - The counters count in ``core_clk``, and the ring reads a held
       snapshot through a handshake.
     - Each traffic run reads the counters over the ring at its end and
       compares them with the testbench's own counts. ``ring`` also reads
       them during traffic.
   * - R8
     - About 5,500 ``SDFHx1`` take 2,005 of the 3,000 um2 allowed for all
       cells, so the planned 61 x 122 um core is at 61 to 71% before
       routing.
     - high
     - The core is sized from the synthesized netlist, each flip-flop counted
       as its scan twin, at 54% (Outlines).
     - Utilization script at placement and after routing, against 54%.
       Run on the final partition (``gcu_chan_signoff_window12``): 52.07%
       placed, 55.11% routed.
   * - R9
     - Four partitions read as wide 2:1 make a 518 um row, which a 2:1 top
       can hold only if it is mostly empty.
     - medium
     - The partition is kept tall (height twice the width), and the
       specification states the reading and its reason (Outlines).
     - Floorplan check script, which reports both aspect ratios. Run on
       the final partition (``gcu_chan_signoff_window12``): core 81.000 x
       162.000 um, height over width 2.00.
   * - R10
     - Top taps at the trunk root leave about 540 ps of unshared clock path,
       so derates add 54 ps of skew (144 ps against 100), and the derated
       insertion is 588 of 595 ps.
     - medium
     - Top taps from the trunk ends near the partition pins. Budgets with
       derates: 300 + 265 = 565 ps of insertion, 40 + 40 = 80 ps of skew
       (Insertion, Skew).
     - Insertion and skew script through the hierarchy, at SS with derates,
       on the routed design. Run on the final layouts
       (``gcu_chan_signoff_window12`` in ``gcu_signoff_3``): 419.0 ps of
       insertion and 86.1 ps of skew at SS.
   * - R11
     - ``ret_grant`` captured in a flip-flop at the partition edge makes the
       grant loop three cycles and lengthens every credit loop.
     - medium
     - ``ret_grant`` drives the lane's choice directly. ``req_ready`` is the
       only other input that does so (Grant loop across the partition edge).
     - Partition SDC, with 450 ps on ``ret_grant`` and 530 ps on
       ``req_ready``, and setup at SS in the partition's sign-off timing.
       Run (``gcu_chan_signoff_window12``): the path from ``ret_grant[1]``
       has +183.5 ps of setup slack at SS, next to the partition's worst
       path, +182.0 ps inside a return lane.
   * - R12
     - Scan ports constrained only in shift, and data ports only in func,
       leave unconstrained endpoints (``scan_out`` in func, data outputs in
       shift).
     - low
     - Every data port has a delay in both modes, and the resets and clock
       crossings are bounded by a maximum delay of 1.25 ns.
     - ``signoff run --early`` at every level in CI (constrained). Run:
       constrained passed at both levels in both modes, in CI and in the
       whole runs.
   * - S1
     - When the two arrival lanes drift, a strided element reaches the window
       after its block-end mark and opens an entry that no mark closes, so its
       row never completes.
     - critical
     - The top sends a channel's elements alternately on the two lanes and
       the partition takes them in the same order. Every entry closes at the
       merge reach, whatever its operation (Closing on age).
     - ``strided`` with heavy backpressure and long random fabric latency,
       which fill the queues, and stride 24 with every channel's turn on
       lane 1 and full queues. All must complete. ``mixed`` runs stride 24
       right behind scattered gathers on the same blocks. ``random``.
   * - S2
     - The full XOR hash puts 9 of 32 blocks on one channel in a repeated
       unit-stride load at base 64 (7.1 elements a cycle) and 69 of 256
       elements in a stride-24 load at base 8 (7.4).
     - high
     - The channel hash leaves out address bits 13:8, which spreads the 256
       blocks of any 16 KB region evenly. Superseded by V1: the hash is now
       the block interleave, address bits 7:6 alone (Channel hash).
     - ``workload`` with repeated unit-stride operations at base +64 and
       repeated stride-24 operations at base +8, whose rates it prints,
       and the figures ``unit_stride_repeated_epc`` and
       ``merged_stride_repeated_epc``.

Findings of the protocol models
-------------------------------

The two Murphi models of *Protocol models* were run before the
window, request, response and reorder units were settled. Neither found a
fault in the interface or the partition as specified. Each row below is a
rule that a broken variant of a model showed to be necessary, with the
length of the counterexample that the variant produced.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Without the one-free-slot rule, elements 1 and 2 of a block both join
       an entry that has one slot left, and it overfills (4 cycles).
     - critical
     - The older arrival takes the last slot and closes the entry, and the
       younger one allocates (R4).
     - ``indexed`` gathers of nine elements of one block after one or three
       elements of other blocks, so that the eighth and ninth arrive in one
       cycle, on every channel and both turn lanes. Two requests, of eight
       elements and one. The window's eight-slot assertion.
   * - M2
     - An element that joins an entry in the cycle the request stage takes
       it is never requested (4 cycles).
     - critical
     - An arrival joins only an open entry, never a closed one.
     - ``strided`` with two one-element operations on one address in
       consecutive cycles, on every channel and both turn lanes, and
       ``indexed`` with a marked element and then a one-element operation on
       its address, beside 0 to 10 open entries. Two requests each.
   * - M3
     - A table row written three cycles after the request register loads is
       read stale by a response in the next cycle (7 cycles).
     - high
     - The row is written when the request register loads, three edges
       before the earliest read.
     - ``strided`` with a fabric that answers in the cycle after the
       transfer, which prints how often an ID is taken again within four
       cycles of its response.
   * - M4
     - An ID freed at the response's arrival, before its table read, lets
       the next request overwrite the row (10 steps). One handed out again
       in the cycle it is freed makes a read and a write of one row (7
       cycles).
     - high
     - The ID is freed at the table read and handed out from the next cycle
       on.
     - ``indexed`` holds one channel's responses until all 64 IDs are out
       and closed entries wait, answers one, and requires the next request
       to carry the freed ID, on every channel. The register files'
       same-address assertion.
   * - M5
     - A response credit returned at the table read, before the elements
       have left, lets the fabric overfill the buffer (7 cycles).
     - high
     - The credit returns once every element of the entry has moved to a
       return buffer, and the buffer has exactly as many entries as the
       fabric's eight credits.
     - ``mixed`` holds the responses of all four channels and releases them
       at once, every element on bank 0, so that refused grants fill the
       return buffers while the fabric sends on every credit. The fabric
       model's credit count in every run.
   * - M6
     - If only indexed entries close by age and the lanes drift, a strided
       block's element opens an entry that no mark closes (deadlock in 12
       cycles).
     - critical
     - Every entry closes at the merge reach, and the queue takes the turn
       lane first (S1).
     - ``strided`` with a marked pair of one block in one cycle, the turn
       on lane 1 and the marked element on lane 0, and the same with the
       turn on lane 0. One request with both. ``strided`` also runs stride
       24 with the turn on lane 1 under heavy backpressure.

Revision after the first full pass
----------------------------------

The first full pass built both levels to GDS, and a second review of the
plan against its results found five more faults, V1 to V5. Each is one of
the review of the revision in *Design review of the architecture plan*.
Results are those of the runs named, on the commits of the table of targets
in the README unless another is given.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by, and result
   * - V1
     - The folded hash balances a range only inside one 16 KB region. A
       repeated unit-stride operation of 256 elements at base 0x3C40 covers
       blocks 241 to 272 and gives one channel 9 of them (72 elements), so
       it runs at 7.1 elements a cycle.
     - high
     - Measured first: the straddling streams read 7.11 on the folded hash
       (unit stride at 0x3C40, stride 24 at 0x3C08). The hash became the
       block interleave, address bits 7:6 alone, which balances every
       contiguous range (Channel hash). Strides of 128 bytes and more, which
       no target covers, then run at 2.00 (128 bytes) and 1.00 (256 bytes,
       512 bytes, 4 KB, 16 KB) elements a cycle, as the specification
       states.
     - ``workload``: repeated-base unit-stride and merged-stride streams
       inside one region and straddling a boundary, in the goal figures,
       and one stream per large stride on FIGURE lines of its own. All
       straddling streams read 8.00.
   * - V2
     - Strides of 16 and 24 bytes with consecutive bases lost more at each
       16 KB boundary than the hash's lag explains.
     - high
     - Traced cycle by cycle: under the folded hash a boundary moved bank
       pairs onto partitions out of step with the return rotation, two
       partitions then presented one pair on one lane, and 106 refusals
       followed in the longer stride-24 run. Under the block interleave a
       boundary moves nothing, and the same cycles show no refusal, so the
       return path needed no change.
     - The bench's cycle trace (``+trace``), with the excerpt and diagnosis
       in the run record *Boundary loss at 16 KB crossings*. Strides 16 and
       24 with consecutive bases read 8.00.
   * - V3
     - A steering room check that leaves out the drain while a row is on its
       way, or a ROB too shallow for the round trip, stalls the generator for
       every channel at once.
     - medium
     - The room check lags one cycle of drain (2 elements), and 12 entries
       hold that lag plus a row of 8 with 2 to spare, so it stays. With the
       block interleave a channel has no lag behind the ideal schedule, and
       27 pipeline cycles plus a round trip of at most 37 cycles fit the 64
       ROB rows (Sustained rate).
     - STALLS lines for every stream: no block-aligned unit-stride stream and
       no merged-stride stream stalls at 24 or at 37 cycles.
       ``workload_long`` runs the workload at a 37-cycle round trip. Unit
       stride 8 and 40 bytes past a block stalls there for ROB rows and
       reads 7.627 to 7.831, open under W1.
   * - V4
     - A rate taken between 10% and 90% of writebacks reads a bounded
       latency step as a rate loss.
     - medium
     - The stated rate is the difference in elements over the difference in
       cycles between runs of 16 and 32 operations of one pattern, started
       at the same phase of the bank-pair rotation (Sustained rate). The
       goal figures are the lowest over every stream of their class.
     - ``workload``: every stream's sustained rate on a FIGURE line of its
       own, and a check that the longer consecutive-base run crosses at
       least four 16 KB boundaries.
   * - V5
     - The hierarchical script read 62.5 ps inside a partition and 38.6 ps
       between the levels, more than the whole tree's 86.2 ps together.
     - medium
     - The 62.5 ps paired sinks of one partition copy only and carried the
       5% derates on the partition's own unshared tree. The partition's
       share is now the spread of midway arrivals inside one copy (32.6 ps
       at SS, sign-off 32.9 ps), the hierarchy's figure counts every pair
       with each copy at its mean, and the 100 ps stays on every pair of
       the whole tree (Skew).
     - ``make clock-insertion``, with each figure's sinks, pairs and corners
       in the checks guide (run record *Skew shares through the hierarchy*).
       The share between the levels was later withdrawn as a budget (W2).

The runs for V1 to V4 added streams whose base lies 8 or 40 bytes past a
block, since the targets hold at every base. They found two more losses,
both in the partition's return path, and both were fixed at their cause.
The splitter spent a cycle on the lane that held no element of a
one-element response, so unit stride 8 bytes past a block ran at 7.76: a
lane now passes such an entry and takes from the next in the same cycle
(run record *Boundary loss at 16 KB crossings*, section Open). At 40 bytes
past a block a lane without its priority pair ranked pair *p* xor 2, which
its group partner presents by priority, level with the free pair *p* xor 1,
so stride 16 ran at 6.53: *p* xor 2 now ranks last (run record *Strides 16
and 24 at 40 bytes past a block*). Every unit-stride and merged-stride
stream then reads 8.00 at 24 cycles, and every one but unit stride off a
block at 37 cycles. The scattered gathers read 3.99 after the rank change,
one drain cycle short in the longer run, until the measurement of W1.

Revision at closure
-------------------

The whole run at commit 0d42feb signed the partition off and left the top
open on the scattered-gather rate. A review of the revision that followed
found three more faults, W1 to W3, each one of the review of the revision at
closure in *Design review of the architecture plan*. Figures are those of
the workload runs in the run record *Sustained rate with shared run ends*
and of ``make clock-insertion`` on the final layouts.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - Two runs that share only their start still differ at the drain, and
       a channel that loses request cycles in the added operations can hide
       them in its slack at the drain of a run that another channel ends.
       Scattered gathers then read 4.000 while a long stream settles at
       3.992.
     - high
     - The longer run of each stream holds the shorter run's first and last
       eight operations at its ends, with the 16 added operations between
       them, so that both runs drain alike. Over the added operations the
       bench counts the idle cycles of the resource that sets the rate, the
       writeback for strided streams and each channel's block requests for
       gathers, and fails on a nonzero count in a goal class (Sustained
       rate).
     - ``workload`` at 24 cycles: every goal stream reads its goal with no
       idle cycle, and all six scattered streams (three draws) read 4.000,
       where ``scattered_new`` read 3.99 before. ``workload_long`` at 37
       cycles fails on the four unit-stride streams 8 and 40 bytes past a
       block (7.627 to 7.831), which the count shows to be a loss. At 35
       cycles the count catches a loss of two cycles that the rate hides
       (8.000). This stays open.
   * - W2
     - The partition's own skew credits its common clock path, which pairs
       in two copies do not share, so a partition within its 40 ps can push
       the whole tree past 100 ps.
     - medium
     - The skew limit binds the whole tree alone, at every corner. The
       partition keeps 40 ps on its own tree as its target, and the check
       reports the partition's spread without the credit and the
       hierarchy's figure, neither with a budget. Every change of the
       partition reruns the whole-tree check (Skew).
     - ``make clock-insertion``: whole tree 83.4, 59.1 and 49.2 ps at SS,
       TT and FF, partition tree 21.6 ps at SS, uncredited spread 54.0 ps.
       ``make clock-insertion-fault`` adds 0.1 pF on a partition's root
       net, which keeps its own tree at 23.1 ps and fails the whole tree at
       129.9 ps.
   * - W3
     - Rates printed to three decimals round a loss of one cycle in 8,193
       up to the goal.
     - low
     - FIGURE lines print the rate rounded down at the third decimal, from
       the exact element and cycle counts.
     - ``workload`` checks at its start that 32,768 elements in 8,193
       cycles print as 3.999. A bench that rounded to the nearest value
       failed that check.

Review of the change after release 1.0
---------------------------------------

Release 1.1 changes the return path by a functional ECO on the signed-off
1.0 layouts (*Loire-GCU specification*, section Fabric round trip). Rows X1
to X5 are those of the review of that change in *Design review of the
architecture plan*, section "Review of the change after release 1.0". Row X6
is a fault of the first form of the walker's look-ahead that the change's
own simulation found, and row X7 the one finding of a fresh review that
worked the changed rule through cycle by cycle. The ECO's figures are those
of the run record *Return-path ECO of release 1.1*.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X1
     - New registers of an ECO that are plain flops, stitched into no chain
       and clocked from the ``core_clk`` port net ahead of the partition's
       tree, pass equivalence (``scan_en`` held at 0) and a scan check that
       walks only the old chains.
     - high
     - The 16 new registers (``taken_ahead`` of both lanes) are scan flops,
       each stitched after the nearest flop of its clock and clocked from
       the leaf of the existing tree that drives that flop. Hold is
       repaired with ``scan_en`` left free, so the new chain links are
       repaired with the functional paths. The scan shift check walks every chain
       with its new length and fails on any flop on no chain (*Own checks*,
       section Scan shift).
     - ``make checks-eco`` (scan shift, clock insertion and skew, flat
       timing on the ECO'd layouts); ``make checks-eco-fault`` plants a new
       flop off its chain, which the check rejects.
   * - X2
     - A frozen table that excepts only new cells fails ``placement`` and
       ``clock_tree`` on a correct ECO, which also sweeps dead gates,
       resizes drivers and moves neighbours.
     - medium
     - The partition's ECO configuration excepts exactly the cells that the
       ECO log reports and that a kept item reports: the new registers as
       clock sinks, the swept gates and the moved cells, each group with its
       reason. ``make check-eco-except`` fails when the committed list and
       the run's log differ.
     - ``frozen`` of the partition's ECO configuration
   * - X3
     - Routing, then hold repair, then fill leaves hold buffers unrouted
       under fill, and ``routing`` and ``lvs`` fail.
     - medium
     - The ECO repairs hold at FF in both modes before legalization and the
       incremental route, runs a further round ending in a detailed route
       while extracted timing misses, and fills last (*Channel partition
       flow*, section Functional ECO).
     - ``routing``, ``lvs`` and ``slack`` of the partition's ECO
       configuration
   * - X4
     - A test of the 1.1 rule fails on the unmutated 1.0 RTL, so it cannot
       show that mutant 18 of release 1.0 is caught, and the mutants of
       the patched RTL are a new draw.
     - medium
     - The lane-refusal case of the ``mixed`` run is written from the 1.0
       rule and stands in the 1.0 testbench. Its 1.1 form, with the
       walker's look-ahead in the return-path model, is part of the
       testbench patch. The mutants of the patched RTL are drawn afresh
       and their survivors named (*Verification*, section Results).
     - ``mutants`` of both configurations of each level
   * - X5
     - Runs at 24 and 37 cycles cannot show that no stream's longest round
       trip got shorter, because a change that adds refusals lengthens the
       ID life of scattered gathers, whose limit is near 60 cycles.
     - medium
     - The simulation runs the workload at 38, 39, 41, 43 and 60 cycles as
       well, and judges idle cycles for each stream up to its own longest
       round trip. ``make sim-before`` runs the 1.0 RTL under the same testbench
       for the figures before the change.
     - ``make sim`` (``workload_38`` to ``workload_60``), the goals of both
       ECO configurations at 37 cycles
   * - X6
     - A first form of the look-ahead let the walker take from the
       following entry in the cycle in which it took the last element of
       its own. The following entry's record of taken elements was then
       overwritten by the move, and one element was taken twice.
     - high
     - The walker takes from the following entry only while its own entry
       still holds an element of its lane after this cycle, so that the
       record is carried over whole (*Channel partition*, section Response
       buffer and splitter).
     - ``mixed``: the reorder buffer's bank assertion failed at 14,408 ns
       on the first form and passes on the patch.
   * - X7
     - Stride 16 at 16 or 24 bytes past a block read 7.876 elements a cycle
       with 8 idle writeback cycles at a 39-cycle round trip in a probe run
       outside the bench, and 8.000 at 38, on the 1.0 and the patched RTL
       alike. The specification's table gave stride 16 a limit of 39, from
       a workload that held stride 16 at 8 and 40 bytes past a block only.
     - low
     - The table gives stride 16 at 16 and 24 bytes past a block a limit of
       38, and the testbench judges each merged-stride stream at the limit
       of its stride and base offset. The workload holds stride 16 at 16 and
       24 bytes, and the runs at 38 to 43 cycles take strides 16, 24 and 32
       at every 8-byte offset. The same runs show stride 32 from 32 to 56
       bytes at 7.757 at every round trip, which the table states and
       ``signoff/pending`` keeps open (``stride32-half-block``).
     - ``make sim`` (``workload_38`` to ``workload_43``); with the limit
       of 39 for every offset, ``workload_39`` fails on the idle writeback
       cycles of the four new stride-16 streams

The fresh review also worked unit stride at base offsets 0, 8, 40 and 56
bytes, strides 16, 24 and 32, scattered gathers, two partitions presenting
one bank pair in the same cycle, a refusal followed by the lane's next
choice, a response that arrives while writeback is stalled, and the first
cycle after ``core_rst_n`` ends, through the changed rule, and found no
other fault. It checked that a taken flag is never lost or set twice, that
the following entry is never read before its slot list is written, that
entries are still freed in order, and that the credit loop and the room
stall are unchanged. It ran no four-state simulation of the patched RTL.

Review of the plan for release 1.2
----------------------------------

Release 1.2 builds the patched sources anew to recover cells, area and
power (*Loire-GCU specification*, section Boundary minimums of release
1.2; *Channel partition flow*, section Release 1.2). Rows Y1 to Y4 are those
of the review of that plan in *Design review of the architecture plan*,
section "Review of the plan for release 1.2". Rows Y5 to Y8 are the
findings of one fresh reviewer, who read the requirements, the
specification and the proposed budgets and flow changes, ran nothing, and
worked six cases through them: the shortest top path into each copy's
``arr_*`` pins at FF in both modes, a boundary path whose ends sit under
different branches of the top's tree, scan shift across the boundary, the
first cycle after each reset ends, an LVT swap on a path that a hold cell
also serves, and the rebuilds of releases 1.0 and 1.1.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Y1
     - Hold repaired once, after the tree, on placement estimates. An
       ``arr_*`` path repaired to +8 ps reads about −5 ps routed, and the
       top's routed shift repair (1,014 cells in release 1.0) would be
       lost.
     - high
     - Hold is repaired after the tree, after the global route and on the
       extracted routed wires, in ``func`` and then in ``shift`` as
       sign-off times them, at SS and FF, with margins of 8 ps (5 ps on the
       top's routed wires). The top's routed repair reads the views of the
       partition of release 1.2.
     - ``slack`` of both 1.2 configurations; flat hold through the
       hierarchy on every copy (``make checks-1.2``)
   * - Y2
     - Boundary minimums edited into release 1.0's constraints or settings
       change the 1.0 rebuild and the 1.1 ECO, and the shared
       configuration's port entries keep 0.
     - high
     - Release 1.2 has its own files (``constraints/release_1_2``,
       ``flow/*_1_2``, ``mk/*_1_2.mk``, ``designs/*_1_2.json``,
       ``signoff/*_1_2.toml``) and build folders. Stages that 1.2 does not
       change run 1.0's scripts unchanged with 1.2's settings.
     - ``make signoff-1.0`` (hashes) and ``make signoff-1.1`` (except
       list); ``sdc`` of the 1.2 configurations
   * - Y3
     - LVT recovery at a fixed share of the period lets setup fall below
       release 1.1's, and swapping clock buffers moves insertion.
     - high
     - The recovery runs after the detailed route and before the routed
       hold repair, outside the clock networks, and keeps a swap only where
       the worst setup slack through the cell stays at the goal plus 5 ps
       at the partition and plus 30 ps at the top.
     - ``slack`` and ``goals`` of the 1.2 configurations; clock insertion
       and skew (``make checks-1.2``)
   * - Y4
     - An LVT share goal fails as RVT hold cells go, and a hold goal of
       +13.1 ps contradicts removing surplus hold delay.
     - medium
     - The LVT goal is a count at or below release 1.0's (1,676 a
       partition, 6,100 at the top); hold must be 0 or more with the 8 ps
       uncertainty; setup at least release 1.1's.
     - ``make checks-1.2`` (cell budget); ``slack``
   * - Y5
     - Both clock trees are built anew, but the plan named no whole-tree
       insertion or skew check for release 1.2. The worst pair through
       the hierarchy had 16.6 ps left under the 100 ps limit, and a
       partition could meet its own 40 ps target and still take the whole
       tree over.
     - medium
     - ``make checks-1.2`` runs every own check of the earlier releases on
       the layouts of release 1.2, the clock insertion and skew through the
       hierarchy at SS, TT and FF among them.
     - ``make checks-1.2`` (clock insertion)
   * - Y6
     - Swaps are kept down to the goal plus 5 ps, and a routed hold fix of
       about 10 ps at FF costs about 17 ps at SS, so an end at the swap
       limit can fall below the goal after the routed hold repair.
     - medium
     - The sign-off goals of both configurations hold setup at SS to
       release 1.1's figures. The layout's timing reads setup 23 to 28 ps
       below sign-off at the partition, and the stage logs give setup
       before and after each repair. The top keeps 30 ps, because on its
       long nets the layout reads more slack than sign-off (+126.3 ps
       against +102.4 ps from ``u_chan3/evt_rsp`` on release 1.2's third
       build).
     - ``goals`` (``setup_slack_ns``) of both 1.2 configurations
   * - Y7
     - Release 1.2 is not tied to the released 1.0 layouts it derives its
       outlines and pins from, and the top's configuration froze no
       outline or pins.
     - medium
     - Both 1.2 configurations freeze outline, pins and pin order against
       the 1.0 final DEFs. ``make signoff`` compares the rebuilt 1.0 DEFs
       with the release hashes before it builds release 1.2 from them.
       Every 1.2 behaviour sits in 1.2 files; the hold hook is given to 1.2
       stages alone.
     - ``frozen`` of both 1.2 configurations; ``signoff-hashes`` in
       ``make signoff``
   * - Y8
     - The margin of the boundary minimums was derived from the spread
       between copies in one top layout, which a new top can exceed, and
       the reference was named in several ways.
     - low
     - The reference is the register whose clock arrives nearest the mean.
       The first 1.2 top brought ``core_rst_n`` 45 ps and ``ret_grant*``
       22 ps earlier than release 1.1's, so the figures now take the
       earliest over both layouts. Correctness rests on the partition's
       views and flat hold, not on the margin.
     - ``make added-cells ANALYSIS_RELEASE=1.2`` (hold cells of each
       boundary group at both levels); flat hold (``make checks-1.2``)

The reviewer found the six cases sound apart from rows Y6 and Y8: the
top's repair meets each pin's hold need from the views when the new top is
faster, no scan chain crosses a level, the partition's reset lags the
top's by one edge while no element reaches ``arr_*`` before cycle 7, and
the swap before the hold repair only slows data cells. The reviewer could
not check what the timing views contain, whether the layout hashes repeat
at another thread count, or hold at FF into the banks, whose view is
typical only.
