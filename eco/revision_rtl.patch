--- a/rtl/are_regs.sv
+++ b/rtl/are_regs.sv
@@ -31,6 +31,10 @@
   localparam logic [5:0] DROP_DUPLICATE = 6'h06;
   localparam logic [5:0] OCCUPANCY      = 6'h07;
   localparam logic [5:0] RESULTS        = 6'h08;
+  localparam logic [5:0] REVISION       = 6'h09;
+
+  // Release 1.3
+  localparam logic [31:0] REVISION_VALUE = 32'h00000103;
 
   logic [15:0] count_disabled;
   logic [15:0] count_rank;
@@ -134,6 +138,7 @@
         DROP_DUPLICATE: access_rdata <= {16'd0, count_duplicate};
         OCCUPANCY:      access_rdata <= {5'd0, occupancy_fifo, 3'd0, occupancy_queue, 5'd0, occupancy_slots};
         RESULTS:        access_rdata <= count_results;
+        REVISION:       access_rdata <= REVISION_VALUE;
         default:        access_rdata <= 32'd0;
       endcase
     end
