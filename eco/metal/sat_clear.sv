// Release 1.7's write-1-to-clear of PIVOT_SAT and COEF_SAT as a patch on release 1.6's routed
// netlist: logic from existing nets to the new D pins of the six registers that it changes.
// The crossing's registers give their complements (QN), the saturation events their true values
// from the inverters beside the register block, and the address decode is an existing net found by
// its function.
module sat_clear (
  // register bus from the crossing, complemented, and the layout's decode of any address but STATUS
  input  logic        bus_valid_n,
  input  logic        bus_write_n,
  input  logic [3:2]  bus_wdata_n,
  input  logic        other_address,

  // saturation events and the subband, complemented
  input  logic        pivot_sat,
  input  logic        coef_sat,
  input  logic [1:0]  sat_band_n,

  // D pins of the changed registers, release 1.6's cones in
  input  logic        pivot_flag_old,
  input  logic        coef_flag_old,
  input  logic [1:0]  pivot_band_old,
  input  logic [1:0]  coef_band_old,
  output logic        pivot_flag_d,
  output logic        coef_flag_d,
  output logic [1:0]  pivot_band_d,
  output logic [1:0]  coef_band_d
);

  logic status_write;
  logic pivot_clear;
  logic coef_clear;
  logic pivot_take;
  logic coef_take;

  // STATUS at 0x00C
  assign status_write = !bus_valid_n && !bus_write_n && !other_address;
  assign pivot_clear = status_write && !bus_wdata_n[2];
  assign coef_clear = status_write && !bus_wdata_n[3];

  // A saturation wins over the clear of its own flag. Each old D is 0 under reset and 1 with a
  // saturation otherwise, so it stands in for the reset in the capture of the subband.
  assign pivot_flag_d = pivot_flag_old && (pivot_sat || !pivot_clear);
  assign coef_flag_d = coef_flag_old && (coef_sat || !coef_clear);
  assign pivot_take = pivot_sat && pivot_clear && pivot_flag_old;
  assign coef_take = coef_sat && coef_clear && coef_flag_old;
  assign pivot_band_d = pivot_take ? ~sat_band_n : pivot_band_old;
  assign coef_band_d = coef_take ? ~sat_band_n : coef_band_old;

endmodule
