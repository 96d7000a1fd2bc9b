// Noise and beam power accumulation over a refinement, then the SINR report. The lanes run in lock step,
// so the squares of one cycle share one tag, and their sum goes into the noise accumulator or into the beam
// accumulator that the tag names. After finish, two restoring dividers take the even and the odd beams in
// turn, and their quotients enter a staging list and a sorted list of the best four in beam order. The
// report registers then load in one cycle.
module bre_synthesis
  import bre_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             scan_en,
  input  logic                             clear,
  input  logic [LANES-1:0]                 pw_valid,
  input  logic [LANES-1:0]                 pw_beam,
  input  logic [LANES-1:0][4:0]            pw_index,
  input  logic [LANES-1:0][POWER_BITS-1:0] pw_value,
  input  logic                             finish,
  output logic                             report_valid,
  output logic [31:0]                      noise,
  output logic [19:0]                      best,
  output logic [BEAMS-1:0][15:0]           sinr,
  output logic [BEAMS-1:0][31:0]           power
);

  localparam int SUM_BITS = POWER_BITS + $clog2(LANES);
  localparam int QUOTIENT_BITS = SINR_BITS + 1;
  localparam int DIVIDEND_LOW = 16;
  localparam int FINISH_DELAY = POWER_LAT + 2;
  localparam int RANKS = 4;

  logic                                  acc_clear;
  logic [NOISE_BITS-1:0]                 noise_acc;
  logic [BEAMS-1:0][BEAM_POWER_BITS-1:0] beam_view;
  logic                                  fetch;
  logic                                  fetch_valid;
  logic [5:0]                            issue_beam;
  logic                                  tail_active;

  // START and rst both clear the accumulators
  assign acc_clear = clear | rst;

  // lane sum
  logic [SUM_BITS-1:0] lane_sum;

  always_comb begin
    lane_sum = '0;
    for (int l = 0; l < LANES; l++) begin
      if (pw_valid[l]) begin
        lane_sum = lane_sum + SUM_BITS'(pw_value[l]);
      end
    end
  end

  // The lanes agree on the tag, so the valid lanes' tags are simply merged.
  logic       pw_any;
  logic       pw_is_beam;
  logic [4:0] pw_beam_index;

  always_comb begin
    pw_beam_index = '0;
    for (int l = 0; l < LANES; l++) begin
      pw_beam_index = pw_beam_index | ({5{pw_valid[l]}} & pw_index[l]);
    end
  end

  assign pw_any = |pw_valid;
  assign pw_is_beam = |(pw_valid & pw_beam);

  logic                sum_noise;
  logic                sum_beam;
  logic [SUM_BITS-1:0] sum_value;
  logic [BEAMS-1:0]    select;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_noise <= 1'b0;
      sum_beam <= 1'b0;
    end else begin
      sum_noise <= pw_any & ~pw_is_beam;
      sum_beam <= pw_is_beam;
    end
  end

  // The sum and the select load every cycle in which they can change. A sum is zero without a valid lane,
  // so the gate stays shut only while it already holds zero, and the select likewise.
  logic sum_gclk;
  logic select_gclk;

  bre_clock_gate u_sum_gate (
    .clk(clk),
    .en(rst | pw_any | sum_noise | sum_beam),
    .scan_en(scan_en),
    .gclk(sum_gclk)
  );

  always_ff @(posedge sum_gclk) begin
    sum_value <= lane_sum;
  end

  // The beam select also serves the dividers' reads after finish.
  bre_clock_gate u_select_gate (
    .clk(clk),
    .en(rst | pw_is_beam | sum_beam | tail_active | fetch_valid),
    .scan_en(scan_en),
    .gclk(select_gclk)
  );

  always_ff @(posedge select_gclk) begin
    select <= '0;
    if (pw_is_beam) begin
      select[pw_beam_index] <= 1'b1;
    end else if (fetch) begin
      select[issue_beam[4:0]] <= 1'b1;
    end
  end

  // beam accumulators
  logic [BEAM_POWER_BITS-1:0] beam_read;
  logic [BEAM_POWER_BITS-1:0] beam_next;

  always_comb begin
    beam_read = '0;
    for (int j = 0; j < BEAMS; j++) begin
      beam_read = beam_read | ({BEAM_POWER_BITS{select[j]}} & beam_view[j]);
    end
  end

  assign beam_next = acc_clear ? '0 : beam_read + BEAM_POWER_BITS'(sum_value);

  for (genvar j = 0; j < BEAMS; j++) begin : g_beam
    logic                       beam_gclk;
    logic [BEAM_POWER_BITS-1:0] beam_acc;

    bre_clock_gate u_gate (
      .clk(clk),
      .en(acc_clear | (sum_beam & select[j])),
      .scan_en(scan_en),
      .gclk(beam_gclk)
    );

    always_ff @(posedge beam_gclk) begin
      beam_acc <= beam_next;
    end

    assign beam_view[j] = beam_acc;
  end

  // noise accumulator
  logic noise_gclk;

  bre_clock_gate u_noise_gate (
    .clk(clk),
    .en(acc_clear | sum_noise),
    .scan_en(scan_en),
    .gclk(noise_gclk)
  );

  always_ff @(posedge noise_gclk) begin
    if (acc_clear) begin
      noise_acc <= '0;
    end else begin
      noise_acc <= noise_acc + NOISE_BITS'(sum_value);
    end
  end

  // Finish is delayed until the last squares have passed the power unit, the lane sum and the
  // accumulators, with two cycles to spare.
  logic [FINISH_DELAY-1:0] finish_delay;
  logic                    tail_start;
  logic                    report_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      finish_delay <= '0;
    end else begin
      finish_delay <= {finish_delay[FINISH_DELAY-2:0], finish};
    end
  end

  assign tail_start = finish_delay[FINISH_DELAY-1];

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_active <= 1'b0;
    end else if (tail_start) begin
      tail_active <= 1'b1;
    end else if (report_load) begin
      tail_active <= 1'b0;
    end
  end

  // beam fetch for the dividers
  logic       fetch_divider;
  logic [1:0] divider_free;

  assign fetch = tail_active & ~issue_beam[5] & divider_free[issue_beam[0]];

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_beam <= '0;
      fetch_valid <= 1'b0;
    end else begin
      if (tail_start) begin
        issue_beam <= '0;
      end else if (fetch) begin
        issue_beam <= issue_beam + 6'd1;
      end
      fetch_valid <= fetch;
    end
  end

  always_ff @(posedge clk) begin
    fetch_divider <= issue_beam[0];
  end

  // dividers, SINR = min(65535, floor((P << 8) / max(N, 1)))
  logic [NOISE_BITS-1:0]       divisor;
  logic [1:0]                  divider_done;
  logic [1:0][SINR_BITS-1:0]   divider_sinr;

  assign divisor = {noise_acc[NOISE_BITS-1:1], noise_acc[0] | ~(|noise_acc)};

  // The first step only compares P >> 8 with the divisor, and a quotient bit 16 from it means saturation.
  // The other sixteen steps shift in the dividend bits {P[7:0], 8'h00}.
  for (genvar d = 0; d < 2; d++) begin : g_divider
    logic                      load;
    logic [4:0]                count;
    logic                      first;
    logic [NOISE_BITS-1:0]     rest;
    logic [DIVIDEND_LOW-1:0]   low;
    logic [QUOTIENT_BITS-1:0]  quotient;
    logic [NOISE_BITS:0]       candidate;
    logic [NOISE_BITS+1:0]     difference;
    logic                      take;
    logic                      divider_gclk;

    assign load = fetch_valid & (fetch_divider == 1'(d));
    assign first = count == 5'(QUOTIENT_BITS);
    assign candidate = first ? (NOISE_BITS + 1)'(rest) : {rest, low[DIVIDEND_LOW-1]};
    assign difference = {1'b0, candidate} - {2'b00, divisor};
    assign take = ~difference[NOISE_BITS+1];
    assign divider_free[d] = (count <= 5'd1) & ~load;

    always_ff @(posedge clk) begin
      if (rst) begin
        count <= '0;
        divider_done[d] <= 1'b0;
      end else begin
        if (load) begin
          count <= 5'(QUOTIENT_BITS);
        end else if (count != '0) begin
          count <= count - 5'd1;
        end
        divider_done[d] <= count == 5'd1;
      end
    end

    bre_clock_gate u_divider_gate (
      .clk(clk),
      .en(load | (count != '0)),
      .scan_en(scan_en),
      .gclk(divider_gclk)
    );

    always_ff @(posedge divider_gclk) begin
      if (load) begin
        rest <= NOISE_BITS'(beam_read[BEAM_POWER_BITS-1:8]);
        low <= {beam_read[7:0], 8'h00};
      end else begin
        rest <= take ? difference[NOISE_BITS-1:0] : candidate[NOISE_BITS-1:0];
        if (!first) begin
          low <= low << 1;
        end
        quotient <= {quotient[QUOTIENT_BITS-2:0], take};
      end
    end

    assign divider_sinr[d] = quotient[QUOTIENT_BITS-1] ? '1 : quotient[SINR_BITS-1:0];
  end

  // results in beam order
  logic                 result_valid;
  logic [SINR_BITS-1:0] result_sinr;
  logic [4:0]           result_beam;
  logic                 rank_gclk;

  assign result_valid = |divider_done;
  assign result_sinr = divider_done[1] ? divider_sinr[1] : divider_sinr[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      report_load <= 1'b0;
      report_valid <= 1'b0;
    end else begin
      report_load <= result_valid & (result_beam == 5'(BEAMS - 1));
      report_valid <= report_load;
    end
  end

  // The result count and the best four share a gate, which opens for rst, tail_start and each result.
  bre_clock_gate u_rank_gate (
    .clk(clk),
    .en(rst | tail_start | result_valid),
    .scan_en(scan_en),
    .gclk(rank_gclk)
  );

  always_ff @(posedge rank_gclk) begin
    if (rst | tail_start) begin
      result_beam <= '0;
    end else begin
      result_beam <= result_beam + 5'd1;
    end
  end

  // staging list, shifted once a result
  logic                             staging_gclk;
  logic [BEAMS-1:0][SINR_BITS-1:0]  staging;

  bre_clock_gate u_staging_gate (
    .clk(clk),
    .en(result_valid),
    .scan_en(scan_en),
    .gclk(staging_gclk)
  );

  always_ff @(posedge staging_gclk) begin
    staging <= {result_sinr, staging[BEAMS-1:1]};
  end

  // best four, strongest first
  // An entry moves down only for a strictly greater SINR, so a tie keeps the lower beam ahead.
  logic [RANKS-1:0]                 rank_filled;
  logic [RANKS-1:0][SINR_BITS-1:0]  rank_sinr;
  logic [RANKS-1:0][4:0]            rank_beam;
  logic [RANKS-1:0]                 beats;
  logic [RANKS-1:0]                 moves;

  always_comb begin
    for (int k = 0; k < RANKS; k++) begin
      beats[k] = ~rank_filled[k] | (result_sinr > rank_sinr[k]);
    end
  end

  assign moves = {beats[RANKS-2:0], 1'b0};

  always_ff @(posedge rank_gclk) begin
    if (rst | tail_start) begin
      rank_filled <= '0;
    end else begin
      for (int k = 0; k < RANKS; k++) begin
        if (beats[k]) begin
          rank_filled[k] <= moves[k] ? rank_filled[k-1] : 1'b1;
        end
      end
    end
  end

  always_ff @(posedge rank_gclk) begin
    if (result_valid) begin
      for (int k = 0; k < RANKS; k++) begin
        if (beats[k]) begin
          if (moves[k]) begin
            rank_sinr[k] <= rank_sinr[k-1];
            rank_beam[k] <= rank_beam[k-1];
          end else begin
            rank_sinr[k] <= result_sinr;
            rank_beam[k] <= result_beam;
          end
        end
      end
    end
  end

  // report registers
  // They also load during rst. The accumulators clear in the first reset cycle, so NOISE and POWER read
  // zero from the second one on without a reset term of their own.
  logic report_gclk;

  bre_clock_gate u_report_gate (
    .clk(clk),
    .en(report_load | rst),
    .scan_en(scan_en),
    .gclk(report_gclk)
  );

  always_ff @(posedge report_gclk) begin
    noise <= noise_acc[42:11];
    for (int j = 0; j < BEAMS; j++) begin
      power[j] <= beam_view[j][BEAM_POWER_BITS-1:8];
    end
    if (rst) begin
      sinr <= '0;
      best <= '0;
    end else begin
      sinr <= staging;
      best <= {rank_beam[3], rank_beam[2], rank_beam[1], rank_beam[0]};
    end
  end

endmodule
