.. ============================================================================
.. function.rst  Bench, mutant and coverage runs of both levels
.. ============================================================================

=====================================================
Function checks: bench, mutants and coverage
=====================================================

1. Lane
=======

The lane bench (12 runs) was first run against the lane RTL of commit
fef240c. Three runs failed. After a 1-cycle core reset at one clock phase
(``reset_sweep``), the lane launched about 15 words that no write token had
produced: the TX writer ended its hold one core cycle after clearing its
pointer, so ``clk_wd`` could see the zero pointer and the end of the hold on
one edge and pop stale slots. After a power-up with late PHY clocks
(``late_clocks``), ``STATUS.RX_RESET`` and ``TX_RESET`` read unknown in
the four-state simulator, because the core's view of those resets came from
flops that the stopped clock had not yet reset. The third (``reset_tx``)
expected a dropped write token to leave the write generator alone, which
the interface now settles the other way (section 3.8).

Commit 7d7b406 holds the writer's pointer at zero for longer than one
period of the reading clock, lets a new request rise only after the old
acknowledge has fallen, and gives the core its own synchronizers of
``rx_rst_n`` and ``tx_rst_n``. The bench expectation of ``reset_tx`` follows
the interface. Commit 95bd704 added the checks that caught four survivors
(reset values of CTRL, MASK, SEED and PHY, a fully masked failing word, a
full token queue headed by its last entry, a config read while
``scan_mode`` is high).

The following table gives run lane-fix-fn2 at 95bd704 against the runs
before the fixes (the bench on the RTL of fef240c, and the mutants of the
integration run at a79c2e1, which had the RTL fix but not the new checks).

================================  ==============  ==============  =======
Figure                            Before          lane-fix-fn2    Bar
================================  ==============  ==============  =======
Bench runs passing                9 of 12         12 of 12        all
Mutants caught, all               25 of 30        28 of 30        85%
Mutants caught, control           passed          19 of 20        70%
Lines covered                     not run         100%            90%
Branches covered                  not run         99.4%           90%
``rx_words_per_kcycle``           1000            1000            1000
================================  ==============  ==============  =======

