Top-level timing sign-off, first routed layout
==============================================

The first routed top (setup +113.5 ps at SS, hold +5.7 ps at FF in the
flow) was judged by the sign-off command's timing groups::

    signoff run signoff/gcu.toml --only slack,electrical,clocks -j 4 --out build/signoff_top_timing

Slack and clocks passed, in every mode and corner, on extracted parasitics
with the partition timed by its views. One electrical item failed::

    FAIL  electrical   12 of 13 items passed, 403 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: core_rst_n
    PASS  slack        36 of 36 items passed, 403 s
    PASS  clocks       13 of 13 items passed, 2501 s
    figures: period_ns=1.25 setup_slack_ns=0.1244 hold_slack_ns=0.004184

``core_rst_n`` drives the first stage of its synchronizer alone. Its port
buffer was in the placed design, and a later repair took it out because it
gained the path no time. The placement stage now buffers every input that
has none after the timing-driven placement, clocks aside, and keeps the
buffer at every port from then on. In the next build ``core_rst_n`` reaches
its synchronizer through a buffer, and the stages' figures moved by less
than 2 ps.

The clocks group took 42 minutes, almost all of it in one pass over the
paths from the 2,400 input ports, against 7 minutes for slack and
electrical. The whole run needs the same pass in each mode. The corrected
layout was judged again only by the whole run (run record "Top-level
sign-off"). Not run here: everything outside the three groups.
