.. ============================================================================
.. interface.rst  Kiwano-PCE ports, packets and registers
.. ============================================================================

=========================
Kiwano-PCE interface
=========================

1. Overview
===========

Kiwano-PCE drives eight GDDR6 x16 channels. The top level (``pce_top``) takes
packets from the tester controller on a 64-bit valid/ready link, issues
command and address words to the CA slice, and broadcasts read tokens, write
tokens and configuration to eight lane partitions (``pce_lane``, instances
``u_lane0`` to ``u_lane7``). Each lane generates the write data of its
channel, compares every read word against the expected pattern and reports
fails back to the top, which logs them in one SRAM per lane.

This document gives everything that is visible at the ports and in the
registers. Cycle counts are in ``clk_core`` cycles unless stated otherwise.

2. Data word
============

A channel word is 20 pins by 16 unit intervals (UI), 320 bits. Pin ``p``,
UI ``u`` is bit ``16*p + u`` of ``rx_data`` and ``tx_data``. Pins 0 to 15 are
DQ0 to DQ15, pins 16 and 17 are DBI0 and DBI1, pins 18 and 19 are EDC0 and
EDC1. Byte 0 is DQ0 to DQ7 with DBI0 and EDC0, byte 1 is DQ8 to DQ15 with DBI1
and EDC1. A vector word holds the 16 DQ pins only (256 bits, DQ pin ``p``, UI
``u`` at bit ``16*p + u``).

2.1 Expected and write patterns
-------------------------------

Both generators of a lane (expected and write) produce the raw DQ value
``d(p, u, w)`` of DQ pin ``p`` at UI ``u`` of word ``w``, where ``w`` counts the
words since the generator was last seeded by a start token (section 4.3). The
pattern is selected by ``CTRL.PATTERN``.

The following table gives each pattern.

============  =====  =====================================================
Pattern       Code   d(p, u, w)
============  =====  =====================================================
Walking one   0      1 if ``p == w mod 16``, else 0, for every UI
Checkerboard  1      ``(p + u + w) mod 2``
Alternating   2      ``w mod 2`` (whole word all-0, then all-1)
PRBS15        3      pin ``p`` runs its own PRBS15, 16 bits per word
PRBS31        4      pin ``p`` runs its own PRBS31, 16 bits per word
Vector        5      bit ``16*p + u`` of the token's vector word
Reserved      6, 7   0
============  =====  =====================================================

The PRBS generators are Fibonacci shift registers. PRBS15 uses
x^15 + x^14 + 1 and PRBS31 uses x^31 + x^28 + 1. A register ``s`` of N bits
(bit N-1 oldest) outputs bit N-1 and then shifts left with the new bit
``s[N-1] xor s[N-2]`` (PRBS15) or ``s[N-1] xor s[27]`` (PRBS31) entering at
bit 0. UI 0 takes the first output bit of a word. At seeding, pin ``p``
loads ``SEED`` rotated left by ``p`` places within the register's N bits
(``SEED[14:0]`` for PRBS15, ``SEED[30:0]`` for PRBS31). A seed that would be
all zeros loads all ones.

In vector mode the expected word is the vector word of the read token at the
head of the lane's token queue, and the write word is the vector word of the
write token. Both generators count every word since the seed, whatever the
pattern in force and in vector mode too. A change of ``CTRL.PATTERN`` after
seeding therefore gives ``d(p, u, w)`` of the new pattern at the same ``w``
(section 3.8 gives when the change takes effect).

2.2 DBI
-------

With ``CTRL.DBI_EN`` set, each byte at each UI is coded as in GDDR6 DC DBI.
When more than four of its eight DQ bits are 0, the byte is sent inverted and
its DBI pin is 0. Otherwise it is sent as is and its DBI pin is 1. With
``DBI_EN`` clear, DQ is sent as is and both DBI pins are 1. The same coding
produces the TX word from the write pattern and the expected RX word from the
expected pattern.

2.3 EDC CRC
-----------

Each byte carries a CRC-8 for each half word. For byte ``b`` and half ``h``
(UI ``8h`` to ``8h+7``), 72 bits enter the CRC in this order: for UI
``8h`` to ``8h+7`` in turn, DQ ``8b`` to ``8b+7`` and then DBI ``b`` as sent on
the pins. The polynomial is x^8 + x^2 + x + 1, the register starts at 0, each
bit is shifted in MSB first and there is no final inversion. EDC pin ``b``
sends the CRC of half ``h`` at UI ``8h`` (bit 7) to ``8h+7`` (bit 0).

The TX word carries the CRC of its own DQ and DBI bits on its EDC pins. On the
RX side the DRAM sends the CRC of read word ``k`` on the EDC pins of the RX
entry ``k + CTRL.EDC_DELAY`` (section 3.2). The lane recomputes the CRC from
the DQ and DBI bits that it received and compares it with those EDC bits.

