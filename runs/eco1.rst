.. ============================================================================
.. eco1.rst  ECO 1 on the routed release lane, release 1.1 run
.. ============================================================================

======================================================
eco1: EDC_FAIL_WORDS as a functional ECO (release 1.1)
======================================================

ECO 1 adds the read-only lane register ``EDC_FAIL_WORDS`` (0x16) to the
routed lane of release 1.0, without a new layout of either level. This
record gives the change, what the ECO stage did to the lane, the timing and
PHY figures before and after, the verdicts of the release 1.1 run, the
causes and fixes met on the way, and what is open or was not run.

1. Change
=========

The change is held in ``eco/`` as patches, which ``make eco-src`` applies to
a copy of the release sources (``doc/flow.rst``, section 11). The parts of
the change are given in the following table.

==========================  ===========================================================
Part                        Change
==========================  ===========================================================
``rtl/common/pce_pkg.sv``   ``LREG_EDC_FAIL_WORDS`` = 0x16
``pce_fail_count.sv``       48-bit ``edc_fail_words``, counting ``result_edc_fail``,
                            cleared by reset and ``CLEAR``; the carry is a lookahead
                            over 8-bit segments from the register bits, with the
                            increment joined last
``pce_fail_report.sv``      kept term ``edc_read_term``: the count where a read of
                            0x16 is taken out of reset, else 0; ORed into the
                            response register's input
``pce_lane.sv``             the two connections
``model/pce_model.py``      the register, counted and read (release 1.1)
Lane and top benches        the tests of ``runs/eco1-function.rst``
``eco/lane.joins``          ``u_fail_report.response[i]`` D ORed with
                            ``u_fail_report.edc_read_term[i]``, i = 0 to 47
==========================  ===========================================================

The interface specification gives the register in sections 3.6 to 3.8,
marked as from release 1.1.

2. ECO stage
============

The patched RTL is synthesized with the release settings. Of its 11,399
registers, the 48 counter flops are new and every other one matches a
released register by name. ``scripts/eco_cones.py`` took the fan-in cones of
the new flops and of the 48 join nets: 317 cells (269 gates and the 48
flops), down to 58 released registers (the EDC bits of the compare
register, the configuration decode registers, ``clear`` and the core reset
synchronizer). ``flow/lane/eco1.tcl`` built them into the routed release
lane (``build/lane/final.odb``) and wrote ``reports/eco1_summary.rpt``,
which reads as follows in the release 1.1 run.

::

  cells added                  497
  start cells moved            0
  start cells resized          0
  start cells removed          0
  dead gates swept             0
  inputs on nearer copies      34
  clock leaves joined          17
  chain link                   u_first_fail.first_word\[120\]$_DFF_P_

