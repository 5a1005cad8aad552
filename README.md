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

![Routed top: eight lanes on the south edge, SRAMs and top logic above](doc/images/top_routed.png)

## Status

The design is **not signed off**. Both levels are built by `make` from a
clean checkout, routed to GDS at full size with no router violation, and
have been through a whole sign-off run at the lane outline of 127.44 by
95.58 um, which the frozen RTL's cells fill to 62% (runs/lane-009.rst).

The lane's whole run (signoff-lane-5, commit dda113a, whose lane layout is
that of the final commit) ends **SIGNOFF OPEN**: every group passes,
static drop included (0.58% against its 1% share), but for one pending
item. The locked TX window names `tx_data*` and `tx_valid*` only, so
`tx_flush`, which is constrained in the same window, has no budget that
sign-off accepts (see `signoff/pending`).

The top's whole run (signoff-top-3, commit c54da92) ends **SIGNOFF
FAIL**. It passes slack in every mode and corner (setup +5.9 ps, hold
+3.1 ps), static drop (1.21% VDD, 1.28% VSS against 2%), gate-level runs,
DRC (516 windows), LVS, macros, equivalence, design, bench, mutants,
coverage, crossings, power, grid, routing, corners, parasitics, clocks,
constrained, exceptions and placement. It fails electrical on one slew
(331.4 ps against 320 ps at SS, at the end of a 159 um trunk wire), which
the ECO of the final commit mends with a buffer halfway along (sign-off
slack and electrical passed on that ECO, run top-fix-slack, and on a
clean-clone build of the final commit, run head-slack), and it fails
gatesim and ir only on pending rows that those groups no longer need,
which the final commit removes. It is open on the `tx_flush` budget and on
levels, since the lane's run is OPEN. A whole run of the final commit has
not been made.

The top now closes timing on views of the lane written with its extracted
wires. The repair after global route no longer buffers the wires over the
lanes, which had taken setup from -114.8 to -792.4 ps before the timing
repair (runs/top-015.rst), and the TX strip of the lane shifts on a delayed
`scan_clk` so that the top's TX ports keep their output hold in shift mode
(runs/lane-009.rst).

The RTL is frozen at commit cc8cfa8 (section below). Every open sign-off
item and every miss of the project's own checks stands in
`signoff/pending` with its figure and cause. The bench run time, which no
check judges, is open in the table below.