3. Lane partition
=================

3.1 Ports
---------

The lane's ports are listed in the following table. "Core" signals are
synchronous to ``clk_core``.

================  =====  ======  ==========  ==================================================
Port              Dir    Width   Clock       Function
================  =====  ======  ==========  ==================================================
clk_core          in     1       -           core clock, 1.35 GHz
core_rst_n        in     1       async       core reset, active low
lane_id           in     3       static      lane number, tied at the top
bc_valid          in     1       core        broadcast cycle valid
bc_kind           in     2       core        0 config, 1 read token, 2 write token, 3 start
bc_data           in     280     core        token or packet, section 3.3
up_valid          out    1       core        upstream cycle valid
up_kind           out    1       core        0 fail record, 1 register read response
up_data           out    64      core        record or read data
stop_fail         out    1       core        one-cycle pulse per failing entry, section 3.6
tx_room           out    1       core        at most four TX FIFO words counted, 3.5
rx_clk            in     1       -           read strobe clock from the PHY, 1.0 GHz
rx_rst_n          in     1       async       RX reset, active low
rx_valid          in     1       rx_clk      data word valid
rx_data           in     320     rx_clk      read word, launched on the rising edge
clk_wd            in     1       -           PHY transmit clock, 1.0 GHz
tx_rst_n          in     1       async       TX reset, active low
tx_fclk           out    1       -           clk_wd inverted, forwarded with the data
tx_valid          out    1       clk_wd      TX word valid
tx_flush          out    1       clk_wd      PHY discards every staged word
tx_data           out    320     clk_wd      write word
phy_dly           out    6       core        PHY sample delay code, ``PHY.DLY``
phy_vref          out    6       core        receiver threshold code, ``PHY.VREF``
scan_clk          in     1       -           scan shift clock, 100 MHz
scan_mode         in     1       static      selects scan_clk at every clock entry
scan_en           in     1       scan_clk    shift enable
scan_in           in     8       scan_clk    chain inputs
scan_out          out    8       scan_clk    chain outputs
================  =====  ======  ==========  ==================================================

3.2 RX path
-----------

The lane captures ``rx_valid`` and ``rx_data`` on the falling edge of
``rx_clk``. It writes an entry into its 4-entry RX FIFO in every ``rx_clk``
cycle in which ``rx_valid`` is high or was high in one of the three cycles
before. An entry holds the 320 bits and a data-valid flag (``rx_valid`` of
that cycle). Entries without data carry only the EDC bits of earlier words.
They take no token, advance no generator and do not count in ``WORDS``. A
failing one counts in ``FAIL_WORDS``.

The core side pops one entry per core cycle when one is ready. An entry is
compared only while the lane is armed (section 3.4). A data entry then pops
the read token at the head of the queue. A data entry that finds the queue
empty sets ``STATUS.UNDERRUN`` and takes address 0. It is compared with an
all-zero vector word in vector mode and with the generator's word, which
advances as usual, in the other modes.

The FIFO can't stall the PHY. An entry is visible to the core at most three
core cycles after it is written and leaves in the next one, so a slot is never
rewritten before it is read. The read side detects a write pointer that runs
more than four entries ahead and sets ``STATUS.OVERRUN``.

For each entry the compare produces 320 fail bits. DQ and DBI bits fail where
the received pin value differs from the expected coded value (section 2.2).
EDC bit ``u`` of pin ``18+b`` fails where it differs from the CRC bit that the
lane computed for the data entry ``EDC_DELAY`` entries earlier (section 2.3).
EDC bits fail only while ``CTRL.EDC_EN`` is set and the entry
``EDC_DELAY`` entries earlier is a data entry. Pins whose ``MASK`` bit is set
never fail. The CRC is recomputed from the bits as received, so an error on
a masked DQ or DBI pin still fails its byte's EDC pin unless that pin is
masked too. An entry fails when
any of its fail bits is set.

3.3 Broadcast bus
-----------------

The top drives ``bc_*`` from a register and the lane registers it at its pins.
A cycle with ``bc_valid`` high carries one item. The fields of ``bc_data`` are
given in the following table.

=======  ============  ===========  =============================================
Kind     Name          Bits         Field
=======  ============  ===========  =============================================
1, 2     read, write   [255:0]      vector word
1, 2     read, write   [279:256]    DRAM address (24 bits)
3        start         [0]          seed the expected generator, empty the token
                                    queue, clear the word stamp and arm the
                                    compare
3        start         [1]          seed the write generator
3        start         [2]          flush the TX path (section 3.5)
0        config        [279:272]    lane mask, bit ``L`` selects lane ``L``
0        config        [271:270]    0 write, 1 read
0        config        [263:256]    register address
0        config        [63:0]       write data
=======  ============  ===========  =============================================

