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

The routed top, drawn from the layout of release 1.0
(`doc/images/top_routed.png` at 2400 pixels, `doc/images/lane_routed.png`
for the lane).

## Status

**Release 1.0 is the signed-off release.** It is commit 2190781: one
`make signoff` from a clean clone of it, with `build/` empty, ends
**SIGNOFF PASS** at `lane` and at `top`, and every one of the project's
own checks passes (section Release 1.0 below, `runs/release-1.0.rst`).

**Release 1.1 is not signed off at the top.** It adds the lane register
`EDC_FAIL_WORDS` (0x16) as a functional ECO on the routed release 1.0
lane, with the fix of a release 1.0 defect of `tx_room`, and the top takes
the ECO lane without a layout of its own (section Release 1.1,
`runs/eco1.rst`). In its run (commit e24b63a, one `make signoff` from a
clean clone) the ECO lane ends **SIGNOFF PASS**, the release
configurations end SIGNOFF PASS again, and every own check but one
passes; the top with the ECO lane ends SIGNOFF OPEN, open only on
sign-off's frozen check, which stops on a start of equal content (a
`tool:` row: the top's layout is the release's by design, and `make
eco-top-unchanged` holds it byte-equal). The own check that fails is
`make eco-arcs`: the ECO still moves the lane's `up_*` and `stop_fail`
output arcs, which it was to leave as they were, by up to 4.59 ps at SS
(12.34 ps before the output paths' wires were held); the top meets
timing with the ECO lane at its release margin, +1.8 ps. Until both
close, release 1.0 is the signed-off release.

The table gives the targets against the measured results of release 1.0,
whose layouts release 1.1 keeps but for the ECO; release 1.1's figures are
in its own section. Every figure comes from the release run of commit
2190781: the sign-off runs
signoff-lane-7 and signoff-top-5 and the own checks of the same `make
signoff` (lane skew report, flat timing, top report, PHY skew, Vt mix,
static drop sum). The closure run of commit fa81a14 (signoff-lane-6 and
signoff-top-4), which built the same layouts, gave the same figures but
the bench's wall time (top 21.4 s).
Figures that rest on the SRAMs' typical-only models are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lane verdict | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed, 7 not applicable | signoff-lane-7 |
| Top verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, 5 not applicable | signoff-top-5 |
| Lane placed instances | about 34,000 | 40,411 placed, 32,725 synthesized cells | signoff-lane-7 |
| Lane outline / cell area / utilization | at most 12,181 um2 / 62% | 127.44 x 95.58 um (12,180.7 um2), 7,340.3 um2; the outline holds the frozen RTL's cells at 61.9%, and the routed lane with its hold buffers at 63.1% without fill (skew report band 55 to 66%) | signoff-lane-7 |
| Lane setup / hold, every mode and corner | 0 ps | +18.2 ps (func SS) / +7.2 ps (shift FF) | signoff-lane-7 |
| TX window setup / hold at the lane pins, with derates (SS) | 0 ps | +20.4 / +20.3 ps | lane skew report |
| TX data-to-tx_fclk skew at the lane pins (SS) | within +-60 ps | -24.9 to -7.3 ps | lane skew report |
| clk_wd insertion at TX launch flops / along the strip | 130 / 10 ps | 118.5 / 5.2 ps | lane skew report |
| rx_clk insertion at capture flops (lane) | 260 to 380 ps | 278.6 ps mean, 281.2 latest | lane skew report |
| RX capture-flop skew / pin-to-flop spread (lane) | 60 / under 60 ps | 5.7 / 25.4 ps | lane skew report |
| clk_core in the lane: insertion / skew | 250 / 60 ps | 202.7 / 17.6 ps | lane skew report |
| Gray pointer bit spread | 500 ps | 60.2 ps (TX read pointer) | lane skew report |
| Lane static drop, VDD / VSS | 1% | 0.54% / 0.58% | signoff-lane-7 |
| Lane M6 tracks left to the top | a third, 498 of 1,493 | 498 | floorplan check (lane-009) |
| Top own placed instances | about 30,000 | 52,269 placed, including 5,280 PHY port buffers, the clock trees and repair; 28,327 synthesized cells | signoff-top-5 |
| Top outline / own cell area | at most 256,680 um2 | 1,116 x 230 um (256,680 um2), 7,585.9 um2 without fill, decap and taps | signoff-top-5 |
| Top setup / hold, every mode and corner | 0 ps | +1.8 ps (func SS) / +3.1 ps (func SS); +17.6 / +6.2 ps at FF | signoff-top-5 |
| clk_core insertion at lane registers / skew block-wide (SS) | 640 / 120 ps | 597.0 / 30.8 ps | top report |
| Channels between lanes | 12 um | 11.664 um | top report |
| Per lane at the top's PHY pins, SS: TX data-to-tx_fclk skew | within +-60 ps | -28.9 to -10.2 ps (worst lane 5) | PHY skew report |
| Per lane, SS: RX pin-to-flop spread / capture-flop skew | under 60 / 60 ps | 24.4 ps (lane 5) / 5.7 ps (lane 0) | PHY skew report |
| Per lane, SS: rx_clk / clk_wd insertion from the die pin | 380 ps | 313.0 ps (lane 0) / 146.1 ps (lane 5) | PHY skew report |
| Top static drop, VDD / VSS | 2% | 1.21% / 1.28% (estimate: SRAM power as stated) | signoff-top-5 |
| Static drop, lane and top added, VDD / VSS | 3% | 1.752% / 1.866% | ir-drop sum of signoff-lane-7 and signoff-top-5 |
| SLVT share: lane / top's own cells / whole block | 35% | 7.0% / 13.5% / 7.9% | Vt mix |
| Flat timing, top with eight lanes, func | 0 ps | every clock met at SS and FF; clk_core +13.4 ps setup (SS), +6.1 ps hold (FF) | flat timing |
| Flat timing, shift | 0 ps | scan_clk hold +12.8 ps (SS), +6.1 ps (FF) | flat timing |
| Equivalence, final netlist to RTL | proof | proved at both levels (lanes and SRAMs compared at their pins at the top) | signoff-lane-7, signoff-top-5, make equivalence |
| Scan chains shift and capture / reset in four states | all | lane 8 chains, top 68 chains; every control output known after reset | scan-sim, reset-sim |
| Words compared per lane per 1000 rx_clk cycles | at least 1000 | 1000 | signoff-lane-7, signoff-top-5 |
| Stop on first fail | 7 core cycles | 6 | signoff-top-5 (goals) |
| Bench run time, all runs of one bench | under 40 s | top 23.9 s, lane 2.1 s (the simulator's wall time, with sign-off's ten jobs beside it); top 50 s before the bench was shortened (signoff-top-3) | signoff-top-5, signoff-lane-7 |
| Mutants caught, all / control | 85% / 70% | lane 96.7% / 100%, top 96.7% / 85% | signoff-lane-7, signoff-top-5 |
| Coverage, lines / branches | 90% / 90% | lane 100% / 99.4%, top 99.5% / 97.9% | signoff-lane-7, signoff-top-5 |
| Power, workload, TT | none given | lane 23.29 mW; engine 327.1 mW with each lane at its own figure (estimate: SRAM power as stated) | signoff-lane-7, signoff-top-5 |

The run table is `runs/runs.csv`, and `runs/signoff.csv` holds the figures
that `signoff run --record` wrote in the release run. `runs/release-1.0.rst`
gives every verdict, the paths that set the margins, and a before-and-after
table against the last whole runs before closure (signoff-lane-5 and
signoff-top-3); the records before it give the failing paths, causes and
fixes. `doc/top_phy_pins.csv` is the PHY pin order that `make top-report`
writes from the routed top, and `doc/integration.rst` is the integration
guide.

## Release 1.0

| Item | Release 1.0 |
|---|---|
| Commit | 2190781 |
| Run | `make signoff NUM_THREADS=4 SIGNOFF_JOBS=10 SIGNOFF_ARGS=--record` in a clean clone, `build/` empty |
| Lane | SIGNOFF PASS (signoff-lane-7); not applicable: frozen, macros, antenna, rebuilt, levels, faults, record |
| Top | SIGNOFF PASS (signoff-top-5); not applicable: frozen, antenna, rebuilt, faults, record |
| Own checks | flow gate, scan flush, four-state reset, equivalence (both levels), lane skew, flat timing, top report, PHY skew, Vt mix, static drop sum: all pass |
| Hand-off | `make handoff HANDOFF_RUN_LANE=lane HANDOFF_RUN_TOP=top` after `make signoff`: 65 s on the release build, both folders checked (now `HANDOFF_RELEASE=1.0`, under `build/handoff/release-1.0/`) |

`make handoff` writes one folder per level, each
with a `manifest.txt` that names the commit, the sign-off run with its
verdict, and a SHA-256 checksum of every file. Nothing in them is
committed.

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
  extracted no device. DRC ran on 36 of the lane's 130 windows and 516 of
  the top's 2,576.
- Static drop is static, with ideal supplies at the bump points of the top
  and at the lane's M6 pin shapes; glitch power is left out.
- Equivalence and sign-off's netlist comparison hold `scan_en` and
  `scan_mode` at 0; the scan chains are checked by the project's own scan
  simulation.

## Release 1.1

Release 1.1 adds the read-only lane register `EDC_FAIL_WORDS` (0x16), the
count of entries compared while armed with at least one failing EDC bit,
as a functional ECO on the routed lane of release 1.0 (the interface
specification, sections 3.6 to 3.8). It also carries the fix of a release
1.0 defect that the ECO's sign-off showed: with `clk_wd` not yet running
and `tx_rst_n` low, `tx_room` could rise from the TX side's power-up state
(interface section 3.4 forbids it); `room` now also takes the core's own
view of the TX reset. No port, pin or software register changes. The
release sources, benches and layout scripts are those of release 1.0, and
`make` still builds the release layouts from them. The change is held in
`eco/` as patches to the RTL, the model and both benches, which `make eco`
applies to a copy before it synthesizes the patched lane with the release
settings and builds the new registers' cones and the two joins into the
routed release lane (`doc/flow.rst`, section 11). The top keeps its
release layout and takes the ECO lane's LEF, Liberty and GDS.

| Item | Release 1.1 |
|---|---|
| Commit | e24b63a (run) |
| Run | `make signoff NUM_THREADS=4 SIGNOFF_JOBS=10 SIGNOFF_ARGS=--record` in a clean clone, `build/` empty (18:09 to 20:36, 2 h 27 min); the target fails on `eco-arcs` alone |
| Lane (release layout rebuilt) | SIGNOFF PASS, 27 passed |
| Top (release layout rebuilt) | SIGNOFF PASS, 29 passed |
| ECO lane | SIGNOFF PASS (lane_eco1), 28 passed |
| Top with the ECO lane | SIGNOFF OPEN (top_eco1), 28 passed; open: frozen and its three goals, `tool:` rows (below); routing passes |
| Own checks | every own check passes on the release builds and on the ECO builds, and `eco-compare` and `eco-top-unchanged` pass; `eco-arcs` fails (4.59 ps at SS against 1 ps, below) |
| Hand-off | `make handoff HANDOFF_RUN_LANE=lane_eco1 HANDOFF_RUN_TOP=top_eco1`: 18 s, both folders checked, manifests naming SIGNOFF PASS (lane) and OPEN (top), and the commit with one path dirty (`runs/signoff.csv`, written by `--record`) |

The ECO's figures are given in the following table, each from the release
1.1 run (`runs/eco1.rst`).

| Figure | Goal | Release 1.0 | Release 1.1 | Run |
|---|---|---|---|---|
| Cells added / moved / removed in the lane | at most 600 / 0 / 50 | - | 502 / 0 / 0, none resized, 1,471 nets routed again | lane_eco1 (frozen) |
| Cells added / moved, nets rerouted in the top | 0 / 0 / 0 | - | 0 / 0 / 0: DEF, netlist and parasitics byte-equal to the release's | eco-top-unchanged (frozen can't compare, see below) |
| Lane setup / hold, every mode and corner | 0 ps | +18.2 / +7.2 ps | +17.7 / +7.3 ps (func SS / shift FF) | signoff-lane-7, lane_eco1 |
| Top setup / hold, every mode and corner | 0 ps | +1.8 / +3.1 ps | +1.8 / +3.1 ps (func SS), the release's own worst paths; flat timing `clk_core` +4.6 ps at SS with the ECO lanes (+13.4 with the release lanes) | signoff-top-5, top_eco1 |
| TX and RX figures at the lane's pins and per lane at the top's PHY pins | within 1 ps of release 1.0 | - | every figure within 0.1 ps, SS and FF | eco-compare |
| Worst TX skew / RX spread at the top's PHY pins, SS | +-60 / 60 ps | -28.9 to -10.2 / 24.4 ps (lane 5) | -28.9 to -10.2 / 24.4 ps (lane 5) | phy-skew |
| Lane static drop, VDD / VSS | 1% | 0.54 / 0.58% | 0.54 / 0.58%; drop sum with the top 1.752 / 1.866% | lane_eco1 |
| Lane output arcs (`stop_fail`, `up_*`, PHY pins) in the ECO views against the release views | within 1 ps | - | up to 4.59 ps at SS (`up_data[27]`; `stop_fail` 2.41 ps), 3.06 typical, 1.91 fast; PHY pins within 0.27 ps: not met | eco-arcs (lane_eco1-arcs-2) |
| Scan chains of the lane | - | 8 chains, 11,351 flops | 8 chains, 11,399 flops; chain 3 (8L+3) 1,610 | scan-sim |
| Mutants caught, all / control | 85% / 70% | lane 96.7 / 100%, top 96.7 / 85% | lane 96.7 / 100%, top 96.7 / 85%, same survivors | lane_eco1, top_eco1 |
| `late_clocks` at gate level, random starts | all pass | 7 of 140 fail (starts 4 to 160) | 200 of 200 pass (starts 1 to 200) | lane_eco1 built bench |

