.. ============================================================================
.. lane_floorplan.rst  Lane partition floorplan, pins, grid and scan
.. ============================================================================

===================
Lane floorplan
===================

1. Outline
==========

The lane is 131.76 um wide and 99.09 um high (4:3), with its wide side
facing the PHY slice to the south. The core is inset by 1.08 um on every
side and holds 359 rows of 2,400 sites.

The outline is sized from the measured routed cells of the RTL as mended
for release 1.2. Those cells take 7,639 um2 without fill and decap
(signoff-lane-13), which at the 62% utilization target needs a core of
12,321 um2. The width is kept to a whole number of the top's 0.432 um
macro grid and the height to whole rows, and a core of 129.6 by 96.93 um
(12,562 um2) at 4:3 leaves about 2% of cell area for what repair adds
(*Kiwano-PCE specification*, section 5.1). The routed cells of the layout
on this outline take 7,709.7 um2, 61.37% of the core (signoff-lane-14).
The outline is set in ``flow/lane/config.tcl``, and the floorplan check
fails a placed lane above 62%.

2. Pins
=======

Every pin is on M3 at the die edge, spread evenly over the core width. The
PHY pins are on the south edge and the pins that face the top on the north
edge.

The south edge runs from west to east in the following order. PHY pin
``p`` carries bits ``16p`` to ``16p+15`` of ``rx_data`` and ``tx_data``,
so each PHY pin's 16 RX bits and 16 TX bits lie together, and the PHY
slice sees its pins 0 to 19 in order. The clocks enter at the middle of
the edge. The 660 south pins are about 0.20 um apart.

======  ==============================================================
Order   Pins
======  ==============================================================
1       ``phy_dly[0]`` to ``phy_dly[5]``
2       PHY pins 0 to 9, each as ``rx_data[16p]`` to ``rx_data[16p+15]``
        then ``tx_data[16p]`` to ``tx_data[16p+15]``
3       ``rx_valid``, ``rx_rst_n``, ``rx_clk``, ``clk_wd``, ``tx_fclk``,
        ``tx_valid``, ``tx_flush``, ``tx_rst_n``
4       PHY pins 10 to 19, as in row 2
5       ``phy_vref[0]`` to ``phy_vref[5]``
======  ==============================================================

The north edge runs from west to east in the following order, with
``clk_core`` at the middle, where the top's tree reaches the lane. The 375
north pins are about 0.35 um apart.

======  ==============================================================
Order   Pins
======  ==============================================================
1       ``scan_in[0:7]``, ``scan_out[0:7]``, ``scan_clk``, ``scan_mode``,
        ``scan_en``, ``lane_id[0:2]``
2       ``bc_valid``, ``bc_kind[0:1]``, ``bc_data[0:139]``
3       ``clk_core``, ``core_rst_n``
4       ``bc_data[140:279]``
5       ``up_valid``, ``up_kind``, ``up_data[0:63]``, ``stop_fail``,
        ``tx_room``
======  ==============================================================

3. PHY strip
============

The 321 RX capture flops, the 322 TX launch flops and the forwarded-clock
inverter are kept in a region 5.4 um high along the south edge. They are
found by their connection to the PHY ports, not by name, and wire length
then places each one under its pin. RX pins reach their capture flops in 34
to 54 ps after placement.

Each TX launch flop drives its pin inverter and one BUFx2 beside it. The
buffer carries the flop's hold feedback and the scan input of the next flop
in the chain, which can lie up to 100 um along the strip. Every TX bit
therefore sees the same load. At SS the bits reach their pins within
6.6 ps of each other on each edge, little more than the 6.2 ps of skew
along the ``clk_wd`` strip (run lane-007, on the earlier outline). In
the release run of the present outline the lane skew report gives 5.7 ps
along the strip and data-to-``tx_fclk`` skews of -25.6 to -7.1 ps at SS
(signoff-lane-14's build).

4. Routing and the M6 band
==========================

Signals route on M2 to M6. M1 carries the rails. The top keeps a third of
the lane's M6 tracks free for its buses east and west over the lane row, in
a band along the north edge. A routing blockage keeps the lane's own M6
wiring out of the band. The band also carries two of the lane's supply
strap pairs (section 5), so it is higher than a third of the lane.

The M6 tracks lie at a 64 nm pitch from y = 0.016 um, 1,548 of them over
the lane's height (the platform's grid keeps half a pitch to the edge), so
a third is 516 tracks. A strap pair is two straps of
0.288 um, 0.096 um apart, and a 32 nm wire must keep 72 nm from a strap
that wide, so a pair closes a span of 0.848 um. Placed on the track grid,
it closes 13 tracks. The band is sized in the following table.

