#!/usr/bin/env python3
"""Rebuilds every bench case in tests/cases/ from the reference model."""

import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import alf_model as m  # noqa: E402
import alf_stats as st  # noqa: E402
from cases import (
    CFG, CORE, FAB, FIRST_AXI, FIRST_PT, FIRST_STAT, OP_AXI_BACKGROUND, OP_DEC_MODE,
    OP_FIGURE_BEGIN, OP_FIGURE_END, OP_PT_MODE, OP_STAT_MODE, OP_WAIT_CYCLES,
    START_ALONE_FROM_RANDOM, Case, LumaSet, zeros)  # noqa: E402

ROOT = os.path.dirname(HERE)
CASES = os.path.join(ROOT, "tests", "cases")

FILTER_NUMBERS = [0, 63, 32, 31, 1, 62, 21, 42, 5, 10, 50, 17]
ZERO_FILTER = 5
EXTREME_FILTER = 21


def rates(off=(0, 150), fixed=(60, 200), stored=(40, 180), new=(80, 220), scale=(1 << 20, 1 << 12, 3 << 11)):
    """Rate terms RATE[m][kind][rel] from small per-kind pairs, scaled per component."""
    out = [0] * 24
    for comp in range(3):
        for kind, pair in enumerate((off, fixed, stored, new)):
            for rel in range(2):
                out[m.rate_index(comp, kind, rel)] = pair[rel] * scale[comp]
    return out


def library(case):
    """Fixed filters and a class map in which set 12 is all zeros and set 9 repeats set 4."""
    rng = case.rng
    filters = {n: st.random_filter(rng, m.LUMA_TAPS) for n in FILTER_NUMBERS}
    filters[ZERO_FILTER] = zeros(m.LUMA_TAPS)
    filters[EXTREME_FILTER] = st.random_filter(rng, m.LUMA_TAPS, extremes=True)
    usable = [n for n in FILTER_NUMBERS if n != ZERO_FILTER]
    class_map = [[int(rng.choice(usable)) for _ in range(m.LUMA_CLASSES)] for _ in range(m.FIXED_SETS)]
    class_map[12] = [ZERO_FILTER] * m.LUMA_CLASSES
    class_map[9] = list(class_map[4])
    case.load_fixed(filters)
    case.load_class_map(class_map)


def describe(case):
    kinds = set()
    lines = []
    for record in case.records:
        fields = m.unpack_record(record)
        luma, cb, cr = fields["choices"]
        kinds.add("off" if luma is None else "fixed" if luma < 16 else "stored" if luma < 23 else "new")
        for choice in (cb, cr):
            kinds.add("off" if choice is None else "stored" if choice < 7 else "new")
        lines.append("  pic %d ctu %d: luma %s cb %s cr %s%s%s" % (
            fields["picture"], fields["ctu"], luma, cb, cr,
            " start" if fields["started"] else "", " end" if fields["ended"] else ""))
    return kinds, lines


# runs

def expect(case, luma="any", cb="any", cr="any"):
    """Asserts the winners of the last record, so that a case keeps the outcome it was built for."""
    choices = m.unpack_record(case.records[-1])["choices"]
    for name, want, got in (("luma", luma, choices[0]), ("cb", cb, choices[1]), ("cr", cr, choices[2])):
        if want != "any" and want != got:
            raise AssertionError("%s: last record's %s choice is %s, the case wants %s" % (case.name, name, got, want))


def differs_without_reset_of_previous(case, previous):
    """True when the last CTU would decide otherwise had the previous choice not been cleared."""
    luma, cb, cr = case.engine.last_costs
    table = case.engine.table
    other = [m.decide(0, luma, table.luma_valid, table.rates, previous[0]),
             m.decide(1, cb, table.chroma_valid, table.rates, previous[1]),
             m.decide(2, cr, table.chroma_valid, table.rates, previous[2])]
    return other != m.unpack_record(case.records[-1])["choices"]


def blend(first, second, weight):
    return [[int(round(weight * a + (1 - weight) * b)) for a, b in zip(fa, fb)] for fa, fb in zip(first, second)]


def blend1(first, second, weight):
    return [int(round(weight * a + (1 - weight) * b)) for a, b in zip(first, second)]


NOISE7 = zeros(m.CHROMA_TAPS)
NOISE13 = zeros(m.LUMA_TAPS, m.LUMA_CLASSES)


def configure(case, new_set=True, rate_terms=None):
    library(case)
    case.set_rates(rate_terms or rates())
    first = case.random_set()
    if new_set:
        case.write_new_set(first)
    case.commit(new_set)
    return first


