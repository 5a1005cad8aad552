.. ============================================================================
.. specification.rst  Kiwano-PCE design specification
.. ============================================================================

============================
Kiwano-PCE specification
============================

1. Design
=========

Kiwano-PCE is a GDDR6 pattern-generation and read-compare engine, one of two
on the memory-tester ASIC. It serves eight x16 channels
(16 DQ, 2 DBI and 2 EDC pins each) at 16 Gb/s per pin. It generates the
commands, addresses and write data of a test, compares every read word with the
expected pattern and logs the fails. It is built in ASAP7 and closed at
1.35 GHz at the SS corner (0.63 V, 100 C), with hold also checked at FF.

The block has two levels. The lane partition (module ``pce_lane``) serves one
channel, is hardened once and is placed eight times as ``u_lane0`` to
``u_lane7``. The top (module ``pce_top``) holds the tester link, the command,
sweep and logging logic, the 14 SRAMs and the eight lanes. About 300,000
instances are placed in all, about 34,000 in each lane and 30,000 in the top's
own logic.

Each lane receives one 320-bit read word (20 pins by 16 UI) per ``rx_clk``
cycle at 1.0 GHz with no backpressure. The core runs at 1.35 GHz, so it is busy
in about three of every four cycles and never stalls the PHY.

The ports, packets, registers and reset behaviour are specified in
*Kiwano-PCE interface*. This document gives the structure and the budgets
behind it.

The pattern set follows common ATE practice for GDDR memories. Checkerboard,
pseudo-random and alternating all-0/all-1 data are used together because each
exposes a different fault [ATE, section 2.2], the walking-one address scan
toggles each address line alone [ATE, section 2.1], and the sweep of sample
delay against receiver threshold produces the two-dimensional pass map from
which the eye is read [ATE, sections 2.3, 2.4 and 4.1].

2. Clocks, modes and resets
===========================

2.1 Clocks
----------

The clocks are listed in the following table. The SDC names are fixed,
because the locked limits refer to them.

=============================  =======================  ==========  ==========================
SDC clock                      Source                   Period      Registers
=============================  =======================  ==========  ==========================
``clk_core``                   port ``clk_core``        0.7407 ns   top logic, lane core logic
``clk_wd`` (``clk_wd_N``)      port ``clk_wd``          1.000 ns    TX FIFO read side, launch
``tx_fclk`` (``tx_fclk_N``)    generated, inverted      1.000 ns    none, forwarded
                               ``clk_wd`` on output
                               ``tx_fclk``
``rx_clk`` (``rx_clk_N``)      port ``rx_clk``          1.000 ns    RX capture, FIFO write side
``scan_clk``                   port ``scan_clk``        10.0 ns     every register in shift
=============================  =======================  ==========  ==========================

At the top the per-lane clocks carry the lane number (``clk_wd_3``,
``rx_clk_3``). ``clk_core``, every ``clk_wd`` and every ``rx_clk`` are
asynchronous to each other. The eight ``clk_wd`` pins come from one PLL, but
no path joins two lanes' TX domains.

2.2 Modes
---------

Two modes are timed. In ``func``, ``scan_mode`` and ``scan_en`` are held at 0.
In ``shift``, both are held at 1 and a test clock multiplexer at each clock
entry selects ``scan_clk``. The lane muxes ``clk_core``, ``clk_wd`` and
``rx_clk``, and the top muxes its own ``clk_core`` branch, so the SDC of each
level in ``shift`` defines ``scan_clk`` alone. Clock muxes, clock gates and
synchronizers are instantiated through wrapper modules.

2.3 Resets
----------

Every register has a synchronous reset, because no ASAP7 scan flip-flop has an
asynchronous one. Each reset port passes through a synchronizer in its own
domain, which also stretches the reset to at least three cycles of the slower
clock of every FIFO that it touches. Each clock gate's enable is ORed with its
domain's synchronized reset, so that gated registers are reset too.

