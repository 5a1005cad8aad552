.. ============================================================================
.. floorplan.rst  Top floorplan and power grid
.. ============================================================================

=============================
Kiwano-PCE top floorplan
=============================

1. Floorplan
============

The top level follows the data flow from the PHY on the south edge to the
tester link on the north edge. The eight lanes are hardened macros placed in
one row along the south edge, ``u_lane0`` at the west end, with the wide side
of each lane facing its PHY slice. Every RX, TX and PHY control port of lane N
lies on the south edge directly under the lane pin that it serves, so the top
keeps the lane's own PHY pin order. The lanes stand on a strip of six rows
that holds one buffer for each of these ports. The CA slice ports are at the middle of
the south edge, in the channel between lanes 3 and 4.

The strip above the lanes holds the top's own logic and its 14 SRAMs. Each
lane's fail-log SRAM sits above that lane, close to the pins of its ``up_*``
lines. The four vector SRAMs and the two pass maps form a block at the
centre, below the tester link. The tester link, ``clk_core``, ``core_rst_n``
and the scan ports are on the north edge, with ``clk_core`` at its centre.

The relay registers of each lane's ``stop_fail`` and ``tx_room`` stand in
the two rows directly above that lane's pins, which lie at its north-east
corner. The placement script finds each from its lane pin, through at
most three gates, and fixes it there before the first placement. Left to
the placer, all sixteen sat at the centre beside their loads, and timed
flat with the lanes' own netlists the ``tx_room`` line of lane 6 missed
setup by 120 ps over its 430 ps of wire (first layout of run top-012).

The scripts place every macro and port by querying the netlist and the
macros' views, and the die width follows the lane outline, so a new lane
abstract moves the row, the SRAMs above it and the PHY ports with its pins.
Figures that rest on the lane's abstract or on the SRAMs' typical-only views
are estimates.

The regions of the die for the lane outline of 131.76 by 99.09 um are given
in the following table (x and y in um, lower left corner).

===========================  =========  =========  =========  =========
Region                        x          y          Width      Height
===========================  =========  =========  =========  =========
Die                           0          0          1150.000   230.000
Core                          1.080      1.080      1147.824   227.610
PHY port buffer strip         1.080      1.080      1147.824   1.620
Lane row                      6.912      3.780      1135.728   99.090
Relay band above the lanes    1.080      102.870    1147.824   13.770
Fail-log row                  see 3      116.640               42.000
Centre SRAM block             484.272    125.280    180.016    84.000
Link band                     1.080      209.280    1147.824   19.410
===========================  =========  =========  =========  =========

2. Sizes
========

The width is set by the lane row. The channel between two lanes may be at
most 12 um. Macro origins are kept on a 0.432 um grid, which is a whole
number of placement sites (0.054 um) and of M3 and M5 tracks (0.036 and
0.048 um), so the lane pins fall on the top's tracks. For a lane 131.76 um
wide the lane pitch is 143.424 um (332 grid steps) and each channel is
11.664 um. Eight lanes and seven channels take 1,135.7 um, and the die adds
7 um at each end, rounded up to a whole um, which gives 1,150 um.

The height is set by the macros stacked above a lane, as given in the
following table.

=============================================  ============
Item                                            Height (um)
=============================================  ============
Core margin, south                              1.08
PHY port buffer strip (six rows)                1.62
Row halo below the lanes                        1.08
Lane                                            99.09
Relay band (stop relays, ``up_*`` registers)    13.77
Logic below the centre SRAMs                    8.64
Vector SRAM                                     84.00
Link band (tester link, port buffers)           19.41
Core margin, north (the core ends on a row)     1.31
Total                                           230.00
=============================================  ============

The SRAM rows are placed on a 2.16 um grid (section 3), which widens the
relay band to 13.77 um. The die is 230 um high so that each rail gets six staggered rows of bumps on
the 40 um grid of section 7. The top's own logic of about 30,000 instances
takes a few percent of the strip, so the strip is far from full.

Rows are cut 2.16 um from every macro side and 1.08 um above and below it.
Row pieces shorter than 14 um would get no tap cell and are dropped. This
removes every row from the channels between lanes and from the two ends of
the lane row, so no cell is placed there.

3. Macros
=========

