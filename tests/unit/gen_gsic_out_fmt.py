#!/usr/bin/env python3
"""Vectors for gsic_out_fmt_tb: solver values, shifts and the expected soft symbols."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))
import gsic_model  # noqa: E402


def value(rng):
    pick = rng.random()
    if pick < 0.15:
        return rng.choice([-(1 << 17), (1 << 17) - 1, -1, 0, 1])
    if pick < 0.5:
        return rng.randint(-600, 600)
    return rng.randint(-(1 << 17), (1 << 17) - 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/unit/gsic_out_fmt.hex")
    parser.add_argument("--count", type=int, default=6000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true", help="flip one expected bit, for a bench that must fail")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    lines = []
    for index in range(args.count):
        x = (value(rng), value(rng))
        shift = rng.randrange(16)
        user = rng.randrange(16)
        first = rng.randrange(2)
        expected = gsic_model.format_soft(x, shift)
        if args.corrupt and index == args.count // 2:
            expected ^= 0x0100
        word = (shift << 60) | (user << 56) | (first << 52)
        word |= (x[0] & 0x3FFFF) << 34 | (x[1] & 0x3FFFF) << 16 | expected
        lines.append(f"{word:016x}")
    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{args.count} vectors in {args.out}")


if __name__ == "__main__":
    main()