The 497 cells are the 317 of the cones, the 48 OR gates of the joins and
132 buffers that repair added on the changed nets (6 for slew and load,
125 for setup, 1 for hold). Sign-off's frozen
check counts the same: ``cells_added`` 497, ``cells_moved`` 0,
``cells_removed`` 0, ``cells_resized`` 0, and ``nets_rerouted`` 990
(goals 600, 0 and 50). The nets routed again are every net with a new pin
(the 17 clock leaves, the scan and reset copies, the compare register's EDC
bits, the response registers' inputs) and every net of the new cells.

The new flops take 17 leaves of the ``clk_core`` tree, at most three each,
and form one run of 48 in chain 2, which grows from 1,563 to 1,611 flops
and stays inverted (an even run). ``make scan-sim`` on the ECO lane shifts
and captures all 8 chains and 11,399 flops, and on the top with the ECO
lanes all 68 chains and 99,295 flops. The new cells lie in the middle of
the lane, as ``doc/images/lane_eco1_routed.png`` shows (ECO gates in one
colour, the new flops in another, wires left out). The lane's placed
instances grow from 40,411 to 40,908, its cell area from 7,340.3 to
7,399.1 um2 and its routed utilization from 63.1% to 63.6% (lane_eco1).

3. Timing
=========

The following table gives sign-off's slack of the release 1.0 run and of
the release 1.1 run, in ps, at the worst mode and corner of each.

==========  ========  ====================================  ===================================
Level       Check     Release 1.0 (signoff-lane-7, -top-5)  Release 1.1 (lane_eco1, top_eco1)
==========  ========  ====================================  ===================================
lane        setup     +18.2 (func SS)                       +14.6 (func SS)
lane        hold      +7.2 (shift FF)                       +7.1 (shift FF)
top         setup     +1.8 (func SS)                        +1.8 (func SS)
top         hold      +3.1 (func SS)                        +3.1 (func SS)
==========  ========  ====================================  ===================================

The lane's worst setup path now ends at the new counter. The top is timed
with the ECO lane's views, whose arcs at the lane's pins did not move, so
its slack is the release's.

4. PHY figures
==============

``make eco-compare`` holds every TX and RX figure of the lane skew report
(at the lane's pins) and of the PHY skew report (per lane at the top's PHY
pins), at SS and FF, to within 1 ps of the release build's. The launch and
capture strips and their trees were not touched, and every figure came out
the same to the report's 0.1 ps. The worst lanes are given in the
following table, at SS.

==============================================  ================  ================
Figure                                          Release 1.0       Release 1.1
==============================================  ================  ================
Lane pins: TX data-to-tx_fclk skew              -24.9 to -7.3     -24.9 to -7.3
Lane pins: TX window slack setup / hold         +20.4 / +20.3     +20.4 / +20.3
Lane pins: RX pin-to-flop spread                25.4              25.4
Lane pins: RX capture-flop skew                 5.7               5.7
Top PHY pins: TX skew (lane 5)                  -28.9 to -10.2    -28.9 to -10.2
Top PHY pins: RX pin-to-flop spread (lane 5)    24.4              24.4
Top PHY pins: RX capture skew (lane 0)          5.7               5.7
Top PHY pins: rx_clk insertion (lane 0)         313.0             313.0
Top PHY pins: clk_wd insertion (lane 5)         146.1             146.1
==============================================  ================  ================

The comparison reports are ``build/lane_eco1/reports/compare_ss.rpt`` and
``compare_ff.rpt``, and ``build/top_eco1/reports/compare_ss.rpt`` and
``compare_ff.rpt``. Of the lane's clock figures, ``clk_core`` skew grew from
17.6 to 22.8 ps (at most 60), from the new flops' loads on their leaves.

5. Verdicts
===========

The release 1.1 run was one ``make signoff NUM_THREADS=4 SIGNOFF_JOBS=10
SIGNOFF_ARGS=--record`` in a fresh clone of commit 5260626, with ``build/``
a link to an empty folder, from 22:41 to 00:54 (2 h 13 min). It builds both release
layouts, the ECO lane and the top with it, and runs the four sign-off
configurations and every own check. An earlier run of commit f07872c was
stopped in the ECO lane's sign-off (section 6). The verdicts are given in
the following table.

==================  =================  ===============================================
Configuration       Verdict            Checks
==================  =================  ===============================================
``lane``            SIGNOFF PASS       27 passed; the release 1.0 lane, rebuilt
``top``             SIGNOFF PASS       29 passed; the release 1.0 top, rebuilt
``lane_eco1``       SIGNOFF OPEN       27 passed; open: gatesim (pending, section 7)
``top_eco1``        SIGNOFF FAIL       26 passed; failed: routing (4 shorts on M5);
                                       open: frozen, levels, goals (pending)
==================  =================  ===============================================

``top_eco1`` failed on four shorts on M5 between the top's pin-access
wires near two lanes' north edges and new wires of the ECO lane, which the
lane's abstract now shows as obstructions::

  fail rules/Short/M5: 4 in .../top_eco1/routing/violations.txt:
    inst:u_lane1 and net24963 at 241.260 98.965 um,
    inst:u_lane1 and net25525 at 241.404 98.965 um,
    inst:u_lane6 and net24620 at 932.844 99.126 um and 1 more

The release abstract showed only the release lane's own wires, and the top
had routed pin access in the gaps near the lanes' north edges. The ECO
rerouted a net of the lane through two such gaps (lane coordinates
90.8 to 91.0 um and 94.3 to 95.0 um at y 94.8 to 95.4 um). Commit bbc9d37
blocks the top's M2 to M5 wires over the lanes while the ECO routes
(``scripts/eco_top_wires.py``; the blocks on the lane's own pins, where
the top lands, are left out), removes the blocks and checks the final
lane again. On the rebuilt lane, the two abstract rectangles are gone:
its M2 to M5 obstructions meet the top's wires at 2 places, the release
abstract's own 2 pin landings, against 4 in the run of 5260626.
The fix was judged by partial runs on the rebuilt lane only. Its lane
passes sign-off's frozen (497 cells added, 0 moved, 0 removed, 1,010 nets
routed again), slack (+17.2 ps setup, +7.0 ps hold), electrical, routing
and DRC checks, and every own check but the drop sum, which reads the
sign-off runs of a whole run and was not run. Sign-off's routing check of
``top_eco1`` on it (``--only routing``) finds no short, but two spacing
violations remain between the top's wires and the ECO lane's
obstructions::

  fail rules/Metal_Spacing/M2: inst:u_lane1 and net25769 at 147.699 98.901 um
  fail rules/Metal_Spacing/M5: inst:u_lane0 and net25423 at 85.932 98.974 um

