diff -ruN a/rtl/slice/mce_slice.sv b/rtl/slice/mce_slice.sv
--- a/rtl/slice/mce_slice.sv
+++ b/rtl/slice/mce_slice.sv
@@ -83,6 +83,7 @@
   logic [7:0] open_tag;
   logic [3:0] open_count;
   logic open_refused;
+  logic [7:0] open_retired;
   logic [2:0] status_flags;
   logic [5:0] live_count;
   logic [2:0] status_clear;
@@ -116,6 +117,7 @@
       .open_tag    (open_tag),
       .open_count  (open_count),
       .open_refused(open_refused),
+      .open_retired(open_retired),
       .status_flags(status_flags),
       .live_count  (live_count),
       .status_clear(status_clear)
@@ -162,6 +164,7 @@
       .open_tag    (open_tag),
       .open_count  (open_count),
       .open_refused(open_refused),
+      .open_retired(open_retired),
       .status_flags(status_flags),
       .live_count  (live_count),
       .status_clear(status_clear)
diff -ruN a/rtl/slice/mce_slice_count.sv b/rtl/slice/mce_slice_count.sv
--- a/rtl/slice/mce_slice_count.sv
+++ b/rtl/slice/mce_slice_count.sv
@@ -5,9 +5,10 @@
 // sticky error bit. The completion in the ingress register is checked against
 // every entry in parallel, and each entry updates its own flops from its own
 // state, so two completions for one entry can arrive on consecutive cycles.