A read token enters the lane's 8-entry token queue. A token that finds the
queue full is dropped and sets ``STATUS.OVERFLOW``. A write token makes the
write generator produce its next word, which is coded and pushed into the TX
FIFO. A config write updates the register in every lane whose mask bit is set.
A config read must select exactly one lane, which answers on ``up_*``.

3.4 Armed state and resets
--------------------------

The compare is armed by a start token with bit 0 set and disarmed by a core
reset or an RX reset. While disarmed, entries are popped and dropped, and no
fail bit, counter, map, record or ``stop_fail`` changes.

Each reset is synchronized in its own domain. The lane's domains behave as
follows when one of them is reset alone.

* Core reset (``core_rst_n`` low). Every core register returns to its reset
  value, the token queue and both FIFOs are emptied and the compare is
  disarmed. The RX and TX sides keep running and drop nothing that arrives
  after the FIFOs are ready again. ``up_valid`` and ``stop_fail`` are low and
  ``tx_room`` is low until the core side has left reset.
* RX reset (``rx_rst_n`` low). Words in flight are dropped. When the core
  side sees the reset start, it sets ``STATUS.RX_RESET``, empties the token
  queue and disarms the compare. A start token with bit 0 set arms it again,
  also while ``rx_rst_n`` is still low.
* TX reset (``tx_rst_n`` low). The TX FIFO is emptied and
  ``STATUS.TX_RESET`` is set. The core side sees the reset from the third
  ``clk_core`` edge that samples ``tx_rst_n`` low, whether or not ``clk_wd``
  runs. From that edge until the TX side is out of reset the TX FIFO takes
  no word, and ``tx_room`` is low from the fourth edge. A write token whose
  word is refused in this way is dropped and sets ``STATUS.TX_DROP``. A start
  token's flush refused in this way is lost without setting it, because after
  the reset the TX side raises ``tx_flush`` for one cycle before any word.

An asynchronous FIFO leaves reset only when both of its sides have, by request
and acknowledge. The following table gives when each port accepts its first
transfer after its reset is released. The PHY must keep ``rx_clk`` and
``clk_wd`` running for at least 8 cycles while their resets are low and
without a break afterwards.

=================  ==========================================================
Reset              First accepted transfer
=================  ==========================================================
rx_rst_n rises     an RX word on the 8th rising edge of rx_clk after the one
                   that first samples rx_rst_n high, and every later one
tx_rst_n rises     tx_room rises within 16 core cycles; words pushed after it
                   are launched
core_rst_n rises   bc_* is taken from the 4th core cycle after the edge that
                   first samples core_rst_n high
=================  ==========================================================

3.5 TX path
-----------

Write words wait in the 8-entry TX FIFO. The TX side pops one entry per
``clk_wd`` cycle and launches it with ``tx_valid`` high on the next rising
edge. In a cycle without a word ``tx_valid`` is low and ``tx_data`` keeps its
last value.

``tx_room`` is high while the TX side is out of reset and the words that the
lane has counted are at most four: the entries in use as the core side sees
them, the word being pushed and the write or start token one cycle before
its push. The top grants a write token, and the start token of a test with
writes, only while every enabled lane's ``tx_room`` is high two cycles
before and it has granted at most three such tokens in the six cycles
before, which the lane's count does not yet hold. No word therefore finds
the FIFO full, whatever the pointer crossings take and whatever the phases
and periods of ``clk_wd`` (*Kiwano-PCE specification*, section 3.4).

A start token with bit 2 set queues a flush behind the words already in the
FIFO. When it reaches the TX side, ``tx_flush`` is high for one cycle with
``tx_valid`` low. The PHY slice then discards every word that it holds and
every WRITE that it has not paired (integration contract). Every start token
of a test carries the flush, and none is sent when a halted test is resumed.
The first command of a test follows its start token by at least 24 cycles,
so that the flush reaches the PHY slice before the test's first WRITE.

A TX reset during a test loses the words in the TX FIFO, while their WRITEs
still reach the CA slice. The rest of that test is invalid, which
``STATUS.TX_RESET`` records, and the next test's start token pairs words and
WRITEs again. A core reset likewise ends the pairing until the next test.

``tx_fclk`` is ``clk_wd`` inverted, so its rising edge lies in the middle of
each launched word.

3.6 Fail reporting
------------------

A failing entry, while armed, produces the following.

* ``stop_fail`` high for one cycle, two cycles after the entry leaves the
  FIFO (the entry leaves in cycle 0, the compare register loads in cycle 1,
  ``stop_fail`` is high in cycle 2).
