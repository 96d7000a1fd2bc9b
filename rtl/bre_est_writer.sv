// Estimate writer. During beam l the lanes read h_0..h_7 of their tone in order, and lane l's operand reads
// are taken from its tap. Elements are paired per context, and EST e of the tone gets {h_2e+1, h_2e} when
// the odd element arrives. Only one lane matches in any cycle, so one write a cycle is enough.
module bre_est_writer
  import bre_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  input  logic [LANES-1:0]        tap_valid,
  input  logic [LANES-1:0]        tap_ctx,
  input  logic [LANES-1:0][4:0]   tap_src,
  input  logic [LANES-1:0][7:0]   tap_tag,
  input  logic [LANES-1:0][31:0]  tap_data,

  input  logic [LANES-1:0]        lane_ok0,
  input  logic [LANES-1:0]        lane_ok1,
  input  logic [7:0]              tone_base0,
  input  logic [7:0]              tone_base1,
  input  logic                    set_begin,
  input  logic                    pass_done,
  input  logic [8:0]              pass_end,

  output logic [3:0]              est_we,
  output logic [7:0]              est_addr,
  output logic [63:0]             est_wdata,
  output logic [8:0]              written_count
);

  // tap of the lane whose own beam is being read; at most one lane matches, so the taps are OR-ed
  logic [LANES-1:0] match;
  logic             take;
  logic             take_ok;
  logic             take_ctx;
  logic [2:0]       take_lane;
  logic [2:0]       take_element;
  logic [31:0]      take_data;

  always_comb begin
    take_ok = 1'b0;
    take_ctx = 1'b0;
    take_lane = '0;
    take_element = '0;
    take_data = '0;
    for (int l = 0; l < LANES; l++) begin
      match[l] = tap_valid[l] && tap_tag[l] == {TAG_BEAM, 6'(l)} && tap_src[l] >= 5'(SLOT_V0);
      take_ok |= match[l] && (tap_ctx[l] ? lane_ok1[l] : lane_ok0[l]);
      take_ctx |= match[l] && tap_ctx[l];
      take_lane |= match[l] ? 3'(l) : 3'd0;
      take_element |= match[l] ? 3'(tap_src[l] - 5'(SLOT_V0)) : 3'd0;
      take_data |= match[l] ? tap_data[l] : 32'd0;
    end
  end

  assign take = match != '0;

  // tap register
  logic        element_valid;
  logic        element_ok;
  logic        element_ctx;
  logic [2:0]  element_lane;
  logic [2:0]  element_index;
  logic [31:0] element_data;
  logic        element_gclk;

  always_ff @(posedge clk) begin
    if (rst) begin
      element_valid <= 1'b0;
    end else begin
      element_valid <= take;
    end
  end

  // The element registers load only with a take and hold otherwise. Every reader below qualifies them
  // with element_valid.
  bre_clock_gate u_element_gate (
    .clk     (clk),
    .en      (take),
    .scan_en (scan_en),
    .gclk    (element_gclk)
  );

  always_ff @(posedge element_gclk) begin
    element_ok <= take_ok;
    element_ctx <= take_ctx;
    element_lane <= take_lane;
    element_index <= take_element;
    element_data <= take_data;
  end

  // even element waits for its odd partner
  logic [31:0] held [2];
  logic [7:0]  tone;
  logic        held_gclk;

  assign tone = (element_ctx ? tone_base1 : tone_base0) + 8'(element_lane);

  bre_clock_gate u_held_gate (
    .clk     (clk),
    .en      (element_valid & ~element_index[0]),
    .scan_en (scan_en),
    .gclk    (held_gclk)
  );

  always_ff @(posedge held_gclk) begin
    held[element_ctx] <= element_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      est_we <= '0;
    end else begin
      est_we <= (element_valid && element_index[0] && element_ok) ? 4'(1) << element_index[2:1] : '0;
    end
  end

  // write word
  // The word loads with every odd element, a superset of the cycles that raise est_we. The stream uses
  // est_addr and est_wdata only while est_we is set, so the word it holds between writes is never read.
  logic write_gclk;

  bre_clock_gate u_write_gate (
    .clk     (clk),
    .en      (element_valid & element_index[0]),
    .scan_en (scan_en),
    .gclk    (write_gclk)
  );

  always_ff @(posedge write_gclk) begin
    est_addr <= tone;
    est_wdata <= {element_data, held[element_ctx]};
  end

  // tones of the newest set that the stream may send
  logic count_gclk;

  bre_clock_gate u_count_gate (
    .clk     (clk),
    .en      (rst | set_begin | pass_done),
    .scan_en (scan_en),
    .gclk    (count_gclk)
  );

  always_ff @(posedge count_gclk) begin
    if (rst || set_begin) begin
      written_count <= '0;
    end else begin
      written_count <= pass_end;
    end
  end

endmodule
