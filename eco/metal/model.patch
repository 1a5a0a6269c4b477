--- a/model/alf_model.py
+++ b/model/alf_model.py
@@ -33,6 +33,7 @@
 ERR_FORCED = 1 << 2
 ERR_WINDOW = 1 << 3
 ERR_COMMIT = 1 << 4
+ERR_UNMAPPED = 1 << 5
 
 KIND_OFF = 0
 KIND_FIXED = 1
@@ -530,7 +531,7 @@
     def read(self, address):
         space, rows, index, word = self.decode(address)
         if space == "id":
-            return 0xA1F01300 | self.lanes, OKAY
+            return 0xA1F01400 | self.lanes, OKAY
         if space == "status":
             return self.status(), OKAY
         if space == "error":
@@ -540,13 +541,17 @@
         if space == "rate":
             return self.rates[index], OKAY
         if space == "unmapped":
+            self.error |= ERR_UNMAPPED
             return 0, SLVERR
         return row_word(rows[index], word), OKAY
 
     def write(self, address, data, strb=0xF):
         space, rows, index, word = self.decode(address)
         data &= 0xFFFFFFFF
-        if space in ("id", "status", "luma_sets", "chroma_sets", "unmapped"):
+        if space == "unmapped":
+            self.error |= ERR_UNMAPPED
+            return SLVERR
+        if space in ("id", "status", "luma_sets", "chroma_sets"):
             return SLVERR
         if space == "error":
             for b in range(4):
--- a/model/cases.py
+++ b/model/cases.py
@@ -51,6 +51,8 @@
 FIRST_STAT = 1
 FIRST_AXI = 2
 FIRST_PT = 4
+FIRST_ACCESS = 8
+CUT_ACCESS = 16
 
 # start options
 START_ALONE_FROM_RANDOM = 1
@@ -215,12 +217,33 @@
 
     # resets
 
-    def reset(self, domains, first=0, length=0):
-        """One reset; with FIRST_STAT the next send() is offered in the first cycle after it."""
+    def access(self, kind, address, data=0, strb=0xF):
+        if kind == "read":
+            return self.read(address)
+        return self.write(address, data, strb)
+
+    def reset(self, domains, first=0, length=0, cut=None, access=None):
+        """One reset; with FIRST_STAT the next send() is offered in the first cycle after it.
+
+        cut is an access that the bench offers just before a cfg reset alone and whose answer it
+        never takes: the reset begins in the next cycle, while the core still performs it. access
+        takes the place of the ID read in the first cycle after the reset. Each is ("read",
+        address) or ("write", address, data, strb)."""
+        if cut is not None:
+            assert domains == CFG, "only a cfg reset alone leaves a cut access to the core"
+            first |= CUT_ACCESS
+        if access is not None:
+            first |= FIRST_AXI | FIRST_ACCESS
+        self.op(OP_RESET, domains, len(self.records), first, length, cycles=600)
+
+        # the bench takes these two from the operations that follow the reset, in this order
+        if cut is not None:
+            self.access(*cut)
         if domains & CORE:
             self.engine.reset_core()
             self.synced = True
-        self.op(OP_RESET, domains, len(self.records), first, length, cycles=600)
+        if access is not None:
+            self.access(*access)
 
     def reset_at_beat(self, sequence, beats, domains=CORE):
         """Resets while packet sequence is on the bus, once beats of it have been taken."""
@@ -361,3 +384,140 @@
     if count is None:
         return [0] * taps
     return [[0] * taps for _ in range(count)]
