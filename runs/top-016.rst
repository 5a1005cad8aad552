.. ============================================================================
.. top-016.rst  Shift-mode output hold read two ways
.. ============================================================================

=====================================================
top-016: shift-mode output hold at the lanes' outputs
=====================================================

Flat timing of the top-015 layout (``make flat-timing``) missed hold in
shift mode by 26.6 ps at FF on ``phy_dly_6[0]`` and on the ``phy_dly``
outputs of lanes 1, 2 and 7, while sign-off's timing of the same layout on
the lanes' views passed the same ports (+12.8 ps at ``phy_dly_6[0]``,
signoff-top-3). This record gives the cause of the difference and the fix.

1. Diagnosis
============

The path starts at the lane's configuration register, clocked in shift
mode by ``scan_clk`` through the lane's test clock mux, and ends at the
top's port, whose output delay is taken against the top's reference
register (the register nearest the mean ``scan_clk`` arrival). The path
was timed three ways on the top-015 database at FF, in shift mode, with
the flow's SPEF of the top.

===========================================  ==========  ==========  ========
Reading                                      Data (ps)   Clock (ps)  Slack
===========================================  ==========  ==========  ========
Flat, lane netlists and SPEF, router's STA   438.8       465.4       -26.6
Lane timing views, router's STA              439.8       466.5       -26.6
Lane timing views, OpenSTA (sign-off's)      439.8       420.4       +19.4
===========================================  ==========  ==========  ========

The data arrival is the same within 1 ps in the flat netlist and through
the lane's view, so the views are right: the lane's ``scan_clk`` arcs,
their latency and the lane's wires give what the flat run sees. The
difference lies in the required time alone. At FF the reference
register's clock pin has an early arrival of 412.4 ps and a late one of
469.2 ps, apart by the 5% derates on 440 ps of tree and by the slews.
The router's timer compares the early data with the late arrival at the
reference register, less 10.7 ps of common path, as it does for a
capture register. OpenSTA takes the early arrival on the required side
too. The first is the reading that a hold check makes of a capture clock,
so the layout had to meet it.

::

  flat, shift, FF     u_token_delay.addr_q[39][20]$_DFFE_PP_/CLK  468.1  (late, reference)
  views, OpenSTA      u_sweep_seq.row_q[76]$_DFFE_PP_/CLK        412.4  (early, reference)
  both                u_lane6/scan_clk                           211.0  (early)

Read the same way, 2,662 ends fell under 5 ps at FF: every lane's
``phy_dly`` and ``phy_vref`` (worst -26.6 ps), the ``tx_data`` ports of
all lanes (worst -15.1 ps, lane 6), ``tx_valid``, ``tx_flush`` and
``tx_fclk``. The lane's own sign-off reads its ports against its own
reference register and does not see the top's tree.

2. Fix
======

The top's clock tree delays each lane's ``scan_clk`` pin with buffers
beside the pin until every lane's pin trails its ``clk_core`` pin by the
lead of the latest lane (top-014). The target now lies 80 ps later at SS,
which took five buffers a lane in place of one, six at lanes 4 and 6
(commit 72e4ca6). The lanes' registers shift about 31 ps later at FF
(``u_lane2/u_config_decode.phy_dly[0]``: 339.1 to 370.5 ps), and nothing
else moves: ``scan_clk`` is held off in functional mode, and the scan paths
from the top into the lanes have 10 ns of setup and were repaired for
hold by the flow.

::

  cts: u_lane2 scan_clk 388.5 ps, target 502.5 ps, 5 delay buffers, now 493.8 ps
  cts: u_lane6 scan_clk 387.9 ps, target 502.5 ps, 6 delay buffers, now 511.7 ps

The following table gives flat timing in shift mode before and after.

==============================  ===============  ===============
Flat timing, shift mode         top-015          top-016
==============================  ===============  ===============
Hold at SS (ps)                 5.5              12.8
Hold at FF (ps)                 -26.6            6.1
Setup at SS (ps)                473.9            532.1
Hold at ``phy_dly_2[0]``, FF    -22.1            6.3
==============================  ===============  ===============

The worst shift-mode hold at FF is now a register inside the top
(``u_broadcast.data_low_q[37]``, 6.1 ps), which the flow repairs to its
own margin.

Flat timing in functional mode is unchanged (every clock met at SS and
FF), and the pending row for flat shift-mode hold is removed.
