from dataclasses import dataclass, field


# tile size, as in polecat_pkg
NUM_ENGINES = 4
TERMS_PER_ENGINE = -(-81 // NUM_ENGINES)


@dataclass(frozen=True)
class Timing:
    # clk cycles at the block's ports, as measured on the RTL, so the ingress delay cancels out
    event_interval: int = TERMS_PER_ENGINE + 4  # L + 4 between event starts
    start_delay: int = 2  # bank close to the start of its event
    # the release comes L + 2 edges after the event start, and a crossing whose first word
    # reaches the store in that cycle already finds the bank free
    bank_hold: int = TERMS_PER_ENGINE + 1
    # L + 24 from the close at the tile's ports to its output register, three ingress cycles
    # ahead and one into the merge
    tile_latency: int = TERMS_PER_ENGINE + 28
    merge_deadline: int = TERMS_PER_ENGINE + 40  # first word of a crossing to the close of its merge entry
    top_latency: int = 11  # deadline to the fourth output word
    record_spacing: int = 8  # one record per four ranking rounds of two cycles
    # a dropped record waits for the ranking before it to end, which it sees a cycle late
    dropped_spacing: int = 9


TIMING = Timing()

# sizes
NUM_TILES = 8
CHAINS = 27
STATIONS = 3
SLOTS = 3
RECORD_WORDS = 4
BEST = 8
CHI2_MAX = (1 << 20) - 1
MOMENTUM_MAX = 4095
COUNTER_MAX = 0xFFFF

# segment word
STATION_NONE = 3
LAST_BIT = 42

# record flags, bits 30:26 of a tile word
FLAG_DROPPED = 1 << 26
FLAG_NO_LAST = 1 << 27
FLAG_EXTRA_SEGMENT = 1 << 28
FLAG_MASK = 0x1F << 26
VALID_BIT = 1 << 31

# top registers
TOP_CONTROL = 0x000
TOP_CHIP_NUMBER = 0x001
TOP_DUPLICATE_WINDOW = 0x002
TOP_STATUS = 0x010
TOP_CROSSINGS = 0x011
TOP_LATE_RECORDS = 0x012
TOP_ABSENT_RECORDS = 0x013
TOP_DUPLICATES = 0x014
TOP_FLAGGED_RECORDS = 0x015
TOP_IDENTITY = 0x0FF

# tile registers
TILE_CUT = 0x000
TILE_FRACTION = 0x001
TILE_SLOPE_SCALE = 0x002
TILE_MOMENTUM_SCALE = 0x003
TILE_CURVATURE = 0x004
TILE_STATUS = 0x010
STATUS_SATURATED = 1 << 2
TILE_EVENTS = 0x011
TILE_DROPPED_CROSSINGS = 0x012
TILE_NO_LAST = 0x013
TILE_EXTRA_SEGMENTS = 0x014
TILE_TABLE = 0x100
TABLE_ENTRIES = 48

REGION_TOP = 0x0
REGION_BROADCAST = 0xF


def tile_address(tile, offset):
    return ((tile + 1) << 12) | offset


def broadcast_address(offset):
    return (REGION_BROADCAST << 12) | offset


# fixed-point helpers

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def clamp(value, low, high):
    return max(low, min(high, value))


def clamp16(value):
    return clamp(value, -32768, 32767)


# momentum

def chord_span(p_inner, p_outer):
    return p_outer - p_inner


def chord(p_inner, p_outer, fraction):
    return p_inner + ((chord_span(p_inner, p_outer) * fraction) >> 16)


def sagitta(p_inner, p_middle, p_outer, fraction):
    return clamp(p_middle - chord(p_inner, p_outer, fraction), -32767, 32767)


def chord_slope(p_inner, p_outer, slope_scale):
    return clamp16((chord_span(p_inner, p_outer) * slope_scale) >> 16)


def leading_zeros15(value):
    return 15 - value.bit_length()


def reciprocal_index(magnitude):
    normalized = magnitude << leading_zeros15(magnitude)
    return (normalized >> 9) & 0x1F


def reciprocal(index):
    return (1 << 22) // (65 + 2 * index)


def momentum(sagitta_value, momentum_scale):
    magnitude = abs(sagitta_value)
    if magnitude == 0:
        return MOMENTUM_MAX
    shift = 26 - leading_zeros15(magnitude)
    product = momentum_scale * reciprocal(reciprocal_index(magnitude))
    return min(MOMENTUM_MAX, product >> shift)


def charge(sagitta_value):
    return 1 if sagitta_value < 0 else 0


def momentum_bin(momentum_value):
    return (momentum_value >> 8) & 0xF


# chi-square

def predicted_angle(slope, curvature, sagitta_value):
    return clamp16(slope + ((curvature * sagitta_value) >> 12))


def residual(angle, predicted):
    return clamp16(angle - predicted)


def square(residual_value):
    return min(65535, (residual_value * residual_value) >> 14)


def term(square_value, weight):
    return (square_value * weight) >> 12


def chi2_code(value):
    if value < 4:
        return value
    top = value.bit_length() - 1
    if top >= 17:
        return 63
    return 4 * (top - 1) + ((value >> (top - 2)) & 3)


# configuration

@dataclass
class TileConfig:
    cut: int = 0x04000
    fraction: int = 0x8000
    slope_scale: int = 0x2000
    momentum_scale: int = 0x4000
    curvature: list = field(default_factory=lambda: [0, 0, 0])
    table: list = field(default_factory=lambda: [0x0100] * TABLE_ENTRIES)

    def weight(self, station, bin_value):
        return self.table[16 * station + bin_value]

    def write(self, offset, data):
        if offset == TILE_CUT:
            self.cut = data & 0xFFFFF
        elif offset == TILE_FRACTION:
            self.fraction = data & 0xFFFF
        elif offset == TILE_SLOPE_SCALE:
            self.slope_scale = data & 0xFFFF
        elif offset == TILE_MOMENTUM_SCALE:
            self.momentum_scale = data & 0xFFFF
        elif TILE_CURVATURE <= offset < TILE_CURVATURE + STATIONS:
            self.curvature[offset - TILE_CURVATURE] = to_signed(data, 16)
        elif TILE_TABLE <= offset < TILE_TABLE + TABLE_ENTRIES:
            self.table[offset - TILE_TABLE] = data & 0xFFFF


@dataclass
class TopConfig:
    chip_number: int = 0
    position_window: int = 4
    momentum_window: int = 8

    def write(self, offset, data):
        if offset == TOP_CHIP_NUMBER:
            self.chip_number = data & 0x3
        elif offset == TOP_DUPLICATE_WINDOW:
            self.position_window = data & 0xFF
            self.momentum_window = (data >> 8) & 0xFF


@dataclass
class Configuration:
    top: TopConfig = field(default_factory=TopConfig)
    tiles: list = field(default_factory=lambda: [TileConfig() for _ in range(NUM_TILES)])

    def write(self, address, data):
        region = (address >> 12) & 0xF
        offset = address & 0xFFF
        if region == REGION_TOP:
            self.top.write(offset, data)
        elif region == REGION_BROADCAST:
            for tile in self.tiles:
                tile.write(offset, data)
        elif 1 <= region <= NUM_TILES:
            self.tiles[region - 1].write(offset, data)

    @classmethod
    def from_writes(cls, writes):
        configuration = cls()
        for address, data in writes:
            configuration.write(address, data)
        return configuration


# segment word

@dataclass(frozen=True)
class Segment:
    position: int
    angle: int
    quality: int


def encode_word(station, segment=None, last=False):
    word = (station & 3) << 40
    if segment is not None:
        word |= segment.position & 0xFFFF
        word |= (segment.angle & 0xFFFF) << 16
        word |= (segment.quality & 0xFF) << 32
    if last:
        word |= 1 << LAST_BIT
    return word


def decode_word(word):
    station = (word >> 40) & 3
    last = bool((word >> LAST_BIT) & 1)
    segment = Segment(
        position=to_signed(word, 16),
        angle=to_signed(word >> 16, 16),
        quality=(word >> 32) & 0xFF,
    )
    return station, segment, last


# chains

def chain_slots(chain):
    return chain // 9, (chain // 3) % 3, chain % 3


@dataclass(frozen=True)
class ChainResult:
    chain: int
    valid: bool
    chi2: int = CHI2_MAX
    passed: bool = False
    sagitta: int = 0
    slope: int = 0
    momentum: int = 0
    charge: int = 0
    bin: int = 0
    terms: tuple = ()


def fit_chain(config, chain, inner, middle, outer):
    sagitta_value = sagitta(inner.position, middle.position, outer.position, config.fraction)
    slope = chord_slope(inner.position, outer.position, config.slope_scale)
    momentum_value = momentum(sagitta_value, config.momentum_scale)
    bin_value = momentum_bin(momentum_value)
    terms = []
    for station, segment in enumerate((inner, middle, outer)):
        predicted = predicted_angle(slope, config.curvature[station], sagitta_value)
        squared = square(residual(segment.angle, predicted))
        terms.append(term(squared, config.weight(station, bin_value)))
    total = sum(terms)
    return ChainResult(
        chain=chain,
        valid=True,
        chi2=min(CHI2_MAX, total),
        passed=total <= config.cut,
        sagitta=sagitta_value,
        slope=slope,
        momentum=momentum_value,
        charge=charge(sagitta_value),
        bin=bin_value,
        terms=tuple(terms),
    )


def saturates(result):
    return result.valid and sum(result.terms) > CHI2_MAX


def event_saturates(config, slots):
    return any(saturates(result) for result in fit_event(config, slots))


def fit_event(config, slots):
    results = []
    for chain in range(CHAINS):
        picks = chain_slots(chain)
        if all(picks[station] < len(slots[station]) for station in range(STATIONS)):
            segments = [slots[station][picks[station]] for station in range(STATIONS)]
            results.append(fit_chain(config, chain, *segments))
        else:
            results.append(ChainResult(chain=chain, valid=False))
    return results


# ranking

def shares_slot(chain_a, chain_b):
    return any(a == b for a, b in zip(chain_slots(chain_a), chain_slots(chain_b)))


def rank(results, shared=shares_slot):
    remaining = [result for result in results if result.valid and result.passed]
    winners = []
    for _ in range(RECORD_WORDS):
        if not remaining:
            winners.append(None)
            continue
        best = min(remaining, key=lambda result: (result.chi2, result.chain))
        winners.append(best)
        remaining = [result for result in remaining if not shared(result.chain, best.chain)]
    return winners


def candidate_word(result, middle, flags=0):
    word = VALID_BIT | flags
    word |= chi2_code(result.chi2) << 20
    word |= ((result.momentum >> 4) & 0xFF) << 12
    word |= result.charge << 11
    word |= ((middle.position >> 8) & 0xFF) << 3
    word |= (middle.quality >> 5) & 0x7
    return word


def tile_record(config, slots, flags=0, shared=shares_slot):
    words = []
    for winner in rank(fit_event(config, slots), shared):
        if winner is None:
            words.append(flags)
        else:
            middle = slots[1][chain_slots(winner.chain)[1]]
            words.append(candidate_word(winner, middle, flags))
    return words


@dataclass(frozen=True)
class Candidate:
    valid: bool
    sector: int
    code: int
    momentum_code: int
    charge: int
    position_code: int
    quality: int


def unpack_candidate(word):
    return Candidate(
        valid=bool(word >> 31),
        sector=(word >> 26) & 0x1F,
        code=(word >> 20) & 0x3F,
        momentum_code=(word >> 12) & 0xFF,
        charge=(word >> 11) & 1,
        position_code=to_signed(word >> 3, 8),
        quality=word & 0x7,
    )


# segment store and tile timing

@dataclass
class Crossing:
    number: int
    opened: int
    slots: list = field(default_factory=lambda: [[], [], []])
    closed: int = None
    flags: int = 0
    dropped: bool = False
    extra_segments: int = 0
    start: int = None
    released: int = None
    record_time: int = None
    record: list = None


@dataclass
class TileResult:
    crossings: list
    events: int = 0
    dropped: int = 0
    no_last: int = 0
    extra_segments: int = 0
    saturated: bool = False

    def counters(self):
        return {
            TILE_STATUS: STATUS_SATURATED if self.saturated else 0,
            TILE_EVENTS: min(COUNTER_MAX, self.events),
            TILE_DROPPED_CROSSINGS: min(COUNTER_MAX, self.dropped),
            TILE_NO_LAST: min(COUNTER_MAX, self.no_last),
            TILE_EXTRA_SEGMENTS: min(COUNTER_MAX, self.extra_segments),
        }


class Tile:
    def __init__(self, config, timing=TIMING, shared=shares_slot):
        self.config = config
        self.timing = timing
        self.shared = shared
        self.result = TileResult(crossings=[])
        self.open = None
        self.last_start = None
        self.last_record = None

    def occupied(self, cycle):
        return sum(
            1
            for crossing in self.result.crossings
            if not crossing.dropped and (crossing.released is None or crossing.released > cycle)
        )

    def begin(self, cycle, number):
        crossing = Crossing(number=number, opened=cycle)
        if self.occupied(cycle) >= 2:
            crossing.dropped = True
            crossing.flags = FLAG_DROPPED
            self.result.dropped += 1
            # a second drop while a dropped record waits gets no record, at a cycle the model does not pin down
            waiting = [item for item in self.result.crossings if item.dropped and item.record_time > cycle]
            if waiting:
                raise ValueError(f"crossing {number:03x} dropped while a dropped record waits")
        self.result.crossings.append(crossing)
        self.open = crossing

    def close(self, cycle, with_last):
        crossing = self.open
        self.open = None
        crossing.closed = cycle
        timing = self.timing
        if crossing.dropped:
            # the record follows the one of the crossing before, which is still being fitted
            crossing.record_time = self.last_record + timing.dropped_spacing
            crossing.record = [crossing.flags] * RECORD_WORDS
        else:
            if not with_last:
                crossing.flags |= FLAG_NO_LAST
                self.result.no_last += 1
            if crossing.extra_segments:
                crossing.flags |= FLAG_EXTRA_SEGMENT
            start = cycle + timing.start_delay
            if self.last_start is not None:
                start = max(start, self.last_start + timing.event_interval)
            crossing.start = start
            crossing.released = start + timing.bank_hold
            crossing.record_time = start + timing.tile_latency - timing.start_delay
            crossing.record = tile_record(self.config, crossing.slots, crossing.flags, self.shared)
            if event_saturates(self.config, crossing.slots):
                self.result.saturated = True
            self.last_start = start
        if self.last_record is not None and not crossing.dropped:
            crossing.record_time = max(crossing.record_time, self.last_record + timing.record_spacing)
        self.last_record = crossing.record_time
        self.result.events += 1

    def store(self, station, segment):
        crossing = self.open
        if crossing.dropped or station == STATION_NONE:
            return
        if len(crossing.slots[station]) < SLOTS:
            crossing.slots[station].append(segment)
        else:
            crossing.extra_segments += 1
            self.result.extra_segments += 1

    def run(self, stream):
        previous = None
        for cycle, number, word in stream:
            if previous is not None and cycle <= previous:
                raise ValueError("segment stream must hold at most one word a cycle, in order")
            if self.open is not None and previous is not None and cycle > previous + 1:
                self.close(previous + 1, with_last=False)
            if self.open is not None and self.open.number != number:
                self.close(cycle, with_last=False)
            if self.open is None:
                self.begin(cycle, number)
            station, segment, last = decode_word(word)
            self.store(station, segment)
            if last:
                self.close(cycle, with_last=True)
            previous = cycle
        if self.open is not None:
            self.close(previous + 1, with_last=False)
        return self.result


def run_tile(config, stream, timing=TIMING, shared=shares_slot):
    return Tile(config, timing, shared).run(stream)


# candidate merge

def is_duplicate(a, b, position_window, momentum_window):
    return (
        a.valid
        and b.valid
        and a.position_code >= 127 - position_window
        and b.position_code <= position_window - 128
        and abs(a.momentum_code - b.momentum_code) <= momentum_window
    )


def valid_words(record):
    if record is None:
        return []
    return [word for word in record if word & VALID_BIT]


def find_duplicates(lists, position_window, momentum_window):
    removed = set()
    for tile in range(NUM_TILES - 1):
        for place_a, word_a in enumerate(lists[tile]):
            for place_b, word_b in enumerate(lists[tile + 1]):
                a = unpack_candidate(word_a)
                b = unpack_candidate(word_b)
                if not is_duplicate(a, b, position_window, momentum_window):
                    continue
                if a.code > b.code:
                    removed.add((tile, place_a))
                else:
                    removed.add((tile + 1, place_b))
    return removed


def best_eight(lists):
    ranked = []
    for tile, words in enumerate(lists):
        for place, word in enumerate(words):
            ranked.append((unpack_candidate(word).code, tile, place, word))
    ranked.sort(key=lambda item: item[:3])
    return ranked[:BEST]


def block_candidate(word, chip_number, tile):
    sector = 8 * chip_number + tile
    return (word & ~FLAG_MASK & 0xFFFFFFFF) | (sector << 26)


def frame(selected, top_config):
    halves = [block_candidate(word, top_config.chip_number, tile) for _, tile, _, word in selected]
    halves += [0] * (BEST - len(halves))
    return [halves[2 * index] | (halves[2 * index + 1] << 32) for index in range(RECORD_WORDS)]


@dataclass
class MergeResult:
    words: list
    selected: list
    removed: set
    lists: list


def merge(records, top_config):
    lists = [valid_words(record) for record in records]
    removed = find_duplicates(lists, top_config.position_window, top_config.momentum_window)
    compacted = [
        [word for place, word in enumerate(lists[tile]) if (tile, place) not in removed]
        for tile in range(NUM_TILES)
    ]
    selected = best_eight(compacted)
    return MergeResult(words=frame(selected, top_config), selected=selected, removed=removed, lists=lists)


# block top

@dataclass
class Entry:
    number: int
    opened: int
    deadline: int
    records: list = field(default_factory=lambda: [None] * NUM_TILES)
    merge: MergeResult = None


@dataclass
class BlockResult:
    entries: list
    tiles: list
    late: list
    counters: dict

    def outputs(self):
        return [(entry.number, entry.merge.words) for entry in self.entries]


MERGE_ENTRIES = max(3, (TERMS_PER_ENGINE + 40 + TERMS_PER_ENGINE + 4) // (TERMS_PER_ENGINE + 4))
ENTRY_SPACING = 9


def open_entries(words, timing):
    # a crossing that starts within ENTRY_SPACING cycles of the last entry, or while
    # every entry is busy, opens none, and its records count late
    entries = []
    tried = []
    last_opened = None
    for cycle, _, number, _ in sorted(words, key=lambda item: (item[0], item[1])):
        if any(entry.number == number and entry.deadline >= cycle for entry in entries):
            continue
        if any(item_number == number and item_cycle + timing.merge_deadline >= cycle for item_number, item_cycle in tried):
            continue
        tried.append((number, cycle))
        busy = sum(1 for entry in entries if entry.deadline + 1 >= cycle)
        if last_opened is not None and cycle - last_opened < ENTRY_SPACING:
            continue
        if busy >= MERGE_ENTRIES:
            continue
        last_opened = cycle
        entries.append(Entry(number=number, opened=cycle, deadline=cycle + timing.merge_deadline))
    return entries


def run_block(writes, words, timing=TIMING, shared=shares_slot):
    configuration = Configuration.from_writes(writes)
    entries = open_entries(words, timing)

    streams = [[] for _ in range(NUM_TILES)]
    for cycle, sector, number, data in sorted(words, key=lambda item: (item[0], item[1])):
        streams[sector].append((cycle, number, data))
    tiles = [run_tile(configuration.tiles[tile], streams[tile], timing, shared) for tile in range(NUM_TILES)]

    late = []
    flagged = 0
    for tile, result in enumerate(tiles):
        for crossing in result.crossings:
            time = crossing.record_time
            entry = next(
                (item for item in entries if item.number == crossing.number and item.opened <= time <= item.deadline),
                None,
            )
            # every record received is counted flagged, whether stored or late
            if crossing.record[0] & FLAG_MASK:
                flagged += 1
            if entry is None:
                late.append((tile, crossing))
                continue
            if entry.records[tile] is not None:
                raise ValueError(f"tile {tile} sent two records for open crossing {crossing.number:03x}")
            entry.records[tile] = crossing.record

    absent = 0
    duplicates = 0
    for entry in entries:
        entry.merge = merge(entry.records, configuration.top)
        absent += sum(1 for record in entry.records if record is None)
        duplicates += len(entry.merge.removed)

    counters = {
        TOP_CROSSINGS: len(entries),
        TOP_LATE_RECORDS: len(late),
        TOP_ABSENT_RECORDS: absent,
        TOP_DUPLICATES: duplicates,
        TOP_FLAGGED_RECORDS: flagged,
    }
    for tile, result in enumerate(tiles):
        for offset, value in result.counters().items():
            counters[tile_address(tile, offset)] = value
    counters = {address: min(COUNTER_MAX, value) for address, value in counters.items()}
    return BlockResult(entries=entries, tiles=tiles, late=late, counters=counters)
