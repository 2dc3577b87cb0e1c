#!/usr/bin/env python3
# =============================================================================
# xrf_model.py -- reference model of Dingo-XRF landing and status
# =============================================================================
"""Cycle model of the exchange phase, the tile match, the Hsiao decoder and the
landing arbitration of Dingo-XRF, as the interface specification states them.

Cycle numbers are exchange cycles counted from the start of a case. A word on
the bus pins in cycle T lands at edge T + LANDING_LATENCY unless a collision
holds it back. Bank rows hold an int, None (never written) or a frozenset of
the values that the specification allows (words in flight at a reset).
"""

# -----------------------------------------------------------------------------
# Constants
# -----------------------------------------------------------------------------
SYNC_LEAD = 8
LANDING_LATENCY = 8
READ_LATENCY = 4
READ_SLOTS = 6
ENTRIES = 31
RESET_HOLD = 8
COUNT_MAX = 65535
QUEUE_WORDS = 4
BANKS = 8
TILES = 8
ROWS = 256

# Edges from the fall of exch_rst_n to the logic entering reset, and from
# its rise to the first cycle out of reset
RESET_ENTRY_EDGES = 3
RESET_RELEASE_EDGES = 12

# Buffer of one tile between S2 and the channel select: the queue plus the
# landing stage. The interface states only the queue, so callers run the model
# for every plausible landing-stage depth and accept any of the outcomes.
DEFAULT_BUFFER_WORDS = QUEUE_WORDS + 2

# Arrival at the queue and departure from the landing stage, relative to the
# bus cycle and to the last bank write of a word
QUEUE_ARRIVAL = 4
LANDING_EXIT = 2

FLAG_MULTI_HIT = 0x1
FLAG_MISSED = 0x2
FLAG_OVERFLOW = 0x4
FLAG_UNCORRECTABLE = 0x8

MASK64 = (1 << 64) - 1

# -----------------------------------------------------------------------------
# Hsiao (72,64) code, one per half word
# -----------------------------------------------------------------------------
HSIAO_COLUMNS = (
    0x07, 0x0B, 0x0D, 0x0E, 0x13, 0x15, 0x16, 0x19,
    0x1A, 0x1C, 0x23, 0x25, 0x26, 0x29, 0x2A, 0x2C,
    0x31, 0x32, 0x34, 0x38, 0x43, 0x45, 0x46, 0x49,
    0x4A, 0x4C, 0x51, 0x52, 0x54, 0x58, 0x61, 0x62,
    0x64, 0x68, 0x70, 0x83, 0x85, 0x86, 0x89, 0x8A,
    0x8C, 0x91, 0x92, 0x94, 0x98, 0xA1, 0xA2, 0xA4,
    0xA8, 0xB0, 0xC1, 0xC2, 0xC4, 0xC8, 0xD0, 0xE0,
    0x1F, 0x3E, 0x7C, 0xF8, 0xF1, 0xE3, 0xC7, 0x8F,
)

COLUMN_INDEX = {column: bit for bit, column in enumerate(HSIAO_COLUMNS)}

_LANE_TABLES = []
for _lane in range(8):
    _table = []
    for _value in range(256):
        _syndrome = 0
        for _bit in range(8):
            if (_value >> _bit) & 1:
                _syndrome ^= HSIAO_COLUMNS[8 * _lane + _bit]
        _table.append(_syndrome)
    _LANE_TABLES.append(_table)

CLEAN = 0
CORRECTED = 1
UNCORRECTABLE = 2


def half_parity(data64):
    """XOR of the columns of the set bits of a 64-bit half."""
    syndrome = 0
    for lane in range(8):
        syndrome ^= _LANE_TABLES[lane][(data64 >> (8 * lane)) & 0xFF]
    return syndrome


def hsiao_encode(data128):
    """16 check bits of a 128-bit word, [7:0] for the low half."""
    low = half_parity(data128 & MASK64)
    high = half_parity((data128 >> 64) & MASK64)
    return low | (high << 8)


def decode_half(data64, check8):
    """Decode one half: (data, CLEAN | CORRECTED | UNCORRECTABLE)."""
    syndrome = check8 ^ half_parity(data64)
    if syndrome == 0:
        return data64, CLEAN
    if syndrome in COLUMN_INDEX:
        return data64 ^ (1 << COLUMN_INDEX[syndrome]), CORRECTED
    if bin(syndrome).count("1") == 1:
        return data64, CORRECTED
    return data64, UNCORRECTABLE


