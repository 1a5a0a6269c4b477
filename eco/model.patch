--- a/model/alf_model.py
+++ b/model/alf_model.py
@@ -39,6 +39,8 @@
 KIND_STORED = 2
 KIND_NEW = 3
 
+GAIN_MAX = 65535
+
 
 class UnknownValue(Exception):
     """Raised when a decision would depend on SRAM contents never written."""
@@ -262,12 +264,31 @@
     return choice
 
 
-def pack_record(ctu_index, picture, choices, started, ended):
+def luma_difference(costs, rates, previous, choice):
+    """G: luma off's total less the chosen candidate's, each with the relation the compare used."""
+    if choice is None:
+        return 0
+    off_rel = 0 if previous is None else 1
+    rel = 0 if previous == choice else 1
+    off = rates[rate_index(0, KIND_OFF, off_rel)] << 16
+    chosen = costs[choice] + (rates[rate_index(0, candidate_kind(0, choice), rel)] << 16)
+    return off - chosen
+
+
+def gain_steps(difference):
+    """G in rate-term steps, halves rounded up, saturated."""
+    if difference <= 0:
+        return 0
+    return min(GAIN_MAX, (difference + (1 << 15)) >> 16)
+
+
+def pack_record(ctu_index, picture, choices, started, ended, gain=0):
     record = (ctu_index & 0xFFFF) | (picture & 0xFFFF) << 16
     for position, choice in zip((32, 38, 42), choices):
         if choice is not None:
             record |= 1 << position | choice << (position + 1)
     record |= int(started) << 46 | int(ended) << 47
+    record |= (gain & 0xFFFF) << 48
     return record
 
 
@@ -282,6 +303,7 @@
         "choices": choices,
         "started": bool(record >> 46 & 1),
         "ended": bool(record >> 47 & 1),
+        "gain": record >> 48 & 0xFFFF,
     }
 
 
@@ -450,8 +472,10 @@
             decide(1, cb, table.chroma_valid, table.rates, self.previous[1]),
             decide(2, cr, table.chroma_valid, table.rates, self.previous[2]),
         ]
+        self.last_difference = luma_difference(luma, table.rates, self.previous[0], choices[0])
         self.previous = choices
-        record = pack_record(ctu_index, self.picture_index, choices, started, last)
+        gain = gain_steps(self.last_difference)
+        record = pack_record(ctu_index, self.picture_index, choices, started, last, gain)
         if last:
             self.update()
             self.picture_open = False
--- a/model/cases.py
+++ b/model/cases.py
@@ -29,6 +29,9 @@
 OP_RESET_AT_BEAT = 0x10
 OP_INFO = 0x11
 OP_AXI_BACKGROUND = 0x12
+OP_DRAIN_PAIR = 0x13
+OP_RESET_BEFORE_RECORD = 0x14
+OP_TAKE_AT_PUSH = 0x15
 
 # procedures
 PROC_ID = 1
@@ -39,6 +42,7 @@
 PROC_HELD_PAIR = 6
 PROC_RESET_SWEEP = 7
 PROC_HELD_CFG_RESET = 8
+PROC_HELD_CFG_CORE_RESET = 9
 
 # reset domains and first-cycle accesses
 CORE = 1
@@ -229,6 +233,20 @@
         self.engine.packet(0, None, 1)
         self.op(OP_RESET_AT_BEAT, sequence, beats, skip, domains, cycles=CTU_BUDGET + 400)
 
+    def reset_before_record(self, lead):
+        """Core reset lead cycles before the last CTU's record would leave. The bench times it from
+        the interval of the two records before, so that CTU must follow them back to back."""
+        index = len(self.records) - 1
+        self.engine.reset_core()
+        self.synced = True
+        self.op(OP_RESET_BEFORE_RECORD, lead, index, len(self.records), cycles=CTU_BUDGET + 400)
+
+    def take_at_push(self):
+        """Holds the record before the last CTU's and takes it in the cycle that pushes the last
+        CTU's record. The bench times it from the interval of the two records before, so the last
+        four CTUs must follow each other back to back."""
+        self.op(OP_TAKE_AT_PUSH, len(self.records) - 1, cycles=CTU_BUDGET)
+
     # procedures
 
     def proc(self, number, b=0, c=0, d=0, cycles=2000):
