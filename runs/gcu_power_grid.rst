Top-level power grid
====================

The sign-off command judges the static drop at the workload's power, and
the workload could not be run on the top while these grids were compared.
Each grid was therefore estimated by the power grid analysis of the layout
tool, at TT, with every signal switching at a fifth of the clock rate and
the banks at their own view's power (4.5 mW each at that rate, 36 mW of
the top's 67 mW). The partitions' own current is left out, because their
views have no power, and it enters the mesh over the partitions, away from
the band. The feed points are the 40 um grid of each net on the M9
straps. The figures are the drop at the cells' and banks' supply pins on
VDD, against 12.6 mV (2% of 0.63 V).

The first grid, with the mesh at a 20 um pitch and the feed rows counted
from the south core edge, read 95.6 mV (15.2%) at worst on the routed
layout, with an average of 8.8 mV. The worst pins were the banks (95 mV), each reached by one or two M5
straps, and the band's upper half, 28 um above the last row of feed
points. Each change below was tried at placement on the same netlist, one
at a time, and the last row is the routed layout.

.. list-table::
   :header-rows: 1

   * - Grid
     - Median
     - 99th percentile
     - Worst
     - Global route after repair
   * - 20 um mesh, stacks from M5 to M8 of six rows, rows from the south
     - 10.3 mV
     - 48.3 mV
     - 93.3 mV
     - 0 edges
   * - the same with full stacks
     - 8.9 mV
     - 42.0 mV
     - 79.4 mV
     - not tried
   * - M5 straps every 1.08 um over the banks
     - 9.6 mV
     - 37.1 mV
     - 70.9 mV
     - not tried
   * - 10 um mesh and the bank straps
     - 4.6 mV
     - 14.9 mV
     - 21.0 mV
     - not tried
   * - and the feed rows counted from the north edge
     - 3.4 mV
     - 9.5 mV
     - 16.0 mV
     - 0 edges
   * - and M5 straps at 2.7 um in place of 5.4 um
     - 2.6 mV
     - 8.4 mV
     - 14.7 mV
     - 1 to 3 edges
   * - routed, 10 um mesh, bank straps, rows from the north edge
     - 1.9 mV
     - 10.3 mV
     - 18.4 mV (2.9%)
     - 0 edges
   * - routed, partition of 87.966 x 174.960 um, bank straps at 2.16 um
     - 2.1 mV
     - 13.1 mV
     - 29.7 mV (4.7%)
     - 0 edges
   * - routed, the same partition, bank straps at 1.08 um
     - 2.1 mV
     - 13.0 mV
     - 21.6 mV (3.4%)
     - 0 edges

A 10 um mesh with feed points 40 um apart took most of the drop, because
the band draws its current across the whole width of the die between the
feed rows, and the mesh spreads it. The denser M5 straps gained 1.3 mV more
but cut M4 tracks at every rail crossing, and the global route overflowed
again under the bank row, so the flow keeps 5.4 um. Counting the feed rows
from the north edge puts a row of points across the banks. It is a choice
of phase for the chip grid, which integration must confirm.

With the larger partition the bank straps were first thinned to 2.16 um
to free M5 over the banks, and the banks' drop rose to 29.7 mV, so the flow
keeps 1.08 um and routes with no overflow on the taller band instead. The
final estimate (VDD 21.6 mV, VSS 20.4 mV) is still above 2% at the odd,
mirrored banks and at a few pins in the 20 um channels between the bank
pairs, near the north edge, where the row pieces between the banks reach
fewer straps. The estimate rests on the
flat activity and on the banks' typical view, and is not the sign-off
figure. The sign-off command reads ``signoff/gcu_power.toml`` as its
sources, but stopped before the drop in both whole runs, because the
locked limits give a macro power for ``fakeregfile_128x64``, which the
top's layout does not hold.

Sign-off's own drop
-------------------