def hsiao_decode(data128, check16):
    """Decode a word: (landed data, CLEAN | CORRECTED | UNCORRECTABLE)."""
    low, low_status = decode_half(data128 & MASK64, check16 & 0xFF)
    high, high_status = decode_half((data128 >> 64) & MASK64, (check16 >> 8) & 0xFF)
    if UNCORRECTABLE in (low_status, high_status):
        return data128, UNCORRECTABLE
    if CORRECTED in (low_status, high_status):
        return low | (high << 64), CORRECTED
    return data128, CLEAN


# -----------------------------------------------------------------------------
# Match entries
# -----------------------------------------------------------------------------
def make_entry(start, count, stride, row, bank, region):
    """48-bit entry from its fields (stride is the spacing minus one)."""
    assert 0 <= start <= 0xFFFF and 0 <= count <= 0xFFF and 0 <= stride <= 0xFF
    assert 0 <= row <= 0xFF and 0 <= bank <= 3 and 0 <= region <= 3
    return (start | (count << 16) | (stride << 28) | (row << 36)
            | (bank << 44) | (region << 46))


def entry_fields(value):
    return {
        "start": value & 0xFFFF,
        "count": (value >> 16) & 0xFFF,
        "stride": (value >> 28) & 0xFF,
        "row": (value >> 36) & 0xFF,
        "bank": (value >> 44) & 0x3,
        "region": (value >> 46) & 0x3,
    }


class _LiveEntry:
    __slots__ = ("index", "next_hit", "remaining", "spacing", "row", "bank", "region")

    def __init__(self, index, fields):
        self.index = index
        self.next_hit = fields["start"]
        self.remaining = fields["count"]
        self.spacing = fields["stride"] + 1
        self.row = fields["row"]
        self.bank = fields["bank"]
        self.region = fields["region"]


class _Phase:
    def __init__(self, count0_cycle, program):
        self.count0 = count0_cycle
        self.tiles = []
        for tile in range(TILES):
            live = []
            for index in range(ENTRIES):
                value = program[tile][index]
                fields = entry_fields(value)
                if fields["region"] != 0 and fields["count"] != 0:
                    live.append(_LiveEntry(index, fields))
            self.tiles.append(live)


# -----------------------------------------------------------------------------
# Landed words
# -----------------------------------------------------------------------------
class Word:
    """One kept word on its way to the banks."""

    __slots__ = ("tile", "bus_cycle", "count", "data", "row", "banks", "pending",
                 "ready", "writes", "finish", "status")

    def __init__(self, tile, bus_cycle, count, data, row, banks, status):
        self.tile = tile
        self.bus_cycle = bus_cycle
        self.count = count
        self.data = data
        self.row = row
        self.banks = banks
        self.pending = set(banks)
        self.ready = None
        self.writes = {}
        self.finish = None
        self.status = status


class Landing:
    """Result record of one bank write."""

    __slots__ = ("edge", "bank", "row", "data", "tile", "bus_cycle", "count", "definite")

    def __init__(self, edge, bank, row, data, tile, bus_cycle, count, definite):
        self.edge = edge
        self.bank = bank
        self.row = row
        self.data = data
        self.tile = tile
        self.bus_cycle = bus_cycle
        self.count = count
        self.definite = definite

    def __repr__(self):
        return ("Landing(edge=%d bank=%d row=%d tile=%d bus_cycle=%d count=%d %s)"
                % (self.edge, self.bank, self.row, self.tile, self.bus_cycle,
                   self.count, "definite" if self.definite else "maybe"))


class CaseResult:
    def __init__(self):
        self.landings = []
        self.last_write = {}
        self.dropped = []
        self.collisions = []


