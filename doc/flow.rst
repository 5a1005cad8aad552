.. ============================================================================
.. flow.rst  Implementation flow and stage runner
.. ============================================================================

===================
Implementation flow
===================

1. Stages
=========

Each level (``lane`` or ``top``) is built by make in the stages synth,
floorplan, pdn, place, cts, route, eco and finish. The eco stage runs
where the level has a script for it. A stage reads the output of
the one before it and writes its own database and DEF under
``build/LEVEL/``. Every layout stage saves ``STAGE.odb`` and ``STAGE.def``,
so that open tools, which cannot read the layout tool's databases, take the
DEF.

The following table gives the commands.

==========================================  ================================================
Command                                     Result
==========================================  ================================================
``make synth LEVEL=lane``                   ``build/lane/synth.v``
``make place LEVEL=lane``                   synthesis, floorplan, grid, placement
``make flow LEVEL=lane``                    every stage whose script exists
``make check-floorplan LEVEL=lane``         floorplan and scan targets of ``place.odb``
``make check-floorplan-case LEVEL=lane``    the same check on a faulty copy, which must fail
``make early LEVEL=lane``                   sign-off's early check of ``place.def``
``make skew LEVEL=lane``                    clock, TX window and RX targets of ``final.odb``
``make skew-case LEVEL=lane``               the same report on a faulty copy, which must fail
``make equivalence LEVEL=lane``             ``final.v`` proved equal to the RTL
``make equivalence-case LEVEL=lane``        the same check on a faulty copy, which must fail
``make check-flow LEVEL=lane``              placement, supplies, routing and slack of a stage
``make check-flow-case LEVEL=lane``         the same gate on a faulty copy, which must fail
``make scan-sim LEVEL=lane``                every scan chain shifted in the simulator
``make reset-sim LEVEL=lane``               four-state reset of the RTL, no unknown control
``make flat-timing LEVEL=top``              the top and its eight lanes timed flat
``make top-report LEVEL=top``               insertion, skew, channels and the PHY pin order
``make views LEVEL=top``                    timing views and abstract of the routed top
``make handoff``                            hand-off folders of both levels (section 9)
``make handoff-check``                      every hand-off file present, not empty and as listed
``make handoff-case LEVEL=lane``            the hand-off checks on faulty copies, which must fail
``make image LEVEL=top``                    the layout pictures in ``doc/images``
``make signoff``                            both levels to GDS, sign-off and every own check
==========================================  ================================================

``CHECK_STAGE`` selects the database that the checks read (``place`` by
default, ``finish`` for the routed level). The ``-case`` targets of the
scan, reset, flat timing and report checks work alike.


``NUM_THREADS`` (default 4) sets the thread count of every tool call, and
``BUILD`` moves the build folder. ``RTL_FILES`` replaces the level's file
list.

2. Content keys
===============

A stage runs again when the content of its inputs changes, and never for a
date alone. Before each stage, make writes ``STAGE.key`` with the SHA-256 of
every input file (the previous stage's output, the level's scripts and
settings, the common scripts and the SDC files) and the settings that
matter (level, threads, extra libraries, tool versions). The key file is
replaced only when its content differs, and the stage depends on the key
file alone. Touching a file therefore redoes nothing, and an edit redoes
its stage and every stage after it.

3. Stage runner
===============

``flow/common/run_stage.tcl`` runs one layout stage in the layout tool,
from the repository root. It reads the environment that make sets
(``LEVEL``, ``STAGE``, ``BUILD_DIR``, ``FLOW_SDC``, ``DESIGN_TOP``,
``NETLIST``, ``NUM_THREADS``) and does the following in order:

1. ``flow/common/setup.tcl`` reads the technology and cell LEF, every
   ``MACRO_LEFS`` file, and the SS and FF Liberty of the LVT, RVT and SLVT
   sets as the corners ``ss`` and ``ff``, with the ``EXTRA_LIBS_SS`` and
   ``EXTRA_LIBS_FF`` views of macros and hardened blocks.
2. ``flow/common/util.tcl`` and ``flow/common/scan.tcl`` define the common
   procedures, and ``flow/LEVEL/config.tcl`` the level's settings.
3. The floorplan stage reads the netlist and links ``DESIGN_TOP``. Every
   other stage reads the previous stage's database.
