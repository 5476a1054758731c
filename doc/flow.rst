Channel partition flow
======================

The channel partition ``gcu_chan`` is hardened once and placed four times
at the top. Its flow takes the RTL through synthesis, floorplan, power grid,
scan insertion, placement, clock tree, timing repair, global and detailed
routing and fill, and a last hold repair on the routed wires. It leaves the
routed database, the final DEF, netlist and parasitics, the GDS, a picture,
and the abstract and timing views that the top reads. Every script is in
``flow/gcu_chan/`` and ``flow/common/``. The figures on this page were
measured on the RTL with ``WINDOW_DEPTH`` = 12 and ``RSP_DEPTH`` = 8, on the
layout that was signed off in ``gcu_chan_signoff_window12`` (built with
``make final-chan THREADS=8``), unless a figure is named as one of an
earlier build. They rest on the typical-only register-file views, so the
timing figures are estimates.

Running the flow
----------------

You drive everything with make from the root of the checkout. Each stage
writes its database, log and reports under ``build/gcu_chan/`` and reruns
only when the content of one of its inputs changes (RTL, scripts,
constraints, library or tool version), not when a file is merely touched.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make lib``
     - ``build/lib/``: the kit library without SLVT
   * - ``make synth-chan``
     - ``synth/gcu_chan.v``, ``synth/units.txt`` and the synthesis reports
   * - ``make floorplan-chan``
     - ``2_floorplan.odb``: die, rows, macros, pins, taps, scan flops
   * - ``make pdn-chan``
     - ``3_pdn.odb``: the power grid
   * - ``make place-chan``
     - ``4_place.odb``, ``4_place.def``, ``4_place.v``, ``4_place.png``, and
       the floorplan and scan check
   * - ``make equiv-chan``
     - proves ``4_place.v`` equal to the RTL
   * - ``make vt-chan``
     - ``reports/vt.txt``, the Vt shares of the synthesized, placed and
       routed partition
   * - ``make cts-chan``
     - ``5_cts.odb``: the clock tree, setup and hold repaired at SS and FF
   * - ``make route-chan``
     - ``6_groute.odb`` (global route and repair), ``7_route.odb``
       (detailed route and fill)
   * - ``make eco-chan``
     - ``7_eco.odb``: hold repaired on the extracted routed wires, the
       changed nets routed again
   * - ``make gds-chan``
     - ``final/gcu_chan.gds``
   * - ``make views-chan``
     - ``views/gcu_chan.lef`` and ``views/gcu_chan_{SS,TT,FF}.lib`` for the
       top, from the routed partition
   * - ``make final-chan``
     - the placed, routed and final stages with their checks, the GDS, the
       views, ``final/gcu_chan.{odb,def,v}``,
       ``final/gcu_chan_{SS,TT,FF}.spef`` and ``8_final.png``

``make final-chan`` builds everything from a clean checkout. The thread
count is 8 unless you set ``THREADS``, and every tool call is given it, so
that a run repeats exactly::

    make final-chan THREADS=6

Each stage writes ``reports/STAGE.summary`` (slack, cells, areas,
utilization), the worst setup and hold paths, the slew, load and fanout
violators and ``reports/STAGE.seconds``. The logs are in ``logs/``. The
early sign-off run reads the placed DEF, and the whole run the final
files::

    signoff run signoff/gcu_chan.toml --early build/gcu_chan/4_place.def
    signoff run signoff/gcu_chan.toml --only slack,electrical,clocks -j 6 --out build/signoff_chan_timing
    signoff run signoff/gcu_chan.toml -j 6

The tools that run each step are listed in ``tools/README.rst``.

Kit library
-----------

``make lib`` (``scripts/kitlib.tcl``) copies from the installed ASAP7
platform only what the die may use, and changes nothing in it. Every later
step reads the library through ``build/lib/kit.tcl`` or ``kit.mk``.

.. list-table::
   :header-rows: 1

   * - Output
     - Content
   * - ``lib/SS``, ``lib/TT``, ``lib/FF``
     - RVT and LVT Liberty of the AO, INVBUF, OA, SEQ and SIMPLE cells
   * - ``lib/macro``
     - ``fakeregfile_64x64`` and ``fakeregfile_128x64``, typical view only
   * - ``lef``
     - technology LEF, RVT and LVT cell LEF, the two register-file LEF
   * - ``cells/rvt.txt``, ``cells/lvt.txt``
     - the cells of each Vt (212 each)
   * - ``cells/dont_use.txt``
     - ``DFFHQx4`` and ``DFFLQx4``, which have no scan twin, and the kit's
       ``xp`` and ``x1p`` sizes, whose pins are hard to reach (hold repair
       frees the ``HB*xp67`` delay cells for itself)
   * - ``cells/dont_use_synth.txt``
     - the above, and the scan flops, latches and asynchronous flops

No SLVT Liberty or LEF is copied, so no step can choose an SLVT cell. The
script checks that every cell of a copied file carries the suffix of its
Vt. ``scripts/vt_report.tcl`` counts the RVT, LVT and SLVT instances of a
netlist or DEF, clock, hold and repair buffers included, and fails on any
SLVT or SRAM-flavour cell. ``make check-vt-fault`` runs it on
``tests/cases/vt_slvt.v``, a netlist with one SLVT inverter, and passes
only if the report rejects it.

Synthesis
---------

Synthesis reads the RTL named in ``designs/gcu_chan.json`` (the register-
file models excepted, as the macros are cells), the slow corner and then
the register-file views, and the functional constraints. Registers keep
their RTL names and polarity, so that scan insertion and the equivalence
check find them. The clock gates of ``gcu_icg`` are kept as instantiated.
The units (``chan_*``) are built in place with their ports, so that cells
can be counted per unit.

