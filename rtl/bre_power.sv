// Squares of the residual and beam results, one per lane and cycle. A result counts when its tag is a
// residual or a beam and the lane holds a tone in the result's context. The lane outputs are registered
// first, then I^2 + Q^2 is built as one sum. It keeps 31 bits, so the single case I = Q = -32768 wraps to
// zero, as the model does.
module bre_power
  import bre_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             scan_en,
  input  logic [LANES-1:0]                 res_valid,
  input  logic [LANES-1:0][7:0]            res_tag,
  input  logic [LANES-1:0][31:0]           res_data,
  input  logic [LANES-1:0]                 res_ctx,
  input  logic [LANES-1:0]                 lane_ok0,
  input  logic [LANES-1:0]                 lane_ok1,
  output logic [LANES-1:0]                 pw_valid,
  output logic [LANES-1:0]                 pw_beam,
  output logic [LANES-1:0][4:0]            pw_index,
  output logic [LANES-1:0][POWER_BITS-1:0] pw_value
);

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [1:0]                    kind;
    logic                          counted;
    logic                          taken_valid;
    logic                          taken_beam;
    logic [4:0]                    taken_index;
    logic signed [SAMPLE_BITS-1:0] taken_i;
    logic signed [SAMPLE_BITS-1:0] taken_q;
    logic                          taken_en;
    logic                          taken_gclk;
    logic                          square_en;
    logic                          square_gclk;

    assign kind = res_tag[l][7:6];
    assign counted = res_valid[l] & (kind == TAG_RESIDUAL | kind == TAG_BEAM)
                     & (res_ctx[l] ? lane_ok1[l] : lane_ok0[l]);

    // input register
    always_ff @(posedge clk) begin
      if (rst) begin
        taken_valid <= 1'b0;
      end else begin
        taken_valid <= counted;
      end
    end

    // The data registers load only behind their valid, and synthesis reads pw_* only with pw_valid.
    assign taken_en = rst | counted;

    bre_clock_gate u_taken_gate (
      .clk(clk),
      .en(taken_en),
      .scan_en(scan_en),
      .gclk(taken_gclk)
    );

    always_ff @(posedge taken_gclk) begin
      taken_beam <= kind == TAG_BEAM;
      taken_index <= res_tag[l][4:0];
      taken_i <= res_data[l][SAMPLE_BITS-1:0];
      taken_q <= res_data[l][2*SAMPLE_BITS-1:SAMPLE_BITS];
    end

    // squares
    always_ff @(posedge clk) begin
      if (rst) begin
        pw_valid[l] <= 1'b0;
      end else begin
        pw_valid[l] <= taken_valid;
      end
    end

    assign square_en = rst | taken_valid;

    bre_clock_gate u_square_gate (
      .clk(clk),
      .en(square_en),
      .scan_en(scan_en),
      .gclk(square_gclk)
    );

    always_ff @(posedge square_gclk) begin
      pw_beam[l] <= taken_beam;
      pw_index[l] <= taken_index;
      pw_value[l] <= POWER_BITS'(taken_i * taken_i) + POWER_BITS'(taken_q * taken_q);
    end
  end

endmodule
