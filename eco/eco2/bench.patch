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
@@ -410,15 +410,28 @@
 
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
