diff -ruN a/tb/kit_cells.sv b/tb/kit_cells.sv
--- a/tb/kit_cells.sv
+++ b/tb/kit_cells.sv
@@ -11,3 +11,11 @@
 
   assign GCLK = CLK & enable;
 endmodule
+
+module sky130_fd_sc_hd__conb_1 (
+  output wire HI,
+  output wire LO
+);
+  assign HI = 1'b1;
+  assign LO = 1'b0;
+endmodule
diff -ruN a/tb/maelstrom_rcd_tb.sv b/tb/maelstrom_rcd_tb.sv
--- a/tb/maelstrom_rcd_tb.sv
+++ b/tb/maelstrom_rcd_tb.sv
@@ -162,6 +162,8 @@
   int          junk_left = 0;
   longint      event_cycle = -1000;
   longint      result_cycle = -1000;
+  realtime     result_end = -1;
+  int          next_gap = -1;
   longint      chest_cycle = -1000;
   realtime     desc_time = 0;
 
@@ -410,15 +412,28 @@
 
   // Port trace
   // Every output and m_llr_ready, from the first release of rst_n on, for
-  // comparing two versions of the RTL cycle by cycle.
+  // comparing two versions of the RTL cycle by cycle. The last column is the
+  // address phase that the slave took last, so that a comparison can tell
+  // which read ahb_hrdata holds.
   bit trace_ports = $test$plusargs("trace_ports");
   bit ports_traced = 1'b0;
+  string ahb_taken = "-";
+
+  // A fabric reset clears it, since the slave then drops the transfer and
+  // raises ahb_hreadyout with no word read.
+  always @(posedge hclk or negedge hresetn) begin
+    if (!hresetn)
+      ahb_taken = "-";
+    else if (ahb_hsel && ahb_hready && ahb_htrans[1])
+      ahb_taken = $sformatf("%s%03h", ahb_hwrite ? "w" : "r", ahb_haddr);
+  end
 
   always @(negedge clk) begin
     if (trace_ports && powered && rst_n) ports_traced = 1'b1;
     if (ports_traced)
-      $display("PORTS %0d %h %h %h %h %h %h %h %h %h %h %h", cycle, s_sym_ready, m_llr_valid, m_llr_ready,
-               m_llr_data, m_llr_last, m_llr_tag, s_res_ready, ahb_hreadyout, ahb_hrdata, ahb_hresp, scan_out);
+      $display("PORTS %0d %h %h %h %h %h %h %h %h %h %h %h %s", cycle, s_sym_ready, m_llr_valid, m_llr_ready,
+               m_llr_data, m_llr_last, m_llr_tag, s_res_ready, ahb_hreadyout, ahb_hrdata, ahb_hresp, scan_out,
+               ahb_taken);
   end
 
   // AHB-Lite master
@@ -587,16 +602,21 @@
     end
   end
 
-  task automatic send_result(input logic [15:0] data, output longint taken);
-    while (cycle - event_cycle < EVENT_GAP) @(posedge clk);
-    @(posedge clk);
-    #1;
+  // A result marked close (RES_CLOSE) does not wait EVENT_GAP after a descriptor or last beat, and one that follows
+  // another result at once is offered in the next cycle, so that such results go one a cycle.
+  task automatic send_result(input logic [15:0] data, input bit close, output longint taken);
+    if (!(close && $realtime == result_end)) begin
+      if (!close) while (cycle - event_cycle < EVENT_GAP) @(posedge clk);
+      @(posedge clk);
+      #1;
+    end
     s_res_valid = 1'b1;
     s_res_data = data;
     @(posedge clk);
     #1;
     s_res_valid = 1'b0;
     s_res_data = lfsr[15:0];
+    result_end = $realtime;
     taken = res_taken_cycle;
     result_cycle = taken;
   endtask
@@ -629,6 +649,13 @@
 
   always @(negedge rst_n) release_edges = -1;
 
+  // A pulse of rst_n that no rising clk edge sees still resets the core.
+  always @(negedge rst_n) if (powered) begin
+    rst_quiet = 0;
+    mon_beat = 0;
+    if (mon_restart >= 0) mon_job = mon_restart;
+  end
+
   always @(posedge clk) if (release_edges >= 0) release_edges++;
 
   always @(negedge clk) if (rst_n && release_edges > 0) begin
@@ -664,8 +691,16 @@
         end
         begin
           wait (ahb_busy);
