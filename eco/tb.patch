--- a/tb/dupion_bre_tb.sv
+++ b/tb/dupion_bre_tb.sv
@@ -12,6 +12,7 @@
   localparam logic [11:0] BEST_ADDR = 12'h014;
   localparam logic [11:0] NOISE_ADDR = 12'h018;
   localparam logic [11:0] LANES_ADDR = 12'h01C;
+  localparam logic [11:0] SAT_INFO_ADDR = 12'h020;
   localparam logic [11:0] REFSEQ_ADDR = 12'h100;
   localparam logic [11:0] SINR_ADDR = 12'h200;
   localparam logic [11:0] POWER_ADDR = 12'h280;
@@ -19,8 +20,14 @@
   localparam logic [11:0] CODE_ADDR = 12'hC00;
   localparam logic [31:0] ID_VALUE = 32'h4252_4501;
 
+  localparam int DONE_BIT = 1;
   localparam int PIVOT_SAT_BIT = 2;
+  localparam int COEF_SAT_BIT = 3;
   localparam int PREP_DONE_BIT = 4;
+  localparam logic [31:0] IRQ_DONE = 32'h1;
+  localparam logic [31:0] IRQ_SAT = 32'h2;
+  localparam logic [31:0] PIVOT_FIELD = 32'h0000_0003;
+  localparam logic [31:0] COEF_FIELD = 32'h0000_FF00;
 
   localparam int AMAT_ENTRIES = 384;
   localparam int CODE_ENTRIES = 256;
@@ -133,6 +140,7 @@
   int case_beats [CASE_SLOTS];
   logic [127:0] case_est [CASE_SLOTS][SET_BEATS];
   logic [31:0] case_report [CASE_SLOTS][REPORT_WORDS];
+  logic [31:0] case_sat_info [CASE_SLOTS];
   string case_label [CASE_SLOTS];
 
   // Main clock domain
@@ -148,6 +156,7 @@
   int rst_low_left = 16;
   longint rst_fall_tick = 0;
   longint rst_rise_tick = -1000;
+  longint rst_rise_hcycle = -1000;
 
   // LLR bus
   logic [263:0] llr_history [3];
@@ -185,6 +194,11 @@
   longint irq_rise_cycle = -1;
   logic irq_last = 1'b0;
 
+  // irq at each hclk tick, kept for the last 256 ticks
+  logic irq_trace [256];
+  longint irq_rise_hcycle = -1;
+  logic irq_hlast = 1'b0;
+
   // AHB master
   //
   // Transfers are queued and issued in order with the usual pipelining: the address phase
@@ -219,6 +233,7 @@
   int ahb_result [int];
   logic [31:0] ahb_rdata [int];
   longint ahb_taken_tick [int];
+  longint ahb_done_tick [int];
   longint hcycle = 0;
   bit ahb_checks = 1'b0;
   bit bus_took = 1'b0;
@@ -231,6 +246,7 @@
   int other_left = 0;
   int hreset_low_left = 8;
   int hreset_low_ticks = 0;
+  longint hreset_fall_tick = -1000;
   longint hreset_rise_tick = -1000;
 
   // test state
@@ -285,6 +301,7 @@
         BEST_ADDR: return "BEST";
         NOISE_ADDR: return "NOISE";
         LANES_ADDR: return "LANES";
+        SAT_INFO_ADDR: return "SAT_INFO";
         default: return $sformatf("address 0x%03h", address);
       endcase
     endfunction
@@ -318,11 +335,12 @@
       end
     endtask
 
-    static task automatic load_case(int slot, string name);
+    // Only the cases of release 1.2, in eco/cases, carry SAT_INFO.
+    static task automatic load_case(int slot, string name, string root = "tests/cases/");
       string folder;
       logic [127:0] values [$];
       int repetitions;
-      folder = {"tests/cases/", name, "/"};
+      folder = {root, name, "/"};
       case_label[slot] = name;
       read_hex_file({folder, "config.hex"}, 1, values);
       case_config[slot] = values[0][31:0];
@@ -340,6 +358,11 @@
       for (int b = 0; b < SET_BEATS; b++) case_est[slot][b] = values[b];
       read_hex_file({folder, "report.hex"}, REPORT_WORDS, values);
       for (int r = 0; r < REPORT_WORDS; r++) case_report[slot][r] = values[r][31:0];
