--- a/tb/credit_decoder.sv
+++ b/tb/credit_decoder.sv
@@ -10,7 +10,7 @@
 
   import ingress_packer_tb_pkg::*;
 
-  localparam int CREDIT_MAX = 15;
+  localparam int CREDIT_MAX = 31;
 
   // Settings that a run may change
   int  depth[4] = '{8, 8, 8, 8};
@@ -29,6 +29,14 @@
   int  outstanding[4];
   int  extra_credits[4];
 
+  // The design's counters, rebuilt three cycles late, when the bus shows
+  // whether the port had a grant in the cycle of a credit. Only then can a
+  // credit at the maximum be told refused or used.
+  int     counter[4];
+  bit     credit_taken[8][4];
+  longint refused_credits[4];
+  longint credits_with_grant_at_maximum[4];
+
   longint cycle = 0;
   longint reset_low_cycle = 0;
   longint reset_high_cycle = -1;
@@ -63,6 +71,9 @@
       owed[p] = depth[p];
       outstanding[p] = 0;
       extra_credits[p] = 0;
+      counter[p] = 0;
+      refused_credits[p] = 0;
+      credits_with_grant_at_maximum[p] = 0;
       words[p] = 0;
       credits_accepted[p] = 0;
       slot_phase[p] = -1;
@@ -71,6 +82,7 @@
       bus_history[i] = -1;
       for (int p = 0; p < 4; p++) begin
         credit_history[i][p] = 0;
+        credit_taken[i][p] = 0;
       end
     end
   end
@@ -130,7 +142,9 @@
 
   // Sample the bus and the credits the design saw in this cycle
   always @(posedge clk_core) begin
+    int granted;
     cycle = cycle + 1;
