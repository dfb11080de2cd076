#!/usr/bin/env python3
"""Reference model of bert_rx: line framing of the lanes and the checker's expected results."""

import argparse
import random
import sys
from dataclasses import dataclass, field

# sizes
LANES = 4
FLIT_BYTES = 256
WORDS_PER_FLIT = 8
CRC_START = 242
CRC_BYTES = 8
HISTOGRAM_BINS_MIN = 8
HISTOGRAM_BINS_MAX = 32
LOG_RECORD_WORDS = 10
CAPTURE_ENTRIES = 256

# encodings
ENCODING_1B1B = 0
ENCODING_128B130B = 1
RX_PERIOD_NS = {ENCODING_1B1B: 0.9996, ENCODING_128B130B: 1.9992}
CORE_PERIOD_NS = 0.8887
CFG_PERIOD_NS = 1.7774

# framing symbols
SKP_SYMBOL = 0xAA
SKP_END_SYMBOL = 0xE1
SKP_WORD = int.from_bytes(bytes([SKP_SYMBOL] * 8), "little")
SKP_END_PATTERN_BITS = 40
SKP_END_PATTERN = int.from_bytes(bytes([SKP_SYMBOL] * 4 + [SKP_END_SYMBOL]), "little")
SKP_LENGTHS = {
    ENCODING_1B1B: (16, 24, 32, 40, 48),
    ENCODING_128B130B: (8, 12, 16, 20, 24),
}
SYNC_DATA = 0b10
SYNC_ORDERED_SET = 0b01

# Other ordered sets are only ever stripped, so any 16 bytes that do not start with a
# SKP symbol will do. We send one that starts with the SKP_END symbol on purpose.
OTHER_ORDERED_SETS = (
    bytes([0x00, 0x00, 0xFF, 0xFF] * 4),
    bytes([SKP_END_SYMBOL] + [0x55] * 15),
)
OTHER_ORDERED_SET_BITS = 128

# polynomials
CRC_POLY = 0xC96C5795D7870F42
GF_POLY = 0x11D
SCRAMBLER_TAPS = 0x210125
SCRAMBLER_MASK = 0x7FFFFF

# register map
REG_ID = 0x0000
REG_CTRL = 0x0004
REG_STATUS = 0x0008
REG_EVENTS = 0x000C
REG_IRQ_EN = 0x0010
REG_TRIG_MASK = 0x0014
REG_CAPTURE_POST = 0x0018
REG_REF_THRESHOLD = 0x001C
REG_COMMAND = 0x0020
REG_LOG_COUNT = 0x0024
REG_CAPTURE_STOP = 0x0028
REG_SCRATCH = 0x002C
ID_VALUE = 0x42455231

COUNTER_FLITS_CHECKED = 0x0100
COUNTER_BIT_ERRORS = 0x0108
COUNTER_SYMBOL_ERRORS = 0x0110
COUNTER_ERRORED_FLITS = 0x0118
COUNTER_CRC_ERRORS = 0x0120
COUNTER_FEC_ERRORS = 0x0128
COUNTER_JOIN_CYCLES = 0x0130
COUNTER_LANE_BIT_ERRORS = 0x0140
HISTOGRAM_BASE = 0x0400
REFERENCE_BASE = 0x4000
CAPTURE_BASE = 0x8000
LOG_BASE = 0xC000

# CTRL fields
CTRL_CHECK_EN = 1 << 0
CTRL_ENCODING = 1 << 1
CTRL_CAPTURE_ARM = 1 << 2
CTRL_LOG_EN = 1 << 3
CTRL_REF_LAST_SHIFT = 8