4. ``FLOW_SDC`` is read. From the stage after cts on, ``clock_tree_built``
   is set before the SDC is read and the clocks are propagated.
5. The platform's layer values are applied, with clock wires estimated on
   M5, and ``level_settings`` (a procedure of ``config.tcl``) is called,
   except at the floorplan, which calls it once the tracks exist.
6. ``flow/LEVEL/STAGE.tcl`` is sourced.
7. The database and DEF are written, and ``reports/STAGE.rpt`` gives
   instances, cell area, utilization, and setup, TNS and hold per clock.
   ``STAGE.metrics`` holds the same figures for the run table.

A level plugs in by providing these files:

==========================  ==================================================
File                        Contents
==========================  ==================================================
``flow/LEVEL/config.mk``    ``DESIGN_TOP``, ``RTL_FILES``, ``FLOW_SDC``,
                            ``SDC_FILES``, and optionally ``EXTRA_LIBS_SS``,
                            ``EXTRA_LIBS_FF`` and ``MACRO_LEFS``
``flow/LEVEL/config.tcl``   outline and settings, and ``level_settings``
``flow/LEVEL/STAGE.tcl``    one script for each stage that the level runs
``flow/LEVEL/targets.tcl``  targets of the floorplan check
==========================  ==================================================

A stage script sees the runner's variables (``build_dir``, ``platform_dir``,
``level``, ``stage``) and the procedures of the common files. A missing
stage script stops make at that stage with a message.

4. Scan
=======

``scan_swap`` replaces every DFFHQN and DFFLQN with the SDFH or SDFL of the
same size and threshold voltage, after the floorplan and before the grid.
Its SE pin is tied to ``scan_en``, and SI stays open.

``scan_stitch`` runs after a first global placement. It takes each
register's clock and active edge from the timer, under the flow SDC, so a
register behind a clock inverter counts as falling-edge. The chains of one
clock are cut into slabs of equal count from west to east, and each slab is
ordered along a serpentine of 5 um bands. Falling-edge registers lead their
chain. A chain never ends on a synchronizer's first stage. Such a stage is
known by the level's name pattern (``sync_first_stage``, ``*.meta*`` for
``pce_sync`` and ``pce_reset_sync``), or by data that comes from another
clock's register or from one of ``async_inputs`` within four cells, which
reaches past a reset gate. The tie cell
that held each ``scan_out`` low is removed.

ASAP7 scan flops have only QN, so every hop inverts, and a chain of odd
length gives out the complement of what was shifted in. The chain report
``reports/scan_chains.rpt`` gives each chain's clock, length, falling-edge
count, inversion, head and tail.

5. Floorplan check
==================

``scripts/check_floorplan.tcl`` holds a placed database to the level's
``targets.tcl``: utilization range, placement of every instance, the edge
of each pin and the PHY pin order, no shape above the top routing layer,
the M6 band free and blocked, macro orientation, and every chain traced
from ``scan_in`` to ``scan_out`` with its length, clock, edge order and
tail. Each failed target is printed, and the script exits 1 if any failed.
``tests/cases/floorplan_faults.tcl`` moves ``rx_clk`` to the north edge,
removes the M6 blockage and opens one chain, and the check must fail on it.

6. Repair on extracted wires
============================

The lane's eco stage repairs timing on the routed database. The wires are
extracted and read back as a SPEF for each corner, because the timer
gives sign-off's figures only through the SPEF. Hold and setup are then
repaired at SS and FF together, with a hold margin of 5 ps that covers
the lane's hold loss when it is timed flat inside the top. Before the
repair every signal net is recorded with its pins and the place and size
of their cells. A net whose record changes loses its wire, and only such
nets are routed again. The TX forwarded-clock chain is balanced last, on
a fresh extraction, and only its own nets are routed again.

7. Equivalence
==============

``make equivalence`` proves a level's ``final.v`` equal to its RTL in
functional mode, with ``scan_en`` and ``scan_mode`` held at 0. Each
level's ``config.mk`` names its clock ports (``CLOCK_PORTS``), the test
inputs held (``TEST_HOLD``) and the outputs that scan stitching drives in
place of the RTL's constants (``INSERTED_OUTPUTS``). Only a proof passes,
and a check that gives no answer fails.

The following table gives what each level leaves out of the comparison.

