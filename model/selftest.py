#!/usr/bin/env python3
# Reference model self-test

import random
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import fp
from model.engine import (DONE, ERROR, Engine, OP_NOP, TARGET_VALUE_A, TARGET_VALUE_B,
                          encode_load, encode_run, pack_entries, wrap_line)
from model.fiber import ChunkSram, Scanner, coiterate

NAN = fp.CANONICAL_NAN
passed = 0
failed = 0


def check(name, got, expected):
    global passed, failed
    if got == expected:
        passed += 1
        return
    failed += 1
    show = (lambda value: "%08x" % value) if isinstance(expected, int) else repr
    print("FAIL %s: got %s, expected %s" % (name, show(got), show(expected)))


def group(title):
    print("checking %s" % title)


# products of BF16 pairs, worked by hand
PRODUCTS = [
    ("one times one", 0x3F80, 0x3F80, 0x3F800000),
    ("1.5 times -2.5", 0x3FC0, 0xC020, 0xC0700000),
    ("largest significands", 0x3FFF, 0x3FFF, 0x407E0100),
    ("quiet NaN", 0x7FC0, 0x3F80, NAN),
    ("signalling NaN with payload", 0x7F81, 0x3F80, NAN),
    ("negative NaN times zero", 0xFFC1, 0x0000, NAN),
    ("infinity times zero", 0x7F80, 0x0000, NAN),
    ("infinity times -0", 0x7F80, 0x8000, NAN),
    ("infinity times a subnormal", 0x7F80, 0x0001, NAN),
    ("-infinity times 2", 0xFF80, 0x4000, 0xFF800000),
    ("infinity times -infinity", 0x7F80, 0xFF80, 0xFF800000),
    ("subnormal read as zero", 0x0001, 0x7F00, 0x00000000),
    ("negative subnormal read as -0", 0x8040, 0x3F80, 0x80000000),
    ("-0 times 5", 0x8000, 0x40A0, 0x80000000),
    ("+0 times -5", 0x0000, 0xC0A0, 0x80000000),
    ("2^127 times 2 overflows", 0x7F00, 0x4000, 0x7F800000),
    ("largest times -largest", 0x7F7F, 0xFF7F, 0xFF800000),
    ("-largest significand at 2^127 stays finite", 0xBFFF, 0x7F00, 0xFF7F0000),
    ("2^-63 squared is the smallest normal", 0x2000, 0x2000, 0x00800000),
    ("2^-127 flushes to +0", 0x1F80, 0x2000, 0x00000000),
    ("-2^-127 flushes to -0", 0x9F80, 0x2000, 0x80000000),
    ("just above 2^-126 stays", 0x00FF, 0x3F7F, 0x00FE0100),
    ("just below 2^-126 flushes", 0x00FF, 0x3F00, 0x00000000),
]

# FP32 sums, worked by hand
SUMS = [
    ("1 + 1", 0x3F800000, 0x3F800000, 0x40000000),
    ("1 + 2^-24 ties to even, down", 0x3F800000, 0x33800000, 0x3F800000),
    ("1 + 1.5 x 2^-24 rounds up", 0x3F800000, 0x33C00000, 0x3F800001),
    ("1 - 2^-25 ties to even, up", 0x3F800000, 0xB3000000, 0x3F800000),
    ("1 - 2^-24 is exact", 0x3F800000, 0xB3800000, 0x3F7FFFFF),
    ("(1 + 2^-23) + 2^-24 ties to even, up", 0x3F800001, 0x33800000, 0x3F800002),
    ("2^24 + 1 ties to even", 0x4B800000, 0x3F800000, 0x4B800000),
    ("(2^24 + 2^17) + 3 ties up", 0x4B810000, 0x40400000, 0x4B810002),
    ("largest + largest overflows", 0x7F7FFFFF, 0x7F7FFFFF, 0x7F800000),
    ("rounding up into overflow", 0x7F7FFFFF, 0x73000000, 0x7F800000),
    ("just under the overflow tie", 0x7F7FFFFF, 0x72FFFFFF, 0x7F7FFFFF),
    ("-largest - largest", 0xFF7FFFFF, 0xFF7FFFFF, 0xFF800000),
    ("x - x is +0", 0x7F7F0000, 0xFF7F0000, 0x00000000),
    ("negative x - x is +0", 0xC0400000, 0x40400000, 0x00000000),
    ("positive sum below 2^-126 flushes to +0", 0x00C00000, 0x80800000, 0x00000000),
    ("negative sum below 2^-126 flushes to -0", 0x80C00000, 0x00800000, 0x80000000),
    ("sum of exactly 2^-126 stays", 0x01000000, 0x80800000, 0x00800000),
    ("-0 + -0", 0x80000000, 0x80000000, 0x80000000),
    ("-0 + +0", 0x80000000, 0x00000000, 0x00000000),
    ("+0 + -0", 0x00000000, 0x80000000, 0x00000000),
    ("subnormal + -subnormal", 0x00000001, 0x80000001, 0x00000000),
    ("-subnormal + -0", 0x80000001, 0x80000000, 0x80000000),
    ("-subnormal + -subnormal", 0x80400000, 0x80000001, 0x80000000),
    ("x + subnormal is x", 0x3F800000, 0x00400000, 0x3F800000),
    ("x + -0 is x", 0xC0A00000, 0x80000000, 0xC0A00000),
    ("NaN + 1", 0x7FC00001, 0x3F800000, NAN),
    ("1 + negative NaN", 0x3F800000, 0xFFFFFFFF, NAN),
    ("infinity - infinity", 0x7F800000, 0xFF800000, NAN),
    ("infinity + infinity", 0x7F800000, 0x7F800000, 0x7F800000),
    ("infinity - largest", 0x7F800000, 0xFF7FFFFF, 0x7F800000),
    ("-infinity + largest", 0xFF800000, 0x7F7FFFFF, 0xFF800000),
    ("operands far apart", 0x4B800000, 0x00800000, 0x4B800000),
    ("cancellation to a small normal", 0x3F800001, 0xBF800000, 0x34000000),
]

