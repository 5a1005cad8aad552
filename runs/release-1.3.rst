.. ============================================================================
.. release-1.3.rst  New lane outline at 62% utilization, both levels laid out
.. ============================================================================

========================================================================
release-1.3: lane outline sized for the mended RTL, both levels laid out
========================================================================

Release 1.3 lays out both levels again from release 1.2's RTL on a lane
outline that meets the 62% utilization target. Release 1.2 kept the
outline that the frozen RTL's cells had sized, and its routed cells filled
65.3% of the core (cell area over core area in signoff-lane-13; 65.7% with
taps in the lane skew report). This record gives the outline's derivation,
the layout runs, the flat-timing miss of the first top on the new lane and
its fix, and the release run. No RTL changed.

1. Limits and outline
=====================

The locked limits (commit 41dc7ab) set the lane's die area at most
13,100 um2 in place of 12,181 um2, add the sign-off goal
``utilization_pct = 100 * cell_area_um2 / core_area_um2`` at most 62, and
set the top's die area at most 270,000 um2 in place of 256,680 um2.

The outline (commit 0c58e7b) is derived as follows.

==================================================  ============
Item                                                Figure
==================================================  ============
Routed cells of release 1.2, signoff-lane-13        7,639.2 um2
Core at 62%                                         12,321 um2
Core chosen, 129.6 x 96.93 um (2,400 sites, 359     12,562.1 um2
rows)
Cells at 62% of that core                           7,788.5 um2
Outline, 131.76 x 99.09 um (305 steps of the top's  13,056.1 um2
0.432 um macro grid, 367 rows)
==================================================  ============

A die of 132.19 x 99.09 um would have left 2.3% of cell area to spare, but
at 13,098.9 um2 it would sit 1 um2 under the limit; the chosen outline
leaves about 2% for what a new layout's repair adds. The same commit ends
the floorplan check's utilization band at 62% (``flow/lane/targets.tcl``,
55 to 62 in place of 55 to 66), and commit 2f8f297 does the same for the
lane skew report's area line. The top follows the lane's abstract: lane
pitch 143.424 um (332 grid steps), channels 11.664 um, die 1,150 x 230 um.
Its M9 straps gain a 29th VDD column at x = 1,130 um (a 29th VSS column
would fall on the east edge), and sign-off's VDD bump points gain that
column.

2. Layout runs
==============

==========  ========  ===============================================================
Run         Commit    Result
==========  ========  ===============================================================
lane-011    0c58e7b   placed at 57.7%, routed with 0 router markers; sign-off's
                      placement, slack, clocks and electrical checks pass
                      (signoff-lane-slack-1): 7,670.8 um2 of cells, 61.06%, setup
                      +19.8 ps, hold +2.8 ps
top-019     0c58e7b   routed, 0 markers; sign-off slack +8.1 / +3.1 ps
                      (signoff-top-slack-3); flow slack -1.2 ps and flat timing
                      -1.4 ps at SS on ``clk_core``, lane 0's ``phy_dly[4]`` to
                      the port ``phy_dly_0[4]``
lane-012    c1b15a9   PHY code outputs repaired to 400 ps in the flow; 7,709.7 um2
                      of cells, 61.37%; slack +19.3 / +3.1 ps (signoff-lane-slack-2)
top-020     c1b15a9   flow slack +11.0 / +5.8 ps on ``clk_core``; sign-off slack
                      +8.9 / +2.8 ps (signoff-top-slack-4); every own check passes
==========  ========  ===============================================================

The miss of top-019 (flat timing, func SS):

