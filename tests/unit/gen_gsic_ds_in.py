#!/usr/bin/env python3
"""Writes paired despread and correlation streams with framing faults, and their expected outcome.

The outcome follows the slot pairing and framing rules of the interface
document at slot level. It is used by gsic_ds_in_tb (with a symbol-level
stand-in for the correlation input) and by gsic_inputs_tb (with all three
input units). Faults are placed so that the outcome does not depend on the
relative timing of the two streams: at most one stream has a fault in a
paired slot, and a correlation fault lies in the first symbol only in the
files for gsic_ds_in_tb, whose stand-in reports it at once so that the
header is discarded.
"""

import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gsic_model  # noqa: E402

CR_BEATS = 196
WORDS = 392
DS_FRAME_ERR = 1
CR_FRAME_ERR = 2
SLOT_MISMATCH = 4


class Fragment:
    """One run of a stream from its start beat to the next one."""

    def __init__(self, number, count):
        self.number = number
        self.count = count
        self.final = 0
        self.header_ok = True
        self.good = count
        self.junk = False
        self.noise = 0
        self.powers = []
        self.symbols = []
        self.beats = []


def ds_beat(data, last=0, start=0, number=0):
    return (number << 34) | (start << 33) | (last << 32) | (data & 0xFFFFFFFF)


def cr_beat(data, last=0, start=0, number=0):
    return (number << 66) | (start << 65) | (last << 64) | data


def make_ds(rng, number, count, final, fault=None):
    """fault: None, ('count', value), ('last0',), ('hdr_last', beat), ('hdr_nolast',),
    ('hdr_start', beat), ('sym_last', k, beat), ('sym_nolast', k), ('sym_start', k, beat), ('junk',)."""
    fragment = Fragment(number, count)
    fragment.final = final
    fragment.noise = rng.choice([rng.randrange(1 << 16), rng.randrange(1 << 12), 0])
    fragment.powers = [rng.choice([rng.randrange(1 << 16), rng.randrange(64), 0]) for _ in range(16)]
    header = [ds_beat((fragment.noise << 16) | (final << 8) | (count & 0xFF), start=1, number=number)]
    header += [ds_beat(power, last=int(user == 15)) for user, power in enumerate(fragment.powers)]
    present = count if count <= 160 else 4
    fragment.symbols = [[(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)) for _ in range(16)]
                        for _ in range(present)]
    body = []
    for values in fragment.symbols:
        body += [ds_beat(((q & 0xFFFF) << 16) | (i & 0xFFFF), last=int(j == 15)) for j, (i, q) in enumerate(values)]
    kind = fault[0] if fault else None
    if kind == "count":
        header[0] = ds_beat((fragment.noise << 16) | (final << 8) | fault[1], start=1, number=number)
        fragment.count = fault[1]
        fragment.header_ok = False
    elif kind == "last0":
        header[0] |= ds_beat(0, last=1)
        fragment.header_ok = False
    elif kind == "hdr_last":
        header[fault[1]] |= ds_beat(0, last=1)
        fragment.header_ok = False
    elif kind == "hdr_nolast":
        header[16] &= ~ds_beat(0, last=1)
        fragment.header_ok = False
    elif kind == "hdr_start":
        header = header[:fault[1]]
        body = []
        fragment.header_ok = False
    elif kind == "sym_last":
        body[fault[1] * 16 + fault[2]] |= ds_beat(0, last=1)
        fragment.good = fault[1]
    elif kind == "sym_nolast":
        body[fault[1] * 16 + 15] &= ~ds_beat(0, last=1)
        fragment.good = fault[1]
    elif kind == "sym_start":
        body = body[:fault[1] * 16 + fault[2]]
        fragment.good = fault[1]
    elif kind == "junk":
        body += [ds_beat(rng.randrange(1 << 32), last=rng.randrange(2)) for _ in range(rng.randrange(1, 40))]
        fragment.junk = True
    fragment.beats = header + body
    return fragment


def make_cr(rng, number, count, fault=None):
    """fault: None, ('last', k, beat), ('nolast', k), ('start', k, beat), ('junk',)."""
    fragment = Fragment(number, count)
    fragment.symbols = [[rng.randrange(1 << 32) for _ in range(WORDS)] for _ in range(count)]
    beats = []
    for words in fragment.symbols:
        beats += [cr_beat(words[2 * b] | (words[2 * b + 1] << 32), last=int(b == CR_BEATS - 1))
                  for b in range(CR_BEATS)]
    beats[0] |= cr_beat(0, start=1, number=number)
    kind = fault[0] if fault else None
    if kind == "last":
        beats[fault[1] * CR_BEATS + fault[2]] |= cr_beat(0, last=1)
        fragment.good = fault[1]
    elif kind == "nolast":
        beats[fault[1] * CR_BEATS + CR_BEATS - 1] &= ~cr_beat(0, last=1)
        fragment.good = fault[1]
    elif kind == "start":
        beats = beats[:fault[1] * CR_BEATS + fault[2]]
        fragment.good = fault[1]
    elif kind == "junk":
        beats += [cr_beat(rng.randrange(1 << 64), last=rng.randrange(2)) for _ in range(rng.randrange(1, 300))]
        fragment.junk = True
    fragment.beats = beats
    return fragment