+      case_sat_info[slot] = 'x;
+      if (root == "eco/cases/") begin
+        read_hex_file({folder, "sat_info.hex"}, 1, values);
+        case_sat_info[slot] = values[0][31:0];
+      end
       $display("case %s: CONFIG 0x%08h, %0d beats", name, case_config[slot], case_beats[slot]);
     endtask
 
@@ -919,7 +942,7 @@
     endtask
 
     static function automatic bit unmapped(int address);
-      return (address >= 12'h020 && address < 12'h100) || (address >= 12'h140 && address < 12'h200) ||
+      return (address >= 12'h024 && address < 12'h100) || (address >= 12'h140 && address < 12'h200) ||
              (address >= 12'h300 && address < 12'h400) || (address >= 12'hA00 && address < 12'hC00);
     endfunction
 
@@ -934,9 +957,12 @@
       logic [31:0] pattern [REFSEQ_WORDS];
       logic [31:0] held;
       logic [31:0] status;
+      logic [31:0] status_again;
+      int id;
       longint deadline;
       read_lanes();
       check_reset_values();
+      void'(read_ok(SAT_INFO_ADDR, 32'h0));
 
       // IDLE and BUSY transfers get a zero-wait OKAY, and another slave's transfers are not ours
       void'(issue(CONFIG_ADDR, 1'b1, 32'hFFFF_FFFF, EXPECT_OKAY, '0, '0, SIZE_WORD, TRANS_IDLE));
@@ -962,8 +988,12 @@
       void'(write_ok(CONFIG_ADDR, 32'h0400_0002));
       void'(read_ok(CONFIG_ADDR, 32'h0400_0002));
       void'(write_ok(IRQ_ENABLE_ADDR, 32'hFFFF_FFFF));
-      void'(read_ok(IRQ_ENABLE_ADDR, 32'h1));
+      void'(read_ok(IRQ_ENABLE_ADDR, 32'h3));
       void'(write_ok(IRQ_ENABLE_ADDR, 32'hFFFF_FFFE));
+      void'(read_ok(IRQ_ENABLE_ADDR, 32'h2));
+      void'(write_ok(IRQ_ENABLE_ADDR, 32'hFFFF_FFFD));
+      void'(read_ok(IRQ_ENABLE_ADDR, 32'h1));
+      void'(write_ok(IRQ_ENABLE_ADDR, 32'hFFFF_FFFC));
       void'(read_ok(IRQ_ENABLE_ADDR, 32'h0));
       void'(write_ok(STATUS_ADDR, 32'hFFFF_FFFF));
       void'(read_ok(STATUS_ADDR, 32'h0));
@@ -981,12 +1011,15 @@
       void'(write_ok(BEST_ADDR, 32'hFFFF_FFFF));
       void'(write_ok(NOISE_ADDR, 32'hFFFF_FFFF));
       void'(write_ok(LANES_ADDR, 32'hFFFF_FFFF));
+      void'(write_ok(SAT_INFO_ADDR, 32'hFFFF_FFFF));
       for (int j = 0; j < BEAMS; j = j + 5) begin
         void'(write_ok(SINR_ADDR + 12'(4 * j), 32'hFFFF_FFFF));
         void'(write_ok(POWER_ADDR + 12'(4 * j), 32'hFFFF_FFFF));
       end
       void'(read_ok(ID_ADDR, ID_VALUE));
       void'(read_ok(LANES_ADDR, lanes));
+      void'(read_ok(SAT_INFO_ADDR, 32'h0));
+      void'(read_ok(STATUS_ADDR, 32'h0));
       void'(read_ok(BEST_ADDR, 32'h0));
       void'(read_ok(NOISE_ADDR, 32'h0));
       for (int j = 0; j < BEAMS; j = j + 5) begin
@@ -1088,10 +1121,26 @@
         fail($sformatf("STATUS 0x%08h after START with no beats, expected BUSY and PREP_DONE", status));
       end
 
