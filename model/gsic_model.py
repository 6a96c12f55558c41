"""Bit-accurate reference model of the gsic canceller.

Every integer operation here is the one that the RTL performs. Complex values
are (re, im) tuples of Python integers.
"""

USERS = 16
GROUPS = 4
LOADING_MAX = (1 << 16) - 1
PIVOT_MAX = (1 << 17) - 1


# integer helpers

def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def wrap32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def rnd_c(a, shift):
    return (rnd(a[0], shift), rnd(a[1], shift))


def sat_c(a, bits):
    return (sat(a[0], bits), sat(a[1], bits))


# reciprocal

RECIP_TABLE = [((1 << 24) // (129 + 2 * index) + 1) >> 1 for index in range(64)]


def recip(pivot):
    """Return (q, lz) with 1 / (pivot / 2**14) close to q * 2**(lz - 18)."""
    assert 1 <= pivot <= PIVOT_MAX
    lz = 17 - pivot.bit_length()
    normal = pivot << lz
    seed = RECIP_TABLE[(normal >> 10) & 63]
    product = normal * seed
    error = ((1 << 33) - product) >> 16
    q = (seed * error) >> 16
    return min(q, 0xFFFF), lz


def scale_by_recip(value, q, lz):
    return rnd(value * q, 18 - lz)


# correlation words

def r0_index(j, k):
    return 16 * j - j * (j - 1) // 2 + (k - j)


def r1_index(j, k):
    return 136 + 16 * j + k


def r0_full(words, j, k):
    if j <= k:
        return words[r0_index(j, k)]
    return conj(words[r0_index(k, j)])


def r1(words, j, k):
    return words[16 * j + k]


# ordering unit

def order_users(powers, noise, group_size):
    ranked = sorted(range(USERS), key=lambda user: (-powers[user], user))
    groups = [ranked[g * group_size:(g + 1) * group_size] for g in range(GROUPS)]
    loading = [min(LOADING_MAX, (noise << 14) // max(power, 1)) for power in powers]
    return groups, loading


# group solver

def factor(words, users, loading):
    size = len(users)
    lower = [[None] * size for _ in range(size)]
    unscaled = [[None] * size for _ in range(size)]
    recips = []
    for j in range(size):
        diagonal = words[r0_index(users[j], users[j])][0] + loading[users[j]]
        for m in range(j):
            term = cmul(unscaled[j][m], conj(lower[j][m]))
            diagonal -= rnd(term[0], 14)
        diagonal = max(1, min(PIVOT_MAX, diagonal))
        q, lz = recip(diagonal)
        recips.append((q, lz))
        for i in range(j + 1, size):
            entry = r0_full(words, users[i], users[j])
            re, im = entry
            for m in range(j):
                term = rnd_c(cmul(unscaled[i][m], conj(lower[j][m])), 14)
                re -= term[0]
                im -= term[1]
            unscaled[i][j] = sat_c((re, im), 18)
            lower[i][j] = sat_c((scale_by_recip(unscaled[i][j][0], q, lz),
                                 scale_by_recip(unscaled[i][j][1], q, lz)), 18)
    return lower, recips


def substitute(lower, recips, residuals):
    size = len(residuals)
    forward = []
    for i in range(size):
        re = rnd(residuals[i][0], 14)
        im = rnd(residuals[i][1], 14)
        value = sat_c((re, im), 18)
        re, im = value
        for k in range(i):
            term = rnd_c(cmul(lower[i][k], forward[k]), 14)
            re -= term[0]
            im -= term[1]
        forward.append(sat_c((re, im), 18))
    scaled = []
    for i in range(size):
        q, lz = recips[i]
        scaled.append(sat_c((scale_by_recip(forward[i][0], q, lz),
                             scale_by_recip(forward[i][1], q, lz)), 18))
    result = [None] * size
    for i in reversed(range(size)):
        re, im = scaled[i]
        for k in range(i + 1, size):
            term = rnd_c(cmul(conj(lower[k][i]), result[k]), 14)
            re -= term[0]
            im -= term[1]
        result[i] = sat_c((re, im), 18)
    return result


def format_soft(value, shift):
    re = sat(rnd(value[0], shift), 8)
    im = sat(rnd(value[1], shift), 8)
    return ((im & 0xFF) << 8) | (re & 0xFF)


# canceller over one burst

def run_burst(slots):
    """Detect one burst of consecutive slots.

    Each slot is a dict with powers (16), noise, group_size (1 to 4),
    shift (0 to 15), cancel (bool) and symbols, a list of dicts with
    y (16 complex), r0 (136 words) and r1 (256 words).
    Returns the soft symbols in detection order as dicts with user, data,
    first, slot, symbol and the solver value.
    """
    symbols = []
    for slot_index, slot in enumerate(slots):
        groups, loading = order_users(slot["powers"], slot["noise"], slot["group_size"])
        for symbol_index, symbol in enumerate(slot["symbols"]):
            symbols.append({"slot": slot_index, "index": symbol_index,
                            "groups": groups, "loading": loading,
                            "shift": slot["shift"], "cancel": slot["cancel"],
                            "y": symbol["y"], "r0": symbol["r0"], "r1": symbol["r1"]})

    count = len(symbols)
    keys = sorted(((s + g, g, s) for s in range(count) for g in range(GROUPS)))
    detected = {}
    outputs = []
    for _, group, s in keys:
        here = symbols[s]
        users = here["groups"][group]
        if not users:
            continue
        residuals = []
        for j in users:
            re = here["y"][j][0] << 16
            im = here["y"][j][1] << 16
            for (k, source), value in detected.items():
                if source == s:
                    coefficient = r0_full(here["r0"], j, k)
                elif source == s + 1:
                    coefficient = conj(r1(symbols[s + 1]["r1"], k, j))
                elif source == s - 1:
                    coefficient = r1(here["r1"], j, k)
                else:
                    continue
                if not symbols[source]["cancel"]:
                    continue
                term = cmul(coefficient, value)
                re -= term[0]
                im -= term[1]
            residuals.append((wrap32(re), wrap32(im)))
        lower, recips = factor(here["r0"], users, here["loading"])
        values = substitute(lower, recips, residuals)
        for position, j in enumerate(users):
            detected[(j, s)] = values[position]
            outputs.append({"user": j, "data": format_soft(values[position], here["shift"]),
                            "first": here["index"] == 0, "slot": here["slot"],
                            "symbol": here["index"], "value": values[position],
                            "group": group})
        if group == 0:
            for key in [key for key in detected if key[1] < s - 4]:
                del detected[key]
    return outputs
