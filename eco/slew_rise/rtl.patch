diff --git a/rtl/ltm_solver.v b/rtl/ltm_solver.v
index 446945e..33ad275 100644
--- a/rtl/ltm_solver.v
+++ b/rtl/ltm_solver.v
@@ -102,6 +102,9 @@ module ltm_solver #(
         begin
             step = $signed({1'b0, target}) - $signed({1'b0, code});
             step = step >>> shift;
+            // a rise that the shift leaves at 0 still steps by one code
+            if (step == 13'sd0 && target > code)
+                step = 13'sd1;
             slew = code + step[11:0];
         end
     endfunction
