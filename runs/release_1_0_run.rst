Whole run from a clean checkout at commit aa743d9
=================================================

A clean clone of commit aa743d9, with ``build/`` linked to an empty folder
under ``/var/cache``, ran ``make signoff THREADS=8 SIGNOFF_JOBS=10`` and
then ``make views check-models THREADS=8``. The first took 4,939 s (82
minutes) and the second 75 s. ``make signoff`` rebuilt both levels to GDS,
ran the sign-off command with ``--record`` on the partition and then on the
top, and ran the own checks. ``runs/signoff.csv`` is the file that this run
recorded. Both levels signed off, and every own check passed.

.. code-block:: text

   check: signoff-chan-layout passed in 87 s
   check: signoff-chan passed in 1497 s
   check: signoff-top-layout passed in 238 s
   check: signoff-top passed in 3067 s
   check: checks passed in 50 s
   5 passed, 0 failed
   SIGNOFF PASS gcu_chan: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gcu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Since the run at 0d42feb only the testbench's rate measurement, the check
scripts, one procedure of the top's clock script (with the same tree) and
the documents changed. The top's final DEF is the same, byte for byte, as
that of a rebuild of commit 02f14e9 at ``THREADS=8``, and every layout
figure equals the run at 0d42feb, whose layouts the pictures in ``runs/``
show.

.. list-table:: Main figures against the run at 0d42feb
   :header-rows: 1

   * - Figure
     - ``gcu_chan``, 0d42feb
     - ``gcu_chan``, aa743d9
     - ``gcu``, 0d42feb
     - ``gcu``, aa743d9
   * - Verdict
     - SIGNOFF PASS (28)
     - SIGNOFF PASS (28)
     - SIGNOFF OPEN (goals)
     - SIGNOFF PASS (29)
   * - Setup, worst at SS
     - +124.0 ps
     - +124.0 ps
     - +111.4 ps
     - +111.4 ps
   * - Hold, worst at FF
     - +11.2 ps
     - +11.2 ps
     - +13.1 ps
     - +13.1 ps
   * - Drop, VDD and VSS
     - 0.45%, 0.43%
     - 0.45%, 0.43%
     - 1.16%, 1.32%
     - 1.16%, 1.32%
   * - Power at TT, workload
     - 32.6 mW
     - 32.7 mW
     - 189.5 mW
     - 189.9 mW
   * - Synthesized cells
     - 27,618
     - 27,618
     - 39,860
     - 39,860
   * - Die
     - 14,238 um2
     - 14,238 um2
     - 109,169 um2
     - 109,169 um2
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
     - 100%, 99.72%
     - 100%, 99.72%
   * - Mutants caught, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - Unit stride, merged strides, scattered (elements a cycle)
     - n/a
     - n/a
     - 8.00, 8.00, 3.99
     - 8.000, 8.000, 4.000

The scattered figure is now the lowest of six streams, three random draws
of ``scattered_new`` and ``scattered_repeated``, each measured with shared
run ends (run record *Sustained rate with shared run ends*). The power moved
with the workload's activity, which the new measurement changes. The drop
adds up to 1.61% on VDD and 1.75% on VSS through both levels, against 3%.

Own checks
----------

All eight passed (``build/check/checks.log``).

* Flat timing in func and shift at SS and FF: worst setup +89.1 ps (func
  SS), worst hold +11.5 ps (func FF).
* Insertion and skew of ``core_clk`` through the hierarchy: insertion 407.6
  ps at SS (cap 595), whole-tree skew 83.4, 59.1 and 49.2 ps at SS, TT and
  FF (limit 100). The partition's own tree reads 21.6 ps at SS against its
  40 ps target, its spread without the common-path credit 54.0 ps and the
  hierarchy 77.3 ps, both reported without a budget.
* Utilization and aspect: partition 52.12% placed and 54.34% routed, top
  1.899:1.
* Scan shift through every chain, and the four-state reset runs, of both
  levels.
* Cells by unit, which now knows the placement's own input buffers
  (``port_input*``).

Views
-----

``make views`` built every hand-off view of both levels, with the Vt
report, and ``make check-models`` passed at SS, TT and FF on both levels.
The worst disagreements were in the partition's models (setup +4.93 ps at
FF, hold -0.74 ps at TT) and the top's (setup +4.14 ps at SS, hold -0.94 ps
at SS), against tolerances of 20 and 5 ps. The damaged model was rejected on
``cfg_merge_off`` (-30.18 ps). The Vt report found no SLVT cell at either
level and equals the one in the run record *Threshold voltages of the final
layouts*.

After the run
-------------

Two testbench changes landed after commit aa743d9: a strided phase against a
fabric that raises ``req_ready`` only for a waiting request, which catches
the partition's mutant on the request port's load condition, and a row trace
under the bench's probes. They touch neither the RTL nor the layouts. The
release runs of the sign-off command on the final commit judge the bench
again; their verdicts are in the release note (*Loire-GCU release 1.0*).
``make sim-workload_long``, the workload at a 37-cycle round trip, was not
part of this run and fails on unit stride off a block, which stays open.

Release runs
------------

At commit 67fd78c, whose sources differ from aa743d9 only in the two
testbench changes above and two project rows of ``signoff/pending``
(``workload-long`` and ``mutant-survivor-lane1``), the sign-off command
ran with ``--release`` on the layouts of this run, the partition and then
the top, each with its own output folder::

   signoff run signoff/gcu_chan.toml --release -j 12 --out build/release/gcu_chan
   signoff run signoff/gcu.toml --release -j 12 --out build/release/gcu

They took 1,360 s and 3,605 s.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1219 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       52 of 52 items passed, 0 s
   SIGNOFF PASS gcu_chan: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       53 of 53 items passed, 0 s
   SIGNOFF PASS gcu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partition's mutants check caught 28 of 30 and 20 of 20, with the
request port's load condition now caught by the strided run's new phase.
Its survivors are ``above[0]`` in ``chan_window.v``, shown to change no
output, and the choice of return lane 1 after a refusal, which has no test
and stays in ``signoff/pending``.