-// The completion that clears the last awaited slot is the last one. The
-// classified completion leaves one edge later in registers, and its
-// classification also goes straight to the combiner link.
+// Retired members are left out of the mask at open, which is all it takes to
+// lower the count. The completion that clears the last awaited slot is the
+// last one. The classified completion leaves one edge later in registers, and
+// its classification also goes straight to the combiner link.
 module mce_slice_count
   import mce_pkg::*;
 (
@@ -31,6 +32,8 @@
     input  logic [7:0] open_tag,
     input  logic [3:0] open_count,
     input  logic       open_refused,
+    input  logic [MAX_MEMBERS-1:0] open_retired,
+    output logic       open_empty,
     input  logic       free_valid,
     input  logic [4:0] free_entry,
 
@@ -85,15 +88,17 @@
   assign header_ok = cpl_valid & cpl_cls[1] & (cpl_slice == slice_id);
   assign cpl_error = |cpl_status;
 
-  // Slots awaited at open
+  // Slots awaited at open: members below the count that are not retired
   logic [MAX_MEMBERS-1:0] open_mask;
 
   always_comb begin
     for (int slot = 0; slot < MAX_MEMBERS; slot++) begin
-      open_mask[slot] = open_count > 4'(slot);
+      open_mask[slot] = (open_count > 4'(slot)) & ~open_retired[slot];
     end
   end
 
+  assign open_empty = open_mask == '0;
+
   for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
     logic opening;
     logic closing;
diff -ruN a/rtl/slice/mce_slice_emitter.sv b/rtl/slice/mce_slice_emitter.sv
--- a/rtl/slice/mce_slice_emitter.sv
+++ b/rtl/slice/mce_slice_emitter.sv
@@ -5,8 +5,8 @@
 // and its second offset row one edge after that, so both rows stay with the
 // request however long egress is held. Requests that are not refused join the
 // emission queue in acceptance order, and the emitter builds one replica a
-// cycle from the head slot, slot 0 to count - 1, whenever the egress skid has
-// room.
+// cycle from the head slot, for each member below the count whose offset bit
+// 33 (retired) is clear, whenever the egress skid has room.
 module mce_slice_emitter
   import mce_pkg::*;
 (
@@ -44,6 +44,10 @@
     input  logic         refuse_free,
     input  logic [1:0]   refuse_slot,
 
+    // Retired members of the request opened at edge 3
+    input  logic [1:0]   open_slot,
+    output logic [MAX_MEMBERS-1:0] open_retired,
+
     // Egress
     input  logic         egress_full,
     output logic         push,
@@ -62,6 +66,7 @@
   logic [3:0] slot_count[SLOTS];
   logic [3:0][33:0] slot_row0[SLOTS];
   logic [3:0][33:0] slot_row1[SLOTS];
+  logic [MAX_MEMBERS-1:0] slot_retired[SLOTS];
 
   // The lowest free slot loads the ingress fields at every edge at which
   // req_ready is high, whether a request comes or not, so its gates' enable
@@ -141,8 +146,17 @@
     assign slot_count[s] = count;
     assign slot_row0[s] = first_row;
     assign slot_row1[s] = second_row;
+
+    for (genvar b = 0; b < 4; b++) begin : g_retired
+      assign slot_retired[s][b] = first_row[b][33];
+      assign slot_retired[s][b+4] = second_row[b][33];
+    end
   end
 
+  // The slot keeps its rows until its request's last replica has left, which
+  // is never before edge 3, and the next request writes them at its edge 2
+  assign open_retired = slot_retired[open_slot];
+
   // Emission queue
   logic [1:0] queue[SLOTS];
   logic [1:0] queue_write;
@@ -151,14 +165,93 @@
   logic [1:0] head;
   logic head_valid;
   logic [2:0] member;
-  logic last;
   logic pop;
 
   assign head = queue[queue_read];
   assign head_valid = queue_count != 3'd0;
-  assign push = head_valid & ~egress_full;
-  assign last = {1'b0, member} == slot_count[head] - 4'd1;
-  assign pop = push & last;
+
+  // Members left to send. member is the next member of the head request to
+  // send, and member_valid says that it has one. Both are found at the edge
+  // at which a request becomes head and after each replica, so that the
+  // replica build takes member straight from its register as before. A row
+  // that is written into the slot at that edge comes from the SRAM outputs.
+  // A request that joins the queue at that edge has no second row yet, so
+  // with no member left in its first row the emitter waits one cycle for it.
+  // A request with no member left leaves the queue without a replica.
+  logic member_valid;
+  logic [MAX_MEMBERS-1:0] slot_live[SLOTS];
+  logic [3:0] first_live;
+  logic [3:0] second_live;
+
+  always_comb begin
+    for (int s = 0; s < SLOTS; s++) begin
+      for (int slot = 0; slot < MAX_MEMBERS; slot++) begin
+        slot_live[s][slot] = (slot_count[s] > 4'(slot)) & ~slot_retired[s][slot];
+      end
+    end
+    for (int b = 0; b < 4; b++) begin
+      first_live[b] = (row0_count > 4'(b)) & ~row0_offset[b][33];
+      second_live[b] = (slot_count[row1_slot] > 4'(b + 4)) & ~row1_offset[b][33];
+    end
+  end
+
+  // Head request: one more member after this one, or none at all
+  logic second_due;
+  logic more;
+  logic empty;
+
+  assign second_due = row1_load & (row1_slot == head);
+  assign more = second_due | ((slot_live[head] & ~((MAX_MEMBERS'(2) << member) - 1'b1)) != '0);
+  assign empty = head_valid & ~member_valid & ~second_due;
+  assign push = head_valid & member_valid & ~egress_full;
+  assign pop = push & ~more | empty;
+
+  // Head after this edge, and the member to search from
+  logic [1:0] next_head;
+  logic next_joins;
+  logic next_exists;
+  logic next_second;
+  logic [2:0] next_from;
+  logic [MAX_MEMBERS-1:0] next_live;
+  logic [MAX_MEMBERS-1:0] next_left;
+  logic [2:0] next_member;
+
+  always_comb begin
+    next_joins = 1'b0;
+    next_exists = 1'b1;
+    next_head = head;
+    next_from = push ? member + 3'd1 : member;
+    if (pop || !head_valid) begin
+      next_from = 3'd0;
+      if (queue_count > 3'd1) begin
+        next_head = queue[queue_read+2'd1];
+      end else begin
+        next_head = queue_slot;
+        next_joins = 1'b1;
+        next_exists = queue_push;
+      end
+    end
+  end
+
+  assign next_second = row1_load & (row1_slot == next_head);
+
+  always_comb begin
+    next_live = slot_live[next_head];
+    if (next_joins) begin
+      next_live = {4'd0, first_live};
+    end else if (next_second) begin
+      next_live[7:4] = second_live;
+    end
+    for (int slot = 0; slot < MAX_MEMBERS; slot++) begin
+      next_left[slot] = next_live[slot] & (3'(slot) >= next_from);
+    end
+    next_member = 3'd4;
+    for (int slot = MAX_MEMBERS - 1; slot >= 0; slot--) begin
+      if (next_left[slot]) begin
+        next_member = 3'(slot);
+      end
+    end
+  end
 
   always_ff @(posedge clk) begin
     if (queue_push) begin
@@ -172,6 +265,7 @@
       queue_read <= 2'd0;
       queue_count <= 3'd0;
       member <= 3'd0;
+      member_valid <= 1'b0;
     end else begin
       if (queue_push) begin
         queue_write <= queue_write + 2'd1;
@@ -180,9 +274,8 @@
         queue_read <= queue_read + 2'd1;
       end
       queue_count <= queue_count + {2'd0, queue_push} - {2'd0, pop};
-      if (push) begin
-        member <= last ? 3'd0 : member + 3'd1;
-      end
+      member <= next_member;
+      member_valid <= next_exists & (next_left != '0);
     end
   end
 
diff -ruN a/rtl/slice/mce_slice_request.sv b/rtl/slice/mce_slice_request.sv
--- a/rtl/slice/mce_slice_request.sv
+++ b/rtl/slice/mce_slice_request.sv
@@ -46,6 +46,7 @@
     output logic [7:0]   open_tag,
     output logic [3:0]   open_count,
     output logic         open_refused,
+    output logic [MAX_MEMBERS-1:0] open_retired,
 
     // Slice status
     input  logic [2:0]   status_flags,
@@ -250,8 +251,12 @@
     end
   end
 
-  // Edge 3: entry opened
+  // Edge 3: entry opened. Its retired members are read from the request's
+  // slot in the cycle after this edge.
+  logic [1:0] open_slot;
+
   always_ff @(posedge clk) begin
+    open_slot <= s2_slot;
     open_entry <= s2_entry;
     open_cls <= s2_cls;
     open_port <= s2_port;
@@ -300,6 +305,8 @@
       .queue_slot  (s1_slot),
       .refuse_free (s1_valid & s1_refused),
       .refuse_slot (s1_slot),
+      .open_slot   (open_slot),
+      .open_retired(open_retired),
       .egress_full (egress_full),
       .push        (push),
       .push_hdr    (push_hdr),
diff -ruN a/rtl/slice/mce_slice_track.sv b/rtl/slice/mce_slice_track.sv
--- a/rtl/slice/mce_slice_track.sv
+++ b/rtl/slice/mce_slice_track.sv
@@ -63,6 +63,7 @@
     input  logic [7:0]   open_tag,
     input  logic [3:0]   open_count,
     input  logic         open_refused,
+    input  logic [MAX_MEMBERS-1:0] open_retired,
 
     // Slice status
     output logic [2:0]   status_flags,
@@ -124,6 +125,7 @@
   logic lookup_store;
   logic [5:0] lookup_port;
   logic [7:0] lookup_tag;
+  logic open_empty;
   logic classify_load;
   logic [4:0] classify_entry;
   logic classify_first;
@@ -147,6 +149,8 @@
       .open_tag          (open_tag),
       .open_count        (open_count),
       .open_refused      (open_refused),
+      .open_retired      (open_retired),
+      .open_empty        (open_empty),
       .free_valid        (free_valid),
       .free_entry        (free_entry),
       .counted_load      (counted_load),
@@ -168,6 +172,11 @@
       .lookup_tag        (lookup_tag)
   );
 
+  // A request whose members are all retired is completed as a refusal
+  logic open_declined;
+
+  assign open_declined = open_refused | open_empty;
+
   // Combiner link. load_need counts the completion in the ingress register,
   // one that may be accepted at this edge and one more, as for every resource
   // that cpl_ready holds.
@@ -407,7 +416,7 @@
       .store_entry      (counted_entry),
       .store_error      (counted_error),
       .store_places     (store_places),
-      .refusal_valid    (open_valid & open_refused),
+      .refusal_valid    (open_valid & open_declined),
       .refusal_entry    (open_entry),
       .refusal_pop      (refusal_pop),
       .result_valid     (result_valid),
@@ -439,7 +448,7 @@
       .rst_n       (rst_n),
       .alloc_take  (alloc_take),
       .open_valid  (open_valid),
-      .open_refused(open_refused),
+      .open_refused(open_declined),
       .refusal_pop (refusal_pop),
       .free_valid  (free_valid),
       .free_entry  (free_entry),
@@ -491,7 +500,7 @@
   // Sticky status flags, set before clear
   logic [2:0] flag_set;
 
-  assign flag_set = {member_error, open_valid & open_refused, stray};
+  assign flag_set = {member_error, open_valid & open_declined, stray};
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
