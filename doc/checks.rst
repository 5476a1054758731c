Own checks
==========

The sign-off command judges each level of the GCU alone. It times the top
with the partition's timing view, counts the top's clock skew over the top's
own registers only, and does not shift the scan chains or look for unknown
values. The checks on this page cover those gaps. Each one reads the final
layouts of both levels, reports as it runs and fails on a miss. A check whose
input is missing fails too, and names the file.

.. list-table::
   :header-rows: 1

   * - Target
     - What it measures
     - Limit
   * - ``make flat-timing``
     - setup and hold of both levels timed flat, in ``func`` and ``shift``,
       at SS and FF
     - no negative slack
   * - ``make clock-insertion``
     - insertion and skew of ``core_clk`` from the top's clock pin to every
       flop and register-file clock pin, at SS, TT and FF
     - 595 ps and 100 ps at SS
   * - ``make utilization``
     - core utilization of the placed and routed partition, channels
       between the partitions, die outline of both levels
     - 54%, channels at most 12 um
   * - ``make scan-shift-chan``, ``make scan-shift-top``
     - a pattern shifted through every chain of the routed netlists
     - every chain delivers it after exactly its length
   * - ``make four-state-chan``, ``make four-state-top``
     - resets from an unknown state, on the RTL and the synthesized
       netlists
     - no control output unknown after a reset

The limits are those of the Targets and Partition lines of the
Requirements. The split of insertion and skew between the levels is the
Budgets across the hierarchy table of the Loire-GCU architecture, and it is
reported but does not fail a check.

Running the checks
------------------

``make checks`` runs all seven targets, carries on past a failure and names
the targets that failed at the end. ``make checks-fault`` runs each target
on a bad input and passes only if every check rejects it. Pin the
thread count, as for the flow::

    make checks THREADS=3

Each target writes its logs, reports and summaries to its folder under
``build/checks/`` and empties it first. A step passes only if it ends with
status 0 and prints its own pass line, so a tool that is missing or prints
nothing fails the step. A target takes under half a minute on three
threads, and ``make checks`` about one minute.

By default the checks read the flow's final files. With
``CHECK_SOURCE=signoff`` they read the netlist, DEF and parasitics that the
sign-off command exported for each level under ``build/signoff/NAME/``
instead. You can point any single input elsewhere on the command line.

.. list-table:: Inputs
   :header-rows: 1

   * - Variable
     - Default
   * - ``CHECK_CHAN_NETLIST``, ``CHECK_TOP_NETLIST``
     - ``build/gcu_chan/final/gcu_chan.v``, ``build/gcu/final/gcu.v``
   * - ``CHECK_CHAN_SPEF_SS``, ``_TT``, ``_FF``
     - ``build/gcu_chan/final/gcu_chan_SS.spef`` and so on
   * - ``CHECK_TOP_SPEF_SS``, ``_TT``, ``_FF``
     - ``build/gcu/final/gcu_SS.spef`` and so on
   * - ``CHECK_CHAN_DEF``, ``CHECK_TOP_DEF``
     - ``build/gcu_chan/final/gcu_chan.def``, ``build/gcu/final/gcu.def``
   * - ``CHECK_CHAN_PLACED_DEF``, ``CHECK_TOP_PLACED_DEF``
     - ``build/gcu_chan/4_place.def``, ``build/gcu/4_place.def``
   * - ``CHECK_CHAN_SYNTH``, ``CHECK_TOP_SYNTH``
     - ``build/gcu_chan/synth/gcu_chan.v``, ``build/gcu/synth/gcu.v``
   * - ``CHECK_CHAN_LEF``
     - ``build/gcu_chan/views/gcu_chan.lef``, read with the top's DEFs

The timing checks run in the router, which takes OpenROAD's timing
commands, and the simulations in the simulator. The tools behind the make
variables are listed in ``tools/README.rst``.

Flat timing
-----------

``scripts/flat_timing.tcl`` links the top's netlist with the partition's,
so that each of ``u_chan0`` to ``u_chan3`` is built from the partition
netlist. It reads the top's parasitics and then the partition's once for
each copy, at the copy's path, and reads the top's constraints of the mode
with the clock tree built, so that clocks are propagated. One session times
one mode at one corner, as the sign-off command does, so that no figure
mixes corners.

The top's constraints derate only the ROB banks by 10% for their
typical-only view. The script gives the partitions' register files the
same 10%, as the partition's constraints do. Every figure that passes
through a register file is therefore an estimate.

Every net with loads must carry parasitics. A net that lacks them fails
the check, because it means that a partition copy or a part of the top was
not read. Nets driven by tie cells are counted but allowed, since they are
constant.