* A fail record on ``up_*`` with ``up_kind`` 0, if ``CTRL.LOG_EN`` is set.
* The fail map ORs in the entry's fail bits.
* The first fail registers are loaded if they are empty.
* ``FAIL_WORDS`` and the bin counters advance.
* ``EDC_FAIL_WORDS`` advances if any of the entry's EDC fail bits is set.

A fail record is 64 bits. Bits [19:0] are the failing pins (bit ``p`` for pin
``p``), bits [43:20] the DRAM address and bits [63:44] the word stamp. The
address and stamp are those of the entry's own word, or for an entry without
data of the last data word before it. The word stamp is the data entry's
number since the last start token, modulo 2^20, counting from 0.

Records and register read responses share ``up_*``. A record always goes
first. A response waits in the lane until a cycle without a record, and
because an entry arrives in at most three of every four core cycles it waits
at most three cycles. Each config read gives exactly one response.

The lane has one bin per pin (``BINS_PER_PIN`` = 1), so it has 20 bin
counters. Each is 16 bits wide and saturates at 0xFFFF. Fail bit ``u`` of
pin ``p`` counts in bin ``floor(u * BINS_PER_PIN / 16)`` of pin ``p``. A
counter adds the number of failing UIs of its bin in the entry.

3.7 Lane registers
------------------

Every register is 64 bits wide. Unused bits read 0 and ignore writes, and
addresses not listed read 0. The registers are listed in the following table.

=======  ==============  ====  =====================================================
Address  Name            Type  Fields
=======  ==============  ====  =====================================================
0x00     CTRL            rw    [2:0] PATTERN, [3] DBI_EN, [4] EDC_EN,
                               [6:5] EDC_DELAY (0 to 3 entries), [7] LOG_EN
0x01     MASK            rw    [19:0] pin mask, 1 masks pin
0x02     SEED            rw    [30:0] generator seed
0x03     PHY             rw    [5:0] DLY, [13:8] VREF
0x04     STATUS          w1c   [0] RX_RESET, [1] TX_RESET, [2] OVERRUN,
                               [3] UNDERRUN, [4] OVERFLOW, [5] FAIL,
                               [6] EDC_FAIL, [7] TX_DROP;
                               read only: [16] ARMED, [17] QUEUE_EMPTY,
                               [18] TX_EMPTY
0x05     WORDS           ro    [47:0] data entries compared
0x06     FAIL_WORDS      ro    [47:0] failing entries
0x07     CLEAR           wo    any write clears WORDS, FAIL_WORDS,
                               EDC_FAIL_WORDS, the fail map, the first fail
                               registers and the bin counters. Reads return 0.
0x08+k   FAIL_MAP        ro    k = 0 to 4: fail map bits [64k+63:64k]
0x10+k   FIRST_WORD      ro    k = 0 to 4: received bits [64k+63:64k] of the
                               first failing entry
0x15     FIRST_INFO      ro    [63] valid, [51:28] address, [27:0] cycle stamp
0x16     EDC_FAIL_WORDS  ro    [47:0] failing entries with at least one failing
                               EDC bit
0x20+j   COUNT           ro    j = 0 to 4: counters ``4j`` to ``4j+3``, counter
                               ``n`` at bits [16(n mod 4)+15:16(n mod 4)],
                               counter ``n = p * BINS_PER_PIN + bin``.
                               Addresses 0x25 and up read 0.
=======  ==============  ====  =====================================================

The cycle stamp counts core cycles from the last start token with bit 0 set,
and stops at its largest value. Every register resets to 0 on a core reset,
except ``STATUS`` bits [17] ``QUEUE_EMPTY`` and [18] ``TX_EMPTY``, which show
the state of the token queue and the TX FIFO and read 1 after a core reset.
A register write and a hardware update of the same register in one cycle give
the hardware update to sticky bits that are set, and the write to everything
else (a w1c write never clears a bit that is set in the same cycle).

3.8 Lane timing and ordering rules
----------------------------------

The following rules complete sections 3.2 to 3.7.

* A start token with bit 0 set clears the word stamp, the cycle stamp and
  the EDC history, and empties the token queue. It does not clear ``WORDS``,
  ``FAIL_WORDS`` or anything that ``CLEAR`` clears. The compare is armed two
  cycles after the start token is taken at the lane's pins.
* ``FAIL_WORDS`` and ``EDC_FAIL_WORDS`` hold the count of an entry from the
  cycle in which its ``stop_fail`` is high. A ``CLEAR`` taken at the lane's
  pins in cycle 0 leaves them at 0 in cycle 2. An entry whose ``stop_fail``
  is high in cycle 2 therefore meets the clear and is not counted (section
  3.7), and one whose ``stop_fail`` is high in cycle 3 or later is counted.
