"""Reference model of the gravina-pda data path, written from the Interface document."""

from dataclasses import dataclass, field

IDLE_WORD = 0xBC5A3C0F
IDLE_SYMBOL = 0x3C33C3
HEADER_MARK = 0xE5
FRAME_MARK = 0xF5
SLOTS = 16
SLOT_WORDS = 64
ORDER_QUEUE = 2 * SLOTS
BODY_WORDS_MAX = 253
VERSION = 0x01

# flag bits of frame word 1
FLAG_NO_SLOT = 1 << 8
FLAG_LATE = 1 << 9
FLAG_MISMATCHED = 1 << 10
FLAG_FRAME_TRUNCATED = 1 << 11
FLAG_ABORTED = 1 << 12
FLAG_TRIGGER_LOST = 1 << 13


def flag_missing(lane):
    return 1 << lane


def flag_truncated(lane):
    return 1 << (4 + lane)


# register map
REG_CHIP_INFO = 0x00
REG_CONTROL = 0x01
REG_TOT_THRESHOLD = 0x02
REG_TIMEOUT = 0x03
REG_STATUS_MASK = 0x04
REG_BIST_CONTROL = 0x05
REG_BIST_STATUS = 0x06
REG_COUNTER_CLEAR = 0x07

COUNTERS = [
    "FRAMES", "TRIGGERS", "NO_SLOT", "MISSING", "LATE", "MISMATCHED",
    "UNSLOTTED", "TRUNCATED", "ABORTED", "FRAME_TRUNCATED", "TRIGGER_LOST",
    "LANE_ERRORS0", "LANE_ERRORS1", "LANE_ERRORS2", "LANE_ERRORS3", "OUT_ABORTED",
]
COUNTER_ADDRESS = {name: 0x10 + index for index, name in enumerate(COUNTERS)}

TIMEOUT_RESET = 230

REGISTER_RESET = {
    REG_CONTROL: 0x0000000F,
    REG_TOT_THRESHOLD: 0,
    REG_TIMEOUT: TIMEOUT_RESET,
    REG_STATUS_MASK: 0x3FFF,
    REG_BIST_CONTROL: 0,
    REG_BIST_STATUS: 0,
    REG_COUNTER_CLEAR: 0,
}

REGISTER_WRITE_MASK = {
    REG_CONTROL: 0x30F,
    REG_TOT_THRESHOLD: 0xF,
    REG_TIMEOUT: 0xFFF,
    REG_STATUS_MASK: 0x3FFF,
    REG_BIST_CONTROL: 0x1,
}


def register_reset(timeout_reset=TIMEOUT_RESET):
    values = dict(REGISTER_RESET)
    values[REG_TIMEOUT] = timeout_reset
    return values


# fields that every revision of the register map keeps
CHIP_INFO_FIELDS = 0xFF1F0007


def chip_info(chip_id, metal_rev=0):
    return (VERSION << 24) | ((metal_rev & 7) << 21) | (SLOTS << 16) | (chip_id & 7)


# bit streams

class BitWriter:
    def __init__(self):
        self.bits = []

    def put(self, value, width):
        for position in range(width - 1, -1, -1):
            self.bits.append((value >> position) & 1)

    def extend(self, bits):
        self.bits.extend(bits)

    def __len__(self):
        return len(self.bits)

    def words(self):
        padded = self.bits + [0] * (-len(self.bits) % 32)
        result = []
        for start in range(0, len(padded), 32):
            value = 0
            for bit in padded[start:start + 32]:
                value = (value << 1) | bit
            result.append(value)
        return result


class BitReader:
    def __init__(self, words):
        self.bits = []
        for word in words:
            for position in range(31, -1, -1):
                self.bits.append((word >> position) & 1)
        self.position = 0

    def remaining(self):
        return len(self.bits) - self.position

    def get(self, width):
        if self.remaining() < width:
            raise EOFError
        value = 0
        for _ in range(width):
            value = (value << 1) | self.bits[self.position]
            self.position += 1
        return value


# tree code

