"""Reference model of crossbill-upc as seen at its pins."""
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import hash_matrices  # noqa: E402

IDLE_HEADER = 0x00000001
IDLE_PAYLOAD = bytes([0x6A] * 48)
CELL_BYTES = 53
ALPHA = 7
DELTA = 6
CORE_PER_LINE = 4.0 / 3.0
COMMIT_LINE_CLOCKS = 8
DELINEATOR_LATENCY = 8
ENTRY_CYCLES = 8
COPY_CYCLES = 18
JITTER = 16


# header error control

def crc8(data):
    crc = 0
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = ((crc << 1) ^ 0x07) & 0xFF if crc & 0x80 else (crc << 1) & 0xFF
    return crc


def header_bytes(header):
    return bytes([(header >> 24) & 0xFF, (header >> 16) & 0xFF, (header >> 8) & 0xFF, header & 0xFF])


def hec(header):
    return crc8(header_bytes(header)) ^ 0x55


def _syndrome(block):
    return crc8(block[:4]) ^ 0x55 ^ block[4]


def _build_syndromes():
    table = {}
    for bit in range(40):
        error = (1 << (39 - bit)).to_bytes(5, "big")
        value = crc8(error[:4]) ^ error[4]
        assert value not in table and value != 0
        table[value] = bit
    return table


HEC_SYNDROMES = _build_syndromes()


