.. ============================================================================
.. integration.rst  Chip integration of the Kiwano-PCE engine
.. ============================================================================

======================
Kiwano-PCE integration
======================

1. Design
=========

The memory-tester ASIC holds two copies of Kiwano-PCE (module ``pce_top``).
Each copy is one hard block of 1,150 by 230 um with eight instances of the
lane partition (``pce_lane``), 14 SRAMs and the top's own logic. It drives
eight GDDR6 channels through eight PHY slices along its south edge and one
CA slice at the middle of that edge, and it takes its packets from the
tester controller on a 64-bit link at its north edge. Both copies are built
from the same netlist, layout and views.

The ports, packets and registers are specified in *Kiwano-PCE interface*,
whose section 5 is the contract that the chip must meet. Figures that rest
on the SRAMs' typical-only views or on the lane's timing view are
estimates (section 9).

2. Outline and pins
===================

The two levels are given in the following table. The lanes are placed in
orientation R0 at x = 6.912 + 143.424N um and y = 3.78 um, lane 0 at the
west end, with channels of 11.664 um between them.

========  ================  ===============================  =============================
Level     Outline (um)      Routing layers                   Supply pins
========  ================  ===============================  =============================
pce_lane  131.76 by 99.09   M1 to M6, with the northern      M5 straps (24 per rail) and
                            band of M6 left to the top       M6 straps (14 per rail)
pce_top   1,150 by 230      signals on M2 to M7, M8 and M9   M9 straps (29 VDD, 28 VSS)
                            for the supply mesh alone
========  ================  ===============================  =============================

Every signal pin lies at the die edge. The lane's pins are 0.018 by
0.038 um on M3, and the top's M5 pins 0.024 by 0.084 um. Every top port
has a buffer, and each PHY port reaches its lane pin through one buffer
alone (*Kiwano-PCE top floorplan*, section 4). The pin sides are given in
the following table, with positions in um from the west edge on the routed
top of signoff-top-14 (unchanged since signoff-top-12).

=====  =====  =====  ============================================  ================================
Level  Edge   Pins   Signals                                       Position
=====  =====  =====  ============================================  ================================
lane   south  660    ``rx_*``, ``tx_*``, ``clk_wd``, ``rx_clk``,   in the order of *Lane
                     ``phy_dly``, ``phy_vref``                     floorplan*, section 2
lane   north  375    ``bc_*``, ``up_*``, ``stop_fail``,            in the same section
                     ``tx_room``, ``clk_core``, ``core_rst_n``,
                     ``lane_id``, scan
top    south  5,280  PHY ports of the eight lanes (M3)             8.109 to 1,141.461, each
                                                                   straight under its lane pin
top    south  50     ``ca_valid``, ``ca_ready``, ``ca_chan``,      570.060 to 579.516, between
                     ``ca_data`` (M5)                              lanes 3 and 4
top    north  1      ``clk_core`` (M5)                             575.004
top    north  67     ``tl_in_*``, ``core_rst_n`` (M5)              515.436 to 573.564
top    north  66     ``tl_out_*`` (M5)                             576.444 to 634.572
top    north  128    ``scan_in``, ``scan_out`` 0 to 63 (M5)        40 to 90 east of the west edge
                                                                   of lane N for bits 8N to 8N+7
top    north  11     ``scan_clk``, ``scan_mode``, ``scan_en``,     637.452 to 646.524
                     ``scan_in``, ``scan_out`` 64 to 67 (M5)
=====  =====  =====  ============================================  ================================

The top routes its signals on M2 to M7 over the whole die and lays its
supply mesh on M8 and M9, so the chip routes no wire across the engine.

3. Clocks
=========

3.1 Clocks from the chip
------------------------

The chip provides the clocks given in the following table. ``tx_fclk[N]``
is an output, ``clk_wd[N]`` inverted inside lane N.

==============  =========  =======================  ====================  ================
Port            Frequency  Source                   Uncertainty (ps),     Enters
                                                    setup / hold
==============  =========  =======================  ====================  ================
``clk_core``    1.35 GHz   chip PLL                 25 / 8                north, centre
``clk_wd[N]``   1.0 GHz    PHY transmit PLL         30 / 8                south, lane N
``rx_clk[N]``   1.0 GHz    read strobe of channel   30 / 8                south, lane N
                           N, through its PHY
``scan_clk``    100 MHz    tester                   30 / 8                north
==============  =========  =======================  ====================  ================