-          @(posedge hclk);
-          #7.3 rst_n = 1'b0;
+          if (flags & 32) begin
+            // a pulse inside the transfer: rst_n falls delay / 2 ns after the data phase starts and rises 0.61 of a
+            // period after the cycles-th rising clk edge that follows, whether or not the write has ended
+            #(delay * 0.5) rst_n = 1'b0;
+            repeat (cycles) @(posedge clk);
+            #(period_ns * 0.61) rst_n = 1'b1;
+          end else begin
+            @(posedge hclk);
+            #7.3 rst_n = 1'b0;
+          end
         end
       join
     end else if (flags & 16) begin
@@ -696,19 +731,21 @@
       ahb_expect_error(REG_ID, 1'b0, 3'b010, '0, 1'b0, "during the core reset");
       ahb_expect_error(REG_LLR_SHIFT, 1'b1, 3'b010, 32'h12, 1'b0, "during the core reset");
     end
-    repeat (cycles) @(posedge clk);
-    if (flags & 6) begin
-      // the address phase is sampled 4 ns after rst_n rises
-      @(posedge hclk);
-      #1;
-      if (flags & 2) ahb_address(REG_ID, 1'b0, 3'b010);
-      else ahb_address(REG_LLR_SHIFT, 1'b1, 3'b010);
-      #15 rst_n = 1'b1;
-      ahb_expect_error((flags & 2) ? REG_ID : REG_LLR_SHIFT, (flags & 4) != 0, 3'b010, 32'h13, 1'b1,
-                       "in the first clk cycle after the core reset");
-    end else begin
-      @(posedge clk);
-      #(period_ns * 0.61) rst_n = 1'b1;
+    if (!(flags & 32)) begin
+      repeat (cycles) @(posedge clk);
+      if (flags & 6) begin
+        // the address phase is sampled 4 ns after rst_n rises
+        @(posedge hclk);
+        #1;
+        if (flags & 2) ahb_address(REG_ID, 1'b0, 3'b010);
+        else ahb_address(REG_LLR_SHIFT, 1'b1, 3'b010);
+        #15 rst_n = 1'b1;
+        ahb_expect_error((flags & 2) ? REG_ID : REG_LLR_SHIFT, (flags & 4) != 0, 3'b010, 32'h13, 1'b1,
+                         "in the first clk cycle after the core reset");
+      end else begin
+        @(posedge clk);
+        #(period_ns * 0.61) rst_n = 1'b1;
+      end
     end
     wait_core_ready();
     mon_restart = -1;
@@ -918,7 +955,8 @@
       op_cycle = cycle;
       case (opcode)
         OP_SEND: begin
-          while (cycle - result_cycle < EVENT_GAP) @(posedge clk);
+          while (cycle - result_cycle < (next_gap >= 0 ? next_gap : EVENT_GAP)) @(posedge clk);
+          next_gap = -1;
           send_mode = int'(word[54:52]);
           send_discard = word[55];
           send_replica = int'(word[43:32]);
@@ -963,7 +1001,7 @@
           if (flags & RES_EARLY) while (seen_cycle[j] < 0) @(posedge clk);
           else while (done_cycle[j] < 0) @(posedge clk);
           answered[j] = 1'b1;
