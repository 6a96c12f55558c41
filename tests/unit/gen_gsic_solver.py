#!/usr/bin/env python3
"""Vectors for tests/unit/gsic_solver_tb.sv, written to build/solver/vectors/.

Groups come from bursts of model/gsic_signal.py users run through
model/gsic_model.py, plus corner cases: pivots clamped to 1, every shift of
the reciprocal, and saturation of E, L, v, w, u and x.

The bench runs from the project root. It is built with Verilator and the
kit's cell models, which give the clock gate:

    verilator --binary --timing -Wno-fatal -DFUNCTIONAL -DUNIT_DELAY=#0 \
        --top gsic_solver_tb tests/unit/gsic_solver_tb.sv \
        $KIT/primitives.v $KIT/sky130_fd_sc_hd.v rtl/gsic_solver*.sv \
        rtl/gsic_recip.sv rtl/gsic_clock_gate.sv

with KIT the kit's sky130_fd_sc_hd/verilog folder. Plusargs: +vectors=FILE
(realistic.hex by default), +stall=PERCENT of refused reads, +gap=PERCENT of
idle request cycles, +resets=COUNT of resets in flight, +seed=N.
"""

import os
import random
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gsic_model as model  # noqa: E402
import gsic_signal as signal  # noqa: E402

OUT = os.path.join(ROOT, "build", "solver", "vectors")


def captured_groups(rng, slots, symbols, group_size):
    """Run a burst through the model and keep every group solve."""
    groups = []
    factor = model.factor
    substitute = model.substitute
    pending = {}

    def factor_hook(words, users, loading):
        pending["factor"] = (list(words), list(users), [loading[u] for u in users])
        return factor(words, users, loading)

    def substitute_hook(lower, recips, residuals):
        values = substitute(lower, recips, residuals)
        words, users, loading = pending["factor"]
        groups.append({"words": words, "users": users, "loading": loading,
                       "residuals": list(residuals), "values": values})
        return values

    model.factor = factor_hook
    model.substitute = substitute_hook
    try:
        burst = []
        for _ in range(slots):
            users = signal.make_users(rng)
            sigma = float(rng.uniform(0.01, 0.2))
            data, powers, noise, _ = signal.make_symbols(rng, users, symbols, noise_sigma=sigma)
            burst.append({"powers": powers, "noise": noise, "group_size": group_size,
                          "shift": 0, "cancel": True, "symbols": data})
        model.run_burst(burst)
    finally:
        model.factor = factor
        model.substitute = substitute
    return groups


def random_word(rand, scale=32767):
    return (rand.randint(-scale - 1, scale), rand.randint(-scale - 1, scale))


def corner_group(rand, kind):
    size = rand.randint(1, 4)
    users = rand.sample(range(16), size)
    words = [random_word(rand) for _ in range(136)]
    loading = [rand.randint(0, 65535) for _ in range(size)]
    if kind == "tiny":
        # pivots near or below zero: clamp to 1 and large L
        for j, user in enumerate(users):
            words[model.r0_index(user, user)] = (rand.randint(-32768, 2000), rand.randint(-32768, 32767))
            loading[j] = rand.choice([0, 0, 1, rand.randint(0, 3000)])
    elif kind == "shift":
        # first pivot of every bit length
        length = rand.randint(1, 17)
        target = rand.randint(1 << (length - 1), min((1 << length) - 1, 98302))
        diag = max(-32768, min(32767, target - rand.randint(0, 65535)))
        loading[0] = max(0, min(65535, target - diag))
        words[model.r0_index(users[0], users[0])] = (diag, rand.randint(-32768, 32767))
    elif kind == "small":
        # small correlations, nearly diagonal
        words = [random_word(rand, rand.choice([3, 100, 3000])) for _ in range(136)]
        for user in users:
            words[model.r0_index(user, user)] = (rand.randint(1000, 32767), 0)
    residuals = []
    for _ in range(size):
        choice = rand.random()
        if choice < 0.3:
            residuals.append((rand.randint(-(1 << 31), (1 << 31) - 1), rand.randint(-(1 << 31), (1 << 31) - 1)))
        elif choice < 0.4:
            residuals.append((rand.choice([(1 << 31) - 1, -(1 << 31), (1 << 31) - 8192, (1 << 31) - 8193]),
                              rand.choice([(1 << 31) - 1, -(1 << 31), 8191, -8193])))
        else:
            residuals.append((rand.randint(-(1 << 26), 1 << 26), rand.randint(-(1 << 26), 1 << 26)))
    full_loading = [0] * 16
    for j, user in enumerate(users):
        full_loading[user] = loading[j]
    lower, recips = model.factor(words, users, full_loading)
    values = model.substitute(lower, recips, residuals)
    return {"words": words, "users": users, "loading": loading, "residuals": residuals, "values": values}