The fakeram pins all lie on the west edge of the SRAM, on M4. Orientation N
(R0) faces them west and FN (mirrored) faces them east. Each SRAM faces the
logic that it serves, and every facing pair leaves a 24 um logic column
between its pin edges, which holds the hold buffers that the SRAM inputs need
(about 50 ps at every corner). The placements are given in the following
table.

================================  ===============  ===========  ======================  ==========
Instance                          Cell             Orientation  Origin (um)             Pins face
================================  ===============  ===========  ======================  ==========
``u_laneN``                       ``pce_lane``     N            6.912 + 143.424N, 3.78  south
``u_vector_mem.g_ram[0]``         fakeram_256x128  FN           484.272, 125.280        east
``u_vector_mem.g_ram[1]``         fakeram_256x128  N            524.880, 125.280        west
``u_pass_map.g_map[0]``           fakeram_256x64   FN           545.616, 168.480        east
``u_pass_map.g_map[1]``           fakeram_256x64   N            586.224, 168.480        west
``u_vector_mem.g_ram[2]``         fakeram_256x128  FN           606.960, 125.280        east
``u_vector_mem.g_ram[3]``         fakeram_256x128  N            647.568, 125.280        west
``g_fail_log[0]`` to ``[2]``      fakeram_256x64   FN           centred on the lane     east
``g_fail_log[3]``                 fakeram_256x64   FN           west end of lane 3      east
``g_fail_log[4]``                 fakeram_256x64   N            east end of lane 4      west
``g_fail_log[5]`` to ``[7]``      fakeram_256x64   N            centred on the lane     west
================================  ===============  ===========  ======================  ==========

A lane's PHY pins face south and its top-facing pins north. The fail logs
sit at y = 116.64 um. Every SRAM origin lies on a 2.16 um grid in y, a whole
number of rows (0.27 um) and of M4 tracks (0.048 um), so that each M4 pin
of the fakeram lies on a track. Off that grid the router found no access
to 1,346 SRAM pins. The two vector sets face each other in pairs on either
side of the pass maps, so that the broadcast register between them is at
most about 60 um from any vector SRAM pin. The fail logs of lanes 3 and 4
are moved to the outer ends of their lanes to clear the centre block. The
instances are found by cell, and fail logs and pass maps by the words
``fail`` and ``pass`` in their names, with the lane number as the first
number after ``fail``.

4. Ports
========

The port groups are placed as given in the following table.

===================================================  =====  =======================================  ==========
Ports                                                Edge   Position                                 Layer
===================================================  =====  =======================================  ==========
``rx_*``, ``tx_*``, ``clk_wd``, ``phy_*`` of lane N  south  under the lane pin that each one serves  lane pin's
``ca_*``                                             south  channel between lanes 3 and 4            M5
``clk_core``                                         north  centre (575.0 um)                        M5
``tl_in_*``, ``core_rst_n``                          north  515.0 to 574.0 um                        M5
``tl_out_*``                                         north  576.0 to 635.0 um                        M5
``scan_in`` and ``scan_out`` bits 8N to 8N+7         north  over lane N                              M5
``scan_clk``, ``scan_mode``, ``scan_en``, 64 to 67   north  637.0 to 647.0 um                        M5
===================================================  =====  =======================================  ==========

Every port has a buffer, as the sign-off port check requires. Each PHY port
reaches its lane pin through one BUFx4 (LVT) in the strip of six rows under
the lanes. The placement script puts these 5,280 buffers in pin order, each
on the free site nearest under its pin in any of the six rows, and fixes
them. TX data, ``tx_valid``, ``tx_flush`` and ``tx_fclk`` of a lane therefore
see the same cell and wires within 1.6 um of each other in length, so the
buffers add the same delay to data and forwarded clock and the TX window is
kept. The buffers are LVT because the RVT cell took 64 ps at SS, and 5% of
the whole ``clk_wd`` to TX pin delay counts against the window on each side.
The floorplan stops with an error if any port is left unplaced.

5. Routing and the M6 band
==========================

The top routes on M2 to M7. Over a lane only M6 and M7 are open to it. The
lane keeps its own M6 wiring and straps out of the northern third of its
height, so the top can run its east-west buses in that band. The lane's
abstract leaves small holes in its M1 to M5 obstructions, so the routing
stage closes each lane on those layers with routing obstructions of its
own, except for a 0.5 um margin along the north and south edges where the
lane pins are reached. For a lane
99.09 um high the band is 34.7 um high, and beside its two supply strap
pairs it leaves 516 of the lane's 1,548 M6 tracks free, at the 64 nm pitch.