The insertion delays inside the engine are given in the following table
(``make top-report`` on the layout of signoff-top-14). Arrivals are late
ones with the 5% derate, and a lane register's arrival includes the lane's
internal delay from its timing view.

==============  ==================================  ================  ================  =====
Clock           Sinks                               SS (ps)           FF (ps)           Limit
==============  ==================================  ================  ================  =====
``clk_core``    8,565 top registers                 450.8 to 557.5    281.5 to 344.7
``clk_core``    lane registers, latest              568.6             355.4             640
``clk_core``    skew over every register            53.8              35.4              120
``clk_core``    skew over the top's registers       42.6              24.7              60
``clk_wd[N]``   lane registers, latest              151.9             95.4              380
``rx_clk[N]``   lane registers, latest              319.7             195.8             380
``scan_clk``    8,565 top registers, shift mode     655.0 to 785.4    403.0 to 480.5
``scan_clk``    eight lane ``scan_clk`` pins        420.3 to 491.2    250.5 to 309.8
==============  ==================================  ================  ================  =====

3.2 clk_core
------------

The top builds one tree from its ``clk_core`` port to its own registers and
to the eight lanes' ``clk_core`` pins (*Kiwano-PCE top floorplan*,
section 8). The 640 ps insertion budget of the specification is counted
from that port (*Kiwano-PCE specification*, section 5.3), and the engine
uses 568.6 ps of it at SS. If the chip counts the same limit from its own
clock root, its tree up to the engine's port can add no more than 71.4 ps
at SS. The skew over every register of the engine, lanes included, is
53.8 ps at SS against the limit of 120 ps.

The tester link and CA slice budgets count from the mean ``clk_core``
arrival at the top's registers (section 6). The chip's tree must therefore
reach the engine's port earlier than the chip's own registers at the far
end of those links, by the mean insertion of the top's registers, which
lie 528.7 to 640.0 ps behind the port at SS and 322.4 to 395.5 ps at FF.

3.3 PHY clocks
--------------

``clk_wd[N]`` and ``rx_clk[N]`` each reach one pin of lane N through one
port buffer and get no tree at the top. The RX word is captured on the
falling edge of ``rx_clk``, and ``tx_fclk`` rises on the falling edge of
``clk_wd``, so both clocks are timed at a 50% duty cycle. Their 30 ps setup
uncertainty is all that covers jitter and duty-cycle error. The eight
``clk_wd`` may come from one PLL, since no path joins two lanes' TX
domains, and every ``rx_clk`` is asynchronous to every other clock.

Each PHY clock must run for at least 8 cycles while its reset is low, and
without a break afterwards (*Kiwano-PCE interface*, sections 3.4 and 5).

3.4 scan_clk
------------

``scan_clk`` is the tester's shift clock. The top builds a tree from its
port to the test clock multiplexer of its own registers and to every
lane's ``scan_clk`` pin. Both modes are timed with the unused clocks
parked, so the chip must hold ``scan_clk`` low in functional mode, and
``clk_core``, every ``clk_wd`` and every ``rx_clk`` low in shift mode
(*Lane timing constraints*, section 6).

4. Resets
=========

The engine has 17 reset inputs, all active low and asynchronous. Each one
enters synchronizers of its own domain inside the engine, within 500 ps
of its port. Every low pulse that a clock edge samples is a reset, so the
chip must drive them without glitches. The resets are given in the
following table.

================  ==============  ===============================  ================================
Port              Edge            Synchronized to                  Low at power-up for at least
================  ==============  ===============================  ================================
``core_rst_n``    north           ``clk_core``, at the top and in  4 ``clk_core`` cycles
                                  each lane
``rx_rst_n[N]``   south, lane N   ``rx_clk[N]`` and ``clk_core``   8 running ``rx_clk[N]`` cycles
``tx_rst_n[N]``   south, lane N   ``clk_wd[N]`` and ``clk_core``   8 running ``clk_wd[N]`` cycles
================  ==============  ===============================  ================================

At power-up the chip holds every reset low with the clocks running and
raises them in the following order, which is that of the top testbench.

1. Every ``rx_rst_n`` and ``tx_rst_n``, once its PHY clock has run for at
   least 8 cycles with the reset low.
2. ``core_rst_n``, at least 10 ``clk_core`` cycles later.

