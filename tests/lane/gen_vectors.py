#!/usr/bin/env python3
# Lane test vectors

"""Write the lane test vectors.

Records, one a line, fields separated by one space, hex unless marked:

  V <gap_decimal> <op> <load> <loop> <data> <acc> <expected>
      After gap idle cycles offer one beat in stage U. With loop 0 the bench
      drives acc on l2_acc in the next cycle. With loop 1 it drives the result
      register on l2_acc, which must then hold acc.
  R <cycles_decimal>
      Hold rst for this many cycles with no beat offered. Beats still in the
      lane are lost and give no result.
  E
"""

import argparse
import random
import sys

from lane_reference import (BF16_FRACTION, BF16_SUM, FP32_FRACTION, FP32_MAX,
                            FP32_MIN, FP32_SUM, INT32_MAX, INT32_MIN,
                            INT32_SUM, OP_NAMES, OPS, lane)


def special_floats(fraction):
    width = fraction + 9
    top = 1 << (width - 1)
    ones = (1 << fraction) - 1
    exponent = 1 << fraction
    values = [
        0,
        top,
        1,
        top | ones,
        top | 1,
        exponent,
        top | exponent,
        exponent | 1,
        exponent | ones,
        2 * exponent,
        top | 2 * exponent,
        254 * exponent | ones,
        top | 254 * exponent | ones,
        254 * exponent | (ones - 1),
        253 * exponent | ones,
        254 * exponent,
        255 * exponent,
        top | 255 * exponent,
        255 * exponent | (1 << (fraction - 1)),
        top | 255 * exponent | (1 << (fraction - 1)),
        255 * exponent | 1,
        255 * exponent | ones,
        127 * exponent,
        top | 127 * exponent,
        127 * exponent | (1 << (fraction - 1)),
        126 * exponent | ones,
        127 * exponent | 1,
        top | 127 * exponent | 1,
        (127 - fraction - 1) * exponent,
        (127 - fraction) * exponent,
        128 * exponent,
    ]
    return values


SPECIAL_INTS = [
    0x00000000, 0x00000001, 0xFFFFFFFF, 0x7FFFFFFF, 0x80000000, 0x80000001,
    0x7FFFFFFE, 0xFFFFFFFE, 0x00010000, 0x0000FFFF, 0x3F800000, 0xBF800000,
]


class Floats:
    """Operand pairs for one floating-point format."""

    def __init__(self, rng, fraction):
        self.rng = rng
        self.fraction = fraction
        self.width = fraction + 9
        self.ones = (1 << fraction) - 1
        self.specials = special_floats(fraction)

    def word(self, sign, exponent, mantissa):
        return (sign << (self.width - 1)) | (exponent << self.fraction) | (mantissa & self.ones)

    def normal(self, low=1, high=254):
        rng = self.rng
        return self.word(rng.getrandbits(1), rng.randint(low, high), rng.getrandbits(self.fraction))

    def single(self):
        rng = self.rng
        pick = rng.random()
        if pick < 0.55:
            return self.normal(100, 154)
        if pick < 0.75:
            return self.normal()
        if pick < 0.85:
            return rng.getrandbits(self.width)
        if pick < 0.93:
            return self.word(rng.getrandbits(1), 0, rng.getrandbits(self.fraction))
        return rng.choice(self.specials)

    def pair(self):
        rng = self.rng
        fraction = self.fraction
        pick = rng.randrange(12)
        if pick == 0:
            return rng.getrandbits(self.width), rng.getrandbits(self.width)
        if pick == 1:
            return self.single(), self.single()
        if pick == 2:
            # Exponents apart by up to past the datapath width
            a = self.normal(30, 220)
            exponent = (a >> fraction) & 0xFF
            b = self.word(rng.getrandbits(1), exponent - rng.randint(-(fraction + 6), fraction + 6), rng.getrandbits(fraction))
            return a, b
        if pick == 3:
            # Cancellation, exact or within a few units in the last place
            a = self.normal(1, 254)
            b = a ^ (1 << (self.width - 1))
            if rng.random() < 0.6:
                b = (b & ~self.ones) | ((b + rng.randint(-3, 3)) & self.ones)
            return a, b
        if pick == 4:
            # Ties: an addend of one half or three halves of a unit in the last place
            a = self.normal(fraction + 3, 254)
            exponent = (a >> fraction) & 0xFF
            sign = (a >> (self.width - 1)) ^ (rng.random() < 0.3)
            if rng.random() < 0.5:
                b = self.word(sign, exponent - fraction - 1, 0)
            else:
                b = self.word(sign, exponent - fraction, 1 << (fraction - 1))
            return (a, b) if rng.random() < 0.5 else (b, a)
        if pick == 5:
            # Same exponent, so an addition carries into the exponent
            a = self.normal()
            exponent = (a >> fraction) & 0xFF
            b = self.word(a >> (self.width - 1), exponent, rng.getrandbits(fraction))
            return a, b
        if pick == 6:
            # Rounding that carries out of an all-ones fraction
            exponent = rng.randint(fraction + 3, 254)
            a = self.word(rng.getrandbits(1), exponent, self.ones - rng.randint(0, 2))
            b = self.word(a >> (self.width - 1), exponent - fraction - rng.randint(0, 2), rng.getrandbits(fraction))
            return a, b
        if pick == 7:
            # Near overflow
            return self.normal(250, 254), self.normal(250, 254)
        if pick == 8:
            # Near the smallest normal, where results can be tiny
            return self.normal(1, 3), self.normal(1, 3)
        if pick == 9:
            # Zeros and subnormals against anything
            a = self.word(rng.getrandbits(1), 0, rng.getrandbits(fraction) if rng.random() < 0.5 else 0)
            return (a, self.single()) if rng.random() < 0.5 else (self.single(), a)
        if pick == 10:
            # Equal values, for minimum and maximum
            a = self.single()
            return a, a
        return rng.choice(self.specials), rng.choice(self.specials)