For each mode and corner the script reports the setup and hold WNS and TNS
of the whole design and the worst setup and hold path into and out of the
partitions. The paths through the partition pins are in
``MODE_CORNER.into.setup.rpt`` and the like, and the worst paths of the
design in ``MODE_CORNER.setup.rpt`` and ``MODE_CORNER.hold.rpt``. The check
fails on any negative setup or hold slack. It does not judge slew,
capacitance or fanout, which the sign-off command checks at each level.

Clock insertion and skew
------------------------

``scripts/clock_insertion.tcl`` links and reads both levels as above, in
functional mode, and walks the ``core_clk`` network from the top's clock
pin through buffers, inverters, clock gates and the partition pins to every
flop clock pin and every ``rclk`` and ``wclk`` pin of a register file. The
arrival at each of them counts from the clock pin with the driving cell of
the constraints, as the sign-off timing does, and with the constraints'
derates: late for the insertion and early for the earliest sink.

The skew of two sinks is the late arrival at one less the early arrival at
the other, less the difference of late and early at the last pin that their
clock paths share, because on-chip variation cannot split a shared path.
The check takes the largest skew over every pair of sinks, found in one
pass over the tree. The report also gives the skew without that credit and
the spread of the late arrivals alone.

.. list-table:: Figures of ``build/checks/clock_insertion/CORNER.rpt`` at SS,
   ``make clock-insertion THREADS=3`` on the final layouts of commit 4e18a02 (ps)
   :header-rows: 1

   * - Figure
     - Sinks
     - Pairs
     - SS
     - Budget or limit
   * - insertion
     - every sink, 47,304 (9,589 in each partition, 8,948 at the top)
     - none, the latest late arrival
     - 420.0
     - 595
   * - skew
     - every sink
     - every pair, as above
     - 86.2
     - 100
   * - pin
     - the four partition clock pins
     - none, the latest late arrival
     - 155.5
     - 300
   * - inside
     - the sinks of each partition copy
     - none, the latest late arrival less its own pin's
     - 264.5
     - 265
   * - skew inside a partition
     - the sinks of one partition copy
     - every pair inside that copy, as above, the worst of the four copies
     - 62.5
     - 40
   * - skew between the levels
     - the top's own sinks, and the mean late arrival of each copy
     - none, the spread of the late arrivals
     - 38.6
     - 40

Each figure is taken at one corner from that corner's own session, so
nothing mixes corners. TT reads 69.9, 49.8 and 30.0 ps for the three skews,
and FF 63.0, 43.0 and 25.0 ps.

The two shares add to 101.1 ps, above the 86.2 ps of the whole tree, because
they are not parts of one pair. The 38.6 ps is simply the spread of the
late arrivals of the top's own sinks, since the four copies' means (395.9 to
398.8 ps) lie inside it. The 62.5 ps does not come from pairs in different
copies either. Each copy's row is computed from that copy's sinks alone, and
all four read 62.5 ps. The worst pair of ``u_chan0`` is a return-lane flop
(``u_rsp/g_lane[1].u_return/g_entry[2].entry_data[33]``) late against a
spare-block flop of ``u_req`` early, and their paths part inside the
partition at ``clkbuf_leaf_0_core_clk/Y``, 89 ps below the copy's pin.

.. list-table:: Worst pair inside ``u_chan0`` at SS (ps)
   :header-rows: 1

   * - Pin
     - Late
     - Early
     - Midway
   * - ``u_chan0/core_clk``
     - 155.4
     - 136.1
     - 145.8
   * - ``clkbuf_leaf_0_core_clk/Y``, where the paths part
     - 244.6
     - 213.5
     - 229.1
   * - return-lane flop
     - 419.9
     - 358.6
     - 389.2
   * - spare-block flop
     - 387.0
     - 326.2
     - 356.6

The midway arrivals differ by 32.6 ps. The derates widen the gap of late
and early from 31.1 ps at the branch to 61.2 and 60.7 ps at the two flops,
and half of each widening, 15.1 and 14.8 ps, adds to the pair's skew, which
gives 62.5 ps. The figure is therefore the partition's own tree with the
derates on the 113 to 175 ps of unshared path in each pair. The
partition's sign-off (``gcu_chan_signoff_window12``) reads 32.9 ps, because
it takes the spread of the arrivals midway between early and late over the
partition's flip-flops, from the partition's clock pin, and no derate enters
that figure. The whole tree's
86.2 ps is a pair in different copies (``u_chan1`` against ``u_chan3``),
whose paths part in the top at ``clock_center9158/Y``, 81.3 ps from the
clock pin.

The check fails at SS only, on the insertion or the total skew. TT and FF
are reported. ``ring_clk`` is not measured.

