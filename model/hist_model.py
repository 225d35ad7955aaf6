#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gen_log_table import log_table  # noqa: E402

PARTITIONS = 4
LANES_PER_PARTITION = 8
LANES = PARTITIONS * LANES_PER_PARTITION
SYMBOLS = 256
WORDS = 64
COUNTER_MAX = (1 << 16) - 1
MERGE_SUM_BITS = 19
COUNT_BITS = 21
MIN_BLOCK_BEATS = 512
BEAT_BITS = 256

CTRL = 0x00
BLOCK_BEATS = 0x04

TABLE = log_table()


# COST
def log_fixed(count):
    if count <= 1:
        return 0
    lead = count.bit_length() - 1
    if lead >= 6:
        mantissa = (count >> (lead - 6)) & 63
    else:
        mantissa = (count << (6 - lead)) & 63
    return (lead << 12) + TABLE[mantissa]


def entropy_term(count):
    return count * log_fixed(count)


def block_cost(counts):
    total = sum(counts)
    difference = entropy_term(total) - sum(entropy_term(c) for c in counts)
    assert difference >= 0
    cost = difference >> 6
    assert cost < (1 << 32)
    return cost


# HISTOGRAM STREAM
def hist_beats(counts):
    beats = []
    for i in range(SYMBOLS // 4):
        beat = 0
        for j in range(4):
            beat |= counts[4 * i + j] << (24 * j)
        beats.append(beat)
    return beats


def digest(counts):
    return sum((symbol + 1) * count for symbol, count in enumerate(counts)) & 0xFFFFFFFF


# LANES AND PARTITIONS
class Lane:
    def __init__(self):
        self.words = [[0, 0, 0, 0] for _ in range(WORDS)]

    def count(self, symbol):
        word = self.words[symbol >> 2]
        word[symbol & 3] += 1
        assert word[symbol & 3] <= COUNTER_MAX, "lane counter overflow"

    def read_and_clear(self, address):
        fields = self.words[address]
        self.words[address] = [0, 0, 0, 0]
        return fields


class Partition:
    def __init__(self):
        self.lanes = [Lane() for _ in range(LANES_PER_PARTITION)]

    def merge_word(self, address):
        sums = [0, 0, 0, 0]
        for lane in self.lanes:
            for j, field in enumerate(lane.read_and_clear(address)):
                sums[j] += field
        assert max(sums) < (1 << MERGE_SUM_BITS)
        return sums


class Block:
    def __init__(self, number, counts, cost_en, hist_en, beats):
        self.number = number
        self.counts = counts
        self.total = sum(counts)
        self.digest = digest(counts)
        self.beats = beats
        self.cost = block_cost(counts) if cost_en else None
        self.hist = hist_beats(counts) if hist_en else []


class HistEngine:
    def __init__(self):
        self.partitions = [Partition() for _ in range(PARTITIONS)]
        self.banks = [[None] * WORDS, [None] * WORDS]
        self.totals = [0, 0]
        self.ctrl = 0x7
        self.block_beats = MIN_BLOCK_BEATS
        self.block_count = 0
        self.active = None
        self.blocks = []

    def write(self, address, value):
        if address == CTRL:
            self.ctrl = value & 0xF
        elif address == BLOCK_BEATS:
            self.block_beats = max(value & 0xFFFF, MIN_BLOCK_BEATS)

    def accept(self, beat):
        if self.active is None:
            self.active = {"ctrl": self.ctrl, "beats": self.block_beats, "seen": 0}
        if self.active["ctrl"] & 1:
            for k in range(LANES):
                symbol = (beat >> (8 * k)) & 0xFF
                partition, lane = divmod(k, LANES_PER_PARTITION)
                self.partitions[partition].lanes[lane].count(symbol)
        self.active["seen"] += 1
        if self.active["seen"] == self.active["beats"]:
            self.merge()

    def merge(self):
        settings = self.active
        self.active = None
        number = (self.block_count + 1) & 0xFFFFFFFF
        bank = number % 2
        total = 0
        for address in range(WORDS):
            counts = [0, 0, 0, 0]
            for partition in self.partitions:
                for j, value in enumerate(partition.merge_word(address)):
                    counts[j] += value
            assert max(counts) < (1 << COUNT_BITS)
            self.banks[bank][address] = counts
            total += sum(counts)
        self.totals[bank] = total
        self.block_count = number
        counts = [self.banks[bank][s >> 2][s & 3] for s in range(SYMBOLS)]
        assert sum(counts) == total
        ctrl = settings["ctrl"]
        self.blocks.append(Block(number, counts, bool(ctrl & 2), bool(ctrl & 4), settings["beats"]))


# STIMULUS FILES
def parse_beat(text):
    value = int(text, 16)
    if value >> BEAT_BITS:
        raise ValueError(f"beat wider than 256 bits: {text}")
    return value


def run_case(path):
    engine = HistEngine()
    name = Path(path).stem
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        command, arguments = words[0], words[1:]
        try:
            if command == "name":
                name = arguments[0]
            elif command == "write":
                engine.write(int(arguments[0], 0), int(arguments[1], 0))
            elif command == "beat":
                engine.accept(parse_beat(arguments[0]))
            elif command == "repeat":
                beat = parse_beat(arguments[1])
                for _ in range(int(arguments[0], 0)):
                    engine.accept(beat)
            elif command == "pattern":
                beats = [parse_beat(text) for text in arguments[1:]]
                for index in range(int(arguments[0], 0)):
                    engine.accept(beats[index % len(beats)])
            else:
                raise ValueError(f"unknown command {command}")
        except (IndexError, ValueError) as error:
            raise SystemExit(f"{path}:{number}: {error}")
    if engine.active is not None:
        raise SystemExit(f"{path}: the last block is not complete ({engine.active['seen']} beats)")
    return name, engine.blocks


def case_line(name, block):
    cost = "-" if block.cost is None else str(block.cost)
    return f"CASE {name} block {block.number} total {block.total} cost {cost} digest {block.digest:08x}"


# SELF-TEST
def self_test():
    failures = []

    def expect(what, got, want):
        if got != want:
            failures.append(f"{what}: got {got}, expected {want}")

    expect("T[0]", TABLE[0], 0)
    expect("T[32]", TABLE[32], 2396)
    expect("T[63]", TABLE[63], 4050)
    expect("L(1)", log_fixed(1), 0)
    expect("L(2)", log_fixed(2), 4096)
    expect("L(3)", log_fixed(3), 4096 + TABLE[32])
    expect("L(16384)", log_fixed(16384), 14 * 4096)

    # One symbol: N log2 N - c log2 c with c = N is zero.
    engine = HistEngine()
    for _ in range(512):
        engine.accept(int("41" * 32, 16))
    block = engine.blocks[0]
    expect("one-symbol total", block.total, 16384)
    expect("one-symbol cost", block.cost, 0)
    expect("one-symbol beat 16", block.hist[16], 16384 << 24)

    # Two symbols of count c each: L(2c) = L(c) + 4096, so f(2c) - 2 f(c) = 8192 c
    # and the cost is 8192 c / 64 = 128 c, one bit per byte.
    c = 8192
    expect("two-symbol formula", (entropy_term(2 * c) - 2 * entropy_term(c)) >> 6, 128 * c)
    engine = HistEngine()
    engine.write(BLOCK_BEATS, 100)
    expect("BLOCK_BEATS below 512", engine.block_beats, 512)
    for index in range(512):
        engine.accept(int(("41" if index % 2 else "7e") * 32, 16))
    block = engine.blocks[0]
    expect("two-symbol cost", block.cost, 128 * c)
    expect("two-symbol beat 16", block.hist[16], c << 24)
    expect("two-symbol beat 31", block.hist[31], c << 48)

    # Count enable off: the block still merges, with nothing counted.
    engine.write(CTRL, 0x6)
    for _ in range(512):
        engine.accept(int("41" * 32, 16))
    block = engine.blocks[1]
    expect("count_en off block number", block.number, 2)
    expect("count_en off total", block.total, 0)
    expect("count_en off cost", block.cost, 0)

    for failure in failures:
        print(f"FAIL {failure}")
    print("self-test " + ("failed" if failures else "passed"))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Expected histograms and costs of hist_engine for a stimulus file.")
    parser.add_argument("case", nargs="?", help="stimulus file from tests/cases")
    parser.add_argument("--hist", action="store_true", help="print the 64 histogram beats of every block")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    if args.self_test:
        return self_test()
    if not args.case:
        parser.error("give a stimulus file or --self-test")
    name, blocks = run_case(args.case)
    for block in blocks:
        print(case_line(name, block))
        if args.hist and block.hist:
            for index, beat in enumerate(block.hist):
                print(f"  beat {index:2d} {beat:024x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
