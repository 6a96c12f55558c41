"""Random uplink users at SF16, and the block's inputs that they give.

Each user has a power, a delay in chips, a carrier phase and a long QPSK
scrambling code. The despread outputs and the zero-lag and one-lag
correlations come from the same chip stream, so that the correlations
describe the interference in the despread outputs exactly, apart from
noise and rounding.
"""

import numpy as np

SPREADING = 16
USERS = 16
AMPLITUDE_SCALE = 2048
CORRELATION_SCALE = 1 << 14
POWER_SCALE = 60000


def quantize(value, scale, bits=16):
    top = (1 << (bits - 1)) - 1
    re = int(np.clip(np.round(value.real * scale), -top - 1, top))
    im = int(np.clip(np.round(value.imag * scale), -top - 1, top))
    return (re, im)


def make_users(rng, power_db_range=(-9.0, 9.0)):
    power_db = rng.uniform(*power_db_range, USERS)
    return {
        "amplitude": 10.0 ** (power_db / 20.0) * 0.35,
        "delay": rng.integers(0, SPREADING, USERS),
        "phase": rng.uniform(0.0, 2.0 * np.pi, USERS),
    }


def make_symbols(rng, users, count, noise_sigma=0.05, drift=None):
    """Return (symbols, powers, noise, sent) for count consecutive symbols.

    symbols[s] holds y (16 complex), r0 (136 words) and r1 (256 words).
    sent[k][s] is user k's symbol s times its gain, in despread units.
    """
    amplitude = users["amplitude"]
    delay = users["delay"]
    phase = users["phase"]
    chips = SPREADING * (count + 2)
    codes = (rng.choice([-1.0, 1.0], (USERS, chips))
             + 1j * rng.choice([-1.0, 1.0], (USERS, chips))) / np.sqrt(2.0)
    data = (rng.choice([-1.0, 1.0], (USERS, count + 2))
            + 1j * rng.choice([-1.0, 1.0], (USERS, count + 2))) / np.sqrt(2.0)
    gain = amplitude * np.exp(1j * phase)

    received = np.zeros(chips + SPREADING, dtype=complex)
    for k in range(USERS):
        for s in range(count + 1):
            start = SPREADING * s + delay[k]
            received[start:start + SPREADING] += gain[k] * data[k, s] * codes[k, start:start + SPREADING]
    noise_chip = noise_sigma * np.sqrt(SPREADING)
    received += noise_chip * (rng.standard_normal(received.size)
                              + 1j * rng.standard_normal(received.size)) / np.sqrt(2.0)

    def span(k, s):
        start = SPREADING * s + delay[k]
        return start, start + SPREADING

    def overlap(j, s, k, t):
        a0, a1 = span(j, s)
        b0, b1 = span(k, t)
        low, high = max(a0, b0), min(a1, b1)
        if low >= high:
            return 0.0
        return np.sum(np.conj(codes[j, low:high]) * codes[k, low:high]) / SPREADING

    symbols = []
    for s in range(1, count + 1):
        y = []
        for j in range(USERS):
            a0, a1 = span(j, s)
            y.append(quantize(np.sum(np.conj(codes[j, a0:a1]) * received[a0:a1]) / SPREADING,
                              AMPLITUDE_SCALE))
        r0 = []
        for j in range(USERS):
            for k in range(j, USERS):
                r0.append(quantize(overlap(j, s, k, s), CORRELATION_SCALE))
        r1 = []
        for j in range(USERS):
            for k in range(USERS):
                r1.append(quantize(overlap(j, s, k, s - 1), CORRELATION_SCALE))
        symbols.append({"y": y, "r0": r0, "r1": r1})

    powers = [int(min(65535, max(1, round(a * a * POWER_SCALE)))) for a in amplitude]
    noise = int(min(65535, round(noise_sigma ** 2 * POWER_SCALE)))
    sent = gain[:, None] * data[:, 1:count + 1]
    return symbols, powers, noise, sent
