#!/usr/bin/env python3
"""Writes the bench's stimulus and expected results into tests/cases."""
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import upc_model as m  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
SCRIPT = "model/generate_cases.py"

# host registers
ID = 0x0000
CONTROL = 0x0001
STATUS = 0x0002
ERRORS = 0x0003
FIFO_DROPS = 0x0010
HEC_CORRECTED = 0x0011
HEC_DISCARDS = 0x0012
DELINEATION_LOSSES = 0x0013
CELLS_IN = 0x0014
LOOKUP_MISSES = 0x0015
MULTI_HITS = 0x0016
ECC_CORRECTED = 0x0017
ECC_UNCORRECTABLE = 0x0018
CELLS_OUT = 0x0019
TIME = 0x0020
BIST = 0x0030
ID_VALUE = 0x55504301

OP_WRITE = 0x02
OP_READ = 0x03
OP_RAW_WRITE = 0x06
OP_READ_MASKED = 0x13
OP_READ_HALVES = 0x23
OP_UNKNOWN = 0x10

# plan words shared with tb/crossbill_upc_tb.sv
PLAN_ENTRIES = 1
PLAN_CELLS = 2
PLAN_OPS = 3
PLAN_SEGMENTS = 4
PLAN_BRING_UP_STATE = 5
PLAN_WATCHDOG_US = 6
PLAN_SEGMENT_TABLE = 16
PLAN_PARAMETERS = 64
PLAN_WORDS = 256

# SPI frames as the bench sends them, in line entries
SPI_LEAD_NS = 100
SPI_BIT_NS = 100
SPI_GAP_NS = 200
LINE_NS = 12.86


def spi_entries(bits):
    """From chip select falling to the rising SCLK edge of the last of the given bits."""
    return (SPI_LEAD_NS + SPI_BIT_NS * (bits - 1)) / LINE_NS


WRITE_EFFECT_ENTRIES = spi_entries(88)
READ_EFFECT_ENTRIES = spi_entries(24)
WRITE_FRAME_ENTRIES = (SPI_LEAD_NS + 88 * SPI_BIT_NS + SPI_GAP_NS) / LINE_NS
READ_FRAME_ENTRIES = (SPI_LEAD_NS + 96 * SPI_BIT_NS + SPI_GAP_NS) / LINE_NS

# host writes take effect within this window around the end of their frame, in line entries
CHANGE_EARLY = 20
CHANGE_LATE = 80
CELL_SPREAD = 12
REGISTER_COUNTERS = ("cells_in", "cells_out", "misses", "multi", "ecc_corrected", "ecc_uncorrectable")


