# ============================================================================
# pce_model.py  Kiwano-PCE reference model
# ============================================================================

from collections import deque

# ---------------------------------------------------------------- sizes
DQ_PINS    = 16
PINS       = 20
UIS        = 16
WORD_BITS  = PINS * UIS
VEC_BITS   = DQ_PINS * UIS
PIN_DBI0   = 16
PIN_EDC0   = 18
ADDR_BITS  = 24
STAMP_BITS = 20
CYCLE_BITS = 28
COUNT_MAX  = 0xFFFF
QUEUE_SIZE = 8
EDC_DELAY_MAX = 3

ADDR_MASK = (1 << ADDR_BITS) - 1

# ---------------------------------------------------------------- pattern codes
WALK1   = 0
CHECKER = 1
ALT     = 2
PRBS15  = 3
PRBS31  = 4
VECTOR  = 5

PATTERN_NAMES = {
    "walk1":   WALK1,
    "checker": CHECKER,
    "alt":     ALT,
    "prbs15":  PRBS15,
    "prbs31":  PRBS31,
    "vector":  VECTOR,
}

# ---------------------------------------------------------------- command codes
CMD_READ  = 1
CMD_WRITE = 2

OP_READS        = 0
OP_WRITES       = 1
OP_WRITES_READS = 2

# ---------------------------------------------------------------- broadcast kinds
BC_CONFIG = 0
BC_READ   = 1
BC_WRITE  = 2
BC_START  = 3

START_READ_GEN  = 1 << 0
START_WRITE_GEN = 1 << 1
START_FLUSH     = 1 << 2


# ============================================================================
# Bit helpers
# ============================================================================

def bit(value, index):
    return (value >> index) & 1


def pin_bits(word, pin):
    """The 16 UI bits of one pin, UI 0 in bit 0."""
    return (word >> (UIS * pin)) & 0xFFFF


def set_pin_bits(word, pin, bits):
    shift = UIS * pin
    return (word & ~(0xFFFF << shift)) | ((bits & 0xFFFF) << shift)


def popcount(value):
    return bin(value).count("1")


# ============================================================================
# PRBS generators
# ============================================================================

PRBS_WIDTH = {PRBS15: 15, PRBS31: 31}
PRBS_TAP   = {PRBS15: 13, PRBS31: 27}


def prbs_seed(seed, pattern, pin):
    """Pin's starting register: SEED cut to N bits and rotated left by pin."""
    width = PRBS_WIDTH[pattern]
    mask = (1 << width) - 1
    value = seed & mask
    shift = pin % width
    value = ((value << shift) | (value >> (width - shift))) & mask
    if value == 0:
        value = mask
    return value


def prbs_step(state, pattern):
    """One output bit and the next register."""
    width = PRBS_WIDTH[pattern]
    out = bit(state, width - 1)
    new = out ^ bit(state, PRBS_TAP[pattern])
    state = ((state << 1) | new) & ((1 << width) - 1)
    return out, state


def prbs_bits(state, pattern, count):
    """count output bits (first in bit 0) and the register after them."""
    value = 0
    for index in range(count):
        out, state = prbs_step(state, pattern)
        value |= out << index
    return value, state


# ============================================================================
# Pattern generator
# ============================================================================

def fixed_pattern_word(pattern, word_index):
    """Raw DQ word of the patterns that need no state."""
    value = 0
    for pin in range(DQ_PINS):
        for ui in range(UIS):
            if pattern == WALK1:
                level = 1 if pin == word_index % 16 else 0
            elif pattern == CHECKER:
                level = (pin + ui + word_index) % 2
            elif pattern == ALT:
                level = word_index % 2
            else:
                level = 0
            value |= level << (UIS * pin + ui)
    return value


class PatternGenerator:
    """One of a lane's two generators (expected or write)."""

    def __init__(self, pattern=WALK1, seed=0):
        self.pattern = pattern
        self.seed_value = seed
        self.reseed()

    def reseed(self):
        self.word_index = 0
        self.prbs_state = []
        if self.pattern in PRBS_WIDTH:
            self.prbs_state = [prbs_seed(self.seed_value, self.pattern, pin)
                               for pin in range(DQ_PINS)]

    def next_word(self, vector=0):
        """Raw DQ word for the next word; vector is used in vector mode."""
        if self.pattern == VECTOR:
            value = vector
        elif self.pattern in PRBS_WIDTH:
            value = 0
            for pin in range(DQ_PINS):
                bits, self.prbs_state[pin] = prbs_bits(self.prbs_state[pin], self.pattern, UIS)
                value |= bits << (UIS * pin)
        else:
            value = fixed_pattern_word(self.pattern, self.word_index)
        self.word_index += 1
        return value


