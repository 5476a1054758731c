Hand-off views and the timing model check
=========================================

The hand-off views were built from the final databases of the partition
(signed off in ``gcu_chan_signoff_window12``) and the top (rebuilt at
commit 79c3263, signed off in ``gcu_signoff_4``)::

    make views THREADS=4

It took 95 s, 61 s of it the GDS merge of the top. The partition's
timing views and abstract that the top reads were written again because
their script changed, and came out equal byte for byte to the ones that the
top was built on.

.. list-table:: Files in ``build/views/LEVEL/``
   :header-rows: 1

   * - View
     - ``gcu_chan``
     - ``gcu``
   * - GDS
     - 69.7 MB
     - 216.2 MB, partitions merged
   * - Abstract LEF
     - 85.32 x 166.32 um, 881 pins
     - 396.792 x 259.2 um, 3,566 pins
   * - Liberty, SS, TT, FF
     - 2.4 MB each
     - 9.3 to 9.4 MB each
   * - Netlist, without and with physical cells
     - 6.5 and 20.5 MB
     - 11.7 and 64.6 MB
   * - SPEF, SS, TT, FF
     - 48.2 MB each, equal
     - 96.1 MB each, equal
   * - SDC, func and shift
     - 0.42 MB each
     - 2.0 and 1.8 MB

The kit has one set of wire rules, so the three SPEF files of a level are
the same file.

To see that the views rebuild from the final databases by the Makefile
alone, the branch was cloned afresh beside a copy of the build folder (the
final databases, their stages and content keys, but no hand-off view and
no top view), and ``make views check-models THREADS=4`` ran there in
148 s. It reran no stage of either flow, wrote the same files byte for
byte, and passed the same checks. Only the top's GDS differs, in 900 bytes
of the dates that the GDS merge writes into the library and cell headers.

Read-back of the hand-off set
-----------------------------

Each level's netlist, SPEF and SDC were read back in a session of their
own with the kit's Liberty of the corner (and, at the top, the partition's
views), as an integrator would read them, and timed at once. The figures
match the flow's final reports (``8_final``) of the same databases.

.. list-table:: Worst slack of the hand-off set (ps)
   :header-rows: 1

   * - Level, mode, corner
     - Setup
     - Hold
   * - ``gcu_chan``, func, SS
     - +168.4
     - +33.9
   * - ``gcu_chan``, func, FF
     - +379.6
     - +10.6
   * - ``gcu_chan``, shift, SS and FF
     - +4,602.8 and +4,779.1
     - +33.9 and +10.6
   * - ``gcu``, func, SS
     - +126.1
     - +36.7
   * - ``gcu``, func, FF
     - +330.4
     - +13.4
   * - ``gcu``, shift, SS and FF
     - +1,121.3 and +1,187.2
     - +36.7 and +13.4

The session was a scratch script outside the project, with these commands
in turn: ``read_lef`` of the kit, ``read_liberty`` of the corner, the
partition's abstract and view at the top, ``read_verilog``,
``link_design``, ``read_spef``, ``read_sdc`` and ``report_worst_slack``.

Model check, first run
----------------------

``make check-models`` times each timing model in a wrapper with the
level's ports and the routed level itself, with the same constraints and
every port budget moved to 0 at its clock port, at port slews of 10 and
60 ps. The first run of the top at SS failed on the two resets alone::

    model: gcu SS, worst setup +372.55 ps (tolerance 20) at ring_rst_n setup_fall, 60 ps
    model: FAILED core_rst_n setup_rise at 10 ps: model +331.33 ps against the routed level (slack 1157.01, model 1488.34)
    model: FAILED ring_rst_n setup_rise at 10 ps: model +361.30 ps against the routed level (slack 1183.17, model 1544.47)

Both resets are bounded by a maximum delay that ignores clock latency. On
the routed level that bound leaves out the latency of the synchronizer's
clock, while the model's setup arc already holds that latency, with its
sign, so in the wrapper the same bound read the reset 331 ps (core) and
361 ps (ring) too early. The model is right and the exception is what
differs, so the check now takes the setup exceptions that start or end at
a port off both sides and keeps the hold exceptions, which the model was
written with. The reset ports therefore have no hold arc on either side.
Note that a chip that bounds the resets again with the same kind of
exception on the GCU's model reads them too optimistic by these figures,
and the integration notes say so.

