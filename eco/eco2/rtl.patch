diff -ruN a/rtl/files_ihp.f b/rtl/files_ihp.f
--- a/rtl/files_ihp.f
+++ b/rtl/files_ihp.f
@@ -1,6 +1,7 @@
 rtl/ihp/rcd_sram_512x32.sv
 rtl/ihp/rcd_sram_256x32.sv
 rtl/ihp/rcd_clock_gate.sv
+rtl/ihp/rcd_tie_bit.sv
 rtl/rcd_sync.sv
 rtl/rcd_reset_sync.sv
 rtl/rcd_symbol_store.sv
diff -ruN a/rtl/files_sky130.f b/rtl/files_sky130.f
--- a/rtl/files_sky130.f
+++ b/rtl/files_sky130.f
@@ -1,6 +1,7 @@
 rtl/sky130/rcd_sram_512x32.sv
 rtl/sky130/rcd_sram_256x32.sv
 rtl/sky130/rcd_clock_gate.sv
+rtl/sky130/rcd_tie_bit.sv
 rtl/rcd_sync.sv
 rtl/rcd_reset_sync.sv
 rtl/rcd_symbol_store.sv
diff -ruN a/rtl/ihp/rcd_tie_bit.sv b/rtl/ihp/rcd_tie_bit.sv
--- a/rtl/ihp/rcd_tie_bit.sv
+++ b/rtl/ihp/rcd_tie_bit.sv
@@ -0,0 +1,19 @@
+// Constant bit on an SG13G2 tie cell, for the revision word
+
+module rcd_tie_bit #(
+  parameter bit VALUE = 1'b0
+) (
+  output logic value
+);
+
+  if (VALUE) begin : g_high
+    sg13g2_tiehi u_cell (
+      .L_HI (value)
+    );
+  end else begin : g_low
+    sg13g2_tielo u_cell (
+      .L_LO (value)
+    );
+  end
+
+endmodule
diff -ruN a/rtl/rcd_regfile.sv b/rtl/rcd_regfile.sv
--- a/rtl/rcd_regfile.sv
+++ b/rtl/rcd_regfile.sv
@@ -43,6 +43,9 @@
 
   localparam logic [31:0] ID_VALUE = 32'h52434431;
 
+  // Revision word: base-layer revision in bits [7:4], metal revision in bits [3:0]
+  localparam logic [7:0] REVISION_VALUE = 8'h21;
+
   // Word addresses
   localparam logic [9:0] WORD_ID = 10'h000;
   localparam logic [9:0] WORD_CTRL = 10'h001;
@@ -50,6 +53,7 @@
   localparam logic [9:0] WORD_CORR_GATE = 10'h003;
   localparam logic [9:0] WORD_RESULT_TIMEOUT = 10'h004;
   localparam logic [9:0] WORD_STATUS = 10'h005;
+  localparam logic [9:0] WORD_REVISION = 10'h006;
   localparam logic [9:0] WORD_COUNTERS = 10'h008;
 
   localparam int COUNTERS = 10;
@@ -64,6 +68,7 @@
   logic [31:0] read_value;
   logic [COUNTERS-1:0] events;
   logic [31:0] counter [COUNTERS];
+  logic [7:0]  revision;
 
   assign events = {count_giveups, count_timeouts, count_dropped, count_fails, count_passes,
                    count_combines, count_jobs, count_evicted, count_malformed, count_bursts};
@@ -72,6 +77,13 @@
   // until the request has been seen low once after reset.
   assign busy = ~armed | ack | replica_rd_en | (|table_step) | (|events);
 
+  // One tie cell for each revision bit, so that a metal-only change can set a new value.
+  for (genvar i = 0; i < 8; i++) begin : g_revision
+    rcd_tie_bit #(.VALUE(REVISION_VALUE[i])) u_bit (
+      .value (revision[i])
+    );
+  end
+
   // Request decode
   assign word = req_addr[11:2];
   assign take = req & armed & ~ack & ~replica_rd_en & ~(|table_step);
@@ -129,6 +141,11 @@
       WORD_CORR_GATE: read_value[3:0] = cfg_corr_gate;
       WORD_RESULT_TIMEOUT: read_value[15:0] = cfg_result_timeout;
       WORD_STATUS: read_value = {10'd0, status_open, 4'd0, status_slots};
+      WORD_REVISION: begin
+        // A write loads zero into the read data here, as it did before the word was listed, so that
+        // ahb_hrdata after a write is the same in every release.
+        if (!req_write) read_value[7:0] = revision;
+      end
       default: begin
         for (int i = 0; i < COUNTERS; i++) begin
           if (word == WORD_COUNTERS + 10'(i)) begin
diff -ruN a/rtl/sky130/rcd_tie_bit.sv b/rtl/sky130/rcd_tie_bit.sv
--- a/rtl/sky130/rcd_tie_bit.sv
+++ b/rtl/sky130/rcd_tie_bit.sv
@@ -0,0 +1,20 @@
+// Metal-programmable constant bit on the hd library's tie cell
+
+module rcd_tie_bit #(
+  parameter bit VALUE = 1'b0
+) (
+  output logic value
+);
+
+  logic high;
+  logic low;
+
+  // The bit is set by wiring the cell's HI or LO pin, so a metal change can flip it.
+  sky130_fd_sc_hd__conb_1 u_cell (
+    .HI (high),
+    .LO (low)
+  );
+
+  assign value = VALUE ? high : low;
+
+endmodule