The sign-off command stops before the drop at the top, because the locked
limits give a macro power for ``fakeregfile_128x64``, which stands only
inside the partitions. To see the figure, the power and drop groups were
run with a scratch copy of the limits without that one entry and with
``signoff/gcu_power.toml`` as the sources::

    signoff run SCRATCH/gcu.toml --only power,ir -j 2 --out SCRATCH/out

This is a diagnosis, not a sign-off run. The power was 188.8 mW at TT,
128.3 mW of it the four partitions at their own runs' 32.08 mW, and 35.6 mW
the eight banks at their view's 4.45 mW. The supply is 0.70 V at TT, so
2% is 14.0 mV.

.. list-table::
   :header-rows: 1

   * - Mesh straps
     - VDD
     - VSS
     - Worst pin
   * - 1.6 um at 10 um
     - 3.85% (26.9 mV)
     - 2.18% (15.2 mV)
     - ``u_bank3`` (219.0, 245.0)
   * - 2.0 um at 10 um
     - 2.98% (20.9 mV)
     - under 2%
     - a hold buffer at (224.9, 256.8)

The command's map showed the mesh as the main resistance: with M9 at
0.4 ohm a square, a 1.6 um strap 40 um long between feed points is about
10 ohm, and each VDD point carries about 4.5 mA. Even the strip under the
partitions, which draws little, read 11 to 13 mV on VDD. The straps were
widened to 2.0 um, the widest that M8 and M9 allow, which routes as before.
A 5 um pitch left 264 router markers, because the stacks from M5 to M8 and
the M7 vias then crowd the signal layers. VDD reads about twice the drop of
VSS everywhere, which the grids' geometry does not explain (VSS has one
column of feed points more, at the east edge). The next section finds the
cause in the feed points, and mends it.

Feed points under the bump pads
-------------------------------

The drop was measured again on a top built by this flow in a build folder
of its own, from the partition's views of 87.966 x 174.960 um, with the
same scratch copy of the limits. Each run below is named by its output folder::

    make final-top THREADS=4 BUILD=SCRATCH TOP_CHAN_LEF=... TOP_CHAN_LIB=... TOP_CHAN_GDS=...
    signoff run SCRATCH/gcu.toml --only power,ir -j 4 --out SCRATCH/out_N

The two nets have the same grid. In ``3_pdn.odb`` VDD has 40 M9 and 26 M8
straps and VSS 41 and 26, and the via counts differ by a few percent only:
951 and 892 stacks from M5 to M8, 1,495 and 1,468 vias from M7 to M8, and
1,040 and 1,076 from M8 to M9. The difference lies in the feed points. Their
rows stood 20 um below the north core edge (y = 243.52 um, then every
40 um), which falls on the VSS M8 straps (243.66 to 245.66 um, every
10 um) but 3 um above and 5 um below the VDD M8 straps. A VSS point
therefore fed the cuts of an M8 to M9 crossing, while a VDD point fed bare
M9, and its whole current ran along the 2.0 um strap to the next crossing.
The command's current file shows this at the VDD point (249.66, 243.52),
which sends 12.3 mA up the strap and nothing down it (``out_0``)::

    M9,249.6600,242.6600,M9,249.6600,243.4600,3.599e-14
    M9,249.6600,243.4600,M9,249.6600,244.2600,3.315e-13
    M9,249.6600,244.2600,M9,249.6600,245.0600,1.225e-02

The 4.7 um of strap up to the crossing are about 1 ohm, which adds 12 mV at
the busiest points and a share of that at every other, so the average VDD
drop was 2.6 times that of VSS (5.7 and 2.2 mV). Moving only the VDD points
onto their own crossings brought VDD level with VSS (``out_3``).

