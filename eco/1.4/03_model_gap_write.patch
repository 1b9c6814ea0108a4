diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst	2026-12-26 13:14:43.074921497 +0000
+++ b/model/README.rst	2026-12-26 13:14:43.082965026 +0000
@@ -58,6 +58,13 @@
 wins over it. A write in a cycle without a word, before or after one, leaves
 word ``M-6`` as the update made it.
 
+``TAP1`` to ``TAP3`` and ``LEVEL`` may also be written in a cycle without a
+word once six words have been accepted. Such a write after word ``m`` replaces
+``A[m-5]``, the newest state, whichever cycle between words ``m`` and ``m+1``
+it is made in. The error decisions of word ``m-1`` and the data decisions of
+word ``m+2`` onward use that state, so the model makes the correlations of
+word ``m-1`` and the states ``A[m-4]`` to ``A[m-1]`` again.
+
 Running
 -------
 
@@ -102,6 +109,11 @@
      - ``err_locked`` is L from cycle ``t[N+3] + 2``
    * - ``c N V``
      - ``ctle_code`` is V from cycle ``t[N+5] + 2``
+   * - ``s N VVVVVVVV``
+     - with ``snap_capture`` high in every cycle, ``snap_record[31:0]`` (taps,
+       level and code of ``A[N]``) is V in cycle ``t[N+6] + 2``, the last in
+       which it shows ``A[N]``. Only ``gap_level`` and ``gap_tap`` have these
+       lines
    * - ``r AA DDDDDDDD``
      - after 10 idle cycles, a write of 1 to ``CMD`` and 3 idle cycles, the
        register reads this value
@@ -178,6 +190,12 @@
        specification gives, and ``CTLE_CODE`` written in the cycle of a word
        whose update is a step, in the cycle before a word and in the cycle
        after one
+   * - ``gap_level``, ``gap_tap``
+     - PRBS7 through a cursor of 14 and a post-cursor of 5 without noise, with
+       the taps and the level adapting at ``MU`` = 0x0606, and ``LEVEL`` = 40
+       or ``TAP1`` = 19 written between words 29 and 30. The testbench places
+       the write in each cycle of gaps of several lengths. ``TAP1`` = 19
+       changes the data decisions from word 31 on
    * - ``virus``
      - PRBS7 whose polarity alternates every 32 words, random magnitude bits
        and rare sign flips, every adaptation at its largest step and the
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py	2026-12-26 13:14:43.074996608 +0000
+++ b/model/gen_cases.py	2026-12-26 13:14:43.083041890 +0000
@@ -39,13 +39,13 @@
         return handle.read().splitlines()
 
 
-def lane_case(name, stimulus, reads=READS):
+def lane_case(name, stimulus, reads=READS, records=False):
     require(stimulus.cycles() <= MAX_LANE_CYCLES, "%s: %d cycles" % (name, stimulus.cycles()))
     directory = os.path.join(CASES, "lane")
     write_file(os.path.join(directory, name + ".in"), stimulus.lines)
 
     # the expected results come from the file as written, not from the generator's lists
-    model, expected = lane.run_case(read_lines(os.path.join(directory, name + ".in")), reads)
+    model, expected = lane.run_case(read_lines(os.path.join(directory, name + ".in")), reads, records)
     write_file(os.path.join(directory, name + ".exp"), expected)
     # STATUS[1] reads the same as the last lock's inversion and as the checker's present one
     require(model.status() >> 1 & 1 == model.checker.inversion, "%s: STATUS inversion is ambiguous" % name)
@@ -665,6 +665,36 @@
     return model
 
 