Open on release 1.1:

- tool: sign-off's frozen check stops on a start of equal content
  ("frozen.start is the final layout itself", tried again with sign-off
  1.6d), and the top's layout is the release's by design, so frozen and
  the three goals that take its figures are listed in `signoff/pending`
  with a `tool:` reason and leave `top_eco1` SIGNOFF OPEN. `make
  eco-top-unchanged` stands in and holds the top's DEF, netlist and
  parasitics byte-equal to the release's (its case moves one component).
  The ECO's own end, SIGNOFF PASS at both ECO configurations with frozen
  passing, is therefore not reached at `top_eco1`.
- The ECO still moves the lane's output arcs, which the ECO's rules hold
  fixed, though by less. Commit e24b63a holds the 1,034 nets of the
  output paths and their clock paths as FIXED wires while the change
  routes, leaves their clock leaves out of the joins and blocks the free
  tracks beside them (`doc/flow.rst`, section 11). `make eco-arcs` on its
  ECO lane (run lane_eco1-arcs-2 in `runs/runs.csv`) still fails: at the
  slow view 46 `up_data` pins move by more than 1 ps (up to 4.59 ps,
  `up_data[27]`; before 12.34 ps), `stop_fail` by 2.41 ps (before 5.20),
  `up_kind` and `up_valid` by 1.2 ps; typical 3.06 ps, fast 1.91 ps at
  most; every PHY pin within 0.27 ps. No held wire changed; what is left
  is the extraction taking new wires that cross over a held wire into its
  capacitance (`runs/eco1.rst`, sections 6 and 7, with the six scratch
  builds tried). `make eco-arcs` runs in `make eco-checks`, so `make
  signoff` fails on it as a listed miss.
