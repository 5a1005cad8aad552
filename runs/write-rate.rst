.. ============================================================================
.. write-rate.rst  WRITE rates of interface section 4.3 over 1,000 draws
.. ============================================================================

=====================================================
WRITE rate at the CA pins: run write-rate-1
=====================================================

1. Cause
========

Interface section 4.3 gave the sustained WRITE rate at ``WRITE_LEAD`` 0 and
4 as ranges (702 to 720 and 648 to 672) measured over a few sets of
``clk_wd`` phases, with no committed run behind them. Further sets of
phases gave rates above the upper figures, so the ranges did not hold for
every phase. The rows for 16 and 63 were derived from the rule of section
4.3, but the row for 16 (491 to 514) was rounded inwards and left out the
rule's own upper value of 514.3.

Reading the bench for this showed that its ``clk_core`` did not run at
0.7407 ns. The top bench had a time precision of 1 ps, so the half period
of 0.37035 ns was rounded to 0.370 ns and the clock ran at 740.0 ps, 0.1%
fast. Every earlier figure of the top bench came from that clock.

2. Fix
======

Commit 02b741f gives the top bench a 10 fs precision, so that ``clk_core``
runs at 0.7407 ns, and adds the write_rate run. That run takes the
conditions of section 4.3: ``ca_ready`` once in every PHY slot, all eight
lanes enabled, OP 1 and ``TEST_COUNT`` 800, with the rate counted from the
first WRITE to the 793rd, that is over 99 whole groups of eight. It runs
``WRITE_LEAD`` 0, 4, 16 and 63 in turn from one power-up, checks every write
word at the channels, and holds each rate to its row. Each draw sets the
eight ``clk_wd`` phases and the start of the PHY slots at random, in steps
of 1 ps. Commit 6653d1e adds ``make write-rate``, one simulation per draw,
and a faulty case. Section 4.3 now gives the rows for 0 and 4 as lower
bounds, says that the rate above them depends on the phases, and gives the
rule's range for 16 and 63 rounded outwards.

3. Results
==========

Run write-rate-1 is ``make -j5 write-rate`` (RATE_SETS 1,000) on the bench
of 02b741f, 19:26 to 19:40, with every draw passing. The rates of every draw
are in the committed table ``runs/write_rate.csv``, which the run wrote. The
following table gives the lowest and highest rate at each ``WRITE_LEAD``.

==============  ==========  ==========  =============================
WRITE_LEAD      Lowest      Highest     Specification, section 4.3
==============  ==========  ==========  =============================
0               708.6       1,000.2     at least 702
4               654.8       1,000.2     at least 648
16              514.3       514.3       490 to 515
63              158.8       158.8       156 to 159
==============  ==========  ==========  =============================

Most draws lie close to the lowest rate. At ``WRITE_LEAD`` 0, 990 of the
1,000 draws gave 700 to 720 and eight gave 990 or more, close to one WRITE in
every slot. At 4, 977 gave 650 to 680 and six gave 990 or more. The figure of
1,000.2 comes from the window, which starts and ends inside a slot, so that
792 WRITEs at one per slot can span a little less than 792 ns. At 16 and 63
every group of eight WRITEs took ``WRITE_LEAD`` + 5 cycles in every draw, the
upper end of the rule's range. No draw set ``STATUS.TX_DROP`` or lost a
write word.

The faulty case (``make write-rate-case``) raises ``tx_room`` only at three
entries or fewer in use, one entry too few, in a copy of the TX FIFO. Its
draw gave 653.6 and 603.1 at ``WRITE_LEAD`` 0 and 4, and the check failed
it, as it must. The check also fails a log that lacks a rate, a phase or
the bench's verdict (tried on a cut log).

With the exact clock the twelve sign-off entries of the top bench still
pass in both simulators. The stop run's ``stop_cycles`` rose from 6 to 7,
which is the goal's limit of 7 (section 4 of the testbench description
explains the figure as an upper bound).

4. Sign-off at the exact clock
==============================

