// Single-port 256 x 34 measurement memory around the fakeram7_256x34 macro
module bre_sram_256x34 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [33:0] wdata,
  output logic [33:0] rdata
);

  logic chip_enable;

  // The macro stays idle while scan shifts, whatever the logic in front of it holds.
  assign chip_enable = ce & ~scan_en;

  fakeram7_256x34 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (chip_enable)
  );

endmodule