==========================================  ======
Item                                        Tracks
==========================================  ======
M6 tracks over the lane's height             1,548
Free tracks kept for the top (a third)         516
Closed by the two strap pairs in the band       26
Band                                           542
==========================================  ======

The band's lowest track is at 64.400 um, and the blockage starts half a
pitch below it, at 64.368 um. The band is 34.72 um high. Below it the lane
keeps 1,006 M6 tracks, and routing closed with no router violation (run
lane-012).

5. Power grid
=============

The grid has M1 and M2 rails along the rows, M5 straps of 0.12 um at a
5.4 um pitch over the full height, and M6 strap pairs of 0.288 um, each
VSS strap with its VDD strap 0.384 um above it. Twelve pairs follow at a
5.4 um pitch below the band, the last centred at 61.19 um, and two pairs
lie in the band. Every M5 and M6 shape is a supply pin of the lane, and the
top's M7 straps join the M6 pins wherever they cross them, in the band too.
The abstract is written with the band's blockage removed, and the band's
pairs stay in it as pins of VDD and VSS. Taps are placed every 25 um along
each row.

Above the last M6 pair the cells are fed along the M5 straps. The drop
along a strap that collects a uniform load grows with the square of the
distance L to its feed, so it is about d0 + K L^2. Without M6 in the band
(run lane-006), sign-off measured 50.6 mV on VDD at the north edge, 35.3 um
from the last VDD strap, and 37.7 mV on VSS, 30.3 um from the last VSS
strap, of the 0.7 V of its typical corner. Under the straps the drop was
at most 2.9 mV. Both rails fit d0 = 2.5 mV and K = 0.0385 mV/um2.

With n pairs in the band, between the last pair below it (61.19 um) and
the core's north edge (98.01 um), every stretch of M5 has the same worst
drop when each gap between pairs is 2c and the stretch north of the last
pair is c, so that c = 36.82 / (2n + 1) um. The following table gives the
estimate for one to three pairs.

=====  ======  ==========  ========
Pairs  c (um)  Drop (mV)   Of 0.7 V
=====  ======  ==========  ========
1      12.3    8.3         1.19%
2      7.4     4.6         0.66%
3      5.3     3.6         0.51%
=====  ======  ==========  ========

Two pairs are the fewest that meet the lane's 1% share. Their VSS straps
are centred at 75.720 um and 90.440 um, each moved onto the track grid so
that the pair closes exactly 13 tracks. Sign-off measured the drops in the
following table.

=====  ===================  ===================  ===================
Rail   lane-006             lane-007             lane-012
=====  ===================  ===================  ===================
VDD    50.6 mV (7.24%)      4.17 mV (0.60%)      4.70 mV (0.67%)
VSS    37.7 mV (5.38%)      4.53 mV (0.65%)      4.75 mV (0.68%)
=====  ===================  ===================  ===================

Runs lane-006 and lane-007 were on the earlier outline of 127.44 by
95.58 um, and lane-012 (signoff-lane-14) on the present one.

6. Scan
=======

The lane has eight chains, each inside one clock domain, of at most 2,500
registers. The following table gives them at ``BINS_PER_PIN`` = 1.

=====  ==========  ======  =============================================
Chain  Clock       Flops   Notes
=====  ==========  ======  =============================================
0-5    clk_core    1,562   six slabs from west to east, chains 2 and 5
                           one flop longer (1,563)
6      rx_clk      1,632   the 321 falling-edge capture flops first
7      clk_wd      345     TX launch flops and the TX FIFO's read side
=====  ==========  ======  =============================================

ASAP7 scan flops have only QN, so every hop inverts. A chain of odd length
(2, 5 and 7) gives out the complement of what was shifted in, and one of
even length the same values. The flow writes each chain's length, head
and tail to ``reports/scan_chains.rpt``. No chain ends on a synchronizer's
first stage.
