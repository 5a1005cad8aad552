.. ============================================================================
.. release-1.0.rst  Closure and release runs of make signoff
.. ============================================================================

=====================================================
release-1.0: make signoff of both levels, clean clone
=====================================================

This record gives the whole sign-off of both levels from a clean clone,
the figures of each class of fix against the last whole runs before
closure (signoff-lane-5 and signoff-top-3), the paths that set the
remaining margins, and the hand-off folders built from the signed-off
layouts.

1. Runs
=======

Each run is one ``make signoff`` in a fresh clone of the commit, with
``build/`` a link to an empty folder, at a pinned thread count:

::

  make signoff NUM_THREADS=4 SIGNOFF_JOBS=10 SIGNOFF_ARGS=--record

The target builds the lane and the top from their sources to GDS, runs
sign-off on each level (lane first), and then the project's own checks.
The sign-off runs are named ``lane`` and ``top`` by their configuration
and are called here by the names in the following table.

=================  ========  ====================  ====================  ===============
Run                Commit    Lane sign-off         Top sign-off          Wall time
=================  ========  ====================  ====================  ===============
closure            fa81a14   signoff-lane-6        signoff-top-4         13:39 to 15:20
release-1.0        2190781   signoff-lane-7        signoff-top-5         15:23 to 17:00
=================  ========  ====================  ====================  ===============

Commit 2190781 differs from fa81a14 in the hand-off script, which reads
the pin order file's table past its comment block, and in records. Nothing
that ``make signoff`` reads changed, so both runs build the same layouts.

2. Verdicts
===========

The verdicts of the closure run are given in the following table. Every
group that is not listed passed at both levels.

=============================  ==================  ==================
Group                          signoff-lane-6      signoff-top-4
=============================  ==================  ==================
Verdict                        SIGNOFF PASS        SIGNOFF PASS
Passed                         27                  29
Not applicable                 frozen, macros,     frozen, antenna,
                               antenna, rebuilt,   rebuilt, faults,
                               levels, faults,     record
                               record
=============================  ==================  ==================

::

  SIGNOFF PASS lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``antenna`` is not applicable because the kit has no antenna rules,
``macros`` at the lane because it holds none, ``levels`` at the lane
because it has no hardened block, and ``record`` because the figures are
written to ``runs/signoff.csv`` and not compared. At the top, ``levels``
passed on the lane's report (``pce_lane | build/signoff/lane/report.json
says PASS``) and ``goals`` on the outline (256,680 um2, at most 256,680).

The project's own checks of the same make run all passed:

::

  flow check of lane at finish: 0 failures
  SCAN SIM PASS lane: 8 chains shift at their reported lengths and hold all 11351 scan flops
  RESET SIM PASS lane: 6287 registers known after reset, 5064 without reset unknown as allowed
  make equivalence LEVEL=lane   Verdict: EQUIVALENT (exit 0)
  flow check of top at finish: 0 failures
  SCAN SIM PASS top: 68 chains shift at their reported lengths and hold all 98911 scan flops
  RESET SIM PASS top: 55421 registers known after reset, 43490 without reset unknown as allowed
  make equivalence LEVEL=top    Verdict: EQUIVALENT (exit 0)
  make skew LEVEL=lane          every line pass at SS and FF
  make flat-timing              pass  every clock met at SS and FF   (func and shift)
  make top-report               pass  every target met               (SS and FF, both modes)
  make phy-skew                 pass  every lane inside its TX and RX budgets at ss / at ff
  make vt-mix                   pass  SLVT at most 35 % of the logic cells at every level
  make ir-drop                  pass  lane and top drops add to at most 3 % on every rail

3. Figures
==========

The figures of the closure run are given in the following table. Times
are sign-off's, in every mode and corner, unless the row names an own
check.

================================================  ===================  ===================
Figure                                            Lane                 Top
================================================  ===================  ===================
Setup slack (ps)                                  +18.2 (func SS)      +1.8 (func SS)
Hold slack (ps)                                   +7.2 (shift FF)      +3.1 (func SS)
Setup / hold, func TT (ps)                        +24.2 / +15.7        +15.1 / +12.2
Setup / hold, func FF (ps)                        +24.5 / +8.6         +17.6 / +6.2
Worst slew at SS (ps, at most 320)                184.1                281.2
Static drop VDD / VSS                             0.54% / 0.58%        1.21% / 1.28%
Power, workload (mW)                              23.29                327.1 (lanes and
                                                                       SRAMs included)