def run_directed():
    case = Case("directed", 11)
    case.check_id()
    case.mark("registers after reset")
    case.read(m.ADDR_STATUS)
    case.read(m.ADDR_ERROR)
    case.read(m.ADDR_COMMIT)
    for n in (0, 7, 23):
        case.read(m.ADDR_RATE + 4 * n)

    case.mark("first picture after reset, with a new set")
    first = configure(case)
    rng = case.rng
    plan = [
        (first.luma, first.chroma[0], NOISE7, dict(luma=23, cb=7, cr=None)),
        (case.fixed_set_filters(3), NOISE7, first.chroma[1], dict(luma=3, cb=None)),
        (NOISE13, NOISE7, NOISE7, dict(luma=None, cb=None)),
        # a good filter must beat off even with a weak signal, which needs the -256 cross weight
        ([st.nudge(rng, f, 6) for f in first.luma], first.chroma[0], first.chroma[1], dict(luma=23)),
        # fixed sets 4 and 9 are the same filters, so the lower number wins the tie
        (case.fixed_set_filters(4), first.chroma[1], NOISE7, dict(luma=4)),
    ]
    for n, (luma, cb, cr, want) in enumerate(plan):
        slot = case.ctu(luma, cb, cr, noise=0.6 if n == 3 else 0.3)
        case.send(slot, 0x100 + n, first=(n == 0), last=(n == len(plan) - 1))
        expect(case, **want)
    case.settle()

    case.mark("state after the picture")
    case.read_status()
    case.read(m.ADDR_ERROR)
    case.read_slot(0, classes=(0, 12, 24))

    case.mark("second picture without a new set: zero filters tie with off")
    # fixed set 12 has all-zero filters, so its cost is exactly zero; its rel-1 rate equals
    # off's rel-0 rate, and off must win the tie
    case.set_rates(rates(off=(100, 300), fixed=(20, 100), stored=(30, 120), new=(5, 5)))
    second = case.random_set()
    case.write_new_set(second)
    case.commit(False)
    slot = case.ctu(NOISE13, first.chroma[0], NOISE7)
    case.send(slot, 0x200, first=True)
    expect(case, luma=None, cb=0, cr=None)
    slot = case.ctu(first.luma, NOISE7, second.chroma[1])
    case.send(slot, 0x201, last=True)
    expect(case, luma=16, cr="any")
    case.settle()
    case.read_status()
    return case


def run_ring():
    case = Case("ring", 12)
    case.check_id()
    library(case)
    sets = {}
    stored_numbers = []

    def luma_target(kind, number):
        if kind[0] == "new":
            return sets[number].luma
        if kind[0] == "stored":
            return sets[stored_numbers[-1 - kind[1]]].luma
        if kind[0] == "fixed":
            return case.fixed_set_filters(kind[1])
        if kind[0] == "weak":
            return blend(sets[number].luma, NOISE13, kind[1])
        return NOISE13

    def chroma_target(kind, number, component):
        if kind[0] == "new":
            return sets[number].chroma[component]
        if kind[0] == "stored":
            return sets[stored_numbers[-1 - kind[1]]].chroma[component]
        if kind[0] == "mix":
            a = sets[stored_numbers[-1 - kind[1]]].chroma[component]
            b = sets[stored_numbers[-1 - kind[2]]].chroma[component]
            return blend1(a, b, kind[3])
        return NOISE7

    OFF = ("off",)
    NEW = ("new",)

    def S(age):
        return ("stored", age)

    # luma, Cb and Cr targets of each CTU, and the winners the case is built for
    plans = {
        1: [((NEW, NEW, OFF), dict(luma=23, cb=7, cr=None))],
        2: [((S(0), NEW, S(0)), dict(luma=16, cb=7, cr=0))],
        3: [((("fixed", 6), S(1), OFF), dict(luma=6, cb=1, cr=None))],
        4: [((S(2), S(0), NEW), dict(luma=18, cb=0, cr=7))],
        5: [((NEW, NEW, S(3)), dict(cr=3))],
        6: [((S(3), S(2), OFF), dict(luma=19, cb=2, cr=None))],
        7: [((OFF, S(4), S(1)), dict(luma=None, cb=4, cr=1))],
        8: [((NEW, S(5), NEW), dict(luma=23, cb=5, cr=7))],
        9: [((("weak", 0.55), ("mix", 1, 4, 0.6), ("mix", 5, 2, 0.55)), {}),
            ((S(6), ("mix", 6, 0, 0.5), ("mix", 3, 4, 0.5)), dict(luma=22))],
        10: [((S(1), ("mix", 2, 6, 0.6), ("mix", 0, 3, 0.65)), dict(luma=17)),
             ((("fixed", 12), ("mix", 5, 1, 0.7), NEW), {})],
    }

    # picture 0 has a set in the new-set slot but commits without it, so the new set is masked
    case.mark("picture 0 without a new set after reset")
    case.set_rates(rates())
    masked = case.random_set()
    case.write_new_set(masked)
    case.commit(False)
    slot = case.ctu(masked.luma, masked.chroma[0], masked.chroma[1])
    case.send(slot, 0, first=True, last=True)
    expect(case, cb=None, cr=None)
    assert m.unpack_record(case.records[-1])["choices"][0] != 23

    for number in range(1, 11):
        new_bit = number != 5
        case.mark("picture %d%s" % (number, "" if new_bit else " without a new set"))
        if number == 9:
            # repeating a choice is cheap, so a previous choice kept across the picture start shows
            case.set_rates(rates(off=(0, 120), new=(0, 240), stored=(0, 200), fixed=(0, 200)))
        else:
            case.set_rates(rates(new=(60, 160)) if number % 2 else rates())
        sets[number] = case.random_set()
        case.write_new_set(sets[number])
        if stored_numbers:
            # the running picture's set stays intact in its slot while the next one is written
            case.read_slot(case.engine.ns_slot, classes=(3, 24), components=(1,))
        case.read(m.NEW_LUMA_BASE + 16 * 7 + 4)
        previous = m.unpack_record(case.records[-1])["choices"]
        case.commit(new_bit)
        plan = plans[number]
        for n, ((luma, cb, cr), want) in enumerate(plan):
            slot = case.ctu(luma_target(luma, number), chroma_target(cb, number, 0), chroma_target(cr, number, 1))
            case.send(slot, 16 * number + n, first=(n == 0), last=(n == len(plan) - 1))
            expect(case, **want)
            if number == 5:
                assert m.unpack_record(case.records[-1])["choices"][0] != 23
            if number == 9 and n == 0:
                assert previous[0] == 23 and differs_without_reset_of_previous(case, previous)
            if number >= 9:
                _, cb_costs, cr_costs = case.engine.last_costs
                assert len(set(cb_costs)) == 8 and len(set(cr_costs)) == 8
                assert all(case.engine.table.chroma_valid)
        if new_bit:
            stored_numbers.append(number)
    case.settle()
    case.mark("state after nine updates")
    case.read_status()
    case.read(m.NEW_LUMA_BASE + 4)
    case.read_slot(case.engine.stored_slot(0), classes=(0, 24))
    return case


