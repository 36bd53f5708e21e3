#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# pivot_vectors.py : pivot diagonals, noise terms and expected outputs
# ---------------------------------------------------------------------------

import argparse
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))
from model import link_trainer_model as model  # noqa: E402

PIPELINE = 13
FLOOR_MINIMUM = 1024
NOISE_MINIMUM = 2048


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def reciprocal_root(diagonal, floor):
    """Return (rho, fail) for one diagonal against the floor."""
    fail = diagonal <= floor
    value = floor if fail else diagonal
    if value <= 0:
        value = 1
    if value >= 1 << 22:
        exponent = -1
        normalized = value >> 2
    else:
        exponent = 0
        while value * 4 ** exponent < 1 << 20:
            exponent += 1
        normalized = value << (2 * exponent)
    index = normalized >> 14
    seed = math.isqrt((1 << 41) // (2 * index + 1))
    square = seed * seed
    correction = 3 * (1 << 32) - ((normalized * square) >> 22)
    refined = (seed * correction) >> 32
    scaled = refined >> 1 if exponent < 0 else refined << exponent
    return min(scaled, (1 << 23) - 1), fail


# ===========================================================================
# Stimulus
# ===========================================================================

EDGES = [0, 1, 2, 3, -1, -2, -(1 << 23), (1 << 23) - 1, (1 << 22) - 1, 1 << 22,
         (1 << 22) + 1, (1 << 20) - 1, 1 << 20, (1 << 20) + 1, 1 << 21, (1 << 14),
         (1 << 14) - 1, 4095, 4096, 4097]


def diagonal_near(generator, floor, first):
    kind = generator.random()
    if kind < 0.1:
        return generator.choice(EDGES)
    if kind < 0.2 and not first:
        return floor + generator.randrange(-2, 3)
    if kind < 0.5:
        bits = generator.randrange(1, 24)
        return generator.randrange(1 << (bits - 1), 1 << bits)
    if kind < 0.6:
        return generator.randrange(-(1 << 23), 1)
    return generator.randrange(1, 1 << 23)


def groups(generator, count):
    result = []
    for _ in range(count):
        size = generator.randrange(1, 60)
        takes = []
        floor = 0
        for index in range(size):
            diagonal = diagonal_near(generator, floor, index == 0)
            if index == 0:
                floor = max(diagonal >> 12, FLOOR_MINIMUM)
            rho, fail = reciprocal_root(diagonal, floor)
            takes.append([index == 0, diagonal, rho, fail])
        result.append(annotate(takes))
    return result


def annotate(takes):
    """Add the sticky fail flag as seen with each take's rho."""
    # Takes come one a cycle, so the flag seen at k+13 holds every take up
    # to k+10.
    for index, take in enumerate(takes):
        window = takes[: min(len(takes), index + PIPELINE - 2)]
        take.append(any(item[3] for item in window))
    return takes


def sweep():
    """Every normalized index and exponent once, with the lowest floor."""
    takes = [[True, 1 << 22, *reciprocal_root(1 << 22, FLOOR_MINIMUM)]]
    for exponent in range(-1, 11):
        for index in range(64, 256):
            base = index << 14
            for offset in (0, (1 << 14) - 1):
                normalized = base + offset
                if exponent < 0:
                    diagonal = (normalized << 2) | 3
                else:
                    diagonal = normalized >> (2 * exponent)
                if 0 < diagonal < 1 << 23:
                    takes.append([False, diagonal, *reciprocal_root(diagonal, FLOOR_MINIMUM)])
    return [annotate(takes)]


def noise_terms(generator, count):
    """Noise estimates around the floor and across the 23-bit range."""
    terms = [0, 1, NOISE_MINIMUM - 1, NOISE_MINIMUM, NOISE_MINIMUM + 1, (1 << 23) - 1, 1 << 22]
    while len(terms) < count:
        terms.append(generator.randrange(1 << 23) >> generator.randrange(24))
    return [(term, max(term, NOISE_MINIMUM)) for term in terms]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--groups", type=int, default=2000)
    parser.add_argument("--noise", type=int, default=2000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    generator = random.Random(arguments.seed)
    everything = sweep() + groups(generator, arguments.groups)
    # Cross-check against the trainer model
    for group in everything:
        unit = model.PivotUnit()
        for column0, diagonal, rho, _, _ in group:
            if unit.take(diagonal, column0) != rho:
                sys.exit(f"reference and model disagree on diagonal {diagonal}")
        if unit.fail != any(take[3] for take in group):
            sys.exit("reference and model disagree on the fail flag")
    noise = noise_terms(generator, arguments.noise)
    for term, floored in noise:
        if model.floored_noise(term) != floored:
            sys.exit(f"reference and model disagree on the noise term {term}")
    worst = 0.0
    with open(arguments.output, "w") as handle:
        handle.write(f"{sum(len(group) for group in everything)}\n")
        for group in everything:
            for index, (column0, diagonal, rho, fail, fail_seen) in enumerate(group):
                last = index == len(group) - 1
                handle.write(f"{int(column0)} {int(last)} {diagonal & 0xFFFFFF:06x} {rho:06x} "
                             f"{int(fail_seen)} {int(any(item[3] for item in group))}\n")
                if not fail and diagonal >= 1 << 10 and rho < (1 << 23) - 1:
                    exact = (1 << 28) / math.sqrt(diagonal)
                    worst = max(worst, abs(rho - exact) / exact)
        handle.write(f"{len(noise)}\n")
        for term, floored in noise:
            handle.write(f"{term:06x} {floored:06x}\n")
    print(f"largest relative error of rho above 2^10: {worst:.3e}")


if __name__ == "__main__":
    main()