The band carries the ``bc_*`` trunk (``bc_valid``, ``bc_kind`` and
``bc_data``, 283 signals) from the broadcast register at the centre to every
lane, and the relayed ``stop_fail`` and ``tx_room`` lines of the lanes farther
from the centre. Each lane's ``up_*`` goes straight north to its own fail-log
writer and does not enter the band. The demand on each segment is given in the
following table.

=================  =========  ====================  ======  =======  =====
Band over lane     ``bc_*``   ``stop_fail``,         Total   Tracks   Use
                              ``tx_room``
=================  =========  ====================  ======  =======  =====
0 and 7            283        0                     283     498      57%
1 and 6            283        2                     285     498      57%
2 and 5            283        4                     287     498      58%
3 and 4            283        6                     289     498      58%
=================  =========  ====================  ======  =======  =====

The remaining 209 tracks of each segment leave room for the drops to the lane
pins and for detours. The power grid puts no M6 strap over the lane row. In
the global routes of the placed top the router took most of the trunk
through the strip above the row, and the band carried at most 92 nets across
any cut.

6. Power grid
=============

The top grid joins the lanes' M6 straps from M7 and feeds an M8/M9 mesh,
which is fed at M9 points under the bumps. The layers are given in the
following table.

=====  ==========  ==========  ==========  ==============================================
Layer  Direction   Width (um)  Pitch (um)  Extent
=====  ==========  ==========  ==========  ==============================================
M1     horizontal  0.018       0.54        rails along the top's rows
M2     horizontal  0.018       0.54        rails along the top's rows
M5     vertical    0.12        5.4         top strip and PHY buffer strip, 2.16 over
                                           each SRAM
M6     horizontal  0.288       8.64        top strip only, from 2 um above the lane row
M6     horizontal  0.288       one pair    PHY buffer strip, VDD at y = 1.646 and VSS at
                                           2.134 um
M7     vertical    0.544       10.8        top strip, channels and PHY buffer strip
M7     vertical    0.544       10.8        over each lane, VDD and VSS pairs 0.096 um
                                           apart, one pair over the lane's middle
M8     horizontal  1.6         5.4         whole die
M9     vertical    4.0         40          whole die, under the bump columns
=====  ==========  ==========  ==========  ==============================================

Each pitch holds one VDD and one VSS strap. Over the lanes, the lane grid
lays its own M7 pairs in place of the strip's M7, with one pair over the
lane's middle, because sign-off's drop analysis takes each lane's current
in at the middle of each of its M6 pin shapes (section 7). M7 crosses the
lane's M6 straps outside the band and joins them with vias whose cuts are spread to
0.34 by 0.08 um, because the default arrays break the V6 spacing rule. The
M8 to M9 vias use a 0.114 um cut pitch for the same reason. The SRAMs' M4
supply pins are joined by M5 straps over each SRAM, and those to the M6
straps of the strip.

The PHY port buffers stand in six rows under the lanes, far from the M6
straps of the top strip. One VDD and one VSS strap of M6 run the length of
the die along these rows, 0.2 um apart and centred on them. The M5 straps
take the rows' rails up to them, and every M7 strap that crosses them
joins them with a V6 array, so the strip's current reaches the M8 mesh
within about 5 um instead of running some 95 um up the M5 straps of the
channels between lanes.

These straps are kept 1.5 um clear of the lane edge. The technology LEF
asks 0.034 um between any two V6 cuts. Under each M7 strap one cut array
sits on the strip strap and another, of the lane grid, on the lane's lowest
M6 strap of the same rail. An array fills its strap's full 0.288 um height,
so the two arrays are as far apart as the facing edges of the two straps.
In the lane's current view its lowest straps lie 1.449 um (VSS) and
1.833 um (VDD) inside the lane, but the lane's own grid may start at its
edge. The regular M6 pattern put a pair of straps 0.23 um below the edge,
and detailed routing ended on V6 cut-spacing faults there (run top-010).
With the clearance of 1.5 um the arrays stay more than 40 times the rule
apart even for a lane strap on the edge. Centred on the six rows
(1.08 to 2.70 um), the pair leaves 0.422 um to each row edge and 1.502 um
to the lanes. The grid stage stops if the straps come nearer the lanes
than 1.5 um, and it removes any M6 shape or V5 or V6 via of the regular
pattern that falls between them and 0.5 um above the lane edge.

