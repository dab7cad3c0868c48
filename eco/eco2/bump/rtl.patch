--- a/rtl/rcd_regfile.sv
+++ b/rtl/rcd_regfile.sv
@@ -44,7 +44,7 @@
   localparam logic [31:0] ID_VALUE = 32'h52434431;
 
   // Revision word: base-layer revision in bits [7:4], metal revision in bits [3:0]
-  localparam logic [7:0] REVISION_VALUE = 8'h21;
+  localparam logic [7:0] REVISION_VALUE = 8'h22;
 
   // Word addresses
   localparam logic [9:0] WORD_ID = 10'h000;