+
+
+# Words that no register or window decodes, by kind of gap in the register map
+UNMAPPED_GAPS = [
+    ("between registers", (0x0010, 0x003C)),
+    ("after the RATE array", (0x00A0, 0x00A2, 0x0FFC)),
+    ("inside a window past its last row", (0x6190, 0x61A4, 0x61FC)),
+    ("after a window", (0x1400, 0x2400, 0x5400)),
+    ("between windows", (0x3000, 0x5FFC)),
+    ("after the last window", (0x6210, 0x7000, 0xFFFC)),
+]
+
+
+def run_unmapped():
+    case = Case("unmapped", 24)
+    rng = case.rng
+
+    # before any ID read, so that a block without bit 5 fails here first
+    case.mark("an unmapped read sets ERROR bit 5, mapped reads leave it clear")
+    case.read(m.ADDR_ERROR)
+    case.read(m.ADDR_COMMIT)
+    case.read(m.ADDR_RATE + 4 * 23)
+    case.read(m.ADDR_ERROR)
+    case.read(0x0010)
+    case.read(m.ADDR_ERROR)
+
+    case.mark("bit 5 cleared only by a 1 in byte 0")
+    case.write(m.ADDR_ERROR, m.ERR_UNMAPPED, strb=0b1110)
+    case.read(m.ADDR_ERROR)
+    case.write(m.ADDR_ERROR, 0xFFFFFFFF & ~m.ERR_UNMAPPED)
+    case.read(m.ADDR_ERROR)
+    case.write(m.ADDR_ERROR, m.ERR_UNMAPPED, strb=0b0001)
+    case.read(m.ADDR_ERROR)
+    case.check_id()
+    case.read(m.ADDR_ID)
+
+    for label, addresses in UNMAPPED_GAPS:
+        case.mark("unmapped reads and writes %s" % label)
+        for address in addresses:
+            case.read(address)
+            case.read(m.ADDR_ERROR)
+            case.write(m.ADDR_ERROR, m.ERR_UNMAPPED)
+            case.write(address, 0xFFFFFFFF, expect=m.SLVERR)
+            case.read(m.ADDR_ERROR)
+            case.write(m.ADDR_ERROR, m.ERR_UNMAPPED)
+
+    case.mark("an unmapped write without strobes")
+    case.write(0x3000, 0xFFFFFFFF, strb=0, expect=m.SLVERR)
+    case.read(m.ADDR_ERROR)
+    case.write(m.ADDR_ERROR, m.ERR_UNMAPPED)
+    case.read(m.ADDR_STATUS)
+    for n in (0, 12, 23):
+        case.read(m.ADDR_RATE + 4 * n)
+
+    case.mark("library, rates and a new set, and the mapped words next to the gaps")
+    filters = {n: st.random_filter(rng, m.LUMA_TAPS) for n in (0, 9, 27, 63)}
+    numbers = sorted(filters)
+    case.load_fixed(filters)
+    case.load_class_map([[numbers[int(v)] for v in rng.integers(0, len(numbers), m.LUMA_CLASSES)]
+                         for _ in range(m.FIXED_SETS)])
+    case.set_rates([(n % 8 + 1) << 14 for n in range(24)])
+    first = case.random_set()
+    case.write_new_set(first)
+    for address in (m.ADDR_RATE, m.FIXED_BASE + 0x3FC, m.NEW_LUMA_BASE + 16 * 24 + 12, 0x618F,
+                    m.NEW_CHROMA_BASE + 12):
+        case.read(address)
+    case.read(m.ADDR_ERROR)
+
+    case.mark("read-only words and windows, and the closed new-set window, leave bit 5 clear")
+    case.commit(True)
+    for address in (m.ADDR_ID, m.ADDR_STATUS, m.LUMA_SETS_BASE + 0x10, m.LUMA_SETS_BASE + 0xFFC,
+                    m.CHROMA_SETS_BASE, m.CHROMA_SETS_BASE + 0x3FC):
+        case.write(address, 0x5A5A5A5A, expect=m.SLVERR)
+    case.read(m.ADDR_ERROR)
+    case.write(m.NEW_LUMA_BASE + 16 * 24 + 12, 0x01020304, expect=m.SLVERR)
+    case.write(m.NEW_CHROMA_BASE + 8, 0x0A0B0C0D, expect=m.SLVERR)
+    case.read(m.ADDR_ERROR)
+    case.commit(False, expect=m.SLVERR)
+    case.read(m.ADDR_ERROR)
+    case.read(0x6190)
+    case.read(m.ADDR_ERROR)
+    case.write(m.ADDR_ERROR, m.ERR_WINDOW | m.ERR_COMMIT)
+    case.read(m.ADDR_ERROR)
+
+    case.mark("picture 0, unmapped accesses answered at once while its gather runs")
+    slots = [case.ctu(first.luma, first.chroma[0], zeros(m.CHROMA_TAPS)),
+             case.ctu(case.fixed_set_filters(3), zeros(m.CHROMA_TAPS), first.chroma[1]),
+             case.ctu(zeros(m.LUMA_TAPS, m.LUMA_CLASSES), first.chroma[0], first.chroma[1])]
+    case.op(OP_DEC_MODE, 3)
+    case.send(slots[0], 0x10, first=True)
+    case.wait_gather_running()
+    case.read(0x5400, latency=16)
+    case.write(0x61A4, 0x12345678, latency=16, expect=m.SLVERR)
+    case.read(m.ADDR_ERROR, latency=16)
+    case.send(slots[1], 0x11)
+    case.send(slots[2], 0x12)
+
+    # dec_ready stays low, so the core reset drops all three records in the engine
+    case.mark("core reset alone with three CTUs taken, their records held, and bit 5 set")
+    case.op(OP_WAIT_STREAM)
+    case.write(0xFFFC, 0x1, expect=m.SLVERR)
+    case.reset(CORE, access=("read", m.ADDR_ERROR))
+    case.op(OP_DEC_MODE, 0)
+    case.read(m.ADDR_STATUS)
+    case.read(m.ADDR_RATE + 4 * 5)
+
+    case.mark("cfg reset alone with an unmapped read passed to the core")
+    case.reset(CFG, cut=("read", 0x61FC), access=("read", m.ADDR_ERROR))
+    case.write(m.ADDR_ERROR, m.ERR_UNMAPPED)
+    case.read(m.ADDR_ERROR)
+
+    case.mark("cfg reset alone with an unmapped write passed to the core")
+    case.reset(CFG, cut=("write", 0x0FFC, 0xFFFFFFFF, 0xF), access=("read", m.ADDR_ERROR))
+    case.write(m.ADDR_ERROR, m.ERR_UNMAPPED)
+    case.read(m.ADDR_ERROR)
+
+    case.mark("cfg reset alone with a RATE write passed to the core: performed, bit 5 clear")
+    case.reset(CFG, cut=("write", m.ADDR_RATE + 4 * 5, 0x00C0FFEE, 0xF), access=("read", m.ADDR_ERROR))
+    case.read(m.ADDR_RATE + 4 * 5)
+
+    case.mark("cfg reset alone keeps bit 5, and a first write without byte 0 leaves it")
+    case.read(0x2400)
+    case.reset(CFG, access=("write", m.ADDR_ERROR, m.ERR_UNMAPPED, 0b1110))
+    case.read(m.ADDR_ERROR)
+    case.write(m.ADDR_ERROR, m.ERR_UNMAPPED)
+    case.read(m.ADDR_ERROR)
+
+    case.mark("the engine runs after the resets")
+    case.set_rates([(n % 8 + 1) << 14 for n in range(24)])
+    case.write_new_set(first)
+    case.commit(True)
+    case.send(slots[0], 0x20, first=True, last=True)
+    case.settle()
+    case.read_status()
+    case.read(m.ADDR_ERROR)
+    case.read(m.ADDR_ID)
+    return case
--- a/model/generate.py
+++ b/model/generate.py
@@ -14,7 +14,7 @@
 from cases import (
     CFG, CORE, FAB, FIRST_AXI, FIRST_PT, FIRST_STAT, OP_AXI_BACKGROUND, OP_DEC_MODE,
     OP_DRAIN_PAIR, OP_FIGURE_BEGIN, OP_FIGURE_END, OP_PT_MODE, OP_STAT_MODE, OP_WAIT_CYCLES,
-    OP_WAIT_STREAM, START_ALONE_FROM_RANDOM, Case, LumaSet, zeros)  # noqa: E402
+    OP_WAIT_STREAM, START_ALONE_FROM_RANDOM, Case, LumaSet, run_unmapped, zeros)  # noqa: E402
 
 ROOT = os.path.dirname(HERE)
 CASES = os.path.join(ROOT, "tests", "cases")
