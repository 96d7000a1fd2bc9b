--- a/rtl/bre_regs.sv
+++ b/rtl/bre_regs.sv
@@ -1,5 +1,7 @@
 // Control, status, report and reference-table registers in the clk domain.
 // Each access from the crossing is answered with done and an error flag.
+// STATUS bits 1 (DONE), 2 (PIVOT_SAT) and 3 (COEF_SAT) are write-1-to-clear (release 1.7); a
+// saturation in the cycle of its own flag's clear sets the flag and takes its subband.
 // Register accesses finish in the next cycle, while table accesses go
 // through the sequencer's table port and finish on its ack. While BUSY is set
 // a write to CONFIG, CONTROL or REFSEQ and every table access is refused.
@@ -93,6 +95,8 @@
   logic        config_write;
   logic        irq_enable_write;
   logic        start_write;
+  logic        pivot_clear;
+  logic        coef_clear;
   logic        refseq_write;
   logic        hold_write;
   logic        table_request;
@@ -141,6 +145,8 @@
     config_write = bus_valid && bus_write && sel_config && !busy;
     irq_enable_write = bus_valid && bus_write && sel_irq_enable;
     start_write = bus_valid && bus_write && sel_control && bus_wdata[0] && !busy;
+    pivot_clear = bus_valid && bus_write && sel_status && bus_wdata[2];
+    coef_clear = bus_valid && bus_write && sel_status && bus_wdata[3];
     refseq_write = bus_valid && bus_write && sel_refseq && !busy;
     hold_write = bus_valid && sel_table && !busy && bus_write && !bus_addr[2];
     table_request = bus_valid && sel_table && !busy && !(bus_write && !bus_addr[2]);
@@ -221,6 +227,12 @@
             if (sel_status && bus_wdata[1]) begin
               done <= 1'b0;
             end
+            if (sel_status && bus_wdata[2]) begin
+              pivot_flag <= 1'b0;
+            end
+            if (sel_status && bus_wdata[3]) begin
+              coef_flag <= 1'b0;
+            end
           end
         end
       end
@@ -242,11 +254,12 @@
         coef_flag <= 1'b1;
       end
 
-      // the first saturation since START keeps its subband, also one in the cycle of START
-      if (pivot_sat && (!pivot_flag || start_write)) begin
+      // the first saturation since START or since its flag's clear keeps its subband, also one in
+      // the cycle of START or of that clear
+      if (pivot_sat && (!pivot_flag || start_write || pivot_clear)) begin
         pivot_band <= sat_band;
       end
-      if (coef_sat && (!coef_flag || start_write)) begin
+      if (coef_sat && (!coef_flag || start_write || coef_clear)) begin
         coef_band <= sat_band;
       end
 
