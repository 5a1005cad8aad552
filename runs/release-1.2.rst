.. ============================================================================
.. release-1.2.rst  Repair of five RTL defects by a new layout
.. ============================================================================

==========================================================
release-1.2: five RTL defects mended, both levels laid out
==========================================================

Release 1.2 mends five defects of the RTL that release 1.1 carried (four of
them also in release 1.0), and holds release 1.1's ``EDC_FAIL_WORDS``
register and ``tx_room`` fix in its sources. The repair is one new layout
run of both levels, since two of the mends lie in the top, whose release
layout no ECO stage reaches, and one adds 480 flops to every lane. This
record gives the defects and the tests that show them, the layout runs, the
sign-off miss that the first top layout had and its fix, and the release
run.

1. Defects and tests
====================

Each defect was shown at the top's ports (4b through the lane's internal
timing), and each test was run on the release 1.1 RTL (the sources of
commit 8baf983 with the patches in ``eco/`` applied) and on the mended RTL
of commit dc88a9a, with the same bench. The top bench's four tests form one
sign-off entry, ``+test=loop_drain,read_delay_change,pattern_change,tx_drop``,
and the lane's new test is in ``+test=reset_tx,tx_drop``, since sign-off
takes at most twelve runs a bench. The failing lines are counted in the
simulator and in the Verilator build of sign-off's bench, which agreed.

====  ==============================  ======================  ======================  ===========
Item  Defect and module               Test                    Release 1.1 RTL         Mended RTL
====  ==============================  ======================  ======================  ===========
1     LOOP drain counted from the     top ``loop_drain``      26 CHECK FAIL: passes   pass, passes
      last command, ``pce_ca_gen``                            start 74 cycles after   start 90
                                                              the last READ (86       cycles after
                                                              needed), FAIL_WORDS
                                                              60, STATUS 0x70028
2     READ_DELAY written in a test    top                     64 CHECK FAIL:          pass
      skips or repeats tokens,        ``read_delay_change``   FAIL_WORDS 93 to 95
      ``pce_token_delay``                                     of 100, UNDERRUN when
                                                              lowered, QUEUE_EMPTY
                                                              clear when raised
3     PRBS wrong after a pattern      top ``pattern_change``  224 CHECK FAIL: 30 of   pass
      change, ``pce_pattern_gen``                             30 words fail after
                                                              each change
4a    a start token's flush in a TX   top ``tx_drop``, lane   top 2 CHECK FAIL        pass
      reset sets TX_DROP,             ``tx_drop``             (STATUS 0x70082), lane
      ``pce_tx_fifo``                                         4
4b    write tokens in the first       lane ``tx_drop``        lane 8 CHECK FAIL       pass
      cycles of a TX reset lost                               (tokens from edge 2
      without TX_DROP,                                        not launched, TX_DROP
      ``pce_tx_fifo``                                         clear)
====  ==============================  ======================  ======================  ===========

Each mended module put alone into the release 1.1 RTL made only its own
test pass (top bench: ``pce_ca_gen``, ``pce_token_delay``,
``pce_pattern_gen``, ``pce_tx_fifo``; lane bench: each of the two
``pce_tx_fifo`` mends), so each test catches its own defect. The top entry
also ran with five further phases and seeds on both RTLs, failing every time
before the mends and passing every time after. On the mended RTL every run
of both benches passes (sign-off bench: top 12 runs, 3.85 s of simulator
time for the new entry, 22.7 s in all; lane 12 runs, 1.64 s in all).

A failing line of each, on the release 1.1 RTL:

::

  CHECK FAIL: at 361.490 ns: loop pass 2 started 74 cycles after the last READ, at least 86 expected
  CHECK FAIL: at 394.050 ns: LANE_READ 0/04 reads 0000000000070028, expected 0000000000070000 (bits ffffffffffffffff)

Not covered: the lane bench's ``tx_drop`` checks tokens from the second
core edge after the fall on, because tokens taken at the first edge or
before are lost with the FIFO's reset, which interface section 3.5 allows.
``read_delay_change`` checks that each token meets its own word, not the
delay that a token in flight gets, which interface section 4.8 now states.
A start token's flush that finds the TX FIFO full outside a reset is also
lost without a status bit; no bench fills the FIFO that far, and it was not
tested.

2. Layout runs
==============

The lane and the top were laid out from the mended sources with the
release flow, the lane's outline and pins unchanged (its LEF pin shapes are
equal to release 1.0's).