@@ -273,6 +291,13 @@
         assert resp == m.OKAY
         self.proc(PROC_HELD_CFG_RESET, address, data, expected, cycles=POLL_BUDGET)
 
+    def held_write_cfg_core_reset(self, address, data, late):
+        """As held_write_cfg_reset, with a RATE[0] read taken behind the write, and then a core reset
+        before the gather ends: the write has no effect and the read is answered SLVERR."""
+        self.engine.reset_core()
+        self.synced = True
+        self.proc(PROC_HELD_CFG_CORE_RESET, address | int(late) << 16, data, len(self.records))
+
     def write_during_gather(self, address, data, latency=0):
         """A new-set window write while the gather runs: the window is still closed then."""
         engine = self.engine
@@ -282,7 +307,8 @@
         engine.window_open = saved
 
     def wait_gather_running(self):
-        self.poll(m.ADDR_STATUS, 0b1000, 0b1000)
+        # the previous picture has closed before a gather starts, and the new one opens after it
+        self.poll(m.ADDR_STATUS, 0b1000, 0b1100)
 
     def reset_sweep(self, kinds=7):
         # the sweep ends with a read across all three resets, so every core register is at reset
--- a/model/generate.py
+++ b/model/generate.py
@@ -4,6 +4,8 @@
 import os
 import sys
 
+import numpy as np
+
 HERE = os.path.dirname(os.path.abspath(__file__))
 sys.path.insert(0, HERE)
 
@@ -11,8 +13,8 @@
 import alf_stats as st  # noqa: E402
 from cases import (
     CFG, CORE, FAB, FIRST_AXI, FIRST_PT, FIRST_STAT, OP_AXI_BACKGROUND, OP_DEC_MODE,
-    OP_FIGURE_BEGIN, OP_FIGURE_END, OP_PT_MODE, OP_STAT_MODE, OP_WAIT_CYCLES,
-    START_ALONE_FROM_RANDOM, Case, LumaSet, zeros)  # noqa: E402
+    OP_DRAIN_PAIR, OP_FIGURE_BEGIN, OP_FIGURE_END, OP_PT_MODE, OP_STAT_MODE, OP_WAIT_CYCLES,
+    OP_WAIT_STREAM, START_ALONE_FROM_RANDOM, Case, LumaSet, zeros)  # noqa: E402
 
 ROOT = os.path.dirname(HERE)
 CASES = os.path.join(ROOT, "tests", "cases")
@@ -71,6 +73,13 @@
             raise AssertionError("%s: last record's %s choice is %s, the case wants %s" % (case.name, name, got, want))
 
 
+def expect_gain(case, gain, difference=None):
+    fields = m.unpack_record(case.records[-1])
+    if fields["gain"] != gain or difference is not None and case.engine.last_difference != difference:
+        raise AssertionError("%s: ctu %d has G %d and gain %d, the case wants %s and %d" % (
+            case.name, fields["ctu"], case.engine.last_difference, fields["gain"], difference, gain))
+
+
 def differs_without_reset_of_previous(case, previous):
     """True when the last CTU would decide otherwise had the previous choice not been cleared."""
     luma, cb, cr = case.engine.last_costs
@@ -93,6 +102,54 @@
 NOISE13 = zeros(m.LUMA_TAPS, m.LUMA_CLASSES)
 
 
