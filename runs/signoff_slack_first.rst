First sign-off slack and electrical run
=======================================

``signoff run --only slack,electrical`` ran on the first clean routed layout
(row ``route_first_clean``, commit 8015fc8: no router violation, setup +33.6 ps
at SS, hold +5.1 ps at FF by the flow's own extraction), with a copy of the main
configuration that includes the layout configuration.

Lines from its summary::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[0]
    fail hold/shift/FF: -0.003797 ns (at least 0), scan_in[0] to u_reg_port.cross_write$_DFF_P_/SI
    figures: period_ns=0.909 setup_slack_ns=0.038878 hold_slack_ns=-0.003797

Of 36 slack items 34 passed (setup +38.9 ps), and 12 of 13 electrical items.
Hold in shift mode missed by 2.2 ps at TT and 3.8 ps at FF on the one path from
scan_in[0] to the first flop of chain 0.

Setup repair had taken out the buffers of seven scan inputs, which it counted as
of no use to timing, and scan_in[0] went straight to a flop. The functional and
layout constraints had every scan input on clk, while chain 0 starts with the
reg_clk flops, so the path was a crossing without a hold check and repair never
padded it. The scan stage now sets its port buffers and the lockup latch
dont_touch once they are wired, and the functional constraints time scan_in[0]
from reg_clk, as the shift constraints do. After the rebuild all 16 buffers
stand and the route check passes (setup +28.6 ps at SS, hold +4.7 ps at FF).
