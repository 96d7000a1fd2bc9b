// Clock edges at each SRAM macro against its accesses, checked when the run ends
module sram_edges (
  input logic clk,
  input logic scan_en,
  input logic chip_enable,
  input logic macro_gclk
);

  longint edges = 0;
  longint accesses = 0;

  // An edge that reaches the macro without an access, or an access that gets no edge, means that
  // the gate in front of the macro does not follow the chip enable. Cycles before the reset has made
  // the chip enable known are left out, since their edges are unknown in four states.
  always @(posedge macro_gclk) begin
    if (scan_en === 1'b0 && !$isunknown(chip_enable)) begin
      edges++;
    end
  end

  always @(posedge clk) begin
    if (chip_enable === 1'b1) begin
      accesses++;
    end
  end

  final begin
    $display("SRAM %m edges %0d accesses %0d", edges, accesses);
    if (edges != accesses) begin
      $error("sram_edges: %0d clock edges at the macro for %0d accesses", edges, accesses);
    end
  end

endmodule

bind bre_sram_256x34 sram_edges u_sram_edges (.*);
bind bre_sram_256x64 sram_edges u_sram_edges (.*);
bind bre_sram_128x64 sram_edges u_sram_edges (.*);