The first lies at lane 1's north-west corner, beside the ``scan_in[0]``
pin, where the ECO's route moved the pin's own wire to clear a block. A
second attempt, with every block grown by the layers' spacing and none
within 0.05 um of a lane pin, left both and a third (corner spacing on
M2), and was not kept. The routing of ``top_eco1`` therefore stays open.

The own checks of the release 1.1 run are given in the following table.

==========================================  ======================================================
Check                                       Release 1.1 run
==========================================  ======================================================
Flow gate                                   lane at finish, top at finish, ECO lane at eco1, top
                                            with the ECO lane at eco1: 0 failures each
Scan simulation                             lane 8 chains, 11,351 flops; top 68 chains, 98,911;
                                            ECO lane 8 chains, 11,399; ECO top 68 chains, 99,295
Four-state reset                            lane 6,287 registers known; top 55,421; ECO lane
                                            6,335; ECO top 55,805; no control output unknown
Equivalence                                 proved at all four builds
Lane skew (SS / FF)                         release and ECO lane pass; ECO ``clk_core`` skew
                                            20.8 ps at SS (17.6 in the release)
Flat timing, func (SS)                      ``clk_core`` +13.4 ps with release lanes, +4.1 ps with
                                            ECO lanes; every clock met at SS and FF
Flat timing, shift                          ``scan_clk`` hold +12.8 ps (SS), +6.1 ps (FF), both
Top report, PHY skew                        pass at both builds
Vt mix                                      ECO lane 7.5% SLVT, block 8.3% (35%)
Static drop sum, VDD / VSS                  1.752% / 1.866% (3%) at both
ECO comparison                              0 figures out of tolerance at SS and FF, lane and top;
                                            PHY pin order equal to ``doc/top_phy_pins.csv``
Top unchanged                               DEF, netlist and parasitics byte-equal: 0 cells
                                            added, 0 moved, 0 nets rerouted
==========================================  ======================================================

``make handoff HANDOFF_RUN_LANE=lane_eco1 HANDOFF_RUN_TOP=top_eco1`` on
that build took 15 s and checked both folders (14 files for the lane, 13
for the top); the manifests name the runs with SIGNOFF OPEN and SIGNOFF
FAIL.

6. Causes and fixes
===================

The following were met while the ECO stage was built, each on a layout
that is not the one signed off.

* A plain 48-bit adder in the patched RTL came out of synthesis as a
  ripple of 23 gate levels: -404 ps setup on the routed lane. The release
  flow had rebuilt the same structure of ``FAIL_WORDS`` in its repair, but
  repair on the routed lane did not rebuild logic (no rebuild rows, also
  with ``-remap``) and reached -124 ps. The RTL now writes the carry as a
  lookahead, and the increment, which arrives last from the compare
  register, joins at the end.