- The `tx_room` fix goes beyond the register that the ECO was to add; it
  is in `eco/tx_room.patch` alone and joins at one register's input, and
  it can be left out by taking that patch and its join line out.
- The record of the earlier release 1.1 run (commit 5260626: ECO lane OPEN
  on the defect, top with it FAIL on four routing shorts) and the causes
  and fixes since are in `runs/eco1.rst`, section 6.

`make handoff HANDOFF_RUN_LANE=lane_eco1 HANDOFF_RUN_TOP=top_eco1` writes
release 1.1's folders under `build/handoff/release-1.1/`, with the files
of release 1.0's table below, each manifest naming its ECO run and
verdict. `HANDOFF_RELEASE=1.0` writes release 1.0's under
`build/handoff/release-1.0/`.

## Open items

- Thin margins at the top: +1.8 ps setup on the reset relays to fail logs
  0 and 7, and +3.1 ps hold on the TX window's early side at lane 5
  (`runs/release-1.0.rst`, section 4). Both are positive at every corner.
- Mutant survivors: lane 26, top 16, 92, 100 and 108, each with its reason
  in `runs/function.rst`, section 4, and the same in release 1.1
  (`runs/eco1-function.rst`).
- Release 1.1: the `tool:` rows of the top's frozen check, and the lane's
  `up_*` and `stop_fail` output arcs that the ECO still moves, by up to
  4.59 ps at SS (section Release 1.1). Release 1.0's own gate-level runs passed only because sign-off's
  three random starts missed the `tx_room` defect, which release 1.1
  fixes.

