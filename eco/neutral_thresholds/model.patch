--- a/model/columnar_iso_model.py
+++ b/model/columnar_iso_model.py
@@ -36,6 +36,7 @@
 ID = 0x000
 DENSITY_MODE = 0x004
 THRESHOLDS = 0x008
+NEUTRAL_THRESHOLDS = 0x00C
 AREA_BASE = 0x010
 ERROR_STATUS = 0x100
 EVENT_COUNT = 0x104
@@ -44,8 +45,9 @@
 BIST_STATUS = 0x204
 BIST_FAIL = 0x208
 
-ID_VALUE = 0xC1500001
+ID_VALUE = 0xC1500002
 THRESHOLDS_RESET = 0x00002040
+NEUTRAL_THRESHOLDS_RESET = 0x00002040
 AREA_RESET = 0x40
 
 OKAY = 0
@@ -63,9 +65,9 @@
             | (reserved_low & 0x7F) << 9 | (weight & 0x1FF))
 
 
-def result_word(index, eta, phi, pt, iso, loose, tight):
-    return (int(tight) << 49 | int(loose) << 48 | iso << 32 | index << 26
-            | eta << 21 | phi << 16 | pt)
+def result_word(index, eta, phi, pt, iso, loose, tight, charged=0):
+    return (int(charged) << 50 | int(tight) << 49 | int(loose) << 48 | iso << 32
+            | index << 26 | eta << 21 | phi << 16 | pt)
 
 
 def cone_bins(eta, phi):
@@ -88,9 +90,18 @@
     loose: int = THRESHOLDS_RESET & 0xFF
     tight: int = (THRESHOLDS_RESET >> 8) & 0xFF
     area: list = field(default_factory=lambda: [AREA_RESET] * GRID)
+    neutral_loose: int = NEUTRAL_THRESHOLDS_RESET & 0xFF
+    neutral_tight: int = (NEUTRAL_THRESHOLDS_RESET >> 8) & 0xFF
 
     def copy(self):
-        return Config(self.density_mode, self.loose, self.tight, list(self.area))
+        return Config(self.density_mode, self.loose, self.tight, list(self.area),
+                      self.neutral_loose, self.neutral_tight)
+
+    def pair(self, charged):
+        """The loose and tight thresholds that a candidate of this kind is cut at."""
+        if charged:
+            return self.loose, self.tight
+        return self.neutral_loose, self.neutral_tight
 
 
 @dataclass
