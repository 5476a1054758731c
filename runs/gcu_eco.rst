Top-level hold ECO in shift mode
================================

The first whole sign-off run of the routed top failed hold in shift mode
at SS and TT on one path, the ring chain's scan input into its first
flop::

    fail hold/shift/SS: -0.012214 ns (at least 0), scan_in[19] to u_ring/read_value[13]$_DFFE_PP_/SI
    fail hold/shift/TT: -0.004119 ns (at least 0), scan_in[19] to u_ring/read_value[13]$_DFFE_PP_/SI

The flow repairs the functional mode, where ``scan_in[19]`` is timed
against the mean arrival of the ``ring_clk`` flops. In shift mode one scan
clock reaches both trees, and the port is timed against the mean of all
scan registers, so the same path has less hold slack there, and the
functional repair cannot see it. The fix is a stage of its own on the
routed database (``make eco-top``): it reads the shift constraints with
``scan_en`` held high, extracts the routed wires, takes out the fill,
repairs hold with 5 ps of margin at SS, TT and FF, legalizes the new
cells, routes the touched nets again, and fills the rows. The final files
are written from its database, and the earlier stages stay as they were.

.. list-table:: Shift-mode hold, flow's extraction
   :header-rows: 1

   * - Corner
     - Before
     - After
   * - SS
     - -31.7 ps (TNS -163.7 ps)
     - +31.3 ps
   * - TT
     - -22.7 ps (TNS -121.3 ps)
     - +18.9 ps
   * - FF
     - -15.8 ps (TNS -83.7 ps)
     - +10.1 ps

The repair added 218 cells, the detailed route left no marker, and the
stage took 13 s. The figures before the repair are not those that sign-off
read (-12.2 ps at SS), because the layout that sign-off judged had the bank
straps at 2.16 um and the flow's extraction is its own. In functional mode setup
stayed at +54.2 ps at SS and hold rose from -0.0 to +10.1 ps at FF, since
the ring's paths from its input ports were among those repaired. The
second whole sign-off run judges the result (run record "Top-level
sign-off, final layout").