class Policer:
    """Polices stored cells one at a time with interval arithmetic on their arrival times."""

    def __init__(self, case):
        self.case = case
        self.timeline = case.timeline
        self.states = {}
        self.counters = {name: m.Range() for name in REGISTER_COUNTERS}
        self.unknown_ecc = False
        self.queue_high = {}
        self.snapshots = {}

    def state(self, connection):
        return self.states.get(connection, m.ConnectionState())

    def evaluate(self, cell):
        results = []
        for tables, contracts in self.case.alternatives(cell):
            connection, multi, corrected, uncorrectable = m.lookup(tables, cell.key)
            if connection is None:
                results.append(("miss", None, None, multi, corrected, uncorrectable))
                continue
            try:
                verdict, new = m.police(self.timeline, contracts[connection], self.state(connection), cell)
            except m.Ambiguous as error:
                raise m.Ambiguous(f"{self.case.name}: {error}") from None
            results.append((verdict, connection, new, multi, corrected, uncorrectable))
        verdicts = {result[0] for result in results}
        if "pass" in verdicts and "tag" in verdicts:
            raise m.Ambiguous(f"{self.case.name}: cell {cell.serial} may pass or be tagged")
        return results

    def trial(self, cell):
        """Verdicts a cell would get now, or Ambiguous."""
        if cell.queue is not None:
            cell.time_high = self.queue_high.get(cell.epoch, 0)
        return {result[0] for result in self.evaluate(cell)}

    def process(self, cell):
        certain = 1 if cell.stored == "yes" else 0
        self.counters["cells_in"] = self.counters["cells_in"].add(certain, 1)
        if cell.queue is not None:
            cell.time_high = self.queue_high.get(cell.epoch, 0)
        cell.verdict = None
        if cell.policed == "no":
            return
        certain = 1 if cell.policed == "yes" else 0
        results = self.evaluate(cell)
        connections = {result[1] for result in results if result[1] is not None}
        for connection in connections:
            own = [result[2] for result in results if result[1] == connection]
            if len(own) < len(results) or not certain:
                own.append(self.state(connection))
            self.states[connection] = m.merge_states(self.timeline, cell, own)
        for name, index in (("multi", 3), ("ecc_corrected", 4), ("ecc_uncorrectable", 5)):
            values = [result[index] for result in results]
            if None in values:
                self.unknown_ecc = self.unknown_ecc or name != "multi"
                self.counters[name] = self.counters[name].add(0, 1)
                continue
            self.counters[name] = self.counters[name].add(1 if all(values) and certain else 0,
                                                          1 if any(values) else 0)
        missed = [result[0] == "miss" for result in results]
        self.counters["misses"] = self.counters["misses"].add(1 if all(missed) and certain else 0,
                                                              1 if any(missed) else 0)
        passing = [result[0] in ("pass", "tag") for result in results]
        verdicts = {result[0] for result in results}
        always = all(passing) and certain == 1
        cell.verdict = "tag" if "tag" in verdicts else ("pass" if any(passing) else "discard")
        cell.connection = next(iter(connections)) if len(connections) == 1 else None
        cell.optional = not always or cell.delivered != "yes"
        if any(passing):
            cell.out_header = cell.header | (1 if cell.verdict == "tag" else 0)
            self.case.expected.append(cell)
            self.counters["cells_out"] = self.counters["cells_out"].add(
                1 if always and cell.delivered == "yes" else 0, 1)
        if cell.queue is not None:
            step = m.COPY_CYCLES if any(passing) else m.ENTRY_CYCLES
            self.queue_high[cell.epoch] = cell.time_high + step

    # events between cells

    def reset_tats(self):
        for state in self.states.values():
            state.peak = m.Tat()
            state.sustained = m.Tat()

    def reset_registers(self):
        self.counters = {name: m.Range() for name in REGISTER_COUNTERS}

    def clear_connection_counters(self):
        for state in self.states.values():
            state.passed = m.Range()
            state.nonconforming = m.Range()

    def snapshot(self, name):
        self.snapshots[name] = ({key: value.copy() for key, value in self.states.items()}, dict(self.counters))


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.seed = seed
        self.random = random.Random(seed)
        self.stream = m.Stream()
        self.timeline = m.Timeline()
        self.tables = {}
        self.contracts = {}
        self.keys = {}
        self.slots = {}
        self.ops = []
        self.plan = [0] * PLAN_WORDS
        self.plan[PLAN_BRING_UP_STATE] = 3
        self.plan[PLAN_WATCHDOG_US] = 3000
        self.expected = []
        self.reserved = set()
        self.changes = []
        self.change_cache = {}
        self.nonces = {}
        self.policer = Policer(self)
        self.events = []

    # tables and contracts

    def new_key(self):
        while True:
            key = self.random.getrandbits(28)
            slots = {(way, m.hash_index(way, key)) for way in range(4)}
            if key and not slots & self.reserved:
                self.reserved |= slots
                return key

    def place(self, key, connection, way, group=0, tables=None):
        tables = self.tables if tables is None else tables
        slot = (way, m.hash_index(way, key))
        data = m.entry_data(key, connection)
        tables[slot] = m.secded_encode(data)
        self.op(group, OP_WRITE, m.table_address(*slot), data)
        return slot

    def raw(self, key, connection, way, flips, group=0):
        slot = (way, m.hash_index(way, key))
        word = m.secded_encode(m.entry_data(key, connection))
        for position in flips:
            word ^= 1 << position
        self.tables[slot] = word
        self.op(group, OP_RAW_WRITE, m.table_address(*slot), word)
        return slot, word

    def clean_ways(self, key, group=0):
        for way in range(4):
            slot = (way, m.hash_index(way, key))
            if slot not in self.tables:
                self.tables[slot] = m.secded_encode(0)
                self.op(group, OP_WRITE, m.table_address(*slot), 0)

    def connection(self, connection, contract, way=None, key=None, group=0):
        key = self.new_key() if key is None else key
        way = self.random.randrange(4) if way is None else way
        self.slots[connection] = self.place(key, connection, way, group)
        self.clean_ways(key, group)
        self.contracts[connection] = contract
        self.keys[connection] = key
        self.load_connection(connection, group)
        return key

    def load_connection(self, connection, group):
        self.op(group, OP_WRITE, 0x2000 + connection, self.contracts[connection].word())
        self.op(group, OP_WRITE, 0x4000 + connection, 0)

    def op(self, group, kind, address, data=0, high=None, shift=0, width=64):
        high = data if high is None else high
        self.ops.append((group, kind, address, shift, width, data, high))

    def read(self, group, address, low, high=None, shift=0, width=64):
        self.op(group, OP_READ, address, low, high, shift, width)

    def read_masked(self, group, address, value, mask):
        self.op(group, OP_READ_MASKED, address, value & mask, mask)

    def group_effects(self, group, start_entry):
        """Entry at which each operation of a group takes effect when the group starts at an entry."""
        effects = []
        entry = start_entry
        for op in self.ops:
            if op[0] != group:
                continue
            if op[1] in (OP_WRITE, OP_RAW_WRITE):
                effects.append(entry + WRITE_EFFECT_ENTRIES)
                entry += WRITE_FRAME_ENTRIES
            else:
                effects.append(entry + READ_EFFECT_ENTRIES)
                entry += READ_FRAME_ENTRIES
        return effects, entry

    def group_length(self, group):
        return self.group_effects(group, 0)[1]

    # host changes at known times

    def change(self, entry, action):
        """A table or contract write that takes effect near a line entry."""
        self.changes.append((entry - CHANGE_EARLY, entry + CHANGE_LATE, action))
        self.changes.sort(key=lambda item: item[0])
        self.change_cache = {}

    def _state_after(self, count):
        if count not in self.change_cache:
            tables = dict(self.tables)
            contracts = dict(self.contracts)
            for low, high, action in self.changes[:count]:
                action(tables, contracts)
            self.change_cache[count] = (tables, contracts)
        return self.change_cache[count]

    def alternatives(self, cell):
        if cell.queue is not None:
            return [self._state_after(len(self.changes))]
        commit = self.stream.commit_entry(cell)
        done = len([c for c in self.changes if c[1] < commit - CELL_SPREAD])
        overlap = len([c for c in self.changes if c[0] <= commit + CELL_SPREAD and c[1] >= commit - CELL_SPREAD])
        return [self._state_after(done + k) for k in range(overlap + 1)]

    # cells

    def payload(self, serial):
        rng = random.Random(self.seed * 1000003 + serial * 7919 + self.nonces.get(serial, 0) * 104729)
        first = 0x5E000000 | serial
        return first.to_bytes(4, "big") + bytes(rng.getrandbits(8) for _ in range(44))

    def data_cell(self, connection=None, key=None, clp=0, pti=0, error_bits=(), interrupt=None):
        key = self.keys[connection] if key is None else key
        header = (key << 4) | ((pti & 7) << 1) | (clp & 1)
        serial = len(self.stream.cells)
        cell = m.Cell(header, self.payload(serial), key=key, error_bits=error_bits)
        return self.stream.add_cell(cell, interrupt)

    def idle(self, count=1, error_bits=()):
        for _ in range(count):
            self.stream.add_cell(m.Cell(m.IDLE_HEADER, m.IDLE_PAYLOAD, error_bits=error_bits, idle=True))

    def pad(self):
        """Idle cells until the stream is back on a word boundary."""
        while self.stream.byte_count() % 4:
            self.idle()

    def idle_loop(self):
        self.pad()
        self.stream.begin_segment(loop=True)
        self.idle(4)
        self.stream.end_segment()

    def segment(self):
        self.stream.begin_segment()
        return len(self.stream.segments) - 1

    def end_segment(self):
        self.pad()
        self.stream.end_segment()

    def marker(self):
        return self.stream.marker()

    def parameter(self, index, value):
        self.plan[PLAN_PARAMETERS + index] = value & 0xFFFFFFFF

    # timing and fates

    def flow(self, cells, epoch):
        for cell in cells:
            cell.epoch = epoch
            nominal = self.stream.commit_entry(cell) * m.CORE_PER_LINE
            cell.time_low = nominal
            cell.time_high = nominal
            cell.queue = None

    def queue(self, cells, epoch):
        for position, cell in enumerate(cells):
            cell.epoch = epoch
            cell.queue = position
            cell.time_low = m.ENTRY_CYCLES * position
            cell.time_high = cell.time_low

    def fate(self, cells, stored="yes", policed=None, delivered="yes"):
        for cell in cells:
            cell.stored = stored
            cell.policed = stored if policed is None else policed
            cell.delivered = delivered

    def data_cells(self, segment=None):
        cells = [cell for cell in self.stream.cells if not cell.idle]
        if segment is not None:
            cells = [cell for cell in cells if cell.segment == segment]
        return cells

    def fates_around(self, cells, entry, police_window=30, deliver_window=150, after="no"):
        """Fates of cells around a reset that takes hold at an entry."""
        for cell in cells:
            commit = self.stream.commit_entry(cell)
            if commit < entry - police_window:
                late = self.stream.last_entry(cell) >= entry - deliver_window
                self.fate([cell], "yes", "yes", "maybe" if late else "yes")
            elif commit <= entry + police_window:
                self.fate([cell], "maybe", "maybe", "maybe")
            else:
                self.fate([cell], after, after, "no")

    def check_delineation(self, result, cells):
        expected = {cell.offset: cell for cell in cells}
        for offset, (header, payload) in result.passed.items():
            cell = expected.get(offset)
            if cell is None:
                raise AssertionError(f"{self.name}: unexpected cell passed at byte {offset}")
            if header != cell.header or payload != cell.payload:
                raise AssertionError(f"{self.name}: cell {cell.serial} passed with wrong contents")
        missing = [cell.serial for cell in cells if cell.offset not in result.passed]
        if missing:
            raise AssertionError(f"{self.name}: cells {missing} not passed")

    def delineate_all(self, **arguments):
        """Delineation of the whole file from a SYNC start, as after bring-up on idle cells."""
        arguments.setdefault("state", "SYNC")
        arguments.setdefault("boundary", 0)
        return m.delineate(self.stream, 0, len(self.stream.entries), **arguments)

    # policing

    def event(self, serial, action):
        self.events.append((serial, action))

    def run(self):
        events = sorted(self.events, key=lambda item: item[0])
        cells = [cell for cell in self.stream.cells if not cell.idle and cell.stored != "no"]
        for cell in cells:
            while events and events[0][0] <= cell.serial:
                events.pop(0)[1](self.policer)
            self.policer.process(cell)
        while events:
            events.pop(0)[1](self.policer)

    def first_expected(self, cells):
        """Index in the expected list of the first of these cells that is expected."""
        serials = {cell.serial for cell in cells}
        for index, cell in enumerate(self.expected):
            if cell.serial in serials:
                return index
        return len(self.expected)

    # expected results

    def expect_connections(self, group, connections=None, states=None):
        states = self.policer.states if states is None else states
        connections = sorted(self.contracts) if connections is None else connections
        for connection in connections:
            state = states.get(connection, m.ConnectionState())
            self.read(group, 0x4000 + connection, state.passed.low, state.passed.high, 0, 32)
            self.read(group, 0x4000 + connection, state.nonconforming.low, state.nonconforming.high, 32, 32)

    def expect_counter(self, group, address, value_range):
        if isinstance(value_range, int):
            value_range = m.Range(value_range, value_range)
        self.read(group, address, value_range.low, value_range.high, 0, 32)

    def expect_registers(self, group, drops=0, hec_corrected=0, hec_discards=0, losses=0, counters=None):
        counters = self.policer.counters if counters is None else counters
        self.expect_counter(group, FIFO_DROPS, drops)
        self.expect_counter(group, HEC_CORRECTED, hec_corrected)
        self.expect_counter(group, HEC_DISCARDS, hec_discards)
        self.expect_counter(group, DELINEATION_LOSSES, losses)
        self.expect_counter(group, CELLS_IN, counters["cells_in"])
        self.expect_counter(group, LOOKUP_MISSES, counters["misses"])
        self.expect_counter(group, MULTI_HITS, counters["multi"])
        if self.policer.unknown_ecc:
            self.read(group, ECC_CORRECTED, 0, 0xFFFFFFFF, 0, 32)
            self.read(group, ECC_UNCORRECTABLE, 0, 0xFFFFFFFF, 0, 32)
        else:
            self.expect_counter(group, ECC_CORRECTED, counters["ecc_corrected"])
            self.expect_counter(group, ECC_UNCORRECTABLE, counters["ecc_uncorrectable"])
        self.expect_counter(group, CELLS_OUT, counters["cells_out"])

    def expect_status(self, group, value, mask=0x3F):
        self.read_masked(group, STATUS, value, mask)

    def expect_errors(self, group, value, mask=0xF3):
        self.read_masked(group, ERRORS, value, mask)

    def final_errors(self, drops=0, hec_discards=0, losses=0, refused=False):
        """ERRORS at the end of a run, every bit whose event is sure either way, then cleared."""
        counters = self.policer.counters
        value = 0
        mask = 0
        sources = [(0x02, counters["multi"]), (0x10, drops), (0x20, losses), (0x40, hec_discards),
                   (0x80, counters["misses"])]
        if not self.policer.unknown_ecc:
            sources += [(0x04, counters["ecc_uncorrectable"]), (0x08, counters["ecc_corrected"])]
        if refused is not None:
            sources.append((0x01, int(refused)))
        for bit, count in sources:
            count = m.Range(count, count) if isinstance(count, int) else count
            if count.low > 0:
                value |= bit
                mask |= bit
            elif count.high == 0:
                mask |= bit
        self.read_masked(1, ERRORS, value, mask)
        self.op(1, OP_WRITE, ERRORS, 0xFF)
        self.read_masked(1, ERRORS, 0x00, 0xFF)
        return value, mask

    # files

    def write(self):
        stream = self.stream
        self.plan[PLAN_ENTRIES] = len(stream.entries)
        self.plan[PLAN_CELLS] = len(self.expected)
        self.plan[PLAN_OPS] = len(self.ops)
        self.plan[PLAN_SEGMENTS] = len(stream.segments)
        assert PLAN_SEGMENT_TABLE + 3 * len(stream.segments) <= PLAN_PARAMETERS, f"{self.name}: too many segments"
        for index, (start, length, loop) in enumerate(stream.segments):
            base = PLAN_SEGMENT_TABLE + 3 * index
            self.plan[base:base + 3] = [start, length, int(loop)]
        header = f"// Generated by {SCRIPT}; do not edit.\n"
        lines = [f"{(flags << 32) | data:09x}" for flags, data in stream.entries]
        _write(f"{self.name}_line.hex", header, lines)
        lines = []
        for cell in self.expected:
            flags = (1 if cell.optional else 0) | (2 if cell.timed else 0)
            flags |= (cell.connection + 1 if cell.connection is not None else 0) << 16
            words = [flags, stream.last_entry(cell), cell.out_header]
            words += [int.from_bytes(cell.payload[i:i + 4], "big") for i in range(0, 48, 4)]
            lines.append("".join(f"{word:08x}" for word in words))
        _write(f"{self.name}_cells.hex", header, lines or ["0" * 120])
        lines = []
        for group, kind, address, shift, width, low, high in self.ops:
            lines.append(f"{group:02x}{kind:02x}{address:04x}{shift:02x}{width:02x}{low:016x}{high:016x}")
        _write(f"{self.name}_ops.hex", header, lines or ["0" * 44])
        _write(f"{self.name}_plan.hex", header, [f"{word:08x}" for word in self.plan])