CI time, open before, is met: a clean-clone run of `.ci/run` at commit
b7dda75 with an empty HOME took 18 min 21 s and ended `23 passed, 0
failed` (the ECO's sources, layout stages and function checks included),
against the aim of 30 minutes (eeb7dbf: 27 min 42 s; edac030: 20 min 32 s, 16 passed; 55 minutes for commit 57582ba,
with the function checks in turn and the early sign-off runs in the flow's
chain). The top bench's run time, also open before, is 23.9 s against 40 s
(table above).

## RTL freeze

The RTL is frozen at commit cc8cfa8. The last changes before the freeze
were the lane FIFO assertions, which now wait for their own domain's reset
so that gate-level runs from a random start are not stopped by them (no
synthesized logic changed). From here on an RTL change needs a reason from
a report, a review or a failing test, given in its commit.

At the frozen RTL the lane's cells, taps included, filled 66.7% of the
first outline's core (signoff-lane-3). The outline is now 127.44 x 95.58 um,
whose core the same cells fill to 61.9%. The TX strip's shift-mode delay
and the hold buffers that came with it bring the routed lane to 63.1%
(signoff-lane-5, runs/lane-009.rst).

## Building

The flow runs per level with make, lane first, since the top reads the
lane's views:

    make flow LEVEL=lane     # synthesis to GDS, the lane's LEF and Liberty views
    make flow LEVEL=top      # the top, with the lanes as hardened blocks
    make signoff             # both levels through sign-off and the project's own checks

`make signoff` also builds release 1.1 (`make eco`) and runs its two
sign-off configurations and `make eco-checks` after those of release 1.0.
It took 2 hours 27 minutes from an empty `build/` in the release 1.1 run (1
hour 37 minutes for release 1.0 alone in its release run). After it,

    make handoff HANDOFF_RUN_LANE=lane_eco1 HANDOFF_RUN_TOP=top_eco1   # views of release 1.1
    make handoff HANDOFF_RELEASE=1.0 HANDOFF_RUN_LANE=lane HANDOFF_RUN_TOP=top   # views of release 1.0
    make image LEVEL=top                                      # layout pictures into doc/images
    make eco-image                                            # the ECO lane with its new cells marked

`make eco` alone builds release 1.1 after the release flow: the patched
sources in `build/eco1/src`, the ECO lane in `build/lane_eco1` (about 2
minutes) and the top with it in `build/top_eco1`.

`build/` holds every product, and nothing in it is committed. The project's
own checks are `make check-floorplan`, `check-flow`, `skew`, `scan-sim`,
`reset-sim`, `equivalence`, `flat-timing`, `top-report`, `phy-skew`,
`vt-mix`, `ir-drop` and `handoff-check`, each with a `-case` target that
shows it failing on a faulty input (`handoff-case` for the hand-off), and
for release 1.1 `eco-checks`, which runs them on the ECO builds, with
`eco-compare`, `eco-arcs` and `eco-top-unchanged` (and their `-case`
targets; `eco-arcs-case` also runs in CI).

## Tools

The project needs the installed sign-off command `signoff` (configured in
`signoff/`), the implementation tools listed in `tools/README.rst`
(synthesis, place and route, simulation and equivalence), OpenROAD and
KLayout for pictures and the GDS merge, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, and Python 3 with pytest.

## Test command

    scripts/ci.sh

It runs the locked-limit comparison, the reference model's tests, the ECO
patches, sign-off's design, bench, coverage and mutant checks at both
levels and its design and bench checks on the ECO lane, the flow at full
size through routing at each level, the ECO lane and the top with it, the
floorplan and scan check, early sign-off of each placed level, the flow
result gate of each build and the equivalence check of each level, and
ends with a line `N passed, N failed`. The function checks run side by
side beside the flows, and each early sign-off beside the later stages of
its level, so CI takes about as long as the top's function checks: 17 min
42 s in a clean clone of commit 8ff8a11 with an empty HOME, `22 passed, 0
failed` (top function checks 1,059 s, ECO lane 83 s), with partial
sign-off runs beside it. Commits after 8ff8a11 change records only.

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
| `eco/` | release 1.1: the ECO's patches to the RTL, the model and the benches, and its join list |