def tree_encode(hitmap):
    """Bits of the tree code of a 64-bit hit map (at least one hit)."""
    if hitmap == 0:
        raise ValueError("empty hit map has no tree code")
    bits = []

    def node(base, size):
        half = size // 2
        low = (hitmap >> base) & ((1 << half) - 1)
        high = (hitmap >> (base + half)) & ((1 << half) - 1)
        bits.append(1 if low else 0)
        bits.append(1 if high else 0)
        if half == 1:
            return
        if low:
            node(base, half)
        if high:
            node(base + half, half)

    node(0, 64)
    return bits


def tree_decode(reader):
    """Reads one tree code and returns the hit map. A node code 00 gives no hits."""
    hitmap = 0

    def node(base, size):
        nonlocal hitmap
        half = size // 2
        low = reader.get(1)
        high = reader.get(1)
        if half == 1:
            hitmap |= low << base
            hitmap |= high << (base + 1)
            return
        if low:
            node(base, half)
        if high:
            node(base + half, half)

    node(0, 64)
    return hitmap


def tree_bits(hitmap):
    return len(tree_encode(hitmap))


def pixels(hitmap):
    return [pixel for pixel in range(64) if (hitmap >> pixel) & 1]


# records and fragments

@dataclass
class Record:
    address: int
    hits: dict  # pixel -> ToT
    raw_tree: list = None  # bits that replace the tree code, for malformed codes

    def hitmap(self):
        value = 0
        for pixel in self.hits:
            value |= 1 << pixel
        return value

    def bits(self):
        writer = BitWriter()
        writer.put(self.address, 6)
        if self.raw_tree is not None:
            writer.extend(self.raw_tree)
        else:
            writer.extend(tree_encode(self.hitmap()))
        for pixel in sorted(self.hits):
            writer.put(self.hits[pixel], 4)
        return writer.bits


@dataclass
class Fragment:
    trigger_id: int
    records: list
    record_count: int = None  # header field, defaults to len(records)
    word_count: int = None  # header field, defaults to the words the records need
    tail: list = None  # data words sent instead of the encoded records

    def data_words(self):
        if self.tail is not None:
            return list(self.tail)
        writer = BitWriter()
        for record in self.records:
            writer.extend(record.bits())
        words = writer.words()
        if self.word_count is not None:
            words = (words + [0] * self.word_count)[:self.word_count]
        return words

    def words(self):
        data = self.data_words()
        records = len(self.records) if self.record_count is None else self.record_count
        count = len(data) if self.word_count is None else self.word_count
        header = (HEADER_MARK << 24) | ((self.trigger_id & 0xFF) << 16) | ((records & 0xFF) << 8) | (count & 0xFF)
        return [header] + data[:count] + [0] * max(0, count - len(data))


def header_fields(word):
    return (word >> 16) & 0xFF, (word >> 8) & 0xFF, word & 0xFF


def is_header(word):
    return (word >> 24) == HEADER_MARK


@dataclass
class StoredFragment:
    regions: list  # (address, hitmap) in the order received
    truncated: bool
    slot_words: int


def store_fragment(header, data, threshold):
    """Parses a complete fragment as the decoder and the slot storage do."""
    _, record_count, _ = header_fields(header)
    reader = BitReader(data)
    regions = []
    used = 0
    truncated = False
    full = False
    for _ in range(record_count):
        try:
            address = reader.get(6)
            hitmap = tree_decode(reader)
            tots = [reader.get(4) for _ in pixels(hitmap)]
        except EOFError:
            truncated = True
            break
        if full:
            continue
        kept = 0
        for pixel, tot in zip(pixels(hitmap), tots):
            if tot >= threshold:
                kept |= 1 << pixel
        if kept == 0:
            continue
        cost = 1 if len(pixels(kept)) <= 4 else 3
        if used + cost > SLOT_WORDS:
            truncated = True
            full = True
            continue
        used += cost
        regions.append((address, kept))
    return StoredFragment(regions, truncated, used)


# frames

def crc16_bits(bits, crc=0xFFFF):
    for bit in bits:
        feedback = ((crc >> 15) & 1) ^ bit
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= 0x1021
    return crc


def crc16_words(words, crc=0xFFFF):
    bits = []
    for word in words:
        bits.extend((word >> position) & 1 for position in range(31, -1, -1))
    return crc16_bits(bits, crc)


def frame_crc(words):
    """CRC of a frame given as all its words, the CRC word included or not."""
    body = words[2:-1] if len(words) >= 3 else []
    return crc16_words(body + words[0:2])