Each asynchronous FIFO leaves reset by request and acknowledge. The side that
enters reset holds its pointer at zero and raises a request, the other side
acknowledges once it has emptied its own pointer, and the FIFO is ready only
when both acknowledgments are back. This keeps a pointer jump from being seen
before the reset that caused it.

A new request can rise only after the acknowledge of the previous one has
fallen, so a second reset that follows closely never acts on an old
acknowledge. The writer keeps its pointer at zero for longer than one
period of the reading clock (two core cycles on the TX side, one
``rx_clk`` cycle on the RX side), so that the reader never samples the
zero pointer and the end of the hold on the same edge. The core side
synchronizes ``rx_rst_n`` and ``tx_rst_n`` itself as well, so that it
sees an RX or TX reset even while the PHY clock of that side is still
stopped at power-up, and it sets ``STATUS.RX_RESET`` or
``STATUS.TX_RESET`` only for a reset that starts while the core is out
of reset.

The effect of a reset of one domain alone is given in the following table.
The other domains keep running in every case.

=============  ==============================================================
Reset          Effect
=============  ==============================================================
core_rst_n     Every core register returns to its reset value, the token
               queue and both FIFOs are emptied and the compare is disarmed.
               ``tl_in_ready`` and ``tx_room`` are low until the core side
               has left reset.
rx_rst_n       Words in flight are dropped. The core side sets
               ``STATUS.RX_RESET``, empties the token queue and holds compare,
               counters, records and ``stop_fail`` off until a start token
               reseeds the expected generator.
tx_rst_n       The TX FIFO is emptied, ``STATUS.TX_RESET`` is set and
               ``tx_room`` is low. After the reset the TX side raises
               ``tx_flush`` once before any word.
=============  ==============================================================

A sweep point at which any lane reports an RX reset is invalid and is run
again, not recorded as failed. The first accepted transfer after each reset
is given in *Kiwano-PCE interface*, section 3.4.

3. Lane partition
=================

3.1 Units
---------

The lane's units are listed in data-flow order in the following table, with
register estimates at ``BINS_PER_PIN`` = 8.

=========================  =============  ==============================================  =========
Unit                       Clock          Function                                        Registers
=========================  =============  ==============================================  =========
``rx_capture``             rx_clk fall    320-bit word and ``rx_valid`` beside the pins   321
``rx_fifo``                rx_clk, core   4 entries with data-valid flag, 4-bit Gray      1,300
                                          pointers, overrun detect
``expect_queue``           clk_core       8 read tokens (address, vector word)            2,260
``pattern_gen`` (expect)   clk_core       per-pin generators, 16 UI per word              700
``compare``                clk_core       XOR, mask, DBI, EDC CRC recheck 0 to 3 entries  1,100
                                          later
``fail_count``             clk_core       20 x ``BINS_PER_PIN`` saturating 16-bit         2,560
                                          counters
``fail_map``,              clk_core       sticky 320-bit map, first failing word,         700
``first_fail``                            address and cycle stamp
``fail_report``            clk_core       records and responses on ``up_*``,              150
                                          ``stop_fail``
``config_decode``          clk_core       configuration packets from ``bc_*``             650
``pattern_gen`` (write),   clk_core       write data with DBI and EDC                     1,050
``tx_encode``
``tx_fifo``                core, clk_wd   8 entries, ``tx_room``                          2,600
``tx_launch``              clk_wd rise    320-bit word, ``tx_valid``, ``tx_fclk`` mux     322
=========================  =============  ==============================================  =========

The total is about 13,700 registers and 34,000 instances. The counters are
about a third of the lane, so ``BINS_PER_PIN`` (package constant, 1 to 16,
planned 8) is the sizing parameter. It is set after the first synthesis to
bring the lane nearest 34,000 placed instances. The reference model
(``model/pce_model.py``) gives the expected data, DBI, CRC, compare and
counter results for any setting.

3.2 RX capture
--------------