``tl_in_ready`` then rises within five cycles (*Kiwano-PCE interface*,
section 4.8). While a lane's ``tx_rst_n`` is low, its TX FIFO takes no
word from the third ``clk_core`` edge that samples the reset, and its
``tx_room`` is low from the fourth, whether or not ``clk_wd`` has started.
A reset of all domains together leaves
``STATUS.RX_RESET`` and ``STATUS.TX_RESET`` clear. What a reset of one
domain alone does, and the first transfer that each port accepts after its
reset, are given in *Kiwano-PCE interface*, section 3.4.

The four-state reset simulation of the top raises ``core_rst_n`` first,
the opposite order, which no testbench run uses. It runs on the RTL, and
in the release run it left no control output unknown in 121 samples. Of the
103,591 registers, 59,589 were known after reset, and the 44,002 left
unknown are registers without a reset, as allowed.

5. PHY and CA slices
====================

5.1 Contract
------------

The points of the contract are given in the following table with the
sections of *Kiwano-PCE interface* that specify them.

=====  ==========  ================================================================
Slice  Section     Point
=====  ==========  ================================================================
PHY    3.4, 5      ``rx_clk`` and ``clk_wd`` run while their resets are low, and
                   without a break afterwards
PHY    3.1, 3.2    one RX word per ``rx_clk`` cycle, launched on the rising edge,
                   never held back
PHY    2.3, 3.2    the CRC of read word k on the EDC pins of RX entry
                   k + ``CTRL.EDC_DELAY``
PHY    3.5, 5      each launched word held until the write latency after its WRITE,
                   words and WRITEs paired in order
PHY    3.5, 5      ``tx_flush`` discards every held word and unpaired WRITE
PHY    3.7, 4.4    ``phy_dly`` and ``phy_vref`` set between sweep points
CA     4.3, 5      ``ca_ready`` at most once per PHY command slot
CA     4.5         ``ca_chan`` bit N selects channel N
CA     5           ``ca_valid`` ignored during the power-up reset
=====  ==========  ================================================================

5.2 Pin order
-------------

Lane N serves channel N, and the PHY slice of channel N lies south of it.
The pin order file (``doc/top_phy_pins.csv``) gives every pin of the south
edge from west to east with its slice, lane, signal, bit, channel pin and
UI, direction, top port, layer and x position. It is written by ``make
top-report`` from the routed top, which fails if a lane's port does not lie
straight under its lane pin. Each lane's 660 ports keep the lane's own
order (*Lane floorplan*, section 2), with ``rx_clk``, ``clk_wd`` and
``tx_fclk`` among the control pins between PHY pins 9 and 10. The CA
slice's 50 ports form a group of their own. The extent of each lane's
ports is given in the following table (x in um, from the file written from
the routed top of signoff-top-14, equal to that of signoff-top-12).

=========  =======  ===========  ======================  ===========
Lane       Channel  ``ca_chan``  Ports                   ``rx_clk``
=========  =======  ===========  ======================  ===========
u_lane0    0        bit 0        8.109 to 137.493        72.513
u_lane1    1        bit 1        151.533 to 280.917      215.937
u_lane2    2        bit 2        294.957 to 424.341      359.361
u_lane3    3        bit 3        438.381 to 567.765      502.785
u_lane4    4        bit 4        581.805 to 711.189      646.209
u_lane5    5        bit 5        725.229 to 854.613      789.633
u_lane6    6        bit 6        868.653 to 998.037      933.057
u_lane7    7        bit 7        1,012.077 to 1,141.461  1,076.481
=========  =======  ===========  ======================  ===========

The PHY slice of channel N must present its pins in the order of the
file's lines for lane N, so that every wire from an engine port runs south
without crossing another. The engine meets the RX budget and the TX window
at its own ports (section 6). The TX window leaves the PHY 60 ps on each
side of its 380 ps setup and hold (*Kiwano-PCE specification*,
section 3.4), and that margin is all that the chip's wires from the ports
to the serializer may spend on skew between data and ``tx_fclk``. In the
same way, the chip's RX wires must deliver each lane's data within 120 to
450 ps of its ``rx_clk`` edge at the engine's ports.

6. Port budgets
===============

The budgets at the lane's pins and at the top's ports are given in the
following table, from the locked limits, the sign-off configuration and
the SDC files of each level. Delays are min / max in ps. A TX window of
60 ps means an output delay of 60 ps (min) and -60 ps (max) against the
falling edge of ``tx_fclk`` that leaves with the word, with multicycles of
0 (setup) and -1 (hold).