def _write(name, header, lines):
    (CASES / name).write_text(header + "\n".join(lines) + "\n")


STEADY = m.Contract(peak_increment=10, peak_limit=1000, sustained_increment=8, sustained_limit=1000)
HUGE = 2047 << 15


def steady_connections(case, connections, group=0):
    for index, connection in enumerate(connections):
        case.connection(connection, STEADY, way=index % 4, group=group)


def round_robin(case, connections, count, clp=True):
    """Cells of the connections in shuffled rounds, never the same connection twice in a row."""
    order = []
    while len(order) < count:
        batch = connections[:]
        case.random.shuffle(batch)
        if order and batch[0] == order[-1]:
            batch.append(batch.pop(0))
        order += batch
    return [case.data_cell(connection, clp=case.random.randrange(2) if clp else 0, pti=case.random.randrange(4))
            for connection in order[:count]]


def resolved_cell(case, connection, clp=0, epoch=None, wanted=None, limit=40):
    """Adds a cell of a connection at line rate, with idle cells ahead of it until its verdict is sure."""
    for _ in range(limit):
        probe = m.Cell((case.keys[connection] << 4) | clp, bytes(48), key=case.keys[connection])
        probe.offset = case.stream.byte_count()
        probe.serial = len(case.stream.cells)
        probe.queue = None
        probe.epoch = epoch
        nominal = (case.stream.entry_of(probe.offset + m.CELL_BYTES - 1) + m.COMMIT_LINE_CLOCKS) * m.CORE_PER_LINE
        probe.time_low = probe.time_high = nominal
        try:
            verdicts = case.policer.trial(probe)
            if wanted is None or verdicts <= wanted:
                break
        except m.Ambiguous:
            pass
        case.idle()
    else:
        raise AssertionError(f"{case.name}: no sure verdict for a cell of connection {connection}")
    cell = case.data_cell(connection, clp=clp)
    case.flow([cell], epoch)
    case.fate([cell])
    case.policer.process(cell)
    return cell


# workload: all conforming at valid-high for the throughput figure, then cells on their own for the latency bound

def workload():
    case = Case("workload", 1)
    case.idle_loop()
    connections = [3, 77, 130, 255, 256, 511, 512, 640, 700, 901, 1000, 1023]
    modes = [
        m.Contract(100, 200, 150, 400),
        m.Contract(96, 100, 160, 600, clp0_only=True),
        m.Contract(120, 300, 140, 300, tag=True),
        m.Contract(0, 0, 130, 500, peak=False),
    ]
    for index, connection in enumerate(connections):
        case.connection(connection, modes[index % len(modes)], way=index % 4)
    case.segment()
    cells = round_robin(case, connections, 560)

    # Cells on their own, for the latency bound. Each ends 375 bytes after the one before,
    # and 375 shares no factor with the 212 bytes of four output cells, so the 212 of them
    # end at every byte position of the output cell grid.
    for index in range(212):
        case.idle(6)
        case.stream.gap(1)
        cell = case.data_cell(connections[index % len(connections)])
        cell.timed = True
        cells.append(cell)
    case.end_segment()
    case.idle_loop()
    case.flow(cells, case.timeline.new_epoch())
    case.fate(cells)
    case.check_delineation(case.delineate_all(), cells)
    case.run()
    assert all(cell.verdict == "pass" for cell in cells)
    assert all(case.stream.last_entry(cell) - case.stream.last_entry(before) >= 80
               for before, cell in zip(cells, cells[1:]) if cell.timed)
    case.expect_connections(1)
    case.expect_registers(1)
    case.expect_status(1, 0x0F)
    assert case.final_errors() == (0x00, 0xFF)
    case.parameter(0, 40)
    case.parameter(1, 520)
    return case


# burst: 16 cells queued during the initialization pass after a datapath reset

def burst():
    case = Case("burst", 2)
    case.idle_loop()
    a, b, c, d, e = 17, 18, 19, 20, 21
    case.connection(a, m.Contract(600, 200, 0, 64), way=0)
    case.connection(b, m.Contract(0, 0, 200, 260, peak=False), way=1)
    case.connection(c, m.Contract(20, 200, 120, 40, tag=True), way=2)
    case.connection(d, m.Contract(0, 0, 150, 50, clp0_only=True, peak=False), way=3)
    case.connection(e, m.Contract(10, 100, 10, 100, enable=False), way=0)
    plan = [(a, 0, "pass"), (a, 0, "discard"), (a, 0, "discard"),
            (b, 0, "pass"), (b, 0, "pass"), (b, 0, "discard"), (b, 0, "discard"),
            (c, 0, "pass"), (c, 0, "tag"), (c, 1, "discard"),
            (d, 0, "pass"), (d, 1, "pass"), (d, 0, "discard"), (d, 1, "pass"),
            (e, 0, "discard"), (a, 0, "discard"),
            (b, 0, None), (c, 0, None)]
    case.segment()
    case.idle(8)
    cells = [case.data_cell(connection, clp=clp) for connection, clp, _ in plan]
    case.end_segment()
    case.idle_loop()
    case.check_delineation(case.delineate_all(), cells)
    stored = cells[:16]
    case.queue(stored, case.timeline.new_epoch())
    case.fate(stored)
    case.fate(cells[16:], "no")
    case.run()
    for cell, (_, _, verdict) in zip(stored, plan):
        assert cell.verdict == verdict, (cell.serial, cell.verdict, verdict)
    case.expect_status(2, 0x03, 0x2F)
    case.read(2, 0x1000 + m.hash_index(0, case.keys[a]), 0)
    case.expect_errors(2, 0x01, 0x01)
    case.op(2, OP_WRITE, ERRORS, 0x01)
    case.expect_errors(2, 0x00, 0x01)
    case.expect_connections(1)
    case.expect_registers(1, drops=2)
    case.expect_status(1, 0x0F)
    assert case.final_errors(drops=2) == (0x10, 0xFF)
    return case


# policing: peak and sustained non-conformance, tag and discard, CLP=0-only, disabled, unknown key

def policing():
    case = Case("policing", 3)
    case.idle_loop()
    peak, discard, tag, clp0, mixed, disabled, steady = 100, 101, 102, 103, 104, 105, 106
    case.connection(peak, m.Contract(240, 80, 0, 64), way=0)
    case.connection(discard, m.Contract(0, 0, 240, 400, peak=False), way=1)
    case.connection(tag, m.Contract(0, 0, 240, 400, tag=True, peak=False), way=2)
    case.connection(clp0, m.Contract(0, 0, 240, 400, clp0_only=True, peak=False), way=3)
    case.connection(mixed, m.Contract(100, 120, 600, 400, clp0_only=True, tag=True), way=0)
    case.connection(disabled, m.Contract(10, 100, 10, 100, enable=False), way=1)
    case.connection(steady, STEADY, way=2)
    unknown = case.new_key()
    case.clean_ways(unknown)
    patterns = {peak: (0, 0, 0, 0, 0), discard: (0, 0, 0, 1, 0), tag: (0, 0, 0, 1, 0),
                clp0: (1, 0, 0, 0, 1), mixed: (0, 1, 0, 0, 0)}
    epoch = case.timeline.new_epoch()
    case.segment()
    cells = []
    for round_index in range(8):
        for connection in (peak, discard, tag, clp0, mixed):
            for index in range(5):
                clp = patterns[connection][(index + round_index) % 5]
                cells.append(resolved_cell(case, connection, clp, epoch))
                if index == 2:
                    cells.append(resolved_cell(case, steady, 0, epoch))
        cells.append(resolved_cell(case, disabled, 0, epoch))
        miss = case.data_cell(key=unknown)
        case.flow([miss], epoch)
        case.fate([miss])
        case.policer.process(miss)
        cells.append(miss)
    case.end_segment()
    case.idle_loop()
    case.check_delineation(case.delineate_all(), cells)
    verdicts = {}
    for cell in cells:
        verdicts.setdefault(cell.verdict, 0)
        verdicts[cell.verdict] += 1
    assert verdicts.get("tag", 0) >= 8 and verdicts.get("discard", 0) >= 30, verdicts
    case.expect_connections(1)
    case.expect_registers(1)
    case.expect_status(1, 0x0F)
    assert case.final_errors() == (0x80, 0xFF)
    case.verdicts = verdicts
    return case