A bump of the chip grid does not feed a point, because its pad lands on
every M9 strap of its net under it. The power grid stage now places the
bumps of each net on a 40 um grid, with the VSS grid 20 um off the VDD grid
in both directions so that no two pads overlap, and centres every bump
midway between a VDD and a VSS strap in x and in y. A 16 um pad there spans
the centre lines of two M9 and two M8 straps of its own net, 2.5 and 7.5 um
away, and the feed points tile those M9 straps under the pad every 2.0 um.
The VDD grid is still counted from the north-west corner of the core, half
a pitch in, so VDD rows cross the banks at y = 242.16 um and VSS rows lie
at 262.16 and 222.16 um. VDD got 960 points under 60 bumps and VSS 1,024
under 70 (most VSS straps ended 8 um short of the north edge, so only four
bumps of the VSS row there reached a strap). The metal was unchanged, and
the rebuilt top's final reports equalled those before (``out_2``).

The bank-pair channels then widened from 20 to 28 um, and on that
floorplan VSS read 1.85% (``out_5``), above 1.6%, which keeps a fifth of the
limit as margin. The drop
now lay in the mesh: a cell beside ``u_bank6`` at the north edge read
9.7 mV on VSS, with almost no current of its own, and the banks' figures
followed their distance from the nearest pad of each net. Moving the rows
10 um south (``out_6``) only traded VSS for VDD. The M9 straps were
therefore doubled in number: M9 carries the pads' current up to 20 um along the straps to the M8
crossings, and its vias reach no signal layer, so denser M9 costs no
tracks. The straps now stand every 5 um for each net, 1.5 um wide, which is
what the 1 um spacing of wide M9 leaves (50% more metal than 2.0 um at
10 um), while M8 and its stacks stay as they were. A pad now spans three
M9 straps of its net, and the points tile them every 1.5 um, 1,800 for VDD
under 60 bumps and 1,923 for VSS under 77. The vias from M8 to M9 grow from
1,040 to 2,080 on VDD and from 1,076 to 2,127 on VSS, and the other via
counts are unchanged.

.. list-table:: Sign-off's drop at TT, 0.70 V (188.56 mW, from ``out_5`` 188.94 mW)
   :header-rows: 1

   * - Run
     - Layout and feed points
     - VDD
     - VSS
     - Worst pin
   * - ``out_0``
     - 20 um channels, one point a bump (60 and 66)
     - 2.97% (20.8 mV)
     - 1.82% (12.8 mV)
     - ``macro_clock_buffer_3`` (224.91, 257.31), VDD
   * - ``out_3``
     - the same, each VDD point moved onto its own M8 crossing
     - 1.97% (13.8 mV)
     - 1.82% (12.8 mV)
     - ``macro_clock_buffer_3`` (224.91, 257.31), VDD
   * - ``out_2``
     - 20 um channels, 16 um pads, staggered grids (960 and 1,024)
     - 1.37% (9.57 mV)
     - 1.46% (10.2 mV)
     - ``u_bank1/u_macro`` (182.316, 245.04), VSS
   * - ``out_4``
     - the same, both grids shifted 2.5 um in x and y
     - 1.33% (9.29 mV)
     - 2.43% (17.0 mV)
     - ``macro_clock_buffer_3`` (224.91, 257.04), VSS
   * - ``out_5``
     - 28 um channels, the same pads (960 and 1,024)
     - 1.37% (9.59 mV)
     - 1.85% (12.9 mV)
     - ``u_bank6/u_macro`` (296.212, 245.04), VSS
   * - ``out_6``
     - the same, rows 10 um further south
     - 1.68% (11.8 mV)
     - 1.27% (8.92 mV)
     - ``u_bank2/u_macro`` (206.356, 245.04), VDD
   * - ``out_7``
     - 28 um channels, M9 at 5 um, pads (1,800 and 1,923)
     - 1.32% (9.25 mV)
     - 1.27% (8.86 mV)
     - ``u_bank0/u_macro`` (161.86, 245.04), VDD
   * - ``out_8``
     - the same, both grids shifted 2.5 um in x and y
     - 1.31% (9.14 mV)
     - 1.69% (11.8 mV)
     - ``u_bank5/u_macro`` (259.644, 245.04), VSS

