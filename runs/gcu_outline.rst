Top-level outline
=================

The first full pass built the top on a die of 396.792 x 259.200 um
(1.53:1), because the floorplan took the width from the row of partitions
and the height from the band that the router needed. The requirements ask
for a wide top of about 2:1. These runs derive the outline from the height
and an aspect of 2.0 instead, and put the logic that does not serve the
partitions' north pins into a column west of the row. Every candidate was
judged at the global route on the congestion markers, the worst setup and
hold paths and a placement picture coloured by unit, and each fix below
answers a cause found in the run before it.

Runs A to E are ``make groute-top`` from a checkout of the commit named, on
the partition's routed views (85.320 x 166.320 um) and the top's
synthesized netlist of 40,226 cells, both held with make's ``-o``, so that
only the floorplan and the stages after it ran. The thread count is given
with each run. Runs E2 to I are ``make groute-top`` or ``make final-top
THREADS=8`` in the main build folder, on the block-interleave netlist of
40,115 cells, and from run H on with the partition that carries the
response splitter change of ``a401375`` (84.456 x 168.480 um, core 80.136 x
164.160 um, 30,421 cells at placement). Setup is the worst slack at SS and hold at FF after the
repair on the global routes, unless the row says otherwise. The wire
length is the first global route's.

Causes and fixes
----------------

The first outline at 2:1 (run A) kept the band at about the 45 um of the
plan, which left a lower tier of 10.80 um under the banks. The first global
route overflowed on 622 gcell edges, nearly all within 15 um of the
western bank pair and through the whole band height, and the router
stopped::

    [INFO GRT-9011] Tightest area (212.0, 185.8) (214.3, 188.1) um: 144% of what detailed routing can fill; 2.7% of the die is above 100%.
    [ERROR GRT-0116] Global routing finished with congestion.

A count of the nets whose pins lie on both sides of a north-south cut
through the band showed the cause::

    CUT 205 total 1510  u_rob 440, repair buffers 437, steering core 367, u_chan1 81, buffer 1 81, u_wb 66

The banks block M1 to M4, so a cut through a bank pair has about 57
horizontal tracks a micron in the lower tier and the gap above the banks
and 15.6 (M6) over the banks, about 1,340 in all. The steering broadcast
crosses every cut between the first and the last buffer, and the ROB's
logic had settled in the channel west of the first pair, so its writes to
the other banks crossed that pair too. Steering buffer 2, which stands
under the banks, had only the thin tier and spread east over partition 3.

Run B raised the lower tier to 17.28 um (band 51.84 um). The overflow fell
to 6 gcell edges in the first pass and 4 after repair, one track each, in
the lower tier at the edges of the middle bank pairs, where about 1,770 nets
cross. Run C also turned each bank pair to face a channel of its own, to
pull the ROB's logic between the pairs. The ROB gathered between the first
two pairs instead and drove 665 nets across the back-to-back banks east of
them, and the first route overflowed on 448 edges, so the change was
reverted.

Run D raised the lower tier to 19.44 um (band 54.00 um), the tallest at
2:1 within the die goal, and routed with no overflow after repair (one
edge in the first pass). Its worst first-pass setup path ran from the
steering core in the column to buffer 3 at the east end (-36.8 ps before
repair, met after it). The placement picture showed the ring node at the
column's east edge, 60 to 80 um from the ring ports, because its region was
freed before the timing-driven placement::

    u_ring/      488 cells  x 42-79 um  y 18-51 um
    u_ring_core/ 1342 cells x 61-372 um, mean 78 um

Run E gives the ring node a region in the south-west corner of the column,
half its width, holds the ring ports' buffers in it and keeps it until the
placement is legal. The ring node now stands at x = 7 to 37 um, beside its
ports at y = 2 to 17 um. The first and the repaired global routes overflow
nowhere, and the worst setup path after repair runs inside the column, from
the index queue's read pointer to the generator's row address (+87.6 ps).

The block interleave changed the channel hash, and the top's netlist with
it (``13ee101``). Run E's floorplan on that netlist (run E2) overflowed on 5
gcell edges in the first global route and on 4 after repair, one track
each, in the lower tier beside the middle bank pairs, and the router
stopped. These are the edges where run B had failed, so the lower tier was
still the limit.

Run F raised the tier to 21.60 um. At 2:1 the band of 56.16 um would have
made the die 110,864 um2, over the goal, so the aspect was lowered to 1.98
(die 466.128 x 235.440 um, 109,745 um2, column 78.84 um). The first route
overflowed on one edge and none after repair, and the final layout met
timing with no router marker. ``make clock-insertion`` then read 101.9 ps
of skew at SS, over the 100 ps limit. Run G added a clock step that delays
the early leaves of each tap, and on F's outline the global route was left
with 2 overflowing edges after repair, so it stopped. One edge of margin
had not been enough to absorb a change in the clock tree.