==========  ========  ===============================================================
Run         Commit    Result
==========  ========  ===============================================================
lane-010    dc88a9a   34,254 synthesized cells (32,725 in release 1.0), routed with
                      0 router markers; flow slack at finish +16.1 ps setup on
                      clk_core, +15.5 on tx_fclk, hold +4.1 ps (scan_clk); 65.7% of
                      the core without fill (63.1% in release 1.0)
top-017     dc88a9a   routed, 0 markers; flow slack at finish +3.1 ps setup, +0.7 ps
                      hold (TX window); flat timing clk_core +3.2 ps at SS
top-018     7f1d033   eco stage with 35 ps RC allowance and SLVT launch buffers (33
                      swapped); flow slack +3.2 / +0.7 ps
==========  ========  ===============================================================

The growth of the lane is the PRBS15 register beside each pin's PRBS31
register in both generators (480 flops) with its feedback logic, and the
48-bit ``EDC_FAIL_WORDS`` counter. The outline was kept, since the lane's
die area goal (12,181 um2) and pins and the top's floorplan rest on it, so
the lane's utilization is 3.7 points over its 62% target.

3. Sign-off before the release run
==================================

The first sign-off of each layout, in the main build (not a clean clone),
gave the following.

* signoff-lane-11 (lane-010): 26 checks passed. Failed: record, which holds
  the recorded figures of release 1.0 and fails on a new layout by design
  (cells 34,254 against 32,725, cell area 7,639.2 against 7,340.3 um2, power
  25.56 against 23.29 mW), and gatesim, whose build of the final netlist's
  bench had not finished after 60 minutes. That run had picked up a
  version of the lane bench that kept Verilator from inlining it; the
  committed bench builds normally (signoff-lane-gatesim-1, below).
* signoff-top-9 (top-017): slack failed, 35 of 36 items. One end missed:

  ::

    slack  max  setup  0  -0.000162  g_fail_log[0].u_fail_log.up_data_q[52]$_DFF_P_/D  u_reset_sync.reset$_DFF_P_/QN

  The flow timed this path at +30.4 ps. Sign-off's maximum-RC extraction
  reads the long reset nets slower (``rebuffer16809`` 92.4 against 71.0 ps,
  ``max_length25780`` 59.7 against 55.4 ps, the AND into the fail log 87.4
  against 78.0 ps), 30.6 ps in all, beyond the 20 ps allowance with which
  the eco stage repaired clk_core. The repair also ended where a further
  step cost more area than it gained, and the worst path into that
  register comes from lane 0's ``up_data``, so the reset path behind it was
  never the repair's worst path. Two more reset relays were at +1.8 ps
  (``u_stop_reduce.stop_relay_q[0]``) and +4.3 ps.

Fix (commit 7f1d033): the eco stage repairs clk_core with 35 ps of RC
allowance, and then swaps to SLVT the buffers and inverters between the
launching register and its first gate with more inputs on each clk_core
path still under the repair's target, up to five paths an endpoint. Those
cells carry the launching register's signal alone, so no other path
slows; hold buffers and paths from the lanes and SRAMs are left out, and the
hold repair follows. A first version that looked at one path an endpoint
(signoff-top-slack-1) swapped 15 cells and left the end at -0.17 ps, since
it never saw the reset path behind the lane's. Sign-off ``--only
parasitics,slack`` on top-018 (signoff-top-slack-2) passed 36 of 36:

=========================  ================================  ===============
Figure                     signoff-top-9                     signoff-top-slack-2
=========================  ================================  ===============
Worst setup, func SS       -0.16 ps (reset to fail log 0)    +5.5 ps (``tl_out_ready``
                                                             to ``u_link_tx.room_q``)
Reset relays               -0.16, +1.8, +4.3 ps              above +5.5 ps
Worst hold, func SS        +0.9 ps (TX window, lane 5)       +0.85 ps (``tx_data_5[19]``)
=========================  ================================  ===============

4. Release run
==============

Each run is one ``make signoff`` in a fresh clone of the commit, with
``build/`` a link to an empty folder, at a pinned thread count:

::

  make signoff NUM_THREADS=4 SIGNOFF_JOBS=10 SIGNOFF_ARGS=--record

=================  ========  ====================  ====================  ===============
Run                Commit    Lane sign-off         Top sign-off          Wall time
=================  ========  ====================  ====================  ===============
first              17e3367   signoff-lane-12       signoff-top-10        07:56 to 09:07
release-1.2        fbe3dd5   signoff-lane-13       signoff-top-11        09:08 to 10:17
=================  ========  ====================  ====================  ===============

The first run ended SIGNOFF PASS at both levels, and every own check passed
but the top's four-state reset simulation:

