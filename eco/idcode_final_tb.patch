diff --git a/tb/final/final_mbist_tb.sv b/tb/final/final_mbist_tb.sv
--- a/tb/final/final_mbist_tb.sv
+++ b/tb/final/final_mbist_tb.sv
@@ -541,7 +541,7 @@ module final_mbist_tb;
 
   initial begin
     if (!$value$plusargs("expect_idcode=%h", expected_idcode)) begin
-      expected_idcode = 32'h15C7D001;
+      expected_idcode = 32'h25C7D001;
     end
     read_expected_faults();
 
