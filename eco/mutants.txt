# Mutants of release 1.7's new logic in the register block: make eco-mutants applies each to the
# patched copy and runs the register block's bench and the sat_clear run, one of which must fail.
# Each is 'mutant NAME FILE', the lines it replaces ('- ') and their replacement ('+ ').

mutant pivot_clear_bit rtl/bre_regs.sv
-             if (sel_status && bus_wdata[2]) begin
-               pivot_flag <= 1'b0;
+             if (sel_status && bus_wdata[3]) begin
+               pivot_flag <= 1'b0;

mutant coef_clear_bit rtl/bre_regs.sv
-             if (sel_status && bus_wdata[3]) begin
-               coef_flag <= 1'b0;
+             if (sel_status && bus_wdata[2]) begin
+               coef_flag <= 1'b0;

mutant pivot_capture_bit rtl/bre_regs.sv
-     pivot_clear = bus_valid && bus_write && sel_status && bus_wdata[2];
+     pivot_clear = bus_valid && bus_write && sel_status && bus_wdata[3];

mutant coef_capture_bit rtl/bre_regs.sv
-     coef_clear = bus_valid && bus_write && sel_status && bus_wdata[3];
+     coef_clear = bus_valid && bus_write && sel_status && bus_wdata[2];

mutant pivot_same_cycle_capture rtl/bre_regs.sv
-       if (pivot_sat && (!pivot_flag || start_write || pivot_clear)) begin
+       if (pivot_sat && (!pivot_flag || start_write)) begin

mutant coef_same_cycle_capture rtl/bre_regs.sv
-       if (coef_sat && (!coef_flag || start_write || coef_clear)) begin
+       if (coef_sat && (!coef_flag || start_write)) begin

mutant pivot_clear_wins rtl/bre_regs.sv
-       if (pivot_sat) begin
-         pivot_flag <= 1'b1;
+       if (pivot_sat && !pivot_clear) begin
+         pivot_flag <= 1'b1;

mutant coef_clear_wins rtl/bre_regs.sv
-       if (coef_sat) begin
-         coef_flag <= 1'b1;
+       if (coef_sat && !coef_clear) begin
+         coef_flag <= 1'b1;

mutant coef_clear_on_read rtl/bre_regs.sv
-     coef_clear = bus_valid && bus_write && sel_status && bus_wdata[3];
+     coef_clear = bus_valid && sel_status && bus_wdata[3];

mutant pivot_clear_on_read rtl/bre_regs.sv
-     pivot_clear = bus_valid && bus_write && sel_status && bus_wdata[2];
+     pivot_clear = bus_valid && sel_status && bus_wdata[2];
