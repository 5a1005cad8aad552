.. ============================================================================
.. constraints.rst  Lane timing constraints and port budgets
.. ============================================================================

=======================
Lane timing constraints
=======================

1. Files and modes
==================

The lane is timed in two modes. Sign-off reads one SDC per mode, and the
flow reads a third that times both at once. Units are ps and fF, as in the
ASAP7 libraries.

The following table gives the files.

===============================  ===========================================
File                             Use
===============================  ===========================================
``constraints/lane_common.sdc``  clocks, derates, drivers, loads, port
                                 budgets and crossing bounds
``constraints/lane_func.sdc``    mode ``func``: ``scan_mode``, ``scan_en``,
                                 ``scan_clk`` and ``scan_in`` held at 0
``constraints/lane_shift.sdc``   mode ``shift``: ``scan_mode`` and
                                 ``scan_en`` held at 1, ``scan_clk`` alone
``constraints/lane_flow.sdc``    the flow: ``scan_mode`` and ``scan_en``
                                 free, ``scan_clk`` physically exclusive
                                 with the functional clocks
===============================  ===========================================

The flow leaves the scan enable free so that shift paths get hold repair
together with the functional paths, and repairs ``phy_dly`` and
``phy_vref`` to a tighter budget (section 3). Before the clock tree it gives the
``rx_clk`` registers their planned insertion of 300 ps at their clock
pins, so that RX capture is placed for the centre of the eye.

2. Clocks
=========

The following table gives the clocks and their uncertainty. Every clock
has 5% early and late derates on cells and nets.

============  ============================  ========  ==========  =========
Clock         Source                        Period    Setup unc.  Hold unc.
============  ============================  ========  ==========  =========
``clk_core``  port ``clk_core``             740.7     25          8
``clk_wd``    port ``clk_wd``               1000      30          8
``tx_fclk``   port ``tx_fclk``, generated   1000      30          8
              from ``clk_wd``, inverted
``rx_clk``    port ``rx_clk``               1000      30          8
``scan_clk``  port ``scan_clk``             10000     30          8
============  ============================  ========  ==========  =========

``clk_core``, ``clk_wd`` and ``rx_clk`` are asynchronous to each other.
Every crossing between them is bounded to 500 ps with
``set_max_delay -ignore_clock_latency`` and has no hold check. The bound
holds the bits of every Gray pointer within 500 ps of each other at the
synchronizers. The resets ``core_rst_n``, ``rx_rst_n`` and ``tx_rst_n``
enter reset synchronizers and are bounded to 500 ps in the same way.

3. PHY interface
================

RX data and ``rx_valid`` are launched by the PHY on the rising edge of
``rx_clk`` and are valid from 450 ps to 1,120 ps after it, so their input
delay is 120 ps (min) to 450 ps (max) against the ``rx_clk`` pin. They are
captured on the falling edge. The capture flops lie in a strip along the
south edge under their pins.

TX data, ``tx_valid`` and ``tx_flush`` are compared with the falling edge
of ``tx_fclk`` that leaves with them. A multicycle of 0 (setup) and -1
(hold) puts both checks on that edge, and output delays of -60 ps (max)
and 60 ps (min) give a window of plus or minus 60 ps at the pin. Because
the clock is the data, the shared ``clk_wd`` path earns no common-path
credit. Before the clock tree this window cannot be judged, since the
flops' clock is ideal while ``tx_fclk`` is not.

The multicycle paths lie inside one clock family (``tx_fclk`` is
generated from ``clk_wd``), so they need a proof that they time the
capture that the PHY makes. A TX word is launched by the ``clk_wd`` rising
edge at time 0. ``tx_fclk`` is ``clk_wd`` inverted, so its falling edge
leaves the lane with that same ``clk_wd`` edge and its rising edge half a
period (500 ps) later. The PHY samples the word on that rising edge with
380 ps of setup and 380 ps of hold, so the word must be stable from
120 ps to 880 ps after the falling edge that leaves with it. The default
setup check would compare the word with the next falling edge (1,000 ps
later), which allows a skew of nearly a whole period and proves nothing.
The multicycle of 0 moves the setup check onto the falling edge that
leaves with the word, and the multicycle of -1 moves the hold check onto
that same edge. With output delays of -60 and 60 ps, both checks together
require the word to reach the pin within 60 ps of that falling edge. The
word then changes at most 60 ps after the edge and settles at most 60 ps
after it, which leaves 500 - 60 - 380 = 60 ps of setup and 500 - 60 - 380
= 60 ps of hold margin at the PHY's rising edge. No path is relaxed by
the exceptions: they replace a one-period window by the 120 ps window
that the PHY needs.

``phy_dly`` and ``phy_vref`` change only between sweep points. They are
timed as ``clk_core`` outputs with the budget of the top-facing outputs.
The flow repairs them to a budget of 400 ps in place of 300 ps. The top
drives them to its ports through one buffer each and times them from the
mean ``clk_core`` arrival of its own registers, which is about 96 ps ahead
of a lane's registers, so the lane gives the top that margin. Sign-off
times the 300 ps of the table in section 4.

4. Top interface budgets
========================