# host: every memory read and written under full traffic, an entry move, counters read while stepping

def host():
    case = Case("host", 4)
    case.idle_loop()
    busy = [10, 11, 12, 13, 14, 15, 16, 17, 18, 19]
    watched, moved, toggled, timed = busy[:4]
    steady_connections(case, [connection for connection in busy if connection != timed])
    case.connection(timed, m.Contract(150, 1000, 8, 1000), way=3)
    spare = 900
    spare_contract = m.Contract(300, 500, 700, 900, clp0_only=True)
    actions = []

    # host operations at each marker in order
    g = 2
    for connection in busy[:3]:
        slot = case.slots[connection]
        case.read(g, m.table_address(*slot), case.tables[slot])
    case.read(g, 0x2000 + watched, case.contracts[watched].word())
    case.read(g, ID, ID_VALUE)
    actions.append((1, 0, case.group_length(g)))
    g += 1
    case.op(g, OP_WRITE, 0x2000 + spare, spare_contract.word())
    case.read(g, 0x2000 + spare, spare_contract.word())
    case.op(g, OP_WRITE, 0x3000 + spare, 0x00200000_00100000)
    case.read(g, 0x3000 + spare, 0x00200000_00100000)
    case.op(g, OP_WRITE, 0x4000 + spare, 0x12345678_9ABCDEF0)
    case.read(g, 0x4000 + spare, 0x12345678_9ABCDEF0)
    actions.append((1, 0, case.group_length(g)))
    g += 1
    actions.append((2, (watched << 16) | (0x4000 + watched), 4 * READ_FRAME_ENTRIES))
    g += 1
    actions.append((2, (0xFFFF << 16) | CELLS_IN, 4 * READ_FRAME_ENTRIES))
    g += 1
    key = case.keys[moved]
    old_slot = case.slots[moved]
    new_slot = ((old_slot[0] + 2) % 4, m.hash_index((old_slot[0] + 2) % 4, key))
    move_group = g
    case.op(g, OP_WRITE, m.table_address(*new_slot), m.entry_data(key, moved))
    case.op(g, OP_WRITE, m.table_address(*old_slot), 0)
    case.read(g, m.table_address(*new_slot), m.secded_encode(m.entry_data(key, moved)))
    case.read(g, m.table_address(*old_slot), 0)
    actions.append((1, 0, case.group_length(g)))
    g += 1
    actions.append((3, (150 << 16) | timed, 2 * READ_FRAME_ENTRIES))
    g += 1
    disable_group = g
    disabled = m.Contract(10, 1000, 8, 1000, enable=False)
    case.op(g, OP_WRITE, 0x2000 + toggled, disabled.word())
    case.read(g, 0x2000 + toggled, disabled.word())
    actions.append((1, 0, case.group_length(g)))
    g += 1
    enable_group = g
    case.op(g, OP_WRITE, 0x2000 + toggled, STEADY.word())
    case.read(g, 0x3000 + spare, 0x00200000_00100000)
    actions.append((1, 0, case.group_length(g)))

    # traffic with the markers placed so that every action ends before the next marker
    epoch = case.timeline.new_epoch()
    case.segment()
    cells = round_robin(case, busy, 40, clp=False)
    for index, (kind, argument, length) in enumerate(actions):
        marker_entry = len(case.stream.entries)
        case.marker()
        case.parameter(8 + index, kind)
        case.parameter(40 + index, argument)
        start = len(case.stream.entries)
        while len(case.stream.entries) < start + length + 150:
            cells += round_robin(case, busy, 10, clp=False)
        if 2 + index == move_group:
            effects, _ = case.group_effects(move_group, marker_entry)

            def write_new(tables, contracts, slot=new_slot, word=m.secded_encode(m.entry_data(key, moved))):
                tables[slot] = word

            def clear_old(tables, contracts, slot=old_slot):
                tables[slot] = m.secded_encode(0)
            case.change(effects[0], write_new)
            case.change(effects[1], clear_old)
        if 2 + index in (disable_group, enable_group):
            effects, _ = case.group_effects(2 + index, marker_entry)
            contract = disabled if 2 + index == disable_group else STEADY

            def set_contract(tables, contracts, contract=contract):
                contracts[toggled] = contract
            case.change(effects[0], set_contract)
    cells += round_robin(case, busy, 20, clp=False)
    case.parameter(2, len(actions))
    case.end_segment()
    case.idle_loop()
    case.flow(cells, epoch)
    case.fate(cells)
    case.check_delineation(case.delineate_all(), cells)
    case.run()
    case.expect_connections(1)
    case.expect_registers(1)
    case.expect_status(1, 0x0F)
    assert case.final_errors() == (0x00, 0xFF)
    unbuilt_way_accesses(case, 1, busy[0])
    return case


def unbuilt_way_accesses(case, group, connection):
    """Reads and writes of ways 4 to 7, which the default build of four ways leaves out, with the datapath ready
    and then held.

    The first address is that of the connection's own entry four ways up, so a decoder that drops the high way
    bit would read or overwrite that entry.
    """
    way, index = case.slots[connection]
    shadow = m.table_address(way + 4, index)
    entry = case.tables[(way, index)]
    foreign = m.entry_data(case.new_key(), connection)
    case.read(group, shadow, 0)
    case.op(group, OP_WRITE, shadow, foreign)
    case.op(group, OP_RAW_WRITE, shadow, ~entry & ((1 << 64) - 1))
    case.read(group, m.table_address(way, index), entry)
    case.read(group, 0x1FFF, 0)
    case.expect_errors(group, 0x00, 0x01)

    # datapath held: a built way is refused, an unbuilt one is not
    case.op(group, OP_WRITE, CONTROL, 0x2)
    case.expect_status(group, 0x00, 0x08)
    case.op(group, OP_WRITE, ERRORS, 0xFF)
    for address in (0x1FFF, 0x1800, shadow):
        case.read(group, address, 0)
        case.op(group, OP_WRITE, address, foreign)
    case.expect_errors(group, 0x00, 0xFF)
    case.read(group, m.table_address(way, index), 0)
    case.expect_errors(group, 0x01, 0x01)
    case.op(group, OP_WRITE, ERRORS, 0x01)
    case.op(group, OP_WRITE, CONTROL, 0x0)


# reset_core: rst_n_i in mid-traffic, then the initialization pass with cells queued

def reset_core():
    case = Case("reset_core", 5)
    case.idle_loop()
    z = 300
    steady = [301, 302, 303, 304, 305]
    case.connection(z, m.Contract(HUGE, 0, 0, 64), way=1)
    steady_connections(case, steady)
    epoch = case.timeline.new_epoch()
    queue_epoch = case.timeline.new_epoch()
    later_epoch = case.timeline.new_epoch()
    case.segment()
    first = round_robin(case, steady, 5)
    first.append(case.data_cell(z))
    first += round_robin(case, steady, 6)
    first.append(case.data_cell(z))
    first += round_robin(case, steady, 28)
    marker_entry = len(case.stream.entries)
    case.marker()
    through = round_robin(case, steady, 8)
    case.idle(14)
    queued = round_robin(case, steady, 3)
    queued.append(case.data_cell(z))
    queued += round_robin(case, steady, 5)
    queued.append(case.data_cell(z))
    queued += round_robin(case, steady, 10)
    case.end_segment()
    case.idle_loop()
    third = case.segment()
    later = round_robin(case, steady, 6)
    later.append(case.data_cell(z))
    later += round_robin(case, steady, 13)
    case.end_segment()
    case.idle_loop()

    # the part leaves reset some entries after the marker
    release = marker_entry + 300 / LINE_NS
    results = []
    for start in range(int(release) - 2, int(release) + 8):
        for previous in (0, case.stream.entries[start - 1][1]):
            results.append(m.delineate(case.stream, start, len(case.stream.entries), "HUNT",
                                       previous_word=previous))
    for result in results:
        for cell in through:
            assert cell.offset not in result.passed, "a cell through the reset may pass"
        case.check_delineation(result, queued + later)
    case.flow(first, epoch)
    case.fates_around(first, marker_entry, police_window=25, deliver_window=120)
    case.fate(through, "no")
    case.queue(queued[:16], queue_epoch)
    case.fate(queued[:16])
    case.fate(queued[16:], "no")
    case.flow(later, later_epoch)
    case.fate(later)
    case.event(queued[0].serial, lambda policer: (policer.reset_tats(), policer.reset_registers()))
    case.run()
    assert first[5].verdict == "pass" and first[12].verdict == "discard"
    assert queued[3].verdict == "pass" and queued[9].verdict == "discard"
    assert later[6].verdict == "discard"
    case.parameter(0, case.first_expected(queued))
    case.parameter(1, case.first_expected(later))
    case.expect_status(2, 0x17)
    case.read(2, 0x2000 + z, 0)
    case.expect_errors(2, 0x01, 0x01)
    case.op(2, OP_WRITE, ERRORS, 0x01)
    case.expect_errors(2, 0x00, 0x01)
    case.read(2, CONTROL, 0)
    case.expect_connections(1)
    case.expect_registers(1, drops=4)
    case.expect_status(1, 0x0F)
    assert case.final_errors(drops=4) == (0x10, 0xFF)
    reset_sweep(case, steady[0], 36, 3)
    return case