+# a TAP1 or LEVEL write between words 29 and 30 of an adapting PRBS7 stream replaces A[24]
+def gap_write_stimulus(address, value):
+    bits = prbs_bits(7, 42 * UI_PER_WORD)
+    words = split_words(Channel(cursor=14, post=[5]).samples(bits))
+    stimulus = Stimulus()
+    stimulus.write(MU, 6 << 8 | 6)
+    stimulus.write(ADAPT_CTRL, 0x0F)
+    stimulus.comment("PRBS7 through a cursor of 14 and a post-cursor of 5 without noise")
+    stimulus.words(words[:30])
+    if value is not None:
+        stimulus.write(address, value)
+    stimulus.words(words[30:])
+    return stimulus
+
+
+def case_gap_write(name, address, value):
+    model = lane_case(name, gap_write_stimulus(address, value), records=True)
+    unwritten = lane.LaneModel()
+    unwritten.run(gap_write_stimulus(address, None).lines)
+
+    written = model.states[24].data_level() if address == LEVEL else model.states[24].tap(1)
+    require(written == value and model.states[23] == unwritten.states[23], "%s: A[24] is not the write" % name)
+    changed = [word for word in range(len(model.decisions)) if model.decisions[word] != unwritten.decisions[word]]
+    if address == TAP1:
+        require(changed and changed[0] == 31, "%s: decisions change from word %r" % (name, changed[:1]))
+    else:
+        require(not changed, "%s: decisions change in words %r" % (name, changed))
+    return model
+
+
 # memory BIST cases
 
 def bist_lines(background, faults, runs):
@@ -764,6 +794,8 @@
     case_ctle_outside()
     case_ctle_crossed()
     case_ctle_timing()
+    case_gap_write("gap_level", LEVEL, 40)
+    case_gap_write("gap_tap", TAP1, 19)
 
     case_bist_clean()
     case_bist_two_faults()
diff -ruN a/model/lane.py b/model/lane.py
--- a/model/lane.py	2026-12-26 13:14:43.075070818 +0000
+++ b/model/lane.py	2026-12-26 13:14:43.083115829 +0000
@@ -216,6 +216,7 @@
         # each write of CTLE_LIMIT or CTLE_CODE as (first update it reaches, value)
         self.limit_writes = []
         self.code_writes = []
+        self.code_wins = {}
         self.ctle_steps = []
 
         self.initial = AdaptState()
@@ -263,6 +264,9 @@
         if address == CTLE_CODE and self.samples:
             self.write_code(data & 0xF, with_word)
             return
+        if address in (TAP1, TAP2, TAP3, LEVEL) and self.samples and not with_word:
+            self.write_state(address, data)
+            return
         if address not in (ADAPT_CTRL, MU, CTLE_CFG, TAP1, TAP2, TAP3, LEVEL, CTLE_CODE, CHK_CTRL, LOL_CFG):
             return
 
@@ -310,10 +314,31 @@
         self.code_writes.append((first, code))
         # a write wins over the update made in the same cycle, which is that of word M-6
         if with_word:
+            self.code_wins[first - 1] = code
             self.states[first - 1].code = code
             self.codes[first - 1] = code
         self.recode(first)
 
+    # a write in a cycle without a word, after word m, replaces the newest state A[m-5]. The error
+    # decisions of word m-1 use that state, so its correlations and the states after it are made again
+    def write_state(self, address, data):
+        index = self.first_update() - 1
+        if index < 0:
+            raise ValueError("register 0x%02X is written between words only after the sixth" % address)
+        state = self.states[index]
+        if address == LEVEL:
+            state.level = (data & 0x7F) * TAP_SCALE
+        elif address - TAP1 < NUM_TAPS:
+            state.taps[address - TAP1] = to_signed(data, 7) * TAP_SCALE
+        last = len(self.samples) - 1
+        self.correlations[last - 1] = self.correlate(last - 1)
+        del self.states[index + 1:]
+        del self.ctle_steps[index + 1:]
+        for word in range(index + 1, last):
+            self.adapt(word, self.correlations[word])
+            if word in self.code_wins:
+                self.states[word].code = self.code_wins[word]
+
     def window(self, word):
         limit = LIMIT_RESET
         for first, value in self.limit_writes:
@@ -389,13 +414,7 @@
                        "classes": list(self.classes)}
 
     def snap_capture(self):
-        state = self.visible_state()
-        record = state.tap(1) & 0x7F
-        if NUM_TAPS >= 2:
-            record |= (state.tap(2) & 0x7F) << 7
-        if NUM_TAPS >= 3:
-            record |= (state.tap(3) & 0x7F) << 14
-        record |= state.data_level() << 21 | self.visible_code() << 28 | self.snap_errors << 32
+        record = state_record(self.visible_state(), self.visible_code()) | self.snap_errors << 32
         self.snap_errors = 0
         return record
 