+    granted = -1;
 
     if (core_rst_n !== 1'b1 && pin_high) begin
       reset_low_cycle = cycle;
@@ -142,11 +156,11 @@
     pin_high = (core_rst_n === 1'b1);
 
     for (int p = 0; p < 4; p++) begin
+      credit_taken[cycle % 8][p] = 0;
       if (credit_return[p] === 1'b1 && !credit_refused(cycle)) begin
-        if (outstanding[p] < CREDIT_MAX) begin
-          outstanding[p]++;
-          credits_accepted[p]++;
-        end
+        outstanding[p]++;
+        credits_accepted[p]++;
+        credit_taken[cycle % 8][p] = 1;
       end
     end
 
@@ -164,8 +178,10 @@
         fail($sformatf("out_valid high in cycle %0d (port %0d word %0d), core_rst_n low in cycles %0d to %0d", cycle,
                        p, words[p], reset_low_cycle, reset_high_cycle > reset_low_cycle ? reset_high_cycle - 1 : cycle));
       end else if (outstanding[p] <= 0) begin
+        granted = p;
         fail($sformatf("port %0d word in cycle %0d without a credit", p, cycle));
       end else begin
+        granted = p;
         outstanding[p]--;
         words[p]++;
         if (logging) begin
@@ -179,6 +195,29 @@
       end
     end
 
+    // Counters as of the grant that this bus cycle shows
+    if (cycle > 3) begin
+      for (int p = 0; p < 4; p++) begin
+        bit credit;
+        bit grant;
+        credit = credit_taken[(cycle - 3) % 8][p];
+        grant = granted == p;
+        if (credit && !grant && counter[p] == CREDIT_MAX) begin
+          outstanding[p]--;
+          credits_accepted[p]--;
+          refused_credits[p]++;
+        end else begin
+          if (credit && grant && counter[p] == CREDIT_MAX) begin
+            credits_with_grant_at_maximum[p]++;
+          end
+          counter[p] = counter[p] + int'(credit) - int'(grant);
+          if (counter[p] < 0) begin
+            counter[p] = 0;
+          end
+        end
+      end
+    end
+
     // Core reset clears the decoder's credit side with the pin
     if (core_rst_n !== 1'b1) begin
       for (int p = 0; p < 4; p++) begin
@@ -187,6 +226,7 @@
         release_cycle[p].delete();
         if (cycle >= reset_low_cycle + 3) begin
           outstanding[p] = 0;
+          counter[p] = 0;
         end
       end
     end
--- a/tb/ingress_packer_tb.sv
+++ b/tb/ingress_packer_tb.sv
@@ -1418,7 +1418,7 @@
     end
     enable_ports(4'h0);
     repeat (400) @(posedge clk_core);
-    for (int k = 0; k < 8; k++) begin
+    for (int k = decoder.outstanding[0]; k <= decoder.CREDIT_MAX; k++) begin
       @(posedge clk_core);
       decoder.give(4'hF);
     end
@@ -2119,8 +2119,107 @@
     decoder.logging = 0;
   endtask
 
+  // Port 3 is taken to the maximum while every port has words waiting, and
+  // then gets a credit only in the cycles of its own grants. With all four
+  // ports asking, the grants go round in a fixed order, so the grant of a
+  // cycle is that of four cycles earlier, which the bus shows three cycles
+  // after it.
+  function automatic bit granted_in(longint grant_cycle, int p);
+    for (int i = decoder.bus_cycle.size() - 1; i >= 0 && decoder.bus_cycle[i] >= grant_cycle + 3; i--) begin
+      if (decoder.bus_cycle[i] == grant_cycle + 3) begin
+        return decoder.bus_port[i] == p;
+      end
+    end
+    return 0;
+  endfunction
+
+  task automatic credits_at_maximum(int wanted);
+    longint refused;
+    longint with_grant;
+    longint words[4];
+    int extra[4];
+    int given[4];
+    int planned;
+    core_step();
+    decoder.start_log();
+    refused = decoder.refused_credits[3];
+    with_grant = decoder.credits_with_grant_at_maximum[3];
+    for (int p = 0; p < 4; p++) begin
+      words[p] = decoder.words[p];
+      extra[p] = decoder.extra_credits[p];
+      given[p] = 0;
+    end
+
+    // Ports 0 to 2 build up enough credits to keep asking throughout
+    repeat (12) begin
+      decoder.give(4'b0111);
+      core_step();
+    end
+    for (int p = 0; p < 3; p++) begin
+      given[p] = 12;
+    end
+
+    planned = 0;
+    for (int step = 0; planned < wanted && step < 400; step++) begin
+      longint now;
+      int count;
+      logic [3:0] mask;
+      now = decoder.cycle;
+
+      // Port 3's counter at the start of the next cycle
+      count = decoder.counter[3];
+      for (longint c = now - 2; c <= now; c++) begin
+        count += int'(decoder.credit_taken[c % 8][3]) - int'(granted_in(c - 4, 3));
+      end
+
+      mask = (step % 4 == 0) ? 4'b0111 : 4'b0000;
+      if (count < decoder.CREDIT_MAX || granted_in(now - 3, 3)) begin
+        mask[3] = 1;
+        if (count == decoder.CREDIT_MAX) begin
+          planned++;
+        end
+      end
+      for (int p = 0; p < 4; p++) begin
+        given[p] += int'(mask[p]);
+      end
+      decoder.give(mask);
+      core_step();
+    end
+    if (planned < wanted) begin
+      fail($sformatf("port 3 reached the credit maximum with a grant %0d times, wanted %0d", planned, wanted));
+    end
+    note($sformatf("port 3 took %0d credits at the maximum in cycles of its own grants", planned));
+
+    // Each credit carries one word, the 31 that port 3 holds at the end included
+    repeat (400) @(posedge clk_core);
+    decoder.logging = 0;
+    for (int p = 0; p < 4; p++) begin
+      if (decoder.words[p] - words[p] != given[p] || decoder.outstanding[p] != 0) begin
+        fail($sformatf("port %0d: %0d words on %0d credits, %0d credits left", p, decoder.words[p] - words[p],
+                       given[p], decoder.outstanding[p]));
+      end
+    end
+    if (decoder.refused_credits[3] != refused) begin
+      fail($sformatf("port 3: %0d credits refused at the maximum with a grant", decoder.refused_credits[3] - refused));
+    end
+    if (decoder.credits_with_grant_at_maximum[3] - with_grant != planned) begin
+      fail($sformatf("port 3: %0d credits met a grant at the maximum, planned %0d",
+                     decoder.credits_with_grant_at_maximum[3] - with_grant, planned));
+    end
+    settle();
+    ring.expect_read(0, TOP_ERROR, 32'hF, 32'h0, "TOP_ERROR after credits with grants at the maximum");
+
+    // Credits beyond the decoder's buffer came back as owed ones with their
+    // words, and are taken off again so that it keeps its depth
+    for (int p = 0; p < 4; p++) begin
+      decoder.owed[p] -= decoder.extra_credits[p] - extra[p];
+    end
+  endtask
+
   task automatic test_credit_stall();
     logic [31:0] value;
+    longint refused;
+    longint bus_words;
     default_settings();
     permute_maps();
     interval = '{64, 96, 128, 80};
@@ -2152,6 +2251,7 @@
     decoder.give(4'b0010);
     expect_bus(decoder.cycle, '{1, 1}, "credits in two cycles");
     decoder.logging = 0;
+    credits_at_maximum(8);
 
     // Credits back: in order after whole-word drops, alignment kept
     decoder.hold_all(0);
@@ -2175,27 +2275,37 @@
     if (decoder.outstanding[3] != decoder.depth[3]) begin
       fail($sformatf("port 3 holds %0d credits after draining, expected %0d", decoder.outstanding[3], decoder.depth[3]));
     end
-    for (int k = decoder.outstanding[3]; k < 15; k++) begin
+    for (int k = decoder.outstanding[3]; k < decoder.CREDIT_MAX; k++) begin
       @(posedge clk_core);
       decoder.give(4'b1000);
     end
     settle();
-    ring.expect_read(0, TOP_ERROR, 32'hF, 32'h0, "TOP_ERROR with 15 credits");
+    ring.expect_read(0, TOP_ERROR, 32'hF, 32'h0, $sformatf("TOP_ERROR with %0d credits", decoder.CREDIT_MAX));
+    refused = decoder.refused_credits[3];
     @(posedge clk_core);
     decoder.give(4'b1000);
     settle();
     ring.expect_read(0, TOP_ERROR, 32'hF, 32'h8, "TOP_ERROR after a credit at the maximum");
+    if (decoder.refused_credits[3] != refused + 1 || decoder.outstanding[3] != decoder.CREDIT_MAX) begin
+      fail($sformatf("port 3: %0d credits refused at the maximum, %0d held, expected 1 and %0d",
+                     decoder.refused_credits[3] - refused, decoder.outstanding[3], decoder.CREDIT_MAX));
+    end
     ring.write(0, TOP_ERROR, 32'h8);
     ring.expect_read(0, TOP_ERROR, 32'hF, 32'h0, "TOP_ERROR cleared");
 
-    // The fifteen stored credits carry exactly fifteen words
+    // The stored credits carry exactly as many words
     decoder.hold[3] = 1;
     scoreboard.drops_allowed[3] = 1;
     scoreboard.expect_realign(3);
     mark_words();
+    bus_words = decoder.words[3];
     enable_ports(4'hF);
-    wait_words(4'b1000, 15, 3000.0, "port 3 on stored credits", 1);
+    wait_words(4'b1000, decoder.CREDIT_MAX, 3000.0, "port 3 on stored credits", 1);
     repeat (200) @(posedge clk_core);
+    if (decoder.words[3] - bus_words != decoder.CREDIT_MAX || decoder.outstanding[3] != 0) begin
+      fail($sformatf("port 3: %0d words on %0d stored credits, %0d credits left",
+                     decoder.words[3] - bus_words, decoder.CREDIT_MAX, decoder.outstanding[3]));
+    end
     decoder.hold[3] = 0;
     wait_words(4'b1000, 40, 3000.0, "port 3 with credits flowing again");
     scoreboard.drops_allowed[3] = 0;
