Channel partition flow
======================

The channel partition ``gcu_chan`` is hardened once and placed four times
at the top. Its flow takes the RTL through synthesis, floorplan, power grid,
scan insertion and placement, and leaves a placed database, a DEF for the
early sign-off run, a netlist for the equivalence check, a picture, and the
abstract and timing views that the top reads. Clock tree, routing and ECO
stages will follow in the same folder, ``flow/gcu_chan/``. The figures on
this page were measured on the RTL with ``WINDOW_DEPTH`` = 16 and
``RSP_DEPTH`` = 8, and rest on the typical-only register-file views, so the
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
     - ``reports/vt.txt``, the Vt shares of the synthesized and placed
       partition
   * - ``make views-chan``
     - ``views/gcu_chan.lef`` and ``views/gcu_chan_{SS,TT,FF}.lib`` for the
       top

The thread count is 8 unless you set ``THREADS``, and every tool call is
given it, so that a run repeats exactly::

    make place-chan equiv-chan THREADS=8

Each stage writes ``reports/STAGE.summary`` (slack, cells, areas,
utilization), the worst setup and hold paths, the slew, load and fanout
violators and ``reports/STAGE.seconds``. The logs are in ``logs/``. The
early sign-off run reads the DEF::

    signoff run signoff/gcu_chan.toml --early build/gcu_chan/4_place.def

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
       ``xp`` and ``x1p`` sizes, whose pins are hard to reach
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

.. list-table:: Cells at ``WINDOW_DEPTH`` = 16
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
     - Area (um2)
   * - ``chan_eq``, with two 128x64 macros
     - 765
     - 261
     - 664.8
   * - ``chan_window``
     - 13,768
     - 2,712
     - 1,956.5
   * - ``chan_req``
     - 1,312
     - 348
     - 182.5
   * - ``chan_rsp``
     - 12,371
     - 5,579
     - 2,485.3
   * - ``chan_ret``, two lanes
     - 1,859
     - 1,048
     - 395.1
   * - ``gcu_chan`` itself, with two 64x64 macros
     - 10
     - 1
     - 459.4
   * - Total
     - 30,085
     - 9,949
     - 6,143.7

That is 50% over the estimate of about 20,000 cells, and within the
specification's ceiling of 40,000. The flip-flops (9,949 against about
5,500 planned) account for most of it. The response buffer alone holds
eight entries of 512 data bits. The partition also has 48 clock gates.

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

The core is sized from the synthesized netlist at run time, so that cells
after scan, taps and macros fill 54% of it, with a height of twice the
width. The tall shape lets four partitions stand in a row under the top's
wide outline. The sizes below are those of the measured run.

.. list-table:: Core size
   :header-rows: 1

   * - Item
     - Area (um2)
   * - Standard cells as synthesized
     - 5,134.6
   * - Scan flops in place of 9,949 flip-flops (0.0729 um2 more each)
     - 725.3
   * - Four macros (2 x 8.36 x 33.6 and 2 x 8.36 x 28.0 um)
     - 1,030.0
   * - Taps and end caps (786 and 1,200, 0.029 um2 each)
     - 57.9
   * - Sum
     - 6,947.8
   * - Core at 54%
     - 12,866

The height is rounded up to a multiple of 2.16 um, which is both 8 rows of
0.27 um and 45 M4 tracks of 0.048 um. The core edges lie 2.16 um inside the
die. Rows then start on the M2 track pattern, and the macros, which stand
flush with the core edges, have their M4 pins on track. The width is then
taken for 54% and rounded to the 0.054 um site.

.. list-table:: Outline
   :header-rows: 1

   * - Figure
     - Value
   * - Core
     - 79.488 x 162.000 um (12,877 um2), height over width 2.04
   * - Die
     - 83.808 x 166.320 um
   * - Utilization after scan, at the floorplan
     - 53.95%
   * - Utilization at placement
     - 56.12%