=========================================  ===============================  ==================  ========================
Ports                                      Reference                        Lane pins           Top ports
=========================================  ===============================  ==================  ========================
``rx_data``, ``rx_valid``                  rising edge of ``rx_clk`` at     in 120 / 450        in 120 / 450
                                           the pin or port
``tx_data``, ``tx_valid``, ``tx_flush``    falling edge of ``tx_fclk``      window of 60        window of 60
``tl_*``, ``ca_*``                         mean ``clk_core`` arrival at     none                in and out 0 / 330
                                           the level's registers
``bc_*``, ``lane_id``                      the same                         in 40 / 540         inside the engine
``up_*``, ``stop_fail``, ``tx_room``       the same                         out 0 / 300         inside the engine
``phy_dly``, ``phy_vref``                  the same                         out 0 / 300         out 0 / 300
``scan_in``, functional mode               the same                         held at 0           in 0 / 330
``scan_out``, functional mode              the chain's clock at the lane,   out 0 / 300         out 0 / 200, and 1,000
                                           ``clk_core`` at the top                              max from a PHY clock
data inputs, shift mode                    mean ``scan_clk`` arrival        in 500 / 2,000      in 500 / 2,000
data outputs, shift mode                   the same                         out 0 / 2,000       out 0 / 2,000
resets, functional mode                    none                             500 max, no hold    500 max, no hold
=========================================  ===============================  ==================  ========================

At both levels the inputs are taken as driven by a BUFx4 and the clock
inputs by a BUFx8. The PHY outputs are loaded with 10 fF, and the top's
link, CA and scan outputs with 4 fF. The budgets of the lane's top-facing
pins are derived in *Lane timing constraints*, section 4.

At the top's ports, sign-off gave the TX window at least 9.0 ps of setup
slack and 2.6 ps of hold slack at every corner (signoff-top-14), and these
are the engine's worst setup and hold paths. The worst path between
registers and ports of the link and CA slice is an input, from
``tl_in_valid`` to the link receiver (27.7 ps of setup at SS in the same
run).

7. Scan
=======

Each engine has 68 scan chains. Chains 8L to 8L+7 run through lane L, and
chains 64 to 67 hold the top's own registers. Each chain lies in one clock
domain and shifts on ``scan_clk`` with ``scan_mode`` and ``scan_en`` high.
ASAP7 scan flops have an inverted output alone, so a chain of odd length
gives out the complement of what was shifted in. The top adds no inversion
on the way to or from the lanes: on the layout of signoff-top-14 the scan
simulation of the top shifted every chain at its reported length and polarity, and 2,609
flops captured their inputs. The chains are given in the following table,
from the chain reports of the lane of signoff-lane-16 and the top of
signoff-top-14.

======================  ============  ======  ========  ===================================
Chains                  Clock         Flops   Inverted  Note
======================  ============  ======  ========  ===================================
8L, 8L+1, 8L+3, 8L+4    ``clk_core``  1,650   no
8L+2, 8L+5              ``clk_core``  1,651   yes
8L+6                    ``rx_clk``    1,632   no        321 falling-edge flops at the head
8L+7                    ``clk_wd``    345     yes
64 to 66                ``clk_core``  2,141   yes
67                      ``clk_core``  2,142   no
======================  ============  ======  ========  ===================================

The 68 chains hold 103,597 flops, and the longest takes 21.4 us to load at
100 MHz. ``scan_in[k]`` and ``scan_out[k]`` of chain k lie on the north
edge (section 2). ``scan_mode`` and ``scan_en`` are held at 1 in shift and
at 0 in functional mode (*Kiwano-PCE specification*, section 2.2), and only
these two settings are timed. A capture cycle on ``scan_clk`` with
``scan_en`` low is covered by the scan simulation alone.

The engine takes each ``scan_in`` 500 to 2,000 ps after the ``scan_clk``
edge, and each ``scan_out`` may change from the edge on. A ``scan_out``
that drives a ``scan_in`` of the same or the other engine therefore needs
a lockup latch or at least 500 ps of delay.

8. Power
========

8.1 Supply connection
---------------------

The top's grid ends in M9 straps of 4 um that run over the whole height,
29 for VDD and 28 for VSS. The chip feeds them from above at the points given in
the following table (i from 0 to 28 for VDD and 0 to 27 for VSS, j from 0
to 5), which are the ideal supplies of the top's static drop analysis.

