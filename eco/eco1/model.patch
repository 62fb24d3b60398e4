diff -ruN a/model/engine.py b/model/engine.py
--- a/model/engine.py
+++ b/model/engine.py
@@ -13,6 +13,7 @@
 ADDRESS_MASK = (1 << 47) - 1
 OFFSET_MASK = (1 << 33) - 1
 OFFSET_STORED_MASK = (1 << 34) - 1
+OFFSET_RETIRED = 1 << 33
 
 LOAD_REQUEST = 0
 STORE_REQUEST = 1
@@ -105,6 +106,7 @@
     refused: bool
     replicas: list
     response: Transfer = None
+    retired: tuple = ()
 
 
 @dataclass
@@ -166,6 +168,7 @@
     tag: int
     refused: bool
     count: int
+    awaited: int = 0
     counted: int = 0
     received: int = 0
     status: int = STATUS_OK
@@ -225,6 +228,9 @@
     def offset(self, group, slot):
         return self.offset_banks[slot % BANKS][2 * group + slot // BANKS] & OFFSET_MASK
 
+    def retired(self, group, slot):
+        return bool(self.offset_banks[slot % BANKS][2 * group + slot // BANKS] & OFFSET_RETIRED)
+
     # Status
 
     @property
@@ -262,6 +268,14 @@
             or (header.cls == STORE_REQUEST and not group.op & OP_STORE)
         )
 
+        # A member whose offset bit 33 is set is retired: no replica, and the
+        # request waits for one completion fewer. With every member retired the
+        # request completes as a refusal.
+        retired = ()
+        if not refused:
+            retired = tuple(slot for slot in range(count) if self.retired(header.group, slot))
+            refused = len(retired) == count
+
         state = _Entry(self.sequence, load, header.port, header.tag, refused, count)
         self.sequence += 1
         self.entries[entry] = state
@@ -269,14 +283,17 @@
             self.flags |= FLAG_REFUSED
             state.status = STATUS_REFUSED
             state.response = self._response(state, 0)
-            return RequestOutcome(entry, True, [], state.response)
+            return RequestOutcome(entry, True, [], state.response, retired)
 
         replicas = []
         for slot in range(count):
+            if slot in retired:
+                continue
+            state.awaited |= 1 << slot
             address = (header.addr + self.offset(header.group, slot) * 8) & ADDRESS_MASK
             replica = Header(header.cls, group.members[slot], entry << 3 | slot, 0, 0, self.slice_id, address)
             replicas.append(Transfer(replica, data & DATA_MASK))
-        return RequestOutcome(entry, False, replicas)
+        return RequestOutcome(entry, False, replicas, None, retired)
 
     # Member completions
 
@@ -299,6 +316,8 @@
             reason = "class"
         elif slot >= state.count:
             reason = "slot"
+        elif not state.awaited >> slot & 1:
+            reason = "retired"
         elif state.counted >> slot & 1:
             reason = "repeat"
         if reason is not None:
@@ -312,7 +331,7 @@
             state.status = STATUS_MEMBER_ERROR
             self.flags |= FLAG_MEMBER_ERROR
         first = state.received == 1
-        last = state.received == state.count
+        last = state.counted == state.awaited
         outcome = CompletionOutcome(True, None, entry, slot)
 
         # Reduction in acceptance order
diff -ruN a/tests/model/test_engine.py b/tests/model/test_engine.py
--- a/tests/model/test_engine.py
+++ b/tests/model/test_engine.py
@@ -15,6 +15,7 @@
 
 ONE = bf16.pack_lanes([0x3F80] * 16)
 SMALL = bf16.pack_lanes([0x3B80] * 16)
+RETIRED = 1 << 33
 
 
 def load(group, port=9, tag=0x5A, addr=0x1000, cls=0):
@@ -134,9 +135,9 @@
     assert replica.data == ONE
 
 
-def test_translation_wraps_and_ignores_bit_33():
+def test_translation_wraps():
     unit = Slice()
-    unit.program_group(1, [4, 5], op=1, offsets=[(1 << 33) | 3, (1 << 33) - 1])
+    unit.program_group(1, [4, 5], op=1, offsets=[3, (1 << 33) - 1])
     replicas = unit.request(store(1, addr=(1 << 47) - 8)).replicas
     assert replicas[0].header.addr == 16
     assert replicas[1].header.addr == ((1 << 47) - 8 + ((1 << 33) - 1) * 8) % (1 << 47)
@@ -215,10 +216,11 @@
 
 @pytest.mark.parametrize("case, reason", [
     ("slice", "slice"), ("free", "not live"), ("refused", "refused"), ("class", "class"),
-    ("slot", "slot"), ("repeat", "repeat"), ("done", "repeat"),
+    ("slot", "slot"), ("repeat", "repeat"), ("done", "repeat"), ("retired", "retired"),
 ])
 def test_stray_completions(unit, case, reason):
     unit.program_group(40, [1], op=0)
+    unit.table_write(4, 2 * 5, RETIRED)  # slot 3, beyond the count
     replicas = unit.request(load(5), entry=3).replicas
     unit.request(load(40), entry=4)
     header = answer(replicas[1])
@@ -232,6 +234,10 @@
         header = answer(replicas[1], cls=3)
     elif case == "slot":
         header = Header(2, header.port, 3 << 3 | 3, 0, 0, 2, 0)
+    elif case == "retired":
+        unit.program_group(5, [10, 11, 12, 13], op=3, offsets=[0, 1, 0x100, RETIRED])
+        unit.request(load(5), entry=5)
+        header = Header(2, header.port, 5 << 3 | 3, 0, 0, 2, 0)
     elif case == "repeat":
         assert unit.completion(header).counted
     elif case == "done":
@@ -250,6 +256,68 @@
     assert unit.completion(header).response is not None
 
 
+# Retired members
+
+def test_retired_members_get_no_replica(unit):
+    unit.program_group(7, list(range(30, 38)), op=3,
+                       offsets=[100 + slot | (RETIRED if slot in (0, 5, 7) else 0) for slot in range(8)])
+    outcome = unit.request(store(7), entry=6)
+    assert not outcome.refused and outcome.retired == (0, 5, 7)
+    assert [replica.header.tag & 7 for replica in outcome.replicas] == [1, 2, 3, 4, 6]
+    assert [replica.header.port for replica in outcome.replicas] == [31, 32, 33, 34, 36]
+    assert [replica.header.addr for replica in outcome.replicas] == [0x1000 + (100 + slot) * 8 for slot in (1, 2, 3, 4, 6)]
+    results = [unit.completion(answer(replica)) for replica in outcome.replicas]
+    assert [result.response is None for result in results] == [True] * 4 + [False]
+    assert results[-1].response.header.status == 0
+
+
+def test_one_retired_member_of_a_load(unit):
+    unit.table_write(2, 2 * 5, 0x55 | RETIRED)
+    outcome = unit.request(load(5), entry=1)
+    assert [replica.header.port for replica in outcome.replicas] == [10, 12]
+    beats = [unit.completion(answer(replica), data=data) for replica, data in zip(outcome.replicas, (ONE, SMALL))]
+    assert [(beat.combiner.first, beat.combiner.last) for beat in beats] == [(True, False), (False, True)]
+    assert beats[1].response.data == bf16.add_words(ONE, SMALL)
+
+
+def test_single_member_left_is_not_added(unit):
+    unit.table_write(1, 2 * 5, RETIRED)
+    unit.table_write(3, 2 * 5, 0x100 | RETIRED)
+    odd = bf16.pack_lanes([0x7FC1] * 16)
+    outcome = unit.request(load(5), entry=0)
+    result = unit.completion(answer(outcome.replicas[0]), data=odd)
+    assert result.combiner.first and result.combiner.last
+    assert result.response.data == odd and result.invalid == 0
+
+
+def test_every_member_retired(unit):
+    for slot in range(3):
+        unit.table_write(1 + slot, 2 * 5, RETIRED)
+    outcome = unit.request(load(5, port=8, tag=0x21), entry=3)
+    assert outcome.refused and outcome.replicas == [] and outcome.retired == (0, 1, 2)
+    assert outcome.response == Transfer(Header(2, 8, 0x21, 0, 2, 0, 0), 0)
+    assert unit.flags == 2
+    result = unit.completion(Header(2, 10, 3 << 3, 0, 0, 2, 0))
+    assert not result.counted and result.reason == "refused"
+
+
+def test_retired_bit_beyond_count_is_ignored(unit):
+    unit.table_write(4, 2 * 5, RETIRED)
+    unit.table_write(1, 2 * 5 + 1, RETIRED)
+    assert len(unit.request(store(5)).replicas) == 3
+
+
+def test_retired_bit_applies_to_later_requests(unit):
+    before = unit.request(store(6), entry=0)
+    unit.table_write(1, 2 * 6, 7 | RETIRED)
+    after = unit.request(store(6), entry=1)
+    unit.table_write(1, 2 * 6, 7)
+    again = unit.request(store(6), entry=2)
+    assert len(before.replicas) == 1 and after.refused and len(again.replicas) == 1
+    assert unit.completion(answer(before.replicas[0])).response is not None
+    assert unit.table_read(1, 2 * 6) == 7
+
+
 # Load reduction
 
 def test_single_member_load_returns_data_unchanged(unit):
@@ -317,7 +385,7 @@
     groups = {}
     for group in range(16):
         members = [rng.randrange(64) for _ in range(rng.randint(1, 8))]
-        offsets = [rng.getrandbits(34) for _ in members]
+        offsets = [rng.getrandbits(33) | (RETIRED if rng.random() < 0.2 else 0) for _ in members]
         op = rng.randint(0, 3)
         unit.program_group(group, members, op, offsets)
         groups[group] = (members, offsets, op)
@@ -334,11 +402,13 @@
             outcome = unit.request(header, data)
             members, offsets, op = groups[group]
             allowed = op >> (1 - header.cls) & 1
-            assert outcome.refused == (not allowed)
-            if not allowed:
+            live = [slot for slot in range(len(members)) if not offsets[slot] & RETIRED]
+            assert outcome.refused == (not allowed or not live)
+            if outcome.refused:
                 continue
-            assert len(outcome.replicas) == len(members)
-            for slot, replica in enumerate(outcome.replicas):
+            assert len(outcome.replicas) == len(live)
+            for slot, replica in zip(live, outcome.replicas):
+                assert replica.header.tag & 7 == slot
                 offset = offsets[slot] & ((1 << 33) - 1)
                 assert replica.header.addr == (header.addr + offset * 8) % (1 << 47)
                 assert replica.header.port == members[slot]
@@ -356,7 +426,7 @@
             record[2] |= status
             if result.response is not None:
                 header, words, error = record
-                assert len(words) == len(groups[header.group][0])
+                assert len(words) == sum(not offset & RETIRED for offset in groups[header.group][1])
                 total = 0
                 if header.cls == 0:
                     for index in range(16):
--- a/doc/model.rst
+++ b/doc/model.rst
@@ -12,8 +12,9 @@
 The model has no clock. Ready, admission, the five-cycle and four-cycle
 bounds, the table bus timing, the APB block, the combiner's credits and its
 status word are left to the testbenches. The first late change (retired
-members) is not modelled. The second late change is covered only as far as
-each result reports which lanes overflowed.
+members) is modelled as the specification's chapter on retired members gives
+it. The second late change is covered only as far as each result reports
+which lanes overflowed.
 
 BF16 addition
 -------------
@@ -116,6 +117,10 @@
   ``op`` bits, member ports and offsets come from the table words. After a
   core reset the copies read 0 while ``table_read`` still returns the old
   words.
+* A member below the count whose offset bit 33 is set gets no replica and is
+  not awaited, and a completion for its slot is dropped with the reason
+  ``retired``. A request whose members are all retired is returned like a
+  refused one, with ``retired`` in the outcome naming the slots.
 * Bit 7 of the index is ignored for the group table.
 * ``cmb_status`` is specified only for a last beat. The model gives the
   merged status so far on every beat.
