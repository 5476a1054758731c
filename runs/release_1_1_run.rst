Whole run of release 1.1 from a clean checkout
==============================================

The checkout of commit c7504cc, laid anew with ``build/`` linked to an
empty folder under ``/var/cache``, ran the steps of ``make signoff
THREADS=8 SIGNOFF_JOBS=10`` in two calls: first the layout steps and the
hash comparison, then ``make signoff`` itself, whose layout steps then had
nothing to do. This is the first run of release 1.1 from an empty build
folder, and it ran under version 1.6 of the sign-off command.

.. code-block:: text

   check: signoff-chan-layout passed in 133 s
   check: signoff-top-layout passed in 425 s
   check: signoff-hashes passed in 2 s
   check: signoff-chan-eco-layout passed in 542 s
   check: signoff-top-eco-layout passed in 122 s

   check: signoff-chan-eco passed in 3169 s
   check: signoff-top-eco FAILED in 6630 s
   check: checks-eco passed in 67 s
   check: views-eco passed in 94 s
   check: check-models-eco passed in 55 s
   9 passed, 1 failed

The 1.0 layouts came out equal to the release run's, byte for byte, and the
ECO reported the same changes as the run of record (run record *Return-path
ECO of release 1.1*)::

    build/gcu_chan/final/gcu_chan.def: OK
    build/gcu/final/gcu.def: OK
    hash: both 1.0 final DEFs equal the release run's
    eco: the committed except list equals this run's ECO log (908 names)
    eco: cells added 2037, removed 418, resized 769, moved 474, nets rerouted 5394

The partition passed with every figure equal to the record, so
``runs/signoff.csv`` did not change::

    SIGNOFF PASS gcu_chan_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The top passed 25 checks with the figures of the record (setup +111.4 ps at
SS, hold +13.1 ps at FF, 191.3 mW) and failed the four checks that rest on
the constraint audit. That audit walks each of the top's 3,398 ports
through the timer on one thread, and the sign-off command stopped it at its
time-out of 60 minutes with the second pass at port 2,666::

    ERROR sdc          0 of 1 items passed, 6321 s
            error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)
    SIGNOFF FAIL gcu_eco (not signed off): 25 passed; failed: clocks, sdc, constrained, exceptions; not applicable: frozen, antenna, rebuilt, faults, record

The audit had run beside the other checks of the run at 10 jobs. The top's
configurations now set a patience of 6 (``signoff/gcu_common.toml``), which
doubles that time-out. The own checks passed on the layouts as shipped, with
the figures of the run of record: flat timing in func and shift at SS and
FF, clock insertion and skew (79.0, 59.2 and 48.5 ps at SS, TT and FF),
utilization, scan shift through every chain (chain 1 of the partition with
2,415 flops), the four-state runs and cells by unit. The views of release
1.1 built and every model passed its check.

Runs on the testbench with every merged-stride offset
-----------------------------------------------------

Commit e5adf59 adds the merged strides at every base offset to the
testbench (run record *Return-path ECO of release 1.1*, section Merged
strides at every offset) and the patience above. It changes no RTL,
constraint or layout script, so only the sign-off runs were repeated.

A first attempt ran the whole runs of both levels side by side, the
partition at 5 jobs and the top at 10, and failed. The top's ``power`` and
``ir`` checks read the partition's report while the partition's run had
emptied its folder::

    ERROR power        0 of 1 items passed, 2691 s
            error run: macro.report: there is no file build/signoff/gcu_chan_eco/report.json

The top's run was stopped after that, and the partition's run, started from
the same shell, was stopped with it, so neither reached a verdict. Up to
then the partition had passed 16 checks, ``bench`` among them (14 of 14
items), and the top 20, ``bench`` (15 of 15), ``coverage`` and ``mutants``
among them. The top's mutants on the new testbench left the same three
survivors as the run of record (``gcu_icg.v:10``, ``gcu_ring.v:134`` and
``chan_rsp.v:336``). The runs are repeated one after the other, the
partition first.

The partition's whole run at commit e5adf59, at 14 jobs, passed in 40
minutes and recorded its figures in ``runs/signoff.csv``::

    PASS  bench        14 of 14 items passed, 1067 s
    PASS  mutants      2 of 2 items passed, 1915 s
    SIGNOFF PASS gcu_chan_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every layout figure is that of the run of record (setup +64.7 ps at SS, hold
+7.5 ps at FF, 9,613 of 9,613 registers and 225 of 225 outputs proved
equal). The workload at 24 cycles takes 144,161 cycles in place of 133,033
and at 37 cycles 145,449 in place of 134,193, and the power of the
workload moves with it, from 32.88 to 32.90 mW. Stride 32 from 32 bytes
past a block reads 7.757 there, as a stream without a goal, and every goal
figure reads 8 or 4. The mutants check caught 29 of 30 and 20 of 20, with
the same survivor (``chan_window.v:128``, ``above[0]`` stuck at 1).

