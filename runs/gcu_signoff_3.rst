Top level at a window depth of 12
=================================

The top was rebuilt on the partition signed off at a window depth of 12
(``gcu_chan_signoff_window12``), whose die is 2.6 um narrower and 8.6 um
shorter than before. The four partitions and their channels then set a
core 10.4 um narrower, while the top's own cells stayed the same, so the
band grew denser.

Overflow beside the third bank pair
-----------------------------------

The first build stopped at global route::

    flow: first global route overflows on 3 gcell edges
    flow: repaired after 11 s, global route overflows on 1 gcell edges

All the overflowing edges lay at the lower corners of the third bank pair
(``u_bank4`` and ``u_bank5``, x = 231 to 248 um), where the wires reach
the banks' pin edges, two vertical and one horizontal, one track each. A
lower tier at 18% in place of 20% raised the bank row by 4.3 um and moved
the overflow up the same edge (5 edges after repair), so the tier was left
at 20%. The channels between the bank pairs were then widened, each in a
scratch build of the same netlist and views with ``make groute-top
THREADS=4``.

.. list-table:: Global route, 12-entry partition views
   :header-rows: 1

   * - Channels between bank pairs
     - First pass
     - After repair
     - Setup, SS
     - Hold, FF
   * - 20 um
     - 3 edges
     - 1 edge
     - stopped
     - stopped
   * - 24 um
     - 1 edge
     - 0
     - +56.7 ps
     - +11.0 ps
   * - 28 um
     - 0
     - 0
     - +124.8 ps
     - +11.4 ps

The flow keeps 28 um. The full build (``make final-top THREADS=8``) routed
with no router marker, and its shift-mode ECO added 320 delay cells and
took hold at FF from −10.1 ps to +12.9 ps.

Sign-off
--------

``signoff run signoff/gcu.toml -j 8 --record`` took 41 minutes, the clocks
group most of it. The verdict was SIGNOFF OPEN: 26 checks passed, and the
three open ones are the pending rows (the two throughput goals, and power
and drop, which stop on the locked macro power of ``fakeregfile_128x64``)::

    PASS  slack        36 of 36 items passed, 484 s
    PASS  gatesim      20 of 20 items passed, 534 s
    OPEN  power        0 of 1 items passed, 743 s
            error run: power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a power above zero
    OPEN  ir           0 of 1 items passed, 743 s
    PASS  mutants      2 of 2 items passed, 1479 s
    PASS  drc          3 of 3 items passed, 1686 s
    PASS  clocks       13 of 13 items passed, 2452 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        1 of 3 items passed, 0 s
            fail bench_unit_stride_epc: 7.98 (at least 8)
            fail bench_merged_stride_epc: 7.85 (at least 8)
    SIGNOFF OPEN gcu (not signed off): 26 passed; open: power, ir, goals; not applicable: frozen, antenna, rebuilt, faults, record

This is the first whole run of the top in which every layout, timing,
clock and deck check passed, the clocks group and the DRC deck included,
which the last run (``gcu_signoff_2``) had left out.

.. list-table:: Sign-off figures of the top
   :header-rows: 1

   * - Figure
     - Window depth 16 (``gcu_signoff_2``, partial)
     - Window depth 12
   * - Setup slack, func, SS
     - +89.4 ps
     - +146.7 ps
   * - Hold slack, func, FF
     - +10.0 ps
     - +12.7 ps
   * - Hold slack, shift, SS and FF
     - +31.3 ps, +10.0 ps
     - +29.4 ps, +12.7 ps
   * - Clock skew, sign-off's figure
     - not run
     - 41.9 ps
   * - Clock latency, sign-off's figure
     - not run
     - 402.9 ps
   * - Synthesized cells of the top
     - 40,168
     - 40,226
   * - Placed cells of the top
     - 55,204
     - 55,457
   * - Die
     - 407.214 x 265.680 um
     - 396.792 x 259.200 um (1.53:1)
   * - Router and deck markers
     - 0, not run
     - 0, 0
   * - Lines, branches, mutants (all, control)
     - not run
     - 100%, 99.7%, 28 of 30, 20 of 20

The timing figures rest on the register files' typical-only views and on
the partitions' timing views, so they are estimates in that respect. Power
and static drop were not computed by this run, for the reason above.
