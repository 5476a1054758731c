Loire-GCU releases
==================

Release 1.2
-----------

Release 1.2 is release 1.1's function with five defects mended, built anew
on both levels with the power and area recovery of the run record *Power
and area recovery of release 1.2*. Its patches stand in ``eco/`` beside
release 1.1's, which ``make`` applies first to a copy of the frozen sources
(``eco/README.rst``).

* A return lane presents a refused element again two cycles later only in
  its pair's turn, so that a lone element meets its turn, and in turn mode
  keeps a lone element out of the cycle before its pair's turn, where the
  refusal would cost the turn too. An element once refused in that cycle
  stays out of it until it is granted (*Channel partition*, section Return
  lanes). Unit stride at every offset reads 8 elements a cycle at 37 cycles
  in every phase of the rotation, where releases 1.0 and 1.1 read 7.529 in
  three, stride 24 reads 8 at 41 cycles at every offset in every phase,
  where release 1.1 missed in two, and at least 7.393 at 44 cycles, past
  its longest round trip, and a lone refused element is granted within
  five cycles of its first presentation in every case of both lane
  benches, among them a lone element amid another pair's stream that an
  arbiter refuses out of its turn.
* Both copies of ``CFG`` reset to 0x0000000C, from one ``WINDOW_DEPTH``
  constant at the top, where the core copy reset to reach 16.
* The core domain no longer clears the counter snapshot under the ring's
  read at the start of a core reset. It writes the snapshot only on a
  request that the ring waits for, and the ring reads zero until a snapshot
  after the last reset of either domain (*GCU top level*, section Register
  ring).
* The testbench runs every stream in the four phases of the bank-pair
  rotation and takes each figure as the lowest over them, and the
  specification's tables give the longest round trips measured that way
  (*Verification*, section Release 1.2). Power is taken on release 1.1's
  workload, one phase a stream, the workload of the power goals.

Both levels of release 1.2 are signed off with SIGNOFF PASS on the sources
of commit ada2166, every goal met, built anew for the lane's exit from turn
mode after a granted pre-turn presentation (commit 90c2381). The
partition's routed repair gives its clock tree's leaf buffers the smallest
size that keeps the tree's worst slew and latest arrival, gives the setup
slack above 110 ps to smaller logic cells and takes a size back on every
path under 80 ps on the new wires, and then gives the latest paths LVT
cells up to +69.7 ps (*Channel partition flow*, section Release 1.2); its
power reads 32.873 mW against the goal of 32.89. The top keeps its
placement 3 um off the banks' pin edges (*Top-level flow*, section Release
1.2). ``signoff/pending`` lists the project's own open items with their
figures and causes.

.. list-table::
   :header-rows: 1

   * - Run
     - ``gcu_chan`` (``signoff/gcu_chan_1_2.toml``)
     - ``gcu`` (``signoff/gcu_1_2.toml``)
   * - Whole run with ``--record``
     - SIGNOFF PASS on the sources of ada2166: 29 checks passed
     - SIGNOFF PASS on the sources of ada2166: 30 checks passed
   * - ``--release``
     - not run on ada2166; SIGNOFF PASS on the earlier build of 17d7e5d,
       30 checks passed
     - not run: the top's whole run takes about two hours, and none fitted
       after its recorded run

The layouts were built in the working checkout, on release 1.0's layouts
rebuilt with the release hashes, and no run of ``make signoff`` from a
clean checkout has been made for release 1.2. ``make views-1.2`` writes the
hand-off views (*Loire-GCU integration notes*, section Release 1.2).

.. list-table:: Main figures, release 1.1 against release 1.2
   :header-rows: 1

   * - Figure
     - ``gcu_chan`` 1.1
     - ``gcu_chan`` 1.2
     - ``gcu`` 1.1
     - ``gcu`` 1.2
   * - Placed cells, taps and fill aside
     - 35,871
     - 33,395
     - 59,489
     - 54,274
   * - Cell area
     - 6,259.6 um2
     - 6,103.5 um2
     - 8,506.7 um2
     - 8,094.0 um2
   * - LVT cells
     - 3,323
     - 1,104
     - 6,100
     - 1,803
   * - Setup WNS at SS
     - +64.7 ps
     - +88.3 ps
     - +111.4 ps
     - +126.3 ps
   * - Hold WNS at FF
     - +7.5 ps
     - +4.1 ps
     - +13.1 ps
     - +2.6 ps
   * - Power at TT, release 1.1's workload
     - 32.90 mW
     - 32.873 mW
     - 191.52 mW
     - 190.56 mW