The partition's ``--release`` run on the same sources, at 6 jobs beside the
top's run, then passed as well, with every recorded figure within its bars::

    PASS  record       122 of 122 items passed, 0 s
    SIGNOFF PASS gcu_chan_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The top's whole run at e5adf59, at 8 jobs, started while the partition's
run was in its last checks and ended after 117 minutes. Its constraint
audit ran from the 48th minute for about 60 minutes and finished within the
patience of 6. Every item of the four checks that rest on it passed, but
each check failed on the row that ``signoff/pending`` had listed for it
while no run had finished the audit, since the command fails a row under
which nothing fails::

    FAIL  clocks       13 of 14 items passed, 6492 s
            fail pending/*: nothing fails under the pending row gcu_eco:clocks: remove the row
    SIGNOFF FAIL gcu_eco (not signed off): 25 passed; failed: clocks, sdc, constrained, exceptions; not applicable: frozen, antenna, rebuilt, faults, record

The other 25 checks passed, ``levels`` with the partition's PASS of the run
above and ``goals`` with 8, 8 and 4 elements a cycle at 37 cycles. Setup
(+111.4 ps at SS) and hold (+13.1 ps at FF) are those of the record, and
the power of the longer workload is 191.5 mW in place of 191.3 mW. The
figures in ``runs/signoff.csv`` are those of this run. The four rows are
removed at commit aecde99, and the next section gives the runs there.

Runs at commit aecde99
----------------------

Commit aecde99 differs from e5adf59 only in documents, run records,
``runs/signoff.csv`` and ``signoff/pending``, where the four rows of the
top's constraint audit are gone. The build folder of the runs above was
kept; ``make signoff-top-eco-layout signoff-chan-eco-layout`` had nothing
to rebuild, and the partition's report of its whole run at e5adf59
(SIGNOFF PASS) stood in its folder for the top's ``levels`` check.

``make signoff-top-eco SIGNOFF_JOBS=14`` ran the top's whole run in 120
minutes, the checks that rest on the constraint audit ending in its 112th
minute, and passed::

    PASS  bench        15 of 15 items passed, 1602 s
    PASS  mutants      2 of 2 items passed, 3058 s
    PASS  exceptions   3 of 3 items passed, 6727 s
    PASS  clocks       13 of 13 items passed, 6727 s
    PASS  constrained  19 of 19 items passed, 6728 s
    PASS  sdc          23 of 23 items passed, 6739 s
    PASS  routing      6 of 6 items passed, 7179 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS gcu_eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures equal those of the run at e5adf59, so ``runs/signoff.csv`` did
not change: setup +111.4 ps at SS, hold +13.1 ps at FF, 191.52 mW,
144,161 and 145,449 cycles for the workload at 24 and 37 cycles, 8, 8 and
4 elements a cycle for the goals at 37 cycles, and 7.757 for stride 32
from 32 bytes past a block, which has no goal. The mutants left the three
survivors of the run of record (``gcu_icg.v:10``, ``gcu_ring.v:134`` and
``chan_rsp.v:336``).

Beside it, at 6 jobs, the partition's configuration of release 1.0
(``signoff/gcu_chan.toml``, without ``--record``) ran for the first time
under version 1.6, on the rebuilt 1.0 layout whose hash equals the
release run's, and passed in 79 minutes, with all 52 recorded figures of
release 1.0 within their bars (setup +124.0 ps, hold +11.2 ps)::

    PASS  record       52 of 52 items passed, 0 s
    SIGNOFF PASS gcu_chan: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its mutants left the survivor of release 1.0 (``chan_window.v:128``,
``above[0]`` stuck at 1).

With the whole run passed, the top's ``--release`` run (``signoff run
signoff/gcu_eco.toml --release --out build/signoff/gcu_eco_release -j 8``)
judged the same sources in 130 minutes and passed, with every recorded
figure within its bars::

    PASS  sdc          23 of 23 items passed, 7311 s
    PASS  routing      6 of 6 items passed, 7793 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       123 of 123 items passed, 0 s
    SIGNOFF PASS gcu_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Beside it, at 6 jobs, the top's configuration of release 1.0
(``signoff/gcu.toml``) ran for the first time under version 1.6, on the
rebuilt 1.0 layout with the release hash and the partition's 1.0 report
above, and passed in 129 minutes with every recorded figure of release 1.0
within its bars (setup +111.4 ps at SS, hold +13.1 ps at FF, 189.9 mW)::

    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       53 of 53 items passed, 0 s
    SIGNOFF PASS gcu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its mutants left two survivors, ``gcu_icg.v:10`` and ``gcu_ring.v:134``.
Release 1.1 thus passes the sign-off command on both levels on the sources
of commit aecde99, in whole and release runs under version 1.6, and both
configurations of release 1.0 pass under that version as well. The design
is still not signed off at the merged-stride rate, which
``stride32-half-block`` in ``signoff/pending`` lists.

