.. ============================================================================
.. release-1.4.rst  TX FIFO flow control mended, both levels laid out again
.. ============================================================================

=====================================================================
release-1.4: TX FIFO flow control that counts every word, new layout
=====================================================================

Release 1.4 changes the TX FIFO's flow control (commit 6dcc118; the
defect, the forms tried and the WRITE rate runs are in
``runs/write-rate.rst``, sections 5 to 7) and lays out both levels again on
release 1.3's outlines and floorplans. No constraint, flow or sign-off
setting changed. This record gives the release run and its figures against
release 1.3.

1. Release run
==============

``make signoff NUM_THREADS=4 SIGNOFF_JOBS=10 SIGNOFF_ARGS=--record`` in a
clean clone of commit dab86c5 with ``build/`` empty, 22:26 to 23:40 on
2026-12-25. Every step of the target passed; its exit status was not
captured. ``make handoff HANDOFF_RUN_LANE=lane HANDOFF_RUN_TOP=top
HANDOFF_RELEASE=1.4`` afterwards took 50 s and checked both folders (14
and 13 files), each manifest naming commit dab86c5, its run with SIGNOFF
PASS and one dirty path, ``runs/signoff.csv``, which ``--record`` writes.

Verdict lines of the run, as printed::

    SIGNOFF PASS lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Worst slack items of the two reports (``report.json``, check slack)::

    lane setup/func/SS        0.008183 ns  u_tx_fifo.g_entry[3].stored[320] to u_tx_launch.tx_data[116]
    lane hold/shift/FF        0.004243 ns  u_tx_fifo.g_entry[7].stored[244] to u_tx_launch.tx_data[244]
    top  output_setup/func/SS 0.009015 ns  u_lane3/tx_data[210] to tx_data_3[210]
    top  output_hold/func/SS  0.002564 ns  u_lane5/tx_data[165] to tx_data_5[165]
    top  setup/func/SS        0.027706 ns  tl_in_valid to u_link_rx.pin_data_q[26]
    top  hold/func/FF         0.006077 ns  u_reset_sync.reset to u_link_tx.read_ptr_q[0]

The project's own checks of the same target, each as printed:

- scan simulation: lane 8 chains, 11,879 scan flops, 606 captured; top 68
  chains, 103,597 scan flops, 2,609 captured.
- four-state reset: lane 6,815 registers known after reset, top 59,595;
  no control output unknown.
- equivalence: both levels EQUIVALENT.
- lane skew report (SS): TX window +19.1 / +18.7 ps, skew -24.8 to
  -8.6 ps, RX pin-to-flop spread 44.7 ps, utilization 61.1% with taps.
- flat timing: every clock met at SS and FF; ``clk_core`` setup +19.4 ps
  (SS), hold +6.0 ps (FF); ``scan_clk`` hold +8.1 / +4.3 ps.
- top report: ``clk_core`` 568.6 ps at the lane registers (limit 640),
  53.8 ps of skew over every register.
- PHY skew: every lane inside its TX and RX budgets at SS and FF.
- Vt mix: SLVT 9.6% lane, 13.4% top's own cells, 10.1% block.
- static drop sum: 1.995% VDD, 1.912% VSS.

2. Against release 1.3
======================

Release 1.3's figures are those of signoff-lane-15 and signoff-top-13 at
commit 43c8b1e, release 1.4's those of signoff-lane-16 and signoff-top-14.

=========================================  ================  ================
Figure                                     release 1.3       release 1.4
=========================================  ================  ================
Lane synthesized cells                     34,469            34,498
Lane cell area, utilization                7,709.7, 61.37%   7,631.1, 60.75%
Lane setup / hold                          +19.3 / +3.1 ps   +8.2 / +4.2 ps
Lane power, workload                       25.51 mW          25.67 mW
Lane bench TX words per 1,000 cycles       755               699
Top synthesized cells                      30,084            29,446
Top cell area                              7,936.9 um2       7,782.9 um2
Top setup / hold                           +8.9 / +2.8 ps    +9.0 / +2.6 ps
clk_core insertion at lane registers       633.9 ps          568.6 ps
Flat timing clk_core setup / hold          +13.0 / +5.8 ps   +19.4 / +6.0 ps
Static drop sum, VDD / VSS                 1.960 / 2.098%    1.995 / 1.912%
Top power                                  345.93 mW         346.96 mW
Top bench time                             19.7 s            16.9 s
Mutants, lane / top                        29 of 30 each     29 of 30 each
=========================================  ================  ================

The lane's setup margin fell because the new layout's worst path runs from
a TX FIFO entry's flush bit through the read multiplexer to a launch
register; the flow closed it at +8.6 ps (``clk_wd``) and sign-off at
+8.2 ps. The survivors of the mutant checks are those of release 1.3.
Sign-off set aside two mutants of the top's draw (20 and 25) and proved
one equivalent (2). The top's cell count fell by 638 against release 1.3;
its cause was not traced, as its rise in release 1.3 was not.

3. Open
=======

See ``runs/write-rate.rst``, section 7, and the README's open items.
