.. ============================================================================
.. eco1.rst  ECO 1 on the routed release lane, release 1.1 run
.. ============================================================================

======================================================
eco1: EDC_FAIL_WORDS as a functional ECO (release 1.1)
======================================================

ECO 1 adds the read-only lane register ``EDC_FAIL_WORDS`` (0x16) to the
routed lane of release 1.0, without a new layout of either level, and
carries the fix of a release 1.0 defect of ``tx_room`` that its sign-off
showed. This record gives the change, what the ECO stage did to the lane,
the timing and PHY figures before and after, the verdicts of the release
1.1 run of commit e24b63a, the causes and fixes met on the way, and what
is open or was not run. The release 1.1 run of commit 3b2a2a6, before the
output arcs were held, is kept in ``runs/runs.csv`` (signoff-lane-9,
signoff-top-7, signoff-lane_eco1-2, signoff-top_eco1-2).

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
``pce_tx_fifo.sv``          ``eco/tx_room.patch``: kept term ``room_open``, the
                            inverse of the core's view of the TX reset, ANDed into
                            the ``room`` register's input (section 6)
``pce_lane.sv``             the connections of both
``model/pce_model.py``      the register, counted and read (release 1.1)
Lane and top benches        the tests of ``runs/eco1-function.rst``
``eco/lane.joins``          ``u_fail_report.response[i]`` D ORed with
                            ``u_fail_report.edc_read_term[i]``, i = 0 to 47;
                            ``u_tx_fifo.room`` D ANDed with ``u_tx_fifo.room_open``
==========================  ===========================================================

The interface specification gives the register in sections 3.6 to 3.8,
marked as from release 1.1, and the ``tx_room`` fix in section 3.4.

2. ECO stage
============

