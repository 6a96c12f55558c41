#!/usr/bin/env python3
"""Writes a correlation stream, its pairing script and the expected bank contents for gsic_corr_buf_tb."""

import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gsic_model  # noqa: E402

BEATS = 196
WORDS = 392
FRAGMENTS = 60


def symbol_words(rng):
    words = [rng.randrange(1 << 32) for _ in range(WORDS)]
    # the stream carries the zero-lag triangle first, then the one-lag words
    assert gsic_model.r0_index(15, 15) == 135 and gsic_model.r1_index(0, 0) == 136
    return words


def beat(data, last=0, start=0, number=0):
    return (number << 66) | (start << 65) | (last << 64) | data


def symbol_beats(words):
    return [beat(words[2 * b] | (words[2 * b + 1] << 32), last=int(b == BEATS - 1)) for b in range(BEATS)]


def main():
    out = sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "build", "inputs")
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 3
    os.makedirs(out, exist_ok=True)
    rng = random.Random(seed)
    stream = []
    script = []
    kept = []
    events = []
    pointer = 0

    # a core reset leaves the source part way through a symbol
    stream += [beat(rng.randrange(1 << 64)) for _ in range(rng.randrange(1, 300))]
    number = rng.randrange(256)
    kinds = ["ok"] * 6 + ["drop", "tlast_early", "tlast_missing", "start_early", "junk", "discard", "discard"]
    for index in range(FRAGMENTS):
        kind = kinds[index % len(kinds)] if index >= 2 else "ok"
        count = rng.randrange(4, 8)
        number = (number + rng.randrange(1, 3)) & 0xFF
        symbols = [symbol_words(rng) for _ in range(count)]
        beats = []
        for words in symbols:
            beats += symbol_beats(words)
        beats[0] |= beat(0, start=1, number=number)
        action, discard, keep, when = 0, 0, 0, 0
        if kind == "drop":
            action = 1
        elif kind in ("tlast_early", "tlast_missing", "start_early"):
            full = rng.randrange(0, count)
            if kind == "tlast_early":
                position = rng.randrange(0, BEATS - 1)
                beats[full * BEATS + position] |= beat(0, last=1)
            elif kind == "tlast_missing":
                position = BEATS - 1
                beats[full * BEATS + position] &= ~beat(0, last=1)
            else:
                position = rng.randrange(1 if full == 0 else 0, BEATS)
                beats = beats[:full * BEATS + position]
            kept += symbols[:full]
            pointer = (pointer + full) % 80
            events.append((1 << 8) | pointer)
        elif kind == "discard":
            keep = rng.randrange(0, count)
            when = rng.randrange(0, min(count, keep + 4) + 1)
            discard = 1
            kept += symbols[:keep]
            pointer = (pointer + keep) % 80
        else:
            kept += symbols
            pointer = (pointer + count) % 80
        if kind == "junk":
            beats += [beat(rng.randrange(1 << 64), last=rng.randrange(2)) for _ in range(rng.randrange(1, 400))]
            events.append((2 << 8) | pointer)
        stream += beats
        script.append(number | (action << 8) | (count << 16) | (discard << 24) | (keep << 32) | (when << 40))
    # the last start beat is never paired, so the final slot ends cleanly
    stream.append(beat(0, start=1, number=(number + 1) & 0xFF))

    with open(os.path.join(out, "corr_beats.hex"), "w") as handle:
        handle.writelines("%019x\n" % value for value in stream)
    with open(os.path.join(out, "corr_script.hex"), "w") as handle:
        handle.writelines("%016x\n" % value for value in script)
    with open(os.path.join(out, "corr_expect.hex"), "w") as handle:
        for words in kept:
            handle.writelines("%08x\n" % word for word in words)
    with open(os.path.join(out, "corr_events.hex"), "w") as handle:
        handle.writelines("%04x\n" % value for value in events)
    with open(os.path.join(out, "corr_sizes.hex"), "w") as handle:
        handle.writelines("%08x\n" % value for value in (len(stream), len(script), len(kept), len(events)))
    print("beats %d fragments %d kept symbols %d events %d" % (len(stream), len(script), len(kept), len(events)))


if __name__ == "__main__":
    main()