-          send_result({lfsr[20:14], (flags & RES_PASS) != 0, job_tag(j)}, taken);
+          send_result({lfsr[20:14], (flags & RES_PASS) != 0, job_tag(j)}, (flags & RES_CLOSE) != 0, taken);
           // a result near the time-out may be taken or dropped, so the script must keep clear of it
           if (!(flags & RES_LATE) && done_cycle[j] >= 0 && timeout_units != 0 &&
               taken - done_cycle[j] > longint'(timeout_units) * 16 - 64)
@@ -974,7 +1012,8 @@
             if (flags & RES_MEASURE) measure_start[follow] = taken;
           end
         end
-        OP_RAW_RESULT: send_result(word[15:0], taken);
+        OP_RAW_RESULT: send_result(word[15:0], 1'b0, taken);
+        OP_NEXT_GAP: next_gap = int'(word[15:0]);
         OP_WAIT_SEEN: begin
           j = int'(word[55:40]);
           while (seen_cycle[j] < 0) @(posedge clk);
diff -ruN a/tb/rcd_tb_pkg.sv b/tb/rcd_tb_pkg.sv
--- a/tb/rcd_tb_pkg.sv
+++ b/tb/rcd_tb_pkg.sv
@@ -24,6 +24,7 @@
   localparam logic [7:0] OP_FIGURE          = 8'h15;
   localparam logic [7:0] OP_NOTE            = 8'h16;
   localparam logic [7:0] OP_TABLE_RACE      = 8'h17;
+  localparam logic [7:0] OP_NEXT_GAP        = 8'h18;
 
   // burst modes
   localparam int MODE_NORMAL     = 0;
@@ -40,6 +41,7 @@
   localparam int RES_LATE       = 16;
   localparam int RES_EARLY      = 32;
   localparam int RES_EXACT      = 64;
+  localparam int RES_CLOSE      = 128;
 
   // LLR ready modes
   localparam int READY_HIGH   = 0;
@@ -132,7 +134,8 @@
   localparam int WRITE_EDGES   = 3;
 
   // cycles kept between a result and a descriptor or last beat, so that the
-  // block sees them in the order the model assumes
+  // block sees them in the order the model assumes; a RES_CLOSE result and
+  // the descriptor after OP_NEXT_GAP do not wait for it
   localparam int EVENT_GAP = 24;
 
 endpackage
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -140,10 +140,25 @@
        ``REPLICA_TABLE`` reads that the core takes in the cycle in which the
        same word is written and one cycle before and after it (see *A read
        against the table write*)
+   * - ``revision``
+     - From release 1.2 on, in place of ``ahb``: the ``ahb`` script with
+       ``REVISION`` (``0x00000021``) expected at ``0x018``, then ``REVISION``
+       and the words around it as the first transfer after both resets,
+       after writes to it and to its neighbours, after ``hsize`` errors,
+       while a slot is stored, and around core and fabric resets that cut
+       its reads
    * - ``workload``
      - 76 bursts of one-, two- and three-copy packets with ``m_llr_ready``
        high and prompt results, printing ``FIGURE combine_cycles``
 
+The sign-off takes twelve runs at most, so release 1.2 replaces ``ahb``
+with ``revision``, which holds every step of ``ahb``. On the release 1.1
+RTL the ``revision`` run stops at its first read of ``0x018``:
+
+.. code-block:: text
+
+   BENCH FAIL [revision] 3891.6 ns, cycle 292, step 1, script word 18: AHB read of 018 gave 00000000, expected 00000021
+
 Stalls on the LLR stream
 ------------------------
 
@@ -204,13 +219,18 @@
 
 .. code-block:: text
 
-   PORTS cycle s_sym_ready m_llr_valid m_llr_ready m_llr_data m_llr_last m_llr_tag s_res_ready ahb_hreadyout ahb_hrdata ahb_hresp scan_out
+   PORTS cycle s_sym_ready m_llr_valid m_llr_ready m_llr_data m_llr_last m_llr_tag s_res_ready ahb_hreadyout ahb_hrdata ahb_hresp scan_out address
 
 In a two-state run the first line is:
 
 .. code-block:: text
 
-   PORTS 10 0 0 1 000000000000 0 00 0 1 00000000 0 00
+   PORTS 10 0 0 1 000000000000 0 00 0 1 00000000 0 00 -
+
+The last column is the last address phase that the slave took, such as
+``r018`` for a read of ``0x018`` or ``w01c`` for a write of ``0x01C``, and
+``-`` before the first one and after a fabric reset. It lets a comparison
+allow ``ahb_hrdata`` to differ while it holds the word of one address.
 
 In four-state runs ``ahb_hrdata`` shows ``xxxxxxxx`` until the first
 transfer that reaches the core, because its register has no reset.
@@ -289,7 +309,13 @@
 The specification leaves some timing free, so the scripts are built to not
 depend on it. Events closer than four cycles may be handled in any order, so
 a result and a descriptor or last beat are kept at least 24 cycles apart,
-and the block sees them in the order the model does. A result is sent after
+and the block sees them in the order the model does. A step about events
+close together marks its results ``RES_CLOSE``: such a result does not wait
+for that gap, and one that follows another result at once is taken in the
+next cycle, so a run of them goes one a cycle. ``OP_NEXT_GAP`` sets the
+number of cycles that the next descriptor waits after the last result taken
+in place of the 24. Such a step must have the same outcome in every order
+that the specification allows. A result is sent after
 the job's last beat unless the step tests an early result. Whenever the
 outcome would depend on whether a queued job has issued yet (a replica
 landing beside a queued pair, a pass while the packet has queued jobs), the
@@ -417,7 +443,12 @@
 ------------------------
 
 A transfer cut by ``rst_n`` may end with OKAY or ERROR, because the core may
-already have performed it. A read that ends with OKAY must return the value
+already have performed it. With flag 32 as well as flag 1 of
+``OP_CORE_RESET``, the pulse falls inside the write of ``LLR_SHIFT``:
+``rst_n`` falls half the delay field in nanoseconds after the data phase
+starts and rises 0.61 of a period after the cycles field's count of rising
+``clk`` edges, whether or not the write has ended, and the bench then waits
+for the write to end. A read that ends with OKAY must return the value
 the register held before the reset, and the bench writes a value other than
 the reset value first, so a read of the cleared register is caught. A
 transfer cut by ``hresetn`` gets no response, and one that ended before the
