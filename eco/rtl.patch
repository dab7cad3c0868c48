diff -ru a/rtl/maelstrom_rcd.sv b/rtl/maelstrom_rcd.sv
--- a/rtl/maelstrom_rcd.sv
+++ b/rtl/maelstrom_rcd.sv
@@ -137,6 +137,9 @@
   logic ahb_clk;
   logic ingest_busy;
   logic scheduler_busy;
+  logic scheduler_wake;
+  logic scheduler_woke;
+  logic scheduler_late;
   logic regfile_busy;
   logic ahb_busy;
   logic alloc_request;
@@ -153,9 +156,26 @@
 
   // The scheduler's clock also runs in reset, because its registers reset
   // to values other than the ones they may start from.
+  // The end of a job reaches the scheduler one cycle after its last beat.
+  // When nothing else woke the scheduler in the beat's cycle, it takes that
+  // tick late, and when something wakes it in the late cycle as well, its
+  // time counter takes both ticks at once, so it stays in step. The
+  // scheduler is idle in the late cycle, since nothing clocked it in the
+  // cycle before, so only its input events can wake it then.
+  assign scheduler_wake = scheduler_busy | res_valid | alloc_request | store_valid | drop_valid;
+  assign scheduler_late = llr_done & ~scheduler_woke;
+
+  always_ff @(posedge clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      scheduler_woke <= 1'b1;
+    end else begin
+      scheduler_woke <= scheduler_wake;
+    end
+  end
+
   rcd_clock_gate u_scheduler_gate (
     .clk         (clk),
-    .enable      (scheduler_busy | res_valid | alloc_request | store_valid | drop_valid | llr_done | ~core_rst_n),
+    .enable      (scheduler_wake | scheduler_late | ~core_rst_n),
     .test_enable (test_mode),
     .gated_clk   (scheduler_clk)
   );
@@ -284,6 +304,7 @@
     .job_busy           (job_busy),
     .llr_done           (llr_done),
     .llr_done_tag       (llr_done_tag),
+    .catch_up           (scheduler_late & (res_valid | alloc_request | store_valid | drop_valid)),
     .cfg_result_timeout (cfg_result_timeout),
     .status_slots       (status_slots),
     .status_open        (status_open),
diff -ru a/rtl/rcd_combiner.sv b/rtl/rcd_combiner.sv
--- a/rtl/rcd_combiner.sv
+++ b/rtl/rcd_combiner.sv
@@ -3,7 +3,10 @@
 // beat a cycle. A beat goes straight into the output register when that is
 // free, and into an 8-entry skid FIFO otherwise. The read side issues a
 // combine read only while the output register and FIFO can take every beat
-// in flight, so the pipeline itself never stalls.
+// in flight, so the pipeline itself never stalls. m_llr_ready only enables
+// the output register: the FIFO pointers, count and credits learn what
+// happened at the port one cycle later, from the output register and its
+// copies, and are used through their effective values.
 
 module rcd_combiner (
   input  logic         clk,
@@ -61,15 +64,37 @@
   logic [3:0]  fifo_count;
   logic        fifo_empty;
   logic        fifo_full;
-  logic        accept;
   logic        load;
-  logic        push;
-  logic        pop;
   logic [3:0]  outstanding;
 
+  logic        out_toggle;
+  logic        out_from_fifo;
+  logic        seen_toggle;
+  logic        seen_valid;
+  logic        seen_last;
+  logic [7:0]  seen_tag;
+  logic        arrived;
+  logic        loaded;
+  logic        popped;
+  logic        bypassed;
+  logic        pushed;
+  logic        accepted;
+  logic [2:0]  write_at;
+  logic [2:0]  read_at;
+  logic [3:0]  fifo_level;
+  logic [3:0]  in_flight;
+  logic        fifo_has_entry;
+  logic        next_valid;
+
+  // The next beat is kept as a net of its own, so that synthesis leaves
+  // the load enable as the last gate in front of the output register.
+  (* keep *) logic [47:0] next_data;
+  (* keep *) logic        next_last;
+  (* keep *) logic [7:0]  next_tag;
+
   rcd_clock_gate u_clock_gate (
     .clk         (clk),
-    .enable      (job_valid | beat_issue | outstanding != '0),
+    .enable      (job_valid | beat_issue | in_flight != '0),
     .test_enable (test_mode),
     .gated_clk   (gclk)
   );
@@ -109,39 +134,74 @@
   end
 
   // Output handshake
-  assign accept = m_llr_valid & m_llr_ready;
   assign load = ~m_llr_valid | m_llr_ready;
-  assign fifo_empty = fifo_count == '0;
-  assign fifo_full = fifo_count == 4'(DEPTH);
-  assign push = stage_valid[2] & (~fifo_empty | ~load);
-  assign pop = load & ~fifo_empty;
+
+  // Port events of the cycle before
+  // out_toggle changes with every valid beat that the output register
+  // loads, so a difference from its copy means a load in the cycle before.
+  assign loaded = out_toggle ^ seen_toggle;
+  assign popped = loaded & out_from_fifo;
+  assign bypassed = loaded & ~out_from_fifo;
+  assign pushed = arrived & ~bypassed;
+  assign accepted = seen_valid & (loaded | ~m_llr_valid);
+
+  // Effective values
+  assign write_at = write_ptr + 3'(pushed);
+  assign read_at = read_ptr + 3'(popped);
+  assign fifo_level = fifo_count + 4'(pushed) - 4'(popped);
+  assign in_flight = outstanding - 4'(accepted);
+  assign fifo_has_entry = fifo_level != '0;
+  assign fifo_full = fifo_level == 4'(DEPTH);
+  assign next_valid = fifo_has_entry | stage_valid[2];
+
+  // Next beat, from the FIFO head, else from the lanes, else the held one
+  always_comb begin
+    next_data = m_llr_data;
+    next_last = m_llr_last;
+    next_tag = m_llr_tag;
+    if (fifo_has_entry) begin
+      next_data = fifo_data[read_at];
+      next_last = fifo_last[read_at];
+      next_tag = ctx_tag[fifo_parity[read_at]];
+    end else if (stage_valid[2]) begin
+      next_data = beat;
+      next_last = stage_last[2];
+      next_tag = ctx_tag[stage_parity[2]];
+    end
+  end
 
   // Skid FIFO
   // The entry at the write pointer takes every new beat, and the pointer
-  // moves only on a push, so the ready input reaches just the pointers.
+  // moves only on a push.
   always_ff @(posedge gclk) begin
     if (stage_valid[2] && !fifo_full) begin
-      fifo_data[write_ptr] <= beat;
-      fifo_last[write_ptr] <= stage_last[2];
-      fifo_parity[write_ptr] <= stage_parity[2];
+      fifo_data[write_at] <= beat;
+      fifo_last[write_at] <= stage_last[2];
+      fifo_parity[write_at] <= stage_parity[2];
     end
   end
 
-  // The handshake registers run on the free clock, so that m_llr_ready
-  // from the pin meets only registers of the core's own clock tree.
+  // The handshake registers run on the free clock, beside the output
+  // register that they copy.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       write_ptr <= '0;
       read_ptr <= '0;
       fifo_count <= '0;
+      seen_toggle <= 1'b0;
+      seen_valid <= 1'b0;
+      seen_last <= 1'b0;
+      seen_tag <= '0;
+      arrived <= 1'b0;
     end else begin
-      if (push) begin
-        write_ptr <= write_ptr + 3'd1;
-      end
-      if (pop) begin
-        read_ptr <= read_ptr + 3'd1;
-      end
-      fifo_count <= fifo_count + 4'(push) - 4'(pop);
+      write_ptr <= write_at;
+      read_ptr <= read_at;
+      fifo_count <= fifo_level;
+      seen_toggle <= out_toggle;
+      seen_valid <= m_llr_valid;
+      seen_last <= m_llr_last;
+      seen_tag <= m_llr_tag;
+      arrived <= stage_valid[2];
     end
   end
 
@@ -152,20 +212,15 @@
       m_llr_data <= '0;
       m_llr_last <= 1'b0;
       m_llr_tag <= '0;
+      out_toggle <= 1'b0;
+      out_from_fifo <= 1'b0;
     end else if (load) begin
-      if (!fifo_empty) begin
-        m_llr_valid <= 1'b1;
-        m_llr_data <= fifo_data[read_ptr];
-        m_llr_last <= fifo_last[read_ptr];
-        m_llr_tag <= ctx_tag[fifo_parity[read_ptr]];
-      end else if (stage_valid[2]) begin
-        m_llr_valid <= 1'b1;
-        m_llr_data <= beat;
-        m_llr_last <= stage_last[2];
-        m_llr_tag <= ctx_tag[stage_parity[2]];
-      end else begin
-        m_llr_valid <= 1'b0;
-      end
+      m_llr_valid <= next_valid;
+      out_toggle <= out_toggle ^ next_valid;
+      out_from_fifo <= fifo_has_entry;
+      m_llr_data <= next_data;
+      m_llr_last <= next_last;
+      m_llr_tag <= next_tag;
     end
   end
 
@@ -174,12 +229,13 @@
     if (!rst_n) begin
       outstanding <= '0;
     end else begin
-      outstanding <= outstanding + 4'(beat_issue) - 4'(accept);
+      outstanding <= in_flight + 4'(beat_issue);
     end
   end
 
-  assign llr_credit = outstanding < 4'(CREDITS);
-  assign llr_done = accept & m_llr_last;
-  assign llr_done_tag = m_llr_tag;
+  // The scheduler sees the end of a job one cycle after its last beat left.
+  assign llr_credit = in_flight < 4'(CREDITS);
+  assign llr_done = accepted & seen_last;
+  assign llr_done_tag = seen_tag;
 
 endmodule
diff -ru a/rtl/rcd_scheduler.sv b/rtl/rcd_scheduler.sv
--- a/rtl/rcd_scheduler.sv
+++ b/rtl/rcd_scheduler.sv
@@ -37,6 +37,7 @@
   input  logic         job_busy,
   input  logic         llr_done,
   input  logic [7:0]   llr_done_tag,
+  input  logic         catch_up,
   input  logic [15:0]  cfg_result_timeout,
 
   output logic [11:0]  status_slots,
@@ -98,6 +99,11 @@
   logic [4:0]  done_entry;
   logic        done_hit;
   logic [STAMP_BITS-1:0] now;
+
+  // catch_up comes from the LLR stage at the far end of the block, so both
+  // sums are kept as nets and catch_up only selects between them.
+  (* keep *) logic [STAMP_BITS-1:0] now_plus_one;
+  (* keep *) logic [STAMP_BITS-1:1] now_plus_two;
   logic [4:0]  scan;
   logic [STAMP_BITS-1:0] elapsed;
   logic        timeout_due;
@@ -199,6 +205,8 @@
   // One entry is compared each cycle, so a time-out is seen at most 31
   // cycles after it is due. An entry that has waited half the stamp range
   // is marked expired, so the stamp never wraps while the time-out is off.
+  assign now_plus_one = now + 1'b1;
+  assign now_plus_two = now[STAMP_BITS-1:1] + 1'b1;
   assign scan = now[4:0];
   assign elapsed = now - stamp[scan];
   assign timeout_due = open[scan] && issued[scan] && !taken[scan] && done[scan] &&
@@ -392,7 +400,7 @@
       event_entry <= '0;
       now <= '0;
     end else begin
-      now <= now + 1'b1;
+      now <= catch_up ? {now_plus_two, now[0]} : now_plus_one;
 
       if (res_hit) begin
         taken[res_entry] <= 1'b1;
@@ -457,7 +465,7 @@
       end
     end
     if (done_hit) begin
-      stamp[done_entry] <= now;
+      stamp[done_entry] <= now - 1'b1;
     end
   end
 