=====  ==========================================  ============================
Level  Compared at their pins only                 Outputs left out
=====  ==========================================  ============================
lane   none                                        ``scan_out``
top    ``u_lane0`` to ``u_lane7``, the 14 SRAMs    ``scan_out[67:64]``
=====  ==========================================  ============================

At the top the lanes and SRAMs are black boxes in both designs. Every
input pin of a box is compared, and every output pin is a free input
common to both, so the port buffers, hold buffers and clock trees that the
flow placed between the top's pins and the boxes are covered. Each lane's
own netlist is proved by the lane's check. The lanes' scan outputs pass
through the top to ``scan_out[63:0]`` and are compared. The outputs of the
top's four chains, which the RTL ties low, are cut from their drivers in
the copy of the netlist and tied low there as well.

``make equivalence-case`` turns the buffer or inverter that drives one
output port into its opposite in a copy of the netlist (``up_valid`` at
the lane, ``tl_in_ready`` at the top, from ``EQUIV_FAULT_PORT``), and the
check must find the difference. ``EQUIV_NETLIST``, ``EQUIV_STAGES`` and
``EQUIV_DIR`` point the check at a copy of the netlist, its synthesis
stages and a work folder of its own. The tool layer is described in
``tools/README.rst``.

8. Timing views
===============

Each level's timing views and LEF abstract are written by ``make views``
from ``final.odb`` with ``flow/common/views.tcl``: a Liberty view for each
of the slow, typical and fast corners at the lane, and for the slow and
fast corners at the top. The lane flow ends with its views, which the top
reads, and ``make handoff`` writes the top's. Each corner is written in a
session of its own, because with several corners loaded a view takes the
slow corner's clock-to-output and hides hold misses at the next level. The
session reads the views of the level's macros at its own corner (at the
top, the lane's view and the SRAM models), and it stops if a macro has
none. The SDC files are read from copies without their
``set_driving_cell`` lines, since the model would count the clock port's
driver into every arc. The session reads the finish stage's SPEF of the
same database, because the timer sees wires only through a SPEF. Without
it the lane's arcs left out its wires, up to 89 ps on the late arcs to
``up_data`` and ``scan_out`` (run top-015).

The view carries both modes, so that the top can time the lane in shift
mode from its ``scan_clk`` pin through the lane's own test clock muxes.
A functional model is written first, from the functional SDC. The shift SDC
is then read on top of it, which selects ``scan_clk`` at every test clock
mux and holds the functional clocks, and a shift model is written. Every
timing group of the shift model that is related to ``scan_clk``, and the
groups of the ``scan_clk`` pin itself (pulse width, period and insertion),
are added to the functional model, with the shift model's table templates
renamed. The functional groups are thus exactly those of a functional
view. Both models stay in ``views/`` of the build folder. In run top-013
a single model written with ``scan_mode`` and ``scan_en`` free moved
functional arcs by up to 24 ps at SS (the early fall of eight ``tx_data``
bits by 16.7 ps and the late rise of ``tx_fclk`` by 5.1 ps), because the
cells' timing conditions are then no longer those of functional mode.

The slow view of run top-013 contains the groups given in the following
table.

=====================================  ===========  ========================
Groups                                 Count        Related to
=====================================  ===========  ========================
Functional arcs, checks and insertion  2,053        ``clk_core``, ``clk_wd``,
                                                    ``rx_clk``
Shift arcs and checks                  2,057        ``scan_clk``
Insertion at ``scan_clk``              2            ``scan_clk`` pin
=====================================  ===========  ========================

The insertion from each clock pin to the lane's registers at a pin slew
of 20 ps, in the views of run top-013, written before the views read the
lane's wires, is given in
the following table (ps). The ``scan_clk`` pin reaches the registers of
all three domains, so its range spans them.

============  ================  ================
Pin           SS, min to max    FF, min to max
============  ================  ================
``clk_core``  112.9 to 147.5    72.3 to 92.3
``clk_wd``    78.4 to 91.0      50.6 to 57.8
``rx_clk``    217.1 to 243.5    132.6 to 147.6
``scan_clk``  123.9 to 281.0    78.9 to 170.7
============  ================  ================