+# gain set filters
+UNIT_FILTER = [1] + [0] * (m.LUMA_TAPS - 1)
+FULL_SCALE_FILTER = [-128] * m.LUMA_TAPS
+STEP = 1 << 16
+SATURATION = 65535 * STEP + STEP // 2
+
+
+def gain_set(case):
+    luma = [UNIT_FILTER] * 2 + [FULL_SCALE_FILTER] * (m.LUMA_CLASSES - 2)
+    return LumaSet(luma, [st.random_filter(case.rng, m.CHROMA_TAPS) for _ in range(2)])
+
+
+def tap_stats(value, exponent):
+    """One class whose only term is tap 0, so that the unit filter costs value << exponent."""
+    assert abs(value) < 1 << 27
+    R = zeros(m.LUMA_TAPS, m.LUMA_TAPS)
+    y = zeros(m.LUMA_TAPS)
+    R[0][0] = value % 256
+    y[0] = -(value // 256)
+    return m.ClassStats(R, y, exponent)
+
+
+def empty_class(case, taps):
+    return m.ClassStats(zeros(taps, taps), zeros(taps), int(case.rng.integers(0, 16)))
+
+
+def unit_classes(cost):
+    """Classes 0 and 1 for a unit-filter cost: the low 15 bits at exponent 0, the rest at 15."""
+    low = cost % (1 << 15)
+    return [tap_stats(low, 0), tap_stats((cost - low) >> 15, 15)]
+
+
+def gain_ctu(case, cost):
+    """A CTU in which the gain set's luma cost is exactly cost."""
+    classes = unit_classes(cost) + [empty_class(case, m.LUMA_TAPS) for _ in range(m.LUMA_CLASSES - 2)]
+    classes += [empty_class(case, m.CHROMA_TAPS) for _ in range(2)]
+    return case.add_packet(m.CtuStats(classes))
+
+
+def full_scale_ctu(case, extra):
+    """Classes 2 to 24 of the -128 filters at the largest row sum and exponent, near the largest
+    G, and classes 0 and 1 adding extra."""
+    full = m.ClassStats([[-(1 << 19)] * m.LUMA_TAPS] * m.LUMA_TAPS, [-(1 << 19)] * m.LUMA_TAPS, 15)
+    classes = unit_classes(extra) + [full] * (m.LUMA_CLASSES - 2)
+    classes += [empty_class(case, m.CHROMA_TAPS) for _ in range(2)]
+    return case.add_packet(m.CtuStats(classes))
+
+
 def configure(case, new_set=True, rate_terms=None):
     library(case)
     case.set_rates(rate_terms or rates())
@@ -129,6 +186,8 @@
         slot = case.ctu(luma, cb, cr, noise=0.6 if n == 3 else 0.3)
         case.send(slot, 0x100 + n, first=(n == 0), last=(n == len(plan) - 1))
         expect(case, **want)
+        if want.get("luma", "any") is None:
+            expect_gain(case, 0, 0)
     case.settle()
 
     case.mark("state after the picture")
@@ -146,14 +205,103 @@
     slot = case.ctu(NOISE13, first.chroma[0], NOISE7)
     case.send(slot, 0x200, first=True)
     expect(case, luma=None, cb=0, cr=None)
+    expect_gain(case, 0, 0)
     slot = case.ctu(first.luma, NOISE7, second.chroma[1])
     case.send(slot, 0x201, last=True)
     expect(case, luma=16, cr="any")
     case.settle()
     case.read_status()
+    run_gain(case, first)
+    run_relation(case, first)
     return case
 
 
+def run_gain(case, first):
+    case.mark("luma cost gain: the two-entry output buffer full, rounding and saturation")
+    # Fixed and stored luma candidates are priced out so that the new set alone meets off. Off
+    # costs 100 steps after luma off and 65545 after a luma choice, the new set 30 and 10.
+    gain_rates = rates()
+    for kind, pair in ((m.KIND_OFF, (100, 65545)), (m.KIND_FIXED, (0xFFFF0000, 0xFFFF0000)),
+                       (m.KIND_STORED, (0xFFFF0000, 0xFFFF0000)), (m.KIND_NEW, (10, 30))):
+        for rel in range(2):
+            gain_rates[m.rate_index(0, kind, rel)] = pair[rel]
+    case.set_rates(gain_rates)
+    case.write_new_set(gain_set(case))
+    case.commit(True)
+    span = 65535 * STEP
+
+    # the first two records wait together in the buffer, the third CTU waits in the store
+    case.op(OP_DEC_MODE, 3)
+    plan = [(-4096000, 8683520, 133), (span - (7 * STEP + STEP // 2), 7 * STEP + STEP // 2, 8),
+            (span - (STEP // 2 - 1), STEP // 2 - 1, 0)]
+    held = len(case.records)
+    for n, (cost, difference, gain) in enumerate(plan):
+        case.send(gain_ctu(case, cost), 0x400 + n, first=(n == 0))
+        expect(case, luma=23)
+        expect_gain(case, gain, difference)
+    case.op(OP_WAIT_STREAM)
+    case.op(OP_WAIT_CYCLES, 11000, cycles=11000)
+    case.op(OP_DRAIN_PAIR, held)
+
+    case.mark("gain saturation, then a core reset after the luma minimum of a CTU")
+    for n, difference in enumerate((SATURATION - 1, SATURATION, SATURATION + 1)):
+        case.send(gain_ctu(case, span - difference), 0x410 + n)
+        expect(case, luma=23)
+        expect_gain(case, 65535, difference)
+    # G's bits below 2^48 alone would give a gain of 101, so a narrow G shows
+    case.send(full_scale_ctu(case, span - (100 * STEP + STEP // 2)), 0x413)
+    expect(case, luma=23)
+    expect_gain(case, 65535)
+    assert case.engine.last_difference > 1 << 60
+    assert case.engine.last_difference % (1 << 48) == 100 * STEP + STEP // 2
+    case.send(gain_ctu(case, span - 1234 * STEP), 0x414)
+    expect_gain(case, 1234)
+    case.reset_before_record(40)
+
+    case.mark("after the reset, every stored and new candidate masked and luma off")
+    case.set_rates(rates(fixed=(4000, 4000)))
+    case.commit(False)
+    slot = case.ctu(first.luma, NOISE7, NOISE7)
+    case.send(slot, 0x420, first=True, last=True)
+    expect(case, luma=None)
+    expect_gain(case, 0)
+    luma, _, _ = case.engine.last_costs
+    table = case.engine.table
+    assert not any(table.luma_valid[m.FIXED_SETS:])
+    assert m.decide(0, luma, [cost is not None for cost in luma], table.rates, None) == 23
+    case.settle()
+    case.read_status()
+
+
+def run_relation(case, chosen):
+    case.mark("previous chroma choices at their rel-0 rates")
+    # Zero statistics cost nothing, so in the second CTU the new set keeps Cb and Cr only by its
+    # rel-0 rate against off's rel-1 rate. Taken as off, either previous choice turns them off.
+    case.set_rates(rates())
+    case.write_new_set(chosen)
+    case.commit(True)
+    slot = case.ctu(NOISE13, chosen.chroma[0], chosen.chroma[1])
+    case.send(slot, 0x430, first=True)
+    expect(case, cb=7, cr=7)
+
+    classes = [empty_class(case, m.LUMA_TAPS) for _ in range(m.LUMA_CLASSES)]
+    classes += [empty_class(case, m.CHROMA_TAPS) for _ in range(2)]
+    case.send(case.add_packet(m.CtuStats(classes)), 0x431)
+    expect(case, cb=7, cr=7)
+    _, cb, cr = case.engine.last_costs
+    table = case.engine.table
+    for component, costs in ((1, cb), (2, cr)):
+        assert m.decide(component, costs, table.chroma_valid, table.rates, None) is None
+
+    case.mark("a record taken in the cycle that pushes the next one")
+    for ctu in (0x432, 0x433):
+        slot = case.ctu(chosen.luma, chosen.chroma[0], chosen.chroma[1])
+        case.send(slot, ctu, last=(ctu == 0x433))
+    case.take_at_push()
+    case.settle()
+    case.read_status()
+
+
 def run_ring():
     case = Case("ring", 12)
     case.check_id()
@@ -272,6 +420,11 @@
     case.commit(False, expect=m.SLVERR)
     case.read_status()
 
+    case.mark("a closed-window read and a write after it set no window error")
+    case.read(m.NEW_LUMA_BASE + 16 * 3)
+    case.write(m.ADDR_RATE + 4 * 7, 0x23456)
+    case.read(m.ADDR_ERROR)
+
     case.mark("closed-window writes answer at once")
     case.write(m.NEW_LUMA_BASE + 16 * 3, 0x01020304, latency=16, expect=m.SLVERR)
     case.read(m.ADDR_RATE + 4 * 6, latency=16)
@@ -353,6 +506,9 @@
     slot = case.ctu(first.luma, second.chroma[0], NOISE7)
     case.send(slot, 20)
     expect(case, luma=16)
+    # The CTU starts its picture only after the gather, so ERROR bit 2 is still clear during it
+    case.wait_gather_running()
+    case.poll(m.ADDR_ERROR, 0, m.ERR_FORCED, tries=1)
 
     case.mark("picture 2 arrives while picture 1 is open: the missed update")
     case.set_rates(rates(off=(0, 40)))
@@ -672,6 +828,18 @@
     case.wait_gather_running()
     case.held_write_cfg_reset(m.FIXED_BASE + 16 * 40 + 4, 0x6B5A4938)
     case.settle()
+
+    for late in (False, True):
+        case.mark("cfg reset under a held write, a read behind it, then a core reset%s"
+                  % (", one core cycle later" if late else ""))
+        case.set_rates(rates())
+        case.commit(False)
+        case.send(slot, 0x81 + int(late), first=True)
+        case.wait_gather_running()
+        case.held_write_cfg_core_reset(m.FIXED_BASE + 16 * 42, 0x5A6B7C0D, late)
+        case.read(m.ADDR_ID)
+        case.read(m.FIXED_BASE + 16 * 42)
+    case.settle()
     return case
 
 
@@ -754,7 +922,34 @@
     return groups
 
 
+def tie_rates(differences, wanted):
+    """Rates that keep the luma ties and bring the gains of a tie picture into range: one rate for
+    every candidate kind and relation, and off's rel-0 and rel-1 rates set so that the first CTU
+    and the closest of the later ones get the wanted gains. The differences are the pictures' G
+    with every rate at zero."""
+    candidate = max(differences) // STEP + 70000
+    first = candidate - (differences[0] - wanted[0] * STEP) // STEP
+    later = candidate - (min(differences[1:], default=differences[0]) - wanted[1] * STEP) // STEP
+    out = [0] * 24
+    for kind in range(1, 4):
+        for rel in range(2):
+            out[m.rate_index(0, kind, rel)] = candidate
+    out[m.rate_index(0, m.KIND_OFF, 0)] = first
+    out[m.rate_index(0, m.KIND_OFF, 1)] = later
+    return out
+
+
 def run_ties():
+    """The tie pictures twice: once with zero rates to learn each CTU's G, then with the rates
+    that bring the gains into range."""
+    differences = []
+    build_ties(differences)
+    wanted = [(211 + 4099 * n, 37 + 977 * n) for n in range(len(differences))]
+    case = build_ties([], [tie_rates(d, w) for d, w in zip(differences, wanted)])
+    return case
+
+
+def build_ties(differences, picture_rates=None):
     case = Case("ties", 23)
     rng = case.rng
     case.check_id()
@@ -790,6 +985,14 @@
         [(13, 2, 1), (19, 3, 2), (11, 1, 1)],
         [(21, 1, 1), (24, 2, 0), (16, 3, 2), (22, 0, 3), (7, 1, 1)],
     ]
+
+    # Fixed sets 0 and 1 win a tie only in these CTUs, and sets 12, 15 and 16 only in ones whose
+    # last luma row, in class 24, is not zero. They draw from generators of their own, seeded by
+    # the last field, so that every other CTU keeps its statistics.
+    added = {1: [((16, 24), 3, 2, 25)], 2: [((12, 24), 3, 2, 25)], 3: [((15, 24), 3, 2, 24)],
+             4: [(0, 3, 2, 24)], 5: [(1, 2, 2, 24)]}
+    generators = {}
+
     covered = [(set(), set()) for _ in range(3)]
     index = 0x900
     for number, ctus in enumerate(plan):
@@ -799,17 +1002,26 @@
         new_set = LumaSet(luma_set(23 if last_picture else 22 - number),
                           [palettes[comp][entry[comp]] for comp in range(2)])
         case.write_new_set(new_set)
+        if picture_rates:
+            case.set_rates(picture_rates[number])
         case.commit(True)
-        for n, (luma_class, cb_entry, cr_entry) in enumerate(ctus):
+        differences.append([])
+        ctus = ctus + added.get(number, [])
+        for n, (luma_class, cb_entry, cr_entry, *seed) in enumerate(ctus):
+            source = generators.setdefault(seed[0], np.random.default_rng(seed[0])) if seed else rng
             # Targets a little off the filters keep the row sums large, and low chroma levels
             # keep the exponents small, so the low bits of every cost move from row to row.
-            active = {luma_class: (st.nudge(rng, a[luma_class], 8), float(rng.uniform(4.0, 10.0))),
-                      m.LUMA_CLASSES: (st.nudge(rng, palettes[0][cb_entry], 8), float(rng.uniform(5.0, 8.5))),
-                      m.LUMA_CLASSES + 1: (st.nudge(rng, palettes[1][cr_entry], 8), float(rng.uniform(5.0, 8.5)))}
-            slot = case.add_packet(st.sparse_ctu_stats(rng, active))
+            active = {c: (st.nudge(source, a[c], 8), float(source.uniform(4.0, 10.0)))
+                      for c in (luma_class if isinstance(luma_class, tuple) else (luma_class,))}
+            active[m.LUMA_CLASSES] = (st.nudge(source, palettes[0][cb_entry], 8), float(source.uniform(5.0, 8.5)))
+            active[m.LUMA_CLASSES + 1] = (st.nudge(source, palettes[1][cr_entry], 8), float(source.uniform(5.0, 8.5)))
+            case.rng = source
+            slot = case.add_packet(st.sparse_ctu_stats(source, active))
+            case.rng = rng
             case.send(slot, index, first=(n == 0), last=(n == len(ctus) - 1))
             groups = tie_coverage(case, covered)
             assert len(groups[0]) > 1, "luma CTU %d without a tie" % index
+            differences[-1].append(case.engine.last_difference)
             index += 1
     case.settle()
     case.read_status()
@@ -830,8 +1042,9 @@
         case.finish()
         case.write_files(CASES)
         kinds, lines = describe(case)
-        print("%s: %d ops, %d packets, %d records, budget %d kcycles, winners %s" % (
-            case.name, len(case.ops), len(case.packets), len(case.records), case.budget // 1000,
+        gains = sum(1 for record in case.records if m.unpack_record(record)["gain"])
+        print("%s: %d ops, %d packets, %d records, %d with a gain, budget %d kcycles, winners %s" % (
+            case.name, len(case.ops), len(case.packets), len(case.records), gains, case.budget // 1000,
             " ".join(sorted(kinds))))
         if "-v" in sys.argv:
             print("\n".join(lines))
--- a/model/sensitivity.py
+++ b/model/sensitivity.py
@@ -14,9 +14,11 @@
 import alf_model as m  # noqa: E402
 import generate  # noqa: E402
 
-ORIGINAL = {name: getattr(m, name) for name in ("row_sum", "class_cost", "decide", "signed_byte")}
+ORIGINAL = {name: getattr(m, name) for name in ("row_sum", "class_cost", "decide", "signed_byte",
+                                                  "luma_difference", "gain_steps")}
 ORIGINAL_EVALUATE_CTU = m.Engine.evaluate_ctu
 ORIGINAL_STORED_SLOT = m.Engine.stored_slot
+ORIGINAL_RESET_CORE = m.Engine.reset_core
 
 
 def cross_weight(weight):
@@ -75,14 +77,80 @@
             choices = [m.decide(0, luma, table.luma_valid, table.rates, self.previous[0]),
                        m.decide(1, cb, table.chroma_valid, table.rates, self.previous[1]),
                        m.decide(2, cr, table.chroma_valid, table.rates, self.previous[2])]
+            gain = m.gain_steps(m.luma_difference(luma, table.rates, self.kept[0], choices[0]))
             self.previous = choices
-            record = m.pack_record(ctu_index, self.picture_index, choices, started, last)
+            record = m.pack_record(ctu_index, self.picture_index, choices, started, last, gain)
         self.kept = list(self.previous)
         del kept
         return record
     return {"Engine.evaluate_ctu": evaluate_ctu}
 
 
+def gain_rounding(rule):
+    def gain_steps(difference):
+        if difference <= 0:
+            return 0
+        if rule == "truncated":
+            return min(m.GAIN_MAX, difference >> 16)
+        if rule == "half down":
+            return min(m.GAIN_MAX, (difference + (1 << 15) - 1) >> 16)
+        if rule == "wrapped":
+            return (difference + (1 << 15)) >> 16 & 0xFFFF
+        return min(m.GAIN_MAX, (difference % (1 << 48) + (1 << 15)) >> 16)
+    return {"gain_steps": gain_steps}
+
+
+def gain_relation(rule):
+    def luma_difference(costs, rates, previous, choice):
+        if choice is None:
+            return 0
+        rel = 0 if previous == choice else 1
+        off_rel = {"candidate's": rel, "zero": 0}[rule]
+        off = rates[m.rate_index(0, m.KIND_OFF, off_rel)] << 16
+        return off - costs[choice] - (rates[m.rate_index(0, m.candidate_kind(0, choice), rel)] << 16)
+    return {"luma_difference": luma_difference}
+
+
+def gain_masks_ignored():
+    def luma_difference(costs, rates, previous, choice):
+        if choice is None:
+            known = [cost is not None for cost in costs]
+            choice = ORIGINAL["decide"](0, costs, known, rates, previous)
+        return ORIGINAL["luma_difference"](costs, rates, previous, choice)
+    return {"luma_difference": luma_difference}
+
+
+def gain_carried(rule):
+    """The gain of the CTU before replaces the record's own, after every CTU or only the first
+    record after a core reset."""
+    def evaluate_ctu(self, ctu_index, first, last, stats, started):
+        record = ORIGINAL_EVALUATE_CTU(self, ctu_index, first, last, stats, started)
+        own = record >> 48
+        carried = getattr(self, "carried", None)
+        if rule == "always":
+            carried = getattr(self, "gain_before", 0)
+        self.gain_before = own
+        self.carried = None
+        if carried is None:
+            return record
+        return record & ((1 << 48) - 1) | carried << 48
+
+    def reset_core(self):
+        self.carried = getattr(self, "gain_before", None)
+        ORIGINAL_RESET_CORE(self)
+
+    patch = {"Engine.evaluate_ctu": evaluate_ctu}
+    if rule == "reset":
+        patch["Engine.reset_core"] = reset_core
+    return patch
+
+
+def previous_taken_as_off(component):
+    def decide(comp, costs, valid, rates, previous):
+        return ORIGINAL["decide"](comp, costs, valid, rates, None if comp == component else previous)
+    return {"decide": decide}
+
+
 def stored_ages_reversed():
     def stored_slot(self, age):
         return (self.ns_slot - 7 + age) % m.SLOTS
@@ -101,7 +169,19 @@
     ("masks ignored", decide_variant(ignore_masks=True)),
     ("Cb and Cr rate terms swapped", decide_variant(swap_chroma_rates=True)),
     ("previous choice kept across a picture start", previous_kept()),
+    ("luma previous choice taken as off", previous_taken_as_off(0)),
+    ("Cb previous choice taken as off", previous_taken_as_off(1)),
+    ("Cr previous choice taken as off", previous_taken_as_off(2)),
     ("stored ages counted from the oldest slot", stored_ages_reversed()),
+    ("gain truncated instead of rounded", gain_rounding("truncated")),
+    ("gain halves rounded down", gain_rounding("half down")),
+    ("gain wrapped at 16 bits, not saturated", gain_rounding("wrapped")),
+    ("G kept in 48 bits", gain_rounding("48 bits")),
+    ("gain with off at the candidate's relation", gain_relation("candidate's")),
+    ("gain with off always at rel 0", gain_relation("zero")),
+    ("gain from a masked candidate when luma is off", gain_masks_ignored()),
+    ("gain of the CTU before in every record", gain_carried("always")),
+    ("gain before a core reset in the next record", gain_carried("reset")),
 ]
 
 
@@ -118,6 +198,7 @@
         setattr(m, name, function)
     m.Engine.evaluate_ctu = ORIGINAL_EVALUATE_CTU
     m.Engine.stored_slot = ORIGINAL_STORED_SLOT
+    m.Engine.reset_core = ORIGINAL_RESET_CORE
 
 
 def records_of_every_run():
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -82,6 +82,92 @@
     assert m.unpack_record(record)["choices"] == [23, None, 7]
 
 
+def luma_rates(off=(0, 0), fixed=(0, 0), stored=(0, 0), new=(0, 0)):
+    rates = [0] * 24
+    for kind, pair in enumerate((off, fixed, stored, new)):
+        for rel in range(2):
+            rates[m.rate_index(0, kind, rel)] = pair[rel]
+    return rates
+
+
+def test_gain_worked_example():
+    rates = luma_rates(off=(100, 0), fixed=(0, 30))
+    costs = [-4096000] + [0] * 23
+    valid = [True] * 16 + [False] * 8
+    assert m.decide(0, costs, valid, rates, None) == 0
+    assert m.luma_difference(costs, rates, None, 0) == 8683520
+    assert m.gain_steps(8683520) == 133
+
+
+def test_gain_rounding():
+    assert m.gain_steps(7 * 65536 + 32768) == 8
+    assert m.gain_steps(7 * 65536 + 32767) == 7
+    assert m.gain_steps(32768) == 1
+    assert m.gain_steps(32767) == 0
+    assert m.gain_steps(1) == 0
+    # a candidate that beats off by less than half a step is on with a gain of 0
+    rates = luma_rates(off=(0, 5), new=(5, 0))
+    costs = [0] * 23 + [-32767]
+    valid = [False] * 23 + [True]
+    assert m.decide(0, costs, valid, rates, 23) == 23
+    difference = m.luma_difference(costs, rates, 23, 23)
+    assert difference == 32767 and m.gain_steps(difference) == 0
+    record = m.pack_record(1, 0, [23, None, None], False, False, m.gain_steps(difference))
+    assert record >> 48 == 0 and record >> 32 & 1
+
+
+def test_gain_luma_off():
+    rates = luma_rates(off=(10, 10), fixed=(20, 20))
+    costs = [-(5 << 16)] * 16 + [-(90 << 16)] * 8
+    valid = [True] * 16 + [False] * 8
+    assert m.decide(0, costs, valid, rates, None) is None
+    assert m.luma_difference(costs, rates, None, None) == 0
+    assert m.gain_steps(0) == 0
+    # off against a candidate of equal total
+    costs = [10 << 16] * 16 + [0] * 8
+    rates = luma_rates(off=(20, 20), fixed=(10, 10))
+    assert m.decide(0, costs, valid, rates, None) is None
+
+
+def test_gain_saturation():
+    threshold = 4294934528
+    assert threshold == 65535 * 65536 + 32768
+    assert m.gain_steps(threshold - 1) == 65535
+    assert m.gain_steps(threshold) == 65535
+    assert m.gain_steps(threshold + 1) == 65535
+    assert (threshold + 32768) >> 16 == 65536
+
+
+def test_gain_largest():
+    # every luma row at its most negative product, shifted by 15, and the widest rate gap
+    row_sum = 13 * (1 << 19) * 128 + 256 * (1 << 19)
+    assert row_sum < 1 << 31
+    cost = 25 * 13 * (-128 * row_sum << 15)
+    cls = m.ClassStats([[-(1 << 19)] * 13] * 13, [-(1 << 19)] * 13, 15)
+    assert 25 * m.class_cost(cls, [-128] * 13) == cost
+    rates = luma_rates(off=(0xFFFFFFFF, 0xFFFFFFFF))
+    difference = m.luma_difference([cost] * 24, rates, None, 0)
+    assert difference == (0xFFFFFFFF << 16) - cost
+    assert difference > 1 << 60
+    assert m.gain_steps(difference) == 65535
+
+
+def test_gain_relation():
+    # off at rel 0 after luma off and at rel 1 after a luma choice, the candidate at its own
+    rates = luma_rates(off=(100, 7), new=(5, 30))
+    costs = [0] * 23 + [-4096000]
+    assert m.luma_difference(costs, rates, None, 23) == (100 - 30) * 65536 + 4096000
+    assert m.luma_difference(costs, rates, 23, 23) == (7 - 5) * 65536 + 4096000
+    assert m.luma_difference(costs, rates, 4, 23) == (7 - 30) * 65536 + 4096000
+
+
+def test_gain_in_the_record():
+    record = m.pack_record(0x0102, 9, [23, 1, None], True, True, 0xBEEF)
+    assert record >> 48 == 0xBEEF
+    assert m.unpack_record(record)["gain"] == 0xBEEF
+    assert record & ((1 << 48) - 1) == m.pack_record(0x0102, 9, [23, 1, None], True, True)
+
+
 def test_ring_and_window():
     engine = m.Engine()
     assert engine.status() == 1