# union terms: BF16 pairs, None for an absent operand
UNION_TERMS = [
    ("absent B", 0x3FC0, None, 0x3FC00000),
    ("absent A", None, 0xC040, 0xC0400000),
    ("-0 with absent B gives +0", 0x8000, None, 0x00000000),
    ("negative subnormal with absent A gives +0", None, 0x8001, 0x00000000),
    ("NaN with absent B", 0xFFC1, None, NAN),
    ("both present", 0x4B81, 0x3F80, 0x4B810000),
]

# reductions over four interleaved partial sums
REDUCTIONS = [
    ("no term gives +0", [], 0x00000000),
    ("single -0 gives +0", [0x80000000], 0x00000000),
    ("partial sums change the tie", [0x4B800000] + [0x3F800000] * 5, 0x4B800002),
    ("final combine order", [0x3F800000, 0x33800000, 0x33800000, 0x33800000], 0x3F800001),
    ("overflow then cancel gives NaN", [0x7F7F0000, 0x7F7F0000, 0xFF7F0000, 0xFF7F0000], NAN),
    ("sums of opposite halves", [0x7F000000] * 4 + [0xFF000000] * 2, 0x7F800000),
    ("flush inside a pair", [0x80C00000, 0x00800000], 0x00000000),
    ("eight ones", [0x3F800000] * 8, 0x41000000),
]


def check_arithmetic():
    group("products")
    for name, a, b, expected in PRODUCTS:
        check("product " + name, fp.multiply(a, b), expected)
        check("product " + name + " commuted", fp.multiply(b, a), expected)
    group("sums")
    for name, x, y, expected in SUMS:
        check("sum " + name, fp.add(x, y), expected)
        check("sum " + name + " commuted", fp.add(y, x), expected)
    group("union terms")
    for name, a, b, expected in UNION_TERMS:
        check("union " + name, fp.union_term(a, b), expected)
    group("reductions")
    for name, terms, expected in REDUCTIONS:
        check("reduce " + name, fp.reduce_fiber(terms), expected)


def check_against_numpy():
    # compare against an independent IEEE implementation where no flush applies
    group("random sums and products against numpy")
    try:
        import numpy
    except ImportError:
        check("numpy available for the cross-check", False, True)
        return

    def as_float(bits):
        return numpy.array([bits], dtype=numpy.uint32).view(numpy.float32)[0]

    def as_bits(value):
        return int(numpy.array([value], dtype=numpy.float32).view(numpy.uint32)[0])

    rng = random.Random(7)
    mismatches = 0
    for _ in range(20000):
        exponent = rng.randint(40, 214)
        x = rng.getrandbits(1) << 31 | exponent << 23 | rng.getrandbits(23)
        y = rng.getrandbits(1) << 31 | (exponent + rng.randint(-30, 30)) << 23 | rng.getrandbits(23)
        expected = as_bits(as_float(x) + as_float(y))
        if expected == 0x80000000:
            expected = 0
        if fp.add(x, y) != expected:
            mismatches += 1
        a = rng.getrandbits(1) << 15 | rng.randint(70, 184) << 7 | rng.getrandbits(7)
        b = rng.getrandbits(1) << 15 | rng.randint(70, 184) << 7 | rng.getrandbits(7)
        expected = as_bits(as_float(a << 16) * as_float(b << 16))
        if fp.multiply(a, b) != expected:
            mismatches += 1
    check("mismatches against numpy in 40000 operations", mismatches, 0)


def sram_with(entries):
    sram = ChunkSram()
    image = entries + [0] * (1024 - len(entries))
    for line, data in enumerate(pack_entries(image)):
        sram.write_line(line, data)
    return sram


