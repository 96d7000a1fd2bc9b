// Measurement bank of one setting. The SRAM is driven either by the correlator (fetch_mode low) or by the
// operand fetch (fetch_mode high), which only reads. A fetch address is registered in the address station in
// front of the macro, and the word read is loaded into the read station at the end of the cycle in which the
// macro drives it, in lane operand form {Q[16:1], I[16:1]}. During preparation the sequencer loads the read
// station directly with stage_data.
module bre_meas_bank (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        fetch_mode,
  input  logic        corr_ce,
  input  logic        corr_we,
  input  logic [7:0]  corr_addr,
  input  logic [33:0] corr_wdata,
  output logic [33:0] corr_rdata,
  input  logic        fetch_ce,
  input  logic [7:0]  fetch_addr,
  input  logic        stage_en,
  input  logic [31:0] stage_data,
  output logic [31:0] y_data
);

  logic        station_ce_q;
  logic [7:0]  station_addr_q;
  logic        sram_ce;
  logic        sram_we;
  logic [7:0]  sram_addr;
  logic [33:0] sram_rdata;
  logic        fetch_read_q;
  logic [31:0] read_station_q;
  logic        read_gclk;

  // address station
  always_ff @(posedge clk) begin
    if (rst) begin
      station_ce_q <= 1'b0;
    end else begin
      station_ce_q <= fetch_ce;
    end
  end

  always_ff @(posedge clk) begin
    station_addr_q <= fetch_addr;
  end

  // port mux
  always_comb begin
    if (fetch_mode) begin
      sram_ce = station_ce_q;
      sram_we = 1'b0;
      sram_addr = station_addr_q;
    end else begin
      sram_ce = corr_ce;
      sram_we = corr_we;
      sram_addr = corr_addr;
    end
  end

  bre_sram_256x34 u_sram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (sram_ce),
    .we      (sram_we),
    .addr    (sram_addr),
    .wdata   (corr_wdata),
    .rdata   (sram_rdata)
  );

  assign corr_rdata = sram_rdata;

  // read station
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_read_q <= 1'b0;
    end else begin
      fetch_read_q <= fetch_mode & station_ce_q;
    end
  end

  bre_clock_gate u_read_gate (
    .clk     (clk),
    .en      (stage_en | fetch_read_q),
    .scan_en (scan_en),
    .gclk    (read_gclk)
  );

  // staging wins over a fetch read in the same cycle
  always_ff @(posedge read_gclk) begin
    if (stage_en) begin
      read_station_q <= stage_data;
    end else begin
      read_station_q <= {sram_rdata[33:18], sram_rdata[16:1]};
    end
  end

  assign y_data = read_station_q;

endmodule