The lane captures the RX word on the falling edge of ``rx_clk`` to center the
eye. The PHY launches on the rising edge, and the data is valid from 450 ps to
1,120 ps after it. A falling-edge flop whose clock arrives ``I`` after the pin
and whose data arrives ``d`` after the pin samples at ``500 + I - d`` ps. The
eye center is at 785 ps, which gives ``I - d`` = 285 ps.

For setup, the capture edge at ``500 + I`` = 800 ps meets the latest data at
450 + 70 = 520 ps, which leaves 280 ps before the 30 ps uncertainty, about
19 ps of OCV on the clock and data paths, and the flop's setup time. For hold,
the earliest new data at 120 + 30 = 150 ps is checked against the previous
falling edge at ``I - 500`` = -200 ps, which leaves 350 ps before OCV,
uncertainty and hold time, and more at FF where ``I`` is smaller. The
resulting figures are listed in the following table.

====================================  =============  ==========================
Quantity                              Value          Limit
====================================  =============  ==========================
``rx_clk`` insertion                  300 ps         380 ps
pin-to-flop delay ``d``               30 to 70 ps    spread under 60 ps
capture-flop skew                     under 60 ps    60 ps
setup slack at SS (5% OCV, 30 ps)     about 185 ps   positive
hold slack at FF                      about 300 ps   positive
====================================  =============  ==========================

3.3 RX FIFO and compare
-----------------------

The RX FIFO can't stall its writer, and nothing after it can hold a word. A
word written at time 0 is visible to the core within the pointer crossing
(at most 500 ps) and three core cycles (2.2 ns), and is read in the next
one, so it leaves by 3.5 ns, before its slot is rewritten at 4 ns. The pointers count to 16, so a write pointer that runs more than four
entries ahead is seen as an overrun.

The FIFO also writes an entry in each of the three ``rx_clk`` cycles after the
last valid word, with its data-valid flag low. Such an entry carries only EDC
bits, takes no token and advances no generator. It lets the recheck find the
CRC of the last words of a burst, which the DRAM sends up to three words late.
The lane keeps the CRCs of the last four entries and compares the EDC pins of
each entry with the CRC of the data entry ``EDC_DELAY`` entries earlier. A
burst gap of four or more cycles ends the entries, so a CRC is never compared
across bursts.

Note that a masked DQ or DBI pin still enters the recomputed CRC. An error on
a masked pin therefore shows on its byte's EDC pin unless that pin is masked
too.

Expected data comes from the lane's own generators, which advance once per
data entry, or in vector mode from the token at the head of ``expect_queue``.
The top delays read tokens by a programmed number of core cycles so that each
reaches the lane before its word and no more than eight tokens ahead.

3.4 TX path
-----------

Write tokens are not delayed. Each write word is coded and staged in the TX
FIFO before ``ca_gen`` issues its WRITE, and the PHY slice holds each launched
word until the write latency after its WRITE. The TX side launches on the
rising edge of ``clk_wd``. ``tx_fclk`` is ``clk_wd`` inverted by an output
multiplexer on the same clock branch as the launch flops, so its rising edge
falls in the middle of the data.