def check_streams():
    group("held words and co-iteration")

    # segments [0, 1, 3, 3, 6] at 0, coordinates from entry 8
    scanner = Scanner(sram_with([0, 1, 3, 3, 6, 0, 0, 0, 4, 1, 7, 2, 5, 9, 0, 0]))
    scanner.start(0, 8)
    fibers = [scanner.fiber(number) for number in range(4)]
    check("fibers", fibers, [[(4, 0)], [(1, 1), (7, 2)], [], [(2, 3), (5, 4), (9, 5)]])
    check("segment reads", scanner.segment.reads, 2)
    check("coordinate reads", scanner.coordinate.reads, 2)
    scanner.start(0, 8)
    scanner.fiber(0)
    check("held words cleared at start", scanner.segment.reads + scanner.coordinate.reads, 6)

    def steps(a, b, union):
        return coiterate([(c, c) for c in a], [(c, c) for c in b], union)

    check("interleaved intersect", steps([0, 2, 4], [0, 1, 2, 3, 4], 0),
          [(0, 0, 0), None, (2, 2, 2), None, (4, 4, 4)])
    check("intersect pops the longer tail", len(steps([1], [1, 5, 6, 7], 0)), 4)
    check("union with an empty fiber", steps([], [3, 8], 1), [(3, None, 3), (8, None, 8)])
    check("two empty fibers take one step", steps([], [], 0), [None])
    check("union merges in order", [step[0] for step in steps([1, 4, 6], [2, 4, 9], 1)],
          [1, 2, 4, 6, 9])


def run_engine(commands, fibers_a, fibers_b, values_a, values_b, lanes=8):
    banks = [0] * 1024
    engine = Engine(banks, lanes)
    for scanner, (segments, coordinates) in enumerate(fibers_a + fibers_b):
        for line, data in enumerate(pack_entries(segments + [0] * (16 - len(segments)) + coordinates)):
            banks[256 + 16 * scanner + line] = data
    for target, blocks in ((TARGET_VALUE_A, values_a), (TARGET_VALUE_B, values_b)):
        for line in range(2):
            data = 0
            for half in range(2):
                for slot, value in enumerate(blocks[2 * line + half]):
                    data |= value << (128 * half + 16 * slot)
            banks[512 + 16 * target + line] = data
    listing = [encode_load(scanner, 2, 256 + 16 * scanner, 0) for scanner in range(4)]
    listing += [encode_load(target, 2, 512 + 16 * target, 0) for target in (4, 5)]
    listing += commands
    for index, command in enumerate(listing):
        banks[wrap_line(768 + 252, index)] = command
    engine.start(768 + 252, len(listing))
    return engine, banks


def check_engine():
    group("command lists and the level writer")
    ones = [[0x3F80] * 8] * 4
    twos = [[0x4000] * 8] * 4

    # A outer [1, 3], inner [[0, 2], [1]]; B outer [1, 2, 3], inner [[2], [5], [1, 2]]
    fibers_a = [([0, 2], [1, 3]), ([0, 2, 3], [0, 2, 1])]
    fibers_b = [([0, 3], [1, 2, 3]), ([0, 1, 2, 4], [2, 5, 1, 2])]
    run = encode_run([0, 0, 0, 0], [16, 16, 16, 16], out_seg0=10, out_crd0=11, out_seg1=12,
                     out_crd1=13, out_val=255, write_each=1)
    engine, banks = run_engine([OP_NOP, run], fibers_a, fibers_b, ones, twos)
    check("status after the list", engine.registers["STATUS"], DONE | 8 << 8)
    check("matches", engine.registers["MATCHES"], 2)
    check("out count", engine.registers["OUT_COUNT"], 2 << 16 | 2)
    check("outer segments, zero filled", banks[10], 2 << 16)
    check("outer coordinates", banks[11], 3 << 16 | 1)
    check("inner segments", banks[12], 2 << 32 | 1 << 16)
    check("inner coordinates", banks[13], 1 << 16 | 2)
    every_lane = sum(1 << 32 * lane for lane in range(8))
    check("first result", banks[255], 0x40000000 * every_lane)
    check("second result wraps to line 0 of the bank", banks[0], 0x40000000 * every_lane)

    # the same data reduced, with three lanes and an unknown op after the RUN
    run = encode_run([0, 0, 0, 0], [16, 16, 16, 16], out_seg0=10, out_crd0=11, out_val=20,
                     union=1)
    engine, banks = run_engine([run, 0x7], fibers_a, fibers_b, ones, twos, lanes=3)
    check("error status", engine.registers["STATUS"], DONE | ERROR | 7 << 8)
    check("union outer coordinates", banks[11], 3 << 32 | 2 << 16 | 1)
    three_lanes = sum(1 << 32 * lane for lane in range(3))
    check("union reduce, lanes above LANES zero", banks[20], 0x40800000 * three_lanes)
    check("absent A fiber", banks[21], 0x40000000 * three_lanes)
    check("absent B coordinate", banks[22], 0x40A00000 * three_lanes)


def main():
    check_arithmetic()
    check_against_numpy()
    check_streams()
    check_engine()
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
