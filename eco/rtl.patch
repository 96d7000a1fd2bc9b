diff -ru a/rtl/bre_ahb_slave.sv b/rtl/bre_ahb_slave.sv
--- a/rtl/bre_ahb_slave.sv
+++ b/rtl/bre_ahb_slave.sv
@@ -56,7 +56,7 @@
   assign take = hsel && hready && htrans[1] && hreadyout;
 
   always_comb begin
-    mapped = (haddr < 12'h020)
+    mapped = (haddr < 12'h024)
           || (haddr >= 12'h100 && haddr < 12'h140)
           || (haddr >= 12'h200 && haddr < 12'h300)
           || (haddr >= 12'h400 && haddr < 12'hA00)
diff -ru a/rtl/bre_regs.sv b/rtl/bre_regs.sv
--- a/rtl/bre_regs.sv
+++ b/rtl/bre_regs.sv
@@ -37,6 +37,7 @@
   input  logic              prep_done,
   input  logic              pivot_sat,
   input  logic              coef_sat,
+  input  logic [1:0]        sat_band,
 
   // report
   input  logic              report_valid,
@@ -59,11 +60,15 @@
   localparam logic [11:0] ADDR_BEST = 12'h014;
   localparam logic [11:0] ADDR_NOISE = 12'h018;
   localparam logic [11:0] ADDR_LANES = 12'h01C;
+  localparam logic [11:0] ADDR_SAT_INFO = 12'h020;
 
   logic        done;
   logic        pivot_flag;
   logic        coef_flag;
   logic        irq_enable;
+  logic        irq_enable_sat;
+  logic [1:0]  pivot_band;
+  logic [1:0]  coef_band;
   logic [31:0] hold;
   logic        tbl_pending;
   logic        tbl_high;
@@ -76,6 +81,7 @@
   logic        sel_best;
   logic        sel_noise;
   logic        sel_lanes;
+  logic        sel_sat_info;
   logic        sel_refseq;
   logic        sel_sinr;
   logic        sel_power;
@@ -86,6 +92,7 @@
   logic        refused;
   logic        config_write;
   logic        irq_enable_write;
+  logic        start_write;
   logic        refseq_write;
   logic        hold_write;
   logic        table_request;
@@ -114,6 +121,7 @@
     sel_best = bus_addr == ADDR_BEST[11:2];
     sel_noise = bus_addr == ADDR_NOISE[11:2];
     sel_lanes = bus_addr == ADDR_LANES[11:2];
+    sel_sat_info = bus_addr == ADDR_SAT_INFO[11:2];
     sel_refseq = bus_addr[11:6] == 6'h04;
     sel_sinr = bus_addr[11:7] == 5'h04;
     sel_power = bus_addr[11:7] == 5'h05;
@@ -121,7 +129,7 @@
     sel_code = bus_addr[11:10] == 2'b11;
     sel_table = sel_amat || sel_code;
     mapped = sel_id || sel_config || sel_control || sel_status || sel_irq_enable
-          || sel_best || sel_noise || sel_lanes || sel_refseq || sel_sinr
+          || sel_best || sel_noise || sel_lanes || sel_sat_info || sel_refseq || sel_sinr
           || sel_power || sel_table;
     refused = busy && (sel_table || (bus_write && (sel_config || sel_control || sel_refseq)));
   end
@@ -132,6 +140,7 @@
   always_comb begin
     config_write = bus_valid && bus_write && sel_config && !busy;
     irq_enable_write = bus_valid && bus_write && sel_irq_enable;
+    start_write = bus_valid && bus_write && sel_control && bus_wdata[0] && !busy;
     refseq_write = bus_valid && bus_write && sel_refseq && !busy;
     hold_write = bus_valid && sel_table && !busy && bus_write && !bus_addr[2];
     table_request = bus_valid && sel_table && !busy && !(bus_write && !bus_addr[2]);
@@ -148,13 +157,15 @@
     end else if (sel_status) begin
       read_value = {27'd0, prep_done, coef_flag, pivot_flag, done, busy};
     end else if (sel_irq_enable) begin
-      read_value = {31'd0, irq_enable};
+      read_value = {30'd0, irq_enable_sat, irq_enable};
     end else if (sel_best) begin
       read_value = {3'd0, best[19:15], 3'd0, best[14:10], 3'd0, best[9:5], 3'd0, best[4:0]};
     end else if (sel_noise) begin
       read_value = noise;
     end else if (sel_lanes) begin
       read_value = 32'(LANES);
+    end else if (sel_sat_info) begin
+      read_value = {16'd0, coef_flag ? coef_band : 2'd0, 6'd0, 6'd0, pivot_flag ? pivot_band : 2'd0};
     end else if (sel_refseq) begin
       read_value = refseq_words[refseq_index];
     end else if (sel_sinr) begin
@@ -174,6 +185,8 @@
       done <= 1'b0;
       pivot_flag <= 1'b0;
       coef_flag <= 1'b0;
+      pivot_band <= '0;
+      coef_band <= '0;
       tbl_req <= 1'b0;
       tbl_pending <= 1'b0;
       irq_main <= 1'b0;
@@ -229,7 +242,15 @@
         coef_flag <= 1'b1;
       end
 
-      irq_main <= done && irq_enable;
+      // the first saturation since START keeps its subband, also one in the cycle of START
+      if (pivot_sat && (!pivot_flag || start_write)) begin
+        pivot_band <= sat_band;
+      end
+      if (coef_sat && (!coef_flag || start_write)) begin
+        coef_band <= sat_band;
+      end
+
+      irq_main <= (done && irq_enable) || ((pivot_flag || coef_flag) && irq_enable_sat);
     end
   end
 
@@ -248,6 +269,7 @@
       rep_log2 <= '0;
       lambda <= '0;
       irq_enable <= 1'b0;
+      irq_enable_sat <= 1'b0;
     end else begin
       if (config_write) begin
         rep_log2 <= bus_wdata[1:0];
@@ -255,6 +277,7 @@
       end
       if (irq_enable_write) begin
         irq_enable <= bus_wdata[0];
+        irq_enable_sat <= bus_wdata[1];
       end
     end
   end
diff -ru a/rtl/bre_sequencer.sv b/rtl/bre_sequencer.sv
--- a/rtl/bre_sequencer.sv
+++ b/rtl/bre_sequencer.sv
@@ -23,6 +23,7 @@
   output logic                    prep_done,
   output logic                    pivot_sat,
   output logic                    coef_sat,
+  output logic [1:0]              sat_band,
   input  logic                    meas_done,
 
   output logic                    fetch_mode,
@@ -1243,6 +1244,12 @@
     end
   end
 
+  // The preparation works one subband at a time and moves on only after its last CHOL write, so the
+  // subband taken in the cycle that forms pivot_sat and coef_sat is the one that saturated.
+  always_ff @(posedge clk) begin
+    sat_band <= subband;
+  end
+
   // scale results for the scratch, registered once
   logic        scratch_write;
   logic [2:0]  scratch_row;
diff -ru a/rtl/dupion_bre.sv b/rtl/dupion_bre.sv
--- a/rtl/dupion_bre.sv
+++ b/rtl/dupion_bre.sv
@@ -83,6 +83,7 @@
   logic                           prep_done;
   logic                           pivot_sat;
   logic                           coef_sat;
+  logic [1:0]                     sat_band;
   logic                           report_valid;
   logic [31:0]                    report_noise;
   logic [19:0]                    report_best;
@@ -243,6 +244,7 @@
     .prep_done    (prep_done),
     .pivot_sat    (pivot_sat),
     .coef_sat     (coef_sat),
+    .sat_band     (sat_band),
     .report_valid (report_valid),
     .noise        (report_noise),
     .best         (report_best),
@@ -532,6 +534,7 @@
     .prep_done    (prep_done),
     .pivot_sat    (pivot_sat),
     .coef_sat     (coef_sat),
+    .sat_band     (sat_band),
     .meas_done    (meas_done),
     .fetch_mode   (fetch_mode),
     .fetch_ce     (fetch_ce),