class Ints:
    def __init__(self, rng):
        self.rng = rng

    def single(self):
        rng = self.rng
        pick = rng.random()
        if pick < 0.6:
            return rng.getrandbits(32)
        if pick < 0.8:
            return rng.randint(-1000, 1000) & 0xFFFFFFFF
        return rng.choice(SPECIAL_INTS)

    def pair(self):
        rng = self.rng
        pick = rng.randrange(5)
        if pick == 0:
            a = self.single()
            return a, a
        if pick == 1:
            # Wrap past the signed range
            a = 0x7FFFFFFF - rng.randint(0, 100)
            b = rng.randint(0, 200)
            return (a, b) if rng.random() < 0.5 else ((-a) & 0xFFFFFFFF, (-b - 2) & 0xFFFFFFFF)
        if pick == 2:
            a = self.single()
            return a, (-a) & 0xFFFFFFFF
        return self.single(), self.single()


class Generator:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.fp32 = Floats(self.rng, FP32_FRACTION)
        self.bf16 = Floats(self.rng, BF16_FRACTION)
        self.ints = Ints(self.rng)
        self.lines = []
        self.cycle = 0
        self.history = []
        self.beats = 0
        self.per_op = {op: 0 for op in OPS}

    def pair(self, op):
        if op == BF16_SUM:
            low = self.bf16.pair()
            high = self.bf16.pair()
            return (high[0] << 16) | low[0], (high[1] << 16) | low[1]
        if op in (FP32_SUM, FP32_MIN, FP32_MAX):
            return self.fp32.pair()
        return self.ints.pair()

    def single(self, op):
        if op == BF16_SUM:
            return (self.bf16.single() << 16) | self.bf16.single()
        if op in (FP32_SUM, FP32_MIN, FP32_MAX):
            return self.fp32.single()
        return self.ints.single()

    def loop_source(self, cycle):
        """Result register contents in the L2 cycle of a beat offered in
        this cycle, or None where no result has been loaded since reset."""
        for offered, expected in reversed(self.history):
            if offered <= cycle - 2:
                return expected
        return None

    def beat(self, gap, op, load, data, acc=None):
        self.cycle += gap
        loop = 0
        if acc is None:
            acc = self.loop_source(self.cycle)
            loop = 1
        expected = lane(op, load, data, acc)
        self.lines.append(f"V {gap} {op:x} {load:x} {loop:x} {data:08x} {acc:08x} {expected:08x}")
        self.history.append((self.cycle, expected))
        if len(self.history) > 4:
            self.history.pop(0)
        self.cycle += 1
        self.beats += 1
        self.per_op[op] += 1

    def reset(self, cycles):
        self.lines.append(f"R {cycles}")
        self.cycle += cycles
        self.history.clear()

    def corners(self):
        """Every pair of special operands, back to back, for each operation."""
        for op in (FP32_SUM, FP32_MIN, FP32_MAX):
            for a in self.fp32.specials:
                self.beat(0, op, 1, a, self.rng.getrandbits(32))
                for b in self.fp32.specials:
                    self.beat(0, op, 0, b, a)
        for low_a in self.bf16.specials:
            for low_b in self.bf16.specials:
                high_a = self.rng.choice(self.bf16.specials)
                high_b = self.rng.choice(self.bf16.specials)
                self.beat(0, BF16_SUM, 0, (high_b << 16) | low_b, (high_a << 16) | low_a)
                self.beat(0, BF16_SUM, 0, (low_b << 16) | high_b, (low_a << 16) | high_a)
            self.beat(0, BF16_SUM, 1, (low_a << 16) | self.rng.choice(self.bf16.specials), 0)
        for op in (INT32_SUM, INT32_MIN, INT32_MAX):
            for a in SPECIAL_INTS:
                for b in SPECIAL_INTS:
                    self.beat(0, op, 0, b, a)

    def stream(self, count):
        """Random traffic in runs of one operation. Most beats take the
        result register as the accumulator, so back-to-back beats close the
        two-cycle loop on the beat two ahead."""
        rng = self.rng
        op = rng.choice(OPS)
        while self.beats < count:
            if rng.random() < 0.004:
                op = rng.choice(OPS)
            if rng.random() < 0.0002:
                self.reset(rng.randint(1, 6))
            gap = 0 if rng.random() < 0.85 else rng.randint(1, 4)
            looped = self.loop_source(self.cycle + gap) is not None and rng.random() < 0.6
            if looped:
                load = 1 if rng.random() < 0.08 else 0
                self.beat(gap, op, load, self.single(op))
            else:
                load = 1 if rng.random() < 0.05 else 0
                data, acc = self.pair(op)
                if rng.random() < 0.5:
                    data, acc = acc, data
                self.beat(gap, op, load, data, acc)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=240000, help="beats in the random stream")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    generator = Generator(arguments.seed)
    generator.reset(2)
    generator.corners()
    corner_beats = generator.beats
    generator.stream(corner_beats + arguments.count)

    with open(arguments.output, "w") as output:
        output.write(f"# lane vectors, seed {arguments.seed}\n")
        output.write("\n".join(generator.lines))
        output.write("\nE\n")

    summary = ", ".join(f"{OP_NAMES[op]} {generator.per_op[op]}" for op in OPS)
    print(f"wrote {generator.beats} beats ({corner_beats} corner cases): {summary}")


if __name__ == "__main__":
    sys.exit(main())
