--- a/tb/dupion_bre_tb.sv
+++ b/tb/dupion_bre_tb.sv
@@ -28,6 +28,7 @@
   localparam logic [31:0] IRQ_SAT = 32'h2;
   localparam logic [31:0] PIVOT_FIELD = 32'h0000_0003;
   localparam logic [31:0] COEF_FIELD = 32'h0000_FF00;
+  localparam logic [31:0] FLAG_BITS = 32'h0000_000C;
 
   localparam int AMAT_ENTRIES = 384;
   localparam int CODE_ENTRIES = 256;
@@ -60,6 +61,10 @@
   localparam int ACCESS_STATUS = 2;
   localparam int ACCESS_SAT_INFO = 3;
 
+  // Both saturation cases saturate each kind again in the last subband, after the first saturations.
+  localparam int LAST_SAT_SUBBAND = 3;
+  localparam logic [31:0] STATUS_BUT_PREP_DONE = 32'hFFFF_FFEF;
+
   // ports
   logic clk = 1'b0;
   logic hclk = 1'b0;
@@ -671,7 +676,7 @@
       check_report(0);
       wait_sets(1, 20000);
 
-      // irq follows DONE and IRQ_ENABLE, and only DONE is write-1-to-clear
+      // irq follows DONE and IRQ_ENABLE; ones outside DONE clear the flags of a saturating case
       void'(write_ok(IRQ_ENABLE_ADDR, 32'h0));
       ahb_sync();
       wait_irq_level(1'b0, "IRQ_ENABLE was cleared");
@@ -679,11 +684,11 @@
       ahb_sync();
       wait_irq_level(1'b1, "IRQ_ENABLE was set again");
       void'(write_ok(STATUS_ADDR, 32'hFFFF_FFFD));
-      void'(read_ok(STATUS_ADDR, case_report[0][0] | 32'h2));
+      void'(read_ok(STATUS_ADDR, (case_report[0][0] & ~FLAG_BITS) | 32'h2));
       void'(write_ok(STATUS_ADDR, 32'h2));
       ahb_sync();
       wait_irq_level(1'b0, "DONE was cleared");
-      void'(read_ok(STATUS_ADDR, case_report[0][0]));
+      void'(read_ok(STATUS_ADDR, case_report[0][0] & ~FLAG_BITS));
       ahb_sync();
       wait_cycles(100);
       if (irq !== 1'b0) fail("irq rose again with DONE cleared");
@@ -709,11 +714,11 @@
       // with every SINR equal, ties go to the lower beam index
       if (case_report[0][2] == 0) void'(read_ok(BEST_ADDR, 32'h0302_0100));
 
-      // the flags stay until the next START, which clears them but not the report
+      // ones but DONE clear the flags, then DONE clears alone, and START keeps the report
       void'(write_ok(STATUS_ADDR, 32'hFFFF_FFFD));
-      void'(read_ok(STATUS_ADDR, status));
+      void'(read_ok(STATUS_ADDR, status & ~FLAG_BITS));
       void'(write_ok(STATUS_ADDR, 32'h2));
-      void'(read_ok(STATUS_ADDR, status & ~32'h2));
+      void'(read_ok(STATUS_ADDR, status & ~FLAG_BITS & ~32'h2));
       void'(write_ok(CONTROL_ADDR, 32'h1));
       void'(read_ok(STATUS_ADDR, 32'h1));
       void'(read_ok(BEST_ADDR, case_report[0][1]));
@@ -1439,12 +1444,12 @@
       irq_write_step(IRQ_ENABLE_ADDR, IRQ_DONE, 1'b1, 1'b0, "IRQ_ENABLE.SAT was cleared with DONE clear");
       irq_write_step(IRQ_ENABLE_ADDR, IRQ_SAT, 1'b0, 1'b1, "IRQ_ENABLE.SAT was set again");
 
