Channel partition: core sized for utilization after routing
===========================================================

The partition's core was sized so that the cells after scan, the taps and
the macros filled 54% of it at the floorplan. Every later stage adds cells
(port buffers and repair at placement, then the clock tree, hold cells and
repair on global routes), so the routed partition on RTL 1d4f8a5 stood
well above the requirement's 54%::

    flow: 2_floorplan: setup WNS -21876.1 ps, TNS -224862120.0 ps, hold WNS -7.9 ps, 30902 cells, utilization 53.93%
    flow: 4_place: ... 34194 cells, utilization 56.23%
    flow: 6_groute: ... 37271 cells, utilization 58.22%

The cells after scan (6,063.6 um2) had grown to 6,632.3 um2 after routing, a
factor of 1.094. The two routed builds before it, on a smaller netlist and
on the same one, grew by 1.102 (5,859.9 to 6,455.7 um2) and 1.101 (6,060.8
to 6,671.5 um2).

The floorplan now grows the cells after scan by a margin,
``core_cell_growth``, before it sizes the core for 54%. Taps and macros are
not grown. The height is still twice the width before rounding, and the
macros and pins keep their places at the core edges. A first build with a
margin of 1.10 routed at 53.23%, because its cells grew by only 1.084
(6,571.0 um2). The second, with 1.09, routed at 54.04% with a growth of
1.092::

    floorplan: cells after scan 6063.6 um2, 6609.4 um2 routed at 1.09, macros 1030.0 um2, core 83.646 x 170.640 um
    size: gcu_chan routed: 36807 cells 6622.5 um2, taps 61.2 um2, macros 1030.0 um2, fill 6380.2 um2, utilization 54.04%
    size: gcu_chan routed: utilization 54.04% lies +0.04 points from the target of 54%

The floorplan check held the floorplan at 54% of the cells after scan and
the placement at most three points above it, so both checks had to follow
the margin. The floorplan figure is now taken with the cells grown by the
margin (53.95%), and the placed figure must lie between the floorplan's own
figure (50.13%) and 54%. The placed figure was 52.01%. Both checks failed as
they must on a copy of the placed partition with every third cell removed,
given the placed database as its floorplan::

    check: utilization_floorplan FAILED: 56.00% in build/gcu_chan/4_place.odb with the cells grown by 1.09 (52.01% as it stands), target 54% within half a point
    check: utilization_placed FAILED: 37.24% of 83.646 x 170.640 um, between the floorplan's 52.01% and the target of 54%

.. list-table:: Before and after, ``make final-chan THREADS=6``
   :header-rows: 1

   * - Figure
     - No margin
     - Margin 1.10
     - Margin 1.09
   * - Core
     - 80.784 x 164.160 um
     - 84.348 x 170.640 um
     - 83.646 x 170.640 um
   * - Die
     - 85.104 x 168.480 um
     - 88.668 x 174.960 um
     - 87.966 x 174.960 um
   * - Utilization at the floorplan
     - 53.93%
     - 49.71%
     - 50.13%
   * - Utilization at placement
     - 56.23%
     - 51.59%
     - 52.01%
   * - Utilization after routing
     - 58.22%
     - 53.23%
     - 54.04%
   * - Routed cells
     - 37,271, 6,632.3 um2
     - 36,920, 6,571.0 um2
     - 36,807, 6,622.5 um2
   * - Setup WNS at SS, extracted
     - +103.0 ps
     - +102.5 ps
     - +167.2 ps
   * - Hold WNS at FF, extracted
     - +9.5 ps
     - +8.8 ps
     - +8.2 ps
   * - Global route, tightest gcell
     - no overflow, 84%
     - no overflow
     - no overflow, 86%
   * - Router markers
     - 0
     - 0
     - 0

The two builds with a margin were made with ``BUILD`` set to a scratch
folder, and the one with 1.09 again in ``build/gcu_chan``, where it gave the
same figures. The flow took 70 s there from the netlist to the views.

The layout checks of sign-off then ran on it in 20 minutes with
``signoff run signoff/gcu_chan.toml --only
placement,macros,grid,routing,drc,lvs,slack,electrical,clocks,power,ir -j 6
--out build/signoff_chan_layout``, and all eleven passed::

    PASS  placement    4 of 4 items passed, 29 s
    PASS  lvs          7 of 7 items passed, 107 s
    PASS  grid         7 of 7 items passed, 178 s
    PASS  electrical   13 of 13 items passed, 234 s
    PASS  slack        36 of 36 items passed, 235 s
    PASS  macros       11 of 11 items passed, 370 s
    PASS  routing      6 of 6 items passed, 662 s
    PASS  drc          3 of 3 items passed, 757 s
    PASS  power        3 of 3 items passed, 864 s
    PASS  ir           2 of 2 items passed, 951 s
    PASS  clocks       10 of 10 items passed, 1220 s

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Third whole run, no margin
     - This run, margin 1.09
   * - Setup slack, SS
     - +116.2 ps
     - +177.4 ps
   * - Hold slack, FF
     - +9.1 ps
     - +7.7 ps
   * - Mean clock arrival, SS
     - 221.0 ps
     - 217.3 ps
   * - Clock skew
     - 22.3 ps
     - 24.8 ps
   * - Static drop, VDD and VSS
     - 0.44%, 0.43%
     - 0.44%, 0.43%
   * - Deck markers judged
     - 0
     - 0
   * - Power, typical corner, workload
     - 32.1 mW
     - 32.1 mW

The worst hold path is an input, ``rsp_data[298]`` into
``u_rsp/in_data[298]`` at FF, 1.4 ps lower than the worst hold of the
previous run. ``make check-chan``, ``make check-chan-fault``, ``make
utilization`` and ``make equiv-chan`` passed on the new layout.

Not run on this layout: the whole sign-off run, with its testbench,
coverage, mutants, gate-level simulation, corners, parasitics, sdc,
constrained, exceptions and size checks. The abstract is now 87.966 x
174.960 um (15,390.5 um2), and the top has not been built on it. ``make
utilization`` read the top's existing layouts with this abstract and found
7.506 um channels between the partitions, but those layouts were placed for
the previous abstract.