def pattern_words(pattern, seed, count, vectors=None):
    generator = PatternGenerator(pattern, seed)
    words = []
    for index in range(count):
        vector = vectors[index % len(vectors)] if vectors else 0
        words.append(generator.next_word(vector))
    return words


# ============================================================================
# DBI coding
# ============================================================================

def dbi_byte(raw, enable):
    """Coded byte and DBI pin level for one byte at one UI."""
    if enable and 8 - popcount(raw) > 4:
        return raw ^ 0xFF, 0
    return raw, 1


def dbi_encode(dq_raw, enable):
    """Coded 320-bit word with DQ and DBI pins set and EDC pins zero."""
    word = 0
    for ui in range(UIS):
        for byte in range(2):
            raw = 0
            for index in range(8):
                raw |= bit(dq_raw, UIS * (8 * byte + index) + ui) << index
            coded, dbi = dbi_byte(raw, enable)
            for index in range(8):
                word |= bit(coded, index) << (UIS * (8 * byte + index) + ui)
            word |= dbi << (UIS * (PIN_DBI0 + byte) + ui)
    return word


# ============================================================================
# EDC CRC
# ============================================================================

CRC_POLY = 0x07


def crc8(bits):
    """CRC-8 of a bit sequence, first bit first, register starting at 0."""
    crc = 0
    for value in bits:
        feedback = value ^ (crc >> 7)
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= CRC_POLY
    return crc


def crc_message(word, byte, half):
    """The 72 bits of one byte and half word in the order the CRC takes them."""
    bits = []
    for ui in range(8 * half, 8 * half + 8):
        for pin in range(8 * byte, 8 * byte + 8):
            bits.append(bit(word, UIS * pin + ui))
        bits.append(bit(word, UIS * (PIN_DBI0 + byte) + ui))
    return bits


def edc_pins(word):
    """EDC0 and EDC1 pin bits (32 bits, EDC0 UI 0 in bit 0) for a word's DQ and DBI."""
    value = 0
    for byte in range(2):
        for half in range(2):
            crc = crc8(crc_message(word, byte, half))
            for index in range(8):
                value |= bit(crc, 7 - index) << (UIS * byte + 8 * half + index)
    return value


def edc_field(word):
    return word >> (UIS * PIN_EDC0)


def with_edc(word, edc):
    """The word with its EDC pins replaced."""
    low = word & ((1 << (UIS * PIN_EDC0)) - 1)
    return low | (edc << (UIS * PIN_EDC0))


def pin_word(dq_raw, dbi_enable):
    """Coded pin word as launched: DQ, DBI and the word's own CRC."""
    word = dbi_encode(dq_raw, dbi_enable)
    return with_edc(word, edc_pins(word))


# ============================================================================
# RX entries
# ============================================================================

class Entry:
    """One RX FIFO entry: 320 received bits and the data-valid flag."""

    def __init__(self, word, data_valid=True):
        self.word = word
        self.data_valid = data_valid

    def __repr__(self):
        return "Entry(%s, %#x)" % ("data" if self.data_valid else "edc", self.word)


def rx_entries(words, edc_delay, trailing=EDC_DELAY_MAX):
    """Entries of one back-to-back burst as the DRAM sends it.

    Each data entry carries its DQ and DBI bits, and entry k + edc_delay
    carries the CRC of word k on its EDC pins. Three EDC-only entries follow
    the last word, as the FIFO writes them. EDC pins with no CRC due are 0.
    """
    count = len(words) + trailing
    entries = []
    for index in range(count):
        data_valid = index < len(words)
        word = with_edc(words[index], 0) if data_valid else 0
        source = index - edc_delay
        if 0 <= source < len(words):
            word = with_edc(word, edc_pins(words[source]))
        entries.append(Entry(word, data_valid))
    return entries


# ============================================================================
# Fail records, bins and register layouts
# ============================================================================

def pack_record(pins, address, stamp):
    return ((stamp & ((1 << STAMP_BITS) - 1)) << 44) | ((address & ADDR_MASK) << 20) | (pins & 0xFFFFF)


