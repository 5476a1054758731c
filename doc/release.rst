Loire-GCU release 1.0
=====================

Release 1.0 is the GCU as a hard block, ``gcu``, with its four channel
partitions ``gcu_chan`` and 24 register files, on ASAP7 without SLVT cells
at 800 MHz. It stands on the commit tagged ``v1.0``. Its layouts were built
and signed off in the whole run from a clean checkout at commit aa743d9
(run record "Whole run from a clean checkout at commit aa743d9"). The
commits between aa743d9 and the tag change the testbench, the documents and
the list of open items, and no RTL, constraint or layout script, so the
layouts of that run are those of the release.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - ``gcu_chan``
     - ``gcu``
   * - ``make signoff`` at aa743d9, sign-off with ``--record``
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
   * - ``signoff run ... --release`` at 67fd78c, on the same layouts
     - SIGNOFF PASS, 29 checks (``record`` within 2% of ``runs/signoff.csv``)
     - SIGNOFF PASS, 30 checks (``record`` within 2% of ``runs/signoff.csv``)

Both levels are signed off. The release runs judged the layouts of the
whole run at aa743d9 with the sources of commit 67fd78c, which equal the
tag's in everything but the documents and run records. They passed every
check that the whole run passed, with the recorded figures compared as
well. The
partition's mutants check caught 28 of 30 and 20 of 20 there, one more in
control logic than at aa743d9, and the top's 28 of 30 and 20 of 20.

.. list-table:: Main figures, whole run at aa743d9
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
   * - Static drop, VDD and VSS
     - 0.45%, 0.43% (limit 1%)
     - 1.16%, 1.32% (limit 2%); 1.61%, 1.75% with the partition's
   * - Power at TT, workload
     - 32.7 mW
     - 189.9 mW
   * - Die
     - 84.510 x 168.480 um, 14,238 um2
     - 455.328 x 239.760 um, 109,169 um2, 1.90:1
   * - Synthesized cells
     - 27,618
     - 39,860
   * - Throughput at the testbench fabric's 24 cycles
     - n/a
     - unit stride 8.000, merged strides 8.000, scattered gathers 4.000

Own checks
----------

All eight own checks of the checks guide passed in the whole run at
aa743d9: flat timing across the hierarchy in func and shift at SS and FF
(worst setup +89.1 ps, worst hold +11.5 ps), clock insertion and skew
(insertion 407.6 ps at SS against 595 ps, whole-tree skew 83.4, 59.1 and
49.2 ps at SS, TT and FF against 100 ps, the partition's own tree 21.6 ps
against its 40 ps target), utilization and aspect, scan shift through every
chain of both levels, the four-state reset runs of both levels, and cells by
unit.

Hand-off views
--------------

``make views`` builds, from the final databases, each level's GDS, abstract
LEF, Liberty timing models at SS, TT and FF (one corner a session, from the
constraints without driving cells), netlists with and without physical
cells, SPEF per corner and SDC per mode into ``build/views/``, and the Vt
report. ``make check-models`` compares every port arc of each model with
its routed level. On the layouts of the whole run at aa743d9 every model
lay within the tolerances of 20 ps (setup, late clock-to-output) and 5 ps
(hold, early clock-to-output), with the worst setup disagreement +4.93 ps
(partition, FF) and the worst hold disagreement -0.94 ps (top, SS). The
damaged model of ``make check-model-fault`` was rejected. No SLVT cell
stands in either level. The integration notes describe every view, the
pins, clocks, budgets, power and scan of the block, and how to build the
kit library with ``make lib``.

Open items
----------

These rows stand in ``signoff/pending``. Neither belongs to a check of the
sign-off command.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - ``workload-long``
     - Unit stride 8 and 40 bytes past a 64-byte block reads 7.627 to 7.831
       elements a cycle at a fabric round trip of 37 cycles, the longest
       that the specification states for blocks on their boundary, and
       8.000 up to 34 cycles.
     - A row off a block holds elements of two blocks. Its later block
       closes one cycle late at 8 bytes past a block, and elements of a
       block that two rows share miss their bank pair's turn in the return
       lane by up to four cycles. The 64 ROB rows then allow 33 to 34
       cycles. A fix takes three to four cycles off every row's path or
       bounds the wait in the return lane, and is not made (run record
       "Sustained rate with shared run ends").
   * - ``mutant-survivor-lane1``
     - One mutant of the partition survives (return lane 1's choice after a
       refused presentation), within the bar of 26 of 30.
     - It changes only the order and timing of presentations to the ROB,
       which no run checks outside the goal streams' idle count.

What rests on an estimate
-------------------------

The register files have a typical Liberty view only. Both levels derate it
by 10% at SS and FF, so every setup, hold, insertion and model figure whose
path passes through a register file is an estimate in that respect. Their
power is what their Liberty view and the sign-off configuration's macro
power state, so the power and drop figures are estimates too. The top's
power counts each partition at its own run's power. The drop of the chip
grid up to the bumps comes on top of the figures above.

Not run
-------

A check of the timing models against the shift mode's constraints, an LVS
of the hand-off netlists with physical cells against the GDS, and any SDF.
The workload at a 37-cycle round trip is run by ``make sim`` and fails as
listed above.
