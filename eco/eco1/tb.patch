diff -ruN a/tb/mce_top_tb.sv b/tb/mce_top_tb.sv
--- a/tb/mce_top_tb.sv
+++ b/tb/mce_top_tb.sv
@@ -316,6 +316,15 @@
   int pend_index = 0;
   logic [63:0] pend_data = '0;
 
+  // Retired members, by request: bit 33 of each offset word that the request
+  // may have read (bit 2 * slot + choice, alongside offset[slot][choice]), the
+  // slot after the last replica sent, the slots sent, and whether every
+  // member may be retired (bit 0) or must be (bit 1)
+  logic [15:0] retired_choice[int];
+  int next_slot[int];
+  logic [7:0] sent_slots[int];
+  logic [1:0] void_of[int];
+
   // Slice status flags: event times and the last clear window
   real flag_events[SLICES][3][$];
   real flag_clear_start[SLICES][3];
@@ -473,6 +482,9 @@
     if (test_name == "table_rewrite") begin
       time_limit = 400000.0;
     end
+    if (test_name == "retired") begin
+      time_limit = 150000.0;
+    end
     if ($value$plusargs("time_limit_ns=%f", limit)) begin
       time_limit = limit;
     end
@@ -614,6 +626,7 @@
     int bank;
     int index;
     logic duplicate;
+    logic [15:0] retired;
     k = r.slice;
     group = int'(r.group);
     choices = 0;
@@ -668,12 +681,14 @@
       end
     end
 
+    retired = '0;
     for (int slot = 0; slot < largest; slot++) begin
       bank = slot % 4;
       index = (group << 1) | (slot / 4);
       r.offset_choices[slot] = 0;
       for (int i = 0; i < offset_known[k][bank][index]; i++) begin
         r.offset[slot][r.offset_choices[slot]] = offset_value[k][bank][index][i][32:0];
+        retired[2*slot+r.offset_choices[slot]] = offset_value[k][bank][index][i][33];
         r.offset_choices[slot]++;
       end
       if (pend_active && pend_write && pend_slice == k && pend_target == 1 + bank && pend_index == index) begin
@@ -681,6 +696,7 @@
           fail("bench: more than two offset words possible");
         end else begin
           r.offset[slot][r.offset_choices[slot]] = pend_data[32:0];
+          retired[2*slot+r.offset_choices[slot]] = pend_data[33];
           r.offset_choices[slot]++;
         end
       end
@@ -688,6 +704,93 @@
         fail($sformatf("bench: offset of slot %0d of group %0d of slice %0d was never written", slot, group, k));
       end
     end
+    retired_choice[r.id] = retired;
+    next_slot[r.id] = 0;
+    sent_slots[r.id] = '0;
+    void_of[r.id] = {every_member_retired(r, 1'b1), every_member_retired(r, 1'b0)};
+  endfunction
+
+  // A slot is retired in some (or in every) offset word the request may have read
+  function automatic logic may_be_retired(Request r, int slot);
+    for (int i = 0; i < r.offset_choices[slot]; i++) begin
+      if (retired_choice[r.id][2*slot+i]) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  function automatic logic may_be_sent(Request r, int slot);
+    for (int i = 0; i < r.offset_choices[slot]; i++) begin
+      if (!retired_choice[r.id][2*slot+i]) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  // Every member of some group word (or of each one) may be retired (or must be)
+  function automatic logic every_member_retired(Request r, logic certain);
+    logic all_words;
+    logic any_word;
+    logic this_word;
+    all_words = 1'b1;
+    any_word = 1'b0;
+    for (int i = 0; i < r.group_choices; i++) begin
+      this_word = 1'b1;
+      for (int slot = 0; slot < word_count(r.group_word[i]); slot++) begin
+        this_word &= certain ? !may_be_sent(r, slot) : may_be_retired(r, slot);
+      end
+      all_words &= this_word;
+      any_word |= this_word;
+    end
+    return certain ? all_words : any_word;
+  endfunction
+
+  // Keeps the offset words of a slot whose bit 33 has the value shown
+  function automatic logic keep_retired(Request r, int slot, logic value);
+    int kept;
+    logic [15:0] bits;
+    kept = 0;
+    bits = retired_choice[r.id];
+    for (int i = 0; i < r.offset_choices[slot]; i++) begin
+      if (bits[2*slot+i] == value) begin
+        r.offset[slot][kept] = r.offset[slot][i];
+        bits[2*slot+kept] = value;
+        kept++;
+      end
+    end
+    if (kept == 0) begin
+      return 1'b0;
+    end
+    r.offset_choices[slot] = kept;
+    retired_choice[r.id] = bits;
+    return 1'b1;
+  endfunction
+
+  // Replicas the request sends in all, once the words left decide it, else -1
+  function automatic int replicas_expected(Request r);
+    int count;
+    int total;
+    if (r.group_choices == 0) begin
+      return -1;
+    end
+    count = word_count(r.group_word[0]);
+    for (int i = 1; i < r.group_choices; i++) begin
+      if (word_count(r.group_word[i]) != count) begin
+        return -1;
+      end
+    end
+    total = r.replicas;
+    for (int slot = next_slot[r.id]; slot < count; slot++) begin
+      if (may_be_sent(r, slot) && may_be_retired(r, slot)) begin
+        return -1;
+      end
+      if (may_be_sent(r, slot)) begin
+        total++;
+      end
+    end
+    return total;
   endfunction
 
   function automatic int smallest_choice_count(Request r);