7. Bumps and static IR drop
===========================

The static drop is shared as 1% in the lane and 2% at the top, 12.6 mV of
the 0.63 V supply at SS. The power is estimated in the following table.

=================================  ======  =============  ============
Load                               Count   Each (mW)      Total (mW)
=================================  ======  =============  ============
Lane                               8       40             320
fakeram_256x128                    4       6              24
fakeram_256x64                     10      4              40
Top logic, 30,000 instances        1       25             25
Total                                                     409
=================================  ======  =============  ============

The lane figure is an estimate for about 34,000 instances at 1.35 GHz and is
replaced by the lane's own power once it has been measured. Over the
0.257 mm2 die this is 1.59 W/mm2, a current density J of 2.53 uA/um2 at
0.63 V.

Each rail's bumps lie on a square grid of pitch p, with an M9 strap of that
rail under every bump column. The VSS grid is offset by p/2 in x and y from
the VDD grid. The mesh drop is worked out from two uniformly loaded strap
segments, with a sheet resistance R of 0.4 ohm per square taken for both M8
and M9 as a pessimistic value for the thin upper metal.

* An M9 strap of width w9 collects the current of a band p wide and is fed
  every p along its length. Its worst drop is J R p^3 / (8 w9).
* An M8 strap of width w8 collects a band of one M8 pitch s8 (8.64 um) and
  carries it at most p/2 to the nearest M9 strap of its rail. Its worst drop
  is J R s8 p^2 / (8 w8).

The drop for three bump pitches is given in the following table
(w8 = w9 = 1.6 um).

==========  ============  ============  ============  ============
p (um)      M9 (mV)       M8 (mV)       Total (mV)    Of 0.63 V
==========  ============  ============  ============  ============
50          10.2          1.8           12.0          1.9%
40          5.2           1.1           6.3           1.0%
30          2.2           0.6           2.8           0.4%
==========  ============  ============  ============  ============

A pitch of 50 um leaves nothing of the 2% for M7, the vias and the lane
contacts. The bump pitch is therefore 40 um for each rail, and neighbouring
VDD and VSS bumps are 28.3 um apart. The bump positions are given in the
following table (um, i from 0 to 28 for VDD and 0 to 27 for VSS, j from 0
to 5). On the 1,150 um die a 29th VSS column would fall on the east edge.

=====  ============  ============
Rail   x             y
=====  ============  ============
VDD    10 + 40i      5 + 40j
VSS    30 + 40i      25 + 40j
=====  ============  ============

Both rails get six rows of bumps over the 230 um height, so the lanes, which
draw most of the current, are fed alike by both. These points are the
grid's sources at sign-off.

The current density is not uniform. At sign-off's power the four vector
SRAMs and the two pass maps at the centre draw 55 mW over about
15,000 um2, more than twice the mean density of the estimate above, and
sign-off takes each SRAM's current at one point. With 1.6 um M9 straps
the centre dropped 15.1 mV on VDD and 15.6 mV on VSS (run top-011), over
the top's share of 14 mV at the 0.7 V that sign-off analyses. At twice the
density the M9 term of the table above doubles to 10.4 mV, so the M9
straps are widened to 4 um, which brings it to 4.2 mV at twice the density
(2.1 mV at the mean). Each rail's straps are still 16 um apart.

Sign-off's drop analysis of run top-012, at the workload's power, is given
in the following table (worst drop in each region, mV).

==========================  ============  ============  ============  ============
Region                      VDD top-011   VSS top-011   VDD top-012   VSS top-012
==========================  ============  ============  ============  ============
PHY buffer strip            94.2          76.0          0.9           1.2
Relay band                  6.5           7.6           4.4           4.2
Fail-log row                10.5          10.2          7.9           8.1
Centre and link band        15.1          15.6          9.1           10.2
Worst, of 0.7 V             13.46%        10.86%        1.29%         1.45%
==========================  ============  ============  ============  ============

