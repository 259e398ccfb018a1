#!/usr/bin/env python3
"""Reference model of the Zouerat-PSS save image, its CRC-32 and a restore."""

import argparse
import random
import sys
import zlib
from dataclasses import dataclass, field
from enum import IntEnum
from pathlib import Path

MASK32 = 0xFFFFFFFF
MASK64 = 0xFFFFFFFFFFFFFFFF
CRC_POLY = 0xEDB88320

# image layout
MAGIC = 0x5353505A
VERSION = 0x00000001
VALID = 0x56414C44
HEADER_WORDS = 64
BEAT_BYTES = 64
BURST_BYTES = 256
STATE_OFFSET = 0x100
STATE_BYTES = 1024
BIN_OFFSET = 0x500
ENTRY_BYTES = 16
ENTRIES_PER_BURST = BURST_BYTES // ENTRY_BYTES
LINES_PER_SLOT = 256
SLOT_BYTES = LINES_PER_SLOT * BEAT_BYTES
SLOTS_MAX = 16
STATE_WORDS_MAX = 128
BIN_ENTRIES_MAX = 256

REPOSITORY = Path(__file__).resolve().parent.parent
CASE_DIRECTORY = REPOSITORY / "tests" / "cases"


class Result(IntEnum):
    OK = 0
    REJECTED = 1
    NO_CONFIG = 2
    BAD_SLOT_COUNT = 3
    TOKEN_ORDER = 4
    DRAIN_TIMEOUT = 5
    OVERFLOW = 6
    AXI_ERROR = 7
    BAD_HEADER = 8
    CRC_MISMATCH = 9
    RESET_ABORT = 10


# test patterns

def splitmix64(x):
    z = (x + 0x9E3779B97F4A7C15) & MASK64
    z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
    z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & MASK64
    return z ^ (z >> 31)


def tile_word(context, slot, line, word):
    return splitmix64((1 << 56) | (context << 48) | (slot << 32) | (line << 16) | word)


def state_word(context, index):
    return splitmix64((2 << 56) | (context << 48) | index)


def bin_entry(context, index):
    low = splitmix64((3 << 56) | (context << 48) | (2 * index))
    high = splitmix64((3 << 56) | (context << 48) | (2 * index + 1))
    return (high << 64) | low


@dataclass(frozen=True)
class Case:
    name: str
    context: int
    slots: int
    state_words: int
    bin_entries: int


CASES = (
    Case("workload", 1, 16, 128, 200),
    Case("single", 2, 1, 0, 0),
    Case("small", 3, 2, 100, 17),
    Case("bins_full", 4, 3, 1, 256),
    Case("bins_one", 5, 2, 128, 1),
    Case("bins_sixteen", 6, 4, 64, 16),
)


