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
       between the partitions, die outline of both levels and the top's
       aspect (die width over height)
     - 54%, channels at most 12 um, aspect 1.8 to 2.2
   * - ``make scan-shift-chan``, ``make scan-shift-top``
     - a pattern shifted through every chain of the routed netlists
     - every chain delivers it after exactly its length
   * - ``make four-state-chan``, ``make four-state-top``
     - resets from an unknown state, on the RTL and the synthesized
       netlists
     - no control output unknown after a reset
   * - ``make unit-cells``
     - cells of each unit in the synthesized netlists and the final DEFs,
       with the cells that the layout adds by kind
     - every cell in a known unit and of a known kind
   * - ``make check-models``
     - every port arc of each level's timing model against its routed
       level, at SS, TT and FF, at data and clock slews of 10 and 60 ps
     - setup and late clock-to-output within 20 ps, hold and early
       clock-to-output within 5 ps
   * - ``make vt-report``
     - cells and area of each threshold voltage, by kind, in the final DEFs
       of both levels
     - no SLVT cell

The limits are those of the Targets and Partition lines of the
Requirements. The split of the insertion between the levels is the Budgets
across the hierarchy table of the Loire-GCU architecture, and it is
reported but does not fail a check. The skew is not split between the
levels. The partition's 40 ps target on its own tree is reported, and the
100 ps limit fails the check on the whole tree.

Running the checks
------------------

``make checks`` runs all eight targets, carries on past a failure and names
the targets that failed at the end. ``make checks-fault`` runs each target
on a bad input and passes only if every check rejects it. Pin the
thread count, as for the flow::

    make checks THREADS=3

Each target writes its logs, reports and summaries to its folder under
``build/checks/`` and empties it first. A step passes only if it ends with
status 0 and prints its own pass line, so a tool that is missing or prints
nothing fails the step. A target takes under half a minute on three
threads, and ``make checks`` about 75 seconds.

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
pass over the tree that keeps, below each pin, the two latest and two
earliest sinks of every partition copy and of the top.

The 100 ps limit binds that skew over every pair of the whole tree, at
each of SS, TT and FF. The check fails when the whole tree's skew exceeds
100 ps at any corner, or when the insertion exceeds 595 ps at SS, where
the cap is specified. Three more skew figures are reported and do not fail it.

* The partition tree's figure is the spread of the midway arrivals (half
  way between early and late) over the sinks of one copy, the worst of the
  four copies. This is how the partition's own sign-off counts its skew from
  its clock pin, so no derate enters it. Sign-off leaves the register files
  out, and this figure keeps them. It is reported against the partition's
  40 ps target, as within or over.
* The partition's spread without the common-path credit is the latest late
  arrival less the late arrival at the copy's clock pin, less the earliest
  early arrival less the early arrival at that pin, the worst copy. The
  partition tree's figure credits the path that the sinks of one copy
  share, but a pair of sinks in two copies, or in a copy and at the top,
  shares none of it. This spread is the partition's part of such a pair,
  and it adds across copies.
* The hierarchy's figure is the skew over every pair again, derated and
  less the shared path, after each partition sink has been moved by its
  distance from its copy's mean midway arrival. It leaves out what the
  partition trees spread among their own sinks and keeps the top's tree
  and its own sinks, the difference between the copies' pins and the
  derates on every unshared path. The check names its worst pair.

Neither of the last two has a budget. A partition that meets its 40 ps
target can still take the whole tree over 100 ps, because the target
credits a path that pairs between copies do not share. After every change
to the partition, run ``make clock-insertion`` through the hierarchy again.

.. list-table:: Figures of ``make clock-insertion THREADS=4`` at commit
   5d1c6bc, on the final layouts of both levels that ``make final-top
   THREADS=4`` built at commit 02f14e9 (ps)
   :header-rows: 1

   * - Figure
     - Sinks
     - Pairs
     - SS
     - TT
     - FF
     - Limit or target
   * - insertion
     - every sink, 47,368 (9,605 in each partition copy, 8,948 at the top)
     - none, the latest late arrival
     - 407.6
     - 298.7
     - 240.2
     - 595 at SS
   * - skew
     - every sink
     - every pair, derated, less the shared path
     - 83.4
     - 59.1
     - 49.2
     - 100 at every corner
   * - port to partition pins
     - the four partition clock pins
     - none, the latest late arrival
     - 180.0
     - 134.7
     - 110.4
     - 300, reported
   * - inside a partition
     - the sinks of each copy
     - none, the latest late arrival less its own pin's
     - 210.9
     - 155.4
     - 124.3
     - 265, reported
   * - partition tree
     - the sinks of one copy
     - none, the spread of the midway arrivals, the worst copy
     - 21.6
     - 16.6
     - 15.2
     - 40, the partition's target
   * - partition spread without the common-path credit
     - the sinks of one copy
     - none, the latest late less the earliest early arrival, both from
       the copy's pin, the worst copy
     - 54.0
     - 39.1
     - 32.5
     - none
   * - hierarchy
     - every sink, each partition sink moved to its copy's mean
     - every pair, derated, less the shared path
     - 77.3
     - 55.0
     - 45.4
     - none