Survivors: mutant 16 (a fail counter's clock-gate enable without its
reset) is caught in the four-state simulator but not in Verilator, for a
reason not found. Mutant 26 (a counter's gate always open) adds only zero,
and its proof did not finish. Mutant 103 (``up_kind`` while ``up_valid`` is
low) changes an output that the interface leaves undefined between
transfers. ``STATUS.OVERRUN`` is not tested, because an overrun needs
``rx_clk`` faster than ``clk_core``, which the RX FIFO's Gray-step assertion
rejects.

2. Top
======

The top bench (11 runs) first failed ``write_read`` and ``tx_reset``. The
first failure was real: with ``WRITE_LEAD`` of 4, a test's first WRITE
reached the PHY before the start token's flush, which discarded it, so
WRITE k paired with word k-1. Commit ab14d24 holds the first command of
every test and loop pass until 24 cycles after its start token is on
``bc_*``, which the interface now requires (section 3.5). The second
expected pairing to survive a TX reset inside a test, which the interface
no longer promises. The run now checks ``STATUS.TX_RESET``, the flush after
the reset, the lanes that were not reset, and full pairing in the next
test.

The following table gives run top-closure-fn2 at 993ec9a against the
first bench, mutant and coverage run of the top, on the RTL before
ab14d24.

================================  ===============  ===============  =======
Figure                            First run        top-closure-fn2  Bar
================================  ===============  ===============  =======
Bench runs passing                9 of 11          11 of 11         all
Mutants caught, all               23 of 30         29 of 30         85%
Mutants caught, control           15 of 20         16 of 20         70%
Lines covered                     99.1%            99.5%            90%
Branches covered                  97.1%            97.9%            90%
``rx_words_per_kcycle``           1000             1000             1000
``stop_cycles``                   6                7                7
================================  ===============  ===============  =======

``stop_cycles`` is measured from the first core edge after the ``rx_clk``
falling edge that captures the failing word, so the FIFO transit is
counted and the figure is an upper bound. The runs take 39.7 s of
processor time together on a loaded machine, against 40 s.

Survivors that no test could catch: a counter's gate enable stuck open
(adds zero), ``header_q`` reloaded in idle cycles (read only after a real
header), bit 9 of the sweep drain count (needs ``SWEEP_DRAIN`` of 512 or
more, over the time budget), the vector SRAM write block during a
broadcast read (needs a write that the interface refuses), and the reset
value of a write generator's word count (every test seeds it first).

3. Gate-level runs
==================

Every gate-level run of the top (run top-011) stopped in its first
nanoseconds on the RX and TX FIFO assertions of the lane RTL, which the top
simulates behind its netlist. The runs start from a random state, and the
assertions compared a pointer with its previous value before the domain had
been reset. The starts from all ones passed, so 22 of 88 runs passed. The
following lines are from run top-011.

::

    [2000] %Error: pce_rx_fifo.sv:223: Assertion failed in pce_tb.dut.u_u_lane0.u_rx_fifo.write_gray_step
    [0] %Error: pce_rx_fifo.sv:227: Assertion failed in pce_tb.dut.u_u_lane5.u_rx_fifo.read_gray_step

Each assertion of the two FIFOs now waits for a flag that is set at the
first edge of its own clock at which that domain's synchronized reset is
high. The flags are set from initial blocks, which synthesis leaves out
(it warns that no logic depends on them), so the netlists do not change,
and the checks themselves are as before. Run so-fn-top-gatesim then passed
every run on both netlists of the top. The lane bench still passes on the
RTL (so-fn-lane-bench, 12 of 12).

The following table gives the gate-level runs before and after.

=====================================  ============  ===================
Figure                                 top-011       so-fn-top-gatesim
=====================================  ============  ===================
Top runs passing, synthesized netlist  11 of 44      44 of 44
Top runs passing, final netlist        11 of 44      44 of 44
=====================================  ============  ===================

The lane's gate-level runs (so-fn-lane-gatesim) pass 11 of 12 tests from
every start on both netlists. ``reset_rx`` fails from every start, with
the following lines.

::

    CHECK FAILED at 433.270 ns [reset_rx]: no stop_fail for the entry captured at 426.982 ns
    CHECK FAILED at 449.550 ns [reset_rx]: fail record 0x00000f9af7904000, expected 0x00015fd1bf43ffff

The netlist is not the cause. The lane RTL fails in the same way when it
is started from all ones or from a random state, and passes only from the
all-zero start that the bench check uses. From a nonzero start, every
burst of the run fails from its first data entry on all 18 DQ and DBI pins,
although the run is meant to have no fails. The lane and the bench model
agree on these fails, and the seed written to the lane equals the seed of
the bench's DRAM generator, so the words that the bench sends differ from
what both expect. The last failing word before the third RX reset is
captured 0.3 ns before ``rx_rst_n`` falls. The bench expects it to be
compared, because the lane was armed when it was launched, but the core
side sees the reset before the word is visible to it and drops it, which
section 3.4 of the interface specification allows for words in flight.

Two bench faults are open. The bench must accept either outcome for the
entries captured within about four core cycles before an RX reset, and the
dependence of the DRAM words on the start state must be found in the
bench. The bench was not changed for either, so the lane's gate-level
check stays failed on ``reset_rx``.

4. Mutant survivors
===================

Mutant 103 of the lane changed ``up_kind`` between transfers. The bench now
requires ``up_kind`` to keep its last value while ``up_valid`` is low, as the
design does and as the interface specification states for ``up_data``, and
``late_clocks`` catches the mutant. Mutant 97 of the top shortened the sweep
drain by 512 cycles. The ``sweep`` run now sets ``SWEEP_DRAIN`` to 520 for its
last point and requires 510 cycles or more between the last READ and
``SWEEP_DONE``, which costs about 0.5 s.

The following table gives the runs with the new checks against the runs
of sections 1 and 2.

=======  ================================  ===============  ==================  =======
Level    Figure                            Before           After               Bar
=======  ================================  ===============  ==================  =======
lane     Bench runs passing                12 of 12         12 of 12            all
lane     Mutants caught, all               28 of 30         28 of 30            85%
lane     Mutants caught, control           19 of 20         20 of 20            70%
top      Bench runs passing                11 of 11         11 of 11            all
top      Mutants caught, all               29 of 30         28 of 30            85%
top      Mutants caught, control           16 of 20         17 of 20            70%
=======  ================================  ===============  ==================  =======

The lane runs are lane-fix-fn2 and so-fn-lane-mutants, the top runs
top-closure-fn2 and so-fn-top-mutants. In so-fn-top-mutants two mutants of
the first draw were set aside by rule and redrawn, and one was proved
equivalent, so its draw is not the same as that of top-closure-fn2.

The top's runs took 45 s of processor time together in so-fn-top-mutants,
on a machine loaded with other runs, against 39.2 s in top-closure-fn2
(``sweep`` 3.0 s against 2.5 s). The sign-off command notes the excess
but does not fail it.

The survivors left are these.

* Lane 26 and top 16: a bin counter's clock gate open in every cycle. The
  counter then adds the bin's failing UIs, which are zero whenever the gate
  would have been closed, so no port can show it. The proof did not
  finish on the whole lane.
* Lane 16: the reset term of pin 11's counter gate lost, which should let
  the counter keep its count over a core reset. ``reset_core`` counts one
  fail on pin 11 before a core reset and reads every counter after it. A
  copy of the RTL with that gate's reset tied low, run in Verilator, still
  reads pin 11's counter as 0 after the reset, so some other path clears
  it in simulation. The path was not found, and a trace of the counter and
  its gate through the reset is the next step.
* Top 92: ``header_q`` reloaded in every idle cycle of the packet decoder.
  Every exit from the idle state loads the real header, and no output reads
  the header in the idle state, so no port can show it.
* Top 100: the vector SRAM write block during a broadcast read removed. A
  tester write to the set that a test reads is refused, and a sweep does
  not start while a vector packet is served, so the two never meet.
* Top 108: the reset value of lane 5's write generator word count. Every
  test's start token seeds the generator before its first write token, and
  the top sends no write token outside a test, so no port can show it.
* Top 28, new in this draw because two mutants were set aside and redrawn:
  the core reset term of lane 0's ``FIRST_INFO`` cycle stamp lost. The
  stamp then keeps its value over a core reset while the valid bit clears.
  The lane bench reads ``FIRST_INFO`` after a core reset, but every run of
  the top passed with this mutant, so the top needs a read of
  ``FIRST_INFO`` after a core reset that follows a failing word.

Mutant 28 of the top is now caught, as is mutant 4 (write tokens running
more than eight ahead of the WRITEs), which the earlier ``write_read`` run
had caught only through its stall pattern (section 5).

5. Bench run time
=================

Sign-off asks that all runs of one bench take under 40 s together, since
gate-level runs and mutants repeat them. The top's eleven runs took 50 s in
signoff-top-3. Three changes to the top bench shorten them, with every run,
check and case kept (``tb/README.rst``, section 2):

* set-up writes and result reads are queued and sent back to back, and each
  response is still checked against its packet as it arrives;
* a test ends once every READ is answered and no command has been valid for
  24 core cycles, polled every 8 cycles, in place of a fixed drain;
* the workload reads 1,024 words per lane in place of 2,048, which keeps
  the 1000 words per 1000 ``rx_clk`` cycles, and the reset runs reset
  earlier into shorter tests.

Two checks were added at the same time: a channel fails when more than
eight words wait for their WRITEs, and the core reset run fails one word in
every lane before the reset and reads ``FIRST_INFO``, ``FAIL_WORDS`` and
every ``LOG_COUNT`` after it. The eleven runs went from 36.7 to 25.6 us of
simulated time together.

The following table gives the sum of the simulator's wall time over the
eleven runs, as its logs print it. The runs shared the machine with other
sign-off runs, so the figures move with the load.

================================  ===============  ==========  ==========  =======================
Run                               Commit           Wall (s)    Sim (us)    Load
================================  ===============  ==========  ==========  =======================
signoff-top-3                     c54da92          50          36.7        other runs
main-bench (``--only bench``)     9785c6c          42.9        36.7        a whole sign-off beside
speed-fn (``--only bench,...``)   44e2150          18.1        25.6        a layout flow beside
signoff-top-4                     fa81a14          21.4        25.6        its own sign-off (-j 10)
signoff-top-5                     2190781          23.9        25.6        its own sign-off (-j 10)
================================  ===============  ==========  ==========  =======================

In signoff-top-4 the top's mutants caught 29 of 30 (96.7%) and 17 of 20
control mutants (85%); the survivors are top 16, 92, 100 and 108 of the
list above. The lane's bench was not changed (2.1 s, survivor 26).