=====  ============  ============  ======
Rail   x (um)        y (um)        Points
=====  ============  ============  ======
VDD    10 + 40i      5 + 40j       174
VSS    30 + 40i      25 + 40j      168
=====  ============  ============  ======

M8 at a 5.4 um pitch carries the current to the M9 straps, and M7 takes
it down to the lanes' M6 straps and to the top's rows (*Kiwano-PCE top
floorplan*, sections 6 and 7). Sign-off's power analysis of the workload
gave 347.0 mW for the engine, each lane counted with the 25.67 mW of its
own run (signoff-top-14, signoff-lane-16). At 0.7 V this is 0.50 A on each
rail, or about 2.8 mA per VDD point and 3.0 mA per VSS point. It rests on the SRAMs' stated powers of 6 and
4 mW and is an estimate.

8.2 Static drop
---------------

The 3% static drop of each rail is shared as 1% in the lane and 2% at the
top (*Kiwano-PCE specification*, section 5.4). The top's analysis ends at
the lanes' supply pins and the lane's starts there, so the two add. What is
left of 3% is the share of the chip, from its supply to the M9 points. The
figures are given in the following table, in percent of the 0.7 V at which
sign-off analyses the drop.

==========================  =====  ======  ======  ===============
Part                        Share  VDD     VSS     Run
==========================  =====  ======  ======  ===============
Lane                        1%     0.698%  0.708%  signoff-lane-16
Top                         2%     1.297%  1.204%  signoff-top-14
Lane and top                3%     1.995%  1.912%
Left to the chip                   1.005%  1.088%
==========================  =====  ======  ======  ===============

The top's worst drop lies at a lane on both rails (lane 5 on VDD, lane 4
on VSS), so each sum is what that lane can see at most. The top's
figures rest on the SRAMs' stated power and are estimates.

9. Corners and models
=====================

Sign-off times both levels at the SS, TT and FF corners of the ASAP7
LVT, RVT and SLVT libraries, in both modes, with 5% OCV on cells and nets.
The 1.35 GHz is closed at SS (0.63 V, 100 C). The models behind the
figures are given in the following table.

============  ===============================================  ===================================
Part          Model                                            Estimate
============  ===============================================  ===================================
Cells         NLDM Liberty of each corner                      no
Wires         extracted SPEF, one set of RC rules for the      no, but every corner sees the same
              slow and the fast corner                         wire capacitance
SRAMs         typical-only Liberty at every corner with a      yes, every path and drop that
              10% derate, stated power, no layout              touches them
Lane view     Liberty view per corner, written from the        yes, checked by flat timing
              routed lane with its extracted wires, with the
              functional and shift arcs
Static drop   0.7 V, workload activity without cell delays,    yes, through the SRAM power
              ideal supplies at the bump points
============  ===============================================  ===================================

``make flat-timing`` times the top with the eight lanes' own netlists and
parasitics. On the layout of signoff-top-14 it met every functional clock
at SS and FF (``clk_core`` setup +19.4 ps at SS, hold +6.0 ps at FF) and
``scan_clk`` in shift mode (hold +8.1 ps at SS and +4.3 ps at FF). The
top's own views, which the chip times the engine with, rest on the lane's
view and the SRAMs' views in the same way.

DRC runs on 529 of the top's 2,645 windows, and LVS traced the metal to the
cells' pins without extracting devices, because the platform has no LVS
deck (signoff-top-14). The SRAMs are black boxes in both, and the GDS holds
no layout for them.

10. Hand-off views
==================

``make handoff`` writes the views of each level under
``build/handoff/release-1.4/pce_lane`` and
``build/handoff/release-1.4/pce_top`` from the flow's own builds of the two
levels. ``HANDOFF_RUN_LANE`` and ``HANDOFF_RUN_TOP`` name the sign-off run
of each layout, and ``HANDOFF_RELEASE`` names the folder only.

Release 1.4 is a new layout of both levels on release 1.3's outlines and
floorplans, after a change of the TX FIFO's flow control (*Kiwano-PCE
interface*, sections 3.5 and 4.3). The lane is 131.76 by 99.09 um and the
top 1,150 by 230 um, every lane pin and top port lies where it lay in
release 1.3, and the top's supply straps are unchanged. The netlists,
placement, routing and views of both levels are new. A chip that took an
earlier release therefore takes every view of both levels again; one that
took a release before 1.3 also moves its PHY and CA slices and its bumps. The views are listed in
the following table.

