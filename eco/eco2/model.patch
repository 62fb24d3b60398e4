diff -ruN a/model/engine.py b/model/engine.py
--- a/model/engine.py
+++ b/model/engine.py
@@ -34,6 +34,10 @@
 FLAG_REFUSED = 2
 FLAG_MEMBER_ERROR = 4
 
+# The slice's own flags in the combiner status word
+COMBINER_INVALID = 1
+COMBINER_OVERFLOW = 2
+
 
 @dataclass(frozen=True)
 class Header:
@@ -117,6 +121,7 @@
     response: Transfer = None
     overflow: int = 0
     invalid: int = 0
+    add_overflow: int = 0
 
 
 @dataclass
@@ -193,6 +198,7 @@
         self.count_copy = [0] * GROUPS
         self.entries = [None] * ENTRIES
         self.flags = 0
+        self.combiner_flags = 0
         self.sequence = 0
 
     # Table access
@@ -234,6 +240,10 @@
     def status_word(self):
         return self.flags | self.live << 16
 
+    def combiner_clear(self):
+        """A CMB_CLEAR with this slice's bit set."""
+        self.combiner_flags = 0
+
     def free_entries(self):
         return [index for index, entry in enumerate(self.entries) if entry is None]
 
@@ -324,6 +334,9 @@
                 state.partial, overflow, invalid = bf16.add_words_flags(state.partial, data)
                 state.overflow |= overflow
                 state.invalid |= invalid
+                outcome.add_overflow = overflow
+                if overflow:
+                    self.combiner_flags |= COMBINER_OVERFLOW
             outcome.combiner = CombinerBeat(entry, first, last, state.status, data)
 
         if last:
@@ -331,6 +344,8 @@
             outcome.response = state.response
             outcome.overflow = state.overflow
             outcome.invalid = state.invalid
+            if state.invalid:
+                self.combiner_flags |= COMBINER_INVALID
         return outcome
 
     def _response(self, state, data):
@@ -360,3 +375,17 @@
                 self.release(entry)
                 return entry
         return None
+
+
+def combiner_status_word(slices):
+    """The combiner status word of the engine's slices: bit k invalid and bit 4 + k overflow of slice k.
+
+    The overrun flags, bits 11:8, stay 0, because the model follows its credits.
+    """
+    word = 0
+    for unit in slices:
+        if unit.combiner_flags & COMBINER_INVALID:
+            word |= 1 << unit.slice_id
+        if unit.combiner_flags & COMBINER_OVERFLOW:
+            word |= 1 << (4 + unit.slice_id)
+    return word
diff -ruN a/tests/model/test_engine.py b/tests/model/test_engine.py
--- a/tests/model/test_engine.py
+++ b/tests/model/test_engine.py
@@ -7,8 +7,8 @@
 import reference
 from model import bf16
 from model.engine import (
-    ENTRIES, Header, Slice, SliceFull, Transfer, field_lsb, group_word, table_answer_beats,
-    table_command_beats,
+    COMBINER_INVALID, COMBINER_OVERFLOW, ENTRIES, Header, Slice, SliceFull, Transfer, combiner_status_word,
+    field_lsb, group_word, table_answer_beats, table_command_beats,
 )
 
 PACKAGE = pathlib.Path(__file__).resolve().parents[2] / "rtl" / "common" / "mce_pkg.sv"
@@ -294,6 +294,89 @@
     assert bf16.lane(result.response.data, 15) == 0x7FC0
 
 