def run_window():
    case = Case("window", 13)
    case.check_id()
    library(case)
    case.set_rates(rates())
    first = case.random_set()
    case.mark("new set in the first picture after reset")
    case.write_new_set(first)
    case.read(m.NEW_LUMA_BASE + 16 * 24)
    case.commit(True)
    case.read_status()

    case.mark("commit while one is latched")
    case.write(m.ADDR_RATE + 4 * 6, 0x12345)
    case.commit(False, expect=m.SLVERR)
    case.read_status()

    case.mark("closed-window writes answer at once")
    case.write(m.NEW_LUMA_BASE + 16 * 3, 0x01020304, latency=16, expect=m.SLVERR)
    case.read(m.ADDR_RATE + 4 * 6, latency=16)
    case.write(m.NEW_CHROMA_BASE + 8, 0x0A0B0C0D, latency=16, expect=m.SLVERR)
    case.read(m.NEW_LUMA_BASE + 16 * 3)
    case.read(m.ADDR_ERROR)

    case.mark("picture 0, and a closed-window write while its gather runs")
    plan = [(first.luma, first.chroma[0], NOISE7), (case.fixed_set_filters(7), NOISE7, first.chroma[1])]
    slots = [case.ctu(*p) for p in plan]
    case.send(slots[0], 1, first=True)
    case.wait_gather_running()
    case.write_during_gather(m.NEW_LUMA_BASE + 16 * 9 + 8, 0x55, latency=16)
    case.read(m.ADDR_ID, mask=0xFFFFFF00, latency=16)
    case.send(slots[1], 2, last=True)

    case.mark("picture 1's set written while picture 0 runs")
    second = case.random_set()
    case.set_rates(rates(stored=(10, 40)))
    case.write_new_set(second)
    case.read_slot(0, classes=(5, 24))
    case.read(m.NEW_LUMA_BASE + 16 * 5 + 12)
    case.commit(True)
    case.commit(True, expect=m.SLVERR)
    slot = case.ctu(first.luma, second.chroma[0], first.chroma[1])
    case.send(slot, 3, first=True, last=True)
    expect(case, luma=16, cb=7, cr=0)

    case.mark("sticky bits cleared one at a time")
    case.settle()
    case.read(m.ADDR_ERROR)
    case.write(m.ADDR_ERROR, m.ERR_WINDOW)
    case.read(m.ADDR_ERROR)
    case.write(m.ADDR_ERROR, 0)
    case.read(m.ADDR_ERROR)
    case.write(m.ADDR_ERROR, 0xFFFFFFFF)
    case.read(m.ADDR_ERROR)

    case.mark("picture 2 without a new set, mid-stream")
    case.commit(False)
    slot = case.ctu(second.luma, first.chroma[0], second.chroma[1])
    case.send(slot, 4, first=True, last=True)
    expect(case, luma=16, cr=0)
    case.settle()
    case.read_status()
    return case


