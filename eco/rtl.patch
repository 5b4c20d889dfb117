--- a/rtl/azc_snapshot.sv
+++ b/rtl/azc_snapshot.sv
@@ -139,6 +139,8 @@
   );
 
   // Serve START and STOP. Out of reset, wait for the request to be low so that a stale one is never served.
+  // Drop a START whose request falls before the engine has started. Before its acknowledge the pclk side
+  // lowers a request only on a reset, and presetn may have reset the configuration under it.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       cstate       <= C_WAIT_LOW;
@@ -173,7 +175,10 @@
 
         // Change no solver input while a discarded line is still being solved
         C_WAIT_SOLVER: begin
-          if (!solver_busy && !solver_done) begin
+          if (!request_sync) begin
+            cstate     <= C_IDLE;
+            engine_req <= 1'b0;
+          end else if (!solver_busy && !solver_done) begin
             cstate     <= C_LOAD;
             geom_error <= 1'b0;
             engine_req <= 1'b1;
@@ -185,18 +190,26 @@
           if (engine_read) begin
             read_word <= read_word + 4'd1;
           end
-          if (engine_rvalid && load_word == 4'(WORDS - 1)) begin
+          if (!request_sync) begin
+            cstate     <= C_IDLE;
+            engine_req <= 1'b0;
+          end else if (engine_rvalid && load_word == 4'(WORDS - 1)) begin
             cstate     <= C_CHECK;
             engine_req <= 1'b0;
           end
         end
 
         C_CHECK: begin
-          cstate <= C_ACK;
-          if (range_error || interval_sum != {1'b0, period, 6'd0}) begin
-            geom_error <= 1'b1;
+          if (!request_sync) begin
+            cstate     <= C_IDLE;
+            engine_req <= 1'b0;
           end else begin
-            engine_start <= 1'b1;
+            cstate <= C_ACK;
+            if (range_error || interval_sum != {1'b0, period, 6'd0}) begin
+              geom_error <= 1'b1;
+            end else begin
+              engine_start <= 1'b1;
+            end
           end
         end
 
@@ -211,7 +224,7 @@
     end
   end
 
-  assign capture     = (cstate == C_WAIT_SOLVER) && !solver_busy && !solver_done;
+  assign capture     = (cstate == C_WAIT_SOLVER) && request_sync && !solver_busy && !solver_done;
   assign engine_read = (cstate == C_LOAD) && engine_grant && (read_word < 4'(WORDS));
   assign engine_addr = read_word;
 
