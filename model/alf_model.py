"""Haarlem-ALF reference model: costs, decision, records, registers and the set ring."""

LUMA_CLASSES = 25
LUMA_TAPS = 13
CHROMA_TAPS = 7
LUMA_CANDIDATES = 24
CHROMA_CANDIDATES = 8
FIXED_SETS = 16
SLOTS = 8
PACKET_BEATS = 232
STORE_WORDS = 231
SLOTS_PER_WORD = 12

OKAY = 0
SLVERR = 2

# register addresses
ADDR_ID = 0x000
ADDR_STATUS = 0x004
ADDR_ERROR = 0x008
ADDR_COMMIT = 0x00C
ADDR_RATE = 0x040

FIXED_BASE = 0x1000
CLASS_MAP_BASE = 0x2000
LUMA_SETS_BASE = 0x4000
CHROMA_SETS_BASE = 0x5000
NEW_LUMA_BASE = 0x6000
NEW_CHROMA_BASE = 0x6200

ERR_LENGTH = 1 << 0
ERR_REPAIR = 1 << 1
ERR_FORCED = 1 << 2
ERR_WINDOW = 1 << 3
ERR_COMMIT = 1 << 4

KIND_OFF = 0
KIND_FIXED = 1
KIND_STORED = 2
KIND_NEW = 3


class UnknownValue(Exception):
    """Raised when a decision would depend on SRAM contents never written."""


def wrap(value, bits):
    mask = (1 << bits) - 1
    value &= mask
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def signed_byte(byte):
    if byte is None:
        raise UnknownValue("coefficient byte never written")
    return byte - 256 if byte >= 128 else byte


def rate_index(component, kind, rel):
    return 8 * component + 2 * kind + rel


# statistics layout

def term_count(taps):
    return taps * (taps + 1) // 2 + taps


def class_base(index):
    """First store word of luma class 0..24, Cb (25) or Cr (26)."""
    if index < LUMA_CLASSES:
        return 9 * index
    return 225 + 3 * (index - LUMA_CLASSES)


def class_taps(index):
    return LUMA_TAPS if index < LUMA_CLASSES else CHROMA_TAPS


def term_number(taps, i, j):
    """Term number of R[i][j] (either order) within a class."""
    if i > j:
        i, j = j, i
    return i * taps - i * (i - 1) // 2 + (j - i)


def cross_term_number(taps, i):
    return taps * (taps + 1) // 2 + i


class ClassStats:
    """Mantissas of one class: R (full symmetric matrix), y and the exponent."""

    def __init__(self, R, y, exponent):
        self.R = [list(map(int, row)) for row in R]
        self.y = list(map(int, y))
        self.exponent = int(exponent)

    def terms(self):
        taps = len(self.y)
        out = []
        for i in range(taps):
            for j in range(i, taps):
                out.append(self.R[i][j])
        out.extend(self.y)
        return out


class CtuStats:
    def __init__(self, classes):
        assert len(classes) == LUMA_CLASSES + 2
        self.classes = classes


def pack_words(stats, filler=None):
    """Store words 0..230 of a CTU as 240-bit integers, optionally with filler in [255:240]."""
    words = [0] * STORE_WORDS
    for index, cls in enumerate(stats.classes):
        base = class_base(index)
        for t, value in enumerate(cls.terms()):
            if not -(1 << 19) <= value < (1 << 19):
                raise ValueError("mantissa out of range")
            word = base + t // SLOTS_PER_WORD
            slot = t % SLOTS_PER_WORD
            words[word] |= (value & 0xFFFFF) << (20 * slot)
    if filler is not None:
        words = [w | (f & 0xFFFF) << 240 for w, f in zip(words, filler)]
    return words


