// Complex multiply-accumulate lane with two tone contexts. Each context keeps the twelve measurements of
// its tone (y) and one eight-element vector (v) as operand slots. An op reads one slot and multiplies it by
// the broadcast coefficient in four one-cycle stages: operand register, four real products, accumulate
// into the context's own 40-bit accumulator, then round, saturate and write back. Because every context
// has its own accumulator, ops of either context can follow each other in any order.
module bre_lane
  import bre_pkg::*;
(
  input  logic                       clk,
  input  logic                       lane_en,
  input  logic                       rst,
  input  logic                       scan_en,

  input  logic                       op_valid,
  input  logic                       op_ctx,
  input  logic                       op_first,
  input  logic                       op_init,
  input  logic [3:0]                 op_init_slot,
  input  logic                       op_conj,
  input  logic                       op_neg,
  input  logic [4:0]                 op_src,
  input  logic                       op_last,
  input  logic                       op_wb,
  input  logic [2:0]                 op_dest,
  input  logic [4:0]                 op_shift,
  input  logic [7:0]                 op_tag,
  input  logic [31:0]                coef,

  input  logic                       yload_en,
  input  logic                       yload_ctx,
  input  logic [SETTINGS*32-1:0]     yload_data,

  output logic                       res_valid,
  output logic                       res_ctx,
  output logic [7:0]                 res_tag,
  output logic [31:0]                res_data,
  output logic                       res_sat,

  output logic                       tap_valid,
  output logic                       tap_ctx,
  output logic [4:0]                 tap_src,
  output logic [7:0]                 tap_tag,
  output logic [31:0]                tap_data,

  output logic                       busy
);

  localparam int WORD = 2 * SAMPLE_BITS;

  // lane clock
  // The valids and the operand stage take clk through the lane's gate. Every other group has a gate
  // of its own on clk, whose enable includes lane_en, so that no gate stands behind another.
  logic lane_gclk;

  bre_clock_gate u_lane_gate (
    .clk(clk),
    .en(lane_en),
    .scan_en(scan_en),
    .gclk(lane_gclk)
  );

  // operand slots of both contexts
  logic [1:0][SETTINGS-1:0][WORD-1:0] y_view;
  logic [1:0][ELEMENTS-1:0][WORD-1:0] v_view;

  // round stage, also feeds the vector write-back
  logic                               round_valid;
  logic                               round_ctx;
  logic                               round_wb;
  logic [2:0]                         round_dest;
  logic [4:0]                         round_shift;
  logic [7:0]                         round_tag;
  logic [WORD-1:0]                    result;
  logic                               result_sat;

  for (genvar c = 0; c < 2; c++) begin : g_context
    logic                               y_load;
    logic                               v_write;
    logic                               y_gclk;
    logic                               v_gclk;
    logic [SETTINGS-1:0][WORD-1:0]      y_slot;
    logic [ELEMENTS-1:0][WORD-1:0]      v_slot;

    assign y_load = yload_en & (yload_ctx == 1'(c));
    assign v_write = round_valid & round_wb & (round_ctx == 1'(c));

    bre_clock_gate u_y_gate (
      .clk(clk),
      .en(lane_en & y_load),
      .scan_en(scan_en),
      .gclk(y_gclk)
    );

    bre_clock_gate u_v_gate (
      .clk(clk),
      .en(lane_en & v_write),
      .scan_en(scan_en),
      .gclk(v_gclk)
    );

    always_ff @(posedge y_gclk) begin
      y_slot <= yload_data;
    end

    always_ff @(posedge v_gclk) begin
      for (int i = 0; i < ELEMENTS; i++) begin
        if (round_dest == 3'(i)) begin
          v_slot[i] <= result;
        end
      end
    end

    assign y_view[c] = y_slot;
    assign v_view[c] = v_slot;
  end

  // context select, shared by the operand and the initial value
  logic [SETTINGS-1:0][WORD-1:0] y_ctx;
  logic [ELEMENTS-1:0][WORD-1:0] v_ctx;
  logic [SLOTS-1:0][WORD-1:0]    slot_ctx;

  assign y_ctx = op_ctx ? y_view[1] : y_view[0];
  assign v_ctx = op_ctx ? v_view[1] : v_view[0];
  assign slot_ctx = {v_ctx, y_ctx};

  logic [WORD-1:0] operand_next;
  logic [WORD-1:0] init_next;

  always_comb begin
    operand_next = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (op_src == 5'(s)) begin
        operand_next = slot_ctx[s];
      end
    end
  end

  always_comb begin
    init_next = '0;
    if (op_init & op_first) begin
      for (int k = 0; k < SETTINGS; k++) begin
        if (op_init_slot == 4'(k)) begin
          init_next = y_ctx[k];
        end
      end
    end
  end

  // operand stage
  logic            operand_valid;
  logic            operand_ctx;
  logic            operand_first;
  logic            operand_conj;
  logic            operand_neg;
  logic            operand_last;
  logic            operand_wb;
  logic [2:0]      operand_dest;
  logic [4:0]      operand_shift;
  logic [4:0]      operand_src;
  logic [7:0]      operand_tag;
  logic [WORD-1:0] operand_data;
  logic [WORD-1:0] operand_coef;
  logic [WORD-1:0] operand_init;

  always_ff @(posedge lane_gclk) begin
    if (rst) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= op_valid;
    end
  end

  // The shift is stored minus one, because the round stage shifts by S - 1 before its final halving.
  always_ff @(posedge lane_gclk) begin
    operand_ctx <= op_ctx;
    operand_first <= op_first;
    operand_conj <= op_conj;
    operand_neg <= op_neg;
    operand_last <= op_last;
    operand_wb <= op_wb;
    operand_dest <= op_dest;
    operand_shift <= op_shift - 5'd1;
    operand_src <= op_src;
    operand_tag <= op_tag;
    operand_data <= operand_next;
    operand_coef <= coef;
    operand_init <= init_next;
  end

  assign tap_valid = operand_valid;
  assign tap_ctx = operand_ctx;
  assign tap_src = operand_src;
  assign tap_tag = operand_tag;
  assign tap_data = operand_data;

  // product stage
  logic signed [SAMPLE_BITS-1:0] coef_i;
  logic signed [SAMPLE_BITS-1:0] coef_q;
  logic signed [SAMPLE_BITS-1:0] data_i;
  logic signed [SAMPLE_BITS-1:0] data_q;

  assign coef_i = operand_coef[SAMPLE_BITS-1:0];
  assign coef_q = operand_coef[WORD-1:SAMPLE_BITS];
  assign data_i = operand_data[SAMPLE_BITS-1:0];
  assign data_q = operand_data[WORD-1:SAMPLE_BITS];

  logic                     product_valid;
  logic                     product_ctx;
  logic                     product_first;
  logic                     product_last;
  logic                     product_wb;
  logic [2:0]               product_dest;
  logic [4:0]               product_shift;
  logic [7:0]               product_tag;
  logic                     product_neg_ii;
  logic                     product_neg_qq;
  logic                     product_neg_iq;
  logic                     product_neg_qi;
  logic signed [WORD-1:0]   product_ii;
  logic signed [WORD-1:0]   product_qq;
  logic signed [WORD-1:0]   product_iq;
  logic signed [WORD-1:0]   product_qi;
  logic [WORD-1:0]          product_init;

  always_ff @(posedge lane_gclk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= operand_valid;
    end
  end

  // The conjugate flips the sign of the two coefficient-Q terms in opposite directions.
  always_ff @(posedge lane_gclk) begin
    product_ctx <= operand_ctx;
    product_first <= operand_first;
    product_last <= operand_last;
    product_wb <= operand_wb;
    product_dest <= operand_dest;
    product_shift <= operand_shift;
    product_tag <= operand_tag;
    product_neg_ii <= operand_neg;
    product_neg_qq <= operand_neg ^ ~operand_conj;
    product_neg_iq <= operand_neg;
    product_neg_qi <= operand_neg ^ operand_conj;
    product_ii <= coef_i * data_i;
    product_qq <= coef_q * data_q;
    product_iq <= coef_i * data_q;
    product_qi <= coef_q * data_i;
    product_init <= operand_init;
  end

  // accumulate stage
  // The accumulators are packed arrays. Each context's half is on a gated clock of its own, and an
  // unpacked array written on two clocks is read by some tools as a memory with two write clocks.
  logic [1:0][ACC_BITS-1:0]   acc_i;
  logic [1:0][ACC_BITS-1:0]   acc_q;
  logic signed [ACC_BITS-1:0] base_i;
  logic signed [ACC_BITS-1:0] base_q;
  logic signed [ACC_BITS-1:0] sum_i;
  logic signed [ACC_BITS-1:0] sum_q;

  function automatic logic signed [ACC_BITS-1:0] signed_term(input logic signed [WORD-1:0] product,
                                                             input logic negate);
    logic signed [ACC_BITS-1:0] wide;
    wide = ACC_BITS'(product);
    return negate ? ~wide : wide;
  endfunction

  always_comb begin
    base_i = product_first ? ACC_BITS'($signed(product_init[SAMPLE_BITS-1:0])) <<< RESIDUAL_INIT_SHIFT
                           : acc_i[product_ctx];
    base_q = product_first ? ACC_BITS'($signed(product_init[WORD-1:SAMPLE_BITS])) <<< RESIDUAL_INIT_SHIFT
                           : acc_q[product_ctx];
  end

  // Subtracted products enter inverted, with their +1 added as carries.
  assign sum_i = base_i + signed_term(product_ii, product_neg_ii) + signed_term(product_qq, product_neg_qq)
                 + ACC_BITS'(product_neg_ii) + ACC_BITS'(product_neg_qq);
  assign sum_q = base_q + signed_term(product_iq, product_neg_iq) + signed_term(product_qi, product_neg_qi)
                 + ACC_BITS'(product_neg_iq) + ACC_BITS'(product_neg_qi);

  // The accumulators have no reset, so their enables carry no reset term.
  for (genvar c = 0; c < 2; c++) begin : g_acc
    logic acc_en;
    logic acc_gclk;

    assign acc_en = product_valid & (product_ctx == 1'(c));

    bre_clock_gate u_acc_gate (
      .clk(clk),
      .en(lane_en & acc_en),
      .scan_en(scan_en),
      .gclk(acc_gclk)
    );

    always_ff @(posedge acc_gclk) begin
      acc_i[c] <= sum_i;
      acc_q[c] <= sum_q;
    end
  end

  always_ff @(posedge lane_gclk) begin
    if (rst) begin
      round_valid <= 1'b0;
    end else begin
      round_valid <= product_valid & product_last;
    end
  end

  // The round and result stages load only for the last product of an op and hold stale values otherwise.
  // Their readers qualify them with round_valid or res_valid, and the valids stay on clk. Both gates also
  // open during reset, so that all lanes leave reset with equal res_ctx, which the sequencer checks.
  logic round_en;
  logic round_gclk;

  assign round_en = rst | (product_valid & product_last);

  bre_clock_gate u_round_gate (
    .clk(clk),
    .en(lane_en & round_en),
    .scan_en(scan_en),
    .gclk(round_gclk)
  );

  always_ff @(posedge round_gclk) begin
    round_ctx <= product_ctx;
    round_wb <= product_wb;
    round_dest <= product_dest;
    round_shift <= product_shift;
    round_tag <= product_tag;
  end

  // round stage
  // (acc + 2^(S-1)) >> S equals ((acc >> (S-1)) + 1) >> 1, which needs no wide rounding constant.
  function automatic logic [SAMPLE_BITS:0] round_saturate(input logic signed [ACC_BITS-1:0] value,
                                                          input logic [4:0] shift);
    logic signed [ACC_BITS-1:0] scaled;
    logic signed [ACC_BITS:0]   bumped;
    logic signed [ACC_BITS-1:0] halved;
    logic                       high;
    logic                       low;
    scaled = value >>> shift;
    bumped = (ACC_BITS + 1)'(scaled) + (ACC_BITS + 1)'(1);
    halved = ACC_BITS'(bumped >>> 1);
    high = ~halved[ACC_BITS-1] & (|halved[ACC_BITS-2:SAMPLE_BITS-1]);
    low = halved[ACC_BITS-1] & ~(&halved[ACC_BITS-2:SAMPLE_BITS-1]);
    if (high) begin
      return {1'b1, 16'h7fff};
    end
    if (low) begin
      return {1'b1, 16'h8000};
    end
    return {1'b0, halved[SAMPLE_BITS-1:0]};
  endfunction

  logic [SAMPLE_BITS:0] rounded_i;
  logic [SAMPLE_BITS:0] rounded_q;

  assign rounded_i = round_saturate(acc_i[round_ctx], round_shift);
  assign rounded_q = round_saturate(acc_q[round_ctx], round_shift);
  assign result = {rounded_q[SAMPLE_BITS-1:0], rounded_i[SAMPLE_BITS-1:0]};
  assign result_sat = rounded_i[SAMPLE_BITS] | rounded_q[SAMPLE_BITS];

  always_ff @(posedge lane_gclk) begin
    if (rst) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= round_valid;
    end
  end

  logic res_en;
  logic res_gclk;

  assign res_en = rst | round_valid;

  bre_clock_gate u_res_gate (
    .clk(clk),
    .en(lane_en & res_en),
    .scan_en(scan_en),
    .gclk(res_gclk)
  );

  always_ff @(posedge res_gclk) begin
    res_ctx <= round_ctx;
    res_tag <= round_tag;
    res_data <= result;
    res_sat <= result_sat;
  end

  // Work in flight takes every valid, because the valids sit behind the lane array gate and must clear.
  assign busy = operand_valid | product_valid | round_valid | res_valid;

endmodule