The worst drops of top-012 are at the pass maps' single current points,
and every other cell of the top drops at most 8.1 mV. Figures that rest on
the SRAMs' typical-only power are estimates.

In signoff-top-2 the worst drop moved into the lanes, 2.37% on VDD at lane
3 and 2.42% on VSS at lane 4. Sign-off ties each supply pin of a block to
one node at the middle of the pin shape, and the lane's M6 pins are single
straps across its width, so all of a lane's 33 mA enters at its middle and
runs along the lane's 0.288 um M6 (1.32 ohm/um) to the nearest V6 array.
With the strip's M7 at a 10.8 um pitch, the nearest strap of a rail lay
0.1 to 5.3 um from a lane's middle, which made the drop alternate between
odd and even lanes. An estimate with the same solver and powers
apportioned the drop at lane 3 as given in the following table.

==========  ===========
Part        VDD, lane 3
==========  ===========
M6 pin      1.28%
M8          0.51%
V6          0.23%
M9          0.21%
M7          0.10%
V7, V8      0.04%
Total       2.37%
==========  ===========

A lane's real current is spread over its area: with the lane's M6 taken
as ideal, every lane drops 0.26 to 0.32% in the same estimate, so much of
the figure follows the lumped model of the block rather than the grid. The
lane grid now lays M7 pairs with one pair over each lane's middle, and M8
is at a 5.4 um pitch in place of 8.64 um. On the 1,116 um die this took
the estimate from 2.23% and 2.26% to 1.21% and 1.28%, with the pass maps'
single current points worst, and sign-off measured the same 1.21% on VDD
and 1.28% on VSS (signoff-top-3, and again in signoff-top-5). M8 carries no signals, and over each
lane the pairs close about 35 fewer M7 tracks than the strip's M7 did.

8. Clock tree
=============

``clk_core`` enters at the centre of the north edge. One tree is built from
the port to the top's registers, behind the test clock multiplexer, and to
the eight lanes' ``clk_core`` pins. The lane's timing view gives the clock
delay inside the lane (about 160 ps at SS), and the tree builder balances
each lane pin that much earlier than the top's registers, so that the
lanes' registers and the top's are clocked together. The skew bound given
to the builder is 40 ps.

The tree builder would put the SRAMs on one macro tree with the lanes and
clock them well ahead of their registers. Their clock pins are therefore
taken off the net for the build. Afterwards each SRAM gets a copy of the
leaf buffer of its nearest register, fed from the same net and placed at
its clock pin. Hung directly on the leaf net, an SRAM saw 200 ps of clock
slew and lost 80 ps of setup.

The PHY clocks ``clk_wd[N]`` and ``rx_clk[N]`` reach a single lane pin
each, through the port buffer, and get no tree. ``scan_clk`` gets a tree to
the lanes' ``scan_clk`` pins and the test clock multiplexer.

In shift mode a lane's registers take ``scan_clk`` from its ``scan_clk``
pin through the lane's own clock multiplexers, in place of ``clk_core``,
and the top's registers take it through the top's test clock multiplexer
and the whole ``clk_core`` tree. The lane's timing view has no arcs at its
``scan_clk`` pin, so the tree builder balances that pin as a plain load. It
reached lanes 4 and 5 about 120 ps before the others and before their own
``clk_core`` pins see ``scan_clk`` through the test clock multiplexer, and
flat timing missed shift-mode hold at their TX ports by 68.7 ps against
the mean ``scan_clk`` arrival that the shift-mode port budgets use (run
top-011). After the tree, with ``scan_mode`` held at 1, each lane's
``scan_clk`` pin is therefore delayed by buffers (BUFx2, LVT) placed beside
it, until every lane's ``scan_clk`` pin trails its ``clk_core`` pin by the
same amount, that of the latest lane. In run top-012 this took 14 buffers
(6 each for lanes 4 and 5), the eight pins then lay within 26 ps of each
other at SS, and flat shift-mode hold at the TX ports rose to -15.4 ps at
SS and -19.5 ps at FF. What remains comes from inside the lanes, whose TX
launch flops are clocked well before the bulk of their own registers.

After the tree the constraints are read again with the tree marked as
built, so that the port budgets count from the propagated clock, and setup
and hold are repaired at SS and FF before the cells are legalized.