@dataclass
class ContextData:
    """What the stages and the tile buffer hold for one context."""
    state: list
    bins: list
    tiles: list = field(default_factory=list)

    @classmethod
    def from_case(cls, case, flip_bit=None):
        state = [state_word(case.context, i) for i in range(case.state_words)]
        bins = [bin_entry(case.context, j) for j in range(case.bin_entries)]
        tiles = []
        for slot in range(case.slots):
            lines = bytearray()
            for line in range(LINES_PER_SLOT):
                for word in range(8):
                    lines += tile_word(case.context, slot, line, word).to_bytes(8, "little")
            tiles.append(lines)
        # Deliberate corruption for the self-test's negative run: one bit of slot 0, line 0.
        if flip_bit is not None:
            tiles[0][flip_bit // 8] ^= 1 << (flip_bit % 8)
        return cls(state, bins, [bytes(t) for t in tiles])


# sections

def bin_bursts(entries):
    return (entries + ENTRIES_PER_BURST - 1) // ENTRIES_PER_BURST


def state_section(words):
    data = bytearray(STATE_BYTES)
    for i, value in enumerate(words[:STATE_WORDS_MAX]):
        data[8 * i:8 * i + 8] = value.to_bytes(8, "little")
    return bytes(data)


def bin_section(entries):
    data = bytearray(bin_bursts(len(entries)) * BURST_BYTES)
    for j, value in enumerate(entries):
        data[ENTRY_BYTES * j:ENTRY_BYTES * (j + 1)] = value.to_bytes(ENTRY_BYTES, "little")
    return bytes(data)


def slot_offset(bursts, slot):
    return BIN_OFFSET + BURST_BYTES * bursts + SLOT_BYTES * slot


def header_words(slots, state_count, bin_count, state_crc, bin_crc, slot_crcs, valid=True):
    words = [0] * HEADER_WORDS
    words[0] = MAGIC
    words[1] = VERSION
    words[2] = slots
    words[3] = state_count
    words[4] = bin_count
    words[5] = bin_bursts(bin_count)
    words[6] = state_crc
    words[7] = bin_crc
    for slot, crc in enumerate(slot_crcs):
        words[8 + slot] = crc
    words[63] = VALID if valid else 0
    return words


def words_to_bytes(words):
    return b"".join(w.to_bytes(4, "little") for w in words)


def bytes_to_words(data):
    return [int.from_bytes(data[4 * w:4 * w + 4], "little") for w in range(len(data) // 4)]


# save

@dataclass
class SaveResult:
    result: Result
    image: bytes
    header: list


def save(data, slots, crc=zlib.crc32):
    """Image written by a save that ends normally (no AXI error).

    On OVERFLOW the sections are still written but the header stays the cleared one.
    """
    overflow = len(data.state) > STATE_WORDS_MAX or len(data.bins) > BIN_ENTRIES_MAX
    state = state_section(data.state[:STATE_WORDS_MAX])
    bins = bin_section(data.bins[:BIN_ENTRIES_MAX])
    bursts = len(bins) // BURST_BYTES
    tiles = data.tiles[:slots]
    header = header_words(slots, min(len(data.state), STATE_WORDS_MAX),
                          min(len(data.bins), BIN_ENTRIES_MAX),
                          crc(state), crc(bins), [crc(t) for t in tiles],
                          valid=not overflow)
    if overflow:
        image_header = [0] * HEADER_WORDS
        result = Result.OVERFLOW
    else:
        image_header = header
        result = Result.OK
    image = words_to_bytes(image_header) + state + bins + b"".join(tiles)
    assert len(image) == slot_offset(bursts, slots)
    return SaveResult(result, image, header)


# restore

@dataclass
class RestoreResult:
    result: Result
    error_address: int = 0
    state: list = field(default_factory=list)
    bins: list = field(default_factory=list)
    tiles: list = field(default_factory=list)


def header_ok(words):
    slots, state_count, bin_count, bursts = words[2], words[3], words[4], words[5]
    return (words[0] == MAGIC and words[1] == VERSION and words[63] == VALID
            and 1 <= slots <= SLOTS_MAX and state_count <= STATE_WORDS_MAX
            and bin_count <= BIN_ENTRIES_MAX and bursts == bin_bursts(bin_count))


def restore(image, image_base=0, error_offsets=(), crc=zlib.crc32):
    """Restore from an image in memory.

    error_offsets holds the image offsets of bursts whose read returns SLVERR or DECERR.
    An AXI error outranks a CRC mismatch, and the reported address is the lowest failing
    burst, which is also the first one retired because bursts retire in address order.
    """
    def first_error(start, length):
        failing = [o for o in sorted(error_offsets) if start <= o < start + length]
        return failing[0] if failing else None

    failing = first_error(0, BURST_BYTES)
    if failing is not None:
        return RestoreResult(Result.AXI_ERROR, image_base + failing)
    words = bytes_to_words(image[:BURST_BYTES])
    if not header_ok(words):
        return RestoreResult(Result.BAD_HEADER)

    slots, state_count, bin_count, bursts = words[2], words[3], words[4], words[5]
    sections = [(STATE_OFFSET, STATE_BYTES, 6), (BIN_OFFSET, BURST_BYTES * bursts, 7)]
    sections += [(slot_offset(bursts, s), SLOT_BYTES, 8 + s) for s in range(slots)]

    result = RestoreResult(Result.OK)
    mismatch = False
    for start, length, word in sections:
        failing = first_error(start, length)
        if failing is not None and result.result == Result.OK:
            result.result = Result.AXI_ERROR
            result.error_address = image_base + failing
        if crc(image[start:start + length]) != words[word]:
            mismatch = True
    if mismatch and result.result == Result.OK:
        result.result = Result.CRC_MISMATCH

    # Outputs are streamed before the CRC is known, so they appear on every result.
    state = image[STATE_OFFSET:STATE_OFFSET + STATE_BYTES]
    result.state = [int.from_bytes(state[8 * i:8 * i + 8], "little") for i in range(state_count)]
    bins = image[BIN_OFFSET:BIN_OFFSET + BURST_BYTES * bursts]
    result.bins = [int.from_bytes(bins[16 * j:16 * j + 16], "little") for j in range(bin_count)]
    result.tiles = [image[slot_offset(bursts, s):slot_offset(bursts, s) + SLOT_BYTES]
                    for s in range(slots)]
    return result


# linear form of the CRC

def crc_raw(state, data):
    """Bit-serial CRC register update without the initial and final inversion."""
    for byte in data:
        state ^= byte
        for _ in range(8):
            state = (state >> 1) ^ (CRC_POLY if state & 1 else 0)
    return state


def apply(columns, vector):
    """GF(2) matrix (stored by column) times a vector held as an integer."""
    result = 0
    index = 0
    while vector:
        if vector & 1:
            result ^= columns[index]
        vector >>= 1
        index += 1
    return result


def multiply(left, right):
    return [apply(left, column) for column in right]


def rows(columns, height=32):
    """Row r as an integer mask over the input bits (bit j set when column j feeds bit r)."""
    return [sum(((c >> r) & 1) << j for j, c in enumerate(columns)) for r in range(height)]


class LinearCrc:
    """CRC-32 as the hardware computes it: M512, M2048 and L512 over GF(2)."""

    def __init__(self):
        zero_beat = bytes(BEAT_BYTES)
        zero_burst = bytes(BURST_BYTES)
        self.m512 = [crc_raw(1 << j, zero_beat) for j in range(32)]
        self.m2048 = [crc_raw(1 << j, zero_burst) for j in range(32)]
        self.l512 = []
        for bit in range(8 * BEAT_BYTES):
            beat = bytearray(BEAT_BYTES)
            beat[bit // 8] = 1 << (bit % 8)
            self.l512.append(crc_raw(0, beat))

    def beat(self, partial, data):
        return apply(self.m512, partial) ^ apply(self.l512, int.from_bytes(data, "little"))

    def burst(self, data):
        partial = 0
        for offset in range(0, BURST_BYTES, BEAT_BYTES):
            partial = self.beat(partial, data[offset:offset + BEAT_BYTES])
        return partial

    def section_by_beat(self, data):
        state = MASK32
        for offset in range(0, len(data), BEAT_BYTES):
            state = self.beat(state, data[offset:offset + BEAT_BYTES])
        return state ^ MASK32

    def section(self, data):
        if len(data) % BURST_BYTES:
            raise ValueError("section length is not a whole number of bursts")
        state = MASK32
        for offset in range(0, len(data), BURST_BYTES):
            state = apply(self.m2048, state) ^ self.burst(data[offset:offset + BURST_BYTES])
        return state ^ MASK32


# case files

def case_header(case, flip_bit=None):
    data = ContextData.from_case(case, flip_bit)
    return save(data, case.slots).header


def read_case_file(path):
    words = []
    for line in path.read_text().splitlines():
        text = line.split("//")[0].strip()
        if text:
            words.append(int(text, 16))
    return words


# self-test

class Checker:
    def __init__(self):
        self.failures = 0
        self.checks = 0

    def expect(self, condition, message):
        self.checks += 1
        if not condition:
            self.failures += 1
            print(f"FAIL {message}")


def self_test(flip_bit=None, seed=1):
    check = Checker()
    rng = random.Random(seed)
    linear = LinearCrc()

    # known answers
    check.expect(splitmix64(0) == 0xE220A8397B1DCDAF, "splitmix64(0)")
    check.expect(zlib.crc32(b"123456789") == 0xCBF43926, "zlib check value")
    check.expect(crc_raw(MASK32, b"123456789") ^ MASK32 == 0xCBF43926, "bit-serial check value")
    check.expect(linear.m2048 == multiply(linear.m512, multiply(linear.m512, multiply(linear.m512, linear.m512))),
                 "M2048 equals M512 to the fourth")
    check.expect(linear.section(b"") == 0, "empty section CRC")

    # random data, both forms against zlib
    for trial in range(200):
        data = rng.randbytes(rng.randrange(0, 300))
        check.expect(crc_raw(MASK32, data) ^ MASK32 == zlib.crc32(data), f"bit-serial trial {trial}")
    for trial in range(100):
        data = rng.randbytes(BURST_BYTES * rng.randrange(0, 9))
        reference = zlib.crc32(data)
        check.expect(linear.section(data) == reference, f"burst fold trial {trial}")
        check.expect(linear.section_by_beat(data) == reference, f"beat form trial {trial}")

    for case in CASES:
        data = ContextData.from_case(case, flip_bit)
        saved = save(data, case.slots)
        header = saved.header
        image = saved.image
        bursts = header[5]

        # header fields and both CRC forms over the case
        check.expect(saved.result == Result.OK, f"{case.name}: save result")
        check.expect(header[2:6] == [case.slots, case.state_words, case.bin_entries,
                                     bin_bursts(case.bin_entries)], f"{case.name}: counts")
        check.expect(header[8 + case.slots:63] == [0] * (55 - case.slots), f"{case.name}: zero words")
        check.expect(linear.section(image[STATE_OFFSET:STATE_OFFSET + STATE_BYTES]) == header[6],
                     f"{case.name}: state CRC fold form")
        check.expect(linear.section(image[BIN_OFFSET:BIN_OFFSET + BURST_BYTES * bursts]) == header[7],
                     f"{case.name}: binning CRC fold form")
        for s in range(case.slots):
            start = slot_offset(bursts, s)
            check.expect(linear.section(image[start:start + SLOT_BYTES]) == header[8 + s],
                         f"{case.name}: slot {s} CRC fold form")

        # generated case file
        path = CASE_DIRECTORY / f"{case.name}.hex"
        if path.exists():
            check.expect(read_case_file(path) == header, f"{case.name}: header differs from {path.name}")
        else:
            check.expect(False, f"{case.name}: {path} missing (run tests/gen_cases.py)")

        # restore of the saved image
        restored = restore(image)
        check.expect(restored.result == Result.OK, f"{case.name}: restore result {restored.result.name}")
        check.expect(restored.state == data.state and restored.bins == data.bins
                     and restored.tiles == data.tiles[:case.slots], f"{case.name}: restored contents")

        # every header field that is checked
        for word, value in ((0, MAGIC ^ 1), (1, 2), (63, 0), (2, 0), (2, 17), (3, 129), (4, 257),
                            (5, bursts + 1)):
            bad = bytearray(image)
            bad[4 * word:4 * word + 4] = value.to_bytes(4, "little")
            got = restore(bytes(bad)).result
            check.expect(got == Result.BAD_HEADER, f"{case.name}: header word {word} = {value:#x} gives {got.name}")

        # one flipped bit in every section, padding included
        targets = [STATE_OFFSET, STATE_OFFSET + STATE_BYTES - 1]
        if bursts:
            targets += [BIN_OFFSET, BIN_OFFSET + BURST_BYTES * bursts - 1]
        targets += [slot_offset(bursts, s) + rng.randrange(SLOT_BYTES) for s in range(case.slots)]
        for offset in targets:
            bad = bytearray(image)
            bad[offset] ^= 1 << rng.randrange(8)
            got = restore(bytes(bad)).result
            check.expect(got == Result.CRC_MISMATCH, f"{case.name}: flip at {offset:#x} gives {got.name}")

        # error responses
        last = slot_offset(bursts, case.slots - 1) + SLOT_BYTES - BURST_BYTES
        got = restore(image, 0x1000, error_offsets=(last, STATE_OFFSET + BURST_BYTES))
        check.expect((got.result, got.error_address) == (Result.AXI_ERROR, 0x1000 + STATE_OFFSET + BURST_BYTES),
                     f"{case.name}: read error gives {got.result.name} at {got.error_address:#x}")
        got = restore(image, 0x1000, error_offsets=(0,))
        check.expect((got.result, got.error_address) == (Result.AXI_ERROR, 0x1000),
                     f"{case.name}: header read error")
        bad = bytearray(image)
        bad[STATE_OFFSET] ^= 1
        got = restore(bytes(bad), error_offsets=(last,)).result
        check.expect(got == Result.AXI_ERROR, f"{case.name}: error outranks mismatch")

    # overflow
    case = CASES[2]
    data = ContextData.from_case(case)
    data.state += [1] * (STATE_WORDS_MAX + 1 - len(data.state))
    saved = save(data, case.slots)
    check.expect(saved.result == Result.OVERFLOW and bytes_to_words(saved.image[:BURST_BYTES]) == [0] * HEADER_WORDS,
                 "overflow leaves the cleared header")

    print(f"{check.checks} checks, {check.failures} failures")
    return check.failures == 0


def print_matrices():
    linear = LinearCrc()
    for name, columns, digits in (("M512", linear.m512, 8), ("M2048", linear.m2048, 8),
                                  ("L512", linear.l512, 128)):
        print(f"// {name}, row r = mask of the input bits that feed output bit r")
        for r, mask in enumerate(rows(columns)):
            print(f"{name}[{r:2d}] {mask:0{digits}x}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--self-test", action="store_true", help="check the model, exit 1 on any mismatch")
    parser.add_argument("--flip-bit", type=int, metavar="BIT",
                        help="flip bit BIT (0..511) of slot 0, line 0 in every case before the self-test")
    parser.add_argument("--case", choices=[c.name for c in CASES], help="print a case's header words")
    parser.add_argument("--matrices", action="store_true", help="print M512, M2048 and L512 by rows")
    args = parser.parse_args()

    if args.flip_bit is not None and not 0 <= args.flip_bit < 8 * BEAT_BYTES:
        parser.error("--flip-bit takes 0 to 511")
    if args.case:
        for word in case_header(next(c for c in CASES if c.name == args.case)):
            print(f"{word:08x}")
    if args.matrices:
        print_matrices()
    if args.self_test:
        return 0 if self_test(args.flip_bit) else 1
    if not (args.case or args.matrices):
        parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