def unpack_record(record):
    return record & 0xFFFFF, (record >> 20) & ADDR_MASK, record >> 44


def bin_of(ui, bins_per_pin):
    return ui * bins_per_pin // UIS


def counter_index(pin, bin_number, bins_per_pin):
    return pin * bins_per_pin + bin_number


def failing_pins(fail_bits):
    pins = 0
    for pin in range(PINS):
        if pin_bits(fail_bits, pin):
            pins |= 1 << pin
    return pins


def count_register(counters, index):
    """COUNT register 0x20+index: counters 4*index to 4*index+3."""
    value = 0
    for slot in range(4):
        number = 4 * index + slot
        if number < len(counters):
            value |= counters[number] << (16 * slot)
    return value


def word_register(word, index):
    """FAIL_MAP or FIRST_WORD register index (bits 64*index and up)."""
    return (word >> (64 * index)) & ((1 << 64) - 1)


def first_info_register(valid, address, cycle):
    return (int(valid) << 63) | ((address & ADDR_MASK) << 28) | (cycle & ((1 << CYCLE_BITS) - 1))


# ============================================================================
# Lane compare
# ============================================================================

class LaneCompare:
    """Core side of a lane from the RX FIFO output to the fail reports."""

    def __init__(self, pattern=WALK1, seed=0, dbi_enable=False, edc_enable=False,
                 edc_delay=0, log_enable=True, mask=0, bins_per_pin=8):
        self.pattern = pattern
        self.seed = seed
        self.dbi_enable = dbi_enable
        self.edc_enable = edc_enable
        self.edc_delay = edc_delay
        self.log_enable = log_enable
        self.mask = mask
        self.bins_per_pin = bins_per_pin
        self.generator = PatternGenerator(pattern, seed)
        self.queue = deque()
        self.history = deque(maxlen=EDC_DELAY_MAX + 1)
        self.armed = False
        self.data_count = 0
        self.last_address = 0
        self.last_stamp = 0
        self.status = {"UNDERRUN": 0, "OVERFLOW": 0, "FAIL": 0, "EDC_FAIL": 0}
        self.records = []
        self.clear()

    # ------------------------------------------------------------ commands
    def clear(self):
        """The CLEAR register."""
        self.words = 0
        self.fail_words = 0
        self.edc_fail_words = 0
        self.fail_map = 0
        self.first_word = 0
        self.first_info = (False, 0, 0)
        self.counters = [0] * (PINS * self.bins_per_pin)

    def start(self):
        """Start token with bit 0 set."""
        self.generator = PatternGenerator(self.pattern, self.seed)
        self.queue.clear()
        self.history.clear()
        self.data_count = 0
        self.last_address = 0
        self.last_stamp = 0
        self.armed = True

    def rx_reset(self):
        self.queue.clear()
        self.history.clear()
        self.armed = False

    def read_token(self, vector, address):
        if len(self.queue) == QUEUE_SIZE:
            self.status["OVERFLOW"] = 1
            return
        self.queue.append((vector, address & ADDR_MASK))

    # ------------------------------------------------------------ compare
    def expected_data(self, vector):
        """Expected DQ and DBI pins of the next data entry."""
        raw = self.generator.next_word(vector)
        return dbi_encode(raw, self.dbi_enable)

    def edc_fail_bits(self, received):
        """EDC fail bits of this entry, already in pin position."""
        if not self.edc_enable or self.edc_delay >= len(self.history):
            return 0
        source = self.history[-1 - self.edc_delay]
        if source is None:
            return 0
        return (edc_field(received) ^ source) << (UIS * PIN_EDC0)

    def fail_bits(self, entry):
        """Fail bits of one entry; advances the generator and the token queue."""
        fails = 0
        if entry.data_valid:
            if self.queue:
                vector, address = self.queue.popleft()
            else:
                self.status["UNDERRUN"] = 1
                vector, address = 0, 0
            expected = self.expected_data(vector)
            fails = (entry.word ^ expected) & ((1 << (UIS * PIN_EDC0)) - 1)
            self.last_address = address
            self.last_stamp = self.data_count % (1 << STAMP_BITS)
            self.data_count += 1
            self.history.append(edc_pins(entry.word))
        else:
            self.history.append(None)
        fails |= self.edc_fail_bits(entry.word)
        for pin in range(PINS):
            if bit(self.mask, pin):
                fails = set_pin_bits(fails, pin, 0)
        return fails

    def count_fails(self, fails):
        for pin in range(PINS):
            bits = pin_bits(fails, pin)
            for ui in range(UIS):
                if bit(bits, ui):
                    index = counter_index(pin, bin_of(ui, self.bins_per_pin), self.bins_per_pin)
                    self.counters[index] = min(self.counters[index] + 1, COUNT_MAX)

    def process(self, entry, cycle=0):
        """One entry leaving the RX FIFO; returns the fail record or None.

        cycle is the cycle stamp of the entry, which the model takes from
        the caller because it depends on the clock phases.
        """
        if not self.armed:
            return None
        fails = self.fail_bits(entry)
        if entry.data_valid:
            self.words += 1
        if not fails:
            return None

        self.fail_words += 1
        self.status["FAIL"] = 1
        if fails >> (UIS * PIN_EDC0):
            self.status["EDC_FAIL"] = 1
            self.edc_fail_words += 1
        self.fail_map |= fails
        if not self.first_info[0]:
            self.first_word = entry.word
            self.first_info = (True, self.last_address, min(cycle, (1 << CYCLE_BITS) - 1))
        self.count_fails(fails)

        record = pack_record(failing_pins(fails), self.last_address, self.last_stamp)
        if self.log_enable:
            self.records.append(record)
        return record

    # ------------------------------------------------------------ registers
    def read_register(self, address):
        if address == 0x05:
            return self.words
        if address == 0x06:
            return self.fail_words
        if 0x08 <= address <= 0x0C:
            return word_register(self.fail_map, address - 0x08)
        if 0x10 <= address <= 0x14:
            return word_register(self.first_word, address - 0x10)
        if address == 0x15:
            return first_info_register(*self.first_info)
        if address == 0x16:
            return self.edc_fail_words
        if 0x20 <= address < 0x20 + (len(self.counters) + 3) // 4:
            return count_register(self.counters, address - 0x20)
        return 0