@@ -1032,7 +1032,7 @@
 
 
 RUNS = [run_directed, run_ring, run_window, run_boundaries, run_axi_traffic, run_random_a, run_random_b,
-        run_reset_core, run_reset_cfg_fab, run_reset_sweep, run_workload, run_ties]
+        run_reset_core, run_reset_cfg_fab, run_reset_sweep, run_workload, run_ties, run_unmapped]
 
 
 def main():
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -4,6 +4,7 @@
 
 import alf_model as m
 import alf_stats as s
+import cases
 
 
 def one_tap(R, y, exponent=0):
@@ -246,6 +247,50 @@
     assert engine.ns_slot == 1 and engine.target_slot() == 1
 
 
+# the register map of the interface specification: first and last word of each register or window
+REGISTER_MAP = [
+    (m.ADDR_ID, m.ADDR_ID), (m.ADDR_STATUS, m.ADDR_STATUS), (m.ADDR_ERROR, m.ADDR_ERROR),
+    (m.ADDR_COMMIT, m.ADDR_COMMIT), (0x0040, 0x009C), (0x1000, 0x13FC), (0x2000, 0x23FC),
+    (0x4000, 0x4FFC), (0x5000, 0x53FC), (0x6000, 0x618C), (0x6200, 0x620C),
+]
+
+
+def test_decode_follows_the_register_map():
+    engine = m.Engine()
+    for word in range(0, 0x10000, 4):
+        mapped = any(first <= word <= last for first, last in REGISTER_MAP)
+        for low in range(4):
+            assert (engine.decode(word + low)[0] != "unmapped") == mapped, hex(word + low)
+    assert sum((last - first) // 4 + 1 for first, last in REGISTER_MAP) == 1924
+    for _, addresses in cases.UNMAPPED_GAPS:
+        assert all(engine.decode(address)[0] == "unmapped" for address in addresses)
+
+
+def test_unmapped_bit():
+    engine = m.Engine()
+    assert engine.read(m.ADDR_ID) == (0xA1F0140C, m.OKAY)
+    assert engine.read(0x61FC) == (0, m.SLVERR) and engine.error == m.ERR_UNMAPPED
+    assert engine.read(m.ADDR_ERROR) == (0x20, m.OKAY)
+
+    # cleared by a 1 in bit 5 with byte 0 written, and by a core reset
+    assert engine.write(m.ADDR_ERROR, m.ERR_UNMAPPED, strb=0b1110) == m.OKAY
+    assert engine.write(m.ADDR_ERROR, 0xFFFFFFDF) == m.OKAY
+    assert engine.error == m.ERR_UNMAPPED
+    assert engine.write(m.ADDR_ERROR, m.ERR_UNMAPPED, strb=0b0001) == m.OKAY
+    assert engine.error == 0
+    assert engine.write(0x6210, 0xFFFFFFFF, strb=0) == m.SLVERR and engine.error == m.ERR_UNMAPPED
+    engine.reset_core()
+    assert engine.error == 0
+
+    # other SLVERR answers set bits 3 and 4 as before, never bit 5
+    for address in (m.ADDR_ID, m.ADDR_STATUS, m.LUMA_SETS_BASE, m.CHROMA_SETS_BASE + 0x3FC):
+        assert engine.write(address, 1) == m.SLVERR
+    assert engine.error == 0
+    assert engine.write(m.ADDR_COMMIT, 1) == m.OKAY
+    assert engine.write(m.NEW_CHROMA_BASE, 1) == m.SLVERR and engine.error == m.ERR_WINDOW
+    assert engine.write(m.ADDR_COMMIT, 1) == m.SLVERR and engine.error == m.ERR_WINDOW | m.ERR_COMMIT
+
+
 def test_booth_digits():
     for coefficient in range(-128, 128):
         digits = s.booth_digits(coefficient)