# STATUS fields
STATUS_BLOCK_LOCK = 0xF
STATUS_DESKEW_LOCK = 1 << 4
STATUS_FLIT_LOCK = 1 << 5
STATUS_REF_LOCK = 1 << 6
STATUS_CAPTURE_RUN = 1 << 7
STATUS_CAPTURE_DONE = 1 << 8
STATUS_LOG_FULL = 1 << 9
STATUS_CORE_READY = 1 << 10
STATUS_LANE_HELD_SHIFT = 12
STATUS_REF_INDEX_SHIFT = 16
STATUS_ALL_LOCKS = STATUS_BLOCK_LOCK | STATUS_DESKEW_LOCK | STATUS_FLIT_LOCK | STATUS_REF_LOCK

# EVENTS bits
EVENT_OVERFLOW_SHIFT = 0
EVENT_CLOCK_LOSS_SHIFT = 4
EVENT_DESKEW_ERROR = 1 << 8
EVENT_MARKER_MISMATCH = 1 << 9
EVENT_FLIT_LOCK_LOSS = 1 << 10
EVENT_REF_LOCK_LOSS = 1 << 11
EVENT_LOG_DROP = 1 << 12
EVENT_TRIGGER = 1 << 13
EVENT_CAPTURE_DONE = 1 << 14
EVENTS_ALL = 0x7FFF

# COMMAND bits
COMMAND_SNAPSHOT = 1 << 0
COMMAND_CLEAR_COUNTERS = 1 << 1
COMMAND_LOG_CLEAR = 1 << 2

# trigger events
TRIGGER_BIT_ERROR = 1 << 0


# CRC

def crc64_bitwise(data, state=0):
    for byte in data:
        for i in range(8):
            feedback = (state ^ (byte >> i)) & 1
            state >>= 1
            if feedback:
                state ^= CRC_POLY
    return state


def _crc_table():
    table = []
    for value in range(256):
        state = value
        for _ in range(8):
            feedback = state & 1
            state >>= 1
            if feedback:
                state ^= CRC_POLY
        table.append(state)
    return table


CRC_TABLE = _crc_table()


def crc64(data, state=0):
    for byte in data:
        state = (state >> 8) ^ CRC_TABLE[(state ^ byte) & 0xFF]
    return state


# FEC over GF(2^8)