.. list-table:: Cells at ``WINDOW_DEPTH`` = 12
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
     - Area (um2)
   * - ``chan_eq``, with two 128x64 macros
     - 762
     - 261
     - 664.1
   * - ``chan_window``
     - 10,104
     - 1,988
     - 1,436.9
   * - ``chan_req``
     - 1,311
     - 348
     - 183.0
   * - ``chan_rsp``
     - 12,470
     - 5,579
     - 2,495.8
   * - ``chan_ret``, two lanes
     - 2,795
     - 1,404
     - 565.2
   * - ``gcu_chan`` itself, with two 64x64 macros
     - 10
     - 1
     - 459.4
   * - Total
     - 27,452
     - 9,581
     - 5,804.4

That is 37% over the estimate of about 20,000 cells, and within the
specification's ceiling of 40,000. The flip-flops (9,581 against about
5,500 planned) account for most of it. The response buffer alone holds
eight entries of 512 data bits. The partition also has 48 clock gates.

The window depth was chosen by trial synthesis of the whole partition at
three depths, with the flow's synthesis step. A smaller window is the only
parameter that moves the size, and 12, the smallest legal depth, comes
nearest the estimate.

.. list-table:: Trial synthesis by window depth
   :header-rows: 1

   * - ``WINDOW_DEPTH``
     - Partition cells
     - ``chan_window`` cells
     - Flip-flops
   * - 12
     - 27,452
     - 10,104
     - 9,581
   * - 14
     - 29,352
     - 12,044
     - 9,939
   * - 16
     - 30,906
     - 13,558
     - 10,305

Constraints
-----------

The constraints are split by mode. ``constraints/gcu_chan_func.sdc`` is the
functional mode (``core_clk``, 1250 ps) and ``constraints/gcu_chan_shift.sdc``
the scan shift mode (``scan_clk``, 10,000 ps on the ``core_clk`` pin). Both
set 40 ps of setup and 8 ps of hold uncertainty and source
``constraints/gcu_chan_ports.sdc``, which sets the drivers, loads, derates
and port budgets. Times are in ps and loads in fF, as in the kit's Liberty.

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output loaded with
5 fF. Cells and nets are derated by 5% early and late, and the register
files by 10%, because they have only a typical view. Every budget counts
from the mean clock arrival at the registers, through the sign-off
command's procedure ``at_mean_arrival``, so that it follows the clock tree
once the flow has built one and sources the file again with
``::clock_tree_built`` set.

.. list-table:: Port budgets, in both modes
   :header-rows: 1

   * - Ports
     - Input delay (ps)
     - Output delay (ps)
   * - ``arr_*``, ``ret_grant``, ``ret_pri``, ``cfg_*``, ``core_rst_n``
     - 450
     -
   * - ``ret_valid``, ``ret_slot``, ``ret_data``
     -
     - 700
   * - ``arr_credit``, ``evt_*``
     -
     - 450
   * - ``req_ready``, ``rsp_valid``, ``rsp_id``, ``rsp_data``
     - 530
     -
   * - ``req_valid``, ``req_addr``, ``req_mask``, ``req_id``, ``rsp_credit``
     -
     - 590
   * - ``scan_en``, ``scan_in`` (func)
     - 450
     -
   * - ``scan_out`` (func)
     -
     - 450
   * - ``scan_en``, ``scan_in`` (shift)
     - 5000
     -
   * - ``scan_out`` (shift)
     -
     - 5000

The channel ports take the top's budgets (500 ps in, 560 ps out) plus 30 ps
for the top's port buffers. Credits and events go straight into top
registers, so they get the same 450 ps as the inputs from the top. Every
minimum delay is 0. The only exception is ``scan_en`` held by case analysis
(0 in func, 1 in shift). The layout frees it again after reading the
functional file, so that the enable gets a buffer tree and the shift paths
get hold repair.

Floorplan
---------

The core is sized from the synthesized netlist at run time, so that the
routed partition's cells, taps and macros fill 54% of it, with a height of
twice the width. The tall shape lets four partitions stand in a row under
the top's wide outline. Port buffers, the clock tree, hold cells and repair
on global routes are only added after the floorplan, so the standard cells
after scan are grown by the margin ``core_cell_growth`` before the core is
sized. Taps and macros do not grow. The sizes below are those of the
12-entry build (``2_floorplan.log``).

.. list-table:: Core size, ``gcu_chan_signoff_window12``
   :header-rows: 1

   * - Item
     - Area (um2)
   * - Standard cells as synthesized
     - 4,795.4
   * - Scan flops in place of 9,581 flip-flops (0.0729 um2 more each)
     - 698.4
   * - Standard cells after scan
     - 5,493.8
   * - The same, grown by 1.09
     - 5,988.3
   * - Four macros (2 x 8.36 x 33.6 and 2 x 8.36 x 28.0 um)
     - 1,030.0
   * - Taps and end caps (786 and 1,200, 0.029 um2 each)
     - 57.9
   * - Sum
     - 7,076.2
   * - Core at 54%
     - 13,104

The margin comes from the routed builds of the partition at a window depth
of 16. The cells grew by 9.4 to 10.2% from the netlist after scan to the
routed partition in the three builds that were sized without a margin, and
by 8.4% in a core sized with a margin of 1.10, which routed at 53.2%. A
margin of 1.09 routed at 54.04%. Each point of growth moves the routed
figure by about 0.4 points.

At a window depth of 12 the same margin routed at 54.79% after the detailed
route and at 55.11% after the hold repair on the routed wires in
``gcu_chan_signoff_window12``, because the cells grew by 11.8% in all. That
layout carried 4,469 hold cells (about 280 um2, 5% of the cells after scan),
750 of them from the repair on the routed wires, against 2,222 in the
16-entry build. The partition of release 1.0 carries 3,183 hold cells,
3,041 of them outside the units, and routed at 54.34% (run record *Whole
run from a clean checkout at commit aa743d9*). Both lie within the
utilization check's three points of 54%, and the margin stays at 1.09.