The routed tree of run top-012 is given in the following table, from the
layout report on the extracted layout. Arrivals are the latest late ones
with the 5% derate, skews are spreads of the late arrivals, and a lane
register's arrival is its clock pin's plus the lane's internal delay from
its view.

==============================  ================  ================  ========
``clk_core`` sinks              SS (ps)           FF (ps)           Limit
==============================  ================  ================  ========
Top's 8,103 registers, latest   504.0             311.9
Lane ``clk_core`` pins, latest  345.7             218.3
Insertion at lane registers     493.9             310.2             640
Skew, lane ``clk_core`` pins    22.9              16.6
Skew, lane registers            22.8              16.6              60
Skew, top's registers           26.6              13.5              60
Skew, every register            33.0              18.3              120
==============================  ================  ================  ========

9. Routing, ECO and finish
==========================

Setup and hold are repaired on the global routes, without removing the
buffers that the design repair put on long wires. The ``bc_*`` trunk needs
this repair, because placement estimates its wires on the platform's mean
layer. A layout that still misses setup by a third of the period stops
there. A smaller miss is routed, so that the ECO stage mends what it can
and the flow gate and sign-off read every end that stays open. The ECO stage extracts the routed layout and reads the
extraction back as SPEF once for each corner, as sign-off does. Only where
an end misses does it repair, without removing buffers or making cells
smaller: hold buffers are added on the routed database, the changed nets
are routed again by the detailed router, and the result is extracted and
timed again. The finish stage fills every row with the filler cells of all
three threshold voltages, writes ``final.odb``, ``final.def`` and
``final.v`` before any extraction, merges the GDS with KLayout
(``flow/top/gds.py``) and writes ``final.spef`` for flat timing. The GDS
holds the platform's cell layouts and the lane's own GDS. The fakeram
macros have no layout in the platform and stay black boxes, as sign-off
treats them.

The stage report of the finish stage, which the flow gate reads, times the
extraction read back once for each corner. The database carries no
parasitics, so before this the report timed the routed top with pin loads
alone. On the layout of run top-011 that read -9.5 ps of hold on
``clk_core`` and -1.7 ps on ``scan_clk`` at FF, where the extracted wires
give +5.6 ps on both, and a ``bc_*`` path into lane 4 showed no wire delay
at all.

Timed flat with the lanes' own netlists and parasitics, hold at the lanes'
input registers reads up to 35 ps worse at FF than the lanes' timing views
give at their pins (34.7 ps at lane 4's ``bc_data[25]`` in the first
layout of run top-012: +23.6 ps against the view, -11.1 ps flat). Most of
it is the lane's internal clock delay, which the fast view takes about
30 ps shorter than its own netlist gives. The ``bc_*`` paths into the lanes
nearest the broadcast register are short, so the ECO's hold repair aims
35 ps further at the lanes' ``clk_core`` pins (a pin clock uncertainty of
43 ps for the repair only). Far lanes already have over 70 ps of hold, so
only lanes 3 and 4 are padded, and the trunk to the far lanes keeps its
setup. In run top-012 this took 537 hold buffers and 296 resized cells.

10. Checks of the layout
========================

Two scripts of the project check what sign-off does not measure at the
top. Each is run by make and has a faulty case that must fail.

================================  =============================================  ==========================
Command                           Result                                         Faulty case
================================  =============================================  ==========================
``make flat-timing LEVEL=top``    setup at SS and hold at SS and FF per clock,   lane 3 read without its
                                  both modes, of the top and its eight lanes     parasitics
                                  as one netlist (``reports/flat_MODE.rpt``)
``make top-report LEVEL=top``     insertion and skew per clock, channel widths   lane 4 moved 6 um east
                                  and the PHY pin order, at SS and FF
                                  (``reports/layout_CORNER_MODE.rpt``)
================================  =============================================  ==========================

Flat timing links each level's routed netlist and reads the top's SPEF and
the lane's SPEF once for every lane copy (``read_spef -path``). A net
without parasitics fails it. The crossings between ``clk_core`` and the
PHY clocks inside the lanes are bounded by the lane's own constraints and
judged at its sign-off, so the flat run holds these clocks asynchronous.

