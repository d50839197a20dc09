--- a/rtl/ingress_packer/read_scheduler.sv
+++ b/rtl/ingress_packer/read_scheduler.sv
@@ -24,7 +24,7 @@
   output logic [1023:0] out_data
 );
 
-  localparam logic [3:0] CREDIT_MAX = 4'd15;
+  localparam logic [4:0] CREDIT_MAX = 5'd31;
 
   logic [3:0] request;
   logic [3:0] first_port;   // one-hot, first in the priority order
@@ -45,9 +45,9 @@
 
   // Credit counters
   for (genvar port = 0; port < 4; port++) begin : gen_port
-    logic [3:0] credit_count;
+    logic [4:0] credit_count;
     logic       saturated;
-    logic [3:0] count_next;
+    logic [4:0] count_next;
 
     assign saturated = credit_count == CREDIT_MAX;
     assign credit_overflow[port] = credit_in[port] & saturated & ~read_grant[port];
@@ -55,20 +55,20 @@
     always_comb begin
       count_next = credit_count;
       if (credit_in[port] & ~read_grant[port] & ~saturated) begin
-        count_next = credit_count + 4'd1;
+        count_next = credit_count + 5'd1;
       end else if (~credit_in[port] & read_grant[port]) begin
-        count_next = credit_count - 4'd1;
+        count_next = credit_count - 5'd1;
       end
     end
 
     always_ff @(posedge clk) begin
       if (core_reset) begin
-        credit_count <= 4'd0;
+        credit_count <= 5'd0;
         credit_available[port] <= 1'b0;
         read_pointer[port] <= 4'd0;
       end else begin
         credit_count <= count_next;
-        credit_available[port] <= count_next != 4'd0;
+        credit_available[port] <= count_next != 5'd0;
         if (read_grant[port]) begin
           read_pointer[port] <= read_pointer[port] + 4'd1;
         end