def reset_sweep(case, connection, trials, group):
    """A looping segment of a burst of back-to-back cells and a long idle stretch, for rst_n_i pulses at given
    points of the core cycle near the end of each burst. The idle stretch outlasts the initialization pass, so
    no cell waits through it. Tables and contracts are read back after the last pulse.
    """
    segment = len(case.stream.segments)
    case.stream.begin_segment(loop=True)
    cells = [case.data_cell(connection) for _ in range(7)]
    case.marker()
    cells.append(case.data_cell(connection))
    case.idle(600)
    case.end_segment()
    case.fate(cells, "no")
    case.plan[PLAN_WATCHDOG_US] += 120 * trials
    case.parameter(2, trials)
    case.parameter(3, segment)
    for slot, word in sorted(case.tables.items()):
        case.read(group, m.table_address(*slot), word)
    for number, contract in sorted(case.contracts.items()):
        case.read(group, 0x2000 + number, contract.word())
    case.expect_status(group, 0x0F)

# reset_line: LINE_RESET in mid-traffic, with the line clock running and then stopped

def reset_line():
    case = Case("reset_line", 6)
    case.idle_loop()
    steady = [310, 311, 312, 313, 314, 315]
    steady_connections(case, steady)
    first_epoch = case.timeline.new_epoch()
    case.segment()
    before = round_robin(case, steady, 30)
    first_marker = len(case.stream.entries)
    case.marker()
    before += round_robin(case, steady, 60)
    case.idle(8)
    case.end_segment()
    case.idle_loop()
    second_epoch = case.timeline.new_epoch()
    case.segment()
    case.idle(14)
    middle = round_robin(case, steady, 30)
    second_marker = len(case.stream.entries)
    case.marker()
    middle += round_robin(case, steady, 60)
    while len(case.stream.entries) < second_marker + 900:
        case.idle()
    case.pad()
    stop_start = len(case.stream.entries)
    case.marker()
    case.stream.stop(1800)
    stop_end = len(case.stream.entries)
    case.idle(14)
    after = round_robin(case, steady, 24)
    case.end_segment()
    case.idle_loop()

    # reset takes hold when the CONTROL write completes
    first_hold = first_marker + WRITE_EFFECT_ENTRIES
    second_hold = second_marker + WRITE_EFFECT_ENTRIES
    results = []
    for start in range(stop_end, stop_end + 6):
        results.append(m.delineate(case.stream, start, len(case.stream.entries), "HUNT",
                                   previous_word=case.stream.entries[start - 1][1]))
        results.append(m.delineate(case.stream, start, len(case.stream.entries), "HUNT"))
    for result in results:
        case.check_delineation(result, after)
    early = m.delineate(case.stream, 0, int(first_hold) - 40, "SYNC", boundary=0)
    case.check_delineation(early, [cell for cell in before if case.stream.last_entry(cell) < first_hold - 40])
    case.flow(before, first_epoch)
    case.fates_around(before, first_hold)
    case.flow(middle, second_epoch)
    case.fates_around(middle, second_hold)
    case.flow(after, second_epoch)
    case.fate(after)
    case.run()
    case.parameter(0, case.first_expected(middle))
    case.parameter(1, case.first_expected(after))
    case.parameter(2, case.first_expected(middle))
    case.expect_status(2, 0x00)
    case.read(2, 0x2000 + steady[0], 0)
    case.expect_errors(2, 0x01, 0x01)
    case.op(2, OP_WRITE, ERRORS, 0x01)
    case.expect_status(3, 0x00, 0x0C)
    assert case.group_length(3) + WRITE_FRAME_ENTRIES < stop_end - stop_start - 150
    case.expect_connections(1)
    maybe = len([cell for cell in before + middle if cell.stored == "maybe"])
    case.expect_registers(1, drops=m.Range(0, maybe))
    case.expect_status(1, 0x0F)
    assert case.final_errors(drops=m.Range(0, maybe)) == (0x00, 0xEF)
    return case


# reset_datapath: a short and a long DATAPATH_RESET in mid-traffic

def reset_datapath():
    case = Case("reset_datapath", 7)
    case.idle_loop()
    z = 320
    steady = [321, 322, 323, 324, 325]
    case.connection(z, m.Contract(HUGE, 0, 0, 64), way=2)
    steady_connections(case, steady)
    first_epoch = case.timeline.new_epoch()
    queue_epoch = case.timeline.new_epoch()
    case.segment()
    first = round_robin(case, steady, 10)
    first.append(case.data_cell(z))
    first += round_robin(case, steady, 9)
    first.append(case.data_cell(z))
    first += round_robin(case, steady, 30)
    first_marker = len(case.stream.entries)
    case.marker()
    first += round_robin(case, steady, 60)
    hold = first_marker + WRITE_EFFECT_ENTRIES
    release = first_marker + WRITE_FRAME_ENTRIES + 400 / LINE_NS + WRITE_EFFECT_ENTRIES
    while len(case.stream.entries) < release + 160:
        case.idle()
    queued = round_robin(case, steady, 2)
    queued.append(case.data_cell(z))
    queued += round_robin(case, steady, 3)
    queued.append(case.data_cell(z))
    queued += round_robin(case, steady, 13)
    case.end_segment()
    case.idle_loop()
    second_epoch = case.timeline.new_epoch()
    third_epoch = case.timeline.new_epoch()
    case.segment()
    second = round_robin(case, steady, 10)
    second.append(case.data_cell(z))
    second += round_robin(case, steady, 4)
    second_marker = len(case.stream.entries)
    case.marker()
    second += round_robin(case, steady, 60)
    case.idle(8)
    case.end_segment()
    case.idle_loop()
    case.segment()
    third = round_robin(case, steady, 4)
    third.append(case.data_cell(z))
    third += round_robin(case, steady, 4)
    third.append(case.data_cell(z))
    third += round_robin(case, steady, 10)

    # a reset set and released while the line clock is stopped, with both FIFO pointers moved on
    fourth = round_robin(case, steady, 20)
    case.idle(12)
    case.pad()
    stop_start = len(case.stream.entries)
    case.marker()
    case.stream.stop(3300)
    case.idle(14)
    fifth = round_robin(case, steady, 1)
    fifth.append(case.data_cell(z))
    fifth += round_robin(case, steady, 3)
    fifth.append(case.data_cell(z))
    fifth += round_robin(case, steady, 6)
    case.end_segment()
    case.idle_loop()

    case.check_delineation(case.delineate_all(), first + queued + second + third + fourth + fifth)
    case.flow(first, first_epoch)
    case.fates_around(first, hold, after="no")
    case.queue(queued[:16], queue_epoch)
    case.fate(queued[:16])
    case.fate(queued[16:], "no")
    case.flow(second, second_epoch)
    case.fates_around(second, second_marker + WRITE_EFFECT_ENTRIES, after="no")
    case.queue(third[:1], third_epoch)
    case.flow(third[1:] + fourth, third[0].epoch)
    for cell in third[1:] + fourth:
        cell.time_low -= case.stream.commit_entry(third[0]) * m.CORE_PER_LINE
        cell.time_high = cell.time_low
    case.fate(third + fourth)
    case.queue(fifth, case.timeline.new_epoch())
    case.fate(fifth)
    case.event(queued[0].serial, lambda policer: policer.reset_tats())
    case.event(third[0].serial, lambda policer: policer.reset_tats())
    case.event(fifth[0].serial, lambda policer: policer.reset_tats())
    case.run()
    assert first[10].verdict == "pass" and first[20].verdict == "discard"
    assert queued[2].verdict == "pass" and queued[6].verdict == "discard"
    assert second[10].verdict == "discard"
    assert third[4].verdict == "pass" and third[9].verdict == "discard"
    assert fifth[1].verdict == "pass" and fifth[5].verdict == "discard"
    stopped = 2 * WRITE_FRAME_ENTRIES + 400 / LINE_NS + case.group_length(5)
    assert stopped < 3300 - 150, stopped
    drops_low = len([cell for cell in first + second if cell.stored == "no"]) + 3
    drops_high = drops_low + len([cell for cell in first + second if cell.stored == "maybe"])
    case.parameter(0, case.first_expected(queued))
    case.parameter(1, case.first_expected(third))
    case.parameter(2, case.first_expected(second))
    case.parameter(3, 30)
    tat_connections = [0, 1, 513, 1023, steady[0], z]
    case.parameter(4, len(tat_connections))
    for index, connection in enumerate(tat_connections):
        case.parameter(5 + index, connection)
    case.parameter(20, case.first_expected(third))
    case.parameter(21, case.first_expected(fifth))
    slot = case.slots[steady[1]]
    case.read(2, m.table_address(*slot), 0)
    case.expect_errors(2, 0x01, 0x01)
    case.op(2, OP_WRITE, ERRORS, 0x01)
    case.expect_errors(2, 0x00, 0x01)
    case.expect_status(3, 0x03, 0x2F)
    case.read(3, m.table_address(*slot), 0)
    case.op(3, OP_WRITE, m.table_address(*slot), 0)
    case.expect_errors(3, 0x01, 0x01)
    case.op(3, OP_WRITE, ERRORS, 0x01)

    # An unknown opcode is ignored. The tail of a READ of ERRORS and this frame's first two bytes
    # spell a READ of table address 0x1000, which a decoder that starts a read before the last
    # address bit would refuse here.
    case.expect_errors(3, 0x00, 0x01)
    case.op(3, OP_UNKNOWN, 0x0000, 0)
    case.expect_errors(3, 0x00, 0x01)
    case.read(4, m.table_address(*slot), case.tables[slot])
    case.expect_errors(4, 0x00, 0x01)
    case.expect_status(5, 0x00, 0x0C)
    case.read(5, m.table_address(*slot), 0)
    case.op(5, OP_WRITE, ERRORS, 0x01)
    case.expect_connections(1)
    case.expect_registers(1, drops=m.Range(drops_low, drops_high + 1))
    case.expect_status(1, 0x0F)
    assert case.final_errors(drops=m.Range(drops_low, drops_high + 1)) == (0x10, 0xFF)
    return case


