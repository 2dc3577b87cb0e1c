#!/usr/bin/env python3
# =============================================================================
# make_cases.py -- writes the bench cases and their expected results
# =============================================================================
"""Writes tests/cases/<case>.hex for the top-level testbench.

Each file holds 256-bit records for $readmemh, one per line, in the layout
below. The stimulus records describe the program, the sync schedule and the
bus traffic of one case; the expected records come from model/xrf_model.py.
A row that the specification leaves open lists every allowed value, or one
value per landing-stage depth, and the bench accepts the outcomes that fit.

    [255:248] type  [247:240] a  [239:224] b  [223:192] c  [191:160] d
    [159:128] e     [127:0]   v
"""

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import xrf_model as xm  # noqa: E402

# -----------------------------------------------------------------------------
# Record types
# -----------------------------------------------------------------------------
REC_PROG = 0x01
REC_SYNC = 0x02
REC_STREAM = 0x03
REC_FLIP = 0x04
REC_VALID = 0x05
REC_ROW = 0x06
REC_RUN = 0x07
REC_REG = 0x08
REC_LAST = 0x09
REC_RESET = 0x0A
REC_PROBE = 0x0B
REC_END = 0x0C
REC_VALUE = 0x0E
REC_STOP = 0xFF

ROW_EXACT = 0
ROW_ANY_OF = 1
ROW_VARIANT = 2

# Stream valid modes and error kinds
MODE_VALID = 1
ERR_NONE = 0
ERR_SINGLE = 1
ERR_DOUBLE_CHECK = 3

# Words held between S2 and the channel select: the queue of 4 plus a landing
# stage of 1 to 4 words, whose depth the interface leaves open
BUFFER_VARIANTS = (5, 6, 7, 8)

MASK32 = 0xFFFFFFFF


# -----------------------------------------------------------------------------
# Word formula, mirrored in the bench
# -----------------------------------------------------------------------------
def mix32(value):
    x = value & MASK32
    x ^= x >> 16
    x = (x * 0x7FEB352D) & MASK32
    x ^= x >> 15
    x = (x * 0x846CA68B) & MASK32
    x ^= x >> 16
    return x


def word_hash(seed, bus, cycle, part):
    key = (cycle & 0xFFFFF) | (bus << 20) | (part << 24)
    return mix32(mix32(seed) ^ key)


def formula_data(seed, bus, cycle):
    data = 0
    for part in range(4):
        data |= word_hash(seed, bus, cycle, part) << (32 * part)
    return data


def formula_valid(mode):
    return 1 if mode == MODE_VALID else 0


def formula_error(kind, seed, bus, cycle):
    """Flips (data, check) of the error kind of a stream."""
    if kind == ERR_NONE:
        return 0, 0
    select = word_hash(seed, bus, cycle, 5)
    if kind == ERR_SINGLE:
        position = select % 144
        if position < 128:
            return 1 << position, 0
        return 0, 1 << (position - 128)
    half = (select >> 24) & 1
    first = select & 7
    second = (first + 1 + ((select >> 8) % 7)) & 7
    return 0, (1 << (8 * half + first)) | (1 << (8 * half + second))


# -----------------------------------------------------------------------------
# Traffic of one case
# -----------------------------------------------------------------------------
class Stream:
    def __init__(self, bus, start, length, mode, err, seed):
        self.bus = bus
        self.start = start
        self.length = length
        self.mode = mode
        self.err = err
        self.seed = seed


class Traffic:
    def __init__(self, clean):
        self.streams = {bus: [] for bus in range(xm.TILES)}
        self.order = []
        self.flips = {}
        self.valids = {}
        self.clean = clean

    def stream(self, bus, start, length, mode=MODE_VALID, err=ERR_NONE, seed=1):
        stream = Stream(bus, start, length, mode, err, seed)
        self.streams[bus].append(stream)
        self.order.append(stream)

    def flip(self, bus, cycle, data_flip, check_flip=0):
        self.flips[(bus, cycle)] = (data_flip, check_flip)

    def set_valid(self, bus, cycle, valid):
        self.valids[(bus, cycle)] = valid

    def word(self, bus, cycle):
        valid, data, check = 0, 0, 0
        for stream in self.streams[bus]:
            if stream.start <= cycle < stream.start + stream.length:
                data = formula_data(stream.seed, bus, cycle)
                self.clean[data] = (stream.seed, bus, cycle)
                valid = formula_valid(stream.mode)
                data_flip, check_flip = formula_error(stream.err, stream.seed, bus, cycle)
                check = xm.hsiao_encode(data) ^ check_flip
                data ^= data_flip
                break
        if (bus, cycle) in self.valids:
            valid = self.valids[(bus, cycle)]
        if (bus, cycle) in self.flips:
            data_flip, check_flip = self.flips[(bus, cycle)]
            data ^= data_flip
            check ^= check_flip
        return valid, data, check