def older(a, b):
    return 1 <= (b - a) % 256 <= 127


def reference(ds_list, cr_list, configs):
    """Slot-level outcome of the pairing and framing rules."""
    events = []
    kept = []
    sets = []
    status = 0
    aborted = 0
    pointer = 0
    burst_open = False
    complete = False
    next_set = 0
    slot_index = 0
    i = j = 0

    def end():
        nonlocal burst_open
        if burst_open:
            events.append(("end", pointer))
        burst_open = False

    while i < len(ds_list) and j < len(cr_list):
        ds, cr = ds_list[i], cr_list[j]
        if ds.number != cr.number:
            if complete:
                status |= SLOT_MISMATCH
            complete = False
            end()
            if older(ds.number, cr.number):
                i += 1
            else:
                j += 1
            continue
        i += 1
        j += 1
        if not ds.header_ok:
            status |= DS_FRAME_ERR
            complete = False
            aborted += int(4 <= ds.count <= 160 and (ds.beats[0] >> 32) & 1 == 0)
            end()
            continue
        if cr.good == 0:
            # the correlation fault arrives during the header
            status |= CR_FRAME_ERR
            complete = False
            aborted += 1
            end()
            continue
        config = configs[slot_index % len(configs)]
        slot_index += 1
        events.append(("slot", next_set, pointer, ds.count, ds.final))
        groups, loading = gsic_model.order_users(ds.powers, ds.noise, (config & 3) + 1)
        sets.append((config, groups, loading, ds.noise, ds.powers))
        next_set ^= 1
        burst_open = True
        good = min(ds.good, cr.good, ds.count)
        for k in range(good):
            kept.append((ds.symbols[k], cr.symbols[k]))
        pointer = (pointer + good) % 80
        if ds.good < ds.count:
            status |= DS_FRAME_ERR
        if cr.good < ds.count:
            status |= CR_FRAME_ERR
        if good < ds.count:
            complete = False
            end()
            continue
        if ds.junk:
            status |= DS_FRAME_ERR
        if cr.junk:
            status |= CR_FRAME_ERR
        complete = not (ds.junk or cr.junk)
        if ds.final or ds.junk or cr.junk:
            end()
    return events, kept, sets, status, aborted


def scenario(rng, after_reset_mismatch, long_slot, early, focus):
    ds_list, cr_list = [], []
    number = rng.randrange(256)

    def step():
        nonlocal number
        number = (number + 1) & 0xFF
        return number

    ds_faults = [("count", 3), ("count", 161), ("count", 0), ("last0",), ("hdr_last", 5), ("hdr_last", 1),
                 ("hdr_nolast",), ("hdr_start", 9), ("hdr_start", 1), ("sym_last", 0, 3), ("sym_last", 2, 14),
                 ("sym_nolast", 1), ("sym_start", 3, 7), ("sym_start", 0, 4), ("sym_start", 2, 0), ("junk",)]
    cr_faults = [("last", 1, 0), ("last", 2, 100), ("nolast", 3), ("start", 1, 50), ("start", 2, 0), ("junk",)]
    if early:
        cr_faults += [("last", 0, 0), ("nolast", 0)]
    mismatches = ["ds_extra", "cr_extra", "cr_half"]
    groups = []
    if focus in ("mixed", "ds"):
        groups += [["ds:%d" % n] for n in range(len(ds_faults))]
    if focus in ("mixed", "cr"):
        groups += [["cr:%d" % n] for n in range(len(cr_faults))] * (1 if focus == "mixed" else 2)
    if focus == "mixed":
        groups += [["ok"]] * 14 + [[entry] for entry in mismatches + ["ds_extra", "cr_extra"]]
    else:
        # a mismatch after a faulty slot sets nothing, so the status names one stream only
        groups = [group + [rng.choice(mismatches)] if rng.random() < 0.5 else group for group in groups]
        groups += [["ok"]] * 8
    rng.shuffle(groups)
    plan = ["ok", "ok"] + [entry for group in groups for entry in group]
    if long_slot:
        plan.insert(3, "long")
    plan.append("final")

    if after_reset_mismatch:
        # numbers that do not match after a reset set nothing
        ds_list.append(make_ds(rng, step(), 4, 0))
        ds_list.append(make_ds(rng, step(), 5, 0))
        cr_list.append(make_cr(rng, step(), 4))
    for entry in plan:
        count = rng.randrange(4, 9)
        final = int(rng.random() < 0.3)
        if entry == "long":
            n = step()
            ds_list.append(make_ds(rng, n, 160, final))
            cr_list.append(make_cr(rng, n, 160))
        elif entry in ("ok", "final"):
            n = step()
            ds_list.append(make_ds(rng, n, count, final or entry == "final"))
            cr_list.append(make_cr(rng, n, count))
        elif entry.startswith("ds:"):
            fault = ds_faults[int(entry[3:])]
            n = step()
            ds = make_ds(rng, n, count, final, fault)
            ds_list.append(ds)
            cr_list.append(make_cr(rng, n, ds.count if 4 <= ds.count <= 160 else 4))
        elif entry.startswith("cr:"):
            fault = cr_faults[int(entry[3:])]
            n = step()
            ds_list.append(make_ds(rng, n, count, final))
            cr_list.append(make_cr(rng, n, count, fault))
        elif entry == "ds_extra":
            n = step()
            ds_list.append(make_ds(rng, n, count, final))
            n = step()
            ds_list.append(make_ds(rng, n, count, final))
            cr_list.append(make_cr(rng, n, count))
        elif entry == "cr_extra":
            n = step()
            cr_list.append(make_cr(rng, n, count))
            n = step()
            ds_list.append(make_ds(rng, n, count, final))
            cr_list.append(make_cr(rng, n, count))
        elif entry == "cr_half":
            # a difference of 128 counts the correlation slot as older
            n = step()
            cr_list.append(make_cr(rng, (n + 128) & 0xFF, count))
            ds_list.append(make_ds(rng, n, count, final))
            cr_list.append(make_cr(rng, n, count))
    # closing start beats, never paired
    closing = step()
    ds_list.append(make_ds(rng, closing, 4, 0))
    cr_list.append(make_cr(rng, closing, 4))
    ds_list[-1].beats = ds_list[-1].beats[:1]
    cr_list[-1].beats = cr_list[-1].beats[:1]
    return ds_list, cr_list