.. list-table:: Growth of the standard cells after the floorplan
   :header-rows: 1

   * - Build
     - After scan (um2)
     - Routed (um2)
     - Growth
     - Routed utilization
   * - first routed partition, 5.4 um straps, no margin
     - 5,859.9
     - 6,455.7
     - 1.102
     - 58.58%
   * - placement density 0.58, no margin
     - 6,060.8
     - 6,671.5
     - 1.101
     - 58.56%
   * - routes kept to 80% of the capacity, no margin
     - 6,063.6
     - 6,632.3
     - 1.094
     - 58.22%
   * - margin 1.10
     - 6,063.6
     - 6,571.0
     - 1.084
     - 53.23%
   * - margin 1.09
     - 6,063.6
     - 6,622.5
     - 1.092
     - 54.04%
   * - margin 1.09, ``WINDOW_DEPTH`` = 12, after the detailed route
     - 5,493.8
     - 6,101.3
     - 1.111
     - 54.79%
   * - the same, after the hold repair on the routed wires
     - 5,493.8
     - 6,144.2
     - 1.118
     - 55.11%

The first five builds had a window depth of 16.

The height is rounded up to a multiple of 2.16 um, which is both 8 rows of
0.27 um and 45 M4 tracks of 0.048 um. The core edges lie 2.16 um inside the
die. Rows then start on the M2 track pattern, and the macros, which stand
flush with the core edges, have their M4 pins on track. The width is then
taken for 54% and rounded to the 0.054 um site.

.. list-table:: Outline, ``gcu_chan_signoff_window12``
   :header-rows: 1

   * - Figure
     - Value
   * - Core
     - 81.000 x 162.000 um (13,122 um2), height over width 2.00
   * - Die
     - 85.320 x 166.320 um (14,190 um2)
   * - Utilization at the floorplan, cells after scan
     - 50.16% (53.93% with the cells grown by the margin)
   * - Utilization at placement
     - 52.07%
   * - Utilization after routing, fillers aside
     - 54.79%, and 55.11% after the hold repair on the routed wires

The 16-entry partition had a core of 83.646 x 170.640 um and a die of
87.966 x 174.960 um (``gcu_chan_signoff_final``). Both are larger than the
70 x 140 um of the Loire-GCU architecture (Floorplan), because the netlist
has about 1.7 times the flip-flops that it assumed.

The two element-queue macros stand in the north corners, lane 0 west, and
the two outstanding-table macros in the south corners, table 0 west. The
kit's macros have their pins on the west edge, so the western ones are
mirrored (``MY``) and all pins face the middle. The rows are cut 1.08 um
around every macro, which keeps cells out of the macro's halo and leaves
room for the wires to its pins.

.. list-table:: Pins
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
   * - South, between the macros
     - 592 channel pins (``req_*``, ``rsp_*``)
     - M3 and M5
   * - North, between the macros
     - 286 top-facing pins (arrivals, returns, configuration, events,
       reset, scan)
     - M3 and M5
   * - North, middle
     - ``core_clk``
     - M5
   * - M6 straps
     - ``VDD``, ``VSS``
     - M6

Signals route on M2 to M6 and the clock on M4 to M6. M1 carries only the
cell pins and rails. Taps are placed in a checkerboard at a distance of
25 um, inside the kit's 30 um, and every row ends in an end cap.

Power grid
----------

M1 and M2 rails follow the rows. M5 straps (0.12 um wide) and M6 straps
(0.288 um wide) run every 2.7 um, and M6 carries the partition's supply
pins, which the top reaches from M7. Over each macro the M5 straps connect
down to the macro's M4 supply bars. The flow stops if any supply pin is
left unconnected.

The pitch comes from the static drop. The partition's share of the
3% limit is 1%, and the drop analysis feeds each register file's whole
current (1.2 mW or 2.0 mW) into one point of its middle supply bar. With
straps every 5.4 um that point dropped 1.13% on VDD and 1.02% on VSS in the
first routed partition (``gcu_chan_signoff_1``), and the top rows, 4.9 um
beyond the last M6 strap, 0.8%. At 2.7 um the worst drop of the 12-entry
partition is 0.44% on VDD and 0.43% on VSS, at the supply bar of
``u_table0``, with 31.8 mW in all (``gcu_chan_signoff_window12``). The
straps take 12% of the M5 tracks and 25% of the M6 tracks.

Scan
----

After the floorplan every ``DFFHQNx*`` flop is swapped for the ``SDFHx*``
of the same drive by database edits (``flow/common/scan.tcl``), with its
``SE`` pin on ``scan_en``. The kit's scan flops have only ``QN``, so each
chain inverts at every stage, and a shift test must expect that. After a
first placement the flops are stitched into four chains by location. The
core is cut into four horizontal slabs of equal flop count, one a chain
from north to south, and each slab is walked along 2.16 um bands that
alternate in direction. A synchronizer's first stage is always followed by
its own second stage, so no chain ends on it. The partition has no
synchronizer. The chains have 2,395, 2,395, 2,396 and 2,395 flops.

Placement
---------

The place stage places once without the pins, places the pins by their
cells, stitches the chains, buffers every port, places again with timing,
repairs slew, load and fanout, and legalizes. It stops on an unconstrained
endpoint, on a warning while the constraints are read (such as a pattern
that matches nothing), on an open supply pin and on an illegal placement.
It then runs a global route that it does not save, which gives congestion
and slack on routed wire estimates.

The merge window's compare and update logic gathers between the queue
macros. In the 16-entry builds, at a placement density of 0.62, it packed
to 64% there and overflowed one M2 gcell edge in the global route. The
placement density is 0.58, because at 0.55 placement missed setup by 29 ps.
The second placement sees the same held-back capacity as the global route
and swells cells where the routes would use more than 80% of it. At the
placer's default aim of 100%, a later RTL still left four edges there over
capacity.

Timing is at the slow corner with the derates and uncertainty above, and
with ideal clocks, since there is no tree yet.