+# Combiner status flags
+
+def lanes(values, fill=0x3F80):
+    """A word of ordinary lanes with chosen values from lane 0 up."""
+    return bf16.pack_lanes(list(values) + [fill] * (16 - len(values)))
+
+
+def reduce_load(unit, group, entry, words):
+    """One load whose members answer in list order; returns every completion's outcome."""
+    replicas = unit.request(load(group, tag=entry), entry=entry).replicas
+    assert len(replicas) == len(words)
+    return [unit.completion(answer(replica), data=word) for replica, word in zip(replicas, words)]
+
+
+def test_overflow_flag_set_by_a_partial(unit):
+    replicas = unit.request(load(5), entry=0).replicas
+    words = [lanes([0, 0, 0, 0x7F7F]), lanes([0, 0, 0, 0x7F7F]), lanes([0, 0, 0, 0xFF80])]
+    unit.completion(answer(replicas[0]), data=words[0])
+    second = unit.completion(answer(replicas[1]), data=words[1])
+    assert second.add_overflow == 1 << 3
+    assert second.response is None
+    assert unit.combiner_flags == COMBINER_OVERFLOW
+    last = unit.completion(answer(replicas[2]), data=words[2])
+    assert last.add_overflow == 0
+    assert bf16.lane(last.response.data, 3) == 0x7FC0
+    assert unit.combiner_flags == COMBINER_OVERFLOW | COMBINER_INVALID
+
+
+@pytest.mark.parametrize("words", [
+    [lanes([0x7F80]), lanes([0x7F7F]), lanes([0x3F80])],
+    [lanes([0x7F7F]), lanes([0xFF80]), lanes([0xFF7F])],
+    [lanes([0x7F80]), lanes([0x7F80]), lanes([0x7F80])],
+    [lanes([0x7F7F]), lanes([0x7A80]), lanes([0x0001])],
+], ids=["infinity plus largest", "negative infinity kept", "infinities of one sign", "below the boundary"])
+def test_no_overflow_without_a_finite_sum_beyond_the_largest(unit, words):
+    outcomes = reduce_load(unit, 5, 1, words)
+    assert all(outcome.add_overflow == 0 for outcome in outcomes)
+    assert unit.combiner_flags == 0
+
+
+def test_nan_results_set_invalid_only(unit):
+    outcomes = reduce_load(unit, 5, 2, [lanes([0x7F80, 0x7FA0]), lanes([0xFF80, 0x7F7F]), lanes([0x3F80, 0x7F7F])])
+    assert outcomes[2].invalid == 0b11
+    assert unit.combiner_flags == COMBINER_INVALID
+
+
+def test_single_member_load_sets_no_flag(unit):
+    reduce_load(unit, 6, 3, [lanes([0x7F80, 0xFF80, 0x7FC1, 0x7F7F])])
+    assert unit.combiner_flags == 0
+
+
+@pytest.mark.parametrize("second, overflows", [(0x7B00, True), (0x7B01, True), (0x7AFF, False)])
+def test_overflow_at_the_rounding_boundary(unit, second, overflows):
+    outcomes = reduce_load(unit, 5, 4, [lanes([0x7F7F]), lanes([second]), lanes([0x0000])])
+    assert (outcomes[1].add_overflow == 1) == overflows
+    assert (unit.combiner_flags == COMBINER_OVERFLOW) == overflows
+
+
+def test_combiner_flags_sticky_clear_and_reset(unit):
+    reduce_load(unit, 5, 0, [lanes([0xFF7F]), lanes([0xFF00]), lanes([0x3F80])])
+    for entry in range(1, 5):
+        reduce_load(unit, 5, entry, [ONE, SMALL, SMALL])
+    assert unit.combiner_flags == COMBINER_OVERFLOW
+    unit.combiner_clear()
+    assert unit.combiner_flags == 0
+    reduce_load(unit, 5, 8, [lanes([0x7F00]), lanes([0x7F00]), ONE])
+    assert unit.combiner_flags == COMBINER_OVERFLOW
+    unit.reset()
+    assert unit.combiner_flags == 0
+
+
+def test_combiner_status_word():
+    slices = [Slice(slice_id) for slice_id in range(4)]
+    for unit in slices:
+        unit.program_group(1, [4, 5], op=3)
+    reduce_load(slices[1], 1, 0, [lanes([0x7F7F]), lanes([0x7F7F])])
+    reduce_load(slices[2], 1, 0, [lanes([0x7FC1]), ONE])
+    reduce_load(slices[3], 1, 0, [lanes([0x7F7F, 0x7F80]), lanes([0x7F7F, 0xFF80])])
+    assert combiner_status_word(slices) == 0b1010_1100
+    slices[3].combiner_clear()
+    assert combiner_status_word(slices) == 0b0010_0100
+
+
 # Reset
 
 def test_core_reset(unit):
@@ -325,6 +408,7 @@
     outstanding = []
     expected = {}
     responses = 0
+    overflowed = False
     for step in range(3000):
         if unit.free_entries() and rng.random() < 0.3:
             group = rng.randrange(16)
@@ -343,7 +427,7 @@
                 assert replica.header.addr == (header.addr + offset * 8) % (1 << 47)
                 assert replica.header.port == members[slot]
                 outstanding.append(replica)
-            expected[outcome.entry] = [header, [], 0]
+            expected[outcome.entry] = [header, [], 0, None]
         elif outstanding and rng.random() < 0.6:
             replica = outstanding.pop(rng.randrange(len(outstanding)))
             status = 1 if rng.random() < 0.05 else 0
@@ -354,8 +438,19 @@
             record = expected[result.entry]
             record[1].append(data)
             record[2] |= status
+            if record[0].cls == 0:
+                partial = record[3]
+                if partial is None:
+                    record[3] = [bf16.lane(data, index) for index in range(16)]
+                else:
+                    for index in range(16):
+                        value = reference.add(partial[index], bf16.lane(data, index))
+                        finite = all(operand & 0x7F80 != 0x7F80 for operand in (partial[index], bf16.lane(data, index)))
+                        overflowed |= finite and value & 0x7FFF == 0x7F80
+                        partial[index] = value
+            assert bool(unit.combiner_flags & COMBINER_OVERFLOW) == overflowed
             if result.response is not None:
-                header, words, error = record
+                header, words, error, _ = record
                 assert len(words) == len(groups[header.group][0])
                 total = 0
                 if header.cls == 0:
@@ -372,4 +467,5 @@
             assert unit.release_matching(pending[entry]) is not None
             responses += 1
     assert responses > 300
+    assert overflowed
     assert unit.flags & 1 == 0
