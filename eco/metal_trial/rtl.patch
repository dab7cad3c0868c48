--- a/rtl/rcd_regfile.sv
+++ b/rtl/rcd_regfile.sv
@@ -41,7 +41,7 @@
   input  logic        count_giveups
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h52434431;
+  localparam logic [31:0] ID_VALUE = 32'h52434432;
 
   // Word addresses
   localparam logic [9:0] WORD_ID = 10'h000;