* A write to ``CTRL``, ``MASK`` or ``SEED`` taken at the lane's pins in
  cycle 0 changes the register in cycle 1, and each field takes effect
  between two entries. ``MASK``, ``EDC_EN`` and ``EDC_DELAY`` apply to the
  entries that leave the FIFO from cycle 1 on, ``DBI_EN`` from cycle 2 on and
  ``PATTERN`` from cycle 3 on, so ``PATTERN`` can take effect up to two
  entries after the other fields. ``LOG_EN`` applies to the records of the
  entries that leave from cycle 0 on. Write tokens taken from cycle 1 on are
  coded with the new ``DBI_EN``, and from cycle 2 on with the new
  ``PATTERN``. ``SEED`` is used by start tokens taken from cycle 1 on.
* ``stop_fail`` and the fail record of an entry appear in the same cycle,
  two cycles after the entry leaves the FIFO. The cycle stamp of
  ``FIRST_INFO`` is taken in the cycle in which the entry leaves the FIFO.
* A register read response appears on ``up_*`` two cycles after its config
  item is taken, or later while records hold the bus. The lane holds one
  pending response, so the top sends a config read only after the response
  to the previous one.
* ``STATUS.RX_RESET`` and ``STATUS.TX_RESET`` are set by a reset that starts
  while the core side is out of reset. A reset of all domains together
  leaves them clear.
* ``STATUS.TX_DROP`` is set only by write tokens. Besides the TX reset of
  section 3.4, a write token that finds the TX FIFO full is dropped and sets
  it. Only a lane that ``LANE_EN`` leaves out can fill its FIFO, since the
  top does not wait for its ``tx_room``. A dropped write token still advances the write generator, so that
  every later word keeps the pattern word of its own token.
* After a TX reset the TX side raises ``tx_flush`` once. After a core reset
  alone it does not, because the top's next start token carries the flush.
* Between words, ``up_kind``, ``up_data`` and ``tx_data`` keep their last
  values. ``tx_data`` is 0 after a TX reset.

4. Top level
============

4.1 Ports
---------

The top's ports are listed in the following table. Per-lane buses are named
``rx_data_N``, ``tx_data_N``, ``phy_dly_N`` and ``phy_vref_N``, and one-bit
lane signals are vectors indexed by lane.

=================  =====  ======  ==========  ============================================
Port               Dir    Width   Clock       Function
=================  =====  ======  ==========  ============================================
clk_core           in     1       -           core clock
core_rst_n         in     1       async       core reset, active low
tl_in_valid        in     1       core        tester link input valid
tl_in_ready        out    1       core        input word taken when both are high
tl_in_data         in     64      core        packet word
tl_out_valid       out    1       core        response word valid
tl_out_ready       in     1       core        response word taken when both are high
tl_out_data        out    64      core        response word
ca_valid           out    1       core        command valid
ca_ready           in     1       core        CA slice takes the command when both are high
ca_chan            out    8       core        channels that execute the command
ca_data            out    40      core        command word, section 4.5
rx_clk             in     8       -           per lane
rx_rst_n           in     8       async       per lane
rx_valid           in     8       rx_clk      per lane
rx_data_N          in     320     rx_clk      lane N
clk_wd             in     8       -           per lane
tx_rst_n           in     8       async       per lane
tx_fclk            out    8       -           per lane
tx_valid           out    8       clk_wd      per lane
tx_flush           out    8       clk_wd      per lane
tx_data_N          out    320     clk_wd      lane N
phy_dly_N          out    6       core        lane N
phy_vref_N         out    6       core        lane N
scan_clk           in     1       -           scan shift clock
scan_mode          in     1       static      scan mode
scan_en            in     1       scan_clk    shift enable
scan_in            in     68      scan_clk    chains 8L to 8L+7 are lane L's, 64 to 67 the top's
scan_out           out    68      scan_clk    as scan_in
=================  =====  ======  ==========  ============================================

``tl_in_ready`` is low while the core is in reset. The first packet word is
taken from the first cycle in which ``tl_in_ready`` is high. ``tl_out_valid``
and ``tl_out_data`` hold until the word is taken.

4.2 Tester link packets
-----------------------

A packet is a header word followed by payload words. Every packet gives
exactly one response packet, in the order of the requests. While a sweep
runs, LANE_WRITE, LANE_READ and COMMAND bits 0 and 3 are refused. The header fields
are given in the following table.

===========  ==========================================
Bits         Field
===========  ==========================================
[63:56]      opcode
[55:48]      lane mask or lane number
[47:32]      address
[31:0]       immediate value
===========  ==========================================

The opcodes are listed in the following table.