.. list-table:: Placed partition, ``gcu_chan_signoff_window12``
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, TNS at placement
     - +91.7 ps, 0
   * - Setup WNS after the global route
     - +77.8 ps
   * - Hold WNS, ideal clocks
     - +16.9 ps
   * - Global route
     - no overflow, 323,430 um of wire, tightest gcell 89%
   * - Cells, taps and macros aside
     - 30,188 (872 port buffers)

The worst path runs in ``chan_req``, from the free list of request IDs
(``free_ids``) to the ID of the request being formed (``formed_id``).

Clock tree
----------

The partition's share of the 595 ps insertion cap is 265 ps at SS with the
5% late derate, and the top's trunk takes 300 ps, which leaves 30 ps in
hand. Its own tree has a skew target of 40 ps, measured from its clock pin,
while the 100 ps limit binds the whole tree through the hierarchy, so every
change of the partition reruns that check (``make clock-insertion``). The
tree is built on ``core_clk`` with LVT buffers (``BUFx4``, ``BUFx8``, ``BUFx12f``), a skew
limit of 30 ps and a slew aim of 60 ps at the registers. Clock wires are
estimated on M5, where the upper levels run, because the kit's default
clock wire is about three times as resistive.

The register files' clock pins (``rclk``, ``wclk``) are taken off the clock
before the tree is built, since the tree builder would otherwise give them
a tree of their own, clocked apart from the flops that they talk to. After
the tree each register file gets a ``BUFx12f`` of its own beside its clock
pins, fed from the net that feeds the nearest leaf of the register tree
(``flow/common/clock.tcl``). Hung directly on that leaf, the two pins'
50 fF made the leaf 60 ps late and the spread 87 ps, and a ``BUFx4`` in
their place was still 45 ps late.

The stage then sources the constraints again with ``::clock_tree_built``
set, so that the port budgets count from the mean arrival of the built
tree.

.. list-table:: Clock tree, on extracted wires of the routed partition, ``gcu_chan_signoff_window12``
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Late insertion, clock pin to flops and register files, with derate
     - 234 to 269 ps
     - 174 to 204 ps
     - 141 to 169 ps
   * - Spread of the late arrivals
     - 34.5 ps
     - 30.0 ps
     - 28.0 ps
   * - Register files' late arrival
     - 241 to 265 ps
     -
     -

These figures, from ``8_final.log`` and ``reports/8_final.insertion_SS.rpt``,
include the ``BUFx4`` that the constraints put on the clock port. Without
it, the SS timing view gives the top a longest clock path of 249 ps rising
and 257 ps falling at the sharpest clock edge of its table. The tree has
395 buffers, and the register files have four more. The 16-entry partition
had a spread of 25.7 ps at SS.

Through the hierarchy, with this partition in the top of ``gcu_signoff_3``
(``make checks``), the latest sink at SS lies 264.5 ps after the
partition's clock pin, within its 265 ps share. The check reports the
split of the skew between the partition tree and the hierarchy as the
checks guide defines it (Clock insertion and skew), but holds only the
totals, and these pass with 419.0 ps of insertion against 595 ps and
86.1 ps of skew against 100 ps.

Timing repair
-------------

Setup and hold are repaired with the slow and fast corners loaded together,
after the tree on placed wires and again on global routes. Hold is repaired
to a margin of 10 ps. In the 16-entry builds extraction took 2 to 5 ps of
it, and the margin that was left covered the 4 to 6 ps by which hold inside
a partition read worse in flat timing than alone. At 12 entries the routed
wires took up to 13 ps from port and chain-head paths, so hold is now
repaired once more on the routed wires (Hold repair on the routed wires).

Every input has a minimum delay of 0 from the mean clock arrival, and its
capture flop is clocked up to 20 ps after the mean, so about 30 ps of delay
goes onto each input path. Hold repair may use the kit's delay cells
(``HB1xp67`` to ``HB4xp67``), which the library keeps out of every other
step for their hard pin access, because they take fewer cells than buffers.
Freeing them cut the hold cells of the 16-entry partition from about
3,700 to 3,000, and its final build had 2,222. The first 12-entry layout
(``gcu_chan_signoff_window12``) had 4,469, 750 of them from the repair on
the routed wires. The partition of release 1.0 has 3,183, 3,041 of them
outside the units (run record *Whole run from a clean checkout at commit
aa743d9*).

Routing
-------

Signals route on M2 to M6 and the clock on M4 to M6. The global route holds
back a quarter of every layer's tracks, as the kit does, and the stage
stops if any gcell edge is over that capacity. After the repair on global
routes the changed nets are routed again incrementally. The detailed
router must leave no marker, or the stage stops and keeps its database as
``7_route.failed.odb``. ASAP7's technology LEF has no antenna rules, so the
antenna check runs for the record and finds nothing. Every gap in the rows
is then filled with ``FILLER`` and ``FILLERxp5`` of both Vts, since an LVT
cell needs an LVT filler beside it. The database is written before the
extraction, which drops the router's patches.

.. list-table:: Routed partition, ``gcu_chan_signoff_window12``
   :header-rows: 1

   * - Figure
     - After the detailed route
     - After the hold repair on the routed wires
   * - Global route
     - no overflow, 28% of the tracks, 333,974 um, tightest gcell 89%
     -
   * - Detailed route
     - 0 markers, 253,914 um of wire
     - 0 markers, 254,258 um of wire
   * - Cells, taps and fillers aside
     - 34,426, 6,101 um2
     - 35,176, 6,144 um2
   * - Setup WNS at SS, extracted
     - +168.4 ps
     - +168.4 ps
   * - Hold WNS at FF, extracted
     - −2.8 ps
     - +11.7 ps

The final partition of release 1.0 has 34,252 cells of 6,064.2 um2, taps and
fillers aside, and signed off with +124.0 ps of setup at SS and +11.2 ps of
hold at FF (run record *Whole run from a clean checkout at commit aa743d9*).