The top's SRAMs have a typical model only, so the top's slow and fast views
time them alike, and the library comment of each marks it as an estimate.
Every view is checked as soon as it is written, by
``scripts/check_views.py``, for the arc from ``clk_wd`` to each ``tx_fclk``
pin, insertion at each clock input and setup and hold at every other input.
``scan_en`` and ``scan_mode`` are constant in both modes and are exempt, and
the resets, which have no hold relation, need a setup check only. A view
that misses any of these is deleted and the target fails.

The abstract is written in the slow session by ``flow/LEVEL/abstract.tcl``.
The lane's grows and merges the shapes of each layer, after removing the M6
blockage, so that the band kept for the top stays open. The top's blocks
every layer up to M7 over the whole die. On M8 and M9, which carry the
supply mesh alone, it blocks only the mesh's shapes, and the M9 straps are
the supply pins, so the chip can route between the M8 straps and land its
bumps on the M9 pins.

9. Hand-off
===========

``make handoff HANDOFF_RUN_LANE=RUN HANDOFF_RUN_TOP=RUN`` collects both
levels for chip integration in ``build/handoff/release-R/pce_lane/`` and
``build/handoff/release-R/pce_top/``, where R is ``HANDOFF_RELEASE`` (1.2 by
default), from the flow's own builds. Each variable names the sign-off run of that
level's layout, a folder under ``SIGNOFF_RUNS`` (``build/signoff`` by
default) whose ``report.json`` gives the verdict. The target first brings
the routed database and the views up to date through the flow's own rules.
Nothing that it writes is committed.

The following table gives the files of each folder, where DESIGN is
``pce_lane`` or ``pce_top``.

========================================  ===================================================
File                                      Content
========================================  ===================================================
``DESIGN.odb``, ``DESIGN.def``            routed database of the finish stage, and its DEF
``DESIGN.gds``                            layout, the top's with the lanes' GDS merged in
``DESIGN.lef``                            abstract
``DESIGN_slow.lib``, ``DESIGN_fast.lib``  timing views at SS and FF
``pce_lane_typical.lib``                  lane only, the timing view at TT
``DESIGN.v``                              final gate netlist
``DESIGN.spef``                           parasitics of the finish stage's extraction
``LEVEL_func.sdc``, ``LEVEL_shift.sdc``   constraints of each mode as sign-off reads them
``lane_common.sdc``                       lane only, sourced by ``lane_func.sdc``
``skew_ss.rpt``, ``skew_ff.rpt``          lane only, the report of ``make skew``
``top_phy_pins.csv``                      top only, the PHY pin order of ``make top-report``
``phy_skew_*.rpt``                        top only, the per-lane reports of ``make phy-skew``
``manifest.txt``                          the manifest described below
========================================  ===================================================

Of the top's skew reports, ``phy_skew_ss.rpt`` and ``phy_skew_ff.rpt`` must
exist, and any other ``phy_skew_*.rpt`` comes along. One SPEF serves every
corner, because the platform's extraction rules hold a single model, and
the target fails if they hold more. Every SDC sources sign-off's clock
arrival helper (``/opt/signoff/sdc.tcl``), which is not handed off.

The manifest gives the following:

* the commit, and whether the tree was dirty,
* the sign-off run, its verdict and every file that it read which has
  changed since,
* the estimate mark of each view and the files that each SDC sources,
* the signal pins by side and layer, the share of each routing layer that
  the abstract blocks, and the layout's blockages that it leaves open (the
  lane's M6 band),
* at the top, what the abstract leaves on M8 and M9, with the bump
  positions cited from the top floorplan,
