TAPS = 5
LANES = 4
BINS = 64
RANGES = 64
LOG_DEPTH = 256
RANGING_LATENCY = 6

ID_VALUE = (0x41524300 << 32) | (1 << 8)

OP_READ = 0x01
OP_WRITE = 0x02

STATUS_OK = 0x00
STATUS_OPCODE = 0x01
STATUS_ADDRESS = 0x02

REG_ID = 0x000
REG_CONTROL = 0x001
REG_THRESHOLD = 0x002
REG_WINDOW = 0x003
REG_LOOKAHEAD = 0x004
REG_TAG_DELAY = 0x005
REG_SETTLE = 0x006
REG_STATUS = 0x007
REG_HIST_CTRL = 0x008
REG_OVER_COUNT = 0x009
REG_WINDOW_COUNT = 0x00A
REG_LOG_STATUS = 0x00B
REG_LOG_POP = 0x00C

READ_ONLY_REGISTERS = (REG_ID, REG_OVER_COUNT, REG_WINDOW_COUNT, REG_LOG_STATUS)

RANGE_TABLE_BASE = 0x0100
COEF_BASE = 0x0400
HIST_BASE = 0x2000
LOG_BASE = 0x3000

REGIONS = (
    ("registers", 0x0000, 0x000C, True),
    ("range_table", 0x0100, 0x013F, True),
    ("coefficients", 0x0400, 0x04FF, True),
    ("histogram", 0x2000, 0x20FF, False),
    ("log", 0x3000, 0x30FF, False),
)


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def mask(bits):
    return (1 << bits) - 1


# sample words

def lane_fields(word, lane):
    field = (word >> (13 * lane)) & mask(13)
    return field >> 12, signed(field, 12)


def make_word(lanes):
    word = 0
    for lane, (overrange, sample) in enumerate(lanes):
        word |= ((overrange & 1) << 12 | (sample & mask(12))) << (13 * lane)
    return word


def magnitude(sample):
    return abs(sample)


def lane_over(word, lane, threshold):
    overrange, sample = lane_fields(word, lane)
    return overrange == 1 or magnitude(sample) > threshold


def word_over(word, threshold):
    return any(lane_over(word, lane, threshold) for lane in range(LANES))


def histogram_bin(word, lane):
    overrange, sample = lane_fields(word, lane)
    if overrange:
        return BINS - 1
    return min(magnitude(sample) >> 5, BINS - 1)


# equalizer

def coefficient(coef_word, tap):
    return signed(coef_word >> (16 * tap), 16)


def sat16(value):
    return max(-32768, min(32767, value))


def equalize(words, tags, emitted, coef_words, taps=TAPS):
    """Corrected lanes for every word: a list of four-lane lists.

    words, tags and emitted are per accepted word; a word that is not emitted counts as zero samples.
    coef_words maps a range to its 256-bit coefficient word.
    """
    samples = []
    sample_tags = []
    for word, tag, keep in zip(words, tags, emitted):
        for lane in range(LANES):
            samples.append(lane_fields(word, lane)[1] if keep else 0)
            sample_tags.append(tag)

    outputs = []
    for index in range(len(words)):
        lanes = []
        for lane in range(LANES):
            m = LANES * index + lane
            total = 0
            for tap in range(taps):
                if m - tap < 0:
                    continue
                total += coefficient(coef_words[sample_tags[m - tap]], tap) * samples[m - tap]
            lanes.append(sat16((total + 512) >> 10))
        outputs.append(lanes)
    return outputs


def pack_output(lanes):
    word = 0
    for lane, value in enumerate(lanes):
        word |= (value & mask(16)) << (16 * lane)
    return word


def coefficient_set_word(index, lane, tap):
    """Which word a lane's tap takes its coefficient set from: 0 current, 1 previous, 2 the one before."""
    offset = lane - tap
    if offset >= 0:
        return 0
    if offset >= -4:
        return 1
    return 2


# tag switch and ranging controller

def tag_of_cycle(cycle, latches, initial_tag=0):
    """Tag of a word on smp_data in a cycle, from (latch edge, tag delay, range) of each command, oldest first."""
    tag = initial_tag
    for latch, tag_delay, new_range in latches:
        if cycle >= latch + tag_delay:
            tag = new_range
    return tag


def is_late(attack, settle_time, tag_delay, depth):
    return attack and max(settle_time, tag_delay) > depth - RANGING_LATENCY


def settle_handshake(latch, level_at, fall_timeout, rise_timeout):
    """Finish edge, settle time and timeout of the handshake of a command latched at edge latch.

    level_at(e) is the level of settled that the block samples at edge e. The level sampled at the latch edge
    itself belongs to the previous change and never counts as the fall.
    """
    low_edge = None
    for edge in range(latch + 1, latch + fall_timeout + 1):
        if level_at(edge) == 0:
            low_edge = edge
            break
    if low_edge is None:
        return latch + fall_timeout, 4095, True
    for edge in range(low_edge + 1, low_edge + rise_timeout + 1):
        if level_at(edge) == 1:
            return edge, min(edge - latch, 4095), False
    return low_edge + rise_timeout, 4095, True


