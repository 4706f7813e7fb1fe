import bisect
import math
from dataclasses import dataclass, field, replace

INSTRUMENTS = 128
LEVELS = 32
BLOCK_LEVELS = 8
BLOCKS = LEVELS // BLOCK_LEVELS
QUEUE_ENTRIES = 8
PRICE_MASK = (1 << 24) - 1
WORD_MASK = (1 << 32) - 1

HEADER, DATA, TRAILER, ABORT = 0, 1, 2, 3
BID, ASK = 0, 1
KIND_NAMES = {HEADER: "header", DATA: "data", TRAILER: "trailer", ABORT: "abort"}
SIDE_NAMES = {BID: "bid", ASK: "ask"}

# register map
ID = 0x000
CTRL = 0x004
SCHEDULE = 0x008
STATUS = 0x00C
SNAPSHOTS = 0x010
ABORTS = 0x014
OVERFLOWS = 0x018
METAL_ID = 0x01C
PB_INDEX = 0x020
PB_DATA = 0x024
OKAY, SLVERR = 0, 2

REGISTER_NAMES = {
    ID: "ID", CTRL: "CTRL", SCHEDULE: "SCHEDULE", STATUS: "STATUS", SNAPSHOTS: "SNAPSHOTS",
    ABORTS: "ABORTS", OVERFLOWS: "OVERFLOWS", METAL_ID: "METAL_ID", PB_INDEX: "PB_INDEX", PB_DATA: "PB_DATA",
}
WRITABLE_FIELDS = {CTRL: 0x1, SCHEDULE: 0x7F7F7F, PB_INDEX: 0x7F, PB_DATA: PRICE_MASK}
RESET_VALUES = {CTRL: 0, SCHEDULE: 0x00017F00, PB_INDEX: 0}
METAL_ID_VALUE = 1
PASS_MODULUS = 256

# reset and handshake margins in clk cycles
# these bound what the log can show, not the design's exact latency: a synchronized reset reaches
# its domain within CORE_REACH (AXI_REACH for axi_clk) cycles of the assert, and the init sweep
# ends no earlier than SWEEP_CYCLES and no later than SWEEP_CYCLES + SWEEP_SLACK after the release.
CORE_REACH = 4
AXI_REACH = 8
CORE_RESET_MIN = 8
AXI_RESET_MIN = 16
SWEEP_CYCLES = 256
SWEEP_SLACK = 16
PB_TIMEOUT = 64
BASE_SLACK = 8
COUNTER_SLACK = 8

# a price-base write can only time out while the sequence memory's write port is busy, so it
# needs many accepted updates while it waits; half the time-out is taken as the bound
PB_TIMEOUT_UPDATES = PB_TIMEOUT // 2

# beats that the packer and its pipeline may hold when a register write takes effect
BEAT_WINDOW = 32


