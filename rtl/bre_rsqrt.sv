// Pipelined reciprocal square root of the Cholesky pivots, r = floor(sqrt(floor(2^30 / d))), one input a
// cycle. Twelve stages each take two restoring divide steps of 2^30 / d, which yield the quotient from its
// top, two bits a stage. Those two bits feed one restoring square-root step in the next stage, so the root
// runs one stage behind the division and the quotient is never held whole.
module bre_rsqrt
  import bre_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [16:0] in_d,
  output logic        out_valid,
  output logic [15:0] out_r,
  output logic        out_sat
);

  // For d > 64 the quotient has 24 bits and the root 12.
  localparam int QUOTIENT_BITS = 24;
  localparam int DIVIDE_STAGES = QUOTIENT_BITS / 2;
  localparam int ROOT_BITS = QUOTIENT_BITS / 2;
  localparam int DIVISOR_BITS = 16;

  // The top six quotient bits are zero for d > 64, so the division starts with 2^30 >> 24 as remainder.
  localparam logic [DIVISOR_BITS-1:0] FIRST_REMAINDER = DIVISOR_BITS'(1 << (30 - QUOTIENT_BITS));

  logic                    valid_q [DIVIDE_STAGES+1];
  logic                    sat_q [DIVIDE_STAGES+1];
  logic [DIVISOR_BITS-1:0] divisor_q [DIVIDE_STAGES];
  logic [DIVISOR_BITS-1:0] remainder_q [1:DIVIDE_STAGES-1];
  logic [1:0]              pair_q [1:DIVIDE_STAGES];
  logic [ROOT_BITS-1:0]    root_view [ROOT_BITS+1];
  logic [ROOT_BITS-1:0]    rest_view [ROOT_BITS];

  // The gate stays open while any pivot is in flight. Between pivots the stages hold stale data, which is
  // safe because the sequencer takes out_r only with out_valid.
  logic pipe_en;
  logic pipe_gclk;

  always_comb begin
    pipe_en = rst | in_valid | out_valid;
    for (int s = 0; s <= DIVIDE_STAGES; s++) begin
      pipe_en = pipe_en | valid_q[s];
    end
  end

  bre_clock_gate u_pipe_gate (
    .clk(clk),
    .en(pipe_en),
    .scan_en(scan_en),
    .gclk(pipe_gclk)
  );

  // input register
  always_ff @(posedge pipe_gclk) begin
    if (rst) begin
      valid_q[0] <= 1'b0;
    end else begin
      valid_q[0] <= in_valid;
    end
  end

  always_ff @(posedge pipe_gclk) begin
    sat_q[0] <= $signed(in_d) <= 17'sd64;
    divisor_q[0] <= in_d[DIVISOR_BITS-1:0];
  end

  // One restoring divide step. The dividend bits below the leading one are all zero.
  function automatic logic [DIVISOR_BITS:0] divide_step(input logic [DIVISOR_BITS-1:0] remainder,
                                                        input logic [DIVISOR_BITS-1:0] divisor);
    logic [DIVISOR_BITS:0]   shifted;
    logic [DIVISOR_BITS+1:0] difference;
    shifted = {remainder, 1'b0};
    difference = {1'b0, shifted} - {2'b00, divisor};
    if (difference[DIVISOR_BITS+1]) begin
      return {1'b0, shifted[DIVISOR_BITS-1:0]};
    end
    return {1'b1, difference[DIVISOR_BITS-1:0]};
  endfunction

  // divide stages
  for (genvar s = 1; s <= DIVIDE_STAGES; s++) begin : g_divide
    logic [DIVISOR_BITS-1:0] remainder;
    logic [DIVISOR_BITS:0]   first_step;
    logic [DIVISOR_BITS:0]   second_step;

    if (s == 1) begin : g_start
      assign remainder = FIRST_REMAINDER;
    end else begin : g_follow
      assign remainder = remainder_q[s-1];
    end

    assign first_step = divide_step(remainder, divisor_q[s-1]);
    assign second_step = divide_step(first_step[DIVISOR_BITS-1:0], divisor_q[s-1]);

    always_ff @(posedge pipe_gclk) begin
      if (rst) begin
        valid_q[s] <= 1'b0;
      end else begin
        valid_q[s] <= valid_q[s-1];
      end
    end

    always_ff @(posedge pipe_gclk) begin
      sat_q[s] <= sat_q[s-1];
      pair_q[s] <= {first_step[DIVISOR_BITS], second_step[DIVISOR_BITS]};
    end

    if (s < DIVIDE_STAGES) begin : g_carry
      always_ff @(posedge pipe_gclk) begin
        divisor_q[s] <= divisor_q[s-1];
        remainder_q[s] <= second_step[DIVISOR_BITS-1:0];
      end
    end
  end

  // Root step j takes the quotient pair of divide stage j and leaves a j-bit root and a remainder of at
  // most 2 * root, so each stage keeps only the bits it can hold.
  assign root_view[0] = '0;
  assign rest_view[0] = '0;

  for (genvar j = 1; j <= ROOT_BITS; j++) begin : g_root
    logic [j+1:0] trial_rest;
    logic [j:0]   trial;
    logic         take;
    logic [j-1:0] root_next;
    logic [j-1:0] root_out;

    assign trial_rest = {rest_view[j-1][j-1:0], pair_q[j]};
    assign trial = (j + 1)'({root_view[j-1], 2'b01});
    assign take = trial_rest >= (j + 2)'(trial);
    assign root_next = j'({root_view[j-1], take});
    assign root_view[j] = ROOT_BITS'(root_out);

    if (j < ROOT_BITS) begin : g_stage
      logic [j:0] difference;
      logic [j:0] rest_q;

      assign difference = (j + 1)'(trial_rest - (j + 2)'(trial));

      always_ff @(posedge pipe_gclk) begin
        root_out <= root_next;
        rest_q <= take ? difference : trial_rest[j:0];
      end

      assign rest_view[j] = ROOT_BITS'(rest_q);
    end else begin : g_last
      assign root_out = root_next;
    end
  end

  // output register
  always_ff @(posedge pipe_gclk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_sat <= 1'b0;
    end else begin
      out_valid <= valid_q[DIVIDE_STAGES];
      out_sat <= valid_q[DIVIDE_STAGES] & sat_q[DIVIDE_STAGES];
    end
  end

  always_ff @(posedge pipe_gclk) begin
    if (sat_q[DIVIDE_STAGES]) begin
      out_r <= 16'(RSQRT_SAT);
    end else begin
      out_r <= 16'(root_view[ROOT_BITS]);
    end
  end

endmodule