def run_boundaries():
    case = Case("boundaries", 14)
    case.check_id()
    first = configure(case)
    rng = case.rng

    case.mark("first CTU after reset without its first-of-picture flag")
    good = [case.ctu(first.luma, first.chroma[0], NOISE7),
            case.ctu(case.fixed_set_filters(2), NOISE7, first.chroma[1]),
            case.ctu(NOISE13, first.chroma[0], first.chroma[1])]
    case.send(good[0], 10)
    case.mark("wrong-length packets: early, late and a lone header")
    case.send(good[1], 11, first=True, beats=100)
    case.send(good[1], 12, first=True, last=True, beats=240)
    case.send(good[2], 13, first=True, beats=1)
    case.settle()
    case.read(m.ADDR_ERROR)
    case.read_status()
    case.write(m.ADDR_ERROR, 0x1F)
    case.read(m.ADDR_ERROR)

    case.mark("last CTU of picture 0")
    case.send(good[1], 14, last=True)
    case.settle()
    case.read_status()

    case.mark("picture 1 starts without its flag after a picture ended")
    second = case.random_set()
    case.write_new_set(second)
    case.commit(True)
    slot = case.ctu(first.luma, second.chroma[0], NOISE7)
    case.send(slot, 20)
    expect(case, luma=16)

    case.mark("picture 2 arrives while picture 1 is open: the missed update")
    case.set_rates(rates(off=(0, 40)))
    case.commit(False)
    slot = case.ctu(second.luma, first.chroma[0], second.chroma[1])
    case.send(slot, 30, first=True)
    expect(case, luma=16, cb=1, cr=0)
    case.settle()
    case.read(m.ADDR_ERROR)
    case.read_status()

    case.mark("picture 3 in one CTU, repairing picture 2 without moving the ring")
    third = case.random_set()
    case.write_new_set(third)
    case.commit(True)
    slot = case.ctu(third.luma, second.chroma[0], first.chroma[1])
    case.send(slot, 40, first=True, last=True)
    expect(case, luma=23)
    case.settle()
    case.read(m.ADDR_ERROR)
    case.read_status()
    return case