@@ -174,9 +185,11 @@
         density = densities[cand.eta // (tiles_per_region // 2)]
         correction = (density * config.area[cand.eta] * len(bins)) >> 10
         iso = min(0xFFFF, charged_part + max(0, neutral_part - correction))
-        loose = 128 * iso <= config.loose * cand.pt
-        tight = 128 * iso <= config.tight * cand.pt
-        words.append(result_word(index, cand.eta, cand.phi, cand.pt, iso, loose, tight))
+        loose_limit, tight_limit = config.pair(cand.charged)
+        loose = 128 * iso <= loose_limit * cand.pt
+        tight = 128 * iso <= tight_limit * cand.pt
+        words.append(result_word(index, cand.eta, cand.phi, cand.pt, iso, loose, tight,
+                                 cand.charged))
     return words
 
 
@@ -446,6 +459,8 @@
             return OKAY, regs.density_mode, 0xFFFFFFFF
         if address == THRESHOLDS:
             return OKAY, regs.tight << 8 | regs.loose, 0xFFFFFFFF
+        if address == NEUTRAL_THRESHOLDS:
+            return OKAY, regs.neutral_tight << 8 | regs.neutral_loose, 0xFFFFFFFF
         if AREA_BASE <= address < AREA_BASE + 32:
             n = (address - AREA_BASE) // 4
             value = 0
@@ -488,6 +503,12 @@
             if strb & 2:
                 regs.tight = (data >> 8) & 0xFF
             return OKAY
+        if address == NEUTRAL_THRESHOLDS:
+            if strb & 1:
+                regs.neutral_loose = data & 0xFF
+            if strb & 2:
+                regs.neutral_tight = (data >> 8) & 0xFF
+            return OKAY
         if AREA_BASE <= address < AREA_BASE + 32:
             n = (address - AREA_BASE) // 4
             for i in range(4):
--- a/model/generate_cases.py
+++ b/model/generate_cases.py
@@ -152,6 +152,9 @@
             start = self.write(start, m.DENSITY_MODE, config.density_mode)
         if (config.loose, config.tight) != (old.loose, old.tight):
             start = self.write(start, m.THRESHOLDS, config.tight << 8 | config.loose)
+        if (config.neutral_loose, config.neutral_tight) != (old.neutral_loose, old.neutral_tight):
+            start = self.write(start, m.NEUTRAL_THRESHOLDS,
+                               config.neutral_tight << 8 | config.neutral_loose)
         for n in range(8):
             if config.area[4 * n:4 * n + 4] != old.area[4 * n:4 * n + 4]:
                 value = 0
@@ -1236,7 +1239,7 @@
     t = s.read(t, m.AREA_BASE + 0x1E)
 
     # unmapped addresses
-    for address in (0x00C, 0x030, 0x0FC, 0x120, 0x1FC, 0x20C, 0x800, 0xFFC):
+    for address in (0x40C, 0x030, 0x0FC, 0x120, 0x1FC, 0x20C, 0x800, 0xFFC):
         t = s.write(t, address, 0xFFFFFFFF)
         t = s.read(t, address)
     for address in (m.AREA_BASE + 28, m.THRESHOLDS, m.ERROR_COUNT_BASE + 20, m.BIST_FAIL):
@@ -1347,12 +1350,300 @@
     return s
 
 
+# release 1.1 threshold pairs, each as (loose, tight)
+RESET_PAIR = (m.NEUTRAL_THRESHOLDS_RESET & 0xFF, (m.NEUTRAL_THRESHOLDS_RESET >> 8) & 0xFF)
+
+
+def even(cycle):
+    return cycle + cycle % 2
+
+
+def pair_flags(iso, pt, pair):
+    return 128 * iso <= pair[0] * pt, 128 * iso <= pair[1] * pt
+
+
+def edge_values(pt, pair):
+    """Isolations just inside and just outside each threshold of a pair at this pT."""
+    values = []
+    for threshold in pair:
+        limit = threshold * pt // 128
+        values += [limit, limit + 1]
+    return values
+
+
+def pair_event(rng, own, wrong, tiles_per_region, first=None):
+    """64 candidates, each alone in one tile, with isolations at threshold edges.
+
+    own gives the pair that the event copies for each value of the charged flag, and wrong
+    the pairs that a wrong selection or a wrong copy would use instead, the other kind's
+    own pair always among them. Candidates take the wrong pairs of their kind in turn, and
+    each gets an isolation that one pair passes and the other fails, in loose or tight.
+    first, a (charged, pt, iso) triple, fixes candidate 0.
+    """
+    kinds = [1 - n % 2 for n in range(16)]
+    kinds += [(n // 2) % 2 for n in range(16)]
+    kinds += [(n // 3) % 2 for n in range(12)]
+    kinds += [rng.getrandbits(1) for _ in range(20)]
+    if first is not None:
+        kinds[0] = first[0]
+    cells = [(4 * i + 1, 4 * j + 1) for i in range(8) for j in range(8)]
+    rng.shuffle(cells)
+
+    # candidates in arrival order, and the deposits that give each its isolation
+    candidates = []
+    deposits = []
+    intended = []
+    turns = {0: 0, 1: 0}
+    for number, (charged, (eta, phi)) in enumerate(zip(kinds, cells)):
+        pair = own[charged]
+        others = [other for other in wrong.get(charged, []) + [own[1 - charged]]
+                  if other != pair]
+        assert others, "every candidate needs a pair to tell its own from"
+        target = others[turns[charged] % len(others)]
+        turns[charged] += 1
+        pt = rng.randrange(128, 3000)
+        options = [iso for iso in edge_values(pt, pair) + edge_values(pt, target)
+                   if pair_flags(iso, pt, pair) != pair_flags(iso, pt, target)]
+        iso = rng.choice(options)
+        if number == 0 and first is not None:
+            _, pt, iso = first
+            assert any(pair_flags(iso, pt, pair) != pair_flags(iso, pt, other)
+                       for other in others)
+
+        if charged and rng.random() < 0.6:
+            candidates.append(m.object_word(m.CANDIDATE, eta, phi, pt, 1, 1))
+            deposits.append(m.object_word(m.TRACK, eta, phi, pt, 1))
+        elif charged:
+            candidates.append(m.object_word(m.CANDIDATE, eta, phi, pt, 0, 1))
+            if rng.random() < 0.5:
+                deposits.append(m.object_word(m.TRACK, eta, phi, pt, 0))
+        else:
+            candidates.append(m.object_word(m.CANDIDATE, eta, phi, pt, rng.randrange(64), 0))
+            if rng.random() < 0.6:
+                deposits.append(m.object_word(m.NEUTRAL, eta, phi, pt))
+        if iso:
+            deposits.append(m.object_word(m.TRACK, eta, phi + 1, iso, 1))
+        intended.append(iso)
+
+    # deposits spread among the candidates, which keep their order
+    rng.shuffle(deposits)
+    total = len(candidates) + len(deposits)
+    places = set(rng.sample(range(total), len(candidates)))
+    words = []
+    for place in range(total):
+        words.append(candidates.pop(0) if place in places else deposits.pop())
+    weights = [(0, 0), (1, 256)]
+
+    # the isolations are the intended ones whatever the density
+    event = m.Event(0, [dict(weights).get(i, 0) for i in range(64)],
+                    m.Config(loose=own[1][0], tight=own[1][1], neutral_loose=own[0][0],
+                             neutral_tight=own[0][1]))
+    for word in words:
+        event.deposit(word)
+    results = m.event_results(event, tiles_per_region)
+    assert [(word >> 32) & 0xFFFF for word in results] == intended
+    assert [(word >> 50) & 1 for word in results] == kinds
+    return words, weights
+
+
+def neutral(tiles_per_region):
+    s = Scenario("neutral", 1012, "release 1.1: NEUTRAL_THRESHOLDS, its copy and result bit 50")
+    rng = s.rng
+
+    def write_pair(start, address, pair, immediate=True):
+        if address == m.THRESHOLDS:
+            s.config.loose, s.config.tight = pair
+        else:
+            s.config.neutral_loose, s.config.neutral_tight = pair
+        return s.write(start, address, pair[1] << 8 | pair[0], immediate=immediate)
+
+    def pair_run(start, charged_pair, neutral_pair, wrong_charged, wrong_neutral, first=None):
+        words, weights = pair_event(rng, {1: charged_pair, 0: neutral_pair},
+                                    {1: wrong_charged, 0: wrong_neutral}, tiles_per_region,
+                                    first)
+        return s.event(start, words, weights=weights)
+
+    # identity, reset value, byte strobes and decode of the new register
+    t = s.read(RESET_CYCLES + 4, m.ID)
+    t = s.read(t, m.NEUTRAL_THRESHOLDS)
+    t = s.read(t, m.THRESHOLDS)
+    t = s.write(t, m.NEUTRAL_THRESHOLDS, 0xFFFFFFFF)
+    t = s.read(t, m.NEUTRAL_THRESHOLDS)
+    t = s.read(t, m.THRESHOLDS)
+    t = s.write(t, m.THRESHOLDS, 0x0000A5C3)
+    t = s.read(t, m.NEUTRAL_THRESHOLDS)
+    for strb in (0x1, 0x2, 0x4, 0x8, 0x3, 0xC, 0x6, 0x0, 0xF):
+        t = s.write(t, m.NEUTRAL_THRESHOLDS, rng.getrandbits(32), strb=strb)
+        t = s.read(t, m.NEUTRAL_THRESHOLDS)
+    t = s.read(t, m.THRESHOLDS)
+    t = s.write(t, m.NEUTRAL_THRESHOLDS + 3, 0x00007E81)
+    t = s.read(t, m.NEUTRAL_THRESHOLDS + 1)
+    t = s.write(t, 0x40C, 0xFFFFFFFF)
+    t = s.write(t, 0x80C, 0x00000000)
+    t = s.read(t, 0x40C)
+    t = s.read(t, m.NEUTRAL_THRESHOLDS)
+    t = s.write(t, m.ID, 0)
+    t = s.read(t, m.ID)
+    for aw_delay, w_delay in ((0, 3), (4, 0), (2, 2)):
+        t = s.write(t, m.NEUTRAL_THRESHOLDS, rng.getrandbits(16), aw_delay=aw_delay,
+                    w_delay=w_delay)
+        t = s.read(t, m.NEUTRAL_THRESHOLDS)
+    t = s.write_read(t, m.NEUTRAL_THRESHOLDS, 0x5A3C)
+    t = s.write_read(t, m.THRESHOLDS, 0x1F2E, raddr=m.NEUTRAL_THRESHOLDS)
+    t = s.write_read(t, m.NEUTRAL_THRESHOLDS, 0x0F0F, kind=m.WRITE_THEN_READ)
+
+    # charged and neutral pairs unlike each other in one event
+    plans = [((100, 60), (40, 20)), ((40, 20), (100, 60)),
+             ((0xAA, 0x55), (0x55, 0xAA)), ((0x55, 0xAA), (0xAA, 0x55)),
+             ((0x60, 0x30), (0x60, 0x18)), ((0x21, 0x90), (0xC7, 0x90))]
+    e = None
+    for charged_pair, neutral_pair in plans:
+        t = write_pair(t, m.THRESHOLDS, charged_pair)
+        t = write_pair(t, m.NEUTRAL_THRESHOLDS, neutral_pair)
+        e = t if e is None else max(t, e + 450)
+        pair_run(e, charged_pair, neutral_pair, [], [])
+        t = even(e + 10)
+
+    # writes in mid-event, the first answered near cycle 100 and the last during the
+    # results, change only the next event
+    charged_first, neutral_first = (0x58, 0x22), RESET_PAIR
+    charged_mid, neutral_mid, neutral_late = (0x31, 0x6C), (0x08, 0x10), (0x9A, 0x47)
+    t = write_pair(t, m.THRESHOLDS, charged_first)
+    t = write_pair(t, m.NEUTRAL_THRESHOLDS, neutral_first)
+    e = max(t, e + 450)
+    # candidate 0, a neutral one of pT 200 and isolation 92, passes loose under 0x2040
+    # and fails it under 0x1008
+    pair_run(e, charged_first, neutral_first, [charged_mid], [neutral_mid, neutral_late],
+             first=(0, 200, 92))
+    t = write_pair(even(e + 90), m.NEUTRAL_THRESHOLDS, neutral_mid)
+    t = write_pair(even(e + 160), m.THRESHOLDS, charged_mid)
+    t = write_pair(even(e + 340), m.NEUTRAL_THRESHOLDS, neutral_late)
+    e += 450
+    pair_run(e, charged_mid, neutral_late, [charged_first], [neutral_first, neutral_mid])
+
+    # an axi_rst_n pulse in mid-event, then a read in the first cycle after it
+    charged_kept, neutral_kept = (0x7D, 0x19), (0x2B, 0xE4)
+    t = write_pair(even(e + 10), m.THRESHOLDS, charged_kept)
+    t = write_pair(t, m.NEUTRAL_THRESHOLDS, neutral_kept)
+    e += 450
+    pair_run(e, charged_kept, neutral_kept, [RESET_PAIR], [RESET_PAIR])
+    low = even(e + 120)
+    s.axi_reset(low, 20)
+    s.config = m.Config()
+    t = s.read(low + 20, m.NEUTRAL_THRESHOLDS, immediate=False)
+    t = s.read(t, m.THRESHOLDS)
+    e += 450
+    pair_run(e, RESET_PAIR, RESET_PAIR, [charged_kept], [neutral_kept])
+
+    # the copy at the edges of an AXI reset: cycle 1 in the first low axi_clk cycle takes
+    # the registers, and in the second axi_clk cycle after release their reset values
+    charged_edge, neutral_edge = (0x4E, 0x37), (0x66, 0x0B)
+    t = write_pair(even(e + 10), m.THRESHOLDS, charged_edge)
+    t = write_pair(t, m.NEUTRAL_THRESHOLDS, neutral_edge)
+    low = even(max(t, e + m.BUSY_CYCLES))
+    release = low + 410
+    s.axi_reset(low, release - low)
+    s.config = m.Config()
+    pair_run(low, charged_edge, neutral_edge, [RESET_PAIR], [RESET_PAIR])
+    e = release + 1
+    pair_run(e, RESET_PAIR, RESET_PAIR, [charged_edge], [neutral_edge])
+
+    # cycle 1 in the second low axi_clk cycle and in the first one after release keep the
+    # last copy
+    charged_last, neutral_last = (0x3A, 0x74), (0x8F, 0x2C)
+    t = write_pair(even(release + 10), m.THRESHOLDS, charged_last)
+    t = write_pair(t, m.NEUTRAL_THRESHOLDS, neutral_last)
+    e = max(t, e + m.BUSY_CYCLES)
+    pair_run(e, charged_last, neutral_last, [RESET_PAIR], [RESET_PAIR])
+    low = even(e + m.BUSY_CYCLES + 2)
+    release = low + 410
+    s.axi_reset(low, release - low)
+    s.config = m.Config()
+    pair_run(low + 1, charged_last, neutral_last, [RESET_PAIR], [RESET_PAIR])
+    e = release
+    pair_run(e, charged_last, neutral_last, [RESET_PAIR], [RESET_PAIR])
+
+    # rst_n alone keeps the register, with accesses while it is low and in its first
+    # cycle after release
+    charged_held, neutral_held = (0x45, 0x12), (0x99, 0x5E)
+    t = write_pair(even(e + 10), m.THRESHOLDS, charged_held)
+    t = write_pair(t, m.NEUTRAL_THRESHOLDS, neutral_held)
+    e = max(t, e + m.BUSY_CYCLES)
+    words, weights = physics_event(rng, candidates=16, objects=60, vertices=16)
+    s.event(e, words, weights=weights)
+    low = even(e + 200)
+    release = low + 80
+    s.reset(low, release - low)
+    t = s.read(low + 4, m.NEUTRAL_THRESHOLDS)
+    t = s.read(release, m.NEUTRAL_THRESHOLDS)
+    e = release + m.RESET_HOLDOFF
+    pair_run(e, charged_held, neutral_held, [RESET_PAIR], [RESET_PAIR])
+
+    # rst_n alone resets the copy, shown by an event during an AXI reset, and a write in
+    # the first cycle after that reset
+    low = e + 420
+    release = low + 20
+    s.reset(low, release - low)
+    axi_low = even(release + 70)
+    axi_release = axi_low + 80
+    s.axi_reset(axi_low, axi_release - axi_low)
+    s.config = m.Config()
+    e = release + 100
+    pair_run(e, RESET_PAIR, RESET_PAIR, [charged_held], [neutral_held])
+    neutral_after = (0x27, 0xB3)
+    t = write_pair(axi_release, m.NEUTRAL_THRESHOLDS, neutral_after, immediate=False)
+    t = s.read(t, m.NEUTRAL_THRESHOLDS)
+    t = s.read(t, m.THRESHOLDS)
+    e += 450
+    pair_run(e, RESET_PAIR, neutral_after, [neutral_after], [RESET_PAIR, neutral_held])
+
+    # one new and one old pair: the event's copy falls between the two writes, in both
+    # orders
+    charged_new, neutral_new = (0x6A, 0x1D), (0x1E, 0x71)
+    t = write_pair(even(e + 10), m.THRESHOLDS, charged_new)
+    e = max(t, e + 450)
+    pair_run(e, charged_new, neutral_after, [RESET_PAIR], [neutral_new])
+    t = write_pair(even(e + 2), m.NEUTRAL_THRESHOLDS, neutral_new)
+    e += 450
+    pair_run(e, charged_new, neutral_new, [RESET_PAIR], [neutral_after])
+    charged_newer, neutral_newer = (0x13, 0x4B), (0xD2, 0x3F)
+    t = write_pair(even(e + 10), m.NEUTRAL_THRESHOLDS, neutral_newer)
+    e += 450
+    pair_run(e, charged_new, neutral_newer, [charged_newer], [neutral_new])
+    t = write_pair(even(e + 2), m.THRESHOLDS, charged_newer)
+    e += 450
+    pair_run(e, charged_newer, neutral_newer, [charged_new], [neutral_new])
+
+    # busy events, first with unlike pairs and then with equal ones
+    config = random_config(rng)
+    config.density_mode = 1
+    config.neutral_loose = rng.randrange(48, 120)
+    config.neutral_tight = rng.randrange(16, config.neutral_loose)
+    t = s.configure(even(e + 10), config)
+    e = max(t, e + 450)
+    words, weights = physics_event(rng)
+    s.event(e, words, weights=weights)
+    config = config.copy()
+    config.neutral_loose, config.neutral_tight = config.loose, config.tight
+    t = s.configure(even(e + 10), config)
+    e = max(t, e + 450)
+    words, weights = physics_event(rng)
+    s.event(e, words, weights=weights)
+    t = s.read(e + 420, m.NEUTRAL_THRESHOLDS)
+    t = s.read(t, m.THRESHOLDS)
+    t = s.read(t, m.ERROR_STATUS)
+    t = s.read(t, m.EVENT_COUNT)
+    s.end = t + 40
+    return s
+
+
 RUNS = [workload, stream, grid, bist,
         bist_fail("bist_fail", 1008, "grid_bank[5]", 1 << 5),
         bist_fail("bist_fail_candidate", 1009, "u_cand_collar", 1 << 16),
         reset_core, reset_axi, axi, counters,
         bist_fail("bist_fail_bytes", 1011,
-                  "u_macro +sram_stuck_bit=5 +sram_stuck_step=7", (1 << 17) - 1)]
+                  "u_macro +sram_stuck_bit=5 +sram_stuck_step=7", (1 << 17) - 1),
+        neutral]
 
 
 def built_tiles_per_region(package="rtl/columnar_iso_pkg.sv"):