This is larger than the 70 x 140 um of the Loire-GCU architecture
(Floorplan), because the netlist has nearly twice the flip-flops that it
assumed.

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
(0.288 um wide) run every 5.4 um, and M6 carries the partition's supply
pins, which the top reaches from M7. Over each macro the M5 straps connect
down to the macro's M4 supply bars. The flow stops if any supply pin is
left unconnected.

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
synchronizer. The chains have 2,487, 2,487, 2,488 and 2,487 flops.

Placement
---------

The place stage places once without the pins, places the pins by their
cells, stitches the chains, buffers every port, places again with timing,
repairs slew, load and fanout, and legalizes. It stops on an unconstrained
endpoint, on a warning while the constraints are read (such as a pattern
that matches nothing), on an open supply pin and on an illegal placement.
It then runs a global route that it does not save, which gives congestion
and slack on routed wire estimates.

Timing is at the slow corner with the derates and uncertainty above, and
with ideal clocks, since there is no tree yet.

.. list-table:: Placed partition
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, TNS at placement
     - +87.5 ps, 0
   * - Setup WNS after the global route
     - +72.0 ps
   * - Hold WNS, ideal clocks
     - +20.4 ps
   * - Global route
     - no overflow, 28% of the tracks, 353,535 um of wire
   * - Cells, taps and macros aside
     - 33,213 (872 port buffers, 295 buffers behind tie cells)
   * - Vt shares of the placed cells
     - RVT 98.6%, LVT 1.4%, SLVT 0

The worst path runs in ``chan_req`` from the free-ID list
(``free_ids[0]``) through a 24-gate chain to ``formed_id[5]``. The merge
window's compare-and-allocate loop (``entry_block`` to ``used``) has
106 ps left, and the paths from ``ret_grant`` 96 ps.

Checks
------

``make place-chan`` ends with ``scripts/check_floorplan.tcl``, which
measures the placed database and reads the flow's settings. It fails if
any of these does not hold:

* utilization at the floorplan 54% within half a point, and at placement
  at most three points over (port buffers and repairs add about two)
* core height twice the width, within 5%
* four macros, each flush with its corner, its pins all facing the middle,
  and no row or cell within its 1.08 um halo
* channel pins on the south edge, all others on the north edge, signal
  pins on M3 and M5, ``core_clk`` on M5 within 1 um of the middle, supply
  pins on M6
* signal and clock routing up to M6
* no plain flip-flop left, every scan flop on ``scan_en``, four chains from
  ``scan_in`` to ``scan_out`` through every scan flop, and no chain ending
  on a synchronizer's first stage

``make check-chan-fault`` damages a copy of the placed database
(``tests/cases/gcu_chan_floorplan_fault.tcl``: a macro turned, a pin moved
north, a chain cut) and passes only if the check rejects it.

``make equiv-chan`` proves the placed netlist equal to the RTL with
``scan_en`` held at 0 and the scan outputs left out, since the RTL ties
them low. It proved the placed partition equal in 7 s, and rejected a copy
with one AND gate changed to an OR.

Run time
--------

On 8 threads the whole partition flow through placement takes about
20 seconds, far inside the CI budget.

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
   * - Synthesis
     - 4
   * - Floorplan and scan swap
     - 1
   * - Power grid
     - 1
   * - Placement, stitching, repair and global route
     - 6
   * - Picture
     - 2
   * - Floorplan and scan check
     - under 1
   * - Equivalence
     - 7
   * - Views, three corners
     - 6

Not yet done
------------

The clock tree, hold repair at the fast corner, routing and the ECO stages
are not written yet, so no figure here includes clock skew, insertion
delay or extracted parasitics. The views for the top come from the placed
partition until a routed one exists. The early sign-off run on
``4_place.def`` passes its lock, tap, exception and constrained checks, and
its sdc check waits for the partition's port budgets in
``signoff/gcu_chan.toml``.