def field_of(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def strobe_mask(strobe):
    mask = 0
    for lane in range(4):
        if strobe >> lane & 1:
            mask |= 0xFF << (8 * lane)
    return mask


@dataclass(frozen=True)
class Update:
    cycle: int
    instrument: int
    side: int
    level: int
    quantity: int
    order_count: int
    sequence: int

    @classmethod
    def decode(cls, cycle, word):
        return cls(cycle, field_of(word, 0, 7), field_of(word, 7, 1), field_of(word, 8, 5),
                   field_of(word, 13, 24), field_of(word, 37, 16), field_of(word, 53, 32))

    def encode(self):
        return (self.instrument | self.side << 7 | self.level << 8 | self.quantity << 13
                | self.order_count << 37 | self.sequence << 53)


@dataclass(frozen=True)
class Beat:
    kind: int
    side: int = 0
    count: int = 0
    last: int = 0
    data: int = 0
    cycle: int = 0

    def same(self, other):
        return (self.kind, self.side, self.count, self.last, self.data) == \
            (other.kind, other.side, other.count, other.last, other.data)

    def records(self):
        return [Record.decode(field_of(self.data, 64 * slot, 64)) for slot in range(min(self.count, 8))]


@dataclass(frozen=True)
class Record:
    order_count: int
    quantity: int
    price: int

    @classmethod
    def decode(cls, word):
        return cls(field_of(word, 48, 16), field_of(word, 24, 24), field_of(word, 0, 24))

    def encode(self):
        return self.order_count << 48 | self.quantity << 24 | self.price


@dataclass(frozen=True)
class Header:
    instrument: int
    sequence: int
    price_base: int
    rewalk: int
    pass_number: int = 0

    @classmethod
    def decode(cls, data):
        return cls(field_of(data, 0, 7), field_of(data, 8, 32), field_of(data, 40, 24), field_of(data, 64, 1),
                   field_of(data, 65, 8))

    def encode(self):
        return (self.instrument | self.sequence << 8 | self.price_base << 40 | self.rewalk << 64
                | self.pass_number << 65)


@dataclass(frozen=True)
class Trailer:
    bid_quantity: int
    ask_quantity: int
    bid_levels: int
    ask_levels: int
    first_sequence: int
    last_sequence: int
    none_queued: int

    @classmethod
    def decode(cls, data):
        return cls(field_of(data, 0, 32), field_of(data, 32, 32), field_of(data, 64, 8), field_of(data, 72, 8),
                   field_of(data, 80, 32), field_of(data, 112, 32), field_of(data, 144, 1))

    def encode(self):
        return (self.bid_quantity | self.ask_quantity << 32 | self.bid_levels << 64 | self.ask_levels << 72
                | self.first_sequence << 80 | self.last_sequence << 112 | self.none_queued << 144)


HEADER_BITS = 73
TRAILER_BITS = 145
ABORT_BITS = 7


def level_price(side, level, base):
    if side == ASK:
        return (base + 1 + level) & PRICE_MASK
    return (base - level) & PRICE_MASK


def price_level(side, price, base):
    if side == ASK:
        level = (price - base - 1) & PRICE_MASK
    else:
        level = (base - price) & PRICE_MASK
    return level if level < LEVELS else None


def header_beat(instrument, sequence, price_base, rewalk=0, last=0, pass_number=0):
    return Beat(HEADER, last=last, data=Header(instrument, sequence, price_base, rewalk, pass_number).encode())


def data_beat(side, records, last=0):
    data = 0
    for slot, record in enumerate(records):
        data |= record.encode() << (64 * slot)
    return Beat(DATA, side, len(records), last, data)


def abort_beat(instrument):
    return Beat(ABORT, last=1, data=instrument)


def trailer_beat(trailer):
    return Beat(TRAILER, last=1, data=trailer.encode())


class Book:
    def __init__(self):
        self.levels = [[(0, 0)] * LEVELS for _ in (BID, ASK)]

    def copy(self):
        book = Book()
        book.levels = [list(side) for side in self.levels]
        return book

    def apply(self, update):
        self.levels[update.side][update.level] = (update.quantity, update.order_count)

    def nonempty(self):
        return {(side, level): entry for side in (BID, ASK) for level, entry in enumerate(self.levels[side])
                if entry[0] != 0}

    def blocks(self):
        blocks = []
        for side in (BID, ASK):
            for block in range(BLOCKS):
                levels = range(block * BLOCK_LEVELS, (block + 1) * BLOCK_LEVELS)
                entries = [(level, *self.levels[side][level]) for level in levels if self.levels[side][level][0]]
                if entries:
                    blocks.append((side, block, entries))
        return blocks

    def data_beats(self, base):
        beats = []
        for side, _, entries in self.blocks():
            records = [Record(order_count, quantity, level_price(side, level, base))
                       for level, quantity, order_count in entries]
            beats.append(data_beat(side, records))
        return beats


@dataclass(frozen=True)
class Masked:
    value: int
    known: int

    def matches(self, value):
        return (value ^ self.value) & self.known == 0

    def merge(self, value, mask):
        return Masked((self.value & ~mask) | (value & mask), self.known | mask)

    def __str__(self):
        if self.known == WORD_MASK or self.known == PRICE_MASK:
            return f"0x{self.value:x}"
        return f"0x{self.value:x} (known bits 0x{self.known:x})"


UNKNOWN = Masked(0, 0)


class Timeline:
    # each state starts at a time known only to lie in [earliest, latest], in the order added, so a
    # sample taken somewhere in [low, high] may see every state whose span can overlap that window.
    def __init__(self, initial):
        self.states = [(-math.inf, -math.inf, initial)]

    @property
    def current(self):
        return self.states[-1][2]

    def add(self, earliest, latest, value):
        earliest = max(earliest, self.states[-1][0])
        self.states.append((earliest, max(latest, earliest), value))

    def values(self, low, high):
        found = []
        for index, (earliest, _, value) in enumerate(self.states):
            if earliest > high:
                break
            following = self.states[index + 1][1] if index + 1 < len(self.states) else math.inf
            if following >= low and value not in found:
                found.append(value)
        return found


@dataclass(frozen=True)
class ConfigEvent:
    earliest: int
    latest: int
    enable: int
    first: int
    last: int
    stride: int
    restart: bool


class SnapModel:
    def __init__(self, revision=0, lanes=8):
        self.revision = revision
        self.lanes = lanes
        self.core_resets = []
        self.axi_resets = []
        self.updates = [[] for _ in range(INSTRUMENTS)]
        self.update_cycles = []
        self.registers = {address: Timeline(Masked(0, WORD_MASK & ~fields))
                          for address, fields in WRITABLE_FIELDS.items() if address != PB_DATA}
        self.bases = [Timeline(UNKNOWN) for _ in range(INSTRUMENTS)]
        self.config_events = []
        self.last_write = -math.inf
        self.last_read = -math.inf
        self.writes = []
        self.reads = []
        self._books = {}

    # inputs
    def reset(self, domain, asserted, released):
        if domain == "core":
            self.core_resets.append((asserted, released))
            return
        self.axi_resets.append((asserted, released))
        index = self.registers[PB_INDEX].current
        targets = [index.value] if index.known & 0x7F == 0x7F else range(INSTRUMENTS)
        for instrument in targets:
            # a price-base write in flight may still complete in the core without any response
            self.bases[instrument].add(self.last_write + 1, released + PB_TIMEOUT, UNKNOWN)
        for address, value in RESET_VALUES.items():
            self.registers[address].add(asserted, asserted + AXI_REACH, Masked(value, WORD_MASK))
        self._config_event(asserted, asserted + AXI_REACH, restart=True)
        self.last_write = max(self.last_write, released)
        self.last_read = max(self.last_read, released)

    def update(self, cycle, word):
        update = Update.decode(cycle, word)
        self.updates[update.instrument].append(update)
        self.update_cycles.append(cycle)
        return update

    def axi_write(self, cycle, address, data, strobe, response):
        earliest, self.last_write = self.last_write + 1, cycle
        register = address & 0xFFC
        self.writes.append((cycle, register, data, strobe, response, earliest))
        if register not in WRITABLE_FIELDS:
            return earliest
        fields = WRITABLE_FIELDS[register]
        mask = strobe_mask(strobe) & fields
        if register == PB_DATA:
            index = self.registers[PB_INDEX].current
            if response != OKAY:
                return earliest
            targets = [index.value] if index.known & 0x7F == 0x7F else range(INSTRUMENTS)
            for instrument in targets:
                timeline = self.bases[instrument]
                timeline.add(earliest, cycle, timeline.current.merge(data, mask))
            return earliest
        timeline = self.registers[register]
        timeline.add(earliest, cycle, timeline.current.merge(data, mask))
        if register in (CTRL, SCHEDULE):
            self._config_event(earliest, cycle, restart=register == SCHEDULE)
        return earliest

    def axi_read(self, cycle, address, data, response):
        low, self.last_read = self.last_read, cycle
        self.reads.append((cycle, address, data, response, low))
        return low

    def _config_event(self, earliest, latest, restart):
        control = self.registers[CTRL].current.value
        schedule = self.registers[SCHEDULE].current.value
        self.config_events.append(ConfigEvent(earliest, latest, control & 1, field_of(schedule, 0, 7),
                                              field_of(schedule, 8, 7), field_of(schedule, 16, 7),
                                              restart))

    # books
    def epoch(self, cycle):
        releases = [released for _, released in self.core_resets if released < cycle]
        return max(releases) if releases else None

    def epoch_updates(self, instrument, cycle):
        start = self.epoch(cycle)
        updates = self.updates[instrument]
        cycles = [update.cycle for update in updates]
        low = bisect.bisect_right(cycles, start) if start is not None else 0
        high = bisect.bisect_left(cycles, cycle)
        return updates[low:high]

    def book(self, instrument, cycle, count=None):
        updates = self.epoch_updates(instrument, cycle)
        count = len(updates) if count is None else count
        key = (instrument, self.epoch(cycle))
        applied, book = self._books.get(key, (0, Book()))
        if applied > count:
            applied, book = 0, Book()
        book = book.copy()
        for update in updates[applied:count]:
            book.apply(update)
        self._books[key] = (count, book)
        return book

    def counts_for_sequence(self, instrument, sequence, cycle):
        counts = [0] if sequence == 0 else []
        for index, update in enumerate(self.epoch_updates(instrument, cycle)):
            if update.sequence == sequence:
                counts.append(index + 1)
        return counts

    # price bases and registers
    def price_bases(self, instrument, low, high):
        return self.bases[instrument].values(low, high)

    def register_values(self, address, low, high):
        if address == ID:
            return [Masked(0x5343 << 16 | self.lanes << 8 | self.revision, WORD_MASK)]
        if address == METAL_ID:
            return [Masked(METAL_ID_VALUE, WORD_MASK)]
        if address in self.registers:
            return self.registers[address].values(low, high)
        if address == STATUS:
            return [Masked(ready, WORD_MASK & ~0x2) for ready in self.core_ready(low, high)]
        return [Masked(0, WORD_MASK)]

    def core_ready(self, low, high):
        if not self.core_resets or high < self.core_resets[0][0]:
            return [0, 1]
        values = []
        if any(asserted <= high and low <= released + SWEEP_CYCLES + SWEEP_SLACK
               for asserted, released in self.core_resets):
            values.append(0)
        if not self.core_busy(low, high):
            values.append(1)
        return values

    def core_busy(self, low, high):
        # true when the whole window lies in a core reset or its init sweep
        return any(asserted + CORE_REACH + 2 <= low and high <= released + SWEEP_CYCLES
                   for asserted, released in self.core_resets)

    def core_quiet(self, low, high):
        # true when no core reset or sweep can overlap the window
        return bool(self.core_resets) and low > self.core_resets[0][1] + SWEEP_CYCLES + SWEEP_SLACK and \
            not any(asserted <= high and low <= released + SWEEP_CYCLES + SWEEP_SLACK
                    for asserted, released in self.core_resets)

    def counter_range(self, cycles, low, high):
        low -= COUNTER_SLACK
        # an event up to CORE_REACH cycles after the assert can still come before the synchronized
        # reset reaches the counters, which then clear it, and none comes between that and the sweep's end
        clears = [asserted + CORE_REACH for asserted, _ in self.core_resets]

        def count_at(time):
            starts = [clear for clear in clears if clear <= time]
            start = max(starts) if starts else -math.inf
            return bisect.bisect_right(cycles, time) - bisect.bisect_right(cycles, start)

        inside = [clear for clear in clears if low <= clear <= high]
        if inside:
            return 0, max([count_at(high)] + [count_at(clear - 1) for clear in inside])
        return count_at(low), count_at(high)

    # snapshots
    def snapshot_beats(self, instrument, sequence, cycle, price_base, rewalk=0, count=None, drain=None):
        if count is None:
            counts = self.counts_for_sequence(instrument, sequence, cycle)
            count = counts[-1] if counts else 0
        beats = [header_beat(instrument, sequence, price_base, rewalk)] + \
            self.book(instrument, cycle, count).data_beats(price_base)
        if self.revision == 0:
            beats[-1] = replace(beats[-1], last=1)
            return beats
        beats.append(trailer_beat(trailer_for(beats[1:], drain)))
        return beats


def trailer_for(data_beats, drain=None):
    quantity = [0, 0]
    levels = [0, 0]
    for beat in data_beats:
        for record in beat.records():
            quantity[beat.side] += record.quantity
            levels[beat.side] += 1
    first, last = drain if drain else (0, 0)
    return Trailer(quantity[BID] & WORD_MASK, quantity[ASK] & WORD_MASK, levels[BID], levels[ASK],
                   first, last, 0 if drain else 1)


@dataclass(frozen=True)
class WalkState:
    applied: int
    enable: int
    first: int
    last: int
    stride: int
    pointer: int | None = None
    # owed rewalks as (instrument, deferred, passed): passed once a scheduled walk went ahead of it
    due: tuple = ()
    # the next header may be the scheduled walk that was prepared when the abort came
    prepared: bool = False
    # passes started since the core reset, modulo 256, including that of the last header
    passes: int = 0

    def scheduled(self):
        return self.first if self.pointer is None else self.pointer

    def following(self, instrument):
        if self.first > self.last:
            return self.first
        following = instrument + max(self.stride, 1)
        return self.first if following > self.last or following < self.first else following


class Schedule:
    def __init__(self, events, window=BEAT_WINDOW):
        self.events = events
        self.window = window
        self.states = {WalkState(0, 0, 0, 127, 1)}
        self.beats = []
        self.pass_expected = None

    def beat(self, cycle):
        self.beats.append(cycle)

    def _beats_between(self, after, before):
        return bisect.bisect_left(self.beats, before) - bisect.bisect_right(self.beats, after)

    def _apply(self, state, event):
        configured = replace(state, applied=state.applied + 1, enable=event.enable, first=event.first,
                             last=event.last, stride=event.stride)
        states = []
        if event.restart:
            states.append(replace(configured, pointer=None))
        elif event.enable and not state.enable:
            states.append(replace(configured, pointer=None))
            states.append(configured)
        else:
            states.append(configured)
        # whether a pending rewalk survives a configuration change is left open
        if state.due and (event.restart or event.enable != state.enable):
            states += [replace(dropped, due=()) for dropped in states]
        return states

    def _advance(self, states, count):
        result = set()
        for state in states:
            current = {state}
            for index in range(state.applied, count):
                current = {new for old in current for new in self._apply(old, self.events[index])}
            result |= current
        return result

    def _bounds(self, cycle):
        forced = 0
        possible = 0
        for index, event in enumerate(self.events):
            if event.earliest < cycle:
                possible = index + 1
            if self._beats_between(event.latest, cycle) >= self.window:
                forced = index + 1
        return forced, max(forced, possible)

    @staticmethod
    def _may_go_ahead(state, immediate):
        return not immediate or (state.prepared and not any(entry[2] for entry in immediate))

    @staticmethod
    def _walk(state, instrument, rewalk):
        if not state.enable:
            return []
        immediate = [entry for entry in state.due if not entry[1]]
        walks = []
        if rewalk and any(due[0] == instrument for due in immediate):
            # one rewalk repeats every walk of the instrument that is owed
            walks.append(replace(state, due=tuple(entry for entry in state.due if entry[0] != instrument),
                                 prepared=False))
        if instrument == state.scheduled() and Schedule._may_go_ahead(state, immediate):
            due = tuple((entry[0], False, True) for entry in state.due)
            # a rewalk of first while an abort beat of first waits for its rewalk repeats that walk
            waiting = any(entry[0] == instrument for entry in state.due)
            starts = instrument == state.first and not (rewalk and waiting)
            walks.append(replace(state, pointer=state.following(instrument), due=due, prepared=False,
                                 passes=(state.passes + starts) % PASS_MODULUS))
        return walks

    @staticmethod
    def _expected(state):
        if not state.enable:
            return "none (enable is clear)"
        immediate = [entry for entry in state.due if not entry[1]]
        expected = [f"{entry[0]} with rewalk" for entry in immediate]
        if Schedule._may_go_ahead(state, immediate):
            expected.append(str(state.scheduled()))
        return " or ".join(expected)

    def header(self, cycle, instrument, rewalk, pass_number=None):
        self.pass_expected = None
        forced, possible = self._bounds(cycle)
        results = set()
        tried = set()
        for state in self.states:
            current = self._advance({state}, max(state.applied, forced))
            for count in range(max(state.applied, forced), max(state.applied, possible) + 1):
                if count > max(state.applied, forced):
                    current = {new for old in current for new in self._apply(old, self.events[count - 1])}
                tried |= current
                for candidate in current:
                    results.update(self._walk(candidate, instrument, rewalk))
        if results:
            # the header's pass number picks among the walks that the ports leave open
            matching = {state for state in results if pass_number is None or state.passes == pass_number}
            if not matching:
                self.pass_expected = sorted({state.passes for state in results})
            self.states = matching or results
            return None
        expected = sorted({self._expected(state) for state in tried})
        self.states = {replace(state, pointer=state.following(instrument), due=(), prepared=False)
                       for state in tried}
        return " or ".join(expected)

    def abort(self, instrument, rewalk):
        self.states = {replace(state, due=state.due + ((instrument, bool(rewalk), False),), prepared=not rewalk)
                       for state in self.states}

    def core_reset(self, released):
        forced = sum(1 for event in self.events if event.latest <= released + SWEEP_CYCLES)
        states = self._advance(self.states, forced) if forced else self.states
        self.states = {replace(state, pointer=None, due=(), prepared=False, passes=0) for state in states}


@dataclass
class Snapshot:
    header: Beat
    instrument: int
    sequence: int
    price_base: int
    rewalk: int
    counts: list
    beats: list = field(default_factory=list)
    end: str = "open"

    def data_beats(self):
        return [beat for beat in self.beats if beat.kind == DATA]


@dataclass
class Violation:
    cycle: int | None
    check: str
    text: str
    line: int | None = None

    def __str__(self):
        if self.cycle is not None:
            return f"cycle {self.cycle}: {self.check}: {self.text}"
        if self.line is not None:
            return f"line {self.line}: {self.check}: {self.text}"
        return f"{self.check}: {self.text}"


class Tally:
    def __init__(self):
        self.passed = 0
        self.violations = []

    @property
    def failed(self):
        return len(self.violations)

    def check(self, ok, cycle, check, text):
        if ok:
            self.passed += 1
        else:
            self.fail(cycle, check, text() if callable(text) else text)
        return ok

    def fail(self, cycle, check, text, line=None):
        self.violations.append(Violation(cycle, check, text, line))


class SnapshotStream:
    def __init__(self, model, tally, window=BEAT_WINDOW):
        self.model = model
        self.tally = tally
        self.schedule = Schedule(model.config_events, window)
        self.open = None
        self.snapshots = []
        self.completes = []
        self.aborts = []
        self.rewalks = []
        self.previous = {}

    # beats
    def beat(self, beat):
        self.schedule.beat(beat.cycle)
        self._fields(beat)
        if beat.kind == HEADER:
            self._header(beat)
        elif beat.kind == DATA:
            self._data(beat)
        elif beat.kind == TRAILER:
            self._trailer(beat)
        else:
            self._abort(beat)

    def core_reset(self, released):
        if self.open:
            self._close("cut")
        self.previous = {}
        self.schedule.core_reset(released)

    def finish(self):
        if self.open:
            self.snapshots.append(self.open)
            self.open = None

    def _fields(self, beat):
        revision = self.model.revision
        kind = KIND_NAMES[beat.kind]
        problems = []
        if beat.kind != DATA and (beat.side or beat.count):
            problems.append(f"side {beat.side} and count {beat.count} must be 0")
        if beat.kind == HEADER:
            if beat.data >> HEADER_BITS:
                problems.append("bits above the pass number are set")
            if revision and beat.last:
                problems.append("a header is never last in the trailer revision")
        elif beat.kind == DATA:
            if not 1 <= beat.count <= 8:
                problems.append(f"count {beat.count} is outside 1 to 8")
            elif beat.data >> (64 * beat.count):
                problems.append(f"record slots above count {beat.count} are not zero")
            if any(record.quantity == 0 for record in beat.records()):
                problems.append("a record has quantity 0")
            if revision and beat.last:
                problems.append("a data beat is never last in the trailer revision")
        elif beat.kind == TRAILER:
            if not revision:
                problems.append("the base revision never sends a trailer")
            if beat.data >> TRAILER_BITS:
                problems.append("bits above none_queued are set")
            if not beat.last:
                problems.append("the trailer is not marked last")
        else:
            if beat.data >> ABORT_BITS:
                problems.append("bits above the instrument are set")
            if not beat.last:
                problems.append("the abort beat is not marked last")
        self.tally.check(not problems, beat.cycle, "fields", lambda: f"{kind} beat: " + ", ".join(problems))

    def _header(self, beat):
        if self.open:
            self.tally.fail(beat.cycle, "last",
                            f"header while the snapshot of instrument {self.open.instrument} from cycle "
                            f"{self.open.header.cycle} has no last beat")
            self._close("cut")
        header = Header.decode(beat.data)
        instrument = header.instrument
        counts = self.model.counts_for_sequence(instrument, header.sequence, beat.cycle)
        if self.tally.check(self.model.epoch(beat.cycle) is not None, beat.cycle, "reset",
                            "snapshot beat before any core reset"):
            self._sequence(beat, header, counts)
            if counts:
                self._price_base(beat, header, counts)
                self._rewalk(beat, header, counts)
        expected = self.schedule.header(beat.cycle, instrument, header.rewalk, header.pass_number)
        self.tally.check(expected is None, beat.cycle, "schedule",
                         lambda: f"header of instrument {instrument}{' with rewalk' if header.rewalk else ''}, "
                                 f"expected {expected}")
        passes = self.schedule.pass_expected
        if expected is None:
            self.tally.check(passes is None, beat.cycle, "pass",
                             lambda: f"header of instrument {instrument}{' with rewalk' if header.rewalk else ''} "
                                     f"carries pass {header.pass_number}, expected "
                                     + " or ".join(str(value) for value in passes))
        if header.rewalk:
            self.rewalks.append(beat.cycle)
        self.previous[instrument] = (counts, self.previous.get(instrument, ([], 0))[1])
        self.open = Snapshot(beat, instrument, header.sequence, header.price_base, header.rewalk, counts)
        self.open.beats.append(beat)
        if beat.last and not self.model.revision:
            self._close("complete")

    def _sequence(self, beat, header, counts):
        if not counts:
            self.tally.fail(beat.cycle, "sequence",
                            f"header sequence {header.sequence} of instrument {header.instrument} is not 0 and "
                            f"not that of an update accepted since the core reset")
            return
        previous, drained = self.previous.get(header.instrument, ([], 0))
        problems = []
        if previous and max(counts) < min(previous):
            problems.append("older than the previous snapshot of the instrument")
        if max(counts) < drained:
            problems.append("older than the last delta that the previous drain applied")
        self.tally.check(not problems, beat.cycle, "sequence",
                         lambda: f"header sequence {header.sequence} of instrument {header.instrument} is "
                                 + " and ".join(problems))

    def _freeze_window(self, instrument, count, cycle):
        updates = self.model.epoch_updates(instrument, cycle)
        low = updates[count - 1].cycle - BASE_SLACK if count else self.model.epoch(cycle)
        high = updates[count].cycle + BASE_SLACK if count < len(updates) else cycle
        return low, min(high, cycle)

    def _price_base(self, beat, header, counts):
        candidates = []
        for count in counts:
            low, high = self._freeze_window(header.instrument, count, beat.cycle)
            candidates += self.model.price_bases(header.instrument, low, high)
        self.tally.check(any(base.matches(header.price_base) for base in candidates), beat.cycle, "price",
                         lambda: f"header price base 0x{header.price_base:06x} of instrument "
                                 f"{header.instrument}, expected " + " or ".join(str(base) for base in candidates))

    def _rewalk(self, beat, header, counts):
        if not header.rewalk or not counts:
            return
        previous = self.previous.get(header.instrument, ([0], 0))[0] or [0]
        covered = max(counts) - min(previous)
        self.tally.check(covered >= QUEUE_ENTRIES + 1, beat.cycle, "rewalk",
                         f"rewalk of instrument {header.instrument} covers {covered} updates since its previous "
                         f"walk, and an overflow needs {QUEUE_ENTRIES + 1}")

    def _data(self, beat):
        if not self.open:
            self.tally.fail(beat.cycle, "framing", "data beat without a header")
            return
        self.open.beats.append(beat)
        if beat.last and not self.model.revision:
            self._close("complete")

    def _trailer(self, beat):
        if not self.model.revision:
            if self.open and beat.last:
                self._close("cut")
            return
        if not self.open:
            self.tally.fail(beat.cycle, "framing", "trailer beat without a header")
            return
        self.open.beats.append(beat)
        self._close("complete")

    def _abort(self, beat):
        snapshot = self.open
        if not snapshot:
            self.tally.fail(beat.cycle, "abort", "abort beat without a header")
            return
        snapshot.beats.append(beat)
        problems = []
        if field_of(beat.data, 0, 7) != snapshot.instrument:
            problems.append(f"carries instrument {field_of(beat.data, 0, 7)}")
        after = len(self.model.epoch_updates(snapshot.instrument, beat.cycle)) - min(snapshot.counts or [0])
        if snapshot.counts and after <= QUEUE_ENTRIES:
            problems.append(f"only {after} updates arrived after the freeze, so no queue overflowed")
        self.tally.check(not problems, beat.cycle, "abort",
                         lambda: f"abort of instrument {snapshot.instrument} " + ", ".join(problems))
        self._close("abort")

    def _close(self, end):
        snapshot = self.open
        snapshot.end = end
        self.open = None
        self.snapshots.append(snapshot)
        cycle = snapshot.beats[-1].cycle
        if end == "abort":
            self.aborts.append(cycle)
            self.schedule.abort(snapshot.instrument, snapshot.rewalk)
            self._partial(snapshot)
        elif end == "complete":
            self.completes.append(cycle)
            self._content(snapshot)
            if snapshot.beats[-1].kind == TRAILER:
                self._trailer_content(snapshot)

    # content
    def _decoded(self, snapshot):
        levels = {}
        problems = []
        position = (-1, -1)
        for beat in snapshot.data_beats():
            block = None
            for slot, record in enumerate(beat.records()):
                level = price_level(beat.side, record.price, snapshot.price_base)
                if level is None:
                    return None, (beat.cycle, "price",
                                  f"{SIDE_NAMES[beat.side]} record {slot} has price 0x{record.price:06x}, which is "
                                  f"no level of base 0x{snapshot.price_base:06x}")
                if block is None:
                    block = level // BLOCK_LEVELS
                    if (beat.side, block) <= position[:2]:
                        problems.append((beat.cycle, f"{SIDE_NAMES[beat.side]} block {block} comes after "
                                                     f"{SIDE_NAMES[position[0]]} block {position[1]}"))
                    position = (beat.side, block, -1)
                if level // BLOCK_LEVELS != block:
                    problems.append((beat.cycle, f"{SIDE_NAMES[beat.side]} level {level} shares a beat with "
                                                 f"block {block}"))
                elif level <= position[2]:
                    problems.append((beat.cycle, f"{SIDE_NAMES[beat.side]} level {level} follows level "
                                                 f"{position[2]}"))
                position = (beat.side, block, level)
                levels[(beat.side, level)] = (record.quantity, record.order_count)
        if problems:
            return levels, (problems[0][0], "order", problems[0][1])
        return levels, None

    def _partial(self, snapshot):
        # the beats ahead of an abort were read from the frozen book, so they lead the full snapshot
        sent = snapshot.data_beats()
        if not sent or not snapshot.counts:
            return
        end = snapshot.beats[-1].cycle
        _, problem = self._decoded(snapshot)
        if problem is None:
            for count in snapshot.counts:
                expected = self.model.book(snapshot.instrument, end, count).data_beats(snapshot.price_base)
                if len(sent) <= len(expected) and all(a.same(b) for a, b in zip(sent, expected)):
                    break
            else:
                problem = (end, "content", f"the {len(sent)} data beats ahead of the abort are not the first "
                                           f"ones of the book at the header sequence")
        self.tally.check(problem is None, problem[0] if problem else end, problem[1] if problem else "content",
                         lambda: f"aborted snapshot of instrument {snapshot.instrument} (header cycle "
                                 f"{snapshot.header.cycle}): {problem[2]}")

    def _content(self, snapshot):
        instrument = snapshot.instrument
        end = snapshot.beats[-1].cycle
        if not snapshot.counts:
            self.tally.fail(end, "content", f"snapshot of instrument {instrument} has no book to compare, "
                                            f"since its header sequence is unknown")
            return
        sent = snapshot.data_beats()
        for count in snapshot.counts:
            expected = self.model.book(instrument, end, count).data_beats(snapshot.price_base)
            if self.model.revision == 0 and expected:
                expected[-1] = replace(expected[-1], last=1)
            if len(sent) == len(expected) and all(a.same(b) for a, b in zip(sent, expected)):
                self.tally.check(True, end, "content", "")
                return
        count = snapshot.counts[-1]
        book = self.model.book(instrument, end, count)
        cycle, check, text = self._classify(snapshot, book, count, end)
        self.tally.fail(cycle, check, f"snapshot of instrument {instrument} (header cycle "
                                      f"{snapshot.header.cycle}, sequence {snapshot.sequence}): {text}")

    def _classify(self, snapshot, book, count, end):
        sent = snapshot.data_beats()
        expected = book.data_beats(snapshot.price_base)
        if len(sent) < len(expected) and all((a.side, a.count, a.data) == (b.side, b.count, b.data)
                                             for a, b in zip(sent, expected)):
            return end, "last", f"ends after {len(sent)} of {len(expected)} data beats"
        shape = [(beat.side, [(r.quantity, r.order_count) for r in beat.records()]) for beat in sent]
        if shape == [(beat.side, [(r.quantity, r.order_count) for r in beat.records()]) for beat in expected]:
            for beat, wanted in zip(sent, expected):
                for slot, (got, right) in enumerate(zip(beat.records(), wanted.records())):
                    if got.price != right.price:
                        return beat.cycle, "price", (f"{SIDE_NAMES[beat.side]} record {slot} has price "
                                                     f"0x{got.price:06x}, expected 0x{right.price:06x}")
        levels, problem = self._decoded(snapshot)
        if problem and problem[1] == "price":
            return problem
        wanted = book.nonempty()
        if levels == wanted:
            if problem:
                return problem
            return end, "order", "levels are right but packed differently"
        updates = self.model.epoch_updates(snapshot.instrument, end)
        for other in range(max(0, count - 64), min(len(updates), count + 64) + 1):
            if other != count and self.model.book(snapshot.instrument, end, other).nonempty() == levels:
                shown = updates[other - 1].sequence if other else 0
                age = "older" if other < count else "newer"
                return end, "content", f"shows the {age} book after sequence {shown}"
        for key in sorted(set(levels) | set(wanted)):
            if levels.get(key) != wanted.get(key):
                side, level = key
                return end, "content", (f"{SIDE_NAMES[side]} level {level} is {levels.get(key, 'empty')}, "
                                        f"expected {wanted.get(key, 'empty')} (quantity, order count)")
        return end, "content", "beats differ from the expected ones"

    def _trailer_content(self, snapshot):
        beat = snapshot.beats[-1]
        trailer = Trailer.decode(beat.data)
        wanted = trailer_for(snapshot.data_beats())
        problems = []
        for name in ("bid_quantity", "ask_quantity", "bid_levels", "ask_levels"):
            if getattr(trailer, name) != getattr(wanted, name):
                problems.append(f"{name} is {getattr(trailer, name)}, expected {getattr(wanted, name)}")
        updates = self.model.epoch_updates(snapshot.instrument, beat.cycle)
        drained = 0
        if trailer.none_queued:
            if trailer.first_sequence or trailer.last_sequence:
                problems.append("sequences are not 0 with none_queued set")
        elif snapshot.counts:
            firsts = [count for count in snapshot.counts if count < len(updates)
                      and updates[count].sequence == trailer.first_sequence]
            if not firsts:
                problems.append(f"first_sequence {trailer.first_sequence} is not that of the first update after "
                                f"the header sequence")
            lasts = [index + 1 for index, update in enumerate(updates)
                     if update.sequence == trailer.last_sequence and firsts and index >= min(firsts)]
            if not lasts:
                problems.append(f"last_sequence {trailer.last_sequence} is no update at or after first_sequence")
            drained = max(lasts, default=0)
        self.tally.check(not problems, beat.cycle, "trailer",
                         lambda: f"trailer of instrument {snapshot.instrument}: " + ", ".join(problems))
        counts = self.previous.get(snapshot.instrument, ([], 0))[0]
        self.previous[snapshot.instrument] = (counts, drained)