Hold repair on the routed wires
-------------------------------

The stage ``7_eco`` (``flow/gcu_chan/eco.tcl``, ``make eco-chan``) extracts
the routed partition, repairs hold at SS and FF with a margin of 8 ps
(``eco_hold_margin``), places the new cells in the room of the fillers it
removes, routes the changed nets again and fills the rows once more. The
delay cells are free for this step as for the earlier repairs. It stops
and keeps ``7_eco.failed.odb`` if the router leaves a marker. The final
stage reads its database.

The global route's estimate had left port and chain-head paths up to 13 ps
short of their routed hold, so the 12-entry partition missed hold at FF by
2.8 ps after the detailed route, from ``scan_in[2]`` into a chain head of
the response buffer. The repair added 750 cells, left no router marker and
took hold at FF from −2.8 ps to +11.7 ps, with setup unchanged at +168.4 ps
and the utilization up from 54.79% to 55.11%. The 8 ps are kept for the
top's flat timing, which reads hold inside a partition a few picoseconds
worse than the partition alone. With this partition in the top of
``gcu_signoff_3``, flat timing (``make checks``) gives +11.7 ps of hold at
FF, the same as alone.

Final files and views
---------------------

The final stage writes ``final/gcu_chan.odb`` and ``final/gcu_chan.def``,
which sign-off reads, and ``final/gcu_chan.v`` without taps and fillers.
It then extracts the wires with the kit's rules. ASAP7 has one set of
rules, so ``gcu_chan_SS.spef``, ``gcu_chan_TT.spef`` and
``gcu_chan_FF.spef`` are the same file under three names.

``make gds-chan`` merges the final DEF with the kit's RVT and LVT cell
layouts in KLayout, through the flow's ``util/def2stream.py`` and the
platform's layer map. The cells stay instances. The technology file is a
run-time copy in ``final/`` whose LEF paths count from the DEF's folder,
because from anywhere else the GDS would lose its vias. The register files
have no layout, so they are allowed to stay empty.

The views are written from the routed database and its parasitics, one
corner a session, from the constraints without the input drivers. With
several corners loaded the fast view takes the slow clock-to-output, and a
driver on the clock port is counted into every arc.

Functional ECO
--------------

A release after 1.0 changes the partition by an ECO on the signed-off
database, because ``rtl/`` and the 1.0 scripts stay as they are, so that
``make`` still rebuilds the 1.0 layout. The RTL change is a patch in
``eco/``. You build the patched partition with::

    make final-chan-eco

``make eco-src`` copies ``rtl/`` and ``tb/`` to ``build/eco/src/`` and
applies every patch of ``eco/`` in name order, without fuzz, and stops on a
patch that does not apply cleanly. ``make synth-chan-eco`` synthesizes the
copy with the 1.0 synthesis script and settings into
``build/gcu_chan_eco/synth/``. The ECO stage then works on
``build/gcu_chan/final/gcu_chan.odb`` and writes ``7_eco.odb`` under
``build/gcu_chan_eco/``. The 1.0 final stage makes the final files from it,
and the GDS and picture are made as for 1.0. Every stage is keyed on the
content of its inputs, the patches included.

Finding the changed registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

You cannot compare the netlists by gate or net names, because synthesis
names them afresh, and it restructures even units that the patch leaves
alone, since their timing context moves. Register names are kept, so
registers are matched by their RTL name (the instance name without the
synthesis suffix after ``$``). ``flow/gcu_chan/eco_plan.py`` reads the flat
connectivity of the 1.0 netlist, the patched netlist and the database and
gives every net an equivalence class:

* Register outputs, ports and clock-gate or macro outputs are leaves of
  their own.
* A gate whose function (its Liberty truth table) and input classes equal
  those of a gate seen before joins that gate's class, so sizes and Vt do
  not count. Buffers and delay cells pass their input's class on, and so
  does an inverter on an inverter.
* Any other gate is simulated on 3,072 random patterns, a third of them
  biased towards 1 and a third towards 0, so that wide AND and OR gates
  still toggle. If its signature and support match a class of the 1.0
  netlist, z3 is asked to prove the two equal, with the classes that both
  netlists hold left free. Only a proof joins them.

A register, clock-gate or macro input, or an output port, has changed when
its input class differs between the two netlists. The database is
classified the same way against the 1.0 netlist, so every cut into it goes
to a net proved to carry the class, whatever repair did to its gates. You
should see the line ``0 endpoints of the 1.0 netlist have none`` in
``logs/3_plan.log``. On the patch of release 1.1 the compare found 86
registers with a new next state and 16 new registers, all in ``u_rsp``,
and took 76 s.

The script stops with an error that names the register if a register of
the patched netlist has no match by name in the database and is not new,
or if the database holds a register that the patched netlist lacks. It
also stops on a new, lost or unmatched clock gate or macro, on a changed
register clock, and on an output port without a port buffer. It never
guesses a match.

Steps of the ECO stage
~~~~~~~~~~~~~~~~~~~~~~

``flow/gcu_chan/eco_patch.tcl`` keeps the floorplan, the clock tree and the
pins, and runs these steps in order:

#. It times the 1.0 database on its own parasitics (``eco_before``).
#. It removes the fillers and starts the incremental global route.
#. It brings each changed register's cone in from the patched netlist as
   cells ``eco_N`` and nets ``eco_net_N``, cut at registers, ports and nets
   of the database that carry a proved class. A buffered net is always
   taken with its buffers, because the database's driver was sized for the
   1.0 loads alone. Port buffers stay the only load of their ports.
#. It removes every logic cell that no longer drives anything, never a
   clock-tree cell, tap, tie cell, register or fill.
#. Each new register is made a scan flop (``SDFHx*``) under its RTL name.
   It is seeded at the mean of its neighbours, clocked from the leaf net of
   the nearest flop of the same source (the ``core_clk`` port or a clock
   gate), takes ``scan_en`` from that flop's net and is put into the chain
   after the nearest scan flop that is not a synchronizer's first stage.