::

  u_lane0/u_config_decode.phy_dly[4]$_DFFE_PP_/CLK   626.5   clock at the lane register
  ...QN, three inverters and the lane's output buffer 910.5
  phy_buf_45/Y (the top's port buffer)               954.9
  required, from the top registers' mean arrival     954.2   (530.9 + 740.7 - 25.0 + 7.7 - 300)
  slack                                               -1.4

The top times ``phy_dly`` and ``phy_vref`` from the mean ``clk_core``
arrival of its own registers (530.9 ps), while lane 0's registers are
clocked at 626.5 ps, and the top's only cell on the path is its port
buffer, which repair leaves alone. The lane's own timing of the same
output had 81.5 ps of slack at its 300 ps budget. Commit c1b15a9 repairs
these outputs in the lane flow to a budget of 400 ps, which left 160.3 ps
of slack at 300 ps in lane-012; sign-off's constraints keep 300 ps.
Sign-off, which times the lanes by their timing views, had passed top-019
with +8.1 ps as its worst setup.

3. Release run
==============

One ``make signoff`` in a fresh clone of commit 2f8f297, with ``build/`` a
link to an empty folder, at a pinned thread count, from 16:01 to 17:08:

::

  make signoff NUM_THREADS=4 SIGNOFF_JOBS=10 SIGNOFF_ARGS=--record

It ended as follows, and ``make signoff`` exited 0: every own check passed
(flow gate, scan and reset simulations and equivalence at both levels,
lane skew, flat timing, top report, PHY skew, Vt mix, static drop sum). The
routed DEFs of both levels are byte for byte those of lane-012 and top-020
in the main build.

::

  SIGNOFF PASS lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  lane goals: utilization_pct 61.372 (at most 62), die_area_um2 13056 (at most 13100),
              bench_rx_words_per_kcycle 1000 (at least 1000)
  pass  Area   utilization 61.7 % of 12562 um2 without fill (55 to 62)
  pass  lane and top drops add to at most 3 % on every rail

``make handoff HANDOFF_RUN_LANE=lane HANDOFF_RUN_TOP=top
HANDOFF_RELEASE=1.3`` on the release build took 39 s and passed both
folders (14 and 13 files); each manifest names commit 2f8f297 with two
dirty paths, ``runs/signoff.csv`` (written by ``--record``) and
``doc/top_phy_pins.csv`` (written by ``make top-report``, equal to the
file committed afterwards), and its run with SIGNOFF PASS.

A clean clone of 2f8f297 with an empty HOME then ran ``.ci/run`` in 19 min
14 s: 16 passed, 0 failed.

4. Figures against release 1.2
==============================

=========================================  ========================  ========================
Figure                                     Release 1.2               Release 1.3
=========================================  ========================  ========================
Lane outline                               127.44 x 95.58 um         131.76 x 99.09 um
Lane die / core area                       12,180.7 / 11,703.7 um2   13,056.1 / 12,562.1 um2
Lane synthesized cells / placed            34,254 / 41,979           34,469 / 43,037
Lane cell area / utilization_pct           7,639.2 um2 / 65.27%      7,709.7 um2 / 61.37%
Lane setup / hold                          +15.1 / +4.6 ps           +19.3 / +3.1 ps
Lane static drop VDD / VSS                 0.59 / 0.59%              0.67 / 0.68%
Lane power, workload, TT                   25.56 mW                  25.51 mW
Top die                                    1,116 x 230 um            1,150 x 230 um
Top synthesized cells / placed             29,249 / 53,187           30,084 / 52,648
Top own cell area                          7,927.4 um2               7,936.9 um2
Top setup / hold, func SS                  +5.5 / +0.85 ps           +8.9 / +2.8 ps
Top setup / hold, FF                       +16.4 / +4.9 ps           +19.4 / +5.6 ps
Top static drop VDD / VSS                  1.30 / 1.44%              1.29 / 1.42%
Drop sum VDD / VSS                         1.883 / 2.027%            1.960 / 2.099%
Flat timing clk_core setup SS / hold FF    +3.0 / +5.0 ps            +13.0 / +5.8 ps
Flat timing scan_clk hold SS / FF          +8.0 / +5.0 ps            +17.7 / +5.8 ps
clk_core insertion at lane registers, SS   617.9 ps                  633.9 ps (limit 640)
clk_core skew over every register, SS      22.5 ps                   38.6 ps (limit 120)
TX skew at the top's PHY pins, SS          -30.8 to -8.1 ps          -29.6 to -9.6 ps
RX spread / capture skew, SS               20.4 / 4.8 ps             23.5 / 5.0 ps
rx_clk / clk_wd insertion from die pin     330.1 / 152.9 ps          325.0 / 142.4 ps
SLVT lane / top / block                    7.9 / 12.1 / 8.5%         10.6 / 14.0 / 11.1%
Mutants, lane / top (all, control)         96.7, 100 / 96.7, 85%     96.7, 100 / 96.7, 85%
Coverage lines / branches, lane / top      100, 99.4 / 99.7, 98.1%   100, 99.4 / 99.7, 98.1%
Bench simulator time, top / lane           16.5 / 1.8 s              16.2 / 2.0 s
=========================================  ========================  ========================

The top's synthesized cells rose by 835 with no change of the top's RTL.
The top's synthesis reads the lane's slow timing view, which changed with
the lane's layout; the cause was not traced further. The ``clk_core``
insertion at the lane registers rose by 16 ps and is the thinnest clock
tree margin (6.1 ps).

5. What was not run
===================

A second draw of DRC windows (sign-off drew 36 of the lane's 140 and 529
of the top's 2,645), PHY clock periods other than 1.000 ns in a committed
bench, and a committed run of the WRITE rates at ``WRITE_LEAD`` 16 and 63.