::

  RESET SIM FAIL top: 512 registers with a reset are unknown, first u_token_delay.stamp_q[15][0]

The 64 8-bit stamps of the token queue have no reset in the RTL, like the
queue's index and address entries, and are read only while ``count_q`` is
above zero, which the reset clears. The check's list of registers without
reset named the old delay line's entries but not the stamps, so it took
them for registers with a reset. Commit fbe3dd5 lists them with their
reason; the same build's reset simulation then passed (59,589 registers
known after reset, 44,002 without reset unknown as allowed, no control
output unknown in 121 samples). Nothing that the layouts read changed, and
the release run rebuilt the same layouts.

The release run ended as follows, and ``make signoff`` exited 0: every own
check passed (flow gate, scan and reset simulations and equivalence at both
levels, lane skew, flat timing, top report, PHY skew, Vt mix, static drop
sum). Every figure of its two report files equals the first run's but the
bench's wall time (top 16.5 s against 17.7 s, lane 1.8 s against 2.1 s).

::

  SIGNOFF PASS lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  RESET SIM PASS top: 59589 registers known after reset, 44002 without reset unknown as allowed, no control output unknown in 121 samples
  pass  lane and top drops add to at most 3 % on every rail

``make handoff HANDOFF_RUN_LANE=lane HANDOFF_RUN_TOP=top`` on the release
build took 37 s and passed both folders (14 and 13 files); each manifest
names commit fbe3dd5, with ``runs/signoff.csv`` (written by ``--record``)
the one dirty path, and its run with SIGNOFF PASS.

A clean clone of fbe3dd5 with an empty HOME ran ``.ci/run`` beside it in
18 min 26 s: 16 passed, 0 failed.

5. Figures against release 1.0
==============================

The following table gives the figures of the release run against release
1.0's (signoff-lane-7 and signoff-top-5).

=========================================  ========================  ========================
Figure                                     Release 1.0               Release 1.2
=========================================  ========================  ========================
Lane synthesized cells / placed            32,725 / 40,411           34,254 / 41,979
Lane cell area / utilization, no fill      7,340.3 um2 / 63.1%       7,639.2 um2 / 65.7%
Lane setup / hold                          +18.2 / +7.2 ps           +15.1 / +4.6 ps
Lane static drop VDD / VSS                 0.54 / 0.58%              0.59 / 0.59%
Lane power, workload, TT                   23.29 mW                  25.56 mW
Top synthesized cells / placed             28,327 / 52,269           29,249 / 53,187
Top own cell area                          7,585.9 um2               7,927.4 um2
Top setup / hold, func SS                  +1.8 / +3.1 ps            +5.5 / +0.85 ps
Top setup / hold, FF                       +17.6 / +6.2 ps           +16.4 / +4.9 ps
Top static drop VDD / VSS                  1.21 / 1.28%              1.30 / 1.44%
Drop sum VDD / VSS                         1.752 / 1.866%            1.883 / 2.027%
Flat timing clk_core setup SS / hold FF    +13.4 / +6.1 ps           +3.0 / +5.0 ps
Flat timing scan_clk hold SS / FF          +12.8 / +6.1 ps           +8.0 / +5.0 ps
TX skew at the top's PHY pins, SS          -28.9 to -10.2 ps         -30.8 to -8.1 ps
RX spread / capture skew, SS               24.4 / 5.7 ps             20.4 / 4.8 ps
rx_clk / clk_wd insertion from die pin     313.0 / 146.1 ps          330.1 / 152.9 ps
SLVT lane / top / block                    7.0 / 13.5 / 7.9%         7.9 / 12.1 / 8.5%
Scan flops, lane / block                   11,351 / 98,911           11,879 / 103,591
Mutants, lane / top (all, control)         96.7, 100 / 96.7, 85%     96.7, 100 / 96.7, 85%
Coverage lines / branches, lane / top      100, 99.4 / 99.5, 97.9%   100, 99.4 / 99.7, 98.1%
Bench simulator time, top / lane           23.9 / 2.1 s              16.5 / 1.8 s
=========================================  ========================  ========================

The top's hold margin is set by the TX window's early side at lane 5's
``tx_data[19]``, where the lane's launch skew sets it; the top cannot mend
it, since its PHY port buffers are kept from repair. Its setup margin moved
from the reset relays to the link's ``tl_out_ready`` input.

6. What was not run
===================

Tests of the reference model against the mended behaviour (its pattern
generator has no pattern change), counts past 2^48, DRC on windows other
than the 36 of the lane and 516 of the top that sign-off draws, and PHY
clock periods other than 1.000 ns.