Run H lowered the aspect to 1.90 and raised the tier to 23.76 um (band
58.32 um), on the new partition, which is 2.16 um taller. The die is
455.328 x 239.760 um (109,169 um2, 1.899:1), with a column of 71.50 um and
10.152 um channels. Neither global route overflowed. The final skew was
111.2 ps, because the slew repair at the global route had buffered the west
half of the trunk (``load_slew16430`` between ``clock_center`` and
``clock_west``), so partitions 0 and 1 were clocked 36 ps after 2 and 3.
The trunk's cells were held, but its nets were not.

Run I (``29ed361`` and ``be8c31d``) holds the trunk's nets as well as its
cells, and keeps run G's leaf delay step, which delayed 13 leaves of tap 1.
Neither global route overflows, the final layout has no router marker, and
``make clock-insertion`` reads 71.9 ps of skew at SS.

.. list-table:: Global route of each outline
   :header-rows: 1

   * - Run
     - Aspect
     - Die
     - Band
     - Overflow, first and after repair (gcell edges)
     - Setup WNS SS
     - Hold WNS FF
     - Wire length
   * - first pass, ``4e18a02``, ``THREADS=4``
     - 1.53:1
     - 396.792 x 259.200 um, 102,848 um2
     - 79.92 um
     - 0, 0
     - +123.3 ps
     - +11.6 ps
     - 700,594 um
   * - A, ``7fbeb9a``, ``THREADS=4``
     - 2.000:1
     - 449.280 x 224.640 um, 100,926 um2
     - 45.36 um
     - 622, stopped
     - +54.5 ps at the clock tree
     - +10.0 ps at the clock tree
     - 863,465 um
   * - B, ``dc2f418``, ``THREADS=4``
     - 2.000:1
     - 462.240 x 231.120 um, 106,833 um2
     - 51.84 um
     - 6, 4 (stopped)
     - +38.8 ps before repair
     - -5.3 ps before repair
     - 786,232 um
   * - C, ``94273ff``, ``THREADS=4``
     - 2.000:1
     - 462.240 x 231.120 um, 106,833 um2
     - 51.84 um
     - 448, stopped
     - +78.1 ps at the clock tree
     - +10.0 ps at the clock tree
     - 843,851 um
   * - D, ``a77b6d0``, ``THREADS=6``
     - 2.000:1
     - 466.560 x 233.280 um, 108,839 um2
     - 54.00 um
     - 1, 0
     - +119.4 ps
     - +10.5 ps
     - 764,824 um
   * - E, ``d93d824``, ``THREADS=8``
     - 2.000:1
     - 466.560 x 233.280 um, 108,839 um2
     - 54.00 um
     - 0, 0
     - +87.6 ps
     - +10.1 ps
     - 767,660 um
   * - E2, run E on the netlist of ``13ee101``
     - 2.000:1
     - 466.560 x 233.280 um, 108,839 um2
     - 54.00 um
     - 5, 4 (stopped)
     - not reached
     - not reached
     - not recorded
   * - F, tier 21.60 um at 1.98:1 (``bc49bba``)
     - 1.980:1
     - 466.128 x 235.440 um, 109,745 um2
     - 56.16 um
     - 1, 0
     - +85.7 ps
     - +10.1 ps
     - not recorded
   * - G, F with the leaf delay step
     - 1.980:1
     - 466.128 x 235.440 um, 109,745 um2
     - 56.16 um
     - 2 after repair (stopped)
     - not reached
     - not reached
     - not recorded
   * - H, the setup of ``be8c31d``
     - 1.899:1
     - 455.328 x 239.760 um, 109,169 um2
     - 58.32 um
     - 0, 0
     - +99.5 ps
     - +11.5 ps
     - 741,867 um
   * - I, ``be8c31d``
     - 1.899:1
     - 455.328 x 239.760 um, 109,169 um2
     - 58.32 um
     - 0, 0
     - +118.1 ps
     - +11.5 ps
     - 741,867 um

Run E was chosen on the first netlist. The top's cells took 19.6% of the
band and the column beside the banks, and the wire length was 10% above
the first pass's, because the front logic stands at the west end and the
steering broadcast leaves from there.

Run I is the chosen outline. It is the only outline on the block-interleave
netlist that routed with no overflow in either pass, also after a change in
the clock tree. Its aspect of 1.899 lies within 1.8 to 2.2, and its die of
109,169 um2 within the 110,000 um2 goal. The lower aspect costs width, not
height, so the column narrows from 79.27 um to 71.50 um, which still leaves
the front logic and the ring node their regions. The figures of run I come
from the reports of ``make final-top THREADS=8`` at ``be8c31d`` in the main
build folder (``6_groute.summary``, ``8_final.summary`` and
``6_groute.log``).