def run_axi_traffic():
    case = Case("axi_traffic", 15)
    case.check_id()
    case.mark("unmapped and read-only addresses")
    for address in (0x0010, 0x003C, 0x00A0, 0x0FFC, 0x1400, 0x3000, 0x6190, 0x61FC, 0x6210, 0x7000, 0xFFFC):
        case.read(address)
        case.write(address, 0xFFFFFFFF, expect=m.SLVERR)
    for address in (m.ADDR_ID, m.ADDR_STATUS, m.LUMA_SETS_BASE + 0x10, m.CHROMA_SETS_BASE + 0x3F8):
        case.write(address, 0x5A5A5A5A, expect=m.SLVERR)
    case.read(m.ADDR_STATUS)
    case.read(m.ADDR_COMMIT)

    case.mark("byte strobes and address bits 1:0")
    case.write(m.ADDR_RATE + 8, 0x11223344)
    case.write(m.ADDR_RATE + 8, 0xAABBCCDD, strb=0b0101)
    case.read(m.ADDR_RATE + 8)
    case.write(m.ADDR_RATE + 12 + 2, 0x01020304)
    case.read(m.ADDR_RATE + 12 + 1)
    case.write(m.FIXED_BASE + 8 * 80, 0x99887766)
    case.write(m.FIXED_BASE + 8 * 80 + 4, 0x55443322)
    case.write(m.FIXED_BASE + 8 * 80 + 4, 0xEEFF0011, strb=0b1001)
    case.read(m.FIXED_BASE + 8 * 80)
    case.read(m.FIXED_BASE + 8 * 80 + 4)
    case.write_read_same_cycle(m.ADDR_RATE + 16, 0xCAFE0004)

    case.mark("every RATE register, whole words and then each strobe pattern")
    # every byte of every register gets a value of its own, so a lost write or a strobe taken
    # from the wrong lane reads back differently
    for n in range(24):
        case.write(m.ADDR_RATE + 4 * n, 0x01010101 * (n + 1) ^ 0x80C0E0F0)
    for n in range(24):
        case.read(m.ADDR_RATE + 4 * n)
    for n in range(24):
        strobes = (n % 15) + 1
        case.write(m.ADDR_RATE + 4 * n, 0x11111111 * ((n % 7) + 1) ^ 0x0F0F0F0F, strb=strobes)
    for n in range(24):
        case.read(m.ADDR_RATE + 4 * n)

    first = configure(case)
    case.mark("picture 0 with traffic in mid-stream")
    slots = [case.ctu(first.luma, first.chroma[0], NOISE7),
             case.ctu(case.fixed_set_filters(5), NOISE7, first.chroma[1]),
             case.ctu(case.fixed_set_filters(6), first.chroma[1], NOISE7)]
    for n, slot in enumerate(slots):
        case.send(slot, 0x40 + n, first=(n == 0), last=(n == 2))
    before = list(case.engine.out)
    case.sync()
    case.read(m.ADDR_STATUS, mask=0b1011)
    case.set_rates(rates(fixed=(5, 10), stored=(50, 50)))
    case.read(m.ADDR_RATE + 4 * 10)
    # a new filter for every class of fixed set 5; the running picture keeps the old one
    changed = case.fixed_set_filters(5)[0]
    number = case.class_map[5][0]
    replacement = [-v for v in changed]
    for w, word in enumerate(([b & 0xFF for b in replacement[0:8]], [b & 0xFF for b in replacement[8:13]] + [0, 0, 0])):
        case.write(m.FIXED_BASE + 16 * number + 8 * w, word[0] | word[1] << 8 | word[2] << 16 | word[3] << 24)
        case.write(m.FIXED_BASE + 16 * number + 8 * w + 4, word[4] | word[5] << 8 | word[6] << 16 | word[7] << 24)
    case.fixed[number] = replacement
    # class 24 of fixed set 6 moves to filter 0
    row = 4 * 6 + 3
    case.write(m.CLASS_MAP_BASE + 8 * row, 0, strb=0b0001)
    case.class_map[6][24] = 0
    second = case.random_set()
    case.write_new_set(second)
    case.read(m.NEW_LUMA_BASE + 16 * 20)
    case.commit(True)
    case.read(m.ADDR_ID, mask=0xFFFFFF00)

    case.mark("picture 1 uses the new fixed filters; a write held by its gather")
    slots = [case.ctu(case.fixed_set_filters(5), second.chroma[0], NOISE7),
             case.ctu(case.fixed_set_filters(11), first.chroma[0], second.chroma[1])]
    case.send(slots[0], 0x50, first=True)
    case.wait_gather_running()
    # filter used by fixed set 11 in class 0, rewritten during the gather: picture 2 only
    number = case.class_map[11][0]
    replacement = [int(v) for v in case.rng.integers(-60, 60, 13)]
    data = [b & 0xFF for b in replacement[0:8]]
    case.write(m.FIXED_BASE + 16 * number, data[0] | data[1] << 8 | data[2] << 16 | data[3] << 24)
    case.read(m.ADDR_STATUS, mask=0b1000)
    old = case.fixed[number]
    case.fixed[number] = replacement[0:4] + old[4:]
    case.send(slots[1], 0x51, last=True)
    case.sync()
    third = case.random_set()
    case.write_new_set(third, classes=range(0, 25, 3))
    case.write_new_set(third)
    case.commit(True)

    case.mark("picture 2, and a window read held by its gather with a write behind it")
    slot = case.ctu(case.fixed_set_filters(11), third.chroma[0], NOISE7)
    case.send(slot, 0x60, first=True, last=True)
    case.wait_gather_running()
    case.held_pair(m.LUMA_SETS_BASE + 16 * (32 * 1 + 7) + 4)
    case.read(m.ADDR_STATUS, mask=0b1000)
    case.settle()
    case.read_status()
    return case


def random_run(name, seed, dec_mode, stat_percent):
    case = Case(name, seed)
    rng = case.rng
    case.check_id()
    case.op(OP_STAT_MODE, 1, stat_percent)
    # each of the six records may wait for the longest stall
    case.op(OP_DEC_MODE, *dec_mode, cycles=6 * dec_mode[1] if dec_mode[0] == 2 else 0)
    library(case)
    sets = []
    index = int(rng.integers(0, 1 << 16))

    def random_rates():
        out = [0] * 24
        for comp, scale in enumerate((1 << 20, 1 << 12, 1 << 12)):
            for kind in range(4):
                low, high = sorted(int(v) for v in rng.integers(0, 250, 2))
                out[m.rate_index(comp, kind, 0)] = low * scale
                out[m.rate_index(comp, kind, 1)] = high * scale
        return out

    def target(component):
        pick = rng.integers(0, 5)
        if component == 0:
            if pick == 0 or not sets:
                return case.fixed_set_filters(int(rng.integers(0, 16)))
            if pick == 1:
                return NOISE13
            a, b = rng.choice(len(sets), 2)
            return blend(sets[a].luma, sets[b].luma, float(rng.uniform(0.3, 1.0)))
        if pick == 1 or not sets:
            return NOISE7
        a, b = rng.choice(len(sets), 2)
        return blend1(sets[a].chroma[component - 1], sets[b].chroma[component - 1], float(rng.uniform(0.3, 1.0)))

    for number in range(2):
        case.mark("picture %d" % number)
        case.set_rates(random_rates())
        sets.append(case.random_set())
        new_bit = bool(number == 0 or rng.integers(0, 2))
        case.write_new_set(sets[-1])
        case.commit(new_bit)
        for n in range(3):
            slot = case.ctu(target(0), target(1), target(2), noise=float(rng.uniform(0.1, 0.8)))
            case.send(slot, index, first=(n == 0), last=(n == 2))
            index = (index + int(rng.integers(1, 300))) & 0xFFFF
    case.settle()
    case.read_status()
    return case