* Repair moved 96 start cells although they were marked dont-touch and
  ``-skip_cell_moves`` was given. Start cells are now locked around every
  repair and legalization, and the stage fails if one has moved.
* The cones, packed edge to edge into the free sites near their anchors,
  left 762 router violations where more nets crossed than tracks. Two free
  sites each side of every new cell closed the route.
* New flops on their nearest leaf were clocked up to 35 ps earlier than
  the compare register that launches their input. Taking the latest leaf
  within 10 um instead put 14 of them on one leaf, whose added load took
  hold below 0 (-1.2 ps) on scan links between start flops on it. Each
  flop now takes the latest leaf within 10 um of the nearest, three at
  most.
* Inputs joined to the nearest buffered copy of a narrow start net ended
  behind hold buffers (+50 ps). Only wide nets (16 loads or more) take a
  copy now.
* The join first left out the reset: sign-off's equivalence check found
  the 48 response registers different from the resynthesized netlist,
  since a read of 0x16 in the cycle that reset rises would load the count.
  The term now holds 0 in reset. The project's equivalence check had run
  11 minutes on that netlist without a verdict and was stopped.
* The new flops were made without the escapes that the database keeps in
  the released registers' bracketed names. Sign-off then found 151 nets
  with partial parasitics and stopped power and static drop on a missing
  net. The names are escaped now.
* With the names read whole, the first release 1.1 run (commit f07872c,
  stopped in the ECO lane's sign-off) found 0.50 ns of slew at SS against
  0.32 ns on the new flops' scan enables, all 48 on one buffered copy of
  ``scan_en``. Each repair of the change now begins with ``repair_design``
  on the same nets, which put 6 buffers on 3 nets. That run also showed the
  release top's mutant check stopping on its reader (section 7).

7. Open and not run
===================

The items that stay open on release 1.1 are the following.

* ``top_eco1:routing``: the four shorts of the release 1.1 run are gone in
  commit bbc9d37, but two spacing violations between the top's wires and
  the ECO lane's remain (section 5), and no whole run has judged it.
* ``lane_eco1:gatesim:final/test=late_clocks``, a defect of release 1.0.
  With ``clk_wd`` not yet running and ``tx_rst_n`` low, ``tx_room`` is
  ``~hold & ~reader_hold & (used <= 4)`` of the TX FIFO's core side, whose
  hold handshake and reader hold come from TX-side flops that have not
  been reset, since no kit flop has an asynchronous clear. A random start
  can therefore raise ``tx_room``, which the lane bench's ``late_clocks``
  run forbids. The four-state RTL run keeps it low only because the
  unknown acknowledge never releases the hold. Sign-off's random start 3
  raises it on the ECO netlist, and on the release 1.0 netlist the same run
  (its built bench, seeds 4 to 160) fails at seeds 23, 28, 38, 60, 85, 140
  and 160, though not at sign-off's seeds 1 to 3. The fix is to hold
  ``room`` low by the core's own view of the TX reset
  (``core_tx_reset``), which changes a register outside ECO 1's scope and
  waits for a decision. The power-up order of the integration guide runs
  every ``clk_wd`` while its reset is low, which rules the case out.
* ``top_eco1:levels`` follows from the lane's open item.
* tool: ``top_eco1:frozen`` and the goals ``cells_added``, ``cells_moved``
  and ``nets_rerouted``. Frozen stops with "frozen.start is the final
  layout itself" on a start of equal content, and the top's layout is the
  release's by design. ``make eco-top-unchanged`` stands in, and its case
  fails a DEF with one component moved.
* Sign-off's mutant check read the top's RTL differently on two runs with
  the same sources (netlists of 10,818,556 and 10,819,134 bytes, wires
  numbered apart), and on one read the bench without mutants answered
  every link request with status 2. That stopped the check in the release
  top of the stopped run of f07872c. In the run of 5260626 the read served
  and the check passed at both top configurations.

Not run: a whole ``make signoff`` of commit bbc9d37; the project's tests
of the patched model (``tests/`` is not in the patched copy); a count past
2^48 in either counter, whose wrap the specification leaves to
``FAIL_WORDS`` and no bench can reach; DRC on other window draws.