At SS the whole tree's worst pair is the write clock of ROB bank 6
(``u_bank6/u_macro/wclk``) late against a return-lane flop of ``u_chan1``
(``u_rsp/g_lane[0].u_return/shown_last[5]``) early. Their paths part at
``clock_center10647/Y``, where the trunk splits east and west, and the
margin to the limit is 16.6 ps. The hierarchy's worst pair at SS and TT is
the same bank clock late against a ROB flop (``u_rob/gen_row[61].expected[4]``)
early, both at the top and parting at the same pin. At TT and FF the whole
tree's worst pair is a steering-buffer flop
(``u_steer/gen_channel[0].u_buffer/gen_entry[3].data[18]``) late against a
flop of ``u_chan3`` early. The uncredited spread is 2.5 times the partition
tree's figure at SS, because the derates widen late against early along
the copy's 211 ps of tree below its pin.

The report ``build/checks/clock_insertion/CORNER.rpt`` gives every figure
above for each copy and for the top, and both skews by class of pair, with
the worst pair of each class and the pin where its paths part.

.. list-table:: Skew by class of pair at SS, same run (ps)
   :header-rows: 1

   * - Pairs
     - Skew
     - Hierarchy
     - Where the worst pair parts
   * - inside one partition copy
     - 50.1
     - 30.5
     - ``clkbuf_0_core_clk/Y`` of the copy
   * - across two copies
     - 70.0
     - 50.7
     - ``clock_center10647/Y`` at the top
   * - the top against a partition
     - 83.4
     - 71.6
     - ``clock_center10647/Y``
   * - among the top's own sinks
     - 77.3
     - 77.3
     - ``clock_center10647/Y``

Every figure comes from its own corner's session, so nothing mixes corners.
``ring_clk`` is not measured.

Figures of the earlier script
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The script at commit 4e18a02 printed two shares that did not add up. Its
62.5 ps "inside a partition" was the derated skew over the pairs inside one
copy, the class of the first row of the table above. It paired no sinks of two copies:
each copy's figure came from that copy's sinks alone, and all four read
62.5 ps. Its 38.6 ps "between the levels" was the spread of the late
arrivals of the top's own sinks and of the four copies' mean late arrival,
which lay inside that spread, so it was the top's late spread alone. The
two added to 101.1 ps against 86.2 ps for the whole tree because they
belonged to no common pair.

The worst pair inside ``u_chan0`` is a return-lane flop
(``u_rsp/g_lane[1].u_return/g_entry[2].entry_data[33]``) late against a
spare-block flop of ``u_req`` early. Their paths part at
``clkbuf_leaf_0_core_clk/Y``, 89 ps below the copy's pin.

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

The midway arrivals differ by 32.6 ps, the partition tree's figure. The
derates widen the gap of late and early from 31.1 ps at the branch to
61.2 and 60.7 ps at the two flops, and half of each widening, 15.1 and
14.8 ps, adds to the pair's skew, which gives 62.5 ps. The gap to the
partition's sign-off (32.9 ps in ``gcu_chan_signoff_window12``) is
therefore the derate on the partition's own 113 to 175 ps of unshared
path. The remaining 0.3 ps between 32.6 and 32.9 ps comes from the drive at
the partition's pin, which is the top's tree here and the constraints'
driving cell in sign-off, and from sign-off's own extraction.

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

Cells by unit
-------------

``scripts/unit_cells.py`` reads the synthesized netlist and the final DEF of
each level. It gives every synthesized cell to the unit instance that it
lies in (``u_rsp``, ``u_steer`` and so on) and counts its flops and the
cells whose output nothing reads. In the DEF, a cell with its synthesized
name counts for its unit, and every other cell is sorted by its name into
clock tree, hold, repair, port buffers and tie copies, in its unit where
the name carries one. Taps and fill are counted apart. The report
``build/checks/unit_cells/unit_cells.rpt`` lists each unit with these
counts and its largest registers, against the level's estimate. The script
fails on a cell of no known unit or kind, or a missing file.
``make unit-cells`` runs with ``make checks``. Its figures are in
``gcu_cells_by_unit``.

Bad inputs
----------

The last column gives what a recorded run reported, or, for the last three
rows, the verdict that the target demands, because no run of them is
recorded on this page. ``aspect-fault`` runs with ``utilization-fault``,
``check-model-fault`` with ``make check-models``, and ``check-vt-fault`` with
the continuous integration's Vt step. ``make checks-fault`` plants one fault in a copy of each check's input,
with the scripts in ``tests/cases/``, and passes only if each check fails
with the verdict that the fault must cause. The flat timing and clock
checks also run on the clean input and must see their figure move by at
least 100 ps and 50 ps, because the clean input may fail already. The clock
check must fail on the whole tree's skew at SS and at FF, and must also see
the partition tree's figure grow by 20 ps at SS. A second clock fault
delays every sink of each copy alike, so the partition tree stays within
its target while the whole tree must fail.