def run_random_a():
    return random_run("random_a", 21, (2, 24000, 400), 70)


def run_random_b():
    return random_run("random_b", 22, (1, 35), 40)


def run_reset_core():
    case = Case("reset_core", 16)
    case.check_id()
    first = configure(case)
    rng = case.rng

    case.mark("core reset cutting a packet in mid-stream")
    slots = [case.ctu(first.luma, first.chroma[0], NOISE7),
             case.ctu(case.fixed_set_filters(1), NOISE7, first.chroma[1]),
             case.ctu(NOISE13, first.chroma[1], NOISE7)]
    case.op(OP_DEC_MODE, 1, 50)
    case.send(slots[0], 1, first=True)
    case.send(slots[1], 2)
    cut = case.send(slots[2], 3, last=True)
    case.reset_at_beat(cut, 120)
    case.op(OP_DEC_MODE, 0)
    case.settle()

    case.mark("registers after the core reset; SRAMs kept")
    case.read(m.ADDR_STATUS)
    case.read(m.ADDR_ERROR)
    for n in (0, 9, 23):
        case.read(m.ADDR_RATE + 4 * n)
    case.read(m.FIXED_BASE + 16 * 63)
    case.read_slot(0, classes=(11,))

    case.mark("picture after the reset reuses slot 0 as its new set")
    case.set_rates(rates())
    case.commit(True)
    slot = case.ctu(first.luma, first.chroma[0], NOISE7)
    case.send(slot, 5, first=True, last=True)
    expect(case, luma=23, cb=7)

    case.mark("core reset alone with a write response waiting for BREADY")
    case.settle()
    case.write_then_core_reset(m.ADDR_RATE + 4 * 3, 0xFEEDF00D)
    case.read(m.ADDR_RATE + 4 * 3)

    case.mark("core reset alone while idle, with every register away from reset")
    case.settle()
    case.set_rates(rates(off=(7, 9)))
    case.write(m.NEW_LUMA_BASE, 0x11111111)
    case.commit(True)
    case.write(m.NEW_LUMA_BASE, 0x22222222, expect=m.SLVERR)
    case.read(m.ADDR_STATUS)
    case.read(m.ADDR_ERROR)
    slot = case.ctu(first.luma, first.chroma[0], first.chroma[1])
    case.reset(CORE, first=FIRST_STAT | FIRST_AXI)
    case.send(slot, 6, first=True, last=True)
    case.read(m.ADDR_STATUS, mask=0xFFFFFFFB)
    case.read(m.ADDR_ERROR)
    case.read(m.ADDR_RATE)
    case.read(m.ADDR_RATE + 4 * 1)
    # slot 0 now holds 0x11111111 in class 0, so the new set is rewritten before its commit
    case.set_rates(rates())
    case.write_new_set(first)
    case.commit(True)
    expect(case, luma=23)

    case.mark("held read during a gather, then a core reset alone")
    case.settle()
    case.set_rates(rates())
    case.commit(False)
    slot = case.ctu(first.luma, NOISE7, NOISE7)
    case.send(slot, 7, first=True)
    case.wait_gather_running()
    case.held_read_core_reset(m.LUMA_SETS_BASE + 16 * 40)

    case.mark("held write during a gather, then a core reset alone: no effect")
    case.set_rates(rates())
    case.commit(False)
    case.send(slot, 8, first=True)
    case.wait_gather_running()
    number = case.class_map[2][0]
    case.held_write_core_reset(m.FIXED_BASE + 16 * number, 0x7F7F7F7F)
    case.read(m.FIXED_BASE + 16 * number)

    case.mark("stored sets masked after the reset")
    case.set_rates(rates())
    second = case.random_set()
    case.write_new_set(second)
    case.commit(True)
    slot = case.ctu(case.fixed_set_filters(2), second.chroma[0], NOISE7)
    case.send(slot, 9, first=True, last=True)
    expect(case, luma=2, cb=7)
    case.settle()
    case.read_status()
    return case