# -----------------------------------------------------------------------------
# Cases and runs
# -----------------------------------------------------------------------------
def entry(start, count, spacing, row, bank, region):
    return xm.make_entry(start, count, spacing - 1, row, bank, region)


def unicast(bank):
    """(bank index, region mask) of a unicast entry to bank 0 to 7."""
    return bank % 4, 1 << (bank // 4)


class Case:
    def __init__(self, name, length, clean):
        self.name = name
        self.length = length
        self.program = {}
        self.write_program = True
        self.traffic = Traffic(clean)
        self.syncs = []
        self.resets = []
        self.probes = []
        self.entry_checks = []
        self.expect_collision = None
        self.note = ""


class Run:
    def __init__(self, name, overflow=False):
        self.name = name
        self.cases = []
        self.overflow = overflow
        self.clean = {}

    def case(self, suffix, length):
        case = Case("%s_%s" % (self.name, suffix), length, self.clean)
        self.cases.append(case)
        return case


def program_writes(model, case):
    """AHB entry writes (tile, entry, high, value) that the bench makes first."""
    writes = []
    if not case.write_program:
        return writes
    for tile in range(xm.TILES):
        for index in range(xm.ENTRIES):
            enabled = (model.program[tile][index] >> 46) & 3
            if (tile, index) not in case.program and enabled:
                writes.append((tile, index, 1, 0))
    for (tile, index), value in sorted(case.program.items()):
        writes.append((tile, index, 0, value & MASK32))
        writes.append((tile, index, 1, (value >> 32) & 0xFFFF))
    return writes


def simulate(run, buffer_words):
    model = xm.XrfModel(buffer_words=buffer_words)
    outcomes = []
    for case in run.cases:
        writes = program_writes(model, case)
        for tile, index, high, value in writes:
            model.write_entry_word(tile, index, high, value)
        result = model.run(case.traffic, case.syncs, case.resets, case.length)
        image = [list(rows) for rows in model.banks]
        registers = model.registers()
        entries = {}
        for tile, index in case.entry_checks:
            value = model.program[tile][index]
            entries[(tile, index)] = (value & MASK32, (value >> 32) & 0xFFFF)
        outcomes.append({"writes": writes, "result": result, "image": image,
                         "registers": registers, "entries": entries})
        model.clear_status()
    return outcomes


# -----------------------------------------------------------------------------
# Record output
# -----------------------------------------------------------------------------
def record(kind, a=0, b=0, c=0, d=0, e=0, v=0):
    value = ((kind & 0xFF) << 248) | ((a & 0xFF) << 240) | ((b & 0xFFFF) << 224)
    value |= ((c & MASK32) << 192) | ((d & MASK32) << 160) | ((e & MASK32) << 128)
    value |= v & ((1 << 128) - 1)
    return "%064x" % value


def image_records(case, images):
    """Rows of the expected bank image, as runs of formula words where possible."""
    lines = []
    clean = case.traffic.clean
    for bank in range(xm.BANKS):
        run = None
        for row in range(xm.ROWS):
            values = [image[bank][row] for image in images]
            first = values[0]
            if all(value == first for value in values):
                if first is None:
                    run = _flush(lines, run)
                    continue
                if isinstance(first, frozenset):
                    run = _flush(lines, run)
                    if None in first:
                        continue
                    choices = sorted(first)
                    assert len(choices) <= 4
                    lines.append(record(REC_ROW, bank, row, ROW_ANY_OF, len(choices), 0,
                                        choices[0]))
                    for choice in choices[1:]:
                        lines.append(record(REC_VALUE, v=choice))
                    continue
                if first in clean:
                    seed, bus, cycle = clean[first]
                    if (run is not None and run["seed"] == seed and run["bus"] == bus
                            and run["row0"] + run["rows"] == row
                            and (run["rows"] == 1 or run["cycle0"] + run["step"] * run["rows"] == cycle)):
                        if run["rows"] == 1:
                            run["step"] = cycle - run["cycle0"]
                        run["rows"] += 1
                        continue
                    run = _flush(lines, run)
                    run = {"bank": bank, "row0": row, "rows": 1, "seed": seed, "bus": bus,
                           "cycle0": cycle, "step": 0}
                    continue
                run = _flush(lines, run)
                lines.append(record(REC_ROW, bank, row, ROW_EXACT, 1, 0, first))
                continue
            run = _flush(lines, run)
            assert all(isinstance(value, int) for value in values), (case.name, bank, row)
            lines.append(record(REC_ROW, bank, row, ROW_VARIANT, len(values), 0, values[0]))
            for value in values[1:]:
                lines.append(record(REC_VALUE, v=value))
        _flush(lines, run)
    return lines


def _flush(lines, run):
    if run is not None:
        lines.append(record(REC_RUN, run["bank"], run["row0"], run["rows"], run["cycle0"],
                            run["seed"], (run["step"] & MASK32) << 32 | run["bus"]))
    return None


def register_records(all_registers):
    lines = []
    addresses = sorted(all_registers[0])
    for address in addresses:
        values = [registers[address] for registers in all_registers]
        mask = 0xFFFF
        if address % 0x200 == 0x1E0 and address < 0x1000:
            mask = 0x30F
        if address == 0x1008:
            mask = 0xFF
        if all(value == values[0] for value in values):
            lines.append(record(REC_REG, 0, 0, address, mask, values[0]))
        else:
            lines.append(record(REC_REG, len(values), 0, address, mask, values[0]))
            for value in values[1:]:
                lines.append(record(REC_VALUE, v=value))
    lines.append(record(REC_REG, 0, 0, 0x1004, 0x1, 0))
    return lines


def write_case(case, outcomes, script):
    base = outcomes[0]
    result = base["result"]
    lines = []
    for tile, index, high, value in base["writes"]:
        lines.append(record(REC_PROG, tile, 2 * index + high, 0, 0, value))
    for stream in case.traffic.order:
        lines.append(record(REC_STREAM, stream.bus, (stream.mode << 8) | stream.err,
                            stream.start, stream.length, stream.seed))
    for (bus, cycle), (data_flip, check_flip) in sorted(case.traffic.flips.items()):
        lines.append(record(REC_FLIP, bus, 0, cycle, 0, check_flip, data_flip))
    for (bus, cycle), valid in sorted(case.traffic.valids.items()):
        lines.append(record(REC_VALID, bus, valid, cycle))
    for cycle in case.syncs:
        lines.append(record(REC_SYNC, 0, 0, cycle))
    for cycle, duration in case.resets:
        lines.append(record(REC_RESET, 0, 0, cycle, duration))
    lines.append(record(REC_END, 0, 0, case.length))

    # Last write per bank and overall, identical in every variant or the latest
    last_any = -1
    for bank in range(xm.BANKS):
        edges = [outcome["result"].last_write.get(bank, -1) for outcome in outcomes]
        last = max(edges)
        last_any = max(last_any, last)
        lines.append(record(REC_LAST, bank, 0, last))
    lines.append(record(REC_LAST, 0xFF, 0, last_any))

    for tile, bank in case.probes:
        hits = [landing for landing in result.landings
                if landing.tile == tile and landing.bank == bank and landing.definite]
        assert hits, (case.name, tile, bank)
        first = min(hits, key=lambda landing: landing.edge)
        lines.append(record(REC_PROBE, bank, first.row, first.bus_cycle, first.edge, tile,
                            first.data))

    lines.extend(image_records(case, [outcome["image"] for outcome in outcomes]))
    lines.extend(register_records([outcome["registers"] for outcome in outcomes]))
    for (tile, index), (low, high) in sorted(base["entries"].items()):
        address = tile * 0x200 + 8 * index
        lines.append(record(REC_REG, 0, 0, address, MASK32, low))
        lines.append(record(REC_REG, 0, 0, address + 4, 0xFFFF, high))
    lines.append(record(REC_STOP))

    path = os.path.join(HERE, case.name + ".hex")
    with open(path, "w") as handle:
        handle.write("// Generated by %s from model/xrf_model.py; do not edit.\n" % script)
        handle.write("// Case %s. %s\n" % (case.name, case.note))
        for line in lines:
            handle.write(line + "\n")
    return result


def generate(run, script):
    depths = BUFFER_VARIANTS if run.overflow else (xm.DEFAULT_BUFFER_WORDS,)
    variants = [simulate(run, depth) for depth in depths]
    summary = []
    for index, case in enumerate(run.cases):
        outcomes = [variant[index] for variant in variants]
        result = write_case(case, outcomes, script)
        if case.expect_collision is not None:
            assert bool(result.collisions) == case.expect_collision, (case.name, result.collisions)
        summary.append((case.name, len(result.landings), len(result.collisions),
                        len(result.dropped)))
    return summary


# -----------------------------------------------------------------------------
# Common case pieces
# -----------------------------------------------------------------------------
def fill(run, seed_base):
    """Writes every row of every bank, tile i into bank i."""
    case = run.case("fill", xm.SYNC_LEAD + 256 + 4)
    case.note = "Every row of every bank from its own tile."
    for tile in range(xm.TILES):
        bank, region = unicast(tile)
        case.program[(tile, 0)] = entry(0, 256, 1, 0, bank, region)
        case.traffic.stream(tile, xm.SYNC_LEAD, 256, seed=seed_base + tile)
    case.syncs = [0]
    case.expect_collision = False
    return case


def sustained(run, suffix, tiles, words, seed_base, note):
    """Tile i keeps every word into bank i for the given number of cycles."""
    case = run.case(suffix, xm.SYNC_LEAD + words + 4)
    case.note = note
    for tile in range(xm.TILES):
        case.traffic.stream(tile, xm.SYNC_LEAD, words, seed=seed_base + tile)
    for tile in tiles:
        bank, region = unicast(tile)
        case.program[(tile, 0)] = entry(0, words, 1, 0, bank, region)
    case.syncs = [0]
    case.expect_collision = False
    return case


# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------
def run_workload():
    run = Run("workload")
    case = sustained(run, "full", range(8), 1200, 0x100,
                     "Eight buses kept every cycle, tile i into bank i.")
    case.probes = [(0, 0), (4, 4)]
    return run


def run_partial():
    run = Run("partial")
    case = run.case("two", xm.SYNC_LEAD + 1200 + 4)
    case.note = "Buses 0 and 5 kept every cycle, the other six not kept."
    for tile in range(xm.TILES):
        case.traffic.stream(tile, xm.SYNC_LEAD, 1200, seed=0x180 + tile)
    case.program[(0, 0)] = entry(0, 1200, 1, 0, 0, 1)
    case.program[(5, 0)] = entry(0, 1200, 1, 0, 1, 2)
    case.syncs = [0]
    case.probes = [(0, 0), (5, 5)]
    case.expect_collision = False
    return run


def run_idle():
    run = Run("idle")
    case = run.case("short", xm.SYNC_LEAD + 40)
    case.note = "A short phase before the idle window."
    case.program[(3, 0)] = entry(4, 16, 1, 100, 3, 1)
    case.traffic.stream(3, xm.SYNC_LEAD, 32, seed=0x1C0)
    case.syncs = [0]
    return run


def run_latency():
    run = Run("latency")
    window = 24
    case = run.case("pairs", xm.SYNC_LEAD + 32 * window + 8)
    case.note = "One word for every tile and bank pair, two pairs per window."
    for index in range(32):
        count = window * index
        pairs = ((index % 8, index // 8), ((index + 1) % 8, 4 + index // 8))
        for tile, bank in pairs:
            bank_index, region = unicast(bank)
            case.program[(tile, bank)] = entry(count, 1, 1, 32 + tile, bank_index, region)
            case.probes.append((tile, bank))
    for tile in range(xm.TILES):
        case.traffic.stream(tile, xm.SYNC_LEAD, 32 * window, seed=0x140 + tile)
    case.syncs = [0]
    case.expect_collision = False
    return run


def crossing_lines(size, width, base):
    """(start, spacing, count) of entries whose hits cross once for every pair.

    Count base + x + width * y stands for the point (x, y). Entry a hits the
    points x = a * (y - a), so entries a and b meet only at (a * b, a + b)
    and no three meet.
    """
    lines = []
    for local in range(size):
        rows = range(1, size) if local == 0 else range(local, local + size)
        points = [base + local * (y - local) + width * y for y in rows]
        lines.append((points[0], points[1] - points[0], len(points)))
    return lines


def run_program():
    run = Run("program")
    fill(run, 0x200)

    case = run.case("entries", xm.SYNC_LEAD + 1072)
    case.note = "Strides, several entries, multicast, row wrap, multi-hit, missed words."
    program = case.program
    program[(0, 0)] = entry(0, 4, 1, 0, 0, 1)
    program[(0, 1)] = entry(10, 6, 2, 20, 1, 1)
    program[(0, 5)] = entry(40, 5, 256, 60, 0, 1)
    program[(1, 0)] = entry(5, 10, 3, 250, 2, 3)
    program[(2, 0)] = entry(100, 8, 1, 100, 3, 1)
    program[(2, 7)] = entry(110, 4, 5, 120, 3, 2)
    program[(2, 12)] = entry(200, 3, 101, 130, 0, 2)
    program[(2, 20)] = entry(300, 5, 18, 7, 1, 2)
    program[(2, xm.ENTRIES - 1)] = entry(130, 2, 1, 140, 2, 1)
    program[(3, 2)] = entry(150, 3, 1, 10, 0, 2)
    program[(3, 9)] = entry(151, 3, 1, 50, 1, 2)
    program[(4, 0)] = entry(60, 6, 1, 70, 2, 2)
    program[(5, 3)] = entry(400, 3, 17, 220, 1, 1)
    program[(5, 4)] = entry(0, 0, 1, 200, 1, 1)
    program[(5, 6)] = entry(0, 5, 1, 210, 1, 0)
    program[(6, 0)] = entry(500, 12, 1, 30, 3, 3)
    program[(7, 1)] = entry(700, 3, 2, 245, 2, 2)
    program[(7, 30)] = entry(710, 20, 1, 240, 3, 2)
    for tile in range(xm.TILES):
        case.traffic.stream(tile, xm.SYNC_LEAD, 1070, seed=0x210 + tile)
    for count in (62, 64):
        case.traffic.set_valid(4, xm.SYNC_LEAD + count, 0)
    case.syncs = [0]
    case.expect_collision = False

    case = run.case("inflight", xm.SYNC_LEAD + 48)
    case.note = "A second sync with words in flight; the new phase misses until count 10."
    case.program[(0, 0)] = entry(0, 12, 1, 100, 0, 1)
    case.program[(6, 2)] = entry(1, 6, 2, 150, 1, 3)
    for tile in (0, 6):
        case.traffic.stream(tile, xm.SYNC_LEAD, 40, seed=0x220 + tile)
        for cycle in range(18, 28):
            case.traffic.set_valid(tile, cycle, 0)
    case.syncs = [0, 10]
    case.expect_collision = False

    # Entries 0, 9, 18 and 27 lie in different groups of eight. Every two of
    # them hit together exactly once, and the lower one lands the word.
    case = run.case("groups", xm.SYNC_LEAD + 128)
    case.note = "Entries of different groups hit together, two at a time."
    for group, (start, spacing, count) in enumerate(crossing_lines(4, 16, 8)):
        for tile in range(xm.TILES):
            bank, region = unicast((tile + group) % xm.BANKS)
            case.program[(tile, 9 * group)] = entry(start, count, spacing, 40 * group, bank, region)
    for tile in range(xm.TILES):
        case.traffic.stream(tile, xm.SYNC_LEAD, 120, seed=0x240 + tile)
    case.syncs = [0]
    case.expect_collision = False

    # Every two entries of a group hit together exactly once, at a count that
    # no lower entry hits. Tile 0 lands entry a of a group in bank a, so that
    # a merged landing of two entries would name another bank.
    case = run.case("pairs", xm.SYNC_LEAD + 4 * 1024 + 16)
    case.note = "Every pair of entries within a group hits together once."
    row = 0
    for group in range(4):
        first = 8 * group
        size = min(8, xm.ENTRIES - first)
        for local, (start, spacing, count) in enumerate(crossing_lines(size, 64, 16 + 1024 * group)):
            for tile in range(xm.TILES):
                bank, region = unicast((tile + local) % xm.BANKS)
                case.program[(tile, first + local)] = entry(start, count, spacing, row, bank, region)
            row += count
    assert row <= xm.ROWS
    for tile in range(xm.TILES):
        case.traffic.stream(tile, xm.SYNC_LEAD, 4 * 1024 + 8, seed=0x250 + tile)
    case.syncs = [0]
    case.expect_collision = False

    # Entry e of every tile hits at counts c0, c1 and c2 = ~c1 (16 bits), so
    # the counts that it loads after a hit have every bit both 0 and 1. The
    # tiles share the schedule and land in different banks.
    span = 0x8080
    case = run.case("all", xm.SYNC_LEAD + span + 8)
    case.note = "Every entry of every tile, three hits across count 0x8000."
    for index in range(xm.ENTRIES):
        low = 128 + 4 * index
        second = 0x7F00 + low
        spacing = 511 - 2 * low
        row = (254 + 8 * index) % xm.ROWS
        for tile in range(xm.TILES):
            bank, region = unicast((tile + index) % xm.BANKS)
            case.program[(tile, index)] = entry(second - spacing, 3, spacing, row, bank, region)
    for tile in range(xm.TILES):
        case.traffic.stream(tile, xm.SYNC_LEAD, span, seed=0x230 + tile)
    case.syncs = [0]
    case.expect_collision = False
    return run


def run_collision():
    run = Run("collision", overflow=True)
    fill(run, 0x400)

    case = run.case("banks", xm.SYNC_LEAD + 100)
    case.note = "Collisions, a held tile, a partial multicast win, a multicast that loses both."
    program = case.program
    program[(2, 0)] = entry(20, 1, 1, 90, 3, 1)
    program[(6, 0)] = entry(20, 1, 1, 90, 3, 1)
    program[(6, 1)] = entry(21, 1, 1, 95, 2, 1)
    program[(4, 0)] = entry(22, 1, 1, 95, 2, 1)
    program[(3, 0)] = entry(40, 1, 1, 20, 1, 3)
    program[(0, 0)] = entry(40, 1, 1, 60, 1, 1)
    program[(0, 1)] = entry(41, 1, 1, 20, 1, 2)
    program[(5, 0)] = entry(60, 1, 1, 70, 0, 3)
    program[(1, 0)] = entry(60, 1, 1, 71, 0, 1)
    program[(2, 1)] = entry(60, 1, 1, 72, 0, 2)
    program[(1, 1)] = entry(80, 1, 1, 33, 2, 2)
    program[(4, 1)] = entry(80, 2, 1, 33, 2, 2)
    program[(7, 0)] = entry(80, 1, 1, 33, 2, 2)
    for tile in range(xm.TILES):
        case.traffic.stream(tile, xm.SYNC_LEAD, 92, seed=0x410 + tile)
    case.syncs = [0]
    case.expect_collision = True

    case = run.case("overflow", xm.SYNC_LEAD + 90)
    case.note = "Tile 1 held behind tile 0 at bank 0 until its queue overflows."
    case.program[(0, 0)] = entry(0, 40, 1, 0, 0, 1)
    case.program[(1, 0)] = entry(2, 16, 1, 100, 0, 1)
    case.program[(1, 1)] = entry(70, 4, 1, 120, 0, 1)
    case.program[(1, 2)] = entry(20, 1, 1, 130, 1, 1)
    for tile in range(xm.TILES):
        case.traffic.stream(tile, xm.SYNC_LEAD, 82, seed=0x420 + tile)
    case.syncs = [0]
    case.expect_collision = True

    case = run.case("queues", xm.SYNC_LEAD + 290)
    case.note = "Tiles 1 to 7 held behind tile 0 at bank 0, twice, so every queue stores and wraps."
    case.program[(0, 0)] = entry(0, 70, 1, 0, 0, 1)
    case.program[(0, 1)] = entry(150, 70, 1, 150, 0, 1)
    for tile in range(1, xm.TILES):
        case.program[(tile, 0)] = entry(10, 6, 1, 70 + 6 * (tile - 1), 0, 1)
        case.program[(tile, 1)] = entry(160, 5, 1, 112 + 5 * (tile - 1), 0, 1)
    for tile in range(xm.TILES):
        case.traffic.stream(tile, xm.SYNC_LEAD, 230, seed=0x430 + tile)
    case.syncs = [0]
    case.expect_collision = True
    return run


def _three_bit_patterns():
    """Two half-word triple errors: one aliases to a data column, one does not."""
    aliased = None
    detected = None
    for first in range(56):
        for second in range(first + 1, 56):
            for third in range(second + 1, 56):
                syndrome = (xm.HSIAO_COLUMNS[first] ^ xm.HSIAO_COLUMNS[second]
                            ^ xm.HSIAO_COLUMNS[third])
                if aliased is None and syndrome in xm.COLUMN_INDEX:
                    aliased = (first, second, third)
                if (detected is None and syndrome not in xm.COLUMN_INDEX
                        and bin(syndrome).count("1") > 1):
                    detected = (first, second, third)
    return aliased, detected


def run_ecc():
    run = Run("ecc")
    case = run.case("errors", xm.SYNC_LEAD + 64)
    case.note = "Single and double errors in data and check bits of both halves."
    for tile in range(xm.TILES):
        bank, region = unicast(tile)
        case.program[(tile, 0)] = entry(0, 24, 1, 32, bank, region)
        case.traffic.stream(tile, xm.SYNC_LEAD, 56, seed=0x600 + tile)

    def bits(*positions):
        value = 0
        for position in positions:
            value |= 1 << position
        return value

    aliased, detected = _three_bit_patterns()
    lead = xm.SYNC_LEAD
    flips = {
        1: (bits(0), 0), 2: (bits(63), 0), 3: (bits(64), 0), 4: (bits(127), 0),
        5: (bits(56), 0), 6: (0, bits(0)), 7: (0, bits(7)), 8: (0, bits(8)),
        9: (0, bits(15)), 10: (bits(3, 70), 0), 11: (bits(5), bits(12)),
        12: (bits(1, 2), 0), 13: (bits(64, 100), 0), 14: (bits(10), bits(3)),
        15: (0, bits(9, 14)), 16: (bits(20, 80, 81), 0),
        17: (bits(*aliased), 0), 18: (bits(*[64 + bit for bit in detected]), 0),
    }
    for count, (data_flip, check_flip) in flips.items():
        case.traffic.flip(0, lead + count, data_flip, check_flip)

    rng = random.Random(0x5EC)
    for tile in range(1, xm.TILES):
        for count in rng.sample(range(24), 8):
            kind = rng.choice(("data", "check", "double", "double", "pair"))
            half = rng.randrange(2)
            if kind == "data":
                flip = (bits(64 * half + rng.randrange(64)), 0)
            elif kind == "check":
                flip = (0, bits(8 * half + rng.randrange(8)))
            elif kind == "pair":
                flip = (bits(rng.randrange(64), 64 + rng.randrange(64)), 0)
            else:
                first, second = rng.sample(range(72), 2)
                data_flip = 0
                check_flip = 0
                for position in (first, second):
                    if position < 64:
                        data_flip |= bits(64 * half + position)
                    else:
                        check_flip |= bits(8 * half + position - 64)
                flip = (data_flip, check_flip)
            case.traffic.flip(tile, lead + count, *flip)

    # Errors on words that are not kept, and on a kept word with valid low
    for tile in range(xm.TILES):
        for count in range(30, 36):
            case.traffic.flip(tile, lead + count, bits(count), bits(count % 16, (count + 3) % 16))
    case.traffic.set_valid(2, lead + 23, 0)
    case.traffic.flip(2, lead + 23, bits(7, 9), 0)
    case.syncs = [0]
    case.expect_collision = False
    return run


def run_reads():
    run = Run("reads")
    fill(run, 0x700)
    case = run.case("busy", xm.SYNC_LEAD + 72)
    case.note = "Banks 0 and 4 written every cycle for 64 cycles while they are read."
    case.program[(0, 0)] = entry(0, 64, 1, 0, 0, 1)
    case.program[(4, 0)] = entry(0, 64, 1, 0, 0, 2)
    case.traffic.stream(0, xm.SYNC_LEAD, 64, seed=0x710)
    case.traffic.stream(4, xm.SYNC_LEAD, 64, seed=0x714)
    case.syncs = [0]
    case.expect_collision = False
    return run


def run_phase():
    run = Run("phase")
    case = run.case("end", xm.SYNC_LEAD + 212)
    case.note = "Normal end of a phase after its last bank write."
    case.program[(1, 0)] = entry(0, 3, 100, 10, 1, 1)
    case.program[(6, 4)] = entry(30, 150, 1, 40, 2, 2)
    case.traffic.stream(1, xm.SYNC_LEAD, 204, seed=0x801)
    case.traffic.stream(6, xm.SYNC_LEAD, 204, seed=0x806)
    case.syncs = [0]

    case = run.case("empty", xm.SYNC_LEAD + 32)
    case.note = "A program with no live entry; one entry has count 0."
    case.program[(2, 0)] = entry(5, 0, 1, 0, 0, 1)
    case.traffic.stream(2, xm.SYNC_LEAD, 24, seed=0x812)
    case.syncs = [0]

    span = xm.COUNT_MAX + 1
    case = run.case("saturate", xm.SYNC_LEAD + span + 16)
    case.note = "Count saturation, long-stride entry, saturating counters."
    case.program[(0, 0)] = entry(0, 4095, 256, 0, 0, 1)
    for index in range(17):
        start = 4095 * index
        case.program[(2, index)] = entry(start, 4095, 1, start & 0xFF, 2, 1)
        case.program[(3, index)] = entry(start, 4095, 1, start & 0xFF, 3, 1)
    case.program[(4, 0)] = entry(65000, 536, 1, 0, 0, 2)
    case.program[(5, 0)] = entry(65535, 2, 1, 7, 1, 2)
    case.traffic.stream(0, xm.SYNC_LEAD, span + 16, seed=0x820)
    case.traffic.stream(2, xm.SYNC_LEAD, span + 16, err=ERR_SINGLE, seed=0x822)
    case.traffic.stream(3, xm.SYNC_LEAD, span + 16, err=ERR_DOUBLE_CHECK, seed=0x823)
    case.traffic.stream(4, xm.SYNC_LEAD + 64990, 562, seed=0x824)
    case.traffic.stream(5, xm.SYNC_LEAD + 65530, 22, seed=0x825)
    case.syncs = [0]
    case.expect_collision = False
    return run


def run_exch_reset():
    run = Run("exch_reset")
    fill(run, 0x900)
    lead = xm.SYNC_LEAD
    fall, hold = 38, 20
    first_cycle = fall + hold + xm.RESET_RELEASE_EDGES

    case = run.case("traffic", first_cycle + lead + 72)
    case.note = "Exchange reset in mid-traffic, then a sync in the first cycle out of reset."
    for tile in range(xm.TILES):
        bank, region = unicast(tile)
        case.program[(tile, 0)] = entry(0, 64, 1, 0, bank, region)
        case.traffic.stream(tile, lead, 64, seed=0x910 + tile)
        case.traffic.stream(tile, first_cycle + lead, 64, seed=0x918 + tile)
        case.entry_checks.append((tile, 0))
    case.syncs = [0, first_cycle]
    case.resets = [(fall, hold)]

    case = run.case("again", lead + 72)
    case.note = "The program again after the reset; it lands."
    for tile in range(xm.TILES):
        bank, region = unicast(tile)
        case.program[(tile, 0)] = entry(0, 64, 1, 64, bank, region)
        case.traffic.stream(tile, lead, 64, seed=0x920 + tile)
    case.syncs = [0]
    case.expect_collision = False

    fall, hold = 4, 3
    first_cycle = fall + hold + xm.RESET_RELEASE_EDGES
    case = run.case("idle", first_cycle + lead + 72)
    case.note = "Exchange reset in idle with gated tiles, then a sync: nothing lands."
    case.write_program = False
    for tile in range(xm.TILES):
        case.traffic.stream(tile, first_cycle + lead, 64, seed=0x928 + tile)
        case.entry_checks.append((tile, 0))
    case.syncs = [first_cycle]
    case.resets = [(fall, hold)]
    return run


def run_fab_reset():
    run = Run("fab_reset")
    case = run.case("traffic", xm.SYNC_LEAD + 200 + 4)
    case.note = "Landing goes on through fabric resets."
    for tile in range(xm.TILES):
        bank, region = unicast(tile)
        case.program[(tile, 0)] = entry(0, 200, 1, 0, bank, region)
        case.traffic.stream(tile, xm.SYNC_LEAD, 200, seed=0xA00 + tile)
    case.syncs = [0]
    case.expect_collision = False
    return run


def run_ahb():
    run = Run("ahb")
    case = run.case("status", xm.SYNC_LEAD + 208)
    case.note = "Sets every sticky flag and counter for the register tests."
    program = case.program
    program[(0, 0)] = entry(10, 3, 1, 10, 0, 1)
    program[(0, 1)] = entry(11, 1, 1, 20, 0, 1)
    program[(1, 0)] = entry(10, 4, 1, 10, 1, 1)
    program[(2, 0)] = entry(10, 4, 1, 10, 2, 1)
    program[(3, 0)] = entry(30, 1, 1, 40, 3, 1)
    program[(4, 0)] = entry(30, 1, 1, 41, 3, 1)
    program[(7, 0)] = entry(0, 200, 1, 0, 3, 2)
    for tile in range(xm.TILES):
        case.traffic.stream(tile, xm.SYNC_LEAD, 200, seed=0xB00 + tile)
    case.traffic.set_valid(1, xm.SYNC_LEAD + 12, 0)
    case.traffic.flip(2, xm.SYNC_LEAD + 11, 1 << 40, 0)
    case.traffic.flip(2, xm.SYNC_LEAD + 12, (1 << 90) | (1 << 91), 0)
    case.syncs = [0]
    case.expect_collision = True
    return run


RUNS = (run_workload, run_latency, run_partial, run_idle, run_program, run_collision,
        run_ecc, run_reads, run_phase, run_exch_reset, run_fab_reset, run_ahb)


def main():
    script = "tests/cases/make_cases.py"
    for old in os.listdir(HERE):
        if old.endswith(".hex"):
            os.remove(os.path.join(HERE, old))
    for make in RUNS:
        run = make()
        for name, landings, collisions, dropped in generate(run, script):
            print("%-22s landings %6d  collisions %3d  dropped %3d"
                  % (name, landings, collisions, dropped))


if __name__ == "__main__":
    main()