Run ``out_1``, the new points on the first layout, read the same as
``out_2``. In ``out_7`` the average drop is 0.77 mV on VDD and 0.73 mV on
VSS, and both worst pins are bank pins in the row at y = 245 um.

.. list-table:: Final reports of the top before and after, at SS, TT and FF
   :header-rows: 1

   * - Figure
     - 20 um channels, M9 at 10 um
     - 28 um channels, M9 at 10 um
     - 28 um channels, M9 at 5 um
   * - Setup WNS
     - +108.3, +252.9, +334.3 ps
     - +92.9, +242.2, +324.8 ps
     - +92.6, +242.3, +326.0 ps
   * - Hold WNS
     - +32.1, +20.5, +12.8 ps
     - +31.7, +19.3, +10.4 ps
     - +31.7, +19.3, +10.4 ps
   * - Global route overflow, first pass and after repair
     - 2 and 0 gcell edges
     - 0 and 0 gcell edges
     - 0 and 0 gcell edges
   * - Router markers after the route and the ECO
     - 0 and 0
     - 0 and 0
     - 0 and 0
   * - Cells
     - 55,624
     - 56,519
     - 56,605

The bumps' phase against the mesh matters less with the denser M9. With
both grids shifted 2.5 um, a pad spans a single M8 strap of its net, and
with 2.0 um M9 at 10 um VSS read 2.43% (``out_4``), over the limit. With
M9 at 5 um the same shift reads 1.69% on VSS (``out_8``).

The sign-off DRC deck, run alone on the final layout with M9 at 5 um
(``signoff run ... --only drc``, ``out_drc``, 29 minutes), passed, with no
marker on M8, V8 or M9 in the 222 of the die's 1,107 windows that it drew.

These are diagnoses with the scratch limits, not sign-off runs, because the
command's ir group still stops at the top on the locked macro power of
``fakeregfile_128x64``. The pad size, the stagger and the bumps' phase
against the mesh are integration assumptions, stated in the integration
notes (Power), which chip integration must confirm. Current
density was not judged, and the partitions' own drop comes on top of these
figures. Every run used the partition's views of 87.966 x 174.960 um
(36,807 cells). The current partition is smaller (85.32 x 166.32 um), and
the top has not been measured with it.

Final top
---------

The top was rebuilt at commit 79c3263 (``make final-top THREADS=8``) with
the 5 um M9 straps, and its feed points written again by their generator.
The same diagnosis on that layout, with the scratch copy of the limits and
``--out`` of its own, read 187.8 mW at TT, 1.28% (8.95 mV) on VDD and
1.40% (9.83 mV) on VSS, with average drops of 0.73 and 1.15 mV. Every
measured item of both groups passed; each group failed only on the
pending row (power and ir of the top), under which nothing failed with the
scratch limits. This is not a sign-off figure: sign-off
itself still stops at the locked macro power of ``fakeregfile_128x64``.

Locked limits without the 128x64 macro power
--------------------------------------------

The locked limits now give a macro power for the top's own 64x64 banks
only, and the partitions count with their own runs. The command's power and
ir groups were run on the same final top (built at 79c3263) with
``signoff run signoff/gcu.toml --only power,ir -j 4`` and an ``--out`` of
their own, at commit 07b21ef:

.. code-block:: text

   total     187.8 mW on the run test=workload, mode func, corner TT
   drop/VDD  1.2791 % (at most 2), 8.95 mV at u_bank3/u_macro (203.052, 238.56)
   drop/VSS  1.4037 % (at most 2), 9.83 mV at macro_clock_buffer_4 (233.766, 250.02)
   note: each gcu_chan counts with the 31.81 mW of its own run

Every measured item passed. Each group failed only on its pending row,
under which nothing failed, so the rows went. The figures are those of the
diagnosis above, because the 128x64 entry never reached the top's layout.