@@ -701,12 +804,18 @@
     return smallest;
   endfunction
 
-  // Keeps the group words whose count equals what the request showed
-  function automatic logic settle_count(Request r, int count);
+  // The request sent its last replica: keeps the group words whose members
+  // after the last slot sent may all be retired
+  function automatic logic settle_count(Request r);
     int kept;
+    logic fits;
     kept = 0;
     for (int i = 0; i < r.group_choices; i++) begin
-      if (word_count(r.group_word[i]) == count) begin
+      fits = word_count(r.group_word[i]) >= next_slot[r.id];
+      for (int slot = next_slot[r.id]; slot < word_count(r.group_word[i]); slot++) begin
+        fits &= may_be_retired(r, slot);
+      end
+      if (fits) begin
         r.group_word[kept] = r.group_word[i];
         kept++;
       end
@@ -715,7 +824,7 @@
     if (kept == 0) begin
       return 1'b0;
     end
-    r.final_count = count;
+    r.final_count = r.replicas;
     return 1'b1;
   endfunction
 
@@ -1117,6 +1226,11 @@
       refusals_total++;
       flag_event(k, FLAG_REFUSED);
       refusals_open[k].push_back(r);
+    end else if (void_of[r.id][1]) begin
+      // Every member retired: completed as a refusal, without a replica
+      refusals_total++;
+      flag_event(k, FLAG_REFUSED);
+      refusals_open[k].push_back(r);
     end else begin
       rep_queue[k].push_back(r);
     end
@@ -1182,8 +1296,9 @@
     if (r.final_count >= 0) begin
       return;
     end
-    if (!settle_count(r, r.replicas)) begin
-      fail($sformatf("slice %0d stopped %s after %0d replicas, which matches neither group word", k, r.text(), r.replicas));
+    if (!settle_count(r)) begin
+      fail($sformatf("slice %0d stopped %s after %0d replicas, with members left that are not retired", k, r.text(),
+                     r.replicas));
     end
     check_finished(r);
     release_group(r);
@@ -1209,10 +1324,17 @@
     last_progress = cycle;
     replicas_total++;
 
-    if (slot == 0) begin
+    // A replica belongs to the current request while it has its entry and
+    // data; else it is the first of the next request. Requests that may have
+    // every member retired are passed over when the data is not theirs.
+    r = rep_current[k];
+    if (r == null || entry != r.entry || data != r.data) begin
       if (rep_current[k] != null) begin
         close_emission(k);
       end
+      while (rep_queue[k].size() > 0 && rep_queue[k][0].data != data && void_of[rep_queue[k][0].id][0]) begin
+        refusals_open[k].push_back(rep_queue[k].pop_front());
+      end
       if (rep_queue[k].size() == 0) begin
         fail($sformatf("slice %0d sent a replica that no accepted request owes: %s", k, header_text(h)));
         return;
@@ -1238,17 +1360,28 @@
         first_path_max[k] = (latency > first_path_max[k]) ? latency : first_path_max[k];
         first_path_min[k] = (latency < first_path_min[k]) ? latency : first_path_min[k];
       end