def write(out, prefix, rng, ds_list, cr_list, configs, lead_ds, lead_cr):
    events, kept, sets, status, aborted = reference(ds_list[:-1], cr_list[:-1], configs)
    ds_beats = [ds_beat(rng.randrange(1 << 32), last=rng.randrange(2)) for _ in range(lead_ds)]
    cr_beats = [cr_beat(rng.randrange(1 << 64), last=rng.randrange(2)) for _ in range(lead_cr)]
    for fragment in ds_list:
        ds_beats += fragment.beats
    for fragment in cr_list:
        cr_beats += fragment.beats

    def dump(name, values, digits):
        with open(os.path.join(out, prefix + name), "w") as handle:
            handle.writelines("%0*x\n" % (digits, value) for value in values)

    dump("ds_beats.hex", ds_beats, 11)
    dump("cr_beats.hex", cr_beats, 19)
    # symbol-level description of the correlation stream
    frags = []
    for fragment in cr_list[:-1]:
        kind = 1 if fragment.good < fragment.count else (2 if fragment.junk else 0)
        frags.append(fragment.number | (fragment.good << 8) | (kind << 16))
    dump("cr_frags.hex", frags, 8)
    packed = []
    for event in events:
        if event[0] == "slot":
            _, set_index, first, count, final = event
            packed.append((1 << 20) | (final << 16) | (count << 8) | (first << 1) | set_index)
        else:
            packed.append((2 << 20) | event[1])
    dump("events.hex", packed, 6)
    values = []
    for ds_values, _ in kept:
        values += [((q & 0xFFFF) << 16) | (i & 0xFFFF) for i, q in ds_values]
    dump("ds_values.hex", values, 8)
    words = []
    for _, cr_words in kept:
        words += cr_words
    dump("cr_words.hex", words, 8)
    contents = []
    for config, groups, loading, noise, powers in sets:
        slots = 0
        used = 0
        for g, members in enumerate(groups):
            for p, user in enumerate(members):
                slots |= user << (4 * (4 * g + p))
                used |= 1 << (4 * g + p)
        contents += [config, used, slots] + loading + [noise] + powers
    dump("sets.hex", contents, 16)
    sizes = [len(ds_beats), len(cr_beats), len(frags), len(packed), len(kept), len(sets), status, aborted]
    dump("sizes.hex", sizes, 8)
    print("%s ds beats %d cr beats %d events %d kept %d status %d aborted %d" % (
        prefix, len(ds_beats), len(cr_beats), len(packed), len(kept), status, aborted))


def main():
    out = sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "build", "inputs")
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 11
    long_slot = len(sys.argv) > 3 and sys.argv[3] == "long"
    os.makedirs(out, exist_ok=True)
    rng = random.Random(seed)
    configs = [rng.randrange(4) | (rng.randrange(16) << 4) | (rng.randrange(2) << 8) for _ in range(7)]
    for prefix, early in (("inputs_", False), ("ds_", True)):
        for name, after_reset, focus in (("a_", False, "mixed"), ("b_", True, "mixed"), ("c_", True, "cr"), ("d_", True, "ds")):
            ds_list, cr_list = scenario(rng, after_reset, long_slot and name == "a_", early, focus)
            write(out, prefix + name, rng, ds_list, cr_list, configs, rng.randrange(1, 40), rng.randrange(1, 400))
    with open(os.path.join(out, "inputs_configs.hex"), "w") as handle:
        handle.writelines("%03x\n" % value for value in configs)


if __name__ == "__main__":
    main()
