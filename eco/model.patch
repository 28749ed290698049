--- a/model/cde_model_pkg.sv
+++ b/model/cde_model_pkg.sv
@@ -312,6 +312,11 @@
     end
   endfunction
 
+  // est_valid of a run, which revision 1 withholds for a result figure of 0
+  function automatic bit result_signalled(longint best_figure);
+    return best_figure != 0;
+  endfunction
+
   // register field values, start and step as 16-bit two's complement
   function automatic bit start_legal(int start, int step, int count, int blocks);
     int last;
