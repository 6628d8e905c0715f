--- a/tb/are_tb_pkg.sv
+++ b/tb/are_tb_pkg.sv
@@ -14,6 +14,7 @@
   localparam logic [7:0] REG_DROP_DUPLICATE = 8'h18;
   localparam logic [7:0] REG_OCCUPANCY = 8'h1C;
   localparam logic [7:0] REG_RESULTS = 8'h20;
+  localparam logic [7:0] REG_REVISION = 8'h24;
 
   localparam int CORE_RESET_CYCLES = 8;
   localparam int FABRIC_RESET_CYCLES = 4;
@@ -21,6 +22,7 @@
   localparam int LATENCY_LIMIT = 24;
   localparam int EGRESS_CREDITS = 5;
   localparam logic [31:0] GROUP_SIZE_RESET = 32'hAAAA_AAAA;
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_0103;
 
   localparam int OUT_HIGH = 0;
   localparam int OUT_RANDOM = 1;
@@ -2020,7 +2022,7 @@
       bit error;
       access_t accesses[$];
       logic [7:0] unmapped [6];
-      unmapped = '{8'h24, 8'h28, 8'h3C, 8'h40, 8'h80, 8'hFC};
+      unmapped = '{8'h28, 8'h2C, 8'h3C, 8'h40, 8'h80, 8'hFC};
 
       // Reset values
       $display("ahb: reset values");