+      // The random tables may saturate the preparation. Their subbands are not known here, so
+      // SAT_INFO is only held to its fields and flags, and irq stays low until SAT is enabled.
+      id = read_any(SAT_INFO_ADDR);
+      ahb_wait(id);
+      if (ahb_result[id] == RESULT_OKAY) check_sat_fields(ahb_rdata[id], status, "after the preparation of random tables");
+      read_value(STATUS_ADDR, status_again);
+      if (status_again !== status) fail($sformatf("STATUS 0x%08h, then 0x%08h with no event between", status, status_again));
+      if (status[COEF_SAT_BIT:PIVOT_SAT_BIT] != 0) begin
+        if (irq !== 1'b0) fail("irq high with a saturation flag while IRQ_ENABLE.SAT is clear");
+        irq_write_step(IRQ_ENABLE_ADDR, IRQ_DONE | IRQ_SAT, 1'b0, 1'b1, "IRQ_ENABLE.SAT was set with a flag");
+        irq_write_step(IRQ_ENABLE_ADDR, IRQ_DONE, 1'b1, 1'b0, "IRQ_ENABLE.SAT was cleared");
+      end else begin
+        $display("the random tables saturate nothing, so irq from SAT is not tried in this run");
+      end
+
       // a main reset ends BUSY, clears the registers and keeps the tables
       main_reset_pulse(8);
       wait_alive(error_count);
       check_reset_values();
+      void'(read_ok(SAT_INFO_ADDR, 32'h0));
       check_table_images(3);
       void'(read_ok(AMAT_ADDR + 12'(4 * 4), amat_image[4]));
       void'(read_ok(AMAT_ADDR + 12'(4 * 5), amat_image[5]));
@@ -1100,6 +1149,409 @@
       ahb_sync();
     endtask
 