# delineation: HUNT, PRESYNC and SYNC, header errors, loss of delineation, lookup and SEC-DED cases

STATE_CODES = {"HUNT": 0, "PRESYNC": 1, "SYNC": 3}


def noise_words(case, count):
    """Words with no correct HEC at any byte alignment, also across the loop's wrap."""
    def clean(previous, word):
        window = previous.to_bytes(4, "big") + word.to_bytes(4, "big")
        return not any(m.hec_valid(window[align:align + 5]) for align in range(4))

    words = []
    previous = 0
    while len(words) < count:
        word = case.random.getrandbits(32)
        if clean(previous, word) and (len(words) < count - 1 or clean(word, words[0])):
            words.append(word)
            previous = word
    return words


def delineation_build(nonces):
    case = Case("delineation", 8)
    case.nonces = nonces
    case.plan[PLAN_BRING_UP_STATE] = 0
    case.stream.begin_segment(loop=True)
    for word in noise_words(case, 64):
        case.stream.add_raw(word.to_bytes(4, "big"))
    case.stream.end_segment()

    first, second = 400, 401
    double, multi_low, multi_high, corrected, uncorrectable, parity = 402, 403, 404, 405, 406, 407
    case.connection(first, STEADY, way=0)
    case.connection(second, STEADY, way=1)
    keys = {name: case.new_key() for name in ("double", "multi", "corrected", "parity", "uncorrectable", "lost", "unknown")}
    way_keys = []
    for way in range(4):
        keys[f"fixed{way}"] = case.new_key()
        keys[f"broken{way}"] = case.new_key()
        way_keys += [f"fixed{way}", f"broken{way}"]
    case.place(keys["double"], double, 0)
    case.place(keys["double"], double, 2)
    case.place(keys["multi"], multi_low, 1)
    case.place(keys["multi"], multi_high, 3)
    raw_slots = [case.raw(keys["corrected"], corrected, 0, (17,)),
                 case.raw(keys["parity"], parity, 2, (0,)),
                 case.raw(keys["uncorrectable"], uncorrectable, 1, (5, 40)),
                 case.raw(keys["lost"], 408, 0, (3, 9))]
    case.place(keys["uncorrectable"], uncorrectable, 3)
    # one flipped data bit is corrected and hits, two flipped check bits leave the data whole but miss
    single_flips = [(12,), (29,), (45,), (63,)]
    double_flips = [(1, 2), (0, 4), (8, 32), (0, 16)]
    way_connections = []
    for way in range(4):
        raw_slots.append(case.raw(keys[f"fixed{way}"], 409 + 2 * way, way, single_flips[way]))
        raw_slots.append(case.raw(keys[f"broken{way}"], 410 + 2 * way, way, double_flips[way]))
        way_connections += [409 + 2 * way, 410 + 2 * way]
    for connection in [double, multi_low, multi_high, corrected, uncorrectable, parity] + way_connections:
        case.contracts[connection] = STEADY
        case.load_connection(connection, 0)
    for key in list(keys.values()) + [case.keys[first], case.keys[second]]:
        case.clean_ways(key)

    def data(connection=None, key=None, error_bits=()):
        return case.data_cell(connection, key=key, error_bits=error_bits)

    def pause():
        probe = len(case.stream.entries)
        case.marker()
        case.stream.gap(850)
        return probe

    case.segment()
    case.stream.add_raw(case.random.getrandbits(16).to_bytes(2, "big"))
    hunted = [data(first), data(second), data(first), data(second, error_bits=(3, 20)), data(first), data(second)]
    probes = [pause()]
    hunted += [data(first), data(second), data(first), data(second), data(first)]
    passed = [data(second)]
    probes.append(pause())
    case.idle()
    passed.append(data(first))
    fixed = data(second, error_bits=(9,))
    passed.append(fixed)
    dropped = [data(first, error_bits=(30,))]
    passed.append(data(second))
    dropped.append(data(first, error_bits=(1, 2)))
    passed.append(data(second))
    passed.append(data(first, error_bits=(36,)))
    passed.append(data(second))
    case.idle(error_bits=(39,))
    passed.append(data(first))
    for name in ["double", "double", "multi", "multi", "corrected", "parity", "corrected", "uncorrectable",
                 "uncorrectable", "lost", "unknown"] + way_keys:
        passed.append(data(key=keys[name]))
        passed.append(data(second if len(passed) % 2 else first))
    errors = [(0, 8), (11, 12), (4, 33), (15, 38), (21, 22), (6, 7), (25, 31)]
    for index, bits in enumerate(errors):
        dropped.append(data(first if index % 2 else second, error_bits=bits))
    probes.append(pause())
    hunted_again = [data(second if index % 2 else first) for index in range(7)]

    # six errored headers straight after the move to SYNC keep SYNC
    passed.append(data(first, error_bits=(17,)))
    dropped.append(data(second, error_bits=(5,)))
    dropped.append(data(first, error_bits=(2, 27)))
    dropped.append(data(second, error_bits=(34,)))
    dropped.append(data(first, error_bits=(10, 11)))
    dropped.append(data(second, error_bits=(0, 39)))
    probes.append(pause())
    passed += [data(second if index % 2 else first) for index in range(10)]

    # Three more losses, each followed by a hunt on a header at another byte alignment of the
    # line word. Cells with errored headers after a loss go by unseen in HUNT and set the
    # alignment; the seventh cell from the hunted one passes in SYNC.
    for alignment in (3, 0, 1):
        for index, bits in enumerate(errors):
            dropped.append(data(first if index % 2 else second, error_bits=bits))
        while case.stream.byte_count() % 4 != alignment:
            data(second, error_bits=(6, 13))
        hunted_again += [data(second if index % 2 else first) for index in range(7)]
        probes.append(pause())
        passed += [data(first), data(second)]
    case.end_segment()
    case.idle_loop()

    case.result = m.delineate(case.stream, 0, len(case.stream.entries), "HUNT", probes=probes)
    case.keys_used = keys
    case.raw_slots = raw_slots
    case.cells_passed = passed
    case.probe_states = [case.result.state_at[probe] for probe in probes]
    case.connections_used = [first, second, double, multi_low, multi_high, corrected, uncorrectable, parity] + way_connections
    return case


def hunt_conflict(case):
    """Serial of a data cell whose payload gives a correct HEC where the delineator hunts, if any."""
    stream = case.stream
    headers = {cell.offset for cell in stream.cells}
    valid = [entry for entry, (flags, _) in enumerate(stream.entries) if flags & m.FLAG_VALID]
    position = {entry: index for index, entry in enumerate(valid)}
    checked = set()
    for entry in case.result.hunt_words:
        index = position[entry]
        checked.update(valid[max(0, index - 2):index + 1])
    for entry in sorted(checked):
        index = position[entry]
        previous = stream.entries[valid[index - 1]][1] if index else 0
        window = previous.to_bytes(4, "big") + stream.entries[entry][1].to_bytes(4, "big")
        base = m.word_offset(stream, entry) - 4
        for align in range(4):
            if m.hec_valid(window[align:align + 5]) and base + align not in headers:
                owner = max((cell for cell in stream.cells if cell.offset <= base + align),
                            key=lambda cell: cell.offset, default=None)
                while owner is not None and owner.idle:
                    owner = stream.cells[owner.serial - 1]
                if owner is None:
                    raise AssertionError("delineation: noise gives a correct HEC")
                return owner.serial
    return None


