Testbench and reference model for the register port ECO of release 1.2. A
READ_COUNTS that ends ABORTED leaves COUNTS and FREE as they were before its
COMMAND write, for MBIST pending or running and for a core reset, also where
the core answered just before the reset. The new run +test=counts_aborted
checks this together with the fabric reset, after which both registers read
0 until the next READ_COUNTS that ends OK. It places each reset against the
latency to done at the register port of the READ_COUNTS in the same run that
end OK. +test=resets runs the same sequence after its own, and +test=resets and
+test=mbist check the same rule.

--- a/model/mle_model.sv
+++ b/model/mle_model.sv
@@ -50,7 +50,6 @@
     int      hi_segments;
     longint  seq;                        // headers accepted before the counts were seen
     int      last_id;                    // last APPEND issued before the READ_COUNTS
-    int      lo_count[2];                // entries that no header accepted before the write can unlink
     int      late_unlinks;               // entries up to last_id unlinked by results taken after the counts
     bit [31:0] counts;
     bit [31:0] free;
@@ -596,9 +595,6 @@
         c.hi_count[l] = count(l) + pending_in(l, 0) + recent(l, now);
         c.hi_handles += count(l) + pending_in(l, 0);
         c.hi_segments += segments_of(c.hi_count[l]);
-        c.lo_count[l] = count_upto(l, c.last_id) - outstanding();
-        if (c.lo_count[l] < 0)
-          c.lo_count[l] = 0;
       end
       return c;
     endfunction
@@ -655,35 +651,16 @@
       return 1;
     endfunction
 
