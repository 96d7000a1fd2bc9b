// Single-port 256 x 64 memory (AMAT, EST0 to EST3) around the fakeram_256x64 macro
module bre_sram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic chip_enable;
  logic macro_gclk;

  // The macro stays idle while scan shifts, whatever the logic in front of it holds.
  assign chip_enable = ce & ~scan_en;

  // The macro's clock pin sees only the edges of an access. Its read word holds in between, as it did
  // on the edges with ce_in low.
  bre_clock_gate #(
    .DRIVE(4)
  ) u_macro_gate (
    .clk     (clk),
    .en      (ce),
    .scan_en (scan_en),
    .gclk    (macro_gclk)
  );

  fakeram_256x64 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (macro_gclk),
    .ce_in   (chip_enable)
  );

endmodule