Model check
-----------

The tolerance is 20 ps for setup and for the late clock-to-output, which
act on the top's setup slack like skew between the levels, and the skew
budget keeps 20 ps spare between the levels (Loire-GCU specification,
Skew). It is 5 ps for hold and for the early clock-to-output, the margin
that the top's hold repair on its routed wires keeps, below the
partition's 8 ps. Both lie below every margin that the two levels were
signed off with: setup +182.0 ps (partition, SS) and +149.8 ps (top, SS),
hold +10.9 ps (partition, FF) and +12.8 ps (top, FF). A positive figure is
a model more optimistic than its routed level.

.. list-table:: Worst disagreement of each arc kind, ``make check-models`` (ps)
   :header-rows: 1

   * - Level, corner
     - Arcs compared
     - Setup
     - Hold
     - Clock to output, late
     - Clock to output, early
   * - ``gcu_chan``, SS
     - 6,976
     - +4.91 (``rsp_data[327]``)
     - −1.00
     - +0.76
     - −0.85
   * - ``gcu_chan``, TT
     - 6,976
     - +4.92
     - −1.03
     - −0.39
     - −0.59
   * - ``gcu_chan``, FF
     - 6,976
     - +4.93
     - −0.69
     - −0.35
     - −0.40
   * - ``gcu``, SS
     - 27,184
     - +4.66 (``scan_in[13]``)
     - −0.86
     - −1.11
     - −0.79
   * - ``gcu``, TT
     - 27,184
     - +4.58
     - −0.66
     - −0.76
     - −0.77
   * - ``gcu``, FF
     - 27,184
     - +4.50
     - −0.46
     - −0.62
     - −0.66

Every check passed. At the 10 ps slew every arc of both levels agrees
within 1.0 ps. The larger figures come at the 60 ps slew, which falls
between the tables' points at 40 and 80 ps. The fault case moves the rising
setup arc of ``cfg_merge_off`` in the partition's SS model by 30 ps, and the
check rejects it on that pin alone::

    fault: moved the 64 entries of the rising setup arc of cfg_merge_off by 30 ps in build/views/check/fault/gcu_chan_SS.lib
    model: FAILED cfg_merge_off setup_rise at 10 ps: model -29.92 ps against the routed level (slack 1286.85, model 1256.93)
    model: FAILED, gcu_chan at SS has 2 arcs outside the tolerance or missing, of 6976 compared
    model: the damaged model was rejected on cfg_merge_off, as it must be

Clock insertion
---------------

``make clock-insertion THREADS=4`` on the same final layouts, for the
integration notes, gave the figures below. They equal those of the own
checks' run that the README cites.

.. list-table:: ``core_clk`` from the GCU's clock pin (ps)
   :header-rows: 1

   * - Corner
     - Latest sink
     - Mean, top's flops
     - Mean, partitions' flops
     - Partition pins
     - Inside a partition
     - Skew
   * - SS
     - 420.0
     - 394.5
     - 395.9 to 398.8
     - 152.7 to 155.5
     - 264.5
     - 86.2
   * - TT
     - 316.3
     - 291.4
     - 296.2 to 298.5
     - 112.9 to 115.2
     - 201.1
     - 69.9
   * - FF
     - 260.3
     - 233.8
     - 242.2 to 244.3
     - 91.2 to 93.2
     - 167.1
     - 63.0

Scan chains
-----------

The chain lengths of the final layouts, for the integration notes, are
those that the placement stage of each level logged when it stitched them
(``logs/4_place.log`` of the builds above)::

    scan: stitched 4 chains of 2395, 2395, 2396, 2395 flops
    scan: stitched chains 16, 17, 18 of 2977, 2978, 2977 flops, 4 synchronizers kept in pairs
    scan: stitched chains 19 of 100 flops, 4 synchronizers kept in pairs

Not run
-------

The models were checked with
``scan_en`` free, as they were written, and not against the shift mode's
constraints. No LVS compared the netlist with physical cells against the
GDS (sign-off's LVS ran on the flow's own files), no SDF was written, and
the checks cover each port's worst path, not every path through it. The
timing of both levels rests on the register files' typical-only views, so
every figure here is an estimate in that respect.