Synthesized cells                                 32,725               28,327
Placed instances                                  40,411               52,269
Cell area (um2)                                   7,340.3              7,585.9
Die (um)                                          127.44 x 95.58       1,116 x 230
Utilization                                       63.1%                46.6% (SRAMs in)
Wire length (mm)                                  290.2                984.1
Router violations, DRC, LVS opens and shorts      0                    0
DRC windows run                                   36 of 130            516 of 2,576
Bench runs (wall time of the simulator)           12 (2.1 s)           11 (21.4 s)
Mutants caught, all / control                     96.7% / 100%         96.7% / 85%
Coverage, lines / branches                        100% / 99.4%         99.5% / 97.9%
Words compared per 1000 ``rx_clk`` cycles          1000                 1000
Stop on first fail (core cycles, at most 7)       (top's goal)         6
================================================  ===================  ===================

The own checks of the same run gave the following.

===================================================  ==========================  ======
Figure (own check)                                   Value                       Limit
===================================================  ==========================  ======
Lane TX data-to-``tx_fclk`` skew, lane pins, SS      -24.9 to -7.3 ps            +-60
Lane TX window setup / hold with derates, SS         +20.4 / +20.3 ps            0
Lane RX pin-to-flop spread, SS                       25.4 ps                     60
Lane ``rx_clk`` insertion at capture flops, SS       281.2 ps latest             380
Lane ``clk_core`` insertion / skew, SS               202.7 / 17.6 ps             250/60
Top ``clk_core`` insertion at lane registers, SS     597.0 ps                    640
Top ``clk_core`` skew over every register, SS        30.8 ps                     120
Channels between lanes                               11.664 um                   12
Flat timing, func: worst ``clk_core`` setup / hold   +13.4 (SS) / +6.1 (FF) ps   0
Flat timing, shift: ``scan_clk`` hold SS / FF        +12.8 / +6.1 ps             0
PHY skew at the top's pins, worst lane, SS: TX skew  -28.9 to -10.2 ps (lane 5)  +-60
PHY skew, RX pin-to-flop spread, SS                  24.4 ps (lane 5)            60
PHY skew, RX capture-flop skew, SS                   5.7 ps (lane 0)             60
PHY skew, ``rx_clk`` insertion from the die pin, SS  313.0 ps (lane 0)           380
PHY skew, ``clk_wd`` insertion from the die pin, SS  146.1 ps (lane 5)           380
SLVT share: lane / top's own cells / whole block     7.0% / 13.5% / 7.9%         35%
Static drop, lane and top added, VDD / VSS           1.752% / 1.866%             3%
===================================================  ==========================  ======

At FF the per-lane figures at the top's pins are smaller: TX skew -15.3 to
-4.8 ps, RX spread 12.8 ps, capture skew 4.5 ps, ``rx_clk`` insertion
176.0 ps and ``clk_wd`` insertion 90.8 ps.

4. Paths that set the margins
=============================

The top's setup margin is the reset tree. The worst end at func SS is
``g_fail_log[0].u_fail_log.up_data_q[45]`` from ``u_reset_sync.reset``, on
the long relay nets of the core reset to fail logs 0 and 7 at the two ends
of the die (+1.8 ps). These paths carry six hold buffers behind their AND
gate, which hold from the lane's ``up_data`` pins needs, and sign-off reads
their long wires about 20 ps slower than the flow's extraction (top-016,
section 3). The next group is the TX window's late side at the top's
ports, ``u_lane2/tx_data[132]`` to ``tx_data_2[132]`` at +9.1 ps, which
the lane's launch and the kept port buffers set.

The top's hold margin is the TX window's early side, ``u_lane5/tx_data[87]``
to ``tx_data_5[87]`` at +3.1 ps (func SS). The lane's launch skew sets it
and the top adds only its port buffer. The worst register hold is
``u_broadcast.data_low_q[37]`` from ``bc_data_q[31]`` (scan input) at
+6.2 ps at FF in both modes.

