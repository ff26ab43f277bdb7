diff --git a/tb/pheasant_bru_tb.sv b/tb/pheasant_bru_tb.sv
index 347fa1d..41f7913 100644
--- a/tb/pheasant_bru_tb.sv
+++ b/tb/pheasant_bru_tb.sv
@@ -211,8 +211,8 @@ module pheasant_bru_tb;
       $display("BENCH FAIL: no +test given");
       $finish;
     end
-    core_file = {"tests/cases/", test_name, ".core.hex"};
-    reg_file = {"tests/cases/", test_name, ".reg.hex"};
+    core_file = {"build/eco/src/tests/cases/", test_name, ".core.hex"};
+    reg_file = {"build/eco/src/tests/cases/", test_name, ".reg.hex"};
     foreach (core_words[index])
       core_words[index] = '0;
     foreach (reg_words[index])
