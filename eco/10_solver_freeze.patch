--- a/rtl/orx_solver.v
+++ b/rtl/orx_solver.v
@@ -101,7 +101,11 @@
         end else begin
             case (phase)
                 PHASE_IDLE: begin
-                    if (start) begin
+                    // SWEEPS = 0 freezes adaptation: the solve ends at once,
+                    // with no access to the sums and no increment.
+                    if (start && (cfg_sweeps == 4'd0)) begin
+                        phase_next = PHASE_DONE;
+                    end else if (start) begin
                         phase_next = PHASE_INIT;
                     end
                 end
