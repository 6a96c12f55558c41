#!/usr/bin/env python3
"""Vectors for gsic_lane_tb: correlation words, residuals, lane tasks, input writes and the final residuals."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))
import gsic_model  # noqa: E402

WORDS = 392
SLOTS = 5
TASK_SLOTS = 12
WRITE_SLOTS = (12, 13)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def extreme(rng, bits):
    top = (1 << (bits - 1)) - 1
    if rng.random() < 0.2:
        return rng.choice([-top - 1, top, -1, 0, 1])
    return rng.randint(-top - 1, top)


def word_value(word):
    return (signed(word, 16), signed(word >> 16, 16))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/unit/gsic_lane")
    parser.add_argument("--tasks", type=int, default=3000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--throughput", action="store_true", help="four-term tasks to distinct targets only")
    parser.add_argument("--terms", type=int, default=4, help="terms a task with --throughput")
    parser.add_argument("--corrupt", action="store_true", help="flip one expected bit, for a bench that must fail")
    args = parser.parse_args()
    rng = random.Random(args.seed)

    corr = [(extreme(rng, 16) & 0xFFFF) | ((extreme(rng, 16) & 0xFFFF) << 16) for _ in range(SLOTS * WORDS)]
    residual = [(rng.randrange(1 << 32), rng.randrange(1 << 32)) for _ in range(256)]
    initial = list(residual)
    pool = [rng.randrange(TASK_SLOTS * 16) for _ in range(3)]

    tasks = []
    for index in range(args.tasks):
        if args.throughput:
            target = (index * 7) % (TASK_SLOTS * 16)
            count = args.terms
        else:
            target = rng.choice(pool) if rng.random() < 0.3 else rng.randrange(TASK_SLOTS * 16)
            count = rng.randint(1, 4)
        terms = []
        for _ in range(4):
            symbol = rng.randrange(80)
            word = rng.randrange(WORDS)
            conj = rng.randrange(2)
            source = (extreme(rng, 18), extreme(rng, 18))
            terms.append((symbol, word, conj, source))
        re, im = signed(residual[target][0], 32), signed(residual[target][1], 32)
        for symbol, word, conj, source in terms[:count]:
            coefficient = word_value(corr[(symbol % SLOTS) * WORDS + word])
            if conj:
                coefficient = gsic_model.conj(coefficient)
            product = gsic_model.cmul(coefficient, source)
            re -= product[0]
            im -= product[1]
        residual[target] = (gsic_model.wrap32(re) & 0xFFFFFFFF, gsic_model.wrap32(im) & 0xFFFFFFFF)
        packed = target | count << 8
        for position, (symbol, word, conj, source) in enumerate(terms):
            packed |= conj << (11 + position)
            packed |= symbol << (15 + 7 * position)
            packed |= word << (43 + 9 * position)
            packed |= (source[0] & 0x3FFFF) << (79 + 18 * position)
            packed |= (source[1] & 0x3FFFF) << (151 + 18 * position)
        tasks.append(packed)

    writes = []
    for _ in range(0 if args.throughput else 200):
        address = rng.choice(WRITE_SLOTS) * 16 + rng.randrange(16)
        value = (rng.randrange(1 << 32), rng.randrange(1 << 32))
        residual[address] = value
        writes.append((address, value))

    if args.corrupt:
        residual[pool[0]] = (residual[pool[0]][0] ^ 1, residual[pool[0]][1])

    os.makedirs(args.out, exist_ok=True)

    def dump(name, lines):
        with open(os.path.join(args.out, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")

    dump("corr.hex", [f"{word:08x}" for word in corr])
    dump("initial.hex", [f"{q:08x}{i:08x}" for i, q in initial])
    dump("expected.hex", [f"{q:08x}{i:08x}" for i, q in residual])
    dump("tasks.hex", [f"{task:064x}" for task in tasks])
    dump("writes.hex", [f"{address:02x}{q:08x}{i:08x}" for address, (i, q) in writes])
    with open(os.path.join(args.out, "counts.hex"), "w") as handle:
        handle.write(f"{len(tasks):08x}\n{len(writes):08x}\n")
    print(f"{len(tasks)} tasks with {sum((t >> 8) & 7 for t in tasks)} terms, {len(writes)} input writes in {args.out}")


if __name__ == "__main__":
    main()