@@ -494,7 +513,8 @@
         self.ui_count = (self.ui_count + UI_PER_WORD) & UI_MASK
         self.decide(word)
         if word >= 1:
-            self.adapt(word - 1, self.correlate(word - 1))
+            self.correlations.append(self.correlate(word - 1))
+            self.adapt(word - 1, self.correlations[word - 1])
         if word >= CHECKER_DELAY:
             self.check(word - CHECKER_DELAY)
         if word >= FINISH_DELAY:
@@ -524,9 +544,12 @@
             else:
                 raise ValueError("line %d not understood: %r" % (number, line))
 
-    def expected(self, reads):
+    def expected(self, reads, records=False):
         count = len(self.samples)
         lines = []
+        if records:
+            for word in range(count - FINISH_DELAY - 1):
+                lines.append("s %d %08X" % (word, state_record(self.states[word], self.codes[word])))
         for word in range(count - FINISH_DELAY):
             lines.append("e %d %d" % (word, self.error_counts[word]))
         for word in range(count - CHECKER_DELAY):
@@ -539,7 +562,17 @@
         return lines
 
 
-def run_case(lines, reads):
+# taps, level and code of a snapshot record
+def state_record(state, code):
+    record = state.tap(1) & 0x7F
+    if NUM_TAPS >= 2:
+        record |= (state.tap(2) & 0x7F) << 7
+    if NUM_TAPS >= 3:
+        record |= (state.tap(3) & 0x7F) << 14
+    return record | state.data_level() << 21 | code << 28
+
+
+def run_case(lines, reads, records=False):
     model = LaneModel()
     model.run(lines)
-    return model, model.expected(reads)
+    return model, model.expected(reads, records)
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-26 13:14:43.075240456 +0000
+++ b/model/test_model.py	2026-12-26 13:14:43.083318118 +0000
@@ -225,6 +225,32 @@
         model.accept([31] * 32)
         with self.assertRaises(ValueError):
             model.write(TAP1, 3)
+        with self.assertRaises(ValueError):
+            model.write(MU, 3)
+
+    def test_state_write_between_words_replaces_a_m_minus_5(self):
+        words = split_words(Channel(cursor=14, post=[5]).samples(prbs_bits(7, 20 * 32)))
+        plain = LaneModel()
+        written = LaneModel()
+        for model in (plain, written):
+            model.write(MU, 0x0606)
+            model.write(ADAPT_CTRL, 0x0F)
+            for samples in words[:12]:
+                model.accept(samples)
+        # after word 11
+        written.write(TAP1, 30)
+        written.write(LEVEL, 40)
+        with self.assertRaises(ValueError):
+            written.write(TAP1, 3, with_word=True)
+        for model in (plain, written):
+            for samples in words[12:]:
+                model.accept(samples)
+        self.assertEqual(plain.states[:6], written.states[:6])
+        self.assertEqual((written.states[6].tap(1), written.states[6].data_level()), (30, 40))
+        self.assertEqual(written.correlations[:10], plain.correlations[:10])
+        self.assertNotEqual(written.correlations[10], plain.correlations[10])
+        self.assertEqual(written.decisions[:13], plain.decisions[:13])
+        self.assertNotEqual(written.decisions[13], plain.decisions[13])
 
 
 class GapTest(unittest.TestCase):