#. New cells are seeded at the mean of their placed neighbours and relaxed
   among each other, then legalized with every other cell set ``LOCKED``,
   and set ``PLACED`` again afterwards.
#. The wires of every net whose pins changed are removed, and the global
   route ends incrementally (``eco_placed``).
#. A repair of slew and load, setup at SS and hold at FF on the global
   routes follows. Cells that it adds are renamed ``eco_*``, and only the
   added and resized cells are legalized. Hold is repaired to 0 here,
   because the global routes read paths that 1.0 left at its 8 ps margin a
   little short, and a repair to the margin there buffers hundreds of them.
#. The changed nets are routed in detail, the wires extracted and timed at
   SS and FF (``eco_round1``). While setup misses at SS, hold at FF is
   under 8 ps (``eco_hold_margin``) or a router marker remains, a further
   round repairs on the extracted wires and ends in a detailed route. If a
   miss remains after two further rounds, the stage stops and keeps
   ``7_eco.failed.odb``.
#. The antenna check runs for the record, and the rows are filled last.

Hold is repaired with ``scan_en`` free, as in the 1.0 flow, so the new
chain links are timed and repaired too. ``reports/modes.txt`` then gives
setup and hold of both modes, read with their own constraints and
``scan_en`` held, at SS and FF, before and after the ECO.

The log of the ECO
~~~~~~~~~~~~~~~~~~

``build/gcu_chan_eco/reports/eco_cells.txt`` counts and lists by name every
cell added, removed, resized and moved, and every net whose wires differ
from the 1.0 database. ``plan/changes.txt`` lists the changed and new
registers, and ``plan/plan.txt`` every edit. ``scripts/eco_except.py``
writes the ``except`` list of the ``[frozen]`` table in
``signoff/gcu_chan_eco.toml`` from the log. It lists the new registers
(clock-tree sinks) and the removed and moved cells, which the kept items
report. Added logic cells and cells resized in place are only counted in
a comment, because no kept item reports them and the check fails on a
name that matches no change. You must run it again whenever the log
changes.

The release 1.1 patch gave these figures (``eco_before`` and
``eco_round1``, and ``reports/modes.txt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - After the ECO
   * - Setup WNS, func at SS
     - +96.2 ps
     - +41.8 ps
   * - Hold WNS, func at FF
     - +11.5 ps
     - +8.3 ps
   * - Hold WNS, shift at FF
     - +11.5 ps
     - +8.3 ps
   * - Cells, fill and taps aside
     - 34,252
     - 35,871
   * - Utilization
     - 54.34%
     - 55.82%

The ECO added 2,037 cells (16 of them registers), removed 418, resized 769
and moved 474, and 5,394 nets were routed again. The router left no
marker. The repair's sizing for setup on the new paths accounts for most
of the resized and moved cells. The stage took 230 s, of which the
detailed route took 216 s.

You sign off the ECO with its own configuration, which includes the locked
limits of the partition. Its design description
(``designs/gcu_chan_eco.json``) points into ``build/eco/src/``,
``files.synth`` is the patched netlist, and the modes, macros, inserted
scan, port budgets and allowed constant outputs are those of 1.0::

    signoff run signoff/gcu_chan_eco.toml --only frozen,equiv,placement,routing -j 8 --out build/so_eco_try

On the release 1.1 patch this run passed all four checks in 237 s. Its
``equiv`` proved 9,613 of 9,613 registers' next states and 225 of 225
outputs equal to the patched netlist, with ``scan_en`` held at 0. Its
``frozen`` check counted the log's cells exactly, and 5,470 rerouted nets
against the log's 5,394, because the log compares each net's wire length,
shape count and bounding box, which misses a change inside them. The router
left no violation. The other checks of the configuration were not run in
that run. The whole run of the configuration at commit d1e0a87 then gave
SIGNOFF PASS on 29 checks (run record *Return-path ECO of release 1.1*).

Release 1.2
-----------

Release 1.2 builds the patched sources of release 1.1 anew, to recover the
cells, area and power that the layouts of release 1.1 carry beyond their
logic (run record *Cells that the layouts of release 1.1 add*). Its files
stand beside those of releases 1.0 and 1.1, which stay as they are:
``constraints/release_1_2/``, ``flow/gcu_chan_1_2/``, ``flow/common_1_2/``,
``mk/flow_chan_1_2.mk``, ``designs/gcu_chan_1_2.json`` and
``signoff/gcu_chan_1_2.toml``, with the build in ``build/gcu_chan_1_2``.
``make final-chan-1.2`` builds the partition to GDS and its views.

.. list-table:: Stages of release 1.2
   :header-rows: 1

   * - Stage
     - Script
     - Change from release 1.0
   * - Synthesis
     - ``tools/synth.tcl``
     - the patched sources, with release 1.0's constraints, whose setup
       budgets release 1.2 keeps; the netlist is release 1.1's
   * - Floorplan
     - ``flow/gcu_chan_1_2/floorplan.tcl``
     - die, rows, tracks, pins and register files from release 1.0's final
       layout (``flow/common_1_2/start.tcl``), pins locked
   * - Power grid to detailed route
     - release 1.0's scripts
     - run by ``flow/common_1_2/stage.tcl`` with the settings of
       ``flow/gcu_chan_1_2/setup.tcl``: the constraints of release 1.2, a
       hold margin of 8 ps, hold repair of the ends that miss it only, and
       a slew aim of 75 ps for the clock tree
   * - Repair on the routed wires
     - ``flow/gcu_chan_1_2/eco.tcl``
     - in ``func`` at SS and FF with ``scan_en`` held at 0, LVT recovery
       first, then the clock leaf sizes and the power recovery by cell
       size, then LVT on the paths under the kept slack, then hold; again
       in ``shift`` with ``scan_en`` held at 1
   * - Final files and views
     - release 1.0's scripts
     - as above

The layout tool's hold repair also pads ends that already meet the margin,
for coupling and variation that sign-off does not count. That padding made
most of the hold cells of release 1.0's repairs after the global route and
on the routed wires (732 cells for one end that missed on the routed
partition), and most of the scan paths' hold cells, whose needed delay at
FF has a median of −8.5 ps. Release 1.2 keeps every hold repair to the ends
that miss the margin, through the hook that ``tools/README.rst`` names.

Hold is repaired after the tree on propagated clocks and on the global
route's estimate with ``scan_en`` free, so that both modes' paths are
timed, and again on the extracted routed wires in each mode as sign-off
times it, at SS and FF. Each time the margin is 8 ps. The routed repair
stays, because the estimate left port and chain-head paths up to 13 ps short
of their routed hold in release 1.0.

The tree builder aims at 75 ps of slew at the registers, at SS, against
release 1.0's 60 ps. Sign-off limits that slew to 60 ps at TT, where the
tree built to 60 ps read 41.9 ps, and the leaves then take more registers
each: 342 clock buffers in place of 567 on the same logic, and 0.030 mW
less clock power on release 1.1's workload (run record *Release 1.2: five
defects mended, and the rates in every rotation phase*, section
Refused-element mark).