The lane's setup margin is ``u_tx_fifo.g_entry[3].stored[320]`` to
``u_tx_launch.tx_data[16]`` (+18.2 ps, func SS), a TX FIFO read into the
launch strip, and its hold margin is the same strip in shift mode,
``u_tx_fifo.g_entry[7].stored[7]`` to ``u_tx_launch.tx_data[7]`` (+7.2 ps at
FF), behind the strip's delayed ``scan_clk`` (lane-009).

Every margin is positive at every corner in both modes.

5. Before and after, by class of fix
====================================

The following table gives each class of fix against the last whole runs
before closure, signoff-lane-5 (dda113a) and signoff-top-3 (c54da92).

=====================================  ====================  ====================  =========================
Class                                  Before                After (closure)       Fix
=====================================  ====================  ====================  =========================
Lane verdict                           OPEN (sdc, tx_flush)  PASS                  locked limits copied
                                                                                   (069cdd3), rows dropped
                                                                                   (5af4b43)
Top verdict                            FAIL                  PASS                  the rows below
Top slew at SS (ps, at most 320)       331.4                 281.2                 ECO buffer halfway along
                                                                                   long loads (69db690)
Top setup at func SS (ps)              +5.9 (-8.1 on the     +1.8                  ECO repair with 20 ps
                                       new tree)                                   more clk_core
                                                                                   uncertainty (381920c)
Top hold (ps)                          +3.1                  +3.1                  none needed
Flat shift hold at FF (ps)             -26.6                 +6.1                  lanes' ``scan_clk`` pins
                                                                                   80 ps later (72e4ca6)
Stale pending rows (gatesim, ir)       fail                  pass                  rows removed
Top ``levels``                         open                  pass                  lane PASS
Top bench, wall time of the runs (s)   50                    21.4                  bench (bea6c66, 008b352,
                                                                                   93c676e)
Top mutants caught, all / control      96.7% / 85%           96.7% / 85%           survivors 16, 92, 100,
                                                                                   108 (runs/function.rst)
Top placed instances                   53,068                52,269
Top cell area (um2)                    7,476.4               7,585.9
=====================================  ====================  ====================  =========================

The report lines behind each class, before and after:

::

  signoff-lane-5  SIGNOFF OPEN lane (not signed off): 26 passed; open: sdc
  signoff-lane-6  PASS  sdc          23 of 23 items passed

  signoff-top-3   fail slew/func/SS: 1 pins over; worst load_slew24316/A 0.3314 ns (at most 0.32)
  signoff-top-4   slew/func/SS | 0 pins over; worst max_length23604/A 0.2812 ns (at most 0.32)

  top-hold-slack  fail setup/func/SS: -0.008142 ns (at least 0), u_reset_sync.reset$_DFF_P_/QN to
                       g_fail_log[0].u_fail_log.up_data_q[29]$_DFF_P_/D; 6 of 22354 endpoints miss
  signoff-top-4   setup/func/SS | 0.001778 ns (at least 0), u_reset_sync.reset$_DFF_P_/QN to
                       g_fail_log[0].u_fail_log.up_data_q[45]$_DFF_P_/D

  top-015 flat    shift ff scan_clk 620.4 ps setup, -26.6 ps hold  FAIL
  closure flat    shift  ff      scan_clk            660.1          0.0          6.1  pass

  signoff-top-3   fail pending/drop/VDD: nothing fails under the pending row top:ir:drop/VDD: remove the row
  signoff-top-4   PASS  ir           2 of 2 items passed

  signoff-top-3   SIGNOFF FAIL top (not signed off): 24 passed; failed: gatesim, ir, electrical; open: sdc, levels
  signoff-top-4   SIGNOFF PASS top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's setup margin fell from +5.9 to +1.8 ps because the later
``scan_clk`` target of 72e4ca6 moved the top's placement after the tree,
which lengthened the reset relays (top-016). The top's placed instances fell
by 799 against signoff-top-3 and its cell area rose by 1.5%; the 275 cells
that the ECO's setup repair resized account for part of the area, and the
count was not traced further.

6. Bench run time
=================

