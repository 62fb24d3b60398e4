diff -ruN a/tb/mce_bench_pkg.sv b/tb/mce_bench_pkg.sv
--- a/tb/mce_bench_pkg.sv
+++ b/tb/mce_bench_pkg.sv
@@ -197,6 +197,22 @@
     return sum;
   endfunction
 
+  // An add of two finite operands whose sum rounds beyond the largest finite
+  // value, which sets the combiner's overflow flag
+  function automatic logic bf16_overflows(logic [15:0] a, logic [15:0] b);
+    logic [15:0] sum;
+    sum = bf16_add(a, b);
+    return (a[14:7] != 8'hFF) && (b[14:7] != 8'hFF) && (sum[14:0] == 15'h7F80);
+  endfunction
+
+  function automatic logic [15:0] bf16_overflow_lanes(logic [255:0] a, logic [255:0] b);
+    logic [15:0] lanes;
+    for (int lane = 0; lane < 16; lane++) begin
+      lanes[lane] = bf16_overflows(a[16*lane+:16], b[16*lane+:16]);
+    end
+    return lanes;
+  endfunction
+
   // One multicast request as the scoreboard follows it
   class Request;
     int id;
@@ -230,6 +246,7 @@
     logic member_error;
     logic [255:0] sum;
     logic sum_has_add_nan;
+    logic sum_has_overflow;
     longint last_completion_cycle;
     longint rsp_low_before;
     real last_completion_time;
@@ -250,6 +267,7 @@
       member_error = 1'b0;
       sum = '0;
       sum_has_add_nan = 1'b0;
+      sum_has_overflow = 1'b0;
       finished = 1'b0;
       displaced = 1'b0;
       done = 1'b0;
diff -ruN a/tb/mce_top_tb.sv b/tb/mce_top_tb.sv
--- a/tb/mce_top_tb.sv
+++ b/tb/mce_top_tb.sv
@@ -321,12 +321,17 @@
   real flag_clear_start[SLICES][3];
   real flag_clear_end[SLICES][3];
 
-  // Combiner invalid flags: each event may set the flag between low and high
+  // Combiner invalid and overflow flags: each event may set its flag between
+  // low and high. After an APB reset CMB_STATUS may read 0 until sample_after.
+  localparam int CMB_INVALID = 0;
+  localparam int CMB_OVERFLOW = 1;
   real cmb_event_low[SLICES][$];
   real cmb_event_high[SLICES][$];
   logic cmb_event_definite[SLICES][$];
   int cmb_event_request[SLICES][$];
+  int cmb_event_flag[SLICES][$];
   real cmb_clear_time[SLICES];
+  real cmb_sample_after = 0.0;
 
   // APB register shadows
   logic [31:0] shadow_wdata_lo = '0;
@@ -782,11 +787,12 @@
     return 10.0 * pclk_period + 8.0 * clk_period;
   endfunction
 
-  function automatic void cmb_event(int k, Request r, logic definite, real low);
+  function automatic void cmb_event(int k, Request r, logic definite, real low, int flag = CMB_INVALID);
     cmb_event_low[k].push_back(low);
     cmb_event_high[k].push_back(1.0e12);
     cmb_event_definite[k].push_back(definite);
     cmb_event_request[k].push_back(r.id);
+    cmb_event_flag[k].push_back(flag);
   endfunction
 
   function automatic void cmb_event_done(int k, Request r);
@@ -800,29 +806,46 @@
   function automatic void check_cmb_status(logic [31:0] word, real read_time);
     logic must_be_set;
     logic may_be_set;
-    if (word[31:12] != 0 || word[7:4] != 0) begin
+    string name;
+    string cause;
+    string missing;
+    if (word[31:12] != 0) begin
       fail($sformatf("CMB_STATUS 0x%08h has reserved bits set", word));
     end
     if (word[11:8] != 0) begin
       fail($sformatf("CMB_STATUS 0x%08h shows an overrun, although no slice exceeded its credits", word));
     end
-    for (int k = 0; k < SLICES; k++) begin
-      must_be_set = 1'b0;
-      may_be_set = 1'b0;
-      for (int i = 0; i < cmb_event_low[k].size(); i++) begin
-        if (cmb_event_definite[k][i] && cmb_event_high[k][i] <= read_time - cmb_margin() &&
-            cmb_event_low[k][i] > cmb_clear_time[k] + cmb_margin()) begin
-          must_be_set = 1'b1;
-        end
-        if (cmb_event_high[k][i] >= cmb_clear_time[k] && cmb_event_low[k][i] <= read_time) begin
-          may_be_set = 1'b1;
-        end
-      end
-      if (must_be_set && !word[k]) begin
-        fail($sformatf("CMB_STATUS invalid flag of slice %0d reads 0 after a result lane became the canonical NaN", k));
+    for (int flag = CMB_INVALID; flag <= CMB_OVERFLOW; flag++) begin
+      if (flag == CMB_INVALID) begin
+        name = "invalid";
+        cause = "a result lane became the canonical NaN";
+        missing = "NaN result";
+      end else begin
+        name = "overflow";
+        cause = "a sum overflowed";
+        missing = "overflow";
       end
-      if (!may_be_set && word[k]) begin
-        fail($sformatf("CMB_STATUS invalid flag of slice %0d reads 1 with no NaN result since its clear", k));
+      for (int k = 0; k < SLICES; k++) begin
+        must_be_set = 1'b0;
+        may_be_set = 1'b0;
+        for (int i = 0; i < cmb_event_low[k].size(); i++) begin
+          if (cmb_event_flag[k][i] != flag) begin
+            continue;
+          end
+          if (cmb_event_definite[k][i] && cmb_event_high[k][i] <= read_time - cmb_margin() &&
+              cmb_event_low[k][i] > cmb_clear_time[k] + cmb_margin() && read_time >= cmb_sample_after) begin
+            must_be_set = 1'b1;
+          end
+          if (cmb_event_high[k][i] >= cmb_clear_time[k] && cmb_event_low[k][i] <= read_time) begin
+            may_be_set = 1'b1;
+          end
+        end
+        if (must_be_set && !word[4*flag+k]) begin
+          fail($sformatf("CMB_STATUS %s flag of slice %0d reads 0 after %s", name, k, cause));
+        end
+        if (!may_be_set && word[4*flag+k]) begin
+          fail($sformatf("CMB_STATUS %s flag of slice %0d reads 1 with no %s since its clear", name, k, missing));
+        end
       end
     end
   endfunction
@@ -834,6 +857,7 @@
       void'(cmb_event_high[k].pop_front());
       void'(cmb_event_definite[k].pop_front());
       void'(cmb_event_request[k].pop_front());
+      void'(cmb_event_flag[k].pop_front());
     end
   endfunction
 
@@ -894,6 +918,7 @@
       cmb_event_high[k].delete();
       cmb_event_definite[k].delete();
       cmb_event_request[k].delete();
+      cmb_event_flag[k].delete();
     end
   endfunction
 
@@ -1566,6 +1591,10 @@
           r.sum_has_add_nan = 1'b1;
           cmb_event(j, r, 1'b1, $realtime);
         end
+        if (bf16_overflow_lanes(r.sum, a.data) != 0 && !r.sum_has_overflow) begin
+          r.sum_has_overflow = 1'b1;
+          cmb_event(j, r, 1'b1, $realtime, CMB_OVERFLOW);
+        end
         r.sum = summed;
       end
     end
@@ -1657,9 +1686,9 @@
                      expected_data, r.text()));
     end
 
-    // Combiner invalid flag for this result
+    // Combiner flags for this result
     if (r.cls == 2'd0 && !r.refused) begin
-      if (r.sum_has_add_nan) begin
+      if (r.sum_has_add_nan || r.sum_has_overflow) begin
         cmb_event_done(k, r);
       end else if (r.final_count == 1 && has_any_nan_lane(r.sum)) begin
         cmb_event(k, r, 1'b0, r.last_completion_time);
@@ -2631,8 +2660,7 @@
     table_write(k, TARGET_STATUS, random_below(256), {61'(random64()), 3'b111});
   endtask
 
-  task automatic do_read_cmb();
-    logic [31:0] word;
+  task automatic do_read_cmb(output logic [31:0] word);
     do_apb_read(REG_CMB_STATUS, 1'b0, word);
     note($sformatf("CMB_STATUS 0x%08h", word));
     check_cmb_status(word, apb_last_time);
@@ -2682,7 +2710,10 @@
           do_wait_table(job_start, job_extra, word);
           job_result = word;
         end
-        JOB_CMB_READ: do_read_cmb();
+        JOB_CMB_READ: begin
+          do_read_cmb(word);
+          job_result = word;
+        end
         JOB_CMB_CLEAR: do_clear_cmb(job_data[3:0]);
         default: fail("bench: unknown APB job");
       endcase
@@ -2759,6 +2790,11 @@
     run_job(JOB_CMB_READ);
   endtask
 
+  task automatic read_cmb_word(output logic [31:0] word);
+    run_job(JOB_CMB_READ);
+    word = job_result;
+  endtask
+
   task automatic clear_cmb_status(logic [3:0] mask);
     job_data = {28'd0, mask};
     run_job(JOB_CMB_CLEAR);
@@ -3892,6 +3928,7 @@
     shadow_wdata_lo = '0;
     shadow_wdata_hi = '0;
     abandoned_expected = 1'b0;
+    cmb_sample_after = $realtime + cmb_margin();
   endtask
 
   task automatic expect_apb_defaults();
@@ -4372,6 +4409,232 @@
     read_cmb_status();
   endtask
 
+  // Overflow flags of CMB_STATUS, the last part of the errors run
+  function automatic logic [255:0] with_lane(logic [255:0] word, int lane, logic [15:0] value);
+    word[16*lane+:16] = value;
+    return word;
+  endfunction
+
+  // One load on each slice in the mask whose sum overflows in one lane alone,
+  // positive or negative
+  task automatic overflow_loads(int group, logic [3:0] slices, int round);
+    int lane;
+    logic [15:0] extreme;
+    for (int k = 0; k < SLICES; k++) begin
+      if (slices[k]) begin
+        lane = (round + 4 * k) % 16;
+        extreme = ((round + k) % 2 == 0) ? 16'h7F7F : 16'hFF7F;
+        forced_data[k].push_back(with_lane(random_bf16_word(), lane, extreme));
+        forced_data[k].push_back(with_lane(random_bf16_word(), lane, extreme ^ 16'h007F));
+        queue_request(k, 2'd0, group, 0);
+      end
+    end
+  endtask
+
+  // A load of two or three members with chosen values in some lanes
+  task automatic special_load(int k, int group, int members, int lane[4], logic [15:0] values[4][3]);
+    logic [255:0] word;
+    for (int member = 0; member < members; member++) begin
+      word = random_bf16_word();
+      for (int i = 0; i < 4; i++) begin
+        if (lane[i] >= 0) begin
+          word = with_lane(word, lane[i], values[i][member]);
+        end
+      end
+      forced_data[k].push_back(word);
+    end
+    queue_request(k, 2'd0, group, 0);
+  endtask
+
+  task automatic expect_cmb(logic [7:0] expected, string what);
+    logic [31:0] word;
+    #(cmb_margin());
+    read_cmb_word(word);
+    if (word[7:0] != expected) begin
+      fail($sformatf("CMB_STATUS 0x%08h %s, expected 0x%02h in bits 7:0", word, what, expected));
+    end
+  endtask
+
+  task automatic run_overflow();
+    logic [31:0] word;
+    int two;
+    int three;
+    int one;
+    int k;
+    int base;
+    int kept;
+    two = new_group();
+    three = new_group();
+    one = new_group();
+    data_mix = 0;
+    for (int slice = 0; slice < SLICES; slice++) begin
+      bad_class_pct[slice] = 0;
+      error_pct[slice] = 0;
+      req_offer_pct[slice] = 100;
+      program_group(slice, two, 2, 2'b11, random_members());
+      program_group(slice, three, 3, 2'b11, random_members());
+      program_group(slice, one, 1, 2'b11, random_members());
+      traffic_groups[slice] = '{two, three, one};
+      set_links(slice, 100, 100, 0, 1, 4);
+    end
+
+    // Every lane position on every slice, then one slice at a time
+    for (int round = 0; round < 16; round++) begin
+      overflow_loads(two, 4'hF, round);
+      drain(2000);
+      expect_cmb(8'hF0, "after an overflow in one lane of every slice");
+      clear_cmb_status(4'hF);
+      expect_cmb(8'h00, "after the clear");
+    end
+    for (int slice = 0; slice < SLICES; slice++) begin
+      overflow_loads(two, 4'(1 << slice), random_below(16));
+      drain(2000);
+      expect_cmb(8'(16 << slice), "after an overflow on one slice");
+      clear_cmb_status(4'hF);
+      expect_cmb(8'h00, "after the clear");
+    end
+
+    // Infinities taken from an operand, NaN results and sums that round to the
+    // largest finite value set no overflow flag
+    for (int slice = 0; slice < SLICES; slice++) begin
+      base = 8 * (slice % 2);
+      special_load(slice, two, 2, '{base, base + 1, base + 2, base + 3},
+                   '{'{16'h7F80, 16'h7F7F, 16'h0}, '{16'hFF7F, 16'hFF80, 16'h0}, '{16'h7F80, 16'h7F80, 16'h0},
+                     '{16'h7F7F, 16'h7A80, 16'h0}});
+      special_load(slice, two, 2, '{base + 4, base + 5, base + 6, base + 7},
+                   '{'{16'h7FA0, 16'h7F7F, 16'h0}, '{16'h7F80, 16'hFF80, 16'h0}, '{16'h7F7F, 16'hFF7F, 16'h0},
+                     '{16'h7F7F, 16'h0001, 16'h0}});
+      special_load(slice, three, 3, '{base + 3, -1, -1, -1},
+                   '{'{16'h7F80, 16'h7F7F, 16'h3F80}, '{16'h0, 16'h0, 16'h0}, '{16'h0, 16'h0, 16'h0},
+                     '{16'h0, 16'h0, 16'h0}});
+      forced_data[slice].push_back(with_lane(with_lane(random_bf16_word(), 0, 16'h7F80), 15, 16'h7FC1));
+      queue_request(slice, 2'd0, one, 0);
+    end
+    drain(2000);
+    expect_cmb(8'h0F, "after infinities and NaNs without an overflow");
+    clear_cmb_status(4'hF);
+    expect_cmb(8'h00, "after the clear");
+
+    // Overflows in a partial sum: lane 2k overflows at the first add and lane
+    // 2k+1 becomes a NaN in any member order. Lane 15-k overflows or not
+    // depending on the order taken, which the scoreboard follows.
+    for (int slice = 0; slice < SLICES; slice++) begin
+      special_load(slice, three, 3, '{2 * slice, 2 * slice + 1, 15 - slice, -1},
+                   '{'{16'h7F7F, 16'h7F7F, 16'h7F7F}, '{16'h7F80, 16'hFF80, 16'h3F80},
+                     '{16'h7F7F, 16'h7F7F, 16'hFF80}, '{16'h0, 16'h0, 16'h0}});
+    end
+    drain(2000);
+    expect_cmb(8'hFF, "after overflows in partial sums");
+    clear_cmb_status(4'hF);
+    expect_cmb(8'h00, "after the clear");
+
+    // The rounding boundary: a tie above the largest finite value overflows,
+    // and a sum below it does not
+    special_load(0, two, 2, '{5, -1, -1, -1}, '{'{16'h7F7F, 16'h7B00, 16'h0}, '{16'h0, 16'h0, 16'h0},
+                                                 '{16'h0, 16'h0, 16'h0}, '{16'h0, 16'h0, 16'h0}});
+    special_load(1, two, 2, '{12, -1, -1, -1}, '{'{16'hFB00, 16'hFF7F, 16'h0}, '{16'h0, 16'h0, 16'h0},
+                                                  '{16'h0, 16'h0, 16'h0}, '{16'h0, 16'h0, 16'h0}});
+    special_load(2, two, 2, '{9, -1, -1, -1}, '{'{16'h7F7F, 16'h7A80, 16'h0}, '{16'h0, 16'h0, 16'h0},
+                                                 '{16'h0, 16'h0, 16'h0}, '{16'h0, 16'h0, 16'h0}});
+    special_load(3, two, 2, '{14, -1, -1, -1}, '{'{16'h7F7F, 16'h7B01, 16'h0}, '{16'h0, 16'h0, 16'h0},
+                                                  '{16'h0, 16'h0, 16'h0}, '{16'h0, 16'h0, 16'h0}});
+    drain(2000);
+    expect_cmb(8'hB0, "after sums at the rounding boundary");
+    clear_cmb_status(4'hF);
+    expect_cmb(8'h00, "after the clear");
+
+    // Clears written around the set: the flag reads either way until the clear
+    // has taken effect, and a set after it is kept
+    kept = 0;
+    for (int i = 0; i < 12; i++) begin
+      k = random_below(SLICES);
+      fork
+        begin
+          wait_cycles(random_range(0, 60));
+          overflow_loads(two, 4'(1 << k), random_below(16));
+        end
+        begin
+          wait_cycles(random_range(0, 60));
+          clear_cmb_status(4'(1 << k));
+        end
+      join
+      drain(2000);
+      #(cmb_margin());
+      read_cmb_word(word);
+      kept += int'(word[4+k]);
+    end
+    note($sformatf("%0d of 12 overflows raced by a clear were kept", kept));
+    clear_cmb_status(4'hF);
+    overflow_loads(two, 4'hF, random_below(16));
+    drain(2000);
+    expect_cmb(8'hF0, "after overflows that followed the clears");
+
+    // Core reset in mid-traffic with every flag set, and CMB_STATUS read in the
+    // first cycle after it, beside a request and a completion
+    data_mix = 1;
+    traffic_groups[1] = '{two};
+    for (int slice = 0; slice < SLICES; slice++) begin
+      set_links(slice, 90, 90, 0, 1, 6);
+    end
+    traffic(4'hF, 100);
+    wait_cycles(300);
+    idle_requester(1);
+    idle_member(1);
+    assert_core_reset();
+    wait_cycles(70);
+    expect_core_reset_status(1'b0);
+    wait_cycles(20);
+    release_core_reset();
+    offer_now(1, 2'd0, two);
+    completion_now(1);
+    job_now = 1'b1;
+    read_cmb_word(word);
+    if (word != 32'd0) begin
+      fail($sformatf("CMB_STATUS 0x%08h in the first cycle after a core reset", word));
+    end
+    req_enable[1] = 1'b1;
+    member_hold[1] = 1'b0;
+    wait_cycles(200);
+    pause_requests();
+    wait_members_empty(2000);
+    read_cmb_status();
+    data_mix = 0;
+    for (int slice = 0; slice < SLICES; slice++) begin
+      table_write(slice, TARGET_GROUP, two, group_word(2, 2'b11, random_members()));
+      traffic_groups[slice] = '{two};
+    end
+    overflow_loads(two, 4'hF, random_below(16));
+    drain(2000);
+    expect_cmb(8'hF0, "after overflows that followed the core reset");
+
+    // APB reset in mid-traffic with every flag set: the combiner keeps its flags,
+    // and CMB_STATUS shows them again after the reset
+    data_mix = 1;
+    traffic(4'hF, 100);
+    wait_cycles(200);
+    idle_requester(0);
+    idle_member(0);
+    pulse_apb_reset(random_range(3, 6));
+    offer_now(0, 2'd0, two);
+    completion_now(0);
+    job_now = 1'b1;
+    read_cmb_word(word);
+    note($sformatf("CMB_STATUS 0x%08h in the first cycle after the APB reset", word));
+    if (word[7:4] != 4'h0 && word[7:4] != 4'hF) begin
+      fail($sformatf("CMB_STATUS 0x%08h in the first cycle after the APB reset", word));
+    end
+    req_enable[0] = 1'b1;
+    member_hold[0] = 1'b0;
+    #(cmb_margin());
+    read_cmb_word(word);
+    if (word[7:4] != 4'hF) begin
+      fail($sformatf("CMB_STATUS 0x%08h after the APB reset, expected every overflow flag kept", word));
+    end
+    wait_cycles(200);
+    drain(4000);
+    read_cmb_status();
+  endtask
+
   initial begin : main
     wait (settings_ready);
     note($sformatf("test %s seed %0d, clk %0.3f ns, pclk %0.1f ns", test_name, seed, clk_period, pclk_period));
@@ -4380,12 +4643,16 @@
       "workload": run_workload();
       "slice_reduce": run_slice_reduce();
       "backpressure": run_backpressure();
-      "errors": run_errors();
+      "errors": begin
+        run_errors();
+        run_overflow();
+      end
       "same_tag": run_same_tag();
       "table_rewrite": run_table_rewrite();
       "store_priority": run_store_priority();
       "core_reset": run_core_reset();
       "apb_reset": run_apb_reset();
+      "overflow": run_overflow();
       "rsp_stage": run_rsp_stage();
       "stage_reset": run_stage_reset();
       default: fail($sformatf("unknown test %s", test_name));