def delineation():
    nonces = {}
    for _ in range(100):
        case = delineation_build(nonces)
        serial = hunt_conflict(case)
        if serial is None:
            break
        nonces[serial] = nonces.get(serial, 0) + 1
    else:
        raise AssertionError("delineation: no stream free of false headers where the delineator hunts")
    result = case.result
    case.check_delineation(result, case.cells_passed)
    assert (result.corrected, result.discarded, result.losses) == (4, 35, 4), (result.corrected, result.discarded)
    assert case.probe_states == ["PRESYNC", "SYNC", "HUNT", "SYNC", "SYNC", "SYNC", "SYNC"], case.probe_states
    alignments = [start % 4 for start in result.hunt_starts]
    assert alignments == [2, 2, 2, 3, 0, 1], alignments
    cells = case.cells_passed
    case.flow(cells, case.timeline.new_epoch())
    case.fate(cells)
    case.run()
    for index, state in enumerate(case.probe_states):
        case.read_masked(2 + index, STATUS, STATE_CODES[state], 0x03)
    case.parameter(2, len(case.probe_states))
    counters = case.policer.counters
    assert (counters["misses"].low, counters["multi"].low) == (6, 2)
    assert (counters["ecc_corrected"].low, counters["ecc_uncorrectable"].low) == (7, 7)
    for way in range(4):
        verdicts = [cell.verdict for cell in cells if cell.key in (case.keys_used[f"fixed{way}"], case.keys_used[f"broken{way}"])]
        assert verdicts == ["pass", "discard"], (way, verdicts)
    case.expect_connections(1, case.connections_used)
    case.expect_registers(1, hec_corrected=4, hec_discards=35, losses=4)
    case.expect_status(1, 0x0F)
    for slot, word in case.raw_slots:
        case.read(1, m.table_address(*slot), word)
    assert case.final_errors(hec_discards=35, losses=4) == (0xEE, 0xFF)
    return case


# bist: a BIST run through the TAP in mid-traffic, then the tables reloaded

def bist():
    case = Case("bist", 9)
    case.idle_loop()
    steady = [330, 331, 332, 333, 334, 335]
    steady_connections(case, steady)
    for connection in steady:
        for way in range(4):
            slot = (way, m.hash_index(way, case.keys[connection]))
            data = m.entry_data(case.keys[connection], connection) if slot == case.slots[connection] else 0
            case.op(2, OP_WRITE, m.table_address(*slot), data)
        case.load_connection(connection, 2)
    first_epoch = case.timeline.new_epoch()
    second_epoch = case.timeline.new_epoch()
    case.segment()
    before = round_robin(case, steady, 30)
    marker_entry = len(case.stream.entries)
    case.marker()
    before += round_robin(case, steady, 30)
    case.idle(8)
    case.end_segment()
    case.idle_loop()
    case.segment()
    after = round_robin(case, steady, 40)
    case.end_segment()
    case.idle_loop()
    case.check_delineation(case.delineate_all(), before + after)

    # BIST holds the datapath from the Update-IR edge, nine TCK periods after the marker
    hold = marker_entry + 850 / LINE_NS + 3
    case.flow(before, first_epoch)
    case.fates_around(before, hold, after="no")
    case.flow(after, second_epoch)
    case.fate(after)
    case.event(after[0].serial, lambda policer: (policer.reset_tats(), policer.clear_connection_counters()))
    case.run()
    case.parameter(0, case.first_expected(after))
    drops = len([cell for cell in before if cell.stored == "no"])
    maybe = len([cell for cell in before if cell.stored == "maybe"])
    case.expect_connections(1)
    case.expect_registers(1, drops=m.Range(drops, drops + maybe + 1))
    case.expect_status(1, 0x0F)
    assert case.final_errors(drops=m.Range(drops, drops + maybe + 1)) == (0x10, 0xFF)
    case.read_masked(1, BIST, 0x0000, 0x1FFE)
    case.plan[PLAN_WATCHDOG_US] = 3000
    return case


# jtag: the TAP with the part idle

def jtag():
    case = Case("jtag", 10)
    case.idle_loop()
    case.read(1, ID, ID_VALUE)
    case.expect_status(1, 0x0F)
    assert case.final_errors() == (0x00, 0xFF)
    return case


# line_stop: the line stops in mid-cell while the host reads counters and writes tables

def line_stop():
    case = Case("line_stop", 11)
    case.idle_loop()
    steady = [340, 341, 342, 343]
    peak, first_new, second_new = 344, 345, 346
    steady_connections(case, steady)
    case.connection(peak, m.Contract(2000, 100, 8, 1000), way=1)
    new_keys = {first_new: case.new_key(), second_new: case.new_key()}
    for key in new_keys.values():
        case.clean_ways(key)
    epoch = case.timeline.new_epoch()
    stall = 5500
    groups = []

    def table_writes(group, connection):
        key = new_keys[connection]
        slot = (connection % 4, m.hash_index(connection % 4, key))
        word = m.secded_encode(m.entry_data(key, connection))
        case.op(group, OP_WRITE, m.table_address(*slot), m.entry_data(key, connection))
        case.op(group, OP_WRITE, 0x2000 + connection, STEADY.word())
        case.op(group, OP_WRITE, 0x4000 + connection, 0)
        case.read(group, m.table_address(*slot), word)

        def install(tables, contracts):
            tables[slot] = word
            contracts[connection] = STEADY
        return install

    snapshot_reads = []
    case.read(2, 0x4000 + steady[0], 0)
    snapshot_reads.append((len(case.ops) - 1, "first", steady[0], "passed"))
    installs = {2: table_writes(2, first_new)}
    case.expect_errors(2, 0x00, 0x01)
    case.read(3, 0x4000 + steady[1], 0)
    snapshot_reads.append((len(case.ops) - 1, "second", steady[1], "passed"))
    case.read(3, CELLS_IN, 0, 0, 0, 32)
    snapshot_reads.append((len(case.ops) - 1, "second", None, "cells_in"))
    installs[3] = table_writes(3, second_new)
    case.read(4, 0x4000 + peak, 0, 0, 0, 32)
    snapshot_reads.append((len(case.ops) - 1, "third", peak, "passed"))
    case.read(4, 0x4000 + peak, 0, 0, 32, 32)
    snapshot_reads.append((len(case.ops) - 1, "third", peak, "nonconforming"))
    case.op(4, OP_WRITE, 0x2000 + steady[2], STEADY.word())
    case.read(4, 0x2000 + steady[2], STEADY.word())
    case.expect_errors(4, 0x00, 0x01)
    for group in (2, 3, 4):
        assert case.group_length(group) < stall - 300, case.group_length(group)

    def stop_here(group, kind):
        def action():
            groups.append((group, len(case.stream.entries)))
            case.marker()
            if kind == "gap":
                case.stream.gap(stall)
            else:
                case.stream.stop(stall)
        return action

    case.segment()
    cells = round_robin(case, steady, 5)
    cells.append(case.data_cell(peak))
    cells += round_robin(case, steady, 1)
    cells.append(case.data_cell(peak))
    cells += round_robin(case, steady, 16)
    cells.append(case.data_cell(steady[3], interrupt=(20, stop_here(2, "gap"))))
    cells += round_robin(case, steady, 3)
    cells.append(case.data_cell(peak))
    cells.append(case.data_cell(key=new_keys[first_new]))
    cells.append(case.data_cell(peak))
    for _ in range(3):
        cells += round_robin(case, steady, 4)
        cells.append(case.data_cell(key=new_keys[first_new]))
    split = (4 - case.stream.byte_count() % 4) % 4
    cells.append(case.data_cell(steady[0], interrupt=(split, stop_here(3, "stop"))))
    cells += round_robin(case, steady, 3)
    cells.append(case.data_cell(peak))
    for _ in range(3):
        cells += round_robin(case, steady, 4)
        cells.append(case.data_cell(key=new_keys[second_new]))
    cells.append(case.data_cell(peak))
    cells += round_robin(case, steady, 6)
    cells.append(case.data_cell(steady[1], interrupt=(30, stop_here(4, "stop"))))
    cells += round_robin(case, steady, 20)
    case.end_segment()
    case.idle_loop()
    case.check_delineation(case.delineate_all(), cells)
    case.flow(cells, epoch)
    case.fate(cells)

    names = {2: "first", 3: "second", 4: "third"}
    for group, entry in groups:
        effects, _ = case.group_effects(group, entry)
        if group in installs:
            case.change(effects[-1], installs[group])
        # the delineator's own latency is not specified, so a cell near the stop may commit after it
        snap = entry + READ_EFFECT_ENTRIES
        surely = [cell for cell in cells if case.stream.commit_entry(cell, m.DELINEATOR_LATENCY) >= snap]
        maybe = [cell for cell in cells if case.stream.commit_entry(cell) >= snap]
        case.event(surely[0].serial, lambda policer, name=names[group]: policer.snapshot(name + "_low"))
        case.event(maybe[0].serial, lambda policer, name=names[group]: policer.snapshot(name + "_high"))
    case.run()
    for index, name, connection, field in snapshot_reads:
        values = []
        for end in ("_low", "_high"):
            states, counters = case.policer.snapshots[name + end]
            if field == "cells_in":
                values.append(counters["cells_in"])
            else:
                values.append(getattr(states.get(connection, m.ConnectionState()), field))
        group, kind, address, shift, _, _, _ = case.ops[index]
        case.ops[index] = (group, kind, address, shift, 32, values[0].low, values[1].high)
    peak_verdicts = [cell.verdict for cell in cells if cell.key == case.keys[peak]]
    assert peak_verdicts == ["pass", "discard", "pass", "discard", "pass", "discard"], peak_verdicts
    case.parameter(2, 3)
    case.expect_connections(1, steady + [peak, first_new, second_new])
    case.expect_registers(1)
    case.expect_status(1, 0x0F)
    assert case.final_errors() == (0x00, 0xFF)
    return case