The bench's clock fix changes what sign-off simulates, so both levels were
signed off again: ``make signoff NUM_THREADS=4 SIGNOFF_JOBS=10
SIGNOFF_ARGS=--record`` in a clean clone of 43c8b1e, ``build/`` empty, 19:51
to 21:19, exits 0. The lane ends SIGNOFF PASS with 27 checks passed
(signoff-lane-15) and the top SIGNOFF PASS with 29 (signoff-top-13). Every
project check passes, and ``make handoff`` checked both folders (51 s). The
layouts repeat those of release 1.3, and every layout, timing, drop, skew
and Vt figure equals that of signoff-lane-14 and signoff-top-12. The
figures that come from the top bench changed as follows.

=========================================  ================  ================
Figure                                     signoff-top-12    signoff-top-13
=========================================  ================  ================
``clk_core`` in the bench                  740.0 ps          740.7 ps
``stop_cycles`` (goal at most 7)           6                 7
End of the workload window                 1,161 ns          1,162 ns
Power, workload, TT                        345.99 mW         345.93 mW
Bench simulator time, twelve runs          16.2 s            19.7 s
Mutants caught, all / control              96.7 / 85%        96.7 / 85%
Coverage, lines / branches                 99.7 / 98.1%      99.7 / 98.1%
=========================================  ================  ================

The survivors are the same (top 16, 92, 100 and 109, lane 29).

5. Pointer crossing delays: run write-rate-delay-1
==================================================

The write_rate run and its 1,000 draws simulate the RTL, in which a
pointer change reaches the other clock's synchronizer at once. The routed
lane was timed at the slow corner (SPEF of signoff-lane-15) from each TX
FIFO pointer register to the first flop of its synchronizer, as the
following table gives.

=======================================  ============  ========  ========
Crossing                                 Data arrival  Setup     Sum
=======================================  ============  ========  ========
``write_gray`` to ``clk_wd`` (bit 0)     412.8 ps      18.4 ps   431.3 ps
``read_gray`` to ``clk_core`` (bit 3)    172.3 ps      31.4 ps   203.7 ps
=======================================  ============  ========  ========