def hec_check(block):
    """Returns (status, header) for five received header bytes."""
    syndrome = _syndrome(block)
    header = int.from_bytes(block[:4], "big")
    if syndrome == 0:
        return "clean", header
    if syndrome in HEC_SYNDROMES:
        bit = HEC_SYNDROMES[syndrome]
        fixed = bytearray(block)
        fixed[bit // 8] ^= 0x80 >> (bit % 8)
        return "single", int.from_bytes(fixed[:4], "big")
    return "multiple", header


def hec_valid(block):
    return _syndrome(block) == 0


# SEC-DED (64,57) of the table entries

CHECK_POSITIONS = [1, 2, 4, 8, 16, 32]
DATA_POSITIONS = [p for p in range(3, 64) if p & (p - 1)]
assert len(DATA_POSITIONS) == 57


def secded_encode(data):
    word = 0
    for index, position in enumerate(DATA_POSITIONS):
        if (data >> index) & 1:
            word |= 1 << position
    for check in CHECK_POSITIONS:
        parity = 0
        for position in range(1, 64):
            if position & check and position != check and (word >> position) & 1:
                parity ^= 1
        word |= parity << check
    overall = bin(word).count("1") & 1
    return word | overall


def secded_decode(word):
    """Returns (status, data) with status clean, corrected or uncorrectable."""
    syndrome = 0
    for position in range(64):
        if (word >> position) & 1:
            syndrome ^= position
    parity = bin(word).count("1") & 1
    if syndrome == 0 and parity == 0:
        status = "clean"
    elif parity == 1:
        status = "corrected"
        word ^= 1 << syndrome
    else:
        return "uncorrectable", None
    data = 0
    for index, position in enumerate(DATA_POSITIONS):
        if (word >> position) & 1:
            data |= 1 << index
    return status, data


def entry_data(key, connection, valid=1, spare=0):
    return (valid & 1) | ((key & 0xFFFFFFF) << 1) | ((connection & 0x3FF) << 29) | ((spare & 0x3FFFF) << 39)


def table_address(way, index):
    return 0x1000 + 0x200 * way + index


def hash_index(way, key):
    return hash_matrices.index(way, key)


# traffic contract

def field(value):
    for exponent in range(16):
        mantissa = value >> exponent
        if mantissa < 2048 and (mantissa << exponent) == value:
            return mantissa | (exponent << 11)
    raise ValueError(f"{value} has no mantissa and exponent form")


class Contract:
    def __init__(self, peak_increment=0, peak_limit=0, sustained_increment=0, sustained_limit=0,
                 enable=True, clp0_only=False, tag=False, peak=True):
        self.peak_increment = peak_increment
        self.peak_limit = peak_limit
        self.sustained_increment = sustained_increment
        self.sustained_limit = sustained_limit
        self.enable = enable
        self.clp0_only = clp0_only
        self.tag = tag
        self.peak = peak

    def word(self):
        return (field(self.peak_increment) | (field(self.peak_limit) << 15)
                | (field(self.sustained_increment) << 30) | (field(self.sustained_limit) << 45)
                | (int(self.enable) << 60) | (int(self.clp0_only) << 61) | (int(self.tag) << 62)
                | (int(self.peak) << 63))


# x^43 + 1 scrambler over payload bits

class Scrambler:
    def __init__(self):
        self.history = 0

    def byte(self, value):
        out = 0
        for bit in range(7, -1, -1):
            plain = (value >> bit) & 1
            scrambled = plain ^ ((self.history >> 42) & 1)
            self.history = ((self.history << 1) | scrambled) & ((1 << 43) - 1)
            out = (out << 1) | scrambled
        return out


class Descrambler:
    def __init__(self):
        self.history = 0

    def byte(self, value):
        out = 0
        for bit in range(7, -1, -1):
            scrambled = (value >> bit) & 1
            out = (out << 1) | (scrambled ^ ((self.history >> 42) & 1))
            self.history = ((self.history << 1) | scrambled) & ((1 << 43) - 1)
        return out


# line stream

FLAG_VALID = 1
FLAG_STOP = 2
FLAG_MARKER = 4


class Cell:
    def __init__(self, header, payload, key=None, error_bits=(), idle=False):
        self.header = header
        self.payload = bytes(payload)
        self.key = key
        self.error_bits = tuple(error_bits)
        self.idle = idle
        self.offset = None
        self.segment = None
        self.serial = None
        self.epoch = None
        self.queue = None
        self.time_low = 0.0
        self.time_high = 0.0
        self.stored = "no"
        self.policed = "no"
        self.delivered = "yes"
        self.verdict = None
        self.connection = None
        self.optional = False
        self.timed = False
        self.out_header = None

    def wire_header(self):
        block = bytearray(header_bytes(self.header) + bytes([hec(self.header)]))
        for bit in self.error_bits:
            block[bit // 8] ^= 0x80 >> (bit % 8)
        return bytes(block)


class Stream:
    def __init__(self):
        self.entries = []
        self.pending = []
        self.byte_entry = []
        self.scrambler = Scrambler()
        self.cells = []
        self.segments = []
        self.marker_pending = False
        self.markers = []
        self.data = bytearray()

    def _emit(self, flags, data):
        if self.marker_pending:
            flags |= FLAG_MARKER
            self.markers.append(len(self.entries))
            self.marker_pending = False
        self.entries.append((flags, data))

    def _push(self, values):
        for value in values:
            self.data.append(value)
            self.pending.append(value)
            if len(self.pending) == 4:
                for _ in range(4):
                    self.byte_entry.append(len(self.entries))
                self._emit(FLAG_VALID, int.from_bytes(bytes(self.pending), "big"))
                self.pending = []

    def byte_count(self):
        return len(self.byte_entry) + len(self.pending)

    def add_cell(self, cell, interrupt=None):
        """Adds a cell; interrupt is (byte count, action) to run part way through the cell."""
        cell.offset = self.byte_count()
        cell.segment = len(self.segments) - 1
        cell.serial = len(self.cells)
        self.cells.append(cell)
        wire = cell.wire_header() + bytes(self.scrambler.byte(value) for value in cell.payload)
        split = CELL_BYTES if interrupt is None else interrupt[0]
        self._push(wire[:split])
        if interrupt is not None:
            interrupt[1]()
        self._push(wire[split:])
        return cell

    def entry_of(self, offset):
        """Entry of a byte, counting on from the end of the stream as if valid stayed high."""
        if offset < len(self.byte_entry):
            return self.byte_entry[offset]
        return len(self.entries) + (offset - len(self.byte_entry)) // 4

    def add_raw(self, values):
        self._push(values)

    def gap(self, count):
        for _ in range(count):
            self._emit(0, 0)

    def stop(self, count):
        for _ in range(count):
            self._emit(FLAG_STOP, 0)

    def marker(self):
        """Flags the next entry; the bench counts flagged entries as they are played."""
        self.marker_pending = True
        return len(self.markers)

    def begin_segment(self, loop=False):
        assert not self.pending, "segments start on a word boundary"
        self.segments.append([len(self.entries), 0, loop])

    def end_segment(self):
        assert not self.pending, "segments end on a word boundary"
        segment = self.segments[-1]
        segment[1] = len(self.entries) - segment[0]
        assert segment[1] > 0

    def header_block(self, offset):
        return bytes(self.data[offset:offset + 5])

    def first_entry(self, cell):
        return self.byte_entry[cell.offset]

    def last_entry(self, cell):
        return self.entry_of(cell.offset + CELL_BYTES - 1)

    def commit_entry(self, cell, latency=0):
        """Entry at which the cell is committed: the eighth line clock after its last word, plus the
        delineator's own latency where that matters."""
        index = self.last_entry(cell)
        clocks = 0
        while clocks < COMMIT_LINE_CLOCKS + latency:
            index += 1
            if index >= len(self.entries) or not self.entries[index][0] & FLAG_STOP:
                clocks += 1
        return index


# delineation per ITU-T I.432.1 as the interface specification states it

class Delineation:
    def __init__(self):
        self.passed = {}
        self.corrected = 0
        self.discarded = 0
        self.losses = 0
        self.state_at = {}
        self.hunt_words = []
        self.hunt_starts = []
        self.final_state = None


def delineate(stream, start_entry, end_entry, state="HUNT", boundary=None, previous_word=0,
              history=0, probes=()):
    """Runs the delineator over entries [start_entry, end_entry).

    In SYNC at the start, boundary is the byte offset of the next header. Passed cells come back
    keyed by header offset with their corrected header and descrambled payload; hunt_words lists
    the entries checked in HUNT and hunt_starts the byte offset of each header that a hunt found.
    """
    result = Delineation()
    descrambler = Descrambler()
    descrambler.history = history
    good = 0
    bad = 0
    correcting = True
    previous = previous_word
    cell_start = boundary
    header = None
    keep = False
    payload = bytearray()
    probes = set(probes)
    for entry in range(start_entry, end_entry):
        if entry in probes:
            result.state_at[entry] = state
        flags, word = stream.entries[entry]
        if not flags & FLAG_VALID:
            continue
        base = word_offset(stream, entry)
        values = word.to_bytes(4, "big")
        lane = 0
        if state == "HUNT":
            result.hunt_words.append(entry)
            window = previous.to_bytes(4, "big") + values
            previous = word
            found = None
            for align in range(4):
                if hec_valid(window[align:align + 5]):
                    found = align
                    break
            if found is None:
                continue
            state = "PRESYNC"
            good = 0
            cell_start = base - 4 + found
            result.hunt_starts.append(cell_start)
            keep = False
            payload = bytearray()
            lane = found + 1
        previous = word
        for lane in range(lane, 4):
            offset = base + lane
            position = offset - cell_start
            if position == CELL_BYTES:
                if keep:
                    result.passed[cell_start] = (header, bytes(payload))
                cell_start = offset
                position = 0
                keep = False
                payload = bytearray()
            if position >= 5:
                payload.append(descrambler.byte(values[lane]))
                continue
            if position < 4:
                continue
            block = stream.header_block(cell_start)
            status, header = hec_check(block)
            if state == "PRESYNC":
                if status == "clean":
                    good += 1
                    if good == DELTA:
                        state = "SYNC"
                        bad = 0
                        correcting = True
                    continue
                state = "HUNT"
                break
            if status == "clean":
                bad = 0
                correcting = True
                keep = header != IDLE_HEADER
                continue
            bad += 1
            if status == "single" and correcting:
                result.corrected += 1
                keep = header != IDLE_HEADER
            else:
                result.discarded += 1
            correcting = False
            if bad == ALPHA:
                result.losses += 1
                keep = False
                state = "HUNT"
                break
    if state != "HUNT" and keep and len(payload) == 48:
        result.passed[cell_start] = (header, bytes(payload))
    result.final_state = state
    return result


def word_offset(stream, entry):
    lo, hi = 0, len(stream.byte_entry)
    while lo < hi:
        mid = (lo + hi) // 2
        if stream.byte_entry[mid] < entry:
            lo = mid + 1
        else:
            hi = mid
    return lo


# arrival times
#
# A cell's header read time t is known only to within a few core cycles, so every cell carries an
# interval inside its epoch. Epochs are stretches of known timing (one played run of the line, or one
# queue of cells drained at the entry rate); the gaps between epochs are bounded but unknown.

INFINITY = float("inf")


class Timeline:
    """Epochs in time order; a cell of a later epoch comes after every cell of an earlier one."""

    def __init__(self, run_cycles=3_000_000):
        self.epochs = 1
        self.run_cycles = run_cycles

    def new_epoch(self):
        self.epochs += 1
        return self.epochs - 1

    def difference(self, earlier, later):
        """Interval of t(later) - t(earlier)."""
        if earlier.epoch == later.epoch:
            return (later.time_low - earlier.time_low - 2 * JITTER,
                    later.time_high - earlier.time_high + 2 * JITTER)
        if later.epoch > earlier.epoch:
            return (0.0, float(self.run_cycles))
        return (-float(self.run_cycles), 0.0)


class Tat:
    """TAT as anchor cell time plus an interval, or FAR (at least 2^30 behind)."""

    def __init__(self, anchor=None, low=0.0, high=0.0):
        self.anchor = anchor
        self.low = low
        self.high = high

    def far(self):
        return self.anchor is None

    def against(self, timeline, cell):
        """Interval of d = TAT - t for the cell."""
        if self.far():
            return (-INFINITY, -INFINITY)
        low, high = timeline.difference(self.anchor, cell)
        return (self.low - high, self.high - low)

    def advanced(self, timeline, cell, increment):
        d_low, d_high = self.against(timeline, cell)
        if d_low >= 0:
            return Tat(self.anchor, self.low + increment, self.high + increment)
        if d_high <= 0:
            return Tat(cell, increment, increment)
        return Tat(cell, increment, increment + d_high)

    def hull(self, other, timeline, cell):
        if self.far() and other.far():
            return self
        a = self.against(timeline, cell)
        b = other.against(timeline, cell)
        return Tat(cell, min(a[0], b[0]), max(a[1], b[1]))

    def same(self, other):
        return (self.anchor is other.anchor and self.low == other.low and self.high == other.high)


class Range:
    def __init__(self, low=0, high=0):
        self.low = low
        self.high = high

    def add(self, low, high):
        return Range(self.low + low, self.high + high)

    def hull(self, other):
        return Range(min(self.low, other.low), max(self.high, other.high))

    def __repr__(self):
        return f"[{self.low},{self.high}]"


class Ambiguous(Exception):
    pass


class ConnectionState:
    def __init__(self):
        self.peak = Tat()
        self.sustained = Tat()
        self.passed = Range()
        self.nonconforming = Range()

    def copy(self):
        other = ConnectionState()
        other.peak = self.peak
        other.sustained = self.sustained
        other.passed = self.passed
        other.nonconforming = self.nonconforming
        return other


def _bucket(timeline, tat, cell, limit, label):
    low, high = tat.against(timeline, cell)
    if low > limit:
        return False
    if high <= limit:
        return True
    raise Ambiguous(f"cell {cell.serial} {label}: d in [{low}, {high}] against limit {limit}")


def police(timeline, contract, state, cell):
    """One cell of a known connection. Returns the verdict (pass, tag, discard) and the new state."""
    new = state.copy()
    clp = cell.header & 1
    if not contract.enable:
        new.nonconforming = state.nonconforming.add(1, 1)
        return "discard", new
    peak_ok = None
    if contract.peak:
        peak_ok = _bucket(timeline, state.peak, cell, contract.peak_limit, "peak")
        if not peak_ok:
            new.nonconforming = state.nonconforming.add(1, 1)
            return "discard", new
    sustained_ok = None
    if not contract.clp0_only or clp == 0:
        sustained_ok = _bucket(timeline, state.sustained, cell, contract.sustained_limit, "sustained")
    if sustained_ok is False:
        new.nonconforming = state.nonconforming.add(1, 1)
        if not (contract.tag and clp == 0):
            return "discard", new
        verdict = "tag"
    else:
        verdict = "pass"
    new.passed = state.passed.add(1, 1)
    if peak_ok:
        new.peak = state.peak.advanced(timeline, cell, contract.peak_increment)
    if sustained_ok:
        new.sustained = state.sustained.advanced(timeline, cell, contract.sustained_increment)
    return verdict, new


def merge_states(timeline, cell, states):
    merged = states[0].copy()
    for other in states[1:]:
        if not merged.peak.same(other.peak):
            merged.peak = merged.peak.hull(other.peak, timeline, cell)
        if not merged.sustained.same(other.sustained):
            merged.sustained = merged.sustained.hull(other.sustained, timeline, cell)
        merged.passed = merged.passed.hull(other.passed)
        merged.nonconforming = merged.nonconforming.hull(other.nonconforming)
    return merged


# lookup

def lookup(tables, key, ways=4):
    """Returns (connection or None, multi_hit, corrected, uncorrectable); None counts are unknown."""
    hits = []
    corrected = False
    uncorrectable = False
    unknown = False
    for way in range(ways):
        word = tables.get((way, hash_index(way, key)))
        if word is None:
            unknown = True
            continue
        status, data = secded_decode(word)
        if status == "uncorrectable":
            uncorrectable = True
            continue
        if status == "corrected":
            corrected = True
        if data & 1 and ((data >> 1) & 0xFFFFFFF) == key:
            hits.append((data >> 29) & 0x3FF)
    connection = hits[0] if hits else None
    multi = len(set(hits)) > 1
    if unknown:
        return connection, multi, None, None
    return connection, multi, corrected, uncorrectable