-    end else begin
-      r = rep_current[k];
-      if (r == null) begin
-        fail($sformatf("slice %0d sent replica slot %0d outside any request: %s", k, slot, header_text(h)));
-        return;
+      if (void_of[r.id][0] && latency - longint'(r.stalls) > 5) begin
+        fail($sformatf("slice %0d: first replica %0d cycles after accepting %s, not counting %0d cycles with rep ready low",
+                       k, latency, r.text(), r.stalls));
       end
-      if (entry != r.entry || slot != r.replicas) begin
-        fail($sformatf("slice %0d sent %s as replica %0d of %s", k, header_text(h), r.replicas, r.text()));
-        return;
+    end
+
+    // Slots in order; those skipped must be retired, and the one sent not
+    if (slot < next_slot[r.id]) begin
+      fail($sformatf("slice %0d sent %s as replica %0d of %s, after slot %0d", k, header_text(h), r.replicas, r.text(),
+                     next_slot[r.id] - 1));
+      return;
+    end
+    for (int skipped = next_slot[r.id]; skipped < slot; skipped++) begin
+      if (!keep_retired(r, skipped, 1'b1)) begin
+        fail($sformatf("slice %0d sent no replica to slot %0d of %s, which is not retired", k, skipped, r.text()));
       end
     end
+    if (r.offset_choices[slot] > 0 && !keep_retired(r, slot, 1'b0)) begin
+      fail($sformatf("slice %0d sent %s to retired slot %0d of %s", k, header_text(h), slot, r.text()));
+    end
+    next_slot[r.id] = slot + 1;
+    sent_slots[r.id][slot] = 1'b1;
     if (r.done) begin
       fail($sformatf("slice %0d sent a replica for %s after its requester completion", k, r.text()));
     end
@@ -1284,19 +1417,8 @@
 
     r.replicas++;
     make_answer(r, h);
-    if (r.group_choices > 0 && smallest_choice_count(r) == word_count(r.group_word[0])) begin
-      // every word left has the same count
-      kept = 1;
-      for (int i = 1; i < r.group_choices; i++) begin
-        if (word_count(r.group_word[i]) != word_count(r.group_word[0])) begin
-          kept = 0;
-        end
-      end
-      if (kept == 1) begin
-        r.final_count = word_count(r.group_word[0]);
-      end
-    end
-    if (r.final_count >= 0 && r.replicas == r.final_count) begin
+    if (r.replicas == replicas_expected(r)) begin
+      r.final_count = r.replicas;
       rep_current[k] = null;
       check_finished(r);
       release_group(r);
@@ -1401,10 +1523,18 @@
         if (!have_base) begin
           return null;
         end
-        if (base_request.final_count < 1 || base_request.final_count > 7) begin
+        if (base_request.final_count < 0) begin
+          return null;
+        end
+        for (int slot = 0; slot < 8; slot++) begin
+          if (!sent_slots[base_request.id][slot]) begin
+            slots.push_back(slot);
+          end
+        end
+        if (slots.size() == 0) begin
           return null;
         end
-        h[60:58] = 3'(random_range(base_request.final_count, 7));
+        h[60:58] = 3'(slots[random_below(slots.size())]);
       end
       default: begin
         if (!unknown_stray_ok[j]) begin
@@ -1560,18 +1690,36 @@
     if (r.refused) begin
       status = 2'd2;
       expected_data = '0;
-    end else begin
-      if (!r.started) begin
+    end else if (!r.started) begin
+      // Every member retired: a refusal. One that was not certain at
+      // acceptance leaves the replica queue now, and its flag counts from then.
+      if (!void_of[r.id][0]) begin
         fail($sformatf("slice %0d completed %s before any replica", k, r.text()));
         return;
       end
+      if (!settle_count(r)) begin
+        fail($sformatf("slice %0d completed %s without a replica, with members that are not retired", k, r.text()));
+      end
+      foreach (rep_queue[k][i]) begin
+        if (rep_queue[k][i] == r) begin
+          rep_queue[k].delete(i);
+          break;
+        end
+      end
+      if (!void_of[r.id][1]) begin
+        refusals_total++;
+        flag_events[k][FLAG_REFUSED].push_back(r.accept_time);
+      end
+      status = 2'd2;
+      expected_data = '0;
+    end else begin
       if (r.final_count < 0) begin
         if (rep_current[k] == r) begin
           rep_current[k] = null;
         end
-        if (!settle_count(r, r.replicas)) begin
-          fail($sformatf("slice %0d completed %s after %0d replicas, which matches neither group word", k, r.text(),
-                         r.replicas));
+        if (!settle_count(r)) begin
+          fail($sformatf("slice %0d completed %s after %0d replicas, with members left that are not retired", k,
+                         r.text(), r.replicas));
         end
       end
       if (r.counted != r.final_count) begin
@@ -1612,7 +1760,7 @@
     end
 
     // Combiner invalid flag for this result
-    if (r.cls == 2'd0 && !r.refused) begin
+    if (r.cls == 2'd0 && r.started) begin
       if (r.sum_has_add_nan) begin
         cmb_event_done(k, r);
       end else if (r.final_count == 1 && has_any_nan_lane(r.sum)) begin
@@ -1626,7 +1774,7 @@
     // picks a result when the previous one leaves its port. Slices 1 and 3
     // send into a skid stage of two places, which takes the previous one only
     // after the transfer two before it, so their margin counts from there.
-    if (r.cls == 2'd0 && !r.refused && last_rsp_load[k]) begin
+    if (r.cls == 2'd0 && r.started && last_rsp_load[k]) begin
       foreach (refusals_open[k][i]) begin
         if (refusals_open[k][i].accept_cycle + 6 <= ((k == 1 || k == 3) ? earlier_rsp_cycle[k][1] + 1 : last_rsp_cycle[k])) begin
           fail($sformatf("slice %0d sent two load results in a row while %s waited", k, refusals_open[k][i].text()));
@@ -1634,11 +1782,11 @@
         end
       end
     end
-    last_rsp_load[k] = (r.cls == 2'd0 && !r.refused);
+    last_rsp_load[k] = (r.cls == 2'd0 && r.started);
     earlier_rsp_cycle[k][1] = earlier_rsp_cycle[k][0];
     earlier_rsp_cycle[k][0] = last_rsp_cycle[k];
     last_rsp_cycle[k] = cycle;
-    if (r.refused) begin
+    if (!r.started) begin
       foreach (refusals_open[k][i]) begin
         if (refusals_open[k][i] == r) begin
           refusals_open[k].delete(i);
@@ -1685,17 +1833,19 @@
       if (!rep_ready[k]) begin
         r.stalls++;
       end
-      if (cycle - r.accept_cycle - longint'(r.stalls) >= 5) begin
+      if (cycle - r.accept_cycle - longint'(r.stalls) >= 5 && !void_of[r.id][0]) begin
         fail($sformatf("slice %0d: no first replica 5 cycles after accepting %s, not counting %0d cycles with rep ready low",
                        k, r.text(), r.stalls));
         r.stalls = r.stalls + 1000;
       end
     end
+    // A pause with rep ready ends the current request's replicas
     r = rep_current[k];
-    if (r != null) begin
-      if (smallest_choice_count(r) > r.replicas && last_rep_low[k] < cycle - 1 && !rep_valid[k]) begin
+    if (r != null && last_rep_low[k] < cycle - 1 && !rep_valid[k]) begin
+      if (!may_end(r)) begin
         fail($sformatf("slice %0d paused the replicas of %s with rep ready", k, r.text()));
       end
+      close_emission(k);
     end
     for (int i = 0; i < store_waiting[k].size(); i++) begin
       r = store_waiting[k][i];
@@ -1708,6 +1858,21 @@
     end
   endtask
 
+  // Every member after the last slot sent may be retired in some group word
+  function automatic logic may_end(Request r);
+    logic fits;
+    for (int i = 0; i < r.group_choices; i++) begin
+      fits = 1'b1;
+      for (int slot = next_slot[r.id]; slot < word_count(r.group_word[i]); slot++) begin
+        fits &= may_be_retired(r, slot);
+      end
+      if (fits) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
   // A completion offered on cpl must be taken in the end; 1000 cycles is far
   // beyond any stall that the runs apply
   task automatic check_taken(int k);
@@ -2157,11 +2322,18 @@
     return 48'(random64());
   endfunction
 
-  // Offsets first, then the group word, so a group is only enabled complete
-  task automatic program_group(int k, int group, int count, logic [1:0] op, logic [47:0] members);
+  // Offsets first, then the group word, so a group is only enabled complete.
+  // Bit 33 of an offset retires its member: set for the members in retired.
+  // The draw that used to set it at random is kept, so that the other runs
+  // repeat the traffic of the revision without retired members.
+  task automatic program_group(int k, int group, int count, logic [1:0] op, logic [47:0] members,
+                               logic [7:0] retired = 8'd0);
     logic [63:0] offset;
     for (int slot = 0; slot < count && slot < 8; slot++) begin
-      offset = {30'(random64()), random_below(8) == 0 ? 1'b1 : 1'b0, 33'(random64())};
+      offset[63:34] = 30'(random64());
+      void'(random_below(8));
+      offset[33] = retired[slot];
+      offset[32:0] = 33'(random64());
       if (chance(20)) begin
         offset[32:20] = '1;
       end
@@ -2170,6 +2342,14 @@
     table_write(k, TARGET_GROUP, group, group_word(count, op, members));
   endtask
 
+  // Bit 33 of one slot's offset word set or cleared, the offset kept
+  task automatic set_retired(int k, int group, int slot, logic value);
+    logic [63:0] offset;
+    offset = {30'(random64()), offset_value[k][slot%4][(group<<1)|(slot/4)][0]};
+    offset[33] = value;
+    table_write(k, 1 + slot % 4, (group << 1) | (slot / 4), offset);
+  endtask
+
   task automatic read_status(int k);
     table_read(k, TARGET_STATUS, random_below(256));
   endtask
@@ -2417,7 +2597,7 @@
     if (r.probe != 0) begin
       probe_kind.push_back(r.probe);
       probe_slice.push_back(r.slice);
-      probe_latency.push_back(r.refused ? (r.response_cycle - r.accept_cycle) : (r.response_cycle - r.last_completion_cycle));
+      probe_latency.push_back(!r.started ? (r.response_cycle - r.accept_cycle) : (r.response_cycle - r.last_completion_cycle));
     end
   endfunction
 
@@ -3888,6 +4068,238 @@
     read_cmb_status();
   endtask
 
+  // Retired members on every slice: eight members with one retired and with
+  // the first row retired, five with some, three and one with every member
+  // retired, and three with a retired bit beyond the count only
+  function automatic logic [7:0] some_retired(int count);
+    logic [7:0] mask;
+    logic [7:0] members;
+    members = 8'((1 << count) - 1);
+    mask = 8'(random64()) & members;
+    while (mask == 0 || mask == members) begin
+      mask = 8'(random64()) & members;
+    end
+    return mask;
+  endfunction
+
+  task automatic run_retired();
+    int one;
+    int row;
+    int some;
+    int every;
+    int single;
+    int plain;
+    int disabled;
+    int spare;
+    int groups[6];
+    int count;
+    int k;
+    longint refusal_max;
+    longint refusal_min;
+    longint void_max;
+    longint void_min;
+    logic [63:0] old_offset;
+    logic [63:0] new_offset;
+    logic [31:0] status;
+    one = new_group();
+    row = new_group();
+    some = new_group();
+    every = new_group();
+    single = new_group();
+    plain = new_group();
+    disabled = new_group();
+    spare = new_group();
+    groups = '{one, row, some, every, single, plain};
+    for (k = 0; k < SLICES; k++) begin
+      program_group(k, one, 8, 2'b11, random_members(), 8'(1 << random_below(8)));
+      program_group(k, row, 8, 2'b11, random_members(), 8'h0F | (8'(random64()) & 8'h70));
+      program_group(k, some, 5, 2'b11, random_members(), some_retired(5));
+      program_group(k, every, 3, 2'b11, random_members(), 8'h07);
+      program_group(k, single, 1, 2'b11, random_members(), 8'h01);
+      program_group(k, plain, 3, 2'b11, random_members());
+      program_group(k, spare, 2, 2'b11, random_members());
+      set_retired(k, every, 3, 1'b0);
+      set_retired(k, plain, 3, 1'b1);
+      table_write(k, TARGET_GROUP, disabled, group_word(0, 2'b11, random_members()));
+      set_links(k, 100, 100, 0, 2, 2);
+    end
+
+    // One at a time on an idle engine: a load and a store to each group, and
+    // a refusal for comparison. Every member retired must complete exactly
+    // as a refusal does.
+    count = 0;
+    for (k = 0; k < SLICES; k++) begin
+      for (int g = 0; g < 6; g++) begin
+        for (int cls = 0; cls < 2; cls++) begin
+          queue_request(k, 2'(cls), groups[g], (g == 3 || g == 4) ? 1 : 3);
+          count++;
+          wait_probe(count);
+        end
+      end
+      queue_request(k, 2'(random_below(2)), disabled, 2);
+      count++;
+      wait_probe(count);
+    end
+    if (probe_kind.size() != count) begin
+      fail($sformatf("bench: %0d of %0d timed requests completed", probe_kind.size(), count));
+    end
+    refusal_max = 0;
+    refusal_min = NEVER;
+    void_max = 0;
+    void_min = NEVER;
+    foreach (probe_kind[i]) begin
+      if (probe_kind[i] == 1) begin
+        void_max = (probe_latency[i] > void_max) ? probe_latency[i] : void_max;
+        void_min = (probe_latency[i] < void_min) ? probe_latency[i] : void_min;
+      end
+      if (probe_kind[i] == 2) begin
+        refusal_max = (probe_latency[i] > refusal_max) ? probe_latency[i] : refusal_max;
+        refusal_min = (probe_latency[i] < refusal_min) ? probe_latency[i] : refusal_min;
+      end
+    end
+    note($sformatf("idle engine: every member retired %0d to %0d cycles from acceptance to requester completion, refusal %0d to %0d",
+                   void_min, void_max, refusal_min, refusal_max));
+    $display("FIGURE retired_completion_cycles %0d", void_max);
+    if (void_min != refusal_min || void_max != refusal_max) begin
+      fail("a request with every member retired does not complete as a refusal does");
+    end
+    probe_kind.delete();
+    probe_latency.delete();
+    probe_slice.delete();
+
+    // Mixed traffic with member errors and strays, then every request's
+    // answers back to back with the shortest delay, so that entries open
+    // with a lowered count in the cycles in which others count
+    data_mix = 1;
+    for (k = 0; k < SLICES; k++) begin
+      traffic_groups[k] = '{one, row, some, every, single, plain, spare};
+      set_links(k, 90, 90, 10, 1, 20);
+      error_pct[k] = 5;
+      stray_per_mille[k] = 40;
+    end
+    traffic(4'hF, 50);
+    wait_cycles(3000);
+    for (k = 0; k < SLICES; k++) begin
+      stray_per_mille[k] = 0;
+      grouped[k] = 1'b1;
+      set_links(k, 100, 100, 0, 1, 1);
+    end
+    wait_cycles(1500);
+    for (k = 0; k < SLICES; k++) begin
+      grouped[k] = 1'b0;
+    end
+    drain(4000);
+
+    // Retired bits written while requests to the group wait behind egress
+    // stalls: single slots at random, then every member, then none
+    for (k = 0; k < SLICES; k++) begin
+      traffic_groups[k] = '{some, some, single, plain};
+      set_links(k, 100, 80, 10, 1, 20);
+    end
+    traffic(4'hF, 50);
+    rewriting = 1'b1;
+    fork
+      begin
+        int stalled;
+        while (rewriting) begin
+          stalled = random_below(SLICES);
+          rep_stall[stalled] = 1'b1;
+          wait_cycles(random_range(20, 150));
+          rep_stall[stalled] = 1'b0;
+          wait_cycles(random_range(10, 40));
+        end
+      end
+    join_none
+    for (int write = 0; write < 40; write++) begin
+      set_retired(random_below(SLICES), some, random_below(5), 1'(random64()));
+    end
+    for (k = 0; k < SLICES; k++) begin
+      for (int slot = 0; slot < 5; slot++) begin
+        set_retired(k, some, slot, 1'b1);
+      end
+    end
+    wait_cycles(200);
+    for (k = 0; k < SLICES; k++) begin
+      for (int slot = 0; slot < 5; slot++) begin
+        set_retired(k, some, slot, 1'b0);
+      end
+    end
+    rewriting = 1'b0;
+    wait_cycles(400);
+    drain(6000);
+    for (k = 0; k < SLICES; k++) begin
+      read_status(k);
+      table_read(k, 1, some << 1);
+    end
+
+    // Core reset alone in mid-traffic. The count copies clear, the retired
+    // bits stay in the offset words and apply again once the groups are
+    // written back.
+    for (k = 0; k < SLICES; k++) begin
+      traffic_groups[k] = '{one, row, some, every, single, plain};
+      set_links(k, 90, 90, 10, 1, 30);
+    end
+    traffic(4'hF, 50);
+    wait_cycles(400);
+    idle_requester(1);
+    idle_member(1);
+    assert_core_reset();
+    wait_cycles(70);
+    expect_core_reset_status(1'b0);
+    wait_cycles(20);
+    first_cycle_after_core_reset(1, row);
+    wait_cycles(200);
+    pause_requests();
+    wait_members_empty(3000);
+    for (k = 0; k < SLICES; k++) begin
+      read_status(k);
+      clear_status(k);
+      for (int g = 0; g < 6; g++) begin
+        table_write(k, TARGET_GROUP, groups[g], group_value[k][groups[g]][0]);
+      end
+    end
+    traffic(4'hF, 50);
+    wait_cycles(600);
+
+    // APB reset alone in mid-traffic, then one during a write of a retired
+    // bit, which leaves the old or the new offset word
+    idle_requester(0);
+    idle_member(0);
+    pulse_apb_reset(random_range(3, 6));
+    offer_now(0, 2'(random_below(2)), row);
+    completion_now(0);
+    job_now = 1'b1;
+    apb_expect(REG_ID, ID_VALUE);
+    req_enable[0] = 1'b1;
+    member_hold[0] = 1'b0;
+    expect_apb_defaults();
+    wait_cycles(300);
+    k = random_below(SLICES);
+    old_offset = {30'd0, offset_value[k][0][spare<<1][0]};
+    new_offset = old_offset ^ (64'd1 << 33);
+    write_table_address(k, 1, spare << 1);
+    write_table_data(new_offset);
+    apb_write(REG_TBL_CMD, 32'd1, 1'b0);
+    repeat (random_range(0, 2)) @(posedge pclk);
+    pulse_apb_reset(random_range(3, 5));
+    job_now = 1'b1;
+    wait_table($realtime, 0.0, status);
+    if (status[1] || status[2]) begin
+      fail($sformatf("TBL_STATUS 0x%08h after an APB reset", status));
+    end
+    offset_value[k][0][spare<<1][0] = old_offset[33:0];
+    offset_value[k][0][spare<<1][1] = new_offset[33:0];
+    offset_known[k][0][spare<<1] = 2;
+    table_read(k, 1, spare << 1);
+    traffic_groups[k] = '{one, row, some, every, single, plain, spare};
+    wait_cycles(400);
+    drain(6000);
+    for (k = 0; k < SLICES; k++) begin
+      read_status(k);
+    end
+    read_cmb_status();
+  endtask
+
   initial begin : main
     wait (settings_ready);
     note($sformatf("test %s seed %0d, clk %0.3f ns, pclk %0.1f ns", test_name, seed, clk_period, pclk_period));
@@ -3902,6 +4314,7 @@
       "store_priority": run_store_priority();
       "core_reset": run_core_reset();
       "apb_reset": run_apb_reset();
+      "retired": run_retired();
       "rsp_stage": run_rsp_stage();
       "stage_reset": run_stage_reset();
       default: fail($sformatf("unknown test %s", test_name));
@@ -3912,7 +4325,7 @@
   task automatic finish_run();
     note($sformatf("%0d replicas, %0d member completions, %0d requester completions, %0d refusals", replicas_total,
                    completions_total, responses_total, refusals_total));
-    note($sformatf("strays by link %0d %0d %0d %0d; by kind: wrong slice %0d, wrong class %0d, counted slot %0d, slot beyond count %0d, free entry %0d, sent before a core reset %0d",
+    note($sformatf("strays by link %0d %0d %0d %0d; by kind: wrong slice %0d, wrong class %0d, counted slot %0d, slot beyond count or retired %0d, free entry %0d, sent before a core reset %0d",
                    stray_count[0], stray_count[1], stray_count[2], stray_count[3], stray_kind_count[0],
                    stray_kind_count[1], stray_kind_count[2], stray_kind_count[3], stray_kind_count[4],
                    stray_kind_count[5]));
--- a/designs/mce_top.json
+++ b/designs/mce_top.json
@@ -85,7 +85,8 @@
       "+test=store_priority +seed=7",
       "+test=core_reset +seed=8",
       "+test=apb_reset +seed=9",
-      "+test=backpressure +seed=10"
+      "+test=backpressure +seed=10",
+      "+test=retired +seed=11"
     ]
   },
   "spec": "doc/interface.rst",
--- a/designs/mce_slice.json
+++ b/designs/mce_slice.json
@@ -74,7 +74,8 @@
       "+test=store_priority +seed=7",
       "+test=core_reset +seed=8",
       "+test=apb_reset +seed=9",
-      "+test=backpressure +seed=10"
+      "+test=backpressure +seed=10",
+      "+test=retired +seed=11"
     ]
   },
   "spec": "doc/interface.rst",