-      // SAT_INFO ignores writes, and W1C leaves the flags
+      // SAT_INFO ignores writes, and ones outside the flags leave them
       irq_write_step(SAT_INFO_ADDR, 32'hFFFF_FFFF, 1'b1, 1'b1, "a write to SAT_INFO");
       void'(read_ok(SAT_INFO_ADDR, case_sat_info[slot]));
       void'(read_ok(STATUS_ADDR, flags));
       void'(read_ok(IRQ_ENABLE_ADDR, IRQ_SAT));
-      irq_write_step(STATUS_ADDR, 32'hFFFF_FFFF, 1'b1, 1'b1, "a write of ones to STATUS");
+      irq_write_step(STATUS_ADDR, ~FLAG_BITS, 1'b1, 1'b1, "a write of ones outside the flags to STATUS");
       void'(read_ok(STATUS_ADDR, flags));
       void'(read_ok(SAT_INFO_ADDR, case_sat_info[slot]));
       irq_write_step(SAT_INFO_ADDR, 32'h0, 1'b1, 1'b1, "a write of zero to SAT_INFO");
@@ -1610,6 +1615,316 @@
       if (irq !== 1'b0) fail("irq rose again after the main reset");
     endtask
 
+    // Write-1-to-clear saturation flags
+
+    // SAT_INFO with one kind's field (PIVOT_FIELD or COEF_FIELD) set to a subband
+    static function automatic logic [31:0] sat_field(logic [31:0] field, int subband);
+      return (field == PIVOT_FIELD) ? 32'(subband) : 32'(subband) << 14;
+    endfunction
+
+    // the subband of a kind's first saturation, then of its second
+    static function automatic int sat_subband(int slot, logic [31:0] field, int seen);
+      if (seen > 0) return LAST_SAT_SUBBAND;
+      return (field == PIVOT_FIELD) ? int'(case_sat_info[slot][1:0]) : int'(case_sat_info[slot][15:14]);
+    endfunction
+
+    // SAT_INFO, then STATUS. A flag that sets between the two reads shows in STATUS alone, so only
+    // a field without its flag is wrong here; callers that expect a settled state check both.
+    static task automatic read_sat_state(output logic [31:0] status, output logic [31:0] sat_info, input string when);
+      int id;
+      id = read_any(SAT_INFO_ADDR);
+      void'(read_any(STATUS_ADDR));
+      ahb_wait(id + 1);
+      sat_info = ahb_rdata[id];
+      status = ahb_rdata[id + 1];
+      check_sat_fields(sat_info, status, when);
+    endtask
+
+    static task automatic expect_sat_state(logic [31:0] status, logic [31:0] sat_info, string when,
+                                           logic [31:0] status_mask = '1);
+      logic [31:0] status_read;
+      logic [31:0] info_read;
+      read_sat_state(status_read, info_read, when);
+      if ((status_read & status_mask) !== (status & status_mask) || info_read !== sat_info) begin
+        fail($sformatf("STATUS 0x%08h and SAT_INFO 0x%08h %s, expected 0x%08h (mask 0x%08h) and 0x%08h", status_read,
+                       info_read, when, status, status_mask, sat_info));
+      end
+    endtask
+
+    static task automatic wait_sat_irq(longint deadline, string what);
+      wait (irq === 1'b1 || cycle > deadline);
+      if (irq !== 1'b1) begin
+        fail($sformatf("irq still low at clk cycle %0d, waiting for %s", cycle, what));
+        finish_run();
+      end
+    endtask
+
+    // STATUS read back to back until every flag of `flags` is set
+    static task automatic poll_flags(logic [31:0] flags, longint deadline, string what);
+      logic [31:0] status;
+      read_value(STATUS_ADDR, status);
+      while ((status & flags) != flags && cycle < deadline) read_value(STATUS_ADDR, status);
+      if ((status & flags) != flags) begin
+        fail($sformatf("STATUS 0x%08h at clk cycle %0d, still waiting for %s", status, cycle, what));
+        finish_run();
+      end
+    endtask
+
+    // irq tells of a flag while none is set; with one set, STATUS is polled for the other
+    static task automatic wait_new_flag(logic [31:0] kept, longint deadline, string what);
+      if (kept == 0) wait_sat_irq(deadline, what);
+      else poll_flags(FLAG_BITS & ~kept, deadline, what);
+    endtask
+
+    // An interrupt handler in the preparation. Each flag that sets is read with its field, which
+    // must name the kind's first saturating subband or, after a clear, the last subband, and is
+    // cleared alone, so that irq falls and rises again with the next saturation. The handler
+    // keeps up because each subband's preparation lasts hundreds of clk cycles. A flag in `keep`
+    // stays set after its second saturation.
+    static task automatic clear_on_irq(int slot, logic [31:0] keep);
+      logic [31:0] status;
+      logic [31:0] sat_info;
+      logic [31:0] fresh;
+      logic [31:0] expected;
+      logic [31:0] kept;
+      logic [31:0] kept_info;
+      logic [31:0] fields [2];
+      logic [31:0] flags [2];
+      int seen [2];
+      longint deadline;
+      fields[0] = PIVOT_FIELD;
+      fields[1] = COEF_FIELD;
+      flags[0] = flag_of_field(PIVOT_FIELD);
+      flags[1] = flag_of_field(COEF_FIELD);
+      seen[0] = 0;
+      seen[1] = 0;
+      kept = '0;
+      kept_info = '0;
+      deadline = cycle + 12000;
+      while (seen[0] < 2 || seen[1] < 2) begin
+        wait_new_flag(kept, deadline, $sformatf("saturation %0d of the preparation of case %s", seen[0] + seen[1] + 1,
+                                                case_label[slot]));
+        read_sat_state(status, sat_info, "after a saturation in the preparation");
+        fresh = status & FLAG_BITS & ~kept;
+        for (int k = 0; k < 2; k++) begin
+          if ((fresh & flags[k]) == 0) continue;
+          if (seen[k] == 2) begin
+            fail($sformatf("STATUS 0x%08h: a third saturation of one kind in case %s", status, case_label[slot]));
+            continue;
+          end
+          expected = sat_field(fields[k], sat_subband(slot, fields[k], seen[k]));
+          if ((sat_info & fields[k]) !== expected) begin
+            fail($sformatf("SAT_INFO 0x%08h with STATUS 0x%08h for saturation %0d of its kind, expected the field 0x%08h",
+                           sat_info, status, seen[k] + 1, expected));
+          end
+          seen[k]++;
+          if (seen[k] == 2 && (keep & flags[k]) != 0) begin
+            kept |= flags[k];
+            kept_info |= expected;
+          end
+        end
+        if ((fresh & ~kept) != 0) begin
+          irq_write_step(STATUS_ADDR, fresh & ~kept, 1'b1, kept != 0, $sformatf("a W1C of STATUS 0x%08h", fresh & ~kept));
+          expect_sat_state(32'h1 | kept, kept_info, "after the clear of the flags that set", STATUS_BUT_PREP_DONE);
+        end
+      end
+      expect_sat_state(32'h1 | kept, kept_info, "after the preparation's last saturation", STATUS_BUT_PREP_DONE);
+    endtask
+
+    // The first kind waits for the other kind's flag. Then each flag is cleared alone, the other
+    // field staying, and both set again in the last subband.
+    static task automatic clear_in_turn(int slot);
+      logic [31:0] first;
+      logic [31:0] second;
+      longint deadline;
+      first = first_field(slot);
+      second = PIVOT_FIELD ^ COEF_FIELD ^ first;
+      deadline = cycle + 12000;
+      wait_sat_irq(deadline, "the first saturation");
+      expect_sat_state(32'h1 | flag_of_field(first), case_sat_info[slot] & first, "after the first saturation",
+                       STATUS_BUT_PREP_DONE);
+      poll_flags(flag_of_field(second), deadline, "the first saturation of the other kind");
+      expect_sat_state(32'h1 | FLAG_BITS, case_sat_info[slot], "after the first saturation of each kind", STATUS_BUT_PREP_DONE);
+      irq_write_step(STATUS_ADDR, flag_of_field(second), 1'b1, 1'b1, "the clear of one flag with the other set");
+      expect_sat_state(32'h1 | flag_of_field(first), case_sat_info[slot] & first, "after the clear of the second flag alone",
+                       STATUS_BUT_PREP_DONE);
+      irq_write_step(STATUS_ADDR, flag_of_field(first), 1'b1, 1'b0, "the clear of the last flag set");
+      expect_sat_state(32'h1, 32'h0, "after the clear of both flags in turn", STATUS_BUT_PREP_DONE);
+      wait_sat_irq(deadline, "a saturation in the last subband");
+      poll_flags(FLAG_BITS, deadline, "both saturations of the last subband");
+      expect_sat_state(32'h1 | FLAG_BITS, sat_field(PIVOT_FIELD, LAST_SAT_SUBBAND) | sat_field(COEF_FIELD, LAST_SAT_SUBBAND),
+                       "after the saturations of the last subband", STATUS_BUT_PREP_DONE);
+    endtask
+
+    // reads of STATUS and SAT_INFO and writes of IRQ_ENABLE, to be cut by a reset
+    static function automatic int queue_traffic(logic [31:0] enable);
+      int first;
+      first = ahb_next_id;
+      for (int j = 0; j < 3; j++) begin
+        void'(issue(STATUS_ADDR, 1'b0, '0, EXPECT_NONE));
+        void'(issue(SAT_INFO_ADDR, 1'b0, '0, EXPECT_NONE));
+        void'(issue(IRQ_ENABLE_ADDR, 1'b1, enable, EXPECT_NONE));
+      end
+      return first;
+    endfunction
+
+    // The reset must cut the traffic, and a read of it that got OKAY shows the state from before.
+    static task automatic check_traffic(int first, logic [31:0] status, logic [31:0] sat_info, string reset_name);
+      int results [3];
+      results = '{0, 0, 0};
+      for (int id = first; id < first + 9; id++) begin
+        results[ahb_result[id]]++;
+        if (ahb_result[id] != RESULT_OKAY || transfer_write[id]) continue;
+        if (transfer_address[id] == STATUS_ADDR && (ahb_rdata[id] & STATUS_BUT_PREP_DONE) !== status) begin
+          fail($sformatf("STATUS 0x%08h read around %s, expected 0x%08h", ahb_rdata[id], reset_name, status));
+        end
+        if (transfer_address[id] == SAT_INFO_ADDR && ahb_rdata[id] !== sat_info) begin
+          fail($sformatf("SAT_INFO 0x%08h read around %s, expected 0x%08h", ahb_rdata[id], reset_name, sat_info));
+        end
+      end
+      $display("%s in traffic: %0d transfers OKAY, %0d ERROR, %0d aborted", reset_name, results[RESULT_OKAY],
+               results[RESULT_ERROR], results[RESULT_ABORTED]);
+      if (results[RESULT_OKAY] == 9) fail($sformatf("all 9 transfers completed before %s", reset_name));
+    endtask
+
+    // rst_n in the measurement beats with transfers going on: it clears the flags, SAT_INFO and
+    // IRQ_ENABLE, so irq falls, and transfers from the first hclk cycle after it get ERROR or the
+    // reset values.
+    static task automatic main_reset_in_traffic(logic [31:0] status, logic [31:0] sat_info);
+      int first;
+      int first_after;
+      int error_count;
+      ahb_sync();
+      if (last_beat_cycle >= 0) fail("the measurement beats ended before the main reset");
+      if (irq !== 1'b1) fail("irq low with a flag and IRQ_ENABLE.SAT set before the main reset");
+      first = queue_traffic(IRQ_SAT);
+      wait (ahb_taken > first + 2);
+      rst_low_left = 1000000;
+      wait (!rst_n);
+      wait_irq_level(1'b0, "rst_n fell with a flag and IRQ_ENABLE.SAT set");
+      ahb_sync();
+      check_traffic(first, status, sat_info, "rst_n");
+      void'(read_err(SAT_INFO_ADDR));
+      void'(write_err(STATUS_ADDR, FLAG_BITS));
+      ahb_sync();
+
+      first_after = issue(SAT_INFO_ADDR, 1'b0, '0, EXPECT_NONE, '0, '0, SIZE_WORD, TRANS_NONSEQ, 1'b1, 0, 1'b1);
+      void'(issue(STATUS_ADDR, 1'b0, '0, EXPECT_NONE, '0, '0, SIZE_WORD, TRANS_NONSEQ, 1'b1, 0, 1'b1));
+      void'(issue(IRQ_ENABLE_ADDR, 1'b0, '0, EXPECT_NONE, '0, '0, SIZE_WORD, TRANS_NONSEQ, 1'b1, 0, 1'b1));
+      wait_cycles(4);
+      rst_low_left = 0;
+      ahb_sync();
+      for (int id = first_after; id < first_after + 3; id++) begin
+        if (ahb_result[id] == RESULT_ABORTED) fail($sformatf("%s aborted with no AHB reset", transfer_name(id)));
+        if (ahb_result[id] == RESULT_OKAY && ahb_rdata[id] !== 32'h0) begin
+          fail($sformatf("%s just after rst_n rose: 0x%08h", transfer_name(id), ahb_rdata[id]));
+        end
+      end
+      if (ahb_taken_tick[first_after] > rst_rise_hcycle + 2) fail("read of SAT_INFO not issued in the first hclk cycle after rst_n rose");
+      $display("transfers from the first hclk cycle after rst_n rose: %s, %s, %s", result_name(ahb_result[first_after]),
+               result_name(ahb_result[first_after + 1]), result_name(ahb_result[first_after + 2]));
+      wait_alive(error_count);
+      expect_sat_state(32'h0, 32'h0, "after the main reset");
+      check_reset_values();
+      if (irq !== 1'b0) fail("irq high after the main reset");
+      fft_queue = {};
+      wait (!fft_valid);
+    endtask
+
+    // hresetn in the measurement beats with transfers going on changes none of the flags, SAT_INFO
+    // and IRQ_ENABLE; irq is low in the reset and back two or three hclk cycles after it, and the
+    // first transfer after it is taken in its first cycle.
+    static task automatic ahb_reset_in_traffic(logic [31:0] status, logic [31:0] sat_info, logic [31:0] enable);
+      int first;
+      int first_after;
+      ahb_sync();
+      wait_hclk(4);
+      if (last_beat_cycle >= 0) fail("the measurement beats ended before the AHB reset");
+      if (irq !== 1'b1) fail("irq low with the flags and IRQ_ENABLE.SAT set before the AHB reset");
+      first = queue_traffic(enable);
+      wait (ahb_taken > first + 2);
+      wait_hclk(2);
+      hreset_low_left = 5;
+      wait (!hresetn);
+      first_after = read_ok(SAT_INFO_ADDR, sat_info);
+      void'(read_ok(STATUS_ADDR, status, STATUS_BUT_PREP_DONE));
+      void'(read_ok(IRQ_ENABLE_ADDR, enable));
+      ahb_sync();
+      check_traffic(first, status, sat_info, "hresetn");
+      if (ahb_taken_tick[first_after] != hreset_rise_tick + 1) begin
+        fail($sformatf("first transfer after hresetn taken at hclk cycle %0d, hresetn rose at %0d", ahb_taken_tick[first_after],
+                       hreset_rise_tick));
+      end
+      wait (hcycle >= hreset_rise_tick + 10);
+      for (longint tick = hreset_fall_tick + 1; tick <= hreset_rise_tick + 10; tick++) begin
+        if (tick <= hreset_rise_tick + 1 && irq_trace[tick % 256] !== 1'b0) begin
+          fail($sformatf("irq %b at hclk cycle %0d, in the AHB reset from %0d to %0d", irq_trace[tick % 256], tick,
+                         hreset_fall_tick, hreset_rise_tick));
+        end
+        if (tick >= hreset_rise_tick + 4 && irq_trace[tick % 256] !== 1'b1) begin
+          fail($sformatf("irq %b at hclk cycle %0d, %0d after hresetn rose with the flags and IRQ_ENABLE.SAT set",
+                         irq_trace[tick % 256], tick, tick - hreset_rise_tick));
+        end
+      end
+    endtask
+
+    static task automatic test_sat_clear();
+      logic [31:0] status;
+      logic [31:0] last_info;
+      longint quiet_from;
+      load_case(0, "sat_pivot_first");
+      load_case(1, "sat_coef_first");
+      last_info = sat_field(PIVOT_FIELD, LAST_SAT_SUBBAND) | sat_field(COEF_FIELD, LAST_SAT_SUBBAND);
+      read_lanes();
+      void'(write_ok(STATUS_ADDR, FLAG_BITS));
+      void'(read_ok(STATUS_ADDR, 32'h0));
+      void'(read_ok(SAT_INFO_ADDR, 32'h0));
+      program_tables(0);
+
+      // each flag cleared as irq brings it, the last pivot saturation left set, then rst_n
+      void'(write_ok(IRQ_ENABLE_ADDR, IRQ_SAT));
+      est_mode = EST_HIGH;
+      start_saturating(0, 1'b0);
+      queue_beats(0, 0, case_beats[0], 3, 1'b0);
+      clear_on_irq(0, flag_of_field(PIVOT_FIELD));
+      main_reset_in_traffic(32'h1 | flag_of_field(PIVOT_FIELD), sat_field(PIVOT_FIELD, LAST_SAT_SUBBAND));
+
+      // the flags cleared in turn, then hresetn, writes that clear nothing and the report
+      program_tables(1);
+      void'(write_ok(IRQ_ENABLE_ADDR, IRQ_SAT));
+      start_saturating(1, 1'b0);
+      queue_beats(1, 0, case_beats[1], 3, 1'b0);
+      queue_spare_beats(6);
+      clear_in_turn(1);
+      ahb_reset_in_traffic(32'h1 | FLAG_BITS, last_info, IRQ_SAT);
+      wait_status(PREP_DONE_BIT, 12000, status);
+      expect_sat_state(32'h1 | FLAG_BITS | 32'h10, last_info, "after the preparation");
+      irq_write_step(STATUS_ADDR, 32'h0, 1'b1, 1'b1, "a write of 0 to STATUS");
+      expect_sat_state(32'h1 | FLAG_BITS | 32'h10, last_info, "after a write of 0 to STATUS");
+      irq_write_step(STATUS_ADDR, ~(FLAG_BITS | 32'h2), 1'b1, 1'b1, "a write of ones outside DONE and the flags");
+      expect_sat_state(32'h1 | FLAG_BITS | 32'h10, last_info, "after a write of ones outside DONE and the flags");
+      wait_status(DONE_BIT, REFINE_LANE_CYCLES / 3 + 20000, status);
+      check_report(1);
+      expect_sat_state(32'h2 | FLAG_BITS | 32'h10, last_info, "with the report");
+      irq_write_step(IRQ_ENABLE_ADDR, IRQ_DONE | IRQ_SAT, 1'b1, 1'b1, "IRQ_ENABLE.DONE was added");
+      irq_write_step(STATUS_ADDR, 32'h2 | FLAG_BITS, 1'b1, 1'b0, "the clear of DONE and both flags in one write");
+      expect_sat_state(32'h10, 32'h0, "after the clear of DONE and both flags in one write");
+      wait_sets(1, 20000);
+
+      // a START brings back the first subbands; both flags cleared in one write, DONE not set
+      irq_write_step(IRQ_ENABLE_ADDR, IRQ_DONE, 1'b0, 1'b0, "IRQ_ENABLE.SAT was cleared");
+      start_saturating(1, 1'b0);
+      wait_status(PREP_DONE_BIT, 12000, status);
+      expect_sat_state(32'h1 | FLAG_BITS | 32'h10, case_sat_info[1], "after a preparation with no clear since START");
+      if (irq !== 1'b0) fail("irq high with the flags and IRQ_ENABLE.SAT clear");
+      irq_write_step(IRQ_ENABLE_ADDR, IRQ_DONE | IRQ_SAT, 1'b0, 1'b1, "IRQ_ENABLE.SAT was set with both flags");
+      irq_write_step(STATUS_ADDR, FLAG_BITS, 1'b1, 1'b0, "the clear of both flags in one write");
+      expect_sat_state(32'h11, 32'h0, "after the clear of both flags in one write");
+      quiet_from = cycle;
+      wait_cycles(2000);
+      if (irq !== 1'b0 || irq_rise_cycle > quiet_from) fail("irq rose after the clear of both flags, with no saturation left");
+    endtask
+
     static task automatic test_llr();
       wait_cycles(200);
       main_reset_pulse(4);
@@ -2004,6 +2319,7 @@
       "saturation": watchdog_cycles = 320000;
       "sat_reset": watchdog_cycles = 260000;
       "sat_access": watchdog_cycles = 400000;
+      "sat_clear": watchdog_cycles = 160000;
       default: watchdog_cycles = 150000;
     endcase
     $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period);
@@ -2025,6 +2341,7 @@
       "saturation": bench::test_saturation();
       "sat_reset": bench::test_sat_reset();
       "sat_access": bench::test_sat_access();
+      "sat_clear": bench::test_sat_clear();
       default: bench::fail($sformatf("unknown test %s", test_name));
     endcase
     bench::wait_cycles(20);