# -----------------------------------------------------------------------------
# Block model
# -----------------------------------------------------------------------------
class XrfModel:
    """State of one xrf_top as seen from its ports, across the cases of a run."""

    def __init__(self, buffer_words=DEFAULT_BUFFER_WORDS):
        self.buffer_words = buffer_words
        self.banks = [[None] * ROWS for _ in range(BANKS)]
        # Entry bits other than the region mask have no reset; 0 stands for unknown
        self.program = [[0] * ENTRIES for _ in range(TILES)]
        self.flags = [0] * TILES
        self.corrected = [0] * TILES
        self.uncorrectable = [0] * TILES
        self.landed = [0] * BANKS
        self.collision = 0
        self._last_finish = [-1] * TILES

    # Configuration ------------------------------------------------------------
    def write_entry_word(self, tile, entry, high, value32):
        """AHB write to ENTRY_LO (high = 0) or ENTRY_HI (high = 1)."""
        old = self.program[tile][entry]
        if high:
            self.program[tile][entry] = (old & 0xFFFFFFFF) | ((value32 & 0xFFFF) << 32)
        else:
            self.program[tile][entry] = (old & ~0xFFFFFFFF) | (value32 & 0xFFFFFFFF)

    def clear_status(self):
        """What the bench does after each case: clear flags and counters."""
        self.flags = [0] * TILES
        self.corrected = [0] * TILES
        self.uncorrectable = [0] * TILES
        self.landed = [0] * BANKS
        self.collision = 0

    def exchange_reset(self):
        self.clear_status()
        for tile in range(TILES):
            for entry in range(ENTRIES):
                self.program[tile][entry] &= ~(0x3 << 46)

    # Status read back ----------------------------------------------------------
    def registers(self):
        """Expected register words: {byte address: value}."""
        regs = {}
        for tile in range(TILES):
            base = tile * 0x200
            regs[base + 0x1E0] = self.flags[tile]
            regs[base + 0x1E4] = self.corrected[tile]
            regs[base + 0x1E8] = self.uncorrectable[tile]
        regs[0x1008] = self.collision
        for bank in range(BANKS):
            regs[0x1010 + 4 * bank] = self.landed[bank]
        return regs

    # Exchange phase -------------------------------------------------------------
    def run(self, traffic, syncs=(), resets=(), length=0):
        """Simulate a case.

        traffic.word(bus, cycle) gives (valid, data, check) for every cycle.
        syncs are the cycles with xs_sync high. resets are (cycle, duration):
        exch_rst_n falls inside cycle X and rises inside cycle X + duration.
        A reset falls while the landing path is idle or in a case without
        collisions, so the words it cuts are known exactly.
        Bus words and syncs are taken in cycles 0 to length - 1.
        """
        result = CaseResult()
        sync_set = set(syncs)
        reset_at = {cycle: duration for cycle, duration in resets}
        phases = []
        arriving = [[] for _ in range(TILES)]
        buffered = [[] for _ in range(TILES)]
        events = []
        out_of_reset = 0
        self._last_finish = [-1] * TILES

        cycle = 0
        while True:
            busy = any(arriving[t] or buffered[t] for t in range(TILES))
            if cycle >= length and not busy:
                break
            if cycle > length + 100000:
                raise RuntimeError("landing path never drained")

            # The logic enters reset at the third edge after the fall, so the
            # bus words of the fall cycle and the next are still captured
            fall = cycle - (RESET_ENTRY_EDGES - 1)
            if fall in reset_at:
                self._reset_in_flight(fall, events, arriving, buffered)
                phases = []
                self.exchange_reset()
                out_of_reset = fall + reset_at[fall] + RESET_RELEASE_EDGES

            # Arbitration for the write at edge cycle + 2
            self._arbitrate(cycle + 2, buffered, events, result)

            # Queue arrivals at this edge
            for tile in range(TILES):
                while arriving[tile] and arriving[tile][0].bus_cycle + QUEUE_ARRIVAL == cycle:
                    word = arriving[tile].pop(0)
                    occupancy = sum(1 for held in buffered[tile]
                                    if held.finish is None or held.finish - LANDING_EXIT > cycle)
                    if occupancy >= self.buffer_words:
                        self.flags[tile] |= FLAG_OVERFLOW
                        result.dropped.append(word)
                    else:
                        buffered[tile].append(word)

            # Bus words and sync of this cycle
            if cycle < length and cycle >= out_of_reset:
                if cycle in sync_set:
                    phases.append(_Phase(cycle + SYNC_LEAD, self.program))
                while len(phases) > 1 and phases[1].count0 <= cycle:
                    phases.pop(0)
                if phases and phases[0].count0 <= cycle:
                    self._match(phases[0], cycle, traffic, arriving)

            cycle += 1

        self._apply(events, result)
        return result

    def _match(self, phase, cycle, traffic, arriving):
        count = cycle - phase.count0
        if count > COUNT_MAX:
            return
        for tile in range(TILES):
            live = phase.tiles[tile]
            if not live:
                continue
            hits = [entry for entry in live if entry.next_hit == count]
            if hits:
                if len(hits) > 1:
                    self.flags[tile] |= FLAG_MULTI_HIT
                winner = min(hits, key=lambda entry: entry.index)
                row = winner.row
                banks = [4 * group + winner.bank for group in (0, 1)
                         if (winner.region >> group) & 1]
                for entry in hits:
                    entry.next_hit += entry.spacing
                    entry.remaining -= 1
                    entry.row = (entry.row + 1) & 0xFF
                valid, data, check = traffic.word(tile, cycle)
                if not valid:
                    self.flags[tile] |= FLAG_MISSED
                else:
                    landed, status = hsiao_decode(data, check)
                    if status == CORRECTED:
                        self.corrected[tile] = min(self.corrected[tile] + 1, COUNT_MAX)
                    elif status == UNCORRECTABLE:
                        self.uncorrectable[tile] = min(self.uncorrectable[tile] + 1, COUNT_MAX)
                        self.flags[tile] |= FLAG_UNCORRECTABLE
                    arriving[tile].append(Word(tile, cycle, count, landed, row, banks, status))
                phase.tiles[tile] = [entry for entry in live if entry.remaining > 0]
            if count == COUNT_MAX and phase.tiles[tile]:
                self.flags[tile] |= FLAG_MISSED
                phase.tiles[tile] = []

    def _arbitrate(self, edge, buffered, events, result):
        requests = {}
        for tile in range(TILES):
            for word in buffered[tile]:
                if word.finish is not None:
                    continue
                word.ready = max(word.bus_cycle + LANDING_LATENCY, self._last_finish[tile] + 1)
                if word.ready <= edge:
                    for bank in word.pending:
                        requests.setdefault(bank, []).append(word)
                break
        for bank, words in requests.items():
            if len(words) > 1:
                self.collision |= 1 << bank
                result.collisions.append((edge, bank, sorted(word.tile for word in words)))
            winner = min(words, key=lambda word: word.tile)
            winner.pending.discard(bank)
            winner.writes[bank] = edge
            self.landed[bank] = min(self.landed[bank] + 1, COUNT_MAX)
            events.append(Landing(edge, bank, winner.row, winner.data, winner.tile,
                                  winner.bus_cycle, winner.count, True))
        for tile in range(TILES):
            for word in buffered[tile]:
                if word.finish is None and word.ready is not None and not word.pending:
                    word.finish = max(word.writes.values())
                    self._last_finish[tile] = word.finish
            # Drop words that have left the landing stage
            buffered[tile] = [word for word in buffered[tile]
                              if word.finish is None or word.finish - LANDING_EXIT > edge - 2]

    def _reset_in_flight(self, fall, events, arriving, buffered):
        # Writes after the fall, and words captured before the logic entered
        # reset, may or may not land
        for event in events:
            if event.edge > fall:
                event.definite = False
        for tile in range(TILES):
            for word in buffered[tile] + arriving[tile]:
                for bank in word.pending:
                    events.append(Landing(fall + 1, bank, word.row, word.data, word.tile,
                                          word.bus_cycle, word.count, False))
                word.pending = set()
            buffered[tile] = []
            arriving[tile] = []

    def _apply(self, events, result):
        events.sort(key=lambda event: event.edge)
        for event in events:
            result.landings.append(event)
            old = self.banks[event.bank][event.row]
            if event.definite:
                self.banks[event.bank][event.row] = event.data
                result.last_write[event.bank] = max(result.last_write.get(event.bank, -1),
                                                    event.edge)
            else:
                choices = old if isinstance(old, frozenset) else frozenset([old])
                self.banks[event.bank][event.row] = choices | {event.data}