The TX FIFO holds eight words, and nothing holds a token once the top has
granted it, so the top grants a write or start token only when every enabled
lane has an entry for its word, whatever the pointer crossings take. The
count is split where the lane's knowledge ends. A lane counts the words that
it knows of: the entries in use as its writer sees them (write pointer less
the synchronized read pointer), the word at push and the token at
push_next, one cycle before its push. Its ``tx_room`` is high while these
are at most four and the FIFO is open (``TX_ROOM_WORDS`` in ``pce_pkg``). A
token granted in cycle ``g`` is every lane's push_next in cycle ``g + 4``
(three cycles to ``bc_*`` and the lane's decode register) and is pushed in
cycle ``g + 5``. The grant in cycle ``g`` sees ``tx_room`` through the relay
above the lane and ``room_ok`` in ``ca_gen``, so as the lane set it at edge
``g - 2`` from its count in cycle ``g - 3``, which holds every token granted
up to cycle ``g - 7`` whose word the writer has not yet seen leave.
``ca_gen`` counts the write and start tokens granted in the six cycles
``g - 6`` to ``g - 1`` (``TX_ROOM_WINDOW``) and grants only while they are
at most three.

The worst-case fill follows. When the word of the token granted in cycle
``g`` is pushed, the entries in use as the writer sees them hold words of
earlier tokens only. Those granted up to ``g - 7`` and not yet seen to leave
were at most four in cycle ``g - 3``, and later reads only lower that
number. Those granted from ``g - 6`` to ``g - 1`` are at most three. So at
most seven entries are in use and the word takes the eighth: the FIFO can
be full after a push but never refuses one. The margin is none in entries
and unbounded in time, because the bound uses no delay, phase or period:
slower pointer crossings, any ``clk_wd`` phase or period and any PHY slot
phase only make the writer see its reads later, which lowers the WRITE rate
(interface specification, section 4.3) and not the bound. The bound rests on
two latencies of the RTL, four cycles from a grant to push_next, which the
top bench checks for every token in its write_cross runs, and two registers
from ``tx_room`` to the grant in ``pce_stop_reduce``. A lane that
``LANE_EN`` leaves out is not waited for and can fill its FIFO.

The price is rate. A word holds one of the seven places from its grant
until the top sees that the writer has seen it leave, so the WRITE rate at
small ``WRITE_LEAD`` is at most seven words per that loop. At the worst
``clk_wd`` phase and the 500 ps bound the loop takes 12.2 ns: eight cycles
from the edge that sets ``tx_room`` to the write pointer's change, 500 ps,
three ``clk_wd`` edges to the read pointer's change, 500 ps and three
``clk_core`` edges back to ``tx_room``. With this pipeline no flow control
that never refuses a word can keep 702 WRITEs per 1,000 slots there: even a
count of all eight entries per lane at the top would allow at most eight
words per 12.2 ns, 658 per 1,000 slots.

The other crossings between the lane's clocks carry no flow control. The RX
FIFO can't stall its writer (section 3.3), and the FIFOs' reset handshakes
and ``tx_rst_n`` carry no word.

The data-to-``tx_fclk`` skew at the lane edge is timed against the falling
edge of ``tx_fclk`` with a multicycle of 0 for setup and -1 for hold, in a
window of plus or minus 60 ps. The PHY's 380 ps setup and hold then leave
60 ps of margin. The lane's timing view must carry the arc from ``clk_wd`` to
``tx_fclk``.

Because the forwarded clock is itself data, the shared ``clk_wd`` path earns
no common-path credit. Each side of the comparison takes 5% OCV on the whole
delay ``T`` from the ``clk_wd`` pin to a TX pin. The TX window budget is given
in the following table.

=================================  ==================  ====================
Quantity                           Setup               Hold
=================================  ==================  ====================
window half-width                  60 ps               60 ps
uncertainty                        30 ps               8 ps
OCV on both sides                  0.1 T               0.1 T
slack                              30 - 0.1 T ps       52 - 0.1 T ps
=================================  ==================  ====================

``T`` must therefore stay under about 280 ps at SS. The ``clk_wd`` branch to
the TX strip is a short spine of at most about 130 ps with at most 10 ps of
skew along the strip, which leaves about 150 ps for the launch flop's
clock-to-output delay and the pin drive. Launch flops may be SLVT and drive
their pins directly, and the ``tx_fclk`` multiplexer is sized to match their
clock-to-output delay. The 380 ps insertion limit of ``clk_wd`` is a ceiling
that the TX strip stays well under.

4. Top level
============

4.1 Units
---------

The top's units are listed in the following table.

=================  ===============================================================
Unit               Function
=================  ===============================================================
``link_rx``,       64-bit valid/ready link from the tester controller, packets
``packet_decode``  to registers, SRAM writes and commands
``link_tx``        responses to the tester, register and SRAM reads
``sweep_seq``      steps sample delay (inner loop) against threshold, runs a
                   burst per point, drains it and collects each lane's pass bit
``ca_gen``         READ and WRITE words to the CA slice, linear and walking-one
                   address scans, paced by ``ca_ready``
``token_delay``    64-entry queue of read tokens, each stamped with its READ cycle
``broadcast``      reads the vector SRAMs and drives tokens and configuration
                   packets on ``bc_*``, registered at both ends
``stop_reduce``    relays each lane's ``stop_fail``, masks it by ``STOP_EN``,
                   ORs the eight and halts ``ca_gen``
``fail_log`` (8)   one writer and one 256x64 SRAM per lane, above its lane,
                   also passing lane read responses to ``link_tx``
``pass_map``       two 256x64 SRAMs written once per row from row registers
``vector_mem``     four 256x128 SRAMs holding two sets of 256 vector words
=================  ===============================================================

The SRAMs are the ASAP7 platform's ``fakeram_256x128`` (4) and
``fakeram_256x64`` (10). Their Liberty is typical only, so they take a 10%
derate, and every figure that rests on them is an estimate. Each SRAM port
serves one requester at a time. The link never waits for a running test, so a
tester access to the vector set in use is refused rather than held.

4.2 Stop on first fail
----------------------

A failing entry halts the command stream within 7 core cycles when its lane's
stop is enabled. The budget is given in the following table, counting the
cycle in which the entry leaves the RX FIFO as cycle 0.

=====  ==============================================================
Cycle  Event
=====  ==============================================================
0      entry leaves the RX FIFO
1      compare register
2      lane fail reduction and ``stop_fail``
3      relay register above the lane
4      halt register in ``ca_gen``
5      first cycle without a command on ``ca_*``
6, 7   spare, for a second relay stage on the 560 um hop from lane 0
=====  ==============================================================

An EDC mismatch counts from the cycle in which its EDC bits leave the FIFO.
During a sweep the stop is disabled, so that every lane's pass bit comes from
the whole burst.

5. Floorplan
============

5.1 Outline
-----------

The floorplan follows the data flow from the PHY on the south edge to the
tester link on the north edge. The eight lanes form a row along the south
edge, wide side to their PHY slices, with the CA slice at the middle channel.
Each lane's fail log sits above it, and the vector SRAMs, pass maps and top
logic lie at the center below the tester link.

The lane outline is derived from 62% utilization. The plan's estimate is
given in the following table.

============================================  ================
Item                                          Area
============================================  ================
13,700 scan flops at 0.36 um2                 4,930 um2
20,300 other cells at about 0.11 um2          2,230 um2
cells after synthesis                         7,200 um2
taps, clock tree and repair (about 15%)       1,000 um2
routed cells                                  8,200 um2
outline at 62%                                13,300 um2
============================================  ================

The outline is sized from the measured routed cells of the RTL as mended
for release 1.2, as given in the following table. Cell area is that of the
routed cells without fill and decap, as sign-off measures it.

====================================================  ============
Item                                                  Figure
====================================================  ============
Routed cells of release 1.2 (signoff-lane-13)         7,639 um2
Core at 62%                                           12,321 um2
Core chosen, 129.6 by 96.93 um (4:3)                  12,562 um2
Routed cells at that core at 62%, at most             7,788 um2
Outline with a 1.08 um inset, 131.76 by 99.09 um      13,056 um2
====================================================  ============

The core leaves about 2% of cell area for what a new layout's repair adds.
The width is a whole number of the top's 0.432 um macro grid and the height
a whole number of rows (0.27 um). With channels of at most 12 um the row is
1,135.7 um wide, and the die is 1,150 by 230 um.

5.2 Routing layers
------------------

The lane routes on M1 to M6 and keeps its own M6 wiring out of the northern
third of its height. That band (about 35 um, or 542 M6 tracks at a 64 nm
pitch) carries the top's buses east and west over the row: the ``bc_*`` trunk
(283 signals) and the ``stop_fail`` and ``tx_room`` lines of distant lanes,
about 300 tracks at lane 3. Each lane's ``up_*`` goes straight north to its
own fail-log writer, and the readback bus to ``link_tx`` runs in the top's
strip north of the row. The top routes to M7.

The lane's RX capture and TX launch flops lie in a strip along its south edge
in pin order, and its ``bc_*`` and ``up_*`` pins lie on its north edge.

5.3 Clock distribution
----------------------

The ``clk_core`` insertion budget of 640 ps at the lane flops is split as
shown in the following table.

==============================================  ============
Segment                                         Insertion
==============================================  ============
north center to a lane's ``clk_core`` pin       about 350 ps
lane pin to lane flops                          at most 250 ps
spare                                           40 ps
==============================================  ============

The top tree is balanced to every lane pin, the longest run being the 510 um
to lane 0. Skew is at most 60 ps inside a lane and 120 ps over the block.
``clk_wd`` and ``rx_clk`` enter each lane at the middle of its south edge.

5.4 Power grid
--------------

The lane's grid uses M1 rails and M5 and M6 straps, the M6 straps outside the
reserved band. The top adds M7 straps over the lanes and an M8/M9 mesh fed at
M9 points on the bump pitch. The 3% static drop is shared as 1% in the lane
and 2% at the top, because the drops of the two levels add. Each 256x128 SRAM
is counted at 6 mW and each 256x64 at 4 mW.

6. Scan
=======

Each lane has eight chains (``scan_in[7:0]``, ``scan_out[7:0]``) of at most
2,500 registers, each inside one clock domain, so no lockup latch is needed.
The chains are shared between the domains as shown in the following table.

========  ==========  ================================================
Chains    Domain      Note
========  ==========  ================================================
6         clk_core    15,000 places, room for ``BINS_PER_PIN`` up to 16
1         rx_clk      falling-edge flops stitched at the head
1         clk_wd      TX FIFO read side and launch flops
========  ==========  ================================================

In the ``rx_clk`` chain every falling-edge flop precedes every rising-edge
flop, because a rising-edge flop followed by a falling-edge flop would shift
two places in one cycle. The top has four chains of its own, so its ports are
``scan_in[67:0]`` and ``scan_out[67:0]``, chains ``8L`` to ``8L+7`` being
lane ``L``'s.

Flops are swapped for scan flops after the floorplan and stitched by location
after global placement. No chain ends on a synchronizer's first stage. Clock
gates take ``scan_en`` on their test enable. The SDC that the flow uses for
placement, clock tree and repair leaves ``scan_en`` free, because with
``scan_en`` held at 1 no clock edge passes a gate in timing and the flops
behind it would get no hold repair in shift.

7. Integration notes
====================

The PHY and CA slice must meet the contract of *Kiwano-PCE interface*,
section 5. In short, the PHY keeps ``rx_clk`` and ``clk_wd`` running for at
least 8 cycles while their resets are low and without a break afterwards, the
PHY slice holds each launched word until the write latency after its WRITE and
empties itself on ``tx_flush``, and the CA slice paces every command with
``ca_ready``. The top sets ``READ_DELAY`` so that each read token arrives
before its word and no more than eight tokens ahead.

The PHY pin order of each lane is generated by the flow from the placed lane
pins, so it always matches the layout. The RX and TX pins lie along the
lane's south edge with ``rx_clk`` and ``clk_wd`` at its middle, and the
capture and launch flops sit in a strip behind them in the same order.

What the chip must provide and what it receives, for both copies of the
engine, is given in *Kiwano-PCE integration*.

8. References
=============

[ATE] *GDDR5 training on ATE*, technical article. Section 2.1 (walking-one
address scan), section 2.2 (checkerboard, pseudo-random and all-0/all-1
pattern set), sections 2.3, 2.4 and 4.1 (two-dimensional sweep of sample
delay against gate and decision level).