The recovery of RVT cells runs after the detailed route and before the
routed hold repair. Every LVT cell outside the clock network whose RVT twin
exists is swapped, the cells with the most setup slack first, and a swap is
kept only where the worst setup slack through the cell at SS stays at or
above the level's goal (+64.7 ps) plus 5 ps for the hold repair that
follows. The twins share footprint and pins, so no wire changes. The
layout's timing reads setup 23 to 28 ps lower than sign-off at the
partition (+96.2 ps against +124.0 ps in release 1.0, +41.8 ps against
+64.7 ps in release 1.1), so the test holds sign-off's goal with room.

After the recovery, the paths from ``req_ready`` get LVT twins for their
RVT logic cells, one path at a time from the latest, until each has 175 ps
of setup slack at SS (``port_path_goals`` in
``flow/gcu_chan_1_2/setup.tcl``). These paths end the top's worst setup
paths. The top's own budget of 500 ps on ``chN_req_ready``, its input
buffer and its registers, whose clock arrives about 23 ps after the
partition's own registers', bring ``req_ready`` to the pin about 34 ps
later than the partition's budget of 530 ps assumes, and the partition's
timing view adds 5 ps. On release 1.2's fourth build the step changed 8
cells of the shared fan-out of ``req_ready``, and the worst path from it
went from +134.2 to +207.7 ps in the layout's timing. On the fifth build
no path from ``req_ready`` was under 175 ps, and the step changed nothing.

The power recovery by cell size (``flow/common_1_2/power.tcl``) follows the
recovery of RVT cells. It gives the setup slack above 110 ps at SS to
smaller logic cells: the cells with the most slack first, each to the
smallest size of its function among the sizes that the layout already uses
whose worst setup slack through the cell stays at 110 ps or above. The clock
network, the registers and clock gates, whose clock pins load the built
tree, the delay cells, and the logic between the ports and the first or last
registers keep their cells, so the top reads the same port delays through
the views. A size that drives a pin over its slew or load limit is taken
back. The smaller cells keep their origins, the legalizer makes room, and
the routed hold repair routes the changed nets. On the extracted wires, the
cells made smaller on each path under 80 ps get their sizes back, and the
routed hold repair runs again, until no such path holds one. The rerouted
nets cost paths more than the estimate before routing shows: on the fifth
build one path read −3.1 ps until its 14 cells were taken back. Sign-off
read every endpoint of the fifth build at least 7.6 ps above the layout's
timing (median 14.4 ps), so 80 ps keeps the recovered paths well above the
goal of +64.7 ps. The step answers the partition's power goal, which the
fifth build missed by 0.007 mW; its figures are in the run record *Release
1.2: five defects mended, and the rates in every rotation phase*, section
Sixth build of the partition.

The recovery of RVT cells keeps +69.7 ps only where a path has it. The
seventh build's routed partition came to +39.6 ps at SS on the request path
from ``u_req/free_ids`` to ``formed_id``, 26 logic levels with 21 ps of clock
skew against it, where the sixth build's had +65 ps. After the power
recovery, the latest paths therefore get LVT twins for their RVT logic
cells, one path at a time, until the worst setup slack reaches +69.7 ps
(``speed_up_late_paths``, as for ``req_ready``). The twins share footprint
and pins, so no wire changes. On the seventh build the step swapped 188
cells on 16 paths and brought setup from +39.6 to +69.8 ps.

The clock tree builder sizes its buffers for the placement it meets, and
the seventh build's tree drove its leaves with 221 BUFx12f where the
sixth's had 164, for 0.089 mW more clock power on the power goal's
workload, though its registers saw at most 74.9 ps of slew at SS against
the aim of 75. Ahead of the power recovery, each clock buffer whose loads
are all registers therefore takes the smallest of the tree's own sizes at
which none of its registers gets a slower clock edge than the slowest such
register had, nor a later one than the latest had
(``recover_clock_leaf_sizes`` in ``flow/common_1_2/power.tcl``). The tree's
worst slew and latest arrival so stay as built, and only the early leaves
come later. The routed hold repair that follows routes the changed nets and
pads the paths that the later clocks shorten. On the seventh build 40 of
286 leaves became smaller and the hold repair added 130 cells in place of
50.

Sign-off
--------

You run the whole sign-off on the final files, with the figures recorded::

    signoff run signoff/gcu_chan.toml -j 8 --record

