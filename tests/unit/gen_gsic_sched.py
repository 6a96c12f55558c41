#!/usr/bin/env python3
"""Writes bursts, slot sets and expected soft symbols for gsic_sched_tb from the reference model.

Each scenario goes to its own folder under build/sched/ (or the folder given as
the first argument): meta.hex, slots.hex, symbols.hex and expect.hex.
"""

import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gsic_model  # noqa: E402
import gsic_signal  # noqa: E402

SLOT_WORDS = 48
SYMBOL_WORDS = 408
EXPECT_WORDS = 3

# slots as (count, delivered, final, error, users per group, shift, cancel)
# delivered < count with error set ends the burst by a framing error
SCENARIOS = {
    "mixed": {
        "pace": 0,
        "slots": [
            (6, 6, 0, 0, 4, 2, 1),
            (5, 5, 1, 0, 2, 5, 1),
            (7, 4, 0, 1, 3, 1, 1),
            (4, 4, 0, 0, 4, 0, 0),
            (5, 5, 0, 0, 4, 3, 1),
            (4, 0, 0, 1, 4, 0, 1),
            (4, 4, 1, 0, 1, 4, 1),
            (6, 0, 0, 1, 2, 1, 1),
            (4, 4, 1, 0, 3, 2, 1),
            (9, 1, 0, 1, 4, 2, 1),
            (4, 4, 1, 0, 4, 6, 1),
        ],
    },
    "short": {
        "pace": 0,
        "slots": [(4, 4, 0, 0, 1 + (index % 4), index % 16, 1) for index in range(9)] + [(4, 4, 1, 0, 4, 0, 1)],
    },
    "paced": {
        "pace": 329,
        "slots": [(24, 24, 0, 0, 4, 3, 1), (8, 8, 1, 0, 3, 2, 1)],
    },
    "workload": {
        "pace": 0,
        "slots": [(160, 160, 0, 0, 4, 4, 1), (160, 160, 1, 0, 4, 4, 1)],
    },
}


def words_of(value):
    return ((value[1] & 0xFFFF) << 16) | (value[0] & 0xFFFF)


def build(name, spec, out, seed):
    rng = np.random.default_rng(seed)
    slot_words = []
    symbol_words = []
    expect_words = []
    bursts = []
    burst = []
    for count, delivered, final, error, size, shift, cancel in spec["slots"]:
        users = gsic_signal.make_users(rng)
        symbols, powers, noise, _ = gsic_signal.make_symbols(rng, users, max(delivered, 1))
        symbols = symbols[:delivered]
        groups, loading = gsic_model.order_users(powers, noise, size)
        positions = [0] * 16
        for group, members in enumerate(groups):
            for position, user in enumerate(members):
                positions[4 * group + position] = user
        words = [count, delivered, final, error, size, shift, cancel, 0] + positions + loading
        slot_words.extend(words + [0] * (SLOT_WORDS - len(words)))
        for symbol in symbols:
            symbol_words.extend(words_of(value) for value in symbol["y"])
            symbol_words.extend(words_of(value) for value in symbol["r0"])
            symbol_words.extend(words_of(value) for value in symbol["r1"])
        burst.append({"powers": powers, "noise": noise, "group_size": size, "shift": shift,
                      "cancel": bool(cancel), "symbols": symbols})
        if final or error:
            bursts.append(burst)
            burst = []
    assert not burst, "the last slot must end its burst"

    outputs = 0
    for slots in bursts:
        for entry in gsic_model.run_burst(slots):
            expect_words.append(entry["user"] | (int(entry["first"]) << 4) | (entry["data"] << 8))
            expect_words.append(entry["value"][0] & 0x3FFFF)
            expect_words.append(entry["value"][1] & 0x3FFFF)
            outputs += 1

    folder = os.path.join(out, name)
    os.makedirs(folder, exist_ok=True)
    meta = [len(spec["slots"]), len(symbol_words) // SYMBOL_WORDS, outputs, spec["pace"]]
    for file_name, data in (("meta.hex", meta), ("slots.hex", slot_words),
                            ("symbols.hex", symbol_words), ("expect.hex", expect_words)):
        with open(os.path.join(folder, file_name), "w") as handle:
            handle.write("\n".join("%08x" % word for word in data) + "\n")
    print("%s: %d slots, %d symbols, %d soft symbols" % (name, meta[0], meta[1], outputs))


def main():
    out = sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "build", "sched")
    for index, (name, spec) in enumerate(SCENARIOS.items()):
        build(name, spec, out, 11 + index)


if __name__ == "__main__":
    main()