======  ============  =======  ========  =====================================================
Code    Name          Payload  Response  Action
======  ============  =======  ========  =====================================================
0x01    TOP_WRITE     0        0         top register ``address`` gets ``immediate``
0x02    TOP_READ      0        0         response immediate holds the register
0x03    LANE_WRITE    1        0         lanes in the mask get the payload in register
                                         ``address[7:0]``
0x04    LANE_READ     0        1         lane ``[50:48]``, register ``address[7:0]``
0x05    VEC_WRITE     4        0         vector set ``address[8]``, word ``address[7:0]``
                                         gets payload words 0 to 3 as bits [63:0] to
                                         [255:192]
0x06    VEC_READ      0        4         the same word, as VEC_WRITE
0x07    LOG_READ      0        1         lane ``[50:48]``, fail log entry ``address[7:0]``
0x08    MAP_READ      0        1         pass map ``address[8]``, entry ``address[7:0]``
0x09    COMMAND       0        0         immediate bits, section 4.4
======  ============  =======  ========  =====================================================

Header bits that an opcode does not use are ignored. A response is a header
word with the request's opcode in [63:56], a status in [55:48], the request's
whole address field in [47:32] and, for TOP_READ, the value in [31:0] (else
0), followed by its payload words. Status 0 is done, 1 is refused (nothing
was changed and no payload follows), and 2 is an unknown opcode. A packet
with an unknown opcode has no payload.

The link never waits for a running test. A VEC_WRITE or VEC_READ of the
vector set that the running test latched when it started (section 4.8) is
refused while ``STATUS.RUNNING`` is high, and its payload is taken and
dropped. A LOG_READ of a lane whose fail log writer is writing waits for a
cycle in which it does not, which comes within four cycles.

4.3 Tests
---------

A test is started by COMMAND bit 0. The top then broadcasts a start token
with bits 0, 1 and 2 set and issues ``TEST_COUNT`` accesses at the addresses
of section 4.5, as writes, reads, or all writes followed by all reads
(``TEST_CTRL.OP``). OP 2 writes all ``TEST_COUNT`` addresses and then reads
the same addresses in the same order. With ``TEST_CTRL.LOOP`` the test
repeats, each pass with a new start token, until COMMAND bit 1 stops it after
the current pass.

Each access ``k`` (0 to ``TEST_COUNT`` - 1) uses vector word ``k mod 256`` of
set ``TEST_CTRL.SET``. A READ command and its read token are created in the
same cycle. The read token is broadcast ``READ_DELAY`` cycles later. A write
token is broadcast at once, and its WRITE command follows no earlier than
``WRITE_LEAD`` cycles later. Write tokens wait while any enabled lane's
``tx_room`` is low. A command waits for ``ca_ready``.

READs are taken as fast as ``ca_ready`` allows, one in every PHY slot when the
CA slice is ready in each. WRITEs are slower, because write tokens run at
most eight ahead of the WRITEs taken (section 4.8) and wait for the TX FIFOs'
room: a write token, and the start token of a test with writes, is granted
only while every enabled lane's ``tx_room`` is high and at most three such
tokens were granted in the six cycles before (section 3.5). From
``WRITE_LEAD`` 14 up the eight-token lead alone sets the rate: a group of
eight WRITEs takes ``WRITE_LEAD`` + 5 cycles at best, and one cycle more
when its first WRITE, freed by the lead, waits for the next ``ca_ready``.
Below 14 the TX FIFOs' room sets it. Each word holds its place in the room's
count from its grant until the core side sees it leave the TX FIFO, so the
rate falls as the pointer crossings between ``clk_core`` and ``clk_wd`` get
slower, and it depends on the phase of each lane's ``clk_wd`` against
``clk_core`` and on where the PHY slots fall.

The table gives the sustained WRITE rate with ``ca_ready`` in every PHY slot
and all eight lanes enabled. The rows for 16 and 63 follow from the rule
above, between eight WRITEs per ``WRITE_LEAD`` + 6 and per ``WRITE_LEAD`` + 5
cycles of ``clk_core``, and hold for every phase of ``ca_ready`` within its
slot. The rows for 0 and 4 are lower bounds meant for pointer crossings of
any delay up to the 500 ps that the lane constraints allow. They are not
derived. They lie below the lowest rates that simulation of the RTL gave
over random draws of the ``clk_wd`` and PHY slot phases in 1 ps steps:
647.6 / 644.9 at ``WRITE_LEAD`` 0 / 4 without crossing delays (1,000 draws)
and 543.9 / 542.8 with both crossings of each TX FIFO delayed by 500 ps
(200 draws). With the routed lane's delays at the slow corner, 431 ps from
``clk_core`` to ``clk_wd`` and 204 ps back, the write_cross runs at
``WRITE_LEAD`` 0 to 3 gave 575.2 to 582.9 over 32 draws. Write_rate at
250 ps each way (48 draws) gave 572.4 / 571.2 at least, and write_cross at
five other pairs of delays no rate under 575.2. Other delays were not
simulated.