def run_reset_cfg_fab():
    case = Case("reset_cfg_fab", 17)
    case.check_id()
    case.op(OP_PT_MODE, 1, 60)
    first = configure(case)

    case.mark("cfg and fab resets alone in mid-traffic")
    slots = [case.ctu(first.luma, first.chroma[0], NOISE7),
             case.ctu(case.fixed_set_filters(8), NOISE7, first.chroma[1]),
             case.ctu(NOISE13, first.chroma[0], first.chroma[1])]
    for n, slot in enumerate(slots):
        case.send(slot, 0x70 + n, first=(n == 0), last=(n == 2))
    case.op(OP_AXI_BACKGROUND, 1)
    case.wait_records(len(case.records) - 2)
    case.reset(CFG)
    case.op(OP_WAIT_CYCLES, 3000, cycles=3000)
    case.reset(FAB)
    case.op(OP_WAIT_CYCLES, 2000, cycles=2000)
    case.reset(CFG | FAB)
    case.op(OP_AXI_BACKGROUND, 0)
    case.settle()

    case.mark("core registers survive cfg and fab resets")
    case.read(m.ADDR_RATE + 4 * 2)
    case.read_status()

    case.mark("cfg and fab resets alone while idle, first accesses after them")
    case.op(OP_PT_MODE, 0)
    case.op(OP_WAIT_CYCLES, 20, cycles=20)
    case.reset(CFG, first=FIRST_AXI)
    case.reset(FAB, first=FIRST_PT)
    case.op(OP_WAIT_CYCLES, 40, cycles=40)
    case.mark("single-word pass-through burst followed by idle")
    case.op(OP_PT_MODE, 3)
    case.op(OP_WAIT_CYCLES, 60, cycles=60)

    case.mark("the engine still runs")
    second = case.random_set()
    case.write_new_set(second)
    case.commit(True)
    slot = case.ctu(second.luma, first.chroma[0], second.chroma[1])
    case.send(slot, 0x80, first=True, last=True)
    expect(case, luma=23)

    case.mark("cfg reset alone while a fixed-filter write waits for the gather")
    case.wait_gather_running()
    case.held_write_cfg_reset(m.FIXED_BASE + 16 * 40 + 4, 0x6B5A4938)
    case.settle()
    return case


def run_reset_sweep():
    case = Case("reset_sweep", 18, start=START_ALONE_FROM_RANDOM)
    case.check_id()
    case.mark("registers after all three resets from a random start")
    case.read(m.ADDR_STATUS)
    case.read(m.ADDR_ERROR)
    case.read(m.ADDR_RATE + 4 * 23)

    case.mark("all three together at their minimum, with an access in the first cycle after")
    probe = case.add_packet(case.engine.out and None or st.ctu_stats(case.rng, NOISE13, NOISE7, NOISE7))
    case.reset(CORE | CFG | FAB, first=FIRST_STAT | FIRST_AXI | FIRST_PT)
    case.send(probe, 0, first=True, beats=1)
    case.settle()
    case.read(m.ADDR_ERROR)
    case.write(m.ADDR_ERROR, 1)

    case.mark("resets at every cycle of a cfg to core transfer")
    case.reset_sweep()

    case.mark("core reset alone while idle")
    case.set_rates(rates())
    case.commit(True)
    case.write(m.NEW_CHROMA_BASE, 1, expect=m.SLVERR)
    case.read(m.ADDR_STATUS)
    case.reset(CORE)
    case.read(m.ADDR_STATUS)
    case.read(m.ADDR_ERROR)
    case.read(m.ADDR_RATE + 4 * 8)

    case.mark("one CTU after the sweep")
    first = configure(case)
    slot = case.ctu(first.luma, first.chroma[0], NOISE7)
    case.send(slot, 1, first=True, last=True)
    expect(case, luma=23)
    case.settle()
    return case


def run_workload():
    case = Case("workload", 19)
    case.check_id()
    case.op(OP_PT_MODE, 2)
    first = configure(case)
    plan = [(first.luma, first.chroma[0], NOISE7),
            (case.fixed_set_filters(10), NOISE7, first.chroma[1]),
            (blend(first.luma, case.fixed_set_filters(13), 0.5), first.chroma[1], first.chroma[0]),
            (NOISE13, first.chroma[0], NOISE7)]
    slots = [case.ctu(*p) for p in plan]
    case.mark("sustained picture of four CTUs")
    case.op(OP_FIGURE_BEGIN)
    for n, slot in enumerate(slots):
        case.send(slot, 0x300 + n, first=(n == 0), last=(n == len(slots) - 1))
    case.op(OP_FIGURE_END, len(slots), len(case.records))
    case.settle()
    return case


def tie_coverage(case, covered):
    """Records the tie groups of the last CTU: its winner is the lowest candidate of a group of
    equal costs, so a higher cost of the winner or a lower cost of any other member changes
    the record."""
    costs = case.engine.last_costs
    table = case.engine.table
    choices = m.unpack_record(case.records[-1])["choices"]
    groups = []
    for component, valid in ((0, table.luma_valid), (1, table.chroma_valid), (2, table.chroma_valid)):
        winner = choices[component]
        if winner is None:
            groups.append([])
            continue
        group = [k for k, cost in enumerate(costs[component]) if valid[k] and cost == costs[component][winner]]
        assert group[0] == winner
        if len(group) > 1:
            covered[component][0].add(winner)
            covered[component][1].update(group[1:])
        groups.append(group)
    return groups