The budgets of the pins that face the top are derived from the top's
register placement. They count from the mean ``clk_core`` arrival at the
lane's registers (``at_mean_arrival``), since the top balances its tree
to each lane's ``clk_core`` pin.

The top launches ``bc_*`` from a register one stage before the lane pin
and carries it up to 560 um along the M6 band to lane 0. That takes about
45 ps of clock-to-output and some 440 ps of repeated M6 wire to the far
lanes (483 ps at the top's trial global route of run top-008), so the top
is given 540 ps. The lane keeps 740.7 - 540 - 25 = 175.7 ps for its input
buffer, the wire to the register at its north edge, where every input is
registered, and that register's setup.

The top registers ``up_*``, ``stop_fail`` and ``tx_room`` right after the
lane pin, so it needs only its wire and setup, which 300 ps covers. The
lane keeps 740.7 - 300 - 25 = 415.7 ps from its output register to the
pin.

The following table gives the budgets.

=======================================  =========  ========  ========
Ports                                    Direction  Max (ps)  Min (ps)
=======================================  =========  ========  ========
``bc_valid``, ``bc_kind``, ``bc_data``   input      540       40
``lane_id``                              input      540       40
``up_valid``, ``up_kind``, ``up_data``   output     300       0
``stop_fail``, ``tx_room``               output     300       0
``phy_dly``, ``phy_vref``                output     300       0
=======================================  =========  ========  ========

The minimum input delay of 40 ps is the top register's fastest
clock-to-output with one buffer, which keeps hold at the lane's input
registers with the 8 ps uncertainty. A minimum output delay of 0 ps asks
the lane to hold its outputs past the clock edge, which its own
clock-to-output does.

In functional mode each ``scan_out`` pin carries the last register of its
chain, and nothing outside the lane samples it. The pin is timed against
the mean arrival of its own chain's clock with the outside budget of the
other top-facing outputs, 300 ps max and 0 ps min, which keeps the path
bounded and leaves the top room for its wire to the north edge. The
chains and their clocks are given in the following table.

=====================  ============  =================================
Ports                  Clock         Chain contents
=====================  ============  =================================
``scan_out[5:0]``      ``clk_core``  core registers
``scan_out[6]``        ``rx_clk``    capture flops and RX FIFO entries
``scan_out[7]``        ``clk_wd``    TX launch flops and FIFO read side
=====================  ============  =================================

5. Drivers and loads
====================

Inputs are driven by a BUFx4, the size of the top's repeaters and of the
PHY's drivers, and clock inputs by a BUFx8. PHY outputs carry 10 fF, for
the PHY slice's input and its wire, and top-facing outputs 4 fF, for one
buffer input and about 20 um of wire.

6. Shift mode
=============

In shift mode every data port is timed against ``scan_clk``, from the mean
arrival of its tree. The tester changes an input no earlier than 500 ps and
no later than 2,000 ps after the ``scan_clk`` edge that it launches from,
so the input delays are 500 ps (min) and 2,000 ps (max). Outputs are
sampled with 2,000 ps (a fifth of the cycle) each way. The functional
clock ports are held at 0, since the test clock muxes deselect them and
they reach nothing else.

The 500 ps minimum matters at the ``rx_clk`` registers. In shift mode
their clock passes the test clock mux and then the ``rx_clk`` tree of about
300 ps, so an input that changed at the ``scan_clk`` edge itself would need
delay cells on the RX pins, which would widen the RX pin-to-flop spread.
The flow times ``scan_in`` and ``scan_en`` with the same delays.

The top times its shift mode from ``scan_clk`` on its own port alone. The
tester parks the functional clock ports during shift, so ``clk_core``,
``clk_wd[N]`` and ``rx_clk[N]`` are held at 0. They reach only test clock
muxes, the top's own and those inside each lane, which deselect them. Each
lane is therefore clocked from its ``scan_clk`` pin through the shift arcs
of its timing view, as in the lane's netlist, and the top's registers through
the top's test clock mux and the ``clk_core`` tree. The top's ports keep
the lane's shift budgets against the mean ``scan_clk`` arrival at the top's
registers. In functional mode the top holds ``scan_clk`` at 0 in the same
way, since the lanes' views now time their ``scan_clk`` pins. The clock
ports in shift mode are given in the following table.

==============  ================  ==============================================
Top port        Shift mode        Reaches
==============  ================  ==============================================
``scan_clk``    clock, 10,000 ps  the top's test clock mux, every lane's
                                  ``scan_clk`` pin
``clk_core``    held at 0         the top's test clock mux, every lane's
                                  ``clk_core`` pin
``clk_wd[N]``   held at 0         lane N's ``clk_wd`` pin
``rx_clk[N]``   held at 0         lane N's ``rx_clk`` pin
==============  ================  ==============================================

Driving the functional clock ports with ``scan_clk`` as well, which the
top's shift mode did while the lane's view carried functional arcs only,
clocks each lane from its ``clk_core`` pin without any test clock mux. Run
top-012 showed that this model puts the TX ports 375 ps ahead of the top's
registers at SS, which no repair at the top can cover, where flat timing
of the netlists gave 15.4 ps.