The patched RTL is synthesized with the release settings. Of its 11,399
registers, the 48 counter flops are new and every other one matches a
released register by name. ``scripts/eco_cones.py`` took the fan-in cones of
the new flops and of the 49 join nets: 301 cells (253 gates and the 48
flops), down to 59 released registers (the EDC bits of the compare
register, the configuration decode registers, ``clear``, the core reset
synchronizer and the core's TX reset synchronizer). ``flow/lane/eco1.tcl``
built them into the routed release lane (``build/lane/final.odb``) and
wrote ``reports/eco1_summary.rpt``, which reads as follows in the release
1.1 run.

::

  cells added                  502
  start cells moved            0
  start cells resized          0
  start cells removed          0
  dead gates swept             0
  inputs on nearer copies      34
  clock leaves joined          19
  chain link                   u_first_fail.first_word\[120\]$_DFF_P_
  output-arc nets held         1034
  output-arc nets touched      0
  output-arc nets freed        0
  new cells moved off them     5
  blocked tracks               8927, 128 opened again
  output-arc wires changed     0
  start slack ps               setup 13.2 hold 10.9 (SS), setup 24.8 hold 5.4 (FF)
  ECO slack ps                 setup 4.6 hold 11.0 (SS), setup 24.8 hold 5.4 (FF)

The 502 cells are the 301 of the cones, the 48 OR gates and one AND gate
of the joins, and 152 buffers that repair added on the changed nets. The
slack in the summary is the flow's, on its own extraction. Sign-off's
frozen check counts the same: ``cells_added`` 502, ``cells_moved`` 0,
``cells_removed`` 0, ``cells_resized`` 0, and ``nets_rerouted`` 1,471 (goals
600, 0 and 50; ``nets_rerouted`` is no goal of the lane). The nets routed
again are every net with a new pin (the 19 clock leaves, the scan and
reset copies, the compare register's EDC bits, the response registers' and
the ``room`` register's inputs), every net of the new cells, and released
nets that the router moved beside them, more than before (993) since the
held output-arc wires and the blocked tracks beside them leave it less
room. The 1,034 output-arc nets (section 6) are held FIXED while the change
routes and none of their wires changed; 5 new cells whose pins met a held
wire were moved off it. While the change routes, 5,089 rectangles of the
top's wires over the lanes, 742 gaps of the release abstract near the
lane's edges and 8,927 free tracks beside the held wires (128 of them
opened again beside the change's markers) are blocked (``doc/flow.rst``,
section 11); the final check of the lane without the blocks has no marker.

The new flops take 19 leaves of the ``clk_core`` tree, at most three each,
and form one run of 48 in chain 3 (8L+3 at the top), which grows from
1,562 to 1,610 flops and stays not inverted (an even run). ``make
scan-sim`` on the ECO lane shifts and captures all 8 chains and 11,399
flops, and on the top with the ECO lanes all 68 chains and 99,295 flops.
The new cells lie in the middle of the lane, as
``doc/images/lane_eco1_routed.png`` shows (ECO gates in one colour, the new
flops in another, wires left out). The lane's placed instances grow from
40,411 to 40,913, its cell area from 7,340.3 to 7,401.9 um2 and its routed
utilization from 63.1% to 63.6% (lane_eco1).

3. Timing
=========

The following table gives sign-off's slack of the release 1.0 run and of
the release 1.1 run, in ps, at the worst mode and corner of each.

==========  ========  ====================================  ===================================
Level       Check     Release 1.0 (signoff-lane-7, -top-5)  Release 1.1 (lane_eco1, top_eco1)
==========  ========  ====================================  ===================================
lane        setup     +18.2 (func SS)                       +17.7 (func SS)
lane        hold      +7.2 (shift FF)                       +7.3 (shift FF)
top         setup     +1.8 (func SS)                        +1.8 (func SS)
top         hold      +3.1 (func SS)                        +3.1 (func SS)
==========  ========  ====================================  ===================================

The lane's worst setup path ends at a response register's input, behind
the join's OR. The top is timed with the ECO lane's views. Its worst setup
path is the release's again (the core reset synchronizer to fail log 0's
``up_data_q[45]``, +1.78 ps); in the release 1.1 run of 3b2a2a6 it had
been lane 5's ``up_data[8]`` to its fail log's input register, +0.07 ps,
since that ECO lane's clock-to-output arc of ``up_data[8]`` at SS was
10.5 ps later than the release lane's. The ECO still moves the lane's
output arcs, by up to 4.59 ps at SS (section 7).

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
17.6 to 20.0 ps at SS (at most 60), and its latest insertion from 202.7 to
205.3 ps (at most 250), from the new flops' loads on their leaves. These
figures are not PHY figures and are not held by the comparison.

5. Verdicts
===========

The release 1.1 run was one ``make signoff NUM_THREADS=4 SIGNOFF_JOBS=10
SIGNOFF_ARGS=--record`` in a fresh clone of commit e24b63a, with ``build/``
a link to an empty folder, from 18:09 to 20:36 (2 h 27 min). It builds both
release layouts, the ECO lane and the top with it, and runs the four
sign-off configurations and every own check. The make target fails, on
``make eco-arcs`` alone (section 7). The verdicts are given in the
following table.

==================  =================  ===============================================
Configuration       Verdict            Checks
==================  =================  ===============================================
``lane``            SIGNOFF PASS       27 passed; the release 1.0 lane, rebuilt
``top``             SIGNOFF PASS       29 passed; the release 1.0 top, rebuilt
``lane_eco1``       SIGNOFF PASS       28 passed; frozen 7 of 7, goals 5 of 5
``top_eco1``        SIGNOFF OPEN       28 passed; open: frozen, goals (pending,
                                       ``tool:`` rows, section 7)
==================  =================  ===============================================

``top_eco1`` passes routing (5 of 5, 1,411 s), DRC, LVS, levels, slack,
the bench (31 of 31), gate-level runs (22 of 22) and mutants (96.7% and
85%, the same survivors as release 1.0). Its goals ``cells_added``,
``cells_moved`` and ``nets_rerouted`` take their figures from frozen and
stay open with it. Sign-off excerpts::

  SIGNOFF PASS lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS lane_eco1: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
  OPEN  frozen       0 of 1 items passed, 16 s
          error run: frozen.start is the final layout itself [open: tool: ...]
  PASS  routing      5 of 5 items passed, 1411 s
  PASS  levels       1 of 1 items passed, 0 s
  OPEN  goals        3 of 6 items passed, 0 s
  SIGNOFF OPEN top_eco1 (not signed off): 28 passed; open: frozen, goals; not applicable: antenna, rebuilt, faults, record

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
                                            20.0 / 16.4 ps (17.6 / 14.4 in the release)