def run_ties():
    case = Case("ties", 23)
    rng = case.rng
    case.check_id()

    # In luma class c, candidate k has filter a[c] when k >= c and b[c] otherwise, and class 24
    # has a[24] everywhere. A CTU whose statistics are zero except in class c, and match a[c]
    # there, is then won by candidate c in a tie with every valid candidate above it.
    a = [st.covering_filters(rng, m.LUMA_TAPS)[0] for _ in range(m.LUMA_CLASSES)]
    b = [st.covering_filters(rng, m.LUMA_TAPS)[0] for _ in range(m.LUMA_CLASSES - 1)]
    filters = {c: a[c] for c in range(m.LUMA_CLASSES)}
    filters.update({32 + c: b[c] for c in range(m.LUMA_CLASSES - 1)})
    class_map = [[c if c <= s or c == 24 else 32 + c for c in range(m.LUMA_CLASSES)] for s in range(m.FIXED_SETS)]
    case.mark("tie library: two filters a class, fixed set s takes the first in classes up to s")
    case.load_fixed(filters)
    case.load_class_map(class_map)

    def luma_set(k):
        return [a[c] if c <= k or c == 24 else b[c] for c in range(m.LUMA_CLASSES)]

    # Chroma candidates of the last picture as palette entries. Picture j writes the entry of
    # age 6 - j there, so the pictures before it see the same entries at lower ages.
    palettes = [[st.covering_filters(rng, m.CHROMA_TAPS)[0] for _ in range(4)] for _ in range(2)]
    final = [[0, 1, 1, 2, 2, 3, 3, 0], [0, 0, 1, 1, 2, 2, 3, 3]]

    # per picture, each CTU's active luma class and the Cb and Cr palette entries it matches
    plan = [
        [(2, 3, 3)],
        [(9, 3, 2)],
        [(14, 3, 2)],
        [(5, 3, 2)],
        [(3, 3, 2)],
        [(8, 2, 2)],
        [(13, 2, 1), (19, 3, 2), (11, 1, 1)],
        [(21, 1, 1), (24, 2, 0), (16, 3, 2), (22, 0, 3), (7, 1, 1)],
    ]
    covered = [(set(), set()) for _ in range(3)]
    index = 0x900
    for number, ctus in enumerate(plan):
        last_picture = number == len(plan) - 1
        case.mark("tie picture %d, %d stored sets" % (number, case.engine.count))
        entry = [row[7] if last_picture else row[6 - number] for row in final]
        new_set = LumaSet(luma_set(23 if last_picture else 22 - number),
                          [palettes[comp][entry[comp]] for comp in range(2)])
        case.write_new_set(new_set)
        case.commit(True)
        for n, (luma_class, cb_entry, cr_entry) in enumerate(ctus):
            # Targets a little off the filters keep the row sums large, and low chroma levels
            # keep the exponents small, so the low bits of every cost move from row to row.
            active = {luma_class: (st.nudge(rng, a[luma_class], 8), float(rng.uniform(4.0, 10.0))),
                      m.LUMA_CLASSES: (st.nudge(rng, palettes[0][cb_entry], 8), float(rng.uniform(5.0, 8.5))),
                      m.LUMA_CLASSES + 1: (st.nudge(rng, palettes[1][cr_entry], 8), float(rng.uniform(5.0, 8.5)))}
            slot = case.add_packet(st.sparse_ctu_stats(rng, active))
            case.send(slot, index, first=(n == 0), last=(n == len(ctus) - 1))
            groups = tie_coverage(case, covered)
            assert len(groups[0]) > 1, "luma CTU %d without a tie" % index
            index += 1
    case.settle()
    case.read_status()
    case.coverage = [
        "%s: winners of a tie %s, others in a tie %s" % (name, sorted(raised), sorted(lowered))
        for name, (raised, lowered) in zip(("luma", "cb", "cr"), covered)]
    return case


RUNS = [run_directed, run_ring, run_window, run_boundaries, run_axi_traffic, run_random_a, run_random_b,
        run_reset_core, run_reset_cfg_fab, run_reset_sweep, run_workload, run_ties]


def main():
    os.makedirs(CASES, exist_ok=True)
    for run in RUNS:
        case = run()
        case.finish()
        case.write_files(CASES)
        kinds, lines = describe(case)
        print("%s: %d ops, %d packets, %d records, budget %d kcycles, winners %s" % (
            case.name, len(case.ops), len(case.packets), len(case.records), case.budget // 1000,
            " ".join(sorted(kinds))))
        if "-v" in sys.argv:
            print("\n".join(lines))
            print("\n".join("  " + line for line in getattr(case, "coverage", [])))


if __name__ == "__main__":
    main()