class Controller:
    """Word-level ranging controller.

    Each call to accept() gives one word on smp_data and its cycle. Commands come back as
    (latch edge, new range, old range, kind). settle_of(latch) gives the finish edge of a command's handshake.
    """

    def __init__(self, thr_high=1800, thr_low=900, window_length=255, release=3, tag_delay=16,
                 range_enable=True, settle_of=None):
        self.thr_high = thr_high
        self.thr_low = thr_low
        self.window_length = window_length
        self.release = release
        self.tag_delay = tag_delay
        self.range_enable = range_enable
        self.settle_of = settle_of or (lambda latch: latch + 4)
        self.range = 0
        self.tag = 0
        self.busy = False
        self.switch_cycle = None
        self.finish_edge = None
        self.new_tag_seen = False
        self.quiet = 0
        self.window_words = 0
        self.window_loud = False
        self.commands = []

    def _start(self, latch, new_range, kind):
        self.commands.append((latch, new_range, self.range, kind))
        self.range = new_range
        self.busy = True
        self.switch_cycle = latch + self.tag_delay
        self.finish_edge = self.settle_of(latch)
        self.new_tag_seen = False
        self.quiet = 0

    def accept(self, cycle, word):
        first_new = False
        if self.busy and not self.new_tag_seen and cycle >= self.switch_cycle:
            self.tag = self.range
            self.new_tag_seen = True
            first_new = True
        if first_new:
            self.window_words = 0
            self.window_loud = False
        if self.busy and self.new_tag_seen and cycle + 3 >= self.finish_edge:
            self.busy = False

        window_end = False
        self.window_words += 1
        if word_over(word, self.thr_low):
            self.window_loud = True
        if self.window_words == self.window_length + 1:
            window_end = True
            quiet = not self.window_loud
            self.window_words = 0
            self.window_loud = False

        if self.busy or not self.range_enable:
            return self.tag
        if word_over(word, self.thr_high):
            if self.range < RANGES - 1:
                self._start(cycle + RANGING_LATENCY, self.range + 1, "attack")
            return self.tag
        if window_end:
            self.quiet = self.quiet + 1 if quiet else 0
            if self.quiet >= self.release + 1:
                self.quiet = 0
                if self.range > 0:
                    self._start(cycle + RANGING_LATENCY, self.range - 1, "release")
        return self.tag


# detector

class Detector:
    def __init__(self, thr_high=1800, thr_low=900, window_length=255):
        self.thr_high = thr_high
        self.thr_low = thr_low
        self.window_length = window_length
        self.restart()
        self.over_count_high = 0
        self.over_count_low = 0
        self.window_count = 0

    def restart(self):
        self.words = 0
        self.high = 0
        self.low = 0

    def accept(self, word, first_new_tag=False):
        if first_new_tag:
            self.restart()
        self.words += 1
        self.high += word_over(word, self.thr_high)
        self.low += word_over(word, self.thr_low)
        if self.words == self.window_length + 1:
            self.over_count_high = self.high
            self.over_count_low = self.low
            self.window_count += 1
            quiet = self.low == 0
            self.restart()
            return True, quiet
        return False, False

    def over_count_register(self):
        return (self.over_count_low << 32) | self.over_count_high


# histogram

class Histogram:
    def __init__(self):
        self.banks = [[[0] * BINS for _ in range(2)] for _ in range(LANES)]
        self.active = 0

    def accept(self, word):
        for lane in range(LANES):
            self.banks[lane][self.active][histogram_bin(word, lane)] += 1

    def swap(self):
        frozen = 1 - self.active
        for lane in range(LANES):
            self.banks[lane][frozen] = [0] * BINS
        self.active = frozen

    def frozen(self, lane, bin_index):
        return self.banks[lane][1 - self.active][bin_index]


def histogram_of(words):
    counts = [[0] * BINS for _ in range(LANES)]
    for word in words:
        for lane in range(LANES):
            counts[lane][histogram_bin(word, lane)] += 1
    return counts


# range log

def pack_log_entry(timestamp, new_range, old_range, settle_time, tag_delay, late, timeout):
    return ((timestamp & mask(28)) << 36 | (new_range & mask(6)) << 30 | (old_range & mask(6)) << 24
            | (min(settle_time, 4095) & mask(12)) << 12 | (tag_delay & mask(10)) << 2
            | (int(late) & 1) << 1 | (int(timeout) & 1))


def unpack_log_entry(entry):
    return {
        "timestamp": entry >> 36,
        "new_range": (entry >> 30) & mask(6),
        "old_range": (entry >> 24) & mask(6),
        "settle_time": (entry >> 12) & mask(12),
        "tag_delay": (entry >> 2) & mask(10),
        "late": (entry >> 1) & 1,
        "timeout": entry & 1,
    }