The four partitions and the top place 187,854 cells, 15,119 fewer than
release 1.1's 202,973. The own checks passed on the layouts of release 1.2
(``make checks-1.2``): flat timing through the hierarchy on every copy at
SS and FF in both modes, clock insertion 400.8 ps and whole-tree skew 79.5
ps at SS, scan shift of every chain, the four-state runs, utilization,
cells by unit, and the cell budget of 194,052 placed cells in all with at
most 1,676 LVT cells a partition and 6,100 at the top.

Open items of release 1.2:

* Stride 32 from 32 to 56 bytes past a block, 7.757, as before.
* The sign-off list of the testbench took 46.2 s in the partition's
  recorded run of the seventh build (its figure ``rtl_simulation_s``; 50 s
  in the sixth build's) against the 40 s that the sign-off command advises.
* The sign-off lists run the workload at 24 and 37 cycles only, so one
  mutant of the lane's new flip-flop survived each level's mutants check
  on ada2166 (93.3% and 90.0%, at least 85% asked; 95% in the top's
  control logic, at least 70%). ``workload_44`` and ``workload_41`` of
  ``make sim`` catch them, and the lists do not carry those runs yet
  (*Verification*, section Release 1.2).
* The top's steering keeps release 1.1's repair buffers.

Release 1.1
-----------

Release 1.1 is release 1.0 with one change to the channel partition, made
as a functional ECO on its signed-off layout: the splitter's walker takes
the element that is timely for the bank-pair rotation from the following
response-buffer entry when its own has none (*Channel partition*, section
Response buffer and splitter). Unit stride off a 64-byte block then holds 8
elements a cycle up to a fabric round trip of 37 cycles, as aligned bases
do, where release 1.0 held it up to 33 or 34 (run record "Return-path ECO
of release 1.1"). No port, pin, clock, memory or constraint changes, and
in the one phase of the bank-pair rotation that its runs took, no stream's
longest round trip in the specification's table got shorter. In all four
phases its RTL misses stride 24 at 40 and 48 bytes past a block at 41
cycles, which release 1.0's met (section Release 1.2).

The RTL of release 1.0 stays in ``rtl/`` and its testbench in ``tb/``, and
the change stands as patches in ``eco/``, which ``make`` applies to copies.
The partition's ECO keeps the 1.0 floorplan, pins, clock tree and
placement of every cell it did not add, resize or move. The top's netlist
and layout are those of release 1.0, and its GDS merges the new partition.
The layouts that the sign-off runs judged come from the 1.0 layouts of the
whole run at aa743d9, rebuilt with the same final DEF hashes
(``signoff/release_1_0.sha256``), and the ECO run at commit 60e0973. The
release runs judged the sources of commit d1309e8 (the top) and b5664ab
(the partition), which differ only in documents and in the top's row of
``runs/signoff.csv``, so the RTL, patches, testbench, constraints, scripts
and configurations of both runs are those of d1309e8.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - ``gcu_chan`` (``signoff/gcu_chan_eco.toml``)
     - ``gcu`` (``signoff/gcu_eco.toml``)
   * - Whole sign-off run with ``--record``
     - SIGNOFF PASS, 29 checks, at d1e0a87
     - SIGNOFF PASS, 29 checks, at b5664ab
   * - ``signoff run ... --release``, on the same layouts
     - SIGNOFF PASS, 30 checks, at b5664ab (figures within the bars of ``runs/signoff.csv``)
     - SIGNOFF PASS, 30 checks, at d1309e8 (figures within the bars of ``runs/signoff.csv``)
   * - Whole run with ``--record``, version 1.6, testbench with every merged-stride offset
     - SIGNOFF PASS, 29 checks, at e5adf59
     - SIGNOFF PASS, 29 checks, at aecde99
   * - ``--release``, version 1.6, on the same layouts
     - SIGNOFF PASS, 30 checks, at e5adf59 (122 of 122 recorded figures within their bars)
     - SIGNOFF PASS, 30 checks, at aecde99 (123 of 123 recorded figures within their bars)

The partition's configuration holds a ``[frozen]`` table on the 1.0 final
DEF, which found no change outside the ECO log's cells, and its ``equiv``
proved the ECO's netlist equal to the resynthesized patched RTL on all
9,613 registers and 225 outputs. The top's configuration reads the
partition's new views and GDS and the patched RTL, and its ``levels``
check reads the partition's PASS on the same GDS and RTL. It has no frozen
table, because its layout is the 1.0 final DEF itself. Both configurations
add to the 1.0 goals the rates of the workload at 37 cycles: unit stride,
merged strides and scattered gathers at 8, 8 and 4 elements a cycle.

.. list-table:: Main figures of release 1.1 against 1.0
   :header-rows: 1

   * - Figure
     - ``gcu_chan``, 1.0
     - ``gcu_chan``, 1.1
     - ``gcu``, 1.0
     - ``gcu``, 1.1
   * - Setup, worst at SS
     - +124.0 ps
     - +64.7 ps
     - +111.4 ps
     - +111.4 ps
   * - Hold, worst at FF
     - +11.2 ps
     - +7.5 ps
     - +13.1 ps
     - +13.1 ps
   * - Static drop, VDD and VSS
     - 0.45%, 0.43%
     - 0.45%, 0.43%
     - 1.16%, 1.32%
     - 1.16%, 1.32%
   * - Power at TT, workload
     - 32.7 mW
     - 32.9 mW
     - 189.9 mW
     - 191.3 mW
   * - Synthesized cells
     - 27,618
     - 28,856
     - 39,860
     - 39,860
   * - Placed cells
     - 34,252
     - 35,871
     - 59,489
     - 59,489
   * - Unit stride off a block at 37 cycles
     - n/a
     - n/a
     - 7.529 to 7.831
     - 8.000, no idle cycle

Runs under version 1.6
~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` ran from a clean checkout at commit c7504cc under version
1.6 of the sign-off command. It rebuilt both 1.0 layouts with the release
run's final DEF hashes and applied the ECO with the same changes. The
partition passed again (SIGNOFF PASS, 29 checks), and so did every own
check, the views and the model checks. The top passed 25 checks with the
figures of the run of record and failed the four that rest on the
constraint audit, which the command stopped at its 60-minute time-out. The
top's configurations now give the command a patience of 6.

Commit e5adf59 adds that patience and the merged strides at every base
offset to the testbench. On it the partition passed its whole run
(SIGNOFF PASS, 29 checks) and its ``--release`` run (SIGNOFF PASS, 30
checks). The top's whole run finished the audit and passed every item of
all 29 checks, but its verdict was SIGNOFF FAIL. The four rows that
``signoff/pending`` held for the audit's checks had nothing failing under
them, and the command fails such a row.

Commit aecde99 removes those rows. The top's whole run there passed
(SIGNOFF PASS, 29 checks, in 120 minutes at 14 jobs) with setup +111.4 ps
at SS, hold +13.1 ps at FF and 191.5 mW, and every figure of
``runs/signoff.csv`` unchanged. Its ``--release`` run then passed too
(SIGNOFF PASS, 30 checks). Beside these runs, both configurations of
release 1.0 passed under version 1.6 (SIGNOFF PASS, 29 checks for the
partition and 30 for the top), with every recorded figure of 1.0 within
its bars.

The commits between e5adf59 and aecde99 change only documents, run records,
``runs/signoff.csv`` and ``signoff/pending``. The partition's runs at
e5adf59 and the top's at aecde99 thus judged the RTL, patches, testbench,
constraints, scripts and configurations of e5adf59, on the layouts of the
same ECO rebuilt at c7504cc with the 1.0 hashes. Run record *Whole run of
release 1.1 from a clean checkout* gives these runs, and its section Runs
at commit aecde99 the last of them.

Own checks and views
~~~~~~~~~~~~~~~~~~~~

``make checks-eco`` ran every own check on the layouts as shipped, the
ECO'd partition inside the 1.0 top, and all passed: flat timing in func
and shift at SS and FF (worst setup +41.8 ps, worst hold +8.3 ps), clock
insertion and skew (407.6 ps at SS, whole-tree skew 79.0, 59.2 and 48.5
ps), utilization, scan shift through every chain of both levels with the
16 new flops on chain 1 of the partition, the four-state runs of both
levels on the patched RTL and the netlists, and cells by unit. ``make
checks-eco-fault`` showed every check failing on its planted fault, the
new flop left off its chain among them. ``make vt-chan-eco`` found no SLVT
cell in the ECO'd partition. ``make views-eco check-models-eco`` built the
hand-off views of release 1.1 and found every model within its tolerances
(*Loire-GCU integration notes*, section Hand-off views, says which files
change).

Open items
~~~~~~~~~~

Both levels pass the sign-off command, but the design is not signed off at
the merged-stride rate target of 8 elements a cycle while
``stride32-half-block`` stands in ``signoff/pending``. Stride 32 from 32 to
56 bytes past a block reads 7.757 elements a cycle in release 1.0 and 1.1
alike, at every round trip run up to 44 cycles, because one channel takes
33 block requests for each 256-element operation (*Loire-GCU
specification*, section Fabric round trip). A probe found it when the
merged strides were taken at every base offset, and the testbench holds it
since commit 8c15505, which also corrected the specification's table
(stride 16 at 16 and 24 bytes past a block holds 38 cycles, not 39).
``workload-long`` stays listed as a miss of the 1.0 sources, which release
1.1 fixes.

Not run
~~~~~~~

The partition's runs under version 1.6 were made at commit e5adf59, not
repeated at aecde99, for the reason above. The checks that release 1.0 did
not run (below) were not run for 1.1 either.


Release 1.0
-----------

Release 1.0 is the GCU as a hard block, ``gcu``, with its four channel
partitions ``gcu_chan`` and 24 register files, on ASAP7 without SLVT cells
at 800 MHz. Its layouts were built and signed off in the whole run from a
clean checkout at commit aa743d9 (run record "Whole run from a clean
checkout at commit aa743d9"), the sign-off command's release runs judged
the sources of commit 67fd78c, and its release note was written at commit
ecba30b. The commits between aa743d9 and ecba30b change the testbench, the
documents and the list of open items, and no RTL, constraint or layout
script, so the layouts of that run are those of the release. No later
commit changes ``rtl/``, the constraints or the 1.0 layout scripts, so
``make`` still rebuilds the 1.0 databases, and ``make signoff-1.0`` signs
them off as they were released.

Verdicts
~~~~~~~~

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
~~~~~~~~~~

All eight own checks of the checks guide passed in the whole run at
aa743d9: flat timing across the hierarchy in func and shift at SS and FF
(worst setup +89.1 ps, worst hold +11.5 ps), clock insertion and skew
(insertion 407.6 ps at SS against 595 ps, whole-tree skew 83.4, 59.1 and
49.2 ps at SS, TT and FF against 100 ps, the partition's own tree 21.6 ps
against its 40 ps target), utilization and aspect, scan shift through every
chain of both levels, the four-state reset runs of both levels, and cells by
unit.

Hand-off views
~~~~~~~~~~~~~~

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
~~~~~~~~~~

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

Both rows were closed after the release. The ``mixed`` run of the 1.0
testbench now holds return lane 1's presentations after a refusal to the
1.0 rule and catches the mutant, and release 1.1 fixes the round trip off a
block.

What rests on an estimate
~~~~~~~~~~~~~~~~~~~~~~~~~

The register files have a typical Liberty view only. Both levels derate it
by 10% at SS and FF, so every setup, hold, insertion and model figure whose
path passes through a register file is an estimate in that respect. Their
power is what their Liberty view and the sign-off configuration's macro
power state, so the power and drop figures are estimates too. The top's
power counts each partition at its own run's power. The drop of the chip
grid up to the bumps comes on top of the figures above.

Not run
~~~~~~~

A check of the timing models against the shift mode's constraints, an LVS
of the hand-off netlists with physical cells against the GDS, and any SDF.
The workload at a 37-cycle round trip is run on the 1.0 sources by ``make
sim-1.0`` and fails as listed above.