The top bench's eleven runs went from 36.7 to 25.6 us of simulated time,
with every run, check and case kept and two checks added (runs/function.rst,
section 5). Sign-off's own figure of the RTL runs (``rtl_simulation_s``)
was 21.4 s for the top and 2.1 s for the lane in the closure run, on a
machine that ran sign-off's ten jobs beside them.

7. Hand-off
===========

``make handoff HANDOFF_RUN_LANE=lane HANDOFF_RUN_TOP=top`` on the build of
the closure run wrote 14 files for the lane and 13 for the top, and its
check passed both folders. It took 53 s with the top's views to write,
and 20 s once they were written.

::

  pass  pce_lane: 14 files in build/handoff/pce_lane
  pass  pce_top: 13 files in build/handoff/pce_top
  pass  build/handoff/pce_lane: 14 files, each present, not empty and as listed
  pass  build/handoff/pce_top: 13 files, each present, not empty and as listed

The first attempt stopped on the top with ``KeyError: 'port'``, because the
hand-off script read the pin order file's comment block as the table's
header; commit 2190781 skips it. ``make handoff-case`` failed its faulty
view and folder at both levels, as it must.

==================  ===============================  ===============================
File                ``build/handoff/pce_lane``       ``build/handoff/pce_top``
==================  ===============================  ===============================
Database            pce_lane.odb                     pce_top.odb
DEF                 pce_lane.def                     pce_top.def
GDS                 pce_lane.gds                     pce_top.gds (lanes merged,
                                                     SRAMs black boxes)
LEF abstract        pce_lane.lef                     pce_top.lef
Liberty             pce_lane_slow.lib,               pce_top_slow.lib,
                    pce_lane_typical.lib,            pce_top_fast.lib (estimates:
                    pce_lane_fast.lib                SRAMs typical only)
Netlist             pce_lane.v                       pce_top.v
SPEF                pce_lane.spef                    pce_top.spef
SDC                 lane_common.sdc, lane_func.sdc,  top_func.sdc, top_shift.sdc
                    lane_shift.sdc
Pin order           (none)                           top_phy_pins.csv
Skew reports        skew_ss.rpt, skew_ff.rpt         phy_skew_ss.rpt, phy_skew_ff.rpt
Manifest            manifest.txt                     manifest.txt
==================  ===============================  ===============================

One SPEF serves every corner, since the platform's extraction rules hold
one model; the manifest says so.

8. Release run
==============

The release run of commit 2190781, from a fresh clone with an empty
``build/``, ended as the closure run did:

::

  SIGNOFF PASS lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  pass  every lane inside its TX and RX budgets at ss
  pass  every lane inside its TX and RX budgets at ff
  pass  SLVT at most 35 % of the logic cells at every level
  pass  lane and top drops add to at most 3 % on every rail

Every own check of section 2 passed again, with no make error. Every
figure of both sign-off reports equals the closure run's but sign-off's
wall time of the RTL bench runs (``rtl_simulation_s``): 2.07 s for the
lane and 23.9 s for the top, against 2.05 and 21.4 s. The own checks'
output differs only in the equivalence check's time stamps, and
``runs/signoff.csv`` was written with the same figures, so the clone stayed
clean.

``make handoff HANDOFF_RUN_LANE=lane HANDOFF_RUN_TOP=top`` on the release
build took 65 s, the top's two views included, and passed both folders.
Each manifest names commit 2190781 with a clean tree and its sign-off run
with SIGNOFF PASS, and every file that the run read was unchanged. Every
file's checksum equals that of the closure build's hand-off but the two
GDS files, whose records are equal apart from the write dates in their
library and cell headers (compared record by record).

The run took 1 hour 37 minutes: the flows of both levels 8 minutes, the
lane's sign-off 21, the top's 59 and the own checks 9 (from the times of
their last files).

9. CI
=====

``.ci/run`` in a fresh clone of commit edac030, with ``build/`` a link to
an empty folder and HOME an empty folder, took 20 min 32 s and ended
``16 passed, 0 failed``. The longest steps were the top's function checks
(1,225 s, beside the flows), the top's flow (248 s) and its early sign-off
(285 s, beside the top's later stages). The clean-clone run of commit
57582ba, with the function checks in turn and the early runs in the flow's
chain, took about 55 minutes on a loaded machine.