The following table gives the targets against the measured results. Each
figure names the run that made it. signoff-lane-5 ran at commit dda113a
and signoff-top-3 at commit c54da92; the lane skew report, flat timing and
the top's layout report ran on the same builds. The final commit differs
from c54da92 in the top's ECO (and in CI, records and documents), whose
slew buffers were checked by sign-off
slack and electrical on the same routed top (run top-fix-slack) and on a
clean-clone build of the final commit (run head-slack, setup +5.9 ps,
hold +3.1 ps). The run
records in `runs/` hold the reports behind them. Figures that rest on the
SRAMs' typical-only models are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lane placed instances | about 34,000 | 40,411 placed, 32,725 synthesized cells (`BINS_PER_PIN` = 1) | signoff-lane-5 |
| Lane outline / cell area / utilization | 62% | 127.44 x 95.58 um, 7,340 um2, 63.1% without fill (62.0% before the TX shift delay, signoff-lane-4) | signoff-lane-5, lane skew report |
| Lane setup / hold, sign-off, every mode and corner | 0 ps | +18.2 ps (SS) / +7.2 ps (FF) | signoff-lane-5 |
| TX window setup / hold at the lane pins, with derates (SS) | 0 ps | +20.4 / +20.3 ps | lane skew report on signoff-lane-5's build |
| TX data-to-tx_fclk skew (SS) | within +-60 ps | -24.9 to -7.3 ps | lane skew report |
| clk_wd insertion at TX launch flops / along the strip | about 130 ps / 10 ps | 118.5 / 5.2 ps | lane skew report |
| rx_clk insertion at capture flops | about 300 ps, 380 at most | 278.6 ps mean, 281.2 latest | lane skew report |
| RX capture-flop skew | 60 ps | 5.7 ps | lane skew report |
| RX pin-to-flop spread | under 60 ps | 25.4 ps | lane skew report |
| clk_core in the lane: insertion / skew | 250 / 60 ps | 202.7 / 17.6 ps | lane skew report |
| Gray pointer bit spread | 500 ps | 60.2 ps (TX read pointer) | lane skew report |
| SLVT share of lane instances | 35% | 6.8% | lane skew report |
| Lane static drop | 1% per rail | 0.58% | signoff-lane-5 |
| Lane M6 tracks left to the top | a third, 498 of 1,493 | 498 | floorplan check, lane-009 |
| Lane equivalence, final netlist to RTL | proof | proved | signoff-lane-5, make equivalence |
| Top placed instances (own) | about 30,000 | 53,068 after routing, including 5,280 PHY port buffers, the clock trees and repair; 28,327 synthesized cells | signoff-top-3 |
| Top own cell area | none given | 7,476 um2, without fill, decap and taps | signoff-top-3 |
| Top setup / hold, sign-off, every mode and corner | 0 ps | +5.9 ps (SS) / +3.1 ps | signoff-top-3 |
| clk_core insertion at lane registers / skew block-wide | 640 / 120 ps | 624.6 / 45.6 ps (SS) | top-report on signoff-top-3's build |
| Channels between lanes | 12 um | 11.664 um | top-report |
| Top static drop | 2% per rail | 1.21% VDD, 1.28% VSS | signoff-top-3 |
| Top equivalence, final netlist to RTL | proof | proved (lanes and SRAMs compared at their pins) | signoff-top-3, make equivalence on its build |
| Flat timing, top with eight lanes | 0 ps | every functional clock met at SS and FF; shift-mode hold -26.6 ps at FF on the lanes' `phy_dly` outputs (open) | make flat-timing on signoff-top-3's build |
| Words compared per lane per 1000 rx_clk cycles | at least 1000 | 1000 | signoff-lane-5 (workload run) |
| Stop on first fail | 7 core cycles | 7 (upper bound) | top-closure-fn2 (stop run) |
| Bench run time, all runs of one bench | under 40 s | top 50 s in signoff-top-3 on a loaded machine, 40 s in signoff-top-2 (open) | signoff-top-3 |
| Mutants caught, all / control (top) | 85% / 70% | 96.7% / 85% | signoff-top-3 |
| Mutants caught, all / control (lane) | 85% / 70% | 96.7% / 100% | signoff-lane-5 |
| Coverage, lines / branches (lane) | 90% / 90% | 100% / 99.4% | signoff-lane-5 |
| Coverage, lines / branches (top) | 90% / 90% | 99.5% / 97.9% | signoff-top-3 |

The run table is `runs/runs.csv`. The sign-off figures of signoff-lane-5
and signoff-top-3 are in `runs/signoff.csv`, written by `signoff run
--record`. The records beside them give the failing paths, the causes and
the fixes. The latest layout pictures are `doc/images/lane_routed.png` and
`doc/images/top_routed.png`, and `doc/top_phy_pins.csv` is the PHY pin
order that `make top-report` writes from the routed top. `make handoff`
collects each level's database, GDS, LEF, Liberty, netlist, SPEF and SDC
with the pin order and skew reports into `build/handoff/`, each folder with
a manifest of its commit, sign-off run and checksums (`doc/flow.rst`,
section 9).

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

`build/` holds every product, and nothing in it is committed. The project's
own checks are `make check-floorplan`, `check-flow`, `skew`, `scan-sim`,
`reset-sim`, `equivalence`, `flat-timing` and `top-report`, each with a
`-case` target that shows it failing on a faulty input.

## Tools

The project needs the installed sign-off command `signoff` (configured in
`signoff/`), the implementation tools listed in `tools/README.rst`
(synthesis, place and route, simulation and equivalence), OpenROAD and
KLayout for pictures and the GDS merge, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, and Python 3 with pytest.

## Test command

    scripts/ci.sh

It runs the locked-limit comparison, the reference model's tests, sign-off's
design, bench, coverage and mutant checks at both levels, the flow at full
size through routing at each level, the floorplan and scan check, early
sign-off of each placed level, the flow result gate and the equivalence check
of each level, and ends with a line `N passed, N failed`. The function checks
of the two levels run one after the other, beside the flows, and each early
sign-off runs beside the later stages of its level, so CI takes about as long
as the function checks.

The sign-off checks of function run with address randomization off
(`setarch -R`). With it on, the RTL reader inside sign-off's mutant check
dropped all ten fakeram_256x64 instances of the top in one read of nine by
hand, and once stopped part-way in CI, so the check failed on a design that
it had not read whole. With it off, four reads came out alike and whole.
This is a fault of that reader, not of the design or of the check's
verdict, and it is not otherwise worked round.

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