.. list-table::
   :header-rows: 1

   * - Target
     - Bad input
     - What the check reported
   * - ``flat-timing-fault``
     - 1 pF added to the partition net of ``ret_grant[0]`` in the SS
       parasitics (``spef_load.tcl``)
     - setup WNS from +127.1 to -7482.5 ps, worst path from ``u_rob`` into
       ``u_chan1`` through ``ret_grant[2]``
   * - ``clock-insertion-fault``
     - 0.5 pF added to ``clknet_leaf_0_core_clk`` of the partition's tree
       in the SS and FF parasitics, and 0.1 pF to ``clknet_0_core_clk``
       under the partition's clock pin in the SS parasitics
       (``spef_load.tcl``)
     - with ``make clock-insertion-fault THREADS=4`` at commit 2e38c8c: the
       late branch takes the insertion at SS from 407.6 to 669.8 ps, the
       skew from 83.4 to 348.8 ps and the partition tree from 21.6 to
       288.3 ps, and the skew at FF from 49.2 to 167.5 ps, which fails on
       the skew alone (``clock: FF FAILED: skew 167.5 ps over 100``). The
       late root leaves the partition tree at 23.1 ps, within its target,
       and the insertion at 459.3 ps, and fails on the whole tree
       (``clock: SS FAILED: skew 129.9 ps over 100``).
   * - ``utilization-fault``
     - every third standard cell taken out of the placed partition, and
       ``u_chan3`` moved 4 um east in the placed top
       (``utilization_fault.tcl``)
     - 37.50%, 16.50 points under the target, and a channel of 14.152 um
   * - ``scan-shift-chan-fault``
     - the scan input of flop 1,198 of chain 1 left open
       (``scan_chain_cut.tcl``)
     - the trace stops after 1,198 flops and leaves 1,197 flops on no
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
   * - ``unit-cells-fault``
     - ``u_eq`` renamed to ``u_pad`` in a copy of the partition's netlist
     - ``u_pad/g_lane[0].u_queue.u_macro`` belongs to no unit of the level
   * - ``aspect-fault``
     - the die of a copy of the placed top raised to the first outline's
       1.53:1 (``aspect_fault.tcl``)
     - must fail on ``aspect ... outside 1.80 to 2.20``, while the clean
       placed top passes
   * - ``check-model-fault``
     - one setup arc of ``cfg_merge_off`` moved by 30 ps in a copy of the
       partition's slow model (``model_arc_fault.tcl``)
     - must fail on ``cfg_merge_off setup_rise``
   * - ``check-vt-fault``
     - a netlist and a DEF with one SLVT cell each (``vt_slvt.v``,
       ``vt_slvt.def``)
     - must fail on the SLVT cell of each file

Results on the current layouts
------------------------------

``make checks THREADS=3`` and ``make checks-fault THREADS=3`` ran on the
flow's final layouts of both levels at commit 4e18a02, with the partition
of ``gcu_chan_signoff_window12``. Every check passed, and every check rejected its bad
input. The figures rest on the register files' typical view, so they are
estimates in that respect.

.. list-table:: Flat timing (ps)
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Hold WNS
     - Into the partitions, setup and hold
     - Out of the partitions, setup and hold
   * - func, SS
     - +127.1
     - +36.7
     - +167.4, +68.8
     - +127.1, +109.6
   * - func, FF
     - +333.1
     - +11.7
     - +384.1, +24.1
     - +335.2, +45.5
   * - shift, SS
     - +1121.3
     - +36.7
     - +4442.3, +68.9
     - +4504.9, +111.1
   * - shift, FF
     - +1187.2
     - +11.7
     - +4696.1, +24.6
     - +4711.2, +47.9

Every loaded net of the 196,203 instances carried parasitics. The clock
check read insertion 420.0 ps and skew 86.2 ps at SS, both within their
limits, with the partition tree at 32.6 ps within its 40 ps target. Its
figures on the later layouts are those of the tables under Clock insertion
and skew.

.. list-table:: Utilization and outline
   :header-rows: 1

   * - Layout
     - Die (um)
     - Utilization
     - Verdict
   * - partition, placed
     - 85.320 x 166.320
     - 52.07%, -1.93 points
     - passed
   * - partition, routed
     - 85.320 x 166.320
     - 55.11%, +1.11 points
     - passed
   * - top, placed
     - 396.792 x 259.200
     - 66.23%, channels 10.152 um
     - passed
   * - top, routed
     - 396.792 x 259.200
     - 66.96%, channels 10.152 um
     - passed

Scan shift passed on the routed partition netlist, with chains of 2,395,
2,395, 2,396 and 2,395 flops, and on the routed top, whose chains 16 to 18
have 2,977, 2,978 and 2,977 flops and chain 19 has 100. The four-state runs
passed on the RTL and the synthesized netlists of both levels, over 138
cycles after the first reset in the partition and 750 core cycles at the
top. They did not run on the routed netlists.
