// LLR bus across the block: stage 1 at the west edge, stage 2 mid-north, stage 3 at the east edge
module bre_llr_pipe (
  input  logic         clk,
  input  logic [263:0] llr_in,
  output logic [263:0] llr_out
);

  logic [263:0] stage1_q;
  logic [263:0] stage2_q;
  logic [263:0] stage3_q;

  // The stages run through either reset, so they have neither reset nor enable.
  always_ff @(posedge clk) begin
    stage1_q <= llr_in;
    stage2_q <= stage1_q;
    stage3_q <= stage2_q;
  end

  assign llr_out = stage3_q;

endmodule