On the partition described here (``gcu_chan_signoff_window12``) it took
19 minutes on 8 threads and gave SIGNOFF PASS. All 27 checks that apply
passed, the testbench, coverage, mutants and gate-level runs included.
Seven checks do not apply (frozen, antenna, rebuilt, levels, goals, faults
and record), the antenna check because the kit has no antenna rules. The
first layout at this depth had failed slack in a run of
every group but the testbench's, with −3.9 ps of hold at FF from
``scan_in[2]`` into a chain head of the response buffer, which the hold
repair on the routed wires then mended. At a window depth of 16 the
partition had signed off on its larger core (``gcu_chan_signoff_final``),
after runs that failed on the static drop and on the testbench.

.. list-table:: Sign-off figures of the routed partition, ``gcu_chan_signoff_window12``
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - Setup slack, SS
     - +182.0 ps
     - 0
   * - Hold slack, FF
     - +10.9 ps
     - 0
   * - Mean clock arrival, SS
     - 224.9 ps
     -
   * - Clock skew
     - 32.9 ps
     - 40 ps, the partition's own target
   * - Port registers from the mean arrival
     - 18.3 ps
     - 62.5 ps
   * - Clock slew at the registers, TT
     - 51.7 ps
     - 60 ps
   * - Router markers, deck markers
     - 0, 0
     - 0
   * - Static drop, VDD and VSS
     - 0.44%, 0.43%
     - 1%, the partition's share
   * - Power, typical corner, workload
     - 31.8 mW
     -
   * - Cells, buffers and ties aside
     - 27,401
     - 40,000 planned
   * - Vt shares of the final DEF (``make vt-chan``)
     - RVT 97.97%, LVT 2.03%, no SLVT
     - no SLVT

The worst setup path at SS runs inside a return lane of ``chan_rsp``, from
the entry that it presents (``current``) back into the same register. The
path from ``ret_grant[1]`` into the lane's slot register follows with
+183.5 ps. The worst hold path at FF is a chain link between two entries
of a return buffer. The deck ran on 36 of the die's 153 windows and left
25,937 markers in 11 rules that stock blocks break too, which sign-off does
not judge.

Checks
------

``make place-chan`` ends with ``scripts/check_floorplan.tcl``, which
measures the placed database and reads the flow's settings. It fails if
any of these does not hold:

* utilization at the floorplan 54% within half a point, with the cells
  after scan grown by the margin, and at placement between the
  floorplan's own figure and 54%
* core height twice the width, within 5%
* four macros, each flush with its corner, its pins all facing the middle,
  and no row or cell within its 1.08 um halo
* channel pins on the south edge, all others on the north edge, signal
  pins on M3 and M5, ``core_clk`` on M5 within 1 um of the middle, supply
  pins on M6
* signal and clock routing up to M6
* no plain flip-flop left, every scan flop on ``scan_en`` through buffers
  and pairs of inverters, four chains from ``scan_in`` to ``scan_out``
  through every scan flop, and no chain ending on a synchronizer's first
  stage

The scan-enable check counts a clock inverter (``CKINVDC*``) as an
inverter. Timing repair of the 12-entry partition put a
``CKINVDCx20_ASAP7_75t_R`` into the enable tree of ``u_req``, and the
check, which followed only ``BUF*`` and ``INV*`` cells, then counted 64
scan flops as not on ``scan_en``.

``make check-chan-fault`` damages a copy of the placed database
(``tests/cases/gcu_chan_floorplan_fault.tcl``: a macro turned, a pin moved
north, a chain cut, one scan enable behind a single clock inverter) and
passes only if the check rejects it. On the 12-entry partition the check
failed six items there, among them the scan enable (one scan flop not on
``scan_en``). The two
utilization checks were seen to fail once by hand, on a copy of the placed
partition with every third cell removed (37.24% placed) and with the placed
database given as the floorplan (56.00% with the cells grown).

The global route stage fails on an overflowing gcell edge. It was seen to
fail at a placement density of 0.62, on one M2 edge. The detailed route
stage fails on any router marker. It was seen to fail with the router cut
to one pass (1,854 markers).

``make equiv-chan`` proves the placed netlist equal to the RTL with
``scan_en`` held at 0 and the scan outputs left out, since the RTL ties
them low. It proved the 16-entry placed partition equal in 8 s, and
rejected a copy with one AND gate changed to an OR. It was not run on the
12-entry placed netlist. For that layout, sign-off's equivalence checks
proved the final netlist equal to the synthesized netlist and to the RTL
(9,581 registers, ``scan_en`` held at 0).

Run time
--------

On 8 threads the stages from the RTL to the views of the 12-entry
partition took 56 seconds by their own timers, and 53 once the netlist was
made.

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
   * - Synthesis
     - 3
   * - Floorplan and scan swap
     - 1
   * - Power grid
     - under 1
   * - Placement, stitching, repair and global route
     - 5
   * - Clock tree and repair
     - 8
   * - Global route and repair
     - 5
   * - Detailed route and fill
     - 9
   * - Hold repair on the routed wires
     - 5
   * - Final files and extraction
     - 5
   * - GDS
     - 6
   * - Views, three corners
     - 9
   * - Picture of the final layout
     - 4
   * - Equivalence of the placed netlist (16-entry build, 6 threads)
     - 8

Not done or not checked
-----------------------

The partition is signed off at a window depth of 12
(``gcu_chan_signoff_window12``). The timing figures rest on the register
files' typical view, and the drop and power on the power that sign-off
assumes for them, so they are estimates. The DRC deck ran on 36 of the
die's 153 windows. The kit has no LVS deck, so sign-off traced the GDS's
metal and vias to the cells' pins and extracted no device.

The top was built again on this partition's abstract (85.320 x 166.320 um)
in ``gcu_signoff_3``. Flat timing of both levels (``make checks``) gives
+124.9 ps of setup and +29.8 ps of hold in func at SS, and +11.7 ps of hold
in func at FF. Through the hierarchy the total skew of 86.1 ps is within
100 ps. The partition tree's figure and the hierarchy's are defined in the
checks guide (Clock insertion and skew), with their current figures there.