-    // A core reset can end a READ_COUNTS ABORTED after the core has
-    // answered it. COUNTS and FREE then either keep their values or hold
-    // counts taken before the reset, which the lists at the COMMAND write
-    // bound. The check runs at once, since the reset has emptied the lists.
-    function bit aborted_counts(counts_check_t c, bit [31:0] held_counts, bit [31:0] held_free,
+    // A READ_COUNTS that ends ABORTED, for MBIST or a core reset, leaves
+    // COUNTS and FREE as they were before its COMMAND write. That holds
+    // also where the core answered it just before a core reset.
+    function bit aborted_counts(string cause, bit [31:0] held_counts, bit [31:0] held_free,
                                 bit [31:0] counts, bit [31:0] free);
-      int got[2];
-      int lo_handles;
-      int lo_segments;
       if (counts == held_counts && free == held_free)
         return 1;
-      got[0] = counts[8:0];
-      got[1] = counts[24:16];
-      lo_handles = c.lo_count[0] + c.lo_count[1];
-      lo_segments = segments_of(c.lo_count[0]) + segments_of(c.lo_count[1]);
-      for (int l = 0; l < 2; l++)
-        if (got[l] < c.lo_count[l] || got[l] > c.hi_count[l]) begin
-          message = $sformatf("READ_COUNTS ended ABORTED by a core reset loaded COUNTS %h, list %0d allows %0d to %0d",
-                              counts, l, c.lo_count[l], c.hi_count[l]);
-          return 0;
-        end
-      if (counts[15:9] != 0 || counts[31:25] != 0 || free[15:9] != 0 || free[31:21] != 0
-          || free[8:0] < 256 - c.hi_handles || free[8:0] > 256 - lo_handles
-          || free[20:16] < 16 - c.hi_segments || free[20:16] > 16 - lo_segments) begin
-        message = $sformatf("READ_COUNTS ended ABORTED by a core reset loaded COUNTS %h and FREE %h, outside the counts before the reset",
-                            counts, free);
-        return 0;
-      end
-      return 1;
+      message = $sformatf("READ_COUNTS ended ABORTED by %s loaded COUNTS %h and FREE %h, before the command %h and %h",
+                          cause, counts, free, held_counts, held_free);
+      return 0;
     endfunction
 
     // One MBIST_STATUS capture against the clk edge on which the core
--- a/tb/mle_tb.sv
+++ b/tb/mle_tb.sv
@@ -659,6 +659,7 @@
     if (status[3:2] == CODE_ABORTED) begin
       if (!abort_ok)
         fail("READ_COUNTS answered ABORTED");
+      counts_kept("MBIST");
       return;
     end
     if (status[3:2] != CODE_OK)
@@ -680,6 +681,19 @@
     end
   endtask
 
+  // After a READ_COUNTS that ended ABORTED
+  task automatic counts_kept(string cause);
+    bit [31:0] counts;
+    bit [31:0] free;
+    reg_read(REG_COUNTS, counts);
+    reg_read(REG_FREE, free);
+    if (counts_known && !model.aborted_counts(cause, counts_held, free_held, counts, free))
+      fail(model.message);
+    counts_held = counts;
+    free_held = free;
+    counts_known = 1;
+  endtask
+
   task automatic check_counts();
     bit [31:0] counts;
     bit [31:0] free;
@@ -1514,7 +1528,7 @@
 
   // Places a core reset k hclk cycles after a command write. The command
   // ends OK or ABORTED, and the lists are empty afterwards. A READ_COUNTS
-  // ended ABORTED may still have loaded the counts from before the reset.
+  // ended ABORTED leaves COUNTS and FREE as they were before its write.
   int cut_counts[3] = '{0, 0, 0};        // READ_COUNTS cut by a core reset: OK, ABORTED loaded, ABORTED unloaded
 
   task automatic core_reset_during(int command, int k);
@@ -1528,11 +1542,9 @@
     bit [31:0]     held_counts;
     bit [31:0]     held_free;
     bit            held_known;
-    counts_check_t bounds;
     realtime       done_time;
 
     counts_before = {7'd0, 9'(model.count_upto(1, append_id)), 7'd0, 9'(model.count_upto(0, append_id))};
-    bounds = model.counts_bounds($realtime);
     held_counts = counts_held;
     held_free = free_held;
     held_known = counts_known;
@@ -1571,7 +1583,7 @@
       end
       else if (held_known) begin
         cut_counts[(counts == held_counts && free == held_free) ? 2 : 1]++;
-        if (!model.aborted_counts(bounds, held_counts, held_free, counts, free))
+        if (!model.aborted_counts("a core reset", held_counts, held_free, counts, free))
           fail(model.message);
       end
       counts_held = counts;
@@ -2856,6 +2868,353 @@
     traffic_off();
   endtask
 
+  // ABORTED READ_COUNTS
+
+  // The core's answer is not seen at the ports, so each reset is placed by
+  // its offset from the COMMAND write against the shortest latency from the
+  // write to done at the register port among the reference READ_COUNTS of
+  // the run, which all end OK. An idle core answers about 3 hclk cycles
+  // after the write, and done shows 9 to 11 cycles after it. A reset in the
+  // last COUNTS_LATE_HCLK cycles before that latency therefore comes after
+  // the answer, and one COUNTS_EARLY_HCLK or more cycles before it comes
+  // ahead of the answer.
+  localparam int COUNTS_LATE_HCLK  = 4;
+  localparam int COUNTS_EARLY_HCLK = 7;
+
+  int      counts_latency_short = 0;     // hclk cycles, 0 until a reference is timed
+  int      counts_latency_long = 0;
+  realtime core_cut_offsets[$];          // core resets that ended a READ_COUNTS ABORTED
+  realtime fabric_cut_offsets[$];
+
+  localparam int CASE_MBIST_PENDING = 0;
+  localparam int CASE_MBIST_RUNNING = 1;
+  localparam int CASE_CORE_EARLY    = 2;
+  localparam int CASE_CORE_LATE     = 3;
+  localparam int CASE_FABRIC_EARLY  = 4;
+  localparam int CASE_FABRIC_LATE   = 5;
+  localparam int CASE_AFTER_FABRIC  = 6;
+  localparam int CASES              = 7;
+
+  int counts_cases[CASES] = '{0, 0, 0, 0, 0, 0, 0};
+  int counts_cut_ok = 0;                 // core reset too late, command ended OK
+  int counts_unplaced[2] = '{0, 0};      // core and fabric resets neither early nor late
+
+  function automatic string counts_case_name(int index);
+    case (index)
+      CASE_MBIST_PENDING: return "READ_COUNTS ended ABORTED with MBIST pending";
+      CASE_MBIST_RUNNING: return "READ_COUNTS ended ABORTED with MBIST running";
+      CASE_CORE_EARLY:    return $sformatf("READ_COUNTS ended ABORTED by a core reset %0d or more hclk cycles before done",
+                                           COUNTS_EARLY_HCLK);
+      CASE_CORE_LATE:     return $sformatf("READ_COUNTS ended ABORTED by a core reset in the last %0d hclk cycles before done",
+                                           COUNTS_LATE_HCLK);
+      CASE_FABRIC_EARLY:  return $sformatf("READ_COUNTS cut by a fabric reset %0d or more hclk cycles before done",
+                                           COUNTS_EARLY_HCLK);
+      CASE_FABRIC_LATE:   return $sformatf("READ_COUNTS cut by a fabric reset in the last %0d hclk cycles before done",
+                                           COUNTS_LATE_HCLK);
+      default:            return "READ_COUNTS ended ABORTED while COUNTS and FREE held the fabric reset's 0";
+    endcase
+  endfunction
+
+  // Sorts the resets once every reference of the run is timed, so that all
+  // of them are placed against the same latency
+  task automatic place_resets();
+    realtime latency;
+    realtime late_from;
+    realtime early_upto;
+
+    if (counts_latency_short == 0) begin
+      fail("no reference READ_COUNTS timed to place the resets against");
+      return;
+    end
+    latency = counts_latency_short * 2 * hclk_half;
+    late_from = (counts_latency_short - COUNTS_LATE_HCLK) * 2 * hclk_half;
+    early_upto = (counts_latency_short - COUNTS_EARLY_HCLK) * 2 * hclk_half;
+
+    foreach (core_cut_offsets[i])
+      if (core_cut_offsets[i] <= early_upto)
+        counts_cases[CASE_CORE_EARLY]++;
+      else if (core_cut_offsets[i] >= late_from && core_cut_offsets[i] < latency)
+        counts_cases[CASE_CORE_LATE]++;
+      else
+        counts_unplaced[0]++;
+    foreach (fabric_cut_offsets[i])
+      if (fabric_cut_offsets[i] <= early_upto)
+        counts_cases[CASE_FABRIC_EARLY]++;
+      else if (fabric_cut_offsets[i] >= late_from && fabric_cut_offsets[i] < latency)
+        counts_cases[CASE_FABRIC_LATE]++;
+      else
+        counts_unplaced[1]++;
+  endtask
+
+  task automatic counts_command(output realtime write_time);
+    bit     refused;
+    entry_t none;
+    start_command(COMMAND_READ_COUNTS, none, 1'b0, refused, write_time);
+    if (refused)
+      fail("READ_COUNTS command write got ERROR");
+  endtask
+
+  task automatic wait_from(realtime from, realtime delay);
+    if (from + delay > $realtime)
+      #(from + delay - $realtime);
+  endtask
+
+  // READ_COUNTS with COMMAND_STATUS read in every hclk cycle, for the latency
+  task automatic counts_timed();
+    counts_check_t bounds;
+    bit [31:0]     status;
+    bit [31:0]     counts;
+    bit [31:0]     free;
+    int            cycles;
+    realtime       done_time;
+
+    bounds = model.counts_bounds($realtime);
+    timed_command(COMMAND_READ_COUNTS, status, cycles, done_time);
+    if (status[3:2] != CODE_OK) begin
+      fail($sformatf("reference READ_COUNTS answered %0d", status[3:2]));
+      return;
+    end
+    reg_read(REG_COUNTS, counts);
+    reg_read(REG_FREE, free);
+    counts_held = counts;
+    free_held = free;
+    counts_known = 1;
+    if (!model.counts_seen(bounds, counts, free))
+      fail(model.message);
+
+    if (cycles < 0)
+      fail("reference READ_COUNTS not done within 16 hclk cycles");
+    else begin
+      if (counts_latency_short == 0 || cycles < counts_latency_short)
+        counts_latency_short = cycles;
+      if (cycles > counts_latency_long)
+        counts_latency_long = cycles;
+    end
+  endtask
+
+  // Loads COUNTS and FREE from lists that are not empty, then appends one
+  // more entry, so that counts the core takes later differ from them
+  task automatic counts_reference(int entries);
+    bit [7:0] handle;
+    for (int i = model.live_total(); i < entries; i++)
+      append_ok(persistent_entry(random64(), i % 3 == 2), handle);
+    counts_timed();
+    if (counts_held[8:0] == 0 && counts_held[24:16] == 0)
+      fail($sformatf("reference READ_COUNTS reads COUNTS %h with %0d entries live", counts_held,
+                     model.live_total()));
+    append_ok(persistent_entry(random64(), $urandom_range(1)), handle);
+  endtask
+
+  // A READ_COUNTS while MBIST is busy must end ABORTED. Pending needs
+  // results still held at res_, running needs none outstanding and MBIST
+  // still busy after the answer.
+  task automatic counts_in_mbist(bit running);
+    realtime   write_time;
+    realtime   done_time;
+    bit [31:0] status;
+    bit        held;
+    bit        zero_held;
+    held = res_hold && res_credit == 0 && model.outstanding() > 0;
+    zero_held = counts_known && counts_held == 0 && free_held == 0;
+    counts_command(write_time);
+    wait_command(status, done_time);
+    if (status[3:2] != CODE_ABORTED) begin
+      fail($sformatf("READ_COUNTS answered %0d with MBIST %s", status[3:2], running ? "running" : "pending"));
+      reg_read(REG_COUNTS, counts_held);
+      reg_read(REG_FREE, free_held);
+      return;
+    end
+    counts_kept(running ? "running MBIST" : "pending MBIST");
+    reg_read(REG_STATUS, status);
+    if (running ? (status[2] && !held && model.outstanding() == 0) : (held && model.outstanding() > 0))
+      counts_cases[running ? CASE_MBIST_RUNNING : CASE_MBIST_PENDING]++;
+    if (zero_held)
+      counts_cases[CASE_AFTER_FABRIC]++;
+  endtask
+
+  // With results held at res_ MBIST waits, and two READ_COUNTS go in before
+  // and two after the results are let through. Without, MBIST runs at once.
+  task automatic counts_through_mbist(bit hold_results);
+    realtime   start;
+    realtime   done_time;
+    realtime   busy_seen;
+    bit [31:0] status;
+
+    if (hold_results) begin
+      res_hold = 1;
+      repeat (6)
+        send(random_header());
+      wait (hdr_queue.size() == 0 && !hdr_valid);
+      wait_clk(60);
+    end
+    reg_write(REG_MBIST_CONTROL, 1);
+    start = u_ahb.ops[0].end_time;
+    model.mbist_started(start);
+    status = 0;
+    for (int polls = 0; polls < 40 && !status[2]; polls++)
+      reg_read(REG_STATUS, status);
+    if (!status[2])
+      fail($sformatf("STATUS %h does not show MBIST busy after the start", status));
+
+    if (hold_results) begin
+      if (model.outstanding() == 0)
+        fail("no result held at the MBIST start");
+      repeat (2)
+        counts_in_mbist(0);
+      res_hold = 0;
+      drain();
+    end
+    wait_clk(200);
+    repeat (2)
+      counts_in_mbist(1);
+
+    wait_mbist_ahb(done_time, busy_seen, status);
+    check_mbist_outcome(status);
+    if (!model.mbist_done(start))
+      fail(model.message);
+    counts_unchanged();
+  endtask
+
+  // Core reset a given time after the COMMAND write of a READ_COUNTS. A late
+  // reset lets the command end OK with the counts before the reset.
+  task automatic counts_cut_by_core_reset(realtime delay);
+    realtime   write_time;
+    realtime   reset_time;
+    realtime   done_time;
+    bit [31:0] status;
+    bit [31:0] counts;
+    bit [31:0] free;
+    bit [31:0] counts_before;
+    bit [31:0] free_before;
+    bit        zero_held;
+    int        entries[2];
+
+    for (int l = 0; l < 2; l++)
+      entries[l] = model.count_upto(l, append_id);
+    counts_before = {7'd0, 9'(entries[1]), 7'd0, 9'(entries[0])};
+    free_before = {11'd0, 5'(16 - mle_model::segments_of(entries[0]) - mle_model::segments_of(entries[1])),
+                   7'd0, 9'(256 - entries[0] - entries[1])};
+    zero_held = counts_known && counts_held == 0 && free_held == 0;
+
+    counts_command(write_time);
+    wait_from(write_time, delay);
+    reset_time = $realtime;
+    rst_n = 1'b0;
+    side_running++;
+    fork
+      begin
+        #(40.0);
+        rst_n = 1'b1;
+        side_running--;
+      end
+    join_none
+    wait_command(status, done_time);
+    wait_sides();
+
+    if (status[3:2] == CODE_OK) begin
+      counts_cut_ok++;
+      reg_read(REG_COUNTS, counts);
+      reg_read(REG_FREE, free);
+      if (counts != counts_before || free != free_before)
+        fail($sformatf("READ_COUNTS ended OK across a core reset reads COUNTS %h and FREE %h, before the reset %h and %h",
+                       counts, free, counts_before, free_before));
+      counts_held = counts;
+      free_held = free;
+      counts_known = 1;
+    end
+    else if (status[3:2] == CODE_ABORTED) begin
+      counts_kept("a core reset");
+      core_cut_offsets.push_back(reset_time - write_time);
+      if (zero_held)
+        counts_cases[CASE_AFTER_FABRIC]++;
+    end
+    else begin
+      fail($sformatf("READ_COUNTS cut by a core reset answered %0d", status[3:2]));
+    end
+    wait_status_out_of_reset();
+  endtask
+
+  // Fabric reset a given time after the COMMAND write of a READ_COUNTS.
+  // COUNTS and FREE read 0 from then on, also once the core has carried the
+  // command out.
+  task automatic counts_cut_by_fabric_reset(realtime delay);
+    realtime write_time;
+    realtime reset_time;
+
+    counts_command(write_time);
+    wait_from(write_time, delay);
+    reset_time = $realtime;
+    hresetn = 1'b0;
+    #(4 * hclk_half);
+    hresetn = 1'b1;
+    first_ahb_access();
+    staged_cleared();
+    staged[REG_MATCH_LO] = 32'h5A5A_0F0F;
+    fabric_cut_offsets.push_back(reset_time - write_time);
+
+    command_gap();
+    wait_clk(100);
+    expect_reg(REG_COMMAND_STATUS, 0);
+    counts_unchanged();
+  endtask
+
+  // Reset edges are swept in half hclk steps from the end of the status
+  // read behind the COMMAND write to past the slowest answer of an idle
+  // engine. The bench self-test shortens the sweep with +counts_offsets to
+  // see the case counts fail.
+  int counts_offsets = 34;
+
+  function automatic realtime counts_offset(int step);
+    return 2 * hclk_half + 0.3 + step * hclk_half;
+  endfunction
+
+  task automatic test_counts_aborted();
+    void'($value$plusargs("counts_offsets=%d", counts_offsets));
+
+    // MBIST right behind the reference, and behind a core reset that has
+    // cleared the core but not COUNTS and FREE
+    counts_reference(20);
+    counts_through_mbist(1);
+    for (int round = 0; round < 2; round++) begin
+      counts_reference(20);
+      core_reset_pulse(40.0);
+      counts_unchanged();
+      fill(12, 0);
+      counts_through_mbist(round == 0);
+    end
+
+    // Core reset sweep
+    for (int step = 0; step < counts_offsets; step++) begin
+      counts_reference(4 + step % 5);
+      counts_cut_by_core_reset(counts_offset(step));
+    end
+
+    // Fabric reset sweep. After each reset COUNTS and FREE must hold 0
+    // through READ_COUNTS that MBIST or a core reset ends ABORTED.
+    for (int step = 0; step < counts_offsets; step++) begin
+      counts_reference(4 + step % 5);
+      counts_cut_by_fabric_reset(counts_offset(step));
+      if (step % 2 == 0)
+        counts_through_mbist(step % 4 == 0);
+      else
+        counts_cut_by_core_reset(counts_offset(step));
+    end
+    check_empty();
+
+    // Case counts
+    place_resets();
+    note($sformatf("READ_COUNTS done after %0d to %0d hclk cycles", counts_latency_short, counts_latency_long));
+    note($sformatf("READ_COUNTS cases: MBIST pending %0d, running %0d, core reset early %0d, late %0d, neither %0d, OK %0d",
+                   counts_cases[CASE_MBIST_PENDING], counts_cases[CASE_MBIST_RUNNING], counts_cases[CASE_CORE_EARLY],
+                   counts_cases[CASE_CORE_LATE], counts_unplaced[0], counts_cut_ok));
+    note($sformatf("READ_COUNTS cases: fabric reset early %0d, late %0d, neither %0d, ABORTED after a fabric reset %0d",
+                   counts_cases[CASE_FABRIC_EARLY], counts_cases[CASE_FABRIC_LATE], counts_unplaced[1],
+                   counts_cases[CASE_AFTER_FABRIC]));
+    foreach (counts_cases[i])
+      if (counts_cases[i] == 0)
+        fail($sformatf("case not reached: %s", counts_case_name(i)));
+  endtask
+
   // TEST PROCESSES
 
   // Every test runs in a process of its own, started by number. Verilator
@@ -2879,6 +3238,7 @@
   initial begin
     wait (started == 2);
     test_resets();
+    test_counts_aborted();
     finished = 1'b1;
   end
 
@@ -2918,25 +3278,32 @@
     finished = 1'b1;
   end
 
+  initial begin
+    wait (started == 9);
+    test_counts_aborted();
+    finished = 1'b1;
+  end
+
   task automatic run_test();
     int number;
     case (test_name)
-      "workload":    number = 0;
-      "mbist":       number = 1;
-      "resets":      number = 2;
-      "review":      number = 3;
-      "review_full": number = 4;
-      "review2":     number = 5;
-      "models":      number = 6;
-      "random":      number = 7;
-      "fit":         number = 8;
-      default:       number = -1;
+      "workload":       number = 0;
+      "mbist":          number = 1;
+      "resets":         number = 2;
+      "review":         number = 3;
+      "review_full":    number = 4;
+      "review2":        number = 5;
+      "models":         number = 6;
+      "random":         number = 7;
+      "fit":            number = 8;
+      "counts_aborted": number = 9;
+      default:          number = -1;
     endcase
     if (number < 0) begin
       fail("unknown test");
       return;
     end
-    drift = drift || test_name inside {"resets", "review2", "random", "models", "fit"};
+    drift = drift || test_name inside {"resets", "review2", "random", "models", "fit", "counts_aborted"};
     power_on(test_name == "resets");
     started = number;
     wait (finished);