* the cells of the GDS that come from another layout or have none (at the
  top, the lanes are compared with the lane's GDS, and the SRAM cells are
  empty because the platform's fakeram has no layout),
* at the top, the PHY pin order, held port by port to the abstract's pins,
* the first line and the pass and FAIL counts of each report,
* the SHA-256 and size of every file.

A missing file, report or sign-off report fails the target, but everything
that exists is still collected and the manifest marks the folder as
incomplete. ``make handoff-check``, with which ``make handoff`` ends, fails
on a listed file that is missing, empty or changed since its checksum, on
a file that the manifest does not list, and on any file of the level that
the manifest lacks. ``make handoff-case`` (``LEVEL=lane`` or ``top``) must
see both checks fail, on a copy of the slow view without the ``clk_wd``
arcs of ``tx_fclk`` and the hold checks of one input, and on a copy of the
folder with an empty GDS and no fast view.

On the routed builds of both levels whose content keys match commit
069cdd3, ``make handoff`` at commit da7f666 took 3 min 36 s with every view
written anew, as after a fresh checkout, and 1 min 8 s with the views up
to date. The five view sessions took about 2 min 30 s. The lane's LEF and
three views were byte-identical to those written before the top's views
were added. The run failed only because the top's ``phy_skew`` reports did
not exist. The lane's manifest names signoff-lane-5 (OPEN), every file of
which is unchanged. The top's names signoff-top-3 (FAIL), whose
``final.def`` and ``final.gds`` differ from the build, which carries the
slew buffers of the later ECO.

In the closure run of commit fa81a14, ``make handoff
HANDOFF_RUN_LANE=lane HANDOFF_RUN_TOP=top`` first stopped on the top with
``KeyError: 'port'``, because the script read the pin order file's comment
block as its header; commit 2190781 skips that block. The run then wrote
14 files for the lane and 13 for the top in 53 s, the top's two views
included, and 20 s once they were written, and the check passed both
folders. Each manifest names the sign-off run with SIGNOFF PASS, and every
file that the run read was unchanged (runs/release-1.0.rst, section 7).

10. Layout pictures
===================

``make image`` draws the pictures in ``doc/images`` from the level's routed
DEF, which ``IMAGE_DEF`` can point at another build. OpenROAD's viewer
draws two views of every layout picture over the same area. The layout
view holds the cells, the signal wires, the pins and the labels. The grid
view holds the supply grid alone, without the M1 and M2 rails, which
would fill every row at these scales. KLayout then lays the grid view over
the layout view at 20% opacity (``IMAGE_GRID_OPACITY``), so that the grid
is seen dimmed and the wires under it stay visible. In the top, M8 and M9
carry only the grid and the bump straps, and they appear in the grid view
alone. The heat map is drawn with the viewer's default controls.

The lanes appear in the top as their LEF abstract, so the top pictures show
each lane's obstructions and pins but not its cells, which
``lane_routed.png`` shows. A cell row (0.27 um) is narrower than a pixel in
every picture but the crop, so the placed cells show as the texture under
the wires. In the crop the top's own cell groups beside the SRAMs can be
seen.

Each lane is labeled with its instance name. Each SRAM is labeled above the
macro with the memory that holds it (``fail log``, ``vector`` or ``pass
map`` and its index), and a label that would overlap another is moved up a
row. The small picture names the lanes only. The lane picture names every
unit of 100 registers or more in its right margin, at the mean height of
the unit's registers, because the lane is laid out in bands across its
width.

The pictures are given in the following table.

===========================  ======  ================================  ===========
File                         Level   Area                              um/pixel
===========================  ======  ================================  ===========
``top_routed.png``           top     whole die, 2400 x 494 px          0.465
``top_routed_small.png``     top     whole die, 800 x 164 px           1.395
``top_routed_lane3.png``     top     lane 3 and the SRAMs above it,    0.137
                                     1000 x 1673 px
``top_placed.png``           top     placement density heat map        1.0
``lane_routed.png``          lane    whole lane and a margin for the   0.126
                                     unit names, 1200 x 757 px
===========================  ======  ================================  ===========

The pictures were drawn by ``make image LEVEL=lane`` and ``make image
LEVEL=top`` on a build of the release 1.2 layouts (runs lane-010 and
top-018), which the release run signoff-lane-13 and signoff-top-11
rebuilt.

11. Functional ECO scripts
==========================

The functional ECO of release 1.1, which built the ``EDC_FAIL_WORDS``
register into the routed release 1.0 lane, is not part of the flow: the
register is in the sources, and both levels are laid out from them. Its
patches in ``eco/``, ``flow/common/eco1.mk``, ``flow/lane/eco1.tcl``,
``flow/top/eco1.tcl``, ``flow/lane/image_eco1.tcl``, the ``scripts/eco_*.py``
scripts with their faulty cases in ``tests/cases``, ``signoff/lane_eco1.toml``,
``signoff/top_eco1.toml`` and ``designs/*_eco1.json`` stay in the tree and
run at commit 8baf983, whose Makefile includes ``eco1.mk`` and whose
section 11 of this document describes them. ``runs/eco1.rst`` records their
runs.