# backlog: back-to-back cells of one connection across the end of an initialization pass, after
# DATAPATH_RESET and after rst_n_i, with counter reads while the queued cells drain

PASS_CYCLES = 8192

# Cells 2, 3 and 7 of the first burst are discarded. With the verdict queue full, the first counter
# read takes a backlog slot; the pops of cells 6 and 7 then leave room for two releases 8 cycles
# apart, and the second header read falls in the cycle of the last payload read of cell 8, whose
# header was written at the first. The mover must give that cycle to the header read.
DRAIN_DISCARDS = (2, 3, 7)

# A disabled connection whose cells are all discarded leaves nothing in the verdict queue, so its
# backlog is never held behind it. Its counters are set to these values before each of its bursts.
PRESET_PASSED = 0x00012345
PRESET_NONCONFORMING = 0x00000678
DISCARD_CELLS = 60

# The timed read's last address bit comes this many core cycles after the pass end that the bench
# expects, which it knows to within PASS_END_SPREAD cycles. The host samples the first data bit
# 900 ns after the last address bit (8 dummy bits and one more SCLK period).
READ_OFFSET = 80
PASS_END_SPREAD = 16
DATA_DUE_CYCLES = 9 * SPI_BIT_NS / (LINE_NS / m.CORE_PER_LINE)


def backlog():
    case = Case("backlog", 8)
    case.idle_loop()
    connection = 410

    # enabled, with no peak bucket and a sustained bucket for CLP=0 only, so these CLP=1 cells see no test
    case.connection(connection, m.Contract(0, 0, 0, 0, clp0_only=True, peak=False), way=0)
    disabled = 411
    case.connection(disabled, m.Contract(10, 100, 10, 100, enable=False), way=1)
    drained = 412
    case.connection(drained, m.Contract(enable=False, peak=False), way=1)
    assert case.contracts[drained].word() == 0
    lead_entries = 500 / m.CORE_PER_LINE

    # a few cells ahead, so that the counter reads have a floor above zero
    case.segment()
    ahead = [case.data_cell(connection, clp=1) for _ in range(10)]
    case.end_segment()
    case.idle_loop()

    # DATAPATH_RESET: the burst starts 500 core cycles before the pass ends
    case.segment()
    start = len(case.stream.entries)
    first = [case.data_cell(disabled if index in DRAIN_DISCARDS else connection, clp=1) for index in range(300)]
    case.end_segment()
    case.idle_loop()

    # discarded cells only, from 500 core cycles before the pass end, after DATAPATH_RESET and after rst_n_i
    discard_bursts = []
    for _ in range(2):
        case.segment()
        burst_start = len(case.stream.entries)
        cells = [case.data_cell(drained, clp=1) for _ in range(DISCARD_CELLS)]
        case.end_segment()
        case.idle_loop()
        discard_bursts.append((burst_start, cells))

    # rst_n_i a few cells into a burst that runs on across the end of the pass
    case.segment()
    before = [case.data_cell(connection, clp=1) for _ in range(30)]
    reset_entry = len(case.stream.entries)
    case.marker()
    after = [case.data_cell(connection, clp=1) for _ in range(650)]
    case.end_segment()
    case.idle_loop()

    # The first 16 cells queue in the input FIFO and the rest are dropped until the pass ends.
    # The bench can start the burst only at the end of an idle loop, up to 53 line clocks late,
    # so the pass end is taken as uncertain by 150 line clocks either way.
    for burst_start, cells in [(start, first)] + discard_bursts:
        burst_end = burst_start + lead_entries
        for index, cell in enumerate(cells):
            commit = case.stream.commit_entry(cell)
            if index < 16:
                case.fate([cell])
            elif commit < burst_end - 150:
                case.fate([cell], "no")
            elif commit < burst_end + 250:
                case.fate([cell], "maybe", "maybe", "maybe")
            else:
                case.fate([cell])

    # After rst_n_i the delineator hunts again and the FIFO takes the first 16 cells it passes.
    release = reset_entry + 200 / LINE_NS
    after_end = release + (PASS_CYCLES + 40) / m.CORE_PER_LINE
    results = [m.delineate(case.stream, start_entry, len(case.stream.entries), "HUNT",
                           previous_word=case.stream.entries[start_entry - 1][1])
               for start_entry in range(int(release) - 2, int(release) + 12)]
    passed_always = {cell.serial for cell in after if all(cell.offset in result.passed for result in results)}
    case.fates_around(before, reset_entry, police_window=25, deliver_window=120)
    for cell in after:
        commit = case.stream.commit_entry(cell)
        if commit < release + 600 or after_end - 150 <= commit < after_end + 250:
            case.fate([cell], "maybe", "maybe", "maybe")
        elif commit < after_end - 150:
            case.fate([cell], "no")
        else:
            assert cell.serial in passed_always
            case.fate([cell])
    case.fate(ahead)
    discarded = [cell for _, cells in discard_bursts for cell in cells]
    for cell in ahead + first + discarded + before + after:
        case.flow([cell], case.timeline.new_epoch())

    def preset(policer):
        state = policer.state(drained).copy()
        state.passed = m.Range(PRESET_PASSED, PRESET_PASSED)
        state.nonconforming = m.Range(PRESET_NONCONFORMING, PRESET_NONCONFORMING)
        policer.states[drained] = state

    case.event(discard_bursts[0][1][0].serial, lambda policer: (policer.reset_tats(), preset(policer)))
    case.event(discard_bursts[1][1][0].serial,
               lambda policer: (policer.reset_tats(), policer.reset_registers(), preset(policer)))
    case.event(after[0].serial, lambda policer: (policer.reset_tats(), policer.reset_registers()))
    case.run()
    assert all(cell.verdict == ("discard" if cell.key in (case.keys[disabled], case.keys[drained]) else "pass")
               for cell in ahead + first + discarded + before + after if cell.stored == "yes")

    # Counters preset before each discard burst, and read once while its backlog drains. The cells
    # take every entry from the pass end until the read's request, which comes after its last
    # address bit, and the read must have its entry before its first data bit is sampled.
    earliest = int((READ_OFFSET - PASS_END_SPREAD) // m.ENTRY_CYCLES)
    latest = int(-(-(READ_OFFSET + PASS_END_SPREAD + DATA_DUE_CYCLES) // m.ENTRY_CYCLES))
    burst_cycles = DISCARD_CELLS * m.CELL_BYTES / 4 * m.CORE_PER_LINE
    assert burst_cycles > 500 + READ_OFFSET + PASS_END_SPREAD + DATA_DUE_CYCLES
    preset_word = (PRESET_NONCONFORMING << 32) | PRESET_PASSED
    for group in (2, 4):
        case.op(group, OP_WRITE, 0x4000 + drained, preset_word)
        case.op(group + 1, OP_READ_HALVES, 0x4000 + drained, preset_word + (earliest << 32),
                preset_word + (latest << 32))

    dropped = [cell for cell in after if cell.stored == "no"]
    uncertain = [cell for cell in after if cell.stored == "maybe"]
    case.parameter(0, 500)
    case.parameter(1, case.first_expected(after))
    case.parameter(2, connection)
    case.parameter(3, PASS_CYCLES)
    case.parameter(4, case.first_expected(before))
    case.parameter(5, case.first_expected(first))
    case.parameter(6, READ_OFFSET)
    case.expect_connections(1)
    case.expect_registers(1, drops=m.Range(len(dropped), len(dropped) + len(uncertain)))
    case.expect_status(1, 0x0F)
    case.final_errors(drops=m.Range(len(dropped), len(dropped) + len(uncertain)))
    case.plan[PLAN_WATCHDOG_US] = 1000
    return case


CASE_BUILDERS = [workload, burst, policing, host, reset_core, reset_line, reset_datapath, delineation, bist, jtag,
                 line_stop, backlog]


def main():
    CASES.mkdir(parents=True, exist_ok=True)
    for builder in CASE_BUILDERS:
        case = builder()
        case.write()
        print(f"{case.name}: {len(case.stream.entries)} line entries, {len(case.expected)} cells out, "
              f"{len(case.ops)} host operations")


if __name__ == "__main__":
    main()
