Top level with the 5 um M9 straps
=================================

After the whole run of ``gcu_signoff_3``, the mesh's M9 straps were set to
a 5 um pitch and 1.5 um width for each net, and the feed points to tile
them under each bump pad (``gcu_power_grid``). The top was rebuilt with
``make final-top THREADS=8`` at commit 79c3263, with the same partition
views and netlist. The flow's final report gave setup +125.5 ps at SS and
hold +13.4 ps at FF, 55,471 cells, and the router left no marker.

``signoff run signoff/gcu.toml -j 8 --record`` took 37 minutes and ended as
the run before::

    PASS  slack        36 of 36 items passed
    OPEN  power        0 of 1 items passed
            error run: power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a power above zero
    OPEN  ir           0 of 1 items passed
    PASS  drc          3 of 3 items passed, 1645 s
    PASS  clocks       13 of 13 items passed, 2238 s
    OPEN  goals        1 of 3 items passed, 0 s
    SIGNOFF OPEN gcu (not signed off): 26 passed; open: power, ir, goals; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Sign-off figures of the top
   :header-rows: 1

   * - Figure
     - M9 at 10 um (``gcu_signoff_3``)
     - M9 at 5 um
   * - Setup slack, func, SS
     - +146.7 ps
     - +149.8 ps
   * - Hold slack, func, FF
     - +12.7 ps
     - +12.8 ps
   * - Hold slack, shift, SS and FF
     - +29.4 ps, +12.7 ps
     - +36.7 ps, +12.8 ps
   * - Clock skew, sign-off's figure
     - 41.9 ps
     - 41.2 ps
   * - Placed cells
     - 55,457
     - 55,471
   * - Router and deck markers
     - 0, 0
     - 0, 0

Power and drop were not computed by this run. The diagnosis with a scratch
copy of the limits on this layout read 1.28% on VDD and 1.40% on VSS at
187.8 mW (``gcu_power_grid``, Final top). The timing figures rest on the
register files' typical-only views and on the partitions' timing views.