The constraints bound each crossing to 500 ps and sign-off meets that. Run
write-rate-delay-1 repeated the write_rate run on a scratch copy of the TX
FIFO whose pointers reach their synchronizers through a delay (an
``assign #`` on ``write_gray`` and ``read_gray``), with the rest of the RTL
and the bench unchanged. The scratch copy is not committed. The following
table gives its results, over the draws 1 to 6, 101 to 124 and 201 to 400
of ``+phase``.

===============  ===========  ====================================================
Delays, ns       WRITE_LEAD   Result
===============  ===========  ====================================================
0.43 / 0.19      0, 1, 2      write tokens dropped in 6 of 6 draws each, ``TX_DROP`` set
0.43 / 0.19      3            no loss in 24 draws
0.43 / 0.19      4            no loss in 224 draws, lowest rate 651.2
0.50 / 0.25      3            write tokens dropped in 19 of 24 draws
0.50 / 0.25      4            no loss in 224 draws, lowest rate 632.3 (below 648 in 212)
0.60 / 0.30      4            no loss in 24 draws, every rate below 648
0.50 / 0.25      6, 8, 12     no loss in 12 draws each
0.30 / 0.15      0            write tokens dropped in 6 of 6 draws
0.20 / 0.10      0            no loss in 6 draws, rate 683.2 to 693.0 (below 702)
0.10 / 0.10      0            no loss in 6 draws, rate 691.2 to 698.4 (below 702)
===============  ===========  ====================================================

This is a defect of the design. At ``WRITE_LEAD`` 0 to 2 the write tokens
run ahead of the WRITEs by less than the time that their words spend
between the token and the FIFO's reader, so the eight-token lead does not
bound the FIFO's fill, and ``tx_room`` reacts too late once the crossings
take a few hundred picoseconds. The comment on the lead in ``pce_ca_gen``
assumes that the lead cannot fill the FIFO. Interface section 4.3 then said
that a write test must use a ``WRITE_LEAD`` of at least 4 until the design
was corrected, and that the table's rows for 0 and 4 held for the RTL only.
Candidate corrections are a tighter bound on the pointer crossings, a
``tx_room`` that counts the write tokens still on their way to the FIFO, or
a floor on the lead that the CA generator applies. Each needs a new layout
and sign-off, which this run did not reach.

A cycle model of the token loop, written outside the repository and not
reviewed in full, gave sustained rates of 702.0 at ``WRITE_LEAD`` 0 and
645.5 at 4 for ``clk_wd`` edges that meet ``clk_core`` edges exactly, a
phase that the random draws of 1 ps steps never hit. The bench's limit of
648 at ``WRITE_LEAD`` 4 is therefore above a rate that the RTL can give. The
same model reached 702.0 at ``WRITE_LEAD`` 0 with no edges meeting, so a
window of 792 WRITEs can read below the bench's limit of 702 there. With
one more cycle in each pointer synchronizer, which is a crossing delay of
about one period each way and well beyond the routed lane's, the model
dropped write tokens at ``WRITE_LEAD`` 4 as well. The rule of at least 4
therefore rests on the delays of this table, up to 0.60 / 0.30 ns.

6. Repair: every word counted
=============================

Commit 6dcc118 replaces the TX FIFO's flow control, and dab86c5 adds the
make targets. The derivation of the fill is in the specification, section
3.4, and the rule in interface section 3.5. In short: a lane's ``tx_room`` is
high while the words that it knows of (entries in use as its writer sees
them, the word at push, the token at push_next) are at most four, and
``ca_gen`` grants a write or start token only while it granted at most three
in the six cycles that the lane's count does not yet hold. A push then finds
at most seven entries in use, whatever the crossings take.

Two forms were simulated on scratch copies before this one, on draw 1 of
the write_rate run without crossing delays. Neither is committed.

=====================================================  ====================================
Form                                                   write_rate, draw 1 (WRITE_LEAD 0 / 4 / 16 / 63)
=====================================================  ====================================
each lane's ``tx_room`` leave for the one token six     520.8 / 517.3 / 491.8 / 158.8
cycles later, counting its own leaves for six cycles
count split, lane at most 3, top at most 4 in six       544.2 / 543.0 / 497.3 / 158.8
count split, lane at most 4, top at most 3 in six       711.4 / 711.9 / 514.3 / 158.8
count split, lane at most 5, top at most 2 in six       583.3 / 581.8 / 514.3 / 158.8
=====================================================  ====================================

In the first form no word was lost either, but a lane's unused leave stays
counted for six cycles, and the eight lanes, whose reads come back at
different ``clk_wd`` phases, rarely give leave in the same cycle. The split
count with four words in the lane was kept.

The runs of the repair, each a target of the Makefile:

- write-cross-old-1: the new write_cross run on the RTL of 2a2bc15, with
  ``tb/pce_tb_cross.sv`` only (that RTL has no push_next), draws 1 and 2.
  At 500 / 500 ps 8,560 and 8,236 ``CHECK FAIL`` lines, at 431 / 204 ps
  5,688 and 5,748, the first at 178.8 ns and 186.8 ns: write words out of
  place on ``tx_data`` (for example lane 7, address 0x340020, the word of
  the next access). The bench fails in each.
- write-cross-1: ``make -j 3 write-cross CROSS_SETS=32`` at dab86c5, 96
  draws, all pass (``runs/write_cross.csv``).
- write-rate-2: ``make -j 3 write-rate`` at dab86c5, 1,000 draws without
  crossing delays, all pass (``runs/write_rate.csv``).
- write-rate-500-1: ``make -j 3 write-rate RATE_SETS=200
  RATE_CROSS=500_500`` at dab86c5, 200 draws, all pass
  (``runs/write_rate_500.csv``).
- write-cross-2: ``make -j 5 write-cross CROSS_SETS=8 CROSS_DELAYS="250_250
  500_0 0_500 100_400 400_100"`` at ca4564a (the RTL and bench of dab86c5),
  40 draws, all pass (``runs/write_cross_2.csv``).
- write-rate-250-1: ``make -j 5 write-rate RATE_SETS=48 RATE_CROSS=250_250``
  at ca4564a, 48 draws, all pass (``runs/write_rate_250.csv``).

===========================  ======  =================  ==================================
Crossing delays, ps          Draws   Most entries in    WRITEs per 1,000 slots
(to ``clk_wd`` / back)               use after a push
===========================  ======  =================  ==================================
write_cross, 0 / 0           32      5 of 8             655.0 to 757.1 (WRITE_LEAD 0 to 3)
write_cross, 431 / 204       32      5 of 8             575.2 to 582.9
write_cross, 500 / 500       32      6 of 8             546.7 to 566.0
write_rate, 0 / 0            1,000   not recorded       647.6 to 755.7 at 0, 644.9 to 753.5
                                                        at 4, 514.3 at 16, 158.8 at 63
write_rate, 500 / 500        200     6 of 8             543.9 to 564.6 at 0, 542.8 to 564.8
                                                        at 4, 509.2 to 511.4 at 16, 158.8
                                                        at 63
write_cross, 250 / 250       8       5 of 8             575.2 to 619.7
write_cross, 500 / 0         8       5 of 8             575.2 to 627.0
write_cross, 0 / 500         8       5 of 8             575.2 to 605.5
write_cross, 100 / 400       8       5 of 8             575.2 to 583.5
write_cross, 400 / 100       8       5 of 8             575.2 to 583.5
write_rate, 250 / 250        48      5 of 8             572.4 to 576.1 at 0, 571.2 to 577.4
                                                        at 4, 514.3 at 16, 158.8 at 63
===========================  ======  =================  ==================================

The write_rate runs with delays bind ``tb/pce_tb_room.sv`` too. Its token
timing check passed in every draw, and the fill lines of their logs (read
with grep, since ``scripts/write_rate.py`` does not read them) give, at
500 / 500 ps, 6 of 8 entries at most in 1,546 of the 1,600 FIFOs and 5 in
the rest, and at 250 / 250 ps 5 in each of the 384, with no word dropped. Every token of every write_cross draw was push_next four
cycles after its grant.

The rows of interface section 4.3 for ``WRITE_LEAD`` 0 and 4 are now at
least 530, below the lowest of every run, and the bench holds write_rate to
them with and without delays. They were 702 and 648. The rows for 16 and
63 are unchanged. The cases: ``make write-rate-case`` (the lane's room two
words narrower) gave 438.9 / 439.8 at ``WRITE_LEAD`` 0 / 4 and fails, as it
must; ``make write-cross-case`` (a top that ignores its window) dropped 6,
8, 9 and 7 words in lanes 4 to 7 at 500 / 500 ps, and fails, as it must.

The lane bench's TX throughput figure fell from 755 to 699 words per
1,000 cycles (sign-off figure ``bench_tx_words_per_kcycle``), since its
write tokens follow ``tx_room`` as the top's do.

A probe of the RX FIFO with the same file (``+cross_rx_ps``, draw 1 of
write_cross without TX delays): with the RX write pointer 500 ps late,
lanes 0, 6 and 7 compared no word in any of the four tests (``WORDS`` 0,
``STATUS`` unknown); at 300 ps every lane passed. At power-up the reader
stopped following the write pointer before the delayed zero arrived, so its
read pointer stayed unknown. Only the pointer was delayed, not the hold
request beside it, so the probe gives the two crossings 500 ps of skew,
which the constraints allow but the routed lane was not measured to have.
This is not corrected (section 7).

7. Open
=======

- The bounds for ``WRITE_LEAD`` 0 and 4 are not derived. They rest on
  random draws of write_rate at three crossing delays (0, 250 and 500 ps
  each way) and of write_cross at eight, and a draw of phases or a delay
  that the runs did not try can give a lower rate. The specification
  (section 3.4) bounds the best any flow control can do with this pipeline
  and eight entries at the 500 ps bound: 658 at the worst ``clk_wd`` phase,
  under the 702 of the former row.
- The former rows of 702 and 648 are not kept. A count of all eight
  entries per lane at the top, with credits returned on ``tx_room``, would
  come nearer that bound but changes the meaning of ``tx_room`` and a TX
  reset's behaviour, and was not built.
- The RX FIFO's power-up hold with 500 ps of skew between its pointer and
  request crossings (section 6).
- The draws keep every PHY clock at exactly 1.000 ns and ``ca_ready`` in
  every slot.