Flat timing, func (SS)                      ``clk_core`` +13.4 ps with release lanes, +4.6 ps with
                                            ECO lanes; every clock met at SS and FF
Flat timing, shift                          ``scan_clk`` hold +12.8 / +12.9 ps (SS), +6.1 ps (FF)
Top report, PHY skew                        pass at both builds
Vt mix                                      ECO lane 7.1% SLVT (release 6.8%), every level at
                                            most 35%
Static drop sum, VDD / VSS                  1.752% / 1.866% (3%) at both
ECO comparison                              0 figures out of tolerance at SS and FF, lane and top
                                            (largest change 0.1 ps); PHY pin order equal to
                                            ``doc/top_phy_pins.csv``
Top unchanged                               DEF, netlist and parasitics byte-equal: 0 cells
                                            added, 0 moved, 0 nets rerouted
Output arcs (``eco-arcs``)                  FAIL: largest change 4.59 ps slow, 3.06 typical,
                                            1.91 fast against 1 ps (section 7)
==========================================  ======================================================

``make handoff HANDOFF_RUN_LANE=lane_eco1 HANDOFF_RUN_TOP=top_eco1`` on
that build took 18 s and checked both folders (14 files for the lane, 13
for the top); the manifests name ``lane_eco1`` with SIGNOFF PASS and
``top_eco1`` with SIGNOFF OPEN, and commit e24b63a with the tree dirty in
one path, ``runs/signoff.csv``, which the run's ``--record`` had written.

6. Causes and fixes
===================

The following were met while the ECO stage was built, each on a layout
that is not the one of the run of section 5.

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
* The release 1.1 run of commit 5260626 (22:41 to 00:54, 2 h 13 min)
  ended SIGNOFF PASS at ``lane`` and ``top``, SIGNOFF OPEN at
  ``lane_eco1`` (27 passed; sign-off's gate-level ``late_clocks`` run at
  random start 3, the ``tx_room`` defect below) and SIGNOFF FAIL at
  ``top_eco1`` (26 passed; routing: four shorts on M5), with 497 cells
  added, 0 moved, 0 removed and 990 nets routed again. Its figures are in
  ``runs/runs.csv`` (signoff-lane-8, signoff-top-6, signoff-lane_eco1-1,
  signoff-top_eco1-1). That record put the new flops in chain 2 with
  1,611 flops; its chain report, like this run's, has them in chain 3
  with 1,610.