def word32(value):
    return ((value[1] & 0xFFFF) << 16) | (value[0] & 0xFFFF)


def write(groups, name):
    with open(os.path.join(OUT, name), "w") as out:
        out.write("%08x\n" % len(groups))
        for group in groups:
            size = len(group["users"])
            users = group["users"] + [0] * (4 - size)
            loading = group["loading"] + [0] * (4 - size)
            out.write("%08x\n" % size)
            out.write("%08x\n" % sum(user << (4 * p) for p, user in enumerate(users)))
            for p in range(4):
                out.write("%08x\n" % loading[p])
            for word in group["words"]:
                out.write("%08x\n" % word32(word))
            for p in range(4):
                residual = group["residuals"][p] if p < size else (0, 0)
                out.write("%08x\n%08x\n" % (residual[0] & 0xFFFFFFFF, residual[1] & 0xFFFFFFFF))
            for p in range(4):
                value = group["values"][p] if p < size else (0, 0)
                out.write("%08x\n%08x\n" % (value[0] & 0x3FFFF, value[1] & 0x3FFFF))


def unscaled_saturations(words, users, lower):
    """Count E entries whose sum before saturation leaves 18 bits."""
    size = len(users)
    unscaled = [[None] * size for _ in range(size)]
    count = 0
    for j in range(size):
        for i in range(j + 1, size):
            re, im = model.r0_full(words, users[i], users[j])
            for m in range(j):
                term = model.rnd_c(model.cmul(unscaled[i][m], model.conj(lower[j][m])), 14)
                re -= term[0]
                im -= term[1]
            unscaled[i][j] = model.sat_c((re, im), 18)
            if unscaled[i][j] != (re, im):
                count += 1
    return count


def census(groups):
    """Count the corner cases that the groups reach."""
    counts = {"clamp": 0, "lz": set(), "sat_e": 0, "sat_l": 0, "sat_x": 0, "sat_v": 0}
    for group in groups:
        users = group["users"]
        full = [0] * 16
        for j, user in enumerate(users):
            full[user] = group["loading"][j]
        lower, recips = model.factor(group["words"], users, full)
        counts["sat_e"] += unscaled_saturations(group["words"], users, lower)
        for q, lz in recips:
            counts["lz"].add(lz)
        for j, user in enumerate(users):
            diagonal = group["words"][model.r0_index(user, user)][0] + full[user]
            if diagonal < 1:
                counts["clamp"] += 1
        for row in lower:
            for entry in row:
                if entry is not None and (abs(entry[0]) >= 131071 or abs(entry[1]) >= 131071):
                    counts["sat_l"] += 1
        for value in group["values"]:
            if abs(value[0]) >= 131071 or abs(value[1]) >= 131071:
                counts["sat_x"] += 1
        for residual in group["residuals"]:
            if max(abs(model.rnd(residual[0], 14)), abs(model.rnd(residual[1], 14))) >= 131072:
                counts["sat_v"] += 1
    counts["lz"] = sorted(counts["lz"])
    return counts


def main():
    os.makedirs(OUT, exist_ok=True)
    rng = np.random.default_rng(2024)
    realistic = []
    for size in (4, 3, 2, 1, 4, 3, 4, 2):
        realistic += captured_groups(rng, 1, 80, size)
    rand = random.Random(7)
    corners = [corner_group(rand, kind) for kind in ["tiny", "shift", "small", "plain"] for _ in range(500)]
    rand.shuffle(corners)
    write(realistic, "realistic.hex")
    write(corners, "corners.hex")
    print("realistic groups %d, corner groups %d" % (len(realistic), len(corners)))
    print("realistic census", census(realistic))
    print("corner census", census(corners))


if __name__ == "__main__":
    main()