Utilization, channels and outline
---------------------------------

``scripts/utilization.tcl`` reads one DEF with the kit's LEF, and for the
top the partition's abstract. Utilization is the area of the standard
cells, taps and macros over the core area, which is the box of the rows and
not the die. Fill and decap cells are left out. The script also writes the
die and core width, height and area of each level.

The partition's core is sized for 54% with its scan flops, and port
buffers, repair, the clock tree and hold buffers add to it afterwards. The
check therefore passes a placed or routed partition within three points of
54% either way, and reports how far it lies from it. At the top it
measures the gap between each pair of neighboring partitions whose rows
overlap, and fails on a gap over 12 um or an overlap. The top's
utilization is reported only.

Scan shift
----------

``scripts/scan_shift.tcl`` links the routed netlists of the level and
traces every chain back from its ``scan_out`` through buffers and inverters
to its ``scan_in``. It counts the flops and the inversions on the way.
ASAP7's scan flops have only ``QN``, so each flop inverts, and a chain
inverts its pattern when its flops and inverters add up to an odd number.
The trace fails if a chain stops anywhere but at its scan input, meets
a flop twice, or if any scan flop lies on no chain.

The script then writes a bench under ``build/checks/scan_shift_*`` that
holds ``scan_en`` high, releases the resets, drives every other input low
and shifts a pseudo-random pattern of 64 bits into each chain. Each clock
shifts its own chains while the other clocks stand still, so that a flop on
the wrong clock breaks its chain. At the top, chains 0 to 18 shift on
``core_clk`` and chain 19 on ``ring_clk``. The partition's four chains
shift on ``core_clk``. After shift cycle ``c`` the output must show the bit shifted
in at cycle ``c - L + 1``, inverted where the trace says so, for every one
of the 64 bits. An unknown bit counts as wrong. A broken chain is still
simulated, so the log shows what it delivers.

The cells are simulated from the kit's Verilog models where the kit keeps
them, without their timing. The kit has models for RVT cells only, so
``build/checks/cells/lvt.v`` is made from them at run time with the LVT
names, since the functions are the same. The register files use the models
in ``rtl/macro/``.

Four-state reset runs
---------------------

``tests/gcu_chan_four_state_tb.sv`` and ``tests/gcu_four_state_tb.sv``
start the design with every register and memory unknown and then check, in
every cycle from the end of the first reset on, that no one-bit control
output is unknown.

.. list-table::
   :header-rows: 1

   * - Level
     - Outputs watched
     - Sequence
   * - partition
     - ``arr_credit``, ``ret_valid``, ``evt_req``, ``evt_rsp``,
       ``evt_evict``, ``req_valid``, ``rsp_credit``
     - reset for 32 cycles, 16 arrivals of two blocks, a reset in
       mid-traffic, 16 arrivals again
   * - top
     - ``op_ready``, ``idx_ready``, ``wb_valid``, ``chN_req_valid``,
       ``chN_rsp_credit``, ``ring_out_valid``, the partition outputs above
       at each partition's pins, and ``wb_mask`` while ``wb_valid`` is high
     - both resets for 40 core and 5 ring cycles, at least their minimum
       length, a strided load, a core reset alone in mid-traffic, a load, a
       ring reset alone while a load runs, and a ring read of ``ID`` after
       each reset

The benches also count what comes back, so a design that stays quiet after
reset fails as well. The partition bench expects every arrival back on a
return lane, and the top bench expects every writeback beat and the ``ID``
value 0x47435501. A small fabric model answers each request 8 or 10 cycles
later while it holds credits, and the partition bench grants every
presented element. Each bench runs on the RTL, with the kit's model of the
clock-gate cell, and on the synthesized netlists.

Bad inputs
----------

``make checks-fault`` plants one fault in a copy of each check's input,
with the scripts in ``tests/cases/``, and passes only if each check fails
with the verdict that the fault must cause. The flat timing and clock
checks also run on the clean input and must see their figure move by at
least 100 ps and 50 ps, because the clean input may fail already.

