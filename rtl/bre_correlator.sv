// FFT stream correlator. After start it drops beats until fft_first, then takes 128 beats a resource for
// R repetitions of each of the 12 settings. Each beat taken waits in the port register for the next slot,
// which starts every fourth cycle. In the slot its two tones are multiplied by the conjugates of their
// reference symbols, scaled by REP_LOG2 with rounding, and added into the bank of the setting: two reads and
// two writes, placed so that two consecutive slots interleave on the single port without a conflict. The first
// repetition writes without reading. fft_ready stays low for three cycles after each accepted beat, so a beat
// is never taken before the one ahead of it has started its slot.
module bre_correlator (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         fft_valid,
  input  logic         fft_first,
  input  logic [63:0]  fft_data,
  output logic         fft_ready,
  input  logic         start,
  input  logic [1:0]   rep_log2,
  input  logic [511:0] refseq,
  output logic [3:0]   corr_bank,
  output logic         corr_ce,
  output logic         corr_we,
  output logic [7:0]   corr_addr,
  output logic [33:0]  corr_wdata,
  input  logic [33:0]  corr_rdata,
  output logic         meas_done,
  output logic         busy_meas
);

  function automatic logic [16:0] clamp(input logic [17:0] value);
    if (value[17] != value[16]) begin
      return value[17] ? 17'h10000 : 17'h0ffff;
    end
    return value[16:0];
  endfunction

  // x * conj(s) with s = (1 - 2 b0) + j (1 - 2 b1), plus the rounding constant 2^(n-1) for n > 0
  // A negation is an inversion here, and its +1 joins the rounding constant, so each part is one sum.
  function automatic logic [35:0] strip(input logic [31:0] tone, input logic [1:0] symbol,
                                        input logic [1:0] shift);
    logic [17:0] in_phase;
    logic [17:0] quadrature;
    logic [17:0] rounding;
    logic [17:0] real_part;
    logic [17:0] imag_part;
    in_phase = {{2{tone[15]}}, tone[15:0]};
    quadrature = {{2{tone[31]}}, tone[31:16]};
    rounding = (shift == 2'd0) ? 18'd0 : 18'd1 << (shift - 2'd1);
    real_part = (in_phase ^ {18{symbol[0]}}) + (quadrature ^ {18{symbol[1]}})
              + rounding + 18'(symbol[0]) + 18'(symbol[1]);
    imag_part = (quadrature ^ {18{symbol[0]}}) + (in_phase ^ {18{~symbol[1]}})
              + rounding + 18'(symbol[0]) + 18'(!symbol[1]);
    return {imag_part, real_part};
  endfunction

  // With I = Q = -32768 a part can reach +65536, one beyond 17 bits, so the shifted value is clamped too.
  function automatic logic [33:0] scale(input logic [35:0] parts, input logic [1:0] shift);
    logic signed [17:0] real_part;
    logic signed [17:0] imag_part;
    real_part = signed'(parts[17:0]) >>> shift;
    imag_part = signed'(parts[35:18]) >>> shift;
    return {clamp(imag_part), clamp(real_part)};
  endfunction

  function automatic logic [33:0] accumulate(input logic first, input logic [33:0] old,
                                             input logic [33:0] delta);
    if (first) begin
      return delta;
    end
    return {clamp({old[33], old[33:17]} + {delta[33], delta[33:17]}),
            clamp({old[16], old[16:0]} + {delta[16], delta[16:0]})};
  endfunction

  logic        ready_q;
  logic [1:0]  holdoff_q;
  logic        accept;
  logic        beat_q;
  logic        first_q;
  logic [63:0] data_q;

  logic        armed_q;
  logic        busy_q;
  logic        done_q;
  logic        in_resource_q;
  logic [6:0]  pair_q;
  logic [3:0]  setting_q;
  logic [2:0]  repeat_q;
  logic [1:0]  shift_q;
  logic [3:0]  symbols_q;
  logic        take;
  logic        first_repeat;
  logic        last_pair;
  logic        last_repeat;
  logic        last_setting;

  logic [1:0]  phase_q;
  logic        pending_q;
  logic        launch;
  logic [5:1]  stage_q;
  logic [1:0]  finish_q;

  logic        work_en;
  logic        work_clk;
  logic        launch_gclk;
  logic        tone_gclk;
  logic        delta_gclk;
  logic        wdata_gclk;
  logic        address_gclk;
  logic        slot_first_q;
  logic        slot_last_q;
  logic [6:0]  slot_pair_q;
  logic [3:0]  slot_setting_q;
  logic [6:0]  tail_pair_q;
  logic [3:0]  tail_setting_q;
  logic [35:0] raw_even_q;
  logic [35:0] raw_odd_q;
  logic [33:0] tone_odd_q;
  logic [33:0] delta_q;
  logic        delta_first_q;
  logic [33:0] rdata_q;

  logic        corr_ce_q;
  logic        corr_we_q;
  logic [3:0]  corr_bank_q;
  logic [7:0]  corr_addr_q;
  logic [33:0] corr_wdata_q;

  // FFT port
  assign accept = fft_valid & ready_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      holdoff_q <= 2'd0;
      beat_q <= 1'b0;
    end else begin
      beat_q <= accept;
      if (accept) begin
        ready_q <= 1'b0;
        holdoff_q <= 2'd2;
      end else if (holdoff_q != 2'd0) begin
        holdoff_q <= holdoff_q - 2'd1;
      end else begin
        ready_q <= 1'b1;
      end
    end
  end

  // fft_ready is low for three cycles after a beat is taken, so data_q holds it until its slot starts.
  always_ff @(posedge clk) begin
    first_q <= fft_first;
    if (ready_q) begin
      data_q <= fft_data;
    end
  end

  // The synchronized reset also masks the ready register, so no beat is taken in the first reset cycle.
  assign fft_ready = ready_q & ~rst;

  // framing
  assign take = beat_q & armed_q & (in_resource_q | first_q);
  assign launch = (take | pending_q) & (phase_q == 2'd0);
  assign first_repeat = repeat_q == 3'd0;
  assign last_pair = &pair_q;
  assign last_repeat = {1'b0, repeat_q} == (4'd1 << shift_q) - 4'd1;
  assign last_setting = setting_q == 4'(bre_pkg::SETTINGS - 1);

  // The counters move when the slot starts, so they still describe the waiting beat until then.
  always_ff @(posedge clk) begin
    if (rst) begin
      armed_q <= 1'b0;
      busy_q <= 1'b0;
      done_q <= 1'b0;
      in_resource_q <= 1'b0;
      pair_q <= 7'd0;
      setting_q <= 4'd0;
      repeat_q <= 3'd0;
      shift_q <= 2'd0;
      pending_q <= 1'b0;
      stage_q <= 5'd0;
      finish_q <= 2'd0;
    end else if (start) begin
      armed_q <= 1'b1;
      busy_q <= 1'b1;
      done_q <= 1'b0;
      in_resource_q <= 1'b0;
      pair_q <= 7'd0;
      setting_q <= 4'd0;
      repeat_q <= 3'd0;
      shift_q <= rep_log2;
      pending_q <= 1'b0;
      stage_q <= 5'd0;
      finish_q <= 2'd0;
    end else begin
      pending_q <= (take | pending_q) & ~launch;
      stage_q <= {stage_q[4:1], launch};
      finish_q <= {finish_q[0], stage_q[4] & slot_last_q};
      if (launch) begin
        if (last_pair) begin
          in_resource_q <= 1'b0;
          pair_q <= 7'd0;
          if (last_repeat) begin
            repeat_q <= 3'd0;
            if (last_setting) begin
              armed_q <= 1'b0;
            end else begin
              setting_q <= setting_q + 4'd1;
            end
          end else begin
            repeat_q <= repeat_q + 3'd1;
          end
        end else begin
          in_resource_q <= 1'b1;
          pair_q <= pair_q + 7'd1;
        end
      end
      if (finish_q[1]) begin
        done_q <= 1'b1;
        busy_q <= 1'b0;
      end
    end
  end

  // pair_q is 0 while waiting for fft_first, so this holds the symbols of the next beat taken.
  always_ff @(posedge clk) begin
    symbols_q <= refseq[{pair_q, 2'b00} +: 4];
  end

  assign meas_done = done_q;
  assign busy_meas = busy_q;

  // slot phase
  always_ff @(posedge clk) begin
    if (rst) begin
      phase_q <= 2'd0;
    end else begin
      phase_q <= phase_q + 2'd1;
    end
  end

  // working registers, clocked only during a measurement
  assign work_en = busy_q | start;

  bre_clock_gate u_clock_gate (
    .clk     (clk),
    .en      (work_en),
    .scan_en (scan_en),
    .gclk    (work_clk)
  );

  // The slot stages take clk through gates of their own, each enabled by the working enable and the
  // stage bits that load it, so that no gate stands behind another in the clock tree.
  bre_clock_gate u_launch_gate (
    .clk     (clk),
    .en      (work_en & launch),
    .scan_en (scan_en),
    .gclk    (launch_gclk)
  );

  bre_clock_gate u_tone_gate (
    .clk     (clk),
    .en      (work_en & stage_q[1]),
    .scan_en (scan_en),
    .gclk    (tone_gclk)
  );

  bre_clock_gate u_delta_gate (
    .clk     (clk),
    .en      (work_en & (stage_q[1] | stage_q[3])),
    .scan_en (scan_en),
    .gclk    (delta_gclk)
  );

  bre_clock_gate u_wdata_gate (
    .clk     (clk),
    .en      (work_en & (stage_q[3] | stage_q[5])),
    .scan_en (scan_en),
    .gclk    (wdata_gclk)
  );

  // slot context
  // The odd write is issued after the next slot may have started, so it takes its address from the tail
  // registers, one cycle behind. The slot registers belong to their own slot up to L+4.
  always_ff @(posedge launch_gclk) begin
    slot_first_q <= first_repeat;
    slot_last_q <= last_pair & last_repeat & last_setting;
    slot_pair_q <= pair_q;
    slot_setting_q <= setting_q;
  end

  always_ff @(posedge work_clk) begin
    tail_pair_q <= slot_pair_q;
    tail_setting_q <= slot_setting_q;
  end

  // strip, then shift
  always_ff @(posedge launch_gclk) begin
    raw_even_q <= strip(data_q[31:0], symbols_q[1:0], shift_q);
    raw_odd_q <= strip(data_q[63:32], symbols_q[3:2], shift_q);
  end

  always_ff @(posedge tone_gclk) begin
    tone_odd_q <= scale(raw_odd_q, shift_q);
  end

  // read-modify-write
  always_ff @(posedge work_clk) begin
    rdata_q <= corr_rdata;
    delta_first_q <= slot_first_q;
  end

  // delta_q holds the even tone for the add in L+3, then the odd tone for the add in L+5.
  always_ff @(posedge delta_gclk) begin
    if (stage_q[1]) begin
      delta_q <= scale(raw_even_q, shift_q);
    end else begin
      delta_q <= tone_odd_q;
    end
  end

  always_ff @(posedge wdata_gclk) begin
    corr_wdata_q <= accumulate(delta_first_q, rdata_q, delta_q);
  end

  // bank port, relative to the slot start L
  // L+1 read even, L+3 read odd, L+4 write even, L+6 write odd (L+2 is the previous slot's odd write)
  always_ff @(posedge clk) begin
    if (rst) begin
      corr_ce_q <= 1'b0;
      corr_we_q <= 1'b0;
    end else begin
      corr_ce_q <= (launch & ~first_repeat) | (stage_q[2] & ~slot_first_q) | stage_q[3] | stage_q[5];
      corr_we_q <= stage_q[3] | stage_q[5];
    end
  end

  bre_clock_gate u_address_gate (
    .clk     (clk),
    .en      (rst | launch | stage_q[2] | stage_q[3] | stage_q[5]),
    .scan_en (scan_en),
    .gclk    (address_gclk)
  );

  always_ff @(posedge address_gclk) begin
    if (rst) begin
      corr_bank_q <= 4'd0;
      corr_addr_q <= 8'd0;
    end else if (launch) begin
      corr_bank_q <= setting_q;
      corr_addr_q <= {pair_q, 1'b0};
    end else if (stage_q[2]) begin
      corr_bank_q <= slot_setting_q;
      corr_addr_q <= {slot_pair_q, 1'b1};
    end else if (stage_q[3]) begin
      corr_bank_q <= slot_setting_q;
      corr_addr_q <= {slot_pair_q, 1'b0};
    end else begin
      corr_bank_q <= tail_setting_q;
      corr_addr_q <= {tail_pair_q, 1'b1};
    end
  end

  assign corr_bank = corr_bank_q;
  assign corr_ce = corr_ce_q;
  assign corr_we = corr_we_q;
  assign corr_addr = corr_addr_q;
  assign corr_wdata = corr_wdata_q;

endmodule