class RangeLog:
    def __init__(self):
        self.entries = []
        self.dropped = 0
        self.overflow = False

    def write(self, entry, pop=0):
        self.pop(pop)
        if len(self.entries) == LOG_DEPTH:
            self.dropped = min(self.dropped + 1, 65535)
            self.overflow = True
            return False
        self.entries.append(entry)
        return True

    def pop(self, count):
        del self.entries[:min(count, len(self.entries))]

    def read(self, index):
        return self.entries[index] if index < len(self.entries) else 0

    def status(self):
        return (self.dropped << 16) | len(self.entries)


# message port

def pack_header(opcode, request_id, count, address, status=0):
    return ((opcode & 0xFF) << 56 | (request_id & 0xFF) << 48 | ((count - 1) & 0xFF) << 40
            | (status & 0xFF) << 32 | (address & mask(32)))


def unpack_header(word):
    return {
        "opcode": word >> 56,
        "id": (word >> 48) & 0xFF,
        "count": ((word >> 40) & 0xFF) + 1,
        "status": (word >> 32) & 0xFF,
        "address": word & mask(32),
    }


def region_of(address):
    for name, first, last, writable in REGIONS:
        if first <= address <= last:
            return name
    return None


def access_status(opcode, address, count):
    if opcode not in (OP_READ, OP_WRITE):
        return STATUS_OPCODE
    first_region = region_of(address)
    if first_region is None:
        return STATUS_ADDRESS
    for offset in range(count):
        current = address + offset
        if region_of(current) != first_region:
            return STATUS_ADDRESS
        if opcode == OP_WRITE:
            if first_region in ("histogram", "log"):
                return STATUS_ADDRESS
            if first_region == "registers" and current in READ_ONLY_REGISTERS:
                return STATUS_ADDRESS
    return STATUS_OK


def request_words(opcode, request_id, address, payload=None, count=None):
    payload = payload or []
    if count is None:
        count = max(len(payload), 1)
    words = [pack_header(opcode, request_id, count, address)]
    if opcode == OP_WRITE:
        words += payload
    return words


def response_words(opcode, request_id, count, address, status, data=None):
    words = [pack_header(opcode, request_id, count, address, status)]
    if opcode == OP_READ and status == STATUS_OK:
        words += data
    return words


# registers

def clamp_lookahead(value):
    value &= mask(12)
    return max(8, min(2048, value))


def range_table_reset(entry):
    return ((entry >> 1) & mask(5)) << 5 | (entry & 1)


def command_word(new_range, table_entry):
    return (new_range & mask(6)) << 10 | (table_entry & mask(10))


REGISTER_RESET = {
    REG_ID: None,
    REG_CONTROL: 0,
    REG_THRESHOLD: (900 << 16) | 1800,
    REG_WINDOW: (3 << 16) | 255,
    REG_LOOKAHEAD: 2048,
    REG_TAG_DELAY: 16,
    REG_SETTLE: (4095 << 16) | 8,
    REG_STATUS: 0,
    REG_HIST_CTRL: 0,
    REG_OVER_COUNT: 0,
    REG_WINDOW_COUNT: 0,
    REG_LOG_STATUS: 0,
    REG_LOG_POP: 0,
}

REGISTER_WRITE_MASK = {
    REG_CONTROL: 0x3,
    REG_THRESHOLD: (mask(12) << 16) | mask(12),
    REG_WINDOW: (mask(8) << 16) | mask(16),
    REG_TAG_DELAY: mask(10),
    REG_SETTLE: (mask(16) << 16) | mask(8),
}


def id_register(taps=TAPS):
    return ID_VALUE | taps


def register_after_write(address, old, value):
    """Stored value of a read-write register after a write; None where a write is a bad address."""
    if address in READ_ONLY_REGISTERS:
        return None
    if address == REG_LOOKAHEAD:
        return clamp_lookahead(value)
    if address in REGISTER_WRITE_MASK:
        return value & REGISTER_WRITE_MASK[address]
    if address == REG_STATUS:
        return old & ~(value & 0x7)
    if address == REG_HIST_CTRL:
        return old
    if address == REG_LOG_POP:
        return 0
    return None


class CoefficientStore:
    def __init__(self):
        self.words = {}
        self.staging = [0, 0, 0]

    def write(self, address, value):
        offset = address - COEF_BASE
        index = offset & 3
        if index < 3:
            self.staging[index] = value
            return
        range_index = offset >> 2
        self.words[range_index] = (value << 192 | self.staging[2] << 128 | self.staging[1] << 64
                                   | self.staging[0])

    def read(self, address):
        offset = address - COEF_BASE
        word = self.words.get(offset >> 2, 0)
        return (word >> (64 * (offset & 3))) & mask(64)
