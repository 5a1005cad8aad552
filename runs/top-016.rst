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

3. Setup on the long reset nets
===============================

The new tree moved the top's placement after the clock tree, and sign-off
slack and electrical on that layout (run top-hold-slack) failed setup at
SS in functional mode on six ends, all from the core reset synchronizer to
the ``up_data_q`` registers of fail logs 0 and 7 at the two ends of the
die. The ECO stage had read the same path at +10.2 ps.

::

  fail setup/func/SS: -0.008142 ns (at least 0), u_reset_sync.reset$_DFF_P_/QN to
       g_fail_log[0].u_fail_log.up_data_q[29]$_DFF_P_/D; 6 of 22354 endpoints miss

Stage by stage, the clock paths agree within 1 ps once the common path is
taken out, and the data path reads 19.3 ps slower in sign-off, all of it
on the three long relay nets of the reset tree (``load_slew26011``,
``rebuffer16690`` and ``rebuffer26226``: +6.4, +7.1 and +8.6 ps). Sign-off
times the slow corner with maximum RC and the flow's extraction is
nominal, so long wires read slower there. The path also carries six hold
buffers (220 ps) behind its AND gate, which hold from the lane's
``up_data`` pins needs.

The ECO's setup repair had stopped at the TX window paths (+9.0 ps),
which it cannot mend since their port buffers are kept, so a larger
common margin changed nothing. It now repairs with 20 ps more setup
uncertainty on ``clk_core`` and a margin of 5 ps (commit 381920c), and
restores the SDC's 25 ps after. The repair then resized 275 cells, and
its worst ``clk_core`` end read +4.8 ps with the allowance.

===========================================  ================  ================
Sign-off slack and electrical, func SS       top-hold-slack    top-hold-slack2
===========================================  ================  ================
Setup (ps)                                   -8.1              +1.8
Hold, every mode and corner (ps)             +3.1              +3.1
Failing setup ends                           6                 0
Electrical                                   13 of 13          13 of 13
===========================================  ================  ================

The worst setup end is still ``g_fail_log[0].u_fail_log.up_data_q[45]``
from the reset synchronizer, now at +1.8 ps, so the gap between the two
extractions on these nets is about 23 ps. The worst hold is the TX
window's early side at ``tx_data_5[87]`` (+3.1 ps at SS), which the lane's
own launch skew sets and the top does not change. The worst register hold
is ``u_broadcast.data_low_q[37]`` (SI from ``bc_data_q[31]``) at +6.2 ps
in both modes at FF.