Final layout
------------

Run E was taken to GDS with ``make final-top THREADS=8`` at ``d93d824`` in
a clean build folder, which repeated its global route figure for figure.
The first pass's outline was taken to GDS the same way at ``4e18a02``, so
that the clock figures compare the outlines on the same partition. Its
power and drop come from the run record "Top-level power grid".

.. list-table:: Final layouts
   :header-rows: 1

   * - Figure
     - First pass, 1.53:1
     - Run E, 2:1
     - Run I, 1.90:1
   * - Setup WNS SS, flow
     - +125.5 ps
     - +88.1 ps
     - +130.7 ps
   * - Hold WNS FF, flow, after the shift-mode ECO
     - +13.4 ps
     - +11.1 ps
     - +12.0 ps
   * - Cells
     - 55,471
     - 59,945
     - 57,276
   * - Router markers, route and ECO
     - 0, 0
     - 0, 0
     - 0, 0
   * - Insertion at SS (make clock-insertion)
     - 420.0 ps
     - 469.3 ps
     - 383.7 ps
   * - Skew at SS (make clock-insertion)
     - 86.2 ps
     - 96.8 ps
     - 71.9 ps
   * - Power and drop on VDD and VSS, sign-off
     - 187.8 mW, 1.28%, 1.40% (run record "Top-level power grid")
     - 188.7 mW, 1.23%, 1.72%
     - not run

On the 2:1 layout the own checks read::

    clock: SS: skew 96.8 ps, u_rob/bank_wdata[494]$_DFF_P_/CLK late against u_chan1/u_req/spare_block[3]$_DFFE_PP_/CLK early
    clock: SS: port to partition pins 199.4 ps (budget 300), inside a partition 265.0 ps (budget 265)
    flat: func_SS: setup WNS 87.7 ps, TNS 0.0 ps; hold WNS 34.3 ps, TNS 0.0 ps
    flat: func_FF: setup WNS 305.7 ps, TNS 0.0 ps; hold WNS 11.1 ps, TNS 0.0 ps
    size: gcu routed: aspect 2.000:1, range 1.80 to 2.20

``make clock-insertion``, ``make flat-timing`` (both modes, SS and FF) and
``make utilization`` pass, and ``make aspect-fault`` sees the utilization
check fail on a copy of the placed top whose die is raised to 1.53:1. The
sign-off command's timing and clock groups (``signoff run signoff/gcu.toml
--only timing,clocks -j 8``) pass, with +112.2 ps of setup and +34.1 ps of
hold at SS, +309.8 ps and +10.7 ps at FF, +1162.8 ps and +10.7 ps in shift
mode, 42.5 ps of clock skew among the top's registers and 28.9 ps of clock
slew. The power and drop groups (``--only power,ir -j 8``) pass too, at
188.7 mW and a drop of 1.23% on VDD and 1.72% on VSS, both at bank pins,
against 2%. A first run of those groups stopped, because the build folder
held no sign-off report of the partition, and passed once the partition's
last report was in place.

The skew through the hierarchy passes with 3.2 ps to spare, against
13.8 ps on the first outline. The trunk to the partition pins grew by
44 ps and the share between the levels from 38.6 to 50.2 ps. Tap 0 beside
``u_chan0`` now carries 4,131 sinks, the column's logic among them, and the
latest sink is a bank write register of the ROB. The cause of the longer
trunk was not traced. Nothing else was run on this layout: no whole
sign-off, no DRC or LVS deck, and no testbench on the routed netlist. The
partition was not rebuilt.

Run I was taken to GDS with ``make final-top THREADS=8`` at ``be8c31d``.
Its final layout meets setup by +130.7 ps at SS and +269.4 ps at TT, and
hold by +12.0 ps at FF and +34.5 ps at SS, and no gcell edge overflows in
either global route. ``make clock-insertion`` at SS reads:

.. list-table:: Clock figures of run I at SS, ``make clock-insertion``
   :header-rows: 1

   * - Figure
     - Value
     - Limit or share
   * - Insertion
     - 383.7 ps
     - 595 ps
   * - Skew
     - 71.9 ps
     - 100 ps
   * - Partition tree
     - 12.1 ps
     - 40 ps, within
   * - Hierarchy
     - 71.9 ps
     - 40 ps, over
   * - Port to partition pins
     - 170.4 ps
     - 300 ps

``make utilization`` passes, with the aspect at 1.899 within 1.8 to 2.2.
The hierarchy's share is over its 40 ps, which the check reports and does
not bind. On run I the sign-off command's groups, ``make flat-timing``,
the power and drop analysis and the testbench on the routed netlist were
not run, and the picture below still shows run E.

The picture ``runs/gcu_final.png`` is drawn from the final DEF by
``flow/gcu/picture.tcl`` with ``RESOLUTION=0.55`` (um a pixel).