@@ -2033,6 +2035,7 @@
       expect_read(REG_DROP_DUPLICATE, 32'h0, "reset value");
       expect_read(REG_OCCUPANCY, 32'h0, "reset value");
       expect_read(REG_RESULTS, 32'h0, "reset value");
+      expect_read(REG_REVISION, REVISION_VALUE, "reset value");
       foreach (unmapped[k])
         expect_read(unmapped[k], 32'h0, "unmapped address");
       check(ahb_wait_states > 0, "no AHB access had a wait state");
@@ -2055,9 +2058,11 @@
       reg_write(REG_FLOW_CLEARING, 32'hFFFF_FFFF);
       reg_write(REG_FLOW_BUSY, 32'hFFFF_FFFF);
       reg_write(REG_OCCUPANCY, 32'hFFFF_FFFF);
+      reg_write(REG_REVISION, 32'hFFFF_FFFF);
       expect_read(REG_FLOW_CLEARING, 32'h0, "read-only FLOW_CLEARING");
       expect_read(REG_FLOW_BUSY, 32'h0, "read-only FLOW_BUSY");
       expect_read(REG_OCCUPANCY, 32'h0, "read-only OCCUPANCY");
+      expect_read(REG_REVISION, REVISION_VALUE, "read-only REVISION");
       foreach (unmapped[k]) begin
         reg_write(unmapped[k], 32'hFFFF_FFFF);
         expect_read(unmapped[k], 32'h0, "unmapped address after a write");
@@ -2169,6 +2174,82 @@
       check_counters("ahb, end");
     endtask
 
+    // Run: REVISION and the words beside it
+    task test_revision();
+      logic [31:0] patterns [2];
+      logic [7:0] unmapped [6];
+      access_t accesses[$];
+      patterns = '{32'hFFFF_FFFF, 32'h0000_0000};
+      unmapped = '{8'h28, 8'h2C, 8'h64, 8'hA4, 8'hE4, 8'hFC};
+
+      // Reset values
+      $display("revision: reset values");
+      expect_read(REG_REVISION, REVISION_VALUE, "REVISION after reset");
+      expect_read(REG_RESULTS, 32'h0, "RESULTS after reset");
+      foreach (unmapped[k])
+        expect_read(unmapped[k], 32'h0, "unmapped address after reset");
+
+      // Count result beats, so that a stray clear of RESULTS shows
+      $display("revision: one 8-rank allreduce of 8 beats");
+      configure(GROUP_SIZE_RESET, 16'h0001);
+      for (int b = 0; b < 8; b++)
+        for (int r = 0; r < 8; r++)
+          model.push_random(0, r, b, 0);
+      wait_quiet(2000);
+      check(model.count_results == 8, $sformatf("%0d result beats counted, expected 8", model.count_results));
+      check_counters("revision, after traffic");
+
+      // Disable the flow, so that a write that reaches GROUP_SIZE by mistake would take effect
+      set_enables(16'h0000);
+
+      // Writes to REVISION
+      $display("revision: writes to REVISION");
+      foreach (patterns[p]) begin
+        reg_write(REG_REVISION, patterns[p]);
+        expect_read(REG_REVISION, REVISION_VALUE, $sformatf("REVISION after a write of %h", patterns[p]));
+        expect_read(REG_RESULTS, 32'(model.count_results), $sformatf("RESULTS after a REVISION write of %h", patterns[p]));
+      end
+
+      // Writes to the words above REVISION
+      $display("revision: writes to the unmapped words above REVISION");
+      foreach (unmapped[k])
+        foreach (patterns[p]) begin
+          reg_write(unmapped[k], patterns[p]);
+          expect_read(unmapped[k], 32'h0, $sformatf("unmapped address after a write of %h", patterns[p]));
+        end
+      expect_read(REG_REVISION, REVISION_VALUE, "REVISION after writes to unmapped words");
+      expect_read(REG_RESULTS, 32'(model.count_results), "RESULTS after writes to unmapped words");
+      expect_read(REG_FLOW_ENABLE, 32'h0, "FLOW_ENABLE after REVISION and unmapped writes");
+      expect_read(REG_GROUP_SIZE, GROUP_SIZE_RESET, "GROUP_SIZE after REVISION and unmapped writes");
+
+      // Back-to-back accesses around REVISION, a byte read at 0x25 among them
+      $display("revision: back-to-back accesses");
+      accesses.push_back('{write: 1'b1, address: REG_REVISION, wdata: 32'hFFFF_FFFF, size: 3'b010, rdata: '0, error: 1'b0});
+      accesses.push_back('{write: 1'b0, address: REG_REVISION, wdata: 32'h0, size: 3'b010, rdata: '0, error: 1'b0});
+      accesses.push_back('{write: 1'b0, address: REG_RESULTS, wdata: 32'h0, size: 3'b010, rdata: '0, error: 1'b0});
+      accesses.push_back('{write: 1'b1, address: 8'h28, wdata: 32'hFFFF_FFFF, size: 3'b010, rdata: '0, error: 1'b0});
+      accesses.push_back('{write: 1'b0, address: 8'h25, wdata: 32'h0, size: 3'b000, rdata: '0, error: 1'b0});
+      accesses.push_back('{write: 1'b0, address: 8'h28, wdata: 32'h0, size: 3'b010, rdata: '0, error: 1'b0});
+      ahb_run(accesses);
+      foreach (accesses[k])
+        check(!accesses[k].error && !ahb_aborted, $sformatf("back-to-back access %0d: no OKAY", k));
+      check(accesses[1].rdata === REVISION_VALUE,
+            $sformatf("REVISION read right behind its write gave %h", accesses[1].rdata));
+      check(accesses[2].rdata === 32'(model.count_results),
+            $sformatf("RESULTS read right behind a REVISION write gave %h", accesses[2].rdata));
+      check(accesses[4].rdata === REVISION_VALUE, $sformatf("byte read of REVISION at 0x25 gave %h", accesses[4].rdata));
+      check(accesses[5].rdata === 32'h0, $sformatf("read of 0x28 right behind its write gave %h", accesses[5].rdata));
+
+      // Clear RESULTS beside REVISION
+      $display("revision: clearing write to RESULTS");
+      reg_write(REG_RESULTS, 32'hFFFF_FFFF);
+      model.count_results = 0;
+      expect_read(REG_RESULTS, 32'h0, "RESULTS after its clearing write");
+      expect_read(REG_REVISION, REVISION_VALUE, "REVISION after a RESULTS write");
+      check_counters("revision, end");
+      check_occupancy("revision, end");
+    endtask
+
     // Run: resets
     task traffic_check(input string where, input int rounds);
       int groups [16];
@@ -3500,6 +3581,7 @@
         "mixed": test_mixed();
         "errors": test_errors();
         "ahb": test_ahb();
+        "revision": test_revision();
         "resets": test_resets();
         "fpspecial": test_fpspecial();
         "disable": test_disable();
