Top level: run on the final layout
==================================

The top was rebuilt with ``make final-top THREADS=8`` (2 minutes 42
seconds) with the shift-mode hold ECO, which repaired hold on the routed
database at every corner with ``scan_en`` held, added 218 cells and left 0
router markers. The unread inputs and crossings found by the first whole
run (``gcu_signoff_1``) were listed in the configuration before this run.
It was judged by the layout and timing checks that fit before landing::

    signoff run signoff/gcu.toml --only lock,size,structure,crossings,levels,placement,macros,grid,routing,lvs,corners,parasitics,slack,electrical -j 8 --out build/signoff_top_final

Every judged item passed. The four checks that the summary shows as failed
failed only on pending rows with nothing left under them (structure,
crossings, the shift-mode hold, levels), and those rows were removed::

    PASS  placement    4 of 4 items passed, 75 s
    PASS  lvs          7 of 7 items passed, 328 s
    PASS  macros       11 of 11 items passed, 334 s
    PASS  electrical   13 of 13 items passed, 454 s
    FAIL  slack        36 of 37 items passed, 457 s
            fail pending/hold/shift/*: nothing fails under the pending row gcu:slack:hold/shift/*: remove the row
    PASS  routing      6 of 6 items passed, 557 s
    FAIL  levels       1 of 2 items passed, 0 s
            fail pending/*: nothing fails under the pending row gcu:levels: remove the row

.. list-table::
   :header-rows: 1

   * - Figure
     - First whole run
     - This run
   * - Setup slack, func, SS
     - +111.7 ps
     - +89.4 ps
   * - Hold slack, func, FF
     - +0.7 ps
     - +10.0 ps
   * - Hold slack, shift, SS
     - -12.2 ps
     - +31.3 ps
   * - Hold slack, shift, FF
     - +1.0 ps
     - +10.0 ps
   * - Cells, standard-cell area
     - 55,180, 8,235.0 um2
     - 55,204, 8,182.7 um2

The own checks ran on this layout with the partition's final one
(``make checks THREADS=3``, all passed): flat timing setup +60.0 ps at SS
and hold +8.2 ps at FF in both modes, insertion 398.9 ps and skew 87.1 ps
at SS through the hierarchy, channels 10.098 um, every scan chain of both
levels shifted, and no control output unknown after reset.

Not run on this layout: the testbench group, gatesim, equivalence and the
RTL comparison, the clocks group, the DRC deck, sdc, constrained and
exceptions, all of which passed in the first whole run on the layout before
the ECO, and power and IR drop, which the locked limits keep from running at
the top (``signoff/pending``). The landing check runs the testbench group
and the early constraint checks on every landing.