.. list-table::
   :header-rows: 1

   * - Target
     - Bad input
     - What the check reported
   * - ``flat-timing-fault``
     - 1 pF added to the partition net of ``ret_grant[0]`` in the SS
       parasitics (``spef_load.tcl``)
     - setup WNS from -9.1 to -7270.9 ps, worst path from ``u_rob`` into
       ``u_chan2`` through ``ret_grant[4]``
   * - ``clock-insertion-fault``
     - 0.5 pF added to ``clknet_leaf_0_core_clk`` of the partition's tree
       (``spef_load.tcl``)
     - insertion from 604.4 to 843.7 ps, skew from 221.6 to 461.6 ps,
       inside a partition 594.1 ps
   * - ``utilization-fault``
     - every third standard cell taken out of the placed partition, and
       ``u_chan3`` moved 4 um east in the placed top
       (``utilization_fault.tcl``)
     - 40.20%, 13.80 points under the target, and a channel of 14.368 um
   * - ``scan-shift-chan-fault``
     - the scan input of flop 1,244 of chain 1 left open
       (``scan_chain_cut.tcl``)
     - the trace stops after 1,244 flops and leaves 1,243 flops on no
       chain, and the bench reads 64 unknown bits out of chain 1
   * - ``scan-shift-top-fault``
     - the same partition netlist in all four copies
     - chains 1, 5, 9 and 13 fail in the trace and in the bench
   * - ``four-state-chan-fault``
     - the flop behind ``req_valid`` fed from its own output
       (``four_state_hold.tcl``)
     - ``req_valid`` unknown from cycle 31, and no element returned
   * - ``four-state-top-fault``
     - the same partition netlist inside the top
     - ``chN_req_valid`` and each partition's ``req_valid`` unknown from
       cycle 52

Results on the current layouts
------------------------------

The partition had a routed layout with extracted parasitics when these
checks were last run. The top had a placement but no clock tree or routing.
For the checks that need a routed top, its netlist and parasitics were
taken from an earlier top placement with a first clock tree, with wire
parasitics estimated from the placement, and linked with the routed
partition. Those figures describe the clock structure and the paths across
the partition edges, not a finished top, and they rest on the register
files' typical view, so they are estimates. The estimated top parasitics
lack 32 nets with loads, which fails flat timing in every session by
itself.

.. list-table:: Flat timing, routed partition in an estimated top (ps)
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Hold WNS
     - Into the partitions, setup and hold
     - Out of the partitions, setup and hold
   * - func, SS
     - -9.1
     - -133.4
     - -9.1, +55.4
     - +91.0, +51.5
   * - func, FF
     - +298.8
     - -62.9
     - +386.2, +20.7
     - +353.0, +36.0
   * - shift, SS
     - +1160.8
     - -332.6
     - +4360.0, +55.4
     - +4528.5, +51.5
   * - shift, FF
     - +1207.4
     - -194.5
     - +4635.9, +19.6
     - +4726.9, +36.0

The setup miss is the grant path from ``u_rob/ret_grant[0]`` into the
partition's return lane (``u_chan0/u_rsp/g_lane[0].u_return/out_data``),
which only flat timing sees whole. The functional hold misses lie at the
top's inputs, such as ``scan_in[16]`` into ``u_ingress``, because the
estimated top had no hold repair. In shift mode the worst hold path runs
from ``u_ring/snap_toggle`` into ``u_ring_core/u_sync_snap/meta``, between
the two clock trees that both carry the scan clock. No path across a
partition edge misses hold.

.. list-table:: Clock insertion, routed partition in an estimated top (ps)
   :header-rows: 1

   * - Corner
     - Insertion
     - Skew
     - Partition pin
     - Inside
     - Skew of a partition
     - Between the levels
   * - SS
     - 604.4
     - 221.6
     - 249.6
     - 205.8
     - 48.9
     - 158.5
   * - TT
     - 430.5
     - 145.1
     - 187.3
     - 152.7
     - 36.0
     - 99.9
   * - FF
     - 331.5
     - 101.6
     - 151.9
     - 123.9
     - 30.6
     - 77.9

The latest sink is ``u_wb/wb_data[3]`` in the top, and the worst pair is
that flop against a flop of ``u_chan1/u_req``. The top's tree, with 167.6 ps
of skew among the top's sinks at SS, causes both misses. Inside the routed
partition the tree stays within its 265 ps but spreads 48.9 ps against the
40 ps budget.

.. list-table:: Utilization and outline
   :header-rows: 1

   * - Layout
     - Die (um)
     - Utilization
     - Verdict
   * - partition, placed
     - 83.808 x 166.320
     - 56.12%, +2.12 points
     - passed
   * - partition, routed
     - 83.808 x 166.320
     - 58.58%, +4.58 points
     - failed
   * - top, placed
     - 391.392 x 233.280
     - 73.60%, channels 10.368 um
     - passed

The routed top's DEF did not exist, so its channels were measured on the
placed top only.

Scan shift passed on the routed partition netlist, with chains of 2,487,
2,487, 2,488 and 2,487 flops, and on the estimated top with the routed
partition, whose chains 16 to 18 have 2,977, 2,978 and 2,977 flops and
chain 19 has 99. The four-state runs passed on the RTL and the synthesized
netlists of both levels, over 138 cycles after the first reset in the
partition and 750 core cycles at the top. They did not run on the routed
netlists.