==============  ==========================================
WRITE_LEAD      WRITEs per 1,000 PHY slots
==============  ==========================================
0               at least 530
4               at least 530
16              490 to 515
63              156 to 159
==============  ==========================================

When a read token and a write token are due on ``bc_*`` in one cycle, the read
token goes first and the write token waits one cycle. Start tokens and
configuration packets wait for a cycle with neither.

4.4 Stop on fail, halt and sweep
--------------------------------

Each lane's ``stop_fail`` is registered above the lane, masked by
``STOP_EN``, ORed over the lanes and registered in ``ca_gen`` as the halt.
Counting the cycle in which the failing entry leaves the lane's RX FIFO as 0,
the halt is set in cycle 4 and no command is valid on ``ca_*`` from cycle 5
on. The halt holds until COMMAND bit 2 clears ``HALTED`` and ``HALT_LANES``,
and the test then resumes where it stopped. Starting a test or a sweep clears
both too. Between two clears, ``HALT_LANES`` collects every lane enabled in
``STOP_EN`` whose ``stop_fail`` arrives. A ``stop_fail`` in the same cycle as
a clear sets the halt again.

COMMAND bits are: [0] start test, [1] stop test after the current pass,
[2] clear halt, [3] start sweep, [4] clear the fail logs. Bit 1 has no effect
on a sweep.

A sweep (COMMAND bit 3) runs the test once at each point of delay ``d``
(inner loop, 0 to ``SWEEP.DLY_LAST``) and threshold ``t`` (0 to
``SWEEP.VREF_LAST``), with stop on fail off and fail logging as
``SWEEP.LOG``. At each point the top writes ``PHY`` of every enabled lane and
clears their ``STATUS``, runs the test, waits ``SWEEP_DRAIN`` cycles after the
last READ, and reads each enabled lane's ``STATUS``. Lane ``L`` passes the
point if ``FAIL`` is clear. A point at which any lane shows ``RX_RESET`` or
not ``QUEUE_EMPTY`` is invalid and runs again, at most three times, after
which it is recorded as failed for every lane and ``SWEEP_INVALID`` counts
it. After the last delay of a threshold, the row of lane ``L`` (bit ``d`` for
delay ``d``) is written to entry ``(L mod 4) * 64 + t`` of pass map ``L / 4``.

4.5 Command words
-----------------

``ca_chan`` is ``LANE_EN``. ``ca_data[39:36]`` is 1 for READ and 2 for WRITE,
``ca_data[23:0]`` is the address and the other bits are 0. Access ``k`` is at
``TEST_ADDR + k`` (modulo 2^24) in linear mode and at
``TEST_ADDR xor (1 << (k mod 24))`` in walking-one mode.

4.6 Fail logs
-------------

The fail log of lane ``L`` stores that lane's records, while ``TEST_CTRL.LOG``
is set (``SWEEP.LOG`` during a sweep), in entries 0 to 255 in arrival order.
When all 256 are used, further records are dropped and counted. LOG_READ
returns an entry as stored. COMMAND bit 4 empties every log and zeroes its
dropped count in ``LOG_COUNT``. Lane register read responses pass through the
same block to the link.

4.7 Top registers
-----------------

Top registers are 32 bits wide. Every top register resets to 0 on a core
reset, unused bits read 0 and addresses not listed read 0. The registers are
listed in the following table.

=======  =============  ====  =====================================================
Address  Name           Type  Fields
=======  =============  ====  =====================================================
0x00     TEST_CTRL      rw    [1:0] OP (0 reads, 1 writes, 2 writes then reads),
                              [2] ADDR_MODE (0 linear, 1 walking one), [3] SET,
                              [4] LOG, [5] LOOP
0x01     TEST_COUNT     rw    [15:0] accesses per pass, 0 means none
0x02     TEST_ADDR      rw    [23:0] first address
0x03     READ_DELAY     rw    [5:0] read token delay, 0 to 63 cycles
0x04     WRITE_LEAD     rw    [5:0] cycles from write token to WRITE
0x05     STOP_EN        rw    [7:0] stop on fail, per lane
0x06     LANE_EN        rw    [7:0] lanes in the test
0x07     STATUS         ro    [0] RUNNING, [1] HALTED, [2] SWEEPING,
                              [3] SWEEP_DONE, [15:8] HALT_LANES
0x08     SWEEP          rw    [5:0] DLY_LAST, [13:8] VREF_LAST, [16] LOG
0x09     SWEEP_DRAIN    rw    [15:0] cycles
0x0A     SWEEP_INVALID  ro    [15:0] points recorded as invalid
0x10+L   LOG_COUNT      ro    [8:0] records in lane L's log,
                              [31:16] records dropped
