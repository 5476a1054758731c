Whole run from a clean checkout at commit 0d42feb
=================================================

A clean clone of commit 0d42feb, with ``build/`` linked to an empty folder
under ``/var/cache``, ran ``make signoff THREADS=8 SIGNOFF_JOBS=8`` and then
``make views check-models THREADS=8``. The first took 5,768 s (96 minutes)
and the second 73 s. ``make signoff`` rebuilt both levels to GDS, ran the
sign-off command with ``--record`` on the partition and then on the top,
and ran the own checks. ``runs/signoff.csv`` is the file that this run
recorded.

.. code-block:: text

   check: signoff-chan-layout passed in 73 s
   check: signoff-chan passed in 1749 s
   check: signoff-top-layout passed in 302 s
   check: signoff-top passed in 3593 s
   check: checks FAILED in 50 s
   SIGNOFF PASS gcu_chan: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN gcu (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Main figures of the run
   :header-rows: 1

   * - Figure
     - ``gcu_chan``
     - ``gcu``
   * - Setup, worst at SS
     - +124.0 ps
     - +111.4 ps
   * - Hold, worst at FF
     - +11.2 ps
     - +13.1 ps
   * - Drop, VDD and VSS
     - 0.45%, 0.43% (limit 1%)
     - 1.16%, 1.32% (limit 2%)
   * - Power at TT, workload
     - 32.6 mW
     - 189.5 mW
   * - Synthesized cells
     - 27,618
     - 39,860
   * - Die
     - 14,238 um2 (goal 14,500)
     - 455.328 x 239.760 um, 109,169 um2, 1.90:1 (goal 110,000)
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 99.72%
   * - Mutants caught
     - 28 of 30, 19 of 20
     - 28 of 30, 20 of 20
   * - Throughput goals
     - n/a
     - unit stride 8.00, merged strides 8.00, scattered 3.99 (goal 4.0)

The drop adds up to 1.61% on VDD and 1.75% on VSS through both levels,
against 3%.

Own checks
----------

Seven of the eight own checks passed: flat timing in every mode and corner,
insertion and skew (407.6 ps and 83.4 ps at SS, limits 595 and 100 ps; the
partition's tree 21.6 ps within its 40 ps share, the hierarchy 77.3 ps over
its 40 ps share), utilization and aspect, scan shift through every chain
of both levels, and the four-state reset checks of both levels. The
cells-by-unit count failed::

   size: FAILED: gcu: placed cell port_input9438 (BUFx4_ASAP7_75t_R) is neither synthesized nor of a kind the flow adds

The top's ring region now keeps the port buffers of the ring ports, which
the layout names ``port_input*``, and the count's list of cell kinds that
the flow adds does not know that name. The layout is not at fault, the
count's script is. It stays a listed miss until the script knows that
kind, and the whole run is not repeated here.

Views
-----

``make views`` built every hand-off view of both levels, and
``make check-models`` passed at SS, TT and FF on both levels (worst
disagreement in the partition's slow model: setup +4.73 ps, hold -0.65 ps),
and rejected the damaged model on ``cfg_merge_off``.

Not run: ``signoff run ... --release`` on either level. The top would fail
it by definition, since the scattered-gather goal is open.
