`ifndef BRE_LANES
`define BRE_LANES 3
`endif

package bre_pkg;

  // sizing
  localparam int LANES = `BRE_LANES;
  localparam int CONTEXTS = 2 * LANES;
  localparam int SETTINGS = 12;
  localparam int ELEMENTS = 8;
  localparam int BEAMS = 32;
  localparam int TONES = 256;
  localparam int SUBBANDS = 4;
  localparam int SUBBAND_TONES = 64;
  localparam int GROUPS_PER_SUBBAND = (SUBBAND_TONES + LANES - 1) / LANES;
  localparam int GROUPS = SUBBANDS * GROUPS_PER_SUBBAND;
  localparam int PASSES = (GROUPS + 1) / 2;

  // number formats
  localparam int SAMPLE_BITS = 16;
  localparam int BANK_BITS = 17;
  localparam int ACC_BITS = 40;

  // lane operand slots: y[0..11], then v[0..7]
  localparam int SLOTS = SETTINGS + ELEMENTS;
  localparam int SLOT_V0 = SETTINGS;

  // result rounding shifts
  localparam int SHIFT_GRAM = 18;
  localparam int SHIFT_PROJECT = 16;
  localparam int SHIFT_SOLVE = 10;
  localparam int SHIFT_RESIDUAL = 12;
  localparam int SHIFT_BEAM = 14;
  localparam int RESIDUAL_INIT_SHIFT = 12;

  // operation tags carried through the lanes
  localparam logic [1:0] TAG_NONE = 2'd0;
  localparam logic [1:0] TAG_RESIDUAL = 2'd1;
  localparam logic [1:0] TAG_BEAM = 2'd2;
  localparam logic [1:0] TAG_PREP = 2'd3;

  // pivot floor and saturated reciprocal square root
  localparam int LAMBDA_MIN = 64;
  localparam int RSQRT_SAT = 4096;
  localparam int RSQRT_LAT = 14;

  // power unit and synthesis
  localparam int POWER_BITS = 32;
  localparam int POWER_LAT = 2;
  localparam int NOISE_BITS = 44;
  localparam int BEAM_POWER_BITS = 40;
  localparam int SINR_BITS = 16;

endpackage
