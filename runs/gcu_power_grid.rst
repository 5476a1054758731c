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
column of feed points more, at the east edge), and was not resolved. What
remains is open: the drop beside the banks near the north edge, where the
banks' current and the row pieces between the bank pairs share the straps
between the feed rows.
