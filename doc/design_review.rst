.. ============================================================================
.. design_review.rst  Review findings on the Kiwano-PCE plan
.. ============================================================================

==============================
Kiwano-PCE design review
==============================

1. Findings
===========

The plan was reviewed against the requirements before design work began. Each
finding was shown with a concrete failing case and is listed in the following
table with its severity, the fix taken into the plan (or the reason for none)
and the test or run that covers it. Testbench runs are named as ``+test=NAME``
of the top bench (``tb/pce_tb.sv``) or the lane bench (``tb/lane_tb.sv``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - One token delay served reads and writes. A delay that suits reads put
       write data at the PHY far later than the DRAM wanted it, a short one
       overflowed the token queue, and a held write token held every read
       token behind it.
     - high
     - Only read tokens pass ``token_delay``. Write tokens go out at once
       while the TX FIFOs have room and are staged there, the WRITE follows
       at least ``WRITE_LEAD`` cycles later, and the PHY slice holds each
       word until the write latency. A read token wins a tie on ``bc_*``.
     - Write-then-read bursts against a channel model with programmed write
       and read latency, at several ``clk_core`` to ``clk_wd`` phases (top ``+test=write_read``).
   * - R2
     - An RX reset of 10 cycles in a PRBS31 burst dropped words while the
       expected generator ran on, so the next word failed on half its bits,
       stopped the test and logged a fail that the DRAM never made.
     - high
     - The core side sets ``STATUS.RX_RESET``, empties the token queue and
       disarms the compare until a start token reseeds the generator. A
       sweep point with an RX reset is invalid. A TX reset empties the TX
       FIFO and sets ``STATUS.TX_RESET``.
     - RX and TX reset pulses of 1, 3 and 10 cycles in PRBS31 and vector
       bursts, then a clean burst whose first word arrives in the first
       cycle after reset (top ``+test=rx_reset`` and ``+test=tx_reset``, lane ``+test=reset_rx`` and ``+test=reset_tx``).
   * - R3
     - The FIFO reset state and pointer crossed on separate synchronizers,
       so the core could see the write pointer jump to 0 before the reset
       and pop stale slots. A 2-cycle core reset could be missed by the
       ``rx_clk`` side.
     - high
     - Request and acknowledge between the FIFO sides, the FIFO ready only
       when both acknowledgments are back, and every reset stretched to
       three cycles of the slower clock.
     - Core, RX and TX resets of 1 to 4 cycles across clock phases, with an
       access in the first cycle after each reset ends (top and lane ``+test=reset_sweep``).
   * - R4
     - With a 300 ps ``clk_wd`` tree, 125 ps clock-to-output and a 30 ps pin
       driver, the ``clk_wd``-to-pin delay T was 455 ps and the TX window
       setup slack -15 ps.
     - high
     - T is held under about 280 ps at SS by a ``clk_wd`` spine of at most
       about 130 ps to the TX strip, SLVT launch flops driving the pins and
       a ``tx_fclk`` mux matched to them.
     - Trial clock tree of the lane with sign-off timing of the TX ports at
       SS and FF, and the per-lane TX skew report.
   * - R5
     - One lane failing early in a sweep point halted the command stream,
       so every other lane's pass bit came from a short burst, reads in
       flight counted at the next point, and the fail logs filled within
       ten points.
     - medium
     - Per-lane ``STOP_EN``, stop off during a sweep, a halt clear, a drain
       before each step, each lane's pass bit from its own ``FAIL``, and
       fail logging that a sweep can turn off.
     - Sweep in which each lane has its own eye and only lane 5 fails at
       one point, with the pass maps checked against the model (top
       ``+test=sweep`` and ``+test=stop``).
   * - R6
     - Fail records and register read responses shared ``up_*`` with
       nothing to tell them apart, so a response read during a failing
       burst could be logged as a fail.
     - medium
     - ``up_kind`` added. A record always goes first, and a response waits
       at most three cycles.
     - Register read during a failing burst, checking the fail log and the
       returned value (top ``+test=stop``, lane ``+test=errors``).
   * - R7
     - The top had one pair of PHY control outputs for eight lanes, so two
       lanes with different eye centers could not both be set.
     - medium
     - ``phy_dly_N`` and ``phy_vref_N`` per lane, placed under each lane.
     - Top bench setting two lanes to different codes and checking the
       pins (top ``+test=registers``).
   * - R8
     - A rising-edge flop followed by a falling-edge flop in the ``rx_clk``
       chain shifts two places in one cycle and loses a bit.
     - medium
     - Every falling-edge flop is stitched at the head of the ``rx_clk``
       chain.
     - Scan shift simulation of every chain against its register count,
       and a capture-and-unload run.
   * - R9
     - Counters behind a closed clock gate saw no edge during reset and read
       X afterwards, and with ``scan_en`` held at 1 the flow left them
       untimed in shift.
     - medium
     - Each gate enable is ORed with its domain's synchronized reset, and
       the flow's SDC leaves ``scan_en`` free.
     - Four-state reset simulation with no unknown control output, and a
       counter read in the first cycle after reset (lane ``+test=reset_core``, top ``+test=core_reset``, and the four-state reset simulation).
   * - R10
     - Over lane 3 the reserved M6 band had to carry ``bc_*`` and three
       lanes' ``up_*``, 478 signals on 469 tracks.
     - medium
     - Each lane's ``up_*`` goes straight north to its own fail-log writer
       and the readback bus runs north of the row, leaving about 300 tracks
       in the band.
     - Global route of the top with the lane abstracts, reporting M6 use and
       overflow over the row.
   * - R11
     - 6,600 um2 of cells in a 120 by 90 um lane was 61% before taps, clock
       tree and repair.
     - medium
     - Lane planned at about 133 by 100 um and the die at about 1,160 by
       230 um, fixed from the measured area at RTL freeze.
     - Full-size trial synthesis, placement and clock tree of the lane, with
       the utilization check on the routed lane.
   * - R12
     - The locked cell ceilings (68,000 lane, 60,000 top) are twice the
       planned sizes, and the size check passes up to 102,000 and 90,000
       synthesized cells.
     - medium
     - No change. The counts are estimates and synthesis settings alone move
       them by half, so the locked figure stays a ceiling. The size is held
       by ``BINS_PER_PIN``, the 62% utilization target and the count against
       34,000 and 30,000 in every run record.
     - Cell counts after synthesis and placement in each run record.
   * - R13
     - Six ``clk_core`` chains of 2,000 held 12,000 registers, too few for a
       step to nine bins.
     - low
     - Chains of at most 2,500 registers.
     - Per-chain register counts from the stitching step.
   * - R14
     - Pin-to-flop delays of 20 to 80 ps gave a spread of 60 ps against a
       limit of under 60 ps.
     - low
     - 30 to 70 ps, a spread of 40 ps.
     - Per-lane RX spread report.
   * - R15
     - GDDR6 sends the read CRC a CRC latency after the data, so comparing
       a word with its own EDC bits failed every word at a non-zero latency.
     - medium
     - The lane keeps the CRCs of recent entries and compares the EDC bits
       that arrive ``EDC_DELAY`` (0 to 3) entries later. An EDC fail counts
       for the stop from the cycle its EDC bits leave the FIFO.
     - Model tests at ``EDC_DELAY`` 0 to 3 with an error on the last word,
       and lane bursts at CRC latency 0 and 2 with one CRC error on a known
       word (top and lane ``+test=edc``).

2. Findings on the revised plan
===============================

The revised plan was reviewed again, and the cases in the following table
were found to hold for it. Each is already taken by the design as stated.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - S1
     - A PHY clock stopped while its reset is low leaves the FIFO reset
       exchange unfinished, so the lane never becomes ready.
     - high
     - The integration contract requires each PHY clock to run for at least
       8 cycles while its reset is low and continuously after it.
     - Test that starts the PHY clocks late, after the resets (lane
       ``+test=late_clocks``, top ``+test=rx_reset``).
   * - S2
     - EDC bits that arrive after the last read word of a burst, or in a
       gap, have no entry to travel in and go unchecked.
     - medium
     - The RX FIFO writes EDC-only entries for three cycles after each valid
       word, flagged by a data-valid bit. They take no token and advance no
       generator.
     - Model tests at ``EDC_DELAY`` 0 to 3 with an EDC error after the last
       word, and the matching lane bursts (top and lane ``+test=edc``).
   * - S3
     - A halt or a reset of one domain leaves staged write words and WRITEs
       out of step, so later writes store the wrong data.
     - high
     - ``tx_flush`` port and the start token's flush bit, used before each
       new test and after any core or TX reset, and not when a halted test
       resumes.
     - TX and core resets in a write burst followed by a new test, and a
       halted test resumed without a flush (top ``+test=stop``, ``+test=tx_reset`` and ``+test=write_read``, lane ``+test=flush``).
   * - S4
     - A vector write that waits for the test to stop blocks the link, and
       with it the stop command behind it.
     - high
     - A vector write or read of the set in use is refused with status 1
       and its payload is dropped, so the link never waits.
     - VEC_WRITE and VEC_READ of the running set followed by a stop command
       (top ``+test=stop``).
   * - S5
     - Read commands paced by ``clk_core`` drift against the PHY command
       rate, so tokens and read words move apart.
     - medium
     - ``ca_ready`` from the CA slice paces every command.
     - Long read burst against a CA slice model that raises ``ca_ready``
       once per PHY slot (top ``+test=write_read``).
   * - S6
     - An RX reset during a sweep hangs the sweep or shifts the next point,
       because the burst never drains or old tokens remain queued.
     - medium
     - The sweep waits ``SWEEP_DRAIN`` cycles after the last READ, reruns a
       point at which a lane shows ``RX_RESET`` or a non-empty queue (at
       most three times), and each point's start token empties the queue.
     - RX reset of one lane during a sweep point, with the pass maps and
       ``SWEEP_INVALID`` checked against the model (top ``+test=sweep``).
