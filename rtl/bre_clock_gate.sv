// Clock gate wrapper around the kit cell; DRIVE 4 for a gate that drives an SRAM clock pin itself
module bre_clock_gate #(
  parameter int DRIVE = 1
) (
  input  logic clk,
  input  logic en,
  input  logic scan_en,
  output logic gclk
);

  // An ICGx1 gives a 370 ps edge into the 26 fF of an SRAM clock pin at SS, so a gate in front of a
  // macro takes the x4 cell. Every other gate drives the first buffer of its own branch.
  if (DRIVE == 4) begin : g_x4
    ICGx4_ASAP7_75t_R u_icg (
      .CLK(clk),
      .ENA(en),
      .SE(scan_en),
      .GCLK(gclk)
    );
  end else begin : g_x1
    ICGx1_ASAP7_75t_R u_icg (
      .CLK(clk),
      .ENA(en),
      .SE(scan_en),
      .GCLK(gclk)
    );
  end

endmodule