@dataclass
class Frame:
    trigger_id: int
    bunch_id: int
    flags: int
    regions: dict  # address (lane in bits 7:6) -> hitmap
    chip_id: int = 0
    words: list = field(default_factory=list)
    region_count: int = 0
    truncated: bool = False


def build_frame(chip_id, trigger_id, bunch_id, flags, regions):
    writer = BitWriter()
    included = 0
    truncated = False
    for address in sorted(regions):
        entry = BitWriter()
        entry.put(address, 8)
        entry.extend(tree_encode(regions[address]))
        if len(writer) + len(entry) > BODY_WORDS_MAX * 32:
            truncated = True
            break
        writer.extend(entry.bits)
        included += 1
    if truncated:
        flags |= FLAG_FRAME_TRUNCATED
    body = writer.words()
    count = len(body) + 3
    word0 = (FRAME_MARK << 24) | ((chip_id & 7) << 21) | ((trigger_id & 0xFF) << 12) | (bunch_id & 0xFFF)
    word1 = (count << 23) | (included << 14) | (flags & 0x3FFF)
    crc = crc16_words(body + [word0, word1])
    frame = Frame(trigger_id & 0xFF, bunch_id & 0xFFF, flags, dict(regions), chip_id)
    frame.words = [word0, word1] + body + [crc]
    frame.region_count = included
    frame.truncated = truncated
    return frame


def parse_frame(words):
    """Decodes a received frame; raises ValueError on a malformed one."""
    if len(words) < 3:
        raise ValueError("short frame")
    word0, word1 = words[0], words[1]
    if word0 >> 24 != FRAME_MARK or (word0 >> 20) & 1:
        raise ValueError("bad word 0")
    count = word1 >> 23
    if count != len(words):
        raise ValueError("length field")
    if words[-1] >> 16 or (words[-1] & 0xFFFF) != frame_crc(words):
        raise ValueError("crc")
    region_count = (word1 >> 14) & 0x1FF
    reader = BitReader(words[2:-1])
    regions = {}
    last = -1
    for _ in range(region_count):
        address = reader.get(8)
        if address <= last:
            raise ValueError("region order")
        last = address
        regions[address] = tree_decode(reader)
    used = reader.position
    while reader.remaining():
        if reader.get(1):
            raise ValueError("body padding")
    if len(words) - 3 != -(-used // 32):
        raise ValueError("body length")
    frame = Frame((word0 >> 12) & 0xFF, word0 & 0xFFF, word1 & 0x3FFF, regions, (word0 >> 21) & 7)
    frame.words = list(words)
    frame.region_count = region_count
    return frame


# output link

def frame_symbols(words):
    writer = BitWriter()
    for word in words:
        writer.put(word, 32)
    bits = writer.bits + [0] * (-len(writer.bits) % 24)
    symbols = []
    for start in range(0, len(bits), 24):
        value = 0
        for bit in bits[start:start + 24]:
            value = (value << 1) | bit
        symbols.append(value)
    return symbols


def symbol_count(word_count):
    return -(-32 * word_count // 24)


def link_pins(symbols):
    """Values of out_data in each half symbol, bits 23:12 first."""
    pins = []
    for symbol in symbols:
        pins += [symbol >> 12, symbol & 0xFFF]
    return pins


def link_frames(symbols):
    """Splits a symbol stream from the output link into frames (lists of words)."""
    frames = []
    index = 0
    while index < len(symbols):
        if symbols[index] == IDLE_SYMBOL:
            index += 1
            continue
        if symbols[index] >> 16 != FRAME_MARK:
            raise ValueError("symbol %d starts no frame" % index)
        bits = []

        def take():
            nonlocal index
            if index >= len(symbols):
                raise ValueError("frame cut by end of stream")
            value = symbols[index]
            index += 1
            bits.extend((value >> position) & 1 for position in range(23, -1, -1))

        while len(bits) < 64:
            take()
        count = int("".join(map(str, bits[32:41])), 2)
        while len(bits) < 32 * count:
            take()
        if any(bits[32 * count:]):
            raise ValueError("fill bits of the last symbol")
        words = []
        for start in range(0, 32 * count, 32):
            words.append(int("".join(map(str, bits[start:start + 32])), 2))
        frames.append(words)
    return frames