================  ==========================================================
View              Content
================  ==========================================================
Database          routed layout of the level, for the layout tool
GDS               layout, the top's with the lane's GDS and the platform's
                  cells merged in
LEF               abstract with pins and obstructions
Liberty           one timing view for each sign-off corner, each written
                  in a session of its own: slow, typical and fast for
                  the lane, slow and fast for the top (estimates, since
                  the SRAMs have typical models only)
Netlist           routed netlist with the scan chains stitched
SPEF              extracted wires of the routed layout
SDC               one file for each mode, ``func`` and ``shift``
Pin order         the PHY and CA slice pin order of section 5.2
Skew reports      clock, TX window and RX targets of each lane
Manifest          the commit, the sign-off run named for the layout with
                  its verdict, and a SHA-256 checksum of each file
================  ==========================================================

11. Two engines
===============

Nothing in the design is unique to a copy. There is no identity strap or
parameter, each lane's ``lane_id`` is tied inside, and both copies use the
same views. No signal passes between the two copies. What each copy needs
is given in the following table.

======================  ==============================================================
Item                    Each copy
======================  ==============================================================
PHY slices              eight, along the south edge, in the order of the pin order file
CA slice                one, south of the channel between lanes 3 and 4
Tester link             one 64-bit link in each direction
``clk_core``            one port, which may share the chip's PLL and tree
PHY clocks and resets   eight of each, from the copy's own PHY slices
``core_rst_n``          one, which may be shared
Scan                    68 chains with their own ``scan_in`` and ``scan_out``.
                        ``scan_clk``, ``scan_mode`` and ``scan_en`` may be shared.
Supply                  174 VDD and 168 VSS points over its own M9 straps
======================  ==============================================================

Each copy's tester link and CA slice are timed against that copy's own
registers, so the chip balances each copy's ``clk_core`` port against the
chip registers at its links (section 3.2), not the two copies against
each other. In the same orientation, the copies keep one bump grid of
40 um per rail when their origins lie a whole multiple of 40 um apart in x
and in y, for example 1,160 um apart side by side. The chip then has 136
chains of at most 2,142 flops, and the two engines draw an estimated
693.9 mW.

12. Open items
==============

``signoff/pending`` is empty. Both levels end SIGNOFF PASS in the release
run of commit dab86c5 (signoff-lane-16 and signoff-top-14), and every own
check passes. What the chip should still know is given in the following
table.

=================================  ==========================================  ==============================================
Item                               Figure                                      Note
=================================  ==========================================  ==============================================
Top setup margin                   +9.0 ps at func SS in sign-off, TX window   set by the lane's launch skew, which the top
                                   late side at ``tx_data_3[210]``, and        cannot mend: its PHY port buffers are kept
                                   +19.4 ps at SS in flat timing               from repair. The chip's PHY slice must meet
                                   (``clk_core``)                              the window as specified.
Top hold margin                    +2.6 ps at func SS in sign-off, TX window   as above
                                   early side at ``tx_data_5[165]``, and
                                   +6.0 ps at FF in flat timing
                                   (``clk_core``, broadcast registers)
``clk_core`` insertion             568.6 ps of the 640 ps budget at the lane   the chip's tree ahead of the engine's port may
                                   registers at SS (top report)                add 71.4 ps if it counts the budget from its
                                                                               own root (section 3.2)
Lane margins                       setup +8.2 ps at func SS, TX FIFO entry to  sign-off's timing (signoff-lane-16)
                                   launch register ``tx_data[116]``, and hold
                                   +4.2 ps at FF in shift mode, TX FIFO to
                                   launch register
Lane utilization                   60.75% of the 12,562 um2 core without fill  about 157 um2 of cell area left below the 62%
                                   (signoff-lane-16)                           target for a later change of the lane
SRAM models                        typical-only views with a 10% derate        every path, power and drop figure that
                                                                               touches an SRAM is an estimate (section 9)
DRC coverage                       529 of 2,645 top windows, 36 of 140 lane    sign-off draws the windows; other draws were
                                   windows                                     not run
WRITE rate, small ``WRITE_LEAD``   at least 530 WRITEs per 1,000 PHY slots at  the TX FIFOs' flow control counts every word,
                                   ``WRITE_LEAD`` 0 and 4 (575 to 583 with     so none is lost at any crossing delay, and
                                   the routed lane's crossing delays); 702     the eight entries bound the rate (interface
                                   and 648 before release 1.4                  section 4.3, specification section 3.4)
=================================  ==========================================  ==============================================
