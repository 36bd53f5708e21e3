#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# lane_vectors.py : random lane operations and expected results
# ---------------------------------------------------------------------------

import argparse
import collections
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))
from model import link_trainer_model as model  # noqa: E402

NOP, MSUB, MADD, ADDA, ADDB, SCALE, CORR, ADDBQ = range(8)


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def round_shift(accumulator, shift):
    if shift == 0:
        return saturate(accumulator, 24)
    return saturate((accumulator + (1 << (shift - 1))) >> shift, 24)


def shift_of(op):
    return {SCALE: 17, CORR: 0}.get(op, 22)


# ===========================================================================
# Reference lane
# ===========================================================================

def run(vectors):
    """Return the result register seen in every cycle."""
    accumulator = 0
    result = 0
    pending = collections.deque()
    expected = []
    for cycle, (op, first, last, lag, a, b, samples, window) in enumerate(vectors):
        while pending and pending[0][0] <= cycle:
            result = pending.popleft()[1]
        expected.append(result)
        a = wrap(a, 24)
        b = wrap(b, 24)
        if first or op == SCALE:
            accumulator = 0
        if op == MSUB:
            accumulator -= a * b
        elif op == MADD:
            accumulator += a * b
        elif op == ADDA:
            accumulator += a << 22
        elif op == ADDB:
            accumulator += b << 22
        elif op == ADDBQ:
            accumulator += b << 19
        elif op == SCALE:
            accumulator = result * b
        elif op == CORR:
            sum0 = wrap(samples & 0x1FFF, 13)
            sum1 = wrap(samples >> 13, 13)
            sign0 = -1 if (window >> (lag + 1)) & 1 else 1
            sign1 = -1 if (window >> lag) & 1 else 1
            accumulator += sign0 * sum0 + sign1 * sum1
        accumulator = wrap(accumulator, 48)
        if last or op == SCALE:
            rounded = round_shift(accumulator, shift_of(op))
            if rounded != model.round_shift(accumulator, shift_of(op)):
                sys.exit(f"reference and model disagree on rounding {accumulator}")
            pending.append((cycle + 5, rounded))
    return expected


# ===========================================================================
# Stimulus
# ===========================================================================

def operand(generator, bits):
    if generator.random() < 0.05:
        return generator.choice([0x800000, 0x7FFFFF, 0x000001, 0xFFFFFF, 0])
    return generator.randrange(-(1 << (bits - 1)), 1 << (bits - 1)) & 0xFFFFFF


def sample_sum(generator):
    if generator.random() < 0.1:
        return generator.choice([-4096, 4094, 0, -1])
    return generator.randrange(-4096, 4095)


def stimulus(generator, cycles):
    vectors = []
    while len(vectors) < cycles:
        length = generator.randrange(1, 70)
        lag = generator.randrange(48)
        correlate = generator.random() < 0.25
        bits = generator.randrange(4, 25)
        for index in range(length):
            if correlate:
                op = CORR if generator.random() < 0.9 else NOP
            else:
                op = generator.choice([NOP, MSUB, MADD, MADD, MSUB, ADDA, ADDB, ADDBQ, SCALE])
            first = int(index == 0 or generator.random() < 0.02)
            last = int(index == length - 1 or generator.random() < 0.05)
            samples = ((sample_sum(generator) & 0x1FFF) << 13) | (sample_sum(generator) & 0x1FFF)
            window = generator.getrandbits(49)
            vectors.append((op, first, last, lag, operand(generator, bits), operand(generator, bits), samples, window))
    return vectors[:cycles]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cycles", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    generator = random.Random(arguments.seed)
    vectors = stimulus(generator, arguments.cycles)
    expected = run(vectors)
    with open(arguments.output, "w") as handle:
        handle.write(f"{len(vectors)}\n")
        for (op, first, last, lag, a, b, samples, window), value in zip(vectors, expected):
            handle.write(f"{op:x} {first:x} {last:x} {lag:02x} {a:06x} {b:06x} "
                         f"{samples:07x} {window:013x} {value & 0xFFFFFF:06x}\n")


if __name__ == "__main__":
    main()