* The four shorts lay between the top's pin-access wires near two lanes'
  north edges and M5 wires of a net that the ECO routed through the gaps
  that the release abstract left there::

    fail rules/Short/M5: 4 in .../top_eco1/routing/violations.txt:
      inst:u_lane1 and net24963 at 241.260 98.965 um,
      inst:u_lane1 and net25525 at 241.404 98.965 um,
      inst:u_lane6 and net24620 at 932.844 99.126 um and 1 more

  Commit bbc9d37 blocked the top's M2 to M5 wires over the lanes while the
  ECO routes. Sign-off's routing check of ``top_eco1`` on it then found
  two spacing violations instead (M2 at lane 1's north-west corner, M5 at
  lane 0's north edge)::

    fail rules/Metal_Spacing/M2: inst:u_lane1 and net25769 at 147.699 98.901 um
    fail rules/Metal_Spacing/M5: inst:u_lane0 and net25423 at 85.932 98.974 um

  Both lay against obstruction rectangles of the ECO abstract that had
  grown over a release gap: the abstract writer merges lane shapes closer
  than its growth distance, and a lane wire that the router had added or
  moved near the gap (the ``scan_in[0]`` pin wire at lane 1, a
  ``bc_data[156]`` wire at lane 0) closed it, though each kept 0.1 um or
  more from the top's wire. The M5 case also met the wide-shape spacing of
  the M5 table (0.072 um beside a shape over 0.024 um wide), and the block
  script had taken a DEF patch for a via. Commit 3b2a2a6 blocks the gaps of
  the release abstract near the edges and takes vias and patches as they
  are (``doc/flow.rst``, section 11). Three other forms were tried and not
  kept. An abstract written with a growth factor of 4 cleared both places
  but gave an end-of-line keep-out at lane 0 against a pin wire that the
  ECO had not touched, so the release writer's setting stays. Gaps shrunk
  by the minimum spacing on M4 and M5 left 18 router violations, from the
  wide-shape spacing of released wires beside the blocks. Gaps cut at the
  outline let a wire close a gap at the lane's north edge, beside a top
  wire just outside it. The three were judged by an uncommitted script
  that compares the top's wires with the abstract's obstructions on M2 to
  M5 by the layers' minimum and wide-shape spacing; on the two abstracts
  of the earlier runs it found what sign-off had found (none, and the two
  places above), and on this commit's abstract it finds none.
* The defect of release 1.0 that the run of 5260626 showed: with
  ``clk_wd`` not yet running and ``tx_rst_n`` low, ``tx_room`` was
  ``~hold & ~reader_hold & (used <= 4)`` of the TX FIFO's core side, whose
  hold handshake and reader hold come from TX-side flops that had not been
  reset, since no kit flop has an asynchronous clear. A random start could
  therefore raise ``tx_room``, which interface section 3.4 and the lane
  bench's ``late_clocks`` run forbid. The release 1.0 netlist failed that
  gate-level run at 7 of 140 further random starts (23, 28, 38, 60, 85, 140
  and 160), the ECO netlist of 5260626 at sign-off's start 3. The
  four-state RTL run kept it low only because the unknown acknowledge never
  released the hold. Commit a090790 makes the fix part of release 1.1
  (``eco/tx_room.patch``): ``room`` also takes ``room_open``, the inverse
  of ``core_tx_reset``, the core's own synchronized view of ``tx_rst_n``,
  joined with an AND at the released register's input. No port, pin or
  software register changes, and ``tx_room`` still rises within 16 core
  cycles of the reset's end (interface section 3.4, table), since
  ``core_tx_reset`` falls before the reader hold does. Sign-off's
  gate-level runs of ``lane_eco1`` pass in the run of section 5, and its
  built bench, run again by hand on the same netlist, passed
  ``late_clocks`` at all 200 random starts 1 to 200.

* The output arcs. ``make eco-arcs`` found the ECO lane of 3b2a2a6's
  scripts moving the lane's output arcs by up to 12.34 ps at SS (run
  lane_eco1-arcs-1). Its path reports against the release lane's, in the
  views' own setting, and the scratch builds of ``runs/runs.csv``
  (lane_eco1-hold-2 to -7) gave four causes, each fixed in commit e24b63a
  (``doc/flow.rst``, section 11):

  - new flops on the leaves that clock output registers: those leaves are
    left out of the clock joins;
  - released output wires moved by the router beside its changes: the
    1,034 output-arc nets (939 data from the output ports back to 409
    registers, 95 on those registers' clock paths) are written again as
    FIXED wires for each route and given back as ROUTED after it. Marking
    them special had not held them (lane_eco1-hold-1);
  - new wires beside the held wires: the ``clk_core`` trunk kept its
    shapes but gained their coupling (``clknet_2_2__f`` 11.5 to 15.2 fF),
    and every output register's clock came 5.7 ps later at SS (hold-2).
    With the free tracks beside the held clock wires blocked, that part
    fell to 1.3 ps (hold-3), and with those beside the data wires' runs of
    3 um or more too, to 0.3 to 0.7 ps (hold-5). Blocks beside every data
    run left 270 router markers (hold-4), so the short runs by the pins
    stay open, and blocks within 1 um of a change's marker open again;
  - two held nets given back to the router where a new flop's pins met
    them put 6.5 ps on ``up_data[7]`` and ``up_data[8]`` (hold-3): the new
    cells in such a marker are now moved off it instead (5 cells, no held
    net freed).

  The largest change at SS fell from 12.34 to 4.59 ps (run
  lane_eco1-arcs-2), and the ECO's setup slack at SS rose from +3.1 to
  +4.6 ps. Two further forms were tried and not kept: every other start
  wire held FIXED as well (hold-6: the same 4.59 ps, setup +2.6 ps), and
  the tracks over and under the held wires blocked too (hold-7: 5.40 ps,
  setup -9.4 ps). The rest is open (section 7).

7. Open and not run
===================

The items that stay open on release 1.1 are the following.

* The ECO still moves the lane's output arcs, against the ECO's rule that
  no timing of ``stop_fail`` or ``up_*`` changes, though by less since
  commit e24b63a (section 6). ``make eco-arcs`` reads every timing group
  of the lane's pins in the ECO and release views, reads the ECO table at
  the release table's points, and holds ``stop_fail``, ``up_*`` and the
  PHY pins to 1 ps. On the ECO lane of e24b63a (502 cells added, 0 moved,
  0 held wires changed; run lane_eco1-arcs-2) it fails::

    slow:    FAIL  712 deciding pins, largest change 4.59 ps, 26 failures
    typical: FAIL  712 deciding pins, largest change 3.06 ps, 12 failures
    fast:    FAIL  712 deciding pins, largest change 1.91 ps, 8 failures

  At the slow view 46 ``up_data`` pins move by more than 1 ps (the most
  ``up_data[27]``, 4.59 ps, and ``up_data[18]``, 3.91 ps), ``stop_fail``
  by 2.41 ps, ``up_kind`` by 1.23 ps and ``up_valid`` by 1.21 ps; every
  PHY pin stays within 0.27 ps (before: 12.34, 5.20 and 0.52 ps). Of the
  path delay to a port, the register's clock now takes 0.3 to 0.7 ps and
  the data path the rest. The held data nets keep their shapes and their
  resistance, but their extracted capacitance grows: ``up_data[61]``'s
  output net (``net4385``, 936.5 ohm in both) goes from 5.796 to
  6.156 fF, its ground and coupling parts each by 6 to 7%, with no new
  coupling partner, and 31 new M3 and 22 new M4 shapes lie within 0.2 um
  of its M2 run. The extraction takes the new wires that cross over and
  run above a held wire into its capacitance; blocking the tracks over
  and under the held wires made it worse (section 6). ``make eco-arcs``
  therefore still fails in ``make eco-checks`` and so in ``make signoff``,
  as a listed miss. Not tried: moving the new cells away from the output
  paths' wires, which the join at the response registers, beside the
  output registers, makes hard.
* tool: ``top_eco1:frozen`` and the goals ``cells_added``, ``cells_moved``
  and ``nets_rerouted``. Frozen stops with "frozen.start is the final
  layout itself" on a start of equal content, and the top's layout is the
  release's by design. Tried again with sign-off 1.6d on 2026-12-22, also
  in the release 1.1 run of e24b63a: the same stop. ``make eco-top-unchanged`` stands in, and its case fails a DEF
  with one component moved.
* Sign-off's mutant check read the top's RTL differently on two runs with
  the same sources (netlists of 10,818,556 and 10,819,134 bytes, wires
  numbered apart), and on one read the bench without mutants answered
  every link request with status 2. That stopped the check in the release
  top of the stopped run of f07872c. In the runs of 5260626 and 3b2a2a6 the
  read served and the check passed at both top configurations.
* The ``tx_room`` fix is seen only at gate level with random starts: the
  four-state RTL benches keep ``tx_room`` low in a TX reset without
  ``clk_wd`` with or without it, so a mutant that drops ``room_open`` would
  survive the RTL benches. No mutant of sign-off's draws fell on it.

Not run: the project's tests of the patched model (``tests/`` is not in the
patched copy); a count past 2^48 in either counter, whose wrap the
specification leaves to ``FAIL_WORDS`` and no bench can reach; DRC on other
window draws; the gate-level ``late_clocks`` run at random starts beyond
200.