diff -ruN a/tests/cases/lane/gap_level.exp b/tests/cases/lane/gap_level.exp
--- a/tests/cases/lane/gap_level.exp	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/lane/gap_level.exp	2026-12-26 13:14:43.087167379 +0000
@@ -0,0 +1,175 @@
+# generated by model/gen_cases.py, do not edit
+s 0 80400000
+s 1 809FC000
+s 2 80C03F80
+s 3 81000000
+s 4 81400000
+s 5 819FC000
+s 6 81C03F80
+s 7 82000000
+s 8 82000002
+s 9 82000004
+s 10 821FC006
+s 11 82000008
+s 12 8200000A
+s 13 81C0000A
+s 14 81A00089
+s 15 81A00087
+s 16 81A00005
+s 17 81A00003
+s 18 81A04081
+s 19 81A04000
+s 20 81E00000
+s 21 81E00002
+s 22 81E00004
+s 23 81E00006
+s 24 85000008
+s 25 8500000A
+s 26 84E0000B
+s 27 84A0000A
+s 28 8460000A
+s 29 8420000A
+s 30 83E0000A
+s 31 83A0000A
+s 32 8360000A
+s 33 8320000A
+s 34 82E0000A
+s 35 82A0000A
+e 0 0
+e 1 0
+e 2 0
+e 3 0
+e 4 0
+e 5 0
+e 6 0
+e 7 0
+e 8 0
+e 9 0
+e 10 0
+e 11 0
+e 12 0
+e 13 0
+e 14 0
+e 15 0
+e 16 0
+e 17 0
+e 18 0
+e 19 0
+e 20 0
+e 21 0
+e 22 0
+e 23 0
+e 24 0
+e 25 0
+e 26 0
+e 27 0
+e 28 0
+e 29 0
+e 30 0
+e 31 0
+e 32 0
+e 33 0
+e 34 0
+e 35 0
+e 36 0
+k 0 0
+k 1 0
+k 2 1
+k 3 1
+k 4 1
+k 5 1
+k 6 1
+k 7 1
+k 8 1
+k 9 1
+k 10 1
+k 11 1
+k 12 1
+k 13 1
+k 14 1
+k 15 1
+k 16 1
+k 17 1
+k 18 1
+k 19 1
+k 20 1
+k 21 1
+k 22 1
+k 23 1
+k 24 1
+k 25 1
+k 26 1
+k 27 1
+k 28 1
+k 29 1
+k 30 1
+k 31 1
+k 32 1
+k 33 1
+k 34 1
+k 35 1
+k 36 1
+k 37 1
+k 38 1
+c 0 8
+c 1 8
+c 2 8
+c 3 8
+c 4 8
+c 5 8
+c 6 8
+c 7 8
+c 8 8
+c 9 8
+c 10 8
+c 11 8
+c 12 8
+c 13 8
+c 14 8
+c 15 8
+c 16 8
+c 17 8
+c 18 8
+c 19 8
+c 20 8
+c 21 8
+c 22 8
+c 23 8
+c 24 8
+c 25 8
+c 26 8
+c 27 8
+c 28 8
+c 29 8
+c 30 8
+c 31 8
+c 32 8
+c 33 8
+c 34 8
+c 35 8
+c 36 8
+r 00 0000000F
+r 01 00000606
+r 02 00000000
+r 04 0000000A
+r 05 00000000
+r 06 00000000
+r 07 00000013
+r 08 00000008
+r 09 00000003
+r 0A 00100000
+r 0C 00000021
+r 10 00000540
+r 11 00000000
+r 12 00000440
+r 13 00000000
+r 14 00000000
+r 15 00000000
+r 18 00000000
+r 19 00000000
+r 1A 00000000
+r 1B 00000000
+r 1C 00000000
+r 1D 00000000
+r 1E 00000000
+r 1F 00000000
diff -ruN a/tests/cases/lane/gap_level.in b/tests/cases/lane/gap_level.in
--- a/tests/cases/lane/gap_level.in	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/lane/gap_level.in	2026-12-26 13:14:43.087118507 +0000
@@ -0,0 +1,47 @@
+# generated by model/gen_cases.py, do not edit
+w 01 00000606
+w 00 0000000F
+# PRBS7 through a cursor of 14 and a post-cursor of 5 without noise
+d 1 DC9B774D34C9B6DDC9DC9B6DB774C9B6DB6DDC9B6DB6DB6D
+d 1 DD34C9B6DB772774D34D326DDC9DC9DD34C9B774C9DC9B6D
+d 1 DD326DB774C9DD34D32774C9DC9DD32774C9B7726DDC9B6D
+d 1 DD34D34D34C9DC9DC9DC9B774C9B774D32774D327726DDC9
+d 1 B7726DDD34D326DB7727726DB6DDD326DB6DB7726DB6DB6D
+d 1 B774D326DB6DDC9DD34D34C9B772772774D326DDD327726D
+d 1 2774C9B6DDD32774D34C9DD32772774C9DD326DDC9B7726D
+d 1 B774D34D34D327727727726DDD326DDD34C9DD34C9DC9B77
+d 1 B6DDC9B774D34C9B6DDC9DC9B6DB774C9B6DB6DDC9B6DB6D
+d 1 B6DDD34C9B6DB772774D34D326DDC9DC9DD34C9B774C9DC9
+d 1 DC9DD326DB774C9DD34D32774C9DC9DD32774C9B7726DDC9
+d 1 B6DDD34D34D34C9DC9DC9DC9B774C9B774D32774D327726D
+d 1 26DB7726DDD34D326DB7727726DB6DDD326DB6DB7726DB6D
+d 1 26DB774D326DB6DDC9DD34D34C9B772772774D326DDD3277
+d 1 B772774C9B6DDD32774D34C9DD32772774C9DD326DDC9B77
+d 1 B6DB774D34D34D327727727726DDD326DDD34C9DD34C9DC9
+d 1 DC9B6DDC9B774D34C9B6DDC9DC9B6DB774C9B6DB6DDC9B6D
+d 1 DC9B6DDD34C9B6DB772774D34D326DDC9DC9DD34C9B774C9
+d 1 26DDC9DD326DB774C9DD34D32774C9DC9DD32774C9B7726D
+d 1 B6DB6DDD34D34D34C9DC9DC9DC9B774C9B774D32774D3277
+d 1 27726DB7726DDD34D326DB7727726DB6DDD326DB6DB7726D
+d 1 B7726DB774D326DB6DDC9DD34D34C9B772772774D326DDD3
+d 1 DC9B772774C9B6DDD32774D34C9DD32772774C9DD326DDC9
+d 1 B6DB6DB774D34D34D327727727726DDD326DDD34C9DD34C9
+d 1 4C9DC9B6DDC9B774D34C9B6DDC9DC9B6DB774C9B6DB6DDC9
+d 1 26DDC9B6DDD34C9B6DB772774D34D326DDC9DC9DD34C9B77
+d 1 27726DDC9DD326DB774C9DD34D32774C9DC9DD32774C9B77
+d 1 26DB6DB6DDD34D34D34C9DC9DC9DC9B774C9B774D32774D3
+d 1 DD327726DB7726DDD34D326DB7727726DB6DDD326DB6DB77
+d 1 DC9B7726DB774D326DB6DDC9DD34D34C9B772772774D326D
+w 07 00000028
+d 1 4C9DC9B772774C9B6DDD32774D34C9DD32772774C9DD326D
+d 1 DC9B6DB6DB774D34D34D327727727726DDD326DDD34C9DD3
+d 1 B774C9DC9B6DDC9B774D34C9B6DDC9DC9B6DB774C9B6DB6D
+d 1 B7726DDC9B6DDD34C9B6DB772774D34D326DDC9DC9DD34C9
+d 1 4D327726DDC9DD326DB774C9DD34D32774C9DC9DD32774C9
+d 1 B7726DB6DB6DDD34D34D34C9DC9DC9DC9B774C9B774D3277
+d 1 26DDD327726DB7726DDD34D326DB7727726DB6DDD326DB6D
+d 1 26DDC9B7726DB774D326DB6DDC9DD34D34C9B772772774D3
+d 1 DD34C9DC9B772774C9B6DDD32774D34C9DD32772774C9DD3
+d 1 B6DDC9B6DB6DB774D34D34D327727727726DDD326DDD34C9
+d 1 4C9B774C9DC9B6DDC9B774D34C9B6DDC9DC9B6DB774C9B6D
+d 1 4C9B7726DDC9B6DDD34C9B6DB772774D34D326DDC9DC9DD3
diff -ruN a/tests/cases/lane/gap_tap.exp b/tests/cases/lane/gap_tap.exp
--- a/tests/cases/lane/gap_tap.exp	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/lane/gap_tap.exp	2026-12-26 13:14:43.087298665 +0000
@@ -0,0 +1,175 @@
+# generated by model/gen_cases.py, do not edit
+s 0 80400000
+s 1 809FC000
+s 2 80C03F80
+s 3 81000000
+s 4 81400000
+s 5 819FC000
+s 6 81C03F80
+s 7 82000000
+s 8 82000002
+s 9 82000004
+s 10 821FC006
+s 11 82000008
+s 12 8200000A
+s 13 81C0000A
+s 14 81A00089
+s 15 81A00087
+s 16 81A00005
+s 17 81A00003
+s 18 81A04081
+s 19 81A04000
+s 20 81E00000
+s 21 81E00002
+s 22 81E00004
+s 23 81E00006
+s 24 81E00013
+s 25 81E00015
+s 26 81C00016
+s 27 81A00015
+s 28 81A00013
+s 29 81A00011
+s 30 81A0000F
+s 31 81A03F8F
+s 32 81807F8F
+s 33 81807F90
+s 34 81807F90
+s 35 81607F0F
+e 0 0
+e 1 0
+e 2 0
+e 3 0
+e 4 0
+e 5 0
+e 6 0
+e 7 0
+e 8 0
+e 9 0
+e 10 0
+e 11 0
+e 12 0
+e 13 0
+e 14 0
+e 15 0
+e 16 0
+e 17 0
+e 18 0
+e 19 0
+e 20 0
+e 21 0
+e 22 0
+e 23 0
+e 24 0
+e 25 0
+e 26 0
+e 27 0
+e 28 0
+e 29 0
+e 30 0
+e 31 15
+e 32 20
+e 33 0
+e 34 0
+e 35 0
+e 36 0
+k 0 0
+k 1 0
+k 2 1
+k 3 1
+k 4 1
+k 5 1
+k 6 1
+k 7 1
+k 8 1
+k 9 1
+k 10 1
+k 11 1
+k 12 1
+k 13 1
+k 14 1
+k 15 1
+k 16 1
+k 17 1
+k 18 1
+k 19 1
+k 20 1
+k 21 1
+k 22 1
+k 23 1
+k 24 1
+k 25 1
+k 26 1
+k 27 1
+k 28 1
+k 29 1
+k 30 1
+k 31 1
+k 32 0
+k 33 0
+k 34 0
+k 35 0
+k 36 0
+k 37 0
+k 38 1
+c 0 8
+c 1 8
+c 2 8
+c 3 8
+c 4 8
+c 5 8
+c 6 8
+c 7 8
+c 8 8
+c 9 8
+c 10 8
+c 11 8
+c 12 8
+c 13 8
+c 14 8
+c 15 8
+c 16 8
+c 17 8
+c 18 8
+c 19 8
+c 20 8
+c 21 8
+c 22 8
+c 23 8
+c 24 8
+c 25 8
+c 26 8
+c 27 8
+c 28 8
+c 29 8
+c 30 8
+c 31 8
+c 32 8
+c 33 8
+c 34 8
+c 35 8
+c 36 8
+r 00 0000000F
+r 01 00000606
+r 02 00000000
+r 04 0000000D
+r 05 0000007E
+r 06 00000001
+r 07 0000000B
+r 08 00000008
+r 09 00000003
+r 0A 00100000
+r 0C 00000021
+r 10 00000540
+r 11 00000000
+r 12 000003C0
+r 13 00000000
+r 14 00000023
+r 15 00000000
+r 18 00000007
+r 19 00000008
+r 1A 00000008
+r 1B 00000000
+r 1C 00000006
+r 1D 00000005
+r 1E 00000000
+r 1F 00000001
diff -ruN a/tests/cases/lane/gap_tap.in b/tests/cases/lane/gap_tap.in
--- a/tests/cases/lane/gap_tap.in	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/lane/gap_tap.in	2026-12-26 13:14:43.087219336 +0000
@@ -0,0 +1,47 @@
+# generated by model/gen_cases.py, do not edit
+w 01 00000606
+w 00 0000000F
+# PRBS7 through a cursor of 14 and a post-cursor of 5 without noise
+d 1 DC9B774D34C9B6DDC9DC9B6DB774C9B6DB6DDC9B6DB6DB6D
+d 1 DD34C9B6DB772774D34D326DDC9DC9DD34C9B774C9DC9B6D
+d 1 DD326DB774C9DD34D32774C9DC9DD32774C9B7726DDC9B6D
+d 1 DD34D34D34C9DC9DC9DC9B774C9B774D32774D327726DDC9
+d 1 B7726DDD34D326DB7727726DB6DDD326DB6DB7726DB6DB6D
+d 1 B774D326DB6DDC9DD34D34C9B772772774D326DDD327726D
+d 1 2774C9B6DDD32774D34C9DD32772774C9DD326DDC9B7726D
+d 1 B774D34D34D327727727726DDD326DDD34C9DD34C9DC9B77
+d 1 B6DDC9B774D34C9B6DDC9DC9B6DB774C9B6DB6DDC9B6DB6D
+d 1 B6DDD34C9B6DB772774D34D326DDC9DC9DD34C9B774C9DC9
+d 1 DC9DD326DB774C9DD34D32774C9DC9DD32774C9B7726DDC9
+d 1 B6DDD34D34D34C9DC9DC9DC9B774C9B774D32774D327726D
+d 1 26DB7726DDD34D326DB7727726DB6DDD326DB6DB7726DB6D
+d 1 26DB774D326DB6DDC9DD34D34C9B772772774D326DDD3277
+d 1 B772774C9B6DDD32774D34C9DD32772774C9DD326DDC9B77
+d 1 B6DB774D34D34D327727727726DDD326DDD34C9DD34C9DC9
+d 1 DC9B6DDC9B774D34C9B6DDC9DC9B6DB774C9B6DB6DDC9B6D
+d 1 DC9B6DDD34C9B6DB772774D34D326DDC9DC9DD34C9B774C9
+d 1 26DDC9DD326DB774C9DD34D32774C9DC9DD32774C9B7726D
+d 1 B6DB6DDD34D34D34C9DC9DC9DC9B774C9B774D32774D3277
+d 1 27726DB7726DDD34D326DB7727726DB6DDD326DB6DB7726D
+d 1 B7726DB774D326DB6DDC9DD34D34C9B772772774D326DDD3
+d 1 DC9B772774C9B6DDD32774D34C9DD32772774C9DD326DDC9
+d 1 B6DB6DB774D34D34D327727727726DDD326DDD34C9DD34C9
+d 1 4C9DC9B6DDC9B774D34C9B6DDC9DC9B6DB774C9B6DB6DDC9
+d 1 26DDC9B6DDD34C9B6DB772774D34D326DDC9DC9DD34C9B77
+d 1 27726DDC9DD326DB774C9DD34D32774C9DC9DD32774C9B77
+d 1 26DB6DB6DDD34D34D34C9DC9DC9DC9B774C9B774D32774D3
+d 1 DD327726DB7726DDD34D326DB7727726DB6DDD326DB6DB77
+d 1 DC9B7726DB774D326DB6DDC9DD34D34C9B772772774D326D
+w 04 00000013
+d 1 4C9DC9B772774C9B6DDD32774D34C9DD32772774C9DD326D
+d 1 DC9B6DB6DB774D34D34D327727727726DDD326DDD34C9DD3
+d 1 B774C9DC9B6DDC9B774D34C9B6DDC9DC9B6DB774C9B6DB6D
+d 1 B7726DDC9B6DDD34C9B6DB772774D34D326DDC9DC9DD34C9
+d 1 4D327726DDC9DD326DB774C9DD34D32774C9DC9DD32774C9
+d 1 B7726DB6DB6DDD34D34D34C9DC9DC9DC9B774C9B774D3277
+d 1 26DDD327726DB7726DDD34D326DB7727726DB6DDD326DB6D
+d 1 26DDC9B7726DB774D326DB6DDC9DD34D34C9B772772774D3
+d 1 DD34C9DC9B772774C9B6DDD32774D34C9DD32772774C9DD3
+d 1 B6DDC9B6DB6DB774D34D34D327727727726DDD326DDD34C9
+d 1 4C9B774C9DC9B6DDC9B774D34C9B6DDC9DC9B6DB774C9B6D
+d 1 4C9B7726DDC9B6DDD34C9B6DB772774D34D326DDC9DC9DD3