=======  =============  ====  =====================================================

4.8 Timing and ordering rules
-----------------------------

The following rules complete sections 4.2 to 4.7.

* A read token is on ``bc_*`` exactly ``READ_DELAY + 6`` cycles after the
  cycle in which its READ is taken (``ca_valid`` and ``ca_ready`` high), while
  ``READ_DELAY`` is held.
* ``READ_DELAY`` also acts on the read tokens in flight, each counted from
  its own READ. Tokens are sent in READ order, at most one per cycle, and
  none is lost or sent twice. Each token is on ``bc_*`` in the first cycle
  ``B`` that comes after the previous token's cycle and is at least
  ``READ_DELAY + 6`` cycles after its own READ, where ``READ_DELAY`` is the
  value in cycle ``B - 4``. When the value is raised, the tokens in flight
  wait for the new delay. When it is lowered, the tokens whose new time has
  passed are sent one per cycle, so they can arrive later than
  ``READ_DELAY + 6`` cycles after their READs.
* Write tokens run at most eight ahead of the WRITEs taken by the CA slice,
  and none is sent while the test is halted. A write token, and the start
  token of a test with writes, waits for the TX FIFOs' room (section 3.5).
* ``TEST_CTRL.OP`` 3 acts as 1. OP, ADDR_MODE, SET, ``TEST_COUNT`` and
  ``TEST_ADDR`` are latched when a test starts. LOG, LOOP, ``READ_DELAY``,
  ``WRITE_LEAD``, ``LANE_EN``, ``STOP_EN`` and ``SWEEP_DRAIN`` act at once.
* ``STATUS.RUNNING`` stays high until the test's last command is taken and
  its last token is on ``bc_*``, so no WRITE or token of the test is pending
  when it falls. The vector set is free from then on.
* In a loop, each pass waits until its last command is taken and its last
  token is on ``bc_*``. The next pass's start token is on ``bc_*`` at least
  ``SWEEP_DRAIN + 4`` cycles after both (a sweep counts ``SWEEP_DRAIN`` from
  its last READ instead, section 4.4). Every start token of a test, loop
  passes included, has bits 0, 1 and 2 set.
* COMMAND bits 0 and 3 are refused while a test or a sweep runs, or when both
  are set in one command. A refused COMMAND changes nothing, including its
  bits 1, 2 and 4.
* A ``stop_fail`` of a lane enabled in ``STOP_EN`` sets the halt also when
  no test runs.
* A TOP_WRITE to a read-only or unlisted address changes nothing and answers
  with status 0.
* A sweep clears each lane's ``STATUS`` by writing 0xFF to it, repeats the
  PHY write and the clear when it runs a point again, and reads ``STATUS``
  once both the drain count and the last token are done. Lanes not in
  ``LANE_EN`` get rows of 0. ``SWEEP_INVALID`` and ``SWEEP_DONE`` are cleared
  when a sweep starts.
* Records that arrive while logging is off are neither stored nor counted.
  The dropped count stops at 0xFFFF. COMMAND bit 4 wins over a record in the
  same cycle.
* ``tl_in_ready`` rises within five cycles of the first ``clk_core`` edge that
  samples ``core_rst_n`` high.

5. Integration contract
=======================

* ``rx_clk`` and ``clk_wd`` run at 1.0 GHz within 0.2%: each ``rx_clk`` at its
  own period between 998 and 1,002 ps, and the eight ``clk_wd`` at one common
  period in that range, at any phase against ``clk_core`` (0.7407 ns) and each
  other. The design is timed at 1,000 ps. A slower ``clk_wd`` lowers the
  WRITE rate at small ``WRITE_LEAD`` but drops no write token, since the TX
  FIFOs' room counts the words read as the core side sees them (section
  3.5).
* The PHY keeps ``rx_clk`` and ``clk_wd`` running for at least 8 cycles while
  their resets are low, and without a break after them.
* The PHY slice holds each word launched with ``tx_valid`` until the write
  latency after the WRITE that it pairs with, pairing words and WRITEs in
  order, and discards every held word and unpaired WRITE when ``tx_flush`` is
  high.
* The CA slice raises ``ca_ready`` at most once per PHY command slot, so that
  the command rate follows the channel and not ``clk_core``.
* The CA slice ignores ``ca_valid`` during the power-up reset. The core's
  reset is synchronous, so ``ca_valid``, ``ca_chan`` and ``ca_data`` hold
  their power-up values until the fourth ``clk_core`` edge that samples
  ``core_rst_n`` low, and ``ca_valid`` is low from then on.
* ``READ_DELAY`` is set so that each read token reaches the lane before its
  read word and no more than eight tokens ahead of it.