# ============================================================================
# Top: pass maps and command sequences
# ============================================================================

PASS_MAPS   = 2
MAP_ENTRIES = 256


def pass_map_location(lane, threshold):
    """(map, entry) of one lane's row at one threshold; delay d is bit d."""
    return lane // 4, (lane % 4) * 64 + threshold


def pass_maps(passes, delay_last, threshold_last, lanes=8):
    """Both maps' 256 entries from passes(lane, delay, threshold) -> bool."""
    maps = [[0] * MAP_ENTRIES for _ in range(PASS_MAPS)]
    for threshold in range(threshold_last + 1):
        for lane in range(lanes):
            row = 0
            for delay in range(delay_last + 1):
                if passes(lane, delay, threshold):
                    row |= 1 << delay
            number, entry = pass_map_location(lane, threshold)
            maps[number][entry] = row
    return maps


def access_address(first, index, walking_one):
    if walking_one:
        return (first ^ (1 << (index % ADDR_BITS))) & ADDR_MASK
    return (first + index) & ADDR_MASK


def command_word(command, address):
    """ca_data for a READ or WRITE."""
    return (command << 36) | (address & ADDR_MASK)


def test_accesses(op, first, count, walking_one):
    """One pass of a test as (command, address, vector index) in issue order."""
    if op == OP_READS:
        commands = [CMD_READ]
    elif op == OP_WRITES:
        commands = [CMD_WRITE]
    else:
        commands = [CMD_WRITE, CMD_READ]
    accesses = []
    for command in commands:
        for index in range(count):
            accesses.append((command, access_address(first, index, walking_one), index % 256))
    return accesses


# ============================================================================
# Broadcast items and link headers
# ============================================================================

def bc_token(vector, address):
    """bc_data of a read or write token."""
    return ((address & ADDR_MASK) << 256) | vector


def bc_config(lane_mask, read, register, data=0):
    return ((lane_mask & 0xFF) << 272) | (int(read) << 270) | ((register & 0xFF) << 256) | (data & ((1 << 64) - 1))


def link_header(opcode, lanes, address, immediate=0):
    return ((opcode & 0xFF) << 56) | ((lanes & 0xFF) << 48) | ((address & 0xFFFF) << 32) | (immediate & 0xFFFFFFFF)
