# Kiwano-PCE

Kiwano-PCE is the GDDR6 pattern-generation and read-compare engine of a
memory-tester ASIC. It drives eight x16 channels (16 DQ, 2 DBI and 2 EDC pins
each) at 16 Gb/s per pin, generates their commands, addresses and write data,
and compares every 320-bit read word against walking-one, checkerboard,
alternating, PRBS15, PRBS31 or broadcast vector patterns, with DBI, an EDC CRC
recheck, per-pin fail counters, a sticky fail map, first-fail capture and stop
on first fail. It is built in ASAP7 at 1.35 GHz (SS, 0.63 V, 100 C) as two
levels: the lane partition `pce_lane`, hardened once and placed eight times,
and the top `pce_top` with its 14 SRAMs.

![Routed top: the eight lanes along the south edge, the SRAMs and the top's logic above them](doc/images/top_routed_small.png)

The routed top, drawn from the layout of release 1.4
(`doc/images/top_routed.png` at 2400 pixels, `doc/images/lane_routed.png`
for the lane).

## Status

**Release 1.4 is the signed-off release.** It mends the TX FIFO's flow
control, which let write words overfill the FIFO at small `WRITE_LEAD` once
its pointer crossings took time, and lays out both levels again on release
1.3's outlines (section Release 1.4). One `make signoff` from a clean clone
of commit dab86c5, with `build/` empty, ends **SIGNOFF PASS** at `lane` and
at `top`, and every one of the project's own checks passes. Commits after
dab86c5 change documents, run records, pictures, `tools/README.rst` and
this README only.

Releases 1.3 (commit 43c8b1e), 1.2 (fbe3dd5), 1.0 (2190781) and 1.1 (its
ECO, run at commit 8baf983) are superseded; their records are
`runs/release-1.3.rst`, `runs/release-1.2.rst`, `runs/release-1.0.rst` and
`runs/eco1.rst`.

The table gives the targets against the measured results of release 1.4.
Every figure comes from the run of commit dab86c5: the sign-off runs
signoff-lane-16 and signoff-top-14 and the own checks of the same
`make signoff` (lane skew report, flat timing, top report, PHY skew, Vt
mix, static drop sum), except the WRITE rate, which comes from the runs
named in its row. Figures that rest on the SRAMs' typical-only models are
estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lane verdict | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed, 7 not applicable | signoff-lane-16 |
| Top verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, 5 not applicable | signoff-top-14 |
| Lane placed instances | about 34,000 | 42,251 placed, 34,498 synthesized cells | signoff-lane-16 |
| Lane outline | at most 13,100 um2 | 131.76 x 99.09 um (13,056.1 um2), core 129.6 x 96.93 um (12,562.1 um2) | signoff-lane-16 |
| Lane utilization, routed cells over core | at most 62% | 60.75% (7,631.1 um2 of cells without fill); 61.1% with taps in the lane skew report | signoff-lane-16 (goals), lane skew report |
| Lane setup / hold, every mode and corner | 0 ps | +8.2 ps (func SS, TX FIFO entry to launch register `tx_data[116]`) / +4.2 ps (shift FF, TX FIFO to launch register) | signoff-lane-16 |
| TX window setup / hold at the lane pins, with derates (SS) | 0 ps | +19.1 / +18.7 ps | lane skew report |
| TX data-to-tx_fclk skew at the lane pins (SS) | within +-60 ps | -24.8 to -8.6 ps | lane skew report |
| clk_wd insertion at TX launch flops / along the strip | 130 / 10 ps | 122.9 / 3.4 ps | lane skew report |
| rx_clk insertion at capture flops (lane) | 260 to 380 ps | 307.1 ps mean, 309.4 latest | lane skew report |
| RX capture-flop skew / pin-to-flop spread (lane) | 60 / under 60 ps | 5.1 / 44.7 ps | lane skew report |
| clk_core in the lane: insertion / skew | 250 / 60 ps | 205.6 / 13.6 ps | lane skew report |
| Gray pointer bit spread | 500 ps | 54.0 ps (RX write pointer) | lane skew report |
| Lane static drop, VDD / VSS | 1% | 0.70% / 0.71% | signoff-lane-16 |
| Lane M6 tracks left to the top | a third, 516 of 1,548 | 516 | floorplan check |
| Top own placed instances | about 30,000 | 51,541 placed, including 5,280 PHY port buffers, the clock trees and repair; 29,446 synthesized cells | signoff-top-14 |
| Top outline / own cell area | at most 270,000 um2 | 1,150 x 230 um (264,500 um2), 7,782.9 um2 without fill, decap and taps | signoff-top-14 |
| Top setup / hold, every mode and corner | 0 ps | +9.0 ps (func SS, TX window late side at `tx_data_3[210]`) / +2.6 ps (func SS, TX window early side at `tx_data_5[165]`); +18.2 / +6.1 ps at FF | signoff-top-14 |
| clk_core insertion at lane registers / skew block-wide (SS) | 640 / 120 ps | 568.6 / 53.8 ps | top report |
| Channels between lanes | 12 um | 11.664 um | top report |
| Per lane at the top's PHY pins, SS: TX data-to-tx_fclk skew | within +-60 ps | -28.8 to -11.3 ps over the eight lanes | PHY skew report |
| Per lane, SS: RX pin-to-flop spread / capture-flop skew | under 60 / 60 ps | 40.1 ps at most / 5.1 ps (every lane) | PHY skew report |
| Per lane, SS: rx_clk / clk_wd insertion from the die pin | 380 ps | 341.5 ps / 150.3 ps | PHY skew report |
| Top static drop, VDD / VSS | 2% | 1.30% / 1.20% (estimate: SRAM power as stated) | signoff-top-14 |
| Static drop, lane and top added, VDD / VSS | 3% | 1.995% / 1.912% | ir-drop sum of signoff-lane-16 and signoff-top-14 |
| SLVT share: lane / top's own cells / whole block | 35% | 9.6% / 13.4% / 10.1% | Vt mix |
| Flat timing, top with eight lanes, func | 0 ps | every clock met at SS and FF; clk_core +19.4 ps setup (SS), +6.0 ps hold (FF) | flat timing |
| Flat timing, shift | 0 ps | scan_clk hold +8.1 ps (SS), +4.3 ps (FF) | flat timing |
| Equivalence, final netlist to RTL | proof | proved at both levels (lanes and SRAMs compared at their pins at the top) | signoff-lane-16, signoff-top-14, make equivalence |
| Scan chains shift and capture / reset in four states | all | lane 8 chains, 11,879 scan flops; top 68 chains, 103,597; every control output known after reset | scan-sim, reset-sim |
| Words compared per lane per 1000 rx_clk cycles | at least 1000 | 1000 | signoff-lane-16, signoff-top-14 |
| Stop on first fail | 7 core cycles | 7, an upper bound that counts the RX FIFO crossing | signoff-top-14 (goals) |
| Bench run time, all runs of one bench | under 40 s | top 16.9 s, lane 2.0 s (the simulator's wall time, with sign-off's ten jobs beside it) | signoff-top-14, signoff-lane-16 |
| Mutants caught, all / control | 85% / 70% | lane 96.7% / 100%, top 96.7% / 85% | signoff-lane-16, signoff-top-14 |
| Coverage, lines / branches | 90% / 90% | lane 100% / 99.4%, top 99.7% / 98.3% | signoff-lane-16, signoff-top-14 |
| No write word lost, TX FIFO pointer crossings up to 500 ps (interface section 3.5) | none lost at any `WRITE_LEAD` | bound derived (specification section 3.4): a push finds at most 7 of 8 entries in use; simulated at `WRITE_LEAD` 0 to 3 with 0, 431 / 204 and 500 / 500 ps: no word lost, at most 6 entries in use | write-cross-1 |
| Sustained WRITE rate, ca_ready in every slot, eight lanes (interface section 4.3) | rows of interface 4.3: at least 530 at WRITE_LEAD 0 and 4 (702 / 648 before release 1.4, not kept); 490 to 515 at 16; 156 to 159 at 63 | lowest 647.6 / 644.9 / 514.3 / 158.8 without crossing delays (1,000 draws), 543.9 / 542.8 / 509.2 / 158.8 at 500 / 500 ps (200 draws); 575.2 to 582.9 at the routed lane's delays (write_cross, 32 draws) | write-rate-2, write-rate-500-1, write-cross-1 |
| Power, workload, TT | none given | lane 25.67 mW; top 347.0 mW with the lanes and SRAMs in it (estimate: SRAM power as stated) | signoff-lane-16, signoff-top-14 |

The run table is `runs/runs.csv`, and `runs/signoff.csv` holds the figures
that `signoff run --record` wrote in the release run. `runs/write-rate.rst`
(sections 5 to 7) records the TX FIFO defect, its repair and the runs
behind the two WRITE rows, and `runs/release-1.3.rst` the outline's
derivation and the layouts of release 1.3. `doc/top_phy_pins.csv` is the
PHY pin order that `make top-report` writes from the routed top, and
`doc/integration.rst` is the integration guide.

## Release 1.4

Release 1.4 mends one defect: at `WRITE_LEAD` 0 to 3 write tokens
overfilled the TX FIFO once its pointer crossings took the routed lane's
delays (431 ps to `clk_wd`, 204 ps back at SS) or the constraints' 500 ps,
and the lane dropped their words. `tx_room` had counted only the entries in
use, while about seven more tokens were on their way when it fell.

| Item | Release 1.4 |
|---|---|
| RTL (commit 6dcc118) | `pce_tx_fifo`: `tx_room` is high while the words that the lane knows of (entries in use as its writer sees them, the word at push, the token one cycle before it) are at most four. `pce_ca_gen`: a write token, and the start token of a test with writes, is granted only while `room_ok` is high and at most three such tokens were granted in the six cycles before. `pce_pkg` holds the three numbers. No port, register or constraint changes. |
| Bound | a push finds at most seven of the eight entries in use, for any crossing delay, `clk_wd` phase or period and PHY slot phase (specification section 3.4) |
| Tests (6dcc118, dab86c5) | top bench run write_cross (OP 2 at `WRITE_LEAD` 0 to 3, `ca_ready` in every slot); `tb/pce_tb_cross.sv` delays the pointer crossings, `tb/pce_tb_room.sv` checks that every token is each lane's push_next four cycles after its grant; `make write-cross` with its case, and `make write-rate RATE_CROSS=500_500`; all in CI. The RTL of release 1.3 fails write_cross at 500 / 500 and 431 / 204 ps in every draw tried (write-cross-old-1). |
| Cost | WRITE rate at `WRITE_LEAD` 0 to 13 lower: rows for 0 and 4 now at least 530, were 702 and 648 (interface section 4.3); the lane bench's TX throughput figure 699 words per 1,000 cycles, was 755 |
| Layout | both levels laid out again from release 1.3's outlines, floorplans and pin positions (`doc/top_phy_pins.csv` unchanged) |
| Run | `make signoff NUM_THREADS=4 SIGNOFF_JOBS=10 SIGNOFF_ARGS=--record` in a clean clone of dab86c5, `build/` empty, 22:26 to 23:40; every step passed (its exit status was not captured) |
| Lane | SIGNOFF PASS (signoff-lane-16); not applicable: frozen, macros, antenna, rebuilt, levels, faults, record |
| Top | SIGNOFF PASS (signoff-top-14); not applicable: frozen, antenna, rebuilt, faults, record |
| Own checks | flow gate, scan flush, four-state reset, equivalence (both levels), lane skew, flat timing, top report, PHY skew, Vt mix, static drop sum: all pass |
| Hand-off | `make handoff HANDOFF_RUN_LANE=lane HANDOFF_RUN_TOP=top HANDOFF_RELEASE=1.4` after `make signoff`: 50 s, both folders checked (14 and 13 files with their manifests), each manifest naming commit dab86c5 and its run with SIGNOFF PASS, with one path dirty (`runs/signoff.csv`, written by `--record`) |

Against release 1.3 (signoff-lane-15, signoff-top-13), the new layout
moves: lane setup +19.3 to +8.2 ps and hold +3.1 to +4.2 ps; top setup
+8.9 to +9.0 ps and hold +2.8 to +2.6 ps; flat timing clk_core setup +13.0
to +19.4 ps; clk_core insertion at the lane registers 633.9 to 568.6 ps;
lane utilization 61.37 to 60.75%; top synthesized cells 30,084 to 29,446;
static drop sum 1.960 / 2.098 to 1.995 / 1.912%.

A chip that took release 1.3 takes every view of both levels again (new
netlists, placement and routing), while the outlines, the lane's pins, the
top's port positions and its supply straps are unchanged. The list of what
was not run or is an estimate, under Release 1.3, holds for release 1.4 as
well (DRC again ran on 36 of the lane's 140 windows and 529 of the top's
2,645). `runs/release-1.4.rst` records the run with excerpts of the
sign-off reports.


## Release 1.3

Release 1.4 keeps release 1.3's outlines and floorplans, described here.
Release 1.3 was a new layout of both levels from release 1.2's RTL, on a
lane outline that meets the 62% utilization target. Release 1.2's RTL adds
1,529 synthesized cells to the lane (a PRBS15 register beside each pin's
PRBS31 register in both pattern generators, and the `EDC_FAIL_WORDS`
counter), and on the frozen RTL's outline of 127.44 by 95.58 um its routed
cells filled 65.3% of the core (signoff-lane-13). The locked limits now set
the lane's die area at most 13,100 um2 with a sign-off goal of at most 62%
utilization (routed cells over core), and the top's die area at most
270,000 um2.

| Item | Release 1.3 |
|---|---|
| Lane outline | 131.76 x 99.09 um, sized from release 1.2's routed cells (7,639 um2) at 62% with about 2% of cell area to spare (set in `flow/lane/config.tcl`, derived in specification section 5.1) |
| Floorplan check | the band of a placed lane's utilization ends at 62% (`flow/lane/targets.tcl`), and the lane skew report's at 62% too |
| Top | lane pitch 143.424 um, channels 11.664 um, die 1,150 x 230 um; a 29th column of VDD straps and bump points at x = 1,130 um |
| Lane flow budget | `phy_dly` and `phy_vref` repaired to 400 ps in the flow, 100 ps tighter than sign-off's 300 ps, since the first top on the new lane missed flat timing by 1.4 ps on lane 0's `phy_dly[4]` (top-019) |
| Commit | 2f8f297 (first run, signoff-lane-14 and signoff-top-12); 43c8b1e (run again with the top bench's clock fixed) |
| Run | `make signoff NUM_THREADS=4 SIGNOFF_JOBS=10 SIGNOFF_ARGS=--record` in a clean clone, `build/` empty; at 2f8f297 16:01 to 17:08, at 43c8b1e 19:51 to 21:19; the target exits 0 both times, and the second run repeats every layout figure of the first |
| Lane | SIGNOFF PASS (signoff-lane-15); not applicable: frozen, macros, antenna, rebuilt, levels, faults, record |
| Top | SIGNOFF PASS (signoff-top-13); not applicable: frozen, antenna, rebuilt, faults, record |
| Own checks | flow gate, scan flush, four-state reset, equivalence (both levels), lane skew, flat timing, top report, PHY skew, Vt mix, static drop sum: all pass |
| Hand-off | `make handoff HANDOFF_RUN_LANE=lane HANDOFF_RUN_TOP=top HANDOFF_RELEASE=1.3` after `make signoff`: 39 s, both folders checked (14 and 13 files with their manifests), each manifest naming its commit and run with SIGNOFF PASS; at 43c8b1e 51 s, with one path dirty (`runs/signoff.csv`, written by `--record`) |

`make handoff` writes one folder per level under
`build/handoff/release-N/` (N from `HANDOFF_RELEASE`), each with a
`manifest.txt` that names the commit, the sign-off run with its verdict,
and a SHA-256 checksum of every file. Nothing in them is committed. A chip
that took a release before 1.3 takes every view of both levels again, and
moves its PHY and CA slices and its bumps: since release 1.3 the lane's
outline and the position of every lane pin, the top's outline, its port
positions (`doc/top_phy_pins.csv`) and its VDD straps are new.

| File | `pce_lane` | `pce_top` |
|---|---|---|
| Routed database, DEF | pce_lane.odb, pce_lane.def | pce_top.odb, pce_top.def |
| GDS | pce_lane.gds | pce_top.gds, with the lanes' and the cells' layouts merged (SRAMs are black boxes) |
| LEF abstract | pce_lane.lef (northern third of M6 open) | pce_top.lef (M1 to M7 blocked, M8 only by the supply straps, M9 open but for the pins) |
| Liberty | pce_lane_slow.lib, pce_lane_typical.lib, pce_lane_fast.lib | pce_top_slow.lib, pce_top_fast.lib (estimates: SRAMs typical only) |
| Netlist, SPEF | pce_lane.v, pce_lane.spef | pce_top.v, pce_top.spef |
| SDC per mode | lane_common.sdc, lane_func.sdc, lane_shift.sdc | top_func.sdc, top_shift.sdc |
| Pin order | - | top_phy_pins.csv |
| Skew reports | skew_ss.rpt, skew_ff.rpt (at the lane's pins) | phy_skew_ss.rpt, phy_skew_ff.rpt (per lane at the top's PHY pins) |

What was not run or is an estimate:

- The SRAMs have typical-only Liberty, used at every corner with a 10%
  derate, a stated power and no layout. Every path, power and drop figure
  that touches them is an estimate, and the GDS holds them as black boxes.
- One set of RC rules serves the slow and the fast corner, so one SPEF
  serves both.
- The kit has no LVS deck: LVS traced the metal to the cells' pins and
  extracted no device. DRC ran on 36 of the lane's 140 windows and 529
  of the top's 2,645.
- Static drop is static, with ideal supplies at the bump points of the top
  and at the lane's M6 pin shapes; glitch power is left out.
- Equivalence and sign-off's netlist comparison hold `scan_en` and
  `scan_mode` at 0; the scan chains are checked by the project's own scan
  simulation.
- The project's benches run the PHY clocks at exactly 1.000 ns. The
  tolerance of 0.2% in interface specification section 5 was not simulated
  by a committed bench.
- Before 43c8b1e the top testbench ran `clk_core` at 740.0 ps, since its
  1 ps precision rounded the half period. Every earlier top bench figure
  comes from that clock.

## Release 1.2

Release 1.2 mended the following defects. Each has a run of the project's
own benches that fails on the release 1.1 RTL and passes on release 1.2's
(`runs/release-1.2.rst`, section 1). Release 1.3 keeps this RTL.

| Defect | Module | Release | Run |
|---|---|---|---|
| A LOOP pass counted SWEEP_DRAIN from its last command, not its last token, so its start token flushed words in flight | `pce_ca_gen` | 1.0, 1.1 | top `loop_drain` |
| READ_DELAY written during a test lost or repeated tokens in flight | `pce_token_delay` | 1.0, 1.1 | top `read_delay_change` |
| PRBS15 words, and PRBS31 after PRBS15, were wrong after a change of CTRL.PATTERN | `pce_pattern_gen` | 1.0, 1.1 | top `pattern_change` |
| A start token's flush that met a TX reset set STATUS.TX_DROP | `pce_tx_fifo` | 1.0, 1.1 | top `tx_drop`, lane `tx_drop` |
| Write tokens in the first core cycles of a TX reset were lost without TX_DROP | `pce_tx_fifo` | 1.1 | lane `tx_drop` |

## ECO scripts outside the build

Release 1.1 was a functional ECO on the routed release 1.0 lane. Its
patches in `eco/`, `flow/common/eco1.mk`, `flow/lane/eco1.tcl`,
`flow/top/eco1.tcl`, `flow/lane/image_eco1.tcl`, `scripts/eco_*.py` with
their faulty cases in `tests/cases/`, `signoff/lane_eco1.toml`,
`signoff/top_eco1.toml` and `designs/*_eco1.json` stay in the tree but are
no longer part of the build or CI, since release 1.2 holds the register in
its sources. They run at commit 8baf983 (`make eco`, `make eco-checks`),
where the Makefile includes `eco1.mk`; `runs/eco1.rst` records their runs.
Their two open items of release 1.1 (sign-off's frozen check on a start of
equal content, and the output arcs that the ECO moved by up to 4.59 ps)
do not apply to release 1.2, which has no ECO configuration.

## Open items

- The WRITE rates of interface section 4.3 at `WRITE_LEAD` 0 and 4 are not
  kept: the rows are now at least 530, where they were 702 and 648. A flow
  control that never refuses a word can't keep 702 with eight entries and
  this pipeline at the 500 ps crossing bound and the worst `clk_wd` phase
  (at most 658, specification section 3.4). This one reaches at most seven
  words per loop; a count of all eight entries per lane at the top, with
  credits returned on `tx_room`, would come nearer but changes the meaning
  of `tx_room` and a TX reset's behaviour, and was not built.
- The rows for `WRITE_LEAD` 0 and 4 are not derived. They lie 13.9 and
  12.8 below the lowest rates of 200 random draws with both crossings at
  500 ps (write-rate-500-1) and 117.6 and 114.9 below 1,000 draws without
  delays (write-rate-2). A draw of phases that the runs did not try can
  give a lower rate. Write_rate ran at 0, 250 and 500 ps each way and
  write_cross at eight pairs of delays (write-rate-250-1, write-cross-2);
  other delays were not simulated.
- Found by a probe of the bench, not corrected: with the RX FIFO's write
  pointer 500 ps later than its hold request (the constraints allow that
  skew; the routed lane's was not measured), three lanes of one draw
  compared no word after power-up, since the reader stopped following the
  pointer before its zero arrived; at 300 ps all passed
  (`runs/write-rate.rst` section 6).
- Thin margins: +2.6 ps of hold at the top on the TX window's early side
  at `tx_data_5[165]` (func SS), set by the lane's launch skew, which the
  top cannot mend since its PHY port buffers are kept from repair; +4.2 ps
  of hold in the lane (shift FF); lane setup +8.2 ps (func SS, TX FIFO
  entry to launch register). All are positive at every corner. `clk_core`
  insertion at the lane registers is 568.6 of 640 ps (SS).
- Lane utilization 60.75% against 62%: the outline leaves about 157 um2 of
  cell area for a later change of the lane.
- Mutant survivors: lane 29, top 16, 92, 100 and 109 (signoff-lane-16,
  signoff-top-14), the same as in release 1.3. Each is of a class with its
  reason in `runs/function.rst`, section 4 (lane 29 and top 16 a bin
  counter's clock gate open in every cycle, top 92 the header reloaded while
  idle, top 100 the vector SRAM write block, top 109 the reset value of lane
  5's write generator count). Sign-off set aside two of the top's draw (20
  and 25) and proved one equivalent.
- A start token of a test with reads only does not wait for `tx_room`, so
  that such a test runs while a TX side is in reset; its flush, if it found
  the TX FIFO full outside a TX reset, would be lost without a status bit.
  No bench fills the FIFO that far before such a test, and the case was
  not tested.
- The stop run's figure is 7 core cycles, which is the limit of 7
  (signoff-top-14). The figure counts the RX FIFO crossing and is an upper
  bound, so the specified latency can be lower.

## RTL changes since the freeze

The RTL was frozen at commit cc8cfa8 for release 1.0. Release 1.2 changed
it for the five defects above and took in release 1.1's register and
`tx_room` fix (commit dc88a9a, with the reasons in its message). Release
1.3 changed no RTL. Release 1.4 changes the TX FIFO's flow control in
`pce_pkg`, `pce_tx_fifo`, `pce_lane` and `pce_ca_gen` (commit 6dcc118, with
the reasons in its message).

## Building

The flow runs per level with make, lane first, since the top reads the
lane's views:

    make flow LEVEL=lane     # synthesis to GDS, the lane's LEF and Liberty views
    make flow LEVEL=top      # the top, with the lanes as hardened blocks
    make signoff             # both levels through sign-off and the project's own checks

`make signoff` took 1 hour 14 minutes from an empty `build/` in the release
1.4 run. After it,

    make handoff HANDOFF_RUN_LANE=lane HANDOFF_RUN_TOP=top   # views of release 1.4
    make image LEVEL=lane                                    # layout pictures into doc/images
    make image LEVEL=top

`build/` holds every product, and nothing in it is committed. The project's
own checks are `make check-floorplan`, `check-flow`, `skew`, `scan-sim`,
`reset-sim`, `equivalence`, `flat-timing`, `top-report`, `phy-skew`,
`vt-mix`, `ir-drop`, `write-rate`, `write-cross` and `handoff-check`, each
with a `-case` target that shows it failing on a faulty input
(`handoff-case` for the hand-off).

## Tools

The project needs the installed sign-off command `signoff` (configured in
`signoff/`), the implementation tools listed in `tools/README.rst`
(synthesis, place and route, simulation and equivalence), OpenROAD and
KLayout for pictures and the GDS merge, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, and Python 3 with pytest.

## Test command

    scripts/ci.sh

It runs the locked-limit comparison, the reference model's tests, the
top bench's write_rate run on eight draws of phases without and with the
TX FIFO's pointer crossings at 500 ps, its write_cross run on eight draws
at each of three crossing delays, the faulty case of each, sign-off's design, bench, coverage and mutant checks at both levels, the
flow at full size through routing at each level, the floorplan and scan
check, early sign-off of each placed level, the flow result gate of each
build and the equivalence check of each level, and ends with a line `N
passed, N failed`. The function checks run side by side beside the flows,
and each early sign-off beside the later stages of its level, so CI takes
about as long as the top's function checks. A clean clone of commit
f44a9c9 with an empty HOME ran `.ci/run` in 19 min 53 s and ended `21
passed, 0 failed` (top function checks 1,145 s), after the run of `make
signoff` at dab86c5. The commits after f44a9c9 change run records,
pictures, the interface specification's WRITE rate text, the integration
guide, the top floorplan's status and this README; none of them changes a
file that CI builds, runs or compares.

The sign-off checks of function run with address randomization off
(`setarch -R`). With it on, the RTL reader inside sign-off's mutant check
dropped all ten fakeram_256x64 instances of the top in one read of nine by
hand, and once stopped part-way in CI, so the check failed on a design that
it had not read whole. With it off, four reads came out alike and whole.
This is a fault of that reader, not of the design or of the check's
verdict, and it is not otherwise worked round. It showed again with the
randomization off in release 1.1's first run: two reads of the same top
sources wrote netlists that differ (10,818,556 and 10,819,134 bytes, wires
numbered apart), and on the one that the run read, the top bench without
any mutant answered every link request with status 2, so the mutant check
stopped.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbenches of the top and of the lane, with their test plans |
| `model/`, `tests/` | Python reference model, its tests, the case files that it writes, and the faulty cases of the own checks |
| `constraints/` | SDC per level and mode |
| `flow/` | Tcl flow library per level and stage |
| `tools/` | tool bindings, the synthesis script and tool notes |
| `signoff/` | sign-off configuration, locked limits and open items |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, floorplans, constraints, integration, design review |
| `runs/` | run table and records |
| `eco/` | the release 1.1 ECO's patches and join list, outside the build (section ECO scripts outside the build) |
