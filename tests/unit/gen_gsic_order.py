#!/usr/bin/env python3
"""Writes ranking and noise-loading vectors for gsic_order_tb from the reference model."""

import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gsic_model  # noqa: E402

CASES = 400


def powers_for(rng, kind):
    if kind == 0:
        return [rng.randrange(1 << 16) for _ in range(16)]
    if kind == 1:
        pool = [rng.randrange(1 << 16) for _ in range(3)] + [0]
        return [rng.choice(pool) for _ in range(16)]
    if kind == 2:
        return [rng.randrange(8) for _ in range(16)]
    if kind == 3:
        return [0xFFFF - rng.randrange(4) for _ in range(16)]
    return [rng.choice([0, 1, 0xFFFF, 0x8000, rng.randrange(1 << 16)]) for _ in range(16)]


def noise_for(rng):
    return rng.choice([0, 1, 0xFFFF, rng.randrange(1 << 16), rng.randrange(1 << 10), rng.randrange(1 << 16)])


def main():
    out = sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "build", "inputs")
    os.makedirs(out, exist_ok=True)
    rng = random.Random(7)
    lines = []
    for case in range(CASES):
        kind = case % 5
        powers = powers_for(rng, kind)
        noise = noise_for(rng)
        size_minus_one = rng.randrange(4)
        shift = rng.randrange(16)
        cancel = rng.randrange(2)
        groups, loading = gsic_model.order_users(powers, noise, size_minus_one + 1)
        slots = [0] * 16
        used = 0
        for g, members in enumerate(groups):
            for p, user in enumerate(members):
                slots[4 * g + p] = user
                used |= 1 << (4 * g + p)
        config = (cancel << 8) | (shift << 4) | size_minus_one
        words = [noise, config, used] + powers + loading
        users = sum(user << (4 * slot) for slot, user in enumerate(slots))
        lines.append(" ".join("%05x" % w for w in words) + " %016x" % users)
    with open(os.path.join(out, "order_vectors.hex"), "w") as handle:
        for line in lines:
            for field in line.split():
                handle.write(field + "\n")
    print("wrote %d cases" % CASES)


if __name__ == "__main__":
    main()