+    // Saturation report
+
+    static function automatic logic [31:0] flag_of_field(logic [31:0] field);
+      return (field == PIVOT_FIELD) ? (32'h1 << PIVOT_SAT_BIT) : (32'h1 << COEF_SAT_BIT);
+    endfunction
+
+    // The kind that saturates first is the one in the lower subband.
+    static function automatic logic [31:0] first_field(int slot);
+      return (case_sat_info[slot][1:0] < case_sat_info[slot][15:14]) ? PIVOT_FIELD : COEF_FIELD;
+    endfunction
+
+    static task automatic check_sat_fields(logic [31:0] sat_info, logic [31:0] status, string when);
+      if ((sat_info & ~(PIVOT_FIELD | COEF_FIELD)) != 0 || sat_info[13:8] != 0 ||
+          (!status[PIVOT_SAT_BIT] && (sat_info & PIVOT_FIELD) != 0) || (!status[COEF_SAT_BIT] && (sat_info & COEF_FIELD) != 0)) begin
+        fail($sformatf("SAT_INFO 0x%08h with STATUS 0x%08h %s", sat_info, status, when));
+      end
+    endtask
+
+    // irq takes a change of its condition two or three hclk cycles after the clk domain, so it
+    // keeps its level for two cycles after the address phase of the transfer that makes the
+    // change, and has the new level two cycles after the transfer completes.
+    static task automatic expect_irq(int id, logic old_level, logic new_level, string what);
+      ahb_wait(id);
+      wait (hcycle >= ahb_done_tick[id] + 6);
+      for (longint tick = ahb_taken_tick[id]; tick <= hcycle; tick++) begin
+        if (tick <= ahb_taken_tick[id] + 2 && irq_trace[tick % 256] !== old_level) begin
+          fail($sformatf("irq %b at hclk cycle %0d, %0d after the address phase, before %s could reach it",
+                         irq_trace[tick % 256], tick, tick - ahb_taken_tick[id], what));
+        end
+        if (tick >= ahb_done_tick[id] + 2 && irq_trace[tick % 256] !== new_level) begin
+          fail($sformatf("irq %b at hclk cycle %0d, %0d after the transfer completed, after %s",
+                         irq_trace[tick % 256], tick, tick - ahb_done_tick[id], what));
+        end
+      end
+    endtask
+
+    // One write alone on a settled bus, and irq judged against it.
+    static task automatic irq_write_step(logic [11:0] address, logic [31:0] data, logic old_level, logic new_level, string what);
+      int id;
+      ahb_sync();
+      wait_hclk(4);
+      id = write_ok(address, data);
+      expect_irq(id, old_level, new_level, what);
+    endtask
+
+    static task automatic wait_status(int bit_index, int limit, output logic [31:0] status);
+      longint deadline;
+      deadline = cycle + longint'(limit);
+      read_value(STATUS_ADDR, status);
+      while (!status[bit_index] && cycle < deadline) begin
+        wait_cycles(200);
+        read_value(STATUS_ADDR, status);
+      end
+      if (!status[bit_index]) begin
+        fail($sformatf("STATUS 0x%08h, bit %0d still clear after %0d clk cycles", status, bit_index, limit));
+        finish_run();
+      end
+    endtask
+
+    // START with IRQ_ENABLE.SAT set: the flags of the last measurement clear with it, so irq falls,
+    // and SAT_INFO reads 0 until the first saturation.
+    static task automatic start_saturating(int slot, logic irq_before);
+      int id;
+      ahb_sync();
+      wait_hclk(4);
+      id = write_ok(CONTROL_ADDR, 32'h1);
+      est_expect.push_back(slot);
+      last_beat_cycle = -1;
+      irq_rise_hcycle = -1;
+      expect_irq(id, irq_before, 1'b0, "START cleared the flags");
+      void'(read_ok(STATUS_ADDR, 32'h1));
+      void'(read_ok(SAT_INFO_ADDR, 32'h0));
+      ahb_sync();
+    endtask
+
+    // The first saturation raises irq alone: the other kind comes a subband later.
+    static task automatic wait_first_saturation(int slot);
+      longint deadline;
+      logic [31:0] field;
+      field = first_field(slot);
+      deadline = cycle + 12000;
+      wait (irq === 1'b1 || cycle > deadline);
+      if (irq !== 1'b1) begin
+        fail($sformatf("no irq within 12000 clk cycles of START with IRQ_ENABLE.SAT set (case %s)", case_label[slot]));
+        finish_run();
+      end
+      void'(read_ok(STATUS_ADDR, 32'h1 | flag_of_field(field), 32'h1F));
+      void'(read_ok(SAT_INFO_ADDR, case_sat_info[slot] & field));
+      ahb_sync();
+    endtask
+
+    // After the preparation both fields hold their first subband, whatever saturated later.
+    static task automatic check_prepared(int slot);
+      logic [31:0] status;
+      wait_status(PREP_DONE_BIT, 12000, status);
+      if ((status & 32'h1F) !== (case_report[slot][0] | 32'h1)) begin
+        fail($sformatf("STATUS 0x%08h after the preparation of case %s, expected 0x%08h", status, case_label[slot],
+                       case_report[slot][0] | 32'h1));
+      end
+      void'(read_ok(SAT_INFO_ADDR, case_sat_info[slot]));
+      ahb_sync();
+    endtask
+
+    static task automatic check_sat_report(int slot);
+      check_report(slot);
+      if (!$isunknown(case_sat_info[slot])) void'(read_ok(SAT_INFO_ADDR, case_sat_info[slot]));
+      ahb_sync();
+    endtask
+
+    // SAT_INFO and STATUS are read in turn from `delay` hclk cycles after START until irq has
+    // risen for the first saturation. The irq edge dates the flag to two or three hclk cycles
+    // before it, so a read that completed three cycles before the edge must show the field and
+    // flag clear, and one whose address phase was taken two cycles before the edge or later must
+    // show them set. Reads between are free, but the fields only ever take their case's value
+    // and nothing clears again. The preparation is then ended by a main reset.
+    static task automatic watch_preparation(int slot, int delay, output longint rise_after, output int between,
+                                            output int between_set);
+      int ids [$];
+      int id;
+      int error_count;
+      longint start_tick;
+      longint rise;
+      logic [31:0] field;
+      logic [31:0] flag;
+      logic [31:0] seen;
+      logic [31:0] shown;
+      logic [31:0] value;
+      bit early;
+      bit late;
+      field = first_field(slot);
+      flag = flag_of_field(field);
+      if ((case_sat_info[slot] & field) == 0) begin
+        fail($sformatf("case %s saturates first in subband 0, where SAT_INFO cannot show it", case_label[slot]));
+        finish_run();
+      end
+      void'(write_ok(CONFIG_ADDR, case_config[slot]));
+      void'(write_ok(IRQ_ENABLE_ADDR, IRQ_SAT));
+      void'(read_ok(SAT_INFO_ADDR, 32'h0));
+      ahb_sync();
+      wait_hclk(4);
+      if (irq !== 1'b0) fail("irq high before START with the flags clear");
+      irq_rise_hcycle = -1;
+      id = write_ok(CONTROL_ADDR, 32'h1);
+      ahb_wait(id);
+      start_tick = ahb_done_tick[id];
+      wait_hclk(delay);
+      while ((irq_rise_hcycle < 0 || hcycle < irq_rise_hcycle + 24) && hcycle < start_tick + 6000) begin
+        ids.push_back(read_any(SAT_INFO_ADDR));
+        id = read_any(STATUS_ADDR);
+        ids.push_back(id);
+        ahb_wait(id);
+      end
+      if (irq_rise_hcycle < 0) begin
+        fail($sformatf("no irq within 6000 hclk cycles of START for the saturations of case %s", case_label[slot]));
+        finish_run();
+      end
+      rise = irq_rise_hcycle;
+      rise_after = rise - start_tick;
+
+      seen = '0;
+      between = 0;
+      between_set = 0;
+      // a read that got ERROR has failed already and shows nothing
+      foreach (ids[n]) begin
+        id = ids[n];
+        if (ahb_result[id] != RESULT_OKAY) continue;
+        value = ahb_rdata[id];
+        early = ahb_done_tick[id] <= rise - 3;
+        late = ahb_taken_tick[id] >= rise - 2;
+        if (transfer_address[id] == SAT_INFO_ADDR) begin
+          if ((value & ~(PIVOT_FIELD | COEF_FIELD)) != 0 || ((value & PIVOT_FIELD) != 0 && (value & PIVOT_FIELD) != (case_sat_info[slot] & PIVOT_FIELD)) ||
+              ((value & COEF_FIELD) != 0 && (value & COEF_FIELD) != (case_sat_info[slot] & COEF_FIELD))) begin
+            fail($sformatf("SAT_INFO 0x%08h in the preparation of case %s, whose fields are 0x%08h", value, case_label[slot],
+                           case_sat_info[slot]));
+          end
+          shown = '0;
+          shown[PIVOT_SAT_BIT] = (value & PIVOT_FIELD) != 0;
+          shown[COEF_SAT_BIT] = (value & COEF_FIELD) != 0;
+          if (!late && !early) between++;
+          if (!late && !early && (shown & flag) != 0) between_set++;
+        end else begin
+          if ((value & 32'h1F) != (value & 32'h0C | 32'h1)) begin
+            fail($sformatf("STATUS 0x%08h in the preparation, expected BUSY and no more than the flags", value));
+          end
+          shown = value & 32'h0C;
+        end
+        if (early && (shown & flag) != 0) begin
+          fail($sformatf("%s reads 0x%08h at hclk cycles %0d to %0d, though irq rose only at %0d for the first saturation",
+                         register_name(transfer_address[id]), value, ahb_taken_tick[id], ahb_done_tick[id], rise));
+        end
+        if (late && (shown & flag) == 0) begin
+          fail($sformatf("%s reads 0x%08h at hclk cycles %0d to %0d, though irq rose at %0d for the first saturation",
+                         register_name(transfer_address[id]), value, ahb_taken_tick[id], ahb_done_tick[id], rise));
+        end
+        if ((seen & ~shown) != 0) begin
+          fail($sformatf("%s reads 0x%08h at hclk cycle %0d after an earlier read showed flags 0x%02h", register_name(transfer_address[id]),
+                         value, ahb_done_tick[id], seen));
+        end
+        seen = seen | shown;
+      end
+
+      main_reset_pulse(4);
+      wait_irq_level(1'b0, "the main reset");
+      wait_alive(error_count);
+    endtask
+
+    // The first edge dates the saturation; later runs start their reads around it, one hclk
+    // cycle later each time, so that reads fall on every phase against the flag.
+    static task automatic sweep_preparation(int slot, int runs);
+      longint rise_after;
+      int between;
+      int between_set;
+      int delay;
+      int total;
+      int total_set;
+      delay = 0;
+      total = 0;
+      total_set = 0;
+      for (int run = 0; run < runs; run++) begin
+        watch_preparation(slot, delay, rise_after, between, between_set);
+        total += between;
+        total_set += between_set;
+        delay = int'(rise_after) - 40 + run;
+        if (delay < 0) delay = 0;
+      end
+      $display("case %s: irq %0d hclk cycles after START; in %0d preparations %0d SAT_INFO reads spanned the flag, %0d of them saw it",
+               case_label[slot], rise_after, runs, total, total_set);
+    endtask
+
+    // With DONE, the flags and both enables, irq goes low only when neither condition is left.
+    static task automatic irq_with_done(int slot);
+      logic [31:0] flags;
+      flags = case_report[slot][0];
+      irq_write_step(IRQ_ENABLE_ADDR, 32'h0, 1'b1, 1'b0, "IRQ_ENABLE was cleared");
+      irq_write_step(IRQ_ENABLE_ADDR, IRQ_DONE, 1'b0, 1'b1, "IRQ_ENABLE.DONE was set with DONE");
+      irq_write_step(IRQ_ENABLE_ADDR, IRQ_DONE | IRQ_SAT, 1'b1, 1'b1, "IRQ_ENABLE.SAT was added");
+      irq_write_step(STATUS_ADDR, 32'h2, 1'b1, 1'b1, "DONE was cleared with the flags set");
+      void'(read_ok(STATUS_ADDR, flags));
+      void'(read_ok(SAT_INFO_ADDR, case_sat_info[slot]));
+      irq_write_step(IRQ_ENABLE_ADDR, IRQ_DONE, 1'b1, 1'b0, "IRQ_ENABLE.SAT was cleared with DONE clear");
+      irq_write_step(IRQ_ENABLE_ADDR, IRQ_SAT, 1'b0, 1'b1, "IRQ_ENABLE.SAT was set again");
+
+      // SAT_INFO ignores writes, and W1C leaves the flags
+      irq_write_step(SAT_INFO_ADDR, 32'hFFFF_FFFF, 1'b1, 1'b1, "a write to SAT_INFO");
+      void'(read_ok(SAT_INFO_ADDR, case_sat_info[slot]));
+      void'(read_ok(STATUS_ADDR, flags));
+      void'(read_ok(IRQ_ENABLE_ADDR, IRQ_SAT));
+      irq_write_step(STATUS_ADDR, 32'hFFFF_FFFF, 1'b1, 1'b1, "a write of ones to STATUS");
+      void'(read_ok(STATUS_ADDR, flags));
+      void'(read_ok(SAT_INFO_ADDR, case_sat_info[slot]));
+      irq_write_step(SAT_INFO_ADDR, 32'h0, 1'b1, 1'b1, "a write of zero to SAT_INFO");
+      void'(read_ok(SAT_INFO_ADDR, case_sat_info[slot]));
+      void'(read_err(SAT_INFO_ADDR + 12'h4));
+      void'(write_err(SAT_INFO_ADDR + 12'h4, 32'h0));
+      ahb_sync();
+    endtask
+
+    // hresetn alone leaves the flags, SAT_INFO and IRQ_ENABLE; irq is low in the reset and rises
+    // again after it. The first transfer after the reset is taken in its first cycle.
+    static task automatic ahb_reset_with_flags(int slot);
+      int first_id;
+      ahb_sync();
+      wait_hclk(4);
+      if (irq !== 1'b1) fail("irq low with a flag and IRQ_ENABLE.SAT set before the AHB reset");
+      hreset_low_left = 5;
+      wait (!hresetn);
+      first_id = read_ok(SAT_INFO_ADDR, case_sat_info[slot]);
+      void'(read_ok(STATUS_ADDR, case_report[slot][0] | 32'h1, 32'h1F));
+      void'(read_ok(IRQ_ENABLE_ADDR, IRQ_SAT));
+      ahb_sync();
+      if (ahb_taken_tick[first_id] != hreset_rise_tick + 1) begin
+        fail($sformatf("first transfer after hresetn taken at hclk cycle %0d, hresetn rose at %0d", ahb_taken_tick[first_id],
+                       hreset_rise_tick));
+      end
+      wait (hcycle >= hreset_rise_tick + 10);
+      for (longint tick = hreset_fall_tick + 1; tick <= hreset_rise_tick + 10; tick++) begin
+        if (tick <= hreset_rise_tick + 1 && irq_trace[tick % 256] !== 1'b0) begin
+          fail($sformatf("irq %b at hclk cycle %0d, in the AHB reset from %0d to %0d", irq_trace[tick % 256], tick,
+                         hreset_fall_tick, hreset_rise_tick));
+        end
+        if (tick >= hreset_rise_tick + 4 && irq_trace[tick % 256] !== 1'b1) begin
+          fail($sformatf("irq %b at hclk cycle %0d, %0d after hresetn rose with a flag and IRQ_ENABLE.SAT set",
+                         irq_trace[tick % 256], tick, tick - hreset_rise_tick));
+        end
+      end
+    endtask
+
+    // A measurement of a saturating case with irq from SAT alone, up to the report.
+    static task automatic saturating_measurement(int slot, logic irq_before);
+      start_saturating(slot, irq_before);
+      queue_beats(slot, 0, case_beats[slot], 3, 1'b0);
+      queue_spare_beats(6);
+      wait_first_saturation(slot);
+      check_prepared(slot);
+      wait (last_beat_cycle >= 0);
+    endtask
+
+    static task automatic test_saturation();
+      logic [31:0] status;
+      load_case(0, "sat_pivot_first", "eco/cases/");
+      load_case(1, "sat_coef_first", "eco/cases/");
+      read_lanes();
+      void'(read_ok(SAT_INFO_ADDR, 32'h0));
+      void'(write_ok(SAT_INFO_ADDR, 32'hFFFF_FFFF));
+      void'(read_ok(SAT_INFO_ADDR, 32'h0));
+      void'(read_ok(STATUS_ADDR, 32'h0));
+      void'(read_ok(IRQ_ENABLE_ADDR, 32'h0));
+      program_tables(0);
+      sweep_preparation(0, 8);
+
+      // a whole measurement with the pivot flag alone first, then both and DONE
+      void'(write_ok(IRQ_ENABLE_ADDR, IRQ_SAT));
+      program_registers(0);
+      est_mode = EST_HIGH;
+      saturating_measurement(0, 1'b0);
+      wait_status(DONE_BIT, REFINE_LANE_CYCLES / 3 + 20000, status);
+      check_sat_report(0);
+      irq_with_done(0);
+      wait_sets(1, 20000);
+
+      // The second set begins on an idle stream, after a whole set was written and sent, so
+      // nothing of it may leave before the refinement writes it. START clears the flags of the
+      // first measurement, and the coefficient flag comes alone this time.
+      program_tables(1);
+      saturating_measurement(1, 1'b1);
+
+      // hresetn in mid-refinement
+      wait_cycles(15000);
+      ahb_reset_with_flags(1);
+      wait_status(DONE_BIT, REFINE_LANE_CYCLES / 3 + 20000, status);
+      check_sat_report(1);
+      wait_sets(2, 20000);
+      void'(read_ok(SAT_INFO_ADDR, case_sat_info[1]));
+      ahb_sync();
+    endtask
+
+    static task automatic test_sat_reset();
+      int first_id;
+      int error_count;
+      logic [31:0] status;
+      load_case(0, "sat_coef_first", "eco/cases/");
+      read_lanes();
+      program_tables(0);
+      sweep_preparation(0, 8);
+
+      // rst_n in mid-refinement with both flags set
+      void'(write_ok(IRQ_ENABLE_ADDR, IRQ_SAT));
+      program_registers(0);
+      est_mode = EST_HIGH;
+      saturating_measurement(0, 1'b0);
+      wait_cycles(15000);
+      void'(read_ok(STATUS_ADDR, case_report[0][0] | 32'h1, 32'h1F));
+      void'(read_ok(SAT_INFO_ADDR, case_sat_info[0]));
+      ahb_sync();
+      wait_hclk(4);
+      if (irq !== 1'b1) fail("irq low with both flags and IRQ_ENABLE.SAT set");
+      rst_low_left = 1000000;
+      wait (!rst_n);
+      wait_irq_level(1'b0, "rst_n fell with the flags set");
+      void'(read_err(SAT_INFO_ADDR));
+      void'(write_err(IRQ_ENABLE_ADDR, IRQ_SAT));
+      ahb_sync();
+
+      // a read of SAT_INFO and of STATUS in the first hclk cycle after the reset
+      first_id = issue(SAT_INFO_ADDR, 1'b0, '0, EXPECT_NONE, '0, '0, SIZE_WORD, TRANS_NONSEQ, 1'b1, 0, 1'b1);
+      void'(issue(STATUS_ADDR, 1'b0, '0, EXPECT_NONE, '0, '0, SIZE_WORD, TRANS_NONSEQ, 1'b1, 0, 1'b1));
+      wait_cycles(4);
+      rst_low_left = 0;
+      ahb_sync();
+      for (int id = first_id; id < first_id + 2; id++) begin
+        if (ahb_result[id] == RESULT_ABORTED) fail($sformatf("%s aborted with no AHB reset", transfer_name(id)));
+        if (ahb_result[id] == RESULT_OKAY && ahb_rdata[id] !== 32'h0) begin
+          fail($sformatf("%s just after rst_n rose: 0x%08h", transfer_name(id), ahb_rdata[id]));
+        end
+      end
+      if (ahb_taken_tick[first_id] > rst_rise_hcycle + 2) fail("read of SAT_INFO not issued in the first hclk cycle after rst_n rose");
+      wait_alive(error_count);
+      void'(read_ok(SAT_INFO_ADDR, 32'h0));
+      check_reset_values();
+      if (irq !== 1'b0) fail("irq high after the main reset");
+      fft_queue = {};
+      wait (!fft_valid);
+      wait_cycles(200);
+      if (irq_rise_cycle > rst_fall_tick) fail("irq rose after the main reset");
+
+      // SAT masked: the flags come in the preparation, irq only with DONE
+      void'(write_ok(IRQ_ENABLE_ADDR, IRQ_DONE));
+      program_registers(0);
+      run_case(0, 3, 1'b0, 1);
+      void'(read_ok(SAT_INFO_ADDR, case_sat_info[0]));
+      irq_write_step(STATUS_ADDR, 32'h2, 1'b1, 1'b0, "DONE was cleared with IRQ_ENABLE.SAT clear");
+      irq_write_step(IRQ_ENABLE_ADDR, IRQ_SAT, 1'b0, 1'b1, "IRQ_ENABLE.SAT was set with the flags");
+
+      // and rst_n clears them again, so irq falls
+      main_reset_pulse(5);
+      wait_irq_level(1'b0, "the main reset");
+      wait_alive(error_count);
+      void'(read_ok(SAT_INFO_ADDR, 32'h0));
+      check_reset_values();
+      wait_cycles(100);
+      if (irq !== 1'b0) fail("irq rose again after the main reset");
+    endtask
+
     static task automatic test_llr();
       wait_cycles(200);
       main_reset_pulse(4);
@@ -1251,6 +1703,7 @@
     end else if (!rst_n) begin
       rst_n = 1'b1;
       rst_rise_tick = cycle;
+      rst_rise_hcycle = hcycle;
     end
 
     // a reset drops the set being sent and any set not yet started
@@ -1282,6 +1735,7 @@
     id = data_phase;
     ahb_result[id] = result;
     ahb_rdata[id] = rdata;
+    ahb_done_tick[id] = hcycle;
     ahb_completed++;
     if (transfer_expect[id] == EXPECT_OKAY && result != RESULT_OKAY) begin
       bench::fail($sformatf("%s: %s, expected OKAY", bench::transfer_name(id), bench::result_name(result)));
@@ -1400,6 +1854,9 @@
 
   task automatic hclk_tick();
     hcycle++;
+    irq_trace[hcycle % 256] = irq;
+    if (irq === 1'b1 && irq_hlast !== 1'b1) irq_rise_hcycle = hcycle;
+    irq_hlast = irq;
     if (hresetn) begin
       ahb_edge();
     end
@@ -1407,6 +1864,7 @@
       if (hresetn) begin
         ahb_abort();
         hreset_low_ticks = 0;
+        hreset_fall_tick = hcycle;
       end
       hresetn = 1'b0;
       hreset_low_left--;
@@ -1485,6 +1943,8 @@
       "main_reset": watchdog_cycles = 220000;
       "ahb": watchdog_cycles = 120000;
       "llr": watchdog_cycles = 10000;
+      "saturation": watchdog_cycles = 320000;
+      "sat_reset": watchdog_cycles = 260000;
       default: watchdog_cycles = 150000;
     endcase
     $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period);
@@ -1503,6 +1963,8 @@
       "ahb_reset": bench::test_ahb_reset();
       "ahb": bench::test_ahb();
       "llr": bench::test_llr();
+      "saturation": bench::test_saturation();
+      "sat_reset": bench::test_sat_reset();
       default: bench::fail($sformatf("unknown test %s", test_name));
     endcase
     bench::wait_cycles(20);