# -----------------------------------------------------------------------------
# Self-check of the code table
# -----------------------------------------------------------------------------
def _check_columns():
    weight3 = [value for value in range(256) if bin(value).count("1") == 3]
    assert list(HSIAO_COLUMNS[:56]) == weight3
    rotations = []
    value = 0x1F
    for _ in range(8):
        rotations.append(value)
        value = ((value << 1) | (value >> 7)) & 0xFF
    assert list(HSIAO_COLUMNS[56:]) == rotations
    for bit in range(8):
        assert sum(1 for column in HSIAO_COLUMNS if (column >> bit) & 1) == 26


_check_columns()


if __name__ == "__main__":
    import random

    rng = random.Random(1)
    for _ in range(2000):
        data = rng.getrandbits(128)
        check = hsiao_encode(data)
        assert hsiao_decode(data, check) == (data, CLEAN)
        bit = rng.randrange(144)
        if bit < 128:
            assert hsiao_decode(data ^ (1 << bit), check) == (data, CORRECTED)
        else:
            assert hsiao_decode(data, check ^ (1 << (bit - 128))) == (data, CORRECTED)
        half = rng.randrange(2)
        first, second = rng.sample(range(72), 2)
        flipped_data, flipped_check = data, check
        for position in (first, second):
            if position < 64:
                flipped_data ^= 1 << (64 * half + position)
            else:
                flipped_check ^= 1 << (8 * half + position - 64)
        assert hsiao_decode(flipped_data, flipped_check) == (flipped_data, UNCORRECTABLE)
    print("xrf_model: Hsiao self-test passed")
