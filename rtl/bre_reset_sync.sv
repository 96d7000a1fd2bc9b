// Main reset synchronizer
module bre_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  // The pin is only sampled, because no scan flop of the kit has an
  // asynchronous reset. The two flops hold rst for two cycles after release.
  logic meta;

  always_ff @(posedge clk) begin
    meta <= !rst_n;
    rst <= meta;
  end

endmodule
