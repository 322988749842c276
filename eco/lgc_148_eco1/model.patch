diff -ru a/model/lgc_model_pkg.sv b/model/lgc_model_pkg.sv
--- a/model/lgc_model_pkg.sv
+++ b/model/lgc_model_pkg.sv
@@ -39,7 +39,7 @@
 
   function automatic logic [31:0] id_value(int segments);
     /* verilator no_inline_task */
-    return {16'h4C47, 8'h01, 8'(segments)};
+    return {16'h4C47, 8'h02, 8'(segments)};
   endfunction
 
   // PIXEL ARITHMETIC
@@ -104,6 +104,9 @@
       return 12'd0;
     if (duty > 4095)
       return 12'd4095;
+    // The panel's PWM driver forms no pulse shorter than four duty steps.
+    if (duty > 0 && duty < 4)
+      return 12'd4;
     return 12'(duty);
   endfunction
 