The layout report takes a lane register's clock arrival as the arrival at
the lane's clock pin plus the lane's internal clock delay, which the lane's
timing view gives as a table over the pin's slew. Skew is the spread of
the late arrivals. The limits are those of the specification: 640 ps of
``clk_core`` insertion at the lane registers, 120 ps of skew over the block
and 60 ps over the top's own registers, 380 ps of PHY clock insertion and
channels of 12 um at most. The SS functional session also writes the PHY
pin order, ``doc/top_phy_pins.csv``, one line per port of the south edge
from west to east with its slice (PHY or CA), lane, signal, bit, layer and
position. It fails if a lane's port does not lie straight under the lane
pin that it serves, or if a port of the south edge serves neither a lane
nor the CA slice.

11. Per-lane PHY report
=======================

The per-lane PHY report (``make phy-skew LEVEL=top``) judges the TX and RX
targets of every lane at the die's PHY pins, through the port buffers and
the top's wires, where the lane's own skew report stops at the lane pins.
It links the two levels' routed netlists as flat timing does, reads the
top's SPEF and the lane's SPEF under each lane copy, and times the
functional constraints at SS and at FF, one corner per session. A single
corner is loaded because the latency of ``tx_fclk_N``, a generated clock
timed as data, mixes corners when several are loaded. The derates of the
constraints are taken off, since skew and insertion are physical figures.
A driver with a load but no parasitics fails the lane copy that holds it.

The figures are given in the following table. Each is one line per lane
in ``reports/phy_skew_CORNER.rpt``.

===================  ===================================================  ==========
Figure               Measured                                             Limit (ps)
===================  ===================================================  ==========
TX skew              early and late arrival of every ``tx_data_N``,        +-60
                     ``tx_valid[N]`` and ``tx_flush[N]`` port, less the
                     ``tx_fclk[N]`` fall at its port
RX pin-to-flop       spread of the delay from each ``rx_data_N`` and       under 60
                     ``rx_valid[N]`` port to the D pin of its capture
                     flop, which must be the pin's only endpoint
RX capture skew      spread of the ``rx_clk[N]`` arrival at the lane's     60
                     falling-edge ``rx_clk`` registers
Insertion            latest arrival from the ``rx_clk[N]`` and             380
                     ``clk_wd[N]`` die pins at the lane's registers
===================  ===================================================  ==========

The ``tx_fclk`` fall is the edge that leaves with the data, as the lane
timing constraints derive in their section 3. In the faulty case lane 3 is
read without its parasitics and the port buffer of ``rx_data_6[37]`` is
set to 150 ps, and each of the two lanes must fail its own line.

Two more checks cover targets of the whole block. ``make vt-mix
LEVEL=top`` gives the SLVT share of the logic cells of the lane, of the
top's own cells and of the block with its eight lanes, against 35%. Fill,
decap and tap cells are not counted. ``make ir-drop LEVEL=top`` adds the
static drop of the lane's and the top's sign-off runs for each rail and
holds the sum to 3%, which section 7 shares out as 1% and 2%. Their faulty
cases are a lane with every logic cell on SLVT, and a top run with too
much drop on VDD and no figure for VSS.

12. Status
==========

The top is signed off. In the release run of commit dab86c5 (``make
signoff`` from a clean clone, release 1.4 on this floorplan),
signoff-top-14 ends SIGNOFF PASS on the 131.76 by 99.09 um lane of
signoff-lane-16, which also passes. The top routes with no violation and
meets setup by 9.0 ps and hold by 2.6 ps in every mode and corner at
sign-off, both on the TX window at the PHY ports. Static drop is 1.30% on
VDD, worst at lane 5, and 1.20% on VSS, worst at lane 4, and 1.995% and
1.912% with the lane's drop added. DRC and LVS pass.

Flat timing with the lanes' netlists meets every functional clock at SS
and FF (``clk_core`` setup +19.4 ps at SS, hold +6.0 ps at FF) and
shift-mode hold by 8.1 ps at SS and 4.3 ps at FF. Every lane meets its TX
and RX budgets at the top's PHY pins (``make phy-skew``), and the top
report meets every clock tree target: 568.6 ps of ``clk_core`` insertion
at the lanes' registers against 640 ps, and 53.8 ps of skew over every
register at SS (section 8 gives the tree of run top-012, an earlier
layout).

Figures that rest on the SRAMs' typical-only views are estimates.