def gf_mul(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        if a & 0x100:
            a ^= GF_POLY
        b >>= 1
    return product


def gf_inverse(a):
    for candidate in range(1, 256):
        if gf_mul(a, candidate) == 1:
            return candidate
    raise ValueError("zero has no inverse")


GF_TIMES_ALPHA = [gf_mul(value, 2) for value in range(256)]
INVERSE_ALPHA_PLUS_ONE = gf_inverse(3)


def codeword_positions(codeword):
    return list(range(codeword, FLIT_BYTES, 3))


def fec_syndromes(flit):
    syndromes = []
    for codeword in range(3):
        s0 = 0
        s1 = 0
        for position in range(codeword, FLIT_BYTES, 3):
            s0 ^= flit[position]
            s1 = GF_TIMES_ALPHA[s1] ^ flit[position]
        syndromes.append((s0, s1))
    return syndromes


def set_fec_check_bytes(flit):
    # The last two bytes m(n-2), m(n-1) of a codeword must give m(n-2) + m(n-1) = A and
    # alpha m(n-2) + m(n-1) = B, where A and B are the syndromes of the other bytes.
    for codeword in range(3):
        positions = codeword_positions(codeword)
        first, last = positions[-2], positions[-1]
        flit[first] = 0
        flit[last] = 0
        s0, s1 = fec_syndromes(flit)[codeword]
        flit[first] = gf_mul(s0 ^ s1, INVERSE_ALPHA_PLUS_ONE)
        flit[last] = s0 ^ flit[first]
    return flit


# flits

def make_flit(rng, crc_error=False, fec_error=False):
    flit = bytearray(rng.randbytes(CRC_START)) + bytearray(FLIT_BYTES - CRC_START)
    crc = crc64(flit[:CRC_START])
    if crc_error:
        crc ^= 0x0000_0100_0000_8001
    flit[CRC_START:CRC_START + CRC_BYTES] = crc.to_bytes(CRC_BYTES, "little")
    set_fec_check_bytes(flit)
    if fec_error:
        flit[253] ^= 0x5A
    return bytes(flit)


def flit_crc_error(flit):
    return crc64(flit[:CRC_START + CRC_BYTES]) != 0


def flit_fec_errors(flit):
    return [int(s0 != 0 or s1 != 0) for s0, s1 in fec_syndromes(flit)]


def lane_of_byte(position):
    return position % LANES


def lane_byte_index(position):
    return position // LANES


def flit_position(lane, lane_byte):
    return lane_byte * LANES + lane


def lane_word(flit, lane, word):
    data = bytes(flit[32 * word + 4 * k + lane] for k in range(8))
    return int.from_bytes(data, "little")


# scrambler

def scrambler_bits(state, count):
    """Advance the scrambler over count data bits and return (keystream, state)."""
    keystream = 0
    for i in range(count):
        key = (state >> 22) & 1
        keystream |= key << i
        state = (state << 1) & SCRAMBLER_MASK
        if key:
            state ^= SCRAMBLER_TAPS
    return keystream, state


def _scrambler_tables():
    # The scrambler is linear in its state, so 64 steps from any state are the XOR of
    # the steps from its set bits. Three tables of eight state bits each cover 23 bits.
    basis = [scrambler_bits(1 << bit, 64) for bit in range(23)]
    tables = []
    for chunk in range(3):
        table = []
        for value in range(256):
            keystream = 0
            state = 0
            for bit in range(8):
                index = 8 * chunk + bit
                if (value >> bit) & 1 and index < 23:
                    keystream ^= basis[index][0]
                    state ^= basis[index][1]
            table.append((keystream, state))
        tables.append(table)
    return tables


SCRAMBLER_TABLES = _scrambler_tables()


def scrambler_word(state):
    """Keystream of the next 64 data bits and the state after them."""
    low = SCRAMBLER_TABLES[0][state & 0xFF]
    middle = SCRAMBLER_TABLES[1][(state >> 8) & 0xFF]
    high = SCRAMBLER_TABLES[2][state >> 16]
    return low[0] ^ middle[0] ^ high[0], low[1] ^ middle[1] ^ high[1]


def scramble_words(words, state):
    out = []
    for word in words:
        keystream, state = scrambler_word(state)
        out.append(word ^ keystream)
    return out, state


def descramble_words(words, state):
    return scramble_words(words, state)


# ordered sets

def skp_ordered_set(length, state):
    skp_count = length - 4
    data = bytes([SKP_SYMBOL] * skp_count + [SKP_END_SYMBOL])
    data += bytes([state & 0xFF, (state >> 8) & 0xFF, (state >> 16) & 0x7F])
    return data


def false_end_ordered_set(bit):
    """An ordered set other than SKP that carries the SKP end pattern from bit `bit` of
    its 16 bytes. It is stripped like any other, but the search still finds the pattern.
    The bits after the pattern are 0, so a block header read there is invalid."""
    if not 8 <= bit <= OTHER_ORDERED_SET_BITS - SKP_END_PATTERN_BITS:
        raise ValueError("pattern outside the ordered set, or over its first byte")
    return (SKP_END_PATTERN << bit).to_bytes(OTHER_ORDERED_SET_BITS // 8, "little")


class BitWriter:
    """Collects a bit stream, first bit in time at bit 0."""

    def __init__(self):
        self.out = bytearray()
        self.accumulator = 0
        self.pending = 0

    @property
    def position(self):
        return 8 * len(self.out) + self.pending

    def put(self, value, bits):
        self.accumulator |= value << self.pending
        self.pending += bits
        whole = self.pending // 8
        if whole:
            self.out += (self.accumulator & ((1 << (8 * whole)) - 1)).to_bytes(whole, "little")
            self.accumulator >>= 8 * whole
            self.pending -= 8 * whole

    def value(self):
        tail = self.accumulator.to_bytes((self.pending + 7) // 8, "little") if self.pending else b""
        return int.from_bytes(bytes(self.out) + tail, "little"), self.position


@dataclass
class LaneStream:
    """One lane's line bits with the positions of everything that the generator places."""
    lane: int
    bits: int = 0
    length: int = 0
    word_position: dict = field(default_factory=dict)
    skp: list = field(default_factory=list)
    other: list = field(default_factory=list)

    def flip(self, position):
        if not 0 <= position < self.length:
            raise ValueError("flip outside the lane stream")
        self.bits ^= 1 << position


def encode_lanes(encoding, flits, schedule, seeds):
    """Encode a schedule of ('skp', lengths), ('os', kind) and ('flit', index) items.

    Flit indices refer to flits, the bytes that the transmitter sends. Each lane has its
    own scrambler, started from seeds[lane]. An item ('skp', lengths, 'reseed') starts
    the scrambler from the seed again before the ordered set, which sends its state
    like any other. The kind of an 'os' item indexes OTHER_ORDERED_SETS, or is a tuple
    with one such index or 16 bytes for each lane.
    """
    lanes = []
    for lane in range(LANES):
        stream = LaneStream(lane)
        writer = BitWriter()
        state = seeds[lane]
        for item in schedule:
            kind = item[0]
            if kind == "skp":
                if len(item) > 2 and item[2] == "reseed":
                    state = seeds[lane]
                length = item[1][lane]
                if length not in SKP_LENGTHS[encoding]:
                    raise ValueError(f"SKP length {length} not allowed")
                start = writer.position
                data = skp_ordered_set(length, state)
                if encoding == ENCODING_128B130B:
                    writer.put(SYNC_ORDERED_SET, 2)
                writer.put(int.from_bytes(data, "little"), 8 * length)
                end_word = writer.position - 64
                stream.skp.append({"start": start, "length": length, "end_word": end_word, "state": state})
            elif kind == "os":
                if encoding != ENCODING_128B130B:
                    raise ValueError("other ordered sets exist only in 128b/130b")
                content = item[1][lane] if isinstance(item[1], tuple) else item[1]
                if isinstance(content, int):
                    content = OTHER_ORDERED_SETS[content]
                if len(content) != OTHER_ORDERED_SET_BITS // 8 or content[0] == SKP_SYMBOL:
                    raise ValueError("an ordered set other than SKP must have 16 bytes and must not start with SKP")
                stream.other.append(writer.position)
                writer.put(SYNC_ORDERED_SET, 2)
                writer.put(int.from_bytes(content, "little"), OTHER_ORDERED_SET_BITS)
            else:
                index = item[1]
                words = [lane_word(flits[index], lane, w) for w in range(WORDS_PER_FLIT)]
                scrambled, state = scramble_words(words, state)
                positions = []
                if encoding == ENCODING_1B1B:
                    for word in scrambled:
                        positions.append(writer.position)
                        writer.put(word, 64)
                else:
                    for block in range(WORDS_PER_FLIT // 2):
                        writer.put(SYNC_DATA, 2)
                        for word in scrambled[2 * block:2 * block + 2]:
                            positions.append(writer.position)
                            writer.put(word, 64)
                stream.word_position[index] = positions
        stream.bits, stream.length = writer.value()
        lanes.append(stream)
    return lanes


def data_bit_position(lanes, index, position, bit):
    """Lane and stream position of one bit of flit byte position of transmitted flit index."""
    lane = lane_of_byte(position)
    lane_byte = lane_byte_index(position)
    word = lane_byte // 8
    start = lanes[lane].word_position[index][word]
    return lane, start + 8 * (lane_byte % 8) + bit


def stream_bit_owner(lanes, lane, position):
    """Map a stream position back to (flit index, byte position, bit), or None outside data."""
    for index, positions in lanes[lane].word_position.items():
        for word, start in enumerate(positions):
            if start <= position < start + 64:
                offset = position - start
                return index, flit_position(lane, 8 * word + offset // 8), offset % 8
    return None


# raw words

def pack_raw(stream, offset, rng, extra_words=0):
    """Raw 64-bit PHY words carrying the stream from bit offset of word 0."""
    total = offset + stream.length
    words = (total + 63) // 64 + extra_words
    filler = rng.getrandbits(64 * words)
    keep = ((1 << stream.length) - 1) << offset
    bits = (filler & ~keep) | (stream.bits << offset)
    data = bits.to_bytes(8 * words, "little")
    return [int.from_bytes(data[8 * i:8 * i + 8], "little") for i in range(words)]


def raw_index(offset, position):
    return (position + offset) // 64


# checker

@dataclass
class FlitResult:
    bit_errors: int
    symbol_errors: int
    lane_bit_errors: list
    byte_map: int
    crc_error: int
    fec_errors: list
    lane_byte_errors: list

    @property
    def errored(self):
        return int(self.bit_errors > 0 or self.crc_error or any(self.fec_errors))

    @property
    def fec_error(self):
        return int(any(self.fec_errors))


def check_flit(received, reference):
    bit_errors = 0
    symbol_errors = 0
    lane_bits = [0] * LANES
    byte_map = 0
    for position in range(FLIT_BYTES):
        difference = received[position] ^ reference[position]
        if difference:
            count = bin(difference).count("1")
            bit_errors += count
            symbol_errors += 1
            lane_bits[lane_of_byte(position)] += count
            byte_map |= 1 << position
    lane_bytes = [[(byte_map >> flit_position(lane, k)) & 1 for k in range(FLIT_BYTES // LANES)]
                  for lane in range(LANES)]
    return FlitResult(bit_errors, symbol_errors, lane_bits, byte_map, int(flit_crc_error(received)),
                      flit_fec_errors(received), lane_bytes)


def log_record(result, sequence, reference_index):
    words = [(result.byte_map >> (32 * w)) & 0xFFFFFFFF for w in range(8)]
    words.append(sequence & 0xFFFFFFFF)
    status = result.bit_errors & 0xFFF
    status |= result.crc_error << 12
    for codeword in range(3):
        status |= result.fec_errors[codeword] << (13 + codeword)
    status |= (reference_index & 0x1F) << 16
    words.append(status)
    return words


class BurstHistogram:
    """Runs of errored bytes on each lane, in the order in which the lane carried them."""

    def __init__(self, bins):
        self.bins = [[0] * bins for _ in range(LANES)]
        self.run = [0] * LANES
        self.size = bins

    def feed(self, lane, errored):
        if errored:
            self.run[lane] += 1
        else:
            self.close(lane)

    def close(self, lane):
        if self.run[lane]:
            self.bins[lane][min(self.run[lane], self.size) - 1] += 1
            self.run[lane] = 0

    def add_flit(self, result):
        for lane in range(LANES):
            for errored in result.lane_byte_errors[lane]:
                self.feed(lane, errored)

    def add_unchecked(self):
        for lane in range(LANES):
            self.close(lane)


@dataclass
class Counters:
    flits_checked: int = 0
    bit_errors: int = 0
    symbol_errors: int = 0
    errored_flits: int = 0
    crc_errors: int = 0
    fec_errors: int = 0
    join_cycles: int = 0
    lane_bit_errors: list = field(default_factory=lambda: [0] * LANES)

    def add(self, result):
        self.flits_checked += 1
        self.bit_errors += result.bit_errors
        self.symbol_errors += result.symbol_errors
        self.errored_flits += result.errored
        self.crc_errors += result.crc_error
        self.fec_errors += result.fec_error
        self.join_cycles += WORDS_PER_FLIT
        for lane in range(LANES):
            self.lane_bit_errors[lane] += result.lane_bit_errors[lane]

    def exact(self):
        """Counter offsets and the values that a window must show exactly."""
        values = [
            (COUNTER_BIT_ERRORS, self.bit_errors),
            (COUNTER_SYMBOL_ERRORS, self.symbol_errors),
            (COUNTER_ERRORED_FLITS, self.errored_flits),
            (COUNTER_CRC_ERRORS, self.crc_errors),
            (COUNTER_FEC_ERRORS, self.fec_errors),
        ]
        for lane in range(LANES):
            values.append((COUNTER_LANE_BIT_ERRORS + 8 * lane, self.lane_bit_errors[lane]))
        return values


# decoder for self-checks

def bit_string(words):
    """Raw words as a string of '0' and '1', first bit in time first."""
    value = int.from_bytes(b"".join(word.to_bytes(8, "little") for word in words), "little")
    text = bin(value)[2:].zfill(64 * len(words))
    return text[::-1]


def bits_value(text, start, count):
    return int(text[start:start + count][::-1], 2)


PATTERN_TEXT = bit_string([SKP_END_PATTERN])[:SKP_END_PATTERN_BITS]


def find_patterns(text):
    found = []
    position = text.find(PATTERN_TEXT)
    while position >= 0:
        found.append(position)
        position = text.find(PATTERN_TEXT, position + 1)
    return found


def decode_lane(words, encoding):
    """Decode one lane's raw words into segments of data words, one after each SKP.

    The decoder searches every bit position for the SKP end pattern, keeps that offset,
    and loads the scrambler from each SKP ordered set. Each segment is a dict with the
    stream position of its SKP end and the descrambled data words that follow.
    """
    text = bit_string(words)
    patterns = find_patterns(text)
    if not patterns:
        return []
    segments = []
    if encoding == ENCODING_1B1B:
        position = patterns[0]
        previous_skp = True
        current = None
        state = None
        while position + 64 <= len(text):
            word = bits_value(text, position, 64)
            if word == SKP_WORD:
                previous_skp = True
            elif previous_skp and (word & ((1 << 40) - 1)) == SKP_END_PATTERN:
                state = word >> 40
                current = {"end": position, "words": []}
                segments.append(current)
                previous_skp = False
            else:
                previous_skp = False
                if current is not None:
                    keystream, state = scrambler_word(state)
                    current["words"].append(word ^ keystream)
            position += 64
        return segments
    position = patterns[0] + 64
    state = bits_value(text, patterns[0] + 40, 23)
    current = {"end": patterns[0] + 32, "words": []}
    segments.append(current)
    while position + 2 <= len(text):
        header = bits_value(text, position, 2)
        if header == SYNC_DATA:
            if position + 130 > len(text):
                break
            for half in range(2):
                word = bits_value(text, position + 2 + 64 * half, 64)
                keystream, state = scrambler_word(state)
                current["words"].append(word ^ keystream)
            position += 130
        elif header == SYNC_ORDERED_SET:
            if position + 2 + 8 * 16 > len(text):
                break
            first = bits_value(text, position + 2, 8)
            if first != SKP_SYMBOL:
                position += 2 + 128
                continue
            end = None
            for index in (4, 8, 12, 16, 20):
                if bits_value(text, position + 2 + 8 * index, 8) == SKP_END_SYMBOL:
                    end = index
                    break
            if end is None or position + 2 + 8 * (end + 4) > len(text):
                break
            state = bits_value(text, position + 2 + 8 * (end + 1), 23)
            current = {"end": position + 2 + 8 * end, "words": []}
            segments.append(current)
            position += 2 + 8 * (end + 4)
        else:
            # An invalid sync header drops block lock, and the search finds the next
            # SKP end pattern, which may belong to this very ordered set.
            later = [p for p in patterns if p > position]
            if not later:
                break
            position = later[0] + 64
            state = bits_value(text, later[0] + 40, 23)
            current = {"end": later[0] + 32, "words": []}
            segments.append(current)
    return segments


def join_segments(lane_segments):
    """Flits from the decoded lanes, one list of flits for each SKP ordered set."""
    count = min(len(segments) for segments in lane_segments)
    out = []
    for index in range(count):
        words = [lane_segments[lane][index]["words"] for lane in range(LANES)]
        flit_count = min(len(w) for w in words) // WORDS_PER_FLIT
        flits = []
        for f in range(flit_count):
            flit = bytearray(FLIT_BYTES)
            for lane in range(LANES):
                for w in range(WORDS_PER_FLIT):
                    data = words[lane][WORDS_PER_FLIT * f + w].to_bytes(8, "little")
                    for k in range(8):
                        flit[32 * w + 4 * k + lane] = data[k]
            flits.append(bytes(flit))
        out.append(flits)
    return out


# self-test

def _selftest_stream(rng, encoding, offsets):
    references = [make_flit(rng) for _ in range(3)]
    schedule = []
    sent = []
    for group in range(6):
        lengths = [rng.choice(SKP_LENGTHS[encoding]) for _ in range(LANES)]
        schedule.append(("skp", lengths))
        if encoding == ENCODING_128B130B and group % 2:
            schedule.append(("os", group % len(OTHER_ORDERED_SETS)))
        for _ in range(rng.randint(2, 5)):
            schedule.append(("flit", len(sent)))
            sent.append(references[len(sent) % len(references)])
    seeds = [rng.getrandbits(23) | 1 for _ in range(LANES)]
    lanes = encode_lanes(encoding, sent, schedule, seeds)
    raw = [pack_raw(lanes[lane], offsets[lane], rng, extra_words=2) for lane in range(LANES)]
    return sent, schedule, lanes, raw


def _decoded_flits(raw, encoding):
    decoded = join_segments([decode_lane(raw[lane], encoding) for lane in range(LANES)])
    return [flit for group in decoded for flit in group]


def selftest(corrupt=None):
    rng = random.Random(2024)

    # CRC
    data = rng.randbytes(CRC_START)
    assert crc64(data) == crc64_bitwise(data), "table CRC differs from the bit-serial CRC"
    flit = make_flit(rng)
    if corrupt == "crc":
        flit = bytearray(flit)
        flit[10] ^= 0x01
        flit = bytes(flit)
    assert crc64(flit[:CRC_START + CRC_BYTES]) == 0, "data plus its CRC leaves a remainder"
    assert crc64_bitwise(flit[:CRC_START + CRC_BYTES]) == 0, "bit-serial remainder not zero"

    # FEC
    assert all(s == (0, 0) for s in fec_syndromes(flit)), "clean flit has a syndrome"
    damaged = bytearray(flit)
    damaged[100] ^= 0x10
    assert fec_syndromes(damaged)[100 % 3] != (0, 0), "error left the syndromes zero"
    assert flit_fec_errors(make_flit(rng, fec_error=True)) != [0, 0, 0], "FEC error not seen"
    crc_only = make_flit(rng, crc_error=True)
    assert flit_crc_error(crc_only) and flit_fec_errors(crc_only) == [0, 0, 0], "CRC-only flit"

    # scrambler
    state = rng.getrandbits(23)
    words = [rng.getrandbits(64) for _ in range(20)]
    scrambled, end_state = scramble_words(words, state)
    reference_state = state
    for word, out in zip(words, scrambled):
        keystream, reference_state = scrambler_bits(reference_state, 64)
        assert out == word ^ keystream, "table scrambler differs from the bit-serial one"
    assert end_state == reference_state, "scrambler state differs"
    assert descramble_words(scrambled, state)[0] == words, "descramble(scramble(x)) != x"

    # lanes through the decoder
    for encoding, offsets in ((ENCODING_1B1B, (0, 3, 61, 17)), (ENCODING_128B130B, (61, 3, 0, 40))):
        sent, _, lanes, raw = _selftest_stream(rng, encoding, offsets)
        if corrupt == "lane" and encoding == ENCODING_1B1B:
            lane, position = data_bit_position(lanes, 4, 77, 2)
            index = raw_index(offsets[lane], position)
            raw[lane][index] ^= 1 << ((position + offsets[lane]) % 64)
        decoded = _decoded_flits(raw, encoding)
        assert decoded == sent, f"encoding {encoding}: lanes do not decode to the sent flits"

    # a SKP end pattern in another ordered set is found but changes no flit, and a
    # SKP ordered set that restarts the scrambler sends the restarted state
    rng_lanes = random.Random(7)
    references = [make_flit(rng_lanes) for _ in range(2)]
    kinds = tuple(false_end_ordered_set(13) if lane == 2 else 0 for lane in range(LANES))
    schedule = [("skp", [16] * LANES), ("flit", 0), ("os", kinds), ("flit", 1),
                ("skp", [16] * LANES, "reseed"), ("flit", 2), ("skp", [16] * LANES, "reseed"), ("flit", 3)]
    sent = [references[f % 2] for f in range(4)]
    seeds = [rng_lanes.getrandbits(23) | 1 for _ in range(LANES)]
    lanes = encode_lanes(ENCODING_128B130B, sent, schedule, seeds)
    raw = [pack_raw(lanes[lane], 5, rng_lanes, extra_words=2) for lane in range(LANES)]
    found = [len(find_patterns(bit_string(raw[lane]))) for lane in range(LANES)]
    assert found == [3, 3, 4, 3], f"SKP end patterns per lane: {found}"
    assert _decoded_flits(raw, ENCODING_128B130B) == sent, "false SKP end or restarted scrambler"
    assert lanes[0].skp[1]["state"] == lanes[0].skp[2]["state"] == seeds[0], "restarted scrambler state"

    # a line error shows up as exactly that bit error
    sent, _, lanes, raw = _selftest_stream(rng, ENCODING_1B1B, (5, 5, 5, 5))
    lane, position = data_bit_position(lanes, 2, 130, 6)
    assert stream_bit_owner(lanes, lane, position) == (2, 130, 6), "bit owner lookup"
    raw[lane][raw_index(5, position)] ^= 1 << ((position + 5) % 64)
    decoded = _decoded_flits(raw, ENCODING_1B1B)
    result = check_flit(decoded[2], sent[2])
    assert (result.bit_errors, result.symbol_errors, result.crc_error) == (1, 1, 1), "line error"
    assert result.lane_bit_errors == [0, 0, 1, 0] and result.fec_errors == [0, 1, 0], "line error"

    # burst histogram at the smallest, an odd, the planned and the largest bin count
    reference = make_flit(rng)
    received = bytearray(reference)
    for lane_byte in list(range(3, 8)) + list(range(20, 40)):
        received[flit_position(1, lane_byte)] ^= 0xFF
    for bins in (HISTOGRAM_BINS_MIN, 11, 16, HISTOGRAM_BINS_MAX):
        histogram = BurstHistogram(bins)
        histogram.add_flit(check_flit(bytes(received), reference))
        histogram.add_unchecked()
        expected = [0] * bins
        expected[4] += 1
        expected[min(20, bins) - 1] += 1
        assert histogram.bins[1] == expected, f"bursts with {bins} bins"
        for length in (bins - 1, bins, bins + 1, 2 * bins):
            for _ in range(length):
                histogram.feed(2, True)
            histogram.feed(2, False)
        assert histogram.bins[2][bins - 2] == 1 and histogram.bins[2][bins - 1] == 3, f"long runs with {bins} bins"
    print("selftest passed")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--selftest", action="store_true", help="run the self-test")
    parser.add_argument("--corrupt", choices=("crc", "lane"), help="self-test on a damaged input")
    arguments = parser.parse_args()
    if arguments.selftest:
        selftest(arguments.corrupt)
        return 0
    parser.print_help()
    return 1


if __name__ == "__main__":
    sys.exit(main())