def unpack_words(words, exponents):
    classes = []
    for index in range(LUMA_CLASSES + 2):
        taps = class_taps(index)
        base = class_base(index)

        def term(t):
            word = words[base + t // SLOTS_PER_WORD]
            return wrap(word >> (20 * (t % SLOTS_PER_WORD)), 20)

        R = [[term(term_number(taps, i, j)) for j in range(taps)] for i in range(taps)]
        y = [term(cross_term_number(taps, i)) for i in range(taps)]
        classes.append(ClassStats(R, y, exponents[index]))
    return CtuStats(classes)


def pack_header(ctu_index, first, last, exponents, filler=0):
    """Header beat; filler goes into the ignored bits [31:18] and [255:140]."""
    header = (ctu_index & 0xFFFF) | (int(bool(first)) << 16) | (int(bool(last)) << 17)
    for k, e in enumerate(exponents):
        assert 0 <= e <= 15
        header |= e << (32 + 4 * k)
    ignored = (((1 << 14) - 1) << 18) | (((1 << 116) - 1) << 140)
    return header | (filler & ignored)


def unpack_header(beat):
    exponents = [(beat >> (32 + 4 * k)) & 0xF for k in range(LUMA_CLASSES + 2)]
    return beat & 0xFFFF, bool(beat >> 16 & 1), bool(beat >> 17 & 1), exponents


# arithmetic

def row_sum(cls, coeffs, i):
    taps = len(coeffs)
    total = sum(cls.R[i][j] * coeffs[j] for j in range(taps)) - 256 * cls.y[i]
    return wrap(total, 32)


def class_cost(cls, coeffs):
    """Cost of one class for one filter, before adding it to the 64-bit total."""
    total = 0
    for i in range(len(coeffs)):
        product = wrap(coeffs[i] * row_sum(cls, coeffs, i), 40)
        total += product << cls.exponent
    return total


def component_costs(stats, filters_by_class, indices):
    """Wrapped 64-bit costs summed over the classes in indices."""
    costs = []
    for candidate in filters_by_class:
        total = 0
        for n, index in enumerate(indices):
            total = wrap(total + class_cost(stats.classes[index], candidate[n]), 64)
        costs.append(total)
    return costs


# candidate table

class Table:
    """Candidate filters and masks of one picture, as the gather builds them."""

    def __init__(self, luma, chroma, luma_valid, chroma_valid, rates, new_bit):
        self.luma = luma            # [24][25][13] or None where unknown
        self.chroma = chroma        # [2][8][7]
        self.luma_valid = luma_valid
        self.chroma_valid = chroma_valid
        self.rates = list(rates)
        self.new_bit = new_bit


def luma_candidate_filter(table, k):
    if table.luma[k] is None:
        raise UnknownValue("luma candidate %d never written" % k)
    return table.luma[k]


def evaluate(table, stats):
    """Costs of every candidate: (luma[24], cb[8], cr[8])."""
    luma = []
    for k in range(LUMA_CANDIDATES):
        try:
            filters = luma_candidate_filter(table, k)
            luma.append(component_costs(stats, [filters], range(LUMA_CLASSES))[0])
        except UnknownValue:
            if table.luma_valid[k]:
                raise
            luma.append(None)
    chroma = []
    for m in range(2):
        costs = []
        for k in range(CHROMA_CANDIDATES):
            try:
                coeffs = table.chroma[m][k]
                if coeffs is None:
                    raise UnknownValue("chroma candidate never written")
                costs.append(component_costs(stats, [[coeffs]], [LUMA_CLASSES + m])[0])
            except UnknownValue:
                if table.chroma_valid[k]:
                    raise
                costs.append(None)
        chroma.append(costs)
    return luma, chroma[0], chroma[1]


def candidate_kind(component, k):
    if component == 0:
        if k < FIXED_SETS:
            return KIND_FIXED
        return KIND_STORED if k < 23 else KIND_NEW
    return KIND_STORED if k < 7 else KIND_NEW


def decide(component, costs, valid, rates, previous):
    """Choice of one component: None for off, else the candidate number."""
    rel = 0 if previous is None else 1
    best = wrap(rates[rate_index(component, KIND_OFF, rel)] << 16, 64)
    choice = None
    for k, cost in enumerate(costs):
        if not valid[k]:
            continue
        rel = 0 if previous == k else 1
        rate = rates[rate_index(component, candidate_kind(component, k), rel)]
        total = wrap(cost + (rate << 16), 64)
        if total < best:
            best = total
            choice = k
    return choice


def pack_record(ctu_index, picture, choices, started, ended):
    record = (ctu_index & 0xFFFF) | (picture & 0xFFFF) << 16
    for position, choice in zip((32, 38, 42), choices):
        if choice is not None:
            record |= 1 << position | choice << (position + 1)
    record |= int(started) << 46 | int(ended) << 47
    return record


def unpack_record(record):
    choices = []
    for position, width in ((32, 5), (38, 3), (42, 3)):
        on = record >> position & 1
        choices.append(record >> (position + 1) & ((1 << width) - 1) if on else None)
    return {
        "ctu": record & 0xFFFF,
        "picture": record >> 16 & 0xFFFF,
        "choices": choices,
        "started": bool(record >> 46 & 1),
        "ended": bool(record >> 47 & 1),
    }


# engine

class Memories:
    """SRAM contents as byte lists, None where never written."""

    def __init__(self):
        self.fixed = [[None] * 8 for _ in range(128)]
        self.class_map = [[None] * 8 for _ in range(128)]
        self.luma = [[None] * 16 for _ in range(256)]
        self.chroma = [[None] * 8 for _ in range(128)]


def row_word(row, w):
    data = 0
    for b in range(4):
        byte = row[4 * w + b]
        if byte is None:
            raise UnknownValue("read of a byte never written")
        data |= byte << (8 * b)
    return data


def row_write(row, w, data, strb):
    for b in range(4):
        if strb >> b & 1:
            row[4 * w + b] = data >> (8 * b) & 0xFF


class Engine:
    """The block as seen at its ports, step by step in the order the bench enforces."""

    def __init__(self, lanes=12):
        self.lanes = lanes
        self.mem = Memories()
        self.out = []
        self.reset_core()

    def reset_core(self):
        self.rates = [0] * 24
        self.error = 0
        self.window_open = True
        self.latched = None
        self.active = None
        self.table = None
        self.picture_open = False
        self.update_pending = False
        self.ns_slot = 0
        self.count = 0
        self.pictures = 0
        self.picture_index = 0
        self.previous = [None, None, None]
        self.waiting = []
        self.gather_waiting = False
        self.gathers = 0

    # ring and gather

    def target_slot(self):
        return (self.ns_slot + 1) % SLOTS if self.update_pending else self.ns_slot

    def stored_slot(self, age):
        return (self.ns_slot - 1 - age) % SLOTS

    def update(self):
        if self.update_pending:
            self.ns_slot = (self.ns_slot + 1) % SLOTS
            self.count = min(7, self.count + 1)
        self.update_pending = False

    def fixed_filter(self, number):
        coeffs = self.mem.fixed[2 * number][0:8] + self.mem.fixed[2 * number + 1][0:5]
        if any(b is None for b in coeffs):
            return None
        return [signed_byte(b) for b in coeffs]

    def luma_slot_filters(self, slot):
        filters = []
        for c in range(LUMA_CLASSES):
            row = self.mem.luma[32 * slot + c][0:LUMA_TAPS]
            if any(b is None for b in row):
                return None
            filters.append([signed_byte(b) for b in row])
        return filters

    def chroma_slot_filter(self, slot, m):
        row = self.mem.chroma[2 * slot + m][0:CHROMA_TAPS]
        if any(b is None for b in row):
            return None
        return [signed_byte(b) for b in row]

    def gather(self):
        rates, new_bit = self.latched
        self.latched = None
        luma = []
        for s in range(FIXED_SETS):
            filters = []
            for c in range(LUMA_CLASSES):
                number = self.mem.class_map[4 * s + c // 8][c % 8]
                if number is None:
                    raise UnknownValue("class map byte never written")
                coeffs = self.fixed_filter(number & 0x3F)
                if coeffs is None:
                    raise UnknownValue("fixed filter %d never written" % (number & 0x3F))
                filters.append(coeffs)
            luma.append(filters)
        slots = [self.stored_slot(a) for a in range(7)] + [self.ns_slot]
        luma.extend(self.luma_slot_filters(q) for q in slots)
        chroma = [[self.chroma_slot_filter(q, m) for q in slots] for m in range(2)]
        luma_valid = [True] * FIXED_SETS + [a < self.count for a in range(7)] + [bool(new_bit)]
        chroma_valid = [a < self.count for a in range(7)] + [bool(new_bit)]
        self.table = Table(luma, chroma, luma_valid, chroma_valid, rates, bool(new_bit))
        self.active = (rates, bool(new_bit))
        self.update_pending = bool(new_bit)
        self.window_open = True
        self.gathers += 1

    # statistics stream

    def packet(self, header, stats, length=PACKET_BEATS):
        """One packet of the given beat count; returns the records it adds."""
        if length != PACKET_BEATS:
            self.error |= ERR_LENGTH
            return []
        ctu_index, first, last, _ = unpack_header(header)
        self.waiting.append((ctu_index, first, last, stats))
        return self.run_waiting()

    def run_waiting(self):
        """Processes queued CTUs as far as the commits allow; returns the new records."""
        records = []
        while self.waiting:
            if self.gather_waiting:
                if self.latched is None:
                    break
                self.gather()
                self.gather_waiting = False
                records.append(self.evaluate_ctu(*self.waiting.pop(0), started=True))
                continue
            ctu_index, first, last, stats = self.waiting[0]
            started = first or not self.picture_open
            if started:
                if first and self.picture_open:
                    self.update()
                    self.picture_open = False
                    self.error |= ERR_REPAIR
                if not first:
                    self.error |= ERR_FORCED
                self.picture_open = True
                self.picture_index = self.pictures & 0xFFFF
                self.pictures += 1
                self.previous = [None, None, None]
                self.gather_waiting = True
                continue
            records.append(self.evaluate_ctu(*self.waiting.pop(0), started=False))
        self.out.extend(records)
        return records

    def evaluate_ctu(self, ctu_index, first, last, stats, started):
        table = self.table
        luma, cb, cr = evaluate(table, stats)
        choices = [
            decide(0, luma, table.luma_valid, table.rates, self.previous[0]),
            decide(1, cb, table.chroma_valid, table.rates, self.previous[1]),
            decide(2, cr, table.chroma_valid, table.rates, self.previous[2]),
        ]
        self.previous = choices
        record = pack_record(ctu_index, self.picture_index, choices, started, last)
        if last:
            self.update()
            self.picture_open = False
        self.last_costs = (luma, cb, cr)
        return record

    # configuration port

    def status(self):
        return (int(self.window_open)
                | int(self.latched is not None) << 1
                | int(self.picture_open) << 2
                | self.ns_slot << 4
                | self.count << 8
                | int(bool(self.active and self.active[1])) << 11)

    def decode(self, address):
        """Returns (space, row list, row index, word) or (register name, None, None, None)."""
        a = address & 0xFFFC
        if a == ADDR_ID:
            return "id", None, None, None
        if a == ADDR_STATUS:
            return "status", None, None, None
        if a == ADDR_ERROR:
            return "error", None, None, None
        if a == ADDR_COMMIT:
            return "commit", None, None, None
        if ADDR_RATE <= a < ADDR_RATE + 4 * 24:
            return "rate", None, (a - ADDR_RATE) // 4, None
        if FIXED_BASE <= a < FIXED_BASE + 0x400:
            offset = a - FIXED_BASE
            return "fixed", self.mem.fixed, offset // 8, offset % 8 // 4
        if CLASS_MAP_BASE <= a < CLASS_MAP_BASE + 0x400:
            offset = a - CLASS_MAP_BASE
            return "class_map", self.mem.class_map, offset // 8, offset % 8 // 4
        if LUMA_SETS_BASE <= a < LUMA_SETS_BASE + 0x1000:
            offset = a - LUMA_SETS_BASE
            return "luma_sets", self.mem.luma, offset // 16, offset % 16 // 4
        if CHROMA_SETS_BASE <= a < CHROMA_SETS_BASE + 0x400:
            offset = a - CHROMA_SETS_BASE
            return "chroma_sets", self.mem.chroma, offset // 8, offset % 8 // 4
        if NEW_LUMA_BASE <= a < NEW_LUMA_BASE + 16 * LUMA_CLASSES:
            offset = a - NEW_LUMA_BASE
            row = 32 * self.target_slot() + offset // 16
            return "new_luma", self.mem.luma, row, offset % 16 // 4
        if NEW_CHROMA_BASE <= a < NEW_CHROMA_BASE + 16:
            offset = a - NEW_CHROMA_BASE
            row = 2 * self.target_slot() + offset // 8
            return "new_chroma", self.mem.chroma, row, offset % 8 // 4
        return "unmapped", None, None, None

    def read(self, address):
        space, rows, index, word = self.decode(address)
        if space == "id":
            return 0xA1F00100 | self.lanes, OKAY
        if space == "status":
            return self.status(), OKAY
        if space == "error":
            return self.error, OKAY
        if space == "commit":
            return 0, OKAY
        if space == "rate":
            return self.rates[index], OKAY
        if space == "unmapped":
            return 0, SLVERR
        return row_word(rows[index], word), OKAY

    def write(self, address, data, strb=0xF):
        space, rows, index, word = self.decode(address)
        data &= 0xFFFFFFFF
        if space in ("id", "status", "luma_sets", "chroma_sets", "unmapped"):
            return SLVERR
        if space == "error":
            for b in range(4):
                if strb >> b & 1:
                    self.error &= ~(data & (0xFF << (8 * b)))
            return OKAY
        if space == "commit":
            if not self.window_open:
                self.error |= ERR_COMMIT
                return SLVERR
            if not strb & 1:
                raise ValueError("COMMIT write without byte 0")
            new_bit = bool(data & 1)
            self.latched = (list(self.rates), new_bit)
            self.window_open = False
            self.run_waiting()
            return OKAY
        if space == "rate":
            value = self.rates[index]
            for b in range(4):
                if strb >> b & 1:
                    value = value & ~(0xFF << (8 * b)) | data & (0xFF << (8 * b))
            self.rates[index] = value
            return OKAY
        if space in ("new_luma", "new_chroma") and not self.window_open:
            self.error |= ERR_WINDOW
            return SLVERR
        row_write(rows[index], word, data, strb)
        return OKAY
